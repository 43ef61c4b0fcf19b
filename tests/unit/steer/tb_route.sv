// Route stage testbench with its own reference of the steering rules
module tb_route;
  import qlb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                 joined_valid, joined_ready;
  route_request_t       joined;
  logic                 routed_valid, routed_ready;
  route_result_t        routed;
  cfg_t                 cfg;
  logic                 srv_wr_valid, bkt_wr_valid, mac_wr_valid;
  server_write_t        srv_wr;
  bucket_write_t        bkt_wr;
  mac_write_t           mac_wr;
  logic [NUM_SLOTS-1:0] slot_up;
  logic [7:0]           port_query_slot;
  logic [PORT_W-1:0]    port_query_port;

  qlb_route dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // reference tables
  logic [95:0]  ref_sid [256];
  logic [1:0]   ref_state [256];
  logic [2:0]   ref_port [256];
  logic [47:0]  ref_mac [256];
  logic [7:0]   ref_bucket [4096];
  logic         mt_valid [256];
  logic [2:0]   mt_port [256];
  logic [47:0]  mt_mac [256];

  // CRC-32 by byte table, built from the polynomial
  logic [31:0] crc_table [256];

  function automatic logic [31:0] crc_bytes(input logic [7:0] data [], input int count);
    logic [31:0] crc = 32'hffffffff;
    for (int i = 0; i < count; i++) crc = crc_table[(crc ^ 32'(data[i])) & 32'hff] ^ (crc >> 8);
    return ~crc;
  endfunction

  function automatic logic [31:0] dcid_hash_crc(input logic [135:0] dcid, input logic [4:0] len);
    logic [7:0] bytes [] = new[18];
    bytes[0] = {3'b0, len};
    for (int i = 0; i < 17; i++) bytes[i+1] = i < int'(len) ? dcid[135 - 8*i -: 8] : 8'h00;
    return crc_bytes(bytes, 18);
  endfunction

  int mac_hits = 0;

  function automatic routed_t reference(input joined_t j);
    routed_t r;
    int      sid_len;
    logic [7:0] s;
    bit      routable;
    r = '0;
    r.j.g = '{kind: j.g.kind, desc: j.g.desc, rpt: j.g.rpt, key: j.g.key[127:56], cid: j.g.cid,
              fp: j.g.fp, loc: j.g.loc};
    r.j.t = j.t;
    if (j.g.kind != OP_FRAME) return r;
    case (j.g.desc.cls)
      CLS_DROP: r.reason = j.g.desc.reason;
      CLS_SERVER: begin
        r.out_port = cfg.uplink[j.g.desc.port];
        r.out_mac  = cfg.gw_mac;
        if (!(r.out_port < 6 && cfg.port_enable[r.out_port])) r.reason = DR_PORT_DISABLED;
      end
      CLS_OTHER: begin
        logic [7:0] index = 8'h0;
        for (int i = 0; i < 6; i++) index ^= j.g.desc.dst_mac[8*i +: 8];
        r.out_port = mt_port[index];
        r.out_mac  = j.g.desc.dst_mac;
        if (mt_valid[index] && mt_mac[index] == j.g.desc.dst_mac) mac_hits++;
        if (!mt_valid[index] || mt_mac[index] != j.g.desc.dst_mac) r.reason = DR_NO_MAC;
        else if (!(r.out_port < 6 && cfg.port_enable[r.out_port])) r.reason = DR_PORT_DISABLED;
      end
      default: begin
        sid_len = int'(j.a.sid_len);
        s = 8'h00;
        routable = 1'b0;
        if (j.a.valid) begin
          s = j.a.sid[95 - 8*(sid_len-1) -: 8];
          routable = ref_state[s] == 2'd1 && ref_sid[s][95 -: 8*12] >> (8*(12-sid_len))
                     == j.a.sid >> (8*(12-sid_len));
        end
        r.routable = routable;
        r.slot = s;
        if (!routable) begin
          if (j.g.desc.cls inside {CLS_INITIAL, CLS_ZERO_RTT}) begin
            logic [31:0] c = dcid_hash_crc(j.g.key, j.g.dcid_len);
            logic [7:0]  start;
            bit          found = 1'b0;
            r.hashed = 1'b1;
            for (int k = 0; k < 4 && !found; k++) begin
              logic [31:0] x = c ^ cfg.hash_seed[k];
              logic [11:0] h = 12'((x ^ (x >> 12) ^ (x >> 24)) % 4096);
              if (k == 0) start = ref_bucket[h];
              if (ref_state[ref_bucket[h]] == 2'd1) begin
                r.slot = ref_bucket[h];
                found = 1'b1;
              end
            end
            for (int step = 1; step <= 256 && !found; step++) begin
              logic [7:0] candidate = 8'(int'(start) + step);
              if (ref_state[candidate] == 2'd1) begin
                r.slot = candidate;
                found = 1'b1;
              end
            end
            if (!found) r.reason = DR_NO_SERVER;
          end else begin
            r.reason = DR_UNROUTABLE;
          end
        end
        r.out_port = ref_port[r.slot];
        r.out_mac  = ref_mac[r.slot];
        if (r.reason == DR_NONE && !(r.out_port < 6 && cfg.port_enable[r.out_port]))
          r.reason = DR_PORT_DISABLED;
      end
    endcase
    return r;
  endfunction

  // table writes
  task automatic write_server(input int index, input logic [95:0] sid, input logic [1:0] state,
                              input logic [2:0] port, input logic [47:0] mac);
    srv_wr_valid <= 1'b1;
    srv_wr <= '{index: 8'(index), sid: sid, state: state, port: port, mac: mac};
    ref_sid[index] = sid;
    ref_state[index] = state;
    ref_port[index] = port;
    ref_mac[index] = mac;
    @(posedge clk);
    srv_wr_valid <= 1'b0;
  endtask

  task automatic write_mac(input int index, input bit valid, input logic [2:0] port,
                           input logic [47:0] mac);
    mac_wr_valid <= 1'b1;
    mac_wr <= '{index: 8'(index), valid: valid, port: port, mac: mac};
    mt_valid[index] = valid;
    mt_port[index] = port;
    mt_mac[index] = mac;
    @(posedge clk);
    mac_wr_valid <= 1'b0;
  endtask

  // operation generator
  function automatic logic [47:0] random_mac();
    return {$urandom, $urandom} & 48'hfeff_ffff_ffff;
  endfunction

  // a MAC whose bytes XOR to the table index, so that lookups can hit
  function automatic logic [47:0] mac_for_index(input int index);
    logic [47:0] mac = random_mac();
    logic [7:0]  fold = 8'(index);
    for (int i = 1; i < 6; i++) fold ^= mac[8*i +: 8];
    mac[7:0] = fold;
    return mac;
  endfunction

  function automatic joined_t make_op(input int mode);
    joined_t j;
    int      slot;
    int      len;
    j = '0;
    j.g.kind = OP_FRAME;
    j.g.desc.port = 3'($urandom_range(0, 5));
    j.g.desc.handle = 9'($urandom);
    j.g.desc.length = 11'($urandom_range(60, 1500));
    j.g.key = {8'($urandom), $urandom, $urandom, $urandom, $urandom};
    j.g.dcid_len = 5'd17;
    j.g.fp = {$urandom, $urandom};
    j.g.desc.dst_mac = random_mac();
    j.g.cid = {$urandom, $urandom, $urandom, $urandom};
    j.t.hit = table_hit_e'($urandom_range(0, 2));
    j.t.entry = entry_t'({$urandom, 4'($urandom)});
    len = $urandom_range(5, 12);
    j.a.sid_len = 4'(len);
    j.a.valid = 1'b1;
    j.a.sid = {$urandom, $urandom, $urandom};
    case (mode)
      0, 1, 2, 3: begin
        // QUIC class, routable by the decrypted server ID when possible
        j.g.desc.cls = class_e'(mode);
        slot = $urandom_range(0, 255);
        if ($urandom_range(0, 3) != 0) begin
          logic [95:0] sid = ref_sid[slot];
          sid[95 - 8*(len-1) -: 8] = 8'(slot);
          for (int i = 0; i < len; i++) j.a.sid[95 - 8*i -: 8] = sid[95 - 8*i -: 8];
          if ($urandom_range(0, 5) == 0) j.a.sid[95 - 8*$urandom_range(0, len-2) -: 8] ^= 8'h10;
        end
        if ($urandom_range(0, 7) == 0) j.a.valid = 1'b0;
        if (mode >= 2 && $urandom_range(0, 3) == 0) begin
          j.g.dcid_len = 5'($urandom_range(0, 20));
          j.a.valid = 1'b0;
        end
      end
      4: begin
        j.g.desc.cls = CLS_OTHER;
        if ($urandom_range(0, 2) != 0) begin
          int index = $urandom_range(0, 255);
          j.g.desc.dst_mac = mt_mac[index];
        end
      end
      5: j.g.desc.cls = CLS_SERVER;
      6: begin
        j.g.desc.cls = CLS_DROP;
        j.g.desc.reason = drop_e'($urandom_range(1, 7));
      end
      default: begin
        j.g.kind = op_kind_e'($urandom_range(1, 8));
      end
    endcase
    return j;
  endfunction

  // The join sends the unit only these fields of an operation.
  function automatic route_request_t request_of(input joined_t j);
    return '{kind: j.g.kind, write: j.t.write, port: j.g.desc.port, cls: j.g.desc.cls,
             reason: j.g.desc.reason, dst_mac: j.g.desc.dst_mac, key: j.g.key,
             dcid_len: j.g.dcid_len, a: j.a};
  endfunction

  function automatic route_result_t result_of(input routed_t r);
    return '{routable: r.routable, slot: r.slot, hashed: r.hashed, out_port: r.out_port,
             out_mac: r.out_mac, reason: r.reason};
  endfunction

  // traffic
  joined_t sent [$];
  int      received;
  int      mismatches;
  bit      ready_random;
  int      accept_cycles [$];
  int      cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && joined_valid && joined_ready) accept_cycles.push_back(cycle);
    if (!rst && routed_valid && routed_ready) begin
      route_result_t expected;
      joined_t       op;
      if (sent.size() == 0) begin
        mismatches++;
        $display("FAIL routed result with nothing outstanding");
      end else begin
        op = sent.pop_front();
        expected = result_of(reference(op));
        received++;
        if (routed !== expected) begin
          mismatches++;
          if (mismatches <= 5)
            $display("FAIL op %0d cls %0d: got routable %0d slot %0d hashed %0d port %0d mac %h reason %0d, want %0d %0d %0d %0d %h %0d",
                     received, op.g.desc.cls, routed.routable, routed.slot, routed.hashed,
                     routed.out_port, routed.out_mac, routed.reason, expected.routable,
                     expected.slot, expected.hashed, expected.out_port, expected.out_mac,
                     expected.reason);
        end
      end
    end
  end

  always @(posedge clk) routed_ready <= ready_random ? $urandom_range(0, 3) != 0 : 1'b1;

  // Inputs change on the falling edge, so ready seen there holds at the next rising edge.
  task automatic send(input joined_t j, input int gap);
    @(negedge clk);
    joined_valid = 1'b1;
    joined = request_of(j);
    sent.push_back(j);
    while (!joined_ready) @(negedge clk);
    @(posedge clk);
    #1 joined_valid = 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  task automatic run_batch(input int count, input int max_gap, input int mode_low,
                           input int mode_high);
    for (int i = 0; i < count; i++) send(make_op($urandom_range(mode_low, mode_high)),
                                         $urandom_range(0, max_gap));
    repeat (40) @(posedge clk);
  endtask

  task automatic expect_all(input string what, input int count_before);
    check(sent.size() == 0 && mismatches == 0, $sformatf("%s: %0d outstanding, %0d mismatches",
          what, sent.size(), mismatches));
    check(received - count_before > 0, {what, ": no results"});
    mismatches = 0;
  endtask

  initial begin
    int start_count;
    for (int i = 0; i < 256; i++) begin
      automatic logic [7:0] c = 8'(i);
      automatic logic [31:0] value = 32'(c);
      for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
      crc_table[i] = value;
      ref_sid[i] = '0;
      ref_state[i] = '0;
      ref_port[i] = '0;
      ref_mac[i] = '0;
      mt_valid[i] = 1'b0;
      mt_port[i] = '0;
      mt_mac[i] = '0;
    end
    joined_valid = 1'b0;
    joined = '0;
    srv_wr_valid = 1'b0;
    bkt_wr_valid = 1'b0;
    mac_wr_valid = 1'b0;
    srv_wr = '0;
    bkt_wr = '0;
    mac_wr = '0;
    port_query_slot = '0;
    ready_random = 1'b0;
    cycle = 0;
    received = 0;
    mismatches = 0;
    cfg = '0;
    cfg.port_enable = 6'b011111;
    cfg.port_role = 6'b111000;
    for (int p = 0; p < 6; p++) cfg.uplink[p] = 3'(p % 3);
    cfg.uplink[4] = 3'd5;
    cfg.gw_mac = 48'h02_00_00_00_00_99;
    cfg.hash_seed[0] = 32'h1234_5678;
    cfg.hash_seed[1] = 32'h9abc_def0;
    cfg.hash_seed[2] = 32'h0f1e_2d3c;
    cfg.hash_seed[3] = 32'h4b5a_6978;

    // reference CRC against the usual check value
    begin
      automatic logic [7:0] text [] = new[9];
      for (int i = 0; i < 9; i++) text[i] = 8'h31 + 8'(i);
      check(crc_bytes(text, 9) == 32'hcbf43926, "test CRC check value of 123456789");
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check(joined_ready == 1'b1, "ready after reset");

    // tables: 24 of 256 slots up, buckets spread over every slot
    for (int s = 0; s < 256; s++) begin
      automatic logic [95:0] sid = {$urandom, $urandom, $urandom};
      automatic bit up = (s % 11 == 3) || (s >= 200 && s < 204);
      write_server(s, sid, up ? 2'd1 : ($urandom_range(0, 1) ? 2'd0 : 2'd2),
                   3'($urandom_range(0, 5)), random_mac());
    end
    for (int i = 0; i < 4096; i++) begin
      bkt_wr_valid <= 1'b1;
      ref_bucket[i] = 8'($urandom);
      bkt_wr <= '{index: 12'(i), slot: ref_bucket[i]};
      @(posedge clk);
    end
    bkt_wr_valid <= 1'b0;
    for (int i = 0; i < 256; i += 3) write_mac(i, $urandom_range(0, 3) != 0,
                                               3'($urandom_range(0, 5)), mac_for_index(i));
    @(posedge clk);

    // port lookups for the report unit
    begin
      automatic int bad = 0;
      for (int s = 0; s < 256; s++) begin
        port_query_slot = 8'(s);
        repeat (2) @(posedge clk);
        #1;
        if (port_query_port !== ref_port[s]) bad++;
      end
      check(bad == 0, "port lookup matches the server table");
      bad = 0;
      for (int s = 0; s < 256; s++) if (slot_up[s] !== (ref_state[s] == 2'd1)) bad++;
      check(bad == 0, "slot_up matches the server states");
    end

    // rules, one class at a time
    start_count = received; run_batch(300, 3, 0, 1); expect_all("short and handshake", start_count);
    start_count = received; run_batch(600, 3, 2, 3); expect_all("initial and 0-RTT with hash", start_count);
    start_count = received; run_batch(200, 3, 4, 4); expect_all("by destination MAC", start_count);
    check(mac_hits > 20, $sformatf("by destination MAC: %0d of 200 hit the table", mac_hits));
    start_count = received; run_batch(100, 3, 5, 5); expect_all("server port to uplink", start_count);
    start_count = received; run_batch(100, 3, 6, 7); expect_all("parser drops and report ops", start_count);
    ready_random = 1'b1;
    start_count = received; run_batch(1000, 2, 0, 7); expect_all("mixed with backpressure", start_count);
    ready_random = 1'b0;

    // only slot 200 to 203 up, so most hashes fall through to the slot search
    for (int s = 0; s < 256; s++)
      if (ref_state[s] == 2'd1 && !(s >= 200 && s < 204))
        write_server(s, ref_sid[s], 2'd0, ref_port[s], ref_mac[s]);
    start_count = received; run_batch(300, 1, 2, 3); expect_all("slot search after four misses", start_count);

    // no slot up
    for (int s = 200; s < 204; s++) write_server(s, ref_sid[s], 2'd0, ref_port[s], ref_mac[s]);
    start_count = received; run_batch(100, 1, 2, 3); expect_all("no server", start_count);

    // a table write and a MAC write in the same cycle
    srv_wr_valid <= 1'b1;
    srv_wr <= '{index: 8'd7, sid: 96'h1, state: 2'd1, port: 3'd2, mac: 48'h0a};
    mac_wr_valid <= 1'b1;
    mac_wr <= '{index: 8'd9, valid: 1'b1, port: 3'd4, mac: 48'h0b};
    ref_sid[7] = 96'h1; ref_state[7] = 2'd1; ref_port[7] = 3'd2; ref_mac[7] = 48'h0a;
    mt_valid[9] = 1'b1; mt_port[9] = 3'd4; mt_mac[9] = 48'h0b;
    @(posedge clk);
    srv_wr_valid <= 1'b0;
    mac_wr_valid <= 1'b0;
    repeat (3) @(posedge clk);
    start_count = received; run_batch(300, 1, 0, 5); expect_all("after colliding writes", start_count);

    // rate: back-to-back operations
    accept_cycles.delete();
    for (int i = 0; i < 64; i++) send(make_op($urandom_range(0, 6)), 0);
    repeat (40) @(posedge clk);
    check(sent.size() == 0 && mismatches == 0, "back-to-back results");
    begin
      automatic int span = accept_cycles[accept_cycles.size()-1] - accept_cycles[0];
      check(span <= 4 * 63 + 63, $sformatf("64 operations accepted over %0d cycles", span));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
