// Completion builder: sends the tracker's entries in allocation order on the transmit stream.
module atu_cpl
  import atu_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic [15:0]  completer_id,
  output logic         busy,

  // TRACKER
  input  logic [4:0]   alloc_ptr,
  input  logic [4:0]   free_ptr,
  output logic         free,
  output logic [3:0]   look_index,
  input  logic         look_landed,
  input  logic         look_failed,
  input  logic         look_last,
  input  logic [3:0]   look_beats_m1,
  input  logic         head_landed,
  input  logic         head_unsupported,
  input  logic         head_abort,
  input  logic         head_last,
  input  logic [3:0]   head_beats_m1,
  input  logic [15:0]  head_requester_id,
  input  logic [7:0]   head_tag,
  input  logic [2:0]   head_tc,
  input  logic [2:0]   head_attr,
  input  logic [11:0]  head_byte_count,
  input  logic [6:0]   head_lower_addr,
  input  logic [6:0]   head_length_dw,
  input  logic [1:0]   head_lane,

  // REORDER BUFFER
  output logic         rob_read,
  output logic [3:0]   rob_id,
  output logic [3:0]   rob_line,
  input  logic [127:0] rob_data,

  // TRANSMIT STREAM
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [127:0] tx_data
);

  localparam int LINES = 4;             // line buffer, enough for one line a cycle

  // LINE READS
  logic [4:0]   seq_ptr;
  logic [3:0]   seq_line;
  logic         seq_discarding;
  logic         seq_ready;
  logic         seq_sends;
  logic         seq_done;
  logic [2:0]   lines_owed;             // read and not yet used
  logic         line_arrives;

  // LINE BUFFER
  logic [127:0] line_store [LINES];
  logic [1:0]   line_write;
  logic [1:0]   line_read;
  logic [2:0]   line_count;
  logic [127:0] line_first;
  logic [127:0] line_second;
  logic [255:0] line_pair;
  logic [1:0]   line_pop;

  // BEATS
  logic         out_busy;
  logic [3:0]   out_beat;
  logic         out_discarding;
  logic         head_follows;           // the head continues a request already sending
  logic         head_ready;
  logic         head_passed;
  logic         head_failed;
  logic [3:0]   data_beats_m1;
  logic         extra_line;
  logic         second_needed;
  logic [2:0]   lines_ready;            // in the buffer by the next beat
  logic         lines_here;
  logic         slot;
  logic         beat_final;
  logic [2:0]   status;
  logic [31:0]  header_dw0;
  logic [31:0]  header_dw1;
  logic [31:0]  header_dw2;
  logic [127:0] header;
  logic [127:0] shifted;
  logic [127:0] beat_mask;

  logic         gen_valid;
  logic         gen_sop;
  logic         gen_eop;
  logic [127:0] gen_data;
  logic         skid_valid;
  logic         skid_sop;
  logic         skid_eop;
  logic [127:0] skid_data;
  logic         tx_advance;

  // LINE READS, AHEAD OF THE BEATS
  // Entries are walked in allocation order. Entries that send data read
  // their lines, at most LINES ahead of the beats; the others are stepped over.
  assign look_index = seq_ptr[3:0];
  assign seq_ready = (seq_ptr != alloc_ptr) & look_landed;
  assign seq_sends = ~seq_discarding & ~look_failed;
  assign rob_read = seq_ready & seq_sends & (lines_owed != 3'(LINES));
  assign rob_id = seq_ptr[3:0];
  assign rob_line = seq_line;
  assign seq_done = seq_ready & (~seq_sends | (rob_read & (seq_line == look_beats_m1)));

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      seq_ptr <= '0;
      seq_line <= '0;
      seq_discarding <= 1'b0;
      lines_owed <= '0;
      line_arrives <= 1'b0;
    end else begin
      if (seq_done) begin
        seq_ptr <= seq_ptr + 1'b1;
        seq_line <= '0;
        seq_discarding <= (seq_discarding | look_failed) & ~look_last;
      end else if (rob_read) begin
        seq_line <= seq_line + 1'b1;
      end
      lines_owed <= lines_owed + {2'd0, rob_read} - {1'b0, line_pop};
      line_arrives <= rob_read;
    end
  end

  // LINE BUFFER
  always_ff @(posedge lclk) begin
    if (line_arrives) begin
      line_store[line_write] <= rob_data;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      line_write <= '0;
      line_read <= '0;
      line_count <= '0;
    end else begin
      if (line_arrives) begin
        line_write <= line_write + 1'b1;
      end
      line_read <= line_read + line_pop;
      line_count <= line_count + {2'd0, line_arrives} - {1'b0, line_pop};
    end
  end

  assign line_first = line_store[line_read];
  assign line_second = line_store[line_read + 1'b1];
  assign line_pair = {line_second, line_first};

  // REALIGNMENT
  // Data beat k takes dwords lane + 4k to lane + 4k + 3 of the piece's lines;
  // dwords past the completion's length are sent as zero.
  assign shifted = line_pair[32*head_lane +: 128];
  assign data_beats_m1 = 4'((head_length_dw - 7'd1) >> 2);
  assign beat_final = out_beat == data_beats_m1;

  always_comb begin
    beat_mask = '1;
    if (beat_final) begin
      for (int i = 1; i < 4; i++) begin
        if (2'(i) > 2'(head_length_dw - 7'd1)) begin
          beat_mask[32*i +: 32] = '0;
        end
      end
    end
  end

  // HEADER
  assign status = head_abort ? CPL_CA : (head_unsupported ? CPL_UR : CPL_SC);
  assign header_dw0 = {head_failed ? 3'b000 : 3'b010, 5'b01010, 1'b0, head_tc, 1'b0, head_attr[2],
                       4'd0, head_attr[1:0], 2'd0, head_failed ? 10'd0 : {3'd0, head_length_dw}};
  assign header_dw1 = {completer_id, status, 1'b0, head_byte_count};
  assign header_dw2 = {head_requester_id, head_tag, 1'b0, head_lower_addr};
  assign header = {32'd0, header_dw2, header_dw1, header_dw0};

  // BEAT SELECTION
  // An entry without data is taken only once the line reads have passed it,
  // so that both walks see the same entries. The header of a data completion
  // waits until its first data beat's lines are here, and the lines are read
  // far enough ahead that the beats follow without a gap. A beat needs a
  // second line only when the piece starts off a line's first dword. A later
  // piece of a request sends its header as soon as its first line arrives,
  // which gives a late landing two more cycles before it leaves a gap after
  // the previous completion; the first piece keeps the full wait, because an
  // earlier first header would only move that gap.
  assign head_ready = (free_ptr != alloc_ptr) & head_landed;
  assign head_passed = free_ptr != seq_ptr;
  assign head_failed = head_unsupported | head_abort;
  assign extra_line = head_beats_m1 != data_beats_m1;
  assign second_needed = out_busy ? (head_lane != 2'd0) & (out_beat != head_beats_m1)
                                  : (head_lane != 2'd0 | ~head_follows) & (head_beats_m1 != 4'd0);
  assign lines_ready = line_count + ((out_busy | ~head_follows) ? 3'd0 : {2'd0, line_arrives});
  assign lines_here = second_needed ? (lines_ready >= 3'd2) : (lines_ready != 3'd0);
  assign slot = ~skid_valid;

  always_comb begin
    gen_valid = 1'b0;
    gen_sop = 1'b0;
    gen_eop = 1'b0;
    gen_data = header;
    free = 1'b0;
    line_pop = 2'd0;
    if (out_busy) begin
      gen_data = shifted & beat_mask;
      if (slot && lines_here) begin
        gen_valid = 1'b1;
        gen_eop = beat_final;
        free = beat_final;
        line_pop = (beat_final && extra_line) ? 2'd2 : 2'd1;
      end
    end else if (head_ready) begin
      if (out_discarding) begin
        free = head_passed;
      end else if (head_failed) begin
        gen_valid = slot & head_passed;
        gen_sop = 1'b1;
        gen_eop = 1'b1;
        free = slot & head_passed;
      end else begin
        gen_valid = slot & lines_here;
        gen_sop = 1'b1;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      out_busy <= 1'b0;
      out_beat <= '0;
      out_discarding <= 1'b0;
      head_follows <= 1'b0;
    end else begin
      if (out_busy) begin
        if (gen_valid) begin
          out_busy <= ~beat_final;
          out_beat <= out_beat + 1'b1;
        end
      end else if (gen_valid && !head_failed) begin
        out_busy <= 1'b1;
        out_beat <= '0;
      end
      if (free) begin
        out_discarding <= (out_discarding | head_failed) & ~head_last;
        head_follows <= ~head_last;
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  // tx_ready only steers these two registers, so the beat logic above works
  // from registered state alone.
  assign tx_advance = ~tx_valid | tx_ready;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      skid_valid <= 1'b0;
    end else if (tx_advance) begin
      tx_valid <= skid_valid | gen_valid;
      tx_sop <= skid_valid ? skid_sop : gen_sop;
      tx_eop <= skid_valid ? skid_eop : gen_eop;
      skid_valid <= 1'b0;
    end else if (gen_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge lclk) begin
    if (tx_advance) begin
      tx_data <= skid_valid ? skid_data : gen_data;
    end else if (gen_valid) begin
      skid_sop <= gen_sop;
      skid_eop <= gen_eop;
      skid_data <= gen_data;
    end
  end

  assign busy = tx_valid | skid_valid | out_busy;

endmodule
