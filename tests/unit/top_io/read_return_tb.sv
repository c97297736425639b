// Unit test of pb_read_return with stand-ins for the queue manager and the partitions
`timescale 1ps / 100fs

module read_return_tb;
  import pb_pkg::*;

  localparam real CLK_HALF = 416.5;
  localparam int  LATENCY = 12;
  localparam int  ENTRIES = LATENCY + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic c_rst_n;
  logic c_rst_n_next;

  logic                  dq_valid = 1'b0;
  logic                  dq_ready;
  logic [QUEUE_BITS-1:0] dq_queue = '0;
  logic                  dq_accept_valid;
  logic [QUEUE_BITS-1:0] dq_accept_queue;
  logic                  core_ready = 1'b1;
  logic                  degraded;

  logic                  tag_valid;
  logic                  tag_empty;
  logic [PART_BITS-1:0]  tag_part;
  logic [QUEUE_BITS-1:0] tag_queue;
  logic                  tag_start;
  logic                  tag_end;
  logic [BYTES_BITS-1:0] tag_bytes;

  logic [PARTS-1:0]                rsp_valid;
  logic [PARTS-1:0][CELL_BITS-1:0] rsp_data;
  logic [PARTS-1:0]                rsp_error;
  logic [PARTS-1:0]                rsp_unchecked;

  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [CELL_BITS-1:0]  rd_data;
  logic [QUEUE_BITS-1:0] rd_queue;
  logic                  rd_start;
  logic                  rd_end;
  logic [BYTES_BITS-1:0] rd_bytes;
  logic                  rd_empty;
  logic                  rd_error;
  logic                  rd_unchecked;
  logic [PARTS-1:0]      error_event;

  pb_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst_n_sync(c_rst_n), .rst_n_next(c_rst_n_next));

  pb_read_return dut (
    .clk             (clk),
    .rst_n           (c_rst_n),
    .rst_n_next      (c_rst_n_next),
    .scan_en         (1'b0),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_queue        (dq_queue),
    .dq_accept_valid (dq_accept_valid),
    .dq_accept_queue (dq_accept_queue),
    .core_ready      (core_ready),
    .degraded        (degraded),
    .tag_valid       (tag_valid),
    .tag_empty       (tag_empty),
    .tag_part        (tag_part),
    .tag_queue       (tag_queue),
    .tag_start       (tag_start),
    .tag_end         (tag_end),
    .tag_bytes       (tag_bytes),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .rsp_unchecked   (rsp_unchecked),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_queue        (rd_queue),
    .rd_start        (rd_start),
    .rd_end          (rd_end),
    .rd_bytes        (rd_bytes),
    .rd_empty        (rd_empty),
    .rd_error        (rd_error),
    .rd_unchecked    (rd_unchecked),
    .error_event     (error_event)
  );

  always #(CLK_HALF) clk = ~clk;

  // RTL assertions hold only once the synchronized reset has acted
  initial begin
    $assertoff;
    wait (c_rst_n === 1'b0);
    @(posedge clk);
    $asserton;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0.1f ns: %s", $realtime / 1000.0, what);
    end
  endtask

  // stand-in queue manager: transport, lookup and access registers
  int unsigned empty_percent = 20;
  logic                  transport_valid;
  logic [QUEUE_BITS-1:0] transport_queue;
  logic                  lookup_valid;
  logic [QUEUE_BITS-1:0] lookup_queue;

  typedef struct {
    logic [QUEUE_BITS-1:0] queue;
    logic                  empty;
    logic [CELL_BITS-1:0]  data;
    logic                  start;
    logic                  last;
    logic [BYTES_BITS-1:0] bytes;
    logic                  error;
    logic                  unchecked;
    logic [PART_BITS-1:0]  part;
  } response_t;

  response_t expected [$];
  longint    accepted_at [$];
  response_t request_pipe [PART_LATENCY+2];
  logic      request_valid [PART_LATENCY+2];

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] value;
    for (int w = 0; w < CELL_BITS / 32; w++) begin
      value[32*w +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (!c_rst_n) begin
      transport_valid <= 1'b0;
      lookup_valid <= 1'b0;
      request_valid[0] <= 1'b0;
      tag_valid <= 1'b0;
      tag_empty <= 1'b0;
      tag_part <= '0;
      tag_queue <= '0;
      tag_start <= 1'b0;
      tag_end <= 1'b0;
      tag_bytes <= '0;
    end else begin
      transport_valid <= dq_accept_valid;
      transport_queue <= dq_accept_queue;
      lookup_valid <= transport_valid;
      lookup_queue <= transport_queue;
      tag_valid <= lookup_valid;
      tag_queue <= lookup_queue;
      if (lookup_valid) begin
        response_t r;
        r.queue = lookup_queue;
        r.empty = $urandom_range(99) < empty_percent;
        r.part = r.empty ? '0 : PART_BITS'($urandom());
        r.data = r.empty ? '0 : random_cell();
        r.start = r.empty ? 1'b0 : 1'($urandom());
        r.last = r.empty ? 1'b0 : 1'($urandom());
        r.bytes = r.empty ? '0 : BYTES_BITS'($urandom_range(64, 1));
        r.error = r.empty ? 1'b0 : ($urandom_range(99) < 15);
        r.unchecked = r.empty ? 1'b0 : ($urandom_range(99) < 15);
        expected.push_back(r);
        tag_empty <= r.empty;

        // the contract leaves the fields of an empty tag free
        tag_part <= r.empty ? PART_BITS'($urandom()) : r.part;
        tag_start <= r.empty ? 1'($urandom()) : r.start;
        tag_end <= r.empty ? 1'($urandom()) : r.last;
        tag_bytes <= r.empty ? BYTES_BITS'($urandom()) : r.bytes;
        request_pipe[0] <= r;
        request_valid[0] <= !r.empty;
      end else begin
        tag_empty <= 1'b0;
        tag_part <= '0;
        tag_start <= 1'b0;
        tag_end <= 1'b0;
        tag_bytes <= '0;
        request_valid[0] <= 1'b0;
      end
    end
  end

  // stand-in partitions: input register one edge after the tag, response
  // PART_LATENCY edges after that, zero when idle
  always @(posedge clk) begin
    for (int s = 1; s <= PART_LATENCY + 1; s++) begin
      request_pipe[s] <= request_pipe[s-1];
      request_valid[s] <= c_rst_n && request_valid[s-1];
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic hit;
      hit = request_valid[PART_LATENCY+1] && request_pipe[PART_LATENCY+1].part == PART_BITS'(p);
      rsp_valid[p] = hit;
      rsp_data[p] = hit ? request_pipe[PART_LATENCY+1].data : '0;
      rsp_error[p] = hit && request_pipe[PART_LATENCY+1].error;
      rsp_unchecked[p] = hit && request_pipe[PART_LATENCY+1].unchecked;
    end
  end

  // monitors, sampling between edges; a transfer happens at the next rising edge
  logic   reset_seen = 1'b0;
  longint cycle = 0;
  longint outstanding = 0;
  longint most_outstanding = 0;
  longint accepts = 0;
  longint handovers = 0;
  longint last_accept = -10;
  int     worst_latency = 0;
  int     best_latency = 1000;
  logic   check_exact_latency = 1'b0;
  logic   back_to_back = 1'b0;
  int     expected_events [PARTS];
  int     seen_events [PARTS];

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      expected_events[p] = 0;
      seen_events[p] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // every error response taken outside reset gives one event pulse
  logic events_armed = 1'b0;

  always @(negedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      seen_events[p] += int'(events_armed && error_event[p]);
      expected_events[p] += int'(c_rst_n && rsp_valid[p] && rsp_error[p]);
    end
    if (c_rst_n === 1'b0) begin
      events_armed = 1'b1;
    end
  end

  logic degraded_before = 1'b0;

  task automatic monitor_step();
    if (c_rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (!reset_seen) begin
      return;
    end
    if (!c_rst_n) begin
      if (rd_valid || dq_ready) begin
        fail("rd_valid or dq_ready high during reset");
      end
      expected.delete();
      accepted_at.delete();
      outstanding = 0;
      return;
    end
    if (dq_valid && dq_ready) begin
      if (degraded_before && last_accept == cycle) begin
        fail("two dequeues in consecutive cycles while degraded");
      end
      if (last_accept == cycle) begin
        back_to_back = 1'b1;
      end
      last_accept = cycle + 1;
      accepted_at.push_back(cycle + 1);
      accepts++;
      outstanding++;
    end
    if (rd_valid && rd_ready) begin
      response_t r;
      int latency;
      if (expected.size() == 0) begin
        fail("response with no dequeue outstanding");
      end else begin
        r = expected.pop_front();
        latency = int'(cycle + 1 - accepted_at.pop_front());
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency < best_latency) begin
          best_latency = latency;
        end
        if (check_exact_latency && latency != LATENCY) begin
          fail($sformatf("latency %0d with rd_ready high", latency));
        end
        if (rd_queue !== r.queue || rd_empty !== r.empty || rd_data !== r.data || rd_start !== r.start
            || rd_end !== r.last || rd_bytes !== r.bytes || rd_error !== r.error || rd_unchecked !== r.unchecked) begin
          fail($sformatf("response mismatch: queue %0d/%0d empty %b/%b start %b/%b end %b/%b bytes %0d/%0d error %b/%b unchecked %b/%b data %s",
                         rd_queue, r.queue, rd_empty, r.empty, rd_start, r.start, rd_end, r.last, rd_bytes, r.bytes,
                         rd_error, r.error, rd_unchecked, r.unchecked, (rd_data === r.data) ? "equal" : "differs"));
        end
      end
      handovers++;
      outstanding--;
    end
    degraded_before = degraded;
    if (outstanding > most_outstanding) begin
      most_outstanding = outstanding;
    end
    if (outstanding > ENTRIES) begin
      fail($sformatf("%0d dequeues outstanding, above %0d", outstanding, ENTRIES));
    end
  endtask

  // stimulus, driven on the falling edge
  int unsigned valid_percent = 100;
  int unsigned ready_percent = 100;
  logic        degraded_next = 1'b0;

  always @(negedge clk) begin
    degraded = degraded_next;
    dq_valid = $urandom_range(99) < valid_percent;
    dq_queue = QUEUE_BITS'($urandom());
    rd_ready = $urandom_range(99) < ready_percent;
    monitor_step();
  end

  task automatic settle();
    valid_percent = 0;
    ready_percent = 100;
    repeat (40) @(negedge clk);
  endtask

  task automatic reset_pulse(input int cycles);
    #(2.0 * CLK_HALF * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(2.0 * CLK_HALF * 0.4);
    rst_n = 1'b1;
  endtask

  initial begin
    longint start_accepts;
    longint start_cycle;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    valid_percent = 0;
    repeat (10) @(posedge clk);

    // credits: rd_ready low, every credit is used, then everything drains in order
    valid_percent = 100;
    ready_percent = 0;
    repeat (60) @(negedge clk);
    if (outstanding != ENTRIES) begin
      fail($sformatf("%0d dequeues outstanding with rd_ready low, expected %0d", outstanding, ENTRIES));
    end
    $display("FIGURE credits %0d", outstanding);
    valid_percent = 0;
    ready_percent = 100;
    repeat (40) @(negedge clk);
    if (outstanding != 0) begin
      fail("responses left after draining");
    end

    // full rate with rd_ready high, exact latency
    valid_percent = 100;
    ready_percent = 100;
    check_exact_latency = 1'b1;
    repeat (30) @(negedge clk);
    start_accepts = accepts;
    start_cycle = cycle;
    repeat (300) @(negedge clk);
    $display("FIGURE full_rate_pct %0.1f", 100.0 * real'(accepts - start_accepts) / real'(cycle - start_cycle));
    if (accepts - start_accepts != cycle - start_cycle) begin
      fail("dequeue rate below one a cycle with rd_ready high");
    end
    settle();
    check_exact_latency = 1'b0;

    // degraded: one dequeue every two cycles, same latency
    degraded_next = 1'b1;
    valid_percent = 100;
    check_exact_latency = 1'b1;
    repeat (30) @(negedge clk);
    start_accepts = accepts;
    start_cycle = cycle;
    repeat (300) @(negedge clk);
    $display("FIGURE degraded_rate_pct %0.1f", 100.0 * real'(accepts - start_accepts) / real'(cycle - start_cycle));
    if (2 * (accepts - start_accepts) < cycle - start_cycle - 1 || 2 * (accepts - start_accepts) > cycle - start_cycle + 1) begin
      fail("degraded dequeue rate not one every two cycles");
    end
    settle();
    check_exact_latency = 1'b0;
    degraded_next = 1'b0;

    // core_ready low closes the port after one cycle
    core_ready = 1'b0;
    valid_percent = 100;
    repeat (2) @(negedge clk);
    start_accepts = accepts;
    repeat (50) @(negedge clk);
    if (accepts != start_accepts) begin
      fail("dequeues accepted with core_ready low");
    end
    core_ready = 1'b1;
    settle();

    // random back-pressure, empties and throttling
    for (int phase = 0; phase < 40; phase++) begin
      valid_percent = $urandom_range(100);
      ready_percent = $urandom_range(100, 5);
      empty_percent = $urandom_range(100);
      degraded_next = $urandom_range(3) == 0;
      repeat (200) @(negedge clk);
    end
    degraded_next = 1'b0;
    empty_percent = 20;
    settle();

    // only empties, then only cells
    empty_percent = 100;
    valid_percent = 100;
    ready_percent = 50;
    repeat (200) @(negedge clk);
    empty_percent = 0;
    repeat (200) @(negedge clk);
    empty_percent = 20;
    settle();

    // reset in mid-traffic, then a dequeue in the first cycle after it
    for (int n = 0; n < 8; n++) begin
      valid_percent = 100;
      ready_percent = 60;
      repeat (50 + n) @(negedge clk);
      reset_pulse(2 + n);
      valid_percent = 100;
      ready_percent = 100;
      repeat (60) @(negedge clk);
      settle();
    end

    if (outstanding != 0 || expected.size() != 0) begin
      fail("responses left at the end");
    end
    for (int p = 0; p < PARTS; p++) begin
      if (seen_events[p] != expected_events[p] || expected_events[p] == 0) begin
        fail($sformatf("error events of partition %0d: %0d seen, %0d error responses", p, seen_events[p], expected_events[p]));
      end
    end
    if (!back_to_back) begin
      fail("no back-to-back dequeues seen");
    end

    $display("FIGURE accepts %0d", accepts);
    $display("FIGURE most_outstanding %0d", most_outstanding);
    $display("FIGURE latency_min %0d", best_latency);
    $display("FIGURE latency_max %0d", worst_latency);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000.0);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
