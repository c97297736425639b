// One register stage of the descriptor bus
module pb_desc_stage
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 in_valid,
  input  logic [DESC_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [DESC_BITS-1:0] out_data
);

  // No reset, so the bus keeps its fixed latency through a core reset. No clock gate either: its enable
  // would come straight from the previous stage's port, and a gate is clocked some 130 ps ahead of the
  // registers it drives, which took that much of the port budget.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
