Release 1.4, the frac ECO: the four-state bench also holds the 32 lane frac outputs known and 0, the RTL's value,
from four edges after the resets rise (plan, A functional ECO after release 1.3). make applies it to a copy of tb/
in build/frac; tb/ stays as locked.

--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -117,6 +117,27 @@
     end
   endfunction
 
+  // LANE FRAC
+  // From release 1.4 each lane's frac is 0 after reset, as in the RTL, and is held to it like a control output.
+  int frac_unknown_cycles [LANE_COUNT];
+  int frac_wrong_cycles [LANE_COUNT];
+
+  function automatic void check_frac(int cycle);
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      if ($isunknown(lane_frac[lane])) begin
+        frac_unknown_cycles[lane]++;
+        if (messages++ < MESSAGE_LIMIT)
+          $error("lane%0d_%0d_frac is %b in clk_smp cycle %0d after the bound", lane / LANES, lane % LANES,
+                 lane_frac[lane], cycle);
+      end else if (lane_frac[lane] !== 6'd0) begin
+        frac_wrong_cycles[lane]++;
+        if (messages++ < MESSAGE_LIMIT)
+          $error("lane%0d_%0d_frac is %b in clk_smp cycle %0d after the bound, RTL value 000000", lane / LANES,
+                 lane % LANES, lane_frac[lane], cycle);
+      end
+    end
+  endfunction
+
   // DATA OUTPUTS
   // These may be X and are only reported: the cycles in which any output of a kind holds an X, and the outputs
   // and bits that hold one in the last cycle.
@@ -177,6 +198,7 @@
     for (int cycle = 0; cycle < SMP_WINDOW; cycle++) begin
       @(negedge clk_smp);
       for (int index = 0; index < CONTROLS - 1; index++) check_control(index, cycle, "clk_smp");
+      check_frac(cycle);
       sample_data();
     end
     smp_done = 1'b1;
@@ -195,6 +217,7 @@
   // SUMMARY
   initial begin
     int failing;
+    int frac_failing;
     wait (smp_done && cfg_done);
     foreach (control_name[index]) begin
       if (unknown_cycles[index] || wrong_cycles[index]) begin
@@ -207,6 +230,19 @@
     foreach (KIND_NAME[kind])
       $display("%5d  %7d  %6d  %6d  %8d  %s", KIND_WIDTH[kind], KIND_COUNT[kind], unknown_outputs[kind],
                unknown_bits[kind], unknown_data_cycles[kind], KIND_NAME[kind]);
+    foreach (frac_unknown_cycles[lane]) begin
+      if (frac_unknown_cycles[lane] || frac_wrong_cycles[lane]) begin
+        $display("lane%0d_%0d_frac: unknown in %0d cycles, not 0 in %0d", lane / LANES, lane % LANES,
+                 frac_unknown_cycles[lane], frac_wrong_cycles[lane]);
+        frac_failing++;
+      end
+    end
+    if (frac_failing)
+      $error("frac check failed: %0d of %0d lane frac outputs unknown or not 0 after reset", frac_failing,
+             LANE_COUNT);
+    else
+      $display("frac check passed: %0d lane frac outputs known and 0 for %0d clk_smp cycles", LANE_COUNT,
+               SMP_WINDOW);
     if (failing)
       $error("four-state check failed: %0d of %0d control outputs unknown or not idle after reset", failing,
              CONTROLS);
