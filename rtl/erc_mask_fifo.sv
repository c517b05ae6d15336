module erc_mask_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run_valid,
  input  logic [63:0] run_mask,
  input  logic [15:0] run_low,
  input  logic [16:0] run_upper,
  input  logic [1:0]  run_carry,
  output logic        run_take,
  output logic        mask_valid,
  output logic [63:0] mask_bits,
  input  logic        mask_advance,
  input  logic        mask_skip,
  input  logic [15:0] mask_skip_count
);

  logic        head_valid;
  logic [15:0] head_low;
  logic [16:0] head_upper;
  logic [1:0]  head_carry;
  logic        middle_valid;
  logic [63:0] middle_mask;
  logic [15:0] middle_low;
  logic [16:0] middle_upper;
  logic [1:0]  middle_carry;
  logic        head_negative;
  logic        head_zero;
  logic        middle_negative;
  logic        middle_zero;
  logic        run_negative;
  logic        run_zero;
  logic        head_covers;
  logic        head_beyond;
  logic        middle_covers;
  logic        middle_beyond;
  logic        run_covers;
  logic        run_beyond;
  logic        head_live;
  logic        middle_live;
  logic        run_live;
  logic        head_from_middle;
  logic        head_from_run;
  logic        middle_from_run;
  logic [17:0] decrement;
  logic [17:0] head_sum;
  logic [17:0] middle_sum;
  logic [17:0] run_sum;

  // an entry holds its run as the beats left after R', so a HOLD is one
  // entry and a skip only lowers the count; the upper half takes the low
  // half's carry one cycle late. the decompressor's mask register is a third
  // entry behind the head and the middle entry
  function automatic logic [1:0] upper_state(input logic [16:0] upper, input logic [1:0] carry);
    logic negative;
    logic zero;
    case (carry)
      2'b01: begin
        negative = upper[16] && upper != 17'h1ffff;
        zero = upper == 17'h1ffff;
      end
      2'b11: begin
        negative = upper[16] || upper == 17'd0;
        zero = upper == 17'd1;
      end
      default: begin
        negative = upper[16];
        zero = upper == 17'd0;
      end
    endcase
    return {negative, zero};
  endfunction

  assign {head_negative, head_zero} = upper_state(head_upper, head_carry);
  assign {middle_negative, middle_zero} = upper_state(middle_upper, middle_carry);
  assign {run_negative, run_zero} = upper_state(run_upper, run_carry);

  // entries still in use after this cycle
  // after a skip the entries are kept one cycle and judged on the new counts,
  // so the head is valid again in the second cycle after the skip at best
  assign head_covers = !head_negative;
  assign head_beyond = !head_negative && !(head_zero && head_low == 16'd0);
  assign middle_covers = !middle_negative;
  assign middle_beyond = !middle_negative && !(middle_zero && middle_low == 16'd0);
  assign run_covers = !run_negative;
  assign run_beyond = !run_negative && !(run_zero && run_low == 16'd0);

  assign head_live = head_valid && (mask_skip || (mask_advance ? head_beyond : head_covers));
  assign middle_live = middle_valid && (mask_skip || (mask_advance ? middle_beyond : middle_covers));
  assign run_live = run_take && (mask_skip || (mask_advance ? run_beyond : run_covers));

  // the run is taken whenever the middle entry is free, so the decompressor
  // sees no term of the consumer's advance or skip. a run ending in this
  // cycle is taken and dropped
  assign run_take = run_valid && !middle_valid;

  // runs end in beat order, so a live entry has only live entries behind it
  assign head_from_middle = !head_live && middle_live;
  assign head_from_run = !head_live && !middle_live && run_live;
  assign middle_from_run = head_live && run_live;

  // counts after this cycle
  assign decrement = mask_skip ? 18'(mask_skip_count) : 18'(mask_advance);
  assign head_sum = {2'b00, head_low} - decrement;
  assign middle_sum = {2'b00, middle_low} - decrement;
  assign run_sum = {2'b00, run_low} - decrement;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      middle_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      middle_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      head_valid <= head_live || middle_live || run_live;
      middle_valid <= head_live && (middle_live || run_live);
      mask_valid <= (head_live || middle_live || run_live) && !mask_skip;
    end
  end

  // head entry
  always_ff @(posedge clk) begin
    if (head_from_middle) begin
      mask_bits <= middle_mask;
      head_low <= middle_sum[15:0];
      head_carry <= middle_sum[17:16];
      head_upper <= middle_upper + {{15{middle_carry[1]}}, middle_carry};
    end else if (head_from_run) begin
      mask_bits <= run_mask;
      head_low <= run_sum[15:0];
      head_carry <= run_sum[17:16];
      head_upper <= run_upper + {{15{run_carry[1]}}, run_carry};
    end else begin
      head_low <= head_sum[15:0];
      head_carry <= head_sum[17:16];
      head_upper <= head_upper + {{15{head_carry[1]}}, head_carry};
    end
  end

  // middle entry
  always_ff @(posedge clk) begin
    if (middle_from_run) begin
      middle_mask <= run_mask;
      middle_low <= run_sum[15:0];
      middle_carry <= run_sum[17:16];
      middle_upper <= run_upper + {{15{run_carry[1]}}, run_carry};
    end else begin
      middle_low <= middle_sum[15:0];
      middle_carry <= middle_sum[17:16];
      middle_upper <= middle_upper + {{15{middle_carry[1]}}, middle_carry};
    end
  end

endmodule
