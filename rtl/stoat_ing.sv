// Ingress decode

module stoat_ing
  import stoat_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Mesh request ports
  input  logic [NUM_PORTS-1:0]  mreq_valid,
  input  logic [MREQ_W-1:0]     mreq_flit [NUM_PORTS],
  output logic [NUM_PORTS-1:0]  mreq_credit,

  // Bank buses
  output logic [NUM_BANKS-1:0]  bin_valid,
  output logic [DOMAIN_W-1:0]   bin_domain [NUM_BANKS],
  output logic [ENTRY_W-1:0]    bin_entry [NUM_BANKS],

  // Dequeue and release notices from the banks
  input  logic [NUM_BANKS-1:0]  bdq_valid,
  input  logic [NUM_BANKS-1:0]  bdq_release,
  input  logic [DOMAIN_W-1:0]   bdq_domain [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  bdq_triple,

  // Configuration broadcast
  output logic                  cfg_valid,
  output logic [DOMAIN_W-1:0]   cfg_domain,
  output logic [WEIGHT_W-1:0]   cfg_weight,
  output logic [WATCHDOG_W-1:0] cfg_watchdog,

  // Answers toward the response ports
  output logic [1:0]            answer_valid,
  output logic [MRSP_W-1:0]     answer_flit [2],
  input  logic [1:0]            answer_taken
);

  localparam int HEAD_W = RQ_OPERAND_LO + 64;
  localparam int NEED_W = LIMIT_W + 1;

  logic reset;

  // Register the reset locally
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Port buffers
  logic [NUM_PORTS-1:0] head_valid;
  logic [NUM_PORTS-1:0] head_triple;
  logic [NUM_PORTS-1:0] head_pop;
  logic [HEAD_W-1:0]    head_flit [NUM_PORTS];
  logic [BANK_W-1:0]    head_bank [NUM_PORTS];
  logic [DOMAIN_W-1:0]  head_domain [NUM_PORTS];
  logic [NUM_PORTS-1:0] head_cas;
  logic [NUM_PORTS-1:0] head_rel;
  logic [NUM_PORTS-1:0] head_config;
  logic [NUM_PORTS-1:0] head_error;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    stoat_ing_port u_port (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .mreq_valid  (mreq_valid[p]),
      .mreq_flit   (mreq_flit[p][HEAD_W-1:0]),
      .mreq_credit (mreq_credit[p]),
      .head_valid  (head_valid[p]),
      .head_triple (head_triple[p]),
      .head_flit   (head_flit[p]),
      .head_bank   (head_bank[p]),
      .head_domain (head_domain[p]),
      .head_cas    (head_cas[p]),
      .head_rel    (head_rel[p]),
      .head_config (head_config[p]),
      .head_error  (head_error[p]),
      .head_pop    (head_pop[p])
    );
  end

  // Decode fields
  logic [OPCODE_W-1:0]   opcode [NUM_PORTS];
  logic [DOMAIN_W-1:0]   domain [NUM_PORTS];
  logic [CORE_W-1:0]     core [NUM_PORTS];
  logic [TAG_W-1:0]      tag [NUM_PORTS];
  logic [ADDR_W-1:0]     address [NUM_PORTS];
  logic [63:0]           operand [NUM_PORTS];
  logic [LINE_W-1:0]     line [NUM_PORTS];
  logic [BANK_W-1:0]     bank [NUM_PORTS];
  logic [ENTRY_W-1:0]    entry [NUM_PORTS];
  logic [LIMIT_W-1:0]    field_limit [NUM_PORTS];
  logic [WEIGHT_W-1:0]   field_weight [NUM_PORTS];
  logic [WATCHDOG_W-1:0] field_watchdog [NUM_PORTS];
  logic [DOMAIN_W-1:0]   field_domain [NUM_PORTS];
  logic [NEED_W-1:0]     need [NUM_PORTS];

  logic [NUM_PORTS-1:0] is_cas;
  logic [NUM_PORTS-1:0] is_rel;
  logic [NUM_PORTS-1:0] is_config;
  logic [NUM_PORTS-1:0] config_write;
  logic [NUM_PORTS-1:0] is_error;
  logic [NUM_PORTS-1:0] is_queued;
  logic [NUM_PORTS-1:0] is_bound;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_decode
    assign opcode[p] = head_flit[p][RQ_OPCODE_LO +: OPCODE_W];
    assign domain[p] = head_domain[p];
    assign core[p] = head_flit[p][RQ_CORE_LO +: CORE_W];
    assign tag[p] = head_flit[p][RQ_TAG_LO +: TAG_W];
    assign address[p] = head_flit[p][RQ_ADDR_LO +: ADDR_W];
    assign operand[p] = head_flit[p][RQ_OPERAND_LO +: 64];
    assign line[p] = address[p][ADDR_W-1:6];
    assign bank[p] = head_bank[p];

    // Build the queue entry
    always_comb begin
      entry[p] = '0;
      entry[p][EN_OPCODE_LO +: OPCODE_W] = opcode[p];
      entry[p][EN_CORE_LO +: CORE_W] = core[p];
      entry[p][EN_TAG_LO +: TAG_W] = tag[p];
      entry[p][EN_LINE_LO +: LINE_W] = line[p];
      entry[p][EN_WORD_LO +: WORD_W] = address[p][5:3];
      entry[p][EN_OPERAND_LO +: 64] = operand[p];
    end

    // Configuration fields
    assign field_limit[p] = operand[p][CF_LIMIT_LO +: LIMIT_W];
    assign field_weight[p] = operand[p][CF_WEIGHT_LO +: WEIGHT_W];
    assign field_watchdog[p] = operand[p][CF_WATCHDOG_LO +: WATCHDOG_W];
    assign field_domain[p] = operand[p][CF_DOMAIN_LO +: DOMAIN_W];

    // Classify, from the class bits that the port buffer keeps
    assign is_cas[p] = head_cas[p];
    assign is_rel[p] = head_rel[p];
    assign is_config[p] = head_config[p];
    assign config_write[p] = operand[p][CF_WRITE];
    assign is_error[p] = head_error[p];
    assign is_bound[p] = ~is_error[p] & ~is_config[p];
    assign is_queued[p] = is_bound[p] & ~is_rel[p];
    assign need[p] = is_cas[p] ? NEED_W'(3) : NEED_W'(1);
  end

  // CAS128 data beats that follow an accepted head
  logic [1:0]          beats_left [NUM_PORTS];
  logic [NUM_PORTS-1:0] beats_forward;
  logic [BANK_W-1:0]   beats_bank [NUM_PORTS];
  logic [DOMAIN_W-1:0] beats_domain [NUM_PORTS];
  logic [NUM_PORTS-1:0] in_beats;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_beats_state
    assign in_beats[p] = beats_left[p] != 2'd0;
  end

  // A head is ready once decode is free, a CAS128 only with both data flits behind it
  logic [NUM_PORTS-1:0] candidate;
  logic [NUM_PORTS-1:0] bound;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_candidate
    assign candidate[p] = head_valid[p] & ~in_beats[p] & (~is_cas[p] | head_triple[p]);
    assign bound[p] = candidate[p] & is_bound[p];
  end

  // Alternate the favoured port on every contested resource
  logic favour;

  always_ff @(posedge clk) begin
    if (reset)
      favour <= 1'b0;
    else
      favour <= ~favour;
  end

  // Staging room per bank
  logic [1:0]           stage_count [NUM_BANKS];
  logic [NUM_BANKS-1:0] locked;
  logic [NUM_BANKS-1:0] solo_fits;
  logic [NUM_BANKS-1:0] pair_fits;
  logic [NUM_BANKS-1:0] cas_fits;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_room
    always_comb begin
      locked[b] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++)
        locked[b] |= in_beats[p] & beats_forward[p] & (beats_bank[p] == BANK_W'(b));
    end

    assign solo_fits[b] = ~locked[b] | (stage_count[b] < 2'd2);
    assign pair_fits[b] = locked[b] ? (stage_count[b] == 2'd0) : (stage_count[b] < 2'd2);
    assign cas_fits[b] = ~locked[b] & (stage_count[b] == 2'd0);
  end

  // Stall rules: staging room, answer room, one configuration per cycle
  logic [NUM_PORTS-1:0] own_fits;
  logic                 share_bank;
  logic                 share_fits;
  logic [NUM_PORTS-1:0] stage_ok;
  logic [NUM_PORTS-1:0] answer_ok;
  logic [NUM_PORTS-1:0] config_ok;
  logic [NUM_PORTS-1:0] go;
  logic [2:0]           answer_count;
  logic [2:0]           answer_free;

  assign answer_free = 3'(ANSWER_BUF_DEPTH) - answer_count;
  assign share_bank = bound[0] & bound[1] & (bank[0] == bank[1]);
  assign share_fits = share_bank & ~is_cas[0] & ~is_cas[1] & pair_fits[bank[0]];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_stall
    localparam int Q = 1 - p;

    assign own_fits[p] = is_cas[p] ? cas_fits[bank[p]] : solo_fits[bank[p]];
    assign stage_ok[p] = ~bound[p]
                       | (own_fits[p] & (~share_bank | share_fits | (favour == 1'(p)) | ~own_fits[Q]));
    assign answer_ok[p] = (answer_free >= 3'd2)
                        | ((answer_free == 3'd1) & (~candidate[Q] | (favour == 1'(p))));
    assign config_ok[p] = ~(is_config[p] & candidate[Q] & is_config[Q] & (favour != 1'(p)));
    assign go[p] = candidate[p] & stage_ok[p] & answer_ok[p] & config_ok[p];
    assign head_pop[p] = go[p] | in_beats[p];
  end

  // Queue occupancy per bank and domain: entries, and places left under the limit
  // The places left are kept as a register of their own, negative after a limit is
  // lowered below the occupancy, so that admission compares no sums in its cycle.
  localparam int ROOM_W = LIMIT_W + 1;
  localparam int STEP_W = 4;

  logic [LIMIT_W-1:0]       entry_count [NUM_BANKS][NUM_DOMAINS];
  logic signed [ROOM_W-1:0] room [NUM_BANKS][NUM_DOMAINS];
  // RELs of each bank and domain between admission and their answer's
  // release notice: the first holds the domain's own place in the bank's
  // release pool, each further one a shared place (amo_bank_release.sv)
  localparam int RELEASE_COUNT_W = $clog2(RELEASE_SHARED + 2);
  localparam int SHARED_W = $clog2(RELEASE_SHARED + 1);

  logic [RELEASE_COUNT_W-1:0] release_count [NUM_BANKS][NUM_DOMAINS];

  // Register the banks' notices, which then count in the cycle after they arrive
  // as before: each queue's registers are seen with its notice applied.
  logic [NUM_BANKS-1:0] notice_valid;
  logic [NUM_BANKS-1:0] notice_release;
  logic [DOMAIN_W-1:0]  notice_domain [NUM_BANKS];
  logic [NUM_BANKS-1:0] notice_triple;

  always_ff @(posedge clk) begin
    if (reset)
      notice_valid <= '0;
    else
      notice_valid <= bdq_valid;
    notice_release <= bdq_release;
    notice_domain <= bdq_domain;
    notice_triple <= bdq_triple;
  end

  // Compare places left, with the notice's freed entries, against a bound
  // The freed entries move the bound instead of the register, so each flag is a
  // compare of a register with a constant.
  function automatic logic seen_at_least(input logic signed [ROOM_W-1:0] places,
                                         input logic freed_one,
                                         input logic freed_three,
                                         input int threshold);
    if (freed_three)
      return places >= $signed(ROOM_W'(threshold - 3));
    else if (freed_one)
      return places >= $signed(ROOM_W'(threshold - 1));
    else
      return places >= $signed(ROOM_W'(threshold));
  endfunction

  // Occupancy as seen this cycle, and room flags, ahead of decode
  logic [NUM_DOMAINS-1:0] freed_one [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] freed_three [NUM_BANKS];
  logic [RELEASE_COUNT_W-1:0] release_seen [NUM_BANKS][NUM_DOMAINS];
  logic [NUM_DOMAINS-1:0] release_none [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] queue_empty [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] room_one [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] room_two [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] room_three [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] room_four [NUM_BANKS];
  logic [NUM_DOMAINS-1:0] room_six [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_flag_bank
    for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_flag_domain
      logic noticed;
      logic one;
      logic three;

      assign noticed = notice_valid[b] & (notice_domain[b] == DOMAIN_W'(d));
      assign one = noticed & ~notice_release[b] & ~notice_triple[b];
      assign three = noticed & ~notice_release[b] & notice_triple[b];
      assign freed_one[b][d] = one;
      assign freed_three[b][d] = three;
      assign release_seen[b][d] = release_count[b][d] - RELEASE_COUNT_W'(noticed & notice_release[b]);
      assign release_none[b][d] = (release_seen[b][d] == '0);

      // Test for an empty queue against the freed entries
      always_comb begin
        if (three)
          queue_empty[b][d] = entry_count[b][d] == LIMIT_W'(3);
        else if (one)
          queue_empty[b][d] = entry_count[b][d] == LIMIT_W'(1);
        else
          queue_empty[b][d] = entry_count[b][d] == '0;
      end

      assign room_one[b][d] = seen_at_least(room[b][d], one, three, 1);
      assign room_two[b][d] = seen_at_least(room[b][d], one, three, 2);
      assign room_three[b][d] = seen_at_least(room[b][d], one, three, 3);
      assign room_four[b][d] = seen_at_least(room[b][d], one, three, 4);
      assign room_six[b][d] = seen_at_least(room[b][d], one, three, 6);
    end
  end

  // Shared release places in use per bank, with the notice applied. These
  // come from registers alone, ahead of decode.
  logic [NUM_BANKS-1:0] shared_one;
  logic [NUM_BANKS-1:0] shared_two;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_shared
    logic [SHARED_W-1:0] shared_used;

    always_comb begin
      shared_used = '0;
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        if (release_seen[b][d] > RELEASE_COUNT_W'(1))
          shared_used = shared_used + SHARED_W'(release_seen[b][d] - RELEASE_COUNT_W'(1));
      end
    end

    assign shared_one[b] = (shared_used < SHARED_W'(RELEASE_SHARED));
    assign shared_two[b] = (shared_used < SHARED_W'(RELEASE_SHARED - 1));
  end

  // Admission against the limit; port 1 counts port 0 when both reach one queue
  logic [LIMIT_W-1:0]   limit [NUM_DOMAINS];
  logic [WEIGHT_W-1:0]  weight [NUM_DOMAINS];
  logic [WATCHDOG_W-1:0] watchdog [NUM_DOMAINS];
  logic [NUM_PORTS-1:0] fits_alone;
  logic                 fits_behind;
  logic                 same_queue;
  logic [NUM_PORTS-1:0] admit;
  logic [NUM_PORTS-1:0] release_own;
  logic                 release_first_shared;
  logic                 release_both_bank;
  logic [NUM_PORTS-1:0] release_free;
  logic [NUM_PORTS-1:0] release_take;
  logic [NUM_PORTS-1:0] to_bank;

  // Select every bank's flags for the port's domain while the bank is still being chosen
  logic [NUM_BANKS-1:0] fits_bank [NUM_PORTS];
  logic [NUM_BANKS-1:0] behind_bank;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_fits
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign fits_bank[p][b] = is_cas[p]
                             ? (room_three[b][domain[p]] | queue_empty[b][domain[p]])
                             : room_one[b][domain[p]];
      if (p == 1) begin : g_behind
        always_comb begin
          case ({is_cas[0], is_cas[1]})
            2'b00:   behind_bank[b] = room_two[b][domain[1]];
            2'b11:   behind_bank[b] = room_six[b][domain[1]];
            default: behind_bank[b] = room_four[b][domain[1]];
          endcase
        end
      end
    end

    assign fits_alone[p] = fits_bank[p][bank[p]];
  end

  assign same_queue = (bank[0] == bank[1]) & (domain[0] == domain[1]);
  assign fits_behind = behind_bank[bank[1]];
  assign admit[0] = go[0] & is_queued[0] & fits_alone[0];
  assign admit[1] = go[1] & is_queued[1] & ((same_queue & admit[0]) ? fits_behind : fits_alone[1]);

  // Release places: a REL takes its domain's own place in the bank if that
  // is free, else a shared place. Port 1 counts port 0's REL to the same bank:
  // it loses its own place to port 0 of the same domain, and needs a second
  // shared place when port 0 took one.
  assign release_own[0] = release_none[bank[0]][domain[0]];
  assign release_free[0] = release_own[0] | shared_one[bank[0]];
  assign release_first_shared = ~release_own[0];
  assign release_both_bank = (bank[0] == bank[1]) & go[0] & is_rel[0] & release_free[0];
  assign release_own[1] = release_none[bank[1]][domain[1]] & ~(same_queue & release_both_bank);
  assign release_free[1] = release_own[1]
                         | ((release_both_bank & release_first_shared) ? shared_two[bank[1]]
                                                                        : shared_one[bank[1]]);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_take
    assign release_take[p] = go[p] & is_rel[p] & release_free[p];
    assign to_bank[p] = admit[p] | release_take[p];
  end

  // Limit writes, at most one per cycle
  logic [NUM_PORTS-1:0] limit_write;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_limit_write
    assign limit_write[p] = go[p] & is_config[p] & config_write[p] & ~is_error[p];
  end

  // Entries that each outcome of admission takes: none, port 0, port 1, both
  // Each queue's next registers are worked out for all four outcomes from these and
  // the notice alone, so the late admission only selects among them.
  localparam int OUTCOMES = 4;

  logic signed [STEP_W-1:0] step_plain [OUTCOMES];
  logic signed [STEP_W-1:0] step_one [OUTCOMES];
  logic signed [STEP_W-1:0] step_three [OUTCOMES];

  logic [STEP_W-1:0] taken [OUTCOMES];

  assign taken[0] = '0;
  assign taken[1] = STEP_W'(need[0]);
  assign taken[2] = STEP_W'(need[1]);
  assign taken[3] = STEP_W'(need[0]) + STEP_W'(need[1]);

  always_comb begin
    for (int j = 0; j < OUTCOMES; j++) begin
      step_plain[j] = $signed(STEP_W'(0) - taken[j]);
      step_one[j] = $signed(STEP_W'(1) - taken[j]);
      step_three[j] = $signed(STEP_W'(3) - taken[j]);
    end
  end

  // Places left after a limit write, per bank and port for the port's target domain
  // A new limit applies from the next cycle, so the written queue's places left
  // become the new limit less its occupancy after this cycle's admissions. Each port
  // works out its own, so that the limit write only selects.
  logic signed [ROOM_W-1:0] limit_option [NUM_PORTS][NUM_BANKS][OUTCOMES];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_limit_port
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_limit_bank
      logic [LIMIT_W-1:0]       count_target;
      logic                     one_target;
      logic                     three_target;
      logic signed [ROOM_W-1:0] base_target;

      assign count_target = entry_count[b][field_domain[p]];
      assign one_target = freed_one[b][field_domain[p]];
      assign three_target = freed_three[b][field_domain[p]];
      assign base_target = $signed(ROOM_W'(field_limit[p]) - ROOM_W'(count_target));

      for (genvar j = 0; j < OUTCOMES; j++) begin : g_option
        logic signed [STEP_W-1:0] step;

        assign step = three_target ? step_three[j] : (one_target ? step_one[j] : step_plain[j]);
        assign limit_option[p][b][j] = base_target + {{(ROOM_W - STEP_W){step[STEP_W-1]}}, step};
      end
    end
  end

  // Update occupancy, places left and release counts
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_count_bank
    for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_count_domain
      logic [1:0]               release_here;

      // Repeat the admission check with this queue's own flags
      // Only the go signals then reach every queue, not the muxed admissions.
      logic [NUM_PORTS-1:0] here;
      logic [NUM_PORTS-1:0] hit;
      logic                 fits_first;
      logic                 fits_second;
      logic                 behind_here;

      for (genvar p = 0; p < NUM_PORTS; p++) begin : g_here
        assign here[p] = (bank[p] == BANK_W'(b)) & (domain[p] == DOMAIN_W'(d));
      end

      always_comb begin
        case ({is_cas[0], is_cas[1]})
          2'b00:   behind_here = room_two[b][d];
          2'b11:   behind_here = room_six[b][d];
          default: behind_here = room_four[b][d];
        endcase
      end

      assign fits_first = is_cas[0] ? (room_three[b][d] | queue_empty[b][d]) : room_one[b][d];
      assign fits_second = is_cas[1] ? (room_three[b][d] | queue_empty[b][d]) : room_one[b][d];
      assign hit[0] = here[0] & go[0] & is_queued[0] & fits_first;
      assign hit[1] = here[1] & go[1] & is_queued[1] & (hit[0] ? behind_here : fits_second);

      assign release_here = 2'(here[0] & release_take[0]) + 2'(here[1] & release_take[1]);

      // Work out each outcome from the registers and the notice
      logic signed [ROOM_W-1:0] room_option [OUTCOMES];
      logic [LIMIT_W-1:0]       count_option [OUTCOMES];

      for (genvar j = 0; j < OUTCOMES; j++) begin : g_option
        logic signed [STEP_W-1:0] step;

        assign step = freed_three[b][d] ? step_three[j]
                    : (freed_one[b][d] ? step_one[j] : step_plain[j]);
        assign room_option[j] = room[b][d] + {{(ROOM_W - STEP_W){step[STEP_W-1]}}, step};
        assign count_option[j] = entry_count[b][d] - {{(LIMIT_W - STEP_W){step[STEP_W-1]}}, step};
      end

      // Select the outcome by the late hits, a limit write by its domain
      logic [NUM_PORTS-1:0]     limit_here;
      logic [LIMIT_W-1:0]       count_next;
      logic signed [ROOM_W-1:0] room_next;

      for (genvar p = 0; p < NUM_PORTS; p++) begin : g_limit_here
        assign limit_here[p] = limit_write[p] & (field_domain[p] == DOMAIN_W'(d));
      end

      assign count_next = count_option[hit];

      always_comb begin
        if (limit_here[1])
          room_next = limit_option[1][b][hit];
        else if (limit_here[0])
          room_next = limit_option[0][b][hit];
        else
          room_next = room_option[hit];
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_count[b][d] <= '0;
          room[b][d] <= $signed(ROOM_W'(LIMIT_RESET));
          release_count[b][d] <= '0;
        end else begin
          entry_count[b][d] <= count_next;
          room[b][d] <= room_next;
          release_count[b][d] <= release_seen[b][d] + RELEASE_COUNT_W'(release_here);
        end
      end
    end
  end

  // Track the data beats of each CAS128 head
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_beats
    always_ff @(posedge clk) begin
      if (reset) begin
        beats_left[p] <= 2'd0;
        beats_forward[p] <= 1'b0;
        beats_bank[p] <= '0;
        beats_domain[p] <= '0;
      end else if (go[p] & is_cas[p]) begin
        beats_left[p] <= 2'd2;
        beats_forward[p] <= admit[p];
        beats_bank[p] <= bank[p];
        beats_domain[p] <= domain[p];
      end else if (in_beats[p]) begin
        beats_left[p] <= beats_left[p] - 2'd1;
      end
    end
  end

  // Staging and bank buses
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_stage
    logic [NUM_PORTS-1:0] arrive_valid;
    logic                 beat_valid;
    logic [DOMAIN_W-1:0]  beat_domain;
    logic [ENTRY_W-1:0]   beat_entry;

    always_comb begin
      beat_valid = 1'b0;
      beat_domain = beats_domain[0];
      beat_entry = head_flit[0][ENTRY_W-1:0];
      for (int p = 0; p < NUM_PORTS; p++) begin
        arrive_valid[p] = to_bank[p] & (bank[p] == BANK_W'(b));
        if (in_beats[p] & beats_forward[p] & (beats_bank[p] == BANK_W'(b))) begin
          beat_valid = 1'b1;
          beat_domain = beats_domain[p];
          beat_entry = head_flit[p][ENTRY_W-1:0];
        end
      end
    end

    stoat_ing_stage u_stage (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .arrive_hint   ((bound[0] & (bank[0] == BANK_W'(b))) | (bound[1] & (bank[1] == BANK_W'(b)))),
      .arrive_valid  (arrive_valid),
      .arrive_domain (domain),
      .arrive_entry  (entry),
      .beat_valid    (beat_valid),
      .beat_domain   (beat_domain),
      .beat_entry    (beat_entry),
      .stage_count   (stage_count[b]),
      .bin_valid     (bin_valid[b]),
      .bin_domain    (bin_domain[b]),
      .bin_entry     (bin_entry[b])
    );
  end

  // Configuration: one port per cycle writes
  logic config_valid;
  logic config_port;

  assign config_port = go[1] & is_config[1];
  assign config_valid = go[config_port] & is_config[config_port] & config_write[config_port]
                      & ~is_error[config_port];

  stoat_ing_config u_config (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (config_valid),
    .write_domain   (field_domain[config_port]),
    .write_limit    (field_limit[config_port]),
    .write_weight   (field_weight[config_port]),
    .write_watchdog (field_watchdog[config_port]),
    .limit          (limit),
    .weight         (weight),
    .watchdog       (watchdog),
    .cfg_valid      (cfg_valid),
    .cfg_domain     (cfg_domain),
    .cfg_weight     (cfg_weight),
    .cfg_watchdog   (cfg_watchdog)
  );

  // Answers: RETRY, ERROR or configuration
  logic [NUM_PORTS-1:0] answer_write;
  logic [2:0]           answer_status [NUM_PORTS];
  logic [27:0]          answer_value [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_answer
    logic [DOMAIN_W-1:0] target;

    assign target = field_domain[p];
    assign answer_write[p] = go[p] & ~to_bank[p];

    // Status by cause
    always_comb begin
      if (is_error[p])
        answer_status[p] = ST_ERROR;
      else if (is_config[p])
        answer_status[p] = ST_OK;
      else
        answer_status[p] = ST_RETRY;
    end

    // Configuration fields after the operation, else zero
    always_comb begin
      if (is_error[p] | ~is_config[p])
        answer_value[p] = '0;
      else if (config_write[p])
        answer_value[p] = {target, field_watchdog[p], field_weight[p], field_limit[p]};
      else
        answer_value[p] = {target, watchdog[target], weight[target], limit[target]};
    end
  end

  stoat_ing_answer u_answer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_hint   (candidate != '0),
    .write_valid  (answer_write),
    .write_status (answer_status),
    .write_core   (core),
    .write_tag    (tag),
    .write_domain (domain),
    .write_opcode (opcode),
    .write_value  (answer_value),
    .answer_count (answer_count),
    .read_valid   (answer_valid),
    .read_flit    (answer_flit),
    .read_count   (answer_taken)
  );

endmodule
