`timescale 1ns/1ps

module rate_switch_sdf_tb;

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

  string sdf_file;
  int    rounds = 40;
  int    seed = 1;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("bench error: no +sdf file");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // clocks
  // a stopped pll holds its level, and a restart gives its first edge
  // half a period after pll_running rises
  real pll_half = 6.0;
  real osc_half = 12.5;
  bit  pll_running = 0;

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

  // source edges and switch enables
  longint source_edge [2][2];
  longint enable_change = 0;
  int     enable_changes = 0;
  int     overlaps = 0;
  bit     measuring = 0;

  always @(clk_pll) source_edge[0][clk_pll] = now_ps();
  always @(clk_osc) source_edge[1][clk_osc] = now_ps();

  // The simulated netlist has every dot in an instance name replaced by an
  // underscore, because Icarus reads a dot in an SDF name as hierarchy.
  wire pll_enable = dut.clock_switch_switch_mux_gate0.B;
  wire osc_enable = dut.clock_switch_switch_mux_gate1.B;
  wire pll_gate_clock = dut.clock_switch_switch_mux_gate0.A;
  wire osc_gate_clock = dut.clock_switch_switch_mux_gate1.A;

  // last edge of a clock that its gate lets through
  longint clock_event = 0;

  always @(pll_gate_clock) begin
    if (pll_enable === 1'b1) begin
      clock_event = now_ps();
    end
  end

  always @(osc_gate_clock) begin
    if (osc_enable === 1'b1) begin
      clock_event = now_ps();
    end
  end

  always @(pll_enable or osc_enable) begin
    enable_change = now_ps();
    if (measuring) begin
      enable_changes++;
      if (pll_enable === 1'b1 && osc_enable === 1'b1) begin
        overlaps++;
        $display("bench error: both switch enables high at %0.3f ns", $realtime);
      end
    end
  end

  // pulses at the three nodes
  // An edge at the switch output comes from an enable when an enable pin of
  // its gates changed after the last clock edge that they let through. A
  // pulse with such an edge, or with an enable change inside it, is the
  // switch's own (handover). Its class is queued for the same pulse at the
  // later nodes, so every node is judged by what the switch did.
  localparam int NODES = 3;
  localparam int HANDOVER = 2;
  string node_name [NODES] = '{"switch_mux", "test_mux", "clk_cmp_out"};
  string class_name [3] = '{"pll", "osc", "handover"};
  string level_name [2] = '{"low", "high"};
  string edge_name [2] = '{"fall", "rise"};
  string source_name [2] = '{"clk_pll", "clk_osc"};

  wire switch_out = dut.clock_switch_switch_mux_merge.Y;
  wire test_out = dut.clock_switch_cmp_test_mux_merge.Y;

  longint last_edge [NODES];
  bit     start_from_enable = 0;
  int     changes_at_edge [NODES];
  int     pulses [NODES];
  int     unknown_levels [NODES];
  int     unmatched [NODES];
  int     test_queue [$];
  int     port_queue [$];
  longint shortest [NODES][3][2];
  longint shortest_at [NODES][3][2];
  longint insertion_low [NODES][2][2];
  longint insertion_high [NODES][2][2];

  initial begin
    for (int node = 0; node < NODES; node++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int level = 0; level < 2; level++) begin
          shortest[node][kind][level] = 64'd1_000_000_000;
        end
      end
      for (int source = 0; source < 2; source++) begin
        for (int edge_level = 0; edge_level < 2; edge_level++) begin
          insertion_low[node][source][edge_level] = 64'd1_000_000_000;
          insertion_high[node][source][edge_level] = -1;
        end
      end
    end
  end

  // a steady source has driven the switch for 50 ns with one enable high
  function automatic int steady_source(longint time_ps);
    if (time_ps - enable_change < 50_000) begin
      return -1;
    end
    if (pll_enable === 1'b1 && osc_enable === 1'b0) begin
      return 0;
    end
    if (pll_enable === 1'b0 && osc_enable === 1'b1) begin
      return 1;
    end
    return -1;
  endfunction

  task automatic node_edge(input int node, input logic level);
    longint time_ps = now_ps();
    longint width;
    bit     from_enable = (enable_change > clock_event);
    int     kind;
    int     source;
    int     pulse_level;

    if (!measuring) begin
      return;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      unknown_levels[node]++;
      $display("bench error: %s is %b at %0.3f ns", node_name[node], level, $realtime);
      return;
    end

    // insertion from the source edge of the same direction
    source = steady_source(time_ps);
    if (source >= 0) begin
      width = time_ps - source_edge[source][level];
      if (width < insertion_low[node][source][level]) begin
        insertion_low[node][source][level] = width;
      end
      if (width > insertion_high[node][source][level]) begin
        insertion_high[node][source][level] = width;
      end
    end

    if (last_edge[node] >= 0) begin
      pulse_level = !level;
      width = time_ps - last_edge[node];
      if (node == 0) begin
        if (start_from_enable || from_enable || enable_changes != changes_at_edge[0]) begin
          kind = HANDOVER;
        end else if (pll_enable === 1'b1 && osc_enable === 1'b0) begin
          kind = 0;
        end else if (pll_enable === 1'b0 && osc_enable === 1'b1) begin
          kind = 1;
        end else begin
          kind = HANDOVER;
        end
        test_queue.push_back(kind);
        port_queue.push_back(kind);
      end else if (node == 1 && test_queue.size() > 0) begin
        kind = test_queue.pop_front();
      end else if (node == 2 && port_queue.size() > 0) begin
        kind = port_queue.pop_front();
      end else begin
        unmatched[node]++;
        kind = HANDOVER;
      end
      pulses[node]++;
      if (width < shortest[node][kind][pulse_level]) begin
        shortest[node][kind][pulse_level] = width;
        shortest_at[node][kind][pulse_level] = time_ps;
      end
    end
    last_edge[node] = time_ps;
    changes_at_edge[node] = enable_changes;
    if (node == 0) begin
      start_from_enable = from_enable;
    end
  endtask

  always @(switch_out) node_edge(0, switch_out);
  always @(test_out) node_edge(1, test_out);
  always @(clk_cmp_out) node_edge(2, clk_cmp_out);

  // Measurement starts on a rising clk_pll edge with the pll selected, when
  // every node is low and the same source edge is on its way to each.
  task automatic start_measuring();
    @(posedge clk_pll);
    if ({switch_out, test_out, clk_cmp_out} !== 3'b000) begin
      $display("bench error: nodes at %b on the first measured clk_pll edge", {switch_out, test_out, clk_cmp_out});
    end
    for (int node = 0; node < NODES; node++) begin
      last_edge[node] = -1;
      changes_at_edge[node] = enable_changes;
    end
    measuring = 1;
  endtask

  // stimulus
  int switches = 0;
  int restarts = 0;
  int selected_stops = 0;
  int withdrawn = 0;
  int beats = 0;
  int timeouts = 0;

  task automatic wait_ack(input logic level);
    realtime start = $realtime;
    while (rate_ack !== level && $realtime - start < 5000.0) begin
      #1.0;
    end
    if (rate_ack !== level) begin
      timeouts++;
      $display("bench error: rate_ack did not reach %b within 5 us at %0.3f ns", level, $realtime);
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

  // each round's requests come 1.9 ns later after a clk_osc rising edge
  task automatic request_instant(input int round);
    @(posedge clk_osc);
    #((round * 1.9) - 25.0 * $floor(round * 1.9 / 25.0));
  endtask

  // Each restart starts clk_pll 0.6 ns later after a clk_osc edge. The 12 and
  // 25 ns periods step their relative phase by 0.5 ns, so the switch meets
  // the two clocks at phases on a 0.1 ns grid.
  task automatic restart_pll();
    real phase = (restarts * 0.6) - 12.0 * $floor(restarts * 0.6 / 12.0);
    @(posedge clk_osc);
    #(phase);
    pll_running = 1;
    restarts++;
    #100.0;
    pll_lock = 1;
  endtask

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #3.0;
    pll_running = 1;
    #500.0;
    rst_fab_n = 1;
    rst_cmp_n = 1;
    wait_ack(1'b1);
    #100.0;
    start_measuring();

    for (int round = 0; round < rounds; round++) begin
      // a request withdrawn at a point of the handshake that moves each time
      if (round % 4 == 3) begin
        request_instant(round);
        rate_sel = 0;
        withdrawn++;
        #((round * 47) % 600);
        rate_sel = 1;
        #2000.0;
        wait_ack(1'b1);
      end

      // fast to slow
      request_instant(round);
      rate_sel = 0;
      switches++;
      wait_ack(1'b0);
      unload_beats($urandom % 6);

      // the pll is stopped as at key-off and restarted
      if (round % 2 == 0) begin
        #(100 + (round * 31) % 400);
        pll_running = 0;
        pll_lock = 0;
        #(100 + (round * 53) % 500);
        restart_pll();
      end

      // slow to fast
      request_instant(round);
      rate_sel = 1;
      switches++;
      wait_ack(1'b1);
      unload_beats($urandom % 6);

      // The pll stops while it drives clk_cmp, at a point of its period that
      // moves each time. Every other time pll_lock falls with it.
      if (round % 4 == 1) begin
        @(posedge clk_pll);
        #((round * 1.3) - 12.0 * $floor(round * 1.3 / 12.0));
        pll_running = 0;
        if (round % 8 == 1) begin
          pll_lock = 0;
        end
        selected_stops++;
        wait_ack(1'b0);
        rate_sel = 0;
        pll_lock = 0;
        #200.0;
        restart_pll();
        rate_sel = 1;
        wait_ack(1'b1);
      end
    end
    // it ends on a rising clk_pll edge too, so every node has seen the same pulses
    #500.0;
    @(posedge clk_pll);
    measuring = 0;

    $display("stimulus rounds %0d switches %0d restarts %0d selected_stops %0d withdrawn %0d beats %0d timeouts %0d",
             rounds, switches, restarts, selected_stops, withdrawn, beats, timeouts);
    $display("checks enable_changes %0d overlaps %0d", enable_changes, overlaps);
    for (int node = 0; node < NODES; node++) begin
      $display("node %s pulses %0d unknown %0d unmatched %0d queued %0d", node_name[node], pulses[node],
               unknown_levels[node], unmatched[node],
               node == 1 ? test_queue.size() : node == 2 ? port_queue.size() : 0);
      for (int kind = 0; kind < 3; kind++) begin
        for (int level = 0; level < 2; level++) begin
          if (shortest[node][kind][level] < 64'd1_000_000_000) begin
            $display("shortest %s %s %s %0.3f at %0.3f", node_name[node], class_name[kind], level_name[level],
                     shortest[node][kind][level] / 1000.0, shortest_at[node][kind][level] / 1000.0);
          end
        end
      end
      for (int source = 0; source < 2; source++) begin
        for (int edge_level = 0; edge_level < 2; edge_level++) begin
          if (insertion_high[node][source][edge_level] >= 0) begin
            $display("insertion %s %s %s %0.3f %0.3f", source_name[source], node_name[node],
                     edge_name[edge_level], insertion_low[node][source][edge_level] / 1000.0,
                     insertion_high[node][source][edge_level] / 1000.0);
          end
        end
      end
    end
    $display("bench done");
    $finish;
  end

endmodule
