// Sizes and codes shared by every level of the detection selector.
package dsel_pkg;

  // STREAM
  localparam int PIXELS       = 8;
  localparam int PIXEL_BITS   = 12;
  localparam int BAND_COLUMNS = 256;
  localparam int LINE_WORDS   = BAND_COLUMNS / PIXELS;
  localparam int WORD_BITS    = PIXELS * PIXEL_BITS;
  localparam int LANES        = 4;
  localparam int MAX_LINES    = 1024;

  // REGIONS AND SCORES
  localparam int REGIONS      = 16;
  localparam int REGION_BITS  = 4;
  localparam int SCORE_BITS   = 8;
  localparam int SCORE_WORD   = PIXELS * SCORE_BITS;
  localparam int SLOTS        = LANES * PIXELS;
  localparam int SLOT_BITS    = $clog2(SLOTS);

  // DETECTOR CODES
  localparam logic [1:0] DETECTOR_NONE     = 2'd0;
  localparam logic [1:0] DETECTOR_ARRAY    = 2'd1;
  localparam logic [1:0] DETECTOR_D2D      = 2'd2;
  localparam logic [1:0] DETECTOR_ABSOLUTE = 2'd3;

  // PIPELINE
  localparam int LATENCY      = 144;
  localparam int LANE_DEPTH   = 9;
  localparam int XBAR_DEPTH   = 134;
  localparam int RETIME_WORDS = 128;
  localparam int SWITCH_HOLD  = 160;

  // CREDITS
  localparam int CREDITS      = 128;
  localparam int CREDIT_DELAY = 16;

  // SCAN
  localparam int LANE_CHAINS  = 8;
  localparam int XBAR_CHAINS  = 8;
  localparam int TOP_CHAINS   = 4;
  localparam int SCAN_CHAINS  = LANES * LANE_CHAINS + XBAR_CHAINS + TOP_CHAINS;

  // REGISTER BUS
  localparam int CB_ADDR_BITS = 8;
  localparam logic [31:0] BLOCK_ID = 32'h0D5E_0A01;

endpackage
