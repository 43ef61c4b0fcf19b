// Record manager with the SRAM model, checked against a sequential reference
`timescale 1ns / 1ps
module tb_record;
  import qlb_pkg::*;

  parameter int FULL_PASS = 1;

  logic clk_core = 1'b0;
  logic clk_125  = 1'b0;
  always #6.4 clk_core = ~clk_core;
  always #4.0 clk_125  = ~clk_125;

  logic rst_core = 1'b1;
  logic rst_125  = 1'b1;

  // unit ports
  logic [SRAM_ADDR_W-1:0] sram_a;
  wire  [SRAM_WORD_W-1:0] sram_dq;
  logic sram_clk, sram_ce_n, sram_we_n, sram_oe_n;
  cfg_t cfg;
  logic [EPOCH_W-1:0] epoch;
  logic scan_pass, ready;
  logic routed_valid, routed_ready;
  routed_t routed;
  logic [NUM_PORTS-1:0] frame_end_valid;
  frame_end_t frame_end [NUM_PORTS];
  logic decision_valid, decision_ready;
  decision_t decision;
  logic followup_valid, followup_ready, followup_return;
  followup_t followup;
  logic report_result_valid, report_result_ready;
  report_result_t report_result;
  logic free_valid, free_take;
  logic [PTR_W-1:0] free_ptr;
  logic scan_valid, scan_ready;
  loc_t scan_loc;
  logic [15:0] event_pulse, records_in_use;
  logic drop_valid;
  drop_e drop_reason;
  logic idle, dbg_capture;
  logic [NUM_PORTS-1:0] dbg_fe_take, dbg_slot_push;

  qlb_record dut (.*);

  // The part sits behind the board's nominal delays, as on the card. Wired
  // straight to the pins it answers a cycle early, because the 3.7 ns from a
  // launch to the SRAM clock edge is missing.
  tb_sram_link u_board (
    .clk(sram_clk), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n)
  );

  int passed = 0;
  int failed = 0;
  int cycle  = 0;
  always @(posedge clk_core) cycle++;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL [%0d] %s", cycle, what);
    end
  endtask

  // ciphertext of test CID i
  function automatic logic [127:0] ct_of(input int i);
    logic [31:0] x;
    x = i * 32'h9E37_79B1 + 32'h7F4A_7C15;
    return {x ^ 32'hA5A5_0000, x * 32'h85EB_CA77, x + 32'h1234_5678, 32'(i)};
  endfunction

  function automatic logic [63:0] fp_of(input int i);
    return {32'(i) * 32'h2545_F491, 32'(i) ^ 32'h6A09_E667};
  endfunction

  // ----------------------------------------------------------------
  // table, as the table unit would answer at grant time
  localparam int NCID = 2048;
  int  cid_loc   [NCID];
  bit  cid_in    [NCID];
  bit  cid_alias [NCID];
  int  cid_false [NCID];       // lookup answers with this CID's entry, words 6 and 7 differ
  logic [PTR_W-1:0] cid_ptr [NCID];
  int  loc_cid   [0:32767];
  int  cid_slot  [NCID];
  bit  refuse_delete [NCID];
  int  add_force [16];
  int  scans_granted = 0;
  logic [3:0] next_tag = 4'd1;

  function automatic entry_t entry_of(input int c);
    entry_t e;
    e.valid   = 1'b1;
    e.aliased = cid_alias[c];
    e.tag     = tag_of(ct_of(c));
    e.ptr     = cid_ptr[c];
    return e;
  endfunction

  task automatic table_clear();
    for (int c = 0; c < NCID; c++) begin
      cid_in[c] = 0; cid_alias[c] = 0; cid_false[c] = -1; cid_loc[c] = -1; cid_ptr[c] = '0;
      refuse_delete[c] = 0;
    end
    for (int l = 0; l < 32768; l++) loc_cid[l] = -1;
  endtask

  // ----------------------------------------------------------------
  // operations waiting for their grant
  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] cid;
    logic [15:0] sibling;
    logic [2:0]  port;
    logic [8:0]  handle;
    logic [10:0] length;
    logic [2:0]  cls;
    logic [63:0] fp;
    logic [7:0]  slot;
    logic        routable;
    logic        hashed;
    logic [4:0]  reason;
    logic [1:0]  force_write;   // 0 natural, else table_write_e to answer
    logic        fcs_good;
    logic [15:0] fcs_delay;     // cycles from grant to frame end
    logic [3:0]  tagid;
    logic [14:0] loc;           // where an insert lands, 0 picks the next free location
    logic        use_ptr;
    logic [14:0] ptr;
  } scen_t;

  logic [$bits(scen_t)-1:0] scen_q [$];
  int next_loc = 1;

  function automatic scen_t blank();
    scen_t s;
    s = '0;
    s.routable  = 1'b1;
    s.fcs_good  = 1'b1;
    s.length    = 11'd100;
    s.slot      = 8'd5;
    return s;
  endfunction

  task automatic frame(input int port, input int cid, input logic [63:0] fp, input int length,
                       input bit good, input int delay);
    scen_t s;
    s = blank();
    s.kind = OP_FRAME; s.cid = 16'(cid); s.port = 3'(port); s.fp = fp; s.length = 11'(length);
    s.cls = CLS_SHORT; s.fcs_good = good; s.fcs_delay = 16'(delay);
    s.slot = 8'(cid_slot[cid]);
    scen_q.push_back(s);
  endtask

  task automatic frame_class(input int port, input int cid, input class_e cls, input bit routable,
                             input bit hashed, input drop_e reason);
    scen_t s;
    s = blank();
    s.kind = OP_FRAME; s.cid = 16'(cid); s.port = 3'(port); s.cls = cls; s.routable = routable;
    s.hashed = hashed; s.reason = reason; s.fp = fp_of(7777); s.fcs_delay = 16'd30;
    s.slot = 8'(cid_slot[cid]);
    scen_q.push_back(s);
  endtask

  task automatic report(input op_kind_e kind, input int cid, input int sibling, input int slot,
                        input logic [63:0] fp, input int force_write);
    scen_t s;
    s = blank();
    s.kind = kind; s.cid = 16'(cid); s.sibling = 16'(sibling); s.slot = 8'(slot); s.fp = fp;
    s.force_write = 2'(force_write);
    s.tagid = next_tag;
    next_tag = next_tag + 4'd1;
    if (kind == OP_ISSUE_NEW) cid_slot[cid] = slot;
    scen_q.push_back(s);
  endtask


  // ISSUE_NEW at a chosen location, or with a pointer the report unit already holds
  task automatic issue_at(input int cid, input int slot, input int loc, input int use_ptr, input int force_write);
    scen_t s;
    s = blank();
    s.kind = OP_ISSUE_NEW; s.cid = 16'(cid); s.slot = 8'(slot); s.fp = fp_of(cid);
    s.loc = 15'(loc); s.force_write = 2'(force_write);
    s.use_ptr = use_ptr >= 0; s.ptr = 15'(use_ptr < 0 ? 0 : use_ptr);
    s.tagid = next_tag;
    next_tag = next_tag + 4'd1;
    cid_slot[cid] = slot;
    scen_q.push_back(s);
  endtask


  // ----------------------------------------------------------------
  // reference model
  logic [35:0] image   [0:(1<<18)-1];
  bit          touched [0:(1<<18)-1];

  localparam int NPEND = 64;
  bit           pu_live [NPEND];
  bit           pu_good [NPEND];
  bit           pu_report [NPEND];
  int           pu_seq  [NPEND];
  int           pu_port [NPEND];
  logic [PTR_W-1:0] pu_rec [NPEND];
  logic [6*36-1:0]  pu_val [NPEND];
  logic [5:0]   pu_mask [NPEND];
  bit           pu_exited [NPEND];
  int           seq_now = 0;
  int           exit_pu [$];          // held update of each decision in order, -1 for none

  localparam int NFRAME = 65536;
  int  f_port  [NFRAME];
  bit  f_decided [NFRAME];
  int  f_pu    [NFRAME];
  int  f_known [NFRAME];       // 0 not yet, 1 good, 2 bad
  bit  f_good  [NFRAME];
  int  frames  = 0;
  // per port, in order: scheduled frame ends, the next one to send, the next one to take
  localparam int FEB = 256;
  int  fe_fno    [NUM_PORTS][FEB];
  int  fe_at     [NUM_PORTS][FEB];
  int  fe_hnd    [NUM_PORTS][FEB];
  bit  fe_gd     [NUM_PORTS][FEB];
  int  fe_tail   [NUM_PORTS];
  int  fe_send   [NUM_PORTS];
  int  fe_take   [NUM_PORTS];
  int  grant_frame [$];        // frame number of each OP_FRAME grant, -1 otherwise

  logic [$bits(routed_t)-1:0] model_q [$];
  logic [$bits(decision_t)-1:0] want_decision [$];
  logic [$bits(report_result_t)-1:0] want_result [$];
  logic [$bits(followup_t)-1:0] want_followup [$];
  int  want_events [16];
  int  seen_events [16];
  int  want_drops = 0;
  int  seen_drops = 0;
  int  want_in_use = 0;
  bit  model_pass = 0;
  bit  allocated [0:NUM_RECORDS-1];
  int  report_pending = -1;
  logic [$bits(record_t)-1:0] want_view [$];

  function automatic logic [6*36-1:0] words_of(input record_t r);
    return {r.w5, 4'b0, r.pend[31:0], r.pend_valid, 3'b0, r.pend[63:32],
            4'b0, r.cur[31:0], 4'b0, r.cur[63:32], r.w0};
  endfunction

  function automatic record_t record_of(input logic [6*36-1:0] w);
    record_t r;
    r.w0 = w[35:0];
    r.cur = {w[36 +: 32], w[72 +: 32]};
    r.pend_valid = w[108 + 35];
    r.pend = {w[108 +: 32], w[144 +: 32]};
    r.w5 = w[180 +: 36];
    return r;
  endfunction

  function automatic int newest_pending(input logic [PTR_W-1:0] rec);
    int best;
    best = -1;
    for (int i = 0; i < NPEND; i++) begin
      if (pu_live[i] && pu_rec[i] == rec && (best < 0 || pu_seq[i] > pu_seq[best])) best = i;
    end
    return best;
  endfunction

  function automatic record_t view(input logic [PTR_W-1:0] rec);
    int b;
    logic [6*36-1:0] w;
    b = newest_pending(rec);
    if (b >= 0) return record_of(pu_val[b]);
    for (int k = 0; k < 6; k++) w[36*k +: 36] = image[{rec, 3'(k)}];
    return record_of(w);
  endfunction

  function automatic logic [5:0] held_mask(input logic [PTR_W-1:0] rec);
    logic [5:0] m;
    m = '0;
    for (int i = 0; i < NPEND; i++) if (pu_live[i] && pu_rec[i] == rec) m |= pu_mask[i];
    return m;
  endfunction

  function automatic int new_pending();
    for (int i = 0; i < NPEND; i++) if (!pu_live[i]) return i;
    return -1;
  endfunction

  int trace_rec = -1;
  initial if (!$value$plusargs("TRACE=%d", trace_rec)) trace_rec = -1;

  task automatic commit(input int i);
    if (trace_rec >= 0 && int'(pu_rec[i]) == trace_rec)
      $display("[%0d] commit seq %0d port %0d tokens %0d mask %b", cycle, pu_seq[i], pu_port[i],
               pu_val[i][180 + 22 +: 13], pu_mask[i]);
    for (int k = 0; k < 6; k++) begin
      if (pu_mask[i][k]) begin
        image[{pu_rec[i], 3'(k)}] = pu_val[i][36*k +: 36];
        touched[{pu_rec[i], 3'(k)}] = 1;
      end
    end
    for (int j = 0; j < NPEND; j++) begin
      if (pu_live[j] && pu_rec[j] == pu_rec[i] && pu_seq[j] < pu_seq[i]) pu_live[j] = 0;
    end
    pu_live[i] = 0;
  endtask

  function automatic logic [EPOCH_W-1:0] age(input logic [EPOCH_W-1:0] now, input logic [EPOCH_W-1:0] e);
    return now - e;
  endfunction

  task automatic release_ptr(input logic [PTR_W-1:0] p);
    allocated[p] = 0;
  endtask

  // reference decision of one operation
  task automatic model_decide(input logic [EPOCH_W-1:0] now);
    routed_t r;
    record_t v, n;
    decision_t d;
    report_result_t res;
    followup_t fu;
    bit write_rec, write_loc, has_res, has_fu, is_frame;
    logic [5:0] mask;
    logic [71:0] key, held_key;
    logic [PTR_W-1:0] rec;
    int fno, slot_i;
    bit quic, initial_class, cand;
    logic [EPOCH_W-1:0] last;
    int cost;

    r = model_q.pop_front();
    fno = grant_frame.pop_front();
    write_rec = 0; write_loc = 0; has_res = 0; has_fu = 0; mask = '0;
    res.tagid = r.j.g.rpt.tagid; res.status = ST_APPLIED;
    fu = '0; fu.tagid = r.j.g.rpt.tagid; fu.slot = r.j.g.rpt.slot; fu.cid = r.j.g.cid;
    is_frame = r.j.g.kind == OP_FRAME;
    rec = r.j.t.entry.ptr;
    key = r.j.g.cid[127:56];
    if (r.j.g.kind == OP_ISSUE_NEW || r.j.g.kind == OP_SIBLING_ADD ||
        r.j.g.kind == OP_RETIRE_DEL || r.j.g.kind == OP_SCAN_DEL) rec = r.j.g.rpt.ptr;
    if (r.j.g.kind == OP_SIBLING_FIND) key = r.j.g.key;
    v = view(rec);
    n = v;
    want_view.push_back(v);
    held_key = {image[{r.j.t.loc, 3'd6}], image[{r.j.t.loc, 3'd7}]};
    last = (age(now, v.w0.epoch) <= age(now, v.w5.epoch)) ? v.w0.epoch : v.w5.epoch;

    case (r.j.g.kind)
      OP_FRAME: begin
        initial_class = r.j.g.desc.cls == CLS_INITIAL || r.j.g.desc.cls == CLS_ZERO_RTT;
        quic = initial_class || r.j.g.desc.cls == CLS_SHORT || r.j.g.desc.cls == CLS_HANDSHAKE;
        d.in_port = r.j.g.desc.port; d.handle = r.j.g.desc.handle;
        d.out_port = r.out_port; d.out_mac = r.out_mac; d.reason = r.reason;
        d.forward = r.reason == DR_NONE && r.j.g.desc.cls != CLS_DROP;
        cand = quic && r.reason == DR_NONE && r.routable && !r.hashed && r.j.t.hit == TR_HIT;
        if (d.forward && quic) begin
          if (cand && v.w0.valid && v.w0.slot == r.slot) begin
            want_events[0]++;
            if (r.j.g.fp == v.cur) begin
              if (last != now) begin
                n.w0.epoch = now; write_rec = 1; mask = 6'b000001;
              end
            end else begin
              cost = (int'(r.j.g.desc.length) + 15) / 16;
              if (!(v.pend_valid && v.pend == r.j.g.fp)) n.w5.pend_start = now;
              n.pend_valid = 1; n.pend = r.j.g.fp; n.w5.epoch = now;
              if (int'(v.w5.tokens) >= cost) n.w5.tokens = v.w5.tokens - TOKEN_W'(cost);
              else begin
                d.forward = 0; d.reason = DR_BUDGET; want_drops++;
              end
              write_rec = 1; mask = 6'b111000;
            end
          end else if (cand) want_events[3]++;
          else if (r.routable && r.j.t.hit == TR_MISS) want_events[1]++;
          else if (r.routable && r.j.t.hit == TR_AMBIGUOUS) want_events[2]++;
          if (initial_class && r.hashed) want_events[5]++;
          if (initial_class && !r.hashed) want_events[4]++;
        end
        want_decision.push_back(d);
      end

      OP_ISSUE_NEW: begin
        has_res = 1;
        if (r.j.t.write == TW_DONE) begin
          n.w0.valid = 1; n.w0.slot = r.j.g.rpt.slot; n.w0.count = 1; n.w0.reserved = 0; n.w0.epoch = now;
          n.cur = r.j.g.fp; n.pend_valid = 0; n.pend = 0;
          n.w5.pass = model_pass; n.w5.tokens = cfg.budget_full; n.w5.pend_start = 0; n.w5.epoch = now;
          write_rec = 1; mask = 6'b111111; write_loc = 1; want_in_use++;
        end else begin
          if (r.j.t.write == TW_EXISTS) res.status = ST_EXISTS;
          else res.status = ST_FULL;
          release_ptr(rec);
        end
      end

      OP_SIBLING_FIND, OP_RETIRE_FIND, OP_ACTIVE_PATH: begin
        if (r.j.t.hit == TR_AMBIGUOUS) begin
          has_res = 1; res.status = ST_AMBIGUOUS;
        end else if (r.j.t.hit != TR_HIT || held_key != key || !v.w0.valid || v.w0.slot != r.j.g.rpt.slot) begin
          has_res = 1; res.status = ST_UNKNOWN;
        end else if (r.j.g.kind == OP_SIBLING_FIND) begin
          if (v.w0.count == 15) begin
            has_res = 1; res.status = ST_COUNT_FULL;
          end else begin
            n.w0.count = v.w0.count + 1; write_rec = 1; mask = 6'b000001;
            has_fu = 1; fu.kind = OP_SIBLING_ADD; fu.ptr = rec;
          end
        end else if (r.j.g.kind == OP_RETIRE_FIND) begin
          has_fu = 1; fu.kind = OP_RETIRE_DEL; fu.loc = r.j.t.loc; fu.expected = r.j.t.entry; fu.ptr = rec;
        end else begin
          n.cur = r.j.g.fp;
          if (v.pend_valid && v.pend == r.j.g.fp) n.pend_valid = 0;
          n.w5.tokens = cfg.budget_full;
          write_rec = 1; mask = 6'b101110; has_res = 1;
        end
      end

      OP_SIBLING_ADD, OP_RETIRE_DEL, OP_SCAN_DEL: begin
        has_res = r.j.g.kind != OP_SCAN_DEL;
        if (r.j.g.kind == OP_SIBLING_ADD && r.j.t.write == TW_DONE) begin
          write_loc = 1;
        end else if (r.j.g.kind == OP_SIBLING_ADD || r.j.t.write == TW_DONE) begin
          n.w0.count = v.w0.count - 1; write_rec = 1; mask = 6'b000001;
          if (v.w0.count == 1) begin
            n.w0.valid = 0; release_ptr(rec); want_in_use--;
          end
          if (r.j.g.kind == OP_SCAN_DEL) want_events[12]++;
        end
        if (r.j.g.kind == OP_SIBLING_ADD) begin
          if (r.j.t.write == TW_EXISTS) res.status = ST_EXISTS;
          else if (r.j.t.write != TW_DONE) res.status = ST_FULL;
        end else if (r.j.t.write != TW_DONE) res.status = ST_UNKNOWN;
      end

      OP_SCAN: begin
        if (r.j.t.entry.valid && v.w0.valid) begin
          if (age(now, last) > cfg.idle_timeout) begin
            has_fu = 1; fu.kind = OP_SCAN_DEL; fu.tagid = 0; fu.slot = v.w0.slot; fu.cid = 0;
            fu.loc = r.j.g.loc; fu.expected = r.j.t.entry; fu.ptr = rec;
          end else begin
            if (v.pend_valid && age(now, v.w5.pend_start) > cfg.path_timeout) begin
              n.pend_valid = 0; want_events[13]++; write_rec = 1; mask |= 6'b001000;
            end
            if (v.w5.pass != model_pass) begin
              n.w5.pass = model_pass;
              if (v.w5.tokens < cfg.refill_cap) begin
                n.w5.tokens = (int'(v.w5.tokens) + int'(cfg.refill) > int'(cfg.refill_cap)) ?
                              cfg.refill_cap : v.w5.tokens + cfg.refill;
              end
              write_rec = 1; mask |= 6'b100000;
            end
          end
        end
        if (r.j.g.loc == '1) model_pass = !model_pass;
      end
      default: ;
    endcase

    if (write_rec) begin
      mask |= held_mask(rec);
      if (is_frame && mask[5:3] != 0) begin
        n.w5.epoch = now; mask[0] = 0;
      end
    end
    if (write_loc) begin
      image[{r.j.t.loc, 3'd6}] = r.j.g.cid[127:92];
      image[{r.j.t.loc, 3'd7}] = r.j.g.cid[91:56];
      touched[{r.j.t.loc, 3'd6}] = 1;
      touched[{r.j.t.loc, 3'd7}] = 1;
    end
    if (has_res) want_result.push_back(res);
    if (has_fu) want_followup.push_back(fu);

    if (trace_rec >= 0 && int'(rec) == trace_rec)
      $display("[%0d] decide %0d port %0d frame %0d known %0d: view tokens %0d -> %0d write %b mask %b held %b",
               cycle, r.j.g.kind, r.j.g.desc.port, fno, is_frame ? f_known[fno] : 0, v.w5.tokens,
               n.w5.tokens, write_rec, mask, held_mask(rec));
    if (write_rec && !(is_frame && f_known[fno] == 2)) begin
      slot_i = new_pending();
      seq_now++;
      pu_live[slot_i] = 1; pu_seq[slot_i] = seq_now; pu_rec[slot_i] = rec;
      pu_val[slot_i] = words_of(n); pu_mask[slot_i] = mask;
      pu_port[slot_i] = is_frame ? int'(r.j.g.desc.port) : -1;
      pu_good[slot_i] = is_frame && f_known[fno] == 1;
      pu_report[slot_i] = !is_frame;
      pu_exited[slot_i] = 0;
      if (!is_frame) report_pending = slot_i;
      if (is_frame) f_pu[fno] = slot_i;
    end
    if (is_frame) f_decided[fno] = 1;
    exit_pu.push_back((write_rec && is_frame && !(f_known[fno] == 2)) ? slot_i : -1);
  endtask

  // A read must not pass a frame update that is due for writing: one whose
  // frame has left the decision with a good FCS known.
  int reads_checked = 0;
  task automatic check_read_order();
    int due;
    due = -1;
    for (int i = 0; i < NPEND; i++) if (pu_live[i] && pu_port[i] >= 0 && pu_good[i] && pu_exited[i]) due = i;
    reads_checked++;
    check(due < 0, $sformatf("SRAM read issued ahead of the due write of port %0d", due < 0 ? 0 : pu_port[due]));
  endtask

  task automatic model_take(input int p);
    int fno;
    if (fe_take[p] == fe_send[p]) begin
      check(0, $sformatf("frame end taken on port %0d that was never sent", p));
      return;
    end
    fno = fe_fno[p][fe_take[p] % FEB];
    fe_take[p]++;
    if (trace_rec >= 0 && f_pu[fno] >= 0 && int'(pu_rec[f_pu[fno]]) == trace_rec)
      $display("[%0d] take port %0d frame %0d good %b live %b", cycle, p, fno, f_good[fno], pu_live[f_pu[fno]]);
    if (!f_decided[fno]) begin
      f_known[fno] = f_good[fno] ? 1 : 2;
    end else if (f_pu[fno] >= 0 && pu_live[f_pu[fno]] && pu_port[f_pu[fno]] == p) begin
      if (f_good[fno]) pu_good[f_pu[fno]] = 1;
      else pu_live[f_pu[fno]] = 0;
    end
  endtask

  task automatic model_push(input int p);
    int found;
    found = -1;
    for (int i = 0; i < NPEND; i++) if (pu_live[i] && pu_port[i] == p && pu_good[i]) found = i;
    check(found >= 0, $sformatf("slot write from port %0d that the model does not hold", p));
    if (found >= 0) commit(found);
  endtask

  // The model decides when the unit samples its history (dbg_capture), and
  // the merged record is compared once the unit has it.
  always @(posedge clk_core) begin
    if (!rst_core && !dut.core_rst && dut.u_core.dstate == 3'd2) begin
      if (want_view.size() == 0) check(0, "merged record without a sample");
      else begin
        record_t v;
        v = want_view.pop_front();
        if (dut.u_core.op.read_rec && dut.u_core.cur_rec != v) begin
          check(0, $sformatf("merged record %0d: unit %h (slot %b@%0d ring %b@%0d), model %h", dut.u_core.op.ptr,
                dut.u_core.cur_rec, dut.u_core.look_slot_hit, dut.u_core.look_slot_port, dut.u_core.rec_hit_ring,
                dut.u_core.rec_pick, v));
        end
      end
    end
  end

  // model events in DUT order: decision, frame ends taken, slot writes, report writes
  always @(posedge clk_core) begin
    if (!rst_core && !dut.core_rst) begin
      if (dut.u_core.read_push) check_read_order();
      // A frame end taken in a sample cycle would leave its order against
      // that decision to the observer.
      if (dbg_capture) check(dbg_fe_take == '0, "frame end taken while a decision samples");
      if (dbg_capture) begin
        if (model_q.size() == 0) check(0, "decision without a grant");
        else model_decide(dut.u_core.epoch);
      end
      for (int p = 0; p < NUM_PORTS; p++) if (dbg_fe_take[p]) model_take(p);
      for (int p = 0; p < NUM_PORTS; p++) if (dbg_slot_push[p]) model_push(p);
      if (dut.u_core.emit_push && dut.u_core.emit_push_rec) begin
        check(report_pending >= 0, "record write the model did not decide");
        if (report_pending >= 0) commit(report_pending);
        report_pending = -1;
      end
      if (dut.u_core.emit_exit) begin
        int i;
        if (exit_pu.size() == 0) check(0, "decision left without a model decision");
        else begin
          i = exit_pu.pop_front();
          if (i >= 0) pu_exited[i] = 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // outputs against the model
  always @(posedge clk_core) begin
    if (!rst_core && !dut.core_rst) begin
      if (decision_valid && decision_ready) begin
        if (want_decision.size() == 0) check(0, "unexpected decision");
        else begin
          logic [$bits(decision_t)-1:0] w;
          w = want_decision.pop_front();
          check(w == decision, $sformatf("decision %h, model %h", decision, w));
        end
      end
      if (report_result_valid && report_result_ready) begin
        if (want_result.size() == 0) check(0, "unexpected report result");
        else begin
          logic [$bits(report_result_t)-1:0] w;
          w = want_result.pop_front();
          check(w == report_result, $sformatf("report result %h, model %h", report_result, w));
        end
      end
      for (int e = 0; e < 16; e++) if (event_pulse[e]) seen_events[e]++;
      if (drop_valid) begin
        seen_drops++;
        check(drop_reason == DR_BUDGET, "drop reason");
      end
    end
  end

  // no unknown control output once out of reset
  logic [25:0] controls;
  assign controls = {routed_ready, decision_valid, followup_valid, followup_return, report_result_valid,
                     free_valid, scan_valid, event_pulse, drop_valid, ready, idle};

  always @(posedge clk_core) begin
    if (!rst_core && !dut.core_rst) begin
      for (int i = 0; i < 26; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) check(0, $sformatf("unknown control output bit %0d", i));
      end
    end
  end

  // ----------------------------------------------------------------
  // arbiter, table and route stage stand-in
  logic [$bits(routed_t)-1:0] held;
  bit   have_held = 0;
  bit   granting = 1;
  int   port_busy_until [NUM_PORTS];
  int   port_fe_outstanding [NUM_PORTS];
  logic [8:0] handle_next = 9'd1;
  bit   fu_taking = 0;
  bit   scan_taking = 0;
  logic [PTR_W-1:0] hoard [$];

  // follow-up places, counted as the lookup counts them; a returned place
  // counts after a random delay of up to three cycles
  localparam int PLACES = 4;
  int places = PLACES;
  int place_due [8];
  int place_low = PLACES;

  function automatic routed_t base_routed();
    routed_t r;
    r = '0;
    r.routable = 1'b1;
    r.out_mac  = 48'h02_00_00_00_00_05;
    r.out_port = 3'd4;
    return r;
  endfunction

  // lookup of CID c as the table answers it
  task automatic table_lookup(input int c, inout routed_t r);
    int t;
    t = cid_false[c] >= 0 ? cid_false[c] : c;
    if (cid_in[t]) begin
      r.j.t.hit   = cid_alias[t] ? TR_AMBIGUOUS : TR_HIT;
      r.j.t.loc   = 15'(cid_loc[t]);
      r.j.t.entry = entry_of(t);
    end else begin
      r.j.t.hit = TR_MISS;
    end
  endtask

  task automatic table_insert(input int c, input logic [PTR_W-1:0] ptr, input int force_write,
                              input int at, inout routed_t r);
    int l;
    if (force_write != 0) begin
      r.j.t.write = table_write_e'(force_write);
      return;
    end
    if (cid_in[c]) begin
      r.j.t.write = TW_EXISTS;
      cid_alias[c] = 1;
      return;
    end
    l = at != 0 ? at : next_loc++;
    cid_in[c] = 1; cid_loc[c] = l; cid_ptr[c] = ptr; loc_cid[l] = c;
    r.j.t.write = TW_DONE;
    r.j.t.loc = 15'(l);
    r.j.t.entry = entry_of(c);
  endtask

  task automatic table_delete(input loc_t l, input entry_t expected, inout routed_t r);
    int c;
    c = loc_cid[l];
    if (c >= 0 && entry_of(c) == expected && !refuse_delete[c]) begin
      cid_in[c] = 0; loc_cid[l] = -1;
      r.j.t.write = TW_DONE;
    end else begin
      r.j.t.write = TW_REFUSED;
    end
  endtask


  task automatic schedule_fe(input int p, input int fno, input int at, input int handle, input bit good);
    fe_fno[p][fe_tail[p] % FEB] = fno;
    fe_at[p][fe_tail[p] % FEB]  = at;
    fe_hnd[p][fe_tail[p] % FEB] = handle;
    fe_gd[p][fe_tail[p] % FEB]  = good;
    fe_tail[p]++;
    port_fe_outstanding[p]++;
  endtask

  task automatic grant(input routed_t r, input int fno);
    held = r;
    have_held = 1;
    model_q.push_back(r);
    grant_frame.push_back(fno);
  endtask

  always @(posedge clk_core) begin
    scan_ready       <= 1'b0;
    followup_ready   <= 1'b0;
    if (rst_core) begin
      have_held = 0;
      routed_valid <= 1'b0;
      places = PLACES;
      for (int i = 0; i < 8; i++) place_due[i] = 0;
    end else begin
      routed_t r;
      scen_t s;
      if (followup_return) place_due[(cycle + $urandom_range(0, 3)) % 8]++;
      places += place_due[cycle % 8];
      place_due[cycle % 8] = 0;
      check(places <= PLACES, $sformatf("follow-up places %0d, above %0d", places, PLACES));
      if (routed_valid && routed_ready) have_held = 0;
      if (fu_taking || scan_taking) begin
        fu_taking = 0;
        scan_taking = 0;
      end else if (!have_held && followup_valid) begin
        // follow-ups first
        r = base_routed();
        r.j.g.kind = followup.kind;
        r.j.g.rpt.tagid = followup.tagid;
        r.j.g.rpt.slot = followup.slot;
        r.j.g.cid = followup.cid;
        r.j.g.key = followup.cid[127:56];
        r.j.g.rpt.ptr = followup.ptr;
        r.j.g.loc = followup.loc;
        if (want_followup.size() == 0) check(0, "unexpected follow-up");
        else check(want_followup.pop_front() == followup, $sformatf("follow-up %h", followup));
        if (followup.kind == OP_SIBLING_ADD) begin
          int c;
          c = -1;
          for (int i = 0; i < NCID; i++) if (ct_of(i) == followup.cid[127:0]) c = i;
          table_insert(c, followup.ptr, add_force[followup.tagid], 0, r);
        end else begin
          table_delete(followup.loc, followup.expected, r);
        end
        grant(r, -1);
        followup_ready <= 1'b1;
        fu_taking = 1;
      end else if (!have_held && scan_valid && places > 0) begin
        r = base_routed();
        r.j.g.kind = OP_SCAN;
        r.j.g.loc = scan_loc;
        r.j.t.loc = scan_loc;
        if (loc_cid[scan_loc] >= 0) r.j.t.entry = entry_of(loc_cid[scan_loc]);
        scans_granted++;
        places--;
        grant(r, -1);
        scan_ready <= 1'b1;
        scan_taking = 1;
      end else if (!have_held && granting && scen_q.size() != 0) begin
        s = scen_q[0];
        r = base_routed();
        r.j.g.kind = op_kind_e'(s.kind);
        r.j.g.rpt.tagid = s.tagid;
        r.j.g.rpt.slot = s.slot;
        r.j.g.cid = ct_of(s.cid);
        r.j.g.key = s.kind == OP_SIBLING_FIND ? ct_of(s.sibling) >> 56 : ct_of(s.cid) >> 56;
        r.j.g.fp = s.fp;
        if (s.kind == OP_FRAME) begin
          if (cycle >= port_busy_until[s.port] && port_fe_outstanding[s.port] == 0) begin
            int fno;
            void'(scen_q.pop_front());
            fno = frames++;
            r.j.g.desc.port = s.port;
            r.j.g.desc.handle = handle_next;
            r.j.g.desc.length = s.length;
            r.j.g.desc.cls = class_e'(s.cls);
            r.routable = s.routable;
            r.hashed = s.hashed;
            r.slot = s.slot;
            r.reason = drop_e'(s.reason);
            r.out_port = 3'(s.slot % 6);
            table_lookup(s.cid, r);
            f_port[fno] = s.port; f_decided[fno] = 0; f_pu[fno] = -1; f_known[fno] = 0; f_good[fno] = s.fcs_good;
            schedule_fe(int'(s.port), fno, cycle + int'(s.fcs_delay), int'(handle_next), s.fcs_good);
            handle_next = handle_next + 9'd7;
            grant(r, fno);
          end
        end else if ((s.kind == OP_SIBLING_FIND || s.kind == OP_RETIRE_FIND) && places == 0) begin
          // wait for a follow-up place
        end else if (s.kind == OP_ISSUE_NEW && !s.use_ptr && (!free_valid || free_take)) begin
          // wait for a free record
        end else begin
          void'(scen_q.pop_front());
          case (s.kind)
            OP_ISSUE_NEW: begin
              if (s.use_ptr) begin
                r.j.g.rpt.ptr = s.ptr;
              end else begin
                r.j.g.rpt.ptr = free_ptr;
                check(!allocated[free_ptr], $sformatf("free pointer %0d handed out twice", free_ptr));
                allocated[free_ptr] = 1;
                free_take <= 1'b1;
              end
              table_insert(s.cid, r.j.g.rpt.ptr, s.force_write, int'(s.loc), r);
            end
            OP_SIBLING_FIND: begin
              table_lookup(s.sibling, r);
              add_force[s.tagid] = s.force_write;
              places--;
            end
            OP_RETIRE_FIND: begin
              table_lookup(s.cid, r);
              places--;
            end
            default: table_lookup(s.cid, r);
          endcase
          grant(r, -1);
        end
      end
      if (places < place_low) place_low = places;
      routed_valid <= have_held;
      routed <= held;
    end
  end


  always @(posedge clk_core) begin
    if (free_take) free_take <= 1'b0;
  end

  // frame ends on their schedule
  always @(posedge clk_core) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      frame_end_valid[p] <= 1'b0;
      if (!rst_core && fe_send[p] != fe_tail[p] && cycle >= fe_at[p][fe_send[p] % FEB] &&
          cycle >= port_busy_until[p]) begin
        frame_end_valid[p] <= 1'b1;
        frame_end[p] <= {3'(p), 9'(fe_hnd[p][fe_send[p] % FEB]), fe_gd[p][fe_send[p] % FEB], 11'd100};
        fe_send[p]++;
        port_fe_outstanding[p]--;
        port_busy_until[p] = cycle + 17;
      end
    end
  end

  // how often the ordering paths were taken
  int ring_rec_hits = 0, ring_loc_hits = 0, slot_hits = 0, cancels = 0, slot_writes = 0;
  int fe_held = 0, reads_held = 0;
  always @(posedge clk_core) begin
    if (!rst_core && dut.u_core.dstate == 3'd1) begin
      if (dut.u_core.look_slot_hit) slot_hits++;
      else if (dut.u_core.rec_hit_ring && dut.u_core.op.read_rec) ring_rec_hits++;
      if (dut.u_core.loc_hit_ring && dut.u_core.op.read_loc) ring_loc_hits++;
    end
    if (!rst_core && dut.u_core.cancel != 0) cancels++;
    if (!rst_core && dut.u_core.writer_block && dut.u_core.fe_valid != 0) fe_held++;
    if (!rst_core && dut.u_core.issue_pending && dut.u_core.credit_ok && dut.u_core.slot_good != 0 &&
        !dut.u_core.slot_push && (dut.u_core.issue_read_rec || (dut.u_core.issue_read_loc && !dut.u_core.issue_loc_done)))
      reads_held++;
    if (!rst_core && dbg_slot_push != 0) slot_writes++;
  end

  // ----------------------------------------------------------------
  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while (n < limit && !(idle && scen_q.size() == 0 && !have_held && model_q.size() == 0 &&
           fe_pending() == 0 && !followup_valid)) begin
      @(posedge clk_core);
      n++;
    end
    repeat (40) @(posedge clk_core);
    check(n < limit, "unit never went idle");
    check(places == PLACES, $sformatf("%0d of %0d follow-up places back once idle", places, PLACES));
  endtask

  function automatic int fe_pending();
    int n;
    n = 0;
    for (int p = 0; p < NUM_PORTS; p++) n += fe_tail[p] - fe_send[p];
    return n;
  endfunction

  task automatic model_reset();
    model_q.delete();
    want_view.delete();
    exit_pu.delete();
    grant_frame.delete();
    want_decision.delete();
    want_result.delete();
    want_followup.delete();
    scen_q.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      fe_tail[p] = 0; fe_send[p] = 0; fe_take[p] = 0;
      port_fe_outstanding[p] = 0; port_busy_until[p] = 0;
    end
    for (int i = 0; i < NPEND; i++) pu_live[i] = 0;
    for (int i = 0; i < NUM_RECORDS; i++) allocated[i] = 0;
    for (int e = 0; e < 16; e++) begin
      want_events[e] = 0; seen_events[e] = 0;
    end
    for (int i = 0; i < (1 << 18); i++) touched[i] = 0;
    want_drops = 0; seen_drops = 0; want_in_use = 0; model_pass = 0; report_pending = -1;
    table_clear();
    next_loc = 1;
  endtask

  task automatic compare_state(input string when);
    int bad, count;
    bad = 0;
    count = 0;
    for (int a = 0; a < (1 << 18); a++) begin
      if (touched[a]) begin
        count++;
        if (u_board.u_sram.peek(a) !== image[a]) begin
          bad++;
          if (bad < 6) $display("  word %05h: sram %h model %h", a, u_board.u_sram.peek(a), image[a]);
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d of %0d SRAM words differ from the model", when, bad, count));
    for (int e = 0; e < 16; e++) begin
      check(seen_events[e] == want_events[e],
            $sformatf("%s: event %0d counted %0d, model %0d", when, e, seen_events[e], want_events[e]));
    end
    check(seen_drops == want_drops, $sformatf("%s: %0d budget drops, model %0d", when, seen_drops, want_drops));
    check(int'(records_in_use) == want_in_use,
          $sformatf("%s: %0d records in use, model %0d", when, records_in_use, want_in_use));
    check(want_decision.size() == 0 && want_result.size() == 0 && want_followup.size() == 0,
          $sformatf("%s: outputs missing (%0d decisions, %0d results, %0d follow-ups)", when,
                    want_decision.size(), want_result.size(), want_followup.size()));
  endtask

  function automatic record_t sram_record(input logic [PTR_W-1:0] p);
    logic [6*36-1:0] w;
    for (int k = 0; k < 6; k++) w[36*k +: 36] = u_board.u_sram.peek({p, 3'(k)});
    return record_of(w);
  endfunction

  // ----------------------------------------------------------------
  `include "tb_record_scenarios.svh"

  // A unit that stops deciding with work in flight would run every later
  // scenario into its wait limits, for far longer than the run's time limit,
  // so the run ends here. A clean run's longest busy gap is about 1,000 cycles.
  localparam int STALL_LIMIT = 20_000;
  int stalled = 0;

  always @(posedge clk_core) begin
    if (rst_core || idle || dbg_capture) begin
      stalled = 0;
    end else if (++stalled == STALL_LIMIT) begin
      $display("FAIL [%0d] no decision for %0d cycles while the unit is busy", cycle, STALL_LIMIT);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "stalled");
    end
  end

  initial begin
    #80_000_000;
    $display("FAIL time-out at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end
endmodule
