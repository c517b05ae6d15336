module erc_compare_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   prog_valid,
  input  logic [127:0] prog_line0,
  input  logic [2:0]   prog_tag0,
  input  logic [127:0] prog_line1,
  input  logic [2:0]   prog_tag1,
  output logic [1:0]   prog_take,
  input  logic         stream_clear,
  output logic         cfg_load,
  output logic [63:0]  cfg_enables,
  output logic [15:0]  cfg_pattern_count,
  output logic         parser_stalled,
  output logic         parser_end,
  output logic         exp_valid,
  output logic [63:0]  exp_word,
  input  logic         exp_advance,
  input  logic         exp_skip,
  input  logic [15:0]  exp_skip_count,
  output logic         mask_valid,
  output logic [63:0]  mask_bits,
  input  logic         mask_advance,
  input  logic         mask_skip,
  input  logic [15:0]  mask_skip_count,
  output logic         pat_valid,
  output logic [15:0]  pat_length,
  input  logic         pat_pop
);

  logic        clear;
  logic        table_room;
  logic        table_push;
  logic [1:0]  pattern_room;
  logic [1:0]  pattern_push;
  logic        pattern_select_line1;
  logic        expect_room;
  logic [1:0]  expect_drop_ok;
  logic        expect_full;
  logic        expect_store;
  logic        expect_select_line1;
  logic [1:0]  expect_drop;
  logic [1:0]  codeword_room;
  logic [1:0]  codeword_push;
  logic        codeword_select_line1;
  logic [63:0] window;
  logic [7:0]  window_opcodes;
  logic [2:0]  available;
  logic [2:0]  pop_count;
  logic        hold_off;
  logic        decode_take;
  logic        issue;
  logic        issue_load;
  logic [7:0]  issue_index;
  logic        group_valid;
  logic        group_load;
  logic [63:0] take_table;
  logic [63:0] keep_old;
  logic [63:0] set_value;
  logic [14:0] hold_count;
  logic        run_valid;
  logic [63:0] run_mask;
  logic [15:0] run_low;
  logic [16:0] run_upper;
  logic [1:0]  run_carry;
  logic        run_take;

  erc_stream_parser parser (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .prog_valid            (prog_valid),
    .prog_tag0             (prog_tag0),
    .prog_tag1             (prog_tag1),
    .config_enables        (prog_line0[63:0]),
    .config_pattern_count  (prog_line0[111:96]),
    .prog_take             (prog_take),
    .stream_clear          (stream_clear),
    .clear                 (clear),
    .cfg_load              (cfg_load),
    .cfg_enables           (cfg_enables),
    .cfg_pattern_count     (cfg_pattern_count),
    .parser_stalled        (parser_stalled),
    .parser_end            (parser_end),
    .table_room            (table_room),
    .table_push            (table_push),
    .pattern_room          (pattern_room),
    .pattern_push          (pattern_push),
    .pattern_select_line1  (pattern_select_line1),
    .expect_room           (expect_room),
    .expect_drop_ok        (expect_drop_ok),
    .expect_full           (expect_full),
    .expect_store          (expect_store),
    .expect_select_line1   (expect_select_line1),
    .expect_drop           (expect_drop),
    .codeword_room         (codeword_room),
    .codeword_push         (codeword_push),
    .codeword_select_line1 (codeword_select_line1)
  );

  erc_prefetch prefetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .store              (expect_store),
    .store_select_line1 (expect_select_line1),
    .line0              (prog_line0),
    .line1              (prog_line1),
    .drop_count         (expect_drop),
    .store_room         (expect_room),
    .drop_ok            (expect_drop_ok),
    .full               (expect_full),
    .exp_valid          (exp_valid),
    .exp_word           (exp_word),
    .exp_advance        (exp_advance),
    .exp_skip           (exp_skip),
    .exp_skip_count     (exp_skip_count)
  );

  erc_codeword_queue codeword_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .push_count        (codeword_push),
    .push_select_line1 (codeword_select_line1),
    .line0             (prog_line0),
    .line1             (prog_line1),
    .pop_count         (pop_count),
    .window            (window),
    .window_opcodes    (window_opcodes),
    .available         (available),
    .room              (codeword_room)
  );

  erc_group_parser group_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .window          (window),
    .window_opcodes  (window_opcodes),
    .available       (available),
    .stream_complete (parser_end),
    .hold_off        (hold_off),
    .decode_take     (decode_take),
    .pop_count       (pop_count),
    .issue           (issue),
    .issue_load      (issue_load),
    .issue_index     (issue_index),
    .group_valid     (group_valid),
    .group_load      (group_load),
    .take_table      (take_table),
    .keep_old        (keep_old),
    .set_value       (set_value),
    .hold_count      (hold_count)
  );

  erc_mask_decompressor decompressor (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .table_push         (table_push),
    .line               (prog_line0),
    .table_room         (table_room),
    .hold_off           (hold_off),
    .issue              (issue),
    .issue_load         (issue_load),
    .issue_index        (issue_index),
    .group_valid        (group_valid),
    .group_load         (group_load),
    .take_table         (take_table),
    .keep_old           (keep_old),
    .set_value          (set_value),
    .hold_count         (hold_count),
    .decode_take        (decode_take),
    .run_valid          (run_valid),
    .run_mask           (run_mask),
    .run_low            (run_low),
    .run_upper          (run_upper),
    .run_carry          (run_carry),
    .run_take           (run_take),
    .mask_advance       (mask_advance),
    .mask_skip          (mask_skip),
    .mask_skip_count    (mask_skip_count)
  );

  erc_mask_fifo mask_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .run_valid       (run_valid),
    .run_mask        (run_mask),
    .run_low         (run_low),
    .run_upper       (run_upper),
    .run_carry       (run_carry),
    .run_take        (run_take),
    .mask_valid      (mask_valid),
    .mask_bits       (mask_bits),
    .mask_advance    (mask_advance),
    .mask_skip       (mask_skip),
    .mask_skip_count (mask_skip_count)
  );

  erc_pattern_queue pattern_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .push_count        (pattern_push),
    .push_select_line1 (pattern_select_line1),
    .length0           (prog_line0[63:48]),
    .length1           (prog_line1[63:48]),
    .room              (pattern_room),
    .pat_valid         (pat_valid),
    .pat_length        (pat_length),
    .pat_pop           (pat_pop)
  );

endmodule
