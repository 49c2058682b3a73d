// Crossbar partition that retimes the lane results and steers them to the slots.
module dsel_xbar
  import dsel_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // lanes 1 to 3 repeat lane 0's markers
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0]             lane_line,
  input  logic [LANES-1:0]             lane_swath,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES*REGION_BITS-1:0] lane_region,
  input  logic [LANES*SCORE_WORD-1:0]  lane_d2d,
  input  logic [LANES-1:0]             lane_d2d_valid,
  input  logic [LANES*SCORE_WORD-1:0]  lane_abs,
  input  logic [LANES*SCORE_WORD-1:0]  lane_array,
  input  logic [LANES-1:0]             lane_array_valid,
  input  logic [LANES*2-1:0]           lane_array_pitch,

  output logic                         res_valid,
  output logic                         res_line,
  output logic                         res_swath,
  output logic [SLOTS*SCORE_BITS-1:0]  res_data,

  input  logic                         cb_req,
  input  logic                         cb_write,
  input  logic [CB_ADDR_BITS-1:0]      cb_addr,
  input  logic [31:0]                  cb_wdata,
  output logic [31:0]                  cb_rdata,

  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         test_mode,
  input  logic [XBAR_CHAINS-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [XBAR_CHAINS-1:0]       scan_out
);

  localparam int ADDRESS_BITS = $clog2(RETIME_WORDS);

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // INPUT REGISTER
  logic                         input_valid;
  logic                         input_line;
  logic                         input_swath;
  logic [LANES*REGION_BITS-1:0] input_region;
  logic [LANES*SCORE_WORD-1:0]  input_d2d;
  logic [LANES-1:0]             input_d2d_valid;
  logic [LANES*SCORE_WORD-1:0]  input_abs;
  logic [LANES*SCORE_WORD-1:0]  input_array;
  logic [LANES-1:0]             input_array_valid;
  logic [LANES*2-1:0]           input_array_pitch;

  // The input register stays on the free clock, because a gate enabled
  // straight from lane_valid would take its setup out of the port budget.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid[0];
    end
    input_line <= lane_line[0];
    input_swath <= lane_swath[0];
    input_region <= lane_region;
    input_d2d <= lane_d2d;
    input_d2d_valid <= lane_d2d_valid;
    input_abs <= lane_abs;
    input_array <= lane_array;
    input_array_valid <= lane_array_valid;
    input_array_pitch <= lane_array_pitch;
  end

  // RING ADDRESSES
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  // Both advance every cycle. The read runs one word ahead of the write, which
  // is the word written 127 cycles earlier, so the two never meet.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= ADDRESS_BITS'(1);
    end else begin
      write_address <= write_address + ADDRESS_BITS'(1);
      read_address <= read_address + ADDRESS_BITS'(1);
    end
  end

  // SIDE ARRAYS
  logic [LANES-1:0]              array_set;
  logic [LANES*ADDRESS_BITS-1:0] array_address;
  logic                          read_word_valid;
  logic [LANES-1:0]              read_word_array_valid;
  logic                          read_valid;
  logic                          read_line;
  logic                          read_swath;
  logic [LANES*REGION_BITS-1:0]  read_region;
  logic [LANES-1:0]              read_d2d_valid;
  logic [LANES-1:0]              read_array_valid;

  dsel_xbar_side u_side (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (scan_en),
    .write_address         (write_address),
    .write_valid           (input_valid),
    .write_line            (input_line),
    .write_swath           (input_swath),
    .write_region          (input_region),
    .write_d2d_valid       (input_d2d_valid),
    .array_set             (array_set),
    .array_address         (array_address),
    .read_address          (read_address),
    .read_word_valid       (read_word_valid),
    .read_word_array_valid (read_word_array_valid),
    .read_valid            (read_valid),
    .read_line             (read_line),
    .read_swath            (read_swath),
    .read_region           (read_region),
    .read_d2d_valid        (read_d2d_valid),
    .read_array_valid      (read_array_valid)
  );

  // MARKER PIPELINE
  logic retimed_valid;
  logic retimed_line;
  logic retimed_swath;
  logic chosen_valid;
  logic chosen_line;
  logic chosen_swath;
  logic picked_valid;
  logic picked_line;
  logic picked_swath;
  logic slot_valid;
  logic slot_line;
  logic slot_swath;

  always_ff @(posedge clk) begin
    if (reset) begin
      retimed_valid <= 1'b0;
      chosen_valid <= 1'b0;
      picked_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      retimed_valid <= read_valid;
      chosen_valid <= retimed_valid;
      picked_valid <= chosen_valid;
      slot_valid <= picked_valid;
    end
    retimed_line <= read_line;
    retimed_swath <= read_swath;
    chosen_line <= retimed_line;
    chosen_swath <= retimed_swath;
    picked_line <= chosen_line;
    picked_swath <= chosen_swath;
    slot_line <= picked_line;
    slot_swath <= picked_swath;
  end

  // RETIMING BUFFERS
  logic [LANES*SCORE_WORD-1:0]  retimed_d2d;
  logic [LANES*SCORE_WORD-1:0]  retimed_abs;
  logic [LANES*SCORE_WORD-1:0]  retimed_array;
  logic [LANES*REGION_BITS-1:0] retimed_region;
  logic [LANES-1:0]             retimed_d2d_valid;
  logic [LANES-1:0]             retimed_array_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_retime
    dsel_xbar_retime u_retime (
      .clk                 (clk),
      .test_enable         (scan_en),
      .write_valid         (input_valid),
      .write_address       (write_address),
      .write_d2d           (input_d2d[lane*SCORE_WORD +: SCORE_WORD]),
      .write_abs           (input_abs[lane*SCORE_WORD +: SCORE_WORD]),
      .write_array         (input_array[lane*SCORE_WORD +: SCORE_WORD]),
      .write_array_valid   (input_array_valid[lane]),
      .write_array_pitch   (input_array_pitch[lane*2 +: 2]),
      .array_set           (array_set[lane]),
      .array_address       (array_address[lane*ADDRESS_BITS +: ADDRESS_BITS]),
      .read_address        (read_address),
      .read_enable         (read_word_valid),
      .read_array_enable   (read_word_array_valid[lane]),
      .read_valid          (read_valid),
      .read_region         (read_region[lane*REGION_BITS +: REGION_BITS]),
      .read_d2d_valid      (read_d2d_valid[lane]),
      .read_array_valid    (read_array_valid[lane]),
      .retimed_d2d         (retimed_d2d[lane*SCORE_WORD +: SCORE_WORD]),
      .retimed_abs         (retimed_abs[lane*SCORE_WORD +: SCORE_WORD]),
      .retimed_array       (retimed_array[lane*SCORE_WORD +: SCORE_WORD]),
      .retimed_region      (retimed_region[lane*REGION_BITS +: REGION_BITS]),
      .retimed_d2d_valid   (retimed_d2d_valid[lane]),
      .retimed_array_valid (retimed_array_valid[lane])
    );
  end

  // TABLES AND REGISTER BUS
  logic [REGIONS*2-1:0]       active_detector;
  logic [SLOTS*SLOT_BITS-1:0] active_slot;

  // The detector table switches as the marked word enters the read data
  // register, the slot table one edge later as it enters the choice register.
  dsel_xbar_config u_config (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .cb_req          (cb_req),
    .cb_write        (cb_write),
    .cb_addr         (cb_addr),
    .cb_wdata        (cb_wdata),
    .cb_rdata        (cb_rdata),
    .detector_switch (read_valid && read_swath),
    .slot_switch     (retimed_valid && retimed_swath),
    .active_detector (active_detector),
    .active_slot     (active_slot)
  );

  // DETECTOR CHOICE
  logic [LANES*SCORE_WORD-1:0] chosen;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_choice
    dsel_xbar_choice u_choice (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (retimed_valid),
      .detectors   (active_detector),
      .region      (retimed_region[lane*REGION_BITS +: REGION_BITS]),
      .d2d         (retimed_d2d[lane*SCORE_WORD +: SCORE_WORD]),
      .d2d_valid   (retimed_d2d_valid[lane]),
      .abs         (retimed_abs[lane*SCORE_WORD +: SCORE_WORD]),
      .array       (retimed_array[lane*SCORE_WORD +: SCORE_WORD]),
      .array_valid (retimed_array_valid[lane]),
      .chosen      (chosen[lane*SCORE_WORD +: SCORE_WORD])
    );
  end

  // SLOT MUX
  logic [SLOTS*SCORE_BITS-1:0] slot_data;

  dsel_xbar_slot u_slot (
    .clk          (clk),
    .test_enable  (scan_en),
    .chosen_valid (chosen_valid),
    .picked_valid (picked_valid),
    .slots        (active_slot),
    .chosen       (chosen),
    .slot_data    (slot_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_line <= 1'b0;
      res_swath <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= slot_valid;
      res_line <= slot_valid && slot_line;
      res_swath <= slot_valid && slot_swath;
      res_data <= slot_valid ? slot_data : '0;
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
