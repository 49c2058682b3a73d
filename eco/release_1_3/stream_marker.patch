diff --git a/model/dsel_model.sv b/model/dsel_model.sv
--- a/model/dsel_model.sv
+++ b/model/dsel_model.sv
@@ -559,6 +559,9 @@ package dsel_model;
         if (enabled && next_word != 0) begin
           error[ERROR_STREAM] = 1;
         end
+        if (!line) begin
+          error[ERROR_STREAM] = 1;
+        end
         finalize_all();
         start_swath();
       end else begin
diff --git a/rtl/dsel_top_west.sv b/rtl/dsel_top_west.sv
--- a/rtl/dsel_top_west.sv
+++ b/rtl/dsel_top_west.sv
@@ -116,7 +116,7 @@ module dsel_top_west
       row0_not_ready <= 1'b0;
     end else begin
       stream_error <= (previous_accepted & ~pix_valid & (next_word != '0))
-                    | (accept & ~pix_line & ~pix_swath & (next_word == '0))
+                    | (accept & ~pix_line & (pix_swath | (next_word == '0)))
                     | (accept & (pix_line | pix_swath) & (next_word != '0))
                     | (accept & line_start & ~previous_accepted);
       too_long <= accept & line_start & last_line;
diff --git a/tb/tarifa_dsel_tb.sv b/tb/tarifa_dsel_tb.sv
--- a/tb/tarifa_dsel_tb.sv
+++ b/tb/tarifa_dsel_tb.sv
@@ -2325,6 +2325,39 @@ module tarifa_dsel_tb;
     check_credit_balance();
   endtask
 
+  // Swath marker without pix_line
+  // The marker word starts line 0 of its swath, so ERROR.stream must rise when
+  // it comes without pix_line. Line 1 is marked as usual. The flag is read
+  // against the specification here, not only against the model.
+  task automatic test_marker_line();
+    dsel_layout layout;
+    logic [31:0] value;
+    bring_up();
+    layout = new();
+    layout.stripes(random, 90);
+    load_map(layout, 2);
+    host_write(ADDRESS_ERROR, 32'h1F);
+    host_check(ADDRESS_ERROR);
+    plan_unmarked[0] = 1;
+    enqueue_swath(new_image(2), SWATH_IDLE);
+    wait_stream_done();
+    host_read(ADDRESS_ERROR, value);
+    if (!value[ERROR_STREAM]) begin
+      fail($sformatf("ERROR reads %08h after a swath marker word without pix_line, stream not set", value));
+    end
+    host_write(ADDRESS_ERROR, 32'h1F);
+    host_check(ADDRESS_ERROR);
+
+    // The same swath marked properly sets nothing
+    enqueue_swath(new_image(2), SWATH_IDLE);
+    wait_stream_done();
+    host_read(ADDRESS_ERROR, value);
+    if (value[ERROR_STREAM]) begin
+      fail($sformatf("ERROR reads %08h after a well-formed swath, stream set", value));
+    end
+    check_credit_balance();
+  endtask
+
   // WATCHDOG
   task automatic watchdog();
     #(real'(watchdog_cycles) * period_ns);
@@ -2349,6 +2382,7 @@ module tarifa_dsel_tb;
       "long":           test_long();
       "random":         test_random();
       "rounding":       test_rounding();
+      "marker_line":    test_marker_line();
       default:          fail($sformatf("unknown test %s", name));
     endcase
   endtask
