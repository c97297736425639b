// Partition and free cell for each write. At edge 2 the two partitions with the
// most free cells, net of the writes still in flight, become the candidates; at
// edge 4 the first is taken unless the dequeue deciding at that edge reads it or
// its list is empty, and only the chosen list pops. wr_allow admits a write only
// while two partitions each hold a cell for every write that can still arrive.
module pb_write_steer
  import pb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           ing_valid,
  input  logic [QUEUE_BITS-1:0]          ing_queue,
  input  logic                           ing_start,
  input  logic                           ing_end,
  input  logic [BYTES_BITS-1:0]          ing_bytes,

  input  logic [PARTS-1:0][8:0]          free_count,
  input  logic [PARTS-1:0][ADDR_BITS-1:0] pop_addr,
  output logic [PARTS-1:0]               pop,
  input  logic                           list_ready,
  input  logic                           cfg_valid,

  input  logic                           read_valid,
  input  logic [PART_BITS-1:0]           read_part,

  output logic                           wr_allow,
  output logic [PARTS-1:0]               part_wr_valid,
  output logic [ADDR_BITS-1:0]           part_wr_addr,

  output logic                           enq_valid,
  output logic [QUEUE_BITS-1:0]          enq_queue,
  output logic [PTR_BITS-1:0]            enq_ptr,
  output logic                           enq_start,
  output logic                           enq_end,
  output logic [BYTES_BITS-1:0]          enq_bytes
);

  logic                  broadcast_valid;
  logic [QUEUE_BITS-1:0] broadcast_queue;
  logic                  broadcast_start;
  logic                  broadcast_end;
  logic [BYTES_BITS-1:0] broadcast_bytes;
  logic [PART_BITS-1:0]  broadcast_first;
  logic [PART_BITS-1:0]  broadcast_second;

  logic                  transit_valid;
  logic [QUEUE_BITS-1:0] transit_queue;
  logic                  transit_start;
  logic                  transit_end;
  logic [BYTES_BITS-1:0] transit_bytes;
  logic [PART_BITS-1:0]  transit_first;
  logic [PART_BITS-1:0]  transit_second;

  logic                  allow_registered;

  logic [1:0]            in_flight [PARTS];
  logic signed [9:0]     net_free [PARTS];
  logic [PARTS-1:0]      ahead [PARTS];
  logic [1:0]            wins [PARTS];
  logic [PART_BITS-1:0]  rank_first;
  logic [PART_BITS-1:0]  rank_second;

  logic                  first_empty;
  logic [PARTS-1:0]      second_for_read;
  logic [PARTS-1:0]      pop_for_read [PARTS];
  logic [PARTS-1:0][PARTS:0] read_outcome;
  logic [1:0][PTR_BITS-1:0] candidate;
  logic [PTR_BITS-1:0]   chosen_ptr;
  logic [PART_BITS-1:0]  read_select;
  logic                  use_second;
  logic [PART_BITS-1:0]  chosen_part;
  logic [ADDR_BITS-1:0]  first_addr;
  logic [ADDR_BITS-1:0]  second_addr;

  logic [2:0]            pending_writes;
  logic [PARTS-1:0]      roomy;
  logic                  two_roomy;

  // net free cells, counting both candidates of every write not yet placed
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      in_flight[part] = 2'(broadcast_valid && (broadcast_first == PART_BITS'(part) || broadcast_second == PART_BITS'(part)))
                      + 2'(transit_valid && (transit_first == PART_BITS'(part) || transit_second == PART_BITS'(part)));
      net_free[part] = $signed({1'b0, free_count[part]}) - $signed({8'd0, in_flight[part]});
    end
  end

  // candidate ranking, ties to the lower partition
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int other = 0; other < PARTS; other++) begin
        if (other == part) begin
          ahead[part][other] = 1'b0;
        end else if (part < other) begin
          ahead[part][other] = net_free[part] >= net_free[other];
        end else begin
          ahead[part][other] = net_free[part] > net_free[other];
        end
      end
    end
    for (int part = 0; part < PARTS; part++) begin
      wins[part] = 2'(ahead[part][0]) + 2'(ahead[part][1]) + 2'(ahead[part][2]) + 2'(ahead[part][3]);
    end
    rank_first = '0;
    rank_second = '0;
    for (int part = 0; part < PARTS; part++) begin
      if (wins[part] == 2'd3) begin
        rank_first = PART_BITS'(part);
      end
      if (wins[part] == 2'd2) begin
        rank_second = PART_BITS'(part);
      end
    end
  end

  // broadcast register (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_queue <= '0;
      broadcast_start <= 1'b0;
      broadcast_end <= 1'b0;
      broadcast_bytes <= '0;
      broadcast_first <= '0;
      broadcast_second <= '0;
    end else begin
      broadcast_valid <= ing_valid;
      broadcast_queue <= ing_queue;
      broadcast_start <= ing_start;
      broadcast_end <= ing_end;
      broadcast_bytes <= ing_bytes;
      broadcast_first <= rank_first;
      broadcast_second <= rank_second;
    end
  end

  // transit register (edge 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_valid <= 1'b0;
      transit_queue <= '0;
      transit_start <= 1'b0;
      transit_end <= 1'b0;
      transit_bytes <= '0;
      transit_first <= '0;
      transit_second <= '0;
    end else begin
      transit_valid <= broadcast_valid;
      transit_queue <= broadcast_queue;
      transit_start <= broadcast_start;
      transit_end <= broadcast_end;
      transit_bytes <= broadcast_bytes;
      transit_first <= broadcast_first;
      transit_second <= broadcast_second;
    end
  end

  // Final choice. read_part arrives late from the link memory, so the choice is
  // prepared for each partition the dequeue may read and read_part only selects.
  assign first_empty = free_count[transit_first] == 9'd0;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      second_for_read[part] = first_empty || (read_valid && transit_first == PART_BITS'(part));
    end
  end

  assign first_addr = pop_addr[transit_first];
  assign second_addr = pop_addr[transit_second];

  // pops for each partition the dequeue may read
  always_comb begin
    for (int read = 0; read < PARTS; read++) begin
      for (int part = 0; part < PARTS; part++) begin
        if (second_for_read[read]) begin
          pop_for_read[read][part] = transit_valid && transit_second == PART_BITS'(part);
        end else begin
          pop_for_read[read][part] = transit_valid && transit_first == PART_BITS'(part);
        end
      end
    end
  end

  always_comb begin
    for (int read = 0; read < PARTS; read++) begin
      read_outcome[read] = {second_for_read[read], pop_for_read[read]};
    end
  end

  // read_part means something only with read_valid. Without one the choices are all the same, and the
  // select is held at 0 so that an idle loop's unknown link data does not reach the free lists.
  assign read_select = read_part & {PART_BITS{read_valid}};

  pb_late_select #(
    .WIDTH   (PARTS + 1),
    .CHOICES (PARTS)
  ) u_read_select (
    .select (read_select),
    .choice (read_outcome),
    .chosen ({use_second, pop})
  );

  assign candidate[0] = {transit_first, first_addr};
  assign candidate[1] = {transit_second, second_addr};

  pb_late_select #(
    .WIDTH   (PTR_BITS),
    .CHOICES (2)
  ) u_candidate_select (
    .select (use_second),
    .choice (candidate),
    .chosen (chosen_ptr)
  );

  assign chosen_part = chosen_ptr[PTR_BITS-1 -: PART_BITS];

  // access register (edge 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_wr_valid <= '0;
    end else begin
      part_wr_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    enq_ptr <= chosen_ptr;
  end

  assign part_wr_addr = enq_ptr[ADDR_BITS-1:0];

  // The tail table is read at the access edge, so the queue and the fields go to
  // the queue manager from the transit register, one cycle ahead of enq_ptr.
  assign enq_valid = transit_valid;
  assign enq_queue = transit_queue;
  assign enq_start = transit_start;
  assign enq_end = transit_end;
  assign enq_bytes = transit_bytes;

  // Write admission. A write admitted now is ranked two edges later and placed
  // two edges after that. Every write in the ingress, broadcast and transit
  // stages, and the one the registered ready can still accept, may take a cell
  // of either candidate before then, so both candidates need one more than that.
  assign pending_writes = 3'(ing_valid) + 3'(broadcast_valid) + 3'(transit_valid) + 3'(allow_registered);

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      roomy[part] = free_count[part] > 9'(pending_writes);
    end
  end

  assign two_roomy = (roomy[0] && roomy[1]) || (roomy[0] && roomy[2]) || (roomy[0] && roomy[3])
                  || (roomy[1] && roomy[2]) || (roomy[1] && roomy[3]) || (roomy[2] && roomy[3]);
  assign wr_allow = list_ready && cfg_valid && two_roomy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow_registered <= 1'b0;
    end else begin
      allow_registered <= wr_allow;
    end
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

  // steering invariants
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !broadcast_valid || broadcast_first != broadcast_second);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !transit_valid || free_count[chosen_part] != 9'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !transit_valid || !read_valid || chosen_part != read_part);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !ing_valid || list_ready);
`endif

endmodule
