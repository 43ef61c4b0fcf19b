// Ethernet, IP, UDP and QUIC header parser with FCS check and path fingerprint.
// The header stage takes an RX FIFO word at most every other cycle, faster than
// line rate, checks the FCS sixteen bits a cycle and captures the header fields
// it needs, realigned by two bytes so that every IP, UDP and QUIC field sits at
// a fixed lane. A classifier on those captures decides whether the frame is
// consumed, dropped or stored, and the cell stage behind a sixteen-word delay
// hands its 64-byte cells to steering a 16-byte quarter at a time once that
// decision is known. The end stage closes each
// frame in order: last cell, descriptor, frame end, report or neighbour
// request, and the parse event. The host reads a report or request in 64-bit
// blocks from a LUT RAM that the header stage fills beside its captures.
module qlb_parser #(
  parameter int PORT = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qlb_pkg::cfg_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [35:0]                 in_data,
  input  logic                        in_flush,

  output logic                        cw_valid,
  input  logic                        cw_ready,
  output qlb_pkg::cell_write_t        cw,
  input  logic [qlb_pkg::CELL_W-1:0]  cw_cell,

  output logic                        desc_valid,
  input  logic                        desc_ready,
  output qlb_pkg::desc_t              desc,

  output logic                        frame_end_valid,
  output qlb_pkg::frame_end_t         frame_end,

  output logic                        report_in_valid,
  input  logic                        report_in_ready,
  output logic [7:0]                  report_in_slot,

  output logic                        neighbour_req_valid,
  input  logic                        neighbour_req_ready,
  output logic                        neighbour_req_v6,
  output logic                        neighbour_req_late,

  input  logic [3:0]                  copy_addr,
  output logic [63:0]                 copy_block,

  output logic                        parse_event_valid,
  output qlb_pkg::parse_event_t       parse_event
);
  import qlb_pkg::*;

  localparam logic [PORT_W-1:0] PORT_ID = PORT_W'(PORT);
  localparam int STORE_CELLS = 24;       // cells stored before a long frame stops writing

  function automatic logic [7:0] lane(input logic [31:0] w, input int k);
    return w[8*k +: 8];
  endfunction

  function automatic logic [15:0] be16(input logic [31:0] w, input int k);
    return {w[8*k +: 8], w[8*k+8 +: 8]};
  endfunction

  // Compares built from gates. Against a constant they pack into a few LUTs,
  // where the mapper would otherwise spend a carry chain on each.
  function automatic logic below(input logic [15:0] x, input logic [15:0] limit);
    logic less;
    less = 1'b0;
    for (int i = 0; i < 16; i++) less = (!x[i] && limit[i]) || (x[i] == limit[i] && less);
    return less;
  endfunction

  // configuration of this port, taken with the frame's first word
  // A write can reach the parser's copy at any cycle, so every field that
  // decides the frame's handling is held for the whole frame.
  logic         port_enable;
  logic         port_server;
  logic         port_mac_high;   // the first word matched PORT_MAC bits 47 to 16
  logic [15:0]  port_mac_low;
  logic [15:0]  report_port;
  logic [15:0]  quic_port;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] fp_key;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fp_restart;

  // frame state shared by the stages
  logic ending;          // header stage saw the frame's end and waits for the end stage
  logic frame_done;
  logic end_release;     // end stage finished the frame

  //--------------------------------------------------------------------------
  // header stage

  logic [3:0]  in_tag;
  logic [31:0] in_word;
  logic        in_sof;
  logic        in_eof;
  logic        in_abort;
  logic [2:0]  in_count;

  assign in_tag   = in_data[35:32];
  assign in_word  = in_data[31:0];
  assign in_sof   = in_tag == FW_SOF;
  assign in_eof   = fw_is_eof(in_tag);
  assign in_abort = in_tag == FW_ABORT;
  assign in_count = in_eof ? {1'b0, in_tag[1:0]} + 3'd1 : 3'd4;

  logic        in_frame;
  logic [7:1]  head_slot;        // one-hot, the word of the frame taken next, saturating at 7
  logic [15:0] rx_bytes;
  logic        fcs_ok;
  logic        crc_busy;
  logic        flush_pending;
  drop_e       end_reason;

  logic        delay_full;
  logic        delay_push;
  logic [35:0] delay_in;

  // captured fields, lanes as on the wire
  logic [31:0] mac_word;
  logic [15:0] mac_low;
  logic        vlan;
  logic        type_have;
  logic        inner_have;
  logic [31:0] ip_head;
  logic [31:0] ip_second;
  logic [7:0]  ipv4_protocol;
  logic [31:0] src_word [4];     // source address, IPv4 as ::ffff:a.b.c.d
  logic [6:0]  l3_have;
  logic [31:0] udp_ports;
  logic [15:0] udp_length;
  logic [1:0]  l4_have;
  logic [31:0] payload [2];
  logic [15:0] payload_have;
  logic [15:0] payload_slot;     // one-hot, the payload word taken next

  logic        early_event;
  drop_e       early_reason;
  logic [15:0] early_length;

  // take decision
  // The terms of the input ready from the frame state and the FCS check are
  // folded into registered flags, set from their next state, so a take is
  // two LUT levels from the link's head register. The delay's full flag
  // stays apart to keep the cell stage's pop out of these flags.
  logic first_ready;     // !in_frame && !ending && !crc_busy
  logic next_ready;      // in_frame && !ending && !crc_busy && !flush_pending
  logic frame_open;      // in_frame && !ending
  logic flush_cut;       // frame_open && flush_pending

  // A SOF inside a frame or a flush ends the frame without taking a word.
  logic cut_short;
  logic take_first;
  logic take_next;
  logic take_word;
  logic take_outside;    // a word that belongs to no frame
  logic take_abort;

  assign in_ready     = !rst && !delay_full && (first_ready || (next_ready && !in_flush && !in_sof));
  assign take_first   = in_valid && !rst && !delay_full && first_ready && in_sof;
  assign take_outside = in_valid && !rst && !delay_full && first_ready && !in_sof;
  assign take_next    = in_valid && !rst && !delay_full && next_ready && !in_flush && !in_sof && !in_abort;
  assign take_abort   = in_valid && !rst && !delay_full && next_ready && !in_flush && in_abort;
  assign take_word    = take_first || take_next;
  assign cut_short    = !delay_full && (flush_cut || (frame_open && (in_flush || (in_valid && in_sof))));

  always_ff @(posedge clk) begin
    if (take_first) begin
      port_enable   <= cfg.port_enable[PORT];
      port_server   <= cfg.port_role[PORT];
      port_mac_high <= {lane(in_word, 0), lane(in_word, 1), lane(in_word, 2), lane(in_word, 3)}
                       == cfg.port_mac[PORT][47:16];
      port_mac_low  <= cfg.port_mac[PORT][15:0];
      report_port   <= cfg.report_port;
      quic_port     <= cfg.quic_port;
      fp_key        <= cfg.fp_key;
    end
    fp_restart <= take_first;
  end

  // The FCS check keeps the upper half of the last word, which is also the
  // low half of the next aligned word.
  logic [15:0] upper_half;

  qlb_parser_crc u_crc (
    .clk(clk), .init(rst || end_release),
    .update(take_word), .word(in_word), .count(in_count),
    .busy(crc_busy), .upper(upper_half), .ok(fcs_ok)
  );

  // Word positions relative to the IP header (ip_slot) and the UDP header
  // (udp_word) start at their own header, so no capture compares offsets.
  // The compares of udp_word that the captures use are registered beside it.
  logic        l4_known;
  logic [31:0] aligned_word;
  logic [7:0]  ip_slot;          // one-hot, IP header word taken next, saturating at 7, none before the header
  logic [5:0]  udp_word;
  logic        udp_at_ports;     // udp_word == 0
  logic        udp_at_length;    // udp_word == 1
  logic        udp_at_payload;   // udp_word from 2 to 17
  logic        ipv4_type;
  logic        ipv6_type;
  logic        arp_type;
  logic [15:0] in_type;

  assign aligned_word = {in_word[15:0], upper_half};
  assign in_type      = be16(in_word, 0);

  // frame control
  // The flags are written out case by case from the frame state, each as one
  // or two LUT levels behind the take. A word taken inside a frame either
  // ends it or leaves the FCS check busy, and ending implies in_frame.
  logic take_last;       // abort or end of frame, inside a frame

  assign take_last = in_valid && !rst && !delay_full && next_ready && !in_flush && (in_abort || in_eof);

  always_ff @(posedge clk) begin
    if (rst || end_release) begin
      in_frame   <= 1'b0;
      ending     <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (take_first) in_frame <= 1'b1;
      if (cut_short || take_last) begin
        ending     <= 1'b1;
        frame_done <= 1'b1;
      end
    end

    // The release comes only while ending, so it never meets a cut or a new flush.
    if (rst || cut_short)            flush_pending <= 1'b0;
    else if (in_flush && frame_open) flush_pending <= 1'b1;

    if (rst || end_release) begin
      first_ready <= 1'b1;
      next_ready  <= 1'b0;
      frame_open  <= 1'b0;
      flush_cut   <= 1'b0;
    end else begin
      first_ready <= !in_frame && !ending && !take_first;
      next_ready  <= frame_open && !flush_cut && !in_flush && !(in_valid && !delay_full && (next_ready || in_sof));
      frame_open  <= take_first || (frame_open && !cut_short && !take_last);
      flush_cut   <= (take_first && flush_pending) || (frame_open && delay_full && (flush_pending || in_flush));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || end_release) end_reason <= DR_NONE;
    else if (cut_short)     end_reason <= drop_e'((flush_pending || in_flush) ? DR_CLOCK_LOSS : DR_FCS);
    else if (take_abort)    end_reason <= drop_e'(in_word[4:0]);
  end

  // words outside a frame
  always_ff @(posedge clk) begin
    early_event <= take_outside && (in_eof || in_abort);
    if (take_outside) begin
      early_reason <= drop_e'(in_eof ? DR_RUNT : in_word[4:0]);
      early_length <= in_eof ? 16'(in_count) : in_word[31:16];
    end
  end

  // An abort word brings the frame's whole length from the RX port. It
  // replaces the count of the words taken a cycle after the take, to keep
  // the take off this load, and the end stage reads it much later.
  logic        abort_taken;
  logic [15:0] abort_length;

  always_ff @(posedge clk) begin
    abort_taken  <= take_abort;
    abort_length <= in_word[31:16];
  end

  // word positions
  // The first word of a frame loads them, mostly with zeros, so the first
  // take becomes their flip-flop reset.
  always_ff @(posedge clk) begin
    if (take_first) begin
      head_slot      <= 7'b0000001;
      rx_bytes       <= 16'd4;
      ip_slot        <= '0;
      udp_word       <= '1;
      udp_at_ports   <= 1'b0;
      udp_at_length  <= 1'b0;
      udp_at_payload <= 1'b0;
    end else if (take_next) begin
      head_slot <= {head_slot[7] || head_slot[6], head_slot[5:1], 1'b0};
      if (below(rx_bytes, 16'(65535 - 3))) rx_bytes <= rx_bytes + 16'(in_count);
      else                                 rx_bytes <= 16'hFFFF;

      if (head_slot[3]) ip_slot <= {7'd0, in_type != 16'h8100};
      else              ip_slot <= {ip_slot[7] || ip_slot[6], ip_slot[5:0], head_slot[4] && vlan};

      if (ip_slot[0]) begin
        udp_word       <= ipv6_type ? 6'h37 : 6'd1 - 6'(aligned_word[3:0]);
        udp_at_ports   <= !ipv6_type && aligned_word[3:0] == 4'd1;
        udp_at_length  <= !ipv6_type && aligned_word[3:0] == 4'd0;
        udp_at_payload <= 1'b0;
      end else if (udp_word != 6'd18) begin
        udp_word       <= udp_word + 6'd1;
        udp_at_ports   <= udp_word == 6'd63;
        udp_at_length  <= udp_word == 6'd0;
        udp_at_payload <= udp_word >= 6'd1 && udp_word <= 6'd16;
      end
    end

    if (abort_taken) rx_bytes <= abort_length;
  end

  // Ethernet header, the type behind at most one tag
  always_ff @(posedge clk) begin
    if (take_first) mac_word <= in_word;
    if (take_next && head_slot[1]) mac_low <= in_word[15:0];
    if (take_next && (head_slot[3] || (head_slot[4] && vlan))) begin
      ipv4_type <= in_type == 16'h0800;
      ipv6_type <= in_type == 16'h86DD;
      arp_type  <= in_type == 16'h0806;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || end_release) begin
      vlan       <= 1'b0;
      type_have  <= 1'b0;
      inner_have <= 1'b0;
    end else if (take_next) begin
      if (head_slot[3]) begin
        vlan      <= in_type == 16'h8100;
        type_have <= 1'b1;
      end
      if (head_slot[4]) inner_have <= 1'b1;
    end
  end

  // IP header words
  always_ff @(posedge clk) begin
    if (take_next) begin
      if (ip_slot[0]) ip_head       <= aligned_word;
      if (ip_slot[1]) ip_second     <= aligned_word;
      if (ip_slot[2]) ipv4_protocol <= aligned_word[15:8];
      if (ipv6_type ? ip_slot[5] : ip_slot[3]) src_word[3] <= aligned_word;
    end
  end

  // have flags, held until the release
  always_ff @(posedge clk) begin
    if (rst || end_release) begin
      l3_have      <= '0;
      l4_known     <= 1'b0;
      l4_have      <= '0;
      payload_have <= '0;
      payload_slot <= '0;
    end else if (take_next) begin
      for (int k = 0; k < 7; k++) if (ip_slot[k]) l3_have[k] <= 1'b1;
      if (ip_slot[0])
        l4_known <= ipv6_type || (ipv4_type && aligned_word[7:4] == 4'd4 && aligned_word[3:0] >= 4'd5);

      if (l4_known) begin
        if (udp_at_ports)  l4_have[0] <= 1'b1;
        if (udp_at_length) l4_have[1] <= 1'b1;
        for (int k = 0; k < 16; k++) if (payload_slot[k]) payload_have[k] <= 1'b1;
        payload_slot <= {payload_slot[14:0], udp_at_length};
      end
    end
  end

  // UDP header and the first payload words
  logic [16:2] dcid_fits;        // DCID byte k lies inside the length of a long header

  always_ff @(posedge clk) begin
    if (take_next && l4_known) begin
      if (udp_at_ports)  udp_ports  <= aligned_word;
      if (udp_at_length) udp_length <= be16(aligned_word, 0);
      for (int k = 0; k < 2; k++) if (payload_slot[k]) payload[k] <= aligned_word;
      if (payload_slot[1])
        for (int k = 2; k < 17; k++) dcid_fits[k] <= 5'(k) < aligned_word[12:8];
    end
  end

  // IPv4 source addresses as ::ffff:a.b.c.d. The constant is loaded
  // through the flip-flop reset, so these words need no LUT per bit.
  localparam logic [95:0] MAPPED = {32'h0000_0000, 32'h0000_0000, 32'hFFFF_0000};

  for (genvar k = 0; k < 3; k++) begin : g_src_word
    always_ff @(posedge clk) begin
      if (take_first)                                  src_word[k] <= MAPPED[95 - 32*k -: 32];
      else if (take_next && ipv6_type && ip_slot[2 + k]) src_word[k] <= aligned_word;
    end
  end

  // Words of a frame go on to the cell stage, with a synthetic abort when the
  // frame is cut short. Every term holds off a full delay, so a push always
  // writes.
  assign delay_push = cut_short || take_first || take_next || take_abort;
  assign delay_in   = cut_short ? {FW_ABORT, 32'd0} : in_data;

  //--------------------------------------------------------------------------
  // header fields

  logic [47:0] dst_mac;
  logic        eth_have;
  logic        unicast;
  logic        to_port;

  assign dst_mac    = {lane(mac_word, 0), lane(mac_word, 1), lane(mac_word, 2), lane(mac_word, 3),
                       mac_low[7:0], mac_low[15:8]};
  assign eth_have   = type_have && (!vlan || inner_have);
  assign unicast    = !mac_word[0];
  assign to_port    = port_mac_high && dst_mac[15:0] == port_mac_low;

  logic        is_arp;
  logic        is_ipv4;
  logic        is_ipv6;

  assign is_arp  = eth_have && arp_type;
  assign is_ipv4 = eth_have && ipv4_type;
  assign is_ipv6 = eth_have && ipv6_type;

  // IPv4
  logic [3:0]  ihl;
  logic [15:0] ip_total;
  logic        ipv4_ok;
  logic        ipv4_fragment;

  assign ihl           = ip_head[3:0];
  assign ip_total      = be16(ip_head, 2);
  // The total length is compared in words of four bytes, since the header
  // length has no lower bits, to keep the compare out of a 16-bit ripple.
  assign ipv4_ok       = l3_have[0] && ip_head[7:4] == 4'd4 && ihl >= 4'd5
                         && (ip_total[15:6] != '0 || ip_total[5:2] >= ihl);
  assign ipv4_fragment = ip_second[21] || ip_second[20:16] != '0 || ip_second[31:24] != '0;

  // IPv6
  logic [15:0] ipv6_payload;
  logic [7:0]  ipv6_next;

  assign ipv6_payload = be16(ip_second, 0);
  assign ipv6_next    = lane(ip_second, 2);

  // UDP
  logic        udp;
  logic        udp_known;
  logic [15:0] udp_src_port;
  logic [15:0] udp_dst_port;

  assign udp_known    = is_ipv6 ? l3_have[1] : l3_have[2];
  assign udp          = is_ipv6 ? ipv6_next == 8'd17
                                : ipv4_ok && !ipv4_fragment && ipv4_protocol == 8'd17;
  assign udp_src_port = be16(udp_ports, 0);
  assign udp_dst_port = be16(udp_ports, 2);

  // payload bytes the classifier reads
  logic [7:0] payload_byte [8];

  for (genvar i = 0; i < 8; i++) begin : g_payload_byte
    assign payload_byte[i] = lane(payload[i/4], i%4);
  end

  // source address, IPv4 mapped
  logic [127:0] src_address;
  logic         src_have;

  for (genvar k = 0; k < 16; k++) begin : g_src_byte
    assign src_address[127-8*k -: 8] = lane(src_word[k/4], k%4);
  end
  assign src_have = is_ipv6 ? &l3_have[5:2] : l3_have[3];

  //--------------------------------------------------------------------------
  // classifier

  logic [15:0] payload_have_late;

  always_ff @(posedge clk) payload_have_late <= payload_have;

  typedef enum logic [1:0] {ROUTE_CELLS, ROUTE_REPORT, ROUTE_NEIGHBOUR, ROUTE_DROP} route_e;

  logic   route_known;
  route_e route;
  drop_e  route_reason;
  logic   class_known;
  logic   class_cut;       // decided only because the frame ended
  class_e class_found;
  drop_e  class_reason;
  logic   arp_request;
  logic   ns_request;

  logic   route_known_q;
  route_e route_q;
  drop_e  route_reason_q;
  logic   class_known_q;
  logic   class_cut_q;
  class_e class_q;
  drop_e  class_reason_q;
  logic   arp_q;

  // Classifier inputs, registered. Each have flag is delayed with them, so a
  // decoded field is used only once it was computed from captured data.
  logic       late_eth_have;
  logic       late_is_arp;
  logic       late_is_ipv4;
  logic       late_is_ipv6;
  logic       late_to_port;
  logic       late_udp_known;
  logic       late_udp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] late_l3_have;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] late_l4_have;
  logic       late_src_have;
  logic       late_frame_done;
  logic       late_arp_ok;
  logic       late_ns_ok;
  logic       late_next_icmp6;
  logic       late_report_dport;
  logic       late_quic_dport;
  logic       late_udp_bad;
  logic       late_udp_short;
  logic       late_long_short;
  logic       late_version_zero;
  logic       late_dcid_long;

  always_ff @(posedge clk) begin
    late_eth_have     <= eth_have;
    late_is_arp       <= is_arp;
    late_is_ipv4      <= is_ipv4;
    late_is_ipv6      <= is_ipv6;
    late_to_port      <= to_port;
    late_udp_known    <= udp_known;
    late_udp          <= udp;
    late_l3_have      <= l3_have;
    late_l4_have      <= l4_have;
    late_src_have     <= src_have;
    late_frame_done   <= frame_done;
    late_arp_ok       <= be16(ip_head, 0) == 16'd1 && be16(ip_head, 2) == 16'h0800 &&
                         lane(ip_second, 0) == 8'd6 && lane(ip_second, 1) == 8'd4 && be16(ip_second, 2) == 16'd1;
    late_ns_ok        <= lane(udp_ports, 0) == 8'd135;
    late_next_icmp6   <= ipv6_next == 8'd58;
    late_report_dport <= udp_dst_port == report_port;
    late_quic_dport   <= udp_dst_port == quic_port;
    late_udp_bad      <= below(udp_length, 16'd8);
    late_udp_short    <= below(udp_length, 16'd8 + 16'd18);
    late_long_short   <= below(udp_length, 16'd8 + 16'd6 + 16'(payload_byte[5][4:0]));
    late_version_zero <= {payload_byte[1], payload_byte[2], payload_byte[3], payload_byte[4]} == 32'd0;
    late_dcid_long    <= !below(16'(payload_byte[5]), 16'd21);
  end

  always_comb begin
    logic       wait_more;

    route_known  = 1'b0;
    route        = ROUTE_CELLS;
    route_reason = DR_NONE;
    class_known  = 1'b0;
    class_cut    = 1'b0;
    class_found  = CLS_OTHER;
    class_reason = DR_NONE;
    arp_request  = 1'b0;
    ns_request   = 1'b0;
    wait_more    = 1'b0;

    // neighbour requests, any role and any destination
    if (late_is_arp) begin
      if (late_l3_have[6])
        arp_request = late_arp_ok;
      else
        wait_more = !late_frame_done;
    end
    if (late_is_ipv6 && late_l3_have[1] && late_next_icmp6) begin
      if (late_l4_have[0] && late_src_have && payload_have_late[3])
        ns_request = late_ns_ok;
      else
        wait_more = !late_frame_done;
    end
    if (late_is_ipv6 && !late_l3_have[1]) wait_more = !late_frame_done;

    if (!port_enable) begin
      route_known  = 1'b1;
      route        = ROUTE_DROP;
      route_reason = DR_PORT_DISABLED;
    end else if (!late_eth_have && !late_frame_done) begin
      route_known = 1'b0;
    end else if (arp_request || ns_request) begin
      route_known = 1'b1;
      route       = ROUTE_NEIGHBOUR;
    end else if (wait_more) begin
      route_known = 1'b0;
    end else if (!unicast) begin
      route_known  = 1'b1;
      class_known  = 1'b1;
      class_found  = CLS_DROP;
      class_reason = DR_NOT_FORWARDED;
    end else if (port_server) begin
      // reports, else to the uplink
      if (late_to_port && late_is_ipv4 && !late_udp_known && !late_frame_done) begin
        route_known = 1'b0;
      end else if (late_to_port && late_is_ipv4 && late_udp && !late_l4_have[0] && !late_frame_done) begin
        route_known = 1'b0;
      end else if (late_to_port && late_is_ipv4 && late_udp && late_l4_have[0] && late_report_dport) begin
        route_known = 1'b1;
        route       = ROUTE_REPORT;
      end else begin
        route_known = 1'b1;
        class_known = 1'b1;
        class_found = CLS_SERVER;
      end
    end else begin
      // QUIC on the client side, else by destination MAC
      if (late_to_port && (late_is_ipv4 || late_is_ipv6) && !late_udp_known && !late_frame_done) begin
        route_known = 1'b0;
      end else if (late_to_port && (late_is_ipv4 || late_is_ipv6) && late_udp && !late_l4_have[0] && !late_frame_done) begin
        route_known = 1'b0;
      end else if (!(late_to_port && (late_is_ipv4 || late_is_ipv6) && late_udp && late_l4_have[0] && late_quic_dport)) begin
        route_known = 1'b1;
        class_known = 1'b1;
        class_found = CLS_OTHER;
      end else begin
        route_known = 1'b1;
        class_found = CLS_DROP;
        if (!late_l4_have[1] || !payload_have_late[0]) begin
          class_known  = late_frame_done;
          class_cut    = 1'b1;
          class_reason = DR_MALFORMED;
        end else if (late_udp_bad) begin
          class_known  = 1'b1;
          class_reason = DR_MALFORMED;
        end else if (!payload_byte[0][7]) begin
          // short header, the DCID is the 17 bytes after the first
          if (late_udp_short) begin
            class_known  = 1'b1;
            class_reason = DR_MALFORMED;
          end else if (payload_have_late[4]) begin
            class_known = 1'b1;
            class_found = CLS_SHORT;
          end else begin
            class_known  = late_frame_done;
            class_cut    = 1'b1;
            class_reason = DR_MALFORMED;
          end
        end else if (!payload_have_late[1]) begin
          class_known  = late_frame_done;
          class_cut    = 1'b1;
          class_reason = DR_MALFORMED;
        end else if (late_version_zero) begin
          class_known  = 1'b1;
          class_reason = DR_NOT_FORWARDED;
        end else if (late_dcid_long || late_long_short) begin
          class_known  = 1'b1;
          class_reason = DR_MALFORMED;
        end else if (!payload_have_late[4'((6'd5 + 6'(payload_byte[5][4:0])) >> 2)]) begin
          class_known  = late_frame_done;
          class_cut    = 1'b1;
          class_reason = DR_MALFORMED;
        end else begin
          // long header up to the end of its DCID
          class_known = 1'b1;
          case (payload_byte[0][5:4])
            2'd0:    class_found = CLS_INITIAL;
            2'd1:    class_found = CLS_ZERO_RTT;
            2'd2:    class_found = CLS_HANDSHAKE;
            default: class_reason = DR_NOT_FORWARDED;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || end_release || !in_frame) begin
      route_known_q <= 1'b0;
      class_known_q <= 1'b0;
    end else begin
      route_known_q  <= route_known;
      route_q        <= route;
      route_reason_q <= route_reason;
      class_known_q  <= class_known;
      class_cut_q    <= class_cut;
      class_q        <= class_found;
      class_reason_q <= class_reason;
      arp_q          <= arp_request;
    end
  end

  //--------------------------------------------------------------------------
  // path fingerprint

  logic [63:0] fp;
  logic        fp_done;
  logic        fp_hold;
  logic        fp_zero;

  logic [4:0] fp_have;

  assign fp_have = {l4_have[0], is_ipv6 ? l3_have[5:2] : {l3_have[3], 3'b111}};

  // The fingerprint starts again one cycle after the first word, on the key
  // taken with it. Its prefill from the release on used the key of that time.
  qlb_parser_fp #(.BITS(4)) u_fp (
    .clk(clk), .clear(rst || end_release || fp_restart), .key(fp_key),
    .ipv4(is_ipv4), .start(l4_known), .word_have(fp_have), .data({src_address, udp_src_port}),
    .hold(fp_hold), .zero(fp_zero), .fp(fp), .done(fp_done)
  );

  //--------------------------------------------------------------------------
  // delay between the header stage and the cell stage

  // Sixteen words let the header stage reach byte 131 while the cell stage
  // holds a full first cell, past the last header byte it may wait for
  // (a 20-byte DCID behind a VLAN tag and 60 bytes of IPv4 header, byte 111).
  logic [35:0] delay_mem [16];
  logic [4:0]  delay_wr;
  logic [4:0]  delay_rd;
  logic        delay_empty;
  logic        delay_pop;
  logic [35:0] delay_head;

  // Full and empty are registers of their own, from the count after this
  // cycle's push and pop, because both start handshakes: full the input's
  // ready, empty the cell stage's pop.
  logic [4:0]  delay_count;
  logic [4:0]  delay_count_next;
  logic        delay_full_next;
  logic        delay_empty_next;

  assign delay_count_next = delay_count + 5'(delay_push) - 5'(delay_pop);
  assign delay_head       = delay_mem[delay_rd[3:0]];

  // from the count before the adder, to keep its carry chain off the flags
  assign delay_full_next  = !delay_pop && (delay_full || (delay_push && delay_count == 5'd15));
  assign delay_empty_next = !delay_push && (delay_empty || (delay_pop && delay_count == 5'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_count <= '0;
      delay_full  <= 1'b0;
      delay_empty <= 1'b1;
    end else begin
      delay_count <= delay_count_next;
      delay_full  <= delay_full_next;
      delay_empty <= delay_empty_next;
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  /* verilator lint_off PROCASSINIT */
  logic delay_was_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) delay_was_reset <= 1'b1;
    if (!rst && delay_was_reset &&
        (delay_full  != (delay_wr[4] != delay_rd[4] && delay_wr[3:0] == delay_rd[3:0]) ||
         delay_empty != (delay_wr == delay_rd)))
      $error("%m: delay flags differ from the pointers");
  end

  // registered flags against the expressions they stand for
  logic [2:0] check_head_word;
  logic [3:0] check_ip_word;

  always_ff @(posedge clk) begin
    if (take_first) begin
      check_head_word <= 3'd1;
      check_ip_word   <= '1;
    end else if (take_next) begin
      if (check_head_word != 3'd7) check_head_word <= check_head_word + 3'd1;
      if (check_head_word == 3'd3)
        check_ip_word <= in_type == 16'h8100 ? '1 : '0;
      else if (check_head_word > 3'd3 && check_ip_word != 4'd7)
        check_ip_word <= check_ip_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && delay_was_reset) begin
      if (first_ready != (!in_frame && !ending && !crc_busy) ||
          next_ready  != (in_frame && !ending && !crc_busy && !flush_pending) ||
          frame_open  != (in_frame && !ending) ||
          flush_cut   != (in_frame && !ending && flush_pending))
        $error("%m: take flags differ from the frame state");
      if (in_frame &&
          (udp_at_ports   != (udp_word == 6'd0) ||
           udp_at_length  != (udp_word == 6'd1) ||
           udp_at_payload != (udp_word >= 6'd2 && udp_word < 6'd18)))
        $error("%m: UDP word flags differ from udp_word %0d", udp_word);
      if (in_frame && {head_slot, 1'b0} != 8'(1) << check_head_word)
        $error("%m: head_slot %b differs from word %0d", head_slot, check_head_word);
      if (in_frame && ip_slot != (check_ip_word > 4'd7 ? 8'd0 : 8'(1) << check_ip_word))
        $error("%m: ip_slot %b differs from word %0d", ip_slot, check_ip_word);
      for (int k = 2; k < 17; k++)
        if (!$isunknown(payload_byte[5]) && dcid_fits[k] != (5'(k) < payload_byte[5][4:0]))
          $error("%m: dcid_fits[%0d] differs from the DCID length %0d", k, payload_byte[5][4:0]);
    end
  end
  // synthesis translate_on
`endif

  always_ff @(posedge clk) begin
    if (delay_push) delay_mem[delay_wr[3:0]] <= delay_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_wr <= '0;
      delay_rd <= '0;
    end else begin
      if (delay_push) delay_wr <= delay_wr + 1'b1;
      if (delay_pop)                 delay_rd <= delay_rd + 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // cell stage

  logic [4:0]         cell_words;
  logic [1:0]         cell_quarter;
  logic               cell_first;
  logic [127:0]       fill;
  logic [31:0]        held;
  logic               cell_end_seen;
  logic               cells_written;
  logic [4:0]         cells_count;
  logic [CELL_W-1:0]  handle;
  logic               final_write;

  logic        store;
  logic        skip;
  logic [3:0]  head_tag;
  logic        cell_room;
  logic        word_store;
  logic        quarter_full;
  logic        quarter_move;
  logic        quarter_last;

  // The first cell waits for the class, so that a frame whose headers are cut
  // short never writes cells.
  assign store = cells_written || (route_known_q && route_q == ROUTE_CELLS && class_known_q && !class_cut_q);
  assign skip  = !cells_written && route_known_q && (route_q != ROUTE_CELLS || (class_known_q && class_cut_q));

  // quarter hand-over
  // Words gather in fill, which moves to the cw register once it holds a
  // quarter. A full quarter moves before the frame end only when the held
  // word will follow it, so it is never the last quarter of a frame, and the
  // quarter from the frame end on waits for the FCS. Only the quarter that
  // completes the first cell waits for the class, because a cell without its
  // last quarter is never seen and the next frame writes over it.
  assign quarter_full = cell_words[4:2] > {1'b0, cell_quarter};
  assign quarter_last = cell_quarter == 2'd3 || (final_write && cell_words <= {1'b0, cell_quarter, 2'b00} + 5'd4);
  assign quarter_move = !cw_valid
                        && ((!skip && !cell_end_seen && quarter_full && (store || cell_quarter != 2'd3))
                            || final_write);

  assign head_tag   = delay_head[35:32];
  // Only the pop reads the room, and only without the frame end seen, so the
  // move is written out here without its own frame end and skip terms.
  assign cell_room  = skip || !quarter_full
                      || (!cw_valid && !quarter_last && (store || final_write || cell_quarter != 2'd3));

  // The head word is taken once the held word can go into the cell. A word is
  // held back one step because the last four bytes of a frame are its FCS.
  assign delay_pop = !delay_empty && !cell_end_seen && (head_tag == FW_SOF || head_tag == FW_ABORT || cell_room);

  // every word but the last is a whole one, so counting cells is enough
  assign word_store = delay_pop && head_tag != FW_SOF && head_tag != FW_ABORT && !skip
                      && cells_count < 5'(STORE_CELLS);

  always_ff @(posedge clk) begin
    if (rst) cw_valid <= 1'b0;
    else if (quarter_move) cw_valid <= 1'b1;
    else if (cw_ready) cw_valid <= 1'b0;

    if (quarter_move) begin
      cw.first   <= cell_first;
      cw.last    <= quarter_last;
      cw.quarter <= cell_quarter;
      cw.data    <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || end_release) begin
      cell_words    <= '0;
      cell_quarter  <= '0;
      cell_first    <= 1'b1;
      cell_end_seen <= 1'b0;
      cells_written <= 1'b0;
      cells_count   <= '0;
    end else begin
      if (cw_valid && cw_ready && cw.first && cw.last) begin
        cells_written <= 1'b1;
        handle        <= cw_cell;
      end

      if (word_store) begin
        for (int k = 0; k < 4; k++) if (cell_words[1:0] == 2'(k)) fill[32*k +: 32] <= held;
        cell_words <= cell_words + 5'd1;
      end else if (skip) begin
        cell_words <= '0;
      end
      if (skip) cell_quarter <= '0;

      // No word comes in with a last quarter, so the count restarts here.
      if (quarter_move && quarter_last) begin
        cell_words   <= '0;
        cell_quarter <= '0;
        cell_first   <= 1'b0;
        cells_count  <= cells_count + 1'b1;
      end else if (quarter_move) begin
        cell_quarter <= cell_quarter + 2'd1;
      end

      if (delay_pop) begin
        if (head_tag == FW_ABORT) cell_end_seen <= 1'b1;
        else begin
          held <= delay_head[31:0];
          if (fw_is_eof(head_tag)) cell_end_seen <= 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // descriptor

  logic   desc_loaded;
  logic   quic_class;
  logic   desc_load_early;
  logic   desc_load_end;
  logic   desc_end_bad;
  drop_e  desc_end_reason;
  logic [LEN_W-1:0] other_length;
  logic [15:0]  ip_frame_sum;
  logic [10:0]  ip_frame_length;
  logic         ip_frame_long;    // 2,048 bytes or more

  assign quic_class = class_q == CLS_SHORT || class_q == CLS_HANDSHAKE ||
                      class_q == CLS_INITIAL || class_q == CLS_ZERO_RTT;

  logic       ip_known;
  logic [5:0] ip_offset;

  assign ip_offset = (is_ipv6 ? 6'd40 : 6'd0) + (vlan ? 6'd18 : 6'd14);

  assign ip_frame_sum = (is_ipv6 ? ipv6_payload : ip_total) + 16'(ip_offset);

  always_ff @(posedge clk) begin
    ip_frame_length <= ip_frame_sum[10:0];
    ip_frame_long   <= ip_frame_sum[15:11] != '0;
    ip_known        <= is_ipv6 || (is_ipv4 && ipv4_ok);
  end

  // registered, like the classifier it goes with
  always_ff @(posedge clk) begin
    if (!ip_known) other_length <= '0;
    else if (!ip_frame_long && below(16'(ip_frame_length), 16'(MIN_FRAME))) other_length <= LEN_W'(MIN_FRAME);
    else if (ip_frame_long || !below(16'(ip_frame_length), 16'(MAX_FRAME + 1))) other_length <= '0;
    else other_length <= LEN_W'(ip_frame_length);
  end

  assign desc_load_early = in_frame && !ending && cells_written && class_known_q && !desc_loaded &&
                           (!quic_class || fp_done);

  logic             desc_load;
  class_e           desc_class;
  drop_e            desc_reason;
  logic [LEN_W-1:0] desc_length;
  logic [4:0]       desc_dcid_len;

  assign desc_load = desc_load_early || desc_load_end;
  assign fp_hold   = desc_load || desc_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid  <= 1'b0;
      desc_loaded <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) desc_valid <= 1'b0;
      if (end_release) desc_loaded <= 1'b0;

      if (desc_load) begin
        desc_valid  <= 1'b1;
        desc_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_dcid_len <= quic_class ? (class_q == CLS_SHORT ? 5'd17 : payload_byte[5][4:0]) : 5'd0;
      if (desc_load_end && desc_end_bad) begin
        desc_class  <= CLS_DROP;
        desc_reason <= desc_end_reason;
        desc_length <= other_length;
      end else begin
        desc_class  <= class_q;
        desc_reason <= drop_e'(class_q == CLS_DROP ? class_reason_q : DR_NONE);
        desc_length <= quic_class ? LEN_W'(udp_length) : other_length;
      end
    end
  end

  // DCID, captured in place
  // A short header's DCID starts at payload byte 1 and a long header's at
  // byte 6, so rotating the aligned word by one or two bytes puts DCID byte k
  // in lane k mod 4 and each byte has a single source. In payload word 0 the
  // header form is read from the word itself, and in payload word 1 the DCID
  // length. Later words compare against flags set with payload word 1, so
  // every byte enable is the take and a few registers. Capture stops once the
  // descriptor is loaded, and a class without a DCID clears it then.
  logic         dcid_long;
  logic [31:0]  dcid_word;
  logic [16:0]  dcid_take;
  logic [135:0] dcid;

  assign dcid_long  = payload_slot[0] ? aligned_word[7] : payload_byte[0][7];
  assign dcid_word  = dcid_long ? {aligned_word[15:0], aligned_word[31:16]}
                                : {aligned_word[7:0], aligned_word[31:8]};

  always_comb begin
    for (int k = 0; k < 17; k++) begin
      logic long_fits;
      logic short_form;
      long_fits  = k < 2 ? 5'(k) < aligned_word[12:8] : dcid_fits[k < 2 ? 2 : k];
      short_form = k < 3 ? !aligned_word[7] : !payload_byte[0][7];
      dcid_take[k] = take_next && l4_known && !desc_loaded &&
                     ((payload_byte[0][7] && payload_slot[(k + 6) / 4] && long_fits) ||
                      (short_form && payload_slot[(k + 1) / 4]));
    end
  end

  always_ff @(posedge clk) begin
    if (take_first || (desc_load && !quic_class)) dcid <= '0;
    else for (int k = 0; k < 17; k++) if (dcid_take[k]) dcid[135-8*k -: 8] <= dcid_word[8*(k%4) +: 8];
  end

  // The MAC, handle, DCID and fingerprint stay put until the frame is
  // released, which is after the arbiter took the descriptor.
  always_comb begin
    desc.port     = PORT_ID;
    desc.handle   = handle;
    desc.length   = desc_length;
    desc.cls      = desc_class;
    desc.reason   = desc_reason;
    desc.dcid     = dcid;
    desc.dcid_len = desc_dcid_len;
    desc.fp       = fp;
    desc.dst_mac  = dst_mac;
  end

  //--------------------------------------------------------------------------
  // end stage

  typedef enum logic [2:0] {
    END_IDLE, END_SETTLE, END_CELL, END_DESC, END_FRAME, END_OUTPUT
  } end_state_e;

  end_state_e end_state;
  logic [1:0] settle;
  drop_e      integrity;
  logic       frame_bad;
  logic [10:0] data_length;
  logic       udp_past_end;
  logic [11:0] udp_end;          // end of the datagram plus the FCS, below 2048 bytes of UDP length
  logic        udp_long;
  logic [6:0]  header_bytes;
  logic       report_ok;
  logic       cells_class;
  drop_e      event_reason;

  logic             end_good;
  logic [10:0]      end_length;
  logic [10:0]      end_rx_length;
  parse_outcome_e   event_outcome;
  drop_e            event_drop;
  logic [15:0]      event_length;

  assign header_bytes = (vlan ? 7'd22 : 7'd18) + (is_ipv6 ? 7'd40 : {1'b0, ihl, 2'b00});
  assign data_length  = 11'(rx_bytes - 16'd4);

  // End checks are registered. The end stage reads them only after its
  // settling cycles.
  logic  report_ok_now;
  drop_e integrity_now;

  always_ff @(posedge clk) begin
    udp_end      <= 12'(header_bytes) + 12'(udp_length[10:0]);
    udp_long     <= |udp_length[15:11];
    udp_past_end <= udp && (!l4_have[1] || udp_long || udp_end[11] || below(16'(rx_bytes), 16'(udp_end[10:0])));
    report_ok    <= report_ok_now;
    integrity    <= integrity_now;
  end

  // Payload words arrive in order, so the last one stands for all sixteen.
  assign report_ok_now = udp_length == 16'd72 && payload_have[15];
  assign cells_class   = route_q == ROUTE_CELLS;

  always_comb begin
    if (end_reason != DR_NONE)                                  integrity_now = end_reason;
    else if (rx_bytes[15:6] == '0)                              integrity_now = DR_RUNT;
    else if (!below(rx_bytes, vlan ? 16'(MAX_FRAME + 5) : 16'(MAX_FRAME + 1)))
                                                                integrity_now = DR_TOO_LONG;
    else if (!fcs_ok)                                           integrity_now = DR_FCS;
    else if (udp_past_end)                                      integrity_now = DR_MALFORMED;
    else                                                        integrity_now = DR_NONE;
  end

  assign frame_bad       = integrity != DR_NONE;
  assign desc_end_bad    = frame_bad;
  assign desc_end_reason = drop_e'(frame_bad ? integrity : class_reason_q);

  logic do_desc;
  logic do_frame_end;
  logic do_report;
  logic do_neighbour;

  assign desc_load_end = end_state == END_DESC && do_desc && !desc_loaded && (desc_end_bad || !quic_class || fp_done);

  // A class without a fingerprint clears it at the load. Written out from the
  // two load conditions, where the integrity and the fingerprint's done drop
  // out, so the clear does not wait for the end checks.
  assign fp_zero = !quic_class && !desc_loaded
                   && ((in_frame && !ending && cells_written && class_known_q) || (end_state == END_DESC && do_desc));

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && fp_zero != (desc_load && !quic_class)) $error("%m: fingerprint clear differs from the load");
  // synthesis translate_on
`endif

  always_ff @(posedge clk) begin
    frame_end_valid   <= 1'b0;
    parse_event_valid <= 1'b0;
    end_release       <= 1'b0;
    final_write       <= final_write && !(quarter_move && quarter_last);

    if (early_event) begin
      parse_event_valid <= 1'b1;
      event_outcome     <= PO_DROP;
      event_drop        <= early_reason;
      event_length      <= early_length;
    end

    if (rst) begin
      end_state           <= END_IDLE;
      final_write         <= 1'b0;
      report_in_valid     <= 1'b0;
      neighbour_req_valid <= 1'b0;
      neighbour_req_late  <= 1'b0;
    end else begin
      case (end_state)
        END_IDLE: begin
          settle <= '0;
          if (ending && cell_end_seen && !end_release && !crc_busy) end_state <= END_SETTLE;
        end

        // two cycles for the registered classifier to see the frame end
        END_SETTLE: begin
          settle <= settle + 1'b1;
          if (settle == 2'd2) begin
            do_report    <= route_q == ROUTE_REPORT && !frame_bad && report_ok;
            do_neighbour <= route_q == ROUTE_NEIGHBOUR && !frame_bad;
            end_state    <= END_CELL;

            // A frame that wrote no cell has no descriptor or end to wait
            // for. Skipping their steps keeps back-to-back reports within
            // their time on the wire.
            if (!cells_written && !cw_valid && !(cells_class && !frame_bad && cell_words != '0)) begin
              do_desc      <= 1'b0;
              do_frame_end <= 1'b0;
              end_state    <= END_FRAME;
            end

            if (frame_bad)                                         event_reason <= integrity;
            else if (route_q == ROUTE_REPORT && !report_ok)        event_reason <= DR_REPORT_BAD;
            else if (route_q == ROUTE_DROP)                        event_reason <= route_reason_q;
            else if (route_q == ROUTE_CELLS && class_q == CLS_DROP) event_reason <= class_reason_q;
            else                                                   event_reason <= DR_NONE;
            if (cells_class && !frame_bad && cell_words != '0) final_write <= 1'b1;
          end
        end

        END_CELL: begin
          if (!final_write && !cw_valid) begin
            do_desc      <= cells_written;
            do_frame_end <= cells_written;
            end_state    <= END_DESC;
          end
        end

        END_DESC: begin
          if (!do_desc || (desc_loaded && !desc_valid)) end_state <= END_FRAME;
        end

        END_FRAME: begin
          report_in_valid     <= do_report;
          neighbour_req_valid <= do_neighbour;
          neighbour_req_v6    <= !arp_q;
          neighbour_req_late  <= in_valid;
          if (do_frame_end) begin
            frame_end_valid <= 1'b1;
            end_good        <= !frame_bad;
            end_length      <= frame_bad ? {cells_count, 6'd0} : data_length;
            end_rx_length   <= below(rx_bytes, 16'd2047) ? 11'(rx_bytes) : 11'd2047;
          end
          end_state <= END_OUTPUT;
        end

        // The parse event and the release go with the last answer. A request
        // still held when the next frame's first word is at our input is marked
        // late, and the frame generator then drops it instead of loading it, so
        // a busy frame generator never stalls the port.
        END_OUTPUT: begin
          if (report_in_ready)     report_in_valid     <= 1'b0;
          if (neighbour_req_ready) neighbour_req_valid <= 1'b0;
          if (in_valid)            neighbour_req_late  <= 1'b1;
          if ((!report_in_valid || report_in_ready) && (!neighbour_req_valid || neighbour_req_ready)) begin
            parse_event_valid   <= 1'b1;
            event_outcome       <= parse_outcome_e'(desc_loaded  ? PO_DESC :
                                                    do_report    ? PO_REPORT :
                                                    do_neighbour ? PO_NEIGHBOUR : PO_DROP);
            event_drop          <= event_reason;
            event_length        <= rx_bytes;
            end_release         <= 1'b1;
            end_state           <= END_IDLE;
          end
        end

        default: end_state <= END_IDLE;
      endcase
    end
  end

  // The handle and the integrity reason hold from the end stage until the
  // release, so the frame end reads them in place.
  always_comb begin
    frame_end.port      = PORT_ID;
    frame_end.handle    = handle;
    frame_end.good      = end_good;
    frame_end.length    = end_length;
    frame_end.reason    = integrity;
    frame_end.rx_length = end_rx_length;

    parse_event.port    = PORT_ID;
    parse_event.outcome = event_outcome;
    parse_event.reason  = event_drop;
    parse_event.length  = event_length;
  end

  //--------------------------------------------------------------------------
  // report slot, held by the end stage

  assign report_in_slot = payload_byte[2];

  //--------------------------------------------------------------------------
  // copy RAM

  // Every word goes in as it is aligned, so the RAM needs no data mux. Words
  // 0 to 15 are the UDP payload or the solicitation target, with the ARP
  // target in word 3. Words 16 and 17 are frame bytes 6 to 13 (the source
  // MAC), word 18 the UDP ports, and words 19 to 22 IP header words 3, 4, 5
  // and 2. The ports win over IP header word 5, which only an IPv6 source uses.
  logic        capture;
  logic [4:0]  capture_addr;
  logic        copy_write;
  logic [4:0]  copy_write_addr;
  logic [31:0] copy_write_word;
  logic [31:0] copy_even [16];
  logic [31:0] copy_odd [16];

  // Payload word k is taken at UDP word k + 2.
  always_comb begin
    capture = 1'b1;
    if (head_slot[2])                    capture_addr = 5'd16;
    else if (head_slot[3])               capture_addr = 5'd17;
    else if (l4_known && udp_at_ports)   capture_addr = 5'd18;
    else if (ip_slot[3])                 capture_addr = 5'd19;
    else if (ip_slot[4])                 capture_addr = 5'd20;
    else if (ip_slot[5])                 capture_addr = 5'd21;
    else if (ip_slot[2])                 capture_addr = 5'd22;
    else if (arp_type && ip_slot[6])     capture_addr = 5'd3;
    else begin
      capture_addr = {1'b0, udp_word[3:0] - 4'd2};
      capture      = l4_known && udp_at_payload;
    end
  end

  // The write is registered, to keep the input handshake off the RAM enables.
  // It lands long before the end stage offers the frame.
  always_ff @(posedge clk) begin
    copy_write      <= !rst && take_next && capture;
    copy_write_addr <= capture_addr;
    copy_write_word <= aligned_word;
  end

  always_ff @(posedge clk) begin
    if (copy_write && !copy_write_addr[0]) copy_even[copy_write_addr[4:1]] <= copy_write_word;
    if (copy_write && copy_write_addr[0])  copy_odd[copy_write_addr[4:1]]  <= copy_write_word;
  end

  // block of eight bytes, the first in [63:56]
  function automatic logic [31:0] byte_order(input logic [31:0] w);
    return {w[7:0], w[15:8], w[23:16], w[31:24]};
  endfunction

  always_ff @(posedge clk) copy_block <= {byte_order(copy_even[copy_addr]), byte_order(copy_odd[copy_addr])};
endmodule

// The FCS and fingerprint units live in this file, so every file list that
// names the parser builds them.
/* verilator lint_off DECLFILENAME */

// FCS check of one frame, sixteen bits a cycle
module qlb_parser_crc (
  input  logic        clk,
  input  logic        init,       // before the first word of a frame
  input  logic        update,     // a word of count bytes
  input  logic [31:0] word,
  input  logic [2:0]  count,
  output logic        busy,       // the upper half of the last word is still to come
  output logic [15:0] upper,      // that upper half, bytes past the frame end cleared
  output logic        ok
);
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [31:0] data, input int bytes);
    logic [31:0] c;
    c = crc;
    for (int b = 0; b < bytes; b++)
      for (int i = 0; i < 8; i++)
        c = (c >> 1) ^ ((c[0] ^ data[8*b+i]) ? 32'hEDB88320 : 32'd0);
    return c;
  endfunction

  // Row o, bits [32*o +: 32], holds the bits of (state xor data) that output
  // bit o depends on. The upper half of the state only shifts down.
  function automatic logic [1023:0] rows_of();
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc_bits('0, 32'(1) << i, 2);
      for (int o = 0; o < 32; o++) rows[32*o + i] = column[o];
    end
    return rows;
  endfunction

  localparam logic [1023:0] SUM_ROWS = rows_of();

  // A frame of odd length gets a zero byte after its FCS, so every step takes
  // sixteen bits. The zero byte maps the residue through one more byte step,
  // and the check compares against that value instead.
  localparam logic [31:0] RESIDUE     = 32'hDEBB20E3;
  localparam logic [31:0] RESIDUE_ODD = crc_bits(RESIDUE, '0, 1);

  logic [31:0] crc;
  logic        upper_left;
  logic        odd;
  logic [15:0] data;
  logic [15:0] sum;
  logic [31:0] sum_tree;
  logic [31:0] crc_next;

  assign busy = upper_left;
  assign ok   = crc == (odd ? RESIDUE_ODD : RESIDUE);
  assign data = busy ? upper : {count == 3'd1 ? 8'd0 : word[15:8], word[7:0]};

  assign sum = crc[15:0] ^ data;

  always_comb begin
    for (int o = 0; o < 32; o++) sum_tree[o] = ^({16'd0, sum} & SUM_ROWS[32*o +: 32]);
  end

  assign crc_next = sum_tree ^ {16'd0, crc[31:16]};

  // The lower half of a word goes in as it is taken and the upper half on
  // the next cycle, while the header stage holds off its next word.
  // The header stage never updates at init or while busy, so the update
  // alone loads the upper half.
  always_ff @(posedge clk) begin
    if (init)                crc <= '1;
    else if (busy || update) crc <= crc_next;

    if (init)        odd <= 1'b0;
    else if (update) odd <= count[0];

    if (update) upper <= {count == 3'd3 ? 8'd0 : word[31:24], word[23:16]};
    upper_left <= update && (count[2] || count == 3'd3);
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (update && (init || busy)) $error("%m: update at init or while busy");
  // synthesis translate_on
`endif
endmodule

// Toeplitz path fingerprint over 18 bytes, four input bits a cycle.
// The key window holds only the 64 + BITS key bits that one step needs and is
// refilled from the configuration a chunk a cycle, during the headers and then
// beside each step, so the key is never loaded in parallel. A chunk is hashed
// as soon as its address word is captured. An IPv4 frame restarts the refill
// past the ten zero bytes of its mapped address, which keeps the hash of a
// minimum frame inside its time on the wire.
module qlb_parser_fp #(
  parameter int BITS = 4
) (
  input  logic         clk,
  input  logic         clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] key,          // key bit 0 in [255], bits 212 on unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ipv4,         // the input starts with ten zero bytes
  input  logic         start,        // the input format is known
  input  logic [4:0]   word_have,    // input words captured, address then port
  input  logic [143:0] data,         // byte 0 in [143:136]
  input  logic         hold,         // keep the fingerprint as it is
  input  logic         zero,         // clear the fingerprint
  output logic [63:0]  fp,
  output logic         done
);
  localparam int WINDOW  = 64 + BITS;
  localparam int PREFILL = WINDOW / BITS;
  localparam int CHUNKS  = 144 / BITS;
  localparam int KEYS    = PREFILL + CHUNKS;
  localparam int SKIP    = 80 / BITS;     // chunks of the zero bytes of a mapped IPv4 address
  localparam int PER_WORD = 32 / BITS;
  localparam int WORDS    = (CHUNKS + PER_WORD - 1) / PER_WORD;

  // The selects are one-hot shift registers, because an AND-OR select packs
  // into fewer LUTs than a mux tree on a binary count.
  logic [KEYS-1:0]   key_select;
  logic [CHUNKS-1:0] data_select;
  logic [WORDS-1:0]  word_left;
  logic [WINDOW-1:0] window;
  logic [BITS-1:0]   chunk;
  logic              chunk_valid;
  logic              chunk_last;
  logic [BITS-1:0]   key_chunk;
  logic [BITS-1:0]   data_chunk;
  logic              prefill;
  logic              can_load;
  logic              skipped;
  logic              skip;
  logic [63:0]       sum;

  // captured words with chunks still to hash
  for (genvar w = 0; w < WORDS; w++) begin : g_word_left
    localparam int SIZE = w == WORDS - 1 ? CHUNKS - PER_WORD * w : PER_WORD;
    assign word_left[w] = word_have[w] && |data_select[PER_WORD*w +: SIZE];
  end

  always_comb begin
    key_chunk = '0;
    for (int n = 0; n < KEYS; n++) key_chunk = key_chunk | (key[255 - BITS*n -: BITS] & {BITS{key_select[n]}});
    data_chunk = '0;
    for (int n = 0; n < CHUNKS; n++) data_chunk = data_chunk | (data[143 - BITS*n -: BITS] & {BITS{data_select[n]}});
    sum = fp;
    for (int t = 0; t < BITS; t++) sum = sum ^ (window[WINDOW-1-t -: 64] & {64{chunk[BITS-1-t]}});
  end

  // The IPv4 type is known before the format is, so no chunk has been hashed
  // when the skip restarts the prefill.
  assign skip     = ipv4 && !skipped;
  assign can_load = !prefill && start && |word_left;

  always_ff @(posedge clk) begin
    if (clear || skip) begin
      key_select         <= '0;
      key_select[0]      <= clear;
      key_select[SKIP]   <= !clear;
      data_select        <= '0;
      data_select[0]     <= clear;
      data_select[SKIP]  <= !clear;
    end else begin
      if (prefill || chunk_valid) key_select <= key_select << 1;
      if (can_load)               data_select <= data_select << 1;
    end
  end

  // prefill, until its last chunk is in the window
  always_ff @(posedge clk) begin
    if (clear || skip) prefill <= 1'b1;
    else if (key_select[skipped ? SKIP + PREFILL - 1 : PREFILL - 1]) prefill <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      chunk_valid <= 1'b0;
      chunk_last  <= 1'b0;
      done        <= 1'b0;
      skipped     <= 1'b0;
    end else begin
      if (skip) skipped <= 1'b1;

      if (prefill || chunk_valid) window <= {window[WINDOW-BITS-1:0], key_chunk};

      chunk_valid <= can_load;
      chunk_last  <= can_load && data_select[CHUNKS-1];
      if (can_load) chunk <= data_chunk;

      if (chunk_valid && chunk_last) done <= 1'b1;
    end
  end

  // The descriptor reads the fingerprint in place. Other classes clear it
  // through the flip-flop reset, which saves a LUT on each bit.
  always_ff @(posedge clk) begin
    if (clear || zero)             fp <= '0;
    else if (chunk_valid && !hold) fp <= sum;
  end
endmodule

/* verilator lint_on DECLFILENAME */
