// Bit-exact untimed reference model of the detection selector.
package dsel_model;

  import dsel_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0001;
  localparam logic [15:0] ADDRESS_ERROR      = 16'h0002;
  localparam logic [15:0] ADDRESS_ECC_INJECT = 16'h0003;
  localparam logic [15:0] ADDRESS_LANE       = 16'h1000;
  localparam logic [15:0] ADDRESS_BROADCAST  = 16'h1400;
  localparam logic [15:0] ADDRESS_XBAR       = 16'h2000;
  localparam logic [15:0] ADDRESS_MAP        = 16'h8000;

  localparam int OFFSET_LANE_ERROR = 'h02;
  localparam int OFFSET_REGION     = 'h10;
  localparam int OFFSET_SHIFT      = 'h40;
  localparam int OFFSET_DETECTOR   = 'h10;
  localparam int OFFSET_SLOT       = 'h20;

  localparam logic [31:0] REGION_RESET    = 32'h0000_8000;
  localparam logic [31:0] REGION_MASK     = 32'h0000_FF1F;
  localparam logic [31:0] SHIFT_MASK      = 32'h0000_00FF;
  localparam logic [31:0] DETECTOR_MASK   = 32'h0000_0003;
  localparam logic [31:0] SLOT_MASK       = 32'h0000_001F;
  localparam logic [31:0] ECC_INJECT_MASK = 32'h0000_7F7F;

  // STATUS AND ERROR BITS
  localparam int STATUS_ROW0_READY      = 0;
  localparam int STATUS_SWITCH_PENDING  = 1;
  localparam int STATUS_STREAM_ENABLED  = 2;

  localparam int ERROR_STREAM            = 0;
  localparam int ERROR_TOO_LONG          = 1;
  localparam int ERROR_ECC_CORRECTED     = 2;
  localparam int ERROR_ECC_UNCORRECTABLE = 3;
  localparam int ERROR_ROW0_NOT_READY    = 4;

  localparam int LANE_REF_OVERRUN    = 0;
  localparam int LANE_REF_MISSING    = 1;
  localparam int LANE_REF_MISALIGNED = 2;

  // MAP GEOMETRY
  localparam int MAP_ENTRIES   = 2048;
  localparam int TILE_ROWS     = MAX_LINES / 8;
  localparam int ROW_ENTRIES   = 16;
  localparam int STORED_BITS   = 39;
  localparam int HISTORY_WORDS = 256;         // both delay lines

  // SCORE SOURCES
  localparam int SOURCE_NONE     = 0;
  localparam int SOURCE_ARRAY    = 1;
  localparam int SOURCE_D2D      = 2;
  localparam int SOURCE_ABSOLUTE = 3;
  localparam int SOURCE_FALLBACK = 4;

  // ARITHMETIC
  function automatic logic [7:0] narrow(longint difference, int fraction_bits, int shift);
    longint magnitude;
    magnitude = (difference < 0) ? -difference : difference;
    magnitude = magnitude >>> (fraction_bits + shift);
    return (magnitude > 255) ? 8'd255 : 8'(magnitude);
  endfunction

  function automatic logic [7:0] array_score(int upper, int centre, int live, int shift);
    longint halves;
    halves = 2 * longint'(centre) - longint'(upper) - longint'(live);
    return narrow(halves, 1, shift);
  endfunction

  // Every step is kept at full width in units of 2^-4, 2^-8 and 2^-15.
  function automatic logic [7:0] d2d_score(int pixel, int r0, int r0_left, int r1, int r1_left,
                                           int fx, int fy, int gain, int shift);
    longint h0;
    longint h1;
    longint interpolated;
    longint difference;
    h0 = 16 * longint'(r0) + longint'(fx) * longint'(r0_left) - longint'(fx) * longint'(r0);
    h1 = 16 * longint'(r1) + longint'(fx) * longint'(r1_left) - longint'(fx) * longint'(r1);
    interpolated = 16 * h0 + longint'(fy) * (h1 - h0);
    difference = (longint'(pixel) <<< 15) - longint'(gain) * interpolated;
    return narrow(difference, 15, shift);
  endfunction

  function automatic logic [7:0] absolute_score(int pixel, int left_far, int left_near,
                                                int previous_left, int previous, int shift);
    longint quarters;
    quarters = 4 * longint'(pixel) - longint'(left_far) - longint'(left_near) - longint'(previous_left) - longint'(previous);
    return narrow(quarters, 2, shift);
  endfunction

  function automatic int pixel_of(logic [WORD_BITS-1:0] word, int index);
    return int'(word[PIXEL_BITS*index +: PIXEL_BITS]);
  endfunction

  // CONFIGURATION
  class dsel_settings;
    logic [31:0] region [LANES][REGIONS];
    logic [31:0] shift [LANES];
    logic [31:0] detector [REGIONS];
    logic [31:0] slot [SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int r = 0; r < REGIONS; r++) begin
          region[lane][r] = REGION_RESET;
        end
        shift[lane] = 0;
      end
      for (int r = 0; r < REGIONS; r++) begin
        detector[r] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot[s] = s;
      end
    endfunction

    function dsel_settings copy();
      dsel_settings twin;
      twin = new();
      twin.region = region;
      twin.shift = shift;
      twin.detector = detector;
      twin.slot = slot;
      return twin;
    endfunction

    function int pitch(int lane, int r);
      return int'(region[lane][r][1:0]) + 1;
    endfunction

    function int score_shift(int lane, int r);
      return int'(region[lane][r][4:2]);
    endfunction

    function int gain(int lane, int r);
      return int'(region[lane][r][15:8]);
    endfunction
  endclass

  // REGION MAP
  class dsel_map;
    logic [31:0] data [MAP_ENTRIES];
    logic [STORED_BITS-1:0] flips [MAP_ENTRIES];
    bit known [MAP_ENTRIES];

    function new();
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        data[e] = 0;
        flips[e] = 0;
        known[e] = 0;
      end
    endfunction

    function void write(int entry, logic [31:0] value, logic [STORED_BITS-1:0] flip);
      data[entry] = value;
      flips[entry] = flip;
      known[entry] = 1;
    endfunction

    function int errors(int entry);
      return $countones(flips[entry]);
    endfunction

    // Host view of an entry
    function logic [31:0] host_data(int entry);
      return (errors(entry) >= 2) ? (data[entry] ^ flips[entry][31:0]) : data[entry];
    endfunction

    function logic [31:0] region_data(int entry);
      return (errors(entry) >= 2) ? 32'd0 : data[entry];
    endfunction
  endclass

  // STREAM RECORDS
  typedef struct {
    bit line;
    logic [WORD_BITS-1:0] data;
  } reference_word_t;

  class dsel_word;
    longint serial;
    bit line;
    bit swath;
    int line_number;
    int word_number;
    bit data_known;
    dsel_settings settings;
    int region [LANES];
    bit region_known [LANES];
    logic [7:0] d2d [LANES][PIXELS];
    bit d2d_valid [LANES];
    bit d2d_known [LANES][PIXELS];
    logic [7:0] absolute [LANES][PIXELS];
    logic [7:0] array_scores [LANES][PIXELS];
    bit array_valid [LANES];
    bit array_known [LANES];

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        region[lane] = 0;
        region_known[lane] = 1;
        d2d_valid[lane] = 0;
        array_valid[lane] = 0;
        array_known[lane] = 1;
        for (int i = 0; i < PIXELS; i++) begin
          d2d[lane][i] = 0;
          d2d_known[lane][i] = 1;
          absolute[lane][i] = 0;
          array_scores[lane][i] = 0;
        end
      end
    endfunction
  endclass

  class dsel_result;
    bit line;
    bit swath;
    int line_number;
    int word_number;
    logic [SLOTS*SCORE_BITS-1:0] data;
    logic [SLOTS-1:0] unknown;
    int region [LANES];
    int source [LANES];
    int pick [SLOTS];

    function string describe();
      string names [5] = '{"none", "array", "die-to-die", "absolute", "fallback"};
      string text;
      text = $sformatf("line %0d word %0d", line_number, word_number);
      for (int lane = 0; lane < LANES; lane++) begin
        text = {text, $sformatf(", lane %0d region %0d %s", lane, region[lane], names[source[lane]])};
      end
      return text;
    endfunction
  endclass

  // LANE STATE
  class dsel_lane_state;
    reference_word_t references [$];
    int owed;
    logic [2:0] error;

    logic [WORD_BITS-1:0] previous_reference [LINE_WORDS];
    bit previous_reference_known [LINE_WORDS];
    logic [WORD_BITS-1:0] previous_live [LINE_WORDS];

    int last_r0_right;
    bit last_r0_known;
    int last_r1_right;
    bit last_r1_known;
    int last_live_far;
    int last_live_near;
    int last_p1_right;

    logic [WORD_BITS-1:0] history_data [HISTORY_WORDS];
    int history_region [HISTORY_WORDS];
    int history_pitch [HISTORY_WORDS];
    bit history_known [HISTORY_WORDS];

    function new();
      clear();
    endfunction

    function void clear();
      references.delete();
      owed = 0;
      error = 0;
      for (int w = 0; w < LINE_WORDS; w++) begin
        previous_reference[w] = 0;
        previous_reference_known[w] = 0;
        previous_live[w] = 0;
      end
      last_r0_right = 0;
      last_r0_known = 0;
      last_r1_right = 0;
      last_r1_known = 0;
      last_live_far = 0;
      last_live_near = 0;
      last_p1_right = 0;
      for (int h = 0; h < HISTORY_WORDS; h++) begin
        history_data[h] = 0;
        history_region[h] = -1;
        history_pitch[h] = 0;
        history_known[h] = 0;
      end
    endfunction
  endclass

  // MODEL
  class dsel_reference;
    dsel_map map;
    dsel_settings staged;
    dsel_settings active;
    dsel_lane_state lane [LANES];

    logic [31:0] ecc_inject;
    logic [4:0] error;
    logic [4:0] error_unknown;

    logic [31:0] row0_buffer [ROW_ENTRIES];
    bit row0_known [ROW_ENTRIES];
    logic [31:0] current_row [ROW_ENTRIES];
    bit current_known [ROW_ENTRIES];
    logic [31:0] next_row [ROW_ENTRIES];
    bit next_known [ROW_ENTRIES];

    bit enabled;
    bit previous_valid;
    bit data_unknown;
    int next_line;
    int next_word;
    longint run;
    longint stream_index;

    dsel_word pending [$];
    dsel_result results [$];

    function new();
      map = new();
      staged = new();
      active = new();
      for (int n = 0; n < LANES; n++) begin
        lane[n] = new();
      end
      stream_index = 0;
      data_unknown = 0;
      core_reset();
    endfunction

    // RESETS
    function void core_reset();
      staged.clear();
      active = new();
      for (int n = 0; n < LANES; n++) begin
        lane[n].clear();
      end
      ecc_inject = 0;
      error = 0;
      error_unknown = 0;
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        current_row[e] = 0;
        current_known[e] = 1;
        next_row[e] = 0;
        next_known[e] = 1;
      end
      enabled = 0;
      previous_valid = 0;
      next_line = 0;
      next_word = 0;
      run = 0;
      pending.delete();
      results.delete();
      fill_row0();
    endfunction

    // MAP READS
    function void note_read(int entry);
      if (!map.known[entry]) begin
        error_unknown[ERROR_ECC_CORRECTED] = 1;
        error_unknown[ERROR_ECC_UNCORRECTABLE] = 1;
      end else if (map.errors(entry) == 1) begin
        error[ERROR_ECC_CORRECTED] = 1;
      end else if (map.errors(entry) >= 2) begin
        error[ERROR_ECC_UNCORRECTABLE] = 1;
      end
    endfunction

    function void fetch_row(int row, output logic [31:0] buffer [ROW_ENTRIES], output bit known [ROW_ENTRIES]);
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        int entry;
        entry = ROW_ENTRIES * row + e;
        note_read(entry);
        buffer[e] = map.region_data(entry);
        known[e] = map.known[entry];
      end
    endfunction

    function void fill_row0();
      fetch_row(0, row0_buffer, row0_known);
    endfunction

    // A swath marker that finds the row-0 fill unfinished leaves the first tile row unpredictable.
    function void row0_not_ready();
      error[ERROR_ROW0_NOT_READY] = 1;
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        row0_known[e] = 0;
      end
    endfunction

    function void set_data_unknown(bit value);
      data_unknown = value;
    endfunction

    // REGISTER PORT
    function void write_register(logic [15:0] address, logic [31:0] value);
      if (address[15:11] == ADDRESS_MAP[15:11]) begin
        int entry;
        logic [STORED_BITS-1:0] flip;
        entry = int'(address[10:0]);
        flip = 0;
        // Two flips of one bit cancel, and an index past the stored bits flips nothing.
        if (ecc_inject[6] && ecc_inject[5:0] < STORED_BITS) begin
          flip[ecc_inject[5:0]] = ~flip[ecc_inject[5:0]];
        end
        if (ecc_inject[14] && ecc_inject[13:8] < STORED_BITS) begin
          flip[ecc_inject[13:8]] = ~flip[ecc_inject[13:8]];
        end
        map.write(entry, value, flip);
        ecc_inject = 0;
        if (entry < ROW_ENTRIES) begin
          fill_row0();
        end
      end else if (address == ADDRESS_ERROR) begin
        error = error & ~value[4:0];
        error_unknown = error_unknown & ~value[4:0];
      end else if (address == ADDRESS_ECC_INJECT) begin
        ecc_inject = value & ECC_INJECT_MASK;
      end else if (address[15:8] >= ADDRESS_LANE[15:8] && address[15:8] <= ADDRESS_BROADCAST[15:8]) begin
        int first;
        int last;
        first = int'(address[10:8]);
        last = first;
        if (address[15:8] == ADDRESS_BROADCAST[15:8]) begin
          first = 0;
          last = LANES - 1;
        end
        for (int n = first; n <= last; n++) begin
          write_lane(n, int'(address[7:0]), value);
        end
      end else if (address[15:8] == ADDRESS_XBAR[15:8]) begin
        int offset;
        offset = int'(address[7:0]);
        if (offset >= OFFSET_DETECTOR && offset < OFFSET_DETECTOR + REGIONS) begin
          staged.detector[offset - OFFSET_DETECTOR] = value & DETECTOR_MASK;
        end else if (offset >= OFFSET_SLOT && offset < OFFSET_SLOT + SLOTS) begin
          staged.slot[offset - OFFSET_SLOT] = value & SLOT_MASK;
        end
      end
    endfunction

    function void write_lane(int n, int offset, logic [31:0] value);
      if (offset == OFFSET_LANE_ERROR) begin
        lane[n].error = lane[n].error & ~value[2:0];
      end else if (offset >= OFFSET_REGION && offset < OFFSET_REGION + REGIONS) begin
        staged.region[n][offset - OFFSET_REGION] = value & REGION_MASK;
      end else if (offset == OFFSET_SHIFT) begin
        staged.shift[n] = value & SHIFT_MASK;
      end
    endfunction

    // Expected read data and its judged bits
    function logic [31:0] read_register(logic [15:0] address, output logic [31:0] care);
      care = 32'hFFFF_FFFF;
      if (address[15:11] == ADDRESS_MAP[15:11]) begin
        int entry;
        entry = int'(address[10:0]);
        note_read(entry);
        if (!map.known[entry]) begin
          care = 0;
        end
        return map.host_data(entry);
      end
      case (address)
        ADDRESS_ID: return BLOCK_ID;
        ADDRESS_STATUS: begin
          logic [31:0] status;
          status = 0;
          status[STATUS_STREAM_ENABLED] = enabled;
          care[STATUS_ROW0_READY] = 1'b0;
          care[STATUS_SWITCH_PENDING] = 1'b0;
          return status;
        end
        ADDRESS_ERROR: begin
          care[4:0] = ~error_unknown;
          return {27'd0, error};
        end
        ADDRESS_ECC_INJECT: return ecc_inject;
        default: ;
      endcase
      if (address[15:8] >= ADDRESS_LANE[15:8] && address[15:8] <= ADDRESS_BROADCAST[15:8]) begin
        int n;
        int offset;
        n = (address[15:8] == ADDRESS_BROADCAST[15:8]) ? 0 : int'(address[10:8]);
        offset = int'(address[7:0]);
        if (offset == OFFSET_LANE_ERROR) begin
          return {29'd0, lane[n].error};
        end else if (offset >= OFFSET_REGION && offset < OFFSET_REGION + REGIONS) begin
          return staged.region[n][offset - OFFSET_REGION];
        end else if (offset == OFFSET_SHIFT) begin
          return staged.shift[n];
        end
        return 0;
      end
      if (address[15:8] == ADDRESS_XBAR[15:8]) begin
        int offset;
        offset = int'(address[7:0]);
        if (offset >= OFFSET_DETECTOR && offset < OFFSET_DETECTOR + REGIONS) begin
          return staged.detector[offset - OFFSET_DETECTOR];
        end else if (offset >= OFFSET_SLOT && offset < OFFSET_SLOT + SLOTS) begin
          return staged.slot[offset - OFFSET_SLOT];
        end
      end
      return 0;
    endfunction

    // REFERENCE STREAM
    function void push_reference(int n, bit line, logic [WORD_BITS-1:0] data);
      reference_word_t word;
      if (lane[n].owed > 0) begin
        lane[n].owed--;
        return;
      end
      word.line = line;
      word.data = data;
      lane[n].references.push_back(word);
    endfunction

    function void reference_overrun(int n);
      lane[n].error[LANE_REF_OVERRUN] = 1;
    endfunction

    function int references_held(int n);
      return lane[n].references.size();
    endfunction

    // PIXEL STREAM
    // Pixel pins of one clock cycle
    function bit push(bit valid, bit line, bit swath, logic [LANES*WORD_BITS-1:0] data);
      dsel_word word;
      if (!valid) begin
        if (enabled && next_word != 0) begin
          error[ERROR_STREAM] = 1;
        end
        finalize_all();
        previous_valid = 0;
        return 0;
      end
      if (!enabled && !swath) begin
        previous_valid = 0;
        return 0;
      end

      if (swath) begin
        if (enabled && next_word != 0) begin
          error[ERROR_STREAM] = 1;
        end
        finalize_all();
        start_swath();
      end else begin
        if (next_word == 0 && !line) begin
          error[ERROR_STREAM] = 1;
        end
        if (next_word != 0 && line) begin
          error[ERROR_STREAM] = 1;
        end
        if (next_word == 0 && !previous_valid) begin
          error[ERROR_STREAM] = 1;
        end
        run = previous_valid ? run + 1 : 0;
        if (next_word == 0 && next_line > 0 && next_line % 8 == 0) begin
          next_tile_row(next_line / 8);
        end
        if (next_word == 0 && next_line == MAX_LINES) begin
          error[ERROR_TOO_LONG] = 1;
        end
      end

      word = new();
      word.serial = stream_index;
      word.line = line;
      word.swath = swath;
      word.line_number = next_line;
      word.word_number = next_word;
      word.settings = active;
      word.data_known = !data_unknown;
      pending.push_back(word);

      for (int n = 0; n < LANES; n++) begin
        score_lane(word, n, data[WORD_BITS*n +: WORD_BITS]);
      end

      while (pending.size() > 0 && pending[0].serial <= stream_index - longint'(RETIME_WORDS)) begin
        finalize(pending.pop_front());
      end

      stream_index++;
      previous_valid = 1;
      next_word++;
      if (next_word == LINE_WORDS) begin
        next_word = 0;
        next_line++;
      end
      return 1;
    endfunction

    function void start_swath();
      active = staged.copy();
      enabled = 1;
      run = 0;
      next_line = 0;
      next_word = 0;
      current_row = row0_buffer;
      current_known = row0_known;
      fetch_row(1, next_row, next_known);
    endfunction

    function void next_tile_row(int row);
      if (row >= TILE_ROWS) begin
        return;
      end
      current_row = next_row;
      current_known = next_known;
      if (row + 1 < TILE_ROWS) begin
        fetch_row(row + 1, next_row, next_known);
      end
    endfunction

    // LANE DETECTORS
    function void score_lane(dsel_word word, int n, logic [WORD_BITS-1:0] live);
      dsel_lane_state state;
      dsel_settings settings;
      int w;
      int y;
      int column;
      int r;
      int pitch;
      int shift;
      int history_index;
      state = lane[n];
      settings = word.settings;
      w = word.word_number;
      y = word.line_number;

      column = LINE_WORDS * n + w;
      r = int'(current_row[column / 8][4 * (column % 8) +: 4]);
      word.region[n] = r;
      word.region_known[n] = current_known[column / 8];
      pitch = settings.pitch(n, r);
      shift = settings.score_shift(n, r);

      score_d2d(word, n, live, r);
      score_absolute(word, n, live, shift);

      // Array result of the centre word
      if (run >= 2 * LINE_WORDS * pitch) begin
        int centre;
        int upper;
        dsel_word target;
        int position;
        centre = int'((stream_index - LINE_WORDS * pitch) % longint'(HISTORY_WORDS));
        upper = int'((stream_index - 2 * LINE_WORDS * pitch) % longint'(HISTORY_WORDS));
        position = int'(stream_index - LINE_WORDS * pitch - pending[0].serial);
        target = pending[position];
        if (state.history_region[centre] == r && state.history_region[upper] == r &&
            state.history_pitch[centre] == pitch && state.history_pitch[upper] == pitch) begin
          target.array_valid[n] = 1;
          target.array_known[n] = word.region_known[n] && state.history_known[centre] &&
                                  state.history_known[upper];
          for (int i = 0; i < PIXELS; i++) begin
            target.array_scores[n][i] = array_score(pixel_of(state.history_data[upper], i),
                                                   pixel_of(state.history_data[centre], i),
                                                   pixel_of(live, i), shift);
          end
        end else if (!state.history_known[centre] || !state.history_known[upper]) begin
          target.array_known[n] = 0;
        end
      end

      // An unknown live region may pair with the centre of any pitch.
      if (!word.region_known[n]) begin
        for (int p = 1; p <= 4; p++) begin
          if (run >= 2 * LINE_WORDS * p) begin
            int position;
            position = int'(stream_index - LINE_WORDS * p - pending[0].serial);
            pending[position].array_known[n] = 0;
          end
        end
      end
      history_index = int'(stream_index % longint'(HISTORY_WORDS));
      state.history_data[history_index] = live;
      state.history_region[history_index] = r;
      state.history_pitch[history_index] = pitch;
      state.history_known[history_index] = word.region_known[n];
    endfunction

    function void score_d2d(dsel_word word, int n, logic [WORD_BITS-1:0] live, int r);
      dsel_lane_state state;
      dsel_settings settings;
      reference_word_t taken;
      logic [WORD_BITS-1:0] r0;
      logic [WORD_BITS-1:0] r1;
      bit r1_known;
      int w;
      int y;
      int fx;
      int fy;
      int gain;
      int shift;
      state = lane[n];
      settings = word.settings;
      w = word.word_number;
      y = word.line_number;
      fx = int'(settings.shift[n][3:0]);
      fy = int'(settings.shift[n][7:4]);
      gain = settings.gain(n, r);
      shift = settings.score_shift(n, r);

      // A missing word is owed, and the line stored in its place is unknown.
      if (state.references.size() == 0) begin
        state.owed++;
        state.error[LANE_REF_MISSING] = 1;
        word.d2d_valid[n] = 0;
        state.previous_reference_known[w] = 0;
        state.last_r0_known = 0;
        state.last_r1_known = 0;
        return;
      end

      taken = state.references.pop_front();
      word.d2d_valid[n] = 1;
      if (taken.line != word.line) begin
        state.error[LANE_REF_MISALIGNED] = 1;
        word.d2d_valid[n] = 0;
      end
      r0 = taken.data;
      r1 = (y == 0) ? r0 : state.previous_reference[w];
      r1_known = (y == 0) ? 1'b1 : state.previous_reference_known[w];

      for (int i = 0; i < PIXELS; i++) begin
        int r0_left;
        int r1_left;
        bit known;
        known = r1_known;
        if (i > 0) begin
          r0_left = pixel_of(r0, i - 1);
          r1_left = pixel_of(r1, i - 1);
        end else if (w == 0) begin
          r0_left = pixel_of(r0, 0);
          r1_left = pixel_of(r1, 0);
        end else begin
          r0_left = state.last_r0_right;
          r1_left = (y == 0) ? state.last_r0_right : state.last_r1_right;
          known = known && state.last_r0_known && ((y == 0) || state.last_r1_known);
        end
        word.d2d[n][i] = d2d_score(pixel_of(live, i), pixel_of(r0, i), r0_left,
                                   pixel_of(r1, i), r1_left, fx, fy, gain, shift);
        word.d2d_known[n][i] = known;
      end

      state.last_r0_right = pixel_of(r0, PIXELS - 1);
      state.last_r0_known = 1;
      state.last_r1_right = pixel_of(r1, PIXELS - 1);
      state.last_r1_known = r1_known;
      state.previous_reference[w] = r0;
      state.previous_reference_known[w] = 1;
    endfunction

    function void score_absolute(dsel_word word, int n, logic [WORD_BITS-1:0] live, int shift);
      dsel_lane_state state;
      logic [WORD_BITS-1:0] previous;
      int w;
      int y;
      state = lane[n];
      w = word.word_number;
      y = word.line_number;
      previous = (y == 0) ? live : state.previous_live[w];

      for (int i = 0; i < PIXELS; i++) begin
        int left_near;
        int left_far;
        int previous_left;
        if (i >= 2) begin
          left_near = pixel_of(live, i - 1);
          left_far = pixel_of(live, i - 2);
        end else if (i == 1) begin
          left_near = pixel_of(live, 0);
          left_far = (w == 0) ? pixel_of(live, 0) : state.last_live_near;
        end else begin
          left_near = (w == 0) ? pixel_of(live, 0) : state.last_live_near;
          left_far = (w == 0) ? pixel_of(live, 0) : state.last_live_far;
        end
        if (i > 0) begin
          previous_left = pixel_of(previous, i - 1);
        end else begin
          previous_left = (w == 0) ? pixel_of(previous, 0) : state.last_p1_right;
        end
        word.absolute[n][i] = absolute_score(pixel_of(live, i), left_far, left_near,
                                             previous_left, pixel_of(previous, i), shift);
      end

      state.last_live_far = pixel_of(live, PIXELS - 2);
      state.last_live_near = pixel_of(live, PIXELS - 1);
      state.last_p1_right = pixel_of(previous, PIXELS - 1);
      state.previous_live[w] = live;
    endfunction

    // DETECTOR CHOICE AND SLOTS
    function void finalize_all();
      while (pending.size() > 0) begin
        finalize(pending.pop_front());
      end
    endfunction

    function void finalize(dsel_word word);
      dsel_result result;
      logic [7:0] chosen [SLOTS];
      bit chosen_known [SLOTS];
      result = new();
      result.line = word.line;
      result.swath = word.swath;
      result.line_number = word.line_number;
      result.word_number = word.word_number;

      for (int n = 0; n < LANES; n++) begin
        int r;
        int detector;
        int source;
        r = word.region[n];
        detector = int'(word.settings.detector[r]);
        source = detector;
        if (detector == SOURCE_ARRAY && !word.array_valid[n]) begin
          source = SOURCE_FALLBACK;
        end
        result.region[n] = r;
        result.source[n] = source;
        for (int i = 0; i < PIXELS; i++) begin
          logic [7:0] score;
          bit known;
          known = word.data_known && word.region_known[n];
          case (source)
            SOURCE_ARRAY: begin
              score = word.array_scores[n][i];
              known = known && word.array_known[n];
            end
            SOURCE_D2D, SOURCE_FALLBACK: begin
              score = word.d2d_valid[n] ? word.d2d[n][i] : 8'd0;
              known = known && (!word.d2d_valid[n] || word.d2d_known[n][i]);
              if (source == SOURCE_FALLBACK) begin
                known = known && word.array_known[n];
              end
            end
            SOURCE_ABSOLUTE: score = word.absolute[n][i];
            default: score = 0;
          endcase
          chosen[PIXELS * n + i] = score;
          chosen_known[PIXELS * n + i] = known;
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        int pick;
        pick = int'(word.settings.slot[s]);
        result.pick[s] = pick;
        result.data[SCORE_BITS * s +: SCORE_BITS] = chosen[pick];
        result.unknown[s] = !chosen_known[pick];
      end
      results.push_back(result);
    endfunction

    function bit result_ready();
      return results.size() > 0;
    endfunction

    function dsel_result pop_result();
      return results.pop_front();
    endfunction
  endclass

endpackage
