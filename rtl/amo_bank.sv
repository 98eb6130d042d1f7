// Bank partition

module amo_bank
  import stoat_pkg::*;
(
  // Clock, reset and test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // Watchdog tick and configuration (west edge)
  input  logic                  tick,
  input  logic                  cfg_valid,
  input  logic [DOMAIN_W-1:0]   cfg_domain,
  input  logic [WEIGHT_W-1:0]   cfg_weight,
  input  logic [WATCHDOG_W-1:0] cfg_watchdog,

  // Bank bus (west edge)
  input  logic                  bin_valid,
  input  logic [DOMAIN_W-1:0]   bin_domain,
  input  logic [ENTRY_W-1:0]    bin_entry,

  // Dequeue notice (west edge)
  output logic                  bdq_valid,
  output logic                  bdq_release,
  output logic [DOMAIN_W-1:0]   bdq_domain,
  output logic                  bdq_triple,

  // Dispatch (east edge)
  output logic                  bout_valid,
  output logic                  bout_lane,
  output logic [DISPATCH_W-1:0] bout_flit,
  input  logic [NUM_LANES-1:0]  bcr_credit,

  // Lane releases (east edge)
  input  logic [NUM_LANES-1:0]          brel_valid,
  input  logic [NUM_LANES*DOMAIN_W-1:0] brel_domain,
  input  logic [NUM_LANES*SET_W-1:0]    brel_set,
  input  logic [NUM_LANES*WAY_W-1:0]    brel_way
);

  localparam int HEAD_COUNT_W = $clog2(HEAD_DEPTH + 1);

  logic reset_n_local;
  logic reset;

  // Input register outputs
  logic                  in_request;
  logic                  in_release;
  logic                  in_beat;
  logic [DOMAIN_W-1:0]   in_domain;
  logic [ENTRY_W-1:0]    in_entry;
  logic                  config_valid;
  logic [DOMAIN_W-1:0]   config_domain;
  logic [WEIGHT_W-1:0]   config_weight;
  logic [WATCHDOG_W-1:0] config_watchdog;
  logic                  tick_pulse;

  // Configuration
  logic [NUM_DOMAINS-1:0][WEIGHT_W-1:0]   weight;
  logic [NUM_DOMAINS-1:0][WATCHDOG_W-1:0] watchdog_time;

  // Queue
  logic                  new_valid;
  logic [DOMAIN_W-1:0]   new_domain;
  logic [ENTRY_W-1:0]    new_entry;
  logic [SET_W-1:0]      new_set;
  logic                  new_lane;
  logic [NUM_DOMAINS-1:0] staged;
  logic [ENTRY_W-1:0]    staged_beat;
  logic [ENTRY_W-1:0]    read_beat;
  logic [NUM_DOMAINS-1:0] stage_request;

  // Head buffers
  logic [NUM_DOMAINS-1:0][HEAD_COUNT_W-1:0] head_count;
  logic [NUM_DOMAINS-1:0]                 oldest_valid;
  logic [NUM_DOMAINS-1:0]                 oldest_ready;
  logic [NUM_DOMAINS-1:0][ENTRY_W-1:0]    oldest_entry;
  logic [NUM_DOMAINS-1:0][SET_W-1:0]      oldest_set;
  logic [NUM_DOMAINS-1:0][LOCK_SETS-1:0]  oldest_set_select;
  logic [NUM_DOMAINS-1:0]                 oldest_lane;
  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  oldest_match;
  logic [NUM_DOMAINS-1:0]                 oldest_acquire;
  logic [NUM_DOMAINS-1:0]                 oldest_cas;
  logic [NUM_DOMAINS-1:0]                 oldest_barrier;
  logic [NUM_DOMAINS-1:0]                 head_request;
  logic [NUM_DOMAINS-1:0][SET_W-1:0]      head_set;
  logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] head_tag;
  logic [NUM_DOMAINS-1:0]                 head_issue;
  logic [NUM_DOMAINS-1:0]                 head_result;
  logic [LOCK_WAYS-1:0]                   result_match;
  logic [NUM_DOMAINS-1:0]                 dequeue;
  logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] oldest_tag;

  // Release buffers
  logic [NUM_DOMAINS-1:0]                 release_request;
  logic [NUM_DOMAINS-1:0][SET_W-1:0]      release_set;
  logic [NUM_DOMAINS-1:0][LOCK_TAG_W-1:0] release_tag;
  logic [NUM_DOMAINS-1:0]                 release_issue;
  logic                                   release_result;
  logic                                   release_hit;
  logic [WAY_W-1:0]                       release_way;
  logic                                   answer_valid;
  logic                                   answer_hit;
  logic [WAY_W-1:0]                       answer_way;
  logic [SET_W-1:0]                       answer_set;
  logic                                   answer_lane;
  logic [DOMAIN_W-1:0]                    answer_domain;
  logic [EN_OPERAND_LO-1:0]               answer_payload;
  logic                                   answer_take;

  // Lock table
  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  row_valid;
  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  row_explicit;
  logic [DOMAIN_W-1:0]                    compare_domain;
  logic [SET_W-1:0]                       compare_set;
  logic [LOCK_WAYS-1:0]                   compare_explicit;
  logic                                   clear_valid;
  logic [DOMAIN_W-1:0]                    clear_domain;
  logic [SET_W-1:0]                       clear_set;
  logic [WAY_W-1:0]                       clear_way;

  // Scheduler and dispatch
  logic [NUM_DOMAINS-1:0]                 blocked;
  logic [NUM_DOMAINS-1:0]                 grant;
  logic [NUM_DOMAINS-1:0]                 allocate;
  logic [NUM_DOMAINS-1:0][LOCK_WAYS-1:0]  allocate_way;
  logic [NUM_DOMAINS-1:0]                 timeout_pending;
  logic [NUM_DOMAINS-1:0]                 timeout_take;
  logic                                   dispatch_open;
  logic [NUM_LANES-1:0]                   credit_one;
  logic [NUM_LANES-1:0]                   credit_three;
  logic                                   allocate_valid;
  logic [DOMAIN_W-1:0]                    allocate_domain;
  logic [SET_W-1:0]                       allocate_set;
  logic [WAY_W-1:0]                       allocate_index;
  logic [LOCK_TAG_W-1:0]                  allocate_tag;
  logic                                   cas_grant;
  logic                                   cas_timeout;
  logic [DOMAIN_W-1:0]                    cas_domain;

  // Register the reset input once
  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  assign reset = !reset_n_local;

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

  amo_bank_input u_input (
    .clk             (clk),
    .reset           (reset),
    .bin_valid       (bin_valid),
    .bin_domain      (bin_domain),
    .bin_entry       (bin_entry),
    .cfg_valid       (cfg_valid),
    .cfg_domain      (cfg_domain),
    .cfg_weight      (cfg_weight),
    .cfg_watchdog    (cfg_watchdog),
    .tick            (tick),
    .in_request      (in_request),
    .in_release      (in_release),
    .in_beat         (in_beat),
    .in_domain       (in_domain),
    .in_entry        (in_entry),
    .config_valid    (config_valid),
    .config_domain   (config_domain),
    .config_weight   (config_weight),
    .config_watchdog (config_watchdog),
    .tick_pulse      (tick_pulse)
  );

  amo_bank_config u_config (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .config_valid    (config_valid),
    .config_domain   (config_domain),
    .config_weight   (config_weight),
    .config_watchdog (config_watchdog),
    .weight          (weight),
    .watchdog_time   (watchdog_time)
  );

  amo_bank_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .in_request    (in_request),
    .in_beat       (in_beat),
    .in_domain     (in_domain),
    .in_entry      (in_entry),
    .head_count    (head_count),
    .stage_request (stage_request),
    .cas_grant     (cas_grant),
    .cas_timeout   (cas_timeout),
    .cas_domain    (cas_domain),
    .new_valid     (new_valid),
    .new_domain    (new_domain),
    .new_entry     (new_entry),
    .new_set       (new_set),
    .new_lane      (new_lane),
    .staged        (staged),
    .staged_beat   (staged_beat),
    .read_beat     (read_beat)
  );

  // Ask to stage a CAS128's first beat once its head can be granted
  // The request is registered to keep the lock-row read out of the queue's
  // read address; a head that leaves in this cycle does not ask.
  always_ff @(posedge clk) begin
    if (reset)
      stage_request <= '0;
    else
      stage_request <= oldest_valid & oldest_ready & oldest_cas & ~blocked & ~timeout_pending & ~dequeue;
  end

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_head
    amo_bank_head u_head (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (scan_en),
      .load           (new_valid && (new_domain == DOMAIN_W'(d))),
      .load_entry     (new_entry),
      .load_set       (new_set),
      .load_lane      (new_lane),
      .lookup_request (head_request[d]),
      .lookup_set     (head_set[d]),
      .lookup_tag     (head_tag[d]),
      .lookup_issue   (head_issue[d]),
      .result_valid   (head_result[d]),
      .result_match   (result_match),
      .dequeue        (dequeue[d]),
      .allocate       (allocate[d]),
      .allocate_way   (allocate_way[d]),
      .count          (head_count[d]),
      .oldest_valid   (oldest_valid[d]),
      .oldest_ready   (oldest_ready[d]),
      .oldest_entry   (oldest_entry[d]),
      .oldest_set     (oldest_set[d]),
      .oldest_set_select (oldest_set_select[d]),
      .oldest_lane    (oldest_lane[d]),
      .oldest_match   (oldest_match[d]),
      .oldest_acquire (oldest_acquire[d]),
      .oldest_cas     (oldest_cas[d]),
      .oldest_barrier (oldest_barrier[d])
    );
  end

  assign dequeue = grant | timeout_take;

  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++)
      oldest_tag[d] = line_tag(oldest_entry[d][EN_LINE_LO +: LINE_W]);
  end

  amo_bank_release u_release (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .in_release     (in_release),
    .in_domain      (in_domain),
    .in_entry       (in_entry),
    .lookup_request (release_request),
    .lookup_set     (release_set),
    .lookup_tag     (release_tag),
    .lookup_issue   (release_issue),
    .result_valid   (release_result),
    .result_hit     (release_hit),
    .result_way     (release_way),
    .answer_valid   (answer_valid),
    .answer_hit     (answer_hit),
    .answer_way     (answer_way),
    .answer_set     (answer_set),
    .answer_lane    (answer_lane),
    .answer_domain  (answer_domain),
    .answer_payload (answer_payload),
    .answer_take    (answer_take)
  );

  amo_bank_lookup u_lookup (
    .clk              (clk),
    .reset            (reset),
    .head_request     (head_request),
    .head_set         (head_set),
    .head_tag         (head_tag),
    .head_issue       (head_issue),
    .release_request  (release_request),
    .release_set      (release_set),
    .release_tag      (release_tag),
    .release_issue    (release_issue),
    .allocate_valid   (allocate_valid),
    .allocate_domain  (allocate_domain),
    .allocate_set     (allocate_set),
    .allocate_way     (allocate_index),
    .allocate_tag     (allocate_tag),
    .allocate         (allocate),
    .allocate_select  (allocate_way),
    .oldest_acquire   (oldest_acquire),
    .oldest_set       (oldest_set),
    .oldest_tag       (oldest_tag),
    .head_result      (head_result),
    .result_match     (result_match),
    .compare_domain   (compare_domain),
    .compare_set      (compare_set),
    .compare_explicit (compare_explicit),
    .release_result   (release_result),
    .release_hit      (release_hit),
    .release_way      (release_way),
    .clear_valid      (clear_valid),
    .clear_domain     (clear_domain),
    .clear_set        (clear_set),
    .clear_way        (clear_way)
  );

  amo_bank_lock u_lock (
    .clk               (clk),
    .reset             (reset),
    .brel_valid        (brel_valid),
    .brel_domain       (brel_domain),
    .brel_set          (brel_set),
    .brel_way          (brel_way),
    .clear_valid       (clear_valid),
    .clear_domain      (clear_domain),
    .clear_set         (clear_set),
    .clear_way         (clear_way),
    .allocate          (allocate),
    .allocate_way      (allocate_way),
    .allocate_explicit (oldest_acquire),
    .head_set_select   (oldest_set_select),
    .row_valid         (row_valid),
    .row_explicit      (row_explicit),
    .lookup_domain     (compare_domain),
    .lookup_set        (compare_set),
    .lookup_explicit   (compare_explicit)
  );

  amo_bank_sched u_sched (
    .clk             (clk),
    .reset           (reset),
    .oldest_valid    (oldest_valid),
    .oldest_ready    (oldest_ready),
    .oldest_match    (oldest_match),
    .oldest_lane     (oldest_lane),
    .oldest_acquire  (oldest_acquire),
    .oldest_cas      (oldest_cas),
    .oldest_barrier  (oldest_barrier),
    .row_valid       (row_valid),
    .row_explicit    (row_explicit),
    .timeout_pending (timeout_pending),
    .staged          (staged),
    .credit_one      (credit_one),
    .credit_three    (credit_three),
    .dispatch_open   (dispatch_open),
    .weight          (weight),
    .blocked         (blocked),
    .grant           (grant),
    .allocate        (allocate),
    .allocate_way    (allocate_way)
  );

  amo_bank_watchdog u_watchdog (
    .clk             (clk),
    .reset           (reset),
    .tick            (tick_pulse),
    .blocked         (blocked),
    .dequeue         (dequeue),
    .watchdog_time   (watchdog_time),
    .timeout_pending (timeout_pending)
  );

  amo_bank_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .bcr_credit      (bcr_credit),
    .grant           (grant),
    .allocate_way    (allocate_way),
    .oldest_valid    (oldest_valid),
    .oldest_entry    (oldest_entry),
    .oldest_set      (oldest_set),
    .oldest_lane     (oldest_lane),
    .oldest_acquire  (oldest_acquire),
    .oldest_cas      (oldest_cas),
    .oldest_barrier  (oldest_barrier),
    .timeout_pending (timeout_pending),
    .answer_valid    (answer_valid),
    .answer_hit      (answer_hit),
    .answer_way      (answer_way),
    .answer_set      (answer_set),
    .answer_lane     (answer_lane),
    .answer_domain   (answer_domain),
    .answer_payload  (answer_payload),
    .staged_beat     (staged_beat),
    .read_beat       (read_beat),
    .dispatch_open   (dispatch_open),
    .credit_one      (credit_one),
    .credit_three    (credit_three),
    .timeout_take    (timeout_take),
    .answer_take     (answer_take),
    .allocate_valid  (allocate_valid),
    .allocate_domain (allocate_domain),
    .allocate_set    (allocate_set),
    .allocate_index  (allocate_index),
    .allocate_tag    (allocate_tag),
    .cas_grant       (cas_grant),
    .cas_timeout     (cas_timeout),
    .cas_domain      (cas_domain),
    .bout_valid      (bout_valid),
    .bout_lane       (bout_lane),
    .bout_flit       (bout_flit),
    .bdq_valid       (bdq_valid),
    .bdq_release     (bdq_release),
    .bdq_domain      (bdq_domain),
    .bdq_triple      (bdq_triple)
  );

endmodule
