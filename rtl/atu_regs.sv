// Register file of one port in the register clock, with the enables passed to the link clock.
module atu_regs
  import atu_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  input  logic                      cclk,
  input  logic                      crst_n,
  input  logic                      lclk,
  input  logic                      lrst_n,
  input  logic                      link_reset_in_n, // raw link reset, asynchronous
  input  logic                      scan_en,

  // REGISTER PORT
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               reg_addr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,

  // STATUS SOURCES
  input  logic                      link_ready,     // lclk
  input  logic                      rate_ack,       // lclk
  input  logic                      fabric_ready,   // fclk

  // ENABLES IN THE LINK CLOCK
  output logic [BARS-1:0]           bar_enable,
  output logic [WINDOWS-1:0]        win_enable,

  // FIELDS, CHANGED ONLY WHILE THEIR ENTRY IS DISABLED
  output logic [BARS-1:0][47:12]    bar_base,
  output logic [BARS-1:0][5:0]      bar_size,
  output logic [WINDOWS-1:0][2:0]   win_bar,
  output logic [WINDOWS-1:0][47:8]  win_base,
  output logic [WINDOWS-1:0][47:8]  win_limit,
  output logic [WINDOWS-1:0][48:8]  win_offset,
  output logic [15:0]               link_cpl_id     // lclk
);

  localparam logic [23:0] ID_VALUE = 24'h415455;
  localparam int WIN_BITS = $clog2(WINDOWS);

  logic                     access;
  logic                     write;
  logic [11:2]              word;
  logic                     id_select;
  logic                     cpl_select;
  logic                     status_select;
  logic                     bar_range;
  logic [2:0]               bar_index;
  logic                     win_range;
  logic [3:0]               win_index;
  logic [BARS-1:0]          bar_select;
  logic [WINDOWS-1:0]       win_select;

  logic [BARS-1:0]          bar_en;
  logic [WINDOWS-1:0]       win_en;
  logic [BARS-1:0]          bar_returned;
  logic [WINDOWS-1:0]       win_returned;
  logic                     link_out_of_reset;
  logic [BARS-1:0]          bar_reported;
  logic [WINDOWS-1:0]       win_reported;
  logic [2:0]               status;
  logic                     clearing;
  logic                     clear_now;
  logic [3:0]               reset_cycles;   // register reset seen at the last four edges
  logic                     reset_settled;
  logic [31:0]              field_data;
  logic                     cpl_open;
  logic [BARS-1:0]          bar_open;
  logic [WINDOWS-1:0]       win_open;

  logic [31:0]              bar_read;
  logic [31:0]              win_read;
  logic [31:0]              read_data;

  // ADDRESS DECODE
  assign access = reg_req & ~reg_ack & crst_n;
  assign write = access & reg_we;
  assign word = reg_addr[11:2];

  assign id_select = (word == 10'h000);
  assign cpl_select = (word == 10'h001);
  assign status_select = (word == 10'h002);

  // BARs at 0x040 + 0x10*b, windows at 0x100 + 0x20*w
  assign bar_range = (reg_addr[11:8] == 4'h0) && (reg_addr[7:4] >= 4'h4) && (reg_addr[7:4] <= 4'h9);
  assign bar_index = 3'(reg_addr[7:4] - 4'h4);
  assign win_range = (reg_addr[11:10] == 2'b00) && (reg_addr[9:8] != 2'b00) && (reg_addr[9:8] != 2'b11);
  assign win_index = {reg_addr[9], reg_addr[7:5]};

  always_comb begin
    for (int b = 0; b < BARS; b++)
      bar_select[b] = bar_range && (bar_index == 3'(b));
    for (int w = 0; w < WINDOWS; w++)
      win_select[w] = win_range && (win_index == 4'(w));
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge cclk) begin
    if (!crst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_we) ? read_data : 32'd0;
    end
  end

  // ENABLES
  // The register reset clears every enable at once.
  always_ff @(posedge cclk) begin
    if (!crst_n) begin
      bar_en <= '0;
      win_en <= '0;
    end else begin
      for (int b = 0; b < BARS; b++) begin
        if (write && bar_select[b] && (reg_addr[3:2] == 2'd0))
          bar_en[b] <= reg_wdata[0];
      end
      for (int w = 0; w < WINDOWS; w++) begin
        if (write && win_select[w] && (reg_addr[4:2] == 3'd0))
          win_en[w] <= reg_wdata[0];
      end
    end
  end

  atu_sync #(
    .WIDTH (BARS + WINDOWS)
  ) u_enable_sync (
    .clk   (lclk),
    .rst_n (lrst_n),
    .d     ({bar_en, win_en}),
    .q     ({bar_enable, win_enable})
  );

  // The returned copies and the link reset copy have no reset. They keep
  // sampling through a register reset, so the clear can finish before the
  // reset ends.
  atu_sync #(
    .WIDTH (BARS + WINDOWS)
  ) u_report_sync (
    .clk   (cclk),
    .rst_n (1'b1),
    .d     ({bar_enable, win_enable}),
    .q     ({bar_returned, win_returned})
  );

  // While the link reset is asserted the link side counts as reporting every
  // entry disabled, because its copies are stale or its clock may not run at
  // all. A port whose link clock never started is then not locked.
  atu_sync #(
    .WIDTH (1)
  ) u_link_reset_sync (
    .clk   (cclk),
    .rst_n (1'b1),
    .d     (link_reset_in_n),
    .q     (link_out_of_reset)
  );

  assign bar_reported = bar_returned & {BARS{link_out_of_reset}};
  assign win_reported = win_returned & {WINDOWS{link_out_of_reset}};

  atu_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (cclk),
    .rst_n (crst_n),
    .d     ({fabric_ready, rate_ack, link_ready}),
    .q     (status)
  );

  // FIELD LOCK AND CLEAR AFTER RESET
  // A report is trusted in reset only after four reset cycles, the round trip
  // of the cleared enables through the link clock. An earlier one may predate
  // an enable written just before the reset. The clear is requested by the
  // reset itself, not by a flag set in its first cycles, because the cycle
  // count has no reset and may power up as already settled.
  always_ff @(posedge cclk) begin
    reset_cycles <= {reset_cycles[2:0], ~crst_n};
  end

  assign reset_settled = &reset_cycles;

  always_ff @(posedge cclk) begin
    if (clear_now)
      clearing <= 1'b0;
    else if (!crst_n)
      clearing <= 1'b1;
  end

  assign clear_now = (clearing | ~crst_n) & (crst_n | reset_settled) & ~|bar_reported & ~|win_reported;
  assign field_data = clear_now ? 32'd0 : reg_wdata;
  assign cpl_open = ~clearing & ~|bar_en & ~|bar_reported;
  assign bar_open = ~({BARS{clearing}} | bar_en | bar_reported);
  assign win_open = ~({WINDOWS{clearing}} | win_en | win_reported);

  // COMPLETER ID
  logic        cpl_clk;
  logic [15:0] cpl_id;

  atu_clock_gate u_cpl_gate (
    .clk     (cclk),
    .enable  ((write && cpl_select && cpl_open) || clear_now),
    .scan_en (scan_en),
    .gclk    (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_id <= field_data[15:0];
  end

  // COMPLETER ID IN THE LINK CLOCK
  // The link side takes the ID over from a copy that changes only while no
  // request is open, by a toggle handshake that runs without pause. A
  // completion therefore carries the old or the new ID, and the link side
  // needs no new write after a link reset. The returned toggle has no reset,
  // so a register reset cannot hide a take-over still under way.
  logic [15:0] cpl_send;
  logic        cpl_request;
  logic        cpl_request_seen;            // lclk
  logic        cpl_taken;                   // lclk
  logic        cpl_taken_seen;

  always_ff @(posedge cclk) begin
    if (!crst_n) begin
      cpl_request <= 1'b0;
    end else if (cpl_taken_seen == cpl_request) begin
      cpl_request <= ~cpl_request;
    end
  end

  always_ff @(posedge cclk) begin
    if (crst_n && cpl_taken_seen == cpl_request) begin
      cpl_send <= cpl_id;
    end
  end

  atu_sync #(
    .WIDTH (1)
  ) u_cpl_request_sync (
    .clk   (lclk),
    .rst_n (lrst_n),
    .d     (cpl_request),
    .q     (cpl_request_seen)
  );

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      cpl_taken <= 1'b0;
    end else begin
      cpl_taken <= cpl_request_seen;
    end
  end

  always_ff @(posedge lclk) begin
    if (cpl_request_seen != cpl_taken) begin
      link_cpl_id <= cpl_send;
    end
  end

  atu_sync #(
    .WIDTH (1)
  ) u_cpl_taken_sync (
    .clk   (cclk),
    .rst_n (1'b1),
    .d     (cpl_taken),
    .q     (cpl_taken_seen)
  );

  // BAR FIELDS
  for (genvar b = 0; b < BARS; b++) begin : g_bar
    logic [2:0] load;
    logic       ctrl_clk;
    logic       low_clk;
    logic       high_clk;

    always_comb begin
      for (int f = 0; f < 3; f++)
        load[f] = (write && bar_select[b] && bar_open[b] && (reg_addr[3:2] == 2'(f))) || clear_now;
    end

    atu_clock_gate u_ctrl_gate (
      .clk     (cclk),
      .enable  (load[0]),
      .scan_en (scan_en),
      .gclk    (ctrl_clk)
    );

    atu_clock_gate u_low_gate (
      .clk     (cclk),
      .enable  (load[1]),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    atu_clock_gate u_high_gate (
      .clk     (cclk),
      .enable  (load[2]),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    logic [5:0]  size;
    logic [31:12] base_low;
    logic [47:32] base_high;

    always_ff @(posedge ctrl_clk) begin
      size <= field_data[13:8];
    end

    always_ff @(posedge low_clk) begin
      base_low <= field_data[31:12];
    end

    always_ff @(posedge high_clk) begin
      base_high <= field_data[15:0];
    end

    assign bar_size[b] = size;
    assign bar_base[b] = {base_high, base_low};
  end

  // WINDOW FIELDS
  // Register order: control, base low, base high, limit low, limit high,
  // offset low, offset high.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_win
    logic [6:0] load;
    logic [6:0] field_clk;

    always_comb begin
      for (int f = 0; f < 7; f++)
        load[f] = (write && win_select[w] && win_open[w] && (reg_addr[4:2] == 3'(f))) || clear_now;
    end

    for (genvar f = 0; f < 7; f++) begin : g_gate
      atu_clock_gate u_gate (
        .clk     (cclk),
        .enable  (load[f]),
        .scan_en (scan_en),
        .gclk    (field_clk[f])
      );
    end

    logic [2:0]   bar;
    logic [31:8]  base_low;
    logic [47:32] base_high;
    logic [31:8]  limit_low;
    logic [47:32] limit_high;
    logic [31:8]  offset_low;
    logic [48:32] offset_high;

    always_ff @(posedge field_clk[0]) begin
      bar <= field_data[10:8];
    end

    always_ff @(posedge field_clk[1]) begin
      base_low <= field_data[31:8];
    end

    always_ff @(posedge field_clk[2]) begin
      base_high <= field_data[15:0];
    end

    always_ff @(posedge field_clk[3]) begin
      limit_low <= field_data[31:8];
    end

    always_ff @(posedge field_clk[4]) begin
      limit_high <= field_data[15:0];
    end

    always_ff @(posedge field_clk[5]) begin
      offset_low <= field_data[31:8];
    end

    always_ff @(posedge field_clk[6]) begin
      offset_high <= field_data[16:0];
    end

    assign win_bar[w] = bar;
    assign win_base[w] = {base_high, base_low};
    assign win_limit[w] = {limit_high, limit_low};
    assign win_offset[w] = {offset_high, offset_low};
  end

  // READ MUX
  // The entry is chosen first and the register within it second.
  always_comb begin
    logic [47:12] base;
    base = bar_base[bar_index];
    bar_read = 32'd0;
    if (bar_index < 3'(BARS)) begin
      case (reg_addr[3:2])
        2'd0:
          bar_read = {18'd0, bar_size[bar_index], 7'd0, bar_en[bar_index]};
        2'd1:
          bar_read = {base[31:12], 12'd0};
        2'd2:
          bar_read = {16'd0, base[47:32]};
        default:
          bar_read = 32'd0;
      endcase
    end
  end

  always_comb begin
    logic [WIN_BITS-1:0] w;
    logic [47:8] base;
    logic [47:8] limit;
    logic [48:8] offset;
    w = win_index[WIN_BITS-1:0];
    base = win_base[w];
    limit = win_limit[w];
    offset = win_offset[w];
    win_read = 32'd0;
    if (32'(win_index) < WINDOWS) begin
      case (reg_addr[4:2])
        3'd0:
          win_read = {21'd0, win_bar[w], 7'd0, win_en[w]};
        3'd1:
          win_read = {base[31:8], 8'd0};
        3'd2:
          win_read = {16'd0, base[47:32]};
        3'd3:
          win_read = {limit[31:8], 8'd0};
        3'd4:
          win_read = {16'd0, limit[47:32]};
        3'd5:
          win_read = {offset[31:8], 8'd0};
        3'd6:
          win_read = {15'd0, offset[48:32]};
        default:
          win_read = 32'd0;
      endcase
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (id_select)
      read_data = {ID_VALUE, 8'(WINDOWS)};
    else if (cpl_select)
      read_data = {16'd0, cpl_id};
    else if (status_select)
      read_data = {29'd0, status};
    else if (bar_range)
      read_data = bar_read;
    else if (win_range)
      read_data = win_read;
  end

endmodule
