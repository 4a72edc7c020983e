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

  output logic [WINDOWS-1:0]              hit   // lowest matching window, one-hot
);

  logic [BARS-1:0] bar_hit;
  logic [WINDOWS-1:0] window_hit;
  logic [WINDOWS-1:0] lower_hit;

  // BAR DECODE
  // Only address bits at or above the BAR's size are compared.
  always_comb begin
    for (int b = 0; b < BARS; b++) begin
      logic [47:12] base;
      logic [5:0]   size;
      logic [47:12] differ;
      base = bar_base[b];
      size = bar_size[b];
      for (int k = 12; k < 48; k++)
        differ[k] = (match_addr[k] ^ base[k]) & (6'(k) >= size);
      bar_hit[b] = bar_enable[b] & (differ == '0);
    end
  end

  // WINDOW RANGES
  // Fields are used without a register stage because they change only while
  // their window is disabled.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic bar_selected;
      bar_selected = 1'b0;
      for (int b = 0; b < BARS; b++) begin
        if (win_bar[w] == 3'(b))
          bar_selected = bar_hit[b];
      end
      window_hit[w] = win_enable[w] & bar_selected & ~match_high
                      & (match_addr >= win_base[w]) & (match_addr <= win_limit[w]);
    end
  end

  // PRIORITY
  // The lowest-numbered window wins an overlap.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++)
      lower_hit[w] = (window_hit & ((WINDOWS'(1) << w) - WINDOWS'(1))) != '0;
  end

  always_ff @(posedge clk) begin
    hit <= window_hit & ~lower_hit;
  end

endmodule
