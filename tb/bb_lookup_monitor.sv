// Lookup lane monitor

module bb_lookup_monitor
  import bb_pkg::*;
  import bb_bench_pkg::*;
#(
  // Last return of a round after its first request, with aligned boards
  parameter int LAST_RETURN = 15,
  parameter int LAST_RETURN_TABLE = 16
) (
  input logic                                          core_clk,
  input logic                                          core_rst_n,
  input logic [NUM_PORTS-1:0][NUM_HASH-1:0]            lkq_valid,
  input logic [NUM_PORTS-1:0][NUM_HASH*BANK_ADDR_BITS-1:0] lkq_addr,
  input logic [NUM_PORTS-1:0][NUM_HASH-1:0]            lkq_credit,
  input logic [NUM_PORTS-1:0][NUM_HASH-1:0]            lkr_valid,
  input logic [NUM_PORTS-1:0][NUM_HASH*WORD_BITS-1:0]  lkr_data,
  input logic [NUM_PORTS-1:0][NUM_HASH-1:0]            lkr_waited,
  input logic                                          table_valid,
  input logic                                          bank_write,
  input logic [BANK_ADDR_BITS-1:0]                     bank_addr,
  input logic [WORD_BITS-1:0]                          bank_wdata
);

  localparam int LANES = NUM_PORTS * NUM_HASH;
  localparam int LOOKUPS_PER_LANE = (NETWORKS + NUM_HASH - 1) / NUM_HASH;
  localparam int CREDITS = 4;

  // Cycles from a grant to its credit and its return, and from an unwaited request to its return
  localparam int CREDIT_TO_RETURN = 2;
  localparam int GRANT_TO_RETURN = 3;
  localparam int UNWAITED_RETURN = 4;

  typedef struct {
    longint             request;
    longint             first;
    logic [BANK_ADDR_BITS-1:0] address;
  } open_t;

  // Queues of open requests and of credits, one of each a lane
  class lane_state;
    open_t  open [$];
    longint credits [$];
    int     requests;
    longint first;
  endclass

  lane_state lanes [LANES];

  // Table words as the banks were written, with the word before the last write
  logic [WORD_BITS-1:0] word_now [2048];
  logic [WORD_BITS-1:0] word_before [2048];
  longint               written_at [2048];
  bit                   known [2048];
  bit                   known_before [2048];

  longint cycle = 0;
  longint table_cycle = -1000;
  int     returns_checked = 0;
  int     waited_seen = 0;
  int     latest_return = 0;
  int     errors = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = new();
    end
    foreach (written_at[a]) begin
      written_at[a] = -1;
    end
  end

  // Report what was checked, for the run's log
  final begin
    $display("lookup lanes: %0d returns checked, %0d waited, latest return %0d cycles after its round's first request, %0d errors",
             returns_checked, waited_seen, latest_return, errors);
  end

  function automatic void fail(string message);
    errors++;
    bench_error($sformatf("lookup lanes: %s", message));
  endfunction

  // Word that a grant in cycle g reads
  function automatic bit word_read(logic [BANK_ADDR_BITS-1:0] address, longint grant, output logic [WORD_BITS-1:0] word);
    if (written_at[address] < grant) begin
      word = word_now[address];
      return known[address];
    end
    word = word_before[address];
    return known_before[address];
  endfunction

  function automatic void forget_lanes();
    foreach (lanes[l]) begin
      lanes[l].open.delete();
      lanes[l].credits.delete();
      lanes[l].requests = 0;
    end
  endfunction

  // Sample every lane between the clock edges
  always @(negedge core_clk) begin
    cycle++;

    // Follow table writes and read-backs, whose bank cycle follows the strobe
    if (table_valid === 1'b1) begin
      table_cycle = cycle + 1;
    end
    if (bank_write === 1'b1) begin
      word_before[bank_addr] = word_now[bank_addr];
      known_before[bank_addr] = known[bank_addr];
      word_now[bank_addr] = bank_wdata;
      written_at[bank_addr] = cycle;
      known[bank_addr] = 1'b1;
    end

    // A core reset empties the lanes and drops the lookups in flight
    if (core_rst_n !== 1'b1) begin
      forget_lanes();
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int e = 0; e < NUM_HASH; e++) begin
          check_lane(p, e);
        end
      end
    end
  end

  task automatic check_lane(int p, int e);
    lane_state lane;
    string where;
    lane = lanes[p * NUM_HASH + e];
    where = $sformatf("port %0d lane %0d", p, e);

    // Requests, numbered four a lane within each round
    if (lkq_valid[p][e] === 1'b1) begin
      open_t entry;
      if (lane.open.size() - lane.credits.size() >= CREDITS) begin
        fail($sformatf("%s: request in cycle %0d with no credit left", where, cycle));
      end
      if (lane.requests % LOOKUPS_PER_LANE == 0) begin
        lane.first = cycle;
      end
      entry.request = cycle;
      entry.first = lane.first;
      entry.address = lkq_addr[p][e * BANK_ADDR_BITS +: BANK_ADDR_BITS];
      lane.open.push_back(entry);
      lane.requests++;
    end

    // Credits, at most one for each open request
    if (lkq_credit[p][e] === 1'b1) begin
      if (lane.credits.size() >= lane.open.size()) begin
        fail($sformatf("%s: credit in cycle %0d with no request left in the queue", where, cycle));
      end else begin
        lane.credits.push_back(cycle);
      end
    end

    // Returns, in request order, with their credit two cycles before
    if (lkr_valid[p][e] === 1'b1) begin
      open_t entry;
      longint credit;
      logic [WORD_BITS-1:0] word;
      bit waited;
      int limit;
      if (lane.open.size() == 0) begin
        fail($sformatf("%s: return in cycle %0d with no open request", where, cycle));
        return;
      end
      entry = lane.open.pop_front();
      credit = (lane.credits.size() != 0) ? lane.credits.pop_front() : -1;
      if (credit != cycle - CREDIT_TO_RETURN) begin
        fail($sformatf("%s: return in cycle %0d, its credit in cycle %0d", where, cycle, credit));
      end
      waited = lkr_waited[p][e] === 1'b1;
      if (cycle < entry.request + UNWAITED_RETURN || waited != (cycle != entry.request + UNWAITED_RETURN)) begin
        fail($sformatf("%s: request in cycle %0d returned in cycle %0d with lkr_waited %b", where, entry.request, cycle,
                       lkr_waited[p][e]));
      end
      if (word_read(entry.address, cycle - GRANT_TO_RETURN, word) &&
          lkr_data[p][e * WORD_BITS +: WORD_BITS] !== word) begin
        fail($sformatf("%s: return in cycle %0d holds %h, word %0d granted in cycle %0d holds %h", where, cycle,
                       lkr_data[p][e * WORD_BITS +: WORD_BITS], entry.address, cycle - GRANT_TO_RETURN, word));
      end
      limit = (table_cycle >= entry.first && table_cycle <= cycle) ? LAST_RETURN_TABLE : LAST_RETURN;
      if (cycle - entry.first > limit) begin
        fail($sformatf("%s: return in cycle %0d, %0d cycles after its round's first request (bound %0d)", where, cycle,
                       cycle - entry.first, limit));
      end
      returns_checked++;
      waited_seen += waited;
      latest_return = (int'(cycle - entry.first) > latest_return) ? int'(cycle - entry.first) : latest_return;
    end

    // A request still open past the bound has lost its return
    if (lane.open.size() != 0 && cycle - lane.open[0].first > LAST_RETURN_TABLE) begin
      fail($sformatf("%s: request of cycle %0d not returned by cycle %0d", where, lane.open[0].request, cycle));
      void'(lane.open.pop_front());
      if (lane.credits.size() != 0) begin
        void'(lane.credits.pop_front());
      end
    end
  endtask

endmodule
