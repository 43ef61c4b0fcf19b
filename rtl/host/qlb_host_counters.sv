// Port, drop and event counters, 32 bits each in one block RAM
//
// Every counter has a narrow pending register in logic that takes its increments each cycle.
// A sweep visits one counter a cycle, folds its pending value into the RAM word and clears it,
// so no increment is ever lost. The pending widths cover every source incrementing on every
// cycle of a full sweep. A register read pauses the sweep until the RAM pipeline is empty,
// and the first sweep after a reset writes zeros.
module qlb_host_counters
  import qlb_pkg::*;
#(
  parameter int DROP_INPUTS = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [NUM_PORTS-1:0]     parse_event_valid,
  input  parse_event_t             parse_event [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]     tx_event_valid,
  input  tx_event_t                tx_event [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]     clock_loss,
  input  logic [NUM_PORTS-1:0]     rx_overflow,
  input  logic [DROP_INPUTS-1:0]   drop_valid,
  input  drop_e                    drop_reason [DROP_INPUTS],
  input  logic [3:0]               host_drops,     // reasons 13 to 16
  input  logic [13:0]              event_a,
  input  logic [13:0]              event_b,

  // index p*10+k, 60+r or 78+e
  input  logic                     rd_start,
  input  logic [6:0]               rd_index,
  output logic                     rd_done,
  output logic [31:0]              rd_data
);

  localparam int COUNTERS = 92;
  localparam int DROP_BASE = 60;
  localparam int EVENT_BASE = 78;
  localparam int REASONS = 18;
  localparam int PEND_W = 23;

  function automatic int inc_width(input int index);
    if (index < DROP_BASE && index % 10 == 1) return 16;
    if (index < DROP_BASE) return index % 10 == 7 ? LEN_W : 1;
    if (index < EVENT_BASE) return 4;
    return 2;
  endfunction

  // A counter is taken every 92 cycles, plus 4 for each register read in between, and reads
  // come at most one a sweep because each needs its own QSPI transfer. So 96 cycles of the
  // largest increment must fit: 7 bits for single events, 10 for ten drop sources, 8 for two
  // event sources, 18 for TX lengths and 23 for RX lengths, which reach 65,535.
  function automatic int pend_width(input int index);
    if (index < DROP_BASE) begin
      if (index % 10 == 1) return 23;
      if (index % 10 == 7) return 18;
      return 7;
    end
    if (index < EVENT_BASE) return 10;
    return 8;
  endfunction

  // increments of this cycle
  logic [PEND_W-1:0] inc [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) inc[i] = '0;

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (parse_event_valid[p]) begin
        inc[p*10+0] = 1;
        inc[p*10+1] = PEND_W'(parse_event[p].length);
        // a frame that sent its descriptor before it ended bad counts here too
        if (parse_event[p].reason == DR_FCS)      inc[p*10+2] = 1;
        if (parse_event[p].reason == DR_RUNT)     inc[p*10+3] = 1;
        if (parse_event[p].reason == DR_TOO_LONG) inc[p*10+4] = 1;
      end
      if (rx_overflow[p]) inc[p*10+5] = 1;
      if (tx_event_valid[p]) begin
        inc[p*10+6] = 1;
        inc[p*10+7] = PEND_W'(tx_event[p].length);
        if (tx_event[p].aborted) inc[p*10+8] = 1;
      end
      if (clock_loss[p]) inc[p*10+9] = 1;
    end

    for (int r = 1; r < REASONS; r++) begin
      logic [NUM_PORTS+DROP_INPUTS-1:0] hits;
      for (int p = 0; p < NUM_PORTS; p++)
        hits[p] = parse_event_valid[p] && parse_event[p].outcome == PO_DROP && parse_event[p].reason == drop_e'(r);
      for (int s = 0; s < DROP_INPUTS; s++)
        hits[NUM_PORTS+s] = drop_valid[s] && drop_reason[s] == drop_e'(r);
      inc[DROP_BASE+r] = PEND_W'($countones(hits));
      if (r >= int'(DR_REPORT_BAD) && r <= int'(DR_NEIGHBOUR))
        inc[DROP_BASE+r] = inc[DROP_BASE+r] + PEND_W'(host_drops[r - int'(DR_REPORT_BAD)]);
    end

    for (int e = 0; e < 14; e++)
      inc[EVENT_BASE+e] = PEND_W'(event_a[e]) + PEND_W'(event_b[e]);
  end

  // sweep state, the token marks the counter swept this cycle
  logic [6:0]          sweep_index;
  logic [COUNTERS-1:0] token;
  logic                sweep_take;
  logic                clearing;

  // Pending registers. The increments are registered first and the sweep takes the pending
  // sum with the increment of its cycle, so a taken counter clears through the flip-flop reset
  // and no increment bit needs a mux.
  logic [PEND_W-1:0] pend [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_pend
    localparam int W = pend_width(i);
    localparam int L = inc_width(i);
    logic [L-1:0] step;
    logic [W-1:0] value;
    logic [W-1:0] sum;
    logic         taken;
    assign taken = sweep_take && token[i];
    assign sum   = value + W'(step);
    always_ff @(posedge clk) begin
      if (rst) step <= '0;
      else     step <= inc[i][L-1:0];
      if (rst || taken) value <= '0;
      else              value <= sum;
    end
    assign pend[i] = PEND_W'(sum);
  end

  logic [PEND_W-1:0] swept;

  always_comb begin
    swept = '0;
    for (int i = 0; i < COUNTERS; i++) swept |= token[i] ? pend[i] : '0;
  end

  // RAM pipeline: read and take, register, add and write. A read never meets the write of
  // its own address, because a host read waits for an empty pipeline and the sweep reads a
  // counter two cycles after writing the one before, so the read-during-write bypass is left
  // out.
  (* no_rw_check *) logic [31:0] mem [128];
  logic [6:0]        raddr;
  logic [31:0]       q;
  logic [31:0]       q_reg;
  logic              s1_valid, s2_valid, s1_clear, s2_clear, s1_host;
  logic [6:0]        s1_index, s2_index;
  logic [PEND_W-1:0] s1_pend, s2_pend;
  logic              host_issue;
  logic              host_pending;
  logic              host_issued;
  logic [6:0]        host_index;

  assign sweep_take = !rst && (clearing || !host_pending);
  assign host_issue = host_pending && !clearing && !host_issued && !s1_valid && !s2_valid;
  assign raddr      = host_issue ? host_index : sweep_index;

  always_ff @(posedge clk) begin
    if (sweep_take || host_issue) q <= mem[raddr];
  end

  always_ff @(posedge clk) begin
    if (s2_valid) mem[s2_index] <= (s2_clear ? 32'h0 : q_reg) + 32'(s2_pend);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
      token       <= COUNTERS'(1);
      clearing    <= 1'b1;
      host_pending <= 1'b0;
      host_issued <= 1'b0;
      host_index  <= '0;
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s1_host     <= 1'b0;
      s1_clear    <= 1'b0;
      s2_clear    <= 1'b0;
      s1_index    <= '0;
      s2_index    <= '0;
      s1_pend     <= '0;
      s2_pend     <= '0;
      q_reg       <= '0;
      rd_done     <= 1'b0;
      rd_data     <= '0;
    end else begin
      rd_done <= 1'b0;

      s1_valid <= sweep_take;
      s1_host  <= host_issue;
      if (host_issue) host_issued <= 1'b1;
      s1_clear <= clearing;
      s1_index <= sweep_index;
      s1_pend  <= swept;

      s2_valid <= s1_valid;
            s2_clear <= s1_clear;
      s2_index <= s1_index;
      s2_pend  <= s1_pend;
      q_reg    <= q;

      if (sweep_take) begin
        token <= {token[COUNTERS-2:0], token[COUNTERS-1]};
        if (sweep_index == 7'(COUNTERS - 1)) begin
          sweep_index <= '0;
          clearing    <= 1'b0;
        end else begin
          sweep_index <= sweep_index + 7'd1;
        end
      end

      // reads wait for the clearing pass, then for an empty pipeline
      if (rd_start) begin
        host_pending <= 1'b1;
        host_index   <= rd_index;
      end
      if (s1_host) begin
        rd_done      <= 1'b1;
        rd_data      <= q;
        host_pending <= 1'b0;
        host_issued  <= 1'b0;
      end
    end
  end

endmodule
