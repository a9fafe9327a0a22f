// APB registers in the pclk domain. The configuration registers reach the clk
// side through a four-phase request and acknowledge transfer, which also
// carries reads of the clk-side registers. A transfer starts after a write to
// a configuration register, after the reset, whenever the clk side reports
// that it has lost its copy, and for such a read. Its fields are copied into
// transfer registers as it starts, so a reset here never changes what the clk
// side may be sampling.
module l2_apb_regs
  import l2_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // transfer to the clk side
  output logic        transfer_request,
  output logic        transfer_sleep_en,
  output logic [15:0] transfer_tick_interval,
  output logic [3:0]  transfer_decay_limit,
  output logic [5:0]  transfer_wake_time,
  output logic [7:0]  transfer_inject,
  output logic        transfer_read,
  output logic [4:0]  transfer_select,
  input  logic        transfer_ack,
  input  logic        clk_current,
  input  logic [31:0] clk_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        current_seen;
  logic        sleep_en;
  logic [15:0] decay_tick;
  logic [3:0]  decay_limit;
  logic [5:0]  wake_time;
  logic [7:0]  parity_inject;
  logic        stale;
  logic        read_wanted;
  logic        read_done;
  logic [4:0]  read_select;
  logic [31:0] read_value;
  logic        pready_q;
  logic        access;
  logic [9:0]  word;
  logic        is_ctrl;
  logic        is_tick;
  logic        is_limit;
  logic        is_wake;
  logic        is_inject;
  logic        is_status;
  logic        is_demand;
  logic        is_hint;
  logic        is_bank;
  logic        writable;
  logic        local_read;
  logic        clk_read;
  logic        bad;
  logic        busy;
  logic        current;
  logic        start;
  logic        acknowledged;
  logic        write;
  logic        complete;
  logic [31:0] local_value;

  // The acknowledge synchronizer resets to 1, so that after a reset no
  // transfer starts before the real acknowledge has been sampled.
  l2_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(transfer_ack),
    .q(ack_seen)
  );

  l2_sync u_current_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(clk_current),
    .q(current_seen)
  );

  // address decode
  assign access = apb_psel & apb_penable & ~pready_q;
  assign word = apb_paddr[11:2];
  assign is_ctrl = word == REG_CTRL[11:2];
  assign is_tick = word == REG_DECAY_TICK[11:2];
  assign is_limit = word == REG_DECAY_LIMIT[11:2];
  assign is_wake = word == REG_WAKE_TIME[11:2];
  assign is_inject = word == REG_PARITY_INJECT[11:2];
  assign is_status = word == REG_CFG_STATUS[11:2];
  assign is_demand = word == REG_WAKE_DEMAND[11:2];
  assign is_hint = word == REG_WAKE_HINT[11:2];
  assign is_bank = apb_paddr[11:6] == REG_BANK_STATUS[11:6];
  assign writable = is_ctrl | is_tick | is_limit | is_wake | is_inject;
  assign local_read = writable | is_status;
  assign clk_read = is_demand | is_hint | is_bank;
  assign bad = ~(local_read | clk_read) | (apb_pwrite & ~writable);

  // transfer control
  assign busy = state != IDLE;
  assign current = current_seen & ~stale & ~busy;
  assign start = ~busy & ~ack_seen & (stale | ~current_seen | (read_wanted & ~read_done));
  assign acknowledged = (state == REQUEST) & ack_seen;

  // A write waits while a transfer is in flight or about to start.
  assign write = access & apb_pwrite & writable & ~busy & ~start;
  assign complete = access & (bad | write | (~apb_pwrite & (local_read | (clk_read & read_done))));

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      transfer_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            transfer_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state <= RELEASE;
            transfer_request <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      transfer_sleep_en <= sleep_en;
      transfer_tick_interval <= decay_tick;
      transfer_decay_limit <= decay_limit;
      transfer_wake_time <= wake_time;
      transfer_inject <= parity_inject;
      transfer_read <= read_wanted;
      transfer_select <= read_select;
    end
  end

  // configuration registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sleep_en <= 1'b0;
      decay_tick <= RESET_DECAY_TICK;
      decay_limit <= RESET_DECAY_LIMIT;
      wake_time <= RESET_WAKE_TIME;
      parity_inject <= 8'd0;
      stale <= 1'b1;
    end else begin
      if (write & is_ctrl) begin
        sleep_en <= apb_pwdata[0];
      end
      if (write & is_tick) begin
        decay_tick <= apb_pwdata[15:0];
      end
      if (write & is_limit) begin
        decay_limit <= apb_pwdata[3:0];
      end
      if (write & is_wake) begin
        wake_time <= apb_pwdata[5:0];
      end
      if (write & is_inject) begin
        parity_inject <= parity_inject | apb_pwdata[7:0];
      end else if (acknowledged) begin
        parity_inject <= parity_inject & ~transfer_inject;
      end
      if (write) begin
        stale <= 1'b1;
      end else if (acknowledged) begin
        stale <= 1'b0;
      end
    end
  end

  // reads of clk-side registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      read_wanted <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (complete) begin
        read_wanted <= 1'b0;
        read_done <= 1'b0;
      end else begin
        if (access & ~apb_pwrite & clk_read) begin
          read_wanted <= 1'b1;
        end
        if ((state == RELEASE) & ~ack_seen & transfer_read) begin
          read_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (access & ~apb_pwrite & clk_read & ~read_wanted) begin
      read_select <= {apb_paddr[8], apb_paddr[5:3], apb_paddr[2]};
    end
    if (acknowledged & transfer_read) begin
      read_value <= clk_read_data;
    end
  end

  // APB response
  assign local_value = ({32{is_ctrl}} & {31'd0, sleep_en})
                     | ({32{is_tick}} & {16'd0, decay_tick})
                     | ({32{is_limit}} & {28'd0, decay_limit})
                     | ({32{is_wake}} & {26'd0, wake_time})
                     | ({32{is_inject}} & {24'd0, parity_inject})
                     | ({32{is_status}} & {30'd0, current, busy});

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      pready_q <= complete | ~apb_psel;
      apb_pslverr <= complete & bad;
      if (complete & ~apb_pwrite & ~bad) begin
        apb_prdata <= clk_read ? read_value : local_value;
      end else begin
        apb_prdata <= 32'd0;
      end
    end
  end

  // The ready idles high between transfers, so it rises one edge after the
  // reset and is low from each setup phase until the access completes. The
  // synchronized reset gates it so that it falls as soon as presetn asserts.
  assign apb_pready = pready_q & rst_n;

endmodule
