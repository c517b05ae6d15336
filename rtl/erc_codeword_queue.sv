module erc_codeword_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [1:0]   push_count,
  input  logic         push_select_line1,
  input  logic [127:0] line0,
  input  logic [127:0] line1,
  input  logic [2:0]   pop_count,
  output logic [63:0]  window,
  output logic [7:0]   window_opcodes,
  output logic [2:0]   available,
  output logic [1:0]   room
);

  logic [3:0]   write_lead;
  logic [3:0]   write_line;
  logic [7:0]   row_write_next;
  logic [127:0] even_next;
  logic [127:0] odd_next;
  logic [6:0]   read_index;
  logic [6:0]   read_next;
  logic [6:0]   read_sum [5];
  logic [3:0]   bank_row_step [5][4];
  logic [3:0]   bank_row_next [4];
  logic [3:0]   used_push;
  logic [3:0]   lead_next;
  logic [6:0]   count;
  logic [7:0]   row_write;
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [15:0]  entry [64];
  logic [3:0]   bank_row [4];
  logic [63:0]  bank_row_copy;
  logic [3:0]   used_base;
  logic [1:0]   room_by_push [4];
  logic [15:0]  bank_word [4];
  logic [1:0]   bank_opcode [4];
  logic [3:0]   row_following [4];
  logic [5:0]   distance [4];
  logic [127:0] first_line;
  logic [1:0]   opcode_current [4];
  logic [1:0]   opcode_following [4];
  logic [1:0]   opcode_step [5][4];
  logic [1:0]   opcode_next [4];

  // occupancy
  // write_lead counts the rows pushed, write_line the rows written; room
  // counts a row in the write stage as used, and the reads see written rows
  // only.
  // Room is a register, made from the next write_lead against this cycle's
  // read row, so a row freed by a pop shows as room one cycle later. Made
  // from write_lead and read_index in the cycle of its use, it took about 2
  // ns at ss before the stream parser's take, which then reached the
  // pattern queue and the prefetch late (run 024 at global route, -1.58 ns
  // in fast mode from write_lead to the pattern queue's entries).
  // The push count and the clear come late, through the stream parser's
  // take, so the rows in use are summed for each push count from the
  // registers alone, and the push count and the clear only select.
  assign lead_next = clear ? 4'd0 : write_lead + 4'(push_count);
  assign used_base = write_lead - read_index[6:3];
  assign count = {write_line, 3'b000} - read_index;
  assign available = (count >= 7'd4) ? 3'd4 : count[2:0];

  always_comb begin
    for (int push = 0; push < 4; push++) begin
      used_push = used_base + 4'(push);
      room_by_push[push] = {used_push <= 4'd6, used_push <= 4'd7};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 2'b11;
    end else begin
      room <= clear ? 2'b11 : room_by_push[push_count];
    end
  end

  // pointers
  // the pop count arrives late, so it selects between sums and bank rows
  // made from the register, and each bank's row is kept in its own register
  always_comb begin
    for (int step = 0; step < 5; step++) begin
      read_sum[step] = read_index + 7'(step);
      for (int bank = 0; bank < 4; bank++) begin
        bank_row_step[step][bank] = read_sum[step][5:2] + 4'(2'(bank) < read_sum[step][1:0]);
      end
    end
    read_next = read_sum[pop_count];
    for (int bank = 0; bank < 4; bank++) begin
      bank_row_next[bank] = bank_row_step[pop_count][bank];
    end
    if (clear) begin
      read_next = '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_row_next[bank] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lead <= '0;
      write_line <= '0;
      read_index <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_row[bank] <= '0;
        bank_opcode[bank] <= '0;
      end
      bank_row_copy <= '0;
    end else begin
      write_lead <= lead_next;
      write_line <= clear ? 4'd0 : write_lead;
      read_index <= read_next;
      for (int bank = 0; bank < 4; bank++) begin
        bank_row[bank] <= bank_row_next[bank];
        bank_opcode[bank] <= opcode_next[bank];
        for (int slice = 0; slice < 4; slice++) begin
          bank_row_copy[16 * bank + 4 * slice +: 4] <= bank_row_next[bank];
        end
      end
    end
  end

  // write stage
  // The push count comes late from the stream parser, after its tag decode
  // and the destinations' room. Decoded into row writes and spread to the
  // rows' clock gate clones in the same cycle, it missed the fast period at
  // ss by 1.81 ns (run 021, parser tag register to a row gate clone's
  // enable). The row writes and the data by row parity are therefore
  // registered, and the rows written one cycle after the push.
  assign even_next = (!write_lead[0] && !push_select_line1) ? line0 : line1;
  assign odd_next = (write_lead[0] && !push_select_line1) ? line0 : line1;

  always_comb begin
    row_write_next = '0;
    if (push_count != 2'd0) begin
      row_write_next[write_lead[2:0]] = 1'b1;
    end
    if (push_count == 2'd2) begin
      row_write_next[write_lead[2:0] + 3'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= '0;
    end else begin
      row_write <= clear ? 8'd0 : row_write_next;
    end
  end

  always_ff @(posedge clk) begin
    even_data <= even_next;
    odd_data <= odd_next;
  end

  // head opcodes
  // each bank keeps the opcode of its head entry in a register, so the group
  // end is found without the 16:1 select. an entry not yet written can only
  // be in row write_line, so it takes its opcode from the first line in the
  // write stage, which keeps the row writes off this path. a pop moves a
  // bank on by at most one row
  assign first_line = write_line[0] ? odd_data : even_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      row_following[bank] = bank_row[bank] + 4'd1;
      distance[bank] = {bank_row[bank], 2'(bank)} - read_index[5:0];
      opcode_current[bank] = bank_opcode[bank];
      if (7'(distance[bank]) >= count) begin
        opcode_current[bank] = first_line[16 * {bank_row[bank][0], 2'(bank)} + 14 +: 2];
      end
      opcode_following[bank] = entry[{row_following[bank], 2'(bank)}][15:14];
      if (7'(distance[bank]) + 7'd4 >= count) begin
        opcode_following[bank] = first_line[16 * {row_following[bank][0], 2'(bank)} + 14 +: 2];
      end
    end
    for (int step = 0; step < 5; step++) begin
      for (int bank = 0; bank < 4; bank++) begin
        opcode_step[step][bank] = (bank_row_step[step][bank] == bank_row[bank]) ? opcode_current[bank] : opcode_following[bank];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      opcode_next[bank] = opcode_step[pop_count][bank];
    end
  end

  // storage rows
  for (genvar index = 0; index < 8; index++) begin : storage
    logic         row_clk;
    logic [127:0] row;

    erc_clock_gate gate (
      .clk         (clk),
      .enable      (row_write[index]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= (index % 2 == 0) ? even_data : odd_data;
    end

    for (genvar column = 0; column < 8; column++) begin : split
      assign entry[8 * index + column] = row[16 * column +: 16];
    end
  end

  // head window
  // entries are read in four banks by index modulo 4, so each bank needs a
  // 16:1 select and the window only a rotation. Each four bits of a bank's
  // word take their select from a copy of the bank's row of their own,
  // which synthesis keeps, so that no register drives all 16 bits' selects.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        bank_word[bank][4 * slice +: 4] = entry[{bank_row_copy[16 * bank + 4 * slice +: 4], 2'(bank)}][4 * slice +: 4];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      window[16 * slot +: 16] = bank_word[2'(read_index[1:0] + 2'(slot))];
      window_opcodes[2 * slot +: 2] = bank_opcode[2'(read_index[1:0] + 2'(slot))];
    end
  end

endmodule
