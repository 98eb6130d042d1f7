// CAS128 pair check at the fetch-op response ports

// The top's response merge sends a CAS128 pair's first flit on to the mesh
// without waiting for the second, because the fetch-op partition sends the
// second in the next cycle. This checker holds the partition to that at
// both of its response ports, in every run of the bench.
module stoat_pair_check
  import stoat_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic              clk,
  input logic              rst_n,
  input logic              valid,
  input logic [MRSP_W-1:0] flit
);

  logic              pair_open;
  logic [TAG_W-1:0]  pair_tag;
  logic [CORE_W-1:0] pair_core;
  int                out_of_reset;

  initial begin
    pair_open = 1'b0;
    out_of_reset = 0;
  end

  // Wait out the partition's own reset register behind the synchronised reset
  always @(posedge clk) begin
    if (!rst_n)
      out_of_reset <= 0;
    else if (out_of_reset < 4)
      out_of_reset <= out_of_reset + 1;
  end

  // Compare each flit after a pair's first with that pair's second
  always @(posedge clk) begin
    if (pair_open && out_of_reset == 4) begin
      if (!valid || !flit[RS_SECOND] || (flit[RS_TAG_LO +: TAG_W] != pair_tag) ||
          (flit[RS_CORE_LO +: CORE_W] != pair_core))
        $error("lane %0d: CAS128 answer to core %0d tag %0d has no second flit in the next cycle",
               LANE, pair_core, pair_tag);
    end
    pair_open <= valid && (flit[RS_OPCODE_LO +: OPCODE_W] == OP_CAS128) && !flit[RS_SECOND] &&
                 ((flit[RS_STATUS_LO +: 3] == ST_OK) || (flit[RS_STATUS_LO +: 3] == ST_FAIL));
    pair_tag <= flit[RS_TAG_LO +: TAG_W];
    pair_core <= flit[RS_CORE_LO +: CORE_W];
  end

endmodule

bind stoat_amo stoat_pair_check #(.LANE(0)) u_pair_check0 (.clk(clk), .rst_n(clk_rst_n), .valid(rsp_valid[0]), .flit(rsp_flit[0]));
bind stoat_amo stoat_pair_check #(.LANE(1)) u_pair_check1 (.clk(clk), .rst_n(clk_rst_n), .valid(rsp_valid[1]), .flit(rsp_flit[1]));
