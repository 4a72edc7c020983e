// Crossing reset controller for one side of the link-to-fabric boundary.
module atu_xreset #(
  parameter int MIN_HOLD = 4            // own cycles that hold stays high at least
) (
  input  logic clk,
  input  logic rst_n,                   // own domain reset, synchronized
  input  logic other_hold,              // hold of the other side, asynchronous
  input  logic flush_done,
  output logic hold,
  output logic running,
  output logic clear_n                  // synchronous clear of this side's crossing logic
);

  localparam int COUNT_W = $clog2(MIN_HOLD + 1);
  localparam logic [COUNT_W-1:0] HOLD_LAST = COUNT_W'(MIN_HOLD);

  typedef enum logic [1:0] {
    RUN,
    FLUSH,
    HOLD,
    RELEASE
  } state_t;

  state_t             state;
  logic               active;
  logic               other_hold_sync;
  logic               seen;
  logic [COUNT_W-1:0] hold_count;

  // The synchronizer keeps running through the own reset, so that a hold
  // seen during a long reset of this side is not lost.
  atu_sync #(.WIDTH(1)) u_other_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_hold),
    .q     (other_hold_sync)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HOLD;
      hold <= 1'b1;
      active <= 1'b0;
      hold_count <= '0;
    end else begin
      case (state)
        RUN: begin
          if (other_hold_sync) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            state <= HOLD;
            hold <= 1'b1;
            active <= 1'b0;
            hold_count <= '0;
          end
        end
        HOLD: begin
          if (hold_count != HOLD_LAST) begin
            hold_count <= hold_count + 1'b1;
          end else if (seen) begin
            state <= RELEASE;
            hold <= 1'b0;
          end
        end
        default: begin
          if (!other_hold_sync) begin
            state <= RUN;
            active <= 1'b1;
          end
        end
      endcase
    end
  end

  // A hold of the other side counts from any time outside RUN, own reset
  // included, because that side may already have moved on by the time this
  // side leaves its reset.
  always_ff @(posedge clk) begin
    if (rst_n && state == RUN) begin
      seen <= 1'b0;
    end else begin
      seen <= seen | other_hold_sync;
    end
  end

  assign running = (state == RUN) & ~other_hold_sync;
  assign clear_n = rst_n & active;

endmodule
