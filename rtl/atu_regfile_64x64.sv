// Two-clock register file of 64 words of 64 bits around the kit's fakeregfile_64x64 macro.
module atu_regfile_64x64 (
  // WRITE PORT
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  // READ PORT, DATA ONE rclk CYCLE AFTER ren
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic [5:0]  waddr_quiet;
  logic [63:0] wdata_quiet;
  logic [5:0]  raddr_quiet;

  // Address and data pins stay still while a port is idle, to save macro power.
  assign waddr_quiet = wen ? waddr : '0;
  assign wdata_quiet = wen ? wdata : '0;
  assign raddr_quiet = ren ? raddr : '0;

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr_quiet),
    .wdata_in  (wdata_quiet),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr_quiet),
    .rdata_out (rdata)
  );

endmodule
