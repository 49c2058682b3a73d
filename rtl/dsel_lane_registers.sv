// Lane registers with the staged and active region tables.
module dsel_lane_registers
  import dsel_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    cb_req,
  input  logic                    cb_write,
  input  logic [CB_ADDR_BITS-1:0] cb_addr,
  input  logic [31:0]             cb_wdata,
  output logic [31:0]             cb_rdata,

  input  logic                    table_switch,
  input  logic [2:0]              error_set,

  output logic [REGIONS-1:0][1:0] staged_pitch,
  output logic [REGIONS-1:0][1:0] active_pitch,
  output logic [REGIONS-1:0][2:0] active_score_shift,
  output logic [REGIONS-1:0][7:0] active_gain,
  output logic [3:0]              active_fx,
  output logic [3:0]              active_fy
);

  localparam logic [CB_ADDR_BITS-1:0] LANE_ERROR_OFFSET = 8'h02;
  localparam logic [CB_ADDR_BITS-1:0] REGION_OFFSET     = 8'h10;
  localparam logic [CB_ADDR_BITS-1:0] SHIFT_OFFSET      = 8'h40;
  localparam logic [7:0]              UNITY_GAIN        = 8'h80;

  // ADDRESS DECODE
  logic write_access;
  logic error_write;
  logic region_write;
  logic shift_write;

  assign write_access = cb_req & cb_write;
  assign error_write = write_access & (cb_addr == LANE_ERROR_OFFSET);
  assign region_write = write_access & (cb_addr[CB_ADDR_BITS-1:REGION_BITS] == REGION_OFFSET[CB_ADDR_BITS-1:REGION_BITS]);
  assign shift_write = write_access & (cb_addr == SHIFT_OFFSET);

  // STAGED TABLES
  logic [REGIONS-1:0][2:0] staged_score_shift;
  logic [REGIONS-1:0][7:0] staged_gain;
  logic [3:0]              staged_fx;
  logic [3:0]              staged_fy;

  for (genvar region = 0; region < REGIONS; region++) begin : g_staged_region
    logic       selected;
    logic       region_clock;
    logic [1:0] pitch;
    logic [2:0] score_shift;
    logic [7:0] gain;

    assign selected = region_write & (cb_addr[REGION_BITS-1:0] == REGION_BITS'(region));

    dsel_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected | reset),
      .test_enable (scan_en),
      .gated_clk   (region_clock)
    );

    always_ff @(posedge region_clock) begin
      if (reset) begin
        pitch <= '0;
        score_shift <= '0;
        gain <= UNITY_GAIN;
      end else begin
        pitch <= cb_wdata[1:0];
        score_shift <= cb_wdata[4:2];
        gain <= cb_wdata[15:8];
      end
    end

    assign staged_pitch[region] = pitch;
    assign staged_score_shift[region] = score_shift;
    assign staged_gain[region] = gain;
  end

  logic shift_clock;

  dsel_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_write | reset),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (reset) begin
      staged_fx <= '0;
      staged_fy <= '0;
    end else begin
      staged_fx <= cb_wdata[3:0];
      staged_fy <= cb_wdata[7:4];
    end
  end

  // ACTIVE TABLES
  logic active_clock;

  dsel_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (table_switch | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      active_pitch <= '0;
      active_score_shift <= '0;
      active_gain <= {REGIONS{UNITY_GAIN}};
      active_fx <= '0;
      active_fy <= '0;
    end else begin
      active_pitch <= staged_pitch;
      active_score_shift <= staged_score_shift;
      active_gain <= staged_gain;
      active_fx <= staged_fx;
      active_fy <= staged_fy;
    end
  end

  // LANE ERROR
  // A hardware set wins over a clear in the same cycle.
  logic [2:0] lane_error;
  logic [2:0] error_clear;

  assign error_clear = error_write ? cb_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_error <= '0;
    end else begin
      lane_error <= (lane_error & ~error_clear) | error_set;
    end
  end

  // READ BACK
  logic                    read_request;
  logic [CB_ADDR_BITS-1:0] read_address;
  logic [31:0]             read_value;
  logic [REGION_BITS-1:0]  read_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end else begin
      read_request <= cb_req & !cb_write;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= cb_addr;
  end

  assign read_region = read_address[REGION_BITS-1:0];

  always_comb begin
    read_value = '0;
    if (read_address == LANE_ERROR_OFFSET) begin
      read_value[2:0] = lane_error;
    end
    if (read_address[CB_ADDR_BITS-1:REGION_BITS] == REGION_OFFSET[CB_ADDR_BITS-1:REGION_BITS]) begin
      read_value[1:0] = staged_pitch[read_region];
      read_value[4:2] = staged_score_shift[read_region];
      read_value[15:8] = staged_gain[read_region];
    end
    if (read_address == SHIFT_OFFSET) begin
      read_value[3:0] = staged_fx;
      read_value[7:4] = staged_fy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cb_rdata <= '0;
    end else if (read_request) begin
      cb_rdata <= read_value;
    end else begin
      cb_rdata <= '0;
    end
  end

endmodule
