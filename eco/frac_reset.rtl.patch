Release 1.4, the frac ECO: bsa_lane resets held_frac, so that each lane's frac output is 0 from reset on in the
routed netlists as in the RTL (plan, A functional ECO after release 1.3). make applies it to a copy of rtl/ in
build/frac; rtl/ stays as release 1.3 built it.

--- a/rtl/bsa_lane.sv
+++ b/rtl/bsa_lane.sv
@@ -45,9 +45,16 @@
     held_first <= word_first;
     held_last  <= word_last;
     held_end   <= word_end;
-    held_frac  <= word_frac;
   end
 
+  // The gate is open during reset, so frac is reset there, and the lane's frac output is 0 from reset on, in the
+  // gates as in the RTL. The pick that it takes otherwise is unknown in the gates until the lane lists are written.
+  always_ff @(posedge gated_clk)
+    if (rst)
+      held_frac <= '0;
+    else
+      held_frac <= word_frac;
+
   // BEAT SELECT
   logic       held;
   logic [1:0] beat;
