// Four-state run: no unknown control output after reset, and the FIPS 197 C.1 block
module tb_aes_4state;
  import qlb_pkg::*;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       key_wr_valid = 1'b0;
  key_write_t key_wr;
  logic       key_wr_done, key_wr_refused;
  logic [6:0] key_enable = '0;
  logic [6:0] key_ready;
  logic       req_valid = 1'b0;
  logic [2:0] req_codepoint = 3'd2;
  logic [127:0] req_ct = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  logic       resp_valid;
  aes_resp_t  resp;
  int         passed = 0, failed = 0;

  qlb_aes_bank dut (.*);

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

  initial begin
    key_wr.codepoint = 3'd2;
    key_wr.key       = 128'h000102030405060708090a0b0c0d0e0f;
    key_wr.sid_len   = 4'd8;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    @(negedge clk);
    check((^{key_wr_done, key_wr_refused, key_ready, resp_valid, resp.valid}) !== 1'bx,
          "control outputs known after reset");

    key_wr_valid = 1'b1;
    @(posedge clk);
    #1 key_wr_valid = 1'b0;
    wait (key_wr_done === 1'b1);
    check(key_wr_refused === 1'b0 && key_ready === 7'b0000100, "key commit done");
    @(posedge clk);
    #1 key_enable = 7'b0000100;
    req_valid = 1'b1;
    @(posedge clk);
    #1 req_valid = 1'b0;
    wait (resp_valid === 1'b1);
    check(resp.valid === 1'b1 && resp.pt === 128'h00112233445566778899aabbccddeeff && resp.sid_len === 4'd8,
          "FIPS 197 C.1 decrypts");
    repeat (3) @(negedge clk);
    check((^{key_wr_done, key_wr_refused, key_ready, resp_valid, resp.valid}) !== 1'bx,
          "control outputs known after traffic");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
