// The RX FIFO and its netlist, RX clock writing and core clock reading, with
// resets in mid-traffic, every output compared on its own clock
`timescale 1ps / 1ps
module tb_fifo #(
  parameter int CYCLES = 40000
);
  logic        wclk, rclk;
  logic        wrst, rrst;
  logic        w_valid, r_ready;
  logic [35:0] w_data;
  logic        w_ready_rtl, w_afull_rtl, r_valid_rtl;
  logic        w_ready_netlist, w_afull_netlist, r_valid_netlist;
  logic [35:0] r_data_rtl, r_data_netlist;

  cells_fifo rtl (.*, .w_ready(w_ready_rtl), .w_afull(w_afull_rtl), .r_valid(r_valid_rtl), .r_data(r_data_rtl));
  cells_fifo_netlist netlist (.*, .w_ready(w_ready_netlist), .w_afull(w_afull_netlist),
                              .r_valid(r_valid_netlist), .r_data(r_data_netlist));

  // 125 MHz against 78.125 MHz, a little off so that edges drift
  initial begin
    wclk = 1'b0;
    rclk = 1'b0;
  end
  always #4001 wclk = ~wclk;
  always #6400 rclk = ~rclk;

  // Both sides are reset together, released on their own clocks
  logic reset;
  initial begin
    reset = 1'b1;
    #200000 reset = 1'b0;
    #(CYCLES * 8000 / 2) reset = 1'b1;
    #100000 reset = 1'b0;
  end

  always @(negedge wclk) wrst <= reset;
  always @(negedge rclk) rrst <= reset;

  // Bursts of writes and stretches of back-pressure, to fill and drain it
  int written, taken, write_rate, read_rate;

  initial begin
    w_valid = 1'b0;
    w_data = '0;
    r_ready = 1'b0;
    written = 0;
    taken = 0;
    write_rate = 50;
    read_rate = 50;
  end

  always @(negedge wclk) begin
    if ($urandom_range(999) == 0) write_rate = $urandom_range(100);
    if (w_valid && w_ready_rtl) written++;
    w_valid <= $urandom_range(99) < write_rate;
    w_data <= {$urandom, $urandom};
  end

  always @(negedge rclk) begin
    if ($urandom_range(999) == 0) read_rate = $urandom_range(100);
    if (r_valid_rtl && r_ready) taken++;
    r_ready <= $urandom_range(99) < read_rate;
  end

  // comparison half a cycle after each edge
  int checks, failures;
  initial begin
    checks = 0;
    failures = 0;
  end

  task automatic compare(input string name, input logic [35:0] expected, input logic [35:0] actual);
    checks++;
    if (expected !== actual) begin
      failures++;
      if (failures <= 5) $display("mismatch at %0t ps: %s RTL %h, netlist %h", $time, name, expected, actual);
    end
  endtask

  always @(posedge wclk) begin
    #2000;
    compare("w_ready", 36'(w_ready_rtl), 36'(w_ready_netlist));
    compare("w_afull", 36'(w_afull_rtl), 36'(w_afull_netlist));
  end

  always @(posedge rclk) begin
    #3200;
    compare("r_valid", 36'(r_valid_rtl), 36'(r_valid_netlist));
    if (r_valid_rtl) compare("r_data", r_data_rtl, r_data_netlist);
  end

  initial begin
    repeat (CYCLES) @(posedge wclk);
    if (failures == 0 && taken > CYCLES / 8)
      $display("PASS %0d values compared, %0d words written, %0d taken", checks, written, taken);
    else
      $display("FAIL %0d of %0d values differ, %0d words written, %0d taken", failures, checks, written, taken);
    $finish;
  end
endmodule
