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

  // A snoop sent in the cycle after the first beat of a READ_UNIQUE fill is
  // ordered after the fill. Found in the bank before the install, it answers
  // hit and clean, the fill installs I and the WRITE fetches the line again.
  // Beats with no gap can all reach the bank ahead of the snoop. Then the
  // WRITE may go first and the snoop take the written line, as after any
  // install.
  task snoop_after_fill_beat(logic [39:0] addr, int beat_gap);
    l2_core_txn write_txn;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    l2_mem_txn fill;
    line_data_t written;
    int fills;
    bit took_line;
    written = random_line();
    if (beat_gap > 0)
      memory.line_beat_gap[line_of(addr)] = beat_gap;
    fills = fills_of(line_of(addr));
    write_txn = send(0, OP_WRITE, addr, written);
    while (!(scoreboard.open_fills.exists(line_of(addr)) && scoreboard.open_fills[line_of(addr)].started))
      cycles(1);
    fill = scoreboard.open_fills[line_of(addr)];
    snoop_txn = send_snoop(SNP_INVALID, addr);
    wait_done(write_txn);
    while (!snoop_txn.done)
      cycles(1);
    memory.line_beat_gap.delete(line_of(addr));
    fills = fills_of(line_of(addr)) - fills;
    if (fill.op != MEM_READ_UNIQUE || snoop_txn.present_cycle != fill.first_cycle)
      fail($sformatf("bench: %s was not sent in the cycle after the first beat of %s", snoop_txn.describe(),
                     fill.describe()));
    $display("%s, %0d cycles after the first beat of %s with gaps of %0d, answered hit %0d dirty %0d; %0d reads",
             snoop_txn.describe(), snoop_txn.issue_cycle - fill.first_cycle, fill.describe(), beat_gap, snoop_txn.hit,
             snoop_txn.dirty, fills);
    took_line = beat_gap == 0 && snoop_txn.hit && snoop_txn.dirty;
    if (took_line) begin
      if (snoop_txn.data !== written || fills != 1)
        fail($sformatf("%s after the install of %s took other data than the WRITE's, or the WRITE fetched again",
                       snoop_txn.describe(), fill.describe()));
    end
    else if (!snoop_txn.hit || snoop_txn.dirty || snoop_txn.beats != 1)
      fail($sformatf("%s sent after the first beat of %s answered hit %0d dirty %0d, want a clean hit",
                     snoop_txn.describe(), fill.describe(), snoop_txn.hit, snoop_txn.dirty));
    else if (fills != 2 || memory.fills_seen[$].op != MEM_READ_UNIQUE
             || memory.fills_seen[$].request_time <= fill.done_time)
      fail($sformatf("%s behind %s sent %0d reads, want a new READ_UNIQUE after %s",
                     write_txn.describe(), snoop_txn.describe(), fills, fill.describe()));

    // the written line, fetched again only if the snoop took it
    read(1, addr, txn);
    if (txn.read_data !== written || txn.fetch_seen != took_line)
      fail($sformatf("%s after the WRITE returned other data, or fetch %0d against a snoop that took the line %0d",
                     txn.describe(), txn.fetch_seen, took_line));
  endtask

  // A READ that misses while a snoop response of its line is held at the
  // port. The memory side answers it only after the response has ended, so
  // at the earliest the first fill beat follows the last snoop beat.
  task fill_after_snoop_response(logic [39:0] addr, logic [1:0] state, logic [1:0] op);
    l2_core_txn read_txn;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    l2_mem_txn fill;
    make_state(addr, state);
    memory.line_latency[line_of(addr)] = 1;
    snooper.rsp_ready_percent = 0;
    snoop_txn = send_snoop(SNP_INVALID, addr, 1);
    while (!snoop_txn.issued)
      cycles(1);
    read_txn = send(2, op, addr, random_line());
    for (int n = 0; n < 200 && !read_txn.fetch_seen; n++)
      cycles(1);
    fill = null;
    if (scoreboard.open_fills.exists(line_of(addr)))
      fill = scoreboard.open_fills[line_of(addr)];
    snooper.rsp_ready_percent = 100;
    wait_done(read_txn);
    memory.line_latency.delete(line_of(addr));
    if (snoop_txn.hit != (state != MESI_I) || snoop_txn.dirty != (state == MESI_M))
      fail($sformatf("%s of a line in %s answered hit %0d dirty %0d", snoop_txn.describe(),
                     l2_model::state_name(state), snoop_txn.hit, snoop_txn.dirty));
    if (!read_txn.fetch_seen)
      fail($sformatf("%s behind an invalidating snoop did not fetch its line", read_txn.describe()));
    if (op == OP_READ && read_txn.read_data !== snoop_txn.new_data)
      fail($sformatf("%s behind an invalidating snoop did not return the other agent's data", read_txn.describe()));
    if (fill == null)
      $display("the READ_SHARED of %010h left only after the snoop response", addr);
    else if (fill.present_cycle != snoop_txn.done_cycle)
      fail($sformatf("bench: the first beat of %s was not sent in the cycle after %s ended", fill.describe(),
                     snoop_txn.describe()));

    // the other agent holds a copy, so the fill granted S and a WRITE upgrades
    if (op == OP_READ) begin
      write(3, addr, random_line(), txn);
      if (!txn.fetch_seen)
        fail($sformatf("%s to a line shared with another agent sent no READ_UNIQUE", txn.describe()));
    end
  endtask

  // A snoop sent in the cycle after the last beat of a write-back of its
  // line is answered from the eviction buffer, hit and dirty, unless the
  // acknowledge reached the bank first. A READ that follows fetches the
  // written-back line.
  task snoop_on_write_back(int bank, int set, int ack_latency);
    l2_core_txn read_txn;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    l2_mem_txn request;
    int seen;
    for (int tag = 1; tag <= WAYS; tag++)
      make_state(addr_of(bank, set, tag), MESI_M);
    memory.writeback_latency_min = ack_latency;
    memory.writeback_latency_max = ack_latency;
    seen = memory.writebacks_seen.size();
    read_txn = send(2, OP_READ, addr_of(bank, set, WAYS + 1));
    while (memory.writebacks_seen.size() == seen)
      cycles(1);
    request = memory.writebacks_seen[$];
    snoop_txn = send_snoop(SNP_SHARED, request.addr);
    wait_done(read_txn);
    while (!snoop_txn.done)
      cycles(1);
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;
    if (snoop_txn.present_cycle != request.received_cycle)
      fail($sformatf("bench: %s was not sent in the cycle after %s", snoop_txn.describe(), request.describe()));
    if (snoop_txn.hit && (!snoop_txn.dirty || snoop_txn.data !== request.data))
      fail($sformatf("%s of a line being written back answered hit %0d dirty %0d without the buffer's line",
                     snoop_txn.describe(), snoop_txn.hit, snoop_txn.dirty));
    if (ack_latency > 10 && request.done && request.done_time <= snoop_txn.first_time)
      fail($sformatf("%s of a line being written back waited %0d cycles for the acknowledge",
                     snoop_txn.describe(), ack_latency));
    read(1, request.addr, txn);
    if (!txn.fetch_seen || txn.read_data !== request.data)
      fail($sformatf("%s after the write-back did not fetch the written-back data", txn.describe()));
  endtask

  // A snoop of an E line in the cycles around a WRITE to it either sees the
  // M line and takes the data, or goes first and leaves the WRITE to gain
  // ownership again with READ_UNIQUE.
  task snoop_beside_write(logic [39:0] addr, int delay, output bit dirty);
    l2_core_txn write_txn;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    line_data_t written;
    preload(0, addr, 1);
    written = random_line();
    write_txn = send(1, OP_WRITE, addr, written);
    wait_accepted(write_txn);
    cycles(delay);
    snoop_txn = send_snoop(SNP_SHARED, addr);
    wait_done(write_txn);
    while (!snoop_txn.done)
      cycles(1);
    if (!snoop_txn.hit)
      fail($sformatf("%s of an E line beside a WRITE missed", snoop_txn.describe()));
    else if (snoop_txn.dirty && (snoop_txn.data !== written || write_txn.fetch_seen))
      fail($sformatf("%s %0d cycles into a WRITE hit returned other data or the WRITE fetched again",
                     snoop_txn.describe(), delay));
    else if (!snoop_txn.dirty && !write_txn.fetch_seen)
      fail($sformatf("%s %0d cycles into a WRITE hit answered clean, yet the WRITE kept the line without READ_UNIQUE",
                     snoop_txn.describe(), delay));
    dirty = snoop_txn.dirty;
    expect_read(2, addr, written, "line written beside a snoop", txn);
  endtask

  // eight M lines fill the set
  task dirty_set(int bank, int set);
    for (int tag = 1; tag <= WAYS; tag++)
      void'(send(tag % PORTS, OP_WRITE, addr_of(bank, set, tag), random_line()));
    wait_quiet();
  endtask

  // The answer from the buffer must be hit and dirty with the line, and a
  // READ after the acknowledge must fetch what the other agent wrote after
  // the snoop, not the line of the late WRITE_BACK.
  task check_answer(l2_snoop_txn snoop_txn, line_data_t line_value, string what);
    l2_core_txn txn;
    if (!snoop_txn.hit || !snoop_txn.dirty)
      fail($sformatf("%s: %s answered hit %0d dirty %0d, want hit 1 dirty 1 with the line", what,
                     snoop_txn.describe(), snoop_txn.hit, snoop_txn.dirty));
    else if (snoop_txn.data !== line_value)
      fail($sformatf("%s: %s returned other data than the evicted line", what, snoop_txn.describe()));
    wait_quiet();
    expect_read(1, snoop_txn.addr, coherent(snoop_txn.addr), $sformatf("%s, READ after the write-back", what), txn);
    if (!txn.fetch_seen)
      fail($sformatf("%s: %s hit a line that had left the cache", what, txn.describe()));
  endtask

  // A dirty victim whose WRITE_BACK waits at the port, because the memory
  // side takes reads but leaves the WRITE_BACK there. The snoop must be
  // answered from the eviction buffer while it waits. The WRITE_BACK then
  // arrives after the answer, and its data must not reach memory.
  task held_write_back(int bank, int set, logic [1:0] op);
    l2_core_txn miss;
    l2_snoop_txn snoop_txn;
    logic [39:0] victim;
    line_data_t line_value;
    int dropped;
    int waited;
    string what;
    dirty_set(bank, set);
    dropped = memory.dropped_writebacks;
    memory.hold_writebacks = 1;
    miss = send(2, OP_READ, addr_of(bank, set, WAYS + 1));
    waited = 0;
    while (!(memory.vif.req_valid && memory.vif.req_op == MEM_WRITE_BACK) && waited < 500) begin
      cycles(1);
      waited++;
    end
    if (waited == 500) begin
      fail($sformatf("bench: the miss of %s sent no WRITE_BACK", miss.describe()));
      memory.hold_writebacks = 0;
      return;
    end
    victim = memory.vif.req_addr;
    what = $sformatf("%s of %010h while its WRITE_BACK waits at the port", op == SNP_SHARED ? "SNP_SHARED" : "SNP_INVALID",
                     victim);
    cycles(10);
    line_value = coherent(victim);
    snoop_txn = send_snoop(op, victim, op != SNP_SHARED);
    waited = 0;
    while (!snoop_txn.done && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (!snoop_txn.done)
      fail($sformatf("%s: %s waited %0d cycles for the write-back", what, snoop_txn.describe(), waited));
    else if (op == SNP_SHARED)
      scoreboard.external_write(line_of(victim), random_line());
    memory.hold_writebacks = 0;
    while (!snoop_txn.done)
      cycles(1);
    wait_done(miss);
    check_answer(snoop_txn, line_value, what);
    if (snoop_txn.dirty && memory.dropped_writebacks != dropped + 1)
      fail($sformatf("%s: the WRITE_BACK after the dirty answer was not dropped", what));
  endtask

  // A dirty victim whose WRITE_BACK has been taken, with the acknowledge
  // held back. The snoop must not wait for the acknowledge.
  task slow_acknowledge(int bank, int set, logic [1:0] op);
    l2_core_txn miss;
    l2_snoop_txn snoop_txn;
    l2_mem_txn request;
    int seen;
    string what;
    dirty_set(bank, set);
    memory.writeback_latency_min = 400;
    memory.writeback_latency_max = 400;
    seen = memory.writebacks_seen.size();
    miss = send(2, OP_READ, addr_of(bank, set, WAYS + 1));
    while (memory.writebacks_seen.size() == seen)
      cycles(1);
    request = memory.writebacks_seen[$];
    what = $sformatf("%s of %010h while the acknowledge of its WRITE_BACK is held",
                     op == SNP_SHARED ? "SNP_SHARED" : "SNP_INVALID", request.addr);
    cycles(4);
    snoop_txn = send_snoop(op, request.addr, op != SNP_SHARED);
    while (!snoop_txn.done)
      cycles(1);
    if (request.done)
      fail($sformatf("%s: %s waited for the acknowledge", what, snoop_txn.describe()));
    else if (op == SNP_SHARED)
      scoreboard.external_write(request.line(), random_line());
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;
    wait_done(miss);
    check_answer(snoop_txn, request.data, what);
  endtask

  // A snoop of a line whose READ_SHARED is out with no fill beat yet is
  // answered from the tags, a miss. The fill is ordered after the snoop
  // and installs, so a second READ hits.
  task snoop_before_fill(logic [39:0] addr, logic [1:0] op);
    l2_core_txn first;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    int fills;
    memory.line_latency[line_of(addr)] = 80;
    first = send(1, OP_READ, addr);
    while (!first.fetch_seen)
      cycles(1);
    cycles(10);
    snoop(op, addr, op != SNP_SHARED, snoop_txn);
    if (snoop_txn.hit)
      fail($sformatf("%s of a line whose fill had no beat yet answered hit", snoop_txn.describe()));
    wait_done(first);
    memory.line_latency.delete(line_of(addr));
    fills = fills_of(line_of(addr));
    expect_read(2, addr, first.read_data, "READ after a fill ordered behind a snoop", txn);
    if (fills_of(line_of(addr)) != fills)
      fail($sformatf("%s fetched again: the fill ordered behind %s was not installed", txn.describe(),
                     snoop_txn.describe()));
  endtask

  // A snoop sent after the first beat of a fill, whose beats come with gaps,
  // is answered hit and clean before the last beat. SNP_SHARED after a READ
  // filled in E leaves the line S. SNP_INVALID after a WRITE's READ_UNIQUE
  // drops the fill, and the WRITE fetches the line again.
  task snoop_during_fill(logic [39:0] addr, bit by_write);
    l2_core_txn first;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    l2_mem_txn fill;
    line_data_t written;
    int fills;
    written = random_line();
    memory.line_beat_gap[line_of(addr)] = 12;
    memory.line_excl[line_of(addr)] = 1;
    fills = fills_of(line_of(addr));
    first = send(0, by_write ? OP_WRITE : OP_READ, addr, written);
    while (!(scoreboard.open_fills.exists(line_of(addr)) && scoreboard.open_fills[line_of(addr)].started))
      cycles(1);
    fill = scoreboard.open_fills[line_of(addr)];
    snoop(by_write ? SNP_INVALID : SNP_SHARED, addr, 0, snoop_txn);
    wait_done(first);
    memory.line_beat_gap.delete(line_of(addr));
    memory.line_excl.delete(line_of(addr));
    fills = fills_of(line_of(addr)) - fills;
    if (fill.done && fill.done_time < snoop_txn.first_time)
      fail($sformatf("%s behind the first beat of %s waited for the fill's last beat", snoop_txn.describe(),
                     fill.describe()));
    if (!snoop_txn.hit || snoop_txn.dirty)
      fail($sformatf("%s behind the first beat of %s answered hit %0d dirty %0d, want hit 1 dirty 0",
                     snoop_txn.describe(), fill.describe(), snoop_txn.hit, snoop_txn.dirty));
    if (fills != (by_write ? 2 : 1))
      fail($sformatf("%s behind %s sent %0d reads, want %0d", first.describe(), snoop_txn.describe(), fills,
                     by_write ? 2 : 1));
    if (by_write) begin
      read(2, addr, txn);
      if (txn.fetch_seen || txn.read_data !== written)
        fail($sformatf("%s did not hit the line that the WRITE fetched again", txn.describe()));
    end
    else begin
      write(2, addr, random_line(), txn);
      if (!txn.fetch_seen)
        fail($sformatf("%s to a line left in S by the snoop sent no READ_UNIQUE", txn.describe()));
    end
  endtask

  // Two snoops of a victim whose WRITE_BACK waits at the port. The first
  // takes the line from the eviction buffer. The second comes while the
  // WRITE_BACK still waits and must miss, because the line was handed over.
  task second_buffer_snoop(int bank, int set, logic [1:0] first_op, logic [1:0] second_op);
    l2_core_txn miss;
    l2_snoop_txn first;
    l2_snoop_txn second;
    logic [39:0] victim;
    line_data_t line_value;
    int dropped;
    bit still_held;
    string what;
    dirty_set(bank, set);
    dropped = memory.dropped_writebacks;
    memory.hold_writebacks = 1;
    miss = send(2, OP_READ, addr_of(bank, set, WAYS + 1));
    for (int n = 0; n < 500 && !(memory.vif.req_valid && memory.vif.req_op == MEM_WRITE_BACK); n++)
      cycles(1);
    if (!(memory.vif.req_valid && memory.vif.req_op == MEM_WRITE_BACK)) begin
      fail($sformatf("bench: the miss of %s sent no WRITE_BACK", miss.describe()));
      memory.hold_writebacks = 0;
      return;
    end
    victim = memory.vif.req_addr;
    what = $sformatf("two snoops of %010h while its WRITE_BACK waits at the port", victim);
    cycles(10);
    line_value = coherent(victim);

    first = send_snoop(first_op, victim, first_op != SNP_SHARED);
    for (int n = 0; n < 300 && !first.done; n++)
      cycles(1);
    if (!first.done) begin
      fail($sformatf("%s: %s waited 300 cycles for the write-back", what, first.describe()));
      memory.hold_writebacks = 0;
      while (!first.done)
        cycles(1);
      wait_done(miss);
      check_answer(first, line_value, what);
      return;
    end

    second = send_snoop(second_op, victim, 0);
    for (int n = 0; n < 300 && !second.done; n++)
      cycles(1);
    still_held = memory.vif.req_valid && memory.vif.req_op == MEM_WRITE_BACK && memory.vif.req_addr == victim;
    memory.hold_writebacks = 0;
    while (!second.done)
      cycles(1);
    wait_done(miss);
    if (!still_held)
      fail($sformatf("bench: %s: the WRITE_BACK left before %s was answered", what, second.describe()));
    if (second.hit || second.dirty)
      fail($sformatf("%s: %s answered hit %0d dirty %0d after %s took the line from the eviction buffer, want a miss",
                     what, second.describe(), second.hit, second.dirty, first.describe()));
    check_answer(first, line_value, what);
    if (first.dirty && memory.dropped_writebacks != dropped + 1)
      fail($sformatf("%s: the WRITE_BACK after the dirty answer was not dropped", what));
  endtask

  // Two dirty victims of one bank, so both eviction buffers hold a line,
  // with both acknowledges held back. A snoop of each line is answered from
  // its buffer, and a READ of each waits for its own acknowledge.
  task both_eviction_buffers(int bank, int first_set, int second_set);
    l2_core_txn misses[2];
    l2_core_txn reads[2];
    l2_snoop_txn snoops[2];
    l2_mem_txn requests[2];
    int seen;
    int waited;
    string what;
    dirty_set(bank, first_set);
    dirty_set(bank, second_set);
    memory.writeback_latency_min = 400;
    memory.writeback_latency_max = 400;
    seen = memory.writebacks_seen.size();
    misses[0] = send(2, OP_READ, addr_of(bank, first_set, WAYS + 1));
    misses[1] = send(0, OP_READ, addr_of(bank, second_set, WAYS + 1));
    waited = 0;
    while (memory.writebacks_seen.size() < seen + 2 && waited < 500) begin
      cycles(1);
      waited++;
    end
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;
    if (memory.writebacks_seen.size() != seen + 2) begin
      fail($sformatf("bench: two misses with dirty victims in bank %0d gave %0d WRITE_BACKs", bank,
                     memory.writebacks_seen.size() - seen));
      wait_quiet();
      return;
    end
    requests[0] = memory.writebacks_seen[seen];
    requests[1] = memory.writebacks_seen[seen + 1];
    if (requests[0].id[1:0] == requests[1].id[1:0])
      fail($sformatf("%s and %s are outstanding in one eviction buffer", requests[0].describe(),
                     requests[1].describe()));

    foreach (requests[n]) begin
      snoops[n] = send_snoop(SNP_SHARED, requests[n].addr);
      reads[n] = send(1 + 2 * n, OP_READ, requests[n].addr);
    end
    foreach (requests[n]) begin
      wait_done(reads[n]);
      while (!snoops[n].done)
        cycles(1);
    end
    wait_done(misses[0]);
    wait_done(misses[1]);

    foreach (requests[n]) begin
      what = $sformatf("%s, held in eviction buffer %0d beside another", requests[n].describe(),
                       requests[n].id[1:0] - FILL_BUFFERS);
      if (!snoops[n].hit || !snoops[n].dirty || snoops[n].data !== requests[n].data)
        fail($sformatf("%s: %s answered hit %0d dirty %0d, want the buffer's line", what, snoops[n].describe(),
                       snoops[n].hit, snoops[n].dirty));
      if (requests[n].done_time <= snoops[n].first_time)
        fail($sformatf("%s: %s waited for the acknowledge", what, snoops[n].describe()));
      if (requests[n].done_time > reads[n].first_time)
        fail($sformatf("%s: %s was answered before the acknowledge", what, reads[n].describe()));
      if (!reads[n].fetch_seen || reads[n].read_data !== requests[n].data)
        fail($sformatf("%s: %s did not fetch the written-back line", what, reads[n].describe()));
    end
  endtask

  // A snoop behind the first beat of a slow fill is answered at once, and a
  // READ hit of another line of the bank keeps close to the awake hit
  // latency.
  task parked_snoop_beside_hit(logic [39:0] fill_addr, logic [39:0] hit_addr);
    l2_core_txn miss;
    l2_core_txn hit;
    l2_snoop_txn snoop_txn;
    l2_mem_txn fill;
    preload(1, hit_addr, 1);
    memory.line_beat_gap[line_of(fill_addr)] = 40;
    memory.line_excl[line_of(fill_addr)] = 1;
    miss = send(0, OP_READ, fill_addr);
    while (!(scoreboard.open_fills.exists(line_of(fill_addr)) && scoreboard.open_fills[line_of(fill_addr)].started))
      cycles(1);
    fill = scoreboard.open_fills[line_of(fill_addr)];
    snoop_txn = send_snoop(SNP_SHARED, fill_addr);
    while (!snoop_txn.issued)
      cycles(1);
    cycles(8);
    hit = send(1, OP_READ, hit_addr);
    wait_done(hit);
    wait_done(miss);
    while (!snoop_txn.done)
      cycles(1);
    memory.line_beat_gap.delete(line_of(fill_addr));
    memory.line_excl.delete(line_of(fill_addr));
    $display("%s took %0d cycles beside a parked snoop", hit.describe(), hit.latency());
    if (fill.done_time <= hit.issue_time)
      fail($sformatf("bench: %s ended before %s was sent", fill.describe(), hit.describe()));
    if (hit.fetch_seen || hit.latency() > 12)
      fail($sformatf("%s took %0d cycles beside %s waiting for a fill, want a hit in at most 12",
                     hit.describe(), hit.latency(), snoop_txn.describe()));
    if (!snoop_txn.hit || snoop_txn.dirty || fill.done_time <= snoop_txn.first_time)
      fail($sformatf("%s behind the first beat of %s answered hit %0d dirty %0d, want a clean hit before the last beat",
                     snoop_txn.describe(), fill.describe(), snoop_txn.hit, snoop_txn.dirty));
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

    deadline(19000, "test=snoop");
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

    // A WRITE to an S line drops the S copy when its READ_UNIQUE starts, so
    // a snoop during the upgrade misses and the WRITE completes on its fill.
    make_state(addr_of(4, 53, 1), MESI_S);
    memory.line_latency[line_of(addr_of(4, 53, 1))] = 60;
    written = random_line();
    first = send(2, OP_WRITE, addr_of(4, 53, 1), written);
    while (!first.fetch_seen)
      cycles(1);
    expect_snoop(SNP_INVALID, addr_of(4, 53, 1), 0, 0, "S line of a WRITE in its upgrade", snoop_txn);
    wait_done(first);
    expect_read(3, addr_of(4, 53, 1), written, "WRITE whose S copy was dropped", txn);
    expect_snoop(SNP_SHARED, addr_of(4, 53, 1), 1, 1, "line of the upgraded WRITE", snoop_txn);
    if (snoop_txn.data !== written)
      fail("the upgraded WRITE's line was snooped with other data");

    // a snoop behind the first beat of a fill does not wait for the install
    memory.line_beat_gap[line_of(addr_of(3, 54, 1))] = 15;
    first = send(0, OP_READ, addr_of(3, 54, 1));
    while (!(scoreboard.open_fills.exists(line_of(addr_of(3, 54, 1)))
             && scoreboard.open_fills[line_of(addr_of(3, 54, 1))].started))
      cycles(1);
    request = scoreboard.open_fills[line_of(addr_of(3, 54, 1))];
    cycles(5);
    expect_snoop(SNP_SHARED, addr_of(3, 54, 1), 1, 0, "line whose fill had begun", snoop_txn);
    if (request.done && request.done_time < snoop_txn.first_time)
      fail("the snoop behind a fill's first beat waited for the fill's last beat");
    wait_done(first);
    parked_snoop_beside_hit(addr_of(0, 61, 1), addr_of(0, 60, 2));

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

    // a snoop of a line in an eviction buffer is answered from it, and a READ
    // of the line waits for the acknowledge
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
    if (!snoop_txn.hit || !snoop_txn.dirty || snoop_txn.data !== written)
      fail($sformatf("%s of a line in an eviction buffer answered hit %0d dirty %0d, want the buffer's line",
                     snoop_txn.describe(), snoop_txn.hit, snoop_txn.dirty));
    if (request.done_time <= snoop_txn.first_time)
      fail($sformatf("%s of a line in an eviction buffer waited for the acknowledge", snoop_txn.describe()));
    if (request.done_time > second.first_time || second.read_data !== written)
      fail("a READ of a line in an eviction buffer did not wait for the acknowledge");
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;
    both_eviction_buffers(0, 27, 28);

    // victims whose WRITE_BACK waits at the port or whose acknowledge is held
    memory.latency_min = 6;
    memory.latency_max = 12;
    held_write_back(1, 20, SNP_INVALID);
    held_write_back(2, 21, SNP_SHARED);
    slow_acknowledge(3, 22, SNP_INVALID);
    slow_acknowledge(4, 23, SNP_SHARED);
    second_buffer_snoop(5, 26, SNP_SHARED, SNP_INVALID);
    second_buffer_snoop(6, 26, SNP_INVALID, SNP_SHARED);
    $display("%0d WRITE_BACKs arrived after a dirty snoop answer and were dropped", memory.dropped_writebacks);

    // snoops before a fill's first beat and between its beats
    snoop_before_fill(addr_of(5, 24, 1), SNP_INVALID);
    snoop_before_fill(addr_of(6, 24, 1), SNP_SHARED);
    snoop_during_fill(addr_of(7, 25, 1), 0);
    snoop_during_fill(addr_of(0, 25, 1), 1);
    wait_quiet();
    memory.latency_min = 4;
    memory.latency_max = 16;

    // snoops and fills at the tightest timing the memory side allows
    snoop_after_fill_beat(addr_of(0, 57, 1), 0);
    snoop_after_fill_beat(addr_of(1, 57, 1), 6);
    fill_after_snoop_response(addr_of(2, 57, 1), MESI_M, OP_READ);
    fill_after_snoop_response(addr_of(3, 57, 2), MESI_I, OP_READ);
    fill_after_snoop_response(addr_of(4, 57, 3), MESI_I, OP_WRITE);
    fill_after_snoop_response(addr_of(5, 57, 4), MESI_S, OP_READ);
    snoop_on_write_back(4, 58, 1);
    snoop_on_write_back(5, 58, 30);
    begin
      int outcomes[2];
      outcomes = '{0, 0};
      for (int delay = 0; delay <= 10; delay++) begin
        bit dirty;
        snoop_beside_write(addr_of(delay % BANKS, 59, 1 + delay / BANKS), delay, dirty);
        outcomes[dirty]++;
      end
      $display("snoops beside a WRITE hit: %0d went first, %0d took the written line", outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail("bench: the snoops did not cross the cycle in which the WRITE hit");
    end

    // many snoops open at once, answered in order per bank
    snooper.rsp_ready_percent = 50;
    for (int n = 0; n < 24; n++)
      void'(send_snoop(2'(n), addr_of(n % BANKS, 32 + (n / BANKS) % 4, 7), 0));
    wait_quiet();
    snooper.rsp_ready_percent = 100;
  endtask
endclass
