// Frame generator: report acknowledgements, ARP replies and neighbour advertisements
//
// One frame is built at a time, written to the cell buffer a quarter cell at a time and then
// linked to its output. A neighbour request is loaded from its parser's copy port, which
// releases the parser, and then searches the 16-entry table one entry a cycle. The addresses
// of the ICMPv6 checksum are summed as they load and the MAC in G_SUM. A request with no
// valid entry for its port, or one that its parser marks late before we pick it, is dropped
// and counted.
module qlb_host_framegen
  import qlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [15:0]            report_port,
  input  logic [31:0]            card_ipv4,
  input  cfg_bus_t               cfg_bus,

  // neighbour table writes
  input  logic                   nb_wr_valid,
  input  logic [3:0]             nb_wr_index,
  input  logic [127:0]           nb_wr_addr,
  input  logic [47:0]            nb_wr_mac,
  input  logic                   nb_wr_entry_valid,
  input  logic [NUM_PORTS-1:0]   nb_wr_ports,

  // requests
  input  logic [NUM_PORTS-1:0]   neighbour_req_valid,
  output logic [NUM_PORTS-1:0]   neighbour_req_ready,
  input  logic [NUM_PORTS-1:0]   neighbour_req_v6,
  input  logic [NUM_PORTS-1:0]   neighbour_req_late,
  output logic                   copy_want,
  output logic [PORT_W-1:0]      copy_port,
  input  logic                   copy_start,
  input  logic                   copy_read_last,   // the parser reads block 11 of our load
  input  logic                   block_valid,
  input  logic [3:0]             block_index,
  input  logic [63:0]            block,
  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [PORT_W-1:0]      ack_port,
  input  logic [47:0]            ack_mac,
  input  logic [31:0]            ack_ip,
  input  logic [15:0]            ack_udp,
  input  logic [127:0]           ack_payload,

  // cell buffer and linking
  output logic                   cw_valid,
  input  logic                   cw_ready,
  output cell_write_t            cw,
  input  logic [CELL_W-1:0]      cw_cell,
  output logic                   gen_valid,
  input  logic                   gen_ready,
  output gen_link_t              gen,

  // counting
  output logic                   drop_valid,
  output logic                   event_ack,
  output logic                   event_arp,
  output logic                   event_na
);

  // Neighbour addresses and flags are kept in four block RAM lanes, one entry a row.
  //
  // A block RAM read of the row being written returns undefined data, so we drop that read
  // and read the row again in the next cycle. The search then waits a cycle.
  logic [47:0]  nb_mac_mem [16];
  logic [134:0] ram_write_data;
  logic [3:0]   ram_read_row;
  logic [134:0] ram_q;
  logic         ram_collision;

  always_ff @(posedge clk) begin
    if (nb_wr_valid) nb_mac_mem[nb_wr_index] <= nb_wr_mac;
  end

  assign ram_write_data = {nb_wr_ports, nb_wr_entry_valid, nb_wr_addr};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    localparam int W = l == 3 ? 27 : 36;
    (* ram_style = "block", no_rw_check *) logic [W-1:0] mem [16];
    logic [W-1:0] q;

    always_ff @(posedge clk) begin
      if (nb_wr_valid) mem[nb_wr_index] <= ram_write_data[36*l +: W];
      q <= mem[ram_read_row];
`ifndef SYNTHESIS
      // synthesis translate_off
`ifdef QLB_EBR_COLLISION
      // The model returns the inverse of the stored word on a collision, so that a test
      // sees any use of the read that the EBR leaves undefined.
      if (nb_wr_valid && nb_wr_index == ram_read_row) q <= ~mem[ram_read_row];
