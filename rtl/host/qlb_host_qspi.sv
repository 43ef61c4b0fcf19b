// QSPI register port slave and the management-domain registers
//
// SCK, CS# and the data lines are synchronized and SCK is oversampled, so every step runs
// on a detected rising SCK edge. The card moves to its next answer nibble after it has seen
// the edge on which the master sampled the previous one. Addresses 0 to 7 are answered here
// and work while the core is in reset; every other access goes to the bridge.
module qlb_host_qspi (
  input  logic        clk,
  input  logic        rst,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // management registers
  input  logic [31:0] status,
  output logic [15:0] reset_ctrl,
  output logic        mdio_write_valid,
  output logic [1:0]  mdio_write_index,
  output logic [31:0] mdio_write_data,
  input  logic [3:0][31:0] mdio_read,

  // bridge requests
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_data,
  input  logic        req_accept,     // sampled with req_valid, the request was queued
  input  logic        resp_valid,
  input  logic        resp_ok,
  input  logic [31:0] resp_data
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;
  localparam logic [7:0] ANSWER_OK = 8'hA5;
  localparam logic [7:0] ANSWER_NO = 8'h5A;
  localparam logic [31:0] ID_VALUE = 32'h51B0_0100;

  // pin synchronizers
  logic       sck_sync, cs_n_sync, sck_last;
  logic [3:0] io_sync;

  qlb_sync #(.W(6), .INIT(6'b010000)) u_pin_sync (
    .clk(clk), .rst(rst),
    .d({qspi_sck, qspi_cs_n, qspi_io_in}),
    .q({sck_sync, cs_n_sync, io_sync})
  );

  logic rise;
  always_ff @(posedge clk) begin
    if (rst) sck_last <= 1'b0;
    else     sck_last <= sck_sync;
  end
  assign rise = sck_sync && !sck_last && !cs_n_sync;

  // transaction state
  logic [5:0]  edges;
  logic [7:0]  command;
  logic [15:0] address;
  logic [27:0] data;
  logic [39:0] answer;
  logic        waiting;
  logic        have_resp;
  logic        resp_good;
  logic [31:0] resp_word;
  logic [31:0] scratch;
  logic        local_addr;

  assign local_addr = address[15:3] == '0;

  // local read data
  logic [31:0] local_data;
  always_comb begin
    case (address[2:0])
      3'd0:    local_data = ID_VALUE;
      3'd1:    local_data = status;
      3'd2:    local_data = {16'h0, reset_ctrl};
      3'd3:    local_data = scratch;
      default: local_data = mdio_read[address[1:0]];
    endcase
  end

  logic [15:0] address_next;
  logic [31:0] data_next;
  assign address_next = {address[11:0], io_sync};
  assign data_next    = {data[27:0], io_sync};

  always_ff @(posedge clk) begin
    if (rst) begin
      edges       <= '0;
      command     <= '0;
      address     <= '0;
      data        <= '0;
      answer      <= '0;
      waiting     <= 1'b0;
      have_resp   <= 1'b0;
      resp_good   <= 1'b0;
      resp_word   <= '0;
      scratch     <= '0;
      reset_ctrl  <= '0;
      mdio_write_valid <= 1'b0;
      mdio_write_index <= '0;
      mdio_write_data  <= '0;
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_data    <= '0;
      qspi_io_oe  <= 1'b0;
      qspi_io_out <= '0;
    end else begin
      req_valid        <= 1'b0;
      mdio_write_valid <= 1'b0;

      // bridge answer, taken only while a read of ours is open
      if (resp_valid && waiting) begin
        waiting   <= 1'b0;
        have_resp <= 1'b1;
        resp_good <= resp_ok;
        resp_word <= resp_data;
      end
      if (req_valid && !req_accept) waiting <= 1'b0;

      if (cs_n_sync) begin
        edges      <= '0;
        waiting    <= 1'b0;
        have_resp  <= 1'b0;
        qspi_io_oe <= 1'b0;
      end else if (rise) begin
        if (edges != 6'h3f) edges <= edges + 6'd1;
        if (edges < 6'd2) command <= {command[3:0], io_sync};

        // write: 2 command, 4 address, 8 data nibbles, 2 turnaround, 2 status
        if (command == CMD_WRITE) begin
          if (edges >= 6'd2 && edges < 6'd6) address <= address_next;
          if (edges >= 6'd6 && edges < 6'd14) data <= data_next[27:0];
          if (edges == 6'd13) begin
            if (local_addr) begin
              if (address[2:0] == 3'd2) reset_ctrl <= data_next[15:0] & 16'h3F03;
              if (address[2:0] == 3'd3) scratch    <= data_next;
              if (address[2]) begin
                mdio_write_valid <= 1'b1;
                mdio_write_index <= address[1:0];
                mdio_write_data  <= data_next;
              end
              answer[39:32] <= ANSWER_OK;
            end else begin
              req_valid <= 1'b1;
              req_write <= 1'b1;
              req_addr  <= address;
              req_data  <= data_next;
              answer[39:32] <= ANSWER_NO;
            end
          end
          if (edges == 6'd15) begin
            qspi_io_oe  <= 1'b1;
            qspi_io_out <= answer[39:36];
          end
          if (edges == 6'd16) qspi_io_out <= answer[35:32];
          if (edges == 6'd17) qspi_io_oe <= 1'b0;
        end

        // read: 2 command, 4 address, 16 wait, 2 status, 8 data nibbles
        if (command == CMD_READ) begin
          if (edges >= 6'd2 && edges < 6'd6) address <= address_next;
          if (edges == 6'd5 && address_next[15:3] != '0) begin
            req_valid <= 1'b1;
            req_write <= 1'b0;
            req_addr  <= address_next;
            waiting   <= 1'b1;
            have_resp <= 1'b0;
          end
          if (edges == 6'd21) begin
            qspi_io_oe <= 1'b1;
            if (local_addr) begin
              answer      <= {ANSWER_OK, local_data};
              qspi_io_out <= ANSWER_OK[7:4];
            end else if (have_resp && resp_good) begin
              answer      <= {ANSWER_OK, resp_word};
              qspi_io_out <= ANSWER_OK[7:4];
            end else begin
              answer      <= {ANSWER_NO, 32'h0};
              qspi_io_out <= ANSWER_NO[7:4];
            end
          end
          if (edges >= 6'd22 && edges < 6'd31) begin
            answer      <= {answer[35:0], 4'h0};
            qspi_io_out <= answer[35:32];
          end
          if (edges == 6'd31) qspi_io_oe <= 1'b0;
        end
      end

      // a queued write answers 0xA5
      if (req_valid && req_write && req_accept) answer[39:32] <= ANSWER_OK;
    end
  end

endmodule
