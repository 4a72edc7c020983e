// Read tracker of 16 entries in allocation order; the entry number is the AXI read ID.
module atu_tracker
  import atu_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         running,         // issue reads on AXI
  input  logic         flushing,        // end every read with Completer Abort

  // FROM THE READ QUEUE
  input  logic         piece_valid,
  output logic         piece_take,
  input  rcmd_t        piece,

  // READ ISSUE
  output logic         issue_valid,   // the read command FIFO has a place for every entry
  output arcmd_t       issue,

  // DATA LANDED
  input  logic         landed_valid,
  input  logic [3:0]   landed_id,
  input  logic         landed_error,

  // POINTERS
  output logic [4:0]   alloc_ptr,
  output logic [4:0]   free_ptr,
  input  logic         free,
  output logic         empty,

  // LOOK-AHEAD ENTRY
  input  logic [3:0]   look_index,
  output logic         look_landed,
  output logic         look_failed,
  output logic         look_last,
  output logic [3:0]   look_beats_m1,

  // HEAD ENTRY
  output logic         head_landed,
  output logic         head_unsupported,
  output logic         head_abort,
  output logic         head_last,
  output logic [3:0]   head_beats_m1,
  output logic [15:0]  head_requester_id,
  output logic [7:0]   head_tag,
  output logic [2:0]   head_tc,
  output logic [2:0]   head_attr,
  output logic [11:0]  head_byte_count,
  output logic [6:0]   head_lower_addr,
  output logic [6:0]   head_length_dw,
  output logic [1:0]   head_lane
);

  // ENTRY FIELDS
  logic [15:0] requester_id [ENTRIES];
  logic [7:0]  tag [ENTRIES];
  logic [2:0]  tc [ENTRIES];
  logic [2:0]  attr [ENTRIES];
  logic [11:0] byte_count [ENTRIES];
  logic [6:0]  lower_addr [ENTRIES];
  logic [6:0]  length_dw [ENTRIES];
  logic [1:0]  lane [ENTRIES];
  logic [3:0]  beats_m1 [ENTRIES];
  logic        last [ENTRIES];

  // ENTRY STATE
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] landed;
  logic [ENTRIES-1:0] unsupported;
  logic [ENTRIES-1:0] abort;

  logic       full;
  logic       allocate;
  logic [3:0] alloc_index;
  logic [3:0] head_index;

  assign alloc_index = alloc_ptr[3:0];
  assign head_index = free_ptr[3:0];
  assign empty = alloc_ptr == free_ptr;
  assign full = (alloc_ptr[4] != free_ptr[4]) & (alloc_ptr[3:0] == free_ptr[3:0]);

  // ALLOCATION
  // A miss lands at once with Unsupported Request; during a flush every
  // piece lands at once with Completer Abort and nothing is issued.
  assign issue_valid = piece_valid & ~full & running & ~piece.miss;
  assign issue.id = alloc_index;
  assign issue.addr = piece.addr;
  assign issue.beats_m1 = piece.beats_m1;
  assign allocate = piece_valid & ~full & (running | flushing);
  assign piece_take = allocate;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      alloc_ptr <= '0;
      free_ptr <= '0;
    end else begin
      if (allocate) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (free) begin
        free_ptr <= free_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (allocate) begin
      requester_id[alloc_index] <= piece.requester_id;
      tag[alloc_index] <= piece.tag;
      tc[alloc_index] <= piece.tc;
      attr[alloc_index] <= piece.attr;
      byte_count[alloc_index] <= piece.byte_count[11:0];
      lower_addr[alloc_index] <= piece.lower_addr;
      length_dw[alloc_index] <= piece.length_dw;
      lane[alloc_index] <= piece.lane;
      beats_m1[alloc_index] <= piece.beats_m1;
      last[alloc_index] <= piece.last;
    end
  end

  // LANDING
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      occupied <= '0;
      landed <= '0;
      unsupported <= '0;
      abort <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && alloc_index == 4'(i)) begin
          occupied[i] <= 1'b1;
          landed[i] <= piece.miss | flushing;
          unsupported[i] <= piece.miss & ~flushing;
          abort[i] <= flushing;
        end else if (free && head_index == 4'(i)) begin
          occupied[i] <= 1'b0;
          landed[i] <= 1'b0;
        end else if (landed_valid && landed_id == 4'(i)) begin
          landed[i] <= 1'b1;
          abort[i] <= landed_error;
        end else if (flushing && occupied[i] && !landed[i]) begin
          landed[i] <= 1'b1;
          abort[i] <= 1'b1;
        end
      end
    end
  end

  // READ PORTS
  assign look_landed = landed[look_index];
  assign look_failed = unsupported[look_index] | abort[look_index];
  assign look_last = last[look_index];
  assign look_beats_m1 = beats_m1[look_index];

  assign head_landed = landed[head_index];
  assign head_unsupported = unsupported[head_index];
  assign head_abort = abort[head_index];
  assign head_last = last[head_index];
  assign head_beats_m1 = beats_m1[head_index];
  assign head_requester_id = requester_id[head_index];
  assign head_tag = tag[head_index];
  assign head_tc = tc[head_index];
  assign head_attr = attr[head_index];
  assign head_byte_count = byte_count[head_index];
  assign head_lower_addr = lower_addr[head_index];
  assign head_length_dw = length_dw[head_index];
  assign head_lane = lane[head_index];

endmodule
