// Partition testbench: code vectors, random traffic with resets, descriptor stage
//
// Inputs change on the falling edge and outputs are checked on the next falling edge. A read
// sampled at edge E must answer right after edge E + PART_LATENCY exactly when rst_n was high at
// edges E to E + PART_LATENCY - 1, and a write sampled with rst_n low must not reach the banks.
// Without code vectors the expected cell follows from XOR alone: an injected error in a kept bank
// shows in that bank and, with one erasure, in the rebuilt bank. Rebuilt banks of a two-erasure
// read with an error are then left unchecked.
module tb_pb_partition;
  import pb_pkg::*;

  localparam int LATENCY = PART_LATENCY;
  localparam int CODEWORDS = BANK_BITS / 8;

  typedef struct {
    logic [CELL_BITS-1:0] data;
    logic [CELL_BITS-1:0] compare;
    logic                 error;
    logic                 unchecked;
    logic                 use_lanes;
  } response_t;

  logic                        clk;
  logic                        rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [PART_SCAN_CHAINS-1:0] scan_in;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  logic                        wr_valid;
  logic [ADDR_BITS-1:0]        wr_addr;
  logic [CELL_BITS-1:0]        wr_data;
  logic                        rd_valid;
  logic [ADDR_BITS-1:0]        rd_addr;
  logic [BANKS-1:0]            rd_fail_mask;
  logic                        rsp_valid;
  logic [CELL_BITS-1:0]        rsp_data;
  logic                        rsp_error;
  logic                        rsp_unchecked;
  logic                        cfg_inject_en;
  logic [3:0]                  cfg_inject_bank;
  logic [BANK_BITS-1:0]        cfg_inject_pattern;
  logic                        desc_in_valid;
  logic [DESC_BITS-1:0]        desc_in_data;
  logic                        desc_out_valid;
  logic [DESC_BITS-1:0]        desc_out_data;

  pb_partition u_part (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #1;
      clk = ~clk;
    end
  end

  // test state
  int                   edge_number;
  int                   failures;
  int                   responses;
  int                   reads;
  int                   writes;
  int                   desc_checks;
  logic [CELL_BITS-1:0] shadow [ROWS];
  bit                   reset_high [int];
  response_t            expected [int];
  bit                   desc_sampled [int];
  logic                 desc_valid_at [int];
  logic [DESC_BITS-1:0] desc_data_at [int];

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] stored;
    for (int word = 0; word < CELL_BITS / 32; word++) begin
      stored[32*word +: 32] = $urandom();
    end
    return stored;
  endfunction

  function automatic logic [BANK_BITS-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [DESC_BITS-1:0] random_desc();
    logic [DESC_BITS-1:0] desc;
    for (int word = 0; word < DESC_BITS / 32; word++) begin
      desc[32*word +: 32] = $urandom();
    end
    return desc;
  endfunction

  function automatic logic [BANKS-1:0] random_mask();
    int                first;
    int                second;
    logic [BANKS-1:0] mask;
    first = $urandom_range(BANKS - 1);
    second = $urandom_range(BANKS - 1);
    case ($urandom_range(9))
      0, 1, 2: mask = '0;
      3, 4, 5: mask = BANKS'(1) << first;
      6, 7, 8: mask = (BANKS'(1) << first) | (BANKS'(1) << second);
      default: mask = BANKS'($urandom());
    endcase
    return mask;
  endfunction

  // Expected response from XOR reasoning, as described at the top of the file.
  function automatic response_t predict(logic [CELL_BITS-1:0] stored, logic [BANKS-1:0] mask,
                                        logic inject_en, logic [3:0] inject_bank,
                                        logic [BANK_BITS-1:0] pattern);
    response_t            response;
    logic [CELL_BITS-1:0] raw;
    int                   erased;
    int                   first;
    bit                   effective;

    raw = stored;
    if (inject_en && inject_bank < DATA_BANKS) begin
      raw[BANK_BITS*inject_bank +: BANK_BITS] ^= pattern;
    end
    erased = $countones(mask);
    first = 0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (mask[bank]) begin
        first = bank;
      end
    end
    effective = inject_en && inject_bank < BANKS && !mask[inject_bank] && pattern != '0;

    response.compare = '1;
    response.error = 1'b0;
    response.unchecked = 1'b0;
    response.use_lanes = (erased == 1) || (erased == 2);
    response.data = stored;
    if (erased > 2) begin
      response.data = raw;
      response.error = 1'b1;
    end else if (effective) begin
      response.data = raw;
      if (erased == 1 && first < DATA_BANKS) begin
        response.data[BANK_BITS*first +: BANK_BITS] = stored[BANK_BITS*first +: BANK_BITS] ^ pattern;
      end
      if (erased == 2) begin
        response.unchecked = 1'b1;
        for (int bank = 0; bank < DATA_BANKS; bank++) begin
          if (mask[bank]) begin
            response.compare[BANK_BITS*bank +: BANK_BITS] = '0;
          end
        end
      end else begin
        response.error = 1'b1;
      end
    end else begin
      response.unchecked = (erased == 2);
    end
    return response;
  endfunction

  // stimulus
  task automatic idle_inputs();
    wr_valid = 1'b0;
    wr_addr = ADDR_BITS'($urandom());
    wr_data = random_cell();
    rd_valid = 1'b0;
    rd_addr = ADDR_BITS'($urandom());
    rd_fail_mask = BANKS'($urandom());
    cfg_inject_en = 1'(($urandom()));
    cfg_inject_bank = 4'($urandom());
    cfg_inject_pattern = random_word();
  endtask

  task automatic tick();
    int next;
    next = edge_number + 1;
    reset_high[next] = rst_n;
    desc_sampled[next] = 1'b1;
    desc_valid_at[next] = desc_in_valid;
    desc_data_at[next] = desc_in_data;
    if (wr_valid && rst_n) begin
      shadow[wr_addr] = wr_data;
      writes++;
    end
    @(posedge clk);
    edge_number = next;
    @(negedge clk);
    check_outputs();
    idle_inputs();
    desc_in_valid = 1'($urandom());
    desc_in_data = random_desc();
  endtask

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  task automatic check_outputs();
    int  request;
    bit  served;

    // descriptor stage
    if (desc_sampled.exists(edge_number)) begin
      desc_checks++;
      if (desc_out_valid !== desc_valid_at[edge_number]) begin
        fail($sformatf("desc_out_valid %b, expected %b", desc_out_valid, desc_valid_at[edge_number]));
      end
      if (desc_out_data !== desc_data_at[edge_number]) begin
        fail("desc_out_data is not desc_in_data of the cycle before");
      end
    end

    if (scan_out !== '0) begin
      fail("scan_out not zero");
    end

    // response
    request = edge_number - LATENCY;
    served = expected.exists(request);
    for (int step = request; step < edge_number; step++) begin
      if (!reset_high.exists(step) || !reset_high[step]) begin
        served = 1'b0;
      end
    end
    if (served) begin
      responses++;
      if (rsp_valid !== 1'b1) begin
        fail($sformatf("no response for the read at edge %0d", request));
      end else begin
        if (((rsp_data ^ expected[request].data) & expected[request].compare) != '0) begin
          fail($sformatf("read at edge %0d: data %h, expected %h", request, rsp_data,
                         expected[request].data));
        end
        if (rsp_error !== expected[request].error) begin
          fail($sformatf("read at edge %0d: rsp_error %b, expected %b", request, rsp_error,
                         expected[request].error));
        end
        if (rsp_unchecked !== expected[request].unchecked) begin
          fail($sformatf("read at edge %0d: rsp_unchecked %b, expected %b", request,
                         rsp_unchecked, expected[request].unchecked));
        end
      end
    end else begin
      if (rsp_valid !== 1'b0) begin
        fail("unexpected rsp_valid");
      end
      if (rsp_data !== '0 || rsp_error !== 1'b0 || rsp_unchecked !== 1'b0) begin
        fail("idle response not zero");
      end
    end
    if (expected.exists(request)) begin
      expected.delete(request);
    end
  endtask

  task automatic write_cell(logic [ADDR_BITS-1:0] row, logic [CELL_BITS-1:0] stored);
    wr_valid = 1'b1;
    wr_addr = row;
    wr_data = stored;
    tick();
  endtask

  // A read records its expected response. With fewer than eight lanes, a read that needs the
  // lanes and is followed in the next cycle by another read loses its second pass, and a read
  // that needs the lanes right after one that did loses its first pass. Both are flagged.
  task automatic read_row(logic [ADDR_BITS-1:0] row, logic [BANKS-1:0] mask, logic inject_en,
                          logic [3:0] inject_bank, logic [BANK_BITS-1:0] pattern,
                          response_t response);
    int next;
    next = edge_number + 1;
    if (LATENCY > 4 && rst_n && expected.exists(next - 1) && reset_high[next - 1]) begin
      if (expected[next - 1].use_lanes) begin
        expected[next - 1].error = 1'b1;
        expected[next - 1].compare = '0;
        if (response.use_lanes) begin
          response.error = 1'b1;
          response.compare = '0;
        end
      end
    end
    rd_valid = 1'b1;
    rd_addr = row;
    rd_fail_mask = mask;
    cfg_inject_en = inject_en;
    cfg_inject_bank = inject_bank;
    cfg_inject_pattern = pattern;
    if (rst_n) begin
      expected[next] = response;
      reads++;
    end
    tick();
  endtask

  task automatic read_predicted(logic [ADDR_BITS-1:0] row, logic [BANKS-1:0] mask,
                                logic inject_en, logic [3:0] inject_bank,
                                logic [BANK_BITS-1:0] pattern);
    read_row(row, mask, inject_en, inject_bank, pattern,
             predict(shadow[row], mask, inject_en, inject_bank, pattern));
  endtask

  task automatic random_read(logic [ADDR_BITS-1:0] row);
    logic [BANKS-1:0]     mask;
    logic                 inject_en;
    logic [3:0]           inject_bank;
    logic [BANK_BITS-1:0] pattern;
    mask = random_mask();
    inject_en = ($urandom_range(2) == 0);
    inject_bank = ($urandom_range(9) == 0) ? 4'($urandom_range(15, 10)) : 4'($urandom_range(9));
    pattern = ($urandom_range(5) == 0) ? random_word() : (BANK_BITS'(1) << $urandom_range(63));
    read_predicted(row, mask, inject_en, inject_bank, pattern);
    // keep the lane rule of the top while banks are marked failed
    if (LATENCY > 4 && $countones(mask) inside {[1:2]}) begin
      tick();
    end
  endtask

  task automatic random_traffic(int cycles, bit with_resets);
    logic [ADDR_BITS-1:0] row;
    int                   hold;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      row = ADDR_BITS'($urandom());
      if (with_resets && $urandom_range(199) == 0) begin
        // reset in mid-traffic, requests keep coming and must be ignored
        hold = $urandom_range(6, 1);
        for (int step = 0; step < hold; step++) begin
          rst_n = 1'b0;
          case ($urandom_range(2))
            0: write_cell(ADDR_BITS'($urandom()), random_cell());
            1: read_predicted(ADDR_BITS'($urandom()), '0, 1'b0, 4'h0, '0);
            default: tick();
          endcase
        end
        rst_n = 1'b1;
        // access in the first cycle after the reset
        if ($urandom_range(1) == 0) begin
          write_cell(row, random_cell());
        end else begin
          random_read(row);
        end
      end else begin
        case ($urandom_range(3))
          0: tick();
          1: write_cell(row, random_cell());
          default: random_read(row);
        endcase
      end
    end
  endtask

  // code vectors

  // Loops that wait lose state under Verilator --timing when they use break or continue, so the
  // file is read in a function and the loops below avoid both.
  function automatic void read_lines(string path, ref string lines [$]);
    string line;
    int    file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      lines.push_back(line);
    end
    $fclose(file);
  endfunction

  task automatic run_vectors(string path);
    string                  lines [$];
    string                  line;
    int                     encode_lines;
    int                     decode_lines;
    int                     batch;
    logic [CELL_BITS-1:0]   stored;
    logic [2*BANK_BITS-1:0] check;
    logic [BANKS-1:0]       mask;
    byte                    bank_text;
    logic [BANK_BITS-1:0]   pattern;
    logic [CELL_BITS-1:0]   expected_cell;
    logic [CELL_BITS-1:0]   written_cell;
    int                     error;
    int                     unchecked;
    logic [BANKS-1:0]       batch_mask [ROWS];
    logic                   batch_inject [ROWS];
    logic [3:0]             batch_bank [ROWS];
    logic [BANK_BITS-1:0]   batch_pattern [ROWS];
    response_t              batch_response [ROWS];

    read_lines(path, lines);
    lines.push_back("");

    encode_lines = 0;
    decode_lines = 0;
    batch = 0;
    foreach (lines[number]) begin
      line = lines[number];

      if (line.len() > 0 && line[0] == "E") begin
        if ($sscanf(line, "E %h %h", stored, check) != 2) begin
          $fatal(1, "FAIL unreadable line: %s", line);
        end
        write_cell(8'(encode_lines), stored);
        // the bank took the write at the edge just passed
        tick();
        for (int bank = 0; bank < DATA_BANKS; bank++) begin
          if (bank_word(bank, 8'(encode_lines)) !== stored[BANK_BITS*bank +: BANK_BITS]) begin
            fail($sformatf("E line %0d: bank %0d holds %h", encode_lines, bank,
                           bank_word(bank, 8'(encode_lines))));
          end
        end
        if ({bank_word(9, 8'(encode_lines)), bank_word(8, 8'(encode_lines))} !== check) begin
          fail($sformatf("E line %0d: check banks hold %h %h, expected %h", encode_lines,
                         bank_word(9, 8'(encode_lines)), bank_word(8, 8'(encode_lines)), check));
        end
        encode_lines++;
      end

      if (line.len() > 0 && line[0] == "D") begin
        if ($sscanf(line, "D %h %c %h %h %d %d %h", mask, bank_text, pattern, expected_cell,
                    error, unchecked, written_cell) != 7) begin
          $fatal(1, "FAIL unreadable line: %s", line);
        end
        batch_mask[batch] = mask;
        batch_inject[batch] = (bank_text != "-");
        batch_bank[batch] = (bank_text >= "a") ? 4'(bank_text - "a" + 10) : 4'(bank_text - "0");
        if (bank_text == "-") begin
          batch_bank[batch] = 4'h0;
        end
        batch_pattern[batch] = pattern;
        batch_response[batch].data = expected_cell;
        batch_response[batch].compare = '1;
        batch_response[batch].error = 1'(error);
        batch_response[batch].unchecked = 1'(unchecked);
        batch_response[batch].use_lanes = ($countones(mask) inside {[1:2]});
        write_cell(8'(batch), written_cell);
        batch++;
        decode_lines++;
      end

      // reads of a batch go back to back, each with its own mask and injection
      if (batch == ROWS || (batch > 0 && line.len() == 0)) begin
        for (int index = 0; index < batch; index++) begin
          read_row(8'(index), batch_mask[index], batch_inject[index], batch_bank[index],
                   batch_pattern[index], batch_response[index]);
          if (LATENCY > 4 && batch_response[index].use_lanes) begin
            tick();
          end
        end
        batch = 0;
      end

    end
    if (encode_lines == 0 || decode_lines == 0) begin
      $fatal(1, "FAIL %s holds %0d E and %0d D lines", path, encode_lines, decode_lines);
    end
    $display("vectors: %0d E lines, %0d D lines", encode_lines, decode_lines);
  endtask

  function automatic logic [BANK_BITS-1:0] bank_word(int bank, logic [ADDR_BITS-1:0] row);
    case (bank)
      0: return u_part.g_bank[0].u_bank.u_ram.mem[row];
      1: return u_part.g_bank[1].u_bank.u_ram.mem[row];
      2: return u_part.g_bank[2].u_bank.u_ram.mem[row];
      3: return u_part.g_bank[3].u_bank.u_ram.mem[row];
      4: return u_part.g_bank[4].u_bank.u_ram.mem[row];
      5: return u_part.g_bank[5].u_bank.u_ram.mem[row];
      6: return u_part.g_bank[6].u_bank.u_ram.mem[row];
      7: return u_part.g_bank[7].u_bank.u_ram.mem[row];
      8: return u_part.g_bank[8].u_bank.u_ram.mem[row];
      default: return u_part.g_bank[9].u_bank.u_ram.mem[row];
    endcase
  endfunction

  // directed cases
  task automatic directed();
    logic [CELL_BITS-1:0] old_cell;
    logic [CELL_BITS-1:0] new_cell;

    // write after read and read after write on one row
    old_cell = random_cell();
    new_cell = random_cell();
    write_cell(8'd17, old_cell);
    read_predicted(8'd17, '0, 1'b0, 4'h0, '0);
    write_cell(8'd17, new_cell);
    read_predicted(8'd17, '0, 1'b0, 4'h0, '0);
    if (expected[edge_number - 2].data !== old_cell || expected[edge_number].data !== new_cell) begin
      $fatal(1, "FAIL testbench bookkeeping of write after read");
    end
    tick();

    // back-to-back reads of different rows, full rate without erasures
    for (int index = 0; index < 64; index++) begin
      read_predicted(8'(index * 3), '0, ($urandom_range(1) == 0), 4'($urandom_range(9)),
                     random_word());
    end

    // back-to-back reads with erasures, spaced by the top's rule at fewer lanes
    for (int index = 0; index < 64; index++) begin
      random_read(8'(index * 5));
    end

    // every mask with at most two banks, with and without injection in a kept bank
    for (int first = 0; first < BANKS; first++) begin
      for (int second = first; second < BANKS; second++) begin
        random_read_with_mask((BANKS'(1) << first) | (BANKS'(1) << second));
      end
    end
    random_read_with_mask('0);

    // a mask with more than two banks is refused by the register file; the read is then flagged
    read_predicted(8'd3, 10'b00_0000_0111, 1'b0, 4'h0, '0);
    read_predicted(8'd4, 10'b11_1111_1111, 1'b1, 4'h2, random_word());

    // lane conflicts at fewer lanes, which the top avoids
    if (LATENCY > 4) begin
      read_predicted(8'd5, 10'b00_0000_0001, 1'b0, 4'h0, '0);
      read_predicted(8'd6, 10'b00_0010_0100, 1'b0, 4'h0, '0);
      tick();
      read_predicted(8'd7, 10'b00_0000_0000, 1'b0, 4'h0, '0);
      read_predicted(8'd8, 10'b00_0001_0000, 1'b0, 4'h0, '0);
      read_predicted(8'd9, 10'b00_0000_0000, 1'b0, 4'h0, '0);
      read_predicted(8'd10, 10'b01_0000_0001, 1'b0, 4'h0, '0);
      tick();
    end

    for (int step = 0; step < LATENCY + 2; step++) begin
      tick();
    end
  endtask

  task automatic random_read_with_mask(logic [BANKS-1:0] mask);
    int kept;
    do begin
      kept = $urandom_range(BANKS - 1);
    end while (mask[kept] && mask != '1);
    read_predicted(ADDR_BITS'($urandom()), mask, 1'b0, 4'h0, '0);
    if (LATENCY > 4) begin
      tick();
    end
    read_predicted(ADDR_BITS'($urandom()), mask, 1'b1, 4'(kept), random_word());
    if (LATENCY > 4) begin
      tick();
    end
    read_predicted(ADDR_BITS'($urandom()), mask, 1'b1, 4'($urandom_range(BANKS - 1)),
                   BANK_BITS'(1) << $urandom_range(63));
    if (LATENCY > 4) begin
      tick();
    end
  endtask

  initial begin
    string path;
    int    seed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/rs_vectors.txt";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    edge_number = 0;
    failures = 0;
    responses = 0;
    reads = 0;
    writes = 0;
    desc_checks = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle_inputs();
    desc_in_valid = 1'b0;
    desc_in_data = '0;

    // reset
    for (int step = 0; step < 4; step++) begin
      tick();
    end
    rst_n = 1'b1;

    // A read and a write in one cycle break the single-port rule and must stop the run.
    if ($test$plusargs("access_clash")) begin
      wr_valid = 1'b1;
      rd_valid = 1'b1;
      tick();
      tick();
    end

    run_vectors(path);

    // fill every row
    for (int row = 0; row < ROWS; row++) begin
      write_cell(8'(row), random_cell());
    end

    directed();
    random_traffic(20000, 1'b1);
    for (int step = 0; step < LATENCY + 2; step++) begin
      tick();
    end

    $display("%0d reads checked, %0d responses, %0d writes, %0d descriptor cycles",
             reads, responses, writes, desc_checks);
    if (failures != 0) begin
      $fatal(1, "FAIL %0d mismatches at %0d lanes", failures, RECON_LANES);
    end
    if (responses == 0) begin
      $fatal(1, "FAIL no responses");
    end
    $display("PASS pb_partition at %0d lanes", RECON_LANES);
    $finish;
  end

endmodule
