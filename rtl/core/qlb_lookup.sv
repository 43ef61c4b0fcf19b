// Lookup arbiter and join.
// One operation is granted a cycle: follow-ups first, then the six parsers, the
// report unit and the scanner in round robin. Every grant goes to the CID table
// and to a join FIFO, and to a decryptor when its DCID is 17 bytes long. The join
// pairs the table and decryptor results with their grant, in grant order. The
// table is reached over a credit link, and the decryptors and the record
// manager's follow-up places are counted here, so no ready crosses into the pick.
module qlb_lookup
  import qlb_pkg::*;
#(
  parameter int JOIN_DEPTH     = 16,
  parameter int TABLE_CREDITS  = 4,
  parameter int FOLLOWUP_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst,

  // parsers, each descriptor with its needs_decryption decode
  input  logic [NUM_PORTS-1:0] desc_valid,
  output logic [NUM_PORTS-1:0] desc_ready,
  input  desc_t                desc [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] desc_needs_aes,

  // report unit, each operation with its emits_followup decode
  input  logic               report_op_valid,
  output logic               report_op_ready,
  input  report_op_t         report_op,
  input  logic               report_op_followup,

  // record manager follow-ups, and the places of its follow-up queue coming back
  input  logic               followup_valid,
  output logic               followup_ready,
  input  followup_t          followup,
  input  logic               followup_return,

  // aging scanner
  input  logic               scan_valid,
  output logic               scan_ready,
  input  loc_t               scan_loc,

  // CID table
  input  logic               table_up,
  input  logic               table_credit,
  output logic               table_req_valid,
  output table_req_t         table_req,
  input  logic               table_resp_valid,
  input  table_resp_t        table_resp,

  // decryptors
  output logic               aes_req_valid,
  output logic [2:0]         aes_req_codepoint,
  output logic [127:0]       aes_req_ct,
  input  logic               aes_resp_valid,
  input  aes_resp_t          aes_resp,

  // joined results
  output logic               joined_valid,
  input  logic               joined_ready,
  output joined_t            joined,

  // observation
  output logic               obs_grant_valid,
  output grant_t             obs_grant
);
  localparam int NUM_REQ = NUM_PORTS + 2;   // parsers, report unit, scanner
  localparam int REPORT  = NUM_PORTS;
  localparam int SCANNER = NUM_PORTS + 1;
  localparam int CW      = $clog2(JOIN_DEPTH + 1);
  localparam int TW      = $clog2(TABLE_CREDITS + 1);
  localparam int FW      = $clog2(FOLLOWUP_DEPTH + 1);

  // join occupancy
  logic [CW-1:0] in_flight;
  logic          grant_fire;
  logic          join_pop;
  logic          room;
  logic          grant_valid_q;

  assign room = (in_flight + CW'(grant_valid_q)) < CW'(JOIN_DEPTH);

  // flags of the credit, engine and place counts below, registered
  logic table_up_q;
  logic credit_free;
  logic engine_free;
  logic place_free;

  // request conditions; a follow-up masks them all, so the pick is zero then
  logic [NUM_REQ-1:0] request;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      request[p] = !followup_valid && desc_valid[p] && (!desc_needs_aes[p] || engine_free);
    request[REPORT]  = !followup_valid && report_op_valid && (!report_op_followup || place_free);
    request[SCANNER] = !followup_valid && scan_valid && place_free;
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // decodes carried on the links against the words beside them
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++)
      if (!rst && desc_valid[p] && desc_needs_aes[p] != needs_decryption(desc[p]))
        $error("%m: port %0d descriptor needs_aes %b, class %0d and DCID length %0d",
               p, desc_needs_aes[p], desc[p].cls, desc[p].dcid_len);
    if (!rst && report_op_valid && report_op_followup != emits_followup(report_op.kind))
      $error("%m: report operation follow-up flag %b with kind %0d", report_op_followup, report_op.kind);
  end
  // synthesis translate_on
