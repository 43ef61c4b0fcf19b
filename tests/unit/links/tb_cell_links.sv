// Quarter-cell links with frame ends, plain and with a registered head, and the reset copy, against the placement rules of the architecture
`timescale 1ns/1ps

// One cell link pair, wired register to register, with a random sender of
// frames and a random receiver. Inputs change 2 ns after the rising edge and
// handshakes are judged at 9 ns. A planted fault (+plant=NAME) is put on the
// link wires or into the sender, and the check it targets must then fail.
module cell_link_check #(
  parameter int CREDITS = 1,
  parameter int CELL_W  = 20,
  parameter int END_W   = 12,
  parameter bit HEAD    = 1'b0
) (
  input logic clk
);
  localparam int W = 1 + (CELL_W > END_W ? CELL_W : END_W);

  logic              rst = 1'b1;
  logic              send_cell_valid = 1'b0;
  logic              send_cell_ready;
  logic [CELL_W-1:0] send_cell = '0;
  logic              send_end_valid = 1'b0;
  logic              send_end_ready;
  logic [END_W-1:0]  send_end = '0;
  logic              take_cell_valid;
  logic              take_cell_ready = 1'b0;
  logic [CELL_W-1:0] take_cell;
  logic              take_end_valid;
  logic              take_end_ready = 1'b0;
  logic [END_W-1:0]  take_end;

  logic              link_valid, rx_link_valid;
  logic [W-1:0]      link_data, rx_link_data;
  logic              link_credit, tx_link_credit;

  qlb_cell_link_out #(.CELL_W(CELL_W), .END_W(END_W), .CREDITS(CREDITS)) sender (
    .clk, .rst,
    .cell_valid  (send_cell_valid),
    .cell_ready  (send_cell_ready),
    .cell_data   (send_cell),
    .end_valid   (send_end_valid),
    .end_ready   (send_end_ready),
    .end_data    (send_end),
    .link_valid,
    .link_data,
    .link_credit (tx_link_credit)
  );

  qlb_cell_link_in #(.CELL_W(CELL_W), .END_W(END_W), .DEPTH(CREDITS), .REGISTERED_HEAD(HEAD)) receiver (
    .clk, .rst,
    .link_valid  (rx_link_valid),
    .link_data   (rx_link_data),
    .link_credit,
    .cell_valid  (take_cell_valid),
    .cell_ready  (take_cell_ready),
    .cell_data   (take_cell),
    .end_valid   (take_end_valid),
    .end_ready   (take_end_ready),
    .end_data    (take_end)
  );

  // a plain receiver beside the registered head, on the same link and ready
  logic              plain_cell_valid, plain_end_valid, plain_credit;
  logic [CELL_W-1:0] plain_cell;
  logic [END_W-1:0]  plain_end;

  if (HEAD) begin : g_plain
    qlb_cell_link_in #(.CELL_W(CELL_W), .END_W(END_W), .DEPTH(CREDITS)) plain (
      .clk, .rst,
      .link_valid  (rx_link_valid),
      .link_data   (rx_link_data),
      .link_credit (plain_credit),
      .cell_valid  (plain_cell_valid),
      .cell_ready  (take_cell_ready),
      .cell_data   (plain_cell),
      .end_valid   (plain_end_valid),
      .end_ready   (take_end_ready),
      .end_data    (plain_end)
    );
  end else begin : g_no_plain
    assign plain_cell_valid = take_cell_valid;
    assign plain_end_valid  = take_end_valid;
    assign plain_credit     = link_credit;
    assign plain_cell       = take_cell;
    assign plain_end        = take_end;
  end

  // Planted faults

  string plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = "";

  int  link_sends = 0;
  int  link_ends = 0;
  int  link_credits = 0;
  bit  credit_again = 0;
  bit  credit_late1 = 0, credit_late2 = 0;
  bit  drop_now, flip_now;

  always_ff @(posedge clk) begin
    if (link_valid) link_sends <= link_sends + 1;
    if (link_valid && link_data[W-1]) link_ends <= link_ends + 1;
    if (link_credit) link_credits <= link_credits + 1;
    if (plant == "credit" && link_credit && link_credits == 19) credit_again <= 1'b1;
    else if (!link_credit) credit_again <= 1'b0;
    credit_late1 <= link_credit;
    credit_late2 <= credit_late1;
  end

  // the receiver loses its 50th transfer
  assign drop_now      = plant == "drop" && link_valid && link_sends == 49;
  assign rx_link_valid = link_valid && !drop_now;

  // the 10th end reaches the receiver marked as a cell
  assign flip_now     = plant == "kind" && link_valid && link_data[W-1] && link_ends == 9;
  assign rx_link_data = flip_now ? {1'b0, link_data[W-2:0]} : link_data;

  // the 20th credit is returned twice, or every credit two cycles late
  assign tx_link_credit = plant == "slow" ? credit_late2 : link_credit || (credit_again && !link_credit);

  // Results, one tally a check

  localparam int CHECKS = 6;
  localparam int DELIVERY = 0, ORDER = 1, OUTSTANDING = 2, END_TAKEN = 3, RATE = 4, SAME = 5;

  string names[CHECKS] = '{"delivery", "frame order", "outstanding", "end taken", "rate", "same as plain"};
  int    errors[CHECKS] = '{default: 0};
  bit    checked[CHECKS] = '{default: 0};

  function automatic string kind();
    if (HEAD) return " head";
    return "";
  endfunction

  task automatic note(input bit ok, input int check, input string what);
    checked[check] = 1'b1;
    if (!ok) begin
      if (errors[check] < 3)
        $display("FAIL credits %0d cell %0d end %0d%s %s: %s at %0t", CREDITS, CELL_W, END_W, kind(), names[check], what, $time);
      errors[check]++;
    end
  endtask

  // Sender model
  // A frame is 1 to max_cells quarter cells and then its end. The end is
  // offered from the cycle after the last cell was taken, and the next
  // frame's first cell from the cycle after the end was taken.

  typedef enum {S_GAP, S_CELLS, S_END_WAIT, S_END} sender_state_e;

  // chances in percent, delays in cycles
  typedef struct {
    int offer;
    int cell_ready;
    int end_ready;
    int delay;
    int max_cells;
  } mode_t;

  typedef struct {
    bit          is_end;
    int          frame;
    logic [63:0] data;
  } item_t;

  sender_state_e state = S_GAP;
  int            wait_cycles = 0;
  int            frame = 0;
  int            cells_left = 0;
  bit            extra_end = 0;
  bit            offer_cell = 0;
  bit            offer_end = 0;
  logic [CELL_W-1:0] offer_cell_data = '0;
  logic [END_W-1:0]  offer_end_data = '0;

  item_t sent[$];
  int    frame_cells[int];

  // Receiver side, order of frames as the data carries them
  int rx_frame = 0;
  int rx_cells = 0;

  // Link accounting, credits as the receiver returns them
  int sends = 0;
  int credits_back = 0;
  int credits_before = 0;

  // Rate window
  int deliveries = 0;
  int cells_delivered = 0;
  int ends_delivered = 0;
  int last_delivery = -1;
  int longest_gap = 0;
  int cycle = 0;

  function automatic logic [CELL_W-1:0] cell_word(input int frame_number);
    return {8'(frame_number), (CELL_W-8)'($urandom)};
  endfunction

  function automatic logic [END_W-1:0] end_word(input int frame_number);
    return {8'(frame_number), (END_W-8)'($urandom)};
  endfunction

  task automatic drive(input mode_t mode, input bit starting);
    case (state)
      S_GAP:
        if (wait_cycles > 0 || !starting) wait_cycles -= int'(wait_cycles > 0);
        else begin
          state      = S_CELLS;
          cells_left = $urandom_range(1, mode.max_cells);
          frame_cells[frame] = cells_left;
        end
      S_END_WAIT:
        if (wait_cycles > 0) wait_cycles--;
        else begin
          state          = S_END;
          offer_end      = 1'b1;
          offer_end_data = end_word(frame);
        end
      default: ;
    endcase

    if (state == S_CELLS && !offer_cell && $urandom_range(0, 99) < mode.offer) begin
      offer_cell      = 1'b1;
      offer_cell_data = cell_word(frame);
    end
  endtask

  task automatic receive(input bit is_end, input logic [63:0] data, input bit measuring);
    int   got_frame;
    item_t want;

    got_frame = is_end ? int'(data[END_W-1 -: 8]) : int'(data[CELL_W-1 -: 8]);

    // exactly once, in order, with its data
    if (sent.size() == 0) note(0, DELIVERY, $sformatf("%s %h that was never sent", is_end ? "end" : "cell", data));
    else begin
      want = sent.pop_front();
      note(want.is_end == is_end && want.data == data, DELIVERY,
           $sformatf("got %s %h, expected %s %h of frame %0d", is_end ? "end" : "cell", data,
                     want.is_end ? "end" : "cell", want.data, want.frame));
    end

    // frame order
    if (is_end) begin
      note(got_frame == (rx_frame & 8'hFF), ORDER,
           $sformatf("end of frame %0d while frame %0d is open", got_frame, rx_frame & 8'hFF));
      note(frame_cells.exists(rx_frame) && rx_cells == frame_cells[rx_frame], ORDER,
           $sformatf("end of frame %0d after %0d of its cells", rx_frame & 8'hFF, rx_cells));
      if (frame_cells.exists(rx_frame)) frame_cells.delete(rx_frame);
      rx_frame++;
      rx_cells = 0;
    end else begin
      note(got_frame == (rx_frame & 8'hFF), ORDER,
           $sformatf("cell of frame %0d while frame %0d is open", got_frame, rx_frame & 8'hFF));
      rx_cells++;
    end

    if (measuring) begin
      deliveries++;
      if (is_end) ends_delivered++;
      else cells_delivered++;
      if (last_delivery >= 0 && cycle - last_delivery > longest_gap) longest_gap = cycle - last_delivery;
      last_delivery = cycle;
    end
  endtask

  // one clock cycle with the given chances of offer and ready
  task automatic step(input mode_t mode, input bit rst_next = 1'b0, input bit measuring = 1'b0, input bit starting = 1'b1);
    bit cell_take, end_take, cell_pop, end_pop;

    @(posedge clk);
    #2;
    rst = rst_next;
    if (!rst) drive(mode, starting);
    send_cell_valid = offer_cell;
    send_cell       = offer_cell_data;
    send_end_valid  = offer_end;
    send_end        = offer_end_data;
    take_cell_ready = $urandom_range(0, 99) < mode.cell_ready;
    take_end_ready  = $urandom_range(0, 99) < mode.end_ready;

    #7;
    cycle++;
    if (rst) return;

    cell_take = send_cell_valid && send_cell_ready;
    end_take  = send_end_valid && send_end_ready;
    cell_pop  = take_cell_valid && take_cell_ready;
    end_pop   = take_end_valid && take_end_ready;

    // a parser offers each end once and never waits for it
    if (send_end_valid) note(send_end_ready, END_TAKEN, "end refused when offered");

    note(!(take_cell_valid && take_end_valid), ORDER, "cell and end readable together");

    // the registered head shows what the plain buffer shows, in the same cycle
    if (HEAD)
      note(take_cell_valid === plain_cell_valid && take_end_valid === plain_end_valid &&
           (!take_cell_valid || take_cell === plain_cell) && (!take_end_valid || take_end === plain_end) &&
           link_credit === plain_credit, SAME,
           $sformatf("cell %b %h end %b %h credit %b, plain buffer %b %h %b %h %b",
                     take_cell_valid, take_cell, take_end_valid, take_end, link_credit,
                     plain_cell_valid, plain_cell, plain_end_valid, plain_end, plain_credit));

    // scoreboard, sender side
    if (cell_take) begin
      sent.push_back('{is_end: 1'b0, frame: frame, data: 64'(send_cell)});
      offer_cell = 1'b0;
      cells_left--;
      if (cells_left == 0) begin
        state       = S_END_WAIT;
        wait_cycles = $urandom_range(0, mode.delay);
      end
    end
    if (end_take && state == S_END) begin
      sent.push_back('{is_end: 1'b1, frame: frame, data: 64'(send_end)});
      frame++;
      state       = S_GAP;
      wait_cycles = $urandom_range(0, mode.delay);
    end
    if (state != S_END) offer_end = 1'b0;

    // a second end straight behind the 10th, offered once
    if (plant == "end" && end_take && frame == 10 && !extra_end) begin
      extra_end      = 1'b1;
      offer_end      = 1'b1;
      offer_end_data = end_word(frame - 1);
    end

    // scoreboard, receiver side
    if (cell_pop) receive(1'b0, 64'(take_cell), measuring);
    if (end_pop) receive(1'b1, 64'(take_end), measuring);

    // Transfers on the link less the credits returned before this cycle.
    // A credit takes effect in the sender's count at the edge that ends its
    // cycle, so it frees a transfer from the next cycle on.
    sends += int'(link_valid);
    note(sends - credits_before <= CREDITS, OUTSTANDING,
         $sformatf("%0d transfers outstanding with %0d credits", sends - credits_before, CREDITS));
    credits_back += int'(link_credit);
    note(credits_back <= sends, OUTSTANDING, "credit returned with no transfer on the link");
    credits_before = credits_back;
  endtask

  bit done = 0;

  initial run();

  task automatic run();
    repeat (3) step('{50, 50, 50, 3, 6}, 1'b1);

    // random offers and ready
    repeat (4000) step('{60, 50, 50, 3, 6});
    repeat (4000) step('{95, 20, 80, 1, 6});
    repeat (4000) step('{30, 95, 10, 4, 6});
    repeat (4000) step('{90, 90, 90, 0, 2});

    // long frames, end ready only now and then
    repeat (4000) step('{80, 70, 5, 2, 40});

    // Rate with a receiver that is always ready. Every cycle the sender
    // offers a cell, or the end from the cycle after the frame's last cell.
    repeat (40) step('{100, 100, 100, 0, 6});
    repeat (400) step('{100, 100, 100, 0, 6}, 1'b0, 1'b1);
    $display("credits %0d cell %0d end %0d%s rate: %0d transfers (%0d cells, %0d ends) in 400 cycles, one every %0.2f cycles, longest gap %0d",
             CREDITS, CELL_W, END_W, kind(), deliveries, cells_delivered, ends_delivered,
             deliveries == 0 ? 0.0 : 400.0 / real'(deliveries), longest_gap);
    note(deliveries >= 400 / 5 && longest_gap <= 5 && last_delivery >= 0 && cycle - last_delivery <= 5, RATE,
         $sformatf("%0d transfers in 400 cycles, longest gap %0d, needed one every 5 cycles", deliveries, longest_gap));

    // finish the open frame, then nothing is left
    repeat (400) step('{100, 100, 100, 0, 6}, 1'b0, 1'b0, 1'b0);
    note(sent.size() == 0, DELIVERY, $sformatf("%0d transfers never arrived", sent.size()));
    note(frame_cells.size() == 0, ORDER, $sformatf("%0d frames never ended at the receiver", frame_cells.size()));
    note(rx_frame == frame, DELIVERY, $sformatf("%0d frames sent, %0d ended at the receiver", frame, rx_frame));
    $display("credits %0d cell %0d end %0d%s: %0d frames, %0d link transfers", CREDITS, CELL_W, END_W, kind(), frame, sends);
    done = 1;
  endtask
endmodule

// The reset copy against its input one cycle before, sampled early and late
// in the cycle. The planted fault checks two copies in a row.
module reset_copy_check (
  input logic clk
);
  logic d = 1'b1;
  logic q_one, q_two, q;
  logic previous = 1'b1;
  logic early;
  int   errors = 0;
  bit   done = 0;

  qlb_reset_copy copy (.clk, .d, .q(q_one));
  qlb_reset_copy again (.clk, .d(q_one), .q(q_two));

  assign q = $test$plusargs("plant=reset") ? q_two : q_one;

  initial begin
    @(posedge clk);
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk);
      #1;
      early = q;
      if (n > 0 && q !== previous) begin
        errors++;
        if (errors <= 3) $display("FAIL reset copy: q %b in the cycle after d %b at %0t", q, previous, $time);
      end

      // random first, then held for seven cycles at a time
      #1;
      if (n < 1000) d = 1'($urandom_range(0, 1));
      else d = (n / 7) % 2 == 0;
      previous = d;

      #7;
      if (q !== early) begin
        errors++;
        if (errors <= 3) $display("FAIL reset copy: q followed d within the cycle at %0t", $time);
      end
    end
    done = 1;
  end
endmodule

module tb_cell_links;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  cell_link_check #(.CREDITS(1), .CELL_W(20), .END_W(12)) one_narrow (.clk);
  cell_link_check #(.CREDITS(1), .CELL_W(10), .END_W(24)) one_wide (.clk);
  cell_link_check #(.CREDITS(2), .CELL_W(20), .END_W(12)) two_narrow (.clk);
  cell_link_check #(.CREDITS(2), .CELL_W(10), .END_W(24)) two_wide (.clk);
  cell_link_check #(.CREDITS(2), .CELL_W(10), .END_W(24), .HEAD(1'b1)) two_wide_head (.clk);
  cell_link_check #(.CREDITS(3), .CELL_W(20), .END_W(12), .HEAD(1'b1)) three_narrow_head (.clk);
  reset_copy_check copy (.clk);

  int passed = 0;
  int failed = 0;

  // One result a pair. The comparison with a plain buffer is made only
  // beside a registered head.
  task automatic tally(input int check, input string name, input bit plain_pairs = 1'b1);
    int p, f, pairs;
    bit ran;

    ran   = two_wide_head.checked[check] && three_narrow_head.checked[check];
    p     = int'(two_wide_head.errors[check] == 0) + int'(three_narrow_head.errors[check] == 0);
    pairs = 2;
    if (plain_pairs) begin
      ran = ran && one_narrow.checked[check] && one_wide.checked[check] && two_narrow.checked[check] &&
            two_wide.checked[check];
      p  += int'(one_narrow.errors[check] == 0) + int'(one_wide.errors[check] == 0) +
            int'(two_narrow.errors[check] == 0) + int'(two_wide.errors[check] == 0);
      pairs += 4;
    end
    if (!ran) begin
      $display("FAIL %s: not checked in every pair", name);
      p = 0;
    end
    f = pairs - p;
    $display("%s: %0d passed, %0d failed", name, p, f);
    passed += p;
    failed += f;
  endtask

  initial begin
    wait (one_narrow.done && one_wide.done && two_narrow.done && two_wide.done && two_wide_head.done &&
          three_narrow_head.done && copy.done);
    #1;
    tally(0, "delivery");
    tally(1, "frame order");
    tally(2, "outstanding");
    tally(3, "end taken");
    tally(4, "rate");
    tally(5, "same as plain", 1'b0);
    $display("reset copy: %0d passed, %0d failed", copy.errors == 0, copy.errors != 0);
    passed += int'(copy.errors == 0);
    failed += int'(copy.errors != 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_cell_links timed out");
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
