// Register stage on the crossbar's register bus, both ways.
module dsel_top_bus_repeater
  import dsel_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    request,
  input  logic                    write,
  input  logic [CB_ADDR_BITS-1:0] address,
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data,

  output logic                    cb_req,
  output logic                    cb_write,
  output logic [CB_ADDR_BITS-1:0] cb_addr,
  output logic [31:0]             cb_wdata,
  input  logic [31:0]             cb_rdata
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cb_req <= 1'b0;
      read_data <= '0;
    end else begin
      cb_req <= request;
      read_data <= cb_rdata;
    end
  end

  always_ff @(posedge clk) begin
    cb_write <= write;
    cb_addr <= address;
    cb_wdata <= write_data;
  end

endmodule