`endif

  // round robin, from the requester after the last grant
  // ahead[i][j] is set when requester j comes before requester i. The order
  // is kept in registers, so that a pick is a single AND-OR of the requests
  // and the grant select follows it directly.
  logic [NUM_REQ-1:0][NUM_REQ-1:0] ahead;
  logic [NUM_REQ-1:0]              pick;

  always_comb
    for (int i = 0; i < NUM_REQ; i++) pick[i] = request[i] && !(|(request & ahead[i]));

  function automatic logic [NUM_REQ-1:0] span(input int low, input int high);
    for (int k = 0; k < NUM_REQ; k++) span[k] = k >= low && k <= high;
  endfunction

  // The pick is registered before it reaches the table, the decryptors and the
  // join.
  logic accept;
  logic take_followup;
  logic pick_fire;
  logic aes_take;
  logic place_take;

  assign accept        = table_up_q && credit_free && room && !rst;
  assign take_followup = accept && followup_valid;
  assign pick_fire     = accept && (followup_valid || (|request));
  assign aes_take      = accept && |(pick[NUM_PORTS-1:0] & desc_needs_aes);
  assign place_take    = accept &&
                         ((pick[REPORT] && report_op_followup) || pick[SCANNER]);

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) desc_ready[p] = accept && pick[p];
    report_op_ready = accept && pick[REPORT];
    scan_ready      = accept && pick[SCANNER];
    followup_ready  = take_followup;
  end

  // After a grant to g the order starts at g + 1, so a lower j stays ahead of
  // i unless g lies in [j, i - 1], and a higher j moves ahead only if g lies
  // in [i, j - 1].
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < NUM_REQ; i++)
        for (int j = 0; j < NUM_REQ; j++) ahead[i][j] <= j < i;
    end else if (pick_fire && !followup_valid) begin
      for (int i = 0; i < NUM_REQ; i++)
        for (int j = 0; j < NUM_REQ; j++)
          ahead[i][j] <= j < i ? !(|(pick & span(j, i - 1))) : |(pick & span(i, j - 1));
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // The round robin as a thermometer of the requesters after the last grant,
  // kept beside the order registers and compared with their pick
  logic [NUM_REQ-1:0] after_last, thermometer_pick;

  always_comb begin
    logic [NUM_REQ-1:0] later;
    logic               any_later;
    later     = request & after_last;
    any_later = |later;
    for (int i = 0; i < NUM_REQ; i++)
      thermometer_pick[i] = request[i] && (after_last[i] ? !(|(later & NUM_REQ'((1 << i) - 1)))
                                                         : !any_later && !(|(request & NUM_REQ'((1 << i) - 1))));
  end

  always_ff @(posedge clk) begin
    if (rst) after_last <= '0;
    else if (pick_fire && !followup_valid)
      for (int i = 0; i < NUM_REQ; i++) after_last[i] <= |(pick & NUM_REQ'((1 << i) - 1));
    if (!rst && pick != thermometer_pick)
      $error("%m: pick %b from the order registers, %b from the last grant", pick, thermometer_pick);
  end
  // synthesis translate_on
`endif

  // Each count below takes a pick into account a cycle late, from a
  // register, so that no pick feeds back into the count. Two flags say
  // whether one or two are left before that pick, and the registered pick
  // chooses between them. The engine and place flags that the requests read
  // are registered after that choice, taken with the pick of this cycle, so
  // a request starts at one flip-flop.

  // table credits
  logic [TW-1:0] table_credits, table_credits_next;
  logic          credit_one, credit_two;

  assign table_credits_next = table_credits - TW'(grant_valid_q) + TW'(table_credit);
  assign credit_free        = grant_valid_q ? credit_two : credit_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_up_q    <= 1'b0;
      table_credits <= TW'(TABLE_CREDITS);
      credit_one    <= 1'b1;
      credit_two    <= 1'b1;
    end else begin
      table_up_q    <= table_up;
      table_credits <= table_credits_next;
      credit_one    <= table_credits_next >= TW'(1);
      credit_two    <= table_credits_next >= TW'(2);
    end
  end

  // decryptor reservations
  // An engine takes a new block every ten cycles, and every request reaches
  // the bank a fixed time after its pick, so a reservation covers the nine
  // cycles after its pick, eight of them after the grant that sets it. With
  // at most three decryption picks in any ten cycles the bank always has a
  // free engine, whatever fixed delay the wiring adds, although it may start
  // another engine than the one reserved here.
  logic [AES_ENGINES-1:0][3:0] reserved;
  logic [AES_ENGINES-1:0]      reserve_busy, reserve_set;
  logic [1:0]                  engines_left;

  always_comb begin
    logic found;
    found        = 1'b0;
    engines_left = '0;
    for (int e = 0; e < AES_ENGINES; e++) begin
      reserve_busy[e] = reserved[e] != '0;
      reserve_set[e]  = aes_req_valid && !reserve_busy[e] && !found;
      found           = found || !reserve_busy[e];
      engines_left    = engines_left + 2'(!reserve_set[e] && reserved[e] <= 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved    <= '0;
      engine_free <= 1'b1;
    end else begin
      for (int e = 0; e < AES_ENGINES; e++) begin
        if (reserve_set[e])       reserved[e] <= 4'd8;
        else if (reserve_busy[e]) reserved[e] <= reserved[e] - 1'b1;
      end
      engine_free <= engines_left >= (aes_take ? 2'd2 : 2'd1);
    end
  end

  // follow-up places
  // A find pass or a scanner entry takes a place at its pick, and the record
  // manager returns it when the follow-up leaves its queue or the operation
  // ends without one.
  logic [FW-1:0] places, places_next;
  logic          place_grant;

  assign places_next = places - FW'(place_grant) + FW'(followup_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      places      <= FW'(FOLLOWUP_DEPTH);
      place_grant <= 1'b0;
      place_free  <= 1'b1;
    end else begin
      places      <= places_next;
      place_grant <= place_take;
      place_free  <= places_next >= (place_take ? FW'(2) : FW'(1));
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // The flags chosen a cycle late by the registered pick, as the counts
  // give them, against the registered flags
  logic engine_one, engine_two, place_one, place_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_one <= 1'b1;
      engine_two <= 1'b1;
      place_one  <= 1'b1;
      place_two  <= 1'b1;
    end else begin
      engine_one <= engines_left >= 2'd1;
      engine_two <= engines_left >= 2'd2;
      place_one  <= places_next >= FW'(1);
      place_two  <= places_next >= FW'(2);
    end
    if (!rst && engine_free != (aes_req_valid ? engine_two : engine_one))
      $error("%m: engine flag %b where the reservations give %b", engine_free,
             aes_req_valid ? engine_two : engine_one);
    if (!rst && place_free != (place_grant ? place_two : place_one))
      $error("%m: place flag %b where the place count gives %b", place_free,
             place_grant ? place_two : place_one);
  end

  always_ff @(posedge clk) begin
    if (!rst && followup_return && !place_grant && places == FW'(FOLLOWUP_DEPTH))
      $error("%m: follow-up place returned beyond %0d", FOLLOWUP_DEPTH);
    if (!rst && place_take && !place_free)
      $error("%m: follow-up place taken with none left");
    if (!rst && table_credit && !grant_valid_q && table_credits == TW'(TABLE_CREDITS))
      $error("%m: table credit returned beyond %0d", TABLE_CREDITS);
  end
  // synthesis translate_on
`endif

  // grant word
  grant_t next_grant;
  grant_t grant;

  // one-hot AND-OR selection, to keep the pick out of a priority chain
  always_comb begin
    logic [NUM_PORTS-1:0] take_desc;
    logic         take_report, take_scan;
    logic [127:0] report_key;
    grant_desc_t  chosen;
    logic [135:0] chosen_key;
    logic [4:0]   chosen_len;
    logic [63:0]  chosen_fp;
    logic         chosen_aes;
    take_desc   = pick[NUM_PORTS-1:0];
    take_report = pick[REPORT];
    take_scan   = pick[SCANNER];
    chosen      = '0;
    chosen_key  = '0;
    chosen_len  = '0;
    chosen_fp   = '0;
    chosen_aes  = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      chosen     = chosen | ({desc[p].port, desc[p].handle, desc[p].length, desc[p].cls,
                              desc[p].reason, desc[p].dst_mac} & {$bits(grant_desc_t){take_desc[p]}});
      chosen_key = chosen_key | (desc[p].dcid & {136{take_desc[p]}});
      chosen_len = chosen_len | (desc[p].dcid_len & {5{take_desc[p]}});
      chosen_fp  = chosen_fp | (desc[p].fp & {64{take_desc[p]}});
      chosen_aes = chosen_aes | (desc_needs_aes[p] && take_desc[p]);
    end
    report_key = report_op.kind == OP_SIBLING_FIND ? report_op.sibling[127:0] : report_op.cid[127:0];

    next_grant          = '0;
    next_grant.desc     = chosen;
    next_grant.need_aes = chosen_aes;
    next_grant.rpt      = ({report_op.tagid, report_op.slot, report_op.ptr} & {$bits(grant_rpt_t){take_report}})
                        | ({followup.tagid, followup.slot, followup.ptr} & {$bits(grant_rpt_t){followup_valid}});
    next_grant.key      = chosen_key | {8'h00, report_key & {128{take_report}}}
                        | {8'h00, followup.cid & {128{followup_valid}}};
    next_grant.dcid_len = chosen_len;
    next_grant.cid      = (report_op.cid[127:0] & {128{take_report}}) | (followup.cid & {128{followup_valid}});
    next_grant.fp       = chosen_fp | (report_op.fp & {64{take_report}});
    next_grant.loc      = (scan_loc & {$bits(loc_t){take_scan}}) | (followup.loc & {$bits(loc_t){followup_valid}});
    next_grant.expected = followup.expected & {$bits(entry_t){followup_valid}};
    if (followup_valid) begin
      next_grant.src  = SRC_FOLLOWUP;
      next_grant.kind = followup.kind;
    end else if (take_report) begin
      next_grant.src  = SRC_REPORT;
      next_grant.kind = report_op.kind;
    end else if (take_scan) begin
      next_grant.src  = SRC_SCANNER;
      next_grant.kind = OP_SCAN;
    end else begin
      next_grant.src  = SRC_PARSER;
      next_grant.kind = OP_FRAME;
    end
  end

  // The table operation is decoded before the grant register, so that the
  // table request is register bits only. Each source's operation comes from
  // its own word and is selected by the pick like the grant fields. TOP_READ
  // is all ones, so the select works on inverted codes, in which a scanner
  // entry, a frame without a decryption and an empty grant are all zero.
  table_op_e next_op, table_op;

  function automatic table_op_e table_op_of(input op_kind_e kind, input logic need_aes);
    case (kind)
      OP_FRAME:                          return need_aes ? TOP_LOOKUP : TOP_READ;
      OP_ISSUE_NEW, OP_SIBLING_ADD:      return TOP_INSERT;
      OP_SIBLING_FIND, OP_RETIRE_FIND,
      OP_ACTIVE_PATH:                    return TOP_LOOKUP;
      OP_RETIRE_DEL, OP_SCAN_DEL:        return TOP_DELETE_IF;
      default:                           return TOP_READ;
    endcase
  endfunction

  always_comb begin
    logic [1:0] inverted;
    inverted = (~table_op_of(followup.kind, 1'b0) & {2{followup_valid}})
             | (~table_op_of(report_op.kind, 1'b0) & {2{pick[REPORT]}});
    for (int p = 0; p < NUM_PORTS; p++)
      inverted = inverted | (~table_op_of(OP_FRAME, desc_needs_aes[p]) & {2{pick[p]}});
    next_op = table_op_e'(~inverted);
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && next_op != table_op_of(next_grant.kind, next_grant.need_aes))
      $error("%m: table operation %0d selected, %0d decoded from the grant", next_op,
             table_op_of(next_grant.kind, next_grant.need_aes));
  // synthesis translate_on
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
      aes_req_valid <= 1'b0;
    end else begin
      grant_valid_q <= pick_fire;
      aes_req_valid <= aes_take;
    end
    grant    <= next_grant;
    table_op <= next_op;
  end

  assign grant_fire = grant_valid_q;

  // table request
  // Only lookups and inserts read the key, so it goes to the table as granted.
  always_comb begin
    table_req          = '0;
    table_req.op       = table_op;
    table_req.key      = grant.key[127:0];
    table_req.loc      = grant.loc;
    table_req.expected = grant.expected;
    table_req.ptr      = grant.rpt.ptr;
  end

  assign table_req_valid   = grant_fire;
  assign aes_req_codepoint = grant.key[135:133];
  assign aes_req_ct        = grant.key[127:0];

  assign obs_grant_valid = grant_fire;
  assign obs_grant       = grant;

  // join FIFO of grants; table results trail their grant in order, and so do
  // decryptor results, which belong to the oldest grant still waiting for one
  localparam int AW = $clog2(JOIN_DEPTH);

  // grant fields read once the route stage takes the operation
  typedef struct packed {
    op_kind_e      kind;
    grant_desc_t   desc;
    grant_rpt_t    rpt;
    logic [127:0]  cid;
    logic [63:0]   fp;
    loc_t          loc;
  } held_t;

  logic [140:0]          dcid_mem  [JOIN_DEPTH];
  held_t                 grant_mem [JOIN_DEPTH];
  table_resp_t           table_mem [JOIN_DEPTH];
  aes_sid_t              aes_mem   [JOIN_DEPTH];
  logic [AW-1:0]         aes_owner [JOIN_DEPTH];
  logic [JOIN_DEPTH-1:0] table_done;
  logic [JOIN_DEPTH-1:0] aes_done;
  logic [JOIN_DEPTH-1:0] aes_wanted;
  logic [AW-1:0]         grant_wr, table_wr, rd, out;
  logic [AW-1:0]         owner_wr, owner_rd;
  logic [AW-1:0]         aes_slot;

  assign aes_slot = aes_owner[owner_rd];

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      dcid_mem[grant_wr]  <= {grant.key, grant.dcid_len};
      grant_mem[grant_wr] <= '{kind: grant.kind, desc: grant.desc, rpt: grant.rpt, cid: grant.cid,
                               fp: grant.fp, loc: grant.loc};
    end
    if (grant_fire && grant.need_aes) aes_owner[owner_wr] <= grant_wr;
    if (table_resp_valid) table_mem[table_wr] <= table_resp;
    if (aes_resp_valid) aes_mem[aes_slot] <= '{valid: aes_resp.valid, sid: aes_resp.pt[127:32],
                                                sid_len: aes_resp.sid_len};
  end

  // An entry moves to the joined register at rd and stays counted in
  // in_flight until the route stage takes it, so its LUT RAM words at out
  // still hold it while it waits.
  logic head_ready;
  logic joined_take;

  assign head_ready  = in_flight != CW'(joined_valid) && table_done[rd] && (aes_done[rd] || !aes_wanted[rd]);
  assign join_pop    = head_ready && (!joined_valid || joined_ready);
  assign joined_take = joined_valid && joined_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_wr     <= '0;
      table_wr     <= '0;
      rd           <= '0;
      out          <= '0;
      owner_wr     <= '0;
      owner_rd     <= '0;
      in_flight    <= '0;
      table_done   <= '0;
      aes_done     <= '0;
      aes_wanted   <= '0;
      joined_valid <= 1'b0;
    end else begin
      if (grant_fire) begin
        grant_wr             <= grant_wr + 1'b1;
        aes_wanted[grant_wr] <= grant.need_aes;
        table_done[grant_wr] <= 1'b0;
        aes_done[grant_wr]   <= 1'b0;
        if (grant.need_aes) owner_wr <= owner_wr + 1'b1;
      end
      if (table_resp_valid) begin
        table_done[table_wr] <= 1'b1;
        table_wr             <= table_wr + 1'b1;
      end
      if (aes_resp_valid) begin
        aes_done[aes_slot] <= 1'b1;
        owner_rd           <= owner_rd + 1'b1;
      end
      in_flight <= in_flight + CW'(grant_fire) - CW'(joined_take);
      if (join_pop) begin
        rd  <= rd + 1'b1;
        out <= rd;
      end
      if (join_pop) joined_valid <= 1'b1;
      else if (joined_ready) joined_valid <= 1'b0;
    end
  end

  // Only the DCID and its length sit in a register, because the route stage
  // hashes them in the cycle that it takes the operation. Without a
  // decryption the route stage reads no server ID byte once the valid flag
  // and the length are zero, so only those two are cleared.
  logic [140:0] joined_dcid;

  always_ff @(posedge clk) begin
    if (join_pop) joined_dcid <= dcid_mem[rd];
  end

  always_comb begin
    joined.g         = '{kind: grant_mem[out].kind, desc: grant_mem[out].desc, rpt: grant_mem[out].rpt,
                         key: joined_dcid[140:5], dcid_len: joined_dcid[4:0], cid: grant_mem[out].cid,
                         fp: grant_mem[out].fp, loc: grant_mem[out].loc};
    joined.t         = table_mem[out];
    joined.a.sid     = aes_mem[out].sid;
    joined.a.valid   = aes_wanted[out] && aes_mem[out].valid;
    joined.a.sid_len = aes_wanted[out] ? aes_mem[out].sid_len : '0;
  end
endmodule
