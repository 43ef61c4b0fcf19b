// Host unit: register port, register file, counters, reports and generated frames
module qlb_host
  import qlb_pkg::*;
#(
  parameter int DROP_INPUTS = 3,
  parameter int COPY_DELAY  = 4    // cycles from a copy address to its block at the host, plus one
) (
  // management domain
  input  logic                         clk_mgmt,
  input  logic                         rst_mgmt,
  input  logic                         qspi_sck,
  input  logic                         qspi_cs_n,
  input  logic [3:0]                   qspi_io_in,
  output logic [3:0]                   qspi_io_out,
  output logic                         qspi_io_oe,
  output logic                         irq_n,
  output logic [15:0]                  reset_ctrl,
  input  logic                         pll_locked,
  input  logic [NUM_PORTS-1:0]         rx_present,
  input  logic [NUM_PORTS-1:0]         rx_in_reset,
  output logic [1:0]                   mdc,
  output logic [1:0]                   mdio_out,
  output logic [1:0]                   mdio_oe,
  input  logic [1:0]                   mdio_in,

  // core domain
  input  logic                         clk_core,
  input  logic                         rst_core,
  input  logic                         core_ready,

  // configuration and table writes
  output cfg_bus_t                     cfg_bus,
  output logic                         srv_wr_valid,
  output server_write_t                srv_wr,
  output logic                         bkt_wr_valid,
  output bucket_write_t                bkt_wr,
  output logic                         mac_wr_valid,
  output mac_write_t                   mac_wr,
  output logic                         key_wr_valid,
  output key_write_t                   key_wr,
  input  logic                         key_wr_done,
  input  logic                         key_wr_refused,
  input  logic [NUM_CODEPOINTS-1:0]    key_ready,

  // counter events
  input  logic [NUM_PORTS-1:0]         parse_event_valid,
  input  parse_event_t                 parse_event [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]         tx_event_valid,
  input  tx_event_t                    tx_event [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]         clock_loss,
  input  logic [NUM_PORTS-1:0]         rx_overflow,
  input  logic [DROP_INPUTS-1:0]       drop_valid,
  input  drop_e                        drop_reason [DROP_INPUTS],
  input  logic [15:0]                  event_pulse,
  input  logic [15:0]                  records_in_use,
  input  logic [15:0]                  table_entries,

  // reports
  input  logic [NUM_PORTS-1:0]         report_in_valid,
  output logic [NUM_PORTS-1:0]         report_in_ready,
  input  logic [7:0]                   report_in_slot [NUM_PORTS],
  output logic                         report_op_valid,
  input  logic                         report_op_ready,
  output report_op_t                   report_op,
  input  logic                         report_result_valid,
  output logic                         report_result_ready,
  input  report_result_t               report_result,
  input  logic                         free_valid,
  input  logic [PTR_W-1:0]             free_ptr,
  output logic                         free_take,
  output logic                         obs_report_in_valid,
  output logic [PORT_W-1:0]            obs_report_in_port,
  output logic                         obs_report_in_busy,

  // frame generator
  input  logic [NUM_PORTS-1:0]         neighbour_req_valid,
  output logic [NUM_PORTS-1:0]         neighbour_req_ready,
  input  logic [NUM_PORTS-1:0]         neighbour_req_v6,
  input  logic [NUM_PORTS-1:0]         neighbour_req_late,

  // copy port of the parsers
  output logic [3:0]                   copy_addr,
  input  logic [63:0]                  copy_block [NUM_PORTS],
  output logic                         cw_valid,
  input  logic                         cw_ready,
  output cell_write_t                  cw,
  input  logic [CELL_W-1:0]            cw_cell,
  output logic                         gen_valid,
  input  logic                         gen_ready,
  output gen_link_t                    gen
);

  // management side: status, QSPI slave, bridge
  logic [NUM_PORTS-1:0] rx_present_core, rx_in_reset_core;
  logic [NUM_PORTS-1:0] rx_present_mgmt, rx_in_reset_mgmt;
  logic                 core_ready_mgmt;
  logic                 regs_ready;
  logic [31:0]          status;

  // The RX status bits are registered in clk_core here, so the synchronizer never sees the
  // gates that make them in the ports. The PLL lock comes already synchronized to clk_mgmt.
  always_ff @(posedge clk_core) begin
    rx_present_core  <= rx_present;
    rx_in_reset_core <= rx_in_reset;
  end

  qlb_sync #(.W(2*NUM_PORTS), .INIT({{NUM_PORTS{1'b0}}, {NUM_PORTS{1'b1}}})) u_status_sync (
    .clk(clk_mgmt), .rst(rst_mgmt),
    .d({rx_present_core, rx_in_reset_core}),
    .q({rx_present_mgmt, rx_in_reset_mgmt})
  );

  assign status = {10'h0, ~rx_in_reset_mgmt, 2'b00, rx_present_mgmt, 6'h00, pll_locked, core_ready_mgmt};

  always_ff @(posedge clk_mgmt) begin
    if (rst_mgmt) irq_n <= 1'b0;
    else          irq_n <= core_ready_mgmt && pll_locked;
  end

  logic        req_valid, req_write, req_accept;
  logic        mdio_write_valid;
  logic [1:0]  mdio_write_index;
  logic [31:0] mdio_write_data;
  logic [3:0][31:0] mdio_read;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic        resp_valid, resp_ok;
  logic [31:0] resp_data;

  qlb_host_qspi u_qspi (
    .clk(clk_mgmt), .rst(rst_mgmt),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io_in),
    .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
    .status(status), .reset_ctrl(reset_ctrl),
    .mdio_write_valid(mdio_write_valid), .mdio_write_index(mdio_write_index),
    .mdio_write_data(mdio_write_data), .mdio_read(mdio_read),
    .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_data(req_data),
    .req_accept(req_accept),
    .resp_valid(resp_valid), .resp_ok(resp_ok), .resp_data(resp_data)
  );

  // MDIO masters, MDIO_CTRL and MDIO_STATUS of bus s at 4 + 2s and 5 + 2s
  for (genvar s = 0; s < 2; s++) begin : g_mdio
    qlb_mdio u_mdio (
      .clk(clk_mgmt), .rst(rst_mgmt),
      .ctrl_write(mdio_write_valid && mdio_write_index == 2'(2 * s)), .ctrl_data(mdio_write_data),
      .ctrl_value(mdio_read[2*s]), .status_value(mdio_read[2*s+1]),
      .mdc(mdc[s]), .mdio_out(mdio_out[s]), .mdio_oe(mdio_oe[s]), .mdio_in(mdio_in[s])
    );
  end

  logic        bus_valid, bus_write, bus_ready, bus_rvalid, bus_rok;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  qlb_host_bridge u_bridge (
    .clk_mgmt(clk_mgmt), .rst_mgmt(rst_mgmt),
    .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_data(req_data),
    .req_accept(req_accept),
    .resp_valid(resp_valid), .resp_ok(resp_ok), .resp_data(resp_data),
    .core_ready_mgmt(core_ready_mgmt),
    .clk_core(clk_core), .rst_core(rst_core), .core_ready(regs_ready),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ready(bus_ready),
    .bus_rvalid(bus_rvalid), .bus_rok(bus_rok), .bus_rdata(bus_rdata)
  );

  // core side: registers
  logic         rpt_commit_valid, rpt_commit_ready;
  logic [7:0]   rpt_commit_slot;
  logic         rpt_commit_key_write;
  logic [127:0] rpt_commit_key;
  logic [31:0]  rpt_commit_seq;
  logic         seq_rd_start, seq_rd_done;
  logic [7:0]   seq_rd_slot;
  logic [31:0]  seq_rd_data;
  cfg_bus_t     regs_bus, report_bus;
  cfg_t         report_cfg, framegen_cfg;
  logic         nb_wr_valid, nb_wr_entry_valid;
  logic [3:0]   nb_wr_index;
  logic [127:0] nb_wr_addr;
  logic [47:0]  nb_wr_mac;
  logic [NUM_PORTS-1:0] nb_wr_ports;
  logic         cnt_rd_start, cnt_rd_done;
  logic [6:0]   cnt_rd_index;
  logic [31:0]  cnt_rd_data;

  qlb_host_regs u_regs (
    .clk(clk_core), .rst(rst_core), .core_ready(core_ready), .ready(regs_ready),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ready(bus_ready), .bus_rvalid(bus_rvalid), .bus_rok(bus_rok), .bus_rdata(bus_rdata),
    .cfg_bus(regs_bus),
    .srv_wr_valid(srv_wr_valid), .srv_wr(srv_wr),
    .bkt_wr_valid(bkt_wr_valid), .bkt_wr(bkt_wr),
    .mac_wr_valid(mac_wr_valid), .mac_wr(mac_wr),
    .key_wr_valid(key_wr_valid), .key_wr(key_wr),
    .key_wr_done(key_wr_done), .key_wr_refused(key_wr_refused), .key_ready(key_ready),
    .rpt_commit_valid(rpt_commit_valid), .rpt_commit_ready(rpt_commit_ready),
    .rpt_commit_slot(rpt_commit_slot), .rpt_commit_key_write(rpt_commit_key_write),
    .rpt_commit_key(rpt_commit_key), .rpt_commit_seq(rpt_commit_seq),
    .seq_rd_start(seq_rd_start), .seq_rd_slot(seq_rd_slot),
    .seq_rd_done(seq_rd_done), .seq_rd_data(seq_rd_data),
    .nb_wr_valid(nb_wr_valid), .nb_wr_index(nb_wr_index), .nb_wr_addr(nb_wr_addr),
    .nb_wr_mac(nb_wr_mac), .nb_wr_entry_valid(nb_wr_entry_valid), .nb_wr_ports(nb_wr_ports),
    .cnt_rd_start(cnt_rd_start), .cnt_rd_index(cnt_rd_index),
    .cnt_rd_done(cnt_rd_done), .cnt_rd_data(cnt_rd_data),
    .records_in_use(records_in_use), .table_entries(table_entries)
  );

  // Configuration chain: register file, report unit, frame generator, then out to the
  // parsers. Each node keeps the copy that its unit reads. The frame generator keeps the
  // port MACs itself in LUT RAM, written from the bus that leaves its node.
  qlb_cfg_node u_report_cfg (
    .clk(clk_core), .rst(rst_core), .bus_in(regs_bus), .bus_out(report_bus), .cfg(report_cfg)
  );

  qlb_cfg_node u_framegen_cfg (
    .clk(clk_core), .rst(rst_core), .bus_in(report_bus), .bus_out(cfg_bus), .cfg(framegen_cfg)
  );

  // report unit
  logic               ack_valid, ack_ready;
  logic [PORT_W-1:0]  ack_port;
  logic [47:0]        ack_mac;
  logic [31:0]        ack_ip;
  logic [15:0]        ack_udp;
  logic [127:0]       ack_payload;
  logic               drop_bad_valid, drop_gap_valid, drop_busy_valid, drop_neighbour_valid;
  logic               event_applied, event_refused, event_repeated;
  logic               event_ack, event_arp, event_na;

  // Copy port. Each parser keeps its report or neighbour request in a LUT RAM, and one
  // read address, driven to all six, reads it a 64-bit block a cycle. A report is blocks 0
  // to 9 and a request blocks 0, 1 and 8 to 11. The address and the block are registered
  // on the way out and back, so a block is at our input COPY_DELAY - 1 cycles after its
  // address, and the load's port, owner and index follow it down a pipeline of that length.
  // A load is granted in the last address cycle of the one before, and when both units
  // wait, the one that did not have the last load goes first.
  logic                 copy_report_next;
  logic [PORT_W-1:0]    copy_report_port;
  logic                 copy_report_allowed;
  logic                 copy_request_want;
  logic [PORT_W-1:0]    copy_request_port;
  logic                 copy_request_start;
  logic                 copy_active;
  logic                 copy_owner_report;
  logic                 copy_last_report;
  logic [PORT_W-1:0]    copy_port;
  logic                 copy_last;
  logic                 copy_free;

  assign copy_last           = copy_owner_report ? copy_addr == 4'd9 : copy_addr == 4'd11;
  assign copy_free           = !copy_active || copy_last;
  assign copy_report_allowed = copy_free && !(copy_request_want && copy_last_report);
  assign copy_request_start  = copy_free && copy_request_want && !copy_report_next;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      copy_active       <= 1'b0;
      copy_owner_report <= 1'b0;
      copy_last_report  <= 1'b0;
      copy_addr         <= 4'd0;
    end else if (copy_report_next || copy_request_start) begin
      copy_active       <= 1'b1;
      copy_owner_report <= copy_report_next;
      copy_last_report  <= copy_report_next;
      copy_port         <= copy_report_next ? copy_report_port : copy_request_port;
      copy_addr         <= 4'd0;
    end else if (copy_active) begin
      if (copy_last) copy_active <= 1'b0;
      copy_addr <= copy_addr == 4'd1 && !copy_owner_report ? 4'd8 : copy_addr + 4'd1;
    end
  end

  // block from the parser of the load
  logic                 block_valid;
  logic                 block_report;
  logic [3:0]           block_index;
  logic [NUM_PORTS-1:0] block_select;
  logic [63:0]          block;

  logic [COPY_DELAY-2:0]                    pipe_valid;
  logic [COPY_DELAY-2:0]                    pipe_report;
  logic [COPY_DELAY-2:0][3:0]               pipe_index;
  logic [COPY_DELAY-2:0][NUM_PORTS-1:0]     pipe_select;

  always_ff @(posedge clk_core) begin
    for (int d = 0; d < COPY_DELAY - 1; d++) begin
      if (d == 0) begin
        pipe_valid[0]  <= copy_active && !rst_core;
        pipe_report[0] <= copy_owner_report;
        pipe_index[0]  <= copy_addr;
        for (int p = 0; p < NUM_PORTS; p++) pipe_select[0][p] <= copy_port == PORT_W'(p);
      end else begin
        pipe_valid[d]  <= pipe_valid[d-1] && !rst_core;
        pipe_report[d] <= pipe_report[d-1];
        pipe_index[d]  <= pipe_index[d-1];
        pipe_select[d] <= pipe_select[d-1];
      end
    end
  end

  // The block passes the parser's register and ours on its way back, so the parser has
  // read it two cycles before it arrives. The parser of the load is answered then.
  logic copy_report_read, copy_request_read;

  assign copy_report_read  = pipe_valid[COPY_DELAY-4] && pipe_report[COPY_DELAY-4] &&
                             pipe_index[COPY_DELAY-4] == 4'd9;
  assign copy_request_read = pipe_valid[COPY_DELAY-4] && !pipe_report[COPY_DELAY-4] &&
                             pipe_index[COPY_DELAY-4] == 4'd11;

  assign block_valid  = pipe_valid[COPY_DELAY-2];
  assign block_report = pipe_report[COPY_DELAY-2];
  assign block_index  = pipe_index[COPY_DELAY-2];
  assign block_select = pipe_select[COPY_DELAY-2];

  always_comb begin
    block = '0;
    for (int p = 0; p < NUM_PORTS; p++) if (block_select[p]) block |= copy_block[p];
  end

  qlb_host_report u_report (
    .clk(clk_core), .rst(rst_core),
    .fp_key(report_cfg.fp_key),
    .report_in_valid(report_in_valid), .report_in_ready(report_in_ready),
    .report_in_slot(report_in_slot),
    .copy_allowed(copy_report_allowed), .copy_next(copy_report_next),
    .copy_next_port(copy_report_port), .copy_read_last(copy_report_read),
    .block_valid(block_valid && block_report), .block_index(block_index), .block(block),
    .obs_valid(obs_report_in_valid), .obs_port(obs_report_in_port), .obs_busy(obs_report_in_busy),
    .report_op_valid(report_op_valid), .report_op_ready(report_op_ready), .report_op(report_op),
    .report_result_valid(report_result_valid), .report_result_ready(report_result_ready),
    .report_result(report_result),
    .free_valid(free_valid), .free_ptr(free_ptr), .free_take(free_take),
    .srv_wr_valid(srv_wr_valid), .srv_wr_index(srv_wr.index), .srv_wr_port(srv_wr.port),
    .commit_valid(rpt_commit_valid), .commit_ready(rpt_commit_ready),
    .commit_slot(rpt_commit_slot), .commit_key_write(rpt_commit_key_write),
    .commit_key(rpt_commit_key), .commit_seq(rpt_commit_seq),
    .seq_rd_start(seq_rd_start), .seq_rd_slot(seq_rd_slot),
    .seq_rd_done(seq_rd_done), .seq_rd_data(seq_rd_data),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_port(ack_port), .ack_mac(ack_mac),
    .ack_ip(ack_ip), .ack_udp(ack_udp), .ack_payload(ack_payload),
    .drop_bad_valid(drop_bad_valid), .drop_gap_valid(drop_gap_valid),
    .drop_busy_valid(drop_busy_valid),
    .event_applied(event_applied), .event_refused(event_refused), .event_repeated(event_repeated)
  );

  // frame generator
  qlb_host_framegen u_framegen (
    .clk(clk_core), .rst(rst_core),
    .report_port(framegen_cfg.report_port), .card_ipv4(framegen_cfg.card_ipv4),
    .cfg_bus(cfg_bus),
    .nb_wr_valid(nb_wr_valid), .nb_wr_index(nb_wr_index), .nb_wr_addr(nb_wr_addr),
    .nb_wr_mac(nb_wr_mac), .nb_wr_entry_valid(nb_wr_entry_valid), .nb_wr_ports(nb_wr_ports),
    .neighbour_req_valid(neighbour_req_valid), .neighbour_req_ready(neighbour_req_ready),
    .neighbour_req_v6(neighbour_req_v6), .neighbour_req_late(neighbour_req_late),
    .copy_want(copy_request_want), .copy_port(copy_request_port), .copy_start(copy_request_start),
    .copy_read_last(copy_request_read),
    .block_valid(block_valid && !block_report), .block_index(block_index), .block(block),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_port(ack_port), .ack_mac(ack_mac),
    .ack_ip(ack_ip), .ack_udp(ack_udp), .ack_payload(ack_payload),
    .cw_valid(cw_valid), .cw_ready(cw_ready), .cw(cw), .cw_cell(cw_cell),
    .gen_valid(gen_valid), .gen_ready(gen_ready), .gen(gen),
    .drop_valid(drop_neighbour_valid),
    .event_ack(event_ack), .event_arp(event_arp), .event_na(event_na)
  );

  // counters
  logic [3:0]  host_drops;
  logic [13:0] host_events;

  always_comb begin
    host_drops      = {drop_neighbour_valid, drop_busy_valid, drop_gap_valid, drop_bad_valid};
    host_events     = '0;
    host_events[6]  = event_applied;
    host_events[7]  = event_refused;
    host_events[8]  = event_repeated;
    host_events[9]  = event_ack;
    host_events[10] = event_arp;
    host_events[11] = event_na;
  end

  qlb_host_counters #(.DROP_INPUTS(DROP_INPUTS)) u_counters (
    .clk(clk_core), .rst(rst_core),
    .parse_event_valid(parse_event_valid), .parse_event(parse_event),
    .tx_event_valid(tx_event_valid), .tx_event(tx_event),
    .clock_loss(clock_loss), .rx_overflow(rx_overflow),
    .drop_valid(drop_valid), .drop_reason(drop_reason), .host_drops(host_drops),
    .event_a(event_pulse[13:0]), .event_b(host_events),
    .rd_start(cnt_rd_start), .rd_index(cnt_rd_index),
    .rd_done(cnt_rd_done), .rd_data(cnt_rd_data)
  );

  // EVENT_COUNT 14 and 15 are the gauges, read directly, and each node copy is trimmed to
  // the fields its unit reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{event_pulse[15:14], srv_wr.sid, srv_wr.state, srv_wr.mac, report_cfg, framegen_cfg};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
