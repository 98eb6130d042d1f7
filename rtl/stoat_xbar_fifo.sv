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

  // Toward the lane, the bank's flit itself when empty
  output logic                  head_valid,
  output logic [DISPATCH_W-1:0] head_flit,
  input  logic                  head_pop
);

  localparam int PTR_W = $clog2(LANE_CREDITS);
  localparam int FILL_W = $clog2(LANE_CREDITS + 1);

  logic [DISPATCH_W-1:0] store [LANE_CREDITS];
  logic [PTR_W-1:0]      write_pointer;
  logic [PTR_W-1:0]      read_pointer;
  logic [FILL_W-1:0]     count;
  logic                  write;
  logic                  pop_store;

  // Read the oldest entry; the pointer never reaches past the last one
  logic [DISPATCH_W-1:0] oldest;

  always_comb begin
    oldest = store[0];
    for (int i = 1; i < LANE_CREDITS; i++) begin
      if (read_pointer == PTR_W'(i))
        oldest = store[i];
    end
  end

  // Bypass when empty
  assign head_valid = (count != '0) | push_valid;
  assign head_flit = (count != '0) ? oldest : push_flit;

  assign write = push_valid & ~((count == '0) & head_pop);
  assign pop_store = head_pop & (count != '0);

  // Entries, each behind its own clock gate. The bank's credits keep the place at the
  // write pointer free, so it takes every pushed flit, kept or not.
  for (genvar i = 0; i < LANE_CREDITS; i++) begin : g_entry
    logic                  entry_clk;
    logic [DISPATCH_W-1:0] word;

    stoat_icg u_gate (
      .clk         (clk),
      .enable      ((push_valid & (write_pointer == PTR_W'(i))) | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_flit;
    end

    assign store[i] = word;
  end

  // Pointers wrap at the credit count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write)
        write_pointer <= (write_pointer == PTR_W'(LANE_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
      if (pop_store)
        read_pointer <= (read_pointer == PTR_W'(LANE_CREDITS - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + FILL_W'(write) - FILL_W'(pop_store);
    end
  end

endmodule
