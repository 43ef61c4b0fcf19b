// Packing check: the SRAM controller with its pins and a command counter
module sram_pack_top
  import qlb_pkg::*;
(
  input  logic                   clk_125,
  output logic                   check,
  output logic [SRAM_ADDR_W-1:0] sram_a,
  inout  wire  [SRAM_WORD_W-1:0] sram_dq,
  output logic                   sram_clk,
  output logic                   sram_ce_n,
  output logic                   sram_we_n,
  output logic                   sram_oe_n
);
  logic [7:0]  reset_count = '0;
  logic        rst;
  logic [31:0] count;
  logic [8*SRAM_WORD_W-1:0] pattern;
  logic        cmd_ready;
  logic        resp_valid;
  logic [8*SRAM_WORD_W-1:0] resp_data;
  sram_cmd_t   cmd;

  assign rst = !reset_count[7];

  always_ff @(posedge clk_125) begin
    if (rst) reset_count <= reset_count + 1'b1;
  end

  // every data bit a different function, so no two pin registers merge
  always_ff @(posedge clk_125) begin
    if (rst) begin
      count   <= '0;
      pattern <= {9{32'h1234_5679}};
    end else if (cmd_ready) begin
      count   <= count + 1'b1;
      pattern <= {pattern[8*SRAM_WORD_W-2:0], pattern[8*SRAM_WORD_W-1] ^ pattern[200] ^ pattern[17]};
    end
  end

  assign cmd.write  = count[3];
  assign cmd.index  = count[18:4];
  assign cmd.mask   = count[3] ? 8'h38 : 8'h3F;
  assign cmd.single = 1'b0;
  assign cmd.data   = pattern;

  always_ff @(posedge clk_125) begin
    if (resp_valid) check <= ^resp_data;
  end

  qlb_sram_ctrl u_ctrl (
    .clk        (clk_125),
    .rst        (rst),
    .cmd_valid  (1'b1),
    .cmd_ready  (cmd_ready),
    .cmd        (cmd),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .sram_a     (sram_a),
    .sram_dq    (sram_dq),
    .sram_ce_n  (sram_ce_n),
    .sram_we_n  (sram_we_n),
    .sram_oe_n  (sram_oe_n)
  );

  qlb_ddr_out u_sram_clk (.clk(clk_125), .d_rise(1'b0), .d_fall(1'b1), .pin(sram_clk));
endmodule
