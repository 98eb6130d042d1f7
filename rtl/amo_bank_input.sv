// Bank input register

module amo_bank_input
  import stoat_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Bank bus
  input  logic                  bin_valid,
  input  logic [DOMAIN_W-1:0]   bin_domain,
  input  logic [ENTRY_W-1:0]    bin_entry,

  // Configuration bus and watchdog tick
  input  logic                  cfg_valid,
  input  logic [DOMAIN_W-1:0]   cfg_domain,
  input  logic [WEIGHT_W-1:0]   cfg_weight,
  input  logic [WATCHDOG_W-1:0] cfg_watchdog,
  input  logic                  tick,

  // Registered bank bus, by kind
  output logic                  in_request,
  output logic                  in_release,
  output logic                  in_beat,
  output logic [DOMAIN_W-1:0]   in_domain,
  output logic [ENTRY_W-1:0]    in_entry,

  // Registered configuration and tick
  output logic                  config_valid,
  output logic [DOMAIN_W-1:0]   config_domain,
  output logic [WEIGHT_W-1:0]   config_weight,
  output logic [WATCHDOG_W-1:0] config_watchdog,
  output logic                  tick_pulse
);

  logic       in_valid;
  logic [1:0] beats_expected;
  logic       head_flit;
  logic [OPCODE_W-1:0] opcode;

  // Sample the west edge
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      config_valid <= 1'b0;
      tick_pulse <= 1'b0;
    end else begin
      in_valid <= bin_valid;
      config_valid <= cfg_valid;
      tick_pulse <= tick;
    end
  end

  always_ff @(posedge clk) begin
    in_domain <= bin_domain;
    in_entry <= bin_entry;
    config_domain <= cfg_domain;
    config_weight <= cfg_weight;
    config_watchdog <= cfg_watchdog;
  end

  // Sort the flit
  assign opcode = in_entry[EN_OPCODE_LO +: OPCODE_W];
  assign head_flit = in_valid && (beats_expected == 2'd0);
  assign in_beat = in_valid && (beats_expected != 2'd0);
  assign in_release = head_flit && (opcode == OP_REL);
  assign in_request = head_flit && (opcode != OP_REL);

  // Count the two data beats behind a CAS128 head
  always_ff @(posedge clk) begin
    if (reset)
      beats_expected <= 2'd0;
    else if (in_beat)
      beats_expected <= beats_expected - 2'd1;
    else if (head_flit && (opcode == OP_CAS128))
      beats_expected <= 2'd2;
  end

endmodule
