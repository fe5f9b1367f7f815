diff -ruN a/tb/mpcp_dba_runs.sv b/tb/mpcp_dba_runs.sv
--- a/tb/mpcp_dba_runs.sv
+++ b/tb/mpcp_dba_runs.sv
@@ -2272,42 +2272,57 @@
       for (int k = 0; k < 8; k++) ind_expect(TBL_REG_STATE, LLIDS / 2 + k, '1, "state word past 512 after a core reset");
     endtask
 
-    // Core accesses at the end of the table clear. The clear ends at the
-    // core edge CLEAR_CYCLES after the release. An access whose address
-    // phase is at the last fabric edge before that ends with ERROR. One at
-    // the first fabric edge after it is answered, with ERROR while the bus
-    // side has not yet seen the end, and the first core access after
-    // STATUS.core_ready reads 1 ends with OKAY.
+    // Core accesses around the end of the table clear, which is the core
+    // edge CLEAR_CYCLES after the release. The end reaches the bus side
+    // through a core register and a two-stage fabric synchronizer, so an
+    // access whose address phase is at the first or second fabric edge after
+    // it ends with ERROR, one at the third or fourth with either response,
+    // and one at any later edge with OKAY. Edge 0 is the last one at or before
+    // the end.
     task clear_edge_cases();
-      for (int attempt = 0; attempt < 3; attempt++) begin
-        realtime   clear_end;
-        bit [31:0] data;
-        bit [31:0] status;
-        bit        error;
-        bit        aborted;
-        int        reads;
-        core_reset_pulse(8 + attempt, 1.1 + 0.9 * attempt);
-        clear_end = cycle_edge_ns + real'(CLEAR_CYCLES) * period_ns;
-        // The address phase is driven at a falling fabric edge and sampled
-        // at the rising edge 10 ns later.
-        if (attempt == 0) begin
-          do @(negedge vif.fabric_clk); while ($realtime + 30.0 <= clear_end);
-          ahb_transfer(1'b0, R_GUARD, '0, 3'd2, 1'b1, data, error, aborted);
-          if (!error) fail("core access at the last fabric edge before the end of the table clear answered OKAY");
-        end else begin
-          do @(negedge vif.fabric_clk); while ($realtime + 10.0 <= clear_end);
-          ahb_transfer(1'b0, R_GUARD, '0, 3'd2, 1'b1, data, error, aborted);
-          if (aborted || (!error && data !== 32'h0000_0040))
-            fail($sformatf("core access at the first fabric edge after the table clear read %08h", data));
-          reads = 0;
+      for (int delay = 0; delay < 7; delay++) begin
+        for (int first = 0; first < 3; first++) begin
+          realtime   release_edge;
+          realtime   clear_end;
+          realtime   edge_zero;
+          bit [31:0] data;
+          bit [31:0] status;
+          bit        error;
+          bit        aborted;
+          bit        answered;
+          int        fabric_edge;
+
+          // Each delay moves the end of the clear by one core period
+          // against the fabric clock. The end is timed from the clock as
+          // simulated, whose half period is rounded to the time precision.
+          wait_cycles(delay);
+          core_reset_pulse(8, 1.1 + 0.4 * delay);
+          wait_cycles(1);
+          release_edge = $realtime;
+          wait_cycles(1);
+          clear_end    = release_edge + real'(CLEAR_CYCLES - 1) * ($realtime - release_edge);
+
+          // The address phase is driven at a falling fabric edge and sampled
+          // at the rising edge 10 ns later.
+          do @(negedge vif.fabric_clk); while ($realtime + 10.0 + 20.0 * real'(1 - first) <= clear_end);
+          edge_zero    = $realtime + 10.0 - 20.0 * real'(first);
+          answered     = 1'b0;
           do begin
-            ahb_transfer(1'b0, R_STATUS, '0, 3'd2, 1'b1, status, error, aborted);
-            reads++;
-          end while (!status[0] && reads < 20);
-          if (!status[0]) fail("STATUS.core_ready still 0 forty fabric cycles after the table clear");
-          ahb_transfer(1'b0, R_GUARD, '0, 3'd2, 1'b1, data, error, aborted);
-          if (error || data !== 32'h0000_0040)
-            fail($sformatf("core access in the cycle after STATUS.core_ready rose gave %08h, error %b", data, error));
+            fabric_edge = int'(($realtime + 10.0 - edge_zero) / 20.0);
+            ahb_transfer(1'b0, R_GUARD, '0, 3'd2, 1'b1, data, error, aborted);
+            if (aborted || (!error && data !== 32'h0000_0040))
+              fail($sformatf("core access at fabric edge %0d after the table clear read %08h", fabric_edge, data));
+            else if (error && (answered || fabric_edge >= 5))
+              fail($sformatf("core access at fabric edge %0d after the table clear ended with ERROR", fabric_edge));
+            else if (!error && fabric_edge <= 2)
+              fail($sformatf("core access at fabric edge %0d after the table clear answered OKAY", fabric_edge));
+            if (verbose)
+              $display("clear end %0.3f ns, fabric edge %0d: %s", clear_end, fabric_edge, error ? "ERROR" : "OKAY");
+            answered |= !error;
+          end while (fabric_edge < 5);
+
+          reg_read(R_STATUS, status);
+          if (!status[0]) fail("STATUS.core_ready still 0 after the first OKAY access after the table clear");
         end
       end
     endtask
