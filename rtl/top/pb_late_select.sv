// Select among next states prepared from registers, by a signal that arrives late in the cycle. It is kept
// as its own module in synthesis, so that the select stays one mux level in front of the registers.
module pb_late_select #(
  parameter int WIDTH = 1,
  parameter int CHOICES = 2
) (
  input  logic [$clog2(CHOICES)-1:0]    select,
  input  logic [CHOICES-1:0][WIDTH-1:0] choice,
  output logic [WIDTH-1:0]              chosen
);

  assign chosen = choice[select];

endmodule
