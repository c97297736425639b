// APB register file and its crossings to the core clock.
// The settings live in the pclk register file and move to the core as one bundle by
// a four-phase handshake, whose data the register file holds stable while the
// request or the synchronized acknowledge is high. The core keeps its own copy
// through an APB reset and asks for the settings again after a core reset. A
// second handshake runs in a loop and brings back the error counters, and after an
// APB reset its first answer reloads the register file from the core's copy.
module pb_apb_regs
  import pb_pkg::*;
(
  input  logic                             pclk,
  input  logic                             p_rst_n,
  input  logic                             clk,
  input  logic                             c_rst_n,
  input  logic                             c_apb_rst_n,
  input  logic                             scan_en,

  // APB3
  input  logic [11:0]                      paddr,
  input  logic                             psel,
  input  logic                             penable,
  input  logic                             pwrite,
  input  logic [31:0]                      pwdata,
  output logic [31:0]                      prdata,
  output logic                             pready,
  output logic                             pslverr,

  // settings in force in the core
  output logic                             cfg_valid,
  output logic [PARTS-1:0][BANKS-1:0]      fail_mask,
  output logic [PARTS-1:0]                 inject_en,
  output logic [PARTS-1:0][3:0]            inject_bank,
  output logic [PARTS-1:0][BANK_BITS-1:0]  inject_pattern,
  output logic                             bank_failed,

  input  logic [PARTS-1:0]                 error_event
);

  // settings of one partition: pattern, bank, enable, mask
  localparam int SETTING_BITS = BANK_BITS + 4 + 1 + BANKS;
  localparam int EN_BIT = BANKS;
  localparam int BANK_LSB = BANKS + 1;
  localparam int PATTERN_LSB = BANKS + 5;

  localparam logic [31:0] ID_VALUE = 32'h4550_4231;

  // Cycles from the arrival of a bundle to its use. The dequeue throttle must be
  // in force for four edges before a new mask reaches the read requests.
  localparam int SETTLE = 5;

  // register file (pclk)
  logic [PARTS-1:0][BANKS-1:0]             mask_reg;
  logic [PARTS-1:0]                        inject_en_reg;
  logic [PARTS-1:0][3:0]                   inject_bank_reg;
  logic [PARTS-1:0][BANK_BITS-1:0]         pattern_reg;
  logic [PARTS-1:0][SETTING_BITS-1:0]      bundle;
  logic                                    p_valid;
  logic                                    pready_q;

  // APB decode
  logic                                    id_hit;
  logic                                    part_hit;
  logic [PART_BITS-1:0]                    part;
  logic                                    mask_hit;
  logic                                    control_hit;
  logic                                    pattern_low_hit;
  logic                                    pattern_high_hit;
  logic                                    count_hit;
  logic [3:0]                              mask_ones;
  logic                                    write_legal;
  logic                                    setting_write;
  logic                                    refused;
  logic [31:0]                             read_value;
  logic                                    request;
  logic                                    commit;

  // settings handshake, pclk side
  logic                                    send_req;
  logic                                    send_ack_sync;
  logic                                    send_idle;
  logic                                    send_pending;
  logic                                    send_start;
  logic                                    core_valid_sync;

  // snapshot handshake, pclk side
  logic                                    snap_req;
  logic                                    snap_ack_sync;
  logic                                    snap_done;
  logic                                    reload;
  logic                                    count_gclk;
  logic [PARTS-1:0][31:0]                  count_reg;

  // settings handshake, core side
  logic                                    send_req_sync;
  logic [SETTLE:0]                         settle;
  logic                                    arrive;
  logic                                    take;
  logic                                    take_gclk;
  logic [PARTS-1:0][SETTING_BITS-1:0]      core_bundle;
  logic                                    update;
  logic [PARTS-1:0][BANKS-1:0]             core_mask;

  // snapshot handshake, core side
  logic                                    snap_req_sync;
  logic                                    snap_ack;
  logic                                    snap_gclk;
  logic [PARTS-1:0][31:0]                  error_count;
  logic [PARTS-1:0][31:0]                  snap_count;

  // ---------------------------------------------------------------------------
  // pclk domain

  // address decode
  assign id_hit = (paddr == 12'h000);
  assign part_hit = (paddr[11:7] == 5'b00010);
  assign part = paddr[6:5];
  assign mask_hit = part_hit & (paddr[4:0] == 5'h00);
  assign control_hit = part_hit & (paddr[4:0] == 5'h04);
  assign pattern_low_hit = part_hit & (paddr[4:0] == 5'h08);
  assign pattern_high_hit = part_hit & (paddr[4:0] == 5'h0C);
  assign count_hit = part_hit & (paddr[4:0] == 5'h10);

  always_comb begin
    mask_ones = '0;
    for (int b = 0; b < BANKS; b++) begin
      mask_ones = mask_ones + 4'(pwdata[b]);
    end
  end

  assign write_legal = (mask_hit & (mask_ones <= 4'd2))
                     | (control_hit & (pwdata[7:4] <= 4'd9))
                     | pattern_low_hit
                     | pattern_high_hit;
  assign setting_write = pwrite & write_legal;
  assign refused = pwrite ? !write_legal : !(id_hit | mask_hit | control_hit | pattern_low_hit | pattern_high_hit | count_hit);

  always_comb begin
    read_value = '0;
    if (id_hit) begin
      read_value = ID_VALUE;
    end
    if (mask_hit) begin
      read_value[BANKS-1:0] = mask_reg[part];
    end
    if (control_hit) begin
      read_value[0] = inject_en_reg[part];
      read_value[7:4] = inject_bank_reg[part];
    end
    if (pattern_low_hit) begin
      read_value = pattern_reg[part][31:0];
    end
    if (pattern_high_hit) begin
      read_value = pattern_reg[part][63:32];
    end
    if (count_hit) begin
      read_value = count_reg[part];
    end
  end

  // A transfer is taken in its setup phase or while it waits, and pready stays high
  // until its access phase. A setting write also waits for the settings handshake
  // to be idle, so that the bundle never changes while the core may sample it.
  assign send_idle = !send_req & !send_ack_sync;
  assign request = psel & !pready_q;
  assign commit = request & p_valid & (!setting_write | send_idle);

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready_q <= commit | (pready_q & psel & !penable);
      if (commit) begin
        pslverr <= refused;
        prdata <= (pwrite | refused) ? '0 : read_value;
      end
    end
  end

  assign pready = pready_q & p_rst_n;

  // Register file, without reset: after an APB reset it is loaded from the core's
  // copy, or with the defaults when the core holds no valid settings either.
  always_ff @(posedge pclk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (reload) begin
        mask_reg[p] <= core_valid_sync ? core_bundle[p][BANKS-1:0] : '0;
        inject_en_reg[p] <= core_valid_sync & core_bundle[p][EN_BIT];
        inject_bank_reg[p] <= core_valid_sync ? core_bundle[p][BANK_LSB +: 4] : '0;
        pattern_reg[p] <= core_valid_sync ? core_bundle[p][PATTERN_LSB +: BANK_BITS] : '0;
      end else if (commit & pwrite & (part == PART_BITS'(p))) begin
        if (mask_hit & write_legal) begin
          mask_reg[p] <= pwdata[BANKS-1:0];
        end
        if (control_hit & write_legal) begin
          inject_en_reg[p] <= pwdata[0];
          inject_bank_reg[p] <= pwdata[7:4];
        end
        if (pattern_low_hit) begin
          pattern_reg[p][31:0] <= pwdata;
        end
        if (pattern_high_hit) begin
          pattern_reg[p][63:32] <= pwdata;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      bundle[p] = {pattern_reg[p], inject_bank_reg[p], inject_en_reg[p], mask_reg[p]};
    end
  end

  // settings handshake, request side
  pb_sync u_send_ack_sync (
    .clk (pclk),
    .d   (settle[SETTLE]),
    .q   (send_ack_sync)
  );

  pb_sync u_core_valid_sync (
    .clk (pclk),
    .d   (cfg_valid),
    .q   (core_valid_sync)
  );

  // The core asks for the settings while it holds none. Defaults loaded by a
  // reload are also sent on their own, because the core may take an older bundle
  // just before core_valid_sync shows it.
  assign send_start = p_valid & (send_pending | !core_valid_sync) & send_idle & !commit;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      send_req <= 1'b0;
      send_pending <= 1'b0;
    end else begin
      if (send_start) begin
        send_req <= 1'b1;
      end else if (send_ack_sync) begin
        send_req <= 1'b0;
      end
      if ((commit & setting_write) | (reload & !core_valid_sync)) begin
        send_pending <= 1'b1;
      end else if (send_start) begin
        send_pending <= 1'b0;
      end
    end
  end

  // snapshot handshake, request side, repeated without end
  pb_sync u_snap_ack_sync (
    .clk (pclk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  assign snap_done = snap_req & snap_ack_sync;

  // The reload reads core_bundle directly. The core answers a request within a few
  // clk cycles, well inside the five pclk cycles of the shortest APB reset, so no
  // acknowledge from before the reset is still on its way. A settings transfer cut
  // by the reset may or may not have landed, and the reload reads whichever the core
  // holds. No new transfer starts until p_valid is set.
  assign reload = snap_done & !p_valid;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      snap_req <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      if (!snap_req & !snap_ack_sync) begin
        snap_req <= 1'b1;
      end else if (snap_done) begin
        snap_req <= 1'b0;
      end
      if (reload) begin
        p_valid <= 1'b1;
      end
    end
  end

  pb_clock_gate u_count_gate (
    .clk         (pclk),
    .enable      (snap_done),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    count_reg <= snap_count;
  end

  // ---------------------------------------------------------------------------
  // clk domain

  // settings handshake, answer side
  pb_sync u_send_req_sync (
    .clk (clk),
    .d   (send_req),
    .q   (send_req_sync)
  );

  // The acknowledge is the synchronized request delayed by SETTLE+1 flops that a
  // core reset does not touch. A core reset therefore never cuts a handshake or
  // takes one bundle twice, and the bundle is taken at the edge the acknowledge rises.
  // While the APB reset is low, seen through its own synchronizer in the clk domain, the request side
  // may still hold power-up values, so the chain is held clear: no bundle is taken and no acknowledge
  // goes back, and the core keeps the settings it has.
  always_ff @(posedge clk) begin
    if (!c_apb_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[SETTLE-1:0], send_req_sync};
    end
  end

  assign arrive = send_req_sync & !settle[0] & c_apb_rst_n;
  assign take = settle[SETTLE-1] & !settle[SETTLE];

  pb_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_gclk)
  );

  always_ff @(posedge take_gclk) begin
    core_bundle <= bundle;
  end

  // A bundle taken during a core reset is dropped and asked for again. An update ends when its
  // bundle is taken, or when the APB reset clears the settle chain, after which no take follows.
  always_ff @(posedge clk) begin
    if (!c_rst_n) begin
      cfg_valid <= 1'b0;
      update <= 1'b0;
      bank_failed <= 1'b0;
    end else begin
      if (take) begin
        cfg_valid <= 1'b1;
      end
      if (arrive) begin
        update <= 1'b1;
      end else if (take | !c_apb_rst_n) begin
        update <= 1'b0;
      end
      bank_failed <= update | (|core_mask);
    end
  end

  // An update in progress counts as a failed bank, so that the throttle at the
  // dequeue port starts before the new mask reaches the read requests, and ends
  // only after the old mask has left them.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      core_mask[p] = core_bundle[p][BANKS-1:0] & {BANKS{cfg_valid}};
      fail_mask[p] = core_mask[p];
      inject_en[p] = core_bundle[p][EN_BIT] & cfg_valid;
      inject_bank[p] = core_bundle[p][BANK_LSB +: 4] & {4{cfg_valid}};
      inject_pattern[p] = core_bundle[p][PATTERN_LSB +: BANK_BITS] & {BANK_BITS{cfg_valid}};
    end
  end

  // error counters
  always_ff @(posedge clk) begin
    if (!c_rst_n) begin
      error_count <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        error_count[p] <= error_count[p] + 32'(error_event[p]);
      end
    end
  end

  // snapshot handshake, answer side, with the same reset-free acknowledge
  pb_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
  end

  pb_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_req_sync & !snap_ack),
    .test_enable (scan_en),
    .gclk        (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snap_count <= error_count;
  end

endmodule
