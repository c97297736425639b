// Testbench of pb_partition at its own ports, from the partition section of the interface specification
`timescale 1ns/1ps

module pb_partition_tb;
  import pb_pkg::*;

  localparam int LATENCY = (RECON_LANES == 8) ? 4 : 5;
  localparam int RESET_CYCLES = 5;
  localparam int TRAFFIC_CYCLES = 3000;

  // ports
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  logic                        wr_valid = 1'b0;
  logic [ADDR_BITS-1:0]        wr_addr = '0;
  logic [CELL_BITS-1:0]        wr_data = '0;
  logic                        rd_valid = 1'b0;
  logic [ADDR_BITS-1:0]        rd_addr = '0;
  logic [BANKS-1:0]            rd_fail_mask = '0;
  logic                        rsp_valid;
  logic [CELL_BITS-1:0]        rsp_data;
  logic                        rsp_error;
  logic                        rsp_unchecked;
  logic                        cfg_inject_en = 1'b0;
  logic [3:0]                  cfg_inject_bank = '0;
  logic [BANK_BITS-1:0]        cfg_inject_pattern = '0;
  logic                        desc_in_valid = 1'b0;
  logic [DESC_BITS-1:0]        desc_in_data = '0;
  logic                        desc_out_valid;
  logic [DESC_BITS-1:0]        desc_out_data;

  pb_partition dut (.*);

  // run control
  real    period_ns = 0.833;
  int     seed = 1;
  bit     failed = 1'b0;
  longint edge_count = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (edge %0d, %0t)", reason, edge_count, $realtime);
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // reference state
  typedef struct {
    logic [CELL_BITS-1:0] data;
    bit                   check_data;
    bit                   error;
    bit                   check_unchecked;
    bit                   unchecked;
    bit                   optional;
  } response_t;

  logic [CELL_BITS-1:0] stored [ROWS];
  bit                   written [ROWS];
  response_t            expected [longint];

  int reads_sampled = 0;
  int writes_sampled = 0;
  int responses_checked = 0;
  int responses_dropped = 0;
  int descriptors_checked = 0;

  // The outcome follows the tables of the interface specification (Errors and erasures, Injection on
  // bank b). Where a row there says only that the cell is wrong, we leave the data unchecked.
  function automatic response_t predict(input int row, input logic [BANKS-1:0] mask, input bit inject_en,
                                        input int inject_bank, input logic [BANK_BITS-1:0] pattern);
    response_t response;
    int        erased;
    bit        flip;

    response.data = stored[row];
    response.check_data = 1'b1;
    response.error = 1'b0;
    response.check_unchecked = 1'b1;
    response.unchecked = 1'b0;
    response.optional = 1'b0;
    erased = $countones(mask);
    flip = inject_en && inject_bank < BANKS && pattern != '0;

    if (erased > 2) begin
      response.error = 1'b1;
      response.check_unchecked = 1'b0;
    end else if (!flip) begin
      response.unchecked = erased == 2;
    end else if (erased == 0) begin
      response.error = 1'b1;
      if (inject_bank < DATA_BANKS) begin
        response.data[BANK_BITS * inject_bank +: BANK_BITS] ^= pattern;
      end
    end else if (mask[inject_bank]) begin
      response.unchecked = erased == 2;
    end else begin
      response.check_data = 1'b0;
      response.error = erased == 1;
      response.unchecked = erased == 2;
    end
    return response;
  endfunction

  // sampled at each edge
  bit                   rst_n_sampled = 1'b0;
  bit                   rst_n_sampled_before = 1'b0;
  bit                   reset_seen = 1'b0;
  logic                 desc_valid_sampled;
  logic [DESC_BITS-1:0] desc_data_sampled;

  always @(posedge clk) begin : sample
    edge_count++;
    rst_n_sampled_before = rst_n_sampled;
    rst_n_sampled = rst_n;
    desc_valid_sampled = desc_in_valid;
    desc_data_sampled = desc_in_data;

    if (wr_valid && rd_valid) begin
      fail("bench drove a write and a read in one cycle");
    end

    // A read still in flight when the reset is sampled may be dropped.
    if (!rst_n) begin
      foreach (expected[due]) begin
        if (due > edge_count) begin
          expected[due].optional = 1'b1;
        end
      end
    end

    if (rst_n && wr_valid) begin
      stored[wr_addr] = wr_data;
      written[wr_addr] = 1'b1;
      writes_sampled++;
    end
    if (rst_n && rd_valid) begin
      expected[edge_count + LATENCY] = predict(int'(rd_addr), rd_fail_mask, cfg_inject_en, int'(cfg_inject_bank),
                                               cfg_inject_pattern);
      reads_sampled++;
    end
  end

  // outputs, half a cycle after each edge
  always @(negedge clk) begin : check
    response_t response;

    if (edge_count > 0) begin
      // descriptor stage, one cycle and no reset
      if (desc_out_valid !== desc_valid_sampled) begin
        fail($sformatf("desc_out_valid %b, desc_in_valid was %b one cycle earlier", desc_out_valid,
                       desc_valid_sampled));
      end
      if (desc_out_data !== desc_data_sampled) begin
        fail($sformatf("desc_out_data %h, desc_in_data was %h one cycle earlier", desc_out_data, desc_data_sampled));
      end
      descriptors_checked++;
    end

    if (!rst_n_sampled && rst_n_sampled_before == 1'b0 && edge_count > 1) begin
      reset_seen = 1'b1;
    end

    // responses
    if (expected.exists(edge_count)) begin
      response = expected[edge_count];
      expected.delete(edge_count);
      if (rsp_valid !== 1'b1) begin
        if (!response.optional) begin
          fail($sformatf("no response %0d edges after a read", LATENCY));
        end
        responses_dropped++;
      end else begin
        if (response.check_data && rsp_data !== response.data) begin
          fail($sformatf("rsp_data %h, expected %h", rsp_data, response.data));
        end
        if (rsp_error !== response.error) begin
          fail($sformatf("rsp_error %b, expected %b", rsp_error, response.error));
        end
        if (response.check_unchecked && rsp_unchecked !== response.unchecked) begin
          fail($sformatf("rsp_unchecked %b, expected %b", rsp_unchecked, response.unchecked));
        end
        responses_checked++;
      end
    end else if (reset_seen && rsp_valid !== 1'b0) begin
      fail($sformatf("rsp_valid %b with no read due", rsp_valid));
    end

    // the registered reset was low through the last cycle
    if (reset_seen && !rst_n_sampled_before && rsp_valid !== 1'b0) begin
      fail("rsp_valid high while the registered reset is low");
    end

    // idle response outputs
    if (reset_seen && rsp_valid === 1'b0 && (rsp_data !== '0 || rsp_error !== 1'b0 || rsp_unchecked !== 1'b0)) begin
      fail("rsp_data, rsp_error or rsp_unchecked not 0 while rsp_valid is 0");
    end
  end

  // stimulus
  int last_written_row = 0;

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] data;
    for (int word = 0; word < CELL_BITS / 32; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [BANKS-1:0] random_mask(input int erased);
    logic [BANKS-1:0] mask;
    mask = '0;
    while ($countones(mask) < erased) begin
      mask[$urandom % BANKS] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int random_written_row();
    int row;
    if ($urandom % 4 == 0 && written[last_written_row]) begin
      return last_written_row;
    end
    do begin
      row = int'($urandom % 64);
    end while (!written[row]);
    return row;
  endfunction

  // At four to seven lanes a read with erased banks keeps the next cycle free of reads.
  bit lanes_busy = 1'b0;

  function automatic void drive_idle();
    lanes_busy = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    wr_addr = ADDR_BITS'($urandom);
    rd_addr = ADDR_BITS'($urandom);
    wr_data = random_cell();
  endfunction

  function automatic void drive_write(input int row);
    drive_idle();
    wr_valid = 1'b1;
    wr_addr = ADDR_BITS'(row);
    last_written_row = row;
  endfunction

  function automatic void drive_read(input int row);
    int choice;
    drive_idle();
    rd_valid = 1'b1;
    rd_addr = ADDR_BITS'(row);
    choice = int'($urandom % 100);
    cfg_inject_en = $urandom % 3 == 0;
    cfg_inject_bank = 4'($urandom % 12);
    cfg_inject_pattern = ($urandom % 8 == 0) ? '0 : {$urandom, $urandom};
    if (choice < 35) begin
      rd_fail_mask = '0;
    end else if (choice < 65) begin
      rd_fail_mask = random_mask(1);
    end else if (choice < 95) begin
      rd_fail_mask = random_mask(2);
    end else begin
      // more than two failed banks only without injection, whose outcome the tables leave open
      rd_fail_mask = random_mask(3 + int'($urandom % 3));
      cfg_inject_en = 1'b0;
    end
    lanes_busy = RECON_LANES < 8 && rd_fail_mask != '0;
  endfunction

  task automatic read_row(input int row);
    @(negedge clk);
    if (lanes_busy) begin
      drive_idle();
      @(negedge clk);
    end
    drive_read(row);
  endtask

  task automatic traffic(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (written[0] && !lanes_busy && $urandom % 100 < 50) begin
        drive_read(random_written_row());
      end else if ($urandom % 100 < 60) begin
        drive_write(int'($urandom % 64));
      end else begin
        drive_idle();
      end
    end
  endtask

  task automatic drive_descriptors();
    forever begin
      @(negedge clk);
      desc_in_valid = $urandom % 100 < 60;
      for (int word = 0; word < DESC_BITS / 32; word++) begin
        desc_in_data[32 * word +: 32] = $urandom;
      end
    end
  endtask

  // a request in the first cycle after the release
  task automatic first_cycle_access();
    @(negedge clk);
    rst_n = 1'b1;
    drive_write(0);
    read_row(0);
  endtask

  // Reset in mid-traffic. Requests sampled with rst_n low are ignored, and reads in flight may be dropped. The
  // rows written during the reset are read back after it, to show that they kept their old data.
  task automatic reset_in_traffic();
    int rows [$];
    int row;
    @(negedge clk);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      if (cycle % 2 == 0) begin
        do begin
          row = 1 + int'($urandom % 63);
        end while (!written[row]);
        drive_write(row);
        rows.push_back(row);
      end else if (!lanes_busy) begin
        drive_read(random_written_row());
      end else begin
        drive_idle();
      end
    end
    first_cycle_access();
    foreach (rows[index]) begin
      read_row(rows[index]);
    end
  endtask

  // watchdog
  initial begin
    #1;
    #(real'(3 * TRAFFIC_CYCLES + 200) * period_ns * 2.0);
    fail("watchdog: no verdict");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("pb_partition_tb seed %0d period %.3f ns, %0d lanes", seed, period_ns, RECON_LANES);

    fork
      drive_descriptors();
    join_none

    // power-up reset
    repeat (RESET_CYCLES) @(negedge clk);
    first_cycle_access();
    traffic(TRAFFIC_CYCLES);

    reset_in_traffic();
    traffic(TRAFFIC_CYCLES);

    @(negedge clk);
    drive_idle();
    repeat (LATENCY + 2) @(negedge clk);

    foreach (expected[due]) begin
      fail($sformatf("read due at edge %0d never answered", due));
    end
    $display("%0d writes, %0d reads, %0d responses checked, %0d dropped by the reset, %0d descriptor cycles",
             writes_sampled, reads_sampled, responses_checked, responses_dropped, descriptors_checked);
    if (responses_checked < TRAFFIC_CYCLES / 2) begin
      fail($sformatf("only %0d responses checked", responses_checked));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
