// Top-level testbench: the card at its pins, checked against the reference model
`timescale 1ps / 1ps
module tb_top;
  import qlb_pkg::*;

  import "DPI-C" function int  tb_init(input string scenario, input int backdoor, input int pins_only);
  import "DPI-C" function void tb_time(input longint now_ps);
  import "DPI-C" function int  tb_next_step(output longint a, output longint b, output longint c);
  import "DPI-C" function void tb_reg_done(input int addr, input int data, input int status, input int tries);
  import "DPI-C" function void tb_read_done(input int addr, input int status, input int data);
  import "DPI-C" function void tb_peek_done(input longint addr, input longint value);
  import "DPI-C" function int  tb_quiet(input int busy);
  import "DPI-C" function void tb_settle_failed(input int busy);
  import "DPI-C" function longint tb_scan_grants();
  import "DPI-C" function void tb_state_entry(input int bank, input int bucket, input int way, input longint value);
  import "DPI-C" function void tb_state_word(input int addr, input longint value);
  import "DPI-C" function void tb_state_done();
  import "DPI-C" function int  tb_finish();
  import "DPI-C" function void tb_fail(input string text);
  import "DPI-C" function void tb_result(input int ok, input string text);
  import "DPI-C" function int  tb_irq_watch();
  import "DPI-C" function void tb_obs_rx_lost(input int port);
  import "DPI-C" function void tb_obs_desc(input int port, input int cls, input int reason);
  import "DPI-C" function void tb_obs_grant(input int source, input int port, input int kind, input int ptr);
  import "DPI-C" function void tb_obs_decide();
  import "DPI-C" function void tb_obs_frame_end(input int port, input int good);
  import "DPI-C" function void tb_obs_parse(input int port, input int outcome, input int reason);
  import "DPI-C" function void tb_obs_link(input int port, input int full);
  import "DPI-C" function void tb_obs_gen_link(input int port, input int length, input int full);
  import "DPI-C" function void tb_obs_report_in(input int port, input int busy);
  import "DPI-C" function void tb_obs_clock_loss(input int port);
  import "DPI-C" function void tb_obs_epoch(input int epoch);
  import "DPI-C" function void tb_obs_reset();
  import "DPI-C" function void tb_obs_flush();
  import "DPI-C" function void tb_obs_join_peak(input int in_flight);
  import "DPI-C" function void tb_obs_neighbour(input int port, input int late, input int word_seen);
  import "DPI-C" function void tb_obs_neighbour_gone(input int port, input int cycles);
  import "DPI-C" function void tb_sram_cycle(input int kind);

  // runner actions, numbered as in tb/dpi/tb_dpi.cpp
  localparam int ACT_DONE      = 0;
  localparam int ACT_REG       = 1;
  localparam int ACT_READ      = 2;
  localparam int ACT_WAIT      = 3;
  localparam int ACT_SETTLE    = 4;
  localparam int ACT_RESET     = 5;
  localparam int ACT_BUCKET    = 6;
  localparam int ACT_SCAN      = 7;
  localparam int ACT_PEEK      = 8;
  localparam int ACT_STATE     = 9;
  localparam int ACT_FAST_SCAN = 11;
  localparam int ACT_MDIO_WAIT = 12;
  localparam int ACT_BLOCK     = 13;

  localparam logic [15:0] REG_STATUS     = 16'h0001;
  localparam logic [15:0] REG_RESET_CTRL = 16'h0002;
  localparam logic [15:0] REG_OUT_THRESH = 16'h002E;
  localparam logic [15:0] REG_RPT_INDEX  = 16'h0058;
  localparam logic [15:0] REG_SCAN       = 16'h002D;

  // pins
  logic        osc_25;
  logic        rst_n;
  wire  [5:0]  rgmii_rxc;
  wire  [23:0] rgmii_rxd;
  wire  [5:0]  rgmii_rx_ctl;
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
  logic [5:0]  rx_busy;
  logic [5:0]  rx_running;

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

  // PHYs
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phy
    tb_rgmii_rx #(.PORT(p)) u_rx (
      .running (rx_running[p]),
      .rxc     (rgmii_rxc[p]),
      .rxd     (rgmii_rxd[4*p +: 4]),
      .rx_ctl  (rgmii_rx_ctl[p]),
      .busy    (rx_busy[p])
    );

    tb_rgmii_tx #(.PORT(p)) u_tx (
      .txc    (rgmii_txc[p]),
      .txd    (rgmii_txd[4*p +: 4]),
      .tx_ctl (rgmii_tx_ctl[p])
    );
  end

  tb_qspi u_qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  // MDIO buses with the three PHYs of each side, which share a pull-up on the board
  for (genvar s = 0; s < 2; s++) begin : g_mdio
    pullup (mdio[s]);
    mdio_phy #(.BUS(s), .FIRST(1), .COUNT(3), .READ_DELAY_PS(300000 - 150000 * s)) u_phy (
      .rst_n (phy_rst_n[3*s]),
      .mdc   (mdc[s]),
      .mdio  (mdio[s])
    );
  end

  tb_sram_link u_link (
    .a    (sram_a),
    .dq   (sram_dq),
    .clk  (sram_clk),
    .ce_n (sram_ce_n),
    .we_n (sram_we_n),
    .oe_n (sram_oe_n)
  );

  // SRAM commands as the part samples them
  always @(posedge u_link.clk_late) begin
    if (u_link.ce_n_late === 1'b0) tb_sram_cycle(u_link.we_n_late === 1'b0 ? 2 : 1);
    else tb_sram_cycle(0);
  end

  // oscillator
  initial osc_25 = 1'b0;
  always #20000 osc_25 = ~osc_25;

  // A core-rate tick of the bench's own, for waits and time-outs. It needs no
  // phase relation to clk_core, and it also exists on a netlist.
  logic core_tick;
  initial core_tick = 1'b0;
  always #6400 core_tick = ~core_tick;

  // irq_n at the pins, in cases that ask for it (#tb irq). A reset opens a
  // window in which irq_n must be low, from the reset's assertion until irq_n
  // rises after its release, and irq_n may fall only inside a window. The
  // grace covers the reset's way to the pin through its synchronizers.
  localparam longint IRQ_GRACE_PS = 500000;

  logic   irq_watch;
  logic   irq_window, irq_released;
  longint irq_from_ps, irq_start_ps, irq_high_ps, irq_first_high_ps;
  string  irq_reset;

  initial begin
    irq_watch    = 1'b0;
    irq_window   = 1'b0;
    irq_released = 1'b0;
  end

  task automatic irq_open(input string what);
    irq_window        = 1'b1;
    irq_released      = 1'b0;
    irq_reset         = what;
    irq_start_ps      = $time;
    irq_from_ps       = 64'h7fff_ffff_ffff_ffff;
    irq_high_ps       = 0;
    irq_first_high_ps = -1;
  endtask

  always @(posedge core_tick) begin
    if (irq_watch && irq_window && $time >= irq_from_ps + IRQ_GRACE_PS && irq_n !== 1'b0) begin
      if (irq_first_high_ps < 0) irq_first_high_ps = $time;
      irq_high_ps += 12800;
    end
  end

  always @(posedge irq_n) begin
    if (irq_watch && irq_window && irq_released) begin
      irq_window = 1'b0;
      tb_result(int'(irq_high_ps == 0),
                $sformatf("irq_n was high for %0d ns, from %0.3f us, between the %s reset at %0.3f us and its rise at %0.3f us",
                          irq_high_ps / 1000, irq_first_high_ps / 1.0e6, irq_reset, irq_start_ps / 1.0e6, $realtime / 1.0e6));
    end
  end

  always @(negedge irq_n) begin
    if (irq_watch && !irq_window) tb_result(0, $sformatf("irq_n fell at %0.3f us with no reset", $realtime / 1.0e6));
  end

  // The steps after a reset start at irq_n's rise, within one core tick
  task automatic irq_wait_rise(input int limit_us);
    longint waited;
    waited = 0;
    while (irq_window && waited < longint'(limit_us) * 1000000) begin
      @(posedge core_tick);
      waited += 12800;
    end
    if (irq_window) begin
      irq_window = 1'b0;
      tb_result(0, $sformatf("irq_n did not rise within %0d us of the release of the %s reset", limit_us, irq_reset));
    end
  endtask

`ifdef NETLIST
  // Only the pins exist, so the model runs in its own order and RX drivers
  // start once the bench has seen the card ready
  localparam int PINS_ONLY = 1;
  initial rx_running = '0;
