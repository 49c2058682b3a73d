// Core side of the register port: request synchronizer, command capture and acknowledge.
module dsel_top_core_port (
  input  logic        clk,
  input  logic        handshake_reset_n,
  input  logic        scan_en,
  input  logic        request,           // from host_clk
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        done,              // access performed this cycle
  output logic        pending,
  output logic        performed,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data
);

  logic request_sync;
  logic requested;
  logic capture;
  logic command_enable;
  logic command_clk;

  // REQUEST
  dsel_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The handshake flops see host_rst_n alone, so a core reset neither drops an
  // acknowledge nor forgets a request that is still to be performed.
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      requested <= 1'b0;
      performed <= 1'b0;
    end else begin
      requested <= request_sync;
      if (!request_sync) begin
        performed <= 1'b0;
      end else if (done) begin
        performed <= 1'b1;
      end
    end
  end

  assign pending = requested & ~performed;

  // COMMAND CAPTURE
  assign capture = request_sync & ~requested;
  assign command_enable = capture | ~handshake_reset_n;

  dsel_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!handshake_reset_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_write <= cfg_write;
      command_address <= cfg_addr;
      command_data <= cfg_wdata;
    end
  end

endmodule
