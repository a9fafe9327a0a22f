// Every register, bad accesses, wait states and configuration transfers
class l2_test_apb extends l2_env;
  task expect_error(bit write, logic [11:0] addr);
    logic [31:0] value;
    bit err;
    if (write)
      apb.write(addr, 32'hffff_ffff, err);
    else
      apb.read(addr, value, err);
    if (!err)
      fail($sformatf("APB %s of %03h completed without pslverr", write ? "write" : "read", addr));
  endtask

  task expect_all(logic [31:0] ctrl_value, logic [31:0] tick, logic [31:0] limit, logic [31:0] wake,
                  string what);
    apb_expect(REG_CTRL, ctrl_value, what);
    apb_expect(REG_DECAY_TICK, tick, what);
    apb_expect(REG_DECAY_LIMIT, limit, what);
    apb_expect(REG_WAKE_TIME, wake, what);
    apb_expect(REG_PARITY_INJECT, 0, what);
  endtask

  task body();
    logic [31:0] value;
    logic [31:0] random_value;
    logic [11:0] unmapped[$] = '{12'h018, 12'h01c, 12'h028, 12'h02c, 12'h0fc, 12'h140, 12'h144, 12'h200,
                                 12'h800, 12'hffc};
    logic [11:0] read_only[$];
    bit err;
    bit busy_seen;
    bit stale_seen;
    int waits;

    // values after reset
    expect_all(0, 32'(RESET_DECAY_TICK), 32'(RESET_DECAY_LIMIT), 32'(RESET_WAKE_TIME), "reset value");
    apb_expect(REG_CFG_STATUS, 2, "CFG_STATUS after the reset transfer");
    apb_expect(REG_WAKE_DEMAND, 0, "reset value");
    apb_expect(REG_WAKE_HINT, 0, "reset value");
    for (int bank = 0; bank < BANKS; bank++) begin
      apb_expect(REG_BANK_STATUS + 12'(8 * bank), 0, "reset value");
      waits = apb.last_waits;
      $display("BANK_STATUS %0d read with %0d wait states", bank, waits);
      if (waits < 2 || waits > 30)
        fail($sformatf("a BANK_STATUS read took %0d wait states, want about 10", waits));
      apb_expect(REG_BANK_PARITY + 12'(8 * bank), 0, "reset value");
    end

    // field widths
    apb_write(REG_CTRL, 32'hffff_fffe);
    apb_write(REG_DECAY_TICK, 32'hffff_ffff);
    apb_write(REG_DECAY_LIMIT, 32'hffff_ffff);
    apb_write(REG_WAKE_TIME, 32'hffff_ffff);
    wait_landed();
    expect_all(0, 32'hffff, 32'hf, 32'h3f, "all ones written");
    for (int n = 0; n < 4; n++) begin
      random_value = $urandom;
      apb_write(REG_DECAY_TICK, random_value);
      apb_expect(REG_DECAY_TICK, random_value & 32'hffff, "random DECAY_TICK");
      random_value = $urandom;
      apb_write(REG_DECAY_LIMIT, random_value);
      apb_expect(REG_DECAY_LIMIT, random_value & 32'hf, "random DECAY_LIMIT");
      random_value = $urandom;
      apb_write(REG_WAKE_TIME, random_value);
      apb_expect(REG_WAKE_TIME, random_value & 32'h3f, "random WAKE_TIME");
    end
    // SLEEP_EN stays 0 here. The sleep and reset runs check its effect.
    apb_write(REG_PARITY_INJECT, 0);
    apb_write(REG_DECAY_TICK, 0);
    apb_write(REG_DECAY_LIMIT, 0);
    apb_write(REG_WAKE_TIME, 0);
    expect_all(0, 0, 0, 0, "zeros written");

    // address bits 1:0 are ignored
    apb_write(REG_DECAY_TICK + 12'd3, 32'h1234);
    apb_expect(REG_DECAY_TICK + 12'd1, 32'h1234, "DECAY_TICK through bits 1:0");
    apb_write(REG_DECAY_LIMIT + 12'd2, 5);
    apb_expect(REG_DECAY_LIMIT + 12'd3, 5, "DECAY_LIMIT through bits 1:0");

    // a write during a transfer waits, and BUSY shows the transfer
    apb_write(REG_CTRL, 0);
    apb_write(REG_WAKE_TIME, 9);
    waits = apb.last_waits;
    $display("write behind a transfer took %0d wait states", waits);
    if (waits == 0)
      fail("a write issued during a configuration transfer had no wait state");
    busy_seen = 0;
    stale_seen = 0;
    for (int n = 0; n < 3; n++) begin
      apb_write(REG_DECAY_TICK, 1024);
      apb_read(REG_CFG_STATUS, value);
      if (value[0])
        busy_seen = 1;
      if (!value[1])
        stale_seen = 1;
      wait_landed();
    end
    if (!busy_seen)
      fail("CFG_STATUS.BUSY was never seen right after a write");
    if (!stale_seen)
      fail("CFG_STATUS.CURRENT was never seen low right after a write");

    // a write of PARITY_INJECT is a configuration write too
    apb_write(REG_PARITY_INJECT, 0);
    apb_read(REG_CFG_STATUS, value);
    if (value[1])
      fail($sformatf("CFG_STATUS reads %08h right after a write of PARITY_INJECT, CURRENT should be 0", value));
    wait_landed();

    // bad addresses and read-only registers
    read_only = '{REG_CFG_STATUS, REG_WAKE_DEMAND, REG_WAKE_HINT};
    for (int bank = 0; bank < BANKS; bank++) begin
      read_only.push_back(REG_BANK_STATUS + 12'(8 * bank));
      read_only.push_back(REG_BANK_PARITY + 12'(8 * bank));
    end
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i]);
      expect_error(1, unmapped[i]);
      apb_expect(REG_CFG_STATUS, 2, "CFG_STATUS right after a write to an unmapped address");
    end
    foreach (read_only[i]) begin
      expect_error(1, read_only[i]);
      apb_expect(REG_CFG_STATUS, 2, "CFG_STATUS right after a write to a read-only register");
    end
    wait_landed();
    expect_all(0, 1024, 5, 9, "after bad writes");
    apb_expect(REG_WAKE_DEMAND, 0, "WAKE_DEMAND after a bad write");
    apb_expect(REG_WAKE_HINT, 0, "WAKE_HINT after a bad write");
    for (int bank = 0; bank < BANKS; bank++) begin
      apb_expect(REG_BANK_STATUS + 12'(8 * bank), 0, "BANK_STATUS after a bad write");
      apb_expect(REG_BANK_PARITY + 12'(8 * bank), 0, "BANK_PARITY after a bad write");
    end

    // status reads while the core ports are busy
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 1; tag <= 4; tag++)
        pool.push_back(addr_of(bank, 3, tag));
    end
    fork
      traffic(0, 80);
      traffic(1, 80);
      traffic(2, 80);
      traffic(3, 80);
      for (int n = 0; n < 12; n++)
        apb_expect(REG_BANK_STATUS + 12'(8 * (n % BANKS)), 0, "BANK_STATUS under traffic");
    join
    configure(0, 32'(RESET_DECAY_TICK), 32'(RESET_DECAY_LIMIT), 32'(RESET_WAKE_TIME));
    expect_all(0, 32'(RESET_DECAY_TICK), 32'(RESET_DECAY_LIMIT), 32'(RESET_WAKE_TIME), "restored");
  endtask
endclass
