// One table bank, 1,024 buckets of four 36-bit ways, read on one EBR port and written on the other
module qlb_table_bank (
  input  logic         clk,
  input  logic [9:0]   rd_addr,
  output logic [143:0] rd_data,
  input  logic [7:0]   wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [143:0] wr_data
);
  // Each 18-bit slice, half a way, is one EBR with its own write enable.
  // A read that meets a write returns don't-care data from the EBRs written,
  // because the table forwards that write itself. Without no_rw_check Yosys
  // would delay every write by a cycle and add a bypass to return the old data.
  (* no_rw_check *) logic [143:0] mem [1024];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++)
      if (wr_en[s]) mem[wr_addr][18*s +: 18] <= wr_data[18*s +: 18];
  end

  always_ff @(posedge clk) begin
    rd_data <= mem[rd_addr];
`ifndef SYNTHESIS
    // simulation returns inverted data on a collision, so that a use of it fails the tests
    for (int s = 0; s < 8; s++)
      if (wr_en[s] && wr_addr == rd_addr) rd_data[18*s +: 18] <= ~mem[rd_addr][18*s +: 18];
`endif
  end
endmodule
