// Record manager unit: ordering core on clk_core, SRAM controller on clk_125
module qlb_record
  import qlb_pkg::*;
#(
  parameter int CAPTURE_DELAY = 3
) (
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  clk_125,
  input  logic                  rst_125,

  output logic [SRAM_ADDR_W-1:0] sram_a,
  inout  wire  [SRAM_WORD_W-1:0] sram_dq,
  output logic                  sram_clk,
  output logic                  sram_ce_n,
  output logic                  sram_we_n,
  output logic                  sram_oe_n,

  input  cfg_t                  cfg,
  output logic [EPOCH_W-1:0]    epoch,
  output logic                  scan_pass,
  output logic                  ready,

  input  logic                  routed_valid,
  output logic                  routed_ready,
  input  routed_t               routed,

  input  logic [NUM_PORTS-1:0]  frame_end_valid,
  input  frame_end_t            frame_end [NUM_PORTS],

  output logic                  decision_valid,
  input  logic                  decision_ready,
  output decision_t             decision,

  output logic                  followup_valid,
  input  logic                  followup_ready,
  output followup_t             followup,
  output logic                  followup_return,

  output logic                  report_result_valid,
  input  logic                  report_result_ready,
  output report_result_t        report_result,

  output logic                  free_valid,
  output logic [PTR_W-1:0]      free_ptr,
  input  logic                  free_take,

  output logic                  scan_valid,
  input  logic                  scan_ready,
  output loc_t                  scan_loc,

  output logic [15:0]           event_pulse,
  output logic [15:0]           records_in_use,
  output logic                  drop_valid,
  output drop_e                 drop_reason,
  output logic                  idle,
  output logic                  dbg_capture,
  output logic [NUM_PORTS-1:0]  dbg_fe_take,
  output logic [NUM_PORTS-1:0]  dbg_slot_push
);
  logic      core_rst;
  logic      sram_rst;
  logic      core_from_125;
  logic      sram_from_core;

  // The two halves reset together because reads in flight cannot be replayed
  qlb_reset_sync u_core_rst (.clk(clk_core), .rst_in(rst_125), .rst_out(core_from_125));
  qlb_reset_sync u_sram_rst (.clk(clk_125), .rst_in(rst_core), .rst_out(sram_from_core));
  assign core_rst = rst_core | core_from_125;
  assign sram_rst = rst_125 | sram_from_core;

  localparam int CMD_W  = $bits(sram_cmd_t);
  localparam int RESP_W = 8 * SRAM_WORD_W;

  logic              core_cmd_valid, core_cmd_ready;
  sram_cmd_t         core_cmd;
  logic              core_resp_valid, core_resp_ready;
  logic [RESP_W-1:0] core_resp;

  logic              ctrl_cmd_valid, ctrl_cmd_ready;
  logic [CMD_W-1:0]  ctrl_cmd;
  logic              ctrl_resp_valid;
  logic [RESP_W-1:0] ctrl_resp;

  /* verilator lint_off UNUSEDSIGNAL */
  logic              cmd_afull, resp_afull, resp_w_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  qlb_record_core u_core (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .cmd_valid           (core_cmd_valid),
    .cmd_ready           (core_cmd_ready),
    .cmd                 (core_cmd),
    .resp_valid          (core_resp_valid),
    .resp_ready          (core_resp_ready),
    .resp_data           (core_resp),
    .cfg                 (cfg),
    .epoch               (epoch),
    .scan_pass           (scan_pass),
    .ready               (ready),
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
    .followup_return     (followup_return),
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
    .drop_valid          (drop_valid),
    .drop_reason         (drop_reason),
    .idle                (idle),
    .dbg_capture         (dbg_capture),
    .dbg_fe_take         (dbg_fe_take),
    .dbg_slot_push       (dbg_slot_push)
  );

  // commands to clk_125
  qlb_async_fifo #(.W(CMD_W), .AW(4), .BLOCK(1)) u_cmd_fifo (
    .wclk    (clk_core),
    .wrst    (core_rst),
    .w_valid (core_cmd_valid),
    .w_ready (core_cmd_ready),
    .w_data  (core_cmd),
    .w_afull (cmd_afull),
    .rclk    (clk_125),
    .rrst    (sram_rst),
    .r_valid (ctrl_cmd_valid),
    .r_ready (ctrl_cmd_ready),
    .r_data  (ctrl_cmd)
  );

  // Read data back to clk_core. The core never has more reads outstanding
  // than this FIFO holds, so the controller pushes without looking at w_ready.
  qlb_async_fifo #(.W(RESP_W), .AW(4), .BLOCK(1)) u_resp_fifo (
    .wclk    (clk_125),
    .wrst    (sram_rst),
    .w_valid (ctrl_resp_valid),
    .w_ready (resp_w_ready),
    .w_data  (ctrl_resp),
    .w_afull (resp_afull),
    .rclk    (clk_core),
    .rrst    (core_rst),
    .r_valid (core_resp_valid),
    .r_ready (core_resp_ready),
    .r_data  (core_resp)
  );

  qlb_sram_ctrl #(.CAPTURE_DELAY(CAPTURE_DELAY)) u_ctrl (
    .clk        (clk_125),
    .rst        (sram_rst),
    .cmd_valid  (ctrl_cmd_valid),
    .cmd_ready  (ctrl_cmd_ready),
    .cmd        (sram_cmd_t'(ctrl_cmd)),
    .resp_valid (ctrl_resp_valid),
    .resp_data  (ctrl_resp),
    .sram_a     (sram_a),
    .sram_dq    (sram_dq),
    .sram_ce_n  (sram_ce_n),
    .sram_we_n  (sram_we_n),
    .sram_oe_n  (sram_oe_n)
  );

  // SRAM clock, clk_125 inverted
  qlb_ddr_out u_sram_clk (.clk(clk_125), .d_rise(1'b0), .d_fall(1'b1), .pin(sram_clk));

`ifndef SYNTHESIS
  // synthesis translate_off
  // The core holds the words of one read at the FIFO head after returning its
  // credit, so 14 credits and the head entry must fit in the 16 entries even
  // as the write side sees them through the pointer synchronizer.
  always_ff @(posedge clk_125)
    if (!sram_rst && ctrl_resp_valid && !resp_w_ready)
      $error("%m: read response pushed into a full response FIFO");
  // synthesis translate_on
`endif
endmodule
