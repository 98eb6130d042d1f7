// Bank lock-row lookup and tag store

module amo_bank_lookup
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Head entries waiting for a lookup
  input  logic [NUM_DOMAINS-1:0]                 head_request,
  input  logic [NUM_DOMAINS-1:0][SET_W-1:0]      head_set,
  input  logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] head_tag,
  output logic [NUM_DOMAINS-1:0]                 head_issue,

  // RELs waiting for a lookup
  input  logic [NUM_DOMAINS-1:0]                 release_request,
  input  logic [NUM_DOMAINS-1:0][SET_W-1:0]      release_set,
  input  logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] release_tag,
  output logic [NUM_DOMAINS-1:0]                 release_issue,

  // Allocation by this cycle's grant
  input  logic                   allocate_valid,
  input  logic [DOMAIN_W-1:0]    allocate_domain,
  input  logic [SET_W-1:0]       allocate_set,
  input  logic [WAY_W-1:0]       allocate_way,
  input  logic [LOCK_TAG_W-1:0]  allocate_tag,

  // Same allocation per domain, for a REL in its compare cycle
  input  logic [NUM_DOMAINS-1:0]                 allocate,
  input  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  allocate_select,
  input  logic [NUM_DOMAINS-1:0]                 oldest_acquire,
  input  logic [NUM_DOMAINS-1:0][SET_W-1:0]      oldest_set,
  input  logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] oldest_tag,

  // Head lookup result
  output logic [NUM_DOMAINS-1:0] head_result,
  output logic [LOCK_WAYS-1:0]   result_match,

  // REL lookup result, against the live explicit locks of the row
  output logic [DOMAIN_W-1:0]    compare_domain,
  output logic [SET_W-1:0]       compare_set,
  input  logic [LOCK_WAYS-1:0]   compare_explicit,
  output logic                   release_result,
  output logic                   release_hit,
  output logic [WAY_W-1:0]       release_way,

  // Explicit lock to clear in the next cycle
  output logic                   clear_valid,
  output logic [DOMAIN_W-1:0]    clear_domain,
  output logic [SET_W-1:0]       clear_set,
  output logic [WAY_W-1:0]       clear_way
);

  localparam int ROW_W = DOMAIN_W + SET_W;
  localparam int PAIR_W = 2 * LOCK_TAG_W;

  logic                   head_any;
  logic                   release_any;
  logic                   release_turn;
  logic                   choose_release;
  logic [NUM_DOMAINS-1:0] head_grant;
  logic [NUM_DOMAINS-1:0] release_grant;
  logic [NUM_DOMAINS-1:0] issue_select;
  logic [DOMAIN_W-1:0]    issue_domain;
  logic [SET_W-1:0]       issue_set;
  logic [LOCK_TAG_W-1:0]  issue_tag;

  logic                   compare_valid;
  logic                   compare_release;
  logic [LOCK_TAG_W-1:0]  compare_tag;
  logic [2*PAIR_W-1:0]    row_tags;
  logic [LOCK_WAYS-1:0]   match;
  logic [LOCK_WAYS-1:0]   release_ways;
  logic                   live_candidate;
  logic                   live_hit;
  logic                   clear_pending;
  logic [LOCK_WAYS-1:0]   clear_ways;
  logic [LOCK_WAYS-1:0]   live_explicit;

  logic                   written_valid;
  logic [DOMAIN_W-1:0]    written_domain;
  logic [SET_W-1:0]       written_set;
  logic [WAY_W-1:0]       written_way;
  logic [LOCK_TAG_W-1:0]  written_tag;
  logic                   older_valid;
  logic [DOMAIN_W-1:0]    older_domain;
  logic [SET_W-1:0]       older_set;
  logic [WAY_W-1:0]       older_way;
  logic [LOCK_TAG_W-1:0]  older_tag;

  // Alternate head and REL lookups when both wait
  assign head_any = (head_request != '0);
  assign release_any = (release_request != '0);
  assign choose_release = release_any && (!head_any || release_turn);

  always_ff @(posedge clk) begin
    if (reset)
      release_turn <= 1'b0;
    else if (head_any && release_any)
      release_turn <= !choose_release;
  end

  amo_bank_arbiter u_head_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (head_request),
    .advance (head_any && !choose_release),
    .grant   (head_grant)
  );

  amo_bank_arbiter u_release_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (release_request),
    .advance (choose_release),
    .grant   (release_grant)
  );

  assign head_issue = choose_release ? '0 : head_grant;
  assign release_issue = choose_release ? release_grant : '0;
  assign issue_select = choose_release ? release_grant : head_grant;

  // Select the row to read
  always_comb begin
    issue_domain = '0;
    issue_set = '0;
    issue_tag = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (issue_select[d]) begin
        issue_domain = DOMAIN_W'(d);
        issue_set = choose_release ? release_set[d] : head_set[d];
        issue_tag = choose_release ? release_tag[d] : head_tag[d];
      end
    end
  end

  // Tag store: ways 0-1 in one macro, ways 2-3 in the other
  // A tag is written one edge after its grant, from a register, to keep the
  // macro pins off the grant loop. A read sees neither the allocation being
  // written at its edge nor the one granted at its edge; the compare repairs
  // both from the two allocation registers.
  stoat_rf128x64 u_tags_low (
    .clk     (clk),
    .rd_en   (head_any || release_any),
    .rd_addr (ROW_W'({issue_domain, issue_set})),
    .rd_data (row_tags[PAIR_W-1:0]),
    .wr_en   (written_valid && !written_way[1]),
    .wr_addr (ROW_W'({written_domain, written_set})),
    .wr_data ({written_tag, written_tag}),
    .wr_mask (written_way[0] ? {{LOCK_TAG_W{1'b1}}, {LOCK_TAG_W{1'b0}}}
                             : {{LOCK_TAG_W{1'b0}}, {LOCK_TAG_W{1'b1}}})
  );

  stoat_rf128x64 u_tags_high (
    .clk     (clk),
    .rd_en   (head_any || release_any),
    .rd_addr (ROW_W'({issue_domain, issue_set})),
    .rd_data (row_tags[2*PAIR_W-1:PAIR_W]),
    .wr_en   (written_valid && written_way[1]),
    .wr_addr (ROW_W'({written_domain, written_set})),
    .wr_data ({written_tag, written_tag}),
    .wr_mask (written_way[0] ? {{LOCK_TAG_W{1'b1}}, {LOCK_TAG_W{1'b0}}}
                             : {{LOCK_TAG_W{1'b0}}, {LOCK_TAG_W{1'b1}}})
  );

  // Register the lookup and the last two allocations beside it
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      written_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      compare_valid <= head_any || release_any;
      written_valid <= allocate_valid;
      older_valid <= written_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_release <= choose_release;
    compare_domain <= issue_domain;
    compare_set <= issue_set;
    compare_tag <= issue_tag;
    written_domain <= allocate_domain;
    written_set <= allocate_set;
    written_way <= allocate_way;
    written_tag <= allocate_tag;
    older_domain <= written_domain;
    older_set <= written_set;
    older_way <= written_way;
    older_tag <= written_tag;
  end

  // Compare the row, then the allocations it missed, older first
  always_comb begin
    for (int w = 0; w < LOCK_WAYS; w++)
      match[w] = (row_tags[w*LOCK_TAG_W +: LOCK_TAG_W] == compare_tag);
    if (older_valid && (older_domain == compare_domain) && (older_set == compare_set))
      match[older_way] = (older_tag == compare_tag);
    if (written_valid && (written_domain == compare_domain) && (written_set == compare_set))
      match[written_way] = (written_tag == compare_tag);
  end

  // Hand the result to its head entry
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++)
      head_result[d] = compare_valid && !compare_release && (compare_domain == DOMAIN_W'(d));
  end

  assign result_match = match;

  // Resolve a REL against the explicit locks of its row
  // An ACQ of the REL's line granted in the compare cycle counts as held. Only
  // the oldest head of the REL's domain can allocate, so its line is compared
  // from registers and the late grant only gates the result.
  assign live_candidate = oldest_acquire[compare_domain]
                       && (oldest_set[compare_domain] == compare_set)
                       && (oldest_tag[compare_domain] == compare_tag);
  assign live_hit = live_candidate && allocate[compare_domain];

  // A REL that hit in the last cycle clears its way's valid flop only at the
  // end of this one, so the row read here still shows that lock. The pending
  // clear is taken out of the compare, so a second REL of the line that
  // compares now finds the lock already freed. The term comes from registers
  // alone and meets the explicit flops' row select at one AND.
  assign clear_pending = clear_valid
                      && (clear_domain == compare_domain)
                      && (clear_set == compare_set);
  always_comb begin
    clear_ways = '0;
    clear_ways[clear_way] = clear_pending;
  end
  assign live_explicit = compare_explicit & ~clear_ways;

  assign release_ways = (match & live_explicit)
                      | (allocate_select[compare_domain] & {LOCK_WAYS{live_hit}});
  assign release_result = compare_valid && compare_release;
  assign release_hit = (release_ways != '0);

  always_comb begin
    release_way = '0;
    for (int w = LOCK_WAYS - 1; w >= 0; w--) begin
      if (release_ways[w])
        release_way = WAY_W'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      clear_valid <= 1'b0;
    else
      clear_valid <= release_result && release_hit;
  end

  always_ff @(posedge clk) begin
    clear_domain <= compare_domain;
    clear_set <= compare_set;
    clear_way <= release_way;
  end

endmodule
