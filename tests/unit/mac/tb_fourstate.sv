// Four-state check: no control output of the MAC ports or the parser is unknown after reset
`timescale 1ns/1ps
module tb_fourstate;
  import qlb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  logic clk = 0;
  logic clk_125 = 0;
  logic clk_125_90 = 0;
  logic rxc = 0;
  logic rst = 1;
  logic rst_125 = 1;

  always #6.4 clk = ~clk;
  always #4.0 clk_125 = ~clk_125;
  initial begin
    #2.0;
    forever #4.0 clk_125_90 = ~clk_125_90;
  end
  always #4.0004 rxc = ~rxc;

  // RX port with an idle PHY
  logic        rx_valid;
  logic [35:0] rx_data;
  logic        rx_flush;
  logic        rx_present;
  logic        rx_in_reset;
  logic        rx_clock_loss;
  logic        rx_overflow;
  logic        parser_ready;

  qlb_rx_port u_rx (
    .rgmii_rxc(rxc), .rgmii_rxd(4'h0), .rgmii_rx_ctl(1'b0),
    .clk(clk), .rst(rst), .rx_hold(1'b0),
    .out_valid(rx_valid), .out_ready(parser_ready), .out_data(rx_data), .flush(rx_flush),
    .rx_present(rx_present), .rx_in_reset(rx_in_reset), .clock_loss(rx_clock_loss), .overflow(rx_overflow)
  );

  // TX port with nothing to send
  logic       tx_afull;
  logic       tx_ready;
  logic       tx_event_valid;
  tx_event_t  tx_event;
  logic       txc;
  logic [3:0] txd;
  logic       tx_ctl;

  qlb_tx_port u_tx (
    .clk(clk), .rst(rst), .in_valid(1'b0), .in_data(36'd0), .in_afull(tx_afull), .in_ready(tx_ready),
    .tx_event_valid(tx_event_valid), .tx_event(tx_event),
    .clk_125(clk_125), .clk_125_90(clk_125_90), .rst_125(rst_125),
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl)
  );

  // parser behind the RX port
  cfg_t           cfg;
  logic           cw_valid;
  cell_write_t    cw;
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
    .in_valid(rx_valid), .in_ready(parser_ready), .in_data(rx_data), .in_flush(rx_flush),
    .cw_valid(cw_valid), .cw_ready(1'b1), .cw(cw), .cw_cell(9'd0),
    .desc_valid(desc_valid), .desc_ready(1'b1), .desc(desc),
    .frame_end_valid(frame_end_valid), .frame_end(frame_end),
    .report_in_valid(report_in_valid), .report_in_ready(1'b1), .report_in_slot(report_in_slot),
    .neighbour_req_valid(neighbour_req_valid), .neighbour_req_ready(1'b1), .neighbour_req_v6(neighbour_req_v6),
    .neighbour_req_late(neighbour_req_late),
    .copy_addr(4'd0), .copy_block(copy_block),
    .parse_event_valid(parse_event_valid), .parse_event(parse_event)
  );

  task automatic check_known(input string when);
    // a reduction XOR is unknown when any bit is
    check((^{rx_valid, rx_flush, rx_present, rx_in_reset, rx_clock_loss, rx_overflow}) !== 1'bx,
          {when, ": RX port controls known"});
    check((^{tx_afull, tx_ready, tx_event_valid, txd, tx_ctl, txc}) !== 1'bx, {when, ": TX port outputs known"});
    check((^{parser_ready, cw_valid, desc_valid, frame_end_valid, report_in_valid,
             neighbour_req_valid, parse_event_valid}) !== 1'bx, {when, ": parser controls known"});
  endtask

  initial begin
    cfg = '0;
    cfg.port_enable = 6'b111111;
    repeat (10) @(posedge clk);
    #1;
    check(!rx_valid && tx_afull && !tx_ready && !parser_ready, "nothing accepted or offered during reset");
    rst = 0;
    rst_125 = 0;
    repeat (8) @(posedge clk);
    #1;
    check_known("after reset");
    repeat (1200) @(posedge clk);
    #1;
    check_known("after the RX reset window");
    check(!rx_in_reset && rx_present, "RX domain running");
    check(!tx_ctl && !tx_afull, "TX idle and accepting");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_fourstate failed");
    $finish;
  end
endmodule
