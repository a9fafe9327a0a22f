// The first decay after rst_n, before any access
class l2_test_first_decay extends l2_env;
  real release_time;

  function real cycles_since_release(real time_ns);
    return (time_ns - release_time) / period;
  endfunction

  task body();
    logic [31:0] status;
    real started;
    real idle_at_start;
    real idle_at_end;
    int reads;

    // DECAY_TICK keeps its reset value, so the ticks run at one interval
    // from the release on, before and after the configuration lands.
    configure(1, 1024, 2, 8);
    fork
      begin
        @(posedge ctrl.rst_n);
        release_time = $realtime;
      end
    join_none
    assert_core_reset();
    cycles(10);
    release_core_reset();

    // Nothing accesses the subarrays, so each has been idle since the
    // release. At a limit of 2 ticks of 1024 cycles it sleeps after 2048 to
    // 3072 idle cycles (Culion-L2 specification, Decay). A read that ends
    // before 2048 must show it awake, and one that starts after 3072 and
    // the bank's reset register asleep.
    reads = 0;
    forever begin
      started = $realtime;
      bank_status(0, status);
      reads++;
      idle_at_start = cycles_since_release(started);
      idle_at_end = cycles_since_release($realtime);
      if (status[23:8] != 0)
        fail($sformatf("bank 0 reads BANK_STATUS %08h with no access since rst_n", status));
      if (idle_at_end < 2048.0 && status[7:0] != 0)
        fail($sformatf("bank 0 subarrays %02h slept within %0.0f idle cycles of rst_n, want at least 2048",
                       status[7:0], idle_at_end));
      if (idle_at_start > 3072.0 + 8.0) begin
        if (status[7:0] != 8'hff)
          fail($sformatf("bank 0 subarrays %02h still awake %0.0f idle cycles after rst_n, want asleep by 3072",
                         ~status[7:0], idle_at_start));
        break;
      end
      if (reads > 60) begin
        fail("bench: the decay poll did not reach 3072 idle cycles");
        break;
      end
    end

    // every bank decays alike
    for (int bank = 1; bank < BANKS; bank++)
      apb_expect(REG_BANK_STATUS + 12'(8 * bank), 32'h0000_00ff, $sformatf("bank %0d after its first decay", bank));
    apb_expect(REG_WAKE_DEMAND, 0, "WAKE_DEMAND after the first decay");
    apb_expect(REG_WAKE_HINT, 0, "WAKE_HINT after the first decay");
  endtask
endclass
