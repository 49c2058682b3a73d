--- a/tb/tarifa_dsel_tb.sv
+++ b/tb/tarifa_dsel_tb.sv
@@ -511,6 +511,18 @@
           fail($sformatf("cfg_rdata changes from %h to %h while cfg_ack is high", rdata_previous, rdata));
         end
       end
+
+      // Read data capture
+      // cfg_rdata is loaded only as the synchronized acknowledge rises, and the
+      // host reset clears it. The minimum reset of 4 cycles covers the
+      // synchronizer and the clearing edge.
+      if (host_reset_edges > 0) begin
+        if (rdata !== '0) begin
+          fail($sformatf("cfg_rdata is %h after the host reset", rdata));
+        end
+      end else if (rdata !== rdata_previous && !(ack === 1'b1 && !ack_previous)) begin
+        fail($sformatf("cfg_rdata changes from %h to %h while cfg_ack does not rise", rdata_previous, rdata));
+      end
       host_reset_edges = 0;
     end
     ack_previous = (ack === 1'b1);
@@ -1735,6 +1747,13 @@
     enqueue_swath(new_image(8), 300);
     wait_stream_done();
     check_credit_balance();
+
+    // Host reset after a read
+    // The last access must leave cfg_rdata nonzero for the reset to have
+    // something to clear.
+    host_check(ADDRESS_ID);
+    host_reset(HOST_RESET_CYCLES + random.below(4));
+    host_check(ADDRESS_STATUS);
   endtask
 
   task automatic test_ecc();
