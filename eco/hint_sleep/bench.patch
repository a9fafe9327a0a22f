--- a/tb/culion_l2_tb.sv
+++ b/tb/culion_l2_tb.sv
@@ -384,6 +384,11 @@
         test = new();
         return test;
       end
+      "hint_sleep": begin
+        l2_test_hint_sleep test;
+        test = new();
+        return test;
+      end
       default: return null;
     endcase
   endfunction
--- a/tb/l2_tb_pkg.sv
+++ b/tb/l2_tb_pkg.sv
@@ -49,4 +49,5 @@
   `include "l2_test_held_fill_beats.svh"
   `include "l2_test_snoop_every_bank.svh"
   `include "l2_test_demand_first.svh"
+  `include "l2_test_hint_sleep.svh"
 endpackage
--- /dev/null
+++ b/tb/l2_test_hint_sleep.svh
@@ -0,0 +1,131 @@
+// Hinted subarrays reaching their decay count
+class l2_test_hint_sleep extends l2_env;
+  localparam int BANK = 4;
+  localparam int SET = 20;
+  localparam int WAKE_TIME = 8;
+
+  int awake_latency;
+
+  function logic [7:0] sleeping_of(logic [31:0] status);
+    return status[7:0];
+  endfunction
+
+  function logic [7:0] pending_of(logic [31:0] status);
+    return status[23:16];
+  endfunction
+
+  // With ticks of 64 cycles and a limit of 2 an idle subarray sleeps 128 to
+  // 192 cycles after its last access or wake. Twelve status reads of about
+  // 100 cycles each span six such windows.
+  task watch_idle(logic [7:0] hinted, logic [7:0] plain, string what);
+    logic [31:0] status;
+    for (int n = 0; n < 12; n++) begin
+      bank_status(BANK, status);
+      if ((sleeping_of(status) & hinted) != 0)
+        fail($sformatf("%s: a subarray slept with its hint-pending flag set (status %08h, hinted ways %02h)",
+                       what, status, hinted));
+      if (pending_of(status) != hinted)
+        fail($sformatf("%s: hint-pending reads %02h, want %02h", what, pending_of(status), hinted));
+    end
+    if ((sleeping_of(status) & plain) != plain)
+      fail($sformatf("%s: subarrays %02h without a hint did not decay (status %08h)", what, plain, status));
+  endtask
+
+  task body();
+    l2_core_txn txn;
+    l2_core_txn plain_read;
+    logic [31:0] status;
+    logic [31:0] demand_before;
+    logic [31:0] hint_before;
+    logic [31:0] demand_after;
+    logic [31:0] hint_after;
+    logic [7:0] way_first;
+    logic [7:0] way_second;
+    logic [7:0] way_plain;
+
+    foreach (core[p]) begin
+      core[p].rsp_ready_percent = 100;
+      core[p].gap_percent = 0;
+      core[p].beat_gap_percent = 0;
+    end
+    memory.latency_min = 6;
+    memory.latency_max = 6;
+
+    // Idle counts start at 0, so no subarray sleeps before the first tick
+    // after reset, even at a limit of 1. The new interval lands long before
+    // the first tick at the reset value (1,024 cycles) and moves that tick
+    // well past the status reads.
+    configure(1, 4000, 1, WAKE_TIME);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      bank_status(bank, status);
+      if (status[7:0] != 0)
+        fail($sformatf("bank %0d shows sleeping subarrays %02h before the first decay tick", bank, status[7:0]));
+    end
+
+    for (int tag = 1; tag <= 3; tag++)
+      void'(send(0, OP_READ, addr_of(BANK, SET, tag)));
+    wait_quiet();
+    read(0, addr_of(BANK, SET, 1), txn);
+    awake_latency = txn.latency();
+
+    configure(1, 4, 2, WAKE_TIME);
+    wait_asleep(BANK, 8'hff);
+    configure(1, 64, 2, WAKE_TIME);
+    bank_status(BANK, status);
+    if (status[23:0] != 24'h0000ff)
+      fail($sformatf("bank %0d asleep shows status %08h, want 000000ff", BANK, status));
+    wake_counters(demand_before, hint_before);
+
+    // HINTs to two sleeping ways, and a READ of a third as the reference
+    void'(send(0, OP_HINT, addr_of(BANK, SET, 1)));
+    void'(send(0, OP_HINT, addr_of(BANK, SET, 3)));
+    plain_read = send(1, OP_READ, addr_of(BANK, SET, 2));
+    wait_done(plain_read);
+    bank_status(BANK, status);
+    $display("after the HINTs bank %0d shows status %08h", BANK, status);
+    if ($countones(pending_of(status)) != 2)
+      fail($sformatf("HINTs to two sleeping ways show hint-pending %02h", pending_of(status)));
+    if ((sleeping_of(status) & pending_of(status)) != 0 || status[15:8] != 0)
+      fail($sformatf("the hinted ways did not wake (status %08h)", status));
+    if ($countones(sleeping_of(status)) != WAYS - 3)
+      fail($sformatf("after two HINTs and a READ bank %0d shows status %08h", BANK, status));
+    // the ways that the tags took, from the status
+    way_first = pending_of(status) & ~(pending_of(status) - 8'd1);
+    way_second = pending_of(status) & ~way_first;
+    way_plain = ~sleeping_of(status) & ~pending_of(status);
+
+    // idle past the decay count: only the READ's subarray sleeps
+    watch_idle(way_first | way_second, way_plain, "both hinted ways idle");
+
+    // A demand access clears one flag. That subarray is awake for it, and
+    // then decays and sleeps, while the other hinted one stays awake.
+    read(2, addr_of(BANK, SET, 1), txn);
+    if (txn.latency() != awake_latency)
+      fail($sformatf("%s to a hinted subarray took %0d cycles, want %0d (awake)", txn.describe(), txn.latency(),
+                     awake_latency));
+    bank_status(BANK, status);
+    if (pending_of(status) != way_second)
+      fail($sformatf("a READ of the first hinted line left hint-pending %02h, want %02h", pending_of(status),
+                     way_second));
+    watch_idle(way_second, way_plain | way_first, "one hinted way idle");
+
+    read(3, addr_of(BANK, SET, 3), txn);
+    if (txn.latency() != awake_latency)
+      fail($sformatf("%s to a hinted subarray took %0d cycles, want %0d (awake)", txn.describe(), txn.latency(),
+                     awake_latency));
+    wait_asleep(BANK, 8'hff);
+    bank_status(BANK, status);
+    if (status[23:0] != 24'h0000ff)
+      fail($sformatf("bank %0d asleep again shows status %08h, want 000000ff", BANK, status));
+
+    // The two hint wakes and the READ's wake, and no wake as the flags clear
+    // or the subarrays sleep again.
+    wake_counters(demand_after, hint_after);
+    $display("hinted subarrays: %0d demand and %0d hint wakes", demand_after - demand_before,
+             hint_after - hint_before);
+    if (demand_after - demand_before != 1 || hint_after - hint_before != 2)
+      fail($sformatf("WAKE_DEMAND grew by %0d and WAKE_HINT by %0d, want 1 and 2", demand_after - demand_before,
+                     hint_after - hint_before));
+    configure(0, 1024, 8, 8);
+  endtask
+endclass
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -2,7 +2,7 @@
 +test=latency,demand_first,first_grant
 +test=miss
 +test=snoop,held_fill_beats,snoop_every_bank
-+test=sleep,first_decay,pending_victims
++test=sleep,hint_sleep,first_decay,pending_victims
 +test=hold
 +test=reset_core,clear_reset
 +test=reset_apb,status_reset
