// Four-state check that no control output of the top is unknown after reset.
module tarifa_dsel_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsel_pkg::*;

  // BENCH LIMITS
  localparam real CORE_HALF_NS     = 0.37035;
  localparam real HOST_HALF_NS     = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HOST_RESET_CYCLES = 4;
  localparam int SWATH_IDLE        = 256;
  localparam int SWATH_LINES       = 2;
  localparam int HOST_TIMEOUT      = 100;
  localparam int WATCHDOG_CYCLES   = 20000;

  localparam logic [15:0] ADDRESS_ID       = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS   = 16'h0001;
  localparam logic [15:0] ADDRESS_DETECTOR = 16'h2010;
  localparam logic [15:0] ADDRESS_MAP      = 16'h8000;

  // PORTS
  // Inputs that the interface reads only under their valid stay unknown
  // otherwise, so that no control output may depend on them.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_line = 1'bx;
  logic pix_swath = 1'bx;
  logic [LANES*WORD_BITS-1:0] pix_data = 'x;
  logic [LANES-1:0] ref_valid = '0;
  logic [LANES-1:0] ref_line = 'x;
  logic [LANES*WORD_BITS-1:0] ref_data = 'x;
  logic [LANES-1:0] ref_credit;
  logic res_valid;
  logic res_line;
  logic res_swath;
  logic [SLOTS*SCORE_BITS-1:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'bx;
  logic [15:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  tarifa_dsel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .pix_valid  (pix_valid),
    .pix_line   (pix_line),
    .pix_swath  (pix_swath),
    .pix_data   (pix_data),
    .ref_valid  (ref_valid),
    .ref_line   (ref_line),
    .ref_data   (ref_data),
    .ref_credit (ref_credit),
    .res_valid  (res_valid),
    .res_line   (res_line),
    .res_swath  (res_swath),
    .res_data   (res_data),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(3.3);
    forever #(HOST_HALF_NS) host_clk = ~host_clk;
  end

  // CHECKS
  int errors = 0;
  int cycle = 0;
  int results = 0;
  bit core_checks = 0;
  bit host_checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (core_checks) begin
      if ($isunknown({res_valid, res_line, res_swath})) begin
        fail($sformatf("res_valid, res_line, res_swath are %b%b%b", res_valid, res_line, res_swath));
      end
      if ($isunknown(ref_credit)) begin
        fail($sformatf("ref_credit is %b", ref_credit));
      end
      if ($isunknown(res_data)) begin
        fail($sformatf("res_data is unknown while res_valid is %b", res_valid));
      end
      if (res_valid === 1'b1) begin
        results++;
      end
    end
  end

  always @(negedge host_clk) begin
    if (host_checks) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        fail($sformatf("cfg_rdata is %h while cfg_ack is high", cfg_rdata));
      end
    end
  end

  // REFERENCE SOURCE
  // Every credit is answered with the next reference word of the swath.
  int credits [LANES];
  int sent [LANES];

  always @(negedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (!rst_n) begin
        credits[n] = 0;
        sent[n] = 0;
      end else if (ref_credit[n] === 1'b1) begin
        credits[n]++;
      end
      if (rst_n && credits[n] > 0 && sent[n] < SWATH_LINES * LINE_WORDS) begin
        ref_valid[n] = 1'b1;
        ref_line[n] = (sent[n] % LINE_WORDS == 0);
        ref_data[WORD_BITS*n +: WORD_BITS] = {$urandom, $urandom, $urandom};
        credits[n]--;
        sent[n]++;
      end else begin
        ref_valid[n] = 1'b0;
        ref_line[n] = 1'bx;
        ref_data[WORD_BITS*n +: WORD_BITS] = 'x;
      end
    end
  end

  // HOST ACCESS
  task automatic host_access(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] rdata);
    int waited;
    @(negedge host_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < HOST_TIMEOUT) begin
      @(negedge host_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for the access to 0x%04h", address));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < HOST_TIMEOUT) begin
      @(negedge host_clk);
      waited++;
    end
  endtask

  // PIXEL SOURCE
  task automatic send_swath();
    for (int k = 0; k < SWATH_LINES * LINE_WORDS; k++) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_line = (k % LINE_WORDS == 0);
      pix_swath = (k == 0);
      for (int part = 0; part < LANES * WORD_BITS / 32; part++) begin
        pix_data[32*part +: 32] = $urandom;
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_line = 1'bx;
    pix_swath = 1'bx;
    pix_data = 'x;
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    int release_cycle;
    bit ready;

    // Both resets from time zero, with every register and memory unknown
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    core_checks = 1;
    repeat (HOST_RESET_CYCLES) @(negedge host_clk);
    host_rst_n = 1'b1;
    host_checks = 1;

    // Register port
    host_access(0, ADDRESS_ID, 0, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID reads %h", value));
    end
    for (int e = 0; e < 16; e++) begin
      host_access(1, ADDRESS_MAP + 16'(e), 32'd0, value);
    end
    host_access(1, ADDRESS_DETECTOR, 32'(DETECTOR_ABSOLUTE), value);
    ready = 0;
    for (int attempt = 0; attempt < 20 && !ready; attempt++) begin
      host_access(0, ADDRESS_STATUS, 0, value);
      ready = value[0];
    end
    if (!ready) begin
      fail("STATUS.row0_ready does not rise");
    end

    // Short swath
    while (cycle < release_cycle + SWATH_IDLE) begin
      @(negedge clk);
    end
    send_swath();
    repeat (LATENCY + 16) @(negedge clk);
    if (results != SWATH_LINES * LINE_WORDS) begin
      fail($sformatf("%0d result words for %0d pixel words", results, SWATH_LINES * LINE_WORDS));
    end

    // Core reset alone, then a read after it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    host_access(0, ADDRESS_STATUS, 0, value);
    repeat (64) @(negedge clk);

    $display("%0d result words, %0d cycles", results, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0 * CORE_HALF_NS * WATCHDOG_CYCLES);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
