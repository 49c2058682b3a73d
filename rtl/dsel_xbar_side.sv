// Flop side arrays and marker array beside the retiming buffers.
module dsel_xbar_side
  import dsel_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(RETIME_WORDS)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic [ADDRESS_BITS-1:0]       write_address,
  input  logic                          write_valid,
  input  logic                          write_line,
  input  logic                          write_swath,
  input  logic [LANES*REGION_BITS-1:0]  write_region,
  input  logic [LANES-1:0]              write_d2d_valid,

  input  logic [LANES-1:0]              array_set,
  input  logic [LANES*ADDRESS_BITS-1:0] array_address,

  input  logic [ADDRESS_BITS-1:0]       read_address,
  output logic                          read_word_valid,       // before the read edge
  output logic [LANES-1:0]              read_word_array_valid, // before the read edge
  output logic                          read_valid,
  output logic                          read_line,
  output logic                          read_swath,
  output logic [LANES*REGION_BITS-1:0]  read_region,
  output logic [LANES-1:0]              read_d2d_valid,
  output logic [LANES-1:0]              read_array_valid
);

  // WORDS
  logic [RETIME_WORDS-1:0]      valid_view;
  logic [RETIME_WORDS-1:0]      line_view;
  logic [RETIME_WORDS-1:0]      swath_view;
  logic [LANES*REGION_BITS-1:0] region_view [RETIME_WORDS];
  logic [LANES-1:0]             d2d_valid_view [RETIME_WORDS];
  logic [LANES-1:0]             array_valid_view [RETIME_WORDS];

  for (genvar word = 0; word < RETIME_WORDS; word++) begin : g_word
    logic                         write_hit;
    logic                         read_hit;
    logic                         row_clk;
    logic                         valid;
    logic                         line;
    logic                         swath;
    logic [LANES*REGION_BITS-1:0] region;
    logic [LANES-1:0]             d2d_valid;
    logic [LANES-1:0]             array_valid;

    assign write_hit = write_address == ADDRESS_BITS'(word);
    assign read_hit = read_address == ADDRESS_BITS'(word);

    // WORD ROW
    dsel_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_valid && write_hit),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      line <= write_line;
      swath <= write_swath;
      region <= write_region;
      d2d_valid <= write_d2d_valid;
    end

    // Written in every cycle, so an empty word clears the flag of an older one.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (write_hit) begin
        valid <= write_valid;
      end
    end

    // ARRAY VALID BITS
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (reset) begin
          array_valid[lane] <= 1'b0;
        end else if (array_set[lane] && array_address[lane*ADDRESS_BITS +: ADDRESS_BITS] == ADDRESS_BITS'(word)) begin
          array_valid[lane] <= 1'b1;
        end else if (read_hit) begin
          array_valid[lane] <= 1'b0;
        end
      end
    end

    assign valid_view[word] = valid;
    assign line_view[word] = line;
    assign swath_view[word] = swath;
    assign region_view[word] = region;
    assign d2d_valid_view[word] = d2d_valid;
    assign array_valid_view[word] = array_valid;
  end

  // READ
  assign read_word_valid = valid_view[read_address];
  assign read_word_array_valid = array_valid_view[read_address];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_word_valid;
    end
    read_line <= line_view[read_address];
    read_swath <= swath_view[read_address];
    read_region <= region_view[read_address];
    read_d2d_valid <= d2d_valid_view[read_address];
    read_array_valid <= read_word_array_valid;
  end

endmodule
