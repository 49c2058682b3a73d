// Detector choice by region for one lane, with the die-to-die fallback.
module dsel_xbar_choice
  import dsel_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   enable,

  input  logic [REGIONS*2-1:0]   detectors,
  input  logic [REGION_BITS-1:0] region,
  input  logic [SCORE_WORD-1:0]  d2d,
  input  logic                   d2d_valid,
  input  logic [SCORE_WORD-1:0]  abs,
  input  logic [SCORE_WORD-1:0]  array,
  input  logic                   array_valid,

  output logic [SCORE_WORD-1:0]  chosen
);

  // DETECTOR LOOKUP
  logic [1:0] detector;
  logic       use_array;
  logic       use_d2d;
  logic       use_abs;

  assign detector = detectors[region*2 +: 2];
  assign use_array = detector == DETECTOR_ARRAY && array_valid;
  assign use_d2d = (detector == DETECTOR_D2D || (detector == DETECTOR_ARRAY && !array_valid)) && d2d_valid;
  assign use_abs = detector == DETECTOR_ABSOLUTE;

  // CHOICE REGISTER
  logic choice_clk;

  dsel_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    chosen <= ({SCORE_WORD{use_array}} & array) | ({SCORE_WORD{use_d2d}} & d2d) | ({SCORE_WORD{use_abs}} & abs);
  end

endmodule
