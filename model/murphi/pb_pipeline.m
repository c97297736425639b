-- Queue manager pipeline, one rule firing per clk edge

const
  QUEUES: 2;
  PARTS: 2;
  ROWS: 1;
  FIELD_VALUES: 2;
  REVIEW_CASE: false;
  SCRIPT_EDGES: 32;

  CELLS: PARTS * ROWS * 2;

type
  queue_t: 0..QUEUES-1;
  part_t: 0..PARTS-1;
  row_t: 0..ROWS-1;
  half_t: 0..1;
  ptr_t: 0..CELLS-1;
  count_t: 0..CELLS;
  field_t: 0..FIELD_VALUES-1;
  edge_t: 0..SCRIPT_EDGES;
  script_t: 0..QUEUES;

  -- A pointer travels with its cell's start, end and byte count, folded
  -- into one field value.
  cell_t: record
    ptr: ptr_t;
    fields: field_t;
  end;

  stage_t: record
    valid: boolean;
    queue: queue_t;
  end;

  source_t: enum { FROM_FIRST, FROM_LINK, FROM_LAST_WRITE, FROM_TABLE };

var
  -- dequeue pipeline
  dq_input: boolean;
  dq_transport: stage_t;
  dq_head_read: stage_t;
  head_out: cell_t;

  -- access register, dequeue side
  access_valid: boolean;
  access_queue: queue_t;
  access_took: boolean;
  access_ptr: ptr_t;
  access_more: boolean;
  link_out: cell_t;

  -- last head table write
  last_head_valid: boolean;
  last_head_queue: queue_t;
  last_head: cell_t;

  -- write pipeline
  wr_input: boolean;
  wr_broadcast: boolean;
  wr_transit: stage_t;
  tail_out: ptr_t;
  wr_access_valid: boolean;
  wr_access_queue: queue_t;
  wr_access_cell: cell_t;

  -- last enqueue commit, for the tail forward
  last_commit_valid: boolean;
  last_commit_queue: queue_t;
  last_commit_ptr: ptr_t;

  -- queue manager state
  count: array [queue_t] of count_t;
  first_valid: array [queue_t] of boolean;
  first: array [queue_t] of cell_t;
  head: array [queue_t] of cell_t;
  tail: array [queue_t] of ptr_t;
  link: array [part_t] of array [row_t] of array [half_t] of cell_t;
  free: array [ptr_t] of boolean;

  -- reference queues: cells committed before this edge, oldest first
  ref_length: array [queue_t] of count_t;
  ref_cells: array [queue_t] of array [0..CELLS-1] of ptr_t;
  ref_fields: array [ptr_t] of field_t;

  edge: edge_t;

function part_of(p: ptr_t): part_t;
begin
  return p / (ROWS * 2);
end;

function row_of(p: ptr_t): row_t;
begin
  return (p / 2) % ROWS;
end;

function half_of(p: ptr_t): half_t;
begin
  return p % 2;
end;

-- Memories and registers keep stale contents in the hardware. Here a dead
-- entry is undefined, so that reading one is an error and stale values do
-- not multiply the states.
procedure copy_cell(var target: cell_t; var source: cell_t);
begin
  if isundefined(source.ptr) then
    undefine target;
  else
    target := source;
  end;
end;

