module erc_fail_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [63:0] fail_vector,
  input  logic [15:0] fail_beat,
  input  logic [15:0] fail_pattern,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [95:0] read_data,
  output logic [9:0]  record_count,
  output logic        overflow
);

  logic        failing;
  logic        full;
  logic        write;
  logic        record_clk;

  logic [9:0]  count_q;
  logic        overflow_q;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic [8:0]  sram_address_q;
  logic [95:0] record_q;

  logic [31:0] log0_data;
  logic [31:0] log1_data;
  logic [31:0] log2_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] port1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // write request
  assign failing = fail_vector != '0;
  assign full = count_q[9];
  assign write = failing & ~full & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      overflow_q <= 1'b0;
    end else if (clear) begin
      count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (write) begin
        count_q <= count_q + 10'd1;
      end
      if (failing & full) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // macro pin registers, writes before dump reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_address_q <= '0;
    end else begin
      sram_enable_q <= write | read_enable;
      sram_write_q <= write;
      sram_address_q <= write ? count_q[8:0] : read_address;
    end
  end

  erc_clock_gate record_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= {fail_vector, fail_beat, fail_pattern};
  end

  // log macros
  erc_sram_512x32 #(
    .READ_PORT (0)
  ) log0 (
    .clk      (clk),
    .p0_en    (sram_enable_q),
    .p0_write (sram_write_q),
    .p0_addr  (sram_address_q),
    .p0_wdata (record_q[31:0]),
    .p0_rdata (log0_data),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (port1_data[31:0])
  );

  erc_sram_512x32 #(
    .READ_PORT (0)
  ) log1 (
    .clk      (clk),
    .p0_en    (sram_enable_q),
    .p0_write (sram_write_q),
    .p0_addr  (sram_address_q),
    .p0_wdata (record_q[63:32]),
    .p0_rdata (log1_data),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (port1_data[63:32])
  );

  erc_sram_512x32 #(
    .READ_PORT (0)
  ) log2 (
    .clk      (clk),
    .p0_en    (sram_enable_q),
    .p0_write (sram_write_q),
    .p0_addr  (sram_address_q),
    .p0_wdata (record_q[95:64]),
    .p0_rdata (log2_data),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (port1_data[95:64])
  );

  assign read_data = {log2_data, log1_data, log0_data};
  assign record_count = count_q;
  assign overflow = overflow_q;

endmodule
