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
 
