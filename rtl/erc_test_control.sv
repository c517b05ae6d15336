module erc_test_control (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_load,
  input  logic parser_stalled,
  input  logic parser_end,
  input  logic abort_event,
  input  logic fab_reset,
  input  logic beat_error,
  input  logic test_end,
  input  logic next_beat_ready,
  output logic accept,
  output logic running,
  output logic stop,
  output logic stream_clear,
  output logic test_done_event,
  output logic seq_ready,
  output logic seq_error,
  output logic seq_test_done
);

  logic running_q;
  logic fab_reset_q;
  logic finish;

  // test state
  assign stop = running_q & (abort_event | fab_reset);
  assign finish = stop | (running_q & test_end);
  assign accept = running_q & ~stop;
  assign running = running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (cfg_load) begin
      running_q <= 1'b1;
    end else if (finish) begin
      running_q <= 1'b0;
    end
  end

  // queue clear at the end of a test
  // a normal end clears the rest of the program too, since the queues no
  // longer drain and would hold the next program's lines behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_reset_q <= 1'b0;
      stream_clear <= 1'b0;
    end else begin
      fab_reset_q <= fab_reset;
      stream_clear <= abort_event | (fab_reset & ~fab_reset_q) | (running_q & test_end);
    end
  end

  // sequencer status
  // ready also waits for the next beat's word, mask and entry, which reach
  // the compare stage several cycles after the parser has routed them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ready <= 1'b0;
      seq_error <= 1'b0;
      seq_test_done <= 1'b0;
      test_done_event <= 1'b0;
    end else if (cfg_load) begin
      seq_ready <= 1'b0;
      seq_error <= 1'b0;
      seq_test_done <= 1'b0;
      test_done_event <= 1'b0;
    end else begin
      if (finish) begin
        seq_ready <= 1'b0;
      end else if (running_q & (parser_stalled | parser_end) & next_beat_ready) begin
        seq_ready <= 1'b1;
      end

      if (stop | (running_q & beat_error)) begin
        seq_error <= 1'b1;
      end

      if (finish) begin
        seq_test_done <= 1'b1;
      end

      test_done_event <= finish;
    end
  end

endmodule
