module erc_mask_decompressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         table_push,
  input  logic [127:0] line,
  output logic         table_room,
  output logic         hold_off,
  input  logic         issue,
  input  logic         issue_load,
  input  logic [7:0]   issue_index,
  input  logic         group_valid,
  input  logic         group_load,
  input  logic [63:0]  take_table,
  input  logic [63:0]  keep_old,
  input  logic [63:0]  set_value,
  input  logic [14:0]  hold_count,
  output logic         decode_take,
  output logic         run_valid,
  output logic [63:0]  run_mask,
  output logic [15:0]  run_low,
  output logic [16:0]  run_upper,
  output logic [1:0]   run_carry,
  input  logic         run_take,
  input  logic         mask_advance,
  input  logic         mask_skip,
  input  logic [15:0]  mask_skip_count
);

  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [63:0]  port_data;
  logic         upper_pending;
  logic [63:0]  upper_data;
  logic [7:0]   table_index;
  logic [63:0]  table_word;
  logic         update_valid;
  logic         update_fresh;
  logic         update_load;
  logic [63:0]  update_table;
  logic [63:0]  update_keep;
  logic [63:0]  update_value;
  logic [14:0]  update_count;
  logic [63:0]  table_hold;
  logic         update_go;
  logic         capture;
  logic [63:0]  use_read;
  logic [63:0]  other_bits;
  logic [63:0]  mask_state;
  logic [63:0]  mask_next;
  logic [17:0]  run_extended;
  logic [17:0]  run_skip;
  logic [17:0]  run_skip_new;
  logic [17:0]  run_start;
  logic [17:0]  run_start_skip;
  logic [17:0]  run_sum;

  // table writes
  // a line holds two masks and each macro takes 32 bits of one mask per
  // cycle, so a line is written in two cycles and reads wait for the second
  assign table_room = !upper_pending && !group_valid;
  assign hold_off = upper_pending || table_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      upper_pending <= 1'b0;
      table_index <= '0;
    end else if (clear) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      upper_pending <= 1'b0;
      table_index <= '0;
    end else if (table_push || upper_pending) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      upper_pending <= table_push;
      table_index <= table_index + 8'd1;
    end else if (issue) begin
      port_enable <= issue_load;
      port_write <= 1'b0;
    end else if (decode_take || port_write) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_push) begin
      port_address <= table_index;
      port_data <= line[63:0];
      upper_data <= line[127:64];
    end else if (upper_pending) begin
      port_address <= table_index;
      port_data <= upper_data;
    end else if (issue) begin
      port_address <= issue_index;
    end
  end

  erc_sram_256x32 table_low (
    .clk      (clk),
    .p0_en    (port_enable),
    .p0_write (port_write),
    .p0_addr  (port_address),
    .p0_wdata (port_data[31:0]),
    .p0_rdata (table_word[31:0])
  );

  erc_sram_256x32 table_high (
    .clk      (clk),
    .p0_en    (port_enable),
    .p0_write (port_write),
    .p0_addr  (port_address),
    .p0_wdata (port_data[63:32]),
    .p0_rdata (table_word[63:32])
  );

  // update stage handshake
  assign update_go = update_valid && (!run_valid || run_take) && !clear;
  assign decode_take = group_valid && (!update_valid || update_go) && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_fresh <= 1'b0;
    end else if (clear) begin
      update_valid <= 1'b0;
      update_fresh <= 1'b0;
    end else begin
      update_fresh <= decode_take;
      if (decode_take) begin
        update_valid <= 1'b1;
      end else if (update_go) begin
        update_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_take) begin
      update_load <= group_load;
      update_table <= take_table;
      update_keep <= keep_old;
      update_value <= set_value;
      update_count <= hold_count;
    end
  end

  // mask update
  // the table word is valid only late in the cycle after the read, so every
  // select is settled from registers and the word meets one 2:1 select per bit
  assign use_read = {64{update_go && update_fresh}} & update_table;

  always_comb begin
    for (int chain = 0; chain < 64; chain++) begin
      if (clear) begin
        other_bits[chain] = 1'b0;
      end else if (!update_go) begin
        other_bits[chain] = mask_state[chain];
      end else if (update_table[chain]) begin
        other_bits[chain] = table_hold[chain];
      end else if (update_keep[chain]) begin
        other_bits[chain] = mask_state[chain];
      end else begin
        other_bits[chain] = update_value[chain];
      end
    end
  end

  assign mask_next = (use_read & table_word) | (~use_read & other_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_state <= '0;
    end else begin
      mask_state <= mask_next;
    end
  end

  // a stalled update keeps the word it read, since the port reads the next
  // group's address from the following cycle
  assign capture = update_valid && update_fresh && update_load && !update_go;

  always_ff @(posedge clk) begin
    if (capture) begin
      table_hold <= table_word;
    end
  end

  // run of beats
  // the newest run's last beat is kept less R', as a low half and an upper
  // half that takes the low half's carry one cycle late; it starts at -1,
  // so the first run ends at its length less one
  // the skip count arrives late and advance and skip later still, so both
  // ends are formed for a skip and the consumer's terms only select. the
  // sums are parallel prefix adders, since synthesis makes a plain one a
  // ripple chain
  function automatic logic [17:0] prefix_sum(input logic [17:0] left, input logic [17:0] right, input logic carry_in);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    logic [17:0] group_generate;
    logic [17:0] group_propagate;
    logic [17:0] result;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 18; span = span * 2) begin
      for (int index = 17; index >= span; index--) begin
        group_generate[index] = group_generate[index] || (group_propagate[index] && group_generate[index - span]);
        group_propagate[index] = group_propagate[index] && group_propagate[index - span];
      end
    end
    result[0] = propagate_bits[0] ^ carry_in;
    for (int index = 1; index < 18; index++) begin
      result[index] = propagate_bits[index] ^ (group_generate[index - 1] || (group_propagate[index - 1] && carry_in));
    end
    return result;
  endfunction

  assign run_extended = prefix_sum({2'b00, run_low}, 18'(update_count), 1'b1);
  assign run_skip = prefix_sum({2'b00, run_low}, ~18'(mask_skip_count), 1'b1);
  assign run_skip_new = prefix_sum(run_extended, ~18'(mask_skip_count), 1'b1);
  assign run_start = update_go ? run_extended : {2'b00, run_low};
  assign run_start_skip = update_go ? run_skip_new : run_skip;
  assign run_sum = mask_skip ? run_start_skip : (mask_advance ? prefix_sum(run_start, '1, 1'b0) : run_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_low <= '1;
      run_upper <= '1;
      run_carry <= '0;
    end else if (clear) begin
      run_valid <= 1'b0;
      run_low <= '1;
      run_upper <= '1;
      run_carry <= '0;
    end else begin
      run_upper <= run_upper + {{15{run_carry[1]}}, run_carry};
      run_low <= run_sum[15:0];
      run_carry <= run_sum[17:16];
      if (update_go) begin
        run_valid <= 1'b1;
      end else if (run_take) begin
        run_valid <= 1'b0;
      end
    end
  end

  assign run_mask = mask_state;

endmodule
