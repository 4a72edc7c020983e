// Write piece and read issue command FIFOs from the link clock to the fabric clock.
module atu_cmd_cdc
  import atu_pkg::*;
(
  // LINK SIDE
  input  logic   lclk,
  input  logic   lclear_n,
  input  logic   wcmd_valid,
  output logic   wcmd_ready,
  input  wcmd_t  wcmd,
  input  logic   arcmd_valid,
  output logic   arcmd_ready,
  input  arcmd_t arcmd,

  // FABRIC SIDE
  input  logic   fclk,
  input  logic   fclear_n,
  input  logic   fenable,
  output logic   f_wcmd_valid,
  input  logic   f_wcmd_take,
  output wcmd_t  f_wcmd,
  output logic   f_arcmd_valid,
  input  logic   f_arcmd_take,
  output arcmd_t f_arcmd
);

  // WRITE PIECES
  atu_async_fifo #(
    .WIDTH      ($bits(wcmd_t)),
    .DEPTH_LOG2 (3)
  ) u_write_fifo (
    .wclk    (lclk),
    .wrst_n  (lclear_n),
    .wvalid  (wcmd_valid),
    .wready  (wcmd_ready),
    .wdata   (wcmd),
    .rclk    (fclk),
    .rrst_n  (fclear_n),
    .renable (fenable),
    .rvalid  (f_wcmd_valid),
    .rready  (f_wcmd_take),
    .rdata   (f_wcmd)
  );

  // READ ISSUES
  atu_async_fifo #(
    .WIDTH      ($bits(arcmd_t)),
    .DEPTH_LOG2 (2)
  ) u_read_fifo (
    .wclk    (lclk),
    .wrst_n  (lclear_n),
    .wvalid  (arcmd_valid),
    .wready  (arcmd_ready),
    .wdata   (arcmd),
    .rclk    (fclk),
    .rrst_n  (fclear_n),
    .renable (fenable),
    .rvalid  (f_arcmd_valid),
    .rready  (f_arcmd_take),
    .rdata   (f_arcmd)
  );

endmodule
