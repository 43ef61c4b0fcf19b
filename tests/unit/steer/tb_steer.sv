// Steering testbench: writers, decisions and TX sinks against expected frames
module tb_steer;
  import qlb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  cfg_t              cfg;
  logic [6:0]        cw_valid, cw_ready;
  cell_write_t       cw [7];
  logic [CELL_W-1:0] cw_cell [7];
  logic [5:0]        frame_end_valid;
  frame_end_t        frame_end [6];
  logic              decision_valid, decision_ready;
  decision_t         decision;
  logic              gen_valid, gen_ready;
  gen_link_t         gen;
  logic [5:0]        tx_valid, tx_afull;
  logic [35:0]       tx_data [6];
  logic              link_obs_valid, link_obs_queue_full;
  logic [PORT_W-1:0] link_obs_in_port;
  logic              drop_valid;
  drop_e             drop_reason;
  logic              end_drop_valid;
  drop_e             end_drop_reason;
  logic [CELL_W:0]   free_cells;

  qlb_steer dut (.*);

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  class Frame;
    int         id;
    int         in_port;
    int         length;
    bit         good;
    byte        data [];
    int         handle;
    bit         handle_known;
    bit         ended;
    bit         forward;
    int         out_port;
    logic [47:0] out_mac;
    drop_e      reason;
    drop_e      end_reason;
    int         decide_late;     // 0 after the first cell, 1 after the frame end, 2 well after it
    int         cell_gap;
    int         quarter_gap;
    bit         full_tail;       // the last cell is written with all four quarters
    bit         end_early;       // the frame end comes while the last quarter waits
    int         quarters;
    int         first_quarter_cycle;
    int         last_cell_cycle;
  endclass

  // expected and observed state
  // One queue for every output and one for every writer, searched by port,
  // because arrays of queues of class handles misbehave in this simulator.
  Frame  expected [$];
  Frame  decided [$];
  Frame  decidable [$];
  Frame  todo [$];
  int    next_id = 0;
  int    drops [32];
  int    drops_expected [32];
  int    drops_either;          // queue full or the end reason, by timing
  int    queue_full_seen = 0;
  int    aborts_seen = 0;
  int    frames_seen [6];
  int    first_sof_cycle [6];
  int    mismatches = 0;
  bit    busy [7];
  int    ready_mode [6];        // drain of the TX FIFO: 0 stalled, 1 two words in five, 2 seven in eight
  int    overflows = 0;
  int    afull_cycles = 0;

  bit early_ends = 1'b0;

  function automatic Frame new_frame(input int in_port, input int length, input bit good,
                                     input bit forward, input int out_port, input int late,
                                     input int gap);
    Frame f = new();
    f.id = next_id++;
    f.in_port = in_port;
    f.length = length;
    f.good = good;
    f.data = new[length];
    foreach (f.data[i]) f.data[i] = byte'($urandom);
    f.forward = forward;
    f.out_port = out_port;
    f.out_mac = {16'h0200, 8'(f.id), 8'(in_port), 16'($urandom)};
    f.reason = forward ? DR_NONE : drop_e'($urandom_range(8, 10));
    f.end_reason = good ? DR_NONE : $urandom_range(0, 1) ? DR_CLOCK_LOSS : DR_FCS;
    f.decide_late = late;
    f.cell_gap = gap;
    f.quarter_gap = 0;
    f.full_tail = $urandom_range(0, 3) == 0;
    f.end_early = early_ends && in_port < 6 && f.id % 2 == 0;
    return f;
  endfunction

  // writers
  // A quarter follows the one before it without a gap, with valid kept high,
  // and is called just after a clock edge.
  int quarters_taken = 0;
  int last_take_cycle = 0;

  task automatic write_quarter(input int w, input cell_write_t value, output int cell_index);
    if (!cw_valid[w]) begin
      @(negedge clk);
      cw_valid[w] = 1'b1;
      cw[w] = value;
    end else begin
      cw[w] = value;
      @(negedge clk);
    end
    forever begin
      #1;
      if (cw_ready[w]) break;
      @(negedge clk);
    end
    cell_index = int'(cw_cell[w]);
    @(posedge clk);
    #1;
  endtask

  // The last cell of a frame is written up to the quarter of its last byte,
  // or whole if full_tail is set.
  task automatic send_frame(input int w, input Frame f);
    int cells = (f.length + 63) / 64;
    int cell_index;
    f.quarters = 0;
    for (int c = 0; c < cells; c++) begin
      int bytes = f.length - 64*c > 64 ? 64 : f.length - 64*c;
      int quarters = f.full_tail ? 4 : (bytes + 15) / 16;
      if (c > 0 && f.cell_gap > 0) begin
        cw_valid[w] = 1'b0;
        repeat (f.cell_gap) @(posedge clk);
        #1;
      end
      for (int q = 0; q < quarters; q++) begin
        logic [127:0] data = '0;
        for (int i = 0; i < 16; i++)
          if (64*c + 16*q + i < f.length) data[8*i +: 8] = f.data[64*c + 16*q + i];
        if (q > 0 && f.quarter_gap > 0) begin
          cw_valid[w] = 1'b0;
          repeat (f.quarter_gap) @(posedge clk);
          #1;
        end
        // A credit link can hold the last quarter back while the frame end,
        // a plain registered signal, arrives.
        if (f.end_early && c == cells - 1 && q == quarters - 1) begin
          fork
            write_quarter(w, '{first: c == 0, last: 1'b1, quarter: 2'(q), data: data}, cell_index);
            begin
              @(negedge clk);
              #2 send_end(w, f, cells, c == 0 ? int'(cw_cell[w]) : f.handle);
            end
          join
        end else begin
          write_quarter(w, '{first: c == 0, last: q == quarters - 1, quarter: 2'(q), data: data},
                        cell_index);
        end
        if (f.quarters == 0) f.first_quarter_cycle = cycle;
        f.quarters++;
      end
      if (c == 0) begin
        f.handle = cell_index;
        f.handle_known = 1'b1;
        if (w < 6) decidable.push_back(f);
      end
    end
    cw_valid[w] = 1'b0;
    f.last_cell_cycle = cycle;
    if (w < 6 && !f.end_early) begin
      @(negedge clk);
      send_end(w, f, cells, f.handle);
    end
  endtask

  // As from the parser, a bad frame gives its length in whole cells.
  task automatic send_end(input int w, input Frame f, input int cells, input int handle);
    frame_end_valid[w] = 1'b1;
    frame_end[w] = '{reason: f.end_reason, rx_length: 11'(f.length + 4), port: 3'(w),
                     handle: 9'(handle), good: f.good,
                     length: f.good ? 11'(f.length) : 11'(64 * cells)};
    @(posedge clk);
    #1 frame_end_valid[w] = 1'b0;
    f.ended = 1'b1;
  endtask

  for (genvar w = 0; w < 7; w++) begin : g_writer
    initial begin
      forever begin
        Frame f;
        wait (first_for(todo, w, 1'b0) >= 0);
        busy[w] = 1'b1;
        f = todo[first_for(todo, w, 1'b0)];
        send_frame(w, f);
        if (w == 6) begin
          @(negedge clk);
          gen_valid = 1'b1;
          gen = '{handle: 9'(f.handle), out_port: 3'(f.out_port), length: 11'(f.length)};
          forever begin
            #1;
            if (gen_ready) break;
            @(negedge clk);
          end
          @(posedge clk);
          #1 gen_valid = 1'b0;
        end
        todo.delete(first_for(todo, w, 1'b0));
        busy[w] = 1'b0;
        @(posedge clk);
      end
    end
  end

  // decisions in first-cell order
  initial begin
    forever begin
      Frame f;
      wait (decidable.size() != 0);
      f = decidable[0];
      if (f.decide_late != 0) wait (f.ended);
      if (f.decide_late == 2) repeat (20) @(posedge clk);
      @(negedge clk);
      decision_valid = 1'b1;
      decision = '{in_port: 3'(f.in_port), handle: 9'(f.handle), forward: f.forward,
                   out_port: 3'(f.out_port), out_mac: f.out_mac, reason: f.reason};
      forever begin
        #1;
        if (decision_ready) break;
        @(negedge clk);
      end
      decided.push_back(f);
      if (!f.forward) drops_expected[f.reason]++;
      @(posedge clk);
      #1 decision_valid = 1'b0;
      void'(decidable.pop_front());
    end
  end

  function automatic int first_for(input Frame list [$], input int port, input bit by_output);
    foreach (list[i]) if ((by_output ? list[i].out_port : list[i].in_port) == port) return i;
    return -1;
  endfunction

  function automatic int count_for(input Frame list [$], input int port, input bit by_output,
                                   input bit good_only);
    int count = 0;
    foreach (list[i])
      if ((by_output ? list[i].out_port : list[i].in_port) == port && (!good_only || list[i].good))
        count++;
    return count;
  endfunction

  // link and drop observation
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) quarters_taken <= quarters_taken + $countones(cw_valid & cw_ready);
    if (!rst && (cw_valid & cw_ready) != '0) last_take_cycle <= cycle;
    if (!rst && link_obs_valid) begin
      if (decided.size() == 0) begin
        mismatches++;
        $display("FAIL link observation without a decision");
      end else begin
        automatic Frame f = decided.pop_front();
        if (int'(link_obs_in_port) != f.in_port) begin
          mismatches++;
          $display("FAIL link observation in_port %0d, want %0d", link_obs_in_port, f.in_port);
        end
        if (link_obs_queue_full) begin
          queue_full_seen++;
          if (f.good) drops_expected[DR_QUEUE_FULL]++;
          else drops_either++;
        end else if (f.forward) begin
          expected.push_back(f);
          if (!f.good) drops_expected[f.end_reason]++;
        end
      end
    end
    if (!rst && gen_valid && gen_ready) expected.push_back(todo[first_for(todo, 6, 1'b0)]);
    if (!rst && drop_valid) drops[drop_reason]++;
    if (!rst && end_drop_valid) drops[end_drop_reason]++;
  end

  // drop reasons against the frames linked so far
  function automatic bit counts_match(input string what);
    int bad = 0;
    int either = drops_either;
    // A bad frame refused as queue full counts its end reason if its end was
    // in before the verdict, else queue full.
    foreach (drops[i]) begin
      if (drops[i] < drops_expected[i]) bad++;
      else if (i == DR_QUEUE_FULL || i == DR_FCS || i == DR_CLOCK_LOSS)
        either -= drops[i] - drops_expected[i];
      else if (drops[i] != drops_expected[i]) bad++;
    end
    if (either != 0) bad++;
    if (bad != 0)
      foreach (drops[i])
        if (drops[i] != drops_expected[i])
          $display("%s: drop reason %0d: %0d seen, %0d expected, %0d either way", what, i,
                   drops[i], drops_expected[i], drops_either);
    return bad == 0;
  endfunction

  // TX sinks
  for (genvar p = 0; p < 6; p++) begin : g_sink
    byte     got [$];
    bit      in_frame = 1'b0;
    int      phase = 0;

    // A 64-word TX FIFO with random drain stalls. Its flag is registered as
    // the TX port's in_afull and passes one wiring register, and each word
    // passes one wiring register before the write.
    localparam int DEPTH = 64;
    localparam int AFULL = 5;

    // The stalls come from a sink's own LFSR, so the frames drawn from the
    // shared random stream stay the same.
    logic [15:0] stall_lfsr = 16'hACE1 + 16'(p);
    int          level = 0;
    logic        port_afull = 1'b1;
    logic        wire_afull = 1'b1;
    logic        write_valid = 1'b0;
    logic [35:0] write_data;

    assign tx_afull[p] = wire_afull;

    always @(posedge clk) begin
      automatic int next = level;
      automatic bit drain;
      write_valid <= !rst && tx_valid[p];
      write_data  <= tx_data[p];
      if (write_valid) begin
        if (level >= DEPTH) begin
          overflows++;
          $display("FAIL port %0d: word written into a full TX FIFO", p);
        end else next++;
      end
      phase <= phase == 4 ? 0 : phase + 1;
      case (ready_mode[p])
        0: drain = 1'b0;
        1: drain = phase == 1 || phase == 3;
        default: drain = stall_lfsr[2:0] != '0;
      endcase
      if (drain && next > 0) next--;
      stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
      level      <= next;
      port_afull <= rst || DEPTH - level <= AFULL;
      wire_afull <= port_afull;
      if (!rst && port_afull) afull_cycles++;
    end

    always @(posedge clk) begin
      if (!rst && write_valid && level < DEPTH) begin
        automatic logic [3:0] tag = write_data[35:32];
        automatic logic [31:0] word = write_data[31:0];
        if (tag == FW_SOF) begin
          if (in_frame) begin
            mismatches++;
            $display("FAIL port %0d: SOF inside a frame", p);
          end
          got.delete();
          in_frame = 1'b1;
          if (first_sof_cycle[p] < 0) first_sof_cycle[p] = cycle;
          for (int i = 0; i < 4; i++) got.push_back(byte'(word[8*i +: 8]));
        end else if (!in_frame) begin
          mismatches++;
          $display("FAIL port %0d: word outside a frame, tag %0h", p, tag);
        end else if (tag == FW_MID) begin
          for (int i = 0; i < 4; i++) got.push_back(byte'(word[8*i +: 8]));
        end else begin
          automatic bit aborted = tag == FW_ABORT;
          if (!aborted) for (int i = 0; i <= int'(tag[1:0]); i++) got.push_back(byte'(word[8*i +: 8]));
          in_frame = 1'b0;
          frames_seen[p]++;
          if (aborted) aborts_seen++;
          compare(p, got, aborted);
        end
      end
    end
  end

  function automatic bit same_bytes(input byte got [$], input byte want [], input int count);
    if (got.size() < count || want.size() < count) return 1'b0;
    for (int i = 0; i < count; i++) if (got[i] != want[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void compare(input int p, input byte got [$], input bit aborted);
    forever begin
      Frame f;
      byte  want [];
      int   index = first_for(expected, p, 1'b1);
      if (index < 0) begin
        mismatches++;
        $display("FAIL port %0d: frame of %0d bytes not expected", p, got.size());
        return;
      end
      f = expected[index];
      want = new[f.length];
      foreach (want[i]) want[i] = f.data[i];
      if (f.in_port != 6) begin
        for (int i = 0; i < 6; i++) begin
          want[i] = byte'(f.out_mac[47 - 8*i -: 8]);
          want[6+i] = byte'(cfg.port_mac[p][47 - 8*i -: 8]);
        end
      end
      if (f.good) begin
        if (aborted || got.size() != f.length || !same_bytes(got, want, f.length)) begin
          mismatches++;
          $display("FAIL port %0d frame %0d: got %0d bytes aborted %0d, want %0d bytes",
                   p, f.id, got.size(), aborted, f.length);
        end
        expected.delete(index);
        return;
      end
      // A bad frame is aborted once started, or skipped if known bad before its start.
      expected.delete(index);
      if (aborted && same_bytes(got, want, got.size() < f.length ? got.size() : f.length)) return;
    end
  endfunction

  // helpers
  function automatic bit all_idle();
    for (int w = 0; w < 7; w++) if (busy[w]) return 1'b0;
    if (todo.size() != 0) return 1'b0;
    if (decidable.size() != 0 || decided.size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit outputs_empty(input int mask);
    for (int p = 0; p < 6; p++) if (mask[p] && count_for(expected, p, 1'b1, 1'b1) != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_done(input string what, input int limit);
    int start = cycle;
    while (!(all_idle() && outputs_empty(6'h3f) && free_cells == 10'(NUM_CELLS - 7))
           && cycle - start < limit) @(posedge clk);
    repeat (20) @(posedge clk);
    expected.delete();
    check(cycle - start < limit, $sformatf("%s: finished within %0d cycles", what, limit));
    check(mismatches == 0, $sformatf("%s: %0d mismatches", what, mismatches));
    check(overflows == 0, $sformatf("%s: %0d words written into a full TX FIFO", what, overflows));
    check(free_cells == 10'(NUM_CELLS - 7), $sformatf("%s: %0d cells free after drain", what,
          free_cells));
    mismatches = 0;
  endtask

  int full_before;

  initial begin
    cfg = '0;
    cfg.port_enable = 6'h3f;
    for (int p = 0; p < 6; p++) cfg.port_mac[p] = {24'h02_aa_bb, 8'(p), 16'h1234};
    cfg.out_thresh = 10'd160;
    cfg.global_thresh = 10'd480;
    cw_valid = '0;
    for (int w = 0; w < 7; w++) begin
      cw[w] = '0;
      busy[w] = 1'b0;
    end
    frame_end_valid = '0;
    for (int p = 0; p < 6; p++) begin
      frame_end[p] = '0;
      ready_mode[p] = 2;
      frames_seen[p] = 0;
      first_sof_cycle[p] = -1;
    end
    foreach (drops[i]) begin
      drops[i] = 0;
      drops_expected[i] = 0;
    end
    drops_either = 0;
    decision_valid = 1'b0;
    decision = '0;
    gen_valid = 1'b0;
    gen = '0;

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);
    check(free_cells == 10'(NUM_CELLS - 7), "free cells after reset");

    // cut-through: decided after the first cell, the rest arrives later
    begin
      automatic Frame f = new_frame(0, 300, 1'b1, 1'b1, 2, 0, 40);
      f.quarter_gap = 12;
      f.full_tail = 1'b0;
      todo.push_back(f);
      wait_done("cut-through", 2000);
      check(first_sof_cycle[2] >= 0 && first_sof_cycle[2] < f.last_cell_cycle,
            $sformatf("cut-through: first word at %0d count_before the last cell_index at %0d",
                      first_sof_cycle[2], f.last_cell_cycle));
    end

    // A lone writer hands over a quarter every cycle.
    begin
      automatic Frame f = new_frame(6, 86, 1'b1, 1'b1, 3, 0, 0);
      f.full_tail = 1'b0;
      todo.push_back(f);
      wait_done("lone writer", 2000);
      check(f.quarters == 6 && f.last_cell_cycle - f.first_quarter_cycle == 5,
            $sformatf("lone writer: %0d quarters in %0d cycles", f.quarters,
                      f.last_cell_cycle - f.first_quarter_cycle + 1));
    end

    // Seven writers at once, every frame ending inside a cell, take the
    // write port nearly every cycle. Long frames are cut through while their
    // quarters still arrive.
    begin
      automatic int start_cycle;
      automatic int start_quarters;
      automatic int elapsed;
      automatic int taken;
      automatic Frame long_frame;
      for (int w = 0; w < 7; w++)
        for (int i = 0; i < 6; i++) begin
          automatic Frame f = new_frame(w, 64 * $urandom_range(0, 3) + $urandom_range(1, 48),
                                        1'b1, 1'b1, (w + i) % 6, 0, 0);
          if (f.length < 60) f = new_frame(w, f.length + 64, 1'b1, 1'b1, (w + i) % 6, 0, 0);
          f.full_tail = 1'b0;
          todo.push_back(f);
        end
      start_cycle = cycle;
      start_quarters = quarters_taken;
      while (!all_idle()) @(posedge clk);
      elapsed = last_take_cycle - start_cycle;
      taken = quarters_taken - start_quarters;
      $display("seven writers: %0d quarters in %0d cycles", taken, elapsed);
      check(taken * 10 >= elapsed * 8,
            $sformatf("seven writers: %0d quarters in %0d cycles", taken, elapsed));
      wait_done("seven writers", 20000);

      first_sof_cycle[4] = -1;
      long_frame = new_frame(1, 1514, 1'b1, 1'b1, 4, 0, 0);
      long_frame.quarter_gap = 6;
      long_frame.full_tail = 1'b0;
      todo.push_back(long_frame);
      for (int w = 0; w < 7; w++)
        if (w != 1) todo.push_back(new_frame(w, 64 * $urandom_range(1, 5) + $urandom_range(1, 48),
                                             1'b1, 1'b1, w % 6 == 4 ? 5 : w % 6, 0, 3));
      wait_done("long frame among six writers", 20000);
      check(first_sof_cycle[4] >= 0 && first_sof_cycle[4] < long_frame.last_cell_cycle,
            $sformatf("long frame: first word at %0d, last quarter at %0d", first_sof_cycle[4],
                      long_frame.last_cell_cycle));
    end

    // bad FCS after linking
    begin
      automatic int count_before = aborts_seen;
      todo.push_back(new_frame(1, 400, 1'b0, 1'b1, 3, 0, 40));
      todo.push_back(new_frame(1, 200, 1'b1, 1'b1, 3, 0, 40));
      wait_done("bad FCS after linking", 3000);
      check(aborts_seen == count_before + 1, "bad FCS after linking: frame ended with an abort");
    end

    // A forwarded frame that ends bad counts its end reason once, whether it
    // was dropped before its first word or aborted after it.
    begin
      automatic Frame early = new_frame(0, 250, 1'b0, 1'b1, 1, 2, 0);
      automatic Frame late = new_frame(1, 400, 1'b0, 1'b1, 1, 0, 40);
      automatic int seen_before = frames_seen[1];
      automatic int aborts_before = aborts_seen;
      automatic int fcs_before = drops[DR_FCS];
      automatic int loss_before = drops[DR_CLOCK_LOSS];
      early.end_reason = DR_FCS;
      late.end_reason = DR_CLOCK_LOSS;

      todo.push_back(early);
      wait_done("bad before its start", 3000);
      check(frames_seen[1] == seen_before, "bad before its start: nothing sent");
      check(drops[DR_FCS] == fcs_before + 1 && drops[DR_CLOCK_LOSS] == loss_before,
            $sformatf("bad before its start: %0d FCS and %0d clock-loss drops, want 1 and 0",
                      drops[DR_FCS] - fcs_before, drops[DR_CLOCK_LOSS] - loss_before));

      todo.push_back(late);
      wait_done("bad after its start", 4000);
      check(frames_seen[1] == seen_before + 1 && aborts_seen == aborts_before + 1,
            "bad after its start: started and aborted");
      check(drops[DR_CLOCK_LOSS] == loss_before + 1 && drops[DR_FCS] == fcs_before + 1,
            $sformatf("bad after its start: %0d clock-loss and %0d FCS drops, want 1 and 1",
                      drops[DR_CLOCK_LOSS] - loss_before, drops[DR_FCS] - fcs_before));
      check(counts_match("bad forwarded frames"), "bad forwarded frames: all counts as expected");
    end

    // queue full behind a stalled output
    begin
      automatic int count_before = queue_full_seen;
      cfg.out_thresh = 10'd6;
      ready_mode[4] = 0;
      for (int i = 0; i < 8; i++) todo.push_back(new_frame(2, 128, 1'b1, 1'b1, 4, 1, 2));
      while (!all_idle()) @(posedge clk);
      check(queue_full_seen - count_before >= 3 && queue_full_seen - count_before <= 5,
            $sformatf("queue full: %0d of 8 frames refused", queue_full_seen - count_before));
      ready_mode[4] = 2;
      wait_done("queue full", 3000);
      cfg.out_thresh = 10'd160;
    end

    // six inputs of back-to-back minimum frames to one output
    ready_mode[0] = 1;
    full_before = queue_full_seen;
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 40; i++)
        todo.push_back(new_frame(w, 60, 1'b1, 1'b1, 0, $urandom_range(0, 1), 0));
    wait_done("six inputs to one output", 20000);
    check(queue_full_seen > full_before, "six inputs to one output: oversubscription refused frames");

    // every output busy at line rate
    for (int p = 0; p < 6; p++) ready_mode[p] = 1;
    begin
      automatic int start = cycle;
      automatic int most = 0;
      automatic int elapsed;
      for (int w = 0; w < 6; w++) begin
        automatic int bytes = 0;
        for (int i = 0; i < 8; i++) begin
          automatic Frame f = new_frame(w, $urandom_range(60, 1514), 1'b1, 1'b1, (w + 1) % 6,
                                        $urandom_range(0, 1), 9);
          f.quarter_gap = 9;
          todo.push_back(f);
          bytes += 4 * ((f.length + 3) / 4);
        end
        if (bytes > most) most = bytes;
      end
      while (!(all_idle() && outputs_empty(6'h3f))) @(posedge clk);
      while (g_sink[0].level + g_sink[1].level + g_sink[2].level + g_sink[3].level
             + g_sink[4].level + g_sink[5].level != 0) @(posedge clk);
      elapsed = cycle - start;
      // The sinks drain 1.6 bytes a cycle, as a 1 Gb/s port does, and the inputs write at
      // the same rate. Half the frames are decided only after their end, so the last one
      // can add a whole frame time (946 cycles for 1,514 bytes) to the input time.
      $display("six outputs busy: %0d cycles for %0d bytes a port", elapsed, most);
      check(elapsed < most * 10 / 16 + 1200,
            $sformatf("six outputs busy: %0d cycles for %0d bytes a port", elapsed, most));
      wait_done("six outputs busy", 40000);
    end

    // a stalled output does not hold up the others
    ready_mode[5] = 0;
    begin
      int start;
      for (int w = 0; w < 5; w++)
        for (int i = 0; i < 6; i++)
          todo.push_back(new_frame(w, $urandom_range(60, 600), 1'b1, 1'b1,
                                      i % 2 == 0 ? 5 : w, $urandom_range(0, 1), 10));
      start = cycle;
      while (!(all_idle() && outputs_empty(6'h1f)) && cycle - start < 20000) @(posedge clk);
      check(outputs_empty(6'h1f), "stalled output: other outputs finished during the stall");
      check(count_for(expected, 5, 1'b1, 1'b1) != 0, "stalled output: its frames still wait");
      ready_mode[5] = 1;
      wait_done("stalled output released", 20000);
    end

    // generated frames go out as written
    for (int i = 0; i < 4; i++) begin
      automatic Frame f = new_frame(6, 60 + 70*i, 1'b1, 1'b1, i + 1, 0, 0);
      todo.push_back(f);
    end
    todo.push_back(new_frame(0, 90, 1'b1, 1'b1, 1, 0, 5));
    wait_done("generated frames", 5000);

    // dropped frames, some decided count_before their end, and a clock loss
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 5; i++)
        todo.push_back(new_frame(w, $urandom_range(60, 900), i != 3, i % 2 == 0,
                                    $urandom_range(0, 5), i % 2, 12));
    wait_done("dropped and bad frames", 30000);

    // random mix, half the frame ends while the last quarter still waits
    early_ends = 1'b1;
    for (int p = 0; p < 6; p++) ready_mode[p] = $urandom_range(1, 2);
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 25; i++)
        todo.push_back(new_frame(w, $urandom_range(60, 1514), $urandom_range(0, 9) != 0,
                                    $urandom_range(0, 7) != 0, $urandom_range(0, 5),
                                    $urandom_range(0, 1), $urandom_range(0, 40)));
    for (int i = 0; i < 6; i++) todo.push_back(new_frame(6, $urandom_range(60, 200), 1'b1,
                                                            1'b1, i, 0, 0));
    wait_done("random mix", 200000);

    // single-cell frames whose end comes while their only cell waits
    for (int w = 0; w < 6; w++)
      for (int i = 0; i < 20; i++)
        todo.push_back(new_frame(w, $urandom_range(60, 64), 1'b1, 1'b1, $urandom_range(0, 5),
                                    $urandom_range(0, 1), 0));
    wait_done("single-cell frames, early ends", 40000);

    $display("bad frames refused as queue full: %0d", drops_either);
    check(afull_cycles > 0, $sformatf("TX almost-full flags raised in %0d port cycles", afull_cycles));
    check(counts_match("random mix"), "drop reasons match the decisions, verdicts and frame ends");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
