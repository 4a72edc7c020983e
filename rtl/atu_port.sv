// Port partition: one x4 endpoint's inbound address translation, hardened once and placed eight times.
module atu_port
  import atu_pkg::*;
#(
  parameter int WINDOWS = 4
) (
  // LINK CLOCKS AND RATE
  input  logic         lclk5,
  input  logic         lclk4,
  input  logic         lrst_n,
  input  logic         rate_sel,        // asynchronous, 1 selects lclk5
  output logic         rate_ack,

  // RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  output logic         rx_np_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,

  // TRANSMIT STREAM
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [127:0] tx_data,

  // AXI MANAGER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,       // posted: a failed write is not reported
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // FABRIC CLOCK
  input  logic         fclk,
  input  logic         frst_n,

  // REGISTER PORT
  input  logic         cclk,
  input  logic         crst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         sclk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);


  // CLOCKS
  logic link_clk;
  logic fabric_clk;
  logic register_clk;
  logic rate5_on;

  // RESETS AND CROSSING HANDSHAKE
  logic link_rst_n;
  logic fabric_rst_n;
  logic register_rst_n;
  logic link_hold;
  logic link_in_reset;
  logic link_running;
  logic link_flushing;
  logic link_clear_n;
  logic link_flush_done;
  logic link_ends_empty;
  logic fabric_hold;
  logic fabric_in_reset;
  logic fabric_running;
  logic fabric_clear_n;
  logic fabric_flush_done;
  logic fabric_ends_empty;

  // CONFIGURATION
  logic [BARS-1:0]                bar_enable;
  logic [BARS-1:0][47:12]         bar_base;
  logic [BARS-1:0][5:0]           bar_size;
  logic [WINDOWS-1:0]             win_enable;
  logic [WINDOWS-1:0][2:0]        win_bar;
  logic [WINDOWS-1:0][47:8]       win_base;
  logic [WINDOWS-1:0][47:8]       win_limit;
  logic [WINDOWS-1:0][48:8]       win_offset;
  logic [15:0]                    link_cpl_id;

  // RECEIVE AND CUT
  logic         rx_busy;
  logic         split_busy;
  logic         xlate_busy;
  logic         wbuf_push;
  logic [127:0] wbuf_data;
  logic [6:0]   wbuf_free;
  logic         wh_valid;
  logic         wh_high;
  logic [47:2]  wh_addr;
  logic [10:0]  wh_end;
  logic         wh_len1;
  logic [3:0]   wh_fbe;
  logic [3:0]   wh_lbe;
  logic         wh_pop;
  logic         rh_valid;
  logic         rh_high;
  logic [47:2]  rh_addr;
  logic [10:0]  rh_end;
  logic         rh_len1;
  logic [3:0]   rh_fbe;
  logic [3:0]   rh_lbe;
  logic [15:0]  rh_requester_id;
  logic [7:0]   rh_tag;
  logic [2:0]   rh_tc;
  logic [2:0]   rh_attr;
  logic         rh_pop;
  logic         write_popped;
  logic         read_popped;
  logic [47:8]  match_addr;
  logic         match_high;
  logic         piece_valid;
  logic         piece_write;
  rcmd_t        piece;
  logic [15:0]  piece_first_strb;
  logic [15:0]  piece_last_strb;
  logic [WINDOWS-1:0] hit;

  // TRANSLATED PIECES
  logic         xlate_wcmd_valid;
  logic         xlate_wcmd_ready;
  wcmd_t        xlate_wcmd;
  logic         xlate_rcmd_valid;
  logic         xlate_rcmd_ready;
  rcmd_t        xlate_rcmd;
  logic         wcmd_valid;
  logic         wcmd_ready;
  logic         write_issue;
  logic         wbuf_lempty;
  logic         cmd_lempty;

  // READS
  logic         head_valid;
  logic         head_take;
  rcmd_t        head_cmd;
  logic         order_empty;
  logic         none_done;
  logic         arcmd_valid;
  arcmd_t       arcmd;
  logic         landed_empty;
  logic         landed_valid;
  logic [3:0]   landed_id;
  logic         landed_error;

  // TRACKER TO COMPLETIONS
  logic [4:0]   alloc_ptr;
  logic [4:0]   free_ptr;
  logic         free;
  logic         tracker_empty;
  logic [3:0]   look_index;
  logic         look_landed;
  logic         look_failed;
  logic         look_last;
  logic [3:0]   look_beats_m1;
  logic         head_landed;
  logic         head_unsupported;
  logic         head_abort;
  logic         head_last;
  logic [3:0]   head_beats_m1;
  logic [15:0]  head_requester_id;
  logic [7:0]   head_tag;
  logic [2:0]   head_tc;
  logic [2:0]   head_attr;
  logic [11:0]  head_byte_count;
  logic [6:0]   head_lower_addr;
  logic [6:0]   head_length_dw;
  logic [1:0]   head_lane;
  logic         rob_read;
  logic [3:0]   rob_id;
  logic [3:0]   rob_line;
  logic [127:0] rob_data;
  logic         cpl_busy;

  // FABRIC SIDE
  logic         f_wcmd_valid;
  logic         f_wcmd_take;
  wcmd_t        f_wcmd;
  logic         f_arcmd_valid;
  logic         f_arcmd_take;
  arcmd_t       f_arcmd;
  logic [6:0]   filled_ptr;
  logic         entry_take;
  logic         entry_read;
  logic [127:0] entry_data;
  logic         write_done;
  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         beat_last;
  logic         wbuf_fempty;
  logic         cmd_fempty;
  logic         landed_fempty;

  // CLOCK MUXES
  atu_lclk_mux u_lclk_mux (
    .lclk5     (lclk5),
    .lclk4     (lclk4),
    .rate_sel  (rate_sel),
    .sclk      (sclk),
    .test_mode (test_mode),
    .lclk      (link_clk),
    .rate5_on  (rate5_on)
  );

  atu_clock_mux2 u_fclk_mux (
    .clk       (fclk),
    .sclk      (sclk),
    .test_mode (test_mode),
    .clk_out   (fabric_clk)
  );

  atu_clock_mux2 u_cclk_mux (
    .clk       (cclk),
    .sclk      (sclk),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  // RESET SYNCHRONIZERS
  atu_reset_sync u_link_reset (
    .clk       (link_clk),
    .test_mode (test_mode),
    .rst_in_n  (lrst_n),
    .rst_n     (link_rst_n)
  );

  atu_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .test_mode (test_mode),
    .rst_in_n  (frst_n),
    .rst_n     (fabric_rst_n)
  );

  atu_reset_sync u_register_reset (
    .clk       (register_clk),
    .test_mode (test_mode),
    .rst_in_n  (crst_n),
    .rst_n     (register_rst_n)
  );

  // RATE ACKNOWLEDGE
  atu_sync #(.WIDTH(1)) u_rate_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (rate5_on),
    .q     (rate_ack)
  );

  // CROSSING RESET HANDSHAKE
  // The link side leads: it lowers its hold first, and the fabric side
  // lowers its own as it starts running. Each hold level lasts long enough
  // to pass the other side's synchronizer at the slowest link rate. The link
  // side flushes until the front end has finished the read it was cutting
  // and every read has been answered.
  assign link_flush_done = ~rx_busy & ~split_busy & ~xlate_busy & order_empty & tracker_empty & ~cpl_busy;
  assign link_ends_empty = wbuf_lempty & cmd_lempty & landed_empty & none_done;
  assign fabric_ends_empty = wbuf_fempty & cmd_fempty & landed_fempty;

  atu_xreset #(
    .MIN_HOLD (4),
    .SETTLE   (4),
    .LEADER   (1'b1)
  ) u_link_xreset (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .other_hold  (fabric_hold),
    .other_reset (fabric_in_reset),
    .flush_done  (link_flush_done),
    .ends_empty  (link_ends_empty),
    .hold        (link_hold),
    .in_reset    (link_in_reset),
    .running     (link_running),
    .flushing    (link_flushing),
    .clear_n     (link_clear_n)
  );

  atu_xreset #(
    .MIN_HOLD (8),
    .SETTLE   (4),
    .LEADER   (1'b0)
  ) u_fabric_xreset (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .other_hold  (link_hold),
    .other_reset (link_in_reset),
    .flush_done  (fabric_flush_done),
    .ends_empty  (fabric_ends_empty),
    .hold        (fabric_hold),
    .in_reset    (fabric_in_reset),
    .running     (fabric_running),
    /* verilator lint_off PINCONNECTEMPTY */
    .flushing    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clear_n     (fabric_clear_n)
  );

  // REGISTERS
  atu_regs #(.WINDOWS(WINDOWS)) u_regs (
    .cclk            (register_clk),
    .crst_n          (register_rst_n),
    .lclk            (link_clk),
    .lrst_n          (link_rst_n),
    .link_reset_in_n (lrst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .link_ready      (link_running),
    .rate_ack        (rate_ack),
    .fabric_ready    (fabric_running),
    .bar_enable      (bar_enable),
    .win_enable      (win_enable),
    .bar_base        (bar_base),
    .bar_size        (bar_size),
    .win_bar         (win_bar),
    .win_base        (win_base),
    .win_limit       (win_limit),
    .win_offset      (win_offset),
    .link_cpl_id     (link_cpl_id)
  );

  // RECEIVE
  atu_rx u_rx (
    .clk             (link_clk),
    .rst_n           (link_rst_n),
    .scan_en         (scan_en),
    .link_ready      (link_running),
    .link_flushing   (link_flushing),
    .busy            (rx_busy),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_np_ready     (rx_np_ready),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_data         (rx_data),
    .wbuf_push       (wbuf_push),
    .wbuf_data       (wbuf_data),
    .wbuf_free       (wbuf_free),
    .wh_valid        (wh_valid),
    .wh_high         (wh_high),
    .wh_addr         (wh_addr),
    .wh_end          (wh_end),
    .wh_len1         (wh_len1),
    .wh_fbe          (wh_fbe),
    .wh_lbe          (wh_lbe),
    .wh_pop          (wh_pop),
    .rh_valid        (rh_valid),
    .rh_high         (rh_high),
    .rh_addr         (rh_addr),
    .rh_end          (rh_end),
    .rh_len1         (rh_len1),
    .rh_fbe          (rh_fbe),
    .rh_lbe          (rh_lbe),
    .rh_requester_id (rh_requester_id),
    .rh_tag          (rh_tag),
    .rh_tc           (rh_tc),
    .rh_attr         (rh_attr),
    .rh_pop          (rh_pop)
  );

  // CUT, MATCH, TRANSLATE
  atu_split u_split (
    .clk              (link_clk),
    .rst_n            (link_rst_n),
    .link_ready       (link_running),
    .link_flushing    (link_flushing),
    .busy             (split_busy),
    .wh_valid         (wh_valid),
    .wh_high          (wh_high),
    .wh_addr          (wh_addr),
    .wh_end           (wh_end),
    .wh_len1          (wh_len1),
    .wh_fbe           (wh_fbe),
    .wh_lbe           (wh_lbe),
    .wh_pop           (wh_pop),
    .rh_valid         (rh_valid),
    .rh_high          (rh_high),
    .rh_addr          (rh_addr),
    .rh_end           (rh_end),
    .rh_len1          (rh_len1),
    .rh_fbe           (rh_fbe),
    .rh_lbe           (rh_lbe),
    .rh_requester_id  (rh_requester_id),
    .rh_tag           (rh_tag),
    .rh_tc            (rh_tc),
    .rh_attr          (rh_attr),
    .rh_pop           (rh_pop),
    .write_popped     (write_popped),
    .read_popped      (read_popped),
    .match_addr       (match_addr),
    .match_high       (match_high),
    .piece_valid      (piece_valid),
    .piece_write      (piece_write),
    .piece            (piece),
    .piece_first_strb (piece_first_strb),
    .piece_last_strb  (piece_last_strb)
  );

  atu_match #(.WINDOWS(WINDOWS)) u_match (
    .clk        (link_clk),
    .match_addr (match_addr),
    .match_high (match_high),
    .bar_enable (bar_enable),
    .bar_base   (bar_base),
    .bar_size   (bar_size),
    .win_enable (win_enable),
    .win_bar    (win_bar),
    .win_base   (win_base),
    .win_limit  (win_limit),
    .hit        (hit)
  );

  atu_xlate #(.WINDOWS(WINDOWS)) u_xlate (
    .clk              (link_clk),
    .rst_n            (link_rst_n),
    .scan_en          (scan_en),
    .link_ready       (link_running),
    .busy             (xlate_busy),
    .piece_valid      (piece_valid),
    .piece_write      (piece_write),
    .piece            (piece),
    .piece_first_strb (piece_first_strb),
    .piece_last_strb  (piece_last_strb),
    .hit              (hit),
    .win_offset       (win_offset),
    .wcmd_valid       (xlate_wcmd_valid),
    .wcmd_ready       (xlate_wcmd_ready),
    .wcmd             (xlate_wcmd),
    .rcmd_valid       (xlate_rcmd_valid),
    .rcmd_ready       (xlate_rcmd_ready),
    .rcmd             (xlate_rcmd),
    .write_popped     (write_popped),
    .read_popped      (read_popped)
  );

  // POSTED WRITES
  assign wcmd_valid = xlate_wcmd_valid & link_running;
  assign xlate_wcmd_ready = wcmd_ready & link_running;
  assign write_issue = wcmd_valid & wcmd_ready;

  atu_wbuf u_wbuf (
    .lclk       (link_clk),
    .lrst_n     (link_rst_n),
    .lclear_n   (link_clear_n),
    .push       (wbuf_push),
    .push_data  (wbuf_data),
    .free_count (wbuf_free),
    .lempty     (wbuf_lempty),
    .fclk       (fabric_clk),
    .frst_n     (fabric_rst_n),
    .fclear_n   (fabric_clear_n),
    .filled_ptr (filled_ptr),
    .fempty     (wbuf_fempty),
    .take       (entry_take),
    .read       (entry_read),
    .read_data  (entry_data)
  );

  atu_cmd_cdc u_cmd_cdc (
    .lclk          (link_clk),
    .lrst_n        (link_rst_n),
    .lclear_n      (link_clear_n),
    .wcmd_valid    (wcmd_valid),
    .wcmd_ready    (wcmd_ready),
    .wcmd          (xlate_wcmd),
    .arcmd_valid   (arcmd_valid),
    .arcmd         (arcmd),
    .lempty        (cmd_lempty),
    .fclk          (fabric_clk),
    .frst_n        (fabric_rst_n),
    .fclear_n      (fabric_clear_n),
    .fenable       (fabric_running),
    .f_wcmd_valid  (f_wcmd_valid),
    .f_wcmd_take   (f_wcmd_take),
    .f_wcmd        (f_wcmd),
    .f_arcmd_valid (f_arcmd_valid),
    .f_arcmd_take  (f_arcmd_take),
    .f_arcmd       (f_arcmd),
    .fempty        (cmd_fempty)
  );

  // READ FENCE AND TRACKER
  atu_order u_order (
    .lclk        (link_clk),
    .lrst_n      (link_rst_n),
    .lclear_n    (link_clear_n),
    .flush       (link_flushing),
    .write_issue (write_issue),
    .read_valid  (xlate_rcmd_valid),
    .read_ready  (xlate_rcmd_ready),
    .read_cmd    (xlate_rcmd),
    .head_valid  (head_valid),
    .head_take   (head_take),
    .head_cmd    (head_cmd),
    .queue_empty (order_empty),
    .none_done   (none_done),
    .fclk        (fabric_clk),
    .fclear_n    (fabric_clear_n),
    .write_done  (write_done)
  );

  atu_tracker u_tracker (
    .lclk              (link_clk),
    .lrst_n            (link_rst_n),
    .running           (link_running),
    .flushing          (link_flushing),
    .piece_valid       (head_valid),
    .piece_take        (head_take),
    .piece             (head_cmd),
    .issue_valid       (arcmd_valid),
    .issue             (arcmd),
    .landed_valid      (landed_valid),
    .landed_id         (landed_id),
    .landed_error      (landed_error),
    .alloc_ptr         (alloc_ptr),
    .free_ptr          (free_ptr),
    .free              (free),
    .empty             (tracker_empty),
    .look_index        (look_index),
    .look_landed       (look_landed),
    .look_failed       (look_failed),
    .look_last         (look_last),
    .look_beats_m1     (look_beats_m1),
    .head_landed       (head_landed),
    .head_unsupported  (head_unsupported),
    .head_abort        (head_abort),
    .head_last         (head_last),
    .head_beats_m1     (head_beats_m1),
    .head_requester_id (head_requester_id),
    .head_tag          (head_tag),
    .head_tc           (head_tc),
    .head_attr         (head_attr),
    .head_byte_count   (head_byte_count),
    .head_lower_addr   (head_lower_addr),
    .head_length_dw    (head_length_dw),
    .head_lane         (head_lane)
  );

  // REORDER BUFFER AND COMPLETIONS
  atu_rob u_rob (
    .fclk         (fabric_clk),
    .frst_n       (fabric_rst_n),
    .fclear_n     (fabric_clear_n),
    .fenable      (fabric_running),
    .beat_valid   (beat_valid),
    .beat_id      (beat_id),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .beat_last    (beat_last),
    .fempty       (landed_fempty),
    .lclk         (link_clk),
    .lrst_n       (link_rst_n),
    .lclear_n     (link_clear_n),
    .lenable      (link_running),
    .landed_valid (landed_valid),
    .landed_id    (landed_id),
    .landed_error (landed_error),
    .read         (rob_read),
    .read_id      (rob_id),
    .read_line    (rob_line),
    .read_data    (rob_data),
    .lempty       (landed_empty)
  );

  atu_cpl u_cpl (
    .lclk              (link_clk),
    .lrst_n            (link_rst_n),
    .completer_id      (link_cpl_id),
    .busy              (cpl_busy),
    .alloc_ptr         (alloc_ptr),
    .free_ptr          (free_ptr),
    .free              (free),
    .look_index        (look_index),
    .look_landed       (look_landed),
    .look_failed       (look_failed),
    .look_last         (look_last),
    .look_beats_m1     (look_beats_m1),
    .head_landed       (head_landed),
    .head_unsupported  (head_unsupported),
    .head_abort        (head_abort),
    .head_last         (head_last),
    .head_beats_m1     (head_beats_m1),
    .head_requester_id (head_requester_id),
    .head_tag          (head_tag),
    .head_tc           (head_tc),
    .head_attr         (head_attr),
    .head_byte_count   (head_byte_count),
    .head_lower_addr   (head_lower_addr),
    .head_length_dw    (head_length_dw),
    .head_lane         (head_lane),
    .rob_read          (rob_read),
    .rob_id            (rob_id),
    .rob_line          (rob_line),
    .rob_data          (rob_data),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_sop            (tx_sop),
    .tx_eop            (tx_eop),
    .tx_data           (tx_data)
  );

  // AXI MANAGER
  atu_axi u_axi (
    .fclk        (fabric_clk),
    .frst_n      (fabric_rst_n),
    .fclear_n    (fabric_clear_n),
    .running     (fabric_running),
    .idle        (fabric_flush_done),
    .wcmd_valid  (f_wcmd_valid),
    .wcmd_take   (f_wcmd_take),
    .wcmd        (f_wcmd),
    .arcmd_valid (f_arcmd_valid),
    .arcmd_take  (f_arcmd_take),
    .arcmd       (f_arcmd),
    .filled_ptr  (filled_ptr),
    .entry_take  (entry_take),
    .entry_read  (entry_read),
    .entry_data  (entry_data),
    .write_done  (write_done),
    .beat_valid  (beat_valid),
    .beat_id     (beat_id),
    .beat_data   (beat_data),
    .beat_error  (beat_error),
    .beat_last   (beat_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // TEST
  // The chains are stitched after synthesis; until then the outputs are held low.
  assign scan_out = '0;

endmodule
