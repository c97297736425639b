// Unit test of pb_apb_regs: register map, pslverr, crossings, resets and counters
`timescale 1ps / 100fs

module apb_regs_tb;
  import pb_pkg::*;

  localparam real CLK_HALF = 416.5;
  localparam real PCLK_HALF = 5000.0;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real PCLK_PERIOD = 2.0 * PCLK_HALF;
  localparam int  SETTING_BITS = BANK_BITS + 4 + 1 + BANKS;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic                            cfg_valid;
  logic [PARTS-1:0][BANKS-1:0]     fail_mask;
  logic [PARTS-1:0]                inject_en;
  logic [PARTS-1:0][3:0]           inject_bank;
  logic [PARTS-1:0][BANK_BITS-1:0] inject_pattern;
  logic                            bank_failed;
  logic [PARTS-1:0]                error_event = '0;

  logic c_rst_n;
  logic p_rst_n;
  logic c_apb_rst_n;

  pb_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst_n_sync(c_rst_n));
  pb_reset_sync u_apb_reset (.clk(pclk), .rst_n(presetn), .rst_n_sync(p_rst_n));
  pb_reset_sync u_apb_reset_core (.clk(clk), .rst_n(presetn), .rst_n_sync(c_apb_rst_n));

  pb_apb_regs dut (
    .pclk           (pclk),
    .p_rst_n        (p_rst_n),
    .clk            (clk),
    .c_rst_n        (c_rst_n),
    .c_apb_rst_n    (c_apb_rst_n),
    .scan_en        (scan_en),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .cfg_valid      (cfg_valid),
    .fail_mask      (fail_mask),
    .inject_en      (inject_en),
    .inject_bank    (inject_bank),
    .inject_pattern (inject_pattern),
    .bank_failed    (bank_failed),
    .error_event    (error_event)
  );

  // the core clock is slowed in the last phase only
  real clk_half = CLK_HALF;

  always #(clk_half) clk = ~clk;

  initial begin
    #(1234.5);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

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

  // expected register file
  logic [BANKS-1:0]     model_mask [PARTS];
  logic                 model_en [PARTS];
  logic [3:0]           model_bank [PARTS];
  logic [BANK_BITS-1:0] model_pattern [PARTS];

  task automatic model_clear();
    for (int p = 0; p < PARTS; p++) begin
      model_mask[p] = '0;
      model_en[p] = 1'b0;
      model_bank[p] = '0;
      model_pattern[p] = '0;
    end
  endtask

  function automatic logic core_matches_model();
    logic same;
    same = cfg_valid;
    for (int p = 0; p < PARTS; p++) begin
      same &= (fail_mask[p] == model_mask[p]) && (inject_en[p] == model_en[p])
           && (inject_bank[p] == model_bank[p]) && (inject_pattern[p] == model_pattern[p]);
    end
    return same;
  endfunction

  // clk edge count and core-side change log
  longint clk_edges = 0;
  real    mask_change_time = 0.0;
  longint mask_change_edge = 0;
  real    inject_change_time = 0.0;
  longint failed_rise_edge = -1;
  longint failed_fall_edge = -1;
  logic [PARTS-1:0][BANKS-1:0]     last_mask = '0;
  logic [PARTS-1:0][BANK_BITS-1:0] last_pattern = '0;
  logic                            last_failed = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(negedge clk) begin
    if (fail_mask != last_mask) begin
      mask_change_time = $realtime - CLK_HALF;
      mask_change_edge = clk_edges;
    end
    if (inject_pattern != last_pattern) begin
      inject_change_time = $realtime - CLK_HALF;
    end
    if (bank_failed && !last_failed) begin
      failed_rise_edge = clk_edges;
    end
    if (!bank_failed && last_failed) begin
      failed_fall_edge = clk_edges;
    end
    last_mask = fail_mask;
    last_pattern = inject_pattern;
    last_failed = bank_failed;
  end

  // error counts by clk edge, for the snapshot age check
  int unsigned event_total [PARTS];
  int unsigned count_history [PARTS][longint];
  logic        events_on = 1'b0;
  int unsigned event_percent = 30;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      event_total[p] = 0;
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!c_rst_n) begin
        event_total[p] = 0;
      end else if (error_event[p]) begin
        event_total[p]++;
      end
      count_history[p][clk_edges] = event_total[p];
    end
    for (int p = 0; p < PARTS; p++) begin
      error_event[p] = events_on && ($urandom_range(99) < event_percent);
    end
  end

  // APB master, driving on the falling edge of pclk
  real last_completion = 0.0;
  real first_request = 0.0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    first_request = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    last_completion = $realtime;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write %03h = %08h: pslverr %b, expected %b", address, data, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, '0, data, error);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] data;
    logic        error;
    read_reg(address, data, error);
    if (error !== expect_error || data !== expected) begin
      fail($sformatf("read %03h = %08h pslverr %b, expected %08h pslverr %b", address, data, error, expected, expect_error));
    end
  endtask

  function automatic logic [11:0] reg_address(input int p, input int offset);
    return 12'h100 + 12'(p * 32) + 12'(offset);
  endfunction

  task automatic check_file_matches_model();
    for (int p = 0; p < PARTS; p++) begin
      check_read(reg_address(p, 0), {22'd0, model_mask[p]}, 1'b0);
      check_read(reg_address(p, 4), {24'd0, model_bank[p], 3'd0, model_en[p]}, 1'b0);
      check_read(reg_address(p, 8), model_pattern[p][31:0], 1'b0);
      check_read(reg_address(p, 12), model_pattern[p][63:32], 1'b0);
    end
  endtask

  task automatic wait_core_matches(input string what);
    int waited = 0;
    while (!core_matches_model() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!core_matches_model()) begin
      fail($sformatf("%s: core settings do not match the register file", what));
    end
  endtask

  // Bound measurement. A dequeue accepted at edge a has its mask sampled at a+3 and
  // its injection at a+4, so with the output changing after edge A the new setting
  // holds for a >= A-2 and the old one for a <= A-4 (injection) or A-3 (mask).
  real worst_in_force = 0.0;
  real best_none_before = 1.0e9;
  int  bound_writes = 0;

  task automatic timed_write(input int p, input int offset, input logic [31:0] data);
    real before_mask;
    real before_inject;
    real in_force;
    real none_before;
    before_mask = mask_change_time;
    before_inject = inject_change_time;
    write_reg(reg_address(p, offset), data, 1'b0);
    if (offset == 0) begin
      model_mask[p] = data[BANKS-1:0];
    end else if (offset == 8) begin
      model_pattern[p][31:0] = data;
    end
    wait_core_matches("timed write");
    repeat (2) @(negedge clk);
    if (offset == 0 && mask_change_time != before_mask) begin
      in_force = (mask_change_time - 2.0 * CLK_PERIOD - last_completion) / CLK_PERIOD;
      none_before = (mask_change_time - 3.0 * CLK_PERIOD - last_completion) / CLK_PERIOD;
    end else if (offset == 8 && inject_change_time != before_inject) begin
      in_force = (inject_change_time - 3.0 * CLK_PERIOD - last_completion) / CLK_PERIOD;
      none_before = (inject_change_time - 4.0 * CLK_PERIOD - last_completion) / CLK_PERIOD;
    end else begin
      return;
    end
    bound_writes++;
    if (in_force > worst_in_force) begin
      worst_in_force = in_force;
    end
    if (none_before < best_none_before) begin
      best_none_before = none_before;
    end
  endtask

  // reset helpers; raw resets change away from either clock edge
  task automatic apb_reset_pulse(input int cycles);
    #(PCLK_PERIOD * 0.37);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(PCLK_PERIOD * 0.21);
    presetn = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic wait_valid_again();
    int waited = 0;
    while (!(cfg_valid && dut.p_valid) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!(cfg_valid && dut.p_valid)) begin
      fail("settings not valid again after reset");
    end
  endtask

  task automatic set_nonzero_settings();
    for (int p = 0; p < PARTS; p++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [BANKS-1:0] mask;
      low = $urandom();
      high = $urandom();
      mask = BANKS'(1) << (p + 1);
      mask |= BANKS'(1) << (p + 5);
      write_reg(reg_address(p, 0), {22'd0, mask}, 1'b0);
      write_reg(reg_address(p, 4), {24'd0, 4'(p + 3), 3'd0, 1'b1}, 1'b0);
      write_reg(reg_address(p, 8), low, 1'b0);
      write_reg(reg_address(p, 12), high, 1'b0);
      model_mask[p] = mask;
      model_en[p] = 1'b1;
      model_bank[p] = 4'(p + 3);
      model_pattern[p] = {high, low};
    end
    wait_core_matches("nonzero settings");
  endtask

  // counter snapshot check
  real worst_age = 0.0;

  task automatic check_counts(input string what);
    logic [31:0] data;
    logic        error;
    for (int p = 0; p < PARTS; p++) begin
      longint edge_now;
      longint edge_old;
      longint last_below;
      read_reg(reg_address(p, 16), data, error);
      edge_now = clk_edges - 1;
      edge_old = edge_now - longint'(16.0 * PCLK_PERIOD / CLK_PERIOD);
      if (error) begin
        fail($sformatf("%s: ERR_COUNT_%0d read pslverr", what, p));
      end
      if (data > count_history[p][edge_now]) begin
        fail($sformatf("%s: ERR_COUNT_%0d = %0d above the %0d events", what, p, data, count_history[p][edge_now]));
      end
      if (count_history[p].exists(edge_old) && data < count_history[p][edge_old]) begin
        fail($sformatf("%s: ERR_COUNT_%0d = %0d older than 16 pclk cycles (%0d then)", what, p, data, count_history[p][edge_old]));
      end
      last_below = edge_now;
      while (count_history[p].exists(last_below) && count_history[p][last_below] > data) begin
        last_below--;
      end
      if (real'(edge_now - last_below) * CLK_PERIOD / PCLK_PERIOD > worst_age) begin
        worst_age = real'(edge_now - last_below) * CLK_PERIOD / PCLK_PERIOD;
      end
    end
  endtask

  // bank_failed must lead a new mask by four edges and trail the old one
  task automatic check_throttle_lead(input string what);
    if (failed_rise_edge < 0 || failed_rise_edge > mask_change_edge - 4) begin
      fail($sformatf("%s: bank_failed rose at edge %0d, mask changed at %0d", what, failed_rise_edge, mask_change_edge));
    end
  endtask

  task automatic check_throttle_trail(input string what);
    if (failed_fall_edge < mask_change_edge - 3) begin
      fail($sformatf("%s: bank_failed fell at edge %0d, mask changed at %0d", what, failed_fall_edge, mask_change_edge));
    end
  endtask

  // pready must stay low until the register file is valid
  always @(negedge pclk) begin
    if (pready && !dut.p_valid) begin
      fail("pready high while the register file is not valid");
    end
  end

  real slow_half [3] = '{1250.0, 1700.0, 2100.0};

  logic [11:0] unmapped [12] = '{12'h004, 12'h0FC, 12'h101, 12'h102, 12'h114, 12'h118,
                                 12'h11C, 12'h134, 12'h180, 12'h200, 12'h800, 12'hFFC};

  initial begin
    logic [31:0] data;
    logic        error;
    real         released;

    model_clear();

    // both resets at power-up
    repeat (6) @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b1;
    #(CLK_PERIOD * 3.7);
    rst_n = 1'b1;

    // first access waits for the defaults
    released = $realtime;
    check_read(12'h000, 32'h4550_4231, 1'b0);
    $display("INFO first read after power-up completed %0.1f pclk cycles after presetn rose",
             (last_completion - released) / PCLK_PERIOD);
    wait_core_matches("defaults after power-up");
    check_file_matches_model();

    // every register, with reserved bits set
    for (int p = 0; p < PARTS; p++) begin
      write_reg(reg_address(p, 0), 32'hFFFF_FC00 | (32'h201 << p), 1'b0);
      model_mask[p] = BANKS'(10'h201 << p);
      write_reg(reg_address(p, 4), 32'hFFFF_FF00 | {24'd0, 4'(9 - p), 4'hF}, 1'b0);
      model_en[p] = 1'b1;
      model_bank[p] = 4'(9 - p);
      write_reg(reg_address(p, 8), 32'hA5A5_0000 + 32'(p), 1'b0);
      model_pattern[p][31:0] = 32'hA5A5_0000 + 32'(p);
      write_reg(reg_address(p, 12), 32'h5A5A_0000 + 32'(p), 1'b0);
      model_pattern[p][63:32] = 32'h5A5A_0000 + 32'(p);
    end
    check_file_matches_model();
    wait_core_matches("every register");

    // refused writes change nothing
    for (int p = 0; p < PARTS; p++) begin
      write_reg(reg_address(p, 0), 32'h0000_0007, 1'b1);
      write_reg(reg_address(p, 0), 32'h0000_03FF, 1'b1);
      write_reg(reg_address(p, 4), 32'h0000_00A1, 1'b1);
      write_reg(reg_address(p, 4), 32'h0000_00F0, 1'b1);
      write_reg(reg_address(p, 16), 32'h1234_5678, 1'b1);
    end
    write_reg(12'h000, 32'h0, 1'b1);
    check_file_matches_model();
    wait_core_matches("refused writes");

    // addresses outside the map
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 32'h0, 1'b1);
      write_reg(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_file_matches_model();

    // all masks clear before the throttle checks
    for (int p = 0; p < PARTS; p++) begin
      write_reg(reg_address(p, 0), 32'h0, 1'b0);
      model_mask[p] = '0;
    end
    wait_core_matches("masks cleared");
    repeat (10) @(negedge clk);

    // bound from write completion to the core, over many pclk and clk phases
    for (int n = 0; n < 40; n++) begin
      int p;
      p = (n / 2) % PARTS;
      timed_write(p, 0, (n % 2 == 0) ? {22'd0, 10'h001 << (n % BANKS)} : 32'd0);
      if (n % 2 == 0) begin
        check_throttle_lead("mask from none to one");
      end else begin
        check_throttle_trail("mask from one to none");
      end
      timed_write(p, 8, $urandom());
      repeat ($urandom_range(7)) @(negedge clk);
    end
    $display("FIGURE in_force_clk_cycles %0.2f", worst_in_force);
    $display("FIGURE none_before_clk_cycles %0.2f", best_none_before);

    // counters
    events_on = 1'b1;
    repeat (6) begin
      repeat ($urandom_range(40)) @(negedge pclk);
      check_counts("counting");
    end
    events_on = 1'b0;
    repeat (20) @(negedge pclk);
    check_counts("after the last event");
    for (int p = 0; p < PARTS; p++) begin
      read_reg(reg_address(p, 16), data, error);
      if (data != event_total[p] || event_total[p] == 0) begin
        fail($sformatf("ERR_COUNT_%0d = %0d, %0d events", p, data, event_total[p]));
      end
    end

    // APB reset alone keeps the core's settings and counts, and reloads them
    set_nonzero_settings();
    events_on = 1'b1;
    apb_reset_pulse(3);
    check_file_matches_model();
    wait_core_matches("APB reset alone");
    check_counts("after APB reset");
    events_on = 1'b0;

    // core reset alone keeps the register file, reloads the core and clears counts
    set_nonzero_settings();
    events_on = 1'b1;
    core_reset_pulse(5);
    @(negedge clk);
    if (cfg_valid || fail_mask != '0 || inject_en != '0 || inject_pattern != '0) begin
      fail("core outputs not at defaults during the core reset");
    end
    for (int p = 0; p < PARTS; p++) begin
      if (dut.error_count[p] != 0) begin
        fail("counters not cleared by the core reset");
      end
    end
    wait_valid_again();
    wait_core_matches("core reset alone");
    check_file_matches_model();
    check_counts("after core reset");
    events_on = 1'b0;

    // a write in the first cycle after an APB reset waits, then wins over the reload
    set_nonzero_settings();
    apb_reset_pulse(2);
    released = $realtime;
    write_reg(reg_address(2, 8), 32'hCAFE_F00D, 1'b0);
    model_pattern[2][31:0] = 32'hCAFE_F00D;
    $display("INFO write in the first cycle after presetn rose completed %0.1f pclk cycles later",
             (last_completion - released) / PCLK_PERIOD);
    wait_core_matches("write after APB reset");
    check_file_matches_model();

    // a write in the first cycle after a core reset reaches the core
    set_nonzero_settings();
    core_reset_pulse(4);
    write_reg(reg_address(1, 12), 32'hBEEF_0001, 1'b0);
    model_pattern[1][63:32] = 32'hBEEF_0001;
    wait_valid_again();
    wait_core_matches("write after core reset");
    check_file_matches_model();

    // APB reset during the settings transfer of a completed write
    set_nonzero_settings();
    write_reg(reg_address(3, 0), 32'h0000_0300, 1'b0);
    model_mask[3] = 10'h300;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    wait_valid_again();
    wait_core_matches("APB reset after a write");
    check_file_matches_model();

    // both resets overlapping, APB first: defaults on both sides
    set_nonzero_settings();
    #(PCLK_PERIOD * 0.37);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    model_clear();
    wait_valid_again();
    wait_core_matches("both resets, APB first");
    check_file_matches_model();

    // both resets overlapping, core first: defaults on both sides
    set_nonzero_settings();
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    repeat (200) @(posedge clk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    presetn = 1'b1;
    model_clear();
    wait_valid_again();
    wait_core_matches("both resets, core first");
    check_file_matches_model();

    // both resets together, with a write in the first cycle after them
    set_nonzero_settings();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    write_reg(reg_address(0, 4), 32'h0000_0051, 1'b0);
    model_clear();
    model_en[0] = 1'b1;
    model_bank[0] = 4'd5;
    wait_valid_again();
    wait_core_matches("both resets with a write after them");
    check_file_matches_model();

    // core reset pulses at every phase of a settings transfer
    for (int n = 0; n < 24; n++) begin
      fork
        write_reg(reg_address(n % PARTS, 8), 32'(n * 32'h0101_0101), 1'b0);
        begin
          #(real'(n) * CLK_PERIOD * 2.1);
          core_reset_pulse(2 + n % 3);
        end
      join
      model_pattern[n % PARTS][31:0] = 32'(n * 32'h0101_0101);
      wait_valid_again();
      wait_core_matches("core reset during a transfer");
    end
    check_file_matches_model();

    // APB reset pulses at every phase of a settings transfer
    for (int n = 0; n < 24; n++) begin
      fork
        write_reg(reg_address(n % PARTS, 12), 32'(n * 32'h1111_0001), 1'b0);
        begin
          #(real'(n) * PCLK_PERIOD * 0.45);
          apb_reset_pulse(1 + n % 2);
        end
      join
      model_pattern[n % PARTS][63:32] = 32'(n * 32'h1111_0001);
      wait_valid_again();
      wait_core_matches("APB reset during a transfer");
      check_file_matches_model();
    end

    // APB reset during transfers, with the core clock only two to four times faster
    // than pclk so that the handshakes meet the pclk edges at other phases
    foreach (slow_half[k]) begin
      clk_half = slow_half[k];
      for (int n = 0; n < 16; n++) begin
        fork
          write_reg(reg_address(n % PARTS, 0), {22'd0, 10'h001 << (n % BANKS)}, 1'b0);
          begin
            #(real'(n) * PCLK_PERIOD * 0.3);
            apb_reset_pulse(1);
          end
        join
        model_mask[n % PARTS] = 10'h001 << (n % BANKS);
        wait_valid_again();
        wait_core_matches("APB reset with a slow core clock");
        check_file_matches_model();
      end
    end
    clk_half = CLK_HALF;

    $display("FIGURE bound_writes %0d", bound_writes);
    $display("FIGURE worst_count_age_pclk_cycles %0.2f", worst_age);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000.0);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
