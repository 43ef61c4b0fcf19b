// Report unit: tag check, sequence rule, table operations and acknowledgement tags
//
// A report is loaded from its parser's copy port into one of two job registers, a block a
// cycle. It fetches its slot's key and is hashed by that job's own SipHash core while the
// load goes on, and a shared Toeplitz engine turns its path into a fingerprint. Jobs leave
// the check stage in arrival order, so reports of one port stay in order. An accepted report
// gets a tag ID whose context is kept until a third SipHash core has hashed its
// acknowledgement. Each slot keeps the status of its last 16 decided reports, so a repeat is
// answered with the status of its first copy. A report that waits 72 cycles for its load
// with both jobs busy is dropped as busy, which still frees the parser before its next
// 110-byte report can end.
module qlb_host_report
  import qlb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [255:0]              fp_key,

  // reports from the parsers
  input  logic [NUM_PORTS-1:0]      report_in_valid,
  output logic [NUM_PORTS-1:0]      report_in_ready,
  input  logic [7:0]                report_in_slot [NUM_PORTS],
  input  logic                      copy_allowed,       // a load may start in the next cycle
  output logic                      copy_next,          // and starts, from copy_next_port
  output logic [PORT_W-1:0]         copy_next_port,
  input  logic                      copy_read_last,     // the parser reads block 9 of the load
  input  logic                      block_valid,
  input  logic [3:0]                block_index,
  input  logic [63:0]               block,
  output logic                      obs_valid,
  output logic [PORT_W-1:0]         obs_port,
  output logic                      obs_busy,

  // table operations and their results
  output logic                      report_op_valid,
  input  logic                      report_op_ready,
  output report_op_t                report_op,
  input  logic                      report_result_valid,
  output logic                      report_result_ready,
  input  report_result_t            report_result,
  input  logic                      free_valid,
  input  logic [PTR_W-1:0]          free_ptr,
  output logic                      free_take,

  // server slot ports, keys and sequence numbers
  input  logic                      srv_wr_valid,
  input  logic [7:0]                srv_wr_index,
  input  logic [PORT_W-1:0]         srv_wr_port,
  input  logic                      commit_valid,
  output logic                      commit_ready,
  input  logic [7:0]                commit_slot,
  input  logic                      commit_key_write,   // RPT_COMMIT, else an RPT_SEQ write
  input  logic [127:0]              commit_key,
  input  logic [31:0]               commit_seq,
  input  logic                      seq_rd_start,
  input  logic [7:0]                seq_rd_slot,
  output logic                      seq_rd_done,
  output logic [31:0]               seq_rd_data,

  // acknowledgements to the frame generator, payload byte 0 in [127:120]
  output logic                      ack_valid,
  input  logic                      ack_ready,
  output logic [PORT_W-1:0]         ack_port,
  output logic [47:0]               ack_mac,
  output logic [31:0]               ack_ip,
  output logic [15:0]               ack_udp,
  output logic [127:0]              ack_payload,

  // counting
  output logic                      drop_bad_valid,
  output logic                      drop_gap_valid,
  output logic                      drop_busy_valid,
  output logic                      event_applied,
  output logic                      event_refused,
  output logic                      event_repeated
);

  localparam int BUSY_WAIT = 72;
  localparam int TAGS = 1 << TAGID_W;

  function automatic logic [7:0] head_byte(input logic [63:0] head, input int index);
    return head[63 - 8*index -: 8];
  endfunction

  // Statuses of decided reports, by slot and sequence number bits [3:0]. ST_REPEAT is never
  // stored for a decided report, so its code marks a report that is still being decided.
  localparam logic [2:0] IN_FLIGHT = 3'(ST_REPEAT);

  // key, sequence and status RAMs, slot ports
  logic [8:0]        clear_index;
  logic              clearing;
  logic [63:0]       key_mem [512];
  logic [35:0]       seq_mem [NUM_SLOTS];      // expected number, reports taken since a clear
  logic              window_full [NUM_SLOTS];  // 16 or more taken since a clear
  logic [2:0]        status_mem [NUM_SLOTS * 16];
  logic [PORT_W-1:0] slot_port [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (clearing)         slot_port[clear_index[7:0]] <= '0;
    else if (srv_wr_valid) slot_port[srv_wr_index] <= srv_wr_port;
  end

  // Jobs keep block 0 and the frame fields in registers. The other blocks are read from the
  // job's message RAM and the shared path RAM.
  typedef struct packed {
    logic              valid;
    logic              head_loaded;  // block 0 is in
    logic              path_loaded;  // blocks 0 to 5 are in
    logic [63:0]       head;
    logic [PORT_W-1:0] port;
    logic [47:0]       src_mac;
    logic [31:0]       src_ip;
    logic [15:0]       src_udp;
    logic [1:0]  key_step;     // 0 half 0 due, 1 half 1 due, 2 key complete
    logic [63:0] k0;
    logic [63:0] k1;
    logic        hashed;
    logic        tag_ok;
    logic        fp_done;
    logic [63:0] fp;
  } job_t;

  job_t       job [2];
  logic       oldest;
  logic       sel_valid;
  logic [2:0] sel_port;
  logic       busy_valid;
  logic [2:0] busy_port;
  logic [6:0] wait_count [NUM_PORTS];
  logic [2:0] rr_next;

  // input selection, one cycle ahead of the take, and the load
  logic             take;
  logic             loading;
  logic             load_index;
  logic             release_now;
  logic             select_now;
  logic             drop_busy;
  logic [2:0]       pick;
  logic             pick_found;
  logic [2:0]       drop_pick;
  logic             drop_found;
  logic             free_job;
  logic             free_index;
  logic             decide_obs;
  logic             busy_clear;

  logic [NUM_PORTS-1:0] waited;

  always_comb begin
    free_job   = !job[0].valid || !job[1].valid;
    free_index = job[0].valid;
    for (int p = 0; p < NUM_PORTS; p++) waited[p] = report_in_valid[p] && wait_count[p] == 7'(BUSY_WAIT);
    {pick_found, pick}       = port_round_robin(report_in_valid, rr_next);
    {drop_found, drop_pick}  = port_round_robin(waited, rr_next);
    take        = sel_valid && !loading && !rst;
    release_now = loading && block_valid && block_index == 4'd9 && !rst;
    drop_busy   = busy_valid && !take && !rst && !decide_obs;
    report_in_ready = '0;
    if (copy_read_last && loading && !rst) report_in_ready[sel_port] = 1'b1;
    if (drop_busy)   report_in_ready[busy_port] = 1'b1;
  end

  assign select_now     = !sel_valid && pick_found && free_job && !(busy_valid && busy_port == pick) &&
                          copy_allowed;
  assign copy_next      = select_now;
  assign copy_next_port = pick;

  // key fetch, half 0 read in the take cycle and half 1 in the next
  logic [8:0]  key_raddr;
  logic [63:0] key_q;
  logic        fetch_index;
  logic        fetch_second;
  logic        fetch_third;

  logic [7:0] sel_slot;

  // The slot comes from the parser beside the copy port, since block 0 is not in yet.
  assign key_raddr = {sel_slot, fetch_second};

  always_ff @(posedge clk) key_q <= key_mem[key_raddr];

  // key and sequence writes from a commit
  typedef enum logic [1:0] {K_IDLE, K_FIRST, K_SECOND, K_DONE} commit_state_e;
  commit_state_e commit_state;
  logic          commit_ready_now;

  // One write port, k0 in the first cycle and k1 in the second, so the RAM is not duplicated.
  // The writes start a cycle after the commit is accepted, to keep the check decision off the
  // write enables, and no check starts before they are done.
  logic key_write;
  assign key_write = commit_key_write && (commit_state == K_FIRST || commit_state == K_SECOND);

  always_ff @(posedge clk) begin
    if (clearing)
      key_mem[clear_index] <= '0;
    else if (key_write)
      key_mem[{commit_slot, commit_state == K_SECOND}] <= commit_state == K_SECOND ? commit_key[127:64]
                                                                                   : commit_key[63:0];
  end

  // report SipHash cores, one per job register
  logic [1:0]       core_start;
  logic [1:0]       core_busy;
  logic [1:0]       core_done;
  logic [7:0]       core_select [2];
  logic [63:0]      core_block [2];
  logic [63:0]      core_tag [2];
  logic [1:0]       job_ready;
  logic [1:0]       core_start_last;

  // Each job keeps blocks 0 to 7 in a LUT RAM as well, written as the blocks arrive. Its core
  // reads its message words there, so the block select is a RAM read instead of a seven-way
  // mux. The port reads the received tag (block 7) in the done cycle, and once the job is
  // hashed, the check stage reads the CID and sibling blocks through it.
  logic [2:0]  check_block;
  logic        check_read_job;
  logic [63:0] job_block [2];

  for (genvar c = 0; c < 2; c++) begin : g_core
    logic [63:0] message_mem [8];
    logic [2:0]  message_index;

    always_ff @(posedge clk)
      if (loading && block_valid && load_index == 1'(c) && !block_index[3])
        message_mem[block_index[2:0]] <= block;

    always_comb begin
      message_index = '0;
      for (int w = 1; w < 8; w++) if (core_select[c][w]) message_index |= 3'(w);
      if (core_done[c])  message_index = 3'd7;
      if (job[c].hashed) message_index = check_block;
    end

    assign job_block[c] = message_mem[message_index];
    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign core_block[c][8*b +: 8] = job_block[c][63 - 8*b -: 8];
    end

    // The core reads block w at least 2w cycles after its start and block w is written w
    // cycles after block 0, so a start once block 0 is in keeps the core behind the load,
    // whatever the copy delay.
    assign job_ready[c]  = !core_busy[c] && !core_done[c] && !core_start_last[c] && job[c].valid &&
                           job[c].key_step == 2'd2 && job[c].head_loaded && !job[c].hashed;
    assign core_start[c] = job_ready[c];

    qlb_host_siphash #(.MAX_BLOCKS(8), .WHOLE_WORDS(7)) u_siphash (
      .clk(clk), .rst(rst),
      .start(core_start[c]),
      .k0(job[c].k0), .k1(job[c].k1),
      .blocks(4'd8),
      .block_select(core_select[c]),
      .block(core_block[c]),
      .busy(core_busy[c]),
      .done(core_done[c]),
      .tag(core_tag[c])
    );
  end

  // acknowledgement contexts
  typedef struct packed {
    logic [63:0] k0;
    logic [63:0] k1;
    logic [7:0]  slot;
    logic [7:0]  kind;
    logic [31:0] seq;
  } hash_ctx_t;

  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [47:0]       mac;
    logic [31:0]       ip;
    logic [15:0]       udp;
  } frame_ctx_t;

  hash_ctx_t  hash_ctx [TAGS];
  frame_ctx_t frame_ctx [TAGS];

  logic [TAGS-1:0] tag_used;
  logic [2:0]      tag_status [TAGS];
  logic [11:0]     tag_entry [TAGS];     // status RAM address of the report

  logic               tag_free_found;
  logic [TAGID_W-1:0] tag_free;

  always_comb begin
    tag_free_found = 1'b0;
    tag_free       = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!tag_used[t]) begin
        tag_free_found = 1'b1;
        tag_free       = TAGID_W'(t);
      end
    end
  end

  // Acknowledgements get a third core, because sharing the report cores would leave those
  // only 5% above the full report rate. The core and the acknowledgement read the key and
  // message from the context RAM at ack_tagid, which holds still until the acknowledgement
  // is loaded, so they need no copy.
  typedef enum logic [1:0] {A_IDLE, A_LAUNCH, A_HASH} ack_state_e;
  ack_state_e         ack_state;
  hash_ctx_t          ack_ctx;
  logic [63:0]        ack_msg;
  logic [TAGID_W-1:0] ack_tagid;
  logic [1:0]         ack_select;
  logic               ack_busy, ack_done;
  logic [63:0]        ack_tag;
  logic               result_valid;
  logic               ack_launch;
  logic               hold_load;

  // Finished reports queue up by tag in the order they finish, so the oldest finished report
  // is acknowledged first. A result is never taken in the decide cycle, so at most one report
  // finishes a cycle. The head is registered to keep the queue read off the context RAM
  // address. It is a cycle old at a launch, which is safe because no launch follows within a
  // cycle of the last one.
  logic [TAGID_W-1:0] finished [TAGS];
  logic [TAGID_W-1:0] finish_write, finish_read;
  logic [TAGID_W:0]   finish_count;
  logic               finish_push;
  logic [TAGID_W-1:0] finish_tag;
  logic               ack_found_q;
  logic [TAGID_W-1:0] ack_pick_q;


  assign ack_ctx    = hash_ctx[ack_tagid];
  assign ack_msg    = {ack_ctx.seq[7:0], ack_ctx.seq[15:8], ack_ctx.seq[23:16], ack_ctx.seq[31:24],
                       5'h0, tag_status[ack_tagid], ack_ctx.slot, 8'h80 | ack_ctx.kind, 8'h01};
  assign ack_launch = ack_state == A_IDLE && ack_found_q && !result_valid;
  assign hold_load  = result_valid && (!ack_valid || ack_ready);

  qlb_host_siphash #(.MAX_BLOCKS(2), .WHOLE_WORDS(1)) u_ack_siphash (
    .clk(clk), .rst(rst),
    .start(ack_state == A_LAUNCH),
    .k0(ack_ctx.k0), .k1(ack_ctx.k1),
    .blocks(4'd2),
    .block_select(ack_select),
    .block(ack_msg),
    .busy(ack_busy),
    .done(ack_done),
    .tag(ack_tag)
  );

  // Fingerprint engine, 12 path bits a cycle. The path is payload bits [311:168], in blocks
  // 3 to 5, and chunk k is read from the path RAM in step k, so it is in fp_chunk for step
  // k + 1. Chunk 4 straddles blocks 3 and 4, so the low byte of block 3 is held for it.
  localparam int FP_BITS   = 12;
  localparam int FP_CHUNKS = 144 / FP_BITS;

  logic               fp_busy;
  logic               fp_start;
  logic               fp_job;
  logic [3:0]         fp_step;
  logic [2:0]         fp_block;
  logic [7:0]         fp_hold;
  logic [FP_BITS-1:0] fp_chunk;
  logic [FP_BITS-1:0] fp_chunk_next;
  logic [206:0]       fp_window;
  logic [63:0]        fp_acc;
  logic [63:0]        fp_next;
  logic               fp_candidate_found;
  logic               fp_candidate;

  assign fp_start = !fp_busy && fp_candidate_found;

  // path RAM, blocks of both jobs by job and block
  logic [63:0] path_mem [16];
  logic [63:0] path_word;

  always_ff @(posedge clk)
    if (loading && block_valid && !block_index[3]) path_mem[{load_index, block_index[2:0]}] <= block;

  assign path_word = path_mem[{fp_job, fp_block}];

  always_comb begin
    case (fp_step)
      4'd0:                   fp_chunk_next = path_word[55:44];
      4'd1:                   fp_chunk_next = path_word[43:32];
      4'd2:                   fp_chunk_next = path_word[31:20];
      4'd3:                   fp_chunk_next = path_word[19:8];
      4'd4:                   fp_chunk_next = {fp_hold, path_word[63:60]};
      4'd5:                   fp_chunk_next = path_word[59:48];
      4'd6:                   fp_chunk_next = path_word[47:36];
      4'd7:                   fp_chunk_next = path_word[35:24];
      4'd8:                   fp_chunk_next = path_word[23:12];
      4'd9:                   fp_chunk_next = path_word[11:0];
      4'd10:                  fp_chunk_next = path_word[63:52];
      default:                fp_chunk_next = path_word[51:40];
    endcase
  end

  // The datapath follows fp_busy alone, so that the start decision reaches none of its wide
  // enables. While idle, the window holds the key. Step 0 reads chunk 0 and clears the
  // accumulator.
  always_ff @(posedge clk) begin
    fp_chunk <= fp_chunk_next;
    if (fp_step == 4'd3) fp_hold <= path_word[7:0];
    if (!fp_busy) begin
      fp_step   <= '0;
      fp_block  <= 3'd3;
      fp_acc    <= '0;
      fp_window <= fp_key[255:49];
    end else begin
      fp_step   <= fp_step + 4'd1;
      fp_acc    <= fp_step == 4'd0 ? 64'h0 : fp_next;
      if (fp_step == 4'd3 || fp_step == 4'd9) fp_block <= fp_block + 3'd1;
      if (fp_step != 4'd0) fp_window <= {fp_window[206-FP_BITS:0], FP_BITS'(0)};
    end
  end

  always_comb begin
    fp_next = fp_acc;
    for (int j = 0; j < FP_BITS; j++)
      if (fp_chunk[FP_BITS - 1 - j]) fp_next = fp_next ^ fp_window[206 - j -: 64];
  end

  always_comb begin
    fp_candidate_found = 1'b0;
    fp_candidate       = oldest;
    if (job[oldest].valid && job[oldest].path_loaded && !job[oldest].fp_done) begin
      fp_candidate_found = 1'b1;
    end else if (job[!oldest].valid && job[!oldest].path_loaded && !job[!oldest].fp_done) begin
      fp_candidate_found = 1'b1;
      fp_candidate       = !oldest;
    end
  end

  // check stage
  typedef enum logic [2:0] {S_IDLE, S_WAIT, S_EVAL, S_PREP, S_DECIDE} check_state_e;
  check_state_e check_state;
  logic         check_job;
  logic         settle;
  logic [1:0]   settle_count;
  logic [31:0]  seq_q;
  logic         bad_reg;
  logic         apply_reg;
  logic         repeat_reg;
  logic         no_record_reg;
  logic [TAGID_W-1:0] alloc_tag;
  logic         accept_reg, local_reg, issue_reg, drop_reg;
  logic [7:0]   seq_raddr;
  logic         seq_host_read;
  logic         seq_host_pending;
  logic [3:0]   taken_reg;
  logic         full_reg;
  logic [2:0]   status_reg;
  logic         wait_reg;
  logic         result_take;

  assign settle     = settle_count == 2'd0;
  assign decide_obs = check_state == S_DECIDE;

  // The CID and sibling are read a block a cycle from the RAM of the job being checked, block 1
  // in the cycle the check starts and block 5 in the decide cycle, straight into the operation
  // register. It is not valid then, because a check starts only when the last operation is gone.
  logic [63:0] check_data;

  always_comb begin
    case (check_state)
      S_WAIT:   check_block = 3'd2;
      S_EVAL:   check_block = 3'd3;
      S_PREP:   check_block = 3'd4;
      S_DECIDE: check_block = 3'd5;
      default:  check_block = 3'd1;
    endcase
  end

  assign check_read_job = check_state == S_IDLE ? oldest : check_job;
  assign check_data     = job_block[check_read_job];

  // A report is observed when it is decided, because its outcome depends on the statuses
  // stored by then. A busy drop is observed only when no earlier report of its port waits in
  // a job, so the reports of one port are observed in order.
  assign busy_clear      = job[0].port != drop_pick && job[1].port != drop_pick;
  assign obs_valid       = decide_obs || drop_busy;
  assign obs_port        = decide_obs ? job[check_job].port : busy_port;
  assign obs_busy        = drop_busy;
  assign drop_busy_valid = drop_busy;

  logic can_check;
  // A host read of the sequence RAM goes first and holds off the next check for a cycle.
  assign can_check = !clearing && commit_state == K_IDLE && job[oldest].valid && job[oldest].hashed &&
                     job[oldest].fp_done && tag_free_found && !report_op_valid && settle && !seq_host_pending;

  assign seq_host_read = seq_host_pending;

  // fields of the report being decided, the sequence RAM output and the checks registered
  logic [63:0] cur_head;
  logic [7:0]  cur_version, cur_type, cur_slot;
  logic [31:0] cur_seq;
  logic        cur_bad;
  logic [31:0] seq_behind;
  logic        in_window;
  logic        cur_apply, cur_repeat;
  logic        local_done;
  ack_status_e local_status;

  assign cur_head    = job[check_job].head;
  assign cur_version = head_byte(cur_head, 0);
  assign cur_type    = head_byte(cur_head, 1);
  assign cur_slot    = head_byte(cur_head, 2);
  assign cur_seq     = cur_head[31:0];
  assign cur_bad     = cur_version != 8'd1 || cur_type == 8'd0 || cur_type > 8'd4 ||
                       slot_port[cur_slot] != job[check_job].port || !job[check_job].tag_ok;
  assign in_window   = seq_behind != 32'h0 && seq_behind <= 32'd16 && (full_reg || seq_behind <= 32'(taken_reg));
  assign cur_apply   = apply_reg;
  assign cur_repeat  = repeat_reg;

  assign seq_raddr     = seq_host_read ? seq_rd_slot : head_byte(job[oldest].head, 2);

  logic [35:0] seq_word;
  logic        full_q;
  logic [2:0]  status_q;
  logic [11:0] status_raddr;

  assign status_raddr = {head_byte(job[oldest].head, 2), job[oldest].head[3:0]};

  always_ff @(posedge clk) begin
    seq_word <= seq_mem[seq_raddr];
    full_q   <= window_full[seq_raddr];
    status_q <= status_mem[status_raddr];
  end

  assign seq_q = seq_word[35:4];

  assign local_done   = check_state == S_DECIDE && local_reg;

  // finish queue
  assign finish_push = result_take || local_done;
  assign finish_tag  = local_done ? alloc_tag : report_result.tagid;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_write <= '0;
      finish_read  <= '0;
      finish_count <= '0;
      ack_found_q  <= 1'b0;
    end else begin
      if (finish_push) finish_write <= finish_write + 1'b1;
      if (ack_launch)  finish_read  <= finish_read + 1'b1;
      finish_count <= finish_count + (TAGID_W+1)'(finish_push) - (TAGID_W+1)'(ack_launch);
      ack_found_q  <= finish_count != '0;
    end
    if (finish_push) finished[finish_write] <= finish_tag;
    ack_pick_q <= finished[finish_read];
  end
  always_comb begin
    local_status = ST_NO_RECORD;
    if (cur_repeat) local_status = status_reg == 3'(ST_APPLIED) ? ST_REPEAT : ack_status_e'(8'(status_reg));
  end

  // Results are not taken in the decide cycle, so a local completion never meets one.
  assign report_result_ready = !rst && check_state != S_DECIDE;
  assign result_take         = report_result_valid && report_result_ready && tag_used[report_result.tagid];
  logic issue_taken;
  assign issue_taken = report_op_valid && report_op_ready && report_op.kind == OP_ISSUE_NEW;

  assign commit_ready_now = !clearing && check_state == S_IDLE && !can_check && commit_state == K_IDLE;
  assign commit_ready     = commit_state == K_DONE;

  always_ff @(posedge clk) begin
    if (clearing) begin
      seq_mem[clear_index[7:0]]     <= '0;
      window_full[clear_index[7:0]] <= 1'b0;
    end else if (commit_state == K_FIRST) begin
      seq_mem[commit_slot]     <= {commit_key_write ? 32'h0 : commit_seq, 4'h0};
      window_full[commit_slot] <= 1'b0;
    end else if (check_state == S_DECIDE && cur_apply) begin
      seq_mem[cur_slot]     <= {cur_seq + 32'd1, taken_reg == 4'hF ? 4'hF : taken_reg + 4'd1};
      window_full[cur_slot] <= full_reg || taken_reg == 4'hF;
    end
  end

  // A result never arrives in the decide cycle, so the two status writes never meet.
  always_ff @(posedge clk) begin
    if (check_state == S_DECIDE && cur_apply)
      status_mem[{cur_slot, cur_seq[3:0]}] <= no_record_reg ? 3'(ST_NO_RECORD) : IN_FLIGHT;
    else if (result_take)
      status_mem[tag_entry[report_result.tagid]] <= report_result.status[2:0];
  end

  // Tag statuses in LUT RAM. An entry is written with its done flag and read only after it, so
  // it needs no reset, and a result never arrives in the decide cycle of a local completion.
  always_ff @(posedge clk) begin
    if (!rst && local_done)       tag_status[alloc_tag]           <= local_status[2:0];
    else if (!rst && result_take) tag_status[report_result.tagid] <= report_result.status[2:0];
  end

  // context writes at acceptance
  logic accept;
  assign accept = check_state == S_DECIDE && accept_reg;

  always_ff @(posedge clk) begin
    if (accept) begin
      hash_ctx[alloc_tag]  <= '{k0: job[check_job].k0, k1: job[check_job].k1, slot: cur_slot,
                               kind: cur_type, seq: cur_seq};
      frame_ctx[alloc_tag] <= '{port: job[check_job].port, mac: job[check_job].src_mac,
                                ip: job[check_job].src_ip, udp: job[check_job].src_udp};
      tag_entry[alloc_tag] <= {cur_slot, cur_seq[3:0]};
    end
  end

  frame_ctx_t hold_ctx;
  assign hold_ctx = frame_ctx[ack_tagid];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 2; j++) begin
        job[j].valid       <= 1'b0;
        job[j].head_loaded <= 1'b0;
        job[j].path_loaded <= 1'b0;
        job[j].key_step    <= '0;
        job[j].hashed      <= 1'b0;
        job[j].tag_ok      <= 1'b0;
        job[j].fp_done     <= 1'b0;
      end
      oldest           <= 1'b0;
      sel_valid        <= 1'b0;
      sel_port         <= '0;
      loading          <= 1'b0;
      load_index       <= 1'b0;
      busy_valid       <= 1'b0;
      busy_port        <= '0;
      fetch_index      <= 1'b0;
      fetch_second     <= 1'b0;
      fetch_third      <= 1'b0;
      result_valid     <= 1'b0;
      ack_state        <= A_IDLE;
      ack_tagid        <= '0;
      core_start_last  <= '0;
      rr_next          <= '0;
      for (int p = 0; p < NUM_PORTS; p++) wait_count[p] <= '0;
      tag_used         <= '0;
      fp_busy          <= 1'b0;
      fp_job           <= 1'b0;
      check_state      <= S_IDLE;
      bad_reg          <= 1'b0;
      apply_reg        <= 1'b0;
      repeat_reg       <= 1'b0;
      wait_reg         <= 1'b0;
      taken_reg        <= '0;
      full_reg         <= 1'b0;
      status_reg       <= '0;
      no_record_reg    <= 1'b0;
      alloc_tag        <= '0;
      accept_reg       <= 1'b0;
      local_reg        <= 1'b0;
      issue_reg        <= 1'b0;
      drop_reg         <= 1'b0;
      check_job        <= 1'b0;
      settle_count     <= '0;
      free_take        <= 1'b0;
      seq_host_pending <= 1'b0;
      seq_rd_done      <= 1'b0;
      clear_index      <= '0;
      clearing         <= 1'b1;
      commit_state     <= K_IDLE;
      report_op_valid  <= 1'b0;
      ack_valid        <= 1'b0;
      drop_bad_valid   <= 1'b0;
      drop_gap_valid   <= 1'b0;
      event_applied    <= 1'b0;
      event_refused    <= 1'b0;
      event_repeated   <= 1'b0;
    end else begin
      drop_bad_valid   <= 1'b0;
      drop_gap_valid   <= 1'b0;
      event_applied    <= 1'b0;
      event_refused    <= 1'b0;
      event_repeated   <= 1'b0;
      seq_rd_done      <= 1'b0;

      // sequence RAM clearing after reset
      if (clearing) begin
        clear_index <= clear_index + 9'd1;
        if (clear_index == 9'd511) clearing <= 1'b0;
      end

      // busy waits
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!report_in_valid[p] || report_in_ready[p] || (select_now && pick == PORT_W'(p))) wait_count[p] <= '0;
        else if (wait_count[p] != 7'(BUSY_WAIT)) wait_count[p] <= wait_count[p] + 7'd1;
      end

      // a report that waited too long is dropped in the next cycle
      if (drop_busy) busy_valid <= 1'b0;
      else if (!busy_valid && drop_found && !free_job && busy_clear) begin
        busy_valid <= 1'b1;
        busy_port  <= drop_pick;
      end

      // select a port, take its report into a job and load it
      if (select_now) begin
        sel_valid <= 1'b1;
        sel_port  <= pick;
        sel_slot  <= report_in_slot[pick];
        rr_next   <= pick == 3'(NUM_PORTS - 1) ? 3'd0 : pick + 3'd1;
      end
      fetch_second <= take;
      if (take) begin
        loading    <= 1'b1;
        load_index <= free_index;
        job[free_index].valid       <= 1'b1;
        job[free_index].head_loaded <= 1'b0;
        job[free_index].path_loaded <= 1'b0;
        job[free_index].port        <= sel_port;
        job[free_index].key_step    <= 2'd0;
        job[free_index].hashed      <= 1'b0;
        job[free_index].fp_done     <= 1'b0;
        fetch_index <= free_index;
        if (job[!free_index].valid) oldest <= !free_index;
        else                        oldest <= free_index;
      end
      if (loading && block_valid) begin
        if (block_index == 4'd0) begin
          job[load_index].head        <= block;
          job[load_index].head_loaded <= 1'b1;
        end
        if (block_index == 4'd5) job[load_index].path_loaded <= 1'b1;
        if (block_index == 4'd8) job[load_index].src_mac <= block[63:16];
        if (block_index == 4'd9) begin
          job[load_index].src_udp <= block[63:48];
          job[load_index].src_ip  <= block[31:0];
        end
      end
      if (release_now) begin
        sel_valid <= 1'b0;
        loading   <= 1'b0;
      end
      fetch_third <= fetch_second;
      if (fetch_second) begin
        job[fetch_index].k0       <= key_q;
        job[fetch_index].key_step <= 2'd1;
      end
      if (fetch_third) begin
        job[fetch_index].k1       <= key_q;
        job[fetch_index].key_step <= 2'd2;
      end

      // fingerprint
      if (fp_start) begin
        fp_busy <= 1'b1;
        fp_job  <= fp_candidate;
      end else if (fp_busy && fp_step == 4'(FP_CHUNKS)) begin
        fp_busy             <= 1'b0;
        job[fp_job].fp      <= fp_next;
        job[fp_job].fp_done <= 1'b1;
      end

      // cores
      core_start_last <= core_start;
      for (int c = 0; c < 2; c++) begin
        if (core_done[c]) begin
          job[c].hashed <= 1'b1;
          job[c].tag_ok <= core_tag[c] == core_block[c];
        end
      end

      case (ack_state)
        A_IDLE: if (ack_launch) begin
          ack_state <= A_LAUNCH;
          ack_tagid <= ack_pick_q;
        end
        A_LAUNCH: ack_state <= A_HASH;
        A_HASH: if (ack_done) begin
          ack_state    <= A_IDLE;
          result_valid <= 1'b1;
        end
        default: ack_state <= A_IDLE;
      endcase

      // acknowledgement out
      if (ack_valid && ack_ready) ack_valid <= 1'b0;
      if (hold_load) begin
        ack_valid   <= 1'b1;
        ack_port    <= hold_ctx.port;
        ack_mac     <= hold_ctx.mac;
        ack_ip      <= hold_ctx.ip;
        ack_udp     <= hold_ctx.udp;
        for (int b = 0; b < 8; b++) begin
          ack_payload[127 - 8*b -: 8] <= ack_msg[8*b +: 8];
          ack_payload[63 - 8*b -: 8]  <= ack_tag[8*b +: 8];
        end
        result_valid          <= 1'b0;
        tag_used[ack_tagid]    <= 1'b0;
      end

      // results from the record manager
      if (result_take) begin
        event_applied <= report_result.status == ST_APPLIED;
        event_refused <= report_result.status != ST_APPLIED && report_result.status != ST_REPEAT;
      end

      // check stage
      if (settle_count != 2'd0) settle_count <= settle_count - 2'd1;
      if (issue_taken) settle_count <= 2'd3;
      free_take <= issue_taken;
      if (report_op_valid && report_op_ready) report_op_valid <= 1'b0;

      case (check_state)
        S_IDLE:   if (can_check) report_op.cid[135:72] <= check_data;
        S_WAIT:   report_op.cid[71:8] <= check_data;
        S_EVAL:   {report_op.cid[7:0], report_op.sibling[135:80]} <= check_data;
        S_PREP:   report_op.sibling[79:16] <= check_data;
        S_DECIDE: report_op.sibling[15:0] <= check_data[63:48];
        default:  ;
      endcase

      case (check_state)
        S_IDLE: if (can_check) begin
          check_state <= S_WAIT;
          check_job   <= oldest;
        end
        S_WAIT: begin
          check_state <= S_EVAL;
          seq_behind  <= seq_q - cur_seq;
          taken_reg   <= seq_word[3:0];
          full_reg    <= full_q;
          status_reg  <= status_q;
          bad_reg     <= cur_bad;
        end
        S_EVAL: begin
          check_state <= S_PREP;
          apply_reg   <= !bad_reg && seq_behind == 32'h0;
          repeat_reg  <= !bad_reg && in_window && status_reg != IN_FLIGHT;
          wait_reg    <= !bad_reg && in_window && status_reg == IN_FLIGHT;
          no_record_reg <= cur_type == 8'd1 && !free_valid;
          alloc_tag     <= tag_free;
        end
        // A repeat of a report still being decided is checked again until its result is
        // stored, rather than dropped, because the reference model counts a report as
        // decided as soon as the record manager captures it, a few cycles before the result.
        S_PREP: if (wait_reg) begin
          check_state <= S_IDLE;
        end else begin
          check_state <= S_DECIDE;
          accept_reg  <= apply_reg || repeat_reg;
          local_reg   <= repeat_reg || (apply_reg && no_record_reg);
          issue_reg   <= apply_reg && !no_record_reg;
          drop_reg    <= !apply_reg && !repeat_reg;
        end
        S_DECIDE: begin
          check_state           <= S_IDLE;
          job[check_job].valid  <= 1'b0;
          oldest                <= !check_job;
          if (drop_reg) begin
            drop_bad_valid <= bad_reg;
            drop_gap_valid <= !bad_reg;
          end
          if (accept) tag_used[alloc_tag] <= 1'b1;
          if (local_done) begin
            event_repeated       <= cur_repeat;
            event_refused        <= !cur_repeat;
          end
          if (issue_reg) begin
            report_op_valid   <= 1'b1;
            report_op.tagid   <= alloc_tag;
            report_op.slot    <= cur_slot;
            report_op.fp      <= job[check_job].fp;
            report_op.ptr     <= free_ptr;
            case (cur_type)
              8'd1:    report_op.kind <= OP_ISSUE_NEW;
              8'd2:    report_op.kind <= OP_SIBLING_FIND;
              8'd3:    report_op.kind <= OP_RETIRE_FIND;
              default: report_op.kind <= OP_ACTIVE_PATH;
            endcase
          end
        end
        default: check_state <= S_IDLE;
      endcase

      // host access to the sequence RAM
      if (seq_rd_start) seq_host_pending <= 1'b1;
      if (seq_host_read && !clearing) begin
        seq_host_pending <= 1'b0;
        seq_rd_done      <= 1'b1;
      end

      // commit
      case (commit_state)
        K_IDLE:   if (commit_valid && commit_ready_now) commit_state <= K_FIRST;
        K_FIRST:  commit_state <= K_SECOND;
        K_SECOND: commit_state <= K_DONE;
        default:  commit_state <= K_IDLE;
      endcase
    end
  end

  assign seq_rd_data = seq_q;

  // The fingerprint window never reaches key bits past 206, and the acknowledgement core's
  // busy flag is implied by its state.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{fp_key[48:0], ack_busy, ack_select, local_status[7:3]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
