// Free record pool: one bit per record in block RAM and a few prefetched pointers
//
// A set bit means the record is in use or waits in the prefetch FIFO. After
// reset we sweep the bitmap to zero, one 32-bit word a cycle. A prefetch reads
// the word under the cursor, claims its lowest clear bit and stays on that
// word until it is full. Frees and prefetches are read-modify-write passes of
// three cycles and never overlap, so the RAM needs no bypass.
module qlb_free_pool
  import qlb_pkg::*;
#(
  parameter int PREFETCH = 4
) (
  input  logic             clk,
  input  logic             rst,
  output logic             ready,

  output logic             free_valid,
  output logic [PTR_W-1:0] free_ptr,
  input  logic             free_take,

  input  logic             release_valid,
  output logic             release_ready,
  input  logic [PTR_W-1:0] release_ptr
);
  localparam int WORDS = NUM_RECORDS / 32;
  localparam int WAW   = $clog2(WORDS);
  localparam int FAW   = $clog2(PREFETCH);

  logic [31:0] bitmap [WORDS];
  logic [31:0] read_data;
  logic [WAW-1:0] read_addr;
  logic        read_en;
  logic [WAW-1:0] write_addr;
  logic [31:0] write_data;
  logic        write_en;

  always_ff @(posedge clk) begin
    if (write_en) bitmap[write_addr] <= write_data;
    if (read_en)  read_data <= bitmap[read_addr];
  end

  // prefetched pointers
  logic [PTR_W-1:0] fifo [PREFETCH];
  logic [FAW:0]     fifo_count;
  logic [FAW-1:0]   fifo_head;
  logic [FAW-1:0]   fifo_tail;
  logic             fifo_push;
  logic [PTR_W-1:0] fifo_in;
  logic             fifo_pop;

  assign free_valid = ready && fifo_count != '0;
  assign free_ptr   = fifo[fifo_head];
  assign fifo_pop   = free_valid && free_take;

  always_ff @(posedge clk) begin
    if (fifo_push) fifo[fifo_tail] <= fifo_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else begin
      if (fifo_push) fifo_tail <= fifo_tail + 1'b1;
      if (fifo_pop)  fifo_head <= fifo_head + 1'b1;
      fifo_count <= fifo_count + (FAW+1)'(fifo_push) - (FAW+1)'(fifo_pop);
    end
  end

  // sweep, then read-modify-write passes
  typedef enum logic [2:0] {P_SWEEP, P_IDLE, P_FREE_READ, P_ALLOC_READ, P_FREE, P_ALLOC} pool_state_e;

  pool_state_e    state;
  logic [WAW-1:0] sweep;
  logic [WAW-1:0] cursor;
  logic [PTR_W-1:0] held_ptr;
  logic [31:0]    word_q;
  logic [31:0]    claim;
  logic [4:0]     lowest_clear;
  logic           word_full;

  // The block RAM output is slow, so the word is registered before we look
  // for its lowest clear bit.
  always_ff @(posedge clk) begin
    word_q <= read_data;
  end

  assign claim = ~word_q & (word_q + 32'd1);

  always_comb begin
    lowest_clear = '0;
    for (int b = 0; b < 32; b++) begin
      if (claim[b]) lowest_clear = lowest_clear | 5'(b);
    end
  end

  assign word_full     = &word_q;
  assign release_ready = state == P_IDLE;

  always_comb begin
    read_en    = 1'b0;
    read_addr  = cursor;
    write_en   = 1'b0;
    write_addr = held_ptr[PTR_W-1:5];
    write_data = read_data;
    fifo_push  = 1'b0;
    fifo_in    = {cursor, lowest_clear};
    case (state)
      P_SWEEP: begin
        write_en   = 1'b1;
        write_addr = sweep;
        write_data = '0;
      end
      P_IDLE: begin
        if (release_valid) begin
          read_en   = 1'b1;
          read_addr = release_ptr[PTR_W-1:5];
        end else if (fifo_count + (FAW+1)'(1) <= (FAW+1)'(PREFETCH)) begin
          read_en = 1'b1;
        end
      end
      P_FREE: begin
        write_en   = 1'b1;
        write_data = word_q & ~(32'd1 << held_ptr[4:0]);
      end
      P_ALLOC: begin
        if (!word_full) begin
          write_en   = 1'b1;
          write_addr = cursor;
          write_data = word_q | claim;
          fifo_push  = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // ready is a register of its own, because it leaves the unit
  always_ff @(posedge clk) begin
    if (rst)                                                ready <= 1'b0;
    else if (state == P_SWEEP && sweep == WAW'(WORDS - 1)) ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= P_SWEEP;
      sweep  <= '0;
      cursor <= '0;
    end else begin
      case (state)
        P_SWEEP: begin
          sweep <= sweep + 1'b1;
          if (sweep == WAW'(WORDS - 1)) state <= P_IDLE;
        end
        P_IDLE: begin
          if (release_valid) begin
            held_ptr <= release_ptr;
            state    <= P_FREE_READ;
          end else if (read_en) begin
            state <= P_ALLOC_READ;
          end
        end
        P_FREE_READ:  state <= P_FREE;
        P_ALLOC_READ: state <= P_ALLOC;
        P_FREE: state <= P_IDLE;
        P_ALLOC: begin
          if (word_full) cursor <= cursor + 1'b1;
          state <= P_IDLE;
        end
        default: state <= P_IDLE;
      endcase
    end
  end
endmodule
