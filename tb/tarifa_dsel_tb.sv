// Self-checking testbench of the detection selector top.
module tarifa_dsel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsel_pkg::*;
  import dsel_model::*;
  import dsel_tb_pkg::*;

  // BENCH LIMITS
  localparam int RESET_SETTLE      = 10;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HOST_RESET_CYCLES = 4;
  localparam int SWATH_IDLE        = 256;
  localparam int HOST_TIMEOUT      = 600;
  localparam int PRINT_LIMIT       = 40;
  localparam int ERROR_LIMIT       = 500;
  localparam int LATE_REFERENCE    = 24;
  localparam int FIRST_CREDIT      = 20;      // synchronizer, partition reset register, lane wait, south register
  localparam int GRANT_DONE        = 200;
  localparam int SWEEP_FIRST       = -3;
  localparam int SWEEP_LAST        = 8;

  localparam int HOST_IDLE     = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_HOLD     = 2;
  localparam int HOST_WAIT_LOW = 3;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_line = 1'b0;
  logic pix_swath = 1'b0;
  logic [STREAM_BITS-1:0] pix_data = '0;
  logic [LANES-1:0] ref_valid = '0;
  logic [LANES-1:0] ref_line = '0;
  logic [STREAM_BITS-1:0] ref_data = '0;
  logic [LANES-1:0] ref_credit;
  logic res_valid;
  logic res_line;
  logic res_swath;
  logic [SLOTS*SCORE_BITS-1:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  real host_period_ns = 10.0;
  real host_phase_ns = 0.0;
  real core_half_ns = 0.0;
  longint watchdog_cycles = 0;

  dsel_reference model;
  dsel_random random;

  longint cycle = 0;
  longint host_cycle = 0;
  int errors = 0;
  longint words_checked = 0;
  longint reads_checked = 0;
  longint source_count [5] = '{0, 0, 0, 0, 0};
  longint nonzero_scores = 0;
  longint saturated_scores = 0;
  longint unknown_scores = 0;

  // CORE RESET CONTROL
  int core_reset_request = 0;
  int core_reset_left = 0;
  longint reset_fall_cycle = 0;
  longint reset_release_cycle = 0;
  longint settle_until = 0;
  longint row0_event_cycle = 0;

  // PIXEL SOURCE
  pixel_item_t pixel_queue [$];
  longint pixel_start_cycle = 0;
  longint pixel_serial = 0;
  longint serial_cycle [longint];
  longint marker_cycles [$];
  bit line_flips [longint];     // cycles whose pix_line is inverted

  // SWATH PLAN
  int plan_gaps [int];
  int plan_late_from = -1;
  bit [LANES-1:0] plan_late_lanes = '0;
  int plan_misaligned [int];
  int plan_unmarked [int];
  int plan_early_marks [int];
  bit plan_unpredictable = 0;
  bit plan_early = 0;

  // FRAME STORE
  reference_item_t reference_queue [LANES][$];
  longint credit_ready [LANES][$];
  int credits [LANES];
  int credit_delay = 1;
  bit junk_request [LANES];
  int grant_count [LANES];
  longint grant_last [LANES];
  bit grant_check = 1;

  // SCOREBOARD
  longint due_queue [$];
  longint arrivals [$];
  expected_t expected [$];
  int latency_max = 0;
  bit measure_on = 0;
  longint measure_start = 0;
  longint measure_end = 0;
  longint measure_words = 0;

  // HOST
  dsel_access host_queue [$];
  dsel_access host_current;
  int host_state = HOST_IDLE;
  int host_timer = 0;
  int host_gap = 0;
  int host_reset_request = 0;
  int host_reset_left = 0;
  int host_reset_edges = 0;
  longint host_release_cycle = 0;
  bit host_checks = 0;
  bit ack_previous = 0;
  bit req_previous = 0;
  logic [31:0] rdata_previous = '0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $error("cycle %0d: %s", cycle, text);
    end else if (errors == PRINT_LIMIT + 1) begin
      $display("further mismatches are counted only");
    end
    if (errors == ERROR_LIMIT) begin
      $display("stopped after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  endtask

  // The delay is rounded to the time precision, so the half period is measured.
  task automatic measure_core_clock();
    @(posedge clk);
    core_half_ns = $realtime;
  endtask

  task automatic run_host_clock();
    #(host_phase_ns);
    forever begin
      #(host_period_ns / 2.0) host_clk = ~host_clk;
    end
  endtask

  // CORE DOMAIN
  always @(negedge clk) begin
    cycle++;
    check_results();
    take_credits();
    drive_core_reset();
    drive_pixels();
    drive_references();
  end

  function automatic void enter_core_reset();
    model.core_reset();
    due_queue.delete();
    arrivals.delete();
    expected.delete();
    settle_until = cycle + RESET_SETTLE;
    for (int n = 0; n < LANES; n++) begin
      reference_queue[n].delete();
      credit_ready[n].delete();
      credits[n] = 0;
      junk_request[n] = 0;
      grant_count[n] = 0;
      grant_last[n] = 0;
    end
  endfunction

  function automatic void drive_core_reset();
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      if (rst_n) begin
        rst_n = 1'b0;
        reset_fall_cycle = cycle;
        enter_core_reset();
      end
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        row0_event_cycle = cycle;
      end
    end
  endfunction

  function automatic void drive_pixels();
    pixel_item_t item;
    bit accepted;
    if (pixel_queue.size() > 0 && cycle >= pixel_start_cycle) begin
      item = pixel_queue.pop_front();
    end else begin
      item.valid = 0;
      item.unpredictable = 0;
      item.early = 0;
    end

    if (line_flips.exists(cycle)) begin
      if (!item.valid) begin
        fail("bench: no pixel word to carry an inverted pix_line");
      end
      item.line = !item.line;
      line_flips.delete(cycle);
    end

    if (item.valid) begin
      pix_valid = 1'b1;
      pix_line = item.line;
      pix_swath = item.swath;
      pix_data = item.data;
      serial_cycle[item.serial] = cycle;
      if (item.swath) begin
        marker_cycles.push_back(cycle);
        if (!rst_n) begin
          fail("bench: swath marker sent during a core reset");
        end else if (!item.early && cycle - reset_release_cycle < SWATH_IDLE) begin
          fail($sformatf("bench: swath marker %0d cycles after the core reset", cycle - reset_release_cycle));
        end
        if (item.early) begin
          model.row0_not_ready();
        end
      end
    end else begin
      pix_valid = 1'b0;
      pix_line = random.chance(50);
      pix_swath = random.chance(50);
      pix_data = random.wide();
    end

    model.set_data_unknown(item.valid && item.unpredictable);
    accepted = model.push(pix_valid, pix_line, pix_swath, pix_data);
    if (accepted) begin
      due_queue.push_back(cycle + LATENCY);
      arrivals.push_back(cycle);
    end
  endfunction

  function automatic bit reference_released(reference_item_t item);
    if (item.hold_serial < 0) begin
      return 1;
    end
    if (!serial_cycle.exists(item.hold_serial)) begin
      return 0;
    end
    return cycle >= serial_cycle[item.hold_serial] + item.hold_delay;
  endfunction

  function automatic bit reference_ready(int n);
    if (credits[n] == 0 || reference_queue[n].size() == 0) begin
      return 0;
    end
    return reference_released(reference_queue[n][0]);
  endfunction

  function automatic void drive_references();
    for (int n = 0; n < LANES; n++) begin
      reference_item_t item;
      if (!rst_n) begin
        ref_valid[n] = 1'b0;
        ref_line[n] = random.chance(50);
        ref_data[WORD_BITS*n +: WORD_BITS] = random.band();
      end else if (junk_request[n]) begin
        junk_request[n] = 0;
        ref_valid[n] = 1'b1;
        ref_line[n] = random.chance(50);
        ref_data[WORD_BITS*n +: WORD_BITS] = random.band();
        model.reference_overrun(n);
      end else if (reference_ready(n)) begin
        item = reference_queue[n].pop_front();
        credits[n]--;
        ref_valid[n] = 1'b1;
        ref_line[n] = item.line;
        ref_data[WORD_BITS*n +: WORD_BITS] = item.data;
        model.push_reference(n, item.line, item.data);
      end else begin
        ref_valid[n] = 1'b0;
        ref_line[n] = random.chance(50);
        ref_data[WORD_BITS*n +: WORD_BITS] = random.band();
      end
    end
  endfunction

  // Credit pulses and initial grant
  function automatic void take_credits();
    for (int n = 0; n < LANES; n++) begin
      logic pulse;
      pulse = ref_credit[n];
      if (cycle >= settle_until && pulse !== 1'b0 && pulse !== 1'b1) begin
        fail($sformatf("ref_credit[%0d] is unknown", n));
      end
      if (!rst_n) begin
        if (cycle >= settle_until && pulse === 1'b1) begin
          fail($sformatf("ref_credit[%0d] pulses during the core reset", n));
        end
        continue;
      end
      if (pulse === 1'b1) begin
        if (grant_count[n] < CREDITS && grant_check) begin
          if (grant_count[n] == 0 && cycle - reset_release_cycle != FIRST_CREDIT) begin
            fail($sformatf("first credit of band %0d comes %0d cycles after the core reset",
                           n, cycle - reset_release_cycle));
          end
          if (grant_count[n] > 0 && cycle != grant_last[n] + 1) begin
            fail($sformatf("initial credit grant of band %0d pauses after %0d credits", n, grant_count[n]));
          end
        end
        if (grant_count[n] < CREDITS) begin
          grant_count[n]++;
          grant_last[n] = cycle;
        end
        credit_ready[n].push_back(cycle + credit_delay);
      end
      if (grant_check && cycle == reset_release_cycle + GRANT_DONE && grant_count[n] != CREDITS) begin
        fail($sformatf("band %0d granted %0d initial credits", n, grant_count[n]));
      end
      while (credit_ready[n].size() > 0 && credit_ready[n][0] <= cycle) begin
        void'(credit_ready[n].pop_front());
        credits[n]++;
      end
    end
  endfunction

  // SCOREBOARD
  function automatic void check_results();
    while (model.result_ready()) begin
      expected_t item;
      item.result = model.pop_result();
      if (due_queue.size() == 0) begin
        fail("bench: model result without a pixel word");
        continue;
      end
      item.due = due_queue.pop_front();
      item.arrival = item.due - LATENCY;
      expected.push_back(item);
    end

    if (cycle < settle_until) begin
      return;
    end

    if (res_valid === 1'b1) begin
      if (arrivals.size() > 0) begin
        longint latency;
        latency = cycle - arrivals.pop_front();
        if (latency > latency_max) begin
          latency_max = int'(latency);
        end
      end
      if (measure_on && cycle >= measure_start && cycle <= measure_end) begin
        measure_words++;
      end
    end

    while (expected.size() > 0 && expected[0].due < cycle) begin
      fail("bench: result overtaken");
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].due == cycle) begin
      compare_result(expected.pop_front());
    end else begin
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b where no result is due", res_valid));
      end else if (res_data !== '0) begin
        fail($sformatf("res_data is %h while res_valid is low", res_data));
      end
    end
  endfunction

  function automatic void compare_result(expected_t item);
    dsel_result result;
    int differing;
    string detail;
    result = item.result;
    if (res_valid !== 1'b1) begin
      fail($sformatf("no result word for the pixel word of cycle %0d (%s)", item.arrival, result.describe()));
      return;
    end
    if (res_line !== result.line || res_swath !== result.swath) begin
      fail($sformatf("markers of %s: expected line %b swath %b, seen %b %b",
                     result.describe(), result.line, result.swath, res_line, res_swath));
    end
    differing = 0;
    detail = "";
    for (int n = 0; n < LANES; n++) begin
      source_count[result.source[n]]++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (result.unknown[s]) begin
        unknown_scores++;
      end else if (result.data[SCORE_BITS*s +: SCORE_BITS] == 8'd255) begin
        saturated_scores++;
      end else if (result.data[SCORE_BITS*s +: SCORE_BITS] != 8'd0) begin
        nonzero_scores++;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!result.unknown[s] && res_data[SCORE_BITS*s +: SCORE_BITS] !== result.data[SCORE_BITS*s +: SCORE_BITS]) begin
        differing++;
        if (differing <= 4) begin
          detail = {detail, $sformatf(" slot %0d (lane %0d pixel %0d) expected %0d seen %0d;", s,
                                      result.pick[s] / PIXELS, result.pick[s] % PIXELS,
                                      result.data[SCORE_BITS*s +: SCORE_BITS], res_data[SCORE_BITS*s +: SCORE_BITS])};
        end
      end
    end
    if (differing > 0) begin
      fail($sformatf("result for the pixel word of cycle %0d (%s): %0d slots differ:%s",
                     item.arrival, result.describe(), differing, detail));
    end
    words_checked++;
  endfunction

  // HOST DOMAIN
  always @(negedge host_clk) begin
    host_cycle++;
    host_monitor();
    drive_host_reset();
    host_bus();
    req_previous = cfg_req;
  end

  function automatic void host_monitor();
    logic ack;
    logic [31:0] rdata;
    ack = cfg_ack;
    rdata = cfg_rdata;
    if (!host_rst_n) begin
      host_reset_edges++;
      if (host_reset_edges >= 2) begin
        host_checks = 1;
        if (ack !== 1'b0) begin
          fail("cfg_ack is not low during the host reset");
        end
      end
    end else if (host_checks) begin
      if (ack !== 1'b0 && ack !== 1'b1) begin
        fail("cfg_ack is unknown");
      end
      if (ack === 1'b1 && !ack_previous && !req_previous) begin
        fail("cfg_ack rises while cfg_req is low");
      end
      if (ack === 1'b0 && ack_previous && req_previous && host_reset_edges == 0) begin
        fail("cfg_ack falls while cfg_req is high");
      end
      if (ack === 1'b1 && ack_previous && host_current != null) begin
        if (!host_current.write && rdata !== rdata_previous) begin
          fail($sformatf("cfg_rdata changes from %h to %h while cfg_ack is high", rdata_previous, rdata));
        end
      end
      host_reset_edges = 0;
    end
    ack_previous = (ack === 1'b1);
    rdata_previous = rdata;
  endfunction

  function automatic void drive_host_reset();
    if (host_reset_request > 0) begin
      host_reset_left = host_reset_request;
      host_reset_request = 0;
      host_rst_n = 1'b0;
      if (host_state != HOST_IDLE && host_current != null) begin
        host_current.done = 1;
      end
      host_state = HOST_IDLE;
      host_gap = 0;
      cfg_req = 1'b0;
    end else if (host_reset_left > 0) begin
      host_reset_left--;
      if (host_reset_left == 0) begin
        host_rst_n = 1'b1;
        host_release_cycle = host_cycle;
      end
    end
  endfunction

  function automatic void host_bus();
    case (host_state)
      HOST_IDLE: begin
        if (host_gap > 0) begin
          host_gap--;
        end else if (host_rst_n && host_queue.size() > 0 && request_timed(host_queue[0])) begin
          host_current = host_queue.pop_front();
          cfg_write = host_current.write;
          cfg_addr = host_current.address;
          cfg_wdata = host_current.wdata;
          cfg_req = 1'b1;
          host_current.request_host = host_cycle;
          host_current.request_core = cycle;
          if (host_current.flip) begin
            line_flips[host_current.take_core + host_current.flip_offset] = 1;
          end
          host_timer = 0;
          host_state = HOST_WAIT_ACK;
        end else begin
          cfg_write = random.chance(50);
          cfg_addr = 16'(random.word32());
          cfg_wdata = random.word32();
        end
      end
      HOST_WAIT_ACK: begin
        if (cfg_ack === 1'b1) begin
          host_current.rdata = cfg_rdata;
          host_current.ack_host = host_cycle;
          host_current.ack_core = cycle;
          complete_access(host_current);
          if (host_current.hold < 0) begin
            host_current.hold = random.chance(25) ? random.range(1, 3) : 0;
          end
          if (host_current.hold > 0) begin
            host_timer = host_current.hold;
            host_state = HOST_HOLD;
          end else begin
            cfg_req = 1'b0;
            host_timer = 0;
            host_state = HOST_WAIT_LOW;
          end
        end else begin
          host_timer++;
          if (host_timer > HOST_TIMEOUT) begin
            fail($sformatf("no cfg_ack for the access to 0x%04h", host_current.address));
            cfg_req = 1'b0;
            host_timer = 0;
            host_state = HOST_WAIT_LOW;
          end
        end
      end
      HOST_HOLD: begin
        host_timer--;
        if (host_timer == 0) begin
          cfg_req = 1'b0;
          host_state = HOST_WAIT_LOW;
        end
      end
      default: begin
        if (cfg_ack === 1'b0) begin
          host_current.done = 1;
          host_current.done_host = host_cycle;
          host_state = HOST_IDLE;
          host_gap = random.chance(30) ? random.range(1, 3) : 0;
        end else begin
          host_timer++;
          if (host_timer > HOST_TIMEOUT) begin
            fail($sformatf("cfg_ack stays high after the access to 0x%04h", host_current.address));
            host_current.done = 1;
            host_state = HOST_IDLE;
          end
        end
      end
    endcase
  endfunction

  // Core cycle whose rising edge first samples a request raised now. The
  // margin flags a host edge within a tenth of a core cycle of a core edge.
  function automatic longint request_take_cycle(output bit margin);
    real edges;
    real whole;
    edges = ($realtime + host_period_ns / 2.0 - core_half_ns) / (2.0 * core_half_ns);
    whole = $floor(edges);
    margin = (edges - whole >= 0.1) && (edges - whole <= 0.9);
    return longint'(whole) + 1;
  endfunction

  // An access with a window or a flip waits for a host edge that fits.
  function automatic bit request_timed(dsel_access access);
    longint take;
    bit margin;
    if (access.take_earliest < 0 && !access.flip) begin
      return 1;
    end
    take = request_take_cycle(margin);
    if (access.flip && !margin) begin
      return 0;
    end
    if (access.take_earliest >= 0) begin
      if (take < access.take_earliest) begin
        return 0;
      end
      if (take > access.take_latest) begin
        fail($sformatf("bench: request to 0x%04h misses its window of cycles %0d to %0d", access.address,
                       access.take_earliest, access.take_latest));
      end
    end
    if (access.flip && take + access.flip_offset <= cycle) begin
      fail("bench: pix_line inversion lies in the past");
    end
    access.take_core = take;
    return 1;
  endfunction

  // Expected switch_pending, -1 where undecided
  function automatic int switch_pending_expected(longint request, longint ack);
    int answer;
    answer = 0;
    foreach (marker_cycles[k]) begin
      longint marker;
      marker = marker_cycles[k];
      if (request > marker && ack < marker + SWITCH_HOLD - 8) begin
        return 1;
      end
      if (!(ack < marker - 2 || request > marker + SWITCH_HOLD + 24)) begin
        answer = -1;
      end
    end
    return answer;
  endfunction

  function automatic void complete_access(dsel_access access);
    logic [31:0] value;
    logic [31:0] care;
    if (access.write) begin
      if (access.apply) begin
        model.write_register(access.address, access.wdata);
      end
      if (access.address >= ADDRESS_MAP && access.address < ADDRESS_MAP + 16'(ROW_ENTRIES)) begin
        row0_event_cycle = cycle;
      end
      return;
    end
    if (!access.apply) begin
      return;
    end
    value = model.read_register(access.address, care);
    if (access.address == ADDRESS_STATUS) begin
      int pending;
      pending = switch_pending_expected(access.request_core, access.ack_core);
      if (pending >= 0) begin
        care[STATUS_SWITCH_PENDING] = 1'b1;
        value[STATUS_SWITCH_PENDING] = pending[0];
      end
      if (access.request_core > row0_event_cycle + 200 && rst_n) begin
        care[STATUS_ROW0_READY] = 1'b1;
        value[STATUS_ROW0_READY] = 1'b1;
      end
    end
    if (access.check) begin
      reads_checked++;
      if (((access.rdata ^ value) & care) != 0) begin
        fail($sformatf("read of 0x%04h returns 0x%08h, expected 0x%08h (bits 0x%08h)",
                       access.address, access.rdata, value, care));
      end
    end
  endfunction

  // BENCH TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_host_cycles(int count);
    repeat (count) @(negedge host_clk);
  endtask

  task automatic core_reset(int length, bit wait_release = 1);
    core_reset_request = length;
    while (core_reset_request != 0) begin
      @(negedge clk);
    end
    if (wait_release) begin
      while (!rst_n) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic host_reset(int length, bit wait_release = 1);
    host_reset_request = length;
    while (host_reset_request != 0) begin
      @(negedge host_clk);
    end
    if (wait_release) begin
      while (!host_rst_n) begin
        @(negedge host_clk);
      end
    end
  endtask

  task automatic host_access(dsel_access access);
    host_queue.push_back(access);
    while (!access.done) begin
      @(negedge host_clk);
    end
  endtask

  // A call of a module function among the arguments of new reaches the
  // constructor as 0 in Verilator, so accesses are made here from plain values.
  function automatic dsel_access new_access(bit write, logic [15:0] address, logic [31:0] value);
    dsel_access access;
    access = new(write, address, value);
    return access;
  endfunction

  task automatic host_write(logic [15:0] address, logic [31:0] value);
    dsel_access access;
    access = new(1, address, value);
    host_access(access);
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] value);
    dsel_access access;
    access = new(0, address, 0);
    host_access(access);
    value = access.rdata;
  endtask

  task automatic host_check(logic [15:0] address);
    logic [31:0] value;
    host_read(address, value);
  endtask

  task automatic wait_row0_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      host_read(ADDRESS_STATUS, status);
      if (status[STATUS_ROW0_READY]) begin
        return;
      end
    end
    fail("STATUS.row0_ready does not rise");
  endtask

  task automatic bring_up();
    while (!rst_n || !host_rst_n) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic load_map(dsel_layout layout, int rows);
    for (int row = 0; row < rows; row++) begin
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        int entry;
        entry = ROW_ENTRIES * row + e;
        if (!model.map.known[entry] || model.map.data[entry] != layout.entry(row, e) || model.map.flips[entry] != 0) begin
          host_write(ADDRESS_MAP + 16'(entry), layout.entry(row, e));
        end
      end
    end
    wait_row0_ready();
  endtask

  function automatic logic [15:0] lane_address(int n, int offset);
    return ADDRESS_LANE + 16'(n * 'h100 + offset);
  endfunction

  // Differing staged values only
  task automatic load_settings(dsel_settings target);
    for (int r = 0; r < REGIONS; r++) begin
      bit same;
      same = 1;
      for (int n = 1; n < LANES; n++) begin
        same = same && (target.region[n][r] == target.region[0][r]);
      end
      if (same) begin
        bit stale;
        stale = 0;
        for (int n = 0; n < LANES; n++) begin
          stale = stale || (model.staged.region[n][r] != target.region[0][r]);
        end
        if (stale) begin
          host_write(ADDRESS_BROADCAST + 16'(OFFSET_REGION + r), target.region[0][r]);
        end
      end else begin
        for (int n = 0; n < LANES; n++) begin
          if (model.staged.region[n][r] != target.region[n][r]) begin
            host_write(lane_address(n, OFFSET_REGION + r), target.region[n][r]);
          end
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (model.staged.shift[n] != target.shift[n]) begin
        host_write(lane_address(n, OFFSET_SHIFT), target.shift[n]);
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      if (model.staged.detector[r] != target.detector[r]) begin
        host_write(ADDRESS_XBAR + 16'(OFFSET_DETECTOR + r), target.detector[r]);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (model.staged.slot[s] != target.slot[s]) begin
        host_write(ADDRESS_XBAR + 16'(OFFSET_SLOT + s), target.slot[s]);
      end
    end
  endtask

  function automatic logic [31:0] random_region();
    int shift;
    int gain;
    case (random.below(6))
      0: gain = 8'h80;
      1: gain = 8'hFF;
      2: gain = random.range(0, 16);
      default: gain = random.range(0, 255);
    endcase
    shift = random.chance(60) ? random.range(0, 2) : random.range(3, 7);
    return 32'(random.below(4)) | 32'(shift << 2) | 32'(gain << 8);
  endfunction

  // Random staged tables
  // Paired tables give each region a detector and a pitch such that every
  // detector meets every pitch.
  function automatic dsel_settings random_settings(bit paired);
    dsel_settings target;
    target = new();
    for (int r = 0; r < REGIONS; r++) begin
      logic [31:0] value;
      value = random_region();
      for (int n = 0; n < LANES; n++) begin
        target.region[n][r] = value;
      end
      if (random.chance(12)) begin
        target.region[random.below(LANES)][r] = random_region();
      end
      target.detector[r] = paired ? 32'((r + r / 4) % 4) : 32'(random.below(4));
    end
    if (paired) begin
      for (int r = 0; r < REGIONS; r++) begin
        for (int n = 0; n < LANES; n++) begin
          target.region[n][r][1:0] = 2'(r % 4);
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      target.shift[n] = 32'(random.below(256));
    end
    for (int swap = random.below(7); swap > 0; swap--) begin
      int first;
      int second;
      logic [31:0] held;
      first = random.below(SLOTS);
      second = random.below(SLOTS);
      held = target.slot[first];
      target.slot[first] = target.slot[second];
      target.slot[second] = held;
    end
    if (random.chance(30)) begin
      target.slot[random.below(SLOTS)] = 32'(random.below(SLOTS));
    end
    return target;
  endfunction

  // Slot table moved by whole lanes, so that over the runs every slot reads every lane
  function automatic void rotate_slots(dsel_settings target, int lanes);
    logic [31:0] rotated [SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      rotated[s] = target.slot[(s + PIXELS * lanes) % SLOTS];
    end
    target.slot = rotated;
  endfunction

  function automatic void clear_plan();
    plan_gaps.delete();
    plan_misaligned.delete();
    plan_unmarked.delete();
    plan_early_marks.delete();
    plan_late_from = -1;
    plan_late_lanes = '0;
    plan_unpredictable = 0;
    plan_early = 0;
  endfunction

  // Pixel words and references of a swath
  function automatic void enqueue_swath(dsel_image image, int start_delay);
    if (pixel_queue.size() == 0 && start_delay > 0) begin
      pixel_start_cycle = cycle + start_delay;
      if (pixel_start_cycle < reset_release_cycle + SWATH_IDLE) begin
        pixel_start_cycle = reset_release_cycle + SWATH_IDLE;
      end
    end
    for (int k = 0; k < image.lines * LINE_WORDS; k++) begin
      pixel_item_t item;
      if (plan_gaps.exists(k)) begin
        for (int g = 0; g < plan_gaps[k]; g++) begin
          pixel_item_t idle;
          idle.valid = 0;
          idle.line = 0;
          idle.swath = 0;
          idle.data = '0;
          idle.serial = pixel_serial++;
          idle.unpredictable = 0;
          idle.early = 0;
          pixel_queue.push_back(idle);
        end
      end
      item.valid = 1;
      item.line = ((k % LINE_WORDS == 0) && !plan_unmarked.exists(k)) || plan_early_marks.exists(k);
      item.swath = (k == 0);
      item.data = image.live[k];
      item.serial = pixel_serial++;
      item.unpredictable = plan_unpredictable;
      item.early = plan_early && k == 0;
      pixel_queue.push_back(item);
      for (int n = 0; n < LANES; n++) begin
        reference_item_t shadow;
        shadow.line = (k % LINE_WORDS == 0);
        shadow.data = image.reference[k][WORD_BITS*n +: WORD_BITS];
        shadow.hold_serial = -1;
        shadow.hold_delay = 0;
        if (plan_misaligned.exists(k)) begin
          if (plan_misaligned[k] == n) begin
            shadow.line = !shadow.line;
          end
        end
        if (plan_late_from >= 0 && k >= plan_late_from && plan_late_lanes[n]) begin
          shadow.hold_serial = item.serial;
          shadow.hold_delay = LATE_REFERENCE;
        end
        reference_queue[n].push_back(shadow);
      end
    end
    clear_plan();
  endfunction

  // Later swaths would start inside the idle time of a core reset.
  function automatic void drop_later_swaths();
    foreach (pixel_queue[k]) begin
      if (pixel_queue[k].swath) begin
        pixel_queue = pixel_queue[0:k-1];
        return;
      end
    end
  endfunction

  function automatic dsel_image new_image(int lines);
    dsel_image image;
    image = new(lines);
    image.build(random);
    return image;
  endfunction

  task automatic wait_stream_done();
    while (pixel_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(LATENCY + 16);
  endtask

  task automatic wait_marker(int count);
    while (marker_cycles.size() < count) begin
      @(negedge clk);
    end
  endtask

  task automatic check_credit_balance();
    wait_stream_done();
    wait_cycles(64);
    for (int n = 0; n < LANES; n++) begin
      int held;
      held = model.references_held(n);
      if (credits[n] + credit_ready[n].size() != CREDITS - held) begin
        fail($sformatf("frame store of band %0d holds %0d credits with %0d words in the lane",
                       n, credits[n] + credit_ready[n].size(), held));
      end
    end
  endtask

  // Full reference lead in every lane
  task automatic wait_lead_complete();
    for (int attempt = 0; attempt < 4000; attempt++) begin
      bit complete;
      complete = 1;
      for (int n = 0; n < LANES; n++) begin
        complete = complete && grant_count[n] == CREDITS && credits[n] == 0 && credit_ready[n].size() == 0;
      end
      if (complete) begin
        wait_cycles(16);
        return;
      end
      @(negedge clk);
    end
    fail("bench: reference lead never completes");
  endtask

  // Hardware set against a clearing write
  // Each trial inverts pix_line of one word at a swept distance from the core
  // edge that takes the request, which sets the bit once. A read shows whether
  // the set lands before the access, a clearing write whether it survives.
  task automatic sweep_set_and_clear(logic [15:0] address, logic [31:0] mask, int first, int last,
                                     output bit seen [], output bit kept []);
    seen = new[last - first + 1];
    kept = new[last - first + 1];
    for (int offset = first; offset <= last; offset++) begin
      dsel_access probe;
      dsel_access clear;
      dsel_access after;
      host_write(address, mask);
      probe = new(0, address, 0);
      probe.apply = 0;
      probe.check = 0;
      probe.flip = 1;
      probe.flip_offset = offset;
      host_access(probe);
      seen[offset - first] = (probe.rdata & mask) != 0;

      host_write(address, mask);
      clear = new(1, address, mask);
      clear.apply = 0;
      clear.flip = 1;
      clear.flip_offset = offset;
      host_access(clear);
      after = new(0, address, 0);
      after.apply = 0;
      after.check = 0;
      host_access(after);
      kept[offset - first] = (after.rdata & mask) != 0;
    end
    host_write(address, mask);
  endtask

  function automatic void report_sweep(string name, bit seen [], bit kept []);
    string seen_text;
    string kept_text;
    seen_text = "";
    kept_text = "";
    foreach (seen[k]) begin
      seen_text = {seen_text, seen[k] ? "1" : "0"};
      kept_text = {kept_text, kept[k] ? "1" : "0"};
    end
    $display("set against clear in %s from %0d cycles: read %s, after the write %s", name, SWEEP_FIRST,
             seen_text, kept_text);
    if (!seen[0] || !kept[kept.size() - 1]) begin
      fail($sformatf("bench: the sweep of %s does not bracket the clear", name));
    end
  endfunction

  task automatic host_idle();
    while (host_queue.size() > 0 || host_state != HOST_IDLE) begin
      @(negedge host_clk);
    end
  endtask

  // TESTS
  task automatic test_workload();
    dsel_layout layout;
    dsel_settings target;
    longint start;
    int swaths;
    int lines;
    swaths = 4;
    lines = 32;
    bring_up();
    layout = new();
    layout.stripes(random, 80);
    load_map(layout, lines / 8 + 1);
    target = random_settings(1);
    rotate_slots(target, 1);
    load_settings(target);

    for (int k = 0; k < swaths; k++) begin
      enqueue_swath(new_image(lines), 300);
    end
    start = pixel_start_cycle;
    measure_on = 1;
    measure_start = start + LATENCY;
    measure_end = start + swaths * lines * LINE_WORDS - 1 + LATENCY;

    // Settings for the next swath
    for (int k = 1; k < swaths; k++) begin
      longint next_marker;
      next_marker = start + k * lines * LINE_WORDS;
      wait_until_cycle(next_marker - lines * LINE_WORDS + SWITCH_HOLD + 16);
      for (int change = 0; change < 4; change++) begin
        dsel_access access;
        if (cycle + 300 > next_marker) begin
          break;
        end
        case (change)
          0: access = new(1, ADDRESS_XBAR + 16'(OFFSET_SLOT + random.below(SLOTS)), 32'(random.below(SLOTS)));
          1: access = new_access(1, lane_address(random.below(LANES), OFFSET_SHIFT), 32'(random.below(256)));
          2: access = new_access(1, ADDRESS_BROADCAST + 16'(OFFSET_REGION + random.below(REGIONS)), random_region());
          default: access = new(1, ADDRESS_XBAR + 16'(OFFSET_SLOT + random.below(SLOTS)), 32'(random.below(SLOTS)));
        endcase
        host_access(access);
        if (access.ack_core >= next_marker) begin
          fail("bench: a register write straddles a swath marker");
        end
      end
    end

    wait_stream_done();
    measure_on = 0;
    if (measure_words != swaths * lines * LINE_WORDS) begin
      fail($sformatf("workload scored %0d words of %0d", measure_words, swaths * lines * LINE_WORDS));
    end
    $display("FIGURE gpixel_per_s %.3f", 32.0 * real'(measure_words) /
             (real'(measure_end - measure_start + 1) * period_ns));
    $display("FIGURE latency_cycles %0d", latency_max);
    check_credit_balance();
  endtask

  // Every pitch across swath boundaries
  task automatic test_boundary();
    dsel_layout layout;
    dsel_settings target;
    dsel_access status;
    dsel_access held;
    dsel_access quiet;
    longint start;
    longint marker;
    int lines;
    int changes;
    bring_up();
    layout = new();
    for (int row = 0; row < LAYOUT_ROWS; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        layout.region[row][column] = 1 + (column + column / LINE_WORDS) % 4;
      end
    end
    layout.region[1][5] = 9;
    layout.region[2][70] = 9;
    load_map(layout, 4);
    target = new();
    for (int r = 1; r <= 4; r++) begin
      for (int n = 0; n < LANES; n++) begin
        target.region[n][r] = random_region();
        target.region[n][r][1:0] = 2'(r - 1);
      end
      target.region[3][r][1:0] = 2'(4 - r);
      target.detector[r] = 32'(DETECTOR_ARRAY);
    end
    target.detector[9] = 32'(DETECTOR_ABSOLUTE);
    target.shift[1] = 32'h35;
    load_settings(target);
    quiet = new(0, ADDRESS_STATUS, 0);
    host_access(quiet);

    // Back-to-back swaths
    for (int k = 0; k < 4; k++) begin
      enqueue_swath(new_image(16), 300);
    end
    wait_stream_done();

    // Pitch writes mid-swath
    lines = 24;
    for (int k = 0; k < 3; k++) begin
      enqueue_swath(new_image(lines), 300);
    end
    start = pixel_start_cycle;
    marker = start + lines * LINE_WORDS;
    wait_until_cycle(start + SWITCH_HOLD + 16);
    changes = 0;
    while (cycle + 300 < marker && changes < 4) begin
      dsel_access write;
      case (changes)
        0: write = new(1, ADDRESS_BROADCAST + 16'(OFFSET_REGION + 2), {target.region[0][2][31:2], 2'd2});
        1: write = new_access(1, lane_address(1, OFFSET_REGION + 3), {target.region[1][3][31:2], 2'd0});
        2: write = new_access(1, lane_address(3, OFFSET_REGION + 1), {target.region[3][1][31:2], 2'd1});
        default: write = new(1, ADDRESS_XBAR + 16'(OFFSET_SLOT + 7), 32'd30);
      endcase
      host_access(write);
      if (write.ack_core >= marker) begin
        fail("bench: a pitch write straddles the marker");
      end
      changes++;
    end
    if (changes < 2) begin
      fail("bench: fewer than two pitch writes fitted into the swath");
    end

    // Write held after a marker
    wait_until_cycle(marker + 1);
    held = new(1, ADDRESS_BROADCAST + 16'(OFFSET_REGION + 4), {target.region[0][4][31:2], 2'd1});
    host_access(held);
    if (held.ack_core <= marker + SWITCH_HOLD) begin
      fail($sformatf("partition write acknowledged %0d cycles after a swath marker", held.ack_core - marker));
    end
    if (held.ack_core >= marker + lines * LINE_WORDS) begin
      fail("bench: held write straddles the next marker");
    end

    // Read inside the hold window
    marker = marker + lines * LINE_WORDS;
    wait_until_cycle(marker + 1);
    status = new(0, ADDRESS_STATUS, 0);
    host_access(status);
    if (status.ack_core < marker + SWITCH_HOLD - 8 && !status.rdata[STATUS_SWITCH_PENDING]) begin
      fail("STATUS.switch_pending is low inside the hold window");
    end
    if (status.ack_host - status.request_host > quiet.ack_host - quiet.request_host + 2) begin
      fail($sformatf("a read inside the hold window takes %0d host cycles, %0d when idle",
                     status.ack_host - status.request_host, quiet.ack_host - quiet.request_host));
    end
    wait_stream_done();
    check_credit_balance();
  endtask

  task automatic test_short();
    dsel_layout layout;
    dsel_settings target;
    dsel_access write;
    dsel_access rewrite;
    longint release_cycle;
    longint marker;
    bring_up();
    layout = new();
    layout.fill(0);
    for (int k = 0; k < 12; k++) begin
      layout.region[random.below(2)][random.below(TILE_COLUMNS)] = 6;
    end
    load_map(layout, 3);

    // First swath at the minimum idle time
    core_reset(CORE_RESET_CYCLES + random.below(5));
    release_cycle = reset_release_cycle;
    write = new(1, ADDRESS_XBAR + 16'(OFFSET_DETECTOR), 32'(DETECTOR_D2D));
    host_queue.push_back(write);
    enqueue_swath(new_image(12), 1);
    pixel_start_cycle = release_cycle + SWATH_IDLE;
    while (!write.done) begin
      @(negedge clk);
    end
    if (write.ack_core >= release_cycle + SWATH_IDLE) begin
      fail("bench: detector write after the reset is not done before the first marker");
    end
    wait_stream_done();
    if (marker_cycles[marker_cycles.size() - 1] != release_cycle + SWATH_IDLE) begin
      fail("bench: first marker not at the minimum idle time");
    end

    // Short swath over a tile row change
    target = random_settings(0);
    rotate_slots(target, 2);
    load_settings(target);
    enqueue_swath(new_image(12), 300);
    wait_stream_done();

    // One-line swaths a cycle apart
    // A period of 33 cycles puts the markers at every position of the
    // crossbar's 128-word ring.
    for (int k = 0; k < RETIME_WORDS; k++) begin
      plan_gaps[0] = (k == 0) ? 0 : 1;
      enqueue_swath(new_image(1), (k == 0) ? 300 : 0);
    end
    wait_stream_done();

    // Map reload
    layout.stripes(random, 50);
    load_map(layout, 3);
    enqueue_swath(new_image(12), 300);
    enqueue_swath(new_image(12), 0);
    wait_stream_done();

    // Tile row 0 written just before a back-to-back marker
    // The row-0 fill starts again and cannot finish before the marker, so the
    // next swath's first tile row is not predicted.
    enqueue_swath(new_image(12), 300);
    plan_early = 1;
    enqueue_swath(new_image(12), 0);
    marker = pixel_start_cycle + 12 * LINE_WORDS;
    wait_until_cycle(marker - 300);
    rewrite = new(1, ADDRESS_MAP + 16'(random.below(ROW_ENTRIES)), random.word32());
    rewrite.take_earliest = marker - 19;
    rewrite.take_latest = marker - 6;
    host_access(rewrite);
    wait_stream_done();
    host_check(ADDRESS_ERROR);
    wait_row0_ready();
    enqueue_swath(new_image(12), 300);
    wait_stream_done();
    check_credit_balance();
  endtask

  task automatic test_core_reset();
    dsel_layout layout;
    dsel_settings target;
    dsel_access held;
    bring_up();
    layout = new();
    layout.stripes(random, 70);
    load_map(layout, 3);
    target = random_settings(0);
    load_settings(target);
    enqueue_swath(new_image(16), 300);
    enqueue_swath(new_image(16), 0);
    wait_until_cycle(pixel_start_cycle + 16 * LINE_WORDS + random.range(64, 400));

    // Core reset mid-traffic
    core_reset(CORE_RESET_CYCLES + random.below(24), 0);
    held = new_access(1, lane_address(0, OFFSET_REGION + 7), 32'h0000_2B1E);
    host_queue.push_back(held);
    while (!rst_n) begin
      @(negedge clk);
    end
    while (!held.done) begin
      @(negedge clk);
    end
    if (held.ack_core <= reset_release_cycle) begin
      fail("register write acknowledged while the core was in reset");
    end
    host_check(lane_address(0, OFFSET_REGION + 7));
    host_check(lane_address(2, OFFSET_REGION + 7));
    host_check(ADDRESS_STATUS);
    host_check(ADDRESS_ERROR);
    host_check(ADDRESS_XBAR + 16'(OFFSET_DETECTOR + random.below(REGIONS)));
    host_check(ADDRESS_XBAR + 16'(OFFSET_SLOT + random.below(SLOTS)));
    host_check(lane_address(3, OFFSET_SHIFT));
    host_check(lane_address(1, OFFSET_LANE_ERROR));
    for (int k = 0; k < 4; k++) begin
      host_check(ADDRESS_MAP + 16'(random.below(3 * ROW_ENTRIES)));
    end
    wait_stream_done();

    // Reference word without credit
    load_settings(target);
    enqueue_swath(new_image(16), 2500);
    wait_lead_complete();
    junk_request[1] = 1;
    wait_cycles(8);
    for (int n = 0; n < LANES; n++) begin
      host_check(lane_address(n, OFFSET_LANE_ERROR));
    end
    host_write(lane_address(1, OFFSET_LANE_ERROR), 32'h6);
    host_check(lane_address(1, OFFSET_LANE_ERROR));
    host_write(lane_address(1, OFFSET_LANE_ERROR), 32'h1);
    host_check(lane_address(1, OFFSET_LANE_ERROR));
    if (cycle >= pixel_start_cycle) begin
      fail("bench: overrun checks ran into the swath");
    end
    wait_stream_done();
    host_check(ADDRESS_ERROR);
    check_credit_balance();
  endtask

  // Core reset across a transfer
  task automatic test_reset_transfer();
    dsel_access probe;
    int span;
    bring_up();
    probe = new_access(1, lane_address(0, OFFSET_REGION + 1), 32'h1234);
    host_access(probe);
    span = int'(probe.done_host - probe.request_host) + 1;
    $display("core reset in each of %0d host cycles of a transfer", span + 1);

    for (int pass = 0; pass < 8; pass++) begin
      int kind;
      kind = pass % 4;
      for (int offset = 0; offset <= span; offset++) begin
        dsel_access access;
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] seen;
        bit is_map;
        bit is_write;
        longint fall;
        is_map = kind % 2;
        is_write = kind < 2;
        address = is_map ? ADDRESS_MAP + 16'(ROW_ENTRIES + random.below(64))
                         : lane_address(random.below(LANES), OFFSET_REGION + random.below(REGIONS));
        old_value = is_map ? random.word32() : random.word32() & REGION_MASK;
        new_value = is_map ? random.word32() : random.word32() & REGION_MASK;
        host_write(address, old_value);

        access = new(is_write, address, new_value);
        access.apply = is_map;
        access.check = 0;
        access.hold = random.below(3);
        host_queue.push_back(access);
        while (access.request_host < 0) begin
          @(negedge host_clk);
        end
        while (host_cycle < access.request_host + offset) begin
          @(negedge host_clk);
        end
        wait_cycles(random.below(14));
        core_reset(CORE_RESET_CYCLES + random.below(5), 0);
        fall = reset_fall_cycle;
        while (!access.done) begin
          @(negedge clk);
        end
        while (!rst_n) begin
          @(negedge clk);
        end

        if (is_write && !is_map) begin
          dsel_access readback;
          readback = new(0, address, 0);
          readback.apply = 0;
          host_access(readback);
          seen = readback.rdata;
          if (seen != new_value && seen != REGION_RESET) begin
            fail($sformatf("write cut by a core reset leaves 0x%08h at 0x%04h", seen, address));
          end else if (access.ack_core < fall && seen != REGION_RESET) begin
            fail("a write acknowledged before the core reset survives it");
          end else if (access.request_core > fall + 14 && seen != new_value) begin
            fail("a write requested during the core reset is lost");
          end
          if (seen == new_value) begin
            model.write_register(address, new_value);
          end
        end else if (!is_write && !is_map) begin
          seen = access.rdata;
          if (seen != old_value && seen != REGION_RESET) begin
            fail($sformatf("read cut by a core reset returns 0x%08h from 0x%04h", seen, address));
          end else if (access.ack_core < fall && seen != old_value) begin
            fail("a read acknowledged before the core reset returns the reset value");
          end else if (access.request_core > fall + 14 && seen != REGION_RESET) begin
            fail("a read requested during the core reset returns the old value");
          end
        end else if (!is_write) begin
          logic [31:0] care;
          logic [31:0] value;
          value = model.read_register(address, care);
          if (access.rdata != value) begin
            fail($sformatf("map read cut by a core reset returns 0x%08h, expected 0x%08h", access.rdata, value));
          end
        end else begin
          host_check(address);
        end
      end
    end
  endtask

  // Regions changing every tile row
  task automatic test_regions();
    dsel_layout layout;
    dsel_settings target;
    dsel_access quiet;
    dsel_access early;
    dsel_access late;
    dsel_access crowded;
    dsel_access meeting;
    longint marker;
    int lines;
    lines = 24;
    bring_up();
    layout = new();
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      layout.region[0][column] = random.below(REGIONS);
    end
    for (int row = 1; row < LAYOUT_ROWS; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        layout.region[row][column] = (layout.region[row-1][column] + random.range(1, REGIONS - 1)) % REGIONS;
      end
    end
    load_map(layout, 4);
    target = random_settings(0);
    for (int r = 0; r < REGIONS; r++) begin
      target.detector[r] = 32'((r + seed) % 4);
    end
    rotate_slots(target, 3);
    load_settings(target);
    quiet = new(0, ADDRESS_MAP + 16'd20, 0);
    host_access(quiet);

    enqueue_swath(new_image(lines), 300);
    enqueue_swath(new_image(lines), 0);
    marker = pixel_start_cycle;

    // Row 2 is fetched after the first map write and shows it, row 1 was fetched before the second.
    wait_until_cycle(marker + 48);
    early = new(1, ADDRESS_MAP + 16'(2 * ROW_ENTRIES + random.below(ROW_ENTRIES)), random.word32());
    host_access(early);
    if (early.ack_core >= marker + 8 * LINE_WORDS) begin
      fail("bench: map write did not finish before the fetch of tile row 2");
    end
    late = new(1, ADDRESS_MAP + 16'(ROW_ENTRIES + random.below(ROW_ENTRIES)), random.word32());
    host_access(late);
    if (late.ack_core >= marker + lines * LINE_WORDS) begin
      fail("bench: map write did not finish inside the swath");
    end

    // Map read during a prefetch
    wait_until_cycle(marker + 16 * LINE_WORDS - 4);
    crowded = new(0, ADDRESS_MAP + 16'd20, 0);
    host_access(crowded);
    if (crowded.ack_host - crowded.request_host > quiet.ack_host - quiet.request_host + 2) begin
      fail($sformatf("map read during a prefetch takes %0d host cycles, %0d when idle",
                     crowded.ack_host - crowded.request_host, quiet.ack_host - quiet.request_host));
    end

    // Map write meeting the fetch of tile row 1 at the second marker
    // The fetch goes first, so the second swath keeps the old last entry of the row.
    meeting = new(1, ADDRESS_MAP + 16'(2 * ROW_ENTRIES - 1), random.word32());
    meeting.take_earliest = marker + lines * LINE_WORDS - 1;
    meeting.take_latest = marker + lines * LINE_WORDS + 12;
    host_access(meeting);
    wait_stream_done();
    host_check(ADDRESS_MAP + 16'(2 * ROW_ENTRIES - 1));
    check_credit_balance();
  endtask

  task automatic test_gap();
    dsel_layout layout;
    dsel_settings target;
    bring_up();
    layout = new();
    layout.stripes(random, 90);
    for (int n = 0; n < LANES; n++) begin
      layout.region[1][LINE_WORDS * n] = 1;
    end
    load_map(layout, 3);
    target = random_settings(0);
    for (int r = 0; r < REGIONS; r += 2) begin
      target.detector[r] = 32'(DETECTOR_ARRAY);
    end
    target.detector[1] = 32'(DETECTOR_ABSOLUTE);
    load_settings(target);

    // Gaps, an unmarked line start and early line markers
    // The word count places columns, line 0 and tile rows, so an early
    // pix_line moves none of them.
    plan_gaps[5 * LINE_WORDS] = 1 + random.below(3);
    plan_gaps[10 * LINE_WORDS + 13] = 1 + random.below(4);
    plan_unmarked[13 * LINE_WORDS] = 1;
    plan_early_marks[5] = 1;
    plan_early_marks[7 * LINE_WORDS + 31] = 1;
    plan_early_marks[12 * LINE_WORDS + 1] = 1;
    enqueue_swath(new_image(16), 300);
    plan_early_marks[31] = 1;
    plan_early_marks[8 * LINE_WORDS + 16] = 1;
    enqueue_swath(new_image(16), 0);
    wait_stream_done();
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h1E);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h01);
    host_check(ADDRESS_ERROR);

    // Late and misaligned references
    plan_late_from = 15 * LINE_WORDS;
    plan_late_lanes = 4'b1111;
    plan_misaligned[15 * LINE_WORDS] = 3;
    plan_misaligned[15 * LINE_WORDS + 9] = 3;
    enqueue_swath(new_image(16), 300);
    wait_stream_done();
    wait_cycles(200);
    for (int n = 0; n < LANES; n++) begin
      host_check(lane_address(n, OFFSET_LANE_ERROR));
    end
    host_write(ADDRESS_BROADCAST + 16'(OFFSET_LANE_ERROR), 32'h7);
    for (int n = 0; n < LANES; n++) begin
      host_check(lane_address(n, OFFSET_LANE_ERROR));
    end

    // Owed words realign the next swath
    enqueue_swath(new_image(16), 400);
    wait_stream_done();
    host_check(ADDRESS_BROADCAST + 16'(OFFSET_LANE_ERROR));
    check_credit_balance();
  endtask

  // Minimum resets from a random start
  task automatic test_resets();
    dsel_layout layout;
    dsel_settings target;
    dsel_access first;
    dsel_access cut;
    dsel_access dropped;
    bring_up();
    host_check(ADDRESS_ID);
    host_check(ADDRESS_STATUS);
    host_check(ADDRESS_ECC_INJECT);
    layout = new();
    for (int row = 0; row < LAYOUT_ROWS; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        layout.region[row][column] = random.below(4);
      end
    end
    load_map(layout, 2);
    host_write(ADDRESS_ERROR, 32'h1F);
    host_check(ADDRESS_ERROR);
    target = new();
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < LANES; n++) begin
        target.region[n][r] = random_region();
      end
      target.detector[r] = 32'(r);
    end
    load_settings(target);

    // Host reset mid-swath
    enqueue_swath(new_image(8), 300);
    wait_until_cycle(pixel_start_cycle + 20);
    cut = new(0, ADDRESS_ID, 0);
    host_queue.push_back(cut);
    while (cut.request_host < 0) begin
      @(negedge host_clk);
    end
    wait_host_cycles(1);
    host_reset(HOST_RESET_CYCLES, 0);
    first = new_access(1, lane_address(2, OFFSET_REGION + 9), 32'h0000_5A0D);
    host_queue.push_back(first);
    while (!first.done) begin
      @(negedge host_clk);
    end
    if (first.request_host != host_release_cycle) begin
      fail("bench: request after the host reset not raised in its first cycle");
    end
    host_check(lane_address(2, OFFSET_REGION + 9));
    wait_stream_done();

    // Host reset while a partition write waits out the hold after a marker
    // The core has not performed the write, so the reset drops it, and the
    // next access goes to another partition.
    enqueue_swath(new_image(8), 300);
    wait_until_cycle(pixel_start_cycle + 1);
    dropped = new_access(1, lane_address(3, OFFSET_REGION + 2), ~model.staged.region[3][2] & REGION_MASK);
    host_queue.push_back(dropped);
    while (dropped.request_host < 0) begin
      @(negedge host_clk);
    end
    wait_host_cycles(2);
    host_reset(HOST_RESET_CYCLES, 0);
    if (cycle >= marker_cycles[marker_cycles.size() - 1] + SWITCH_HOLD - 16) begin
      fail("bench: host reset too late in the hold");
    end
    while (!host_rst_n) begin
      @(negedge host_clk);
    end
    host_check(ADDRESS_XBAR + 16'(OFFSET_SLOT + 5));
    host_check(lane_address(3, OFFSET_REGION + 2));
    wait_stream_done();

    // Core reset mid-swath
    enqueue_swath(new_image(8), 300);
    wait_until_cycle(pixel_start_cycle + 100);
    core_reset(CORE_RESET_CYCLES);
    first = new_access(1, lane_address(1, OFFSET_SHIFT), 32'h0000_00C3);
    host_access(first);
    host_check(lane_address(1, OFFSET_SHIFT));
    host_check(ADDRESS_STATUS);
    wait_stream_done();

    // Both resets mid-swath
    load_settings(target);
    enqueue_swath(new_image(8), 300);
    wait_until_cycle(pixel_start_cycle + 150);
    first = new(1, ADDRESS_XBAR + 16'(OFFSET_SLOT + 3), 32'h0000_0011);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        host_reset(HOST_RESET_CYCLES, 0);
        host_queue.push_back(first);
      end
    join
    while (!first.done) begin
      @(negedge host_clk);
    end
    if (first.request_host != host_release_cycle) begin
      fail("bench: request after both resets not raised in the first host cycle");
    end
    host_check(ADDRESS_XBAR + 16'(OFFSET_SLOT + 3));
    wait_stream_done();

    // Clean swath
    load_settings(target);
    enqueue_swath(new_image(8), 300);
    wait_stream_done();

    // Marker before the row-0 fill
    core_reset(CORE_RESET_CYCLES);
    grant_check = 0;
    plan_unpredictable = 1;
    plan_early = 1;
    enqueue_swath(new_image(8), 1);
    pixel_start_cycle = reset_release_cycle + 8;
    wait_stream_done();
    host_check(ADDRESS_ERROR);
    host_check(ADDRESS_STATUS);
    core_reset(CORE_RESET_CYCLES + random.below(8));
    grant_check = 1;
    load_settings(target);
    enqueue_swath(new_image(8), 300);
    wait_stream_done();
    check_credit_balance();
  endtask

  task automatic test_ecc();
    dsel_layout layout;
    dsel_settings target;
    bring_up();
    layout = new();
    for (int row = 0; row < LAYOUT_ROWS; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        layout.region[row][column] = 1 + random.below(3);
      end
    end
    load_map(layout, 4);
    target = new();
    for (int r = 1; r <= 3; r++) begin
      for (int n = 0; n < LANES; n++) begin
        target.region[n][r] = random_region();
      end
      target.detector[r] = 32'(r);
    end
    target.region[0][0] = 32'h0000_8000;
    load_settings(target);

    // Injection register alone
    host_write(ADDRESS_ECC_INJECT, 32'hFFFF_FFC5);
    host_check(ADDRESS_ECC_INJECT);
    host_write(lane_address(0, OFFSET_REGION + 12), 32'h0000_1234);
    host_check(ADDRESS_ECC_INJECT);
    host_write(ADDRESS_ECC_INJECT, 32'h0);
    host_check(ADDRESS_ECC_INJECT);

    // Single and double errors
    host_write(ADDRESS_ECC_INJECT, 32'h0000_0045);
    host_write(ADDRESS_MAP + 16'd20, layout.entry(1, 4));
    host_check(ADDRESS_ECC_INJECT);
    host_check(ADDRESS_MAP + 16'd20);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h04);
    host_check(ADDRESS_ERROR);

    // One bit named twice, and bits past the stored word
    host_write(ADDRESS_ECC_INJECT, 32'h0000_4545);
    host_write(ADDRESS_MAP + 16'd24, layout.entry(1, 8));
    host_check(ADDRESS_ECC_INJECT);
    host_check(ADDRESS_MAP + 16'd24);
    host_write(ADDRESS_ECC_INJECT, 32'h0000_7F67);
    host_write(ADDRESS_MAP + 16'd25, layout.entry(1, 9));
    host_check(ADDRESS_MAP + 16'd25);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ECC_INJECT, 32'h0000_6A4C);
    host_write(ADDRESS_MAP + 16'd26, layout.entry(1, 10));
    host_check(ADDRESS_MAP + 16'd26);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h04);

    host_write(ADDRESS_ECC_INJECT, 32'h0000_6300);
    host_write(ADDRESS_MAP + 16'd21, layout.entry(1, 5));
    host_check(ADDRESS_MAP + 16'd21);
    host_write(ADDRESS_ECC_INJECT, 32'h0000_5143);
    host_write(ADDRESS_MAP + 16'd22, layout.entry(1, 6));
    host_check(ADDRESS_MAP + 16'd22);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ECC_INJECT, 32'h0000_645E);
    host_write(ADDRESS_MAP + 16'd23, layout.entry(1, 7));
    host_check(ADDRESS_MAP + 16'd23);
    host_write(ADDRESS_ECC_INJECT, 32'h0000_6660);
    host_write(ADDRESS_MAP + 16'd4, layout.entry(0, 4));
    wait_row0_ready();
    host_write(ADDRESS_ECC_INJECT, 32'h0000_0040);
    host_write(ADDRESS_MAP + 16'd5, layout.entry(0, 5));
    wait_row0_ready();
    host_write(ADDRESS_ECC_INJECT, 32'h0000_5F41);
    host_write(ADDRESS_MAP + 16'd38, layout.entry(2, 6));
    host_check(ADDRESS_MAP + 16'd4);
    host_check(ADDRESS_MAP + 16'd5);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h0C);
    host_check(ADDRESS_ERROR);

    // Swath over damaged entries
    enqueue_swath(new_image(24), 300);
    wait_stream_done();
    host_check(ADDRESS_ERROR);

    // Clean rewrite
    for (int e = 0; e < 4 * ROW_ENTRIES; e++) begin
      if (model.map.flips[e] != 0) begin
        host_write(ADDRESS_MAP + 16'(e), layout.entry(e / ROW_ENTRIES, e % ROW_ENTRIES));
      end
    end
    wait_row0_ready();
    host_write(ADDRESS_ERROR, 32'h1F);
    enqueue_swath(new_image(24), 300);
    wait_stream_done();
    host_check(ADDRESS_ERROR);
    check_credit_balance();
  endtask

  // Swath past the last tile row, with only rows 0, 1, 126 and 127 of the map loaded
  task automatic test_long();
    dsel_layout layout;
    dsel_settings target;
    dsel_image long_image;
    int rows [4] = '{0, 1, TILE_ROWS - 2, TILE_ROWS - 1};
    bit seen [];
    bit kept [];
    int lane;
    bring_up();
    layout = new();
    layout.stripes(random, 85);
    foreach (rows[k]) begin
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        host_write(ADDRESS_MAP + 16'(ROW_ENTRIES * rows[k] + e), layout.entry(k, e));
      end
    end
    wait_row0_ready();
    target = random_settings(0);
    load_settings(target);
    long_image = new(MAX_LINES + 8);
    long_image.repeat_lines(new_image(56));
    enqueue_swath(long_image, 300);

    // Set against clear in ERROR
    // A read samples ERROR in the cycle in which a write would clear it, so a
    // set that the read misses must survive the write.
    wait_until_cycle(pixel_start_cycle + 64);
    sweep_set_and_clear(ADDRESS_ERROR, 32'h1, SWEEP_FIRST, SWEEP_LAST, seen, kept);
    report_sweep("ERROR.stream", seen, kept);
    foreach (seen[k]) begin
      if (!seen[k] && !kept[k]) begin
        fail($sformatf("ERROR.stream set %0d cycles after the request is lost to the clearing write",
                       k + SWEEP_FIRST));
      end
    end

    // Set against clear in LANE_ERROR
    // On the register bus a read loads the value after the edge at which a
    // write lands, so at one distance the read and the write both see the set.
    lane = random.below(LANES);
    sweep_set_and_clear(lane_address(lane, OFFSET_LANE_ERROR), 32'h4, SWEEP_FIRST, SWEEP_LAST, seen, kept);
    report_sweep($sformatf("LANE_ERROR.ref_misaligned of lane %0d", lane), seen, kept);
    begin
      int both;
      both = 0;
      foreach (seen[k]) begin
        both += seen[k] && kept[k];
        if (!seen[k] && !kept[k]) begin
          fail($sformatf("LANE_ERROR.ref_misaligned set %0d cycles after the request is lost to the clearing write",
                         k + SWEEP_FIRST));
        end
      end
      if (both == 0) begin
        fail("LANE_ERROR.ref_misaligned set in the cycle of a clearing write is lost");
      end
    end
    if (pixel_queue.size() == 0) begin
      fail("bench: the sweeps outlast the long swath");
    end
    wait_stream_done();
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h2);
    host_check(ADDRESS_ERROR);
    check_credit_balance();
  endtask

  // Random mix of swaths, stream faults, settings, map reloads and resets
  task automatic test_random();
    dsel_layout layout;
    dsel_settings target;
    longint budget;
    int rows;
    rows = 6;
    budget = 60000;
    bring_up();
    layout = new();
    layout.stripes(random, 75);
    load_map(layout, rows);
    target = random_settings(random.chance(50));
    load_settings(target);

    while (cycle < budget) begin
      int group;
      group = random.range(1, 3);
      for (int k = 0; k < group; k++) begin
        int lines;
        lines = random.range(3, 8 * (rows - 1));
        if (random.chance(30)) begin
          plan_gaps[random.below(lines * LINE_WORDS)] = random.range(1, 6);
        end
        if (random.chance(15)) begin
          plan_misaligned[random.below(lines * LINE_WORDS)] = random.below(LANES);
        end
        if (k == group - 1 && random.chance(20)) begin
          plan_late_from = (lines - 1) * LINE_WORDS + random.below(LINE_WORDS);
          plan_late_lanes = 4'(random.range(1, 15));
        end
        enqueue_swath(new_image(lines), (k == 0) ? random.range(260, 600) : 0);
      end

      // Resets and reads while the stream runs
      case (random.below(8))
        0: begin
          wait_until_cycle(pixel_start_cycle + random.range(20, 900));
          drop_later_swaths();
          core_reset(CORE_RESET_CYCLES + random.below(20));
          load_settings(target);
        end
        1: begin
          wait_until_cycle(pixel_start_cycle + random.range(20, 900));
          host_reset(HOST_RESET_CYCLES + random.below(4));
        end
        default: begin
          for (int k = random.below(4); k > 0; k--) begin
            host_check(register_address(random.below(4 + LANES * 18 + REGIONS + SLOTS)));
          end
        end
      endcase
      wait_stream_done();
      wait_cycles(random.below(64));

      // Settings and map changes between swaths
      for (int k = random.below(5); k > 0; k--) begin
        case (random.below(5))
          0: target.slot[random.below(SLOTS)] = 32'(random.below(SLOTS));
          1: target.detector[random.below(REGIONS)] = 32'(random.below(4));
          2: target.shift[random.below(LANES)] = 32'(random.below(256));
          3: begin
            logic [31:0] value;
            int r;
            value = random_region();
            r = random.below(REGIONS);
            for (int n = 0; n < LANES; n++) begin
              target.region[n][r] = value;
            end
          end
          default: target.region[random.below(LANES)][random.below(REGIONS)] = random_region();
        endcase
      end
      load_settings(target);
      if (random.chance(25)) begin
        for (int k = random.range(1, 6); k > 0; k--) begin
          int row;
          int column;
          row = random.below(rows);
          column = random.below(TILE_COLUMNS);
          layout.region[row][column] = random.below(REGIONS);
        end
        load_map(layout, rows);
      end
      if (random.chance(20)) begin
        host_check(ADDRESS_ERROR);
        host_write(ADDRESS_ERROR, 32'h1F);
        for (int n = 0; n < LANES; n++) begin
          host_check(lane_address(n, OFFSET_LANE_ERROR));
        end
        host_write(ADDRESS_BROADCAST + 16'(OFFSET_LANE_ERROR), 32'h7);
      end
    end
    check_credit_balance();
  endtask

  function automatic logic [15:0] register_address(int index);
    if (index < 4) begin
      return 16'(index);
    end
    index -= 4;
    if (index < LANES * 18) begin
      int n;
      int k;
      n = index / 18;
      k = index % 18;
      return lane_address(n, (k == 0) ? OFFSET_LANE_ERROR : ((k == 17) ? OFFSET_SHIFT : OFFSET_REGION + k - 1));
    end
    index -= LANES * 18;
    if (index < REGIONS) begin
      return ADDRESS_XBAR + 16'(OFFSET_DETECTOR + index);
    end
    index -= REGIONS;
    return ADDRESS_XBAR + 16'(OFFSET_SLOT + index);
  endfunction

  task automatic test_registers();
    localparam int REGISTER_COUNT = 4 + LANES * 18 + REGIONS + SLOTS;
    logic [15:0] unused_addresses [22] = '{16'h0004, 16'h00FF, 16'h0100, 16'h0F02, 16'h1000, 16'h1001,
                                           16'h1003, 16'h100F, 16'h1020, 16'h1041, 16'h10FF, 16'h1500,
                                           16'h1F10, 16'h2000, 16'h200F, 16'h2040, 16'h20FF, 16'h2110,
                                           16'h3000, 16'h7FFF, 16'h8800, 16'hFFFF};
    dsel_layout layout;
    bring_up();
    layout = new();
    layout.stripes(random, 50);
    load_map(layout, 2);
    core_reset(CORE_RESET_CYCLES + random.below(16));
    wait_cycles(200);

    // Reset values
    for (int k = 0; k < REGISTER_COUNT; k++) begin
      host_check(register_address(k));
    end
    for (int r = 0; r < REGIONS; r += 5) begin
      host_check(ADDRESS_BROADCAST + 16'(OFFSET_REGION + r));
    end

    // Unoccupied addresses
    foreach (unused_addresses[k]) begin
      host_write(unused_addresses[k], random.word32());
      host_check(unused_addresses[k]);
    end
    host_check(ADDRESS_MAP);
    host_check(ADDRESS_MAP + 16'h0100);

    // Write and read back
    for (int k = 0; k < REGISTER_COUNT; k++) begin
      logic [15:0] address;
      address = register_address(k);
      if (address != ADDRESS_ERROR && address != ADDRESS_ECC_INJECT) begin
        host_write(address, random.word32());
      end
    end
    for (int k = 0; k < REGISTER_COUNT; k++) begin
      host_check(register_address(k));
    end
    host_write(ADDRESS_BROADCAST + 16'(OFFSET_REGION + 6), 32'hFFFF_FFFF);
    host_write(ADDRESS_BROADCAST + 16'(OFFSET_SHIFT), 32'h0000_0A5F);
    for (int n = 0; n < LANES; n++) begin
      host_check(lane_address(n, OFFSET_REGION + 6));
      host_check(lane_address(n, OFFSET_SHIFT));
    end
    host_check(ADDRESS_BROADCAST + 16'(OFFSET_SHIFT));
    host_check(ADDRESS_STATUS);
    host_check(ADDRESS_ID);

    // W1C on ERROR through ECC flags
    host_write(ADDRESS_ECC_INJECT, 32'h0000_0049);
    host_write(ADDRESS_MAP + 16'd40, 32'hCAFE_F00D);
    host_check(ADDRESS_MAP + 16'd40);
    host_write(ADDRESS_ECC_INJECT, 32'h0000_5F41);
    host_write(ADDRESS_MAP + 16'd41, 32'h1357_9BDF);
    host_check(ADDRESS_MAP + 16'd41);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h0);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'h4);
    host_check(ADDRESS_ERROR);
    host_write(ADDRESS_ERROR, 32'hFFFF_FFF3);
    host_check(ADDRESS_ERROR);
    host_check(ADDRESS_MAP + 16'd41);
    host_write(ADDRESS_ERROR, 32'h8);
    host_check(ADDRESS_ERROR);

    // W1C on LANE_ERROR through words sent without credit
    for (int k = 0; k < CREDITS; k++) begin
      for (int n = 0; n < LANES; n++) begin
        reference_item_t shadow;
        shadow.line = (k % LINE_WORDS == 0);
        shadow.data = random.band();
        shadow.hold_serial = -1;
        shadow.hold_delay = 0;
        reference_queue[n].push_back(shadow);
      end
    end
    wait_lead_complete();
    junk_request[0] = 1;
    junk_request[3] = 1;
    wait_cycles(8);
    for (int n = 0; n < LANES; n++) begin
      host_check(lane_address(n, OFFSET_LANE_ERROR));
    end
    host_write(lane_address(3, OFFSET_LANE_ERROR), 32'h0);
    host_check(lane_address(3, OFFSET_LANE_ERROR));
    host_write(lane_address(3, OFFSET_LANE_ERROR), 32'hFFFF_FFF9);
    host_check(lane_address(3, OFFSET_LANE_ERROR));
    host_write(lane_address(3, OFFSET_LANE_ERROR), 32'h1);
    host_check(lane_address(3, OFFSET_LANE_ERROR));
    host_check(lane_address(0, OFFSET_LANE_ERROR));
    host_write(ADDRESS_BROADCAST + 16'(OFFSET_LANE_ERROR), 32'h1);
    host_check(lane_address(0, OFFSET_LANE_ERROR));

    // Core reset clears registers
    core_reset(CORE_RESET_CYCLES + random.below(16));
    wait_cycles(64);
    for (int k = 0; k < REGISTER_COUNT; k++) begin
      if (k < 4 || random.chance(40)) begin
        host_check(register_address(k));
      end
    end
    host_check(ADDRESS_MAP + 16'd40);
    host_check(ADDRESS_MAP + 16'd7);
  endtask

  // WATCHDOG
  task automatic watchdog();
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (watchdog_cycles == 0) begin
      watchdog_cycles = (test_name == "registers" || test_name == "long") ? 200000 : 100000;
    end
    random = new(longint'(seed));
    host_phase_ns = real'(random.below(10000)) / 1000.0;
    credit_delay = random.range(1, 4);
    for (int n = 0; n < LANES; n++) begin
      credits[n] = 0;
      junk_request[n] = 0;
      grant_count[n] = 0;
      grant_last[n] = 0;
    end
    model = new();
    host_current = null;
    $display("test %s seed %0d period %.4f ns host phase %.3f ns credit delay %0d",
             test_name, seed, period_ns, host_phase_ns, credit_delay);
    failures = model_self_check();
    if (failures != 0) begin
      fail("model self-check fails");
    end

    // Both resets from time zero
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    if (test_name == "resets") begin
      core_reset_left = CORE_RESET_CYCLES;
      host_reset_left = HOST_RESET_CYCLES;
    end else begin
      core_reset_left = CORE_RESET_CYCLES + random.below(16);
      host_reset_left = HOST_RESET_CYCLES + random.below(4);
    end
    enter_core_reset();

    fork
      run_core_clock();
      measure_core_clock();
      run_host_clock();
      watchdog();
    join_none

    case (test_name)
      "workload":       test_workload();
      "boundary":       test_boundary();
      "short":          test_short();
      "core_reset":     test_core_reset();
      "reset_transfer": test_reset_transfer();
      "regions":        test_regions();
      "gap":            test_gap();
      "resets":         test_resets();
      "ecc":            test_ecc();
      "registers":      test_registers();
      "long":           test_long();
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    wait_stream_done();
    host_idle();
    if (expected.size() != 0) begin
      fail($sformatf("%0d result words never seen", expected.size()));
    end
    $display("%0d result words and %0d register reads checked in %0d cycles", words_checked, reads_checked, cycle);
    $display("lane words by source: none %0d, array %0d, die-to-die %0d, absolute %0d, array fallen back %0d",
             source_count[SOURCE_NONE], source_count[SOURCE_ARRAY], source_count[SOURCE_D2D],
             source_count[SOURCE_ABSOLUTE], source_count[SOURCE_FALLBACK]);
    $display("scores: %0d between 1 and 254, %0d saturated, %0d not predicted", nonzero_scores,
             saturated_scores, unknown_scores);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
