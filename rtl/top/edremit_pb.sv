// Edremit-PB packet buffer top level
module edremit_pb
  import pb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // write
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [CELL_BITS-1:0]   wr_data,
  input  logic [QUEUE_BITS-1:0]  wr_queue,
  input  logic                   wr_start,
  input  logic                   wr_end,
  input  logic [BYTES_BITS-1:0]  wr_bytes,

  // dequeue
  input  logic                   dq_valid,
  output logic                   dq_ready,
  input  logic [QUEUE_BITS-1:0]  dq_queue,

  // read
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [CELL_BITS-1:0]   rd_data,
  output logic [QUEUE_BITS-1:0]  rd_queue,
  output logic                   rd_start,
  output logic                   rd_end,
  output logic [BYTES_BITS-1:0]  rd_bytes,
  output logic                   rd_empty,
  output logic                   rd_error,
  output logic                   rd_unchecked,

  // descriptor bus
  input  logic                   desc_in_valid,
  input  logic [DESC_BITS-1:0]   desc_in_data,
  output logic                   desc_out_valid,
  output logic [DESC_BITS-1:0]   desc_out_data,

  // APB
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr
);

  logic                                c_rst_n;
  logic                                c_rst_n_next;
  logic                                c_apb_rst_n;
  logic                                p_rst_n;

  // write path
  logic                                ing_valid;
  logic [QUEUE_BITS-1:0]               ing_queue;
  logic                                ing_start;
  logic                                ing_end;
  logic [BYTES_BITS-1:0]               ing_bytes;
  logic                                wr_allow;
  logic [CELL_BITS-1:0]                part_wr_data;
  logic [PARTS-1:0]                    part_wr_valid;
  logic [ADDR_BITS-1:0]                part_wr_addr;
  logic                                enq_valid;
  logic [QUEUE_BITS-1:0]               enq_queue;
  logic [PTR_BITS-1:0]                 enq_ptr;
  logic                                enq_start;
  logic                                enq_end;
  logic [BYTES_BITS-1:0]               enq_bytes;

  // free lists
  logic [PARTS-1:0][8:0]               free_count;
  logic [PARTS-1:0][ADDR_BITS-1:0]     pop_addr;
  logic [PARTS-1:0]                    pop;
  logic [PARTS-1:0]                    free_ready;
  logic [PARTS-1:0]                    free_push;
  logic [ADDR_BITS-1:0]                free_push_addr;
  logic                                list_ready;

  // read path
  logic                                dq_accept_valid;
  logic [QUEUE_BITS-1:0]               dq_accept_queue;
  logic                                read_valid;
  logic [PART_BITS-1:0]                read_part;
  logic [PARTS-1:0]                    part_rd_valid;
  logic [ADDR_BITS-1:0]                part_rd_addr;
  logic [PARTS-1:0][BANKS-1:0]         part_rd_fail_mask;
  logic                                tag_valid;
  logic                                tag_empty;
  logic [PART_BITS-1:0]                tag_part;
  logic [QUEUE_BITS-1:0]               tag_queue;
  logic                                tag_start;
  logic                                tag_end;
  logic [BYTES_BITS-1:0]               tag_bytes;
  logic [PARTS-1:0]                    rsp_valid;
  logic [PARTS-1:0][CELL_BITS-1:0]     rsp_data;
  logic [PARTS-1:0]                    rsp_error;
  logic [PARTS-1:0]                    rsp_unchecked;
  logic [PARTS-1:0]                    error_event;
  logic                                core_ready;
  logic                                degraded;

  // settings
  logic                                cfg_valid;
  logic [PARTS-1:0][BANKS-1:0]         fail_mask;
  logic [PARTS-1:0]                    inject_en;
  logic [PARTS-1:0][3:0]               inject_bank;
  logic [PARTS-1:0][BANK_BITS-1:0]     inject_pattern;
  logic                                bank_failed;

  // descriptor bus, west stage, four partitions, east stage
  logic [PARTS:0]                      desc_valid;
  logic [PARTS:0][DESC_BITS-1:0]       desc_data;

  // resets
  pb_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (c_rst_n),
    .rst_n_next (c_rst_n_next)
  );

  pb_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (p_rst_n),
    .rst_n_next ()
  );

  // APB reset as the clk domain sees it
  pb_reset_sync u_apb_reset_core (
    .clk        (clk),
    .rst_n      (presetn),
    .rst_n_sync (c_apb_rst_n),
    .rst_n_next ()
  );

  // write side
  pb_write_ingress u_ingress (
    .clk          (clk),
    .rst_n        (c_rst_n),
    .rst_n_next   (c_rst_n_next),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_queue     (wr_queue),
    .wr_start     (wr_start),
    .wr_end       (wr_end),
    .wr_bytes     (wr_bytes),
    .ing_valid    (ing_valid),
    .ing_queue    (ing_queue),
    .ing_start    (ing_start),
    .ing_end      (ing_end),
    .ing_bytes    (ing_bytes),
    .wr_allow     (wr_allow),
    .part_wr_data (part_wr_data)
  );

  pb_write_steer u_steer (
    .clk           (clk),
    .rst_n         (c_rst_n),
    .ing_valid     (ing_valid),
    .ing_queue     (ing_queue),
    .ing_start     (ing_start),
    .ing_end       (ing_end),
    .ing_bytes     (ing_bytes),
    .free_count    (free_count),
    .pop_addr      (pop_addr),
    .pop           (pop),
    .list_ready    (list_ready),
    .cfg_valid     (cfg_valid),
    .read_valid    (read_valid),
    .read_part     (read_part),
    .wr_allow      (wr_allow),
    .part_wr_valid (part_wr_valid),
    .part_wr_addr  (part_wr_addr),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_ptr       (enq_ptr),
    .enq_start     (enq_start),
    .enq_end       (enq_end),
    .enq_bytes     (enq_bytes)
  );

  // free lists
  pb_free_list u_free_list0 (
    .clk       (clk),
    .rst_n     (c_rst_n),
    .push      (free_push[0]),
    .push_addr (free_push_addr),
    .pop       (pop[0]),
    .pop_addr  (pop_addr[0]),
    .count     (free_count[0]),
    .ready     (free_ready[0])
  );

  pb_free_list u_free_list1 (
    .clk       (clk),
    .rst_n     (c_rst_n),
    .push      (free_push[1]),
    .push_addr (free_push_addr),
    .pop       (pop[1]),
    .pop_addr  (pop_addr[1]),
    .count     (free_count[1]),
    .ready     (free_ready[1])
  );

  pb_free_list u_free_list2 (
    .clk       (clk),
    .rst_n     (c_rst_n),
    .push      (free_push[2]),
    .push_addr (free_push_addr),
    .pop       (pop[2]),
    .pop_addr  (pop_addr[2]),
    .count     (free_count[2]),
    .ready     (free_ready[2])
  );

  pb_free_list u_free_list3 (
    .clk       (clk),
    .rst_n     (c_rst_n),
    .push      (free_push[3]),
    .push_addr (free_push_addr),
    .pop       (pop[3]),
    .pop_addr  (pop_addr[3]),
    .count     (free_count[3]),
    .ready     (free_ready[3])
  );

  assign list_ready = &free_ready;

  // queues
  pb_queue_mgr u_queue_mgr (
    .clk               (clk),
    .rst_n             (c_rst_n),
    .dq_accept_valid   (dq_accept_valid),
    .dq_accept_queue   (dq_accept_queue),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_ptr           (enq_ptr),
    .enq_start         (enq_start),
    .enq_end           (enq_end),
    .enq_bytes         (enq_bytes),
    .fail_mask         (fail_mask),
    .read_valid        (read_valid),
    .read_part         (read_part),
    .part_rd_valid     (part_rd_valid),
    .part_rd_addr      (part_rd_addr),
    .part_rd_fail_mask (part_rd_fail_mask),
    .tag_valid         (tag_valid),
    .tag_empty         (tag_empty),
    .tag_part          (tag_part),
    .tag_queue         (tag_queue),
    .tag_start         (tag_start),
    .tag_end           (tag_end),
    .tag_bytes         (tag_bytes),
    .free_push         (free_push),
    .free_push_addr    (free_push_addr)
  );

  // read side
  assign core_ready = list_ready & cfg_valid;
  assign degraded = (RECON_LANES < 8) & bank_failed;

  pb_read_return u_read_return (
    .clk             (clk),
    .rst_n           (c_rst_n),
    .rst_n_next      (c_rst_n_next),
    .scan_en         (scan_en),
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

  // registers
  pb_apb_regs u_apb_regs (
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

  // descriptor stages at the west and east ends
  pb_desc_stage u_desc_west (
    .clk       (clk),
    .in_valid  (desc_in_valid),
    .in_data   (desc_in_data),
    .out_valid (desc_valid[0]),
    .out_data  (desc_data[0])
  );

  pb_desc_stage u_desc_east (
    .clk       (clk),
    .in_valid  (desc_valid[PARTS]),
    .in_data   (desc_data[PARTS]),
    .out_valid (desc_out_valid),
    .out_data  (desc_out_data)
  );

  // partitions, west to east
  pb_partition u_part0 (
    .clk                (clk),
    .rst_n              (c_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out           (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .wr_valid           (part_wr_valid[0]),
    .wr_addr            (part_wr_addr),
    .wr_data            (part_wr_data),
    .rd_valid           (part_rd_valid[0]),
    .rd_addr            (part_rd_addr),
    .rd_fail_mask       (part_rd_fail_mask[0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_data           (rsp_data[0]),
    .rsp_error          (rsp_error[0]),
    .rsp_unchecked      (rsp_unchecked[0]),
    .cfg_inject_en      (inject_en[0]),
    .cfg_inject_bank    (inject_bank[0]),
    .cfg_inject_pattern (inject_pattern[0]),
    .desc_in_valid      (desc_valid[0]),
    .desc_in_data       (desc_data[0]),
    .desc_out_valid     (desc_valid[1]),
    .desc_out_data      (desc_data[1])
  );

  pb_partition u_part1 (
    .clk                (clk),
    .rst_n              (c_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out           (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .wr_valid           (part_wr_valid[1]),
    .wr_addr            (part_wr_addr),
    .wr_data            (part_wr_data),
    .rd_valid           (part_rd_valid[1]),
    .rd_addr            (part_rd_addr),
    .rd_fail_mask       (part_rd_fail_mask[1]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_data           (rsp_data[1]),
    .rsp_error          (rsp_error[1]),
    .rsp_unchecked      (rsp_unchecked[1]),
    .cfg_inject_en      (inject_en[1]),
    .cfg_inject_bank    (inject_bank[1]),
    .cfg_inject_pattern (inject_pattern[1]),
    .desc_in_valid      (desc_valid[1]),
    .desc_in_data       (desc_data[1]),
    .desc_out_valid     (desc_valid[2]),
    .desc_out_data      (desc_data[2])
  );

  pb_partition u_part2 (
    .clk                (clk),
    .rst_n              (c_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out           (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .wr_valid           (part_wr_valid[2]),
    .wr_addr            (part_wr_addr),
    .wr_data            (part_wr_data),
    .rd_valid           (part_rd_valid[2]),
    .rd_addr            (part_rd_addr),
    .rd_fail_mask       (part_rd_fail_mask[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_data           (rsp_data[2]),
    .rsp_error          (rsp_error[2]),
    .rsp_unchecked      (rsp_unchecked[2]),
    .cfg_inject_en      (inject_en[2]),
    .cfg_inject_bank    (inject_bank[2]),
    .cfg_inject_pattern (inject_pattern[2]),
    .desc_in_valid      (desc_valid[2]),
    .desc_in_data       (desc_data[2]),
    .desc_out_valid     (desc_valid[3]),
    .desc_out_data      (desc_data[3])
  );

  pb_partition u_part3 (
    .clk                (clk),
    .rst_n              (c_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out           (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .wr_valid           (part_wr_valid[3]),
    .wr_addr            (part_wr_addr),
    .wr_data            (part_wr_data),
    .rd_valid           (part_rd_valid[3]),
    .rd_addr            (part_rd_addr),
    .rd_fail_mask       (part_rd_fail_mask[3]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_data           (rsp_data[3]),
    .rsp_error          (rsp_error[3]),
    .rsp_unchecked      (rsp_unchecked[3]),
    .cfg_inject_en      (inject_en[3]),
    .cfg_inject_bank    (inject_bank[3]),
    .cfg_inject_pattern (inject_pattern[3]),
    .desc_in_valid      (desc_valid[3]),
    .desc_in_data       (desc_data[3]),
    .desc_out_valid     (desc_valid[4]),
    .desc_out_data      (desc_data[4])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_SCAN_CHAINS] = '0;

endmodule
