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
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic        pop;
  logic [15:0] first_length;
  logic [15:0] entry [4];

  assign pop = pat_pop && count != 3'd0;
  assign first_length = push_select_line1 ? length1 : length0;

  assign room[0] = count <= 3'd3;
  assign room[1] = count <= 3'd2;
  assign pat_valid = count != 3'd0;
  assign pat_length = entry[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else if (clear) begin
      count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      count <= count - 3'(pop) + 3'(push_count);
      read_index <= read_index + 2'(pop);
      write_index <= write_index + push_count;
    end
  end

  // The entries form a ring, so a pop moves only the read index. Entries
  // that shifted toward the head on a pop took the group parser's pop and
  // the stream parser's push in one select, and missed the fast period at
  // ss (run 024 at global route, from the codeword queue's head rows
  // through the group parser, -2.24 ns before repair). Each entry holds its
  // value unless a push writes it; there is no clock gate, whose enable
  // would be as late.
  for (genvar index = 0; index < 4; index++) begin : entries
    always_ff @(posedge clk) begin
      if (push_count != 2'd0 && write_index == 2'(index)) begin
        entry[index] <= first_length;
      end else if (push_count == 2'd2 && write_index + 2'd1 == 2'(index)) begin
        entry[index] <= length1;
      end
    end
  end

endmodule
