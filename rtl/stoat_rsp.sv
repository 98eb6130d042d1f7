// Response merge

module stoat_rsp
  import stoat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Lane responses from the fetch-op partition
  input  logic [NUM_LANES-1:0] rsp_valid,
  input  logic [MRSP_W-1:0]    rsp_flit [NUM_LANES],
  output logic [NUM_LANES-1:0] rsp_credit,

  // Two oldest ingress answers
  input  logic [1:0]           answer_valid,
  input  logic [MRSP_W-1:0]    answer_flit [2],
  output logic [1:0]           answer_taken,

  // Mesh response ports
  output logic [NUM_LANES-1:0] mrsp_valid,
  output logic [MRSP_W-1:0]    mrsp_flit [NUM_LANES],
  input  logic [NUM_LANES-1:0] mrsp_credit
);

  logic reset;

  // Register the reset locally
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Offer the oldest answer to port 0, the next one to port 1 when port 0 takes it
  logic [NUM_LANES-1:0] answer_ready;
  logic [MRSP_W-1:0]    offered_flit [NUM_LANES];
  logic [NUM_LANES-1:0] answer_take;

  assign answer_ready[0] = answer_valid[0];
  assign offered_flit[0] = answer_flit[0];
  assign answer_ready[1] = answer_take[0] ? answer_valid[1] : answer_valid[0];
  assign offered_flit[1] = answer_take[0] ? answer_flit[1] : answer_flit[0];
  assign answer_taken = 2'(answer_take[0]) + 2'(answer_take[1]);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    stoat_rsp_lane u_lane (
      .clk          (clk),
      .reset        (reset),
      .link_reset   (~rst_n),
      .scan_en      (scan_en),
      .rsp_valid    (rsp_valid[l]),
      .rsp_flit     (rsp_flit[l]),
      .rsp_credit   (rsp_credit[l]),
      .answer_ready (answer_ready[l]),
      .answer_flit  (offered_flit[l]),
      .answer_take  (answer_take[l]),
      .mrsp_valid   (mrsp_valid[l]),
      .mrsp_flit    (mrsp_flit[l]),
      .mrsp_credit  (mrsp_credit[l])
    );
  end

endmodule
