// A server port parser and its netlist, fed the frames of top_smoke and
// variants of them as RX FIFO words, every output compared each cycle
`timescale 1ps / 1ps
module tb_parser #(
  parameter int FRAMES = 400
);
  import qlb_pkg::*;

  logic clk, rst;
  cfg_t cfg;
  logic in_valid, in_flush;
  logic [35:0] in_data;
  logic cw_ready, desc_ready, report_in_ready, neighbour_req_ready;
  logic [3:0] copy_addr;
  logic [CELL_W-1:0] cw_cell;

  // outputs of each side, valid flags first
  typedef struct packed {
    logic           in_ready;
    logic           cw_valid;
    logic           desc_valid;
    logic           frame_end_valid;
    logic           report_in_valid;
    logic           neighbour_req_valid;
    logic           parse_event_valid;
    cell_write_t    cw;
    desc_t          desc;
    frame_end_t     frame_end;
    logic [7:0]     report_in_slot;
    logic           neighbour_req_v6;
    logic           neighbour_req_late;
    logic [63:0]    copy_block;
    parse_event_t   parse_event;
  } outputs_t;

  outputs_t rtl_out, netlist_out;

  cells_parser rtl (
    .*, .in_ready(rtl_out.in_ready), .cw_valid(rtl_out.cw_valid), .cw(rtl_out.cw),
    .desc_valid(rtl_out.desc_valid), .desc(rtl_out.desc), .frame_end_valid(rtl_out.frame_end_valid),
    .frame_end(rtl_out.frame_end), .report_in_valid(rtl_out.report_in_valid), .report_in_slot(rtl_out.report_in_slot),
    .neighbour_req_valid(rtl_out.neighbour_req_valid), .neighbour_req_v6(rtl_out.neighbour_req_v6),
    .neighbour_req_late(rtl_out.neighbour_req_late),
    .copy_block(rtl_out.copy_block),
    .parse_event_valid(rtl_out.parse_event_valid), .parse_event(rtl_out.parse_event)
  );
  cells_parser_netlist netlist (
    .*, .in_ready(netlist_out.in_ready), .cw_valid(netlist_out.cw_valid), .cw(netlist_out.cw),
    .desc_valid(netlist_out.desc_valid), .desc(netlist_out.desc), .frame_end_valid(netlist_out.frame_end_valid),
    .frame_end(netlist_out.frame_end), .report_in_valid(netlist_out.report_in_valid),
    .report_in_slot(netlist_out.report_in_slot), .neighbour_req_valid(netlist_out.neighbour_req_valid),
    .neighbour_req_v6(netlist_out.neighbour_req_v6),
    .neighbour_req_late(netlist_out.neighbour_req_late), .copy_block(netlist_out.copy_block), .parse_event_valid(netlist_out.parse_event_valid),
    .parse_event(netlist_out.parse_event)
  );

  initial clk = 1'b0;
  always #6400 clk = ~clk;

  // configuration of the smoke bring-up, the rest random
  initial begin
    cfg = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cfg.port_enable = '1;
    cfg.port_role = 6'b111100;
    cfg.uplink = '0;
    for (int p = 0; p < NUM_PORTS; p++) cfg.port_mac[p] = 48'h0200_0000_0010 + 48'(p);
    cfg.quic_port = 16'd443;
    cfg.report_port = 16'h1d17;
    cfg.card_ipv4 = 32'h0a00_0001;
  end

  // frames of top_smoke.scn, FCS included
  localparam int SMOKE = 4;
  string smoke [SMOKE] = '{
    "02000000001202000000010108004500005c00004000401125900a0001010a0000019c411d1700480000010101000000000030dbba9460c6176096903694f41bec08c500000000000000000000ffffc63364011388000000000000000000000000007cf0947ed23e45626dd05940",
    "0200000000100200000020010800450000380000400040114e80c6336401c0000200138801bb002400004030dbba9460c6176096903694f41bec08c501080f161d242b323940843ab72d",
    "0200000000110200000020010800450000380000400040114e80c6336401c0000200138801bb002400004030dbba9460c6176096903694f41bec08c501080f161d242b32394062685dad",
    "02000000001202000000010108004500003000004000401105880a000101c633640101bb1388001c00000104070a0d101316191c1f2225282b2e3134373a2c3f6c8c"
  };

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (bytes[i]) begin
      crc ^= 32'(bytes[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // A variant changes up to two header bytes and mostly gets a new FCS, so
  // that parsing goes down other paths than the smoke frames take
  task automatic make_frame(output logic [7:0] bytes [$]);
    string text;
    logic [31:0] fcs;
    text = smoke[$urandom_range(SMOKE - 1)];
    bytes = {};
    for (int i = 0; i < text.len(); i += 2) bytes.push_back(8'(text.substr(i, i + 1).atohex()));
    if ($urandom_range(2) != 0) begin
      repeat ($urandom_range(2)) bytes[$urandom_range(60)] = 8'($urandom);
      if ($urandom_range(5) == 0) repeat ($urandom_range(40)) void'(bytes.pop_back());
      if ($urandom_range(5) == 0) repeat ($urandom_range(40)) bytes.insert(bytes.size() - 4, 8'($urandom));
      if ($urandom_range(7) != 0) begin
        repeat (4) void'(bytes.pop_back());
        fcs = crc32(bytes);
        for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
      end
    end
  endtask

  // RX FIFO words at about the rate of a gigabit port, a flush now and then.
  // Inputs change at the falling edge, and in_ready is settled a little later.
  int sent;

  task automatic offer(input logic [35:0] word);
    in_data = word;
    in_valid = 1'b1;
    #1;
    while (!rtl_out.in_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat ($urandom_range(2)) @(negedge clk);
  endtask

  initial begin
    logic [7:0] bytes [$];
    logic [31:0] word;
    int count;
    rst = 1'b1;
    in_valid = 1'b0;
    in_flush = 1'b0;
    in_data = '0;
    sent = 0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      make_frame(bytes);
      for (int i = 0; i < bytes.size(); i += 4) begin
        count = bytes.size() - i < 4 ? bytes.size() - i : 4;
        word = '0;
        for (int k = 0; k < count; k++) word[8*k +: 8] = bytes[i + k];
        if (i + 4 >= bytes.size()) offer({2'b01, 2'(count - 1), word});
        else if (i == 0)           offer({FW_SOF, word});
        else                       offer({FW_MID, word});
        if ($urandom_range(999) == 0) begin
          in_flush = 1'b1;
          @(negedge clk);
          in_flush = 1'b0;
        end
      end
      sent++;
      repeat ($urandom_range(20)) @(negedge clk);
    end
    repeat (400) @(negedge clk);
    finish();
  end

  // consumers, with back-pressure
  always @(negedge clk) begin
    cw_ready = $urandom_range(3) != 0;
    cw_cell = CELL_W'($urandom);
    desc_ready = $urandom_range(3) != 0;
    report_in_ready = $urandom_range(3) != 0;
    neighbour_req_ready = $urandom_range(3) != 0;
    copy_addr = 4'($urandom_range(9));
  end

  // Each payload is compared only while its valid flag is set, and a copy block only when
  // a report was offered in the cycle of its address, since other blocks may be stale.
  bit report_held = 1'b0;

  function automatic outputs_t masked(input outputs_t value);
    outputs_t result;
    result = value;
    if (!value.report_in_valid || !report_held) result.copy_block = '0;
    if (!value.cw_valid) result.cw = '0;
    if (!value.desc_valid) result.desc = '0;
    if (!value.frame_end_valid) result.frame_end = '0;
    if (!value.report_in_valid) result.report_in_slot = '0;
    if (!value.neighbour_req_valid) result.neighbour_req_v6 = '0;
    if (!value.neighbour_req_valid) result.neighbour_req_late = '0;
    if (!value.parse_event_valid) result.parse_event = '0;
    return result;
  endfunction

  int checks, failures, events, descriptors, reports;
  initial begin
    checks = 0;
    failures = 0;
    events = 0;
    descriptors = 0;
    reports = 0;
  end

  always @(negedge clk) begin
    #3000;
    if (!rst) begin
      checks++;
      if (masked(rtl_out) !== masked(netlist_out)) begin
        failures++;
        if (failures <= 5)
          $display("mismatch at %0t ps: valid RTL %b netlist %b, outputs differ in %0d bits", $time,
                   rtl_out[$bits(outputs_t)-1 -: 7], netlist_out[$bits(outputs_t)-1 -: 7],
                   $countones(masked(rtl_out) ^ masked(netlist_out)));
      end
      events += int'(rtl_out.parse_event_valid);
      descriptors += int'(rtl_out.desc_valid && desc_ready);
      reports += int'(rtl_out.report_in_valid && report_in_ready);
    end
    report_held = !rst && rtl_out.report_in_valid;
  end

  task automatic finish();
    if (failures == 0 && events > FRAMES / 2)
      $display("PASS %0d cycles compared, %0d frames, %0d parse events, %0d descriptors, %0d reports", checks,
               sent, events, descriptors, reports);
    else
      $display("FAIL %0d of %0d cycles differ, %0d frames, %0d parse events", failures, checks, sent, events);
    $finish;
  endtask
endmodule
