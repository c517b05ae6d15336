module erc_clock_mux (
  input  logic clk0,
  input  logic enable0,
  input  logic clk1,
  input  logic enable1,
  output logic clk_out
);

  logic gated0_n;
  logic gated1_n;

  sky130_fd_sc_hd__nand2_2 gate0 (
    .A (clk0),
    .B (enable0),
    .Y (gated0_n)
  );

  sky130_fd_sc_hd__nand2_2 gate1 (
    .A (clk1),
    .B (enable1),
    .Y (gated1_n)
  );

  sky130_fd_sc_hd__nand2_4 merge (
    .A (gated0_n),
    .B (gated1_n),
    .Y (clk_out)
  );

endmodule
