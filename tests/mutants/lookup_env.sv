// Top side of one partition's lookup lanes

module lookup_env #(
  // Last cycle, counted from the next round's first request, in which a round's last return may arrive
  parameter int RETURN_SLACK = 1
) (
  input  logic       clk,
  output logic       rst_n,

  // Partition side
  input  logic       round_start,
  input  logic       start_blocked,
  input  logic [1:0] issue,
  output logic [1:0] lkq_credit,
  output logic [1:0] lkr_valid,
  output logic [1:0] lkr_waited,

  // Free choice of the allocator: grant the head of lane e in this cycle
  input  logic [1:0] grant_choice
);

  localparam int LANES = 2;
  localparam int DEPTH = 4;
  localparam int LOOKUPS = 4;
  localparam int SINCE_BITS = 3;
  localparam int SINCE_MAX = (1 << SINCE_BITS) - 1;

  logic                          started = 1'b0;
  logic [LANES-1:0]              request;
  logic [LANES-1:0][1:0]         request_count;
  logic [LANES-1:0]              first_request;
  logic [LANES-1:0][SINCE_BITS-1:0] since_first;
  logic [LANES-1:0][2:0]         queue_count;
  logic [LANES-1:0]              head_fresh;
  logic [LANES-1:0]              grant;
  logic [LANES-1:0]              granted_1;
  logic [LANES-1:0]              granted_2;
  logic [LANES-1:0]              waited_1;
  logic [LANES-1:0]              waited_2;
  logic [LANES-1:0][2:0]         open_previous;
  logic [LANES-1:0][2:0]         open_current;

  // Hold reset in the first cycle only
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // Requests reach the pins one cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= issue;
    end
  end

  // Number the requests of each lane within its round
  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      first_request[e] = request[e] && request_count[e] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANES; e++) begin
      if (!rst_n) begin
        request_count[e] <= '0;
        since_first[e] <= SINCE_BITS'(SINCE_MAX);
      end else begin
        if (request[e]) begin
          request_count[e] <= request_count[e] + 2'd1;
        end
        if (first_request[e]) begin
          since_first[e] <= SINCE_BITS'(1);
        end else if (since_first[e] != SINCE_BITS'(SINCE_MAX)) begin
          since_first[e] <= since_first[e] + 1'b1;
        end
      end
    end
  end

  // Lane queue: a head that entered an empty queue in the last cycle is granted without a wait
  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      grant[e] = grant_choice[e] && queue_count[e] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANES; e++) begin
      if (!rst_n) begin
        queue_count[e] <= '0;
        head_fresh[e] <= 1'b0;
      end else begin
        queue_count[e] <= queue_count[e] - 3'(grant[e]) + 3'(request[e]);
        head_fresh[e] <= request[e] && queue_count[e] - 3'(grant[e]) == 3'd0;
      end
    end
  end

  // Credit one cycle and return three cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_1 <= '0;
      granted_2 <= '0;
      lkr_valid <= '0;
      waited_1 <= '0;
      waited_2 <= '0;
      lkr_waited <= '0;
    end else begin
      granted_1 <= grant;
      granted_2 <= granted_1;
      lkr_valid <= granted_2;
      waited_1 <= grant & ~head_fresh;
      waited_2 <= waited_1;
      lkr_waited <= waited_2;
    end
  end

  assign lkq_credit = granted_1;

  // Count the open requests of the previous and the current round, returns closing the older first
  always_ff @(posedge clk) begin
    for (int e = 0; e < LANES; e++) begin
      if (!rst_n) begin
        open_previous[e] <= '0;
        open_current[e] <= '0;
      end else begin
        logic [2:0] previous;
        logic [2:0] current;
        previous = open_previous[e];
        current = open_current[e];
        if (lkr_valid[e]) begin
          if (previous != 3'd0) begin
            previous = previous - 3'd1;
          end else begin
            current = current - 3'd1;
          end
        end
        if (first_request[e]) begin
          previous = previous + current;
          current = 3'd1;
        end else if (request[e]) begin
          current = current + 3'd1;
        end
        open_previous[e] <= previous;
        open_current[e] <= current;
      end
    end
  end

  // Assumptions. A round starts only while starts are not blocked, as in the event stage. The bound on a
  // round's last return (16 cycles after its first request) and the spacing of first requests (at least
  // 15 cycles) give every return of a round by the cycle after the next round's first request.
  always_comb begin
    if (rst_n) begin
      if (round_start) begin
        assume (!start_blocked);
      end
      for (int e = 0; e < LANES; e++) begin
        if (since_first[e] > SINCE_BITS'(RETURN_SLACK)) begin
          assume (open_previous[e] == 3'd0);
        end
      end
    end
  end

  // Check that a request never finds the queue full, as the four credits ensure, and that every
  // return closes an open request
  always_comb begin
    if (rst_n) begin
      for (int e = 0; e < LANES; e++) begin
        assert (!request[e] || queue_count[e] != 3'(DEPTH));
        assert (!lkr_valid[e] || open_previous[e] != 3'd0 || open_current[e] != 3'd0);
      end
    end
  end

endmodule
