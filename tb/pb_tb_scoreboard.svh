// Queues of written cells, expected responses and the settings in force

typedef struct packed {
  logic [511:0] data;
  logic         first;
  logic         last;
  logic [6:0]   bytes;
  logic [63:0]  accept_edge;
  logic [31:0]  id;
} cell_t;

typedef struct packed {
  logic [5:0]  queue;
  logic        empty;
  cell_t       content;
  logic [63:0] accept_edge;
  logic [63:0] accept_ps;
} response_t;

typedef struct packed {
  logic [PARTS-1:0][9:0]  mask;
  logic [PARTS-1:0]       inject_en;
  logic [PARTS-1:0][3:0]  inject_bank;
  logic [PARTS-1:0][63:0] inject_pattern;
} settings_t;

cell_t     stored [QUEUES][$];
response_t pending [$];

// The register file, and every setting it has sent with the completion time of
// its write and the time from which it is sure to be in force, oldest first.
settings_t register_file = '0;
settings_t state_value [$];
longint    state_ps [$];
longint    state_force_ps [$];

localparam longint NEVER_PS = 64'sh3FFF_FFFF_FFFF_FFFF;

// statistics since the run began
int cells_written = 0;
int dequeues_accepted = 0;
int cells_read = 0;
int empty_reads = 0;
int error_reads = 0;
int unchecked_reads = 0;
int window_reads_seen = 0;
int max_latency = 0;

// Cells with rd_error since the core reset, and since the counters were last read,
// by partition where only one partition can have returned the cell.
int errors_total = 0;
int errors_part [PARTS] = '{default: 0};
int errors_ambiguous = 0;
int counter_seen [PARTS] = '{default: 0};

// Every cell by its id: acceptance edge, dequeue edge (-1 while stored) and the
// partition that its outcome points to (-1 while unread or not unique). A run whose
// settings give each partition its own outcome learns where every cell was placed.
longint cell_write_edge [$];
longint cell_dequeue_edge [$];
int     cell_part [$];

function automatic longint in_force_ps();
  return longint'((40.0 * period_ns + 10.0 * PCLK_PERIOD_NS) * 1000.0);
endfunction

