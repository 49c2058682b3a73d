// Reference alignment buffer with the credit return of the lane.
module dsel_lane_reference
  import dsel_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 stage_clock,       // stage 2
  input  logic                 live_valid,        // input pins
  input  logic                 live_line,         // stage 2

  input  logic                 ref_valid,
  input  logic                 ref_line,
  input  logic [WORD_BITS-1:0] ref_data,
  output logic                 ref_credit,

  output logic [WORD_BITS-1:0] reference_word,    // stage 2
  output logic                 reference_present, // stage 2
  output logic                 reference_usable,  // stage 2

  output logic                 ref_overrun,
  output logic                 ref_missing,
  output logic                 ref_misaligned
);

  localparam int MACRO_BITS   = 64;
  localparam int POINTER_BITS = $clog2(CREDITS);
  localparam int COUNT_BITS   = $clog2(CREDITS) + 1;
  localparam int OWED_BITS    = $clog2(MAX_LINES * LINE_WORDS) + 1;
  localparam int WAIT_BITS    = $clog2(CREDIT_DELAY);

  // The first pulse leaves 16 cycles after rst_n rises at the lane pin. The
  // reset register and the credit register take two of those cycles.
  localparam logic [WAIT_BITS-1:0] WAIT_LAST = WAIT_BITS'(CREDIT_DELAY - 2);

  // ARRIVAL REGISTER
  logic                 arrival_valid;
  logic                 arrival_line;
  logic [WORD_BITS-1:0] arrival_data;
  logic                 arrival_clock;

  dsel_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= ref_valid;
    end
  end

  always_ff @(posedge arrival_clock) begin
    arrival_line <= ref_line;
    arrival_data <= ref_data;
  end

  // BUFFER CONTROL
  // A live word takes its reference at the edge that loads the input
  // register. A reference word is written one cycle after it arrives and
  // only counts as stored from then on, so the read and write addresses
  // differ whenever both are enabled.
  logic [COUNT_BITS-1:0]   outstanding;
  logic [COUNT_BITS-1:0]   to_send;
  logic [COUNT_BITS-1:0]   stored;
  logic [OWED_BITS-1:0]    owed;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    take;
  logic                    accepted;
  logic                    drop;
  logic                    store;

  assign take = live_valid & (stored != '0);
  assign ref_missing = live_valid & (stored == '0);

  assign accepted = arrival_valid & (outstanding != '0);
  assign ref_overrun = arrival_valid & (outstanding == '0);

  // an owed word, or the one the missing live word needed, is dropped
  assign drop = accepted & ((owed != '0) | ref_missing);
  assign store = accepted & !drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(take);
      write_pointer <= write_pointer + POINTER_BITS'(store);
      read_pointer <= read_pointer + POINTER_BITS'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
    end else if (ref_missing && !drop && !(&owed)) begin
      owed <= owed + 1'b1;
    end else if (drop && !ref_missing) begin
      owed <= owed - 1'b1;
    end
  end

  // CREDITS
  logic [WAIT_BITS-1:0] wait_count;
  logic                 granting;
  logic                 pulse;

  assign granting = (wait_count == WAIT_LAST);
  assign pulse = granting & (to_send != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (!granting) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      to_send <= COUNT_BITS'(CREDITS);
      outstanding <= '0;
      ref_credit <= 1'b0;
    end else begin
      to_send <= to_send + COUNT_BITS'(take) + COUNT_BITS'(drop) - COUNT_BITS'(pulse);
      outstanding <= outstanding + COUNT_BITS'(pulse) - COUNT_BITS'(accepted);
      ref_credit <= pulse;
    end
  end

  // ALIGNMENT BUFFER
  logic [2*MACRO_BITS-1:0] write_data;
  logic [2*MACRO_BITS-1:0] read_data;

  assign write_data = (2 * MACRO_BITS)'({arrival_line, arrival_data});

  dsel_ram_128x64 u_buffer_low (
    .clk           (clk),
    .read_enable   (take),
    .read_address  (read_pointer),
    .read_data     (read_data[MACRO_BITS-1:0]),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (write_data[MACRO_BITS-1:0])
  );

  dsel_ram_128x64 u_buffer_high (
    .clk           (clk),
    .read_enable   (take),
    .read_address  (read_pointer),
    .read_data     (read_data[2*MACRO_BITS-1:MACRO_BITS]),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (write_data[2*MACRO_BITS-1:MACRO_BITS])
  );

  // READ DATA REGISTER
  logic       reference_line;
  logic [2:1] present;

  always_ff @(posedge stage_clock) begin
    reference_word <= read_data[WORD_BITS-1:0];
    reference_line <= read_data[WORD_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present <= '0;
    end else begin
      present <= {present[1], take};
    end
  end

  // LINE MARKER CHECK
  assign reference_present = present[2];
  assign reference_usable = present[2] & (reference_line == live_line);
  assign ref_misaligned = present[2] & (reference_line != live_line);

endmodule
