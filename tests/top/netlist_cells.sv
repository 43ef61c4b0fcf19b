// Behavioural ECP5 cells that the shipped yosys cell models leave as blackboxes, for netlist simulation
`timescale 1ps / 1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// DCCA passes its clock while CE is high
module DCCA (input CLKI, input CE, output CLKO);
  assign CLKO = CE ? CLKI : 1'b0;
endmodule

// DELAYG passes its pin straight through, because the benches have no pin delays
module DELAYG #(parameter string DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input A, output Z);
  assign Z = A;
endmodule

// IDDRX1F takes D at a rising edge and at the falling edge after it, and
// presents both on Q0 and Q1 at the next rising edge
module IDDRX1F #(parameter string GSR = "ENABLED") (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise_sample;
  reg fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
endmodule

// ODDRX1F takes D0 and D1 at a rising edge, drives D0 while SCLK is high and
// D1 in the low half that follows
module ODDRX1F #(parameter string GSR = "ENABLED") (input SCLK, input RST, input D0, input D1, output Q);
  reg rise_hold;
  reg fall_hold;
  reg fall_late;

  initial begin
    rise_hold = 1'b0;
    fall_hold = 1'b0;
    fall_late = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_hold <= 1'b0;
      fall_hold <= 1'b0;
    end else begin
      rise_hold <= D0;
      fall_hold <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_late <= 1'b0;
    else     fall_late <= fall_hold;

  assign Q = SCLK ? rise_hold : fall_late;
endmodule

// DP16KD as yosys maps memories onto it. Each port is x1 to x18, or port A
// writes and port B reads at x36. The array is 1,024 rows of 18 bits with
// bits 8 and 17 as the ninth bits, in the order of the INITVAL rows, and a
// write becomes visible to the other port at the next edge. Settings that the
// mapping never makes stop the run rather than being guessed.
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter int WID = 0,
  parameter string INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // settings check
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode other than 0b000 is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE %s", RESETMODE);
    if (WIDE && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: x36 is modelled only with port A writing");
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD %m: data width %0d/%0d", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // initial contents
  localparam [319:0] ROWS [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  // Both ports write the array, each on its own clock
  /* verilator lint_off MULTIDRIVEN */
  reg [17:0] mem [1024];
  /* verilator lint_on MULTIDRIVEN */
  reg [35:0] out_a;
  reg [35:0] out_b;

  initial begin
    for (int row = 0; row < 64; row++)
      for (int column = 0; column < 16; column++)
        mem[row * 16 + column] = ROWS[row][column * 20 +: 18];
    out_a = '0;
    out_b = '0;
  end

  // word placement
  function automatic int first_row(input int width, input logic [13:0] address);
    first_row = width == 36 ? 2 * int'(address[13:5]) : int'(address[13:4]);
  endfunction

  // A x4, x2 or x1 word never straddles a ninth bit
  function automatic int first_bit(input int width, input logic [13:0] address);
    int index;
    case (width)
      9: first_bit = address[3] ? 9 : 0;
      4: begin
        index = int'(address[3:2]);
        first_bit = index < 2 ? 4 * index : 9 + 4 * (index - 2);
      end
      2: begin
        index = int'(address[3:1]);
        first_bit = index < 4 ? 2 * index : 9 + 2 * (index - 4);
      end
      1: begin
        index = int'(address[3:0]);
        first_bit = index < 8 ? index : 9 + index - 8;
      end
      default: first_bit = 0;
    endcase
  endfunction

  function automatic [35:0] extract(input int width, input logic [13:0] address, input [35:0] rows);
    if (width >= 18) extract = rows;
    else extract = (rows >> first_bit(width, address)) & ((36'd1 << width) - 1);
  endfunction

  // The low address bits are byte enables at x18 and x36
  function automatic [35:0] merge(input int width, input logic [13:0] address, input [35:0] rows, input [35:0] data);
    merge = rows;
    case (width)
      36, 18:
        for (int byte_index = 0; byte_index < width / 9; byte_index++)
          if (address[byte_index]) merge[9 * byte_index +: 9] = data[9 * byte_index +: 9];
      default:
        for (int i = 0; i < width; i++) merge[first_bit(width, address) + i] = data[i];
    endcase
  endfunction

  // port A
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  int         row_a;
  wire [35:0] rows_a = {DATA_WIDTH_A == 36 ? mem[row_a + 1] : 18'd0, mem[row_a]};
  wire [35:0] new_a  = merge(DATA_WIDTH_A, ada, rows_a, {dib, dia});

  assign row_a = first_row(DATA_WIDTH_A, ada);

  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a) begin
      out_a <= '0;
    end else begin
      if (CEA && WEA) begin
        mem[row_a] <= new_a[17:0];
        if (DATA_WIDTH_A == 36) mem[row_a + 1] <= new_a[35:18];
      end
      if (RSTA)
        out_a <= '0;
      else if (CEA && !WEA)
        out_a <= extract(DATA_WIDTH_A, ada, rows_a);
      else if (CEA && WRITEMODE_A == "READBEFOREWRITE")
        out_a <= extract(DATA_WIDTH_A, ada, rows_a);
      else if (CEA && WRITEMODE_A == "WRITETHROUGH")
        out_a <= extract(DATA_WIDTH_A, ada, new_a);
    end
  end

  // port B, read only at x36
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;
  wire        write_b = WEB && !WIDE;
  int         row_b;
  wire [35:0] rows_b = {DATA_WIDTH_B == 36 ? mem[row_b + 1] : 18'd0, mem[row_b]};
  wire [35:0] new_b  = merge(DATA_WIDTH_B, adb, rows_b, {18'd0, dib});

  assign row_b = first_row(DATA_WIDTH_B, adb);

  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b) begin
      out_b <= '0;
    end else begin
      if (CEB && write_b) mem[row_b] <= new_b[17:0];
      if (RSTB)
        out_b <= '0;
      else if (CEB && !write_b)
        out_b <= extract(DATA_WIDTH_B, adb, rows_b);
      else if (CEB && WRITEMODE_B == "READBEFOREWRITE")
        out_b <= extract(DATA_WIDTH_B, adb, rows_b);
      else if (CEB && WRITEMODE_B == "WRITETHROUGH")
        out_b <= extract(DATA_WIDTH_B, adb, new_b);
    end
  end

  // At x36 port B reads both halves, the low one on DOA
  wire [17:0] doa = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  wire [17:0] dob = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule

// TRELLIS_IO without the test of T against z in the shipped model, which
// makes Verilator treat T as a tristate net and stop. T is always driven here.
module TRELLIS_IO #(parameter string DIR = "INPUT") (inout B, input I, input T, output O);
  generate
    if (DIR == "INPUT") begin : g_input
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : g_unknown
      initial $fatal(1, "TRELLIS_IO %m: DIR %s", DIR);
    end
  endgenerate
endmodule

// MULT18X18D as yosys maps a multiply onto it, with every register bypassed
module MULT18X18D #(
  parameter string REG_INPUTA_CLK = "NONE",
  parameter string REG_INPUTB_CLK = "NONE",
  parameter string REG_INPUTC_CLK = "NONE",
  parameter string REG_PIPELINE_CLK = "NONE",
  parameter string REG_OUTPUT_CLK = "NONE",
  parameter string MULT_BYPASS = "DISABLED",
  parameter string SOURCEB_MODE = "B_SHIFT",
  parameter string GSR = "ENABLED",
  parameter string RESETMODE = "SYNC"
) (
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: registers are not modelled");
    if (MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: bypass is not modelled");
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Extend each operand by its own sign flag, then multiply at 36 bits
  wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
  wire [35:0] p = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;
  assign SIGNEDP = SIGNEDA | SIGNEDB;
endmodule

// the tristate buffer that synth_ecp5 leaves for nextpnr to merge into the I/O cell
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
