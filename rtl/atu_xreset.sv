// Crossing reset controller for one side of the link-to-fabric boundary.
module atu_xreset #(
  parameter int MIN_HOLD = 4,           // own cycles that each hold level lasts at least
  parameter int SETTLE = 4,             // own cycles from seeing the other hold fall to the check
  parameter bit LEADER = 1'b0           // lowers its hold first (link side)
) (
  input  logic clk,
  input  logic rst_n,                   // own domain reset, synchronized
  input  logic other_hold,              // hold of the other side, asynchronous
  input  logic other_reset,             // the other side is in its own reset, asynchronous
  input  logic flush_done,
  input  logic ends_empty,              // every crossing FIFO reads empty and no write is counted done
  output logic hold,
  output logic in_reset,                // registered copy of the own reset, for the other side
  output logic running,                 // registered, so it can be synchronized elsewhere
  output logic flushing,
  output logic clear_n                  // one-cycle clear of this side's crossing ends
);

  localparam int LIMIT = (MIN_HOLD > SETTLE) ? MIN_HOLD : SETTLE;
  localparam int TIMER_W = $clog2(LIMIT);
  localparam logic [TIMER_W-1:0] HOLD_LAST = TIMER_W'(MIN_HOLD - 1);
  localparam logic [TIMER_W-1:0] SETTLE_LAST = TIMER_W'(SETTLE - 1);
  localparam logic [TIMER_W-1:0] TIMER_LAST = TIMER_W'(LIMIT - 1);

  typedef enum logic [1:0] {
    RUN,
    FLUSH,
    HOLD,
    RELEASE
  } state_t;

  state_t             state;
  state_t             state_next;
  logic               hold_next;
  logic               seen_next;
  logic               cleared_next;
  logic               other_hold_sync;
  logic               other_reset_sync;
  logic               other_stop;       // other hold seen high or other side seen in reset
  logic               seen;
  logic               cleared;
  logic [TIMER_W-1:0] timer;
  logic               held;             // the present hold level has lasted MIN_HOLD cycles
  logic               settled;          // the other hold has been seen low for SETTLE cycles
  logic               restart;          // timer waits for the other hold to be seen low
  logic               clear_start;

  atu_sync #(.WIDTH(1)) u_other_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_hold),
    .q     (other_hold_sync)
  );

  // The other side's reset state is sent as a level of its own, because its
  // hold stays low in reset and cannot tell this side to stop.
  atu_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_reset),
    .q     (other_reset_sync)
  );

  assign other_stop = other_hold_sync | other_reset_sync;
  assign held = timer >= HOLD_LAST;
  assign settled = ~other_hold_sync & (timer >= SETTLE_LAST);
  assign clear_start = (state == HOLD) & hold & seen & ~cleared & clear_n;

  if (LEADER) begin : g_leader
    assign restart = (state == RELEASE) & other_hold_sync;
  end else begin : g_follower
    assign restart = (state == HOLD) & hold & (other_hold_sync | ~cleared);
  end

  // HANDSHAKE
  // A domain reset leaves the crossing ends alone, because the other side may
  // still be reading them. They are cleared only once both holds are high.
  always_comb begin
    state_next = state;
    hold_next = hold;
    seen_next = seen;
    cleared_next = cleared;
    case (state)
      RUN: begin
        if (other_stop) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = HOLD;
          seen_next = 1'b0;
          cleared_next = 1'b0;
        end
      end
      HOLD: begin
        if (!hold) begin
          hold_next = held;
        end else begin
          seen_next = seen | other_hold_sync;
          cleared_next = cleared | ~clear_n;
          if (LEADER && cleared && held) begin
            state_next = RELEASE;
            hold_next = 1'b0;
          end else if (!LEADER && seen && cleared && settled) begin
            if (ends_empty && !other_reset_sync) begin
              state_next = RUN;
              hold_next = 1'b0;
            end else begin
              seen_next = 1'b0;
            end
          end
        end
      end
      default: begin
        if (other_reset_sync) begin
          state_next = HOLD;
          seen_next = 1'b0;
          cleared_next = 1'b0;
        end else if (settled) begin
          if (ends_empty) begin
            state_next = RUN;
          end else begin
            state_next = HOLD;
            seen_next = 1'b0;
            cleared_next = 1'b0;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HOLD;
      running <= 1'b0;
      hold <= 1'b0;
      seen <= 1'b0;
      cleared <= 1'b0;
      clear_n <= 1'b1;
    end else begin
      state <= state_next;
      running <= state_next == RUN;
      hold <= hold_next;
      seen <= seen_next;
      cleared <= cleared_next;
      clear_n <= ~clear_start;
    end
  end

  // LEVEL AND SETTLING TIMER
  // Counts own cycles since the hold last changed, and in the waiting states
  // since the other hold was last seen high.
  always_ff @(posedge clk) begin
    if (!rst_n || (hold_next != hold) || restart) begin
      timer <= '0;
    end else if (timer != TIMER_LAST) begin
      timer <= timer + 1'b1;
    end
  end

  // OWN RESET STATE
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n;
  end

  assign flushing = state == FLUSH;

endmodule
