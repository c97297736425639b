// Masked syndromes S0' and S1' of the eight codewords of one row
module pb_syndrome
  import pb_pkg::*;
(
  input  logic [BANKS*BANK_BITS-1:0] row,
  input  logic [BANKS-1:0]           erased,
  output logic [BANK_BITS-1:0]       s0,
  output logic [BANK_BITS-1:0]       s1,
  output logic [BANK_BITS/8-1:0]     nonzero
);

  localparam int CODEWORDS = BANK_BITS / 8;

  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  logic [7:0] symbol;
  logic [7:0] weighted;

  // erased symbols count as zero
  always_comb begin
    for (int word = 0; word < CODEWORDS; word++) begin
      s0[8*word +: 8] = 8'h00;
      s1[8*word +: 8] = 8'h00;
      for (int bank = 0; bank < BANKS; bank++) begin
        symbol = row[BANK_BITS*bank + 8*word +: 8] & {8{!erased[bank]}};
        weighted = symbol;
        for (int step = 0; step < bank; step++) begin
          weighted = times_alpha(weighted);
        end
        s0[8*word +: 8] ^= symbol;
        s1[8*word +: 8] ^= weighted;
      end
      nonzero[word] = |{s0[8*word +: 8], s1[8*word +: 8]};
    end
  end

endmodule
