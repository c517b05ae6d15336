module erc_dump_reader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          dump_event,
  input  logic          fab_reset,
  input  logic [1023:0] counters,
  input  logic [9:0]    record_count,
  output logic          read_enable,
  output logic [8:0]    read_address,
  input  logic [95:0]   read_data,
  output logic [127:0]  dump_line,
  output logic          dump_valid,
  input  logic          dump_ready
);

  typedef enum logic [2:0] {
    IDLE,
    COUNTERS,
    READ,
    WAIT,
    RECORDS
  } state_t;

  state_t       state_q;
  logic [2:0]   line_q;
  logic [6:0]   group_q;
  logic [1:0]   slot_q;

  logic         request_valid_q;
  logic [1:0]   request_slot_q;
  logic         request_written_q;
  logic         access_valid_q;
  logic [1:0]   access_slot_q;
  logic         access_written_q;

  logic [3:0]   slot_enable;
  logic [383:0] group_records;

  logic         written;
  logic         source_valid;
  logic         source_taken;
  logic [127:0] line_source;
  logic         line_clk;

  // record reads, four per group
  assign written = {1'b0, group_q, slot_q} < record_count;
  assign read_enable = (state_q == READ) & written;
  assign read_address = {group_q, slot_q};

  // the tag follows a read through the pin registers of the log and the
  // macro, so its data is captured on the third edge after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_slot_q <= '0;
      request_written_q <= 1'b0;
      access_valid_q <= 1'b0;
      access_slot_q <= '0;
      access_written_q <= 1'b0;
    end else if (fab_reset) begin
      request_valid_q <= 1'b0;
      access_valid_q <= 1'b0;
    end else begin
      request_valid_q <= state_q == READ;
      request_slot_q <= slot_q;
      request_written_q <= written;
      access_valid_q <= request_valid_q;
      access_slot_q <= request_slot_q;
      access_written_q <= request_written_q;
    end
  end

  // unwritten rows read as zero
  assign slot_enable = {4{access_valid_q}} & (4'b0001 << access_slot_q);

  for (genvar slot = 0; slot < 4; slot++) begin : record_slot
    localparam int BASE = 96 * slot;
    logic        slot_clk;
    logic [95:0] record_q;

    erc_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record_q <= access_written_q ? read_data : 96'd0;
    end

    assign group_records[BASE +: 96] = record_q;
  end

  // line register
  assign source_valid = (state_q == COUNTERS) | (state_q == RECORDS);
  assign source_taken = source_valid & (~dump_valid | dump_ready);

  always_comb begin
    if (state_q == COUNTERS) begin
      line_source = counters[128*line_q +: 128];
    end else begin
      line_source = group_records[128*line_q[1:0] +: 128];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (fab_reset) begin
      dump_valid <= 1'b0;
    end else if (~dump_valid | dump_ready) begin
      dump_valid <= source_valid;
    end
  end

  erc_clock_gate line_gate (
    .clk         (clk),
    .enable      (source_taken),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    dump_line <= line_source;
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      line_q <= '0;
      group_q <= '0;
      slot_q <= '0;
    end else if (fab_reset) begin
      state_q <= IDLE;
      line_q <= '0;
      group_q <= '0;
      slot_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (dump_event) begin
            state_q <= COUNTERS;
          end
          line_q <= '0;
          group_q <= '0;
          slot_q <= '0;
        end

        COUNTERS: begin
          if (source_taken) begin
            line_q <= line_q + 3'd1;
            if (line_q == 3'd7) begin
              state_q <= READ;
            end
          end
        end

        READ: begin
          slot_q <= slot_q + 2'd1;
          if (slot_q == 2'd3) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (access_valid_q && !request_valid_q) begin
            state_q <= RECORDS;
            line_q <= '0;
          end
        end

        RECORDS: begin
          if (source_taken) begin
            line_q <= line_q + 3'd1;
            if (line_q == 3'd2) begin
              line_q <= '0;
              group_q <= group_q + 7'd1;
              if (group_q == 7'd127) begin
                state_q <= IDLE;
              end else begin
                state_q <= READ;
              end
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
