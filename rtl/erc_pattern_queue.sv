module erc_pattern_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  push_count,
  input  logic        push_select_line1,
  input  logic [15:0] length0,
  input  logic [15:0] length1,
  output logic [1:0]  room,
  output logic        pat_valid,
  output logic [15:0] pat_length,
  input  logic        pat_pop
);

  logic [2:0]  count;
  logic [2:0]  base;
  logic        pop;
  logic        entry_clk;
  logic [15:0] first_length;
  logic [15:0] entry [4];

  assign pop = pat_pop && count != 3'd0;
  assign base = count - 3'(pop);
  assign first_length = push_select_line1 ? length1 : length0;

  assign room[0] = count <= 3'd3;
  assign room[1] = count <= 3'd2;
  assign pat_valid = count != 3'd0;
  assign pat_length = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= base + 3'(push_count);
    end
  end

  // entries shift toward the head on a pop
  erc_clock_gate gate (
    .clk         (clk),
    .enable      (pop || push_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  for (genvar index = 0; index < 4; index++) begin : entries
    always_ff @(posedge entry_clk) begin
      if (push_count != 2'd0 && base == 3'(index)) begin
        entry[index] <= first_length;
      end else if (push_count == 2'd2 && base + 3'd1 == 3'(index)) begin
        entry[index] <= length1;
      end else if (pop && index < 3) begin
        entry[index] <= entry[(index + 1) % 4];
      end
    end
  end

endmodule
