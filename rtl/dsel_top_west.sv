// West input register with the region lookup and the stream checks.
module dsel_top_west
  import dsel_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  // pixel pins
  input  logic                         pix_valid,
  input  logic                         pix_line,
  input  logic                         pix_swath,
  input  logic [LANES*WORD_BITS-1:0]   pix_data,
  // row buffers
  input  logic [511:0]                 row0_regions,
  input  logic [511:0]                 current_regions,
  input  logic [511:0]                 next_regions,
  input  logic                         row0_ready,
  output logic                         load_from_row0,
  output logic                         load_from_next,
  output logic                         fetch_start,
  output logic [6:0]                   fetch_row,
  // lanes
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0]             lane_line,
  output logic [LANES-1:0]             lane_swath,
  output logic [LANES*WORD_BITS-1:0]   lane_data,
  output logic [LANES*REGION_BITS-1:0] lane_region,
  // status and errors
  output logic                         stream_enabled,
  output logic                         stream_error,
  output logic                         too_long,
  output logic                         row0_not_ready
);

  localparam int LANE_REGION_BITS = LINE_WORDS * REGION_BITS;   // one tile row of a lane
  localparam int WORD_INDEX_BITS = $clog2(LINE_WORDS);
  localparam int LINE_INDEX_BITS = $clog2(MAX_LINES);
  localparam int TILE_LINE_BITS = 3;                              // eight lines a tile row
  localparam int TILE_ROW_BITS = LINE_INDEX_BITS - TILE_LINE_BITS;
  localparam logic [TILE_ROW_BITS-1:0] LAST_TILE_ROW = '1;

  // STREAM STATE
  logic                       accept;
  logic                       accept_enabled;
  logic                       line_start;
  logic                       previous_accepted;
  logic                       previous_first_word;  // the last word accepted began a line
  logic [WORD_INDEX_BITS-1:0] next_word;            // index of a word that continues the line
  logic [WORD_INDEX_BITS-1:0] following_word;
  logic [LINE_INDEX_BITS-1:0] line_index;           // line of the last word, held at the last line
  logic                       last_line;
  logic [TILE_ROW_BITS-1:0]   tile_row;
  logic                       row_boundary;         // a new line would begin a tile row

  // REGION LOOKUP
  logic [511:0]                 source_regions;
  logic [LANES*REGION_BITS-1:0] swath_region;
  logic [LANES*REGION_BITS-1:0] line_region;
  logic [LANES*REGION_BITS-1:0] second_region;
  logic [LANES*REGION_BITS-1:0] following_region;
  logic [LANES*REGION_BITS-1:0] held_region;
  logic [LANES*REGION_BITS-1:0] word_region;
  logic [LANES*REGION_BITS-1:0] region;

  assign accept = pix_valid & (accept_enabled | pix_swath);
  assign line_start = (next_word == '0) & ~pix_swath;
  assign last_line = &line_index;
  assign tile_row = line_index[LINE_INDEX_BITS-1:TILE_LINE_BITS];
  assign row_boundary = (&line_index[TILE_LINE_BITS-1:0]) & (tile_row != LAST_TILE_ROW);
  assign following_word = next_word + WORD_INDEX_BITS'(1);

  // STREAM ENABLE
  // accept_enabled copies stream_enabled for the accept logic, so that the
  // pixel pins need not reach the flop that STATUS reads near the register port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_enabled <= 1'b0;
      accept_enabled <= 1'b0;
    end else if (pix_valid & pix_swath) begin
      stream_enabled <= 1'b1;
      accept_enabled <= 1'b1;
    end
  end

  // COUNTERS
  // Words are counted from the swath marker, 32 to a line. pix_line is only
  // checked against the count, so an early or missing marker moves nothing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_accepted <= 1'b0;
      previous_first_word <= 1'b0;
      next_word <= '0;
      line_index <= '0;
    end else begin
      previous_accepted <= accept;
      previous_first_word <= accept & (pix_swath | (next_word == '0));
      if (accept) begin
        if (pix_swath) begin
          next_word <= WORD_INDEX_BITS'(1);
        end else begin
          next_word <= following_word;
        end
        if (pix_swath) begin
          line_index <= '0;
        end else if (line_start & ~last_line) begin
          line_index <= line_index + LINE_INDEX_BITS'(1);
        end
      end
    end
  end

  // STREAM CHECKS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_error <= 1'b0;
      too_long <= 1'b0;
      row0_not_ready <= 1'b0;
    end else begin
      stream_error <= (previous_accepted & ~pix_valid & (next_word != '0))
                    | (accept & ~pix_line & ~pix_swath & (next_word == '0))
                    | (accept & (pix_line | pix_swath) & (next_word != '0))
                    | (accept & line_start & ~previous_accepted);
      too_long <= accept & line_start & last_line;
      row0_not_ready <= accept & pix_swath & ~row0_ready;
    end
  end

  // ROW CHANGES
  // The current-row buffer loads one cycle after the marked word, so the lookup
  // reads the buffer that it will load from during that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_from_row0 <= 1'b0;
      load_from_next <= 1'b0;
      fetch_start <= 1'b0;
    end else begin
      load_from_row0 <= accept & pix_swath;
      load_from_next <= accept & line_start & row_boundary;
      fetch_start <= (accept & pix_swath)
                   | (accept & line_start & row_boundary & (tile_row != LAST_TILE_ROW - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (pix_swath) begin
      fetch_row <= TILE_ROW_BITS'(1);
    end else begin
      fetch_row <= tile_row + TILE_ROW_BITS'(2);
    end
  end

  // REGION LOOKUP
  always_comb begin
    if (load_from_row0) begin
      source_regions = row0_regions;
    end else if (load_from_next) begin
      source_regions = next_regions;
    end else begin
      source_regions = current_regions;
    end
  end

  // Candidates
  // A word that continues the line takes the region read a cycle early for the
  // word after the last accepted one, or the held region after an idle cycle.
  // Word 1 is read in its own cycle, because the row that its line uses is
  // known only once the marked word has been accepted.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int ROW_OFFSET = LANE_REGION_BITS * lane;
    localparam int REGION_OFFSET = REGION_BITS * lane;

    assign swath_region[REGION_OFFSET +: REGION_BITS] = row0_regions[ROW_OFFSET +: REGION_BITS];
    assign line_region[REGION_OFFSET +: REGION_BITS] = row_boundary ? next_regions[ROW_OFFSET +: REGION_BITS]
                                                                    : source_regions[ROW_OFFSET +: REGION_BITS];
    assign second_region[REGION_OFFSET +: REGION_BITS] = source_regions[ROW_OFFSET + REGION_BITS +: REGION_BITS];

    always_comb begin
      if (previous_first_word) begin
        word_region[REGION_OFFSET +: REGION_BITS] = second_region[REGION_OFFSET +: REGION_BITS];
      end else if (previous_accepted) begin
        word_region[REGION_OFFSET +: REGION_BITS] = following_region[REGION_OFFSET +: REGION_BITS];
      end else begin
        word_region[REGION_OFFSET +: REGION_BITS] = held_region[REGION_OFFSET +: REGION_BITS];
      end
    end

    always_ff @(posedge clk) begin
      following_region[REGION_OFFSET +: REGION_BITS] <=
        source_regions[ROW_OFFSET + REGION_BITS*following_word +: REGION_BITS];
    end

    // The reset keeps the lanes' region inputs known until the first swath.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held_region[REGION_OFFSET +: REGION_BITS] <= '0;
      end else begin
        held_region[REGION_OFFSET +: REGION_BITS] <= word_region[REGION_OFFSET +: REGION_BITS];
      end
    end
  end

  // Final choice
  // In the lookup, only this choice waits for the swath marker pin.
  always_comb begin
    if (pix_swath) begin
      region = swath_region;
    end else if (next_word == '0) begin
      region = line_region;
    end else begin
      region = word_region;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      lane_line <= '0;
      lane_swath <= '0;
    end else begin
      lane_valid <= {LANES{accept}};
      lane_line <= {LANES{accept & pix_line}};
      lane_swath <= {LANES{accept & pix_swath}};
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= pix_data;
    lane_region <= region;
  end

endmodule
