// Window match: one piece's 256-byte block against every BAR and window in one cycle.
module atu_match
  import atu_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  input  logic                            clk,

  // PIECE
  input  logic [47:8]                     match_addr,
  input  logic                            match_high,

  // CONFIGURATION
  input  logic [BARS-1:0]                 bar_enable,
  input  logic [BARS-1:0][47:12]          bar_base,
  input  logic [BARS-1:0][5:0]            bar_size,
  input  logic [WINDOWS-1:0]              win_enable,
  input  logic [WINDOWS-1:0][2:0]         win_bar,
  input  logic [WINDOWS-1:0][47:8]        win_base,
  input  logic [WINDOWS-1:0][47:8]        win_limit,

  output logic [WINDOWS-1:0]              hit   // every matching window
);

  logic [BARS-1:0]    bar_hit;
  logic [7:0]         bar_number_hit;   // indexed by a window's 3-bit BAR number
  logic [WINDOWS-1:0] window_hit;

  // BAR DECODE
  // Only address bits at or above the BAR's size are compared.
  for (genvar b = 0; b < BARS; b++) begin : g_bar
    logic [47:12] differ;

    for (genvar k = 12; k < 48; k++) begin : g_bit
      assign differ[k] = (match_addr[k] ^ bar_base[b][k]) & (bar_size[b] <= 6'(k));
    end

    assign bar_hit[b] = bar_enable[b] & (differ == '0);
  end

  // WINDOW RANGES
  // Fields are used without a register stage because they change only while
  // their window is disabled. A BAR number above 5 selects no BAR.
  assign bar_number_hit = 8'(bar_hit);

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    assign window_hit[w] = win_enable[w] & bar_number_hit[win_bar[w]] & ~match_high
                           & (match_addr >= win_base[w]) & (match_addr <= win_limit[w]);
  end

  // The lowest hit is chosen in the next stage, to keep the path from the
  // register clock fields to this register short.
  always_ff @(posedge clk) begin
    hit <= window_hit;
  end

endmodule
