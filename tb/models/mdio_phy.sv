// Clause 22 PHY management interface at the pins, answering PHY addresses FIRST to FIRST + COUNT - 1.
// While rst_n is low the registers hold their reset values and MDIO is ignored.
`timescale 1ps / 1ps
module mdio_phy #(
  parameter int     BUS           = 0,
  parameter int     FIRST         = 1,
  parameter int     COUNT         = 3,
  parameter longint READ_DELAY_PS = 300000
) (
  input  wire rst_n,
  input  wire mdc,
  inout  wire mdio
);
  // clause 22 limits at the PHY
  localparam longint MDC_PERIOD_PS = 400000;
  localparam longint MDC_LEVEL_PS  = 160000;
  localparam longint SETUP_PS      = 10000;
  localparam longint HOLD_PS       = 10000;
  localparam longint IDLE_ABORT_PS = 2000000;

  longint read_delay_ps;
  int     errors;
  int     frames;
  int     writes;
  int     reads;
  int     aborted;
  int     last_phy;
  int     last_reg;
  logic [15:0] regs [COUNT][32];

  logic drive_on;
  logic drive_value;
  assign mdio = drive_on ? drive_value : 1'bz;

  // Registers start as {bus, PHY address, register address}, so that every read is distinct
  function automatic logic [15:0] reset_value(input int phy, input int register);
    return 16'((BUS << 15) | (phy << 8) | register);
  endfunction

  task automatic clear();
    for (int p = 0; p < COUNT; p++)
      for (int r = 0; r < 32; r++) regs[p][r] = reset_value(FIRST + p, r);
  endtask

  task automatic error(input string text);
    errors++;
    $display("FAIL mdio_phy bus %0d at %0.3f us: %s", BUS, $realtime / 1.0e6, text);
  endtask

  initial begin
    read_delay_ps = READ_DELAY_PS;
    errors        = 0;
    frames        = 0;
    writes        = 0;
    reads         = 0;
    aborted       = 0;
    last_phy      = -1;
    last_reg      = -1;
    drive_on      = 1'b0;
    drive_value   = 1'b0;
    clear();
  end

  // frame state: ones counted while hunting, then frame bits 32 to 63
  int          ones;
  int          position;
  logic [31:0] word;
  logic        in_frame;
  logic [1:0]  frame_op;
  logic        answering;
  longint      last_edge_ps;
  longint      phy_change_ps;

  initial begin
    ones         = 0;
    position     = 0;
    word         = '0;
    in_frame      = 1'b0;
    frame_op      = 2'b00;
    answering     = 1'b0;
    last_edge_ps  = 0;
    phy_change_ps = -1;
  end

  function automatic bit addressed(input logic [4:0] phy);
    return int'(phy) >= FIRST && int'(phy) < FIRST + COUNT;
  endfunction

  always @(posedge mdc) begin
    logic       sample;
    logic       next_on;
    logic       next_value;
    logic [4:0] phy;
    logic [4:0] register;
    sample       = mdio;
    last_edge_ps = longint'($realtime);
    next_on      = drive_on;
    next_value   = drive_value;
    phy          = word[8:4];
    register     = {word[3:0], sample};

    if (rst_n !== 1'b1) begin
      next_on = 1'b0;
    end else if (sample !== 1'b0 && sample !== 1'b1) begin
      error($sformatf("MDIO is %b at a rising MDC edge (frame bit %0d)", sample, in_frame ? position : ones));
    end else if (!in_frame) begin
      if (sample) begin
        ones++;
      end else begin
        if (ones != 32) error($sformatf("preamble of %0d ones", ones));
        in_frame = 1'b1;
        position = 33;
        word     = '0;
        ones     = 0;
      end
    end else begin
      case (position)
        33: if (sample != 1'b1) error("ST is 00, not 01");
        35: if ({word[0], sample} != 2'b01 && {word[0], sample} != 2'b10)
              error($sformatf("OP %b", {word[0], sample}));
        45: begin
          frame_op  = word[10:9];
          last_phy  = int'(phy);
          last_reg  = int'(register);
          answering = word[10:9] == 2'b10 && addressed(phy);
        end
        46: begin
          if (frame_op == 2'b01 && sample != 1'b1) error("write TA bit 1 is 0");
          if (frame_op == 2'b10 && sample != 1'b1) error("read TA bit 1 is driven low");
          if (answering) begin
            next_on    = 1'b1;
            next_value = 1'b0;
          end
        end
        47: begin
          if (frame_op == 2'b01 && sample != 1'b0) error("write TA bit 2 is 1");
          if (answering && sample != 1'b0) error("read TA bit 2 driven by the PHY is not seen low");
          if (answering) next_value = regs[last_phy - FIRST][last_reg][15];
        end
        default: ;
      endcase
      if (position >= 48 && answering) begin
        if (sample != regs[last_phy - FIRST][last_reg][63 - position])
          error($sformatf("read data bit %0d is %b while the PHY drives it", 63 - position, sample));
        if (position < 63) next_value = regs[last_phy - FIRST][last_reg][62 - position];
        else next_on = 1'b0;
      end
      word = {word[30:0], sample};
      if (position == 63) begin
        frames++;
        in_frame = 1'b0;
        if (frame_op == 2'b01) begin
          writes++;
          if (addressed(5'(last_phy))) regs[last_phy - FIRST][last_reg] = word[15:0];
        end else begin
          reads++;
        end
        answering = 1'b0;
      end
      position++;
    end

    // read data goes out READ_DELAY after the edge
    if (next_on != drive_on || next_value != drive_value) begin
      #(read_delay_ps);
      phy_change_ps = longint'($realtime);
      drive_on      = next_on;
      drive_value   = next_value;
    end
  end

  always @(rst_n) begin
    if (rst_n !== 1'b1) begin
      clear();
      in_frame  = 1'b0;
      ones      = 0;
      answering = 1'b0;
      drive_on  = 1'b0;
    end
  end

  // A frame or preamble cut short (by a reset of the master) is dropped once MDC has
  // stopped for 2 us, because this model cannot recognise a new preamble inside a frame
  initial begin
    forever begin
      #(IDLE_ABORT_PS / 4);
      if ((in_frame || ones != 0) && longint'($realtime) - last_edge_ps > IDLE_ABORT_PS) begin
        aborted++;
        in_frame   = 1'b0;
        ones       = 0;
        answering  = 1'b0;
        drive_on   = 1'b0;
      end
    end
  end

  // MDC and MDIO timing at the PHY pins
  longint rise_ps;
  longint fall_ps;
  longint change_ps;

  initial begin
    rise_ps   = -1;
    fall_ps   = -1;
    change_ps = -1;
  end

  // changes that the PHY itself makes are left out of setup and hold

  always @(posedge mdc) begin
    longint now;
    now = longint'($realtime);
    if (rise_ps >= 0 && now - rise_ps < MDC_PERIOD_PS)
      error($sformatf("MDC period %0d ps", now - rise_ps));
    if (fall_ps >= 0 && now - fall_ps < MDC_LEVEL_PS) error($sformatf("MDC low for %0d ps", now - fall_ps));
    if (change_ps >= 0 && now - change_ps < SETUP_PS)
      error($sformatf("MDIO setup %0d ps", now - change_ps));
    rise_ps = now;
  end

  always @(negedge mdc) begin
    longint now;
    now = longint'($realtime);
    if (rise_ps >= 0 && now - rise_ps < MDC_LEVEL_PS) error($sformatf("MDC high for %0d ps", now - rise_ps));
    fall_ps = now;
  end

  always @(mdio) begin
    longint now;
    now = longint'($realtime);
    if (now != phy_change_ps) begin
      if (rise_ps >= 0 && now - rise_ps < HOLD_PS) error($sformatf("MDIO hold %0d ps", now - rise_ps));
      change_ps = now;
    end
  end
endmodule
