// Shift testbench that sends random bits through every scan chain of a netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN = 256;  // bits compared at each scan_out
  localparam int PERIOD = 10;    // 100 MHz shift clock
  localparam int SAMPLE = 1;     // scan_out is read this long before the rising edge

  // PORTS
  // A chain must shift whatever the functional inputs do, so every other input takes a random
  // value in each cycle. Those ports, the task that drives them and the top's second clock are
  // written from the netlist into scan_shift_ports.svh, and the DUT connects by name.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_shift_ports.svh"

  `SCAN_TOP dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN TABLE
  // Two words a chain from the layout's trace: its length in flops, and 1 where it inverts.
  int table_words [2 * CHAINS];
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;

  // SHIFT AND COMPARE
  bit sent [CHAINS][];
  int wrong [CHAINS];
  int checked [CHAINS];
  int failed;
  string polarity;

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    for (int index = 0; index < 2 * CHAINS; index++) begin
      table_words[index] = -1;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2 * chain];
      inverts[chain] = table_words[2 * chain + 1] == 1;
      if (length[chain] < 0) begin
        $fatal(1, "scan_shift: chain %0d missing from %s", chain, table_file);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[longest + PATTERN];
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      drive_inputs();
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2 - SAMPLE);
      // A bit sent before edge n leaves a chain of length L after edge n + L - 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverts[chain])) begin
            wrong[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = inverts[chain] ? ", inverting" : "";
      if (wrong[chain] > 0 || checked[chain] != PATTERN) begin
        failed++;
        $display("FAIL chain %0d: %0d flops%s, %0d of %0d bits wrong", chain, length[chain],
                 polarity, wrong[chain], checked[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops%s, %0d bits", chain, length[chain],
                 polarity, checked[chain]);
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan_shift: %0d chains passed", CHAINS);
    $finish;
  end

endmodule
