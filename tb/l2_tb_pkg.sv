// Culion-L2 testbench classes
package l2_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import l2_pkg::*;
  import l2_model_pkg::*;

  int unsigned error_count;
  string first_error;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  typedef class l2_mem_agent;

  `include "l2_core_txn.svh"
  `include "l2_snoop_txn.svh"
  `include "l2_mem_txn.svh"
  `include "l2_scoreboard.svh"
  `include "l2_core_agent.svh"
  `include "l2_mem_agent.svh"
  `include "l2_snoop_agent.svh"
  `include "l2_apb_agent.svh"
  `include "l2_env.svh"
  `include "l2_test_workload.svh"
  `include "l2_test_latency.svh"
  `include "l2_test_miss.svh"
  `include "l2_test_snoop.svh"
  `include "l2_test_sleep.svh"
  `include "l2_test_hold.svh"
  `include "l2_test_reset_core.svh"
  `include "l2_test_reset_apb.svh"
  `include "l2_test_apb.svh"
  `include "l2_test_parity.svh"
  `include "l2_test_random.svh"
  `include "l2_test_status_reset.svh"
  `include "l2_test_clear_reset.svh"
  `include "l2_test_first_decay.svh"
  `include "l2_test_parity_wait.svh"
  `include "l2_test_pending_victims.svh"
  `include "l2_test_first_grant.svh"
  `include "l2_test_status_behind_writeback.svh"
  `include "l2_test_held_fill_beats.svh"
  `include "l2_test_snoop_every_bank.svh"
endpackage
