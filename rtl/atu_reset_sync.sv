// Reset synchronizer of one clock domain, bypassed in test mode.
module atu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,                // raw reset, asynchronous
  output logic rst_n
);

  logic meta;
  logic held;

  // The raw reset clears both stages synchronously, because the kit's scan
  // flop has no asynchronous clear. Assertion therefore needs a running clock.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= rst_in_n & meta;
  end

  assign rst_n = held | test_mode;

endmodule
