// APB master on pclk
class l2_apb_agent;
  virtual l2_apb_if vif;
  virtual l2_ctrl_if ctrl;
  bit busy;
  int last_waits;
  bit last_aborted;
  real pclk_period;
  longint edge_count;
  longint release_edge;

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
    fork
      forever begin
        @(posedge vif.pclk);
        edge_count++;
      end
    join_none
  endtask

  // The bus is sampled at the falling edge of pclk and driven a tenth of a
  // period after the rising edge, like the clk-side ports.
  local task next_drive();
    @(posedge vif.pclk);
    #(pclk_period * 0.1);
  endtask

  // One transfer, completed at the rising edge after a falling edge that
  // samples apb_pready high in the access phase
  task transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                output bit err);
    while (busy)
      @(posedge vif.pclk);
    busy = 1;
    last_waits = 0;
    last_aborted = 0;
    rdata = '0;
    err = 0;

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
    finish(write, addr, rdata, err);
  endtask

  local task finish(bit write, logic [11:0] addr, logic [31:0] rdata, bit err);
    next_drive();
    vif.psel <= 0;
    vif.penable <= 0;
    vif.pwdata <= $urandom;
    if (!write && err && !last_aborted && rdata != '0)
      fail($sformatf("APB read of %03h failed with pslverr but returned %08h instead of 0", addr, rdata));
    busy = 0;
  endtask

  // A read whose access phase starts while presetn is asserted and goes on
  // across its release. It returns the number of pclk edges from the release
  // to the edge that completes it.
  task read_across_reset(logic [11:0] addr, output logic [31:0] rdata, output bit err, output int edges);
    while (busy)
      @(posedge vif.pclk);
    busy = 1;
    last_waits = 0;
    last_aborted = 0;
    rdata = '0;
    err = 0;
    edges = 0;
    release_edge = -1;
    fork
      begin
        @(posedge ctrl.presetn);
        release_edge = edge_count;
      end
    join_none
    next_drive();
    vif.psel <= 1;
    vif.penable <= 0;
    vif.pwrite <= 0;
    vif.paddr <= addr;
    next_drive();
    vif.penable <= 1;
    forever begin
      @(negedge vif.pclk);
      if (release_edge >= 0)
        edges = int'(edge_count - release_edge) + 1;
      if (ctrl.presetn && vif.pready) begin
        rdata = vif.prdata;
        err = vif.pslverr;
        break;
      end
      last_waits++;
      if (edges > 40) begin
        err = 1;
        break;
      end
    end
    finish(0, addr, rdata, err);
  endtask

  task write(logic [11:0] addr, logic [31:0] data, output bit err);
    logic [31:0] unused;
    transfer(1, addr, data, unused, err);
  endtask

  task read(logic [11:0] addr, output logic [31:0] data, output bit err);
    transfer(0, addr, '0, data, err);
  endtask
endclass
