--- a/rtl/dsel_lane_score.sv
+++ b/rtl/dsel_lane_score.sv
@@ -14,27 +14,36 @@
 
   // SCALE
   logic signed [WIDTH-1:0] scaled;
-  logic [SHIFTS-1:0]       dropped_zero;
+  logic [SHIFTS-1:0]       half_bit;
+  logic [SHIFTS-1:0]       below_half_zero;
   logic                    negative;
 
   assign negative = difference[WIDTH-1];
   assign scaled = (difference >>> FRACTION) >>> shift;
 
   for (genvar amount = 0; amount < SHIFTS; amount++) begin : g_dropped
-    assign dropped_zero[amount] = (difference[FRACTION+amount-1:0] == '0);
+    assign half_bit[amount] = difference[FRACTION+amount-1];
+    if (FRACTION + amount >= 2) begin : g_below
+      assign below_half_zero[amount] = (difference[FRACTION+amount-2:0] == '0);
+    end else begin : g_none
+      assign below_half_zero[amount] = 1'b1;
+    end
   end
 
   // MAGNITUDE
   // The magnitude is never formed with a full negation. For a negative
-  // difference, floor(|D|) at the scale is the complement of floor(D),
-  // plus one when every bit shifted out is zero.
+  // difference, |D| at the scale lies between the complement of floor(D)
+  // and one more, and the bits shifted out decide which one is nearer.
+  // A tie goes to the even score for either sign.
   logic [WIDTH-1:0] complemented;
+  logic             tie;
   logic             increment;
   logic             above_range;
   logic             full_range;
 
   assign complemented = negative ? ~scaled : scaled;
-  assign increment = negative & dropped_zero[shift];
+  assign tie = half_bit[shift] & below_half_zero[shift];
+  assign increment = negative ? (~half_bit[shift] | (tie & complemented[0])) : (half_bit[shift] & (~below_half_zero[shift] | complemented[0]));
   assign above_range = |complemented[WIDTH-1:SCORE_BITS];
   assign full_range = &complemented[SCORE_BITS-1:0];
 
--- a/model/dsel_model.sv
+++ b/model/dsel_model.sv
@@ -56,11 +56,20 @@
   localparam int SOURCE_FALLBACK = 4;
 
   // ARITHMETIC
+  // Nearest step, ties to even
   function automatic logic [7:0] narrow(longint difference, int fraction_bits, int shift);
     longint magnitude;
+    longint steps;
+    longint rest;
+    longint half;
     magnitude = (difference < 0) ? -difference : difference;
-    magnitude = magnitude >>> (fraction_bits + shift);
-    return (magnitude > 255) ? 8'd255 : 8'(magnitude);
+    steps = magnitude >>> (fraction_bits + shift);
+    rest = magnitude - (steps <<< (fraction_bits + shift));
+    half = longint'(1) <<< (fraction_bits + shift - 1);
+    if (rest > half || (rest == half && steps[0])) begin
+      steps++;
+    end
+    return (steps > 255) ? 8'd255 : 8'(steps);
   endfunction
 
   function automatic logic [7:0] array_score(int upper, int centre, int live, int shift);
--- a/tb/dsel_tb_pkg.sv
+++ b/tb/dsel_tb_pkg.sv
@@ -280,9 +280,10 @@
 
     // Array compare
     begin
-      int expect_array [8][5] = '{'{100, 150, 120, 0, 40}, '{100, 150, 120, 3, 5}, '{100, 101, 100, 0, 1},
-                                   '{100, 100, 101, 0, 0}, '{0, 4095, 0, 4, 255}, '{0, 4095, 0, 5, 127},
-                                   '{4095, 0, 4094, 7, 31}, '{2000, 2003, 2000, 1, 1}};
+      int expect_array [12][5] = '{'{100, 150, 120, 0, 40}, '{100, 150, 120, 3, 5}, '{100, 101, 100, 0, 1},
+                                    '{100, 100, 101, 0, 0}, '{0, 4095, 0, 4, 255}, '{0, 4095, 0, 5, 128},
+                                    '{4095, 0, 4094, 7, 32}, '{2000, 2003, 2000, 1, 2}, '{100, 102, 101, 0, 2},
+                                    '{100, 103, 101, 0, 2}, '{0, 255, 1, 0, 254}, '{0, 256, 1, 0, 255}};
       foreach (expect_array[k]) begin
         int got;
         got = int'(array_score(expect_array[k][0], expect_array[k][1], expect_array[k][2], expect_array[k][3]));
@@ -302,15 +303,15 @@
                                   '{1000, 1000, 1016, 1032, 1000, 8, 8, 128, 0, 12},
                                   '{500, 1000, 1000, 1000, 1000, 0, 0, 64, 0, 0},
                                   '{0, 4095, 4095, 4095, 4095, 15, 15, 255, 0, 255},
-                                  '{0, 4095, 0, 4095, 0, 15, 15, 255, 7, 3},
+                                  '{0, 4095, 0, 4095, 0, 15, 15, 255, 7, 4},
                                   '{4095, 0, 0, 0, 0, 0, 0, 0, 4, 255},
-                                  '{1234, 1200, 1300, 1250, 1100, 5, 11, 140, 2, 22},
+                                  '{1234, 1200, 1300, 1250, 1100, 5, 11, 140, 2, 23},
                                   '{3000, 2500, 100, 4000, 7, 3, 13, 201, 6, 27},
                                   '{4095, 1, 4095, 2, 4094, 1, 1, 1, 0, 255},
-                                  '{100, 4000, 4000, 4000, 4000, 0, 0, 128, 5, 121},
+                                  '{100, 4000, 4000, 4000, 4000, 0, 0, 128, 5, 122},
                                   '{999, 1000, 1000, 1000, 1000, 0, 0, 128, 0, 1},
-                                  '{1000, 1000, 1007, 1000, 1003, 9, 7, 129, 0, 10},
-                                  '{2047, 2048, 2040, 2060, 2050, 15, 1, 127, 1, 10}};
+                                  '{1000, 1000, 1007, 1000, 1003, 9, 7, 129, 0, 11},
+                                  '{2047, 2048, 2040, 2060, 2050, 15, 1, 127, 1, 11}};
       foreach (expect_d2d[k]) begin
         int got;
         got = int'(d2d_score(expect_d2d[k][0], expect_d2d[k][1], expect_d2d[k][2], expect_d2d[k][3],
@@ -328,8 +329,8 @@
     begin
       int expect_absolute [11][7] = '{'{1000, 1000, 1000, 1000, 1000, 0, 0}, '{1003, 1000, 1000, 1000, 1000, 0, 3},
                                       '{1002, 1000, 1000, 1000, 1000, 0, 2}, '{0, 4095, 4095, 4095, 4095, 3, 255},
-                                      '{0, 4095, 4095, 4095, 4095, 4, 255}, '{4095, 0, 0, 0, 0, 5, 127},
-                                      '{1001, 1000, 1000, 1000, 1001, 0, 0}, '{17, 3, 900, 45, 2, 1, 110},
+                                      '{0, 4095, 4095, 4095, 4095, 4, 255}, '{4095, 0, 0, 0, 0, 5, 128},
+                                      '{1001, 1000, 1000, 1000, 1001, 0, 1}, '{17, 3, 900, 45, 2, 1, 110},
                                       '{5, 9, 2, 4095, 6, 0, 255}, '{4095, 4095, 4095, 4094, 4095, 0, 0},
                                       '{2048, 2047, 2049, 2046, 2051, 0, 0}};
       foreach (expect_absolute[k]) begin
--- a/tb/tarifa_dsel_tb.sv
+++ b/tb/tarifa_dsel_tb.sv
@@ -86,6 +86,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   real period_ns = 0.7407;
   real host_period_ns = 10.0;
@@ -2124,6 +2125,187 @@
     host_check(ADDRESS_MAP + 16'd7);
   endtask
 
+  // Ties and their neighbours at every detector, shift and pixel
+  // One swath per detector. Its lines go in threes, and the middle line of
+  // each holds targets at every fourth pixel, moved by one pixel from one
+  // three to the next. The pixels that a target's difference reads are set
+  // around it. The last line has no array result, so in the array swath its
+  // targets are die-to-die differences, scored through the fallback.
+  task automatic test_rounding();
+    int steps [14] = '{0, 1, 2, 3, 30, 31, 62, 63, 126, 127, 254, 255, 256, 511};
+    int fraction [4] = '{0, 1, 15, 2};
+    int order [3] = '{DETECTOR_D2D, DETECTOR_ARRAY, DETECTOR_ABSOLUTE};
+    bit placed [4][8][PIXELS][128];
+    int ties [4][8];
+    int targets;
+    int periods;
+    int lines;
+    dsel_layout layout;
+    dsel_settings target;
+    dsel_image image;
+    periods = 10;
+    lines = 3 * periods + 2;
+    bring_up();
+    layout = new();
+    for (int row = 0; row < LAYOUT_ROWS; row++) begin
+      for (int column = 0; column < TILE_COLUMNS; column++) begin
+        layout.region[row][column] = (7 * column) % REGIONS;
+      end
+    end
+    load_map(layout, lines / 8 + 2);
+    targets = 0;
+
+    foreach (order[k]) begin
+      // Shift r % 8, gain 3 below region 8 and 255 from it
+      target = new();
+      for (int r = 0; r < REGIONS; r++) begin
+        target.detector[r] = 32'(order[k]);
+        for (int n = 0; n < LANES; n++) begin
+          target.region[n][r] = 32'((r % 8) << 2) | ((r < 8) ? 32'h0300 : 32'hFF00);
+        end
+      end
+      for (int n = 0; n < LANES; n++) begin
+        target.shift[n] = 32'h11;
+      end
+      load_settings(target);
+
+      // Targets
+      // A pixel takes the four ties first, then a tie moved by each bit below
+      // the half step, then its share of the listed steps.
+      image = new_image(lines);
+      for (int m = 0; m <= periods; m++) begin
+        int y;
+        y = 3 * m + 1;
+        for (int n = 0; n < LANES; n++) begin
+          for (int x = (3 + m) % 4; x < BAND_COLUMNS; x += 4) begin
+            int r;
+            int kind;
+            int shift;
+            int gain;
+            int pixel;
+            int walks;
+            int count;
+            bit done;
+            r = layout.region[0][LINE_WORDS * n + x / PIXELS];
+            kind = (m == periods && order[k] == DETECTOR_ARRAY) ? DETECTOR_D2D : order[k];
+            shift = r % 8;
+            gain = (r < 8) ? 3 : 255;
+            pixel = x % PIXELS;
+            walks = (fraction[kind] + shift > 1) ? fraction[kind] + shift - 1 : 0;
+            count = 4 + walks + (6 * $size(steps) - pixel + PIXELS - 1) / PIXELS;
+            done = (x < 2);
+            for (int pass = 0; pass < 2 && !done; pass++) begin
+              for (int attempt = 0; attempt < count && !done; attempt++) begin
+                int index;
+                longint unit;
+                longint difference;
+                bit tie;
+                index = (pass == 0) ? attempt : (attempt + targets) % count;
+                if (pass == 0 && placed[kind][shift][pixel][index]) begin
+                  continue;
+                end
+                unit = longint'(1) <<< (fraction[kind] + shift);
+                tie = (index < 4);
+                if (index < 4) begin
+                  difference = ((index == 0 || index == 3) ? 2 * unit : unit) + unit / 2;
+                  difference = (index < 2) ? difference : -difference;
+                end else if (index < 4 + walks) begin
+                  int bit_number;
+                  bit_number = index - 4;
+                  if (bit_number % 2 == 0) begin
+                    difference = 2 * unit + unit / 2 + (longint'(1) <<< bit_number);
+                  end else begin
+                    difference = -(unit + unit / 2 - (longint'(1) <<< bit_number));
+                  end
+                end else begin
+                  int case_number;
+                  case_number = pixel + PIXELS * (index - 4 - walks);
+                  difference = longint'(steps[case_number / 6]) * unit + unit / 2 + longint'(case_number % 3 - 1);
+                  difference = ((case_number / 3) % 2 == 0) ? difference : -difference;
+                  tie = (case_number % 3 == 1);
+                end
+
+                case (kind)
+                  DETECTOR_ARRAY: if (difference >= -8190 && difference <= 8190) begin
+                    int centre;
+                    int outer;
+                    centre = dsel_image::clamp(int'(difference / 2) + 2048);
+                    outer = 2 * centre - int'(difference);
+                    image.set_pixel(0, y - 1, n, x, (outer + 1) / 2);
+                    image.set_pixel(0, y, n, x, centre);
+                    image.set_pixel(0, y + 1, n, x, outer / 2);
+                    done = 1;
+                  end
+                  DETECTOR_ABSOLUTE: if (difference >= -16380 && difference <= 16380) begin
+                    int live;
+                    int around;
+                    live = dsel_image::clamp(int'(difference / 4) + 2048);
+                    around = 4 * live - int'(difference);
+                    image.set_pixel(0, y, n, x, live);
+                    image.set_pixel(0, y, n, x - 2, (around + 3) / 4);
+                    image.set_pixel(0, y, n, x - 1, (around + 2) / 4);
+                    image.set_pixel(0, y - 1, n, x - 1, (around + 1) / 4);
+                    image.set_pixel(0, y - 1, n, x, around / 4);
+                    done = 1;
+                  end
+                  // With fx and fy at 1 the interpolation weighs r0, its left
+                  // neighbour, r1 and its left neighbour by 225, 15, 15 and 1.
+                  // The gain is odd, so gain + 1 live values meet every remainder.
+                  default: begin
+                    int first;
+                    first = (difference > 0) ? int'((difference + 32767) / 32768) : 0;
+                    for (int live = first; live < 4096 && live <= first + gain && !done; live++) begin
+                      longint rest;
+                      int r0;
+                      int r0_left;
+                      int r1;
+                      rest = (longint'(live) <<< 15) - difference;
+                      if (rest % gain != 0) begin
+                        continue;
+                      end
+                      rest = rest / gain;
+                      if (rest > 256 * 4095) begin
+                        break;
+                      end
+                      r0 = int'((rest / 225 > 4095) ? 4095 : rest / 225);
+                      rest = rest - 225 * r0;
+                      r0_left = int'((rest / 15 > 4095) ? 4095 : rest / 15);
+                      rest = rest - 15 * r0_left;
+                      r1 = int'((rest / 15 > 4095) ? 4095 : rest / 15);
+                      image.set_pixel(0, y, n, x, live);
+                      image.set_pixel(1, y, n, x, r0);
+                      image.set_pixel(1, y, n, x - 1, r0_left);
+                      image.set_pixel(1, y - 1, n, x, r1);
+                      image.set_pixel(1, y - 1, n, x - 1, int'(rest) - 15 * r1);
+                      done = 1;
+                    end
+                  end
+                endcase
+                if (done) begin
+                  targets++;
+                  placed[kind][shift][pixel][index] = 1;
+                  ties[kind][shift] += tie;
+                end
+              end
+            end
+          end
+        end
+      end
+      enqueue_swath(image, 300);
+      wait_stream_done();
+    end
+
+    for (int kind = 1; kind < 4; kind++) begin
+      for (int shift = 0; shift < 8; shift++) begin
+        if (ties[kind][shift] < 4 * PIXELS) begin
+          fail($sformatf("bench: %0d ties for detector %0d at shift %0d", ties[kind][shift], kind, shift));
+        end
+      end
+    end
+    $display("rounding: %0d targets, %0d lines a swath", targets, lines);
+    check_credit_balance();
+  endtask
+
   // WATCHDOG
   task automatic watchdog();
     #(real'(watchdog_cycles) * period_ns);
@@ -2132,6 +2314,26 @@
     $finish;
   endtask
 
+  // TEST SELECTION
+  task automatic run_test(string name);
+    case (name)
+      "workload":       test_workload();
+      "boundary":       test_boundary();
+      "short":          test_short();
+      "core_reset":     test_core_reset();
+      "reset_transfer": test_reset_transfer();
+      "regions":        test_regions();
+      "gap":            test_gap();
+      "resets":         test_resets();
+      "ecc":            test_ecc();
+      "registers":      test_registers();
+      "long":           test_long();
+      "random":         test_random();
+      "rounding":       test_rounding();
+      default:          fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin
     int failures;
@@ -2179,21 +2381,15 @@
       watchdog();
     join_none
 
-    case (test_name)
-      "workload":       test_workload();
-      "boundary":       test_boundary();
-      "short":          test_short();
-      "core_reset":     test_core_reset();
-      "reset_transfer": test_reset_transfer();
-      "regions":        test_regions();
-      "gap":            test_gap();
-      "resets":         test_resets();
-      "ecc":            test_ecc();
-      "registers":      test_registers();
-      "long":           test_long();
-      "random":         test_random();
-      default:          fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // A second test may follow in the same run (+then=NAME), on the state that the first leaves.
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_stream_done();
+      host_idle();
+      $display("then test %s", then_name);
+      run_test(then_name);
+    end
 
     wait_stream_done();
     host_idle();
