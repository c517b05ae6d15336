module erc_cdc_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter bit READ_TWO = 1'b0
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
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       take_first;
  logic [DEPTH-1:0]       take_second;
  logic                   write_fire;

  // one full flag per entry, kept as a writer toggle and a reader toggle, as in
  // "A New FIFO Design Enabling Fully-Synchronous On-Chip Data Communication Network".
  assign entry_free = ~(write_toggle ^ read_toggle_seen);
  assign write_ready = entry_free[write_index] & ~write_clear;
  assign write_fire = write_valid & write_ready;
  assign write_empty = (&entry_free) & ~write_clear;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_toggle <= '0;
      write_index <= '0;
    end else if (write_clear) begin
      write_toggle <= '0;
      write_index <= '0;
    end else if (write_fire) begin
      write_toggle <= write_toggle ^ entry_write;
      write_index <= next_index(write_index);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : slot
    assign entry_write[entry] = write_fire & (write_index == INDEX_WIDTH'(entry));

    erc_clock_gate gate (
      .clk         (write_clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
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

  assign read_valid[0] = entry_full[read_index] & ~read_clear;
  assign read_data0 = storage[read_index];

  if (READ_TWO) begin : second_read
    assign read_valid[1] = entry_full[read_index] & entry_full[read_index_next] & ~read_clear;
    assign read_data1 = storage[read_index_next];
  end else begin : single_read
    assign read_valid[1] = 1'b0;
    assign read_data1 = '0;
  end

endmodule
