// SipHash-2-4, one SipRound a cycle
//
// A start loads the key and the block count, each block then takes two rounds, and the
// finalization takes four. Each block is registered twice, to be XORed into v3 before its
// first round and into v0 as the result of its second round is stored, so no XOR follows an
// adder. The registered one-hot block_select names the block needed in the next cycle, and
// the tag is valid from the done pulse until the next start. With WHOLE_WORDS set, the message
// is that many whole words and the core makes the final length block itself.
module qlb_host_siphash #(
  parameter int MAX_BLOCKS  = 8,
  parameter int WHOLE_WORDS = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [63:0] k0,
  input  logic [63:0] k1,
  input  logic [3:0]  blocks,        // final length block included, at least 1
  output logic [MAX_BLOCKS-1:0] block_select,
  input  logic [63:0] block,
  output logic        busy,
  output logic        done,
  output logic [63:0] tag
);

  logic [63:0] v0, v1, v2, v3;
  logic [63:0] block_v3;
  logic [63:0] block_v0;
  logic [4:0]  step;
  logic [4:0]  step_next;
  logic [3:0]  count;
  logic        fold_v2;

  // controls of the next step
  logic [3:0] next_count;
  assign next_count  = start && !busy ? blocks : count;
  assign step_next   = start && !busy ? 5'd0 : step + 5'd1;

  // Block select, one-hot copy of step_next[4:1]. It returns to block 0 whenever the next
  // cycle is idle, so it is right in a start cycle without depending on start.
  logic last_step;
  assign last_step = step == {count, 1'b0} + 5'd3;

  always_ff @(posedge clk) begin
    if (rst || (!busy && !start) || (busy && last_step)) block_select <= MAX_BLOCKS'(1);
    else if (busy && !step[0])                           block_select <= block_select << 1;
  end

  // block copies, zero in every other round, and the finalization constant of v2
  logic       block_due;
  logic       length_due;
  logic       word_due;
  logic [7:0] top_byte;

  assign block_due  = step_next[4:1] < next_count;
  assign length_due = WHOLE_WORDS != 0 && step_next[4:1] == next_count - 4'd1;
  assign word_due   = block_due && !length_due;
  assign top_byte   = length_due ? 8'(8 * WHOLE_WORDS) : block[63:56];

  // The low bytes of a length block are zero, so they only need the clear of the other rounds.
  always_ff @(posedge clk) begin
    block_v3[55:0]  <= word_due && !step_next[0] ? block[55:0] : '0;
    block_v0[55:0]  <= word_due && step_next[0] ? block[55:0] : '0;
    block_v3[63:56] <= block_due && !step_next[0] ? top_byte : '0;
    block_v0[63:56] <= block_due && step_next[0] ? top_byte : '0;
    fold_v2         <= step_next == {next_count, 1'b0} - 5'd1;
  end

  // one SipRound with the block inputs folded in
  logic [63:0] in3;
  logic [63:0] a0, a2, b1, b3, c0, d0, d1, d2, d3;

  // v2 + (v3 ^ block_v3) in one chain, which keeps a LUT per bit out of the round
  qlb_host_add3 #(.W(64)) u_add_v2 (.a(v2), .b(v3), .c(block_v3), .sum(a2));

  always_comb begin
    in3 = v3 ^ block_v3;

    a0 = v0 + v1;
    b1 = {v1[50:0], v1[63:51]} ^ a0;
    c0 = {a0[31:0], a0[63:32]};
    b3 = {in3[47:0], in3[63:48]} ^ a2;
    d0 = c0 + b3;
    d3 = {b3[42:0], b3[63:43]} ^ d0;
    d2 = a2 + b1;
    d1 = {b1[46:0], b1[63:47]} ^ d2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      step  <= '0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy  <= 1'b1;
        step  <= '0;
        count <= blocks;
        v0    <= k0 ^ 64'h736f6d6570736575;
        v1    <= k1 ^ 64'h646f72616e646f6d;
        v2    <= k0 ^ 64'h6c7967656e657261;
        v3    <= k1 ^ 64'h7465646279746573;
      end else if (busy) begin
        v0   <= d0 ^ block_v0;
        v1   <= d1;
        v2   <= {d2[31:0], d2[63:32]} ^ (fold_v2 ? 64'hff : 64'h0);
        v3   <= d3;
        step <= step + 5'd1;
        if (last_step) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign tag = v0 ^ v1 ^ v2 ^ v3;

endmodule
