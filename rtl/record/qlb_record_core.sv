// Record manager: decides every granted operation in grant order
//
// Each operation enters a queue, its SRAM reads are issued in queue order,
// and the head is copied into a register once its read data is back. A
// sample cycle then takes the newest value of its record from the port slots,
// which hold frame updates until their FCS is known, else from the ring of
// recent SRAM writes, else from the read data. Frame updates are written from
// their slot when the FCS passes, and a later write of the same record
// cancels older slot updates.
module qlb_record_core
  import qlb_pkg::*;
#(
  parameter int QUEUE_AW       = 3,
  parameter int RING_AW        = 4,
  parameter int FOLLOWUP_DEPTH = 4,
  parameter int READ_CREDITS   = 14
) (
  input  logic                  clk,
  input  logic                  rst,

  output logic                  cmd_valid,
  input  logic                  cmd_ready,
  output sram_cmd_t             cmd,
  input  logic                  resp_valid,
  output logic                  resp_ready,
  input  logic [8*SRAM_WORD_W-1:0] resp_data,

  input  cfg_t                  cfg,
  output logic [EPOCH_W-1:0]    epoch,
  output logic                  scan_pass,
  output logic                  ready,

  input  logic                  routed_valid,
  output logic                  routed_ready,
  input  routed_t               routed,

  input  logic [NUM_PORTS-1:0]  frame_end_valid,
  input  frame_end_t            frame_end [NUM_PORTS],

  output logic                  decision_valid,
  input  logic                  decision_ready,
  output decision_t             decision,

  output logic                  followup_valid,
  input  logic                  followup_ready,
  output followup_t             followup,
  output logic                  followup_return,

  output logic                  report_result_valid,
  input  logic                  report_result_ready,
  output report_result_t        report_result,

  output logic                  free_valid,
  output logic [PTR_W-1:0]      free_ptr,
  input  logic                  free_take,

  output logic                  scan_valid,
  input  logic                  scan_ready,
  output loc_t                  scan_loc,

  output logic [15:0]           event_pulse,
  output logic [15:0]           records_in_use,
  output logic                  drop_valid,
  output drop_e                 drop_reason,
  output logic                  idle,
  output logic                  dbg_capture,
  output logic [NUM_PORTS-1:0]  dbg_fe_take,
  output logic [NUM_PORTS-1:0]  dbg_slot_push
);
  localparam int QUEUE_DEPTH = 1 << QUEUE_AW;
  localparam int RING_DEPTH  = 1 << RING_AW;
  localparam int REC_W       = $bits(record_t);
  localparam int FAW         = $clog2(FOLLOWUP_DEPTH);
  localparam int W           = SRAM_WORD_W;

  // operation as kept in the queue
  typedef struct packed {
    op_kind_e            kind;
    logic [PORT_W-1:0]   port;
    logic [CELL_W-1:0]   handle;
    logic [7:0]          cost;
    class_e              cls;
    logic [63:0]         fp;
    table_hit_e          hit;
    logic                routable;
    logic [7:0]          slot;
    logic                hashed;
    logic [PORT_W-1:0]   out_port;
    logic [47:0]         out_mac;
    drop_e               reason;
    logic [TAGID_W-1:0]  tagid;
    logic [7:0]          rpt_slot;
    logic [127:0]        cid;
    logic [71:0]         key;
    logic [PTR_W-1:0]    ptr;
    logic [LOC_W-1:0]    loc;
    // The entry's pointer is ptr itself for the kinds that pass the entry on
    // (RETIRE_FIND and SCAN), so the queue does not keep it twice.
    logic                entry_valid;
    logic                entry_aliased;
    logic [TAG_W-1:0]    entry_tag;
    table_write_e        twrite;
    logic                read_rec;
    logic                read_loc;
    logic                uses_rec;
  } op_t;

  // The queue keeps an operation in two parts. The control part is copied
  // into op_control at collection. The wide part is read only from the sample
  // cycle on, so it is used straight from the output of its block RAM.
  typedef struct packed {
    logic [127:0]       cid;
    logic [71:0]        key;
    logic [63:0]        fp;
    logic [47:0]        out_mac;
    logic [PORT_W-1:0]  out_port;
    logic [TAGID_W-1:0] tagid;
  } op_wide_t;

  typedef struct packed {
    op_kind_e            kind;
    logic [PORT_W-1:0]   port;
    logic [CELL_W-1:0]   handle;
    logic [7:0]          cost;
    class_e              cls;
    table_hit_e          hit;
    logic                routable;
    logic [7:0]          slot;
    logic                hashed;
    drop_e               reason;
    logic [7:0]          rpt_slot;
    logic [PTR_W-1:0]    ptr;
    logic [LOC_W-1:0]    loc;
    logic                entry_valid;
    logic                entry_aliased;
    logic [TAG_W-1:0]    entry_tag;
    table_write_e        twrite;
    logic                read_rec;
    logic                read_loc;
    logic                uses_rec;
  } op_control_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic op_wide_t wide_of(input op_t o);
    op_wide_t w;
    w.cid          = o.cid;
    w.key          = o.key;
    w.fp           = o.fp;
    w.out_mac      = o.out_mac;
    w.out_port     = o.out_port;
    w.tagid        = o.tagid;
    return w;
  endfunction

  function automatic op_control_t control_of(input op_t o);
    op_control_t c;
    c.kind          = o.kind;
    c.port          = o.port;
    c.handle        = o.handle;
    c.cost          = o.cost;
    c.cls           = o.cls;
    c.hit           = o.hit;
    c.routable      = o.routable;
    c.slot          = o.slot;
    c.hashed        = o.hashed;
    c.reason        = o.reason;
    c.rpt_slot      = o.rpt_slot;
    c.ptr           = o.ptr;
    c.loc           = o.loc;
    c.entry_valid   = o.entry_valid;
    c.entry_aliased = o.entry_aliased;
    c.entry_tag     = o.entry_tag;
    c.twrite        = o.twrite;
    c.read_rec      = o.read_rec;
    c.read_loc      = o.read_loc;
    c.uses_rec      = o.uses_rec;
    return c;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic op_t op_join(input op_control_t c, input op_wide_t w);
    op_t o;
    o.kind          = c.kind;
    o.port          = c.port;
    o.handle        = c.handle;
    o.cost          = c.cost;
    o.cls           = c.cls;
    o.fp            = w.fp;
    o.hit           = c.hit;
    o.routable      = c.routable;
    o.slot          = c.slot;
    o.hashed        = c.hashed;
    o.out_port      = w.out_port;
    o.out_mac       = w.out_mac;
    o.reason        = c.reason;
    o.tagid         = w.tagid;
    o.rpt_slot      = c.rpt_slot;
    o.cid           = w.cid;
    o.key           = w.key;
    o.ptr           = c.ptr;
    o.loc           = c.loc;
    o.entry_valid   = c.entry_valid;
    o.entry_aliased = c.entry_aliased;
    o.entry_tag     = c.entry_tag;
    o.twrite        = c.twrite;
    o.read_rec      = c.read_rec;
    o.read_loc      = c.read_loc;
    o.uses_rec      = c.uses_rec;
    return o;
  endfunction

  typedef enum logic [1:0] {SLOT_EMPTY, SLOT_PENDING, SLOT_GOOD} slot_state_e;
  typedef enum logic [2:0] {D_COLLECT, D_MERGE, D_DECIDE, D_EMIT, D_SAMPLE, D_PREP} dstate_e;

  // record words
  function automatic logic [6*W-1:0] words_of(input record_t r);
    return {r.w5, 4'b0, r.pend[31:0], r.pend_valid, 3'b0, r.pend[63:32],
            4'b0, r.cur[31:0], 4'b0, r.cur[63:32], r.w0};
  endfunction

  function automatic record_t record_of(input logic [6*W-1:0] words);
    record_t r;
    r.w0         = words[0*W +: W];
    r.cur        = {words[1*W +: 32], words[2*W +: 32]};
    r.pend_valid = words[3*W + 35];
    r.pend       = {words[3*W +: 32], words[4*W +: 32]};
    r.w5         = words[5*W +: W];
    return r;
  endfunction

  function automatic logic [EPOCH_W-1:0] age_of(input logic [EPOCH_W-1:0] now, input logic [EPOCH_W-1:0] then);
    return now - then;
  endfunction

  function automatic op_t op_of(input routed_t r);
    op_t o;
    logic quic;
    o          = '0;
    o.kind     = r.j.g.kind;
    o.port     = r.j.g.desc.port;
    o.handle   = r.j.g.desc.handle;
    o.cost     = 8'((12'(r.j.g.desc.length) + 12'd15) >> 4);
    o.cls      = r.j.g.desc.cls;
    o.hit      = r.j.t.hit;
    o.routable = r.routable;
    o.slot     = r.slot;
    o.hashed   = r.hashed;
    o.out_port = r.out_port;
    o.out_mac  = r.out_mac;
    o.reason   = r.reason;
    if (r.j.g.desc.cls == CLS_DROP && r.reason == DR_NONE) o.reason = r.j.g.desc.reason;
    o.tagid    = r.j.g.rpt.tagid;
    o.rpt_slot = r.j.g.rpt.slot;
    o.cid      = r.j.g.cid;
    o.key      = r.j.g.key;
    o.fp       = r.j.g.fp;
    o.entry_valid   = r.j.t.entry.valid;
    o.entry_aliased = r.j.t.entry.aliased;
    o.entry_tag     = r.j.t.entry.tag;
    o.twrite   = r.j.t.write;
    o.loc      = r.j.t.loc;
    o.ptr      = r.j.t.entry.ptr;
    quic = r.j.g.desc.cls == CLS_SHORT || r.j.g.desc.cls == CLS_HANDSHAKE ||
           r.j.g.desc.cls == CLS_INITIAL || r.j.g.desc.cls == CLS_ZERO_RTT;
    case (r.j.g.kind)
      OP_FRAME: begin
        o.read_rec = quic && r.reason == DR_NONE && r.routable && !r.hashed && r.j.t.hit == TR_HIT;
      end
      OP_ISSUE_NEW: begin
        o.ptr      = r.j.g.rpt.ptr;
        o.uses_rec = r.j.t.write == TW_DONE;
      end
      OP_SIBLING_FIND, OP_RETIRE_FIND, OP_ACTIVE_PATH: begin
        o.read_rec = r.j.t.hit == TR_HIT;
        o.read_loc = r.j.t.hit == TR_HIT;
      end
      OP_SIBLING_ADD: begin
        o.ptr      = r.j.g.rpt.ptr;
        o.read_rec = r.j.t.write != TW_DONE;
      end
      OP_RETIRE_DEL, OP_SCAN_DEL: begin
        o.ptr      = r.j.g.rpt.ptr;
        o.loc      = r.j.g.loc;
        o.read_rec = r.j.t.write == TW_DONE;
      end
      OP_SCAN: begin
        o.loc      = r.j.g.loc;
        o.read_rec = r.j.t.entry.valid;
      end
      default: ;
    endcase
    o.uses_rec = o.uses_rec || o.read_rec;
    return o;
  endfunction

  // the rest of the configuration belongs to other units
  logic unused_cfg;
  assign unused_cfg = ^cfg;

  // epoch
  logic [23:0] epoch_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_count <= '0;
      epoch       <= '0;
    end else if (cfg.epoch_cycles != '0) begin
      if (epoch_count >= cfg.epoch_cycles - 24'd1) begin
        epoch_count <= '0;
        epoch       <= epoch + 1'b1;
      end else begin
        epoch_count <= epoch_count + 1'b1;
      end
    end
  end

  // free records
  logic             release_valid, release_ready;
  logic [PTR_W-1:0] release_ptr;

  qlb_free_pool u_pool (
    .clk           (clk),
    .rst           (rst),
    .ready         (ready),
    .free_valid    (free_valid),
    .free_ptr      (free_ptr),
    .free_take     (free_take),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_ptr   (release_ptr)
  );

  // operation queue
  // The queue is wide and shallow, and block RAM holds it for far fewer
  // LUTs. A head read of the entry written in the same cycle is never used
  // (head_loaded), so the RAM needs no collision bypass.
  (* ram_style = "block", no_rw_check *)
  op_control_t           queue_mem [QUEUE_DEPTH];
  (* ram_style = "block", no_rw_check *)
  op_wide_t              wide_mem  [QUEUE_DEPTH];
  logic [1+1+PTR_W+LOC_W-1:0] issue_mem [QUEUE_DEPTH];
  logic [1:0]            reads_mem [QUEUE_DEPTH];
  logic [QUEUE_AW:0]     q_tail, q_issue, q_head;
  logic                  accept;

  assign routed_ready = ready && (q_tail - q_head) != (QUEUE_AW+1)'(QUEUE_DEPTH);
  assign accept       = routed_valid && routed_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      op_t o;
      o = op_of(routed);
      queue_mem[q_tail[QUEUE_AW-1:0]] <= control_of(o);
      wide_mem[q_tail[QUEUE_AW-1:0]]  <= wide_of(o);
      issue_mem[q_tail[QUEUE_AW-1:0]] <= {o.read_loc, o.read_rec, o.loc, o.ptr};
      reads_mem[q_tail[QUEUE_AW-1:0]] <= {o.read_loc, o.read_rec};
    end
  end

  // port slots
  logic [1:0]             slot_state [NUM_PORTS];
  logic [PTR_W-1:0]       slot_index [NUM_PORTS];
  logic [REC_W-1:0]       slot_value [16];
  logic [NUM_PORTS-1:0]   slot_bank;
  logic [5:0]             slot_mask  [NUM_PORTS];
  logic [NUM_PORTS-1:0]   slot_anc   [NUM_PORTS];
  logic [NUM_PORTS-1:0]   slot_good;
  logic [NUM_PORTS-1:0]   occupied;
  logic [NUM_PORTS-1:0]   fe_valid;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot_good[p] = slot_state[p] == SLOT_GOOD;
      occupied[p]  = slot_state[p] != SLOT_EMPTY;
    end
  end

  // command port: decision writes, then slot writes, then reads
  logic        emit_push;
  logic        emit_push_rec;
  logic        slot_push;
  logic [2:0]  slot_push_port;
  logic        read_push;
  logic        writer_block;

  // The slot to write is chosen a cycle ahead, which keeps the slot states
  // off the command port's path. A port that leaves the good state in the
  // meantime is simply skipped.
  logic [2:0] next_push_port;

  always_comb begin
    next_push_port = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (slot_good[p]) next_push_port = 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    slot_push_port <= next_push_port;
  end

  logic want_emit, want_slot, want_read;

  assign want_slot = slot_good[slot_push_port] && !writer_block;
  assign cmd_valid = want_emit || want_slot || want_read;
  assign emit_push = want_emit && cmd_ready;
  assign slot_push = !want_emit && want_slot && cmd_ready;
  assign read_push = !want_emit && !want_slot && want_read && cmd_ready;

  // read issue in queue order; reads never pass a slot write already due
  logic [1+1+PTR_W+LOC_W-1:0] issue_info;
  logic        issue_read_loc, issue_read_rec;
  logic [PTR_W-1:0] issue_ptr_index;
  logic [LOC_W-1:0] issue_loc_index;
  logic        issue_loc_done;
  logic        issue_pending;
  logic        issue_advance;
  logic [4:0]  reads_out;
  logic        credit_ok;
  logic        resp_pop;

  assign issue_info = issue_mem[q_issue[QUEUE_AW-1:0]];
  assign {issue_read_loc, issue_read_rec, issue_loc_index, issue_ptr_index} = issue_info;
  assign issue_pending = q_issue != q_tail;
  assign credit_ok     = reads_out < 5'(READ_CREDITS);
  assign want_read     = issue_pending && credit_ok && !(|slot_good) &&
                         ((issue_read_loc && !issue_loc_done) || issue_read_rec);

  logic [PTR_W-1:0] read_index;
  logic [7:0]       read_mask;

  assign read_index = (issue_read_loc && !issue_loc_done) ? issue_loc_index : issue_ptr_index;
  assign read_mask  = (issue_read_loc && !issue_loc_done) ? 8'hC0 : 8'h3F;

  // the location read goes first, and the op has issued with its record read
  assign issue_advance = issue_pending &&
                         ((!issue_read_loc && !issue_read_rec) ||
                          (read_push && (!issue_read_rec || !(issue_read_loc && !issue_loc_done))));

  always_ff @(posedge clk) begin
    if (rst) begin
      q_issue        <= '0;
      issue_loc_done <= 1'b0;
      reads_out      <= '0;
    end else begin
      if (issue_advance) begin
        q_issue        <= q_issue + 1'b1;
        issue_loc_done <= 1'b0;
      end else if (read_push && issue_read_loc && !issue_loc_done) begin
        issue_loc_done <= 1'b1;
      end
      reads_out <= reads_out + 5'(read_push) - 5'(resp_pop);
    end
  end

  // History ring of SRAM writes, newest at ring_wr - 1. The entry at ring_wr
  // takes whatever write is on offer every cycle and counts only once ring_wr
  // moves past it, so the command handshake drives the pointer alone and not
  // the ring's write enables. The other 15 entries must hold every write that
  // reached the command port after an operation's reads and before its
  // sample: at most QUEUE_DEPTH - 1 decisions ahead of it, one entry each, and
  // one held frame update per port, 13 in all.
  //
  // Key words have a ring of their own with the same rules. Only decisions
  // write them, so QUEUE_DEPTH - 1 live entries are enough.
  localparam int LOC_RING_DEPTH = QUEUE_DEPTH;

  logic [RING_DEPTH-1:0]     ring_rec_valid;
  logic [PTR_W-1:0]          ring_rec_index [RING_DEPTH];
  logic [REC_W-1:0]          ring_rec_mem   [RING_DEPTH];
  logic [RING_AW-1:0]        ring_wr;
  logic [LOC_RING_DEPTH-1:0] ring_loc_valid;
  logic [LOC_W-1:0]          ring_loc_index [LOC_RING_DEPTH];
  (* ram_style = "block", no_rw_check *)
  logic [71:0]               ring_loc_mem   [LOC_RING_DEPTH];
  logic [QUEUE_AW-1:0]       loc_wr;

  logic                  ring_put;
  logic                  ring_put_rec, ring_put_loc;
  logic [PTR_W-1:0]      ring_put_rec_index;
  logic [LOC_W-1:0]      ring_put_loc_index;
  logic [REC_W-1:0]      ring_put_rec_value;
  logic [71:0]           ring_put_loc_value;

  always_ff @(posedge clk) begin
    ring_rec_index[ring_wr] <= ring_put_rec_index;
    ring_rec_mem[ring_wr]   <= ring_put_rec_value;
    ring_loc_index[loc_wr]  <= ring_put_loc_index;
  end

  always_ff @(posedge clk) begin
    ring_loc_mem[loc_wr] <= ring_put_loc_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_rec_valid <= '0;
      ring_wr        <= '0;
      ring_loc_valid <= '0;
      loc_wr         <= '0;
    end else begin
      ring_rec_valid[ring_wr] <= ring_put_rec;
      if (ring_put) ring_wr <= ring_wr + 1'b1;
      if (ring_put && ring_put_loc) begin
        ring_loc_valid[loc_wr] <= 1'b1;
        loc_wr                 <= loc_wr + 1'b1;
      end
    end
  end

  // decision state
  dstate_e   dstate;
  logic      in_emit;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t       op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      have_rec, have_loc;
  logic [71:0]    loc_read;
  logic      head_ready;
  logic      pop_loc, pop_rec;
  logic      collected;
  logic      capture;

  // The head is read a cycle ahead, the next entry while the current one is
  // emitted. head_loaded says that the entry had been written when it was
  // read. Its read flags come from a small LUT RAM of their own, because the
  // block RAM output is too slow for the response handshake.
  op_control_t head_op;
  logic       head_read_loc, head_read_rec;
  logic       head_loaded;
  logic [QUEUE_AW:0] head_addr;

  assign head_addr = in_emit ? q_head + 1'b1 : q_head;

  always_ff @(posedge clk) begin
    head_op <= queue_mem[head_addr[QUEUE_AW-1:0]];
    {head_read_loc, head_read_rec} <= reads_mem[head_addr[QUEUE_AW-1:0]];
    if (rst) head_loaded <= 1'b0;
    else     head_loaded <= head_addr != q_tail;
  end

  assign head_ready = head_loaded && q_head != q_issue;
  assign pop_loc    = dstate == D_COLLECT && head_ready && head_read_loc && !have_loc && resp_valid;
  assign pop_rec    = dstate == D_COLLECT && head_ready && head_read_rec && !have_rec && resp_valid &&
                      !(head_read_loc && !have_loc);
  assign resp_pop   = pop_loc || pop_rec;

  // The record words stay at the head of the response FIFO until the merge
  // has read them, so we keep no copy of them. The read credit still comes
  // back at pop_rec. The FIFO holds 16 responses, so the one left at its
  // head and READ_CREDITS in flight still fit.
  assign resp_ready = pop_loc || (dstate == D_MERGE && have_rec);

  assign collected  = head_ready &&
                      (!head_read_loc || have_loc || pop_loc) &&
                      (!head_read_rec || have_rec || pop_rec) &&
                      !(head_read_loc && head_read_rec && !have_loc);

  // The head is copied on every collect cycle, so the copy holds it when the
  // sample cycle starts. The wide part is read at q_head, which stays put
  // from the collect cycle to the exit. Its entry was written before the
  // cycle that read head_op (head_loaded), so the read in the capture cycle
  // sees it.
  op_control_t op_control;
  op_wide_t    op_wide;

  always_ff @(posedge clk) begin
    if (dstate == D_COLLECT) op_control <= head_op;
    op_wide <= wide_mem[q_head[QUEUE_AW-1:0]];
  end

  assign op = op_join(op_control, op_wide);

  // The sample cycle looks up slots and ring for the decision, so slot
  // writes and frame ends wait through it and through the merge that reads
  // the values it picked.
  assign capture      = dstate == D_COLLECT && collected;
  assign writer_block = dstate == D_SAMPLE || dstate == D_MERGE;

  // look-up, registered in the sample cycle
  logic [RING_DEPTH-1:0] rec_match;
  logic [RING_DEPTH-1:0] loc_match;
  logic [NUM_PORTS-1:0]  slot_match;
  logic [NUM_PORTS-1:0]  slot_newest;
  logic                  rec_hit_ring, loc_hit_ring;
  logic [RING_AW-1:0]    rec_pick;
  logic [QUEUE_AW-1:0]   loc_pick;
  logic [5:0]            anc_mask_now;

  // Newest match: the highest index below the write pointer, else the highest
  // index at or above it. Groups of four keep the priority logic shallow.
  function automatic logic [RING_AW:0] highest(input logic [RING_DEPTH-1:0] match);
    logic [RING_DEPTH/4-1:0] group_any;
    logic [1:0]              group_pick [RING_DEPTH/4];
    logic [RING_AW-3:0]      group;
    logic                    found;
    for (int g = 0; g < RING_DEPTH / 4; g++) begin
      group_any[g]  = |match[4*g +: 4];
      group_pick[g] = match[4*g+3] ? 2'd3 : match[4*g+2] ? 2'd2 : match[4*g+1] ? 2'd1 : 2'd0;
    end
    group = '0;
    found = 1'b0;
    for (int g = 0; g < RING_DEPTH / 4; g++) begin
      if (group_any[g]) begin
        group = (RING_AW-2)'(g);
        found = 1'b1;
      end
    end
    return {found, group, group_pick[group]};
  endfunction

  function automatic logic [RING_AW:0] newest(input logic [RING_DEPTH-1:0] match, input logic [RING_AW-1:0] wr);
    logic [RING_DEPTH-1:0] older;
    logic [RING_AW:0]      below;
    for (int i = 0; i < RING_DEPTH; i++) older[i] = i < int'(wr);
    below = highest(match & older);
    return below[RING_AW] ? below : highest(match);
  endfunction

  always_comb begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      rec_match[i] = ring_rec_valid[i] && i != int'(ring_wr) && ring_rec_index[i] == op.ptr;
    end
    loc_match = '0;
    for (int i = 0; i < LOC_RING_DEPTH; i++) begin
      loc_match[i] = ring_loc_valid[i] && i != int'(loc_wr) && ring_loc_index[i] == op.loc;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot_match[p] = op.uses_rec && slot_state[p] != SLOT_EMPTY && slot_index[p] == op.ptr;
    end
    anc_mask_now = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot_newest[p] = slot_match[p];
      if (slot_match[p]) anc_mask_now = anc_mask_now | slot_mask[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (slot_match[q] && slot_anc[q][p]) slot_newest[p] = 1'b0;
      end
    end
  end

  logic [2:0]           look_slot_port;
  logic                 look_slot_bank;
  logic                 look_slot_hit;
  logic [NUM_PORTS-1:0] look_anc;
  logic [5:0]           look_anc_mask;
  logic [RING_AW:0]     rec_newest, loc_newest;
  logic [2:0]           newest_port;

  assign rec_newest = newest(rec_match, ring_wr);
  assign loc_newest = newest(loc_match, RING_AW'(loc_wr));

  always_comb begin
    newest_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (slot_newest[p]) newest_port = newest_port | 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (dstate == D_SAMPLE) begin
      look_slot_port <= newest_port;
      look_slot_bank <= slot_bank[newest_port];
      look_slot_hit  <= |slot_match;
      look_anc       <= slot_match;
      look_anc_mask  <= anc_mask_now;
      rec_hit_ring   <= rec_newest[RING_AW];
      rec_pick       <= rec_newest[RING_AW-1:0];
      loc_hit_ring   <= loc_newest[RING_AW];
      loc_pick       <= loc_newest[QUEUE_AW-1:0];
    end
  end

  // Every record value that the decision writes goes into one LUT RAM as the
  // decide cycle ends. A frame's update takes the spare entry of its port
  // ({port, bank}, the one that the port's slot does not use) and becomes
  // the slot by flipping the bank at the frame's exit. Any other write takes
  // entry 15. The RAM has one read port. The merge reads it while the writer
  // is blocked, the direct write in its emit cycles and the slot writer at
  // any other time, so the command data needs no choice of its own.
  localparam logic [3:0] DIRECT_ENTRY = 4'd15;

  logic [3:0]       slot_read_entry;
  logic [REC_W-1:0] slot_read_value;

  always_comb begin
    if (writer_block)   slot_read_entry = {look_slot_port, look_slot_bank};
    else if (want_emit) slot_read_entry = DIRECT_ENTRY;
    else                slot_read_entry = {slot_push_port, slot_bank[slot_push_port]};
  end

  assign slot_read_value = slot_value[slot_read_entry];

  // The key ring's words sit in block RAM, read at the newest match as the
  // merge ends, and the prepare cycle compares them. That ring moves only
  // with the emit cycles' own writes and a match is never the entry under
  // its pointer, so the read needs no bypass.
  logic [71:0] ring_loc_read;

  always_ff @(posedge clk) begin
    ring_loc_read <= ring_loc_mem[loc_pick];
  end

  // merge: slot, then ring, then SRAM
  record_t     cur_rec;

  always_ff @(posedge clk) begin
    if (dstate == D_MERGE) begin
      if (look_slot_hit)     cur_rec <= slot_read_value;
      else if (rec_hit_ring) cur_rec <= ring_rec_mem[rec_pick];
      else                   cur_rec <= record_of(resp_data[6*W-1:0]);
    end
  end

  // decision
  entry_t op_entry;

  assign op_entry = {op.entry_valid, op.entry_aliased, op.entry_tag, op.ptr};

  // The verdict keeps only what the decision works out. Fields that the
  // outputs pass on unchanged are read from op, which holds still until the
  // exit.
  typedef struct packed {
    logic           has_decision;
    logic           forward;
    drop_e          reason;
    logic           has_followup;
    op_kind_e       followup_kind;
    logic           followup_scan;
    logic           has_result;
    ack_status_e    status;
    logic           write_rec;
    logic [5:0]     mask;
    logic           write_loc;
    logic           release_rec;
    logic           in_use_up;
    logic           in_use_down;
    logic [15:0]    events;
    logic           budget_drop;
    logic           credit_back;
    logic           pass_flip;
  } verdict_t;

  verdict_t verdict, emit;
  record_t  decided_rec;

  // Comparisons of the merged record, registered in the prepare cycle so the
  // decision itself is only a few levels of selection.
  logic [EPOCH_W-1:0] now;
  logic               seen_now, idle_long, pend_stale, on_current, on_pending;
  logic               tokens_ok, key_ok, record_ok, slot_ok, count_full, count_last;
  logic [TOKEN_W-1:0] tokens_left, tokens_refilled;
  logic [TOKEN_W:0]   refilled;

  always_ff @(posedge clk) begin
    if (dstate == D_SAMPLE) now <= epoch;
  end

  // The key and fingerprint are copied out of the queue's block RAM every
  // cycle, so the compares of the prepare cycle and the decision start at
  // flip-flops. The copies hold op's values from the cycle after the sample.
  // The key words read from the SRAM are compared a cycle ahead, which
  // leaves the key ring's block RAM output a plain compare.
  logic [71:0] op_key;
  logic [63:0] op_fp;
  logic        key_read_ok;

  always_ff @(posedge clk) begin
    op_key      <= op_wide.key;
    op_fp       <= op_wide.fp;
    key_read_ok <= loc_read == op_key;
  end

  // The age of the last-seen epoch is the smaller of the two ages, so the
  // idle and seen tests take both ages side by side instead of in series.
  logic [EPOCH_W-1:0] age_w0, age_w5;

  assign age_w0 = age_of(now, cur_rec.w0.epoch);
  assign age_w5 = age_of(now, cur_rec.w5.epoch);
  assign refilled  = {1'b0, cur_rec.w5.tokens} + {1'b0, cfg.refill};

  always_ff @(posedge clk) begin
    if (dstate == D_PREP) begin
      seen_now        <= age_w0 == '0 || age_w5 == '0;
      idle_long       <= age_w0 > cfg.idle_timeout && age_w5 > cfg.idle_timeout;
      pend_stale      <= cur_rec.pend_valid && age_of(now, cur_rec.w5.pend_start) > cfg.path_timeout;
      on_current      <= op_fp == cur_rec.cur;
      on_pending      <= cur_rec.pend_valid && cur_rec.pend == op_fp;
      tokens_ok       <= cur_rec.w5.tokens >= TOKEN_W'(op.cost);
      tokens_left     <= cur_rec.w5.tokens - TOKEN_W'(op.cost);
      tokens_refilled <= cur_rec.w5.tokens >= cfg.refill_cap ? cur_rec.w5.tokens :
                         refilled > {1'b0, cfg.refill_cap} ? cfg.refill_cap : refilled[TOKEN_W-1:0];
      key_ok          <= loc_hit_ring ? ring_loc_read == op_key : key_read_ok;
      record_ok       <= cur_rec.w0.valid && cur_rec.w0.slot == op.rpt_slot;
      slot_ok         <= cur_rec.w0.valid && cur_rec.w0.slot == op.slot;
      count_full      <= cur_rec.w0.count == 4'd15;
      count_last      <= cur_rec.w0.count == 4'd1;
    end
  end

  always_comb begin
    record_t r;
    verdict_t v;
    logic quic, initial_class;
    v = '0;
    r = cur_rec;
    initial_class = op.cls == CLS_INITIAL || op.cls == CLS_ZERO_RTT;
    quic          = initial_class || op.cls == CLS_SHORT || op.cls == CLS_HANDSHAKE;

    v.reason  = op.reason;
    v.forward = v.reason == DR_NONE && op.cls != CLS_DROP;
    v.status  = ST_APPLIED;

    case (op.kind)
      OP_FRAME: begin
        v.has_decision = 1'b1;
        if (v.forward && quic) begin
          if (op.read_rec && slot_ok) begin
            v.events[0] = 1'b1;
            if (on_current) begin
              if (!seen_now) begin
                r.w0.epoch  = now;
                v.write_rec = 1'b1;
                v.mask      = 6'b000001;
              end
            end else begin
              if (!on_pending) r.w5.pend_start = now;
              r.pend_valid = 1'b1;
              r.pend       = op_fp;
              r.w5.epoch   = now;
              if (tokens_ok) begin
                r.w5.tokens = tokens_left;
              end else begin
                v.forward = 1'b0;
                v.reason  = DR_BUDGET;
                v.budget_drop      = 1'b1;
              end
              v.write_rec = 1'b1;
              v.mask      = 6'b111000;
            end
          end else if (op.read_rec) begin
            v.events[3] = 1'b1;
          end else if (op.routable && op.hit == TR_MISS) begin
            v.events[1] = 1'b1;
          end else if (op.routable && op.hit == TR_AMBIGUOUS) begin
            v.events[2] = 1'b1;
          end
          if (initial_class) begin
            v.events[4] = !op.hashed;
            v.events[5] = op.hashed;
          end
        end
      end

      OP_ISSUE_NEW: begin
        v.has_result = 1'b1;
        case (op.twrite)
          TW_DONE: begin
            r.w0.valid      = 1'b1;
            r.w0.slot       = op.rpt_slot;
            r.w0.count      = 4'd1;
            r.w0.reserved   = '0;
            r.w0.epoch      = now;
            r.cur           = op_fp;
            r.pend_valid    = 1'b0;
            r.pend          = '0;
            r.w5.pass       = scan_pass;
            r.w5.tokens     = cfg.budget_full;
            r.w5.pend_start = '0;
            r.w5.epoch      = now;
            v.write_rec     = 1'b1;
            v.mask          = 6'b111111;
            v.write_loc     = 1'b1;
            v.in_use_up     = 1'b1;
          end
          TW_EXISTS: begin
            v.status = ST_EXISTS;
            v.release_rec   = 1'b1;
          end
          default: begin
            v.status = ST_FULL;
            v.release_rec   = 1'b1;
          end
        endcase
      end

      OP_SIBLING_FIND, OP_RETIRE_FIND, OP_ACTIVE_PATH: begin
        if (op.hit == TR_AMBIGUOUS) begin
          v.has_result    = 1'b1;
          v.status = ST_AMBIGUOUS;
        end else if (op.hit != TR_HIT || !key_ok || !record_ok) begin
          v.has_result    = 1'b1;
          v.status = ST_UNKNOWN;
        end else if (op.kind == OP_SIBLING_FIND) begin
          if (count_full) begin
            v.has_result    = 1'b1;
            v.status = ST_COUNT_FULL;
          end else begin
            r.w0.count           = cur_rec.w0.count + 4'd1;
            v.write_rec          = 1'b1;
            v.mask               = 6'b000001;
            v.has_followup       = 1'b1;
            v.followup_kind      = OP_SIBLING_ADD;
          end
        end else if (op.kind == OP_RETIRE_FIND) begin
          v.has_followup      = 1'b1;
          v.followup_kind     = OP_RETIRE_DEL;
        end else begin
          r.cur           = op_fp;
          if (on_pending) r.pend_valid = 1'b0;
          r.w5.tokens     = cfg.budget_full;
          v.write_rec     = 1'b1;
          v.mask          = 6'b101110;
          v.has_result    = 1'b1;
        end
        v.credit_back = op.kind != OP_ACTIVE_PATH && !v.has_followup;
      end

      OP_SIBLING_ADD, OP_RETIRE_DEL, OP_SCAN_DEL: begin
        v.has_result = op.kind != OP_SCAN_DEL;
        if (op.kind == OP_SIBLING_ADD && op.twrite == TW_DONE) begin
          v.write_loc = 1'b1;
        end else if (op.kind == OP_SIBLING_ADD || op.twrite == TW_DONE) begin
          r.w0.count  = cur_rec.w0.count - 4'd1;
          v.write_rec = 1'b1;
          v.mask      = 6'b000001;
          if (count_last) begin
            r.w0.valid    = 1'b0;
            v.release_rec = 1'b1;
            v.in_use_down = 1'b1;
          end
          v.events[12] = op.kind == OP_SCAN_DEL;
        end
        if (op.kind == OP_SIBLING_ADD) begin
          if (op.twrite == TW_EXISTS)      v.status = ST_EXISTS;
          else if (op.twrite != TW_DONE)   v.status = ST_FULL;
        end else if (op.twrite != TW_DONE) begin
          v.status = ST_UNKNOWN;
        end
      end

      OP_SCAN: begin
        v.pass_flip   = op.loc == '1;
        v.credit_back = 1'b1;
        if (op.read_rec && cur_rec.w0.valid) begin
          if (idle_long) begin
            v.has_followup      = 1'b1;
            v.credit_back       = 1'b0;
            v.followup_kind     = OP_SCAN_DEL;
            v.followup_scan     = 1'b1;
          end else begin
            if (pend_stale) begin
              r.pend_valid = 1'b0;
              v.events[13] = 1'b1;
              v.write_rec  = 1'b1;
              v.mask       = v.mask | 6'b001000;
            end
            if (cur_rec.w5.pass != scan_pass) begin
              r.w5.pass = scan_pass;
              r.w5.tokens = tokens_refilled;
              v.write_rec = 1'b1;
              v.mask      = v.mask | 6'b100000;
            end
          end
        end
      end

      default: ;
    endcase

    // earlier updates still held in slots are carried by this write
    if (v.write_rec) begin
      v.mask = v.mask | look_anc_mask;
      if (op.kind == OP_FRAME && v.mask[5:3] != '0) begin
        r.w5.epoch = now;
        v.mask[0]  = 1'b0;
      end
    end
    decided_rec = r;
    verdict = v;
  end

  // emission
  logic [NUM_PORTS-1:0] emit_anc;
  logic done_decision, done_result, done_rec, done_loc, done_release, done_followup;
  logic emit_exit;
  logic [NUM_PORTS-1:0] exit_port;

  // frames write through their port slot, everything else from here
  logic emit_direct;

  assign want_emit     = in_emit && ((emit_direct && !done_rec) || (emit.write_loc && !done_loc));
  assign emit_push_rec = emit_direct && !done_rec;

  // A write command carries both the record words and the key words, and
  // its mask picks.
  record_t          write_value;

  assign write_value     = record_t'(slot_read_value);

  always_comb begin
    cmd.write = want_emit || want_slot;
    cmd.data  = {op.key[35:0], op.key[71:36], words_of(write_value)};
    if (want_emit) begin
      cmd.index  = emit_push_rec ? op.ptr : op.loc;
      cmd.mask   = emit_push_rec ? {2'b00, emit.mask} : 8'hC0;
      cmd.single = emit_push_rec && single_word({2'b00, emit.mask});
    end else if (want_slot) begin
      cmd.index  = slot_index[slot_push_port];
      cmd.mask   = {2'b00, slot_mask[slot_push_port]};
      cmd.single = single_word({2'b00, slot_mask[slot_push_port]});
    end else begin
      cmd.index  = read_index;
      cmd.mask   = read_mask;
      cmd.single = single_word(read_mask);
    end
  end


  assign decision_valid      = in_emit && emit.has_decision && !done_decision;
  assign report_result_valid = in_emit && emit.has_result && !done_result;
  assign release_valid       = in_emit && emit.release_rec && !done_release;
  assign release_ptr         = op.ptr;

  always_comb begin
    decision          = '0;
    decision.in_port  = op.port;
    decision.handle   = op.handle;
    decision.forward  = emit.forward;
    decision.out_port = op.out_port;
    decision.out_mac  = op.out_mac;
    decision.reason   = emit.reason;
    report_result.tagid  = op.tagid;
    report_result.status = emit.status;
  end

  // A scanner's follow-up carries the record's slot and no tag or CID
  followup_t fu_write;

  always_comb begin
    fu_write          = '0;
    fu_write.kind     = emit.followup_kind;
    fu_write.tagid    = op.tagid;
    fu_write.slot     = emit.followup_scan ? cur_rec.w0.slot : op.rpt_slot;
    fu_write.cid      = op.cid;
    fu_write.loc      = op.loc;
    fu_write.expected = op_entry;
    fu_write.ptr      = op.ptr;
  end

  // Follow-up queue. The lookup takes one of FOLLOWUP_DEPTH places for every
  // SIBLING_FIND, RETIRE_FIND and scanner entry it grants, and grants them
  // only while it holds a place, so a follow-up always finds room. The queue
  // sits in block RAM, and its head is copied into the followup register
  // before it leaves the unit, because the RAM output is too slow to cross
  // the die.
  (* ram_style = "block", no_rw_check *)
  logic [$bits(followup_t)-1:0] fu_mem [FOLLOWUP_DEPTH];
  logic [$bits(followup_t)-1:0] fu_read;
  logic [FAW:0]   fu_count;
  logic [FAW-1:0] fu_head, fu_tail;
  logic           fu_push, fu_pop;
  logic           fu_fetch;

  assign fu_push = in_emit && emit.has_followup && !done_followup &&
                   fu_count != (FAW+1)'(FOLLOWUP_DEPTH);
  assign fu_pop  = followup_valid && followup_ready;

  // The queue keeps the operation's fields as they are, and the fields that
  // a kind does not use are cleared on the way out. The clears become the
  // register's synchronous resets instead of a multiplexer a bit.
  followup_t fu_head_value;

  always_comb begin
    fu_head_value = followup_t'(fu_read);
    if (fu_head_value.kind == OP_SCAN_DEL) begin
      fu_head_value.tagid = '0;
      fu_head_value.cid   = '0;
    end
    if (fu_head_value.kind == OP_SIBLING_ADD) begin
      fu_head_value.loc      = '0;
      fu_head_value.expected = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fu_push) fu_mem[fu_tail] <= fu_write;
    fu_read <= fu_mem[fu_head];
    if (fu_fetch) followup <= fu_head_value;
  end

  // fu_fetch marks the cycle in which fu_read holds the head
  always_ff @(posedge clk) begin
    if (rst) begin
      fu_count       <= '0;
      fu_head        <= '0;
      fu_tail        <= '0;
      fu_fetch       <= 1'b0;
      followup_valid <= 1'b0;
    end else begin
      fu_fetch <= (!followup_valid || fu_pop) && !fu_fetch && fu_count != '0;
      if (fu_fetch)    followup_valid <= 1'b1;
      else if (fu_pop) followup_valid <= 1'b0;
      if (fu_push)  fu_tail <= fu_tail + 1'b1;
      if (fu_fetch) fu_head <= fu_head + 1'b1;
      fu_count <= fu_count + (FAW+1)'(fu_push) - (FAW+1)'(fu_fetch);
    end
  end

  // Places go back one a cycle. A follow-up that leaves and an operation that
  // ends without one can meet in a cycle, so the second waits in owed.
  logic [FAW+1:0] owed, owed_sum;

  assign owed_sum = owed + (FAW+2)'(fu_pop) + (FAW+2)'(emit_exit && emit.credit_back);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed            <= '0;
      followup_return <= 1'b0;
    end else begin
      owed            <= owed_sum - (FAW+2)'(owed_sum != '0);
      followup_return <= owed_sum != '0;
    end
  end

  // An operation leaves the cycle after its last output was taken, from the
  // done flags alone. Leaving in the cycle of the last handshake put the
  // ready of every output link, placed with its receiver, into the enable of
  // q_head and the state, which was the longest clk_core path. It costs one
  // cycle a decision, 5 for a frame and 7 with a record read, against 8.75
  // a packet at line rate.
  //
  // The exit is a single LUT of four registers, because its enable fans out
  // to q_head, the state, the done flags and the counters. Each register is
  // loaded with what its terms will be after the edge. A frame waits for its
  // decision, for a cycle without a frame end on its port and, if it writes,
  // for an empty slot. Any other operation waits for all of its outputs.
  // nothing_due lets one without outputs leave in its first emit cycle, in
  // which exit_gate is still clear.
  logic                 op_frame;
  logic [NUM_PORTS-1:0] frame_port;

  always_ff @(posedge clk) begin
    if (dstate == D_COLLECT) begin
      op_frame   <= head_op.kind == OP_FRAME;
      frame_port <= head_op.kind == OP_FRAME ? NUM_PORTS'(1) << head_op.port : '0;
    end
  end

  logic taken_decision, taken_result, taken_release, taken_followup, taken_rec, taken_loc;
  logic decision_taken, exit_gate, nothing_due;

  assign taken_decision = done_decision || (decision_valid && decision_ready);
  assign taken_result   = done_result || (report_result_valid && report_result_ready);
  assign taken_release  = done_release || (release_valid && release_ready);
  assign taken_followup = done_followup || fu_push;
  assign taken_rec      = done_rec || (emit_push && emit_push_rec);
  assign taken_loc      = done_loc || (emit_push && !emit_push_rec);

  always_ff @(posedge clk) begin
    decision_taken <= !op_frame || taken_decision;
    nothing_due    <= !rst && dstate == D_DECIDE && !op_frame &&
                      !verdict.has_result && !verdict.release_rec && !verdict.has_followup &&
                      !verdict.write_rec && !verdict.write_loc;
    if (op_frame) begin
      exit_gate <= in_emit && !(|(frame_port & (frame_end_valid | fe_valid))) &&
                   (!emit.write_rec || |(frame_port & ~occupied));
    end else begin
      exit_gate <= in_emit &&
                   (!emit.has_result   || taken_result) &&
                   (!emit.release_rec  || taken_release) &&
                   (!emit.has_followup || taken_followup) &&
                   (!emit_direct       || taken_rec) &&
                   (!emit.write_loc    || taken_loc);
    end
  end

  assign emit_exit = nothing_due || (in_emit && decision_taken && exit_gate);
  assign exit_port = frame_port & {NUM_PORTS{in_emit && decision_taken && exit_gate}};

  // ring and slot bookkeeping for every write put on the command port
  logic [NUM_PORTS-1:0] cancel;
  logic [NUM_PORTS-1:0] vacate;

  // The second command of an ISSUE_NEW (its key words) adds no entry,
  // because the first one carried both.
  assign ring_put           = (emit_push && (emit_push_rec || !emit_direct)) || slot_push;
  assign ring_put_rec       = want_emit ? emit_direct : 1'b1;
  assign ring_put_loc       = want_emit && emit.write_loc;
  assign ring_put_rec_index = want_emit ? op.ptr : slot_index[slot_push_port];
  assign ring_put_loc_index = op.loc;
  assign ring_put_rec_value = write_value;
  assign ring_put_loc_value = op.key;

  always_comb begin
    cancel = '0;
    if (emit_push && emit_push_rec) cancel = emit_anc & occupied;
    else if (slot_push)             cancel = slot_anc[slot_push_port];
  end

  // frame ends, held while a decision samples the slots
  logic [CELL_W-1:0]    fe_handle [NUM_PORTS];
  logic [NUM_PORTS-1:0] fe_good;
  logic [NUM_PORTS-1:0] await_valid;
  logic [CELL_W-1:0]    await_handle [NUM_PORTS];
  // Frame ends that come before their decision are kept in a FIFO per port,
  // in frame order, each in a LUT RAM of its own. A port can have 32 frames
  // that have ended and not left the decision: one whose descriptor waits in
  // its one-credit link, and 31 operations between the lookup's pick and our
  // exit (join 16, two links of 2, three route stages, our queue of 8).
  localparam int KNOWN = 32;
  localparam int KW    = $clog2(KNOWN);
  logic [KW:0]          known_count  [NUM_PORTS];
  logic [KW-1:0]        known_head   [NUM_PORTS];
  logic [NUM_PORTS-1:0] known_valid;
  logic [CELL_W-1:0]    known_first  [NUM_PORTS];
  logic [NUM_PORTS-1:0] known_first_good;

  logic [NUM_PORTS-1:0] known_push, known_pop;
  logic [KW-1:0]        known_tail   [NUM_PORTS];
  logic                 fe_hold;

  assign fe_hold = writer_block;

  logic [CELL_W-1:0]    fe_in_handle [NUM_PORTS];
  logic [NUM_PORTS-1:0] fe_in_good;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_frame_end
    /* verilator lint_off UNUSEDSIGNAL */
    frame_end_t arriving;
    /* verilator lint_on UNUSEDSIGNAL */
    assign arriving        = frame_end[p];
    assign fe_in_handle[p] = arriving.handle;
    assign fe_in_good[p]   = arriving.good;

    (* ram_style = "distributed" *)
    logic [CELL_W:0] known_mem [KNOWN];

    always_ff @(posedge clk) begin
      if (known_push[p]) known_mem[known_tail[p]] <= {fe_handle[p], fe_good[p]};
    end

    assign {known_first[p], known_first_good[p]} = known_mem[known_head[p]];
  end

  // The frame being emitted learns its FCS from the stored frame ends. The
  // match is registered, so a frame leaves only after its port has had no
  // frame end for a cycle and the stored head cannot have moved under it.
  // A slot seen empty a cycle ago is still empty, because only this exit
  // fills it.
  logic [NUM_PORTS-1:0] known_match, known_match_good;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      known_match[p]      <= known_valid[p] && known_first[p] == op.handle;
      known_match_good[p] <= known_first_good[p];
    end
  end

  always_comb begin
    vacate = cancel;
    if (slot_push) vacate[slot_push_port] = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (fe_valid[p] && !fe_hold &&
          await_valid[p] && await_handle[p] == fe_handle[p] &&
          slot_state[p] == SLOT_PENDING && !fe_good[p]) begin
        vacate[p] = 1'b1;
      end
    end
  end

  // At its exit a frame takes the oldest stored end, its own or a stale one.
  // Any other end that finds no frame waiting is stored.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      known_valid[p] = known_count[p] != '0;
      known_pop[p]   = exit_port[p] && known_valid[p];
      known_push[p]  = !exit_port[p] && fe_valid[p] && !fe_hold &&
                       !(await_valid[p] && await_handle[p] == fe_handle[p]) &&
                       known_count[p] != (KW+1)'(KNOWN);
      known_tail[p]  = known_head[p] + known_count[p][KW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_valid    <= '0;
      await_valid <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        known_count[p] <= '0;
        known_head[p]  <= '0;
      end
      for (int p = 0; p < NUM_PORTS; p++) slot_state[p] <= SLOT_EMPTY;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic fe_now;
        fe_now = fe_valid[p] && !fe_hold;

        // vacated slots leave every ancestor set
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (vacate[q]) slot_anc[p][q] <= 1'b0;
        end
        if (vacate[p]) slot_state[p] <= SLOT_EMPTY;

        if (exit_port[p]) begin
          if (!known_match[p]) begin
            await_valid[p]  <= 1'b1;
            await_handle[p] <= op.handle;
          end
          if (emit.write_rec && (!known_match[p] || known_match_good[p])) begin
            slot_state[p] <= known_match[p] ? SLOT_GOOD : SLOT_PENDING;
            slot_index[p] <= op.ptr;
            slot_mask[p]  <= emit.mask;
            slot_anc[p]   <= emit_anc & occupied & ~vacate;
          end
        end else if (fe_now) begin
          if (await_valid[p] && await_handle[p] == fe_handle[p]) begin
            await_valid[p] <= 1'b0;
            if (slot_state[p] == SLOT_PENDING && fe_good[p] && !vacate[p]) slot_state[p] <= SLOT_GOOD;
          end
        end

        if (known_pop[p]) known_head[p] <= known_head[p] + 1'b1;
        known_count[p] <= known_count[p] + (KW+1)'(known_push[p]) - (KW+1)'(known_pop[p]);

        if (frame_end_valid[p]) begin
          fe_valid[p]  <= 1'b1;
          fe_handle[p] <= fe_in_handle[p];
          fe_good[p]   <= fe_in_good[p];
        end else if (fe_now) begin
          fe_valid[p] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // An end that is neither awaited nor stored is lost, and its frame's
  // record update would then never be written.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst && fe_valid[p] && !fe_hold && !known_push[p] &&
          !(await_valid[p] && await_handle[p] == fe_handle[p]))
        $error("%m: frame end of port %0d, handle %0d, dropped with %0d of %0d ends stored",
               p, fe_handle[p], known_count[p], KNOWN);
    end
  end
  // synthesis translate_on
`endif

  always_ff @(posedge clk) begin
    if (dstate == D_DECIDE && verdict.write_rec) begin
      slot_value[op.kind == OP_FRAME ? {op.port, !slot_bank[op.port]} : DIRECT_ENTRY] <= decided_rec;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_bank <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (exit_port[p] && emit.write_rec && (!known_match[p] || known_match_good[p])) begin
          slot_bank[p] <= !slot_bank[p];
        end
      end
    end
  end

  // decision sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      dstate         <= D_COLLECT;
      in_emit        <= 1'b0;
      q_tail         <= '0;
      q_head         <= '0;
      have_rec       <= 1'b0;
      have_loc       <= 1'b0;
      done_decision  <= 1'b0;
      done_result    <= 1'b0;
      done_rec       <= 1'b0;
      done_loc       <= 1'b0;
      done_release   <= 1'b0;
      done_followup  <= 1'b0;
      emit           <= '0;
      emit_direct    <= 1'b0;
      scan_pass      <= 1'b0;
      records_in_use <= '0;
      event_pulse    <= '0;
      drop_valid     <= 1'b0;
    end else begin
      event_pulse <= '0;
      drop_valid  <= 1'b0;
      if (accept) q_tail <= q_tail + 1'b1;

      if (pop_loc) begin
        loc_read <= {resp_data[6*W +: W], resp_data[7*W +: W]};
        have_loc <= 1'b1;
      end
      if (pop_rec) have_rec <= 1'b1;

      case (dstate)
        D_COLLECT: begin
          if (capture) dstate <= D_SAMPLE;
        end
        D_SAMPLE: begin
          if (op.uses_rec || op.read_loc) dstate <= D_MERGE;
          else                            dstate <= D_DECIDE;
        end
        D_MERGE:   dstate <= D_PREP;
        D_PREP:    dstate <= D_DECIDE;
        D_DECIDE: begin
          emit        <= verdict;
          emit_direct <= verdict.write_rec && op.kind != OP_FRAME;
          emit_anc <= verdict.write_rec ? look_anc : '0;
          dstate   <= D_EMIT;
          in_emit  <= 1'b1;
        end
        D_EMIT: begin
          done_decision <= taken_decision;
          done_result   <= taken_result;
          done_release  <= taken_release;
          done_followup <= taken_followup;
          done_rec      <= taken_rec;
          done_loc      <= taken_loc;
          emit_anc <= emit_anc & occupied & ~vacate;
          if (emit_exit) begin
            dstate        <= D_COLLECT;
            in_emit       <= 1'b0;
            q_head        <= q_head + 1'b1;
            have_rec      <= 1'b0;
            have_loc      <= 1'b0;
            done_decision <= 1'b0;
            done_result   <= 1'b0;
            done_rec      <= 1'b0;
            done_loc      <= 1'b0;
            done_release  <= 1'b0;
            done_followup <= 1'b0;
            event_pulse   <= emit.events;
            drop_valid    <= emit.budget_drop;
            if (emit.pass_flip) scan_pass <= !scan_pass;
            records_in_use <= records_in_use + 16'(emit.in_use_up) - 16'(emit.in_use_down);
          end
        end
        default: dstate <= D_COLLECT;
      endcase
    end
  end

  assign drop_reason = DR_BUDGET;

  // scanner requests
  logic [15:0] scan_timer;
  logic        scan_due;
  loc_t        scan_next;

  assign scan_valid = ready && scan_due && cfg.scan_interval != '0;
  assign scan_loc   = scan_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_timer <= '0;
      scan_due   <= 1'b0;
      scan_next  <= '0;
    end else begin
      if (scan_valid && scan_ready) begin
        scan_next  <= scan_next + 1'b1;
        scan_due   <= 1'b0;
        scan_timer <= '0;
      end else if (!scan_due && cfg.scan_interval != '0) begin
        if (scan_timer >= cfg.scan_interval - 16'd1) scan_due <= 1'b1;
        else scan_timer <= scan_timer + 1'b1;
      end
    end
  end

  assign dbg_capture = dstate == D_SAMPLE;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      dbg_fe_take[p]   = fe_valid[p] && !fe_hold;
      dbg_slot_push[p] = slot_push && slot_push_port == 3'(p);
    end
  end

  assign idle = ready && q_head == q_tail && dstate == D_COLLECT && !(|slot_good) &&
                reads_out == '0 && fu_count == '0 && !fu_fetch && !followup_valid && owed == '0;

`ifndef SYNTHESIS
  // synthesis translate_off
  // reads that meet a write
  // The queue, key ring and follow-up RAMs have no collision logic, so a
  // block RAM read of the address written at the same edge returns undefined
  // data. Each is read every cycle, so a collision is noted with the read and
  // checked where the data is taken. Icarus carries on after $error, so each
  // check stops the run itself.
  logic head_collided, wide_collided, ring_collided, fu_collided;

  always_ff @(posedge clk) begin
    head_collided <= accept && head_addr[QUEUE_AW-1:0] == q_tail[QUEUE_AW-1:0];
    wide_collided <= accept && q_head[QUEUE_AW-1:0] == q_tail[QUEUE_AW-1:0];
    ring_collided <= loc_pick == loc_wr;
    fu_collided   <= fu_push && fu_head == fu_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (capture && head_collided) begin
        $error("%m: queue entry %0d captured from a read that met its write", q_head[QUEUE_AW-1:0]);
        $stop;
      end
      if (dstate != D_COLLECT && wide_collided) begin
        $error("%m: wide part of queue entry %0d used from a read that met its write",
               q_head[QUEUE_AW-1:0]);
        $stop;
      end
      if (dstate == D_PREP && loc_hit_ring && ring_collided) begin
        $error("%m: key ring entry %0d compared from a read that met its write", loc_pick);
        $stop;
      end
      if (fu_fetch && fu_collided) begin
        $error("%m: follow-up entry %0d fetched from a read that met its write", fu_head);
        $stop;
      end
    end
  end

  // registered exit terms against the expressions they replace
  logic [NUM_PORTS-1:0] quiet, slot_empty;
  logic                 exit_frame_ref, emit_exit_ref, gate_ref;
  logic                 emit_again;

  always_ff @(posedge clk) begin
    emit_again <= dstate == D_EMIT && !emit_exit;
    for (int p = 0; p < NUM_PORTS; p++) begin
      quiet[p]      <= !rst && !frame_end_valid[p] && !fe_valid[p];
      slot_empty[p] <= !rst && slot_state[p] == SLOT_EMPTY;
    end
  end

  assign exit_frame_ref = dstate == D_EMIT && op_frame && (!emit.has_decision || done_decision) &&
                          quiet[op.port] && (!emit.write_rec || slot_empty[op.port]);
  assign emit_exit_ref  = exit_frame_ref || (dstate == D_EMIT && !op_frame &&
                          (!emit.has_decision || done_decision) &&
                          (!emit.has_result   || done_result) &&
                          (!emit.release_rec  || done_release) &&
                          (!emit.has_followup || done_followup) &&
                          (!emit_direct       || done_rec) &&
                          (!emit.write_loc    || done_loc));
  assign gate_ref       = op_frame ? quiet[op.port] && (!emit.write_rec || slot_empty[op.port]) :
                          (!emit.has_result   || done_result) &&
                          (!emit.release_rec  || done_release) &&
                          (!emit.has_followup || done_followup) &&
                          (!emit_direct       || done_rec) &&
                          (!emit.write_loc    || done_loc);

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (in_emit != (dstate == D_EMIT)) begin
        $error("%m: in_emit %0d in state %s", in_emit, dstate.name());
        $stop;
      end
      if (dstate != D_COLLECT && dstate != D_SAMPLE && (op_key != op.key || op_fp != op.fp)) begin
        $error("%m: key or fingerprint copy differs from queue entry %0d", q_head[QUEUE_AW-1:0]);
        $stop;
      end
      if (dstate == D_PREP && key_read_ok != (loc_read == op.key)) begin
        $error("%m: key_read_ok %0d for queue entry %0d", key_read_ok, q_head[QUEUE_AW-1:0]);
        $stop;
      end
      if (dstate != D_COLLECT && frame_port != (op_frame ? NUM_PORTS'(1) << op.port : '0)) begin
        $error("%m: frame_port %b for port %0d, frame %0d", frame_port, op.port, op_frame);
        $stop;
      end
      if (dstate == D_EMIT && decision_taken != (!emit.has_decision || done_decision)) begin
        $error("%m: decision_taken %0d where the done flags give %0d", decision_taken,
               !emit.has_decision || done_decision);
        $stop;
      end
      // a frame cannot leave in its first emit cycle, and its gate is loaded only from then on
      if (dstate == D_EMIT && (emit_again || !op_frame) && (exit_gate || nothing_due) != gate_ref) begin
        $error("%m: exit gate %0d, nothing due %0d, where the done flags and ports give %0d",
               exit_gate, nothing_due, gate_ref);
        $stop;
      end
      if (emit_exit != emit_exit_ref || exit_port != (exit_frame_ref ? NUM_PORTS'(1) << op.port : '0)) begin
        $error("%m: exit %0d, port exits %b, where the done flags and ports give %0d", emit_exit,
               exit_port, emit_exit_ref);
        $stop;
      end
    end
  end
  // synthesis translate_on
`endif
endmodule
