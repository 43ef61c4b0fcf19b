// Flat-port harness around the CID table, with a peek port into the bank memories
module tb_table
  import qlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  output logic         up,
  input  logic         req_valid,
  output logic         req_credit,
  input  logic [1:0]   req_op,
  input  logic [127:0] req_key,
  input  logic [14:0]  req_ptr,
  input  logic [14:0]  req_loc,
  input  logic [35:0]  req_expected,
  output logic         resp_valid,
  output logic [1:0]   resp_hit,
  output logic [14:0]  resp_loc,
  output logic [35:0]  resp_entry,
  output logic [1:0]   resp_write,
  output logic [31:0]  latency,
  input  logic [2:0]   peek_bank,
  input  logic [9:0]   peek_bucket,
  output logic [143:0] peek_data
);
  table_req_t  req;
  table_resp_t resp;

  assign req.op       = table_op_e'(req_op);
  assign req.key      = req_key;
  assign req.ptr      = req_ptr;
  assign req.loc      = loc_t'(req_loc);
  assign req.expected = entry_t'(req_expected);

  qlb_cid_table dut (
    .clk        (clk),
    .rst        (rst),
    .up         (up),
    .req_valid  (req_valid),
    .req        (req),
    .req_credit (req_credit),
    .resp_valid (resp_valid),
    .resp       (resp)
  );

  assign resp_hit   = resp.hit;
  assign resp_loc   = resp.loc;
  assign resp_entry = resp.entry;
  assign resp_write = resp.write;
  assign latency    = dut.LATENCY;

  logic [NUM_BANKS-1:0][143:0] bucket_data;
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_peek
    assign bucket_data[b] = dut.gen_bank[b].u_bank.mem[peek_bucket];
  end
  assign peek_data = bucket_data[peek_bank];
endmodule
