// Barrier counters behind a per-domain cache

module amo_fop_barrier
  import stoat_pkg::*;
#(
  localparam int REPLY_W    = RS_OPCODE_LO + OPCODE_W + 64,
  localparam int HEADER_W   = RS_OPCODE_LO + OPCODE_W,
  localparam int COUNTER_W  = GEN_W + COUNT_W,
  localparam int ROW_W      = DOMAIN_W + BARRIER_W
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,

  // Requests from the lanes
  input  logic [NUM_LANES-1:0]             request,
  input  logic [NUM_LANES-1:0][DOMAIN_W-1:0]  request_domain,
  input  logic [NUM_LANES-1:0][BARRIER_W-1:0] request_id,
  input  logic [NUM_LANES-1:0][COUNT_W-1:0]   request_participants,
  input  logic [NUM_LANES-1:0]             request_arrive,
  input  logic [NUM_LANES-1:0][HEADER_W-1:0]  request_header,
  output logic [NUM_LANES-1:0]             grant,

  // Answers to the requesting lane
  output logic [NUM_LANES-1:0]             answer_valid,
  output logic [REPLY_W-1:0]               answer_reply
);

  // Sweep state
  logic                  sweeping;
  logic [ROW_W-1:0]      sweep_row;

  // Operation register
  logic                  op_valid;
  logic                  op_lane;
  logic [DOMAIN_W-1:0]   op_domain;
  logic [BARRIER_W-1:0]  op_id;
  logic [COUNT_W-1:0]    op_participants;
  logic                  op_arrive;
  logic [HEADER_W-1:0]   op_header;
  logic                  filling;

  // Cache, one counter per domain
  logic [NUM_DOMAINS-1:0] cache_valid;
  logic [BARRIER_W-1:0]   cache_id [NUM_DOMAINS];
  logic [COUNTER_W-1:0]   cache_counter [NUM_DOMAINS];

  logic                  hit;
  logic                  complete;
  logic                  miss;
  logic                  accept;
  logic                  last_lane_granted;
  logic [COUNTER_W-1:0]  current;
  logic [COUNTER_W-1:0]  updated;
  logic [COUNTER_W-1:0]  ram_read_data;
  logic [GEN_W-1:0]      generation;
  logic [COUNT_W:0]      count_next;
  logic                  last;
  logic                  victim_valid;
  logic                  ram_enable;
  logic                  ram_write;
  logic [ROW_W-1:0]      ram_address;
  logic [COUNTER_W-1:0]  ram_write_data;
  logic [63:0]           value;
  logic [REPLY_W-1:0]    reply_bus;
  logic                  chosen_lane;

  // Look up the domain's cached counter
  assign hit     = cache_valid[op_domain] && (cache_id[op_domain] == op_id);
  assign current = filling ? ram_read_data : cache_counter[op_domain];
  assign complete = op_valid && (filling || hit);
  assign miss    = op_valid && !filling && !hit;

  // Count the arrival; the one that reaches the participant count is last
  assign generation = current[COUNT_W +: GEN_W];
  assign count_next = {1'b0, current[COUNT_W-1:0]} + 1'b1;
  assign last       = op_arrive && (count_next >= {1'b0, op_participants});

  always_comb begin
    if (!op_arrive)
      updated = current;
    else if (last)
      updated = {generation + 1'b1, {COUNT_W{1'b0}}};
    else
      updated = {generation, count_next[COUNT_W-1:0]};
  end

  always_comb begin
    value = '0;
    value[GEN_W-1:0] = generation;
    value[BR_LAST] = last;
  end

  // Access the RAM: sweep, miss read, then victim write-back while filling
  assign victim_valid   = cache_valid[op_domain];
  assign ram_enable     = sweeping || miss || (filling && victim_valid);
  assign ram_write      = sweeping || filling;
  assign ram_address    = sweeping ? sweep_row :
                          filling  ? {op_domain, cache_id[op_domain]} :
                                     {op_domain, op_id};
  assign ram_write_data = sweeping ? '0 : cache_counter[op_domain];

  stoat_sp256x34 u_counters (
    .clk   (clk),
    .en    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data),
    .rdata (ram_read_data)
  );

  // Take a new request when the register empties, lanes in turn
  assign accept      = !sweeping && (!op_valid || complete);
  assign chosen_lane = (request[1] && (!request[0] || !last_lane_granted));
  assign grant[0]    = accept && request[0] && !chosen_lane;
  assign grant[1]    = accept && request[1] && chosen_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
      op_valid <= 1'b0;
      filling <= 1'b0;
      last_lane_granted <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == '1)
          sweeping <= 1'b0;
      end
      filling <= miss;
      if (accept)
        op_valid <= |grant;
      if (|grant)
        last_lane_granted <= chosen_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      op_lane <= chosen_lane;
      op_domain <= request_domain[chosen_lane];
      op_id <= request_id[chosen_lane];
      op_participants <= request_participants[chosen_lane];
      op_arrive <= request_arrive[chosen_lane];
      op_header <= request_header[chosen_lane];
    end
  end

  // Write the domain's counter behind its own gate
  for (genvar i = 0; i < NUM_DOMAINS; i++) begin : g_cache
    logic cache_clk;
    logic write_line;

    assign write_line = complete && (op_domain == DOMAIN_W'(i));

    stoat_icg u_icg (
      .clk         (clk),
      .enable      (write_line || reset),
      .test_enable (test_enable),
      .gclk        (cache_clk)
    );

    logic                 line_valid;
    logic [BARRIER_W-1:0] line_id;
    logic [COUNTER_W-1:0] line_counter;

    always_ff @(posedge cache_clk) begin
      if (reset) begin
        line_valid <= 1'b0;
        line_id <= '0;
        line_counter <= '0;
      end else begin
        line_valid <= 1'b1;
        line_id <= op_id;
        line_counter <= updated;
      end
    end

    assign cache_valid[i] = line_valid;
    assign cache_id[i] = line_id;
    assign cache_counter[i] = line_counter;
  end

  // Answer on the requesting lane
  logic answer_clk;

  assign reply_bus = reset ? '0 : {value, op_header};

  stoat_icg u_answer_icg (
    .clk         (clk),
    .enable      (complete || reset),
    .test_enable (test_enable),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_reply <= reply_bus;
  end

  always_ff @(posedge clk) begin
    if (reset)
      answer_valid <= '0;
    else begin
      answer_valid[0] <= complete && !op_lane;
      answer_valid[1] <= complete && op_lane;
    end
  end

endmodule
