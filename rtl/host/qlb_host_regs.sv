// Core-side register file, staging windows and commit strobes
//
// Bridge requests are taken one at a time in FIFO order. Writes apply in one cycle, except
// RPT_COMMIT and RPT_SEQ, which wait for the report unit, and KEY_COMMIT, which waits for the
// decryptors. A configuration write leaves on the configuration bus and is kept here only in
// the block RAM copy that reads come from. After a core reset a sweep writes the reset values
// into that copy and zeros into the server, MAC, neighbour and bucket tables, and table
// writes wait until it is done.
module qlb_host_regs
  import qlb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_ready,
  output logic                      ready,

  // bridge
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [15:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_ready,
  output logic                      bus_rvalid,
  output logic                      bus_rok,
  output logic [31:0]               bus_rdata,

  // configuration and table writes
  output cfg_bus_t                  cfg_bus,
  output logic                      srv_wr_valid,
  output server_write_t             srv_wr,
  output logic                      bkt_wr_valid,
  output bucket_write_t             bkt_wr,
  output logic                      mac_wr_valid,
  output mac_write_t                mac_wr,
  output logic                      key_wr_valid,
  output key_write_t                key_wr,
  input  logic                      key_wr_done,
  input  logic                      key_wr_refused,
  input  logic [NUM_CODEPOINTS-1:0] key_ready,

  // report keys and sequence numbers
  output logic                      rpt_commit_valid,
  input  logic                      rpt_commit_ready,
  output logic [7:0]                rpt_commit_slot,
  output logic                      rpt_commit_key_write,
  output logic [127:0]              rpt_commit_key,
  output logic [31:0]               rpt_commit_seq,
  output logic                      seq_rd_start,
  output logic [7:0]                seq_rd_slot,
  input  logic                      seq_rd_done,
  input  logic [31:0]               seq_rd_data,

  // neighbour table of the frame generator
  output logic                      nb_wr_valid,
  output logic [3:0]                nb_wr_index,
  output logic [127:0]              nb_wr_addr,
  output logic [47:0]               nb_wr_mac,
  output logic                      nb_wr_entry_valid,
  output logic [NUM_PORTS-1:0]      nb_wr_ports,

  // counters and gauges
  output logic                      cnt_rd_start,
  output logic [6:0]                cnt_rd_index,
  input  logic                      cnt_rd_done,
  input  logic [31:0]               cnt_rd_data,
  input  logic [15:0]               records_in_use,
  input  logic [15:0]               table_entries
);

  // Staging registers. The key, report key and neighbour entry are staged in the output
  // registers themselves, because their consumers read them only while the valid is high
  // and no write is taken until the commit has been accepted.
  logic         key_refused;
  logic [7:0]   srv_index;
  logic [2:0][31:0] srv_sid;
  logic [47:0]  srv_mac;
  logic [4:0]   srv_ctrl;
  logic [7:0]   rpt_index;
  logic [7:0]   mac_index;
  logic [19:0]  mac_hi;
  logic [31:0]  mac_lo;
  logic [3:0]   nb_index;
  logic [31:0]  card_ipv4;

  // address classes
  logic [15:0] addr;
  logic        is_counter, is_gauge, is_bucket, is_seq;
  logic [6:0]  counter_index;
  logic [31:0] gauge_value;

  assign addr = bus_addr;

  always_comb begin
    is_counter    = 1'b0;
    is_gauge      = 1'b0;
    counter_index = '0;
    gauge_value   = '0;
    if (addr[15:7] == 9'h010 && addr[6:4] < 3'd6 && addr[3:0] < 4'd10) begin
      is_counter    = 1'b1;
      counter_index = {addr[6:4], 3'b000} + 7'({addr[6:4], 1'b0}) + 7'(addr[3:0]);
    end
    if (addr[15:5] == 11'h044 && addr[4:0] < 5'd18) begin
      is_counter    = 1'b1;
      counter_index = 7'd60 + 7'(addr[4:0]);
    end
    if (addr[15:4] == 12'h08A) begin
      if (addr[3:0] < 4'd14) begin
        is_counter    = 1'b1;
        counter_index = 7'd78 + 7'(addr[3:0]);
      end else begin
        is_gauge    = 1'b1;
        gauge_value = addr[0] ? 32'(table_entries) : 32'(records_in_use);
      end
    end
  end

  assign is_bucket = addr[15:12] == 4'h1;
  assign is_seq    = addr == 16'h005E;

  // reset value and field mask of each stored register
  function automatic logic [31:0] reset_value(input logic [6:0] a);
    case (a)
      7'h26:   return {16'd7447, 16'd443};
      7'h27:   return 32'd8388608;
      7'h28:   return 32'd10;
      7'h29:   return 32'd300;
      7'h2A:   return 32'd2048;
      7'h2B:   return 32'd64;
      7'h2C:   return 32'd256;
      7'h2D:   return 32'd256;
      7'h2E:   return 32'd160;
      7'h2F:   return 32'd480;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [6:0] a);
    if (a[6:3] == 4'h2 && a[2:1] != 2'b11) return 32'h73;
    if (a[6:3] == 4'h3 || a[6:2] == 5'h08 || a[6:1] == 6'h12)
      return a[0] ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    if (a[6:2] == 5'h0C) return 32'hFFFF_FFFF;
    if (a[6:3] == 4'h7) return 32'hFFFF_FFFF;
    if (a[6:1] == 6'h21 || a[6:1] == 6'h22) return 32'hFFFF_FFFF;
    if (a[6:2] == 5'h14 && a[1:0] != 2'b00) return 32'hFFFF_FFFF;
    if (a[6:2] == 5'h16 && a[1:0] != 2'b00 || a == 7'h5C) return 32'hFFFF_FFFF;
    if (a[6:2] == 5'h1A && a[1:0] != 2'b00 || a == 7'h6C) return 32'hFFFF_FFFF;
    case (a)
      7'h26, 7'h55, 7'h62, 7'h6E: return 32'hFFFF_FFFF;
      7'h27:        return 32'h00FF_FFFF;
      7'h28, 7'h29: return 32'h7FF;
      7'h2A, 7'h2B, 7'h2C: return 32'h1FFF;
      7'h2D:        return 32'hFFFF;
      7'h2E, 7'h2F: return 32'h3FF;
      7'h40:        return 32'h7F;
      7'h41:        return 32'h7;
      7'h46:        return 32'hF;
      7'h50, 7'h58, 7'h60: return 32'hFF;
      7'h54, 7'h6D: return 32'hFFFF;
      7'h56:        return 32'h73;
      7'h61:        return 32'h0071_FFFF;
      7'h68:        return 32'hF;
      7'h6F:        return 32'h3F01;
      default:      return 32'h0;
    endcase
  endfunction

  // Staging windows are decoded by equality, because a range compare becomes a carry chain.
  function automatic logic [2:0] window(input logic [15:0] a, input logic [15:0] base,
                                        input int count);
    logic [2:0] hit;
    hit = '0;
    for (int i = 0; i < count; i++) if (a == base + 16'(i)) hit = {1'b1, 2'(i)};
    return hit;
  endfunction

  // Writes are applied a cycle after they are taken, so that the address decode and the
  // register enables are not one path. A read waits for an applied write, and a second
  // commit waits until the report unit has the first. The strobes of the wide table commits
  // are decoded already when the write is taken.
  logic        take_write;
  logic        wr_valid;
  logic        wr_commit;
  logic        wr_srv, wr_mac, wr_key, wr_nb, wr_bkt, wr_cfg;
  logic [15:0] wr_addr;
  logic [31:0] wr_data;

  // registers that the configuration bus carries
  function automatic logic config_register(input logic [15:0] a);
    return (a[15:3] == 13'h0002 && a[2:1] != 2'b11) || a[15:3] == 13'h0003 || a[15:4] == 12'h002 ||
           a[15:2] == 14'h000C || a[15:3] == 13'h0007 || a == 16'h0040 || a == 16'h0080;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid  <= 1'b0;
      wr_commit <= 1'b0;
      wr_srv    <= 1'b0;
      wr_mac    <= 1'b0;
      wr_key    <= 1'b0;
      wr_nb     <= 1'b0;
      wr_bkt    <= 1'b0;
      wr_cfg    <= 1'b0;
    end else begin
      wr_valid  <= take_write;
      wr_commit <= take_write && (bus_addr == 16'h005D || bus_addr == 16'h005E);
      wr_srv    <= take_write && bus_addr == 16'h0057;
      wr_mac    <= take_write && bus_addr == 16'h0063;
      wr_key    <= take_write && bus_addr == 16'h0047;
      wr_nb     <= take_write && bus_addr == 16'h0070;
      wr_bkt    <= take_write && bus_addr[15:12] == 4'h1;
      wr_cfg    <= take_write && config_register(bus_addr);
    end
    if (take_write) begin
      wr_addr <= bus_addr;
      wr_data <= bus_wdata;
    end
  end

  // configuration bus, one transfer for each accepted write
  always_ff @(posedge clk) begin
    if (rst) cfg_bus.valid <= 1'b0;
    else     cfg_bus.valid <= wr_valid && wr_cfg;
    cfg_bus.addr <= wr_addr;
    cfg_bus.data <= wr_data;
  end

  // A key commit holds off every later request until the decryptors answer, and two cycles
  // more, because KEY_STATUS reads key_ready, which may arrive a little after the answer.
  logic       key_pending;
  logic [1:0] key_settle;
  logic       key_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_pending <= 1'b0;
      key_settle  <= '0;
    end else begin
      if (key_settle != '0) key_settle <= key_settle - 2'd1;
      if (wr_valid && wr_key) key_pending <= 1'b1;
      else if (key_wr_done || key_wr_refused) begin
        key_pending <= 1'b0;
        key_settle  <= 2'd2;
      end
    end
  end

  assign key_busy = key_pending || key_settle != '0 || wr_key;

  // reset sweep
  logic [12:0] sweep;
  logic        sweeping;
  logic        shadow_ready;
  logic        sweep_server, sweep_mac;

  assign sweeping     = !sweep[12];
  assign shadow_ready = sweep[12:7] != '0;
  assign sweep_server = sweep[12:8] == '0;
  assign sweep_mac    = sweep[12:8] == 5'd1;

  // The core's ready comes after its 1,024-cycle table sweep, but the bucket sweep here takes
  // 4,096 cycles. The bridge takes its ready from here, so it accepts no request before both
  // are over. A table write taken earlier would wait in the bridge FIFO for the sweep, and
  // the reads queued behind it would time out.
  always_ff @(posedge clk) begin
    if (rst) ready <= 1'b0;
    else     ready <= core_ready && !sweeping;
  end

  // Read-back copy of the registers at 0x0000 to 0x007F. Reads are taken only with no write
  // in flight, so the read-during-write bypass is left out.
  (* ram_style = "block", no_rw_check *) logic [31:0] shadow [128];
  logic [31:0] shadow_q;
  logic        shadow_write;
  logic [6:0]  shadow_addr;
  logic [31:0] shadow_data;
  logic [31:0] reg_value;

  always_comb begin
    shadow_write = 1'b0;
    shadow_addr  = sweep[6:0];
    shadow_data  = reset_value(sweep[6:0]);
    if (!shadow_ready) shadow_write = 1'b1;
    else if (wr_valid && wr_addr[15:7] == '0) begin
      shadow_write = 1'b1;
      shadow_addr  = wr_addr[6:0];
      shadow_data  = wr_data & field_mask(wr_addr[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_write) shadow[shadow_addr] <= shadow_data;
    shadow_q <= shadow[addr[6:0]];
  end

  always_comb begin
    reg_value = '0;
    if (addr[15:7] == '0) reg_value = shadow_q;
    if (addr == 16'h0048) reg_value = {23'h0, key_refused, 1'b0, key_ready};
    if (addr == 16'h0080) reg_value = card_ipv4;
  end

  // bucket copy for read-back
  logic [7:0] bucket_mem [BUCKET_TABLE];
  logic [7:0] bucket_q;

  always_ff @(posedge clk) begin
    if (bkt_wr_valid) bucket_mem[bkt_wr.index] <= bkt_wr.slot;
    bucket_q <= sweeping ? 8'h0 : bucket_mem[addr[11:0]];
  end

  // request handling
  typedef enum logic [2:0] {R_IDLE, R_BLOCK, R_REG, R_RAM, R_WAIT} read_state_e;
  read_state_e state;
  logic [31:0] read_data;
  logic        answer_now;
  logic        table_write;

  // writes that reach a table wait for the sweep
  assign table_write = bus_addr[15:12] == 4'h1 || bus_addr == 16'h0057 || bus_addr == 16'h0063 ||
                       bus_addr == 16'h0070;
  assign take_write  = bus_valid && bus_write && state == R_IDLE && !rpt_commit_valid && !wr_commit && !key_busy &&
                       shadow_ready &&
                       !(sweeping && table_write);
  assign answer_now = bus_valid && !bus_write && state == R_IDLE && !core_ready;


  always_comb begin
    bus_ready  = take_write || answer_now;
    bus_rvalid = answer_now;
    bus_rok    = core_ready;
    bus_rdata  = '0;
    if (state == R_REG) begin
      bus_ready  = 1'b1;
      bus_rvalid = 1'b1;
      bus_rdata  = read_data;
    end
    if (state == R_WAIT && (cnt_rd_done || seq_rd_done)) begin
      bus_ready  = 1'b1;
      bus_rvalid = 1'b1;
      bus_rdata  = cnt_rd_done ? cnt_rd_data : seq_rd_data;
    end
    if (state == R_RAM) begin
      bus_ready  = 1'b1;
      bus_rvalid = 1'b1;
      bus_rdata  = 32'(bucket_q);
    end
    if (!core_ready) bus_rdata = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= R_IDLE;
      cnt_rd_start <= 1'b0;
      cnt_rd_index <= '0;
      seq_rd_start <= 1'b0;
      read_data    <= '0;
    end else begin
      cnt_rd_start <= 1'b0;
      seq_rd_start <= 1'b0;
      case (state)
        R_IDLE: if (bus_valid && !bus_write && core_ready && shadow_ready && !wr_valid && !key_busy) begin
          state <= R_BLOCK;
          if (is_bucket) state <= R_RAM;
          if (is_counter) begin
            state        <= R_WAIT;
            cnt_rd_start <= 1'b1;
            cnt_rd_index <= counter_index;
          end
          if (is_seq) begin
            state        <= R_WAIT;
            seq_rd_start <= 1'b1;
          end
        end
        R_BLOCK: begin
          state     <= R_REG;
          read_data <= is_gauge ? gauge_value : reg_value;
        end
        R_REG:  state <= R_IDLE;
        R_RAM:  state <= R_IDLE;
        R_WAIT: if (cnt_rd_done || seq_rd_done) state <= R_IDLE;
        default: state <= R_IDLE;
      endcase
    end
  end

  // RPT_INDEX, and RPT_SEQ in the held write data, cannot change while a commit or a sequence
  // read is outstanding, so the report unit reads them in place.
  assign rpt_commit_slot = rpt_index;
  assign rpt_commit_seq  = wr_data;
  assign seq_rd_slot     = rpt_index;

  // writes
  logic [31:0] data;
  logic [2:0]  key_window, sid_window, rpt_window, nb_window;

  assign data       = wr_data;
  assign key_window = window(wr_addr, 16'h0042, 4);
  assign sid_window = window(wr_addr, 16'h0051, 3);
  assign rpt_window = window(wr_addr, 16'h0059, 4);
  assign nb_window  = window(wr_addr, 16'h0069, 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      key_refused   <= 1'b0;
      srv_index     <= '0;
      srv_sid       <= '0;
      srv_mac       <= '0;
      srv_ctrl      <= '0;
      rpt_index     <= '0;
      mac_index     <= '0;
      mac_hi        <= '0;
      mac_lo        <= '0;
      nb_index      <= '0;
      card_ipv4     <= '0;
      srv_wr_valid  <= 1'b0;
      bkt_wr_valid  <= 1'b0;
      mac_wr_valid  <= 1'b0;
      key_wr_valid  <= 1'b0;
      key_wr        <= '0;
      nb_wr_valid   <= 1'b0;
      nb_wr_addr    <= '0;
      nb_wr_mac     <= '0;
      nb_wr_entry_valid <= 1'b0;
      nb_wr_ports   <= '0;
      rpt_commit_valid <= 1'b0;
      rpt_commit_key_write <= 1'b0;
      rpt_commit_key   <= '0;
      sweep            <= '0;
    end else begin
      srv_wr_valid <= 1'b0;
      bkt_wr_valid <= 1'b0;
      mac_wr_valid <= 1'b0;
      key_wr_valid <= 1'b0;
      nb_wr_valid  <= 1'b0;

      if (rpt_commit_valid && rpt_commit_ready) rpt_commit_valid <= 1'b0;
      // a refusal comes with its done pulse, so done alone clears the flag
      if (key_wr_done || key_wr_refused) key_refused <= key_wr_refused;

      if (wr_valid) begin
        if (sid_window[2]) srv_sid[sid_window[1:0]] <= data;
        for (int w = 0; w < 4; w++) begin
          if (key_window == {1'b1, 2'(w)}) key_wr.key[127 - 32*w -: 32]     <= data;
          if (rpt_window == {1'b1, 2'(w)}) rpt_commit_key[32*w +: 32]       <= data;
          if (nb_window == {1'b1, 2'(w)})  nb_wr_addr[127 - 32*w -: 32]     <= data;
        end
        if (wr_nb)  nb_wr_valid  <= 1'b1;
        if (wr_bkt) bkt_wr_valid <= 1'b1;
        if (wr_key) key_wr_valid <= 1'b1;
        if (wr_srv) srv_wr_valid <= 1'b1;
        if (wr_mac) mac_wr_valid <= 1'b1;
        case (wr_addr)
          16'h0041: key_wr.codepoint <= data[2:0];
          16'h0046: key_wr.sid_len   <= data[3:0];
          16'h0050: srv_index      <= data[7:0];
          16'h0054: srv_mac[47:32] <= data[15:0];
          16'h0055: srv_mac[31:0]  <= data;
          16'h0056: srv_ctrl       <= {data[6:4], data[1:0]};
          16'h0058: rpt_index      <= data[7:0];
          16'h005D: begin
            rpt_commit_valid     <= 1'b1;
            rpt_commit_key_write <= 1'b1;
          end
          16'h005E: begin
            rpt_commit_valid     <= 1'b1;
            rpt_commit_key_write <= 1'b0;
          end
          16'h0060: mac_index      <= data[7:0];
          16'h0061: mac_hi         <= {data[22:20], data[16:0]};
          16'h0062: mac_lo         <= data;
          16'h0068: nb_index       <= data[3:0];
          16'h006D: nb_wr_mac[47:32] <= data[15:0];
          16'h006E: nb_wr_mac[31:0]  <= data;
          16'h006F: begin
            nb_wr_entry_valid <= data[0];
            nb_wr_ports       <= data[13:8];
          end
          16'h0080: card_ipv4      <= data;
          default: ;
        endcase
      end

      // Zeros go to the server table first and the MAC table after it, because the route
      // stage holds only one MAC write that meets a server write.
      if (sweeping) begin
        sweep        <= sweep + 13'd1;
        bkt_wr_valid <= 1'b1;
        if (sweep_server) srv_wr_valid <= 1'b1;
        if (sweep_mac)    mac_wr_valid <= 1'b1;
        if (sweep[12:4] == '0) nb_wr_valid <= 1'b1;
      end
    end
  end

  // Table entries from the staging windows, or zeros from the sweep. The zeros go through the
  // flip-flop reset, which is safe because table writes wait for the sweep.
  always_ff @(posedge clk) begin
    if (rst || sweeping) bkt_wr <= '0;
    else if (wr_valid && wr_bkt) bkt_wr <= '{index: wr_addr[11:0], slot: data[7:0]};
    if (sweeping && !rst) bkt_wr.index <= sweep[11:0];
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_server) srv_wr <= '0;
    else if (wr_valid && wr_srv)
      srv_wr <= '{index: srv_index, sid: {srv_sid[0], srv_sid[1], srv_sid[2]},
                  state: srv_ctrl[1:0], port: srv_ctrl[4:2], mac: srv_mac};
    if (sweep_server && !rst) srv_wr.index <= sweep[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_mac) mac_wr <= '0;
    else if (wr_valid && wr_mac)
      mac_wr <= '{index: mac_index, valid: mac_hi[16], port: mac_hi[19:17],
                  mac: {mac_hi[15:0], mac_lo}};
    if (sweep_mac && !rst) mac_wr.index <= sweep[7:0];
  end

  // The neighbour sweep needs no zeros of its own, because it ends before any write is taken.
  always_ff @(posedge clk) begin
    if (sweeping)   nb_wr_index <= sweep[3:0];
    else if (wr_nb) nb_wr_index <= nb_index;
  end

endmodule
