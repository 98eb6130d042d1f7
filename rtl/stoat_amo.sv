// Stoat-AMO top level

module stoat_amo
  import stoat_pkg::*;
(
  // Clocks, reset, test
  input  logic                 clk,
  input  logic                 ref_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out,

  // Mesh request port 0
  input  logic                 mreq0_valid,
  input  logic [MREQ_W-1:0]    mreq0_flit,
  output logic                 mreq0_credit,

  // Mesh request port 1
  input  logic                 mreq1_valid,
  input  logic [MREQ_W-1:0]    mreq1_flit,
  output logic                 mreq1_credit,

  // Mesh response port 0
  output logic                 mrsp0_valid,
  output logic [MRSP_W-1:0]    mrsp0_flit,
  input  logic                 mrsp0_credit,

  // Mesh response port 1
  output logic                 mrsp1_valid,
  output logic [MRSP_W-1:0]    mrsp1_flit,
  input  logic                 mrsp1_credit,

  // LLC request port 0
  output logic                 llcq0_valid,
  output logic [LLC_W-1:0]     llcq0_flit,
  input  logic                 llcq0_credit,

  // LLC request port 1
  output logic                 llcq1_valid,
  output logic [LLC_W-1:0]     llcq1_flit,
  input  logic                 llcq1_credit,

  // LLC response port 0
  input  logic                 llcr0_valid,
  input  logic [LLC_TAG_W-1:0] llcr0_tag,
  input  logic [LLC_W-1:0]     llcr0_flit,
  output logic                 llcr0_credit,

  // LLC response port 1
  input  logic                 llcr1_valid,
  input  logic [LLC_TAG_W-1:0] llcr1_tag,
  input  logic [LLC_W-1:0]     llcr1_flit,
  output logic                 llcr1_credit
);

  // Resets
  logic clk_rst_n;
  logic ref_rst_n;

  stoat_rst u_rst (
    .clk       (clk),
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clk_rst_n (clk_rst_n),
    .ref_rst_n (ref_rst_n)
  );

  // Register each partition's reset
  // The synchroniser asserts clk_rst_n at once, so the raw reset reaches all
  // that it drives without a clock. Each partition takes its reset from a
  // register of the top, so that path ends at the top's own flops.
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic                 fop_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= {NUM_BANKS{clk_rst_n}};
    fop_rst_n <= clk_rst_n;
  end

  // Watchdog tick
  logic tick;

  stoat_tick u_tick (
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .tick      (tick)
  );

  // Ingress
  logic [NUM_PORTS-1:0]  mreq_valid;
  logic [MREQ_W-1:0]     mreq_flit [NUM_PORTS];
  logic [NUM_PORTS-1:0]  mreq_credit;
  logic [NUM_BANKS-1:0]  bin_valid;
  logic [DOMAIN_W-1:0]   bin_domain [NUM_BANKS];
  logic [ENTRY_W-1:0]    bin_entry [NUM_BANKS];
  logic [NUM_BANKS-1:0]  bdq_valid;
  logic [NUM_BANKS-1:0]  bdq_release;
  logic [DOMAIN_W-1:0]   bdq_domain [NUM_BANKS];
  logic [NUM_BANKS-1:0]  bdq_triple;
  logic                  cfg_valid;
  logic [DOMAIN_W-1:0]   cfg_domain;
  logic [WEIGHT_W-1:0]   cfg_weight;
  logic [WATCHDOG_W-1:0] cfg_watchdog;
  logic [1:0]            answer_valid;
  logic [MRSP_W-1:0]     answer_flit [2];
  logic [1:0]            answer_taken;

  assign mreq_valid = {mreq1_valid, mreq0_valid};
  assign mreq_flit[0] = mreq0_flit;
  assign mreq_flit[1] = mreq1_flit;
  assign mreq0_credit = mreq_credit[0];
  assign mreq1_credit = mreq_credit[1];

  stoat_ing u_ing (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .mreq_valid   (mreq_valid),
    .mreq_flit    (mreq_flit),
    .mreq_credit  (mreq_credit),
    .bin_valid    (bin_valid),
    .bin_domain   (bin_domain),
    .bin_entry    (bin_entry),
    .bdq_valid    (bdq_valid),
    .bdq_release  (bdq_release),
    .bdq_domain   (bdq_domain),
    .bdq_triple   (bdq_triple),
    .cfg_valid    (cfg_valid),
    .cfg_domain   (cfg_domain),
    .cfg_weight   (cfg_weight),
    .cfg_watchdog (cfg_watchdog),
    .answer_valid (answer_valid),
    .answer_flit  (answer_flit),
    .answer_taken (answer_taken)
  );

  // Banks
  logic [NUM_BANKS-1:0]  bout_valid;
  logic [NUM_BANKS-1:0]  bout_lane;
  logic [DISPATCH_W-1:0] bout_flit [NUM_BANKS];
  logic [NUM_LANES-1:0]  bcr_credit [NUM_BANKS];
  logic [NUM_LANES-1:0]  brel_valid [NUM_BANKS];
  logic [NUM_LANES*DOMAIN_W-1:0] brel_domain [NUM_BANKS];
  logic [NUM_LANES*SET_W-1:0]    brel_set [NUM_BANKS];
  logic [NUM_LANES*WAY_W-1:0]    brel_way [NUM_BANKS];

  amo_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .tick         (tick),
    .cfg_valid    (cfg_valid),
    .cfg_domain   (cfg_domain),
    .cfg_weight   (cfg_weight),
    .cfg_watchdog (cfg_watchdog),
    .bin_valid    (bin_valid[0]),
    .bin_domain   (bin_domain[0]),
    .bin_entry    (bin_entry[0]),
    .bdq_valid    (bdq_valid[0]),
    .bdq_release  (bdq_release[0]),
    .bdq_domain   (bdq_domain[0]),
    .bdq_triple   (bdq_triple[0]),
    .bout_valid   (bout_valid[0]),
    .bout_lane    (bout_lane[0]),
    .bout_flit    (bout_flit[0]),
    .bcr_credit   (bcr_credit[0]),
    .brel_valid   (brel_valid[0]),
    .brel_domain  (brel_domain[0]),
    .brel_set     (brel_set[0]),
    .brel_way     (brel_way[0])
  );

  amo_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .tick         (tick),
    .cfg_valid    (cfg_valid),
    .cfg_domain   (cfg_domain),
    .cfg_weight   (cfg_weight),
    .cfg_watchdog (cfg_watchdog),
    .bin_valid    (bin_valid[1]),
    .bin_domain   (bin_domain[1]),
    .bin_entry    (bin_entry[1]),
    .bdq_valid    (bdq_valid[1]),
    .bdq_release  (bdq_release[1]),
    .bdq_domain   (bdq_domain[1]),
    .bdq_triple   (bdq_triple[1]),
    .bout_valid   (bout_valid[1]),
    .bout_lane    (bout_lane[1]),
    .bout_flit    (bout_flit[1]),
    .bcr_credit   (bcr_credit[1]),
    .brel_valid   (brel_valid[1]),
    .brel_domain  (brel_domain[1]),
    .brel_set     (brel_set[1]),
    .brel_way     (brel_way[1])
  );

  amo_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .tick         (tick),
    .cfg_valid    (cfg_valid),
    .cfg_domain   (cfg_domain),
    .cfg_weight   (cfg_weight),
    .cfg_watchdog (cfg_watchdog),
    .bin_valid    (bin_valid[2]),
    .bin_domain   (bin_domain[2]),
    .bin_entry    (bin_entry[2]),
    .bdq_valid    (bdq_valid[2]),
    .bdq_release  (bdq_release[2]),
    .bdq_domain   (bdq_domain[2]),
    .bdq_triple   (bdq_triple[2]),
    .bout_valid   (bout_valid[2]),
    .bout_lane    (bout_lane[2]),
    .bout_flit    (bout_flit[2]),
    .bcr_credit   (bcr_credit[2]),
    .brel_valid   (brel_valid[2]),
    .brel_domain  (brel_domain[2]),
    .brel_set     (brel_set[2]),
    .brel_way     (brel_way[2])
  );

  amo_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .tick         (tick),
    .cfg_valid    (cfg_valid),
    .cfg_domain   (cfg_domain),
    .cfg_weight   (cfg_weight),
    .cfg_watchdog (cfg_watchdog),
    .bin_valid    (bin_valid[3]),
    .bin_domain   (bin_domain[3]),
    .bin_entry    (bin_entry[3]),
    .bdq_valid    (bdq_valid[3]),
    .bdq_release  (bdq_release[3]),
    .bdq_domain   (bdq_domain[3]),
    .bdq_triple   (bdq_triple[3]),
    .bout_valid   (bout_valid[3]),
    .bout_lane    (bout_lane[3]),
    .bout_flit    (bout_flit[3]),
    .bcr_credit   (bcr_credit[3]),
    .brel_valid   (brel_valid[3]),
    .brel_domain  (brel_domain[3]),
    .brel_set     (brel_set[3]),
    .brel_way     (brel_way[3])
  );

  // Crossbars
  logic [NUM_LANES-1:0] lin_valid;
  logic [LANE_IN_W-1:0] lin_flit [NUM_LANES];
  logic [NUM_LANES-1:0] lin_credit;
  logic [NUM_LANES-1:0] lrel_valid;
  logic [BANK_W-1:0]    lrel_bank [NUM_LANES];
  logic [DOMAIN_W-1:0]  lrel_domain [NUM_LANES];
  logic [SET_W-1:0]     lrel_set [NUM_LANES];
  logic [WAY_W-1:0]     lrel_way [NUM_LANES];

  stoat_xbar u_xbar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .bout_valid  (bout_valid),
    .bout_lane   (bout_lane),
    .bout_flit   (bout_flit),
    .bcr_credit  (bcr_credit),
    .brel_valid  (brel_valid),
    .brel_domain (brel_domain),
    .brel_set    (brel_set),
    .brel_way    (brel_way),
    .lin_valid   (lin_valid),
    .lin_flit    (lin_flit),
    .lin_credit  (lin_credit),
    .lrel_valid  (lrel_valid),
    .lrel_bank   (lrel_bank),
    .lrel_domain (lrel_domain),
    .lrel_set    (lrel_set),
    .lrel_way    (lrel_way)
  );

  // Fetch-op partition; its LLC port flops sit at its east edge
  logic [NUM_LANES-1:0] rsp_valid;
  logic [MRSP_W-1:0]    rsp_flit [NUM_LANES];
  logic [NUM_LANES-1:0] rsp_credit;

  amo_fop u_fop (
    .clk          (clk),
    .rst_n        (fop_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .lin0_valid   (lin_valid[0]),
    .lin0_flit    (lin_flit[0]),
    .lin0_credit  (lin_credit[0]),
    .lrel0_valid  (lrel_valid[0]),
    .lrel0_bank   (lrel_bank[0]),
    .lrel0_domain (lrel_domain[0]),
    .lrel0_set    (lrel_set[0]),
    .lrel0_way    (lrel_way[0]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_flit    (rsp_flit[0]),
    .rsp0_credit  (rsp_credit[0]),
    .llcq0_valid  (llcq0_valid),
    .llcq0_flit   (llcq0_flit),
    .llcq0_credit (llcq0_credit),
    .llcr0_valid  (llcr0_valid),
    .llcr0_tag    (llcr0_tag),
    .llcr0_flit   (llcr0_flit),
    .llcr0_credit (llcr0_credit),
    .lin1_valid   (lin_valid[1]),
    .lin1_flit    (lin_flit[1]),
    .lin1_credit  (lin_credit[1]),
    .lrel1_valid  (lrel_valid[1]),
    .lrel1_bank   (lrel_bank[1]),
    .lrel1_domain (lrel_domain[1]),
    .lrel1_set    (lrel_set[1]),
    .lrel1_way    (lrel_way[1]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_flit    (rsp_flit[1]),
    .rsp1_credit  (rsp_credit[1]),
    .llcq1_valid  (llcq1_valid),
    .llcq1_flit   (llcq1_flit),
    .llcq1_credit (llcq1_credit),
    .llcr1_valid  (llcr1_valid),
    .llcr1_tag    (llcr1_tag),
    .llcr1_flit   (llcr1_flit),
    .llcr1_credit (llcr1_credit)
  );

  // Response merge
  logic [NUM_LANES-1:0] mrsp_valid;
  logic [MRSP_W-1:0]    mrsp_flit [NUM_LANES];

  stoat_rsp u_rsp (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .rsp_valid    (rsp_valid),
    .rsp_flit     (rsp_flit),
    .rsp_credit   (rsp_credit),
    .answer_valid (answer_valid),
    .answer_flit  (answer_flit),
    .answer_taken (answer_taken),
    .mrsp_valid   (mrsp_valid),
    .mrsp_flit    (mrsp_flit),
    .mrsp_credit  ({mrsp1_credit, mrsp0_credit})
  );

  assign mrsp0_valid = mrsp_valid[0];
  assign mrsp0_flit = mrsp_flit[0];
  assign mrsp1_valid = mrsp_valid[1];
  assign mrsp1_flit = mrsp_flit[1];

  // Hold the top's own chains low until they are stitched
  assign scan_out[23:20] = 4'b0000;

endmodule
