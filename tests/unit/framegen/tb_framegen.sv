// Frame generator against neighbour writes that meet the table search on the row it reads,
// and against late requests from other ports while it is busy
`timescale 1ns/1ps
module tb_framegen;
  import qlb_pkg::*;

  localparam logic [3:0] SEARCH = 4'd2;

  int requests = 3000;
  int seed = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.4 clk = !clk;

  // frame generator ports
  logic [NUM_PORTS-1:0][47:0] port_mac;
  cfg_bus_t             cfg_bus = '0;
  logic                 nb_wr_valid = 1'b0;
  logic [3:0]           nb_wr_index = '0;
  logic [127:0]         nb_wr_addr = '0;
  logic [47:0]          nb_wr_mac = '0;
  logic                 nb_wr_entry_valid = 1'b0;
  logic [NUM_PORTS-1:0] nb_wr_ports = '0;
  logic [NUM_PORTS-1:0] neighbour_req_valid = '0;
  logic [NUM_PORTS-1:0] neighbour_req_ready;
  logic [NUM_PORTS-1:0] neighbour_req_v6 = '0;
  logic [NUM_PORTS-1:0] neighbour_req_late = '0;
  logic                 copy_want;
  logic [PORT_W-1:0]    copy_port;
  logic                 copy_start = 1'b0;
  logic                 copy_read_last = 1'b0;
  logic                 block_valid = 1'b0;
  logic [3:0]           block_index = '0;
  logic [63:0]          block = '0;
  logic                 ack_ready;
  logic                 cw_valid;
  logic                 cw_ready = 1'b0;
  cell_write_t          cw;
  logic [CELL_W-1:0]    cw_cell = 9'd5;
  logic                 gen_valid;
  logic                 gen_ready = 1'b0;
  gen_link_t            gen;
  logic                 drop_valid, event_ack, event_arp, event_na;

  qlb_host_framegen dut (
    .clk(clk), .rst(rst), .report_port(16'd4433), .card_ipv4(32'h0A00_0001), .cfg_bus(cfg_bus),
    .nb_wr_valid(nb_wr_valid), .nb_wr_index(nb_wr_index), .nb_wr_addr(nb_wr_addr),
    .nb_wr_mac(nb_wr_mac), .nb_wr_entry_valid(nb_wr_entry_valid), .nb_wr_ports(nb_wr_ports),
    .neighbour_req_valid(neighbour_req_valid), .neighbour_req_ready(neighbour_req_ready),
    .neighbour_req_v6(neighbour_req_v6), .neighbour_req_late(neighbour_req_late),
    .copy_want(copy_want), .copy_port(copy_port), .copy_start(copy_start),
    .copy_read_last(copy_read_last),
    .block_valid(block_valid), .block_index(block_index), .block(block),
    .ack_valid(1'b0), .ack_ready(ack_ready), .ack_port('0), .ack_mac('0), .ack_ip('0),
    .ack_udp('0), .ack_payload('0),
    .cw_valid(cw_valid), .cw_ready(cw_ready), .cw(cw), .cw_cell(cw_cell),
    .gen_valid(gen_valid), .gen_ready(gen_ready), .gen(gen),
    .drop_valid(drop_valid), .event_ack(event_ack), .event_arp(event_arp), .event_na(event_na)
  );

  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 20) $display("FAIL: %s", what);
      reported++;
    end
  endtask

  // xorshift, so that a seed gives the same run on any simulator
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int below(input int n);
    return int'(random32() % 32'(n));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------- request and table
  // Every row of the table keeps its role for the whole request. A write may change a row's
  // ports, address or MAC, but never whether it answers the request or with which MAC, so
  // the answer is the same whichever moment of the search the write lands in.
  typedef enum int {
    R_MATCH, R_WRONG_PORT, R_INVALID, R_INVERSE, R_NEAR, R_OTHER
  } role_e;

  role_e        role [16];
  logic [47:0]  answer_mac [16];
  logic         row_valid [16];
  logic [5:0]   row_ports [16];
  logic [127:0] row_addr [16];

  int           req_port;
  bit           req_v6;
  logic [47:0]  req_mac;        // ARP sender hardware address, or the solicitation's Ethernet source
  logic [47:0]  req_source_mac; // Ethernet source
  logic [127:0] req_source;
  logic [127:0] req_target;
  int           answer_row;
  bit           expect_frame;
  bit           active = 1'b0;

  // A row of role R_INVERSE is an invalid entry whose bitwise inverse is a valid entry for
  // the requesting port holding the target, so a collision read of it that is used gives a
  // wrong answer.
  task automatic make_row(input int r, output logic valid, output logic [5:0] ports,
                          output logic [127:0] addr, output logic [47:0] mac);
    logic [5:0] with_port, without_port;
    with_port    = 6'(random32()) | 6'(1 << req_port);
    without_port = 6'(random32()) & ~6'(1 << req_port);
    mac          = {random32(), 16'(random32())};
    case (role[r])
      R_MATCH: begin
        valid = 1'b1;
        ports = with_port;
        addr  = req_target;
        mac   = answer_mac[r];
      end
      R_WRONG_PORT: begin
        valid = 1'b1;
        ports = without_port;
        addr  = req_target;
      end
      R_INVALID: begin
        valid = 1'b0;
        ports = with_port;
        addr  = req_target;
      end
      R_INVERSE: begin
        valid = 1'b0;
        ports = without_port;
        addr  = ~req_target;
      end
      R_NEAR: begin
        valid = 1'b1;
        ports = with_port;
        addr  = req_target ^ (128'd1 << below(128));
      end
      default: begin
        valid = random32() < 32'h8000_0000;
        ports = 6'(random32());
        addr  = req_v6 ? random128() : {96'h0000_0000_0000_0000_0000_FFFF, random32()};
      end
    endcase
  endtask

  task automatic new_request();
    int weight;
    req_port   = below(NUM_PORTS);
    req_v6     = below(2) == 1;
    req_mac    = {8'h02, random32(), 8'(random32())};
    req_source_mac = req_v6 || below(2) == 0 ? req_mac : {8'h0C, random32(), 8'(random32())};
    req_target = req_v6 ? random128() : {96'h0000_0000_0000_0000_0000_FFFF, random32()};
    if (!req_v6)
      req_source = {96'h0000_0000_0000_0000_0000_FFFF, random32()};
    else
      req_source = below(16) == 0 ? '0 : random128();

    answer_row = below(5) == 0 ? -1 : below(16);
    for (int r = 0; r < 16; r++) begin
      answer_mac[r] = {random32(), 16'(random32())};
      weight = below(16);
      if (r == answer_row || (answer_row >= 0 && r > answer_row && weight < 3)) role[r] = R_MATCH;
      else if (weight < 7)  role[r] = R_INVERSE;
      else if (weight < 9)  role[r] = R_WRONG_PORT;
      else if (weight < 11) role[r] = R_INVALID;
      else if (weight < 13) role[r] = R_NEAR;
      else                  role[r] = R_OTHER;
    end

    // A request is answered from the lowest valid entry that allows its port and holds its
    // target, and never when it comes from the unspecified address.
    expect_frame = answer_row >= 0 && !(req_v6 && req_source == '0);
  endtask

  // ---------------------------------------------------------------- neighbour writes
  // The whole table is written before each request. During the request most writes go to
  // the row that the search reads in the same cycle, at most three cycles running.
  int setup_rows [$];
  int same_row_run = 0;

  task automatic write_row(input int r);
    logic        valid;
    logic [5:0]  ports;
    logic [127:0] addr;
    logic [47:0] mac;
    make_row(r, valid, ports, addr, mac);
    nb_wr_valid       = 1'b1;
    nb_wr_index       = 4'(r);
    nb_wr_entry_valid = valid;
    nb_wr_ports       = ports;
    nb_wr_addr        = addr;
    nb_wr_mac         = mac;
  endtask

  always @(negedge clk) begin
    nb_wr_valid = 1'b0;
    if (setup_rows.size() != 0) begin
      write_row(setup_rows.pop_front());
    end else if (active) begin
      if (dut.state == SEARCH && dut.scanning && same_row_run < 3 && below(100) < 55) begin
        write_row(int'(dut.search_index));
        same_row_run++;
      end else begin
        same_row_run = 0;
        if (below(100) < 15) write_row(below(16));
      end
    end
  end

  // ---------------------------------------------------------------- copy port
  // A block of the parser's copy RAM, built from the request frame the way the parser lays
  // it out. Fields the frame generator must not use carry random filler.
  function automatic logic [63:0] request_block(input logic [3:0] index);
    logic [31:0] ip_word [2:5];
    logic [31:0] filler;
    filler = random32();
    if (req_v6)
      ip_word = '{req_source[127:96], req_source[95:64], req_source[63:32], req_source[31:0]};
    else
      ip_word = '{req_mac[47:16], {req_mac[15:0], req_source[31:16]}, {req_source[15:0], 16'h0000},
                  32'h0000_0000};
    case (index)
      4'd0:    return req_v6 ? req_target[127:64] : {filler, random32()};
      4'd1:    return req_v6 ? req_target[63:0] : {filler, req_target[31:0]};
      4'd8:    return {req_source_mac, req_v6 ? 16'h86DD : 16'h0806};
      4'd9:    return {filler, ip_word[3]};
      4'd10:   return {ip_word[4], ip_word[5]};
      default: return {ip_word[2], filler};
    endcase
  endfunction

  localparam logic [3:0] BLOCK_ORDER [6] = '{4'd0, 4'd1, 4'd8, 4'd9, 4'd10, 4'd11};

  int copy_port_errors = 0;

  initial forever begin
    @(negedge clk);
    if (copy_want) begin
      if (int'(copy_port) != req_port) copy_port_errors++;
      repeat (below(3)) @(negedge clk);
      copy_start = 1'b1;
      @(negedge clk);
      copy_start = 1'b0;
      // The picked request is sometimes marked late during its load, which must not drop it.
      if (below(2) == 0) neighbour_req_late[req_port] = 1'b1;
      repeat (below(4)) @(negedge clk);
      // The parser reads a block two cycles before it arrives.
      for (int i = 0; i < 6; i++) begin
        block_valid    = 1'b1;
        block_index    = BLOCK_ORDER[i];
        block          = request_block(BLOCK_ORDER[i]);
        copy_read_last = i == 3;
        @(negedge clk);
      end
      copy_read_last = 1'b0;
      block_valid = 1'b0;
      block_index = 4'd0;
      block       = {random32(), random32()};
    end
  end

  // ---------------------------------------------------------------- cell buffer
  logic [7:0] cells [512][64];
  int         next_cell [512];
  int         last_written = 0;
  int         first_handle = -1;
  int         next_quarter = 0;
  int         quarter_errors = 0;

  always @(negedge clk) begin
    cw_ready  = below(100) < 70;
    gen_ready = below(100) < 60;
  end

  // frame seen by linking
  bit         got_frame = 1'b0;
  int         frame_port, frame_length, frame_handle;
  logic [7:0] frame_bytes [128];

  always @(posedge clk) begin
    if (cw_valid && cw_ready) begin
      if (int'(cw.quarter) != next_quarter || (cw.quarter == 2'd3 && !cw.last)) quarter_errors++;
      for (int b = 0; b < 16; b++) cells[cw_cell][16*int'(cw.quarter) + b] = cw.data[8*b +: 8];
      if (cw.first && cw.quarter == 2'd0) first_handle = int'(cw_cell);
      next_quarter = cw.last ? 0 : int'(cw.quarter) + 1;
      if (cw.last) begin
        if (!cw.first) next_cell[last_written] = int'(cw_cell);
        last_written = int'(cw_cell);
        cw_cell <= 9'(int'(cw_cell) * 7 + 3);
      end
    end
    if (gen_valid && gen_ready) begin
      int c;
      if (got_frame) check(1'b0, "second frame for one request");
      got_frame    = 1'b1;
      frame_port   = int'(gen.out_port);
      frame_length = int'(gen.length);
      frame_handle = int'(gen.handle);
      c = frame_handle;
      for (int b = 0; b < 128; b++) begin
        frame_bytes[b] = cells[c][b % 64];
        if (b % 64 == 63) c = next_cell[c];
      end
    end
  end

  // ---------------------------------------------------------------- late requests
  // While a request is served, the other ports raise requests that are late from the start,
  // as when the parser's next frame is already waiting. Each must be released within a few
  // cycles, counted as one drop, and never loaded.
  localparam int LATE_WAIT = 8;

  logic [NUM_PORTS-1:0] late_open = '0;
  int                   late_age [NUM_PORTS];
  int                   late_raised = 0;
  bit                   late_traffic = 1'b0;

  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p == req_port && active) continue;
      if (neighbour_req_valid[p] && !late_open[p]) begin
        neighbour_req_valid[p] = 1'b0;
        neighbour_req_late[p]  = 1'b0;
      end else if (late_traffic && !neighbour_req_valid[p] && below(100) < 4) begin
        neighbour_req_valid[p] = 1'b1;
        neighbour_req_late[p]  = 1'b1;
        neighbour_req_v6[p]    = below(2) == 1;
        late_open[p]           = 1'b1;
        late_age[p]            = 0;
        late_raised++;
      end
    end
  end

  // ---------------------------------------------------------------- collisions and outcomes
  // A collision is a neighbour write to the row that the search reads at the same edge. The
  // read it returns is compared with the inverse of the row one edge later, which shows that
  // the collision model is compiled in.
  int           collisions = 0;
  int           deciding_collisions = 0;
  int           corrupted_reads = 0;
  bit           probe = 1'b0;
  logic [134:0] probe_word;
  int           released = 0;
  int           wrong_ready = 0;
  bit           late_now;
  int           late_released = 0;
  int           late_uncounted = 0;
  int           late_wait_max = 0;
  int           drops = 0;
  int           arp_events = 0;
  int           na_events = 0;
  int           ack_events = 0;

  always @(posedge clk) if (!rst) begin
    if (probe && dut.ram_q == ~probe_word) corrupted_reads++;
    probe = 1'b0;
    if (dut.state == SEARCH && dut.scanning && nb_wr_valid && nb_wr_index == dut.search_index) begin
      collisions++;
      if (answer_row < 0 || int'(nb_wr_index) <= answer_row) deciding_collisions++;
      probe      = 1'b1;
      probe_word = {row_ports[nb_wr_index], row_valid[nb_wr_index], row_addr[nb_wr_index]};
    end
    if (nb_wr_valid) begin
      row_valid[nb_wr_index] = nb_wr_entry_valid;
      row_ports[nb_wr_index] = nb_wr_ports;
      row_addr[nb_wr_index]  = nb_wr_addr;
    end

    late_now = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) if (neighbour_req_ready[p]) begin
      if (!neighbour_req_valid[p]) begin
        wrong_ready++;
      end else if (active && p == req_port) begin
        released++;
      end else if (late_open[p]) begin
        late_open[p]     = 1'b0;
        late_now         = 1'b1;
        late_released++;
        if (late_age[p] > late_wait_max) late_wait_max = late_age[p];
      end else begin
        wrong_ready++;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) if (late_open[p]) late_age[p]++;
    if (late_now && !drop_valid) late_uncounted++;
    if (drop_valid && !late_now) drops++;
    if (event_arp)  arp_events++;
    if (event_na)   na_events++;
    if (event_ack)  ack_events++;
  end

  // ---------------------------------------------------------------- expected frames
  function automatic logic [15:0] ones_sum(input logic [7:0] bytes [128], input int first,
                                           input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2) sum += {16'h0, bytes[first + i], bytes[first + i + 1]};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  task automatic expected_frame(output logic [7:0] bytes [128], output int length);
    logic [47:0] mac;
    logic [31:0] pseudo;
    mac = answer_mac[answer_row];
    for (int i = 0; i < 128; i++) bytes[i] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      bytes[i]     = req_mac[47 - 8*i -: 8];
      bytes[6 + i] = port_mac[req_port][47 - 8*i -: 8];
    end
    if (!req_v6) begin
      length = 60;
      {bytes[12], bytes[13]} = 16'h0806;
      {bytes[14], bytes[15]} = 16'd1;
      {bytes[16], bytes[17]} = 16'h0800;
      bytes[18] = 8'd6;
      bytes[19] = 8'd4;
      {bytes[20], bytes[21]} = 16'd2;
      for (int i = 0; i < 6; i++) begin
        bytes[22 + i] = mac[47 - 8*i -: 8];
        bytes[32 + i] = req_mac[47 - 8*i -: 8];
      end
      for (int i = 0; i < 4; i++) begin
        bytes[28 + i] = req_target[31 - 8*i -: 8];
        bytes[38 + i] = req_source[31 - 8*i -: 8];
      end
    end else begin
      length = 86;
      {bytes[12], bytes[13]} = 16'h86DD;
      bytes[14] = 8'h60;
      {bytes[18], bytes[19]} = 16'd32;
      bytes[20] = 8'd58;
      bytes[21] = 8'd255;
      for (int i = 0; i < 16; i++) begin
        bytes[22 + i] = req_target[127 - 8*i -: 8];
        bytes[38 + i] = req_source[127 - 8*i -: 8];
        bytes[62 + i] = req_target[127 - 8*i -: 8];
      end
      bytes[54] = 8'd136;
      bytes[58] = 8'h60;
      bytes[78] = 8'd2;
      bytes[79] = 8'd1;
      for (int i = 0; i < 6; i++) bytes[80 + i] = mac[47 - 8*i -: 8];
      // pseudo-header: both addresses, then the ICMPv6 length and next header
      pseudo = {16'h0, ones_sum(bytes, 22, 32, 32'd32 + 32'd58)};
      {bytes[56], bytes[57]} = ~ones_sum(bytes, 54, 32, pseudo);
    end
  endtask

  // ---------------------------------------------------------------- requests
  int answered_right = 0;
  int dropped_right = 0;

  task automatic finish(input string why);
    $display("%s", why);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "frame generator test stopped");
  endtask

  task automatic run_request(input int n);
    int          start_released, start_drops, start_arp, start_na;
    int          cycles;
    int          length;
    logic [7:0]  bytes [128];
    bit          same;
    string       what, kind, note;

    new_request();
    for (int i = 0; i < 16; i++) setup_rows.push_back(i);
    for (int i = 15; i > 0; i--) begin
      int j = below(i + 1);
      int t = setup_rows[i];
      setup_rows[i] = setup_rows[j];
      setup_rows[j] = t;
    end
    while (setup_rows.size() != 0) @(negedge clk);
    @(negedge clk);

    start_released = released;
    start_drops    = drops;
    start_arp      = arp_events;
    start_na       = na_events;
    got_frame      = 1'b0;
    first_handle   = -1;
    neighbour_req_v6[req_port]    = req_v6;
    neighbour_req_late[req_port]  = 1'b0;
    neighbour_req_valid[req_port] = 1'b1;
    active = 1'b1;
    late_traffic = 1'b1;

    cycles = 0;
    while (released == start_released) begin
      @(negedge clk);
      cycles++;
      if (cycles == 2000) finish($sformatf("FAIL: request %0d: no release after %0d cycles", n, cycles));
    end
    neighbour_req_valid[req_port] = 1'b0;
    neighbour_req_late[req_port]  = 1'b0;
    while (!(drops != start_drops || arp_events != start_arp || na_events != start_na)) begin
      @(negedge clk);
      cycles++;
      if (cycles == 2000) finish($sformatf("FAIL: request %0d: no frame and no drop after %0d cycles", n, cycles));
    end
    late_traffic = 1'b0;
    while (late_open != '0) begin
      @(negedge clk);
      cycles++;
      if (cycles == 2000) finish($sformatf("FAIL: request %0d: late requests %b still held", n, late_open));
    end
    repeat (4) @(negedge clk);
    active = 1'b0;

    kind = req_v6 ? "solicitation" : "ARP request";
    note = req_v6 && req_source == '0 ? ", unspecified source" : "";
    what = $sformatf("request %0d (%s on port %0d, answer row %0d%s)", n, kind, req_port, answer_row, note);
    if (!expect_frame) begin
      same = drops == start_drops + 1 && released == start_released + 1 && !got_frame &&
             arp_events == start_arp && na_events == start_na;
      check(same, {what, ": dropped"});
      if (same) dropped_right++;
      return;
    end

    expected_frame(bytes, length);
    same = got_frame && drops == start_drops && released == start_released + 1 &&
           frame_port == req_port && frame_length == length && frame_handle == first_handle &&
           arp_events == start_arp + int'(!req_v6) && na_events == start_na + int'(req_v6);
    if (got_frame)
      for (int i = 0; i < length; i++) if (frame_bytes[i] !== bytes[i]) begin
        if (same && reported < 20)
          $display("  %s: byte %0d is %02x, expected %02x", what, i, frame_bytes[i], bytes[i]);
        same = 1'b0;
      end
    check(same, $sformatf("%s: frame %0d, port %0d, length %0d, drops %0d", what, got_frame, frame_port,
                          frame_length, drops - start_drops));
    if (same) answered_right++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("requests=%d", requests));
    rng = rng ^ 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int p = 0; p < NUM_PORTS; p++) port_mac[p] = {8'h02, 8'(p), random32()};

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // port MACs over the configuration bus, PORT_MAC_HI and PORT_MAC_LO of each port
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_bus = '{valid: 1'b1, addr: 16'h0018 + 16'(2*p), data: {16'h0, port_mac[p][47:32]}};
      @(negedge clk);
      cfg_bus = '{valid: 1'b1, addr: 16'h0019 + 16'(2*p), data: port_mac[p][31:0]};
      @(negedge clk);
    end
    cfg_bus = '0;
    repeat (2) @(negedge clk);

    for (int n = 0; n < requests; n++) run_request(n);
    repeat (10) @(negedge clk);

    $display("%0d requests: %0d answered and %0d dropped as expected", requests, answered_right, dropped_right);
    $display("collisions: %0d, %0d on a row at or before the answer, %0d reads returned inverted",
             collisions, deciding_collisions, corrupted_reads);
    check(collisions > 0 && deciding_collisions > 0, "no collision met the search");
    check(corrupted_reads == collisions,
          $sformatf("%0d of %0d collision reads were inverted by the model", corrupted_reads, collisions));
    check(copy_port_errors == 0, $sformatf("%0d copy requests for another port", copy_port_errors));
    check(quarter_errors == 0, $sformatf("%0d quarters out of order", quarter_errors));
    check(wrong_ready == 0, $sformatf("%0d releases of a port without a request", wrong_ready));
    $display("late requests: %0d raised, %0d released, longest wait %0d cycles, %0d not counted",
             late_raised, late_released, late_wait_max, late_uncounted);
    check(late_raised > 0 && late_released == late_raised, "every late request released");
    check(late_wait_max <= LATE_WAIT, $sformatf("a late request waited %0d cycles", late_wait_max));
    check(late_uncounted == 0, $sformatf("%0d late releases without a drop", late_uncounted));
    check(ack_events == 0, $sformatf("%0d acknowledgement events", ack_events));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "frame generator test failed");
    $finish;
  end

  initial begin
    #100ms;
    finish("FAIL: time-out");
  end

endmodule
