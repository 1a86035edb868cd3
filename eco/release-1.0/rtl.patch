diff -ruN a/rtl/mts_top_cfg_write.sv b/rtl/mts_top_cfg_write.sv
--- a/rtl/mts_top_cfg_write.sv	2026-12-22 04:30:31.569358312 +0000
+++ b/rtl/mts_top_cfg_write.sv	2026-12-22 04:30:31.573177525 +0000
@@ -81,10 +81,7 @@
     end
   end
 
-  // A start in the cycle before the first write would reach the partitions together with
-  // that write, and a firing-0 start would then take a partly written set. The wait for
-  // the gates therefore counts as writing too.
-  assign writing = we_q | (state_q == OPEN);
+  assign writing = we_q;
   assign we      = we_q;
   assign addr    = {5'd0, scale_q};
 
