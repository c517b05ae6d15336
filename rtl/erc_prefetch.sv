module erc_prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         store,
  input  logic         store_select_line1,
  input  logic [127:0] line0,
  input  logic [127:0] line1,
  input  logic [1:0]   drop_count,
  output logic         store_room,
  output logic [1:0]   drop_ok,
  output logic         full,
  output logic         exp_valid,
  output logic [63:0]  exp_word,
  input  logic         exp_advance,
  input  logic         exp_skip,
  input  logic [15:0]  exp_skip_count
);

  logic [127:0] store_line;
  logic [63:0]  buffer_low;
  logic [63:0]  buffer_high;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         buffer_upper;
  logic         write_enable;
  logic [8:0]   write_address;
  logic [63:0]  write_data;
  logic [15:0]  distance_low;
  logic [16:0]  distance_upper;
  logic [1:0]   distance_carry;
  logic [17:0]  low_base;
  logic [17:0]  low_sum;
  logic         upper_negative;
  logic         upper_zero;
  logic         upper_minus1;
  logic [1:0]   dropped;
  logic [4:0]   dead;
  logic [4:0]   dead_next;
  logic [4:0]   offset;
  logic         last_word;
  logic         room_next;
  logic         below_limit;
  logic         at_limit_less1;
  logic         at_limit;
  logic [2:0]   ahead;
  logic [8:0]   read_base;
  logic [8:0]   base_plus1;
  logic [8:0]   base_plus2;
  logic [8:0]   address_hold;
  logic [8:0]   read_address;
  logic         read_enable;
  logic [63:0]  read_data;
  logic         fetch_valid;
  logic         fetch_next;
  logic         load_advance;
  logic         load_hold;
  logic         head_next;
  logic         head_load;
  logic         fetch_valid_next;

  // distance (words written or dropped, less R) goes negative after a skip
  // past the words that have arrived; its upper half takes the low half's
  // carry one cycle late, so no carry crosses all 33 bits in one cycle
  function automatic logic [2:0] upper_state(input logic [16:0] upper, input logic [1:0] carry);
    logic negative;
    logic zero;
    logic minus1;
    case (carry)
      2'b01: begin
        negative = upper[16] && upper != 17'h1ffff;
        zero = upper == 17'h1ffff;
        minus1 = upper == 17'h1fffe;
      end
      2'b11: begin
        negative = upper[16] || upper == 17'd0;
        zero = upper == 17'd1;
        minus1 = upper == 17'd0;
      end
      default: begin
        negative = upper[16];
        zero = upper == 17'd0;
        minus1 = upper == 17'h1ffff;
      end
    endcase
    return {negative, zero, minus1};
  endfunction

  assign {upper_negative, upper_zero, upper_minus1} = upper_state(distance_upper, distance_carry);

  // write buffer
  assign store_line = store_select_line1 ? line1 : line0;
  assign store_room = (buffer_count == 2'd0) || (buffer_count == 2'd1 && write_enable);
  assign full = !upper_negative && (!upper_zero || distance_low >= 16'd512);

  // whole lines below R are dropped at the parser once the buffer is empty
  // or writes its last word in this cycle. the test is registered from the
  // distance with this cycle's writes and drops but not its advance or skip,
  // which only lower the distance, so a drop is at worst one cycle late. the
  // drop count is registered and added one cycle later, so the test allows
  // for the lines dropped in the last cycle and for the word being written
  assign offset = 5'(write_enable) + 5'({dropped, 1'b0});

  always_comb begin
    for (int line = 0; line < 5; line++) begin
      dead_next[line] = upper_negative && (!upper_minus1 || {1'b0, distance_low} + 17'(offset) <= 17'h0fffe - 17'(2 * line));
    end
  end

  assign last_word = buffer_count == 2'd1 && write_enable;
  assign drop_ok[0] = (buffer_count == 2'd0 && dead[3'(dropped)]) || (last_word && dead[3'(dropped) + 3'd1]);
  assign drop_ok[1] = (buffer_count == 2'd0 && dead[3'(dropped) + 3'd1]) || (last_word && dead[3'(dropped) + 3'd2]);

  always_comb begin
    if (clear) begin
      buffer_count_next = 2'd0;
    end else if (store) begin
      buffer_count_next = 2'd2;
    end else begin
      buffer_count_next = buffer_count - 2'(write_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_upper <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (store) begin
        buffer_upper <= 1'b0;
      end else if (write_enable) begin
        buffer_upper <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      buffer_low <= store_line[63:0];
      buffer_high <= store_line[127:64];
    end
  end

  // distance and write port
  // the skip count arrives late, so the writes and drops are added first
  assign low_base = {2'b00, distance_low} + 18'(write_enable) + 18'({dropped, 1'b0});
  assign low_sum = low_base - (exp_skip ? 18'(exp_skip_count) : 18'(exp_advance));

  // room for the next write, ignoring a skip, which only adds room, and
  // drops, which happen only far below the limit
  assign below_limit = upper_negative || (upper_zero && distance_low < 16'd511);
  assign at_limit_less1 = upper_zero && distance_low == 16'd511;
  assign at_limit = upper_zero && distance_low == 16'd512;
  assign room_next = below_limit || (at_limit_less1 && !(write_enable && !exp_advance)) || (at_limit && exp_advance && !write_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_low <= '0;
      distance_upper <= '0;
      distance_carry <= '0;
      dropped <= '0;
      dead <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
    end else if (clear) begin
      distance_low <= '0;
      distance_upper <= '0;
      distance_carry <= '0;
      dropped <= '0;
      dead <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      distance_low <= low_sum[15:0];
      distance_carry <= low_sum[17:16];
      distance_upper <= distance_upper + {{15{distance_carry[1]}}, distance_carry};
      dropped <= drop_count;
      dead <= dead_next;
      write_enable <= buffer_count_next != 2'd0 && room_next;
      write_address <= write_address + 9'(write_enable) + 9'({dropped, 1'b0});
    end
  end

  assign write_data = buffer_upper ? buffer_high : buffer_low;

  // read port
  // the port reads one word ahead of the head register; after a skip the
  // head is invalid for two cycles and valid in the third if the word is in.
  // while beats advance the port reads two words past the base, so a head
  // that found no word is loaded again two beats later
  assign ahead[0] = !upper_negative && (!upper_zero || distance_low > 16'd0);
  assign ahead[1] = !upper_negative && (!upper_zero || distance_low > 16'd1);
  assign ahead[2] = !upper_negative && (!upper_zero || distance_low > 16'd2);

  assign load_advance = fetch_valid && fetch_next;
  assign load_hold = exp_valid || (fetch_valid && !fetch_next);
  assign head_next = exp_advance ? load_advance : load_hold;
  assign head_load = exp_advance ? load_advance : (!exp_valid && fetch_valid);

  always_comb begin
    if (exp_advance) begin
      fetch_valid_next = ahead[2];
    end else begin
      fetch_valid_next = load_hold ? ahead[1] : ahead[0];
    end
  end

  // exp_advance selects the address last, between sums made from registers
  assign base_plus1 = read_base + 9'd1;
  assign base_plus2 = read_base + 9'd2;
  assign address_hold = load_hold ? base_plus1 : read_base;
  assign read_address = exp_advance ? base_plus2 : address_hold;
  assign read_enable = ahead[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      exp_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_next <= 1'b0;
    end else if (clear) begin
      read_base <= '0;
      exp_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_next <= 1'b0;
    end else if (exp_skip) begin
      read_base <= read_base + exp_skip_count[8:0];
      exp_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_next <= 1'b0;
    end else begin
      read_base <= read_base + 9'(exp_advance);
      exp_valid <= head_next;
      fetch_valid <= fetch_valid_next;
      fetch_next <= exp_advance || load_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      exp_word <= read_data;
    end
  end

  // storage, low and high halves of each word
  /* verilator lint_off PINCONNECTEMPTY */
  erc_sram_512x32 #(
    .READ_PORT (1)
  ) store_low (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_write (1'b1),
    .p0_addr  (write_address),
    .p0_wdata (write_data[31:0]),
    .p0_rdata (),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (read_data[31:0])
  );

  erc_sram_512x32 #(
    .READ_PORT (1)
  ) store_high (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_write (1'b1),
    .p0_addr  (write_address),
    .p0_wdata (write_data[63:32]),
    .p0_rdata (),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (read_data[63:32])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // timing invariant
  // the stream parser never stores a line in the cycle of a drop, so the
  // late drop count is in the write address before the next write
  drop_spacing: assert property (@(posedge clk) disable iff (!rst_n) dropped != 2'd0 |-> !write_enable);

endmodule
