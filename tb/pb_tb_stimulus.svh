// Drivers for the write, dequeue and descriptor ports, and the reset pulses

// An offer that was not taken stays on the port unless a run allows withdrawing it.
bit hold_offers = 1'b1;

function automatic logic [511:0] random_cell();
  logic [511:0] data;
  for (int word = 0; word < 16; word++) begin
    data[32 * word +: 32] = $urandom;
  end
  return data;
endfunction

function automatic logic [63:0] random_pattern();
  logic [63:0] pattern;
  do begin
    pattern = {$urandom, $urandom};
  end while (pattern == '0);
  return pattern;
endfunction

function automatic void offer_write(input bit want, input int queue);
  if (hold_offers && wr_valid && !wr_taken) begin
    return;
  end
  wr_taken = 1'b0;
  wr_valid = want;
  wr_queue = 6'(queue);
  wr_data = random_cell();
  wr_start = 1'(($urandom % 4) == 0);
  wr_end = 1'(($urandom % 4) == 0);
  wr_bytes = 7'(1 + $urandom % 64);
endfunction

function automatic void offer_dequeue(input bit want, input int queue);
  if (hold_offers && dq_valid && !dq_taken) begin
    return;
  end
  dq_taken = 1'b0;
  dq_valid = want;
  dq_queue = 6'(queue);
endfunction

function automatic void stop_writes();
  wr_valid = 1'b0;
  wr_taken = 1'b0;
endfunction

function automatic void stop_dequeues();
  dq_valid = 1'b0;
  dq_taken = 1'b0;
endfunction

// a queue in low..high with a cell that a dequeue on the next edge sees, else -1
function automatic int pick_backlogged(input int low, input int high);
  int candidates [$];
  for (int queue = low; queue <= high; queue++) begin
    if (visible_cells(queue, edge_count + 1) > 0) begin
      candidates.push_back(queue);
    end
  end
  if (candidates.size() == 0) begin
    return -1;
  end
  return candidates[$urandom % candidates.size()];
endfunction

// random traffic on queues low..high
task automatic traffic(input int cycles, input int write_percent, input int dequeue_percent,
                       input int low, input int high, input int ready_percent, input int empty_percent);
  int queue;
  repeat (cycles) begin
    @(negedge clk);
    offer_write(chance(write_percent), pick(low, high));
    queue = pick_backlogged(low, high);
    if (queue < 0 || chance(empty_percent)) begin
      offer_dequeue(empty_percent > 0 && chance(dequeue_percent), pick(low, high));
    end else begin
      offer_dequeue(chance(dequeue_percent), queue);
    end
    rd_ready = chance(ready_percent);
  end
endtask

// cycles until both ports are open, failing after limit
task automatic wait_open(input int limit, input string where);
  int waited;
  waited = 0;
  while (!(wr_ready === 1'b1 && dq_ready === 1'b1)) begin
    @(negedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("%s: wr_ready %b dq_ready %b, ports still closed after %0d cycles", where, wr_ready, dq_ready, limit));
    end
  end
  $display("%s: ports open %0d cycles after rst_n rose", where, core_release_edges);
endtask

task automatic wait_responses(input int limit, input string where);
  int waited;
  waited = 0;
  while (pending.size() > 0) begin
    @(negedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("%s: %0d responses missing after %0d cycles", where, pending.size(), limit));
    end
  end
endtask

// read back every stored cell
task automatic drain_all();
  int queue;
  int waited;
  @(negedge clk);
  hold_offers = 1'b1;
  stop_writes();
  rd_ready = 1'b1;
  waited = 0;
  while (stored_total() > 0) begin
    queue = pick_backlogged(0, QUEUES - 1);
    offer_dequeue(queue >= 0, (queue < 0) ? 0 : queue);
    @(negedge clk);
    waited++;
    if (waited > 4 * CELLS) begin
      fail($sformatf("drain: %0d cells still stored after %0d cycles, dq_ready %b", stored_total(), waited, dq_ready));
    end
  end
  while (dq_valid && !dq_taken) begin
    @(negedge clk);
  end
  stop_dequeues();
  wait_responses(200, "drain");
  repeat (20) @(negedge clk);
endtask

// descriptors with random valid, every cycle of every run
task automatic drive_descriptors();
  forever begin
    @(negedge clk);
    desc_in_valid = chance(60);
    for (int word = 0; word < 8; word++) begin
      desc_in_data[32 * word +: 32] = $urandom;
    end
  end
endtask

// Both resets from time zero. The core leaves reset first, so its ports must stay
// closed until the register file is out of reset and has sent the defaults.
task automatic power_on_reset();
  rst_n = 1'b0;
  presetn = 1'b0;
  rd_ready = 1'b1;
  register_file = '0;
  settings_reset('0);
  fork
    begin
      // one edge later than after a falling rst_n, for a netlist started from all ones
      repeat (4) @(posedge clk);
      expect_closed = 1'b1;
      repeat (20) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
    end
    begin
      // at least five pclk cycles
      repeat (6) @(posedge pclk);
      #1.7;
      presetn = 1'b1;
      expect_closed = 1'b0;
    end
  join
  wait_open(4000, "power-on reset");
endtask

// reset pulses at a random point of a cycle
task automatic core_reset_pulse(input int cycles);
  @(negedge clk);
  #(period_ns * 0.1 * real'(pick(0, 4)));
  rst_n = 1'b0;
  repeat (cycles) @(posedge clk);
  #(period_ns * 0.1 * real'(pick(1, 4)));
  rst_n = 1'b1;
endtask

task automatic apb_reset_pulse(input int cycles);
  @(negedge pclk);
  #(real'(pick(0, 40)) * 0.1);
  apb_reset_hold(cycles);
endtask

// presetn low from now for cycles whole pclk periods and a random part of one more
task automatic apb_reset_hold(input int cycles);
  presetn = 1'b0;
  #(real'(cycles) * PCLK_PERIOD_NS + real'(pick(5, 40)) * 0.1);
  presetn = 1'b1;
endtask
