// RGMII transmit port: TX FIFO and TX MAC.
// The output side writes FIFO words on the core clock and stops on in_afull.
// The MAC on clk_125 starts a frame once the FIFO holds its end or at least
// 128 bytes of it, sends preamble, data, padding to 60 bytes and the FCS, then
// keeps the 12-byte gap. A frame that ends in FW_ABORT, runs dry or meets a
// reset is closed with the inverted FCS, so the far end drops it. The MAC
// reports each frame it puts on the wire, and the report crosses to the core
// clock for the TX counters.

// The 125 MHz reset also feeds a reset synchronizer into the core clock.
/* verilator lint_off SYNCASYNCNET */
module qlb_tx_port #(
  parameter int AFULL = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [35:0]         in_data,
  output logic                in_afull,
  output logic                in_ready,
  output logic                tx_event_valid,
  output qlb_pkg::tx_event_t  tx_event,

  input  logic                clk_125,
  input  logic                clk_125_90,
  input  logic                rst_125,
  output logic                rgmii_txc,
  output logic [3:0]          rgmii_txd,
  output logic                rgmii_tx_ctl
);
  /* verilator lint_on SYNCASYNCNET */
  import qlb_pkg::*;

  localparam int START_WORDS = 32;
  localparam int GAP_BYTES   = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
    return c;
  endfunction

  function automatic logic [4:0] gray_to_bin(input logic [4:0] g);
    logic [4:0] b;
    b[4] = g[4];
    for (int i = 3; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic is_end(input logic [3:0] tag);
    return fw_is_eof(tag) || tag == FW_ABORT;
  endfunction

  // resets
  // Every clk_125 register takes rst_125 as it comes, so the reset reaches
  // the port's flops from one nearby register with no LUT in front. The core
  // side of the FIFO follows rst_125 through a synchronizer. A core reset
  // always comes with rst_125 because both share one request.
  logic wrst;

  qlb_reset_sync u_rst_125_core (.clk(clk), .rst_in(rst_125), .rst_out(wrst));

  // write side, with word and frame-end counts for the start rule

  logic       w_take;
  logic       fifo_afull;
  logic [9:0] words_in;
  logic [9:0] ends_in;
  logic [9:0] words_in_gray;
  logic [9:0] ends_in_gray;

  assign w_take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (wrst) begin
      words_in      <= '0;
      ends_in       <= '0;
      words_in_gray <= '0;
      ends_in_gray  <= '0;
    end else if (w_take) begin
      words_in      <= words_in + 1'b1;
      words_in_gray <= (words_in + 1'b1) ^ ((words_in + 1'b1) >> 1);
      if (is_end(in_data[35:32])) begin
        ends_in      <= ends_in + 1'b1;
        ends_in_gray <= (ends_in + 1'b1) ^ ((ends_in + 1'b1) >> 1);
      end
    end
  end

  // The writer sees in_afull through this register and one more in the
  // wiring, and registers it again before it decides a word. Its word then
  // leaves a register and passes one more before the FIFO write, so the flag
  // it reads in cycle c has missed the words decided in cycles c-5 to c. Six
  // words must still fit when the flag is low, which it is with more than
  // AFULL = 5 words free.
  always_ff @(posedge clk) begin
    if (rst) in_afull <= 1'b1;
    else     in_afull <= fifo_afull;
  end

  // in_ready is the FIFO's own ready, for checks only. No writer may wait on it.
