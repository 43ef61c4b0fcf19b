// Three AES-128 decryptors with per-codepoint key slots. A request is
// registered at the input, then started on the lowest engine that is free, and
// its result leaves exactly LATENCY cycles after it arrived, so responses keep
// request order. The sender reserves the engines from this fixed timing, so
// there is no ready. A key commit expands the key forwards over ten cycles and
// writes the final round key into every engine before the slot reports ready.
module qlb_aes_bank
  import qlb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      key_wr_valid,
  input  key_write_t                key_wr,
  output logic                      key_wr_done,
  output logic                      key_wr_refused,
  input  logic [NUM_CODEPOINTS-1:0] key_enable,
  output logic [NUM_CODEPOINTS-1:0] key_ready,

  input  logic                      req_valid,
  input  logic [2:0]                req_codepoint,
  input  logic [127:0]              req_ct,

  output logic                      resp_valid,
  output aes_resp_t                 resp
);
  localparam int LATENCY = 13;
  localparam int ENGINES = AES_ENGINES;

  // key expansion
  logic         expanding, write_slot;
  logic [3:0]   step;
  logic [127:0] expanded, expanded_load, load_base;
  logic [2:0]   commit_codepoint;
  logic [3:0]   commit_sid_len;
  logic [NUM_CODEPOINTS-1:0][3:0] sid_len;
  logic         refuse_now, refuse_wait, expand_start;
  logic [31:0]  sub_word;
  logic [7:0]   expand_rcon;

  assign refuse_now   = key_wr_valid && (expanding || key_wr.codepoint == 3'd7
                                         || key_enable[key_wr.codepoint]);
  assign expand_start = key_wr_valid && !refuse_now;

  always_comb begin
    case (step)
      4'd1:    expand_rcon = 8'h01;
      4'd2:    expand_rcon = 8'h02;
      4'd3:    expand_rcon = 8'h04;
      4'd4:    expand_rcon = 8'h08;
      4'd5:    expand_rcon = 8'h10;
      4'd6:    expand_rcon = 8'h20;
      4'd7:    expand_rcon = 8'h40;
      4'd8:    expand_rcon = 8'h80;
      4'd9:    expand_rcon = 8'h1b;
      default: expand_rcon = 8'h36;
    endcase
  end

  // A step adds SubWord(RotWord(w3)) and the round constant to every prefix
  // sum of the four words. The S-box EBRs are addressed from the value being
  // loaded into expanded, so their output belongs to the key it then holds.
  logic [31:0] rot_word;

  assign load_base = expanding    ? {expanded[127:96],
                                     expanded[127:96] ^ expanded[95:64],
                                     expanded[127:96] ^ expanded[95:64] ^ expanded[63:32],
                                     expanded[127:96] ^ expanded[95:64] ^ expanded[63:32] ^ expanded[31:0]}
                                    ^ {4{expand_rcon, 24'h0}}
                   : expand_start ? key_wr.key
                   :                expanded;

  // one LUT from the S-box EBR to the expanded register and the EBR address,
  // b ^ (a & (c ^ d)) with d unused
  for (genvar i = 0; i < 128; i++) begin : gen_expand_load
    qlb_aes_lut4 #(.INIT(16'hc66c)) u_lut (
      .a (expanding),
      .b (load_base[i]),
      .c (sub_word[i%32]),
      .d (1'b0),
      .z (expanded_load[i])
    );
  end

  assign rot_word = {expanded_load[23:0], expanded_load[31:24]};

  for (genvar i = 0; i < 2; i++) begin : gen_expand_sbox
    qlb_aes_sbox #(.INVERSE(1'b0)) u_sbox (
      .clk       (clk),
      .address_a (rot_word[16*i +: 8]),
      .address_b (rot_word[16*i+8 +: 8]),
      .data_a    (sub_word[16*i +: 8]),
      .data_b    (sub_word[16*i+8 +: 8])
    );
  end

  // step counts the forward rounds, 1 to 10; the slot is written once they are done
  always_ff @(posedge clk) begin
    if (rst) begin
      expanding      <= 1'b0;
      write_slot     <= 1'b0;
      step           <= '0;
      key_ready      <= '0;
      sid_len        <= '0;
      key_wr_done    <= 1'b0;
      key_wr_refused <= 1'b0;
      refuse_wait    <= 1'b0;
    end else begin
      write_slot <= 1'b0;
      if (write_slot) begin
        key_ready[commit_codepoint] <= 1'b1;
        sid_len[commit_codepoint]   <= commit_sid_len;
      end
      if (expand_start) begin
        expanding                   <= 1'b1;
        step                        <= 4'd1;
        expanded                    <= expanded_load;
        commit_codepoint            <= key_wr.codepoint;
        commit_sid_len              <= key_wr.sid_len;
        key_ready[key_wr.codepoint] <= 1'b0;
      end else if (expanding) begin
        expanded <= expanded_load;
        step     <= step + 1'b1;
        if (step == 4'd10) begin
          expanding  <= 1'b0;
          write_slot <= 1'b1;
        end
      end

      // a refusal in the cycle of a completion is reported one cycle later
      refuse_wait    <= (refuse_now || refuse_wait) && write_slot;
      key_wr_done    <= write_slot || refuse_now || refuse_wait;
      key_wr_refused <= !write_slot && (refuse_now || refuse_wait);
    end
  end

  // input register
  logic         in_valid;
  logic [2:0]   in_codepoint;
  logic [127:0] in_ct;

  always_ff @(posedge clk) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= req_valid;
    in_codepoint <= req_codepoint;
    in_ct        <= req_ct;
  end

  // engine choice, a start for the lowest free engine
  logic [ENGINES-1:0] free_next, start, done;
  logic [ENGINES-1:0][127:0] done_pt;
  logic [127:0]       held_ct;
  logic               usable;
  logic [3:0]         usable_len;

  always_comb begin
    usable     = 1'b0;
    usable_len = '0;
    if (in_codepoint != 3'd7) begin
      usable_len = sid_len[in_codepoint];
      usable     = key_enable[in_codepoint] && key_ready[in_codepoint]
                && usable_len >= 4'd5 && usable_len <= 4'd12;
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && in_valid && free_next == '0)
      $error("%m: request with no engine free");
  // synthesis translate_on
`endif

  // result flag and length travel beside the block, from the input register on
  localparam int STAGES = LATENCY - 1;
  logic [STAGES-1:0]      pipe_valid, pipe_usable;
  logic [STAGES-1:0][3:0] pipe_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      start       <= '0;
      pipe_valid  <= '0;
      pipe_usable <= '0;
    end else begin
      start       <= in_valid ? free_next & ~(free_next - 1'b1) : '0;
      pipe_valid  <= {pipe_valid[STAGES-2:0], in_valid};
      pipe_usable <= {pipe_usable[STAGES-2:0], usable};
    end
    held_ct        <= in_ct;
    pipe_len       <= {pipe_len[STAGES-2:0], usable_len};
  end

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    qlb_aes_engine u_engine (
      .clk              (clk),
      .rst              (rst),
      .key_wr_en        (write_slot),
      .key_wr_codepoint (commit_codepoint),
      .key_wr_last      (expanded),
      .read_codepoint   (in_codepoint),
      .start            (start[e]),
      .start_ct         (held_ct),
      .free_next        (free_next[e]),
      .done             (done[e]),
      .done_pt          (done_pt[e])
    );
  end

  // output; the engine that finishes is the one whose block is due
  logic [127:0] plaintext;

  always_comb begin
    plaintext = '0;
    for (int e = 0; e < ENGINES; e++)
      if (done[e] && pipe_usable[STAGES-2]) plaintext = plaintext | done_pt[e];
  end

  always_ff @(posedge clk) begin
    if (rst) resp_valid <= 1'b0;
    else     resp_valid <= pipe_valid[STAGES-2];
    resp.valid   <= pipe_usable[STAGES-2];
    resp.pt      <= plaintext;
    resp.sid_len <= pipe_len[STAGES-2];
  end
endmodule
