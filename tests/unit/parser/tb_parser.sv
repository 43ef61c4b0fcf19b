// Testbench of qlb_parser on frames built here, one case per class
`timescale 1ns/1ps
module tb_parser;
  import qlb_pkg::*;

  typedef byte unsigned bytes_t[$];

  int passed = 0;
  int failed = 0;
  bit plant = 0;
  bit debug = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  //--------------------------------------------------------------------------
  // reference functions, written independently of the RTL

  // CRC-32 of the Ethernet FCS, MSB first on bit-reversed input
  function automatic logic [31:0] fcs_of(input bytes_t data);
    /* verilator no_inline_task */
    logic [31:0] r;
    logic [31:0] out;
    r = '1;
    foreach (data[n])
      for (int i = 0; i < 8; i++)
        r = (r[31] ^ data[n][i]) ? (r << 1) ^ 32'h04C11DB7 : r << 1;
    for (int i = 0; i < 32; i++) out[i] = ~r[31-i];
    return out;
  endfunction

  // Toeplitz hash, 64 bits out, key bit 0 first
  function automatic logic [63:0] toeplitz(input bytes_t data, input logic [255:0] key);
    /* verilator no_inline_task */
    logic [63:0] result;
    result = '0;
    for (int i = 0; i < 8 * data.size(); i++) begin
      if (data[i / 8][7 - i % 8]) begin
        for (int j = 0; j < 64; j++) result[63 - j] ^= key[255 - (i + j)];
      end
    end
    return result;
  endfunction

  //--------------------------------------------------------------------------
  // frame builders

  function automatic void put16(ref bytes_t b, input int v);
    /* verilator no_inline_task */
    b.push_back(8'(v >> 8));
    b.push_back(8'(v));
  endfunction

  function automatic void put_bytes(ref bytes_t b, input bytes_t v);
    /* verilator no_inline_task */
    foreach (v[k]) b.push_back(v[k]);
  endfunction

  function automatic bytes_t mac_bytes(input logic [47:0] m);
    /* verilator no_inline_task */
    bytes_t b;
    for (int k = 0; k < 6; k++) b.push_back(m[47 - 8*k -: 8]);
    return b;
  endfunction

  function automatic bytes_t fill(input int n, input int seed);
    /* verilator no_inline_task */
    bytes_t b;
    for (int k = 0; k < n; k++) b.push_back(8'(seed * 31 + k * 7 + 3));
    return b;
  endfunction

  function automatic bytes_t eth(input logic [47:0] dst, input logic [47:0] src, input int ether_type, input int vlan = -1);
    /* verilator no_inline_task */
    bytes_t b;
    put_bytes(b, mac_bytes(dst));
    put_bytes(b, mac_bytes(src));
    if (vlan >= 0) begin
      put16(b, 16'h8100);
      put16(b, vlan);
    end
    put16(b, ether_type);
    return b;
  endfunction

  function automatic bytes_t ipv4(input logic [31:0] src, input logic [31:0] dst, input int protocol,
                                  input bytes_t payload, input int ihl = 5, input int fragment = 0);
    /* verilator no_inline_task */
    bytes_t b;
    b.push_back(8'(8'h40 | ihl));
    b.push_back(8'h00);
    put16(b, ihl * 4 + payload.size());
    put16(b, 16'h1234);
    put16(b, fragment);
    b.push_back(8'd64);
    b.push_back(8'(protocol));
    put16(b, 0);
    for (int k = 0; k < 4; k++) b.push_back(src[31 - 8*k -: 8]);
    for (int k = 0; k < 4; k++) b.push_back(dst[31 - 8*k -: 8]);
    for (int k = 5; k < ihl; k++) begin
      b.push_back(8'h01);
      b.push_back(8'h01);
      b.push_back(8'h01);
      b.push_back(8'h01);
    end
    put_bytes(b, payload);
    return b;
  endfunction

  function automatic bytes_t ipv6(input logic [127:0] src, input logic [127:0] dst, input int next, input bytes_t payload);
    /* verilator no_inline_task */
    bytes_t b;
    put16(b, 16'h6000);
    put16(b, 0);
    put16(b, payload.size());
    b.push_back(8'(next));
    b.push_back(8'd64);
    for (int k = 0; k < 16; k++) b.push_back(src[127 - 8*k -: 8]);
    for (int k = 0; k < 16; k++) b.push_back(dst[127 - 8*k -: 8]);
    put_bytes(b, payload);
    return b;
  endfunction

  function automatic bytes_t udp(input int sport, input int dport, input bytes_t payload, input int length = -1);
    /* verilator no_inline_task */
    bytes_t b;
    put16(b, sport);
    put16(b, dport);
    put16(b, length >= 0 ? length : 8 + payload.size());
    put16(b, 0);
    put_bytes(b, payload);
    return b;
  endfunction

  function automatic bytes_t quic_short(input bytes_t dcid, input int extra);
    /* verilator no_inline_task */
    bytes_t b;
    b.push_back(8'h41);
    put_bytes(b, dcid);
    put_bytes(b, fill(extra, 9));
    return b;
  endfunction

  function automatic bytes_t quic_long(input int kind, input logic [31:0] version, input bytes_t dcid,
                                       input int scid_length, input int extra, input int dcid_length = -1);
    /* verilator no_inline_task */
    bytes_t b;
    b.push_back(8'(8'hC0 | (kind << 4)));
    for (int k = 0; k < 4; k++) b.push_back(version[31 - 8*k -: 8]);
    b.push_back(8'(dcid_length >= 0 ? dcid_length : dcid.size()));
    put_bytes(b, dcid);
    b.push_back(8'(scid_length));
    put_bytes(b, fill(scid_length, 5));
    put_bytes(b, fill(extra, 6));
    return b;
  endfunction

  function automatic bytes_t pad60(input bytes_t b);
    /* verilator no_inline_task */
    while (b.size() < 60) b.push_back(8'h00);
    return b;
  endfunction

  //--------------------------------------------------------------------------
  // configuration

  localparam logic [47:0] PORT_MAC   = 48'h02_00_5E_10_00_01;
  localparam logic [47:0] CLIENT_MAC = 48'h02_AA_BB_CC_DD_01;
  localparam logic [47:0] OTHER_MAC  = 48'h02_00_5E_10_00_99;
  localparam logic [31:0] CLIENT_V4  = 32'hC6336401;
  localparam logic [31:0] CARD_V4    = 32'hCB007101;
  localparam logic [127:0] CLIENT_V6 = 128'h2001_0db8_0001_0000_0000_0000_0000_0042;
  localparam logic [127:0] CARD_V6   = 128'h2001_0db8_00ff_0000_0000_0000_0000_0001;
  localparam logic [255:0] FP_KEY    = 256'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2bcb_ae7b30b4_77cb2da3_8030f20c;

  cfg_t cfg;

  task automatic set_port(input bit enable, input bit server);
    cfg.port_enable[0] = enable;
    cfg.port_role[0]   = server;
  endtask

  //--------------------------------------------------------------------------
  // DUT

  logic clk = 0;
  logic rst = 1;
  always #6.4 clk = ~clk;

  logic           in_valid = 0;
  logic           in_ready;
  logic [35:0]    in_data = 0;
  logic           in_flush = 0;
  logic           cw_valid;
  logic           cw_ready = 1;
  cell_write_t    cw;
  logic [8:0]     cw_cell = 0;
  logic           desc_valid;
  logic           desc_ready = 1;
  desc_t          desc;
  logic           frame_end_valid;
  frame_end_t     frame_end;
  logic           report_in_valid;
  logic           report_in_ready = 0;
  logic [7:0]     report_in_slot;
  logic           neighbour_req_valid;
  logic           neighbour_req_ready = 0;
  logic           neighbour_req_v6;
  logic           neighbour_req_late;
  logic [3:0]     copy_addr = 0;
  logic [63:0]    copy_block;
  logic           parse_event_valid;
  parse_event_t   parse_event;

  qlb_parser #(.PORT(0)) dut (
    .clk(clk), .rst(rst), .cfg(cfg),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_flush(in_flush),
    .cw_valid(cw_valid), .cw_ready(cw_ready), .cw(cw), .cw_cell(cw_cell),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .frame_end_valid(frame_end_valid), .frame_end(frame_end),
    .report_in_valid(report_in_valid), .report_in_ready(report_in_ready), .report_in_slot(report_in_slot),
    .neighbour_req_valid(neighbour_req_valid), .neighbour_req_ready(neighbour_req_ready),
    .neighbour_req_v6(neighbour_req_v6), .neighbour_req_late(neighbour_req_late),
    .copy_addr(copy_addr), .copy_block(copy_block),
    .parse_event_valid(parse_event_valid), .parse_event(parse_event)
  );

  //--------------------------------------------------------------------------
  // input queue, filled at line rate or all at once; a flush is an entry too

  typedef struct {
    bit          flush;
    logic [35:0] word;
  } entry_t;

  entry_t input_queue[$];
  int max_depth = 0;
  int stall_percent = 0;

  // Inputs change on the falling edge. Transfers are taken from the settled
  // values just after it and happen on the next rising edge.
  bytes_t cell_bytes;
  int     cell_count = 0;
  int     first_index = -1;
  logic [7:0] quarter_bytes [64];
  int     next_quarter = 0;
  int     last_quarters = 0;     // quarters of the last cell written
  desc_t  descs[$];
  frame_end_t frame_ends[$];
  report_in_t reports[$];
  neighbour_req_t neighbours[$];
  parse_event_t events[$];
  bit order_error = 0;

  // Host side of the copy port. A report or request is read a block a cycle in the order of
  // the host, and with stalls read again after a random hold, which must give the same
  // blocks, before it is taken. The record is assembled as the host assembles it.
  int          read_list[$];
  int          read_index = 0;
  int          read_last = -1;
  int          read_pass = 0;
  int          read_hold = 0;
  bit          reading = 0;
  bit          read_report = 0;
  logic [63:0] read_block [16];
  int          read_errors = 0;

  function automatic report_in_t read_report_record();
    report_in_t r;
    r.port = 3'd0;
    for (int b = 0; b < 8; b++) r.payload[511 - 64*b -: 64] = read_block[b];
    r.src_mac = read_block[8][63:16];
    r.src_udp = read_block[9][63:48];
    r.src_ip  = read_block[9][31:0];
    return r;
  endfunction

  function automatic neighbour_req_t read_request_record();
    neighbour_req_t n;
    n.port    = 3'd0;
    n.v6      = neighbour_req_v6;
    n.src_mac = read_block[8][63:16];
    if (n.v6) begin
      n.target_ip = {read_block[0], read_block[1]};
      n.src_ip    = {read_block[11][63:32], read_block[9][31:0], read_block[10]};
    end else begin
      n.target_ip = {80'd0, 16'hFFFF, read_block[1][31:0]};
      n.src_ip    = {80'd0, 16'hFFFF, read_block[9][15:0], read_block[10][63:48]};
    end
    return n;
  endfunction

  // A busy frame generator loads no request. It answers one that is marked late after the
  // six cycles that the hold links and its two registers take in the core.
  bit host_busy = 0;
  int late_cycles = 0;
  int late_answers = 0;

  task automatic busy_host();
    if (!host_busy) return;
    if (neighbour_req_valid && neighbour_req_late) late_cycles++;
    else                                           late_cycles = 0;
    if (late_cycles == 6) begin
      neighbour_req_ready = 1;
      late_answers++;
    end
  endtask

  task automatic copy_reader();
    report_in_ready     = 0;
    neighbour_req_ready = 0;
    if (reading && read_last >= 0) begin
      if (read_pass == 0)                         read_block[read_last] = copy_block;
      else if (read_block[read_last] !== copy_block) read_errors++;
    end
    read_last = -1;
    if (!reading && (report_in_valid || (neighbour_req_valid && !host_busy)) &&
        $urandom_range(99) >= stall_percent) begin
      reading     = 1;
      read_report = report_in_valid;
      read_index  = 0;
      read_pass   = 0;
      read_hold   = stall_percent == 0 ? 0 : $urandom_range(20);
      if (read_report) read_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
      else             read_list = '{0, 1, 8, 9, 10, 11};
    end
    if (reading) begin
      if (read_index < read_list.size()) begin
        copy_addr  = 4'(read_list[read_index]);
        read_last  = read_list[read_index];
        read_index++;
      end else if (read_hold > 0) begin
        read_hold--;
      end else if (read_pass == 0 && stall_percent != 0) begin
        read_pass  = 1;
        read_index = 0;
      end else begin
        reading = 0;
        if (read_report && report_in_slot !== read_block[0][47:40]) read_errors++;
        if (read_report) report_in_ready = 1;
        else             neighbour_req_ready = 1;
      end
    end
  endtask

  always @(negedge clk) begin
    in_flush = 0;
    if (input_queue.size() != 0 && input_queue[0].flush) begin
      in_flush = 1;
      in_valid = 0;
      void'(input_queue.pop_front());
    end else begin
      in_valid = input_queue.size() != 0;
      if (in_valid) in_data = input_queue[0].word;
    end
    cw_ready            = $urandom_range(99) >= stall_percent;
    desc_ready          = $urandom_range(99) >= stall_percent;
    copy_reader();
    busy_host();
    #1;
    if (in_valid && in_ready) begin
      if (debug) $display("%0t take %h", $time, in_data);
      void'(input_queue.pop_front());
    end
    if (debug && parse_event_valid) $display("%0t event %p", $time, parse_event);
    if (debug && desc_valid && desc_ready) $display("%0t desc cls %0d", $time, desc.cls);
    if (debug && cw_valid && cw_ready) $display("%0t quarter %0d first %0d last %0d", $time, cw.quarter, cw.first, cw.last);
    if (input_queue.size() > max_depth) max_depth = input_queue.size();

    // Quarters of a cell come in order. A cell left unfinished at a frame
    // end is given up, and the next cell starts again at quarter 0.
    if (cw_valid && cw_ready) begin
      if (cw.quarter == 2'd0) begin
        next_quarter = 0;
        foreach (quarter_bytes[k]) quarter_bytes[k] = 8'h00;
      end
      if (int'(cw.quarter) != next_quarter || (cw.quarter == 2'd3 && !cw.last)) begin
        check(0, $sformatf("quarter %0d after %0d quarters, last %0d", cw.quarter, next_quarter, cw.last));
      end
      for (int k = 0; k < 16; k++) quarter_bytes[16 * int'(cw.quarter) + k] = cw.data[8*k +: 8];
      next_quarter = int'(cw.quarter) + 1;
      if (cw.last) begin
        if (cw.first) begin
          if (cell_count != 0) order_error = 1;
          first_index = cw_cell;
        end else if (cell_count == 0) order_error = 1;
        for (int k = 0; k < 64; k++) cell_bytes.push_back(quarter_bytes[k]);
        cell_count++;
        last_quarters = next_quarter;
        next_quarter = 0;
      end
    end
    if (desc_valid && desc_ready) descs.push_back(desc);
    if (frame_end_valid) begin
      if (descs.size() == 0) order_error = 1;
      frame_ends.push_back(frame_end);
    end
    if (report_in_valid && report_in_ready) reports.push_back(read_report_record());
    if (neighbour_req_valid && neighbour_req_ready) neighbours.push_back(read_request_record());
    if (parse_event_valid) events.push_back(parse_event);
  end

  always @(posedge clk) if (cw_valid && cw_ready && cw.last) cw_cell <= cw_cell + 9'd1;

  // words of one frame; cut_at ends the frame early with an abort or a flush
  function automatic void frame_words(ref entry_t q[$], input bytes_t frame, input int cut_at = -1,
                                      input bit flush = 0, input int abort_reason = 1);
    /* verilator no_inline_task */
    int n;
    n = frame.size();
    for (int k = 0; k < n; k += 4) begin
      entry_t e;
      int left;
      left = n - k;
      e.flush = 0;
      e.word = '0;
      if (cut_at >= 0 && k / 4 == cut_at) begin
        if (flush) e.flush = 1;
        else e.word = {FW_ABORT, 16'(n), 11'd0, 5'(abort_reason)};
        q.push_back(e);
        return;
      end
      for (int b = 0; b < 4 && b < left; b++) e.word[8*b +: 8] = frame[k + b];
      if (k == 0)         e.word[35:32] = FW_SOF;
      else if (left <= 4) e.word[35:32] = {2'b01, 2'(left - 1)};
      else                e.word[35:32] = FW_MID;
      if (k == 0 && left <= 4) e.word[35:32] = {2'b01, 2'(left - 1)};
      q.push_back(e);
    end
  endfunction

  function automatic bytes_t with_fcs(input bytes_t frame, input bit corrupt = 0);
    /* verilator no_inline_task */
    logic [31:0] fcs;
    bytes_t b;
    b = frame;
    fcs = fcs_of(frame);
    if (corrupt) fcs ^= 32'h0000_0100;
    for (int k = 0; k < 4; k++) b.push_back(fcs[8*k +: 8]);
    return b;
  endfunction

  //--------------------------------------------------------------------------
  // expectations and the per-frame comparison

  typedef struct {
    string          name;
    parse_outcome_e outcome;
    drop_e          reason;
    bit             cells;        // writes cells, sends a descriptor and a frame end
    class_e         cls;
    drop_e          desc_reason;
    bit             good;
    int             length;       // descriptor length
    bytes_t         dcid;
    int             dcid_length;
    bit             check_fp;
    bytes_t         fp_input;
    bytes_t         data;         // frame without FCS
    int             wire_length;  // bytes with FCS
  } expect_t;

  function automatic expect_t expect_drop(input string name, input bytes_t data, input drop_e reason);
    /* verilator no_inline_task */
    expect_t e;
    e.name = name;
    e.outcome = PO_DROP;
    e.reason = reason;
    e.cells = 0;
    e.data = data;
    e.wire_length = data.size() + 4;
    return e;
  endfunction

  function automatic expect_t expect_desc(input string name, input bytes_t data, input class_e cls, input int length);
    /* verilator no_inline_task */
    expect_t e;
    e.name = name;
    e.outcome = PO_DESC;
    e.reason = DR_NONE;
    e.cells = 1;
    e.cls = cls;
    e.desc_reason = DR_NONE;
    e.good = 1;
    e.length = length;
    e.dcid_length = 0;
    e.check_fp = 0;
    e.data = data;
    e.wire_length = data.size() + 4;
    return e;
  endfunction

  function automatic expect_t expect_cls_drop(input string name, input bytes_t data, input drop_e reason);
    /* verilator no_inline_task */
    expect_t e;
    e = expect_desc(name, data, CLS_DROP, 0);
    e.desc_reason = reason;
    e.reason = reason;
    return e;
  endfunction

  function automatic bytes_t fp_v4(input logic [31:0] address, input int port);
    /* verilator no_inline_task */
    bytes_t b;
    for (int k = 0; k < 10; k++) b.push_back(8'h00);
    b.push_back(8'hFF);
    b.push_back(8'hFF);
    for (int k = 0; k < 4; k++) b.push_back(address[31 - 8*k -: 8]);
    put16(b, port);
    return b;
  endfunction

  function automatic bytes_t fp_v6(input logic [127:0] address, input int port);
    /* verilator no_inline_task */
    bytes_t b;
    for (int k = 0; k < 16; k++) b.push_back(address[127 - 8*k -: 8]);
    put16(b, port);
    return b;
  endfunction

  function automatic expect_t expect_quic(input string name, input bytes_t data, input class_e cls, input int udp_length,
                                          input bytes_t dcid, input bytes_t fp_input);
    /* verilator no_inline_task */
    expect_t e;
    e = expect_desc(name, data, cls, udp_length);
    e.dcid = dcid;
    e.dcid_length = dcid.size();
    e.check_fp = 1;
    e.fp_input = fp_input;
    return e;
  endfunction

  task automatic wait_event(input string name, output bit ok);
    int cycles;
    cycles = 0;
    while (events.size() == 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    ok = events.size() != 0;
    if (!ok) check(0, {name, ": no parse event"});
  endtask

  task automatic compare(input expect_t e);
    bit ok;
    parse_event_t ev;
    wait_event(e.name, ok);
    if (!ok) return;
    repeat (2) @(posedge clk);
    ev = events.pop_front();
    check(ev.port == 0, {e.name, ": event port"});
    check(ev.outcome == e.outcome, $sformatf("%s: outcome %0d, expected %0d", e.name, ev.outcome, e.outcome));
    check(ev.reason == e.reason, $sformatf("%s: reason %0d, expected %0d", e.name, ev.reason, e.reason));
    check(ev.length == 11'(e.wire_length > 2047 ? 2047 : e.wire_length),
          $sformatf("%s: event length %0d, expected %0d", e.name, ev.length, e.wire_length));
    check(!order_error, {e.name, ": output order"});

    if (e.cells) begin
      check(descs.size() == 1, $sformatf("%s: %0d descriptors", e.name, descs.size()));
      check(frame_ends.size() == 1, $sformatf("%s: %0d frame ends", e.name, frame_ends.size()));
      if (descs.size() != 0) begin
        desc_t d;
        d = descs.pop_front();
        check(d.cls == e.cls, $sformatf("%s: class %0d, expected %0d", e.name, d.cls, e.cls));
        check(d.reason == e.desc_reason, $sformatf("%s: descriptor reason %0d", e.name, d.reason));
        check(d.handle == 9'(first_index), {e.name, ": handle is the first cell"});
        check(d.port == 0, {e.name, ": descriptor port"});
        if (e.cls != CLS_DROP) begin
          check(d.length == 11'(e.length), $sformatf("%s: descriptor length %0d, expected %0d", e.name, d.length, e.length));
          check(d.dst_mac == {e.data[0], e.data[1], e.data[2], e.data[3], e.data[4], e.data[5]}, {e.name, ": dst_mac"});
        end
        if (e.check_fp) begin
          logic [135:0] dcid;
          logic [63:0] fp;
          dcid = '0;
          foreach (e.dcid[k]) if (k < 17) dcid[135 - 8*k -: 8] = e.dcid[k];
          fp = toeplitz(e.fp_input, FP_KEY);
          if (plant) fp ^= 64'h1;
          check(d.dcid == dcid, $sformatf("%s: DCID %h, expected %h", e.name, d.dcid, dcid));
          check(d.dcid_len == 5'(e.dcid_length), $sformatf("%s: DCID length %0d", e.name, d.dcid_len));
          check(d.fp == fp, $sformatf("%s: fingerprint %h, expected %h", e.name, d.fp, fp));
        end
      end
      if (frame_ends.size() != 0) begin
        frame_end_t f;
        int length;
        f = frame_ends.pop_front();
        length = e.good ? e.data.size() : f.length;
        check(f.good == e.good, $sformatf("%s: frame end good %0d", e.name, f.good));
        check(f.handle == 9'(first_index), {e.name, ": frame end handle"});
        if (e.good) check(f.length == 11'(e.data.size()), $sformatf("%s: frame end length %0d", e.name, f.length));
        check(cell_bytes.size() == 64 * ((length + 63) / 64), $sformatf("%s: %0d cells for %0d bytes", e.name, cell_count, length));
        // a good frame ends its last cell with the quarter of its last byte
        if (e.good && length > 0)
          check(last_quarters == (length - 64 * ((length - 1) / 64) + 15) / 16,
                $sformatf("%s: %0d quarters in the last cell for %0d bytes", e.name, last_quarters, length));
        for (int k = 0; k < length && k < cell_bytes.size() && k < e.data.size(); k++)
          if (cell_bytes[k] != e.data[k]) begin
            check(0, $sformatf("%s: cell byte %0d", e.name, k));
            break;
          end
      end
    end else begin
      check(cell_count == 0, $sformatf("%s: %0d cells written", e.name, cell_count));
      check(descs.size() == 0, {e.name, ": no descriptor"});
      check(frame_ends.size() == 0, {e.name, ": no frame end"});
    end

    if (e.outcome == PO_REPORT) begin
      check(reports.size() == 1, {e.name, ": one report"});
      if (reports.size() != 0) begin
        report_in_t r;
        logic [511:0] payload;
        r = reports.pop_front();
        for (int k = 0; k < 64; k++) payload[511 - 8*k -: 8] = e.data[42 + k];
        check(r.payload == payload, {e.name, ": report payload"});
        check(r.src_ip == {e.data[26], e.data[27], e.data[28], e.data[29]}, {e.name, ": report source address"});
        check(r.src_udp == {e.data[34], e.data[35]}, {e.name, ": report source port"});
        check(r.src_mac == {e.data[6], e.data[7], e.data[8], e.data[9], e.data[10], e.data[11]}, {e.name, ": report source MAC"});
      end
    end else check(reports.size() == 0, {e.name, ": no report"});

    if (e.outcome != PO_NEIGHBOUR) check(neighbours.size() == 0, {e.name, ": no neighbour request"});

    cell_bytes = {};
    cell_count = 0;
    descs.delete();
    frame_ends.delete();
    order_error = 0;
  endtask

  // One checker compares every frame, so the comparison exists once.
  expect_t expected[$];
  bit checker_busy = 0;

  initial forever begin
    expect_t e;
    wait (expected.size() != 0);
    checker_busy = 1;
    e = expected[0];
    compare(e);
    void'(expected.pop_front());
    checker_busy = 0;
  end

  task automatic run_case(input expect_t e, input bytes_t frame_bytes, input int cut_at = -1, input bit flush = 0,
                          input int abort_reason = 1);
    frame_words(input_queue, frame_bytes, cut_at, flush, abort_reason);
    expected.push_back(e);
    wait (expected.size() == 0);
    @(posedge clk);
  endtask

  // Frames back to back at line rate: a word every 32 ns and a 20-byte gap.
  // Every descriptor is checked, and the input backlog must stay small.
  task automatic line_rate(input string name, input bytes_t frame, input bytes_t fp_input, input bytes_t dcid);
    int frames;
    realtime next;
    logic [135:0] dcid_bits;
    logic [63:0] fp;
    dcid_bits = '0;
    foreach (dcid[k]) if (k < 17) dcid_bits[135 - 8*k -: 8] = dcid[k];
    fp = toeplitz(fp_input, FP_KEY);
    stall_percent = 30;
    max_depth = 0;
    events.delete();
    descs.delete();
    frames = 200;
    fork
      begin
        entry_t words[$];
        frame_words(words, with_fcs(frame));
        next = $realtime;
        for (int n = 0; n < frames; n++) begin
          foreach (words[k]) begin
            next += 32.0;
            #(next - $realtime);
            input_queue.push_back(words[k]);
          end
          next += 20 * 8.0;
        end
      end
      begin
        int seen;
        seen = 0;
        while (seen < frames) begin
          @(posedge clk);
          if (events.size() != 0) begin
            parse_event_t ev;
            ev = events.pop_front();
            if (ev.outcome == PO_DESC && ev.reason == DR_NONE) seen++;
            else begin
              check(0, {name, ": unexpected outcome"});
              seen++;
            end
            foreach (descs[k])
              if (descs[k].fp != fp || descs[k].dcid != dcid_bits) begin
                check(0, $sformatf("%s: descriptor %0d fingerprint %h", name, seen, descs[k].fp));
                break;
              end
            descs.delete();
            frame_ends.delete();
            cell_bytes = {};
            cell_count = 0;
          end
        end
      end
    join
    $display("%s: %0d frames of %0d bytes, input backlog at most %0d words", name, frames, frame.size() + 4, max_depth);
    check(max_depth <= 24, $sformatf("%s: input backlog at most %0d words", name, max_depth));
  endtask

  // Neighbour requests at line rate behind a busy frame generator: rounds of four ARP
  // requests and a data frame, all of minimum size. Each request must be marked late by the
  // next frame and let go, every data frame must pass, and the backlog must stay small.
  task automatic neighbour_rate(input bytes_t request, input bytes_t data, input bytes_t dcid);
    localparam int ROUNDS = 50;
    int requests, passed_frames, wrong;
    realtime next;
    entry_t request_words[$], data_words[$];
    frame_words(request_words, with_fcs(request));
    frame_words(data_words, with_fcs(data));
    stall_percent = 0;
    max_depth = 0;
    late_answers = 0;
    host_busy = 1;
    events.delete();
    descs.delete();
    neighbours.delete();
    fork
      begin
        next = $realtime;
        for (int n = 0; n < 5 * ROUNDS; n++) begin
          if (n % 5 == 4) begin
            foreach (data_words[k]) begin
              next += 32.0;
              #(next - $realtime);
              input_queue.push_back(data_words[k]);
            end
          end else begin
            foreach (request_words[k]) begin
              next += 32.0;
              #(next - $realtime);
              input_queue.push_back(request_words[k]);
            end
          end
          next += 20 * 8.0;
        end
      end
      begin
        requests = 0;
        passed_frames = 0;
        wrong = 0;
        for (int t = 0; t < 40000 && requests + passed_frames < 5 * ROUNDS; t++) begin
          @(posedge clk);
          if (events.size() != 0) begin
            parse_event_t ev;
            ev = events.pop_front();
            if ((requests + passed_frames) % 5 == 4) begin
              if (ev.outcome == PO_DESC && ev.reason == DR_NONE) passed_frames++;
              else wrong++;
            end else begin
              if (ev.outcome == PO_NEIGHBOUR && ev.reason == DR_NONE) requests++;
              else wrong++;
            end
          end
        end
      end
    join
    host_busy = 0;
    foreach (descs[k]) if (descs[k].cls != CLS_SHORT || descs[k].dcid[135 -: 8] != dcid[0]) wrong++;
    $display("neighbour requests behind a busy frame generator: %0d requests, %0d let go late, %0d data frames, input backlog at most %0d words",
             requests, late_answers, passed_frames, max_depth);
    check(requests == 4 * ROUNDS && late_answers == requests && passed_frames == ROUNDS && wrong == 0 &&
          descs.size() == ROUNDS && neighbours.size() == requests,
          $sformatf("busy frame generator: %0d requests, %0d late, %0d data frames, %0d wrong",
                    requests, late_answers, passed_frames, wrong));
    check(max_depth <= 24, $sformatf("busy frame generator: input backlog at most %0d words", max_depth));
    descs.delete();
    frame_ends.delete();
    neighbours.delete();
    cell_bytes = {};
    cell_count = 0;
  endtask

  //--------------------------------------------------------------------------
  // cases

  initial begin
    bytes_t dcid;
    bytes_t dcid8;
    bytes_t payload;
    bytes_t frame;
    expect_t e;

    if ($test$plusargs("plant")) plant = 1;
    if ($test$plusargs("debug")) debug = 1;

    // reference self-checks
    begin
      bytes_t s = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      bytes_t rss;
      logic [63:0] h;
      check(fcs_of(s) == 32'hCBF43926, "CRC-32 check value of 123456789");
      // Microsoft, Verifying the RSS Hash Calculation: the first IPv4 example
      // with ports, 66.9.149.187:2794 to 161.142.100.80:1766, hash 0x51ccc178.
      rss = '{8'd66, 8'd9, 8'd149, 8'd187, 8'd161, 8'd142, 8'd100, 8'd80, 8'h0A, 8'hEA, 8'h06, 8'hE6};
      h = toeplitz(rss, FP_KEY);
      check(h[63:32] == 32'h51CCC178, $sformatf("Toeplitz against the RSS example: %h", h[63:32]));
    end

    cfg = '0;
    cfg.port_enable   = 6'b111111;
    cfg.port_role     = '0;
    cfg.port_mac[0]   = PORT_MAC;
    cfg.quic_port     = 16'd443;
    cfg.report_port   = 16'd7447;
    cfg.fp_key        = FP_KEY;

    for (int k = 0; k < 17; k++) dcid.push_back(8'(8'h40 + k * 11));
    for (int k = 0; k < 8; k++) dcid8.push_back(8'(8'h90 + k));

    repeat (5) @(posedge clk);
    rst = 0;
    repeat (5) @(posedge clk);

    for (int pass = 0; pass < 2; pass++) begin
      stall_percent = pass == 0 ? 0 : 30;

      // client port, QUIC
      set_port(1, 0);
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50123, 443, quic_short(dcid, 30)))});
      run_case(expect_quic("short header IPv4", frame, CLS_SHORT, 8 + 48, dcid, fp_v4(CLIENT_V4, 50123)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(4433, 443, quic_short(dcid, 0)))});
      run_case(expect_quic("minimum short header IPv4", frame, CLS_SHORT, 8 + 18, dcid, fp_v4(CLIENT_V4, 4433)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h86DD), ipv6(CLIENT_V6, CARD_V6, 17, udp(40000, 443, quic_short(dcid, 100)))});
      run_case(expect_quic("short header IPv6", frame, CLS_SHORT, 8 + 118, dcid, fp_v6(CLIENT_V6, 40000)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800, 16'h0064), ipv4(CLIENT_V4, CARD_V4, 17, udp(1111, 443, quic_short(dcid, 20)))});
      run_case(expect_quic("short header VLAN", frame, CLS_SHORT, 8 + 38, dcid, fp_v4(CLIENT_V4, 1111)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800, 16'h0065), ipv4(CLIENT_V4, CARD_V4, 17, udp(2222, 443, quic_short(dcid, 20)), 15)});
      run_case(expect_quic("short header IPv4 options VLAN", frame, CLS_SHORT, 8 + 38, dcid, fp_v4(CLIENT_V4, 2222)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3333, 443, quic_long(0, 32'h1, dcid, 8, 1150)))});
      run_case(expect_quic("Initial", frame, CLS_INITIAL, 8 + 1 + 4 + 1 + 17 + 1 + 8 + 1150, dcid, fp_v4(CLIENT_V4, 3333)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h86DD), ipv6(CLIENT_V6, CARD_V6, 17, udp(3334, 443, quic_long(1, 32'h1, dcid8, 20, 40)))});
      run_case(expect_quic("0-RTT, 8-byte DCID", frame, CLS_ZERO_RTT, 8 + 1 + 4 + 1 + 8 + 1 + 20 + 40, dcid8, fp_v6(CLIENT_V6, 3334)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3335, 443, quic_long(2, 32'h1, dcid, 0, 10)))});
      run_case(expect_quic("Handshake", frame, CLS_HANDSHAKE, 8 + 1 + 4 + 1 + 17 + 1 + 10, dcid, fp_v4(CLIENT_V4, 3335)), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3336, 443, quic_long(3, 32'h1, dcid8, 8, 20)))});
      run_case(expect_cls_drop("Retry", frame, DR_NOT_FORWARDED), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3337, 443, quic_long(0, 32'h0, dcid8, 8, 20)))});
      run_case(expect_cls_drop("version 0", frame, DR_NOT_FORWARDED), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3338, 443, quic_long(0, 32'h1, fill(21, 1), 8, 20)))});
      run_case(expect_cls_drop("DCID of 21 bytes", frame, DR_MALFORMED), with_fcs(frame));

      payload = quic_long(0, 32'h1, dcid8, 0, 0);
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3339, 443, payload, 8 + 10))});
      run_case(expect_cls_drop("long header past the UDP payload", frame, DR_MALFORMED), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3340, 443, quic_short(fill(10, 2), 0)))});
      run_case(expect_cls_drop("short header past the UDP payload", frame, DR_MALFORMED), with_fcs(frame));

      // an Initial behind a VLAN tag and IPv4 options, DCID ending at byte 111
      payload = quic_long(0, 32'h1, fill(20, 7), 30, 300);
      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800, 16'h0066), ipv4(CLIENT_V4, CARD_V4, 17, udp(3341, 443, payload), 15)};
      begin
        bytes_t first17;
        for (int k = 0; k < 17; k++) first17.push_back(payload[6 + k]);
        e = expect_quic("Initial, 20-byte DCID after 86 header bytes", frame, CLS_INITIAL, 8 + payload.size(), first17, fp_v4(CLIENT_V4, 3341));
        e.dcid_length = 20;
        run_case(e, with_fcs(frame));
      end

      // headers cut short by the frame end are parser drops without cells
      payload = quic_long(0, 32'h1, dcid, 8, 100);
      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h86DD), ipv6(CLIENT_V6, CARD_V6, 17, udp(3342, 443, payload))};
      while (frame.size() > 80) void'(frame.pop_back());
      run_case(expect_drop("Initial cut short inside its DCID", frame, DR_MALFORMED), with_fcs(frame));

      // a UDP datagram that runs past the frame end, found after cut-through
      frame = {eth(OTHER_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 80, fill(300, 17)))};
      while (frame.size() > 200) void'(frame.pop_back());
      e = expect_desc("UDP datagram past the frame end", frame, CLS_OTHER, 14 + 20 + 8 + 300);
      e.good = 0;
      e.reason = DR_MALFORMED;
      run_case(e, with_fcs(frame));

      // every length of the last FIFO word
      for (int extra = 0; extra < 4; extra++) begin
        frame = {eth(OTHER_MAC, CLIENT_MAC, 16'h88B5), fill(47 + extra, 20 + extra)};
        run_case(expect_desc($sformatf("non-IP unicast of %0d bytes", frame.size()), frame, CLS_OTHER, 0), with_fcs(frame));
        run_case(expect_drop($sformatf("bad FCS, %0d bytes", frame.size()), frame, DR_FCS), with_fcs(frame, 1));
      end

      // A configuration write after the frame's first word leaves that frame
      // as the configuration at its start decided it. The port is disabled
      // and turned into a server port, its MAC, UDP ports and fingerprint key
      // change, and the frame is still a short header with the old key.
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50124, 443, quic_short(dcid, 30)))});
      fork
        run_case(expect_quic("configuration write inside a frame", frame, CLS_SHORT, 8 + 48, dcid,
                             fp_v4(CLIENT_V4, 50124)), with_fcs(frame));
        begin
          wait (dut.in_frame);
          @(negedge clk);
          cfg.port_enable[0] = 1'b0;
          cfg.port_role[0]   = 1'b1;
          cfg.port_mac[0]    = OTHER_MAC;
          cfg.quic_port      = 16'd444;
          cfg.report_port    = 16'd443;
          cfg.fp_key         = ~FP_KEY;
          wait (!dut.in_frame);
          @(negedge clk);
          cfg.port_enable[0] = 1'b1;
          cfg.port_role[0]   = 1'b0;
          cfg.port_mac[0]    = PORT_MAC;
          cfg.quic_port      = 16'd443;
          cfg.report_port    = 16'd7447;
          cfg.fp_key         = FP_KEY;
        end
      join

      // a write between frames applies to the next one
      cfg.quic_port = 16'd444;
      run_case(expect_desc("QUIC port changed before the frame", frame, CLS_OTHER, 14 + 20 + 8 + 48), with_fcs(frame));
      cfg.quic_port = 16'd443;

      // client port, other traffic
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 53, fill(40, 3)))});
      run_case(expect_desc("UDP to another port", frame, CLS_OTHER, 14 + 20 + 8 + 40), with_fcs(frame));

      frame = pad60({eth(OTHER_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 10)))});
      run_case(expect_desc("QUIC to another MAC", frame, CLS_OTHER, 14 + 20 + 8 + 28), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 10)), 5, 16'h2000)});
      run_case(expect_desc("IPv4 fragment", frame, CLS_OTHER, 14 + 20 + 8 + 28), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 1, fill(8, 4))});
      run_case(expect_desc("small ICMP, padded", frame, CLS_OTHER, 60), with_fcs(frame));

      frame = pad60({eth(OTHER_MAC, CLIENT_MAC, 16'h88B5), fill(100, 5)});
      run_case(expect_desc("non-IP unicast", frame, CLS_OTHER, 0), with_fcs(frame));

      frame = pad60({eth(48'hFFFF_FFFF_FFFF, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 10)))});
      run_case(expect_cls_drop("broadcast", frame, DR_NOT_FORWARDED), with_fcs(frame));

      frame = pad60({eth(48'h3333_0000_0001, CLIENT_MAC, 16'h86DD), ipv6(CLIENT_V6, CARD_V6, 17, udp(1, 2, fill(10, 6)))});
      run_case(expect_cls_drop("IPv6 multicast", frame, DR_NOT_FORWARDED), with_fcs(frame));

      // neighbour requests
      payload = {};
      put16(payload, 1);
      put16(payload, 16'h0800);
      payload.push_back(8'd6);
      payload.push_back(8'd4);
      put16(payload, 1);
      put_bytes(payload, mac_bytes(CLIENT_MAC));
      for (int k = 0; k < 4; k++) payload.push_back(CLIENT_V4[31 - 8*k -: 8]);
      for (int k = 0; k < 6; k++) payload.push_back(8'h00);
      for (int k = 0; k < 4; k++) payload.push_back(CARD_V4[31 - 8*k -: 8]);
      frame = pad60({eth(48'hFFFF_FFFF_FFFF, CLIENT_MAC, 16'h0806), payload});
      e = expect_drop("ARP request", frame, DR_NONE);
      e.outcome = PO_NEIGHBOUR;
      run_case(e, with_fcs(frame));
      check(neighbours.size() == 1, "ARP request: one neighbour request");
      if (neighbours.size() != 0) begin
        neighbour_req_t n;
        n = neighbours.pop_front();
        check(!n.v6 && n.src_mac == CLIENT_MAC && n.src_ip == {80'd0, 16'hFFFF, CLIENT_V4} &&
              n.target_ip == {80'd0, 16'hFFFF, CARD_V4}, "ARP request fields");
      end

      payload = {};
      payload.push_back(8'd135);
      payload.push_back(8'd0);
      put16(payload, 0);
      put16(payload, 0);
      put16(payload, 0);
      for (int k = 0; k < 16; k++) payload.push_back(CARD_V6[127 - 8*k -: 8]);
      payload.push_back(8'd1);
      payload.push_back(8'd1);
      put_bytes(payload, mac_bytes(CLIENT_MAC));
      frame = pad60({eth(48'h3333_FF00_0001, CLIENT_MAC, 16'h86DD), ipv6(CLIENT_V6, 128'hFF02_0000_0000_0000_0000_0001_FF00_0001, 58, payload)});
      e = expect_drop("neighbour solicitation", frame, DR_NONE);
      e.outcome = PO_NEIGHBOUR;
      run_case(e, with_fcs(frame));
      check(neighbours.size() == 1, "neighbour solicitation: one neighbour request");
      if (neighbours.size() != 0) begin
        neighbour_req_t n;
        n = neighbours.pop_front();
        check(n.v6 && n.src_mac == CLIENT_MAC && n.src_ip == CLIENT_V6 && n.target_ip == CARD_V6, "neighbour solicitation fields");
      end

      // the frame generator, not the parser, refuses a solicitation from ::
      frame = pad60({eth(48'h3333_FF00_0001, CLIENT_MAC, 16'h86DD), ipv6('0, 128'hFF02_0000_0000_0000_0000_0001_FF00_0001, 58, payload)});
      e = expect_drop("solicitation from the unspecified address", frame, DR_NONE);
      e.outcome = PO_NEIGHBOUR;
      run_case(e, with_fcs(frame));
      check(neighbours.size() == 1, "solicitation from the unspecified address: one neighbour request");
      neighbours.delete();

      frame = pad60({eth(48'hFFFF_FFFF_FFFF, CLIENT_MAC, 16'h0806), payload});
      frame = pad60({eth(48'hFFFF_FFFF_FFFF, CLIENT_MAC, 16'h0806), fill(28, 8)});
      run_case(expect_cls_drop("broadcast ARP that is not a request", frame, DR_NOT_FORWARDED), with_fcs(frame));

      // integrity
      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), fill(30, 9)};
      run_case(expect_drop("runt", frame, DR_RUNT), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50123, 443, quic_short(dcid, 4)))});
      run_case(expect_drop("bad FCS in one cell", frame, DR_FCS), with_fcs(frame, 1));

      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50124, 443, quic_short(dcid, 150)))};
      e = expect_quic("bad FCS after cut-through", frame, CLS_SHORT, 8 + 168, dcid, fp_v4(CLIENT_V4, 50124));
      e.good = 0;
      e.reason = DR_FCS;
      run_case(e, with_fcs(frame, 1));

      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 80, fill(1600, 10)))};
      e = expect_desc("too long", frame, CLS_OTHER, 0);
      e.good = 0;
      e.reason = DR_TOO_LONG;
      run_case(e, with_fcs(frame));

      frame = {eth(OTHER_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 80, fill(1472, 11)))};
      run_case(expect_desc("1,514 bytes", frame, CLS_OTHER, 1514), with_fcs(frame));

      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 300)))};
      e = expect_quic("overflow abort after the first cell", frame, CLS_SHORT, 8 + 318, dcid, fp_v4(CLIENT_V4, 3000));
      e.good = 0;
      e.reason = DR_RX_OVERFLOW;
      run_case(e, with_fcs(frame), 40, 0, DR_RX_OVERFLOW);

      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 300)))};
      e = expect_quic("clock loss after the first cell", frame, CLS_SHORT, 8 + 318, dcid, fp_v4(CLIENT_V4, 3000));
      e.good = 0;
      e.reason = DR_CLOCK_LOSS;
      e.wire_length = 4 * 50;
      run_case(e, with_fcs(frame), 50, 1);

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 4)))});
      run_case(expect_drop("PHY error in the first cell", frame, DR_FCS), with_fcs(frame), 5, 0, DR_FCS);

      // an abort as the frame's first word is a frame of its own length
      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 1400)))};
      run_case(expect_drop("PHY error in the first word", frame, DR_FCS), with_fcs(frame), 0, 0, DR_FCS);

      // a frame that ends inside its first word
      frame = '{8'h01, 8'h02, 8'h03};
      e = expect_drop("three-byte fragment", frame, DR_RUNT);
      e.wire_length = 3;
      run_case(e, frame);

      // disabled port
      set_port(0, 0);
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50123, 443, quic_short(dcid, 30)))});
      run_case(expect_drop("disabled port", frame, DR_PORT_DISABLED), with_fcs(frame));

      // server port
      set_port(1, 1);
      payload = fill(64, 12);
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(9000, 7447, payload))});
      e = expect_drop("report", frame, DR_NONE);
      e.outcome = PO_REPORT;
      run_case(e, with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(9000, 7447, fill(60, 13)))});
      run_case(expect_drop("report of 60 bytes", frame, DR_REPORT_BAD), with_fcs(frame));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(9000, 7447, fill(64, 14)))});
      run_case(expect_drop("report with bad FCS", frame, DR_FCS), with_fcs(frame, 1));

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800, 16'h0067), ipv4(CLIENT_V4, CARD_V4, 17, udp(9000, 7447, fill(64, 15)), 15)});
      e = expect_drop("report with IPv4 options and VLAN", frame, DR_NONE);
      e.outcome = PO_REPORT;
      frame_words(input_queue, with_fcs(frame));
      begin
        bit ok;
        wait_event(e.name, ok);
        repeat (2) @(posedge clk);
        if (ok) begin
          parse_event_t ev;
          ev = events.pop_front();
          check(ev.outcome == PO_REPORT && cell_count == 0 && reports.size() == 1, {e.name, ": consumed without cells"});
          if (reports.size() != 0) begin
            report_in_t r;
            logic [511:0] expected;
            r = reports.pop_front();
            for (int k = 0; k < 64; k++) expected[511 - 8*k -: 8] = frame[18 + 60 + 8 + k];
            check(r.payload == expected, {e.name, ": payload"});
          end
        end
        cell_bytes = {};
        cell_count = 0;
      end

      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 30)))});
      run_case(expect_desc("QUIC from a server port", frame, CLS_SERVER, 14 + 20 + 8 + 48), with_fcs(frame));

      frame = pad60({eth(OTHER_MAC, CLIENT_MAC, 16'h86DD), ipv6(CARD_V6, CLIENT_V6, 6, fill(200, 16))});
      run_case(expect_desc("IPv6 TCP from a server port", frame, CLS_SERVER, 14 + 40 + 200), with_fcs(frame));
    end

    // core reset in the middle of a frame, then a frame from the first cycle after it
    begin
      bit quiet;
      set_port(1, 0);
      stall_percent = 0;
      frame = {eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(3000, 443, quic_short(dcid, 400)))};
      frame_words(input_queue, with_fcs(frame));
      wait (cell_count >= 2);
      @(negedge clk);
      rst = 1;
      #1;
      quiet = 1;
      repeat (3) begin
        @(posedge clk);
        #1;
        if (in_ready || cw_valid || desc_valid || report_in_valid || neighbour_req_valid) quiet = 0;
      end
      check(quiet, "nothing accepted or offered while in reset");
      input_queue.delete();
      events.delete();
      descs.delete();
      frame_ends.delete();
      cell_bytes = {};
      cell_count = 0;
      order_error = 0;
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(4000, 443, quic_short(dcid, 2)))});
      frame_words(input_queue, with_fcs(frame));
      @(negedge clk);
      rst = 0;
      expected.push_back(expect_quic("first frame after a core reset", frame, CLS_SHORT, 8 + 20, dcid, fp_v4(CLIENT_V4, 4000)));
      wait (expected.size() == 0);
    end

    // back-to-back minimum frames at line rate, 30% stalls on every output
    set_port(1, 0);
    frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50123, 443, quic_short(dcid, 0)))});
    line_rate("line rate", frame, fp_v4(CLIENT_V4, 50123), dcid);

    // the shortest IPv6 QUIC frame, whose fingerprint has all 18 bytes to hash
    frame = {eth(PORT_MAC, CLIENT_MAC, 16'h86DD), ipv6(CLIENT_V6, CARD_V6, 17, udp(40001, 443, quic_short(dcid, 0)))};
    line_rate("line rate IPv6", frame, fp_v6(CLIENT_V6, 40001), dcid);

    // ARP requests at line rate, each followed by the next frame before any load
    begin
      bytes_t request;
      set_port(1, 0);
      payload = {};
      put16(payload, 1);
      put16(payload, 16'h0800);
      payload.push_back(8'd6);
      payload.push_back(8'd4);
      put16(payload, 1);
      put_bytes(payload, mac_bytes(CLIENT_MAC));
      for (int k = 0; k < 4; k++) payload.push_back(CLIENT_V4[31 - 8*k -: 8]);
      for (int k = 0; k < 6; k++) payload.push_back(8'h00);
      for (int k = 0; k < 4; k++) payload.push_back(CARD_V4[31 - 8*k -: 8]);
      request = pad60({eth(48'hFFFF_FFFF_FFFF, CLIENT_MAC, 16'h0806), payload});
      frame = pad60({eth(PORT_MAC, CLIENT_MAC, 16'h0800), ipv4(CLIENT_V4, CARD_V4, 17, udp(50123, 443, quic_short(dcid, 0)))});
      neighbour_rate(request, frame, dcid);
    end

    // Reports queued back to back behind each other, read with stalls and holds. The next
    // frame waits at the input, so every report must still read as its own.
    begin
      localparam int REPORTS = 12;
      bytes_t sent [REPORTS];
      int seen;
      int wrong;
      set_port(1, 1);
      stall_percent = 30;
      events.delete();
      reports.delete();
      for (int n = 0; n < REPORTS; n++) begin
        logic [47:0] source_mac;
        source_mac = CLIENT_MAC + 48'(n << 8);
        if (n % 3 == 1)
          frame = {eth(PORT_MAC, source_mac, 16'h0800, 16'h0067),
                   ipv4(CLIENT_V4 + 32'(n), CARD_V4, 17, udp(9000 + n, 7447, fill(64, 40 + n)), 6 + n % 10)};
        else
          frame = {eth(PORT_MAC, source_mac, 16'h0800), ipv4(CLIENT_V4 + 32'(n), CARD_V4, 17, udp(9000 + n, 7447, fill(64, 40 + n)))};
        sent[n] = frame;
        frame_words(input_queue, with_fcs(frame));
      end
      seen = 0;
      for (int t = 0; t < 20000 && seen < REPORTS; t++) begin
        @(posedge clk);
        if (events.size() != 0) begin
          parse_event_t ev;
          ev = events.pop_front();
          check(ev.outcome == PO_REPORT, $sformatf("queued reports: outcome %0d", ev.outcome));
          seen++;
        end
      end
      wrong = 0;
      check(reports.size() == REPORTS, $sformatf("queued reports: %0d of %0d taken", reports.size(), REPORTS));
      for (int n = 0; n < REPORTS && reports.size() != 0; n++) begin
        report_in_t r;
        logic [511:0] payload_bits;
        int header;
        r = reports.pop_front();
        header = (n % 3 == 1 ? 18 : 14) + (n % 3 == 1 ? 4 * (6 + n % 10) : 20);
        for (int k = 0; k < 64; k++) payload_bits[511 - 8*k -: 8] = sent[n][header + 8 + k];
        if (r.payload != payload_bits || r.src_ip != CLIENT_V4 + 32'(n) || r.src_udp != 16'(9000 + n) ||
            r.src_mac != CLIENT_MAC + 48'(n << 8)) wrong++;
      end
      check(wrong == 0 && read_errors == 0,
            $sformatf("queued reports: %0d read wrong, %0d blocks changed while held", wrong, read_errors));
      stall_percent = 0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_parser failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_parser time-out");
  end
endmodule
