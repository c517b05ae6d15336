module erc_fetch (
  input  logic         clk,
  input  logic         rst_n,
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

  typedef enum logic [2:0] {
    CONFIG_HEADER,
    CONFIG_PAYLOAD,
    CONFIG_WAIT,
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
  logic [2:0]   outstanding;
  logic [8:0]   to_boundary;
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
  logic [3:0]   queue_map_error;
  logic [3:0]   queue_clk;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic [127:0] head;
  logic         head_map_error;
  logic         head_valid;
  logic         pop;

  logic [7:0]   head_type;
  logic [23:0]  head_length;
  logic [31:0]  head_field;
  logic [31:0]  parse_left;
  logic [7:0]   packet_left;
  logic [2:0]   packet_tag;
  logic         packet_stream;
  logic [14:0]  packet_map;
  logic [15:0]  pattern_number;
  logic         pattern_seen;
  logic [7:0]   table_lines;
  logic         header_error;
  logic         payload_error;
  logic         header_write;
  logic [2:0]   header_tag;
  logic         end_write;
  logic         write_line;
  logic [2:0]   write_tag;
  logic         parse_error;
  logic         leave_run;

  // read address channel
  assign to_boundary = 9'd256 - {1'b0, request_line[7:0]};

  always_comb begin
    burst_beats = 5'd16;
    if (request_left < 32'd16) begin
      burst_beats = request_left[4:0];
    end
    if (to_boundary < {4'b0, burst_beats}) begin
      burst_beats = to_boundary[4:0];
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
      m_axi_arlen <= {3'b000, burst_beats - 5'd1};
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

  // check the stream line map as the line enters the queue, so the header
  // step reads only a stored flag
  always_comb begin
    beat_map_error = 1'b0;
    for (int line = 0; line < 16; line++) begin
      if (beat_data[32 + line] && beat_data[12:8] <= 5'(line)) begin
        beat_map_error = 1'b1;
      end
    end
  end

  // read skid queue, one clock gate per entry
  for (genvar entry = 0; entry < 4; entry++) begin : slot
    logic [127:0] word;
    logic         map_error;

    erc_clock_gate gate (
      .clk         (clk),
      .enable      (push & (queue_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      word <= beat_data;
      map_error <= beat_map_error;
    end

    assign queue[entry] = word;
    assign queue_map_error[entry] = map_error;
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
  assign head_map_error = queue_map_error[queue_read];
  assign head_valid = (queue_count != '0) & (state == RUN);
  assign head_type = head[7:0];
  assign head_length = head[31:8];
  assign head_field = head[63:32];

  // header checks
  always_comb begin
    header_error = 1'b0;
    header_write = 1'b0;
    header_tag = TAG_PATTERN;
    end_write = 1'b0;
    if ({8'b0, head_length} + 32'd1 >= parse_left && head_type != TYPE_END) begin
      header_error = 1'b1;
    end
    case (head_type)
      TYPE_MASKTABLE: begin
        if (head_length == '0 || head_length > 24'd128 || pattern_seen) begin
          header_error = 1'b1;
        end
        if ({1'b0, table_lines} + {1'b0, head_length[7:0]} > 9'd128) begin
          header_error = 1'b1;
        end
      end
      TYPE_PATTERN: begin
        header_write = 1'b1;
        if (head_length != '0 || head_field[31:16] == '0 || head_field[15:0] != pattern_number) begin
          header_error = 1'b1;
        end
      end
      TYPE_EXPECT,
      TYPE_MASK: begin
        if (head_length == '0 || head_length > 24'd16) begin
          header_error = 1'b1;
        end
      end
      TYPE_STREAM: begin
        if (head_length == '0 || head_length > 24'd16 || head_map_error) begin
          header_error = 1'b1;
        end
      end
      TYPE_END: begin
        header_write = 1'b1;
        header_tag = TAG_END;
        end_write = 1'b1;
        if (head_length != '0 || parse_left != 32'd1) begin
          header_error = 1'b1;
        end
      end
      default: begin
        header_error = 1'b1;
      end
    endcase
  end

  assign payload_error = (head[67:64] != 4'b0000) | (head[111:96] == 16'h0000);

  // parse step at the queue head
  always_comb begin
    pop = 1'b0;
    write_line = 1'b0;
    write_tag = packet_tag;
    parse_error = 1'b0;
    if (head_valid) begin
      case (parse)
        CONFIG_HEADER: begin
          pop = 1'b1;
          if (head_type != TYPE_CONFIG || head_length != 24'd1 || head_field < 32'd3) begin
            parse_error = 1'b1;
          end
        end
        CONFIG_PAYLOAD: begin
          write_line = ~payload_error;
          write_tag = TAG_CONFIG;
          pop = fifo_ready & ~payload_error;
          parse_error = payload_error;
        end
        CONFIG_WAIT: begin
          pop = 1'b0;
        end
        PACKET_HEADER: begin
          write_line = header_write & ~header_error;
          write_tag = header_tag;
          pop = ~header_error & (~header_write | fifo_ready);
          parse_error = header_error;
        end
        default: begin
          write_line = 1'b1;
          pop = fifo_ready;
        end
      endcase
    end
  end

  assign fifo_valid = write_line;
  assign fifo_data = {write_tag, head};

  assign leave_run = parse_error | beat_error | stop | cmp_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse <= CONFIG_HEADER;
      parse_left <= '0;
      packet_left <= '0;
      packet_tag <= '0;
      packet_stream <= 1'b0;
      packet_map <= '0;
      pattern_number <= '0;
      pattern_seen <= 1'b0;
      table_lines <= '0;
      log_line <= '0;
      config_written <= 1'b0;
      config_taken <= 1'b0;
    end else if (start && state == IDLE) begin
      parse <= CONFIG_HEADER;
      pattern_number <= '0;
      pattern_seen <= 1'b0;
      table_lines <= '0;
      config_written <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      if (pop) begin
        parse_left <= parse_left - 32'd1;
      end
      case (parse)
        CONFIG_HEADER: begin
          if (pop) begin
            parse <= CONFIG_PAYLOAD;
            parse_left <= head_field - 32'd1;
          end
        end
        CONFIG_PAYLOAD: begin
          if (pop) begin
            parse <= CONFIG_WAIT;
            log_line <= head[95:68];
            config_written <= 1'b1;
          end
        end
        // configuration taken before any abort
        CONFIG_WAIT: begin
          if (fifo_empty) begin
            parse <= PACKET_HEADER;
            config_taken <= 1'b1;
          end
        end
        PACKET_HEADER: begin
          if (pop) begin
            if (head_type == TYPE_PATTERN) begin
              pattern_number <= pattern_number + 16'd1;
              pattern_seen <= 1'b1;
            end
            if (!header_write) begin
              parse <= PACKET_PAYLOAD;
              packet_left <= head_length[7:0];
              packet_tag <= head_type[2:0];
              packet_stream <= 1'b0;
            end
            // line map, bit 0 tags the first payload line
            if (head_type == TYPE_STREAM) begin
              packet_tag <= head_field[0] ? TAG_MASK : TAG_EXPECT;
              packet_stream <= 1'b1;
              packet_map <= head_field[15:1];
            end
            if (head_type == TYPE_MASKTABLE) begin
              table_lines <= table_lines + head_length[7:0];
            end
          end
        end
        default: begin
          if (pop) begin
            packet_left <= packet_left - 8'd1;
            if (packet_stream) begin
              packet_tag <= packet_map[0] ? TAG_MASK : TAG_EXPECT;
              packet_map <= {1'b0, packet_map[14:1]};
            end
            if (packet_left == 8'd1) begin
              parse <= PACKET_HEADER;
            end
          end
        end
      endcase
    end
  end

  // request progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_line <= '0;
      request_left <= '0;
    end else if (start && state == IDLE) begin
      request_line <= start_line;
      request_left <= 32'd1;
    end else if (issue) begin
      request_line <= request_line + {23'b0, burst_beats};
      request_left <= request_left - {27'b0, burst_beats};
    end else if (parse == CONFIG_HEADER && pop && !parse_error) begin
      request_left <= head_field - 32'd1;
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
          end else if (parse == PACKET_HEADER && end_write && pop) begin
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

endmodule
