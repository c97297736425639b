// Stand-in for pb_write_ingress: write port register and registered ready
module tb_ingress
  import pb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [QUEUE_BITS-1:0] wr_queue,
  input  logic                  wr_start,
  input  logic                  wr_end,
  input  logic [BYTES_BITS-1:0] wr_bytes,

  input  logic                  wr_allow,

  output logic                  ing_valid,
  output logic [QUEUE_BITS-1:0] ing_queue,
  output logic                  ing_start,
  output logic                  ing_end,
  output logic [BYTES_BITS-1:0] ing_bytes
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
      ing_valid <= 1'b0;
    end else begin
      wr_ready <= wr_allow;
      ing_valid <= wr_valid && wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    ing_queue <= wr_queue;
    ing_start <= wr_start;
    ing_end <= wr_end;
    ing_bytes <= wr_bytes;
  end

endmodule
