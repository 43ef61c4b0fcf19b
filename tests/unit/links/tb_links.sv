// Credit link pairs of 1 to 4 credits, plain and with a registered head, against the placement rules of the architecture
`timescale 1ns/1ps

// One link pair with its own reset, driver and scoreboard. Inputs change 2 ns
// after the rising edge and outputs are sampled at 1 ns and 9 ns, so an
// output that follows an input within the cycle shows up as a difference.
module link_check #(
  parameter int CREDITS = 1,
  parameter bit HEAD    = 1'b0
) (
  input logic clk
);
  localparam int W = 32;

  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [W-1:0] in_data = '0;
  logic         link_valid;
  logic [W-1:0] link_data;
  logic         link_credit;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [W-1:0] out_data;

  qlb_link_out #(.W(W), .CREDITS(CREDITS)) sender (
    .clk, .rst, .in_valid, .in_ready, .in_data, .link_valid, .link_data, .link_credit
  );

  qlb_link_in #(.W(W), .DEPTH(CREDITS), .REGISTERED_HEAD(HEAD)) receiver (
    .clk, .rst, .link_valid, .link_data, .link_credit, .out_valid, .out_ready, .out_data
  );

  // a plain receiver beside the registered head, on the same link and ready
  logic         plain_valid, plain_credit;
  logic [W-1:0] plain_data;

  if (HEAD) begin : g_plain
    qlb_link_in #(.W(W), .DEPTH(CREDITS)) plain (
      .clk, .rst, .link_valid, .link_data, .link_credit(plain_credit),
      .out_valid(plain_valid), .out_ready, .out_data(plain_data)
    );
  end else begin : g_no_plain
    assign plain_valid  = out_valid;
    assign plain_credit = link_credit;
    assign plain_data   = out_data;
  end

  int passed = 0;
  int failed = 0;
  int reset_passed = 0;
  int reset_failed = 0;
  bit done = 0;

  function automatic string kind();
    if (HEAD) return " head";
    return "";
  endfunction

  // checks of a phase are gathered, so a phase counts once
  int errors[string];

  task automatic note(input bit ok, input string name, input string what);
    if (!errors.exists(name)) errors[name] = 0;
    if (!ok) begin
      if (errors[name] < 3) $display("FAIL credits %0d%s %s: %s at %0t", CREDITS, kind(), name, what, $time);
      errors[name]++;
    end
  endtask

  // the reset rule of the conventions is tallied apart, as its own case
  task automatic close(input string name);
    bit ok = errors.exists(name) && errors[name] == 0;
    if (!errors.exists(name)) $display("FAIL credits %0d%s %s: never checked", CREDITS, kind(), name);
    if (name == "no accept in reset") begin
      reset_passed += int'(ok);
      reset_failed += int'(!ok);
    end else begin
      passed += int'(ok);
      failed += int'(!ok);
    end
    $display("credits %0d%s %-24s %0d errors", CREDITS, kind(), name, errors.exists(name) ? errors[name] : -1);
  endtask

  // scoreboard and models of both ends
  logic [W-1:0] sent[$];
  int           taken_in[$];
  int           sequence_number = 0;
  int           model_credits = CREDITS;
  int           model_count = 0;
  int           cycle = 0;
  int           takes = 0;
  int           pops = 0;
  int           delivered = 0;
  bit           last_take = 0;
  logic [W-1:0] last_data;
  bit           last_pop = 0;
  bit           last_credit = 0;
  bit           last_ready = 0;
  bit           timed = 0;

  // one clock cycle, inputs given for this cycle
  task automatic step(input bit valid_next, input bit ready_next, input bit rst_next);
    logic         early_in_ready, early_link_valid, early_link_credit, early_out_valid;
    logic [W-1:0] early_link_data, early_out_data;
    logic         rst_before;
    bit           take, pop;

    @(posedge clk);
    #1;
    early_in_ready    = in_ready;
    early_link_valid  = link_valid;
    early_link_data   = link_data;
    early_link_credit = link_credit;
    early_out_valid   = out_valid;
    early_out_data    = out_data;

    #1;
    rst_before = rst;
    rst       = rst_next;
    in_valid  = valid_next;
    in_data   = {16'(sequence_number), 16'($urandom)};
    out_ready = ready_next;

    #7;
    cycle++;

    // registered outputs hold through the cycle
    // in_ready may follow rst, which in a unit is a register of its own
    if (rst === rst_before)
      note(in_ready === early_in_ready, "in_ready registered", "changed within the cycle");
    note(link_valid === early_link_valid && (!link_valid || link_data === early_link_data),
         "link outputs registered", "link_valid or link_data changed within the cycle");
    note(link_credit === early_link_credit, "credit registered", "link_credit changed within the cycle");
    note(out_valid === early_out_valid && (!out_valid || out_data === early_out_data), "receiver outputs registered",
         "out_valid or out_data changed within the cycle");

    // the registered head shows what the plain buffer shows, in the same cycle
    if (HEAD && !rst) begin
      note(out_valid === plain_valid && (!out_valid || out_data === plain_data) && link_credit === plain_credit,
           "same as plain buffer", $sformatf("valid %b data %h credit %b, plain buffer %b %h %b",
           out_valid, out_data, link_credit, plain_valid, plain_data, plain_credit));
    end

    if (cycle > 1) begin
      // transfer leaves the sender one cycle after it is taken
      note(link_valid === last_take, "link timing", $sformatf("link_valid %b after take %b", link_valid, last_take));
      if (last_take && link_valid)
        note(link_data === last_data, "link timing", "link_data is not the data taken");

      // credit comes back one cycle after the entry is read
      note(link_credit === last_pop, "link timing", $sformatf("link_credit %b after pop %b", link_credit, last_pop));
    end

    if (!rst && cycle > 1) begin
      // readiness only from the credit count, which updates on the edge
      note(in_ready === (model_credits != 0), "in_ready from credits",
           $sformatf("in_ready %b with %0d credits", in_ready, model_credits));
      note(!(in_ready && !last_ready && link_credit && !last_credit), "in_ready from credits",
           "in_ready rose with link_credit");

      // buffer readable in the cycle after the transfer
      note(out_valid === (model_count != 0), "receiver occupancy",
           $sformatf("out_valid %b with %0d entries", out_valid, model_count));
    end

    if (rst) note(!in_ready, "no accept in reset", "in_ready high while rst is asserted");

    take = in_valid && in_ready && !rst;
    pop  = out_valid && out_ready && !rst;

    if (take) begin
      sent.push_back(in_data);
      taken_in.push_back(cycle);
      sequence_number++;
      takes++;
    end
    if (pop) begin
      pops++;
      if (sent.size() == 0) note(0, "delivery", $sformatf("transfer %h that was never sent", out_data));
      else begin
        note(out_data === sent[0], "delivery", $sformatf("got %h, expected %h", out_data, sent[0]));
        if (timed)
          note(cycle - taken_in[0] == 2, "latency", $sformatf("read %0d cycles after its take", cycle - taken_in[0]));
        void'(sent.pop_front());
        void'(taken_in.pop_front());
        delivered++;
      end
    end

    // models of the edge that ends this cycle
    if (rst) begin
      model_credits = CREDITS;
      model_count   = 0;
    end else begin
      model_credits = model_credits - int'(take) + int'(link_credit);
      model_count   = model_count + int'(link_valid) - int'(pop);
    end

    last_take   = take;
    last_data   = in_data;
    last_pop    = pop;
    last_credit = link_credit;
    last_ready  = in_ready;
  endtask

  // clear the scoreboard of transfers that a reset drops
  task automatic reset_for(input int cycles, input bit valid_next);
    repeat (cycles) step(valid_next, 1'b1, 1'b1);
    sent.delete();
    taken_in.delete();
  endtask

  int start_takes, start_pops, window, expected_rate;
  int got;

  // a planted bad use runs alone
  initial if (!$test$plusargs("plant=")) run();

  task automatic run();
    reset_for(3, 1'b0);

    // random valid and ready
    repeat (3000) step($urandom_range(0, 99) < 60, $urandom_range(0, 99) < 50, 1'b0);
    repeat (3000) step($urandom_range(0, 99) < 90, $urandom_range(0, 99) < 20, 1'b0);
    repeat (3000) step($urandom_range(0, 99) < 30, $urandom_range(0, 99) < 95, 1'b0);
    repeat (20) step(1'b0, 1'b1, 1'b0);
    note(sent.size() == 0, "delivery", $sformatf("%0d transfers never arrived", sent.size()));
    note(delivered == sequence_number, "delivery", $sformatf("%0d sent, %0d delivered", sequence_number, delivered));

    // throughput, receiver always ready
    // A credit takes four cycles round the loop, so up to four are in use.
    repeat (40) step(1'b1, 1'b1, 1'b0);
    start_takes = takes;
    window = 400;
    repeat (window) step(1'b1, 1'b1, 1'b0);
    got = takes - start_takes;
    expected_rate = window * (CREDITS < 4 ? CREDITS : 4) / 4;
    $display("credits %0d%s throughput: %0d transfers in %0d cycles, one every %0.2f cycles, expected %0d",
             CREDITS, kind(), got, window, real'(window) / real'(got), expected_rate);
    note(got == expected_rate, "throughput", $sformatf("%0d transfers in %0d cycles, expected %0d", got, window, expected_rate));
    repeat (20) step(1'b0, 1'b1, 1'b0);
    note(sent.size() == 0, "throughput", "transfers left over");
    close("throughput");

    // first transfer into an idle pair is readable two cycles after it is taken
    step(1'b1, 1'b1, 1'b0);
    note(last_take, "latency", "idle sender did not take");
    step(1'b0, 1'b1, 1'b0);
    note(!out_valid, "latency", "readable one cycle after the take");
    step(1'b0, 1'b1, 1'b0);
    note(out_valid === 1'b1 && last_pop, "latency", "not readable two cycles after the take");
    repeat (10) step(1'b0, 1'b1, 1'b0);

    // back-to-back transfers into an idle pair, each read two cycles after its take
    repeat (5) begin
      timed = 1;
      repeat ($urandom_range(2, 3 * CREDITS + 4)) step(1'b1, 1'b1, 1'b0);
      repeat (6) step(1'b0, 1'b1, 1'b0);
      timed = 0;
      note(sent.size() == 0, "latency", "transfers left over");
      repeat ($urandom_range(0, 4)) step(1'b0, 1'b1, 1'b0);
    end
    close("latency");

    // Full-credit bursts. The reader stalls until every credit is spent, then
    // reads one entry a cycle while the sender keeps offering.
    repeat (20) begin
      repeat (CREDITS + $urandom_range(4, 12)) step(1'b1, 1'b0, 1'b0);
      note(takes - pops == CREDITS && out_valid && !in_ready, "full burst",
           $sformatf("%0d transfers held by a stalled reader, expected %0d", takes - pops, CREDITS));
      start_pops = pops;
      repeat (CREDITS) step(1'b1, 1'b1, 1'b0);
      note(pops - start_pops == CREDITS, "full burst",
           $sformatf("%0d entries read in %0d cycles of ready", pops - start_pops, CREDITS));
      repeat ($urandom_range(0, 8)) step(1'b1, 1'b1, 1'b0);
    end
    repeat (20) step(1'b0, 1'b1, 1'b0);
    note(sent.size() == 0, "full burst", "transfers left over");
    close("full burst");

    // Reader stalls of 1 to 40 cycles between reads of 1 to 3 cycles, sender always offering
    repeat (200) begin
      repeat ($urandom_range(1, 40)) step(1'b1, 1'b0, 1'b0);
      repeat ($urandom_range(1, 3)) step(1'b1, 1'b1, 1'b0);
    end
    repeat (20) step(1'b0, 1'b1, 1'b0);
    note(sent.size() == 0, "reader stalls", "transfers left over");
    close("reader stalls");

    // reset of both ends in mid-traffic, then a transfer in the first cycle out of reset
    repeat (5) begin
      repeat ($urandom_range(5, 200)) step($urandom_range(0, 99) < 80, $urandom_range(0, 99) < 40, 1'b0);
      reset_for($urandom_range(1, 4), $urandom_range(0, 1));

      // the receiver holds still, so exactly CREDITS transfers go
      start_takes = takes;
      step(1'b1, 1'b0, 1'b0);
      note(!out_valid, "reset in traffic", "receiver not empty after reset");
      note(last_take, "reset in traffic", "no transfer taken in the first cycle after reset");
      repeat (CREDITS + 5) step(1'b1, 1'b0, 1'b0);
      note(takes - start_takes == CREDITS, "reset in traffic",
           $sformatf("%0d transfers taken after reset, expected %0d credits", takes - start_takes, CREDITS));
      repeat (20) step(1'b0, 1'b1, 1'b0);
      note(sent.size() == 0, "reset in traffic", "transfers after reset never arrived");
    end
    close("reset in traffic");

    note(sent.size() == 0, "delivery", $sformatf("%0d transfers never arrived", sent.size()));
    close("delivery");
    close("in_ready registered");
    close("in_ready from credits");
    close("link outputs registered");
    close("credit registered");
    close("receiver outputs registered");
    close("receiver occupancy");
    close("link timing");
    close("no accept in reset");
    if (HEAD) close("same as plain buffer");
    done = 1;
  endtask
endmodule

// A planted bad use of one link half, which the half's own assertion must catch
module link_plant (
  input logic clk
);
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [7:0]  in_data = 8'h5A;
  logic        link_valid;
  logic [7:0]  link_data;
  logic        link_credit;
  logic        out_valid;
  logic [7:0]  out_data;
  logic        stray_valid, stray_ready;
  logic [7:0]  stray_data;
  logic        stray_credit = 1'b0;
  logic        head_in_valid = 1'b0;
  logic        held_in_valid = 1'b0;
  logic        held_in_ready, held_link_valid, held_link_credit, held_out_valid;
  logic [7:0]  held_link_data, held_out_data;
  logic        head_in_ready, head_link_valid, head_link_credit, head_out_valid;
  logic [7:0]  head_link_data, head_out_data;

  // two credits into a buffer of one entry
  qlb_link_out #(.W(8), .CREDITS(2)) sender (
    .clk, .rst, .in_valid, .in_ready, .in_data, .link_valid, .link_data, .link_credit
  );

  qlb_link_in #(.W(8), .DEPTH(1)) receiver (
    .clk, .rst, .link_valid, .link_data, .link_credit, .out_valid, .out_ready(1'b0), .out_data
  );

  // three credits into a registered head and one buffer entry
  qlb_link_out #(.W(8), .CREDITS(3)) head_sender (
    .clk, .rst, .in_valid(head_in_valid), .in_ready(head_in_ready), .in_data,
    .link_valid(head_link_valid), .link_data(head_link_data), .link_credit(head_link_credit)
  );

  qlb_link_in #(.W(8), .DEPTH(2), .REGISTERED_HEAD(1'b1)) head_receiver (
    .clk, .rst, .link_valid(head_link_valid), .link_data(head_link_data), .link_credit(head_link_credit),
    .out_valid(head_out_valid), .out_ready(1'b0), .out_data(head_out_data)
  );

  // two credits into a held flag of one entry
  qlb_link_out #(.W(8), .CREDITS(2)) held_sender (
    .clk, .rst, .in_valid(held_in_valid), .in_ready(held_in_ready), .in_data,
    .link_valid(held_link_valid), .link_data(held_link_data), .link_credit(held_link_credit)
  );

  qlb_link_in #(.W(8), .DEPTH(1), .REGISTERED_HEAD(1'b1)) held_receiver (
    .clk, .rst, .link_valid(held_link_valid), .link_data(held_link_data), .link_credit(held_link_credit),
    .out_valid(held_out_valid), .out_ready(1'b0), .out_data(held_out_data)
  );

  // a credit with no transfer outstanding
  qlb_link_out #(.W(8), .CREDITS(1)) stray (
    .clk, .rst, .in_valid(1'b0), .in_ready(stray_ready), .in_data(8'h00),
    .link_valid(stray_valid), .link_data(stray_data), .link_credit(stray_credit)
  );

  string plant;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    repeat (3) @(posedge clk);
    #2 rst = 1'b0;
    repeat (2) @(posedge clk);

    if (plant == "depth") begin
      #2 in_valid = 1'b1;
      repeat (2) @(posedge clk);
      #2 in_valid = 1'b0;
      repeat (6) @(posedge clk);
      $display("FAIL planted transfer into a full buffer was not caught");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (plant == "depth_head") begin
      #2 head_in_valid = 1'b1;
      repeat (3) @(posedge clk);
      #2 head_in_valid = 1'b0;
      repeat (6) @(posedge clk);
      $display("FAIL planted transfer into a full head and buffer was not caught");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (plant == "depth_held") begin
      #2 held_in_valid = 1'b1;
      repeat (2) @(posedge clk);
      #2 held_in_valid = 1'b0;
      repeat (6) @(posedge clk);
      $display("FAIL planted transfer into a full held entry was not caught");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (plant == "credit") begin
      #2 stray_credit = 1'b1;
      @(posedge clk);
      #2 stray_credit = 1'b0;
      repeat (6) @(posedge clk);
      $display("FAIL planted credit without a transfer was not caught");
      $display("0 passed, 1 failed");
      $finish;
    end
  end
endmodule

module tb_links;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  link_check #(.CREDITS(1)) one (.clk);
  link_check #(.CREDITS(2)) two (.clk);
  link_check #(.CREDITS(4)) four (.clk);
  link_check #(.CREDITS(1), .HEAD(1'b1)) one_head (.clk);
  link_check #(.CREDITS(2), .HEAD(1'b1)) two_head (.clk);
  link_check #(.CREDITS(3), .HEAD(1'b1)) three_head (.clk);
  link_check #(.CREDITS(4), .HEAD(1'b1)) four_head (.clk);
  link_plant plant (.clk);

  function automatic int sum(input int a, b, c, d, e, f, g);
    return a + b + c + d + e + f + g;
  endfunction

  string planted;
  int    passed, failed, reset_passed, reset_failed;

  initial begin
    if ($value$plusargs("plant=%s", planted)) begin
      #100000;
      $display("FAIL plant %s ran out of time", planted);
      $display("0 passed, 1 failed");
      $finish;
    end
    wait (one.done && two.done && four.done && one_head.done && two_head.done && three_head.done && four_head.done);
    #1;
    passed = sum(one.passed, two.passed, four.passed, one_head.passed, two_head.passed, three_head.passed,
                 four_head.passed);
    failed = sum(one.failed, two.failed, four.failed, one_head.failed, two_head.failed, three_head.failed,
                 four_head.failed);
    reset_passed = sum(one.reset_passed, two.reset_passed, four.reset_passed, one_head.reset_passed,
                       two_head.reset_passed, three_head.reset_passed, four_head.reset_passed);
    reset_failed = sum(one.reset_failed, two.reset_failed, four.reset_failed, one_head.reset_failed,
                       two_head.reset_failed, three_head.reset_failed, four_head.reset_failed);
    $display("pair: %0d passed, %0d failed", passed, failed);
    $display("reset_accept: %0d passed, %0d failed", reset_passed, reset_failed);
    $display("%0d passed, %0d failed", passed + reset_passed, failed + reset_failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_links timed out");
    $display("0 passed, 1 failed");
    $finish;
  end
endmodule
