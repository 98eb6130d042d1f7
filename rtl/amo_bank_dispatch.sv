// Bank dispatch register and dequeue notices

module amo_bank_dispatch
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Dispatch credits (east edge)
  input  logic [NUM_LANES-1:0]   bcr_credit,

  // Oldest head of each domain, and this cycle's grant
  input  logic [NUM_DOMAINS-1:0]                 grant,
  input  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  allocate_way,
  input  logic [NUM_DOMAINS-1:0]                 oldest_valid,
  input  logic [NUM_DOMAINS-1:0][ENTRY_W-1:0]    oldest_entry,
  input  logic [NUM_DOMAINS-1:0][SET_W-1:0]      oldest_set,
  input  logic [NUM_DOMAINS-1:0]                 oldest_lane,
  input  logic [NUM_DOMAINS-1:0]                 oldest_acquire,
  input  logic [NUM_DOMAINS-1:0]                 oldest_cas,
  input  logic [NUM_DOMAINS-1:0]                 oldest_barrier,
  input  logic [NUM_DOMAINS-1:0]                 timeout_pending,

  // Oldest REL answer
  input  logic                   answer_valid,
  input  logic                   answer_hit,
  input  logic [WAY_W-1:0]       answer_way,
  input  logic [SET_W-1:0]       answer_set,
  input  logic                   answer_lane,
  input  logic [DOMAIN_W-1:0]    answer_domain,
  input  logic [EN_OPERAND_LO-1:0] answer_payload,

  // CAS128 data beats
  input  logic [ENTRY_W-1:0]     staged_beat,
  input  logic [ENTRY_W-1:0]     read_beat,

  // To the scheduler
  output logic                   dispatch_open,
  output logic [NUM_LANES-1:0]   credit_one,
  output logic [NUM_LANES-1:0]   credit_three,

  // Departures
  output logic [NUM_DOMAINS-1:0] timeout_take,
  output logic                   answer_take,
  output logic                   allocate_valid,
  output logic [DOMAIN_W-1:0]    allocate_domain,
  output logic [SET_W-1:0]       allocate_set,
  output logic [WAY_W-1:0]       allocate_index,
  output logic [LOCK_TAG_W-1:0]  allocate_tag,
  output logic                   cas_grant,
  output logic                   cas_timeout,
  output logic [DOMAIN_W-1:0]    cas_domain,

  // Dispatch (east edge)
  output logic                   bout_valid,
  output logic                   bout_lane,
  output logic [DISPATCH_W-1:0]  bout_flit,

  // Dequeue notice (west edge)
  output logic                   bdq_valid,
  output logic                   bdq_release,
  output logic [DOMAIN_W-1:0]    bdq_domain,
  output logic                   bdq_triple
);

  localparam int CREDIT_W = $clog2(LANE_CREDITS + 1);

  logic [NUM_LANES-1:0]                credit_return;
  logic [NUM_LANES-1:0][CREDIT_W-1:0]  credit_count;

  logic [1:0]             beats_due;
  logic                   beat_busy;
  logic [DOMAIN_W-1:0]    cas_held_domain;
  logic [SET_W-1:0]       cas_held_set;
  logic [WAY_W-1:0]       cas_held_way;
  logic                   cas_held_lane;

  logic                   answer_candidate;
  logic [NUM_DOMAINS-1:0] timeout_candidate;
  logic [NUM_DOMAINS-1:0] timeout_grant;
  logic                   answer_any;
  logic                   timeout_any;
  logic                   timeout_turn;
  logic                   choose_timeout;
  logic                   side_take;
  logic                   side_answer;
  logic                   side_timeout;
  logic                   grant_valid;

  logic [NUM_DOMAINS-1:0] select;
  logic [ENTRY_W-1:0]     select_entry;
  logic [SET_W-1:0]       select_set;
  logic                   select_lane;
  logic                   select_acquire;
  logic                   select_cas;
  logic                   select_barrier;
  logic [WAY_W-1:0]       select_way;
  logic [DOMAIN_W-1:0]    select_domain;


  logic                   side_lane;
  logic [NUM_LANES-1:0]   grant_on_lane;
  logic [NUM_LANES-1:0]   cas_on_lane;
  logic [NUM_LANES-1:0][CREDIT_W-1:0] credit_kept;
  logic [NUM_LANES-1:0][CREDIT_W-1:0] credit_less_one;
  logic [NUM_LANES-1:0][CREDIT_W-1:0] credit_less_three;
  logic [2:0]             grant_kind;

  // Sample the returned credits
  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= '0;
    else
      credit_return <= bcr_credit;
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      credit_one[l] = (credit_count[l] != '0);
      credit_three[l] = (credit_count[l] >= CREDIT_W'(3));
    end
  end

  // Offer the oldest REL answer and timeouts on lanes with a credit
  assign answer_candidate = answer_valid && credit_one[answer_lane];

  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++)
      timeout_candidate[d] = timeout_pending[d] && oldest_valid[d] && credit_one[oldest_lane[d]];
  end

  assign answer_any = answer_candidate;
  assign timeout_any = (timeout_candidate != '0);
  assign choose_timeout = timeout_any && (!answer_any || timeout_turn);

  amo_bank_arbiter u_timeout_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (timeout_candidate),
    .advance (side_timeout),
    .grant   (timeout_grant)
  );

  // Give the slot to beats, then answers and timeouts, then the grant
  // These choices come from registers, so the grant loop only sees dispatch_open.
  // A REL answer waiting for its lane's credit still holds every grant back:
  // its lock is already free, and an ACQ of its line, or of a line of a REL
  // behind it, must not be answered before it.
  assign beat_busy = (beats_due != 2'd0);
  assign side_take = !beat_busy && (answer_any || timeout_any);
  assign side_answer = side_take && !choose_timeout;
  assign side_timeout = side_take && choose_timeout;
  assign dispatch_open = !beat_busy && !answer_valid && !timeout_any;
  assign answer_take = side_answer;
  assign timeout_take = side_timeout ? timeout_grant : '0;
  assign grant_valid = (grant != '0);

  always_ff @(posedge clk) begin
    if (reset)
      timeout_turn <= 1'b0;
    else if (!beat_busy && answer_any && timeout_any)
      timeout_turn <= !choose_timeout;
  end

  // Select the granted or expired head
  assign select = grant | timeout_take;

  always_comb begin
    select_entry = '0;
    select_set = '0;
    select_lane = 1'b0;
    select_acquire = 1'b0;
    select_cas = 1'b0;
    select_barrier = 1'b0;
    select_way = '0;
    select_domain = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (select[d]) begin
        select_entry = select_entry | oldest_entry[d];
        select_set = select_set | oldest_set[d];
        select_lane = select_lane | oldest_lane[d];
        select_acquire = select_acquire | oldest_acquire[d];
        select_cas = select_cas | oldest_cas[d];
        select_barrier = select_barrier | oldest_barrier[d];
        select_domain = select_domain | DOMAIN_W'(d);
        for (int w = 0; w < LOCK_WAYS; w++) begin
          if (allocate_way[d][w])
            select_way = select_way | WAY_W'(w);
        end
      end
    end
  end

  // Allocate the tag of a granted lock
  assign allocate_valid = grant_valid && !select_barrier;
  assign allocate_domain = select_domain;
  assign allocate_set = select_set;
  assign allocate_index = select_way;
  assign allocate_tag = line_tag(select_entry[EN_LINE_LO +: LINE_W]);

  // Tell the queue about CAS128 heads leaving
  assign cas_grant = grant_valid && select_cas;
  assign cas_timeout = side_timeout && select_cas;
  assign cas_domain = select_domain;

  // Count dispatch credits per lane
  // A CAS128 grant takes three at once, for its head and both beats.
  assign side_lane = side_answer ? answer_lane : select_lane;

  // Work out each lane's next count before the grant is known
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [NUM_DOMAINS-1:0] on_lane;
      on_lane = (l == 0) ? ~oldest_lane : oldest_lane;
      grant_on_lane[l] = ((grant & on_lane) != '0);
      cas_on_lane[l] = ((grant & oldest_cas & on_lane) != '0);
      credit_kept[l] = credit_count[l] + CREDIT_W'(credit_return[l]);
      credit_less_one[l] = credit_kept[l] - CREDIT_W'(1);
      credit_less_three[l] = credit_kept[l] - CREDIT_W'(3);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < NUM_LANES; l++)
        credit_count[l] <= CREDIT_W'(LANE_CREDITS);
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (cas_on_lane[l])
          credit_count[l] <= credit_less_three[l];
        else if (grant_on_lane[l] || (side_take && (side_lane == 1'(l))))
          credit_count[l] <= credit_less_one[l];
        else
          credit_count[l] <= credit_kept[l];
      end
    end
  end

  // Follow a CAS128 grant with its two beats
  always_ff @(posedge clk) begin
    if (reset)
      beats_due <= 2'd0;
    else if (cas_grant)
      beats_due <= 2'd2;
    else if (beat_busy)
      beats_due <= beats_due - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (cas_grant) begin
      cas_held_domain <= select_domain;
      cas_held_set <= select_set;
      cas_held_way <= select_way;
      cas_held_lane <= select_lane;
    end
  end

  // Name the grant's kind
  always_comb begin
    if (select_acquire)
      grant_kind = DK_LOCK_OK;
    else if (select_barrier)
      grant_kind = DK_BARRIER;
    else
      grant_kind = DK_OP;
  end

  // Load the dispatch register
  always_ff @(posedge clk) begin
    if (reset)
      bout_valid <= 1'b0;
    else
      bout_valid <= beat_busy || side_take || grant_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_busy) begin
      bout_lane <= cas_held_lane;
      bout_flit[DS_KIND_LO +: 3] <= DK_DATA;
      bout_flit[DS_DOMAIN_LO +: DOMAIN_W] <= cas_held_domain;
      bout_flit[DS_SET_LO +: SET_W] <= cas_held_set;
      bout_flit[DS_WAY_LO +: WAY_W] <= cas_held_way;
      bout_flit[ENTRY_W-1:0] <= (beats_due == 2'd2) ? staged_beat : read_beat;
    end else if (side_answer) begin
      bout_lane <= answer_lane;
      bout_flit[DS_KIND_LO +: 3] <= answer_hit ? DK_REL_OK : DK_REL_ERR;
      bout_flit[DS_DOMAIN_LO +: DOMAIN_W] <= answer_domain;
      bout_flit[DS_SET_LO +: SET_W] <= answer_set;
      bout_flit[DS_WAY_LO +: WAY_W] <= answer_way;
      bout_flit[ENTRY_W-1:0] <= ENTRY_W'(answer_payload);
    end else begin
      bout_lane <= select_lane;
      bout_flit[DS_KIND_LO +: 3] <= side_timeout ? DK_TIMEOUT : grant_kind;
      bout_flit[DS_DOMAIN_LO +: DOMAIN_W] <= select_domain;
      bout_flit[DS_SET_LO +: SET_W] <= select_set;
      bout_flit[DS_WAY_LO +: WAY_W] <= side_timeout ? WAY_W'(0) : select_way;
      bout_flit[ENTRY_W-1:0] <= select_entry;
    end
  end

  // Notify the ingress of entries leaving and buffers freed
  always_ff @(posedge clk) begin
    if (reset)
      bdq_valid <= 1'b0;
    else
      bdq_valid <= !beat_busy && (side_take || grant_valid);
  end

  always_ff @(posedge clk) begin
    bdq_release <= side_answer;
    bdq_domain <= side_answer ? answer_domain : select_domain;
    bdq_triple <= !side_answer && select_cas;
  end

endmodule
