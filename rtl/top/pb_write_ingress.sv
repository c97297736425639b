// Write port registers and the write data broadcast pipeline
module pb_write_ingress
  import pb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_next,
  input  logic                  scan_en,

  // write port
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [CELL_BITS-1:0]  wr_data,
  input  logic [QUEUE_BITS-1:0] wr_queue,
  input  logic                  wr_start,
  input  logic                  wr_end,
  input  logic [BYTES_BITS-1:0] wr_bytes,

  // stage-1 control to the steering
  output logic                  ing_valid,
  output logic [QUEUE_BITS-1:0] ing_queue,
  output logic                  ing_start,
  output logic                  ing_end,
  output logic [BYTES_BITS-1:0] ing_bytes,
  input  logic                  wr_allow,

  // stage-4 data to the partitions
  output logic [CELL_BITS-1:0]  part_wr_data
);

  logic                 ready_q;
  logic                 accept;
  logic                 valid_2;
  logic                 valid_3;
  logic                 gclk_1;
  logic                 gclk_2;
  logic                 gclk_3;
  logic                 gclk_4;
  logic [CELL_BITS-1:0] data_1;
  logic [CELL_BITS-1:0] data_2;
  logic [CELL_BITS-1:0] data_3;

  // ready, registered from the steering
  // The register also takes the reset one cycle ahead, so that it is low from the first edge of a
  // reset and wr_ready comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= wr_allow && rst_n_next;
    end
  end

  assign wr_ready = ready_q;
  assign accept = wr_valid & wr_ready;

  // input register, control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
      ing_queue <= '0;
      ing_start <= 1'b0;
      ing_end <= 1'b0;
      ing_bytes <= '0;
    end else begin
      ing_valid <= accept;
      if (accept) begin
        ing_queue <= wr_queue;
        ing_start <= wr_start;
        ing_end <= wr_end;
        ing_bytes <= wr_bytes;
      end
    end
  end

  // valid of stages 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_2 <= ing_valid;
      valid_3 <= valid_2;
    end
  end

  // data stages, each clocked only when its cell moves
  pb_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (gclk_1)
  );

  pb_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gclk        (gclk_2)
  );

  pb_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gclk        (gclk_3)
  );

  pb_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gclk        (gclk_4)
  );

  always_ff @(posedge gclk_1) begin
    data_1 <= wr_data;
  end

  always_ff @(posedge gclk_2) begin
    data_2 <= data_1;
  end

  always_ff @(posedge gclk_3) begin
    data_3 <= data_2;
  end

  always_ff @(posedge gclk_4) begin
    part_wr_data <= data_3;
  end

endmodule
