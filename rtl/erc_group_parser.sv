module erc_group_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [63:0] window,
  input  logic [7:0]  window_opcodes,
  input  logic [2:0]  available,
  input  logic        stream_complete,
  input  logic        hold_off,
  input  logic        decode_take,
  output logic [2:0]  pop_count,
  output logic        issue,
  output logic        issue_load,
  output logic [7:0]  issue_index,
  output logic        group_valid,
  output logic        group_load,
  output logic [63:0] take_table,
  output logic [63:0] keep_old,
  output logic [63:0] set_value,
  output logic [14:0] hold_count
);

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_SET = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd3;

  logic [3:0]  present;
  logic [2:0]  is_hold;
  logic [3:0]  is_load;
  logic [3:1]  second_load;
  logic [3:0]  stop;
  logic [2:0]  length;
  logic [3:0]  in_group;
  logic        ready;
  logic [63:0] group_words;
  logic [3:0]  group_use;
  logic [14:0] issue_count;

  // codeword classes
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      present[slot] = 3'(slot) < available;
      is_load[slot] = present[slot] && window_opcodes[2 * slot +: 2] == OP_LOAD;
    end
    for (int slot = 0; slot < 3; slot++) begin
      is_hold[slot] = present[slot] && window_opcodes[2 * slot +: 2] == OP_HOLD;
    end
  end

  // group end
  // without END parsed, a group is cut only where a later codeword cannot
  // extend it, so fewer than four codewords wait for the next MASK line
  assign second_load[1] = is_load[1] && is_load[0];
  assign second_load[2] = is_load[2] && (is_load[0] || is_load[1]);
  assign second_load[3] = is_load[3] && (is_load[0] || is_load[1] || is_load[2]);

  assign stop[0] = is_hold[0] || second_load[1] || (stream_complete && present[0] && !present[1]);
  assign stop[1] = is_hold[1] || second_load[2] || (stream_complete && present[1] && !present[2]);
  assign stop[2] = is_hold[2] || second_load[3] || (stream_complete && present[2] && !present[3]);
  assign stop[3] = present[3];

  assign ready = |stop;

  always_comb begin
    length = 3'd4;
    if (stop[2]) begin
      length = 3'd3;
    end
    if (stop[1]) begin
      length = 3'd2;
    end
    if (stop[0]) begin
      length = 3'd1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      in_group[slot] = 3'(slot) < length;
    end
  end

  // issue and table address
  assign issue = ready && (!group_valid || decode_take) && !hold_off && !clear;
  assign pop_count = issue ? length : 3'd0;

  always_comb begin
    issue_load = 1'b0;
    issue_index = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (in_group[slot] && is_load[slot]) begin
        issue_load = 1'b1;
        issue_index = window[16 * slot +: 8];
      end
    end
  end

  // the hold count as coded; the decompressor's run sum adds the group's
  // own beat as its carry in, so no increment sits on this path
  always_comb begin
    issue_count = 15'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (in_group[slot] && window_opcodes[2 * slot +: 2] == OP_HOLD) begin
        issue_count = 15'(window[16 * slot +: 14]);
      end
    end
  end

  // group register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (clear) begin
      group_valid <= 1'b0;
    end else if (issue) begin
      group_valid <= 1'b1;
    end else if (decode_take) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      group_words <= window;
      group_use <= in_group;
      group_load <= issue_load;
      hold_count <= issue_count;
    end
  end

  // per-chain actions
  // later codewords win, which gives the in-order result of the group
  always_comb begin
    take_table = '0;
    keep_old = '1;
    set_value = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (group_use[slot] && group_words[16 * slot + 14 +: 2] == OP_LOAD) begin
        take_table = '1;
        keep_old = '0;
      end else if (group_use[slot] && group_words[16 * slot + 14 +: 2] != OP_HOLD) begin
        take_table[group_words[16 * slot +: 6]] = 1'b0;
        keep_old[group_words[16 * slot +: 6]] = 1'b0;
        set_value[group_words[16 * slot +: 6]] = group_words[16 * slot + 14 +: 2] == OP_SET;
      end
    end
  end

endmodule