`ifndef SYNTHESIS
  // synthesis translate_off
  always @(posedge clk)
    if (in_valid && !wrst && !in_ready) $error("%m: write into a full TX FIFO");
  // synthesis translate_on
`endif

  logic        r_valid;
  logic        r_ready;
  logic [35:0] r_data;

  // The FIFO raises w_afull with fewer than its AFULL free, one above ours.
  qlb_async_fifo #(.W(36), .AW(9), .AFULL(AFULL + 1), .SLOTS(1), .SPLIT_READ(1)) u_fifo (
    .wclk   (clk),
    .wrst   (wrst),
    .w_valid(in_valid),
    .w_ready(in_ready),
    .w_data (in_data),
    .w_afull(fifo_afull),
    .rclk   (clk_125),
    .rrst   (rst_125),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data (r_data)
  );

  // MAC word register
  // The FIFO's output slots only feed this one, so they can sit beside the
  // EBR, whose read takes over 4 ns of the 8 ns cycle. The tag is decoded as
  // the word loads, so the MAC's word decisions start from flip-flops.
  logic        word_valid;
  logic [31:0] word_data;
  logic        next_sof;
  logic        next_abort;
  logic        next_end;
  logic        next_eof;
  logic [1:0]  next_last;
  logic        pop;

  function automatic logic [1:0] last_lane_of(input logic [3:0] tag);
    return fw_is_eof(tag) ? tag[1:0] : 2'd3;
  endfunction

  assign r_ready = !word_valid || pop;

  always_ff @(posedge clk_125) begin
    if (rst_125)      word_valid <= 1'b0;
    else if (r_ready) word_valid <= r_valid;
    if (r_ready) begin
      word_data  <= r_data[31:0];
      next_sof   <= r_data[35:32] == FW_SOF;
      next_abort <= r_data[35:32] == FW_ABORT;
      next_end   <= is_end(r_data[35:32]);
      next_eof   <= fw_is_eof(r_data[35:32]);
      next_last  <= last_lane_of(r_data[35:32]);
    end
  end

  // read side counts
  // Frame ends are compared in Gray code, which needs no conversion. The
  // word count is converted over two cycles, upper half first, because the
  // conversion is a chain through every bit.
  logic [9:0] words_in_sync;
  logic [9:0] ends_in_sync;
  logic [9:0] words_out;
  logic [9:0] ends_out;
  logic [9:0] ends_out_gray;
  logic [9:5] words_high;
  logic [4:0] words_low_gray;
  logic [9:0] words_in_bin;
  logic [4:0] words_low;

  qlb_sync #(.W(10)) u_words_sync (.clk(clk_125), .rst(rst_125), .d(words_in_gray), .q(words_in_sync));
  qlb_sync #(.W(10)) u_ends_sync  (.clk(clk_125), .rst(rst_125), .d(ends_in_gray),  .q(ends_in_sync));

  assign words_low = gray_to_bin(words_low_gray) ^ {5{words_high[5]}};

  // The start rule is registered three cycles after the synchronizers. Late
  // counts only hold a start back, and the MAC reaches idle only through the
  // gap, by which time the rule has seen the end it last took.
  logic start_rule;

  always_ff @(posedge clk_125) begin
    words_high     <= gray_to_bin(words_in_sync[9:5]);
    words_low_gray <= words_in_sync[4:0];
    words_in_bin   <= {words_high, words_low};
    start_rule     <= !rst_125 && (ends_in_sync != ends_out_gray ||
                                   words_in_bin - words_out >= 10'(START_WORDS));
  end

  // transmit state

  typedef enum logic [2:0] {
    TX_IDLE, TX_PREAMBLE, TX_DATA, TX_PAD, TX_FCS, TX_GAP, TX_DISCARD
  } tx_state_e;

  // The reset acts only between frames, so yosys must keep this encoding. Its
  // one-hot recoding powers up with no state bit set and never leaves it.
  (* fsm_encoding = "none" *) tx_state_e state;
  tx_state_e   state_next;
  logic        idle;
  logic        discarding;
  logic        padding;
  logic [3:0]  count;
  logic [31:0] bytes;
  logic        word_eof;
  logic [1:0]  word_last;
  logic [1:0]  lane;
  logic [31:0] crc;
  logic [10:0] length;
  logic        short;
  logic        bad;
  logic        cut;
  logic        discard;
  logic [7:0]  tx_byte;
  logic        tx_en;
  logic        word_done;
  logic        word_next;
  logic        start;

  // Registered decisions. word_done marks the cycle that sends the word's
  // last lane, and word_next the same cycle when a FIFO word must follow.
  // short is length < MIN_FRAME - 1, kept a cycle ahead.
  assign pop   = word_valid && !rst_125 && ((idle && (start_rule || !next_sof)) || word_next || discarding);
  assign start = word_valid && !rst_125 && idle && start_rule && next_sof;

  always_comb begin
    state_next = state;
    case (state)
      TX_IDLE:     if (start) state_next = TX_PREAMBLE;
      TX_PREAMBLE: if (count == 4'd7) state_next = tx_state_e'((rst_125 || cut) ? TX_PAD : TX_DATA);
      TX_DATA: begin
        if (rst_125 || (word_done && (word_eof || !word_valid || next_abort)))
          state_next = tx_state_e'(short ? TX_PAD : TX_FCS);
      end
      TX_PAD:      if (!short) state_next = TX_FCS;
      TX_FCS:      if (count == 4'd3) state_next = TX_GAP;
      TX_GAP:      if (count == 4'(GAP_BYTES - 2)) state_next = tx_state_e'((discard && !rst_125) ? TX_DISCARD : TX_IDLE);
      TX_DISCARD:  if (rst_125 || (word_valid && next_end)) state_next = TX_GAP;
      default:     state_next = TX_IDLE;
    endcase
    if (rst_125 && (state == TX_IDLE || state == TX_GAP || state == TX_DISCARD)) state_next = TX_IDLE;
  end

  always_ff @(posedge clk_125) begin
    state      <= state_next;
    idle       <= state_next == TX_IDLE;
    discarding <= state_next == TX_DISCARD;
    padding    <= state_next == TX_PAD;
  end

  always_ff @(posedge clk_125) begin
    if (rst_125 || pop) begin
      if (rst_125) begin
        words_out     <= '0;
        ends_out      <= '0;
        ends_out_gray <= '0;
      end else begin
        words_out <= words_out + 1'b1;
        if (next_end) begin
          ends_out      <= ends_out + 1'b1;
          ends_out_gray <= (ends_out + 1'b1) ^ ((ends_out + 1'b1) >> 1);
        end
      end
    end
  end

  // datapath
  // The word is shifted out a byte a cycle, and a FIFO word takes its place
  // in the cycle that sends the last lane. The CRC takes the same byte, or a
  // zero while padding, and shifts out in the FCS bytes.
  // A reset does not cut a frame short on the wire. The frame in flight is
  // closed with padding and the inverted FCS, then the MAC goes idle.
  always_ff @(posedge clk_125) begin
    word_done <= 1'b0;
    word_next <= 1'b0;
    case (state)
      TX_IDLE: begin
        tx_en     <= 1'b0;
        tx_byte   <= 8'h00;
        bad       <= 1'b0;
        cut       <= 1'b0;
        discard   <= 1'b0;
        bytes     <= word_data[31:0];
        word_eof  <= next_eof;
        word_last <= next_last;
        count     <= '0;
      end

      TX_PREAMBLE: begin
        word_done <= count == 4'd7 && !(rst_125 || cut) && word_last == 2'd0;
        word_next <= count == 4'd7 && !(rst_125 || cut) && word_last == 2'd0 && !word_eof;
        tx_en   <= 1'b1;
        tx_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
        count   <= count + 1'b1;
        lane    <= '0;
        crc     <= '1;
        length  <= '0;
        short   <= 1'b1;
        // a reset during the preamble still lets the SFD out first
        if (rst_125) begin
          bad <= 1'b1;
          cut <= 1'b1;
        end
      end

      TX_DATA: begin
        tx_en     <= 1'b1;
        tx_byte   <= bytes[7:0] & {8{!padding}};
        crc       <= crc_byte(crc, bytes[7:0] & {8{!padding}});
        length    <= length + 1'b1;
        short     <= length < 11'(MIN_FRAME - 2);
        lane      <= lane + 1'b1;
        bytes     <= bytes >> 8;
        word_done <= lane + 2'd1 == word_last;
        word_next <= lane + 2'd1 == word_last && !word_eof;
        count     <= '0;
        if (rst_125) begin
          bad       <= 1'b1;
          cut       <= 1'b1;
          word_done <= 1'b0;
          word_next <= 1'b0;
        end else if (word_done) begin
          word_done <= 1'b0;
          word_next <= 1'b0;
          if (word_eof) begin
          end else if (word_valid && !next_abort) begin
            bytes     <= word_data[31:0];
            word_eof  <= next_eof;
            word_last <= next_last;
            lane      <= '0;
            word_done <= next_last == 2'd0;
            word_next <= next_last == 2'd0 && !next_eof;
          end else begin
            bad     <= 1'b1;
            discard <= !word_valid;
          end
        end
      end

      TX_PAD: begin
        tx_en   <= 1'b1;
        tx_byte <= bytes[7:0] & {8{!padding}};
        crc     <= crc_byte(crc, bytes[7:0] & {8{!padding}});
        length  <= length + 1'b1;
        short   <= length < 11'(MIN_FRAME - 2);
        count   <= '0;
        if (rst_125) cut <= 1'b1;
      end

      TX_FCS: begin
        tx_en   <= 1'b1;
        tx_byte <= bad ? crc[7:0] : ~crc[7:0];
        crc     <= crc >> 8;
        count   <= count + 1'b1;
        if (rst_125) cut <= 1'b1;
        if (count == 4'd3) count <= '0;
      end

      // The gap leaves a byte early because TX_IDLE takes the twelfth byte
      // time. With 13 idle bytes a minimum frame takes 85 byte times and a
      // line-rate input slowly fills its output queue.
      TX_GAP: begin
        tx_en <= 1'b0;
        count <= count + 1'b1;
      end

      TX_DISCARD: begin
        tx_en <= 1'b0;
        count <= '0;
        if (rst_125 || (word_valid && next_end)) discard <= 1'b0;
      end

      default: tx_en <= 1'b0;
    endcase

    if (rst_125 && (state == TX_IDLE || state == TX_GAP || state == TX_DISCARD)) tx_en <= 1'b0;
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // The flags hold their power-up value until the first edge.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk_125) checks_armed <= 1'b1;

  always @(posedge clk_125) if (checks_armed) begin
    if (state == TX_IDLE || state == TX_DATA)
      if (word_done !== (state == TX_DATA && lane == word_last))
        $error("%m: word_done differs from the lane compare");
    if (word_next !== (word_done && !word_eof))
      $error("%m: word_next differs from word_done without an end");
    if (state == TX_DATA || state == TX_PAD)
      if (short !== (length < 11'(MIN_FRAME - 1)))
        $error("%m: short differs from the length compare");
    if (idle !== (state == TX_IDLE) || discarding !== (state == TX_DISCARD) || padding !== (state == TX_PAD))
      $error("%m: state flags differ from the state");
  end
  // synthesis translate_on
`endif

  // TX report
  // A frame that a reset reaches anywhere before its last FCS byte is not
  // reported. The same reset clears the counters, and a reset shorter than the
  // closing of the frame would otherwise count it after the clear.
  // The report leaves two registers, so the crossing's own registers can be
  // placed towards the core without pulling the MAC's logic after them.
  logic      report_next;
  logic      report;
  tx_event_t report_local;
  tx_event_t report_word;

  always_ff @(posedge clk_125) begin
    if (rst_125) begin
      report_next <= 1'b0;
      report      <= 1'b0;
    end else begin
      report_next <= state == TX_FCS && count == 4'd3 && !cut;
      report      <= report_next;
    end
    if (state == TX_FCS && count == 4'd3) begin
      report_local.aborted <= bad;
      report_local.length  <= length + 11'd4;
    end
    if (report_next) report_word <= report_local;
  end

  // The word is held until the next report, at least 84 clk_125 cycles later,
  // so the core reads it once the toggle has crossed.
  logic report_core;

  qlb_pulse_sync u_report_sync (
    .src_clk  (clk_125),
    .src_rst  (rst_125),
    .src_pulse(report),
    .dst_clk  (clk),
    .dst_rst  (wrst),
    .dst_pulse(report_core)
  );

  logic      event_valid;
  tx_event_t event_word;

  always_ff @(posedge clk) begin
    if (wrst) event_valid <= 1'b0;
    else event_valid <= report_core;
    if (report_core) event_word <= report_word;
  end

  assign tx_event_valid = event_valid;
  assign tx_event       = event_word;

  // pins

  for (genvar i = 0; i < 4; i++) begin : g_txd
    qlb_ddr_out u_txd (.clk(clk_125), .d_rise(tx_byte[i]), .d_fall(tx_byte[i+4]), .pin(rgmii_txd[i]));
  end
  qlb_ddr_out u_tx_ctl (.clk(clk_125), .d_rise(tx_en), .d_fall(tx_en), .pin(rgmii_tx_ctl));
  qlb_ddr_out u_txc (.clk(clk_125_90), .d_rise(1'b1), .d_fall(1'b0), .pin(rgmii_txc));
endmodule
