// Clock-gated FIFO

module amo_fop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  // Write may store at the tail without pushing, so the gates need not wait for a bypass decision
  input  logic                     write,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,

  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [WIDTH-1:0]     write_data;
  logic [WIDTH-1:0]     entries [DEPTH];

  // Clear the shared write bus during reset
  assign write_data = reset ? '0 : push_data;

  // Store entries behind one gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    stoat_icg u_icg (
      .clk         (clk),
      .enable      ((write && tail == POINTER_W'(i)) || reset),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[i] = stored;
  end

  assign head_data = entries[head];

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      if (pop)
        head <= (head == LAST) ? '0 : head + 1'b1;
      count <= count + $bits(count)'(push) - $bits(count)'(pop);
    end
  end

endmodule