`endif
      // synthesis translate_on
`endif
    end

    assign ram_q[36*l +: W] = q;
  end

  typedef enum logic [3:0] {
    G_IDLE, G_COPY, G_SEARCH, G_SUM, G_ACK_SUM, G_BUILD, G_WRITE, G_LINK, G_RELEASE, G_LOAD
  } gen_state_e;

  typedef enum logic [1:0] {F_ACK, F_ARP, F_NA} frame_kind_e;

  gen_state_e  state;
  frame_kind_e kind;
  logic [2:0]  req_port;
  logic [NUM_PORTS-1:0] req_select;
  logic [2:0]  rr_next;
  logic [3:0]  search_index;
  logic [7:0]  sum_select;   // one-hot, MAC word k in step k
  logic [20:0] sum_acc;
  logic [15:0] checksum;
  logic [2:0]  quarter;
  logic [2:0]  quarters;
  logic [CELL_W-1:0] first_cell;

  // The request is loaded from blocks 0 and 1 (the target) and 8 to 11 (the Ethernet source
  // and the addresses of IP header words 2 to 5).
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic              v6;
    logic [47:0]       src_mac;
    logic [127:0]      src_ip;    // IPv4 as ::ffff:a.b.c.d
  } request_t;

  request_t req;

  // Target address, kept apart from the request so that the zeros of an ARP target go
  // through the flip-flop reset. An ARP request keeps its target in block 1 and gets the
  // ::ffff: prefix here.
  logic [127:0] target_ip;
  logic         load_target_high, load_target_low;

  assign load_target_high = state == G_LOAD && block_valid && block_index == 4'd0;
  assign load_target_low  = state == G_LOAD && block_valid && block_index == 4'd1;

  always_ff @(posedge clk) begin
    if (rst || (load_target_high && !req.v6)) target_ip[127:64] <= '0;
    else if (load_target_high)                target_ip[127:64] <= block;

    if (rst || (load_target_low && !req.v6))  target_ip[63:48] <= '0;
    else if (load_target_low)                 target_ip[63:48] <= block[63:48];

    if (rst)                  target_ip[47:0] <= '0;
    else if (load_target_low) target_ip[47:0] <= {req.v6 ? block[47:32] : 16'hFFFF, block[31:0]};
  end

  // request selection
  logic       req_found;
  logic [2:0] req_pick;

  assign {req_found, req_pick} = port_round_robin(neighbour_req_valid & ~neighbour_req_late, rr_next);

  assign copy_want = state == G_COPY;
  assign copy_port = req_port;

  // Table search, with the read, the four word compares and their AND each registered,
  // because the block RAM's clock-to-out leaves no room for a 128-bit compare behind it.
  //
  // The MAC of a row is read from the LUT RAM a cycle after its block RAM read. The only
  // write that lands in between is one that collides with that read, and a collided read
  // never matches, so the MAC always belongs to the addresses compared. The matching MAC
  // is then held in match_mac until the next search.
  logic [127:0]       entry_addr;
  logic [3:0]         entry_row;
  logic [NUM_PORTS:0] entry_flags;
  logic               entry_valid, entry_last;
  logic               part_valid, part_last;
  logic [3:0]         part_equal;
  logic [47:0]        part_mac;
  logic               match_hit, match_last;
  logic [47:0]        match_mac;
  logic               scanning;
  logic               unspecified_source;

  assign ram_read_row  = search_index;
  assign ram_collision = nb_wr_valid && nb_wr_index == ram_read_row;
  assign entry_addr    = ram_q[127:0];
  assign entry_flags   = ram_q[134:128];

  // The source is complete when the search starts, and the first match is three cycles
  // later, so the 128-bit zero test is registered.
  always_ff @(posedge clk) unspecified_source <= req.v6 && req.src_ip == '0;

  always_ff @(posedge clk) begin
    if (rst || state != G_SEARCH) begin
      entry_valid <= 1'b0;
      entry_last  <= 1'b0;
      part_valid  <= 1'b0;
      part_last   <= 1'b0;
      match_hit   <= 1'b0;
      match_last  <= 1'b0;
    end else begin
      entry_valid <= scanning && !ram_collision;
      entry_last  <= search_index == 4'd15;
      part_valid  <= entry_valid && entry_flags[0] && entry_flags[1 + req.port];
      part_last   <= entry_valid && entry_last;
      match_hit   <= part_valid && part_equal == 4'hF;
      match_last  <= part_last;
    end
    for (int k = 0; k < 4; k++) part_equal[k] <= entry_addr[32*k +: 32] == target_ip[32*k +: 32];
    entry_row <= search_index;
    part_mac  <= nb_mac_mem[entry_row];
    if (state == G_SEARCH && !match_hit) match_mac <= part_mac;
  end

  // The addresses of an advertisement are summed from the blocks as they load, the target
  // twice, and the MAC is added in G_SUM. An ARP request sums words it never uses. The two
  // 16-bit words of each half of a block are added and registered first, with the halves
  // that are not address words cleared.
  logic [16:0] sum_high, sum_low;
  logic        sum_double;
  logic [17:0] block_sum;
  logic [15:0] mac_word;

  always_ff @(posedge clk) begin
    if (rst || !(state == G_LOAD && block_valid && block_index inside {4'd0, 4'd1, 4'd10, 4'd11}))
      sum_high <= '0;
    else
      sum_high <= 17'(block[63:48]) + 17'(block[47:32]);
    if (rst || !(state == G_LOAD && block_valid && block_index inside {4'd0, 4'd1, 4'd9, 4'd10}))
      sum_low <= '0;
    else
      sum_low <= 17'(block[31:16]) + 17'(block[15:0]);
    sum_double <= block_index[3:1] == 3'd0;
  end

  assign block_sum = 18'(sum_high) + 18'(sum_low);

  always_comb begin
    mac_word = '0;
    for (int k = 0; k < 3; k++) if (sum_select[k]) mac_word |= match_mac[47 - 16*k -: 16];
  end

  function automatic logic [15:0] fold(input logic [20:0] total);
    logic [16:0] once;
    once = 17'(total[15:0]) + 17'(total[20:16]);
    return ~(once[15:0] + 16'(once[16]));
  endfunction

  // frame bytes of each kind, wire order
  logic [7:0]  ack_frame [64];
  logic [7:0]  arp_frame [64];
  logic [7:0]  na_frame [96];

  // The card address and report port of an acknowledgement are held from G_ACK_SUM, so a
  // configuration write that arrives while the frame is written cannot split it or its
  // checksum.
  logic [31:0] frame_ip;
  logic [15:0] frame_udp;

  always_ff @(posedge clk) begin
    if (state == G_ACK_SUM) begin
      frame_ip  <= card_ipv4;
      frame_udp <= report_port;
    end
  end

  // Every generated frame leaves from the MAC of its own port, which only quarter 0 carries.
  // The port MACs are kept in LUT RAM and written from the bus that leaves our node, a cycle
  // after the node applies the write. Quarter 0 is always taken in the cycle after G_BUILD,
  // so it gets the MAC that the node's copy held in G_BUILD.
  //
  // PORT_MAC_HI and PORT_MAC_LO of port p are at 0x18 + 2p and 0x19 + 2p, so address bits
  // [4:1] plus 4 give row p. A half that has not been written since reset reads as zero,
  // the reset value.
  logic [15:0]          mac_high_mem [16];
  logic [31:0]          mac_low_mem [16];
  logic [NUM_PORTS-1:0] mac_high_set, mac_low_set;
  logic [NUM_PORTS-1:0] mac_high_write, mac_low_write;
  logic [3:0]           mac_write_row;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      mac_high_write[p] = cfg_bus.valid && cfg_bus.addr == 16'h0018 + 16'(2*p);
      mac_low_write[p]  = cfg_bus.valid && cfg_bus.addr == 16'h0019 + 16'(2*p);
    end
  end

  assign mac_write_row = cfg_bus.addr[4:1] + 4'd4;

  always_ff @(posedge clk) begin
    if (mac_high_write != '0) mac_high_mem[mac_write_row] <= cfg_bus.data[15:0];
    if (mac_low_write != '0)  mac_low_mem[mac_write_row]  <= cfg_bus.data;
    if (rst) begin
      mac_high_set <= '0;
      mac_low_set  <= '0;
    end else begin
      mac_high_set <= mac_high_set | mac_high_write;
      mac_low_set  <= mac_low_set | mac_low_write;
    end
  end

  logic [PORT_W-1:0] frame_port;
  logic              mac_high_ok, mac_low_ok;
  logic [47:0]       frame_mac;

  assign frame_port = kind == F_ACK ? ack_port : req_port;

  always_comb begin
    mac_high_ok = 1'b0;
    mac_low_ok  = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (frame_port == PORT_W'(p)) {mac_high_ok, mac_low_ok} = {mac_high_set[p], mac_low_set[p]};
  end

  assign frame_mac = {mac_high_ok ? mac_high_mem[4'(frame_port)] : 16'h0,
                      mac_low_ok  ? mac_low_mem[4'(frame_port)]  : 32'h0};

  always_comb begin
    for (int b = 0; b < 64; b++) ack_frame[b] = 8'h00;
    for (int b = 0; b < 6; b++) begin
      ack_frame[b]     = ack_mac[47 - 8*b -: 8];
      ack_frame[6 + b] = frame_mac[47 - 8*b -: 8];
    end
    ack_frame[12] = 8'h08;
    ack_frame[14] = 8'h45;
    ack_frame[17] = 8'd44;
    ack_frame[20] = 8'h40;
    ack_frame[22] = 8'd64;
    ack_frame[23] = 8'd17;
    ack_frame[24] = checksum[15:8];
    ack_frame[25] = checksum[7:0];
    for (int b = 0; b < 4; b++) begin
      ack_frame[26 + b] = frame_ip[31 - 8*b -: 8];
      ack_frame[30 + b] = ack_ip[31 - 8*b -: 8];
    end
    ack_frame[34] = frame_udp[15:8];
    ack_frame[35] = frame_udp[7:0];
    ack_frame[36] = ack_udp[15:8];
    ack_frame[37] = ack_udp[7:0];
    ack_frame[39] = 8'd24;
    for (int b = 0; b < 16; b++) ack_frame[42 + b] = ack_payload[127 - 8*b -: 8];
  end

  // An ARP reply goes to the sender hardware address, which is not always the Ethernet
  // source (a proxy or bridge may have sent the request). It is IP header word 2 and the
  // upper half of word 3, so it sits in src_ip[127:80].
  always_comb begin
    for (int b = 0; b < 64; b++) arp_frame[b] = 8'h00;
    for (int b = 0; b < 6; b++) begin
      arp_frame[b]      = req.src_ip[127 - 8*b -: 8];
      arp_frame[6 + b]  = frame_mac[47 - 8*b -: 8];
      arp_frame[22 + b] = match_mac[47 - 8*b -: 8];
      arp_frame[32 + b] = req.src_ip[127 - 8*b -: 8];
    end
    arp_frame[12] = 8'h08;
    arp_frame[13] = 8'h06;
    arp_frame[15] = 8'h01;
    arp_frame[16] = 8'h08;
    arp_frame[18] = 8'd6;
    arp_frame[19] = 8'd4;
    arp_frame[21] = 8'd2;
    for (int b = 0; b < 4; b++) begin
      arp_frame[28 + b] = target_ip[31 - 8*b -: 8];
      arp_frame[38 + b] = req.src_ip[31 - 8*b -: 8];
    end
  end

  always_comb begin
    for (int b = 0; b < 96; b++) na_frame[b] = 8'h00;
    for (int b = 0; b < 6; b++) begin
      na_frame[b]      = req.src_mac[47 - 8*b -: 8];
      na_frame[6 + b]  = frame_mac[47 - 8*b -: 8];
      na_frame[80 + b] = match_mac[47 - 8*b -: 8];
    end
    na_frame[12] = 8'h86;
    na_frame[13] = 8'hDD;
    na_frame[14] = 8'h60;
    na_frame[19] = 8'd32;
    na_frame[20] = 8'd58;
    na_frame[21] = 8'd255;
    for (int b = 0; b < 16; b++) begin
      na_frame[22 + b] = target_ip[127 - 8*b -: 8];
      na_frame[38 + b] = req.src_ip[127 - 8*b -: 8];
      na_frame[62 + b] = target_ip[127 - 8*b -: 8];
    end
    na_frame[54] = 8'd136;
    na_frame[56] = checksum[15:8];
    na_frame[57] = checksum[7:0];
    na_frame[58] = 8'h60;
    na_frame[78] = 8'd2;
    na_frame[79] = 8'd1;
  end

  // Quarter data through a registered one-hot select of kind and quarter (acknowledgement
  // quarters 0 to 3, ARP 4 to 7, advertisement 8 to 13), so that each data bit is an AND-OR
  // of its few non-constant sources.
  logic [13:0]  part;
  logic [127:0] quarter_data;

  always_comb begin
    quarter_data = '0;
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < 16; b++) begin
        if (part[q])     quarter_data[8*b +: 8] |= ack_frame[16*q + b];
        if (part[4 + q]) quarter_data[8*b +: 8] |= arp_frame[16*q + b];
      end
    for (int q = 0; q < 6; q++)
      for (int b = 0; b < 16; b++)
        if (part[8 + q]) quarter_data[8*b +: 8] |= na_frame[16*q + b];
  end

  // An advertisement (86 bytes) takes six quarters, the other frames four.
  assign quarters = kind == F_NA ? 3'd6 : 3'd4;

  // Request release
  // The parser is released when it reads the last block of our load, so the search and the
  // frame go on without it. A late request is released unanswered unless it is the one being
  // loaded, lowest port first, and one a cycle so that each drop is counted apart. The ready
  // goes to the hold links in the core, so it is a register. The late requests are
  // registered in late_waiting first, which keeps the hold links' valid a single AND from
  // the ready, and a port leaves late_waiting in the cycle it is selected.
  logic                 load_release, search_drop;
  logic [NUM_PORTS-1:0] late_waiting, late_first, late_select;

  assign load_release = state == G_LOAD && copy_read_last;
  assign search_drop  = state == G_SEARCH && (match_hit ? unspecified_source : match_last);

  always_comb begin
    late_first = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) if (late_waiting[p]) late_first = NUM_PORTS'(1 << p);
    late_select = search_drop ? '0 : late_first & neighbour_req_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_waiting        <= '0;
      neighbour_req_ready <= '0;
    end else begin
      late_waiting        <= neighbour_req_valid & neighbour_req_late & ~neighbour_req_ready & ~late_select &
                             ~(state == G_COPY || state == G_LOAD ? req_select : '0);
      neighbour_req_ready <= (load_release ? req_select : '0) | late_select;
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // A release only for a port with a request, and exactly one for each request picked,
  // before its search
  logic request_open;

  always_ff @(posedge clk) begin
    if (rst) request_open <= 1'b0;
    else if (state == G_IDLE && !ack_valid && req_found) request_open <= 1'b1;
    else if (load_release) request_open <= 1'b0;
    if (!rst && (neighbour_req_ready & ~neighbour_req_valid) != '0)
      $error("%m: neighbour_req_ready %b without a request, %b", neighbour_req_ready, neighbour_req_valid);
    if (!rst && load_release && !request_open)
      $error("%m: second release of the request of port %0d", req_port);
    if (!rst && state == G_SEARCH && request_open)
      $error("%m: search of port %0d before its release", req_port);
  end
  // synthesis translate_on
`endif

  assign ack_ready = state == G_RELEASE && kind == F_ACK;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= G_IDLE;
      kind         <= F_ACK;
      req_port     <= '0;
      req_select   <= '0;
      req          <= '0;
      rr_next      <= '0;
      search_index <= '0;
      scanning     <= 1'b0;
      sum_select   <= '0;
      sum_acc      <= '0;
      checksum     <= '0;
      quarter      <= '0;
      part         <= '0;
      first_cell   <= '0;
      cw_valid     <= 1'b0;
      cw           <= '0;
      gen_valid    <= 1'b0;
      gen          <= '0;
      drop_valid   <= 1'b0;
      event_ack    <= 1'b0;
      event_arp    <= 1'b0;
      event_na     <= 1'b0;
    end else begin
      drop_valid <= search_drop || late_select != '0;
      event_ack  <= 1'b0;
      event_arp  <= 1'b0;
      event_na   <= 1'b0;

      if (state == G_LOAD || state == G_SEARCH)
        sum_acc <= sum_acc + (sum_double ? 21'({block_sum, 1'b0}) : 21'(block_sum));

      case (state)
        G_IDLE: begin
          quarter <= '0;
          if (ack_valid) begin
            kind  <= F_ACK;
            state <= G_ACK_SUM;
          end else if (req_found) begin
            req_port <= req_pick;
            for (int p = 0; p < NUM_PORTS; p++) req_select[p] <= req_pick == 3'(p);
            req.port <= req_pick;
            req.v6   <= neighbour_req_v6[req_pick];
            rr_next  <= req_pick == 3'(NUM_PORTS - 1) ? 3'd0 : req_pick + 3'd1;
            sum_acc  <= 21'h0EA5B;
            state    <= G_COPY;
          end
        end

        G_COPY: if (copy_start) state <= G_LOAD;

        // An ARP request keeps the sender address in IP header words 3 and 4.
        G_LOAD: if (block_valid) begin
          case (block_index)
            4'd0, 4'd1: ;
            4'd8:  req.src_mac           <= block[63:16];
            4'd9:  begin
              req.src_ip[95:64] <= block[31:0];
              if (!req.v6) req.src_ip[31:16] <= block[15:0];
            end
            4'd10: begin
              if (req.v6) req.src_ip[63:0]  <= block;
              else        req.src_ip[15:0]  <= block[63:48];
            end
            default: begin
              req.src_ip[127:96] <= block[63:32];
              search_index       <= '0;
              scanning           <= 1'b1;
              state              <= G_SEARCH;
            end
          endcase
        end

        // IPv4 header checksum, folded in the build step
        G_ACK_SUM: begin
          sum_acc  <= 21'h0C53D + 21'(card_ipv4[31:16]) + 21'(card_ipv4[15:0]) +
                      21'(ack_ip[31:16]) + 21'(ack_ip[15:0]);
          state    <= G_BUILD;
        end

        G_SEARCH: begin
          if (!ram_collision) begin
            if (search_index == 4'd15) scanning <= 1'b0;
            else search_index <= search_index + 4'd1;
          end
          if (match_hit) begin
            kind       <= req.v6 ? F_NA : F_ARP;
            sum_select <= 8'd1;
            if (unspecified_source) begin
              state <= G_IDLE;
            end else begin
              state <= req.v6 ? G_SUM : G_BUILD;
            end
          end else if (match_last) begin
            state <= G_IDLE;
          end
        end

        // MAC words of the ICMPv6 checksum, in the first three of eight cycles
        G_SUM: begin
          sum_acc   <= sum_acc + 21'(mac_word);
          sum_select <= sum_select << 1;
          if (sum_select[7]) state <= G_BUILD;
        end

        G_BUILD: begin
          checksum <= fold(sum_acc);
          case (kind)
            F_ACK:   part <= 14'd1;
            F_ARP:   part <= 14'd1 << 4;
            default: part <= 14'd1 << 8;
          endcase
          state <= G_WRITE;
        end

        G_WRITE: begin
          if (cw_valid && cw_ready && cw.first) first_cell <= cw_cell;
          if (!cw_valid || cw_ready) begin
            if (quarter == quarters) begin
              cw_valid <= 1'b0;
              state    <= G_RELEASE;
            end else begin
              cw_valid   <= 1'b1;
              cw.first   <= !quarter[2];
              cw.last    <= quarter[1:0] == 2'd3 || quarter == quarters - 3'd1;
              cw.quarter <= quarter[1:0];
              cw.data    <= quarter_data;
              part       <= part << 1;
              quarter    <= quarter + 3'd1;
            end
          end
        end

        G_RELEASE: begin
          gen_valid    <= 1'b1;
          gen.handle   <= first_cell;
          gen.out_port <= kind == F_ACK ? ack_port : req_port;
          gen.length   <= kind == F_NA ? LEN_W'(86) : LEN_W'(60);
          state        <= G_LINK;
        end

        G_LINK: if (gen_ready) begin
          gen_valid <= 1'b0;
          event_ack <= kind == F_ACK;
          event_arp <= kind == F_ARP;
          event_na  <= kind == F_NA;
          state     <= G_IDLE;
        end

        default: state <= G_IDLE;
      endcase
    end
  end

endmodule
