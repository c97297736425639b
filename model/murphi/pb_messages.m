-- Cell address messages between write steering, free lists, queue manager and read side

const
  QUEUES: 2;
  PARTS: 2;
  CELLS_PER_PART: 2;
  RETURN_ENTRIES: 2;

  CELLS: PARTS * CELLS_PER_PART;
  SEQUENCES: CELLS + 3 + RETURN_ENTRIES;
  CHANNEL_DEPTH: 4;

type
  queue_t: 0..QUEUES-1;
  part_t: 0..PARTS-1;
  addr_t: 0..CELLS-1;
  slot_t: 0..CELLS_PER_PART-1;
  list_count_t: 0..CELLS_PER_PART;
  seq_t: 0..SEQUENCES-1;
  seq_count_t: 0..SEQUENCES;
  channel_index_t: 0..CHANNEL_DEPTH-1;
  channel_count_t: 0..CHANNEL_DEPTH;
  return_count_t: 0..RETURN_ENTRIES;
  part_option_t: 0..PARTS;
  life_t: 0..1;

  -- Write data stands for the write's queue and its place among the writes
  -- of that queue, renumbered so that 0 is the oldest write not yet read.
  token_t: record
    queue: queue_t;
    seq: seq_t;
  end;

  owner_t: enum { IN_FREE_LIST, IN_WRITE, IN_QUEUE, IN_DEQUEUE };

  request_kind_t: enum { BANK_WRITE, BANK_READ, EMPTY_RESPONSE };

  -- An address's life starts at each pop, and alternate lives are told
  -- apart by one bit.
  request_t: record
    kind: request_kind_t;
    addr: addr_t;
    life: life_t;
    token: token_t;
  end;

  write_stage_t: record
    valid: boolean;
    token: token_t;
    first_choice: part_t;
    second_choice: part_t;
  end;

var
  -- free lists, oldest entry in slot 0
  free_list: array [part_t] of array [slot_t] of addr_t;
  free_count: array [part_t] of list_count_t;

  -- write side, edges 1 to 3
  wr_ready: boolean;
  wr_input: write_stage_t;
  wr_ranked: write_stage_t;
  wr_transit: write_stage_t;

  -- access register outputs that act at the next edge
  enqueue_valid: boolean;
  enqueue_queue: queue_t;
  enqueue_addr: addr_t;
  push_valid: boolean;
  push_addr: addr_t;

  -- queue manager, oldest cell in slot 0
  queue_cells: array [queue_t] of array [addr_t] of addr_t;
  queue_length: array [queue_t] of 0..CELLS;

  -- requests from the access register to the partitions, in issue order
  channel: array [channel_index_t] of request_t;
  channel_length: channel_count_t;
  bank: array [addr_t] of token_t;

  -- read return
  return_count: return_count_t;

  -- address states and write numbering
  owner: array [addr_t] of owner_t;
  owner_token: array [addr_t] of token_t;
  life: array [addr_t] of life_t;
  read_pending: array [addr_t] of array [life_t] of boolean;
  next_seq: array [queue_t] of seq_count_t;

function part_of(a: addr_t): part_t;
begin
  return a / CELLS_PER_PART;
end;

function writes_unplaced(): 0..3;
var n: 0..3;
begin
  n := 0;
  if wr_input.valid then n := n + 1; end;
  if wr_ranked.valid then n := n + 1; end;
  if wr_transit.valid then n := n + 1; end;
  return n;
end;

function dequeues_in_flight(): 0..CHANNEL_DEPTH + RETURN_ENTRIES;
var n: 0..CHANNEL_DEPTH + RETURN_ENTRIES;
begin
  n := return_count;
  for i: channel_index_t do
    if i < channel_length then
      if channel[i].kind != BANK_WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure send(kind: request_kind_t; a: addr_t; var token: token_t);
begin
  assert channel_length < CHANNEL_DEPTH "model: partition request channel full";
  channel[channel_length].kind := kind;
  if kind = EMPTY_RESPONSE then
    undefine channel[channel_length].addr;
    undefine channel[channel_length].life;
  else
    channel[channel_length].addr := a;
    channel[channel_length].life := life[a];
  end;
  channel[channel_length].token := token;
  channel_length := channel_length + 1;
