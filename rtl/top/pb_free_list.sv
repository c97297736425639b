// Free cell addresses of one partition, a FIFO of 256 entries packed eight to a
// row of a 64x64 register file. A three-entry prefetch queue in front of the
// register file is refilled one entry a cycle, so a pop is served every cycle
// while count is above 0. After reset the rows are written with 0 to 255, one
// row a cycle, and ready rises once the last row is written.
module pb_free_list
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [ADDR_BITS-1:0] push_addr,

  input  logic                 pop,
  output logic [ADDR_BITS-1:0] pop_addr,

  output logic [8:0]           count,
  output logic                 ready
);

  localparam int ENTRIES = 256;
  localparam int PREFETCH = 3;

  logic [7:0] write_index;
  logic [7:0] fetch_index;
  logic [8:0] stored;
  logic [8:0] total;
  logic [1:0] queued;
  logic       fetch_valid;
  logic [2:0] fetch_byte;
  logic [ADDR_BITS-1:0] queue_data [PREFETCH];

  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wmask;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [63:0] refill_row;

  logic [ADDR_BITS-1:0] fetched;
  logic [1:0]           occupied;
  logic                 fetch;

  // next state for no pop (index 0) and for a pop (index 1)
  logic [1:0]           kept [2];
  logic [1:0]           queued_next [2];
  logic [8:0]           total_next [2];
  logic [8:0]           count_next [2];
  logic [ADDR_BITS-1:0] data_next [2][PREFETCH];

  // entry storage
  pb_regfile_64x64 u_entries (
    .clk   (clk),
    .ren   (stored != 9'd0),
    .raddr ({1'b0, fetch_index[7:3]}),
    .rdata (mem_rdata),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wmask (mem_wmask),
    .wdata (mem_wdata)
  );

  // refill row of eight consecutive addresses
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      refill_row[8*slot +: 8] = {write_index[7:3], 3'(slot)};
    end
  end

  // write port: refill rows, then single pushed entries by byte mask
  always_comb begin
    if (!ready) begin
      mem_wen = rst_n;
      mem_waddr = {1'b0, write_index[7:3]};
      mem_wmask = '1;
      mem_wdata = refill_row;
    end else begin
      mem_wen = push;
      mem_waddr = {1'b0, write_index[7:3]};
      mem_wmask = 64'hFF << (8 * write_index[2:0]);
      mem_wdata = {8{push_addr}};
    end
  end

  // A fetch takes only the entry at fetch_index out of the row it reads, and that
  // entry was written at an earlier edge, so a push into the same row at the same
  // edge (whose read returns the old row) needs no bypass.
  assign fetched = mem_rdata[8*fetch_byte +: 8];
  assign occupied = queued + 2'(fetch_valid);

  // The queue has room for the fetch in flight even when no pop comes, so the
  // fetch does not wait for pop, which arrives late from the steering choice.
  assign fetch = stored != 9'd0 && occupied < 2'(PREFETCH);

  // Both outcomes of a pop are prepared from registers, reset included, and pop
  // only selects between them.
  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      kept[taken] = queued - 2'(taken);
      queued_next[taken] = kept[taken] + 2'(fetch_valid);
      total_next[taken] = total + 9'(push) - 9'(taken);

      // Entries behind the queue count only while the queue and the fetch in
      // flight hold two or more, because only then can every later cycle serve a pop.
      if (3'(queued_next[taken]) + 3'(fetch) >= 3'd2) begin
        count_next[taken] = total_next[taken];
      end else begin
        count_next[taken] = 9'(queued_next[taken]);
      end

      if (!rst_n) begin
        queued_next[taken] = 2'd0;
        total_next[taken] = 9'd0;
        count_next[taken] = 9'd0;
      end else if (!ready) begin
        queued_next[taken] = 2'd0;
        total_next[taken] = total + 9'd8;
        count_next[taken] = 9'd0;
      end

      for (int slot = 0; slot < PREFETCH; slot++) begin
        if (slot == int'(kept[taken])) begin
          data_next[taken][slot] = fetched;
        end else if (taken == 1 && slot < PREFETCH - 1) begin
          data_next[taken][slot] = queue_data[slot+1];
        end else begin
          data_next[taken][slot] = queue_data[slot];
        end
      end
    end
  end

  // prefetch queue and counts
  localparam int STATE_BITS = PREFETCH * ADDR_BITS + 2 + 9 + 9;

  logic [1:0][STATE_BITS-1:0] state_next;
  logic [STATE_BITS-1:0]      state_chosen;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      state_next[taken] = {data_next[taken][2], data_next[taken][1], data_next[taken][0],
                           queued_next[taken], total_next[taken], count_next[taken]};
    end
  end

  pb_late_select #(
    .WIDTH   (STATE_BITS),
    .CHOICES (2)
  ) u_pop_select (
    .select (pop),
    .choice (state_next),
    .chosen (state_chosen)
  );

  always_ff @(posedge clk) begin
    {queue_data[2], queue_data[1], queue_data[0], queued, total, count} <= state_chosen;
  end

  // refill and fetch pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      write_index <= 8'd0;
      fetch_index <= 8'd0;
      stored <= 9'd0;
      fetch_valid <= 1'b0;
      fetch_byte <= 3'd0;
    end else if (!ready) begin
      write_index <= write_index + 8'd8;
      stored <= stored + 9'd8;
      if (write_index[7:3] == 5'd31) begin
        ready <= 1'b1;
      end
    end else begin
      write_index <= write_index + 8'(push);
      fetch_index <= fetch_index + 8'(fetch);
      stored <= stored + 9'(push) - 9'(fetch);
      fetch_valid <= fetch;
      fetch_byte <= fetch_index[2:0];
    end
  end

  assign pop_addr = queue_data[0];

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

  // list invariants
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || count != 9'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || ready);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || ready);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || total < 9'(ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count == 9'd0 || queued != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) occupied <= 2'(PREFETCH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) total == stored + 9'(occupied));
`endif

endmodule
