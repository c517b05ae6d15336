`timescale 1ns/1ps

module rate_switch_tb;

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

  real pll_half = 6.0;
  real osc_half = 12.5;
  int  limit_ps = 6000;
  int  rounds = 30;
  int  seed = 1;
  bit  pll_running = 0;

  // a stopped pll holds its level, and a restart comes at a random phase
  initial begin
    forever begin
      wait (pll_running);
      #(pll_half);
      if (pll_running) begin
        clk_pll = ~clk_pll;
      end
    end
  end

  always #(osc_half) clk_osc = ~clk_osc;
  always #5.0 clk_fab = ~clk_fab;
  always #25.0 scan_clk = ~scan_clk;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // clk_cmp_out pulse widths in whole picoseconds, so that 6.0 ns compares exactly
  bit      measuring = 0;
  bit      have_edge = 0;
  longint  last_edge = 0;
  longint  width = 0;
  longint  shortest_high = 64'd1_000_000_000;
  longint  shortest_low = 64'd1_000_000_000;
  realtime shortest_high_at = 0;
  realtime shortest_low_at = 0;
  int      pulses = 0;
  int      unknown_edges = 0;

  always @(clk_cmp_out) begin
    if (measuring) begin
      if (clk_cmp_out !== 1'b0 && clk_cmp_out !== 1'b1) begin
        unknown_edges++;
        $display("clk_cmp_out is %b at %0.3f ns", clk_cmp_out, $realtime);
      end else if (have_edge) begin
        pulses++;
        width = now_ps() - last_edge;
        if (clk_cmp_out === 1'b0 && width < shortest_high) begin
          shortest_high = width;
          shortest_high_at = $realtime;
        end
        if (clk_cmp_out === 1'b1 && width < shortest_low) begin
          shortest_low = width;
          shortest_low_at = $realtime;
        end
      end
      last_edge = now_ps();
      have_edge = 1;
    end
  end

  int switches = 0;
  int pll_stops = 0;
  int selected_stops = 0;
  int beats = 0;
  int timeouts = 0;

  task automatic random_wait(input int low_ps, input int high_ps);
    #((low_ps + $urandom % (high_ps - low_ps + 1)) * 1ps);
  endtask

  task automatic wait_ack(input logic level);
    realtime start = $realtime;
    while (rate_ack !== level && $realtime - start < 5000.0) begin
      #1.0;
    end
    if (rate_ack !== level) begin
      timeouts++;
      $display("rate_ack did not reach %b within 5 us at %0.3f ns", level, $realtime);
    end
  endtask

  task automatic unload_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk_cmp_out);
      unload_valid = 1;
      unload_last = (beat == count - 1);
      unload_data = {$urandom, $urandom};
      beats++;
    end
    @(negedge clk_cmp_out);
    unload_valid = 0;
    unload_last = 0;
  endtask

  task automatic stop_pll();
    pll_running = 0;
    pll_lock = 0;
    pll_stops++;
  endtask

  task automatic restart_pll(input int low_ns, input int high_ns);
    random_wait(low_ns * 1000, high_ns * 1000);
    pll_running = 1;
    random_wait(20000, 200000);
    pll_lock = 1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));

    random_wait(0, 11999);
    pll_running = 1;
    #500.0;
    rst_fab_n = 1;
    rst_cmp_n = 1;
    wait_ack(1'b1);
    #100.0;
    measuring = 1;

    for (int round = 0; round < rounds; round++) begin
      // to the oscillator, then stop and restart the pll
      random_wait(0, 300000);
      rate_sel = 0;
      switches++;
      wait_ack(1'b0);
      unload_beats($urandom % 6);
      if (round % 2 == 0) begin
        random_wait(0, 50000);
        stop_pll();
        restart_pll(50, 600);
      end

      // back to the pll
      random_wait(0, 300000);
      rate_sel = 1;
      switches++;
      wait_ack(1'b1);
      unload_beats($urandom % 6);

      // now and then the pll stops while it is selected, and the switch
      // must leave it on its own
      if (round % 6 == 5) begin
        random_wait(0, 100000);
        selected_stops++;
        stop_pll();
        wait_ack(1'b0);
        restart_pll(0, 300);
        wait_ack(1'b1);
      end
    end
    #500.0;

    $display("switches %0d, pll stops %0d (%0d while selected), unload beats %0d, pulses %0d",
             switches, pll_stops, selected_stops, beats, pulses);
    $display("shortest high pulse %0.3f ns ending at %0.3f ns, shortest low pulse %0.3f ns ending at %0.3f ns",
             shortest_high / 1000.0, shortest_high_at, shortest_low / 1000.0, shortest_low_at);
    $display("shortest clk_cmp pulse %0.3f ns", (shortest_high < shortest_low ? shortest_high : shortest_low) / 1000.0);
    if (unknown_edges != 0 || timeouts != 0 || pulses == 0 || shortest_high < limit_ps || shortest_low < limit_ps) begin
      $display("RATE SWITCH FAIL");
    end else begin
      $display("RATE SWITCH PASS");
    end
    $finish;
  end

endmodule
