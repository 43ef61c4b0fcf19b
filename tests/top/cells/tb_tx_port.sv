// The TX port and its netlist, fed frames as FIFO words on the core clock,
// the RGMII pins compared at every quarter of the transmit clock
`timescale 1ps / 1ps
module tb_tx_port #(
  parameter int FRAMES = 200
);
  import qlb_pkg::*;

  logic        clk, rst, clk_125, clk_125_90, rst_125;
  logic        in_valid;
  logic [35:0] in_data;
  logic        in_afull_rtl, in_afull_netlist;
  logic        in_ready_rtl, in_ready_netlist;
  logic        event_valid_rtl, event_valid_netlist;
  tx_event_t   event_rtl, event_netlist;
  logic [5:0]  pins_rtl, pins_netlist;

  cells_tx_port rtl (
    .*, .in_afull(in_afull_rtl), .in_ready(in_ready_rtl), .tx_event_valid(event_valid_rtl), .tx_event(event_rtl),
    .rgmii_txc(pins_rtl[5]), .rgmii_tx_ctl(pins_rtl[4]), .rgmii_txd(pins_rtl[3:0])
  );
  cells_tx_port_netlist netlist (
    .*, .in_afull(in_afull_netlist), .in_ready(in_ready_netlist), .tx_event_valid(event_valid_netlist), .tx_event(event_netlist),
    .rgmii_txc(pins_netlist[5]), .rgmii_tx_ctl(pins_netlist[4]), .rgmii_txd(pins_netlist[3:0])
  );

  // The PLL's phases: edges of the core clock and clk_125 meet every 64 ns
  initial begin
    clk = 1'b0;
    clk_125 = 1'b0;
    clk_125_90 = 1'b0;
  end
  always #6400 clk = ~clk;
  always #4000 clk_125 = ~clk_125;
  always @(clk_125) clk_125_90 <= #2000 clk_125;

  initial begin
    rst = 1'b1;
    rst_125 = 1'b1;
    #400000;
    @(posedge clk) rst <= 1'b0;
    @(posedge clk_125) rst_125 <= 1'b0;
  end

  // frames of 1 to 200 bytes, some ending in an abort
  // The writer sees the flag two registers late, as steering does, and its
  // words pass two registers to the port.
  int sent;
  logic [35:0] queue [$];
  logic        afull_wire = 1'b1, afull_seen = 1'b1;
  logic        stage_valid = 1'b0;
  logic [35:0] stage_data;
  int          events_seen = 0;

  always @(posedge clk) begin
    afull_wire  <= in_afull_rtl;
    afull_seen  <= afull_wire;
    stage_valid <= 1'b0;
    if (!rst && !afull_seen && queue.size() != 0 && $urandom_range(1) == 0) begin
      stage_valid <= 1'b1;
      stage_data  <= queue.pop_front();
    end
    in_valid <= stage_valid;
    in_data  <= stage_data;
  end

  task automatic offer(input logic [35:0] word);
    queue.push_back(word);
  endtask

  initial begin
    int length, words;
    sent = 0;
    #1000000;
    @(negedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      length = $urandom_range(200, 1);
      words = (length + 3) / 4;
      for (int w = 0; w < words; w++) begin
        if (w == words - 1 && $urandom_range(15) == 0) offer({FW_ABORT, 32'd0});
        else if (w == words - 1) offer({2'b01, 2'(length - 4 * w - 1), $urandom});
        else offer({w == 0 ? FW_SOF : FW_MID, $urandom});
      end
      sent++;
      repeat ($urandom_range(30)) @(negedge clk);
    end
    wait (queue.size() == 0);
    #20000000;
    finish();
  end

  // comparison
  int checks, failures, starts, bytes_on_wire;
  logic enable_before;
  initial begin
    checks = 0;
    failures = 0;
    starts = 0;
    enable_before = 1'b0;
    bytes_on_wire = 0;
  end

  task automatic compare(input string name, input logic [63:0] expected, input logic [63:0] actual);
    checks++;
    if (expected !== actual) begin
      failures++;
      if (failures <= 5) $display("mismatch at %0t ps: %s RTL %h, netlist %h", $time, name, expected, actual);
    end
  endtask

  always @(posedge clk_125 or negedge clk_125) begin
    #1000;
    if (!rst_125) compare("pins", 64'(pins_rtl), 64'(pins_netlist));
    if (clk_125 && pins_rtl[4]) bytes_on_wire++;
    if (clk_125) begin
      starts += int'(pins_rtl[4] && !enable_before);
      enable_before = pins_rtl[4];
    end
  end

  always @(negedge clk) begin
    #3000;
    if (!rst) begin
      compare("in_afull", 64'(in_afull_rtl), 64'(in_afull_netlist));
      compare("in_ready", 64'(in_ready_rtl), 64'(in_ready_netlist));
      compare("tx_event_valid", 64'(event_valid_rtl), 64'(event_valid_netlist));
      if (event_valid_rtl) begin
        events_seen++;
        compare("tx_event", 64'(event_rtl), 64'(event_netlist));
      end
    end
  end

  task automatic finish();
    if (failures == 0 && starts > FRAMES / 2 && events_seen > FRAMES / 2)
      $display("PASS %0d values compared, %0d frames offered, %0d sent, %0d reported, %0d bytes on the wire", checks,
               sent, starts, events_seen, bytes_on_wire);
    else
      $display("FAIL %0d of %0d values differ, %0d frames offered, %0d sent, %0d reported, %0d bytes on the wire",
               failures, checks, sent, starts, events_seen, bytes_on_wire);
    $finish;
  endtask
endmodule
