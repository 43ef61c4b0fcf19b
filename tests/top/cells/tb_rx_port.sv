// The RX port and its netlist, fed RGMII frames with errors, back-pressure
// and a clock stop, every core-side output compared each core cycle
`timescale 1ps / 1ps
module tb_rx_port #(
  parameter int FRAMES = 120
);
  logic        rgmii_rxc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl;
  logic        clk, rst, rx_hold, out_ready;
  logic [35:0] out_data_rtl, out_data_netlist;
  logic [6:0]  status_rtl, status_netlist;

  cells_rx_port rtl (
    .*, .out_data(out_data_rtl), .out_valid(status_rtl[0]), .flush(status_rtl[1]),
    .rx_present(status_rtl[2]), .rx_in_reset(status_rtl[3]), .clock_loss(status_rtl[4]),
    .overflow(status_rtl[5])
  );
  cells_rx_port_netlist netlist (
    .*, .out_data(out_data_netlist), .out_valid(status_netlist[0]), .flush(status_netlist[1]),
    .rx_present(status_netlist[2]), .rx_in_reset(status_netlist[3]), .clock_loss(status_netlist[4]),
    .overflow(status_netlist[5])
  );

  assign status_rtl[6] = 1'b0;
  assign status_netlist[6] = 1'b0;

  // core clock
  initial clk = 1'b0;
  always #6400 clk = ~clk;

  // RGMII-ID: data changes a quarter period before each RX clock edge
  logic [3:0] next_rise, next_fall;
  logic       next_dv, next_er, clock_on;
  event       edge_done;

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rxd = '0;
    rgmii_rx_ctl = 1'b0;
    next_rise = '0;
    next_fall = '0;
    next_dv = 1'b0;
    next_er = 1'b0;
    clock_on = 1'b1;
  end

  always begin
    if (clock_on) begin
      rgmii_rxd = next_rise;
      rgmii_rx_ctl = next_dv;
      #2001 rgmii_rxc = 1'b1;
      #2001;
      rgmii_rxd = next_fall;
      rgmii_rx_ctl = next_dv ^ next_er;
      #2001 rgmii_rxc = 1'b0;
      ->edge_done;
      #2001;
    end else begin
      #1000;
    end
  end

  task automatic send_byte(input logic [7:0] value, input logic dv, input logic er);
    next_rise = value[3:0];
    next_fall = value[7:4];
    next_dv = dv;
    next_er = er;
    @(edge_done);
  endtask

  // frames
  int sent;

  task automatic send_frame(input int length, input int error_at);
    for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1, 1'b0);
    send_byte(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < length; i++) send_byte(8'($urandom), 1'b1, i == error_at);
    for (int i = 0; i < 12; i++) send_byte(8'h00, 1'b0, 1'b0);
    sent++;
  endtask

  initial begin
    rst = 1'b1;
    rx_hold = 1'b0;
    sent = 0;
    #300000 rst = 1'b0;
    #20000000;
    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame($urandom_range(1522, 64), $urandom_range(19) == 0 ? $urandom_range(40) : -1);
      // one clock stop in mid-run, then the monitor's window before the next frame
      if (frame == FRAMES / 2) begin
        clock_on = 1'b0;
        #3000000 clock_on = 1'b1;
        #20000000;
      end
    end
    #2000000;
    finish();
  end

  // back-pressure, with one stretch long enough to overflow the FIFO
  initial out_ready = 1'b0;
  always @(negedge clk) begin
    if (sent >= 20 && sent < 24) out_ready <= 1'b0;
    else out_ready <= $urandom_range(3) != 0;
  end

  // comparison half a core cycle after each edge
  int checks, failures, words, starts;
  initial begin
    checks = 0;
    failures = 0;
    words = 0;
    starts = 0;
  end

  always @(posedge clk) begin
    #3200;
    checks++;
    if (status_rtl !== status_netlist || status_rtl[0] && out_data_rtl !== out_data_netlist) begin
      failures++;
      if (failures <= 5)
        $display("mismatch at %0t ps: RTL status %b data %h, netlist status %b data %h", $time,
                 status_rtl, out_data_rtl, status_netlist, out_data_netlist);
    end
    if (status_rtl[0] && out_ready) begin
      words++;
      starts += int'(out_data_rtl[35:32] == 4'b0001);
    end
  end

  task automatic finish();
    if (failures == 0 && starts > FRAMES / 2)
      $display("PASS %0d cycles compared, %0d frames sent, %0d words and %0d frame starts read", checks, sent,
               words, starts);
    else
      $display("FAIL %0d of %0d cycles differ, %0d frames sent, %0d words and %0d frame starts read", failures,
               checks, sent, words, starts);
    $finish;
  endtask
endmodule
