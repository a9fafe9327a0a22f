// Snoops in every state and where they meet fills, evictions and held requests
class l2_test_snoop extends l2_env;
  // bring a line into a state: M by a WRITE, E or S by a READ, I untouched
  task make_state(logic [39:0] addr, logic [1:0] state);
    l2_core_txn txn;
    case (state)
      MESI_M: write(1, addr, random_line(), txn);
      MESI_E: preload(2, addr, 1);
      MESI_S: preload(3, addr, 0);
      default: ;
    endcase
  endtask

  task body();
    l2_core_txn txn;
    l2_core_txn first;
    l2_core_txn second;
    l2_snoop_txn snoop_txn;
    logic [31:0] demand;
    logic [31:0] demand_after;
    logic [31:0] hint_count;
    line_data_t written;
    l2_mem_txn request;
    int seen;
    int index;

    memory.latency_min = 4;
    memory.latency_max = 16;

    // both snoops in each state, then the state they leave
    index = 0;
    for (int op = 0; op < 4; op++) begin
      for (int state = 0; state < 4; state++) begin
        logic [39:0] addr;
        bit hit;
        bit dirty;
        int beats;
        logic [1:0] next;
        addr = addr_of(index % BANKS, 32 + index / BANKS, 7);
        index++;
        make_state(addr, state[1:0]);
        written = coherent(addr);
        l2_model::snoop_outcome(state[1:0], op[1:0], hit, dirty, beats, next);
        snoop(op[1:0], addr, op == 1, snoop_txn);
        if (snoop_txn.hit !== hit || snoop_txn.dirty !== dirty || snoop_txn.beats != beats)
          fail($sformatf("%s in %s: hit %0d dirty %0d beats %0d, want %0d %0d %0d", snoop_txn.describe(),
                         l2_model::state_name(state[1:0]), snoop_txn.hit, snoop_txn.dirty, snoop_txn.beats,
                         hit, dirty, beats));
        if (dirty && snoop_txn.data !== written)
          fail($sformatf("%s returned data other than the M line", snoop_txn.describe()));
        if (next == MESI_I) begin
          read(0, addr, txn);
          if (!txn.fetch_seen)
            fail($sformatf("%s left the line valid, the next READ hit", snoop_txn.describe()));
        end
        else begin
          read(0, addr, txn);
          if (txn.fetch_seen)
            fail($sformatf("%s dropped a line that should stay S", snoop_txn.describe()));
          write(0, addr, random_line(), txn);
          if (!txn.fetch_seen)
            fail($sformatf("%s left the line owned, a WRITE needed no READ_UNIQUE", snoop_txn.describe()));
        end
      end
    end

    // R1: an M line in a sleeping subarray
    configure(1, 4, 2, 8);
    make_state(addr_of(6, 50, 1), MESI_M);
    written = coherent(addr_of(6, 50, 1));
    wait_asleep(6, 8'hff);
    wake_counters(demand, hint_count);
    expect_snoop(SNP_SHARED, addr_of(6, 50, 1), 1, 1, "M line in a sleeping subarray", snoop_txn);
    if (snoop_txn.data !== written)
      fail("the M line snooped from a sleeping subarray returned stale data");
    wake_counters(demand_after, hint_count);
    if (demand_after != demand + 1)
      fail($sformatf("the snoop of a sleeping M line took %0d demand wakes, want 1", demand_after - demand));

    // a snoop goes ahead of a READ of its line in a stalled bank
    make_state(addr_of(5, 51, 1), MESI_M);
    make_state(addr_of(5, 52, 1), MESI_S);
    written = coherent(addr_of(5, 51, 1));
    wait_asleep(5, 8'hff);
    first = send(0, OP_READ, addr_of(5, 52, 1));
    cycles(1);
    second = send(1, OP_READ, addr_of(5, 51, 1));
    cycles(1);
    snoop_txn = send_snoop(SNP_INVALID, addr_of(5, 51, 1), 1);
    wait_done(second);
    if (!snoop_txn.hit || !snoop_txn.dirty || snoop_txn.data !== written)
      fail("the snoop waiting beside a READ did not take the M line");
    if (second.read_data !== snoop_txn.new_data)
      fail("the READ waiting beside a snoop was served first");
    wait_quiet();
    configure(0, 1024, 8, 8);

    // a held WRITE loses its S copy to a snoop and gains ownership again
    make_state(addr_of(4, 53, 1), MESI_S);
    memory.line_latency[line_of(addr_of(4, 53, 1))] = 60;
    written = random_line();
    first = send(2, OP_WRITE, addr_of(4, 53, 1), written);
    while (!first.fetch_seen)
      cycles(1);
    expect_snoop(SNP_INVALID, addr_of(4, 53, 1), 1, 0, "S line of a held WRITE", snoop_txn);
    wait_done(first);
    expect_read(3, addr_of(4, 53, 1), written, "WRITE that lost its S copy", txn);
    expect_snoop(SNP_SHARED, addr_of(4, 53, 1), 1, 1, "line of the replayed WRITE", snoop_txn);
    if (snoop_txn.data !== written)
      fail("the replayed WRITE's line was snooped with other data");

    // a snoop behind the first beat of a fill waits until it is installed
    memory.line_beat_gap[line_of(addr_of(3, 54, 1))] = 15;
    first = send(0, OP_READ, addr_of(3, 54, 1));
    while (!(scoreboard.open_fills.exists(line_of(addr_of(3, 54, 1)))
             && scoreboard.open_fills[line_of(addr_of(3, 54, 1))].started))
      cycles(1);
    request = scoreboard.open_fills[line_of(addr_of(3, 54, 1))];
    cycles(5);
    expect_snoop(SNP_SHARED, addr_of(3, 54, 1), 1, 0, "line whose fill had begun", snoop_txn);
    if (!request.done || request.done_time >= snoop_txn.first_time)
      fail("the snoop behind a fill's first beat was answered before the fill ended");
    wait_done(first);

    // a snoop while the fill has no beat yet answers from the tags
    memory.line_latency[line_of(addr_of(2, 55, 1))] = 80;
    first = send(1, OP_READ, addr_of(2, 55, 1));
    while (!first.fetch_seen)
      cycles(1);
    snoop(SNP_INVALID, addr_of(2, 55, 1), 1, snoop_txn);
    if (snoop_txn.hit)
      fail("a snoop of a line whose fill had no beat yet answered hit");
    wait_done(first);
    if (first.read_data !== snoop_txn.new_data)
      fail("the fill ordered behind a snoop did not carry the other agent's data");

    // a snoop and a READ of a line in an eviction buffer wait for the acknowledge
    for (int tag = 1; tag <= WAYS; tag++)
      make_state(addr_of(1, 56, tag), MESI_M);
    memory.writeback_latency_min = 60;
    memory.writeback_latency_max = 60;
    seen = memory.writebacks_seen.size();
    first = send(2, OP_READ, addr_of(1, 56, WAYS + 1));
    while (memory.writebacks_seen.size() == seen)
      cycles(1);
    request = memory.writebacks_seen[$];
    written = request.data;
    snoop_txn = send_snoop(SNP_SHARED, request.addr);
    second = send(3, OP_READ, request.addr);
    wait_done(second);
    wait_quiet();
    if (snoop_txn.hit || request.done_time > snoop_txn.first_time)
      fail("a snoop of a line in an eviction buffer did not wait for the acknowledge and miss");
    if (request.done_time > second.first_time || second.read_data !== written)
      fail("a READ of a line in an eviction buffer did not wait for the acknowledge");
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;

    // many snoops open at once, answered in order per bank
    snooper.rsp_ready_percent = 50;
    for (int n = 0; n < 24; n++)
      void'(send_snoop(2'(n), addr_of(n % BANKS, 32 + (n / BANKS) % 4, 7), 0));
    wait_quiet();
    snooper.rsp_ready_percent = 100;
  endtask
endclass
