`timescale 1ns/1ps

module xcheck_tb;

  logic         clk_pll = 0;
  logic         clk_osc = 0;
  logic         clk_fab = 0;
  logic         scan_clk = 0;
  logic         rst_fab_n = 0;
  logic         rst_cmp_n = 0;
  logic         rate_sel = 1;
  logic         pll_lock = 1;
  logic         rate_ack;
  logic         clk_cmp_out;
  logic         unload_valid = 0;
  logic         unload_last = 0;
  logic [63:0]  unload_data = 0;
  logic         seq_ready;
  logic         seq_pattern_done;
  logic         seq_pattern_fail;
  logic         seq_error;
  logic         seq_test_done;
  logic         ctl_start = 0;
  logic [31:0]  ctl_prog_addr = 0;
  logic         ctl_dump = 0;
  logic         ctl_busy;
  logic         ctl_done;
  logic         ctl_error;
  logic         ctl_log_overflow;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 0;
  logic [127:0] m_axi_rdata = 0;
  logic [1:0]   m_axi_rresp = 0;
  logic         m_axi_rlast = 0;
  logic         m_axi_rvalid = 0;
  logic         m_axi_rready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 0;
  logic [1:0]   m_axi_bresp = 0;
  logic         m_axi_bvalid = 0;
  logic         m_axi_bready;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  loggerhead_erc dut (.*);

  always #6.0 clk_pll = ~clk_pll;
  always #12.5 clk_osc = ~clk_osc;
  always #5.0 clk_fab = ~clk_fab;
  always #25.0 scan_clk = ~scan_clk;

  real reset_ns = 500.0;
  real check_from_ns = 100.0;
  real start_ns = 1000.0;
  real run_ns = 2000.0;
  int  unknown_count = 0;
  string reported [$];

  function automatic bit has_value(input logic [127:0] value, input int width, input logic level);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] === level) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic report(input string kind, input string name, input logic [127:0] value, input int width);
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return;
      end
    end
    reported.push_back(name);
    unknown_count++;
    $display("%s output %s = %0s at %0.2f ns", kind, name, bit_string(value, width), $realtime);
  endtask

  function automatic string bit_string(input logic [127:0] value, input int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, value[bit_index] === 1'bx ? "x" : value[bit_index] === 1'bz ? "z" : value[bit_index] ? "1" : "0"};
    end
    return text;
  endfunction

  task automatic check_known(input string name, input logic [127:0] value, input int width);
    if (has_value(value, width, 1'bx) || has_value(value, width, 1'bz)) begin
      report("unknown", name, value, width);
    end
  endtask

  // an address or length may be X while its valid is low, never Z
  task automatic check_driven(input string name, input logic [127:0] value, input int width, input logic valid);
    if (valid === 1'b1) begin
      check_known(name, value, width);
    end else if (has_value(value, width, 1'bz)) begin
      report("floating", name, value, width);
    end
  endtask

  initial begin
    #(check_from_ns);
    forever begin
      #0.25;
      check_known("seq_ready", seq_ready, 1);
      check_known("seq_pattern_done", seq_pattern_done, 1);
      check_known("seq_pattern_fail", seq_pattern_fail, 1);
      check_known("seq_error", seq_error, 1);
      check_known("seq_test_done", seq_test_done, 1);
      check_known("rate_ack", rate_ack, 1);
      check_known("clk_cmp_out", clk_cmp_out, 1);
      check_known("ctl_busy", ctl_busy, 1);
      check_known("ctl_done", ctl_done, 1);
      check_known("ctl_error", ctl_error, 1);
      check_known("ctl_log_overflow", ctl_log_overflow, 1);
      check_known("m_axi_arvalid", m_axi_arvalid, 1);
      check_known("m_axi_rready", m_axi_rready, 1);
      check_known("m_axi_awvalid", m_axi_awvalid, 1);
      check_known("m_axi_wvalid", m_axi_wvalid, 1);
      check_known("m_axi_wlast", m_axi_wlast, 1);
      check_known("m_axi_bready", m_axi_bready, 1);
      check_driven("m_axi_araddr", m_axi_araddr, 32, m_axi_arvalid);
      check_driven("m_axi_arlen", m_axi_arlen, 8, m_axi_arvalid);
      check_driven("m_axi_arsize", m_axi_arsize, 3, m_axi_arvalid);
      check_driven("m_axi_arburst", m_axi_arburst, 2, m_axi_arvalid);
      check_driven("m_axi_awaddr", m_axi_awaddr, 32, m_axi_awvalid);
      check_driven("m_axi_awlen", m_axi_awlen, 8, m_axi_awvalid);
      check_driven("m_axi_awsize", m_axi_awsize, 3, m_axi_awvalid);
      check_driven("m_axi_awburst", m_axi_awburst, 2, m_axi_awvalid);
      check_driven("m_axi_wdata", m_axi_wdata, 128, 1'b0);
      check_driven("m_axi_wstrb", m_axi_wstrb, 16, 1'b0);
      check_driven("scan_out", scan_out, 16, 1'b0);
      #0.75;
    end
  end

  initial begin
    #(reset_ns);
    rst_fab_n = 1;
    rst_cmp_n = 1;

    // a start with no read answer keeps a read request open
    #(start_ns);
    @(negedge clk_fab);
    ctl_prog_addr = 32'h0000_1000;
    ctl_start = 1;
    @(negedge clk_fab);
    ctl_start = 0;

    #(run_ns);
    $display("after the start ctl_busy %b, m_axi_arvalid %b, m_axi_araddr %h, m_axi_arlen %h", ctl_busy, m_axi_arvalid, m_axi_araddr, m_axi_arlen);
    if (unknown_count != 0) begin
      $display("XCHECK FAIL %0d outputs unknown after reset", unknown_count);
    end else begin
      $display("XCHECK PASS every control output known from %0.1f ns to %0.1f ns", check_from_ns, $realtime);
    end
    $finish;
  end

endmodule
