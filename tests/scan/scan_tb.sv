// Scan shift bench: a random pattern through every chain, scan_en and test_mode held at 1
`timescale 1ns/1ps

module scan_tb;

  logic shift_clock = 1'b0;

  // chain table and the design, from the netlist
  `include "chains.svh"

  localparam int SHIFTS = LONGEST + 64;

  logic [SHIFTS-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] seen [SHIFTS+1];
  int seed;
  int failures;

  // shift clock at 10 ns on both clock ports
  always #5 shift_clock = ~shift_clock;

  function automatic logic [CHAINS-1:0] column(int shift);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = pattern[chain][shift];
    end
    return bits;
  endfunction

  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = $random(seed);
      end
    end

    // Inputs change on the falling edge and scan_out is read there, after n rising edges.
    scan_in = column(0);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge shift_clock);
      seen[shift] = scan_out;
      if (shift < SHIFTS) begin
        scan_in = column(shift);
      end
    end

    // Every flop starts unknown, so the output stays X until the first bit has passed the whole chain.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival;
      int intact;
      int wrong;
      logic expected;
      arrival = -1;
      intact = 0;
      wrong = 0;
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        if (arrival < 0 && (seen[shift][chain] === 1'b0 || seen[shift][chain] === 1'b1)) begin
          arrival = shift;
        end
        if (shift >= length[chain]) begin
          expected = pattern[chain][shift - length[chain]] ^ invert[chain];
          if (seen[shift][chain] === expected) begin
            intact++;
          end else begin
            wrong++;
          end
        end
      end
      if (arrival == length[chain] && wrong == 0) begin
        $display("chain %0d: %0d flops, first bit out after %0d shifts, %0d bits intact, inverted %0d", chain,
                 length[chain], arrival, intact, invert[chain]);
      end else begin
        failures++;
        if (arrival < 0) begin
          $display("FAIL chain %0d: %0d flops stitched, scan_out never known", chain, length[chain]);
        end else begin
          $display("FAIL chain %0d: %0d flops stitched, first known bit after %0d shifts, %0d of %0d bits wrong",
                   chain, length[chain], arrival, wrong, wrong + intact);
        end
      end
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
