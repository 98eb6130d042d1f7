// Response buffers and port of one lane

module amo_fop_response
  import stoat_pkg::*;
#(
  localparam int REPLY_W    = RS_OPCODE_LO + OPCODE_W + 64,
  localparam int REPLY_DEPTH = REPLY_BUF_DEPTH,
  localparam int SIDE_DEPTH  = ANSWER_BUF_DEPTH
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  // Answers of LLC returns, two for a CAS128
  output logic               reply_space_single,
  output logic               reply_space_double,
  input  logic [1:0]         reply_reserve,
  input  logic               reply0_push,
  input  logic [REPLY_W-1:0] reply0,
  input  logic               reply1_push,
  input  logic [REPLY_W-1:0] reply1,

  // Lock answers and barrier answers, one buffer each
  output logic               pass_space,
  input  logic               pass_push,
  input  logic [REPLY_W-1:0] pass_reply,
  output logic               barrier_space,
  input  logic               barrier_reserve,
  input  logic               barrier_push,
  input  logic [REPLY_W-1:0] barrier_reply,

  // Response port
  output logic               rsp_valid,
  output logic [MRSP_W-1:0]  rsp_flit,
  input  logic               rsp_credit
);

  localparam int HEADER_W        = RS_OPCODE_LO + OPCODE_W;
  localparam int REPLY_POINTER_W = $clog2(REPLY_DEPTH);
  localparam int REPLY_COUNT_W   = REPLY_POINTER_W + 1;
  localparam int SIDE_COUNT_W    = $clog2(SIDE_DEPTH) + 1;
  localparam int CREDIT_W        = $clog2(RSP_BUF_DEPTH + 1);

  logic [REPLY_W-1:0]         reply_entries [REPLY_DEPTH];
  logic [REPLY_POINTER_W-1:0] reply_head;
  logic [REPLY_COUNT_W-1:0]   reply_count;
  logic [REPLY_COUNT_W-1:0]   reply_reserved;
  logic [REPLY_POINTER_W-1:0] reply_tail;
  logic [REPLY_POINTER_W-1:0] reply1_index;
  logic                       reply0_written;
  logic [REPLY_W-1:0]         reply0_bus;
  logic [REPLY_W-1:0]         reply1_bus;

  logic [REPLY_W-1:0]         pass_head;
  logic [SIDE_COUNT_W-1:0]    pass_count;
  logic [REPLY_W-1:0]         barrier_head;
  logic [SIDE_COUNT_W-1:0]    barrier_count;
  logic [SIDE_COUNT_W-1:0]    barrier_reserved;
  logic                       pass_ready;
  logic                       barrier_ready;
  logic                       prefer_barrier;
  logic                       send_pass;
  logic                       send_barrier;
  logic                       pass_bypass;
  logic                       barrier_bypass;

  logic                       reply_ready;
  logic                       reply_go;
  logic                       side_ready;
  logic [REPLY_W-1:0]         reply_first;
  logic [REPLY_W-1:0]         side_first;
  logic                       prefer_side;
  logic                       pair_open;
  logic                       pair_first;
  logic                       can_send;
  logic                       send_reply;
  logic                       send_side;
  logic                       reply_bypass;
  logic [REPLY_W-1:0]         chosen;
  logic [MRSP_W-1:0]          flit_bus;
  logic                       credit_sampled;
  logic [CREDIT_W-1:0]        credits;

  // Check places, answers of issued returns included
  assign reply_space_single = (reply_count + reply_reserved) <= REPLY_COUNT_W'(REPLY_DEPTH - 1);
  assign reply_space_double = (reply_count + reply_reserved) <= REPLY_COUNT_W'(REPLY_DEPTH - 2);
  assign pass_space         = pass_count <= SIDE_COUNT_W'(SIDE_DEPTH - 1);
  assign barrier_space      = (barrier_count + barrier_reserved) <= SIDE_COUNT_W'(SIDE_DEPTH - 1);

  // Look at the oldest answer of each kind, new ones passing empty buffers
  assign reply_ready   = (reply_count != '0) || reply0_push;
  assign reply_first   = (reply_count != '0) ? reply_entries[reply_head] : reply0;
  assign pass_ready    = (pass_count != '0) || pass_push;
  assign barrier_ready = (barrier_count != '0) || barrier_push;

  // Take turns between lock and barrier answers
  // A lock answer and a barrier answer may arrive in one cycle, so each
  // has its own buffer and the lane input never waits for the other.
  assign side_ready = pass_ready || barrier_ready;
  assign side_first = (barrier_ready && (!pass_ready || prefer_barrier)) ?
                      ((barrier_count != '0) ? barrier_head : barrier_reply) :
                      ((pass_count != '0) ? pass_head : pass_reply);

  // Alternate between the kinds when both wait
  // The merge takes the lane's next flit as a CAS128's second, so no side
  // answer may leave between the two flits of a pair. A pair starts only
  // with two credits, so its second flit always follows in the next cycle
  // and the merge needs no look at this lane's port in the same cycle.
  assign can_send   = (credits != '0);
  assign reply_go   = reply_ready && (!pair_first || (credits > CREDIT_W'(1)));
  assign send_reply = can_send && reply_go && (!side_ready || !prefer_side || pair_open);
  assign send_side  = can_send && side_ready && !pair_open && (!reply_go || prefer_side);
  assign chosen     = send_side ? side_first : reply_first;

  assign send_barrier   = send_side && barrier_ready && (!pass_ready || prefer_barrier);
  assign send_pass      = send_side && !send_barrier;
  assign reply_bypass   = send_reply && (reply_count == '0);
  assign pass_bypass    = send_pass && (pass_count == '0);
  assign barrier_bypass = send_barrier && (barrier_count == '0);
  assign reply0_written = reply0_push && !reply_bypass;

  // Mark the first flit of a CAS128 pair
  assign pair_first = (reply_first[RS_OPCODE_LO +: OPCODE_W] == OP_CAS128) && !reply_first[RS_SECOND];

  // Write replies behind their gates
  assign reply_tail   = reply_head + reply_count[REPLY_POINTER_W-1:0];
  assign reply1_index = reply_tail + REPLY_POINTER_W'(reply0_written);
  assign reply0_bus   = reset ? '0 : reply0;
  assign reply1_bus   = reset ? '0 : reply1;

  for (genvar i = 0; i < REPLY_DEPTH; i++) begin : g_reply
    logic entry_clk;
    logic write0;
    logic write1;

    assign write0 = reply0_written && (reply_tail == REPLY_POINTER_W'(i));
    assign write1 = reply1_push && (reply1_index == REPLY_POINTER_W'(i));

    stoat_icg u_icg (
      .clk         (clk),
      .enable      (write0 || write1 || reset),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [REPLY_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write0 ? reply0_bus : reply1_bus;
    end

    assign reply_entries[i] = stored;
  end

  // Keep lock answers in order
  amo_fop_fifo #(
    .WIDTH (REPLY_W),
    .DEPTH (SIDE_DEPTH)
  ) u_pass (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .write       (pass_push),
    .push        (pass_push && !pass_bypass),
    .push_data   (pass_reply),
    .pop         (send_pass && !pass_bypass),
    .head_data   (pass_head),
    .count       (pass_count)
  );

  // Keep barrier answers in order
  amo_fop_fifo #(
    .WIDTH (REPLY_W),
    .DEPTH (SIDE_DEPTH)
  ) u_barrier (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .write       (barrier_push),
    .push        (barrier_push && !barrier_bypass),
    .push_data   (barrier_reply),
    .pop         (send_barrier && !barrier_bypass),
    .head_data   (barrier_head),
    .count       (barrier_count)
  );

  // Update pointers, reservations and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_head <= '0;
      reply_count <= '0;
      reply_reserved <= '0;
      barrier_reserved <= '0;
      prefer_side <= 1'b0;
      prefer_barrier <= 1'b0;
      pair_open <= 1'b0;
      credit_sampled <= 1'b0;
      credits <= CREDIT_W'(RSP_BUF_DEPTH);
    end else begin
      if (send_reply && !reply_bypass)
        reply_head <= reply_head + 1'b1;
      reply_count <= reply_count + REPLY_COUNT_W'(reply0_written) + REPLY_COUNT_W'(reply1_push)
                     - REPLY_COUNT_W'(send_reply && !reply_bypass);
      reply_reserved <= reply_reserved + REPLY_COUNT_W'(reply_reserve)
                        - REPLY_COUNT_W'(reply0_push) - REPLY_COUNT_W'(reply1_push);
      barrier_reserved <= barrier_reserved + SIDE_COUNT_W'(barrier_reserve) - SIDE_COUNT_W'(barrier_push);
      if (reply_go && side_ready && can_send)
        prefer_side <= send_reply;
      if (pass_ready && barrier_ready && send_side)
        prefer_barrier <= send_pass;
      if (send_reply)
        pair_open <= !pair_open && pair_first;
      credit_sampled <= rsp_credit;
      credits <= credits + CREDIT_W'(credit_sampled) - CREDIT_W'(send_reply || send_side);
    end
  end

  // Drive the port flop
  logic flit_clk;

  assign flit_bus = reset ? '0 : {chosen[REPLY_W-1 -: 64], {(RS_VALUE_LO - HEADER_W){1'b0}}, chosen[HEADER_W-1:0]};

  stoat_icg u_flit_icg (
    .clk         (clk),
    .enable      (send_reply || send_side || reset),
    .test_enable (test_enable),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    rsp_flit <= flit_bus;
  end

  always_ff @(posedge clk) begin
    if (reset)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= send_reply || send_side;
  end

endmodule
