module erc_pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_clear,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst_n,
  input  logic target_clear,
  output logic target_event
);

  logic source_toggle;
  logic target_toggle;
  logic target_toggle_late;
  logic target_seen;

  // source toggle
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_toggle <= 1'b0;
    end else if (source_clear) begin
      source_toggle <= 1'b0;
    end else if (source_event) begin
      source_toggle <= ~source_toggle;
    end
  end

  erc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) toggle_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (source_toggle),
    .q     (target_toggle)
  );

  // a source reset drops the toggle at once. the third stage makes that
  // change arrive no earlier than target_clear, which takes two.
  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_toggle_late <= 1'b0;
      target_seen <= 1'b0;
    end else begin
      target_toggle_late <= target_toggle;
      if (target_clear) begin
        target_seen <= 1'b0;
      end else begin
        target_seen <= target_toggle_late;
      end
    end
  end

  assign target_event = (target_toggle_late ^ target_seen) & ~target_clear;

endmodule
