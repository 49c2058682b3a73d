// Retiming buffers and read data register of one lane.
module dsel_xbar_retime
  import dsel_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(RETIME_WORDS)
) (
  input  logic                    clk,
  input  logic                    test_enable,

  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [SCORE_WORD-1:0]   write_d2d,
  input  logic [SCORE_WORD-1:0]   write_abs,
  input  logic [SCORE_WORD-1:0]   write_array,
  input  logic                    write_array_valid,
  input  logic [1:0]              write_array_pitch,  // pitch minus 1
  output logic                    array_set,
  output logic [ADDRESS_BITS-1:0] array_address,

  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    read_enable,
  input  logic                    read_array_enable,
  input  logic                    read_valid,
  input  logic [REGION_BITS-1:0]  read_region,
  input  logic                    read_d2d_valid,
  input  logic                    read_array_valid,

  output logic [SCORE_WORD-1:0]   retimed_d2d,
  output logic [SCORE_WORD-1:0]   retimed_abs,
  output logic [SCORE_WORD-1:0]   retimed_array,
  output logic [REGION_BITS-1:0]  retimed_region,
  output logic                    retimed_d2d_valid,
  output logic                    retimed_array_valid
);

  localparam logic [1:0] PITCH_FOUR = 2'd3;

  // ARRAY ADDRESS
  logic       array_bypass;
  logic [2:0] array_lines;

  // A pitch-4 result arrives in the cycle its centre word is read, so it goes
  // straight to the read data register instead of the buffer.
  assign array_bypass = write_valid && write_array_valid && write_array_pitch == PITCH_FOUR;
  assign array_set = write_valid && write_array_valid && write_array_pitch != PITCH_FOUR;

  // centre word, 32p words back
  assign array_lines = {1'b0, write_array_pitch} + 3'd1;
  assign array_address = write_address - ADDRESS_BITS'(LINE_WORDS * array_lines);

  // BUFFERS
  logic [SCORE_WORD-1:0] d2d_read_data;
  logic [SCORE_WORD-1:0] abs_read_data;
  logic [SCORE_WORD-1:0] array_read_data;

  dsel_ram_128x64 u_d2d (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (d2d_read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_d2d)
  );

  dsel_ram_128x64 u_abs (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (abs_read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_abs)
  );

  dsel_ram_128x64 u_array (
    .clk           (clk),
    .read_enable   (read_array_enable),
    .read_address  (read_address),
    .read_data     (array_read_data),
    .write_enable  (array_set),
    .write_address (array_address),
    .write_data    (write_array)
  );

  // READ DATA REGISTER
  logic read_clk;

  dsel_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    retimed_d2d <= d2d_read_data;
    retimed_abs <= abs_read_data;
    retimed_array <= array_bypass ? write_array : array_read_data;
    retimed_region <= read_region;
    retimed_d2d_valid <= read_d2d_valid;
    retimed_array_valid <= array_bypass || read_array_valid;
  end

endmodule