function automatic void settings_reset(input settings_t value);
  state_value.delete();
  state_ps.delete();
  state_force_ps.delete();
  state_value.push_back(value);
  state_ps.push_back(-64'sd1000000000000);
  state_force_ps.push_back(-64'sd1000000000000);
endfunction

function automatic void settings_written(input longint done_ps);
  state_value.push_back(register_file);
  state_ps.push_back(done_ps);
  state_force_ps.push_back(done_ps + in_force_ps());
endfunction

// A write that is not yet sure to be in force when presetn falls may be lost, so
// it is no longer required until the reload shows whether the core took it.
function automatic void settings_at_risk(input longint fall_ps);
  for (int index = 0; index < state_value.size(); index++) begin
    if (state_force_ps[index] > fall_ps) begin
      state_force_ps[index] = NEVER_PS;
    end
  end
endfunction

// After the reload the registers must hold, whole, either the setting that was in
// force when presetn fell or one written after it. Later ones are dropped, and the
// core must use it from read_ps on. Returns how many writes at risk were kept, or
// -1 when none matches.
function automatic int settings_resolve(input settings_t value, input longint read_ps);
  int base;
  int found;
  base = 0;
  for (int index = 0; index < state_value.size(); index++) begin
    if (state_force_ps[index] != NEVER_PS) begin
      base = index;
    end
  end
  found = -1;
  for (int index = state_value.size() - 1; index >= base && found < 0; index--) begin
    if (state_value[index] == value) begin
      found = index;
    end
  end
  if (found < 0) begin
    return -1;
  end
  while (state_value.size() > found + 1) begin
    void'(state_value.pop_back());
    void'(state_ps.pop_back());
    void'(state_force_ps.pop_back());
  end
  for (int index = base + 1; index <= found; index++) begin
    state_force_ps[index] = read_ps;
  end
  register_file = value;
  return found - base;
endfunction

function automatic int stored_total();
  int total;
  total = 0;
  for (int queue = 0; queue < QUEUES; queue++) begin
    total += stored[queue].size();
  end
  return total;
endfunction

// cells visible to a dequeue at at_edge
function automatic int visible_cells(input int queue, input longint at_edge);
  int count;
  count = stored[queue].size();
  for (int index = stored[queue].size() - 1; index >= 0; index--) begin
    if (longint'(stored[queue][index].accept_edge) + 2 <= at_edge) begin
      break;
    end
    count--;
  end
  return count;
endfunction

function automatic void sb_write(input int queue, input logic [511:0] data, input logic first,
                                 input logic last, input logic [6:0] bytes);
  cell_t item;
  item.data = data;
  item.first = first;
  item.last = last;
  item.bytes = bytes;
  item.accept_edge = edge_count;
  item.id = cells_written;
  cell_write_edge.push_back(edge_count);
  cell_dequeue_edge.push_back(-1);
  cell_part.push_back(-1);
  stored[queue].push_back(item);
  cells_written++;
endfunction

function automatic void sb_dequeue(input int queue);
  response_t response;
  response = '0;
  response.queue = 6'(queue);
  response.accept_edge = edge_count;
  response.accept_ps = now_ps();
  if (stored[queue].size() > 0 && longint'(stored[queue][0].accept_edge) + 2 <= edge_count) begin
    response.content = stored[queue].pop_front();
    response.empty = 1'b0;
    cell_dequeue_edge[response.content.id] = edge_count;
  end else begin
    response.empty = 1'b1;
  end
  pending.push_back(response);
  dequeues_accepted++;
endfunction

function automatic string bank_differences(input logic [511:0] got, input logic [511:0] want);
  string text;
  text = "";
  for (int bank = 0; bank < 8; bank++) begin
    if (got[64 * bank +: 64] != want[64 * bank +: 64]) begin
      text = {text, $sformatf(" %0d", bank)};
    end
  end
  return (text == "") ? " none" : text;
endfunction

function automatic string settings_text(input settings_t value, input int part);
  return $sformatf("mask %03h inject %0d bank %0d pattern %016h", value.mask[part],
                   value.inject_en[part], value.inject_bank[part], value.inject_pattern[part]);
endfunction

// Compares a cell against every partition it may sit in and every setting that may be
// in force for its dequeue. The mask travels with the read request and the injection
// acts at the bank read, so the injection can be newer than the mask.
function automatic void check_cell(input response_t entry);
  int        first;
  int        last;
  bit        matched;
  bit [PARTS-1:0] error_parts;
  bit [PARTS-1:0] matched_parts;
  outcome_t  outcome;
  outcome_t  got;
  string     text;

  first = 0;
  last = 0;
  for (int index = 0; index < state_ps.size(); index++) begin
    if (state_ps[index] <= longint'(entry.accept_ps)) begin
      last = index;
    end
    if (state_force_ps[index] <= longint'(entry.accept_ps)) begin
      first = index;
    end
  end

  got.data = rd_data;
  got.error = rd_error;
  got.unchecked = rd_unchecked;
  matched = 1'b0;
  error_parts = '0;
  matched_parts = '0;
  for (int mask_state = first; mask_state <= last; mask_state++) begin
    for (int inject_state = mask_state; inject_state <= last; inject_state++) begin
      for (int part = 0; part < PARTS; part++) begin
        outcome = rs_outcome(entry.content.data, state_value[mask_state].mask[part],
                             state_value[inject_state].inject_en[part],
                             state_value[inject_state].inject_bank[part],
                             state_value[inject_state].inject_pattern[part]);
        if (outcome === got) begin
          matched = 1'b1;
          matched_parts[part] = 1'b1;
          error_parts[part] = got.error;
        end
      end
    end
  end

  if (!matched) begin
    text = $sformatf("cell mismatch: queue %0d written at edge %0d, dequeued at edge %0d, got error %b unchecked %b;",
                     entry.queue, entry.content.accept_edge, entry.accept_edge, got.error, got.unchecked);
    for (int part = 0; part < PARTS; part++) begin
      outcome = rs_outcome(entry.content.data, state_value[first].mask[part], state_value[first].inject_en[part],
                           state_value[first].inject_bank[part], state_value[first].inject_pattern[part]);
      text = {text, $sformatf(" expected in partition %0d (%s): error %b unchecked %b, banks differing:%s;",
                              part, settings_text(state_value[first], part), outcome.error, outcome.unchecked,
                              bank_differences(got.data, outcome.data))};
    end
    if (first != last) begin
      text = {text, $sformatf(" %0d newer settings also allowed", last - first)};
    end
    fail(text);
  end

  if ($onehot(matched_parts)) begin
    cell_part[entry.content.id] = $clog2(matched_parts);
  end

  if (got.error) begin
    errors_total++;
    if ($onehot(error_parts)) begin
      errors_part[$clog2(error_parts)]++;
    end else begin
      errors_ambiguous++;
    end
  end
endfunction

function automatic void sb_response();
  response_t entry;
  int        latency;

  if (pending.size() == 0) begin
    fail("response without an accepted dequeue");
    return;
  end
  entry = pending.pop_front();
  latency = int'(edge_count - longint'(entry.accept_edge));
  if (latency > max_latency) begin
    max_latency = latency;
  end

  if (rd_queue !== entry.queue) begin
    fail($sformatf("rd_queue mismatch: expected %0d (dequeue at edge %0d), got %0d",
                   entry.queue, entry.accept_edge, rd_queue));
  end
  if (rd_empty !== entry.empty) begin
    fail($sformatf("rd_empty mismatch on queue %0d (dequeue at edge %0d): expected %b, got %b; the queue held %0d cells",
                   entry.queue, entry.accept_edge, entry.empty, rd_empty, stored[entry.queue].size()));
  end

  if (entry.empty) begin
    if (rd_data !== '0 || rd_start !== 1'b0 || rd_end !== 1'b0 || rd_bytes !== '0 ||
        rd_error !== 1'b0 || rd_unchecked !== 1'b0) begin
      fail($sformatf("empty response on queue %0d is not all zero: start %b end %b bytes %0d error %b unchecked %b data %s",
                     entry.queue, rd_start, rd_end, rd_bytes, rd_error, rd_unchecked,
                     (rd_data === '0) ? "zero" : "nonzero"));
    end
    empty_reads++;
  end else begin
    if (rd_start !== entry.content.first || rd_end !== entry.content.last || rd_bytes !== entry.content.bytes) begin
      fail($sformatf("field mismatch on queue %0d (written at edge %0d): expected start %b end %b bytes %0d, got %b %b %0d",
                     entry.queue, entry.content.accept_edge, entry.content.first, entry.content.last,
                     entry.content.bytes, rd_start, rd_end, rd_bytes));
    end
    check_cell(entry);
    cells_read++;
    error_reads += rd_error;
    unchecked_reads += rd_unchecked;
  end
endfunction

// core reset
function automatic void sb_core_reset();
  for (int queue = 0; queue < QUEUES; queue++) begin
    stored[queue].delete();
  end
  pending.delete();
  settings_reset(register_file);
  errors_total = 0;
  errors_ambiguous = 0;
  for (int part = 0; part < PARTS; part++) begin
    errors_part[part] = 0;
    counter_seen[part] = 0;
  end
endfunction

// wr_ready may be high at edge t only while two partitions each have a free cell. The
// bench counts every write accepted before t as placed and every dequeue accepted up to
// t as freed, which can only overstate the free cells, so the check holds whatever the
// placement latency. It needs the partition of every cell written in the window.
function automatic void check_ready_rule(input longint from_edge, input longint to_edge);
  int span;
  int held [PARTS];
  int writes_at [];
  int frees_at [];
  int next_ready;
  int open_parts;
  int part;
  int slot;
  longint edge_at;

  span = int'(to_edge - from_edge) + 1;
  writes_at = new[span * PARTS];
  frees_at = new[span * PARTS];
  foreach (writes_at[index]) begin
    writes_at[index] = 0;
    frees_at[index] = 0;
  end
  held = '{default: 0};

  foreach (cell_part[id]) begin
    if (cell_write_edge[id] > to_edge || (cell_dequeue_edge[id] >= 0 && cell_dequeue_edge[id] < from_edge)) begin
      continue;
    end
    part = cell_part[id];
    if (part < 0) begin
      fail($sformatf("admission check: partition of the cell written at edge %0d not identified", cell_write_edge[id]));
      return;
    end
    if (cell_write_edge[id] < from_edge) begin
      held[part]++;
    end else begin
      slot = PARTS * int'(cell_write_edge[id] - from_edge) + part;
      writes_at[slot] = writes_at[slot] + 1;
    end
    if (cell_dequeue_edge[id] >= 0 && cell_dequeue_edge[id] <= to_edge) begin
      slot = PARTS * int'(cell_dequeue_edge[id] - from_edge) + part;
      frees_at[slot] = frees_at[slot] + 1;
    end
  end

  next_ready = 0;
  while (next_ready < ready_edges.size() && ready_edges[next_ready] < from_edge) begin
    next_ready++;
  end
  for (int offset = 0; offset < span; offset++) begin
    edge_at = from_edge + longint'(offset);
    for (int index = 0; index < PARTS; index++) begin
      held[index] -= frees_at[PARTS * offset + index];
    end
    if (next_ready < ready_edges.size() && ready_edges[next_ready] == edge_at) begin
      next_ready++;
      open_parts = 0;
      for (int index = 0; index < PARTS; index++) begin
        open_parts += int'(held[index] < CELLS / PARTS);
      end
      if (open_parts < 2) begin
        fail($sformatf("wr_ready high at edge %0d while only %0d partition(s) can have a free cell (held %0d %0d %0d %0d)",
                       edge_at, open_parts, held[0], held[1], held[2], held[3]));
        return;
      end
    end
    for (int index = 0; index < PARTS; index++) begin
      held[index] += writes_at[PARTS * offset + index];
    end
  end
  $display("admission check: %0d edges with wr_ready high, every one with two partitions open", ready_edges.size());
endfunction
