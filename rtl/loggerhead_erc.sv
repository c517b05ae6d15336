module loggerhead_erc #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic         clk_pll,
  input  logic         clk_osc,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         rst_fab_n,
  input  logic         rst_cmp_n,
  input  logic         rate_sel,
  input  logic         pll_lock,
  output logic         rate_ack,
  output logic         clk_cmp_out,

  input  logic         unload_valid,
  input  logic         unload_last,
  input  logic [63:0]  unload_data,
  output logic         seq_ready,
  output logic         seq_pattern_done,
  output logic         seq_pattern_fail,
  output logic         seq_error,
  output logic         seq_test_done,

  input  logic         ctl_start,
  input  logic [31:0]  ctl_prog_addr,
  input  logic         ctl_dump,
  output logic         ctl_busy,
  output logic         ctl_done,
  output logic         ctl_error,
  output logic         ctl_log_overflow,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         test_mode_n;
  logic         clk_cmp;
  logic         fab_clk;
  logic         cmp_rst_n;
  logic         fab_rst_n;
  logic         log_rst_n;
  logic         cmp_running;
  logic         fab_running;
  logic         fab_alive_at_cmp;
  logic         cmp_alive_at_fab;
  logic         fab_reset;
  logic         cmp_reset;

  logic         program_valid;
  logic         program_ready;
  logic         program_empty;
  logic [130:0] program_data;
  logic [1:0]   program_read_valid;
  logic [130:0] program_line0;
  logic [130:0] program_line1;
  logic [1:0]   program_take;

  logic         dump_line_valid;
  logic         dump_line_ready;
  logic [127:0] dump_line;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   dump_read_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] dump_read_data;
  logic         dump_take;

  logic         fetch_start;
  logic [27:0]  fetch_line;
  logic         fetch_stop;
  logic         fetch_busy;
  logic         fetch_error;
  logic         fetch_config_written;
  logic         fetch_config_taken;
  logic [27:0]  log_line;
  logic         log_held;
  logic         dump_start;
  logic         dump_busy;
  logic         dump_error;

  logic         abort_source;
  logic         dump_source;
  logic         test_done_source;
  logic         abort_event;
  logic         dump_event;
  logic         test_done_event;
  logic         log_overflow;

  logic         stream_clear;
  logic         cfg_load;
  logic [63:0]  cfg_enables;
  logic [15:0]  cfg_pattern_count;
  logic         parser_stalled;
  logic         parser_end;
  logic         exp_valid;
  logic [63:0]  exp_word;
  logic         exp_advance;
  logic         exp_skip;
  logic [15:0]  exp_skip_count;
  logic         mask_valid;
  logic [63:0]  mask_bits;
  logic         mask_advance;
  logic         mask_skip;
  logic [15:0]  mask_skip_count;
  logic         pat_valid;
  logic [15:0]  pat_length;
  logic         pat_pop;

  assign test_mode_n = ~test_mode;
  assign scan_out = '0;

  // clocks
  erc_clock_switch clock_switch (
    .clk_pll   (clk_pll),
    .clk_osc   (clk_osc),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_pin_n (rst_cmp_n),
    .rst_n     (cmp_rst_n),
    .rate_sel  (rate_sel),
    .pll_lock  (pll_lock),
    .clk_cmp   (clk_cmp),
    .rate_ack  (rate_ack)
  );

  assign clk_cmp_out = clk_cmp;

  erc_clock_mux fab_test_mux (
    .clk0    (clk_fab),
    .enable0 (test_mode_n),
    .clk1    (scan_clk),
    .enable1 (test_mode),
    .clk_out (fab_clk)
  );

  // resets
  erc_reset_sync cmp_reset_sync (
    .clk       (clk_cmp),
    .rst_pin_n (rst_cmp_n),
    .test_mode (test_mode),
    .rst_n     (cmp_rst_n)
  );

  erc_reset_sync fab_reset_sync (
    .clk       (fab_clk),
    .rst_pin_n (rst_fab_n),
    .test_mode (test_mode),
    .rst_n     (fab_rst_n)
  );

  // the log address is kept on clk_fab but belongs to the log, so the
  // compare reset clears it
  erc_reset_sync log_reset_sync (
    .clk       (fab_clk),
    .rst_pin_n (rst_cmp_n),
    .test_mode (test_mode),
    .rst_n     (log_rst_n)
  );

  always_ff @(posedge clk_cmp or negedge cmp_rst_n) begin
    if (!cmp_rst_n) begin
      cmp_running <= 1'b0;
    end else begin
      cmp_running <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  // each domain clears its side of every crossing while it sees the other in
  // reset. the copy starts at "in reset", so a domain leaving reset waits
  // until the other one is seen running.
  erc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) fab_reset_seen (
    .clk   (clk_cmp),
    .rst_n (cmp_rst_n),
    .d     (fab_running),
    .q     (fab_alive_at_cmp)
  );

  erc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) cmp_reset_seen (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (cmp_running),
    .q     (cmp_alive_at_fab)
  );

  assign fab_reset = ~fab_alive_at_cmp;
  assign cmp_reset = ~cmp_alive_at_fab;

  // fabric side
  erc_fab_control control (
    .clk                  (fab_clk),
    .rst_n                (fab_rst_n),
    .ctl_start            (ctl_start),
    .ctl_prog_addr        (ctl_prog_addr),
    .ctl_dump             (ctl_dump),
    .ctl_busy             (ctl_busy),
    .ctl_done             (ctl_done),
    .ctl_error            (ctl_error),
    .ctl_log_overflow     (ctl_log_overflow),
    .cmp_reset            (cmp_reset),
    .log_overflow         (log_overflow),
    .abort_event          (abort_source),
    .dump_event           (dump_source),
    .test_done_event      (test_done_event),
    .fetch_start          (fetch_start),
    .fetch_line           (fetch_line),
    .fetch_stop           (fetch_stop),
    .fetch_busy           (fetch_busy),
    .fetch_error          (fetch_error),
    .fetch_config_written (fetch_config_written),
    .fetch_config_taken   (fetch_config_taken),
    .log_held             (log_held),
    .dump_start           (dump_start),
    .dump_busy            (dump_busy),
    .dump_error           (dump_error)
  );

  erc_fetch fetch (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n),
    .log_rst_n      (log_rst_n),
    .scan_en        (scan_en),
    .start          (fetch_start),
    .start_line     (fetch_line),
    .stop           (fetch_stop),
    .cmp_reset      (cmp_reset),
    .busy           (fetch_busy),
    .error          (fetch_error),
    .config_written (fetch_config_written),
    .config_taken   (fetch_config_taken),
    .log_line       (log_line),
    .log_held       (log_held),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .fifo_valid     (program_valid),
    .fifo_ready     (program_ready),
    .fifo_empty     (program_empty),
    .fifo_data      (program_data)
  );

  erc_dump_writer dump_writer (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .start         (dump_start),
    .start_line    (log_line),
    .cmp_reset     (cmp_reset),
    .busy          (dump_busy),
    .error         (dump_error),
    .fifo_valid    (dump_read_valid[0]),
    .fifo_data     (dump_read_data),
    .fifo_take     (dump_take),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  // crossings
  erc_cdc_fifo #(
    .WIDTH    (131),
    .DEPTH       (FIFO_DEPTH),
    .READ_TWO    (1'b1),
    .WRITE_STAGE (1'b1)
  ) program_fifo (
    .scan_en     (scan_en),
    .write_clk   (fab_clk),
    .write_rst_n (fab_rst_n),
    .write_clear (cmp_reset),
    .write_valid (program_valid),
    .write_ready (program_ready),
    .write_empty (program_empty),
    .write_data  (program_data),
    .read_clk    (clk_cmp),
    .read_rst_n  (cmp_rst_n),
    .read_clear  (fab_reset),
    .read_valid  (program_read_valid),
    .read_data0  (program_line0),
    .read_data1  (program_line1),
    .read_take   (program_take)
  );

  // dump side reads one line at a time
  /* verilator lint_off PINCONNECTEMPTY */
  erc_cdc_fifo #(
    .WIDTH    (128),
    .DEPTH    (FIFO_DEPTH),
    .READ_TWO (1'b0)
  ) dump_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_cmp),
    .write_rst_n (cmp_rst_n),
    .write_clear (fab_reset),
    .write_valid (dump_line_valid),
    .write_ready (dump_line_ready),
    .write_empty (),
    .write_data  (dump_line),
    .read_clk    (fab_clk),
    .read_rst_n  (fab_rst_n),
    .read_clear  (cmp_reset),
    .read_valid  (dump_read_valid),
    .read_data0  (dump_read_data),
    .read_data1  (),
    .read_take   ({1'b0, dump_take})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  erc_pulse_sync abort_sync (
    .source_clk   (fab_clk),
    .source_rst_n (fab_rst_n),
    .source_clear (cmp_reset),
    .source_event (abort_source),
    .target_clk   (clk_cmp),
    .target_rst_n (cmp_rst_n),
    .target_clear (fab_reset),
    .target_event (abort_event)
  );

  erc_pulse_sync dump_sync (
    .source_clk   (fab_clk),
    .source_rst_n (fab_rst_n),
    .source_clear (cmp_reset),
    .source_event (dump_source),
    .target_clk   (clk_cmp),
    .target_rst_n (cmp_rst_n),
    .target_clear (fab_reset),
    .target_event (dump_event)
  );

  erc_pulse_sync test_done_sync (
    .source_clk   (clk_cmp),
    .source_rst_n (cmp_rst_n),
    .source_clear (fab_reset),
    .source_event (test_done_source),
    .target_clk   (fab_clk),
    .target_rst_n (fab_rst_n),
    .target_clear (cmp_reset),
    .target_event (test_done_event)
  );

  // compare side
  erc_compare_front front (
    .clk               (clk_cmp),
    .rst_n             (cmp_rst_n),
    .scan_en           (scan_en),
    .prog_valid        (program_read_valid),
    .prog_line0        (program_line0[127:0]),
    .prog_tag0         (program_line0[130:128]),
    .prog_line1        (program_line1[127:0]),
    .prog_tag1         (program_line1[130:128]),
    .prog_take         (program_take),
    .stream_clear      (stream_clear),
    .cfg_load          (cfg_load),
    .cfg_enables       (cfg_enables),
    .cfg_pattern_count (cfg_pattern_count),
    .parser_stalled    (parser_stalled),
    .parser_end        (parser_end),
    .exp_valid         (exp_valid),
    .exp_word          (exp_word),
    .exp_advance       (exp_advance),
    .exp_skip          (exp_skip),
    .exp_skip_count    (exp_skip_count),
    .mask_valid        (mask_valid),
    .mask_bits         (mask_bits),
    .mask_advance      (mask_advance),
    .mask_skip         (mask_skip),
    .mask_skip_count   (mask_skip_count),
    .pat_valid         (pat_valid),
    .pat_length        (pat_length),
    .pat_pop           (pat_pop)
  );

  erc_compare_back back (
    .clk               (clk_cmp),
    .rst_n             (cmp_rst_n),
    .scan_en           (scan_en),
    .unload_valid      (unload_valid),
    .unload_last       (unload_last),
    .unload_data       (unload_data),
    .cfg_load          (cfg_load),
    .cfg_enables       (cfg_enables),
    .cfg_pattern_count (cfg_pattern_count),
    .parser_stalled    (parser_stalled),
    .parser_end        (parser_end),
    .exp_valid         (exp_valid),
    .exp_word          (exp_word),
    .exp_advance       (exp_advance),
    .exp_skip          (exp_skip),
    .exp_skip_count    (exp_skip_count),
    .mask_valid        (mask_valid),
    .mask_bits         (mask_bits),
    .mask_advance      (mask_advance),
    .mask_skip         (mask_skip),
    .mask_skip_count   (mask_skip_count),
    .pat_valid         (pat_valid),
    .pat_length        (pat_length),
    .pat_pop           (pat_pop),
    .stream_clear      (stream_clear),
    .abort_event       (abort_event),
    .fab_reset         (fab_reset),
    .dump_event        (dump_event),
    .test_done_event   (test_done_source),
    .log_overflow      (log_overflow),
    .seq_ready         (seq_ready),
    .seq_pattern_done  (seq_pattern_done),
    .seq_pattern_fail  (seq_pattern_fail),
    .seq_error         (seq_error),
    .seq_test_done     (seq_test_done),
    .dump_line         (dump_line),
    .dump_valid        (dump_line_valid),
    .dump_ready        (dump_line_ready)
  );

endmodule
