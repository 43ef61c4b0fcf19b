// Register bridge between the management and core clocks
//
// Requests cross in order through a Gray-coded FIFO and read answers come back with a
// toggle handshake. The answer register is written in the same core cycle as the toggle
// and is held until the next read, so it is stable whenever the toggle is seen.
// Each domain's reset also enters the other domain's reset synchronizer asynchronously.
/* verilator lint_off SYNCASYNCNET */
module qlb_host_bridge (
  input  logic        clk_mgmt,
  input  logic        rst_mgmt,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_data,
  output logic        req_accept,
  output logic        resp_valid,
  output logic        resp_ok,
  output logic [31:0] resp_data,
  output logic        core_ready_mgmt,

  input  logic        clk_core,
  input  logic        rst_core,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_ready,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_rvalid,
  input  logic        bus_rok,
  input  logic [31:0] bus_rdata
);

  // A core reset must also reset the FIFO's write side, and the management reset its read
  // side, because the two sides of the FIFO are always reset together.
  logic core_reset_mgmt;
  logic mgmt_reset_core;
  logic fifo_wrst, fifo_rrst;

  qlb_reset_sync u_core_reset_mgmt (.clk(clk_mgmt), .rst_in(rst_core), .rst_out(core_reset_mgmt));
  qlb_reset_sync u_mgmt_reset_core (.clk(clk_core), .rst_in(rst_mgmt), .rst_out(mgmt_reset_core));

  assign fifo_wrst = rst_mgmt || core_reset_mgmt;
  assign fifo_rrst = rst_core || mgmt_reset_core;

  // Core readiness seen from the management side, registered first so that the
  // synchronizer takes a clk_core flop and no gate
  logic ready_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) ready_core <= 1'b0;
    else          ready_core <= core_ready;
  end
  qlb_sync u_ready_sync (.clk(clk_mgmt), .rst(rst_mgmt), .d(ready_core), .q(core_ready_mgmt));

  // request FIFO
  logic        w_ready;
  logic        r_valid;
  logic [50:0] r_data;
  logic [1:0]  read_id;
  logic        w_afull_unused;

  assign req_accept = req_valid && w_ready && core_ready_mgmt && !core_reset_mgmt;

  qlb_async_fifo #(.W(51), .AW(4)) u_fifo (
    .wclk(clk_mgmt), .wrst(fifo_wrst),
    .w_valid(req_accept), .w_ready(w_ready),
    .w_data({req_write, read_id, req_addr, req_data}),
    .w_afull(w_afull_unused),
    .rclk(clk_core), .rrst(fifo_rrst),
    .r_valid(r_valid), .r_ready(bus_ready),
    .r_data(r_data)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = w_afull_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bus_valid = r_valid;
  assign bus_write = r_data[50];
  assign bus_addr  = r_data[47:32];
  assign bus_wdata = r_data[31:0];

  // read answer, core side
  logic        answer_toggle;
  logic        answer_ok;
  logic [1:0]  answer_id;
  logic [31:0] answer_data;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      answer_toggle <= 1'b0;
      answer_ok     <= 1'b0;
      answer_id     <= '0;
      answer_data   <= '0;
    end else if (bus_rvalid) begin
      answer_toggle <= !answer_toggle;
      answer_ok     <= bus_rok && core_ready;
      answer_id     <= r_data[49:48];
      answer_data   <= bus_rdata;
    end
  end

  // read answer, management side
  // The toggle's receiver resets with the FIFO's write side. A core reset
  // clears the toggle, and a fall from 1 seen outside reset would be taken
  // as one more answer.
  logic toggle_sync, toggle_seen, toggle_changed;

  qlb_sync u_toggle_sync (.clk(clk_mgmt), .rst(fifo_wrst), .d(answer_toggle), .q(toggle_sync));

  assign toggle_changed = toggle_sync != toggle_seen;

  always_ff @(posedge clk_mgmt) begin
    if (fifo_wrst) toggle_seen <= 1'b0;
    else           toggle_seen <= toggle_sync;
  end

  always_ff @(posedge clk_mgmt) begin
    if (rst_mgmt) begin
      read_id     <= '0;
      resp_valid  <= 1'b0;
      resp_ok     <= 1'b0;
      resp_data   <= '0;
    end else begin
      resp_valid  <= toggle_changed && answer_id == read_id - 2'd1;
      resp_ok     <= answer_ok;
      resp_data   <= answer_data;
      if (req_accept && !req_write) read_id <= read_id + 2'd1;
    end
  end

endmodule
