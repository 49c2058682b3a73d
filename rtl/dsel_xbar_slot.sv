// Two-stage slot multiplexer over the chosen scores of all lanes.
module dsel_xbar_slot
  import dsel_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        chosen_valid,
  input  logic                        picked_valid,

  input  logic [SLOTS*SLOT_BITS-1:0]  slots,
  input  logic [LANES*SCORE_WORD-1:0] chosen,

  output logic [SLOTS*SCORE_BITS-1:0] slot_data
);

  localparam int PIXEL_INDEX_BITS = $clog2(PIXELS);
  localparam int LANE_INDEX_BITS = SLOT_BITS - PIXEL_INDEX_BITS;

  // PIXEL STAGE
  logic                        pick_clk;
  logic [LANES*SCORE_BITS-1:0] picked [SLOTS];
  logic [LANE_INDEX_BITS-1:0]  picked_lane [SLOTS];

  dsel_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (chosen_valid),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  // The lane index is registered with the first stage, because the slot table
  // may switch while a word sits between the stages.
  always_ff @(posedge pick_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        picked[slot][lane*SCORE_BITS +: SCORE_BITS] <= chosen[(lane*PIXELS + int'(slots[slot*SLOT_BITS +: PIXEL_INDEX_BITS]))*SCORE_BITS +: SCORE_BITS];
      end
      picked_lane[slot] <= slots[slot*SLOT_BITS + PIXEL_INDEX_BITS +: LANE_INDEX_BITS];
    end
  end

  // LANE STAGE
  logic slot_clk;

  dsel_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (picked_valid),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_data[slot*SCORE_BITS +: SCORE_BITS] <= picked[slot][int'(picked_lane[slot])*SCORE_BITS +: SCORE_BITS];
    end
  end

endmodule
