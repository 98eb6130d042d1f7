// Bank lock table state

module amo_bank_lock
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Releases from the lanes (east edge)
  input  logic [NUM_LANES-1:0]            brel_valid,
  input  logic [NUM_LANES*DOMAIN_W-1:0]   brel_domain,
  input  logic [NUM_LANES*SET_W-1:0]      brel_set,
  input  logic [NUM_LANES*WAY_W-1:0]      brel_way,

  // Release of an explicit lock by a REL
  input  logic                   clear_valid,
  input  logic [DOMAIN_W-1:0]    clear_domain,
  input  logic [SET_W-1:0]       clear_set,
  input  logic [WAY_W-1:0]       clear_way,

  // Allocation by a grant, and the row of each oldest head
  input  logic [NUM_DOMAINS-1:0]                 allocate,
  input  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  allocate_way,
  input  logic [NUM_DOMAINS-1:0]                 allocate_explicit,
  input  logic [NUM_DOMAINS-1:0][LOCK_SETS-1:0]  head_set_select,
  output logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  row_valid,
  output logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  row_explicit,

  // Row under REL lookup
  input  logic [DOMAIN_W-1:0]    lookup_domain,
  input  logic [SET_W-1:0]       lookup_set,
  output logic [LOCK_WAYS-1:0]   lookup_explicit
);

  // Valid and kind of every way; kind 1 is an explicit lock
  logic [NUM_DOMAINS-1:0][LOCK_SETS-1:0][LOCK_WAYS-1:0] valid;
  logic [NUM_DOMAINS-1:0][LOCK_SETS-1:0][LOCK_WAYS-1:0] explicit;

  logic [NUM_LANES-1:0]                release_valid;
  logic [NUM_LANES-1:0][DOMAIN_W-1:0]  release_domain;
  logic [NUM_LANES-1:0][SET_W-1:0]     release_set;
  logic [NUM_LANES-1:0][WAY_W-1:0]     release_way;

  // Sample the lane releases
  always_ff @(posedge clk) begin
    if (reset)
      release_valid <= '0;
    else
      release_valid <= brel_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      release_domain[k] <= brel_domain[k*DOMAIN_W +: DOMAIN_W];
      release_set[k] <= brel_set[k*SET_W +: SET_W];
      release_way[k] <= brel_way[k*WAY_W +: WAY_W];
    end
  end

  // Clear released ways, set allocated ones
  // A release in one cycle makes its way free for the grant in the next.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        for (int s = 0; s < LOCK_SETS; s++) begin
          for (int w = 0; w < LOCK_WAYS; w++) begin
            logic clear;
            logic take;
            clear = clear_valid
                 && (clear_domain == DOMAIN_W'(d))
                 && (clear_set == SET_W'(s))
                 && (clear_way == WAY_W'(w));
            for (int k = 0; k < NUM_LANES; k++) begin
              if (release_valid[k]
                  && (release_domain[k] == DOMAIN_W'(d))
                  && (release_set[k] == SET_W'(s))
                  && (release_way[k] == WAY_W'(w)))
                clear = 1'b1;
            end
            take = allocate[d] && head_set_select[d][s] && allocate_way[d][w];
            valid[d][s][w] <= (valid[d][s][w] && !clear) || take;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      for (int s = 0; s < LOCK_SETS; s++) begin
        if (allocate[d] && head_set_select[d][s])
          explicit[d][s] <= (explicit[d][s] & ~allocate_way[d])
                          | (allocate_way[d] & {LOCK_WAYS{allocate_explicit[d]}});
      end
    end
  end

  // Read the row of each oldest head with its one-hot set
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      row_valid[d] = '0;
      row_explicit[d] = '0;
      for (int s = 0; s < LOCK_SETS; s++) begin
        row_valid[d] = row_valid[d] | (valid[d][s] & {LOCK_WAYS{head_set_select[d][s]}});
        row_explicit[d] = row_explicit[d] | (explicit[d][s] & {LOCK_WAYS{head_set_select[d][s]}});
      end
    end
  end

  // Read the row under REL lookup
  assign lookup_explicit = valid[lookup_domain][lookup_set] & explicit[lookup_domain][lookup_set];

endmodule
