// A RAM unit and its netlist under one random stimulus, read data compared at every read clock
`timescale 1ps / 1ps
module tb_ram #(
  parameter int ONE_CLOCK = 0,
  parameter int SKIP_COLLISIONS = 0,
  parameter int AW = 12,
  parameter int CYCLES = 20000
);
  logic clk_w, clk_r;
  logic we, re;
  logic [3:0] be;
  logic [11:0] waddr, raddr;
  logic [143:0] wdata;
  logic [143:0] rdata_rtl, rdata_netlist;

  `UNIT rtl (.*, .rdata(rdata_rtl));
  `UNIT_NETLIST netlist (.*, .rdata(rdata_netlist));

  // clocks, unrelated unless the unit has one
  initial begin
    clk_w = 1'b0;
    clk_r = 1'b0;
  end
  always #4000 clk_w = ~clk_w;
  if (ONE_CLOCK != 0) begin : g_one
    always @(clk_w) clk_r = clk_w;
  end else begin : g_two
    always #6403 clk_r = ~clk_r;
  end

  function automatic logic [143:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Half the addresses come from a window of eight, so that reads often meet writes
  function automatic logic [11:0] random_address(input logic [11:0] window);
    logic [11:0] address;
    address = $urandom_range(1) != 0 ? window + 12'($urandom_range(7)) : 12'($urandom);
    return address & 12'((1 << AW) - 1);
  endfunction

  // write side: fill every word, then random writes
  logic [11:0] window;
  logic        filled;
  int          writes, reads, checks, failures;

  initial begin
    we = 1'b0;
    be = '0;
    waddr = '0;
    wdata = '0;
    window = '0;
    filled = 1'b0;
    writes = 0;
    repeat (4) @(negedge clk_w);
    for (int address = 0; address < 4096; address++) begin
      we = 1'b1;
      be = '1;
      waddr = 12'(address);
      wdata = random_data();
      @(negedge clk_w);
    end
    filled = 1'b1;
    forever begin
      if ($urandom_range(63) == 0) window = 12'($urandom);
      we = $urandom_range(1) != 0;
      be = 4'($urandom);
      waddr = random_address(window);
      wdata = random_data();
      writes += int'(we);
      @(negedge clk_w);
    end
  end

  // read side
  logic started;

  initial begin
    re = 1'b0;
    raddr = '0;
    reads = 0;
    @(posedge filled);
    @(negedge clk_r);
    forever begin
      re = $urandom_range(3) != 0;
      raddr = random_address(window);
      reads += int'(re);
      @(negedge clk_r);
    end
  end

  // The read data is compared half a read cycle after each edge. A collision
  // is left out where the RTL itself gives no defined data, as the table bank
  // reads on every cycle, enabled or not.
  logic collision;

  initial begin
    started = 1'b0;
    checks = 0;
    failures = 0;
  end

  always @(posedge clk_r) begin
    collision <= ONE_CLOCK != 0 && we && waddr == raddr;
    if (filled && re) started <= 1'b1;
  end

  always @(negedge clk_r) begin
    if (started && !(SKIP_COLLISIONS != 0 && collision)) begin
      checks++;
      if (rdata_rtl !== rdata_netlist) begin
        failures++;
        if (failures <= 5)
          $display("mismatch at %0t ps: RTL %h, netlist %h", $time, rdata_rtl, rdata_netlist);
      end
    end
  end

  initial begin
    repeat (4096 + CYCLES) @(posedge clk_w);
    if (failures == 0 && checks > CYCLES / 2 && writes > CYCLES / 4)
      $display("PASS %0d reads compared, %0d writes, %0d reads", checks, writes, reads);
    else
      $display("FAIL %0d of %0d reads differ, %0d writes, %0d reads", failures, checks, writes, reads);
    $finish;
  end
endmodule
