// Gray-coded asynchronous FIFO with first-word fall-through on the read side.
// Both resets must be asserted together; each is released on its own clock.
module qlb_async_fifo #(
  parameter int W     = 36,
  parameter int AW    = 9,
  parameter int AFULL = 2,     // w_afull when fewer than AFULL free entries
  parameter bit BLOCK = 0,     // memory in EBRs even where LUT RAM would do
  parameter bit SLOTS = 0,     // two output registers, loaded without r_ready
  parameter bit SPLIT_READ = 0 // write pointer converted over two read cycles
) (
  input  logic          wclk,
  input  logic          wrst,
  input  logic          w_valid,
  output logic          w_ready,
  input  logic [W-1:0]  w_data,
  output logic          w_afull,

  input  logic          rclk,
  input  logic          rrst,
  output logic          r_valid,
  input  logic          r_ready,
  output logic [W-1:0]  r_data
);
  localparam int DEPTH = 1 << AW;

  logic [AW:0] wbin, wgray, rgray_w, rbin_w;
  logic [AW:0] rbin, rgray_r, wgray_r, wbin_r;

  // write side

  function automatic logic [AW:0] gray2bin(input logic [AW:0] g);
    logic [AW:0] b;
    b[AW] = g[AW];
    for (int i = AW - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  qlb_sync #(.W(AW+1)) u_rsync (.clk(wclk), .rst(wrst), .d(rgray_r), .q(rgray_w));

  // The read pointer is converted over two cycles, upper half first, because
  // the whole design's synthesis builds the conversion as one chain of LUTs
  // through every bit. A later read pointer only holds w_ready and w_afull
  // one cycle longer.
  localparam int SPLIT = (AW + 1) / 2;

  logic [AW:SPLIT]  rbin_hi, rbin_hi_next;
  logic [SPLIT-1:0] rgray_lo, rbin_lo_next;

  always_comb begin
    rbin_hi_next[AW] = rgray_w[AW];
    for (int i = AW - 1; i >= SPLIT; i--) rbin_hi_next[i] = rbin_hi_next[i+1] ^ rgray_w[i];
    rbin_lo_next[SPLIT-1] = rbin_hi[SPLIT] ^ rgray_lo[SPLIT-1];
    for (int i = SPLIT - 2; i >= 0; i--) rbin_lo_next[i] = rbin_lo_next[i+1] ^ rgray_lo[i];
  end

  always_ff @(posedge wclk) begin
    if (wrst) begin
      rbin_hi  <= '0;
      rgray_lo <= '0;
      rbin_w   <= '0;
    end else begin
      rbin_hi  <= rbin_hi_next;
      rgray_lo <= rgray_w[SPLIT-1:0];
      rbin_w   <= {rbin_hi, rbin_lo_next};
    end
  end

  assign w_ready = !wrst && ((wbin - rbin_w) < (AW+1)'(DEPTH));
  assign w_afull = wrst || ((wbin - rbin_w) > (AW+1)'(DEPTH - AFULL));


  always_ff @(posedge wclk) begin
    if (wrst) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (w_valid && w_ready) begin
      wbin  <= wbin + 1'b1;
      wgray <= (wbin + 1'b1) ^ ((wbin + 1'b1) >> 1);
    end
  end

  // read side, one registered RAM read and one output register
  logic        ram_valid;
  logic [W-1:0] ram_q;

  qlb_sync #(.W(AW+1)) u_wsync (.clk(rclk), .rst(rrst), .d(wgray), .q(wgray_r));

  if (SPLIT_READ) begin : g_split_read
    // The same split as the write side's, for read clocks that cannot take
    // the whole chain in one cycle. A new word shows a cycle later.
    logic [AW:SPLIT]  wbin_hi, wbin_hi_next;
    logic [SPLIT-1:0] wgray_lo, wbin_lo;

    always_comb begin
      wbin_hi_next[AW] = wgray_r[AW];
      for (int i = AW - 1; i >= SPLIT; i--) wbin_hi_next[i] = wbin_hi_next[i+1] ^ wgray_r[i];
      wbin_lo[SPLIT-1] = wbin_hi[SPLIT] ^ wgray_lo[SPLIT-1];
      for (int i = SPLIT - 2; i >= 0; i--) wbin_lo[i] = wbin_lo[i+1] ^ wgray_lo[i];
    end

    always_ff @(posedge rclk) begin
      if (rrst) begin
        wbin_hi  <= '0;
        wgray_lo <= '0;
        wbin_r   <= '0;
      end else begin
        wbin_hi  <= wbin_hi_next;
        wgray_lo <= wgray_r[SPLIT-1:0];
        wbin_r   <= {wbin_hi, wbin_lo};
      end
    end
  end else begin : g_whole_read
    always_ff @(posedge rclk) begin
      if (rrst) wbin_r <= '0;
      else      wbin_r <= gray2bin(wgray_r);
    end
  end

  // The RAM stage moves on when the output can take its word: with one
  // output register when it is empty or read, with two slots when one of
  // them was free at the edge.
  logic fetch;
  logic out_free;
  assign fetch = !rrst && (rbin != wbin_r) && (!ram_valid || out_free);

  // A shallow wide FIFO in LUT RAM takes six logic cells for every 64 bits,
  // so the wide ones can be placed in EBRs.
  if (BLOCK) begin : g_block
    (* ram_style = "block" *) logic [W-1:0] mem [DEPTH];

    always_ff @(posedge wclk)
      if (w_valid && w_ready) mem[wbin[AW-1:0]] <= w_data;

    always_ff @(posedge rclk)
      if (fetch) ram_q <= mem[rbin[AW-1:0]];
  end else begin : g_lut
    logic [W-1:0] mem [DEPTH];

    always_ff @(posedge wclk)
      if (w_valid && w_ready) mem[wbin[AW-1:0]] <= w_data;

    always_ff @(posedge rclk)
      if (fetch) ram_q <= mem[rbin[AW-1:0]];
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      rbin      <= '0;
      rgray_r   <= '0;
      ram_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rbin    <= rbin + 1'b1;
        rgray_r <= (rbin + 1'b1) ^ ((rbin + 1'b1) >> 1);
      end
      if (fetch)         ram_valid <= 1'b1;
      else if (out_free) ram_valid <= 1'b0;
    end
  end

  if (SLOTS) begin : g_slots
    // Each slot loads from the RAM stage on registered state alone, so the
    // reader's r_ready reaches only the slot pointers and flags, and not the
    // enable of W data flip-flops. The slots are two registers, not an array,
    // which synthesis would put in LUT RAM behind the EBR's slow output. The
    // occupancy is kept only as its two flags.
    logic [W-1:0] slot0, slot1;
    logic         head, tail;
    logic [1:0]   count, count_next;
    logic         full;
    logic         load, pop;

    assign out_free   = !full;
    assign load       = ram_valid && !full;
    assign pop        = r_valid && r_ready;
    assign count      = full ? 2'd2 : 2'(r_valid);
    assign count_next = count + 2'(load) - 2'(pop);
    assign r_data     = head ? slot1 : slot0;

    always_ff @(posedge rclk) begin
      if (load && !tail) slot0 <= ram_q;
      if (load && tail)  slot1 <= ram_q;
    end

    always_ff @(posedge rclk) begin
      if (rrst) begin
        head    <= 1'b0;
        tail    <= 1'b0;
        full    <= 1'b0;
        r_valid <= 1'b0;
      end else begin
        head    <= head ^ pop;
        tail    <= tail ^ load;
        full    <= count_next == 2'd2;
        r_valid <= count_next != 2'd0;
      end
    end
  end else begin : g_single
    assign out_free = !r_valid || r_ready;

    always_ff @(posedge rclk) begin
      if (rrst) begin
        r_valid <= 1'b0;
      end else if (out_free) begin
        r_valid <= ram_valid;
        if (ram_valid) r_data <= ram_q;
      end
    end
  end
endmodule
