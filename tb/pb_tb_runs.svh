// One task per run

// sustained throughput
task automatic run_workload();
  real write_percent;
  real read_percent;

  set_two_failed_each(1'b0);
  wait_in_force();

  // backlog, then warm-up at full rate
  traffic(300, 100, 0, 0, 15, 100, 0);
  traffic(200, 100, 100, 0, 15, 100, 0);

  // steady window
  window_open = 1'b1;
  traffic(2400, 100, 100, 0, 15, 100, 0);
  window_open = 1'b0;

  write_percent = 100.0 * real'(window_writes) / real'(window_cycles);
  read_percent = 100.0 * real'(window_reads) / real'(window_cycles);
  $display("window of %0d cycles: %0d writes, %0d responses", window_cycles, window_writes, window_reads);
  $display("FIGURE write_pct %.2f", write_percent);
  $display("FIGURE read_pct %.2f", read_percent);
  if (window_writes < window_cycles) begin
    fail($sformatf("write throughput %.2f%% is below the 100%% target", write_percent));
  end
  if (window_reads < window_cycles) begin
    fail($sformatf("read throughput %.2f%% is below the 100%% target", read_percent));
  end
endtask

// random valids and back-pressure
task automatic run_backpressure();
  bit dq_fell;
  int queue;
  int bank;

  case (pick(0, 2))
    0: set_two_failed_each(1'b0);
    1: begin
      bank = pick(0, 9);
      set_all(10'd1 << bank, 1'b1, 4'(bank), random_pattern());
    end
    default: set_all(10'd0, 1'b1, 4'(pick(0, 9)), random_pattern());
  endcase
  wait_in_force();
  hold_offers = 1'b0;

  traffic(1500, 70, 70, 0, 15, 50, 10);

  // At most 13 dequeues can be outstanding, so a long stall must close dq_ready.
  dq_fell = 1'b0;
  repeat (80) begin
    @(negedge clk);
    offer_write(chance(50), pick(0, 15));
    queue = pick_backlogged(0, 15);
    offer_dequeue(1'b1, (queue < 0) ? pick(0, 15) : queue);
    rd_ready = 1'b0;
    if (dq_ready === 1'b0) begin
      dq_fell = 1'b1;
    end
  end
  if (!dq_fell) begin
    fail("dq_ready stayed high through 80 cycles of rd_ready low");
  end

  traffic(1500, 90, 90, 0, 7, 30, 5);
  traffic(1000, 100, 100, 0, 31, 85, 20);
  hold_offers = 1'b1;
endtask

task automatic error_phase(input string name);
  $display("errors: %s", name);
  wait_in_force();
  traffic(300, 70, 70, 0, 15, 100, 5);
  drain_all();
  check_counters(name);
endtask

// injection cases
task automatic run_errors();
  int         first;
  int         second;
  logic [9:0] mask;
  logic [9:0] masks [$];

  set_all(10'd0, 1'b1, 4'(pick(0, 7)), random_pattern());
  error_phase("no failed bank, data bank injected");

  set_all(10'd0, 1'b1, 4'(pick(8, 9)), {$urandom | 32'd1, 32'd0});
  error_phase("no failed bank, check bank injected");

  set_all(10'd0, 1'b1, 4'(pick(0, 7)), 64'd1 << pick(0, 63));
  error_phase("no failed bank, one bit flipped");

  first = pick(0, 9);
  set_all(10'd1 << first, 1'b1, 4'(first), random_pattern());
  error_phase("one failed bank, injected");

  do begin
    second = pick(0, 9);
  end while (second == first);
  set_all(10'd1 << first, 1'b1, 4'(second), random_pattern());
  error_phase("one failed bank, another bank injected");

  set_all(bank_pair(first, second), 1'b1, 4'(first), random_pattern());
  error_phase("two failed banks, first one injected");
  set_all(bank_pair(first, second), 1'b1, 4'(second), random_pattern());
  error_phase("two failed banks, second one injected");

  set_all(10'd0, 1'b0, 4'(pick(0, 7)), random_pattern());
  error_phase("injection pattern set but disabled");

  // Each partition returns a different outcome, so every error is tied to one counter.
  first = pick(0, 7);
  do begin
    second = pick(0, 7);
  end while (second == first);
  set_part(0, 10'd0, 1'b1, 4'(first), random_pattern());
  set_part(1, 10'd1 << first, 1'b1, 4'(first), random_pattern());
  set_part(2, bank_pair(first, second), 1'b1, 4'(second), random_pattern());
  set_part(3, 10'd1 << second, 1'b1, 4'(first), random_pattern());
  error_phase("a different case in each partition");

  // Every legal mask, four partitions at a time. A single failed bank i meets a fault
  // in one byte (i mod 8) of another bank, so each codeword's own check must flag it.
  masks.delete();
  for (int bank = 0; bank < 10; bank++) begin
    masks.push_back(10'd1 << bank);
  end
  for (first = 0; first < 10; first++) begin
    for (second = first + 1; second < 10; second++) begin
      masks.push_back(bank_pair(first, second));
    end
  end
  for (int start = 0; start < masks.size(); start += PARTS) begin
    for (int part = 0; part < PARTS; part++) begin
      mask = (start + part < masks.size()) ? masks[start + part] : 10'd0;
      if ($countones(mask) == 1) begin
        first = $clog2(mask);
        second = (first + pick(1, 9)) % 10;
        set_part(part, mask, 1'b1, 4'(second), 64'(pick(1, 255)) << (8 * (first % 8)));
      end else if (mask == 10'd0) begin
        set_part(part, mask, 1'b1, 4'(pick(0, 9)), 64'(pick(1, 255)) << (8 * pick(0, 7)));
      end else begin
        set_part(part, mask, 1'b1, 4'(pick(0, 9)), random_pattern());
      end
    end
    error_phase($sformatf("mask sweep, masks %03h %03h %03h %03h", register_file.mask[0], register_file.mask[1],
                          register_file.mask[2], register_file.mask[3]));
  end
endtask

// one queue at full rate
task automatic run_same_queue();
  int queue;

  set_two_failed_each(1'b0);
  wait_in_force();
  queue = pick(0, QUEUES - 1);
  $display("same_queue: queue %0d", queue);

  // Each dequeue meets the cell written exactly two edges before it.
  repeat (400) begin
    @(negedge clk);
    offer_write(1'b1, queue);
    offer_dequeue(1'b1, queue);
  end

  // backlog, both sides at full rate, then reads only until the queue is empty
  repeat (150) begin
    @(negedge clk);
    offer_write(1'b1, queue);
    offer_dequeue(1'b0, queue);
  end
  repeat (400) begin
    @(negedge clk);
    offer_write(1'b1, queue);
    offer_dequeue(1'b1, queue);
  end
  while (stored[queue].size() > 0) begin
    @(negedge clk);
    offer_write(1'b0, queue);
    offer_dequeue(1'b1, queue);
  end
  repeat (3) begin
    @(negedge clk);
    offer_dequeue(1'b1, queue);
  end

  traffic(600, 60, 60, queue, queue, 100, 20);
endtask

// backlogged queues and single cells
task automatic run_heads();
  int backlog_turn;
  int write_turn;
  int queue;
  int singles [$];

  backlog_turn = 0;
  write_turn = 0;

  set_two_failed_each(1'b0);
  wait_in_force();

  repeat (120) begin
    @(negedge clk);
    offer_write(1'b1, write_turn);
    write_turn ^= 1;
  end

  // singles on consecutive edges, every gap and order
  for (int gap = 0; gap < 8; gap++) begin
    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step < 14; step++) begin
        @(negedge clk);
        if (step == 0) begin
          offer_write(1'b1, 2);
        end else if (step == 1) begin
          offer_write(1'b1, 3);
        end else begin
          offer_write(1'b1, write_turn);
          write_turn ^= 1;
        end
        if (step == gap + 2) begin
          offer_dequeue(1'b1, (order == 0) ? 2 : 3);
        end else if (step == gap + 3) begin
          offer_dequeue(1'b1, (order == 0) ? 3 : 2);
        end else begin
          offer_dequeue(1'b1, backlog_turn);
          backlog_turn ^= 1;
        end
      end
    end
  end

  // the same at random, with singles on queues 2 to 9
  repeat (2000) begin
    @(negedge clk);
    if (stored[0].size() < 16) begin
      offer_write(1'b1, 0);
    end else if (stored[1].size() < 16) begin
      offer_write(1'b1, 1);
    end else begin
      singles.delete();
      for (int single = 2; single < 10; single++) begin
        if (stored[single].size() == 0) begin
          singles.push_back(single);
        end
      end
      if (singles.size() > 0 && chance(75)) begin
        offer_write(1'b1, singles[$urandom % singles.size()]);
      end else begin
        offer_write(1'b1, write_turn);
        write_turn ^= 1;
      end
    end

    queue = pick_backlogged(2, 9);
    if (queue >= 0 && chance(60)) begin
      offer_dequeue(1'b1, queue);
    end else if (chance(5)) begin
      offer_dequeue(1'b1, pick(2, 9));
    end else begin
      offer_dequeue(1'b1, backlog_turn);
      backlog_turn ^= 1;
    end
  end
endtask

// empty dequeues
task automatic run_empty();
  int bank;
  int queue;
  int other;

  bank = pick(0, 9);
  set_all(10'd1 << bank, 1'b1, 4'(bank), random_pattern());
  wait_in_force();

  // A cell written at edge E is missed by a dequeue at E + 1 and found by one at E + 2.
  repeat (20) begin
    queue = pick(0, QUEUES - 1);
    other = (queue + pick(1, QUEUES - 1)) % QUEUES;
    for (int step = 0; step < 5; step++) begin
      @(negedge clk);
      offer_write(step == 0, queue);
      offer_dequeue(1'b1, (step == 0) ? other : queue);
    end
    drain_all();
  end

  traffic(2500, 30, 70, 0, QUEUES - 1, 100, 50);
  $display("empty: %0d empty responses", empty_reads);
endtask

// Writes every cycle into an empty buffer until wr_ready has stayed low for 32
// cycles. The n-th accepted write goes to queue plan[n] where the plan has one,
// else to a random queue of 0 to 7.
task automatic fill_buffer(input int plan [$], output int first_id, output int filled);
  int low_cycles;
  int waited;
  int index;
  int first_fall;

  first_id = cells_written;
  first_fall = -1;
  low_cycles = 0;
  waited = 0;
  while (low_cycles < 32) begin
    @(negedge clk);
    index = cells_written - first_id;
    offer_write(1'b1, (index < plan.size() && plan[index] >= 0) ? plan[index] : pick(0, 7));
    low_cycles = (wr_ready === 1'b0) ? low_cycles + 1 : 0;
    if (first_fall < 0 && wr_ready === 1'b0) begin
      first_fall = cells_written - first_id;
    end
    waited++;
    if (waited > 3 * CELLS) begin
      fail($sformatf("full: wr_ready still high after %0d cells", stored_total()));
    end
  end
  // The last offer is withdrawn, so that its queue from the plan is not used later.
  stop_writes();
  filled = stored_total();
  $display("full: wr_ready fell after %0d writes, %0d cells stored once it stayed low", first_fall, filled);
  if (filled > CELLS) begin
    fail($sformatf("full: %0d cells accepted, the buffer holds %0d", filled, CELLS));
  end
  if (first_fall < FILL_MIN) begin
    fail($sformatf("full: wr_ready fell after %0d writes into an empty buffer, at least %0d expected", first_fall,
                   FILL_MIN));
  end
endtask

// full buffer
task automatic run_full();
  int recovered;
  int accepted;
  int queue;
  int first_id;
  int second_id;
  int placement [$];
  int filled;
  int repeated;
  longint from_edge;

  set_identifying();
  wait_in_force();
  from_edge = edge_count + 1;
  track_ready = 1'b1;

  placement.delete();
  fill_buffer(placement, first_id, filled);

  // Single dequeues with writes offered throughout. Each frees one cell, so at times
  // only one partition has free cells, and wr_ready must then stay low.
  for (int step = 0; step < 120; step++) begin
    queue = pick_backlogged(0, 7);
    @(negedge clk);
    offer_write(1'b1, pick(1, 7));
    offer_dequeue(queue >= 0, (queue < 0) ? 0 : queue);
    do begin
      @(negedge clk);
      offer_write(1'b1, pick(1, 7));
    end while (dq_valid && !dq_taken);
    stop_dequeues();
    repeat (pick(8, 24)) begin
      @(negedge clk);
      offer_write(1'b1, pick(1, 7));
    end
    if (stored_total() > CELLS) begin
      fail($sformatf("full: %0d cells stored, the buffer holds %0d", stored_total(), CELLS));
    end
  end
  $display("full: %0d cells stored after single dequeues", stored_total());

  recovered = -1;
  accepted = cells_written;
  for (int cycle = 0; cycle < 600; cycle++) begin
    @(negedge clk);
    offer_write(1'b1, pick(1, 7));
    offer_dequeue(visible_cells(0, edge_count + 1) > 0, 0);
    if (recovered < 0 && wr_ready === 1'b1) begin
      recovered = cycle;
    end
  end
  if (recovered < 0) begin
    fail("full: wr_ready never rose while queue 0 was read");
  end
  $display("full: wr_ready rose %0d cycles after reads began, %0d more cells accepted", recovered,
           cells_written - accepted);
  drain_all();

  // The first fill, now read back, shows where each write of a fill from empty went.
  // The second fill repeats its timing and sends the cells of partition p to queue p,
  // so reading queue 0 keeps every read on u_part0. The check below needs only the
  // partitions that the reads show, so a different placement weakens the case but
  // raises no false failure.
  for (int id = first_id; id < first_id + filled; id++) begin
    placement.push_back(cell_part[id]);
  end
  fill_buffer(placement, second_id, filled);
  accepted = cells_written;
  for (int cycle = 0; cycle < 400; cycle++) begin
    @(negedge clk);
    offer_write(1'b1, pick(4, 7));
    offer_dequeue(visible_cells(0, edge_count + 1) > 0, 0);
  end
  $display("full: %0d cells accepted while queue 0 was read", cells_written - accepted);
  drain_all();
  repeated = 0;
  for (int index = 0; index < placement.size() && index < filled; index++) begin
    repeated += int'(cell_part[second_id + index] == placement[index]);
  end
  $display("full: second fill placed %0d of %0d cells as the first", repeated, placement.size());

  track_ready = 1'b0;
  check_ready_rule(from_edge, edge_count);
endtask

// p0 to p2 with two failed banks and a data bank injected, p3 with a check bank
// injected and none failed, so p3's cells come back whole with rd_error.
task automatic reset_settings();
  set_two_failed_each(1'b1);
  set_part(3, 10'd0, 1'b1, 4'(pick(8, 9)), random_pattern());
  wait_in_force();
endtask

// core reset under offers
task automatic core_reset_in_traffic(input int cycles, input bit hold_responses);
  bit done;
  int queue;
  int full_queue;

  full_queue = pick_backlogged(0, 15);
  done = 1'b0;
  fork
    begin
      core_reset_pulse(cycles);
      done = 1'b1;
    end
    begin
      while (!done) begin
        @(negedge clk);
        offer_write(1'b1, pick(0, 15));
        queue = pick_backlogged(0, 15);
        offer_dequeue(1'b1, (queue < 0) ? pick(0, 15) : queue);
        rd_ready = !hold_responses;
      end
    end
  join

  // first cycle after the reset
  stop_writes();
  stop_dequeues();
  offer_write(1'b1, pick(0, 15));
  offer_dequeue(1'b1, (full_queue < 0) ? 0 : full_queue);
  rd_ready = 1'b1;
  wait_open(3000, "core reset");
endtask

task automatic run_core_reset();
  reset_settings();
  traffic(400, 80, 80, 0, 15, 100, 5);
  drain_all();
  check_counters("before core reset");

  traffic(300, 80, 80, 0, 15, 100, 5);
  core_reset_in_traffic(12, 1'b0);
  traffic(600, 80, 80, 0, 15, 100, 5);
  drain_all();
  check_counters("after core reset");

  // again with responses waiting in the return buffer
  traffic(200, 80, 80, 0, 15, 100, 0);
  traffic(20, 80, 100, 0, 15, 0, 0);
  core_reset_in_traffic(20, 1'b1);
  traffic(600, 80, 80, 0, 15, 100, 5);
  drain_all();
  check_counters("after a core reset with responses held");
endtask

// After the reload the registers must hold, in every partition, the settings from
// before the cut write or those with it.
task automatic resolve_cut_write(input logic [11:0] address, input logic [31:0] data, input real offset_ns,
                                 input settings_t earlier, output bit kept);
  settings_t value;
  int        count;
  int        part;

  void'(register_kind(address, part));
  read_settings(value);
  count = settings_resolve(value, apb_done_ps);
  if (count < 0) begin
    for (int other = 0; other < PARTS; other++) begin
      if (settings_text(value, other) != settings_text(earlier, other)) begin
        part = other;
      end
    end
    fail($sformatf("APB reset %.1f ns after a write of %08h to %03h: partition %0d reads %s, expected %s or %s",
                   offset_ns, data, address, part, settings_text(value, part), settings_text(earlier, part),
                   settings_text(state_value[state_value.size() - 1], part)));
  end
  kept = count > 0;
  $display("%s: write to %03h cut %.1f ns after it completed, %s", test_name, address, offset_ns,
           kept ? "kept" : "lost");
endtask

// One settings write, then presetn falls offset_ns after the write completes. The
// write may be lost, so afterwards the registers must hold the old or the new
// setting whole, and the cells must follow what the registers show.
task automatic apb_reset_after_write(input real offset_ns, output bit kept);
  int          part;
  int          bank;
  int          first;
  int          second;
  logic [11:0] address;
  logic [31:0] data;
  logic [63:0] pattern;
  longint      done_before;
  settings_t   earlier;

  // a change that the cells of this partition show
  part = pick(0, PARTS - 1);
  bank = int'(register_file.inject_bank[part]);
  pattern = register_file.inject_pattern[part];
  case (pick(0, 4))
    0: begin
      address = register_address(REG_INJ_PAT_LO, part);
      do begin
        data = $urandom;
      end while (data == pattern[31:0] || {pattern[63:32], data} == '0);
    end
    1: begin
      address = register_address(REG_INJ_PAT_HI, part);
      do begin
        data = $urandom;
      end while (data == pattern[63:32] || {data, pattern[31:0]} == '0);
    end
    default: begin
      address = register_address(REG_FAIL_MASK, part);
      do begin
        case (pick(0, 2))
          0: data = 32'd0;
          1: begin
            do begin
              first = pick(0, 7);
            end while (first == bank);
            data = 32'd1 << first;
          end
          default: begin
            do begin
              first = pick(0, 9);
              second = pick(0, 9);
            end while (first == second || first == bank || second == bank);
            data = {22'd0, bank_pair(first, second)};
          end
        endcase
      end while (data[9:0] == register_file.mask[part]);
    end
  endcase

  earlier = register_file;
  done_before = apb_done_ps;
  fork
    apb_write(address, data);
    begin
      wait (apb_done_ps != done_before);
      #(offset_ns);
      settings_at_risk(now_ps());
      apb_reset_hold(pick(RESET_MIN_CYCLES, RESET_MIN_CYCLES + 2));
    end
  join

  resolve_cut_write(address, data, offset_ns, earlier, kept);
endtask

// APB reset in mid-traffic
task automatic run_apb_reset();
  int          written;
  int          dequeued;
  logic [31:0] value;
  logic [3:0]  bank;
  bit          done;
  bit          kept;
  int          kept_count;
  int          part;
  real         offsets [12] = '{0.2, 0.8, 1.6, 2.4, 3.2, 4.0, 4.8, 5.6, 6.4, 8.0, 12.0, 30.0};

  reset_settings();
  traffic(400, 80, 80, 0, 15, 100, 5);
  drain_all();
  check_counters("before APB reset");

  fork
    traffic(1600, 80, 80, 0, 15, 100, 5);
    begin
      repeat (150) @(negedge clk);
      written = cells_written;
      dequeued = dequeues_accepted;
      apb_reset_pulse(6);
      if (cells_written == written || dequeues_accepted == dequeued) begin
        fail("the core stopped taking cells or dequeues during an APB reset");
      end

      // A write in the first cycle after the reset waits for the reload, then wins over it.
      bank = register_file.inject_bank[3];
      apb_write(register_address(REG_FAIL_MASK, 3), {22'd0, 10'd1 << bank});
      $display("apb_reset: first write waited %0d cycles", apb_wait_states);
      if (apb_wait_states == 0) begin
        fail("the first write after an APB reset completed without waiting for the reload");
      end
      check_all_registers("after APB reset");

      // a read in the first cycle after another reset
      repeat (40) @(negedge clk);
      apb_reset_pulse(RESET_MIN_CYCLES);
      apb_check(register_address(REG_FAIL_MASK, 0), "first read after APB reset");
      check_all_registers("after second APB reset");
    end
  join

  // Every partition injects on its own data bank with no failed bank, so each
  // returns its own wrong bytes and any change of its setting shows in its cells.
  done = 1'b0;
  kept_count = 0;
  fork
    while (!done) begin
      traffic(40, 80, 80, 0, 15, 100, 5);
    end
    begin
      for (int part = 0; part < PARTS; part++) begin
        set_part(part, 10'd0, 1'b1, 4'(pick(0, 7)), random_pattern());
      end
      wait_in_force();

      // presetn falls at offsets through the settings handshake
      foreach (offsets[index]) begin
        apb_reset_after_write(offsets[index] + 0.1 * real'(pick(0, 3)), kept);
        kept_count += int'(kept);
        repeat (pick(0, 20)) @(negedge clk);
      end
      $display("apb_reset: %0d of %0d cut writes kept", kept_count, $size(offsets));

      // the handshake works again after the last cut
      part = pick(0, PARTS - 1);
      do begin
        bank = pick(0, 7);
      end while (bank == int'(register_file.inject_bank[part]) || register_file.mask[part] == 10'd1 << bank);
      apb_write(register_address(REG_FAIL_MASK, part), {22'd0, 10'd1 << bank});
      wait_in_force();
      repeat (300) @(negedge clk);
      check_all_registers("after cut settings writes");
      done = 1'b1;
    end
  join
  drain_all();
  check_counters("after APB reset");
endtask

// Opens a window now and closes it after cycles edges. With rd_ready at 1 and a
// dequeue of a backlogged queue offered at every edge, every edge must take one.
task automatic check_dequeue_rate(input int cycles, input string where);
  window_cycles = 0;
  window_writes = 0;
  window_reads = 0;
  window_dequeues = 0;
  window_offer_gaps = 0;
  window_open = 1'b1;
  repeat (cycles) @(negedge clk);
  window_open = 1'b0;

  $display("%s: %s, %0d dequeues in %0d cycles", test_name, where, window_dequeues, window_cycles);
  if (window_offer_gaps > 0) begin
    fail($sformatf("%s: no dequeue offered at %0d edges of the window", where, window_offer_gaps));
  end
  if (window_dequeues < window_cycles) begin
    fail($sformatf("%s: %0d dequeues accepted in %0d cycles, one per cycle expected (last refused at edge %0d)", where,
                   window_dequeues, window_cycles, dq_refused_edge));
  end
endtask

// Writes INJ_PAT_LO_2 and pulls presetn low offset_ns after the pclk edge at which
// the write completes, for six pclk cycles. Returns at the release.
task automatic cut_pattern_write(input real offset_ns, output logic [11:0] address, output logic [31:0] data,
                                 output settings_t earlier, output longint release_edge);
  longint done_before;

  address = register_address(REG_INJ_PAT_LO, 2);
  do begin
    data = $urandom;
  end while (data == register_file.inject_pattern[2][31:0] || {register_file.inject_pattern[2][63:32], data} == '0);

  earlier = register_file;
  done_before = apb_done_ps;
  fork
    apb_write(address, data);
    begin
      wait (apb_done_ps != done_before);
      #(offset_ns);
      settings_at_risk(now_ps());
      presetn = 1'b0;
      #(6.0 * PCLK_PERIOD_NS);
      presetn = 1'b1;
    end
  join
  release_edge = edge_count;
endtask

// APB resets that cut a settings write, with no bank failed, and the dequeue rate after each
task automatic run_apb_reset_throttle();
  real         offsets [8] = '{1.5, 0.2, 0.5, 1.0, 2.0, 2.5, 3.0, 4.0};
  int          window_edges;
  int          settle_edges;
  int          accepted;
  int          counted;
  int          kept_count;
  int          last_refusal;
  int          refusal;
  bit          refused_seen;
  bit          kept;
  bit          done;
  longint      release_edge;
  logic [11:0] address;
  logic [31:0] data;
  settings_t   earlier;

  // no failed bank, bank 3 injected, then a backlog
  for (int part = 0; part < PARTS; part++) begin
    set_part(part, 10'd0, 1'b1, 4'd3, random_pattern());
  end
  wait_in_force();
  traffic(300, 100, 0, 0, 15, 100, 0);

  // The window opens once the in-force bound of a settings write (40 clk plus 10
  // pclk cycles) and eight more edges have passed since presetn rose. The cut write
  // completed before the reset, and the reload sends nothing to the core.
  window_edges = 2000;
  settle_edges = int'($ceil(real'(in_force_ps()) / (period_ns * 1000.0))) + 8;
  accepted = 0;
  counted = 0;
  kept_count = 0;
  refused_seen = 1'b0;

  done = 1'b0;
  fork
    while (!done) begin
      traffic(1, 100, 100, 0, 15, 100, 0);
    end
    begin
      repeat (50) @(negedge clk);
      check_dequeue_rate(500, "before any APB reset");

      foreach (offsets[index]) begin
        cut_pattern_write(offsets[index], address, data, earlier, release_edge);
        fork
          resolve_cut_write(address, data, offsets[index], earlier, kept);
          begin
            while (edge_count < release_edge + longint'(settle_edges)) begin
              @(negedge clk);
            end
            check_dequeue_rate(window_edges, $sformatf("presetn %.1f ns after the write, window from release + %0d",
                                                       offsets[index], settle_edges));
          end
        join
        accepted += window_dequeues;
        counted += window_cycles;
        kept_count += int'(kept);
        if (dq_refused_edge >= 0) begin
          refusal = int'(dq_refused_edge - release_edge);
          if (!refused_seen || refusal > last_refusal) begin
            last_refusal = refusal;
          end
          refused_seen = 1'b1;
          $display("%s: last dequeue refused at edge %0d, presetn rose at edge %0d", test_name, dq_refused_edge,
                   release_edge);
        end
        repeat (pick(0, 20)) @(negedge clk);
      end
      done = 1'b1;
    end
  join
  $display("%s: %0d of %0d cut writes kept", test_name, kept_count, $size(offsets));
  $display("FIGURE throttle_window_dequeues %0d", accepted);
  $display("FIGURE throttle_window_cycles %0d", counted);
  if (refused_seen) begin
    $display("FIGURE last_refusal_from_release %0d", last_refusal);
  end else begin
    $display("%s: no dequeue refused", test_name);
  end

  drain_all();
  check_counters("after cut settings writes");
endtask

// overlapping resets
task automatic both_resets(input int order);
  bit          done;
  int          queue;
  logic [31:0] value;

  done = 1'b0;
  fork
    begin
      case (order)
        0: begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          presetn = 1'b0;
          expect_closed = 1'b1;
          register_file = '0;
          settings_reset('0);
          repeat (20) @(posedge clk);
          rst_n = 1'b1;
          repeat (5) @(posedge pclk);
          #1.3;
          presetn = 1'b1;
          expect_closed = 1'b0;
        end
        1: begin
          @(negedge pclk);
          presetn = 1'b0;
          register_file = '0;
          @(posedge pclk);
          #2.1;
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          expect_closed = 1'b1;
          repeat (5) @(posedge pclk);
          #0.7;
          presetn = 1'b1;
          expect_closed = 1'b0;
          repeat (10) @(posedge clk);
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
        default: begin
          @(negedge pclk);
          presetn = 1'b0;
          register_file = '0;
          @(posedge pclk);
          #4.4;
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          expect_closed = 1'b1;
          repeat (20) @(posedge clk);
          #(period_ns * 0.2);
          rst_n = 1'b1;
          repeat (3) @(posedge pclk);
          #3.1;
          presetn = 1'b1;
          expect_closed = 1'b0;
        end
      endcase
      done = 1'b1;
    end
    begin
      while (!done) begin
        @(negedge clk);
        offer_write(1'b1, pick(0, 15));
        queue = pick_backlogged(0, 15);
        offer_dequeue(1'b1, (queue < 0) ? pick(0, 15) : queue);
      end
    end
    begin
      @(posedge presetn);
      apb_check(register_address(REG_FAIL_MASK, pick(0, PARTS - 1)), "first read after both resets");
    end
  join

  wait_open(4000, "both resets");
  check_all_registers("after both resets");
endtask

// The core asks for the settings during its reset, and a write in the last cycles
// of that reset starts a transfer of its own. presetn falls after_write_ns after the
// write completes and rst_n rises overlap_ns later, so both resets meet while the
// transfer is in flight, and the defaults must still win on both sides.
task automatic both_resets_after_write(input real after_write_ns, input real overlap_ns);
  bit          done;
  int          queue;
  int          part;
  int          bank;
  longint      done_before;
  longint      fall_ps;

  done = 1'b0;
  fork
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (20) @(posedge clk);

      part = pick(0, PARTS - 1);
      do begin
        bank = pick(0, 9);
      end while (register_file.mask[part] == 10'd1 << bank);
      done_before = apb_done_ps;
      fork
        apb_write(register_address(REG_FAIL_MASK, part), {22'd0, 10'd1 << bank});
        begin
          wait (apb_done_ps != done_before);
          #(after_write_ns);
          presetn = 1'b0;
          fall_ps = now_ps();
          expect_closed = 1'b1;
          register_file = '0;
          settings_reset('0);
          #(overlap_ns);
          rst_n = 1'b1;
        end
      join
      while (now_ps() - fall_ps < longint'(real'(RESET_MIN_CYCLES) * PCLK_PERIOD_NS * 1000.0)) begin
        @(posedge pclk);
      end
      @(posedge pclk);
      #(real'(pick(5, 40)) * 0.1);
      presetn = 1'b1;
      expect_closed = 1'b0;
      done = 1'b1;
    end
    begin
      while (!done) begin
        @(negedge clk);
        offer_write(1'b1, pick(0, 15));
        queue = pick_backlogged(0, 15);
        offer_dequeue(1'b1, (queue < 0) ? pick(0, 15) : queue);
      end
    end
    begin
      @(posedge presetn);
      apb_check(register_address(REG_FAIL_MASK, part), "first read after both resets");
    end
  join

  wait_open(4000, "both resets");
  check_all_registers("after both resets with a settings transfer in flight");
endtask

task automatic run_both_reset();
  real after_write [7] = '{0.2, 0.5, 0.9, 1.4, 2.0, 4.0, 10.0};
  real overlap [7] = '{0.4, 0.8, 1.2, 0.7, 2.0, 3.0, 10.0};

  for (int order = 0; order < 3; order++) begin
    $display("both_reset: order %0d", order);
    set_two_failed_each(1'b0);
    wait_in_force();
    traffic(300, 80, 80, 0, 15, 100, 5);
    both_resets(order);
    traffic(400, 80, 80, 0, 15, 100, 5);
    drain_all();
    check_counters("after both resets");
  end

  foreach (after_write[index]) begin
    $display("both_reset: presetn %.1f ns after a write in a core reset, rst_n %.1f ns later", after_write[index],
             overlap[index]);
    set_two_failed_each(1'b0);
    wait_in_force();
    traffic(150, 80, 80, 0, 15, 100, 5);
    both_resets_after_write(after_write[index], overlap[index]);
    traffic(200, 80, 80, 0, 15, 100, 5);
    drain_all();
    check_counters("after both resets");
  end
endtask

// mask changes under traffic
task automatic run_mask_change();
  int         bank;
  int         second;
  int         third;
  logic [9:0] masks [7];
  int         parts [7];

  bank = pick(0, 7);
  do begin
    second = pick(0, 7);
  end while (second == bank);
  do begin
    third = pick(0, 9);
  end while (third == bank || third == second);
  set_all(bank_pair(bank, second), 1'b1, 4'(bank), random_pattern());
  wait_in_force();

  // a mask per step, for one partition or for all (PARTS)
  masks = '{10'd0, 10'd1 << bank, bank_pair(bank, third), bank_pair(bank, second), 10'd0,
            10'd1 << bank, bank_pair(bank, third)};
  parts = '{PARTS, PARTS, 1, PARTS, 2, 0, PARTS};

  traffic(300, 100, 0, 0, 15, 100, 0);
  fork
    traffic(2600, 100, 100, 0, 15, 100, 0);
    begin
      for (int step = 0; step < 7; step++) begin
        repeat ((step == 5) ? 10 : pick(200, 320)) @(negedge clk);
        for (int part = 0; part < PARTS; part++) begin
          if (parts[step] == PARTS || parts[step] == part) begin
            apb_write(register_address(REG_FAIL_MASK, part), {22'd0, masks[step]});
          end
        end
      end
    end
  join
  $display("mask_change: %0d setting changes, %0d cells read", state_value.size() - 1, cells_read);
endtask

// register map and counters
task automatic run_regs();
  logic [11:0] address;
  logic [31:0] value;
  logic [31:0] previous;
  int          part;
  register_t   kind;
  logic [11:0] unmapped [$];

  check_all_registers("reset values");
  check_counters("reset values");

  // unmapped addresses read 0 and refuse writes
  unmapped = '{12'h004, 12'h008, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h15C,
               12'h180, 12'h1A0, 12'h200, 12'h7F0, 12'hFFC};
  repeat (12) begin
    do begin
      address = 12'($urandom) & 12'hFFC;
    end while (register_kind(address, part) != REG_NONE);
    unmapped.push_back(address);
  end
  foreach (unmapped[index]) begin
    apb_read(unmapped[index], value);
    apb_write(unmapped[index], $urandom);
  end

  // read-only registers refuse writes
  apb_write(register_address(REG_ID, 0), $urandom);
  for (part = 0; part < PARTS; part++) begin
    apb_write(register_address(REG_ERR_COUNT, part), $urandom);
  end
  check_all_registers("after refused writes");
  check_counters("after refused writes");

  // random writes to every read-write register, refused values included
  repeat (80) begin
    part = pick(0, PARTS - 1);
    case (pick(0, 3))
      0: begin
        kind = REG_FAIL_MASK;
        value = '0;
        repeat (pick(0, 4)) begin
          value[pick(0, 9)] = 1'b1;
        end
      end
      1: begin
        kind = REG_INJ_CTRL;
        value = $urandom;
      end
      2: begin
        kind = REG_INJ_PAT_LO;
        value = $urandom;
      end
      default: begin
        kind = REG_INJ_PAT_HI;
        value = $urandom;
      end
    endcase
    apb_write(register_address(kind, part), value);
    apb_check(register_address(kind, part), "after a write");
  end
  check_all_registers("after random writes");

  // each partition's counter, with injection in that partition alone
  for (int target = 0; target < PARTS; target++) begin
    set_all(10'd0, 1'b0, 4'd0, 64'd0);
    set_part(target, 10'd0, 1'b1, 4'(pick(0, 9)), random_pattern());
    wait_in_force();
    traffic(250, 70, 70, 0, 15, 100, 5);
    drain_all();
    check_counters($sformatf("errors in partition %0d", target));
  end

  // counter reads under traffic
  previous = 0;
  fork
    traffic(900, 80, 80, 0, 15, 100, 5);
    begin
      repeat (8) begin
        repeat (60) @(negedge clk);
        apb_read(register_address(REG_ERR_COUNT, PARTS - 1), value);
        if (value < previous || int'(value) > counter_seen[PARTS - 1] + errors_part[PARTS - 1] + pending.size()) begin
          fail($sformatf("ERR_COUNT_%0d reads %0d under traffic, after %0d, with %0d counted", PARTS - 1,
                         value, previous, counter_seen[PARTS - 1] + errors_part[PARTS - 1]));
        end
        previous = value;
      end
    end
  join
endtask

task automatic report_run();
  $display("%s: longest APB transfer %0d pclk cycles from its setup cycle", test_name, apb_longest);
  $display("%s: %0d cells written, %0d dequeues, %0d cells read (%0d empty, %0d rd_error, %0d rd_unchecked), %0d descriptors checked",
           test_name, cells_written, dequeues_accepted, cells_read, empty_reads, error_reads, unchecked_reads,
           desc_checked);
  if (stored_total() != 0 || pending.size() != 0) begin
    fail($sformatf("%0d cells and %0d responses left at the end", stored_total(), pending.size()));
  end
  if (!rd_ready_low_seen && dequeues_accepted > 0) begin
    $display("FIGURE read_latency_cycles %0d", max_latency);
    if (max_latency > READ_LATENCY_LIMIT) begin
      fail($sformatf("read latency %0d cycles exceeds %0d", max_latency, READ_LATENCY_LIMIT));
    end
  end
endtask
