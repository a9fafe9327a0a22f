// Request crossbar and inbound link register of one bank. Every cycle the
// link register takes one beat: a memory response beat first, then a snoop,
// then a status request, then a core beat, with the four core ports in
// round-robin order. A core WRITE holds the core side until its last beat,
// and each new core or snoop message spends one of the bank's input credits.
module l2_req_xbar
  import l2_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // core ports
  input  logic [3:0]        core_request,
  input  logic [3:0]        core_last,
  input  logic [3:0][41:0]  core_header,
  input  logic [3:0][127:0] core_data,
  output logic [3:0]        core_grant,

  // memory response beats, which need no credit
  input  logic              fill_valid,
  input  logic              fill_last,
  input  logic [3:0]        fill_info,
  input  logic [127:0]      fill_data,

  // snoop header
  input  logic              snoop_valid,
  input  logic [41:0]       snoop_header,
  output logic              snoop_taken,

  // status request
  input  logic              status_request,
  output logic              status_taken,

  // inbound link
  output logic              in_valid,
  output logic [1:0]        in_class,
  output logic              in_last,
  output logic [3:0]        in_info,
  output logic [41:0]       in_header,
  output logic [127:0]      in_data,
  input  logic [1:0]        in_credit
);

  logic [1:0]   credit_return;
  logic [1:0]   core_credits;
  logic [1:0]   snoop_credits;
  logic         core_locked;
  logic [3:0]   core_holder;
  logic [3:0]   core_allowed;
  logic [3:0]   core_pick;
  logic         core_free;
  logic         core_taken;
  logic         core_spend;
  logic         core_end;
  logic [41:0]  core_beat_header;
  logic [127:0] core_beat;
  logic         link_valid;
  logic [1:0]   link_class;
  logic         link_last;
  logic [41:0]  link_header;
  logic [127:0] link_data;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 2'b00;
      core_credits <= 2'(CORE_ENTRIES);
      snoop_credits <= 2'(SNOOP_ENTRIES);
    end else begin
      credit_return <= in_credit;
      core_credits <= core_credits + 2'(credit_return[0]) - 2'(core_spend);
      snoop_credits <= snoop_credits + 2'(credit_return[1]) - 2'(snoop_taken);
    end
  end

  // class priority
  assign snoop_taken = snoop_valid & (snoop_credits != 2'd0) & ~fill_valid;
  assign status_taken = status_request & ~fill_valid & ~snoop_taken;
  assign core_free = ~fill_valid & ~snoop_taken & ~status_request;

  // core ports, round-robin by message
  assign core_allowed = core_locked ? (core_request & core_holder)
                                    : (core_request & {4{core_credits != 2'd0}});

  l2_rr_arbiter #(
    .N(4)
  ) u_core_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(core_allowed),
    .advance(core_spend),
    .grant(core_pick)
  );

  assign core_grant = core_free ? core_pick : 4'b0000;
  assign core_taken = |core_grant;
  assign core_spend = core_taken & ~core_locked;
  assign core_end = core_taken & |(core_grant & core_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_locked <= 1'b0;
    end else if (core_taken) begin
      core_locked <= ~core_end;
    end
  end

  always_ff @(posedge clk) begin
    if (core_taken) begin
      core_holder <= core_grant;
    end
  end

  always_comb begin
    core_beat_header = '0;
    core_beat = '0;
    for (int port = 0; port < PORTS; port++) begin
      core_beat_header = core_beat_header | ({42{core_grant[port]}} & core_header[port]);
      core_beat = core_beat | ({128{core_grant[port]}} & core_data[port]);
    end
  end

  // next link beat
  assign link_valid = fill_valid | snoop_taken | status_request | core_taken;
  assign link_class = fill_valid ? IN_FILL : snoop_taken ? IN_SNOOP : status_request ? IN_STATUS : IN_CORE;
  assign link_last = fill_valid ? fill_last : (snoop_taken | status_request | core_end);
  assign link_header = ({42{snoop_taken}} & snoop_header) | core_beat_header;
  assign link_data = ({128{fill_valid}} & fill_data) | core_beat;

  // inbound link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_class <= link_class;
    in_last <= link_last;
    in_info <= fill_valid ? fill_info : 4'd0;
    in_header <= link_header;
    in_data <= link_data;
  end

endmodule
