module erc_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         log_rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [27:0]  start_line,
  input  logic         stop,
  input  logic         cmp_reset,
  output logic         busy,
  output logic         error,
  output logic         config_written,
  output logic         config_taken,
  output logic [27:0]  log_line,
  output logic         log_held,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         fifo_valid,
  input  logic         fifo_ready,
  input  logic         fifo_empty,
  output logic [130:0] fifo_data
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    CONFIG_HEADER,
    CONFIG_PAYLOAD,
    PACKET_HEADER,
    PACKET_PAYLOAD
  } parse_t;

  localparam logic [7:0] TYPE_CONFIG = 8'd1;
  localparam logic [7:0] TYPE_MASKTABLE = 8'd2;
  localparam logic [7:0] TYPE_PATTERN = 8'd3;
  localparam logic [7:0] TYPE_EXPECT = 8'd4;
  localparam logic [7:0] TYPE_MASK = 8'd5;
  localparam logic [7:0] TYPE_END = 8'd6;
  localparam logic [7:0] TYPE_STREAM = 8'd7;

  localparam logic [2:0] TAG_CONFIG = 3'd1;
  localparam logic [2:0] TAG_PATTERN = 3'd3;
  localparam logic [2:0] TAG_EXPECT = 3'd4;
  localparam logic [2:0] TAG_MASK = 3'd5;
  localparam logic [2:0] TAG_END = 3'd6;

  state_t       state;
  parse_t       parse;

  logic [27:0]  request_line;
  logic [31:0]  request_left;
  logic [8:0]   line_sum;
  logic         line_carry;
  logic [8:0]   left_difference;
  logic         left_borrow;
  logic         left_high_zero;
  logic         plan_small;
  logic [4:0]   plan_low;
  logic [2:0]   outstanding;
  logic [8:0]   to_boundary;
  logic [4:0]   burst_plan;
  logic [4:0]   burst_beats;
  logic         issue;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic         beat_error;
  logic         beat_map_error;
  logic         push;

  logic [127:0] queue [4];
  logic [3:0]   queue_error;
  logic [3:0]   queue_forward;
  logic [3:0]   queue_first;
  logic [2:0]   queue_tag [4];
  logic [3:0]   queue_clk;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic [127:0] head;
  logic         head_error;
  logic         head_forward;
  logic         head_first;
  logic [2:0]   head_tag;
  logic         head_valid;
  logic         pop;

  logic [7:0]   line_type;
  logic [23:0]  line_length;
  logic [31:0]  line_field;
  logic [31:0]  lines_after;
  logic [23:0]  lines_high_less;
  logic         lines_few;
  logic         lines_few_next;
  logic         length_over;
  logic [31:0]  config_length;
  logic [7:0]   config_low;
  logic         config_small;
  logic [7:0]   lines_step;
  logic [7:0]   packet_left;
  logic [2:0]   packet_tag;
  logic         packet_stream;
  logic [14:0]  packet_map;
  logic [15:0]  pattern_number;
  logic         pattern_seen;
  logic [7:0]   table_room;
  logic         header_error;
  logic         header_write;
  logic [2:0]   header_tag;
  logic         payload_error;
  logic         line_error;
  logic         line_forward;
  logic [2:0]   line_tag;

  logic         config_wait;
  logic         config_load;
  logic         config_forward;
  logic         config_store;
  logic [27:0]  config_line;
  logic         parse_error;
  logic         leave_run;

  // read address channel
  // the burst length is planned a cycle ahead from the registered count and
  // address. an issue is never followed by another in the next cycle, since
  // arvalid is then high, so the plan is always current when it is used. the
  // upper parts of the count and address take their carry a cycle late for
  // the same reason
  assign plan_small = config_load ? config_small : (left_high_zero & (request_left[7:4] == 4'b0));
  assign plan_low = config_load ? config_low[4:0] : request_left[4:0];
  assign to_boundary = 9'd256 - {1'b0, request_line[7:0]};

  always_comb begin
    burst_beats = 5'd16;
    if (plan_small) begin
      burst_beats = plan_low;
    end
    if (to_boundary < {4'b0, burst_beats}) begin
      burst_beats = to_boundary[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_plan <= '0;
    end else if (start && state == IDLE) begin
      burst_plan <= 5'd1;
    end else begin
      burst_plan <= burst_beats;
    end
  end

  assign issue = (state == RUN) & ~m_axi_arvalid & (outstanding != 3'd4) & (request_left != '0) & ~leave_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr <= '0;
      m_axi_arlen <= '0;
    end else if (issue) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr <= {request_line, 4'b0000};
      m_axi_arlen <= {3'b000, burst_plan - 5'd1};
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;

  // bursts issued and not yet ended by their last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'b00, issue} - {2'b00, beat_valid & beat_last};
    end
  end

  // read data input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  assign beat_error = beat_valid & (beat_resp != 2'b00) & (state == RUN);
  assign push = beat_valid & (state == RUN) & ~beat_error;

  // line decode
  // every line is checked as it enters the queue, against the parse position
  // it will have at the head, so the head step reads only stored flags
  assign line_type = beat_data[7:0];
  assign line_length = beat_data[31:8];
  assign line_field = beat_data[63:32];

  always_comb begin
    beat_map_error = 1'b0;
    for (int line = 0; line < 16; line++) begin
      if (beat_data[32 + line] && beat_data[12:8] <= 5'(line)) begin
        beat_map_error = 1'b1;
      end
    end
  end

  // a length of 256 or more fails every type's own check, so the program
  // length is compared on the low byte only
  assign length_over = (line_length[23:8] != '0) | (lines_few & (line_length[7:0] >= lines_after[7:0]));

  // header checks
  always_comb begin
    header_error = 1'b0;
    header_write = 1'b0;
    header_tag = TAG_PATTERN;
    if (length_over && line_type != TYPE_END) begin
      header_error = 1'b1;
    end
    case (line_type)
      TYPE_MASKTABLE: begin
        if (line_length == '0 || line_length > 24'd128 || pattern_seen) begin
          header_error = 1'b1;
        end
        if (line_length[7:0] > table_room) begin
          header_error = 1'b1;
        end
      end
      TYPE_PATTERN: begin
        header_write = 1'b1;
        if (line_length != '0 || line_field[31:16] == '0 || line_field[15:0] != pattern_number) begin
          header_error = 1'b1;
        end
      end
      TYPE_EXPECT,
      TYPE_MASK: begin
        if (line_length == '0 || line_length > 24'd16) begin
          header_error = 1'b1;
        end
      end
      TYPE_STREAM: begin
        if (line_length == '0 || line_length > 24'd16 || beat_map_error) begin
          header_error = 1'b1;
        end
      end
      TYPE_END: begin
        header_write = 1'b1;
        header_tag = TAG_END;
        if (line_length != '0 || !lines_few || lines_after[7:0] != '0) begin
          header_error = 1'b1;
        end
      end
      default: begin
        header_error = 1'b1;
      end
    endcase
  end

  assign payload_error = (beat_data[67:64] != 4'b0000) | (beat_data[111:96] == 16'h0000);

  always_comb begin
    line_error = 1'b0;
    line_forward = 1'b1;
    line_tag = packet_tag;
    case (parse)
      CONFIG_HEADER: begin
        line_forward = 1'b0;
        if (line_type != TYPE_CONFIG || line_length != 24'd1 || line_field < 32'd3) begin
          line_error = 1'b1;
        end
      end
      CONFIG_PAYLOAD: begin
        line_error = payload_error;
        line_tag = TAG_CONFIG;
      end
      PACKET_HEADER: begin
        line_error = header_error;
        line_forward = header_write;
        line_tag = header_tag;
      end
      default: begin
      end
    endcase
  end

  // parse position of the next line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse <= CONFIG_HEADER;
      lines_after <= '0;
      config_length <= '0;
      config_low <= '0;
      config_small <= 1'b0;
      packet_left <= '0;
      packet_tag <= '0;
      packet_stream <= 1'b0;
      packet_map <= '0;
      pattern_number <= '0;
      pattern_seen <= 1'b0;
      table_room <= 8'd128;
    end else if (start && state == IDLE) begin
      parse <= CONFIG_HEADER;
      pattern_number <= '0;
      pattern_seen <= 1'b0;
      table_room <= 8'd128;
    end else if (push) begin
      lines_after[7:0] <= lines_after[7:0] - lines_step;
      if (lines_after[7:0] < lines_step) begin
        lines_after[31:8] <= lines_high_less;
      end
      case (parse)
        CONFIG_HEADER: begin
          parse <= CONFIG_PAYLOAD;
          lines_after <= line_field;
          config_length <= line_field;
          config_low <= line_field[7:0] - 8'd1;
          config_small <= (line_field[31:8] == '0) & (line_field[7:0] - 8'd1 < 8'd16);
        end
        CONFIG_PAYLOAD: begin
          parse <= PACKET_HEADER;
        end
        PACKET_HEADER: begin
          if (line_type == TYPE_PATTERN) begin
            pattern_number <= pattern_number + 16'd1;
            pattern_seen <= 1'b1;
          end
          if (!header_write) begin
            parse <= PACKET_PAYLOAD;
            packet_left <= line_length[7:0];
            packet_tag <= line_type[2:0];
            packet_stream <= 1'b0;
          end
          // line map, bit 0 tags the first payload line
          if (line_type == TYPE_STREAM) begin
            packet_tag <= line_field[0] ? TAG_MASK : TAG_EXPECT;
            packet_stream <= 1'b1;
            packet_map <= line_field[15:1];
          end
          if (line_type == TYPE_MASKTABLE) begin
            table_room <= table_room - line_length[7:0];
          end
        end
        default: begin
          packet_left <= packet_left - 8'd1;
          if (packet_stream) begin
            packet_tag <= packet_map[0] ? TAG_MASK : TAG_EXPECT;
            packet_map <= {1'b0, packet_map[14:1]};
          end
          if (packet_left == 8'd1) begin
            parse <= PACKET_HEADER;
          end
        end
      endcase
    end
  end

  // lines after the next one, taken from the program length on the CONFIG
  // payload. the upper part moves once in 256 lines, and after its load from
  // the CONFIG header no line arrives for several cycles
  assign lines_step = (parse == CONFIG_PAYLOAD) ? 8'd3 : 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_high_less <= '0;
    end else begin
      lines_high_less <= lines_after[31:8] - 24'd1;
    end
  end

  // upper part zero, kept as a flag of its own
  always_comb begin
    lines_few_next = lines_few;
    if (push) begin
      if (parse == CONFIG_HEADER) begin
        lines_few_next = (line_field[31:8] == '0);
      end else if (lines_after[7:0] < lines_step) begin
        lines_few_next = (lines_high_less == '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_few <= 1'b1;
    end else begin
      lines_few <= lines_few_next;
    end
  end

  // read skid queue, one clock gate per entry
  for (genvar entry = 0; entry < 4; entry++) begin : slot
    logic [127:0] word;
    logic         malformed;
    logic         forward;
    logic         first;
    logic [2:0]   tag;

    erc_clock_gate gate (
      .clk         (clk),
      .enable      (push & (queue_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      word <= beat_data;
      malformed <= line_error;
      forward <= line_forward;
      first <= (parse == CONFIG_HEADER);
      tag <= line_tag;
    end

    assign queue[entry] = word;
    assign queue_error[entry] = malformed;
    assign queue_forward[entry] = forward;
    assign queue_first[entry] = first;
    assign queue_tag[entry] = tag;
  end

  assign queue_count_next = (state != RUN) ? 3'd0 : queue_count + {2'b00, push} - {2'b00, pop};

  // rready is registered and may let one more beat in, so it stays high
  // only while at most two lines wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      m_axi_rready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (state != RUN) begin
        queue_write <= '0;
        queue_read <= '0;
      end else begin
        queue_write <= queue_write + {1'b0, push};
        queue_read <= queue_read + {1'b0, pop};
      end
      if (state == DRAIN) begin
        m_axi_rready <= 1'b1;
      end else if (state == RUN) begin
        m_axi_rready <= (queue_count_next + {2'b00, m_axi_rready}) <= 3'd2;
      end else begin
        m_axi_rready <= 1'b0;
      end
    end
  end

  assign head = queue[queue_read];
  assign head_error = queue_error[queue_read];
  assign head_forward = queue_forward[queue_read];
  assign head_first = queue_first[queue_read];
  assign head_tag = queue_tag[queue_read];
  assign head_valid = (queue_count != '0) & (state == RUN) & ~config_wait;

  // head step, a malformed CONFIG header is taken and every other
  // malformed line stays
  always_comb begin
    pop = 1'b0;
    fifo_valid = 1'b0;
    parse_error = 1'b0;
    if (head_valid) begin
      if (head_error) begin
        pop = head_first;
        parse_error = 1'b1;
      end else if (head_forward) begin
        fifo_valid = 1'b1;
        pop = fifo_ready;
      end else begin
        pop = 1'b1;
      end
    end
  end

  assign fifo_data = {head_tag, head};

  // a CONFIG header is never forwarded, so it is popped without fifo_ready.
  // config_load is built from the queue flags alone to keep the program
  // FIFO's write_ready out of the burst plan
  assign config_load = head_valid & head_first & ~head_error;

  assign leave_run = parse_error | beat_error | stop | cmp_reset;

  // configuration taken before any abort
  assign config_forward = pop & fifo_valid & (head_tag == TAG_CONFIG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_wait <= 1'b0;
      config_written <= 1'b0;
      config_taken <= 1'b0;
    end else if (start && state == IDLE) begin
      config_wait <= 1'b0;
      config_written <= 1'b0;
      config_taken <= 1'b0;
    end else if (config_wait) begin
      if (fifo_empty) begin
        config_wait <= 1'b0;
        config_taken <= 1'b1;
      end
    end else if (config_forward) begin
      config_wait <= 1'b1;
      config_written <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_store <= 1'b0;
    end else begin
      config_store <= config_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (config_forward) begin
      config_line <= head[95:68];
    end
  end

  // log address for the dump
  // loaded at the edge that writes the CONFIG payload into the program FIFO.
  // a compare reset clears it with the log, and a fabric reset alone keeps
  // it, since the log is kept too
  always_ff @(posedge clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      log_line <= '0;
      log_held <= 1'b0;
    end else if (config_store) begin
      log_line <= config_line;
      log_held <= 1'b1;
    end
  end

  // request progress
  assign line_sum = {1'b0, request_line[7:0]} + {4'b0, burst_plan};
  assign left_difference = {1'b0, request_left[7:0]} - {4'b0, burst_plan};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_line <= '0;
      request_left <= '0;
      line_carry <= 1'b0;
      left_borrow <= 1'b0;
      left_high_zero <= 1'b1;
    end else if (start && state == IDLE) begin
      request_line <= start_line;
      request_left <= 32'd1;
      line_carry <= 1'b0;
      left_borrow <= 1'b0;
      left_high_zero <= 1'b1;
    end else begin
      line_carry <= 1'b0;
      left_borrow <= 1'b0;
      if (line_carry) begin
        request_line[27:8] <= request_line[27:8] + 20'd1;
      end
      if (left_borrow) begin
        request_left[31:8] <= request_left[31:8] - 24'd1;
      end
      if (issue) begin
        request_line[7:0] <= line_sum[7:0];
        request_left[7:0] <= left_difference[7:0];
        line_carry <= line_sum[8];
        left_borrow <= left_difference[8];
        if (left_difference[8]) begin
          left_high_zero <= left_borrow ? (request_left[31:8] == 24'd2) : (request_left[31:8] == 24'd1);
        end
      end else if (config_load) begin
        request_left <= {config_length[31:8], config_low};
        left_borrow <= (config_length[7:0] == '0);
        left_high_zero <= (config_length[7:0] == '0) ? (config_length[31:8] == 24'd1) : (config_length[31:8] == '0);
      end
    end
  end

  // fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      error <= 1'b0;
    end else begin
      error <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (leave_run) begin
            state <= DRAIN;
            error <= (parse_error | beat_error) & ~stop & ~cmp_reset;
          end else if (pop && fifo_valid && head_tag == TAG_END) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (outstanding == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // timing invariants
  // the burst plan and the upper address and count parts lag an issue by a cycle
  issue_spacing: assert property (@(posedge clk) disable iff (!rst_n) issue |=> !issue);

  // lines_high_less lags the load of lines_after from the CONFIG header
  config_spacing: assert property (@(posedge clk) disable iff (!rst_n) push && parse == CONFIG_HEADER |=> !push);

  // config_load implies a pop
  config_pop: assert property (@(posedge clk) disable iff (!rst_n) config_load |-> pop && !fifo_valid);

  // left_high_zero follows the upper part after its pending borrow
  high_flag: assert property (@(posedge clk) disable iff (!rst_n) left_high_zero == ((request_left[31:8] - 24'(left_borrow)) == '0));

  // lines_few follows the upper part
  few_flag: assert property (@(posedge clk) disable iff (!rst_n) lines_few == (lines_after[31:8] == '0));

  // the skid queue holds four lines
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> queue_count != 3'd4);

endmodule
