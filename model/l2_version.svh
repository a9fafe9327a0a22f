// One value written to a line, with the window in which it took effect
class l2_version;
  line_data_t data;
  real issue;
  real ack;
  bit acked;
  int port;

  function new(line_data_t data, real issue, int port);
    this.data = data;
    this.issue = issue;
    this.port = port;
    acked = 0;
    ack = 0.0;
  endfunction

  function void complete(real t);
    acked = 1;
    ack = t;
  endfunction

  // True when this value was certainly replaced by the later one, because it
  // was acknowledged before the later one was issued or both came from one
  // core port, which keeps its order to a line.
  function bit precedes(l2_version later);
    if (later == this)
      return 0;
    if (acked && ack <= later.issue)
      return 1;
    if (port >= 0 && port == later.port && issue < later.issue)
      return 1;
    return 0;
  endfunction
endclass
