// Write piece and read issue command FIFOs from the link clock to the fabric clock.
module atu_cmd_cdc
  import atu_pkg::*;
(
  // LINK SIDE
  input  logic   lclk,
  input  logic   lrst_n,
  input  logic   lclear_n,
  input  logic   wcmd_valid,
  output logic   wcmd_ready,
  input  wcmd_t  wcmd,
  input  logic   arcmd_valid,
  input  arcmd_t arcmd,
  output logic   lempty,

  // FABRIC SIDE
  input  logic   fclk,
  input  logic   frst_n,
  input  logic   fclear_n,
  input  logic   fenable,
  output logic   f_wcmd_valid,
  input  logic   f_wcmd_take,
  output wcmd_t  f_wcmd,
  output logic   f_arcmd_valid,
  input  logic   f_arcmd_take,
  output arcmd_t f_arcmd,
  output logic   fempty
);

  logic write_lempty;
  logic write_fempty;
  logic read_lempty;
  logic read_fempty;

  // WRITE PIECES
  atu_async_fifo #(
    .WIDTH      ($bits(wcmd_t)),
    .DEPTH_LOG2 (3)
  ) u_write_fifo (
    .wclk     (lclk),
    .wrst_n   (lrst_n),
    .wclear_n (lclear_n),
    .wvalid   (wcmd_valid),
    .wready   (wcmd_ready),
    .wdata    (wcmd),
    .wempty   (write_lempty),
    .rclk     (fclk),
    .rrst_n   (frst_n),
    .rclear_n (fclear_n),
    .renable  (fenable),
    .rvalid   (f_wcmd_valid),
    .rready   (f_wcmd_take),
    .rdata    (f_wcmd),
    .rempty   (write_fempty)
  );

  // READ ISSUES
  // One place per tracker entry, so an issue never waits for room.
  atu_async_fifo #(
    .WIDTH      ($bits(arcmd_t)),
    .DEPTH_LOG2 (ID_W),
    .FULL_FLAG  (1'b0)
  ) u_read_fifo (
    .wclk     (lclk),
    .wrst_n   (lrst_n),
    .wclear_n (lclear_n),
    .wvalid   (arcmd_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .wready   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wdata    (arcmd),
    .wempty   (read_lempty),
    .rclk     (fclk),
    .rrst_n   (frst_n),
    .rclear_n (fclear_n),
    .renable  (fenable),
    .rvalid   (f_arcmd_valid),
    .rready   (f_arcmd_take),
    .rdata    (f_arcmd),
    .rempty   (read_fempty)
  );

  assign lempty = write_lempty & read_lempty;
  assign fempty = write_fempty & read_fempty;

endmodule
