// Port monitors on both clocks

// handshake results for the drivers
bit wr_taken = 1'b0;
bit dq_taken = 1'b0;

// reset bookkeeping, in edges of each domain's own clock
int  core_reset_edges = 0;
int  core_release_edges = 0;
bit  core_started = 1'b0;
int  apb_reset_edges = 0;
bit  apb_started = 1'b0;
int  apb_release_edges = 0;
bit  apb_first_after_reset = 1'b0;

// edge m of the last release of each reset
longint core_release_ps = 0;
longint apb_release_ps = 0;

// from a core reset until wr_ready and dq_ready are both high
bit  awaiting_open = 1'b0;
bit  apb_reset_overlap = 1'b0;

// set by a run while wr_ready and dq_ready must stay low
bit  expect_closed = 1'b0;

// read port state
bit           rd_ready_low_seen = 1'b0;
bit           rd_stalled = 1'b0;
logic [530:0] rd_stalled_payload = '0;
longint       last_response_edge = 0;

// throughput window
bit  window_open = 1'b0;
int  window_cycles = 0;
int  window_writes = 0;
int  window_reads = 0;
int  window_dequeues = 0;
int  window_offer_gaps = 0;

// last edge at which an offered dequeue was refused
longint dq_refused_edge = -1;

// edges with wr_ready high, kept while a run checks the admission rule
bit     track_ready = 1'b0;
longint ready_edges [$];

// descriptor bus, input as sampled on the last edges, newest first
logic [256:0] desc_history [DESC_LATENCY + 1] = '{default: '0};
int           desc_checked = 0;

// latest time at which the ports may still be closed after a core reset, or -1 while unknown
function automatic longint open_deadline_ps();
  longint from_ps;
  if (!apb_reset_overlap) begin
    return core_release_ps + longint'((real'(OPEN_CLK_CYCLES) * period_ns + real'(OPEN_PCLK_CYCLES) * PCLK_PERIOD_NS) * 1000.0);
  end
  if (apb_release_edges == 0) begin
    return -1;
  end
  from_ps = (apb_release_ps > core_release_ps) ? apb_release_ps : core_release_ps;
  return from_ps + longint'((real'(OPEN_CLK_CYCLES) * period_ns + real'(OPEN_PCLK_CYCLES_BOTH) * PCLK_PERIOD_NS) * 1000.0);
endfunction

function automatic logic [530:0] rd_payload();
  return {rd_data, rd_queue, rd_start, rd_end, rd_bytes, rd_empty, rd_error, rd_unchecked};
endfunction

