// RGMII pins through qlb_rx_port into qlb_parser: end reasons seen across the FIFO
`timescale 1ns/1ps
module tb_chain;
  import qlb_pkg::*;

  typedef byte unsigned bytes_t[$];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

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

  localparam logic [47:0] PORT_MAC = 48'h02_00_5E_10_00_01;

  // a short header QUIC packet over IPv4, the DCID starting with id
  function automatic bytes_t quic_frame(input int id, input int extra);
    /* verilator no_inline_task */
    bytes_t b;
    int udp_length;
    udp_length = 8 + 18 + extra;
    for (int k = 0; k < 6; k++) b.push_back(PORT_MAC[47 - 8*k -: 8]);
    for (int k = 0; k < 6; k++) b.push_back(8'(8'h10 + k));
    b.push_back(8'h08); b.push_back(8'h00);
    b.push_back(8'h45); b.push_back(8'h00);
    b.push_back(8'((20 + udp_length) >> 8)); b.push_back(8'(20 + udp_length));
    for (int k = 0; k < 4; k++) b.push_back(8'h00);
    b.push_back(8'd64); b.push_back(8'd17); b.push_back(8'h00); b.push_back(8'h00);
    for (int k = 0; k < 8; k++) b.push_back(8'(8'hC0 + k));
    b.push_back(8'h30); b.push_back(8'h39); b.push_back(8'h01); b.push_back(8'hBB);
    b.push_back(8'(udp_length >> 8)); b.push_back(8'(udp_length));
    b.push_back(8'h00); b.push_back(8'h00);
    b.push_back(8'h41);
    b.push_back(8'(id));
    for (int k = 1; k < 17; k++) b.push_back(8'(k));
    for (int k = 0; k < extra; k++) b.push_back(8'(k * 3));
    while (b.size() < 60) b.push_back(8'h00);
    return b;
  endfunction

  // clocks
  logic clk = 0;
  logic rxc = 0;
  bit rx_run = 1;
  always #6.4 clk = ~clk;
  initial forever begin
    if (rx_run) #4.0004 rxc = ~rxc;
    else #1.0;
  end

  // DUT chain
  logic        rst = 1;
  logic [3:0]  rxd = 0;
  logic        rx_ctl = 0;
  logic        rx_valid;
  logic        rx_ready;
  logic [35:0] rx_data;
  logic        rx_flush;
  logic        rx_present;
  logic        rx_in_reset;
  logic        clock_loss;
  logic        overflow;

  qlb_rx_port u_rx (
    .rgmii_rxc(rxc), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
    .clk(clk), .rst(rst), .rx_hold(1'b0),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data), .flush(rx_flush),
    .rx_present(rx_present), .rx_in_reset(rx_in_reset), .clock_loss(clock_loss), .overflow(overflow)
  );

  cfg_t           cfg;
  logic           cw_valid;
  logic           cw_ready = 1;
  cell_write_t    cw;
  logic [8:0]     cw_cell = 0;
  logic           desc_valid;
  desc_t          desc;
  logic           frame_end_valid;
  frame_end_t     frame_end;
  logic           report_in_valid;
  logic [7:0]     report_in_slot;
  logic           neighbour_req_valid;
  logic           neighbour_req_v6;
  logic           neighbour_req_late;
  logic [63:0]    copy_block;
  logic           parse_event_valid;
  parse_event_t   parse_event;

  qlb_parser #(.PORT(0)) u_parser (
    .clk(clk), .rst(rst), .cfg(cfg),
    .in_valid(rx_valid), .in_ready(rx_ready), .in_data(rx_data), .in_flush(rx_flush),
    .cw_valid(cw_valid), .cw_ready(cw_ready), .cw(cw), .cw_cell(cw_cell),
    .desc_valid(desc_valid), .desc_ready(1'b1), .desc(desc),
    .frame_end_valid(frame_end_valid), .frame_end(frame_end),
    .report_in_valid(report_in_valid), .report_in_ready(1'b1), .report_in_slot(report_in_slot),
    .neighbour_req_valid(neighbour_req_valid), .neighbour_req_ready(1'b1), .neighbour_req_v6(neighbour_req_v6),
    .neighbour_req_late(neighbour_req_late),
    .copy_addr(4'd0), .copy_block(copy_block),
    .parse_event_valid(parse_event_valid), .parse_event(parse_event)
  );

  parse_event_t events[$];
  desc_t        descs[$];
  frame_end_t   frame_ends[$];

  always @(negedge clk) begin
    #1;
    if (parse_event_valid) events.push_back(parse_event);
    if (desc_valid) descs.push_back(desc);
    if (frame_end_valid) frame_ends.push_back(frame_end);
  end
  always @(posedge clk) if (cw_valid && cw_ready && cw.last) cw_cell <= cw_cell + 9'd1;

  // RGMII-ID: each nibble changes halfway between the edges that sample it
  bit rx_cut = 0;

  task automatic rx_symbol(input logic [7:0] b, input logic dv, input logic er);
    @(negedge rxc);
    #2.0;
    rxd    = b[3:0];
    rx_ctl = dv;
    @(posedge rxc);
    #2.0;
    rxd    = b[7:4];
    rx_ctl = dv ^ er;
  endtask

  task automatic rx_frame(input bytes_t data, input int error_at = -1);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    wire_bytes = data;
    fcs = fcs_of(data);
    for (int k = 0; k < 4; k++) wire_bytes.push_back(fcs[8*k +: 8]);
    for (int k = 0; k < 7; k++) rx_symbol(8'h55, 1, 0);
    rx_symbol(8'hD5, 1, 0);
    foreach (wire_bytes[k]) begin
      if (rx_cut) break;
      rx_symbol(wire_bytes[k], 1, k == error_at);
    end
    for (int k = 0; k < 12; k++) rx_symbol(8'h00, 0, 0);
  endtask

  bytes_t background;
  bit background_go = 0;
  bit background_busy = 0;

  initial forever begin
    wait (background_go);
    background_go = 0;
    background_busy = 1;
    rx_frame(background);
    background_busy = 0;
  end

  task automatic expect_event(input string name, input parse_outcome_e outcome, input drop_e reason);
    int cycles;
    cycles = 0;
    while (events.size() == 0 && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (events.size() == 0) begin
      check(0, {name, ": no parse event"});
      return;
    end
    begin
      parse_event_t ev;
      ev = events.pop_front();
      check(ev.outcome == outcome && ev.reason == reason,
            $sformatf("%s: outcome %0d reason %0d, expected %0d and %0d", name, ev.outcome, ev.reason, outcome, reason));
    end
  endtask

  // reason and length of the next parse event, whatever its outcome
  task automatic expect_length(input string name, input drop_e reason, input int length);
    int cycles;
    cycles = 0;
    while (events.size() == 0 && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (events.size() == 0) begin
      check(0, {name, ": no parse event"});
      return;
    end
    begin
      parse_event_t ev;
      ev = events.pop_front();
      check(ev.reason == reason && int'(ev.length) == length,
            $sformatf("%s: reason %0d and %0d bytes, expected %0d and %0d", name, ev.reason, ev.length, reason, length));
    end
  endtask

  initial begin
    bytes_t frame;
    int error_bytes[5];

    error_bytes = '{0, 13, 40, 59, 63};

    cfg = '0;
    cfg.port_enable = 6'b111111;
    cfg.port_mac[0] = PORT_MAC;
    cfg.quic_port   = 16'd443;
    cfg.report_port = 16'd7447;

    repeat (10) @(posedge clk);
    rst = 0;
    // the RX domain leaves reset three RX clocks after rx_in_reset falls
    wait (!rx_in_reset);
    repeat (4) @(posedge rxc);

    // a good frame through the pins
    rx_frame(quic_frame(1, 40));
    expect_event("good frame", PO_DESC, DR_NONE);
    check(descs.size() == 1 && descs[0].cls == CLS_SHORT && descs[0].dcid[135:128] == 8'd1, "good frame: descriptor");
    check(frame_ends.size() == 1 && frame_ends[0].good, "good frame: good frame end");
    descs.delete();
    frame_ends.delete();

    // RX_ER inside the first cell ends as a PHY error without cells
    rx_frame(quic_frame(2, 40), 30);
    expect_event("RX_ER", PO_DROP, DR_FCS);
    check(descs.size() == 0, "RX_ER: no descriptor");

    // RX_ER after the first cell, so the descriptor went out first
    rx_frame(quic_frame(3, 200), 150);
    expect_event("late RX_ER", PO_DESC, DR_FCS);
    check(frame_ends.size() == 1 && !frame_ends[0].good, "late RX_ER: bad frame end");
    descs.delete();
    frame_ends.delete();

    // RX_ER on one byte with RX_DV held to the end still counts the whole frame
    rx_frame(quic_frame(4, 4));
    expect_length("68-byte frame", DR_NONE, 68);
    foreach (error_bytes[i]) begin
      rx_frame(quic_frame(5 + i, 4), error_bytes[i]);
      expect_length($sformatf("RX_ER on byte %0d of 68", error_bytes[i]), DR_FCS, 68);
    end
    descs.delete();
    frame_ends.delete();

    // the cell buffer stalls the parser, the RX FIFO overflows
    cw_ready = 0;
    for (int n = 0; n < 4; n++) rx_frame(quic_frame(10 + n, 900));
    cw_ready = 1;
    begin
      int overflow_events;
      int good_events;
      int cycles;
      overflow_events = 0;
      good_events = 0;
      cycles = 0;
      while (cycles < 20000) begin
        @(posedge clk);
        cycles++;
        if (events.size() != 0) begin
          parse_event_t ev;
          ev = events.pop_front();
          if (ev.reason == DR_RX_OVERFLOW) begin
            overflow_events++;
            check(ev.length == 16'd964, $sformatf("overflow: the whole frame's %0d bytes counted", ev.length));
          end
          else if (ev.outcome == PO_DESC && ev.reason == DR_NONE) good_events++;
        end
      end
      check(overflow_events == 1, $sformatf("overflow: one frame ends with DR_RX_OVERFLOW (%0d)", overflow_events));
      check(good_events >= 1, "overflow: the frame before it is whole");
      check(events.size() == 0, "overflow: frames that found the FIFO full leave no event");
    end
    descs.delete();
    frame_ends.delete();

    // the RX clock stops inside a frame
    background = quic_frame(20, 400);
    background_go = 1;
    repeat (300) @(posedge rxc);
    rx_run = 0;
    rx_cut = 1;
    expect_event("clock loss", PO_DESC, DR_CLOCK_LOSS);
    check(frame_ends.size() == 1 && !frame_ends[0].good, "clock loss: bad frame end");
    rx_run = 1;
    wait (!background_busy);
    rx_cut = 0;
    wait (!rx_in_reset);
    repeat (4) @(posedge rxc);
    descs.delete();
    frame_ends.delete();
    rx_frame(quic_frame(21, 40));
    expect_event("first frame after the clock returned", PO_DESC, DR_NONE);
    check(descs.size() == 1 && descs[0].dcid[135:128] == 8'd21, "first frame after the clock returned: its own descriptor");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_chain failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_chain time-out");
  end
endmodule
