// South registers for the reference streams and their credit returns.
module dsel_top_south
  import dsel_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  // reference pins
  input  logic [LANES-1:0]           ref_valid,
  input  logic [LANES-1:0]           ref_line,
  input  logic [LANES*WORD_BITS-1:0] ref_data,
  output logic [LANES-1:0]           ref_credit,
  // lanes
  output logic [LANES-1:0]           lane_ref_valid,
  output logic [LANES-1:0]           lane_ref_line,
  output logic [LANES*WORD_BITS-1:0] lane_ref_data,
  input  logic [LANES-1:0]           lane_ref_credit
);

  // Words that arrive during a core reset are dropped here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_ref_valid <= '0;
      lane_ref_line <= '0;
      ref_credit <= '0;
    end else begin
      lane_ref_valid <= ref_valid;
      lane_ref_line <= ref_line;
      ref_credit <= lane_ref_credit;
    end
  end

  always_ff @(posedge clk) begin
    lane_ref_data <= ref_data;
  end

endmodule
