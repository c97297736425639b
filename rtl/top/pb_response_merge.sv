// One link of the response merge chain, kept as its own module so that each OR sits under its partition
module pb_response_merge
  import pb_pkg::*;
(
  input  logic [CELL_BITS-1:0] upstream,
  input  logic [CELL_BITS-1:0] local_data,
  output logic [CELL_BITS-1:0] merged
);

  assign merged = upstream | local_data;

endmodule
