module erc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin : stage1
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
    end else begin
      stage1_q <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin : stage2
    if (!rst_n) begin
      stage2_q <= RESET_VALUE;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
