// Unit bench of the queue manager, write steering and free lists together
module tb_top_qm;
  import pb_pkg::*;

  localparam int CELLS = PARTS * ROWS;
  localparam int REF_BITS = PTR_BITS + 2 + BYTES_BITS;
  localparam int NONE = -1;

  logic clk = 1'b0;
  always #1 clk = !clk;

  // bench drive
  logic                        rst_n = 1'b0;
  logic                        cfg_valid = 1'b0;
  logic [PARTS-1:0][BANKS-1:0] fail_mask = '0;
  logic                        wr_valid = 1'b0;
  logic [QUEUE_BITS-1:0]       wr_queue = '0;
  logic                        wr_start = 1'b0;
  logic                        wr_end = 1'b0;
  logic [BYTES_BITS-1:0]       wr_bytes = '0;
  logic                        dq_valid = 1'b0;
  logic [QUEUE_BITS-1:0]       dq_queue = '0;

  // unit connections
  logic                            wr_ready;
  logic                            wr_allow;
  logic                            ing_valid;
  logic [QUEUE_BITS-1:0]           ing_queue;
  logic                            ing_start;
  logic                            ing_end;
  logic [BYTES_BITS-1:0]           ing_bytes;
  logic [PARTS-1:0][8:0]           free_count;
  logic [PARTS-1:0][ADDR_BITS-1:0] pop_addr;
  logic [PARTS-1:0]                pop;
  logic [PARTS-1:0]                list_ready_each;
  logic                            list_ready;
  logic                            core_ready;
  logic                            read_valid;
  logic [PART_BITS-1:0]            read_part;
  logic [PARTS-1:0]                part_wr_valid;
  logic [ADDR_BITS-1:0]            part_wr_addr;
  logic                            enq_valid;
  logic [QUEUE_BITS-1:0]           enq_queue;
  logic [PTR_BITS-1:0]             enq_ptr;
  logic                            enq_start;
  logic                            enq_end;
  logic [BYTES_BITS-1:0]           enq_bytes;
  logic                            dq_ready;
  logic                            dq_accept_valid;
  logic [QUEUE_BITS-1:0]           dq_accept_queue;
  logic [PARTS-1:0]                part_rd_valid;
  logic [ADDR_BITS-1:0]            part_rd_addr;
  logic [PARTS-1:0][BANKS-1:0]     part_rd_fail_mask;
  logic                            tag_valid;
  logic                            tag_empty;
  logic [PART_BITS-1:0]            tag_part;
  logic [QUEUE_BITS-1:0]           tag_queue;
  logic                            tag_start;
  logic                            tag_end;
  logic [BYTES_BITS-1:0]           tag_bytes;
  logic [PARTS-1:0]                free_push;
  logic [ADDR_BITS-1:0]            free_push_addr;
  logic [PARTS-1:0][8:0]           list_total;
  logic [PARTS-1:0][1:0]           list_queued;
  logic [PARTS-1:0]                list_row_collision;

  assign list_ready = &list_ready_each;
  assign core_ready = list_ready && cfg_valid;

  tb_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_queue  (wr_queue),
    .wr_start  (wr_start),
    .wr_end    (wr_end),
    .wr_bytes  (wr_bytes),
    .wr_allow  (wr_allow),
    .ing_valid (ing_valid),
    .ing_queue (ing_queue),
    .ing_start (ing_start),
    .ing_end   (ing_end),
    .ing_bytes (ing_bytes)
  );

  pb_write_steer u_steer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_queue     (ing_queue),
    .ing_start     (ing_start),
    .ing_end       (ing_end),
    .ing_bytes     (ing_bytes),
    .free_count    (free_count),
    .pop_addr      (pop_addr),
    .pop           (pop),
    .list_ready    (list_ready),
    .cfg_valid     (cfg_valid),
    .read_valid    (read_valid),
    .read_part     (read_part),
    .wr_allow      (wr_allow),
    .part_wr_valid (part_wr_valid),
    .part_wr_addr  (part_wr_addr),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_ptr       (enq_ptr),
    .enq_start     (enq_start),
    .enq_end       (enq_end),
    .enq_bytes     (enq_bytes)
  );

  for (genvar part = 0; part < PARTS; part++) begin : g_list
    pb_free_list u_list (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (free_push[part]),
      .push_addr (free_push_addr),
      .pop       (pop[part]),
      .pop_addr  (pop_addr[part]),
      .count     (free_count[part]),
      .ready     (list_ready_each[part])
    );

    assign list_total[part] = u_list.total;
    assign list_queued[part] = u_list.queued;
    assign list_row_collision[part] = u_list.mem_wen && u_list.ready && u_list.fetch
                                   && u_list.write_index[7:3] == u_list.fetch_index[7:3];
  end

  pb_queue_mgr u_queue_mgr (
    .clk               (clk),
    .rst_n             (rst_n),
    .dq_accept_valid   (dq_accept_valid),
    .dq_accept_queue   (dq_accept_queue),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_ptr           (enq_ptr),
    .enq_start         (enq_start),
    .enq_end           (enq_end),
    .enq_bytes         (enq_bytes),
    .fail_mask         (fail_mask),
    .read_valid        (read_valid),
    .read_part         (read_part),
    .part_rd_valid     (part_rd_valid),
    .part_rd_addr      (part_rd_addr),
    .part_rd_fail_mask (part_rd_fail_mask),
    .tag_valid         (tag_valid),
    .tag_empty         (tag_empty),
    .tag_part          (tag_part),
    .tag_queue         (tag_queue),
    .tag_start         (tag_start),
    .tag_end           (tag_end),
    .tag_bytes         (tag_bytes),
    .free_push         (free_push),
    .free_push_addr    (free_push_addr)
  );

  tb_read_return u_read_return (
    .clk             (clk),
    .rst_n           (rst_n),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_queue        (dq_queue),
    .core_ready      (core_ready),
    .dq_accept_valid (dq_accept_valid),
    .dq_accept_queue (dq_accept_queue)
  );

  // reference model
  int now = 0;
  int next_id = 0;
  int cell_queue [int];
  int cell_time [int];
  int cell_fields [int];
  int cell_ptr [int];
  int model_queue [QUEUES][$];
  int model_count [QUEUES];
  int write_pipe [$];
  int dequeue_queue [$];
  int dequeue_time [$];
  int dequeue_expect [$];
  int list_model [PARTS][$];
  int owner [CELLS];
  int store [CELLS];
  int commit_pending = NONE;
  int popped_ptr = NONE;
  int placed_ptr_expected = NONE;
  logic [PARTS-1:0][BANKS-1:0] fail_mask_sampled = '0;
  logic allow_sampled = 1'b0;
  logic write_taken = 1'b0;
  logic ready_sampled = 1'b0;

  localparam int OWNER_FREE = 0;
  localparam int OWNER_WRITE = 1;
  localparam int OWNER_QUEUE = 2;

  // coverage and rates
  int cover_same_edge = 0;
  int cover_same_edge_first = 0;
  int cover_chain = 0;
  int cover_last = 0;
  int cover_first = 0;
  int cover_table = 0;
  int cover_tail_forward = 0;
  int cover_neighbour = 0;
  int cover_empty = 0;
  int cover_visible_edge = 0;
  int cover_hidden_edge = 0;
  int cover_head_write_first = 0;
  int cover_read_conflict = 0;
  int cover_first_empty = 0;
  int cover_allow_low = 0;
  int cover_list_push_pop = 0;
  int cover_list_row = 0;
  int cover_list_drained = 0;
  int cover_reset_write = 0;
  int cover_reset_dequeue = 0;
  int resets = 0;
  int max_used = 0;
  int writes = 0;
  int dequeues = 0;
  int window_cycles = 0;
  int window_writes = 0;
  int window_dequeues = 0;
  int window_cells = 0;
  logic measure = 1'b0;
  logic first_write_after_reset = 1'b0;
  logic first_dequeue_after_reset = 1'b0;
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at edge %0d: %s", now, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  task automatic reset_model();
    cell_queue.delete();
    cell_time.delete();
    cell_fields.delete();
    cell_ptr.delete();
    for (int queue = 0; queue < QUEUES; queue++) begin
      model_queue[queue].delete();
      model_count[queue] = 0;
    end
    write_pipe.delete();
    dequeue_queue.delete();
    dequeue_time.delete();
    dequeue_expect.delete();
    for (int part = 0; part < PARTS; part++) begin
      list_model[part].delete();
      for (int addr = 0; addr < ROWS; addr++) begin
        list_model[part].push_back(addr);
      end
    end
    for (int ptr = 0; ptr < CELLS; ptr++) begin
      owner[ptr] = OWNER_FREE;
      store[ptr] = NONE;
    end
    commit_pending = NONE;
    popped_ptr = NONE;
    placed_ptr_expected = NONE;
  endtask

  function automatic int onehot_index(input logic [PARTS-1:0] bits);
    int index = NONE;
    for (int part = 0; part < PARTS; part++) begin
      if (bits[part]) begin
        index = (index == NONE) ? part : -2;
      end
    end
    return index;
  endfunction

  // monitor: every check uses the values sampled at this edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_model();
      write_taken <= 1'b0;
      allow_sampled <= 1'b0;
      ready_sampled <= 1'b0;
      first_write_after_reset <= 1'b1;
      first_dequeue_after_reset <= 1'b1;
    end else begin
      check_lists();
      check_commit();
      check_tag();
      check_counts();
      check_pops();
      check_placement();
      accept_write();
      accept_dequeue();
      sample_cover();
      fail_mask_sampled <= fail_mask;
      allow_sampled <= wr_allow;
      ready_sampled <= 1'b1;
    end
    now <= now + 1;
  end

  // free list totals before this edge's push and pop
  task automatic check_lists();
    int used = CELLS;
    for (int part = 0; part < PARTS; part++) begin
      used -= list_model[part].size();
    end
    if (list_ready && used > max_used) begin
      max_used = used;
    end
    for (int part = 0; part < PARTS; part++) begin
      if (list_ready_each[part] && int'(list_total[part]) != list_model[part].size()) begin
        fail($sformatf("list %0d holds %0d entries, model %0d", part, list_total[part], list_model[part].size()));
      end
      if (free_count[part] != '0 && list_queued[part] == '0) begin
        fail($sformatf("list %0d count %0d with no entry ready to pop", part, free_count[part]));
      end
      if (free_count[part] > list_total[part]) begin
        fail($sformatf("list %0d count %0d above its %0d entries", part, free_count[part], list_total[part]));
      end
    end
  endtask

  // commit of the write placed at the previous edge
  task automatic check_commit();
    if (commit_pending != NONE) begin
      model_count[commit_pending]++;
      commit_pending = NONE;
    end
  endtask

  // tag and read request of the dequeue accepted four edges ago
  task automatic check_tag();
    int expect_id;
    int queue;
    int ptr;
    int part;
    if (dequeue_time.size() > 0 && dequeue_time[0] == now - 4) begin
      queue = dequeue_queue.pop_front();
      expect_id = dequeue_expect.pop_front();
      void'(dequeue_time.pop_front());
      if (!tag_valid) begin
        fail($sformatf("no tag for the dequeue of queue %0d", queue));
        return;
      end
      if (int'(tag_queue) != queue) begin
        fail($sformatf("tag queue %0d, expected %0d", tag_queue, queue));
      end
      if (part_rd_fail_mask != fail_mask_sampled) begin
        fail("fail mask not captured at the access edge");
      end
      if (free_push != part_rd_valid || free_push_addr != part_rd_addr) begin
        fail("free push differs from the read request");
      end
      if (expect_id == NONE) begin
        if (!tag_empty) begin
          fail($sformatf("queue %0d returned a cell, expected empty", queue));
        end
        if (part_rd_valid != '0) begin
          fail("read request for an empty dequeue");
        end
        if (tag_part != '0 || tag_start || tag_end || tag_bytes != '0) begin
          fail("fields of an empty dequeue are not 0");
        end
        return;
      end
      if (tag_empty) begin
        fail($sformatf("queue %0d empty, expected cell %0d", queue, expect_id));
        return;
      end
      ptr = cell_ptr.exists(expect_id) ? cell_ptr[expect_id] : NONE;
      if (ptr == NONE) begin
        fail($sformatf("cell %0d dequeued before it was placed", expect_id));
        return;
      end
      part = ptr / ROWS;
      if (int'(tag_part) != part) begin
        fail($sformatf("tag partition %0d, cell %0d is in %0d", tag_part, expect_id, part));
      end
      if ({tag_start, tag_end, tag_bytes} != 9'(cell_fields[expect_id])) begin
        fail($sformatf("fields of cell %0d wrong", expect_id));
      end
      if (onehot_index(part_rd_valid) != part || int'(part_rd_addr) != ptr % ROWS) begin
        fail($sformatf("read request %b/%0d, cell %0d at %0d", part_rd_valid, part_rd_addr, expect_id, ptr));
      end
      if (store[ptr] != expect_id) begin
        fail($sformatf("pointer %0d holds cell %0d, expected %0d", ptr, store[ptr], expect_id));
      end
      if (owner[ptr] != OWNER_QUEUE) begin
        fail($sformatf("pointer %0d dequeued but not owned by a queue", ptr));
      end
      owner[ptr] = OWNER_FREE;
      store[ptr] = NONE;
      list_model[part].push_back(ptr % ROWS);
      model_count[queue]--;
      cell_queue.delete(expect_id);
      cell_time.delete(expect_id);
      cell_fields.delete(expect_id);
      cell_ptr.delete(expect_id);
    end else begin
      if (tag_valid) begin
        fail("tag without an accepted dequeue");
      end
      if (part_rd_valid != '0 || free_push != '0) begin
        fail("read request without a dequeue");
      end
    end
  endtask

  task automatic check_counts();
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (int'(u_queue_mgr.count[queue]) != model_count[queue]) begin
        fail($sformatf("queue %0d count %0d, model %0d", queue, u_queue_mgr.count[queue], model_count[queue]));
      end
      if (u_queue_mgr.first_valid[queue] && model_count[queue] == 0) begin
        fail($sformatf("queue %0d has a first cell but no count", queue));
      end
    end
  endtask

  // pops against the model lists
  task automatic check_pops();
    int part;
    part = onehot_index(pop);
    popped_ptr = NONE;
    if (part == -2) begin
      fail("more than one list popped");
      return;
    end
    if (part == NONE) begin
      return;
    end
    if (list_model[part].size() == 0) begin
      fail($sformatf("list %0d popped while empty", part));
      return;
    end
    if (int'(pop_addr[part]) != list_model[part][0]) begin
      fail($sformatf("list %0d popped %0d, model %0d", part, pop_addr[part], list_model[part][0]));
    end
    void'(list_model[part].pop_front());
    if (owner[part * ROWS + int'(pop_addr[part])] != OWNER_FREE) begin
      fail($sformatf("pointer %0d popped while in use", part * ROWS + int'(pop_addr[part])));
    end
    owner[part * ROWS + int'(pop_addr[part])] = OWNER_WRITE;
    popped_ptr = part * ROWS + int'(pop_addr[part]);
  endtask

  // placement of the write accepted four edges ago
  task automatic check_placement();
    int part;
    int id;
    int ptr;
    part = onehot_index(part_wr_valid);
    if ((part_wr_valid & part_rd_valid) != '0) begin
      fail("write and read of one partition at one edge");
    end
    if (part == -2) begin
      fail("write to more than one partition");
      return;
    end
    if (write_pipe.size() > 0 && cell_time[write_pipe[0]] == now - 4) begin
      if (part == NONE) begin
        fail($sformatf("write %0d not placed at its access edge", write_pipe[0]));
        void'(write_pipe.pop_front());
        return;
      end
      id = write_pipe.pop_front();
      ptr = part * ROWS + int'(part_wr_addr);
      if (int'(enq_ptr) != ptr) begin
        fail("enqueue pointer differs from the partition write");
      end
      if (ptr != placed_ptr_expected) begin
        fail($sformatf("write placed at %0d, popped %0d", ptr, placed_ptr_expected));
      end
      if (owner[ptr] != OWNER_WRITE) begin
        fail($sformatf("pointer %0d placed but not popped", ptr));
      end
      owner[ptr] = OWNER_QUEUE;
      store[ptr] = id;
      cell_ptr[id] = ptr;
      commit_pending = cell_queue[id];
    end else if (part != NONE) begin
      fail("partition write without an accepted write");
    end
    placed_ptr_expected = popped_ptr;
  endtask

  task automatic accept_write();
    write_taken <= wr_valid && wr_ready;
    if (ready_sampled && wr_ready != allow_sampled) begin
      fail("wr_ready is not the registered wr_allow");
    end
    if (wr_allow && !(list_ready && cfg_valid)) begin
      fail("wr_allow before the lists and settings are ready");
    end
    if (wr_valid && wr_ready) begin
      cell_queue[next_id] = int'(wr_queue);
      cell_time[next_id] = now;
      cell_fields[next_id] = int'({wr_start, wr_end, wr_bytes});
      model_queue[wr_queue].push_back(next_id);
      write_pipe.push_back(next_id);
      next_id++;
      writes++;
      if (measure) begin
        window_writes++;
      end
      if (first_write_after_reset) begin
        cover_reset_write++;
      end
    end
    if (wr_ready) begin
      first_write_after_reset <= 1'b0;
    end
  endtask

  task automatic accept_dequeue();
    int expect_id;
    int queue;
    if (dq_valid && dq_ready) begin
      queue = int'(dq_queue);
      expect_id = NONE;
      if (model_queue[queue].size() > 0) begin
        if (cell_time[model_queue[queue][0]] <= now - 2) begin
          expect_id = model_queue[queue].pop_front();
          if (cell_time[expect_id] == now - 2) begin
            cover_visible_edge++;
          end
        end else if (cell_time[model_queue[queue][0]] == now - 1) begin
          cover_hidden_edge++;
        end
      end
      dequeue_queue.push_back(queue);
      dequeue_time.push_back(now);
      dequeue_expect.push_back(expect_id);
      dequeues++;
      if (measure) begin
        window_dequeues++;
        window_cells += int'(expect_id != NONE);
      end
      if (first_dequeue_after_reset) begin
        cover_reset_dequeue++;
      end
    end
    if (dq_ready) begin
      first_dequeue_after_reset <= 1'b0;
    end
    if (measure) begin
      window_cycles++;
    end
  endtask

  task automatic sample_cover();
    if (u_queue_mgr.commit_valid && u_queue_mgr.take && u_queue_mgr.commit_queue == u_queue_mgr.lookup_queue) begin
      cover_same_edge++;
      if (u_queue_mgr.commit_to_first) begin
        cover_same_edge_first++;
      end
    end
    if (u_queue_mgr.take) begin
      cover_chain += int'(u_queue_mgr.select_chain);
      cover_last += int'(u_queue_mgr.select_last);
      cover_first += int'(u_queue_mgr.select_first);
      cover_table += int'(u_queue_mgr.select_table);
    end
    if (u_queue_mgr.link_wen != '0 && u_queue_mgr.tail_forward) begin
      cover_tail_forward++;
    end
    if (u_queue_mgr.link_wen != '0 && u_queue_mgr.take
        && u_queue_mgr.tail_ptr[PTR_BITS-1:1] == u_queue_mgr.head_cell[REF_BITS-1 -: PTR_BITS-1]) begin
      cover_neighbour++;
    end
    if (tag_valid && tag_empty) begin
      cover_empty++;
    end
    if (u_queue_mgr.head_write_valid && u_queue_mgr.commit_valid && u_queue_mgr.commit_to_first) begin
      cover_head_write_first++;
    end
    if (u_steer.transit_valid && read_valid && read_part == u_steer.transit_first) begin
      cover_read_conflict++;
    end
    if (u_steer.transit_valid && u_steer.first_empty) begin
      cover_first_empty++;
    end
    if (list_ready && cfg_valid && !wr_allow) begin
      cover_allow_low++;
    end
    for (int part = 0; part < PARTS; part++) begin
      if (free_push[part] && pop[part]) begin
        cover_list_push_pop++;
      end
      if (list_row_collision[part]) begin
        cover_list_row++;
      end
      if (list_ready_each[part] && list_total[part] == '0) begin
        cover_list_drained++;
      end
    end
  endtask

  // driver policy, applied at the falling edge
  localparam int WRITE_OFF = 0;
  localparam int WRITE_RANDOM = 1;
  localparam int WRITE_ROUND = 2;
  localparam int WRITE_SPARSE = 3;
  localparam int DEQUEUE_OFF = 0;
  localparam int DEQUEUE_RANDOM = 1;
  localparam int DEQUEUE_ALTERNATE = 2;
  localparam int DEQUEUE_PARTITION = 3;
  localparam int DEQUEUE_DRAIN = 4;
  localparam int DEQUEUE_FOLLOW = 5;
  localparam int DEQUEUE_HEADS = 6;

  int write_mode = WRITE_OFF;
  int write_percent = 100;
  int write_low = 0;
  int write_high = QUEUES - 1;
  int write_round = 0;
  int dequeue_mode = DEQUEUE_OFF;
  int dequeue_percent = 100;
  int dequeue_low = 0;
  int dequeue_high = QUEUES - 1;
  int dequeue_busy_percent = 75;
  int dequeue_first = 1;
  int dequeue_second = 2;
  int dequeue_part = 0;
  int alternate = 0;
  int follow_queue = NONE;
  int follow_left = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // a queue whose front cell is visible at the next edge
  function automatic int visible_queue(input int low, input int high, input int part);
    int start;
    int queue;
    start = random_range(low, high);
    for (int step = 0; step <= high - low; step++) begin
      queue = low + (start - low + step) % (high - low + 1);
      if (model_queue[queue].size() > 0 && cell_time[model_queue[queue][0]] <= now - 2) begin
        if (part == NONE) begin
          return queue;
        end
        if (cell_ptr.exists(model_queue[queue][0]) && cell_ptr[model_queue[queue][0]] / ROWS == part) begin
          return queue;
        end
      end
    end
    return NONE;
  endfunction

  // the dequeue side goes first, as it follows the write just taken
  always @(negedge clk) begin
    drive_dequeue();
    drive_write();
  end

  task automatic drive_write();
    if (wr_valid && !write_taken) begin
      return;
    end
    wr_valid = 1'b0;
    case (write_mode)
      WRITE_RANDOM: begin
        wr_valid = chance(write_percent);
        wr_queue = QUEUE_BITS'(random_range(write_low, write_high));
      end
      WRITE_ROUND: begin
        wr_valid = 1'b1;
        wr_queue = QUEUE_BITS'(write_low + write_round % (write_high - write_low + 1));
        write_round++;
      end
      WRITE_SPARSE: begin
        if (follow_left == 0 && !write_taken) begin
          wr_valid = 1'b1;
          wr_queue = QUEUE_BITS'(random_range(write_low, write_high));
        end
      end
      default: begin
      end
    endcase
    wr_start = chance(50);
    wr_end = chance(50);
    wr_bytes = BYTES_BITS'(random_range(1, 64));
  endtask

  task automatic drive_dequeue();
    int queue;
    dq_valid = 1'b0;
    case (dequeue_mode)
      DEQUEUE_RANDOM: begin
        dq_valid = chance(dequeue_percent);
        queue = chance(dequeue_busy_percent) ? visible_queue(dequeue_low, dequeue_high, NONE) : NONE;
        dq_queue = QUEUE_BITS'(queue == NONE ? random_range(dequeue_low, dequeue_high) : queue);
      end
      DEQUEUE_ALTERNATE: begin
        dq_valid = 1'b1;
        dq_queue = QUEUE_BITS'(alternate[0] ? dequeue_second : dequeue_first);
        if (dq_ready) begin
          alternate++;
        end
      end
      DEQUEUE_PARTITION: begin
        queue = visible_queue(0, QUEUES - 1, dequeue_part);
        dq_valid = queue != NONE;
        dq_queue = QUEUE_BITS'(queue == NONE ? 0 : queue);
      end
      DEQUEUE_DRAIN: begin
        queue = visible_queue(0, QUEUES - 1, NONE);
        dq_valid = queue != NONE;
        dq_queue = QUEUE_BITS'(queue == NONE ? 0 : queue);
      end
      DEQUEUE_FOLLOW: begin
        // dequeue the last written queue one, two and three edges after its write
        if (write_taken) begin
          follow_queue = int'(wr_queue);
          follow_left = 3;
        end
        if (follow_left > 0) begin
          dq_valid = 1'b1;
          dq_queue = QUEUE_BITS'(follow_queue);
          follow_left--;
        end
      end
      DEQUEUE_HEADS: begin
        // two backlogged queues in turn, and every third dequeue a single cell
        dq_valid = 1'b1;
        case (alternate % 3)
          0: dq_queue = QUEUE_BITS'(dequeue_first);
          1: dq_queue = QUEUE_BITS'(dequeue_second);
          default: begin
            queue = visible_queue(write_low, write_high, NONE);
            dq_queue = QUEUE_BITS'(queue == NONE ? dequeue_first : queue);
          end
        endcase
        alternate++;
      end
      default: begin
      end
    endcase
  endtask

  // test sequence helpers
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    resets++;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!list_ready) begin
      cycles(1);
      waited++;
      if (waited > 100) begin
        fail("free lists not ready after reset");
        return;
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    int total;
    write_mode = WRITE_OFF;
    dequeue_mode = DEQUEUE_DRAIN;
    cycles(8);
    forever begin
      total = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        total += model_queue[queue].size();
      end
      if (total == 0 && dequeue_time.size() == 0 && write_pipe.size() == 0 && !wr_valid) begin
        break;
      end
      cycles(1);
      waited++;
      if (waited > 4 * CELLS + 100) begin
        fail($sformatf("drain stuck with %0d cells", total));
        break;
      end
    end
    dequeue_mode = DEQUEUE_OFF;
    cycles(10);
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (u_queue_mgr.count[queue] != '0 || u_queue_mgr.first_valid[queue]) begin
        fail($sformatf("queue %0d not empty after the drain", queue));
      end
    end
    for (int part = 0; part < PARTS; part++) begin
      if (list_total[part] != 9'(ROWS) || free_count[part] != 9'(ROWS)) begin
        fail($sformatf("list %0d holds %0d (count %0d) after the drain", part, list_total[part], free_count[part]));
      end
    end
    for (int ptr = 0; ptr < CELLS; ptr++) begin
      if (owner[ptr] != OWNER_FREE) begin
        fail($sformatf("pointer %0d still owned after the drain", ptr));
      end
    end
  endtask

  task automatic random_phase(input int length, input int low, input int high, input int write_pct, input int dequeue_pct);
    write_mode = WRITE_RANDOM;
    write_low = low;
    write_high = high;
    write_percent = write_pct;
    dequeue_mode = DEQUEUE_RANDOM;
    dequeue_low = low;
    dequeue_high = high;
    dequeue_percent = dequeue_pct;
    cycles(length);
  endtask

  task automatic require(input string name, input int value, input int minimum);
    $display("COVER %-22s %0d", name, value);
    if (value < minimum) begin
      fail($sformatf("%s covered %0d times, at least %0d needed", name, value, minimum));
    end
  endtask

  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) | 32'd1;
    end
    reset_model();
    apply_reset(4);
    cfg_valid = 1'b1;
    wait_ready();
    cycles(4);

    case (test_name)
      "random": begin
        for (int phase = 0; phase < 24; phase++) begin
          case (phase % 6)
            0: random_phase(4000, 0, 0, 100, 100);
            1: random_phase(4000, 0, 1, 100, 100);
            2: random_phase(4000, 4, 7, 80, 100);
            3: random_phase(4000, 0, 63, 100, 90);
            4: random_phase(4000, 10, 12, 60, 100);
            default: random_phase(4000, 0, 63, 100, 100);
          endcase
          fail_mask = {PARTS{BANKS'(random_next())}};
          if (phase % 4 == 3) begin
            drain();
          end
        end
        // full rate window on all queues
        write_mode = WRITE_RANDOM;
        write_percent = 100;
        write_low = 0;
        write_high = QUEUES - 1;
        dequeue_mode = DEQUEUE_RANDOM;
        dequeue_percent = 100;
        dequeue_low = 0;
        dequeue_high = QUEUES - 1;
        dequeue_busy_percent = 100;
        cycles(2000);
        measure = 1'b1;
        cycles(20000);
        measure = 1'b0;
        drain();
        $display("FIGURE write_pct %0d", window_writes * 100 / window_cycles);
        $display("FIGURE dequeue_pct %0d", window_dequeues * 100 / window_cycles);
        $display("FIGURE cell_dequeue_pct %0d", window_cells * 100 / window_cycles);
        if (window_writes != window_cycles || window_dequeues != window_cycles) begin
          fail("full rate window below one write and one dequeue a cycle");
        end
        require("same_edge", cover_same_edge, 100);
        require("same_edge_first", cover_same_edge_first, 10);
        require("chain", cover_chain, 100);
        require("last_head", cover_last, 100);
        require("first_cell", cover_first, 100);
        require("head_table", cover_table, 100);
        require("tail_forward", cover_tail_forward, 100);
        require("neighbour_row", cover_neighbour, 1);
        require("empty", cover_empty, 100);
        require("read_conflict", cover_read_conflict, 100);
        require("list_push_pop", cover_list_push_pop, 100);
      end

      "same_queue": begin
        // one queue, written and dequeued at full rate, then at half rate
        random_phase(5000, 3, 3, 100, 100);
        random_phase(5000, 3, 3, 50, 100);
        random_phase(5000, 3, 3, 100, 50);
        drain();
        require("same_edge", cover_same_edge, 1000);
        require("same_edge_first", cover_same_edge_first, 100);
        require("tail_forward", cover_tail_forward, 1000);
        require("chain", cover_chain, 1000);
        require("first_cell", cover_first, 100);
        require("visible_edge", cover_visible_edge, 100);
        require("hidden_edge", cover_hidden_edge, 100);
      end

      "back_to_back": begin
        // a long queue, then one dequeue of it every cycle while it is written
        write_mode = WRITE_RANDOM;
        write_percent = 100;
        write_low = 5;
        write_high = 5;
        cycles(400);
        dequeue_mode = DEQUEUE_RANDOM;
        dequeue_low = 5;
        dequeue_high = 5;
        dequeue_percent = 100;
        cycles(3000);
        write_mode = WRITE_OFF;
        cycles(600);
        drain();
        require("chain", cover_chain, 3000);
        require("same_edge", cover_same_edge, 2000);
      end

      "heads": begin
        // backlog queues 1 and 2, then dequeue them in turn while single cells go to
        // empty queues every cycle, some of which are dequeued soon after
        for (int round = 0; round < 20; round++) begin
          write_mode = WRITE_ROUND;
          write_low = 1;
          write_high = 2;
          cycles(200);
          write_low = 8;
          write_high = 63;
          write_round = 0;
          dequeue_mode = (round % 2 == 0) ? DEQUEUE_ALTERNATE : DEQUEUE_HEADS;
          dequeue_first = 1;
          dequeue_second = 2;
          cycles(56);
          write_mode = WRITE_OFF;
          cycles(20);
          drain();
        end
        require("last_head", cover_last, 500);
        require("chain", cover_chain, 1);
        require("head_table", cover_table, 100);
        require("first_cell", cover_first, 100);
        require("head_write_first", cover_head_write_first, 500);
      end

      "neighbours": begin
        // two queues share the rows of each link bank
        for (int round = 0; round < 10; round++) begin
          random_phase(3000, 20, 21, 100, 100);
          random_phase(3000, 20, 21, 100, 60);
          drain();
        end
        require("neighbour_row", cover_neighbour, 20);
      end

      "empty": begin
        // dequeues of empty queues, and of a queue one, two and three edges after its write
        write_mode = WRITE_SPARSE;
        write_low = 0;
        write_high = QUEUES - 1;
        dequeue_mode = DEQUEUE_FOLLOW;
        cycles(8000);
        drain();
        random_phase(8000, 0, 63, 5, 100);
        drain();
        require("empty", cover_empty, 4000);
        require("visible_edge", cover_visible_edge, 1000);
        require("hidden_edge", cover_hidden_edge, 1000);
      end

      "full": begin
        // fill the buffer, then read one partition only while writes keep coming
        for (int round = 0; round < PARTS; round++) begin
          write_mode = WRITE_RANDOM;
          write_percent = 100;
          write_low = 0;
          write_high = QUEUES - 1;
          dequeue_mode = DEQUEUE_OFF;
          cycles(1200);
          dequeue_mode = DEQUEUE_PARTITION;
          dequeue_part = round;
          cycles(3000);
          dequeue_mode = DEQUEUE_RANDOM;
          dequeue_low = 0;
          dequeue_high = QUEUES - 1;
          dequeue_percent = 100;
          dequeue_busy_percent = 100;
          cycles(500);
          drain();
        end
        require("allow_low", cover_allow_low, 1000);
        require("read_conflict", cover_read_conflict, 100);
        require("list_drained", cover_list_drained, 1);
        require("cells_in_use", max_used, CELLS - 8);
        require("list_row", cover_list_row, 10);
      end

      "reset": begin
        // core reset in mid-traffic with both ports held busy
        for (int round = 0; round < 8; round++) begin
          write_mode = WRITE_RANDOM;
          write_percent = 100;
          write_low = 0;
          write_high = 3;
          dequeue_mode = DEQUEUE_RANDOM;
          dequeue_low = 0;
          dequeue_high = 3;
          dequeue_percent = 100;
          cycles(random_range(50, 800));
          apply_reset(random_range(1, 6));
          cycles(random_range(0, 40));
          cfg_valid = 1'b1;
          cycles(300);
          if (round % 2 == 1) begin
            drain();
          end
        end
        require("write_first_cycle", cover_reset_write, 8);
        require("dequeue_first_cycle", cover_reset_dequeue, 8);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("edges %0d writes %0d dequeues %0d resets %0d", now, writes, dequeues, resets);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
      $finish;
    end else begin
      $display("BENCH FAIL %s", test_name);
      $fatal(1, "bench failed");
    end
  end

endmodule
