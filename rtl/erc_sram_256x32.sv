module erc_sram_256x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata
);

  // port 1 is never read
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
