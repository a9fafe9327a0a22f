// Driver and monitor of one core port
class l2_core_agent;
  int port;
  virtual l2_core_if vif;
  virtual l2_ctrl_if ctrl;
  l2_scoreboard scoreboard;

  // knobs
  int rsp_ready_percent;
  int gap_percent;
  int beat_gap_percent;
  int beat_gap_cycles;

  l2_core_txn pending[$];
  l2_core_txn sending;
  int send_beat;
  int gap_left;
  bit presenting;
  longint cycle;
  longint beats_received;
  longint beats_sent;
  longint req_stalls;

  // response being received
  bit rsp_active;
  logic [3:0] rsp_id;
  bit rsp_err;
  int rsp_count;
  line_data_t rsp_data;
  real rsp_first_time;
  longint rsp_first_cycle;
  longint rsp_cycles[BEATS];

  // last sampled response, for the hold rule
  bit last_stalled;
  logic [3:0] last_id;
  logic [127:0] last_data;
  logic last_last;
  logic last_err;

  function new(int port, virtual l2_core_if vif, virtual l2_ctrl_if ctrl, l2_scoreboard scoreboard);
    this.port = port;
    this.vif = vif;
    this.ctrl = ctrl;
    this.scoreboard = scoreboard;
    rsp_ready_percent = 100;
    gap_percent = 0;
    beat_gap_percent = 0;
  endfunction

  function void push(l2_core_txn txn);
    pending.push_back(txn);
  endfunction

  function bit busy();
    return pending.size() != 0 || sending != null;
  endfunction

  // A one-beat acknowledge carries nothing but its id, so a request starts
  // with an id that no open request of the port has, unless a test fixed
  // it. With all sixteen open the port waits.
  local function bit take_id(l2_core_txn txn);
    if (txn.id_fixed)
      return 1;
    for (int tries = 0; tries < 16; tries++) begin
      bit used;
      used = 0;
      foreach (scoreboard.open_core[i]) begin
        if (scoreboard.open_core[i].port == port && scoreboard.open_core[i].id == txn.id)
          used = 1;
      end
      if (!used)
        return 1;
      txn.id++;
    end
    return 0;
  endfunction

  // After rst_n falls, responses in flight are lost and a WRITE cut between
  // its beats is given up. A request not yet taken stays presented.
  function void abort();
    rsp_active = 0;
    last_stalled = 0;
    if (sending != null && send_beat > 0) begin
      sending.dropped = 1;
      sending.done = 1;
      sending = null;
      presenting = 0;
      vif.req_valid <= 0;
    end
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

  // the next cycle's request and rsp_ready
  function void drive();
    drive_request();
    vif.rsp_ready <= ($urandom_range(99) < rsp_ready_percent);
  endfunction

  local function void drive_idle_payload();
    vif.req_op <= 2'($urandom);
    vif.req_id <= 4'($urandom);
    vif.req_addr <= 40'({$urandom, $urandom});
    vif.req_data <= {$urandom, $urandom, $urandom, $urandom};
    vif.req_last <= 1'($urandom);
  endfunction

  local function void sample_request();
    if (vif.req_valid && !vif.req_ready)
      req_stalls++;
    if (!(vif.req_valid && vif.req_ready))
      return;
    if (sending == null || !presenting) begin
      fail($sformatf("core port %0d took a beat that the bench did not present", port));
      return;
    end
    presenting = 0;
    scoreboard.transfers++;
    beats_sent++;
    if (send_beat == 0) begin
      sending.issue_cycle = cycle;
      scoreboard.core_accept(sending);
    end
    send_beat++;
    gap_left = beat_gap_cycles;
    if (send_beat == sending.request_beats()) begin
      sending.last_cycle = cycle;
      if (sending.response_beats() == 0) begin
        sending.done = 1;
        sending.done_time = $realtime;
      end
      sending = null;
    end
  endfunction

  local function void drive_request();
    if (presenting)
      return;
    if (sending == null && pending.size() != 0 && $urandom_range(99) >= gap_percent) begin
      if (take_id(pending[0])) begin
        sending = pending.pop_front();
        send_beat = 0;
      end
    end
    if (sending != null && send_beat > 0 && gap_left > 0) begin
      gap_left--;
      vif.req_valid <= 0;
      drive_idle_payload();
      return;
    end
    if (sending == null || (send_beat > 0 && $urandom_range(99) < beat_gap_percent)) begin
      vif.req_valid <= 0;
      drive_idle_payload();
      return;
    end
    presenting = 1;
    vif.req_valid <= 1;
    vif.req_last <= (send_beat == sending.request_beats() - 1);
    vif.req_data <= (sending.op == OP_WRITE) ? sending.write_data[send_beat*DATA_W +: DATA_W]
                                             : {$urandom, $urandom, $urandom, $urandom};
    // op, id and addr count on the first beat only
    if (send_beat == 0) begin
      vif.req_op <= sending.op;
      vif.req_id <= sending.id;
      vif.req_addr <= sending.addr;
    end
    else begin
      vif.req_op <= 2'($urandom);
      vif.req_id <= 4'($urandom);
      vif.req_addr <= 40'({$urandom, $urandom});
    end
  endfunction

  local function void sample_response();
    bit stalled;
    if (last_stalled) begin
      if (!vif.rsp_valid)
        fail($sformatf("core port %0d withdrew rsp_valid before the transfer", port));
      else if (vif.rsp_id !== last_id || vif.rsp_data !== last_data || vif.rsp_last !== last_last
               || vif.rsp_err !== last_err)
        fail($sformatf("core port %0d changed its response payload before the transfer", port));
    end
    stalled = vif.rsp_valid && !vif.rsp_ready;
    last_stalled = stalled;
    last_id = vif.rsp_id;
    last_data = vif.rsp_data;
    last_last = vif.rsp_last;
    last_err = vif.rsp_err;
    if (!(vif.rsp_valid && vif.rsp_ready))
      return;
    beats_received++;
    scoreboard.transfers++;
    if (!rsp_active) begin
      rsp_active = 1;
      rsp_id = vif.rsp_id;
      rsp_err = vif.rsp_err;
      rsp_count = 0;
      rsp_first_time = $realtime;
      rsp_first_cycle = cycle;
    end
    else begin
      if (vif.rsp_id !== rsp_id)
        fail($sformatf("core port %0d interleaved response id %0d into response id %0d",
                       port, vif.rsp_id, rsp_id));
      if (vif.rsp_err !== rsp_err)
        fail($sformatf("core port %0d changed rsp_err inside response id %0d", port, rsp_id));
    end
    if (rsp_count < BEATS) begin
      rsp_data[rsp_count*DATA_W +: DATA_W] = vif.rsp_data;
      rsp_cycles[rsp_count] = cycle;
    end
    rsp_count++;
    if (vif.rsp_last)
      finish_response();
    else if (rsp_count >= BEATS) begin
      fail($sformatf("core port %0d response id %0d has no last on its fourth beat", port, rsp_id));
      rsp_active = 0;
    end
  endfunction

  local function void finish_response();
    l2_core_txn match;
    logic [1:0] wanted;
    rsp_active = 0;
    if (rsp_count != 1 && rsp_count != BEATS) begin
      fail($sformatf("core port %0d response id %0d has %0d beats", port, rsp_id, rsp_count));
      return;
    end
    wanted = (rsp_count == 1) ? OP_WRITE : OP_READ;
    match = null;
    // The oldest open request with this id and kind, unless a later one
    // fits the data better: the cache does not compare ids.
    foreach (scoreboard.open_core[i]) begin
      l2_core_txn candidate;
      candidate = scoreboard.open_core[i];
      if (candidate.port != port || candidate.id != rsp_id || candidate.op != wanted)
        continue;
      if (match == null)
        match = candidate;
      if (wanted == OP_READ && scoreboard.read_fits(candidate, rsp_data, rsp_first_time)) begin
        match = candidate;
        break;
      end
      if (wanted == OP_WRITE)
        break;
    end
    if (match == null) begin
      fail($sformatf("core port %0d sent a %0d-beat response with id %0d that no open request has",
                     port, rsp_count, rsp_id));
      return;
    end
    if (wanted == OP_WRITE && rsp_data[DATA_W-1:0] != '0)
      fail($sformatf("%s acknowledge carries non-zero data", match.describe()));
    if (wanted == OP_READ)
      match.read_data = rsp_data;
    match.err = rsp_err;
    match.first_time = rsp_first_time;
    match.first_cycle = rsp_first_cycle;
    match.beat_cycle = rsp_cycles;
    match.done_time = $realtime;
    scoreboard.core_complete(match);
    match.done = 1;
  endfunction
endclass
