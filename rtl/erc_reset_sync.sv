module erc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  erc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) release_sync (
    .clk   (clk),
    .rst_n (rst_pin_n),
    .d     (1'b1),
    .q     (released)
  );

  // pin bypass in test mode, so shifting never resets the domain
  assign rst_n = test_mode ? rst_pin_n : released;

endmodule
