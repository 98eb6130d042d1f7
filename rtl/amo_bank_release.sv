// Bank release buffers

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

  // Lock-row lookup
  output logic [NUM_DOMAINS-1:0]                 lookup_request,
  output logic [NUM_DOMAINS-1:0][SET_W-1:0]      lookup_set,
  output logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] lookup_tag,
  input  logic [NUM_DOMAINS-1:0]                 lookup_issue,
  input  logic                   result_valid,
  input  logic [DOMAIN_W-1:0]    result_domain,
  input  logic                   result_hit,
  input  logic [WAY_W-1:0]       result_way,

  // Answers
  output logic [NUM_DOMAINS-1:0]                 answer_ready,
  output logic [NUM_DOMAINS-1:0]                 answer_hit,
  output logic [NUM_DOMAINS-1:0][WAY_W-1:0]      answer_way,
  output logic [NUM_DOMAINS-1:0][SET_W-1:0]      answer_set,
  output logic [NUM_DOMAINS-1:0]                 answer_lane,
  output logic [NUM_DOMAINS-1:0][EN_OPERAND_LO-1:0] answer_payload,
  input  logic [NUM_DOMAINS-1:0]                 answer_take
);

  typedef enum logic [1:0] {
    RELEASE_FREE,
    RELEASE_WAIT,
    RELEASE_FLIGHT,
    RELEASE_READY
  } release_state_e;

  release_state_e [NUM_DOMAINS-1:0] state;
  logic [NUM_DOMAINS-1:0] arrive;
  logic [NUM_DOMAINS-1:0] payload_clock;
  logic [SET_W-1:0]       in_set;
  logic                   in_lane;
  logic [LOCK_TAG_W-1:0]  in_tag;

  // Hash the arriving line
  assign in_set = line_set(in_entry[EN_LINE_LO +: LINE_W]);
  assign in_lane = line_lane(in_entry[EN_LINE_LO +: LINE_W]);
  assign in_tag = line_tag(in_entry[EN_LINE_LO +: LINE_W]);

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_domain

    logic [EN_OPERAND_LO-1:0] payload;
    logic [SET_W-1:0]         payload_set;
    logic                     payload_lane;

    assign arrive[d] = in_release && (in_domain == DOMAIN_W'(d));

    // Ask for a lookup, the arriving REL going straight to the port
    assign lookup_request[d] = (state[d] == RELEASE_WAIT) || arrive[d];
    assign lookup_set[d] = (state[d] == RELEASE_WAIT) ? answer_set[d] : in_set;
    assign lookup_tag[d] = (state[d] == RELEASE_WAIT)
                         ? line_tag(answer_payload[d][EN_LINE_LO +: LINE_W])
                         : in_tag;

    // Step the buffer
    always_ff @(posedge clk) begin
      if (reset) begin
        state[d] <= RELEASE_FREE;
      end else begin
        case (state[d])
          RELEASE_FREE: begin
            if (arrive[d])
              state[d] <= lookup_issue[d] ? RELEASE_FLIGHT : RELEASE_WAIT;
          end
          RELEASE_WAIT: begin
            if (lookup_issue[d])
              state[d] <= RELEASE_FLIGHT;
          end
          RELEASE_FLIGHT: begin
            if (result_valid && (result_domain == DOMAIN_W'(d)))
              state[d] <= RELEASE_READY;
          end
          default: begin
            if (answer_take[d])
              state[d] <= RELEASE_FREE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid && (result_domain == DOMAIN_W'(d))) begin
        answer_hit[d] <= result_hit;
        answer_way[d] <= result_way;
      end
    end

    assign answer_ready[d] = (state[d] == RELEASE_READY);

    // Hold the REL itself behind a gate; its operand is not needed
    stoat_icg u_payload_gate (
      .clk         (clk),
      .enable      (arrive[d] || reset),
      .test_enable (test_enable),
      .gclk        (payload_clock[d])
    );

    always_ff @(posedge payload_clock[d]) begin
      payload <= in_entry[EN_OPERAND_LO-1:0];
      payload_set <= in_set;
      payload_lane <= in_lane;
    end

    assign answer_payload[d] = payload;
    assign answer_set[d] = payload_set;
    assign answer_lane[d] = payload_lane;

  end

endmodule