always @(posedge clk) begin : core_monitor
  bit rd_checks;

  edge_count++;
  if (!rst_n) begin
    core_reset_edges++;
    core_release_edges = 0;
    awaiting_open = 1'b1;
  end else begin
    core_reset_edges = 0;
    core_release_edges++;
    core_started = 1'b1;
    if (core_release_edges == 1) begin
      core_release_ps = now_ps();
    end
  end
  if (awaiting_open && !presetn) begin
    apb_reset_overlap = 1'b1;
  end

  // no port open before edge m + 4 of a release
  if (core_release_edges >= 1 && core_release_edges <= 5 && (wr_ready !== 1'b0 || dq_ready !== 1'b0)) begin
    fail($sformatf("wr_ready %b dq_ready %b before edge m + 4 of a core reset release (edge m + %0d)",
                   wr_ready, dq_ready, core_release_edges - 1));
  end

  // The ready outputs and rd_valid follow the synchronized reset, which lags rst_n by two
  // edges, so a transfer is still legal on the first two edges of a reset and never after.
  // The power-up reset has no falling edge, and a netlist started from all ones clears the
  // synchronizer only at the first clock edge, so we hold it to these bounds only after
  // rst_n has been high once.
  if ((core_started && core_reset_edges >= 3) || expect_closed) begin
    if (wr_ready !== 1'b0 || dq_ready !== 1'b0) begin
      fail($sformatf("ports open while they must be closed: wr_ready %b dq_ready %b, %0d edges into core reset%s",
                     wr_ready, dq_ready, core_reset_edges,
                     expect_closed ? ", settings not valid yet" : ""));
    end
  end
  if (core_started && core_reset_edges >= 3 && rd_valid !== 1'b0) begin
    fail($sformatf("rd_valid %b, %0d edges into core reset", rd_valid, core_reset_edges));
  end

  // ports open within the release bound
  if (awaiting_open && core_release_edges > 0) begin
    if (wr_ready === 1'b1 && dq_ready === 1'b1) begin
      $display("ports open at edge m + %0d, %0d ps inside the bound", core_release_edges - 1,
               open_deadline_ps() - now_ps());
      awaiting_open = 1'b0;
      apb_reset_overlap = 1'b0;
    end else if (open_deadline_ps() >= 0 && now_ps() > open_deadline_ps() + longint'(period_ns * 1000.0)) begin
      fail($sformatf("wr_ready %b dq_ready %b still low %0d ps after the bound of %0d clk plus %0d pclk cycles%s",
                     wr_ready, dq_ready, now_ps() - open_deadline_ps(), OPEN_CLK_CYCLES,
                     apb_reset_overlap ? OPEN_PCLK_CYCLES_BOTH : OPEN_PCLK_CYCLES,
                     apb_reset_overlap ? " after both resets" : ""));
    end
  end

  // control outputs known once out of reset
  if (core_release_edges > 8) begin
    if ($isunknown({wr_ready, dq_ready, rd_valid})) begin
      fail("unknown control output: wr_ready, dq_ready or rd_valid");
    end
    if (rd_valid && $isunknown({rd_queue, rd_start, rd_end, rd_bytes, rd_empty, rd_error, rd_unchecked})) begin
      fail("unknown response field while rd_valid");
    end
  end

  // descriptor bus, fixed latency through any reset
  for (int stage = DESC_LATENCY; stage > 0; stage--) begin
    desc_history[stage] = desc_history[stage - 1];
  end
  desc_history[0] = {desc_in_valid, desc_in_data};
  if (edge_count > DESC_LATENCY) begin
    if (desc_out_valid !== desc_history[DESC_LATENCY][256]) begin
      fail($sformatf("desc_out_valid %b, expected %b from %0d edges earlier", desc_out_valid,
                     desc_history[DESC_LATENCY][256], DESC_LATENCY));
    end
    if (desc_history[DESC_LATENCY][256] && desc_out_data !== desc_history[DESC_LATENCY][255:0]) begin
      fail($sformatf("desc_out_data mismatch: expected %h, got %h", desc_history[DESC_LATENCY][255:0], desc_out_data));
    end
    desc_checked++;
  end

  // write and dequeue transfers
  if (track_ready && wr_ready === 1'b1) begin
    ready_edges.push_back(edge_count);
  end
  if (wr_valid && wr_ready === 1'b1) begin
    sb_write(int'(wr_queue), wr_data, wr_start, wr_end, wr_bytes);
    wr_taken = 1'b1;
    if (window_open) begin
      window_writes++;
    end
  end
  if (dq_valid && dq_ready === 1'b1) begin
    sb_dequeue(int'(dq_queue));
    dq_taken = 1'b1;
    if (window_open) begin
      window_dequeues++;
    end
  end else if (dq_valid) begin
    dq_refused_edge = edge_count;
  end else if (window_open) begin
    window_offer_gaps++;
  end

  // responses
  if (core_started && rd_ready !== 1'b1) begin
    rd_ready_low_seen = 1'b1;
  end
  rd_checks = core_started && core_reset_edges <= 3;
  if (rd_checks) begin
    if (rd_valid === 1'b1 && pending.size() == 0) begin
      fail("rd_valid without an accepted dequeue");
    end
    if (rd_stalled && core_reset_edges == 0) begin
      if (rd_valid !== 1'b1) begin
        fail("rd_valid fell before rd_ready took the response");
      end else if (rd_payload() !== rd_stalled_payload) begin
        fail("response changed while rd_ready was low");
      end
    end
    if (rd_valid === 1'b1 && rd_ready) begin
      sb_response();
      last_response_edge = edge_count;
      if (window_open) begin
        window_reads++;
      end
    end
    rd_stalled = rd_valid === 1'b1 && !rd_ready;
    rd_stalled_payload = rd_payload();
  end else begin
    rd_stalled = 1'b0;
  end

  if (window_open) begin
    window_cycles++;
  end

  // the reset has reached every flop by now
  if (core_reset_edges == 3) begin
    sb_core_reset();
  end
end

// Every reset the bench drives must stay low for the minimum number of periods of
// its own clock. The power-up reset counts from time zero.
longint rst_n_fall_ps = 0;
longint presetn_fall_ps = 0;

always @(negedge rst_n) begin
  rst_n_fall_ps = now_ps();
end

always @(posedge rst_n) begin
  if (now_ps() - rst_n_fall_ps < longint'(real'(RESET_MIN_CYCLES) * period_ns * 1000.0)) begin
    fail($sformatf("bench drove rst_n low for %0d ps, less than %0d clk cycles", now_ps() - rst_n_fall_ps,
                   RESET_MIN_CYCLES));
  end
end

always @(negedge presetn) begin
  presetn_fall_ps = now_ps();
end

always @(posedge presetn) begin
  if (now_ps() - presetn_fall_ps < longint'(real'(RESET_MIN_CYCLES) * PCLK_PERIOD_NS * 1000.0)) begin
    fail($sformatf("bench drove presetn low for %0d ps, less than %0d pclk cycles", now_ps() - presetn_fall_ps,
                   RESET_MIN_CYCLES));
  end
end

always @(posedge pclk) begin : apb_monitor
  if (!presetn) begin
    apb_reset_edges++;
    apb_release_edges = 0;
    apb_first_after_reset = 1'b1;
  end else begin
    apb_reset_edges = 0;
    apb_release_edges++;
    apb_started = 1'b1;
    if (apb_release_edges == 1) begin
      apb_release_ps = now_ps();
    end
  end
  // power-up reset excluded, as for the core
  if (apb_started && apb_reset_edges >= 3 && pready !== 1'b0) begin
    fail($sformatf("pready %b, %0d pclk edges into APB reset", pready, apb_reset_edges));
  end
  if (apb_release_edges > 4 && $isunknown(pready)) begin
    fail("unknown pready");
  end
  if (apb_release_edges > 4 && psel && penable && pready && $isunknown(pslverr)) begin
    fail("unknown pslverr at a completed transfer");
  end
end
