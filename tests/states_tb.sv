// Gate-level runs of the bank and the top from all-ones and random states
`timescale 1ns/1ps

package states_pkg;

  import l2_pkg::*;

  // start state, from +state=ones|random and +seed=N
  function automatic void start(output bit ones, output int unsigned seed);
    string state;
    if (!$value$plusargs("state=%s", state) || !(state inside {"ones", "random"}))
      $fatal(1, "STATES FAIL: the bench needs +state=ones or +state=random");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ones = (state == "ones");
  endfunction

  // macros given their start state, and the tag check after the clear
  int tag_macros;
  int data_macros;
  int tag_words;
  int bad_tag_words;
  event check_tags;

  // memory side: one pattern a line beat, and the bench's own write data
  function automatic logic [DATA_W-1:0] memory_beat(logic [33:0] line, int beat);
    return {32'(beat), 30'd0, line, 32'hfeed_f00d};
  endfunction

  function automatic logic [DATA_W-1:0] write_beat(logic [33:0] line, int beat);
    return {32'(beat), 30'h2bad_c0de, line, 32'hd00d_0000};
  endfunction

  function automatic logic [ADDR_W-1:0] address(logic [TAG_W-1:0] tag, int set, int bank);
    return {tag, 6'(set), 3'(bank), 6'd0};
  endfunction

endpackage

// Start state of one SRAM macro, its words and its output register. The
// seed is mixed with a hash (FNV-1a) of the instance name, so that no two
// macros start alike.
module states_macro #(
  parameter int WIDTH = 28,
  parameter int WORDS = 64,
  parameter bit TAGS = 1
) (
  ref logic [WIDTH-1:0] mem [WORDS],
  ref logic [WIDTH-1:0] rd_out
);

  import l2_pkg::*;

  function automatic int unsigned name_hash(string name);
    int unsigned hash = 32'd2166136261;
    foreach (name[i])
      hash = (hash ^ name[i]) * 32'd16777619;
    return hash;
  endfunction

  function automatic logic [WIDTH-1:0] draw();
    return WIDTH'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  initial begin
    bit ones;
    int unsigned seed;
    states_pkg::start(ones, seed);
    process::self().srandom(seed ^ name_hash($sformatf("%m")));
    for (int word = 0; word < WORDS; word++)
      mem[word] = ones ? '1 : draw();
    rd_out = ones ? '1 : draw();
    if (TAGS)
      states_pkg::tag_macros++;
    else
      states_pkg::data_macros++;
  end

  // every word I with even parity
  always @(states_pkg::check_tags) begin
    if (TAGS) begin
      for (int word = 0; word < WORDS; word++) begin
        states_pkg::tag_words++;
        if (mem[word][TAG_W +: 2] !== MESI_I || ^mem[word] !== 1'b0) begin
          states_pkg::bad_tag_words++;
          if (states_pkg::bad_tag_words <= 5)
            $display("STATES tag word %m set %0d = %h after the clear", word, mem[word]);
        end
      end
    end
  end

endmodule

bind fakeram7_64x28 states_macro #(.WIDTH(l2_pkg::TAG_WORD_W), .WORDS(l2_pkg::SETS), .TAGS(1))
  u_start (.mem(mem), .rd_out(rd_out));
bind fakeram_256x128 states_macro #(.WIDTH(l2_pkg::DATA_W), .WORDS(l2_pkg::SETS * l2_pkg::BEATS), .TAGS(0))
  u_start (.mem(mem), .rd_out(rd_out));

module states_bank_tb;

  import l2_pkg::*;
  import states_pkg::*;

  localparam int INIT_CYCLES = 65;
  localparam int WAIT_CYCLES = 2000;

  logic clk = 0;
  logic rst_n = 0;
  logic [7:0] scan_out;

  logic in_valid = 0;
  logic [1:0] in_class = '0;
  logic in_last = 0;
  logic [3:0] in_info = '0;
  logic [41:0] in_header = '0;
  logic [127:0] in_data = '0;
  logic [1:0] in_credit;

  logic out_valid;
  logic [1:0] out_kind;
  logic out_last;
  logic [1:0] out_port;
  logic [3:0] out_id;
  logic [2:0] out_flags;
  logic [127:0] out_data;
  logic [2:0] credit_back = '0;

  logic wake_req;
  logic wake_class;
  logic grant = 0;
  logic init_done;

  always #0.5 clk = ~clk;

  // reset configuration, sleep off
  l2_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_class(in_class),
    .in_last(in_last),
    .in_info(in_info),
    .in_header(in_header),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_last(out_last),
    .out_port(out_port),
    .out_id(out_id),
    .out_flags(out_flags),
    .out_data(out_data),
    .out_credit(credit_back),
    .wake_req(wake_req),
    .wake_class(wake_class),
    .wake_grant(grant),
    .cfg_sleep_en(1'b0),
    .cfg_tick_interval(RESET_DECAY_TICK),
    .cfg_decay_limit(RESET_DECAY_LIMIT),
    .cfg_wake_time(RESET_WAKE_TIME),
    .cfg_inject(1'b0),
    .init_done(init_done)
  );

  bit ones;
  int unsigned seed;
  string name;
  int cycle = 0;
  int failures = 0;
  bit checking = 0;
  bit cleared = 0;

  always @(posedge clk)
    cycle++;

  function automatic void fail(string text);
    failures++;
    $display("STATES FAIL %s at cycle %0d: %s", name, cycle, text);
  endfunction

  // nothing leaves the bank until its clear is done, and nothing is unknown
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({out_valid, in_credit, init_done}))
        fail($sformatf("unknown out_valid %b, in_credit %b or init_done %b", out_valid, in_credit, init_done));
      if (!cleared && (out_valid !== 1'b0 || in_credit !== 2'b00))
        fail($sformatf("out_valid %b or in_credit %b before init_done", out_valid, in_credit));
      if (out_valid === 1'b1 && $isunknown({out_kind, out_last, out_port, out_id, out_flags, out_data}))
        fail("unknown outbound beat");
    end
  end

  // credits and grants returned a cycle later
  always @(posedge clk) begin
    credit_back[0] <= out_valid === 1'b1 && (out_kind == OUT_CORE_RSP || out_kind == OUT_STATUS);
    credit_back[1] <= out_valid === 1'b1 && out_kind == OUT_MEM_REQ;
    credit_back[2] <= out_valid === 1'b1 && out_kind == OUT_SNOOP_RSP;
    grant <= wake_req === 1'b1;
  end

  // inbound link, one message at a time
  int core_credits = CORE_ENTRIES;
  int snoop_credits = SNOOP_ENTRIES;
  semaphore link = new(1);

  always @(posedge clk) begin
    if (cleared && in_credit[0] === 1'b1)
      core_credits++;
    if (cleared && in_credit[1] === 1'b1)
      snoop_credits++;
  end

  task automatic send(logic [1:0] kind, logic [41:0] header, logic [3:0] info, logic [127:0] beats [$]);
    link.get();
    foreach (beats[beat]) begin
      @(negedge clk);
      in_valid = 1;
      in_class = kind;
      in_header = (beat == 0) ? header : '0;
      in_info = info;
      in_data = beats[beat];
      in_last = (beat == beats.size() - 1);
    end
    @(negedge clk);
    in_valid = 0;
    in_last = 0;
    in_header = '0;
    in_info = '0;
    in_data = '0;
    link.put();
  endtask

  // outbound messages, gathered beat by beat
  typedef struct {
    logic [1:0] kind;
    logic [1:0] port;
    logic [3:0] id;
    logic [2:0] flags;
    logic [127:0] beats [$];
  } message_t;

  message_t gathering [4];
  message_t core_done [$];
  message_t memory_done [$];
  message_t snoop_done [$];
  message_t status_done [$];

  always @(posedge clk) begin
    if (cleared && out_valid === 1'b1) begin
      if (gathering[out_kind].beats.size() == 0) begin
        gathering[out_kind].kind = out_kind;
        gathering[out_kind].port = out_port;
        gathering[out_kind].id = out_id;
        gathering[out_kind].flags = out_flags;
      end
      gathering[out_kind].flags |= out_flags;
      gathering[out_kind].beats.push_back(out_data);
      if (out_last === 1'b1) begin
        case (out_kind)
          OUT_CORE_RSP: core_done.push_back(gathering[out_kind]);
          OUT_MEM_REQ: memory_done.push_back(gathering[out_kind]);
          OUT_SNOOP_RSP: snoop_done.push_back(gathering[out_kind]);
          default: status_done.push_back(gathering[out_kind]);
        endcase
        gathering[out_kind].beats.delete();
      end
    end
  end

  // memory side: its own copy of each line, fills of four beats, write-backs
  // acknowledged. A read must return the latest data of a line.
  logic [127:0] image [logic [35:0]];
  logic [127:0] latest [logic [35:0]];
  bit written [logic [33:0]];
  int reads = 0;
  int write_backs = 0;

  function automatic logic [127:0] image_beat(logic [33:0] line, int beat);
    return image.exists({line, 2'(beat)}) ? image[{line, 2'(beat)}] : memory_beat(line, beat);
  endfunction

  function automatic logic [127:0] latest_beat(logic [33:0] line, int beat);
    return latest.exists({line, 2'(beat)}) ? latest[{line, 2'(beat)}] : memory_beat(line, beat);
  endfunction

  initial begin
    message_t request;
    logic [1:0] buffer;
    logic [1:0] op;
    logic [33:0] line;
    logic [127:0] beats [$];
    forever begin
      wait (memory_done.size() != 0);
      request = memory_done.pop_front();
      buffer = request.beats[0][43:42];
      op = request.beats[0][41:40];
      line = request.beats[0][39:6];
      repeat (4)
        @(negedge clk);
      beats.delete();
      if (op == MEM_WRITE_BACK) begin
        write_backs++;
        if (!written.exists(line))
          fail($sformatf("WRITE_BACK of line %h, which was never written", line));
        if (request.beats.size() != BEATS + 1)
          fail($sformatf("WRITE_BACK of %0d beats", request.beats.size()));
        for (int beat = 0; beat < BEATS && beat + 1 < request.beats.size(); beat++)
          image[{line, 2'(beat)}] = request.beats[beat + 1];
        beats.push_back('0);
        send(IN_FILL, '0, {buffer, 2'b00}, beats);
      end else begin
        reads++;
        for (int beat = 0; beat < BEATS; beat++)
          beats.push_back(image_beat(line, beat));
        send(IN_FILL, '0, {buffer, op == MEM_READ_UNIQUE, 1'b0}, beats);
      end
    end
  end

  // core requests and their responses, one at a time
  int core_responses = 0;
  int snoop_responses = 0;

  task automatic core(logic [1:0] port, logic [3:0] id, logic [1:0] op, logic [39:0] addr);
    logic [127:0] beats [$];
    logic [33:0] line = addr[39:6];
    message_t response;
    int waited = 0;
    wait (core_credits > 0);
    core_credits--;
    if (op == OP_WRITE) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        beats.push_back(write_beat(line, beat));
        latest[{line, 2'(beat)}] = write_beat(line, beat);
      end
      written[line] = 1;
    end else begin
      beats.push_back('0);
    end
    send(IN_CORE, {port, id, op, line}, '0, beats);
    while (core_done.size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (core_done.size() == 0) begin
      fail($sformatf("no response to port %0d id %0d line %h", port, id, line));
      return;
    end
    response = core_done.pop_front();
    core_responses++;
    if (response.port !== port || response.id !== id)
      fail($sformatf("response to port %0d id %0d, expected port %0d id %0d", response.port, response.id, port, id));
    if (response.flags[0] !== 1'b0)
      fail($sformatf("error flag on the response to line %h", line));
    if (op == OP_WRITE) begin
      if (response.beats.size() != 1 || response.beats[0] !== '0)
        fail($sformatf("WRITE acknowledge of line %h has %0d beats", line, response.beats.size()));
    end else begin
      if (response.beats.size() != BEATS)
        fail($sformatf("READ of line %h returned %0d beats", line, response.beats.size()));
      for (int beat = 0; beat < BEATS && beat < response.beats.size(); beat++) begin
        if (response.beats[beat] !== latest_beat(line, beat))
          fail($sformatf("READ of line %h beat %0d returned %h, expected %h", line, beat, response.beats[beat],
                         latest_beat(line, beat)));
      end
    end
  endtask

  // a snoop and its response, a dirty line kept as memory's copy
  task automatic snoop(logic [3:0] id, logic [1:0] op, logic [39:0] addr, bit hit, bit dirty);
    logic [127:0] beats [$];
    logic [33:0] line = addr[39:6];
    message_t response;
    int waited = 0;
    wait (snoop_credits > 0);
    snoop_credits--;
    beats.push_back('0);
    send(IN_SNOOP, {2'b00, id, op, line}, '0, beats);
    while (snoop_done.size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (snoop_done.size() == 0) begin
      fail($sformatf("no response to the snoop of line %h", line));
      return;
    end
    response = snoop_done.pop_front();
    snoop_responses++;
    if (response.id !== id || response.flags !== {dirty, hit, 1'b0})
      fail($sformatf("snoop of line %h answered id %0d, dirty, hit, err %b, expected %0d, %b", line, response.id,
                     response.flags, id, {dirty, hit, 1'b0}));
    if (response.beats.size() != (dirty ? BEATS : 1))
      fail($sformatf("snoop of line %h answered with %0d beats", line, response.beats.size()));
    if (dirty) begin
      for (int beat = 0; beat < BEATS && beat < response.beats.size(); beat++) begin
        if (response.beats[beat] !== latest_beat(line, beat))
          fail($sformatf("snoop of line %h beat %0d returned %h", line, beat, response.beats[beat]));
        image[{line, 2'(beat)}] = response.beats[beat];
      end
    end
  endtask

  // the parity count in a status answer
  task automatic status();
    logic [127:0] beats [$];
    message_t answer;
    int waited = 0;
    beats.push_back('0);
    send(IN_STATUS, '0, '0, beats);
    while (status_done.size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (status_done.size() == 0) begin
      fail("no status answer");
      return;
    end
    answer = status_done.pop_front();
    if (answer.beats[0][39:24] !== 16'd0)
      fail($sformatf("status answer counts %0d parity errors", answer.beats[0][39:24]));
  endtask

  // Lines of bank 0. Tags of all ones match every word of an all-ones
  // start, so a tag clear that is skipped shows as a hit.
  localparam logic [TAG_W-1:0] ONES_TAG = '1;
  logic [39:0] line_a = address(25'h00_1234, 5, 0);
  logic [39:0] line_b = address(25'h00_5678, 9, 0);
  logic [39:0] line_c = address(ONES_TAG, 33, 0);
  logic [39:0] line_d = address(ONES_TAG, 17, 0);

  int init_cycles;
  int release_cycle;

  initial begin
    start(ones, seed);
    name = ones ? "l2_bank ones" : "l2_bank random";
    if (ones)
      $display("STATES %s: every flop and SRAM word starts from 1", name);
    else
      $display("STATES %s: every flop and SRAM word starts from random values, seed %0d", name, seed);

    // reset, then the tag clear
    repeat (4)
      @(posedge clk);
    checking = 1;
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    release_cycle = cycle;
    init_cycles = 0;
    while (init_done !== 1'b1 && init_cycles < 4 * INIT_CYCLES) begin
      @(negedge clk);
      init_cycles++;
    end
    if (init_cycles != INIT_CYCLES)
      fail($sformatf("init_done rose %0d cycles after rst_n, expected %0d", init_cycles, INIT_CYCLES));
    cleared = 1;

    if (tag_macros != WAYS || data_macros != WAYS)
      fail($sformatf("%0d tag and %0d data macros given a start state, expected %0d each", tag_macros, data_macros,
                     WAYS));
    -> check_tags;
    #0.1;
    if (tag_words != WAYS * SETS || bad_tag_words != 0)
      fail($sformatf("%0d of %0d tag words not I with even parity after the clear", bad_tag_words, tag_words));

    // misses, a write, its read back, snoops, hits
    core(0, 1, OP_READ, line_a);
    core(1, 2, OP_WRITE, line_b);
    core(2, 3, OP_READ, line_b);
    snoop(4, SNP_INVALID, line_b, 1, 1);
    core(3, 5, OP_READ, line_b);
    core(0, 6, OP_READ, line_a);
    core(1, 7, OP_READ, line_c);
    snoop(8, SNP_SHARED, line_d, 0, 0);
    status();

    repeat (20)
      @(posedge clk);
    if (reads != 4)
      fail($sformatf("%0d memory reads, expected 4", reads));
    if (failures)
      $error("STATES FAIL %s: %0d checks failed", name, failures);
    else
      $display("STATES PASS %s: init_done after %0d cycles, %0d tag words clear, %0d core and %0d snoop responses, %0d memory reads, %0d write-backs, parity count 0, %0d cycles",
               name, init_cycles, tag_words, core_responses, snoop_responses, reads, write_backs,
               cycle - release_cycle);
    $finish;
  end

  initial begin
    #50us;
    $error("STATES FAIL %s: still running at 50 us", name);
    $finish;
  end

endmodule

module states_top_tb;

  import l2_pkg::*;
  import states_pkg::*;

  localparam int READY_MIN = 64;
  localparam int READY_MAX = 70;
  localparam int WAIT_CYCLES = 3000;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;
  always #5.025 pclk = ~pclk;

  // core ports
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_ready;
  logic [1:0] req_op [PORTS];
  logic [3:0] req_id [PORTS];
  logic [39:0] req_addr [PORTS];
  logic [127:0] req_data [PORTS];
  logic [PORTS-1:0] req_last = '0;
  logic [PORTS-1:0] rsp_valid;
  logic [3:0] rsp_id [PORTS];
  logic [127:0] rsp_data [PORTS];
  logic [PORTS-1:0] rsp_last;
  logic [PORTS-1:0] rsp_err;

  // memory side
  logic mem_req_valid;
  logic [1:0] mem_req_op;
  logic [4:0] mem_req_id;
  logic [39:0] mem_req_addr;
  logic [127:0] mem_req_data;
  logic mem_req_last;
  logic mem_rsp_valid = 0;
  logic mem_rsp_ready;
  logic [4:0] mem_rsp_id = '0;
  logic [127:0] mem_rsp_data = '0;
  logic mem_rsp_last = 0;
  logic mem_rsp_excl = 0;

  // snoop port
  logic snp_req_valid = 0;
  logic snp_req_ready;
  logic [1:0] snp_req_op = '0;
  logic [3:0] snp_req_id = '0;
  logic [39:0] snp_req_addr = '0;
  logic snp_rsp_valid;
  logic [3:0] snp_rsp_id;
  logic snp_rsp_hit;
  logic snp_rsp_dirty;
  logic snp_rsp_err;
  logic [127:0] snp_rsp_data;
  logic snp_rsp_last;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_op[port] = OP_READ;
      req_id[port] = '0;
      req_addr[port] = '0;
      req_data[port] = '0;
    end
  end

  culion_l2 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_op(req_op[0]),
    .core0_req_id(req_id[0]),
    .core0_req_addr(req_addr[0]),
    .core0_req_data(req_data[0]),
    .core0_req_last(req_last[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(1'b1),
    .core0_rsp_id(rsp_id[0]),
    .core0_rsp_data(rsp_data[0]),
    .core0_rsp_last(rsp_last[0]),
    .core0_rsp_err(rsp_err[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_op(req_op[1]),
    .core1_req_id(req_id[1]),
    .core1_req_addr(req_addr[1]),
    .core1_req_data(req_data[1]),
    .core1_req_last(req_last[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(1'b1),
    .core1_rsp_id(rsp_id[1]),
    .core1_rsp_data(rsp_data[1]),
    .core1_rsp_last(rsp_last[1]),
    .core1_rsp_err(rsp_err[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_op(req_op[2]),
    .core2_req_id(req_id[2]),
    .core2_req_addr(req_addr[2]),
    .core2_req_data(req_data[2]),
    .core2_req_last(req_last[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(1'b1),
    .core2_rsp_id(rsp_id[2]),
    .core2_rsp_data(rsp_data[2]),
    .core2_rsp_last(rsp_last[2]),
    .core2_rsp_err(rsp_err[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_op(req_op[3]),
    .core3_req_id(req_id[3]),
    .core3_req_addr(req_addr[3]),
    .core3_req_data(req_data[3]),
    .core3_req_last(req_last[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(1'b1),
    .core3_rsp_id(rsp_id[3]),
    .core3_rsp_data(rsp_data[3]),
    .core3_rsp_last(rsp_last[3]),
    .core3_rsp_err(rsp_err[3]),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_op(mem_req_op),
    .mem_req_id(mem_req_id),
    .mem_req_addr(mem_req_addr),
    .mem_req_data(mem_req_data),
    .mem_req_last(mem_req_last),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_excl(mem_rsp_excl),
    .mem_rsp_err(1'b0),
    .snp_req_valid(snp_req_valid),
    .snp_req_ready(snp_req_ready),
    .snp_req_op(snp_req_op),
    .snp_req_id(snp_req_id),
    .snp_req_addr(snp_req_addr),
    .snp_rsp_valid(snp_rsp_valid),
    .snp_rsp_ready(1'b1),
    .snp_rsp_id(snp_rsp_id),
    .snp_rsp_hit(snp_rsp_hit),
    .snp_rsp_dirty(snp_rsp_dirty),
    .snp_rsp_err(snp_rsp_err),
    .snp_rsp_data(snp_rsp_data),
    .snp_rsp_last(snp_rsp_last),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  bit ones;
  int unsigned seed;
  string name;
  int cycle = 0;
  int failures = 0;
  bit checking = 0;
  bit released = 0;
  bit open = 0;

  always @(posedge clk)
    cycle++;

  function automatic void fail(string text);
    failures++;
    $display("STATES FAIL %s at cycle %0d: %s", name, cycle, text);
  endfunction

  // readies low and nothing out until every ready has risen, and every
  // control output known
  logic [PORTS+1:0] readies;
  logic [PORTS+1:0] risen = '0;
  int rise_cycles [PORTS+2];
  int release_cycle;

  assign readies = {mem_rsp_ready, snp_req_ready, req_ready};

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({readies, rsp_valid, rsp_last, rsp_err, mem_req_valid, mem_req_last, snp_rsp_valid,
                      snp_rsp_last, snp_rsp_err}))
        fail("unknown ready, valid, last or err");
      if (!open && (rsp_valid !== '0 || mem_req_valid !== 1'b0 || snp_rsp_valid !== 1'b0))
        fail($sformatf("core %b, memory %b or snoop %b valid before the readies rose", rsp_valid, mem_req_valid,
                       snp_rsp_valid));
      if (!released && readies !== '0)
        fail($sformatf("readies %b in reset", readies));
      if (released) begin
        for (int ready = 0; ready < PORTS + 2; ready++) begin
          if (readies[ready] === 1'b1 && !risen[ready]) begin
            risen[ready] = 1;
            rise_cycles[ready] = cycle - release_cycle;
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_valid[port] === 1'b1 && $isunknown({rsp_id[port], rsp_data[port]}))
          fail($sformatf("unknown response on port %0d", port));
      end
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_op, mem_req_id, mem_req_addr, mem_req_data}))
        fail("unknown memory request");
      if (snp_rsp_valid === 1'b1 && $isunknown({snp_rsp_id, snp_rsp_hit, snp_rsp_dirty, snp_rsp_data}))
        fail("unknown snoop response");
    end
  end

  // the latest data of each line, and memory's own copy
  logic [127:0] image [logic [35:0]];
  logic [127:0] latest [logic [35:0]];
  bit written [logic [33:0]];

  function automatic logic [127:0] image_beat(logic [33:0] line, int beat);
    return image.exists({line, 2'(beat)}) ? image[{line, 2'(beat)}] : memory_beat(line, beat);
  endfunction

  function automatic logic [127:0] latest_beat(logic [33:0] line, int beat);
    return latest.exists({line, 2'(beat)}) ? latest[{line, 2'(beat)}] : memory_beat(line, beat);
  endfunction

  // memory side: in order, four beats for a read, one for a write-back
  typedef struct {
    logic [1:0] op;
    logic [4:0] id;
    logic [33:0] line;
    logic [127:0] beats [$];
  } memory_t;

  memory_t asked;
  memory_t asks [$];
  int reads = 0;
  int write_backs = 0;

  always @(posedge clk) begin
    if (released && mem_req_valid === 1'b1) begin
      if (asked.beats.size() == 0) begin
        asked.op = mem_req_op;
        asked.id = mem_req_id;
        asked.line = mem_req_addr[39:6];
      end
      asked.beats.push_back(mem_req_data);
      if (mem_req_last === 1'b1) begin
        if (asked.op == MEM_WRITE_BACK && !written.exists(asked.line))
          fail($sformatf("WRITE_BACK of line %h, which was never written", asked.line));
        asks.push_back(asked);
        asked.beats.delete();
      end
    end
  end

  initial begin
    memory_t request;
    int beats;
    forever begin
      wait (asks.size() != 0);
      request = asks.pop_front();
      if (request.op == MEM_WRITE_BACK) begin
        write_backs++;
        for (int beat = 0; beat < BEATS && beat < request.beats.size(); beat++)
          image[{request.line, 2'(beat)}] = request.beats[beat];
      end else begin
        reads++;
      end
      beats = (request.op == MEM_WRITE_BACK) ? 1 : BEATS;
      repeat (4)
        @(negedge clk);
      for (int beat = 0; beat < beats; beat++) begin
        mem_rsp_valid = 1;
        mem_rsp_id = request.id;
        mem_rsp_excl = (request.op == MEM_READ_UNIQUE);
        mem_rsp_data = (request.op == MEM_WRITE_BACK) ? '0 : image_beat(request.line, beat);
        mem_rsp_last = (beat == beats - 1);
        @(posedge clk);
        while (mem_rsp_ready !== 1'b1)
          @(posedge clk);
        @(negedge clk);
      end
      mem_rsp_valid = 0;
      mem_rsp_last = 0;
    end
  end

  // core responses, gathered per port
  typedef struct {
    logic [3:0] id;
    logic err;
    logic [127:0] beats [$];
  } response_t;

  response_t gathering [PORTS];
  response_t responses [PORTS][$];

  always @(posedge clk) begin
    if (released) begin
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_valid[port] === 1'b1) begin
          if (gathering[port].beats.size() == 0) begin
            gathering[port].id = rsp_id[port];
            gathering[port].err = 1'b0;
          end
          gathering[port].err |= rsp_err[port];
          gathering[port].beats.push_back(rsp_data[port]);
          if (rsp_last[port] === 1'b1) begin
            responses[port].push_back(gathering[port]);
            gathering[port].beats.delete();
          end
        end
      end
    end
  end

  // snoop responses
  typedef struct {
    logic [3:0] id;
    logic [2:0] flags;
    logic [127:0] beats [$];
  } snoop_t;

  snoop_t snooping;
  snoop_t snooped [$];

  always @(posedge clk) begin
    if (released && snp_rsp_valid === 1'b1) begin
      if (snooping.beats.size() == 0) begin
        snooping.id = snp_rsp_id;
        snooping.flags = '0;
      end
      snooping.flags |= {snp_rsp_dirty, snp_rsp_hit, snp_rsp_err};
      snooping.beats.push_back(snp_rsp_data);
      if (snp_rsp_last === 1'b1) begin
        snooped.push_back(snooping);
        snooping.beats.delete();
      end
    end
  end

  // one request and its response on one port
  int core_responses = 0;

  task automatic core(int port, logic [3:0] id, logic [1:0] op, logic [39:0] addr);
    logic [33:0] line = addr[39:6];
    int beats = (op == OP_WRITE) ? BEATS : 1;
    response_t response;
    int waited = 0;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      req_valid[port] = 1;
      req_op[port] = op;
      req_id[port] = id;
      req_addr[port] = addr;
      req_data[port] = (op == OP_WRITE) ? write_beat(line, beat) : '0;
      req_last[port] = (beat == beats - 1);
      @(posedge clk);
      while (req_ready[port] !== 1'b1)
        @(posedge clk);
      if (!open)
        fail($sformatf("port %0d took a request before the readies rose", port));
    end
    @(negedge clk);
    req_valid[port] = 0;
    req_last[port] = 0;
    if (op == OP_WRITE) begin
      written[line] = 1;
      for (int beat = 0; beat < BEATS; beat++)
        latest[{line, 2'(beat)}] = write_beat(line, beat);
    end

    while (responses[port].size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (responses[port].size() == 0) begin
      fail($sformatf("no response to port %0d id %0d line %h", port, id, line));
      return;
    end
    response = responses[port].pop_front();
    core_responses++;
    if (response.id !== id)
      fail($sformatf("port %0d answered id %0d, expected %0d", port, response.id, id));
    if (response.err !== 1'b0)
      fail($sformatf("error flag on port %0d for line %h", port, line));
    if (op == OP_WRITE) begin
      if (response.beats.size() != 1 || response.beats[0] !== '0)
        fail($sformatf("WRITE acknowledge of line %h has %0d beats", line, response.beats.size()));
    end else begin
      if (response.beats.size() != BEATS)
        fail($sformatf("READ of line %h returned %0d beats", line, response.beats.size()));
      for (int beat = 0; beat < BEATS && beat < response.beats.size(); beat++) begin
        if (response.beats[beat] !== latest_beat(line, beat))
          fail($sformatf("READ of line %h beat %0d returned %h, expected %h", line, beat, response.beats[beat],
                         latest_beat(line, beat)));
      end
    end
  endtask

  // a snoop and its response, a dirty line kept as memory's copy
  int snoop_responses = 0;

  task automatic snoop(logic [3:0] id, logic [1:0] op, logic [39:0] addr, bit hit, bit dirty);
    logic [33:0] line = addr[39:6];
    snoop_t response;
    int waited = 0;
    @(negedge clk);
    snp_req_valid = 1;
    snp_req_op = op;
    snp_req_id = id;
    snp_req_addr = addr;
    @(posedge clk);
    while (snp_req_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    snp_req_valid = 0;

    while (snooped.size() == 0 && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (snooped.size() == 0) begin
      fail($sformatf("no response to the snoop of line %h", line));
      return;
    end
    response = snooped.pop_front();
    snoop_responses++;
    if (response.id !== id || response.flags !== {dirty, hit, 1'b0})
      fail($sformatf("snoop of line %h answered id %0d, dirty, hit, err %b, expected %0d, %b", line, response.id,
                     response.flags, id, {dirty, hit, 1'b0}));
    if (response.beats.size() != (dirty ? BEATS : 1))
      fail($sformatf("snoop of line %h answered with %0d beats", line, response.beats.size()));
    if (dirty) begin
      for (int beat = 0; beat < BEATS && beat < response.beats.size(); beat++) begin
        if (response.beats[beat] !== latest_beat(line, beat))
          fail($sformatf("snoop of line %h beat %0d returned %h", line, beat, response.beats[beat]));
        image[{line, 2'(beat)}] = response.beats[beat];
      end
    end
  endtask

  // parity count of one bank over APB
  task automatic bank_parity(int bank);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = REG_BANK_PARITY + 12'(8 * bank);
    @(negedge pclk);
    apb_penable = 1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    if (apb_pslverr !== 1'b0 || apb_prdata[15:0] !== 16'd0)
      fail($sformatf("BANK_PARITY of bank %0d reads %h, pslverr %b", bank, apb_prdata, apb_pslverr));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Lines of all eight banks. Tags of all ones match every word of an
  // all-ones start, so a tag clear that is skipped shows as a hit.
  localparam logic [TAG_W-1:0] ONES_TAG = '1;

  function automatic logic [39:0] first_line(int bank);
    return address(25'h00_0100 + 25'(bank), 3 + bank, bank);
  endfunction

  function automatic logic [39:0] second_line(int bank);
    return address(bank == 5 ? ONES_TAG : 25'h00_0200 + 25'(bank), 40 + bank, bank);
  endfunction

  logic [39:0] line_w = address(25'h00_abcd, 21, 2);
  logic [39:0] line_s = address(ONES_TAG, 50, 6);

  initial begin
    start(ones, seed);
    name = ones ? "culion_l2 ones" : "culion_l2 random";
    if (ones)
      $display("STATES %s: every flop and SRAM word starts from 1", name);
    else
      $display("STATES %s: every flop and SRAM word starts from random values, seed %0d", name, seed);

    // reset, a READ waiting on port 0 from the release on, the tag clear
    repeat (4)
      @(posedge clk);
    checking = 1;
    repeat (16)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    released = 1;
    release_cycle = cycle;

    fork
      core(0, 4'd1, OP_READ, first_line(0));
      begin
        wait (risen == '1 || cycle - release_cycle > 4 * READY_MAX);
        open = 1;
        for (int ready = 0; ready < PORTS + 2; ready++) begin
          if (!risen[ready] || rise_cycles[ready] < READY_MIN || rise_cycles[ready] > READY_MAX)
            fail($sformatf("ready %0d rose %0d cycles after the release, expected %0d to %0d", ready,
                           risen[ready] ? rise_cycles[ready] : -1, READY_MIN, READY_MAX));
          else if (rise_cycles[ready] != rise_cycles[0])
            fail($sformatf("ready %0d rose %0d cycles after the release, ready 0 after %0d", ready,
                           rise_cycles[ready], rise_cycles[0]));
        end
        if (tag_macros != BANKS * WAYS || data_macros != BANKS * WAYS)
          fail($sformatf("%0d tag and %0d data macros given a start state, expected %0d each", tag_macros,
                         data_macros, BANKS * WAYS));
        -> check_tags;
        #0.1;
        if (tag_words != BANKS * WAYS * SETS || bad_tag_words != 0)
          fail($sformatf("%0d of %0d tag words not I with even parity after the clear", bad_tag_words,
                         tag_words));
      end
    join

    // a miss in every bank, from every port
    fork
      core(0, 4'd2, OP_READ, second_line(0));
      begin
        core(1, 4'd3, OP_READ, first_line(1));
        core(1, 4'd4, OP_READ, second_line(5));
      end
      begin
        core(2, 4'd5, OP_READ, first_line(2));
        core(2, 4'd6, OP_READ, first_line(6));
      end
      begin
        core(3, 4'd7, OP_READ, first_line(3));
        core(3, 4'd8, OP_READ, first_line(7));
      end
    join
    core(0, 4'd9, OP_READ, first_line(4));

    // a write, its read back, snoops, a miss to the snooped line and a hit
    core(1, 4'd10, OP_WRITE, line_w);
    core(3, 4'd11, OP_READ, line_w);
    snoop(4'd12, SNP_INVALID, line_w, 1, 1);
    snoop(4'd13, SNP_SHARED, line_s, 0, 0);
    core(0, 4'd14, OP_READ, line_w);
    core(2, 4'd15, OP_READ, first_line(6));

    for (int bank = 0; bank < BANKS; bank++)
      bank_parity(bank);

    repeat (20)
      @(posedge clk);
    if (reads != 11)
      fail($sformatf("%0d memory reads, expected 11", reads));
    if (failures)
      $error("STATES FAIL %s: %0d checks failed", name, failures);
    else
      $display("STATES PASS %s: readies after %0d cycles, %0d tag words clear, %0d core and %0d snoop responses, %0d memory reads, %0d write-backs, parity counts 0, %0d cycles",
               name, rise_cycles[0], tag_words, core_responses, snoop_responses, reads, write_backs,
               cycle - release_cycle);
    $finish;
  end

  initial begin
    #100us;
    $error("STATES FAIL %s: still running at 100 us", name);
    $finish;
  end

endmodule
