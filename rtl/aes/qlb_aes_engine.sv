// One iterative AES-128 inverse cipher, one round a cycle. Each codepoint's
// final round key sits in LUT RAM, and the key schedule runs backwards beside
// the rounds. The S-boxes are EBR ROMs whose address registers hold the state,
// and a round lookup returns 09 s and 0b s, so a round is two LUTs from EBR to
// EBR. The last round is presented without a register in the tenth cycle after
// the start, when a new block may already start.
module qlb_aes_engine (
  input  logic         clk,
  input  logic         rst,

  input  logic         key_wr_en,
  input  logic [2:0]   key_wr_codepoint,
  input  logic [127:0] key_wr_last,

  input  logic [2:0]   read_codepoint,
  input  logic         start,
  input  logic [127:0] start_ct,
  output logic         free_next,

  output logic         done,
  output logic [127:0] done_pt
);
  // final round key of each codepoint, read in the cycle before the start
  logic [127:0] last_key [8];
  logic [127:0] read_key, start_key;

  assign read_key = last_key[read_codepoint];

  always_ff @(posedge clk) begin
    if (key_wr_en) last_key[key_wr_codepoint] <= key_wr_last;
    start_key <= read_key;
  end

  // round control
  logic       busy;
  logic [3:0] round;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      round <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      round <= 4'd9;
    end else if (busy) begin
      if (round == 0) busy <= 1'b0;
      else            round <= round - 1'b1;
    end
  end

  assign done      = busy && round == 0;
  assign free_next = !start && (!busy || round <= 1);

  function automatic logic [7:0] rcon(input logic [3:0] number);
    case (number)
      4'd1:    return 8'h01;
      4'd2:    return 8'h02;
      4'd3:    return 8'h04;
      4'd4:    return 8'h08;
      4'd5:    return 8'h10;
      4'd6:    return 8'h20;
      4'd7:    return 8'h40;
      4'd8:    return 8'h80;
      4'd9:    return 8'h1b;
      default: return 8'h36;
    endcase
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] c);
    logic [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (c[i]) product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  function automatic logic [31:0] inv_mix_column(input logic [31:0] column);
    logic [7:0] a [4];
    logic [7:0] b [4];
    for (int r = 0; r < 4; r++) a[r] = column[31-8*r -: 8];
    for (int r = 0; r < 4; r++)
      b[r] = multiply(a[r], 8'h0e) ^ multiply(a[(r+1)%4], 8'h0b)
           ^ multiply(a[(r+2)%4], 8'h0d) ^ multiply(a[(r+3)%4], 8'h09);
    return {b[0], b[1], b[2], b[3]};
  endfunction

  // bit b of c s as a mask over the bits of s
  function automatic logic [7:0] product_bit(input logic [7:0] c, input logic [2:0] b);
    logic [7:0] mask, product;
    for (int i = 0; i < 8; i++) begin
      product = multiply(8'(1 << i), c);
      mask[i] = product[b];
    end
    return mask;
  endfunction

  // An inverse lookup returns {09 s, 0b s}. Every bit of 0e s, 0d s and s is
  // then a sum of at most three of its bits, so a state bit needs at most
  // eight. This returns the fewest lookup bits whose sum is target.
  function automatic logic [15:0] pick_terms(input logic [7:0] target);
    logic [7:0] basis [16];
    for (int i = 0; i < 8; i++) begin
      basis[i]   = product_bit(8'h0b, 3'(i));
      basis[i+8] = product_bit(8'h09, 3'(i));
    end
    for (int i = 0; i < 16; i++)
      if (basis[i] == target) return 16'(1) << i;
    for (int i = 0; i < 16; i++)
      for (int j = i + 1; j < 16; j++)
        if ((basis[i] ^ basis[j]) == target) return (16'(1) << i) | (16'(1) << j);
    for (int i = 0; i < 16; i++)
      for (int j = i + 1; j < 16; j++)
        for (int k = j + 1; k < 16; k++)
          if ((basis[i] ^ basis[j] ^ basis[k]) == target)
            return (16'(1) << i) | (16'(1) << j) | (16'(1) << k);
    return '0;
  endfunction

  // Terms of bit b for factor f (0e, 0b, 0d, 09, 01) in bits [16*(8f+b) +: 16].
  // The table is flat because Icarus takes no packed array parameters.
  localparam logic [39:0] FACTORS = 40'h0e_0b_0d_09_01;

  function automatic logic [639:0] term_table();
    logic [639:0] terms;
    for (int f = 0; f < 5; f++)
      for (int b = 0; b < 8; b++)
        terms[16*(8*f+b) +: 16] = pick_terms(product_bit(FACTORS[39-8*f -: 8], 3'(b)));
    return terms;
  endfunction

  localparam logic [639:0] TERMS = term_table();

  // Position of the n-th bit that mask selects, or 16 for none. Lookups are
  // padded with a zero in bit 16 so that a sum of fewer terms reads it.
  function automatic int term(input logic [15:0] mask, input int n);
    int seen = 0;
    for (int i = 0; i < 16; i++)
      if (mask[i]) begin
        if (seen == n) return i;
        seen++;
      end
    return 16;
  endfunction

  // LUT4 tables, indexed by {d, c, b, a}
  localparam logic [15:0] XOR_FOUR     = 16'h6996;  // a ^ b ^ c ^ d
  localparam logic [15:0] ADD_UNLESS_A = 16'hc99c;  // b ^ (!a & (c ^ d))
  localparam logic [15:0] ADD_IF_A     = 16'hc66c;  // b ^ (a & (c ^ d))

  // backward key schedule step
  logic [127:0] round_key, key_source, key_prev;
  logic [31:0]  key_address;
  logic [7:0]   key_rcon;

  assign key_source = start ? start_key : round_key;
  assign key_rcon   = start ? 8'h36 : rcon(round);

  assign key_prev[95:64] = key_source[127:96] ^ key_source[95:64];
  assign key_prev[63:32] = key_source[95:64] ^ key_source[63:32];
  assign key_prev[31:0]  = key_source[63:32] ^ key_source[31:0];

  function automatic logic [31:0] rot_word(input logic [31:0] word);
    return {word[23:0], word[31:24]};
  endfunction

  // The S-box input of a step is RotWord(w2 ^ w3) of its source key, which
  // for the next step is w1 ^ w3 of this one and never needs this step's
  // S-box output. While the engine is free, a start may follow, so the
  // address comes from the final round key being read into start_key.
  assign key_address = free_next ? rot_word(read_key[63:32] ^ read_key[31:0])
                                 : rot_word(key_source[95:64] ^ key_source[31:0]);

  logic [31:0] sub_word, key_word_base;

  for (genvar i = 0; i < 2; i++) begin : gen_key_sbox
    qlb_aes_sbox #(.INVERSE(1'b0)) u_sbox (
      .clk       (clk),
      .address_a (key_address[16*i +: 8]),
      .address_b (key_address[16*i+8 +: 8]),
      .data_a    (sub_word[16*i +: 8]),
      .data_b    (sub_word[16*i+8 +: 8])
    );
  end

  // one LUT from the S-box EBR to the round key register
  assign key_word_base = key_source[127:96] ^ {key_rcon, 24'h0};

  for (genvar i = 0; i < 32; i++) begin : gen_key_word
    qlb_aes_lut4 #(.INIT(ADD_IF_A)) u_lut (
      .a (1'b1),
      .b (key_word_base[i]),
      .c (sub_word[i]),
      .d (1'b0),
      .z (key_prev[96+i])
    );
  end

  always_ff @(posedge clk) begin
    if (start || (busy && round != 0)) round_key <= key_prev;
  end

  // round datapath, byte n = 4c + r (column c, row r) in bits [127-8n -: 8]
  logic [127:0] next_state, shifted, plain;
  logic [15:0]  lookup [16];
  logic [16:0]  lookup_padded [16];

  // inverse shift rows: row r of column c comes from column c - r
  always_comb begin
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        shifted[127-8*(4*c+r) -: 8] = next_state[127-8*(4*((c+4-r)%4)+r) -: 8];
  end

  // The state register is the address register of these EBRs. Between
  // blocks it loads whatever the last round left, which no round reads.
  for (genvar i = 0; i < 8; i++) begin : gen_round_sbox
    qlb_aes_sbox #(.INVERSE(1'b1), .PRODUCTS(1'b1)) u_sbox (
      .clk       (clk),
      .address_a (shifted[127-16*i -: 8]),
      .address_b (shifted[119-16*i -: 8]),
      .data_a    (lookup[2*i]),
      .data_b    (lookup[2*i+1])
    );
  end

  // InvMixColumns is linear, so the round key is mixed on its own, from
  // registers, and the lookups need only a sum of at most eight bits
  logic [127:0] mixed_key, preset, sum_a, sum_b;

  for (genvar c = 0; c < 4; c++) begin : gen_mix_key
    assign mixed_key[127-32*c -: 32] = inv_mix_column(round_key[127-32*c -: 32]);
  end

  assign preset = start ? start_ct ^ start_key : mixed_key;

  // every state bit two LUTs after the EBR, two sums of four lookup bits and
  // then the preset
  for (genvar c = 0; c < 4; c++) begin : gen_column
    for (genvar r = 0; r < 4; r++) begin : gen_row
      assign lookup_padded[4*c+r] = {1'b0, lookup[4*c+r]};

      for (genvar b = 0; b < 8; b++) begin : gen_bit
        localparam int BIT = 127 - 8*(4*c+r) - 7 + b;

        // positions of the lookup bits for the factors 0e and 0b, then 0d and 09
        localparam int A0 = term(TERMS[16*b +: 16], 0);
        localparam int A1 = term(TERMS[16*b +: 16], 1);
        localparam int A2 = term(TERMS[16*b +: 16], 2);
        localparam int A3 = term(TERMS[16*(8+b) +: 16], 0);
        localparam int B0 = term(TERMS[16*(16+b) +: 16], 0);
        localparam int B1 = term(TERMS[16*(16+b) +: 16], 1);
        localparam int B2 = term(TERMS[16*(16+b) +: 16], 2);
        localparam int B3 = term(TERMS[16*(24+b) +: 16], 0);

        qlb_aes_lut4 #(.INIT(XOR_FOUR)) u_sum_a (
          .a (lookup_padded[4*c+r][A0]),
          .b (lookup_padded[4*c+r][A1]),
          .c (lookup_padded[4*c+r][A2]),
          .d (lookup_padded[4*c+(r+1)%4][A3]),
          .z (sum_a[BIT])
        );

        qlb_aes_lut4 #(.INIT(XOR_FOUR)) u_sum_b (
          .a (lookup_padded[4*c+(r+2)%4][B0]),
          .b (lookup_padded[4*c+(r+2)%4][B1]),
          .c (lookup_padded[4*c+(r+2)%4][B2]),
          .d (lookup_padded[4*c+(r+3)%4][B3]),
          .z (sum_b[BIT])
        );

        qlb_aes_lut4 #(.INIT(ADD_UNLESS_A)) u_next_state (
          .a (start),
          .b (preset[BIT]),
          .c (sum_a[BIT]),
          .d (sum_b[BIT]),
          .z (next_state[BIT])
        );

        assign plain[BIT] = ^(lookup[4*c+r] & TERMS[16*(32+b) +: 16]);
      end
    end
  end

  assign done_pt = plain ^ round_key;
endmodule
