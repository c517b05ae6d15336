module loggerhead_erc_tb;

  localparam int MEMORY_LINES = 65536;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_PATTERNS = 65536;
  localparam int DUMP_LINES = 392;
  localparam int MAX_MISMATCHES = 20;

  logic         clk_pll = 0;
  logic         clk_osc = 0;
  logic         clk_fab = 0;
  logic         scan_clk = 0;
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
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  loggerhead_erc dut (.*);

  erc_axi_memory #(.LINES(MEMORY_LINES)) memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  string   test_name = "workload";
  int      seed = 1;
  real     pll_period = 12.0;
  real     reset_ns = 500.0;
  real     watchdog_ns = 4.0e6;
  int      mismatches = 0;
  bit      pll_running = 1;
  bit      pll_stop_level = 0;

  // test case
  logic [31:0]  case_words [0:15];
  logic [87:0]  beat_list [0:MAX_BEATS-1];
  logic [31:0]  pattern_list [0:MAX_PATTERNS-1];
  logic [127:0] dump_image [0:DUMP_LINES-1];
  logic [31:0]  program_list [0:255];
  string        case_label = "";
  int           beat_first = 0;

  // sequencer and pattern monitor
  longint cmp_cycle = 0;
  longint last_beat_cycles [$];
  int     pattern_beats [$];
  bit     monitor_on = 0;
  bit     test_done_armed = 0;
  bit     test_done_seen = 0;
  bit     beat_error_so_far = 0;
  int     done_count = 0;
  int     lasts_sent = 0;
  int     worst_latency = 0;
  bit     latency_seen = 0;
  longint beats_total = 0;
  longint beats_compared = 0;
  int     latency_default_min = 2;
  int     latency_default_max = 6;

  // clock pulse monitor
  bit     pulse_check_on = 0;
  bit     quiet_check_on = 0;
  bit     reset_check_on = 0;
  bit     fab_reset_held = 0;
  bit     cmp_reset_held = 0;
  realtime last_edge_time = 0;
  bit     last_edge_valid = 0;
  real    min_high_ns = 1.0e9;
  real    min_low_ns = 1.0e9;
  real    last_high_ns = 0;
  real    last_low_ns = 0;

  // reset order and late read error monitors
  bit     axi_quiet_check_on = 0;
  bit     requests_in_reset = 1;
  int     dumps_started = 0;
  bit     late_error_step = 0;
  bit     backpressure_seen = 0;
  longint backpressure_cycle = 0;
  longint late_error_gap = -1;
  longint fab_cycle = 0;

  task automatic complain(string text);
    mismatches++;
    $error("%s: %s", case_label, text);
    if (mismatches >= MAX_MISMATCHES)
      finish_run();
  endtask

  function automatic int total_mismatches();
    return mismatches + memory.mismatches;
  endfunction

  task automatic finish_run();
    if (latency_seen)
      $display("FIGURE fail_latency_cycles %0d", worst_latency);
    $display("BENCH %s", total_mismatches() == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    #($urandom % 12000 * 1ps);
    forever begin
      #(pll_period / 2.0);
      clk_pll = pll_running ? ~clk_pll : pll_stop_level;
    end
  end

  initial begin
    #($urandom % 25000 * 1ps);
    forever #12.5 clk_osc = ~clk_osc;
  end

  initial begin
    #($urandom % 10000 * 1ps);
    forever #5.0 clk_fab = ~clk_fab;
  end

  initial begin
    forever #25.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk_cmp_out)
    cmp_cycle++;

  // shortest clk_cmp_out pulses
  always @(clk_cmp_out) begin
    if (pulse_check_on && last_edge_valid) begin
      automatic real width = $realtime - last_edge_time;
      if (clk_cmp_out == 1'b0) begin
        last_high_ns = width;
        if (width < min_high_ns)
          min_high_ns = width;
      end else begin
        last_low_ns = width;
        if (width < min_low_ns)
          min_low_ns = width;
      end
      if (width < pll_period / 2.0 - 0.001)
        complain($sformatf("clk_cmp_out %s pulse of %0.3f ns", clk_cmp_out ? "low" : "high", width));
    end
    last_edge_time = $realtime;
    last_edge_valid = pulse_check_on;
  end

  // outputs hold their reset values while their domain is in reset. a reset
  // is judged from the second falling edge that sees it, because the bench can
  // assert it on a falling edge, in the same time step as this check.
  always @(negedge clk_fab) begin
    if (reset_check_on && fab_reset_held && !rst_fab_n && !test_mode) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready)
        complain("AXI valid or ready asserted during the fabric reset");
      if (ctl_busy || ctl_done || ctl_error || ctl_log_overflow)
        complain("control outputs not at their reset values during the fabric reset");
    end
    if (reset_check_on && cmp_reset_held && !rst_cmp_n && !test_mode) begin
      if (seq_ready || seq_pattern_done || seq_pattern_fail || seq_error || seq_test_done)
        complain("sequencer outputs not at their reset values during the compare reset");
    end
    fab_reset_held = !rst_fab_n;
    cmp_reset_held = !rst_cmp_n;
  end

  // after a compare reset no test runs until the next start
  always @(negedge clk_cmp_out) begin
    if (quiet_check_on && rst_cmp_n && !test_mode
        && (seq_ready || seq_pattern_done || seq_pattern_fail || seq_error || seq_test_done))
      complain("sequencer outputs changed after the compare reset with no test started");
  end

  // no request reaches the bus while none was made
  always @(posedge clk_fab) begin
    fab_cycle++;
    if (axi_quiet_check_on && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
      complain($sformatf("AXI %s with no start or dump requested",
                         m_axi_arvalid ? "read" : "write"));
    if (axi_quiet_check_on && ctl_busy)
      complain("ctl_busy high with no start or dump requested");
  end

  // the late read error must find lines waiting, which shows as rvalid high
  // with rready low
  always @(posedge clk_fab) begin
    if (late_error_step && seq_ready && !seq_test_done && m_axi_rvalid && !m_axi_rready) begin
      backpressure_seen = 1;
      backpressure_cycle = fab_cycle;
    end
    if (late_error_step && m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'd0 && late_error_gap < 0) begin
      if (!seq_ready || seq_test_done)
        complain("the late read error came before seq_ready");
      late_error_gap = backpressure_seen ? fab_cycle - backpressure_cycle : 1 << 30;
    end
  end

  // seq_ready during a malformed program
  bit     ready_seen = 0;

  // read stall in the steady shift of the leads run
  real    stall_ns = 0.0;
  real    stall_applied_ns = 0.0;
  bit     stall_armed = 0;
  longint stall_beat = 0;

  // A stall counts the clk_fab cycles in which rready is high and no R data
  // is offered. It starts only once rready is low, which shows a full
  // program FIFO, and a beat already offered is taken before it.
  initial begin : read_stall
    forever begin
      wait (stall_armed && beats_total >= stall_beat);
      for (int count = 0; m_axi_rready; count++) begin
        @(negedge clk_fab);
        if (count > 200) begin
          complain("the program FIFO never filled before the read stall");
          break;
        end
      end
      memory.hold_read_data = 1;
      stall_applied_ns = 0.0;
      while (stall_applied_ns < stall_ns) begin
        @(negedge clk_fab);
        if (m_axi_rready && !m_axi_rvalid)
          stall_applied_ns += 10.0;
      end
      memory.hold_read_data = 0;
      stall_armed = 0;
    end
  end

  always @(negedge clk_cmp_out)
    if (monitor_on && seq_ready)
      ready_seen = 1;

  // pattern results
  always @(negedge clk_cmp_out) begin
    if (monitor_on) begin
      if (!seq_test_done)
        test_done_armed = 1;
      if (seq_pattern_done) begin
        if (test_done_seen)
          complain($sformatf("seq_pattern_done after seq_test_done (pattern %0d)", done_count));
        if (done_count >= int'(case_words[4])) begin
          complain($sformatf("pattern done %0d beyond the pattern count %0d", done_count, case_words[4]));
        end else begin
          automatic bit expect_fail = pattern_list[done_count][0];
          automatic bit beat_error = pattern_list[done_count][1];
          automatic int beats = 0;
          beat_error_so_far |= beat_error;
          if (seq_pattern_fail != expect_fail)
            complain($sformatf("pattern %0d: seq_pattern_fail %0d, expected %0d", done_count, seq_pattern_fail, expect_fail));
          if (seq_error != beat_error_so_far)
            complain($sformatf("pattern %0d: seq_error %0d at its result, expected %0d", done_count, seq_error, beat_error_so_far));
          if (last_beat_cycles.size() == 0) begin
            complain($sformatf("pattern %0d: seq_pattern_done with no beat carrying unload_last", done_count));
          end else begin
            automatic int latency = int'(cmp_cycle - last_beat_cycles.pop_front());
            beats = pattern_beats.pop_front();
            latency_seen = 1;
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency > 5)
              complain($sformatf("pattern %0d: result %0d cycles after its last beat, limit 5", done_count, latency));
          end

          // A beat counts as compared when its pattern's result is not a fail that the model expects
          // to pass and seq_error is still low at that result. The model expects no beat error in the
          // workload, so any beat that found no expected word or mask is counted as not compared.
          if (!seq_error && !(seq_pattern_fail && !expect_fail))
            beats_compared += beats;

          if (done_count == int'(case_words[4]) - 1 && case_words[12] == 0 && !seq_test_done)
            complain("seq_test_done not raised with the last pattern result");
        end
        done_count++;
      end
      if (test_done_armed && seq_test_done)
        test_done_seen = 1;
    end
  end

  // clock helpers
  task automatic fab_cycles(int count);
    repeat (count) @(negedge clk_fab);
  endtask

  task automatic cmp_launch();
    @(posedge clk_cmp_out);
    #1;
  endtask

  function automatic logic watched(string what);
    case (what)
      "rate_ack": return rate_ack;
      "ctl_busy": return ctl_busy;
      "seq_ready": return seq_ready;
      default: return 1'bx;
    endcase
  endfunction

  task automatic wait_fab(string what, int limit, string name, logic value);
    int count = 0;
    while (watched(name) !== value) begin
      @(negedge clk_fab);
      count++;
      if (count > limit) begin
        complain($sformatf("timed out after %0d clk_fab cycles waiting for %s", limit, what));
        finish_run();
      end
    end
  endtask

  task automatic pulse_start(logic [31:0] address, bit with_dump);
    @(posedge clk_fab);
    #1;
    quiet_check_on = 0;
    ctl_start = 1;
    ctl_dump = with_dump;
    ctl_prog_addr = address;
    @(posedge clk_fab);
    #1;
    ctl_start = 0;
    ctl_dump = 0;
    ctl_prog_addr = $urandom;
  endtask

  task automatic pulse_dump();
    @(posedge clk_fab);
    #1;
    ctl_dump = 1;
    @(posedge clk_fab);
    #1;
    ctl_dump = 0;
  endtask

  // case files
  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    case_label = name;
    for (int i = 0; i < 16; i++)
      case_words[i] = 0;
    for (int i = 0; i < MEMORY_LINES; i++)
      memory.lines[i] = 0;
    $readmemh({folder, "case.hex"}, case_words);
    $readmemh({folder, "memory.hex"}, memory.lines);
    $readmemh({folder, "beats.hex"}, beat_list);
    $readmemh({folder, "patterns.hex"}, pattern_list);
    $readmemh({folder, "dump.hex"}, dump_image);
    if (case_words[1] > MEMORY_LINES || case_words[10] > MAX_BEATS || case_words[4] > MAX_PATTERNS
        || case_words[1] == 0 || case_words[4] == 0) begin
      complain($sformatf("case %s does not fit the bench or was not read", name));
      finish_run();
    end
  endtask

  // small test built here: two-pattern groups of 16 beats, odd patterns may fail
  task automatic build_small_test(string label, int pattern_count);
    logic [31:0] base = 32'h4000_0000;
    logic [31:0] program_address = base + 32'h0000_0400;
    logic [31:0] log_address = base + 32'h0000_1c00;
    logic [63:0] enables = ~(64'd1 << 62);
    logic [63:0] expected [0:255];
    logic [15:0] counters [0:63];
    logic [95:0] records [0:15];
    int record_count = 0;
    int beats = 16 * pattern_count;
    int line = 0;
    int program_lines;
    case_label = label;
    for (int i = 0; i < 16; i++)
      case_words[i] = 0;
    for (int i = 0; i < 4096; i++)
      memory.lines[i] = 0;
    for (int i = 0; i < DUMP_LINES; i++)
      memory.lines[(log_address - base) / 16 + i] = {16{8'ha8}};
    for (int i = 0; i < 64; i++)
      counters[i] = 0;
    for (int i = 0; i < beats; i++)
      expected[i] = {$urandom, $urandom};
    program_lines = 2 + (beats / 2) + (beats / 32) + pattern_count + 2 * (pattern_count / 2) + 1;

    // configuration
    memory.lines[(program_address - base) / 16 + line++] = {64'd0, 32'(program_lines), 24'd1, 8'd1};
    memory.lines[(program_address - base) / 16 + line++] = {16'd0, 16'(pattern_count), log_address, enables};

    // expected words, all ahead of their first use
    for (int j = 0; j < beats / 2; j++) begin
      if (j % 16 == 0)
        memory.lines[(program_address - base) / 16 + line++] =
          {64'd0, 32'd0, 24'(beats / 2 - j < 16 ? beats / 2 - j : 16), 8'd4};
      memory.lines[(program_address - base) / 16 + line++] = {expected[2 * j + 1], expected[2 * j]};
    end

    // patterns and masks: chains 5 and 6 masked for beats 0-7, chain 5 for 8-15, none for 16-31
    for (int q = 0; q < pattern_count / 2; q++) begin
      memory.lines[(program_address - base) / 16 + line++] = {64'd0, 16'd16, 16'(2 * q), 24'd0, 8'd3};
      memory.lines[(program_address - base) / 16 + line++] = {64'd0, 32'd0, 24'd1, 8'd5};
      memory.lines[(program_address - base) / 16 + line++] =
        {16'd7, 16'd7, 16'h8005, 16'd7, 16'h8006, 16'd7, 16'h4006, 16'h4005};
      memory.lines[(program_address - base) / 16 + line++] = {64'd0, 16'd16, 16'(2 * q + 1), 24'd0, 8'd3};
    end
    memory.lines[(program_address - base) / 16 + line++] = {64'd0, 32'd0, 24'd0, 8'd6};
    if (line != program_lines)
      complain($sformatf("small test program has %0d lines, counted %0d", line, program_lines));

    // beats: masked and disabled chains flip freely, failing beats only in odd patterns
    for (int p = 0; p < pattern_count; p++) begin
      automatic bit fails = p % 2 == 1 && $urandom % 4 != 0;
      automatic int first_fail = 1 + $urandom % 7;
      automatic int second_fail = 8 + $urandom % 8;
      pattern_list[p] = {31'd0, fails};
      for (int i = 0; i < 16; i++) begin
        automatic int beat = 16 * p + i;
        automatic logic [63:0] data = expected[beat];
        automatic logic [63:0] vector = 0;
        data[62] = $urandom;
        if (p % 2 == 0) begin
          data[5] = $urandom;
          if (i < 8)
            data[6] = $urandom;
        end
        if (fails && (i == first_fail || i == second_fail)) begin
          automatic int chain = $urandom % 64;
          if (chain == 62)
            chain = 63;
          data[chain] = ~data[chain];
          vector[chain] = 1;
          counters[chain]++;
          records[record_count++] = {vector, 16'(i), 16'(p)};
        end
        beat_list[beat] = {16'($urandom % 3), 7'd0, i == 15, data};
      end
    end

    // dump image
    for (int i = 0; i < DUMP_LINES; i++)
      dump_image[i] = 0;
    for (int c = 0; c < 64; c++)
      dump_image[c / 8][16 * (c % 8) +: 16] = counters[c];
    for (int r = 0; r < record_count; r++) begin
      automatic logic [383:0] group = {dump_image[8 + 3 * (r / 4) + 2], dump_image[8 + 3 * (r / 4) + 1], dump_image[8 + 3 * (r / 4)]};
      group[96 * (r % 4) +: 96] = records[r];
      dump_image[8 + 3 * (r / 4)] = group[127:0];
      dump_image[8 + 3 * (r / 4) + 1] = group[255:128];
      dump_image[8 + 3 * (r / 4) + 2] = group[383:256];
    end

    case_words[0] = base;
    case_words[1] = 4096;
    case_words[2] = program_address;
    case_words[3] = program_lines;
    case_words[4] = pattern_count;
    case_words[5] = beats;
    case_words[6] = log_address;
    case_words[7] = record_count;
    case_words[9] = 8;
    case_words[10] = beats;
    case_words[13] = 32'hffff_ffff;
    case_words[14] = 32'hffff_ffff;
  endtask

  task automatic set_memory_window();
    memory.base_address = case_words[0];
    memory.size_lines = int'(case_words[1]);
    memory.read_low = case_words[2];
    memory.read_high = case_words[2] + case_words[3] * 16;
    memory.write_low = case_words[6];
    memory.write_high = case_words[6] + DUMP_LINES * 16;
    memory.rresp_error_on = case_words[13] != 32'hffff_ffff;
    memory.rresp_error_address = case_words[2] + case_words[13] * 16;
    memory.bresp_error_on = case_words[14] != 32'hffff_ffff;
    memory.bresp_error_address = case_words[6] + case_words[14] * 16;
    memory.first_read_address = case_words[2];
  endtask

  task automatic reset_monitor();
    monitor_on = 0;
    last_beat_cycles.delete();
    pattern_beats.delete();
    test_done_armed = 0;
    test_done_seen = 0;
    beat_error_so_far = 0;
    done_count = 0;
    lasts_sent = 0;
  endtask

  task automatic check_period(string when, real period);
    repeat (4) @(posedge clk_cmp_out);
    if (last_high_ns + last_low_ns < period - 0.1 || last_high_ns + last_low_ns > period + 0.1)
      complain($sformatf("clk_cmp_out period %0.3f ns %s, expected %0.1f", last_high_ns + last_low_ns, when, period));
  endtask

  // the pll stops or loses lock while it drives clk_cmp. clk_cmp must come
  // back on clk_osc, which rate_ack falling shows, since it is synchronized
  // on clk_cmp. a negative lock delay drops pll_lock before the stop.
  task automatic lose_pll(bit stop, bit level, real lock_delay_ns, string what);
    if (!rate_ack)
      complain($sformatf("rate_ack low before %s", what));
    if (lock_delay_ns < 0.0) begin
      pll_lock = 0;
      #(-lock_delay_ns);
    end
    if (stop) begin
      if (level)
        @(posedge clk_pll);
      else
        @(negedge clk_pll);
      pll_stop_level = level;
      pll_running = 0;
    end
    if (lock_delay_ns >= 0.0) begin
      #(lock_delay_ns);
      pll_lock = 0;
    end
    wait_fab($sformatf("rate_ack low after %s", what), 200, "rate_ack", 1'b0);
    check_period($sformatf("after %s", what), 25.0);
    pll_running = 1;
    fab_cycles(20);
    pll_lock = 1;
    wait_fab($sformatf("rate_ack high after the PLL recovered from %s", what), 400, "rate_ack", 1'b1);
    check_period($sformatf("after the PLL recovered from %s", what), pll_period);
  endtask

  // rate changes between patterns, in the rates run only
  task automatic between_patterns(int finished);
    if (test_name != "rates")
      return;
    if (finished == 2) begin
      rate_sel = 0;
      wait_fab("rate_ack low after rate_sel low", 400, "rate_ack", 1'b0);
      check_period("after rate_ack fell", 25.0);
    end
    if (finished == 3) begin
      pll_lock = 0;
      pll_running = 0;
      fab_cycles(20);
    end
    if (finished == 4) begin
      pll_running = 1;
      fab_cycles(20);
      pll_lock = 1;
      rate_sel = 1;
      wait_fab("rate_ack high after the PLL restart", 400, "rate_ack", 1'b1);
      check_period("after rate_ack rose", pll_period);
    end

    // pll lost while selected
    if (finished == 5)
      lose_pll(1'b1, 1'b1, 40.0, "clk_pll stopped high while selected");
    if (finished == 6)
      lose_pll(1'b1, 1'b0, 0.0, "clk_pll stopped low while selected");
    if (finished == 7)
      lose_pll(1'b0, 1'b0, 0.0, "pll_lock fell with clk_pll running");
    if (finished == 8)
      lose_pll(1'b1, 1'b1, -20.0, "clk_pll stopped high just after pll_lock fell");
  endtask

  // sequencer: launch beats on the rising edge of clk_cmp_out
  task automatic send_beats();
    int entries = int'(case_words[10]);
    int in_pattern = 0;
    int count = 0;
    while (!(seq_ready && !seq_test_done)) begin
      @(negedge clk_fab);
      count++;
      if (test_done_seen || (case_words[12] != 0 && !ctl_busy))
        return;
      if (count > 20000) begin
        complain($sformatf("timed out waiting for seq_ready: %0d read bursts, %0d outstanding, ctl_busy %0d ctl_error %0d",
                           memory.read_bursts, memory.outstanding(), ctl_busy, ctl_error));
        finish_run();
      end
    end
    for (int i = 0; i < entries; i++) begin
      automatic logic [87:0] entry = beat_list[beat_first + i];
      if (test_name == "workload" && i == entries / 3) begin
        memory.latency_min = 20;
        memory.latency_max = 40;
      end
      if (test_name == "workload" && i == 2 * entries / 3) begin
        memory.latency_min = latency_default_min;
        memory.latency_max = latency_default_max;
      end
      repeat (int'(entry[87:72])) begin
        cmp_launch();
        unload_valid = 0;
        unload_last = $urandom;
        unload_data = {$urandom, $urandom};
      end
      if (test_done_seen)
        break;
      cmp_launch();
      unload_valid = 1;
      unload_last = entry[64];
      unload_data = entry[63:0];
      beats_total++;
      in_pattern++;
      if (entry[64]) begin
        last_beat_cycles.push_back(cmp_cycle);
        pattern_beats.push_back(in_pattern);
        in_pattern = 0;
        lasts_sent++;
        if (test_name == "rates") begin
          cmp_launch();
          unload_valid = 0;
          unload_last = 0;
          between_patterns(lasts_sent);
        end
      end
    end
    cmp_launch();
    unload_valid = 0;
    unload_last = 0;
  endtask

  task automatic check_test_end();
    int count = 0;
    if (case_words[12] == 0) begin
      while (done_count < lasts_sent) begin
        @(negedge clk_fab);
        if (++count > 2000) begin
          complain($sformatf("%0d pattern results, expected %0d", done_count, lasts_sent));
          break;
        end
      end
      if (done_count != int'(case_words[4]))
        complain($sformatf("%0d pattern results, pattern count %0d", done_count, case_words[4]));
    end
    wait_fab("ctl_busy low at the end of the test", 40000, "ctl_busy", 1'b0);
    fab_cycles(4);
    if (done_count > lasts_sent)
      complain($sformatf("%0d pattern results for %0d last beats", done_count, lasts_sent));
    if (!ctl_done)
      complain("ctl_done low after the test");
    if (ctl_error != case_words[12][0])
      complain($sformatf("ctl_error %0d after the test, expected %0d", ctl_error, case_words[12][0]));
    if (ctl_log_overflow != case_words[8][0])
      complain($sformatf("ctl_log_overflow %0d, expected %0d", ctl_log_overflow, case_words[8][0]));
    if (seq_error != case_words[11][0])
      complain($sformatf("seq_error %0d at the end, expected %0d", seq_error, case_words[11][0]));
    if (!seq_test_done)
      complain("seq_test_done low at the end of the test");
    if (case_words[12] != 0 && seq_ready)
      complain("seq_ready high after the test ended on an error");
    if (!memory.idle())
      complain("AXI transfers still open after the test ended");
    if (memory.write_bursts != 0)
      complain($sformatf("%0d write bursts during the test", memory.write_bursts));
    if (memory.first_reads != 1)
      complain($sformatf("the program header was read %0d times", memory.first_reads));
    monitor_on = 0;
  endtask

  task automatic run_dump();
    int lines = DUMP_LINES;
    int wrong = 0;
    int base_index = int'((case_words[6] - case_words[0]) >> 4);
    memory.write_bursts = 0;
    memory.written_beats = 0;
    memory.zero_strobe_beats = 0;
    memory.bresp_error_seen = 0;
    memory.bresp_error_given = 0;
    memory.bursts_after_error = 0;
    pulse_dump();
    wait_fab("ctl_busy after ctl_dump", 8, "ctl_busy", 1'b1);
    dumps_started++;
    wait_fab("ctl_busy low at the end of the dump", 40000, "ctl_busy", 1'b0);
    fab_cycles(4);
    if (!ctl_done)
      complain("ctl_done low after the dump");
    if (ctl_error != memory.bresp_error_on)
      complain($sformatf("ctl_error %0d after the dump, expected %0d", ctl_error, memory.bresp_error_on));
    if (ctl_log_overflow != case_words[8][0])
      complain($sformatf("ctl_log_overflow %0d after the dump, expected %0d", ctl_log_overflow, case_words[8][0]));
    if (!memory.idle())
      complain("AXI transfers still open after the dump");
    if (memory.zero_strobe_beats != 0)
      complain($sformatf("%0d write beats with zero strobes in a dump", memory.zero_strobe_beats));
    if (memory.bresp_error_on) begin
      lines = 0;
      if (!memory.bresp_error_seen)
        complain("the write with the injected BRESP error was never issued");
      else
        lines = int'((memory.bresp_error_burst - case_words[6]) >> 4);
    end else if (memory.written_beats != DUMP_LINES) begin
      complain($sformatf("dump wrote %0d lines, expected %0d", memory.written_beats, DUMP_LINES));
    end
    for (int i = 0; i < lines; i++)
      if (memory.lines[base_index + i] != dump_image[i]) begin
        wrong++;
        if (wrong <= 4)
          complain($sformatf("dump line %0d is %h, expected %h", i, memory.lines[base_index + i], dump_image[i]));
      end
    if (wrong > 4)
      complain($sformatf("%0d dump lines differ", wrong));
  endtask

  // the log area is refilled before each dump, so that only its own writes show
  task automatic fill_log_area();
    int base_index = int'((case_words[6] - case_words[0]) >> 4);
    for (int i = 0; i < DUMP_LINES; i++)
      memory.lines[base_index + i] = {16{8'ha8}};
  endtask

  // SLVERR on a dump burst in the middle, then a dump with no error
  task automatic dump_write_error();
    int bursts;
    fill_log_area();
    case_words[14] = 32'd200;
    set_memory_window();
    run_dump();
    $display("%s: BRESP error on the burst at %h, %0d lines written", case_label, memory.bresp_error_burst,
             memory.written_beats);
    if (memory.bursts_after_error != 0)
      complain($sformatf("%0d write bursts issued after the BRESP error response", memory.bursts_after_error));
    if (memory.written_beats >= DUMP_LINES)
      complain($sformatf("the dump wrote all %0d lines after a BRESP error", memory.written_beats));

    // no write once the dump has ended
    bursts = memory.write_bursts;
    axi_quiet_check_on = 1;
    fab_cycles(200);
    axi_quiet_check_on = 0;
    if (memory.write_bursts != bursts)
      complain($sformatf("%0d write bursts after the dump ended on a BRESP error", memory.write_bursts - bursts));
    if (ctl_busy || !ctl_done || !ctl_error)
      complain($sformatf("ctl_busy %0d ctl_done %0d ctl_error %0d after the BRESP error, expected 0 1 1",
                         ctl_busy, ctl_done, ctl_error));

    fill_log_area();
    case_words[14] = 32'hffff_ffff;
    set_memory_window();
    run_dump();
  endtask

  // one test from the loaded case; the start may already have been pulsed
  task automatic run_loaded_test(bit started, bit with_dump);
    set_memory_window();
    reset_monitor();
    if (!started) begin
      memory.first_reads = 0;
      memory.read_bursts = 0;
      memory.write_bursts = 0;
      if (ctl_busy)
        complain("ctl_busy high before the test");
      memory.first_read_expected = 1;
      pulse_start(case_words[2], test_name == "sparse_first");
    end
    monitor_on = 1;
    wait_fab("ctl_busy after ctl_start", 8, "ctl_busy", 1'b1);
    if (test_name == "short_patterns") begin
      fab_cycles(50);
      pulse_start(case_words[2], 1'b0);
      pulse_dump();
    end
    send_beats();
    check_test_end();
    if (with_dump)
      run_dump();
  endtask

  // resets
  task automatic pulse_reset(bit fabric, bit compare, real length_ns);
    realtime start = $realtime;
    if (fabric)
      rst_fab_n = 0;
    if (compare)
      rst_cmp_n = 0;
    while ($realtime - start + 10.0 < length_ns) begin
      @(negedge clk_fab);
      if (fabric && requests_in_reset && $realtime - start > 50.0 && $realtime - start < 60.0) begin
        ctl_start = 1;
        ctl_dump = 1;
        ctl_prog_addr = case_words[2];
      end else begin
        ctl_start = 0;
        ctl_dump = 0;
      end
      if (compare) begin
        unload_valid = 1;
        unload_last = $urandom;
        unload_data = {$urandom, $urandom};
        if ($realtime - start > 60.0 && rate_ack)
          complain("rate_ack high during the compare reset");
      end
    end
    #(length_ns - ($realtime - start));
    ctl_start = 0;
    ctl_dump = 0;
    if (compare && fabric)
      unload_valid = 0;
    if (fabric)
      rst_fab_n = 1;
    if (compare)
      rst_cmp_n = 1;
    quiet_check_on = compare;
  endtask

  // a beat launched right after the compare reset ends must be ignored
  task automatic stray_beats();
    repeat (2) begin
      cmp_launch();
      unload_valid = 1;
      unload_last = $urandom;
      unload_data = {$urandom, $urandom};
    end
    cmp_launch();
    unload_valid = 0;
    unload_last = 0;
  endtask

  task automatic wait_for_read_data();
    int count = 0;
    while (!(m_axi_rvalid && m_axi_rready)) begin
      @(posedge clk_fab);
      if (++count > 2000) begin
        complain("no program read data");
        finish_run();
      end
    end
  endtask

  task automatic wait_for_write_data();
    int count = 0;
    while (!(m_axi_wvalid && m_axi_wready)) begin
      @(posedge clk_fab);
      if (++count > 20000) begin
        complain("no dump write data");
        finish_run();
      end
    end
  endtask

  // in test mode the reset pins act directly. the fabric side sees the compare
  // domain running two scan_clk edges after the release, and only then takes a
  // start, so a start on the third edge is taken only with both bypasses.
  task automatic scan_reset_bypass();
    rst_fab_n = 0;
    rst_cmp_n = 0;
    #(reset_ns);
    pulse_check_on = 0;
    test_mode = 1;
    memory.hold_ready = 1;
    @(posedge scan_clk);
    #2;
    pulse_check_on = 1;
    @(negedge scan_clk);
    if (clk_cmp_out !== scan_clk)
      complain("clk_cmp_out does not follow scan_clk in test mode");
    #10;
    rst_fab_n = 1;
    rst_cmp_n = 1;
    repeat (2) @(posedge scan_clk);
    #1;
    ctl_start = 1;
    ctl_prog_addr = case_words[2];
    @(posedge scan_clk);
    #1;
    ctl_start = 0;
    repeat (3) @(negedge scan_clk);
    if (!ctl_busy)
      complain("a start on the third scan_clk edge after a reset release in test mode was not taken");
    rst_fab_n = 0;
    rst_cmp_n = 0;
    #100;
    pulse_check_on = 0;
    test_mode = 0;
    memory.hold_ready = 0;
    #(reset_ns);
    pulse_check_on = 1;
    last_edge_valid = 0;
    rst_cmp_n = 1;
    #(($urandom % 10000) * 1ps);
    rst_fab_n = 1;
    wait_fab("rate_ack after the test mode check", 400, "rate_ack", 1'b1);
  endtask

  // the fabric side sees the compare domain in reset until three clk_fab
  // cycles after its own reset ends, so a start on the third edge after the
  // pin rises is ignored
  task automatic release_start();
    @(posedge clk_fab);
    #3;
    pulse_reset(1'b1, 1'b0, reset_ns);
    set_memory_window();
    memory.read_bursts = 0;
    repeat (2) @(posedge clk_fab);
    #1;
    ctl_start = 1;
    ctl_prog_addr = case_words[2];
    @(posedge clk_fab);
    #1;
    ctl_start = 0;
    fab_cycles(8);
    if (ctl_busy || memory.read_bursts != 0)
      complain("a start on the third clk_fab edge after the fabric reset was taken");
  endtask

  task automatic wait_data_beats(bit write, int count);
    int cycles = 0;
    repeat (count) begin
      @(posedge clk_fab);
      while (!(write ? m_axi_wvalid && m_axi_wready : m_axi_rvalid && m_axi_rready)) begin
        @(posedge clk_fab);
        if (++cycles > 20000) begin
          complain($sformatf("no %s data beat", write ? "write" : "read"));
          finish_run();
        end
      end
    end
  endtask

  // the clk_cmp edge is judged at the pll rate, which rate_ack shows
  task automatic reset_before_edge(bit fabric, bit compare, int lead_ps);
    real period = 10.0;
    if (compare) begin
      @(posedge clk_fab);
    end else begin
      if (!rate_ack)
        complain("reset before a clk_cmp edge with clk_pll not selected");
      period = pll_period;
      @(posedge clk_cmp_out);
    end
    #(period * 1ns - lead_ps * 1ps);
    pulse_reset(fabric, compare, reset_ns);
  endtask

  // after an odd number of dumps each domain is reset alone. neither the
  // reset nor a stale toggle may start a read or a dump.
  task automatic toggle_resets();
    if (dumps_started % 2 == 0)
      complain($sformatf("%0d dumps before the reset order check, which needs an odd number", dumps_started));
    requests_in_reset = 0;
    axi_quiet_check_on = 1;
    pulse_reset(1'b1, 1'b0, reset_ns);
    fab_cycles(100);
    pulse_reset(1'b0, 1'b1, reset_ns);
    stray_beats();
    wait_fab("rate_ack after the compare reset", 400, "rate_ack", 1'b1);
    fab_cycles(100);
    axi_quiet_check_on = 0;
    requests_in_reset = 1;
    if (ctl_busy || ctl_done || ctl_error)
      complain($sformatf("ctl_busy %0d ctl_done %0d ctl_error %0d after the resets with nothing running, expected 0 0 0",
                         ctl_busy, ctl_done, ctl_error));
    if (memory.read_bursts != 0 || memory.write_bursts != 0)
      complain($sformatf("%0d read and %0d write bursts with no start or dump", memory.read_bursts, memory.write_bursts));
  endtask

  // the pll stops while it drives clk_cmp, and the fabric reset falls into
  // the gap before clk_osc takes over, in which clk_cmp has no edge. the
  // soc then returns to the fast rate, and the step's test must pass.
  task automatic pll_stop_reset(int offset);
    if (!rate_ack)
      complain("rate_ack low before the PLL stop");
    if (offset % 2)
      @(posedge clk_pll);
    else
      @(negedge clk_pll);
    pll_stop_level = offset % 2;
    pll_running = 0;
    pll_lock = 0;
    #(10.0 + 70.0 * (offset % 4) / 3.0);
    pulse_reset(1'b1, 1'b0, reset_ns);
    wait_fab("rate_ack low after the PLL stop", 400, "rate_ack", 1'b0);
    rate_sel = 0;
    fab_cycles(10);
    pll_running = 1;
    fab_cycles(20);
    pll_lock = 1;
    rate_sel = 1;
    wait_fab("rate_ack high after the PLL restart", 400, "rate_ack", 1'b1);
    fab_cycles(10);
  endtask

  // disturbances
  localparam int NONE = 0;
  localparam int DURING_READS = 1;
  localparam int DURING_DUMP = 2;
  localparam int DURING_SHIFT = 3;
  localparam int SCAN_BYPASS = 4;
  localparam int RELEASE_START = 5;
  localparam int TOGGLE_RESETS = 6;
  localparam int LATE_ERROR = 7;
  localparam int WRITE_ERROR = 8;
  localparam int MALFORMED = 9;
  localparam int PLL_STOP_RESET = 10;
  localparam int SLOW_SHIFT = 11;
  localparam int READ_STALL = 12;

  string step_case [$];
  int    step_patterns [$];
  int    step_kind [$];
  bit    step_fabric [$];
  bit    step_compare [$];
  int    step_offset [$];
  int    step_lead_ps [$];

  task automatic add_step(string name, int patterns, int kind, bit fabric, bit compare, int offset);
    step_case.push_back(name);
    step_patterns.push_back(patterns);
    step_kind.push_back(kind);
    step_fabric.push_back(fabric);
    step_compare.push_back(compare);
    step_offset.push_back(offset);
    step_lead_ps.push_back(0);
  endtask

  // a reset asserted lead_ps before an edge of the other domain's clock,
  // after offset data beats of the transfer
  task automatic add_edge_step(int patterns, int kind, bit fabric, bit compare, int offset, int lead_ps);
    add_step("", patterns, kind, fabric, compare, offset);
    step_lead_ps[step_lead_ps.size() - 1] = lead_ps;
  endtask

  task automatic plan_steps();
    case (test_name)
      "workload", "sparse_first", "dense_bursts", "short_fails", "short_patterns":
        add_step(test_name, 0, NONE, 0, 0, 0);
      "overflow":
        add_step("overflow", 0, WRITE_ERROR, 0, 0, 0);
      "malformed":
        add_step("malformed", 0, MALFORMED, 0, 0, 0);
      "late_mask_early_last": begin
        add_step("late_mask_early_last", 0, NONE, 0, 0, 0);
        add_step("long_skips", 0, NONE, 0, 0, 0);
        add_step("pattern_pairs", 0, NONE, 0, 0, 0);
        add_step("pattern_pairs_shifted", 0, NONE, 0, 0, 0);
      end

      // the second abort needs its own toggle edge. the late error ends a
      // test mid-shift, and a new program follows without a reset.
      "slverr": begin
        add_step("slverr", 0, NONE, 0, 0, 0);
        add_step("slverr", 0, NONE, 0, 0, 0);
        add_step("slverr_late", 0, LATE_ERROR, 0, 0, 0);
        add_step("short_fails", 0, NONE, 0, 0, 0);
      end
      "edge": begin
        add_step("top_of_memory", 0, NONE, 0, 0, 0);
        add_step("log_4k", 0, NONE, 0, 0, 0);
      end
      "rates":
        add_step("", 10, NONE, 0, 0, 0);
      "leads": begin
        add_step("short_dense", 0, SLOW_SHIFT, 0, 0, 0);
        add_step("long_dense", 0, READ_STALL, 0, 0, 0);
      end
      "resets": begin
        add_step("", 2, NONE, 0, 0, 0);

        // one domain alone, in mid-traffic
        add_step("", 2, DURING_READS, 1, 0, 3);
        add_step("", 2, DURING_DUMP, 1, 0, 5);
        add_step("", 2, DURING_SHIFT, 0, 1, 0);
        add_step("", 2, DURING_DUMP, 0, 1, 5);
        add_step("", 2, DURING_SHIFT, 1, 0, 0);
        add_step("", 2, RELEASE_START, 1, 0, 0);

        // minimum length, start swept over successive cycles of FIFO traffic
        for (int offset = 0; offset < 8; offset++)
          add_step("", 2, DURING_READS, 1, 0, offset);
        for (int offset = 0; offset < 8; offset++)
          add_step("", 2, DURING_READS, 0, 1, offset);
        for (int offset = 0; offset < 8; offset++)
          add_step("", 2, DURING_READS, 1, 1, offset);
        for (int offset = 0; offset < 8; offset++)
          add_step("", 2, DURING_DUMP, 1, 1, offset);
        for (int offset = 0; offset < 8; offset++)
          add_step("", 2, DURING_DUMP, 0, 1, offset);

        add_step("", 2, SCAN_BYPASS, 1, 1, 0);

        // one domain alone, just before an edge of the other clock, with the FIFO moving lines
        add_edge_step(16, DURING_READS, 1, 0, 3, 100);
        add_edge_step(16, DURING_READS, 1, 0, 21, 300);
        add_edge_step(16, DURING_READS, 1, 0, 48, 50);
        add_edge_step(16, DURING_READS, 1, 0, 90, 600);
        add_edge_step(2, DURING_DUMP, 1, 0, 4, 100);
        add_edge_step(2, DURING_DUMP, 1, 0, 37, 300);
        add_edge_step(2, DURING_DUMP, 1, 0, 150, 50);
        add_edge_step(2, DURING_DUMP, 1, 0, 301, 600);
        add_edge_step(16, DURING_READS, 0, 1, 30, 100);
        add_edge_step(2, DURING_DUMP, 0, 1, 60, 100);

        // fabric reset while clk_cmp waits for clk_osc after a pll stop
        for (int offset = 0; offset < 4; offset++)
          add_step("", 2, PLL_STOP_RESET, 1, 0, offset);

        // an odd number of dumps, then each domain reset alone
        add_step("", 2, TOGGLE_RESETS, 1, 1, 0);
      end
      // tests that build their own programs
      "log_address", "first_beat", "stream_behind", "skip_store", "skip_recover", "reset_in_dump":
        ;
      default:
        complain($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // reset in mid-traffic; returns whether the start after the reset was already taken
  task automatic disturb(int kind, bit fabric, bit compare, int offset, int lead_ps, output bit started);
    started = 0;
    set_memory_window();
    reset_monitor();
    memory.first_reads = 0;
    memory.read_bursts = 0;
    memory.write_bursts = 0;
    if (kind == SCAN_BYPASS) begin
      scan_reset_bypass();
      return;
    end
    if (kind == RELEASE_START) begin
      release_start();
      return;
    end
    if (kind == TOGGLE_RESETS) begin
      toggle_resets();
      return;
    end
    if (kind == PLL_STOP_RESET) begin
      pll_stop_reset(offset);
      return;
    end

    // traffic
    if (kind == DURING_DUMP) begin
      pulse_dump();
      wait_for_write_data();
      dumps_started++;
    end else begin
      memory.first_read_expected = 1;
      pulse_start(case_words[2], 1'b0);
      if (kind == DURING_READS) begin
        wait_for_read_data();
      end else begin
        wait_fab("seq_ready", 20000, "seq_ready", 1'b1);
        for (int i = 0; i < 20; i++) begin
          cmp_launch();
          unload_valid = 1;
          unload_last = beat_list[i][64];
          unload_data = beat_list[i][63:0];
        end
        if (!compare) begin
          cmp_launch();
          unload_valid = 0;
          unload_last = 0;
        end
      end
    end
    if (lead_ps != 0) begin
      wait_data_beats(kind == DURING_DUMP, offset);
      reset_before_edge(fabric, compare, lead_ps);
    end else begin
      if (compare && !fabric)
        repeat (offset) @(posedge clk_cmp_out);
      else
        repeat (offset) @(posedge clk_fab);
      #(($urandom % 10000) * 1ps);
      pulse_reset(fabric, compare, reset_ns);
    end

    // a start in the first clk_fab cycle after the fabric reset is either taken whole or ignored
    if (fabric && kind != DURING_SHIFT) begin
      set_memory_window();
      memory.first_reads = 0;
      memory.read_bursts = 0;
      memory.write_bursts = 0;
      memory.first_read_expected = 1;
      #1;
      quiet_check_on = 0;
      ctl_start = 1;
      ctl_prog_addr = case_words[2];
      @(posedge clk_fab);
      #1;
      ctl_start = 0;
      fab_cycles(8);
      started = ctl_busy;
      if (!started && memory.read_bursts != 0)
        complain("reads issued by a start that was not taken");

      // the next start waits until the compare domain runs again
      if (!started) begin
        wait_fab("rate_ack after the reset", 400, "rate_ack", 1'b1);
        fab_cycles(20);
      end
      return;
    end

    if (fabric && !compare) begin
      fab_cycles(100);
      if (!seq_error || !seq_test_done || seq_ready)
        complain($sformatf("after a fabric reset in a shift seq_error %0d seq_test_done %0d seq_ready %0d, expected 1 1 0",
                           seq_error, seq_test_done, seq_ready));
    end

    // the compare reset ends a running test or dump on the fabric side
    if (compare && !fabric) begin
      stray_beats();
      wait_fab("ctl_busy low after the compare reset", 20000, "ctl_busy", 1'b0);
      fab_cycles(2);
      if (!ctl_done || !ctl_error)
        complain($sformatf("ctl_done %0d ctl_error %0d after a compare reset, expected 1 1", ctl_done, ctl_error));
      fab_cycles(20);
      if (!memory.idle())
        complain("AXI transfers still open after the compare reset ended the test");
      if (seq_ready)
        complain("seq_ready high after the compare reset");
    end
  endtask

  // each malformed program ends its test on the error, with no read past its
  // program, and the good program of the case then passes without a reset.
  // one error comes during the shift, after seq_ready, so only the end state
  // is judged and the beats are random on chains that are all disabled.
  // an error in the CONFIG header or payload ends the test before the compare
  // side loads a configuration, and the sequencer outputs then keep the values
  // of the good test before it.
  task automatic run_malformed();
    logic [31:0] good_words [0:15];
    int good_entries;
    int count = 0;
    for (int i = 0; i < 256; i++)
      program_list[i] = 0;
    $readmemh("tests/cases/malformed/programs.hex", program_list);
    while (count < 64 && program_list[4 * count] != 0)
      count++;
    if (count == 0)
      complain("no malformed programs read");
    good_words = case_words;
    good_entries = int'(case_words[10]);
    case_label = "good program";
    fill_log_area();
    run_loaded_test(1'b0, 1'b1);

    for (int number = 0; number < count; number++) begin
      automatic int shift_beats = int'(program_list[4 * number + 3]);
      automatic longint beats_before = beats_total;
      case_words[2] = program_list[4 * number];
      case_words[3] = program_list[4 * number + 1];
      case_words[7] = 0;
      case_words[10] = shift_beats;
      case_words[11] = program_list[4 * number + 2] <= 1 ? 32'(seq_error) : 1;
      case_words[12] = 1;
      case_label = $sformatf("malformed program %0d at %h, line %0d", number, case_words[2], program_list[4 * number + 2]);
      for (int i = 0; i < shift_beats; i++)
        beat_list[good_entries + i] = {16'd0, 7'd0, 1'b0, $urandom, $urandom};
      beat_first = good_entries;
      ready_seen = 0;
      run_loaded_test(1'b0, 1'b0);
      beat_first = 0;
      if (shift_beats == 0 && ready_seen)
        complain("seq_ready rose before the malformed line");
      if (shift_beats != 0 && (!ready_seen || beats_total == beats_before))
        complain("the error did not come during the shift");
      if (shift_beats != 0 && beats_total - beats_before >= shift_beats)
        complain("every beat of the first pattern was sent before the error");

      // good program
      case_words = good_words;
      case_label = $sformatf("good program after malformed program %0d", number);
      fill_log_area();
      run_loaded_test(1'b0, 1'b1);
    end
  endtask

  // the case shifts at the slow rate with the pll stopped, and the fast rate
  // is restored for the next step
  task automatic run_slow_shift();
    rate_sel = 0;
    wait_fab("rate_ack low before the slow shift", 400, "rate_ack", 1'b0);
    pll_lock = 0;
    pll_running = 0;
    run_loaded_test(1'b0, 1'b1);
    pll_running = 1;
    fab_cycles(20);
    pll_lock = 1;
    rate_sel = 1;
    wait_fab("rate_ack high after the slow shift", 400, "rate_ack", 1'b1);
  endtask

  // the stall starts at a beat from 560 to 639 of the case's dense shift
  task automatic run_stalled_shift();
    longint offset = 560 + $urandom % 80;
    if (stall_ns <= 0.0) begin
      complain("the leads run needs +stall_ns");
      return;
    end
    stall_beat = beats_total + offset;
    stall_armed = 1;
    run_loaded_test(1'b0, 1'b1);
    if (stall_armed)
      complain($sformatf("the read stall of %0.0f ns was not applied", stall_ns));
    else
      $display("%s: read stall of %0.0f ns after beat %0d", case_label, stall_applied_ns, offset);
  endtask

  task automatic run_steps();
    for (int step = 0; step < step_case.size(); step++) begin
      automatic bit started = 0;
      if (step_case[step] != "") begin
        load_case(step_case[step]);
      end else begin
        build_small_test($sformatf("%s step %0d kind %0d fabric %0d compare %0d offset %0d", test_name, step,
                                   step_kind[step], step_fabric[step], step_compare[step], step_offset[step]),
                         step_patterns[step]);
      end
      if (step_kind[step] == MALFORMED) begin
        run_malformed();
        continue;
      end
      if (step_kind[step] == SLOW_SHIFT) begin
        run_slow_shift();
        continue;
      end
      if (step_kind[step] == READ_STALL) begin
        run_stalled_shift();
        continue;
      end
      if (step_kind[step] == LATE_ERROR) begin
        case_words[13] = case_words[15];
        case_words[11] = 1;
        case_words[12] = 1;
        late_error_step = 1;
        backpressure_seen = 0;
        late_error_gap = -1;
      end else if (step_kind[step] != NONE && step_kind[step] != WRITE_ERROR) begin
        disturb(step_kind[step], step_fabric[step], step_compare[step], step_offset[step], step_lead_ps[step],
                started);
      end
      run_loaded_test(started, 1'b1);
      if (step_kind[step] == WRITE_ERROR)
        dump_write_error();
      if (late_error_step) begin
        if (late_error_gap < 0)
          complain("the late read error was never returned");
        else if (late_error_gap > 16)
          complain($sformatf("the late read error came %0d clk_fab cycles after a line last waited for the program FIFO",
                             late_error_gap));
        late_error_step = 0;
      end
    end
  endtask

  // programs built here in first-use order, with masks of SET, CLEAR and HOLD
  localparam int STREAM_BEATS = 4096;
  localparam logic [31:0] STREAM_BASE = 32'h4000_0000;
  localparam int STREAM_LINES = 16384;

  string        test_list [$];
  int           stream_lengths [$];
  int           stream_last_at [int];
  int           stream_fail_beats [$];
  int           stream_first_idle [int];
  logic [63:0]  stream_enables;
  logic [15:0]  stream_codewords [$];
  logic [63:0]  stream_words [0:STREAM_BEATS-1];
  logic [63:0]  stream_masks [0:STREAM_BEATS-1];
  logic [127:0] stream_program [$];
  logic [127:0] stream_run [$];
  bit           stream_run_mask [$];
  int           stream_pattern_lines [$];
  int           beats_in_pattern = 0;

  function automatic void split_test_list();
    int first = 0;
    test_list.delete();
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    test_name = test_list[0];
  endfunction

  function automatic void new_stream();
    stream_lengths.delete();
    stream_last_at.delete();
    stream_fail_beats.delete();
    stream_first_idle.delete();
    stream_codewords.delete();
    stream_enables = '1;
    repeat (4)
      stream_enables[$urandom % 64] = 1'b0;
  endfunction

  function automatic int stream_total();
    int total = 0;
    foreach (stream_lengths[i])
      total += stream_lengths[i];
    return total;
  endfunction

  function automatic int masks_covered();
    int covered = 0;
    foreach (stream_codewords[i])
      if (stream_codewords[i][15:14] == 2'd0)
        covered += int'(stream_codewords[i][13:0]) + 1;
    return covered;
  endfunction

  // up to three SET or CLEAR codewords and a HOLD, which ends the group
  function automatic void add_group(int changes, int hold);
    for (int i = 0; i < changes; i++)
      stream_codewords.push_back({2'($urandom_range(2, 1)), 8'd0, 6'($urandom % 64)});
    stream_codewords.push_back({2'd0, 14'(hold)});
  endfunction

  // groups of random changes and holds up to about margin beats before the end
  function automatic void add_random_groups(int changes, int hold, int margin);
    while (masks_covered() + hold + margin < stream_total())
      add_group(int'($urandom % (changes + 1)), int'($urandom % (hold + 1)));
  endfunction

  // split the last HOLD to fill the last MASK line, which needs eight beats left
  function automatic void close_masks();
    int left = stream_total() - masks_covered();
    int pad = (8 - (stream_codewords.size() + 1) % 8) % 8;
    stream_codewords.push_back({2'd0, 14'(left - 1 - pad)});
    repeat (pad)
      stream_codewords.push_back(16'd0);
  endfunction

  task automatic expand_masks(output int line_beats [$], output int beats);
    logic [63:0] mask = 0;
    logic [15:0] word;
    int first_beat [$];
    int index = 0;
    int group_beat;
    int count;
    int run;
    beats = 0;
    while (index < stream_codewords.size()) begin
      group_beat = beats;
      count = 0;
      run = 0;
      while (run == 0 && count < 4 && index < stream_codewords.size()) begin
        word = stream_codewords[index];
        case (word[15:14])
          2'd0: run = int'(word[13:0]) + 1;
          2'd1: mask[word[5:0]] = 1'b1;
          2'd2: mask[word[5:0]] = 1'b0;
          default: ;
        endcase
        first_beat.push_back(group_beat);
        index++;
        count++;
      end
      if (run == 0)
        run = 1;
      repeat (run) begin
        if (beats < STREAM_BEATS)
          stream_masks[beats] = mask;
        beats++;
      end
    end
    line_beats.delete();
    for (int line = 0; line < stream_codewords.size() / 8; line++)
      line_beats.push_back(first_beat[8 * line]);
  endtask

  function automatic void flush_run();
    logic [15:0] map = 0;
    bit mixed = 0;
    if (stream_run.size() == 0)
      return;
    foreach (stream_run_mask[i]) begin
      map[i] = stream_run_mask[i];
      mixed |= stream_run_mask[i] != stream_run_mask[0];
    end
    if (mixed)
      stream_program.push_back({64'd0, 16'd0, map, 24'(stream_run.size()), 8'd7});
    else
      stream_program.push_back({64'd0, 32'd0, 24'(stream_run.size()), stream_run_mask[0] ? 8'd5 : 8'd4});
    foreach (stream_run[i])
      stream_program.push_back(stream_run[i]);
    stream_run.delete();
    stream_run_mask.delete();
  endfunction

  // program, beats, pattern results and dump image of the stream set up above
  task automatic build_stream_test(string label, int lead);
    logic [31:0] program_address = STREAM_BASE + 32'h0000_0400;
    logic [31:0] log_address;
    logic [15:0] counters [0:63];
    logic [95:0] records [$];
    int line_beats [$];
    int starts [$];
    int total = stream_total();
    int patterns = stream_lengths.size();
    int mask_beats;
    int expect_lines = (total + 1) / 2;
    int expect_line = 0;
    int pattern = 0;
    int mask_line = 0;
    int entry = 0;
    int expect_position;
    int pattern_position;
    int mask_position;
    case_label = label;
    if (total > STREAM_BEATS || total == 0)
      complain($sformatf("built test of %0d beats does not fit the bench", total));
    for (int p = 0; p < patterns; p++)
      starts.push_back(p == 0 ? 0 : starts[p - 1] + stream_lengths[p - 1]);
    for (int i = 0; i < total; i++)
      stream_words[i] = {$urandom, $urandom};
    expand_masks(line_beats, mask_beats);
    if (mask_beats < total || stream_codewords.size() % 8 != 0)
      complain($sformatf("built masks cover %0d beats in %0d codewords, test has %0d", mask_beats,
                         stream_codewords.size(), total));

    // lines by position, EXPECT before PATTERN before MASK at equal positions
    stream_program.delete();
    stream_run.delete();
    stream_run_mask.delete();
    stream_pattern_lines.delete();
    stream_program.push_back(0);
    stream_program.push_back(0);
    while (expect_line < expect_lines || pattern < patterns || mask_line < line_beats.size()) begin
      expect_position = expect_line < expect_lines ? 2 * expect_line - 510 : 1 << 30;
      pattern_position = pattern < patterns ? starts[pattern] - lead : 1 << 30;
      mask_position = mask_line < line_beats.size() ? line_beats[mask_line] - lead : 1 << 30;
      if (expect_position <= pattern_position && expect_position <= mask_position) begin
        stream_run.push_back({2 * expect_line + 1 < total ? stream_words[2 * expect_line + 1] : 64'd0,
                              stream_words[2 * expect_line]});
        stream_run_mask.push_back(1'b0);
        expect_line++;
      end else if (pattern_position <= mask_position) begin
        flush_run();
        stream_pattern_lines.push_back(stream_program.size());
        stream_program.push_back({64'd0, 16'(stream_lengths[pattern]), 16'(pattern), 24'd0, 8'd3});
        pattern++;
      end else begin
        stream_run.push_back({stream_codewords[8 * mask_line + 7], stream_codewords[8 * mask_line + 6],
                              stream_codewords[8 * mask_line + 5], stream_codewords[8 * mask_line + 4],
                              stream_codewords[8 * mask_line + 3], stream_codewords[8 * mask_line + 2],
                              stream_codewords[8 * mask_line + 1], stream_codewords[8 * mask_line]});
        stream_run_mask.push_back(1'b1);
        mask_line++;
      end
      if (stream_run.size() == 16)
        flush_run();
    end
    flush_run();
    stream_program.push_back({64'd0, 32'd0, 24'd0, 8'd6});

    // log 0x230 past a 4 KB boundary to clip its bursts
    log_address = ((program_address + 32'(stream_program.size()) * 16 + 32'h0000_0fff) & 32'hffff_f000)
                  + 32'h0000_0230;
    stream_program[0] = {64'd0, 32'(stream_program.size()), 24'd1, 8'd1};
    stream_program[1] = {16'd0, 16'(patterns), log_address, stream_enables};
    for (int i = 0; i < STREAM_LINES; i++)
      memory.lines[i] = 0;
    foreach (stream_program[i])
      memory.lines[(program_address - STREAM_BASE) / 16 + i] = stream_program[i];
    if ((log_address - STREAM_BASE) / 16 + DUMP_LINES > STREAM_LINES)
      complain($sformatf("built program of %0d lines leaves no room for the log", stream_program.size()));

    // beats: masked and disabled chains random, fails only on compared chains,
    // one to four idle cycles before each pattern unless set
    for (int c = 0; c < 64; c++)
      counters[c] = 0;
    for (int p = 0; p < patterns; p++) begin
      automatic int final_beat = stream_last_at.exists(p) ? stream_last_at[p] : stream_lengths[p] - 1;
      automatic bit fails = final_beat != stream_lengths[p] - 1;
      for (int i = 0; i <= final_beat; i++) begin
        automatic int beat = starts[p] + i;
        automatic logic [63:0] ignored = stream_masks[beat] | ~stream_enables;
        automatic logic [63:0] vector = 0;
        automatic int idle = i != 0 ? 0 : stream_first_idle.exists(p) ? stream_first_idle[p] : $urandom_range(4, 1);
        if (beat inside {stream_fail_beats}) begin
          automatic int chain = $urandom % 64;
          while (ignored[chain])
            chain = (chain + 1) % 64;
          vector[chain] = 1'b1;
          fails = 1;
          counters[chain]++;
          records.push_back({vector, 16'(i), 16'(p)});
        end
        beat_list[entry++] = {16'(idle), 7'd0, i == final_beat,
                              stream_words[beat] ^ ({$urandom, $urandom} & ignored) ^ vector};
      end
      pattern_list[p] = {30'd0, final_beat != stream_lengths[p] - 1, fails};
    end

    for (int i = 0; i < DUMP_LINES; i++)
      dump_image[i] = 0;
    for (int c = 0; c < 64; c++)
      dump_image[c / 8][16 * (c % 8) +: 16] = counters[c];
    foreach (records[r]) begin
      automatic logic [383:0] group = {dump_image[8 + 3 * (r / 4) + 2], dump_image[8 + 3 * (r / 4) + 1],
                                       dump_image[8 + 3 * (r / 4)]};
      group[96 * (r % 4) +: 96] = records[r];
      dump_image[8 + 3 * (r / 4)] = group[127:0];
      dump_image[8 + 3 * (r / 4) + 1] = group[255:128];
      dump_image[8 + 3 * (r / 4) + 2] = group[383:256];
    end

    for (int i = 0; i < 16; i++)
      case_words[i] = 0;
    case_words[0] = STREAM_BASE;
    case_words[1] = STREAM_LINES;
    case_words[2] = program_address;
    case_words[3] = stream_program.size();
    case_words[4] = patterns;
    case_words[5] = total;
    case_words[6] = log_address;
    case_words[7] = records.size();
    case_words[9] = lead;
    case_words[10] = entry;
    case_words[11] = stream_last_at.size() != 0;
    case_words[13] = 32'hffff_ffff;
    case_words[14] = 32'hffff_ffff;
    fill_log_area();
  endtask

  task automatic memory_every_cycle();
    memory.gap_pct = 0;
    memory.stall_pct = 0;
    memory.latency_min = latency_default_min;
    memory.latency_max = latency_default_max;
  endtask

  task automatic drive_beat(logic [87:0] entry);
    repeat (int'(entry[87:72])) begin
      cmp_launch();
      unload_valid = 0;
      unload_last = $urandom;
      unload_data = {$urandom, $urandom};
    end
    cmp_launch();
    unload_valid = 1;
    unload_last = entry[64];
    unload_data = entry[63:0];
    beats_total++;
    beats_in_pattern++;
    if (entry[64]) begin
      last_beat_cycles.push_back(cmp_cycle);
      pattern_beats.push_back(beats_in_pattern);
      beats_in_pattern = 0;
      lasts_sent++;
    end
  endtask

  task automatic unload_idle();
    cmp_launch();
    unload_valid = 0;
    unload_last = 0;
  endtask

  task automatic start_built_test();
    set_memory_window();
    reset_monitor();
    beats_in_pattern = 0;
    memory.first_reads = 0;
    memory.read_bursts = 0;
    memory.write_bursts = 0;
    if (ctl_busy)
      complain("ctl_busy high before the test");
    memory.first_read_expected = 1;
    pulse_start(case_words[2], 1'b0);
    monitor_on = 1;
    wait_fab("ctl_busy after ctl_start", 8, "ctl_busy", 1'b1);
  endtask

  // the first clk_cmp_out edge at which the sequencer samples seq_ready high
  task automatic wait_ready_edge();
    int count = 0;
    do begin
      @(negedge clk_cmp_out);
      if (++count > 40000) begin
        complain($sformatf("seq_ready still low %0d clk_cmp cycles after ctl_start (ctl_busy %0d)", count, ctl_busy));
        finish_run();
      end
    end while (!(seq_ready && !seq_test_done));
  endtask

  // dump of the loaded case, judged by its bursts from the log address
  task automatic dump_written(string when, output bit placed);
    logic [31:0] address = case_words[6];
    int covered = 0;
    int wrong = 0;
    memory.aw_addresses.delete();
    memory.aw_lengths.delete();
    memory.w_handshakes = 0;
    memory.write_bursts = 0;
    memory.written_beats = 0;
    memory.zero_strobe_beats = 0;
    fill_log_area();
    set_memory_window();
    pulse_dump();
    wait_fab($sformatf("ctl_busy after ctl_dump, %s", when), 8, "ctl_busy", 1'b1);
    dumps_started++;
    wait_fab($sformatf("ctl_busy low at the end of the dump, %s", when), 40000, "ctl_busy", 1'b0);
    fab_cycles(4);
    if (!ctl_done || ctl_error)
      complain($sformatf("%s: ctl_done %0d ctl_error %0d after the dump, expected 1 0", when, ctl_done, ctl_error));

    foreach (memory.aw_addresses[i]) begin
      if (memory.aw_addresses[i] != address && wrong == 0) begin
        complain($sformatf("%s: dump burst %0d at %h, expected %h (log address %h of the last CONFIG plus %0d lines)",
                           when, i, memory.aw_addresses[i], address, case_words[6], covered));
        wrong++;
      end
      address = memory.aw_addresses[i] + 32'(memory.aw_lengths[i]) * 16;
      covered += memory.aw_lengths[i];
    end
    if (covered != DUMP_LINES || memory.w_handshakes != DUMP_LINES)
      complain($sformatf("%s: dump bursts of %0d lines and %0d write beats, expected %0d of each",
                         when, covered, memory.w_handshakes, DUMP_LINES));
    placed = wrong == 0;
  endtask

  // the same dump, judged also by its counters and records
  task automatic dump_checked(string when);
    int base_index = int'((case_words[6] - case_words[0]) >> 4);
    int wrong = 0;
    bit placed;
    dump_written(when, placed);
    if (!placed)
      return;

    for (int c = 0; c < 64; c++) begin
      automatic logic [15:0] seen = memory.lines[base_index + c / 8][16 * (c % 8) +: 16];
      automatic logic [15:0] expected = dump_image[c / 8][16 * (c % 8) +: 16];
      if (seen != expected) begin
        if (wrong < 2)
          complain($sformatf("%s: fail counter of chain %0d is %0d, expected %0d", when, c, seen, expected));
        wrong++;
      end
    end
    if (wrong > 2)
      complain($sformatf("%s: %0d fail counters differ", when, wrong));
    wrong = 0;
    for (int r = 0; r < 512; r++) begin
      automatic int line = 8 + 3 * (r / 4);
      automatic logic [383:0] seen_group = {memory.lines[base_index + line + 2], memory.lines[base_index + line + 1],
                                            memory.lines[base_index + line]};
      automatic logic [383:0] expected_group = {dump_image[line + 2], dump_image[line + 1], dump_image[line]};
      automatic logic [95:0] seen = seen_group[96 * (r % 4) +: 96];
      automatic logic [95:0] expected = expected_group[96 * (r % 4) +: 96];
      if (seen != expected) begin
        if (wrong < 4)
          complain($sformatf("%s: log record %0d is pattern %0d beat %0d fail vector %h, expected %s", when, r,
                             seen[15:0], seen[31:16], seen[95:32], expected == 0 ? "an empty row"
                             : $sformatf("pattern %0d beat %0d fail vector %h", expected[15:0], expected[31:16],
                                         expected[95:32])));
        wrong++;
      end
    end
    if (wrong > 4)
      complain($sformatf("%s: %0d log records differ", when, wrong));
  endtask

  // rise of the control outputs after a dump request, in clk_fab edges from
  // the edge that samples ctl_dump (edge 0)
  bit   dump_watch_on = 0;
  int   dump_edge = 0;
  int   busy_rise_edge = -1;
  int   done_rise_edge = -1;
  int   error_rise_edge = -1;
  logic busy_before = 0;
  logic done_before = 0;
  logic error_before = 0;

  always @(negedge clk_fab) begin
    if (rst_fab_n && ctl_dump && !ctl_start && !ctl_busy) begin
      dump_watch_on = 1;
      dump_edge = -1;
      busy_rise_edge = -1;
      done_rise_edge = -1;
      error_rise_edge = -1;
    end else if (dump_watch_on) begin
      dump_edge++;
      if (ctl_busy && !busy_before && busy_rise_edge < 0)
        busy_rise_edge = dump_edge;
      if (ctl_done && !done_before && done_rise_edge < 0)
        done_rise_edge = dump_edge;
      if (ctl_error && !error_before && error_rise_edge < 0)
        error_rise_edge = dump_edge;
    end
    busy_before = ctl_busy;
    done_before = ctl_done;
    error_before = ctl_error;
  end

  // a dump while no log address is held writes nothing and ends on an error
  task automatic dump_without_address(string when);
    int count = 0;
    bit busy_seen = 0;
    memory.aw_addresses.delete();
    memory.aw_lengths.delete();
    memory.w_handshakes = 0;
    if (ctl_busy || ctl_error)
      complain($sformatf("ctl_busy %0d ctl_error %0d before the dump %s, expected 0 0", ctl_busy, ctl_error, when));
    pulse_dump();
    while (!(ctl_done && ctl_error && !ctl_busy) && count < 4000) begin
      @(negedge clk_fab);
      busy_seen |= ctl_busy;
      count++;
    end
    repeat (200) begin
      @(negedge clk_fab);
      busy_seen |= ctl_busy;
    end
    if (busy_seen)
      complain($sformatf("dump %s with no log address held: ctl_busy rose", when));
    if (memory.aw_addresses.size() != 0 || memory.w_handshakes != 0)
      complain($sformatf("dump %s with no log address held: %0d AW and %0d W handshakes (first burst at %h), expected none",
                         when, memory.aw_addresses.size(), memory.w_handshakes,
                         memory.aw_addresses.size() != 0 ? memory.aw_addresses[0] : 32'd0));
    if (ctl_busy || !ctl_done || !ctl_error)
      complain($sformatf("dump %s with no log address held: ctl_busy %0d ctl_done %0d ctl_error %0d, expected 0 1 1",
                         when, ctl_busy, ctl_done, ctl_error));
  endtask

  // a fabric reset alone keeps the log address and a compare reset clears it
  task automatic test_log_address(bit fresh);
    int dump_start_edge;
    bit quiet;
    case_label = "log address at power-up";
    if (fresh)
      dump_without_address("at power-up");

    load_case("log_4k");
    case_label = "log address after a fabric reset";
    fill_log_area();
    start_built_test();
    send_beats();
    check_test_end();
    pulse_reset(1'b1, 1'b0, 200.0);
    fab_cycles(10);
    dump_checked("dump after a fabric reset alone");
    dump_start_edge = busy_rise_edge;
    if (dump_start_edge < 0)
      complain("no rise of ctl_busy seen in the dump after a fabric reset alone");

    case_label = "log address after a compare reset";
    pulse_reset(1'b0, 1'b1, 200.0);
    stray_beats();
    wait_fab("rate_ack after the compare reset", 400, "rate_ack", 1'b1);
    fab_cycles(20);

    // ctl_done is still high from the dump before, so only its level shows
    dump_without_address("after a compare reset");

    // the fabric reset comes last, so that ctl_done and ctl_error start from
    // their reset values. pulse_reset turns the sequencer check off for a
    // fabric reset, and it is turned on again because no test has started.
    case_label = "log address after a compare reset and then a fabric reset";
    quiet = quiet_check_on;
    pulse_reset(1'b1, 1'b0, reset_ns);
    quiet_check_on = quiet;
    fab_cycles(10);
    if (ctl_done)
      complain("ctl_done high after the fabric reset, before the dump");
    dump_without_address("after a compare reset and then a fabric reset");
    if (done_rise_edge != dump_start_edge || error_rise_edge != dump_start_edge)
      complain($sformatf("dump with no log address held: ctl_done rose at %s and ctl_error at %s after ctl_dump, expected clk_fab edge %0d, where ctl_busy rises in a dump that runs",
                         done_rise_edge < 0 ? "no edge" : $sformatf("edge %0d", done_rise_edge),
                         error_rise_edge < 0 ? "no edge" : $sformatf("edge %0d", error_rise_edge),
                         dump_start_edge));

    new_stream();
    stream_lengths = '{60, 90};
    stream_fail_beats = '{10, 75, 140};
    add_random_groups(2, 12, 10);
    close_masks();
    build_stream_test("log address of the CONFIG after the compare reset", 12);
    start_built_test();
    send_beats();
    check_test_end();
    dump_checked("dump of the test after the compare reset");
  endtask

  // compare reset in a dump burst
  // rst_cmp_n falls 3 ns after a clk_fab edge, clear of any setup window, so
  // the fabric side sees it at the second edge and its side of the dump FIFO
  // is empty from then on. The line held on W at that edge is the last one
  // with WSTRB ones, and with wready high it is accepted at the third edge.
  localparam int RESET_LAST_LINE_EDGE = 3;

  bit reset_watch_on = 0;
  int reset_edges = 0;
  int reset_last_line_edge = 0;

  always @(posedge clk_fab)
    if (reset_watch_on)
      reset_edges++;

  always @(negedge clk_fab)
    if (reset_watch_on && m_axi_wvalid && m_axi_wready && m_axi_wstrb != 0)
      reset_last_line_edge = reset_edges + 1;

  // returns at the rising edge that completes the handshake
  task automatic wait_write_handshake(string what);
    int count = 0;
    do begin
      @(negedge clk_fab);
      if (++count > 4000) begin
        complain($sformatf("no dump write beat %s", what));
        finish_run();
      end
    end while (!(m_axi_wvalid && m_axi_wready));
    @(posedge clk_fab);
  endtask

  task automatic reset_dump_trial(int beats);
    int base_index;
    int wrong = 0;
    build_small_test($sformatf("compare reset after write beat %0d of a dump", beats), 2);
    run_loaded_test(1'b0, 1'b0);

    // lines piled up in the dump FIFO behind a held W channel
    memory.write_bursts = 0;
    memory.written_beats = 0;
    memory.zero_strobe_beats = 0;
    memory.hold_ready = 1;
    pulse_dump();
    wait_fab("ctl_busy after ctl_dump", 8, "ctl_busy", 1'b1);
    dumps_started++;
    fab_cycles(60);
    memory.hold_ready = 0;

    // reset 3 ns after the edge that completes the chosen beat
    repeat (beats)
      wait_write_handshake("after W was released");
    #3;
    reset_edges = 0;
    reset_last_line_edge = 0;
    reset_watch_on = 1;
    pulse_reset(1'b0, 1'b1, reset_ns);
    stray_beats();
    wait_fab("ctl_busy low after the compare reset in a dump", 20000, "ctl_busy", 1'b0);
    fab_cycles(4);
    reset_watch_on = 0;
    $display("%s: %0d lines written, %0d beats with WSTRB zero, last line at clk_fab edge %0d after rst_cmp_n fell",
             case_label, memory.written_beats, memory.zero_strobe_beats, reset_last_line_edge);

    // status and bursts
    if (!ctl_done || !ctl_error)
      complain($sformatf("ctl_done %0d ctl_error %0d after a compare reset in a dump, expected 1 1", ctl_done, ctl_error));
    if (!memory.idle())
      complain("AXI transfers still open after the compare reset ended the dump");
    if (memory.zero_strobe_beats == 0)
      complain("no write beat with WSTRB zero, expected the open burst to be completed with it");
    if (reset_last_line_edge > RESET_LAST_LINE_EDGE)
      complain($sformatf("dump line written with WSTRB ones at clk_fab edge %0d after rst_cmp_n fell, expected none after edge %0d",
                         reset_last_line_edge, RESET_LAST_LINE_EDGE));
    if (reset_last_line_edge < RESET_LAST_LINE_EDGE)
      complain($sformatf("last dump line at clk_fab edge %0d after rst_cmp_n fell, so the trial had no line in flight at edge %0d",
                         reset_last_line_edge, RESET_LAST_LINE_EDGE));

    // lines written before the reset are the dump's own, the rest untouched
    base_index = int'((case_words[6] - case_words[0]) >> 4);
    for (int i = 0; i < DUMP_LINES; i++) begin
      automatic bit written = i < memory.written_beats;
      automatic logic [127:0] expected = written ? dump_image[i] : {16{8'ha8}};
      if (memory.lines[base_index + i] != expected) begin
        if (wrong < 4)
          complain($sformatf("dump line %0d is %h after the compare reset, expected %s %h", i,
                             memory.lines[base_index + i], written ? "the dump's line" : "the fill", expected));
        wrong++;
      end
    end

    wait_fab("rate_ack after the compare reset in a dump", 400, "rate_ack", 1'b1);
    fab_cycles(20);
  endtask

  task automatic test_reset_in_dump();
    int beats [5] = '{1, 4, 8, 12, 16};
    memory_every_cycle();
    foreach (beats[i])
      reset_dump_trial(beats[i]);

    // a whole dump of a new test holds no line of the stopped ones
    build_small_test("dump of a new test after the compare resets in dumps", 2);
    run_loaded_test(1'b0, 1'b1);
  endtask

  // beat 0 in the cycle after seq_ready is first sampled high
  task automatic first_beat_trial(bit with_dump);
    start_built_test();
    wait_ready_edge();
    send_beats();
    check_test_end();
    if (seq_error)
      complain("beats from the first clk_cmp_out edge with seq_ready high gave seq_error 1, expected no beat error");
    if (with_dump)
      dump_checked("dump");
  endtask

  task automatic first_beat_cases(string rate);
    int length;
    int leads [$] = '{0, 1, 2, 3, 4, 6, 8, 12};

    // END parsed, with one PATTERN line and one MASK line
    for (int trial = 0; trial < 6; trial++) begin
      new_stream();
      length = $urandom_range(200, 20);
      stream_lengths.push_back(length);
      stream_first_idle[0] = 0;
      if (trial % 2 == 1) begin
        add_group(1, int'($urandom % (length / 4)));
        add_group(2, int'($urandom % (length / 4)));
      end
      close_masks();
      build_stream_test($sformatf("first beat at %s rate, seq_ready on END, %0d beats", rate, length), 12);
      first_beat_trial(trial == 0);
    end

    // full prefetch, with the MASK line M positions ahead of the beat
    foreach (leads[i]) begin
      new_stream();
      length = $urandom_range(900, 560);
      stream_lengths.push_back(length);
      stream_first_idle[0] = 0;
      add_group(2, int'($urandom % 40));
      close_masks();
      build_stream_test($sformatf("first beat at %s rate, seq_ready on a full prefetch, %0d beats, M %0d", rate,
                                  length, leads[i]), leads[i]);
      first_beat_trial(i == 0);
    end

    // full codeword queue at four codewords a beat
    for (int trial = 0; trial < 4; trial++) begin
      new_stream();
      length = $urandom_range(150, 60);
      stream_lengths.push_back(length);
      stream_first_idle[0] = 0;
      while (masks_covered() + 12 < length)
        add_group(3, 0);
      close_masks();
      build_stream_test($sformatf("first beat at %s rate, seq_ready on a full codeword queue, %0d beats", rate,
                                  length), 12);
      first_beat_trial(trial == 0);
    end

    // full pattern queue, with more than four short patterns behind one MASK
    // line or among several
    for (int trial = 0; trial < 4; trial++) begin
      new_stream();
      repeat ($urandom_range(10, 6))
        stream_lengths.push_back(trial % 2 == 0 ? $urandom_range(6, 2) : $urandom_range(20, 5));
      stream_first_idle[0] = 0;
      if (trial % 2 == 0)
        add_group(2, 0);
      else
        add_random_groups(2, 6, 10);
      close_masks();
      length = trial % 2 == 0 ? int'($urandom % 4) : int'($urandom % 13);
      build_stream_test($sformatf("first beat at %s rate, seq_ready on a full pattern queue, %0d patterns, M %0d",
                                  rate, stream_lengths.size(), length), length);
      first_beat_trial(trial == 0);
    end
  endtask

  task automatic test_first_beat();
    memory_every_cycle();
    first_beat_cases("fast");
    rate_sel = 0;
    wait_fab("rate_ack low for the slow rate", 400, "rate_ack", 1'b0);
    first_beat_cases("slow");
    rate_sel = 1;
    wait_fab("rate_ack high after the slow rate", 400, "rate_ack", 1'b1);
  endtask

  // a test that ends with its stream behind, then a test that must run
  localparam int BEHIND_BEFORE_READY = 0;
  localparam int BEHIND_EARLY_LAST = 1;
  localparam int BEHIND_STALL = 2;

  task automatic ended_behind(int kind);
    int count = 0;
    set_memory_window();
    reset_monitor();
    memory.first_reads = 0;
    memory.read_bursts = 0;
    memory.write_bursts = 0;
    memory.first_read_expected = 1;
    pulse_start(case_words[2], 1'b0);
    wait_fab("ctl_busy after ctl_start", 8, "ctl_busy", 1'b1);

    // beats from the CONFIG's arrival, or from seq_ready
    if (kind == BEHIND_BEFORE_READY) begin
      do begin
        @(negedge clk_cmp_out);
        if (++count > 40000) begin
          complain($sformatf("seq_test_done still high %0d clk_cmp cycles after ctl_start", count));
          finish_run();
        end
      end while (seq_test_done);
    end else begin
      wait_ready_edge();
    end
    if (kind == BEHIND_STALL)
      memory.hold_ready = 1;
    for (int i = 0; i < int'(case_words[10]); i++)
      drive_beat(beat_list[i]);
    unload_idle();
    memory.hold_ready = 0;

    count = 0;
    while (!seq_test_done && count < 50) begin
      @(negedge clk_cmp_out);
      count++;
    end
    if (!seq_test_done)
      complain("seq_test_done low 50 clk_cmp cycles after the last unload_last, expected the test to end");
    if (!seq_error)
      complain("seq_error 0 at the end, expected 1 after its beat errors");
    wait_fab("ctl_busy low at the end of the test", 40000, "ctl_busy", 1'b0);
    fab_cycles(4);
    if (!ctl_done || ctl_error)
      complain($sformatf("ctl_done %0d ctl_error %0d at the end, expected 1 0", ctl_done, ctl_error));
  endtask

  task automatic build_normal(string label);
    new_stream();
    repeat (3)
      stream_lengths.push_back($urandom_range(80, 40));
    stream_fail_beats = '{5, 50, 100};
    add_random_groups(2, 10, 10);
    close_masks();
    build_stream_test(label, 12);
  endtask

  task automatic test_stream_behind();
    string names [3] = '{"before seq_ready", "early unload_last", "fabric stall"};
    memory_every_cycle();
    for (int variant = 0; variant < 4; variant++) begin
      automatic int kind = variant < 2 ? BEHIND_BEFORE_READY : variant - 1;
      automatic int count = 0;

      // test A, to its normal end
      build_normal("test A");
      start_built_test();
      send_beats();
      check_test_end();

      // test B, ended with PATTERN, EXPECT or END lines still to come
      new_stream();
      if (variant == 0)
        repeat (20)
          stream_lengths.push_back(3);
      else if (variant == 1)
        repeat (5)
          stream_lengths.push_back(10);
      else if (kind == BEHIND_EARLY_LAST)
        stream_lengths = '{600};
      else
        repeat (10)
          stream_lengths.push_back(100);
      if (kind == BEHIND_EARLY_LAST) begin
        repeat (20)
          stream_lengths.push_back(3);
        stream_last_at[0] = 10;
      end
      foreach (stream_lengths[p])
        stream_first_idle[p] = 0;
      add_random_groups(2, 8, 10);
      close_masks();
      build_stream_test($sformatf("test B of %0d patterns, beats %s", stream_lengths.size(), names[kind]), 12);
      ended_behind(kind);

      // test C
      build_normal($sformatf("test C after test B of %0d patterns, beats %s", stream_lengths.size(), names[kind]));
      start_built_test();
      while (!(seq_ready && !seq_test_done) && count <= 5000) begin
        @(negedge clk_fab);
        count++;
      end
      if (count > 5000) begin
        complain($sformatf("seq_ready still low 5000 clk_fab cycles after ctl_start (ctl_busy %0d, m_axi_rready %0d, %0d read bursts), expected the test to load and run",
                           ctl_busy, m_axi_rready, memory.read_bursts));
        monitor_on = 0;
        pulse_reset(1'b1, 1'b1, 200.0);
        wait_fab("rate_ack after the resets", 400, "rate_ack", 1'b1);
        fab_cycles(20);
        continue;
      end
      send_beats();
      check_test_end();
      dump_checked("dump");
    end
  endtask

  // results of the skip trials, where pattern 1 is not judged
  bit results_on = 0;
  bit results_fail [$];

  always @(negedge clk_cmp_out)
    if (results_on && seq_pattern_done)
      results_fail.push_back(seq_pattern_fail);

  // a skip whose last dead EXPECT line may be taken beside the first live
  // one. pattern 1 starts d cycles after its PATTERN line is read, so its
  // first beats may find no word, mask or entry. it holds no fail, and any
  // record of it is a compare with a word that is not its own.
  task automatic skip_trial(int delay);
    int base_index;
    int count = 0;
    start_built_test();
    monitor_on = 0;
    results_fail.delete();
    results_on = 1;
    memory.watch_address = case_words[2] + 32'(stream_pattern_lines[1]) * 16;
    memory.watch_seen = 0;
    memory.watch_on = 1;
    wait_ready_edge();
    for (int i = 0; i <= stream_last_at[0]; i++)
      drive_beat(beat_list[i]);
    unload_idle();
    while (!memory.watch_seen) begin
      @(posedge clk_cmp_out);
      if (++count > 40000) begin
        complain("the PATTERN line of pattern 1 was never read");
        finish_run();
      end
    end
    repeat (delay)
      @(posedge clk_cmp_out);
    for (int i = stream_last_at[0] + 1; i < int'(case_words[10]); i++)
      drive_beat(beat_list[i]);
    unload_idle();
    memory.watch_on = 0;

    wait_fab("ctl_busy low at the end of the test", 40000, "ctl_busy", 1'b0);
    fab_cycles(4);
    results_on = 0;
    if (results_fail.size() != 3 || !results_fail[0] || !results_fail[2])
      complain($sformatf("%0d pattern results, patterns 0 and 2 failed %0d and %0d, expected 3 results with both failed",
                         results_fail.size(), results_fail.size() > 0 ? results_fail[0] : 1'b0,
                         results_fail.size() > 2 ? results_fail[2] : 1'b0));
    if (!ctl_done || ctl_error || !seq_error || !seq_test_done)
      complain($sformatf("ctl_done %0d ctl_error %0d seq_error %0d seq_test_done %0d at the end, expected 1 0 1 1",
                         ctl_done, ctl_error, seq_error, seq_test_done));

    dump_checked("dump");
    base_index = int'((case_words[6] - case_words[0]) >> 4);
    for (int r = 0; r < 512; r++) begin
      automatic int line = base_index + 8 + 3 * (r / 4);
      automatic logic [383:0] group = {memory.lines[line + 2], memory.lines[line + 1], memory.lines[line]};
      automatic logic [95:0] record = group[96 * (r % 4) +: 96];
      if (record[15:0] == 16'd1 && record[95:32] != 0)
        complain($sformatf("beat %0d of pattern 1 (beat %0d of the test) logged with fail vector %h, where its own word gives none",
                           record[31:16], 700 + int'(record[31:16]), record[95:32]));
    end
  endtask

  task automatic test_skip_store();
    memory_every_cycle();
    memory.gap_pct = 50;
    for (int delay = 0; delay <= 50; delay++) begin
      new_stream();
      stream_lengths = '{700, 200, 100};
      stream_last_at[0] = 120;
      stream_first_idle[1] = 0;
      stream_fail_beats = '{$urandom_range(60, 10), $urandom_range(110, 61), 900 + $urandom_range(99, 0)};
      add_random_groups(2, 20, 10);
      close_masks();
      build_stream_test($sformatf("skip to beat 700, pattern 1 from %0d cycles after its PATTERN line is read", delay), 12);
      skip_trial(delay);
    end
    memory_every_cycle();
  endtask

  // an early unload_last with the next pattern right behind it, one beat a
  // cycle. the masks are all zero and every seventh beat of the test fails
  // one chain, so such a beat leaves its own record only when it is compared
  // with its own word.
  localparam int RECOVER_LAST = 10;
  localparam int RECOVER_LENGTH = 1200;

  // after k skipped beats the next pattern's entry can be k - P cycles late.
  // the beats that went by are skipped once it is in, and that skip takes a
  // few more cycles, which the slack allows for.
  localparam int RECOVER_SLACK = 6;

  logic [95:0] recover_records [$];
  bit          recover_required [$];

  task automatic recover_log(int first_length, int allowed);
    int base_index = int'((case_words[6] - case_words[0]) >> 4);
    logic [15:0] counters [0:63];
    int next = 0;
    int logged = 0;
    int first_logged = -1;
    int required = 0;
    int missing = 0;
    int first_missing = -1;
    int wrong = 0;
    bit ended = 0;
    bit placed;

    // expected records, those of pattern 1 ahead of the allowed beat optional
    recover_records.delete();
    recover_required.delete();
    for (int beat = 0; beat <= RECOVER_LAST; beat++)
      if (beat % 7 == 0) begin
        recover_records.push_back({64'd1 << (beat % 64), 16'(beat), 16'd0});
        recover_required.push_back(1'b1);
      end
    for (int i = 0; i < RECOVER_LENGTH; i++)
      if ((first_length + i) % 7 == 0) begin
        recover_records.push_back({64'd1 << ((first_length + i) % 64), 16'(i), 16'd1});
        recover_required.push_back(i >= allowed);
        required += int'(i >= allowed);
      end

    dump_written("dump", placed);
    if (!placed)
      return;
    for (int c = 0; c < 64; c++)
      counters[c] = 0;
    for (int r = 0; r < 512; r++) begin
      automatic int line = base_index + 8 + 3 * (r / 4);
      automatic logic [383:0] group = {memory.lines[line + 2], memory.lines[line + 1], memory.lines[line]};
      automatic logic [95:0] record = group[96 * (r % 4) +: 96];
      if (record == 0) begin
        ended = 1;
        continue;
      end
      if (ended) begin
        if (wrong++ < 4)
          complain($sformatf("log record %0d is pattern %0d beat %0d fail vector %h after an empty row", r,
                             record[15:0], record[31:16], record[95:32]));
        continue;
      end
      while (next < recover_records.size() && recover_records[next] != record && !recover_required[next])
        next++;
      if (next < recover_records.size() && recover_records[next] == record) begin
        for (int c = 0; c < 64; c++)
          counters[c] += 16'(record[32 + c]);
        if (record[15:0] == 16'd1) begin
          logged++;
          if (first_logged < 0)
            first_logged = int'(record[31:16]);
        end
        next++;
      end else if (wrong++ < 4) begin
        complain($sformatf("log record %0d is pattern %0d beat %0d fail vector %h, expected %s", r, record[15:0],
                           record[31:16], record[95:32], next >= recover_records.size() ? "an empty row"
                           : $sformatf("pattern %0d beat %0d fail vector %h", recover_records[next][15:0],
                                       recover_records[next][31:16], recover_records[next][95:32])));
      end
    end
    if (logged == 0)
      $display("%s: no record of pattern 1, every failing beat from beat %0d required", case_label, allowed);
    else
      $display("%s: %0d records of pattern 1 from beat %0d, every failing beat from beat %0d required", case_label,
               logged, first_logged, allowed);

    for (int i = next; i < recover_records.size(); i++)
      if (recover_required[i]) begin
        missing++;
        if (first_missing < 0)
          first_missing = i;
      end
    if (missing != 0 && wrong == 0)
      complain($sformatf("%0d of the %0d failing beats of pattern 1 from beat %0d on not logged, the first at beat %0d, so they were not compared",
                         missing, required, allowed, recover_records[first_missing][31:16]));

    wrong = 0;
    for (int c = 0; c < 64; c++)
      if (memory.lines[base_index + c / 8][16 * (c % 8) +: 16] != counters[c]) begin
        if (wrong++ < 2)
          complain($sformatf("fail counter of chain %0d is %0d, expected %0d from the log", c,
                             memory.lines[base_index + c / 8][16 * (c % 8) +: 16], counters[c]));
      end
  endtask

  task automatic recover_trial(string rate, int lead, int first_length, real stall);
    int beats = RECOVER_LAST + 1 + RECOVER_LENGTH;
    int skipped = first_length - RECOVER_LAST - 1;
    real saved_stall = stall_ns;
    new_stream();
    stream_enables = '1;
    stream_lengths = '{first_length, RECOVER_LENGTH};
    stream_last_at[0] = RECOVER_LAST;
    stream_first_idle[0] = 0;
    stream_first_idle[1] = 0;
    close_masks();
    build_stream_test($sformatf("skip of %0d beats at %s rate, M and P %0d%s", skipped, rate, lead,
                                stall > 0.0 ? $sformatf(", read stall of %0.0f ns", stall) : ""), lead);
    for (int entry = 0; entry < beats; entry++) begin
      automatic int beat = entry <= RECOVER_LAST ? entry : first_length + entry - RECOVER_LAST - 1;
      if (beat % 7 == 0)
        beat_list[entry][beat % 64] = ~beat_list[entry][beat % 64];
    end
    pattern_list[0] = 32'd3;
    pattern_list[1] = 32'd3;

    start_built_test();
    if (stall > 0.0) begin
      stall_ns = stall;
      stall_beat = beats_total + RECOVER_LAST + 1;
      stall_armed = 1;
    end
    wait_ready_edge();
    for (int entry = 0; entry < beats; entry++)
      drive_beat(beat_list[entry]);
    unload_idle();
    check_test_end();
    if (stall_armed)
      complain($sformatf("the read stall of %0.0f ns was not applied", stall));
    stall_armed = 0;
    stall_ns = saved_stall;
    recover_log(first_length, (skipped > lead ? skipped - lead : 0) + RECOVER_SLACK);
  endtask

  // the largest leads that the generator allows here are 510, which puts
  // pattern 1's entry in before the first beat
  task automatic recover_cases(string rate);
    recover_trial(rate, 40, 300, 0.0);
    recover_trial(rate, 510, 300, 0.0);
    recover_trial(rate, 40, 301, 0.0);
    recover_trial(rate, 510, 301, 0.0);
  endtask

  task automatic test_skip_recover();
    memory_every_cycle();
    recover_cases("fast");

    // a read stall within the fabric stall budget, right after the skip
    recover_trial("fast", 510, 300, 180.0);

    rate_sel = 0;
    wait_fab("rate_ack low for the slow rate", 400, "rate_ack", 1'b0);
    recover_cases("slow");
    rate_sel = 1;
    wait_fab("rate_ack high after the slow rate", 400, "rate_ack", 1'b1);
  endtask

  task automatic run_added_tests();
    bit fresh = step_case.size() == 0;
    foreach (test_list[i]) begin
      case (test_list[i])
        "log_address": test_log_address(fresh);
        "first_beat": test_first_beat();
        "stream_behind": test_stream_behind();
        "skip_store": test_skip_store();
        "skip_recover": test_skip_recover();
        "reset_in_dump": test_reset_in_dump();
        default: begin
          if (i != 0)
            complain($sformatf("unknown test %s", test_list[i]));
        end
      endcase
      fresh = 0;
    end
  endtask

  // watchdog
  initial begin
    #1;
    #(watchdog_ns * 1ns);
    complain($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin
    int value;
    void'($value$plusargs("test=%s", test_name));
    split_test_list();
    if ($value$plusargs("seed=%d", seed)) begin
      automatic process self = process::self();
      self.srandom(seed);
    end
    void'($value$plusargs("period_ns=%f", pll_period));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("stall_ns=%f", stall_ns));
    if (test_name == "dense_bursts" || test_name == "short_patterns")
      memory.stall_pct = 10;
    if (test_name == "sparse_first" || test_name == "edge")
      memory.gap_pct = 5;
    if ($value$plusargs("read_latency_min=%d", value))
      latency_default_min = value;
    if ($value$plusargs("read_latency_max=%d", value))
      latency_default_max = value;
    if ($value$plusargs("read_gap_pct=%d", value))
      memory.gap_pct = value;
    if ($value$plusargs("ready_stall_pct=%d", value))
      memory.stall_pct = value;
    memory.latency_min = latency_default_min;
    memory.latency_max = latency_default_max;
    for (int i = 0; i < 16; i++)
      case_words[i] = 0;

    // power-on reset
    #1;
    rst_fab_n = 0;
    rst_cmp_n = 0;
    #100;
    reset_check_on = 1;
    pulse_check_on = 1;
    #(reset_ns);
    rst_cmp_n = 1;
    #(($urandom % 20000) * 1ps);
    rst_fab_n = 1;
    wait_fab("rate_ack after reset", 400, "rate_ack", 1'b1);
    fab_cycles(10);

    plan_steps();
    run_steps();
    run_added_tests();
    if (test_name == "rates") begin
      if (rate_sel != 1 || !rate_ack)
        complain("the rates run did not return to clk_pll");
      $display("FIGURE clk_cmp_min_high_ns %0.3f", min_high_ns);
      $display("FIGURE clk_cmp_min_low_ns %0.3f", min_low_ns);
    end

    if (test_name == "workload")
      $display("FIGURE compare_rate_pct %0.3f", beats_total == 0 ? 0.0 : 100.0 * real'(beats_compared) / real'(beats_total));
    finish_run();
  end

endmodule
