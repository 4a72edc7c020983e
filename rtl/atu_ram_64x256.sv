// Single-port RAM of 64 words of 256 bits around the kit's fakeram7_64x256 macro.
module atu_ram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata            // one clk cycle after ce
);

  logic         write;
  logic [5:0]   addr_quiet;
  logic [255:0] wdata_quiet;

  // Address and data pins stay still while the port is idle, to save macro power.
  assign write = ce & we;
  assign addr_quiet = ce ? addr : '0;
  assign wdata_quiet = write ? wdata : '0;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (addr_quiet),
    .wd_in   (wdata_quiet),
    .rd_out  (rdata)
  );

endmodule
