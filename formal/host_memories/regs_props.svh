  // The read-back copy is read at bus_addr every cycle, and R_BLOCK (state 1)
  // uses the read of the cycle before it
  logic hit_q;

  always_ff @(posedge clk) begin
    hit_q <= u.shadow_write && u.shadow_addr == u.addr[6:0];
    if (!rst && u.state == 3'd1) assert (!hit_q);
  end
