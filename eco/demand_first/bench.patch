--- a/tb/culion_l2_tb.sv
+++ b/tb/culion_l2_tb.sv
@@ -379,6 +379,11 @@
         test = new();
         return test;
       end
+      "demand_first": begin
+        l2_test_demand_first test;
+        test = new();
+        return test;
+      end
       default: return null;
     endcase
   endfunction
--- a/tb/l2_tb_pkg.sv
+++ b/tb/l2_tb_pkg.sv
@@ -48,4 +48,5 @@
   `include "l2_test_status_behind_writeback.svh"
   `include "l2_test_held_fill_beats.svh"
   `include "l2_test_snoop_every_bank.svh"
+  `include "l2_test_demand_first.svh"
 endpackage
--- /dev/null
+++ b/tb/l2_test_demand_first.svh
@@ -0,0 +1,143 @@
+// Demand wakes among the hint wakes of other banks
+class l2_test_demand_first extends l2_env;
+  localparam int SET = 12;
+  localparam int WAKE_TIME = 8;
+
+  int awake_latency[BANKS][PORTS];
+  int worst_grant;
+  int bank_worst[BANKS];
+
+  task fill_sets();
+    l2_core_txn txn;
+    for (int tag = 1; tag <= WAYS; tag++) begin
+      for (int bank = 0; bank < BANKS; bank++)
+        void'(send(bank % PORTS, OP_READ, addr_of(bank, SET, tag)));
+    end
+    wait_quiet();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int port = 2; port < PORTS; port++) begin
+        read(port, addr_of(bank, SET, 1), txn);
+        awake_latency[bank][port] = txn.latency();
+      end
+    end
+  endtask
+
+  // Bound. A demand READ to a sleeping subarray raises a wake request of
+  // class demand, and B0 grants it at its first decision unless two other
+  // demands are ahead of it. With at most two demands pending the grant delay
+  // G is therefore 3, as with no other wake pending, and the first beat comes
+  // at the awake latency + 3 + WAKE_TIME + 1. Each cycle beyond that is a
+  // decision that granted hint wakes ahead of the demand. A0 takes up to
+  // G = 6 here.
+  task round(int demand_banks[$], int lead, int demand_tag);
+    l2_core_txn hints[$];
+    l2_core_txn reads[$];
+    int hint_banks[$];
+    logic [31:0] demand_before;
+    logic [31:0] hint_before;
+    logic [31:0] demand_after;
+    logic [31:0] hint_after;
+    string banks_text;
+
+    for (int bank = 0; bank < BANKS; bank++) begin
+      if (!(bank inside {demand_banks}))
+        hint_banks.push_back(bank);
+    end
+    wake_counters(demand_before, hint_before);
+
+    // Every way of the set in each hint bank, so that each bank keeps its
+    // request up for eight grants, at most one every three cycles. Ports 0
+    // and 1 carry the HINTs and ports 2 and 3 the demands.
+    for (int tag = 1; tag <= WAYS; tag++) begin
+      foreach (hint_banks[i])
+        hints.push_back(send(hints.size() % 2, OP_HINT, addr_of(hint_banks[i], SET, tag)));
+    end
+    cycles(lead);
+    foreach (demand_banks[i])
+      reads.push_back(send(PORTS - 1 - i, OP_READ, addr_of(demand_banks[i], SET, demand_tag)));
+    foreach (reads[i])
+      wait_done(reads[i]);
+
+    banks_text = "";
+    foreach (reads[i]) begin
+      int bank;
+      int grant;
+      bank = demand_banks[i];
+      grant = reads[i].latency() - awake_latency[bank][reads[i].port] - WAKE_TIME - 1;
+      banks_text = {banks_text, $sformatf(" bank %0d G %0d", bank, grant)};
+      if (grant > worst_grant)
+        worst_grant = grant;
+      if (grant > bank_worst[bank])
+        bank_worst[bank] = grant;
+      if (grant > 3)
+        fail($sformatf("%s waited behind hint wakes: %0d cycles to its first beat, want %0d (G %0d, want 3)",
+                       reads[i].describe(), reads[i].latency(),
+                       awake_latency[bank][reads[i].port] + 3 + WAKE_TIME + 1, grant));
+      else if (grant < 3)
+        fail($sformatf("%s to a sleeping subarray took %0d cycles, under the wake round trip (G %0d)",
+                       reads[i].describe(), reads[i].latency(), grant));
+    end
+    $display("demands %0d cycles after the first of %0d HINTs:%s", lead, hints.size(), banks_text);
+
+    // Every hinted subarray was asleep and woke once. The READs then clear
+    // the flags, and the short decay puts every subarray to sleep again.
+    foreach (hints[i])
+      wait_done(hints[i]);
+    cycles(60);
+    wake_counters(demand_after, hint_after);
+    if (demand_after - demand_before != demand_banks.size() || hint_after - hint_before != hints.size())
+      fail($sformatf("demands %0d cycles after the first HINT: WAKE_DEMAND grew by %0d and WAKE_HINT by %0d, want %0d and %0d",
+                     lead, demand_after - demand_before, hint_after - hint_before, demand_banks.size(),
+                     hints.size()));
+    foreach (hints[i])
+      void'(send(i % PORTS, OP_READ, hints[i].addr));
+    wait_quiet();
+    cycles(40);
+  endtask
+
+  task body();
+    int pairs[6][2] = '{'{1, 6}, '{4, 3}, '{7, 2}, '{0, 5}, '{2, 5}, '{6, 3}};
+
+    foreach (core[p]) begin
+      core[p].rsp_ready_percent = 100;
+      core[p].gap_percent = 0;
+      core[p].beat_gap_percent = 0;
+    end
+    memory.latency_min = 6;
+    memory.latency_max = 6;
+    worst_grant = 0;
+    bank_worst = '{default: 0};
+    fill_sets();
+
+    // With ticks of 4 cycles and a limit of 2 a subarray sleeps 8 to 12
+    // cycles after its last access or wake.
+    configure(1, 4, 2, WAKE_TIME);
+    for (int bank = 0; bank < BANKS; bank++)
+      wait_asleep(bank, 8'hff);
+
+    // One demand from each bank, at leads that move it around the rotation,
+    // and to a different way at each lead
+    for (int lead = 2; lead <= 12; lead += 2) begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int demand_banks[$];
+        demand_banks.push_back(bank);
+        round(demand_banks, lead, 1 + (bank + lead / 2) % WAYS);
+      end
+    end
+
+    // two demands in one cycle take both tokens
+    foreach (pairs[i]) begin
+      for (int lead = 2; lead <= 12; lead += 2) begin
+        int demand_banks[$];
+        demand_banks.push_back(pairs[i][0]);
+        demand_banks.push_back(pairs[i][1]);
+        round(demand_banks, lead, 1 + (i + lead) % WAYS);
+      end
+    end
+
+    foreach (bank_worst[bank])
+      $display("bank %0d: worst demand grant delay %0d cycles among hint wakes", bank, bank_worst[bank]);
+    $display("FIGURE demand_grant_cycles %0d", worst_grant);
+    configure(0, 1024, 8, 8);
+  endtask
+endclass
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,5 +1,5 @@
 +test=workload
-+test=latency,first_grant
++test=latency,demand_first,first_grant
 +test=miss
 +test=snoop,held_fill_beats,snoop_every_bank
 +test=sleep,first_decay,pending_victims
