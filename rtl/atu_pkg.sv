// Shared types and sizes of the address translation unit.
package atu_pkg;

  // SIZES
  localparam int ID_W = 4;
  localparam int ENTRIES = 16;          // tracker entries, one per AXI read ID
  localparam int BARS = 6;
  localparam int ORDER_W = 8;           // posted write counters
  localparam int RDQ_HEADERS = 8;       // read headers queued aside before cutting

  // COMPLETION STATUS
  localparam logic [2:0] CPL_SC = 3'b000;
  localparam logic [2:0] CPL_UR = 3'b001;
  localparam logic [2:0] CPL_CA = 3'b100;

  // WRITE PIECE, LINK TO FABRIC
  typedef struct packed {
    logic        drop;                  // missed or poisoned: consume the payload, no AXI
    logic [47:4] addr;                  // AXI address of the first beat
    logic [3:0]  beats_m1;              // AWLEN
    logic [15:0] first_strb;
    logic [15:0] last_strb;
  } wcmd_t;

  // READ PIECE, AFTER TRANSLATION
  typedef struct packed {
    logic        miss;                  // unsupported request
    logic [47:4] addr;                  // AXI address of the first beat
    logic [3:0]  beats_m1;              // ARLEN
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;                  // {IDO, relaxed ordering, no snoop}
    logic [12:0] byte_count;            // bytes left in the request from this piece, 1 to 4096
    logic [6:0]  lower_addr;
    logic [6:0]  length_dw;             // payload of this completion, 1 to 64
    logic [1:0]  lane;                  // DW lane of the first byte in the first beat
    logic        last;                  // last piece of its request
  } rcmd_t;

  // READ ISSUE, LINK TO FABRIC
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [47:4]     addr;
    logic [3:0]      beats_m1;
  } arcmd_t;

endpackage
