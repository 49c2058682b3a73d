// Array detector with its two cascaded delay lines and the border check.
module dsel_lane_array
  import dsel_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(4 * LINE_WORDS)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [LANE_DEPTH:2]          stage_clock,
  input  logic [2:1]                   stage_valid,
  input  logic                         read_enable,     // input pins
  input  logic [ADDRESS_BITS-1:0]      read_address,    // input pins
  input  logic [2:1][WORD_BITS-1:0]    live,
  input  logic [REGION_BITS-1:0]       live_region,     // stage 1
  input  logic [1:0]                   live_pitch,      // stage 1
  input  logic                         run_long_enough, // stage 1
  input  logic [2:1][ADDRESS_BITS-1:0] write_address,
  input  logic [2:0]                   score_shift,     // stage 3
  output logic [SCORE_WORD-1:0]        array_score,
  output logic                         array_valid
);

  localparam int MACRO_BITS = 64;
  localparam int ENTRY_BITS = WORD_BITS + REGION_BITS + 2;
  localparam int REGION_LSB = WORD_BITS;
  localparam int PITCH_LSB  = WORD_BITS + REGION_BITS;

  // DELAY LINES
  // Both lines are read at the edge that loads the input register. The
  // first is written one edge later and the second two edges later, so at
  // pitch 4 the read of an address always comes before its write.
  logic [2*MACRO_BITS-1:0] centre_write_data;
  logic [2*MACRO_BITS-1:0] centre_read_data;
  logic [2*MACRO_BITS-1:0] upper_write_data;
  logic [2*MACRO_BITS-1:0] upper_read_data;
  logic [ENTRY_BITS-1:0]   centre;
  logic [WORD_BITS-1:0]    upper;

  assign centre_write_data = (2 * MACRO_BITS)'({live_pitch, live_region, live[1]});
  assign upper_write_data = (2 * MACRO_BITS)'(centre);

  dsel_ram_128x64 u_centre_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (centre_read_data[MACRO_BITS-1:0]),
    .write_enable  (stage_valid[1]),
    .write_address (write_address[1]),
    .write_data    (centre_write_data[MACRO_BITS-1:0])
  );

  dsel_ram_128x64 u_centre_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (centre_read_data[2*MACRO_BITS-1:MACRO_BITS]),
    .write_enable  (stage_valid[1]),
    .write_address (write_address[1]),
    .write_data    (centre_write_data[2*MACRO_BITS-1:MACRO_BITS])
  );

  dsel_ram_128x64 u_upper_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (upper_read_data[MACRO_BITS-1:0]),
    .write_enable  (stage_valid[2]),
    .write_address (write_address[2]),
    .write_data    (upper_write_data[MACRO_BITS-1:0])
  );

  dsel_ram_128x64 u_upper_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (upper_read_data[2*MACRO_BITS-1:MACRO_BITS]),
    .write_enable  (stage_valid[2]),
    .write_address (write_address[2]),
    .write_data    (upper_write_data[2*MACRO_BITS-1:MACRO_BITS])
  );

  // BORDER CHECK
  // Compared on the macro outputs ahead of the read data register.
  logic [REGION_BITS-1:0] centre_region;
  logic [REGION_BITS-1:0] upper_region;
  logic [1:0]             centre_pitch;
  logic [1:0]             upper_pitch;
  logic                   border_check;

  assign centre_region = centre_read_data[REGION_LSB +: REGION_BITS];
  assign upper_region = upper_read_data[REGION_LSB +: REGION_BITS];
  assign centre_pitch = centre_read_data[PITCH_LSB +: 2];
  assign upper_pitch = upper_read_data[PITCH_LSB +: 2];

  assign border_check = run_long_enough
                      & (centre_region == live_region)
                      & (upper_region == live_region)
                      & (centre_pitch == live_pitch)
                      & (upper_pitch == live_pitch);

  logic [LANE_DEPTH:2] passed;

  always_ff @(posedge clk) begin
    if (reset) begin
      passed <= '0;
    end else begin
      passed <= {passed[LANE_DEPTH-1:2], stage_valid[1] & border_check};
    end
  end

  // READ DATA REGISTER
  always_ff @(posedge stage_clock[2]) begin
    centre <= centre_read_data[ENTRY_BITS-1:0];
    upper <= upper_read_data[WORD_BITS-1:0];
  end

  // DIFFERENCE
  logic [LANE_DEPTH:3][SCORE_WORD-1:0] score;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic signed [12:0] above;            // sfixed(12 downto 0)
    logic signed [12:0] below;            // sfixed(12 downto 0)
    logic signed [12:0] middle;           // sfixed(12 downto 0)
    logic signed [13:0] neighbour_sum;    // sfixed(13 downto 0)
    logic signed [14:0] pixel_difference; // sfixed(13 downto -1)

    assign above = $signed({1'b0, upper[PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign below = $signed({1'b0, live[2][PIXEL_BITS*pixel +: PIXEL_BITS]});
    assign middle = $signed({1'b0, centre[PIXEL_BITS*pixel +: PIXEL_BITS]});

    // the average is the sum read with one fraction bit
    assign neighbour_sum = 14'(above) + 14'(below);
    assign pixel_difference = 15'($signed({middle, 1'b0})) - 15'(neighbour_sum);

    logic signed [14:0] difference;

    always_ff @(posedge stage_clock[3]) begin
      difference <= pixel_difference;
    end

    dsel_lane_score #(
      .WIDTH    (15),
      .FRACTION (1)
    ) u_score (
      .difference (difference),
      .shift      (score_shift),
      .score      (score[3][SCORE_BITS*pixel +: SCORE_BITS])
    );
  end

  // SCORE DELAY
  for (genvar stage = 4; stage <= LANE_DEPTH; stage++) begin : g_delay
    logic [SCORE_WORD-1:0] delayed;

    always_ff @(posedge stage_clock[stage]) begin
      delayed <= score[stage-1];
    end

    assign score[stage] = delayed;
  end

  assign array_score = score[LANE_DEPTH];
  assign array_valid = passed[LANE_DEPTH];

endmodule
