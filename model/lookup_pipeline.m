-- Lookup allocation pipeline

const
  PORTS: 2;
  LANES_PER_PORT: 2;
  LANES: PORTS * LANES_PER_PORT;
  BANKS: 2;
  QUEUE_DEPTH: 4;
  CREDITS: 4;
  LOOKUPS: 4;
  UNWAITED_RETURN: 5;

  -- Rounds of a port may come two cycles early: a board up to 300 ppm fast registers two rounds
  -- 15 cycles apart, and synchronizer jitter in the elastic buffer takes one more
  ROUND_SPACING: 14;

  -- Latest lkr_ cycle of a lookup, counted from the cycle that registers its round's events
  RETURN_BOUND: 16;
  PHASE_IDLE: RETURN_BOUND + 1;

  -- Table operations in a run, or one in any cycle with TABLE_STREAM
  TABLE_OPS: 1;
  TABLE_STREAM: false;

type
  Port: 0..PORTS-1;
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  LaneMask: 0..(1 << LANES) - 1;
  PortMask: 0..(1 << PORTS) - 1;
  Index: 0..LOOKUPS-1;
  Progress: 0..LOOKUPS;
  Phase: 0..PHASE_IDLE;
  Slot: 0..QUEUE_DEPTH-1;
  Fill: 0..QUEUE_DEPTH;
  CreditCount: 0..CREDITS;
  Version: 0..1;

  -- No operation, a write, or a read-back of bank op - 2
  TableOp: 0..BANKS+1;

  Address: enum { WRITTEN_WORD, OTHER_WORD };
  Access: enum { IDLE, LOOKUP, READBACK, WRITE };

  Request: record
    origin: Lane;
    index: Index;
    round: Version;
  end;

  Word: record
    address: Address;
    version: Version;
  end;

  -- Carried from the grant to the partition, with the version the grant order allows
  Carried: record
    request: Request;
    waited: boolean;
    expected: Version;
    word: Word;
  end;

  QueueEntry: record
    request: Request;
    fresh: boolean;
  end;

  Queue: record
    fill: Fill;
    entry: array [Slot] of QueueEntry;
  end;

  BankStage: record
    access: Access;
    lane: Lane;
    carried: Carried;
  end;

  LaneStage: record
    valid: boolean;
    carried: Carried;
  end;

  Issue: record
    valid: boolean;
    request: Request;
  end;

var
  -- Partition
  phase: array [Port] of Phase;
  round: array [Port] of Version;
  spacing: array [Port] of Phase;
  lkq: array [Lane] of Issue;
  credit_count: array [Lane] of CreditCount;
  credit_in: array [Lane] of boolean;
  issued: array [Lane] of Progress;
  returned: array [Lane] of Progress;
  earlier: array [Lane] of Progress;

  -- Top
  queue: array [Lane] of Queue;
  credit_out: array [Lane] of boolean;
  sram: array [Bank] of BankStage;
  strip: array [Bank] of BankStage;
  lane_return: array [Lane] of LaneStage;
  memory: array [Bank] of Version;
  table_ops: 0..TABLE_OPS;

  -- Version that a grant in this cycle must read
  table_version: Version;

function port_of(l: Lane): Port;
begin
  return l / LANES_PER_PORT;
end;

function address_of(index: Index): Address;
begin
  if index % 2 = 0 then
    return WRITTEN_WORD;
  end;
  return OTHER_WORD;
end;

function bank_free(op: TableOp; b: Bank): boolean;
begin
  return op = 0 | (op >= 2 & op - 2 != b);
end;

function in_mask(mask: LaneMask; l: Lane): boolean;
begin
  return ((mask >> l) & 1) = 1;
end;

function starting(starts: PortMask; p: Port): boolean;
begin
  return ((starts >> p) & 1) = 1;
end;

-- Check the choices of one cycle
function legal(starts: PortMask; op: TableOp; mask: LaneMask): boolean;
var
  heads: 0..LANES;
  grants: 0..LANES;
  free: 0..BANKS;
begin
  for p: Port do
    if starting(starts, p) & phase[p] + 1 < ROUND_SPACING then
      return false;
    end;
  end;

  if op != 0 & !TABLE_STREAM & table_ops = TABLE_OPS then
    return false;
  end;

  heads := 0;
  grants := 0;
  for l: Lane do
    if queue[l].fill > 0 then
      heads := heads + 1;
    end;
    if in_mask(mask, l) then
      if queue[l].fill = 0 then
        return false;
      end;
      grants := grants + 1;
    end;
  end;

  free := 0;
  for b: Bank do
    if bank_free(op, b) then
      free := free + 1;
    end;
  end;

  if heads < free then
    return grants = heads;
  end;
  return grants = free;
