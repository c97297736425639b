// Four-state run of the top: both resets from unknown flops, idle traffic, then one cell and one APB read
`timescale 1ns/1ps

module xprop_tb;

  import pb_pkg::*;

  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 200;
  localparam int READY_LIMIT = 600;
  localparam int RESPONSE_LIMIT = 20;
  localparam int APB_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h4550_4231;

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n;
  logic                   presetn;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [CELL_BITS-1:0]   wr_data = '0;
  logic [QUEUE_BITS-1:0]  wr_queue = '0;
  logic                   wr_start = 1'b0;
  logic                   wr_end = 1'b0;
  logic [BYTES_BITS-1:0]  wr_bytes = '0;
  logic                   dq_valid = 1'b0;
  logic                   dq_ready;
  logic [QUEUE_BITS-1:0]  dq_queue = '0;
  logic                   rd_valid;
  logic                   rd_ready = 1'b0;
  logic [CELL_BITS-1:0]   rd_data;
  logic [QUEUE_BITS-1:0]  rd_queue;
  logic                   rd_start;
  logic                   rd_end;
  logic [BYTES_BITS-1:0]  rd_bytes;
  logic                   rd_empty;
  logic                   rd_error;
  logic                   rd_unchecked;
  logic                   desc_in_valid = 1'b0;
  logic [DESC_BITS-1:0]   desc_in_data = '0;
  logic                   desc_out_valid;
  logic [DESC_BITS-1:0]   desc_out_data;
  logic [11:0]            paddr = '0;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [31:0]            pwdata = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;

  edremit_pb dut (.*);

  // 833 ps core clock and 10 ns APB clock
  always begin
    #0.417 clk = 1'b1;
    #0.416 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // unknown control outputs, sampled mid-cycle once each domain is out of reset
  localparam int OUTPUTS = 14;

  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int core_cycle = 0;
  int apb_cycle = 0;
  int failures = 0;
  string output_name [OUTPUTS];
  int unknown_count [OUTPUTS];
  int first_cycle [OUTPUTS];
  realtime first_time [OUTPUTS];

  task automatic unknown(int index, string name, logic any_unknown, int cycle);
    output_name[index] = name;
    if (any_unknown === 1'bx) begin
      if (unknown_count[index] == 0) begin
        first_cycle[index] = cycle;
        first_time[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      core_cycle++;
      unknown(0, "wr_ready", ^wr_ready, core_cycle);
      unknown(1, "dq_ready", ^dq_ready, core_cycle);
      unknown(2, "rd_valid", ^rd_valid, core_cycle);
      unknown(3, "rd_queue", ^rd_queue, core_cycle);
      unknown(4, "rd_start", ^rd_start, core_cycle);
      unknown(5, "rd_end", ^rd_end, core_cycle);
      unknown(6, "rd_bytes", ^rd_bytes, core_cycle);
      unknown(7, "rd_empty", ^rd_empty, core_cycle);
      unknown(8, "rd_error", ^rd_error, core_cycle);
      unknown(9, "rd_unchecked", ^rd_unchecked, core_cycle);
      unknown(10, "desc_out_valid", ^desc_out_valid, core_cycle);
      unknown(11, "scan_out", ^scan_out, core_cycle);
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_cycle++;
      unknown(12, "pready", ^pready, apb_cycle);
      unknown(13, "pslverr", ^pslverr, apb_cycle);
    end
  end

  task automatic fail(string text);
    failures++;
    $display("FAIL %s (%0.3f ns)", text, $realtime);
  endtask

  // Both resets are asserted together from the start, so every flop begins unknown, and each is released
  // after the minimum of five edges of its own clock. The watch starts at the first rising edge after the
  // release (edge m). +core_reset_cycles lengthens the core reset, for diagnosis.
  int core_reset_cycles = RESET_CYCLES;

  initial begin
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      $display("core reset held for %0d cycles", core_reset_cycles);
    end
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_watch = 1'b1;
  end

  initial begin
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_watch = 1'b1;
  end

  logic [CELL_BITS-1:0] written;
  bit core_done = 1'b0;
  bit apb_done = 1'b0;

  initial begin
    int waited;
    for (int word = 0; word < CELL_BITS / 32; word++) begin
      written[32*word +: 32] = 32'h5a00_0000 + 32'h0101_0101 * word;
    end

    // idle
    wait (core_watch && apb_watch);
    repeat (IDLE_CYCLES) @(negedge clk);
    waited = IDLE_CYCLES;
    while (!(wr_ready === 1'b1 && dq_ready === 1'b1) && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!(wr_ready === 1'b1 && dq_ready === 1'b1)) begin
      fail($sformatf("wr_ready %b and dq_ready %b still not high %0d cycles after the core reset", wr_ready, dq_ready,
                     waited));
    end

    // one write to queue 3
    wr_valid = 1'b1;
    wr_data = written;
    wr_queue = 6'd3;
    wr_start = 1'b1;
    wr_end = 1'b1;
    wr_bytes = 7'd64;
    waited = 0;
    while (wr_ready !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (wr_ready !== 1'b1) begin
      fail("the write was not accepted");
    end
    @(negedge clk);
    wr_valid = 1'b0;
    wr_data = '0;
    wr_queue = '0;
    wr_start = 1'b0;
    wr_end = 1'b0;
    wr_bytes = '0;

    // one dequeue of queue 3, two edges after the write
    @(negedge clk);
    dq_valid = 1'b1;
    dq_queue = 6'd3;
    rd_ready = 1'b1;
    waited = 0;
    while (dq_ready !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (dq_ready !== 1'b1) begin
      fail("the dequeue was not accepted");
    end
    @(negedge clk);
    dq_valid = 1'b0;
    dq_queue = '0;

    // its response
    waited = 0;
    while (rd_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (rd_valid !== 1'b1) begin
      fail("no response to the dequeue");
    end else if (rd_data !== written || rd_queue !== 6'd3 || rd_start !== 1'b1 || rd_end !== 1'b1 ||
                 rd_bytes !== 7'd64 || rd_empty !== 1'b0 || rd_error !== 1'b0 || rd_unchecked !== 1'b0) begin
      fail($sformatf("response queue %0d start %b end %b bytes %0d empty %b error %b unchecked %b, data %s",
                     rd_queue, rd_start, rd_end, rd_bytes, rd_empty, rd_error, rd_unchecked,
                     rd_data === written ? "as written" : "wrong"));
    end else begin
      $display("cell written to queue 3 and read back as written");
    end
    @(negedge clk);
    rd_ready = 1'b0;
    core_done = 1'b1;
  end

  // one APB read of ID
  initial begin
    int waited;
    wait (apb_watch);
    repeat (30) @(negedge pclk);
    psel = 1'b1;
    paddr = 12'h000;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (pready !== 1'b1) begin
      fail("the APB read of ID did not complete");
    end else if (prdata !== ID_VALUE || pslverr !== 1'b0) begin
      fail($sformatf("the APB read of ID returned %h with pslverr %b", prdata, pslverr));
    end else begin
      $display("APB read of ID returned %h", prdata);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_done = 1'b1;
  end

  // The traffic above ends well inside this time, and a little idle time follows it.
  initial begin
    #2000;
    if (!core_done || !apb_done) begin
      fail("the traffic did not finish");
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        failures++;
        $display("FAIL %s unknown in %0d cycles of its clock, first in cycle %0d after its reset (%0.3f ns)",
                 output_name[index], unknown_count[index], first_cycle[index], first_time[index]);
      end
    end
    if (failures == 0) begin
      $display("PASS four-state: no unknown control output in %0d clk and %0d pclk cycles after reset", core_cycle,
               apb_cycle);
    end else begin
      $display("FAIL four-state: %0d failures", failures);
    end
    $finish;
  end

endmodule
