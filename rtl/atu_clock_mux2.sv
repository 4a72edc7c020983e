// Test clock mux that selects sclk while test_mode is high.
module atu_clock_mux2 (
  input  logic clk,
  input  logic sclk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // KIT CELLS
  // An AND-OR cell selects because the kit has no two-input mux. The
  // constraints find the output as u_mux/Y.
  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (sclk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
