// Core of the card: six parsers, the lookup arbiter with the CID table and the
// decryptors, the route stage, the record manager with the SRAM, steering with
// the cell buffer, and the host unit. The RX and TX ports sit outside, at the
// top level, and meet the core at their FIFOs.
module qlb_core
  import qlb_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  clk_125,
  input  logic                  rst_125,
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
  input  logic [NUM_PORTS-1:0]  tx_ready,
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
  cfg_t cfg;

  // parsers
  logic [6:0]           cw_valid, cw_ready;
  cell_write_t          cw [7];
  logic [CELL_W-1:0]    cw_cell [7];

  logic [NUM_PORTS-1:0] desc_valid, desc_ready;
  desc_t                desc [NUM_PORTS];
  logic [NUM_PORTS-1:0] frame_end_valid;
  frame_end_t           frame_end [NUM_PORTS];
  logic [NUM_PORTS-1:0] report_in_valid, report_in_ready;
  logic [7:0]           report_in_slot [NUM_PORTS];
  logic [NUM_PORTS-1:0] neighbour_req_valid, neighbour_req_ready, neighbour_req_v6;
  logic [3:0]           copy_addr;
  logic [63:0]          copy_block [NUM_PORTS];
  logic [NUM_PORTS-1:0] parse_event_valid;
  parse_event_t         parse_event [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_parser
    qlb_parser #(.PORT(p)) u_parser (
      .clk                 (clk_core),
      .rst                 (rst_core),
      .cfg                 (cfg),
      .in_valid            (rx_valid[p]),
      .in_ready            (rx_ready[p]),
      .in_data             (rx_data[p]),
      .in_flush            (rx_flush[p]),
      .cw_valid            (cw_valid[p]),
      .cw_ready            (cw_ready[p]),
      .cw                  (cw[p]),
      .cw_cell             (cw_cell[p]),
      .desc_valid          (desc_valid[p]),
      .desc_ready          (desc_ready[p]),
      .desc                (desc[p]),
      .frame_end_valid     (frame_end_valid[p]),
      .frame_end           (frame_end[p]),
      .report_in_valid     (report_in_valid[p]),
      .report_in_ready     (report_in_ready[p]),
      .report_in_slot      (report_in_slot[p]),
      .neighbour_req_valid (neighbour_req_valid[p]),
      .neighbour_req_ready (neighbour_req_ready[p]),
      .neighbour_req_v6    (neighbour_req_v6[p]),
      .copy_addr           (copy_addr),
      .copy_block          (copy_block[p]),
      .parse_event_valid   (parse_event_valid[p]),
      .parse_event         (parse_event[p])
    );
  end

  // lookup arbiter and join
  logic         report_op_valid, report_op_ready;
  report_op_t   report_op;
  logic         followup_valid, followup_ready, followup_space, followup_reserve;
  followup_t    followup;
  logic         scan_valid, scan_ready;
  loc_t         scan_loc;
  logic         table_ready, table_req_ready, table_req_valid, table_resp_valid;
  table_req_t   table_req;
  table_resp_t  table_resp;
  logic         aes_req_ready, aes_req_valid, aes_resp_valid;
  logic [2:0]   aes_req_codepoint;
  logic [127:0] aes_req_ct;
  aes_resp_t    aes_resp;
  logic         joined_valid, joined_ready;
  joined_t      joined;
  logic         obs_grant_valid;
  grant_t       obs_grant;

  qlb_lookup u_lookup (
    .clk               (clk_core),
    .rst               (rst_core),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .report_op_valid   (report_op_valid),
    .report_op_ready   (report_op_ready),
    .report_op         (report_op),
    .followup_valid    (followup_valid),
    .followup_ready    (followup_ready),
    .followup          (followup),
    .followup_space    (followup_space),
    .followup_reserve  (followup_reserve),
    .scan_valid        (scan_valid),
    .scan_ready        (scan_ready),
    .scan_loc          (scan_loc),
    .table_ready       (table_ready),
    .table_req_ready   (table_req_ready),
    .table_req_valid   (table_req_valid),
    .table_req         (table_req),
    .table_resp_valid  (table_resp_valid),
    .table_resp        (table_resp),
    .aes_req_ready     (aes_req_ready),
    .aes_req_valid     (aes_req_valid),
    .aes_req_codepoint (aes_req_codepoint),
    .aes_req_ct        (aes_req_ct),
    .aes_resp_valid    (aes_resp_valid),
    .aes_resp          (aes_resp),
    .joined_valid      (joined_valid),
    .joined_ready      (joined_ready),
    .joined            (joined),
    .obs_grant_valid   (obs_grant_valid),
    .obs_grant         (obs_grant)
  );

  qlb_cid_table u_table (
    .clk        (clk_core),
    .rst        (rst_core),
    .ready      (table_ready),
    .req_ready  (table_req_ready),
    .req_valid  (table_req_valid),
    .req        (table_req),
    .resp_valid (table_resp_valid),
    .resp       (table_resp)
  );

  // decryptors
  logic                      key_wr_valid, key_wr_done, key_wr_refused;
  key_write_t                key_wr;
  logic [NUM_CODEPOINTS-1:0] key_ready;

  qlb_aes_bank u_aes (
    .clk            (clk_core),
    .rst            (rst_core),
    .key_wr_valid   (key_wr_valid),
    .key_wr         (key_wr),
    .key_wr_done    (key_wr_done),
    .key_wr_refused (key_wr_refused),
    .key_enable     (cfg.key_enable),
    .key_ready      (key_ready),
    .req_valid      (aes_req_valid),
    .req_ready      (aes_req_ready),
    .req_codepoint  (aes_req_codepoint),
    .req_ct         (aes_req_ct),
    .resp_valid     (aes_resp_valid),
    .resp           (aes_resp)
  );

  // route stage
  logic            routed_valid, routed_ready;
  routed_t         routed;
  logic            srv_wr_valid, bkt_wr_valid, mac_wr_valid;
  server_write_t   srv_wr;
  bucket_write_t   bkt_wr;
  mac_write_t      mac_wr;
  logic [NUM_SLOTS-1:0] slot_up;
  logic [7:0]      port_query_slot;
  logic [PORT_W-1:0] port_query_port;

  qlb_route u_route (
    .clk             (clk_core),
    .rst             (rst_core),
    .joined_valid    (joined_valid),
    .joined_ready    (joined_ready),
    .joined          (joined),
    .routed_valid    (routed_valid),
    .routed_ready    (routed_ready),
    .routed          (routed),
    .cfg             (cfg),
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

  // record manager and SRAM
  logic           record_ready, record_idle;
  logic [EPOCH_W-1:0] epoch;
  logic           scan_pass;
  logic           decision_valid, decision_ready;
  decision_t      decision;
  logic           report_result_valid, report_result_ready;
  report_result_t report_result;
  logic           free_valid, free_take;
  logic [PTR_W-1:0] free_ptr;
  logic [15:0]    event_pulse, records_in_use;
  logic           record_drop_valid;
  drop_e          record_drop_reason;
  logic           obs_decide_valid;
  logic [NUM_PORTS-1:0] obs_fcs_take, obs_slot_push;

  qlb_record u_record (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .clk_125             (clk_125),
    .rst_125             (rst_125),
    .sram_a              (sram_a),
    .sram_dq             (sram_dq),
    .sram_clk            (sram_clk),
    .sram_ce_n           (sram_ce_n),
    .sram_we_n           (sram_we_n),
    .sram_oe_n           (sram_oe_n),
    .cfg                 (cfg),
    .epoch               (epoch),
    .scan_pass           (scan_pass),
    .ready               (record_ready),
    .routed_valid        (routed_valid),
    .routed_ready        (routed_ready),
    .routed              (routed),
    .frame_end_valid     (frame_end_valid),
    .frame_end           (frame_end),
    .decision_valid      (decision_valid),
    .decision_ready      (decision_ready),
    .decision            (decision),
    .followup_valid      (followup_valid),
    .followup_ready      (followup_ready),
    .followup            (followup),
    .followup_space      (followup_space),
    .followup_reserve    (followup_reserve),
    .report_result_valid (report_result_valid),
    .report_result_ready (report_result_ready),
    .report_result       (report_result),
    .free_valid          (free_valid),
    .free_ptr            (free_ptr),
    .free_take           (free_take),
    .scan_valid          (scan_valid),
    .scan_ready          (scan_ready),
    .scan_loc            (scan_loc),
    .event_pulse         (event_pulse),
    .records_in_use      (records_in_use),
    .drop_valid          (record_drop_valid),
    .drop_reason         (record_drop_reason),
    .idle                (record_idle),
    .dbg_capture         (obs_decide_valid),
    .dbg_fe_take         (obs_fcs_take),
    .dbg_slot_push       (obs_slot_push)
  );

  // table entries in use, counted from the inserts and deletes that took effect
  logic [15:0] table_entries;

  always_ff @(posedge clk_core) begin
    if (rst_core) table_entries <= '0;
    else if (joined_valid && joined_ready && joined.t.write == TW_DONE) begin
      case (joined.g.kind)
        OP_ISSUE_NEW, OP_SIBLING_ADD: table_entries <= table_entries + 1'b1;
        OP_RETIRE_DEL, OP_SCAN_DEL:   table_entries <= table_entries - 1'b1;
        default: ;
      endcase
    end
  end

  // steering
  logic            gen_valid, gen_ready;
  gen_link_t       gen;
  logic            link_obs_valid, link_obs_queue_full;
  logic [PORT_W-1:0] link_obs_in_port;
  logic            steer_drop_valid, end_drop_valid;
  drop_e           steer_drop_reason, end_drop_reason;
  logic [CELL_W:0] free_cells;

  qlb_steer u_steer (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .cfg                 (cfg),
    .cw_valid            (cw_valid),
    .cw_ready            (cw_ready),
    .cw                  (cw),
    .cw_cell             (cw_cell),
    .frame_end_valid     (frame_end_valid),
    .frame_end           (frame_end),
    .decision_valid      (decision_valid),
    .decision_ready      (decision_ready),
    .decision            (decision),
    .gen_valid           (gen_valid),
    .gen_ready           (gen_ready),
    .gen                 (gen),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data),
    .link_obs_valid      (link_obs_valid),
    .link_obs_in_port    (link_obs_in_port),
    .link_obs_queue_full (link_obs_queue_full),
    .drop_valid          (steer_drop_valid),
    .drop_reason         (steer_drop_reason),
    .end_drop_valid      (end_drop_valid),
    .end_drop_reason     (end_drop_reason),
    .free_cells          (free_cells)
  );

  // host unit
  logic       core_ready;
  logic       obs_report_in_valid, obs_report_in_busy;
  logic [PORT_W-1:0] obs_report_in_port;
  logic [2:0] drop_valid;
  drop_e      drop_reason [3];

  assign core_ready     = !rst_core && table_ready && record_ready;
  assign drop_valid     = {end_drop_valid, 1'b0, steer_drop_valid};
  assign drop_reason[0] = steer_drop_reason;
  assign drop_reason[1] = record_drop_reason;
  assign drop_reason[2] = end_drop_reason;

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
    .rx_running          (~rx_in_reset),
    .mdc                 (mdc),
    .mdio_out            (mdio_out),
    .mdio_oe             (mdio_oe),
    .mdio_in             (mdio_in),
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .core_ready          (core_ready),
    .cfg                 (cfg),
    .srv_wr_valid        (srv_wr_valid),
    .srv_wr              (srv_wr),
    .bkt_wr_valid        (bkt_wr_valid),
    .bkt_wr              (bkt_wr),
    .mac_wr_valid        (mac_wr_valid),
    .mac_wr              (mac_wr),
    .key_wr_valid        (key_wr_valid),
    .key_wr              (key_wr),
    .key_wr_done         (key_wr_done),
    .key_wr_refused      (key_wr_refused),
    .key_ready           (key_ready),
    .parse_event_valid   (parse_event_valid),
    .parse_event         (parse_event),
    .tx_event_valid      (tx_event_valid),
    .tx_event            (tx_event),
    .clock_loss          (rx_clock_loss),
    .rx_overflow         (rx_overflow),
    .drop_valid          (drop_valid),
    .drop_reason         (drop_reason),
    .event_pulse         (event_pulse),
    .records_in_use      (records_in_use),
    .table_entries       (table_entries),
    .report_in_valid     (report_in_valid),
    .report_in_ready     (report_in_ready),
    .report_in_slot      (report_in_slot),
    .report_op_valid     (report_op_valid),
    .report_op_ready     (report_op_ready),
    .report_op           (report_op),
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
    .copy_addr           (copy_addr),
    .copy_block          (copy_block),
    .cw_valid            (cw_valid[6]),
    .cw_ready            (cw_ready[6]),
    .cw                  (cw[6]),
    .cw_cell             (cw_cell[6]),
    .gen_valid           (gen_valid),
    .gen_ready           (gen_ready),
    .gen                 (gen)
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
      obs_parse_valid[p] = parse_event_valid[p];
      obs_parse[p]       = parse_event[p];
      obs_frame_end[p]   = frame_end[p];
    end
  end

  assign obs_frame_end_valid = frame_end_valid;
  assign obs_link_valid      = link_obs_valid;
  assign obs_link_in_port    = link_obs_in_port;
  assign obs_link_queue_full = link_obs_queue_full;

  /* verilator lint_on UNUSEDSIGNAL */

  logic unused;
  assign unused = ^{slot_up, port_query_port, record_idle, epoch, scan_pass, free_cells,
                    record_drop_valid, obs_grant_valid, obs_grant, obs_report_in_valid,
                    obs_report_in_port, obs_report_in_busy, obs_decide_valid, obs_fcs_take,
                    obs_slot_push};
endmodule
