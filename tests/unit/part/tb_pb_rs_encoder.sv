// Encoder against the E lines of the code vectors
module tb_pb_rs_encoder;
  import pb_pkg::*;

  logic [CELL_BITS-1:0]   data;
  logic [2*BANK_BITS-1:0] check;

  pb_rs_encoder u_encoder (
    .data  (data),
    .check (check)
  );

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

  initial begin
    string                  path;
    string                  lines [$];
    string                  line;
    int                     vectors;
    int                     failures;
    logic [CELL_BITS-1:0]   cell_word;
    logic [2*BANK_BITS-1:0] expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/rs_vectors.txt";
    end
    read_lines(path, lines);

    vectors = 0;
    failures = 0;
    foreach (lines[index]) begin
      line = lines[index];
      if (line.len() > 0 && line[0] == "E") begin
        if ($sscanf(line, "E %h %h", cell_word, expected) != 2) begin
          $fatal(1, "FAIL unreadable line: %s", line);
        end
        data = cell_word;
        #1;
        vectors++;
        if (check !== expected) begin
          failures++;
          $display("FAIL cell %h: check %h, expected %h", cell_word, check, expected);
        end
      end
    end

    if (vectors == 0) begin
      $fatal(1, "FAIL no E lines in %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL %0d of %0d encoder vectors", failures, vectors);
    end
    $display("PASS %0d encoder vectors", vectors);
    $finish;
  end

endmodule
