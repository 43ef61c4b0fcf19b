// SRAM controller against the ZBT model behind the board delays
`timescale 1ns / 1ps
module tb_sram_ctrl;
  import qlb_pkg::*;

  parameter int RETURN_PS     = 1000;
  parameter int CAPTURE_DELAY = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic                     cmd_valid, cmd_ready;
  sram_cmd_t                cmd;
  logic                     resp_valid;
  logic [8*SRAM_WORD_W-1:0] resp_data;
  logic [SRAM_ADDR_W-1:0]   sram_a;
  wire  [SRAM_WORD_W-1:0]   sram_dq;
  logic                     sram_clk, sram_ce_n, sram_we_n, sram_oe_n;

  qlb_sram_ctrl #(.CAPTURE_DELAY(CAPTURE_DELAY)) dut (.*);
  qlb_ddr_out u_sram_clk (.clk(clk), .d_rise(1'b0), .d_fall(1'b1), .pin(sram_clk));

  tb_sram_link #(.RETURN_PS(RETURN_PS)) u_board (
    .clk(sram_clk), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // reference image and expected reads
  logic [35:0] image [0:(1<<18)-1];
  logic        image_set [0:(1<<18)-1];
  logic [8*36-1:0] expect_q [$];
  logic [7:0]      expect_mask [$];

  function automatic logic [35:0] word_value(input int unsigned addr, input int salt);
    return {4'(salt), 32'(addr * 32'h9E37_79B9 + 32'(salt))};
  endfunction

  task automatic send(input bit write, input int unsigned index, input logic [7:0] mask, input int salt);
    logic [8*36-1:0] data;
    logic [8*36-1:0] want;
    int unsigned addr;
    data = '0;
    want = '0;
    for (int w = 0; w < 8; w++) begin
      addr = (index << 3) | w;
      data[36*w +: 36] = word_value(addr, salt);
      if (mask[w]) begin
        if (write) begin
          image[addr] = data[36*w +: 36];
          image_set[addr] = 1'b1;
        end else begin
          want[36*w +: 36] = image_set[addr] ? image[addr] : 36'h0;
        end
      end
    end
    if (!write) begin
      expect_q.push_back(want);
      expect_mask.push_back(mask);
    end
    cmd       <= {write, 15'(index), mask, single_word(mask), data};
    cmd_valid <= 1'b1;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst && resp_valid) begin
      logic [8*36-1:0] want;
      logic [7:0] mask;
      bit ok;
      want = expect_q.pop_front();
      mask = expect_mask.pop_front();
      ok = 1'b1;
      for (int w = 0; w < 8; w++) begin
        if (mask[w] && resp_data[36*w +: 36] !== want[36*w +: 36]) ok = 1'b0;
      end
      check(ok, $sformatf("read data %h", resp_data));
    end
  end

  // bus rules seen at the pins
  logic previous_was_write = 1'b0;
  int write_to_read = 0;
  int turnaround_missing = 0;
  logic last_cycle_write = 1'b0;
  always @(posedge clk) begin
    if (!rst) begin
      if (!sram_ce_n && sram_we_n && last_cycle_write) turnaround_missing++;
      if (!sram_ce_n && sram_we_n && !last_cycle_write && previous_was_write) write_to_read++;
    end
    last_cycle_write <= !sram_ce_n && !sram_we_n;
  end
  always @(posedge clk) begin
    if (!sram_ce_n) previous_was_write <= !sram_we_n;
  end

  int unsigned start_cycle, busy_cycles;
  int unsigned cycle = 0;
  always @(posedge clk) cycle++;

  initial begin
    cmd_valid = 1'b0;
    cmd = '0;
    u_board.u_sram.clear(36'h0);
    for (int i = 0; i < (1 << 18); i++) image_set[i] = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // fill 40 records, read them back in mixed order and masks
    for (int r = 0; r < 40; r++) send(1'b1, r * 811, 8'hFF, r);
    for (int r = 0; r < 40; r++) send(1'b0, ((r * 7) % 40) * 811, 8'h3F, 0);
    for (int r = 0; r < 40; r++) begin
      send(1'b1, r * 811, 8'h38, r + 100);
      send(1'b0, r * 811, 8'h3F, 0);
      send(1'b0, r * 811, 8'hC0, 0);
    end

    // highest index and single words
    send(1'b1, 15'h7FFF, 8'h81, 9);
    send(1'b0, 15'h7FFF, 8'hFF, 0);
    send(1'b1, 0, 8'h01, 3);
    send(1'b0, 0, 8'h01, 0);

    // every non-empty mask, written and read back
    for (int m = 1; m < 256; m++) begin
      send(1'b1, 15'h4000 + m, 8'(m), m);
      send(1'b0, 15'h4000 + m, 8'(m), 0);
      send(1'b0, 15'h4000 + m, 8'hFF, 0);
    end

    // throughput of back-to-back six-word reads
    start_cycle = cycle;
    for (int r = 0; r < 32; r++) send(1'b0, r * 811, 8'h3F, 0);
    busy_cycles = cycle - start_cycle;
    check(busy_cycles <= 32 * 6 + 4, $sformatf("32 six-word reads took %0d cycles", busy_cycles));

    repeat (30) @(posedge clk);
    check(expect_q.size() == 0, $sformatf("%0d reads never answered", expect_q.size()));
    check(turnaround_missing == 0, $sformatf("%0d reads right after a write", turnaround_missing));
    check(write_to_read > 0, "no write to read switch was exercised");
    check(u_board.u_sram.contention == 0, $sformatf("%0d bus contentions", u_board.u_sram.contention));
    check(u_board.u_sram.bad_write_data == 0, $sformatf("%0d writes sampled unknown data", u_board.u_sram.bad_write_data));

    // final array against the reference image
    begin
      int bad;
      bad = 0;
      for (int addr = 0; addr < (1 << 18); addr++) begin
        if (image_set[addr] && u_board.u_sram.peek(addr) !== image[addr]) bad++;
      end
      check(bad == 0, $sformatf("%0d words differ in the array", bad));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sram controller checks failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end
endmodule
