// One register stage of the descriptor bus
module pb_desc_stage
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [DESC_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [DESC_BITS-1:0] out_data
);

  logic data_clk;

  pb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // No reset, so the bus keeps its fixed latency through a core reset.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
