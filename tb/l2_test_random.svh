// Random mixed traffic on every port, checked by the model
class l2_test_random extends l2_env;
  bit apb_running;

  // status reads and configuration changes beside the traffic
  task apb_traffic();
    logic [31:0] value;
    while (apb_running) begin
      case ($urandom_range(7))
        0: apb_write(REG_WAKE_TIME, $urandom_range(12, 1));
        1: apb_write(REG_DECAY_LIMIT, $urandom_range(3, 1));
        2: apb_read(REG_WAKE_DEMAND, value);
        3: apb_read(REG_WAKE_HINT, value);
        4: apb_read(REG_CFG_STATUS, value);
        5: apb_expect(REG_BANK_PARITY + 12'(8 * $urandom_range(BANKS - 1)), 0, "BANK_PARITY under traffic");
        default: apb_read(REG_BANK_STATUS + 12'(8 * $urandom_range(BANKS - 1)), value);
      endcase
      cycles($urandom_range(300));
    end
  endtask

  // the mix of one phase, drawn from the seed
  task draw_mix();
    read_percent = $urandom_range(55, 35);
    write_percent = $urandom_range(45, 25);
    hint_percent = $urandom_range(15, 5);
    max_open = $urandom_range(16, 4);
    request_gap = $urandom_range(6);
    memory.latency_min = $urandom_range(8, 2);
    memory.latency_max = $urandom_range(60, 10);
    memory.writeback_latency_min = $urandom_range(4, 1);
    memory.writeback_latency_max = $urandom_range(30, 5);
    memory.ready_percent = $urandom_range(100, 60);
    memory.beat_gap_percent = $urandom_range(20);
    memory.interleave = 1'($urandom);
    memory.excl_mode = $urandom_range(2);
    snooper.rsp_ready_percent = $urandom_range(100, 50);
    foreach (core[p]) begin
      core[p].rsp_ready_percent = $urandom_range(100, 60);
      core[p].beat_gap_percent = $urandom_range(15);
    end
    $display("random mix: %0d lines, read %0d%% write %0d%% hint %0d%%, up to %0d open a port",
             pool.size(), read_percent, write_percent, hint_percent, max_open);
  endtask

  // The lines of one phase: every bank, or two banks for more contention.
  // Each phase uses its own sets, and all of them are read back at the end.
  task draw_pool(int phase, ref logic [39:0] every_line[$]);
    int sets;
    int tags;
    int banks[$];
    pool.delete();
    sets = $urandom_range(3, 1);
    tags = $urandom_range(14, 9);
    if ($urandom_range(2) == 0)
      banks = '{$urandom_range(BANKS - 1), $urandom_range(BANKS - 1)};
    else
      banks = '{0, 1, 2, 3, 4, 5, 6, 7};
    foreach (banks[b]) begin
      for (int set = 0; set < sets; set++) begin
        for (int tag = 1; tag <= tags; tag++) begin
          logic [39:0] addr;
          addr = addr_of(banks[b], 4 * phase + set, tag);
          if (!(addr inside {pool}))
            pool.push_back(addr);
        end
      end
    end
    foreach (pool[n])
      every_line.push_back(pool[n]);
  endtask

  task body();
    logic [39:0] every_line[$];
    int requests;

    requests = 500;
    apb_running = 1;
    fork
      apb_traffic();
    join_none
    for (int phase = 0; phase < 3; phase++) begin
      draw_pool(phase, every_line);
      draw_mix();
      configure(1'($urandom), $urandom_range(6, 1), $urandom_range(3, 1), $urandom_range(12, 1));
      fork
        traffic(0, requests);
        traffic(1, requests);
        traffic(2, requests);
        traffic(3, requests);
        snoop_traffic(requests / 2, 16);
      join
      wait_quiet();
    end
    apb_running = 0;
    while (apb.busy)
      cycles(1);

    // every line read back, then taken away by an invalidating snoop
    foreach (every_line[n])
      void'(send(n % PORTS, OP_READ, every_line[n]));
    wait_quiet();
    foreach (every_line[n])
      void'(send_snoop(SNP_INVALID, every_line[n]));
    wait_quiet();
    foreach (every_line[n])
      void'(send_snoop(SNP_SHARED, every_line[n]));
    wait_quiet();
  endtask
endclass
