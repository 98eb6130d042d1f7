// Bank head watchdogs

module amo_bank_watchdog
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   tick,

  // Oldest head of each domain
  input  logic [NUM_DOMAINS-1:0] blocked,
  input  logic [NUM_DOMAINS-1:0] dequeue,
  input  logic [NUM_DOMAINS-1:0][WATCHDOG_W-1:0] watchdog_time,

  // Expired heads
  output logic [NUM_DOMAINS-1:0] timeout_pending
);

  logic [NUM_DOMAINS-1:0][WATCHDOG_W-1:0] ticks;

  // Count ticks while blocked, restart on any other cycle
  // An expired head stays expired until it leaves, so it never takes a grant too.
  always_ff @(posedge clk) begin
    if (reset) begin
      ticks <= '0;
      timeout_pending <= '0;
    end else begin
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        if (dequeue[d] || !blocked[d])
          ticks[d] <= '0;
        else if (tick)
          ticks[d] <= ticks[d] + 1'b1;

        if (dequeue[d])
          timeout_pending[d] <= 1'b0;
        else if (blocked[d] && tick && ((ticks[d] + 1'b1) >= watchdog_time[d]))
          timeout_pending[d] <= 1'b1;
      end
    end
  end

endmodule
