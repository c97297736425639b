// Erasure decoder of one partition.
// A read's plan (the multiplier columns of a and b, where rebuilt symbols go, and which check
// applies) is looked up from its mask while the syndromes are formed, and is registered beside
// them. Each lane rebuilds one codeword from m = a S0' + b S1'. With eight lanes a read takes one
// pass. With fewer, every read waits a cycle in the hold register, and a read that needs the lanes
// takes its second pass from the syndrome and plan registers, which hold while no read follows.
module pb_erasure_decoder
  import pb_pkg::*;
#(
  parameter int LANES = RECON_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   plan_valid,
  input  logic [BANKS-1:0]       plan_mask,
  input  logic                   syndrome_valid,
  input  logic [BANK_BITS-1:0]   syndrome_s0,
  input  logic [BANK_BITS-1:0]   syndrome_s1,
  input  logic [BANK_BITS/8-1:0] syndrome_nonzero,
  input  logic [CELL_BITS-1:0]   syndrome_data,
  output logic                   result_valid,
  output logic [CELL_BITS-1:0]   result_data,
  output logic                   result_error,
  output logic                   result_unchecked
);

  localparam int CODEWORDS = BANK_BITS / 8;
  localparam int SECOND_PASS_LANES = CODEWORDS - LANES;

  typedef struct packed {
    logic [7:0][7:0]       columns_s0;
    logic [7:0][7:0]       columns_s1;
    logic [DATA_BANKS-1:0] keep;
    logic [DATA_BANKS-1:0] place_s0;
    logic [DATA_BANKS-1:0] place_combined;
    logic [DATA_BANKS-1:0] place_sum;
    logic                  check_combined;
  } lane_plan_t;

  typedef struct packed {
    lane_plan_t lane;
    logic       check_syndromes;
    logic       unchecked;
    logic       refused;
  } plan_t;

  typedef plan_t [BANKS-1:0][BANKS-1:0] plan_table_t;

  typedef struct packed {
    logic [DATA_BANKS-1:0][7:0] symbols;
    logic                       error;
  } lane_t;

  // GF(2^8) arithmetic, polynomial 0x11D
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

  // Column t holds factor * alpha^t, so factor * x is the XOR of the columns picked by the bits of x.
  function automatic logic [7:0][7:0] multiplier_columns(logic [7:0] factor);
    logic [7:0][7:0] columns;
    for (int position = 0; position < 8; position++) begin
      columns[position] = gf_multiply(factor, alpha_power(position));
    end
    return columns;
  endfunction

  function automatic logic [7:0] multiply_columns(logic [7:0][7:0] columns, logic [7:0] value);
    logic [7:0] product;
    product = 8'h00;
    for (int position = 0; position < 8; position++) begin
      product = product ^ (columns[position] & {8{value[position]}});
    end
    return product;
  endfunction

  // Plans by erased pair (first <= second), a single erasure on the diagonal.
  // One erasure i: c_i = S0', check m = alpha^i S0' + S1'.
  // Two erasures i < j: c_i = m = (alpha^j S0' + S1') / (alpha^i + alpha^j), c_j = S0' + m.
  function automatic plan_table_t plan_table();
    plan_table_t plans;
    logic [7:0] scale;
    for (int first = 0; first < BANKS; first++) begin
      for (int second = 0; second < BANKS; second++) begin
        plans[first][second] = '0;
      end
    end
    for (int first = 0; first < BANKS; first++) begin
      for (int second = first; second < BANKS; second++) begin
        if (first == second) begin
          plans[first][second].lane.columns_s0 = multiplier_columns(alpha_power(first));
          plans[first][second].lane.columns_s1 = multiplier_columns(8'h01);
          plans[first][second].lane.check_combined = 1'b1;
        end else begin
          scale = gf_inverse(alpha_power(first) ^ alpha_power(second));
          plans[first][second].lane.columns_s0 = multiplier_columns(gf_multiply(alpha_power(second), scale));
          plans[first][second].lane.columns_s1 = multiplier_columns(scale);
          plans[first][second].unchecked = 1'b1;
        end
        for (int bank = 0; bank < DATA_BANKS; bank++) begin
          plans[first][second].lane.keep[bank] = (bank != first) && (bank != second);
          plans[first][second].lane.place_s0[bank] = (first == second) && (bank == first);
          plans[first][second].lane.place_combined[bank] = (first != second) && (bank == first);
          plans[first][second].lane.place_sum[bank] = (first != second) && (bank == second);
        end
      end
    end
    return plans;
  endfunction

  localparam plan_table_t PLANS = plan_table();

  function automatic logic [DATA_BANKS-1:0][7:0] codeword_symbols(logic [CELL_BITS-1:0] data, int word);
    logic [DATA_BANKS-1:0][7:0] symbols;
    for (int bank = 0; bank < DATA_BANKS; bank++) begin
      symbols[bank] = data[BANK_BITS*bank + 8*word +: 8];
    end
    return symbols;
  endfunction

  // lane datapath
  function automatic lane_t rebuild(lane_plan_t plan, logic [7:0] s0, logic [7:0] s1,
                                    logic [DATA_BANKS-1:0][7:0] symbols);
    lane_t lane;
    logic [7:0] combined;
    logic [7:0] sum;
    combined = multiply_columns(plan.columns_s0, s0) ^ multiply_columns(plan.columns_s1, s1);
    sum = s0 ^ combined;
    for (int bank = 0; bank < DATA_BANKS; bank++) begin
      lane.symbols[bank] = (symbols[bank] & {8{plan.keep[bank]}})
                         | (s0 & {8{plan.place_s0[bank]}})
                         | (combined & {8{plan.place_combined[bank]}})
                         | (sum & {8{plan.place_sum[bank]}});
    end
    lane.error = plan.check_combined && (combined != 8'h00);
    return lane;
  endfunction

  // plan lookup
  plan_t plan_next;
  logic  plan_hit;

  always_comb begin
    plan_next = '0;
    plan_hit = 1'b0;
    for (int first = 0; first < BANKS; first++) begin
      for (int second = first; second < BANKS; second++) begin
        if (plan_mask == ((BANKS'(1) << first) | (BANKS'(1) << second))) begin
          plan_next = plan_next | PLANS[first][second];
          plan_hit = 1'b1;
        end
      end
    end
    plan_next.check_syndromes = (plan_mask == '0);
    plan_next.refused = !plan_hit && (plan_mask != '0);
    plan_next.lane.keep = plan_next.lane.keep | {DATA_BANKS{!plan_hit}};
  end

  // plan register, loaded with the syndrome register
  logic  plan_clk;
  plan_t plan_q;

  pb_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_valid),
    .test_enable (scan_en),
    .gclk        (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_q <= plan_next;
  end

  // checks that need no lane
  logic base_error;

  assign base_error = plan_q.refused || (plan_q.check_syndromes && (syndrome_nonzero != '0));

  if (LANES >= CODEWORDS) begin : g_one_pass

    lane_t [CODEWORDS-1:0] lane;

    for (genvar word = 0; word < CODEWORDS; word++) begin : g_lane
      assign lane[word] = rebuild(plan_q.lane, syndrome_s0[8*word +: 8], syndrome_s1[8*word +: 8],
                                  codeword_symbols(syndrome_data, word));
    end

    always_comb begin
      result_error = base_error;
      for (int word = 0; word < CODEWORDS; word++) begin
        for (int bank = 0; bank < DATA_BANKS; bank++) begin
          result_data[BANK_BITS*bank + 8*word +: 8] = lane[word].symbols[bank];
        end
        result_error = result_error || lane[word].error;
      end
    end

    assign result_valid = syndrome_valid;
    assign result_unchecked = plan_q.unchecked;

  end else begin : g_two_pass

    logic                 hold_valid;
    logic                 second_pass;
    logic                 hold_error;
    logic                 hold_unchecked;
    logic [CELL_BITS-1:0] hold_data;
    logic [CELL_BITS-1:0] first_data;
    logic                 first_error;
    logic                 second_error;
    logic                 hold_clk;
    logic                 use_lanes;
    lane_t [LANES-1:0]    lane;

    // one or two erasures
    assign use_lanes = !plan_q.check_syndromes && !plan_q.refused;

    // Lane l takes codeword l in the first pass and codeword LANES + l in the second.
    for (genvar index = 0; index < LANES; index++) begin : g_lane
      if (index < SECOND_PASS_LANES) begin : g_shared
        logic [7:0]                 lane_s0;
        logic [7:0]                 lane_s1;
        logic [DATA_BANKS-1:0][7:0] lane_symbols;

        always_comb begin
          if (second_pass) begin
            lane_s0 = syndrome_s0[8*(LANES + index) +: 8];
            lane_s1 = syndrome_s1[8*(LANES + index) +: 8];
            lane_symbols = codeword_symbols(syndrome_data, LANES + index);
          end else begin
            lane_s0 = syndrome_s0[8*index +: 8];
            lane_s1 = syndrome_s1[8*index +: 8];
            lane_symbols = codeword_symbols(syndrome_data, index);
          end
        end

        assign lane[index] = rebuild(plan_q.lane, lane_s0, lane_s1, lane_symbols);
      end else begin : g_first_only
        assign lane[index] = rebuild(plan_q.lane, syndrome_s0[8*index +: 8], syndrome_s1[8*index +: 8],
                                     codeword_symbols(syndrome_data, index));
      end
    end

    // First pass. While the lanes serve a second pass, a read that needs them is flagged.
    always_comb begin
      first_data = syndrome_data;
      first_error = base_error;
      if (second_pass) begin
        first_error = first_error || use_lanes;
      end else begin
        for (int index = 0; index < LANES; index++) begin
          for (int bank = 0; bank < DATA_BANKS; bank++) begin
            first_data[BANK_BITS*bank + 8*index +: 8] = lane[index].symbols[bank];
          end
          first_error = first_error || lane[index].error;
        end
      end
    end

    pb_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (syndrome_valid),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= first_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
        second_pass <= 1'b0;
        hold_error <= 1'b0;
        hold_unchecked <= 1'b0;
      end else begin
        hold_valid <= syndrome_valid;
        second_pass <= syndrome_valid && use_lanes;
        hold_error <= first_error;
        hold_unchecked <= plan_q.unchecked;
      end
    end

    // Second pass. A read arriving in the syndrome register has replaced the inputs, so the
    // held read is flagged.
    always_comb begin
      result_data = hold_data;
      second_error = syndrome_valid;
      for (int index = 0; index < SECOND_PASS_LANES; index++) begin
        for (int bank = 0; bank < DATA_BANKS; bank++) begin
          result_data[BANK_BITS*bank + 8*(LANES + index) +: 8] =
            second_pass ? lane[index].symbols[bank] : hold_data[BANK_BITS*bank + 8*(LANES + index) +: 8];
        end
        second_error = second_error || lane[index].error;
      end
    end

    assign result_valid = hold_valid;
    assign result_error = hold_error || (second_pass && second_error);
    assign result_unchecked = hold_unchecked;

  end

endmodule
