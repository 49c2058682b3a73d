// Stimulus and bookkeeping classes of the detection selector testbench.
package dsel_tb_pkg;

  import dsel_pkg::*;
  import dsel_model::*;

  localparam int STREAM_BITS = LANES * WORD_BITS;
  localparam int LAYOUT_ROWS = 32;
  localparam int TILE_COLUMNS = 128;

  // RANDOM NUMBERS
  // Own generator, so that the stimulus does not depend on the simulator's seeding.
  class dsel_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next() >> 20;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word32();
      return 32'(next() >> 16);
    endfunction

    function logic [WORD_BITS-1:0] band();
      return {word32(), word32(), word32()};
    endfunction

    function logic [STREAM_BITS-1:0] wide();
      logic [STREAM_BITS-1:0] value;
      for (int k = 0; k < STREAM_BITS / 32; k++) begin
        value[32*k +: 32] = word32();
      end
      return value;
    endfunction
  endclass

  // STREAM ITEMS
  typedef struct {
    bit valid;
    bit line;
    bit swath;
    logic [STREAM_BITS-1:0] data;
    longint serial;
    bit unpredictable;      // scored without a data check
    bit early;              // marker sent before the row-0 fill can finish
  } pixel_item_t;

  typedef struct {
    bit line;
    logic [WORD_BITS-1:0] data;
    longint hold_serial;
    int hold_delay;
  } reference_item_t;

  // SWATH IMAGES
  class dsel_image;
    int lines;
    logic [STREAM_BITS-1:0] live [];
    logic [STREAM_BITS-1:0] reference [];

    function new(int line_count);
      lines = line_count;
      live = new[lines * LINE_WORDS];
      reference = new[lines * LINE_WORDS];
    endfunction

    static function int clamp(int value);
      return (value < 0) ? 0 : ((value > 4095) ? 4095 : value);
    endfunction

    function void set_pixel(bit is_reference, int y, int n, int x, int value);
      int index;
      int bit_offset;
      logic [STREAM_BITS-1:0] word;
      index = y * LINE_WORDS + x / PIXELS;
      bit_offset = WORD_BITS * n + PIXEL_BITS * (x % PIXELS);
      word = is_reference ? reference[index] : live[index];
      word[bit_offset +: PIXEL_BITS] = 12'(clamp(value));
      if (is_reference) begin
        reference[index] = word;
      end else begin
        live[index] = word;
      end
    endfunction

    // Copy of a shorter image
    function void repeat_lines(dsel_image source);
      for (int k = 0; k < lines * LINE_WORDS; k++) begin
        live[k] = source.live[k % (source.lines * LINE_WORDS)];
        reference[k] = source.reference[k % (source.lines * LINE_WORDS)];
      end
    endfunction

    // Textured background with defects
    // A quantized image has a flat background and defects of a few units of a
    // power of two, so that differences often end in zero bits below the score.
    function void build(dsel_random random);
      int base [LANES];
      int texture [LANES][BAND_COLUMNS];
      int noise;
      int defect_percent;
      bit quantized;
      noise = (random.below(3) == 0) ? 3 : ((random.below(2) == 0) ? 12 : 40);
      defect_percent = random.range(1, 4);
      quantized = random.chance(25);
      for (int n = 0; n < LANES; n++) begin
        base[n] = random.range(150, 3900);
        for (int x = 0; x < BAND_COLUMNS; x++) begin
          texture[n][x] = random.range(-80, 80);
        end
      end
      for (int y = 0; y < lines; y++) begin
        int kind;
        kind = random.below(100);
        for (int n = 0; n < LANES; n++) begin
          for (int x = 0; x < BAND_COLUMNS; x++) begin
            int level;
            int pixel;
            int shadow;
            if (kind < 5) begin
              pixel = random.below(4096);
              shadow = random.below(4096);
            end else if (kind < 8) begin
              pixel = random.chance(50) ? 0 : 4095;
              shadow = random.chance(50) ? 0 : 4095;
            end else if (quantized) begin
              pixel = base[n];
              shadow = base[n];
              if (random.chance(30)) begin
                pixel = pixel + random.range(-3, 3) * (1 << random.below(8));
              end
            end else begin
              level = base[n] + texture[n][x] + (y * 7) % 29;
              pixel = level + random.range(-noise, noise);
              shadow = level + random.range(-noise, noise);
              if (random.chance(defect_percent)) begin
                pixel = pixel + (random.chance(50) ? 1 : -1) * random.range(60, 4000);
              end
            end
            set_pixel(0, y, n, x, pixel);
            set_pixel(1, y, n, x, shadow);
          end
        end
      end
    endfunction
  endclass

  // REGION LAYOUTS
  class dsel_layout;
    int region [LAYOUT_ROWS][TILE_COLUMNS];

    function new();
      fill(0);
    endfunction

    function void fill(int value);
      for (int row = 0; row < LAYOUT_ROWS; row++) begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          region[row][column] = value;
        end
      end
    endfunction

    function logic [31:0] entry(int row, int e);
      logic [31:0] value;
      for (int j = 0; j < 8; j++) begin
        value[4*j +: 4] = 4'(region[row][8*e + j]);
      end
      return value;
    endfunction

    // Persistent column stripes
    function void stripes(dsel_random random, int keep_percent);
      for (int n = 0; n < LANES; n++) begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          region[0][LINE_WORDS * n + w] = (w + random.below(2) * 16 + n * 5) % REGIONS;
        end
        for (int w = 0; w < LINE_WORDS; w++) begin
          int other;
          int held;
          other = random.below(LINE_WORDS);
          held = region[0][LINE_WORDS * n + w];
          region[0][LINE_WORDS * n + w] = region[0][LINE_WORDS * n + other];
          region[0][LINE_WORDS * n + other] = held;
        end
      end
      for (int row = 1; row < LAYOUT_ROWS; row++) begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          region[row][column] = random.chance(keep_percent) ? region[row-1][column] : random.below(REGIONS);
        end
      end
    endfunction
  endclass

  // HOST ACCESSES
  class dsel_access;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit check;
    bit apply;
    int hold;               // host cycles cfg_req stays high after cfg_ack, -1 for a random choice
    longint take_earliest;  // window for the core cycle whose edge first samples cfg_req, -1 for none
    longint take_latest;
    bit flip;               // invert pix_line of the word flip_offset cycles after that edge
    int flip_offset;
    longint take_core;
    longint request_host;
    longint request_core;
    longint ack_host;
    longint ack_core;
    longint done_host;
    bit done;

    function new(bit is_write, logic [15:0] target, logic [31:0] value);
      write = is_write;
      address = target;
      wdata = value;
      rdata = 0;
      check = 1;
      apply = 1;
      hold = -1;
      take_earliest = -1;
      take_latest = -1;
      flip = 0;
      flip_offset = 0;
      take_core = -1;
      request_host = -1;
      request_core = -1;
      ack_host = -1;
      ack_core = -1;
      done_host = -1;
      done = 0;
    endfunction
  endclass

  // EXPECTED RESULTS
  typedef struct {
    longint due;
    longint arrival;
    dsel_result result;
  } expected_t;

  // MODEL SELF-CHECK
  // Expected scores were worked out from the formulas in exact fractions.
  function automatic int model_self_check();
    int failures;
    int cases;
    dsel_reference model;
    logic [STREAM_BITS-1:0] flat;
    failures = 0;
    cases = 0;

    // Array compare
    begin
      int expect_array [8][5] = '{'{100, 150, 120, 0, 40}, '{100, 150, 120, 3, 5}, '{100, 101, 100, 0, 1},
                                   '{100, 100, 101, 0, 0}, '{0, 4095, 0, 4, 255}, '{0, 4095, 0, 5, 127},
                                   '{4095, 0, 4094, 7, 31}, '{2000, 2003, 2000, 1, 1}};
      foreach (expect_array[k]) begin
        int got;
        got = int'(array_score(expect_array[k][0], expect_array[k][1], expect_array[k][2], expect_array[k][3]));
        cases++;
        if (got != expect_array[k][4]) begin
          $display("model self-check: array case %0d gives %0d, expected %0d", k, got, expect_array[k][4]);
          failures++;
        end
      end
    end

    // Die-to-die compare
    begin
      int expect_d2d [15][10] = '{'{1000, 1000, 1000, 1000, 1000, 0, 0, 128, 0, 0},
                                  '{1010, 1000, 1000, 1000, 1000, 0, 0, 128, 0, 10},
                                  '{1000, 1000, 1016, 1000, 1000, 8, 0, 128, 0, 8},
                                  '{1000, 1000, 1016, 1032, 1000, 8, 8, 128, 0, 12},
                                  '{500, 1000, 1000, 1000, 1000, 0, 0, 64, 0, 0},
                                  '{0, 4095, 4095, 4095, 4095, 15, 15, 255, 0, 255},
                                  '{0, 4095, 0, 4095, 0, 15, 15, 255, 7, 3},
                                  '{4095, 0, 0, 0, 0, 0, 0, 0, 4, 255},
                                  '{1234, 1200, 1300, 1250, 1100, 5, 11, 140, 2, 22},
                                  '{3000, 2500, 100, 4000, 7, 3, 13, 201, 6, 27},
                                  '{4095, 1, 4095, 2, 4094, 1, 1, 1, 0, 255},
                                  '{100, 4000, 4000, 4000, 4000, 0, 0, 128, 5, 121},
                                  '{999, 1000, 1000, 1000, 1000, 0, 0, 128, 0, 1},
                                  '{1000, 1000, 1007, 1000, 1003, 9, 7, 129, 0, 10},
                                  '{2047, 2048, 2040, 2060, 2050, 15, 1, 127, 1, 10}};
      foreach (expect_d2d[k]) begin
        int got;
        got = int'(d2d_score(expect_d2d[k][0], expect_d2d[k][1], expect_d2d[k][2], expect_d2d[k][3],
                             expect_d2d[k][4], expect_d2d[k][5], expect_d2d[k][6], expect_d2d[k][7],
                             expect_d2d[k][8]));
        cases++;
        if (got != expect_d2d[k][9]) begin
          $display("model self-check: die-to-die case %0d gives %0d, expected %0d", k, got, expect_d2d[k][9]);
          failures++;
        end
      end
    end

    // Absolute compare
    begin
      int expect_absolute [11][7] = '{'{1000, 1000, 1000, 1000, 1000, 0, 0}, '{1003, 1000, 1000, 1000, 1000, 0, 3},
                                      '{1002, 1000, 1000, 1000, 1000, 0, 2}, '{0, 4095, 4095, 4095, 4095, 3, 255},
                                      '{0, 4095, 4095, 4095, 4095, 4, 255}, '{4095, 0, 0, 0, 0, 5, 127},
                                      '{1001, 1000, 1000, 1000, 1001, 0, 0}, '{17, 3, 900, 45, 2, 1, 110},
                                      '{5, 9, 2, 4095, 6, 0, 255}, '{4095, 4095, 4095, 4094, 4095, 0, 0},
                                      '{2048, 2047, 2049, 2046, 2051, 0, 0}};
      foreach (expect_absolute[k]) begin
        int got;
        got = int'(absolute_score(expect_absolute[k][0], expect_absolute[k][1], expect_absolute[k][2],
                                  expect_absolute[k][3], expect_absolute[k][4], expect_absolute[k][5]));
        cases++;
        if (got != expect_absolute[k][6]) begin
          $display("model self-check: absolute case %0d gives %0d, expected %0d", k, got, expect_absolute[k][6]);
          failures++;
        end
      end
    end

    // Flat swath with one bright pixel
    model = new();
    for (int e = 0; e < 32; e++) begin
      model.write_register(ADDRESS_MAP + 16'(e), 32'd0);
    end
    model.write_register(ADDRESS_XBAR + 16'(OFFSET_DETECTOR), 32'd3);
    for (int pass = 0; pass < 2; pass++) begin
      for (int y = 0; y < 3; y++) begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          for (int i = 0; i < LANES * PIXELS; i++) begin
            flat[PIXEL_BITS*i +: PIXEL_BITS] = 12'd1000;
          end
          if (y == 2 && w == 5) begin
            flat[PIXEL_BITS*3 +: PIXEL_BITS] = 12'd1400;
          end
          for (int n = 0; n < LANES; n++) begin
            model.push_reference(n, w == 0, flat[WORD_BITS*n +: WORD_BITS]);
          end
          void'(model.push(1'b1, w == 0, y == 0 && w == 0, flat));
        end
      end
      void'(model.push(1'b0, 1'b0, 1'b0, '0));
      while (model.result_ready()) begin
        dsel_result result;
        result = model.pop_result();
        if (result.line_number == 2 && result.word_number == 5 && pass == 0) begin
          cases += 3;
          if (result.data[8*3 +: 8] != 8'd255 || result.data[8*4 +: 8] != 8'd100 || result.data[8*5 +: 8] != 8'd100) begin
            $display("model self-check: absolute stream case gives %h", result.data[63:0]);
            failures++;
          end
        end
        if (result.line_number == 1 && result.word_number == 5 && pass == 1) begin
          cases++;
          if (result.data[8*3 +: 8] != 8'd200 || result.source[0] != SOURCE_ARRAY) begin
            $display("model self-check: array stream case gives %h", result.data[63:0]);
            failures++;
          end
        end
        if (result.line_number == 2 && pass == 1) begin
          cases++;
          if (result.source[0] != SOURCE_FALLBACK || result.data != '0) begin
            $display("model self-check: fallback stream case gives %h", result.data[63:0]);
            failures++;
          end
        end
      end
      model.write_register(ADDRESS_XBAR + 16'(OFFSET_DETECTOR), 32'd1);
    end
    $display("model self-check: %0d cases, %0d failures", cases, failures);
    return failures;
  endfunction

endpackage
