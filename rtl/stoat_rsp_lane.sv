// Response port of one lane

module stoat_rsp_lane
  import stoat_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              link_reset,
  input  logic              scan_en,

  // Lane responses from the fetch-op partition
  input  logic              rsp_valid,
  input  logic [MRSP_W-1:0] rsp_flit,
  output logic              rsp_credit,

  // Shared ingress answers, taken when the lane leaves the slot free
  input  logic              answer_ready,
  input  logic [MRSP_W-1:0] answer_flit,
  output logic              answer_take,

  // Mesh response port
  output logic              mrsp_valid,
  output logic [MRSP_W-1:0] mrsp_flit,
  input  logic              mrsp_credit
);

  localparam int PTR_W = $clog2(RSP_BUF_DEPTH);
  localparam int FILL_W = $clog2(RSP_BUF_DEPTH + 1);
  localparam int LINK_W = $clog2(MAX_LINK_CREDITS + 1);
  localparam int STORE_W = MRSP_W + 1;

  logic                west_valid;
  logic [MRSP_W-1:0]   west_flit;
  logic                west_pair;
  logic                west_clk;
  logic                arrive_pair;
  logic [STORE_W-1:0]  store [RSP_BUF_DEPTH];
  logic [PTR_W-1:0]    write_pointer;
  logic [PTR_W-1:0]    read_pointer;
  logic [FILL_W-1:0]   count;
  logic                push;
  logic                head_valid;
  logic                head_pair;
  logic [MRSP_W-1:0]   head_flit;
  logic                send_lane;
  logic                credit_seen;
  logic [LINK_W-1:0]   link_credit;
  logic                port_load;
  logic                port_clk;

  // Mark the first flit of a two-flit CAS128 answer
  assign arrive_pair = (rsp_flit[RS_OPCODE_LO +: OPCODE_W] == OP_CAS128)
                     & ~rsp_flit[RS_SECOND]
                     & ((rsp_flit[RS_STATUS_LO +: 3] == ST_OK) | (rsp_flit[RS_STATUS_LO +: 3] == ST_FAIL));

  // West-strip register, cycle 4 of the return plan
  stoat_icg u_west_gate (
    .clk         (clk),
    .enable      (rsp_valid | reset),
    .test_enable (scan_en),
    .gclk        (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_flit <= rsp_flit;
    west_pair <= arrive_pair;
  end

  always_ff @(posedge clk) begin
    if (reset)
      west_valid <= 1'b0;
    else
      west_valid <= rsp_valid;
  end

  // Present the oldest response, the west register when the buffer is empty
  assign head_valid = (count != '0) | west_valid;
  assign {head_pair, head_flit} = (count != '0) ? store[read_pointer] : {west_pair, west_flit};

  // Send a CAS128 pair only with two credits, so its flits leave back to back
  // The fetch-op partition sends a pair's second flit in the cycle after the
  // first (it starts a pair only with two of this buffer's credits), so the
  // second is always here one cycle behind the first and is not looked for.
  assign send_lane = head_valid
                   & (head_pair ? (link_credit > LINK_W'(1)) : (link_credit != '0));

  // Give the slot to an answer only when the lane has nothing waiting
  assign answer_take = ~head_valid & answer_ready & (link_credit != '0);

  // Buffer the west register unless it leaves straight away
  assign push = west_valid & ~((count == '0) & send_lane);

  // Entries, each behind its own clock gate. The lane's credits keep the place at the
  // write pointer free, so it takes every west-strip flit, kept or not.
  for (genvar i = 0; i < RSP_BUF_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [STORE_W-1:0] word;

    stoat_icg u_gate (
      .clk         (clk),
      .enable      ((west_valid & (write_pointer == PTR_W'(i))) | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {west_pair, west_flit};
    end

    assign store[i] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (send_lane & (count != '0))
        read_pointer <= read_pointer + 1'b1;
      count <= count + FILL_W'(push) - FILL_W'(send_lane & (count != '0));
    end
  end

  // Return a buffer credit to the lane as a response leaves
  always_ff @(posedge clk) begin
    if (reset)
      rsp_credit <= 1'b0;
    else
      rsp_credit <= send_lane;
  end

  // Count the mesh's credits, none until it returns them after reset. The mesh may send
  // its first credit in the first cycle after reset ends, while the local reset register
  // still holds, so the counter clears on the synchronised reset and the sample has none.
  always_ff @(posedge clk) begin
    credit_seen <= mrsp_credit;
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      link_credit <= '0;
    else
      link_credit <= link_credit + LINK_W'(credit_seen) - LINK_W'(port_load);
  end

  // Port flop, cycle 5 of the return plan
  assign port_load = send_lane | answer_take;

  stoat_icg u_port_gate (
    .clk         (clk),
    .enable      (port_load | reset),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    mrsp_flit <= send_lane ? head_flit : answer_flit;
  end

  always_ff @(posedge clk) begin
    if (reset)
      mrsp_valid <= 1'b0;
    else
      mrsp_valid <= port_load;
  end

endmodule
