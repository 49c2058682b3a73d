// Reset synchronizers for both clocks and the reset stage into the partitions.
module dsel_top_reset (
  input  logic       clk,
  input  logic       host_clk,
  input  logic       rst_n,
  input  logic       host_rst_n,
  output logic       core_reset_n,        // top logic in clk
  output logic [4:0] partition_reset_n,   // lanes 0 to 3, crossbar
  output logic       handshake_reset_n,   // core side of the register port
  output logic       host_reset_n         // host side of the register port
);

  logic core_sync_n;

  // CORE RESET
  dsel_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
    partition_reset_n <= {5{core_sync_n}};
  end

  // REGISTER PORT RESET
  dsel_sync u_handshake_sync (
    .clk (clk),
    .d   (host_rst_n),
    .q   (handshake_reset_n)
  );

  dsel_sync u_host_sync (
    .clk (host_clk),
    .d   (host_rst_n),
    .q   (host_reset_n)
  );

endmodule