end;

procedure clear_bank(var stage: BankStage);
begin
  stage.access := IDLE;
  undefine stage.lane;
  undefine stage.carried;
end;

procedure clear_lane(var stage: LaneStage);
begin
  stage.valid := false;
  undefine stage.carried;
end;

-- Capture a return in the partition and check it against the tracker
procedure capture_return(l: Lane; var carried: Carried);
var
  p: Port;
  cycle: 0..2 * PHASE_IDLE;
  due: 0..2 * PHASE_IDLE;
begin
  p := port_of(l);
  if carried.request.origin != l then
    error "return delivered to a lane that did not issue it";
  end;

  if earlier[l] > 0 then
    if carried.request.round = round[p] then
      error "return of the current round ahead of the last round";
    end;
    if carried.request.index != LOOKUPS - earlier[l] then
      error "return out of order on its lane";
    end;
    cycle := phase[p] + spacing[p];
    earlier[l] := earlier[l] - 1;
  else
    if returned[l] >= issued[l] then
      error "return on a lane with no lookup in flight";
    end;
    if carried.request.round != round[p] then
      error "return of a round that is no longer tracked";
    end;
    if carried.request.index != returned[l] then
      error "return out of order on its lane";
    end;
    cycle := phase[p];
    returned[l] := returned[l] + 1;
  end;

  if carried.word.address != address_of(carried.request.index) then
    error "return holds the word of another address";
  end;
  if carried.word.version != carried.expected then
    error "return holds a word that the grant order does not allow";
  end;

  due := 1 + carried.request.index + UNWAITED_RETURN;
  if !carried.waited & cycle != due then
    error "unwaited return off the fixed latency";
  end;
  if carried.waited & cycle <= due then
    error "waited return on or before the fixed latency";
  end;
  if cycle > RETURN_BOUND then
    error "return later than the bound";
  end;
end;

startstate "reset"
begin
  for p: Port do
    phase[p] := PHASE_IDLE;
    round[p] := 0;
    undefine spacing[p];
  end;
  for l: Lane do
    lkq[l].valid := false;
    undefine lkq[l].request;
    credit_count[l] := CREDITS;
    credit_in[l] := false;
    credit_out[l] := false;
    issued[l] := 0;
    returned[l] := 0;
    earlier[l] := 0;
    clear_lane(lane_return[l]);
    queue[l].fill := 0;
    undefine queue[l].entry;
  end;
  for b: Bank do
    clear_bank(sram[b]);
    clear_bank(strip[b]);
    memory[b] := 0;
  end;
  table_ops := 0;
  table_version := 0;
end;

