// Cell buffer, linking, output queues and MAC rewrite
//
// Seven writers fill 64-byte cells of a shared buffer a quarter at a time.
// Each writer holds one cell ahead, and the last quarter of a cell is written
// with the pointer to the writer's next cell. A cell counts as written once
// its last quarter is in. A decision links its frame onto an output list, or
// onto the drop list of its input, and one queue manager serializes every
// link and pop. An output reads a cell once the following cell or the frame
// end is known (cut-through), a quarter at a time, and frees each cell with
// its last read. The shared read path rewrites the MACs in the first quarter
// of a frame. The drop walker frees dropped frames once their frame end is
// in. A forwarded frame that ends bad counts its end reason once, at its link
// or at its end, whichever comes later. An output writes its TX FIFO through a
// register and stops on the FIFO's registered almost-full flag.
module qlb_steer
  import qlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [6:0]            cw_valid,
  output logic [6:0]            cw_ready,
  input  cell_write_t           cw [7],
  output logic [CELL_W-1:0]     cw_cell [7],

  input  logic [5:0]            frame_end_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_end_t            frame_end [6],
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  decision_valid,
  output logic                  decision_ready,
  input  decision_t             decision,

  input  logic                  gen_valid,
  output logic                  gen_ready,
  input  gen_link_t             gen,

  output logic [5:0]            tx_valid,
  input  logic [5:0]            tx_afull,
  output logic [35:0]           tx_data [6],

  output logic                  link_obs_valid,
  output logic [PORT_W-1:0]     link_obs_in_port,
  output logic                  link_obs_queue_full,
  output logic                  drop_valid,
  output drop_e                 drop_reason,
  output logic                  end_drop_valid,
  output drop_e                 end_drop_reason,
  output logic [CELL_W:0]       free_cells
);

  localparam int WRITERS = 7;
  localparam int GEN     = 6;        // writer, reader and in_port of the frame generator
  localparam int LISTS   = 13;       // six outputs, then one drop list per writer
  localparam int WALKER  = 6;        // reader and pop requester of the drop walker
  localparam int PART_W  = CELL_W + 128;

  typedef struct packed {
    logic [PORT_W-1:0] in_port;
    logic [47:0]       mac;
  } meta_t;

  // A frame end carries its cell count, taken on the end bus from its
  // writer's count, and its length with the FCS, from which an output finds
  // its last word. A good frame was received whole, so that is its data
  // length plus 4.
  typedef struct packed {
    logic              good;
    drop_e             reason;
    logic [LEN_W-1:0]  length;
    logic [5:0]        cells;
  } end_t;

  function automatic logic [5:0] cells_of(input logic [LEN_W-1:0] length);
    return 6'(length[LEN_W-1:6]) + 6'(length[5:0] != '0 || length[LEN_W-1:6] == '0);
  endfunction

  // first request after the last grant, wrapping at 7
  // The lowest request above the last grant wins, else the lowest request,
  // else the last grant stays.
  function automatic logic [2:0] round_robin(input logic [6:0] request, input logic [2:0] last);
    logic [2:0] pick;
    pick = last;
    for (int i = 6; i >= 0; i--)
      if (request[i]) pick = 3'(i);
    for (int i = 6; i >= 0; i--)
      if (request[i] && 3'(i) > last) pick = 3'(i);
    return pick;
  endfunction

  // memories
  // A cell is kept as four 128-bit quarters at {cell, quarter}, each with a
  // next-cell pointer, which is only valid in the last quarter of a full cell.
  // Quarters are written and read one at a time. No read meets a write of the
  // same cell (see the write below), so yosys is told to leave out its
  // collision logic.
  (* no_rw_check *)
  logic [PART_W-1:0]   cell_mem [4*NUM_CELLS];
  logic [CELL_W-1:0]   next_frame_mem [NUM_CELLS];

  // The end memory can be read in the cycle that the end bus writes the same
  // frame, and we drop the collision logic there too. Such a read is never
  // used, because a pop takes that end from the bus and a link to the
  // writer's current frame takes it from the closed registers. The meta
  // memory is written in a link cycle, whose read no pop uses. The free list
  // never reads the entry it writes, because it reads only stored entries.
  (* no_rw_check *)
  meta_t               meta_mem [NUM_CELLS];
  (* no_rw_check *)
  end_t                end_mem [NUM_CELLS];
  (* no_rw_check *)
  logic [CELL_W-1:0]   free_mem [NUM_CELLS];

  // queue manager state, also read by the write arbiter
  typedef enum logic [2:0] {QM_IDLE, QM_DECISION, QM_GEN, QM_POP, QM_RESPOND} qm_state_e;

  qm_state_e           qm_state;

  // The MAC of a decision is written to the meta memory as it is taken, so
  // its bits here have no load and synthesis drops them.
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t           qm_decision;
  /* verilator lint_on UNUSEDSIGNAL */

  // writer state
  logic [CELL_W-1:0]   ahead [WRITERS];
  logic [CELL_W-1:0]   cur_handle [WRITERS];
  logic [5:0]          cur_count [WRITERS];
  logic [WRITERS-1:0]  cur_open;
  logic [WRITERS-1:0]  link_valid;
  logic [PORT_W-1:0]   link_out [WRITERS];

  // allocation
  // Cells 0 to 6 start as the writers' cells ahead, and cells that were
  // never used are handed out by a counter before the free list is used.
  logic [CELL_W:0]     fresh_next;
  logic                free_head_valid;
  logic [CELL_W-1:0]   free_head;
  logic [CELL_W-1:0]   free_wr, free_rd;
  logic [CELL_W:0]     free_stored;
  logic                free_push;
  logic [CELL_W-1:0]   free_cell;
  logic                free_pop, free_load;
  logic                alloc_valid;
  logic [CELL_W-1:0]   alloc_cell;

  assign alloc_valid = !fresh_next[CELL_W] || free_head_valid;
  assign alloc_cell  = !fresh_next[CELL_W] ? fresh_next[CELL_W-1:0] : free_head;

  // cell write arbiter
  // The grant for a cycle is chosen in the cycle before from the writers
  // that wait, so the selects of the data path come from registers. The
  // writer taken in the choosing cycle stays a candidate, with the lowest
  // priority, so a lone writer can hand over a quarter every cycle. If it has
  // nothing in the next cycle the grant goes unused.
  logic [WRITERS-1:0]  write_eligible;
  logic                write_any;
  logic                write_done;
  logic [2:0]          write_sel, write_last, write_next;
  logic                write_granted;
  logic                write_first;
  logic                write_end;
  cell_write_t         write_source [8];

  logic [WRITERS-1:0]  write_linking;

  always_comb begin
    // The writer of a frame being linked waits that cycle, so the link sees a
    // settled cell count.
    for (int w = 0; w < WRITERS; w++)
      write_eligible[w] = cw_valid[w] && !(cw[w].first && cur_open[w]) && !write_linking[w];
    write_any   = !rst && write_granted && write_eligible[write_sel] && alloc_valid;

    // The writer mux is padded to eight inputs, so it maps onto a plain 8:1 tree.
    for (int w = 0; w < WRITERS; w++) write_source[w] = cw[w];
    write_source[7] = cw[WRITERS-1];
    write_first = write_source[write_sel].first;
    write_end   = write_source[write_sel].last;
    write_done  = write_any && write_end;
    cw_ready    = write_any ? 7'(1) << write_sel : '0;
    for (int w = 0; w < WRITERS; w++) cw_cell[w] = ahead[w];
  end

  assign write_next = round_robin(write_eligible, write_last);

  assign free_pop  = write_done && fresh_next[CELL_W];
  assign free_load = free_stored != '0 && (!free_head_valid || free_pop);

  // The accepted quarter is written one cycle later, because the memory spans
  // half the device. Readers only look at a cell once a later event is seen,
  // which is never earlier than the write of its last quarter.
  logic                write_held;
  logic [CELL_W+1:0]   write_held_address;
  logic [PART_W-1:0]   write_held_data;

  always_ff @(posedge clk) begin
    write_held         <= write_any;
    write_held_address <= {ahead[write_sel], write_source[write_sel].quarter};
    write_held_data    <= {alloc_cell, write_source[write_sel].data};
    if (write_held) cell_mem[write_held_address] <= write_held_data;
    if (free_push) free_mem[free_wr] <= free_cell;
    if (free_load) free_head <= free_mem[free_rd];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_next      <= (CELL_W+1)'(WRITERS);
      free_head_valid <= 1'b0;
      free_wr         <= '0;
      free_rd         <= '0;
      free_stored     <= '0;
      write_last      <= 3'd6;
      write_granted   <= 1'b0;
      write_sel       <= '0;
    end else begin
      write_granted <= |write_eligible;
      write_sel     <= write_next;
      if (|write_eligible) write_last <= write_next;
      if (write_done && !fresh_next[CELL_W]) fresh_next <= fresh_next + 1'b1;
      if (free_push) free_wr <= free_wr + 1'b1;
      if (free_load) free_rd <= free_rd + 1'b1;
      free_stored     <= free_stored + (CELL_W+1)'(free_push) - (CELL_W+1)'(free_load);
      free_head_valid <= free_load || (free_head_valid && !free_pop);
    end
  end

  // frame end serializer
  logic [5:0]          end_pending;
  logic [CELL_W-1:0]   end_held_handle [6];
  end_t                end_held [6];
  logic [2:0]          end_sel;
  logic [5:0]          end_first;
  logic [5:0]          end_match;
  logic                end_bus_valid;
  logic [2:0]          end_bus_port;
  logic [CELL_W-1:0]   end_bus_handle;
  end_t                end_bus_data;

  // An end waits while its writer still offers a quarter of the frame, which
  // the credit link can hold back past the end. Cells are counted and written
  // before the end closes the frame, so cur_count then holds the cells that
  // the end's written length gives.
  logic [5:0]          end_wait;
  logic [5:0]          end_ready;

  // The end bus is registered after the selection. An end that names no open
  // frame of its port is dropped there. The port cannot start its next frame
  // before the bus has cleared cur_open, so the check is still true a cycle
  // later. Ends of one port are at least a minimum frame apart, so the lowest
  // pending port goes first.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) end_wait[p] = cw_valid[p] && !(cw[p].first && cur_open[p]);
    end_ready = end_pending & ~end_wait;
    end_first = end_ready & (~end_ready + 6'd1);
    end_sel   = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      end_match[p] = cur_open[p] && cur_handle[p] == end_held_handle[p];
      if (end_first[p]) end_sel = 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) end_bus_valid <= 1'b0;
    else end_bus_valid <= |(end_first & end_match);
    end_bus_port   <= end_sel;
    end_bus_handle <= end_held_handle[end_sel];
    end_bus_data   <= end_held[end_sel];
    end_bus_data.cells <= cur_count[end_sel];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (end_first[p]) end_pending[p] <= frame_end_valid[p];
        else if (frame_end_valid[p]) end_pending[p] <= 1'b1;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (frame_end_valid[p]) begin
        end_held_handle[p] <= frame_end[p].handle;
        end_held[p]        <= '{good: frame_end[p].good, reason: frame_end[p].reason,
                                length: frame_end[p].rx_length, cells: '0};
      end
    end
  end

  // The end memory is read before the link, so it can miss an end that comes
  // on the bus just before or during the link. A link to a frame that is still
  // its writer's current one takes the outcome of its end from these
  // registers instead.
  logic [NUM_PORTS-1:0] closed_good;
  drop_e                closed_reason [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (end_bus_valid) begin
      closed_good[end_bus_port]   <= end_bus_data.good;
      closed_reason[end_bus_port] <= end_bus_data.reason;
    end
  end

  // A frame linked before its end counts a bad end here.
  always_ff @(posedge clk) begin
    if (rst) end_drop_valid <= 1'b0;
    else end_drop_valid <= end_bus_valid && link_valid[end_bus_port] && !end_bus_data.good;
    end_drop_reason <= end_bus_data.reason;
  end

  // queue manager
  gen_link_t           qm_gen;
  logic [2:0]          qm_target, pop_last;
  logic [3:0]          qm_list;
  logic [CELL_W-1:0]   qm_end_address;
  end_t                end_read;
  meta_t               meta_read;
  logic [CELL_W-1:0]   next_frame_read;
  logic                qm_captured;
  end_t                qm_capture;

  logic [CELL_W-1:0]   head [LISTS];
  logic [CELL_W-1:0]   tail [LISTS];
  logic [LISTS-1:0]    nonempty;
  logic [9:0]          out_cells [NUM_PORTS];
  logic [7:0]          port_full;
  logic                global_full;
  logic                add_valid, grow_valid;
  logic [PORT_W-1:0]   add_port, grow_port;
  logic [5:0]          add_cells;
  logic [CELL_W:0]     in_use;

  logic [6:0]          pop_request;
  logic [3:0]          walker_list;
  logic [PORT_W-1:0]   walker_writer;
  logic                pop_start;
  logic [6:0]          pop_candidates;
  logic [2:0]          pop_pick;
  logic [3:0]          pop_pick_list;
  logic                pop_valid;
  logic [2:0]          pop_sel;
  logic [3:0]          pop_list;
  logic [CELL_W-1:0]   pop_head;

  // Pops take turns with links, so a burst of decisions cannot starve the
  // outputs.
  logic                pop_turn;
  logic                link_start;

  // The next pop is picked a cycle ahead, leaving out the requester in
  // service. A requester keeps asking until it is served, and only its own
  // pop moves the head of its list, so the registered pick stays good.
  // The pick that is up for service in an idle cycle is left out of the next
  // pick even when a link goes first, so the exclusion comes from registers.
  logic [6:0]          pop_serving;
  logic [CELL_W-1:0]   pick_head;
  logic [CELL_W-1:0]   walker_head;

  // The walker names its drop list by writer, so its head comes through a
  // 7:1 mux and list numbers 13 to 15 keep no head registers.
  logic [CELL_W-1:0]   drop_head [WRITERS];

  always_comb begin
    for (int w = 0; w < WRITERS; w++) drop_head[w] = head[NUM_PORTS + w];
    walker_list = 4'(NUM_PORTS) + 4'(walker_writer);
  end

  always_comb begin
    pop_serving = '0;
    if (qm_state == QM_POP || qm_state == QM_RESPOND) pop_serving[qm_target] = 1'b1;
    if (qm_state == QM_IDLE && pop_valid) pop_serving[pop_sel] = 1'b1;
    pop_candidates = pop_request & ~pop_serving;
    pop_pick       = round_robin(pop_candidates, pop_last);
    pop_pick_list  = pop_pick == 3'(WALKER) ? walker_list : {1'b0, pop_pick};
    pick_head      = pop_pick == 3'(WALKER) ? walker_head : head[{1'b0, pop_pick}];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
      pop_last  <= 3'd6;
    end else begin
      pop_valid <= |pop_candidates;
      if (|pop_candidates) pop_last <= pop_pick;
    end
    pop_sel  <= pop_pick;
    pop_list <= pop_pick_list;
    pop_head <= pick_head;
    walker_head <= drop_head[walker_writer];
  end

  // decision ready, registered from the next queue manager state
  logic qm_idle_next;
  logic pop_turn_next;

  always_comb begin
    qm_idle_next  = 1'b1;
    pop_turn_next = pop_turn;
    case (qm_state)
      QM_IDLE: begin
        qm_idle_next = !link_start && !pop_start;
        if (link_start)     pop_turn_next = 1'b1;
        else if (pop_start) pop_turn_next = 1'b0;
      end
      QM_POP:  qm_idle_next = 1'b0;
      default: qm_idle_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) decision_ready <= 1'b0;
    else     decision_ready <= qm_idle_next && !(pop_turn_next && |pop_candidates);
  end

  assign gen_ready      = decision_ready && !decision_valid;
  assign link_start     = decision_ready && (decision_valid || gen_valid);

  // The writer of a decision is decoded as the decision is taken, which keeps
  // the decision register off the write grant path in the link cycle.
  always_ff @(posedge clk) begin
    if (rst) write_linking <= '0;
    else     write_linking <= link_start && decision_valid ? 7'(1) << decision.in_port : '0;
  end
  assign pop_start      = !rst && qm_state == QM_IDLE && !link_start && pop_valid
                          && pop_request[pop_sel];

  always_comb begin
    qm_end_address = pop_head;
    if (link_start && decision_valid) qm_end_address = decision.handle;
  end

  always_ff @(posedge clk) begin
    if (qm_state == QM_IDLE) begin
      end_read        <= end_mem[qm_end_address];
      meta_read       <= meta_mem[pop_head];
      next_frame_read <= next_frame_mem[pop_head];
    end
  end

  // link arithmetic
  logic [PORT_W-1:0]   link_writer;
  logic [CELL_W-1:0]   link_handle;
  logic [PORT_W-1:0]   link_port;
  logic                link_current;
  logic                link_full;
  logic [5:0]          link_cells;
  logic                link_ok;
  logic [3:0]          link_list, link_out_list, link_drop_list;
  logic                link_nonempty;
  logic [CELL_W-1:0]   link_tail;
  logic                verdict_valid;
  logic                verdict_current;
  logic                verdict_drop;
  logic                verdict_forward;
  drop_e               verdict_reason;

  always_comb begin
    link_writer    = qm_state == QM_GEN ? 3'(GEN) : qm_decision.in_port;
    link_handle    = qm_state == QM_GEN ? qm_gen.handle : qm_decision.handle;
    link_port      = qm_state == QM_GEN ? qm_gen.out_port : qm_decision.out_port;
    link_current   = link_writer < 3'(WRITERS) && cur_handle[link_writer] == link_handle
                     && qm_state == QM_DECISION;
    link_full      = link_port >= 3'(NUM_PORTS) || port_full[link_port] || global_full;
    if (qm_state == QM_GEN) link_cells = cells_of(qm_gen.length);
    else if (link_current) link_cells = cur_count[link_writer];
    else link_cells = end_read.cells;
    link_ok        = (qm_state == QM_GEN || qm_decision.forward) && !link_full;
    link_out_list  = {1'b0, link_port};
    link_drop_list = 4'(NUM_PORTS) + (link_writer < 3'(WRITERS) ? {1'b0, link_writer} : 4'(GEN));
    link_list      = link_ok ? link_out_list : link_drop_list;

    // Both candidate lists are looked up before the verdict picks one, to keep
    // the threshold compare off the list muxes.
    link_nonempty  = link_ok ? nonempty[link_out_list] : nonempty[link_drop_list];
    link_tail      = link_ok ? tail[link_out_list] : tail[link_drop_list];
  end

  // frame meta
  // A decision writes its meta in the cycle it is taken, so the queue manager
  // need not hold its MAC. A generated frame is written in its QM_GEN cycle
  // and keeps its length with the FCS and its cell count in the MAC field.
  logic                meta_write;
  logic [CELL_W-1:0]   meta_address;
  meta_t               meta_data;

  always_comb begin
    meta_write = qm_state == QM_GEN || (link_start && decision_valid);
    if (qm_state == QM_GEN) begin
      meta_address = qm_gen.handle;
      meta_data    = '{in_port: 3'(GEN), mac: 48'({qm_gen.length + 11'd4, link_cells})};
    end else begin
      meta_address = decision.handle;
      meta_data    = '{in_port: decision.in_port, mac: decision.out_mac};
    end
  end

  always_ff @(posedge clk) begin
    if (meta_write) meta_mem[meta_address] <= meta_data;
  end

  // pop response
  logic                resp_valid;
  logic [2:0]          resp_target;
  logic [CELL_W-1:0]   resp_handle;
  meta_t               resp_meta;
  logic                resp_known;
  end_t                resp_end;

  // A pop registers the end and next-cell reads, the writer and the end of a
  // generated frame before it answers. The MAC goes from the meta memory
  // straight to the rewrite RAM, because the memory output holds until the
  // next idle cycle. Ends seen on the bus from the read cycle on are
  // captured, and the output watches the bus itself from the answer on.
  logic [PORT_W-1:0]   pop_in_port;
  logic [LEN_W+5:0]    pop_gen_end;
  end_t                pop_end;
  logic [CELL_W-1:0]   pop_next;
  logic [CELL_W-1:0]   pop_handle;

  always_comb begin
    resp_valid  = qm_state == QM_RESPOND;
    resp_target = qm_target;
    resp_handle = pop_handle;
    resp_meta   = '{in_port: pop_in_port, mac: meta_read.mac};
    resp_known  = pop_in_port >= 3'(GEN) || !cur_open[pop_in_port]
                  || cur_handle[pop_in_port] != resp_handle || qm_captured;
    if (pop_in_port == 3'(GEN))
      resp_end = '{good: 1'b1, reason: DR_NONE, length: pop_gen_end[LEN_W+5:6],
                   cells: pop_gen_end[5:0]};
    else if (qm_captured) resp_end = qm_capture;
    else resp_end = pop_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qm_state       <= QM_IDLE;
      pop_turn       <= 1'b0;
      nonempty       <= '0;
      link_obs_valid <= 1'b0;
      verdict_valid  <= 1'b0;
    end else begin
      link_obs_valid <= 1'b0;
      verdict_valid  <= 1'b0;
      case (qm_state)
        QM_IDLE: begin
          if (link_start) begin
            qm_state <= decision_valid ? QM_DECISION : QM_GEN;
            pop_turn <= 1'b1;
          end else if (pop_start) begin
            qm_state <= QM_POP;
            pop_turn <= 1'b0;
          end
        end
        QM_DECISION, QM_GEN: begin
          qm_state <= QM_IDLE;
          if (link_nonempty) begin
            next_frame_mem[link_tail] <= link_handle;
          end else begin
            head[link_list]     <= link_handle;
            nonempty[link_list] <= 1'b1;
          end
          tail[link_list]       <= link_handle;
          link_obs_valid      <= qm_state == QM_DECISION;
          link_obs_in_port    <= qm_decision.in_port;
          link_obs_queue_full <= qm_decision.forward && qm_decision.out_port < 3'(NUM_PORTS)
                                 && link_full;
          verdict_valid       <= 1'b1;
          verdict_current     <= link_current;
          verdict_drop        <= !link_ok;
          verdict_forward     <= qm_state == QM_DECISION && qm_decision.forward
                                 && link_port < 3'(NUM_PORTS);
          verdict_reason      <= qm_state == QM_DECISION && !qm_decision.forward ? qm_decision.reason
                                 : link_port >= 3'(NUM_PORTS) ? DR_PORT_DISABLED : DR_QUEUE_FULL;
        end
        QM_POP: qm_state <= QM_RESPOND;
        QM_RESPOND: begin
          qm_state <= QM_IDLE;
          if (pop_handle == tail[qm_list]) nonempty[qm_list] <= 1'b0;
          else head[qm_list] <= pop_next;
        end
        default: qm_state <= QM_IDLE;
      endcase
    end
    if (qm_state == QM_IDLE) begin
      qm_decision <= decision;
      qm_gen      <= gen;
      qm_target   <= pop_sel;
      qm_list     <= pop_list;
      qm_captured <= end_bus_valid && end_bus_handle == pop_head;
      pop_handle  <= pop_head;
      qm_capture  <= end_bus_data;
    end
    if (qm_state == QM_POP) begin
      pop_in_port <= meta_read.in_port;
      pop_gen_end <= meta_read.mac[LEN_W+5:0];
      pop_end  <= end_read;
      pop_next <= next_frame_read;
      if (end_bus_valid && end_bus_handle == pop_handle) begin
        qm_captured <= 1'b1;
        qm_capture  <= end_bus_data;
      end
    end
  end

  // link drops
  // A verdict is counted a cycle after its link, from the writer state of that
  // cycle. The writer cannot open its next frame in the link cycle, so the
  // frame is still current if it was at the link, its open flag still
  // describes it, and an end on the bus in the link cycle has already closed
  // it. A forwarded frame whose end
  // came first counts its end reason, in place of queue full if it was
  // refused.
  logic  verdict_ended;
  logic  verdict_good;
  drop_e verdict_end_reason;
  logic  verdict_bad_end;

  always_comb begin
    verdict_ended      = !verdict_current || !cur_open[qm_decision.in_port];
    verdict_good       = verdict_current ? closed_good[qm_decision.in_port] : end_read.good;
    verdict_end_reason = verdict_current ? closed_reason[qm_decision.in_port] : end_read.reason;
    verdict_bad_end    = verdict_forward && verdict_ended && !verdict_good;
  end

  always_ff @(posedge clk) begin
    if (rst) drop_valid <= 1'b0;
    else drop_valid <= verdict_valid && (verdict_drop || verdict_bad_end);
    drop_reason <= verdict_bad_end ? verdict_end_reason : verdict_reason;
  end

  always_ff @(posedge clk) begin
    if (end_bus_valid) end_mem[end_bus_handle] <= end_bus_data;
  end

  // cell read arbiter
  // The grant is registered before it addresses the cell memory, because the
  // memory spans half the device. Data reaches the reader two cycles after
  // its grant, flagged by read_done. A reader marks the last read of a cell,
  // which frees it.
  logic [6:0]          read_request;
  logic [CELL_W+1:0]   read_address [7];
  logic [6:0]          read_free;
  logic                read_any;
  logic [2:0]          read_sel, read_last;
  logic [6:0]          read_grant;
  logic                read_issue;
  logic [CELL_W+1:0]   read_issue_address;
  logic                read_issue_free;
  logic [6:0]          read_issue_owner;
  logic [6:0]          read_done;
  logic                read_done_free;
  logic [PART_W-1:0]   cell_read;
  logic [CELL_W-1:0]   read_next;
  logic [6:0]          read_rewrite;
  logic                read_issue_rewrite;
  logic [2:0]          read_issue_sel;
  logic                read_done_rewrite;
  logic [2:0]          read_done_sel;
  logic [47:0]         read_port_mac;
  logic [127:0]        read_data;

  assign read_next = cell_read[PART_W-1 -: CELL_W];

  always_comb begin
    read_any   = |read_request;
    read_sel   = round_robin(read_request, read_last);
    read_grant = read_any ? 7'(1) << read_sel : '0;
    free_push  = read_issue && read_issue_free;
    free_cell  = read_issue_address[CELL_W+1:2];
  end

  always_ff @(posedge clk) begin
    if (read_issue) cell_read <= cell_mem[read_issue_address];
    read_issue_address <= read_address[read_sel];
    read_issue_free    <= read_free[read_sel];
    read_issue_rewrite <= read_rewrite[read_sel];
    read_issue_sel     <= read_sel;
    read_done_free     <= read_issue_free;
    read_done_rewrite  <= read_issue_rewrite;
    read_done_sel      <= read_issue_sel;
    if (rst) begin
      read_last        <= 3'd6;
      read_issue       <= 1'b0;
      read_issue_owner <= '0;
      read_done        <= '0;
    end else begin
      if (read_any) read_last <= read_sel;
      read_issue       <= read_any;
      read_issue_owner <= read_grant;
      read_done        <= read_issue_owner;
    end
  end

  // MAC rewrite
  // The first quarter of a forwarded frame gets its destination MAC and the
  // output's own MAC here, once for all outputs, because only one read
  // completes a cycle. The destination MAC of each output is kept in LUT RAM
  // from its pop response until its next pop.
  logic [47:0]         dest_mac_mem [8];
  logic [47:0]         read_dest_mac;

  always_ff @(posedge clk) begin
    if (resp_valid) dest_mac_mem[resp_target] <= resp_meta.mac;
  end

  always_comb begin
    read_dest_mac = dest_mac_mem[read_done_sel];
    read_port_mac = read_done_sel < 3'(NUM_PORTS) ? cfg.port_mac[read_done_sel] : 48'd0;
    read_data     = cell_read[127:0];
    if (read_done_rewrite) begin
      for (int i = 0; i < 6; i++) begin
        read_data[8*i +: 8]     = read_dest_mac[47 - 8*i -: 8];
        read_data[8*(i+6) +: 8] = read_port_mac[47 - 8*i -: 8];
      end
    end
  end

  // writer state and occupancy
  // A freed cell comes off the link's cell count, or off the counter as all
  // ones, and a cell that grows a frame goes in as the carry. Each counter
  // then takes a single adder.
  logic [9:0]           out_change [NUM_PORTS];
  logic [NUM_PORTS-1:0] out_grow;
  logic [9:0]           add_cells_less;

  always_comb begin
    add_cells_less = 10'(add_cells) - 10'd1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (add_valid && add_port == 3'(p))
        out_change[p] = read_done[p] && read_done_free ? add_cells_less : 10'(add_cells);
      else
        out_change[p] = read_done[p] && read_done_free ? 10'h3ff : 10'd0;
      out_grow[p] = grow_valid && grow_port == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WRITERS; w++) begin
        ahead[w]      <= CELL_W'(w);
        cur_handle[w] <= '0;
        cur_count[w]  <= '0;
        link_out[w]   <= '0;
      end
      cur_open   <= '0;
      link_valid <= '0;
      in_use     <= (CELL_W+1)'(WRITERS);
      for (int p = 0; p < NUM_PORTS; p++) out_cells[p] <= '0;
    end else begin
      if (write_done) begin
        ahead[write_sel] <= alloc_cell;
        if (write_first) begin
          cur_handle[write_sel] <= ahead[write_sel];
          cur_count[write_sel]  <= 6'd1;
          cur_open[write_sel]   <= write_sel != 3'(GEN);
          link_valid[write_sel] <= 1'b0;
        end else begin
          cur_count[write_sel] <= cur_count[write_sel] + 6'd1;
        end
      end
      if (end_bus_valid) cur_open[end_bus_port] <= 1'b0;
      if (qm_state == QM_DECISION && link_ok && link_current) begin
        link_valid[link_writer] <= 1'b1;
        link_out[link_writer]   <= link_port;
      end

      in_use <= in_use + (CELL_W+1)'(write_done) - (CELL_W+1)'(free_push);
      for (int p = 0; p < NUM_PORTS; p++) out_cells[p] <= out_cells[p] + out_change[p] + 10'(out_grow[p]);
    end
  end

  // Output occupancy changes are applied a cycle late to keep the link
  // arithmetic and the write arbiter out of the counter paths. The next
  // threshold check is at least two cycles after a link.
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid  <= 1'b0;
      grow_valid <= 1'b0;
    end else begin
      add_valid  <= (qm_state == QM_DECISION || qm_state == QM_GEN) && link_ok;
      grow_valid <= write_done && !write_first && link_valid[write_sel];
    end
    add_port  <= link_port;
    add_cells <= link_cells;
    grow_port <= link_out[write_sel];
  end

  // Threshold flags are registered, so a verdict can miss the cells of the
  // one or two links just before it.
  always_ff @(posedge clk) begin
    port_full[7:6] <= 2'b11;
    for (int p = 0; p < NUM_PORTS; p++) port_full[p] <= out_cells[p] >= cfg.out_thresh;
    global_full <= in_use >= (CELL_W+1)'(cfg.global_thresh);
  end

  always_ff @(posedge clk) begin
    if (rst) free_cells <= (CELL_W+1)'(NUM_CELLS - WRITERS);
    else     free_cells <= (CELL_W+1)'(NUM_CELLS) - in_use;
  end

  // TX FIFO flags, registered on arrival
  logic [5:0] tx_full;

  always_ff @(posedge clk) begin
    if (rst) tx_full <= '1;
    else     tx_full <= tx_afull;
  end

  // drop walker
  // The walker waits a cycle in W_PREP, so walker_head follows its new list
  // before it asks for a pop.
  typedef enum logic [2:0] {W_IDLE, W_PREP, W_POP, W_READ, W_WAIT} walk_state_e;

  walk_state_e         walk_state;
  logic [CELL_W-1:0]   walk_cell;
  logic [5:0]          walk_left;
  logic [PORT_W-1:0]   walk_pick;
  logic                walk_found;

  always_comb begin
    walk_found = 1'b0;
    walk_pick  = '0;
    for (int w = WRITERS - 1; w >= 0; w--) begin
      if (nonempty[NUM_PORTS + w]
          && !(cur_open[w] && cur_handle[w] == head[NUM_PORTS + w])) begin
        walk_found = 1'b1;
        walk_pick  = 3'(w);
      end
    end
  end

  assign pop_request[WALKER]  = walk_state == W_POP;
  assign read_request[WALKER] = walk_state == W_READ;
  assign read_address[WALKER] = {walk_cell, 2'b11};
  assign read_free[WALKER]    = 1'b1;
  assign read_rewrite[WALKER] = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state    <= W_IDLE;
      walker_writer <= '0;
    end else begin
      case (walk_state)
        W_IDLE: if (walk_found) begin
          walker_writer <= walk_pick;
          walk_state  <= W_PREP;
        end
        W_PREP: walk_state <= W_POP;
        W_POP: if (resp_valid && resp_target == 3'(WALKER)) begin
          walk_cell  <= resp_handle;
          walk_left  <= resp_end.cells;
          walk_state <= W_READ;
        end
        W_READ: if (read_grant[WALKER]) walk_state <= W_WAIT;
        W_WAIT: if (read_done[WALKER]) begin
          walk_cell  <= read_next;
          walk_left  <= walk_left - 6'd1;
          walk_state <= walk_left == 6'd1 ? W_IDLE : W_READ;
        end
        default: walk_state <= W_IDLE;
      endcase
    end
  end

  // outputs
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_out
    typedef enum logic [3:0] {
      O_IDLE, O_POP, O_CHECK, O_READ, O_LOAD, O_EMIT, O_ABORT, O_DRAIN, O_DRAIN_READ,
      O_DRAIN_LOAD
    } out_state_e;

    out_state_e          state;
    logic [CELL_W-1:0]   handle;
    logic [CELL_W-1:0]   cell_ptr;
    logic [PORT_W-1:0]   source;
    logic                known;
    /* verilator lint_off UNUSEDSIGNAL */
    end_t                frame;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]          count;       // cells read so far
    logic                started;
    logic                last;
    logic [95:0]         data;        // words 1 to 3 of quarter word[3:2]
    logic [31:0]         word_data;
    logic [4:0]          word_last;
    logic [1:0]          tail_bytes;
    logic                closing;
    logic [3:0]          word;
    logic [5:0]          total;
    logic [6:0]          rest_less;
    logic                complete;
    logic                cell_done;
    logic                final_word;
    logic [3:0]          tag;

    always_comb begin
      total      = frame.cells;
      // Bytes from this cell to the frame end, less one, modulo 128. Taking
      // 64 x count off flips only bit 6 there.
      rest_less  = 7'(frame.length - 11'd5) ^ {count[0], 6'd0};
      complete   = known ? count < total
                         : source < 3'(WRITERS) && cur_count[source] > count + 6'd1;
      final_word = last && 5'(word) == word_last;
      closing    = known && count + 6'd1 == total;
      // The last cell of a frame is freed by the quarter with its last byte.
      cell_done  = state == O_DRAIN_READ || word[3:2] == 2'd3
                   || (last && {1'b0, word[3:2]} >= word_last[4:2]);
      if (state == O_ABORT) tag = FW_ABORT;
      else if (!started) tag = FW_SOF;
      else if (final_word) tag = {2'b01, tail_bytes};
      else tag = FW_MID;
    end

    // Word 0 of a quarter goes into tx_data as it is read, and the register
    // holds it until the word is sent, so only words 1 to 3 are kept.
    always_comb begin
      case (word[1:0])
        2'd0:    word_data = read_data[31:0];
        2'd1:    word_data = data[31:0];
        2'd2:    word_data = data[63:32];
        default: word_data = data[95:64];
      endcase
    end

    assign pop_request[p]  = state == O_POP && nonempty[p];
    assign read_request[p] = state == O_READ || state == O_DRAIN_READ;
    assign read_address[p] = {cell_ptr, state == O_DRAIN_READ ? 2'b11 : word[3:2]};
    assign read_free[p]    = cell_done;
    assign read_rewrite[p] = word == '0 && count == '0 && source != 3'(GEN);

    always_ff @(posedge clk) begin
      if (rst) tx_valid[p] <= 1'b0;
      else     tx_valid[p] <= (state == O_EMIT || state == O_ABORT) && !tx_full[p];
      if (state == O_LOAD || state == O_ABORT || word[1:0] != 2'd0) tx_data[p] <= {tag, word_data};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= O_IDLE;
      end else begin
        case (state)
          O_IDLE: if (nonempty[p]) state <= O_POP;
          O_POP: if (resp_valid && resp_target == 3'(p)) begin
            handle  <= resp_handle;
            cell_ptr    <= resp_handle;
            source  <= resp_meta.in_port;
            count   <= '0;
            started <= 1'b0;
            state   <= O_CHECK;
          end
          O_CHECK: begin
            // a frame known bad before its first word never reaches the TX FIFO
            if (known && !frame.good) state <= started ? O_ABORT : O_DRAIN;
            else if (complete) state <= O_READ;
            else if (known) state <= O_IDLE;
            last <= closing;
            word_last <= !closing ? 5'd15 : rest_less == 7'h7f ? 5'd0 : rest_less[6:2];
            tail_bytes <= rest_less[1:0];
            word <= '0;
          end
          O_READ: if (read_grant[p]) state <= O_LOAD;
          O_LOAD: if (read_done[p]) begin
            data <= read_data[127:32];
            if (cell_done) begin
              cell_ptr <= read_next;
              count    <= count + 6'd1;
            end
            state <= O_EMIT;
          end
          O_EMIT: if (!tx_full[p]) begin
            started <= 1'b1;
            if (5'(word) == word_last) begin
              if (!last) state <= O_CHECK;
              else if (!started) state <= O_ABORT;
              else state <= O_IDLE;
            end else if (word[1:0] == 2'd3) begin
              word  <= word + 4'd1;
              state <= O_READ;
            end else begin
              word <= word + 4'd1;
            end
          end
          O_ABORT: if (!tx_full[p]) state <= O_DRAIN;
          O_DRAIN: state <= count < total ? O_DRAIN_READ : O_IDLE;
          O_DRAIN_READ: if (read_grant[p]) state <= O_DRAIN_LOAD;
          O_DRAIN_LOAD: if (read_done[p]) begin
            cell_ptr  <= read_next;
            count <= count + 6'd1;
            state <= O_DRAIN;
          end
          default: state <= O_IDLE;
        endcase
      end

      // frame end, from the pop response or seen on the end bus
      if (state == O_POP) begin
        known <= resp_known || end_bus_valid && end_bus_handle == resp_handle;
        frame <= end_bus_valid && end_bus_handle == resp_handle && !resp_known ? end_bus_data
                                                                               : resp_end;
      end else if (!known && end_bus_valid && end_bus_handle == handle) begin
        known <= 1'b1;
        frame <= end_bus_data;
      end
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  // reads that meet a write
  // The cell, end, meta and free list memories have no collision logic, so a
  // read of the address written at the same edge returns undefined data. The
  // free list and cell memory use every read they make and are checked as
  // they read. The end and meta memories are read in every idle cycle, so a
  // collision is noted with the read and checked where the data is taken.
  // Icarus carries on after $error, so each check stops the run itself.
  logic              end_collided, meta_collided;
  logic [CELL_W-1:0] end_collided_cell, meta_collided_cell;

  always_ff @(posedge clk) begin
    if (qm_state == QM_IDLE) begin
      end_collided       <= end_bus_valid && end_bus_handle == qm_end_address;
      end_collided_cell  <= qm_end_address;
      meta_collided      <= meta_write && meta_address == pop_head;
      meta_collided_cell <= pop_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (free_push && free_load && free_wr == free_rd) begin
        $error("%m: free list entry %0d read as it is written", free_rd);
        $stop;
      end
      if (write_held && read_issue && write_held_address == read_issue_address) begin
        $error("%m: cell %0d quarter %0d read as it is written", read_issue_address[CELL_W+1:2],
               read_issue_address[1:0]);
        $stop;
      end
      if (end_collided && (qm_state == QM_DECISION && !link_current
                           || verdict_valid && verdict_forward && !verdict_current
                           || resp_valid && pop_in_port != 3'(GEN) && !qm_captured)) begin
        $error("%m: end memory read of frame %0d that met its write is used", end_collided_cell);
        $stop;
      end
      if (meta_collided && qm_state == QM_POP) begin
        $error("%m: meta memory read of frame %0d that met its write is used", meta_collided_cell);
        $stop;
      end
    end
  end
  // synthesis translate_on
`endif
endmodule
