// APB master on pclk
class l2_apb_agent;
  virtual l2_apb_if vif;
  virtual l2_ctrl_if ctrl;
  bit busy;
  int last_waits;
  bit last_aborted;
  real pclk_period;

  function new(virtual l2_apb_if vif, virtual l2_ctrl_if ctrl, real pclk_period);
    this.vif = vif;
    this.ctrl = ctrl;
    this.pclk_period = pclk_period;
  endfunction

  task start();
    vif.psel <= 0;
    vif.penable <= 0;
    vif.pwrite <= 0;
    vif.paddr <= '0;
    vif.pwdata <= '0;
  endtask

  // The bus is sampled at the falling edge of pclk and driven a tenth of a
  // period after the rising edge, like the clk-side ports.
  local task next_drive();
    @(posedge vif.pclk);
    #(pclk_period * 0.1);
  endtask

  // One transfer, completed at the rising edge after a falling edge that
  // samples apb_pready high. With at_ready set, the setup phase follows the
  // first such edge, or 40 edges without one.
  task transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                output bit err, input bit at_ready = 0);
    while (busy)
      @(posedge vif.pclk);
    busy = 1;
    last_waits = 0;
    last_aborted = 0;
    rdata = '0;
    err = 0;
    if (at_ready) begin
      for (int edges = 0; edges < 40; edges++) begin
        @(negedge vif.pclk);
        if (ctrl.presetn && vif.pready)
          break;
      end
    end

    // setup
    next_drive();
    vif.psel <= 1;
    vif.penable <= 0;
    vif.pwrite <= write;
    vif.paddr <= addr;
    vif.pwdata <= write ? wdata : $urandom;

    // access, then wait states until pready
    next_drive();
    vif.penable <= 1;
    forever begin
      @(negedge vif.pclk);
      if (!ctrl.presetn) begin
        last_aborted = 1;
        err = 1;
        break;
      end
      if (vif.pready) begin
        rdata = vif.prdata;
        err = vif.pslverr;
        break;
      end
      last_waits++;
    end
    next_drive();
    vif.psel <= 0;
    vif.penable <= 0;
    vif.pwdata <= $urandom;
    if (!write && err && !last_aborted && rdata != '0)
      fail($sformatf("APB read of %03h failed with pslverr but returned %08h instead of 0", addr, rdata));
    busy = 0;
  endtask

  task write(logic [11:0] addr, logic [31:0] data, output bit err, input bit at_ready = 0);
    logic [31:0] unused;
    transfer(1, addr, data, unused, err, at_ready);
  endtask

  task read(logic [11:0] addr, output logic [31:0] data, output bit err, input bit at_ready = 0);
    transfer(0, addr, '0, data, err, at_ready);
  endtask
endclass
