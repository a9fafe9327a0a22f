// Sustained READ hits, then WRITE hits, from all four ports, one bank each
class l2_test_workload extends l2_env;
  logic [39:0] lines[PORTS][$];
  bit streaming;

  task stream(int port, logic [1:0] op);
    int next;
    next = 0;
    while (streaming) begin
      if (core[port].pending.size() < 2 && open_on_port(port) < 12) begin
        void'(send(port, op, lines[port][next], (op == OP_WRITE) ? random_line() : '0));
        next = (next + 1) % lines[port].size();
      end
      @(posedge ctrl.clk);
    end
  endtask

  // Four ports stream WRITE hits to lines in M, each port to its own bank.
  // A WRITE carries four request beats and gets one acknowledge, so the
  // rate is counted in request beats, against the same bound of one beat
  // per port per cycle.
  task write_stream();
    longint first_beats[PORTS];
    longint first_stalls[PORTS];
    longint first_cycle;
    longint window;
    real total;

    foreach (lines[p]) begin
      for (int n = 0; n < lines[p].size(); n++)
        void'(send(p, OP_WRITE, lines[p][n], random_line()));
    end
    wait_quiet();
    cycles(20);

    streaming = 1;
    foreach (core[p]) begin
      automatic int port = p;
      fork
        stream(port, OP_WRITE);
      join_none
    end
    cycles(200);
    #(period * 0.2);
    foreach (core[p]) begin
      first_beats[p] = core[p].beats_sent;
      first_stalls[p] = core[p].req_stalls;
    end
    first_cycle = core[0].cycle;
    cycles(2000);
    #(period * 0.2);
    window = core[0].cycle - first_cycle;
    total = 0.0;
    foreach (core[p]) begin
      longint beats;
      beats = core[p].beats_sent - first_beats[p];
      total += beats;
      $display("port %0d: %0d WRITE data beats in %0d cycles, %0d cycles with req_ready low", p, beats, window,
               core[p].req_stalls - first_stalls[p]);
      if (beats < window)
        fail($sformatf("port %0d carried %0d WRITE hit beats in %0d cycles, below one a cycle", p, beats, window));
    end
    streaming = 0;
    $display("FIGURE write_beats_per_port_cycle %0.2f", total / (PORTS * window));
    wait_quiet();
  endtask

  task body();
    int bank_of_port[PORTS] = '{1, 3, 4, 6};
    longint first_beats[PORTS];
    longint first_cycle;
    longint window;
    real start_ns;
    real end_ns;
    real total;
    real figure;

    // 48 lines a port, one a set of its bank
    memory.latency_min = 6;
    memory.latency_max = 12;
    foreach (bank_of_port[p]) begin
      for (int n = 0; n < 48; n++)
        lines[p].push_back(addr_of(bank_of_port[p], n % SETS, 16 + n / SETS + 2 * p));
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < lines[p].size(); n++)
        void'(send(p, OP_READ, lines[p][n]));
    end
    wait_quiet();
    cycles(20);

    // stream, then measure a window well inside it
    streaming = 1;
    foreach (core[p]) begin
      automatic int port = p;
      fork
        stream(port, OP_READ);
      join_none
    end
    cycles(200);
    #(period * 0.2);
    foreach (core[p])
      first_beats[p] = core[p].beats_received;
    first_cycle = core[0].cycle;
    start_ns = $realtime;
    cycles(2000);
    #(period * 0.2);
    window = core[0].cycle - first_cycle;
    end_ns = $realtime;
    total = 0.0;
    foreach (core[p]) begin
      longint beats;
      beats = core[p].beats_received - first_beats[p];
      total += beats;
      $display("port %0d: %0d response beats in %0d cycles", p, beats, window);
      if (beats < window)
        fail($sformatf("port %0d carried %0d beats in %0d cycles, below one a cycle", p, beats, window));
    end
    streaming = 0;
    figure = total / (PORTS * window);
    $display("FIGURE beats_per_port_cycle %0.2f", figure);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    wait_quiet();

    write_stream();
    $display("FIGURE cycles %0d", core[0].cycle);
  endtask
endclass
