// Row-0, current-row and next-row buffers of decoded map entries.
module dsel_top_rows (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic         fill_row0,
  input  logic [3:0]   fill_entry,
  input  logic [31:0]  fill_data,
  input  logic         load_from_row0,
  input  logic         load_from_next,
  output logic [511:0] row0_regions,
  output logic [511:0] current_regions,
  output logic [511:0] next_regions
);

  logic current_enable;

  assign current_enable = load_from_row0 | load_from_next | ~reset_n;

  // ENTRIES
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        row0_enable;
    logic        next_enable;
    logic        row0_clk;
    logic        next_clk;
    logic        current_clk;
    logic [31:0] row0_entry;
    logic [31:0] next_entry;
    logic [31:0] current_entry;

    assign row0_enable = (fill_valid & fill_row0 & (fill_entry == 4'(entry))) | ~reset_n;
    assign next_enable = (fill_valid & ~fill_row0 & (fill_entry == 4'(entry))) | ~reset_n;

    // Row 0
    dsel_clock_gate u_row0_gate (
      .clk         (clk),
      .enable      (row0_enable),
      .test_enable (scan_en),
      .gated_clk   (row0_clk)
    );

    always_ff @(posedge row0_clk) begin
      if (!reset_n) begin
        row0_entry <= '0;
      end else begin
        row0_entry <= fill_data;
      end
    end

    // Next row
    dsel_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_enable),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (!reset_n) begin
        next_entry <= '0;
      end else begin
        next_entry <= fill_data;
      end
    end

    // Current row
    dsel_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_enable),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      if (!reset_n) begin
        current_entry <= '0;
      end else if (load_from_row0) begin
        current_entry <= row0_entry;
      end else begin
        current_entry <= next_entry;
      end
    end

    assign row0_regions[32*entry +: 32] = row0_entry;
    assign next_regions[32*entry +: 32] = next_entry;
    assign current_regions[32*entry +: 32] = current_entry;
  end

endmodule
