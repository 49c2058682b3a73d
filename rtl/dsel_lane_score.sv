// Narrowing of a signed detector difference to an 8-bit score.
module dsel_lane_score
  import dsel_pkg::*;
#(
  parameter int WIDTH    = 16,
  parameter int FRACTION = 2
) (
  input  logic signed [WIDTH-1:0] difference,
  input  logic [2:0]              shift,
  output logic [SCORE_BITS-1:0]   score
);

  localparam int SHIFTS = 8;

  // SCALE
  logic signed [WIDTH-1:0] scaled;
  logic [SHIFTS-1:0]       dropped_zero;
  logic                    negative;

  assign negative = difference[WIDTH-1];
  assign scaled = (difference >>> FRACTION) >>> shift;

  for (genvar amount = 0; amount < SHIFTS; amount++) begin : g_dropped
    assign dropped_zero[amount] = (difference[FRACTION+amount-1:0] == '0);
  end

  // MAGNITUDE
  // The magnitude is never formed with a full negation. For a negative
  // difference, floor(|D|) at the scale is the complement of floor(D),
  // plus one when every bit shifted out is zero.
  logic [WIDTH-1:0] complemented;
  logic             increment;
  logic             above_range;
  logic             full_range;

  assign complemented = negative ? ~scaled : scaled;
  assign increment = negative & dropped_zero[shift];
  assign above_range = |complemented[WIDTH-1:SCORE_BITS];
  assign full_range = &complemented[SCORE_BITS-1:0];

  // SATURATE
  logic saturate;

  assign saturate = above_range | (full_range & increment);
  assign score = saturate ? {SCORE_BITS{1'b1}} : complemented[SCORE_BITS-1:0] + SCORE_BITS'(increment);

endmodule
