module erc_compare_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         unload_valid,
  input  logic         unload_last,
  input  logic [63:0]  unload_data,
  input  logic         cfg_load,
  input  logic [63:0]  cfg_enables,
  input  logic [15:0]  cfg_pattern_count,
  input  logic         parser_stalled,
  input  logic         parser_end,
  input  logic         exp_valid,
  input  logic [63:0]  exp_word,
  output logic         exp_advance,
  output logic         exp_skip,
  output logic [15:0]  exp_skip_count,
  input  logic         mask_valid,
  input  logic [63:0]  mask_bits,
  output logic         mask_advance,
  output logic         mask_skip,
  output logic [15:0]  mask_skip_count,
  input  logic         pat_valid,
  input  logic [15:0]  pat_length,
  output logic         pat_pop,
  output logic         stream_clear,
  input  logic         abort_event,
  input  logic         fab_reset,
  input  logic         dump_event,
  output logic         test_done_event,
  output logic         log_overflow,
  output logic         seq_ready,
  output logic         seq_pattern_done,
  output logic         seq_pattern_fail,
  output logic         seq_error,
  output logic         seq_test_done,
  output logic [127:0] dump_line,
  output logic         dump_valid,
  input  logic         dump_ready
);

  logic          accept;
  logic          running;
  logic          stop;
  logic          beat_error;
  logic          test_end;
  logic          next_beat_ready;

  logic [63:0]   fail_vector;
  logic [15:0]   fail_beat;
  logic [15:0]   fail_pattern;
  logic [1023:0] counters;

  logic          read_enable;
  logic [8:0]    read_address;
  logic [95:0]   read_data;
  logic [9:0]    record_count;

  erc_test_control control (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_load        (cfg_load),
    .parser_stalled  (parser_stalled),
    .parser_end      (parser_end),
    .abort_event     (abort_event),
    .fab_reset       (fab_reset),
    .beat_error      (beat_error),
    .test_end        (test_end),
    .next_beat_ready (next_beat_ready),
    .accept          (accept),
    .running         (running),
    .stop            (stop),
    .stream_clear    (stream_clear),
    .test_done_event (test_done_event),
    .seq_ready       (seq_ready),
    .seq_error       (seq_error),
    .seq_test_done   (seq_test_done)
  );

  erc_compare_array compare (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .unload_valid      (unload_valid),
    .unload_last       (unload_last),
    .unload_data       (unload_data),
    .accept            (accept),
    .running           (running),
    .flush             (stop),
    .cfg_load          (cfg_load),
    .cfg_enables       (cfg_enables),
    .cfg_pattern_count (cfg_pattern_count),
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
    .fail_vector       (fail_vector),
    .fail_beat         (fail_beat),
    .fail_pattern      (fail_pattern),
    .beat_error        (beat_error),
    .test_end          (test_end),
    .next_beat_ready   (next_beat_ready),
    .seq_pattern_done  (seq_pattern_done),
    .seq_pattern_fail  (seq_pattern_fail),
    .counters          (counters)
  );

  erc_fail_log log (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (cfg_load),
    .fail_vector  (fail_vector),
    .fail_beat    (fail_beat),
    .fail_pattern (fail_pattern),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .record_count (record_count),
    .overflow     (log_overflow)
  );

  erc_dump_reader dump (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dump_event   (dump_event),
    .fab_reset    (fab_reset),
    .counters     (counters),
    .record_count (record_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .dump_line    (dump_line),
    .dump_valid   (dump_valid),
    .dump_ready   (dump_ready)
  );

endmodule
