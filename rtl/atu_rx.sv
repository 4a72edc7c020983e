// Receive stream: input registers, TLP decode, header queues and payload realignment.
module atu_rx
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_ready,
  input  logic         link_flushing,   // a fabric reset is being flushed
  output logic         busy,            // a TLP is still being received

  // RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  output logic         rx_np_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,

  // POSTED WRITE BUFFER
  output logic         wbuf_push,
  output logic [127:0] wbuf_data,
  input  logic [6:0]   wbuf_free,

  // WRITE HEADER QUEUE HEAD
  output logic         wh_valid,
  output logic         wh_high,
  output logic [47:2]  wh_addr,
  output logic [10:0]  wh_end,          // last DW, counted from the first 256-byte block
  output logic         wh_len1,
  output logic [3:0]   wh_fbe,
  output logic [3:0]   wh_lbe,
  input  logic         wh_pop,

  // READ HEADER QUEUE HEAD
  output logic         rh_valid,
  output logic         rh_high,
  output logic [47:2]  rh_addr,
  output logic [10:0]  rh_end,
  output logic         rh_len1,
  output logic [3:0]   rh_fbe,
  output logic [3:0]   rh_lbe,
  output logic [15:0]  rh_requester_id,
  output logic [7:0]   rh_tag,
  output logic [2:0]   rh_tc,
  output logic [2:0]   rh_attr,
  input  logic         rh_pop
);

  localparam int WQ_DEPTH = 4;
  localparam int RQ_DEPTH = RDQ_HEADERS;

  // Header fields common to both queues
  typedef struct packed {
    logic        high;
    logic [47:2] addr;
    logic [10:0] last_dw;
    logic        len1;
    logic [3:0]  fbe;
    logic [3:0]  lbe;
  } header_t;

  // Fields that only reads carry
  typedef struct packed {
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } read_info_t;

  logic         accept;
  logic         in_tlp;                 // a TLP has started at the pins and not ended
  logic         in_tlp_next;
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [127:0] in_data;

  logic         header;
  logic [2:0]   fmt;
  logic [4:0]   tlp_type;
  logic         four_dw;
  logic         poisoned;
  logic         is_read;
  logic         is_write;
  logic [9:0]   length_m1;
  logic [47:2]  addr;
  header_t      decoded;
  read_info_t   decoded_info;

  logic         write_active;
  logic [1:0]   lane;
  logic         spill;                  // last beat leaves DWs for one more entry
  logic         flush;
  logic [7:0]   beats_left;             // payload beats after the current one
  logic         payload_last;
  logic [127:32] previous;
  logic         previous_clk;
  logic         payload;

  logic         wq_push;
  logic [WQ_DEPTH-1:0] wq_load;
  logic [1:0]   wq_wr_ptr;
  logic [1:0]   wq_rd_ptr;
  logic [2:0]   wq_count;
  header_t      wq_entry [WQ_DEPTH];
  header_t      wq_head;

  logic         rq_push;
  logic [RQ_DEPTH-1:0] rq_load;
  logic [2:0]   rq_wr_ptr;
  logic [2:0]   rq_rd_ptr;
  logic [3:0]   rq_count;
  header_t      rq_entry [RQ_DEPTH];
  read_info_t   rq_info [RQ_DEPTH];
  header_t      rq_head;
  read_info_t   rq_head_info;

  // INPUT REGISTERS
  // Data registers load every cycle because the stage never stalls.
  assign accept = rx_valid & rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_data <= rx_data;
  end

  // HEADER DECODE
  assign header = in_valid & in_sop;
  assign fmt = in_data[31:29];
  assign tlp_type = in_data[28:24];
  assign four_dw = fmt[0];
  assign poisoned = in_data[14];
  assign is_read = (fmt[2:1] == 2'b00) && (tlp_type == 5'b00000);
  assign is_write = (fmt[2:1] == 2'b01) && (tlp_type == 5'b00000) && !poisoned;
  assign length_m1 = in_data[9:0] - 10'd1;

  assign addr[47:32] = four_dw ? in_data[79:64] : 16'h0000;
  assign addr[31:2] = four_dw ? in_data[127:98] : in_data[95:66];

  assign decoded.high = four_dw & (in_data[95:80] != 16'h0000);
  assign decoded.addr = addr;
  assign decoded.last_dw = {5'b00000, addr[7:2]} + {1'b0, length_m1};
  assign decoded.len1 = (length_m1 == 10'd0);
  assign decoded.fbe = in_data[35:32];
  assign decoded.lbe = in_data[39:36];

  assign decoded_info.requester_id = in_data[63:48];
  assign decoded_info.tag = in_data[47:40];
  assign decoded_info.tc = in_data[22:20];
  assign decoded_info.attr = {in_data[18], in_data[13:12]};

  // A read header taken in the cycle a flush starts is queued and served
  // after the handshake. The write header queue is held empty outside the
  // running state, which drops write headers and their payload.
  assign wq_push = header & is_write;
  assign rq_push = header & is_read;

  // WRITE PAYLOAD TRACKING
  // The header's length ends the payload, which drops a digest DW after the
  // data. Beats of every other TLP, and the rest of a write cut off by a
  // flush, are consumed and dropped.
  assign payload = in_valid & ~in_sop & write_active;
  assign payload_last = payload & (beats_left == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_ready) begin
      write_active <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= payload_last & spill;
      if (header)
        write_active <= is_write;
      else if (payload_last || (payload && in_eop))
        write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_push) begin
      lane <= addr[3:2];
      spill <= ({1'b0, addr[3:2]} + {1'b0, length_m1[1:0]}) >= 3'd4;
      beats_left <= length_m1[9:2];
    end else if (payload) begin
      beats_left <= beats_left - 8'd1;
    end
  end

  atu_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (payload),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= in_data[127:32];
  end

  // REALIGNMENT TO AXI BYTE LANES
  // Payload DW0 moves to the lane of the start address, and DWs pushed out of
  // the top of a beat open the next entry.
  always_comb begin
    case (lane)
      2'd1:
        wbuf_data = {in_data[95:0], previous[127:96]};
      2'd2:
        wbuf_data = {in_data[63:0], previous[127:64]};
      2'd3:
        wbuf_data = {in_data[31:0], previous[127:32]};
      default:
        wbuf_data = in_data;
    endcase
  end

  assign wbuf_push = (payload | flush) & link_ready;

  // WRITE HEADER QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n || !link_ready) begin
      wq_wr_ptr <= '0;
      wq_rd_ptr <= '0;
      wq_count <= '0;
    end else begin
      if (wq_push)
        wq_wr_ptr <= wq_wr_ptr + 2'd1;
      if (wh_pop)
        wq_rd_ptr <= wq_rd_ptr + 2'd1;
      wq_count <= wq_count + {2'b00, wq_push} - {2'b00, wh_pop};
    end
  end

  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++)
      wq_load[i] = wq_push && (wq_wr_ptr == 2'(i));
  end

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_wq
    logic entry_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (wq_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    header_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= decoded;
    end

    assign wq_entry[i] = entry;
  end

  assign wq_head = wq_entry[wq_rd_ptr];
  assign wh_valid = (wq_count != 3'd0);
  assign wh_high = wq_head.high;
  assign wh_addr = wq_head.addr;
  assign wh_end = wq_head.last_dw;
  assign wh_len1 = wq_head.len1;
  assign wh_fbe = wq_head.fbe;
  assign wh_lbe = wq_head.lbe;

  // READ HEADER QUEUE
  // Only a link reset empties it. Reads not yet cut survive a flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_wr_ptr <= '0;
      rq_rd_ptr <= '0;
      rq_count <= '0;
    end else begin
      if (rq_push)
        rq_wr_ptr <= rq_wr_ptr + 3'd1;
      if (rh_pop)
        rq_rd_ptr <= rq_rd_ptr + 3'd1;
      rq_count <= rq_count + {3'b000, rq_push} - {3'b000, rh_pop};
    end
  end

  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++)
      rq_load[i] = rq_push && (rq_wr_ptr == 3'(i));
  end

  for (genvar i = 0; i < RQ_DEPTH; i++) begin : g_rq
    logic entry_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (rq_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    header_t    entry;
    read_info_t info;

    always_ff @(posedge entry_clk) begin
      entry <= decoded;
      info <= decoded_info;
    end

    assign rq_entry[i] = entry;
    assign rq_info[i] = info;
  end

  assign rq_head = rq_entry[rq_rd_ptr];
  assign rq_head_info = rq_info[rq_rd_ptr];
  assign rh_valid = (rq_count != 4'd0);
  assign rh_high = rq_head.high;
  assign rh_addr = rq_head.addr;
  assign rh_end = rq_head.last_dw;
  assign rh_len1 = rq_head.len1;
  assign rh_fbe = rq_head.fbe;
  assign rh_lbe = rq_head.lbe;
  assign rh_requester_id = rq_head_info.requester_id;
  assign rh_tag = rq_head_info.tag;
  assign rh_tc = rq_head_info.tc;
  assign rh_attr = rq_head_info.attr;

  // TLP AT THE PINS
  always_comb begin
    in_tlp_next = in_tlp;
    if (accept)
      in_tlp_next = rx_sop ? ~rx_eop : (in_tlp & ~rx_eop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_tlp <= 1'b0;
    else
      in_tlp <= in_tlp_next;
  end

  // FLOW CONTROL
  // Both readies are registered, and up to three beats (the one in the input
  // registers and two more) can still arrive after the queues are sampled.
  // Two write queue entries cover them because write headers are never
  // adjacent. Eight write buffer entries cover the same beats, a spill entry
  // and the buffer's own count latency. During a flush the TLP in progress is
  // taken to its end and dropped, so that the transaction layer's framing
  // survives a fabric reset, and nothing more is accepted after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      rx_np_ready <= 1'b0;
    end else if (link_ready) begin
      rx_ready <= (wq_count <= 3'd2) && (wbuf_free >= 7'd8);
      rx_np_ready <= (rq_count <= 4'd4);
    end else begin
      rx_ready <= link_flushing & in_tlp_next;
      rx_np_ready <= 1'b0;
    end
  end

  assign busy = rx_ready | in_tlp;

endmodule
