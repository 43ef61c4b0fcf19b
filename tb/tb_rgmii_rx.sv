// RGMII-ID receive driver of one PHY, with a drifting clock
`timescale 1ps / 1ps
module tb_rgmii_rx #(
  parameter int PORT = 0
) (
  input  logic       running,     // the card's RX domain is out of reset
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  output logic       busy
);
  import "DPI-C" function int  tb_rx_next(input int port, output int flags, output int gap);
  import "DPI-C" function byte tb_rx_byte(input int port, input int index);
  import "DPI-C" function int  tb_rx_error_at(input int port);
  import "DPI-C" function void tb_rx_started(input int port, input longint time_ps, input int in_reset);
  import "DPI-C" function void tb_rx_ended(input int port);
  import "DPI-C" function int  tb_rx_ppm(input int port, input longint time_ps);

  localparam int FLAG_PHY_ERROR  = 1;
  localparam int FLAG_CLOCK_LOSS = 2;
  localparam int FLAG_STOP       = 4;
  localparam int FLAG_START      = 8;
  localparam int FLAG_PAUSE      = 16;

  // Nibbles for the next rising and falling edge. The PHY delays its clock by
  // a quarter period (RGMII-ID), so data changes a quarter period before each
  // clock edge.
  logic [3:0] next_rise, next_fall;
  logic       next_dv, next_er;
  logic       clock_on;
  logic       glitching;
  real        quarter;
  int         ppm;

  initial begin
    rxc       = 1'b0;
    rxd       = 4'h0;
    rx_ctl    = 1'b0;
    next_rise = 4'h0;
    next_fall = 4'h0;
    next_dv   = 1'b0;
    next_er   = 1'b0;
    clock_on  = 1'b1;
    glitching = 1'b0;
    busy      = 1'b0;
    ppm       = 0;
    quarter   = 2000.0;
  end

  // clock and data lanes
  event edge_done;

  always begin
    if (clock_on) begin
      ppm     = tb_rx_ppm(PORT, $time);
      quarter = 2000.0 * (1.0 + ppm * 1.0e-6);
      rxd     = next_rise;
      rx_ctl  = next_dv;
      #(quarter);
      rxc = 1'b1;
      #(quarter);
      rxd    = next_fall;
      rx_ctl = next_dv ^ next_er;
      #(quarter);
      rxc = 1'b0;
      ->edge_done;
      #(quarter);
    end else if (!glitching) begin
      rxc    = 1'b0;
      rxd    = 4'h0;
      rx_ctl = 1'b0;
      #1000;
    end else begin
      #1000;
    end
  end

  // one byte a clock period
  task automatic send_byte(input logic [7:0] value, input logic dv, input logic er);
    next_rise = value[3:0];
    next_fall = value[7:4];
    next_dv   = dv;
    next_er   = er;
    @(edge_done);
  endtask

  // Restart after a stop, with a few short pulses first, as a PHY whose PLL
  // relocks can give
  task automatic restart();
    glitching = 1'b1;
    for (int i = 0; i < 5; i++) begin
      #(3000 + 1700 * i);
      rxc = 1'b1;
      #(600 + 300 * i);
      rxc = 1'b0;
    end
    #5000;
    glitching = 1'b0;
    clock_on  = 1'b1;
  endtask

  int length, flags, gap, error_at;

  always begin
    length = tb_rx_next(PORT, flags, gap);
    if ((flags & FLAG_PAUSE) != 0) begin
      #(gap * 8000);
    end else if ((flags & FLAG_START) != 0) begin
      if (!clock_on) restart();
    end else if ((flags & FLAG_STOP) != 0) begin
      if (clock_on) begin
        @(edge_done);
        clock_on = 1'b0;
      end
    end else if (length > 0) begin
      busy = 1'b1;
      if (!clock_on) restart();
      while (!running) @(edge_done);

      // preamble and SFD
      for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1, 1'b0);
      send_byte(8'hD5, 1'b1, 1'b0);

      // A reset that lands during the preamble leaves the MAC waiting for the next SFD
      tb_rx_started(PORT, $time, int'(!running));

      error_at = -1;
      if ((flags & FLAG_PHY_ERROR) != 0) error_at = tb_rx_error_at(PORT) >= 0 ? tb_rx_error_at(PORT) : length / 2;
      for (int i = 0; i < length; i++) send_byte(tb_rx_byte(PORT, i), 1'b1, i == error_at);
      tb_rx_ended(PORT);

      if ((flags & FLAG_CLOCK_LOSS) != 0) begin
        clock_on  = 1'b0;
        next_dv   = 1'b0;
        next_er   = 1'b0;
        next_rise = 4'h0;
        next_fall = 4'h0;
      end else begin
        for (int i = 0; i < 12 + gap; i++) send_byte(8'h00, 1'b0, 1'b0);
      end
      busy = 1'b0;
    end else begin
      busy = 1'b0;
      if (clock_on) @(edge_done);
      else #8000;
    end
  end
endmodule
