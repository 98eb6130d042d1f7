// Ingress configuration registers

module stoat_ing_config
  import stoat_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Checked write from decode, at most one per cycle
  input  logic                  write_valid,
  input  logic [DOMAIN_W-1:0]   write_domain,
  input  logic [LIMIT_W-1:0]    write_limit,
  input  logic [WEIGHT_W-1:0]   write_weight,
  input  logic [WATCHDOG_W-1:0] write_watchdog,

  // Current fields of every domain
  output logic [LIMIT_W-1:0]    limit [NUM_DOMAINS],
  output logic [WEIGHT_W-1:0]   weight [NUM_DOMAINS],
  output logic [WATCHDOG_W-1:0] watchdog [NUM_DOMAINS],

  // Broadcast to the banks
  output logic                  cfg_valid,
  output logic [DOMAIN_W-1:0]   cfg_domain,
  output logic [WEIGHT_W-1:0]   cfg_weight,
  output logic [WATCHDOG_W-1:0] cfg_watchdog
);

  // Fields per domain, gated; the gate opens in reset so the reset values load
  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_domain
    logic domain_clk;
    logic domain_write;

    assign domain_write = write_valid & (write_domain == DOMAIN_W'(d));

    stoat_icg u_gate (
      .clk         (clk),
      .enable      (domain_write | reset),
      .test_enable (scan_en),
      .gclk        (domain_clk)
    );

    logic [LIMIT_W-1:0]    domain_limit;
    logic [WEIGHT_W-1:0]   domain_weight;
    logic [WATCHDOG_W-1:0] domain_watchdog;

    always_ff @(posedge domain_clk) begin
      if (reset) begin
        domain_limit <= LIMIT_RESET;
        domain_weight <= WEIGHT_RESET;
        domain_watchdog <= WATCHDOG_RESET;
      end else begin
        domain_limit <= write_limit;
        domain_weight <= write_weight;
        domain_watchdog <= write_watchdog;
      end
    end

    assign limit[d] = domain_limit;
    assign weight[d] = domain_weight;
    assign watchdog[d] = domain_watchdog;
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (reset)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_domain <= '0;
      cfg_weight <= WEIGHT_RESET;
      cfg_watchdog <= WATCHDOG_RESET;
    end else if (write_valid) begin
      cfg_domain <= write_domain;
      cfg_weight <= write_weight;
      cfg_watchdog <= write_watchdog;
    end
  end

endmodule
