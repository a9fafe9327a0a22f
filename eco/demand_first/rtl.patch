--- a/rtl/l2_wake_sched.sv
+++ b/rtl/l2_wake_sched.sv
@@ -1,8 +1,9 @@
 // Wake-token scheduler. Each bank has one registered request line with a
 // class bit (1 demand, 0 hint). At most two banks are granted a cycle, in
-// round-robin order over the banks whatever their class, and a granted bank's
-// request is ignored for the two cycles in which its old value is still on the
-// way back. Granted wakes are counted by class for the APB registers.
+// round-robin order over the banks. While any demand request is eligible only
+// demand requests compete, so hint wakes wait behind demand wakes. A granted
+// bank's request is ignored for the two cycles in which its old value is still
+// on the way back. Granted wakes are counted by class for the APB registers.
 module l2_wake_sched
   import l2_pkg::*;
 (
@@ -23,6 +24,8 @@
   logic [7:0] class_q;
   logic [7:0] grant_held;
   logic [7:0] eligible;
+  logic [7:0] demand_eligible;
+  logic [7:0] candidates;
   logic [7:0] after_last;
   logic [7:0] first;
   logic [7:0] second;
@@ -55,9 +58,13 @@
   // The request seen in the two cycles after a grant still predates it.
   assign eligible = request_q & ~wake_grant & ~grant_held;
 
-  // arbitration, strict round-robin over the banks
-  assign first = next_in_turn(eligible, after_last);
-  assign second = next_in_turn(eligible & ~first, after_last);
+  // demand wakes before hint wakes
+  assign demand_eligible = eligible & class_q;
+  assign candidates = eligible & (class_q | {8{~|demand_eligible}});
+
+  // arbitration, round-robin over the candidates
+  assign first = next_in_turn(candidates, after_last);
+  assign second = next_in_turn(candidates & ~first, after_last);
   assign grant = first | second;
   assign last_grant = (|second) ? second : first;
 
@@ -95,18 +102,25 @@
     end
   end
 
-  // Grant bound. A live request is passed over only by a decision that grants
-  // two banks ahead of it in the rotation, and at most seven banks are ahead,
-  // so it is granted by its fourth decision. Counted from the bank's request
-  // register that is 6 edges to the grant at the bank, and 3 with no other
-  // wake pending.
+  // Grant bound. A live demand request is passed over only by a decision that
+  // grants two demand banks ahead of it in the rotation, and at most seven
+  // banks are ahead, so it is granted by its fourth decision. Counted from the
+  // bank's request register that is 6 edges to the grant at the bank, and 3
+  // with no other wake pending. A hint request has no bound while demands keep
+  // coming, but it is granted in the next cycle when it is the only request.
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bound
     assert property (@(posedge clk) disable iff (!rst_n)
-      wake_grant[bank] || !($past(eligible[bank], 4) && !$past(wake_grant[bank], 3)
-                            && !$past(wake_grant[bank], 2) && !$past(wake_grant[bank], 1)));
+      wake_grant[bank] || !($past(demand_eligible[bank], 4) && $past(class_q[bank], 3)
+                            && $past(class_q[bank], 2) && $past(class_q[bank], 1)
+                            && !$past(wake_grant[bank], 3) && !$past(wake_grant[bank], 2)
+                            && !$past(wake_grant[bank], 1)));
 
     assert property (@(posedge clk) disable iff (!rst_n)
       wake_grant[bank] || ($past(eligible) != (8'd1 << bank)));
   end
 
+  // no hint is granted while a demand is eligible
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !(|(grant & ~class_q) && |demand_eligible));
+
 endmodule
