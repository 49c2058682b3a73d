// Host side of the register port in host_clk.
module dsel_top_host_port (
  input  logic        host_clk,
  input  logic        host_reset_n,
  input  logic        host_reset_pin_n,  // raw host_rst_n
  input  logic        scan_en,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,     // to the core side
  input  logic        performed,   // from the core side
  input  logic [31:0] read_data    // held in clk while performed is high
);

  logic performed_sync;
  logic acknowledge;
  logic capture;
  logic capture_enable;
  logic capture_clk;

  // REQUEST
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // ACKNOWLEDGE
  dsel_sync u_ack_sync (
    .clk (host_clk),
    .d   (performed),
    .q   (performed_sync)
  );

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= performed_sync;
    end
  end

  // The reset pin masks the acknowledge at once, because the synchronized
  // reset reaches the flop only two edges later.
  assign cfg_ack = acknowledge & host_reset_pin_n;

  // READ DATA
  assign capture = performed_sync & ~acknowledge;
  assign capture_enable = capture | ~host_reset_n;

  dsel_clock_gate u_capture_gate (
    .clk         (host_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!host_reset_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
