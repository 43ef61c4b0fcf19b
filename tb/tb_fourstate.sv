// Four-state run of the card at its pins: a replay of CI cases with every reset, judged for unknowns
`timescale 1ps / 1ps
module tb_fourstate;
  // pins
  logic        osc_25;
  logic        rst_n;
  logic [5:0]  rgmii_rxc;
  logic [23:0] rgmii_rxd;
  logic [5:0]  rgmii_rx_ctl;
  wire  [5:0]  rgmii_txc;
  wire  [23:0] rgmii_txd;
  wire  [5:0]  rgmii_tx_ctl;
  wire  [5:0]  phy_rst_n;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire         qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         irq_n;
  wire  [17:0] sram_a;
  wire  [35:0] sram_dq;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_oe_n;

  qlb_top dut (
    .osc_25       (osc_25),
    .rst_n        (rst_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .phy_rst_n    (phy_rst_n),
    .mdc          (mdc),
    .mdio         (mdio),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .irq_n        (irq_n),
    .sram_a       (sram_a),
    .sram_dq      (sram_dq),
    .sram_clk     (sram_clk),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_oe_n    (sram_oe_n)
  );

  tb_qspi u_qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  tb_sram_link u_link (
    .a    (sram_a),
    .dq   (sram_dq),
    .clk  (sram_clk),
    .ce_n (sram_ce_n),
    .we_n (sram_we_n),
    .oe_n (sram_oe_n)
  );

  // MDIO pull-ups of the board, with no PHY answering
  pullup (mdio[0]);
  pullup (mdio[1]);

  initial osc_25 = 1'b0;
  always #20000 osc_25 = ~osc_25;

  logic core_tick;
  initial core_tick = 1'b0;
  always #6400 core_tick = ~core_tick;

  // Frames of the stimulus, queued per port
  localparam int STORE = 1 << 18;
  localparam int QUEUE = 64;

  logic [7:0] frame_store [0:STORE-1];
  int         store_used;
  int         queue_start  [0:5][0:QUEUE-1];
  int         queue_length [0:5][0:QUEUE-1];
  int         queue_flags  [0:5][0:QUEUE-1];
  int         queue_head   [0:5];
  int         queue_tail   [0:5];
  int         port_gap     [0:5];
  logic [5:0] rx_busy;

  // RGMII-ID sources. Odd ports run one picosecond slow in every period (125 ppm).
  for (genvar p = 0; p < 6; p++) begin : g_rx
    logic [3:0] next_rise, next_fall;
    logic       next_dv, next_er;
    event       edge_done;
    int         error_at;

    initial begin
      rgmii_rxc[p]        = 1'b0;
      rgmii_rxd[4*p +: 4] = 4'h0;
      rgmii_rx_ctl[p]     = 1'b0;
      next_rise           = 4'h0;
      next_fall           = 4'h0;
      next_dv             = 1'b0;
      next_er             = 1'b0;
      queue_head[p]       = 0;
      queue_tail[p]       = 0;
      port_gap[p]         = 0;
      rx_busy[p]          = 1'b0;
    end

    always begin
      rgmii_rxd[4*p +: 4] = next_rise;
      rgmii_rx_ctl[p]     = next_dv;
      #(2000 + p % 2);
      rgmii_rxc[p] = 1'b1;
      #2000;
      rgmii_rxd[4*p +: 4] = next_fall;
      rgmii_rx_ctl[p]     = next_dv ^ next_er;
      #2000;
      rgmii_rxc[p] = 1'b0;
      ->edge_done;
      #2000;
    end

    task send_byte(input logic [7:0] value, input logic dv, input logic er);
      next_rise = value[3:0];
      next_fall = value[7:4];
      next_dv   = dv;
      next_er   = er;
      @(edge_done);
    endtask

    always begin
      if (queue_head[p] == queue_tail[p]) begin
        rx_busy[p] = 1'b0;
        @(edge_done);
      end else begin
        rx_busy[p] = 1'b1;
        while (dut.rx_in_reset[p] !== 1'b0) @(edge_done);
        error_at = queue_flags[p][queue_head[p] % QUEUE] != 0 ? queue_length[p][queue_head[p] % QUEUE] / 2 : -1;
        for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1, 1'b0);
        send_byte(8'hD5, 1'b1, 1'b0);
        for (int i = 0; i < queue_length[p][queue_head[p] % QUEUE]; i++)
          send_byte(frame_store[queue_start[p][queue_head[p] % QUEUE] + i], 1'b1, i == error_at);
        for (int i = 0; i < 12 + port_gap[p]; i++) send_byte(8'h00, 1'b0, 1'b0);
        queue_head[p] = queue_head[p] + 1;
      end
    end
  end

  // Judgement
  // Every output pin, the enables of the bidirectional pins and the handshake
  // nets of the core are judged at every sample from the release of the
  // power-up reset to the end, through every later reset. Samples fall on odd
  // picoseconds, and the PLL, oscillator and QSPI clocks, which drive every
  // judged signal, have even edges, so no sample races a clock edge.
  localparam int PIN_COUNT = 19;
  localparam int SAMPLE_PS = 2000;

`include "fourstate_nets.svh"

  localparam int CHECKS = PIN_COUNT + NET_COUNT;

  longint judged  [0:CHECKS-1];
  longint unknown [0:CHECKS-1];
  longint first_unknown_ps [0:CHECKS-1];
  logic   judging;
  logic   sample_bad;
  longint samples;

  function automatic string pin_name(input int index);
    case (index)
      0:  return "rgmii_txc [6]";
      1:  return "rgmii_tx_ctl [6]";
      2:  return "rgmii_txd [24]";
      3:  return "phy_rst_n [6]";
      4:  return "mdc [2]";
      5:  return "mdio [2], pulled up";
      6:  return "irq_n";
      7:  return "sram_clk";
      8:  return "sram_ce_n";
      9:  return "sram_we_n";
      10: return "sram_oe_n";
      11: return "sram_a [18]";
      12: return "qspi_io [4], 0, 1 or released";
      13: return "QSPI output enable";
      14: return "MDIO output enables [2]";
      15: return "SRAM data float [36]";
      16: return "SRAM write data [36] where driven";
      17: return "QSPI output data [4] while enabled";
      18: return "MDIO output data [2] where driven";
      default: return "?";
    endcase
  endfunction

  // Every pin and enable counts a judgement at every sample, and the data
  // behind an enable only while enabled. The SRAM drives sram_dq unknown
  // between its hold and output times, so that pin is judged on our side.
  localparam int ALWAYS_JUDGED = 16;

  task mark(input int index);
    if (unknown[index] == 0) begin
      first_unknown_ps[index] = $time;
      if (index < PIN_COUNT) $display("FAIL %0s unknown at %0.3f us", pin_name(index), $realtime / 1.0e6);
      else $display("FAIL %0s unknown at %0.3f us", net_name(index - PIN_COUNT), $realtime / 1.0e6);
    end
    unknown[index] = unknown[index] + 1;
    sample_bad = 1'b1;
  endtask

  task qualified(input int index, input logic bad);
    judged[index] = judged[index] + 1;
    if (bad) mark(index);
  endtask

  // z is allowed where the board has no pull
  function automatic logic has_x(input logic [3:0] bits);
    for (int i = 0; i < 4; i++)
      if (bits[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  task judge_pins;
    if ($isunknown(rgmii_txc)) mark(0);
    if ($isunknown(rgmii_tx_ctl)) mark(1);
    if ($isunknown(rgmii_txd)) mark(2);
    if ($isunknown(phy_rst_n)) mark(3);
    if ($isunknown(mdc)) mark(4);
    if ($isunknown(mdio)) mark(5);
    if ($isunknown(irq_n)) mark(6);
    if ($isunknown(sram_clk)) mark(7);
    if ($isunknown(sram_ce_n)) mark(8);
    if ($isunknown(sram_we_n)) mark(9);
    if ($isunknown(sram_oe_n)) mark(10);
    if ($isunknown(sram_a)) mark(11);
    if (has_x(qspi_io)) mark(12);
    if ($isunknown(dut.qspi_io_oe)) mark(13);
    if ($isunknown(dut.mdio_oe)) mark(14);
    if ($isunknown(dut.u_core.u_record.u_ctrl.dq_float_q)) mark(15);
    if (dut.u_core.u_record.u_ctrl.dq_float_q !== {36{1'b1}})
      qualified(16, $isunknown(dut.u_core.u_record.u_ctrl.dq_out_q | dut.u_core.u_record.u_ctrl.dq_float_q));
    if (dut.qspi_io_oe !== 1'b0) qualified(17, $isunknown(dut.qspi_io_out));
    if (dut.mdio_oe !== 2'b00) qualified(18, $isunknown(dut.mdio_out & dut.mdio_oe));
  endtask

  // Windows, one from each reset's release
  localparam int WINDOWS = 32;

  int     window_count;
  int     window_kind [0:WINDOWS-1];
  longint window_start_ps [0:WINDOWS-1];
  longint window_samples [0:WINDOWS-1];
  longint window_bad [0:WINDOWS-1];

  task open_window(input int kind);
    if (window_count < WINDOWS) begin
      window_kind[window_count]     = kind;
      window_start_ps[window_count] = $time;
      window_samples[window_count]  = 0;
      window_bad[window_count]      = 0;
      window_count                  = window_count + 1;
    end else begin
      check(1'b0, "room for another reset window");
    end
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "core reset (RESET_CTRL bit 0)";
      1: return "clk_125 reset (RESET_CTRL bit 1)";
      2: return "RX reset (RESET_CTRL bits 13:8)";
      3: return "board reset (rst_n)";
      4: return "power-up (rst_n)";
      default: return "?";
    endcase
  endfunction

  // activity, for settling and for the reset in mid-traffic
  longint last_activity_ps;
  longint last_tx_ps [0:5];
  longint last_sram_ps;
  int     tx_frames [0:5];
  logic [5:0] tx_ctl_seen;

  initial begin
    #1001;
    forever begin
      if (judging) begin
        sample_bad = 1'b0;
        judge_pins;
        judge_nets;
        samples = samples + 1;
        window_samples[window_count - 1] = window_samples[window_count - 1] + 1;
        if (sample_bad) window_bad[window_count - 1] = window_bad[window_count - 1] + 1;
      end
      for (int p = 0; p < 6; p++) begin
        if (rgmii_tx_ctl[p] === 1'b1) begin
          last_tx_ps[p]    = $time;
          last_activity_ps = $time;
          if (!tx_ctl_seen[p]) tx_frames[p] = tx_frames[p] + 1;
        end
        tx_ctl_seen[p] = rgmii_tx_ctl[p] === 1'b1;
      end
      if (rx_busy != 6'd0) last_activity_ps = $time;
      if (sram_ce_n === 1'b0) last_sram_ps = $time;
      #(SAMPLE_PS);
    end
  end

  // Traffic that the run must reach
  longint reports_taken, generated_frames, decryptions;

  always @(posedge dut.clk_core) begin
    if (dut.u_core.obs_report_in_valid === 1'b1) reports_taken = reports_taken + 1;
    if (dut.u_core.gen_valid === 1'b1 && dut.u_core.gen_ready === 1'b1) generated_frames = generated_frames + 1;
    if (dut.u_core.aes_req_valid === 1'b1) decryptions = decryptions + 1;
  end

  // Checks of the run itself
  longint passed, failed;

  task check(input logic ok, input string what);
    if (ok) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0s at %0.3f us", what, $realtime / 1.0e6);
    end
  endtask

  // Register port
  logic [7:0]  status;
  logic [31:0] value;

  task reg_write(input logic [15:0] addr, input logic [31:0] data);
    int tries;
    tries = 0;
    do begin
      u_qspi.write(addr, data, status);
      tries = tries + 1;
    end while (status !== 8'hA5 && tries < 400);
    check(status === 8'hA5, $sformatf("write of 0x%08x to 0x%04x accepted (0x%02x after %0d tries)", data, addr,
                                      status, tries));
  endtask

  task reg_read(input logic [15:0] addr);
    u_qspi.read(addr, status, value);
    check(status === 8'hA5 && !$isunknown(value),
          $sformatf("read of 0x%04x answered with a known value (0x%02x, 0x%08x)", addr, status, value));
  endtask

  task wait_ready(input int limit_us);
    int polls;
    polls = 0;
    do begin
      u_qspi.read(16'h0001, status, value);
      polls = polls + 1;
    end while ((status !== 8'hA5 || value[0] !== 1'b1 || value[21:16] !== 6'h3F) && polls * 6 < limit_us);
    check(value[0] === 1'b1 && value[21:16] === 6'h3F, $sformatf("card ready, STATUS 0x%08x", value));
  endtask

  // Right after a reset ends, one write is offered at once. If it is refused,
  // the register must keep its reset value.
  task first_access;
    logic [7:0] first;
    u_qspi.write(16'h002E, 32'd77, first);
    wait_ready(400);
    u_qspi.read(16'h002E, status, value);
    check(first === 8'hA5 && value === 32'd77 || first === 8'h5A && value === 32'd160,
          $sformatf("first access after the reset answered 0x%02x and OUT_THRESH reads 0x%08x", first, value));
    if (first === 8'hA5) reg_write(16'h002E, 32'd160);
  endtask

  // The card is quiet once every queued frame has left its source and no
  // frame has been at the pins for 10 us, over twice the latency bound.
  localparam longint QUIET_PS = 10000000;

  function automatic logic frames_queued();
    for (int p = 0; p < 6; p++)
      if (rx_busy[p] || queue_head[p] != queue_tail[p]) return 1'b1;
    return 1'b0;
  endfunction

  task settle;
    longint start;
    start = $time;
    while ((frames_queued() || $time - last_activity_ps < QUIET_PS) && $time - start < 64'd1000000000)
      #100000;
    check(!frames_queued() && $time - last_activity_ps >= QUIET_PS, "card settled within 1 ms");
  endtask

  task wait_core(input int cycles);
    repeat (cycles) @(posedge core_tick);
  endtask

  task do_reset(input int kind, input int port, input int in_traffic);
    logic [31:0] hold;
    logic [5:0]  rx_at, tx_at;
    logic        sram_at;
    int          polls;
    hold = kind == 0 ? 32'h1 : kind == 1 ? 32'h2 : 32'h100 << port;
    if (kind == 3) begin
      // as long as a RESET_CTRL write takes, so that it meets the frames at the same point
      if (in_traffic != 0) #3400000;
      rst_n = 1'b0;
    end else begin
      reg_write(16'h0002, hold);
      polls = 0;
      while (kind != 2 && dut.rst_core !== 1'b1 && polls < 100) begin
        #10000;
        polls = polls + 1;
      end
    end

    // what the reset reached
    for (int p = 0; p < 6; p++) rx_at[p] = rx_busy[p] || queue_head[p] != queue_tail[p];
    sram_at = $time - last_sram_ps < 64'd1000000;
    for (int p = 0; p < 6; p++) tx_at[p] = $time - last_tx_ps[p] < 64'd1000000;
    $display("%0s at %0.3f us: RX frames %b, TX active %b, SRAM active %b", kind_name(kind), $realtime / 1.0e6, rx_at,
             tx_at, sram_at);
    $fflush();
    if (in_traffic != 0) check(rx_at != 6'd0 || tx_at != 6'd0, "the reset met traffic");

    if (kind == 3) begin
      #2000000;
      rst_n = 1'b1;
    end else begin
      #3000000;
      reg_write(16'h0002, 32'h0);
    end
    open_window(kind);
    if (kind != 2) first_access;
  endtask

  // Planted unknown on irq_n, to show that the judgement fails
  initial begin
    if ($test$plusargs("plant_unknown")) begin
      wait (judging === 1'b1);
      #2000000;
      force irq_n = 1'bx;
      #100000;
      release irq_n;
    end
  end

  // Runner
  int          fd, count, kind, port, flags, length, cycles, in_traffic;
  logic [15:0] addr;
  logic [31:0] data;
  logic [7:0]  byte_value;
  logic [8*16-1:0] word;
  logic [8*40-1:0] case_name;
  string       path;
  longint      total_judged, total_unknown;

  initial begin
    rst_n            = 1'b0;
    judging          = 1'b0;
    samples          = 0;
    passed           = 0;
    failed           = 0;
    window_count     = 0;
    store_used       = 0;
    last_activity_ps = 0;
    last_sram_ps     = -64'd1000000000;
    reports_taken    = 0;
    generated_frames = 0;
    decryptions      = 0;
    tx_ctl_seen      = '0;
    for (int i = 0; i < CHECKS; i++) begin
      judged[i]  = 0;
      unknown[i] = 0;
    end
    for (int p = 0; p < 6; p++) begin
      last_tx_ps[p] = -64'd1000000000;
      tx_frames[p]  = 0;
    end

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL no stimulus given (+stimulus=FILE)");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open the stimulus %0s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    u_link.u_sram.clear(36'd0);

    // power-up
    #1000000;
    rst_n   = 1'b1;
    judging = 1'b1;
    open_window(4);
    wait_ready(400);

    forever begin
      count = $fscanf(fd, "%s", word);
      if (count != 1) begin
        check(1'b0, "the stimulus ends with its end line");
        break;
      end
      if (word == "end") begin
        break;
      end else if (word == "case") begin
        count = $fscanf(fd, "%s", case_name);
        $display("case %0s at %0.3f us", case_name, $realtime / 1.0e6);
        $fflush();
      end else if (word == "reg") begin
        count = $fscanf(fd, "%d %d", addr, data);
        reg_write(addr, data);
      end else if (word == "bucket") begin
        count = $fscanf(fd, "%d %d", addr, data);
        dut.u_core.u_route.bucket_mem0[addr[11:0]] = data[7:0];
        dut.u_core.u_route.bucket_mem1[addr[11:0]] = data[7:0];
      end else if (word == "read") begin
        count = $fscanf(fd, "%d", addr);
        reg_read(addr);
      end else if (word == "frame") begin
        count = $fscanf(fd, "%d %d %d", port, flags, length);
        if (count != 3 || port < 0 || port > 5 || store_used + length > STORE ||
            queue_tail[port] - queue_head[port] >= QUEUE) begin
          check(1'b0, "a frame that fits the bench's queues");
          break;
        end
        for (int i = 0; i < length; i++) begin
          count = $fscanf(fd, "%h", byte_value);
          frame_store[store_used + i] = byte_value;
        end
        queue_start[port][queue_tail[port] % QUEUE]  = store_used;
        queue_length[port][queue_tail[port] % QUEUE] = length;
        queue_flags[port][queue_tail[port] % QUEUE]  = flags;
        store_used       = store_used + length;
        queue_tail[port] = queue_tail[port] + 1;
      end else if (word == "wait") begin
        count = $fscanf(fd, "%d", cycles);
        wait_core(cycles);
      end else if (word == "settle") begin
        settle;
      end else if (word == "gap") begin
        count = $fscanf(fd, "%d %d", port, length);
        port_gap[port] = length;
      end else if (word == "reset") begin
        count = $fscanf(fd, "%d %d %d", kind, port, in_traffic);
        do_reset(kind, port, in_traffic);
      end else begin
        check(1'b0, $sformatf("a known stimulus step, not %0s", word));
        break;
      end
    end
    settle;
    judging = 1'b0;

    check(samples > 1000, "outputs were sampled");

    // report
    $display("");
    $display("Four-state judgement, one sample every %0d ps from the power-up release", SAMPLE_PS);
    $display("%-5s %-40s %12s %12s %9s", "", "reset window", "start (us)", "length (us)", "unknown");
    for (int w = 0; w < window_count; w++)
      $display("%-5d %-40s %12.3f %12.3f %9d", w, kind_name(window_kind[w]), window_start_ps[w] / 1.0e6,
               ((w + 1 < window_count ? window_start_ps[w + 1] : $time) - window_start_ps[w]) / 1.0e6,
               window_bad[w]);
    for (int i = 0; i < CHECKS; i++)
      if (i < ALWAYS_JUDGED || i >= PIN_COUNT) judged[i] = samples;
    $display("");
    $display("%-48s %12s %9s %s", "output", "samples", "unknown", "first (us)");
    for (int i = 0; i < PIN_COUNT; i++)
      if (unknown[i] == 0) $display("%-48s %12d %9d", pin_name(i), judged[i], unknown[i]);
      else $display("%-48s %12d %9d %0.3f", pin_name(i), judged[i], unknown[i], first_unknown_ps[i] / 1.0e6);
    total_judged  = 0;
    total_unknown = 0;
    for (int i = PIN_COUNT; i < CHECKS; i++) begin
      total_judged  = total_judged + judged[i];
      total_unknown = total_unknown + unknown[i];
      if (unknown[i] != 0)
        $display("%-48s %12d %9d %0.3f", net_name(i - PIN_COUNT), judged[i], unknown[i], first_unknown_ps[i] / 1.0e6);
    end
    $display("%-48s %12d %9d", $sformatf("%0d handshake nets of the core (%0d bits)", NET_COUNT, NET_BITS),
             total_judged, total_unknown);
    $display("");
    $display("SRAM %0d reads and %0d writes, %0d reports taken, %0d generated frames, %0d decryptions",
             u_link.u_sram.reads, u_link.u_sram.writes, reports_taken, generated_frames, decryptions);
    $display("TX frames at the pins: %0d %0d %0d %0d %0d %0d", tx_frames[0], tx_frames[1], tx_frames[2],
             tx_frames[3], tx_frames[4], tx_frames[5]);
    $display("%0d resets judged, %0d samples over %0.3f us", window_count, samples,
             ($time - window_start_ps[0]) / 1.0e6);

    for (int i = 0; i < CHECKS; i++) begin
      total_judged  = i == 0 ? judged[i] : total_judged + judged[i];
      total_unknown = i == 0 ? unknown[i] : total_unknown + unknown[i];
    end
    $display("%0d passed, %0d failed", total_judged - total_unknown + passed, total_unknown + failed);
    if (total_unknown + failed != 0) $fatal(1);
    $finish;
  end

  // watchdog
  longint timeout_us;
  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;
    #(timeout_us * 1000000);
    $display("FAIL simulation time limit of %0d us reached", timeout_us);
    $display("0 passed, 1 failed");
    $fatal(1);
  end
endmodule
