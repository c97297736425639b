// APB master and the register map

localparam logic [31:0] ID_VALUE = 32'h4550_4231;

typedef enum int {
  REG_NONE,
  REG_ID,
  REG_FAIL_MASK,
  REG_INJ_CTRL,
  REG_INJ_PAT_LO,
  REG_INJ_PAT_HI,
  REG_ERR_COUNT
} register_t;

longint apb_done_ps = 0;
int     apb_wait_states = 0;
int     apb_longest = 0;

function automatic logic [11:0] register_address(input register_t kind, input int part);
  case (kind)
    REG_ID:         return 12'h000;
    REG_FAIL_MASK:  return 12'(32'h100 + 32'h20 * part);
    REG_INJ_CTRL:   return 12'(32'h104 + 32'h20 * part);
    REG_INJ_PAT_LO: return 12'(32'h108 + 32'h20 * part);
    REG_INJ_PAT_HI: return 12'(32'h10C + 32'h20 * part);
    REG_ERR_COUNT:  return 12'(32'h110 + 32'h20 * part);
    default:        return 12'hFFC;
  endcase
endfunction

function automatic register_t register_kind(input logic [11:0] address, output int part);
  part = 0;
  if (address == 12'h000) begin
    return REG_ID;
  end
  if (address >= 12'h100 && address < 12'h180) begin
    part = int'(address[6:5]);
    case (address[4:0])
      5'h00:   return REG_FAIL_MASK;
      5'h04:   return REG_INJ_CTRL;
      5'h08:   return REG_INJ_PAT_LO;
      5'h0C:   return REG_INJ_PAT_HI;
      5'h10:   return REG_ERR_COUNT;
      default: return REG_NONE;
    endcase
  end
  return REG_NONE;
endfunction

function automatic logic [31:0] register_value(input register_t kind, input int part);
  case (kind)
    REG_ID:         return ID_VALUE;
    REG_FAIL_MASK:  return {22'd0, register_file.mask[part]};
    REG_INJ_CTRL:   return {24'd0, register_file.inject_bank[part], 3'd0, register_file.inject_en[part]};
    REG_INJ_PAT_LO: return register_file.inject_pattern[part][31:0];
    REG_INJ_PAT_HI: return register_file.inject_pattern[part][63:32];
    default:        return 32'd0;
  endcase
endfunction

// one transfer, up to its completing edge
task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
  int waits;
  int setup_edges;
  int cycles;
  bit reset_seen;
  @(negedge pclk);
  psel = 1'b1;
  penable = 1'b0;
  pwrite = write;
  paddr = address;
  pwdata = write ? data : $urandom;
  @(negedge pclk);
  setup_edges = apb_release_edges;
  penable = 1'b1;
  waits = 0;
  reset_seen = 1'b0;
  forever begin
    @(posedge pclk);
    reset_seen = reset_seen || !presetn;
    if (pready === 1'b1) begin
      break;
    end
    waits++;
    if (waits > 3000) begin
      fail($sformatf("APB time-out: pready low for %0d cycles at address %03h", waits, address));
    end
  end
  apb_wait_states = waits;
  apb_done_ps = now_ps();

  // Completion bounds. A first transfer set up within 20 cycles of edge m of an APB reset waits
  // for the reload and completes by edge m + 20, and every transfer completes within 20 cycles
  // of its setup edge. A transfer cut by a reset is not bounded.
  cycles = waits + 1;
  if (setup_edges > 0 && !reset_seen) begin
    if (apb_first_after_reset && setup_edges <= APB_DONE_CYCLES && setup_edges + cycles - 1 > APB_DONE_CYCLES) begin
      fail($sformatf("first APB transfer after an APB reset completed at edge m + %0d, by m + %0d expected",
                     setup_edges + cycles - 1, APB_DONE_CYCLES));
    end
    if (cycles > APB_DONE_CYCLES) begin
      fail($sformatf("APB transfer at address %03h completed %0d pclk cycles after its setup cycle, at most %0d allowed",
                     address, cycles, APB_DONE_CYCLES));
    end
    if (cycles > apb_longest) begin
      apb_longest = cycles;
    end
  end
  apb_first_after_reset = 1'b0;
  read_data = prdata;
  error = pslverr;
endtask

task automatic apb_idle();
  @(negedge pclk);
  psel = 1'b0;
  penable = 1'b0;
  pwrite = 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
  register_t  kind;
  int         part;
  logic       want_error;
  logic [31:0] read_data;
  logic       error;

  kind = register_kind(address, part);
  case (kind)
    REG_FAIL_MASK:                  want_error = $countones(data[9:0]) > 2;
    REG_INJ_CTRL:                   want_error = data[7:4] > 4'd9;
    REG_INJ_PAT_LO, REG_INJ_PAT_HI: want_error = 1'b0;
    default:                        want_error = 1'b1;
  endcase

  apb_access(1'b1, address, data, read_data, error);
  if (error !== want_error) begin
    fail($sformatf("pslverr %b on write of %08h to %03h, expected %b", error, data, address, want_error));
  end
  if (!want_error) begin
    case (kind)
      REG_FAIL_MASK: register_file.mask[part] = data[9:0];
      REG_INJ_CTRL: begin
        register_file.inject_en[part] = data[0];
        register_file.inject_bank[part] = data[7:4];
      end
      REG_INJ_PAT_LO: register_file.inject_pattern[part][31:0] = data;
      REG_INJ_PAT_HI: register_file.inject_pattern[part][63:32] = data;
      default: ;
    endcase
    settings_written(apb_done_ps);
  end
  apb_idle();
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
  register_t kind;
  int        part;
  logic      error;

  kind = register_kind(address, part);
  apb_access(1'b0, address, 32'd0, value, error);
  if (error !== (kind == REG_NONE)) begin
    fail($sformatf("pslverr %b on read of %03h, expected %b", error, address, kind == REG_NONE));
  end
  if (kind == REG_NONE && value !== 32'd0) begin
    fail($sformatf("read of unmapped %03h returned %08h, expected 0", address, value));
  end
  apb_idle();
endtask

// read and compare with the model
task automatic apb_check(input logic [11:0] address, input string where);
  register_t   kind;
  int          part;
  logic [31:0] value;
  kind = register_kind(address, part);
  apb_read(address, value);
  if (value !== register_value(kind, part)) begin
    fail($sformatf("%s: register %03h reads %08h, expected %08h", where, address, value, register_value(kind, part)));
  end
endtask

// the settings as the registers show them
task automatic read_settings(output settings_t value);
  logic [31:0] word;
  value = '0;
  for (int part = 0; part < PARTS; part++) begin
    apb_read(register_address(REG_FAIL_MASK, part), word);
    value.mask[part] = word[9:0];
    apb_read(register_address(REG_INJ_CTRL, part), word);
    value.inject_en[part] = word[0];
    value.inject_bank[part] = word[7:4];
    apb_read(register_address(REG_INJ_PAT_LO, part), word);
    value.inject_pattern[part][31:0] = word;
    apb_read(register_address(REG_INJ_PAT_HI, part), word);
    value.inject_pattern[part][63:32] = word;
  end
endtask

task automatic check_all_registers(input string where);
  apb_check(register_address(REG_ID, 0), where);
  for (int part = 0; part < PARTS; part++) begin
    apb_check(register_address(REG_FAIL_MASK, part), where);
    apb_check(register_address(REG_INJ_CTRL, part), where);
    apb_check(register_address(REG_INJ_PAT_LO, part), where);
    apb_check(register_address(REG_INJ_PAT_HI, part), where);
  end
endtask

// settings of one partition, then of all
task automatic set_part(input int part, input logic [9:0] mask, input logic inject_en,
                        input logic [3:0] inject_bank, input logic [63:0] pattern);
  apb_write(register_address(REG_INJ_PAT_LO, part), pattern[31:0]);
  apb_write(register_address(REG_INJ_PAT_HI, part), pattern[63:32]);
  apb_write(register_address(REG_INJ_CTRL, part), {24'd0, inject_bank, 3'd0, inject_en});
  apb_write(register_address(REG_FAIL_MASK, part), {22'd0, mask});
endtask

task automatic set_all(input logic [9:0] mask, input logic inject_en, input logic [3:0] inject_bank,
                       input logic [63:0] pattern);
  for (int part = 0; part < PARTS; part++) begin
    set_part(part, mask, inject_en, inject_bank, pattern);
  end
endtask

// wait out the in-force bound
task automatic wait_in_force();
  repeat (40 + int'(10.0 * PCLK_PERIOD_NS / period_ns) + 4) @(negedge clk);
endtask

function automatic logic [9:0] bank_pair(input int first, input int second);
  return (10'd1 << first) | (10'd1 << second);
endfunction

// two failed banks per partition
task automatic set_two_failed_each(input bit data_bank_injection);
  logic [9:0] used [PARTS];
  logic [9:0] mask;
  int         first;
  int         second;
  int         bank;
  bit         taken;
  for (int part = 0; part < PARTS; part++) begin
    do begin
      first = pick(0, 9);
      do begin
        second = pick(0, 9);
      end while (second == first);
      mask = bank_pair(first, second);
      bank = chance(50) ? first : second;
      taken = data_bank_injection && bank > 7;
      for (int other = 0; other < part; other++) begin
        taken = taken || used[other] == mask;
      end
    end while (taken);
    used[part] = mask;
    set_part(part, mask, 1'b1, 4'(bank), random_pattern());
  end
endtask

// A different outcome in each partition, so every response shows where its cell was:
// p0 rd_error with a wrong data bank, p1 rd_error with the data whole, p2 rd_unchecked,
// p3 a clean cell.
task automatic set_identifying();
  int first;
  int second;
  first = pick(0, 9);
  do begin
    second = pick(0, 9);
  end while (second == first);
  set_part(0, 10'd0, 1'b1, 4'(pick(0, 7)), random_pattern());
  set_part(1, 10'd0, 1'b1, 4'(pick(8, 9)), random_pattern());
  set_part(2, bank_pair(first, second), 1'b1, 4'(second), random_pattern());
  set_part(3, 10'd1 << first, 1'b1, 4'(first), random_pattern());
endtask

// The counters may lag by 16 pclk cycles, so they are compared only once every
// response has left and that time has passed.
task automatic check_counters(input string where);
  logic [31:0] value [PARTS];
  longint      sum;
  string       scope;
  wait_responses(500, where);
  repeat (20) @(posedge pclk);
  sum = 0;
  for (int part = 0; part < PARTS; part++) begin
    apb_read(register_address(REG_ERR_COUNT, part), value[part]);
    sum += value[part];
  end
  if (sum != errors_total) begin
    fail($sformatf("%s: ERR_COUNT total %0d (%0d %0d %0d %0d), expected %0d cells with rd_error", where, sum,
                   value[0], value[1], value[2], value[3], errors_total));
  end
  if (errors_ambiguous == 0) begin
    for (int part = 0; part < PARTS; part++) begin
      if (int'(value[part]) - counter_seen[part] != errors_part[part]) begin
        fail($sformatf("%s: ERR_COUNT_%0d rose by %0d, expected %0d", where, part,
                       int'(value[part]) - counter_seen[part], errors_part[part]));
      end
    end
  end
  scope = (errors_ambiguous == 0) ? "each partition checked" : "total checked";
  if (!failed) begin
    $display("%s: error counters %0d %0d %0d %0d match (%0d cells with rd_error, %s)", where, value[0], value[1],
             value[2], value[3], errors_total, scope);
  end
  for (int part = 0; part < PARTS; part++) begin
    counter_seen[part] = int'(value[part]);
    errors_part[part] = 0;
  end
  errors_ambiguous = 0;
endtask
