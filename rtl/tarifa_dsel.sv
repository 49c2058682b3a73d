// Top level of the detection selector with the region map and the register port.
module tarifa_dsel
  import dsel_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          host_clk,
  input  logic                          host_rst_n,
  // pixel stream
  input  logic                          pix_valid,
  input  logic                          pix_line,
  input  logic                          pix_swath,
  input  logic [LANES*WORD_BITS-1:0]    pix_data,
  // reference streams
  input  logic [LANES-1:0]              ref_valid,
  input  logic [LANES-1:0]              ref_line,
  input  logic [LANES*WORD_BITS-1:0]    ref_data,
  output logic [LANES-1:0]              ref_credit,
  // results
  output logic                          res_valid,
  output logic                          res_line,
  output logic                          res_swath,
  output logic [SLOTS*SCORE_BITS-1:0]   res_data,
  // register port
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [15:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int XBAR_SCAN = LANES * LANE_CHAINS;
  localparam int TOP_SCAN = XBAR_SCAN + XBAR_CHAINS;

  // RESETS
  logic       core_reset_n;
  logic [4:0] partition_reset_n;
  logic       handshake_reset_n;
  logic       host_reset_n;

  // REGISTER PORT
  logic        host_request;
  logic        pending;
  logic        performed;
  logic        done;
  logic [31:0] read_data;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;

  // REGISTER BUS
  logic [4:0]  cb_req;
  logic [31:0] lane0_rdata;
  logic [31:0] lane1_rdata;
  logic [31:0] lane2_rdata;
  logic [31:0] lane3_rdata;
  logic [31:0] xbar_rdata;

  // REGION MAP
  logic        map_request;
  logic        map_done;
  logic [31:0] map_read_data;
  logic [5:0]  inject_first;
  logic        inject_first_enable;
  logic [5:0]  inject_second;
  logic        inject_second_enable;
  logic        inject_clear;
  logic        fetch_start;
  logic [6:0]  fetch_row;
  logic        fill_valid;
  logic        fill_row0;
  logic [3:0]  fill_entry;
  logic [31:0] fill_data;
  logic        row0_ready;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;

  // ROW BUFFERS
  logic         load_from_row0;
  logic         load_from_next;
  logic [511:0] row0_regions;
  logic [511:0] current_regions;
  logic [511:0] next_regions;

  // STREAM
  logic stream_enabled;
  logic stream_error;
  logic too_long;
  logic row0_not_ready;

  // LANE INPUTS
  logic [LANES-1:0]             lane_pix_valid;
  logic [LANES-1:0]             lane_pix_line;
  logic [LANES-1:0]             lane_pix_swath;
  logic [LANES*WORD_BITS-1:0]   lane_pix_data;
  logic [LANES*REGION_BITS-1:0] lane_pix_region;
  logic [LANES-1:0]             lane_ref_valid;
  logic [LANES-1:0]             lane_ref_line;
  logic [LANES*WORD_BITS-1:0]   lane_ref_data;
  logic [LANES-1:0]             lane_ref_credit;

  // LANE RESULTS
  logic [LANES-1:0]             lane_res_valid;
  logic [LANES-1:0]             lane_res_line;
  logic [LANES-1:0]             lane_res_swath;
  logic [LANES*REGION_BITS-1:0] lane_res_region;
  logic [LANES*SCORE_WORD-1:0]  lane_res_d2d;
  logic [LANES-1:0]             lane_res_d2d_valid;
  logic [LANES*SCORE_WORD-1:0]  lane_res_abs;
  logic [LANES*SCORE_WORD-1:0]  lane_res_array;
  logic [LANES-1:0]             lane_res_array_valid;
  logic [LANES*2-1:0]           lane_res_array_pitch;

  // Unused top chain inputs
  logic unused_scan;

  assign unused_scan = ^scan_in[SCAN_CHAINS-1:TOP_SCAN];

  // RESETS
  dsel_top_reset u_reset (
    .clk               (clk),
    .host_clk          (host_clk),
    .rst_n             (rst_n),
    .host_rst_n        (host_rst_n),
    .core_reset_n      (core_reset_n),
    .partition_reset_n (partition_reset_n),
    .handshake_reset_n (handshake_reset_n),
    .host_reset_n      (host_reset_n)
  );

  // REGISTER PORT
  dsel_top_host_port u_host_port (
    .host_clk         (host_clk),
    .host_reset_n     (host_reset_n),
    .host_reset_pin_n (host_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .request          (host_request),
    .performed        (performed),
    .read_data        (read_data)
  );

  dsel_top_core_port u_core_port (
    .clk               (clk),
    .handshake_reset_n (handshake_reset_n),
    .scan_en           (scan_en),
    .request           (host_request),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .done              (done),
    .pending           (pending),
    .performed         (performed),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data)
  );

  // REGISTER BUS
  dsel_top_bus u_bus (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .pix_valid            (pix_valid),
    .pix_swath            (pix_swath),
    .pending              (pending),
    .command_write        (command_write),
    .command_address      (command_address),
    .command_data         (command_data[14:0]),
    .done                 (done),
    .read_data            (read_data),
    .cb_req               (cb_req),
    .lane0_rdata          (lane0_rdata),
    .lane1_rdata          (lane1_rdata),
    .lane2_rdata          (lane2_rdata),
    .lane3_rdata          (lane3_rdata),
    .xbar_rdata           (xbar_rdata),
    .map_request          (map_request),
    .map_done             (map_done),
    .map_read_data        (map_read_data),
    .inject_first         (inject_first),
    .inject_first_enable  (inject_first_enable),
    .inject_second        (inject_second),
    .inject_second_enable (inject_second_enable),
    .inject_clear         (inject_clear),
    .row0_ready           (row0_ready),
    .stream_enabled       (stream_enabled),
    .stream_error         (stream_error),
    .too_long             (too_long),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrectable    (ecc_uncorrectable),
    .row0_not_ready       (row0_not_ready)
  );

  // REGION MAP
  dsel_top_map u_map (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .fetch_start          (fetch_start),
    .fetch_row            (fetch_row),
    .fill_valid           (fill_valid),
    .fill_row0            (fill_row0),
    .fill_entry           (fill_entry),
    .fill_data            (fill_data),
    .row0_ready           (row0_ready),
    .host_request         (map_request),
    .host_write           (command_write),
    .host_entry           (command_address[10:0]),
    .host_data            (command_data),
    .host_done            (map_done),
    .host_read_data       (map_read_data),
    .inject_first         (inject_first),
    .inject_first_enable  (inject_first_enable),
    .inject_second        (inject_second),
    .inject_second_enable (inject_second_enable),
    .inject_clear         (inject_clear),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrectable    (ecc_uncorrectable)
  );

  dsel_top_rows u_rows (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_row0       (fill_row0),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .load_from_row0  (load_from_row0),
    .load_from_next  (load_from_next),
    .row0_regions    (row0_regions),
    .current_regions (current_regions),
    .next_regions    (next_regions)
  );

  // WEST INPUT REGISTER
  dsel_top_west u_west (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .pix_valid       (pix_valid),
    .pix_line        (pix_line),
    .pix_swath       (pix_swath),
    .pix_data        (pix_data),
    .row0_regions    (row0_regions),
    .current_regions (current_regions),
    .next_regions    (next_regions),
    .row0_ready      (row0_ready),
    .load_from_row0  (load_from_row0),
    .load_from_next  (load_from_next),
    .fetch_start     (fetch_start),
    .fetch_row       (fetch_row),
    .lane_valid      (lane_pix_valid),
    .lane_line       (lane_pix_line),
    .lane_swath      (lane_pix_swath),
    .lane_data       (lane_pix_data),
    .lane_region     (lane_pix_region),
    .stream_enabled  (stream_enabled),
    .stream_error    (stream_error),
    .too_long        (too_long),
    .row0_not_ready  (row0_not_ready)
  );

  // SOUTH REGISTERS
  dsel_top_south u_south (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .ref_valid       (ref_valid),
    .ref_line        (ref_line),
    .ref_data        (ref_data),
    .ref_credit      (ref_credit),
    .lane_ref_valid  (lane_ref_valid),
    .lane_ref_line   (lane_ref_line),
    .lane_ref_data   (lane_ref_data),
    .lane_ref_credit (lane_ref_credit)
  );

  // LANES
  dsel_lane u_lane0 (
    .clk             (clk),
    .rst_n           (partition_reset_n[0]),
    .pix_valid       (lane_pix_valid[0]),
    .pix_line        (lane_pix_line[0]),
    .pix_swath       (lane_pix_swath[0]),
    .pix_data        (lane_pix_data[WORD_BITS*0 +: WORD_BITS]),
    .pix_region      (lane_pix_region[REGION_BITS*0 +: REGION_BITS]),
    .ref_valid       (lane_ref_valid[0]),
    .ref_line        (lane_ref_line[0]),
    .ref_data        (lane_ref_data[WORD_BITS*0 +: WORD_BITS]),
    .ref_credit      (lane_ref_credit[0]),
    .res_valid       (lane_res_valid[0]),
    .res_line        (lane_res_line[0]),
    .res_swath       (lane_res_swath[0]),
    .res_region      (lane_res_region[REGION_BITS*0 +: REGION_BITS]),
    .res_d2d         (lane_res_d2d[SCORE_WORD*0 +: SCORE_WORD]),
    .res_d2d_valid   (lane_res_d2d_valid[0]),
    .res_abs         (lane_res_abs[SCORE_WORD*0 +: SCORE_WORD]),
    .res_array       (lane_res_array[SCORE_WORD*0 +: SCORE_WORD]),
    .res_array_valid (lane_res_array_valid[0]),
    .res_array_pitch (lane_res_array_pitch[2*0 +: 2]),
    .cb_req          (cb_req[0]),
    .cb_write        (command_write),
    .cb_addr         (command_address[CB_ADDR_BITS-1:0]),
    .cb_wdata        (command_data),
    .cb_rdata        (lane0_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[LANE_CHAINS*0 +: LANE_CHAINS]),
    .scan_out        (scan_out[LANE_CHAINS*0 +: LANE_CHAINS])
  );

  dsel_lane u_lane1 (
    .clk             (clk),
    .rst_n           (partition_reset_n[1]),
    .pix_valid       (lane_pix_valid[1]),
    .pix_line        (lane_pix_line[1]),
    .pix_swath       (lane_pix_swath[1]),
    .pix_data        (lane_pix_data[WORD_BITS*1 +: WORD_BITS]),
    .pix_region      (lane_pix_region[REGION_BITS*1 +: REGION_BITS]),
    .ref_valid       (lane_ref_valid[1]),
    .ref_line        (lane_ref_line[1]),
    .ref_data        (lane_ref_data[WORD_BITS*1 +: WORD_BITS]),
    .ref_credit      (lane_ref_credit[1]),
    .res_valid       (lane_res_valid[1]),
    .res_line        (lane_res_line[1]),
    .res_swath       (lane_res_swath[1]),
    .res_region      (lane_res_region[REGION_BITS*1 +: REGION_BITS]),
    .res_d2d         (lane_res_d2d[SCORE_WORD*1 +: SCORE_WORD]),
    .res_d2d_valid   (lane_res_d2d_valid[1]),
    .res_abs         (lane_res_abs[SCORE_WORD*1 +: SCORE_WORD]),
    .res_array       (lane_res_array[SCORE_WORD*1 +: SCORE_WORD]),
    .res_array_valid (lane_res_array_valid[1]),
    .res_array_pitch (lane_res_array_pitch[2*1 +: 2]),
    .cb_req          (cb_req[1]),
    .cb_write        (command_write),
    .cb_addr         (command_address[CB_ADDR_BITS-1:0]),
    .cb_wdata        (command_data),
    .cb_rdata        (lane1_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[LANE_CHAINS*1 +: LANE_CHAINS]),
    .scan_out        (scan_out[LANE_CHAINS*1 +: LANE_CHAINS])
  );

  dsel_lane u_lane2 (
    .clk             (clk),
    .rst_n           (partition_reset_n[2]),
    .pix_valid       (lane_pix_valid[2]),
    .pix_line        (lane_pix_line[2]),
    .pix_swath       (lane_pix_swath[2]),
    .pix_data        (lane_pix_data[WORD_BITS*2 +: WORD_BITS]),
    .pix_region      (lane_pix_region[REGION_BITS*2 +: REGION_BITS]),
    .ref_valid       (lane_ref_valid[2]),
    .ref_line        (lane_ref_line[2]),
    .ref_data        (lane_ref_data[WORD_BITS*2 +: WORD_BITS]),
    .ref_credit      (lane_ref_credit[2]),
    .res_valid       (lane_res_valid[2]),
    .res_line        (lane_res_line[2]),
    .res_swath       (lane_res_swath[2]),
    .res_region      (lane_res_region[REGION_BITS*2 +: REGION_BITS]),
    .res_d2d         (lane_res_d2d[SCORE_WORD*2 +: SCORE_WORD]),
    .res_d2d_valid   (lane_res_d2d_valid[2]),
    .res_abs         (lane_res_abs[SCORE_WORD*2 +: SCORE_WORD]),
    .res_array       (lane_res_array[SCORE_WORD*2 +: SCORE_WORD]),
    .res_array_valid (lane_res_array_valid[2]),
    .res_array_pitch (lane_res_array_pitch[2*2 +: 2]),
    .cb_req          (cb_req[2]),
    .cb_write        (command_write),
    .cb_addr         (command_address[CB_ADDR_BITS-1:0]),
    .cb_wdata        (command_data),
    .cb_rdata        (lane2_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[LANE_CHAINS*2 +: LANE_CHAINS]),
    .scan_out        (scan_out[LANE_CHAINS*2 +: LANE_CHAINS])
  );

  dsel_lane u_lane3 (
    .clk             (clk),
    .rst_n           (partition_reset_n[3]),
    .pix_valid       (lane_pix_valid[3]),
    .pix_line        (lane_pix_line[3]),
    .pix_swath       (lane_pix_swath[3]),
    .pix_data        (lane_pix_data[WORD_BITS*3 +: WORD_BITS]),
    .pix_region      (lane_pix_region[REGION_BITS*3 +: REGION_BITS]),
    .ref_valid       (lane_ref_valid[3]),
    .ref_line        (lane_ref_line[3]),
    .ref_data        (lane_ref_data[WORD_BITS*3 +: WORD_BITS]),
    .ref_credit      (lane_ref_credit[3]),
    .res_valid       (lane_res_valid[3]),
    .res_line        (lane_res_line[3]),
    .res_swath       (lane_res_swath[3]),
    .res_region      (lane_res_region[REGION_BITS*3 +: REGION_BITS]),
    .res_d2d         (lane_res_d2d[SCORE_WORD*3 +: SCORE_WORD]),
    .res_d2d_valid   (lane_res_d2d_valid[3]),
    .res_abs         (lane_res_abs[SCORE_WORD*3 +: SCORE_WORD]),
    .res_array       (lane_res_array[SCORE_WORD*3 +: SCORE_WORD]),
    .res_array_valid (lane_res_array_valid[3]),
    .res_array_pitch (lane_res_array_pitch[2*3 +: 2]),
    .cb_req          (cb_req[3]),
    .cb_write        (command_write),
    .cb_addr         (command_address[CB_ADDR_BITS-1:0]),
    .cb_wdata        (command_data),
    .cb_rdata        (lane3_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[LANE_CHAINS*3 +: LANE_CHAINS]),
    .scan_out        (scan_out[LANE_CHAINS*3 +: LANE_CHAINS])
  );

  // CROSSBAR
  // The crossbar lies across the die from the register port, so its bus
  // takes one register stage each way; its reads finish two cycles later.
  logic                    xbar_cb_req;
  logic                    xbar_cb_write;
  logic [CB_ADDR_BITS-1:0] xbar_cb_addr;
  logic [31:0]             xbar_cb_wdata;
  logic [31:0]             xbar_cb_rdata;

  dsel_top_bus_repeater u_xbar_bus (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .request    (cb_req[4]),
    .write      (command_write),
    .address    (command_address[CB_ADDR_BITS-1:0]),
    .write_data (command_data),
    .read_data  (xbar_rdata),
    .cb_req     (xbar_cb_req),
    .cb_write   (xbar_cb_write),
    .cb_addr    (xbar_cb_addr),
    .cb_wdata   (xbar_cb_wdata),
    .cb_rdata   (xbar_cb_rdata)
  );

  dsel_xbar u_xbar (
    .clk              (clk),
    .rst_n            (partition_reset_n[4]),
    .lane_valid       (lane_res_valid),
    .lane_line        (lane_res_line),
    .lane_swath       (lane_res_swath),
    .lane_region      (lane_res_region),
    .lane_d2d         (lane_res_d2d),
    .lane_d2d_valid   (lane_res_d2d_valid),
    .lane_abs         (lane_res_abs),
    .lane_array       (lane_res_array),
    .lane_array_valid (lane_res_array_valid),
    .lane_array_pitch (lane_res_array_pitch),
    .res_valid        (res_valid),
    .res_line         (res_line),
    .res_swath        (res_swath),
    .res_data         (res_data),
    .cb_req           (xbar_cb_req),
    .cb_write         (xbar_cb_write),
    .cb_addr          (xbar_cb_addr),
    .cb_wdata         (xbar_cb_wdata),
    .cb_rdata         (xbar_cb_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[XBAR_SCAN +: XBAR_CHAINS]),
    .scan_out         (scan_out[XBAR_SCAN +: XBAR_CHAINS])
  );

  // The top chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN] = '0;

endmodule
