// Stand-in for pb_read_return: dequeue port register and registered ready
module tb_read_return
  import pb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  dq_valid,
  output logic                  dq_ready,
  input  logic [QUEUE_BITS-1:0] dq_queue,

  input  logic                  core_ready,

  output logic                  dq_accept_valid,
  output logic [QUEUE_BITS-1:0] dq_accept_queue
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_ready <= 1'b0;
      dq_accept_valid <= 1'b0;
    end else begin
      dq_ready <= core_ready;
      dq_accept_valid <= dq_valid && dq_ready;
    end
  end

  always_ff @(posedge clk) begin
    dq_accept_queue <= dq_queue;
  end

endmodule
