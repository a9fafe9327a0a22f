// Snoop driver and monitor, standing for the other agents of the system
class l2_snoop_agent;
  virtual l2_snoop_if vif;
  virtual l2_ctrl_if ctrl;
  l2_scoreboard scoreboard;

  // knobs
  int rsp_ready_percent;
  int gap_percent;

  l2_snoop_txn pending[$];
  l2_snoop_txn presenting;
  logic [3:0] next_id;
  longint cycle;

  // response being received
  l2_snoop_txn receiving;
  int rsp_count;

  // last sampled response, for the hold rule
  bit last_stalled;
  logic [3:0] last_id;
  logic last_hit;
  logic last_dirty;
  logic last_err;
  logic [127:0] last_data;
  logic last_last;

  function new(virtual l2_snoop_if vif, virtual l2_ctrl_if ctrl, l2_scoreboard scoreboard);
    this.vif = vif;
    this.ctrl = ctrl;
    this.scoreboard = scoreboard;
    rsp_ready_percent = 100;
    gap_percent = 0;
    next_id = '0;
  endfunction

  function void push(l2_snoop_txn snoop);
    pending.push_back(snoop);
  endfunction

  function bit busy();
    return pending.size() != 0 || presenting != null;
  endfunction

  // After rst_n falls, answers in flight are lost. A snoop not yet taken
  // stays presented.
  function void abort();
    receiving = null;
    last_stalled = 0;
    if (presenting != null)
      scoreboard.snoop_presented(presenting);
  endfunction

  function void drive_reset_values();
    vif.req_valid <= 0;
    vif.rsp_ready <= 0;
    drive_idle_payload();
  endfunction

  // what transferred at the clk edge
  function void sample();
    cycle++;
    if (ctrl.rst_n) begin
      sample_request();
      sample_response();
    end
  endfunction

  // the next cycle's snoop and rsp_ready
  function void drive();
    drive_request();
    vif.rsp_ready <= ($urandom_range(99) < rsp_ready_percent);
  endfunction

  local function void drive_idle_payload();
    vif.req_op <= 2'($urandom);
    vif.req_id <= 4'($urandom);
    vif.req_addr <= 40'({$urandom, $urandom});
  endfunction

  local function void sample_request();
    if (!(vif.req_valid && vif.req_ready))
      return;
    if (presenting == null) begin
      fail("the snoop port took a snoop that the bench did not present");
      return;
    end
    presenting.issue_cycle = cycle;
    scoreboard.snoop_issue(presenting);
    foreach (scoreboard.open_snoops[i]) begin
      if (scoreboard.open_snoops[i] != presenting && scoreboard.open_snoops[i].id == presenting.id)
        fail($sformatf("%s was issued while %s is outstanding with the same id",
                       presenting.describe(), scoreboard.open_snoops[i].describe()));
    end
    presenting = null;
  endfunction

  // Responses from different banks return in any order, so an id is taken
  // again only once its snoop is answered. The search starts after the last
  // id given, to use all sixteen.
  local function int free_id();
    bit held[16];
    logic [3:0] id;
    foreach (scoreboard.open_snoops[i])
      held[scoreboard.open_snoops[i].id] = 1;
    for (int step = 0; step < 16; step++) begin
      id = next_id + 4'(step);
      if (!held[id])
        return int'(id);
    end
    return -1;
  endfunction

  local function void drive_request();
    l2_snoop_txn next;
    int id;
    if (presenting != null)
      return;
    vif.req_valid <= 0;
    drive_idle_payload();
    if (pending.size() == 0 || $urandom_range(99) < gap_percent)
      return;
    next = pending[0];
    // hold back behind a fill's first beat waiting at the port
    if (scoreboard.fill_presented.exists(next.line()))
      return;

    // wait while all sixteen ids are outstanding
    id = free_id();
    if (id < 0)
      return;
    next_id = 4'(id + 1);
    next.id = 4'(id);

    void'(pending.pop_front());
    presenting = next;
    next.present_cycle = cycle;
    scoreboard.snoop_presented(next);
    vif.req_valid <= 1;
    vif.req_op <= next.op;
    vif.req_id <= next.id;
    vif.req_addr <= next.addr;
  endfunction

  local function void sample_response();
    if (last_stalled) begin
      if (!vif.rsp_valid)
        fail("snp_rsp_valid was withdrawn before the transfer");
      else if (vif.rsp_id !== last_id || vif.rsp_hit !== last_hit || vif.rsp_dirty !== last_dirty
               || vif.rsp_err !== last_err || vif.rsp_data !== last_data || vif.rsp_last !== last_last)
        fail("the snoop response payload changed before the transfer");
    end
    last_stalled = vif.rsp_valid && !vif.rsp_ready;
    last_id = vif.rsp_id;
    last_hit = vif.rsp_hit;
    last_dirty = vif.rsp_dirty;
    last_err = vif.rsp_err;
    last_data = vif.rsp_data;
    last_last = vif.rsp_last;
    if (!(vif.rsp_valid && vif.rsp_ready))
      return;
    scoreboard.transfers++;

    if (receiving == null) begin
      foreach (scoreboard.open_snoops[i]) begin
        if (scoreboard.open_snoops[i].id == vif.rsp_id) begin
          receiving = scoreboard.open_snoops[i];
          break;
        end
      end
      if (receiving == null) begin
        fail($sformatf("snoop response with id %0d that no open snoop has", vif.rsp_id));
        return;
      end
      receiving.hit = vif.rsp_hit;
      receiving.dirty = vif.rsp_dirty;
      receiving.err = vif.rsp_err;
      receiving.first_time = $realtime;
      rsp_count = 0;
    end
    else if (vif.rsp_id !== receiving.id || vif.rsp_hit !== receiving.hit
             || vif.rsp_dirty !== receiving.dirty || vif.rsp_err !== receiving.err)
      fail($sformatf("%s changed id or flags between beats", receiving.describe()));

    if (!receiving.dirty && vif.rsp_data != '0)
      fail($sformatf("%s carries non-zero data without dirty", receiving.describe()));
    if (rsp_count < BEATS)
      receiving.data[rsp_count*DATA_W +: DATA_W] = vif.rsp_data;
    rsp_count++;
    if (vif.rsp_last != (rsp_count == (receiving.dirty ? BEATS : 1))) begin
      fail($sformatf("%s has last on beat %0d", receiving.describe(), rsp_count - 1));
      if (!vif.rsp_last && rsp_count < BEATS)
        return;
    end
    if (!vif.rsp_last && rsp_count < BEATS)
      return;
    finish_response();
  endfunction

  local function void finish_response();
    l2_snoop_txn snoop;
    snoop = receiving;
    receiving = null;
    snoop.beats = rsp_count;
    snoop.done_time = $realtime;
    scoreboard.snoop_complete(snoop);
    snoop.done_cycle = cycle;
    scoreboard.memory.other_copy[snoop.line()] = 1;
    // the home node takes dirty data into memory before anyone writes again
    if (snoop.dirty) begin
      scoreboard.memory.write_line(snoop.line(), snoop.data);
      scoreboard.memory.snoop_delivered(snoop.line(), snoop.data);
    end
    if (snoop.invalidates() && snoop.write_after)
      scoreboard.external_write(snoop.line(), snoop.new_data);
    scoreboard.snoop_release(snoop);
    snoop.done = 1;
  endfunction
endclass
