// Partition of the packet buffer: ten banks with the RS(10,8) encoder, syndromes and erasure decoder.
// Every input is registered just inside the edge. A write reaches the banks at the next edge with
// its check words. A read samples the banks at the next edge, and its mask and injection setting
// travel with it through the bank data, syndrome and decoder stages to the response register.
module pb_partition
  import pb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,
  input  logic                        wr_valid,
  input  logic [ADDR_BITS-1:0]        wr_addr,
  input  logic [CELL_BITS-1:0]        wr_data,
  input  logic                        rd_valid,
  input  logic [ADDR_BITS-1:0]        rd_addr,
  input  logic [BANKS-1:0]            rd_fail_mask,
  output logic                        rsp_valid,
  output logic [CELL_BITS-1:0]        rsp_data,
  output logic                        rsp_error,
  output logic                        rsp_unchecked,
  input  logic                        cfg_inject_en,
  input  logic [3:0]                  cfg_inject_bank,
  input  logic [BANK_BITS-1:0]        cfg_inject_pattern,
  input  logic                        desc_in_valid,
  input  logic [DESC_BITS-1:0]        desc_in_data,
  output logic                        desc_out_valid,
  output logic [DESC_BITS-1:0]        desc_out_data
);

  // reset register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input registers
  logic                  wr_valid_q;
  logic [CELL_BITS-1:0]  wr_data_q;
  logic                  rd_valid_q;
  logic [ADDR_BITS-1:0]  bank_addr_q;
  logic                  bank_enable_q;
  logic [BANKS-1:0]      rd_mask_q;
  logic                  inject_en_q;
  logic [3:0]            inject_bank_q;
  logic [BANK_BITS-1:0]  inject_pattern_q;

  // The write data register loads every cycle. Its data is used only in the cycle after wr_valid, and
  // the top holds the bus between writes, so it has no enable and no clock gate, whose enable would come
  // straight from the port.
  always_ff @(posedge clk) begin
    wr_data_q <= wr_data;
  end

  // The request registers have no reset, so a request sampled at the first edge with rst_n high
  // is served. The registered reset stops the bank access and clears the read stages behind them.
  always_ff @(posedge clk) begin
    wr_valid_q <= wr_valid;
    rd_valid_q <= rd_valid;
    bank_addr_q <= wr_valid ? wr_addr : rd_addr;
    bank_enable_q <= rst_n && (wr_valid || rd_valid);
    rd_mask_q <= rd_fail_mask;
    inject_en_q <= cfg_inject_en;
    inject_bank_q <= cfg_inject_bank;
    inject_pattern_q <= cfg_inject_pattern;
  end

