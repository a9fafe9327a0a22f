// Culion-L2 shared encodings and sizes
package l2_pkg;

  // address split
  localparam int ADDR_W = 40;
  localparam int TAG_LSB = 15;
  localparam int TAG_W = 25;
  localparam int SET_LSB = 9;
  localparam int SET_W = 6;
  localparam int BANK_LSB = 6;
  localparam int BANK_W = 3;
  localparam int BEAT_LSB = 4;

  // organisation
  localparam int BANKS = 8;
  localparam int WAYS = 8;
  localparam int SETS = 64;
  localparam int BEATS = 4;
  localparam int DATA_W = 128;
  localparam int LINE_W = 512;
  localparam int PORTS = 4;
  localparam int TAG_WORD_W = 28;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // core operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_HINT = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // memory-side operations
  localparam logic [1:0] MEM_READ_SHARED = 2'd0;
  localparam logic [1:0] MEM_READ_UNIQUE = 2'd1;
  localparam logic [1:0] MEM_WRITE_BACK = 2'd2;

  // snoop operations
  localparam logic [1:0] SNP_SHARED = 2'd0;
  localparam logic [1:0] SNP_INVALID = 2'd1;

  // MESI state in the tag word
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // inbound link classes, top to bank
  localparam logic [1:0] IN_CORE = 2'd0;
  localparam logic [1:0] IN_SNOOP = 2'd1;
  localparam logic [1:0] IN_FILL = 2'd2;
  localparam logic [1:0] IN_STATUS = 2'd3;

  // inbound header {port[41:40], id[39:36], op[35:34], line[33:0]}
  localparam int HEADER_W = 42;

  // outbound link kinds, bank to top
  localparam logic [1:0] OUT_CORE_RSP = 2'd0;
  localparam logic [1:0] OUT_MEM_REQ = 2'd1;
  localparam logic [1:0] OUT_SNOOP_RSP = 2'd2;
  localparam logic [1:0] OUT_STATUS = 2'd3;

  // link flow control
  localparam int CORE_ENTRIES = 3;
  localparam int SNOOP_ENTRIES = 2;

  // outbound classes, slots at the top and credits of the bank
  localparam int OUT_CORE_CREDITS = 5;
  localparam int OUT_MEM_CREDITS = 2;
  localparam int OUT_SNOOP_CREDITS = 2;
  localparam int CLASS_CORE = 0;
  localparam int CLASS_MEM = 1;
  localparam int CLASS_SNOOP = 2;

  // line buffers; memory-side id is {bank, buffer}
  localparam int FILL_BUFFERS = 2;
  localparam int EVICT_BUFFERS = 2;
  localparam int MEM_ID_W = 5;

  // APB register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_DECAY_TICK = 12'h004;
  localparam logic [11:0] REG_DECAY_LIMIT = 12'h008;
  localparam logic [11:0] REG_WAKE_TIME = 12'h00c;
  localparam logic [11:0] REG_PARITY_INJECT = 12'h010;
  localparam logic [11:0] REG_CFG_STATUS = 12'h014;
  localparam logic [11:0] REG_WAKE_DEMAND = 12'h020;
  localparam logic [11:0] REG_WAKE_HINT = 12'h024;
  localparam logic [11:0] REG_BANK_STATUS = 12'h100;
  localparam logic [11:0] REG_BANK_PARITY = 12'h104;

  // configuration reset values
  localparam logic [15:0] RESET_DECAY_TICK = 16'd1024;
  localparam logic [3:0] RESET_DECAY_LIMIT = 4'd8;
  localparam logic [5:0] RESET_WAKE_TIME = 6'd8;

endpackage
