--- a/rtl/l2_sleep_ctrl.sv
+++ b/rtl/l2_sleep_ctrl.sv
@@ -35,8 +35,8 @@
 
   assign idle_reached = idle_count >= decay_limit;
 
-  // sleep entry, without hint_pending in this revision
-  assign sleep_allowed = sleep_enable & idle_reached & ~scheduled & ~busy & ~named;
+  // sleep entry, held off while a hint is pending
+  assign sleep_allowed = sleep_enable & idle_reached & ~scheduled & ~busy & ~named & ~hint_pending;
 
   assign start_waking = wake_start & sleeping;
 
