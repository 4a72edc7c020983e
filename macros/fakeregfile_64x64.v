// Behavioural model of the fakeregfile_64x64 macro with the pin names of its LEF.
module fakeregfile_64x64 (
  input              wclk,
  input              wen_in,
  input  [5:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in,
  input              rclk,
  input              ren_in,
  input  [5:0]       raddr_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