ruleset starts: PortMask; op: TableOp; mask: LaneMask do
  rule "cycle"
    legal(starts, op, mask)
  ==>
  var
    source: 0..BANKS;
    grant: array [Bank] of 0..LANES;
    granted: array [Lane] of boolean;
    next: 0..LANES;
    head: QueueEntry;
    issue: boolean;
  begin
    -- Capture returns in the partition
    for l: Lane do
      if lane_return[l].valid then
        capture_return(l, lane_return[l].carried);
      end;
    end;

    -- Route strip returns to lanes
    for l: Lane do
      source := BANKS;
      for b: Bank do
        if strip[b].access = LOOKUP & strip[b].lane = l then
          if source != BANKS then
            error "two banks return to one lane in one cycle";
          end;
          source := b;
        end;
      end;
      if source = BANKS then
        clear_lane(lane_return[l]);
      else
        lane_return[l].valid := true;
        lane_return[l].carried := strip[source].carried;
      end;
    end;

    -- Take read-back data into TABLE_RDATA
    for b: Bank do
      if strip[b].access = READBACK & strip[b].carried.word.version != strip[b].carried.expected then
        error "read-back word differs from the table";
      end;
    end;

    -- Register SRAM read data in the strip
    for b: Bank do
      strip[b] := sram[b];
      if strip[b].access = WRITE then
        clear_bank(strip[b]);
      end;
    end;

    -- Place granted lanes on free banks in bank order
    next := 0;
    for l: Lane do
      granted[l] := in_mask(mask, l);
    end;
    for b: Bank do
      grant[b] := LANES;
      if bank_free(op, b) then
        while next < LANES & !in_mask(mask, next) do
          next := next + 1;
        end;
        if next < LANES then
          grant[b] := next;
          next := next + 1;
        end;
      end;
    end;

    -- Drive the banks
    for b: Bank do
      clear_bank(sram[b]);
      if op = 1 then
        sram[b].access := WRITE;
      end;
      if op >= 2 & op - 2 = b then
        sram[b].access := READBACK;
        sram[b].carried.expected := table_version;
        sram[b].carried.word.address := WRITTEN_WORD;
        sram[b].carried.word.version := memory[b];
      end;
      if grant[b] != LANES then
        if sram[b].access != IDLE then
          error "bank given a lookup and a table operation in one cycle";
        end;
        head := queue[grant[b]].entry[0];
        sram[b].access := LOOKUP;
        sram[b].lane := grant[b];
        sram[b].carried.request := head.request;
        sram[b].carried.waited := !head.fresh;
        sram[b].carried.word.address := address_of(head.request.index);
        if sram[b].carried.word.address = WRITTEN_WORD then
          sram[b].carried.expected := table_version;
          sram[b].carried.word.version := memory[b];
        else
          sram[b].carried.expected := 0;
          sram[b].carried.word.version := 0;
        end;
      end;
    end;

    -- Write the table in every bank
    if op = 1 then
      for b: Bank do
        memory[b] := 1 - memory[b];
      end;
      table_version := 1 - table_version;
    end;
    if op != 0 & table_ops < TABLE_OPS then
      table_ops := table_ops + 1;
    end;

    for l: Lane do
      -- Count credits in the partition
      issue := phase[port_of(l)] >= 1 & phase[port_of(l)] <= LOOKUPS;
      if issue & credit_count[l] = 0 then
        error "lookup due on a lane without credit";
      end;
      if credit_in[l] & !issue & credit_count[l] = CREDITS then
        error "credit beyond the lane's four";
      end;
      if issue then
        credit_count[l] := credit_count[l] - 1;
      end;
      if credit_in[l] then
        credit_count[l] := credit_count[l] + 1;
      end;
      credit_in[l] := credit_out[l];
      credit_out[l] := granted[l];

      -- Move the lane queue
      if granted[l] then
        for s: Slot do
          if s + 1 < queue[l].fill then
            queue[l].entry[s] := queue[l].entry[s + 1];
          end;
        end;
        queue[l].fill := queue[l].fill - 1;
        undefine queue[l].entry[queue[l].fill];
      end;
      for s: Slot do
        if s < queue[l].fill then
          queue[l].entry[s].fresh := false;
        end;
      end;
      if lkq[l].valid then
        if queue[l].fill = QUEUE_DEPTH then
          error "request arrives at a full lane queue";
        end;
        queue[l].entry[queue[l].fill].request := lkq[l].request;
        queue[l].entry[queue[l].fill].fresh := true;
        queue[l].fill := queue[l].fill + 1;
      end;

      -- Issue the next lookup of the round
      if issue then
        lkq[l].valid := true;
        lkq[l].request.origin := l;
        lkq[l].request.index := issued[l];
        lkq[l].request.round := round[port_of(l)];
        issued[l] := issued[l] + 1;
      else
        lkq[l].valid := false;
        undefine lkq[l].request;
      end;
    end;

    -- Start rounds
    for p: Port do
      if starting(starts, p) then
        for l: Lane do
          if port_of(l) = p then
            if earlier[l] > 0 then
              error "round starts with lookups of two earlier rounds in flight";
            end;
            earlier[l] := issued[l] - returned[l];
            issued[l] := 0;
            returned[l] := 0;
          end;
        end;
        if phase[p] < PHASE_IDLE then
          spacing[p] := phase[p] + 1;
        else
          spacing[p] := PHASE_IDLE;
        end;
        phase[p] := 0;
        round[p] := 1 - round[p];
      elsif phase[p] < PHASE_IDLE then
        phase[p] := phase[p] + 1;
      end;
    end;

    -- Forget the spacing once the last round is complete
    for p: Port do
      if forall l: Lane do port_of(l) != p | earlier[l] = 0 end then
        undefine spacing[p];
      end;
    end;
  end;
end;

invariant "banks hold the same word"
  forall b: Bank do memory[b] = table_version end;

invariant "every lookup returns within the bound"
  forall l: Lane do
    (issued[l] > returned[l] -> phase[port_of(l)] <= RETURN_BOUND)
    & (earlier[l] > 0 -> phase[port_of(l)] + spacing[port_of(l)] <= RETURN_BOUND)
  end;

invariant "at most four lookups in flight on a lane"
  forall l: Lane do earlier[l] + issued[l] - returned[l] <= LOOKUPS end;

invariant "credits, requests and queue entries add up to four"
  forall l: Lane do
    credit_count[l] + (credit_in[l] ? 1 : 0) + (credit_out[l] ? 1 : 0)
      + queue[l].fill + (lkq[l].valid ? 1 : 0) = CREDITS
  end;
