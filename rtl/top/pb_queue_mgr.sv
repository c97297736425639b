// Queue manager: 64 queues of cells kept as linked lists, with the next-cell
// entries in a link memory banked by partition. A dequeue reads the head table
// at edge 3 and resolves its head at edge 4, taking the newest of first[q], the
// link memory output, the last head written and the head table; a write commits
// at edge 5 into first[q] when the queue is empty, else into link[tail[q]].
module pb_queue_mgr
  import pb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           dq_accept_valid,
  input  logic [QUEUE_BITS-1:0]          dq_accept_queue,

  input  logic                           enq_valid,
  input  logic [QUEUE_BITS-1:0]          enq_queue,
  input  logic [PTR_BITS-1:0]            enq_ptr,
  input  logic                           enq_start,
  input  logic                           enq_end,
  input  logic [BYTES_BITS-1:0]          enq_bytes,

  input  logic [PARTS-1:0][BANKS-1:0]    fail_mask,

  output logic                           read_valid,
  output logic [PART_BITS-1:0]           read_part,

  output logic [PARTS-1:0]               part_rd_valid,
  output logic [ADDR_BITS-1:0]           part_rd_addr,
  output logic [PARTS-1:0][BANKS-1:0]    part_rd_fail_mask,

  output logic                           tag_valid,
  output logic                           tag_empty,
  output logic [PART_BITS-1:0]           tag_part,
  output logic [QUEUE_BITS-1:0]          tag_queue,
  output logic                           tag_start,
  output logic                           tag_end,
  output logic [BYTES_BITS-1:0]          tag_bytes,

  output logic [PARTS-1:0]               free_push,
  output logic [ADDR_BITS-1:0]           free_push_addr
);

  // cell reference {pointer, start, end, bytes}, as stored in every table
  localparam int REF_BITS = PTR_BITS + 2 + BYTES_BITS;
  localparam int PTR_LSB = REF_BITS - PTR_BITS;
  localparam int START_BIT = BYTES_BITS + 1;
  localparam int END_BIT = BYTES_BITS;
  localparam int COUNT_BITS = 11;
  localparam int ENTRIES = 2 * PARTS;

  // queue state
  logic [QUEUES-1:0][COUNT_BITS-1:0] count;
  logic [QUEUES-1:0]                 first_valid;
  logic [QUEUES-1:0][REF_BITS-1:0]   first_cell;
  logic [QUEUES-1:0]                 above_zero;
  logic [QUEUES-1:0]                 above_one;
  logic [QUEUES-1:0]                 above_two;

  // dequeue pipeline registers
  logic                  transport_valid;
  logic [QUEUE_BITS-1:0] transport_queue;
  logic                  lookup_valid;
  logic [QUEUE_BITS-1:0] lookup_queue;
  logic [COUNT_BITS-1:0] lookup_base;
  logic                  lookup_add;
  logic                  lookup_remove;
  logic                  lookup_above_zero;
  logic                  lookup_above_one;
  logic                  lookup_above_two;
  logic [REF_BITS-1:0]   lookup_first;
  logic                  select_first;
  logic                  select_chain;
  logic                  select_last;
  logic                  select_table;
  logic [ENTRIES-1:0]    entry_select;
  logic                  head_write_valid;
  logic [REF_BITS-1:0]   last_head;

  // enqueue commit registers
  logic                  commit_valid;
  logic [QUEUE_BITS-1:0] commit_queue;
  logic                  commit_start;
  logic                  commit_end;
  logic [BYTES_BITS-1:0] commit_bytes;
  logic [COUNT_BITS-1:0] commit_base;
  logic                  commit_add;
  logic                  commit_remove;
  logic                  commit_zero;
  logic                  commit_one;
  logic                  tail_forward;
  logic [PTR_BITS-1:0]   tail_forward_ptr;

  // memories
  logic [63:0]           head_rdata;
  logic [63:0]           tail_rdata;
  logic [63:0]           link_rdata [PARTS];
  logic [PARTS-1:0]      link_wen;
  logic [6:0]            link_waddr;
  logic [63:0]           link_wmask;
  logic [63:0]           link_wdata;

  // decision
  logic [REF_BITS-1:0]   link_entry [ENTRIES];
  logic [REF_BITS-1:0]   next_cell;
  logic [REF_BITS-1:0]   head_cell;
  logic [COUNT_BITS-1:0] lookup_count;
  logic [COUNT_BITS-1:0] decrement_value;
  logic                  lookup_nonempty;
  logic                  lookup_more;
  logic                  take;

  // commit
  logic [COUNT_BITS-1:0] commit_count;
  logic [COUNT_BITS-1:0] increment_value;
  logic                  commit_to_first;
  logic [PTR_BITS-1:0]   tail_ptr;
  logic [REF_BITS-1:0]   enq_cell;

  // samples for the next commit and the next decision
  logic [COUNT_BITS-1:0] enqueue_count;
  logic                  enqueue_add;
  logic                  enqueue_remove;
  logic                  enqueue_above_zero;
  logic                  enqueue_above_one;
  logic                  enqueue_above_two;
  logic                  zero_next;
  logic                  one_next;
  logic [COUNT_BITS-1:0] transport_count;
  logic                  transport_add;
  logic                  transport_remove;
  logic                  same_lookup;
  logic                  first_next;
  logic                  chain_next;
  logic                  last_next;

  // link memory entries, two to a row
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      link_entry[2*part] = link_rdata[part][REF_BITS-1:0];
      link_entry[2*part+1] = link_rdata[part][32 +: REF_BITS];
    end
  end

  // Head resolution, the back-to-back dequeue loop. Every select is a register
  // set one edge earlier, so only link data passes this AND-OR on its way back
  // to the link memory address.
  always_comb begin
    next_cell = '0;
    head_cell = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      next_cell |= link_entry[entry] & {REF_BITS{entry_select[entry]}};
      head_cell |= link_entry[entry] & {REF_BITS{entry_select[entry] && select_chain}};
    end
    head_cell |= lookup_first & {REF_BITS{select_first}};
    head_cell |= last_head & {REF_BITS{select_last}};
    head_cell |= head_rdata[REF_BITS-1:0] & {REF_BITS{select_table}};
  end

  // Per-queue comparisons, made on each queue's own count ahead of the 64-way
  // selects so that those selects carry single bits.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      above_zero[queue] = count[queue] != '0;
      above_one[queue] = count[queue] > COUNT_BITS'(1);
      above_two[queue] = count[queue] > COUNT_BITS'(2);
    end
  end

  // Decision inputs. The queue's count and flags were taken one edge earlier
  // together with that edge's commit and dequeue of the same queue, which keeps
  // the 64-way selects out of this cycle.
  always_comb begin
    if (lookup_add && !lookup_remove) begin
      lookup_count = lookup_base + COUNT_BITS'(1);
      decrement_value = lookup_base;
      lookup_nonempty = 1'b1;
      lookup_more = lookup_above_zero;
    end else if (lookup_remove && !lookup_add) begin
      lookup_count = lookup_base - COUNT_BITS'(1);
      decrement_value = lookup_base - COUNT_BITS'(2);
      lookup_nonempty = lookup_above_one;
      lookup_more = lookup_above_two;
    end else begin
      lookup_count = lookup_base;
      decrement_value = lookup_base - COUNT_BITS'(1);
      lookup_nonempty = lookup_above_zero;
      lookup_more = lookup_above_one;
    end
  end

  assign take = lookup_valid && lookup_nonempty;
  assign read_valid = take;
  assign read_part = head_cell[REF_BITS-1 -: PART_BITS];

  // Commit inputs, taken the same way at the write's access edge. The dequeue
  // deciding at the commit edge is applied first.
  always_comb begin
    if (commit_add && !commit_remove) begin
      commit_count = commit_base + COUNT_BITS'(1);
      increment_value = commit_base + COUNT_BITS'(2);
    end else if (commit_remove && !commit_add) begin
      commit_count = commit_base - COUNT_BITS'(1);
      increment_value = commit_base;
    end else begin
      commit_count = commit_base;
      increment_value = commit_base + COUNT_BITS'(1);
    end
  end

  assign commit_to_first = commit_zero || (commit_one && take && lookup_queue == commit_queue);
  assign tail_ptr = tail_forward ? tail_forward_ptr : tail_rdata[PTR_BITS-1:0];
  assign enq_cell = {enq_ptr, commit_start, commit_end, commit_bytes};

  // count of the next commit's queue, as this edge leaves it
  assign enqueue_count = count[enq_queue];
  assign enqueue_add = commit_valid && commit_queue == enq_queue;
  assign enqueue_remove = take && lookup_queue == enq_queue;
  assign enqueue_above_zero = above_zero[enq_queue];
  assign enqueue_above_one = above_one[enq_queue];
  assign enqueue_above_two = above_two[enq_queue];

  always_comb begin
    if (enqueue_add && !enqueue_remove) begin
      zero_next = 1'b0;
      one_next = !enqueue_above_zero;
    end else if (enqueue_remove && !enqueue_add) begin
      zero_next = enqueue_above_zero && !enqueue_above_one;
      one_next = enqueue_above_one && !enqueue_above_two;
    end else begin
      zero_next = !enqueue_above_zero;
      one_next = enqueue_above_zero && !enqueue_above_one;
    end
  end

  // transport register (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      transport_queue <= '0;
    end else begin
      transport_valid <= dq_accept_valid;
      transport_queue <= dq_accept_queue;
    end
  end

  // Selects for the next decision. They describe the state after this edge:
  // first[q] as this edge's commit and dequeue leave it, the link output when
  // this edge's dequeue is of the same queue and leaves a cell, the head written
  // at this edge, and otherwise the head table read at this edge.
  assign same_lookup = lookup_valid && lookup_queue == transport_queue;
  assign first_next = (commit_valid && commit_to_first && commit_queue == transport_queue)
                   || (first_valid[transport_queue] && !(same_lookup && select_first));
  assign chain_next = same_lookup && lookup_more;
  assign last_next = head_write_valid && tag_queue == transport_queue;

  // count of the next decision's queue, as this edge leaves it
  assign transport_count = count[transport_queue];
  assign transport_add = commit_valid && commit_queue == transport_queue;
  assign transport_remove = take && lookup_queue == transport_queue;

  // lookup register (edge 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_queue <= '0;
      lookup_above_zero <= 1'b0;
      lookup_above_one <= 1'b0;
      lookup_above_two <= 1'b0;
      lookup_base <= '0;
      lookup_add <= 1'b0;
      lookup_remove <= 1'b0;
      select_first <= 1'b0;
      select_chain <= 1'b0;
      select_last <= 1'b0;
      select_table <= 1'b0;
    end else begin
      lookup_valid <= transport_valid;
      lookup_queue <= transport_queue;
      lookup_above_zero <= above_zero[transport_queue];
      lookup_above_one <= above_one[transport_queue];
      lookup_above_two <= above_two[transport_queue];
      lookup_base <= transport_count;
      lookup_add <= transport_add;
      lookup_remove <= transport_remove;
      select_first <= first_next;
      select_chain <= !first_next && chain_next;
      select_last <= !first_next && !chain_next && last_next;
      select_table <= !first_next && !chain_next && !last_next;
    end
  end

  // access register (edge 4), control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_empty <= 1'b0;
      tag_queue <= '0;
      head_write_valid <= 1'b0;
    end else begin
      tag_valid <= lookup_valid;
      tag_empty <= lookup_valid && !lookup_nonempty;
      tag_queue <= lookup_queue;
      head_write_valid <= lookup_valid && lookup_more;
    end
  end

  // access register (edge 4), from the resolved head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rd_valid <= '0;
      tag_part <= '0;
      tag_start <= 1'b0;
      tag_end <= 1'b0;
      tag_bytes <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        part_rd_valid[part] <= take && head_cell[REF_BITS-1 -: PART_BITS] == PART_BITS'(part);
      end
      tag_part <= take ? head_cell[REF_BITS-1 -: PART_BITS] : '0;
      tag_start <= take && head_cell[START_BIT];
      tag_end <= take && head_cell[END_BIT];
      tag_bytes <= take ? head_cell[BYTES_BITS-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    part_rd_addr <= head_cell[PTR_LSB +: ADDR_BITS];
    part_rd_fail_mask <= fail_mask;
    for (int part = 0; part < PARTS; part++) begin
      entry_select[2*part] <= head_cell[REF_BITS-1 -: PART_BITS] == PART_BITS'(part) && !head_cell[PTR_LSB];
      entry_select[2*part+1] <= head_cell[REF_BITS-1 -: PART_BITS] == PART_BITS'(part) && head_cell[PTR_LSB];
    end
  end

  // A dequeue frees its cell one edge after its access edge, when the partition
  // has taken the read. A write can take the cell two edges later at the
  // earliest, so the bank read comes first.
  assign free_push = part_rd_valid;
  assign free_push_addr = part_rd_addr;

  // first cell of the next decision's queue, as this edge's commit leaves it
  always_ff @(posedge clk) begin
    if (commit_valid && commit_to_first && commit_queue == transport_queue) begin
      lookup_first <= enq_cell;
    end else begin
      lookup_first <= first_cell[transport_queue];
    end
  end

  // last head written, forwarded to a dequeue of the same queue one edge later
  always_ff @(posedge clk) begin
    last_head <= next_cell;
  end

  // commit register (edge 4 of the write)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_queue <= '0;
      commit_start <= 1'b0;
      commit_end <= 1'b0;
      commit_bytes <= '0;
      commit_zero <= 1'b0;
      commit_one <= 1'b0;
      commit_base <= '0;
      commit_add <= 1'b0;
      commit_remove <= 1'b0;
      tail_forward <= 1'b0;
    end else begin
      commit_valid <= enq_valid;
      commit_queue <= enq_queue;
      commit_start <= enq_start;
      commit_end <= enq_end;
      commit_bytes <= enq_bytes;
      commit_zero <= zero_next;
      commit_one <= one_next;
      commit_base <= enqueue_count;
      commit_add <= enqueue_add;
      commit_remove <= enqueue_remove;
      tail_forward <= commit_valid && enq_valid && commit_queue == enq_queue;
    end
  end

  // The tail table read of this edge misses the tail written at this edge.
  always_ff @(posedge clk) begin
    tail_forward_ptr <= enq_ptr;
  end

  // counts, one shared increment and decrement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (commit_valid && commit_queue == QUEUE_BITS'(queue) && !(take && lookup_queue == QUEUE_BITS'(queue))) begin
          count[queue] <= increment_value;
        end else if (take && lookup_queue == QUEUE_BITS'(queue) && !(commit_valid && commit_queue == QUEUE_BITS'(queue))) begin
          count[queue] <= decrement_value;
        end
      end
    end
  end

  // first cell of each queue; a commit to an empty queue wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (commit_valid && commit_to_first && commit_queue == QUEUE_BITS'(queue)) begin
          first_valid[queue] <= 1'b1;
        end else if (take && select_first && lookup_queue == QUEUE_BITS'(queue)) begin
          first_valid[queue] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (commit_valid && commit_to_first && commit_queue == QUEUE_BITS'(queue)) begin
        first_cell[queue] <= enq_cell;
      end
    end
  end

  // head table, written only by dequeues
  pb_regfile_64x64 u_head (
    .clk   (clk),
    .ren   (transport_valid),
    .raddr (transport_queue),
    .rdata (head_rdata),
    .wen   (head_write_valid),
    .waddr (tag_queue),
    .wmask ({{(64-REF_BITS){1'b0}}, {REF_BITS{1'b1}}}),
    .wdata ({{(64-REF_BITS){1'b0}}, next_cell})
  );

  // tail table, read at the write's access edge
  pb_regfile_64x64 u_tail (
    .clk   (clk),
    .ren   (enq_valid),
    .raddr (enq_queue),
    .rdata (tail_rdata),
    .wen   (commit_valid),
    .waddr (commit_queue),
    .wmask ({{(64-PTR_BITS){1'b0}}, {PTR_BITS{1'b1}}}),
    .wdata ({{(64-PTR_BITS){1'b0}}, enq_ptr})
  );

  // link memory write, one half of a row by mask
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      link_wen[part] = commit_valid && !commit_to_first && tail_ptr[PTR_BITS-1 -: PART_BITS] == PART_BITS'(part);
    end
  end

  assign link_waddr = tail_ptr[ADDR_BITS-1:1];
  assign link_wmask = tail_ptr[0] ? {{(32-REF_BITS){1'b0}}, {REF_BITS{1'b1}}, 32'd0} : {32'd0, {(32-REF_BITS){1'b0}}, {REF_BITS{1'b1}}};
  assign link_wdata = {{(32-REF_BITS){1'b0}}, enq_cell, {(32-REF_BITS){1'b0}}, enq_cell};

  // All four banks are read for every dequeue that takes a cell, so the read
  // enable and address do not wait for the head's partition.
  for (genvar part = 0; part < PARTS; part++) begin : g_link
    pb_regfile_128x64 u_link (
      .clk   (clk),
      .ren   (take),
      .raddr (head_cell[PTR_LSB+1 +: ADDR_BITS-1]),
      .rdata (link_rdata[part]),
      .wen   (link_wen[part]),
      .waddr (link_waddr),
      .wmask (link_wmask),
      .wdata (link_wdata)
    );
  end

`ifndef SYNTHESIS
  // The checks below start at the first reset, not in the power-up state.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // queue invariants
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lookup_count == count[lookup_queue]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) commit_count == count[commit_queue]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lookup_valid || !select_first || lookup_first == first_cell[lookup_queue]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lookup_valid || lookup_nonempty == (lookup_count != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lookup_valid || lookup_more == (lookup_count > COUNT_BITS'(1)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lookup_valid || select_first == first_valid[lookup_queue]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lookup_valid || !first_valid[lookup_queue] || lookup_nonempty);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lookup_valid || 3'(select_first) + 3'(select_chain) + 3'(select_last) + 3'(select_table) == 3'd1);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !commit_valid || commit_count < COUNT_BITS'(PARTS * ROWS));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !commit_valid || commit_zero == (commit_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !commit_valid || commit_one == (commit_count == COUNT_BITS'(1)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !commit_valid || !take || enq_ptr != head_cell[PTR_LSB +: PTR_BITS]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) link_wen == '0 || !take || tail_ptr != head_cell[PTR_LSB +: PTR_BITS]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) link_wen == '0 || tail_ptr != enq_ptr);
`endif

endmodule
