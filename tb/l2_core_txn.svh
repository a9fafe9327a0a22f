// One core request and its response
class l2_core_txn;
  int serial;
  int port;
  logic [1:0] op;
  logic [3:0] id;
  bit id_fixed;
  logic [39:0] addr;
  line_data_t write_data;
  line_data_t read_data;
  bit err;

  real issue_time;
  real first_time;
  real done_time;
  longint issue_cycle;
  longint last_cycle;
  longint first_cycle;
  longint beat_cycle[BEATS];

  bit accepted;
  bit done;
  bit dropped;
  bit expect_hit;
  bit expect_miss;
  bit fetch_seen;
  l2_version version;

  function new(int port, logic [1:0] op, logic [39:0] addr, line_data_t write_data);
    this.port = port;
    this.op = op;
    this.addr = addr;
    this.write_data = write_data;
  endfunction

  function line_t line();
    return addr[ADDR_W-1:BANK_LSB];
  endfunction

  function int bank();
    return int'(addr[BANK_LSB +: BANK_W]);
  endfunction

  function int request_beats();
    return (op == OP_WRITE) ? BEATS : 1;
  endfunction

  function int response_beats();
    case (op)
      OP_READ: return BEATS;
      OP_WRITE: return 1;
      default: return 0;
    endcase
  endfunction

  function int latency();
    return int'(first_cycle - issue_cycle);
  endfunction

  function string op_name();
    case (op)
      OP_READ: return "READ";
      OP_WRITE: return "WRITE";
      OP_HINT: return "HINT";
      default: return "RESERVED";
    endcase
  endfunction

  function string describe();
    return $sformatf("port %0d %s id %0d addr %010h (#%0d)", port, op_name(), id, addr, serial);
  endfunction
endclass
