// Crossbar dispatch FIFO

module stoat_xbar_fifo
  import stoat_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // From the bank dispatch register
  input  logic                  push_valid,
  input  logic [DISPATCH_W-1:0] push_flit,

  // Oldest stored flit toward the lane arbiter
  output logic                  head_valid,
  output logic                  head_cas,
  output logic [DISPATCH_W-1:0] head_flit,
  input  logic                  head_pop
);

  localparam int FILL_W = $clog2(LANE_CREDITS + 1);

  logic [LANE_CREDITS-1:0] write_select;
  logic [LANE_CREDITS-1:0] read_select;
  logic [FILL_W-1:0]       count;
  logic [FILL_W-1:0]       count_next;
  logic                    push_cas;

  // Mark CAS128 heads as they arrive, so the arbiter reads one stored bit
  assign push_cas = (push_flit[DS_KIND_LO +: 3] == DK_OP)
                  & (push_flit[EN_OPCODE_LO +: OPCODE_W] == OP_CAS128);

  // Entries, each behind its own clock gate. Every pushed flit is stored: the
  // arbiter reads only registered entries, which keeps the bank's output pins
  // off the select. The bank's credits keep the place at the write pointer free.
  logic [DISPATCH_W-1:0] store_flit [LANE_CREDITS];
  logic [LANE_CREDITS-1:0] store_cas;

  for (genvar i = 0; i < LANE_CREDITS; i++) begin : g_entry
    logic                  entry_clk;
    logic [DISPATCH_W-1:0] word;
    logic                  cas;

    stoat_icg u_gate (
      .clk         (clk),
      .enable      ((push_valid & write_select[i]) | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_flit;
      cas <= push_cas;
    end

    assign store_flit[i] = word;
    assign store_cas[i] = cas;
  end

  // Read the oldest entry by its one-hot pointer
  always_comb begin
    head_flit = '0;
    head_cas = 1'b0;
    for (int i = 0; i < LANE_CREDITS; i++) begin
      if (read_select[i]) begin
        head_flit = head_flit | store_flit[i];
        head_cas = head_cas | store_cas[i];
      end
    end
  end

  // Count entries
  assign count_next = count + FILL_W'(push_valid) - FILL_W'(head_pop);

  // One-hot pointers rotate at the credit count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= LANE_CREDITS'(1);
      read_select <= LANE_CREDITS'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push_valid)
        write_select <= {write_select[LANE_CREDITS-2:0], write_select[LANE_CREDITS-1]};
      if (head_pop)
        read_select <= {read_select[LANE_CREDITS-2:0], read_select[LANE_CREDITS-1]};
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

endmodule
