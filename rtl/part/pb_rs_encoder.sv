// RS(10,8) check words of one cell, a constant XOR network
module pb_rs_encoder
  import pb_pkg::*;
(
  input  logic [CELL_BITS-1:0]   data,
  output logic [2*BANK_BITS-1:0] check
);

  localparam int CODEWORDS = BANK_BITS / 8;

  function automatic logic [7:0] gf_multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = left;
    for (int position = 0; position < 8; position++) begin
      if (right[position]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      power = gf_multiply(power, 8'h02);
    end
    return power;
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    logic [7:0] inverse;
    inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_multiply(value, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    return inverse;
  endfunction

  // Solving S0 = S1 = 0 for the two check symbols gives
  // c8 = sum (alpha^k + alpha^9) c_k / (alpha^8 + alpha^9) and
  // c9 = sum (alpha^k + alpha^8) c_k / (alpha^8 + alpha^9) over the data banks k.
  function automatic logic [DATA_BANKS-1:0][7:0] check_coefficients(int other_check_bank);
    logic [DATA_BANKS-1:0][7:0] coefficients;
    logic [7:0] scale;
    scale = gf_inverse(alpha_power(DATA_BANKS) ^ alpha_power(DATA_BANKS + 1));
    for (int bank = 0; bank < DATA_BANKS; bank++) begin
      coefficients[bank] = gf_multiply(alpha_power(bank) ^ alpha_power(other_check_bank), scale);
    end
    return coefficients;
  endfunction

  localparam logic [DATA_BANKS-1:0][7:0] BANK8_COEFFICIENTS = check_coefficients(DATA_BANKS + 1);
  localparam logic [DATA_BANKS-1:0][7:0] BANK9_COEFFICIENTS = check_coefficients(DATA_BANKS);

  logic [CODEWORDS-1:0][7:0] bank8_word;
  logic [CODEWORDS-1:0][7:0] bank9_word;

  always_comb begin
    for (int word = 0; word < CODEWORDS; word++) begin
      bank8_word[word] = 8'h00;
      bank9_word[word] = 8'h00;
      for (int bank = 0; bank < DATA_BANKS; bank++) begin
        bank8_word[word] ^= gf_multiply(data[BANK_BITS*bank + 8*word +: 8], BANK8_COEFFICIENTS[bank]);
        bank9_word[word] ^= gf_multiply(data[BANK_BITS*bank + 8*word +: 8], BANK9_COEFFICIENTS[bank]);
      end
    end
  end

  assign check = {bank9_word, bank8_word};

endmodule
