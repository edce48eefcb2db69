// Invariants of one lookup block and its lanes, proved with the miter so that induction can use them.
// The including module names the lookup block u_lookup and the lane environment u_env.

logic [4:0] issued_rounds_4 [2];
logic [4:0] results_done [2];
logic [4:0] in_flight [2];

always_comb begin
  for (int e = 0; e < 2; e++) begin
    issued_rounds_4[e] = {u_lookup.round_write, 2'b00} - (u_lookup.hash_active ? 5'd4 - 5'(u_lookup.slot) : 5'd0);
    results_done[e] = {u_lookup.lane_round[e], 2'b00} + 5'((u_lookup.lane_lookup[e] - 3'(e)) >> 1);
    in_flight[e] = 5'(3'(u_lookup.track_write[e] - u_lookup.track_read[e])) + 5'(u_lookup.result_valid[e]);
  end
end

always_comb begin
  if (u_env.rst_n) begin
    assert (!u_lookup.advance || u_lookup.hash_active);
    assert (!u_lookup.hash_active || u_lookup.round_write != u_lookup.round_read);
    assert (3'(u_lookup.round_write - u_lookup.round_read) <= 3'd3);
    for (int e = 0; e < 2; e++) begin
      // Credits, queue entries and returns
      assert (u_lookup.credit_count[e] <= 3'd4 && u_env.queue_count[e] <= 3'd4);
      assert (3'(u_lookup.credit_count[e]) + 3'(u_lookup.credit_return[e]) + 3'(u_env.granted_1[e]) + u_env.queue_count[e] +
              3'(u_env.request[e]) == 3'd4);
      assert (3'(u_lookup.track_write[e] - u_lookup.track_read[e]) == 3'(u_env.request[e]) + u_env.queue_count[e] + 3'(u_env.granted_1[e]) +
              3'(u_env.granted_2[e]) + 3'(u_env.lkr_valid[e]) + 3'(u_lookup.return_valid[e]));
      assert (u_env.open_previous[e] + u_env.open_current[e] == u_env.queue_count[e] + 3'(u_env.granted_1[e]) + 3'(u_env.granted_2[e]) +
              3'(u_env.lkr_valid[e]));
      assert (u_env.request_count[e] == 2'((u_lookup.hash_active ? 2'(u_lookup.slot) : 2'd0) - 2'(u_env.request[e])));
      assert (u_lookup.lane_lookup[e][0] == 1'(e));

      // Rounds: every issued lookup is either in flight or has its result
      assert (issued_rounds_4[e] - results_done[e] == in_flight[e]);
      assert (in_flight[e] <= 5'd8);
      assert (3'(u_lookup.lane_round[e] - u_lookup.round_read) <= 3'd1);
      assert (3'(u_lookup.round_write - u_lookup.lane_round[e]) <= 3'd3);
      assert (u_lookup.round_write != u_lookup.lane_round[e] || (in_flight[e] == 5'd0 && !u_lookup.hash_active));

      // Once the newest round's first request is a few cycles old, no older round has a lookup in flight
      if (u_env.since_first[e] >= 3'd4 && !(u_lookup.hash_active && (u_lookup.slot == 2'd0 ||
          (u_lookup.slot == 2'd1 && u_env.request_count[e] == 2'd0)))) begin
        assert (3'(u_lookup.round_write - u_lookup.lane_round[0]) <= 3'd1);
        assert (3'(u_lookup.round_write - u_lookup.lane_round[1]) <= 3'd1);
      end
    end
  end
end
