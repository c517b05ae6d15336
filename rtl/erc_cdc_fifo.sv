module erc_cdc_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter bit READ_TWO = 1'b0,
  parameter bit WRITE_STAGE = 1'b0,
  parameter int TAG_WIDTH = 3
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  output logic             write_empty,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic [1:0]       read_valid,
  output logic [WIDTH-1:0] read_data0,
  output logic [WIDTH-1:0] read_data1,
  input  logic [1:0]       read_take
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(DEPTH - 1);

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == LAST) ? '0 : index + 1'b1;
  endfunction

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [DEPTH-1:0]       write_toggle;
  logic [DEPTH-1:0]       read_toggle;
  logic [DEPTH-1:0]       write_toggle_seen;
  logic [DEPTH-1:0]       write_toggle_late;
  logic [DEPTH-1:0]       read_toggle_seen;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic [DEPTH-1:0]       entry_free;
  logic [DEPTH-1:0]       entry_full;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_store;
  logic [WIDTH-1:0]       store_data;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       take_first;
  logic [DEPTH-1:0]       take_second;
  logic                   write_fire;

  // one full flag per entry, kept as a writer toggle and a reader toggle, as in
  // "A New FIFO Design Enabling Fully-Synchronous On-Chip Data Communication Network".
  assign entry_free = ~(write_toggle ^ read_toggle_seen);
  assign write_ready = entry_free[write_index] & ~write_clear;
  assign write_fire = write_valid & write_ready;
  assign write_empty = (&entry_free) & ~(|entry_store) & ~write_clear;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_index <= '0;
    end else if (write_clear) begin
      write_index <= '0;
    end else if (write_fire) begin
      write_index <= next_index(write_index);
    end
  end

  // an entry's toggle changes at the edge that writes its word, so the
  // reader never sees an entry full before its word is written
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_toggle <= '0;
    end else if (write_clear) begin
      write_toggle <= '0;
    end else begin
      write_toggle <= write_toggle ^ entry_store;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : decode
    assign entry_write[entry] = write_fire & (write_index == INDEX_WIDTH'(entry));
  end

  // write stage
  // With WRITE_STAGE, the entry writes and the data are registered and the
  // word written one cycle after the handshake. The handshake depends on the
  // entry's toggles and the writer's valid, and decoded into entry writes
  // and spread to the slots' clock gate clones in the same cycle it missed
  // the fabric period (program FIFO, run 022 after the tree, -1.64 ns at ss
  // in fast mode). The entry in the stage is the one before write_index, so
  // write_ready never looks at it while DEPTH is 2 or more; write_empty
  // counts it.
  if (WRITE_STAGE) begin : stage
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry_store <= '0;
      end else begin
        entry_store <= write_clear ? '0 : entry_write;
      end
    end

    always_ff @(posedge write_clk) begin
      store_data <= write_data;
    end
  end else begin : direct
    assign entry_store = entry_write;
    assign store_data = write_data;
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : slot
    erc_clock_gate gate (
      .clk         (write_clk),
      .enable      (entry_store[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= store_data;
    end

    assign storage[entry] = word;
  end

  erc_sync #(
    .WIDTH       (DEPTH),
    .RESET_VALUE ('0)
  ) read_toggle_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_toggle),
    .q     (read_toggle_seen)
  );

  // read side
  erc_sync #(
    .WIDTH       (DEPTH),
    .RESET_VALUE ('0)
  ) write_toggle_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_toggle),
    .q     (write_toggle_seen)
  );

  // a writer reset clears its toggles at once. the third stage makes that
  // change arrive no earlier than read_clear, so no stale entry shows valid.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_toggle_late <= '0;
    end else begin
      write_toggle_late <= write_toggle_seen;
    end
  end

  assign entry_full = write_toggle_late ^ read_toggle;

  always_comb begin
    take_first = '0;
    take_second = '0;
    take_first[read_index] = read_take[0] | read_take[1];
    take_second[read_index_next] = read_take[1];
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_toggle <= '0;
      read_index <= '0;
      read_index_next <= INDEX_WIDTH'(1);
    end else if (read_clear) begin
      read_toggle <= '0;
      read_index <= '0;
      read_index_next <= INDEX_WIDTH'(1);
    end else if (read_take[1]) begin
      read_toggle <= read_toggle ^ take_first ^ take_second;
      read_index <= next_index(read_index_next);
      read_index_next <= next_index(next_index(read_index_next));
    end else if (read_take[0]) begin
      read_toggle <= read_toggle ^ take_first;
      read_index <= read_index_next;
      read_index_next <= next_index(read_index_next);
    end
  end

  if (READ_TWO) begin : head_stage
    logic [INDEX_WIDTH-1:0] fill_index;
    logic [INDEX_WIDTH-1:0] fill_index_next;
    logic [WIDTH-1:0]       fill_data0;
    logic [WIDTH-1:0]       fill_data1;
    logic                   fill_full0;
    logic                   fill_full1;
    logic [WIDTH-1:0]       head [4];
    logic [1:0]             head_first;
    logic [1:0]             fill_slot;
    logic [2:0]             head_count;
    logic [1:0]             load;
    logic [TAG_WIDTH-1:0]   tag_order [4];
    logic [TAG_WIDTH-1:0]   tag_next0;
    logic [TAG_WIDTH-1:0]   tag_next1;
    logic [TAG_WIDTH-1:0]   tag0;
    logic [TAG_WIDTH-1:0]   tag1;

    // ring of copies of the oldest entries
    // an entry stays full until it is taken, so the writer sees the same
    // occupancy. loads depend on registers alone and the take only moves the
    // first pointer and the count
    assign fill_data0 = storage[fill_index];
    assign fill_data1 = storage[fill_index_next];
    assign fill_full0 = entry_full[fill_index];
    assign fill_full1 = entry_full[fill_index_next];

    always_comb begin
      if (head_count <= 3'd2) begin
        load = 2'(fill_full0) + 2'(fill_full0 & fill_full1);
      end else if (head_count == 3'd3) begin
        load = 2'(fill_full0);
      end else begin
        load = 2'd0;
      end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        head_first <= '0;
        fill_slot <= '0;
        head_count <= '0;
        fill_index <= '0;
        fill_index_next <= INDEX_WIDTH'(1);
      end else if (read_clear) begin
        head_first <= '0;
        fill_slot <= '0;
        head_count <= '0;
        fill_index <= '0;
        fill_index_next <= INDEX_WIDTH'(1);
      end else begin
        head_first <= head_first + 2'(read_take[0]) + {read_take[1], 1'b0};
        fill_slot <= fill_slot + load;
        head_count <= head_count + 3'(load) - 3'(read_take[0]) - {read_take[1], 1'b0};
        if (load == 2'd2) begin
          fill_index <= next_index(fill_index_next);
          fill_index_next <= next_index(next_index(fill_index_next));
        end else if (load == 2'd1) begin
          fill_index <= fill_index_next;
          fill_index_next <= next_index(fill_index_next);
        end
      end
    end

    for (genvar position = 0; position < 4; position++) begin : ring
      always_ff @(posedge read_clk) begin
        if (load != 2'd0 && fill_slot == 2'(position)) begin
          head[position] <= fill_data0;
        end else if (load == 2'd2 && fill_slot + 2'd1 == 2'(position)) begin
          head[position] <= fill_data1;
        end
      end
    end

    // tags of the two heads
    // the reader decodes the upper bits first, so they are also kept in
    // registers of their own. only these few bits depend on the take. an
    // entry's tag is taken only with its load, so no tag flop samples a word
    // that the writer may be changing
    always_comb begin
      for (int place = 0; place < 4; place++) begin
        if (3'(place) < head_count) begin
          tag_order[place] = head[2'(head_first + 2'(place))][WIDTH-1 -: TAG_WIDTH];
        end else if (3'(place) == head_count && load != 2'd0) begin
          tag_order[place] = fill_data0[WIDTH-1 -: TAG_WIDTH];
        end else if (3'(place) == head_count + 3'd1 && load == 2'd2) begin
          tag_order[place] = fill_data1[WIDTH-1 -: TAG_WIDTH];
        end else begin
          tag_order[place] = '0;
        end
      end
      if (read_take[1]) begin
        tag_next0 = tag_order[2];
        tag_next1 = tag_order[3];
      end else if (read_take[0]) begin
        tag_next0 = tag_order[1];
        tag_next1 = tag_order[2];
      end else begin
        tag_next0 = tag_order[0];
        tag_next1 = tag_order[1];
      end
    end

    always_ff @(posedge read_clk) begin
      tag0 <= tag_next0;
      tag1 <= tag_next1;
    end

    assign read_valid[0] = head_count != 3'd0 && !read_clear;
    assign read_valid[1] = head_count[2:1] != 2'd0 && !read_clear;
    assign read_data0 = {tag0, head[head_first][WIDTH-TAG_WIDTH-1:0]};
    assign read_data1 = {tag1, head[head_first + 2'd1][WIDTH-TAG_WIDTH-1:0]};
  end else begin : single_read
    assign read_valid[0] = entry_full[read_index] & ~read_clear;
    assign read_valid[1] = 1'b0;
    assign read_data0 = storage[read_index];
    assign read_data1 = '0;
  end

endmodule
