// Testbench of qlb_rx_port and qlb_tx_port at the RGMII pins
`timescale 1ns/1ps
module tb_mac;
  import qlb_pkg::*;

  int passed = 0;
  int failed = 0;
  bit plant = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // CRC-32 of the Ethernet FCS, computed MSB first on bit-reversed bytes
  function automatic logic [31:0] reverse32(input logic [31:0] v);
    for (int i = 0; i < 32; i++) reverse32[i] = v[31-i];
  endfunction

  function automatic logic [31:0] fcs_of(input byte unsigned data[$]);
    logic [31:0] r;
    r = 32'hFFFFFFFF;
    foreach (data[n]) begin
      for (int i = 0; i < 8; i++) begin
        logic bit_in;
        bit_in = data[n][i];
        if (r[31] ^ bit_in) r = (r << 1) ^ 32'h04C11DB7;
        else                r = r << 1;
      end
    end
    return ~reverse32(r);
  endfunction

  // clocks
  logic clk = 0;
  logic clk_125 = 0;
  logic clk_125_90 = 0;
  logic rxc = 0;
  realtime rx_half = 4.0;
  bit rx_run = 1;

  always #6.4 clk = ~clk;
  always #4.0 clk_125 = ~clk_125;
  initial begin
    #2.0;
    forever #4.0 clk_125_90 = ~clk_125_90;
  end
  initial forever begin
    if (rx_run) begin
      #(rx_half) rxc = ~rxc;
    end else begin
      #1.0;
    end
  end

  //--------------------------------------------------------------------------
  // RX port

  logic        rst = 1;
  logic        rx_hold = 0;
  logic [3:0]  rxd = 0;
  logic        rx_ctl = 0;
  logic        out_valid;
  logic        out_ready = 1;
  logic [35:0] out_data;
  logic        flush;
  logic        rx_present;
  logic        rx_in_reset;
  logic        clock_loss;
  logic        overflow;

  qlb_rx_port dut_rx (
    .rgmii_rxc(rxc), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
    .clk(clk), .rst(rst), .rx_hold(rx_hold),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .flush(flush),
    .rx_present(rx_present), .rx_in_reset(rx_in_reset), .clock_loss(clock_loss), .overflow(overflow)
  );

  // The PHY delays RXC by a quarter period (RGMII-ID), so each nibble
  // changes halfway between the edges that sample it.
  task automatic rx_symbol(input logic [7:0] b, input logic dv, input logic er);
    @(negedge rxc);
    #(rx_half / 2);
    rxd    = b[3:0];
    rx_ctl = dv;
    @(posedge rxc);
    #(rx_half / 2);
    rxd    = b[7:4];
    rx_ctl = dv ^ er;
  endtask

  bit rx_cut = 0;

  task automatic rx_frame(input byte unsigned data[$], input int error_at = -1, input int preamble = 7);
    byte unsigned wire_bytes[$];
    logic [31:0] fcs;
    wire_bytes = data;
    fcs = fcs_of(data);
    for (int k = 0; k < 4; k++) wire_bytes.push_back(fcs[8*k +: 8]);
    for (int k = 0; k < preamble; k++) rx_symbol(8'h55, 1, 0);
    rx_symbol(8'hD5, 1, 0);
    foreach (wire_bytes[k]) begin
      if (rx_cut) break;
      rx_symbol(wire_bytes[k], 1, k == error_at);
    end
    for (int k = 0; k < 12; k++) rx_symbol(8'h00, 0, 0);
  endtask

  // background sender, so that the clock can stop under a frame
  byte unsigned rx_background[$];
  bit rx_background_go = 0;
  bit rx_background_busy = 0;

  initial forever begin
    wait (rx_background_go);
    rx_background_go = 0;
    rx_background_busy = 1;
    rx_frame(rx_background);
    rx_background_busy = 0;
  end

  function automatic void make_frame(output byte unsigned data[$], input int length, input int id);
    data = {};
    for (int k = 0; k < length; k++) data.push_back(8'((k == 0) ? id : (id * 7 + k * 13)));
  endfunction

  // words seen at the core side
  logic [35:0] rx_words[$];

  // a flush drops the words of the partial frame, as the parser does
  always @(posedge clk) begin
    if (out_valid && out_ready) rx_words.push_back(out_data);
    if (flush)
      while (rx_words.size() != 0 && !fw_is_eof(rx_words[$][35:32]) && rx_words[$][35:32] != FW_ABORT)
        void'(rx_words.pop_back());
  end


  int core_cycle = 0;
  int restart_cycle;
  always @(posedge clk) core_cycle++;

  int flush_count = 0;
  int loss_count = 0;
  int overflow_count = 0;
  always @(posedge clk) begin
    if (flush)      flush_count++;
    if (clock_loss) loss_count++;
    if (overflow)   overflow_count++;
  end

  // pull one frame out of the collected words; returns 0 on a format error
  logic [15:0] abort_length;

  function automatic int pop_frame(output byte unsigned data[$], output logic aborted, output logic [4:0] reason);
    logic [35:0] w;
    data = {};
    aborted = 0;
    reason = 0;
    if (rx_words.size() == 0) return 0;
    w = rx_words.pop_front();
    if (w[35:32] == FW_ABORT) begin
      aborted = 1;
      reason = w[4:0];
      abort_length = w[31:16];
      return 1;
    end
    if (w[35:32] != FW_SOF) return 0;
    for (int k = 0; k < 4; k++) data.push_back(w[8*k +: 8]);
    forever begin
      if (rx_words.size() == 0) return 0;
      w = rx_words.pop_front();
      if (w[35:32] == FW_ABORT) begin
        aborted = 1;
        reason = w[4:0];
        abort_length = w[31:16];
        return 1;
      end
      if (fw_is_eof(w[35:32])) begin
        for (int k = 0; k <= int'(w[33:32]); k++) data.push_back(w[8*k +: 8]);
        return 1;
      end
      if (w[35:32] != FW_MID) return 0;
      for (int k = 0; k < 4; k++) data.push_back(w[8*k +: 8]);
    end
  endfunction

  function automatic bit frame_matches(input byte unsigned got[$], input byte unsigned sent[$]);
    logic [31:0] fcs;
    fcs = fcs_of(sent);
    if (got.size() != sent.size() + 4) return 0;
    foreach (sent[k]) if (got[k] != sent[k]) return 0;
    for (int k = 0; k < 4; k++) if (got[sent.size() + k] != (plant && k == 0 ? fcs[7:0] ^ 8'h01 : fcs[8*k +: 8])) return 0;
    return 1;
  endfunction

  task automatic wait_rx_running(input int limit_cycles, output int cycles);
    cycles = 0;
    while (rx_in_reset && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk);
  endtask

  // overflows until the RX side's toggle is at 1, then an RX reset alone
  task automatic rx_reset_alone(input bit clock_stop);
    byte unsigned frame[$];
    byte unsigned got[$];
    logic aborted;
    logic [4:0] reason;
    int count_before;
    int cycles;
    int ok;
    out_ready = 0;
    count_before = overflow_count;
    for (int n = 0; n < 20 && (overflow_count == count_before || !dut_rx.u_overflow.toggle); n++) begin
      make_frame(frame, 300, 100 + n);
      rx_frame(frame);
      repeat (5) @(negedge clk);
    end
    check(dut_rx.u_overflow.toggle, "overflow toggle left at 1");
    out_ready = 1;
    wait_core(800);
    rx_words.delete();
    count_before = overflow_count;
    if (clock_stop) begin
      rx_run = 0;
      #2us;
      rx_run = 1;
    end else begin
      rx_hold = 1;
      #5us;
      rx_hold = 0;
    end
    wait_rx_running(3000, cycles);
    wait_core(20);
    check(overflow_count == count_before,
          $sformatf("%s adds no overflow (%0d before, %0d after)", clock_stop ? "RX clock stop" : "RX hold",
                    count_before, overflow_count));
    make_frame(frame, 64, 120 + int'(clock_stop));
    rx_frame(frame);
    wait_core(20);
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && !aborted && frame_matches(got, frame), "frame after the RX reset alone");
  endtask

  //--------------------------------------------------------------------------
  // TX port

  logic        tx_rst_125 = 1;
  logic        tx_in_valid = 0;
  logic        tx_in_afull;
  logic [35:0] tx_in_data = 0;
  logic        txc;
  logic [3:0]  txd;
  logic        tx_ctl;
  logic        tx_event_valid;
  tx_event_t   tx_event;

  qlb_tx_port dut_tx (
    .clk(clk), .rst(rst), .in_valid(tx_in_valid), .in_data(tx_in_data), .in_afull(tx_in_afull), .in_ready(),
    .tx_event_valid(tx_event_valid), .tx_event(tx_event), .clk_125(clk_125), .clk_125_90(clk_125_90), .rst_125(tx_rst_125),
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl)
  );

  // RGMII receiver on TXC, low nibble and TX_EN on the rising edge
  logic [3:0] tx_low;
  logic       tx_en_rise;
  byte unsigned tx_bytes[$];
  byte unsigned tx_frames[$][$];
  int tx_gaps[$];
  int tx_gap = 100;
  bit tx_ctl_error = 0;
  tx_event_t tx_reports[$];

  always @(posedge clk) if (!rst && tx_event_valid) tx_reports.push_back(tx_event);

  always @(posedge txc) begin
    tx_low     <= txd;
    tx_en_rise <= tx_ctl;
  end

  always @(negedge txc) begin
    if (tx_en_rise) begin
      if (!tx_ctl) tx_ctl_error = 1;
      if (tx_bytes.size() == 0) tx_gaps.push_back(tx_gap);
      tx_bytes.push_back({txd, tx_low});
      tx_gap = 0;
    end else begin
      if (tx_bytes.size() != 0) begin
        tx_frames.push_back(tx_bytes);
        tx_bytes = {};
      end
      tx_gap++;
    end
  end

  // The writer sees the flag as steering does, through the wiring register
  // and its own, and its word passes its output register and the wiring
  // register. A write that meets a full FIFO outside its reset is counted.
  logic [35:0] tx_queue[$];
  logic        tx_afull_wire = 1, tx_afull_seen = 1;
  logic        tx_stage_valid = 0;
  logic [35:0] tx_stage_data = 0;
  int          tx_overflows = 0;
  int          tx_afull_cycles = 0;

  always @(posedge clk) begin
    tx_afull_wire  <= tx_in_afull;
    tx_afull_seen  <= tx_afull_wire;
    tx_stage_valid <= 1'b0;
    if (!rst && !tx_afull_seen && tx_queue.size() != 0) begin
      tx_stage_valid <= 1'b1;
      tx_stage_data  <= tx_queue.pop_front();
    end
    tx_in_valid <= tx_stage_valid;
    tx_in_data  <= tx_stage_data;
    if (tx_in_valid && !dut_tx.in_ready && !dut_tx.wrst) tx_overflows++;
    if (!rst && tx_in_afull) tx_afull_cycles++;
  end

  task automatic tx_write(input byte unsigned data[$], input bit abort = 0, input int spacing = 0);
    int n;
    n = data.size();
    for (int k = 0; k < n; k += 4) begin
      logic [35:0] w;
      int left;
      left = n - k;
      w = '0;
      for (int b = 0; b < 4 && b < left; b++) w[8*b +: 8] = data[k + b];
      if (k == 0)        w[35:32] = FW_SOF;
      else if (left <= 4) w[35:32] = {2'b01, 2'(left - 1)};
      else               w[35:32] = FW_MID;
      if (abort && left <= 4) w[35:32] = FW_ABORT;
      tx_queue.push_back(w);
      if (spacing != 0) begin
        while (tx_queue.size() != 0) @(negedge clk);
        repeat (spacing - 1) @(negedge clk);
      end
    end
    while (tx_queue.size() != 0) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  // A core reset always comes with the 125 MHz one, because both share one
  // request, and each is released on its own clock.
  task automatic tx_reset(input int cycles);
    rst = 1;
    tx_rst_125 = 1;
    wait_core(cycles);
    @(posedge clk_125);
    tx_rst_125 = 0;
    @(posedge clk);
    rst = 0;
  endtask

  // check one transmitted frame: preamble, data, padding and FCS
  task automatic tx_check(input byte unsigned sent[$], input bit expect_bad, input string what);
    byte unsigned got[$];
    byte unsigned body[$];
    logic [31:0] fcs;
    int body_length;
    if (tx_frames.size() == 0) begin
      check(0, {what, ": no frame sent"});
      return;
    end
    got = tx_frames.pop_front();
    check(got.size() >= 8 + 64, {what, ": frame shorter than 64 bytes"});
    if (got.size() < 8 + 64) return;
    if (tx_reports.size() == 0) check(0, {what, ": no TX report"});
    else begin
      tx_event_t report;
      report = tx_reports.pop_front();
      check(report.aborted == expect_bad && int'(report.length) == got.size() - 8,
            $sformatf("%s: TX report of %0d bytes, aborted %0d", what, report.length, report.aborted));
    end
    for (int k = 0; k < 7; k++) check(got[k] == 8'h55, {what, ": preamble"});
    check(got[7] == 8'hD5, {what, ": SFD"});
    body_length = got.size() - 12;
    body = {};
    for (int k = 0; k < body_length; k++) body.push_back(got[8 + k]);
    if (!expect_bad) begin
      check(body_length == (sent.size() < 60 ? 60 : sent.size()), {what, ": length"});
      for (int k = 0; k < body_length; k++)
        check(body[k] == (k < sent.size() ? sent[k] : 8'h00), {what, ": data"});
    end
    fcs = fcs_of(body);
    if (plant) fcs ^= 32'h1;
    for (int k = 0; k < 4; k++) begin
      if (expect_bad) check(got[8 + body_length + k] == ~fcs[8*k +: 8], {what, ": inverted FCS"});
      else            check(got[8 + body_length + k] ==  fcs[8*k +: 8], {what, ": FCS"});
    end
  endtask

  //--------------------------------------------------------------------------
  // sequence

  initial begin
    byte unsigned frame[$];
    byte unsigned got[$];
    logic aborted;
    logic [4:0] reason;
    int cycles;
    int ok;

    if ($test$plusargs("plant")) plant = 1;

    // the testbench CRC against the standard check value
    begin
      byte unsigned check_string[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      check(fcs_of(check_string) == 32'hCBF43926, "CRC-32 check value of 123456789");
    end

    rx_half = 4.0 * (1.0 + 100e-6);
    wait_core(10);
    rst = 0;
    tx_rst_125 = 0;

    // reset release needs a steady window of 1,024 core cycles
    wait_rx_running(3000, cycles);
    check(cycles >= 1024 && cycles < 1200, $sformatf("RX reset released after %0d core cycles", cycles));
    check(flush_count == 0 && loss_count == 0, "no flush or loss at start-up");

    // frames with the RX clock 100 ppm slow, then 100 ppm fast
    for (int n = 0; n < 6; n++) begin
      if (n == 3) rx_half = 4.0 * (1.0 - 100e-6);
      make_frame(frame, 60 + n * 37, n);
      rx_frame(frame);
    end
    wait_core(40);
    rx_half = 4.0 * (1.0 + 100e-6);
    if ($test$plusargs("debug")) foreach (rx_words[k]) $display("word %0d %h", k, rx_words[k]);
    for (int n = 0; n < 6; n++) begin
      make_frame(frame, 60 + n * 37, n);
      ok = pop_frame(got, aborted, reason);
      check(ok == 1 && !aborted && frame_matches(got, frame), $sformatf("drifting RX frame %0d", n));
    end
    check(rx_words.size() == 0, "no extra words after the drifting frames");

    // short preamble and a frame of odd length
    make_frame(frame, 61, 40);
    rx_frame(frame, -1, 1);
    wait_core(20);
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && !aborted && frame_matches(got, frame), "one preamble byte, 65 bytes with FCS");

    // RX_ER inside a frame gives FW_ABORT with DR_FCS
    make_frame(frame, 100, 41);
    rx_frame(frame, 50);
    make_frame(frame, 64, 42);
    rx_frame(frame);
    wait_core(20);
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && aborted && reason == 5'(DR_FCS), "RX_ER ends the frame with FW_ABORT");
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && !aborted && frame_matches(got, frame), "frame after an RX_ER frame");

    // RX_ER on one byte with RX_DV held to the end: one abort with the whole length
    begin
      int error_bytes[5] = '{0, 13, 40, 59, 63};
      foreach (error_bytes[i]) begin
        make_frame(frame, 64, 43 + i);
        rx_frame(frame, error_bytes[i]);
        wait_core(20);
        abort_length = 0;
        ok = pop_frame(got, aborted, reason);
        check(ok == 1 && aborted && reason == 5'(DR_FCS) && abort_length == 16'd68 && rx_words.size() == 0,
              $sformatf("RX_ER on byte %0d of 68: abort with %0d bytes, %0d words after it",
                        error_bytes[i], abort_length, rx_words.size()));
      end
    end

    // overflow with the core side stalled, one entry is kept for the abort
    out_ready = 0;
    for (int n = 0; n < 8; n++) begin
      make_frame(frame, 300, 50 + n);
      rx_frame(frame);
    end
    check(overflow_count >= 1, "overflow event pulse");

    // a PHY error in a frame that finds the FIFO full writes nothing
    begin
      int count_before;
      count_before = overflow_count;
      make_frame(frame, 100, 58);
      rx_frame(frame, 2);
      repeat (5) @(negedge clk);
      check(overflow_count == count_before + 1, "RX_ER frame that finds the FIFO full counts one overflow");
    end
    out_ready = 1;
    wait_core(700);
    begin
      int good_frames;
      int abort_seen;
      good_frames = 0;
      abort_seen = 0;
      for (int n = 0; n < 8 && rx_words.size() != 0; n++) begin
        ok = pop_frame(got, aborted, reason);
        if (ok && aborted && reason == 5'(DR_RX_OVERFLOW)) begin
          abort_seen++;
          check(abort_length == 16'd304, $sformatf("overflow abort carries the whole length (%0d)", abort_length));
        end
        else if (ok && !aborted) begin
          make_frame(frame, 300, 50 + n);
          if (frame_matches(got, frame)) good_frames++;
        end
      end
      check(good_frames == 6, $sformatf("frames before the overflow intact (%0d)", good_frames));
      check(abort_seen == 1, "overflowed frame ends with FW_ABORT and DR_RX_OVERFLOW");
      check(rx_words.size() == 0, "frames that found the FIFO full are not written");
    end
    make_frame(frame, 80, 60);
    rx_frame(frame);
    wait_core(20);
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && !aborted && frame_matches(got, frame), "frame after the overflow");

    // clock loss with old frames queued: none may come back afterwards
    out_ready = 0;
    for (int n = 0; n < 3; n++) begin
      make_frame(frame, 200, 70 + n);
      rx_frame(frame);
    end
    make_frame(rx_background, 400, 73);
    rx_background_go = 1;
    repeat (150) @(posedge rxc);
    rx_run = 0;
    rx_cut = 1;
    wait_core(30);
    check(loss_count == 1, "clock loss event pulse");
    check(flush_count == 1, "flush pulse at the clock loss");
    check(rx_in_reset && !rx_present, "RX domain in reset while the clock is missing");
    rx_words.delete();
    out_ready = 1;
    wait_core(200);
    check(rx_words.size() == 0, "no old words after the clock loss");

    // restart with glitches, then steady; the window restarts at each gap
    for (int g = 0; g < 5; g++) begin
      rxc = 1;
      #1.1;
      rxc = 0;
      #(200.0 + 37.0 * g);
    end
    rx_run = 1;
    restart_cycle = core_cycle;
    wait (!rx_background_busy);
    rx_cut = 0;
    wait_rx_running(3000, cycles);
    cycles = core_cycle - restart_cycle;
    check(cycles >= 1024, $sformatf("RX reset held %0d core cycles after the clock returned", cycles));
    check(rx_words.size() == 0, "no replay after the RX reset");
    make_frame(frame, 90, 80);
    rx_frame(frame);
    wait_core(20);
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && !aborted && frame_matches(got, frame), "first frame after the clock returned");
    check(rx_words.size() == 0, "only the new frame after the clock returned");

    // host hold in the middle of a frame, release while frames run
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          make_frame(frame, 120, 90 + n);
          rx_frame(frame);
        end
      end
      begin
        repeat (100) @(posedge rxc);
        rx_hold = 1;
        wait_core(200);
        rx_hold = 0;
      end
    join
    wait_core(50);
    if ($test$plusargs("debug")) begin
      $display("flush %0d loss %0d words %0d in_reset %b", flush_count, loss_count, rx_words.size(), rx_in_reset);
      for (int k = 0; k < 8 && k < rx_words.size(); k++) $display("w %h", rx_words[k]);
    end
    check(flush_count == 2, "flush pulse when the host holds the RX domain");
    begin
      int frames_after;
      int bad_frames;
      frames_after = 0;
      bad_frames = 0;
      while (rx_words.size() != 0) begin
        int id;
        ok = pop_frame(got, aborted, reason);
        if (!ok || aborted || got.size() == 0) begin
          bad_frames++;
          break;
        end
        id = got[0];
        make_frame(frame, 120, id);
        if (frame_matches(got, frame)) frames_after++;
        else bad_frames++;
      end
      check(bad_frames == 0, "every frame after the hold starts at an SFD and is whole");
      check(frames_after >= 20, $sformatf("frames after the hold (%0d)", frames_after));
    end

    // core reset holds the RX domain and restarts the window
    rst = 1;
    wait_core(5);
    check(rx_in_reset && !out_valid, "core reset holds the RX domain");
    rst = 0;
    wait_rx_running(3000, cycles);
    check(cycles >= 1024, "RX released after the core reset window");
    make_frame(frame, 64, 99);
    rx_frame(frame);
    wait_core(20);
    ok = pop_frame(got, aborted, reason);
    check(ok == 1 && !aborted && frame_matches(got, frame), "frame after the core reset");

    // An RX reset alone, by the host hold or a clock stop between frames,
    // with the overflow toggle left at 1, adds no overflow.
    rx_reset_alone(0);
    rx_reset_alone(1);

    //------------------------------------------------------------------------
    // TX

    wait_core(100);
    tx_frames.delete();
    tx_gaps.delete();

    make_frame(frame, 100, 1);
    tx_write(frame);
    make_frame(frame, 20, 2);
    tx_write(frame);
    make_frame(frame, 61, 3);
    tx_write(frame);
    make_frame(frame, 200, 4);
    tx_write(frame, 1);
    wait_core(300);
    if ($test$plusargs("debug")) foreach (tx_frames[k]) begin
      $display("tx frame %0d size %0d gap %0d", k, tx_frames[k].size(), tx_gaps[k]);
      for (int b = 0; b < 16; b++) $write("%h ", tx_frames[k][b]);
      $display("");
    end
    make_frame(frame, 100, 1);
    tx_check(frame, 0, "TX 100 bytes");
    make_frame(frame, 20, 2);
    tx_check(frame, 0, "TX 20 bytes padded");
    make_frame(frame, 61, 3);
    tx_check(frame, 0, "TX 61 bytes");
    make_frame(frame, 200, 4);
    tx_check(frame, 1, "TX abort");
    begin
      int min_gap;
      min_gap = 1000;
      for (int k = 1; k < tx_gaps.size(); k++) if (tx_gaps[k] < min_gap) min_gap = tx_gaps[k];
      check(tx_gaps.size() == 4 && min_gap >= 12, $sformatf("inter-frame gap at least 12 bytes (%0d)", min_gap));
    end
    check(!tx_ctl_error, "TX_ER never asserted");

    // a slow writer: start only at 128 bytes, then the MAC runs dry
    fork
      begin
        make_frame(frame, 400, 5);
        tx_write(frame, 0, 12);
      end
      begin
        int words_before;
        wait (tx_bytes.size() != 0);
        words_before = dut_tx.words_in;
        check(words_before >= 32, $sformatf("TX started with %0d words written", words_before));
      end
    join
    wait_core(300);
    tx_check(frame, 1, "TX underrun closes with an inverted FCS");
    make_frame(frame, 300, 6);
    tx_write(frame);
    wait_core(400);
    tx_check(frame, 0, "TX after an underrun");

    // clk_125 reset during a frame
    fork
      begin
        make_frame(frame, 600, 7);
        tx_write(frame);
      end
      begin
        wait (tx_bytes.size() > 150);
        @(posedge clk_125);
        tx_rst_125 = 1;
        repeat (4) @(posedge clk_125);
        tx_rst_125 = 0;
      end
    join
    wait_core(200);
    if (tx_frames.size() != 0) begin
      got = tx_frames.pop_front();
      begin
        byte unsigned body[$];
        logic [31:0] fcs;
        for (int k = 8; k < got.size() - 4; k++) body.push_back(got[k]);
        fcs = fcs_of(body);
        check({got[got.size()-1], got[got.size()-2], got[got.size()-3], got[got.size()-4]} == ~fcs,
              "clk_125 reset closes the frame with an inverted FCS");
      end
    end else check(0, "frame cut by the clk_125 reset was closed");
    check(tx_reports.size() == 0, "frame cut by the clk_125 reset is not reported");
    make_frame(frame, 70, 8);
    tx_write(frame);
    wait_core(200);
    tx_check(frame, 0, "TX after the clk_125 reset");

    // core reset during a frame
    tx_frames.delete();
    fork
      begin
        make_frame(frame, 600, 9);
        tx_write(frame);
      end
      begin
        wait (tx_bytes.size() > 100);
        @(posedge clk);
        tx_reset(4);
      end
    join
    wait_core(300);
    if (tx_frames.size() != 0) begin
      got = tx_frames.pop_front();
      begin
        byte unsigned body[$];
        logic [31:0] fcs;
        for (int k = 8; k < got.size() - 4; k++) body.push_back(got[k]);
        fcs = fcs_of(body);
        check({got[got.size()-1], got[got.size()-2], got[got.size()-3], got[got.size()-4]} == ~fcs,
              "core reset closes the frame with an inverted FCS");
      end
    end else check(0, "frame cut by the core reset was closed");
    check(tx_reports.size() == 0, "frame cut by the core reset is not reported");
    wait_core(10);
    check(!tx_in_afull, "TX FIFO accepts again after the core reset");
    make_frame(frame, 66, 10);
    tx_write(frame);
    wait_core(200);
    tx_frames.delete();
    tx_reports.delete();
    make_frame(frame, 66, 11);
    tx_write(frame);
    wait_core(200);
    tx_check(frame, 0, "TX after the core reset");

    // a write from the first cycle after a core reset
    @(negedge clk);
    rst = 1;
    tx_rst_125 = 1;
    wait_core(2);
    #1;
    check(tx_in_afull && !dut_tx.in_ready, "TX FIFO full and not ready during a core reset");
    wait_core(2);
    @(posedge clk_125);
    tx_rst_125 = 0;
    tx_frames.delete();
    tx_reports.delete();
    make_frame(frame, 90, 12);
    fork
      tx_write(frame);
      begin
        @(negedge clk);
        rst = 0;
      end
    join
    wait_core(200);
    tx_check(frame, 0, "TX frame written from the first cycle after a core reset");

    // back-to-back long frames fill the FIFO, and the flag holds the writer
    tx_frames.delete();
    tx_afull_cycles = 0;
    for (int n = 0; n < 4; n++) begin
      make_frame(frame, 1500, 70 + n);
      tx_write(frame);
    end
    wait_core(4500);
    for (int n = 0; n < 4; n++) begin
      make_frame(frame, 1500, 70 + n);
      tx_check(frame, 0, $sformatf("TX burst frame %0d", n));
    end

    check(tx_overflows == 0, $sformatf("no word written into a full TX FIFO (%0d)", tx_overflows));
    check(tx_afull_cycles > 0, $sformatf("TX almost-full raised by the burst (%0d cycles)", tx_afull_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mac failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_mac time-out");
  end
endmodule
