module erc_dump_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [27:0]  start_line,
  input  logic         cmp_reset,
  output logic         busy,
  output logic         error,

  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_take,

  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    DATA,
    DISCARD,
    FINISH
  } state_t;

  localparam logic [8:0] DUMP_LINES = 9'd392;

  state_t       state;
  logic [27:0]  line;
  logic [8:0]   lines_left;
  logic [4:0]   beats_left;
  logic [8:0]   to_boundary;
  logic [4:0]   burst_beats;
  logic [4:0]   burst_plan;
  logic [8:0]   start_boundary;
  logic [8:0]   line_sum;
  logic         line_carry;
  logic [5:0]   responses_due;
  logic         failed;
  logic         lost;
  logic         issue;

  logic         response_valid;
  logic [1:0]   response;

  logic         beat_push;
  logic         beat_fill;
  logic         beat_ready;
  logic         beat_strobe;
  logic         beat_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_strobe;
  logic         skid_last;
  logic         wstrb_bit;

  // burst length
  // planned a cycle ahead, which holds because a burst's data phase always
  // lies between two issues. a dump's first burst is planned from the start
  // address
  assign to_boundary = 9'd256 - {1'b0, line[7:0]};
  assign start_boundary = 9'd256 - {1'b0, start_line[7:0]};

  always_comb begin
    burst_beats = 5'd16;
    if (lines_left < 9'd16) begin
      burst_beats = lines_left[4:0];
    end
    if (to_boundary < {4'b0, burst_beats}) begin
      burst_beats = to_boundary[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_plan <= '0;
    end else if (state == IDLE) begin
      burst_plan <= (start_boundary < 9'd16) ? start_boundary[4:0] : 5'd16;
    end else begin
      burst_plan <= burst_beats;
    end
  end

  assign issue = (state == ADDRESS) & (lines_left != '0) & ~failed & ~lost & ~m_axi_awvalid;

  // write address channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_awaddr <= '0;
      m_axi_awlen <= '0;
    end else if (issue) begin
      m_axi_awvalid <= 1'b1;
      m_axi_awaddr <= {line, 4'b0000};
      m_axi_awlen <= {3'b000, burst_plan - 5'd1};
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;

  // write data beats
  always_comb begin
    beat_push = 1'b0;
    fifo_take = 1'b0;
    if (state == DATA && beat_ready) begin
      if (lost) begin
        beat_push = 1'b1;
      end else if (fifo_valid) begin
        beat_push = 1'b1;
        fifo_take = 1'b1;
      end
    end else if (state == DISCARD && !lost) begin
      fifo_take = fifo_valid;
    end
  end

  assign beat_strobe = ~lost;
  assign beat_last = (beats_left == 5'd1);

  // only a beat that takes a full FIFO entry loads its line, since the
  // compare side may be writing any other entry. a lost beat keeps the old
  // data
  assign beat_fill = beat_push & fifo_take;

  // skid buffer behind the output register
  assign beat_ready = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!m_axi_wvalid || m_axi_wready) begin
      m_axi_wvalid <= skid_valid | beat_push;
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_wvalid || m_axi_wready) begin
      if (skid_valid) begin
        m_axi_wdata <= skid_data;
        wstrb_bit <= skid_strobe;
        m_axi_wlast <= skid_last;
      end else begin
        if (beat_fill) begin
          m_axi_wdata <= fifo_data;
        end
        wstrb_bit <= beat_strobe;
        m_axi_wlast <= beat_last;
      end
    end
    if (beat_push) begin
      skid_strobe <= beat_strobe;
      skid_last <= beat_last;
    end
    if (beat_fill) begin
      skid_data <= fifo_data;
    end
  end

  assign m_axi_wstrb = {16{wstrb_bit}};

  // write responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      response_valid <= m_axi_bvalid & m_axi_bready;
      m_axi_bready <= (state != IDLE) | start;
    end
  end

  always_ff @(posedge clk) begin
    response <= m_axi_bresp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responses_due <= '0;
    end else begin
      responses_due <= responses_due + {5'b0, issue} - {5'b0, response_valid};
    end
  end

  // dump sequence
  // a burst never crosses 256 lines, so only its last burst before the
  // boundary carries into the upper address, which follows a cycle later
  assign line_sum = {1'b0, line[7:0]} + {4'b0, burst_plan};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      line <= '0;
      lines_left <= '0;
      beats_left <= '0;
      failed <= 1'b0;
      lost <= 1'b0;
      line_carry <= 1'b0;
    end else begin
      line_carry <= 1'b0;
      if (line_carry) begin
        line[27:8] <= line[27:8] + 20'd1;
      end
      if (response_valid && response != 2'b00) begin
        failed <= 1'b1;
      end
      if (cmp_reset && state != IDLE) begin
        lost <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= ADDRESS;
            line <= start_line;
            lines_left <= DUMP_LINES;
            failed <= 1'b0;
            lost <= 1'b0;
          end
        end
        ADDRESS: begin
          if (issue) begin
            state <= DATA;
            line[7:0] <= line_sum[7:0];
            line_carry <= line_sum[8];
            lines_left <= lines_left - {4'b0, burst_plan};
            beats_left <= burst_plan;
          end else if (lines_left == '0 || lost) begin
            state <= FINISH;
          end else if (failed) begin
            state <= DISCARD;
          end
        end
        DATA: begin
          if (beat_push) begin
            beats_left <= beats_left - 5'd1;
            if (beat_last) begin
              state <= ADDRESS;
            end
          end
        end
        // drop lines after an error response
        DISCARD: begin
          if (fifo_take) begin
            lines_left <= lines_left - 9'd1;
          end
          if (lost || (fifo_take && lines_left == 9'd1)) begin
            state <= FINISH;
          end
        end
        default: begin
          if (responses_due == '0 && !m_axi_wvalid && !skid_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign error = failed | lost;

endmodule
