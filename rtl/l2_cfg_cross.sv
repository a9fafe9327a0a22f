// Clock-side end of the configuration transfer. Once the synchronized request
// is seen, the transfer registers of the pclk side are known to be stable, so
// they are loaded into the configuration outputs and the armed parity
// injections are pulsed. A read of a bank register first fetches the
// bank's status over its link. The acknowledge rises once the read value is
// held and falls after the request has dropped.
module l2_cfg_cross
  import l2_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,

  // transfer from the pclk side
  input  logic             transfer_request,
  input  logic             transfer_sleep_en,
  input  logic [15:0]      transfer_tick_interval,
  input  logic [3:0]       transfer_decay_limit,
  input  logic [5:0]       transfer_wake_time,
  input  logic [7:0]       transfer_inject,
  input  logic             transfer_read,
  input  logic [4:0]       transfer_select,
  output logic             transfer_ack,
  output logic             current,
  output logic [31:0]      read_data,

  // wake counters
  input  logic [31:0]      demand_count,
  input  logic [31:0]      hint_count,

  // status over the bank links
  output logic [7:0]       status_request,
  input  logic [7:0]       status_taken,
  input  logic [7:0]       status_valid,
  input  logic [7:0][39:0] status_data,

  // configuration to the banks
  output logic             cfg_sleep_en,
  output logic [15:0]      cfg_tick_interval,
  output logic [3:0]       cfg_decay_limit,
  output logic [5:0]       cfg_wake_time,
  output logic [7:0]       cfg_inject
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        land;
  logic        fetch;
  logic        dropped;
  logic        status_arrived;
  logic [39:0] status_word;
  logic [31:0] status_field;

  l2_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(transfer_request),
    .q(request_seen)
  );

  // Transfers wait for the tag clear, so that a status read finds the link up.
  assign land = (state == IDLE) & request_seen & open;
  assign fetch = transfer_read & transfer_select[4];

  // status beat from the bank
  always_comb begin
    status_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      status_word = status_word | ({40{status_valid[bank]}} & status_data[bank]);
    end
  end

  assign status_arrived = |status_valid;
  assign status_field = transfer_select[0] ? {16'd0, status_word[39:24]} : {8'd0, status_word[23:0]};

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      transfer_ack <= 1'b0;
      status_request <= 8'd0;
      dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (land & fetch) begin
            state <= FETCH;
            status_request <= 8'd1 << transfer_select[3:1];
          end else if (land) begin
            state <= ACKNOWLEDGE;
            transfer_ack <= 1'b1;
          end
        end
        FETCH: begin
          status_request <= status_request & ~status_taken;
          // A pclk reset can drop the request during the fetch. The transfer
          // is then abandoned without an acknowledge once the beat is in.
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (status_arrived) begin
            state <= (dropped | ~request_seen) ? IDLE : ACKNOWLEDGE;
            transfer_ack <= ~dropped & request_seen;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            transfer_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // read value, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (land) begin
      read_data <= transfer_select[0] ? hint_count : demand_count;
    end else if ((state == FETCH) & status_arrived) begin
      read_data <= status_field;
    end
  end

  // configuration outputs, with sleep off until the first transfer lands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      cfg_sleep_en <= 1'b0;
      cfg_tick_interval <= RESET_DECAY_TICK;
      cfg_decay_limit <= RESET_DECAY_LIMIT;
      cfg_wake_time <= RESET_WAKE_TIME;
      cfg_inject <= 8'd0;
    end else begin
      cfg_inject <= land ? transfer_inject : 8'd0;
      if (land) begin
        current <= 1'b1;
        cfg_sleep_en <= transfer_sleep_en;
        cfg_tick_interval <= transfer_tick_interval;
        cfg_decay_limit <= transfer_decay_limit;
        cfg_wake_time <= transfer_wake_time;
      end
    end
  end

endmodule