`else
  localparam int PINS_ONLY = 0;
  assign rx_running = ~dut.rx_in_reset;

  // observed transfers, fed to the model in clk_core order
  logic        started, in_reset;
  logic [10:0] last_epoch;
  int          join_peak;

  initial begin
    started     = 1'b0;
    in_reset    = 1'b1;
    last_epoch  = '0;
    join_peak   = 0;
  end

  // Neighbour requests held by a parser. word_from is the cycle from which the port's next
  // frame had a word at the parser while the request was raised, -1 until then.
  longint               core_cycle;
  longint               word_from [NUM_PORTS];
  logic [NUM_PORTS-1:0] let_go;

  initial begin
    core_cycle = 0;
    let_go     = '0;
    for (int p = 0; p < NUM_PORTS; p++) word_from[p] = -1;
  end

  always @(posedge dut.clk_core) begin
    core_cycle++;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (dut.u_core.rst_host || !dut.u_core.parser_neighbour_valid[p]) begin
        word_from[p] = -1;
        let_go[p]    = 1'b0;
      end else begin
        if (word_from[p] < 0 && dut.u_core.parser_in_valid[p]) word_from[p] = core_cycle;

        // the parser goes on once its request is answered
        if (dut.u_core.parser_neighbour_ready[p] && let_go[p])
          tb_obs_neighbour_gone(p, int'(core_cycle - word_from[p]));
      end
    end
  end

  // the most grants the join has held at once, for cases that must fill it
  always @(posedge dut.clk_core) begin
    if (int'(dut.u_core.u_lookup.in_flight) > join_peak) begin
      join_peak = int'(dut.u_core.u_lookup.in_flight);
      tb_obs_join_peak(join_peak);
    end
  end

  always @(posedge dut.clk_core) begin
    logic any;
    any = 1'b0;
    tb_time($time);

    // the units see a reset through their own copies, two cycles after the synchronizer
    if (dut.u_core.rst_host) begin
      if (started && !in_reset) tb_obs_reset();
      in_reset   = 1'b1;
      last_epoch = '0;
    end else begin
      if (in_reset) started = 1'b1;
      in_reset = 1'b0;

      if (dut.u_core.epoch != last_epoch) begin
        tb_obs_epoch(int'(dut.u_core.epoch));
        last_epoch = dut.u_core.epoch;
        any = 1'b1;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dut.u_core.parser_desc_valid[p] && dut.u_core.parser_desc_ready[p])
          tb_obs_desc(p, int'(dut.u_core.parser_desc[p].cls), int'(dut.u_core.parser_desc[p].reason));
      end

      if (dut.u_core.obs_grant_valid) begin
        tb_obs_grant(int'(dut.u_core.obs_grant.src),
                     dut.u_core.obs_grant.src == SRC_PARSER ? int'(dut.u_core.obs_grant.desc.port) : 0,
                     int'(dut.u_core.obs_grant.kind), int'(dut.u_core.obs_grant.rpt.ptr));
        any = 1'b1;
      end

      // The record manager starts each decision when it captures the head
      // operation (dbg_capture), in grant order
      if (dut.u_core.u_record.u_core.dbg_capture) begin
        tb_obs_decide();
        any = 1'b1;
      end

      // a frame end is applied when the record manager takes it (dbg_fe_take)
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dut.u_core.u_record.u_core.dbg_fe_take[p]) begin
          tb_obs_frame_end(p, int'(dut.u_core.u_record.u_core.fe_good[p]));
          any = 1'b1;
        end
      end

      // Steering reports a verdict for dropped decisions too, and only
      // forwarded frames have a link verdict in the model
      if (dut.u_core.obs_link_valid && dut.u_core.u_steer.qm_decision.forward) begin
        tb_obs_link(int'(dut.u_core.obs_link_in_port), int'(dut.u_core.obs_link_queue_full));
        any = 1'b1;
      end

      // A generated frame is linked, or refused, in the queue manager's one
      // QM_GEN cycle
      if (dut.u_core.u_steer.qm_state == dut.u_core.u_steer.QM_GEN) begin
        tb_obs_gen_link(int'(dut.u_core.u_steer.qm_gen.out_port), int'(dut.u_core.u_steer.qm_gen.length),
                        int'(!dut.u_core.u_steer.link_ok));
        any = 1'b1;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dut.u_core.obs_parse_valid[p]) begin
          tb_obs_parse(p, int'(dut.u_core.obs_parse[p].outcome), int'(dut.u_core.obs_parse[p].reason));
          any = 1'b1;
        end
      end

      // The frame generator releases a request at its load, or unanswered once the parser
      // has marked it late
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dut.u_core.u_host.u_framegen.late_select[p] ||
            (dut.u_core.u_host.u_framegen.load_release && dut.u_core.u_host.u_framegen.req_select[p])) begin
          tb_obs_neighbour(p, int'(dut.u_core.u_host.u_framegen.late_select[p]), int'(word_from[p] >= 0));
          if (dut.u_core.u_host.u_framegen.late_select[p]) let_go[p] = 1'b1;
          any = 1'b1;
        end
      end

      if (dut.u_core.obs_report_in_valid) begin
        tb_obs_report_in(int'(dut.u_core.obs_report_in_port), int'(dut.u_core.obs_report_in_busy));
        any = 1'b1;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dut.rx_clock_loss[p]) begin
          tb_obs_clock_loss(p);
          any = 1'b1;
        end
      end

      if (any) tb_obs_flush();
    end
  end

  // RX domain transitions, for debugging a case
  always @(dut.rx_in_reset) begin
    if ($test$plusargs("trace_rx")) $display("trace %0.3f us: rx_in_reset %b", $realtime / 1.0e6, dut.rx_in_reset);
  end

  // Backdoor of #tb block: the link to the parser takes no word from the RX
  // FIFO, so the FIFO fills while the frames go on arriving
  logic [5:0] rx_blocked;
  initial rx_blocked = '0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_block
    always @(rx_blocked[p]) begin
      if (rx_blocked[p]) begin
        force dut.rx_valid[p] = 1'b0;
        force dut.rx_ready[p] = 1'b0;
      end else begin
        release dut.rx_valid[p];
        release dut.rx_ready[p];
      end
    end

    // a frame that meets a full FIFO with its first word leaves nothing for the parser
    always @(posedge rgmii_rxc[p]) begin
      if (!dut.g_port[p].u_rx.rst_rx && dut.g_port[p].u_rx.rx_overflow && dut.g_port[p].u_rx.word_first)
        tb_obs_rx_lost(p);
    end
  end

`endif

  // register port
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input int tries_max,
                           output logic [7:0] status, output int tries);
    tries = 0;
    do begin
      u_qspi.write(addr, data, status);
      tries++;
    end while (status != 8'hA5 && tries < tries_max);
  endtask

  task automatic wait_core(input longint cycles);
    for (longint i = 0; i < cycles; i++) @(posedge core_tick);
  endtask

  // Polls STATUS until the core is ready and every RX domain runs
  task automatic wait_ready(input int limit_us);
    logic [7:0]  status;
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      u_qspi.read(REG_STATUS, status, value);
      polls++;
    end while ((status != 8'hA5 || value[0] !== 1'b1 || value[21:16] !== 6'h3F) && polls * 6 < limit_us);
    if (value[0] !== 1'b1 || value[21:16] !== 6'h3F) tb_fail($sformatf("card not ready, STATUS 0x%08x", value));
  endtask

  // Right after a reset ends, one write is offered at once. If it is refused,
  // the register must keep its reset value.
  task automatic first_access();
    logic [7:0]  status, read_status;
    logic [31:0] value;
    int          tries;
    u_qspi.write(REG_OUT_THRESH, 32'd77, status);
    if (status == 8'hA5) tb_reg_done(int'(REG_OUT_THRESH), 77, 32'hA5, 1);
    wait_ready(400);
    u_qspi.read(REG_OUT_THRESH, read_status, value);
    if (read_status != 8'hA5) tb_fail($sformatf("read after the first access answered 0x%02x", read_status));
    if (status == 8'hA5 && value != 32'd77) tb_fail($sformatf("accepted first write reads back 0x%08x", value));
    if (status == 8'h5A && value != 32'd160) tb_fail($sformatf("refused first write changed OUT_THRESH to 0x%08x", value));
    if (status != 8'hA5 && status != 8'h5A) tb_fail($sformatf("first write answered 0x%02x", status));
    if (status == 8'hA5) begin
      reg_write(REG_OUT_THRESH, 32'd160, 1, status, tries);
      tb_reg_done(int'(REG_OUT_THRESH), 160, int'(status), tries);
    end
  endtask

  task automatic do_reset(input int kind, input int port);
    logic [7:0] status;
    logic [31:0] hold;
    case (kind)
      0: hold = 32'h0001;
      1: hold = 32'h0002;
      2: hold = 32'h0100 << port;
      default: hold = 32'h0000;
    endcase
    if (irq_watch && kind != 2) irq_open(kind == 3 ? "rst_n" : kind == 1 ? "RESET_CTRL clk_125" : "RESET_CTRL core");
    if (kind == 3) begin
      irq_from_ps = $time;
      rst_n = 1'b0;
      #2000000;
      rst_n = 1'b1;
    end else begin
      u_qspi.write(REG_RESET_CTRL, hold, status);
      irq_from_ps = $time;
      if (status != 8'hA5) tb_fail($sformatf("RESET_CTRL write answered 0x%02x", status));
      #3000000;
      u_qspi.write(REG_RESET_CTRL, 32'h0, status);
      if (status != 8'hA5) tb_fail($sformatf("RESET_CTRL release answered 0x%02x", status));
    end
    irq_released = 1'b1;
    if (kind != 2 && irq_watch) irq_wait_rise(400);
    else if (kind != 2) first_access();
  endtask

  // final table and SRAM state
`ifndef NETLIST
  event state_check;
  int   state_banks_done;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_state
    always @(state_check) begin
      for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
        for (int way = 0; way < NUM_WAYS; way++) begin
          tb_state_entry(b, bucket, way, longint'(dut.u_core.u_table.gen_bank[b].u_bank.mem[bucket][36*way +: 36]));
        end
      end
      state_banks_done++;
    end
  end
`endif

  // runner
  string  scenario;
  longint a, b, c;
  int     kind, tries, failures, limit, settle_limit;
  logic [7:0]  status;
  logic [31:0] value;

  initial begin
    rst_n = 1'b0;
    if (!$value$plusargs("scn=%s", scenario)) begin
      $display("FAIL no scenario given (+scn=FILE)");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("settle=%d", settle_limit)) settle_limit = 150000;
    if (tb_init(scenario, ($test$plusargs("qspi_buckets") || PINS_ONLY != 0) ? 0 : 1, PINS_ONLY) != 0) begin
      void'(tb_finish());
      $display("0 passed, 1 failed");
      $finish;
    end
    u_link.u_sram.clear(36'd0);
    irq_watch = tb_irq_watch() != 0;
    if (irq_watch) begin
      irq_open("power-up");
      irq_from_ps = 0;
    end

    #1000000;
    rst_n = 1'b1;
    irq_released = 1'b1;
    if (irq_watch) irq_wait_rise(400);
    else wait_ready(400);
`ifdef NETLIST
    rx_running = '1;
`endif

    forever begin
      kind = tb_next_step(a, b, c);
      if (kind == ACT_DONE) break;
      case (kind)
        ACT_REG: begin
          reg_write(16'(a), 32'(b), c != 0 ? 1 : 400, status, tries);
          tb_reg_done(int'(a), int'(b), int'(status), tries);
        end
        ACT_READ: begin
          // a sequence expectation names its slot, a plain read keeps RPT_INDEX as written
          if (c != 0) begin
            reg_write(REG_RPT_INDEX, 32'(b), 400, status, tries);
            tb_reg_done(int'(REG_RPT_INDEX), int'(b), int'(status), tries);
          end
          u_qspi.read(16'(a), status, value);
          tb_read_done(int'(a), int'(status), int'(value));
        end
        ACT_WAIT: wait_core(a);
        ACT_SETTLE: begin
          limit = 0;
          while (tb_quiet(int'(rx_busy)) == 0 && limit < settle_limit) begin
            wait_core(32);
            limit += 32;
          end
          if (limit >= settle_limit) tb_settle_failed(int'(rx_busy));
        end
        ACT_RESET: do_reset(int'(a), int'(b));
        ACT_BUCKET: begin
`ifndef NETLIST
          dut.u_core.u_route.bucket_mem0[12'(a)] = 8'(b);
          dut.u_core.u_route.bucket_mem1[12'(a)] = 8'(b);
`else
          tb_fail("bucket table backdoor on a netlist");
`endif
        end
        ACT_SCAN, ACT_FAST_SCAN: begin
          if (kind == ACT_FAST_SCAN) begin
            reg_write(REG_SCAN, 32'd1, 400, status, tries);
            tb_reg_done(int'(REG_SCAN), 1, int'(status), tries);
          end
          limit = 0;
          while (tb_scan_grants() < a && limit < 40 * 32768 * 300) begin
            wait_core(16);
            limit += 16;
          end
          if (tb_scan_grants() < a) tb_fail("scanner did not reach its entry count");
          if (kind == ACT_FAST_SCAN) begin
            reg_write(REG_SCAN, 32'(b), 400, status, tries);
            tb_reg_done(int'(REG_SCAN), int'(b), int'(status), tries);
          end
        end
        ACT_BLOCK: begin
`ifndef NETLIST
          rx_blocked[3'(a)] = b != 0;
`else
          tb_fail("RX FIFO backdoor on a netlist");
`endif
        end
        ACT_PEEK: tb_peek_done(a, longint'(u_link.u_sram.mem[18'(a)]));
        ACT_MDIO_WAIT: begin
          // a frame takes 26 us and a read of the port about 6 us
          limit = 0;
          do begin
            u_qspi.read(16'(a), status, value);
            limit++;
          end while ((status != 8'hA5 || value[31]) && limit < 20);
          if (status != 8'hA5 || value[31]) tb_fail($sformatf("MDIO_STATUS 0x%04x still busy, 0x%08x", a, value));
        end
        ACT_STATE: begin
`ifndef NETLIST
          state_banks_done = 0;
          ->state_check;
          wait (state_banks_done == NUM_BANKS);
`endif
          for (int addr = 0; addr < (1 << SRAM_ADDR_W); addr++)
            tb_state_word(addr, longint'(u_link.u_sram.mem[addr]));
          tb_state_done();
        end
        default: tb_fail($sformatf("unknown runner action %0d", kind));
      endcase
    end

    if (g_mdio[0].u_phy.frames != 0 || g_mdio[1].u_phy.frames != 0)
      $display("MDIO frames seen by the PHYs: %0d on bus 0, %0d on bus 1", g_mdio[0].u_phy.frames,
               g_mdio[1].u_phy.frames);
    if (g_mdio[0].u_phy.errors != 0 || g_mdio[1].u_phy.errors != 0)
      tb_fail($sformatf("the PHY models saw %0d and %0d MDIO errors", g_mdio[0].u_phy.errors, g_mdio[1].u_phy.errors));
    if (g_mdio[0].u_phy.aborted != 0 || g_mdio[1].u_phy.aborted != 0) tb_fail("an MDIO frame was cut short");
    failures = tb_finish();
    $finish;
  end

`ifndef NETLIST
  // Diagnosis only, never in a CI list: holds the aging scanner off, to look past its effect on
  // the follow-up credits
  initial begin
    if ($test$plusargs("diag_no_scan")) force dut.u_core.u_record.u_core.scan_valid = 1'b0;
  end
`endif

  // watchdog
  longint timeout_us;
  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 60000;
    #(timeout_us * 1000000);
    tb_fail($sformatf("simulation time limit of %0d us reached", timeout_us));
    void'(tb_finish());
    $finish;
  end

  logic unused;
  assign unused = ^{phy_rst_n, irq_n, failures, c, b[63:32]};
endmodule