`ifndef SYNTHESIS
  // The checks below start at the first reset, not in the power-up state. A low rst_n_q counts as a
  // reset only from the second edge on, because before the first edge it holds its power-up value, and
  // the requests registered at that edge come from top flops that no reset has reached yet.
  bit rst_n_q_loaded;
  bit reset_seen;

  initial begin
    rst_n_q_loaded = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    rst_n_q_loaded <= 1'b1;
    if (rst_n_q_loaded && !rst_n_q) begin
      reset_seen <= 1'b1;
    end
  end

  // The top never reads and writes one partition in the same cycle. If it did, the write would
  // take the banks and the read would return the old row at the write address.
  assert property (@(posedge clk) disable iff (!rst_n_q || !reset_seen) !(wr_valid_q && rd_valid_q));
`endif

  // bank access
  logic [2*BANK_BITS-1:0]              check_words;
  logic [BANKS-1:0][BANK_BITS-1:0]     bank_wdata;
  logic [BANKS-1:0][BANK_BITS-1:0]     bank_rdata;

  // The bank address and enable are chosen ahead of their registers, so that only wire and buffers
  // lie between a register and the ten banks, which span the partition's height.

  pb_rs_encoder u_encoder (
    .data  (wr_data_q),
    .check (check_words)
  );

  assign bank_wdata = {check_words, wr_data_q};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pb_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_enable_q),
      .we    (wr_valid_q),
      .addr  (bank_addr_q),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // read in the banks
  logic                 read_valid_1;
  logic [BANKS-1:0]     mask_1;
  logic [BANKS-1:0]     inject_select_1;
  logic [BANK_BITS-1:0] inject_pattern_1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid_1 <= 1'b0;
    end else begin
      read_valid_1 <= rd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mask_1 <= rd_mask_q;
    for (int bank = 0; bank < BANKS; bank++) begin
      inject_select_1[bank] <= inject_en_q && (inject_bank_q == 4'(bank));
    end
    inject_pattern_1 <= inject_pattern_q;
  end

  // bank data register, injection applied on the way in
  logic                            read_valid_2;
  logic [BANKS-1:0]                mask_2;
  logic [BANKS-1:0][BANK_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_data
    logic                 bank_data_clk;
    logic [BANK_BITS-1:0] word_q;

    pb_clock_gate u_bank_data_gate (
      .clk         (clk),
      .enable      (read_valid_1),
      .test_enable (scan_en),
      .gclk        (bank_data_clk)
    );

    always_ff @(posedge bank_data_clk) begin
      word_q <= bank_rdata[bank] ^ (inject_pattern_1 & {BANK_BITS{inject_select_1[bank]}});
    end

    assign bank_data[bank] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    mask_2 <= mask_1;
  end

  // syndrome register
  logic [BANK_BITS-1:0]   s0;
  logic [BANK_BITS-1:0]   s1;
  logic [BANK_BITS/8-1:0] nonzero;
  logic                   read_valid_3;
  logic [BANK_BITS-1:0]   syndrome_s0;
  logic [BANK_BITS-1:0]   syndrome_s1;
  logic [BANK_BITS/8-1:0] syndrome_nonzero;
  logic [CELL_BITS-1:0]   syndrome_data;
  logic                   syndrome_clk;

  pb_syndrome u_syndrome (
    .row     (bank_data),
    .erased  (mask_2),
    .s0      (s0),
    .s1      (s1),
    .nonzero (nonzero)
  );

  pb_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (read_valid_2),
    .test_enable (scan_en),
    .gclk        (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_s0 <= s0;
    syndrome_s1 <= s1;
    syndrome_nonzero <= nonzero;
    syndrome_data <= bank_data[DATA_BANKS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_3 <= read_valid_2;
    end
  end

  // decoder
  logic                 result_valid;
  logic [CELL_BITS-1:0] result_data;
  logic                 result_error;
  logic                 result_unchecked;

  pb_erasure_decoder u_decoder (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .plan_valid       (read_valid_2),
    .plan_mask        (mask_2),
    .syndrome_valid   (read_valid_3),
    .syndrome_s0      (syndrome_s0),
    .syndrome_s1      (syndrome_s1),
    .syndrome_nonzero (syndrome_nonzero),
    .syndrome_data    (syndrome_data),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_error     (result_error),
    .result_unchecked (result_unchecked)
  );

  // response register
  logic                 rsp_valid_q;
  logic [CELL_BITS-1:0] rsp_data_q;
  logic                 rsp_error_q;
  logic                 rsp_unchecked_q;
  logic                 rsp_data_clk;

  // Idle responses are zero, so the top can OR the four partitions' buses. The data register loads
  // zero in the cycle after each response and during reset, so the valid gates no output bus.
  logic rsp_data_load;
  logic result_take;

  assign result_take = result_valid && rst_n_q;
  assign rsp_data_load = result_valid || rsp_valid_q || !rst_n_q;

  pb_clock_gate u_rsp_data_gate (
    .clk         (clk),
    .enable      (rsp_data_load),
    .test_enable (scan_en),
    .gclk        (rsp_data_clk)
  );

  always_ff @(posedge rsp_data_clk) begin
    rsp_data_q <= result_data & {CELL_BITS{result_take}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rsp_valid_q <= 1'b0;
      rsp_error_q <= 1'b0;
      rsp_unchecked_q <= 1'b0;
    end else begin
      rsp_valid_q <= result_valid;
      rsp_error_q <= result_error;
      rsp_unchecked_q <= result_unchecked;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;
  assign rsp_error = rsp_error_q && rsp_valid_q;
  assign rsp_unchecked = rsp_unchecked_q && rsp_valid_q;

  // descriptor feedthrough
  pb_desc_stage u_desc_stage (
    .clk       (clk),
    .in_valid  (desc_in_valid),
    .in_data   (desc_in_data),
    .out_valid (desc_out_valid),
    .out_data  (desc_out_data)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
