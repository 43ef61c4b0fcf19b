// Host unit testbench: QSPI master, report and record manager models, cell buffer model
`timescale 1ns/1ps
module tb_host #(
  parameter int COPY_DELAY = 4
);
  import qlb_pkg::*;

  // clocks and resets
  logic clk_mgmt;
  logic clk_core;
  logic rst_mgmt;
  logic rst_core;
  logic core_ready;

  initial begin
    clk_mgmt = 1'b0;
    forever #20 clk_mgmt = !clk_mgmt;
  end
  initial begin
    clk_core = 1'b0;
    forever #6.4 clk_core = !clk_core;
  end

  // pins and core ports
  logic        qspi_sck, qspi_cs_n;
  logic [3:0]  qspi_io_in, qspi_io_out;
  logic        qspi_io_oe, irq_n;
  logic [15:0] reset_ctrl;
  logic        pll_locked;
  logic [5:0]  rx_present, rx_in_reset;
  logic [1:0]  mdc, mdio_out, mdio_oe;
  logic [1:0]  mdio_in = 2'b11;

  cfg_bus_t      cfg_bus;
  cfg_t          cfg;
  logic          srv_wr_valid, bkt_wr_valid, mac_wr_valid, key_wr_valid;
  server_write_t srv_wr;
  bucket_write_t bkt_wr;
  mac_write_t    mac_wr;
  key_write_t    key_wr;
  logic          key_wr_done, key_wr_refused;
  logic [6:0]    key_ready;

  logic [5:0]    parse_event_valid, tx_event_valid, clock_loss, rx_overflow;
  parse_event_t  parse_event [6];
  tx_event_t     tx_event [6];
  logic [2:0]    drop_valid;
  drop_e         drop_reason [3];
  logic [15:0]   event_pulse, records_in_use, table_entries;

  logic [5:0]     report_in_valid, report_in_ready;
  logic [7:0]     report_in_slot [6];
  logic           report_op_valid, report_op_ready;
  report_op_t     report_op;
  logic           report_result_valid, report_result_ready;
  report_result_t report_result;
  logic           free_valid, free_take;
  logic [14:0]    free_ptr;
  logic           obs_valid, obs_busy;
  logic [2:0]     obs_port;

  logic [5:0]     neighbour_req_valid, neighbour_req_ready, neighbour_req_v6;
  logic [5:0]     neighbour_req_late = '0;
  logic [3:0]     copy_addr;
  logic [63:0]    copy_block [6];
  logic           cw_valid, cw_ready, gen_valid, gen_ready;
  cell_write_t    cw;
  logic [8:0]     cw_cell;
  gen_link_t      gen;

  qlb_host #(.COPY_DELAY(COPY_DELAY)) dut (
    .clk_mgmt(clk_mgmt), .rst_mgmt(rst_mgmt),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io_in),
    .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe), .irq_n(irq_n),
    .reset_ctrl(reset_ctrl), .pll_locked(pll_locked), .rx_present(rx_present),
    .rx_in_reset(rx_in_reset), .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .clk_core(clk_core), .rst_core(rst_core), .core_ready(core_ready),
    .cfg_bus(cfg_bus), .srv_wr_valid(srv_wr_valid), .srv_wr(srv_wr),
    .bkt_wr_valid(bkt_wr_valid), .bkt_wr(bkt_wr), .mac_wr_valid(mac_wr_valid), .mac_wr(mac_wr),
    .key_wr_valid(key_wr_valid), .key_wr(key_wr), .key_wr_done(key_wr_done),
    .key_wr_refused(key_wr_refused), .key_ready(key_ready),
    .parse_event_valid(parse_event_valid), .parse_event(parse_event),
    .tx_event_valid(tx_event_valid), .tx_event(tx_event),
    .clock_loss(clock_loss), .rx_overflow(rx_overflow),
    .drop_valid(drop_valid), .drop_reason(drop_reason), .event_pulse(event_pulse),
    .records_in_use(records_in_use), .table_entries(table_entries),
    .report_in_valid(report_in_valid), .report_in_ready(report_in_ready),
    .report_in_slot(report_in_slot),
    .report_op_valid(report_op_valid), .report_op_ready(report_op_ready), .report_op(report_op),
    .report_result_valid(report_result_valid), .report_result_ready(report_result_ready),
    .report_result(report_result), .free_valid(free_valid), .free_ptr(free_ptr),
    .free_take(free_take), .obs_report_in_valid(obs_valid), .obs_report_in_port(obs_port),
    .obs_report_in_busy(obs_busy),
    .neighbour_req_valid(neighbour_req_valid), .neighbour_req_ready(neighbour_req_ready),
    .neighbour_req_v6(neighbour_req_v6), .neighbour_req_late(neighbour_req_late),
    .copy_addr(copy_addr), .copy_block(copy_block),
    .cw_valid(cw_valid), .cw_ready(cw_ready), .cw(cw),
    .cw_cell(cw_cell), .gen_valid(gen_valid), .gen_ready(gen_ready), .gen(gen)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  // ---------------------------------------------------------------- configuration chain
  // The testbench is the next node of the chain. It applies every transfer to its own copy,
  // and each accepted write of a configuration register must leave as exactly one transfer
  // with its address and data, in the order written.
  function automatic bit config_address(input logic [15:0] a);
    return (a >= 16'h0010 && a <= 16'h0015) || (a >= 16'h0018 && a <= 16'h0033) ||
           (a >= 16'h0038 && a <= 16'h0040) || a == 16'h0080;
  endfunction

  logic [15:0] cfg_expect_addr [$];
  logic [31:0] cfg_expect_data [$];
  int          cfg_transfers = 0;
  int          cfg_wrong = 0;

  always @(posedge clk_core) begin
    if (rst_core) cfg <= CFG_RESET;
    else if (cfg_bus.valid) cfg <= cfg_apply(cfg, cfg_bus.addr, cfg_bus.data);
    if (!rst_core && cfg_bus.valid) begin
      cfg_transfers++;
      if (cfg_expect_addr.size() == 0) begin
        cfg_wrong++;
        $display("configuration transfer %04x %08x with no write", cfg_bus.addr, cfg_bus.data);
      end else begin
        if (cfg_bus.addr != cfg_expect_addr[0] || cfg_bus.data != cfg_expect_data[0]) begin
          cfg_wrong++;
          $display("configuration transfer %04x %08x, expected %04x %08x", cfg_bus.addr, cfg_bus.data,
                   cfg_expect_addr[0], cfg_expect_data[0]);
        end
        void'(cfg_expect_addr.pop_front());
        void'(cfg_expect_data.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------- QSPI master
  int half_period = 80;

  task automatic nibble(input logic [3:0] out, output logic [3:0] in, output logic driven);
    qspi_io_in = out;
    #(half_period);
    qspi_sck = 1'b1;
    in     = qspi_io_out;
    driven = qspi_io_oe;
    #(half_period);
    qspi_sck = 1'b0;
  endtask

  task automatic qspi_begin();
    @(negedge clk_mgmt);
    #7;
    qspi_cs_n = 1'b0;
  endtask

  task automatic qspi_end();
    #(half_period);
    qspi_cs_n = 1'b1;
    #(4 * half_period);
  endtask

  task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [3:0] in;
    logic       driven;
    logic [55:0] words;
    bit          all_driven;
    words = {8'h02, addr, data};
    if (config_address(addr)) begin
      cfg_expect_addr.push_back(addr);
      cfg_expect_data.push_back(data);
    end
    qspi_begin();
    for (int i = 13; i >= 0; i--) nibble(words[4*i +: 4], in, driven);
    for (int i = 0; i < 2; i++) nibble(4'h0, in, driven);
    all_driven = 1'b1;
    for (int i = 1; i >= 0; i--) begin
      nibble(4'h0, in, driven);
      status[4*i +: 4] = in;
      all_driven &= driven;
    end
    qspi_end();
    if (config_address(addr) && status != 8'hA5) begin
      void'(cfg_expect_addr.pop_back());
      void'(cfg_expect_data.pop_back());
    end
    check(all_driven, "write answer driven");
  endtask

  task automatic qspi_read(input logic [15:0] addr, output logic [7:0] status, output logic [31:0] data);
    logic [3:0]  in;
    logic        driven;
    logic [23:0] words;
    logic [39:0] answer;
    bit          all_driven;
    words = {8'h0B, addr};
    qspi_begin();
    for (int i = 5; i >= 0; i--) nibble(words[4*i +: 4], in, driven);
    for (int i = 0; i < 16; i++) nibble(4'h0, in, driven);
    all_driven = 1'b1;
    for (int i = 9; i >= 0; i--) begin
      nibble(4'h0, in, driven);
      answer[4*i +: 4] = in;
      all_driven &= driven;
    end
    qspi_end();
    status = answer[39:32];
    data   = answer[31:0];
    check(all_driven, "read answer driven");
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] status;
    qspi_write(addr, data, status);
    check(status == 8'hA5, $sformatf("write %04x answered %02x", addr, status));
  endtask

  // answers arriving at the management side of the register bridge
  int answer_events = 0;

  always @(posedge clk_mgmt) if (!rst_mgmt && dut.u_bridge.toggle_changed) answer_events++;

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] data;
    qspi_read(addr, status, data);
    check(status == 8'hA5 && data == expected,
          $sformatf("%s: read %04x gave %02x %08x, expected %08x", what, addr, status, data, expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    qspi_read(addr, status, data);
    check(status == 8'hA5, $sformatf("read %04x answered %02x", addr, status));
  endtask

  // core cycles since the core reset ended
  int core_cycles = 0;

  always @(posedge clk_core) core_cycles = rst_core ? 0 : core_cycles + 1;

  // The register sweep zeros the 4,096 bucket entries, one a cycle, and table writes wait
  // for it, so irq_n may rise no sooner.
  task automatic wait_irq(input string what);
    while (!irq_n && core_cycles < 8000) @(posedge clk_mgmt);
    check(irq_n && core_cycles >= 4096 && core_cycles < 4160,
          $sformatf("%s: irq_n high %0d core cycles after the core reset", what, core_cycles));
  endtask

  // ---------------------------------------------------------------- reference functions
  function automatic logic [63:0] rotl(input logic [63:0] x, input int b);
    return (x << b) | (x >> (64 - b));
  endfunction

  function automatic logic [63:0] siphash(input logic [7:0] key [16], input logic [7:0] msg [64], input int n);
    logic [63:0] k0, k1, m;
    logic [63:0] v [4];
    for (int i = 0; i < 8; i++) begin
      k0[8*i +: 8] = key[i];
      k1[8*i +: 8] = key[8 + i];
    end
    v[0] = k0 ^ 64'h736f6d6570736575;
    v[1] = k1 ^ 64'h646f72616e646f6d;
    v[2] = k0 ^ 64'h6c7967656e657261;
    v[3] = k1 ^ 64'h7465646279746573;
    for (int b = 0; b <= n / 8; b++) begin
      m = '0;
      for (int i = 0; i < 8; i++) if (8*b + i < n) m[8*i +: 8] = msg[8*b + i];
      if (b == n / 8) m[63:56] = 8'(n);
      v[3] ^= m;
      for (int r = 0; r < 2; r++) begin
        v[0] += v[1]; v[1] = rotl(v[1], 13); v[1] ^= v[0]; v[0] = rotl(v[0], 32);
        v[2] += v[3]; v[3] = rotl(v[3], 16); v[3] ^= v[2];
        v[0] += v[3]; v[3] = rotl(v[3], 21); v[3] ^= v[0];
        v[2] += v[1]; v[1] = rotl(v[1], 17); v[1] ^= v[2]; v[2] = rotl(v[2], 32);
      end
      v[0] ^= m;
    end
    v[2] ^= 64'hff;
    for (int r = 0; r < 4; r++) begin
      v[0] += v[1]; v[1] = rotl(v[1], 13); v[1] ^= v[0]; v[0] = rotl(v[0], 32);
      v[2] += v[3]; v[3] = rotl(v[3], 16); v[3] ^= v[2];
      v[0] += v[3]; v[3] = rotl(v[3], 21); v[3] ^= v[0];
      v[2] += v[1]; v[1] = rotl(v[1], 17); v[1] ^= v[2]; v[2] = rotl(v[2], 32);
    end
    return v[0] ^ v[1] ^ v[2] ^ v[3];
  endfunction

  // Toeplitz over 18 bytes, key bit i is bit 31 - (i % 32) of FP_KEY[i / 32]
  logic [31:0] fp_words [8];

  function automatic logic [63:0] toeplitz(input logic [7:0] path [18]);
    logic [63:0] result;
    logic [255:0] key_bits;
    result = '0;
    for (int i = 0; i < 256; i++) key_bits[i] = fp_words[i / 32][31 - (i % 32)];
    for (int i = 0; i < 144; i++) begin
      if (path[i / 8][7 - (i % 8)]) begin
        for (int j = 0; j < 64; j++) result[63 - j] ^= key_bits[i + j];
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] ones_sum(input logic [7:0] bytes [128], input int first, input int count,
                                           input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2) sum += {bytes[first + i], bytes[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // ---------------------------------------------------------------- cell buffer model
  logic [7:0] cells [512][64];
  int         next_cell [512];
  int         cell_counter = 5;
  int         last_cell_written;
  int         cw_stall = 0;
  bit         hold_cells = 1'b0;

  typedef struct {
    int         port;
    int         length;
    logic [7:0] bytes [128];
  } frame_t;

  frame_t frames [$];

  assign cw_cell = 9'(cell_counter);

  // A cell is written a quarter at a time and moves on with its last quarter.
  int         next_quarter = 0;
  int         quarter_errors = 0;

  always @(posedge clk_core) begin
    if (cw_valid && cw_ready) begin
      if (int'(cw.quarter) != next_quarter || (cw.quarter == 2'd3 && !cw.last)) quarter_errors++;
      for (int b = 0; b < 16; b++) cells[cell_counter][16 * int'(cw.quarter) + b] = cw.data[8*b +: 8];
      next_quarter = cw.last ? 0 : int'(cw.quarter) + 1;
      if (cw.last) begin
        if (!cw.first) next_cell[last_cell_written] = cell_counter;
        last_cell_written = cell_counter;
        cell_counter <= (cell_counter * 7 + 3) % 512;
      end
    end
    if (gen_valid && gen_ready) begin
      frame_t f;
      int c;
      f.port   = int'(gen.out_port);
      f.length = int'(gen.length);
      c = int'(gen.handle);
      for (int b = 0; b < 128; b++) begin
        f.bytes[b] = cells[c][b % 64];
        if (b % 64 == 63) c = next_cell[c];
      end
      frames.push_back(f);
    end
  end

  always @(posedge clk_core) begin
    cw_stall  <= (cw_stall + 1) % 5;
    cw_ready  <= cw_stall != 2 && !hold_cells;
    gen_ready <= cw_stall != 4;
  end

  task automatic wait_frame(output frame_t f, output bit got);
    got = 1'b0;
    for (int i = 0; i < 4000 && frames.size() == 0; i++) @(posedge clk_core);
    if (frames.size() != 0) begin
      f   = frames.pop_front();
      got = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- record manager model
  report_op_t ops [$];
  int         op_ready_count = 0;
  bit         hold_ops = 1'b0;
  int         free_takes = 0;

  always @(posedge clk_core) begin
    op_ready_count  <= (op_ready_count + 1) % 3;
    report_op_ready <= op_ready_count == 1 && !hold_ops;
    if (report_op_valid && report_op_ready) ops.push_back(report_op);
    if (free_take) begin
      free_takes++;
      free_ptr <= free_ptr + 15'd1;
    end
  end

  bit auto_result = 1'b0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (auto_result && ops.size() != 0) begin
        report_op_t next;
        next = ops.pop_front();
        send_result(next.tagid, ST_APPLIED);
      end
    end
  end

  task automatic send_result(input logic [3:0] tagid, input ack_status_e status);
    @(negedge clk_core);
    report_result_valid = 1'b1;
    report_result.tagid  = tagid;
    report_result.status = status;
    do @(posedge clk_core); while (!report_result_ready);
    @(negedge clk_core);
    report_result_valid = 1'b0;
  endtask

  task automatic wait_op(output report_op_t op, output bit got);
    got = 1'b0;
    for (int i = 0; i < 2000 && ops.size() == 0; i++) @(posedge clk_core);
    if (ops.size() != 0) begin
      op  = ops.pop_front();
      got = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- observed reports and counters
  int obs_taken [6];
  int obs_busy_count = 0;

  int longest_wait = 0;
  int longest_offer = 0;
  int offer_count [6] = '{0, 0, 0, 0, 0, 0};

  always @(posedge clk_core) begin
    for (int p = 0; p < 6; p++) begin
      if (int'(dut.u_report.wait_count[p]) > longest_wait) longest_wait = int'(dut.u_report.wait_count[p]);
      if (!report_in_valid[p] || report_in_ready[p]) offer_count[p] = 0;
      else offer_count[p]++;
      if (offer_count[p] > longest_offer) longest_offer = offer_count[p];
    end
    if (obs_valid && !obs_busy) obs_taken[obs_port]++;
    if (obs_valid && obs_busy) obs_busy_count++;
  end

  // Round-robin model of the report and neighbour request picks, checked at every pick
  int rr_checks = 0;
  int rr_contended = 0;
  int rr_errors = 0;
  int report_rr = 0;
  int request_rr = 0;

  function automatic int rr_expect(input logic [5:0] request, input int first);
    for (int n = 0; n < 6; n++) if (request[(first + n) % 6]) return (first + n) % 6;
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core) begin
      report_rr  = 0;
      request_rr = 0;
    end else begin
      if (dut.u_report.select_now) begin
        int expected;
        expected = rr_expect(report_in_valid, report_rr);
        rr_checks++;
        if ($countones(report_in_valid) > 1) rr_contended++;
        if (int'(dut.u_report.pick) != expected) rr_errors++;
        report_rr = (expected + 1) % 6;
      end
      if (dut.u_framegen.state == 4'd0 && !dut.u_framegen.ack_valid && neighbour_req_valid != '0) begin
        int expected;
        expected = rr_expect(neighbour_req_valid, request_rr);
        rr_checks++;
        if ($countones(neighbour_req_valid) > 1) rr_contended++;
        if (int'(dut.u_framegen.req_pick) != expected) rr_errors++;
        request_rr = (expected + 1) % 6;
      end
    end
  end

  // The frame generator and the report unit share the copy port of the parsers. A cycle in
  // which the generator waits to load while the report unit loads is a meeting. Every block
  // that reaches a unit must be the next of its load, from a port that still offers it.
  int  copy_meets = 0;
  int  copy_collisions = 0;
  int  copy_blocks = 0;
  int  copy_next_index [2] = '{0, 0};
  int  copy_load_port [2];

  always @(posedge clk_core) begin
    if (rst_core) begin
      copy_next_index = '{0, 0};
    end else begin
      if (dut.u_framegen.state == 4'd1 && dut.copy_active && dut.copy_owner_report) copy_meets++;
      if (dut.block_valid) begin
        int owner;
        int port;
        logic [3:0] expected_index;
        owner = dut.block_report ? 1 : 0;
        port = -1;
        for (int q = 0; q < 6; q++) if (dut.block_select[q]) port = q;
        if (copy_next_index[owner] == 0) copy_load_port[owner] = port;
        expected_index = owner == 1 || copy_next_index[owner] < 2 ? 4'(copy_next_index[owner])
                                                                  : 4'(copy_next_index[owner] + 6);
        if (port < 0 || port != copy_load_port[owner] || dut.block_index != expected_index ||
            read_addr_pipe[COPY_DELAY-3] != expected_index || dut.block !== copy_block[port] ||
            !read_offer_pipe[owner][COPY_DELAY-3][port]) copy_collisions++;
        copy_blocks++;
        copy_next_index[owner]++;
        if (copy_next_index[owner] == (owner == 1 ? 10 : 6)) copy_next_index[owner] = 0;
      end
    end
  end

  // table writes since the last core reset
  int sweep_writes [4];

  always @(posedge clk_core) begin
    if (rst_core) for (int i = 0; i < 4; i++) sweep_writes[i] = 0;
    else begin
      if (srv_wr_valid && srv_wr.sid == '0 && srv_wr.state == 2'd0) sweep_writes[0]++;
      if (mac_wr_valid && !mac_wr.valid && mac_wr.mac == '0) sweep_writes[1]++;
      if (bkt_wr_valid && bkt_wr.slot == 8'h0) sweep_writes[2]++;
      if (dut.nb_wr_valid && !dut.nb_wr_entry_valid) sweep_writes[3]++;
    end
  end

  // ---------------------------------------------------------------- report builder
  logic [7:0] slot_key [256][16];

  typedef struct {
    int          port;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] udp;
    logic [7:0]  bytes [64];
  } report_t;

  function automatic report_t make_report(input int port, input int kind, input int slot,
                                          input logic [31:0] seq, input int salt);
    report_t r;
    logic [7:0] key [16];
    logic [63:0] tag;
    r.port = port;
    r.mac  = 48'h02_00_00_00_10_00 + 48'(port);
    r.ip   = 32'h0A_01_00_00 + 32'(slot);
    r.udp  = 16'd40000 + 16'(salt);
    for (int i = 0; i < 64; i++) r.bytes[i] = 8'h00;
    r.bytes[0] = 8'd1;
    r.bytes[1] = 8'(kind);
    r.bytes[2] = 8'(slot);
    {r.bytes[4], r.bytes[5], r.bytes[6], r.bytes[7]} = seq;
    for (int i = 8; i < 25; i++) r.bytes[i] = 8'(i * 11 + salt);
    for (int i = 25; i < 43; i++) r.bytes[i] = 8'(i * 29 + salt * 3);
    if (kind == 1 || kind == 4) begin
      for (int i = 25; i < 35; i++) r.bytes[i] = 8'h00;
      r.bytes[35] = 8'hff;
      r.bytes[36] = 8'hff;
    end
    if (kind == 2) r.bytes[42] = 8'h00;
    for (int i = 0; i < 16; i++) key[i] = slot_key[slot][i];
    tag = siphash(key, r.bytes, 56);
    for (int i = 0; i < 8; i++) r.bytes[56 + i] = tag[8*i +: 8];
    return r;
  endfunction

  // A parser keeps a report or request in the RAM behind its copy port, laid out as the
  // frame put it there, and so does the testbench. Words that the host must not use hold
  // filler, and an ARP request has only the last word of its target.
  logic [47:0]  parser_mac [6];
  logic [127:0] parser_ip [6];
  logic [15:0]  parser_udp [6];
  logic [511:0] parser_payload [6];
  logic         parser_v6 [6];
  logic         parser_arp [6];

  function automatic logic [63:0] parser_block(input int p, input logic [3:0] index);
    logic [31:0] filler;
    logic [31:0] ip_word [2:5];
    filler = 32'hA5C3_0000 | 32'(p << 8) | 32'(index);
    if (parser_v6[p]) begin
      ip_word = '{parser_ip[p][127:96], parser_ip[p][95:64], parser_ip[p][63:32], parser_ip[p][31:0]};
    end else if (parser_arp[p]) begin
      ip_word = '{parser_mac[p][47:16], {parser_mac[p][15:0], parser_ip[p][31:16]},
                  {parser_ip[p][15:0], 16'h0000}, 32'h0000_0000};
    end else begin
      ip_word = '{32'h4011_0000, parser_ip[p][31:0], 32'h0A00_0001, filler};
    end
    if (parser_arp[p] && index < 4'd2)
      return index == 4'd0 ? {filler, filler} : {filler, parser_payload[p][415:384]};
    case (index)
      4'd8:    return {parser_mac[p], 16'h0800};
      4'd9:    return {parser_udp[p], 16'h1D17, ip_word[3]};
      4'd10:   return {ip_word[4], ip_word[5]};
      4'd11:   return {ip_word[2], filler};
      default: return index < 4'd8 ? parser_payload[p][511 - 64*index -: 64] : {filler, filler};
    endcase
  endfunction

  always_comb
    for (int p = 0; p < 6; p++) begin
      report_in_slot[p]   = parser_payload[p][495:488];
      neighbour_req_v6[p] = parser_v6[p];
    end

  // The wiring adds a register on the address at the parser, the parser registers its block,
  // and the wiring adds one on the block at the host, so a block reaches the host
  // COPY_DELAY - 1 cycles after its address. The address read and the ports that offered
  // a report or request in the read cycle follow the block, for the copy check.
  logic [3:0]  parser_copy_addr;
  logic        parser_copy_active, parser_copy_report;
  logic [2:0]  parser_copy_port;
  logic [63:0] block_pipe [6][COPY_DELAY-2];
  logic [3:0]  read_addr_pipe [COPY_DELAY-2];
  logic [5:0]  read_offer_pipe [2][COPY_DELAY-2];

  always_ff @(posedge clk_core) begin
    parser_copy_addr   <= copy_addr;
    parser_copy_active <= dut.copy_active && !rst_core;
    parser_copy_report <= dut.copy_owner_report;
    parser_copy_port   <= dut.copy_port;
    for (int p = 0; p < 6; p++) begin
      block_pipe[p][0] <= parser_block(p, parser_copy_addr);
      for (int d = 1; d < COPY_DELAY - 2; d++) block_pipe[p][d] <= block_pipe[p][d-1];
    end
    read_addr_pipe[0]     <= parser_copy_addr;
    read_offer_pipe[0][0] <= neighbour_req_valid;
    read_offer_pipe[1][0] <= report_in_valid;
    for (int d = 1; d < COPY_DELAY - 2; d++) begin
      read_addr_pipe[d]     <= read_addr_pipe[d-1];
      read_offer_pipe[0][d] <= read_offer_pipe[0][d-1];
      read_offer_pipe[1][d] <= read_offer_pipe[1][d-1];
    end
  end

  always_comb for (int p = 0; p < 6; p++) copy_block[p] = block_pipe[p][COPY_DELAY-3];

  // A report's parser may be answered once it has read block 9 of the load, not before, and
  // a request's once it has read block 11.
  int  early_answers = 0;
  int  answers = 0;
  int  early_request_answers = 0;
  int  request_answers = 0;
  logic [5:0] last_read, request_read;

  always @(posedge clk_core) begin
    if (rst_core) begin
      last_read    = '0;
      request_read = '0;
    end else begin
      if (dut.copy_report_next) last_read[dut.copy_report_port] = 1'b0;
      if (dut.copy_request_start) request_read[dut.copy_request_port] = 1'b0;
      if (parser_copy_active && parser_copy_report && parser_copy_addr == 4'd9)
        last_read[parser_copy_port] = 1'b1;
      if (parser_copy_active && !parser_copy_report && parser_copy_addr == 4'd11)
        request_read[parser_copy_port] = 1'b1;
      for (int p = 0; p < 6; p++) begin
        if (report_in_ready[p] && !(dut.u_report.drop_busy && dut.u_report.busy_port == 3'(p))) begin
          answers++;
          if (!last_read[p]) early_answers++;
        end
        if (neighbour_req_ready[p]) begin
          request_answers++;
          if (!request_read[p]) early_request_answers++;
          request_read[p] = 1'b0;
        end
      end
    end
  end

  task automatic load_report(input report_t r);
    parser_v6[r.port]  = 1'b0;
    parser_arp[r.port] = 1'b0;
    parser_mac[r.port] = r.mac;
    parser_ip[r.port]  = {96'h0000_0000_0000_0000_0000_FFFF, r.ip};
    parser_udp[r.port] = r.udp;
    for (int i = 0; i < 64; i++) parser_payload[r.port][511 - 8*i -: 8] = r.bytes[i];
  endtask

  task automatic send_report(input report_t r);
    @(negedge clk_core);
    report_in_valid[r.port] = 1'b1;
    load_report(r);
    do @(posedge clk_core); while (!report_in_ready[r.port]);
    @(negedge clk_core);
    report_in_valid[r.port] = 1'b0;
  endtask

  // acknowledgement expected for a report
  task automatic check_ack(input report_t r, input int status, input string what);
    frame_t f;
    bit got;
    wait_frame(f, got);
    check(got, {what, ": acknowledgement sent"});
    if (got) check_ack_frame(f, r, status, what);
  endtask

  task automatic check_ack_frame(input frame_t f, input report_t r, input int status, input string what);
    logic [7:0] key [16];
    logic [7:0] msg [64];
    logic [63:0] tag;
    logic [7:0] expected [128];
    for (int i = 0; i < 128; i++) expected[i] = 8'h00;
    for (int i = 0; i < 64; i++) msg[i] = 8'h00;
    for (int i = 0; i < 16; i++) key[i] = slot_key[r.bytes[2]][i];
    msg[0] = 8'd1;
    msg[1] = 8'h80 + r.bytes[1];
    msg[2] = r.bytes[2];
    msg[3] = 8'(status);
    for (int i = 4; i < 8; i++) msg[i] = r.bytes[i];
    tag = siphash(key, msg, 8);
    for (int i = 0; i < 6; i++) begin
      expected[i]     = r.mac[47 - 8*i -: 8];
      expected[6 + i] = cfg.port_mac[r.port][47 - 8*i -: 8];
    end
    expected[12] = 8'h08;
    expected[14] = 8'h45;
    expected[17] = 8'd44;
    expected[20] = 8'h40;
    expected[22] = 8'd64;
    expected[23] = 8'd17;
    for (int i = 0; i < 4; i++) begin
      expected[26 + i] = cfg.card_ipv4[31 - 8*i -: 8];
      expected[30 + i] = r.ip[31 - 8*i -: 8];
    end
    {expected[34], expected[35]} = cfg.report_port;
    {expected[36], expected[37]} = r.udp;
    expected[39] = 8'd24;
    for (int i = 0; i < 8; i++) begin
      expected[42 + i] = msg[i];
      expected[50 + i] = tag[8*i +: 8];
    end
    // IPv4 header checksum, checked by summing the header with it
    {expected[24], expected[25]} = ~ones_sum(expected, 14, 20, 0);
    check(ones_sum(f.bytes, 14, 20, 0) == 16'hFFFF, {what, ": IPv4 header checksum"});
    check(f.port == r.port && f.length == 60, $sformatf("%s: port %0d length %0d", what, f.port, f.length));
    begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < 60; i++) if (f.bytes[i] !== expected[i]) begin
        same = 1'b0;
        $display("  byte %0d is %02x, expected %02x", i, f.bytes[i], expected[i]);
      end
      check(same, {what, ": acknowledgement bytes"});
    end
  endtask

  // ---------------------------------------------------------------- neighbour requests
  task automatic send_neighbour(input int port, input bit v6, input logic [47:0] mac,
                                input logic [127:0] source, input logic [127:0] target);
    @(negedge clk_core);
    neighbour_req_valid[port]        = 1'b1;
    parser_v6[port]                  = v6;
    parser_arp[port]                 = !v6;
    parser_mac[port]                 = mac;
    parser_ip[port]                  = source;
    parser_payload[port][511 -: 128] = target;
    do @(posedge clk_core); while (!neighbour_req_ready[port]);
    @(negedge clk_core);
    neighbour_req_valid[port] = 1'b0;
  endtask

  report_t six_reports [6][2];

  task automatic report_request_report(input int port);
    send_report(six_reports[port][0]);
    send_neighbour(port, 1'b0, 48'h00_1B_21_00_00_10 + 48'(port),
                   128'h0000_0000_0000_0000_0000_FFFF_0A00_0014 + 128'(port),
                   128'h0000_0000_0000_0000_0000_FFFF_0A00_0005);
    send_report(six_reports[port][1]);
  endtask

  event six_start;
  int   six_finished = 0;

  for (genvar q = 0; q < 6; q++) begin : g_six_ports
    initial forever begin
      @six_start;
      report_request_report(q);
      six_finished++;
    end
  end

  // ---------------------------------------------------------------- counter traffic
  int  expect_count [92];
  bit  traffic_on = 1'b0;
  bit  long_burst = 1'b0;
  int  traffic_seed = 1;

  always @(posedge clk_core) begin
    parse_event_valid <= '0;
    tx_event_valid    <= '0;
    clock_loss        <= '0;
    rx_overflow       <= '0;
    drop_valid        <= '0;
    event_pulse       <= '0;
    if (traffic_on && !rst_core) begin
      for (int p = 0; p < 6; p++) begin
        int roll;
        roll = $urandom(traffic_seed) % 16;
        traffic_seed = traffic_seed + 1;
        if (roll < 5) begin
          parse_event_t e;
          e.port    = 3'(p);
          e.outcome = roll < 2 ? PO_DROP : PO_DESC;
          e.reason  = roll == 0 ? DR_FCS : (roll == 1 ? DR_RUNT : DR_NONE);
          e.length  = 16'(roll == 4 ? 9018 + p : 64 + p * 100 + roll * 7);
          parse_event_valid[p] <= 1'b1;
          parse_event[p]       <= e;
          expect_count[p*10 + 0]++;
          expect_count[p*10 + 1] += int'(e.length);
          if (roll == 0) begin
            expect_count[p*10 + 2]++;
            expect_count[60 + 1]++;
          end
          if (roll == 1) begin
            expect_count[p*10 + 3]++;
            expect_count[60 + 2]++;
          end
        end
        if (roll == 7 || roll == 8) begin
          tx_event_valid[p]    <= 1'b1;
          tx_event[p].aborted  <= roll == 8;
          tx_event[p].length   <= 11'(1518 - p);
          expect_count[p*10 + 6]++;
          expect_count[p*10 + 7] += 1518 - p;
          if (roll == 8) expect_count[p*10 + 8]++;
        end
        if (roll == 9) begin
          rx_overflow[p] <= 1'b1;
          expect_count[p*10 + 5]++;
        end
        if (roll == 10) begin
          clock_loss[p] <= 1'b1;
          expect_count[p*10 + 9]++;
        end
      end
      for (int s = 0; s < 3; s++) begin
        int roll;
        roll = $urandom(traffic_seed) % 8;
        traffic_seed = traffic_seed + 1;
        if (roll < 3) begin
          drop_valid[s]  <= 1'b1;
          drop_reason[s] <= drop_e'(8 + roll + s);
          expect_count[60 + 8 + roll + s]++;
        end
      end
      for (int e = 0; e < 16; e++) begin
        if (($urandom(traffic_seed) % 4) == 0 && e != 6 && e != 7 && e != 8 && e < 14) begin
          event_pulse[e] <= 1'b1;
          expect_count[78 + e]++;
        end
        traffic_seed = traffic_seed + 1;
      end
    end

    // a frame of the longest counted length on every port in every cycle
    if (long_burst && !rst_core) begin
      for (int p = 0; p < 6; p++) begin
        parse_event_valid[p]  <= 1'b1;
        parse_event[p].port    <= 3'(p);
        parse_event[p].outcome <= PO_DROP;
        parse_event[p].reason  <= DR_TOO_LONG;
        parse_event[p].length  <= 16'(65535 - p);
      end
    end
  end

  function automatic logic [15:0] counter_address(input int index);
    if (index < 60) return 16'h0800 + 16'((index / 10) * 16 + index % 10);
    if (index < 78) return 16'h0880 + 16'(index - 60);
    return 16'h08A0 + 16'(index - 78);
  endfunction

  // ---------------------------------------------------------------- register list
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } reg_t;

  reg_t regs [$];

  task automatic add_reg(input logic [15:0] addr, input logic [31:0] reset_value, input logic [31:0] mask);
    reg_t r;
    r.addr = addr;
    r.reset_value = reset_value;
    r.mask = mask;
    regs.push_back(r);
  endtask

  function automatic logic [31:0] written_value(input logic [15:0] addr);
    return 32'hA5C3_0F96 ^ 32'(addr * 32'h01010101);
  endfunction

  // ---------------------------------------------------------------- tests
  initial begin
    logic [7:0]  status;
    logic [31:0] data;
    int          answers_before_reset;
    report_op_t  op;
    bit          got;
    frame_t      f;
    report_t     r;

    qspi_sck = 1'b0;
    qspi_cs_n = 1'b1;
    qspi_io_in = '0;
    rst_mgmt = 1'b1;
    rst_core = 1'b1;
    core_ready = 1'b0;
    pll_locked = 1'b0;
    rx_present = 6'b000101;
    rx_in_reset = 6'b111110;
    key_wr_done = 1'b0;
    key_wr_refused = 1'b0;
    key_ready = 7'b0000101;
    records_in_use = 16'd1234;
    table_entries = 16'd4321;
    report_in_valid = '0;
    report_result_valid = 1'b0;
    report_result = '0;
    free_valid = 1'b1;
    free_ptr = 15'd100;
    neighbour_req_valid = '0;
    for (int p = 0; p < 6; p++) begin
      parser_v6[p]      = 1'b0;
      parser_mac[p]     = '0;
      parser_ip[p]      = '0;
      parser_udp[p]     = '0;
      parser_payload[p] = '0;
    end
    for (int i = 0; i < 92; i++) expect_count[i] = 0;
    for (int s = 0; s < 256; s++) for (int i = 0; i < 16; i++) slot_key[s][i] = 8'h00;

    repeat (5) @(posedge clk_mgmt);
    check(irq_n == 1'b0, "irq_n low in the management reset");
    rst_mgmt = 1'b0;
    repeat (5) @(posedge clk_mgmt);

    // management registers work while the core is in reset
    read_expect(16'h0000, 32'h51B0_0100, "ID in core reset");
    pll_locked = 1'b1;
    repeat (4) @(posedge clk_mgmt);
    read_expect(16'h0001, 32'h0001_0502, "STATUS in core reset");
    write_ok(16'h0003, 32'hDEAD_BEEF);
    read_expect(16'h0003, 32'hDEAD_BEEF, "SCRATCH");
    write_ok(16'h0002, 32'hFFFF_FFFF);
    read_expect(16'h0002, 32'h0000_3F03, "RESET_CTRL masked");
    check(reset_ctrl == 16'h3F03, "reset_ctrl output");
    write_ok(16'h0002, 32'h0);
    check(irq_n == 1'b0, "irq_n low while the core is not ready");

    // core registers refuse writes and answer not ready during the core reset
    qspi_write(16'h0080, 32'h1234_5678, status);
    check(status == 8'h5A, $sformatf("write in core reset answered %02x", status));
    qspi_read(16'h0026, status, data);
    check(status == 8'h5A && data == 0, $sformatf("read in core reset answered %02x %08x", status, data));

    // core out of reset but not ready
    @(posedge clk_core);
    rst_core = 1'b0;
    repeat (2) @(posedge clk_core);
    qspi_read(16'h0026, status, data);
    check(status == 8'h5A, $sformatf("read before core ready answered %02x", status));
    @(negedge clk_core);
    core_ready = 1'b1;
    repeat (4) @(posedge clk_mgmt);
    qspi_read(16'h0026, status, data);
    check(status == 8'h5A && data == 0,
          $sformatf("read in the register sweep answered %02x %08x", status, data));
    check(irq_n == 1'b0, "irq_n low in the register sweep");
    wait_irq("bring-up");
    read_expect(16'h0080, 32'h0, "CARD_IPV4 after the refused write");

    // reset values and read-back of every register
    add_reg(16'h0010, 0, 32'h0000_0073); add_reg(16'h0011, 0, 32'h73); add_reg(16'h0012, 0, 32'h73);
    add_reg(16'h0013, 0, 32'h73); add_reg(16'h0014, 0, 32'h73); add_reg(16'h0015, 0, 32'h73);
    for (int p = 0; p < 6; p++) begin
      add_reg(16'h0018 + 16'(2*p), 0, 32'h0000_FFFF);
      add_reg(16'h0019 + 16'(2*p), 0, 32'hFFFF_FFFF);
    end
    add_reg(16'h0024, 0, 32'hFFFF); add_reg(16'h0025, 0, 32'hFFFF_FFFF);
    add_reg(16'h0026, {16'd7447, 16'd443}, 32'hFFFF_FFFF);
    add_reg(16'h0027, 8388608, 32'h00FF_FFFF);
    add_reg(16'h0028, 10, 32'h7FF); add_reg(16'h0029, 300, 32'h7FF);
    add_reg(16'h002A, 2048, 32'h1FFF); add_reg(16'h002B, 64, 32'h1FFF); add_reg(16'h002C, 256, 32'h1FFF);
    add_reg(16'h002D, 256, 32'hFFFF); add_reg(16'h002E, 160, 32'h3FF); add_reg(16'h002F, 480, 32'h3FF);
    for (int k = 0; k < 4; k++) add_reg(16'h0030 + 16'(k), 0, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) add_reg(16'h0038 + 16'(k), 0, 32'hFFFF_FFFF);
    add_reg(16'h0040, 0, 32'h7F); add_reg(16'h0041, 0, 32'h7);
    for (int k = 0; k < 4; k++) add_reg(16'h0042 + 16'(k), 0, 32'hFFFF_FFFF);
    add_reg(16'h0046, 0, 32'hF);
    add_reg(16'h0050, 0, 32'hFF);
    for (int k = 0; k < 3; k++) add_reg(16'h0051 + 16'(k), 0, 32'hFFFF_FFFF);
    add_reg(16'h0054, 0, 32'hFFFF); add_reg(16'h0055, 0, 32'hFFFF_FFFF); add_reg(16'h0056, 0, 32'h73);
    add_reg(16'h0058, 0, 32'hFF);
    for (int k = 0; k < 4; k++) add_reg(16'h0059 + 16'(k), 0, 32'hFFFF_FFFF);
    add_reg(16'h0060, 0, 32'hFF); add_reg(16'h0061, 0, 32'h0071_FFFF); add_reg(16'h0062, 0, 32'hFFFF_FFFF);
    add_reg(16'h0068, 0, 32'hF);
    for (int k = 0; k < 4; k++) add_reg(16'h0069 + 16'(k), 0, 32'hFFFF_FFFF);
    add_reg(16'h006D, 0, 32'hFFFF); add_reg(16'h006E, 0, 32'hFFFF_FFFF); add_reg(16'h006F, 0, 32'h3F01);
    add_reg(16'h0080, 0, 32'hFFFF_FFFF);

    foreach (regs[i]) read_expect(regs[i].addr, regs[i].reset_value, "reset value");
    foreach (regs[i]) write_ok(regs[i].addr, 32'hA5C3_0F96 ^ 32'(regs[i].addr * 32'h01010101));
    foreach (regs[i]) read_expect(regs[i].addr, (32'hA5C3_0F96 ^ 32'(regs[i].addr * 32'h01010101)) & regs[i].mask,
                                  "read-back");
    read_expect(16'h0008, 32'h0, "unlisted address");
    read_expect(16'h0047, 32'h0, "write-only KEY_COMMIT");
    read_expect(16'h0048, 32'h0000_0005, "KEY_STATUS");
    read_expect(16'h08AE, 32'd1234, "records in use gauge");
    read_expect(16'h08AF, 32'd4321, "table entries gauge");
    // The copy built from the bus must equal the configuration that the register file used to
    // drive from its stored registers, field by field from the values written, except that
    // key enables are no longer masked with key_ready, which the decryptors do themselves.
    begin
      cfg_t legacy;
      legacy = CFG_RESET;
      for (int p = 0; p < 6; p++) begin
        logic [31:0] v, hi, lo;
        v  = written_value(16'h0010 + 16'(p));
        hi = written_value(16'h0018 + 16'(2*p));
        lo = written_value(16'h0019 + 16'(2*p));
        legacy.port_enable[p] = v[0];
        legacy.port_role[p]   = v[1];
        legacy.uplink[p]      = v[6:4];
        legacy.port_mac[p]    = {hi[15:0], lo};
      end
      legacy.gw_mac        = {written_value(16'h0024) & 32'hFFFF, written_value(16'h0025)};
      {legacy.report_port, legacy.quic_port} = written_value(16'h0026);
      legacy.epoch_cycles  = 24'(written_value(16'h0027));
      legacy.path_timeout  = 11'(written_value(16'h0028));
      legacy.idle_timeout  = 11'(written_value(16'h0029));
      legacy.budget_full   = 13'(written_value(16'h002A));
      legacy.refill        = 13'(written_value(16'h002B));
      legacy.refill_cap    = 13'(written_value(16'h002C));
      legacy.scan_interval = 16'(written_value(16'h002D));
      legacy.out_thresh    = 10'(written_value(16'h002E));
      legacy.global_thresh = 10'(written_value(16'h002F));
      for (int k = 0; k < 4; k++) legacy.hash_seed[k] = written_value(16'h0030 + 16'(k));
      for (int k = 0; k < 8; k++) legacy.fp_key[255 - 32*k -: 32] = written_value(16'h0038 + 16'(k));
      legacy.key_enable    = 7'(written_value(16'h0040));
      legacy.card_ipv4     = written_value(16'h0080);
      check(cfg == legacy, "configuration copy from the bus equals the registers written");
      check(cfg.fp_key[255:224] == written_value(16'h0038), "FP_KEY[0] in the top word");
    end
    check(cfg_wrong == 0 && cfg_expect_addr.size() == 0 && cfg_transfers == 44,
          $sformatf("%0d configuration transfers for 44 writes, %0d wrong, %0d missing", cfg_transfers,
                    cfg_wrong, cfg_expect_addr.size()));

    // table writes and their commits
    write_ok(16'h0050, 32'h0000_005F);
    write_ok(16'h0051, 32'hED79_3A51);
    write_ok(16'h0052, 32'hD49B_8F5F);
    write_ok(16'h0053, 32'h0102_0304);
    write_ok(16'h0054, 32'h0000_0A0B);
    write_ok(16'h0055, 32'h0C0D_0E0F);
    write_ok(16'h0056, 32'h0000_0031);
    fork
      begin
        @(posedge clk_core iff srv_wr_valid);
        check(srv_wr.index == 8'h5F && srv_wr.sid == 96'hED793A51_D49B8F5F_01020304 &&
              srv_wr.state == 2'd1 && srv_wr.port == 3'd3 && srv_wr.mac == 48'h0A0B_0C0D0E0F,
              "SRV_COMMIT fields");
      end
      write_ok(16'h0057, 32'h1);
    join
    write_ok(16'h0060, 32'h0000_0042);
    write_ok(16'h0061, 32'h0051_1122);
    write_ok(16'h0062, 32'h3344_5566);
    fork
      begin
        @(posedge clk_core iff mac_wr_valid);
        check(mac_wr.index == 8'h42 && mac_wr.valid && mac_wr.port == 3'd5 && mac_wr.mac == 48'h1122_33445566,
              "MAC_COMMIT fields");
      end
      write_ok(16'h0063, 32'h1);
    join
    write_ok(16'h0041, 32'h2);
    write_ok(16'h0042, 32'h0011_2233);
    write_ok(16'h0043, 32'h4455_6677);
    write_ok(16'h0044, 32'h8899_AABB);
    write_ok(16'h0045, 32'hCCDD_EEFF);
    write_ok(16'h0046, 32'h8);
    fork
      begin
        @(posedge clk_core iff key_wr_valid);
        check(key_wr.codepoint == 3'd2 && key_wr.key == 128'h00112233_44556677_8899AABB_CCDDEEFF &&
              key_wr.sid_len == 4'd8, "KEY_COMMIT fields");
        // The answer comes long after the QSPI transaction, so the read below must wait for it.
        repeat (250) @(negedge clk_core);
        key_wr_done    = 1'b1;
        key_wr_refused = 1'b1;
        @(negedge clk_core);
        key_wr_done    = 1'b0;
        key_wr_refused = 1'b0;
      end
      begin
        write_ok(16'h0047, 32'h1);
        read_expect(16'h0048, 32'h0000_0105, "KEY_STATUS read before a late refusal arrives");
      end
    join
    for (int i = 0; i < 4; i++) begin
      logic [11:0] index;
      index = 12'(i * 1111 + 7);
      fork
        begin
          @(posedge clk_core iff bkt_wr_valid);
          check(bkt_wr.index == index && bkt_wr.slot == 8'(i * 37 + 1), "bucket write");
        end
        write_ok(16'h1000 + 16'(index), 32'(i * 37 + 1));
      join
    end
    for (int i = 0; i < 4; i++) read_expect(16'h1000 + 16'(i * 1111 + 7), 32'(i * 37 + 1), "BUCKET read-back");

    // ports, MACs and addresses for the frame tests
    for (int p = 0; p < 6; p++) begin
      write_ok(16'h0010 + 16'(p), p >= 3 ? 32'h3 : 32'h1);
      write_ok(16'h0018 + 16'(2*p), 32'h0000_0200);
      write_ok(16'h0019 + 16'(2*p), 32'hCA_FE_00_00 + 32'(p));
    end
    write_ok(16'h0026, {16'd7447, 16'd443});
    write_ok(16'h0080, 32'hC0A8_0101);
    for (int k = 0; k < 8; k++) begin
      fp_words[k] = 32'h9E37_79B9 * 32'(k + 1) ^ 32'h7F4A_7C15;
      write_ok(16'h0038 + 16'(k), fp_words[k]);
    end

    // server slots 5 and 9 on port 3, slot 7 on port 4, and their report keys
    for (int n = 0; n < 3; n++) begin
      int slot;
      int port;
      slot = n == 0 ? 5 : (n == 1 ? 9 : 7);
      port = n == 2 ? 4 : 3;
      write_ok(16'h0050, 32'(slot));
      write_ok(16'h0056, 32'h01 | 32'(port << 4));
      write_ok(16'h0057, 32'h1);
      write_ok(16'h0058, 32'(slot));
      for (int i = 0; i < 16; i++) slot_key[slot][i] = 8'(i + 16 * n);
      for (int w = 0; w < 4; w++)
        write_ok(16'h0059 + 16'(w), {slot_key[slot][4*w+3], slot_key[slot][4*w+2], slot_key[slot][4*w+1],
                                     slot_key[slot][4*w]});
      write_ok(16'h005D, 32'h1);
    end

    // ISSUE_NEW applied
    r = make_report(3, 1, 5, 32'd0, 1);
    send_report(r);
    wait_op(op, got);
    check(got, "ISSUE_NEW operation issued");
    if (got) begin
      logic [7:0] path [18];
      for (int i = 0; i < 18; i++) path[i] = r.bytes[25 + i];
      check(op.kind == OP_ISSUE_NEW && op.slot == 8'd5 && op.ptr == 15'd100, "ISSUE_NEW kind, slot and record");
      check(op.fp == toeplitz(path), $sformatf("ISSUE_NEW fingerprint %016x expected %016x", op.fp, toeplitz(path)));
      begin
        logic [135:0] cid;
        for (int i = 0; i < 17; i++) cid[135 - 8*i -: 8] = r.bytes[8 + i];
        check(op.cid == cid, "ISSUE_NEW CID");
      end
      repeat (2) @(posedge clk_core);
      check(free_takes == 1, "record pointer taken once, a cycle after the grant");
      send_result(op.tagid, ST_APPLIED);
      check_ack(r, 0, "ISSUE_NEW applied");
    end

    // a repeat is acknowledged without an operation
    send_report(r);
    check_ack(r, 1, "repeat");
    check(ops.size() == 0, "repeat issues no operation");

    // the next number applies, with the record manager refusing it
    r = make_report(3, 3, 5, 32'd1, 2);
    send_report(r);
    wait_op(op, got);
    check(got && op.kind == OP_RETIRE_FIND, "RETIRE operation");
    if (got) begin
      send_result(op.tagid, ST_UNKNOWN);
      check_ack(r, 2, "RETIRE unknown");
    end
    send_report(r);
    check_ack(r, 2, "repeat of a refused report gets its stored status");
    check(ops.size() == 0, "repeat of a refused report issues no operation");
    read_value(16'h0058, data);
    write_ok(16'h0058, 32'd5);
    read_expect(16'h005E, 32'd2, "RPT_SEQ after two reports");

    // a report ahead of a gap is dropped and counted
    r = make_report(3, 4, 5, 32'd3, 3);
    send_report(r);
    repeat (200) @(posedge clk_core);
    check(ops.size() == 0 && frames.size() == 0, "gap report dropped");
    read_expect(16'h0880 + 16'd14, 32'd1, "DROP_COUNT report gap");

    // bad tag, and the right tag on the wrong port
    r = make_report(3, 4, 5, 32'd2, 4);
    r.bytes[60] ^= 8'h01;
    send_report(r);
    r = make_report(4, 4, 5, 32'd2, 4);
    send_report(r);
    repeat (200) @(posedge clk_core);
    check(ops.size() == 0 && frames.size() == 0, "bad reports dropped");
    read_expect(16'h0880 + 16'd13, 32'd2, "DROP_COUNT report bad");

    // ACTIVE_PATH and ISSUE_SIBLING on slot 9, two in flight
    r = make_report(3, 4, 9, 32'd0, 5);
    send_report(r);
    begin
      report_t second;
      report_op_t first_op;
      second = make_report(3, 2, 9, 32'd1, 6);
      send_report(second);
      wait_op(first_op, got);
      check(got && first_op.kind == OP_ACTIVE_PATH, "ACTIVE_PATH operation");
      wait_op(op, got);
      check(got && op.kind == OP_SIBLING_FIND, "ISSUE_SIBLING operation in order");
      if (got) begin
        logic [135:0] sibling;
        for (int i = 0; i < 17; i++) sibling[135 - 8*i -: 8] = second.bytes[25 + i];
        check(op.sibling == sibling, "sibling CID");
        check(op.tagid != first_op.tagid, "distinct tag IDs");
        send_result(op.tagid, ST_COUNT_FULL);
        check_ack(second, 7, "ISSUE_SIBLING count full");
        send_result(first_op.tagid, ST_APPLIED);
        check_ack(r, 0, "ACTIVE_PATH applied");
      end
    end

    // no free record
    free_valid = 1'b0;
    r = make_report(3, 1, 9, 32'd2, 7);
    send_report(r);
    check_ack(r, 6, "ISSUE_NEW without a record");
    check(ops.size() == 0, "no operation without a record");
    free_valid = 1'b1;

    // a repeat of a report still being decided waits for the first copy's result
    r = make_report(3, 4, 9, 32'd3, 12);
    send_report(r);
    wait_op(op, got);
    check(got && op.kind == OP_ACTIVE_PATH, "report held in the record manager");
    if (got) begin
      int seen;
      seen = obs_taken[3];
      send_report(r);
      repeat (300) @(posedge clk_core);
      check(frames.size() == 0 && ops.size() == 0, "repeat of an undecided report not answered yet");
      check(obs_taken[3] == seen, "repeat of an undecided report not yet observed");
      send_result(op.tagid, ST_APPLIED);
      check_ack(r, 0, "first copy applied");
      check_ack(r, 1, "repeat answered once the first copy is decided");
      check(obs_taken[3] == seen + 1, "repeat observed once");
    end

    // RPT_SEQ write, sequence wrap and the repeat window
    write_ok(16'h0058, 32'd7);
    write_ok(16'h005E, 32'hFFFF_FFFF);
    read_expect(16'h005E, 32'hFFFF_FFFF, "RPT_SEQ written");
    r = make_report(4, 3, 7, 32'hFFFF_FFFF, 8);
    send_report(r);
    wait_op(op, got);
    check(got, "report at 2^32 - 1 applied");
    if (got) begin
      send_result(op.tagid, ST_APPLIED);
      check_ack(r, 0, "report at 2^32 - 1");
    end
    write_ok(16'h0058, 32'd7);
    read_expect(16'h005E, 32'd0, "sequence wrapped to 0");
    send_report(r);
    check_ack(r, 1, "repeat across the wrap");
    r = make_report(4, 3, 7, 32'h8000_0001, 9);
    send_report(r);
    r = make_report(4, 3, 7, 32'h8000_0000, 9);
    send_report(r);
    repeat (200) @(posedge clk_core);
    check(frames.size() == 0 && ops.size() == 0, "2^31 - 1 behind and 2^31 away are gaps");
    r = make_report(4, 3, 7, 32'd0, 10);
    send_report(r);
    wait_op(op, got);
    check(got, "report 0 after the wrap applied");
    if (got) begin
      send_result(op.tagid, ST_APPLIED);
      check_ack(r, 0, "report 0 after the wrap");
    end

    // sixteen refusals fill the window: 16 behind is a repeat, 17 behind a gap
    free_valid = 1'b0;
    for (int n = 1; n <= 16; n++) begin
      r = make_report(4, 1, 7, 32'(n), 20 + n);
      send_report(r);
      check_ack(r, 6, $sformatf("ISSUE_NEW %0d without a record", n));
    end
    free_valid = 1'b1;
    r = make_report(4, 1, 7, 32'd1, 21);
    send_report(r);
    check_ack(r, 6, "16 behind is a repeat with the stored refusal");
    r = make_report(4, 3, 7, 32'd0, 10);
    send_report(r);
    repeat (200) @(posedge clk_core);
    check(frames.size() == 0 && ops.size() == 0, "17 behind is a gap");

    // an RPT_SEQ write clears the stored statuses
    write_ok(16'h005E, 32'd17);
    read_expect(16'h005E, 32'd17, "RPT_SEQ rewritten");
    r = make_report(4, 1, 7, 32'd16, 36);
    send_report(r);
    repeat (200) @(posedge clk_core);
    check(frames.size() == 0 && ops.size() == 0, "no stored status after an RPT_SEQ write");
    read_expect(16'h0880 + 16'd14, 32'd5, "DROP_COUNT report gap");

    // RPT_COMMIT resets the sequence
    write_ok(16'h0058, 32'd7);
    write_ok(16'h005D, 32'h1);
    read_expect(16'h005E, 32'd0, "RPT_SEQ after RPT_COMMIT");

    // ARP reply for an IPv4 entry allowed on port 0
    write_ok(16'h0068, 32'd3);
    write_ok(16'h0069, 32'h0);
    write_ok(16'h006A, 32'h0);
    write_ok(16'h006B, 32'h0000_FFFF);
    write_ok(16'h006C, 32'h0A00_0005);
    write_ok(16'h006D, 32'h0000_0200);
    write_ok(16'h006E, 32'h5E00_0005);
    write_ok(16'h006F, 32'h0000_0301);
    write_ok(16'h0070, 32'h1);
    write_ok(16'h0068, 32'd12);
    write_ok(16'h0069, 32'h2001_0DB8);
    write_ok(16'h006A, 32'h0000_0000);
    write_ok(16'h006B, 32'h0000_0000);
    write_ok(16'h006C, 32'h0000_0042);
    write_ok(16'h006D, 32'h0000_0200);
    write_ok(16'h006E, 32'h5E00_0042);
    write_ok(16'h006F, 32'h0000_0101);
    write_ok(16'h0070, 32'h1);

    send_neighbour(1, 1'b0, 48'h00_1B_21_00_00_01, 128'h0000_0000_0000_0000_0000_FFFF_0A00_0001,
                   128'h0000_0000_0000_0000_0000_FFFF_0A00_0005);
    wait_frame(f, got);
    check(got, "ARP reply sent");
    if (got) begin
      logic [7:0] expected [60];
      expected = '{8'h00, 8'h1B, 8'h21, 8'h00, 8'h00, 8'h01,  8'h02, 8'h00, 8'hCA, 8'hFE, 8'h00, 8'h01,
                   8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02,
                   8'h02, 8'h00, 8'h5E, 8'h00, 8'h00, 8'h05,  8'h0A, 8'h00, 8'h00, 8'h05,
                   8'h00, 8'h1B, 8'h21, 8'h00, 8'h00, 8'h01,  8'h0A, 8'h00, 8'h00, 8'h01,
                   8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                   8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < 60; i++) if (f.bytes[i] !== expected[i]) begin
          same = 1'b0;
          $display("  byte %0d is %02x, expected %02x", i, f.bytes[i], expected[i]);
        end
        check(same && f.port == 1 && f.length == 60, "ARP reply bytes");
      end
    end

    // not answered: wrong port, unknown address
    send_neighbour(2, 1'b0, 48'h00_1B_21_00_00_01, 128'h0000_0000_0000_0000_0000_FFFF_0A00_0001,
                   128'h0000_0000_0000_0000_0000_FFFF_0A00_0005);
    send_neighbour(0, 1'b0, 48'h00_1B_21_00_00_01, 128'h0000_0000_0000_0000_0000_FFFF_0A00_0001,
                   128'h0000_0000_0000_0000_0000_FFFF_0A00_0009);
    repeat (100) @(posedge clk_core);
    check(frames.size() == 0, "unanswered requests send nothing");
    read_expect(16'h0880 + 16'd16, 32'd2, "DROP_COUNT neighbour");

    // neighbour advertisement
    send_neighbour(0, 1'b1, 48'h00_1B_21_00_00_07, 128'hFE80_0000_0000_0000_021B_21FF_FE00_0007,
                   128'h2001_0DB8_0000_0000_0000_0000_0000_0042);
    wait_frame(f, got);
    check(got, "neighbour advertisement sent");
    if (got) begin
      logic [31:0] pseudo;
      check(f.port == 0 && f.length == 86, "NA port and length");
      check(f.bytes[12] == 8'h86 && f.bytes[13] == 8'hDD && f.bytes[20] == 8'd58 && f.bytes[21] == 8'd255,
            "NA IPv6 header, hop limit 255");
      check(f.bytes[54] == 8'd136 && f.bytes[58] == 8'h60, "NA type and solicited, override flags");
      check(f.bytes[78] == 8'd2 && f.bytes[79] == 8'd1 &&
            {f.bytes[80], f.bytes[81], f.bytes[82], f.bytes[83], f.bytes[84], f.bytes[85]} == 48'h0200_5E00_0042,
            "NA target link-layer address option");
      check({f.bytes[6], f.bytes[7], f.bytes[8], f.bytes[9], f.bytes[10], f.bytes[11]} == 48'h0200_CAFE_0000 &&
            {f.bytes[0], f.bytes[1], f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]} == 48'h001B_2100_0007,
            "NA Ethernet addresses");
      begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < 16; i++) begin
          same &= f.bytes[22 + i] == f.bytes[62 + i];
          same &= f.bytes[62 + i] == 8'(128'h2001_0DB8_0000_0000_0000_0000_0000_0042 >> (120 - 8*i));
          same &= f.bytes[38 + i] == 8'(128'hFE80_0000_0000_0000_021B_21FF_FE00_0007 >> (120 - 8*i));
        end
        check(same, "NA addresses and target");
      end
      // pseudo-header: both addresses, upper-layer length 32 and next header 58
      pseudo = 32'(ones_sum(f.bytes, 22, 32, 32'd32 + 32'd58));
      check(ones_sum(f.bytes, 54, 32, pseudo) == 16'hFFFF, "NA ICMPv6 checksum");
      begin
        logic [7:0] broken [128];
        broken = f.bytes;
        broken[70] ^= 8'h10;
        check(ones_sum(broken, 54, 32, pseudo) != 16'hFFFF, "checksum check sees a changed byte");
      end
    end
    send_neighbour(0, 1'b1, 48'h00_1B_21_00_00_07, 128'h0, 128'h2001_0DB8_0000_0000_0000_0000_0000_0042);
    repeat (100) @(posedge clk_core);
    check(frames.size() == 0, "solicitation from the unspecified address not answered");

    // counters under traffic, read while they count
    read_value(16'h08A0 + 16'd6, data);
    check(data == 32'd5, $sformatf("reports applied %0d", data));
    read_value(16'h08A0 + 16'd7, data);
    check(data == 32'd19, $sformatf("reports refused %0d", data));
    read_value(16'h08A0 + 16'd8, data);
    check(data == 32'd5, $sformatf("reports repeated %0d", data));
    read_value(16'h08A0 + 16'd9, data);
    check(data == 32'd29, $sformatf("acknowledgements sent %0d", data));
    read_expect(16'h08A0 + 16'd10, 32'd1, "ARP replies");
    read_expect(16'h08A0 + 16'd11, 32'd1, "neighbour advertisements");
    for (int i = 0; i < 92; i++) expect_count[i] = 0;
    expect_count[60 + 13] = 2;
    expect_count[60 + 14] = 5;
    expect_count[60 + 16] = 3;
    expect_count[78 + 6]  = 5;
    expect_count[78 + 7]  = 19;
    expect_count[78 + 8]  = 5;
    expect_count[78 + 9]  = 29;
    expect_count[78 + 10] = 1;
    expect_count[78 + 11] = 1;
    traffic_on = 1'b1;
    for (int i = 0; i < 24; i++) read_value(counter_address((i * 37) % 92), data);
    @(negedge clk_core);
    traffic_on = 1'b0;
    repeat (400) @(posedge clk_core);
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 92; i++) begin
        if (i % 10 == 4 && i < 60) continue;
        read_value(counter_address(i), data);
        if (data != 32'(expect_count[i])) begin
          wrong++;
          $display("  counter %0d (%04x) is %0d, expected %0d", i, counter_address(i), data, expect_count[i]);
        end
      end
      check(wrong == 0, "every counter after traffic and reads");
      check(expect_count[1] > 10000, "traffic reached the byte counters");
    end

    // full rate: five server ports, one 110-byte report frame each every 81 cycles, all in phase
    for (int p = 1; p < 6; p++) begin
      write_ok(16'h0010 + 16'(p), 32'h3);
      write_ok(16'h0050, 32'(40 + p));
      write_ok(16'h0056, 32'h01 | 32'(p << 4));
      write_ok(16'h0057, 32'h1);
      write_ok(16'h0058, 32'(40 + p));
      for (int i = 0; i < 16; i++) slot_key[40 + p][i] = 8'(i * 3 + p);
      for (int w = 0; w < 4; w++)
        write_ok(16'h0059 + 16'(w), {slot_key[40+p][4*w+3], slot_key[40+p][4*w+2], slot_key[40+p][4*w+1],
                                     slot_key[40+p][4*w]});
      write_ok(16'h005D, 32'h1);
    end
    begin
      int rounds;
      int busy_before;
      int sent [6];
      int acked [6];
      bit in_order;
      rounds = 60;
      busy_before = obs_busy_count;
      in_order = 1'b1;
      auto_result = 1'b1;
      for (int p = 0; p < 6; p++) begin
        sent[p] = 0;
        acked[p] = 0;
      end
        begin
          int cycle;
          int next_time [6];
          bit offering [6];
          cycle = 0;
          for (int p = 1; p < 6; p++) begin
            next_time[p] = 1;
            offering[p] = 1'b0;
          end
          while (sent[1] + sent[2] + sent[3] + sent[4] + sent[5] < 5 * rounds || offering[1] || offering[2] ||
                 offering[3] || offering[4] || offering[5]) begin
            @(posedge clk_core);
            cycle++;
            for (int p = 1; p < 6; p++) begin
              if (offering[p] && report_in_ready[p]) offering[p] = 1'b0;
            end
            @(negedge clk_core);
            for (int p = 1; p < 6; p++) begin
              if (!offering[p]) report_in_valid[p] = 1'b0;
              if (!offering[p] && cycle >= next_time[p] && sent[p] < rounds) begin
                report_t rr;
                rr = make_report(p, 4, 40 + p, 32'(sent[p]), sent[p]);
                report_in_valid[p] = 1'b1;
                load_report(rr);
                offering[p] = 1'b1;
                sent[p]++;
                next_time[p] += 81;
              end
            end
          end
          report_in_valid = '0;
        end
        begin
          int waited;
          waited = 0;
          while (frames.size() < 5 * rounds && waited < 20000) begin
            @(posedge clk_core);
            waited++;
          end
          while (frames.size() != 0) begin
            frame_t ff;
            ff = frames.pop_front();
            if ({ff.bytes[46], ff.bytes[47], ff.bytes[48], ff.bytes[49]} != 32'(acked[ff.port])) in_order = 1'b0;
            acked[ff.port]++;
          end
        end
      auto_result = 1'b0;
      check(obs_busy_count == busy_before, $sformatf("no report dropped as busy at full rate (%0d dropped)",
                                                      obs_busy_count - busy_before));
      for (int p = 1; p < 6; p++)
        check(acked[p] == rounds, $sformatf("port %0d: %0d of %0d reports acknowledged", p, acked[p], rounds));
      check(in_order, "acknowledgements of one port in sequence order");
      $display("full rate: longest wait for a report %0d cycles, longest offer %0d cycles", longest_wait,
               longest_offer);
    end

    // with the arbiter stalled, a fourth report finds both jobs busy and is dropped
    begin
      int busy_before;
      busy_before = obs_busy_count;
      hold_ops = 1'b1;
      auto_result = 1'b1;
      for (int p = 1; p < 5; p++) begin
        r = make_report(p, 4, 40 + p, 32'd60, 100 + p);
        send_report(r);
      end
      check(obs_busy_count == busy_before + 1, $sformatf("busy drops %0d", obs_busy_count - busy_before));
      hold_ops = 1'b0;
      repeat (600) @(posedge clk_core);
      auto_result = 1'b0;
      check(frames.size() == 3, $sformatf("three acknowledgements after the stall, %0d seen", frames.size()));
      frames.delete();
      read_expect(16'h0880 + 16'd15, 32'd1, "DROP_COUNT report busy");
    end

    // A core reset with the bridge's answer toggle at 1 brings no answer
    // to the management side.
    if (!dut.u_bridge.answer_toggle) read_value(16'h0026, data);
    check(dut.u_bridge.answer_toggle, "answer toggle at 1 before the core reset");
    answers_before_reset = answer_events;

    // a report and a neighbour request in the first cycle after a core reset
    @(negedge clk_core);
    rst_core = 1'b1;
    core_ready = 1'b0;
    repeat (4) @(negedge clk_core);
    read_expect(16'h0000, 32'h51B0_0100, "ID during a core reset");
    r = make_report(3, 4, 5, 32'd0, 11);
    report_in_valid[3] = 1'b1;
    load_report(r);
    @(posedge clk_core);
    check(report_in_ready[3] == 1'b0, "no report taken in reset");
    @(negedge clk_core);
    rst_core = 1'b0;
    begin
      int waited;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (!dut.u_report.take && waited < 20);
      check(dut.u_report.take && !obs_busy && waited <= 2,
            $sformatf("report offered from the first cycle after reset taken after %0d cycles", waited));
      while (!report_in_ready[3] && waited < 40) begin
        @(posedge clk_core);
        waited++;
      end
      check(report_in_ready[3] && waited <= 10 + COPY_DELAY,
            $sformatf("report offered from the first cycle after reset released after %0d cycles", waited));
    end
    @(negedge clk_core);
    report_in_valid[3] = 1'b0;
    qspi_write(16'h0080, 32'h0, status);
    check(status == 8'h5A, "write refused before core ready");
    check(answer_events == answers_before_reset,
          $sformatf("%0d read answers seen across the core reset", answer_events - answers_before_reset));
    core_ready = 1'b1;

    // the core reset cleared the slot's port and key, so the report is bad
    repeat (800) @(posedge clk_core);
    check(ops.size() == 0 && frames.size() == 0, "report after reset dropped");
    wait_irq("core reset");
    read_expect(16'h0026, {16'd7447, 16'd443}, "UDP_PORTS reset by the core reset");
    read_expect(16'h0010 + 16'd3, 32'h0, "PORT_CFG reset by the core reset");
    read_expect(16'h0058, 32'h0, "RPT_INDEX reset by the core reset");
    read_expect(16'h1000 + 16'd7, 32'h0, "BUCKET cleared by the core reset");
    read_expect(16'h0880 + 16'd14, 32'd0, "DROP_COUNT cleared by the core reset");
    read_expect(16'h0880 + 16'd13, 32'd1, "report bad after the core reset cleared its slot");
    send_neighbour(1, 1'b0, 48'h00_1B_21_00_00_01, 128'h0000_0000_0000_0000_0000_FFFF_0A00_0001,
                   128'h0000_0000_0000_0000_0000_FFFF_0A00_0005);
    repeat (100) @(posedge clk_core);
    check(frames.size() == 0, "neighbour table cleared by the core reset");
    check(sweep_writes[0] == 256 && sweep_writes[1] == 256 && sweep_writes[2] == 4096 && sweep_writes[3] == 16,
          $sformatf("reset sweep wrote %0d server, %0d MAC, %0d bucket and %0d neighbour entries",
                    sweep_writes[0], sweep_writes[1], sweep_writes[2], sweep_writes[3]));

    // set up again, the same report applies from sequence number 0
    write_ok(16'h0050, 32'd5);
    write_ok(16'h0056, 32'h01 | 32'(3 << 4));
    write_ok(16'h0057, 32'h1);
    write_ok(16'h0058, 32'd5);
    for (int w = 0; w < 4; w++)
      write_ok(16'h0059 + 16'(w), {slot_key[5][4*w+3], slot_key[5][4*w+2], slot_key[5][4*w+1], slot_key[5][4*w]});
    write_ok(16'h005D, 32'h1);
    for (int p = 0; p < 6; p++) begin
      write_ok(16'h0018 + 16'(2*p), 32'h0000_0200);
      write_ok(16'h0019 + 16'(2*p), 32'hCA_FE_00_00 + 32'(p));
    end
    write_ok(16'h0080, 32'hC0A8_0101);
    send_report(r);
    wait_op(op, got);
    check(got && op.kind == OP_ACTIVE_PATH, "report after the set-up applied");
    if (got) begin
      send_result(op.tagid, ST_APPLIED);
      check_ack(r, 0, "report after reset");
    end
    read_expect(16'h08A0 + 16'd6, 32'd1, "one report applied since the core reset");

    // management reset alone, during core traffic
    traffic_on = 1'b1;
    @(negedge clk_mgmt);
    rst_mgmt = 1'b1;
    repeat (3) @(negedge clk_mgmt);
    check(irq_n == 1'b0, "irq_n low in a management reset with the core ready");
    rst_mgmt = 1'b0;
    read_expect(16'h0000, 32'h51B0_0100, "ID after a management reset");
    read_expect(16'h002A, 32'd2048, "core register after a management reset");
    traffic_on = 1'b0;

    // slower SCK
    half_period = 400;
    read_expect(16'h0029, 32'd300, "read at 1.25 MHz SCK");
    half_period = 80;

    check(mdc == 2'b00 && mdio_oe == 2'b00, "MDIO idle");

    // a neighbour request and a report in the same cycle meet at the copy port
    write_ok(16'h0068, 32'd3);
    write_ok(16'h0069, 32'h0);
    write_ok(16'h006A, 32'h0);
    write_ok(16'h006B, 32'h0000_FFFF);
    write_ok(16'h006C, 32'h0A00_0005);
    write_ok(16'h006D, 32'h0000_0200);
    write_ok(16'h006E, 32'h5E00_0005);
    write_ok(16'h006F, 32'h0000_0301);
    write_ok(16'h0070, 32'h1);
    begin
      int meets;
      meets = copy_meets;
      fork
        send_neighbour(1, 1'b0, 48'h00_1B_21_00_00_01, 128'h0000_0000_0000_0000_0000_FFFF_0A00_0001,
                       128'h0000_0000_0000_0000_0000_FFFF_0A00_0005);
        send_report(r);
      join
      check(copy_meets > meets, "neighbour load held off by a report load");
      wait_frame(f, got);
      check(got, "ARP reply after meeting a report take");
      if (got) begin
        logic [7:0] expected [60];
        bit same;
        expected = '{8'h00, 8'h1B, 8'h21, 8'h00, 8'h00, 8'h01,  8'h02, 8'h00, 8'hCA, 8'hFE, 8'h00, 8'h01,
                     8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02,
                     8'h02, 8'h00, 8'h5E, 8'h00, 8'h00, 8'h05,  8'h0A, 8'h00, 8'h00, 8'h05,
                     8'h00, 8'h1B, 8'h21, 8'h00, 8'h00, 8'h01,  8'h0A, 8'h00, 8'h00, 8'h01,
                     8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                     8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        same = 1'b1;
        for (int i = 0; i < 60; i++) if (f.bytes[i] !== expected[i]) same = 1'b0;
        check(same && f.port == 1 && f.length == 60, "ARP reply bytes after meeting a report take");
      end
      check_ack(r, 1, "repeat taken in the cycle of a neighbour copy");
    end
    // Reports on all six ports at once, each followed by an ARP request and a second report.
    // Each report has a slot of its own, so a busy drop leaves no gap behind it.
    write_ok(16'h0068, 32'd3);
    write_ok(16'h006F, 32'h0000_3F01);
    write_ok(16'h0070, 32'h1);
    for (int n = 0; n < 12; n++) begin
      write_ok(16'h0050, 32'(50 + n));
      write_ok(16'h0056, 32'h01 | 32'((n % 6) << 4));
      write_ok(16'h0057, 32'h1);
      write_ok(16'h0058, 32'(50 + n));
      for (int i = 0; i < 16; i++) slot_key[50 + n][i] = 8'(i * 7 + n + 1);
      for (int w = 0; w < 4; w++)
        write_ok(16'h0059 + 16'(w), {slot_key[50+n][4*w+3], slot_key[50+n][4*w+2], slot_key[50+n][4*w+1],
                                     slot_key[50+n][4*w]});
      write_ok(16'h005D, 32'h1);
    end
    begin
      int acks;
      int replies;
      int wrong_replies;
      int waited;
      int blocks_before;
      int busy_before;
      int busy;
      blocks_before = copy_blocks;
      busy_before = obs_busy_count;
      for (int p = 0; p < 6; p++)
        for (int k = 0; k < 2; k++) six_reports[p][k] = make_report(p, 4, 50 + 6*k + p, 32'd0, 60 + 2*p + k);
      auto_result = 1'b1;
      six_finished = 0;
      -> six_start;
      while (six_finished < 6) @(posedge clk_core);
      waited = 0;
      busy = obs_busy_count - busy_before;
      while (frames.size() < 18 - busy && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (200) @(posedge clk_core);
      auto_result = 1'b0;
      acks = 0;
      replies = 0;
      wrong_replies = 0;
      while (frames.size() != 0) begin
        frame_t ff;
        ff = frames.pop_front();
        if (ff.bytes[12] == 8'h08 && ff.bytes[13] == 8'h06) begin
          logic [7:0] expected [60];
          logic [47:0] requester;
          requester = 48'h00_1B_21_00_00_10 + 48'(ff.port);
          for (int i = 0; i < 60; i++) expected[i] = 8'h00;
          for (int i = 0; i < 6; i++) begin
            expected[i]      = requester[47 - 8*i -: 8];
            expected[6 + i]  = cfg.port_mac[ff.port][47 - 8*i -: 8];
            expected[32 + i] = requester[47 - 8*i -: 8];
          end
          {expected[12], expected[13], expected[14], expected[15], expected[16], expected[17]} = 48'h0806_0001_0800;
          {expected[18], expected[19], expected[20], expected[21]} = 32'h0604_0002;
          {expected[22], expected[23], expected[24], expected[25], expected[26], expected[27]} = 48'h0200_5E00_0005;
          {expected[28], expected[29], expected[30], expected[31]} = 32'h0A00_0005;
          {expected[38], expected[39], expected[40], expected[41]} = 32'h0A00_0014 + 32'(ff.port);
          replies++;
          for (int i = 0; i < 60; i++) if (ff.bytes[i] !== expected[i]) begin
            wrong_replies++;
            break;
          end
        end else begin
          int k;
          k = ff.bytes[44] == 8'(56 + ff.port) ? 1 : 0;
          acks++;
          check_ack_frame(ff, six_reports[ff.port][k], 0, $sformatf("six ports, port %0d report %0d", ff.port, k));
        end
      end
      check(acks == 12 - busy && busy <= 2 && replies == 6 && wrong_replies == 0,
            $sformatf("six ports at once: %0d acknowledgements, %0d busy drops, %0d of 6 ARP replies, %0d wrong",
                      acks, busy, replies, wrong_replies));
      check(copy_blocks - blocks_before == (12 - busy) * 10 + 6 * 6,
            $sformatf("six ports at once: %0d blocks copied", copy_blocks - blocks_before));
      $display("six ports at once: %0d acknowledgements, %0d busy drops, %0d ARP replies", acks, busy, replies);
    end

    check(copy_collisions == 0 && copy_blocks > 0,
          $sformatf("%0d of %0d copied blocks out of order or wrong", copy_collisions, copy_blocks));
    check(early_answers == 0 && answers > 0,
          $sformatf("%0d of %0d reports answered before their parser read block 9", early_answers, answers));
    check(early_request_answers == 0 && request_answers > 0,
          $sformatf("%0d of %0d requests answered before their parser read block 11", early_request_answers,
                    request_answers));

    // two fingerprints in flight, the second from the other job register
    for (int k = 0; k < 8; k++) write_ok(16'h0038 + 16'(k), fp_words[k]);
    begin
      report_t first_report, second_report;
      report_op_t first_op, second_op;
      bit first_got, second_got;
      logic [7:0] path [18];
      first_report  = make_report(3, 4, 5, 32'd1, 40);
      second_report = make_report(3, 4, 5, 32'd2, 41);
      send_report(first_report);
      send_report(second_report);
      wait_op(first_op, first_got);
      wait_op(second_op, second_got);
      check(first_got && second_got, "two ACTIVE_PATH operations");
      if (first_got && second_got) begin
        for (int i = 0; i < 18; i++) path[i] = first_report.bytes[25 + i];
        check(first_op.fp == toeplitz(path), "fingerprint of the first job");
        for (int i = 0; i < 18; i++) path[i] = second_report.bytes[25 + i];
        check(second_op.fp == toeplitz(path), "fingerprint of the second job");
        send_result(first_op.tagid, ST_APPLIED);
        send_result(second_op.tagid, ST_APPLIED);
        check_ack(first_report, 0, "first of two in flight");
        check_ack(second_report, 0, "second of two in flight");
      end
    end

    // back-to-back 65,535-byte frames on all six ports, every increment counted
    begin
      int start_count [19];
      int end_count [19];
      int index [19];
      bit exact;
      for (int p = 0; p < 6; p++) begin
        index[3*p]     = p*10 + 0;
        index[3*p + 1] = p*10 + 1;
        index[3*p + 2] = p*10 + 4;
      end
      index[18] = 60 + 3;
      repeat (400) @(posedge clk_core);
      for (int i = 0; i < 19; i++) begin
        read_value(counter_address(index[i]), data);
        start_count[i] = int'(data);
      end
      @(negedge clk_core);
      long_burst = 1'b1;
      repeat (300) @(negedge clk_core);
      long_burst = 1'b0;
      repeat (400) @(posedge clk_core);
      for (int i = 0; i < 19; i++) begin
        read_value(counter_address(index[i]), data);
        end_count[i] = int'(data);
      end
      exact = 1'b1;
      for (int p = 0; p < 6; p++) begin
        if (end_count[3*p] - start_count[3*p] != 300 || end_count[3*p + 1] - start_count[3*p + 1] != 300 * (65535 - p) ||
            end_count[3*p + 2] - start_count[3*p + 2] != 300) begin
          exact = 1'b0;
          $display("  port %0d: %0d frames, %0d bytes, %0d too long", p, end_count[3*p] - start_count[3*p],
                   end_count[3*p + 1] - start_count[3*p + 1], end_count[3*p + 2] - start_count[3*p + 2]);
        end
      end
      if (end_count[18] - start_count[18] != 1800) begin
        exact = 1'b0;
        $display("  %0d too-long drops", end_count[18] - start_count[18]);
      end
      check(exact, "65,535-byte frames on every port in every cycle for 300 cycles");
    end

    // Acknowledgements leave in the order their reports finish. Report O takes tag 1 while
    // A holds tag 0, A is then acknowledged, and the newer N takes tag 0. With the frame
    // generator held, F1 waits in the generator and F2 holds the acknowledgement core, and
    // O and then N finish behind them. A pick by lowest tag would send N before O.
    begin
      report_t     a, o, n, f1, f2;
      report_op_t  op_a, op_o, op_n, op_f1, op_f2;
      bit          got_a, got_o, got_n, got_f1, got_f2;
      logic [31:0] order [$];
      int          waited;

      write_ok(16'h0012, 32'h3);
      write_ok(16'h0050, 32'd60);
      write_ok(16'h0056, 32'h01 | 32'(2 << 4));
      write_ok(16'h0057, 32'h1);
      write_ok(16'h0058, 32'd60);
      for (int i = 0; i < 16; i++) slot_key[60][i] = 8'(i * 5 + 1);
      for (int w = 0; w < 4; w++)
        write_ok(16'h0059 + 16'(w), {slot_key[60][4*w+3], slot_key[60][4*w+2], slot_key[60][4*w+1],
                                     slot_key[60][4*w]});
      write_ok(16'h005D, 32'h1);
      auto_result = 1'b0;
      a  = make_report(2, 4, 60, 32'd0, 11);
      o  = make_report(2, 4, 60, 32'd1, 12);
      n  = make_report(2, 4, 60, 32'd2, 13);
      f1 = make_report(2, 4, 60, 32'd3, 14);
      f2 = make_report(2, 4, 60, 32'd4, 15);

      send_report(a);
      wait_op(op_a, got_a);
      send_report(o);
      wait_op(op_o, got_o);
      send_result(op_a.tagid, ST_APPLIED);
      waited = 0;
      while (frames.size() == 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (frames.size() != 0) begin
        frame_t ff;
        ff = frames.pop_front();
        order.push_back({ff.bytes[46], ff.bytes[47], ff.bytes[48], ff.bytes[49]});
      end
      send_report(n);
      wait_op(op_n, got_n);
      hold_cells = 1'b1;
      send_report(f1);
      wait_op(op_f1, got_f1);
      send_result(op_f1.tagid, ST_APPLIED);
      repeat (60) @(posedge clk_core);
      send_report(f2);
      wait_op(op_f2, got_f2);
      send_result(op_f2.tagid, ST_APPLIED);
      repeat (60) @(posedge clk_core);
      send_result(op_o.tagid, ST_APPLIED);
      repeat (5) @(posedge clk_core);
      send_result(op_n.tagid, ST_APPLIED);
      repeat (20) @(posedge clk_core);
      check(got_a && got_o && got_n && got_f1 && got_f2 && op_o.tagid > op_n.tagid,
            $sformatf("tag inversion set up: O has tag %0d, N tag %0d", op_o.tagid, op_n.tagid));
      hold_cells = 1'b0;
      waited = 0;
      while (order.size() < 5 && waited < 4000) begin
        @(posedge clk_core);
        waited++;
        if (frames.size() != 0) begin
          frame_t ff;
          ff = frames.pop_front();
          order.push_back({ff.bytes[46], ff.bytes[47], ff.bytes[48], ff.bytes[49]});
        end
      end
      check(order.size() == 5 && order[0] == 0 && order[1] == 3 && order[2] == 4 && order[3] == 1 &&
            order[4] == 2, $sformatf("acknowledgements in finishing order: %p", order));
    end

    // A RESET_CTRL core reset and a PLL unlock, with ready from the core after its own
    // 1,024-cycle sweep. A table write in the first transaction after irq_n rises must not
    // hold up the reads behind it.
    for (int round = 0; round < 2; round++) begin
      string what;
      what = round == 0 ? "RESET_CTRL core reset" : "PLL unlock";
      if (round == 0) begin
        write_ok(16'h0002, 32'h1);
        check(reset_ctrl == 16'h0001, "RESET_CTRL bit 0 set");
      end
      @(negedge clk_core);
      if (round == 1) pll_locked = 1'b0;
      rst_core = 1'b1;
      core_ready = 1'b0;
      repeat (5) @(posedge clk_mgmt);
      check(irq_n == 1'b0, $sformatf("%s: irq_n low five management cycles after it", what));
      if (round == 0) write_ok(16'h0002, 32'h0);
      else begin
        pll_locked = 1'b1;
        repeat (4) @(posedge clk_mgmt);
      end
      @(negedge clk_core);
      rst_core = 1'b0;
      fork
        begin
          repeat (1026) @(negedge clk_core);
          core_ready = 1'b1;
        end
        wait_irq(what);
      join
      qspi_write(16'h1800, 32'd7, status);
      check(status == 8'hA5, $sformatf("%s: BUCKET write at ready answered %02x", what, status));
      read_expect(16'h0026, {16'd7447, 16'd443}, $sformatf("%s: UDP_PORTS behind a BUCKET write", what));
      read_expect(16'h1800, 32'd7, $sformatf("%s: BUCKET behind a BUCKET write", what));
    end

    check(cfg_wrong == 0 && cfg_expect_addr.size() == 0,
          $sformatf("%0d configuration transfers, %0d wrong, %0d missing", cfg_transfers, cfg_wrong,
                    cfg_expect_addr.size()));

    check(rr_errors == 0 && rr_contended > 50, $sformatf("round robin: %0d picks, %0d contended, %0d wrong",
                                                         rr_checks, rr_contended, rr_errors));
    $display("round robin: %0d picks, %0d contended; copy port: %0d meetings, %0d blocks", rr_checks,
             rr_contended, copy_meets, copy_blocks);
    check(quarter_errors == 0, $sformatf("%0d generated quarters out of order", quarter_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host unit test failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
