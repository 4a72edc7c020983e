// Posted write counters and the read queue that holds each read behind the writes received before it.
module atu_order
  import atu_pkg::*;
#(
  parameter int QUEUE_LOG2 = 4           // 16 pieces: eight 512-byte reads wait at the fence
) (
  // LINK SIDE
  input  logic  lclk,
  input  logic  lrst_n,
  input  logic  lclear_n,
  input  logic  flush,                  // release queued reads without the fence
  input  logic  write_issue,            // a write piece entered the command FIFO
  input  logic  read_valid,
  output logic  read_ready,
  input  rcmd_t read_cmd,
  output logic  head_valid,
  input  logic  head_take,
  output rcmd_t head_cmd,
  output logic  queue_empty,
  output logic  none_done,              // the link side sees no write done

  // FABRIC SIDE
  input  logic  fclk,
  input  logic  fclear_n,
  input  logic  write_done              // one write piece done, in issue order
);

  localparam int QUEUE = 1 << QUEUE_LOG2;

  rcmd_t                store [QUEUE];
  logic [ORDER_W-1:0]   mark [QUEUE];
  logic [QUEUE-1:0]     released;       // the entry's count was seen done
  logic [QUEUE-1:0]     reached;
  logic [QUEUE_LOG2:0]  write_slot;
  logic [QUEUE_LOG2:0]  read_slot;
  logic                 queue_full;
  logic                 push;
  logic                 in_request;     // the last piece taken was not the last of its request
  logic [ORDER_W-1:0]   request_mark;
  logic                 request_released;
  logic                 request_reached;
  logic                 push_released;
  logic [ORDER_W-1:0]   push_mark;
  logic [ORDER_W-1:0]   issued;
  logic [ORDER_W-1:0]   issued_next;
  logic [ORDER_W-1:0]   done_gray_sync;
  logic [ORDER_W-1:0]   done_seen;

  logic [ORDER_W-1:0]   done;
  logic [ORDER_W-1:0]   done_next;
  logic [ORDER_W-1:0]   done_gray;

  function automatic logic [ORDER_W-1:0] gray_to_binary(input logic [ORDER_W-1:0] gray);
    logic [ORDER_W-1:0] binary;
    binary[ORDER_W-1] = gray[ORDER_W-1];
    for (int i = ORDER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // WRITES ISSUED
  assign issued_next = issued + {{(ORDER_W-1){1'b0}}, write_issue};

  always_ff @(posedge lclk) begin
    if (!lclear_n) begin
      issued <= '0;
    end else begin
      issued <= issued_next;
    end
  end

  // WRITES DONE
  assign done_next = done + {{(ORDER_W-1){1'b0}}, write_done};

  always_ff @(posedge fclk) begin
    if (!fclear_n) begin
      done <= '0;
      done_gray <= '0;
    end else begin
      done <= done_next;
      done_gray <= done_next ^ (done_next >> 1);
    end
  end

  atu_sync #(.WIDTH(ORDER_W)) u_done_sync (
    .clk   (lclk),
    .rst_n (lrst_n),
    .d     (done_gray),
    .q     (done_gray_sync)
  );

  always_ff @(posedge lclk) begin
    done_seen <= gray_to_binary(done_gray_sync);
  end

  assign none_done = done_seen == '0;

  // READ QUEUE
  // A read keeps the count of writes issued up to and including the cycle of
  // its first piece, and every piece may leave once that many writes are done.
  // Later pieces reuse the count, because writes cut between them arrived
  // after the read and must not hold it.
  assign queue_full = (write_slot[QUEUE_LOG2] != read_slot[QUEUE_LOG2])
                    & (write_slot[QUEUE_LOG2-1:0] == read_slot[QUEUE_LOG2-1:0]);
  assign queue_empty = write_slot == read_slot;
  assign read_ready = ~queue_full;
  assign push = read_valid & ~queue_full;

  assign push_mark = in_request ? request_mark : issued_next;

  // RELEASE FLAGS
  // The distance to a count is read as signed only to find when it reaches
  // zero: a read may wait while any number of later writes complete, and the
  // distance then wraps. Each count is watched every cycle, so its flag is set
  // before the distance can wrap, and a later piece of a released read takes
  // the flag over.
  function automatic logic count_reached(input logic [ORDER_W-1:0] count);
    logic [ORDER_W-1:0] distance;
    distance = done_seen - count;
    return ~distance[ORDER_W-1];
  endfunction

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      reached[i] = count_reached(mark[i]);
    end
  end

  assign request_reached = count_reached(request_mark);
  assign push_released = in_request & (request_released | request_reached);

  always_ff @(posedge lclk) begin
    if (push) begin
      store[write_slot[QUEUE_LOG2-1:0]] <= read_cmd;
      mark[write_slot[QUEUE_LOG2-1:0]] <= push_mark;
      request_mark <= push_mark;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      in_request <= 1'b0;
      released <= '0;
      request_released <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (push && write_slot[QUEUE_LOG2-1:0] == QUEUE_LOG2'(i)) begin
          released[i] <= push_released;
        end else if (reached[i]) begin
          released[i] <= 1'b1;
        end
      end
      if (push) begin
        write_slot <= write_slot + 1'b1;
        in_request <= ~read_cmd.last;
        request_released <= push_released;
      end else if (request_reached) begin
        request_released <= 1'b1;
      end
      if (head_take) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  // FENCE
  assign head_cmd = store[read_slot[QUEUE_LOG2-1:0]];
  assign head_valid = ~queue_empty & (released[read_slot[QUEUE_LOG2-1:0]] | reached[read_slot[QUEUE_LOG2-1:0]] | flush);

endmodule
