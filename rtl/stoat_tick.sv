// Watchdog tick

module stoat_tick
  import stoat_pkg::*;
(
  // Reference clock side
  input  logic ref_clk,
  input  logic ref_rst_n,

  // Fabric clock side
  input  logic clk,
  input  logic rst_n,
  output logic tick
);

  localparam int PRESCALE_W = $clog2(TICK_DIVIDE);

  logic                  ref_reset;
  logic [PRESCALE_W-1:0] prescale;
  logic                  toggle;
  logic                  reset;
  logic                  toggle_synced;
  logic                  toggle_previous;

  // Register the reference reset locally
  always_ff @(posedge ref_clk) begin
    ref_reset <= ~ref_rst_n;
  end

  // Toggle once per microsecond of ref_clk
  always_ff @(posedge ref_clk) begin
    if (ref_reset) begin
      prescale <= '0;
      toggle <= 1'b0;
    end else if (prescale == PRESCALE_W'(TICK_DIVIDE - 1)) begin
      prescale <= '0;
      toggle <= ~toggle;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  // Bring the toggle into clk
  stoat_sync u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  // Register the fabric reset locally
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Pulse on each change; the previous value needs no reset, so no false tick follows reset
  always_ff @(posedge clk) begin
    toggle_previous <= toggle_synced;
  end

  always_ff @(posedge clk) begin
    if (reset)
      tick <= 1'b0;
    else
      tick <= toggle_synced ^ toggle_previous;
  end

endmodule
