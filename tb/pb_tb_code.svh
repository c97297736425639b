// RS(10,8) over GF(2^8) and the decoder's outcome for a mask and an injection

logic [7:0] gf_exp [0:511];
logic [7:0] gf_log [0:255];

function automatic void gf_init();
  logic [8:0] value;
  value = 9'd1;
  for (int power = 0; power < 255; power++) begin
    gf_exp[power] = value[7:0];
    gf_log[value[7:0]] = 8'(power);
    value = value << 1;
    if (value[8]) begin
      value = value ^ 9'h11D;
    end
  end
  for (int power = 255; power < 512; power++) begin
    gf_exp[power] = gf_exp[power - 255];
  end
  gf_log[0] = 8'd0;
endfunction

function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
  if (a == 8'd0 || b == 8'd0) begin
    return 8'd0;
  end
  return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
endfunction

function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
  if (a == 8'd0) begin
    return 8'd0;
  end
  return gf_exp[int'(gf_log[a]) + 255 - int'(gf_log[b])];
endfunction

function automatic logic [7:0] gf_alpha(input int power);
  return gf_exp[power % 255];
endfunction

// row of ten bank words
typedef logic [639:0] row_t;

typedef struct packed {
  logic [511:0] data;
  logic error;
  logic unchecked;
} outcome_t;

// Erased symbols are rebuilt in the row, so the encoder is this decoder with
// banks 8 and 9 erased.
function automatic void rs_decode(inout row_t row, input logic [9:0] mask, output logic error);
  logic [7:0] symbol [10];
  logic [7:0] s0;
  logic [7:0] s1;
  int erased [2];
  int count;

  count = 0;
  for (int bank = 0; bank < 10; bank++) begin
    if (mask[bank] && count < 2) begin
      erased[count] = bank;
      count++;
    end
  end

  error = 1'b0;
  for (int lane = 0; lane < 8; lane++) begin
    s0 = 8'd0;
    s1 = 8'd0;
    for (int bank = 0; bank < 10; bank++) begin
      symbol[bank] = row[64 * bank + 8 * lane +: 8];
      if (!mask[bank]) begin
        s0 = s0 ^ symbol[bank];
        s1 = s1 ^ gf_mul(gf_alpha(bank), symbol[bank]);
      end
    end

    case (count)
      0: begin
        if (s0 != 8'd0 || s1 != 8'd0) begin
          error = 1'b1;
        end
      end
      1: begin
        symbol[erased[0]] = s0;
        if ((s1 ^ gf_mul(gf_alpha(erased[0]), s0)) != 8'd0) begin
          error = 1'b1;
        end
      end
      default: begin
        symbol[erased[0]] = gf_div(s1 ^ gf_mul(gf_alpha(erased[1]), s0),
                                   gf_alpha(erased[0]) ^ gf_alpha(erased[1]));
        symbol[erased[1]] = s0 ^ symbol[erased[0]];
      end
    endcase

    for (int bank = 0; bank < 10; bank++) begin
      row[64 * bank + 8 * lane +: 8] = symbol[bank];
    end
  end
endfunction

function automatic row_t rs_encode(input logic [511:0] data);
  row_t row;
  logic unused;
  row = {128'd0, data};
  rs_decode(row, 10'h300, unused);
  return row;
endfunction

// partition outcome under one setting
function automatic outcome_t rs_outcome(input logic [511:0] data, input logic [9:0] mask,
                                        input logic inject_en, input logic [3:0] inject_bank,
                                        input logic [63:0] inject_pattern);
  row_t row;
  outcome_t outcome;
  row = rs_encode(data);
  if (inject_en && inject_bank < 4'd10) begin
    row[64 * inject_bank +: 64] = row[64 * inject_bank +: 64] ^ inject_pattern;
  end
  rs_decode(row, mask, outcome.error);
  outcome.data = row[511:0];
  outcome.unchecked = ($countones(mask) == 2);
  return outcome;
endfunction
