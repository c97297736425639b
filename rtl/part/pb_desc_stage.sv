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

  // The gate enable comes straight from the previous stage, so there is one gate for each 32 bits,
  // each with a shallow subtree below it.
  localparam int GATE_BITS = 32;

  logic [DESC_BITS/GATE_BITS-1:0] data_clk;

  // No reset, so the bus keeps its fixed latency through a core reset.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  for (genvar group = 0; group < DESC_BITS / GATE_BITS; group++) begin : g_data
    logic [GATE_BITS-1:0] data_q;

    pb_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gclk        (data_clk[group])
    );

    always_ff @(posedge data_clk[group]) begin
      data_q <= in_data[group*GATE_BITS +: GATE_BITS];
    end

    assign out_data[group*GATE_BITS +: GATE_BITS] = data_q;
  end

endmodule
