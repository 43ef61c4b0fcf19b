// RGMII receive port: RX MAC, RX FIFO and RX clock monitor.
// The MAC runs on the PHY's receive clock, drops the preamble and packs the
// frame from its SFD into FIFO words, FCS included. A frame cut by RX_ER or a
// full FIFO writes nothing more and ends with one FW_ABORT word when RX_DV
// falls, carrying the frame's whole length. The core side watches that
// clock through a divided toggle and holds the whole RX domain, both FIFO sides
// with it, in reset while the clock is missing, held by the host or the core
// is in reset. Reset is released once the clock has run steadily for a full
// window of 1,024 core cycles, and the MAC then waits for the next SFD.
module qlb_rx_port (
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        clk,
  input  logic        rst,
  input  logic        rx_hold,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic        flush,

  output logic        rx_present,
  output logic        rx_in_reset,
  output logic        clock_loss,
  output logic        overflow
);
  import qlb_pkg::*;

  localparam int LOSS_GAP    = 8;      // core cycles without a toggle edge
  localparam int WINDOW      = 1024;
  localparam int EDGES_MIN   = 384;    // 409.6 edges expected in a window
  localparam int EDGES_MAX   = 435;

  // RXC reaches the IDDRX1F through the PCLKT buffer and the global network,
  // later than the data, so every data and control pin is delayed by 50 taps
  // (about 1.25 ns) to meet hold against RGMII-ID timing.
  localparam int DELAY_TAPS  = 50;

  logic rst_rx;
  logic running;

  // pins

  logic [3:0] data_rise;
  logic [3:0] data_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    qlb_ddr_in #(.DELAY_TAPS(DELAY_TAPS)) u_rxd (
      .clk(rgmii_rxc), .pin(rgmii_rxd[i]), .q_rise(data_rise[i]), .q_fall(data_fall[i])
    );
  end
  qlb_ddr_in #(.DELAY_TAPS(DELAY_TAPS)) u_rx_ctl (
    .clk(rgmii_rxc), .pin(rgmii_rx_ctl), .q_rise(ctl_rise), .q_fall(ctl_fall)
  );

  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  assign rx_byte = {data_fall, data_rise};
  assign rx_dv   = ctl_rise;
  assign rx_er   = ctl_rise ^ ctl_fall;

  // RX reset, asserted from the core side and released on the RX clock

  qlb_reset_sync u_rst_rx (.clk(rgmii_rxc), .rst_in(!running), .rst_out(rst_rx));

  // The monitor divider has no reset, because the core side must see it run
  // while the RX domain is held in reset. Its power-up value is irrelevant.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] rx_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rgmii_rxc) rx_divider <= rx_divider + 1'b1;

  // receive state

  typedef enum logic [1:0] {RX_WAIT_IDLE, RX_IDLE, RX_PREAMBLE, RX_FRAME} rx_state_e;

  rx_state_e   rx_state;
  logic [31:0] word;
  logic [2:0]  word_bytes;
  logic        word_first;
  logic        word_full;    // word_bytes == 4
  logic        word_empty;   // word_bytes == 0
  logic        dropping;
  drop_e       drop_reason;
  logic [16:0] frame_bytes;  // bit 16 sticks once 65,536 bytes have passed
  logic [15:0] frame_length;

  logic        w_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        w_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        w_afull;
  logic        afull_q;
  logic [35:0] w_data;
  logic        write_next;
  logic [35:0] data_next;
  logic        rx_overflow;

  assign frame_length = frame_bytes[16] ? 16'hFFFF : frame_bytes[15:0];

  // Writes leave through a register and the almost-full flag is registered
  // too, which keeps the FIFO's pointer compare off the data path. With both
  // delays at most one other write is in flight, so data goes in only while
  // four entries were free and the abort of a frame that has written a word
  // always finds one. A frame with no word written yet writes its abort only
  // while the flag is low, otherwise it counts as an overflow and is lost
  // whole. An abort word carries the frame's length in data[31:16] and its
  // drop reason in data[4:0] for the parser.
  always_comb begin
    write_next  = 1'b0;
    data_next   = {FW_ABORT, frame_length, 11'd0, drop_reason};
    rx_overflow = 1'b0;

    if (rx_state == RX_FRAME) begin
      if (dropping) begin
        if (!rx_dv) begin
          write_next  = !word_first || !afull_q;
          rx_overflow = word_first && afull_q;
        end
      end else if (rx_dv && !rx_er && word_full || !rx_dv && !word_empty) begin
        if (!afull_q) begin
          write_next = 1'b1;
          if (!rx_dv)          data_next = {2'b01, 2'(word_bytes - 3'd1), word};
          else if (word_first) data_next = {FW_SOF, word};
          else                 data_next = {FW_MID, word};
        end else begin
          rx_overflow = 1'b1;
          write_next  = !word_first && !rx_dv;
          data_next   = {FW_ABORT, frame_length, 11'd0, DR_RX_OVERFLOW};
        end
      end
    end
  end

  always_ff @(posedge rgmii_rxc) begin
    if (rst_rx) begin
      w_valid <= 1'b0;
      afull_q <= 1'b1;
    end else begin
      w_valid <= write_next;
      afull_q <= w_afull;
    end
    w_data <= data_next;
  end

  always_ff @(posedge rgmii_rxc) begin
    if (rst_rx) begin
      rx_state    <= RX_WAIT_IDLE;
      word_bytes  <= '0;
      word_first  <= 1'b1;
      word_full   <= 1'b0;
      word_empty  <= 1'b1;
      dropping    <= 1'b0;
      frame_bytes <= '0;
    end else begin
      case (rx_state)
        RX_WAIT_IDLE: if (!rx_dv) rx_state <= RX_IDLE;

        RX_IDLE, RX_PREAMBLE: begin
          word_bytes  <= '0;
          word_first  <= 1'b1;
          word_full   <= 1'b0;
          word_empty  <= 1'b1;
          dropping    <= 1'b0;
          frame_bytes <= '0;
          if (!rx_dv)                   rx_state <= RX_IDLE;
          else if (rx_er)               rx_state <= RX_WAIT_IDLE;
          else if (rx_byte == 8'hD5)    rx_state <= RX_FRAME;
          else if (rx_byte == 8'h55)    rx_state <= RX_PREAMBLE;
          else                          rx_state <= RX_WAIT_IDLE;
        end

        // A drop keeps counting the bytes up to the end of RX_DV, because
        // RX bytes takes the whole frame.
        RX_FRAME: begin
          if (rx_dv && !frame_bytes[16]) frame_bytes <= frame_bytes + 1'b1;

          if (!rx_dv) begin
            rx_state <= RX_IDLE;
          end else if (!dropping && (rx_er || rx_overflow)) begin
            dropping    <= 1'b1;
            drop_reason <= drop_e'(rx_er ? DR_FCS : DR_RX_OVERFLOW);
            if (!rx_er && word_first) rx_state <= RX_WAIT_IDLE;
          end else if (!dropping) begin
            word_empty <= 1'b0;
            if (word_full) begin
              word       <= {24'd0, rx_byte};
              word_bytes <= 3'd1;
              word_first <= 1'b0;
              word_full  <= 1'b0;
            end else begin
              word[8*word_bytes[1:0] +: 8] <= rx_byte;
              word_bytes <= word_bytes + 1'b1;
              word_full  <= word_bytes == 3'd3;
            end
          end
        end

        default: rx_state <= RX_WAIT_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  /* verilator lint_off PROCASSINIT */
  logic word_was_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rgmii_rxc) begin
    if (rst_rx) word_was_reset <= 1'b1;
    if (!rst_rx && word_was_reset &&
        (word_full != (word_bytes == 3'd4) || word_empty != (word_bytes == 3'd0)))
      $error("%m: word flags differ from the byte count %0d", word_bytes);
  end
  // synthesis translate_on
`endif

  // FIFO, both sides held in reset together

  logic fifo_rrst;
  logic r_valid;

  assign fifo_rrst = rst || !running;

  qlb_async_fifo #(.W(36), .AW(9), .AFULL(4)) u_fifo (
    .wclk   (rgmii_rxc),
    .wrst   (rst_rx),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data (w_data),
    .w_afull(w_afull),
    .rclk   (clk),
    .rrst   (fifo_rrst),
    .r_valid(r_valid),
    .r_ready(out_ready && !fifo_rrst),
    .r_data (out_data)
  );

  assign out_valid = r_valid && !fifo_rrst;

  // The core side of the toggle resets with the FIFO's read side. The RX
  // side clears its toggle at every RX reset, and a toggle that falls from 1
  // outside the core side's reset would count one more overflow.
  qlb_pulse_sync u_overflow (
    .src_clk  (rgmii_rxc),
    .src_rst  (rst_rx),
    .src_pulse(rx_overflow),
    .dst_clk  (clk),
    .dst_rst  (fifo_rrst),
    .dst_pulse(overflow)
  );

  // clock monitor

  logic       hold_sync;
  logic       toggle_sync;
  logic       toggle_last;
  logic       toggle_edge;
  logic [3:0] gap;
  logic       present;
  logic [9:0] window;
  logic [8:0] edges;
  logic       steady;

  // The top level synchronizes rx_hold to clk already, so these two stages are
  // plain registers that keep its timing, not a crossing.
  logic [1:0] hold_delay;

  always_ff @(posedge clk) begin
    if (rst) hold_delay <= 2'b11;
    else     hold_delay <= {hold_delay[0], rx_hold};
  end

  assign hold_sync = hold_delay[1];

  qlb_sync u_toggle_sync (.clk(clk), .rst(rst), .d(rx_divider[2]), .q(toggle_sync));

  assign toggle_edge = toggle_sync ^ toggle_last;
  assign present     = gap < 4'(LOSS_GAP);
  assign steady      = window == 10'(WINDOW - 1) && edges >= 9'(EDGES_MIN) && edges <= 9'(EDGES_MAX);

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_last <= 1'b0;
      gap         <= 4'(LOSS_GAP);
      window      <= '0;
      edges       <= '0;
      running     <= 1'b0;
      flush       <= 1'b0;
      clock_loss  <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;

      if (toggle_edge)     gap <= '0;
      else if (gap != '1)  gap <= gap + 1'b1;

      if (running || !present || hold_sync) begin
        window <= '0;
        edges  <= '0;
      end else begin
        window <= window + 1'b1;
        edges  <= (window == 10'(WINDOW - 1)) ? 9'(toggle_edge) : edges + 9'(toggle_edge);
      end

      if (running && (!present || hold_sync)) running <= 1'b0;
      else if (!running && steady && present && !hold_sync) running <= 1'b1;

      flush      <= running && (!present || hold_sync);
      clock_loss <= present && gap == 4'(LOSS_GAP - 1) && !toggle_edge;
    end
  end

  assign rx_present  = present;
  // STATUS reports the RX domain's own reset, taken back into the core, so a
  // frame started after it falls is seen from its SFD
  logic rst_rx_core;

  qlb_sync #(.INIT(1'b1)) u_rst_back (.clk(clk), .rst(rst), .d(rst_rx), .q(rst_rx_core));

  assign rx_in_reset = !running || rst_rx_core;
endmodule
