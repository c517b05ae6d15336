module erc_compare_array (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          unload_valid,
  input  logic          unload_last,
  input  logic [63:0]   unload_data,
  input  logic          accept,
  input  logic          running,
  input  logic          flush,
  input  logic          cfg_load,
  input  logic [63:0]   cfg_enables,
  input  logic [15:0]   cfg_pattern_count,
  input  logic          exp_valid,
  input  logic [63:0]   exp_word,
  output logic          exp_advance,
  output logic          exp_skip,
  output logic [15:0]   exp_skip_count,
  input  logic          mask_valid,
  input  logic [63:0]   mask_bits,
  output logic          mask_advance,
  output logic          mask_skip,
  output logic [15:0]   mask_skip_count,
  input  logic          pat_valid,
  input  logic [15:0]   pat_length,
  output logic          pat_pop,
  output logic [63:0]   fail_vector,
  output logic [15:0]   fail_beat,
  output logic [15:0]   fail_pattern,
  output logic          beat_error,
  output logic          test_end,
  output logic          next_beat_ready,
  output logic          seq_pattern_done,
  output logic          seq_pattern_fail,
  output logic [1023:0] counters
);

  logic          beat_clk;
  logic          beat_valid_q;
  logic          beat_last_q;
  logic [63:0]   beat_data_q;

  logic [63:0]   enables_q;
  logic [15:0]   last_pattern_q;

  logic          known_q;
  logic [15:0]   remaining_q;
  logic          remaining_nonzero_q;
  logic          remaining_one_q;
  logic [15:0]   seen_q;
  logic [15:0]   seen_next;
  logic [16:0]   seen_plus_one_q;
  logic          seen_zero_q;
  logic [15:0]   ended_q;
  logic          ended_zero_q;
  logic [15:0]   lag_q;
  logic          lag_zero_q;
  logic [15:0]   pattern_q;
  logic          final_pattern_q;
  logic          over_q;

  logic          slot_valid_q;
  logic [15:0]   slot_length_q;
  logic          slot_nonzero_q;
  logic          slot_one_q;
  logic [17:0]   late_base_q;
  logic [17:0]   late_less_q;

  logic          open_q;
  logic          range_q;
  logic          step_q;
  logic          end_q;
  logic          catch_q;
  logic [15:0]   skip_count_q;

  logic          beat;
  logic          pattern_end;
  logic          bypass;
  logic [15:0]   beat_remaining;
  logic          lag_catch;
  logic          in_step;
  logic          compared;
  logic          error;
  logic [63:0]   fail;

  logic          slot_entry;
  logic          slot_take;

  logic [15:0]   seen_total;
  logic          late_short;
  logic [15:0]   late_taken;
  logic [15:0]   late_difference;
  logic          base_short;
  logic          less_short;
  logic [17:0]   slot_base;
  logic [17:0]   slot_less;
  logic [17:0]   head_base;
  logic [17:0]   head_less;
  logic [17:0]   late_base_next;
  logic [17:0]   late_less_next;
  logic [15:0]   late_remaining;
  logic          late_one;
  logic          unknown_end;
  logic          ended_pending;
  logic          ended_up;
  logic          ended_down;
  logic          pop_ended;
  logic          pop_late;
  logic [15:0]   late_taken_plus_one;
  logic          late_taken_full;
  logic          seen_full;
  logic          seen_plus_one_full;
  logic          slot_full;
  logic          remaining_full;
  logic [15:0]   pattern_next;

  logic          known_next;
  logic [15:0]   remaining_next;
  logic          remaining_nonzero_next;
  logic          remaining_one_next;
  logic          seen_zero_next;
  logic          ended_zero_next;
  logic [15:0]   lag_next;
  logic          lag_zero_next;
  logic [15:0]   lag_plus_one_next;
  logic          lag_full_next;
  logic          over_next;
  logic          slot_valid_next;
  logic [15:0]   slot_length_next;
  logic          slot_nonzero_next;
  logic          slot_one_next;
  logic          open_next;
  logic          range_next;
  logic          step_next;
  logic          end_next;
  logic          catch_next;
  logic [15:0]   skip_count_next;

  logic          stage2_valid_q;
  logic          stage2_last_q;
  logic          stage2_final_q;
  logic          stage2_error_q;
  logic [63:0]   stage2_fail_q;
  logic [15:0]   stage2_beat_q;
  logic [15:0]   stage2_pattern_q;

  logic          stage2_any;
  logic          pattern_fail_q;
  logic          result_q;
  logic          done_q;
  logic          final_done_q;

  // port registers
  erc_clock_gate beat_gate (
    .clk         (clk),
    .enable      (unload_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= unload_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
    end else begin
      beat_valid_q <= unload_valid & accept;
      beat_last_q <= unload_last;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enables_q <= '0;
      last_pattern_q <= '0;
    end else if (cfg_load) begin
      enables_q <= cfg_enables;
      last_pattern_q <= cfg_pattern_count - 16'd1;
    end
  end

  // beat position
  // open_q, range_q, step_q, end_q, catch_q and skip_count_q hold the decisions
  // for a beat in this cycle, made one cycle ahead from the next state, so
  // the stream steps are only the registered beat and these flags
  assign beat = beat_valid_q & ~over_q;
  assign pattern_end = beat & beat_last_q;
  assign bypass = beat & open_q;
  assign beat_remaining = known_q ? remaining_q : slot_length_q;
  assign in_step = beat_valid_q & step_q;
  assign lag_catch = beat_valid_q & catch_q;

  // stream steps
  assign exp_advance = in_step & (~beat_last_q | end_q);
  assign exp_skip = (in_step & beat_last_q & ~end_q) | ~lag_zero_q;
  assign exp_skip_count = beat_valid_q ? skip_count_q : lag_q;

  assign mask_advance = exp_advance;
  assign mask_skip = exp_skip;
  assign mask_skip_count = exp_skip_count;

  // compare
  assign compared = in_step & exp_valid & mask_valid;
  assign fail = {64{compared}} & enables_q & ~mask_bits & (beat_data_q ^ exp_word);

  assign error = beat & (~step_q | ~exp_valid | ~mask_valid | (beat_last_q & ~end_q));

  // word, mask and entry waiting for the next beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_beat_ready <= 1'b0;
    end else begin
      next_beat_ready <= step_q & exp_valid & mask_valid;
    end
  end

  // pattern entry slot
  // the head of the pattern queue is taken into a register as soon as the
  // slot is free, so the stream steps never wait on the queue's length
  assign slot_entry = slot_valid_q & running;
  assign slot_take = slot_entry & (~known_q | pattern_end);
  assign pat_pop = pat_valid & running & (~slot_valid_q | ~known_q | pattern_end);

  // pattern queue
  assign seen_total = beat ? seen_plus_one_q[15:0] : seen_q;
  assign base_short = late_base_q[17] | (late_base_q == '0);
  assign less_short = late_less_q[17] | (late_less_q == '0);
  assign late_difference = beat ? late_less_q[15:0] : late_base_q[15:0];
  assign late_short = beat ? less_short : base_short;
  assign late_taken = late_short ? slot_length_q : seen_total;
  assign late_remaining = late_short ? 16'd0 : late_difference;
  assign late_one = beat ? late_less_q == 18'd1 : late_base_q == 18'd1;
  assign late_taken_plus_one = late_short ? slot_length_q + 16'd1 : (beat ? seen_plus_one_q[15:0] + 16'd1 : seen_plus_one_q[15:0]);

  // all-ones checks on the registers, so no compare follows the lag select
  assign seen_full = seen_q == 16'hffff;
  assign seen_plus_one_full = seen_plus_one_q == 17'h0ffff;
  assign slot_full = slot_length_q == 16'hffff;
  assign remaining_full = remaining_q == 16'hffff;
  assign late_taken_full = late_short ? slot_full : (beat ? seen_plus_one_full : seen_full);

  assign unknown_end = pattern_end & ~known_q & ~bypass;
  assign ended_pending = ~ended_zero_q | unknown_end;
  assign pop_ended = slot_entry & ~known_q & ~bypass & ended_pending;
  assign pop_late = slot_entry & ~known_q & ~bypass & ~ended_pending;
  assign ended_up = unknown_end & ~pop_ended;
  assign ended_down = ~unknown_end & pop_ended;

  // a lagging stream skips the lag and the beat in one step, except at a
  // lag of 65535 or with an entry taken in the same cycle, where the beat is
  // left for the next cycle
  always_comb begin
    lag_next = '0;
    lag_zero_next = 1'b1;
    lag_plus_one_next = 16'd1;
    lag_full_next = 1'b0;
    if (cfg_load | flush) begin
      lag_next = '0;
    end else if (lag_catch) begin
      lag_next = beat_last_q ? beat_remaining - 16'd1 : 16'd0;
      lag_zero_next = ~beat_last_q | remaining_one_q;
      lag_plus_one_next = beat_last_q ? beat_remaining : 16'd1;
      lag_full_next = beat_last_q & ~remaining_nonzero_q;
    end else if (beat & range_q & ~lag_zero_q) begin
      lag_next = beat_last_q ? beat_remaining : 16'd1;
      lag_zero_next = 1'b0;
      lag_plus_one_next = beat_last_q ? beat_remaining + 16'd1 : 16'd2;
      lag_full_next = beat_last_q & (known_q ? remaining_full : slot_full);
    end else if (pop_ended) begin
      lag_next = slot_length_q;
      lag_zero_next = ~slot_nonzero_q;
      lag_plus_one_next = slot_length_q + 16'd1;
      lag_full_next = slot_full;
    end else if (pop_late) begin
      lag_next = late_taken;
      lag_zero_next = (~beat & seen_zero_q) | ~slot_nonzero_q;
      lag_plus_one_next = late_taken_plus_one;
      lag_full_next = late_taken_full;
    end
  end

  // entry in use
  always_comb begin
    known_next = known_q;
    remaining_next = remaining_q;
    remaining_nonzero_next = remaining_nonzero_q;
    remaining_one_next = remaining_one_q;
    if (cfg_load | flush) begin
      known_next = 1'b0;
      remaining_next = '0;
      remaining_nonzero_next = 1'b0;
      remaining_one_next = 1'b0;
    end else if (known_q) begin
      if (pattern_end) begin
        known_next = slot_entry;
        remaining_next = slot_length_q;
        remaining_nonzero_next = slot_nonzero_q;
        remaining_one_next = slot_one_q;
      end else if (beat && remaining_nonzero_q) begin
        remaining_next = remaining_q - 16'd1;
        remaining_nonzero_next = ~remaining_one_q;
        remaining_one_next = remaining_q == 16'd2;
      end
    end else if (bypass) begin
      known_next = ~beat_last_q;
      remaining_next = slot_length_q - 16'd1;
      remaining_nonzero_next = slot_nonzero_q & ~slot_one_q;
      remaining_one_next = slot_length_q == 16'd2;
    end else if (pop_late) begin
      known_next = 1'b1;
      remaining_next = late_remaining;
      remaining_nonzero_next = ~late_short;
      remaining_one_next = late_one;
    end
  end

  // entry length less the beats seen, and one less again, for a late entry
  // in the next cycle. the head's copies keep the subtract off the pop
  always_comb begin
    seen_next = seen_q;
    if (cfg_load | flush | pattern_end) begin
      seen_next = '0;
    end else if (beat && !seen_full) begin
      seen_next = seen_plus_one_q[15:0];
    end
  end

  assign slot_base = {2'b00, slot_length_q} - {2'b00, seen_next};
  assign slot_less = {2'b00, slot_length_q} + {2'b11, ~seen_next};
  assign head_base = {2'b00, pat_length} - {2'b00, seen_next};
  assign head_less = {2'b00, pat_length} + {2'b11, ~seen_next};

  // next entry
  always_comb begin
    slot_valid_next = slot_valid_q;
    slot_length_next = slot_length_q;
    slot_nonzero_next = slot_nonzero_q;
    slot_one_next = slot_one_q;
    late_base_next = slot_base;
    late_less_next = slot_less;
    if (cfg_load | flush) begin
      slot_valid_next = 1'b0;
      slot_length_next = '0;
      slot_nonzero_next = 1'b0;
      slot_one_next = 1'b0;
      late_base_next = '0;
      late_less_next = '1;
    end else if (pat_pop) begin
      slot_valid_next = 1'b1;
      slot_length_next = pat_length;
      slot_nonzero_next = pat_length != '0;
      slot_one_next = pat_length == 16'd1;
      late_base_next = head_base;
      late_less_next = head_less;
    end else if (slot_take) begin
      slot_valid_next = 1'b0;
    end
  end

  // beat and pattern counts
  always_comb begin
    seen_zero_next = seen_zero_q;
    ended_zero_next = ended_zero_q;
    over_next = over_q;
    if (cfg_load | flush) begin
      seen_zero_next = 1'b1;
      ended_zero_next = 1'b1;
      over_next = 1'b0;
    end else begin
      if (pattern_end) begin
        seen_zero_next = 1'b1;
        over_next = final_pattern_q;
      end else if (beat) begin
        seen_zero_next = 1'b0;
      end

      if (ended_up) begin
        ended_zero_next = 1'b0;
      end else if (ended_down) begin
        ended_zero_next = ended_q == 16'd1;
      end
    end
  end

  // decisions for the next beat
  assign open_next = ~known_next & ended_zero_next & seen_zero_next & slot_valid_next;
  assign range_next = known_next ? remaining_nonzero_next : open_next & slot_nonzero_next;
  assign step_next = range_next & lag_zero_next & ~over_next;
  assign end_next = known_next ? remaining_one_next : slot_one_next;
  assign catch_next = known_next & remaining_nonzero_next & ~lag_zero_next & ~lag_full_next & ~over_next;

  always_comb begin
    if (lag_zero_next) begin
      skip_count_next = known_next ? remaining_next : slot_length_next;
    end else if (catch_next) begin
      skip_count_next = lag_plus_one_next;
    end else begin
      skip_count_next = lag_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_q <= 1'b0;
      remaining_q <= '0;
      remaining_nonzero_q <= 1'b0;
      remaining_one_q <= 1'b0;
      seen_zero_q <= 1'b1;
      ended_zero_q <= 1'b1;
      lag_q <= '0;
      lag_zero_q <= 1'b1;
      over_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_length_q <= '0;
      slot_nonzero_q <= 1'b0;
      slot_one_q <= 1'b0;
      late_base_q <= '0;
      late_less_q <= '1;
      open_q <= 1'b0;
      range_q <= 1'b0;
      step_q <= 1'b0;
      end_q <= 1'b0;
      catch_q <= 1'b0;
      skip_count_q <= '0;
    end else begin
      known_q <= known_next;
      remaining_q <= remaining_next;
      remaining_nonzero_q <= remaining_nonzero_next;
      remaining_one_q <= remaining_one_next;
      seen_zero_q <= seen_zero_next;
      ended_zero_q <= ended_zero_next;
      lag_q <= lag_next;
      lag_zero_q <= lag_zero_next;
      over_q <= over_next;
      slot_valid_q <= slot_valid_next;
      slot_length_q <= slot_length_next;
      slot_nonzero_q <= slot_nonzero_next;
      slot_one_q <= slot_one_next;
      late_base_q <= late_base_next;
      late_less_q <= late_less_next;
      open_q <= open_next;
      range_q <= range_next;
      step_q <= step_next;
      end_q <= end_next;
      catch_q <= catch_next;
      skip_count_q <= skip_count_next;
    end
  end

  assign pattern_next = pattern_q + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= '0;
      seen_plus_one_q <= 17'd1;
      ended_q <= '0;
      pattern_q <= '0;
      final_pattern_q <= 1'b0;
    end else if (cfg_load | flush) begin
      seen_q <= '0;
      seen_plus_one_q <= 17'd1;
      ended_q <= '0;
      pattern_q <= '0;
      final_pattern_q <= cfg_pattern_count == 16'd1;
    end else begin
      if (ended_up) begin
        ended_q <= ended_q + 16'd1;
      end else if (ended_down) begin
        ended_q <= ended_q - 16'd1;
      end

      if (pattern_end) begin
        seen_q <= '0;
        seen_plus_one_q <= 17'd1;
        pattern_q <= pattern_next;
        final_pattern_q <= pattern_next == last_pattern_q;
      end else if (beat && !seen_full) begin
        seen_q <= seen_plus_one_q[15:0];
        seen_plus_one_q <= seen_plus_one_q + 17'd1;
      end
    end
  end

  // compare result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_final_q <= 1'b0;
      stage2_error_q <= 1'b0;
      stage2_fail_q <= '0;
    end else if (flush | cfg_load) begin
      stage2_valid_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_final_q <= 1'b0;
      stage2_error_q <= 1'b0;
      stage2_fail_q <= '0;
    end else begin
      stage2_valid_q <= beat;
      stage2_last_q <= pattern_end;
      stage2_final_q <= pattern_end & final_pattern_q;
      stage2_error_q <= error;
      stage2_fail_q <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      stage2_beat_q <= seen_q;
      stage2_pattern_q <= pattern_q;
    end
  end

  assign fail_vector = stage2_fail_q;
  assign fail_beat = stage2_beat_q;
  assign fail_pattern = stage2_pattern_q;
  assign beat_error = stage2_error_q;

  // pattern result
  assign stage2_any = (stage2_fail_q != '0) | stage2_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_fail_q <= 1'b0;
      result_q <= 1'b0;
      done_q <= 1'b0;
      final_done_q <= 1'b0;
    end else if (flush | cfg_load) begin
      pattern_fail_q <= 1'b0;
      result_q <= 1'b0;
      done_q <= 1'b0;
      final_done_q <= 1'b0;
    end else begin
      done_q <= stage2_last_q;
      final_done_q <= stage2_final_q;
      if (stage2_last_q) begin
        result_q <= pattern_fail_q | stage2_any;
        pattern_fail_q <= 1'b0;
      end else if (stage2_valid_q) begin
        pattern_fail_q <= pattern_fail_q | stage2_any;
      end
    end
  end

  assign test_end = final_done_q;

  // sequencer outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_pattern_done <= 1'b0;
      seq_pattern_fail <= 1'b0;
    end else if (flush | cfg_load) begin
      seq_pattern_done <= 1'b0;
      seq_pattern_fail <= 1'b0;
    end else begin
      seq_pattern_done <= done_q;
      seq_pattern_fail <= done_q & result_q;
    end
  end

  // fail counters, one clock gate per eight chains
  for (genvar group = 0; group < 8; group++) begin : counter_group
    logic group_clk;

    erc_clock_gate counter_gate (
      .clk         (clk),
      .enable      (cfg_load | (stage2_fail_q[8*group +: 8] != '0)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : chain
      localparam int CHAIN = 8 * group + lane;
      logic [15:0] count_q;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= '0;
        end else if (cfg_load) begin
          count_q <= '0;
        end else if (stage2_fail_q[CHAIN] && count_q != 16'hffff) begin
          count_q <= count_q + 16'd1;
        end
      end

      assign counters[16*CHAIN +: 16] = count_q;
    end
  end

endmodule
