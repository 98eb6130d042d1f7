// Round-robin arbiter over the domains

module amo_bank_arbiter
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [NUM_DOMAINS-1:0] request,
  input  logic                   advance,
  output logic [NUM_DOMAINS-1:0] grant
);

  logic [NUM_DOMAINS-1:0] above_last;
  logic [NUM_DOMAINS-1:0] masked;

  // Prefer requests above the last grant, then wrap
  assign masked = request & above_last;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  // Move the pointer past the grant when it is taken
  always_ff @(posedge clk) begin
    if (reset)
      above_last <= '0;
    else if (advance && (request != '0))
      above_last <= ~(grant | (grant - 1'b1));
  end

endmodule
