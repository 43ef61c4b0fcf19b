// Core of the card: six parsers, the lookup arbiter with the CID table and the
// decryptors, the route stage, the record manager with the SRAM, steering with
// the cell buffer, and the host unit. Every signal between two units leaves a
// register of one and enters a register of the other, and flow control between
// units runs on credit links, so no path of one cycle spans two units.
module qlb_core
  import qlb_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_left,
  input  logic                  rst_core_right,
  input  logic                  rst_core_centre,
  input  logic                  rst_core_top,
  input  logic                  clk_125,
  input  logic                  rst_125_top,
  input  logic                  clk_mgmt,
  input  logic                  rst_mgmt,
  input  logic                  pll_locked,

  // RX FIFOs
  input  logic [NUM_PORTS-1:0]  rx_valid,
  output logic [NUM_PORTS-1:0]  rx_ready,
  input  logic [35:0]           rx_data [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  rx_flush,
  input  logic [NUM_PORTS-1:0]  rx_present,
  input  logic [NUM_PORTS-1:0]  rx_in_reset,
  input  logic [NUM_PORTS-1:0]  rx_clock_loss,
  input  logic [NUM_PORTS-1:0]  rx_overflow,

  // TX FIFOs
  output logic [NUM_PORTS-1:0]  tx_valid,
  input  logic [NUM_PORTS-1:0]  tx_afull,
  output logic [35:0]           tx_data [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  tx_event_valid,
  input  tx_event_t             tx_event [NUM_PORTS],

  // register port and resets held from it
  input  logic                  qspi_sck,
  input  logic                  qspi_cs_n,
  input  logic [3:0]            qspi_io_in,
  output logic [3:0]            qspi_io_out,
  output logic                  qspi_io_oe,
  output logic                  irq_n,
  output logic [15:0]           reset_ctrl,
  output logic [1:0]            mdc,
  output logic [1:0]            mdio_out,
  output logic [1:0]            mdio_oe,
  input  logic [1:0]            mdio_in,

  // SRAM
  output logic [SRAM_ADDR_W-1:0] sram_a,
  inout  wire  [SRAM_WORD_W-1:0] sram_dq,
  output logic                  sram_clk,
  output logic                  sram_ce_n,
  output logic                  sram_we_n,
  output logic                  sram_oe_n
);
  localparam int CELL_LINK_W = $bits(cell_write_t);

  // Unit resets
  // Each unit takes its own copy of its region's reset, so every user of
  // clk_core sees the synchronizer through the same two registers.
  logic [NUM_PORTS-1:0] rst_parser;
  logic rst_lookup, rst_table, rst_aes, rst_route, rst_steer, rst_record, rst_host;
  logic rst_record_125;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_parser_reset
    qlb_reset_copy u_copy (.clk(clk_core), .d(p < 3 ? rst_core_left : rst_core_right), .q(rst_parser[p]));
  end

  qlb_reset_copy u_rst_lookup (.clk(clk_core), .d(rst_core_centre), .q(rst_lookup));
  qlb_reset_copy u_rst_table  (.clk(clk_core), .d(rst_core_centre), .q(rst_table));
  qlb_reset_copy u_rst_aes    (.clk(clk_core), .d(rst_core_centre), .q(rst_aes));
  qlb_reset_copy u_rst_route  (.clk(clk_core), .d(rst_core_centre), .q(rst_route));
  qlb_reset_copy u_rst_steer  (.clk(clk_core), .d(rst_core_centre), .q(rst_steer));
  qlb_reset_copy u_rst_record (.clk(clk_core), .d(rst_core_top),    .q(rst_record));
  qlb_reset_copy u_rst_host   (.clk(clk_core), .d(rst_core_left),   .q(rst_host));
  qlb_reset_copy u_rst_sram   (.clk(clk_125),  .d(rst_125_top),     .q(rst_record_125));

  // The sending half of every link takes a reset copy of its own, with the
  // same input as its unit's copy and so the same value in every cycle. Its
  // in_ready holds the reset term, and a copy that drives only that half is
  // placed beside it, where the unit's copy, which drives every flip-flop of
  // the unit, is not.
  logic [NUM_PORTS-1:0] rst_rx_link, rst_desc_link;
  logic rst_joined_link, rst_passed_link, rst_routed_link;
  logic rst_followup_link, rst_scan_link, rst_decision_link, rst_result_link, rst_free_link;
  logic rst_report_op_link;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_link_reset
    qlb_reset_copy u_rx   (.clk(clk_core), .d(p < 3 ? rst_core_left : rst_core_right), .q(rst_rx_link[p]));
    qlb_reset_copy u_desc (.clk(clk_core), .d(p < 3 ? rst_core_left : rst_core_right), .q(rst_desc_link[p]));
  end

  qlb_reset_copy u_rst_joined_link   (.clk(clk_core), .d(rst_core_centre), .q(rst_joined_link));
  qlb_reset_copy u_rst_passed_link   (.clk(clk_core), .d(rst_core_centre), .q(rst_passed_link));
  qlb_reset_copy u_rst_routed_link   (.clk(clk_core), .d(rst_core_centre), .q(rst_routed_link));
  qlb_reset_copy u_rst_followup_link (.clk(clk_core), .d(rst_core_top),    .q(rst_followup_link));
  qlb_reset_copy u_rst_scan_link     (.clk(clk_core), .d(rst_core_top),    .q(rst_scan_link));
  qlb_reset_copy u_rst_decision_link (.clk(clk_core), .d(rst_core_top),    .q(rst_decision_link));
  qlb_reset_copy u_rst_result_link   (.clk(clk_core), .d(rst_core_top),    .q(rst_result_link));
  qlb_reset_copy u_rst_free_link     (.clk(clk_core), .d(rst_core_top),    .q(rst_free_link));
  qlb_reset_copy u_rst_report_op_link(.clk(clk_core), .d(rst_core_left),   .q(rst_report_op_link));

  // Configuration chain
  // Each unit keeps the fields it reads in its own copy, written one register
  // hop after the unit before it: register file, parsers 0 to 2, steering,
  // route stage, decryptors, record manager, parsers 3 to 5.
  cfg_bus_t cfg_bus_host;
  cfg_bus_t cfg_bus_parser [NUM_PORTS];
  cfg_bus_t cfg_bus_steer, cfg_bus_route, cfg_bus_aes, cfg_bus_record;
  // each unit reads only some fields of its copy, and synthesis drops the rest
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t     cfg_parser [NUM_PORTS];
  cfg_t     cfg_steer, cfg_route, cfg_aes, cfg_record;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_parser_cfg
    cfg_bus_t bus_in;

    if (p == 0) begin : g_first
      assign bus_in = cfg_bus_host;
    end else if (p == 3) begin : g_right
      assign bus_in = cfg_bus_record;
    end else begin : g_next
      assign bus_in = cfg_bus_parser[p-1];
    end

    qlb_cfg_node u_node (
      .clk(clk_core), .rst(rst_parser[p]), .bus_in(bus_in), .bus_out(cfg_bus_parser[p]), .cfg(cfg_parser[p]));
  end

  qlb_cfg_node u_cfg_steer (
    .clk(clk_core), .rst(rst_steer), .bus_in(cfg_bus_parser[2]), .bus_out(cfg_bus_steer), .cfg(cfg_steer));
  qlb_cfg_node u_cfg_route (
    .clk(clk_core), .rst(rst_route), .bus_in(cfg_bus_steer), .bus_out(cfg_bus_route), .cfg(cfg_route));
  qlb_cfg_node u_cfg_aes (
    .clk(clk_core), .rst(rst_aes), .bus_in(cfg_bus_route), .bus_out(cfg_bus_aes), .cfg(cfg_aes));
  qlb_cfg_node u_cfg_record (
    .clk(clk_core), .rst(rst_record), .bus_in(cfg_bus_aes), .bus_out(cfg_bus_record), .cfg(cfg_record));

  // RX ports to parsers
  // A port's words and its flush share one link, the flush as the end of the
  // quarter-cell links, so that it reaches the parser behind every word taken
  // before it. The port sends no word once it has flushed. The receiving
  // half keeps its head in registers, because the parser's take decision
  // reads the word's tag and would otherwise start at the buffer's LUT RAM.
  localparam int RX_CREDITS = 3;

  logic [NUM_PORTS-1:0] parser_in_valid, parser_in_ready, parser_in_flush;
  logic [35:0]          parser_in_data [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_link
    logic        link_valid, link_credit;
    logic [36:0] link_data;

    // a port flushes at most once before it runs again, 1,024 cycles later
    /* verilator lint_off UNUSEDSIGNAL */
    logic flush_ready, flush_word;
    /* verilator lint_on UNUSEDSIGNAL */

    qlb_cell_link_out #(.CELL_W(36), .END_W(1), .CREDITS(RX_CREDITS)) u_out (
      .clk(clk_core), .rst(rst_rx_link[p]),
      .cell_valid(rx_valid[p]), .cell_ready(rx_ready[p]), .cell_data(rx_data[p]),
      .end_valid(rx_flush[p]), .end_ready(flush_ready), .end_data(1'b0),
      .link_valid(link_valid), .link_data(link_data), .link_credit(link_credit));

    qlb_cell_link_in #(.CELL_W(36), .END_W(1), .DEPTH(RX_CREDITS), .REGISTERED_HEAD(1'b1)) u_in (
      .clk(clk_core), .rst(rst_parser[p]),
      .link_valid(link_valid), .link_data(link_data), .link_credit(link_credit),
      .cell_valid(parser_in_valid[p]), .cell_ready(parser_in_ready[p]), .cell_data(parser_in_data[p]),
      .end_valid(parser_in_flush[p]), .end_ready(1'b1), .end_data(flush_word));
  end

  // parsers
  logic [NUM_PORTS-1:0] parser_cw_valid, parser_cw_ready;
  cell_write_t          parser_cw [NUM_PORTS];
  logic [CELL_W-1:0]    parser_cw_cell [NUM_PORTS];
  logic [NUM_PORTS-1:0] parser_desc_valid, parser_desc_ready;
  desc_t                parser_desc [NUM_PORTS];
  logic [NUM_PORTS-1:0] parser_end_valid;
  frame_end_t           parser_end [NUM_PORTS];
  logic [NUM_PORTS-1:0] parser_report_valid, parser_report_ready;
  logic [7:0]           parser_report_slot [NUM_PORTS];
  logic [NUM_PORTS-1:0] parser_neighbour_valid, parser_neighbour_ready, parser_neighbour_v6;
  logic [NUM_PORTS-1:0] parser_neighbour_late;
  logic [3:0]           parser_copy_addr [NUM_PORTS];
  logic [63:0]          parser_copy_block [NUM_PORTS];
  logic [NUM_PORTS-1:0] parser_event_valid;
  parse_event_t         parser_event [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_parser
    qlb_parser #(.PORT(p)) u_parser (
      .clk                 (clk_core),
      .rst                 (rst_parser[p]),
      .cfg                 (cfg_parser[p]),
      .in_valid            (parser_in_valid[p]),
      .in_ready            (parser_in_ready[p]),
      .in_data             (parser_in_data[p]),
      .in_flush            (parser_in_flush[p]),
      .cw_valid            (parser_cw_valid[p]),
      .cw_ready            (parser_cw_ready[p]),
      .cw                  (parser_cw[p]),
      .cw_cell             (parser_cw_cell[p]),
      .desc_valid          (parser_desc_valid[p]),
      .desc_ready          (parser_desc_ready[p]),
      .desc                (parser_desc[p]),
      .frame_end_valid     (parser_end_valid[p]),
      .frame_end           (parser_end[p]),
      .report_in_valid     (parser_report_valid[p]),
      .report_in_ready     (parser_report_ready[p]),
      .report_in_slot      (parser_report_slot[p]),
      .neighbour_req_valid (parser_neighbour_valid[p]),
      .neighbour_req_ready (parser_neighbour_ready[p]),
      .neighbour_req_v6    (parser_neighbour_v6[p]),
      .neighbour_req_late  (parser_neighbour_late[p]),
      .copy_addr           (parser_copy_addr[p]),
      .copy_block          (parser_copy_block[p]),
      .parse_event_valid   (parser_event_valid[p]),
      .parse_event         (parser_event[p])
    );
  end

  // Quarter-cell links into steering
  // Writers 0 to 5 are the parsers and 6 is the frame generator. A writer's
  // frame end, or the generated frame's link request, travels behind its last
  // quarter on the same link. A writer takes its frame's cell number when it
  // hands over the last quarter of the first cell, and that number must
  // already be the new frame's. The parsers keep one credit, which ensures
  // it. The frame generator acknowledges every report and needs four credits
  // to keep up with five server ports (one carried 3.3 M frames/s). Its first
  // cell always ends with the frame's fourth transfer, and with four credits
  // the previous frame's link request has left the buffer by then.
  localparam int WRITERS     = NUM_PORTS + 1;
  localparam int GEN_CREDITS = 4;

  logic [WRITERS-1:0]   cw_valid, cw_ready;
  cell_write_t          cw [WRITERS];
  logic [CELL_W-1:0]    cw_cell [WRITERS];
  logic [CELL_W-1:0]    cw_cell_seen [WRITERS];
  logic [NUM_PORTS-1:0] steer_end_taken, steer_end_valid;
  frame_end_t           steer_end_word [NUM_PORTS];
  frame_end_t           steer_end [NUM_PORTS];
  logic                 host_cw_valid, host_cw_ready;
  cell_write_t          host_cw;
  logic                 host_gen_valid, host_gen_ready;
  gen_link_t            host_gen;
  logic                 gen_valid, gen_ready;
  gen_link_t            gen;

  for (genvar w = 0; w < WRITERS; w++) begin : g_cell_link
    localparam int END_W = w < NUM_PORTS ? $bits(frame_end_t) : $bits(gen_link_t);
    localparam int W     = 1 + (CELL_LINK_W > END_W ? CELL_LINK_W : END_W);
    localparam int CREDITS = w < NUM_PORTS ? 1 : GEN_CREDITS;

    logic                   link_valid, link_credit;
    logic [W-1:0]           link_data;
    logic                   send_cell_valid, send_cell_ready, send_end_valid, send_end_ready;
    cell_write_t            send_cell, take_cell;
    logic [END_W-1:0]       send_end, take_end;
    logic                   take_end_valid, take_end_ready;
    logic                   rst_send;

    // the link's own reset copy, as the writer's unit copy
    qlb_reset_copy u_rst_send (.clk(clk_core), .d(w < 3 || w == NUM_PORTS ? rst_core_left : rst_core_right),
                               .q(rst_send));

    if (w < NUM_PORTS) begin : g_from_parser
      assign send_cell_valid     = parser_cw_valid[w];
      assign send_cell           = parser_cw[w];
      assign parser_cw_ready[w]  = send_cell_ready;
      assign parser_cw_cell[w]   = cw_cell_seen[w];
      assign send_end_valid      = parser_end_valid[w];
      assign send_end            = parser_end[w];
      assign take_end_ready      = 1'b1;
      assign steer_end_taken[w]  = take_end_valid;

      // a parser offers each end once and never waits for it
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_end_ready;
      assign unused_end_ready = send_end_ready;
      /* verilator lint_on UNUSEDSIGNAL */
      assign steer_end_word[w]   = take_end;
    end else begin : g_from_host
      assign send_cell_valid = host_cw_valid;
      assign send_cell       = host_cw;
      assign host_cw_ready   = send_cell_ready;
      assign send_end_valid  = host_gen_valid;
      assign send_end        = host_gen;
      assign host_gen_ready  = send_end_ready;
      assign gen_valid       = take_end_valid;
      assign gen             = take_end;
      assign take_end_ready  = gen_ready;
    end

    // the cell number seen by the writer, registered on its side
    always_ff @(posedge clk_core) cw_cell_seen[w] <= cw_cell[w];

    qlb_cell_link_out #(.CELL_W(CELL_LINK_W), .END_W(END_W), .CREDITS(CREDITS)) u_out (
      .clk         (clk_core),
      .rst         (rst_send),
      .cell_valid  (send_cell_valid),
      .cell_ready  (send_cell_ready),
      .cell_data   (send_cell),
      .end_valid   (send_end_valid),
      .end_ready   (send_end_ready),
      .end_data    (send_end),
      .link_valid  (link_valid),
      .link_data   (link_data),
      .link_credit (link_credit)
    );

    qlb_cell_link_in #(.CELL_W(CELL_LINK_W), .END_W(END_W), .DEPTH(CREDITS)) u_in (
      .clk         (clk_core),
      .rst         (rst_steer),
      .link_valid  (link_valid),
      .link_data   (link_data),
      .link_credit (link_credit),
      .cell_valid  (cw_valid[w]),
      .cell_ready  (cw_ready[w]),
      .cell_data   (take_cell),
      .end_valid   (take_end_valid),
      .end_ready   (take_end_ready),
      .end_data    (take_end)
    );

    assign cw[w] = take_cell;

`ifndef SYNTHESIS
    // synthesis translate_off
    // The writer keeps the cell number it saw when it handed over the last
    // quarter of its first cell, and steering must write that quarter there.
    logic [CELL_W-1:0] seen_handle [4];
    logic [1:0]        seen_wr, seen_rd;

    always_ff @(posedge clk_core) begin
      if (rst_send) begin
        seen_wr <= '0;
      end else if (send_cell_valid && send_cell_ready && send_cell.first && send_cell.last) begin
        seen_handle[seen_wr] <= cw_cell_seen[w];
        seen_wr              <= seen_wr + 1'b1;
      end
      if (rst_steer) begin
        seen_rd <= '0;
      end else if (cw_valid[w] && cw_ready[w] && cw[w].first && cw[w].last) begin
        if (seen_handle[seen_rd] != cw_cell[w])
          $error("%m: writer %0d saw cell %0d, steering writes cell %0d", w, seen_handle[seen_rd], cw_cell[w]);
        seen_rd <= seen_rd + 1'b1;
      end
    end
    // synthesis translate_on
`endif
  end

  // A frame end leaves the link as it arrives and reaches steering registered
  always_ff @(posedge clk_core) begin
    if (rst_steer) steer_end_valid <= '0;
    else steer_end_valid <= steer_end_taken;
    steer_end <= steer_end_word;
  end

  // Descriptor links into the lookup
  // Each descriptor carries its decryption decode, and the receiving half
  // keeps its valid in a flag of its own, so that the lookup's requests start
  // at flip-flops.
  logic [NUM_PORTS-1:0] desc_valid, desc_ready, desc_needs_aes;
  desc_t                desc [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_desc_link
    qlb_link #(.W($bits(desc_t) + 1), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_link (
      .clk(clk_core), .rst_send(rst_desc_link[p]), .rst_receive(rst_lookup),
      .in_valid(parser_desc_valid[p]), .in_ready(parser_desc_ready[p]),
      .in_data({needs_decryption(parser_desc[p]), parser_desc[p]}),
      .out_valid(desc_valid[p]), .out_ready(desc_ready[p]), .out_data({desc_needs_aes[p], desc[p]}));
  end

  // Frame ends into the record manager
  logic [NUM_PORTS-1:0] frame_end_valid;
  frame_end_t           frame_end [NUM_PORTS];

  always_ff @(posedge clk_core) begin
    if (rst_record) frame_end_valid <= '0;
    else frame_end_valid <= parser_end_valid;
    frame_end <= parser_end;
  end

  // lookup arbiter and join
  logic         report_op_valid, report_op_ready;
  report_op_t   report_op;
  logic         report_op_followup;
  logic         followup_valid, followup_ready, followup_return;
  followup_t    followup;
  logic         scan_valid, scan_ready;
  loc_t         scan_loc;
  logic         table_up, table_credit, table_req_valid, table_resp_valid;
  table_req_t   table_req;
  table_resp_t  table_resp;
  logic         aes_req_valid, aes_resp_valid;
  logic [2:0]   aes_req_codepoint;
  logic [127:0] aes_req_ct;
  aes_resp_t    aes_resp;
  logic         lookup_joined_valid, lookup_joined_ready;
  joined_t      lookup_joined;
  logic         obs_grant_valid;
  grant_t       obs_grant;

  qlb_lookup u_lookup (
    .clk               (clk_core),
    .rst               (rst_lookup),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .desc_needs_aes    (desc_needs_aes),
    .report_op_valid   (report_op_valid),
    .report_op_ready   (report_op_ready),
    .report_op         (report_op),
    .report_op_followup(report_op_followup),
    .followup_valid    (followup_valid),
    .followup_ready    (followup_ready),
    .followup          (followup),
    .followup_return   (followup_return),
    .scan_valid        (scan_valid),
    .scan_ready        (scan_ready),
    .scan_loc          (scan_loc),
    .table_up          (table_up),
    .table_credit      (table_credit),
    .table_req_valid   (table_req_valid),
    .table_req         (table_req),
    .table_resp_valid  (table_resp_valid),
    .table_resp        (table_resp),
    .aes_req_valid     (aes_req_valid),
    .aes_req_codepoint (aes_req_codepoint),
    .aes_req_ct        (aes_req_ct),
    .aes_resp_valid    (aes_resp_valid),
    .aes_resp          (aes_resp),
    .joined_valid      (lookup_joined_valid),
    .joined_ready      (lookup_joined_ready),
    .joined            (lookup_joined),
    .obs_grant_valid   (obs_grant_valid),
    .obs_grant         (obs_grant)
  );

  qlb_cid_table u_table (
    .clk        (clk_core),
    .rst        (rst_table),
    .up         (table_up),
    .req_credit (table_credit),
    .req_valid  (table_req_valid),
    .req        (table_req),
    .resp_valid (table_resp_valid),
    .resp       (table_resp)
  );

  // decryptors
  logic                      host_key_wr_valid, key_wr_valid;
  key_write_t                host_key_wr, key_wr;
  logic                      key_wr_done, key_wr_refused, host_key_wr_done, host_key_wr_refused;
  logic [NUM_CODEPOINTS-1:0] key_ready, host_key_ready;

  always_ff @(posedge clk_core) begin
    if (rst_aes) key_wr_valid <= 1'b0;
    else key_wr_valid <= host_key_wr_valid;
    key_wr <= host_key_wr;
  end

  always_ff @(posedge clk_core) begin
    if (rst_host) begin
      host_key_wr_done    <= 1'b0;
      host_key_wr_refused <= 1'b0;
    end else begin
      host_key_wr_done    <= key_wr_done;
      host_key_wr_refused <= key_wr_refused;
    end
    host_key_ready <= key_ready;
  end

  qlb_aes_bank u_aes (
    .clk            (clk_core),
    .rst            (rst_aes),
    .key_wr_valid   (key_wr_valid),
    .key_wr         (key_wr),
    .key_wr_done    (key_wr_done),
    .key_wr_refused (key_wr_refused),
    .key_enable     (cfg_aes.key_enable),
    .key_ready      (key_ready),
    .req_valid      (aes_req_valid),
    .req_codepoint  (aes_req_codepoint),
    .req_ct         (aes_req_ct),
    .resp_valid     (aes_resp_valid),
    .resp           (aes_resp)
  );

  // Lookup to route stage and record manager
  // The join sends the fields that the route stage reads to it, and the rest
  // straight to the record manager, where they wait for the route result.
  // Each side transfers only with the other's credit, so both take every
  // operation in the same cycle.
  logic           joined_valid, joined_ready;
  route_request_t lookup_request, joined;
  logic           request_ready, passed_ready_in;
  logic           passed_valid, passed_ready;
  routed_op_t     lookup_passed, passed;

  assign lookup_request = '{kind: lookup_joined.g.kind, write: lookup_joined.t.write,
                            port: lookup_joined.g.desc.port, cls: lookup_joined.g.desc.cls,
                            reason: lookup_joined.g.desc.reason,
                            dst_mac: lookup_joined.g.desc.dst_mac, key: lookup_joined.g.key,
                            dcid_len: lookup_joined.g.dcid_len, a: lookup_joined.a};
  assign lookup_passed  = '{g: '{kind: lookup_joined.g.kind, desc: lookup_joined.g.desc,
                                 rpt: lookup_joined.g.rpt, key: lookup_joined.g.key[127:56],
                                 cid: lookup_joined.g.cid, fp: lookup_joined.g.fp,
                                 loc: lookup_joined.g.loc},
                            t: lookup_joined.t};
  assign lookup_joined_ready = request_ready && passed_ready_in;

  qlb_link #(.W($bits(route_request_t)), .CREDITS(2)) u_joined_link (
    .clk(clk_core), .rst_send(rst_joined_link), .rst_receive(rst_route),
    .in_valid(lookup_joined_valid && passed_ready_in), .in_ready(request_ready),
    .in_data(lookup_request),
    .out_valid(joined_valid), .out_ready(joined_ready), .out_data(joined));

  // Seven credits cover the two of the joined link, the three route stages
  // and the two of the routed link, so this side never holds the join back.
  qlb_link #(.W($bits(routed_op_t)), .CREDITS(7)) u_passed_link (
    .clk(clk_core), .rst_send(rst_passed_link), .rst_receive(rst_record),
    .in_valid(lookup_joined_valid && request_ready), .in_ready(passed_ready_in),
    .in_data(lookup_passed),
    .out_valid(passed_valid), .out_ready(passed_ready), .out_data(passed));

  // route stage
  logic            route_routed_valid, route_routed_ready;
  route_result_t   route_routed;
  logic            host_srv_wr_valid, host_bkt_wr_valid, host_mac_wr_valid;
  server_write_t   host_srv_wr;
  bucket_write_t   host_bkt_wr;
  mac_write_t      host_mac_wr;
  logic            srv_wr_valid, bkt_wr_valid, mac_wr_valid;
  server_write_t   srv_wr;
  bucket_write_t   bkt_wr;
  mac_write_t      mac_wr;
  logic [NUM_SLOTS-1:0] slot_up;
  logic [7:0]      port_query_slot;
  logic [PORT_W-1:0] port_query_port;

  always_ff @(posedge clk_core) begin
    if (rst_route) begin
      srv_wr_valid <= 1'b0;
      bkt_wr_valid <= 1'b0;
      mac_wr_valid <= 1'b0;
    end else begin
      srv_wr_valid <= host_srv_wr_valid;
      bkt_wr_valid <= host_bkt_wr_valid;
      mac_wr_valid <= host_mac_wr_valid;
    end
    srv_wr <= host_srv_wr;
    bkt_wr <= host_bkt_wr;
    mac_wr <= host_mac_wr;
  end

  qlb_route u_route (
    .clk             (clk_core),
    .rst             (rst_route),
    .joined_valid    (joined_valid),
    .joined_ready    (joined_ready),
    .joined          (joined),
    .routed_valid    (route_routed_valid),
    .routed_ready    (route_routed_ready),
    .routed          (route_routed),
    .cfg             (cfg_route),
    .srv_wr_valid    (srv_wr_valid),
    .srv_wr          (srv_wr),
    .bkt_wr_valid    (bkt_wr_valid),
    .bkt_wr          (bkt_wr),
    .mac_wr_valid    (mac_wr_valid),
    .mac_wr          (mac_wr),
    .slot_up         (slot_up),
    .port_query_slot (port_query_slot),
    .port_query_port (port_query_port)
  );

  assign port_query_slot = '0;

  // table entries in use, counted from the inserts and deletes that took effect
  logic [15:0] table_entries, host_table_entries;

  always_ff @(posedge clk_core) begin
    if (rst_route) table_entries <= '0;
    else if (joined_valid && joined_ready && joined.write == TW_DONE) begin
      case (joined.kind)
        OP_ISSUE_NEW, OP_SIBLING_ADD: table_entries <= table_entries + 1'b1;
        OP_RETIRE_DEL, OP_SCAN_DEL:   table_entries <= table_entries - 1'b1;
        default: ;
      endcase
    end
  end

  // Route stage to record manager
  // The passed fields of an operation arrive long before its result, and
  // both buffers give up their heads together.
  logic          routed_valid, routed_ready;
  logic          result_valid, result_ready;
  route_result_t result;
  routed_t       routed;

  qlb_link #(.W($bits(route_result_t)), .CREDITS(2)) u_routed_link (
    .clk(clk_core), .rst_send(rst_routed_link), .rst_receive(rst_record),
    .in_valid(route_routed_valid), .in_ready(route_routed_ready), .in_data(route_routed),
    .out_valid(result_valid), .out_ready(result_ready), .out_data(result));

  assign routed_valid = result_valid && passed_valid;
  assign result_ready = routed_ready && passed_valid;
  assign passed_ready = routed_ready && result_valid;
  assign routed       = '{j: passed, routable: result.routable, slot: result.slot,
                          hashed: result.hashed, out_port: result.out_port,
                          out_mac: result.out_mac, reason: result.reason};

  // record manager and SRAM
  logic           record_ready, record_idle;
  logic [EPOCH_W-1:0] epoch;
  logic           scan_pass;
  logic           record_decision_valid, record_decision_ready;
  decision_t      record_decision;
  logic           record_followup_valid, record_followup_ready;
  followup_t      record_followup;
  logic           record_scan_valid, record_scan_ready;
  loc_t           record_scan_loc;
  logic           record_result_valid, record_result_ready;
  report_result_t record_result;
  logic           record_free_valid, record_free_take;
  logic [PTR_W-1:0] record_free_ptr;
  logic [15:0]    event_pulse, records_in_use;
  logic           record_drop_valid;
  drop_e          record_drop_reason;
  logic           obs_decide_valid;
  logic [NUM_PORTS-1:0] obs_fcs_take, obs_slot_push;

  qlb_record u_record (
    .clk_core            (clk_core),
    .rst_core            (rst_record),
    .clk_125             (clk_125),
    .rst_125             (rst_record_125),
    .sram_a              (sram_a),
    .sram_dq             (sram_dq),
    .sram_clk            (sram_clk),
    .sram_ce_n           (sram_ce_n),
    .sram_we_n           (sram_we_n),
    .sram_oe_n           (sram_oe_n),
    .cfg                 (cfg_record),
    .epoch               (epoch),
    .scan_pass           (scan_pass),
    .ready               (record_ready),
    .routed_valid        (routed_valid),
    .routed_ready        (routed_ready),
    .routed              (routed),
    .frame_end_valid     (frame_end_valid),
    .frame_end           (frame_end),
    .decision_valid      (record_decision_valid),
    .decision_ready      (record_decision_ready),
    .decision            (record_decision),
    .followup_valid      (record_followup_valid),
    .followup_ready      (record_followup_ready),
    .followup            (record_followup),
    .followup_return     (followup_return),
    .report_result_valid (record_result_valid),
    .report_result_ready (record_result_ready),
    .report_result       (record_result),
    .free_valid          (record_free_valid),
    .free_ptr            (record_free_ptr),
    .free_take           (record_free_take),
    .scan_valid          (record_scan_valid),
    .scan_ready          (record_scan_ready),
    .scan_loc            (record_scan_loc),
    .event_pulse         (event_pulse),
    .records_in_use      (records_in_use),
    .drop_valid          (record_drop_valid),
    .drop_reason         (record_drop_reason),
    .idle                (record_idle),
    .dbg_capture         (obs_decide_valid),
    .dbg_fe_take         (obs_fcs_take),
    .dbg_slot_push       (obs_slot_push)
  );

  // Record manager to lookup: follow-ups and scanner entries
  // Both valids leave held flags, because every request of the lookup reads
  // followup_valid.
  qlb_link #(.W($bits(followup_t)), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_followup_link (
    .clk(clk_core), .rst_send(rst_followup_link), .rst_receive(rst_lookup),
    .in_valid(record_followup_valid), .in_ready(record_followup_ready), .in_data(record_followup),
    .out_valid(followup_valid), .out_ready(followup_ready), .out_data(followup));

  qlb_link #(.W($bits(loc_t)), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_scan_link (
    .clk(clk_core), .rst_send(rst_scan_link), .rst_receive(rst_lookup),
    .in_valid(record_scan_valid), .in_ready(record_scan_ready), .in_data(record_scan_loc),
    .out_valid(scan_valid), .out_ready(scan_ready), .out_data(scan_loc));

  // Record manager to steering: decisions
  logic      decision_valid, decision_ready;
  decision_t decision;

  qlb_link #(.W($bits(decision_t)), .CREDITS(2)) u_decision_link (
    .clk(clk_core), .rst_send(rst_decision_link), .rst_receive(rst_steer),
    .in_valid(record_decision_valid), .in_ready(record_decision_ready), .in_data(record_decision),
    .out_valid(decision_valid), .out_ready(decision_ready), .out_data(decision));

  // Record manager to host: report results and free record pointers
  logic           report_result_valid, report_result_ready;
  report_result_t report_result;
  logic           free_valid, free_take;
  logic [PTR_W-1:0] free_ptr;

  qlb_link #(.W($bits(report_result_t)), .CREDITS(1)) u_result_link (
    .clk(clk_core), .rst_send(rst_result_link), .rst_receive(rst_host),
    .in_valid(record_result_valid), .in_ready(record_result_ready), .in_data(record_result),
    .out_valid(report_result_valid), .out_ready(report_result_ready), .out_data(report_result));

  qlb_link #(.W(PTR_W), .CREDITS(2)) u_free_link (
    .clk(clk_core), .rst_send(rst_free_link), .rst_receive(rst_host),
    .in_valid(record_free_valid), .in_ready(record_free_take), .in_data(record_free_ptr),
    .out_valid(free_valid), .out_ready(free_take), .out_data(free_ptr));

  // Steering and the TX FIFOs: the almost-full flags and the writes pass one
  // more register each, which the flags' headroom covers
  logic [NUM_PORTS-1:0] steer_tx_valid, steer_tx_afull;
  logic [35:0]          steer_tx_data [NUM_PORTS];

  always_ff @(posedge clk_core) begin
    if (rst_steer) begin
      steer_tx_afull <= '1;
      tx_valid       <= '0;
    end else begin
      steer_tx_afull <= tx_afull;
      tx_valid       <= steer_tx_valid;
    end
    tx_data <= steer_tx_data;
  end

  // steering
  logic            link_obs_valid, link_obs_queue_full;
  logic [PORT_W-1:0] link_obs_in_port;
  logic            steer_drop_valid, end_drop_valid;
  drop_e           steer_drop_reason, end_drop_reason;
  logic [CELL_W:0] free_cells;

  qlb_steer u_steer (
    .clk                 (clk_core),
    .rst                 (rst_steer),
    .cfg                 (cfg_steer),
    .cw_valid            (cw_valid),
    .cw_ready            (cw_ready),
    .cw                  (cw),
    .cw_cell             (cw_cell),
    .frame_end_valid     (steer_end_valid),
    .frame_end           (steer_end),
    .decision_valid      (decision_valid),
    .decision_ready      (decision_ready),
    .decision            (decision),
    .gen_valid           (gen_valid),
    .gen_ready           (gen_ready),
    .gen                 (gen),
    .tx_valid            (steer_tx_valid),
    .tx_afull            (steer_tx_afull),
    .tx_data             (steer_tx_data),
    .link_obs_valid      (link_obs_valid),
    .link_obs_in_port    (link_obs_in_port),
    .link_obs_queue_full (link_obs_queue_full),
    .drop_valid          (steer_drop_valid),
    .drop_reason         (steer_drop_reason),
    .end_drop_valid      (end_drop_valid),
    .end_drop_reason     (end_drop_reason),
    .free_cells          (free_cells)
  );

  // Parsers to host: report slots and neighbour requests, answered when taken
  logic [NUM_PORTS-1:0] report_in_valid, report_in_ready;
  logic [7:0]           report_in_slot [NUM_PORTS];
  logic [NUM_PORTS-1:0] neighbour_req_valid, neighbour_req_ready, neighbour_req_v6, neighbour_req_late;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_host_link
    qlb_hold_link #(.W(8)) u_report (
      .clk(clk_core), .rst_send(rst_parser[p]), .rst_receive(rst_host),
      .in_valid(parser_report_valid[p]), .in_ready(parser_report_ready[p]), .in_data(parser_report_slot[p]),
      .out_valid(report_in_valid[p]), .out_ready(report_in_ready[p]), .out_data(report_in_slot[p]));

    qlb_hold_link #(.W(2)) u_neighbour (
      .clk(clk_core), .rst_send(rst_parser[p]), .rst_receive(rst_host),
      .in_valid(parser_neighbour_valid[p]), .in_ready(parser_neighbour_ready[p]),
      .in_data({parser_neighbour_late[p], parser_neighbour_v6[p]}),
      .out_valid(neighbour_req_valid[p]), .out_ready(neighbour_req_ready[p]),
      .out_data({neighbour_req_late[p], neighbour_req_v6[p]}));
  end

  // Host to lookup: report operations
  logic       host_op_valid, host_op_ready;
  report_op_t host_op;

  qlb_link #(.W($bits(report_op_t) + 1), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_report_op_link (
    .clk(clk_core), .rst_send(rst_report_op_link), .rst_receive(rst_lookup),
    .in_valid(host_op_valid), .in_ready(host_op_ready), .in_data({emits_followup(host_op.kind), host_op}),
    .out_valid(report_op_valid), .out_ready(report_op_ready), .out_data({report_op_followup, report_op}));

  // Copy port: the address is registered at each parser and the block at the host
  logic [3:0]  copy_addr;
  logic [63:0] copy_block [NUM_PORTS];

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      parser_copy_addr[p] <= copy_addr;
      copy_block[p]       <= parser_copy_block[p];
    end
  end

  // Events and levels into the host, registered on its side
  logic [NUM_PORTS-1:0] parse_event_valid;
  parse_event_t         parse_event [NUM_PORTS];
  logic [NUM_PORTS-1:0] host_tx_event_valid, host_clock_loss, host_rx_overflow;
  tx_event_t            host_tx_event [NUM_PORTS];
  logic [2:0]           drop_valid;
  drop_e                drop_reason [3];
  logic [15:0]          host_event_pulse, host_records_in_use;
  logic                 core_ready;

  always_ff @(posedge clk_core) begin
    if (rst_host) begin
      parse_event_valid   <= '0;
      host_tx_event_valid <= '0;
      host_clock_loss     <= '0;
      host_rx_overflow    <= '0;
      drop_valid          <= '0;
      host_event_pulse    <= '0;
    end else begin
      parse_event_valid   <= parser_event_valid;
      host_tx_event_valid <= tx_event_valid;
      host_clock_loss     <= rx_clock_loss;
      host_rx_overflow    <= rx_overflow;
      drop_valid          <= {end_drop_valid, 1'b0, steer_drop_valid};
      host_event_pulse    <= event_pulse;
    end
    parse_event         <= parser_event;
    host_tx_event       <= tx_event;
    drop_reason[0]      <= steer_drop_reason;
    drop_reason[1]      <= record_drop_reason;
    drop_reason[2]      <= end_drop_reason;
    host_records_in_use <= records_in_use;
    host_table_entries  <= table_entries;
  end

  // The register bridge's synchronizer takes this register directly
  always_ff @(posedge clk_core) core_ready <= !rst_host && table_up && record_ready;

  // host unit
  logic       obs_report_in_valid, obs_report_in_busy;
  logic [PORT_W-1:0] obs_report_in_port;

  qlb_host #(.DROP_INPUTS(3)) u_host (
    .clk_mgmt            (clk_mgmt),
    .rst_mgmt            (rst_mgmt),
    .qspi_sck            (qspi_sck),
    .qspi_cs_n           (qspi_cs_n),
    .qspi_io_in          (qspi_io_in),
    .qspi_io_out         (qspi_io_out),
    .qspi_io_oe          (qspi_io_oe),
    .irq_n               (irq_n),
    .reset_ctrl          (reset_ctrl),
    .pll_locked          (pll_locked),
    .rx_present          (rx_present),
    .rx_in_reset         (rx_in_reset),
    .mdc                 (mdc),
    .mdio_out            (mdio_out),
    .mdio_oe             (mdio_oe),
    .mdio_in             (mdio_in),
    .clk_core            (clk_core),
    .rst_core            (rst_host),
    .core_ready          (core_ready),
    .cfg_bus             (cfg_bus_host),
    .srv_wr_valid        (host_srv_wr_valid),
    .srv_wr              (host_srv_wr),
    .bkt_wr_valid        (host_bkt_wr_valid),
    .bkt_wr              (host_bkt_wr),
    .mac_wr_valid        (host_mac_wr_valid),
    .mac_wr              (host_mac_wr),
    .key_wr_valid        (host_key_wr_valid),
    .key_wr              (host_key_wr),
    .key_wr_done         (host_key_wr_done),
    .key_wr_refused      (host_key_wr_refused),
    .key_ready           (host_key_ready),
    .parse_event_valid   (parse_event_valid),
    .parse_event         (parse_event),
    .tx_event_valid      (host_tx_event_valid),
    .tx_event            (host_tx_event),
    .clock_loss          (host_clock_loss),
    .rx_overflow         (host_rx_overflow),
    .drop_valid          (drop_valid),
    .drop_reason         (drop_reason),
    .event_pulse         (host_event_pulse),
    .records_in_use      (host_records_in_use),
    .table_entries       (host_table_entries),
    .report_in_valid     (report_in_valid),
    .report_in_ready     (report_in_ready),
    .report_in_slot      (report_in_slot),
    .report_op_valid     (host_op_valid),
    .report_op_ready     (host_op_ready),
    .report_op           (host_op),
    .report_result_valid (report_result_valid),
    .report_result_ready (report_result_ready),
    .report_result       (report_result),
    .free_valid          (free_valid),
    .free_ptr            (free_ptr),
    .free_take           (free_take),
    .obs_report_in_valid (obs_report_in_valid),
    .obs_report_in_port  (obs_report_in_port),
    .obs_report_in_busy  (obs_report_in_busy),
    .neighbour_req_valid (neighbour_req_valid),
    .neighbour_req_ready (neighbour_req_ready),
    .neighbour_req_v6    (neighbour_req_v6),
    .neighbour_req_late  (neighbour_req_late),
    .copy_addr           (copy_addr),
    .copy_block          (copy_block),
    .cw_valid            (host_cw_valid),
    .cw_ready            (host_cw_ready),
    .cw                  (host_cw),
    .cw_cell             (cw_cell_seen[NUM_PORTS]),
    .gen_valid           (host_gen_valid),
    .gen_ready           (host_gen_ready),
    .gen                 (host_gen)
  );

  // observed transfers for the top-level testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 obs_parse_valid [NUM_PORTS];
  parse_event_t         obs_parse [NUM_PORTS];
  logic [NUM_PORTS-1:0] obs_frame_end_valid;
  frame_end_t           obs_frame_end [NUM_PORTS];
  logic                 obs_link_valid, obs_link_queue_full;
  logic [PORT_W-1:0]    obs_link_in_port;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      obs_parse_valid[p] = parser_event_valid[p];
      obs_parse[p]       = parser_event[p];
      obs_frame_end[p]   = parser_end[p];
    end
  end

  assign obs_frame_end_valid = parser_end_valid;
  assign obs_link_valid      = link_obs_valid;
  assign obs_link_in_port    = link_obs_in_port;
  assign obs_link_queue_full = link_obs_queue_full;

  /* verilator lint_on UNUSEDSIGNAL */

  logic unused;
  assign unused = ^{cfg_bus_parser[NUM_PORTS-1], slot_up, port_query_port, record_idle, epoch, scan_pass, free_cells,
                    record_drop_valid, obs_grant_valid, obs_grant, obs_report_in_valid,
                    obs_report_in_port, obs_report_in_busy, obs_decide_valid, obs_fcs_take,
                    obs_slot_push};
endmodule
