// Die-to-die detector with bilinear shift, region gain and the previous reference line.
module dsel_lane_d2d
  import dsel_pkg::*;
#(
  localparam int COLUMN_BITS = $clog2(LINE_WORDS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANE_DEPTH:2]    stage_clock,
  input  logic                   read_enable,       // input pins
  input  logic [COLUMN_BITS-1:0] read_address,      // input pins
  input  logic [COLUMN_BITS-1:0] write_address,     // stage 2

  input  logic [WORD_BITS-1:0]   reference_word,    // stage 2
  input  logic                   reference_present, // stage 2
  input  logic                   reference_usable,  // stage 2
  input  logic                   line_start,        // stage 2
  input  logic                   first_line,        // stage 2
  input  logic [3:0]             fx,                // stage 3
  input  logic [3:0]             fy,                // stage 5
  input  logic [7:0]             gain,              // stage 6
  input  logic [WORD_BITS-1:0]   live,              // stage 7
  input  logic [2:0]             score_shift,       // stage 8

  output logic [SCORE_WORD-1:0]  d2d_score,
  output logic                   d2d_valid
);

  localparam int MACRO_BITS = 46;
  localparam int ROW_BITS   = WORD_BITS + PIXEL_BITS;

  // PREVIOUS REFERENCE LINE
  // A word is written two edges after its own read, when the read serves
  // a later word of the line, so the two addresses always differ.
  logic [3*MACRO_BITS-1:0] previous_write_data;
  logic [3*MACRO_BITS-1:0] previous_read_data;

  assign previous_write_data = (3 * MACRO_BITS)'(reference_word);

  for (genvar part = 0; part < 3; part++) begin : g_previous_line
    dsel_ram_32x46 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (previous_read_data[MACRO_BITS*part +: MACRO_BITS]),
      .write_enable  (reference_present),
      .write_address (write_address),
      .write_data    (previous_write_data[MACRO_BITS*part +: MACRO_BITS])
    );
  end

  // READ DATA REGISTER
  logic [WORD_BITS-1:0]  previous_word;
  logic [PIXEL_BITS-1:0] previous_left;
  logic [PIXEL_BITS-1:0] reference_left;

  always_ff @(posedge stage_clock[2]) begin
    previous_word <= previous_read_data[WORD_BITS-1:0];
    previous_left <= previous_word[WORD_BITS-1 -: PIXEL_BITS];
    reference_left <= reference_word[WORD_BITS-1 -: PIXEL_BITS];
  end

  // ROWS WITH LEFT COLUMN
  // Column 0 stands in for the column left of the band, and the current
  // reference line for line y-1 on the first line of a swath.
  logic [PIXEL_BITS-1:0] reference_edge;
  logic [ROW_BITS-1:0]   reference_row;
  logic [ROW_BITS-1:0]   previous_row;

  assign reference_edge = line_start ? reference_word[PIXEL_BITS-1:0] : reference_left;
  assign reference_row = {reference_word, reference_edge};

  always_comb begin
    previous_row = {previous_word, previous_left};
    if (line_start) begin
      previous_row = {previous_word, previous_word[PIXEL_BITS-1:0]};
    end
    if (first_line) begin
      previous_row = reference_row;
    end
  end

  // INTERPOLATION AND GAIN
  logic signed [4:0] fx_signed; // sfixed(0 downto -4)
  logic signed [4:0] fy_signed; // sfixed(0 downto -4)

  assign fx_signed = $signed({1'b0, fx});
  assign fy_signed = $signed({1'b0, fy});

  logic [SCORE_WORD-1:0] narrowed;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic signed [12:0] current0;   // sfixed(12 downto 0)
    logic signed [12:0] left0;      // sfixed(12 downto 0)
    logic signed [12:0] current1;   // sfixed(12 downto 0)
    logic signed [12:0] left1;      // sfixed(12 downto 0)
    logic signed [13:0] step0_next; // sfixed(13 downto 0)
    logic signed [13:0] step1_next; // sfixed(13 downto 0)

    assign current0 = $signed({1'b0, reference_row[PIXEL_BITS*(pixel+1) +: PIXEL_BITS]});
    assign left0 = $signed({1'b0, reference_row[PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign current1 = $signed({1'b0, previous_row[PIXEL_BITS*(pixel+1) +: PIXEL_BITS]});
    assign left1 = $signed({1'b0, previous_row[PIXEL_BITS*pixel +: PIXEL_BITS]});

    // horizontal steps
    assign step0_next = left0 - current0;
    assign step1_next = left1 - current1;

    logic signed [13:0] step0;
    logic signed [13:0] step1;
    logic signed [12:0] base0;
    logic signed [12:0] base1;

    always_ff @(posedge stage_clock[3]) begin
      step0 <= step0_next;
      step1 <= step1_next;
      base0 <= current0;
      base1 <= current1;
    end

    // horizontal results
    logic signed [18:0] product0;         // sfixed(14 downto -4)
    logic signed [18:0] product1;         // sfixed(14 downto -4)
    logic signed [19:0] horizontal0_next; // sfixed(15 downto -4)
    logic signed [19:0] horizontal1_next; // sfixed(15 downto -4)

    assign product0 = fx_signed * step0;
    assign product1 = fx_signed * step1;
    assign horizontal0_next = 20'($signed({base0, 4'b0000})) + product0;
    assign horizontal1_next = 20'($signed({base1, 4'b0000})) + product1;

    logic signed [19:0] horizontal0;
    logic signed [19:0] horizontal1;

    always_ff @(posedge stage_clock[4]) begin
      horizontal0 <= horizontal0_next;
      horizontal1 <= horizontal1_next;
    end

    // vertical step
    logic signed [20:0] vertical_step_next; // sfixed(16 downto -4)

    assign vertical_step_next = horizontal1 - horizontal0;

    logic signed [19:0] horizontal;
    logic signed [20:0] vertical_step;

    always_ff @(posedge stage_clock[5]) begin
      horizontal <= horizontal0;
      vertical_step <= vertical_step_next;
    end

    // vertical result
    logic signed [25:0] vertical_product;  // sfixed(17 downto -8)
    logic signed [26:0] interpolated_next; // sfixed(18 downto -8)

    assign vertical_product = fy_signed * vertical_step;
    assign interpolated_next = 27'($signed({horizontal, 4'b0000})) + vertical_product;

    logic signed [26:0] interpolated;

    always_ff @(posedge stage_clock[6]) begin
      interpolated <= interpolated_next;
    end

    // gain
    // The product is formed for the two halves of g, which are added in the
    // next cycle with the subtraction, because the full 8 x 27 product does
    // not fit one cycle.
    logic signed [4:0]  gain_high;        // sfixed(1 downto -3)
    logic signed [4:0]  gain_low;         // sfixed(-3 downto -7)
    logic signed [31:0] gained_high_next; // sfixed(20 downto -11)
    logic signed [31:0] gained_low_next;  // sfixed(16 downto -15)

    assign gain_high = $signed({1'b0, gain[7:4]});
    assign gain_low = $signed({1'b0, gain[3:0]});
    assign gained_high_next = gain_high * interpolated;
    assign gained_low_next = gain_low * interpolated;

    logic signed [31:0] gained_high;
    logic signed [31:0] gained_low;

    always_ff @(posedge stage_clock[7]) begin
      gained_high <= gained_high_next;
      gained_low <= gained_low_next;
    end

    // difference to the live pixel
    logic signed [35:0] gained;          // sfixed(20 downto -15)
    logic signed [12:0] live_pixel;      // sfixed(12 downto 0)
    logic signed [36:0] difference_next; // sfixed(21 downto -15)
    logic signed [36:0] difference;

    assign gained = 36'($signed({gained_high, 4'b0000})) + 36'(gained_low);
    assign live_pixel = $signed({1'b0, live[PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign difference_next = 37'($signed({live_pixel, 15'b0})) - gained;

    always_ff @(posedge stage_clock[8]) begin
      difference <= difference_next;
    end

    dsel_lane_score #(
      .WIDTH    (37),
      .FRACTION (15)
    ) u_score (
      .difference (difference),
      .shift      (score_shift),
      .score      (narrowed[SCORE_BITS*pixel +: SCORE_BITS])
    );
  end

  // VALIDITY AND OUTPUT
  logic [LANE_DEPTH:3] usable;

  always_ff @(posedge clk) begin
    if (reset) begin
      usable <= '0;
    end else begin
      usable <= {usable[LANE_DEPTH-1:3], reference_usable};
    end
  end

  // an invalid result leaves as score 0
  always_ff @(posedge stage_clock[LANE_DEPTH]) begin
    d2d_score <= usable[LANE_DEPTH-1] ? narrowed : '0;
  end

  assign d2d_valid = usable[LANE_DEPTH];

endmodule
