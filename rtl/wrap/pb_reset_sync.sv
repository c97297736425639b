// Reset synchronizer: asynchronous assertion at the first two flops, then two plain flops.
// rst_n_next is the synchronized reset one cycle ahead, for registered ready outputs.
module pb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync,
  output logic rst_n_next
);

  logic [1:0] stage;
  logic [1:0] retime;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The assertion edge reaches stage[1] at an untimed moment, so two plain flops
  // retime it before any functional flop or ready output sees it.
  always_ff @(posedge clk) begin
    retime <= {retime[0], stage[1]};
  end

  assign rst_n_sync = retime[1];
  assign rst_n_next = retime[0];

endmodule
