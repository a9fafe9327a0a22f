// Memory-side responder with the backing memory image
class l2_mem_agent;
  virtual l2_mem_if vif;
  virtual l2_ctrl_if ctrl;
  l2_scoreboard scoreboard;
  l2_model model;

  line_data_t image[line_t];

  // knobs
  int ready_percent;
  int latency_min;
  int latency_max;
  int writeback_latency_min;
  int writeback_latency_max;
  int excl_mode;              // 0 never, 1 always, 2 random
  int beat_gap_percent;
  bit interleave;
  bit hold_fills;
  bit coherence_point;        // mem_req_ready low while a snoop is unanswered
  bit hold_writebacks;        // take reads, leave a WRITE_BACK waiting at the port
  int line_latency[line_t];
  int line_excl[line_t];
  bit line_err[line_t];
  int line_beat_gap[line_t];

  // The next fill of the line sends beats 1 to 3 only once this many snoops
  // of the line, sent after its beat 0, have been answered.
  int line_snoop_hold[line_t];

  // lines of which the other agent holds a copy, after a snoop
  bit other_copy[line_t];

  // A dirty snoop answer already gave memory the line. A WRITE_BACK of the
  // line that arrives after it, and before the next fill of the line, is
  // acknowledged and its data dropped.
  line_data_t delivered[line_t];
  int dropped_writebacks;

  l2_mem_txn live[32];
  l2_mem_txn presented;
  l2_mem_txn active;
  l2_mem_txn writebacks_seen[$];
  l2_mem_txn fills_seen[$];
  longint cycle;
  longint held_cycles;
  longint blocked_cycles;

  // last sampled request, for the hold rule
  bit last_stalled;
  logic [1:0] last_op;
  logic [4:0] last_id;
  logic [39:0] last_addr;
  logic [127:0] last_data;
  logic last_last;

  function new(virtual l2_mem_if vif, virtual l2_ctrl_if ctrl, l2_scoreboard scoreboard, l2_model model);
    this.vif = vif;
    this.ctrl = ctrl;
    this.scoreboard = scoreboard;
    this.model = model;
    ready_percent = 100;
    latency_min = 10;
    latency_max = 10;
    writeback_latency_min = 4;
    writeback_latency_max = 4;
    excl_mode = 2;
    beat_gap_percent = 0;
    interleave = 0;
    hold_fills = 0;
    coherence_point = 0;
    hold_writebacks = 0;
  endfunction

  function line_data_t read_line(line_t line);
    if (image.exists(line))
      return image[line];
    return model.initial_value(line);
  endfunction

  function void write_line(line_t line, line_data_t data);
    image[line] = data;
  endfunction

  function void snoop_delivered(line_t line, line_data_t data);
    delivered[line] = data;
  endfunction

  // memory grants E only when no other copy is left
  function bit grant_excl(l2_mem_txn request);
    line_t line;
    bit excl;
    line = request.line();
    if (request.op == MEM_READ_UNIQUE)
      excl = 1;
    else if (line_excl.exists(line))
      excl = line_excl[line][0];
    else if (other_copy.exists(line))
      excl = 0;
    else if (excl_mode == 2)
      excl = 1'($urandom);
    else
      excl = excl_mode[0];
    if (excl)
      other_copy.delete(line);
    return excl;
  endfunction

  function bit idle();
    foreach (live[i]) begin
      if (live[i] != null)
        return 0;
    end
    return 1;
  endfunction

  function void report_waiting();
    if (vif.req_valid && !vif.req_ready)
      $display("memory side: a request with op %0d id %0d addr %010h waits at the port, %0d snoops unanswered",
               vif.req_op, vif.req_id, vif.req_addr, scoreboard.snoops_unanswered());
  endfunction

  // The memory side resets with rst_n and answers nothing from before it.
  function void abort();
    foreach (live[i])
      live[i] = null;
    if (presented != null && presented.is_read() && presented.beats_out == 0)
      scoreboard.fill_presented.delete(presented.line());
    presented = null;
    active = null;
    last_stalled = 0;
    delivered.delete();
    vif.rsp_valid <= 0;
  endfunction

  function void drive_reset_values();
    vif.req_ready <= 0;
    vif.rsp_valid <= 0;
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

  // the next cycle's response beat and req_ready
  function void drive();
    bit ready;
    if (ctrl.rst_n)
      drive_response();
    ready = ($urandom_range(99) < ready_percent);
    if (coherence_point && scoreboard.snoops_unanswered() > 0)
      ready = 0;
    // With WRITE_BACKs held, ready follows the request at the port. A read
    // is taken a cycle after it appears, and a WRITE_BACK stays there.
    if (hold_writebacks)
      ready = vif.req_valid && vif.req_op != MEM_WRITE_BACK;
    vif.req_ready <= ready;
  endfunction

  local function void drive_idle_payload();
    vif.rsp_id <= 5'($urandom);
    vif.rsp_data <= {$urandom, $urandom, $urandom, $urandom};
    vif.rsp_last <= 1'($urandom);
    vif.rsp_excl <= 1'($urandom);
    vif.rsp_err <= 1'($urandom);
  endfunction

  local function int pick(int low, int high);
    if (high <= low)
      return low;
    return int'($urandom_range(high, low));
  endfunction

  local function void sample_request();
    l2_mem_txn request;
    int buffer;
    if (last_stalled) begin
      if (!vif.req_valid)
        fail("mem_req_valid was withdrawn before the transfer");
      else if (vif.req_op !== last_op || vif.req_id !== last_id || vif.req_addr !== last_addr
               || vif.req_data !== last_data || vif.req_last !== last_last)
        fail("the memory-side request payload changed before the transfer");
    end
    last_stalled = vif.req_valid && !vif.req_ready;
    if (vif.req_valid && vif.req_op == MEM_WRITE_BACK)
      scoreboard.writeback_offered(vif.req_addr[ADDR_W-1:BANK_LSB]);
    if (last_stalled)
      held_cycles++;
    if (last_stalled && scoreboard.snoops_unanswered() > 0)
      blocked_cycles++;
    last_op = vif.req_op;
    last_id = vif.req_id;
    last_addr = vif.req_addr;
    last_data = vif.req_data;
    last_last = vif.req_last;
    if (!(vif.req_valid && vif.req_ready))
      return;
    scoreboard.transfers++;

    // id and address rules
    buffer = int'(vif.req_id[1:0]);
    if (vif.req_op == 2'd3)
      fail($sformatf("memory-side request with op 3, id %0d", vif.req_id));
    if (vif.req_addr[BANK_LSB-1:0] != '0)
      fail($sformatf("memory-side address %010h is not line aligned", vif.req_addr));
    if (vif.req_id[4:2] != vif.req_addr[BANK_LSB +: BANK_W])
      fail($sformatf("memory-side id %0d does not name the bank of address %010h", vif.req_id, vif.req_addr));
    if (vif.req_op != MEM_WRITE_BACK && buffer >= FILL_BUFFERS)
      fail($sformatf("read with id %0d uses an eviction buffer", vif.req_id));
    if (vif.req_op == MEM_WRITE_BACK && buffer < FILL_BUFFERS)
      fail($sformatf("write-back with id %0d uses a fill buffer", vif.req_id));

    request = live[vif.req_id];
    if (request != null && (request.is_read() || request.beats_in == BEATS)) begin
      fail($sformatf("memory-side id %0d reused before its response ended (%s)", vif.req_id, request.describe()));
      return;
    end
    if (request == null) begin
      request = new();
      request.op = vif.req_op;
      request.id = vif.req_id;
      request.addr = vif.req_addr;
      request.request_time = $realtime;
      live[vif.req_id] = request;
    end
    else if (vif.req_op != request.op || vif.req_addr != request.addr)
      fail($sformatf("write-back id %0d changed op or address between beats", vif.req_id));

    if (request.is_read()) begin
      if (!vif.req_last)
        fail($sformatf("%s has no last on its only beat", request.describe()));
      if (vif.req_data != '0)
        fail($sformatf("%s carries non-zero data", request.describe()));
      if (line_latency.exists(request.line()))
        request.due_cycle = cycle + longint'(line_latency[request.line()]);
      else
        request.due_cycle = cycle + longint'(pick(latency_min, latency_max));
      fills_seen.push_back(request);
      scoreboard.mem_read(request);
      return;
    end

    request.data[request.beats_in*DATA_W +: DATA_W] = vif.req_data;
    request.beats_in++;
    if (vif.req_last != (request.beats_in == BEATS))
      fail($sformatf("%s has last on beat %0d", request.describe(), request.beats_in - 1));
    if (request.beats_in == BEATS) begin
      request.due_cycle = cycle + longint'(pick(writeback_latency_min, writeback_latency_max));
      request.late = delivered.exists(request.line());
      scoreboard.writeback(request);
      request.received_cycle = cycle;
      if (request.late)
        drop_writeback(request);
      else
        write_line(request.line(), request.data);
      writebacks_seen.push_back(request);
    end
  endfunction

  // The snoop answer took the line out of the eviction buffer, so the
  // WRITE_BACK must carry the same data, which memory already has.
  local function void drop_writeback(l2_mem_txn request);
    dropped_writebacks++;
    if (request.data !== delivered[request.line()])
      fail($sformatf("%s after a dirty snoop answer carries other data\n  got  %h\n  want %h",
                     request.describe(), request.data, delivered[request.line()]));
    $display("%s arrived after a dirty snoop answer, its data dropped", request.describe());
  endfunction

  local function void sample_response();
    if (presented == null || !(vif.rsp_valid && vif.rsp_ready))
      return;
    scoreboard.transfers++;
    if (presented.beats_out == 0) begin
      presented.started = 1;
      if (presented.is_read()) begin
        presented.first_cycle = cycle;
        scoreboard.fill_first(presented);
      end
    end
    presented.beats_out++;
    if (presented.beats_out == presented.response_beats()) begin
      presented.done = 1;
      presented.done_time = $realtime;
      presented.done_cycle = cycle;
      live[presented.id] = null;
      if (presented.is_read()) begin
        line_snoop_hold.delete(presented.line());
        scoreboard.fill_done(presented);
      end
      else
        scoreboard.writeback_ack(presented);
      if (active == presented)
        active = null;
    end
    else
      active = presented;
    presented = null;
  endfunction

  local function bit eligible(l2_mem_txn request);
    if (request == null || request.done)
      return 0;
    if (!request.is_read() && request.beats_in != BEATS)
      return 0;
    if (cycle < request.due_cycle)
      return 0;
    if (request.is_read() && request.beats_out == 0) begin
      // a snoop to the line sent before the first beat is ordered first
      if (hold_fills)
        return 0;
      if (scoreboard.snoop_busy.exists(request.line()) && scoreboard.snoop_busy[request.line()] > 0)
        return 0;
    end
    if (request.is_read() && request.beats_out > 0 && line_snoop_hold.exists(request.line())
        && scoreboard.fill_snoops_answered(request.line()) < line_snoop_hold[request.line()])
      return 0;
    return 1;
  endfunction

  local function void drive_response();
    l2_mem_txn choices[$];
    l2_mem_txn next;
    if (presented != null)
      return;
    if (active != null && !interleave) begin
      if (eligible(active))
        choices.push_back(active);
    end
    else begin
      foreach (live[i]) begin
        if (eligible(live[i]))
          choices.push_back(live[i]);
      end
    end
    if (choices.size() == 0) begin
      vif.rsp_valid <= 0;
      drive_idle_payload();
      return;
    end
    next = choices[$urandom_range(choices.size() - 1)];
    if (next.beats_out > 0) begin
      if (line_beat_gap.exists(next.line())
          && cycle < next.due_cycle + longint'(next.beats_out) * (longint'(line_beat_gap[next.line()]) + 1)) begin
        vif.rsp_valid <= 0;
        drive_idle_payload();
        return;
      end
      if ($urandom_range(99) < beat_gap_percent) begin
        vif.rsp_valid <= 0;
        drive_idle_payload();
        return;
      end
    end
    if (next.beats_out == 0 && next.is_read()) begin
      next.fill_data = read_line(next.line());
      next.excl = grant_excl(next);
      next.present_cycle = cycle;
      next.err = line_err.exists(next.line()) ? line_err[next.line()] : 0;
      line_err.delete(next.line());
      scoreboard.fill_presented[next.line()] = 1;
      delivered.delete(next.line());
      next.due_cycle = cycle;
    end
    presented = next;
    vif.rsp_valid <= 1;
    vif.rsp_id <= next.id;
    vif.rsp_last <= (next.beats_out == next.response_beats() - 1);
    if (next.is_read())
      vif.rsp_data <= next.fill_data[next.beats_out*DATA_W +: DATA_W];
    else
      vif.rsp_data <= {$urandom, $urandom, $urandom, $urandom};
    // excl and err count on the first beat only
    if (next.beats_out == 0) begin
      vif.rsp_excl <= next.excl;
      vif.rsp_err <= next.err;
    end
    else begin
      vif.rsp_excl <= 1'($urandom);
      vif.rsp_err <= 1'($urandom);
    end
  endfunction
endclass
