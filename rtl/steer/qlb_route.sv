// Route stage: server, bucket and MAC tables
//
// Each joined operation is resolved to a server slot, an output port and a
// destination MAC. Stage H hashes the DCID five bytes a cycle. Stage A reads
// the server ID of the decrypted slot and the four hash buckets (two
// bucket-table copies, two reads a cycle) and starts the slot search. Stage B
// picks the slot, reads its port and MAC, or the MAC table entry, and holds
// the result until the record manager takes it. Every stage takes four
// cycles, so a new operation can enter every four cycles. Only the fields
// that the stages read come in, because the rest of the operation goes from
// the join to the record manager on a link of its own. Port queries from the
// host are registered before any logic.
module qlb_route
  import qlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  joined_valid,
  output logic                  joined_ready,
  // the table write result is counted outside the unit
  /* verilator lint_off UNUSEDSIGNAL */
  input  route_request_t        joined,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  routed_valid,
  input  logic                  routed_ready,
  output route_result_t         routed,

  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  srv_wr_valid,
  input  server_write_t         srv_wr,
  input  logic                  bkt_wr_valid,
  input  bucket_write_t         bkt_wr,
  input  logic                  mac_wr_valid,
  input  mac_write_t            mac_wr,

  output logic [NUM_SLOTS-1:0]  slot_up,
  input  logic [7:0]            port_query_slot,
  output logic [PORT_W-1:0]     port_query_port
);

  // hash of an Initial DCID
  // The CRC register starts from zero, so two leading zero bytes leave it
  // unchanged and the 18-byte message fills four chunks of five bytes. The
  // all-ones start and the final inversion only add a constant for a fixed
  // length, which is XORed in after the last chunk.
  function automatic logic [31:0] crc_chunk(input logic [31:0] crc_in, input logic [39:0] chunk);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 0; i < 5; i++) begin
      crc = crc ^ {24'h0, chunk[39 - 8*i -: 8]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_offset();
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int b = 0; b < 18*8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    return ~crc;
  endfunction

  localparam logic [31:0] CRC_OFFSET = crc_offset();

  function automatic logic [11:0] bucket_index(input logic [31:0] crc, input logic [31:0] seed);
    logic [31:0] x;
    x = crc ^ seed;
    return x[11:0] ^ x[23:12] ^ {4'h0, x[31:24]};
  endfunction

  // first set bit
  function automatic logic [3:0] first16(input logic [15:0] v);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) if (v[i]) index = 4'(i);
    return index;
  endfunction


  function automatic logic [PORT_W-1:0] uplink_of(input logic [PORT_W-1:0] port);
    logic [PORT_W-1:0] uplink;
    uplink = 3'd7;
    for (int p = 0; p < NUM_PORTS; p++) if (port == PORT_W'(p)) uplink = cfg.uplink[p];
    return uplink;
  endfunction

  // tables
  // The bucket table is kept twice so that stage A reads two buckets a cycle.
  logic [95:0]         sid_mem [NUM_SLOTS];
  logic [7:0]          bucket_mem0 [BUCKET_TABLE];
  logic [7:0]          bucket_mem1 [BUCKET_TABLE];
  logic [51:0]         mac_mem [2*NUM_SLOTS];
  logic [PORT_W-1:0]   port_copy [NUM_SLOTS];

  initial begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      sid_mem[i]   = '0;
      port_copy[i] = '0;
    end
    for (int i = 0; i < 2*NUM_SLOTS; i++) mac_mem[i] = '0;
  end

  // server and MAC writes
  // The core registers both on this unit's reset, so they need no register
  // of their own here. A MAC table write that meets a server write waits one
  // cycle, because both use the write port of the MAC memory.
  logic          srv_valid, mac_valid;
  server_write_t srv;
  mac_write_t    mac;
  logic          mac_pending;
  mac_write_t    mac_held;
  logic          mac_take;
  mac_write_t    mac_next;

  assign srv_valid = srv_wr_valid && !rst;
  assign mac_valid = mac_wr_valid && !rst;
  assign srv       = srv_wr;
  assign mac       = mac_wr;

  assign mac_next = mac_pending ? mac_held : mac;
  assign mac_take = (mac_pending || mac_valid) && !srv_valid;

  always_ff @(posedge clk) begin
    if (srv_valid) begin
      sid_mem[srv.index]               <= srv.sid;
      port_copy[srv.index]             <= srv.port;
      mac_mem[{1'b0, srv.index}]       <= {1'b1, srv.port, srv.mac};
    end else if (mac_take) begin
      mac_mem[{1'b1, mac_next.index}]  <= {mac_next.valid, mac_next.port, mac_next.mac};
    end
    if (bkt_wr_valid) begin
      bucket_mem0[bkt_wr.index] <= bkt_wr.slot;
      bucket_mem1[bkt_wr.index] <= bkt_wr.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_up     <= '0;
      mac_pending <= 1'b0;
    end else begin
      if (srv_valid) slot_up[srv.index] <= srv.state == 2'd1;
      if (mac_take) mac_pending <= mac_pending && mac_valid;
      else if (mac_valid) mac_pending <= 1'b1;
    end
    if (mac_valid && (mac_pending || !mac_take)) mac_held <= mac;
  end

  // port query, answered two cycles after its slot
  logic [7:0] query_slot;

  always_ff @(posedge clk) begin
    query_slot      <= port_query_slot;
    port_query_port <= port_copy[query_slot];
  end

  // operation as the stages hold it, without the DCID that only the hash reads
  typedef struct packed {
    logic              frame;
    class_e            cls;
    drop_e             reason;
    logic [PORT_W-1:0] port;
    logic [47:0]       dst_mac;
  } stage_desc_t;

  typedef struct packed {
    stage_desc_t d;
    aes_sid_t    a;
  } stage_op_t;

  // stage H: DCID hash
  logic              h_valid;
  logic [1:0]        h_step;
  stage_op_t         h_op;
  logic [79:0]       h_message;
  logic [39:0]       h_chunk;
  logic              h_running;
  logic [31:0]       h_crc;
  logic              h_done;
  logic              a_valid;
  logic [1:0]        a_step;
  logic              a_done;
  logic              b_free;

  assign h_done       = h_valid && h_step == 2'd3 && (!a_valid || a_done);
  assign joined_ready = !rst && (!h_valid || h_done);

  logic [159:0]      in_message;
  logic [31:0]       crc_source;
  logic [39:0]       chunk_source;
  logic [31:0]       crc_next;

  always_comb begin
    in_message = '0;
    in_message[143:136] = {3'b000, joined.dcid_len};
    for (int i = 0; i < 17; i++)
      if (5'(i) < joined.dcid_len)
        in_message[135 - 8*i -: 8] = joined.key[135 - 8*i -: 8];

    // One chunk circuit serves the accept cycle and the three steps after it.
    // The next chunk waits in a register to keep the step count off the CRC.
    crc_source   = h_running ? h_crc : '0;
    chunk_source = h_running ? h_chunk : in_message[159:120];
    crc_next     = crc_chunk(crc_source, chunk_source);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid   <= 1'b0;
      h_running <= 1'b0;
      h_step    <= '0;
    end else if (joined_valid && joined_ready) begin
      h_valid   <= 1'b1;
      h_running <= 1'b1;
      h_step    <= '0;
    end else begin
      if (h_done) h_valid <= 1'b0;
      if (h_running) h_step <= h_step + 2'd1;
      if (h_step == 2'd2) h_running <= 1'b0;
    end
    if (joined_valid && joined_ready) begin
      h_op      <= '{d: '{frame: joined.kind == OP_FRAME, cls: joined.cls, reason: joined.reason,
                          port: joined.port, dst_mac: joined.dst_mac},
                     a: joined.a};
      h_message <= in_message[79:0];
      h_chunk   <= in_message[119:80];
    end else if (h_running) begin
      h_chunk   <= h_step == 2'd0 ? h_message[79:40] : h_message[39:0];
    end
    if ((joined_valid && joined_ready) || h_running) h_crc <= crc_next;
  end

  // stage A registers
  stage_op_t         a_op;
  logic [3:1][11:0]  a_hash;
  logic [7:0]        a_sid_slot;
  logic [7:0]        a_mac_index;

  assign a_done = a_valid && a_step == 2'd3 && b_free;

  // hash and indices of the operation in stage H
  logic [3:0][11:0]  in_hash;
  logic [7:0]        in_sid_slot;
  logic [7:0]        in_mac_index;

  always_comb begin
    for (int k = 0; k < 4; k++) in_hash[k] = bucket_index(h_crc ^ CRC_OFFSET, cfg.hash_seed[k]);
    in_sid_slot = '0;
    for (int i = 1; i <= 12; i++)
      if (h_op.a.sid_len == 4'(i)) in_sid_slot = h_op.a.sid[95 - 8*(i-1) -: 8];
    in_mac_index = '0;
    for (int i = 0; i < 6; i++) in_mac_index = in_mac_index ^ h_op.d.dst_mac[8*i +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_step  <= '0;
    end else if (h_done) begin
      a_valid <= 1'b1;
      a_step  <= '0;
    end else if (a_done) begin
      a_valid <= 1'b0;
    end else if (a_valid && a_step != 2'd3) begin
      a_step <= a_step + 2'd1;
    end
    if (h_done) begin
      a_op        <= h_op;
      a_hash      <= in_hash[3:1];
      a_sid_slot  <= in_sid_slot;
      a_mac_index <= in_mac_index;
    end
  end

  // table reads
  // The first bucket is read in the cycle that stage A takes the operation,
  // so that its slot is in a register before the slot search masks are formed.
  logic        accept;
  logic [95:0] sid_read;
  logic [7:0]  bucket_read0, bucket_read1;
  logic [11:0] bucket_address0, bucket_address1;

  assign accept          = h_done;
  assign bucket_address0 = accept ? in_hash[0] : a_hash[2];
  assign bucket_address1 = a_step[0] ? a_hash[3] : a_hash[1];

  always_ff @(posedge clk) begin
    if (a_valid && a_step == 2'd0) sid_read <= sid_mem[a_sid_slot];
    if (accept || (a_valid && a_step == 2'd0)) bucket_read0 <= bucket_mem0[bucket_address0];
    if (a_valid && !a_step[1]) bucket_read1 <= bucket_mem1[bucket_address1];
  end

  // server ID check and slot search, steps 0 to 3
  // Bucket slots are registered before the slot_up lookups, because the
  // memory output alone takes about 4 ns.
  logic              sid_equal;
  logic              r_routable;
  logic [3:0][7:0]   r_bucket;
  logic [1:0]        r_up;
  logic              r_sid_up;

  // Two lookups into slot_up serve every step. The slot lookup takes the
  // decrypted slot and the first three buckets in turn, and the group lookup
  // takes the group of the first bucket, then the fourth bucket. Both results
  // of step 3 go straight into stage B.
  logic [7:0]        lookup_slot;
  logic              lookup_up;
  logic [3:0]        lookup_group;
  logic [15:0]       group_up;

  // The search for the first live slot after the first bucket runs in two
  // levels over 16 groups of 16 slots. Only the group of the first bucket is
  // searched bit by bit, later groups count whole, and without any live slot
  // after the bucket the search wraps to the first live slot.
  logic [15:0]       r_group_after, r_inner_mask;
  logic [15:0]       r_up_any;
  logic [15:0][3:0]  r_up_index;
  logic              r_inner_any;
  logic [3:0]        r_inner_index;
  logic [3:0]        r_pick_group;
  logic [15:0]       up_any, after_groups, inner;

  // The server ID is registered once more before the compare.
  logic [95:0]       sid_held;
  logic [11:0]       sid_byte_equal;

  always_comb begin
    for (int i = 0; i < 12; i++)
      sid_byte_equal[i] = 4'(i) >= a_op.a.sid_len
                          || sid_held[95 - 8*i -: 8] == a_op.a.sid[95 - 8*i -: 8];
    sid_equal = &sid_byte_equal;
    for (int g = 0; g < 16; g++) up_any[g] = |slot_up[16*g +: 16];
    after_groups = up_any & r_group_after;

    case (a_step)
      2'd0:    lookup_slot = a_sid_slot;
      2'd1:    lookup_slot = r_bucket[0];
      2'd2:    lookup_slot = r_bucket[1];
      default: lookup_slot = r_bucket[2];
    endcase
    lookup_up    = slot_up[lookup_slot];
    lookup_group = a_step == 2'd3 ? r_bucket[3][7:4] : r_bucket[0][7:4];
    group_up     = slot_up[16*lookup_group +: 16];
    inner        = group_up & r_inner_mask;
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_step == 2'd0) begin
      r_bucket[0] <= bucket_read0;
      r_sid_up    <= lookup_up;
    end
    if (a_valid && a_step == 2'd1) begin
      r_up[0]     <= lookup_up;
      sid_held    <= sid_read;
      r_bucket[1] <= bucket_read1;
      r_bucket[2] <= bucket_read0;
      for (int i = 0; i < 16; i++)
        {r_group_after[i], r_inner_mask[i]} <= {4'(i) > r_bucket[0][7:4], 4'(i) > r_bucket[0][3:0]};
    end
    if (a_valid && a_step == 2'd2) begin
      r_routable  <= a_op.a.valid && r_sid_up && sid_equal;
      r_bucket[3] <= bucket_read1;
      r_up[1]     <= lookup_up;
      r_up_any    <= up_any;
      for (int g = 0; g < 16; g++) r_up_index[g] <= first16(slot_up[16*g +: 16]);
      r_inner_any   <= |inner;
      r_inner_index <= first16(inner);
      r_pick_group  <= |after_groups ? first16(after_groups) : first16(up_any);
    end
  end

  // stage B: slot choice, then port and MAC
  // The MAC memory is addressed straight from the slot choice, and its output
  // only sets flags (the MAC compare by bytes), because the memory output
  // alone takes about 4 ns.
  typedef enum logic [1:0] {B_EMPTY, B_CHOOSE, B_FLAGS, B_FINAL} b_state_e;

  b_state_e          b_state;
  logic              b_ready;
  logic              b_routable;
  logic [3:0][7:0]   b_bucket;
  logic [3:0]        b_up;
  logic [7:0]        b_first;
  logic              b_first_valid;
  logic [7:0]        b_sid_slot;
  logic [7:0]        b_mac_index;
  logic [51:0]       mac_read;
  logic              b_mac_valid;
  logic [5:0]        b_mac_byte_equal;
  logic              b_enabled;
  stage_desc_t       b_op;

  assign b_free = b_state == B_EMPTY || (routed_valid && routed_ready);

  // routed_valid is its own register, set with b_ready, because it leaves the unit
  always_ff @(posedge clk) begin
    if (rst) begin
      b_state      <= B_EMPTY;
      b_ready      <= 1'b0;
      routed_valid <= 1'b0;
    end else if (a_done) begin
      b_state      <= B_CHOOSE;
      b_ready      <= 1'b0;
      routed_valid <= 1'b0;
    end else begin
      case (b_state)
        B_CHOOSE: b_state <= B_FLAGS;
        B_FLAGS:  b_state <= B_FINAL;
        B_FINAL: begin
          b_ready      <= 1'b1;
          routed_valid <= !(routed_valid && routed_ready);
          if (routed_valid && routed_ready) b_state <= B_EMPTY;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (a_done) begin
      b_routable    <= r_routable;
      b_bucket      <= r_bucket;
      b_up          <= {group_up[r_bucket[3][3:0]], lookup_up, r_up};
      b_first       <= r_inner_any ? {r_bucket[0][7:4], r_inner_index}
                                   : {r_pick_group, r_up_index[r_pick_group]};
      b_first_valid <= |r_up_any;
      b_sid_slot    <= a_op.a.valid ? a_sid_slot : 8'h00;
      b_mac_index   <= a_mac_index;
      b_op          <= a_op.d;
    end
  end

  // slot choice
  logic       is_frame, is_quic, is_initial;
  logic       c_hashed;
  logic [7:0] c_slot;
  drop_e      c_reason;
  logic [8:0] c_address;

  always_comb begin
    is_frame   = b_op.frame;
    is_quic    = b_op.cls inside {CLS_SHORT, CLS_HANDSHAKE, CLS_INITIAL, CLS_ZERO_RTT};
    is_initial = b_op.cls inside {CLS_INITIAL, CLS_ZERO_RTT};
    c_hashed   = 1'b0;
    c_slot     = b_sid_slot;
    c_reason   = DR_NONE;
    if (is_frame) begin
      if (b_op.cls == CLS_DROP) begin
        c_reason = b_op.reason;
      end else if (is_quic && !b_routable) begin
        if (is_initial) begin
          c_hashed = 1'b1;
          if (b_up[0])            c_slot = b_bucket[0];
          else if (b_up[1])       c_slot = b_bucket[1];
          else if (b_up[2])       c_slot = b_bucket[2];
          else if (b_up[3])       c_slot = b_bucket[3];
          else if (b_first_valid) c_slot = b_first;
          else                    c_reason = DR_NO_SERVER;
        end else begin
          c_reason = DR_UNROUTABLE;
        end
      end
    end
    c_address = b_op.cls == CLS_OTHER ? {1'b1, b_mac_index} : {1'b0, c_slot};
  end

  always_ff @(posedge clk) begin
    if (b_state == B_CHOOSE) mac_read <= mac_mem[c_address];
  end

  // output port enable
  // Port numbers 6 and 7 do not exist and count as disabled.
  logic [PORT_W-1:0] check_port;
  logic [7:0]        enable_all;

  always_comb begin
    check_port = b_op.cls == CLS_SERVER ? uplink_of(b_op.port)
                                                   : mac_read[50:48];
    enable_all = {2'b00, cfg.port_enable};
  end

  // routed result
  always_ff @(posedge clk) begin
    if (a_done) begin
      routed.routable <= 1'b0;
      routed.slot     <= '0;
      routed.hashed   <= 1'b0;
      routed.out_port <= '0;
      routed.out_mac  <= '0;
      routed.reason   <= DR_NONE;
    end else if (b_state == B_CHOOSE) begin
      routed.routable <= is_frame && is_quic && b_routable;
      routed.slot     <= is_frame && is_quic ? c_slot : 8'h00;
      routed.hashed   <= is_frame && c_hashed;
      routed.reason   <= c_reason;
    end else if (b_state == B_FLAGS && is_frame) begin
      b_mac_valid <= mac_read[51];
      for (int i = 0; i < 6; i++)
        b_mac_byte_equal[i] <= mac_read[8*i +: 8] == b_op.dst_mac[8*i +: 8];
      b_enabled <= enable_all[check_port];
      case (b_op.cls)
        CLS_SHORT, CLS_HANDSHAKE, CLS_INITIAL, CLS_ZERO_RTT: begin
          routed.out_port <= mac_read[50:48];
          routed.out_mac  <= mac_read[47:0];
        end
        CLS_SERVER: begin
          routed.out_port <= check_port;
          routed.out_mac  <= cfg.gw_mac;
        end
        CLS_OTHER: begin
          routed.out_port <= mac_read[50:48];
          routed.out_mac  <= b_op.dst_mac;
        end
        default: ;
      endcase
    end else if (b_state == B_FINAL && !b_ready && is_frame) begin
      case (b_op.cls)
        CLS_SHORT, CLS_HANDSHAKE, CLS_INITIAL, CLS_ZERO_RTT, CLS_SERVER:
          if (routed.reason == DR_NONE && !b_enabled) routed.reason <= DR_PORT_DISABLED;
        CLS_OTHER:
          if (!b_mac_valid || !(&b_mac_byte_equal)) routed.reason <= DR_NO_MAC;
          else if (!b_enabled) routed.reason <= DR_PORT_DISABLED;
        default: ;
      endcase
    end
  end

endmodule
