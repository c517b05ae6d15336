`timescale 1ns/1ps

module scan_flush_tb;

  logic         clk_pll = 0;
  logic         clk_osc = 0;
  logic         clk_fab = 0;
  logic         scan_clk = 1;
  logic         rst_fab_n = 1;
  logic         rst_cmp_n = 1;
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
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  loggerhead_erc dut (.*);

  // the functional clocks keep running and must not reach any register
  always #6.0 clk_pll = ~clk_pll;
  always #12.5 clk_osc = ~clk_osc;
  always #5.0 clk_fab = ~clk_fab;
  always #25.0 scan_clk = ~scan_clk;

  logic sent [0:15][0:4095];
  int   first_broken [0:15];
  int   first_bad_output [0:15];
  int   seed = 1;

`include "probes.svh"

  task automatic check_output(input int chain, input int sample, input int lag);
    if (sample - lag >= 0 && first_bad_output[chain] < 0 && scan_out[chain] !== sent[chain][sample - lag]) begin
      first_bad_output[chain] = sample;
    end
  endtask

  int   failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < 16; chain++) begin
      first_broken[chain] = -1;
      first_bad_output[chain] = -1;
    end

    // a cycle starts on the rising edge of scan_clk. scan_in changes 12.5 ns
    // later, and scan_out and the registers are read 40 ns after the edge,
    // past the falling edge, when every register must hold a bit of its own
    for (int sample = 0; sample < CYCLES; sample++) begin
      #12.5;
      for (int chain = 0; chain < 16; chain++) begin
        sent[chain][sample] = $urandom % 2;
        scan_in[chain] = sent[chain][sample];
      end
      #27.5;
      check_outputs(sample);
      if (sample % 16 == 15 || sample == CYCLES - 1) begin
        check_states(sample);
      end
      #10.0;
    end

    for (int chain = 0; chain < 16; chain++) begin
      if (first_broken[chain] < 0 && first_bad_output[chain] < 0) begin
        $display("chain %0d length %0d ok", chain, chain_length(chain));
      end else begin
        failures++;
        $display("chain %0d length %0d broken at position %0d (scan_out first wrong at cycle %0d)",
                 chain, chain_length(chain), first_broken[chain] < 0 ? chain_length(chain) : first_broken[chain],
                 first_bad_output[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS %0d cycles", CYCLES);
    end else begin
      $display("SCAN FLUSH FAIL %0d chains broken", failures);
    end
    $finish;
  end

endmodule