end;

-- Renumber the writes of queue q once its oldest write has been read.
procedure retire(q: queue_t);
begin
  for a: addr_t do
    if !isundefined(owner_token[a].queue) then
      if owner_token[a].queue = q & owner_token[a].seq > 0 then
        owner_token[a].seq := owner_token[a].seq - 1;
      end;
    end;
    if !isundefined(bank[a].queue) then
      if bank[a].queue = q & bank[a].seq > 0 then
        bank[a].seq := bank[a].seq - 1;
      end;
    end;
  end;
  for i: channel_index_t do
    if i < channel_length then
      if channel[i].kind != EMPTY_RESPONSE then
        if channel[i].token.queue = q & channel[i].token.seq > 0 then
          channel[i].token.seq := channel[i].token.seq - 1;
        end;
      end;
    end;
  end;
  if wr_input.valid & wr_input.token.queue = q then
    wr_input.token.seq := wr_input.token.seq - 1;
  end;
  if wr_ranked.valid & wr_ranked.token.queue = q then
    wr_ranked.token.seq := wr_ranked.token.seq - 1;
  end;
  if wr_transit.valid & wr_transit.token.queue = q then
    wr_transit.token.seq := wr_transit.token.seq - 1;
  end;
  next_seq[q] := next_seq[q] - 1;
end;

procedure clear_stage(var stage: write_stage_t);
begin
  stage.valid := false;
  undefine stage.token;
  undefine stage.first_choice;
  undefine stage.second_choice;
end;

-- Edge 2 ranking. Each partition's free count is reduced by the writes
-- ahead whose first choice it is, and ties go to the lower partition.
procedure rank(var best: part_t; var second: part_t);
var
  net: array [part_t] of -3..CELLS_PER_PART;
begin
  for p: part_t do
    net[p] := free_count[p];
    if wr_ranked.valid & wr_ranked.first_choice = p then
      net[p] := net[p] - 1;
    end;
    if wr_transit.valid & wr_transit.first_choice = p then
      net[p] := net[p] - 1;
    end;
  end;
  best := 0;
  for p: part_t do
    if net[p] > net[best] then
      best := p;
    end;
  end;
  second := (best = 0 ? 1 : 0);
  for p: part_t do
    if p != best & net[p] > net[second] then
      second := p;
    end;
  end;
end;

function ready_rule(unplaced: 0..3): boolean;
var n: 0..PARTS;
begin
  n := 0;
  for p: part_t do
    if free_count[p] >= unplaced + 1 then
      n := n + 1;
    end;
  end;
  return n >= 2;
end;

function holders(a: addr_t): 0..CELLS + 2;
var n: 0..CELLS + 2;
begin
  n := 0;
  for p: part_t do
    for s: slot_t do
      if s < free_count[p] then
        if free_list[p][s] = a then n := n + 1; end;
      end;
    end;
  end;
  if enqueue_valid then
    if enqueue_addr = a then n := n + 1; end;
  end;
  for q: queue_t do
    for i: addr_t do
      if i < queue_length[q] then
        if queue_cells[q][i] = a then n := n + 1; end;
      end;
    end;
  end;
  if push_valid then
    if push_addr = a then n := n + 1; end;
  end;
  return n;
end;

startstate
begin
  for p: part_t do
    for s: slot_t do
      free_list[p][s] := p * CELLS_PER_PART + s;
    end;
    free_count[p] := CELLS_PER_PART;
  end;
  wr_ready := true;
  clear_stage(wr_input);
  clear_stage(wr_ranked);
  clear_stage(wr_transit);
  enqueue_valid := false;
  undefine enqueue_queue;
  undefine enqueue_addr;
  push_valid := false;
  undefine push_addr;
  for q: queue_t do
    undefine queue_cells[q];
    queue_length[q] := 0;
    next_seq[q] := 0;
  end;
  undefine channel;
  channel_length := 0;
  undefine bank;
  return_count := 0;
  for a: addr_t do
    owner[a] := IN_FREE_LIST;
    undefine owner_token[a];
    life[a] := 0;
    read_pending[a][0] := false;
    read_pending[a][1] := false;
  end;
