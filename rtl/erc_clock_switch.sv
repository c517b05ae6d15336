module erc_clock_switch (
  input  logic clk_pll,
  input  logic clk_osc,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic pll_lock,
  output logic clk_cmp,
  output logic rate_ack
);

  logic       test_mode_n;
  logic       pll_clk;
  logic       osc_clk;
  logic       pll_rst_n;
  logic       osc_rst_n;
  logic       grant;
  logic       grant_seen;
  logic       grant_echo;
  logic       echo_seen;
  logic       want_pll;
  logic       pll_locked;
  logic       pll_request;
  logic       pll_clear_n;
  logic       pll_inputs_rst_n;
  logic       pll_enable;
  logic [2:0] pll_divider;
  logic       osc_rate_sel;
  logic       osc_locked;
  logic       divider_seen;
  logic       divider_last;
  logic [2:0] quiet_cycles;
  logic       pll_stopped;
  logic       osc_request;
  logic       osc_enable;
  logic       switched_clk;

  assign test_mode_n = ~test_mode;

  // test muxes for the switch flops
  erc_clock_mux pll_test_mux (
    .clk0    (clk_pll),
    .enable0 (test_mode_n),
    .clk1    (scan_clk),
    .enable1 (test_mode),
    .clk_out (pll_clk)
  );

  erc_clock_mux osc_test_mux (
    .clk0    (clk_osc),
    .enable0 (test_mode_n),
    .clk1    (scan_clk),
    .enable1 (test_mode),
    .clk_out (osc_clk)
  );

  erc_reset_sync pll_reset (
    .clk       (pll_clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (pll_rst_n)
  );

  erc_reset_sync osc_reset (
    .clk       (osc_clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (osc_rst_n)
  );

  // pll side
  // a stopped pll also clears its copy of the grant, so a restarted pll
  // never acts on a grant from before the stop
  assign pll_inputs_rst_n = pll_rst_n & pll_clear_n;

  erc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) pll_inputs (
    .clk   (pll_clk),
    .rst_n (pll_inputs_rst_n),
    .d     ({grant, pll_lock}),
    .q     ({grant_seen, pll_locked})
  );

  assign pll_request = pll_rst_n & grant_seen & pll_locked & test_mode_n;

  // a stopped pll gives no falling edge, so the activity detector clears
  // this side asynchronously. a clk_pll that stops while it drives clk_cmp
  // and runs again about eight clk_osc cycles later can be cut in mid-pulse.
  assign pll_clear_n = ~(pll_stopped & test_mode_n);

  // the grant echo changes on the enable's edge and is never low while the
  // enable is high
  always_ff @(negedge pll_clk or negedge pll_clear_n) begin
    if (!pll_clear_n) begin
      pll_enable <= 1'b0;
      grant_echo <= 1'b0;
    end else begin
      pll_enable <= pll_request;
      grant_echo <= grant_seen;
    end
  end

  always_ff @(posedge pll_clk or negedge pll_rst_n) begin
    if (!pll_rst_n) begin
      pll_divider <= '0;
    end else begin
      pll_divider <= pll_divider + 1'b1;
    end
  end

  // oscillator side, which owns the choice
  erc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0010)
  ) osc_inputs (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     ({rate_sel, pll_lock, grant_echo, pll_divider[2]}),
    .q     ({osc_rate_sel, osc_locked, echo_seen, divider_seen})
  );

  // pll activity detector
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      divider_last <= 1'b0;
      quiet_cycles <= '0;
      pll_stopped <= 1'b0;
    end else begin
      divider_last <= divider_seen;
      if (divider_seen != divider_last) begin
        quiet_cycles <= '0;
        pll_stopped <= 1'b0;
      end else if (!pll_stopped) begin
        quiet_cycles <= quiet_cycles + 1'b1;
        pll_stopped <= (quiet_cycles == 3'd7);
      end
    end
  end

  assign want_pll = osc_rate_sel & osc_locked & ~pll_stopped & test_mode_n;

  // four-phase grant. it rises only with the oscillator side off and falls
  // only after its echo has come back or the pll has stopped.
  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      grant <= 1'b0;
    end else if (grant) begin
      if (!want_pll && (echo_seen || pll_stopped)) begin
        grant <= 1'b0;
      end
    end else if (want_pll && !osc_enable && !echo_seen) begin
      grant <= 1'b1;
    end
  end

  // the oscillator side waits until the pll side has seen the grant fall
  assign osc_request = osc_rst_n & ~want_pll & ~grant & ~echo_seen & test_mode_n;

  // no reset here, since a reset must not cut a pulse. the request is low
  // in reset and takes effect on the next falling edge.
  always_ff @(negedge osc_clk) begin
    osc_enable <= osc_request;
  end

  // glitch-free output and test mux
  erc_clock_mux switch_mux (
    .clk0    (clk_pll),
    .enable0 (pll_enable & test_mode_n),
    .clk1    (clk_osc),
    .enable1 (osc_enable & test_mode_n),
    .clk_out (switched_clk)
  );

  erc_clock_mux cmp_test_mux (
    .clk0    (switched_clk),
    .enable0 (test_mode_n),
    .clk1    (scan_clk),
    .enable1 (test_mode),
    .clk_out (clk_cmp)
  );

  erc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) ack_sync (
    .clk   (clk_cmp),
    .rst_n (rst_n),
    .d     (pll_enable),
    .q     (rate_ack)
  );

endmodule