procedure copy_ptr(var target: ptr_t; var source: ptr_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function free_cells(): count_t;
var n: count_t;
begin
  n := 0;
  for p: ptr_t do
    if free[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function writes_unplaced(): count_t;
var n: count_t;
begin
  n := 0;
  if wr_input then n := n + 1; end;
  if wr_broadcast then n := n + 1; end;
  if wr_transit.valid then n := n + 1; end;
  return n;
end;

function lowest_free(): ptr_t;
begin
  for p: ptr_t do
    if free[p] then
      return p;
    end;
  end;
  error "review case: no free cell at a write's access edge";
  return 0;
end;

-- review case schedule by acceptance edge (QUEUES means none)
function script_write(t: edge_t): script_t;
begin
  switch t
    case 0, 2, 4, 8, 10, 16: return 0;
    case 1, 3, 5, 9, 11, 17: return 1;
    case 6, 14: return 2;
    case 7, 15: return 3;
  else
    return QUEUES;
  end;
end;

function script_dequeue(t: edge_t): script_t;
begin
  switch t
    case 6, 8, 10, 14, 16, 20, 22: return 0;
    case 7, 9, 11, 15, 17, 21, 23: return 1;
    case 12, 18: return 2;
    case 13, 19: return 3;
  else
    return QUEUES;
  end;
end;

function script_ready(take_dequeue: boolean; dequeue_queue: queue_t;
                      take_write: boolean; write_queue: queue_t;
                      pop_ptr: ptr_t; pop_fields: field_t): boolean;
begin
  if edge = SCRIPT_EDGES then
    return false;
  end;
  if take_dequeue != (script_dequeue(edge) < QUEUES) then
    return false;
  end;
  if dq_input & (edge = 0 | dequeue_queue != script_dequeue(edge - 1)) then
    return false;
  end;
  if take_write != (script_write(edge) < QUEUES) then
    return false;
  end;
  if wr_broadcast & (edge < 2 | write_queue != script_write(edge - 2)) then
    return false;
  end;
  if wr_transit.valid & (pop_ptr != lowest_free() | pop_fields != edge % FIELD_VALUES) then
    return false;
  end;
  return true;
end;

function holders(p: ptr_t): 0..CELLS+3;
var n: 0..CELLS+3;
begin
  n := 0;
  if free[p] then n := n + 1; end;
  if wr_access_valid then
    if wr_access_cell.ptr = p then n := n + 1; end;
  end;
  if access_valid then
    if access_took then
      if access_ptr = p then n := n + 1; end;
    end;
  end;
  for q: queue_t do
    for i: 0..CELLS-1 do
      if i < ref_length[q] then
        if ref_cells[q][i] = p then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  dq_input := false;
  dq_transport.valid := false;
  undefine dq_transport.queue;
  dq_head_read.valid := false;
  undefine dq_head_read.queue;
  undefine head_out;

  access_valid := false;
  undefine access_queue;
  undefine access_took;
  undefine access_ptr;
  undefine access_more;
  undefine link_out;

  last_head_valid := false;
  undefine last_head_queue;
  undefine last_head;

  wr_input := false;
  wr_broadcast := false;
  wr_transit.valid := false;
  undefine wr_transit.queue;
  undefine tail_out;
  wr_access_valid := false;
  undefine wr_access_queue;
  undefine wr_access_cell;

  last_commit_valid := false;
  undefine last_commit_queue;
  undefine last_commit_ptr;

  for q: queue_t do
    count[q] := 0;
    first_valid[q] := false;
    undefine first[q];
    undefine head[q];
    undefine tail[q];
    ref_length[q] := 0;
    undefine ref_cells[q];
  end;
  undefine link;
  for p: ptr_t do
    free[p] := true;
  end;
  undefine ref_fields;
  edge := 0;
end;

ruleset take_dequeue: boolean; dequeue_queue: queue_t;
        take_write: boolean; write_queue: queue_t;
        pop_ptr: ptr_t; pop_fields: field_t do
rule "clk edge"
  (dq_input | dequeue_queue = 0) &
  (wr_broadcast | write_queue = 0) &
  (wr_transit.valid -> free[pop_ptr]) &
  (!wr_transit.valid -> (pop_ptr = 0 & pop_fields = 0)) &
  (REVIEW_CASE -> script_ready(take_dequeue, dequeue_queue, take_write, write_queue, pop_ptr, pop_fields)) &
  (!REVIEW_CASE & take_write -> free_cells() + (access_valid & access_took ? 1 : 0) > writes_unplaced())
==>
var
  q: queue_t;
  took: boolean;
  source: source_t;
  taken: cell_t;
  more: boolean;
  next_cell: cell_t;
  commit_queue: queue_t;
  remaining: count_t;
  set_first: boolean;
  link_tail: ptr_t;
  head_sample: cell_t;
  tail_sample: ptr_t;
  tail_forwarded: boolean;
  row_shared: boolean;
  head_written: boolean;
  decided: boolean;
  committed: boolean;
begin
  decided := dq_head_read.valid;
  committed := wr_access_valid;

  -- table reads sampled at this edge see the tables before its writes
  if dq_transport.valid then
    copy_cell(head_sample, head[dq_transport.queue]);
  else
    undefine head_sample;
  end;
  if wr_transit.valid then
    copy_ptr(tail_sample, tail[wr_transit.queue]);
  else
    undefine tail_sample;
  end;

  -- dequeue decision
  took := false;
  more := false;
  undefine taken;
  undefine next_cell;
  undefine q;
  if dq_head_read.valid then
    q := dq_head_read.queue;
    if count[q] > 0 then
      took := true;
      if first_valid[q] then
        source := FROM_FIRST;
        taken := first[q];
      elsif access_valid & access_queue = q then
        source := FROM_LINK;
        taken := link_out;
      elsif last_head_valid & last_head_queue = q then
        source := FROM_LAST_WRITE;
        taken := last_head;
      else
        source := FROM_TABLE;
        taken := head_out;
      end;
      assert !isundefined(taken.ptr) "data: a dequeue took its head from an entry that holds no live cell";
      more := count[q] > 1;
      if more then
        next_cell := link[part_of(taken.ptr)][row_of(taken.ptr)][half_of(taken.ptr)];
      end;
    end;

    -- visibility, data and order against the reference
    if ref_length[q] = 0 then
      assert !took "visibility: a dequeue took a cell written less than two edges before its acceptance";
    else
      assert took "visibility: a dequeue missed a cell written two or more edges before its acceptance";
      assert exists i: 0..CELLS-1 do i < ref_length[q] & ref_cells[q][i] = taken.ptr end
        "data: a dequeue took a cell that is not in its queue";
      assert taken.fields = ref_fields[taken.ptr]
        "data: a dequeue took a cell with the fields of another cell";
      assert taken.ptr = ref_cells[q][0]
        "order: a dequeue took a cell other than the oldest of its queue";
    end;
  end;

  -- enqueue commit, which sees the queue after the same-edge dequeue
  set_first := false;
  tail_forwarded := false;
  row_shared := false;
  undefine link_tail;
  undefine commit_queue;
  if wr_access_valid then
    commit_queue := wr_access_queue;
    remaining := count[commit_queue];
    if took & q = commit_queue then
      remaining := remaining - 1;
    end;
    if remaining = 0 then
      set_first := true;
    elsif last_commit_valid & last_commit_queue = commit_queue then
      link_tail := last_commit_ptr;
      tail_forwarded := true;
    else
      assert !isundefined(tail_out) "data: an enqueue links behind a tail entry that holds no live cell";
      link_tail := tail_out;
    end;
    if !set_first & more then
      row_shared := link_tail / 2 = taken.ptr / 2;
    end;
  end;

  -- dequeue updates
  if took then
    if source = FROM_FIRST then
      first_valid[q] := false;
      undefine first[q];
    end;
    count[q] := count[q] - 1;
    undefine link[part_of(taken.ptr)][row_of(taken.ptr)][half_of(taken.ptr)];
    for i: 0..CELLS-2 do
      copy_ptr(ref_cells[q][i], ref_cells[q][i + 1]);
    end;
    undefine ref_cells[q][CELLS-1];
    ref_length[q] := ref_length[q] - 1;
    undefine ref_fields[taken.ptr];
  end;

  -- enqueue updates
  if wr_access_valid then
    if set_first then
      first_valid[commit_queue] := true;
      first[commit_queue] := wr_access_cell;
    else
      link[part_of(link_tail)][row_of(link_tail)][half_of(link_tail)] := wr_access_cell;
    end;
    tail[commit_queue] := wr_access_cell.ptr;
    count[commit_queue] := count[commit_queue] + 1;
    ref_cells[commit_queue][ref_length[commit_queue]] := wr_access_cell.ptr;
    ref_length[commit_queue] := ref_length[commit_queue] + 1;
    last_commit_valid := true;
    last_commit_queue := commit_queue;
    last_commit_ptr := wr_access_cell.ptr;
  else
    last_commit_valid := false;
    undefine last_commit_queue;
    undefine last_commit_ptr;
  end;

  -- head table write, one port, from the previous edge's dequeue
  head_written := access_valid & access_took & access_more;
  if head_written then
    head[access_queue] := link_out;
    last_head_valid := true;
    last_head_queue := access_queue;
    last_head := link_out;
  else
    last_head_valid := false;
    undefine last_head_queue;
    undefine last_head;
  end;
  if took then
    undefine head[q];
  end;

  -- free push of the previous edge's head
  if access_valid & access_took then
    free[access_ptr] := true;
  end;

  -- access register
  access_valid := dq_head_read.valid;
  if dq_head_read.valid then
    access_queue := q;
    access_took := took;
    access_more := more;
    if took then
      access_ptr := taken.ptr;
    else
      undefine access_ptr;
    end;
  else
    undefine access_queue;
    undefine access_took;
    undefine access_ptr;
    undefine access_more;
  end;
  if more then
    link_out := next_cell;
  else
    undefine link_out;
  end;

  -- write access register: free pointer popped
  wr_access_valid := wr_transit.valid;
  if wr_transit.valid then
    free[pop_ptr] := false;
    wr_access_queue := wr_transit.queue;
    wr_access_cell.ptr := pop_ptr;
    wr_access_cell.fields := pop_fields;
    ref_fields[pop_ptr] := pop_fields;
  else
    undefine wr_access_queue;
    undefine wr_access_cell;
  end;
  copy_ptr(tail_out, tail_sample);

  -- pipeline stages
  dq_head_read := dq_transport;
  copy_cell(head_out, head_sample);
  dq_transport.valid := dq_input;
  if dq_input then
    dq_transport.queue := dequeue_queue;
  else
    undefine dq_transport.queue;
  end;
  dq_input := take_dequeue;

  wr_transit.valid := wr_broadcast;
  if wr_broadcast then
    wr_transit.queue := write_queue;
  else
    undefine wr_transit.queue;
  end;
  wr_broadcast := wr_input;
  wr_input := take_write;

  for r: queue_t do
    if count[r] = 0 then
      undefine tail[r];
    end;
  end;

  -- covers of the exhaustive run
  cover "head from the first-cell flops" REVIEW_CASE | (took & source = FROM_FIRST);
  cover "head from the link memory output" REVIEW_CASE | (took & source = FROM_LINK);
  cover "head from the last head write" REVIEW_CASE | (took & source = FROM_LAST_WRITE);
  cover "head from the head table" REVIEW_CASE | (took & source = FROM_TABLE);
  cover "tail from the forward of the previous commit" REVIEW_CASE | tail_forwarded;
  cover "tail from the tail table" REVIEW_CASE | (committed & !set_first & !tail_forwarded);
  cover "first cell set and taken at one edge" REVIEW_CASE | (set_first & took & q = commit_queue);
  cover "link read of a row that is written at the same edge" REVIEW_CASE | row_shared;
  cover "backlogged queue forwarded from the link while the other queue gets its first cell"
    REVIEW_CASE | (took & source = FROM_LINK & more & set_first & commit_queue != q);
  cover "head table write while the other queue gets its first cell"
    REVIEW_CASE | (head_written & set_first & commit_queue != last_head_queue);

  -- review case: queues 0 and 1 backlogged, single cells to queues 2 and 3
  if REVIEW_CASE then
    if committed & commit_queue >= 2 then
      assert set_first "review case: a cell for queue 2 or 3 found its queue not empty";
    end;
    if decided & q < 2 & edge >= 9 & edge <= 14 then
      assert took "review case: a dequeue of queue 0 or 1 found it empty";
    end;
    edge := edge + 1;
  end;
  cover "review case: head table write and first cell set at one edge"
    !REVIEW_CASE | (head_written & set_first);
  cover "review case: alternating dequeue takes the last head write"
    !REVIEW_CASE | (took & q < 2 & source = FROM_LAST_WRITE);
end;
end;

invariant "count: the count of every queue equals its reference length"
  forall q: queue_t do count[q] = ref_length[q] end;

invariant "ownership: every cell is free, in a write at its access edge, in one queue, or in a dequeue whose push is pending"
  forall p: ptr_t do holders(p) = 1 end;

invariant "review case: every queue is drained at the end of the schedule"
  REVIEW_CASE & edge = SCRIPT_EDGES -> forall q: queue_t do count[q] = 0 end;
