// Bank release places
//
// The bank's RELs wait in one pool of RELEASE_PLACES places, in arrival
// order. The ingress admits a REL only to a free place: each domain has one
// place of its own and shares the rest (stoat_ing.sv), so the pool never
// overflows. Four indices walk the pool as a ring: the next arrival, the
// next REL to read its lock row, the next lookup result and the oldest
// answer, with a count of the RELs between each pair of them. A
// place is freed when its answer takes the dispatch register, which also
// sends the release notice to the ingress. A place keeps only what the
// lookup and the answer read: the line's tag and set, its lane, and the
// core and transaction tag that the lane puts in the response.

module amo_bank_release
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Registered REL from the bank bus
  input  logic                   in_release,
  input  logic [DOMAIN_W-1:0]    in_domain,
  input  logic [ENTRY_W-1:0]     in_entry,

  // Lock-row lookup, one REL at a time in arrival order
  output logic [NUM_DOMAINS-1:0]                 lookup_request,
  output logic [NUM_DOMAINS-1:0][SET_W-1:0]      lookup_set,
  output logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] lookup_tag,
  input  logic [NUM_DOMAINS-1:0]                 lookup_issue,
  input  logic                   result_valid,
  input  logic                   result_hit,
  input  logic [WAY_W-1:0]       result_way,

  // Oldest answer
  output logic                   answer_valid,
  output logic                   answer_hit,
  output logic [WAY_W-1:0]       answer_way,
  output logic [SET_W-1:0]       answer_set,
  output logic                   answer_lane,
  output logic [DOMAIN_W-1:0]    answer_domain,
  output logic [EN_OPERAND_LO-1:0] answer_payload,
  input  logic                   answer_take
);

  localparam int INDEX_W = $clog2(RELEASE_PLACES);
  localparam int COUNT_W = $clog2(RELEASE_PLACES + 1);

  logic [INDEX_W-1:0] arrive_index;
  logic [INDEX_W-1:0] lookup_index;
  logic [INDEX_W-1:0] result_index;
  logic [INDEX_W-1:0] answer_index;

  // RELs that wait for their lookup, and answers that wait for dispatch
  logic [COUNT_W-1:0] lookup_count;
  logic [COUNT_W-1:0] answer_count;
  logic               lookup_issued;

  // The lane is needed first by the answer, two cycles after arrival at the
  // soonest, so its 38-bit parity is written one cycle late
  logic               lane_write;
  logic [INDEX_W-1:0] lane_index;
  logic               lane_value;

  logic [SET_W-1:0]       in_set;
  logic                   in_lane;
  logic [LOCK_TAG_W-1:0]  in_tag;
  logic                   lookup_waiting;
  logic                   lookup_any;
  logic [DOMAIN_W-1:0]    lookup_domain;
  logic [SET_W-1:0]       lookup_row_set;
  logic [LOCK_TAG_W-1:0]  lookup_row_tag;

  // Packed, so that each place is plain flops behind its own clock gate
  // and no tool reads the ring as a memory
  logic [RELEASE_PLACES-1:0][LOCK_TAG_W-1:0] place_tag;
  logic [RELEASE_PLACES-1:0][CORE_W-1:0]     place_core;
  logic [RELEASE_PLACES-1:0][TAG_W-1:0]      place_txn;
  logic [RELEASE_PLACES-1:0][SET_W-1:0]      place_set;
  logic [RELEASE_PLACES-1:0]                 place_lane;
  logic [RELEASE_PLACES-1:0][DOMAIN_W-1:0]   place_domain;
  logic [RELEASE_PLACES-1:0]                 place_hit;
  logic [RELEASE_PLACES-1:0][WAY_W-1:0]      place_way;
  logic [RELEASE_PLACES-1:0]                 place_clock;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(RELEASE_PLACES - 1)) ? '0 : index + 1'b1;
  endfunction

  // Hash the arriving line
  assign in_set = line_set(in_entry[EN_LINE_LO +: LINE_W]);
  assign in_lane = line_lane(in_entry[EN_LINE_LO +: LINE_W]);
  assign in_tag = line_tag(in_entry[EN_LINE_LO +: LINE_W]);

  // Ask for a lookup for the oldest REL that has not read its row; an
  // arriving REL with none ahead of it goes straight to the read port.
  assign lookup_waiting = (lookup_count != '0);
  assign lookup_any = lookup_waiting || in_release;
  assign lookup_domain = lookup_waiting ? place_domain[lookup_index] : in_domain;
  assign lookup_row_set = lookup_waiting ? place_set[lookup_index] : in_set;
  assign lookup_row_tag = lookup_waiting ? place_tag[lookup_index] : in_tag;

  // The lookup's arbiter sees one domain's request, so it issues that one
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      lookup_request[d] = lookup_any && (lookup_domain == DOMAIN_W'(d));
      lookup_set[d] = lookup_row_set;
      lookup_tag[d] = lookup_row_tag;
    end
  end

  // Step the indices and counts
  assign lookup_issued = (lookup_issue != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_index <= '0;
      lookup_index <= '0;
      result_index <= '0;
      answer_index <= '0;
      lookup_count <= '0;
      answer_count <= '0;
    end else begin
      if (in_release)
        arrive_index <= next_index(arrive_index);
      if (lookup_issued)
        lookup_index <= next_index(lookup_index);
      if (result_valid)
        result_index <= next_index(result_index);
      if (answer_take)
        answer_index <= next_index(answer_index);
      lookup_count <= lookup_count + COUNT_W'(in_release) - COUNT_W'(lookup_issued);
      answer_count <= answer_count + COUNT_W'(result_valid) - COUNT_W'(answer_take);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_write <= 1'b0;
    else
      lane_write <= in_release;
    lane_index <= arrive_index;
    lane_value <= in_lane;
  end

  // Hold each REL behind a gate that opens only as it arrives
  for (genvar i = 0; i < RELEASE_PLACES; i++) begin : g_place
    stoat_icg u_place_gate (
      .clk         (clk),
      .enable      ((in_release && (arrive_index == INDEX_W'(i))) || reset),
      .test_enable (test_enable),
      .gclk        (place_clock[i])
    );

    always_ff @(posedge place_clock[i]) begin
      place_tag[i] <= in_tag;
      place_core[i] <= in_entry[EN_CORE_LO +: CORE_W];
      place_txn[i] <= in_entry[EN_TAG_LO +: TAG_W];
      place_set[i] <= in_set;
      place_domain[i] <= in_domain;
    end

    always_ff @(posedge clk) begin
      if (lane_write && (lane_index == INDEX_W'(i)))
        place_lane[i] <= lane_value;
    end

    // The lookup answers in issue order, so each result has its place
    always_ff @(posedge clk) begin
      if (result_valid && (result_index == INDEX_W'(i))) begin
        place_hit[i] <= result_hit;
        place_way[i] <= result_way;
      end
    end
  end

  // Offer the oldest REL once its row has been read
  assign answer_valid = (answer_count != '0);
  assign answer_hit = place_hit[answer_index];
  assign answer_way = place_way[answer_index];
  assign answer_set = place_set[answer_index];
  assign answer_lane = place_lane[answer_index];
  assign answer_domain = place_domain[answer_index];

  // The answer's entry: a REL's opcode, core and transaction tag; the lane
  // reads no line or word from a REL answer
  always_comb begin
    answer_payload = '0;
    answer_payload[EN_OPCODE_LO +: OPCODE_W] = OP_REL;
    answer_payload[EN_CORE_LO +: CORE_W] = place_core[answer_index];
    answer_payload[EN_TAG_LO +: TAG_W] = place_txn[answer_index];
  end

endmodule
