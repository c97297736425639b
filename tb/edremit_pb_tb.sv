// Self-checking top-level testbench of edremit_pb, one run per +test=NAME
`timescale 1ns/1ps

module edremit_pb_tb;

  localparam int PARTS = 4;
  localparam int QUEUES = 64;
  localparam int CELLS = 1024;
  localparam int FILL_MIN = 1000;
  localparam int DESC_LATENCY = 6;
  localparam int READ_LATENCY_LIMIT = 12;
  localparam int OPEN_CLK_CYCLES = 100;
  localparam int OPEN_PCLK_CYCLES = 10;
  localparam int OPEN_PCLK_CYCLES_BOTH = 30;
  localparam int APB_DONE_CYCLES = 20;
  localparam int RESET_MIN_CYCLES = 5;
  localparam real PCLK_PERIOD_NS = 10.0;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  logic          wr_valid = 1'b0;
  logic          wr_ready;
  logic [511:0]  wr_data = '0;
  logic [5:0]    wr_queue = '0;
  logic          wr_start = 1'b0;
  logic          wr_end = 1'b0;
  logic [6:0]    wr_bytes = 7'd1;

  logic          dq_valid = 1'b0;
  logic          dq_ready;
  logic [5:0]    dq_queue = '0;

  logic          rd_valid;
  logic          rd_ready = 1'b0;
  logic [511:0]  rd_data;
  logic [5:0]    rd_queue;
  logic          rd_start;
  logic          rd_end;
  logic [6:0]    rd_bytes;
  logic          rd_empty;
  logic          rd_error;
  logic          rd_unchecked;

  logic          desc_in_valid = 1'b0;
  logic [255:0]  desc_in_data = '0;
  logic          desc_out_valid;
  logic [255:0]  desc_out_data;

  logic [11:0]   paddr = '0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  edremit_pb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_queue       (wr_queue),
    .wr_start       (wr_start),
    .wr_end         (wr_end),
    .wr_bytes       (wr_bytes),
    .dq_valid       (dq_valid),
    .dq_ready       (dq_ready),
    .dq_queue       (dq_queue),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_queue       (rd_queue),
    .rd_start       (rd_start),
    .rd_end         (rd_end),
    .rd_bytes       (rd_bytes),
    .rd_empty       (rd_empty),
    .rd_error       (rd_error),
    .rd_unchecked   (rd_unchecked),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr)
  );

  // run control
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.833;
  bit     failed = 1'b0;
  longint watchdog_ns = 60000;
  longint edge_count = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, edge %0d, %0t)", reason, test_name, edge_count, $realtime);
    end
    $finish;
  endfunction

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // APB clock, unrelated phase
  initial begin
    #3.217;
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  `include "tb/pb_tb_code.svh"
  `include "tb/pb_tb_scoreboard.svh"
  `include "tb/pb_tb_monitor.svh"
  `include "tb/pb_tb_stimulus.svh"
  `include "tb/pb_tb_apb.svh"
  `include "tb/pb_tb_runs.svh"

  // watchdog
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: no verdict after %0d ns", watchdog_ns));
  end

  initial begin
    int run_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    foreach (test_name[index]) begin
      run_seed = run_seed * 31 + int'(test_name[index]);
    end
    void'($urandom(run_seed));
    gf_init();
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    fork
      drive_descriptors();
    join_none

    power_on_reset();

    case (test_name)
      "workload":           run_workload();
      "backpressure":       run_backpressure();
      "errors":             run_errors();
      "same_queue":         run_same_queue();
      "heads":              run_heads();
      "empty":              run_empty();
      "full":               run_full();
      "core_reset":         run_core_reset();
      "apb_reset":          run_apb_reset();
      "apb_reset_throttle": run_apb_reset_throttle();
      "both_reset":         run_both_reset();
      "mask_change":        run_mask_change();
      "regs":               run_regs();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    drain_all();
    report_run();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
