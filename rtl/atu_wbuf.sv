// Posted write buffer of 64 entries of 128 bits, written in the link clock and read in the fabric clock.
module atu_wbuf (
  // LINK SIDE
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         lclear_n,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic [6:0]   free_count,      // 0 to 64, counts this cycle's push already
  output logic         lempty,

  // FABRIC SIDE
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         fclear_n,
  output logic [6:0]   filled_ptr,      // write pointer as seen in fclk
  output logic         fempty,
  input  logic         take,            // consume the entry at the read pointer
  input  logic         read,            // with take: also read it
  output logic [127:0] read_data        // one fclk cycle after read, held until the next read
);

  logic [6:0] write_ptr;
  logic [6:0] write_ptr_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] read_ptr_seen;

  logic [6:0] read_ptr;
  logic [6:0] read_ptr_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic       read_enable;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // LINK SIDE
  assign write_ptr_next = write_ptr + {6'd0, push};

  always_ff @(posedge lclk) begin
    if (!lclear_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge lclk) begin
    read_ptr_seen <= gray_to_binary(read_gray_sync);
    free_count <= 7'd64 - (write_ptr_next - read_ptr_seen);
  end

  assign lempty = write_ptr == read_ptr_seen;

  atu_sync #(.WIDTH(7)) u_read_sync (
    .clk   (lclk),
    .rst_n (lrst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // FABRIC SIDE
  assign read_ptr_next = read_ptr + {6'd0, take};
  assign read_enable = take & read;

  always_ff @(posedge fclk) begin
    if (!fclear_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  always_ff @(posedge fclk) begin
    filled_ptr <= gray_to_binary(write_gray_sync);
  end

  assign fempty = filled_ptr == read_ptr;

  atu_sync #(.WIDTH(7)) u_write_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // MACROS, LOW AND HIGH HALVES
  atu_regfile_64x64 u_low (
    .wclk  (lclk),
    .wen   (push),
    .waddr (write_ptr[5:0]),
    .wdata (push_data[63:0]),
    .rclk  (fclk),
    .ren   (read_enable),
    .raddr (read_ptr[5:0]),
    .rdata (read_data[63:0])
  );

  atu_regfile_64x64 u_high (
    .wclk  (lclk),
    .wen   (push),
    .waddr (write_ptr[5:0]),
    .wdata (push_data[127:64]),
    .rclk  (fclk),
    .ren   (read_enable),
    .raddr (read_ptr[5:0]),
    .rdata (read_data[127:64])
  );

endmodule
