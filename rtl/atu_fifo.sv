// Small single-clock FIFO in flops with the head visible at its output.
module atu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    store [DEPTH];
  logic [DEPTH_LOG2:0] write_slot;
  logic [DEPTH_LOG2:0] read_slot;

  assign empty = write_slot == read_slot;
  assign full = (write_slot[DEPTH_LOG2] != read_slot[DEPTH_LOG2])
              & (write_slot[DEPTH_LOG2-1:0] == read_slot[DEPTH_LOG2-1:0]);
  assign head = store[read_slot[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_slot[DEPTH_LOG2-1:0]] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

endmodule
