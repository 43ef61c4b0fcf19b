// The clk_125 side of the record unit without the core, for timing out of context
module sram_ooc_top
  import qlb_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core,
  input  logic                     clk_125,
  input  logic                     rst_125,

  input  logic                     core_cmd_valid,
  output logic                     core_cmd_ready,
  input  sram_cmd_t                core_cmd,
  output logic                     cmd_afull,
  output logic                     core_resp_valid,
  input  logic                     core_resp_ready,
  output logic [8*SRAM_WORD_W-1:0] core_resp,

  output logic [SRAM_ADDR_W-1:0]   sram_a,
  inout  wire  [SRAM_WORD_W-1:0]   sram_dq,
  output logic                     sram_ce_n,
  output logic                     sram_we_n,
  output logic                     sram_oe_n
);
  localparam int CMD_W  = $bits(sram_cmd_t);
  localparam int RESP_W = 8 * SRAM_WORD_W;

  logic              core_rst, sram_rst, core_from_125, sram_from_core;
  logic              ctrl_cmd_valid, ctrl_cmd_ready;
  logic [CMD_W-1:0]  ctrl_cmd;
  logic              ctrl_resp_valid;
  logic [RESP_W-1:0] ctrl_resp;
  logic              resp_afull, resp_w_ready;

  qlb_reset_sync u_core_rst (.clk(clk_core), .rst_in(rst_125), .rst_out(core_from_125));
  qlb_reset_sync u_sram_rst (.clk(clk_125), .rst_in(rst_core), .rst_out(sram_from_core));
  assign core_rst = rst_core | core_from_125;
  assign sram_rst = rst_125 | sram_from_core;

  qlb_async_fifo #(.W(CMD_W), .AW(4), .BLOCK(1)) u_cmd_fifo (
    .wclk(clk_core), .wrst(core_rst), .w_valid(core_cmd_valid), .w_ready(core_cmd_ready),
    .w_data(core_cmd), .w_afull(cmd_afull),
    .rclk(clk_125), .rrst(sram_rst), .r_valid(ctrl_cmd_valid), .r_ready(ctrl_cmd_ready), .r_data(ctrl_cmd)
  );

  qlb_async_fifo #(.W(RESP_W), .AW(4), .BLOCK(1)) u_resp_fifo (
    .wclk(clk_125), .wrst(sram_rst), .w_valid(ctrl_resp_valid), .w_ready(resp_w_ready),
    .w_data(ctrl_resp), .w_afull(resp_afull),
    .rclk(clk_core), .rrst(core_rst), .r_valid(core_resp_valid), .r_ready(core_resp_ready), .r_data(core_resp)
  );

  qlb_sram_ctrl u_ctrl (
    .clk(clk_125), .rst(sram_rst), .cmd_valid(ctrl_cmd_valid), .cmd_ready(ctrl_cmd_ready),
    .cmd(sram_cmd_t'(ctrl_cmd)), .resp_valid(ctrl_resp_valid), .resp_data(ctrl_resp),
    .sram_a(sram_a), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n)
  );
endmodule
