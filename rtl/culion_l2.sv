// Top level of Culion-L2. Core, memory-side and snoop ports meet the eight
// banks through per-bank request crossbars and outbound buffers in the hub,
// where the wake-token scheduler and the APB registers also sit. Every bank
// signal is driven and captured by a register of the top.
module culion_l2
  import l2_pkg::*;
(
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [81:0]  scan_in,
  output logic [81:0]  scan_out,

  // core port 0
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [1:0]   core0_req_op,
  input  logic [3:0]   core0_req_id,
  input  logic [39:0]  core0_req_addr,
  input  logic [127:0] core0_req_data,
  input  logic         core0_req_last,
  output logic         core0_rsp_valid,
  input  logic         core0_rsp_ready,
  output logic [3:0]   core0_rsp_id,
  output logic [127:0] core0_rsp_data,
  output logic         core0_rsp_last,
  output logic         core0_rsp_err,

  // core port 1
  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [1:0]   core1_req_op,
  input  logic [3:0]   core1_req_id,
  input  logic [39:0]  core1_req_addr,
  input  logic [127:0] core1_req_data,
  input  logic         core1_req_last,
  output logic         core1_rsp_valid,
  input  logic         core1_rsp_ready,
  output logic [3:0]   core1_rsp_id,
  output logic [127:0] core1_rsp_data,
  output logic         core1_rsp_last,
  output logic         core1_rsp_err,

  // core port 2
  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [1:0]   core2_req_op,
  input  logic [3:0]   core2_req_id,
  input  logic [39:0]  core2_req_addr,
  input  logic [127:0] core2_req_data,
  input  logic         core2_req_last,
  output logic         core2_rsp_valid,
  input  logic         core2_rsp_ready,
  output logic [3:0]   core2_rsp_id,
  output logic [127:0] core2_rsp_data,
  output logic         core2_rsp_last,
  output logic         core2_rsp_err,

  // core port 3
  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [1:0]   core3_req_op,
  input  logic [3:0]   core3_req_id,
  input  logic [39:0]  core3_req_addr,
  input  logic [127:0] core3_req_data,
  input  logic         core3_req_last,
  output logic         core3_rsp_valid,
  input  logic         core3_rsp_ready,
  output logic [3:0]   core3_rsp_id,
  output logic [127:0] core3_rsp_data,
  output logic         core3_rsp_last,
  output logic         core3_rsp_err,

  // memory side
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [1:0]   mem_req_op,
  output logic [4:0]   mem_req_id,
  output logic [39:0]  mem_req_addr,
  output logic [127:0] mem_req_data,
  output logic         mem_req_last,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [4:0]   mem_rsp_id,
  input  logic [127:0] mem_rsp_data,
  input  logic         mem_rsp_last,
  input  logic         mem_rsp_excl,
  input  logic         mem_rsp_err,

  // snoop
  input  logic         snp_req_valid,
  output logic         snp_req_ready,
  input  logic [1:0]   snp_req_op,
  input  logic [3:0]   snp_req_id,
  input  logic [39:0]  snp_req_addr,
  output logic         snp_rsp_valid,
  input  logic         snp_rsp_ready,
  output logic [3:0]   snp_rsp_id,
  output logic         snp_rsp_hit,
  output logic         snp_rsp_dirty,
  output logic         snp_rsp_err,
  output logic [127:0] snp_rsp_data,
  output logic         snp_rsp_last,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);


  // resets
  logic reset_n;
  logic port_reset_n;
  logic apb_reset_n;

  l2_reset_sync u_clk_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(reset_n)
  );

  // A second synchronizer only gates the port readies, so that their path to
  // the pins does not wait for the buffer tree of the clk-domain reset.
  l2_reset_sync u_port_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(port_reset_n)
  );

  l2_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(presetn),
    .rst_n(apb_reset_n)
  );

  // bank links
  logic [7:0]        in_valid;
  logic [7:0][1:0]   in_class;
  logic [7:0]        in_last;
  logic [7:0][3:0]   in_info;
  logic [7:0][41:0]  in_header;
  logic [7:0][127:0] in_data;
  logic [7:0][1:0]   in_credit;
  logic [7:0]        out_valid;
  logic [7:0][1:0]   out_kind;
  logic [7:0]        out_last;
  logic [7:0][1:0]   out_port;
  logic [7:0][3:0]   out_id;
  logic [7:0][2:0]   out_flags;
  logic [7:0][127:0] out_data;
  logic [7:0][2:0]   out_credit;
  logic [7:0]        wake_req;
  logic [7:0]        wake_class;
  logic [7:0]        wake_grant;
  logic [7:0]        init_done;
  logic              cfg_sleep_en;
  logic [15:0]       cfg_tick_interval;
  logic [3:0]        cfg_decay_limit;
  logic [5:0]        cfg_wake_time;
  logic [7:0]        cfg_inject;

  // Every port stays closed until all banks have finished the tag clear.
  logic [7:0] init_seen;
  logic       open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_seen <= 8'd0;
    end else begin
      init_seen <= init_done;
    end
  end

  assign open = &init_seen;

  // core ports as arrays
  logic [3:0]        core_req_valid;
  logic [3:0]        core_req_ready;
  logic [3:0][1:0]   core_req_op;
  logic [3:0][3:0]   core_req_id;
  logic [3:0][39:0]  core_req_addr;
  logic [3:0][127:0] core_req_data;
  logic [3:0]        core_req_last;
  logic [3:0]        core_rsp_valid;
  logic [3:0]        core_rsp_ready;
  logic [3:0][3:0]   core_rsp_id;
  logic [3:0][127:0] core_rsp_data;
  logic [3:0]        core_rsp_last;
  logic [3:0]        core_rsp_err;

  assign core_req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
  assign core_req_op = {core3_req_op, core2_req_op, core1_req_op, core0_req_op};
  assign core_req_id = {core3_req_id, core2_req_id, core1_req_id, core0_req_id};
  assign core_req_addr = {core3_req_addr, core2_req_addr, core1_req_addr, core0_req_addr};
  assign core_req_data = {core3_req_data, core2_req_data, core1_req_data, core0_req_data};
  assign core_req_last = {core3_req_last, core2_req_last, core1_req_last, core0_req_last};
  assign core_rsp_ready = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};
  assign {core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = core_req_ready;
  assign {core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid} = core_rsp_valid;
  assign {core3_rsp_id, core2_rsp_id, core1_rsp_id, core0_rsp_id} = core_rsp_id;
  assign {core3_rsp_data, core2_rsp_data, core1_rsp_data, core0_rsp_data} = core_rsp_data;
  assign {core3_rsp_last, core2_rsp_last, core1_rsp_last, core0_rsp_last} = core_rsp_last;
  assign {core3_rsp_err, core2_rsp_err, core1_rsp_err, core0_rsp_err} = core_rsp_err;

  // core ingress
  logic [3:0][7:0]   port_request;
  logic [3:0]        port_last;
  logic [3:0][41:0]  port_header;
  logic [3:0][127:0] port_data;
  logic [3:0]        port_taken;
  logic [7:0][3:0]   bank_request;
  logic [7:0][3:0]   bank_grant;

  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    l2_core_ingress #(
      .PORT(2'(port))
    ) u_ingress (
      .clk(clk),
      .rst_n(reset_n),
      .port_reset_n(port_reset_n),
      .open(open),
      .req_valid(core_req_valid[port]),
      .req_ready(core_req_ready[port]),
      .req_op(core_req_op[port]),
      .req_id(core_req_id[port]),
      .req_addr(core_req_addr[port]),
      .req_data(core_req_data[port]),
      .req_last(core_req_last[port]),
      .beat_request(port_request[port]),
      .beat_last(port_last[port]),
      .beat_header(port_header[port]),
      .beat_data(port_data[port]),
      .beat_taken(port_taken[port])
    );
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_taken[port] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_request[bank][port] = port_request[port][bank];
        port_taken[port] = port_taken[port] | bank_grant[bank][port];
      end
    end
  end

  // memory responses and snoops
  logic [7:0]   fill_request;
  logic         fill_last;
  logic [3:0]   fill_info;
  logic [127:0] fill_data;
  logic [7:0]   snoop_request;
  logic [41:0]  snoop_header;
  logic [7:0]   snoop_taken;
  logic [7:0]   status_request;
  logic [7:0]   status_taken;

  l2_mem_ingress u_mem_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .port_reset_n(port_reset_n),
    .open(open),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_excl(mem_rsp_excl),
    .mem_rsp_err(mem_rsp_err),
    .fill_request(fill_request),
    .fill_last(fill_last),
    .fill_info(fill_info),
    .fill_data(fill_data)
  );

  l2_snoop_ingress u_snoop_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .port_reset_n(port_reset_n),
    .open(open),
    .snp_req_valid(snp_req_valid),
    .snp_req_ready(snp_req_ready),
    .snp_req_op(snp_req_op),
    .snp_req_id(snp_req_id),
    .snp_req_addr(snp_req_addr),
    .snoop_request(snoop_request),
    .snoop_header(snoop_header),
    .snoop_taken(|snoop_taken)
  );

  // request crossbars, one a bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_req_xbar
    l2_req_xbar u_req_xbar (
      .clk(clk),
      .rst_n(reset_n),
      .core_request(bank_request[bank]),
      .core_last(port_last),
      .core_header(port_header),
      .core_data(port_data),
      .core_grant(bank_grant[bank]),
      .fill_valid(fill_request[bank]),
      .fill_last(fill_last),
      .fill_info(fill_info),
      .fill_data(fill_data),
      .snoop_valid(snoop_request[bank]),
      .snoop_header(snoop_header),
      .snoop_taken(snoop_taken[bank]),
      .status_request(status_request[bank]),
      .status_taken(status_taken[bank]),
      .in_valid(in_valid[bank]),
      .in_class(in_class[bank]),
      .in_last(in_last[bank]),
      .in_info(in_info[bank]),
      .in_header(in_header[bank]),
      .in_data(in_data[bank]),
      .in_credit(in_credit[bank])
    );
  end

  // outbound buffers, one a class a bank
  logic [7:0]        core_head_valid;
  logic [7:0]        core_head_status;
  logic [7:0]        core_head_last;
  logic [7:0][1:0]   core_head_port;
  logic [7:0][3:0]   core_head_id;
  logic [7:0]        core_head_error;
  logic [7:0][127:0] core_head_data;
  logic [7:0]        core_head_pop;
  logic [7:0]        mem_head_valid;
  logic [7:0]        mem_head_last;
  logic [7:0][127:0] mem_head_data;
  logic [7:0]        snoop_head_valid;
  logic [7:0]        snoop_head_last;
  logic [7:0][3:0]   snoop_head_id;
  logic [7:0][2:0]   snoop_head_flags;
  logic [7:0][127:0] snoop_head_data;
  logic [7:0]        status_valid;
  logic [7:0][39:0]  status_data;
  logic [3:0][7:0]   core_pop;
  logic [7:0]        mem_pop;
  logic [7:0]        snoop_pop;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_out_buffer
    logic core_beat;
    logic mem_beat;
    logic snoop_beat;
    logic status_beat;

    assign status_beat = out_kind[bank] == OUT_STATUS;
    assign core_beat = out_valid[bank] & ((out_kind[bank] == OUT_CORE_RSP) | status_beat);
    assign mem_beat = out_valid[bank] & (out_kind[bank] == OUT_MEM_REQ);
    assign snoop_beat = out_valid[bank] & (out_kind[bank] == OUT_SNOOP_RSP);

    l2_rsp_buffer #(
      .DEPTH(OUT_CORE_CREDITS),
      .WIDTH(137)
    ) u_core_buffer (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(core_beat),
      .in_data({status_beat, out_last[bank], out_port[bank], out_id[bank], out_flags[bank][0], out_data[bank]}),
      .credit(out_credit[bank][CLASS_CORE]),
      .head_valid(core_head_valid[bank]),
      .head_data({core_head_status[bank], core_head_last[bank], core_head_port[bank], core_head_id[bank],
                  core_head_error[bank], core_head_data[bank]}),
      .pop(core_head_pop[bank])
    );

    l2_rsp_buffer #(
      .DEPTH(OUT_MEM_CREDITS),
      .WIDTH(129)
    ) u_mem_buffer (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(mem_beat),
      .in_data({out_last[bank], out_data[bank]}),
      .credit(out_credit[bank][CLASS_MEM]),
      .head_valid(mem_head_valid[bank]),
      .head_data({mem_head_last[bank], mem_head_data[bank]}),
      .pop(mem_pop[bank])
    );

    l2_rsp_buffer #(
      .DEPTH(OUT_SNOOP_CREDITS),
      .WIDTH(136)
    ) u_snoop_buffer (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(snoop_beat),
      .in_data({out_last[bank], out_id[bank], out_flags[bank], out_data[bank]}),
      .credit(out_credit[bank][CLASS_SNOOP]),
      .head_valid(snoop_head_valid[bank]),
      .head_data({snoop_head_last[bank], snoop_head_id[bank], snoop_head_flags[bank], snoop_head_data[bank]}),
      .pop(snoop_pop[bank])
    );

    assign status_valid[bank] = core_head_valid[bank] & core_head_status[bank];
    assign status_data[bank] = core_head_data[bank][39:0];
    assign core_head_pop[bank] = core_pop[0][bank] | core_pop[1][bank] | core_pop[2][bank] | core_pop[3][bank]
                               | status_valid[bank];
  end

  // response crossbars and output registers, one a port
  for (genvar port = 0; port < PORTS; port++) begin : g_egress
    logic         space;
    logic         beat_valid;
    logic [3:0]   beat_id;
    logic         beat_last;
    logic         beat_error;
    logic [127:0] beat_data;

    l2_rsp_xbar #(
      .PORT(2'(port))
    ) u_rsp_xbar (
      .clk(clk),
      .rst_n(reset_n),
      .head_valid(core_head_valid),
      .head_status(core_head_status),
      .head_port(core_head_port),
      .head_last(core_head_last),
      .head_id(core_head_id),
      .head_error(core_head_error),
      .head_data(core_head_data),
      .pop(core_pop[port]),
      .space(space),
      .beat_valid(beat_valid),
      .beat_id(beat_id),
      .beat_last(beat_last),
      .beat_error(beat_error),
      .beat_data(beat_data)
    );

    l2_core_egress u_egress (
      .clk(clk),
      .rst_n(reset_n),
      .beat_valid(beat_valid),
      .beat_id(beat_id),
      .beat_last(beat_last),
      .beat_error(beat_error),
      .beat_data(beat_data),
      .space(space),
      .rsp_valid(core_rsp_valid[port]),
      .rsp_ready(core_rsp_ready[port]),
      .rsp_id(core_rsp_id[port]),
      .rsp_data(core_rsp_data[port]),
      .rsp_last(core_rsp_last[port]),
      .rsp_err(core_rsp_err[port])
    );
  end

  // memory-side requests
  l2_mem_mux u_mem_mux (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(mem_head_valid),
    .head_last(mem_head_last),
    .head_data(mem_head_data),
    .pop(mem_pop),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_op(mem_req_op),
    .mem_req_id(mem_req_id),
    .mem_req_addr(mem_req_addr),
    .mem_req_data(mem_req_data),
    .mem_req_last(mem_req_last)
  );

  // snoop responses
  l2_snoop_mux u_snoop_mux (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(snoop_head_valid),
    .head_last(snoop_head_last),
    .head_id(snoop_head_id),
    .head_flags(snoop_head_flags),
    .head_data(snoop_head_data),
    .pop(snoop_pop),
    .snp_rsp_valid(snp_rsp_valid),
    .snp_rsp_ready(snp_rsp_ready),
    .snp_rsp_id(snp_rsp_id),
    .snp_rsp_hit(snp_rsp_hit),
    .snp_rsp_dirty(snp_rsp_dirty),
    .snp_rsp_err(snp_rsp_err),
    .snp_rsp_data(snp_rsp_data),
    .snp_rsp_last(snp_rsp_last)
  );

  // wake tokens
  logic [31:0] demand_count;
  logic [31:0] hint_count;

  l2_wake_sched u_wake_sched (
    .clk(clk),
    .rst_n(reset_n),
    .wake_req(wake_req),
    .wake_class(wake_class),
    .wake_grant(wake_grant),
    .demand_count(demand_count),
    .hint_count(hint_count)
  );

  // APB registers and the configuration transfer
  logic        transfer_request;
  logic        transfer_sleep_en;
  logic [15:0] transfer_tick_interval;
  logic [3:0]  transfer_decay_limit;
  logic [5:0]  transfer_wake_time;
  logic [7:0]  transfer_inject;
  logic        transfer_read;
  logic [4:0]  transfer_select;
  logic        transfer_ack;
  logic        clk_current;
  logic [31:0] clk_read_data;

  l2_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .transfer_request(transfer_request),
    .transfer_sleep_en(transfer_sleep_en),
    .transfer_tick_interval(transfer_tick_interval),
    .transfer_decay_limit(transfer_decay_limit),
    .transfer_wake_time(transfer_wake_time),
    .transfer_inject(transfer_inject),
    .transfer_read(transfer_read),
    .transfer_select(transfer_select),
    .transfer_ack(transfer_ack),
    .clk_current(clk_current),
    .clk_read_data(clk_read_data)
  );

  l2_cfg_cross u_cfg_cross (
    .clk(clk),
    .rst_n(reset_n),
    .open(open),
    .transfer_request(transfer_request),
    .transfer_sleep_en(transfer_sleep_en),
    .transfer_tick_interval(transfer_tick_interval),
    .transfer_decay_limit(transfer_decay_limit),
    .transfer_wake_time(transfer_wake_time),
    .transfer_inject(transfer_inject),
    .transfer_read(transfer_read),
    .transfer_select(transfer_select),
    .transfer_ack(transfer_ack),
    .current(clk_current),
    .read_data(clk_read_data),
    .demand_count(demand_count),
    .hint_count(hint_count),
    .status_request(status_request),
    .status_taken(status_taken),
    .status_valid(status_valid),
    .status_data(status_data),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject)
  );

  // The top's own chains (64 to 80 on clk, 81 on pclk) are stitched in the
  // layout, so they read 0 here.
  assign scan_out[81:64] = 18'd0;

  // banks
  l2_bank u_bank0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .in_valid(in_valid[0]),
    .in_class(in_class[0]),
    .in_last(in_last[0]),
    .in_info(in_info[0]),
    .in_header(in_header[0]),
    .in_data(in_data[0]),
    .in_credit(in_credit[0]),
    .out_valid(out_valid[0]),
    .out_kind(out_kind[0]),
    .out_last(out_last[0]),
    .out_port(out_port[0]),
    .out_id(out_id[0]),
    .out_flags(out_flags[0]),
    .out_data(out_data[0]),
    .out_credit(out_credit[0]),
    .wake_req(wake_req[0]),
    .wake_class(wake_class[0]),
    .wake_grant(wake_grant[0]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[0]),
    .init_done(init_done[0])
  );

  l2_bank u_bank1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .in_valid(in_valid[1]),
    .in_class(in_class[1]),
    .in_last(in_last[1]),
    .in_info(in_info[1]),
    .in_header(in_header[1]),
    .in_data(in_data[1]),
    .in_credit(in_credit[1]),
    .out_valid(out_valid[1]),
    .out_kind(out_kind[1]),
    .out_last(out_last[1]),
    .out_port(out_port[1]),
    .out_id(out_id[1]),
    .out_flags(out_flags[1]),
    .out_data(out_data[1]),
    .out_credit(out_credit[1]),
    .wake_req(wake_req[1]),
    .wake_class(wake_class[1]),
    .wake_grant(wake_grant[1]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[1]),
    .init_done(init_done[1])
  );

  l2_bank u_bank2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .in_valid(in_valid[2]),
    .in_class(in_class[2]),
    .in_last(in_last[2]),
    .in_info(in_info[2]),
    .in_header(in_header[2]),
    .in_data(in_data[2]),
    .in_credit(in_credit[2]),
    .out_valid(out_valid[2]),
    .out_kind(out_kind[2]),
    .out_last(out_last[2]),
    .out_port(out_port[2]),
    .out_id(out_id[2]),
    .out_flags(out_flags[2]),
    .out_data(out_data[2]),
    .out_credit(out_credit[2]),
    .wake_req(wake_req[2]),
    .wake_class(wake_class[2]),
    .wake_grant(wake_grant[2]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[2]),
    .init_done(init_done[2])
  );

  l2_bank u_bank3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .in_valid(in_valid[3]),
    .in_class(in_class[3]),
    .in_last(in_last[3]),
    .in_info(in_info[3]),
    .in_header(in_header[3]),
    .in_data(in_data[3]),
    .in_credit(in_credit[3]),
    .out_valid(out_valid[3]),
    .out_kind(out_kind[3]),
    .out_last(out_last[3]),
    .out_port(out_port[3]),
    .out_id(out_id[3]),
    .out_flags(out_flags[3]),
    .out_data(out_data[3]),
    .out_credit(out_credit[3]),
    .wake_req(wake_req[3]),
    .wake_class(wake_class[3]),
    .wake_grant(wake_grant[3]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[3]),
    .init_done(init_done[3])
  );

  l2_bank u_bank4 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .in_valid(in_valid[4]),
    .in_class(in_class[4]),
    .in_last(in_last[4]),
    .in_info(in_info[4]),
    .in_header(in_header[4]),
    .in_data(in_data[4]),
    .in_credit(in_credit[4]),
    .out_valid(out_valid[4]),
    .out_kind(out_kind[4]),
    .out_last(out_last[4]),
    .out_port(out_port[4]),
    .out_id(out_id[4]),
    .out_flags(out_flags[4]),
    .out_data(out_data[4]),
    .out_credit(out_credit[4]),
    .wake_req(wake_req[4]),
    .wake_class(wake_class[4]),
    .wake_grant(wake_grant[4]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[4]),
    .init_done(init_done[4])
  );

  l2_bank u_bank5 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .in_valid(in_valid[5]),
    .in_class(in_class[5]),
    .in_last(in_last[5]),
    .in_info(in_info[5]),
    .in_header(in_header[5]),
    .in_data(in_data[5]),
    .in_credit(in_credit[5]),
    .out_valid(out_valid[5]),
    .out_kind(out_kind[5]),
    .out_last(out_last[5]),
    .out_port(out_port[5]),
    .out_id(out_id[5]),
    .out_flags(out_flags[5]),
    .out_data(out_data[5]),
    .out_credit(out_credit[5]),
    .wake_req(wake_req[5]),
    .wake_class(wake_class[5]),
    .wake_grant(wake_grant[5]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[5]),
    .init_done(init_done[5])
  );

  l2_bank u_bank6 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48]),
    .in_valid(in_valid[6]),
    .in_class(in_class[6]),
    .in_last(in_last[6]),
    .in_info(in_info[6]),
    .in_header(in_header[6]),
    .in_data(in_data[6]),
    .in_credit(in_credit[6]),
    .out_valid(out_valid[6]),
    .out_kind(out_kind[6]),
    .out_last(out_last[6]),
    .out_port(out_port[6]),
    .out_id(out_id[6]),
    .out_flags(out_flags[6]),
    .out_data(out_data[6]),
    .out_credit(out_credit[6]),
    .wake_req(wake_req[6]),
    .wake_class(wake_class[6]),
    .wake_grant(wake_grant[6]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[6]),
    .init_done(init_done[6])
  );

  l2_bank u_bank7 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56]),
    .in_valid(in_valid[7]),
    .in_class(in_class[7]),
    .in_last(in_last[7]),
    .in_info(in_info[7]),
    .in_header(in_header[7]),
    .in_data(in_data[7]),
    .in_credit(in_credit[7]),
    .out_valid(out_valid[7]),
    .out_kind(out_kind[7]),
    .out_last(out_last[7]),
    .out_port(out_port[7]),
    .out_id(out_id[7]),
    .out_flags(out_flags[7]),
    .out_data(out_data[7]),
    .out_credit(out_credit[7]),
    .wake_req(wake_req[7]),
    .wake_class(wake_class[7]),
    .wake_grant(wake_grant[7]),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_tick_interval(cfg_tick_interval),
    .cfg_decay_limit(cfg_decay_limit),
    .cfg_wake_time(cfg_wake_time),
    .cfg_inject(cfg_inject[7]),
    .init_done(init_done[7])
  );

endmodule
