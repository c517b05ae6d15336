module erc_sram_512x32 #(
  parameter int READ_PORT = 1
) (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] p1_rdata
);

  logic        port1_clk;
  logic        port1_select_n;
  logic [8:0]  port1_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // port 1 tie-off
  if (READ_PORT != 0) begin : read_port
    assign port1_clk = clk;
    assign port1_select_n = ~p1_en;
    assign port1_addr = p1_addr;
    assign p1_rdata = port1_data;
  end else begin : no_read_port
    assign port1_clk = 1'b0;
    assign port1_select_n = 1'b1;
    assign port1_addr = '0;
    assign p1_rdata = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (port1_clk),
    .csb1   (port1_select_n),
    .addr1  (port1_addr),
    .dout1  (port1_data)
  );

endmodule
