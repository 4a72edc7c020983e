// Translation: picks the winning window, adds its offset and queues the piece command.
module atu_xlate
  import atu_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      link_ready,
  output logic                      busy,             // a read piece is selected or queued

  // PIECE AND MATCH RESULT
  input  logic                      piece_valid,
  input  logic                      piece_write,
  input  rcmd_t                     piece,
  input  logic [15:0]               piece_first_strb,
  input  logic [15:0]               piece_last_strb,
  input  logic [WINDOWS-1:0]        hit,              // every matching window
  input  logic [WINDOWS-1:0][48:8]  win_offset,

  // WRITE COMMANDS
  output logic                      wcmd_valid,
  input  logic                      wcmd_ready,
  output wcmd_t                     wcmd,

  // READ COMMANDS
  output logic                      rcmd_valid,
  input  logic                      rcmd_ready,
  output rcmd_t                     rcmd,

  // CREDITS BACK TO THE CUTTER
  output logic                      write_popped,
  output logic                      read_popped
);

  localparam int WQ_DEPTH = 4;
  localparam int RQ_DEPTH = 3;

  logic [WINDOWS-1:0] lower_hit;
  logic [WINDOWS-1:0] winner;
  logic [48:8]        winner_offset;
  logic               select_clk;
  logic               selected_valid;
  logic               selected_write;
  rcmd_t              selected;
  logic [15:0]        selected_first_strb;
  logic [15:0]        selected_last_strb;
  logic [48:8]        selected_offset;
  logic               selected_miss;

  logic [48:8]        sum;
  logic               miss;
  wcmd_t              write_command;
  rcmd_t              read_command;

  logic               wq_push;
  logic [WQ_DEPTH-1:0] wq_load;
  logic [1:0]         wq_wr_ptr;
  logic [1:0]         wq_rd_ptr;
  logic [2:0]         wq_count;
  wcmd_t              wq_entry [WQ_DEPTH];

  logic               rq_push;
  logic [RQ_DEPTH-1:0] rq_load;
  logic [1:0]         rq_wr_ptr;
  logic [1:0]         rq_rd_ptr;
  logic [1:0]         rq_count;
  rcmd_t              rq_entry [RQ_DEPTH];
  logic [2:0]         rq_ahead [RQ_DEPTH];   // earlier write commands still queued
  logic [2:0]         writes_left;

  // PRIORITY
  // The lowest-numbered window wins an overlap.
  assign lower_hit[0] = 1'b0;

  for (genvar w = 1; w < WINDOWS; w++) begin : g_priority
    assign lower_hit[w] = |hit[w-1:0];
  end

  assign winner = hit & ~lower_hit;

  always_comb begin
    winner_offset = '0;
    for (int w = 0; w < WINDOWS; w++)
      winner_offset = winner_offset | (winner[w] ? win_offset[w] : 41'd0);
  end

  // SELECT REGISTERS
  // The winning offset is registered ahead of the add. The offset fields are
  // register clock flops, and this keeps their path into the link clock to
  // one AND-OR level under the crossing bound.
  always_ff @(posedge clk) begin
    if (!rst_n)
      selected_valid <= 1'b0;
    else
      selected_valid <= piece_valid;
  end

  atu_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (piece_valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_write <= piece_write;
    selected <= piece;
    selected_first_strb <= piece_first_strb;
    selected_last_strb <= piece_last_strb;
    selected_offset <= winner_offset;
    selected_miss <= piece.miss | (hit == '0);
  end

  // OFFSET ADD
  // A result outside [0, 2^48) sets bit 48 of the 49-bit sum.
  assign sum = {1'b0, selected.addr[47:8]} + selected_offset;
  assign miss = selected_miss | sum[48];

  always_comb begin
    write_command.drop = miss;
    write_command.addr = {sum[47:8], selected.addr[7:4]};
    write_command.beats_m1 = selected.beats_m1;
    write_command.first_strb = selected_first_strb;
    write_command.last_strb = selected_last_strb;
  end

  always_comb begin
    read_command = selected;
    read_command.miss = miss;
    read_command.addr = {sum[47:8], selected.addr[7:4]};
  end

  assign wq_push = selected_valid & selected_write;
  assign rq_push = selected_valid & ~selected_write;

  // WRITE COMMAND FIFO
  assign wcmd_valid = (wq_count != 3'd0);
  assign wcmd = wq_entry[wq_rd_ptr];
  assign write_popped = wcmd_valid & wcmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_ready) begin
      wq_wr_ptr <= '0;
      wq_rd_ptr <= '0;
      wq_count <= '0;
    end else begin
      if (wq_push)
        wq_wr_ptr <= (wq_wr_ptr == 2'(WQ_DEPTH - 1)) ? 2'd0 : wq_wr_ptr + 2'd1;
      if (write_popped)
        wq_rd_ptr <= (wq_rd_ptr == 2'(WQ_DEPTH - 1)) ? 2'd0 : wq_rd_ptr + 2'd1;
      wq_count <= wq_count + {2'b00, wq_push} - {2'b00, write_popped};
    end
  end

  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++)
      wq_load[i] = wq_push && (wq_wr_ptr == 2'(i));
  end

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_wq
    logic  entry_clk;
    wcmd_t entry;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (wq_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_command;
    end

    assign wq_entry[i] = entry;
  end

  // READ COMMAND FIFO
  // A read is offered only after every write piece cut before it has been
  // taken, so the posted write count that the read records includes them.
  // Reads pass a flush to be answered, while the writes ahead of them are
  // dropped.
  assign writes_left = wq_count - {2'b00, write_popped};
  assign rcmd_valid = (rq_count != 2'd0) && (rq_ahead[rq_rd_ptr] == 3'd0);
  assign rcmd = rq_entry[rq_rd_ptr];
  assign read_popped = rcmd_valid & rcmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_wr_ptr <= '0;
      rq_rd_ptr <= '0;
      rq_count <= '0;
    end else begin
      if (rq_push)
        rq_wr_ptr <= (rq_wr_ptr == 2'(RQ_DEPTH - 1)) ? 2'd0 : rq_wr_ptr + 2'd1;
      if (read_popped)
        rq_rd_ptr <= (rq_rd_ptr == 2'(RQ_DEPTH - 1)) ? 2'd0 : rq_rd_ptr + 2'd1;
      rq_count <= rq_count + {1'b0, rq_push} - {1'b0, read_popped};
    end
  end

  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++)
      rq_load[i] = rq_push && (rq_wr_ptr == 2'(i));
  end

  for (genvar i = 0; i < RQ_DEPTH; i++) begin : g_rq
    logic  entry_clk;
    rcmd_t entry;
    logic [2:0] ahead;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (rq_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_command;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !link_ready)
        ahead <= '0;
      else if (rq_load[i])
        ahead <= writes_left;
      else if (write_popped && (ahead != 3'd0))
        ahead <= ahead - 3'd1;
    end

    assign rq_entry[i] = entry;
    assign rq_ahead[i] = ahead;
  end

  assign busy = (selected_valid & ~selected_write) | (rq_count != 2'd0);

endmodule
