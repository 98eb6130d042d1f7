// Bank scheduler and watchdog configuration

module amo_bank_config
  import stoat_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // Registered configuration bus
  input  logic                  config_valid,
  input  logic [DOMAIN_W-1:0]   config_domain,
  input  logic [WEIGHT_W-1:0]   config_weight,
  input  logic [WATCHDOG_W-1:0] config_watchdog,

  // Fields per domain
  output logic [NUM_DOMAINS-1:0][WEIGHT_W-1:0]   weight,
  output logic [NUM_DOMAINS-1:0][WATCHDOG_W-1:0] watchdog_time
);

  logic [NUM_DOMAINS-1:0] field_clock;

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_domain

    logic [WEIGHT_W-1:0]   weight_field;
    logic [WATCHDOG_W-1:0] watchdog_field;

    // Open the gate on a write to this domain, and in reset
    stoat_icg u_field_gate (
      .clk         (clk),
      .enable      ((config_valid && (config_domain == DOMAIN_W'(d))) || reset),
      .test_enable (test_enable),
      .gclk        (field_clock[d])
    );

    always_ff @(posedge field_clock[d]) begin
      if (reset) begin
        weight_field <= WEIGHT_RESET;
        watchdog_field <= WATCHDOG_RESET;
      end else begin
        weight_field <= config_weight;
        watchdog_field <= config_watchdog;
      end
    end

    assign weight[d] = weight_field;
    assign watchdog_time[d] = watchdog_field;

  end

endmodule
