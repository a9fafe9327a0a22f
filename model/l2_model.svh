// Lines of the whole address space, their first values and the snoop table
class l2_model;
  int unsigned salt;
  l2_line lines[line_t];
  line_t set_lines[int][$];

  function new(int unsigned salt);
    this.salt = salt;
  endfunction

  // Memory contents before anything is written: a hash of the line address,
  // so that every line and beat differs.
  function line_data_t initial_value(line_t line);
    line_data_t value;
    for (int word = 0; word < LINE_W / 32; word++) begin
      logic [31:0] x;
      x = line[31:0] ^ {line[33:32], 30'd0} ^ (salt * 32'h9e3779b9) ^ (word * 32'h85ebca6b);
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      value[word*32 +: 32] = x;
    end
    return value;
  endfunction

  function l2_line get(line_t line, line_data_t memory_value);
    if (!lines.exists(line)) begin
      lines[line] = new(line, memory_value);
      set_lines[lines[line].set_key()].push_back(line);
    end
    return lines[line];
  endfunction

  function bit known(line_t line);
    return lines.exists(line);
  endfunction

  // lines of one set that may hold a way: valid or of unknown state
  function int occupants(int key, line_t except);
    line_t members[$];
    int count;
    count = 0;
    if (!set_lines.exists(key))
      return 0;
    members = set_lines[key];
    foreach (members[i]) begin
      if (members[i] == except)
        continue;
      if (!lines[members[i]].state_known || lines[members[i]].state != MESI_I)
        count++;
    end
    return count;
  endfunction

  function void forget_set(int key, line_t except);
    line_t members[$];
    if (!set_lines.exists(key))
      return;
    members = set_lines[key];
    foreach (members[i]) begin
      if (members[i] != except)
        lines[members[i]].state_known = 0;
    end
  endfunction

  // Outcome of a snoop on a line in a given state. Ops 2 and 3 act as
  // SNP_INVALID.
  static function void snoop_outcome(logic [1:0] state, logic [1:0] op, output bit hit,
                                     output bit dirty, output int beats, output logic [1:0] next);
    hit = (state != MESI_I);
    dirty = (state == MESI_M);
    beats = dirty ? BEATS : 1;
    if (op != SNP_SHARED || state == MESI_I)
      next = MESI_I;
    else
      next = MESI_S;
  endfunction

  // A line in an eviction buffer, its victim read done, is answered from
  // the buffer whatever the op, and the WRITE_BACK still follows. That
  // answer hands the line over, so later snoops miss until the acknowledge.
  static function void buffer_snoop_outcome(logic [1:0] op, bit handed_over, output bit hit,
                                            output bit dirty, output int beats, output logic [1:0] next);
    hit = !handed_over;
    dirty = !handed_over;
    beats = handed_over ? 1 : BEATS;
    next = MESI_I;
  endfunction

  static function string state_name(logic [1:0] state);
    case (state)
      MESI_I: return "I";
      MESI_S: return "S";
      MESI_E: return "E";
      default: return "M";
    endcase
  endfunction
endclass
