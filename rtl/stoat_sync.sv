// Two-flop synchroniser

module stoat_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Sample the foreign signal, then settle
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
