// MDIO master testbench: the master against the PHY model through assumed board delays
`timescale 1ps / 1ps
`ifndef MDC_HALF
`define MDC_HALF 5
`endif
module tb_mdio;
  localparam int     HALF_CYCLES = `MDC_HALF;
  localparam longint CLK_PS      = 40000;
  localparam longint OUT_PS      = 7000;
  localparam longint IN_PS       = 5000;
  localparam int     FRAME_CYCLES = 65 * 2 * HALF_CYCLES;

  logic clk;
  logic rst;
  initial clk = 1'b0;
  always #(CLK_PS / 2) clk = !clk;

  logic        ctrl_write;
  logic [31:0] ctrl_data;
  wire  [31:0] ctrl_value;
  wire  [31:0] status_value;
  wire         mdc, mdio_out, mdio_oe, mdio_in;

  qlb_mdio #(.HALF_CYCLES(HALF_CYCLES)) dut (
    .clk(clk), .rst(rst),
    .ctrl_write(ctrl_write), .ctrl_data(ctrl_data),
    .ctrl_value(ctrl_value), .status_value(status_value),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  // board: output path from the registers to the PHY, input path back
  wire mdc_line, out_line, oe_line, mdio_line;
  assign #(OUT_PS) mdc_line = mdc;
  assign #(OUT_PS) out_line = mdio_out;
  assign #(OUT_PS) oe_line  = mdio_oe;
  assign mdio_line = oe_line ? out_line : 1'bz;
  pullup (mdio_line);
  assign #(IN_PS) mdio_in = mdio_line;

  mdio_phy #(.BUS(0), .FIRST(1), .COUNT(3)) phy (.rst_n(1'b1), .mdc(mdc_line), .mdio(mdio_line));

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (at %0.3f us)", what, $realtime / 1.0e6);
    end
  endtask

  // two drivers on the line show as x
  int contention = 0;
  always @(mdio_line) if (mdio_line === 1'bx) contention++;

  // Expected frame at the card pins, checked bit by bit on every rising MDC edge
  logic [63:0] expect_frame;
  logic [63:0] expect_drive;
  int          bit_count;
  int          bit_errors;
  longint      rise_ps;
  longint      period_ps;
  longint      high_ps;

  initial begin
    bit_count  = 0;
    bit_errors = 0;
    rise_ps    = -1;
    period_ps  = 0;
    high_ps    = 0;
  end

  always @(posedge mdc) begin
    if (rise_ps >= 0) period_ps = longint'($realtime) - rise_ps;
    rise_ps = longint'($realtime);
    if (bit_count > 63) begin
      bit_errors++;
      $display("FAIL rising MDC edge %0d of a 64-bit frame", bit_count);
    end else if (mdio_oe !== expect_drive[63 - bit_count] ||
                 (expect_drive[63 - bit_count] && mdio_out !== expect_frame[63 - bit_count])) begin
      bit_errors++;
      $display("FAIL frame bit %0d: output %b enable %b, expected %b enable %b", bit_count, mdio_out, mdio_oe,
               expect_frame[63 - bit_count], expect_drive[63 - bit_count]);
    end
    bit_count++;
  end

  always @(negedge mdc) high_ps = longint'($realtime) - rise_ps;

  // register access
  function automatic logic [31:0] command(input bit read, input int phy_addr, input int reg_addr,
                                          input logic [15:0] data);
    return {1'b1, 4'h0, read, 5'(phy_addr), 5'(reg_addr), data};
  endfunction

  task automatic write_ctrl(input logic [31:0] value);
    @(negedge clk);
    ctrl_write = 1'b1;
    ctrl_data  = value;
    @(negedge clk);
    ctrl_write = 1'b0;
  endtask

  task automatic expect_frame_of(input logic [31:0] value);
    logic read;
    read = value[26];
    expect_frame = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, value[25:16], read ? 18'h0 : {2'b10, value[15:0]}};
    expect_drive = read ? {{46{1'b1}}, 18'h0} : '1;
    bit_count    = 0;
  endtask

  // one frame, with its busy time and its bits checked
  task automatic run_frame(input logic [31:0] value, output logic [31:0] status, input string what);
    int cycles;
    expect_frame_of(value);
    write_ctrl(value);
    cycles = 0;
    while (status_value[31] && cycles < 2 * FRAME_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    status = status_value;
    check(cycles == FRAME_CYCLES, $sformatf("%s: busy for %0d cycles after the write", what, cycles));
    check(bit_count == 64, $sformatf("%s: %0d rising MDC edges", what, bit_count));
    check(mdc === 1'b0 && mdio_oe === 1'b0, $sformatf("%s: MDC low and MDIO released after the frame", what));
  endtask

  task automatic mdio_write(input int phy_addr, input int reg_addr, input logic [15:0] data, input string what);
    logic [31:0] status;
    int          writes;
    writes = phy.writes;
    run_frame(command(1'b0, phy_addr, reg_addr, data), status, what);
    check(phy.writes == writes + 1, $sformatf("%s: the PHY saw one write frame", what));
    check(status[18:16] == 3'b000 && status[15:0] == 16'h0, $sformatf("%s: status 0x%08x", what, status));
  endtask

  task automatic mdio_read(input int phy_addr, input int reg_addr, input logic [15:0] want, input bit answer,
                           input string what);
    logic [31:0] status;
    run_frame(command(1'b1, phy_addr, reg_addr, 16'h0), status, what);
    check(status == {13'h0, 1'b0, !answer, 1'b1, want},
          $sformatf("%s: status 0x%08x, expected data 0x%04x answer %0d", what, status, want, answer));
  endtask

  logic [31:0] status;
  logic [15:0] pattern;
  int          frames;
  int          errors_before;

  initial begin
    rst        = 1'b1;
    ctrl_write = 1'b0;
    ctrl_data  = '0;
    expect_frame_of(32'h0);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // after reset
    @(negedge clk);
    check(mdc === 1'b0 && mdio_oe === 1'b0 && mdio_out === 1'b0, "MDC low and MDIO released after reset");
    check(ctrl_value === 32'h0 && status_value === 32'h0, "registers zero after reset");

    // write, then read back
    mdio_write(1, 0, 16'h1140, "write PHY 1 register 0");
    check(phy.regs[0][0] == 16'h1140, "PHY 1 register 0 holds the written value");
    check(period_ps == 2 * HALF_CYCLES * CLK_PS && high_ps == HALF_CYCLES * CLK_PS,
          $sformatf("MDC period %0d ps, high %0d ps", period_ps, high_ps));
    mdio_read(1, 0, 16'h1140, 1'b1, "read PHY 1 register 0");
    mdio_read(2, 3, 16'h0203, 1'b1, "read PHY 2 register 3 at its reset value");

    // read data delay of the PHY, up to the clause 22 limit
    for (int delay_ns = 0; delay_ns <= 300; delay_ns += 50) begin
      phy.read_delay_ps = longint'(delay_ns) * 1000;
      pattern = 16'hA5C3 ^ 16'(delay_ns * 16'h0101);
      mdio_write(3, 17, pattern, $sformatf("write at %0d ns PHY delay", delay_ns));
      mdio_read(3, 17, pattern, 1'b1, $sformatf("read with %0d ns PHY delay", delay_ns));
      mdio_read(3, 17, pattern, 1'b1, $sformatf("second read with %0d ns PHY delay", delay_ns));
    end

    // A PHY later than clause 22 allows still reads right with the board delays of this
    // bench, which holds the sample point to the rising MDC edge and not a cycle before
    phy.read_delay_ps = 370000;
    mdio_read(3, 17, pattern, 1'b1, "read with 370 ns PHY delay");
    phy.read_delay_ps = 300000;

    // every register of one PHY, alternating bit patterns
    for (int r = 0; r < 32; r++) mdio_write(2, r, 16'h5555 << (r % 2) ^ 16'(r), $sformatf("write register %0d", r));
    for (int r = 0; r < 32; r++)
      mdio_read(2, r, 16'h5555 << (r % 2) ^ 16'(r), 1'b1, $sformatf("read register %0d", r));

    // no PHY at address 7: the line stays high through TA
    mdio_read(7, 1, 16'hFFFF, 1'b0, "read of an absent PHY");
    frames = phy.frames;
    mdio_write(7, 1, 16'h0000, "write to an absent PHY");
    check(phy.frames == frames + 1, "the PHY model saw the frame to address 7");
    mdio_read(1, 0, 16'h1140, 1'b1, "answer bit clears on the next read");

    // status during a read
    expect_frame_of(command(1'b1, 1, 0, 16'h0));
    write_ctrl(command(1'b1, 1, 0, 16'h0));
    repeat (300) @(negedge clk);
    check(status_value == 32'h8000_0000, $sformatf("status 0x%08x in the middle of a read", status_value));
    check(ctrl_value == {1'b1, 4'h0, 1'b1, 5'd1, 5'd0, 16'h0}, $sformatf("MDIO_CTRL 0x%08x while busy", ctrl_value));

    // a start while busy is refused and leaves the frame and the fields alone
    write_ctrl(command(1'b0, 1, 9, 16'hDEAD));
    write_ctrl(32'h0000_BEEF);
    check(status_value[18] && status_value[31], "refused bit set by a write while busy");
    check(ctrl_value == {1'b1, 4'h0, 1'b1, 5'd1, 5'd0, 16'h0}, "fields kept after a refused write");
    while (status_value[31]) @(negedge clk);
    check(status_value == {13'h0, 3'b101, 16'h1140}, $sformatf("read through a refused start, status 0x%08x",
                                                               status_value));
    check(bit_count == 64, "the refused start changed no frame bit");
    check(phy.regs[0][9] == 16'h0109, "the refused write reached no PHY");
    mdio_read(1, 9, 16'h0109, 1'b1, "next start clears the refused bit");

    // fields alone, without START
    frames = phy.frames;
    write_ctrl(32'h0422_1234);
    repeat (200) @(negedge clk);
    check(ctrl_value == 32'h0422_1234 && !status_value[31], $sformatf("fields stored without a start, 0x%08x",
                                                                     ctrl_value));
    check(phy.frames == frames && rise_ps < longint'($realtime) - 7000000, "no frame without START");

    // back to back: a start in the first idle cycle after a read at the slowest PHY
    expect_frame_of(command(1'b1, 3, 17, 16'h0));
    write_ctrl(command(1'b1, 3, 17, 16'h0));
    while (status_value[31]) @(negedge clk);
    run_frame(command(1'b1, 3, 17, 16'h0), status, "back-to-back read");
    check(status[15:0] == (16'hA5C3 ^ 16'(300 * 16'h0101)), "back-to-back read data");

    // management reset in the middle of a read, then a start in the first cycle after it
    errors_before = phy.errors;
    frames        = phy.frames;
    expect_frame_of(command(1'b1, 1, 0, 16'h0));
    write_ctrl(command(1'b1, 1, 0, 16'h0));
    repeat (400) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    check(mdc === 1'b0 && mdio_oe === 1'b0 && status_value === 32'h0 && ctrl_value === 32'h0,
          "reset mid-frame lowers MDC, releases MDIO and clears the registers");
    repeat (100) @(negedge clk);
    check(phy.aborted == 1 && phy.frames == frames, "the PHY model dropped the cut frame");
    @(negedge clk);
    rst = 1'b0;
    mdio_write(1, 4, 16'h01E1, "write in the first cycle after a reset");
    mdio_read(1, 4, 16'h01E1, 1'b1, "read after the reset");
    check(phy.errors == errors_before, "no PHY error from the cut frame");

    check(contention == 0, $sformatf("%0d times two drivers on MDIO", contention));
    check(bit_errors == 0, $sformatf("%0d frame bits wrong at the card pins", bit_errors));
    check(phy.errors == 0, $sformatf("%0d errors seen by the PHY model", phy.errors));
    $display("%0d frames, %0d writes, %0d reads seen by the PHY", phy.frames, phy.writes, phy.reads);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200000000000);
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
