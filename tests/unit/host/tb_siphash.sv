// SipHash-2-4 core against the reference vectors
`timescale 1ns/1ps
module tb_siphash;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [63:0] k0, k1;
  logic [3:0]  blocks;
  logic [15:0] block_select;
  logic [63:0] block;
  logic        busy, done;
  logic [63:0] tag;

  always #5 clk = !clk;

  qlb_host_siphash #(.MAX_BLOCKS(16)) dut (
    .clk(clk), .rst(rst), .start(start), .k0(k0), .k1(k1), .blocks(blocks),
    .block_select(block_select), .block(block), .busy(busy), .done(done), .tag(tag)
  );

  // cores that make the final length block themselves, as the report unit uses them
  logic        words_start = 1'b0;
  logic [7:0]  words_select;
  logic [1:0]  ack_select;
  logic [63:0] words_block, words_tag, ack_tag;
  logic        words_busy, words_done, ack_busy, ack_done;

  qlb_host_siphash #(.MAX_BLOCKS(8), .WHOLE_WORDS(7)) dut_words (
    .clk(clk), .rst(rst), .start(words_start), .k0(k0), .k1(k1), .blocks(4'd8),
    .block_select(words_select), .block(words_block), .busy(words_busy), .done(words_done),
    .tag(words_tag)
  );

  qlb_host_siphash #(.MAX_BLOCKS(2), .WHOLE_WORDS(1)) dut_ack (
    .clk(clk), .rst(rst), .start(words_start), .k0(k0), .k1(k1), .blocks(4'd2),
    .block_select(ack_select), .block(words_block), .busy(ack_busy), .done(ack_done),
    .tag(ack_tag)
  );

  // Both selects step together, so one block serves both. The length blocks get filler (word 7)
  // or the next message word (word 1 for the one-word core), which the cores must ignore.
  always_comb begin
    words_block = 64'hdead_beef_dead_beef;
    for (int b = 0; b < 7; b++) if (words_select[b]) words_block = words[b];
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // message bytes and their blocks, final length block included
  logic [7:0]  message [64];
  logic [63:0] words [9];
  int          length;

  always_comb begin
    block = '0;
    for (int b = 0; b < 9; b++) if (block_select[b]) block |= words[b];
  end

  function automatic logic [63:0] rotl(input logic [63:0] x, input int b);
    return (x << b) | (x >> (64 - b));
  endfunction

  // straightforward reference, written from the algorithm description
  function automatic logic [63:0] reference(input int n);
    logic [63:0] v [4];
    logic [63:0] m;
    int blocks_full;
    v[0] = k0 ^ 64'h736f6d6570736575;
    v[1] = k1 ^ 64'h646f72616e646f6d;
    v[2] = k0 ^ 64'h6c7967656e657261;
    v[3] = k1 ^ 64'h7465646279746573;
    blocks_full = n / 8;
    for (int b = 0; b <= blocks_full; b++) begin
      m = '0;
      if (b < blocks_full) begin
        for (int i = 0; i < 8; i++) m[8*i +: 8] = message[8*b + i];
      end else begin
        for (int i = 0; i < n % 8; i++) m[8*i +: 8] = message[8*b + i];
        m[63:56] = 8'(n);
      end
      v[3] ^= m;
      for (int r = 0; r < 2; r++) begin
        v[0] += v[1]; v[1] = rotl(v[1], 13); v[1] ^= v[0]; v[0] = rotl(v[0], 32);
        v[2] += v[3]; v[3] = rotl(v[3], 16); v[3] ^= v[2];
        v[0] += v[3]; v[3] = rotl(v[3], 21); v[3] ^= v[0];
        v[2] += v[1]; v[1] = rotl(v[1], 17); v[1] ^= v[2]; v[2] = rotl(v[2], 32);
      end
      v[0] ^= m;
    end
    v[2] ^= 64'hff;
    for (int r = 0; r < 4; r++) begin
      v[0] += v[1]; v[1] = rotl(v[1], 13); v[1] ^= v[0]; v[0] = rotl(v[0], 32);
      v[2] += v[3]; v[3] = rotl(v[3], 16); v[3] ^= v[2];
      v[0] += v[3]; v[3] = rotl(v[3], 21); v[3] ^= v[0];
      v[2] += v[1]; v[1] = rotl(v[1], 17); v[1] ^= v[2]; v[2] = rotl(v[2], 32);
    end
    return v[0] ^ v[1] ^ v[2] ^ v[3];
  endfunction

  // output bytes as printed in the reference vectors, first byte first
  function automatic logic [63:0] printed(input logic [63:0] value);
    logic [63:0] bytes;
    for (int i = 0; i < 8; i++) bytes[63 - 8*i -: 8] = value[8*i +: 8];
    return bytes;
  endfunction

  task automatic run_core(input int n, output logic [63:0] result, output int cycles);
    int full;
    full = n / 8;
    for (int b = 0; b < 9; b++) words[b] = '0;
    for (int i = 0; i < n; i++) words[i / 8][8*(i % 8) +: 8] = message[i];
    words[full][63:56] = 8'(n);
    blocks = 4'(full + 1);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    result = tag;
  endtask

  initial begin
    logic [63:0] result;
    int cycles;
    logic [63:0] model;

    for (int i = 0; i < 64; i++) message[i] = 8'(i);
    k0 = 64'h0706050403020100;
    k1 = 64'h0f0e0d0c0b0a0908;
    blocks = 4'd1;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // The SipHash paper, Appendix A, prints the tag bytes least significant first.
    model = reference(0);
    check(printed(model) == 64'h310e0edd47db6f72, $sformatf("reference n=0 %016x", printed(model)));
    model = reference(63);
    check(printed(model) == 64'h724506eb4c328a95, $sformatf("reference n=63 %016x", printed(model)));

    for (int n = 0; n < 64; n++) begin
      run_core(n, result, cycles);
      check(result == reference(n), $sformatf("core n=%0d %016x expected %016x", n, result, reference(n)));
      check(cycles == 2 * (n / 8 + 1) + 5, $sformatf("core n=%0d took %0d cycles", n, cycles));
    end
    run_core(0, result, cycles);
    check(printed(result) == 64'h310e0edd47db6f72, "core n=0 against the printed vector");
    run_core(63, result, cycles);
    check(printed(result) == 64'h724506eb4c328a95, "core n=63 against the printed vector");

    // a start in the idle cycle that carries done, so the block select must already be back at 0
    for (int n = 0; n < 64; n += 9) begin
      logic [63:0] first, second;
      run_core(n, first, cycles);
      for (int b = 0; b < 9; b++) words[b] = '0;
      for (int i = 0; i < 63; i++) words[i / 8][8*(i % 8) +: 8] = message[i];
      words[7][63:56] = 8'd63;
      blocks = 4'd8;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (!done) @(negedge clk);
      second = tag;
      check(first == reference(n) && second == reference(63), $sformatf("back-to-back start after n=%0d", n));
    end

    // whole-word messages of 56 and 8 bytes with the length block made in the cores
    for (int b = 0; b < 9; b++) words[b] = '0;
    for (int i = 0; i < 56; i++) words[i / 8][8*(i % 8) +: 8] = message[i];
    @(negedge clk);
    words_start = 1'b1;
    @(negedge clk);
    words_start = 1'b0;
    while (!words_done) @(negedge clk);
    check(words_tag == reference(56), $sformatf("whole words n=56 %016x expected %016x", words_tag, reference(56)));
    check(ack_tag == reference(8), $sformatf("whole words n=8 %016x expected %016x", ack_tag, reference(8)));

    // a wrong key must be seen to fail
    k0 = 64'h0706050403020101;
    run_core(0, result, cycles);
    check(printed(result) != 64'h310e0edd47db6f72, "changed key changes the tag");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "siphash test failed");
    $finish;
  end

endmodule
