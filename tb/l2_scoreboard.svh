// Checks every transfer seen at the ports against the reference model
class l2_scoreboard;
  l2_model model;
  l2_mem_agent memory;
  real period;

  bit track_state;
  bit parity_expected;

  l2_core_txn open_core[$];
  l2_snoop_txn open_snoops[$];
  l2_mem_txn open_fills[line_t];
  l2_mem_txn open_writebacks[line_t];
  l2_mem_txn last_writeback[line_t];
  real writeback_waiting[line_t];
  real handed_over[line_t];
  int snoop_busy[line_t];
  bit fill_presented[line_t];
  int set_fills[int];
  real last_activity[line_t];
  real err_fill_time[line_t];
  real overflow_time[int];

  // ownership: the last fill that granted E, and the last snoop answer
  real grant_time[line_t];
  real snooped_time[line_t];

  // snoops answered between the first and last beat of an open fill
  int fill_snoops[line_t];
  bit fill_dropped[line_t];

  // the last fill whose E grant such a snoop took
  real lost_request_time[line_t];
  real lost_done_time[line_t];

  int serial;
  longint transfers;
  int core_count;
  int snoop_count;
  int fill_count;
  int writeback_count;

  function new(l2_model model, real period);
    this.model = model;
    this.period = period;
    track_state = 1;
  endfunction

  function real now();
    return $realtime;
  endfunction

  function l2_line entry(line_t line);
    return model.get(line, memory.read_line(line));
  endfunction

  function void touch(line_t line);
    last_activity[line] = now();
  endfunction

  function bit line_busy(line_t line);
    if (snoop_busy.exists(line) && snoop_busy[line] > 0)
      return 1;
    if (open_fills.exists(line) || open_writebacks.exists(line))
      return 1;
    return 0;
  endfunction

  // A set is settled when no fill is open in it and none has recently
  // pushed a line of unknown choice out of it.
  function bit set_settled(int key, real since);
    if (set_fills.exists(key) && set_fills[key] > 0)
      return 0;
    if (overflow_time.exists(key) && overflow_time[key] >= since - 30.0 * period)
      return 0;
    return 1;
  endfunction

  function void set_state(line_t line, logic [1:0] state, bit certain);
    l2_line target;
    target = entry(line);
    target.state_known = certain && !line_busy(line);
    target.state = state;
  endfunction

  // Ways of a set taken by lines other than the given one. A line whose fill
  // is open holds its reserved way while the model still has it in I.
  function int taken_ways(int key, line_t line);
    l2_line other;
    int count;
    count = model.occupants(key, line);
    foreach (open_fills[filling]) begin
      if (filling == line)
        continue;
      other = entry(filling);
      if (other.set_key() == key && other.state_known && other.state == MESI_I)
        count++;
    end
    return count;
  endfunction

  // A fill into a full set evicts a way that the model cannot name, so
  // every other line of the set, and every hit expected on one, is in doubt.
  function void check_overflow(line_t line);
    int key;
    key = entry(line).set_key();
    if (taken_ways(key, line) < WAYS)
      return;
    model.forget_set(key, line);
    overflow_time[key] = now();
    foreach (open_core[i]) begin
      if (open_core[i].line() != line && entry(open_core[i].line()).set_key() == key)
        open_core[i].expect_hit = 0;
    end
  endfunction

  // A core miss into a full set empties its victim way when T1 places it,
  // and a clean victim leaves no sign at the ports. Until its fetch is seen
  // on the memory side, the other lines of the set are in doubt.
  function bit miss_pending(int key, line_t line);
    foreach (open_core[i]) begin
      if (open_core[i].line() == line || open_core[i].fetch_seen)
        continue;
      if (open_core[i].op != OP_READ && open_core[i].op != OP_WRITE)
        continue;
      if (entry(open_core[i].line()).set_key() == key && taken_ways(key, open_core[i].line()) >= WAYS)
        return 1;
    end
    return 0;
  endfunction

  function int open_on_line(line_t line, l2_core_txn except);
    int count;
    count = 0;
    foreach (open_core[i]) begin
      if (open_core[i] != except && open_core[i].line() == line)
        count++;
    end
    return count;
  endfunction

  // core requests

  function void core_accept(l2_core_txn txn);
    l2_line target;
    txn.expect_hit = 0;
    txn.expect_miss = 0;
    txn.fetch_seen = 0;
    txn.accepted = 1;
    txn.issue_time = now();
    txn.serial = ++serial;
    if (txn.op != OP_READ && txn.op != OP_WRITE)
      return;
    target = entry(txn.line());
    if (txn.op == OP_WRITE)
      txn.version = target.add_write(txn.write_data, txn.issue_time, txn.port);

    // A later request from another port may overtake an earlier one at the
    // request crossbar and make the fetch itself.
    foreach (open_core[i]) begin
      if (open_core[i].line() == txn.line())
        open_core[i].expect_miss = 0;
    end
    if (track_state)
      set_expectation(txn, target);
    open_core.push_back(txn);
    touch(txn.line());
  endfunction

  local function void set_expectation(l2_core_txn txn, l2_line target);
    bit present;
    bit others_hit;
    int others;
    if (!target.state_known || line_busy(txn.line()))
      return;
    if (!set_settled(target.set_key(), now()) || miss_pending(target.set_key(), txn.line()))
      return;
    others = 0;
    others_hit = 1;
    foreach (open_core[i]) begin
      if (open_core[i].line() == txn.line()) begin
        others++;
        if (!open_core[i].expect_hit)
          others_hit = 0;
      end
    end
    if (txn.op == OP_READ)
      present = (target.state != MESI_I);
    else
      present = (target.state == MESI_E || target.state == MESI_M);
    if (present && others_hit)
      txn.expect_hit = 1;
    if (!present && others == 0)
      txn.expect_miss = 1;
  endfunction

  function bit read_fits(l2_core_txn txn, line_data_t data, real first_time);
    return entry(txn.line()).allowed(data, txn.issue_time, first_time, txn.port);
  endfunction

  function bit err_allowed(l2_core_txn txn);
    if (parity_expected)
      return 1;
    if (err_fill_time.exists(txn.line()) && err_fill_time[txn.line()] >= txn.issue_time)
      return 1;
    return 0;
  endfunction

  function void core_complete(l2_core_txn txn);
    l2_line target;
    line_data_t expected;
    foreach (open_core[i]) begin
      if (open_core[i] == txn) begin
        open_core.delete(i);
        break;
      end
    end
    foreach (open_core[i]) begin
      if (open_core[i].port == txn.port && open_core[i].line() == txn.line()
          && open_core[i].issue_time < txn.issue_time)
        fail($sformatf("%s was answered before the earlier %s to the same line",
                       txn.describe(), open_core[i].describe()));
    end
    target = entry(txn.line());
    core_count++;
    if (txn.op == OP_READ) begin
      if (!target.allowed(txn.read_data, txn.issue_time, txn.first_time, txn.port)) begin
        void'(target.settled_value(txn.issue_time, expected));
        fail($sformatf("%s returned stale or unknown data\n  got  %h\n  want %h",
                       txn.describe(), txn.read_data, expected));
      end
    end
    else begin
      // the acknowledge follows the write, which follows its fill
      if (open_fills.exists(txn.line()) && open_fills[txn.line()].op == MEM_READ_UNIQUE
          && open_fills[txn.line()].request_time > txn.issue_time && open_on_line(txn.line(), txn) == 0)
        fail($sformatf("%s was acknowledged before the fill of its READ_UNIQUE", txn.describe()));
      check_owner(txn);
      txn.version.complete(now());
      // Acknowledges and snoop answers leave a bank in classes of their
      // own, so a snoop answered while the WRITE was open may already have
      // taken the written line. Its state is then not known.
      if (track_state)
        set_state(txn.line(), MESI_M,
                  !(snooped_time.exists(txn.line()) && snooped_time[txn.line()] > txn.issue_time));
    end
    if (txn.err && !err_allowed(txn))
      fail($sformatf("%s carries an error bit that no fault explains", txn.describe()));
    if (txn.expect_miss && !txn.fetch_seen)
      fail($sformatf("%s should have fetched its line from memory but did not", txn.describe()));
    touch(txn.line());
  endfunction

  // A snoop answered before the WRITE was issued hands the line to another
  // agent, so the cache may write it only after a later fill grants E again.
  // Otherwise both would own the line.
  local function void check_owner(l2_core_txn txn);
    line_t line;
    line = txn.line();
    if (!grant_time.exists(line)) begin
      fail($sformatf("%s was acknowledged on a line that no fill granted in E since rst_n", txn.describe()));
      return;
    end
    if (snooped_time.exists(line) && snooped_time[line] > grant_time[line]
        && snooped_time[line] < txn.issue_time)
      fail($sformatf("%s was acknowledged after a snoop gave the line away and before a new fill: two owners",
                     txn.describe()));

    // A snoop took the E grant of a fill, and the line was I from that
    // fill's request on. A WRITE issued later needs a later grant.
    if (lost_done_time.exists(line) && txn.issue_time > lost_request_time[line]
        && grant_time[line] < lost_done_time[line])
      fail($sformatf("%s was acknowledged on a fill whose E grant a snoop had taken, with no new READ_UNIQUE",
                     txn.describe()));
  endfunction

  // memory side

  function void mem_read(l2_mem_txn request);
    line_t line;
    logic [1:0] wanted;
    int matching;
    bit all_hit;
    l2_line target;
    line = request.line();
    target = entry(line);
    if (open_writebacks.exists(line))
      fail($sformatf("%s was sent while the write-back of its line is unacknowledged", request.describe()));
    if (open_fills.exists(line))
      fail($sformatf("%s was sent while a fill of its line is outstanding", request.describe()));
    wanted = (request.op == MEM_READ_UNIQUE) ? OP_WRITE : OP_READ;
    matching = 0;
    all_hit = 1;
    foreach (open_core[i]) begin
      if (open_core[i].line() == line && open_core[i].op == wanted) begin
        matching++;
        if (!open_core[i].expect_hit)
          all_hit = 0;
        open_core[i].fetch_seen = 1;
      end
    end
    if (matching == 0)
      fail($sformatf("%s was sent with no core request for its line", request.describe()));
    else if (all_hit && track_state)
      fail($sformatf("%s was sent for requests that should hit", request.describe()));
    check_overflow(line);
    if (set_fills.exists(target.set_key()))
      set_fills[target.set_key()]++;
    else
      set_fills[target.set_key()] = 1;
    open_fills[line] = request;
    fill_count++;
    touch(line);
  endfunction

  function void fill_first(l2_mem_txn request);
    request.first_time = now();
    fill_presented.delete(request.line());
    fill_snoops.delete(request.line());
    fill_dropped.delete(request.line());
    touch(request.line());
  endfunction

  // snoops of the line answered since the first beat of its open fill
  function int fill_snoops_answered(line_t line);
    return fill_snoops.exists(line) ? fill_snoops[line] : 0;
  endfunction

  // A snoop answered during the fill leaves it S, or I after SNP_INVALID.
  // Requests served from a fill that ended I do not carry its error.
  function void fill_done(l2_mem_txn request);
    line_t line;
    int key;
    bit snooped;
    bit dropped;
    logic [1:0] installed;
    line = request.line();
    key = entry(line).set_key();
    snooped = fill_snoops_answered(line) > 0;
    dropped = fill_dropped.exists(line);
    open_fills.delete(line);
    fill_snoops.delete(line);
    fill_dropped.delete(line);
    set_fills[key]--;
    if (request.err && !dropped)
      err_fill_time[line] = now();
    if (snooped) begin
      lost_request_time[line] = request.request_time;
      lost_done_time[line] = now();
    end
    else if (request.excl || request.op == MEM_READ_UNIQUE)
      grant_time[line] = now();
    if (dropped)
      installed = MESI_I;
    else if (snooped)
      installed = MESI_S;
    else
      installed = (request.excl || request.op == MEM_READ_UNIQUE) ? MESI_E : MESI_S;
    check_overflow(line);
    if (track_state)
      set_state(line, installed, 1);
    touch(line);
  endfunction

  function void writeback(l2_mem_txn request);
    line_t line;
    l2_line target;
    line_data_t expected;
    line = request.line();
    target = entry(line);
    if (open_writebacks.exists(line))
      fail($sformatf("%s was sent while an earlier write-back of its line is unacknowledged", request.describe()));
    // a late WRITE_BACK repeats the snoop answer, which the memory side checks
    if (!request.late && !target.allowed(request.data, now(), now(), -1)) begin
      void'(target.settled_value(now(), expected));
      fail($sformatf("%s carries stale or unknown data\n  got  %h\n  want %h",
                     request.describe(), request.data, expected));
    end
    if (track_state)
      set_state(line, MESI_I, 1);
    open_writebacks[line] = request;
    last_writeback[line] = request;
    writeback_count++;
    touch(line);
  endfunction

  // first cycle in which a WRITE_BACK of the line was at the memory port
  function void writeback_offered(line_t line);
    if (!writeback_waiting.exists(line))
      writeback_waiting[line] = now();
  endfunction

  function void writeback_ack(l2_mem_txn request);
    open_writebacks.delete(request.line());
    writeback_waiting.delete(request.line());
    handed_over.delete(request.line());
    touch(request.line());
  endfunction

  // snoops

  // A snoop goes ahead of core requests waiting in the bank, so a hit
  // expected on the line is no longer certain.
  function void snoop_presented(l2_snoop_txn snoop);
    line_t line;
    line = snoop.line();
    foreach (open_core[i]) begin
      if (open_core[i].line() == line)
        open_core[i].expect_hit = 0;
    end
    if (snoop_busy.exists(line))
      snoop_busy[line]++;
    else
      snoop_busy[line] = 1;
    snoop.presented = 1;
  endfunction

  function void snoop_issue(l2_snoop_txn snoop);
    snoop.issued = 1;
    snoop.issue_time = now();
    snoop.serial = ++serial;
    open_snoops.push_back(snoop);
    transfers++;
  endfunction

  local function bit snoop_quiet(l2_snoop_txn snoop, l2_line target);
    line_t line;
    line = snoop.line();
    if (snoop_busy[line] != 1)
      return 0;
    if (open_on_line(line, null) != 0)
      return 0;
    if (open_fills.exists(line) || open_writebacks.exists(line))
      return 0;
    if (last_activity.exists(line) && last_activity[line] >= snoop.issue_time)
      return 0;
    if (miss_pending(target.set_key(), line))
      return 0;
    return set_settled(target.set_key(), snoop.issue_time);
  endfunction

  function void snoop_complete(l2_snoop_txn snoop);
    line_t line;
    l2_line target;
    bit buffered;
    bit hit;
    bit dirty;
    int beats;
    logic [1:0] next;
    line_data_t expected;
    line = snoop.line();
    target = entry(line);
    foreach (open_snoops[i]) begin
      if (open_snoops[i] == snoop) begin
        open_snoops.delete(i);
        break;
      end
    end
    foreach (open_snoops[i]) begin
      if (open_snoops[i].bank() == snoop.bank() && open_snoops[i].issue_time < snoop.issue_time)
        fail($sformatf("%s was answered before the earlier %s to the same bank",
                       snoop.describe(), open_snoops[i].describe()));
    end
    snoop_count++;
    snooped_time[line] = now();

    // flags
    if (snoop.dirty && !snoop.hit)
      fail($sformatf("%s answered dirty without a hit", snoop.describe()));
    if (snoop.err && !parity_expected)
      fail($sformatf("%s carries an error bit that no fault explains", snoop.describe()));

    // A snoop of a line whose WRITE_BACK was at the port before the snoop,
    // and not yet acknowledged, is answered from the eviction buffer. Once
    // one answer has handed the line over, later snoops miss.
    buffered = 0;
    if (handed_over.exists(line)) begin
      buffered = 1;
      if (snoop.issue_time > handed_over[line])
        check_buffer_snoop(snoop, 1);
    end
    else if (writeback_waiting.exists(line) && writeback_waiting[line] < snoop.issue_time) begin
      buffered = 1;
      check_buffer_snoop(snoop, 0);
    end

    // A snoop sent after the first beat of a fill and answered before its
    // last beat cannot have seen the install. It answers clean in one beat,
    // a hit unless an earlier such snoop was SNP_INVALID.
    if (open_fills.exists(line) && open_fills[line].started && snoop.issue_time > open_fills[line].first_time) begin
      if (!snoop.err) begin
        hit = !fill_dropped.exists(line);
        if (snoop.hit != hit || snoop.dirty)
          fail($sformatf("%s behind the first beat of %s answered hit %0d dirty %0d before the last beat, want hit %0d dirty 0",
                         snoop.describe(), open_fills[line].describe(), snoop.hit, snoop.dirty, hit));
      end
      fill_snoops[line] = fill_snoops_answered(line) + 1;
      if (snoop.invalidates())
        fill_dropped[line] = 1;
    end

    if (snoop.dirty && !target.allowed(snoop.data, snoop.issue_time, snoop.first_time, -1)) begin
      void'(target.settled_value(snoop.issue_time, expected));
      fail($sformatf("%s returned stale or unknown data\n  got  %h\n  want %h",
                     snoop.describe(), snoop.data, expected));
    end

    // outcome by state, where nothing else touched the line meanwhile
    if (track_state && !buffered && target.state_known && snoop_quiet(snoop, target)) begin
      model.snoop_outcome(target.state, snoop.op, hit, dirty, beats, next);
      if (snoop.hit != hit || snoop.dirty != dirty)
        fail($sformatf("%s on a line in %s answered hit %0d dirty %0d, want hit %0d dirty %0d",
                       snoop.describe(), model.state_name(target.state), snoop.hit, snoop.dirty, hit, dirty));
    end
    if (track_state) begin
      target.state = (buffered || snoop.invalidates() || !snoop.hit) ? MESI_I : MESI_S;
      target.state_known = snoop_busy[line] == 1 && open_on_line(line, null) == 0
                           && !open_fills.exists(line) && !open_writebacks.exists(line)
                           && set_settled(target.set_key(), now());
    end
    touch(line);
  endfunction

  local function void check_buffer_snoop(l2_snoop_txn snoop, bit after_handover);
    l2_mem_txn evicted;
    line_t line;
    bit hit;
    bit dirty;
    int beats;
    logic [1:0] next;
    line = snoop.line();
    model.buffer_snoop_outcome(snoop.op, after_handover, hit, dirty, beats, next);
    if (snoop.hit != hit || snoop.dirty != dirty) begin
      if (after_handover)
        fail($sformatf("%s answered hit %0d dirty %0d after an earlier snoop took the line from its eviction buffer, want a miss until the write-back is acknowledged",
                       snoop.describe(), snoop.hit, snoop.dirty));
      else
        fail($sformatf("%s of a line in an eviction buffer answered hit %0d dirty %0d, want hit %0d dirty %0d",
                       snoop.describe(), snoop.hit, snoop.dirty, hit, dirty));
      return;
    end
    if (after_handover)
      return;
    handed_over[line] = snoop.first_time;
    if (!last_writeback.exists(line))
      return;
    evicted = last_writeback[line];
    if (!evicted.done && evicted.beats_in == BEATS && snoop.data !== evicted.data)
      fail($sformatf("%s of a line in an eviction buffer returned other data than %s\n  got  %h\n  want %h",
                     snoop.describe(), evicted.describe(), snoop.data, evicted.data));
  endfunction

  // snoops presented and not yet answered, over all lines
  function int snoops_unanswered();
    int count;
    count = 0;
    foreach (snoop_busy[line])
      count += snoop_busy[line];
    return count;
  endfunction

  function void snoop_release(l2_snoop_txn snoop);
    if (snoop_busy.exists(snoop.line()) && snoop_busy[snoop.line()] > 0)
      snoop_busy[snoop.line()]--;
  endfunction

  // another agent owns the line after an invalidating snoop and writes it
  function void external_write(line_t line, line_data_t data);
    void'(entry(line).add_settled(data, now()));
    memory.write_line(line, data);
    touch(line);
  endfunction

  // Called when a test knows that a line lost its cached value, after a
  // parity error under an M line. Memory's copy becomes the coherent one.
  function void lose_line(line_t line);
    l2_line target;
    target = entry(line);
    target.restart(memory.read_line(line), now());
    target.state_known = 0;
  endfunction

  // rst_n drops every request in flight and every cached line
  function void reset();
    foreach (open_core[i]) begin
      open_core[i].dropped = 1;
      open_core[i].done = 1;
    end
    foreach (open_snoops[i]) begin
      open_snoops[i].dropped = 1;
      open_snoops[i].done = 1;
    end
    open_core.delete();
    open_snoops.delete();
    open_fills.delete();
    open_writebacks.delete();
    last_writeback.delete();
    writeback_waiting.delete();
    handed_over.delete();
    snoop_busy.delete();
    fill_presented.delete();
    set_fills.delete();
    err_fill_time.delete();
    overflow_time.delete();
    grant_time.delete();
    snooped_time.delete();
    fill_snoops.delete();
    fill_dropped.delete();
    lost_request_time.delete();
    lost_done_time.delete();
    foreach (model.lines[line])
      model.lines[line].restart(memory.read_line(line), now());
  endfunction

  function void prune();
    real horizon;
    horizon = now();
    foreach (open_core[i]) begin
      if (open_core[i].issue_time < horizon)
        horizon = open_core[i].issue_time;
    end
    foreach (open_snoops[i]) begin
      if (open_snoops[i].issue_time < horizon)
        horizon = open_snoops[i].issue_time;
    end
    foreach (model.lines[line])
      model.lines[line].prune(horizon);
  endfunction

  function bit idle();
    return open_core.size() == 0 && open_snoops.size() == 0 && open_fills.size() == 0
           && open_writebacks.size() == 0;
  endfunction
endclass
