--- a/rtl/l2_wake_sched.sv
+++ b/rtl/l2_wake_sched.sv
@@ -1,8 +1,10 @@
 // Wake-token scheduler. Each bank has one registered request line with a
 // class bit (1 demand, 0 hint). At most two banks are granted a cycle, in
-// round-robin order over the banks whatever their class, and a granted bank's
-// request is ignored for the two cycles in which its old value is still on the
-// way back. Granted wakes are counted by class for the APB registers.
+// round-robin order over the banks. While any bank's registered request is a
+// demand only demand requests compete, so hint wakes wait behind demand
+// wakes. A granted bank's request is ignored for the two cycles in which its
+// old value is still on the way back. Granted wakes are counted by class for
+// the APB registers.
 module l2_wake_sched
   import l2_pkg::*;
 (
@@ -23,6 +25,8 @@
   logic [7:0] class_q;
   logic [7:0] grant_held;
   logic [7:0] eligible;
+  logic       demand_pending;
+  logic [7:0] candidates;
   logic [7:0] after_last;
   logic [7:0] first;
   logic [7:0] second;
@@ -52,12 +56,26 @@
     end
   end
 
+  // Demand present, registered with the requests. It counts a demand whose
+  // request waits out the two cycles after its grant too, so that the mask
+  // below hangs on a register and the arbitration gains no gate level.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      demand_pending <= 1'b0;
+    end else begin
+      demand_pending <= |(wake_req & wake_class);
+    end
+  end
+
   // The request seen in the two cycles after a grant still predates it.
   assign eligible = request_q & ~wake_grant & ~grant_held;
 
-  // arbitration, strict round-robin over the banks
-  assign first = next_in_turn(eligible, after_last);
-  assign second = next_in_turn(eligible & ~first, after_last);
+  // demand wakes before hint wakes
+  assign candidates = eligible & (class_q | {8{~demand_pending}});
+
+  // arbitration, round-robin over the candidates
+  assign first = next_in_turn(candidates, after_last);
+  assign second = next_in_turn(candidates & ~first, after_last);
   assign grant = first | second;
   assign last_grant = (|second) ? second : first;
 
@@ -95,18 +113,31 @@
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
+  // coming, but it is granted in the next cycle when it is the only request
+  // and no demand is pending.
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bound
     assert property (@(posedge clk) disable iff (!rst_n)
-      wake_grant[bank] || !($past(eligible[bank], 4) && !$past(wake_grant[bank], 3)
-                            && !$past(wake_grant[bank], 2) && !$past(wake_grant[bank], 1)));
+      wake_grant[bank] || !($past(eligible[bank] && class_q[bank], 4) && $past(class_q[bank], 3)
+                            && $past(class_q[bank], 2) && $past(class_q[bank], 1)
+                            && !$past(wake_grant[bank], 3) && !$past(wake_grant[bank], 2)
+                            && !$past(wake_grant[bank], 1)));
 
     assert property (@(posedge clk) disable iff (!rst_n)
-      wake_grant[bank] || ($past(eligible) != (8'd1 << bank)));
+      wake_grant[bank] || ($past(eligible) != (8'd1 << bank))
+      || ($past(demand_pending) && !$past(class_q[bank])));
   end
 
+  // no hint is granted while a demand is pending
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !(|(grant & ~class_q) && demand_pending));
+
+  // the flag is the registered requests' demand present
+  assert property (@(posedge clk) disable iff (!rst_n)
+    demand_pending == |(request_q & class_q));
+
 endmodule
