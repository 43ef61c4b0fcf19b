// Shared sizes, formats and internal interfaces of the load balancer core
package qlb_pkg;

  // sizes
  localparam int NUM_PORTS      = 6;
  localparam int PORT_W         = 3;
  localparam int NUM_CELLS      = 512;
  localparam int CELL_W         = 9;
  localparam int CELL_BYTES     = 64;
  localparam int LEN_W          = 11;
  localparam int MAX_FRAME      = 1522;   // without FCS, one VLAN tag
  localparam int MIN_FRAME      = 60;     // without FCS
  localparam int NUM_BANKS      = 8;
  localparam int NUM_BUCKETS    = 1024;
  localparam int NUM_WAYS       = 4;
  localparam int TAG_W          = 19;
  localparam int PTR_W          = 15;
  localparam int LOC_W          = 15;     // {bank, bucket, way}
  localparam int NUM_RECORDS    = 32768;
  localparam int SRAM_ADDR_W    = 18;
  localparam int SRAM_WORD_W    = 36;
  localparam int NUM_SLOTS      = 256;    // server slots
  localparam int NUM_CODEPOINTS = 7;
  localparam int BUCKET_TABLE   = 4096;
  localparam int EPOCH_W        = 11;
  localparam int TOKEN_W        = 13;
  localparam int COUNT_W        = 4;
  localparam int TAGID_W        = 4;      // report tags in flight
  localparam int AES_ENGINES    = 3;

  // FIFO word tags (RX and TX FIFOs, 36-bit words, byte 0 in data[7:0])
  localparam logic [3:0] FW_MID   = 4'b0000;
  localparam logic [3:0] FW_SOF   = 4'b0001;
  localparam logic [3:0] FW_ABORT = 4'b0010;
  // FW_EOF is 4'b01cc with cc = valid bytes - 1
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic fw_is_eof(input logic [3:0] t);
    return t[3:2] == 2'b01;
  endfunction

  // port roles
  typedef enum logic [0:0] {ROLE_CLIENT = 1'b0, ROLE_SERVER = 1'b1} role_e;

  // frame classes from the parser
  typedef enum logic [2:0] {
    CLS_SHORT     = 3'd0,
    CLS_HANDSHAKE = 3'd1,
    CLS_INITIAL   = 3'd2,
    CLS_ZERO_RTT  = 3'd3,
    CLS_OTHER     = 3'd4,   // non-QUIC unicast from a client port, by destination MAC
    CLS_SERVER    = 3'd5,   // from a server port, to its uplink
    CLS_DROP      = 3'd6    // cells were written, the parser found a reason to drop
  } class_e;

  // drop reasons and their counter index
  typedef enum logic [4:0] {
    DR_NONE          = 5'd0,
    DR_FCS           = 5'd1,
    DR_RUNT          = 5'd2,
    DR_TOO_LONG      = 5'd3,
    DR_RX_OVERFLOW   = 5'd4,
    DR_PORT_DISABLED = 5'd5,
    DR_NOT_FORWARDED = 5'd6,
    DR_MALFORMED     = 5'd7,
    DR_UNROUTABLE    = 5'd8,
    DR_NO_SERVER     = 5'd9,
    DR_BUDGET        = 5'd10,
    DR_QUEUE_FULL    = 5'd11,
    DR_NO_MAC        = 5'd12,
    DR_REPORT_BAD    = 5'd13,
    DR_REPORT_GAP    = 5'd14,
    DR_REPORT_BUSY   = 5'd15,
    DR_NEIGHBOUR     = 5'd16,   // ARP or NS not answered
    DR_CLOCK_LOSS    = 5'd17
  } drop_e;

  // report types and acknowledgement status
  typedef enum logic [7:0] {
    RPT_ISSUE_NEW     = 8'd1,
    RPT_ISSUE_SIBLING = 8'd2,
    RPT_RETIRE        = 8'd3,
    RPT_ACTIVE_PATH   = 8'd4
  } report_type_e;

  typedef enum logic [7:0] {
    ST_APPLIED    = 8'd0,
    ST_REPEAT     = 8'd1,
    ST_UNKNOWN    = 8'd2,
    ST_EXISTS     = 8'd3,
    ST_FULL       = 8'd4,
    ST_AMBIGUOUS  = 8'd5,
    ST_NO_RECORD  = 8'd6,
    ST_COUNT_FULL = 8'd7
  } ack_status_e;

  // CID table entry
  typedef struct packed {
    logic              valid;
    logic              aliased;
    logic [TAG_W-1:0]  tag;
    logic [PTR_W-1:0]  ptr;
  } entry_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [9:0] bucket;
    logic [1:0] way;
  } loc_t;

  function automatic logic [9:0] bucket_of(input logic [127:0] ct, input int bank);
    return ct[10*bank +: 10];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [127:0] ct);
    return ct[98:80];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // table operations
  typedef enum logic [1:0] {
    TOP_LOOKUP    = 2'd0,
    TOP_INSERT    = 2'd1,
    TOP_DELETE_IF = 2'd2,   // delete the entry at loc if it still equals expected
    TOP_READ      = 2'd3    // read the entry at loc (aging scanner)
  } table_op_e;

  typedef struct packed {
    table_op_e         op;
    logic [127:0]      key;
    logic [PTR_W-1:0]  ptr;
    loc_t              loc;
    entry_t            expected;
  } table_req_t;

  typedef enum logic [1:0] {
    TR_MISS      = 2'd0,
    TR_HIT       = 2'd1,    // exactly one hit, not aliased
    TR_AMBIGUOUS = 2'd2     // two or more hits, or one aliased hit
  } table_hit_e;

  typedef enum logic [1:0] {
    TW_NONE    = 2'd0,      // lookups and reads
    TW_DONE    = 2'd1,      // inserted or deleted
    TW_EXISTS  = 2'd2,      // insert refused, tag present, matching entries now aliased
    TW_REFUSED = 2'd3       // insert refused, all eight buckets full; delete found another entry
  } table_write_e;

  typedef struct packed {
    table_hit_e        hit;
    loc_t              loc;      // hit location, or where the insert wrote
    entry_t            entry;    // hit entry, entry read, or entry written
    table_write_e      write;
  } table_resp_t;

  // operation sources at the lookup arbiter
  typedef enum logic [2:0] {
    SRC_PARSER   = 3'd0,    // port gives the parser
    SRC_REPORT   = 3'd1,
    SRC_FOLLOWUP = 3'd2,
    SRC_SCANNER  = 3'd3
  } source_e;

  // operation kinds
  typedef enum logic [3:0] {
    OP_FRAME        = 4'd0,   // a parsed frame of any class
    OP_ISSUE_NEW    = 4'd1,   // insert with a newly allocated record
    OP_SIBLING_FIND = 4'd2,   // look up the sibling CID
    OP_SIBLING_ADD  = 4'd3,   // follow-up: insert the CID with the sibling's pointer
    OP_RETIRE_FIND  = 4'd4,   // look up the CID to retire
    OP_RETIRE_DEL   = 4'd5,   // follow-up: delete the entry found
    OP_ACTIVE_PATH  = 4'd6,
    OP_SCAN         = 4'd7,   // read one entry for aging
    OP_SCAN_DEL     = 4'd8    // follow-up: delete an idle entry
  } op_kind_e;

  // lookup descriptor, parser to arbiter
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [CELL_W-1:0] handle;     // first cell of the frame
    logic [LEN_W-1:0]  length;     // UDP length for QUIC classes, else frame length without FCS
    class_e            cls;
    drop_e             reason;     // with CLS_DROP
    logic [135:0]      dcid;       // DCID byte 0 in [135:128]
    logic [4:0]        dcid_len;
    logic [63:0]       fp;         // path fingerprint
    logic [47:0]       dst_mac;
  } desc_t;

  // report operation, report unit to arbiter
  typedef struct packed {
    op_kind_e            kind;
    logic [TAGID_W-1:0]  tagid;    // names the acknowledgement context in the report unit
    logic [7:0]          slot;
    logic [135:0]        cid;
    logic [135:0]        sibling;
    logic [63:0]         fp;       // path fingerprint, ISSUE_NEW and ACTIVE_PATH
    logic [PTR_W-1:0]    ptr;      // allocated record, ISSUE_NEW
  } report_op_t;

  // Decodes that the links into the arbiter carry beside their word, so that
  // the arbiter's requests read them from a register
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic needs_decryption(input desc_t d);
    return (d.cls == CLS_SHORT || d.cls == CLS_HANDSHAKE || d.cls == CLS_INITIAL || d.cls == CLS_ZERO_RTT)
           && d.dcid_len == 5'd17;
  endfunction

  function automatic logic emits_followup(input op_kind_e k);
    return k == OP_SIBLING_FIND || k == OP_RETIRE_FIND;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // follow-up operation, record manager to arbiter
  typedef struct packed {
    op_kind_e            kind;
    logic [TAGID_W-1:0]  tagid;
    logic [7:0]          slot;
    logic [127:0]        cid;      // the CID without its first octet
    loc_t                loc;
    entry_t              expected;
    logic [PTR_W-1:0]    ptr;
  } followup_t;

  // frame fields of a grant, the descriptor without its DCID and fingerprint
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [CELL_W-1:0] handle;
    logic [LEN_W-1:0]  length;
    class_e            cls;
    drop_e             reason;
    logic [47:0]       dst_mac;
  } grant_desc_t;

  // report fields of a grant
  typedef struct packed {
    logic [TAGID_W-1:0]  tagid;
    logic [7:0]          slot;
    logic [PTR_W-1:0]    ptr;
  } grant_rpt_t;

  // granted operation, arbiter to table, decryptors and join
  // A grant is either a frame or a report operation, so the two share the
  // key and fingerprint fields, and the fields of the other kind are zero.
  // The key is a frame's DCID (byte 0 in [135:128]), the sibling CID for
  // OP_SIBLING_FIND, and the operation's CID for the other report kinds.
  typedef struct packed {
    source_e             src;
    op_kind_e            kind;
    grant_desc_t         desc;     // OP_FRAME
    grant_rpt_t          rpt;      // report kinds and follow-ups
    logic [135:0]        key;      // table key in [127:0]
    logic [4:0]          dcid_len; // OP_FRAME
    logic [127:0]        cid;      // report kinds and follow-ups
    logic [63:0]         fp;
    loc_t                loc;      // DELETE_IF, READ
    entry_t              expected;
    logic                need_aes;
  } grant_t;

  // grant as the join keeps it
  typedef struct packed {
    op_kind_e            kind;
    grant_desc_t         desc;
    grant_rpt_t          rpt;
    logic [135:0]        key;
    logic [4:0]          dcid_len;
    logic [127:0]        cid;
    logic [63:0]         fp;
    loc_t                loc;
  } join_op_t;

  // decrypted CID
  typedef struct packed {
    logic          valid;       // codepoint enabled and server ID length legal
    logic [127:0]  pt;          // server ID then nonce, byte 0 in [127:120]
    logic [3:0]    sid_len;
  } aes_resp_t;

  // decrypted CID as the route stage reads it; the nonce is at least 4 bytes
  typedef struct packed {
    logic          valid;
    logic [95:0]   sid;         // plaintext bytes 0 to 11, byte 0 in [95:88]
    logic [3:0]    sid_len;
  } aes_sid_t;

  // joined result, join to route
  typedef struct packed {
    join_op_t      g;
    table_resp_t   t;
    aes_sid_t      a;
  } joined_t;

  // joined fields that the route stage reads, join to route
  typedef struct packed {
    op_kind_e            kind;
    table_write_e        write;    // only for the count of table entries
    logic [PORT_W-1:0]   port;
    class_e              cls;
    drop_e               reason;
    logic [47:0]         dst_mac;
    logic [135:0]        key;      // DCID for the hash, byte 0 in [135:128]
    logic [4:0]          dcid_len;
    aes_sid_t            a;
  } route_request_t;

  // joined fields that pass the route stage, join to record manager
  typedef struct packed {
    op_kind_e            kind;
    grant_desc_t         desc;
    grant_rpt_t          rpt;
    logic [71:0]         key;      // table key bits [127:56], the record's key words
    logic [127:0]        cid;
    logic [63:0]         fp;
    loc_t                loc;
  } route_op_t;

  typedef struct packed {
    route_op_t     g;
    table_resp_t   t;
  } routed_op_t;

  // route resolution, route to record manager beside the passed fields
  typedef struct packed {
    logic               routable;
    logic [7:0]         slot;
    logic               hashed;
    logic [PORT_W-1:0]  out_port;
    logic [47:0]        out_mac;
    drop_e              reason;
  } route_result_t;

  // operation as the record manager takes it
  typedef struct packed {
    routed_op_t         j;
    logic               routable;     // decrypted to a live server with matching ID
    logic [7:0]         slot;         // decrypted server, or hashed choice for Initials
    logic               hashed;       // Initial or 0-RTT sent by the bucket table
    logic [PORT_W-1:0]  out_port;
    logic [47:0]        out_mac;
    drop_e              reason;       // route-stage drop, DR_NONE otherwise
  } routed_t;

  // record manager decision, record manager to steering
  typedef struct packed {
    logic [PORT_W-1:0]  in_port;
    logic [CELL_W-1:0]  handle;
    logic               forward;
    logic [PORT_W-1:0]  out_port;
    logic [47:0]        out_mac;
    drop_e              reason;
  } decision_t;

  // report result, record manager to report unit
  typedef struct packed {
    logic [TAGID_W-1:0] tagid;
    ack_status_e        status;
  } report_result_t;

  // frame completion, parser to record manager and cell buffer
  // The end reason and received length lead, so a value packed from the
  // other four fields keeps them in place.
  typedef struct packed {
    drop_e              reason;    // first bad-end reason, DR_NONE when good
    logic [LEN_W-1:0]   rx_length; // bytes received with FCS, saturating at 2047
    logic [PORT_W-1:0]  port;
    logic [CELL_W-1:0]  handle;
    logic               good;      // FCS passed and length consistent
    logic [LEN_W-1:0]   length;    // bytes written without FCS, 64 x cells when bad
  } frame_end_t;

  // record words
  typedef struct packed {
    logic              valid;
    logic [7:0]        slot;
    logic [COUNT_W-1:0] count;
    logic [11:0]       reserved;
    logic [EPOCH_W-1:0] epoch;
  } rec_w0_t;

  typedef struct packed {
    logic              pass;
    logic [TOKEN_W-1:0] tokens;
    logic [EPOCH_W-1:0] pend_start;
    logic [EPOCH_W-1:0] epoch;
  } rec_w5_t;

  typedef struct packed {
    rec_w0_t        w0;
    logic [63:0]    cur;        // words 1 and 2
    logic           pend_valid; // word 3 bit 35
    logic [63:0]    pend;       // words 3 and 4
    rec_w5_t        w5;
  } record_t;

  // SRAM command, core to clk_125
  typedef struct packed {
    logic                 write;
    logic [PTR_W-1:0]     index;    // record index, address = {index, word}
    logic [7:0]           mask;     // word enables, bit w for word w
    logic                 single;   // at most one bit of mask set
    logic [8*36-1:0]      data;     // word w in [36*w +: 36]
  } sram_cmd_t;

  // at most one word, written out because read_slang has no $onehot0
  function automatic logic single_word(input logic [7:0] mask);
    logic [1:0] any, many;
    for (int h = 0; h < 2; h++) begin
      any[h]  = |mask[4*h +: 4];
      many[h] = 1'b0;
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++) many[h] |= mask[4*h + i] && mask[4*h + j];
    end
    return !many[0] && !many[1] && !(any[0] && any[1]);
  endfunction

  // report frame as the report unit loads it from the copy port of its parser
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [47:0]       src_mac;
    logic [31:0]       src_ip;
    logic [15:0]       src_udp;
    logic [511:0]      payload;   // payload byte 0 in [511:504]
  } report_in_t;

  // ARP request or neighbour solicitation as the frame generator loads it
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic              v6;
    logic [47:0]       src_mac;
    logic [127:0]      src_ip;    // IPv4 as ::ffff:a.b.c.d
    logic [127:0]      target_ip;
  } neighbour_req_t;

  // parser outcome for each frame, for counters and the testbench
  typedef enum logic [1:0] {
    PO_DESC      = 2'd0,
    PO_REPORT    = 2'd1,
    PO_NEIGHBOUR = 2'd2,
    PO_DROP      = 2'd3
  } parse_outcome_e;

  typedef struct packed {
    logic [PORT_W-1:0] port;
    parse_outcome_e    outcome;
    drop_e             reason;
    logic [15:0]       length;    // bytes received with FCS, saturating at 65,535
  } parse_event_t;

  // one quarter of a cell, parser or frame generator to cell buffer
  typedef struct packed {
    logic              first;     // quarter of the first cell of a frame
    logic              last;      // last quarter of its cell, which completes the cell
    logic [1:0]        quarter;   // cell bytes 16 * quarter to 16 * quarter + 15
    logic [127:0]      data;      // byte 16 * quarter in [7:0]
  } cell_write_t;

  // generated frame, frame generator to steering
  typedef struct packed {
    logic [CELL_W-1:0] handle;
    logic [PORT_W-1:0] out_port;
    logic [LEN_W-1:0]  length;
  } gen_link_t;

  // frame put on the wire by a TX MAC, TX port to counters
  typedef struct packed {
    logic              aborted;
    logic [LEN_W-1:0]  length;    // after the SFD, padding and FCS included
  } tx_event_t;

  // configuration registers, register file to the core units
  typedef struct packed {
    logic [NUM_PORTS-1:0]             port_enable;
    logic [NUM_PORTS-1:0]             port_role;      // 1 server
    logic [NUM_PORTS-1:0][PORT_W-1:0] uplink;
    logic [NUM_PORTS-1:0][47:0]       port_mac;
    logic [47:0]                      gw_mac;
    logic [15:0]                      quic_port;
    logic [15:0]                      report_port;
    logic [23:0]                      epoch_cycles;
    logic [EPOCH_W-1:0]               path_timeout;
    logic [EPOCH_W-1:0]               idle_timeout;
    logic [TOKEN_W-1:0]               budget_full;
    logic [TOKEN_W-1:0]               refill;
    logic [TOKEN_W-1:0]               refill_cap;
    logic [15:0]                      scan_interval;
    logic [9:0]                       out_thresh;
    logic [9:0]                       global_thresh;
    logic [3:0][31:0]                 hash_seed;
    logic [255:0]                     fp_key;         // key bit 0 in [255]
    logic [NUM_CODEPOINTS-1:0]        key_enable;
    logic [31:0]                      card_ipv4;
  } cfg_t;

  // Reset values of the configuration registers, as the register map gives them.
  // A function, not a named assignment pattern, so that Icarus parses it.
  function automatic cfg_t cfg_reset();
    cfg_t value;
    value               = '0;
    value.quic_port     = 16'd443;
    value.report_port   = 16'd7447;
    value.epoch_cycles  = 24'd8388608;
    value.path_timeout  = EPOCH_W'(10);
    value.idle_timeout  = EPOCH_W'(300);
    value.budget_full   = TOKEN_W'(2048);
    value.refill        = TOKEN_W'(64);
    value.refill_cap    = TOKEN_W'(256);
    value.scan_interval = 16'd256;
    value.out_thresh    = 10'd160;
    value.global_thresh = 10'd480;
    return value;
  endfunction

  localparam cfg_t CFG_RESET = cfg_reset();

  // one configuration register write, carried from node to node
  typedef struct packed {
    logic        valid;
    logic [15:0] addr;
    logic [31:0] data;
  } cfg_bus_t;

  // A configuration write applied to a unit's copy, with the register map's
  // addresses and bit fields
  function automatic cfg_t cfg_apply(input cfg_t cfg, input logic [15:0] addr,
                                     input logic [31:0] data);
    cfg_t                             next;
    logic [NUM_PORTS-1:0]             enable, role;
    logic [NUM_PORTS-1:0][PORT_W-1:0] uplink;
    logic [NUM_PORTS*48-1:0]          mac;
    logic [3:0][31:0]                 seed;
    logic [255:0]                     key;

    // the indexed fields go through locals, which Icarus can index
    next   = cfg;
    enable = cfg.port_enable;
    role   = cfg.port_role;
    uplink = cfg.uplink;
    mac    = cfg.port_mac;
    seed   = cfg.hash_seed;
    key    = cfg.fp_key;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (addr == 16'h0010 + 16'(p)) begin
        enable[p] = data[0];
        role[p]   = data[1];
        uplink[p] = data[6:4];
      end
      if (addr == 16'h0018 + 16'(2*p)) mac[48*p+32 +: 16] = data[15:0];
      if (addr == 16'h0019 + 16'(2*p)) mac[48*p +: 32]    = data;
    end
    if (addr[15:2] == 14'h000C) seed[addr[1:0]] = data;
    if (addr[15:3] == 13'h0007) key[32*(7-int'(addr[2:0])) +: 32] = data;
    next.port_enable = enable;
    next.port_role   = role;
    next.uplink      = uplink;
    next.port_mac    = mac;
    next.hash_seed   = seed;
    next.fp_key      = key;
    case (addr)
      16'h0024: next.gw_mac[47:32]  = data[15:0];
      16'h0025: next.gw_mac[31:0]   = data;
      16'h0026: {next.report_port, next.quic_port} = data;
      16'h0027: next.epoch_cycles   = data[23:0];
      16'h0028: next.path_timeout   = data[EPOCH_W-1:0];
      16'h0029: next.idle_timeout   = data[EPOCH_W-1:0];
      16'h002A: next.budget_full    = data[TOKEN_W-1:0];
      16'h002B: next.refill         = data[TOKEN_W-1:0];
      16'h002C: next.refill_cap     = data[TOKEN_W-1:0];
      16'h002D: next.scan_interval  = data[15:0];
      16'h002E: next.out_thresh     = data[9:0];
      16'h002F: next.global_thresh  = data[9:0];
      16'h0040: next.key_enable     = data[NUM_CODEPOINTS-1:0];
      16'h0080: next.card_ipv4      = data;
      default: ;
    endcase
    return next;
  endfunction

  // table writes from the register file
  typedef struct packed {
    logic [7:0]        index;
    logic [95:0]       sid;       // byte 0 in [95:88]
    logic [1:0]        state;     // 0 down, 1 up
    logic [PORT_W-1:0] port;
    logic [47:0]       mac;
  } server_write_t;

  typedef struct packed {
    logic [11:0]       index;
    logic [7:0]        slot;
  } bucket_write_t;

  typedef struct packed {
    logic [7:0]        index;
    logic              valid;
    logic [PORT_W-1:0] port;
    logic [47:0]       mac;
  } mac_write_t;

  typedef struct packed {
    logic [2:0]        codepoint;
    logic [127:0]      key;       // byte 0 in [127:120]
    logic [3:0]        sid_len;
  } key_write_t;

  // First requester at or after port first, wrapping, as {found, port}
  function automatic logic [PORT_W:0] port_round_robin(input logic [NUM_PORTS-1:0] request,
                                                       input logic [PORT_W-1:0] first);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] pool;
    logic [PORT_W:0]      result;
    for (int p = 0; p < NUM_PORTS; p++) upper[p] = request[p] && PORT_W'(p) >= first;
    pool   = upper != '0 ? upper : request;
    result = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) if (pool[p]) result = {1'b1, PORT_W'(p)};
    return result;
  endfunction

endpackage
