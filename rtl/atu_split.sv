// Cutter: splits request headers into 256-byte pieces and works out each piece's command fields.
module atu_split
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_ready,
  input  logic         link_flushing,   // a fabric reset is being flushed
  output logic         busy,            // a read is being cut or a piece is in flight

  // WRITE HEADER QUEUE HEAD
  input  logic         wh_valid,
  input  logic         wh_high,
  input  logic [47:2]  wh_addr,
  input  logic [10:0]  wh_end,
  input  logic         wh_len1,
  input  logic [3:0]   wh_fbe,
  input  logic [3:0]   wh_lbe,
  output logic         wh_pop,

  // READ HEADER QUEUE HEAD
  input  logic         rh_valid,
  input  logic         rh_high,
  input  logic [47:2]  rh_addr,
  input  logic [10:0]  rh_end,
  input  logic         rh_len1,
  input  logic [3:0]   rh_fbe,
  input  logic [3:0]   rh_lbe,
  input  logic [15:0]  rh_requester_id,
  input  logic [7:0]   rh_tag,
  input  logic [2:0]   rh_tc,
  input  logic [2:0]   rh_attr,
  output logic         rh_pop,

  // COMMANDS LEAVING THE TRANSLATION FIFOS
  input  logic         write_popped,
  input  logic         read_popped,

  // CUT PIECE, TO THE MATCH
  output logic [47:8]  match_addr,
  output logic         match_high,

  // PIECE FIELDS, ALIGNED WITH THE MATCH RESULT
  output logic         piece_valid,
  output logic         piece_write,
  output rcmd_t        piece,           // untranslated address; miss = address above 48 bits
  output logic [15:0]  piece_first_strb,
  output logic [15:0]  piece_last_strb
);

  // Command FIFO depths in atu_xlate; pieces in flight are counted against them
  localparam logic [2:0] WRITE_CREDITS = 3'd4;
  localparam logic [2:0] READ_CREDITS = 3'd3;

  logic        write_first;
  logic [47:8] write_block;
  logic [4:0]  write_left;
  logic        read_first;
  logic [47:8] read_block;
  logic [4:0]  read_left;
  logic [2:0]  write_outstanding;
  logic [2:0]  read_outstanding;

  logic        write_room;
  logic        read_room;
  logic        issue_write;
  logic        issue_read;
  logic [47:8] write_cut_block;
  logic [4:0]  write_cut_left;
  logic [47:8] read_cut_block;
  logic [4:0]  read_cut_left;

  logic        cut_valid;
  logic        cut_write;
  logic        cut_high;
  logic [47:8] cut_block;
  logic        cut_first;
  logic [4:0]  cut_left;
  logic [5:0]  cut_start_dw;
  logic [5:0]  cut_end_dw;
  logic        cut_len1;
  logic [3:0]  cut_fbe;
  logic [3:0]  cut_lbe;
  logic [15:0] cut_requester_id;
  logic [7:0]  cut_tag;
  logic [2:0]  cut_tc;
  logic [2:0]  cut_attr;

  logic        last;
  logic        single;
  logic [5:0]  end_dw;
  logic [1:0]  lead;                    // first enabled byte of the first DW
  logic [2:0]  tail_bytes;              // bytes up to the last enabled one of the last DW
  logic [10:0] dw_span;
  logic [12:0] byte_count;
  logic [1:0]  first_lo;
  logic [1:0]  first_hi;
  logic [1:0]  last_lo;
  logic [1:0]  last_hi;
  logic [15:0] first_strb;
  logic [15:0] last_strb;

  // ISSUE
  // A piece is cut only when its command FIFO is sure to have room, which
  // keeps the match and translation stages free of stalls. A read is cut only
  // while no write header waits, even one that has no room, because the read
  // must count every posted write received before it. A flush drops the
  // writes and finishes the read already started, so that its last piece
  // reaches the completions, and cuts no new one.
  assign write_room = (write_outstanding != WRITE_CREDITS) | write_popped;
  assign read_room = (read_outstanding != READ_CREDITS) | read_popped;
  assign issue_write = link_ready & wh_valid & write_room;
  assign issue_read = rh_valid & read_room & (link_ready ? ~wh_valid : (link_flushing & ~read_first));

  assign write_cut_block = write_first ? wh_addr[47:8] : write_block;
  assign write_cut_left = write_first ? wh_end[10:6] : write_left;
  assign read_cut_block = read_first ? rh_addr[47:8] : read_block;
  assign read_cut_left = read_first ? rh_end[10:6] : read_left;

  assign wh_pop = issue_write & (write_cut_left == 5'd0);
  assign rh_pop = issue_read & (read_cut_left == 5'd0);

  // CUTTER STATE
  // Write pieces in flight and the translation's write FIFO are dropped
  // together outside the running state.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_ready) begin
      write_first <= 1'b1;
      write_outstanding <= '0;
    end else begin
      if (issue_write)
        write_first <= wh_pop;
      write_outstanding <= write_outstanding + {2'b00, issue_write} - {2'b00, write_popped};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b1;
      read_outstanding <= '0;
    end else begin
      if (issue_read)
        read_first <= rh_pop;
      read_outstanding <= read_outstanding + {2'b00, issue_read} - {2'b00, read_popped};
    end
  end

  // Each source is incremented before the select, to keep the carry chain
  // off the end of the path.
  always_ff @(posedge clk) begin
    if (issue_write) begin
      write_block <= write_first ? wh_addr[47:8] + 40'd1 : write_block + 40'd1;
      write_left <= write_cut_left - 5'd1;
    end
    if (issue_read) begin
      read_block <= read_first ? rh_addr[47:8] + 40'd1 : read_block + 40'd1;
      read_left <= read_cut_left - 5'd1;
    end
  end

  // CUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      cut_valid <= 1'b0;
    else
      cut_valid <= issue_write | issue_read;
  end

  always_ff @(posedge clk) begin
    cut_write <= issue_write;
    if (issue_write) begin
      cut_high <= wh_high;
      cut_block <= write_cut_block;
      cut_first <= write_first;
      cut_left <= write_cut_left;
      cut_start_dw <= write_first ? wh_addr[7:2] : 6'd0;
      cut_end_dw <= wh_end[5:0];
      cut_len1 <= wh_len1;
      cut_fbe <= wh_fbe;
      cut_lbe <= wh_lbe;
    end else begin
      cut_high <= rh_high;
      cut_block <= read_cut_block;
      cut_first <= read_first;
      cut_left <= read_cut_left;
      cut_start_dw <= read_first ? rh_addr[7:2] : 6'd0;
      cut_end_dw <= rh_end[5:0];
      cut_len1 <= rh_len1;
      cut_fbe <= rh_fbe;
      cut_lbe <= rh_lbe;
    end
    cut_requester_id <= rh_requester_id;
    cut_tag <= rh_tag;
    cut_tc <= rh_tc;
    cut_attr <= rh_attr;
  end

  assign match_addr = cut_block;
  assign match_high = cut_high;

  // PIECE GEOMETRY
  assign last = (cut_left == 5'd0);
  assign end_dw = last ? cut_end_dw : 6'd63;
  assign single = (end_dw[5:2] == cut_start_dw[5:2]);

  always_comb begin
    casez (cut_fbe)
      4'b???1:
        lead = 2'd0;
      4'b??10:
        lead = 2'd1;
      4'b?100:
        lead = 2'd2;
      4'b1000:
        lead = 2'd3;
      default:
        lead = 2'd0;
    endcase
    if (!cut_first)
      lead = 2'd0;
  end

  // A one-DW request ends in its first byte enables; a zero-length read
  // (first byte enables 0000) counts as one byte.
  always_comb begin
    casez (cut_len1 ? cut_fbe : cut_lbe)
      4'b1???:
        tail_bytes = 3'd4;
      4'b01??:
        tail_bytes = 3'd3;
      4'b001?:
        tail_bytes = 3'd2;
      default:
        tail_bytes = 3'd1;
    endcase
  end

  // BYTE COUNT
  // Bytes from this piece's first byte to the end of the request.
  assign dw_span = {cut_left, cut_end_dw} - {5'b00000, cut_start_dw};
  assign byte_count = {dw_span, 2'b00} + {10'd0, tail_bytes} - {11'd0, lead};

  // WRITE STROBES
  // The first byte enables apply to the request's first DW and the last byte
  // enables to its last DW, unless the request is a single DW.
  assign first_lo = cut_start_dw[1:0];
  assign first_hi = single ? end_dw[1:0] : 2'd3;
  assign last_lo = single ? cut_start_dw[1:0] : 2'd0;
  assign last_hi = end_dw[1:0];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      if (2'(d) < first_lo || 2'(d) > first_hi)
        first_strb[4*d +: 4] = 4'h0;
      else if (2'(d) == first_lo && cut_first)
        first_strb[4*d +: 4] = cut_fbe;
      else if (2'(d) == first_hi && single && last && !cut_len1)
        first_strb[4*d +: 4] = cut_lbe;
      else
        first_strb[4*d +: 4] = 4'hf;

      if (2'(d) < last_lo || 2'(d) > last_hi)
        last_strb[4*d +: 4] = 4'h0;
      else if (2'(d) == last_lo && single && cut_first)
        last_strb[4*d +: 4] = cut_fbe;
      else if (2'(d) == last_hi && last && !cut_len1)
        last_strb[4*d +: 4] = cut_lbe;
      else
        last_strb[4*d +: 4] = 4'hf;
    end
  end

  // PIECE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      piece_valid <= 1'b0;
    else
      piece_valid <= cut_valid;
  end

  always_ff @(posedge clk) begin
    piece_write <= cut_write;
    piece.miss <= cut_high;
    piece.addr <= {cut_block, cut_start_dw[5:2]};
    piece.beats_m1 <= end_dw[5:2] - cut_start_dw[5:2];
    piece.requester_id <= cut_requester_id;
    piece.tag <= cut_tag;
    piece.tc <= cut_tc;
    piece.attr <= cut_attr;
    piece.byte_count <= byte_count;
    piece.lower_addr <= {cut_start_dw[4:0], lead};
    piece.length_dw <= {1'b0, end_dw} - {1'b0, cut_start_dw} + 7'd1;
    piece.lane <= cut_start_dw[1:0];
    piece.last <= last;
    piece_first_strb <= first_strb;
    piece_last_strb <= last_strb;
  end

  assign busy = ~read_first | cut_valid | piece_valid;

endmodule
