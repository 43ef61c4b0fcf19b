// Carry-chain adder of the SipHash round against a plain sum, on the RTL or on its netlist
`timescale 1ns/1ps
module tb_add3;

  logic [63:0] a, b, c, sum;

  qlb_host_add3 dut (.a(a), .b(b), .c(c), .sum(sum));

  int passed = 0;
  int failed = 0;

  task automatic check(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    logic [63:0] expected;
    a = x;
    b = y;
    c = z;
    #1;
    expected = x + (y ^ z);
    if (sum === expected) passed++;
    else begin
      failed++;
      if (failed <= 5) $display("FAIL %016x + (%016x ^ %016x) gave %016x, expected %016x", x, y, z, sum, expected);
    end
  endtask

  initial begin
    // carries through the whole chain, in both operands
    check('1, 64'h1, '0);
    check(64'h1, '0, '1);
    check('1, '1, '0);
    check('0, '1, '1);
    check(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000, '0);
    for (int i = 0; i < 4000; i++)
      check({$urandom, $urandom}, {$urandom, $urandom}, i % 4 == 0 ? 64'h0 : {$urandom, $urandom});
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
