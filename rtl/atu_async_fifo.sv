// Flop FIFO with Gray-coded pointers between two asynchronous clocks.
module atu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3          // at least 2
) (
  // WRITE SIDE
  input  logic             wclk,
  input  logic             wrst_n,      // own reset or crossing clear
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  // READ SIDE
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             renable,     // low while the other side may be in reset
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] store [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] read_gray_seen;
  logic             push;

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_gray_seen;
  logic             empty;
  logic             fetch;

  // WRITE SIDE
  assign wready = write_gray != {~read_gray_seen[PTR_W-1:PTR_W-2], read_gray_seen[PTR_W-3:0]};
  assign push = wvalid & wready;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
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

  // The extra stage keeps a pointer that jumps at a reset of the far side
  // one cycle behind that side's hold signal.
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  // READ SIDE
  atu_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign empty = read_gray == write_gray_seen;
  assign fetch = renable & ~empty & (~rvalid | rready);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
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
