module erc_fab_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_start,
  // line address only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ctl_prog_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctl_dump,
  output logic        ctl_busy,
  output logic        ctl_done,
  output logic        ctl_error,
  output logic        ctl_log_overflow,

  input  logic        cmp_reset,
  input  logic        log_overflow,
  output logic        abort_event,
  output logic        dump_event,
  input  logic        test_done_event,

  output logic        fetch_start,
  output logic [27:0] fetch_line,
  output logic        fetch_stop,
  input  logic        fetch_busy,
  input  logic        fetch_error,
  input  logic        fetch_config_written,
  input  logic        fetch_config_taken,

  input  logic        log_held,
  output logic        dump_start,
  input  logic        dump_busy,
  input  logic        dump_error
);

  typedef enum logic [1:0] {
    IDLE,
    TEST,
    DUMP
  } state_t;

  state_t state;
  logic   start_request;
  logic   dump_request;
  logic   test_done_seen;
  logic   abort_pending;
  logic   cmp_lost;
  logic   test_over;
  logic   dump_refused;

  // control inputs, registered at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      dump_request <= 1'b0;
      fetch_line <= '0;
    end else begin
      start_request <= ctl_start;
      dump_request <= ctl_dump;
      if (ctl_start) begin
        fetch_line <= ctl_prog_addr[31:4];
      end
    end
  end

  erc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (log_overflow),
    .q     (ctl_log_overflow)
  );

  assign fetch_start = (state == IDLE) & start_request & ~cmp_reset;
  // with no log address held, a dump writes nothing and ends at once on an
  // error, and ctl_busy stays low
  assign dump_start = (state == IDLE) & dump_request & ~start_request & ~cmp_reset & log_held;
  assign dump_refused = (state == IDLE) & dump_request & ~start_request & ~cmp_reset & ~log_held;
  assign dump_event = dump_start;

  // an abort waits until the compare side has taken the configuration line,
  // so it never arrives ahead of the test it ends
  assign abort_event = (state == TEST) & abort_pending & (~fetch_config_written | fetch_config_taken) & ~cmp_reset;

  assign fetch_stop = test_done_seen;

  assign test_over = ~fetch_busy & ~abort_pending & (test_done_seen | cmp_lost | ~fetch_config_written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ctl_busy <= 1'b0;
      ctl_done <= 1'b0;
      ctl_error <= 1'b0;
      test_done_seen <= 1'b0;
      abort_pending <= 1'b0;
      cmp_lost <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          test_done_seen <= 1'b0;
          abort_pending <= 1'b0;
          cmp_lost <= 1'b0;
          if (fetch_start) begin
            state <= TEST;
            ctl_busy <= 1'b1;
            ctl_done <= 1'b0;
            ctl_error <= 1'b0;
          end else if (dump_start) begin
            state <= DUMP;
            ctl_busy <= 1'b1;
            ctl_done <= 1'b0;
            ctl_error <= 1'b0;
          end else if (dump_refused) begin
            ctl_done <= 1'b1;
            ctl_error <= 1'b1;
          end
        end
        TEST: begin
          if (fetch_error) begin
            ctl_error <= 1'b1;
            abort_pending <= 1'b1;
          end
          if (abort_event) begin
            abort_pending <= 1'b0;
          end
          if (cmp_reset) begin
            ctl_error <= 1'b1;
            abort_pending <= 1'b0;
            cmp_lost <= 1'b1;
          end
          if (test_done_event) begin
            test_done_seen <= 1'b1;
          end
          if (test_over) begin
            state <= IDLE;
            ctl_busy <= 1'b0;
            ctl_done <= 1'b1;
          end
        end
        default: begin
          if (!dump_busy) begin
            state <= IDLE;
            ctl_busy <= 1'b0;
            ctl_done <= 1'b1;
            ctl_error <= dump_error;
          end
        end
      endcase
    end
  end

endmodule
