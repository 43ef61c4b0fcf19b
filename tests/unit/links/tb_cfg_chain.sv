// Configuration bus of 13 nodes against the register map of the interface specification
`timescale 1ns/1ps

module tb_cfg_chain;
  import qlb_pkg::*;

  localparam int HOPS = 13;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic     rst = 1'b1;
  cfg_bus_t bus [HOPS + 1];
  cfg_t     copy [HOPS];

  initial bus[0] = '0;

  for (genvar k = 0; k < HOPS; k++) begin : hop
    qlb_cfg_node node (.clk, .rst, .bus_in(bus[k]), .bus_out(bus[k + 1]), .cfg(copy[k]));
  end

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("FAIL %s", what);
    end
  endtask

  // Reference, typed in from the register map

  function automatic cfg_t map_reset();
    cfg_t c = '0;
    c.quic_port     = 443;
    c.report_port   = 7447;
    c.epoch_cycles  = 8388608;
    c.path_timeout  = 10;
    c.idle_timeout  = 300;
    c.budget_full   = 2048;
    c.refill        = 64;
    c.refill_cap    = 256;
    c.scan_interval = 256;
    c.out_thresh    = 160;
    c.global_thresh = 480;
    return c;
  endfunction

  // MAC byte b sits in bits [47-8b -: 8], byte 0 first on the wire
  function automatic logic [47:0] mac_write(input logic [47:0] mac, input bit high, input logic [31:0] data);
    logic [47:0] m = mac;
    if (high) begin
      m[47:40] = data[15:8];
      m[39:32] = data[7:0];
    end else
      for (int b = 2; b < 6; b++) m[47 - 8*b -: 8] = data[31 - 8*(b - 2) -: 8];
    return m;
  endfunction

  function automatic bit is_config(input logic [15:0] addr);
    return (addr >= 16'h0010 && addr <= 16'h0015) || (addr >= 16'h0018 && addr <= 16'h002F) ||
           (addr >= 16'h0030 && addr <= 16'h0033) || (addr >= 16'h0038 && addr <= 16'h003F) ||
           addr == 16'h0040 || addr == 16'h0080;
  endfunction

  function automatic cfg_t map_apply(input cfg_t cfg, input logic [15:0] addr, input logic [31:0] data);
    cfg_t c = cfg;
    int   p, i;

    if (addr >= 16'h0010 && addr <= 16'h0015) begin
      p = int'(addr) - 'h10;
      c.port_enable[p] = data[0];
      c.port_role[p]   = data[1];
      c.uplink[p]      = data[6:4];
    end
    if (addr >= 16'h0018 && addr <= 16'h0023) begin
      p = (int'(addr) - 'h18) / 2;
      c.port_mac[p] = mac_write(c.port_mac[p], addr[0] == 1'b0, data);
    end
    if (addr == 16'h0024 || addr == 16'h0025) c.gw_mac = mac_write(c.gw_mac, addr == 16'h0024, data);
    if (addr == 16'h0026) begin
      c.quic_port   = data[15:0];
      c.report_port = data[31:16];
    end
    if (addr == 16'h0027) c.epoch_cycles  = data[23:0];
    if (addr == 16'h0028) c.path_timeout  = data[10:0];
    if (addr == 16'h0029) c.idle_timeout  = data[10:0];
    if (addr == 16'h002A) c.budget_full   = data[12:0];
    if (addr == 16'h002B) c.refill        = data[12:0];
    if (addr == 16'h002C) c.refill_cap    = data[12:0];
    if (addr == 16'h002D) c.scan_interval = data[15:0];
    if (addr == 16'h002E) c.out_thresh    = data[9:0];
    if (addr == 16'h002F) c.global_thresh = data[9:0];
    if (addr >= 16'h0030 && addr <= 16'h0033) c.hash_seed[int'(addr) - 'h30] = data;

    // key bit 0 is FP_KEY[0] bit 31, and cfg_t holds key bit 0 in [255]
    if (addr >= 16'h0038 && addr <= 16'h003F) begin
      i = int'(addr) - 'h38;
      for (int b = 0; b < 32; b++) c.fp_key[255 - (32*i + 31 - b)] = data[b];
    end

    if (addr == 16'h0040) c.key_enable = data[6:0];
    if (addr == 16'h0080) c.card_ipv4  = data;
    return c;
  endfunction

  // name every field that differs
  function automatic string differences(input cfg_t got, input cfg_t want);
    string s = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (got.port_enable[p] !== want.port_enable[p]) s = {s, $sformatf(" port_enable[%0d]", p)};
      if (got.port_role[p] !== want.port_role[p]) s = {s, $sformatf(" port_role[%0d]", p)};
      if (got.uplink[p] !== want.uplink[p]) s = {s, $sformatf(" uplink[%0d]", p)};
      if (got.port_mac[p] !== want.port_mac[p])
        s = {s, $sformatf(" port_mac[%0d] %h/%h", p, got.port_mac[p], want.port_mac[p])};
    end
    if (got.gw_mac !== want.gw_mac) s = {s, $sformatf(" gw_mac %h/%h", got.gw_mac, want.gw_mac)};
    if (got.quic_port !== want.quic_port) s = {s, $sformatf(" quic_port %0d/%0d", got.quic_port, want.quic_port)};
    if (got.report_port !== want.report_port) s = {s, $sformatf(" report_port %0d/%0d", got.report_port, want.report_port)};
    if (got.epoch_cycles !== want.epoch_cycles) s = {s, $sformatf(" epoch_cycles %0d/%0d", got.epoch_cycles, want.epoch_cycles)};
    if (got.path_timeout !== want.path_timeout) s = {s, $sformatf(" path_timeout %0d/%0d", got.path_timeout, want.path_timeout)};
    if (got.idle_timeout !== want.idle_timeout) s = {s, $sformatf(" idle_timeout %0d/%0d", got.idle_timeout, want.idle_timeout)};
    if (got.budget_full !== want.budget_full) s = {s, $sformatf(" budget_full %0d/%0d", got.budget_full, want.budget_full)};
    if (got.refill !== want.refill) s = {s, $sformatf(" refill %0d/%0d", got.refill, want.refill)};
    if (got.refill_cap !== want.refill_cap) s = {s, $sformatf(" refill_cap %0d/%0d", got.refill_cap, want.refill_cap)};
    if (got.scan_interval !== want.scan_interval) s = {s, $sformatf(" scan_interval %0d/%0d", got.scan_interval, want.scan_interval)};
    if (got.out_thresh !== want.out_thresh) s = {s, $sformatf(" out_thresh %0d/%0d", got.out_thresh, want.out_thresh)};
    if (got.global_thresh !== want.global_thresh) s = {s, $sformatf(" global_thresh %0d/%0d", got.global_thresh, want.global_thresh)};
    for (int k = 0; k < 4; k++)
      if (got.hash_seed[k] !== want.hash_seed[k]) s = {s, $sformatf(" hash_seed[%0d] %h/%h", k, got.hash_seed[k], want.hash_seed[k])};
    if (got.fp_key !== want.fp_key) s = {s, $sformatf(" fp_key %h/%h", got.fp_key, want.fp_key)};
    if (got.key_enable !== want.key_enable) s = {s, $sformatf(" key_enable %b/%b", got.key_enable, want.key_enable)};
    if (got.card_ipv4 !== want.card_ipv4) s = {s, $sformatf(" card_ipv4 %h/%h", got.card_ipv4, want.card_ipv4)};
    return s;
  endfunction

  // Expected copy of every node, cycle by cycle

  cfg_t     expected [HOPS];
  cfg_bus_t history [HOPS];
  int       cycle = 0;

  // One cycle with the given bus input. Node k applies the write it saw k
  // cycles after the first node, so its copy changes k + 1 cycles after the
  // write enters the chain.
  task automatic step(input cfg_bus_t write, input bit rst_next);
    string diff;

    @(posedge clk);
    #2;
    rst    = rst_next;
    bus[0] = write;

    #7;
    cycle++;
    for (int k = 0; k < HOPS; k++) begin
      diff = differences(copy[k], expected[k]);
      if (diff != "") begin
        errors++;
        if (errors <= 10) $display("FAIL node %0d at cycle %0d differs in%s", k, cycle, diff);
      end
    end

    for (int k = HOPS - 1; k > 0; k--) history[k] = history[k - 1];
    history[0] = write;
    for (int k = 0; k < HOPS; k++) begin
      if (rst) expected[k] = map_reset();
      else if (history[k].valid) expected[k] = map_apply(expected[k], history[k].addr, history[k].data);
    end
    if (rst) for (int k = 0; k < HOPS; k++) history[k] = '0;
  endtask

  function automatic cfg_bus_t write_of(input logic [15:0] addr, input logic [31:0] data);
    cfg_bus_t w;
    w.valid = 1'b1;
    w.addr  = addr;
    w.data  = data;
    return w;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) step('0, 1'b0);
  endtask

  logic [15:0] registers[$];
  logic [15:0] others[$];
  logic [15:0] addr;
  logic [31:0] data;
  cfg_t        previous [HOPS];
  int          start_errors;
  bit          moved;

  initial begin
    for (int a = 'h10; a <= 'h80; a++) if (is_config(16'(a))) registers.push_back(16'(a));
    for (int a = 0; a < 'h100; a++) if (!is_config(16'(a))) others.push_back(16'(a));
    others.push_back(16'h0800);
    others.push_back(16'h0880);
    others.push_back(16'h08A0);
    others.push_back(16'h1000);
    others.push_back(16'h1010);
    others.push_back(16'h8026);
    others.push_back(16'hFFFF);

    // field widths of the register map
    check($bits(copy[0].uplink[0]) == 3 && $bits(copy[0].port_mac[0]) == 48 && $bits(copy[0].epoch_cycles) == 24 &&
          $bits(copy[0].path_timeout) == 11 && $bits(copy[0].idle_timeout) == 11 && $bits(copy[0].budget_full) == 13 &&
          $bits(copy[0].refill) == 13 && $bits(copy[0].refill_cap) == 13 && $bits(copy[0].scan_interval) == 16 &&
          $bits(copy[0].out_thresh) == 10 && $bits(copy[0].global_thresh) == 10 && $bits(copy[0].key_enable) == 7 &&
          $bits(copy[0].fp_key) == 256 && $bits(copy[0].hash_seed) == 128 && $bits(copy[0].card_ipv4) == 32,
          "a field of cfg_t is not as wide as the register map gives");

    // reset values, with rst high from time 0
    for (int k = 0; k < HOPS; k++) expected[k] = map_reset();
    repeat (3) step('0, 1'b1);
    idle(1);
    for (int k = 0; k < HOPS; k++)
      check(copy[k] === map_reset(), $sformatf("node %0d reset values differ in%s", k, differences(copy[k], map_reset())));
    check(bus[HOPS].valid === 1'b0, "last node passes a write out of reset");

    // every register alone, and the cycle that each node's copy changes in
    foreach (registers[r]) begin
      addr = registers[r];
      data = $urandom;
      if (map_apply(expected[0], addr, data) === expected[0]) data = ~data;
      for (int k = 0; k < HOPS; k++) previous[k] = copy[k];
      start_errors = errors;
      step(write_of(addr, data), 1'b0);
      for (int t = 1; t <= HOPS + 2; t++) begin
        step('0, 1'b0);
        for (int k = 0; k < HOPS; k++) begin
          moved = copy[k] !== previous[k];
          if (moved != (t >= k + 1)) begin
            errors++;
            if (errors <= 10)
              $display("FAIL write of %h to %h: node %0d %s %0d cycles after it entered", data, addr, k,
                       moved ? "changed" : "unchanged", t);
          end
        end
      end
      check(errors == start_errors, $sformatf("register %h written with %h", addr, data));
    end

    // other addresses change nothing
    start_errors = errors;
    for (int k = 0; k < HOPS; k++) previous[k] = copy[k];
    foreach (others[o]) begin
      step(write_of(others[o], $urandom), 1'b0);
      idle($urandom_range(0, 1));
    end
    repeat (500) begin
      addr = 16'($urandom);
      if (!is_config(addr)) step(write_of(addr, $urandom), 1'b0);
    end
    idle(HOPS + 2);
    for (int k = 0; k < HOPS; k++)
      check(copy[k] === previous[k], $sformatf("node %0d changed by other addresses in%s", k, differences(copy[k], previous[k])));
    check(errors == start_errors, "writes to other addresses");

    // a write every cycle, mostly to configuration registers
    start_errors = errors;
    repeat (3000) begin
      if ($urandom_range(0, 9) < 8) addr = registers[$urandom_range(0, registers.size() - 1)];
      else addr = others[$urandom_range(0, others.size() - 1)];
      step(write_of(addr, $urandom), 1'b0);
    end
    idle(HOPS + 2);
    check(errors == start_errors, "back-to-back writes");

    // reset with writes in flight returns every copy to its reset value
    start_errors = errors;
    repeat (5) begin
      repeat ($urandom_range(1, 40)) step(write_of(registers[$urandom_range(0, registers.size() - 1)], $urandom), 1'b0);
      repeat ($urandom_range(1, 3)) step(write_of(registers[$urandom_range(0, registers.size() - 1)], $urandom), 1'b1);
      idle(HOPS + 2);
      for (int k = 0; k < HOPS; k++)
        check(copy[k] === map_reset(), $sformatf("node %0d after reset in traffic differs in%s", k, differences(copy[k], map_reset())));
    end
    check(errors == start_errors, "reset with writes in flight");
    check(errors == 0, $sformatf("%0d node copies differed from the register map over the run", errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_cfg_chain timed out");
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
