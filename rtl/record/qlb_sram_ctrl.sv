// ZBT SRAM controller with every pin registered in its I/O cell
//
// A command names one record index and a word mask. We put one word a cycle
// on the bus in ascending word order, and commands follow each other without
// a gap. Write data goes out two cycles after its address, as the pipelined
// ZBT part takes it, and read data is captured CAPTURE_DELAY edges after its
// address. One deselected cycle separates a write from a following read.
module qlb_sram_ctrl
  import qlb_pkg::*;
#(
  parameter int CAPTURE_DELAY = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  sram_cmd_t                cmd,
  output logic                     resp_valid,
  output logic [8*SRAM_WORD_W-1:0] resp_data,

  output logic [SRAM_ADDR_W-1:0]   sram_a,
  inout  wire  [SRAM_WORD_W-1:0]   sram_dq,
  output logic                     sram_ce_n,
  output logic                     sram_we_n,
  output logic                     sram_oe_n
);
  localparam int W = SRAM_WORD_W;

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    logic [7:0] result;
    for (int w = 0; w < 8; w++) result[w] = mask[w] && !(|(mask & 8'((1 << w) - 1)));
    return result;
  endfunction

  function automatic logic [2:0] lowest_index(input logic [7:0] mask);
    logic [2:0] result;
    result = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (mask[w]) result = 3'(w);
    end
    return result;
  endfunction

  function automatic logic [7:0] clear_lowest(input logic [7:0] mask);
    logic [7:0] result;
    for (int w = 0; w < 8; w++) result[w] = mask[w] && (|(mask & 8'((1 << w) - 1)));
    return result;
  endfunction

  // The command stays at the head of its FIFO until its last word is issued.
  // Once it has started, the next word and whether it is the last come from
  // registers set at the previous issue, and a new head's last-word test is
  // its single bit. That keeps cmd_ready, which enables the FIFO's 313-bit
  // output register, two LUTs from registers.
  logic         started;
  logic [7:0]   remaining;
  logic [7:0]   next_first;
  logic [2:0]   next_word;
  logic         next_last;
  logic [7:0]   later;

  logic [7:0]   pending;
  logic [7:0]   first;
  logic [2:0]   word;
  logic         last_word;
  logic         turnaround;
  logic         issue;
  logic         previous_write;
  logic [W-1:0] cmd_word [8];

  for (genvar w = 0; w < 8; w++) begin : g_word
    assign cmd_word[w] = cmd.data[W*w +: W];
  end

  assign pending   = started ? remaining  : cmd.mask;
  assign first     = started ? next_first : lowest(cmd.mask);
  assign word      = started ? next_word  : lowest_index(cmd.mask);
  assign last_word = started ? next_last  : cmd.single;

  assign turnaround = !cmd.write && previous_write;
  assign issue      = !rst && cmd_valid && !turnaround;
  assign cmd_ready  = issue && last_word;

  // following word
  logic [7:0] fresh_rest;

  assign fresh_rest = clear_lowest(cmd.mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      started        <= 1'b0;
      previous_write <= 1'b0;
    end else begin
      previous_write <= issue && cmd.write;
      if (issue) started <= !last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      remaining  <= started ? later               : fresh_rest;
      next_first <= started ? lowest(later)       : lowest(fresh_rest);
      next_word  <= started ? lowest_index(later) : lowest_index(fresh_rest);
      next_last  <= started ? single_word(later)  : single_word(fresh_rest);
      later      <= started ? clear_lowest(later) : clear_lowest(fresh_rest);
    end
  end

  // I/O cell registers
  (* syn_useioff = 1 *) logic [SRAM_ADDR_W-1:0] a_q;
  (* syn_useioff = 1 *) logic                   ce_n_q;
  (* syn_useioff = 1 *) logic                   we_n_q;
  (* syn_useioff = 1 *) logic                   oe_n_q;
  (* syn_useioff = 1 *) logic [W-1:0]           dq_out_q;
  (* syn_useioff = 1 *) logic [W-1:0]           dq_in_q;

  logic [W-1:0] dq_pad;

  // write data two cycles behind its address
  logic          write_stage1, write_stage2;
  logic [W-1:0]  data_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_n_q       <= 1'b1;
      we_n_q       <= 1'b1;
      oe_n_q       <= 1'b1;
      write_stage1 <= 1'b0;
      write_stage2 <= 1'b0;
    end else begin
      ce_n_q       <= !issue;
      we_n_q       <= !(issue && cmd.write);
      write_stage1 <= issue && cmd.write;
      write_stage2 <= write_stage1;
      oe_n_q       <= write_stage2;
    end
  end

  // The address is 0 between commands, because the command FIFO's output is
  // unknown before the first one and no pin may be.
  always_ff @(posedge clk) begin
    if (rst || !issue) a_q <= '0;
    else               a_q <= {cmd.index, word};
  end

  // The word select is split over the two data stages. Stage 1 keeps the
  // lower pending word of each pair, stage 2 the one of the lowest pending
  // pair.
  logic [3:0][W-1:0] pair_data;
  logic [3:0][W-1:0] data_stage1;
  logic [2:0]        pair_pending;
  logic [2:0]        pair_stage1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (pending[2*p])        pair_data[p] = cmd_word[2*p];
      else if (pending[2*p+1]) pair_data[p] = cmd_word[2*p+1];
      else                     pair_data[p] = '0;
    end
    for (int p = 0; p < 3; p++) pair_pending[p] = |pending[2*p +: 2];
  end

  always_ff @(posedge clk) begin
    pair_stage1 <= pair_pending;
    data_stage1 <= pair_data;
    if (pair_stage1[0])      data_stage2 <= data_stage1[0];
    else if (pair_stage1[1]) data_stage2 <= data_stage1[1];
    else if (pair_stage1[2]) data_stage2 <= data_stage1[2];
    else                     data_stage2 <= data_stage1[3];
    dq_out_q <= data_stage2;
    dq_in_q  <= dq_pad;
  end

  assign sram_a    = a_q;
  assign sram_ce_n = ce_n_q;
  assign sram_we_n = we_n_q;
  assign sram_oe_n = oe_n_q;

  // Every data pin gets its own output enable register, instantiated so that
  // synthesis does not merge the 36 copies, which would keep them out of the
  // I/O cells. They need no reset because write_stage2 is low during reset.
  logic [W-1:0] dq_float_q;

  for (genvar i = 0; i < W; i++) begin : g_dq
`ifdef SYNTHESIS
    // M stays open, because nextpnr refuses an I/O register with M tied.
    // LSR and CE stay open too (CEMUX "1" enables it, an open LSR is
    // inactive): nextpnr 0.11 frees an I/O register that it packs but leaves
    // it on the tie-off nets, and its constant packing then reads the freed
    // cell, which stopped packing with a segmentation fault on about half
    // of all runs.
    /* verilator lint_off PINMISSING */
    (* syn_useioff = 1, keep = 1 *)
    TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"))
      u_float (.CLK(clk), .DI(!write_stage2), .Q(dq_float_q[i]));
    /* verilator lint_on PINMISSING */
    TRELLIS_IO #(.DIR("BIDIR")) u_io (.B(sram_dq[i]), .I(dq_out_q[i]), .T(dq_float_q[i]), .O(dq_pad[i]));
`else
    always_ff @(posedge clk) dq_float_q[i] <= !write_stage2;
    assign sram_dq[i] = dq_float_q[i] ? 1'bz : dq_out_q[i];
    assign dq_pad[i]  = sram_dq[i];
`endif
  end

  // Read tags in step with the bus. The word is kept one-hot so that its
  // first stage cannot be merged with the address pin registers.
  logic [CAPTURE_DELAY:0] read_valid;
  logic [CAPTURE_DELAY:0] read_last;
  logic [7:0]             read_word [CAPTURE_DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[CAPTURE_DELAY-1:0], issue && !cmd.write};
    end
    read_last    <= {read_last[CAPTURE_DELAY-1:0], last_word};
    read_word[0] <= first;
    for (int i = 1; i <= CAPTURE_DELAY; i++) read_word[i] <= read_word[i-1];
  end

  // response assembly
  logic       capture_valid;
  logic       capture_last;
  logic [7:0] capture_word;

  assign capture_valid = read_valid[CAPTURE_DELAY];
  assign capture_last  = read_last[CAPTURE_DELAY];
  assign capture_word  = read_word[CAPTURE_DELAY];

  // The FIFO takes resp_data on the edge after the last word, so the next
  // response may start overwriting it on that same edge.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (capture_valid && capture_word[w]) resp_data[W*w +: W] <= dq_in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) resp_valid <= 1'b0;
    else     resp_valid <= capture_valid && capture_last;
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && cmd_valid && cmd.single != single_word(cmd.mask))
      $error("%m: command single bit %b with mask %h", cmd.single, cmd.mask);
  // synthesis translate_on
`endif
endmodule
