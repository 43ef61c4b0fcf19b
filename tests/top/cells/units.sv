// Small units synthesized alone and simulated against their RTL
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

// One write and one registered read port, with byte enables of W / BYTES bits
module cells_ram #(
  parameter int W     = 36,
  parameter int AW    = 9,
  parameter int BYTES = 1
) (
  input  logic             clk_w,
  input  logic             we,
  input  logic [BYTES-1:0] be,
  input  logic [AW-1:0]    waddr,
  input  logic [W-1:0]     wdata,
  input  logic             clk_r,
  input  logic             re,
  input  logic [AW-1:0]    raddr,
  output logic [W-1:0]     rdata
);
  localparam int BYTE_W = W / BYTES;

  logic [W-1:0] mem [1 << AW];

  always_ff @(posedge clk_w) begin
    for (int i = 0; i < BYTES; i++)
      if (we && be[i]) mem[waddr][BYTE_W * i +: BYTE_W] <= wdata[BYTE_W * i +: BYTE_W];
  end

  always_ff @(posedge clk_r) begin
    if (re) rdata <= mem[raddr];
  end
endmodule

// RAM units share the ports of tb_ram, 12 address and 144 data bits, and use
// the low bits of each
module cells_ram_512x36 (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [35:0] data;

  cells_ram #(.W(36), .AW(9), .BYTES(1)) u_ram (
    .clk_w, .we, .be(1'b1), .waddr(waddr[8:0]), .wdata(wdata[35:0]),
    .clk_r(clk_r), .re, .raddr(raddr[8:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

module cells_ram_1024x18 (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [17:0] data;

  cells_ram #(.W(18), .AW(10), .BYTES(1)) u_ram (
    .clk_w, .we, .be(1'b1), .waddr(waddr[9:0]), .wdata(wdata[17:0]),
    .clk_r(clk_r), .re, .raddr(raddr[9:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

module cells_ram_2048x9 (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [8:0] data;

  cells_ram #(.W(9), .AW(11), .BYTES(1)) u_ram (
    .clk_w, .we, .be(1'b1), .waddr(waddr[10:0]), .wdata(wdata[8:0]),
    .clk_r(clk_r), .re, .raddr(raddr[10:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

module cells_ram_4096x4 (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [3:0] data;

  cells_ram #(.W(4), .AW(12), .BYTES(1)) u_ram (
    .clk_w, .we, .be(1'b1), .waddr(waddr[11:0]), .wdata(wdata[3:0]),
    .clk_r(clk_r), .re, .raddr(raddr[11:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

module cells_ram_512x36_be (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [35:0] data;

  cells_ram #(.W(36), .AW(9), .BYTES(4)) u_ram (
    .clk_w, .we, .be(be[3:0]), .waddr(waddr[8:0]), .wdata(wdata[35:0]),
    .clk_r(clk_r), .re, .raddr(raddr[8:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

module cells_ram_1024x18_be (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [17:0] data;

  cells_ram #(.W(18), .AW(10), .BYTES(2)) u_ram (
    .clk_w, .we, .be(be[1:0]), .waddr(waddr[9:0]), .wdata(wdata[17:0]),
    .clk_r(clk_r), .re, .raddr(raddr[9:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

// Both ports on one clock, so synthesis must keep the old data on a collision
module cells_ram_512x36_one (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [35:0] data;

  cells_ram #(.W(36), .AW(9), .BYTES(1)) u_ram (
    .clk_w, .we, .be(1'b1), .waddr(waddr[8:0]), .wdata(wdata[35:0]),
    .clk_r(clk_w), .re, .raddr(raddr[8:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

module cells_ram_1024x18_one (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [17:0] data;

  cells_ram #(.W(18), .AW(10), .BYTES(1)) u_ram (
    .clk_w, .we, .be(1'b1), .waddr(waddr[9:0]), .wdata(wdata[17:0]),
    .clk_r(clk_w), .re, .raddr(raddr[9:0]), .rdata(data)
  );

  assign rdata = 144'(data);
endmodule

// The read register cleared by a synchronous reset, as the register file's
// bucket table does while it sweeps. be[3] serves as that reset.
module cells_ram_4096x8_reset (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  logic [7:0] mem [4096];
  logic [7:0] data;

  always_ff @(posedge clk_w) begin
    if (we) mem[waddr] <= wdata[7:0];
  end

  always_ff @(posedge clk_w) begin
    data <= be[3] ? 8'h0 : mem[raddr];
  end

  assign rdata = 144'(data);
endmodule

// A bank of the CID table, whose collisions tb_ram leaves unchecked; the byte
// enables and their complement give each half way an enable of its own
module cells_table_bank (
  input  logic clk_w, we, input logic [3:0] be, input logic [11:0] waddr, input logic [143:0] wdata,
  input  logic clk_r, re, input logic [11:0] raddr, output logic [143:0] rdata
);
  qlb_table_bank u_bank (
    .clk(clk_w), .rd_addr(raddr[9:0]), .rd_data(rdata),
    .wr_en(we ? {be, ~be} : 8'd0), .wr_addr(waddr[9:0]), .wr_data(wdata)
  );
endmodule

module cells_fifo (
  input  logic wclk, wrst, w_valid, input logic [35:0] w_data, output logic w_ready, w_afull,
  input  logic rclk, rrst, r_ready, output logic r_valid, output logic [35:0] r_data
);
  qlb_async_fifo #(.W(36), .AW(9), .AFULL(4)) u_fifo (.*);
endmodule

module cells_rx_port (
  input  logic rgmii_rxc, input logic [3:0] rgmii_rxd, input logic rgmii_rx_ctl,
  input  logic clk, rst, rx_hold, out_ready,
  output logic out_valid, output logic [35:0] out_data, output logic flush,
  output logic rx_present, rx_in_reset, clock_loss, overflow
);
  qlb_rx_port u_port (.*);
endmodule

// The parser of a server port
module cells_parser
  import qlb_pkg::*;
(
  input  logic clk, rst, input cfg_t cfg,
  input  logic in_valid, input logic [35:0] in_data, input logic in_flush, output logic in_ready,
  input  logic cw_ready, input logic [CELL_W-1:0] cw_cell, output logic cw_valid, output cell_write_t cw,
  input  logic desc_ready, output logic desc_valid, output desc_t desc,
  output logic frame_end_valid, output frame_end_t frame_end,
  input  logic report_in_ready, output logic report_in_valid, output logic [7:0] report_in_slot,
  input  logic neighbour_req_ready, output logic neighbour_req_valid, output logic neighbour_req_v6,
  output logic neighbour_req_late,
  input  logic [3:0] copy_addr, output logic [63:0] copy_block,
  output logic parse_event_valid, output parse_event_t parse_event
);
  qlb_parser #(.PORT(2)) u_parser (.*);
endmodule

module cells_tx_port
  import qlb_pkg::*;
(
  input  logic clk, rst, in_valid, input logic [35:0] in_data, output logic in_afull, in_ready,
  input  logic clk_125, clk_125_90, rst_125,
  output logic rgmii_txc, output logic [3:0] rgmii_txd, output logic rgmii_tx_ctl,
  output logic tx_event_valid, output tx_event_t tx_event
);
  qlb_tx_port u_port (.*);
endmodule
