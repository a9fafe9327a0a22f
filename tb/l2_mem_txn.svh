// One memory-side request and the response the responder owes it
class l2_mem_txn;
  logic [1:0] op;
  logic [4:0] id;
  logic [39:0] addr;
  line_data_t data;
  int beats_in;

  real request_time;
  longint due_cycle;
  bit excl;
  bit err;
  line_data_t fill_data;
  int beats_out;
  longint present_cycle;
  longint first_cycle;
  longint received_cycle;
  longint done_cycle;
  int beat_gap;
  real first_time;
  real done_time;
  bit started;
  bit done;
  bit late;

  function line_t line();
    return addr[ADDR_W-1:BANK_LSB];
  endfunction

  function bit is_read();
    return op != MEM_WRITE_BACK;
  endfunction

  function int response_beats();
    return is_read() ? BEATS : 1;
  endfunction

  function string describe();
    string name;
    case (op)
      MEM_READ_SHARED: name = "READ_SHARED";
      MEM_READ_UNIQUE: name = "READ_UNIQUE";
      default: name = "WRITE_BACK";
    endcase
    return $sformatf("%s id %0d addr %010h", name, id, addr);
  endfunction
endclass
