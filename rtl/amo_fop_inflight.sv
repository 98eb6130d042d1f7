// In-flight table of one lane

module amo_fop_inflight
  import stoat_pkg::*;
#(
  localparam int INDEX_W  = $clog2(LANE_ENTRIES),
  localparam int HEADER_W = OPCODE_W + DOMAIN_W + CORE_W + TAG_W + BANK_W + SET_W + WAY_W + WORD_W
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  // Allocation
  output logic                free_any,
  output logic [INDEX_W-1:0]  free_any_index,
  output logic                free_even,
  output logic [INDEX_W-1:0]  free_even_index,
  input  logic                alloc,
  input  logic [INDEX_W-1:0]  alloc_index,
  input  logic [HEADER_W-1:0] alloc_header,
  input  logic                alloc_ready,

  // Operands written later
  input  logic                ready_set,
  input  logic [INDEX_W-1:0]  ready_index,

  // Entry freed with its last write-back beat
  input  logic                release_entry,
  input  logic [INDEX_W-1:0]  release_index,

  // Lookup by LLC return tag
  input  logic [INDEX_W-1:0]  lookup_index,
  output logic [HEADER_W-1:0] lookup_header,
  output logic                lookup_ready
);

  logic [LANE_ENTRIES-1:0] valid;
  logic [LANE_ENTRIES-1:0] ready;
  logic [LANE_ENTRIES-1:0] free;
  logic [LANE_ENTRIES-1:0] free_even_mask;
  logic [HEADER_W-1:0]     header_data;
  logic [HEADER_W-1:0]     headers [LANE_ENTRIES];

  // Find the lowest free entry, and the lowest free even entry for CAS128
  assign free = ~valid;

  for (genvar i = 0; i < LANE_ENTRIES; i++) begin : g_even
    assign free_even_mask[i] = free[i] && (i % 2 == 0);
  end

  assign free_any  = |free;
  assign free_even = |free_even_mask;

  always_comb begin
    free_any_index = '0;
    for (int i = LANE_ENTRIES - 1; i >= 0; i--) begin
      if (free[i])
        free_any_index = INDEX_W'(i);
    end
  end

  always_comb begin
    free_even_index = '0;
    for (int i = LANE_ENTRIES - 2; i >= 0; i -= 2) begin
      if (free[i])
        free_even_index = INDEX_W'(i);
    end
  end

  // Track valid and operand-ready bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      ready <= '0;
    end else begin
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        if (alloc && alloc_index == INDEX_W'(i)) begin
          valid[i] <= 1'b1;
          ready[i] <= alloc_ready;
        end else begin
          if (release_entry && release_index == INDEX_W'(i)) begin
            valid[i] <= 1'b0;
            ready[i] <= 1'b0;
          end
          if (ready_set && ready_index == INDEX_W'(i))
            ready[i] <= 1'b1;
        end
      end
    end
  end

  // Clear the shared header bus during reset
  assign header_data = reset ? '0 : alloc_header;

  // Store headers behind one gate per entry
  for (genvar i = 0; i < LANE_ENTRIES; i++) begin : g_header
    logic header_clk;

    stoat_icg u_icg (
      .clk         (clk),
      .enable      ((alloc && alloc_index == INDEX_W'(i)) || reset),
      .test_enable (test_enable),
      .gclk        (header_clk)
    );

    logic [HEADER_W-1:0] stored;

    always_ff @(posedge header_clk) begin
      stored <= header_data;
    end

    assign headers[i] = stored;
  end

  // Read by tag
  assign lookup_header = headers[lookup_index];
  assign lookup_ready  = ready[lookup_index];

endmodule
