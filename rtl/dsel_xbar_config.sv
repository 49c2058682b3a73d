// Staged and active detector and slot tables behind the register bus.
module dsel_xbar_config
  import dsel_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic                       cb_req,
  input  logic                       cb_write,
  input  logic [CB_ADDR_BITS-1:0]    cb_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                cb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                cb_rdata,

  input  logic                       detector_switch,
  input  logic                       slot_switch,
  output logic [REGIONS*2-1:0]       active_detector,
  output logic [SLOTS*SLOT_BITS-1:0] active_slot
);

  localparam logic [CB_ADDR_BITS-1:0] DETECTOR_OFFSET = 8'h10;
  localparam logic [CB_ADDR_BITS-1:0] SLOT_OFFSET = 8'h20;

  // ADDRESS DECODE
  logic detector_write;
  logic slot_write;

  assign detector_write = cb_req && cb_write && cb_addr[CB_ADDR_BITS-1:REGION_BITS] == DETECTOR_OFFSET[CB_ADDR_BITS-1:REGION_BITS];
  assign slot_write = cb_req && cb_write && cb_addr[CB_ADDR_BITS-1:SLOT_BITS] == SLOT_OFFSET[CB_ADDR_BITS-1:SLOT_BITS];

  // STAGED TABLES
  logic                       staged_detector_clk;
  logic                       staged_slot_clk;
  logic [REGIONS*2-1:0]       staged_detector;
  logic [SLOTS*SLOT_BITS-1:0] staged_slot;

  dsel_clock_gate u_staged_detector_gate (
    .clk         (clk),
    .enable      (reset || detector_write),
    .test_enable (test_enable),
    .gated_clk   (staged_detector_clk)
  );

  dsel_clock_gate u_staged_slot_gate (
    .clk         (clk),
    .enable      (reset || slot_write),
    .test_enable (test_enable),
    .gated_clk   (staged_slot_clk)
  );

  // Writes decode the offset entry by entry. A write at a computed bit
  // offset comes out of some netlist writers as an out-of-range part select.
  always_ff @(posedge staged_detector_clk) begin
    if (reset) begin
      staged_detector <= '0;
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        if (cb_addr[REGION_BITS-1:0] == REGION_BITS'(region)) begin
          staged_detector[region*2 +: 2] <= cb_wdata[1:0];
        end
      end
    end
  end

  always_ff @(posedge staged_slot_clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        staged_slot[slot*SLOT_BITS +: SLOT_BITS] <= SLOT_BITS'(slot);
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (cb_addr[SLOT_BITS-1:0] == SLOT_BITS'(slot)) begin
          staged_slot[slot*SLOT_BITS +: SLOT_BITS] <= cb_wdata[SLOT_BITS-1:0];
        end
      end
    end
  end

  // ACTIVE TABLES
  logic active_detector_clk;
  logic active_slot_clk;

  dsel_clock_gate u_active_detector_gate (
    .clk         (clk),
    .enable      (reset || detector_switch),
    .test_enable (test_enable),
    .gated_clk   (active_detector_clk)
  );

  dsel_clock_gate u_active_slot_gate (
    .clk         (clk),
    .enable      (reset || slot_switch),
    .test_enable (test_enable),
    .gated_clk   (active_slot_clk)
  );

  always_ff @(posedge active_detector_clk) begin
    if (reset) begin
      active_detector <= '0;
    end else begin
      active_detector <= staged_detector;
    end
  end

  always_ff @(posedge active_slot_clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        active_slot[slot*SLOT_BITS +: SLOT_BITS] <= SLOT_BITS'(slot);
      end
    end else begin
      active_slot <= staged_slot;
    end
  end

  // READ BACK
  logic                    read_pending;
  logic [CB_ADDR_BITS-1:0] read_offset;
  logic [SLOT_BITS-1:0]    read_value;
  logic [SLOT_BITS-1:0]    read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cb_req && !cb_write;
    end
    if (cb_req) begin
      read_offset <= cb_addr;
    end
  end

  always_comb begin
    read_value = '0;
    if (read_offset[CB_ADDR_BITS-1:REGION_BITS] == DETECTOR_OFFSET[CB_ADDR_BITS-1:REGION_BITS]) begin
      read_value = SLOT_BITS'(staged_detector[read_offset[REGION_BITS-1:0]*2 +: 2]);
    end
    if (read_offset[CB_ADDR_BITS-1:SLOT_BITS] == SLOT_OFFSET[CB_ADDR_BITS-1:SLOT_BITS]) begin
      read_value = staged_slot[read_offset[SLOT_BITS-1:0]*SLOT_BITS +: SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= read_value;
    end else begin
      read_data <= '0;
    end
  end

  assign cb_rdata = 32'(read_data);

endmodule
