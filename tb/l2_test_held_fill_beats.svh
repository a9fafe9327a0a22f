// Snoops answered while the memory side holds a fill's later beats
class l2_test_held_fill_beats extends l2_env;
  localparam int ANSWER_LIMIT = 200;
  localparam int FILL_LIMIT = 200;

  task wait_first_beat(logic [39:0] addr, output l2_mem_txn fill);
    while (!(scoreboard.open_fills.exists(line_of(addr)) && scoreboard.open_fills[line_of(addr)].started))
      cycles(1);
    fill = scoreboard.open_fills[line_of(addr)];
  endtask

  // A snoop that waits for the install is never answered here, since the
  // beats it needs come only after the answer. The beats are released at
  // the limit so that the run goes on and reports the rest.
  task held_snoop(l2_mem_txn fill, logic [1:0] op, bit hit, output l2_snoop_txn snoop_txn);
    int waited;
    snoop_txn = send_snoop(op, fill.addr, op != SNP_SHARED);
    for (waited = 0; waited < ANSWER_LIMIT && !snoop_txn.done; waited++)
      cycles(1);
    if (!snoop_txn.done) begin
      fail($sformatf("%s behind the first beat of %s was not answered within %0d cycles, with beats 1 to 3 held for the answer",
                     snoop_txn.describe(), fill.describe(), ANSWER_LIMIT));
      memory.line_snoop_hold.delete(fill.line());
      while (!snoop_txn.done)
        cycles(1);
      return;
    end
    $display("%s answered hit %0d dirty %0d %0d cycles after its issue, %s still at beat %0d", snoop_txn.describe(),
             snoop_txn.hit, snoop_txn.dirty, snoop_txn.done_cycle - snoop_txn.issue_cycle, fill.describe(),
             fill.beats_out);
    if (fill.beats_out != 1)
      fail($sformatf("bench: %s sent %0d beats before %s was answered", fill.describe(), fill.beats_out,
                     snoop_txn.describe()));
    if (snoop_txn.hit != hit || snoop_txn.dirty || snoop_txn.beats != 1)
      fail($sformatf("%s behind the first beat of %s answered hit %0d dirty %0d in %0d beats, want hit %0d dirty 0 in one",
                     snoop_txn.describe(), fill.describe(), snoop_txn.hit, snoop_txn.dirty, snoop_txn.beats, hit));
  endtask

  task wait_fill(l2_mem_txn fill);
    for (int waited = 0; waited < FILL_LIMIT && !fill.done; waited++)
      cycles(1);
    if (!fill.done)
      fail($sformatf("%s did not end within %0d cycles of the snoop answers", fill.describe(), FILL_LIMIT));
    while (!fill.done)
      cycles(1);
  endtask

  // reads of the line sent after the held fill ended
  function int reads_after(line_t line, int seen, l2_mem_txn fill, logic [1:0] op);
    int count;
    count = 0;
    for (int n = seen; n < memory.fills_seen.size(); n++) begin
      if (memory.fills_seen[n].line() == line && memory.fills_seen[n].op == op
          && memory.fills_seen[n].request_time > fill.done_time)
        count++;
    end
    return count;
  endfunction

  // A READ miss whose READ_SHARED grants E at beat 0, with snoops of the
  // line before beats 1 to 3. Held requests come after the snoops. A line
  // owned before has had an E grant that a held WRITE must not reuse.
  task read_fill(logic [39:0] addr, logic [1:0] ops[$], bit held_read, bit held_write, bit fill_err,
                 bit owned_before = 0);
    l2_core_txn first;
    l2_core_txn reader;
    l2_core_txn writer;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    l2_mem_txn fill;
    line_data_t written;
    line_data_t expected;
    line_t line;
    string what;
    bit dropped;
    int seen;
    int reads;

    line = line_of(addr);
    written = random_line();
    if (owned_before) begin
      preload(0, addr, 1);
      expect_snoop(SNP_INVALID, addr, 1, 0, "E line before its next fill", snoop_txn);
    end
    seen = memory.fills_seen.size();
    memory.line_excl[line] = 1;
    memory.line_snoop_hold[line] = ops.size();
    if (fill_err)
      memory.line_err[line] = 1;

    // the miss and the requests held behind its fill
    first = send(0, OP_READ, addr);
    while (!first.fetch_seen)
      cycles(1);
    if (held_read)
      reader = send(1, OP_READ, addr);
    if (held_write)
      writer = send(2, OP_WRITE, addr, written);
    wait_first_beat(addr, fill);
    memory.line_excl.delete(line);
    what = $sformatf("%s, %0d snoops after beat 0", fill.describe(), ops.size());
    if (fill.op != MEM_READ_SHARED || !fill.excl)
      fail($sformatf("bench: %s did not grant E at beat 0", what));

    // snoops answered from the state that the fill will install
    dropped = 0;
    foreach (ops[n]) begin
      held_snoop(fill, ops[n], !dropped, snoop_txn);
      dropped = dropped || ops[n] != SNP_SHARED;
    end
    expected = dropped ? memory_value(addr) : fill.fill_data;
    wait_fill(fill);
    wait_done(first);
    if (held_read)
      wait_done(reader);
    if (held_write)
      wait_done(writer);

    // S after SNP_SHARED, I after SNP_INVALID, and what the held requests then fetch
    reads = reads_after(line, seen, fill, MEM_READ_SHARED);
    if (reads != int'(dropped))
      fail($sformatf("%s: %0d READ_SHARED after the fill, want %0d", what, reads, dropped));
    if (first.first_time <= fill.done_time || first.read_data !== expected)
      fail($sformatf("%s: %s returned other data than the %s", what, first.describe(),
                     dropped ? "refetched line" : "fill"));
    if (held_read && (reader.first_time <= fill.done_time || reader.read_data !== expected))
      fail($sformatf("%s: held %s returned other data than the %s", what, reader.describe(),
                     dropped ? "refetched line" : "fill"));
    if (fill_err && (first.err || (held_read && reader.err)))
      fail($sformatf("%s: a READ carried the error of a fill that ended I", what));
    if (held_write) begin
      reads = reads_after(line, seen, fill, MEM_READ_UNIQUE);
      if (reads != 1 || writer.done_time <= memory.fills_seen[$].done_time)
        fail($sformatf("%s: held %s sent %0d READ_UNIQUE after the fill, want one before its acknowledge", what,
                       writer.describe(), reads));
      expect_read(3, addr, written, $sformatf("%s, READ after the held WRITE", what), txn);
    end
    else if (!dropped) begin
      read(2, addr, txn);
      if (txn.fetch_seen)
        fail($sformatf("%s: %s missed on a line that the fill left S", what, txn.describe()));
      write(3, addr, random_line(), txn);
      if (!txn.fetch_seen)
        fail($sformatf("%s: %s hit a line whose E grant the snoop took", what, txn.describe()));
    end
    wait_quiet();
  endtask

  // A WRITE miss whose READ_UNIQUE is snooped with SNP_INVALID after beat 0,
  // with a second WRITE held behind the fill
  task write_fill(logic [39:0] addr);
    l2_core_txn first;
    l2_core_txn second;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    l2_mem_txn fill;
    l2_mem_txn refetch;
    line_data_t written[2];
    line_t line;
    string what;
    int seen;

    line = line_of(addr);
    written[0] = random_line();
    written[1] = random_line();
    seen = memory.fills_seen.size();
    memory.line_snoop_hold[line] = 1;
    first = send(0, OP_WRITE, addr, written[0]);
    while (!first.fetch_seen)
      cycles(1);
    second = send(1, OP_WRITE, addr, written[1]);
    wait_first_beat(addr, fill);
    what = $sformatf("%s, SNP_INVALID after beat 0", fill.describe());
    if (fill.op != MEM_READ_UNIQUE || !fill.excl)
      fail($sformatf("bench: %s did not grant E at beat 0", what));

    held_snoop(fill, SNP_INVALID, 1, snoop_txn);
    wait_fill(fill);
    wait_done(first);
    wait_done(second);

    // the fill installs I, so the first WRITE fetches again and the second hits
    if (reads_after(line, seen, fill, MEM_READ_UNIQUE) != 1 || reads_after(line, seen, fill, MEM_READ_SHARED) != 0) begin
      fail($sformatf("%s: %0d READ_UNIQUE after the fill, want one", what,
                     reads_after(line, seen, fill, MEM_READ_UNIQUE)));
      return;
    end
    refetch = memory.fills_seen[$];
    if (first.done_time <= refetch.done_time || second.done_time <= refetch.done_time)
      fail($sformatf("%s: a held WRITE was acknowledged before %s ended", what, refetch.describe()));
    if (first.err || second.err)
      fail($sformatf("%s: a WRITE acknowledge carried an error", what));
    expect_read(2, addr, written[1], $sformatf("%s, READ after both WRITEs", what), txn);
    if (txn.fetch_seen)
      fail($sformatf("%s: %s missed on the line that the WRITEs left M", what, txn.describe()));
    expect_snoop(SNP_SHARED, addr, 1, 1, $sformatf("%s, snoop after both WRITEs", what), snoop_txn);
    if (snoop_txn.data !== written[1])
      fail($sformatf("%s: %s returned other data than the second WRITE", what, snoop_txn.describe()));
    wait_quiet();
  endtask

  task body();
    deadline(8000, "test=held_fill_beats");
    memory.latency_min = 10;
    memory.latency_max = 10;

    read_fill(addr_of(4, 40, 1), '{SNP_SHARED}, 0, 0, 0);
    read_fill(addr_of(4, 41, 1), '{SNP_INVALID}, 1, 0, 1);
    read_fill(addr_of(3, 42, 1), '{SNP_SHARED}, 1, 1, 0, 1);
    write_fill(addr_of(2, 43, 1));

    // a second snoop of the same fill
    read_fill(addr_of(5, 44, 1), '{SNP_SHARED, SNP_INVALID}, 1, 0, 0);
    read_fill(addr_of(6, 45, 1), '{SNP_INVALID, SNP_SHARED}, 0, 1, 0);
  endtask
endclass
