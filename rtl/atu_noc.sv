// Four partition AXI ports combined onto one 512-bit NoC port, with ping-pong write combining.
module atu_noc (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PARTITION AXI PORTS
  input  logic [3:0]          part_awvalid,
  output logic [3:0]          part_awready,
  input  logic [3:0][47:4]    part_awaddr,
  input  logic [3:0][3:0]     part_awlen,     // AWLEN[7:4] is always zero
  input  logic [3:0]          part_wvalid,
  output logic [3:0]          part_wready,
  input  logic [3:0][127:0]   part_wdata,
  input  logic [3:0][15:0]    part_wstrb,
  output logic [3:0]          part_bvalid,
  input  logic [3:0]          part_bready,
  output logic [3:0][1:0]     part_bresp,
  input  logic [3:0]          part_arvalid,
  output logic [3:0]          part_arready,
  input  logic [3:0][3:0]     part_arid,
  input  logic [3:0][47:4]    part_araddr,
  input  logic [3:0][3:0]     part_arlen,     // ARLEN[7:4] is always zero
  output logic [3:0]          part_rvalid,
  input  logic [3:0]          part_rready,
  output logic [3:0][3:0]     part_rid,
  output logic [3:0][127:0]   part_rdata,
  output logic [3:0][1:0]     part_rresp,
  output logic [3:0]          part_rlast,

  // NOC PORT
  output logic                noc_awvalid,
  input  logic                noc_awready,
  output logic [5:0]          noc_awid,
  output logic [47:0]         noc_awaddr,
  output logic [7:0]          noc_awlen,
  output logic                noc_wvalid,
  input  logic                noc_wready,
  output logic [511:0]        noc_wdata,
  output logic [63:0]         noc_wstrb,
  output logic                noc_wlast,
  input  logic                noc_bvalid,
  output logic                noc_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]          noc_bid,        // bits 3:0 are zero on every write
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          noc_bresp,
  output logic                noc_arvalid,
  input  logic                noc_arready,
  output logic [5:0]          noc_arid,
  output logic [47:0]         noc_araddr,
  input  logic                noc_rvalid,
  output logic                noc_rready,
  input  logic [5:0]          noc_rid,
  input  logic [511:0]        noc_rdata,
  input  logic [1:0]          noc_rresp
);

  localparam int QUEUE = 20;                // NoC write bursts queued for the drain
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int BURST_LIMIT = QUEUE - 4;   // NoC bursts started in the filling buffer; three more may start at once
  localparam int FLAGS = 16;                // NoC write bursts in flight per partition
  localparam int HOLD = 6;                  // lines held per partition for its R channel

  // One NoC write burst
  typedef struct packed {
    logic        buffer;
    logic [1:0]  lines_m1;
    logic [1:0]  low;                       // quarter of the first beat
    logic [1:0]  high;                      // quarter of the last beat
    logic [15:0] first_strb;
    logic [15:0] last_strb;
  } burst_t;

  function automatic logic [1:0] next_in_turn(input logic [3:0] request, input logic [1:0] last);
    logic       found;
    logic [1:0] pick;
    logic [1:0] index;
    found = 1'b0;
    pick = last;
    for (int k = 1; k <= 4; k++) begin
      index = last + 2'(k);
      if (!found && request[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
    return pick;
  endfunction


  // WRITE SIDE STATE

  // Burst intake
  logic [3:0]            aw_take;
  logic [3:0]            beat;
  logic [3:0]            beat_last;
  logic [3:0]            cur_load;
  logic [3:0]            cur_valid;
  logic [3:0]            cur_valid_d;
  logic [3:0][47:8]      cur_block;     // 256-byte block of the burst
  logic [3:0][3:0]       cur_beat;      // beat expected next, within the block
  logic [3:0][3:0]       cur_beat_d;
  logic [3:0][3:0]       cur_left;      // beats after the expected one
  logic [3:0][3:0]       cur_left_d;
  logic [3:0]            next_valid;
  logic [3:0]            next_valid_d;
  logic [3:0][47:4]      next_addr;
  logic [3:0][3:0]       next_len;
  logic [3:0]            awready_q;
  logic [3:0]            wready_q;
  logic [3:0]            wready_d;

  // Half-line assembly registers
  logic [3:0][127:0]     even_quarter;
  logic [3:0][127:0]     odd_quarter;

  // Lines and NoC bursts of the filling buffer
  logic                  fill;          // buffer that takes writes, the other drains
  logic                  fill_d;
  logic                  drain;
  logic                  swap;
  logic                  has_closed;    // the filling buffer holds a closed line
  logic                  has_closed_d;
  logic [3:0]            line_open;
  logic [3:0]            line_open_d;
  logic [3:0][3:0]       line_index;
  logic [3:0][3:0]       line_index_d;
  logic [3:0][4:0]       lines_used;
  logic [3:0][4:0]       lines_used_d;
  logic [3:0]            half_open;
  logic [3:0]            half_open_d;
  logic [3:0]            job_open;
  logic [3:0]            job_open_d;
  logic [3:0]            job_start;
  logic [3:0]            job_close;
  logic [3:0][1:0]       job_first;     // first line of the burst within the block
  logic [3:0][1:0]       job_low;
  logic [3:0][15:0]      job_first_strb;

  // Half lines waiting for a macro word write, at most one per partition
  logic [3:0]            pend_valid;
  logic [3:0]            pend_valid_d;
  logic [3:0]            pend_column;
  logic [3:0]            pend_column_d;
  logic [3:0]            pend_buffer;
  logic [3:0]            pend_buffer_d;
  logic [3:0][3:0]       pend_line;
  logic [3:0][3:0]       pend_line_d;
  logic                  pend_to_drain;

  // Word write grants, one per macro column, used in the next cycle
  logic [1:0]            grant_valid;
  logic [1:0]            grant_valid_d;
  logic [1:0][1:0]       grant_part;
  logic [1:0][1:0]       grant_part_d;
  logic [1:0][3:0]       grant_select;  // one-hot copy of the grants
  logic [1:0][3:0]       grant_select_d;
  logic [1:0]            write_buffer;
  logic [1:0][3:0]       write_line;
  logic [3:0]            granted_next;
  logic [3:0]            written;

  // Closed NoC bursts waiting for the queue
  logic [3:0]            stage_valid;
  logic [3:0]            stage_valid_d;
  burst_t [3:0]          stage_burst;
  burst_t [3:0]          stage_burst_d;
  logic [3:0][47:6]      stage_addr;
  logic [3:0][47:6]      stage_addr_d;
  logic [3:0]            stage_tail;    // last NoC burst of its partition burst
  logic [3:0]            stage_tail_d;
  logic [3:0]            stage_load;
  logic [3:0]            spare_valid;   // second staging register, behind the first
  logic [3:0]            spare_valid_d;
  logic [3:0]            spare_load;
  logic [3:0]            pushed;

  // Burst queue, in NoC AW order
  logic [QUEUE-1:0][1:0] queue_part;
  burst_t [QUEUE-1:0]    queue_burst;
  logic [QUEUE-1:0]      queue_head;    // one-hot
  logic [QUEUE-1:0]      queue_tail;    // one-hot
  logic [QUEUE_BITS:0]   queue_count;
  logic                  push;
  logic [1:0]            push_part;
  logic [1:0]            push_turn;
  logic [3:0]            push_request;
  burst_t                push_burst;
  logic [47:6]           push_addr;
  logic [1:0][5:0]       jobs;          // closed and not yet read, per buffer
  logic [1:0][5:0]       jobs_d;

  // NoC write address and its skid register
  logic                  noc_awvalid_q;
  logic [47:6]           noc_awaddr_n;
  logic [1:0]            noc_awlen_q;
  logic [1:0]            noc_awpart_q;
  logic                  aw_free;       // the AW output register is empty or taken
  logic                  aw_skid_valid;
  logic [47:6]           aw_skid_addr;
  logic [1:0]            aw_skid_len;
  logic [1:0]            aw_skid_part;

  // Drain: line reads, the macro outputs and the W output register
  logic [1:0]            head_part;
  burst_t                head;
  logic [3:0][3:0]       drain_line;    // next line to read, per partition
  logic [3:0]            head_line;
  logic                  read_issue;    // next line read, decided from registers
  logic                  read_fire;     // a line read reaches the macros
  logic                  read_last;
  logic [1:0]            read_line;
  logic [5:0]            read_addr;
  logic [3:0][15:0]      read_strb;
  logic                  pop;
  logic                  line_valid;    // a line read waits at the macro outputs
  logic [63:0]           line_strb;
  logic                  line_final;
  logic                  line_in_ping;  // the line at the macro outputs is from ping
  logic                  line_in_pong;  // or from pong
  logic                  retry_valid;   // a line read held back, issued again first
  logic [5:0]            retry_addr;
  logic [63:0]           retry_strb;
  logic                  retry_final;
  logic                  w_free;        // the W output register is empty or taken
  logic [511:0]          w_next_data;
  logic                  wvalid_q;
  logic [511:0]          wdata_n;
  logic [63:0]           wstrb_n;
  logic                  wlast_n;

  // Macro ports: [buffer][column]
  logic [1:0][1:0]       ram_ce;
  logic [1:0][1:0]       ram_we;
  logic [1:0][1:0][5:0]  ram_addr;
  logic [1:0][255:0]     ram_wdata;
  logic [1:0][1:0][255:0] ram_rdata;

  // WRITE RESPONSE STATE

  logic [3:0][FLAGS-1:0] flag;          // last NoC burst of its partition burst
  logic [3:0][3:0]       flag_write;
  logic [3:0][3:0]       flag_read;
  logic [3:0][4:0]       flag_count;
  logic                  b_in;          // NoC B taken into the input buffer
  logic [1:0]            bin_valid;     // input buffer, entry 0 is the head
  logic [1:0][1:0]       bin_part;
  logic [1:0][1:0]       bin_resp;
  logic                  bin_head_load;
  logic                  bin_tail_load;
  logic                  bin_full_next; // entry 1 may be full in the next cycle
  logic                  b_take;        // head entry handled
  logic [1:0]            b_part;
  logic                  b_flag;
  logic [1:0]            b_merged;
  logic [3:0][1:0]       b_error;
  logic [3:0][1:0][1:0]  b_queue;
  logic [3:0][1:0]       b_count;
  logic [3:0][1:0]       b_count_d;
  logic [3:0]            b_push;
  logic [3:0]            b_pop;
  logic                  bready_q;

  // READ SIDE STATE

  logic [3:0]            ar_take;
  logic [3:0]            ar_valid;
  logic [3:0]            ar_valid_d;
  logic [3:0][47:8]      ar_block;
  logic [3:0][1:0]       ar_line;       // line within the block
  logic [3:0][3:0]       ar_id;
  logic [3:0]            ar_pick;
  logic [3:0][1:0]       ar_left;       // NoC reads still to issue, less one
  logic [3:0]            arready_q;
  logic [1:0]            ar_turn;
  logic [3:0][1:0]       ar_wait;       // cycles until the partition's next line read
  logic [3:0]            ar_eligible;
  logic                  ar_free;
  logic                  ar_issue;
  logic [1:0]            ar_part;
  logic                  noc_arvalid_q;
  logic [47:6]           noc_araddr_n;
  logic [5:0]            noc_arid_q;
  logic                  ar_skid_valid;
  logic [47:6]           ar_skid_addr;
  logic [5:0]            ar_skid_id;
  logic [47:6]           ar_next_addr;
  logic [5:0]            ar_next_id;

  // Per partition and ARID: first quarter of the next line and beats left, less one
  logic [3:0][15:0][1:0] read_low;
  logic [3:0][15:0][3:0] read_left;

  // NoC R input register
  logic                  r_take;
  logic                  rin_valid;
  logic                  rin_valid_d;
  logic [3:0]            rin_part;      // one-hot
  logic [3:0]            rin_id;
  logic [1:0]            rin_resp;
  logic [511:0]          rin_data;
  logic                  rready_q;
  logic [3:0]            rready_for;    // rready if a new beat goes to that partition
  logic                  rready_keep;   // rready if no beat is taken

  // Move into a hold register
  logic                  transfer;
  logic [1:0]            xfer_low;
  logic [3:0]            xfer_left;
  logic [1:0]            xfer_room;
  logic [1:0]            xfer_count_m1;
  logic                  xfer_last;
  logic [15:0]           read_entry;    // read table entry of the input register, one-hot
  logic [3:0][1:0]       part_low;
  logic [3:0][3:0]       part_left;

  // Hold registers, HOLD lines per partition in a ring, and the partition R registers
  logic [3:0][HOLD-1:0]  hold_valid;
  logic [3:0][HOLD-1:0]  hold_head;     // one-hot, line to send from
  logic [3:0][HOLD-1:0]  hold_tail;     // one-hot, line to load next
  logic [3:0][HOLD-1:0]  hold_load;
  logic [3:0][HOLD-1:0]  hold_done;     // last quarter of the line goes to the R register
  logic [3:0][HOLD-1:0][3:0] hold_select; // quarter to send next, one-hot
  logic [3:0][HOLD-1:0][1:0] hold_left;   // quarters left, less one
  logic [3:0][HOLD-1:0]  hold_last;
  logic [3:0][HOLD-1:0][3:0] hold_id;
  logic [3:0][HOLD-1:0][1:0] hold_resp;
  logic [3:0][HOLD-1:0][3:0][127:0] hold_line;
  logic [3:0]            hold_room;     // a line can move in, a flop
  logic [3:0]            hold_room_d;
  logic [3:0]            r_free;        // R register free for a new beat, a flop
  logic [3:0]            r_load;
  logic [3:0]            rvalid_q;
  logic [3:0][127:0]     r_data;
  logic [3:0]            r_last;
  logic [3:0][3:0]       r_id;
  logic [3:0][1:0]       r_resp;

  // WRITE INTAKE

  assign drain = ~fill;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      aw_take[p] = part_awvalid[p] & awready_q[p];
      beat[p] = part_wvalid[p] & wready_q[p];
      beat_last[p] = cur_left[p] == 4'd0;
      cur_load[p] = ~cur_valid[p] | (beat[p] & beat_last[p]);
      cur_valid_d[p] = ~cur_load[p] | next_valid[p];
      next_valid_d[p] = (next_valid[p] & ~cur_load[p]) | aw_take[p];
      if (cur_load[p]) begin
        cur_beat_d[p] = next_addr[p][7:4];
        cur_left_d[p] = next_len[p];
      end else begin
        cur_beat_d[p] = cur_beat[p] + {3'd0, beat[p]};
        cur_left_d[p] = cur_left[p] - {3'd0, beat[p]};
      end
    end
  end

  // Registers that feed a pin or another register directly are kept inverted.
  // The kit's flops have only a QN output, so each bit then needs no inverter.
  for (genvar p = 0; p < 4; p++) begin : g_intake
    logic        block_clk;
    logic        next_clk;
    logic [47:8] block_n;
    logic [47:4] addr;
    logic [3:0]  len;

    atu_clock_gate u_block_gate (
      .clk     (clk),
      .enable  (cur_load[p]),
      .scan_en (scan_en),
      .gclk    (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_n <= ~next_addr[p][47:8];
    end

    assign cur_block[p] = ~block_n;

    atu_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (aw_take[p]),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      addr <= part_awaddr[p];
      len <= part_awlen[p];
    end

    assign next_addr[p] = addr;
    assign next_len[p] = len;
  end

  // ASSEMBLY REGISTERS
  // A half line is one macro word: even quarters in bits 127:0, odd quarters in 255:128.
  for (genvar p = 0; p < 4; p++) begin : g_assembly
    logic         even_clk;
    logic         odd_clk;
    logic [127:0] even;
    logic [127:0] odd;

    atu_clock_gate u_even_gate (
      .clk     (clk),
      .enable  (beat[p] & ~cur_beat[p][0]),
      .scan_en (scan_en),
      .gclk    (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even <= part_wdata[p];
    end

    atu_clock_gate u_odd_gate (
      .clk     (clk),
      .enable  (beat[p] & cur_beat[p][0]),
      .scan_en (scan_en),
      .gclk    (odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      odd <= part_wdata[p];
    end

    assign even_quarter[p] = even;
    assign odd_quarter[p] = odd;
  end

  // SWAP
  // A swap closes every open NoC burst into a staging register. A NoC burst
  // starts only while one of its two staging registers is free, so the swap
  // never waits for a push, which could wait for awready while the NoC waits
  // for W data that only the swap releases.
  always_comb begin
    swap = jobs[drain] == 6'd0 && !retry_valid && has_closed;
    fill_d = swap ? drain : fill;
  end

  // LINES, HALF LINES AND NOC BURSTS
  always_comb begin
    logic [1:0] quarter;
    logic [3:0] line;
    logic [3:0] last_beat;
    logic [1:0] first_line;
    logic       line_closes;
    logic       half_close;
    logic [2:0] closes;

    has_closed_d = has_closed;
    closes = '0;
    for (int p = 0; p < 4; p++) begin
      quarter = cur_beat[p][1:0];
      line = line_open[p] ? line_index[p] : lines_used[p][3:0];
      last_beat = beat[p] ? cur_beat[p] : cur_beat[p] - 4'd1;
      line_closes = beat[p] & (quarter == 2'd3 | beat_last[p]);
      half_close = (beat[p] & (quarter[0] | beat_last[p])) | (swap & (half_open[p] | beat[p]));
      job_start[p] = beat[p] & ~job_open[p];
      job_close[p] = (beat[p] & beat_last[p]) | (swap & (job_open[p] | beat[p]));
      closes = closes + {2'd0, job_close[p]};
      if (line_closes)
        has_closed_d = 1'b1;

      // Lines of the filling buffer
      line_open_d[p] = ~swap & (beat[p] ? ~line_closes : line_open[p]);
      line_index_d[p] = beat[p] ? line : line_index[p];
      lines_used_d[p] = swap ? 5'd0 : lines_used[p] + {4'd0, beat[p] & ~line_open[p]};
      half_open_d[p] = (half_open[p] | beat[p]) & ~half_close;
      job_open_d[p] = ~swap & (beat[p] ? ~beat_last[p] : job_open[p]);

      // Half line for a word write
      pend_valid_d[p] = half_close | (pend_valid[p] & ~written[p]);
      pend_column_d[p] = half_close ? last_beat[1] : pend_column[p];
      pend_buffer_d[p] = half_close ? fill : pend_buffer[p];
      pend_line_d[p] = half_close ? (beat[p] ? line : line_index[p]) : pend_line[p];

      // NoC burst as it closes
      first_line = job_start[p] ? cur_beat[p][3:2] : job_first[p];
      stage_burst_d[p].buffer = fill;
      stage_burst_d[p].lines_m1 = last_beat[3:2] - first_line;
      stage_burst_d[p].low = job_start[p] ? quarter : job_low[p];
      stage_burst_d[p].high = last_beat[1:0];
      stage_burst_d[p].first_strb = job_start[p] ? part_wstrb[p] : job_first_strb[p];
      stage_burst_d[p].last_strb = beat[p] ? part_wstrb[p] : 16'hffff;
      stage_addr_d[p] = {cur_block[p], first_line};
      stage_tail_d[p] = beat[p] & beat_last[p];
      stage_valid_d[p] = job_close[p] | spare_valid[p] | (stage_valid[p] & ~pushed[p]);
      spare_load[p] = job_close[p] & stage_valid[p] & (~pushed[p] | spare_valid[p]);
      spare_valid_d[p] = spare_load[p] | (spare_valid[p] & ~pushed[p]);
      stage_load[p] = (job_close[p] & ~spare_load[p]) | (pushed[p] & spare_valid[p]);
    end

    if (swap)
      has_closed_d = 1'b0;

    jobs_d = jobs;
    jobs_d[fill] = jobs[fill] + {3'd0, closes};
    jobs_d[drain] = jobs[drain] - {5'd0, pop};
  end

  // Word write grants for the next cycle. Writes into the draining buffer go
  // first, because they hold up its line reads. A write would also change the
  // macro outputs, so none goes to the buffer of a line that still waits there
  // after a swap.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [3:0] request;
      logic [3:0] urgent;
      for (int p = 0; p < 4; p++) begin
        request[p] = pend_valid_d[p] & (pend_column_d[p] == s[0]) & ~(line_valid & (pend_buffer_d[p] == line_in_pong));
        urgent[p] = request[p] & (pend_buffer_d[p] != fill_d);
      end
      grant_valid_d[s] = |request;
      grant_part_d[s] = next_in_turn(|urgent ? urgent : request, grant_part[s]);
      for (int p = 0; p < 4; p++)
        grant_select_d[s][p] = grant_valid_d[s] && grant_part_d[s] == 2'(p);
    end
    for (int p = 0; p < 4; p++)
      granted_next[p] = grant_valid_d[pend_column_d[p]] && grant_part_d[pend_column_d[p]] == 2'(p);
  end

  // Registered ready: the next beat needs its assembly half free or being
  // written and a line to go to. A new NoC burst waits for a free staging
  // register and while the filling buffer holds its share of bursts, so the
  // partitions pause between bursts rather than within them.
  always_comb begin
    logic       slot_ok;
    logic       line_ok;
    logic       start_ok;
    logic [5:0] started;
    started = jobs_d[fill_d];
    for (int p = 0; p < 4; p++)
      started = started + {5'd0, job_open_d[p]};
    for (int p = 0; p < 4; p++) begin
      slot_ok = ~pend_valid_d[p] | granted_next[p];
      line_ok = line_open_d[p] | ~lines_used_d[p][4];
      start_ok = job_open_d[p] || (started < 6'(BURST_LIMIT) && !spare_valid_d[p]);
      wready_d[p] = cur_valid_d[p] & slot_ok & line_ok & start_ok;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      written[p] = grant_select[0][p] | grant_select[1][p];
    pend_to_drain = |(pend_valid & (pend_buffer ^ {4{fill}}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
      next_valid <= '0;
      awready_q <= '0;
      wready_q <= '0;
      fill <= 1'b0;
      has_closed <= 1'b0;
      line_open <= '0;
      lines_used <= '0;
      half_open <= '0;
      job_open <= '0;
      pend_valid <= '0;
      grant_valid <= '0;
      grant_part <= '0;
      grant_select <= '0;
      stage_valid <= '0;
      spare_valid <= '0;
      jobs <= '0;
    end else begin
      cur_valid <= cur_valid_d;
      next_valid <= next_valid_d;
      awready_q <= ~next_valid_d;
      wready_q <= wready_d;
      fill <= fill_d;
      has_closed <= has_closed_d;
      line_open <= line_open_d;
      lines_used <= lines_used_d;
      half_open <= half_open_d;
      job_open <= job_open_d;
      pend_valid <= pend_valid_d;
      grant_valid <= grant_valid_d;
      grant_part <= grant_part_d;
      grant_select <= grant_select_d;
      stage_valid <= stage_valid_d;
      spare_valid <= spare_valid_d;
      jobs <= jobs_d;
    end
  end

  always_ff @(posedge clk) begin
    cur_beat <= cur_beat_d;
    cur_left <= cur_left_d;
    line_index <= line_index_d;
    pend_column <= pend_column_d;
    pend_buffer <= pend_buffer_d;
    pend_line <= pend_line_d;
    for (int p = 0; p < 4; p++) begin
      if (job_start[p]) begin
        job_first[p] <= cur_beat[p][3:2];
        job_low[p] <= cur_beat[p][1:0];
        job_first_strb[p] <= part_wstrb[p];
      end
    end
  end

  assign part_awready = awready_q;
  assign part_wready = wready_q;

  // STAGING REGISTERS
  // A burst that closes while the first register stays full waits in the
  // spare, which moves up when the first is pushed.
  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic        gated_clk;
    logic        spare_clk;
    burst_t      burst;
    logic [47:6] addr;
    logic        tail;
    burst_t      spare_burst;
    logic [47:6] spare_addr;
    logic        spare_tail;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[p]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (spare_valid[p]) begin
        burst <= spare_burst;
        addr <= spare_addr;
        tail <= spare_tail;
      end else begin
        burst <= stage_burst_d[p];
        addr <= stage_addr_d[p];
        tail <= stage_tail_d[p];
      end
    end

    atu_clock_gate u_spare_gate (
      .clk     (clk),
      .enable  (spare_load[p]),
      .scan_en (scan_en),
      .gclk    (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_burst <= stage_burst_d[p];
      spare_addr <= stage_addr_d[p];
      spare_tail <= stage_tail_d[p];
    end

    assign stage_burst[p] = burst;
    assign stage_addr[p] = addr;
    assign stage_tail[p] = tail;
  end

  // BURST QUEUE AND NOC WRITE ADDRESS
  // A burst is queued and its AW issued in one step, so the drain sends W beats
  // in AW order. Bursts of the draining buffer are queued before any of the
  // filling buffer. A push waits only for the AW skid register, so awready
  // reaches no more than the AW registers.
  always_comb begin
    logic [3:0] older;
    for (int p = 0; p < 4; p++)
      older[p] = stage_valid[p] & (stage_burst[p].buffer != fill);
    for (int p = 0; p < 4; p++)
      push_request[p] = (|older ? older[p] : stage_valid[p]) & ~flag_count[p][4];
    push_part = next_in_turn(push_request, push_turn);
    push = |push_request && !aw_skid_valid && queue_count != (QUEUE_BITS+1)'(QUEUE);
    push_burst = '0;
    push_addr = '0;
    for (int p = 0; p < 4; p++) begin
      pushed[p] = push && push_part == 2'(p);
      push_burst = push_burst | ({$bits(burst_t){pushed[p]}} & stage_burst[p]);
      push_addr = push_addr | ({42{pushed[p]}} & stage_addr[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_turn <= '0;
      queue_tail <= QUEUE'(1);
      queue_head <= QUEUE'(1);
      queue_count <= '0;
    end else begin
      if (pop)
        queue_head <= {queue_head[QUEUE-2:0], queue_head[QUEUE-1]};
      queue_count <= queue_count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(pop);
      if (push) begin
        push_turn <= push_part;
        queue_tail <= {queue_tail[QUEUE-2:0], queue_tail[QUEUE-1]};
      end
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic       gated_clk;
    logic [1:0] part;
    burst_t     burst;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & queue_tail[i]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      part <= push_part;
      burst <= push_burst;
    end

    assign queue_part[i] = part;
    assign queue_burst[i] = burst;
  end

  // AW output register and skid register
  assign aw_free = ~noc_awvalid_q | noc_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_awvalid_q <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      noc_awvalid_q <= ~aw_free | aw_skid_valid | push;
      aw_skid_valid <= ~aw_free & (aw_skid_valid | push);
    end
  end

  begin : g_aw
    logic out_clk;
    logic skid_clk;

    atu_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (aw_free & (aw_skid_valid | push)),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (aw_skid_valid) begin
        noc_awaddr_n <= ~aw_skid_addr;
        noc_awlen_q <= aw_skid_len;
        noc_awpart_q <= aw_skid_part;
      end else begin
        noc_awaddr_n <= ~push_addr;
        noc_awlen_q <= push_burst.lines_m1;
        noc_awpart_q <= push_part;
      end
    end

    atu_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (push & ~aw_free),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      aw_skid_addr <= push_addr;
      aw_skid_len <= push_burst.lines_m1;
      aw_skid_part <= push_part;
    end
  end

  assign noc_awvalid = noc_awvalid_q;
  assign noc_awaddr = {~noc_awaddr_n, 6'd0};
  assign noc_awlen = {6'd0, noc_awlen_q};
  assign noc_awid = {noc_awpart_q, 4'd0};

  // DRAIN
  // A line read lands at the macro outputs and moves on into the W output
  // register. The next read is decided from registers. If the line before it
  // still waits at the macro outputs and wready is low, the read is held back
  // and issued again from the retry register before any other.
  always_comb begin
    head_part = '0;
    head = '0;
    for (int i = 0; i < QUEUE; i++) begin
      head_part = head_part | ({2{queue_head[i]}} & queue_part[i]);
      head = head | ({$bits(burst_t){queue_head[i]}} & queue_burst[i]);
    end
    head_line = drain_line[head_part];
    read_issue = queue_count != '0 && head.buffer == drain && !pend_to_drain && !retry_valid;
    read_last = read_line == head.lines_m1;
    read_addr = {head_part, head_line + 4'(read_line)};
    pop = read_issue & read_last;
    w_free = ~wvalid_q | noc_wready;
    read_fire = (read_issue | retry_valid) & (~line_valid | w_free);

    // Quarters outside the burst are empty, and its first and last beats
    // bring their own strobes.
    for (int k = 0; k < 4; k++) begin
      read_strb[k] = '1;
      if (read_line == 2'd0 && 2'(k) == head.low)
        read_strb[k] = read_strb[k] & head.first_strb;
      if (read_last && 2'(k) == head.high)
        read_strb[k] = read_strb[k] & head.last_strb;
      if (read_line == 2'd0 && 2'(k) < head.low)
        read_strb[k] = '0;
      if (read_last && 2'(k) > head.high)
        read_strb[k] = '0;
    end
  end

  // A partition's bursts take consecutive lines of a buffer and leave in order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_line <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (swap)
          drain_line[p] <= '0;
        else if (pop && head_part == 2'(p))
          drain_line[p] <= drain_line[p] + 4'(head.lines_m1) + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line <= '0;
      line_valid <= 1'b0;
      retry_valid <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      if (read_issue)
        read_line <= read_last ? 2'd0 : read_line + 2'd1;
      line_valid <= read_fire | (line_valid & ~w_free);
      retry_valid <= (read_issue | retry_valid) & ~read_fire;
      wvalid_q <= ~w_free | line_valid;
    end
  end

  begin : g_retry
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_issue),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      retry_addr <= read_addr;
      retry_strb <= read_strb;
      retry_final <= read_last;
    end
  end

  // Strobes of the line at the macro outputs
  begin : g_line_strb
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_fire),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_strb <= retry_valid ? retry_strb : read_strb;
      line_final <= retry_valid ? retry_final : read_last;
      line_in_ping <= fill;
      line_in_pong <= drain;
    end
  end

  // W output register
  always_comb begin
    for (int i = 0; i < 512; i++)
      w_next_data[i] = (line_in_ping & ram_rdata[0][i / 256][i % 256]) | (line_in_pong & ram_rdata[1][i / 256][i % 256]);
  end

  begin : g_wout
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (line_valid & w_free),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      wdata_n <= ~w_next_data;
      wstrb_n <= ~line_strb;
      wlast_n <= ~line_final;
    end
  end

  assign noc_wvalid = wvalid_q;
  assign noc_wdata = ~wdata_n;
  assign noc_wstrb = ~wstrb_n;
  assign noc_wlast = wvalid_q & ~wlast_n;     // the W register has no reset

  // WRITE COMBINING BUFFERS

  // Macro reads and word writes never meet: the filling buffer is only
  // written, and a half line due in the draining buffer after a swap is written
  // before its first line read. A write also changes the macro outputs, which
  // is why no line read may run ahead of it. A line read reaches the macro
  // enables only once the line before it is sure to move, which is the one
  // path from wready to a macro pin.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_wdata[s] = '0;
      write_buffer[s] = 1'b0;
      write_line[s] = '0;
      for (int p = 0; p < 4; p++) begin
        ram_wdata[s] = ram_wdata[s] | ({256{grant_select[s][p]}} & {odd_quarter[p], even_quarter[p]});
        write_buffer[s] = write_buffer[s] | (grant_select[s][p] & pend_buffer[p]);
        write_line[s] = write_line[s] | ({4{grant_select[s][p]}} & pend_line[p]);
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        ram_we[b][s] = grant_valid[s] && write_buffer[s] == b[0];
        ram_ce[b][s] = ram_we[b][s] || (read_fire && drain == b[0]);
        if (ram_we[b][s])
          ram_addr[b][s] = {grant_part[s], write_line[s]};
        else if (retry_valid)
          ram_addr[b][s] = retry_addr;
        else
          ram_addr[b][s] = read_addr;
      end
    end
  end

  atu_ram_64x256 u_ping_low (
    .clk   (clk),
    .ce    (ram_ce[0][0]),
    .we    (ram_we[0][0]),
    .addr  (ram_addr[0][0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0][0])
  );

  atu_ram_64x256 u_ping_high (
    .clk   (clk),
    .ce    (ram_ce[0][1]),
    .we    (ram_we[0][1]),
    .addr  (ram_addr[0][1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[0][1])
  );

  atu_ram_64x256 u_pong_low (
    .clk   (clk),
    .ce    (ram_ce[1][0]),
    .we    (ram_we[1][0]),
    .addr  (ram_addr[1][0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[1][0])
  );

  atu_ram_64x256 u_pong_high (
    .clk   (clk),
    .ce    (ram_ce[1][1]),
    .we    (ram_we[1][1]),
    .addr  (ram_addr[1][1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1][1])
  );

  // WRITE RESPONSES

  // NoC B input buffer of two entries. bready assumes a response arrives in
  // every cycle that it is high, so it is decided from registers alone.
  always_comb begin
    b_in = noc_bvalid & bready_q;
    b_take = bin_valid[0] & ~b_count[bin_part[0]][1];
    bin_head_load = (b_take | ~bin_valid[0]) & (bin_valid[1] | b_in);
    bin_tail_load = b_in & ~((b_take | ~bin_valid[0]) & ~bin_valid[1]);
    if (bin_valid[1])
      bin_full_next = ~b_take | bready_q;
    else
      bin_full_next = bin_valid[0] & ~b_take & bready_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= '0;
      bready_q <= 1'b0;
    end else begin
      bin_valid[0] <= (bin_valid[0] & ~b_take) | bin_valid[1] | b_in;
      bin_valid[1] <= bin_valid[1] ? ~b_take | b_in : bin_valid[0] & ~b_take & b_in;
      bready_q <= ~bin_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_head_load) begin
      bin_part[0] <= bin_valid[1] ? bin_part[1] : noc_bid[5:4];
      bin_resp[0] <= bin_valid[1] ? bin_resp[1] : noc_bresp;
    end
    if (bin_tail_load) begin
      bin_part[1] <= noc_bid[5:4];
      bin_resp[1] <= noc_bresp;
    end
  end

  // Every write of a partition carries one NoC ID, so its responses return in
  // AW order and one flag per NoC burst says where a partition burst ends.
  // A partition holds at most two responses, and the head entry waits while
  // its partition has two.
  always_comb begin
    b_part = bin_part[0];
    b_flag = flag[b_part][flag_read[b_part]];
    b_merged = b_error[b_part] != 2'b00 ? b_error[b_part] : bin_resp[0];
    for (int p = 0; p < 4; p++) begin
      b_push[p] = b_take && b_part == 2'(p) && b_flag;
      b_pop[p] = b_count[p] != 2'd0 && part_bready[p];
      b_count_d[p] = b_count[p] + {1'b0, b_push[p]} - {1'b0, b_pop[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_write <= '0;
      flag_read <= '0;
      flag_count <= '0;
      b_error <= '0;
      b_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pushed[p])
          flag_write[p] <= flag_write[p] + 4'd1;
        if (b_take && b_part == 2'(p)) begin
          flag_read[p] <= flag_read[p] + 4'd1;
          b_error[p] <= b_flag ? 2'b00 : b_merged;
        end
        flag_count[p] <= flag_count[p] + {4'd0, pushed[p]} - {4'd0, b_take && b_part == 2'(p)};
      end
      b_count <= b_count_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pushed[p])
        flag[p][flag_write[p]] <= stage_tail[p];
      if (b_pop[p])
        b_queue[p][0] <= b_queue[p][1];
      if (b_push[p]) begin
        if (b_count[p] == 2'd0 || (b_count[p] == 2'd1 && b_pop[p]))
          b_queue[p][0] <= b_merged;
        else
          b_queue[p][1] <= b_merged;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_bvalid[p] = b_count[p] != 2'd0;
      part_bresp[p] = b_queue[p][0];
    end
  end

  // READ REQUESTS
  // A read issues while the AR skid register is empty, so arready reaches no
  // more than the AR registers. A partition issues at most one line every 4
  // cycles, the time its R register takes to send a line. Lines that the NoC
  // returns close together, in whatever order, wait in their partition's hold
  // lines (see READ RETURNS).
  always_comb begin
    for (int p = 0; p < 4; p++)
      ar_eligible[p] = ar_valid[p] && ar_wait[p] == 2'd0;
    ar_free = ~noc_arvalid_q | noc_arready;
    ar_issue = |ar_eligible && !ar_skid_valid;
    ar_part = next_in_turn(ar_eligible, ar_turn);
    for (int p = 0; p < 4; p++) begin
      ar_pick[p] = ar_issue && ar_part == 2'(p);
      ar_take[p] = part_arvalid[p] & arready_q[p];
      ar_valid_d[p] = ar_valid[p];
      if (ar_issue && ar_part == 2'(p) && ar_left[p] == 2'd0)
        ar_valid_d[p] = 1'b0;
      if (ar_take[p])
        ar_valid_d[p] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= '0;
      arready_q <= '0;
      ar_turn <= '0;
      ar_wait <= '0;
      noc_arvalid_q <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      ar_valid <= ar_valid_d;
      arready_q <= ~ar_valid_d;
      for (int p = 0; p < 4; p++) begin
        if (ar_pick[p])
          ar_wait[p] <= 2'd3;
        else if (ar_wait[p] != 2'd0)
          ar_wait[p] <= ar_wait[p] - 2'd1;
      end
      if (ar_issue)
        ar_turn <= ar_part;
      noc_arvalid_q <= ~ar_free | ar_skid_valid | ar_issue;
      ar_skid_valid <= ~ar_free & (ar_skid_valid | ar_issue);
    end
  end

  // A partition read lies within one 256-byte block, so only the line number steps.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ar_take[p]) begin
        ar_line[p] <= part_araddr[p][7:6];
        ar_left[p] <= 2'(({3'd0, part_araddr[p][5:4]} + {1'b0, part_arlen[p]}) >> 2);
      end else if (ar_pick[p]) begin
        ar_line[p] <= ar_line[p] + 2'd1;
        ar_left[p] <= ar_left[p] - 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_ar_block
    logic        gated_clk;
    logic [47:8] block;
    logic [3:0]  id;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (ar_take[p]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      block <= part_araddr[p][47:8];
      id <= part_arid[p];
    end

    assign ar_block[p] = block;
    assign ar_id[p] = id;
  end

  // AR output register and skid register
  always_comb begin
    ar_next_addr = '0;
    ar_next_id = {ar_part, 4'd0};
    for (int p = 0; p < 4; p++) begin
      ar_next_addr = ar_next_addr | ({42{ar_pick[p]}} & {ar_block[p], ar_line[p]});
      ar_next_id[3:0] = ar_next_id[3:0] | ({4{ar_pick[p]}} & ar_id[p]);
    end
  end

  begin : g_ar
    logic out_clk;
    logic skid_clk;

    atu_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (ar_free & (ar_skid_valid | ar_issue)),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (ar_skid_valid) begin
        noc_araddr_n <= ~ar_skid_addr;
        noc_arid_q <= ar_skid_id;
      end else begin
        noc_araddr_n <= ~ar_next_addr;
        noc_arid_q <= ar_next_id;
      end
    end

    atu_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (ar_issue & ~ar_free),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      ar_skid_addr <= ar_next_addr;
      ar_skid_id <= ar_next_id;
    end
  end

  assign part_arready = arready_q;
  assign noc_arvalid = noc_arvalid_q;
  assign noc_araddr = {~noc_araddr_n, 6'd0};
  assign noc_arid = noc_arid_q;

  // Read table: written when a partition read is taken, stepped per line returned
  for (genvar p = 0; p < 4; p++) begin : g_read_part
    for (genvar i = 0; i < 16; i++) begin : g_read_id
      logic       start;
      logic       step;
      logic       gated_clk;
      logic [1:0] low;
      logic [3:0] left;

      assign start = ar_take[p] && part_arid[p] == 4'(i);
      assign step = transfer && rin_part[p] && read_entry[i];

      atu_clock_gate u_gate (
        .clk     (clk),
        .enable  (start | step),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        low <= start ? part_araddr[p][5:4] : 2'd0;
        left <= start ? part_arlen[p] : xfer_left - 4'(xfer_count_m1) - 4'd1;
      end

      assign read_low[p][i] = low;
      assign read_left[p][i] = left;
    end
  end

  // READ RETURNS

  // The R input register is ready only when its next content is sure to move
  // into a hold register in the next cycle, so rready stays a flop. Each
  // partition holds HOLD lines, so lines of one partition that arrive back to
  // back pass the input register while the partition takes a beat a cycle.
  // A partition's R channel is 86% busy at the full link rate, and with the
  // NoC's answers spread over 50 to 100 ns in any order across IDs, six lines
  // keep the input register moving (four and five lost 12 and 4 points of link
  // rate in the bench's round-trip run).
  //
  // A partition's rready reaches only flops. An R register counts as free when
  // it is empty or its partition was ready in the previous cycle, since a
  // partition drops rready only while its fabric side is in reset. The pin
  // would otherwise lead through every move decision into the return's clock
  // gates, longer than the top's side of an AXI pin allows.
  always_comb begin
    r_take = noc_rvalid & rready_q;

    xfer_low = '0;
    xfer_left = '0;
    for (int p = 0; p < 4; p++) begin
      part_low[p] = '0;
      part_left[p] = '0;
      for (int i = 0; i < 16; i++) begin
        part_low[p] = part_low[p] | ({2{read_entry[i]}} & read_low[p][i]);
        part_left[p] = part_left[p] | ({4{read_entry[i]}} & read_left[p][i]);
      end
      xfer_low = xfer_low | ({2{rin_part[p]}} & part_low[p]);
      xfer_left = xfer_left | ({4{rin_part[p]}} & part_left[p]);
    end
    xfer_room = 2'd3 - xfer_low;
    xfer_last = xfer_left <= {2'd0, xfer_room};
    xfer_count_m1 = xfer_last ? xfer_left[1:0] : xfer_room;

    transfer = rin_valid && |(hold_room & rin_part);
    rin_valid_d = r_take | (rin_valid & ~transfer);

    for (int p = 0; p < 4; p++) begin
      r_load[p] = |hold_valid[p] & r_free[p];
      for (int s = 0; s < HOLD; s++) begin
        hold_load[p][s] = transfer & rin_part[p] & hold_tail[p][s];
        hold_done[p][s] = r_load[p] & hold_head[p][s] & hold_left[p][s] == 2'd0;
      end
    end

    // A line moves in only while a hold line is free before the move, and the
    // ring then has room in the next cycle unless the move fills its last line.
    for (int p = 0; p < 4; p++) begin
      logic [HOLD-1:0] valid_next;
      valid_next = (hold_valid[p] & ~hold_done[p]) | hold_load[p];
      hold_room_d[p] = ~&valid_next;
      rready_for[p] = hold_room_d[p];
    end
    rready_keep = ~(rin_valid & ~transfer) | |(rready_for & rin_part);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
      rready_q <= 1'b0;
      hold_valid <= '0;
      hold_room <= '1;
      rvalid_q <= '0;
      r_free <= '1;
      for (int p = 0; p < 4; p++) begin
        hold_head[p] <= HOLD'(1);
        hold_tail[p] <= HOLD'(1);
      end
    end else begin
      rin_valid <= rin_valid_d;
      rready_q <= r_take ? rready_for[noc_rid[5:4]] : rready_keep;
      hold_room <= hold_room_d;
      rvalid_q <= r_load | (rvalid_q & ~part_rready);
      r_free <= part_rready | ~(r_load | rvalid_q);
      for (int p = 0; p < 4; p++) begin
        hold_valid[p] <= (hold_valid[p] & ~hold_done[p]) | hold_load[p];
        if (transfer && rin_part[p])
          hold_tail[p] <= {hold_tail[p][HOLD-2:0], hold_tail[p][HOLD-1]};
        if (|hold_done[p])
          hold_head[p] <= {hold_head[p][HOLD-2:0], hold_head[p][HOLD-1]};
      end
    end
  end

  // NoC R input register
  begin : g_rin
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (r_take),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int p = 0; p < 4; p++)
        rin_part[p] <= noc_rid[5:4] == 2'(p);
      for (int i = 0; i < 16; i++)
        read_entry[i] <= noc_rid[3:0] == 4'(i);
      rin_id <= noc_rid[3:0];
      rin_resp <= noc_rresp;
      rin_data <= noc_rdata;
    end
  end

  // Hold lines: the quarter after the one sent is the next.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < HOLD; s++) begin
        if (hold_load[p][s]) begin
          for (int k = 0; k < 4; k++)
            hold_select[p][s][k] <= xfer_low == 2'(k);
          hold_left[p][s] <= xfer_count_m1;
          hold_last[p][s] <= xfer_last;
          hold_id[p][s] <= rin_id;
          hold_resp[p][s] <= rin_resp;
        end else if (r_load[p] && hold_head[p][s]) begin
          hold_select[p][s] <= {hold_select[p][s][2:0], 1'b0};
          hold_left[p][s] <= hold_left[p][s] - 2'd1;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_return
    logic         out_clk;
    logic [127:0] data_n;
    logic         last_n;
    logic [3:0]   id_n;
    logic [1:0]   resp_n;
    logic [127:0] next_data;
    logic         next_last;
    logic [3:0]   next_id;
    logic [1:0]   next_resp;

    for (genvar s = 0; s < HOLD; s++) begin : g_line
      logic       gated_clk;
      logic [3:0][127:0] line;

      atu_clock_gate u_gate (
        .clk     (clk),
        .enable  (hold_load[p][s]),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        line <= rin_data;
      end

      assign hold_line[p][s] = line;
    end

    always_comb begin
      next_data = '0;
      next_last = 1'b0;
      next_id = '0;
      next_resp = '0;
      for (int s = 0; s < HOLD; s++) begin
        for (int k = 0; k < 4; k++)
          next_data = next_data | ({128{hold_head[p][s] & hold_select[p][s][k]}} & hold_line[p][s][k]);
        next_last = next_last | (hold_head[p][s] & hold_last[p][s] & hold_left[p][s] == 2'd0);
        next_id = next_id | ({4{hold_head[p][s]}} & hold_id[p][s]);
        next_resp = next_resp | ({2{hold_head[p][s]}} & hold_resp[p][s]);
      end
    end

    atu_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (r_load[p]),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      data_n <= ~next_data;
      last_n <= ~next_last;
      id_n <= ~next_id;
      resp_n <= ~next_resp;
    end

    assign r_data[p] = ~data_n;
    assign r_last[p] = ~last_n;
    assign r_id[p] = ~id_n;
    assign r_resp[p] = ~resp_n;
  end

  assign noc_rready = rready_q;
  assign noc_bready = bready_q;
  assign part_rvalid = rvalid_q;
  assign part_rdata = r_data;
  assign part_rlast = r_last;
  assign part_rid = r_id;
  assign part_rresp = r_resp;

endmodule
