// Bank domain scheduler

module amo_bank_sched
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Oldest head of each domain
  input  logic [NUM_DOMAINS-1:0]                 oldest_valid,
  input  logic [NUM_DOMAINS-1:0]                 oldest_ready,
  input  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  oldest_match,
  input  logic [NUM_DOMAINS-1:0]                 oldest_lane,
  input  logic [NUM_DOMAINS-1:0]                 oldest_acquire,
  input  logic [NUM_DOMAINS-1:0]                 oldest_cas,
  input  logic [NUM_DOMAINS-1:0]                 oldest_barrier,

  // Live lock row of each oldest head
  input  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  row_valid,
  input  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  row_explicit,

  // Other conditions
  input  logic [NUM_DOMAINS-1:0]                 timeout_pending,
  input  logic [NUM_DOMAINS-1:0]                 staged,
  input  logic [NUM_LANES-1:0]                   credit_one,
  input  logic [NUM_LANES-1:0]                   credit_three,
  input  logic                                   dispatch_open,
  input  logic [NUM_DOMAINS-1:0][WEIGHT_W-1:0]   weight,

  // Decisions
  output logic [NUM_DOMAINS-1:0]                 blocked,
  output logic [NUM_DOMAINS-1:0]                 grant,
  output logic [NUM_DOMAINS-1:0]                 allocate,
  output logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  allocate_way
);

  logic [NUM_DOMAINS-1:0] eligible;
  logic [NUM_DOMAINS-1:0] last_grant;
  logic [NUM_DOMAINS-1:0] above_last;
  logic [WEIGHT_W-1:0]    run_count;
  logic [NUM_DOMAINS-1:0] masked;
  logic [NUM_DOMAINS-1:0] rotate_pick;
  logic [NUM_DOMAINS-1:0] choice;
  logic                   stay;
  logic [WEIGHT_W-1:0]    current_weight;
  logic                   run_open;

  // Judge each oldest head against its row
  // An ACQ may not take the last way of a set that holds three explicit locks.
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      logic hit;
      logic full;
      logic [LOCK_WAYS-1:0] held;
      logic [WAY_W:0] held_count;
      logic three_explicit;
      logic lock_blocked;
      logic credit_ok;
      hit = ((oldest_match[d] & row_valid[d]) != '0);
      full = (row_valid[d] == '1);
      held = row_valid[d] & row_explicit[d];
      held_count = '0;
      for (int w = 0; w < LOCK_WAYS; w++)
        held_count = held_count + (WAY_W + 1)'(held[w]);
      three_explicit = (held_count >= (WAY_W + 1)'(LOCK_WAYS_EXPLICIT));
      lock_blocked = !oldest_barrier[d] && (hit || full || (oldest_acquire[d] && three_explicit));
      credit_ok = oldest_cas[d] ? credit_three[oldest_lane[d]] : credit_one[oldest_lane[d]];
      blocked[d] = oldest_valid[d] && oldest_ready[d] && lock_blocked;
      eligible[d] = oldest_valid[d]
                 && oldest_ready[d]
                 && !lock_blocked
                 && credit_ok
                 && !timeout_pending[d]
                 && (!oldest_cas[d] || staged[d]);
      allocate_way[d] = ~row_valid[d] & (row_valid[d] + 1'b1);
    end
  end

  // Keep the last domain while its run is shorter than its weight, else rotate
  // The weight is read in every cycle, so a new weight applies to the run in
  // progress. run_open comes from registers alone, so the grant loop sees it
  // only at its last gate.
  always_comb begin
    current_weight = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (last_grant[d])
        current_weight = current_weight | weight[d];
    end
  end

  assign run_open = (run_count < current_weight);
  assign stay = ((eligible & last_grant) != '0) && run_open;
  assign masked = eligible & above_last;
  assign rotate_pick = (masked != '0) ? (masked & (~masked + 1'b1)) : (eligible & (~eligible + 1'b1));
  assign choice = stay ? last_grant : rotate_pick;
  assign grant = dispatch_open ? choice : '0;
  assign allocate = grant & ~oldest_barrier;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
      above_last <= '0;
      run_count <= '0;
    end else if (grant != '0) begin
      last_grant <= grant;
      above_last <= ~(grant | (grant - 1'b1));
      // A run never passes the weight, at most 15, so the count cannot wrap
      run_count <= stay ? (run_count + 1'b1) : WEIGHT_W'(1);
    end
  end

endmodule
