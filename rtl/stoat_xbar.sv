// Forward and return crossbars

module stoat_xbar
  import stoat_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Bank dispatch
  input  logic [NUM_BANKS-1:0]  bout_valid,
  input  logic [NUM_BANKS-1:0]  bout_lane,
  input  logic [DISPATCH_W-1:0] bout_flit [NUM_BANKS],
  output logic [NUM_LANES-1:0]  bcr_credit [NUM_BANKS],

  // Releases toward the banks, slot k from lane k
  output logic [NUM_LANES-1:0]  brel_valid [NUM_BANKS],
  output logic [NUM_LANES*DOMAIN_W-1:0] brel_domain [NUM_BANKS],
  output logic [NUM_LANES*SET_W-1:0]    brel_set [NUM_BANKS],
  output logic [NUM_LANES*WAY_W-1:0]    brel_way [NUM_BANKS],

  // Lane inputs of the fetch-op partition
  output logic [NUM_LANES-1:0]  lin_valid,
  output logic [LANE_IN_W-1:0]  lin_flit [NUM_LANES],
  input  logic [NUM_LANES-1:0]  lin_credit,

  // Releases from the lanes
  input  logic [NUM_LANES-1:0]  lrel_valid,
  input  logic [BANK_W-1:0]     lrel_bank [NUM_LANES],
  input  logic [DOMAIN_W-1:0]   lrel_domain [NUM_LANES],
  input  logic [SET_W-1:0]      lrel_set [NUM_LANES],
  input  logic [WAY_W-1:0]      lrel_way [NUM_LANES]
);

  localparam int CREDIT_W = $clog2(FOP_IN_DEPTH + 1);

  logic reset;

  // Register the reset locally
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Dispatch FIFOs per bank and lane
  logic [NUM_BANKS-1:0]  head_valid [NUM_LANES];
  logic [NUM_BANKS-1:0]  head_cas [NUM_LANES];
  logic [DISPATCH_W-1:0] head_flit [NUM_LANES][NUM_BANKS];
  logic [NUM_BANKS-1:0]  head_pop [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_fifo_lane
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo_bank
      stoat_xbar_fifo u_fifo (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (bout_valid[b] & (bout_lane[b] == 1'(l))),
        .push_flit  (bout_flit[b]),
        .head_valid (head_valid[l][b]),
        .head_cas   (head_cas[l][b]),
        .head_flit  (head_flit[l][b]),
        .head_pop   (head_pop[l][b])
      );
    end
  end

  // Lane arbiters: round-robin over banks, held for a CAS128's beats
  // Every input of the arbiter and the select is a register of the crossbar, so
  // the bank's output delay and the FIFO state are off the path to the lanes.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [CREDIT_W-1:0]   credit;
    logic                  credit_one;
    logic                  credit_three;
    logic [1:0]            beats_left;
    logic [BANK_W-1:0]     held_bank;
    logic [BANK_W-1:0]     pointer;
    logic [BANK_W-1:0]     winner;
    logic                  grant;
    logic [BANK_W-1:0]     granted_bank;
    logic [LANE_IN_W-1:0]  selected;

    // Pick the first requesting bank from the pointer, one-hot and flat
    logic [NUM_BANKS-1:0] pick;
    logic [NUM_BANKS-1:0] enough;

    always_comb begin
      pick = '0;
      for (int p = 0; p < NUM_BANKS; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          logic passed;
          passed = 1'b0;
          for (int k = 0; k < NUM_BANKS; k++) begin
            if (k < ((b - p + NUM_BANKS) % NUM_BANKS))
              passed |= head_valid[l][(p + k) % NUM_BANKS];
          end
          if ((pointer == BANK_W'(p)) & head_valid[l][b] & ~passed)
            pick[b] = 1'b1;
        end
      end
    end

    always_comb begin
      winner = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (pick[b])
          winner = BANK_W'(b);
      end
    end

    // Count returned credits before the grant is known
    logic [CREDIT_W-1:0] credit_kept;
    logic [CREDIT_W-1:0] credit_after_grant;

    assign credit_kept = credit + CREDIT_W'(lin_credit[l]);
    assign credit_after_grant = credit_kept - CREDIT_W'(1);

    // Grant against the lane's input credits; a CAS128 head needs three
    assign credit_one = credit != '0;
    assign credit_three = credit >= CREDIT_W'(3);

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_enough
      assign enough[b] = head_cas[l][b] ? credit_three : credit_one;
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pop
      assign head_pop[l][b] = (beats_left != 2'd0)
                            ? ((held_bank == BANK_W'(b)) & head_valid[l][b] & credit_one)
                            : (pick[b] & enough[b]);
    end

    assign grant = head_pop[l] != '0;
    assign granted_bank = (beats_left != 2'd0) ? held_bank : winner;

    // Select the granted head
    always_comb begin
      selected = {granted_bank, {DISPATCH_W{1'b0}}};
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (head_pop[l][b])
          selected[DISPATCH_W-1:0] = selected[DISPATCH_W-1:0] | head_flit[l][b];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit <= CREDIT_W'(FOP_IN_DEPTH);
        beats_left <= 2'd0;
        held_bank <= '0;
        pointer <= '0;
      end else begin
        credit <= grant ? credit_after_grant : credit_kept;
        if (beats_left != 2'd0) begin
          if (grant)
            beats_left <= beats_left - 2'd1;
        end else if (grant) begin
          pointer <= winner + 1'b1;
          if (head_cas[l][winner]) begin
            beats_left <= 2'd2;
            held_bank <= winner;
          end
        end
      end
    end

    // Drive the lane register, cycle 8 of the request plan
    assign lin_valid[l] = grant;
    assign lin_flit[l] = selected;
  end

  // Return a dispatch credit as an entry leaves toward its lane
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    always_ff @(posedge clk) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (reset)
          bcr_credit[b][l] <= 1'b0;
        else
          bcr_credit[b][l] <= head_pop[l][b];
      end
    end
  end

  // Register the releases once, fields shared by the four banks
  logic [DOMAIN_W-1:0] release_domain [NUM_LANES];
  logic [SET_W-1:0]    release_set [NUM_LANES];
  logic [WAY_W-1:0]    release_way [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_release
    always_ff @(posedge clk) begin
      if (reset) begin
        release_domain[l] <= '0;
        release_set[l] <= '0;
        release_way[l] <= '0;
      end else if (lrel_valid[l]) begin
        release_domain[l] <= lrel_domain[l];
        release_set[l] <= lrel_set[l];
        release_way[l] <= lrel_way[l];
      end
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (reset)
          brel_valid[b][l] <= 1'b0;
        else
          brel_valid[b][l] <= lrel_valid[l] & (lrel_bank[l] == BANK_W'(b));
      end

      assign brel_domain[b][l*DOMAIN_W +: DOMAIN_W] = release_domain[l];
      assign brel_set[b][l*SET_W +: SET_W] = release_set[l];
      assign brel_way[b][l*WAY_W +: WAY_W] = release_way[l];
    end
  end

endmodule
