// One snoop and its response
class l2_snoop_txn;
  int serial;
  logic [1:0] op;
  logic [3:0] id;
  logic [39:0] addr;
  bit hit;
  bit dirty;
  bit err;
  line_data_t data;
  int beats;

  real issue_time;
  longint issue_cycle;
  longint done_cycle;
  real first_time;
  real done_time;
  bit presented;
  bit issued;
  bit done;
  bit dropped;
  bit write_after;
  line_data_t new_data;
  longint present_cycle;

  function new(logic [1:0] op, logic [39:0] addr);
    this.op = op;
    this.addr = addr;
  endfunction

  function line_t line();
    return addr[ADDR_W-1:BANK_LSB];
  endfunction

  function int bank();
    return int'(addr[BANK_LSB +: BANK_W]);
  endfunction

  function bit invalidates();
    return op != SNP_SHARED;
  endfunction

  function string describe();
    return $sformatf("snoop op %0d id %0d addr %010h (#%0d)", op, id, addr, serial);
  endfunction
endclass