end;

ruleset take_write: boolean; write_queue: queue_t;
        take_dequeue: boolean; dequeue_queue: queue_t do
rule "clk edge"
  (take_write -> wr_ready) &
  (!take_write -> write_queue = 0) &
  (take_dequeue -> dequeues_in_flight() < RETURN_ENTRIES) &
  (!take_dequeue -> dequeue_queue = 0) &
  channel_length + 2 <= CHANNEL_DEPTH
==>
var
  read_part: part_option_t;
  head_addr: addr_t;
  chosen: part_t;
  addr: addr_t;
  counts_before: array [part_t] of list_count_t;
  token: token_t;
  pushed: boolean;
  pushed_addr: addr_t;
  committed: boolean;
  committed_queue: queue_t;
  committed_addr: addr_t;
  best: part_t;
  second: part_t;
begin
  for p: part_t do
    counts_before[p] := free_count[p];
  end;

  -- edge 2 ranking, from the free counts before this edge
  if wr_input.valid then
    rank(best, second);
    cover "ranking leaves out a partition that has free cells"
      PARTS = 2 | exists p: part_t do p != best & p != second & free_count[p] > 0 end;
  end;
  cover "two writes accepted and not yet placed" wr_ranked.valid & wr_transit.valid;

  -- registered outputs of the previous edge's access register
  pushed := push_valid;
  if pushed then
    pushed_addr := push_addr;
  end;
  committed := enqueue_valid;
  if committed then
    committed_queue := enqueue_queue;
    committed_addr := enqueue_addr;
  end;

  -- dequeue decision, before this edge's enqueue commit
  read_part := PARTS;
  push_valid := false;
  undefine push_addr;
  if take_dequeue then
    if queue_length[dequeue_queue] > 0 then
      head_addr := queue_cells[dequeue_queue][0];
      for i: 0..CELLS-2 do
        if i + 1 < queue_length[dequeue_queue] then
          queue_cells[dequeue_queue][i] := queue_cells[dequeue_queue][i + 1];
        end;
      end;
      queue_length[dequeue_queue] := queue_length[dequeue_queue] - 1;
      undefine queue_cells[dequeue_queue][queue_length[dequeue_queue]];
      assert owner[head_addr] = IN_QUEUE "unexpected message: a dequeue took an address that no queue holds";
      owner[head_addr] := IN_DEQUEUE;
      read_pending[head_addr][life[head_addr]] := true;
      send(BANK_READ, head_addr, owner_token[head_addr]);
      read_part := part_of(head_addr);
      push_valid := true;
      push_addr := head_addr;
    else
      undefine token;
      token.queue := dequeue_queue;
      token.seq := 0;
      send(EMPTY_RESPONSE, 0, token);
    end;
  end;

  -- write access register: final choice and pop
  enqueue_valid := false;
  undefine enqueue_queue;
  undefine enqueue_addr;
  if wr_transit.valid then
    if wr_transit.first_choice != read_part & counts_before[wr_transit.first_choice] > 0 then
      chosen := wr_transit.first_choice;
    else
      chosen := wr_transit.second_choice;
    end;
    cover "second choice taken, first choice being read" wr_transit.first_choice = read_part;
    assert chosen != read_part "unexpected message: a partition gets a read and a write at one edge";
    assert counts_before[chosen] > 0 "deadlock: a write at its access edge finds no free cell in its partitions";
    addr := free_list[chosen][0];
    for s: 0..CELLS_PER_PART-2 do
      if s + 1 < free_count[chosen] then
        free_list[chosen][s] := free_list[chosen][s + 1];
      end;
    end;
    free_count[chosen] := free_count[chosen] - 1;
    undefine free_list[chosen][free_count[chosen]];
    assert owner[addr] = IN_FREE_LIST "unexpected message: a pop returned an address that is not free";
    cover "address popped again before the bank read of its previous life" read_pending[addr][life[addr]];
    owner[addr] := IN_WRITE;
    life[addr] := 1 - life[addr];
    owner_token[addr] := wr_transit.token;
    send(BANK_WRITE, addr, wr_transit.token);
    enqueue_valid := true;
    enqueue_queue := wr_transit.token.queue;
    enqueue_addr := addr;
  end;

  -- enqueue commit of the previous edge's write
  if committed then
    assert owner[committed_addr] = IN_WRITE "unexpected message: an enqueue of an address that no write holds";
    owner[committed_addr] := IN_QUEUE;
    queue_cells[committed_queue][queue_length[committed_queue]] := committed_addr;
    queue_length[committed_queue] := queue_length[committed_queue] + 1;
  end;

  -- free push of the previous edge's head, after the read left the access register
  if pushed then
    assert owner[pushed_addr] = IN_DEQUEUE "unexpected message: a push of an address that no dequeue holds";
    owner[pushed_addr] := IN_FREE_LIST;
    undefine owner_token[pushed_addr];
    free_list[part_of(pushed_addr)][free_count[part_of(pushed_addr)]] := pushed_addr;
    free_count[part_of(pushed_addr)] := free_count[part_of(pushed_addr)] + 1;
  end;

  -- write pipeline
  wr_transit := wr_ranked;
  if wr_input.valid then
    wr_ranked := wr_input;
    wr_ranked.first_choice := best;
    wr_ranked.second_choice := second;
  else
    clear_stage(wr_ranked);
  end;
  if take_write then
    wr_input.valid := true;
    wr_input.token.queue := write_queue;
    wr_input.token.seq := next_seq[write_queue];
    next_seq[write_queue] := next_seq[write_queue] + 1;
    undefine wr_input.first_choice;
    undefine wr_input.second_choice;
  else
    clear_stage(wr_input);
  end;

  -- the registered ready counts the write it may still admit
  wr_ready := ready_rule(writes_unplaced());
