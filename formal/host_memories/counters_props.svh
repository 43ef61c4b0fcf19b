  // every read of the counter RAM is used, by the sweep or by a host read
  always_ff @(posedge clk) begin
    if (!rst) assert (!(u.s2_valid && (u.sweep_take || u.host_issue) && u.s2_index == u.raddr));
  end
