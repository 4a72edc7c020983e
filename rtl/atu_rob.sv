// Reorder buffer: read data lands by ID and beat in the fabric clock and is read in the link clock.
module atu_rob (
  // FABRIC SIDE
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         fclear_n,
  input  logic         fenable,         // low: read beats are taken and dropped
  input  logic         beat_valid,
  input  logic [3:0]   beat_id,
  input  logic [127:0] beat_data,
  input  logic         beat_error,
  input  logic         beat_last,
  output logic         fempty,

  // LINK SIDE
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         lclear_n,
  input  logic         lenable,
  output logic         landed_valid,
  output logic [3:0]   landed_id,
  output logic         landed_error,
  input  logic         read,
  input  logic [3:0]   read_id,
  input  logic [3:0]   read_line,
  output logic [127:0] read_data,       // one lclk cycle after read
  output logic         lempty
);

  logic [3:0]  next_line [16];
  logic [15:0] failed;
  logic [3:0]  line;
  logic        store;
  logic [6:0]  write_addr;
  logic        push;
  logic        push_error;

  logic [6:0]   read_addr;
  logic         read_bank;
  logic [127:0] bank_data [2];

  // LANDING
  assign line = next_line[beat_id];
  assign store = beat_valid & fenable;
  assign write_addr = {beat_id[2:0], line};
  assign push_error = failed[beat_id] | beat_error;
  assign push = store & beat_last;

  // A landing cut short by a flush leaves its line count behind, so the
  // counts are cleared with the crossing ends.
  always_ff @(posedge fclk) begin
    if (!fclear_n) begin
      for (int i = 0; i < 16; i++) begin
        next_line[i] <= '0;
      end
      failed <= '0;
    end else if (store) begin
      if (beat_last) begin
        next_line[beat_id] <= '0;
        failed[beat_id] <= 1'b0;
      end else begin
        next_line[beat_id] <= line + 1'b1;
        failed[beat_id] <= push_error;
      end
    end
  end

  // LANDED IDS TO THE LINK CLOCK
  // Sixteen places hold every ID that can be outstanding, so the FIFO needs
  // no full flag and read data is never held back.
  atu_async_fifo #(
    .WIDTH      (5),
    .DEPTH_LOG2 (4),
    .FULL_FLAG  (1'b0)
  ) u_landed_fifo (
    .wclk     (fclk),
    .wrst_n   (frst_n),
    .wclear_n (fclear_n),
    .wvalid   (push),
    /* verilator lint_off PINCONNECTEMPTY */
    .wready   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wdata    ({beat_id, push_error}),
    .wempty   (fempty),
    .rclk     (lclk),
    .rrst_n   (lrst_n),
    .rclear_n (lclear_n),
    .renable  (lenable),
    .rvalid   (landed_valid),
    .rready   (1'b1),
    .rdata    ({landed_id, landed_error}),
    .rempty   (lempty)
  );

  // READ SIDE
  assign read_addr = {read_id[2:0], read_line};

  always_ff @(posedge lclk) begin
    if (read) begin
      read_bank <= read_id[3];
    end
  end

  assign read_data = bank_data[read_bank];

  // MACROS, BANK = ID[3], LOW AND HIGH HALVES SIDE BY SIDE
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = store & (beat_id[3] == 1'(bank));
    assign bank_read = read & (read_id[3] == 1'(bank));

    atu_regfile_128x64 u_low (
      .wclk  (fclk),
      .wen   (bank_write),
      .waddr (write_addr),
      .wdata (beat_data[63:0]),
      .rclk  (lclk),
      .ren   (bank_read),
      .raddr (read_addr),
      .rdata (bank_data[bank][63:0])
    );

    atu_regfile_128x64 u_high (
      .wclk  (fclk),
      .wen   (bank_write),
      .waddr (write_addr),
      .wdata (beat_data[127:64]),
      .rclk  (lclk),
      .ren   (bank_read),
      .raddr (read_addr),
      .rdata (bank_data[bank][127:64])
    );
  end

endmodule
