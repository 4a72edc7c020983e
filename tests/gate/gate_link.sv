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
  int misses = 0;
  logic [7:0] tags [$];                 // tag of every completion header, in order
  logic [2:0] statuses [$];
  int lengths [$];                      // header Length in DW
  int first_beats [$];                  // index of the first data beat in data_beats
  int data_counts [$];
  logic [127:0] data_beats [$];

  initial begin
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_data = '0;
    tx_ready = 1'b1;
  end

  function automatic void miss(input string message);
    misses++;
    $display("MISS %0.3f ns: %s", $realtime, message);
  endfunction

  // Payload DW of a write, which carries the write's tag and the DW index
  function automatic logic [31:0] payload_dw(input logic [7:0] tag, input int index);
    return {8'h5A, tag, 16'(index)};
  endfunction

  // Data DW of a recorded completion, unknown past its last data beat
  function automatic logic [31:0] completion_dw(input int completion, input int index);
    logic [127:0] beat;
    if (index / 4 >= data_counts[completion])
      return 'x;
    beat = data_beats[first_beats[completion] + index / 4];
    return beat[32 * (index % 4) +: 32];
  endfunction

  // SAMPLE POINT
  // Outputs are sampled 5 ps after 60% of the link period from the rising
  // edge, because the link budget only guarantees them valid from there. The
  // period is twice the high phase of the same cycle, which keeps it right
  // across a rate switch and puts the sample after the falling edge, where
  // tx_ready changes. The values hold for the next rising edge.
  localparam realtime SAMPLE_STEP = 0.005;
  realtime rise = 0.0;
  realtime period = 0.0;
  logic ready_seen = 1'b0;
  logic np_ready_seen = 1'b0;
  event sample;

  always @(posedge clk)
    rise = $realtime;

  // TRANSMIT CHECK
  // A completion must end exactly at the beat that its header's Length
  // gives. CplD carries Fmt[1] and Length 0 encodes 1,024 DW.
  int length_dw = 0;
  int expected_beats = 0;
  int received_beats = 0;

  always @(negedge clk) begin
    period = 2 * ($realtime - rise);
    #(rise + 0.6 * period + SAMPLE_STEP - $realtime);
    ready_seen = rx_ready;
    np_ready_seen = rx_np_ready;
    if (tx_valid === 1'b1 && tx_ready) begin
      beats++;
      if (tx_sop === 1'b1) begin
        if (received_beats != 0)
          miss($sformatf("completion %0d (tag %0d) ends without tx_eop after %0d of %0d beats", tags.size() - 1,
                         tags[tags.size() - 1], received_beats, expected_beats));
        length_dw = tx_data[9:0] == 0 ? 1024 : tx_data[9:0];
        expected_beats = tx_data[30] ? 1 + (length_dw + 3) / 4 : 1;
        received_beats = 1;
        tags.push_back(tx_data[79:72]);
        statuses.push_back(tx_data[47:45]);
        lengths.push_back(tx_data[30] ? length_dw : 0);
        first_beats.push_back(data_beats.size());
        data_counts.push_back(0);
        $display("NOTE %0.3f ns: %m completion, tag %0d, status %b, %0d DW", $realtime, tx_data[79:72],
                 tx_data[47:45], tx_data[9:0]);
      end else if (received_beats == 0) begin
        miss("completion data beat without a header");
      end else begin
        received_beats++;
        data_beats.push_back(tx_data);
        data_counts[data_counts.size() - 1]++;
      end
      if (tx_eop === 1'b1 && received_beats != 0) begin
        if (received_beats != expected_beats)
          miss($sformatf("completion %0d (tag %0d) has %0d beats, its header gives %0d DW in %0d beats",
                         tags.size() - 1, tags[tags.size() - 1], received_beats, lengths[lengths.size() - 1],
                         expected_beats));
        received_beats = 0;
        completions++;
      end
    end
    -> sample;
  end

  // REQUESTS
  // A beat is offered at the falling edge after a sample with ready high and
  // held until a sample shows ready high, so it is taken at the next rising
  // edge. A read header also needs rx_np_ready, but the inputs change before
  // the sample of their own cycle. The header therefore waits for a sample
  // with rx_np_ready high, one cycle early, and a header offered in a cycle
  // with rx_np_ready low is reported.
  task automatic send(input logic [31:0] dw0, input logic [31:0] address, input logic [7:0] tag);
    logic read;
    int payload;
    read = dw0[30] == 1'b0;
    payload = read ? 0 : (dw0[9:0] + 3) / 4;
    @(negedge clk);
    for (int beat = 0; beat <= payload; beat++) begin
      while (ready_seen !== 1'b1 || (read && beat == 0 && np_ready_seen !== 1'b1))
        @(negedge clk);
      rx_valid = 1'b1;
      rx_sop = beat == 0;
      rx_eop = beat == payload;
      if (beat == 0)
        rx_data = {32'd0, address, 16'h0100, tag, 8'hFF, dw0};
      else
        for (int lane = 0; lane < 4; lane++)
          rx_data[32 * lane +: 32] = payload_dw(tag, 4 * (beat - 1) + lane);
      do begin
        @(sample);
        if (read && np_ready_seen !== 1'b1)
          miss($sformatf("read header %0d offered in a cycle with rx_np_ready low", tag));
      end while (ready_seen !== 1'b1);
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
      @(sample);
      if (ready_seen === 1'b1) begin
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
