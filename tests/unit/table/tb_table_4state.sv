// Four-state run: no unknown control output after reset, then an insert, a lookup and a delete
module tb_table_4state;
  import qlb_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        up;
  logic        req_credit;
  logic        req_valid = 1'b0;
  table_req_t  req;
  logic        resp_valid;
  table_resp_t resp;
  int          passed = 0, failed = 0;
  int          low = 0;

  qlb_cid_table dut (.*);

  always #5 clk = ~clk;

  task automatic check(input logic ok, input string name);
    if (ok === 1'b1) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic operate(input table_op_e op);
    req.op = op;
    req_valid = 1'b1;
    @(negedge clk);
    req_valid = 1'b0;
    wait (resp_valid === 1'b1);
    @(negedge clk);
  endtask

  initial begin
    req = '0;
    req.key = 128'h0123456789abcdef_fedcba9876543210;
    req.ptr = 15'h1234;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    check((^{up, req_credit, resp_valid}) !== 1'bx, "control outputs known after reset");
    while (up !== 1'b1 && low < 2000) begin
      @(negedge clk);
      low++;
    end
    check(low == 1024, "up after the 1024-cycle sweep");

    operate(TOP_INSERT);
    check(resp.write === TW_DONE && resp.entry.valid === 1'b1, "insert done");
    operate(TOP_LOOKUP);
    check(resp.hit === TR_HIT && resp.entry.ptr === 15'h1234, "lookup hits");
    req.loc = resp.loc;
    req.expected = resp.entry;
    operate(TOP_DELETE_IF);
    check(resp.write === TW_DONE, "delete done");
    operate(TOP_LOOKUP);
    check(resp.hit === TR_MISS, "lookup misses after the delete");
    check((^{up, req_credit, resp_valid, resp}) !== 1'bx, "outputs known after traffic");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
