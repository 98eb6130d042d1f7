// Fetch-op partition

module amo_fop
  import stoat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Crossbar to lane 0
  input  logic                 lin0_valid,
  input  logic [LANE_IN_W-1:0] lin0_flit,
  output logic                 lin0_credit,

  // Crossbar to lane 1
  input  logic                 lin1_valid,
  input  logic [LANE_IN_W-1:0] lin1_flit,
  output logic                 lin1_credit,

  // Releases of lane 0
  output logic                 lrel0_valid,
  output logic [BANK_W-1:0]    lrel0_bank,
  output logic [DOMAIN_W-1:0]  lrel0_domain,
  output logic [SET_W-1:0]     lrel0_set,
  output logic [WAY_W-1:0]     lrel0_way,

  // Releases of lane 1
  output logic                 lrel1_valid,
  output logic [BANK_W-1:0]    lrel1_bank,
  output logic [DOMAIN_W-1:0]  lrel1_domain,
  output logic [SET_W-1:0]     lrel1_set,
  output logic [WAY_W-1:0]     lrel1_way,

  // Responses of lane 0
  output logic                 rsp0_valid,
  output logic [MRSP_W-1:0]    rsp0_flit,
  input  logic                 rsp0_credit,

  // Responses of lane 1
  output logic                 rsp1_valid,
  output logic [MRSP_W-1:0]    rsp1_flit,
  input  logic                 rsp1_credit,

  // LLC requests
  output logic                 llcq0_valid,
  output logic [LLC_W-1:0]     llcq0_flit,
  input  logic                 llcq0_credit,
  output logic                 llcq1_valid,
  output logic [LLC_W-1:0]     llcq1_flit,
  input  logic                 llcq1_credit,

  // LLC returns
  input  logic                 llcr0_valid,
  input  logic [LLC_TAG_W-1:0] llcr0_tag,
  input  logic [LLC_W-1:0]     llcr0_flit,
  output logic                 llcr0_credit,
  input  logic                 llcr1_valid,
  input  logic [LLC_TAG_W-1:0] llcr1_tag,
  input  logic [LLC_W-1:0]     llcr1_flit,
  output logic                 llcr1_credit
);

  localparam int REPLY_W     = RS_OPCODE_LO + OPCODE_W + 64;
  localparam int HEADER_W    = RS_OPCODE_LO + OPCODE_W;
  localparam int SWAP_ADDR_W = $clog2(INFLIGHT_ENTRIES);

  // Register the reset at the edge
  logic reset_sampled;
  logic reset;

  always_ff @(posedge clk) begin
    reset_sampled <= rst_n;
  end

  assign reset = !reset_sampled;

  // Tie scan outputs low until the chains are stitched
  assign scan_out = '0;

  // Shared units
  logic [NUM_LANES-1:0]                   swap_read_request;
  logic [NUM_LANES-1:0]                   swap_read_grant;
  logic [NUM_LANES-1:0]                   swap_read_busy;
  logic [NUM_LANES-1:0][SWAP_ADDR_W-1:0]  swap_read_address;
  logic [63:0]                            swap_read_data;
  logic [NUM_LANES-1:0]                   swap_write_request;
  logic [NUM_LANES-1:0]                   swap_write_grant;
  logic [NUM_LANES-1:0][SWAP_ADDR_W-1:0]  swap_write_address;
  logic [NUM_LANES-1:0][63:0]             swap_write_data;

  logic [NUM_LANES-1:0]                   barrier_request;
  logic [NUM_LANES-1:0][DOMAIN_W-1:0]     barrier_domain;
  logic [NUM_LANES-1:0][BARRIER_W-1:0]    barrier_id;
  logic [NUM_LANES-1:0][COUNT_W-1:0]      barrier_participants;
  logic [NUM_LANES-1:0]                   barrier_arrive;
  logic [NUM_LANES-1:0][HEADER_W-1:0]     barrier_header;
  logic [NUM_LANES-1:0]                   barrier_grant;
  logic [NUM_LANES-1:0]                   barrier_answer_valid;
  logic [REPLY_W-1:0]                     barrier_answer_reply;

  amo_fop_swap_arbiter u_swap (
    .clk           (clk),
    .reset         (reset),
    .read_request  (swap_read_request),
    .read_busy     (swap_read_busy),
    .read_address  (swap_read_address),
    .read_grant    (swap_read_grant),
    .read_data     (swap_read_data),
    .write_request (swap_write_request),
    .write_address (swap_write_address),
    .write_data    (swap_write_data),
    .write_grant   (swap_write_grant)
  );

  amo_fop_barrier u_barrier (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .request              (barrier_request),
    .request_domain       (barrier_domain),
    .request_id           (barrier_id),
    .request_participants (barrier_participants),
    .request_arrive       (barrier_arrive),
    .request_header       (barrier_header),
    .grant                (barrier_grant),
    .answer_valid         (barrier_answer_valid),
    .answer_reply         (barrier_answer_reply)
  );

  // Lane 0: LLC port 0, response port 0
  amo_fop_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .lin_valid            (lin0_valid),
    .lin_flit             (lin0_flit),
    .lin_credit           (lin0_credit),
    .lrel_valid           (lrel0_valid),
    .lrel_bank            (lrel0_bank),
    .lrel_domain          (lrel0_domain),
    .lrel_set             (lrel0_set),
    .lrel_way             (lrel0_way),
    .rsp_valid            (rsp0_valid),
    .rsp_flit             (rsp0_flit),
    .rsp_credit           (rsp0_credit),
    .llcq_valid           (llcq0_valid),
    .llcq_flit            (llcq0_flit),
    .llcq_credit          (llcq0_credit),
    .llcr_valid           (llcr0_valid),
    .llcr_tag             (llcr0_tag),
    .llcr_flit            (llcr0_flit),
    .llcr_credit          (llcr0_credit),
    .swap_read_request    (swap_read_request[0]),
    .swap_read_grant      (swap_read_grant[0]),
    .swap_read_busy       (swap_read_busy[0]),
    .swap_read_address    (swap_read_address[0]),
    .swap_read_data       (swap_read_data),
    .swap_write_request   (swap_write_request[0]),
    .swap_write_grant     (swap_write_grant[0]),
    .swap_write_address   (swap_write_address[0]),
    .swap_write_data      (swap_write_data[0]),
    .barrier_request      (barrier_request[0]),
    .barrier_domain       (barrier_domain[0]),
    .barrier_id           (barrier_id[0]),
    .barrier_participants (barrier_participants[0]),
    .barrier_arrive       (barrier_arrive[0]),
    .barrier_header       (barrier_header[0]),
    .barrier_grant        (barrier_grant[0]),
    .barrier_answer_valid (barrier_answer_valid[0]),
    .barrier_answer_reply (barrier_answer_reply)
  );

  // Lane 1: LLC port 1, response port 1
  amo_fop_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .lin_valid            (lin1_valid),
    .lin_flit             (lin1_flit),
    .lin_credit           (lin1_credit),
    .lrel_valid           (lrel1_valid),
    .lrel_bank            (lrel1_bank),
    .lrel_domain          (lrel1_domain),
    .lrel_set             (lrel1_set),
    .lrel_way             (lrel1_way),
    .rsp_valid            (rsp1_valid),
    .rsp_flit             (rsp1_flit),
    .rsp_credit           (rsp1_credit),
    .llcq_valid           (llcq1_valid),
    .llcq_flit            (llcq1_flit),
    .llcq_credit          (llcq1_credit),
    .llcr_valid           (llcr1_valid),
    .llcr_tag             (llcr1_tag),
    .llcr_flit            (llcr1_flit),
    .llcr_credit          (llcr1_credit),
    .swap_read_request    (swap_read_request[1]),
    .swap_read_grant      (swap_read_grant[1]),
    .swap_read_busy       (swap_read_busy[1]),
    .swap_read_address    (swap_read_address[1]),
    .swap_read_data       (swap_read_data),
    .swap_write_request   (swap_write_request[1]),
    .swap_write_grant     (swap_write_grant[1]),
    .swap_write_address   (swap_write_address[1]),
    .swap_write_data      (swap_write_data[1]),
    .barrier_request      (barrier_request[1]),
    .barrier_domain       (barrier_domain[1]),
    .barrier_id           (barrier_id[1]),
    .barrier_participants (barrier_participants[1]),
    .barrier_arrive       (barrier_arrive[1]),
    .barrier_header       (barrier_header[1]),
    .barrier_grant        (barrier_grant[1]),
    .barrier_answer_valid (barrier_answer_valid[1]),
    .barrier_answer_reply (barrier_answer_reply)
  );

endmodule
