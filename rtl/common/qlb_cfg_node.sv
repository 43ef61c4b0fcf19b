// One hop of the configuration bus. The node passes every write on through a
// register and applies it to the unit's own copy of the configuration, so
// synthesis keeps only the fields that the unit reads.
module qlb_cfg_node
  import qlb_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  cfg_bus_t bus_in,
  output cfg_bus_t bus_out,
  output cfg_t     cfg
);
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_out.valid <= 1'b0;
      cfg           <= CFG_RESET;
    end else begin
      bus_out.valid <= bus_in.valid;
      if (bus_in.valid) cfg <= cfg_apply(cfg, bus_in.addr, bus_in.data);
    end
  end

  always_ff @(posedge clk) begin
    bus_out.addr <= bus_in.addr;
    bus_out.data <= bus_in.data;
  end
endmodule
