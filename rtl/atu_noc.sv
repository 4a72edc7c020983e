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

  localparam int SLOTS = 4;             // NoC bursts per partition in one buffer
  localparam int FLAGS = 16;            // NoC write bursts in flight per partition

  // One NoC write burst as the drain sends it
  typedef struct packed {
    logic [1:0]  part;
    logic [3:0]  line;                  // first line in the partition's region
    logic [2:0]  lines_m1;
    logic [1:0]  low;                   // first quarter of the first line
    logic [1:0]  high;                  // last quarter of the last line
    logic        head;
    logic [15:0] head_strb;
    logic        tail;
    logic [15:0] tail_strb;
  } job_t;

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
  logic [3:0]            cur_valid;
  logic [3:0]            cur_valid_d;
  logic [3:0]            cur_first;
  logic [3:0]            cur_first_d;
  logic [3:0][47:4]      cur_addr;
  logic [3:0][47:4]      cur_addr_d;
  logic [3:0][3:0]       cur_left;      // beats after the expected one
  logic [3:0][3:0]       cur_left_d;
  logic [3:0]            next_valid;
  logic [3:0]            next_valid_d;
  logic [3:0][47:4]      next_addr;
  logic [3:0][3:0]       next_len;
  logic [3:0]            awready_q;
  logic [3:0]            wready_q;
  logic [3:0]            wready_d;

  // Assembly registers, one line per partition
  logic [3:0][3:0][127:0] assembly;

  // Lines and NoC bursts of the filling buffer
  logic                  fill;          // buffer that takes writes, the other drains
  logic                  fill_d;
  logic                  has_closed;    // the filling buffer holds a closed line
  logic                  has_closed_d;
  logic                  swap;
  logic [3:0]            line_open;
  logic [3:0]            line_open_d;
  logic [3:0][3:0]       line_index;
  logic [3:0][3:0]       line_index_d;
  logic [3:0][4:0]       lines_used;
  logic [3:0][4:0]       lines_used_d;
  logic [3:0]            slot_open;
  logic [3:0]            slot_open_d;
  logic [3:0][1:0]       slot_index;
  logic [3:0][1:0]       slot_index_d;
  logic [3:0][3:0]       slot_beats;    // beats of the open NoC burst, less one
  logic [3:0][3:0]       slot_beats_d;
  logic [1:0][3:0][2:0]  slots_used;
  logic [1:0][3:0][2:0]  slots_used_d;

  // Half lines waiting for a macro word write
  logic [3:0][1:0]       open_half;
  logic [3:0][1:0]       open_half_d;
  logic [3:0][1:0]       pending;
  logic [3:0][1:0]       pending_d;
  logic [3:0][1:0]       pending_buffer;
  logic [3:0][1:0]       pending_buffer_d;
  logic [3:0][1:0][3:0]  pending_line;
  logic [3:0][1:0][3:0]  pending_line_d;

  // Word write grants, one per macro column, used in the next cycle
  logic [1:0]            grant_valid;
  logic [1:0]            grant_valid_d;
  logic [1:0][1:0]       grant_part;
  logic [1:0][1:0]       grant_part_d;
  logic [1:0][3:0]       writing;       // [column][partition], this cycle

  // Slot table: [buffer][partition][slot]
  logic [1:0][3:0][3:0]        open_enable;
  logic [1:0][3:0][3:0]        close_enable;
  logic [3:0][3:0]             close_beats;
  logic [3:0]                  close_tail;
  logic [1:0][3:0][3:0][47:4]  slot_addr;
  logic [1:0][3:0][3:0]        slot_head;
  logic [1:0][3:0][3:0][15:0]  slot_head_strb;
  logic [1:0][3:0][3:0][3:0]   slot_count;
  logic [1:0][3:0][3:0]        slot_tail;
  logic [1:0][3:0][3:0][15:0]  slot_tail_strb;

  // DRAIN STATE

  logic                  drain;
  logic [3:0][2:0]       drain_slot;
  logic [3:0][2:0]       drain_slot_d;
  logic [3:0][3:0]       drain_line;
  logic [3:0][3:0]       drain_line_d;
  logic                  drain_done;
  logic                  drain_blocked;

  // Address issue
  logic [1:0]            aw_turn;
  logic [3:0]            aw_request;
  logic [1:0]            aw_part;
  logic                  aw_issue;
  logic                  aw_free;
  logic [47:4]           aw_slot_addr;
  logic [3:0]            aw_slot_count;
  logic [1:0]            aw_low;
  logic [3:0]            aw_end;
  job_t                  aw_job;
  logic                  noc_awvalid_q;
  logic [47:6]           noc_awaddr_q;
  logic [2:0]            noc_awlen_q;
  logic [1:0]            noc_awpart_q;

  // Job queue between address issue and line reads
  job_t [1:0]            job;
  logic                  job_head;
  logic [1:0]            job_count;
  job_t                  job_now;
  logic [2:0]            job_line;
  logic                  job_pop;

  // Line reads and the NoC write data register
  logic                  read_issue;
  logic                  read_last;
  logic [3:0][15:0]      quarter_strb;
  logic [5:0]            read_addr;
  logic                  read_valid;
  logic [63:0]           read_strb;
  logic                  read_final;
  logic                  w_free;
  logic                  w_load;
  logic                  noc_wvalid_q;
  logic [511:0]          noc_wdata_q;
  logic [63:0]           noc_wstrb_q;
  logic                  noc_wlast_q;

  // Macro ports: [buffer][column]
  logic [1:0][1:0]       ram_ce;
  logic [1:0][1:0]       ram_we;
  logic [1:0][1:0][5:0]  ram_addr;
  logic [1:0][255:0]     ram_wdata;
  logic [1:0][1:0][255:0] ram_rdata;
  logic [1:0][5:0]       write_addr;
  logic [1:0]            write_buffer;

  // WRITE RESPONSE STATE

  logic [3:0][FLAGS-1:0] flag;          // last NoC burst of its partition burst
  logic [3:0][3:0]       flag_write;
  logic [3:0][3:0]       flag_read;
  logic [3:0][4:0]       flag_count;
  logic [3:0]            flag_room;
  logic                  b_take;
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
  logic [3:0][47:6]      ar_line;
  logic [3:0][3:0]       ar_id;
  logic [3:0][2:0]       ar_left;       // NoC reads still to issue, less one
  logic [3:0]            arready_q;
  logic [1:0]            ar_turn;
  logic                  ar_free;
  logic                  ar_issue;
  logic [1:0]            ar_part;
  logic                  noc_arvalid_q;
  logic [47:6]           noc_araddr_q;
  logic [5:0]            noc_arid_q;

  // Per partition and ARID: first quarter of the next line and beats left, less one
  logic [3:0][15:0][1:0] read_low;
  logic [3:0][15:0][3:0] read_left;

  // NoC R input register
  logic                  r_take;
  logic                  rin_valid;
  logic                  rin_valid_d;
  logic [1:0]            rin_part;
  logic [1:0]            rin_part_d;
  logic [3:0]            rin_id;
  logic [1:0]            rin_resp;
  logic [511:0]          rin_data;
  logic                  rready_q;

  // Move into a hold register
  logic                  transfer;
  logic [1:0]            xfer_low;
  logic [3:0]            xfer_left;
  logic [1:0]            xfer_room;
  logic [1:0]            xfer_count_m1;
  logic                  xfer_last;
  logic [127:0]          xfer_quarter;

  // Hold and partition R registers
  logic [3:0][2:0]       hold_count;
  logic [3:0][2:0]       hold_count_d;
  logic [3:0][1:0]       hold_next;
  logic [3:0]            hold_last;
  logic [3:0][3:0]       hold_id;
  logic [3:0][1:0]       hold_resp;
  logic [3:0]            r_free;
  logic [3:0]            r_load;
  logic [3:0]            r_from_rin;
  logic [3:0]            rvalid_q;
  logic [3:0][127:0]     r_data;
  logic [3:0]            r_last;
  logic [3:0][3:0]       r_id;
  logic [3:0][1:0]       r_resp;

  // WRITE INTAKE AND LINE FILLING

  assign drain = ~fill;

  always_comb begin
    logic [1:0]  quarter;
    logic        cur_load;
    logic        new_line;
    logic        new_slot;
    logic [3:0]  line;
    logic [1:0]  slot;
    logic [3:0]  beats;
    logic        line_closes;
    logic        closing;
    logic        here;
    logic        next_half;
    logic        half_ready;
    logic        line_ready;
    logic        slot_ready;

    swap = drain_done & has_closed;
    fill_d = swap ? drain : fill;
    has_closed_d = has_closed;
    slots_used_d = slots_used;
    open_enable = '0;
    close_enable = '0;

    for (int p = 0; p < 4; p++) begin
      aw_take[p] = part_awvalid[p] & awready_q[p];
      beat[p] = part_wvalid[p] & wready_q[p];
      beat_last[p] = cur_left[p] == 4'd0;
      quarter = cur_addr[p][5:4];

      // Burst registers
      cur_load = ~cur_valid[p] | (beat[p] & beat_last[p]);
      cur_valid_d[p] = cur_valid[p];
      cur_first_d[p] = cur_first[p];
      cur_addr_d[p] = cur_addr[p];
      cur_left_d[p] = cur_left[p];
      next_valid_d[p] = next_valid[p];
      if (cur_load && next_valid[p]) begin
        cur_valid_d[p] = 1'b1;
        cur_first_d[p] = 1'b1;
        cur_addr_d[p] = next_addr[p];
        cur_left_d[p] = next_len[p];
        next_valid_d[p] = aw_take[p];
      end else if (cur_load) begin
        cur_valid_d[p] = aw_take[p];
        cur_first_d[p] = 1'b1;
        cur_addr_d[p] = part_awaddr[p];
        cur_left_d[p] = part_awlen[p];
      end else begin
        if (beat[p]) begin
          cur_first_d[p] = 1'b0;
          // A burst never crosses 4 KB, so only the page offset counts.
          cur_addr_d[p] = {cur_addr[p][47:12], cur_addr[p][11:4] + 8'd1};
          cur_left_d[p] = cur_left[p] - 4'd1;
        end
        next_valid_d[p] = next_valid[p] | aw_take[p];
      end

      // Line and NoC burst of this beat
      new_line = ~line_open[p];
      new_slot = ~slot_open[p];
      line = new_line ? lines_used[p][3:0] : line_index[p];
      slot = new_slot ? slots_used[fill][p][1:0] : slot_index[p];
      beats = new_slot ? 4'd0 : slot_beats[p] + 4'd1;
      line_closes = quarter == 2'd3 || beat_last[p];

      line_open_d[p] = line_open[p];
      line_index_d[p] = line_index[p];
      lines_used_d[p] = lines_used[p];
      slot_open_d[p] = slot_open[p];
      slot_index_d[p] = slot_index[p];
      slot_beats_d[p] = slot_beats[p];
      close_beats[p] = slot_beats[p];
      close_tail[p] = 1'b0;
      if (beat[p]) begin
        line_open_d[p] = ~line_closes;
        line_index_d[p] = line;
        lines_used_d[p] = lines_used[p] + {4'd0, new_line};
        slot_open_d[p] = ~beat_last[p];
        slot_index_d[p] = slot;
        slot_beats_d[p] = beats;
        slots_used_d[fill][p] = slots_used[fill][p] + {2'd0, new_slot};
        close_beats[p] = beats;
        close_tail[p] = beat_last[p];
        open_enable[fill][p][slot] = new_slot;
        close_enable[fill][p][slot] = beat_last[p] | swap;
        if (line_closes)
          has_closed_d = 1'b1;
      end else if (swap && slot_open[p]) begin
        close_enable[fill][p][slot_index[p]] = 1'b1;
      end

      // Every open line and NoC burst of the filling buffer closes at a swap.
      if (swap) begin
        line_open_d[p] = 1'b0;
        lines_used_d[p] = '0;
        slot_open_d[p] = 1'b0;
      end

      // Half lines
      for (int s = 0; s < 2; s++) begin
        here = beat[p] && quarter[1] == s[0];
        closing = (here && (quarter[0] || beat_last[p] || swap)) || (swap && open_half[p][s]);
        open_half_d[p][s] = (open_half[p][s] | here) & ~closing;
        pending_d[p][s] = (pending[p][s] & ~writing[s][p]) | closing;
        pending_buffer_d[p][s] = closing ? fill : pending_buffer[p][s];
        pending_line_d[p][s] = pending_line[p][s];
        if (closing)
          pending_line_d[p][s] = here ? line : line_index[p];
      end
    end

    if (swap) begin
      has_closed_d = 1'b0;
      slots_used_d[drain] = '0;
    end

    // Word write grants for the next cycle
    for (int s = 0; s < 2; s++) begin
      logic [3:0] request;
      for (int p = 0; p < 4; p++)
        request[p] = pending_d[p][s];
      grant_valid_d[s] = |request;
      grant_part_d[s] = next_in_turn(request, grant_part[s]);
    end

    // Registered ready: the next beat must find its half free or being written
    for (int p = 0; p < 4; p++) begin
      next_half = cur_addr_d[p][5];
      half_ready = ~pending_d[p][next_half] | (grant_valid_d[next_half] & grant_part_d[next_half] == 2'(p));
      line_ready = line_open_d[p] | ~lines_used_d[p][4];
      slot_ready = slot_open_d[p] | slots_used_d[fill_d][p] != 3'(SLOTS);
      wready_d[p] = cur_valid_d[p] & half_ready & line_ready & slot_ready;
    end
  end

  // Macro column writes of this cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++)
        writing[s][p] = grant_valid[s] && grant_part[s] == 2'(p);
      write_buffer[s] = pending_buffer[grant_part[s]][s];
      write_addr[s] = {grant_part[s], pending_line[grant_part[s]][s]};
      ram_wdata[s] = {assembly[grant_part[s]][2*s+1], assembly[grant_part[s]][2*s]};
    end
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
      slot_open <= '0;
      slots_used <= '0;
      open_half <= '0;
      pending <= '0;
      grant_valid <= '0;
      grant_part <= '0;
    end else begin
      cur_valid <= cur_valid_d;
      next_valid <= next_valid_d;
      awready_q <= ~next_valid_d;
      wready_q <= wready_d;
      fill <= fill_d;
      has_closed <= has_closed_d;
      line_open <= line_open_d;
      lines_used <= lines_used_d;
      slot_open <= slot_open_d;
      slots_used <= slots_used_d;
      open_half <= open_half_d;
      pending <= pending_d;
      grant_valid <= grant_valid_d;
      grant_part <= grant_part_d;
    end
  end

  always_ff @(posedge clk) begin
    cur_first <= cur_first_d;
    cur_addr <= cur_addr_d;
    cur_left <= cur_left_d;
    line_index <= line_index_d;
    slot_index <= slot_index_d;
    slot_beats <= slot_beats_d;
    pending_buffer <= pending_buffer_d;
    pending_line <= pending_line_d;
    for (int p = 0; p < 4; p++) begin
      if (aw_take[p]) begin
        next_addr[p] <= part_awaddr[p];
        next_len[p] <= part_awlen[p];
      end
    end
  end

  assign part_awready = awready_q;
  assign part_wready = wready_q;

  // ASSEMBLY REGISTERS
  for (genvar p = 0; p < 4; p++) begin : g_assembly
    for (genvar k = 0; k < 4; k++) begin : g_quarter
      logic         gated_clk;
      logic [127:0] data;

      atu_clock_gate u_gate (
        .clk     (clk),
        .enable  (beat[p] && cur_addr[p][5:4] == 2'(k)),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= part_wdata[p];
      end

      assign assembly[p][k] = data;
    end
  end

  // SLOT TABLE
  for (genvar b = 0; b < 2; b++) begin : g_slot_buffer
    for (genvar p = 0; p < 4; p++) begin : g_slot_part
      for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        logic        open_clk;
        logic        close_clk;
        logic [47:4] addr;
        logic        head;
        logic [15:0] head_strb;
        logic [3:0]  count;
        logic        tail;
        logic [15:0] tail_strb;

        atu_clock_gate u_open_gate (
          .clk     (clk),
          .enable  (open_enable[b][p][k]),
          .scan_en (scan_en),
          .gclk    (open_clk)
        );

        atu_clock_gate u_close_gate (
          .clk     (clk),
          .enable  (close_enable[b][p][k]),
          .scan_en (scan_en),
          .gclk    (close_clk)
        );

        always_ff @(posedge open_clk) begin
          addr <= cur_addr[p];
          head <= cur_first[p];
          head_strb <= part_wstrb[p];
        end

        always_ff @(posedge close_clk) begin
          count <= close_beats[p];
          tail <= close_tail[p];
          tail_strb <= part_wstrb[p];
        end

        assign slot_addr[b][p][k] = addr;
        assign slot_head[b][p][k] = head;
        assign slot_head_strb[b][p][k] = head_strb;
        assign slot_count[b][p][k] = count;
        assign slot_tail[b][p][k] = tail;
        assign slot_tail_strb[b][p][k] = tail_strb;
      end
    end
  end

  // DRAIN: NOC WRITE ADDRESS

  always_comb begin
    logic [1:0] slot;

    for (int p = 0; p < 4; p++) begin
      flag_room[p] = ~flag_count[p][4];
      aw_request[p] = drain_slot[p] != slots_used[drain][p] && flag_room[p];
    end
    aw_part = next_in_turn(aw_request, aw_turn);
    aw_free = ~noc_awvalid_q | noc_awready;
    aw_issue = |aw_request && aw_free && !job_count[1];

    slot = drain_slot[aw_part][1:0];
    aw_slot_addr = slot_addr[drain][aw_part][slot];
    aw_slot_count = slot_count[drain][aw_part][slot];
    aw_low = aw_slot_addr[5:4];
    aw_end = {2'd0, aw_low} + aw_slot_count;

    aw_job.part = aw_part;
    aw_job.line = drain_line[aw_part];
    aw_job.lines_m1 = 3'(aw_end[3:2]);
    aw_job.low = aw_low;
    aw_job.high = aw_end[1:0];
    aw_job.head = slot_head[drain][aw_part][slot];
    aw_job.head_strb = slot_head_strb[drain][aw_part][slot];
    aw_job.tail = slot_tail[drain][aw_part][slot];
    aw_job.tail_strb = slot_tail_strb[drain][aw_part][slot];

    drain_slot_d = drain_slot;
    drain_line_d = drain_line;
    if (aw_issue) begin
      drain_slot_d[aw_part] = drain_slot[aw_part] + 3'd1;
      drain_line_d[aw_part] = drain_line[aw_part] + 4'(aw_end[3:2]) + 4'd1;
    end
    if (swap) begin
      drain_slot_d = '0;
      drain_line_d = '0;
    end

    drain_done = job_count == 2'd0 && !read_valid;
    for (int p = 0; p < 4; p++) begin
      if (drain_slot[p] != slots_used[drain][p])
        drain_done = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_slot <= '0;
      drain_line <= '0;
      aw_turn <= '0;
      noc_awvalid_q <= 1'b0;
    end else begin
      drain_slot <= drain_slot_d;
      drain_line <= drain_line_d;
      if (aw_issue) begin
        aw_turn <= aw_part;
        noc_awvalid_q <= 1'b1;
      end else if (noc_awready) begin
        noc_awvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      noc_awaddr_q <= aw_slot_addr[47:6];
      noc_awlen_q <= aw_job.lines_m1;
      noc_awpart_q <= aw_part;
    end
  end

  assign noc_awvalid = noc_awvalid_q;
  assign noc_awaddr = {noc_awaddr_q, 6'd0};
  assign noc_awlen = {5'd0, noc_awlen_q};
  assign noc_awid = {noc_awpart_q, 4'd0};

  // DRAIN: LINE READS AND NOC WRITE DATA

  always_comb begin
    job_now = job[job_head];

    // A line is read once its own half lines are written, and never in a cycle
    // that writes the draining buffer.
    drain_blocked = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (pending[job_now.part][s] && pending_buffer[job_now.part][s] == drain)
        drain_blocked = 1'b1;
      if (grant_valid[s] && write_buffer[s] == drain)
        drain_blocked = 1'b1;
    end

    w_free = ~noc_wvalid_q | noc_wready;
    w_load = read_valid & w_free;
    read_issue = job_count != 2'd0 && !drain_blocked && (!read_valid || w_free);
    read_last = job_line == job_now.lines_m1;
    read_addr = {job_now.part, job_now.line + 4'(job_line)};
    job_pop = read_issue & read_last;

    // Strobes of the line: quarters outside the burst are empty, and the first
    // and last beats of a partition burst bring their own strobes.
    for (int k = 0; k < 4; k++) begin
      quarter_strb[k] = '1;
      if (job_now.head && job_line == 3'd0 && 2'(k) == job_now.low)
        quarter_strb[k] = quarter_strb[k] & job_now.head_strb;
      if (job_now.tail && read_last && 2'(k) == job_now.high)
        quarter_strb[k] = quarter_strb[k] & job_now.tail_strb;
      if (job_line == 3'd0 && 2'(k) < job_now.low)
        quarter_strb[k] = '0;
      if (read_last && 2'(k) > job_now.high)
        quarter_strb[k] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= 1'b0;
      job_count <= '0;
      job_line <= '0;
      read_valid <= 1'b0;
      noc_wvalid_q <= 1'b0;
    end else begin
      job_head <= job_head ^ job_pop;
      job_count <= job_count + {1'b0, aw_issue} - {1'b0, job_pop};
      if (read_issue)
        job_line <= read_last ? 3'd0 : job_line + 3'd1;
      read_valid <= read_issue | (read_valid & ~w_free);
      noc_wvalid_q <= w_load | (noc_wvalid_q & ~noc_wready);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue)
      job[job_head ^ job_count[0]] <= aw_job;
    if (read_issue) begin
      read_strb <= quarter_strb;
      read_final <= read_last;
    end
  end

  // NoC write data register
  begin : g_wdata
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk     (clk),
      .enable  (w_load),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      noc_wdata_q <= {ram_rdata[drain][1], ram_rdata[drain][0]};
      noc_wstrb_q <= read_strb;
      noc_wlast_q <= read_final;
    end
  end

  assign noc_wvalid = noc_wvalid_q;
  assign noc_wdata = noc_wdata_q;
  assign noc_wstrb = noc_wstrb_q;
  assign noc_wlast = noc_wlast_q;

  // WRITE COMBINING BUFFERS

  // Reads of the draining buffer wait until no word write is due there, so a
  // macro never sees a read and a write in one cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        ram_we[b][s] = grant_valid[s] && write_buffer[s] == b[0];
        ram_ce[b][s] = ram_we[b][s] || (read_issue && drain == b[0]);
        ram_addr[b][s] = ram_we[b][s] ? write_addr[s] : read_addr;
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

  // Every write of a partition carries one NoC ID, so its responses return in
  // address order and one flag per NoC burst says where a partition burst ends.
  always_comb begin
    b_take = noc_bvalid & bready_q;
    b_part = noc_bid[5:4];
    b_flag = flag[b_part][flag_read[b_part]];
    b_merged = b_error[b_part] != 2'b00 ? b_error[b_part] : noc_bresp;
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
      bready_q <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (aw_issue && aw_part == 2'(p))
          flag_write[p] <= flag_write[p] + 4'd1;
        if (b_take && b_part == 2'(p)) begin
          flag_read[p] <= flag_read[p] + 4'd1;
          b_error[p] <= b_flag ? 2'b00 : b_merged;
        end
        flag_count[p] <= flag_count[p] + {4'd0, aw_issue && aw_part == 2'(p)} - {4'd0, b_take && b_part == 2'(p)};
      end
      b_count <= b_count_d;
      bready_q <= 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (b_count_d[p][1])
          bready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (aw_issue && aw_part == 2'(p))
        flag[p][flag_write[p]] <= aw_job.tail;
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

  always_comb begin
    ar_free = ~noc_arvalid_q | noc_arready;
    ar_issue = |ar_valid && ar_free;
    ar_part = next_in_turn(ar_valid, ar_turn);
    for (int p = 0; p < 4; p++) begin
      ar_take[p] = part_arvalid[p] & arready_q[p];
      ar_valid_d[p] = ar_valid[p];
      if (ar_issue && ar_part == 2'(p) && ar_left[p] == 3'd0)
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
      noc_arvalid_q <= 1'b0;
    end else begin
      ar_valid <= ar_valid_d;
      arready_q <= ~ar_valid_d;
      if (ar_issue) begin
        ar_turn <= ar_part;
        noc_arvalid_q <= 1'b1;
      end else if (noc_arready) begin
        noc_arvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ar_take[p]) begin
        ar_line[p] <= part_araddr[p][47:6];
        ar_id[p] <= part_arid[p];
        ar_left[p] <= 3'(({3'd0, part_araddr[p][5:4]} + {1'b0, part_arlen[p]}) >> 2);
      end else if (ar_issue && ar_part == 2'(p)) begin
        ar_line[p] <= {ar_line[p][47:12], ar_line[p][11:6] + 6'd1};
        ar_left[p] <= ar_left[p] - 3'd1;
      end
    end
    if (ar_issue) begin
      noc_araddr_q <= ar_line[ar_part];
      noc_arid_q <= {ar_part, ar_id[ar_part]};
    end
  end

  assign part_arready = arready_q;
  assign noc_arvalid = noc_arvalid_q;
  assign noc_araddr = {noc_araddr_q, 6'd0};
  assign noc_arid = noc_arid_q;

  // Read table: written when a partition read is taken, stepped per line returned
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        if (ar_take[p] && part_arid[p] == 4'(i)) begin
          read_low[p][i] <= part_araddr[p][5:4];
          read_left[p][i] <= part_arlen[p];
        end else if (transfer && rin_part == 2'(p) && rin_id == 4'(i)) begin
          read_low[p][i] <= 2'd0;
          read_left[p][i] <= xfer_left - 4'(xfer_count_m1) - 4'd1;
        end
      end
    end
  end

  // READ RETURNS

  // The R input register is ready only when its next content is sure to move
  // into an empty hold register in the next cycle, so rready stays a flop.
  always_comb begin
    r_take = noc_rvalid & rready_q;
    transfer = rin_valid && hold_count[rin_part] == 3'd0;
    rin_valid_d = r_take | (rin_valid & ~transfer);
    rin_part_d = r_take ? noc_rid[5:4] : rin_part;

    xfer_low = read_low[rin_part][rin_id];
    xfer_left = read_left[rin_part][rin_id];
    xfer_room = 2'd3 - xfer_low;
    xfer_last = xfer_left <= {2'd0, xfer_room};
    xfer_count_m1 = xfer_last ? xfer_left[1:0] : xfer_room;
    xfer_quarter = rin_data[128*xfer_low +: 128];

    for (int p = 0; p < 4; p++) begin
      r_free[p] = ~rvalid_q[p] | part_rready[p];
      r_from_rin[p] = transfer && rin_part == 2'(p) && r_free[p];
      r_load[p] = r_from_rin[p] || (hold_count[p] != 3'd0 && r_free[p]);
      hold_count_d[p] = hold_count[p];
      if (transfer && rin_part == 2'(p))
        hold_count_d[p] = {1'b0, xfer_count_m1} + {2'd0, ~r_free[p]};
      else if (r_load[p])
        hold_count_d[p] = hold_count[p] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
      rready_q <= 1'b0;
      hold_count <= '0;
      rvalid_q <= '0;
    end else begin
      rin_valid <= rin_valid_d;
      rready_q <= ~rin_valid_d | hold_count_d[rin_part_d] == 3'd0;
      hold_count <= hold_count_d;
      rvalid_q <= r_load | (rvalid_q & ~part_rready);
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
      rin_part <= noc_rid[5:4];
      rin_id <= noc_rid[3:0];
      rin_resp <= noc_rresp;
      rin_data <= noc_rdata;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (transfer && rin_part == 2'(p)) begin
        hold_next[p] <= xfer_low + {1'b0, r_free[p]};
        hold_last[p] <= xfer_last;
        hold_id[p] <= rin_id;
        hold_resp[p] <= rin_resp;
      end else if (r_load[p]) begin
        hold_next[p] <= hold_next[p] + 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_return
    logic         hold_clk;
    logic         out_clk;
    logic [511:0] line;
    logic [127:0] data;
    logic         last;
    logic [3:0]   id;
    logic [1:0]   resp;

    atu_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (transfer && rin_part == 2'(p)),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      line <= rin_data;
    end

    atu_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (r_load[p]),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    // The first quarter a read needs goes straight from the input register.
    always_ff @(posedge out_clk) begin
      if (r_from_rin[p]) begin
        data <= xfer_quarter;
        last <= xfer_last && xfer_count_m1 == 2'd0;
        id <= rin_id;
        resp <= rin_resp;
      end else begin
        data <= line[128*hold_next[p] +: 128];
        last <= hold_last[p] && hold_count[p] == 3'd1;
        id <= hold_id[p];
        resp <= hold_resp[p];
      end
    end

    assign r_data[p] = data;
    assign r_last[p] = last;
    assign r_id[p] = id;
    assign r_resp[p] = resp;
  end

  assign noc_rready = rready_q;
  assign noc_bready = bready_q;
  assign part_rvalid = rvalid_q;
  assign part_rdata = r_data;
  assign part_rlast = r_last;
  assign part_rid = r_id;
  assign part_rresp = r_resp;

endmodule
