// Glitch-free selection of the Gen5 or Gen4 link clock, followed by the test mux.
module atu_lclk_mux (
  input  logic lclk5,
  input  logic lclk4,
  input  logic rate_sel,                // asynchronous, 1 selects lclk5
  input  logic sclk,
  input  logic test_mode,
  output logic lclk,
  output logic rate5_on                 // lclk5 branch enabled, for rate_ack
);

  logic rate_sel_n;
  logic request5;
  logic request4;
  logic stage5_n;
  logic stage4_n;
  logic enable5;
  logic enable4;
  logic gated5;
  logic gated4;
  logic link_clk;

  // CROSS-COUPLED REQUESTS
  // A branch asks to turn on only while the other branch's final enable is
  // low, which turns one clock off before the other starts.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (rate_sel),
    .Y (rate_sel_n)
  );

  NOR2xp33_ASAP7_75t_R u_req5 (
    .A (rate_sel_n),
    .B (enable4),
    .Y (request5)
  );

  NOR2xp33_ASAP7_75t_R u_req4 (
    .A (rate_sel),
    .B (enable5),
    .Y (request4)
  );

  // ENABLE SYNCHRONIZERS ON FALLING EDGES
  // These four flops have no reset and no scan. From any start state they
  // settle within three falling edges of the running clocks.
  // Case analysis holds u_en4_q/QN at 0 in gen5 and u_en5_q/QN at 0 in gen4,
  // and only the idle branch loses its clock-gating check.
  DFFLQNx1_ASAP7_75t_R u_en5_s (
    .CLK (lclk5),
    .D   (request5),
    .QN  (stage5_n)
  );

  DFFLQNx1_ASAP7_75t_R u_en5_q (
    .CLK (lclk5),
    .D   (stage5_n),
    .QN  (enable5)
  );

  DFFLQNx1_ASAP7_75t_R u_en4_s (
    .CLK (lclk4),
    .D   (request4),
    .QN  (stage4_n)
  );

  DFFLQNx1_ASAP7_75t_R u_en4_q (
    .CLK (lclk4),
    .D   (stage4_n),
    .QN  (enable4)
  );

  // GATING AND MERGE
  AND2x2_ASAP7_75t_R u_gate5 (
    .A (lclk5),
    .B (enable5),
    .Y (gated5)
  );

  AND2x2_ASAP7_75t_R u_gate4 (
    .A (lclk4),
    .B (enable4),
    .Y (gated4)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (gated5),
    .B (gated4),
    .Y (link_clk)
  );

  // TEST MUX
  atu_clock_mux2 u_test_mux (
    .clk       (link_clk),
    .sclk      (sclk),
    .test_mode (test_mode),
    .clk_out   (lclk)
  );

  assign rate5_on = enable5;

endmodule
