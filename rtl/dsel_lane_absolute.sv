// Absolute detector against the local background of the current and previous live line.
module dsel_lane_absolute
  import dsel_pkg::*;
#(
  localparam int COLUMN_BITS = $clog2(LINE_WORDS)
) (
  input  logic                      clk,
  input  logic [LANE_DEPTH:2]       stage_clock,
  input  logic                      read_enable,   // input pins
  input  logic [COLUMN_BITS-1:0]    read_address,  // input pins
  input  logic                      write_enable,  // stage 1
  input  logic [COLUMN_BITS-1:0]    write_address, // stage 1
  input  logic [WORD_BITS-1:0]      write_data,    // stage 1
  input  logic [3:2][WORD_BITS-1:0] live,
  input  logic                      line_start,    // stage 2
  input  logic                      first_line,    // stage 2
  input  logic [2:0]                score_shift,   // stage 4
  output logic [SCORE_WORD-1:0]     absolute_score
);

  localparam int MACRO_BITS = 46;
  localparam int EDGE_BITS  = 2 * PIXEL_BITS;

  // PREVIOUS LIVE LINE
  // Read at the edge that loads the input register and written one edge
  // later, when the read serves the next word.
  logic [3*MACRO_BITS-1:0] previous_write_data;
  logic [3*MACRO_BITS-1:0] previous_read_data;

  assign previous_write_data = (3 * MACRO_BITS)'(write_data);

  for (genvar part = 0; part < 3; part++) begin : g_previous_line
    dsel_ram_32x46 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (previous_read_data[MACRO_BITS*part +: MACRO_BITS]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (previous_write_data[MACRO_BITS*part +: MACRO_BITS])
    );
  end

  // READ DATA REGISTER
  logic [WORD_BITS-1:0]  previous_word;
  logic [PIXEL_BITS-1:0] previous_left;
  logic [EDGE_BITS-1:0]  live_left;

  always_ff @(posedge stage_clock[2]) begin
    previous_word <= previous_read_data[WORD_BITS-1:0];
    previous_left <= previous_word[WORD_BITS-1 -: PIXEL_BITS];
    live_left <= live[2][WORD_BITS-1 -: EDGE_BITS];
  end

  // ROWS WITH LEFT COLUMNS
  // Column 0 stands in for columns left of the band, and the current line
  // for the previous one on the first line of a swath.
  logic [EDGE_BITS-1:0]            live_edge;
  logic [WORD_BITS+EDGE_BITS-1:0]  live_row;
  logic [WORD_BITS+PIXEL_BITS-1:0] previous_row;

  assign live_edge = line_start ? {2{live[2][PIXEL_BITS-1:0]}} : live_left;
  assign live_row = {live[2], live_edge};

  always_comb begin
    previous_row = {previous_word, previous_left};
    if (line_start) begin
      previous_row = {previous_word, previous_word[PIXEL_BITS-1:0]};
    end
    if (first_line) begin
      previous_row = live_row[WORD_BITS+EDGE_BITS-1:PIXEL_BITS];
    end
  end

  // BACKGROUND DIFFERENCE
  logic [LANE_DEPTH:4][SCORE_WORD-1:0] score;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic signed [12:0] current_left;       // sfixed(12 downto 0)
    logic signed [12:0] current_far_left;   // sfixed(12 downto 0)
    logic signed [12:0] previous;           // sfixed(12 downto 0)
    logic signed [12:0] previous_before;    // sfixed(12 downto 0)
    logic signed [13:0] current_pair_next;  // sfixed(13 downto 0)
    logic signed [13:0] previous_pair_next; // sfixed(13 downto 0)

    assign current_far_left = $signed({1'b0, live_row[PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign current_left = $signed({1'b0, live_row[PIXEL_BITS*(pixel+1) +: PIXEL_BITS]});
    assign previous_before = $signed({1'b0, previous_row[PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign previous = $signed({1'b0, previous_row[PIXEL_BITS*(pixel+1) +: PIXEL_BITS]});

    assign current_pair_next = current_far_left + current_left;
    assign previous_pair_next = previous_before + previous;

    logic signed [13:0] current_pair;
    logic signed [13:0] previous_pair;

    always_ff @(posedge stage_clock[3]) begin
      current_pair <= current_pair_next;
      previous_pair <= previous_pair_next;
    end

    // the background is the sum read with two fraction bits
    logic signed [14:0] four_sum;         // sfixed(14 downto 0)
    logic signed [12:0] current;          // sfixed(12 downto 0)
    logic signed [15:0] difference_next;  // sfixed(13 downto -2)
    logic signed [15:0] difference;

    assign four_sum = current_pair + previous_pair;
    assign current = $signed({1'b0, live[3][PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign difference_next = $signed({current, 2'b00}) - four_sum;

    always_ff @(posedge stage_clock[4]) begin
      difference <= difference_next;
    end

    dsel_lane_score #(
      .WIDTH    (16),
      .FRACTION (2)
    ) u_score (
      .difference (difference),
      .shift      (score_shift),
      .score      (score[4][SCORE_BITS*pixel +: SCORE_BITS])
    );
  end

  // SCORE DELAY
  for (genvar stage = 5; stage <= LANE_DEPTH; stage++) begin : g_delay
    logic [SCORE_WORD-1:0] delayed;

    always_ff @(posedge stage_clock[stage]) begin
      delayed <= score[stage-1];
    end

    assign score[stage] = delayed;
  end

  assign absolute_score = score[LANE_DEPTH];

endmodule
