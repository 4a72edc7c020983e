// Transaction layer of one port in the gate-level runs, which sends requests and records completions.
`timescale 1ns/1ps
module gate_link (
  input  logic         clk,
  output logic         rx_valid,
  input  logic         rx_ready,
  input  logic         rx_np_ready,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [127:0] rx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [127:0] tx_data
);

  int completions = 0;
  int beats = 0;
  logic [7:0] tags [$];                 // tag of every completion header, in order
  logic [2:0] statuses [$];

  initial begin
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_data = '0;
    tx_ready = 1'b1;
  end

  // TRANSMIT COUNT
  // Outputs are sampled 5 ps after 60% of the link period from the rising
  // edge, because the link budget only guarantees them valid from there. The
  // period is twice the high phase of the same cycle, which keeps it right
  // across a rate switch and puts the sample after the falling edge, where
  // tx_ready changes.
  localparam realtime SAMPLE_STEP = 0.005;
  realtime rise = 0.0;
  realtime period = 0.0;

  always @(posedge clk)
    rise = $realtime;

  always @(negedge clk) begin
    period = 2 * ($realtime - rise);
    #(rise + 0.6 * period + SAMPLE_STEP - $realtime);
    if (tx_valid === 1'b1 && tx_ready) begin
      beats++;
      if (tx_sop === 1'b1) begin
        tags.push_back(tx_data[79:72]);
        statuses.push_back(tx_data[47:45]);
        $display("NOTE %0.3f ns: %m completion, tag %0d, status %b, %0d DW", $realtime, tx_data[79:72],
                 tx_data[47:45], tx_data[9:0]);
      end
      if (tx_eop === 1'b1)
        completions++;
    end
  end

  // REQUESTS
  // A beat is offered only in a cycle whose ready is high, and a read header
  // also needs rx_np_ready.
  task automatic send(input logic [31:0] dw0, input logic [31:0] address, input logic [7:0] tag);
    logic read;
    int payload;
    read = dw0[30] == 1'b0;
    payload = read ? 0 : (dw0[9:0] + 3) / 4;
    @(negedge clk);
    for (int beat = 0; beat <= payload; beat++) begin
      while (rx_ready !== 1'b1 || (read && beat == 0 && rx_np_ready !== 1'b1))
        @(negedge clk);
      rx_valid = 1'b1;
      rx_sop = beat == 0;
      rx_eop = beat == payload;
      rx_data = beat == 0 ? {32'd0, address, 16'h0100, tag, 8'hFF, dw0} : {4{32'h5A5A0000 | beat}};
      @(negedge clk);
      rx_valid = 1'b0;
      rx_sop = 1'b0;
      rx_eop = 1'b0;
    end
  endtask

  task automatic write(input logic [31:0] address, input int length_dw, input logic [7:0] tag);
    send(32'h4000_0000 | length_dw, address, tag);
  endtask

  task automatic read(input logic [31:0] address, input int length_dw, input logic [7:0] tag);
    send(32'h0000_0000 | length_dw, address, tag);
  endtask

  task automatic await_ready(input int limit_cycles, output bit ok);
    ok = 1'b0;
    for (int step = 0; step < limit_cycles; step++) begin
      @(negedge clk);
      if (rx_ready === 1'b1) begin
        ok = 1'b1;
        break;
      end
    end
  endtask

  task automatic await_completions(input int count, input int limit_cycles, output bit ok);
    ok = 1'b0;
    for (int step = 0; step < limit_cycles; step++) begin
      @(negedge clk);
      if (completions >= count) begin
        ok = 1'b1;
        break;
      end
    end
  endtask

endmodule