end;
end;

-- The partition serves its requests in issue order, any time after issue.
rule "bank access"
  channel_length > 0
==>
var request: request_t;
begin
  request := channel[0];
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < channel_length then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_length := channel_length - 1;
  undefine channel[channel_length];

  switch request.kind
    case BANK_WRITE:
      assert !read_pending[request.addr][1 - request.life] "ownership: a freed address is written before its bank read";
      bank[request.addr] := request.token;

    case BANK_READ:
      assert !isundefined(bank[request.addr].queue) "data: a bank read of a row never written";
      assert bank[request.addr] = request.token "data: the cell read is not the cell written";
      assert request.token.seq = 0 "order: a cell is read before an older cell of its queue";
      read_pending[request.addr][request.life] := false;
      undefine bank[request.addr];
      retire(request.token.queue);
      assert return_count < RETURN_ENTRIES "unexpected message: a response with no free return entry";
      return_count := return_count + 1;

    case EMPTY_RESPONSE:
      assert return_count < RETURN_ENTRIES "unexpected message: a response with no free return entry";
      return_count := return_count + 1;
  end;
end;

rule "read response taken"
  return_count > 0
==>
begin
  return_count := return_count - 1;
end;

invariant "ownership: every address is held by exactly one of a free list, a write, a queue and a dequeue"
  forall a: addr_t do holders(a) = 1 end;

invariant "ownership: address states agree with their holders"
  forall a: addr_t do
    (owner[a] = IN_FREE_LIST -> exists p: part_t do exists s: slot_t do s < free_count[p] & free_list[p][s] = a end end) &
    (owner[a] = IN_DEQUEUE -> push_valid & push_addr = a)
  end;

invariant "steering: every address sits in the free list of its own partition"
  forall p: part_t do forall s: slot_t do s < free_count[p] -> part_of(free_list[p][s]) = p end end;

liveness "deadlock: every accepted dequeue can be answered"
  dequeues_in_flight() = 0;

liveness "deadlock: every accepted write can be placed and committed"
  writes_unplaced() = 0 & !enqueue_valid;

liveness "deadlock: wr_ready can always rise again"
  wr_ready;
