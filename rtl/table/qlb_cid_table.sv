// Storage for testbenches: gen_bank[b].u_bank.mem[bucket], way w of a bucket in bits [36w+35:36w]
//
// The table reads the key's bucket in all eight banks, merges in the writes
// still in flight, decides the operation and writes the changed ways back from
// a register in the cycle after the decision. A write is kept as one entry
// value a bank and an enable for each half way, and the merges take it from
// there. Requests arrive over a credit link into a four-entry buffer. A
// request leaves the buffer (issue), is registered (s0), takes the EBR data
// (fetch), compares its tag (s1), decides (s2) and forms its response (s3,
// s4), so LATENCY from the link transfer into an empty buffer is 8. A request
// that shares a bucket with the insert or delete just issued waits one cycle
// in a holding register, so no decision ever needs the one made in the cycle
// before it. Past the buffer a request keeps only the fields its operation
// reads, and past s1 the buckets keep no tags.
module qlb_cid_table
  import qlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        up,
  input  logic        req_valid,
  input  table_req_t  req,
  output logic        req_credit,
  output logic        resp_valid,
  output table_resp_t resp
);
  localparam int LATENCY = 8;
  localparam int ENTRIES = NUM_BANKS * NUM_WAYS;

  typedef logic [NUM_BANKS-1:0][9:0] addr_set_t;
  typedef entry_t [ENTRIES-1:0] view_t;

  // request past the buffer, tag and pointer taken from expected for a delete
  typedef struct packed {
    table_op_e        op;
    logic [TAG_W-1:0] tag;
    logic [PTR_W-1:0] ptr;
    logic             valid;
    logic             aliased;
    logic [2:0]       bank;
    logic [1:0]       way;
  } stage_req_t;

  // entry without its tag
  typedef struct packed {
    logic             valid;
    logic             aliased;
    logic [PTR_W-1:0] ptr;
  } untagged_t;

  function automatic stage_req_t narrow(input table_req_t full);
    stage_req_t part;
    part.op      = full.op;
    part.tag     = full.op == TOP_DELETE_IF ? full.expected.tag : tag_of(full.key);
    part.ptr     = full.op == TOP_DELETE_IF ? full.expected.ptr : full.ptr;
    part.valid   = full.expected.valid;
    part.aliased = full.expected.aliased;
    part.bank    = full.loc.bank;
    part.way     = full.loc.way;
    return part;
  endfunction

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int k = 0; k < ENTRIES; k++)
      if (onehot[k]) index = index | 5'(k);
    return index;
  endfunction

  // Each bit is cleared by an OR of the bits below it rather than by an
  // increment, which yosys maps to a carry chain across the table's logic.
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] one;
    for (int k = 0; k < ENTRIES; k++) one[k] = bits[k] && !(|(bits & ((ENTRIES'(1) << k) - 1'b1)));
    return one;
  endfunction

  function automatic logic [NUM_BANKS-1:0] lowest_bank(input logic [NUM_BANKS-1:0] bits);
    logic [NUM_BANKS-1:0] one;
    for (int k = 0; k < NUM_BANKS; k++) one[k] = bits[k] && !(|(bits & NUM_BANKS'((1 << k) - 1)));
    return one;
  endfunction

  function automatic logic two_of_four(input logic [3:0] bits);
    return (bits[0] || bits[1]) && (bits[2] || bits[3]) || (bits[0] && bits[1]) || (bits[2] && bits[3]);
  endfunction

  // two or more bits set, as a tree rather than a carry chain
  function automatic logic several(input logic [ENTRIES-1:0] bits);
    logic [7:0] any, many;
    logic [1:0] any_half, many_half;
    for (int g = 0; g < 8; g++) begin
      any[g]  = |bits[4*g +: 4];
      many[g] = two_of_four(bits[4*g +: 4]);
    end
    for (int h = 0; h < 2; h++) begin
      any_half[h]  = |any[4*h +: 4];
      many_half[h] = |many[4*h +: 4] || two_of_four(any[4*h +: 4]);
    end
    return |many_half || &any_half;
  endfunction

  // clearing sweep
  logic       sweeping;
  logic [9:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
      up         <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) begin
        sweeping <= 1'b0;
        up       <= 1'b1;
      end
    end
  end

  // request buffer
  logic       buffer_valid;
  table_req_t buffer_req;
  logic       take, held, issue, conflict, conflict_req, conflict_held, writer0;
  stage_req_t held_req, next;
  addr_set_t  req_addr, held_addr, next_addr;
  logic       v0;
  stage_req_t r0;
  addr_set_t  addr0;

  qlb_link_in #(.W($bits(table_req_t)), .DEPTH(4)) u_buffer (
    .clk         (clk),
    .rst         (rst),
    .link_valid  (req_valid),
    .link_data   (req),
    .link_credit (req_credit),
    .out_valid   (buffer_valid),
    .out_ready   (take),
    .out_data    (buffer_req)
  );

  // issue
  //
  // A request that meets a writer in s0 on the same bucket of any bank waits
  // in the holding register and leaves it in the next cycle, behind a bubble.
  // While one is held, the buffer head moves into the register only in the
  // cycle the held one leaves, and then waits there a cycle itself.
  assign take      = buffer_valid && up && !(held && conflict_held && writer0);
  assign next      = held ? held_req : narrow(buffer_req);
  assign next_addr = held ? held_addr : req_addr;

  // The held request keeps its bucket addresses, so that both compares run
  // side by side and only their results pass the holding mux.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      req_addr[b] = (buffer_req.op == TOP_LOOKUP || buffer_req.op == TOP_INSERT) ? bucket_of(buffer_req.key, b)
                                                                                  : buffer_req.loc.bucket;
    conflict_req  = 1'b0;
    conflict_held = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (req_addr[b] == addr0[b])  conflict_req  = 1'b1;
      if (held_addr[b] == addr0[b]) conflict_held = 1'b1;
    end
    conflict = (held ? conflict_held : conflict_req) && writer0;
  end

  assign issue = (held || take) && !conflict;

  always_ff @(posedge clk) begin
    if (rst) held <= 1'b0;
    else     held <= (held && !issue) || (take && (held || !issue));
    if (!held || take) begin
      held_req  <= narrow(buffer_req);
      held_addr <= req_addr;
    end
  end

  // s0: request register
  always_ff @(posedge clk) begin
    if (rst) begin
      v0      <= 1'b0;
      writer0 <= 1'b0;
    end else begin
      v0      <= issue;
      writer0 <= issue && (next.op == TOP_INSERT || next.op == TOP_DELETE_IF);
    end
    r0    <= next;
    addr0 <= next_addr;
  end

  // stage registers after s0
  //
  // A write is kept per bank as its entry value and an enable for each half
  // way, where enable 2k+1 is entry k's upper 18 bits.
  localparam int HALVES = 2 * NUM_WAYS;

  typedef logic [NUM_BANKS*HALVES-1:0]      write_set_t;
  typedef entry_t [NUM_BANKS-1:0]           value_set_t;

  logic                         v1, v2, v3, v4;
  stage_req_t                   r1;
  addr_set_t                    addr1, addr2, addr3;
  logic [TAG_W-1:0]             tag2;
  logic [PTR_W-1:0]             ptr2;
  logic                         is_lookup2, is_insert2, is_delete2, is_read2;
  logic [ENTRIES-1:0]           loc_onehot1, loc_onehot2, delete_sel1;
  logic [NUM_BANKS-1:0]         fwd_now1;
  view_t                        read_view;
  untagged_t [ENTRIES-1:0]      stored2;
  write_set_t                   decided_write, written_write, old_write;
  value_set_t                   decided_value, written_value, old_value;
  logic [ENTRIES-1:0]           stored_tag, stored_same;
  logic [TAG_W-1:0]             loc_tag;
  logic [NUM_BANKS-1:0][2:0]    stored_used;

  // banks
  logic [NUM_BANKS-1:0][143:0]  bank_rd;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    qlb_table_bank u_bank (
      .clk     (clk),
      .rd_addr (addr0[b]),
      .rd_data (bank_rd[b]),
      .wr_en   (sweeping ? '1 : (v3 ? written_write[HALVES*b +: HALVES] : '0)),
      .wr_addr (sweeping ? sweep_addr : addr3[b]),
      .wr_data ({NUM_WAYS{written_value[b]}})
    );
  end

  assign read_view = view_t'(bank_rd);

  // fetch: EBR data, merged with the write that met the read and the decision
  // not yet written. Nothing else follows the EBR output in this cycle,
  // because its clock-to-out is 4.3 ns.
  logic                 vf;
  stage_req_t           rf;
  addr_set_t            addrf;
  logic [NUM_BANKS-1:0] fwd_fetch, fwd_late;
  view_t                fetched;

  always_ff @(posedge clk) begin
    if (rst) vf <= 1'b0;
    else     vf <= v0;
    rf    <= r0;
    addrf <= addr0;
    for (int b = 0; b < NUM_BANKS; b++)
      fwd_fetch[b] <= v2 && addr0[b] == addr2[b];
    for (int b = 0; b < NUM_BANKS; b++)
      fwd_late[b] <= v3 && addr0[b] == addr3[b];
  end

  // the newest write of each half way, or the EBR data
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_fetch
    for (genvar h = 0; h < HALVES; h++) begin : gen_half
      always_ff @(posedge clk)
        fetched[b*NUM_WAYS+h/2][18*(h%2) +: 18] <=
            fwd_fetch[b] && written_write[HALVES*b+h] ? written_value[b][18*(h%2) +: 18]
          : fwd_late[b] && old_write[HALVES*b+h]      ? old_value[b][18*(h%2) +: 18]
          : read_view[b*NUM_WAYS+h/2][18*(h%2) +: 18];
    end
  end

  // s1: merge the next write, compare against the merged buckets
  always_ff @(posedge clk) begin
    if (rst) v1 <= 1'b0;
    else     v1 <= vf;
    r1    <= rf;
    addr1 <= addrf;
    for (int b = 0; b < NUM_BANKS; b++)
      fwd_now1[b] <= v2 && addrf[b] == addr2[b];
  end

  // A read or delete carries on the tag at its location, which it reports,
  // and the other operations their own tag.
  always_ff @(posedge clk) begin
    if (rst) v2 <= 1'b0;
    else     v2 <= v1;
    addr2       <= addr1;
    tag2        <= (r1.op == TOP_DELETE_IF || r1.op == TOP_READ) ? loc_tag : r1.tag;
    ptr2        <= r1.ptr;
    is_lookup2  <= r1.op == TOP_LOOKUP;
    is_insert2  <= v1 && r1.op == TOP_INSERT;
    is_delete2  <= r1.op == TOP_DELETE_IF;
    is_read2    <= r1.op == TOP_READ;
    loc_onehot2 <= loc_onehot1;
  end

  function automatic logic [2:0] count_valid(input untagged_t [ENTRIES-1:0] entries, input int bank);
    logic [2:0] count;
    count = '0;
    for (int w = 0; w < NUM_WAYS; w++) count = count + 3'(entries[bank*NUM_WAYS+w].valid);
    return count;
  endfunction

  // a delete compares the whole entry, and only at its location
  untagged_t [ENTRIES-1:0] merged;
  logic [ENTRIES-1:0]     fetched_tag, merged_tag, merged_same, lower_written, stored_lower;
  logic [NUM_BANKS-1:0]   written_tag, written_ptr;
  logic [TAG_W-1:0]       loc_fetched;
  logic [HALVES-1:0]      loc_write;
  logic [TAG_W-1:0]       loc_written;

  assign loc_onehot1 = ENTRIES'(1) << {r1.bank, r1.way};
  assign delete_sel1 = (v1 && r1.op == TOP_DELETE_IF && r1.valid) ? loc_onehot1 : '0;

  // The valid and alias bits sit in the upper half of a way. The pointers
  // are stored as fetched, and the report takes the write they missed in s2,
  // after the way is chosen, from old_value.
  for (genvar k = 0; k < ENTRIES; k++) begin : gen_merge
    logic upper;

    assign upper             = fwd_now1[k/NUM_WAYS] && written_write[2*k+1];
    assign lower_written[k]  = fwd_now1[k/NUM_WAYS] && written_write[2*k];
    assign merged[k].valid   = upper ? written_value[k/NUM_WAYS].valid   : fetched[k].valid;
    assign merged[k].aliased = upper ? written_value[k/NUM_WAYS].aliased : fetched[k].aliased;
    assign merged[k].ptr     = fetched[k].ptr;
  end

  // The tags are compared on the fetched buckets and on each bank's written
  // value, and the write chooses between the results. A write of the upper
  // half alone only sets the alias bit of an entry with the same tag, so the
  // lower half enable stands for the tag.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) fetched_tag[k] = fetched[k].tag == r1.tag;
    for (int b = 0; b < NUM_BANKS; b++) begin
      written_tag[b] = written_value[b].tag == r1.tag;
      written_ptr[b] = written_value[b].ptr == r1.ptr;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      merged_tag[k]  = lower_written[k] ? written_tag[k/NUM_WAYS] : fetched_tag[k];
      merged_same[k] = delete_sel1[k] && merged[k].valid && merged_tag[k]
                    && (lower_written[k] ? written_ptr[k/NUM_WAYS] : fetched[k].ptr == r1.ptr)
                    && merged[k].aliased == r1.aliased;
    end
  end

  // tag at the location, the lower half enable again standing for the tag
  always_comb begin
    loc_fetched = '0;
    for (int k = 0; k < ENTRIES; k++)
      if (loc_onehot1[k]) loc_fetched = loc_fetched | fetched[k].tag;
    loc_write   = written_write[HALVES*r1.bank +: HALVES];
    loc_written = written_value[r1.bank].tag;
    loc_tag     = fwd_now1[r1.bank] && loc_write[2*r1.way] ? loc_written : loc_fetched;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored2      <= '0;
      stored_used  <= '0;
      stored_tag   <= '0;
      stored_same  <= '0;
      stored_lower <= '0;
    end else if (v1) begin
      stored2      <= merged;
      stored_tag   <= merged_tag;
      stored_same  <= merged_same;
      stored_lower <= lower_written;
      for (int b = 0; b < NUM_BANKS; b++) stored_used[b] <= count_valid(merged, b);
    end
  end

  // s2: decide
  //
  // No operation on the same bucket decided in the cycle before, so the
  // buckets and compares stored in s1 are already up to date. An insert
  // writes one way, or the upper halves of the ways it aliases, and a delete
  // clears one way.
  logic [ENTRIES-1:0]   match, place, valid_bits, aliased_bits, way_sel, pick;
  logic [NUM_BANKS-1:0] fewest, bank_match, bank_sel;
  logic                 exists, delete_ok;
  untagged_t [NUM_BANKS-1:0] bank_entry;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      valid_bits[k]   = stored2[k].valid;
      aliased_bits[k] = stored2[k].aliased;
      match[k]        = stored2[k].valid && stored_tag[k];
    end
    for (int b = 0; b < NUM_BANKS; b++) bank_match[b] = |match[b*NUM_WAYS +: NUM_WAYS];
    exists    = |match;
    delete_ok = |stored_same;

    // bank with the fewest valid ways, lowest bank on a tie
    for (int b = 0; b < NUM_BANKS; b++) begin
      fewest[b] = 1'b1;
      for (int c = 0; c < NUM_BANKS; c++) begin
        if (c < b && stored_used[b] >= stored_used[c]) fewest[b] = 1'b0;
        if (c > b && stored_used[b] >  stored_used[c]) fewest[b] = 1'b0;
      end
    end

    // lowest free way of that bank; none when all eight buckets are full
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < NUM_WAYS; w++)
        place[b*NUM_WAYS+w] = is_insert2 && fewest[b] && !valid_bits[b*NUM_WAYS+w]
                            && &(valid_bits[b*NUM_WAYS +: NUM_WAYS] | (4'hf << w));

    // The value is kept per bank, gated by what may write the bank, so that
    // each bank's merges and EBRs take it from a register of their own.
    for (int k = 0; k < ENTRIES; k++) begin
      decided_write[2*k] = (place[k] && !exists) || (delete_ok && loc_onehot2[k]);
      decided_write[2*k+1] = (place[k] && !exists) || (delete_ok && loc_onehot2[k])
                                                 || (is_insert2 && match[k]);
    end
    for (int b = 0; b < NUM_BANKS; b++)
      decided_value[b] = (is_insert2 && (bank_match[b] || fewest[b])) ? {1'b1, bank_match[b], tag2, ptr2} : '0;

    // entry to report
    if (is_delete2 || is_read2)   pick = loc_onehot2;
    else if (is_insert2 && !exists) pick = place;
    else                          pick = lowest(match);
  end

  // The entry to report, the first match or the entry at the location, is
  // chosen within each bank here and between the banks in s3, so that only
  // one entry a bank leaves the bank's logic.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_report
    logic [NUM_WAYS-1:0] ways;

    assign ways = match[b*NUM_WAYS +: NUM_WAYS];
    assign way_sel[b*NUM_WAYS +: NUM_WAYS] = (is_delete2 || is_read2) ? loc_onehot2[b*NUM_WAYS +: NUM_WAYS]
                                                                      : {ways[3] && !(|ways[2:0]), ways[2] && !(|ways[1:0]),
                                                                         ways[1] && !ways[0], ways[0]};
    assign bank_sel[b] = |way_sel[b*NUM_WAYS +: NUM_WAYS];

    always_comb begin
      bank_entry[b] = '0;
      for (int w = 0; w < NUM_WAYS; w++)
        if (way_sel[b*NUM_WAYS+w]) bank_entry[b] = bank_entry[b] | stored2[b*NUM_WAYS+w];
      if (|(way_sel[b*NUM_WAYS +: NUM_WAYS] & stored_lower[b*NUM_WAYS +: NUM_WAYS]))
        bank_entry[b].ptr = old_value[b].ptr;
    end
  end

  // s3 registers; the written value holds zeros through the sweep, which writes them
  logic               is_lookup3, is_insert3, is_delete3;
  logic               exists3, delete_ok3, full3, several3, alias_hit3;
  logic [ENTRIES-1:0]   pick3;
  logic [NUM_BANKS-1:0] bank_first3;
  untagged_t [NUM_BANKS-1:0] bank_entry3;
  untagged_t            chosen3;
  logic [TAG_W-1:0]     tag3;
  logic [PTR_W-1:0]     ptr3;
  entry_t               entry3;

  always_ff @(posedge clk) begin
    if (rst) begin
      v3            <= 1'b0;
      written_write <= '0;
      written_value <= '0;
    end else begin
      v3 <= v2;
      if (v2) begin
        written_write <= decided_write;
        written_value <= decided_value;
      end
    end
    addr3       <= addr2;
    is_lookup3  <= is_lookup2;
    is_insert3  <= is_insert2;
    is_delete3  <= is_delete2;
    exists3     <= exists;
    several3    <= several(match);
    alias_hit3  <= |(match & aliased_bits);
    delete_ok3  <= delete_ok;
    full3       <= ~|place;
    pick3       <= pick;
    bank_entry3 <= bank_entry;
    bank_first3 <= lowest_bank(bank_sel);
    tag3        <= tag2;
    ptr3        <= ptr2;
  end

  // A delete that succeeds reports its expected entry, which is exactly the
  // entry found at its location.
  always_comb begin
    chosen3 = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      if (bank_first3[b]) chosen3 = chosen3 | bank_entry3[b];
    if (is_insert3 && !exists3) entry3 = {1'b1, 1'b0, tag3, ptr3};
    else                        entry3 = {chosen3.valid, chosen3.aliased || is_insert3, tag3, chosen3.ptr};
  end

  always_ff @(posedge clk) begin
    old_write <= written_write;
    old_value <= written_value;
  end

  // s3: outcome and the entry to report
  logic [4:0]         pick_index;
  loc_t               picked_loc;
  table_resp_t        outcome;

  always_comb begin
    outcome = '0;
    if (is_lookup3) begin
      if (!exists3)                        outcome.hit = TR_MISS;
      else if (several3 || alias_hit3)     outcome.hit = TR_AMBIGUOUS;
      else                                 outcome.hit = TR_HIT;
    end
    if (is_insert3) begin
      if (exists3)    outcome.write = TW_EXISTS;
      else if (full3) outcome.write = TW_REFUSED;
      else            outcome.write = TW_DONE;
    end
    if (is_delete3) begin
      if (delete_ok3) outcome.write = TW_DONE;
      else            outcome.write = TW_REFUSED;
    end

    pick_index = encode(pick3);
    picked_loc = '0;
    if (pick3 != '0)
      picked_loc = {pick_index[4:2], addr3[pick_index[4:2]], pick_index[1:0]};
  end

  // s4: the reported entry and location, as s3 left them
  entry_t      entry4;
  loc_t        loc4;
  table_resp_t outcome4;

  always_ff @(posedge clk) begin
    if (rst) v4 <= 1'b0;
    else     v4 <= v3;
    entry4   <= pick3 != '0 ? entry3 : '0;
    loc4     <= picked_loc;
    outcome4 <= outcome;
  end

  always_ff @(posedge clk) begin
    if (rst) resp_valid <= 1'b0;
    else     resp_valid <= v4;
    resp       <= outcome4;
    resp.loc   <= loc4;
    resp.entry <= entry4;
  end
endmodule
