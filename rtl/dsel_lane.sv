// Lane partition scoring one band with the array, die-to-die and absolute detectors.
module dsel_lane
  import dsel_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pix_valid,
  input  logic                    pix_line,
  input  logic                    pix_swath,
  input  logic [WORD_BITS-1:0]    pix_data,
  input  logic [REGION_BITS-1:0]  pix_region,

  input  logic                    ref_valid,
  input  logic                    ref_line,
  input  logic [WORD_BITS-1:0]    ref_data,
  output logic                    ref_credit,

  output logic                    res_valid,
  output logic                    res_line,
  output logic                    res_swath,
  output logic [REGION_BITS-1:0]  res_region,
  output logic [SCORE_WORD-1:0]   res_d2d,
  output logic                    res_d2d_valid,
  output logic [SCORE_WORD-1:0]   res_abs,
  output logic [SCORE_WORD-1:0]   res_array,
  output logic                    res_array_valid,
  output logic [1:0]              res_array_pitch,

  input  logic                    cb_req,
  input  logic                    cb_write,
  input  logic [CB_ADDR_BITS-1:0] cb_addr,
  input  logic [31:0]             cb_wdata,
  output logic [31:0]             cb_rdata,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  localparam int DELAY_WORDS  = 4 * LINE_WORDS;
  localparam int ADDRESS_BITS = $clog2(DELAY_WORDS);
  localparam int COLUMN_BITS  = $clog2(LINE_WORDS);
  localparam int RUN_SHIFT    = $clog2(2 * LINE_WORDS);
  localparam int RUN_BITS     = $clog2(2 * DELAY_WORDS) + 1;
  localparam int LIVE_STAGES  = 7;

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // PIPELINE CONTROL
  logic [LANE_DEPTH:1] stage_valid;
  logic [LANE_DEPTH:1] stage_line;
  logic [LANE_DEPTH:1] stage_swath;
  logic [LANE_DEPTH:1] stage_enable;
  logic [LANE_DEPTH:1] stage_clock;

  assign stage_enable = {stage_valid[LANE_DEPTH-1:1], pix_valid};

  for (genvar stage = 1; stage <= LANE_DEPTH; stage++) begin : g_stage_gate
    dsel_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_line <= '0;
      stage_swath <= '0;
    end else begin
      stage_valid <= {stage_valid[LANE_DEPTH-1:1], pix_valid};
      stage_line <= {stage_line[LANE_DEPTH-1:1], pix_valid & pix_line};
      stage_swath <= {stage_swath[LANE_DEPTH-1:1], pix_valid & pix_swath};
    end
  end

  // REGISTER BLOCK
  logic [REGIONS-1:0][1:0] staged_pitch;
  logic [REGIONS-1:0][1:0] active_pitch;
  logic [REGIONS-1:0][2:0] active_score_shift;
  logic [REGIONS-1:0][7:0] active_gain;
  logic [3:0]              active_fx;
  logic [3:0]              active_fy;
  logic                    table_switch;
  logic                    ref_overrun;
  logic                    ref_missing;
  logic                    ref_misaligned;

  assign table_switch = pix_valid & pix_swath;

  dsel_lane_registers u_registers (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cb_req             (cb_req),
    .cb_write           (cb_write),
    .cb_addr            (cb_addr),
    .cb_wdata           (cb_wdata),
    .cb_rdata           (cb_rdata),
    .table_switch       (table_switch),
    .error_set          ({ref_misaligned, ref_missing, ref_overrun}),
    .staged_pitch       (staged_pitch),
    .active_pitch       (active_pitch),
    .active_score_shift (active_score_shift),
    .active_gain        (active_gain),
    .active_fx          (active_fx),
    .active_fy          (active_fy)
  );

  // INPUT STAGE
  // The marked word is looked up before the edge that loads the active
  // tables, so its pitch comes from the staged table.
  logic [1:0]              input_pitch;
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] delay_read_address;
  logic [RUN_BITS-1:0]     run_count;
  logic                    run_long_enough;
  logic [RUN_BITS-1:0]     input_run_count;
  logic                    input_run_long_enough;
  logic                    input_first_line;
  logic [2:0]              stage_first_line;
  logic                    input_line_start;
  logic [2:0]              stage_line_start;
  logic [COLUMN_BITS-1:0]  word_position;   // of the next word in its line
  logic                    on_first_line;   // the next word lies on line 0

  assign input_pitch = table_switch ? staged_pitch[pix_region] : active_pitch[pix_region];

  // Centre word 32p back. Taking p from the upper pointer bits is the same
  // as adding the complement of p-1.
  assign delay_read_address[ADDRESS_BITS-1:COLUMN_BITS] = write_pointer[ADDRESS_BITS-1:COLUMN_BITS] + ~input_pitch;
  assign delay_read_address[COLUMN_BITS-1:0] = write_pointer[COLUMN_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (pix_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // consecutive words before this one
  always_comb begin
    input_run_count = '0;
    if (!pix_swath && stage_valid[1]) begin
      input_run_count = run_count + RUN_BITS'(!run_count[RUN_BITS-1]);
    end
  end

  assign input_run_long_enough = (input_run_count >> RUN_SHIFT) > RUN_BITS'(input_pitch);
  // Columns and line 0 follow the word count from the swath marker, so a
  // missing or early pix_line moves neither.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_position <= '0;
      on_first_line <= 1'b0;
    end else if (pix_valid) begin
      word_position <= pix_swath ? COLUMN_BITS'(1) : word_position + 1'b1;
      on_first_line <= pix_swath | (on_first_line & ~&word_position);
    end
  end

  assign input_line_start = pix_swath | (word_position == '0);
  assign input_first_line = pix_swath | on_first_line;

  always_ff @(posedge stage_clock[1]) begin
    run_count <= input_run_count;
    run_long_enough <= input_run_long_enough;
  end

  // STAGE DATA
  // Index 0 holds the stage input, and each stage register loads only
  // while the stage before it holds a word.
  logic [LANE_DEPTH:0][REGION_BITS-1:0] stage_region;
  logic [LANE_DEPTH:0][1:0]             stage_pitch;
  logic [LIVE_STAGES:0][WORD_BITS-1:0]  stage_live;
  logic [2:0][ADDRESS_BITS-1:0]         stage_address;
  logic [8:1][2:0]                      stage_score_shift;
  logic [6:1][7:0]                      stage_gain;
  logic [3:1][3:0]                      stage_fx;
  logic [5:1][3:0]                      stage_fy;

  assign stage_region[0] = pix_region;
  assign stage_pitch[0] = input_pitch;
  assign stage_live[0] = pix_data;
  assign stage_address[0] = write_pointer;
  assign stage_first_line[0] = input_first_line;
  assign stage_line_start[0] = input_line_start;

  // table lookup for the word in the input register
  assign stage_score_shift[1] = active_score_shift[stage_region[1]];
  assign stage_gain[1] = active_gain[stage_region[1]];
  assign stage_fx[1] = active_fx;
  assign stage_fy[1] = active_fy;

  for (genvar stage = 1; stage <= LANE_DEPTH; stage++) begin : g_stage
    logic [REGION_BITS-1:0] region;
    logic [1:0]             pitch;

    always_ff @(posedge stage_clock[stage]) begin
      region <= stage_region[stage-1];
      pitch <= stage_pitch[stage-1];
    end

    assign stage_region[stage] = region;
    assign stage_pitch[stage] = pitch;

    if (stage <= LIVE_STAGES) begin : g_live
      logic [WORD_BITS-1:0] live;

      always_ff @(posedge stage_clock[stage]) begin
        live <= stage_live[stage-1];
      end

      assign stage_live[stage] = live;
    end

    if (stage <= 2) begin : g_address
      logic [ADDRESS_BITS-1:0] address;
      logic                    first_line;
      logic                    line_start;

      always_ff @(posedge stage_clock[stage]) begin
        address <= stage_address[stage-1];
        first_line <= stage_first_line[stage-1];
        line_start <= stage_line_start[stage-1];
      end

      assign stage_address[stage] = address;
      assign stage_first_line[stage] = first_line;
      assign stage_line_start[stage] = line_start;
    end

    if (stage >= 2 && stage <= 3) begin : g_fx
      logic [3:0] fx;

      always_ff @(posedge stage_clock[stage]) begin
        fx <= stage_fx[stage-1];
      end

      assign stage_fx[stage] = fx;
    end

    if (stage >= 2 && stage <= 5) begin : g_fy
      logic [3:0] fy;

      always_ff @(posedge stage_clock[stage]) begin
        fy <= stage_fy[stage-1];
      end

      assign stage_fy[stage] = fy;
    end

    if (stage >= 2 && stage <= 6) begin : g_gain
      logic [7:0] gain;

      always_ff @(posedge stage_clock[stage]) begin
        gain <= stage_gain[stage-1];
      end

      assign stage_gain[stage] = gain;
    end

    if (stage >= 2 && stage <= 8) begin : g_score_shift
      logic [2:0] score_shift;

      always_ff @(posedge stage_clock[stage]) begin
        score_shift <= stage_score_shift[stage-1];
      end

      assign stage_score_shift[stage] = score_shift;
    end
  end

  // ARRAY DETECTOR
  dsel_lane_array u_array (
    .clk                (clk),
    .reset              (reset),
    .stage_clock        (stage_clock[LANE_DEPTH:2]),
    .stage_valid        (stage_valid[2:1]),
    .read_enable        (pix_valid),
    .read_address       (delay_read_address),
    .live               (stage_live[2:1]),
    .live_region        (stage_region[1]),
    .live_pitch         (stage_pitch[1]),
    .run_long_enough    (run_long_enough),
    .write_address      (stage_address[2:1]),
    .score_shift        (stage_score_shift[3]),
    .array_score        (res_array),
    .array_valid        (res_array_valid)
  );

  // REFERENCE BUFFER AND CREDITS
  logic [WORD_BITS-1:0] reference_word;
  logic                 reference_present;
  logic                 reference_usable;

  dsel_lane_reference u_reference (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .stage_clock        (stage_clock[2]),
    .live_valid         (pix_valid),
    .live_line          (stage_line[2]),
    .ref_valid          (ref_valid),
    .ref_line           (ref_line),
    .ref_data           (ref_data),
    .ref_credit         (ref_credit),
    .reference_word     (reference_word),
    .reference_present  (reference_present),
    .reference_usable   (reference_usable),
    .ref_overrun        (ref_overrun),
    .ref_missing        (ref_missing),
    .ref_misaligned     (ref_misaligned)
  );

  // DIE-TO-DIE DETECTOR
  dsel_lane_d2d u_d2d (
    .clk                (clk),
    .reset              (reset),
    .stage_clock        (stage_clock[LANE_DEPTH:2]),
    .read_enable        (pix_valid),
    .read_address       (write_pointer[COLUMN_BITS-1:0]),
    .write_address      (stage_address[2][COLUMN_BITS-1:0]),
    .reference_word     (reference_word),
    .reference_present  (reference_present),
    .reference_usable   (reference_usable),
    .line_start         (stage_line_start[2]),
    .first_line         (stage_first_line[2]),
    .fx                 (stage_fx[3]),
    .fy                 (stage_fy[5]),
    .gain               (stage_gain[6]),
    .live               (stage_live[7]),
    .score_shift        (stage_score_shift[8]),
    .d2d_score          (res_d2d),
    .d2d_valid          (res_d2d_valid)
  );

  // ABSOLUTE DETECTOR
  dsel_lane_absolute u_absolute (
    .clk                (clk),
    .stage_clock        (stage_clock[LANE_DEPTH:2]),
    .read_enable        (pix_valid),
    .read_address       (write_pointer[COLUMN_BITS-1:0]),
    .write_enable       (stage_valid[1]),
    .write_address      (stage_address[1][COLUMN_BITS-1:0]),
    .write_data         (stage_live[1]),
    .live               (stage_live[3:2]),
    .line_start         (stage_line_start[2]),
    .first_line         (stage_first_line[2]),
    .score_shift        (stage_score_shift[4]),
    .absolute_score     (res_abs)
  );

  // OUTPUTS
  assign res_valid = stage_valid[LANE_DEPTH];
  assign res_line = stage_line[LANE_DEPTH];
  assign res_swath = stage_swath[LANE_DEPTH];
  assign res_region = stage_region[LANE_DEPTH];
  assign res_array_pitch = stage_pitch[LANE_DEPTH];

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
