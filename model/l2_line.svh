// Coherent history and MESI expectation of one line
class l2_line;
  line_t line;
  l2_version versions[$];
  bit state_known;
  logic [1:0] state;

  function new(line_t line, line_data_t value);
    this.line = line;
    restart(value, -1.0);
  endfunction

  function int bank();
    return int'(line[BANK_W-1:0]);
  endfunction

  function int set_key();
    return int'(line[SET_W+BANK_W-1:0]);
  endfunction

  // history starts again from one settled value
  function void restart(line_data_t value, real t);
    l2_version first;
    first = new(value, t, -1);
    first.complete(t);
    versions.delete();
    versions.push_back(first);
    state_known = 1;
    state = MESI_I;
  endfunction

  function l2_version add_write(line_data_t data, real t, int port);
    l2_version written;
    written = new(data, t, port);
    versions.push_back(written);
    return written;
  endfunction

  function l2_version add_settled(line_data_t data, real t);
    l2_version written;
    written = new(data, t, -1);
    written.complete(t);
    versions.push_back(written);
    return written;
  endfunction

  local function bit is_barrier(l2_version candidate, real t_issue, int port);
    if (candidate.acked && candidate.ack <= t_issue)
      return 1;
    if (port >= 0 && candidate.port == port && candidate.issue < t_issue)
      return 1;
    return 0;
  endfunction

  // A reader issued at t_issue whose data left at t_end may see any value
  // issued by t_end that no barrier write has certainly replaced.
  function bit allowed(line_data_t data, real t_issue, real t_end, int port);
    foreach (versions[i]) begin
      bit stale;
      if (versions[i].data !== data)
        continue;
      if (versions[i].issue > t_end)
        continue;
      stale = 0;
      foreach (versions[j]) begin
        if (is_barrier(versions[j], t_issue, port) && versions[i].precedes(versions[j]))
          stale = 1;
      end
      if (!stale)
        return 1;
    end
    return 0;
  endfunction

  // the values a reader issued now with no port order may see
  function void candidates(real t, ref line_data_t values[$]);
    values.delete();
    foreach (versions[i]) begin
      if (allowed(versions[i].data, t, t, -1))
        values.push_back(versions[i].data);
    end
  endfunction

  function bit settled_value(real t, output line_data_t value);
    line_data_t values[$];
    candidates(t, values);
    value = versions[$].data;
    foreach (values[i]) begin
      if (values[i] !== values[0])
        return 0;
    end
    if (values.size() == 0)
      return 0;
    value = values[0];
    return 1;
  endfunction

  // drop values that no reader issued after the horizon can still see
  function void prune(real horizon);
    l2_version kept[$];
    foreach (versions[i]) begin
      bit replaced;
      replaced = 0;
      foreach (versions[j]) begin
        if (versions[j].acked && versions[j].ack <= horizon && versions[i].precedes(versions[j]))
          replaced = 1;
      end
      if (!replaced)
        kept.push_back(versions[i]);
    end
    versions = kept;
  endfunction
endclass
