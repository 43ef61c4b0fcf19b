// Lookup arbiter and join against a model of its joined output. The bench plays
// the table behind a four-entry credit link, the decryptors and the record
// manager's follow-up places, each with a fixed extra delay that changes by phase.
module tb_lookup;
  import qlb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [NUM_PORTS-1:0] desc_valid, desc_ready, desc_needs_aes;
  desc_t                desc [NUM_PORTS];
  logic                 report_op_valid, report_op_ready, report_op_followup;
  report_op_t           report_op;
  logic                 followup_valid, followup_ready;
  followup_t            followup;
  logic                 followup_return;
  logic                 scan_valid, scan_ready;
  loc_t                 scan_loc;
  logic                 table_up, table_credit;
  logic                 table_req_valid, table_resp_valid;
  table_req_t           table_req;
  table_resp_t          table_resp;
  logic                 aes_req_valid, aes_resp_valid;
  logic [2:0]           aes_req_codepoint;
  logic [127:0]         aes_req_ct;
  aes_resp_t            aes_resp;
  logic                 joined_valid, joined_ready;
  joined_t              joined;
  logic                 obs_grant_valid;
  grant_t               obs_grant;

  qlb_lookup dut (
    .clk, .rst, .desc_valid, .desc_ready, .desc, .desc_needs_aes,
    .report_op_valid, .report_op_ready, .report_op, .report_op_followup,
    .followup_valid, .followup_ready, .followup, .followup_return,
    .scan_valid, .scan_ready, .scan_loc, .table_up, .table_credit,
    .table_req_valid, .table_req, .table_resp_valid, .table_resp, .aes_req_valid,
    .aes_req_codepoint, .aes_req_ct, .aes_resp_valid, .aes_resp, .joined_valid, .joined_ready,
    .joined, .obs_grant_valid, .obs_grant
  );

  // the decodes that the core's links carry beside each word
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      desc_needs_aes[p] = desc[p].cls inside {CLS_SHORT, CLS_HANDSHAKE, CLS_INITIAL, CLS_ZERO_RTT}
                          && desc[p].dcid_len == 5'd17;
    report_op_followup = report_op.kind inside {OP_SIBLING_FIND, OP_RETIRE_FIND};
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("FAIL %s", what);
    end
  endtask

  // random sources
  function automatic desc_t random_desc();
    desc_t d;
    d.port     = 3'($urandom_range(0, 5));
    d.handle   = 9'($urandom);
    d.length   = 11'($urandom);
    d.cls      = class_e'($urandom_range(0, 6));
    d.reason   = drop_e'($urandom_range(0, 17));
    d.dcid     = {8'($urandom), $urandom, $urandom, $urandom, $urandom};
    d.dcid_len = $urandom_range(0, 1) == 1 ? 5'd17 : 5'($urandom_range(0, 20));
    d.fp       = {$urandom, $urandom};
    d.dst_mac  = {16'($urandom), $urandom};
    return d;
  endfunction

  function automatic report_op_t random_report();
    report_op_t r;
    op_kind_e   kinds [4] = '{OP_ISSUE_NEW, OP_SIBLING_FIND, OP_RETIRE_FIND, OP_ACTIVE_PATH};
    r.kind    = kinds[$urandom_range(0, 3)];
    r.tagid   = 4'($urandom);
    r.slot    = 8'($urandom);
    r.cid     = {8'($urandom), $urandom, $urandom, $urandom, $urandom};
    r.sibling = {8'($urandom), $urandom, $urandom, $urandom, $urandom};
    r.fp      = {$urandom, $urandom};
    r.ptr     = 15'($urandom);
    return r;
  endfunction

  function automatic followup_t random_followup();
    followup_t f;
    f.kind     = $urandom_range(0, 1) == 1 ? OP_SIBLING_ADD : OP_RETIRE_DEL;
    f.tagid    = 4'($urandom);
    f.slot     = 8'($urandom);
    f.cid      = {$urandom, $urandom, $urandom, $urandom};
    f.loc      = loc_t'($urandom);
    f.expected = entry_t'({$urandom, 4'($urandom)});
    f.ptr      = 15'($urandom);
    return f;
  endfunction

  // Each source keeps its offer until it is taken, as the real ones do.
  // Directed phases: 1 keeps six short-DCID descriptors waiting, 2 offers
  // six 17-byte-DCID descriptors once behind a stream of report operations,
  // 3 offers nothing.
  int source_rate = 3;
  int directed = 0;
  bit burst_load = 0;
  bit joined_hold = 1;
  bit aes_fixed = 0;

  always @(posedge clk) begin
    if (directed == 1) begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (!desc_valid[p] || desc_ready[p]) begin
          desc_valid[p] <= 1'b1;
          desc[p]       <= directed_desc(p, 0);
        end
      report_op_valid <= 1'b0;
      followup_valid  <= 1'b0;
      scan_valid      <= 1'b0;
    end else if (directed == 2) begin
      if (burst_load) begin
        burst_load = 0;
        for (int p = 0; p < NUM_PORTS; p++) desc[p] <= directed_desc(p, 1);
        desc_valid      <= '1;
        report_op       <= plain_report();
        report_op_valid <= 1'b1;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++) if (desc_ready[p]) desc_valid[p] <= 1'b0;
        if (report_op_ready) report_op <= plain_report();
      end
      followup_valid <= 1'b0;
      scan_valid     <= 1'b0;
    end else if (directed == 3) begin
      desc_valid      <= '0;
      report_op_valid <= 1'b0;
      followup_valid  <= 1'b0;
      scan_valid      <= 1'b0;
    end else if (rst) begin
      desc_valid      <= '0;
      report_op_valid <= 1'b0;
      followup_valid  <= 1'b0;
      scan_valid      <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (!desc_valid[p] || desc_ready[p]) begin
          desc_valid[p] <= $urandom_range(0, 9) < source_rate;
          desc[p]       <= random_desc();
        end
      if (!report_op_valid || report_op_ready) begin
        report_op_valid <= $urandom_range(0, 9) < source_rate;
        report_op       <= random_report();
      end
      if (!followup_valid || followup_ready) begin
        followup_valid <= $urandom_range(0, 19) < source_rate;
        followup       <= random_followup();
      end
      if (!scan_valid || scan_ready) begin
        scan_valid <= $urandom_range(0, 19) < source_rate;
        scan_loc   <= loc_t'($urandom);
      end
    end
  end

  // table: a fixed function of the request, five cycles later, in order
  function automatic table_resp_t table_answer(input table_req_t q);
    table_resp_t t;
    t.hit   = table_hit_e'(q.key[1:0] == 2'd3 ? 2'd0 : q.key[1:0]);
    t.loc   = q.loc ^ loc_t'(q.key[14:0]);
    t.entry = '{valid: q.key[20], aliased: q.key[21], tag: tag_of(q.key), ptr: q.ptr ^ q.expected.ptr};
    t.write = table_write_e'(q.op);
    return t;
  endfunction

  // Table: a buffer of four behind the link, read when the bench allows, a
  // credit back one cycle after each read plus the phase's extra delay, and
  // each answer 7 to 10 cycles after its read, in order.
  int          credit_delay = 0;
  int          table_read_rate = 10;     // reads allowed in that many of 10 cycles
  table_resp_t table_buffer [$];
  table_resp_t table_out [$];
  int          table_out_due [$];
  int          credit_due [$];
  int          table_overflows = 0;
  int          table_requests = 0;
  logic        table_up_next;

  always @(posedge clk) begin
    table_resp_valid <= 1'b0;
    table_credit     <= 1'b0;
    if (rst) begin
      table_buffer.delete();
      table_out.delete();
      table_out_due.delete();
      credit_due.delete();
    end else begin
      if (table_req_valid) begin
        table_requests++;
        if (!table_up) check(0, "table request before the table is up");
        table_buffer.push_back(table_answer(table_req));
        if (table_buffer.size() > 4) begin
          table_overflows++;
          check(0, "table request into a full buffer");
        end
      end
      if (table_buffer.size() != 0 && $urandom_range(0, 9) < table_read_rate) begin
        int last;
        last = table_out_due.size() == 0 ? cycle : table_out_due[$];
        table_out.push_back(table_buffer.pop_front());
        table_out_due.push_back((last >= cycle + 7 ? last + 1 : cycle + 7) + $urandom_range(0, 3) * (table_read_rate < 10));
        credit_due.push_back(cycle + 1 + credit_delay);
      end
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        table_credit <= 1'b1;
        void'(credit_due.pop_front());
      end
      if (table_out_due.size() != 0 && table_out_due[0] <= cycle) begin
        table_resp_valid <= 1'b1;
        table_resp       <= table_out.pop_front();
        void'(table_out_due.pop_front());
      end
    end
  end

  always @(posedge clk) table_up <= table_up_next;

  // decryptors: in order, after 13 to 30 cycles, never two answers in a cycle,
  // and never more than three requests in any ten cycles
  function automatic aes_resp_t aes_answer(input logic [2:0] codepoint, input logic [127:0] ct);
    aes_resp_t a;
    a.valid   = ct[5] ^ codepoint[0];
    a.pt      = ct ^ {4{32'h5a5a_c3c3}};
    a.sid_len = 4'($urandom_range(1, 12));
    return a;
  endfunction

  aes_resp_t aes_pending [$];
  int        aes_due [$];
  int        aes_sent [$];
  int        cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    aes_resp_valid <= 1'b0;
    if (rst) begin
      aes_pending.delete();
      aes_due.delete();
      aes_sent.delete();
    end else begin
      if (aes_req_valid) begin
        int last;
        while (aes_sent.size() != 0 && aes_sent[0] <= cycle - 10) void'(aes_sent.pop_front());
        check(aes_sent.size() < 3, $sformatf("decryption request with %0d others in the last ten cycles",
                                             aes_sent.size()));
        aes_sent.push_back(cycle);
        last = aes_due.size() == 0 ? cycle : aes_due[$];
        aes_pending.push_back(aes_answer(aes_req_codepoint, aes_req_ct));
        aes_due.push_back((last > cycle ? last : cycle) + (aes_fixed ? 13 : $urandom_range(13, 30)));
      end
      if (aes_due.size() != 0 && aes_due[0] <= cycle) begin
        aes_resp_valid <= 1'b1;
        aes_resp       <= aes_pending.pop_front();
        void'(aes_due.pop_front());
      end
    end
  end

  // Follow-up places: every find pass and scanner entry holds one of four
  // until the record manager gives it back, 3 to 60 cycles after its grant
  // plus the phase's extra delay, one a cycle.
  localparam int PLACES = 4;
  int place_delay = 0;
  int places_held = 0;
  int place_due [$];
  int place_peak = 0;
  int dut_places_bad = 0;

  always @(posedge clk) begin
    followup_return <= 1'b0;
    if (rst) begin
      places_held = 0;
      place_due.delete();
    end else begin
      if (obs_grant_valid && (obs_grant.src == SRC_SCANNER ||
          (obs_grant.src == SRC_REPORT && obs_grant.kind inside {OP_SIBLING_FIND, OP_RETIRE_FIND}))) begin
        places_held++;
        if (places_held > place_peak) place_peak = places_held;
        check(places_held <= PLACES, $sformatf("%0d follow-up places held", places_held));
        place_due.push_back(cycle + place_delay + $urandom_range(3, 60));
        place_due.sort();
      end
      if (place_due.size() != 0 && place_due[0] <= cycle) begin
        void'(place_due.pop_front());
        followup_return <= 1'b1;
        places_held--;
      end
      if (dut.places > 3'(PLACES)) dut_places_bad++;
    end
  end

  // grant: the operation taken in the cycle before, with the fields of other kinds zero
  grant_t want_grant;
  bit     took;

  always @(posedge clk) begin
    grant_t g;
    bit     any;
    g   = '0;
    any = 0;
    if (!rst && followup_valid && followup_ready) begin
      g.src  = SRC_FOLLOWUP;
      g.kind = followup.kind;
      g.rpt  = '{tagid: followup.tagid, slot: followup.slot, ptr: followup.ptr};
      g.key  = {8'h00, followup.cid};
      g.cid  = followup.cid;
      g.loc  = followup.loc;
      g.expected = followup.expected;
      any = 1;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (!rst && desc_valid[p] && desc_ready[p]) begin
        check(!any, "one source taken a cycle");
        g.src      = SRC_PARSER;
        g.kind     = OP_FRAME;
        g.desc     = '{port: desc[p].port, handle: desc[p].handle, length: desc[p].length, cls: desc[p].cls,
                       reason: desc[p].reason, dst_mac: desc[p].dst_mac};
        g.key      = desc[p].dcid;
        g.dcid_len = desc[p].dcid_len;
        g.fp       = desc[p].fp;
        g.need_aes = desc[p].cls inside {CLS_SHORT, CLS_HANDSHAKE, CLS_INITIAL, CLS_ZERO_RTT}
                     && desc[p].dcid_len == 5'd17;
        any = 1;
      end
    if (!rst && report_op_valid && report_op_ready) begin
      check(!any, "one source taken a cycle");
      g.src  = SRC_REPORT;
      g.kind = report_op.kind;
      g.rpt  = '{tagid: report_op.tagid, slot: report_op.slot, ptr: report_op.ptr};
      g.key  = {8'h00, report_op.kind == OP_SIBLING_FIND ? report_op.sibling[127:0] : report_op.cid[127:0]};
      g.cid  = report_op.cid[127:0];
      g.fp   = report_op.fp;
      any = 1;
    end
    if (!rst && scan_valid && scan_ready) begin
      check(!any, "one source taken a cycle");
      g.src  = SRC_SCANNER;
      g.kind = OP_SCAN;
      g.loc  = scan_loc;
      any = 1;
    end
    if (!rst && obs_grant_valid)
      check(took && obs_grant == want_grant, $sformatf("grant %h, want %h", obs_grant, want_grant));
    else if (!rst)
      check(!took, "grant follows the cycle its source is taken");
    took       <= any;
    want_grant <= g;
  end

  // model: every grant with its table answer, decryptor answers matched in order
  joined_t   want [$];
  int        aes_index [$];
  aes_resp_t aes_seen [$];
  int        grants = 0;

  always @(posedge clk) begin
    if (!rst && obs_grant_valid) begin
      joined_t j;
      j.g = '{kind: obs_grant.kind, desc: obs_grant.desc, rpt: obs_grant.rpt, key: obs_grant.key,
              dcid_len: obs_grant.dcid_len, cid: obs_grant.cid, fp: obs_grant.fp, loc: obs_grant.loc};
      j.t = table_answer(table_req);
      j.a = '0;
      check(table_req_valid, "table request with every grant");
      check(aes_req_valid == obs_grant.need_aes, "decryption request with a grant that needs one");
      if (obs_grant.need_aes) aes_index.push_back(want.size() + grants);
      want.push_back(j);
    end
    if (!rst && aes_resp_valid) aes_seen.push_back(aes_resp);
  end

  // join output: held for long stretches so that the FIFO fills
  int taken = 0;
  int full_cycles = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    if (rst) begin
      joined_ready <= 1'b0;
      stall_left   <= 0;
    end else begin
      if (!joined_hold) begin
        joined_ready <= 1'b1;
      end else if (stall_left > 0) begin
        stall_left   <= stall_left - 1;
        joined_ready <= 1'b0;
      end else if ($urandom_range(0, 199) == 0) begin
        stall_left   <= $urandom_range(20, 200);
        joined_ready <= 1'b0;
      end else begin
        joined_ready <= $urandom_range(0, 3) == 0;
      end
      if (dut.in_flight == 5'(16)) full_cycles++;
    end
  end

  always @(posedge clk) begin
    if (!rst && joined_valid && joined_ready) begin
      joined_t w;
      if (want.size() == 0) begin
        check(0, "joined output with no grant outstanding");
      end else begin
        w = want.pop_front();
        if (aes_index.size() != 0 && aes_index[0] == grants) begin
          aes_resp_t a;
          void'(aes_index.pop_front());
          if (aes_seen.size() == 0) begin
            check(0, $sformatf("operation %0d joined before its decryption", taken));
          end else begin
            a = aes_seen.pop_front();
            w.a = '{valid: a.valid, sid: a.pt[127:32], sid_len: a.sid_len};
          end
        end
        if (!w.a.valid && w.a.sid_len == '0) w.a.sid = joined.a.sid;
        check(joined == w, $sformatf("operation %0d: joined %h, want %h", taken, joined, w));
        grants++;
        taken++;
      end
    end
  end

  // grants counted for the rate checks
  int grant_count = 0;
  always @(posedge clk) if (!rst && obs_grant_valid) grant_count++;

  task automatic idle_sources();
    directed = 3;
    repeat (2) @(posedge clk);
  endtask

  // a descriptor that needs a decryption, or none
  function automatic desc_t directed_desc(input int p, input bit aes);
    desc_t d;
    d = random_desc();
    d.port     = 3'(p);
    d.cls      = CLS_SHORT;
    d.dcid_len = aes ? 5'd17 : 5'd8;
    return d;
  endfunction

  function automatic report_op_t plain_report();
    report_op_t r;
    r = random_report();
    r.kind = OP_ACTIVE_PATH;
    return r;
  endfunction

  // waits until every grant is joined and every credit and place is back
  task automatic settle();
    int limit;
    limit = 0;
    while ((want.size() != 0 || dut.in_flight != '0 || credit_due.size() != 0 || table_buffer.size() != 0 ||
            place_due.size() != 0) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Four credits carry a grant every cycle when the table reads every cycle
  // and its credits come straight back.
  task automatic credit_rate(input int delay, output int grants, output int cycles);
    int first;
    credit_delay    = delay;
    table_read_rate = 10;
    idle_sources();
    settle();
    joined_hold = 0;
    directed    = 1;
    repeat (20) @(posedge clk);
    first = grant_count;
    repeat (400) @(posedge clk);
    grants = grant_count - first;
    cycles = 400;
    idle_sources();
    settle();
    joined_hold = 1;
  endtask

  // Design review row 29: six 17-byte-DCID descriptors arrive together behind
  // a stream of report operations. The arbiter must grant in every cycle, the
  // first three decryptions at once and the next three as the engines come free.
  task automatic decrypt_burst(output int busy_cycles, output int gaps, output int aes_at [6]);
    int n, start;
    credit_delay    = 0;
    table_read_rate = 10;
    idle_sources();
    settle();
    joined_hold = 0;
    aes_fixed   = 1;
    burst_load  = 1;
    directed    = 2;
    n = 0;
    gaps = 0;
    busy_cycles = 0;
    start = -1;
    for (int i = 0; i < 60 && n < 6; i++) begin
      @(posedge clk);
      if (obs_grant_valid && start < 0) start = cycle;
      if (start >= 0) begin
        busy_cycles++;
        if (!obs_grant_valid) gaps++;
        if (obs_grant_valid && obs_grant.need_aes) begin
          aes_at[n] = cycle - start;
          n++;
        end
      end
    end
    if (n < 6) check(0, $sformatf("only %0d of six decryptions granted", n));
    idle_sources();
    settle();
    aes_fixed   = 0;
    joined_hold = 1;
  endtask

  initial begin
    int limit;
    int grants, cycles, busy, gaps;
    int aes_at [6];
    table_up_next = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // nothing is granted until the table is up
    repeat (30) @(posedge clk);
    check(table_requests == 0, "no grant while the table is not up");
    table_up_next = 1'b1;

    // load changes every few thousand cycles, and so do the extra delays of
    // the credit and place returns and the table's read rate
    for (int phase = 0; phase < 12; phase++) begin
      source_rate     = (phase * 5) % 4;
      credit_delay    = phase % 3;
      place_delay     = (phase / 3) % 3;
      table_read_rate = 4 + 2 * (phase % 4);
      repeat (4000) @(posedge clk);
    end
    source_rate = 0;
    limit = 0;
    while ((want.size() != 0 || dut.in_flight != '0) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end

    check(taken > 3000, $sformatf("%0d operations joined", taken));
    check(want.size() == 0, $sformatf("%0d grants never joined", want.size()));
    check(full_cycles > 100, $sformatf("join FIFO full for %0d cycles", full_cycles));
    $display("%0d operations joined, FIFO full for %0d cycles", taken, full_cycles);

    credit_rate(0, grants, cycles);
    check(grants >= cycles - 2, $sformatf("four table credits: %0d grants in %0d cycles", grants, cycles));
    $display("table credits straight back: %0d grants in %0d cycles", grants, cycles);
    credit_rate(1, grants, cycles);
    $display("table credits one register late: %0d grants in %0d cycles", grants, cycles);

    decrypt_burst(busy, gaps, aes_at);
    $display("six decryptions granted at cycles %0d %0d %0d %0d %0d %0d, %0d cycles without a grant",
             aes_at[0], aes_at[1], aes_at[2], aes_at[3], aes_at[4], aes_at[5], gaps);
    check(gaps == 0, $sformatf("a grant in every cycle of the decryption burst (%0d without)", gaps));
    check(aes_at[1] == aes_at[0] + 1 && aes_at[2] == aes_at[0] + 2 && aes_at[3] == aes_at[0] + 10 &&
          aes_at[4] == aes_at[0] + 11 && aes_at[5] == aes_at[0] + 12,
          "decryptions granted as soon as an engine is free");

    check(place_peak == PLACES, $sformatf("follow-up places all in use at times (peak %0d)", place_peak));
    check(dut_places_bad == 0, $sformatf("place count above %0d in %0d cycles", PLACES, dut_places_bad));
    check(table_overflows == 0, "table buffer never overrun");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
