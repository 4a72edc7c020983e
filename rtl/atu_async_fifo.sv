// Flop FIFO with Gray-coded pointers between two asynchronous clocks.
module atu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3,         // at least 2
  parameter bit FULL_FLAG = 1'b1        // 0: the writer never holds more than DEPTH items
) (
  // WRITE SIDE
  input  logic             wclk,
  input  logic             wrst_n,      // own domain reset, for the synchronizer
  input  logic             wclear_n,    // crossing clear of the write end
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,
  output logic             wempty,      // the write side sees the FIFO empty

  // READ SIDE
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rclear_n,
  input  logic             renable,     // low outside the running state
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty       // the read side sees the FIFO empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] store [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic             push;

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_sync;
  logic             fetch;

  // WRITE SIDE
  if (FULL_FLAG) begin : g_full
    assign wready = write_gray != {~read_gray_sync[PTR_W-1:PTR_W-2], read_gray_sync[PTR_W-3:0]};
  end else begin : g_no_full
    assign wready = 1'b1;
  end

  assign push = wvalid & wready;
  assign write_bin_next = write_bin + 1'b1;
  assign wempty = write_gray == read_gray_sync;

  always_ff @(posedge wclk) begin
    if (!wclear_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (push) begin
      store[write_bin[DEPTH_LOG2-1:0]] <= wdata;
    end
  end

  atu_sync #(.WIDTH(PTR_W)) u_read_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // READ SIDE
  atu_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign rempty = read_gray == write_gray_sync;
  assign fetch = renable & ~rempty & (~rvalid | rready);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge rclk) begin
    if (!rclear_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // OUTPUT REGISTER
  // A word fetched but not taken belongs to the read end, so the crossing
  // clear drops it with the pointer.
  always_ff @(posedge rclk) begin
    if (!rrst_n || !rclear_n) begin
      rvalid <= 1'b0;
    end else if (~rvalid | rready) begin
      rvalid <= fetch;
    end
  end

  always_ff @(posedge rclk) begin
    if (fetch) begin
      rdata <= store[read_bin[DEPTH_LOG2-1:0]];
    end
  end

endmodule
