// Two-port 64x64 register file with a bit write mask, both ports on one clock
module pb_regfile_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
