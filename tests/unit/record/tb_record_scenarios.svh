// Test sequence of tb_record

  task automatic start_unit();
    cfg = '0;
    cfg.epoch_cycles  = 24'd1_000_000;
    cfg.path_timeout  = 11'd100;
    cfg.idle_timeout  = 11'd1000;
    cfg.budget_full   = 13'd40;
    cfg.refill        = 13'd10;
    cfg.refill_cap    = 13'd30;
    cfg.scan_interval = 16'd0;
  endtask

  task automatic hoard_all(output int taken);
    int quiet;
    taken = 0;
    quiet = 0;
    // a freed record is found when the cursor passes its word, at most 2,048 cycles
    while (quiet < 2500) begin
      @(posedge clk_core);
      if (free_valid && !free_take && !have_held) begin
        check(!allocated[free_ptr], $sformatf("pointer %0d handed out while in use", free_ptr));
        allocated[free_ptr] = 1;
        hoard.push_back(free_ptr);
        free_take <= 1'b1;
        taken++;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic scan_until(input int count);
    int target;
    target = scans_granted + count;
    cfg.scan_interval = 16'd1;
    while (scans_granted < target) @(posedge clk_core);
    cfg.scan_interval = 16'd0;
  endtask

  int unsigned lcg = 32'd12345;
  function automatic int rnd();
    lcg = lcg * 32'd1103515245 + 32'd12345;
    return int'((lcg >> 16) & 32'h7FFF);
  endfunction

  int in_use_seen;
  int hoarded;
  record_t rr;
  logic [PTR_W-1:0] given_back [8];

  initial begin
    start_unit();
    decision_ready      = 1'b1;
    report_result_ready = 1'b1;
    free_take           = 1'b0;
    frame_end_valid     = '0;
    routed_valid        = 1'b0;
    routed              = '0;
    followup_ready      = 1'b0;
    scan_ready          = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) frame_end[p] = '0;
    model_reset();
    u_board.u_sram.clear(36'h0);
    for (int a = 0; a < (1 << 18); a++) image[a] = 36'h0;

    repeat (10) @(posedge clk_core);
    rst_125  <= 1'b0;
    rst_core <= 1'b0;
    wait (ready);
    check(!routed_ready || ready, "ready before the sweep ended");

    // records for the frame tests
    for (int c = 1; c <= 6; c++) report(OP_ISSUE_NEW, c, 0, 5, fp_of(c), 0);
    wait_idle(20000);
    compare_state("issue");

    // one record from every port, back to back, with FCS before and after the decision
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [63:0] fp;
        fp = (p == 0) ? fp_of(1) : (p < 3) ? fp_of(200) : fp_of(100 + p + round);
        frame(p, 1, fp, 60 + 40 * p, !(p == 4 && round == 1), (p % 2) ? 350 : 0);
      end
    end
    wait_idle(40000);
    compare_state("same record from six ports");

    // a bad frame whose update a later frame was computed from
    frame(0, 2, fp_of(300), 160, 1'b0, 600);
    frame(1, 2, fp_of(300), 160, 1'b1, 0);
    wait_idle(40000);
    // the epoch changes between the two, so the current-path frame writes word 0 on its own
    cfg.epoch_cycles = 24'd500;
    frame(2, 3, fp_of(301), 160, 1'b0, 2500);
    repeat (700) @(posedge clk_core);
    frame(3, 3, fp_of(3), 100, 1'b1, 0);
    wait_idle(40000);
    cfg.epoch_cycles = 24'd1_000_000;
    compare_state("bad FCS under a later update");
    rr = sram_record(cid_ptr[2]);
    check(rr.w5.tokens == 13'd20 && rr.pend_valid && rr.pend == fp_of(300),
          $sformatf("record 2 keeps the discarded frame's tokens (%0d)", rr.w5.tokens));
    rr = sram_record(cid_ptr[3]);
    check(rr.w5.tokens == 13'd30 && rr.pend_valid && rr.w5.epoch != rr.w0.epoch,
          $sformatf("record 3 keeps the discarded frame's pending path (%0d)", rr.w5.tokens));

    // frame classes and table results that skip the path check
    frame_class(0, 4, CLS_INITIAL, 1'b1, 1'b0, DR_NONE);
    frame_class(1, 999, CLS_INITIAL, 1'b0, 1'b1, DR_NONE);
    frame_class(2, 999, CLS_SHORT, 1'b1, 1'b0, DR_NONE);
    frame_class(3, 999, CLS_SHORT, 1'b0, 1'b0, DR_UNROUTABLE);
    frame_class(4, 5, CLS_OTHER, 1'b0, 1'b0, DR_NONE);
    frame_class(5, 6, CLS_HANDSHAKE, 1'b1, 1'b0, DR_NONE);
    wait_idle(20000);
    cid_slot[6] = 9;
    frame_class(0, 6, CLS_SHORT, 1'b1, 1'b0, DR_NONE);
    wait_idle(20000);
    compare_state("frame classes");

    // every report kind and status
    report(OP_ISSUE_NEW, 10, 0, 7, fp_of(10), 0);
    report(OP_ISSUE_NEW, 11, 0, 7, fp_of(11), TW_EXISTS);
    report(OP_ISSUE_NEW, 11, 0, 7, fp_of(11), TW_REFUSED);
    report(OP_ISSUE_NEW, 12, 0, 7, fp_of(12), 0);
    report(OP_ISSUE_NEW, 12, 0, 7, fp_of(12), 0);
    wait_idle(20000);
    report(OP_SIBLING_FIND, 13, 10, 7, 0, 0);
    report(OP_SIBLING_FIND, 17, 999, 7, 0, 0);
    report(OP_SIBLING_FIND, 18, 12, 7, 0, 0);
    cid_false[14] = 10;
    report(OP_SIBLING_FIND, 15, 14, 7, 0, 0);
    report(OP_SIBLING_FIND, 16, 10, 8, 0, 0);
    report(OP_SIBLING_FIND, 36, 10, 7, 0, TW_EXISTS);
    report(OP_SIBLING_FIND, 37, 10, 7, 0, TW_REFUSED);
    wait_idle(20000);
    report(OP_ISSUE_NEW, 20, 0, 7, fp_of(20), 0);
    for (int c = 21; c <= 34; c++) report(OP_SIBLING_FIND, c, 20, 7, 0, 0);
    report(OP_SIBLING_FIND, 35, 20, 7, 0, 0);
    wait_idle(40000);
    rr = sram_record(cid_ptr[20]);
    check(rr.w0.count == 4'd15, $sformatf("record 20 holds %0d CIDs", rr.w0.count));
    frame(0, 10, fp_of(400), 100, 1'b1, 0);
    frame(1, 10, fp_of(400), 100, 1'b1, 300);
    wait_idle(20000);
    report(OP_ACTIVE_PATH, 10, 0, 7, fp_of(400), 0);
    report(OP_ACTIVE_PATH, 999, 0, 7, fp_of(1), 0);
    report(OP_ACTIVE_PATH, 12, 0, 7, fp_of(1), 0);
    report(OP_ACTIVE_PATH, 10, 0, 9, fp_of(1), 0);
    report(OP_ACTIVE_PATH, 14, 0, 7, fp_of(1), 0);
    report(OP_RETIRE_FIND, 13, 0, 7, 0, 0);
    report(OP_RETIRE_FIND, 999, 0, 7, 0, 0);
    report(OP_RETIRE_FIND, 12, 0, 7, 0, 0);
    report(OP_RETIRE_FIND, 14, 0, 7, 0, 0);
    report(OP_RETIRE_FIND, 10, 0, 9, 0, 0);
    refuse_delete[21] = 1;
    report(OP_RETIRE_FIND, 21, 0, 7, 0, 0);
    wait_idle(20000);
    rr = sram_record(cid_ptr[10]);
    check(rr.cur == fp_of(400) && !rr.pend_valid && rr.w5.tokens == cfg.budget_full,
          "ACTIVE_PATH moved the current path and filled the budget");
    // a report write on a record whose frame updates still wait for their FCS
    frame(0, 20, fp_of(900), 100, 1'b1, 900);
    frame(1, 20, fp_of(901), 100, 1'b1, 1000);
    report(OP_ACTIVE_PATH, 20, 0, 7, fp_of(901), 0);
    frame(2, 20, fp_of(902), 100, 1'b1, 1100);
    report(OP_SIBLING_FIND, 38, 20, 7, 0, 0);
    wait_idle(20000);
    rr = sram_record(cid_ptr[20]);
    check(rr.cur == fp_of(901) && rr.pend == fp_of(902) && rr.w5.tokens == cfg.budget_full - 13'd7,
          "held frame updates cancelled by a later report write");
    report(OP_RETIRE_FIND, 10, 0, 7, 0, 0);
    wait_idle(20000);
    rr = sram_record(cid_ptr[10]);
    check(!rr.w0.valid && rr.w0.count == 4'd0, "last RETIRE freed the record");
    check(!allocated[cid_ptr[10]], "freed record left the model's in-use set");
    compare_state("reports");

    // A bad frame end at every cycle around the next decision on its record.
    // The second frame reads the record before the first is decided, so it
    // takes the first frame's held update, which its FCS then discards.
    report(OP_ISSUE_NEW, 110, 0, 5, fp_of(110), 0);
    wait_idle(20000);
    for (int d = 0; d < 48; d++) begin
      frame(0, 110, fp_of(2000 + d), 100, 1'b0, d);
      frame(1, 110, fp_of(3000 + d), 100, 1'b1, 0);
      if (d % 3 == 0) report(OP_ACTIVE_PATH, 110, 0, 5, fp_of(4000 + d), 0);
      wait_idle(20000);
    end
    compare_state("bad frame end around a later decision");

    // scanner: a record of eight CIDs is refilled once a pass
    issue_at(50, 3, 40, -1, 0);
    wait_idle(20000);
    for (int c = 51; c <= 57; c++) begin
      next_loc = 40 + c - 50;
      report(OP_SIBLING_FIND, c, 50, 3, 0, 0);
      wait_idle(20000);
    end
    next_loc = 100;
    for (int k = 0; k < 4; k++) frame(k, 50, fp_of(500), 160, 1'b1, 0);
    wait_idle(20000);
    rr = sram_record(cid_ptr[50]);
    check(rr.w5.tokens == 13'd0 && rr.w0.count == 4'd8, $sformatf("record 50 drained (%0d tokens, %0d CIDs)",
          rr.w5.tokens, rr.w0.count));
    if (FULL_PASS != 0) begin
      scan_until(32768 - int'(scan_loc));
      wait_idle(20000);
      rr = sram_record(cid_ptr[50]);
      check(rr.w5.tokens == 13'd0, "no refill in the pass that created the record");
      check(scan_pass == 1'b1, "pass bit flipped at the wrap");
      scan_until(120);
      wait_idle(20000);
      rr = sram_record(cid_ptr[50]);
      check(rr.w5.tokens == cfg.refill, $sformatf("eight CIDs refilled once: %0d tokens", rr.w5.tokens));
      compare_state("scanner refill");
    end

    // scanner: idle delete and pending path time-out, ahead of the scanner
    cfg.epoch_cycles = 24'd300;
    cfg.idle_timeout = 11'd6;
    cfg.path_timeout = 11'd1;
    issue_at(60, 4, int'(scan_loc) + 200, -1, 0);
    issue_at(61, 4, int'(scan_loc) + 201, -1, 0);
    wait_idle(20000);
    frame(0, 61, fp_of(600), 100, 1'b1, 0);
    wait_idle(20000);
    repeat (300 * 9) @(posedge clk_core);
    issue_at(62, 4, int'(scan_loc) + 210, -1, 0);
    wait_idle(20000);
    frame(1, 62, fp_of(601), 100, 1'b1, 0);
    wait_idle(20000);
    repeat (300 + 10) @(posedge clk_core);
    scan_until(230);
    wait_idle(20000);
    check(!cid_in[60] && !cid_in[61], "idle entries deleted");
    check(cid_in[62], "entry with recent traffic kept");
    rr = sram_record(cid_ptr[62]);
    check(!rr.pend_valid, "stale pending path cleared");
    compare_state("idle delete");
    cfg.epoch_cycles = 24'd1_000_000;
    cfg.idle_timeout = 11'd1000;
    cfg.path_timeout = 11'd100;

    // random traffic on three records from every port, reports mixed in
    issue_at(40, 1, 0, -1, 0);
    issue_at(41, 1, 0, -1, 0);
    issue_at(42, 1, 0, -1, 0);
    wait_idle(20000);
    for (int n = 0; n < 600; n++) begin
      int pick, c, p;
      pick = rnd() % 100;
      c = 40 + rnd() % 3;
      p = rnd() % 6;
      if (pick < 88) frame(p, c, fp_of(c + 1000 * (rnd() % 3)), 40 + rnd() % 400, (rnd() % 5) != 0, (rnd() % 3) * 180);
      else if (pick < 94) report(OP_ACTIVE_PATH, c, 0, 1, fp_of(c + 1000 * (rnd() % 3)), 0);
      else if (pick < 97) report(OP_SIBLING_FIND, 300 + n, c, 1, 0, 0);
      else report(OP_RETIRE_FIND, 300 + n - 10, 0, 1, 0, 0);
      if (n % 100 == 99) wait_idle(60000);
    end
    wait_idle(60000);
    compare_state("random traffic");

    // free pointers: exhaustion, then reuse
    hoard_all(hoarded);
    in_use_seen = 0;
    for (int i = 0; i < NUM_RECORDS; i++) if (allocated[i]) in_use_seen++;
    check(in_use_seen == NUM_RECORDS, $sformatf("%0d of %0d records handed out before exhaustion",
          in_use_seen, NUM_RECORDS));
    check(!free_valid, "no free record after exhaustion");
    for (int i = 0; i < 8; i++) begin
      given_back[i] = hoard[i * 1000];
      issue_at(70 + i, 2, 0, int'(given_back[i]), TW_REFUSED);
    end
    wait_idle(20000);
    begin
      int again;
      int n;
      again = 0;
      hoard_all(n);
      for (int i = 0; i < n; i++) begin
        for (int k = 0; k < 8; k++) if (hoard[hoard.size() - 1 - i] == given_back[k]) again++;
      end
      check(n == 8 && again == 8, $sformatf("%0d pointers came back, %0d of them the freed ones", n, again));
    end
    issue_at(80, 2, 0, int'(given_back[3]), 0);
    wait_idle(20000);
    rr = sram_record(given_back[3]);
    check(rr.w0.valid, "reused record written");
    compare_state("free pointers");

    // core reset in mid-traffic, then an operation in the first cycle after it
    for (int c = 90; c < 96; c++) report(OP_ISSUE_NEW, c, 0, 6, fp_of(c), 0);
    for (int p = 0; p < NUM_PORTS; p++) frame(p, 1, fp_of(700 + p), 100, 1'b1, 200);
    repeat (60) @(posedge clk_core);
    rst_core <= 1'b1;
    repeat (3) @(posedge clk_core);
    check(!routed_ready && !decision_valid && !report_result_valid && !followup_valid &&
          !free_valid && !scan_valid, "outputs quiet in reset");
    repeat (20) @(posedge clk_core);
    model_reset();
    hoard.delete();
    begin
      routed_t r;
      r = base_routed();
      r.j.g.kind = OP_FRAME;
      r.j.g.desc.port = 3'd2;
      r.j.g.desc.handle = 9'd77;
      r.j.g.desc.cls = CLS_OTHER;
      r.out_port = 3'd1;
      f_port[frames] = 2; f_decided[frames] = 0; f_pu[frames] = -1; f_known[frames] = 0;
      f_good[frames] = 1;
      rst_core <= 1'b0;
      grant(r, frames);
      frames++;
      routed_valid <= 1'b1;
      routed <= r;
    end
    @(posedge clk_core);
    check(routed_valid && !routed_ready, "operation held while the unit clears its bitmap");
    wait_idle(20000);
    check(seen_events[1] == 0 && want_decision.size() == 0, "first operation after reset decided");
    report(OP_ISSUE_NEW, 100, 0, 5, fp_of(100), 0);
    report(OP_SIBLING_FIND, 101, 100, 5, 0, 0);
    wait_idle(20000);
    for (int p = 0; p < NUM_PORTS; p++) frame(p, 101, fp_of(800 + (p % 2)), 200, p != 3, (p % 3) * 150);
    report(OP_RETIRE_FIND, 100, 0, 5, 0, 0);
    wait_idle(40000);
    compare_state("after reset");
    check(u_board.u_sram.contention == 0 && u_board.u_sram.bad_write_data == 0, "SRAM bus clean");

    $display("history: %0d record reads from the ring, %0d location reads from the ring, %0d from slots",
             ring_rec_hits, ring_loc_hits, slot_hits);
    $display("slots: %0d writes, %0d cancelled by a later write", slot_writes, cancels);
    $display("sampling held %0d frame-end cycles and %0d read cycles behind due writes; %0d reads checked",
             fe_held, reads_held, reads_checked);
    check(fe_held > 0 && reads_held > 0, "sampling held frame ends and reads");
    check(ring_rec_hits > 0 && ring_loc_hits > 0 && slot_hits > 0 && cancels > 0,
          "every history path exercised");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "record manager checks failed");
    $finish;
  end

