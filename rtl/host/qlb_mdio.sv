// Clause 22 MDIO management master for one bus
//
// A write of MDIO_CTRL with START sends one frame of 64 bits (32 preamble ones, ST, OP,
// PHYAD, REGAD, TA, 16 data bits), one bit every 2 x HALF_CYCLES clock cycles. MDIO changes
// on the clock edge that lowers MDC, which gives the PHY half a bit time of setup and hold.
// On a read the master lets go of the line from TA on and takes each bit from the input
// register in the cycle after the edge that raises MDC, so the PHY has a whole bit time
// from the previous rising edge. One released bit time with MDC low ends every frame.
module qlb_mdio #(
  parameter int HALF_CYCLES = 5
) (
  input  logic        clk,
  input  logic        rst,

  // registers
  input  logic        ctrl_write,
  input  logic [31:0] ctrl_data,
  output logic [31:0] ctrl_value,
  output logic [31:0] status_value,

  // pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int PHASE_W = $clog2(2 * HALF_CYCLES);
  localparam logic [PHASE_W-1:0] PHASE_RISE   = PHASE_W'(HALF_CYCLES - 1);
  localparam logic [PHASE_W-1:0] PHASE_SAMPLE = PHASE_W'(HALF_CYCLES);
  localparam logic [PHASE_W-1:0] PHASE_LAST   = PHASE_W'(2 * HALF_CYCLES - 1);
  localparam logic [6:0] BIT_TA2  = 7'd47;
  localparam logic [6:0] BIT_DATA = 7'd48;
  localparam logic [6:0] BIT_END  = 7'd63;
  localparam logic [6:0] BIT_TAIL = 7'd64;

  // registers
  logic [15:0] write_data;
  logic [4:0]  reg_addr;
  logic [4:0]  phy_addr;
  logic        read_op;
  logic [15:0] read_data;
  logic        read_valid;
  logic        no_answer;
  logic        refused;
  logic        busy;

  assign ctrl_value   = {busy, 4'h0, read_op, phy_addr, reg_addr, write_data};
  assign status_value = {busy, 12'h0, refused, no_answer, read_valid, read_data};

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^ctrl_data[30:27];
  /* verilator lint_on UNUSEDSIGNAL */

  logic start;
  assign start = ctrl_write && !busy && ctrl_data[31];

  // sequencer
  logic [PHASE_W-1:0] phase;
  logic [6:0]         bit_index;
  logic [6:0]         next_index;
  logic [15:0]        shift_in;
  logic               ta_high;
  logic               mdio_in_q;
  logic               bit_end;
  logic               next_bit;
  logic               next_drive;

  // Each bit is selected from the stored fields, which writes cannot change during a frame
  assign next_index = bit_index + 7'd1;

  always_comb begin
    next_bit = 1'b0;
    if (next_index < 7'd32) next_bit = 1'b1;
    else if (next_index == 7'd32) next_bit = 1'b0;
    else if (next_index == 7'd33) next_bit = 1'b1;
    else if (next_index == 7'd34) next_bit = read_op;
    else if (next_index == 7'd35) next_bit = !read_op;
    else if (next_index <= 7'd40) next_bit = phy_addr[3'(7'd40 - next_index)];
    else if (next_index <= 7'd45) next_bit = reg_addr[3'(7'd45 - next_index)];
    else if (next_index == 7'd46) next_bit = !read_op;
    else if (next_index >= BIT_DATA && next_index <= BIT_END) next_bit = write_data[4'(BIT_END - next_index)];
    next_drive = next_index < 7'd46 || (!read_op && next_index <= BIT_END);
  end

  assign bit_end = phase == PHASE_LAST;

  always_ff @(posedge clk) mdio_in_q <= mdio_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_data <= '0;
      reg_addr   <= '0;
      phy_addr   <= '0;
      read_op    <= 1'b0;
      read_data  <= '0;
      read_valid <= 1'b0;
      no_answer  <= 1'b0;
      refused    <= 1'b0;
      busy       <= 1'b0;
      phase      <= '0;
      bit_index  <= '0;
      shift_in   <= '0;
      ta_high    <= 1'b0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b0;
      mdio_oe    <= 1'b0;
    end else begin

      // register writes, refused whole while a frame runs
      if (ctrl_write && busy) refused <= 1'b1;
      if (ctrl_write && !busy) begin
        write_data <= ctrl_data[15:0];
        reg_addr   <= ctrl_data[20:16];
        phy_addr   <= ctrl_data[25:21];
        read_op    <= ctrl_data[26];
      end

      if (start) begin
        busy       <= 1'b1;
        read_data  <= '0;
        read_valid <= 1'b0;
        no_answer  <= 1'b0;
        refused    <= 1'b0;
        phase      <= '0;
        bit_index  <= '0;
        mdio_out   <= 1'b1;
        mdio_oe    <= 1'b1;
      end else if (busy) begin
        phase <= bit_end ? '0 : phase + 1'b1;

        // MDC is high for the second half of every frame bit
        if (phase == PHASE_RISE && bit_index != BIT_TAIL) mdc <= 1'b1;
        if (bit_end) mdc <= 1'b0;

        // read sampling
        if (phase == PHASE_SAMPLE && read_op) begin
          if (bit_index == BIT_TA2) ta_high <= mdio_in_q;
          if (bit_index >= BIT_DATA && bit_index <= BIT_END) shift_in <= {shift_in[14:0], mdio_in_q};
        end

        // next bit
        if (bit_end) begin
          bit_index <= next_index;
          mdio_out  <= next_bit;
          mdio_oe   <= next_drive;
          if (bit_index == BIT_END && read_op) begin
            read_data  <= shift_in;
            read_valid <= 1'b1;
            no_answer  <= ta_high;
          end
          if (bit_index == BIT_TAIL) busy <= 1'b0;
        end
      end
    end
  end

endmodule
