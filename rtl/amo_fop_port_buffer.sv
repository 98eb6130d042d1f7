// Credit-controlled input port buffer

module amo_fop_port_buffer #(
  parameter int WIDTH            = 8,
  parameter int DEPTH            = 4,
  parameter int CREDITS_AT_RESET = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  // Pins
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_credit,

  // Consumer
  input  logic             hold_credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             consume
);

  // The port flop is one of the places, the buffer holds the rest
  localparam int BUFFER_DEPTH = DEPTH - 1;
  localparam int COUNT_W      = $clog2(DEPTH + 1);
  localparam int FILL_W       = $clog2(BUFFER_DEPTH + 1);

  logic               port_valid;
  logic [WIDTH-1:0]   port_data;
  logic [WIDTH-1:0]   fifo_head;
  logic [FILL_W-1:0]  fifo_count;
  logic               fifo_empty;
  logic               fifo_room;
  logic               taken;
  logic               pop;
  logic               push;
  logic               write;
  logic               moved;
  logic [COUNT_W-1:0] uncredited;
  logic [COUNT_W-1:0] available;
  logic               credit_pulse;

  // Pass the port flop straight on while the buffer is empty
  assign fifo_empty = (fifo_count == '0);
  assign head_valid = fifo_empty ? port_valid : 1'b1;
  assign head_data  = fifo_empty ? port_data : fifo_head;
  assign taken      = consume && head_valid;

  // Move the port flop into the buffer when it has room
  // Room is judged before this cycle's pop, which keeps the consumer's
  // decision off the entry gates; credits still cover the extra cycle.
  assign pop       = !fifo_empty && taken;
  assign fifo_room = (fifo_count != FILL_W'(BUFFER_DEPTH));
  assign write     = port_valid && fifo_room;
  assign push      = write && !(fifo_empty && taken);
  assign moved     = push || (fifo_empty && taken);

  // Sample the pins; a flit waits here while the buffer is full
  // Credits never allow a new flit while one waits.
  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid || (port_valid && !moved);
    if (in_valid)
      port_data <= in_data;
  end

  amo_fop_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (BUFFER_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .write       (write),
    .push        (push),
    .push_data   (port_data),
    .pop         (pop),
    .head_data   (fifo_head),
    .count       (fifo_count)
  );

  // Return one credit per freed place, one per cycle
  assign available    = uncredited + COUNT_W'(taken);
  assign credit_pulse = (available != '0) && !hold_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      uncredited <= COUNT_W'(CREDITS_AT_RESET);
      in_credit <= 1'b0;
    end else begin
      uncredited <= available - COUNT_W'(credit_pulse);
      in_credit <= credit_pulse;
    end
  end

endmodule
