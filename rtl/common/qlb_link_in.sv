// Receiving half of a credit link. Every transfer is written into a buffer of
// DEPTH entries, and a credit goes back, registered, when an entry is read.
// DEPTH must equal the sender's CREDITS. With one entry the sender's data
// register holds the transfer until its credit returns, so it is read in place.
module qlb_link_in #(
  parameter int W               = 1,
  parameter int DEPTH           = 1,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         link_valid,
  input  logic [W-1:0] link_data,
  output logic         link_credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);
  localparam int AW = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [AW-1:0] wr_ptr;
  logic          pop;

  function automatic logic [AW-1:0] next(input logic [AW-1:0] ptr);
    return ptr == AW'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      link_credit <= 1'b0;
    end else begin
      if (link_valid) wr_ptr <= next(wr_ptr);
      link_credit <= pop;
    end
  end

  if (DEPTH == 1 && REGISTERED_HEAD) begin : g_held
    // With one entry the transfer is read in place, and a flag of its own
    // says that it is held, so the valid leaves a flip-flop rather than a
    // compare of the count. The data is not cleared when it is taken.
    logic held;

    assign out_valid = held;
    assign out_data  = link_data;
    assign pop       = held && out_ready;

    always_ff @(posedge clk)
      if (rst) held <= 1'b0;
      else     held <= link_valid || (held && !out_ready);

`ifndef SYNTHESIS
    // synthesis translate_off
    // the count of the plain read, kept beside the flag and compared with it
    logic [1:0] plain_count;

    always_ff @(posedge clk)
      if (rst) plain_count <= '0;
      else     plain_count <= plain_count + 2'(link_valid) - 2'(pop);

    always_ff @(posedge clk) begin
      if (!rst && link_valid && plain_count == 2'd1 && !pop)
        $error("%m: transfer into a full buffer of %0d", DEPTH);
      if (!rst && held != (plain_count != '0))
        $error("%m: held flag %b where the buffer holds %0d", held, plain_count);
    end
    // synthesis translate_on
`endif
  end else if (DEPTH == 1 || !REGISTERED_HEAD) begin : g_read
    logic [AW-1:0] rd_ptr;
    logic [AW:0]   count;

    assign out_valid = count != '0;
    assign pop       = out_valid && out_ready;

    if (DEPTH == 1) begin : g_in_place
      assign out_data = link_data;
    end else begin : g_buffer
      logic [W-1:0] entry [DEPTH];

      assign out_data = entry[rd_ptr];

      always_ff @(posedge clk) if (link_valid) entry[wr_ptr] <= link_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_ptr <= '0;
        count  <= '0;
      end else begin
        if (pop) rd_ptr <= next(rd_ptr);
        count <= count + (AW+1)'(link_valid) - (AW+1)'(pop);
      end
    end

`ifndef SYNTHESIS
    // synthesis translate_off
    always_ff @(posedge clk)
      if (!rst && link_valid && count == (AW+1)'(DEPTH) && !pop)
        $error("%m: transfer into a full buffer of %0d", DEPTH);
    // synthesis translate_on
`endif
  end else begin : g_head
    // The oldest entry is copied into a head register that drives the
    // outputs, and waiting counts the entries behind it. A transfer that finds
    // nothing waiting loads the head directly, so the reader sees it in the
    // same cycle as it would see it from the plain buffer. The head is
    // cleared when it empties, so a flag in the data can serve as a valid.
    logic [W-1:0]  entry [DEPTH];
    logic [W-1:0]  head;
    logic          head_valid;
    logic [AW-1:0] next_ptr;
    logic [AW-1:0] waiting;
    logic          load, any_waiting, advance;

    assign out_valid = head_valid;
    assign out_data  = head;
    assign pop       = head_valid && out_ready;

    // head empty or leaving
    assign load        = !head_valid || out_ready;
    assign any_waiting = waiting != '0;
    assign advance     = load && (any_waiting || link_valid);

    always_ff @(posedge clk) if (link_valid) entry[wr_ptr] <= link_data;

    always_ff @(posedge clk)
      if (rst)       head <= '0;
      else if (load) head <= any_waiting ? entry[next_ptr] : link_valid ? link_data : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        next_ptr   <= '0;
        waiting    <= '0;
      end else begin
        if (load) head_valid <= any_waiting || link_valid;
        if (advance) next_ptr <= next(next_ptr);
        waiting <= waiting + AW'(link_valid) - AW'(advance);
      end
    end

`ifndef SYNTHESIS
    // synthesis translate_off
    // The read of the plain buffer, kept beside the head and compared with it
    logic [AW-1:0] plain_ptr;
    logic [AW:0]   plain_count;
    logic          plain_valid;

    assign plain_valid = plain_count != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        plain_ptr   <= '0;
        plain_count <= '0;
      end else begin
        if (pop) plain_ptr <= next(plain_ptr);
        plain_count <= plain_count + (AW+1)'(link_valid) - (AW+1)'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && link_valid && plain_count == (AW+1)'(DEPTH) && !pop)
        $error("%m: transfer into a full buffer of %0d", DEPTH);
      if (!rst && (head_valid != plain_valid || head != (head_valid ? entry[plain_ptr] : '0)))
        $error("%m: head %b %h where the buffer reads %b %h", head_valid, head, plain_valid, entry[plain_ptr]);
    end
    // synthesis translate_on
`endif
  end
endmodule
