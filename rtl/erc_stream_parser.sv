module erc_stream_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   prog_valid,
  input  logic [2:0]   prog_tag0,
  input  logic [2:0]   prog_tag1,
  input  logic [63:0]  config_enables,
  input  logic [15:0]  config_pattern_count,
  output logic [1:0]   prog_take,
  input  logic         stream_clear,
  output logic         clear,
  output logic         cfg_load,
  output logic [63:0]  cfg_enables,
  output logic [15:0]  cfg_pattern_count,
  output logic         parser_stalled,
  output logic         parser_end,
  input  logic         table_room,
  output logic         table_push,
  input  logic [1:0]   pattern_room,
  output logic [1:0]   pattern_push,
  output logic         pattern_select_line1,
  input  logic         expect_room,
  input  logic [1:0]   expect_drop_ok,
  input  logic         expect_full,
  output logic         expect_store,
  output logic         expect_select_line1,
  output logic [1:0]   expect_drop,
  input  logic [1:0]   codeword_room,
  output logic [1:0]   codeword_push,
  output logic         codeword_select_line1
);

  localparam logic [2:0] TAG_CONFIG = 3'd1;
  localparam logic [2:0] TAG_MASK_TABLE = 3'd2;
  localparam logic [2:0] TAG_PATTERN = 3'd3;
  localparam logic [2:0] TAG_EXPECT = 3'd4;
  localparam logic [2:0] TAG_MASK = 3'd5;
  localparam logic [2:0] TAG_END = 3'd6;

  logic loaded;
  logic ended;
  logic ended_written;
  logic routing;
  logic routing1;
  logic accept0;
  logic accept1;
  logic take0;
  logic take1;
  logic config_take;
  logic drop0;
  logic drop1;
  logic full0;

  // lines reach their destinations only between CONFIG and END; any other
  // line is taken and dropped
  assign routing = loaded && !ended;
  assign routing1 = routing && prog_tag0 != TAG_END;

  // line 0
  always_comb begin
    accept0 = 1'b1;
    full0 = 1'b0;
    if (routing) begin
      case (prog_tag0)
        TAG_MASK_TABLE: begin
          accept0 = table_room;
        end
        TAG_PATTERN: begin
          accept0 = pattern_room[0];
          full0 = !pattern_room[0];
        end
        TAG_EXPECT: begin
          accept0 = expect_drop_ok[0] || expect_room;
          full0 = expect_full;
        end
        TAG_MASK: begin
          accept0 = codeword_room[0];
          full0 = !codeword_room[0];
        end
        default: begin
          accept0 = 1'b1;
        end
      endcase
    end
  end

  assign take0 = prog_valid[0] && accept0 && !stream_clear;
  assign drop0 = expect_drop_ok[0];

  // line 1
  // CONFIG is taken only as the first line of a cycle, because it clears
  // every queue at the end of that cycle
  always_comb begin
    accept1 = 1'b1;
    drop1 = expect_drop_ok[0];
    if (prog_tag0 == TAG_CONFIG || prog_tag1 == TAG_CONFIG) begin
      accept1 = 1'b0;
    end else if (routing1) begin
      case (prog_tag1)
        // a table line is taken only as line 0, so the table push, which
        // holds off the group parser, depends on registers alone
        TAG_MASK_TABLE: begin
          accept1 = 1'b0;
        end
        TAG_PATTERN: begin
          accept1 = (prog_tag0 == TAG_PATTERN) ? pattern_room[1] : pattern_room[0];
        end
        // a live line beside a dropped one waits a cycle, because the
        // prefetch adds a drop to its write address one cycle late
        TAG_EXPECT: begin
          if (prog_tag0 == TAG_EXPECT) begin
            drop1 = expect_drop_ok[1];
            accept1 = drop0 && expect_drop_ok[1];
          end else begin
            accept1 = expect_drop_ok[0] || expect_room;
          end
        end
        TAG_MASK: begin
          accept1 = (prog_tag0 == TAG_MASK) ? codeword_room[1] : codeword_room[0];
        end
        default: begin
          accept1 = 1'b1;
        end
      endcase
    end
  end

  assign take1 = take0 && prog_valid[1] && accept1;
  assign prog_take = {take1, take0 && !take1};

  // destinations
  // CONFIG and table lines are always accepted as line 0
  assign config_take = prog_valid[0] && prog_tag0 == TAG_CONFIG && !stream_clear;
  assign clear = stream_clear || config_take;

  assign table_push = prog_valid[0] && routing && prog_tag0 == TAG_MASK_TABLE && table_room && !stream_clear;

  assign pattern_push = 2'(take0 && routing && prog_tag0 == TAG_PATTERN) + 2'(take1 && routing1 && prog_tag1 == TAG_PATTERN);
  assign pattern_select_line1 = prog_tag0 != TAG_PATTERN;

  assign codeword_push = 2'(take0 && routing && prog_tag0 == TAG_MASK) + 2'(take1 && routing1 && prog_tag1 == TAG_MASK);
  assign codeword_select_line1 = prog_tag0 != TAG_MASK;

  assign expect_store = (take0 && routing && prog_tag0 == TAG_EXPECT && !drop0) || (take1 && routing1 && prog_tag1 == TAG_EXPECT && !drop1);
  assign expect_select_line1 = !(prog_tag0 == TAG_EXPECT && !drop0);
  assign expect_drop = 2'(take0 && routing && prog_tag0 == TAG_EXPECT && drop0) + 2'(take1 && routing1 && prog_tag1 == TAG_EXPECT && drop1);

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      ended <= 1'b0;
      ended_written <= 1'b0;
      cfg_load <= 1'b0;
      parser_stalled <= 1'b0;
      cfg_enables <= '0;
      cfg_pattern_count <= '0;
    end else begin
      cfg_load <= config_take;
      parser_stalled <= routing && prog_valid[0] && !take0 && full0 && !stream_clear;
      if (config_take) begin
        cfg_enables <= config_enables;
        cfg_pattern_count <= config_pattern_count;
      end
      if (stream_clear) begin
        loaded <= 1'b0;
      end else if (config_take) begin
        loaded <= 1'b1;
      end
      ended_written <= ended && !clear;
      if (clear) begin
        ended <= 1'b0;
      end else if ((take0 && routing && prog_tag0 == TAG_END) || (take1 && routing1 && prog_tag1 == TAG_END)) begin
        ended <= 1'b1;
      end
    end
  end

  // the codeword queue writes a line one cycle after its push, so the end
  // of the stream is reported one cycle after the END line is taken: the
  // group parser then sees every codeword of the stream once it sees the
  // end, as does the ready flag
  assign parser_end = ended_written;

endmodule
