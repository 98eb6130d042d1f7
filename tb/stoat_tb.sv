// Stoat-AMO top-level testbench

`timescale 1ns/1ps

module stoat_tb;

  import stoat_pkg::*;
  import stoat_model::*;

  // Edges the block may take to act on a reset, and the first credits after it
  localparam int RESET_GRACE  = 6;
  localparam int FIRST_CREDIT = 8;

  // Domains of the directed runs
  localparam int VICTIM_DOMAIN  = 2;
  localparam int HAMMER_DOMAIN  = 5;
  localparam int OPCODE_DOMAIN  = 1;
  localparam int LIMIT_DOMAIN   = 3;
  localparam int RELEASE_DOMAIN = 4;

  // Run settings
  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle_limit;
  int     reset_length;

  // Clocks, reset and test pins
  logic        clk;
  logic        ref_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  // Block ports by interface, index = port or lane
  logic         mreq_valid  [2];
  logic [159:0] mreq_flit   [2];
  logic         mreq_credit [2];
  logic         mrsp_valid  [2];
  logic [127:0] mrsp_flit   [2];
  logic         mrsp_credit [2];
  logic         llcq_valid  [2];
  logic [127:0] llcq_flit   [2];
  logic         llcq_credit [2];
  logic         llcr_valid  [2];
  logic [5:0]   llcr_tag    [2];
  logic [127:0] llcr_flit   [2];
  logic         llcr_credit [2];

  // Neighbour settings, switchable per run
  int   sender_gap_percent   [2];
  logic sender_hold          [2];
  logic sender_cas_eager     [2];
  int   response_depth       [2];
  int   response_drain_min   [2];
  int   response_drain_max   [2];
  int   response_withhold    [2];
  logic response_hold        [2];
  int   llc_command_depth    [2];
  int   llc_command_delay    [2];
  int   llc_latency_min      [2];
  int   llc_latency_max      [2];
  int   llc_withhold         [2];
  logic llc_hold             [2];
  int   llc_return_depth     [2];
  logic [63:0] llc_hold_tags [2];
  int   llc_held             [2];

  // Bench state
  Model   model;
  longint cycle;
  bit     judging;
  int     reset_cycles_seen;
  longint reset_release_cycle;
  longint first_credit_cycle [2];
  longint first_return_credit_cycle [2];
  longint first_mesh_credit_cycle [2];
  longint first_llc_credit_cycle [2];
  longint heads_seen;
  longint heads_port [2];
  longint llcq_flits [2];
  longint llcq_paired [2];
  longint llcq_reads [2];
  longint llcq_beats [2];
  int     llc_open [2];
  bit     llc_tag_log [2];
  int     llc_tags_seen [2][$];
  int     llc_open_max [2];
  bit     llc_read_log [2];
  logic [37:0] llc_read_lines [2][$];
  longint llc_read_cycles [2][$];
  longint bench_errors_before;
  int     tag_next [128];
  bit     pending_key [bit [14:0]];
  int     cases_passed;
  int     reset_count;
  bit     stalled;

  // Sender state
  Request send_queue [2][$];
  Request on_pins [2][$];
  int     send_credits [2];
  int     data_left [2];
  Request data_request [2];
  int     monitor_data_left [2];

  // Receiver state
  bit     response_armed [2];
  int     response_free [2];
  int     response_credits_out [2];
  longint response_drain [2][$];

  // The block
  stoat_amo dut (
    .clk          (clk),
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mreq0_valid  (mreq_valid[0]),
    .mreq0_flit   (mreq_flit[0]),
    .mreq0_credit (mreq_credit[0]),
    .mreq1_valid  (mreq_valid[1]),
    .mreq1_flit   (mreq_flit[1]),
    .mreq1_credit (mreq_credit[1]),
    .mrsp0_valid  (mrsp_valid[0]),
    .mrsp0_flit   (mrsp_flit[0]),
    .mrsp0_credit (mrsp_credit[0]),
    .mrsp1_valid  (mrsp_valid[1]),
    .mrsp1_flit   (mrsp_flit[1]),
    .mrsp1_credit (mrsp_credit[1]),
    .llcq0_valid  (llcq_valid[0]),
    .llcq0_flit   (llcq_flit[0]),
    .llcq0_credit (llcq_credit[0]),
    .llcq1_valid  (llcq_valid[1]),
    .llcq1_flit   (llcq_flit[1]),
    .llcq1_credit (llcq_credit[1]),
    .llcr0_valid  (llcr_valid[0]),
    .llcr0_tag    (llcr_tag[0]),
    .llcr0_flit   (llcr_flit[0]),
    .llcr0_credit (llcr_credit[0]),
    .llcr1_valid  (llcr_valid[1]),
    .llcr1_tag    (llcr_tag[1]),
    .llcr1_flit   (llcr_flit[1]),
    .llcr1_credit (llcr_credit[1])
  );

  // LLC slices, one per lane
  stoat_llc_model u_llc0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane             (0),
    .cycle            (cycle),
    .command_depth    (llc_command_depth[0]),
    .command_delay_max (llc_command_delay[0]),
    .latency_min      (llc_latency_min[0]),
    .latency_max      (llc_latency_max[0]),
    .withhold_percent (llc_withhold[0]),
    .withhold_all     (llc_hold[0]),
    .return_depth     (llc_return_depth[0]),
    .hold_tags        (llc_hold_tags[0]),
    .llcq_valid       (llcq_valid[0]),
    .llcq_flit        (llcq_flit[0]),
    .llcq_credit      (llcq_credit[0]),
    .llcr_valid       (llcr_valid[0]),
    .llcr_tag         (llcr_tag[0]),
    .llcr_flit        (llcr_flit[0]),
    .llcr_credit      (llcr_credit[0]),
    .held             (llc_held[0])
  );

  stoat_llc_model u_llc1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane             (1),
    .cycle            (cycle),
    .command_depth    (llc_command_depth[1]),
    .command_delay_max (llc_command_delay[1]),
    .latency_min      (llc_latency_min[1]),
    .latency_max      (llc_latency_max[1]),
    .withhold_percent (llc_withhold[1]),
    .withhold_all     (llc_hold[1]),
    .return_depth     (llc_return_depth[1]),
    .hold_tags        (llc_hold_tags[1]),
    .llcq_valid       (llcq_valid[1]),
    .llcq_flit        (llcq_flit[1]),
    .llcq_credit      (llcq_credit[1]),
    .llcr_valid       (llcr_valid[1]),
    .llcr_tag         (llcr_tag[1]),
    .llcr_flit        (llcr_flit[1]),
    .llcr_credit      (llcr_credit[1]),
    .held             (llc_held[1])
  );

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run the reference clock apart from clk
  initial begin
    ref_clk = 1'b0;
    #3.3;
    forever #5.0 ref_clk = ~ref_clk;
  end

  // ------------------------------------------------------------------
  // Mesh request senders

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        send_credits[p] = 0;
        data_left[p] = 0;
        mreq_valid[p] <= 1'b0;
        mreq_flit[p] <= '0;
      end else begin
        if (mreq_credit[p]) begin
          send_credits[p]++;
          if (send_credits[p] > MREQ_BUF_DEPTH)
            report_error(cycle, $sformatf("mreq%0d credits above the input buffer depth %0d", p, MREQ_BUF_DEPTH));
        end
        mreq_valid[p] <= 1'b0;

        // Send a CAS128's data flits as the port's next two flits. An eager sender
        // sends the head with one credit and each data flit when it has a credit,
        // with cycles without valid between them (Stoat-AMO interface, Mesh request flits).
        if (data_left[p] > 0 && (send_credits[p] > 0 || !sender_cas_eager[p]) &&
            $urandom_range(99) >= sender_gap_percent[p]) begin
          logic [159:0] flit;
          flit = {$urandom(), 128'd0};
          flit[127:0] = (data_left[p] == 2) ? data_request[p].compare_value : data_request[p].swap_value;
          if (send_credits[p] == 0)
            report_error(cycle, $sformatf("mreq%0d bench sender out of credits inside a CAS128", p));
          send_credits[p]--;
          data_left[p]--;
          mreq_valid[p] <= 1'b1;
          mreq_flit[p] <= flit;
        end else if (data_left[p] == 0 && send_queue[p].size() > 0 && !sender_hold[p] &&
                     send_queue[p][0].not_before <= cycle &&
                     $urandom_range(99) >= sender_gap_percent[p]) begin
          Request r;
          int needed;
          r = send_queue[p][0];
          needed = (r.opcode == OP_CAS128 && !sender_cas_eager[p]) ? 3 : 1;
          if (send_credits[p] >= needed) begin
            void'(send_queue[p].pop_front());
            send_credits[p]--;
            mreq_valid[p] <= 1'b1;
            mreq_flit[p] <= r.head_flit();
            on_pins[p].push_back(r);
            if (r.opcode == OP_CAS128) begin
              data_left[p] = 2;
              data_request[p] = r;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Pin monitor, response receivers and scoreboard calls

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("[%0d] bench watchdog: run exceeded %0d cycles", cycle, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      // Start the reset: drop the link state and the model's view
      if (reset_cycles_seen == 0 && judging)
        model.reset(cycle);
      reset_cycles_seen++;
      for (int p = 0; p < 2; p++) begin
        response_free[p] = response_depth[p];
        response_credits_out[p] = 0;
        response_armed[p] = 0;
        response_drain[p].delete();
        on_pins[p].delete();
        monitor_data_left[p] = 0;
        mrsp_credit[p] <= 1'b0;
        first_credit_cycle[p] = -1;
        first_return_credit_cycle[p] = -1;
        first_mesh_credit_cycle[p] = -1;
        first_llc_credit_cycle[p] = -1;
        llc_open[p] = 0;
      end

      // Check that nothing leaves the block once reset has acted
      if (reset_cycles_seen > RESET_GRACE) begin
        judging = 1;
        for (int p = 0; p < 2; p++) begin
          if (mreq_credit[p] || mrsp_valid[p] || llcq_valid[p] || llcr_credit[p])
            report_error(cycle, $sformatf("port %0d: credit or valid out of the block in reset (mreq_credit %0d mrsp_valid %0d llcq_valid %0d llcr_credit %0d)",
                                          p, mreq_credit[p], mrsp_valid[p], llcq_valid[p], llcr_credit[p]));
        end
      end
      reset_release_cycle = cycle + 1;
    end else begin
      reset_cycles_seen = 0;
      if (judging) begin
        for (int p = 0; p < 2; p++) begin
          // First credits within the specification's cycles after reset
          if (mreq_credit[p] && first_credit_cycle[p] < 0)
            first_credit_cycle[p] = cycle;
          if (llcr_credit[p] && first_return_credit_cycle[p] < 0)
            first_return_credit_cycle[p] = cycle;
          if (mrsp_credit[p] && first_mesh_credit_cycle[p] < 0)
            first_mesh_credit_cycle[p] = cycle;
          if (llcq_credit[p] && first_llc_credit_cycle[p] < 0)
            first_llc_credit_cycle[p] = cycle;
          if (cycle == reset_release_cycle + FIRST_CREDIT) begin
            if (first_credit_cycle[p] < 0)
              report_error(cycle, $sformatf("no mreq%0d credit within %0d cycles after reset", p, FIRST_CREDIT));
            if (first_return_credit_cycle[p] < 0)
              report_error(cycle, $sformatf("no llcr%0d credit within %0d cycles after reset", p, FIRST_CREDIT));
          end

          // Head and data flits at the request pins
          if (mreq_valid[p]) begin
            if (monitor_data_left[p] > 0) begin
              monitor_data_left[p]--;
            end else if (on_pins[p].size() == 0) begin
              report_error(cycle, $sformatf("mreq%0d bench flit with no request", p));
            end else begin
              Request r;
              r = on_pins[p].pop_front();
              if (mreq_flit[p] != r.head_flit())
                report_error(cycle, $sformatf("mreq%0d bench head flit differs from its request", p));
              pending_key.delete(r.key());
              model.arrive(r, cycle);
              heads_seen++;
              heads_port[p]++;
              if (r.opcode == OP_CAS128)
                monitor_data_left[p] = 2;
            end
          end
        end

        // LLC ports
        for (int l = 0; l < 2; l++) begin
          if (llcq_valid[l]) begin
            llcq_flits[l]++;
            if (llcq_flit[l][LQ_RD_VALID])
              llcq_reads[l]++;
            if (llcq_flit[l][LQ_WB_VALID])
              llcq_beats[l]++;
            if (llcq_flit[l][LQ_RD_VALID] && llcq_flit[l][LQ_WB_VALID])
              llcq_paired[l]++;

            // Count reads not yet closed by their last write-back beat
            if (llcq_flit[l][LQ_WB_VALID] && llcq_flit[l][LQ_WB_LAST])
              llc_open[l]--;
            if (llcq_flit[l][LQ_RD_VALID]) begin
              llc_open[l]++;
              if (llc_tag_log[l])
                llc_tags_seen[l].push_back(int'(llcq_flit[l][LQ_RD_TAG_LO +: LLC_TAG_W]));
              // The lane sends its reads in dispatch order, so this log is the grant order
              if (llc_read_log[l]) begin
                logic [39:0] read_address;
                read_address = llcq_flit[l][LQ_RD_ADDR_LO +: 40];
                llc_read_lines[l].push_back(read_address[39:2]);
                llc_read_cycles[l].push_back(cycle);
              end
            end
            if (llc_open[l] > llc_open_max[l])
              llc_open_max[l] = llc_open[l];
            model.llc_command(l, llcq_flit[l], cycle);
          end
          if (llcr_valid[l])
            model.llc_return(l, llcr_tag[l], cycle);
        end
      end

      // Mesh response receivers
      for (int p = 0; p < 2; p++) begin
        // Issue credits only after the block's first mreq credit on this port
        if (mreq_credit[p])
          response_armed[p] = 1;
        if (mrsp_valid[p]) begin
          int drain;
          // The first flit of a granted CAS128 leaves only with two mesh credits
          if (mrsp_flit[p][RS_OPCODE_LO +: OPCODE_W] == OP_CAS128 && !mrsp_flit[p][RS_SECOND] &&
              (mrsp_flit[p][RS_STATUS_LO +: 3] == ST_OK || mrsp_flit[p][RS_STATUS_LO +: 3] == ST_FAIL) &&
              response_credits_out[p] < 2)
            report_error(cycle, $sformatf("mrsp%0d CAS128 first flit with %0d mesh credits held", p, response_credits_out[p]));
          if (response_credits_out[p] == 0)
            report_error(cycle, $sformatf("mrsp%0d flit without a credit", p));
          else
            response_credits_out[p]--;
          if (judging)
            model.answer(p, mrsp_flit[p], cycle);
          drain = response_drain_min[p];
          if (response_drain_max[p] > response_drain_min[p])
            drain += $urandom_range(response_drain_max[p] - response_drain_min[p]);
          response_drain[p].push_back(cycle + drain);
        end
        while (response_drain[p].size() > 0 && response_drain[p][0] <= cycle) begin
          void'(response_drain[p].pop_front());
          response_free[p]++;
        end
        mrsp_credit[p] <= 1'b0;
        if (response_armed[p] && response_free[p] > 0 && !response_hold[p] &&
            $urandom_range(99) >= response_withhold[p]) begin
          mrsp_credit[p] <= 1'b1;
          response_free[p]--;
          response_credits_out[p]++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Request helpers

  function automatic int core_of(input int domain, input int k);
    return domain * 12 + (k % 12);
  endfunction

  function automatic logic [7:0] allocate_tag(input int core);
    for (int i = 0; i < 256; i++) begin
      logic [7:0] tag;
      tag = tag_next[core][7:0];
      tag_next[core]++;
      if (!model.key_busy({core[6:0], tag}) && !pending_key.exists({core[6:0], tag})) begin
        pending_key[{core[6:0], tag}] = 1;
        return tag;
      end
    end
    report_error(cycle, $sformatf("bench: core %0d has no free tag", core));
    return 8'd0;
  endfunction

  function automatic Request make(input int opcode, input int domain, input int core,
                                  input logic [43:0] address, input logic [63:0] operand);
    Request r;
    r = new();
    r.opcode = opcode[3:0];
    r.domain = domain[2:0];
    r.core = core[6:0];
    r.tag = allocate_tag(core);
    r.address = address;
    r.operand = operand;
    r.filler = $urandom();
    return r;
  endfunction

  function automatic Request make_cas(input int domain, input int core, input logic [43:0] address,
                                     input logic [127:0] compare_value, input logic [127:0] swap_value);
    Request r;
    r = make(OP_CAS128, domain, core, address, {$urandom(), $urandom()});
    r.compare_value = compare_value;
    r.swap_value = swap_value;
    return r;
  endfunction

  function automatic void expect_status(Request r, input logic [2:0] status);
    r.check_status = 1;
    r.wanted_status = status;
  endfunction

  function automatic void send(Request r, input int port);
    r.port = port;
    send_queue[port].push_back(r);
  endfunction

  function automatic void send_at(Request r, input int port, input longint at_cycle);
    r.not_before = at_cycle;
    send(r, port);
  endfunction

  // A line of a domain at a chosen bank, set and lane
  function automatic logic [37:0] pick_line(input int domain, input int bank, input int set,
                                            input int lane, input int index);
    logic [31:0] tag;
    logic [37:0] line;
    for (int k = 0; k < 2; k++) begin
      tag = {domain[2:0], 1'b1, k[3:0], index[23:0]};
      line = line_from_hash(bank[1:0], set[3:0], tag);
      if (line_lane(line) == lane[0]) begin
        if (line_bank(line) != bank[1:0] || line_set(line) != set[3:0])
          report_error(cycle, "bench: line hash does not invert");
        return line;
      end
    end
    report_error(cycle, "bench: no line for the lane");
    return line;
  endfunction

  function automatic logic [43:0] word_address(input logic [37:0] line, input int word);
    return {line, word[2:0], 3'b000};
  endfunction

  function automatic logic [43:0] pair_address(input logic [37:0] line, input int pair);
    return {line, pair[1:0], 4'b0000};
  endfunction

  function automatic logic [63:0] random_operand();
    case ($urandom_range(5))
      0: return {$urandom(), $urandom()};
      1: return 64'($urandom_range(20));
      2: return -64'($urandom_range(20));
      3: return {1'b1, 31'($urandom()), $urandom()};
      4: return {1'b0, 31'($urandom()), $urandom()};
      default: return {32'd0, $urandom()};
    endcase
  endfunction

  function automatic logic [63:0] config_operand(input bit write, input int domain, input int limit,
                                                 input int weight, input int watchdog);
    logic [63:0] operand;
    operand = {$urandom(), $urandom()} & 64'h78FF_FFFF_0000_F0E0;
    operand[CF_WRITE] = write;
    operand[CF_DOMAIN_LO +: DOMAIN_W] = domain[2:0];
    operand[CF_LIMIT_LO +: LIMIT_W] = limit[4:0];
    operand[CF_WEIGHT_LO +: WEIGHT_W] = weight[3:0];
    operand[CF_WATCHDOG_LO +: WATCHDOG_W] = watchdog[15:0];
    return operand;
  endfunction

  function automatic logic [63:0] barrier_operand(input int barrier, input int participants);
    logic [63:0] operand;
    operand = {$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFF_00E0;
    operand[BR_ID_LO +: BARRIER_W] = barrier[4:0];
    operand[BR_COUNT_LO +: COUNT_W] = participants[7:0];
    return operand;
  endfunction

  // Barrier lines: one address per (domain, barrier)
  function automatic logic [37:0] barrier_line(input int domain, input int barrier);
    return pick_line(domain, barrier % 4, (domain + barrier) % 16, (domain + barrier) % 2,
                     24'h200000 + domain * 32 + barrier);
  endfunction

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(Request r, input int limit_cycles);
    int waited;
    int resets;
    waited = 0;
    resets = reset_count;
    if (stalled && limit_cycles > 300)
      limit_cycles = 300;
    while (!r.answered && waited < limit_cycles && resets == reset_count) begin
      @(posedge clk);
      waited++;
    end
    if (!r.answered && resets == reset_count)
      stalled = 1;
    if (!r.answered && resets == reset_count)
      report_error(cycle, $sformatf("no answer within %0d cycles: %s", limit_cycles, r.describe()));
  endtask

  task automatic wait_all(Request list [$], input int limit_cycles);
    foreach (list[i])
      wait_done(list[i], limit_cycles);
  endtask

  // Send, wait and check one request
  task automatic run_one(Request r, input int port, input logic [2:0] status);
    expect_status(r, status);
    send(r, port);
    wait_done(r, 4000);
  endtask

  task automatic check_first_value(Request r, input logic [63:0] value, input string what);
    if (r.answered && r.first_value != value)
      report_error(cycle, $sformatf("%s: value %h, want %h", what, r.first_value, value));
  endtask

  function automatic bit senders_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 &&
           on_pins[0].size() == 0 && on_pins[1].size() == 0 &&
           data_left[0] == 0 && data_left[1] == 0;
  endfunction

  // Wait until every request is answered and every beat matched
  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((!senders_idle() || model.outstanding_count() > 0 || model.beats_pending() > 0 ||
            llc_held[0] > 0 || llc_held[1] > 0) &&
           waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    model.drain_check(cycle);
  endtask

  // Neighbours at full speed: LLC round trip 1 to 4 cycles, credits back in the next cycle
  task automatic neighbours_fast();
    for (int p = 0; p < 2; p++) begin
      sender_gap_percent[p] = 0;
      sender_hold[p] = 0;
      sender_cas_eager[p] = 0;
      response_depth[p] = 15;
      response_drain_min[p] = 0;
      response_drain_max[p] = 0;
      response_withhold[p] = 0;
      response_hold[p] = 0;
      llc_command_depth[p] = 15;
      llc_command_delay[p] = 0;
      llc_latency_min[p] = 0;
      llc_latency_max[p] = 3;
      llc_withhold[p] = 0;
      llc_hold[p] = 0;
      llc_return_depth[p] = 15;
      llc_hold_tags[p] = '0;
    end
  endtask

  // Neighbours with random latency and stalls
  task automatic neighbours_random(input int stall_percent);
    for (int p = 0; p < 2; p++) begin
      sender_gap_percent[p] = stall_percent;
      sender_hold[p] = 0;
      sender_cas_eager[p] = 0;
      response_depth[p] = 1 + $urandom_range(14);
      response_drain_min[p] = 0;
      response_drain_max[p] = $urandom_range(8);
      response_withhold[p] = stall_percent;
      response_hold[p] = 0;
      llc_command_depth[p] = 1 + $urandom_range(14);
      llc_command_delay[p] = $urandom_range(6);
      llc_latency_min[p] = $urandom_range(3);
      llc_latency_max[p] = llc_latency_min[p] + $urandom_range(30);
      llc_withhold[p] = stall_percent;
      llc_hold[p] = 0;
      llc_return_depth[p] = 1 + $urandom_range(7);
      llc_hold_tags[p] = '0;
    end
  endtask

  // Credits the LLC slice has given on llcqL and the block has not yet used
  function automatic int llc_credits_left(input int lane);
    return (lane == 0) ? u_llc0.credits_out : u_llc1.credits_out;
  endfunction

  function automatic void case_passed(input string name, input string detail);
    if (stoat_model::error_count == bench_errors_before) begin
      $display("[%0d] case %s passed: %s", cycle, name, detail);
      cases_passed++;
    end else begin
      $display("[%0d] case %s FAILED: %s", cycle, name, detail);
    end
    bench_errors_before = stoat_model::error_count;
  endfunction

  // ------------------------------------------------------------------
  // Configuration and locks

  task automatic configure(input int domain, input int limit, input int weight, input int watchdog);
    Request r;
    r = make(OP_CONFIG, domain, core_of(domain, 11), 44'h0, config_operand(1, domain, limit, weight, watchdog));
    run_one(r, $urandom_range(1), ST_OK);
  endtask

  task automatic acquire(output Request r, input int domain, input int core, input logic [37:0] line, input int port);
    r = make(OP_ACQ, domain, core, word_address(line, 0), 64'h0);
    run_one(r, port, ST_OK);
  endtask

  // Release, sent again after a RETRY
  task automatic release_lock(input int domain, input int core, input logic [37:0] line, input int port);
    Request r;
    for (int attempt = 0; attempt < 20; attempt++) begin
      r = make(OP_REL, domain, core, word_address(line, 0), 64'h0);
      send(r, port);
      wait_done(r, 4000);
      if (!r.answered || r.status != ST_RETRY)
        break;
      wait_cycles(4);
    end
    if (r.status != ST_OK)
      report_error(cycle, $sformatf("release of a held lock answered %s: %s", status_name(r.status), r.describe()));
  endtask

  // ------------------------------------------------------------------
  // Random traffic for the random, credits and reset runs

  logic [37:0] data_lines [8][24];
  logic [37:0] lock_lines [8][6];
  logic [37:0] free_lines [8];
  bit          traffic_on;
  bit          config_traffic;
  Request      lock_watch [$];
  longint      release_due [$];
  Request      release_watch [$];

  function automatic void build_pools();
    for (int d = 0; d < 8; d++) begin
      for (int i = 0; i < 24; i++)
        data_lines[d][i] = pick_line(d, i % 4, (i * 5 + d) % 16, (i / 4) % 2, 24'h010000 + d * 64 + i);
      // Four lock lines of a domain share a set, to reach the way rule
      for (int i = 0; i < 6; i++)
        lock_lines[d][i] = pick_line(d, (i < 4) ? 1 : i - 2, (i < 4) ? 7 : i, i % 2, 24'h100000 + d * 64 + i);
      free_lines[d] = pick_line(d, d % 4, 9, d % 2, 24'h180000 + d);
    end
  endfunction

  function automatic Request random_request();
    int domain;
    int core;
    int choice;
    logic [37:0] line;
    Request r;
    domain = $urandom_range(7);
    core = core_of(domain, $urandom_range(10));
    choice = $urandom_range(99);
    line = data_lines[domain][$urandom_range(23)];
    if (choice < 55) begin
      r = make(OP_ADD + $urandom_range(8), domain, core, word_address(line, $urandom_range(7)), random_operand());
    end else if (choice < 65) begin
      logic [43:0] address;
      logic [127:0] compare_value;
      address = pair_address(line, $urandom_range(3));
      compare_value = ($urandom_range(9) < 7) ? model.peek_pair(address) : {$urandom(), $urandom(), $urandom(), $urandom()};
      r = make_cas(domain, core, address, compare_value, {random_operand(), random_operand()});
    end else if (choice < 67) begin
      r = make_cas(domain, core, word_address(line, 1) | 44'h4, '0, '0);
    end else if (choice < 79) begin
      r = make(OP_ACQ, domain, core, word_address(lock_lines[domain][$urandom_range(5)], 0), 64'h0);
      lock_watch.push_back(r);
    end else if (choice < 82) begin
      r = make(OP_ADD, domain, core, word_address(lock_lines[domain][$urandom_range(5)], $urandom_range(7)), 64'd1);
    end else if (choice < 90) begin
      int barrier;
      barrier = $urandom_range(3);
      r = make(OP_BARRIVE, domain, core, word_address(barrier_line(domain, barrier), 0),
               barrier_operand(barrier, 1 + $urandom_range(3)));
    end else if (choice < 93) begin
      int barrier;
      barrier = $urandom_range(3);
      r = make(OP_BPOLL, domain, core, word_address(barrier_line(domain, barrier), 0), barrier_operand(barrier, 0));
    end else if (choice < 95) begin
      r = make(OP_BARRIVE, domain, core, word_address(barrier_line(domain, 0), 0), barrier_operand(0, 0));
    end else if (choice < 96) begin
      r = make(OP_UNUSED, domain, core, word_address(line, 0), random_operand());
    end else if (choice < 98) begin
      r = make(OP_REL, domain, core, word_address(free_lines[domain], 0), 64'h0);
    end else begin
      r = make(OP_SWAP, domain, core, word_address(line, $urandom_range(7)), random_operand());
    end
    return r;
  endfunction

  // Senders of random requests while traffic_on is set
  task automatic random_port(input int port, input int rate_percent);
    while (traffic_on) begin
      if (send_queue[port].size() < 2 && $urandom_range(99) < rate_percent)
        send(random_request(), port);
      @(posedge clk);
    end
  endtask

  // Holders release their locks after a random hold
  task automatic lock_agent(input int hold_max);
    while (traffic_on || lock_watch.size() > 0 || release_watch.size() > 0) begin
      for (int i = lock_watch.size() - 1; i >= 0; i--) begin
        if (lock_watch[i].answered || (!rst_n)) begin
          if (lock_watch[i].answered && lock_watch[i].status == ST_OK && rst_n) begin
            Request rel;
            rel = make(OP_REL, lock_watch[i].domain, lock_watch[i].core, lock_watch[i].address, 64'h0);
            rel.not_before = cycle + 2 + $urandom_range(hold_max);
            rel.port = -1;
            release_watch.push_back(rel);
          end
          lock_watch.delete(i);
        end
      end
      for (int i = release_watch.size() - 1; i >= 0; i--) begin
        Request rel;
        rel = release_watch[i];
        if (!rst_n) begin
          release_watch.delete(i);
        end else if (!rel.arrived && rel.port < 0) begin
          if (rel.not_before <= cycle)
            send(rel, $urandom_range(1));
        end else if (rel.answered) begin
          if (rel.status == ST_RETRY) begin
            Request again;
            again = make(OP_REL, rel.domain, rel.core, rel.address, 64'h0);
            again.not_before = cycle + 3;
            again.port = -1;
            release_watch[i] = again;
          end else begin
            release_watch.delete(i);
          end
        end
      end
      @(posedge clk);
    end
  endtask

  // One configuration change at a time
  task automatic config_agent();
    while (traffic_on) begin
      wait_cycles(200 + $urandom_range(300));
      if (traffic_on && config_traffic && rst_n) begin
        Request r;
        int domain;
        domain = $urandom_range(7);
        if ($urandom_range(3) == 0)
          r = make(OP_CONFIG, domain, core_of(domain, 11), 44'h0, config_operand(0, domain, 0, 0, 0));
        else
          r = make(OP_CONFIG, domain, core_of(domain, 11), 44'h0,
                   config_operand(1, domain, 3 + $urandom_range(13), 1 + $urandom_range(14), 1000));
        send(r, $urandom_range(1));
        wait_done(r, 4000);
      end
    end
  endtask

  task automatic random_traffic(input int cycles, input int rate_percent, input int hold_max);
    traffic_on = 1;
    fork
      random_port(0, rate_percent);
      random_port(1, rate_percent);
      lock_agent(hold_max);
      config_agent();
      begin
        wait_cycles(cycles);
        traffic_on = 0;
      end
    join
  endtask

  // ------------------------------------------------------------------
  // Run: workload

  // Wait until the block is idle and a port's sender holds every credit
  task automatic settle(input int port);
    int waited;
    waited = 0;
    while ((model.outstanding_count() > 0 || model.beats_pending() > 0 || !senders_idle() ||
            llc_held[0] > 0 || llc_held[1] > 0 || send_credits[port] < MREQ_BUF_DEPTH) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic test_workload();
    Request r;
    logic [37:0] line;
    longint window_start;
    longint window_end;
    longint heads_start;
    longint reads_start [2];
    longint flits_start [2];
    longint paired_start [2];
    longint beats_start [2];
    longint fetch_start;
    longint reads;
    longint flits;
    longint paired;
    longint beats;
    real rate;
    real fetch_rate;
    reads = 0;
    flits = 0;
    paired = 0;
    beats = 0;

    // Probes: single fetch-ops over every bank and lane, the block idle
    neighbours_fast();
    for (int i = 0; i < 72; i++) begin
      int domain;
      int bank;
      int lane;
      int port;
      domain = i % 8;
      bank = (i / 2) % 4;
      lane = (i / 8) % 2;
      port = i % 2;
      line = pick_line(domain, bank, i % 16, lane, 24'h300000 + i);
      if (i < 64)
        r = make(OP_ADD + (i % 9), domain, core_of(domain, i), word_address(line, i % 8), random_operand());
      else
        r = make_cas(domain, core_of(domain, i), pair_address(line, i % 4),
                     model.peek_pair(pair_address(line, i % 4)), {random_operand(), random_operand()});
      r.measure = 1;
      settle(port);
      run_one(r, port, ST_OK);
    end
    $display("FIGURE req_to_llc_cycles %0d", model.worst_request_to_llc);
    $display("FIGURE llc_to_rsp_cycles %0d", model.worst_llc_to_response);
    $display("[%0d] probes: CAS128 first answer flit %0d cycles after its LLC data", cycle, model.worst_cas_to_response);
    if (model.worst_cas_to_response > 6)
      report_error(cycle, $sformatf("CAS128 first answer flit %0d cycles after its LLC data, the specification gives 6",
                                    model.worst_cas_to_response));
    if (model.measured_request_to_llc < 64 || model.worst_request_to_llc == 0)
      report_error(cycle, "probes: fetch-ops not measured");
    if (model.worst_request_to_llc > 9)
      report_error(cycle, $sformatf("request to LLC read takes %0d cycles, the specification allows 9", model.worst_request_to_llc));
    if (model.worst_llc_to_response > 6)
      report_error(cycle, $sformatf("LLC data to answer takes %0d cycles, the specification allows 6", model.worst_llc_to_response));
    case_passed("probes", $sformatf("%0d single fetch-ops over every bank and lane, worst %0d cycles to the LLC and %0d back",
                                    model.measured_request_to_llc, model.worst_request_to_llc, model.worst_llc_to_response));

    // Sustained load: both ports every cycle, each port alternating lanes
    workload_retries = 0;
    workload_rel_retries = 0;
    workload_window_open = 0;
    workload_fetch_only = 0;
    workload_kinds = '{0, 0, 0, 0};
    workload_rels.delete();
    traffic_on = 1;
    fork
      workload_port(0);
      workload_port(1);
      begin
        wait_cycles(300);
        window_start = cycle;
        heads_start = heads_seen;
        workload_window_open = 1;
        wait_cycles(3000);
        workload_window_open = 0;
        window_end = cycle;
        rate = real'(heads_seen - heads_start) / real'(window_end - window_start);

        // Case 1: fetch-ops only, so each lane needs one LLC flit per fetch-op
        workload_fetch_only = 1;
        wait_cycles(300);
        for (int l = 0; l < 2; l++) begin
          reads_start[l] = llcq_reads[l];
          flits_start[l] = llcq_flits[l];
          paired_start[l] = llcq_paired[l];
          beats_start[l] = llcq_beats[l];
        end
        fetch_start = cycle;
        heads_start = heads_seen;
        wait_cycles(2000);
        fetch_rate = real'(heads_seen - heads_start) / real'(cycle - fetch_start);
        for (int l = 0; l < 2; l++) begin
          reads += llcq_reads[l] - reads_start[l];
          flits += llcq_flits[l] - flits_start[l];
          paired += llcq_paired[l] - paired_start[l];
          beats += llcq_beats[l] - beats_start[l];
        end
        traffic_on = 0;
      end
    join
    drain(20000);
    $display("FIGURE req_per_cycle %0.4f", rate);
    if (workload_retries > 0)
      report_error(cycle, $sformatf("workload: %0d requests of the window answered RETRY (%0d of them RELs sent again)",
                                    workload_retries, workload_rel_retries));
    if (rate < 1.999)
      report_error(cycle, $sformatf("sustained rate %0.4f requests per cycle, the requirement is 1.999", rate));
    case_passed("sustained", $sformatf("%0.4f request heads per cycle at mreq0 and mreq1 over %0d cycles, no RETRY",
                                       rate, window_end - window_start));
    workload_mix();
    if (fetch_rate < 1.999)
      report_error(cycle, $sformatf("case 1: %0.4f fetch-ops per cycle, %0d reads and %0d write-back beats in %0d LLC flits",
                                    fetch_rate, reads, beats, flits));
    case_passed("1", $sformatf("%0.4f fetch-ops per cycle over 2000 cycles, %0d reads and %0d write-back beats in %0d LLC flits, %0d with both",
                               fetch_rate, reads, beats, flits, paired));
  endtask

  int workload_retries;
  int workload_rel_retries;
  bit workload_window_open;
  bit workload_fetch_only;
  // Requests of the window by kind: fetch-ops, ACQ, REL and barrier operations
  int workload_kinds [4];
  Request workload_rels [$];

  // The window's mix against the workload run's definition (Stoat-AMO specification, Figures):
  // at least half fetch-ops, and ACQ and REL pairs whose RELs share (bank, domain)s. Count the
  // RELs that reached the pins 1 to 6 cycles after the previous REL of their (bank, domain),
  // where a one-entry release buffer per (bank, domain) would refuse them at 1 to 5.
  localparam int WORKLOAD_SHARED_MIN = 100;

  task automatic workload_mix();
    longint last_rel [NUM_BANKS * NUM_DOMAINS];
    Request by_arrival [$];
    int total;
    int close_6;
    int close_5;
    real fetch_share;
    foreach (last_rel[i])
      last_rel[i] = -1000;
    close_6 = 0;
    close_5 = 0;
    // workload_rels is in sending order, each port's pin order; merge the ports by arrival
    foreach (workload_rels[i]) begin
      int place;
      if (!workload_rels[i].arrived)
        continue;
      place = by_arrival.size();
      while (place > 0 && by_arrival[place - 1].arrival_cycle > workload_rels[i].arrival_cycle)
        place--;
      by_arrival.insert(place, workload_rels[i]);
    end
    foreach (by_arrival[i]) begin
      int index;
      longint gap;
      index = by_arrival[i].bank * NUM_DOMAINS + by_arrival[i].domain;
      gap = by_arrival[i].arrival_cycle - last_rel[index];
      if (gap <= 6)
        close_6++;
      if (gap <= 5)
        close_5++;
      last_rel[index] = by_arrival[i].arrival_cycle;
    end
    total = workload_kinds[0] + workload_kinds[1] + workload_kinds[2] + workload_kinds[3];
    fetch_share = (total > 0) ? real'(workload_kinds[0]) / real'(total) : 0.0;
    if (fetch_share < 0.5)
      report_error(cycle, $sformatf("workload mix: %0.3f of the window's requests are fetch-ops, the definition needs at least half",
                                    fetch_share));
    if (close_6 < WORKLOAD_SHARED_MIN)
      report_error(cycle, $sformatf("workload mix: only %0d RELs came within 6 cycles of another of their (bank, domain), the case needs %0d",
                                    close_6, WORKLOAD_SHARED_MIN));
    case_passed("workload mix", $sformatf("%0d requests in the window: %0d fetch-ops (%0.3f), %0d ACQ, %0d REL, %0d barrier; %0d RELs within 6 cycles and %0d within 5 of the previous REL of their (bank, domain)",
                                          total, workload_kinds[0], fetch_share, workload_kinds[1], workload_kinds[2],
                                          workload_kinds[3], close_6, close_5));
  endtask

  // Locks of each port for each bank and lane it serves. Every lock of a bank belongs to the
  // bank's one lock domain, on both lanes, so RELs of one (bank, domain) come from both ports
  // and often within 1 to 6 cycles of each other, and share the bank's release places.
  localparam int WORKLOAD_LOCKS = 4;

  // Sustained sender of one port. Slot s of port p goes to bank (s + 2p) % 4 and lane (s + p) % 2,
  // so the two requests of a cycle always meet different banks and different lanes. Bank b's
  // slots of the two ports come 2 cycles apart, and each port's every 4 cycles.
  task automatic workload_port(input int port);
    logic [37:0] pool_line [2][4][64];
    logic [37:0] lock_line [2][4][WORKLOAD_LOCKS];
    int          lock_state [2][4][WORKLOAD_LOCKS];
    Request      lock_request [2][4][WORKLOAD_LOCKS];
    longint      lock_release [2][4][WORKLOAD_LOCKS];
    int          lock_domain [2][4][WORKLOAD_LOCKS];
    int          lock_attempts [2][4][WORKLOAD_LOCKS];
    Request      counted [$];
    int          next [2][4];
    int          slot;
    slot = 0;
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 4; b++) begin
        next[l][b] = 0;
        for (int i = 0; i < 64; i++)
          pool_line[l][b][i] = pick_line(i % 8, b, (i / 8 + i) % 16, l, 24'h020000 + port * 4096 + l * 1024 + b * 256 + i);
        // Several locks of one domain in each bank, different lines in sets of their own, so
        // no set of the domain reaches its three explicit locks
        for (int i = 0; i < WORKLOAD_LOCKS; i++) begin
          lock_domain[l][b][i] = 2 * b + 1;
          lock_line[l][b][i] = pick_line(lock_domain[l][b][i], b, (4 * i + 2 * l + b) % 16, l,
                                         24'h120000 + port * 256 + l * 64 + b * 8 + i);
          lock_state[l][b][i] = 0;
          lock_attempts[l][b][i] = 0;
        end
      end
    end
    while (traffic_on) begin

      // Move the locks along: 1 acquiring, 2 held, 3 releasing. A holder releases 0 to 2 cycles
      // after its OK, so the RELs follow the ACQ grants closely.
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < WORKLOAD_LOCKS; i++) begin
            if (lock_state[l][b][i] == 1 && lock_request[l][b][i].answered) begin
              lock_state[l][b][i] = (lock_request[l][b][i].status == ST_OK) ? 2 : 0;
              lock_release[l][b][i] = cycle + $urandom_range(2);
            end else if (lock_state[l][b][i] == 3 && lock_request[l][b][i].answered) begin
              lock_state[l][b][i] = (lock_request[l][b][i].status == ST_RETRY) ? 2 : 0;
            end
          end
        end
      end

      // Count RETRY answers to requests sent in the window
      for (int i = counted.size() - 1; i >= 0; i--) begin
        if (counted[i].answered) begin
          if (counted[i].status == ST_RETRY) begin
            workload_retries++;
            if (workload_retries <= 3)
              $display("[%0d] workload: RETRY to %s", cycle, counted[i].describe());
          end
          counted.delete(i);
        end
      end

      while (send_queue[port].size() < 4) begin
        int choice;
        int domain;
        int lane;
        int bank;
        int due;
        int lock_pick;
        Request r;
        lane = (slot + port) % 2;
        bank = (slot + 2 * port) % 4;
        choice = $urandom_range(99);

        // A held lock of this slot's bank and lane due for release, else a free lock to take
        due = -1;
        for (int i = 0; i < WORKLOAD_LOCKS; i++)
          if (due < 0 && lock_state[lane][bank][i] == 2 && lock_release[lane][bank][i] <= cycle)
            due = i;
        lock_pick = -1;
        for (int k = 0; k < WORKLOAD_LOCKS; k++) begin
          int i;
          i = (k + slot / 4) % WORKLOAD_LOCKS;
          if (lock_pick < 0 && lock_state[lane][bank][i] == 0)
            lock_pick = i;
        end

        // Choose one kind in an else-if chain. A chain of tests of r against null here once
        // ran the barrier branch after a REL was made, so that REL was never sent.
        if (due >= 0) begin
          r = make(OP_REL, lock_domain[lane][bank][due], core_of(lock_domain[lane][bank][due], 11),
                   word_address(lock_line[lane][bank][due], 0), 64'h0);
          if (lock_attempts[lane][bank][due] > 0)
            workload_rel_retries++;
          lock_attempts[lane][bank][due]++;
          lock_request[lane][bank][due] = r;
          lock_state[lane][bank][due] = 3;
        end else if (choice < 16 && !workload_fetch_only && lock_pick >= 0) begin
          r = make(OP_ACQ, lock_domain[lane][bank][lock_pick], core_of(lock_domain[lane][bank][lock_pick], 10),
                   word_address(lock_line[lane][bank][lock_pick], 0), 64'h0);
          lock_request[lane][bank][lock_pick] = r;
          lock_state[lane][bank][lock_pick] = 1;
          lock_attempts[lane][bank][lock_pick] = 0;
        end else if (choice >= 16 && choice < 24 && !workload_fetch_only) begin
          // Each domain keeps to one barrier, even domains on lane 0 and odd ones on lane 1
          domain = 2 * $urandom_range(3) + lane;
          r = make((choice < 21) ? OP_BARRIVE : OP_BPOLL, domain, core_of(domain, $urandom_range(9)),
                   word_address(pick_line(domain, bank, (domain + 3) % 16, lane, 24'h220000 + lane * 64 + domain * 4 + bank), 0),
                   barrier_operand(16, 1 + $urandom_range(5)));
        end else begin
          domain = next[lane][bank] % 8;
          r = make(OP_ADD + $urandom_range(8), domain, core_of(domain, $urandom_range(9)),
                   word_address(pool_line[lane][bank][next[lane][bank]], $urandom_range(7)), random_operand());
          next[lane][bank] = (next[lane][bank] + 1) % 64;
        end
        send(r, port);
        if (workload_window_open) begin
          counted.push_back(r);
          if (r.opcode == OP_ACQ)
            workload_kinds[1]++;
          else if (r.opcode == OP_REL) begin
            workload_kinds[2]++;
            workload_rels.push_back(r);
          end else if (r.opcode == OP_BARRIVE || r.opcode == OP_BPOLL)
            workload_kinds[3]++;
          else
            workload_kinds[0]++;
        end
        slot++;
      end
      @(posedge clk);
    end
    // Release every lock still held once the traffic has stopped
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < WORKLOAD_LOCKS; i++) begin
          if (lock_state[l][b][i] == 1 || lock_state[l][b][i] == 3) begin
            wait_done(lock_request[l][b][i], 2000);
            if (lock_state[l][b][i] == 1 && lock_request[l][b][i].status == ST_OK)
              lock_state[l][b][i] = 2;
            if (lock_state[l][b][i] == 3 && lock_request[l][b][i].status == ST_RETRY)
              lock_state[l][b][i] = 2;
          end
          if (lock_state[l][b][i] == 2)
            release_lock(lock_domain[l][b][i], core_of(lock_domain[l][b][i], 11), lock_line[l][b][i], port);
          lock_state[l][b][i] = 0;
        end
      end
    end
    foreach (counted[i]) begin
      wait_done(counted[i], 4000);
      if (counted[i].status == ST_RETRY)
        workload_retries++;
    end
  endtask


  // ------------------------------------------------------------------
  // Run: isolation

  // Victim: one fetch-op per cycle on mreq1, lane 0 lines then lane 1 lines.
  // Hammer: an ACQ of one held line on mreq0 every cycle.
  task automatic victim_phase(input bit hammer, output real rpc);
    Request victim [$];
    Request hammer_list [$];
    Request holder;
    logic [37:0] lock_x;
    longint start;
    longint window_start;
    int ok_in_window;
    int on_port [2];
    int retried;
    lock_x = pick_line(HAMMER_DOMAIN, 0, 4, 0, 24'h500000);

    // Hold the hammered lock
    if (hammer)
      acquire(holder, HAMMER_DOMAIN, core_of(HAMMER_DOMAIN, 0), lock_x, 0);
    settle(1);

    // Same victim load both times
    start = cycle + 20;
    for (int i = 0; i < 2400; i++) begin
      int lane;
      logic [37:0] line;
      Request r;
      lane = (i < 1200) ? 0 : 1;
      line = pick_line(VICTIM_DOMAIN, i % 4, (i / 4) % 16, lane, 24'h510000 + i);
      r = make(OP_ADD + (i % 9), VICTIM_DOMAIN, core_of(VICTIM_DOMAIN, i), word_address(line, i % 8), 64'(i * 7 + 1));
      expect_status(r, ST_OK);
      victim.push_back(r);
      send_at(r, 1, start + i);
      if (hammer) begin
        Request h;
        h = make(OP_ACQ, HAMMER_DOMAIN, core_of(HAMMER_DOMAIN, 1 + (i % 11)), word_address(lock_x, 0), 64'h0);
        hammer_list.push_back(h);
        send_at(h, 0, start + i);
      end
    end
    wait_all(victim, 20000);

    // OK answers in a window of 2,000 cycles from 200 cycles after the first request
    window_start = start + 200;
    ok_in_window = 0;
    on_port[0] = 0;
    on_port[1] = 0;
    foreach (victim[i]) begin
      if (victim[i].status == ST_OK && victim[i].answer_cycle >= window_start && victim[i].answer_cycle < window_start + 2000)
        ok_in_window++;
      on_port[victim[i].answer_port]++;
    end
    rpc = real'(ok_in_window) / 2000.0;
    if (on_port[0] < 1000 || on_port[1] < 1000)
      report_error(cycle, $sformatf("isolation: victim answers %0d on mrsp0 and %0d on mrsp1", on_port[0], on_port[1]));

    // Let the hammered lock go round its waiters
    if (hammer) begin
      retried = 0;
      foreach (hammer_list[i])
        if (hammer_list[i].answered && hammer_list[i].status == ST_RETRY)
          retried++;
      $display("[%0d] isolation: hammer sent %0d ACQs, %0d answered RETRY", cycle, hammer_list.size(), retried);
      if (retried < 2000)
        report_error(cycle, $sformatf("isolation: the hammer drew only %0d RETRY", retried));
      release_lock(HAMMER_DOMAIN, core_of(HAMMER_DOMAIN, 0), lock_x, 1);
      foreach (hammer_list[i]) begin
        wait_done(hammer_list[i], 4000);
        if (hammer_list[i].status == ST_OK)
          release_lock(HAMMER_DOMAIN, hammer_list[i].core, lock_x, 1);
      end
    end
  endtask

  // Scheduler weights: domains 6 and 7 in one bank (share_bank), both on lane 0. Each sender keeps its
  // (bank, domain) queue at the limit, so every grant finds both heads eligible, and the
  // RETRY answers to the surplus are expected. The mesh issues one mrsp0 credit every
  // SHARE_PERIOD cycles, which spaces the grants wider than a head refill. The LLC
  // answers in order, so the order of the OK answers on mrsp0 is the bank's grant order.
  // The first grants fill the lane and the buffers behind it at one per cycle, before
  // the queues are full, so the window starts after them.
  localparam int SHARE_GRANTS = 360;
  localparam int SHARE_FIRST  = 100;
  localparam int SHARE_LAST   = 339;
  localparam int SHARE_REFILL = 4;
  localparam int SHARE_PERIOD = 6;

  Request share_sent [2][$];
  int     share_ok;
  int     share_bank;

  task automatic share_sender(input int k, input int domain, input int salt);
    int i;
    i = 0;
    while (share_ok < SHARE_GRANTS) begin
      Request r;
      logic [37:0] line;
      int open;

      // Offer two requests every four cycles, at most 64 without an answer
      open = 0;
      foreach (share_sent[k][j])
        if (!share_sent[k][j].answered)
          open++;
      if (open < 64 && (cycle % 4) < 2) begin
        line = pick_line(domain, share_bank, i % 16, 0, 24'h540000 + salt * 8192 + k * 4096 + i);
        r = make(OP_ADD, domain, core_of(domain, i), word_address(line, i % 8), 64'd1);
        send(r, k);
        share_sent[k].push_back(r);
        i++;
      end
      @(posedge clk);
    end
  endtask

  // Pace mrsp0 at one credit every SHARE_PERIOD cycles and count the OK answers
  task automatic share_counter();
    while (share_ok < SHARE_GRANTS) begin
      int ok;
      ok = 0;
      for (int k = 0; k < 2; k++)
        foreach (share_sent[k][j])
          if (share_sent[k][j].answered && share_sent[k][j].status == ST_OK)
            ok++;
      share_ok = ok;
      response_hold[0] = ((cycle % SHARE_PERIOD) != 0);
      @(posedge clk);
    end
    response_hold[0] = 0;
  endtask

  // Check the grant order against the specification's rule with both domains eligible
  task automatic weight_share(input int bank, input int weight_a, output real share, output int broken, output int spacing_min,
                              output real spacing_mean, output int retried_min);
    Request granted [$];
    int weight [2];
    int current;
    int run;
    int start;
    int count_a;
    int retried [2];
    share = 0.0;
    broken = 0;
    spacing_min = 0;
    spacing_mean = 0.0;
    retried_min = 0;
    share_bank = bank;
    configure(6, 16, weight_a, 1000);
    configure(7, 16, 1, 1000);
    neighbours_fast();
    llc_latency_min[0] = 2;
    llc_latency_max[0] = 2;
    share_sent[0].delete();
    share_sent[1].delete();
    share_ok = 0;
    fork
      share_sender(0, 6, weight_a);
      share_sender(1, 7, weight_a);
      share_counter();
    join
    for (int k = 0; k < 2; k++)
      wait_all(share_sent[k], 8000);

    // Put the OK answers in answer order, by insertion
    for (int k = 0; k < 2; k++) begin
      foreach (share_sent[k][i]) begin
        int place;
        if (share_sent[k][i].status != ST_OK)
          continue;
        if (share_sent[k][i].answer_port != 0)
          report_error(cycle, $sformatf("weights: lane 0 answer on mrsp%0d", share_sent[k][i].answer_port));
        place = granted.size();
        while (place > 0 && granted[place - 1].answer_cycle > share_sent[k][i].answer_cycle)
          place--;
        granted.insert(place, share_sent[k][i]);
      end
    end
    if (granted.size() <= SHARE_LAST) begin
      report_error(cycle, $sformatf("weights: only %0d grants", granted.size()));
      neighbours_fast();
      configure(6, 16, 1, 1000);
      return;
    end

    // Count each domain's RETRY answers inside the window
    for (int k = 0; k < 2; k++) begin
      retried[k] = 0;
      foreach (share_sent[k][i])
        if (share_sent[k][i].status == ST_RETRY &&
            share_sent[k][i].answer_cycle >= granted[SHARE_FIRST].answer_cycle &&
            share_sent[k][i].answer_cycle <= granted[SHARE_LAST].answer_cycle)
          retried[k]++;
    end
    retried_min = (retried[0] < retried[1]) ? retried[0] : retried[1];

    // Replay the rule from the first change of domain in the window
    weight[0] = weight_a;
    weight[1] = 1;
    broken = 0;
    count_a = 0;
    spacing_min = 1000000;
    spacing_mean = 0.0;
    start = SHARE_FIRST;
    while (start < SHARE_LAST && granted[start].domain == granted[start - 1].domain)
      start++;
    current = granted[start].domain - 6;
    run = 1;
    for (int i = SHARE_FIRST; i <= SHARE_LAST && i < granted.size(); i++) begin
      int spacing;
      int domain;
      domain = granted[i].domain - 6;
      if (domain == 0)
        count_a++;
      spacing = int'(granted[i].answer_cycle - granted[i - 1].answer_cycle);
      spacing_mean += real'(spacing) / real'(SHARE_LAST - SHARE_FIRST + 1);
      if (spacing < spacing_min)
        spacing_min = spacing;
      if (i > start) begin
        int due;
        due = (run < weight[current]) ? current : 1 - current;
        if (domain != due) begin
          broken++;
          if (broken <= 3)
            $display("[%0d] weights: grant %0d went to domain %0d after %0d in a row of domain %0d at weight %0d",
                     cycle, i, domain + 6, run, current + 6, weight[current]);
        end
        if (domain == current) begin
          run++;
        end else begin
          current = domain;
          run = 1;
        end
      end
    end
    share = real'(count_a) / real'(SHARE_LAST - SHARE_FIRST + 1);
    neighbours_fast();
    configure(6, 16, 1, 1000);
  endtask

  // Refill turns: domains 0 to 5 fill their bank 0 queues while the LLC withholds its credits,
  // and keep them nearly full after it lets go, so the bank grants one request per cycle and
  // a head refill is due in every cycle. Domains 6 and 7 then send single requests to the
  // same bank, which wait in their queues for a refill into an empty head. A refill takes 4
  // cycles, and the scheduler then serves the domain in its round-robin turn (Stoat-AMO
  // specification, Bank, Head buffers and Scheduler). So each is answered within
  // REFILL_TURN_LIMIT cycles, while the other domains are still busy. The limit covers the
  // request and answer paths, the refill, one turn behind six domains and the LLC round trip.
  localparam int REFILL_FILL_CYCLES  = 300;
  localparam int REFILL_FLOOD_OPEN   = 14;
  localparam int REFILL_LATE_COUNT   = 6;
  localparam int REFILL_LATE_GAP     = 80;
  localparam int REFILL_TAIL_CYCLES  = 200;
  localparam int REFILL_TURN_LIMIT   = 100;

  bit     refill_flood_on;
  Request refill_flood [$];

  // Keep one domain's bank 0 queue nearly full, below its limit of 16
  task automatic refill_flood_sender(input int domain);
    Request open [$];
    int i;
    i = 0;
    while (refill_flood_on) begin
      for (int j = open.size() - 1; j >= 0; j--)
        if (open[j].answered)
          open.delete(j);
      if (open.size() < REFILL_FLOOD_OPEN && send_queue[domain % 2].size() < 2) begin
        Request r;
        logic [37:0] line;
        line = pick_line(domain, 0, i % 16, (i / 16) % 2, 24'h560000 + domain * 4096 + i);
        r = make(OP_ADD + (i % 9), domain, core_of(domain, i), word_address(line, i % 8), random_operand());
        expect_status(r, ST_OK);
        send(r, domain % 2);
        open.push_back(r);
        refill_flood.push_back(r);
        i++;
      end
      @(posedge clk);
    end
  endtask

  task automatic refill_turns();
    Request late [$];
    int worst;
    int flood_in_span;
    longint span_start;
    longint span_end;
    neighbours_fast();
    settle(0);
    refill_flood.delete();
    refill_flood_on = 1;
    fork
      refill_flood_sender(0);
      refill_flood_sender(1);
      refill_flood_sender(2);
      refill_flood_sender(3);
      refill_flood_sender(4);
      refill_flood_sender(5);
      begin
        // Fill the queues behind withheld LLC credits, then let the bank run
        llc_hold[0] = 1;
        llc_hold[1] = 1;
        wait_cycles(REFILL_FILL_CYCLES);
        llc_hold[0] = 0;
        llc_hold[1] = 0;
        wait_cycles(50);

        // Single requests of domains 6 and 7 in turn, each into an empty head
        for (int k = 0; k < REFILL_LATE_COUNT; k++) begin
          Request r;
          int domain;
          domain = 6 + k % 2;
          r = make(OP_ADD + k, domain, core_of(domain, k), word_address(pick_line(domain, 0, 4 + k, k % 2, 24'h561000 + k), k),
                   random_operand());
          expect_status(r, ST_OK);
          send(r, k % 2);
          late.push_back(r);
          wait_cycles(REFILL_LATE_GAP);
        end
        wait_cycles(REFILL_TAIL_CYCLES);
        refill_flood_on = 0;
      end
    join
    wait_all(late, 4000);
    wait_all(refill_flood, 4000);

    // Each late request within its turn, while the flood kept the bank at one grant per cycle
    worst = 0;
    span_start = late[0].arrival_cycle;
    span_end = late[0].answer_cycle;
    foreach (late[k]) begin
      int waited;
      if (!late[k].answered)
        continue;
      waited = int'(late[k].answer_cycle - late[k].arrival_cycle);
      if (waited > worst)
        worst = waited;
      if (late[k].answer_cycle > span_end)
        span_end = late[k].answer_cycle;
      if (waited > REFILL_TURN_LIMIT)
        report_error(cycle, $sformatf("refill turns: domain %0d request answered %0d cycles after its arrival in a busy bank 0, the round robin allows %0d: %s",
                                      late[k].domain, waited, REFILL_TURN_LIMIT, late[k].describe()));
    end
    flood_in_span = 0;
    foreach (refill_flood[i])
      if (refill_flood[i].answered && refill_flood[i].answer_cycle >= span_start && refill_flood[i].answer_cycle <= span_end)
        flood_in_span++;
    if (real'(flood_in_span) < 0.8 * real'(span_end - span_start))
      report_error(cycle, $sformatf("refill turns: domains 0 to 5 took only %0d grants in %0d cycles, the bank was not kept busy",
                                    flood_in_span, span_end - span_start));
    case_passed("refill turns", $sformatf("domains 6 and 7 answered within %0d cycles (worst %0d) beside domains 0 to 5 at %0.3f grants per cycle in bank 0",
                                          REFILL_TURN_LIMIT, worst, real'(flood_in_span) / real'(span_end - span_start)));
  endtask

  // Weight change in a run (Stoat-AMO interface, Configuration: a new weight reaches every
  // bank before the configuration answer appears at the pins; specification, Scheduler: the
  // current domain is granted again only if it is eligible and has taken fewer grants than
  // its weight). Domains H, X and Y keep bank WCHANGE_BANK backlogged with fetch-ops to lane 0
  // lines, each to a new line, the sets walking 0 to 15, so no head waits for its line, and a
  // head would wait for a way only with four fetch-ops of its domain in one set in flight.
  // H's weight is written 15 and 1 in turn. Lane 0 sends its reads in dispatch order and only
  // this bank feeds it, so the order of the reads on llcq0 is the bank's grant order.
  //
  // The bank bus brings one request per cycle, so the queues stay full only while something
  // behind the bank holds its grants below that. Here the LLC issues one command credit every
  // WCHANGE_CREDIT_PERIOD cycles and answers in 2, so lane 0 takes one fetch-op (a read and
  // its write-back beat in one flit) every 2 cycles and the bank grants at that steady rate.
  // Every queue stays at its limit (the surplus draws RETRY, which is expected), H's two head
  // entries refill between its grants, so H runs to its full weight, and X and Y are eligible
  // at every grant. A long LLC round trip (about 30 cycles) does not serve: lane 0 then sends
  // its reads in bursts of about 15 every 35 cycles, the grants follow the bursts, H's runs
  // stop at 4, and a grant waits either about 10 or about 30 cycles for its read, so no skip
  // in cycles parts the grants before a CONFIG answer from those after it.
  localparam int WCHANGE_H             = 0;
  localparam int WCHANGE_X             = 1;
  localparam int WCHANGE_Y             = 2;
  localparam int WCHANGE_BANK          = 3;
  localparam int WCHANGE_WRITES        = 16;
  localparam int WCHANGE_LLC_LATENCY   = 2;
  localparam int WCHANGE_CREDIT_PERIOD = 2;
  localparam int WCHANGE_OPEN          = 48;
  localparam int WCHANGE_MIN_READS     = 8;
  // Between a grant and its read on llcq0 wait about 12 granted fetch-ops (the bank's dispatch
  // credits, the lane's input buffer and its LLC command queue), so at one per 2 cycles a read
  // comes about 24 cycles after its grant, and the first reads after a CONFIG answer belong to
  // grants under the old weight. Those reads are skipped. Measured in the isolation run with
  // this traffic over 40 writes and seeds 1 and 2: on the mended scheduler the last read of
  // an H run of the weight of 15 came 13 to 21 cycles after the answer that set 1, and on the
  // scheduler of 9d83462 the lingering run still showed reads up to 47 cycles after it, after
  // 23 cycles in 26 of the 40 phases that set 1. A skip of 20 is inside the first margin;
  // 24 keeps 3 cycles above it and still catches the lingering run in most phases.
  localparam int WCHANGE_SKIP          = 24;

  bit     wchange_on;
  Request wchange_sent [$];
  int     wchange_line_domain [bit [37:0]];

  // Pace lane 0's LLC command credits to one every WCHANGE_CREDIT_PERIOD cycles
  task automatic wchange_pace();
    while (wchange_on) begin
      llc_hold[0] = ((cycle % WCHANGE_CREDIT_PERIOD) != 0);
      @(posedge clk);
    end
    llc_hold[0] = 0;
  endtask

  // Keep the queues of one port's domains in the bank at their limit of 16, the domains
  // taking the port's requests in turn. One sender per port, so that every domain has its share.
  task automatic wchange_sender(input int port, input int domains [$]);
    Request open [$];
    int index [8];
    int turn;
    index = '{0, 0, 0, 0, 0, 0, 0, 0};
    turn = 0;
    while (wchange_on) begin
      for (int j = open.size() - 1; j >= 0; j--)
        if (open[j].answered)
          open.delete(j);
      if (open.size() < WCHANGE_OPEN * domains.size() && send_queue[port].size() < 2) begin
        Request r;
        logic [37:0] line;
        int domain;
        int i;
        domain = domains[turn];
        turn = (turn + 1) % domains.size();
        i = index[domain];
        index[domain]++;
        line = pick_line(domain, WCHANGE_BANK, i % 16, 0, 24'hD00000 + domain * 24'h10000 + i % 65536);
        r = make(OP_ADD + (i % 9), domain, core_of(domain, i), word_address(line, i % 8), random_operand());
        wchange_line_domain[line] = domain;
        send(r, port);
        open.push_back(r);
        wchange_sent.push_back(r);
      end
      @(posedge clk);
    end
  endtask

  task automatic weight_change();
    Request writes [$];
    int     weights [$];
    int     read_domain [$];
    int     read_run [$];
    longint read_cycle [$];
    longint stop_cycle;
    int     pairs_low;
    int     phases_caught;
    int     run_low_max;
    int     run_high_max;
    int     reads_low;
    int     windows_low;
    int     windows_high;
    int     pair_last_offset;
    int     pair_first_checked;
    int     round_trip_max;
    real    round_trip_mean;
    int     answered_ok;
    int     port0_domains [$];
    int     port1_domains [$];
    // H alone on mreq0, so it can keep its queue full at weight 15; X and Y share mreq1
    port0_domains = '{WCHANGE_H};
    port1_domains = '{WCHANGE_X, WCHANGE_Y};
    neighbours_fast();
    llc_latency_min[0] = WCHANGE_LLC_LATENCY;
    llc_latency_max[0] = WCHANGE_LLC_LATENCY;
    settle(0);
    settle(1);
    wchange_sent.delete();
    wchange_line_domain.delete();
    llc_read_lines[0].delete();
    llc_read_cycles[0].delete();
    llc_read_log[0] = 1;
    wchange_on = 1;
    fork
      wchange_sender(0, port0_domains);
      wchange_sender(1, port1_domains);
      wchange_pace();
      begin
        // Fill the queues, then write H's weight 15 and 1 in turn, 60 to 300 cycles apart
        wait_cycles(300);
        for (int k = 0; k < WCHANGE_WRITES; k++) begin
          Request r;
          int weight;
          weight = (k % 2 == 0) ? 15 : 1;
          r = make(OP_CONFIG, WCHANGE_H, core_of(WCHANGE_H, 11), 44'h0, config_operand(1, WCHANGE_H, 16, weight, 1000));
          expect_status(r, ST_OK);
          send(r, k % 2);
          wait_done(r, 4000);
          writes.push_back(r);
          weights.push_back(weight);
          wait_cycles(60 + $urandom_range(240));
        end
        stop_cycle = cycle;
        wchange_on = 0;
      end
    join
    wait_all(wchange_sent, 8000);
    llc_read_log[0] = 0;

    // Each read back to its request's domain, and the run of H grants that it ends
    foreach (llc_read_lines[0][i]) begin
      int domain;
      if (!wchange_line_domain.exists(llc_read_lines[0][i])) begin
        report_error(cycle, $sformatf("weight change: llcq0 read of line %h, not one of the case", llc_read_lines[0][i]));
        continue;
      end
      domain = wchange_line_domain[llc_read_lines[0][i]];
      if (domain != WCHANGE_H)
        read_run.push_back(0);
      else if (read_run.size() > 0 && read_domain[read_domain.size() - 1] == WCHANGE_H)
        read_run.push_back(read_run[read_run.size() - 1] + 1);
      else
        read_run.push_back(1);
      read_domain.push_back(domain);
      read_cycle.push_back(llc_read_cycles[0][i]);
    end

    // LLC round trip of the case's fetch-ops
    round_trip_max = 0;
    round_trip_mean = 0.0;
    answered_ok = 0;
    foreach (wchange_sent[i]) begin
      if (wchange_sent[i].status == ST_OK && wchange_sent[i].return_cycle >= 0) begin
        answered_ok++;
        round_trip_mean += real'(wchange_sent[i].return_cycle - wchange_sent[i].read_cycle);
        if (int'(wchange_sent[i].return_cycle - wchange_sent[i].read_cycle) > round_trip_max)
          round_trip_max = int'(wchange_sent[i].return_cycle - wchange_sent[i].read_cycle);
      end
    end
    if (answered_ok > 0)
      round_trip_mean = round_trip_mean / real'(answered_ok);

    // Replay the grant order of each phase: from a CONFIG answer to the next CONFIG's head
    pairs_low = 0;
    phases_caught = 0;
    run_low_max = 0;
    run_high_max = 0;
    reads_low = 0;
    windows_low = 0;
    windows_high = 0;
    pair_last_offset = -1;
    pair_first_checked = -1;
    foreach (writes[k]) begin
      longint answer;
      longint window_from;
      longint window_to;
      int run;
      int reads;
      int pairs_before;
      int seen [3];
      int retried [3];
      answer = writes[k].answer_cycle;
      window_from = answer + WCHANGE_SKIP;
      window_to = (k + 1 < writes.size()) ? writes[k + 1].arrival_cycle : stop_cycle;
      reads = 0;
      pairs_before = pairs_low;
      seen = '{0, 0, 0};
      foreach (read_cycle[i]) begin
        if (read_cycle[i] < answer || read_cycle[i] >= window_to)
          continue;
        run = read_run[i];
        // Margin: where two H grants in a row still appear after an answer that set 1
        if (weights[k] == 1 && run >= 2 && int'(read_cycle[i] - answer) > pair_last_offset)
          pair_last_offset = int'(read_cycle[i] - answer);
        if (read_cycle[i] < window_from)
          continue;
        reads++;
        seen[read_domain[i]]++;
        if (weights[k] == 1) begin
          if (run >= 2) begin
            pairs_low++;
            if (pair_first_checked < 0 || int'(read_cycle[i] - answer) < pair_first_checked)
              pair_first_checked = int'(read_cycle[i] - answer);
            if (pairs_low <= 4)
              $display("[%0d] weight change: read %0d cycles after the answer that set weight 1 is H's grant %0d in a row",
                       cycle, read_cycle[i] - answer, run);
          end
          if (run > run_low_max)
            run_low_max = run;
        end else begin
          if (run > 15 && run > run_high_max)
            $display("[%0d] weight change: read %0d cycles after the answer that set weight 15 is H's grant %0d in a row",
                     cycle, read_cycle[i] - answer, run);
          if (run > run_high_max)
            run_high_max = run;
        end
      end

      // X and Y drew RETRY in the window, so their queues were at the limit and their heads eligible
      retried = '{0, 0, 0};
      foreach (wchange_sent[i])
        if (wchange_sent[i].status == ST_RETRY && wchange_sent[i].answer_cycle >= window_from &&
            wchange_sent[i].answer_cycle < window_to)
          retried[wchange_sent[i].domain]++;
      if (reads < WCHANGE_MIN_READS || seen[WCHANGE_X] == 0 || seen[WCHANGE_Y] == 0)
        report_error(cycle, $sformatf("weight change: phase %0d at weight %0d has %0d reads (X %0d, Y %0d) in its window, the case needs %0d with both",
                                      k, weights[k], reads, seen[WCHANGE_X], seen[WCHANGE_Y], WCHANGE_MIN_READS));
      if (retried[WCHANGE_X] == 0 || retried[WCHANGE_Y] == 0)
        report_error(cycle, $sformatf("weight change: phase %0d: X and Y drew %0d and %0d RETRY, so their queues were not kept full",
                                      k, retried[WCHANGE_X], retried[WCHANGE_Y]));
      if (weights[k] == 1) begin
        windows_low++;
        reads_low += reads;
        if (pairs_low > pairs_before)
          phases_caught++;
      end else begin
        windows_high++;
      end
    end

    $display("[%0d] weight change: LLC round trip %0.1f cycles mean, %0d worst; latest H grant in a row %0d cycles after an answer that set weight 1, skip %0d",
             cycle, round_trip_mean, round_trip_max, pair_last_offset, WCHANGE_SKIP);
    if (pairs_low > 0)
      report_error(cycle, $sformatf("weight change: %0d grants of H followed an H grant while X and Y were eligible, %0d or more cycles after the answer that set H's weight to 1, in %0d of %0d phases (longest run %0d, first %0d cycles after the answer)",
                                    pairs_low, WCHANGE_SKIP, phases_caught, windows_low, run_low_max, pair_first_checked));
    // A raised weight: H takes its full 15 grants in a row and never more. So H's heads kept up
    // with the grants, which a lingering run needs to show.
    if (run_high_max != 15)
      report_error(cycle, $sformatf("weight change: longest run of H at weight 15 is %0d grants, 15 are due", run_high_max));
    configure(WCHANGE_H, 16, 1, 1000);
    neighbours_fast();
    case_passed("weight change", $sformatf("H's weight written 15 and 1 in turn beside X and Y with full queues in bank %0d, one LLC credit per %0d cycles, grant order read on llcq0 from %0d cycles after each answer: %0d reads in %0d phases at weight 1 with H's longest run %0d, longest run %0d in %0d phases at 15",
                                           WCHANGE_BANK, WCHANGE_CREDIT_PERIOD, WCHANGE_SKIP, reads_low, windows_low, run_low_max, run_high_max, windows_high));
  endtask

  task automatic test_isolation();
    real alone;
    real hammered;
    real share_even;
    real share_weighted;
    real mean_even;
    real mean_weighted;
    int  broken_even;
    int  broken_weighted;
    int  spacing_even;
    int  spacing_weighted;
    int  retried_even;
    int  retried_weighted;
    real share_bank0;
    real mean_bank0;
    int  broken_bank0;
    int  spacing_bank0;
    int  retried_bank0;
    neighbours_fast();
    victim_phase(0, alone);
    victim_phase(1, hammered);
    drain(20000);
    $display("FIGURE victim_alone_rpc %0.4f", alone);
    $display("FIGURE victim_hammer_rpc %0.4f", hammered);
    if (hammered < 0.999 * alone)
      report_error(cycle, $sformatf("isolation: victim rate %0.4f alone and %0.4f while hammered", alone, hammered));
    weight_share(2, 1, share_even, broken_even, spacing_even, mean_even, retried_even);
    weight_share(2, 3, share_weighted, broken_weighted, spacing_weighted, mean_weighted, retried_weighted);

    // Bank 0 too, at weight 2, whose scheduler the partition's own checks draw from
    weight_share(0, 2, share_bank0, broken_bank0, spacing_bank0, mean_bank0, retried_bank0);
    $display("[%0d] weights: domain 6 took %0.4f of the grants at weight 1 and %0.4f at weight 3 against domain 7 at weight 1 in bank 2, %0.4f at weight 2 in bank 0",
             cycle, share_even, share_weighted, share_bank0);
    $display("[%0d] weights: grant answers at least %0d cycles apart (mean %0.2f) at weights 1 and 1, %0d (mean %0.2f) at 3 and 1; fewest RETRY of a domain %0d and %0d",
             cycle, spacing_even, mean_even, spacing_weighted, mean_weighted, retried_even, retried_weighted);

    // Both heads must be refilled at every grant, and both queues at their limit
    if (spacing_even <= SHARE_REFILL || spacing_weighted <= SHARE_REFILL || spacing_bank0 <= SHARE_REFILL)
      report_error(cycle, $sformatf("weights: grant answers %0d, %0d and %0d cycles apart, a head refill takes %0d",
                                    spacing_even, spacing_weighted, spacing_bank0, SHARE_REFILL));
    if (retried_even == 0 || retried_weighted == 0 || retried_bank0 == 0)
      report_error(cycle, "weights: a domain drew no RETRY in the window, so its queue was not kept full");

    // The specification's rule: w grants in a row against 1, both always eligible
    if (broken_even > 0)
      report_error(cycle, $sformatf("weights: %0d of the grants at weights 1 and 1 break the rule", broken_even));
    if (broken_weighted > 0)
      report_error(cycle, $sformatf("weights: %0d of the grants at weights 3 and 1 break the rule", broken_weighted));
    if (broken_bank0 > 0)
      report_error(cycle, $sformatf("weights: %0d of the grants at weights 2 and 1 in bank 0 break the rule", broken_bank0));
    case_passed("weights", $sformatf("two domains of bank 2, then bank 0, with full queues, grants at least %0d cycles apart on mrsp0: share %0.4f at weights 1 and 1, %0.4f at 3 and 1, %0.4f at 2 and 1 in bank 0, every grant by the rule",
                                     (spacing_even < spacing_weighted) ? spacing_even : spacing_weighted, share_even, share_weighted, share_bank0));
    case_passed("5", $sformatf("victim %0.4f OK answers per cycle alone, %0.4f beside a domain hammering one lock, on lane 0 then lane 1",
                               alone, hammered));
    refill_turns();
    drain(20000);
    weight_change();
  endtask

  // ------------------------------------------------------------------
  // Lock wait of a head entry whose lookup a REL took
  //
  // A fetch-op to a line with an explicit lock of its domain waits until a REL
  // frees it, even when it comes from the holder (Stoat-AMO interface, ACQ and
  // REL). A bank reads the lock rows of head entries and RELs through one lookup
  // port, which alternates between them when both wait. A head entry that loses
  // the port in its load cycle waits for its lookup, and must not be judged
  // before it has one. Domain 2 holds line X of bank 0 and sends on port 0 two
  // fetch-ops to free lines of bank 0, then one to X, which arrives by refill in
  // an empty head just after the first two are granted. A REL of a free line
  // from domain 6 follows on the same port 0 to 5 cycles later, so that at one
  // offset it reaches the lookup port in the refill's cycle. Each offset is sent
  // three times in a row, since of two such meetings the port gives one to the
  // REL. The model checks every answer, and that no fetch-op is done while its
  // line is locked. The case compares the answer of the fetch-op to X with the
  // specification's rule: none before X's REL is sent, then OK.
  localparam int LOCK_WAIT_OFFSETS = 6;
  localparam int LOCK_WAIT_REPEATS = 3;
  localparam int LOCK_WAIT_CYCLES  = 80;

  task automatic lock_wait_lookup();
    int early;
    int done;
    drain(20000);
    neighbours_fast();
    configure(2, 16, 1, 1000);
    early = 0;
    done = 0;
    for (int trial = 0; trial < LOCK_WAIT_OFFSETS * LOCK_WAIT_REPEATS; trial++) begin
      Request      holder;
      Request      first;
      Request      second;
      Request      locked;
      Request      other;
      logic [37:0] line_x;
      logic [37:0] line_first;
      logic [37:0] line_second;
      logic [37:0] line_other;
      int          offset;
      longint      at;
      offset = trial / LOCK_WAIT_REPEATS;
      line_x = pick_line(2, 0, (3 * trial) % 16, trial % 2, 24'h670000 + 4 * trial);
      line_first = pick_line(2, 0, (3 * trial + 1) % 16, 0, 24'h670000 + 4 * trial + 1);
      line_second = pick_line(2, 0, (3 * trial + 2) % 16, 1, 24'h670000 + 4 * trial + 2);
      line_other = pick_line(6, 0, trial % 16, trial % 2, 24'h670000 + 4 * trial + 3);
      acquire(holder, 2, core_of(2, 0), line_x, 0);

      at = cycle + 4;
      first = make(OP_ADD, 2, core_of(2, 1), word_address(line_first, trial % 8), 64'd1);
      second = make(OP_ADD, 2, core_of(2, 2), word_address(line_second, trial % 8), 64'd1);
      locked = make(OP_ADD + (trial % 9), 2, core_of(2, 3), word_address(line_x, trial % 8), random_operand());
      other = make(OP_REL, 6, core_of(6, 0), word_address(line_other, 0), 64'h0);
      expect_status(first, ST_OK);
      expect_status(second, ST_OK);
      expect_status(locked, ST_OK);
      expect_status(other, ST_ERROR);
      send_at(first, 0, at);
      send_at(second, 0, at);
      send_at(locked, 0, at);
      send_at(other, 0, at + 3 + offset);

      // X stays locked: its fetch-op must still wait
      wait_cycles(LOCK_WAIT_CYCLES);
      if (locked.answered) begin
        early++;
        report_error(cycle, $sformatf("lock wait: %s answered %s in cycle %0d while domain 2 held its line, REL of another line %0d cycles behind",
                                      locked.describe(), status_name(locked.status), locked.answer_cycle, offset));
      end

      // The REL frees X, and the fetch-op then completes
      release_lock(2, holder.core, line_x, 1);
      wait_done(first, 4000);
      wait_done(second, 4000);
      wait_done(locked, 4000);
      wait_done(other, 4000);
      if (locked.answered && locked.status == ST_OK)
        done++;
    end
    drain(20000);
    case_passed("lock wait after a lost lookup",
                $sformatf("%0d fetch-ops of domain 2 to its locked line of bank 0, refilled into an empty head beside a REL 0 to 5 cycles behind: %0d answered before their line's REL, %0d OK after it",
                          LOCK_WAIT_OFFSETS * LOCK_WAIT_REPEATS, early, done));
  endtask

  // ------------------------------------------------------------------
  // Run: opcodes

  task automatic test_opcodes();
    Request r;
    Request second;
    logic [37:0] line;
    logic [37:0] lock_line;
    logic [63:0] want [$];
    logic [3:0]  chain_op [$];
    logic [63:0] chain_operand [$];
    neighbours_fast();

    // Chain of fetch-ops on one word of each lane, checked against hand values
    chain_op = '{OP_SWAP, OP_ADD, OP_SMIN, OP_UMIN, OP_SMAX, OP_UMAX, OP_AND, OP_OR, OP_XOR, OP_ADD,
                 OP_SWAP, OP_SMAX, OP_SMIN, OP_UMAX, OP_ADD};
    chain_operand = '{64'd5, 64'd1, -64'd1, 64'd3, -64'd7, 64'd2, 64'd1, 64'd8, 64'hF, 64'd0,
                      64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, -64'd2, 64'hFFFF_FFFF_FFFF_FFF0, 64'd16};
    want = '{64'h0, 64'd5, 64'd6, -64'd1, 64'd3, 64'd3, 64'd3, 64'd1, 64'd9, 64'd6,
             64'd6, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, -64'd2, 64'hFFFF_FFFF_FFFF_FFFE};
    for (int lane = 0; lane < 2; lane++) begin
      line = pick_line(OPCODE_DOMAIN, lane * 2, 3, lane, 24'h400000 + lane);
      foreach (chain_op[i]) begin
        r = make(chain_op[i], OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, i), word_address(line, 5), chain_operand[i]);
        run_one(r, (i + lane) % 2, ST_OK);
        if (i > 0)
          check_first_value(r, want[i], $sformatf("%s in the chain, step %0d", opcode_name(chain_op[i]), i));
      end
    end
    case_passed("fetch-ops", "add, and, or, xor, smin, smax, umin, umax and swap on both lanes");

    // CAS128 match, then mismatch, on a known pair
    line = pick_line(OPCODE_DOMAIN, 1, 6, 1, 24'h400010);
    run_one(make(OP_SWAP, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), word_address(line, 2), 64'h1111_2222_3333_4444), 0, ST_OK);
    run_one(make(OP_SWAP, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 1), word_address(line, 3), 64'h5555_6666_7777_8888), 1, ST_OK);
    r = make_cas(OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 2), pair_address(line, 1), {64'h5555_6666_7777_8888, 64'h1111_2222_3333_4444},
                 {64'hDDDD_0000_DDDD_0000, 64'hCCCC_0000_CCCC_0000});
    run_one(r, 0, ST_OK);
    check_first_value(r, 64'h1111_2222_3333_4444, "CAS128 match old[63:0]");
    if (r.second_value != 64'h5555_6666_7777_8888)
      report_error(cycle, "CAS128 match old[127:64]");
    second = make_cas(OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 3), pair_address(line, 1), {64'h5555_6666_7777_8888, 64'h1111_2222_3333_4444},
                      {64'h0, 64'h0});
    run_one(second, 1, ST_FAIL);
    check_first_value(second, 64'hCCCC_0000_CCCC_0000, "CAS128 mismatch old[63:0]");
    if (second.second_value != 64'hDDDD_0000_DDDD_0000)
      report_error(cycle, "CAS128 mismatch old[127:64]");
    r = make(OP_ADD, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 4), word_address(line, 3), 64'd0);
    run_one(r, 0, ST_OK);
    check_first_value(r, 64'hDDDD_0000_DDDD_0000, "word after a failed CAS128");

    // Misaligned CAS128: ERROR, one flit, data flits dropped
    r = make_cas(OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 5), word_address(line, 3), '0, '1);
    run_one(r, 1, ST_ERROR);
    r = make(OP_ADD, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 6), word_address(line, 2), 64'd0);
    run_one(r, 1, ST_OK);
    check_first_value(r, 64'hCCCC_0000_CCCC_0000, "word after a misaligned CAS128");
    case_passed("CAS128", "match, mismatch and misaligned, with the port taking its next request");

    // Locks
    lock_line = pick_line(OPCODE_DOMAIN, 2, 11, 0, 24'h400020);
    line = pick_line(OPCODE_DOMAIN, 3, 11, 1, 24'h400021);
    run_one(make(OP_ACQ, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), word_address(lock_line, 0), 64'h0), 0, ST_OK);
    run_one(make(OP_REL, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), word_address(lock_line, 0), 64'h0), 1, ST_OK);
    run_one(make(OP_REL, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), word_address(lock_line, 0), 64'h0), 0, ST_ERROR);
    run_one(make(OP_REL, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 1), word_address(line, 0), 64'h0), 1, ST_ERROR);
    case_passed("locks", "ACQ and REL OK, REL of a free line ERROR");

    // Barriers
    line = barrier_line(OPCODE_DOMAIN, 3);
    r = make(OP_BARRIVE, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), word_address(line, 0), barrier_operand(3, 2));
    run_one(r, 0, ST_OK);
    check_first_value(r, 64'h0, "first of two arrivals");
    r = make(OP_BARRIVE, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 1), word_address(line, 0), barrier_operand(3, 2));
    run_one(r, 1, ST_OK);
    check_first_value(r, 64'h1_0000_0000, "last of two arrivals");
    r = make(OP_BPOLL, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 2), word_address(line, 0), barrier_operand(3, 0));
    run_one(r, 0, ST_OK);
    check_first_value(r, 64'h1, "poll after the last arrival");
    run_one(make(OP_BARRIVE, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 3), word_address(line, 0), barrier_operand(3, 0)), 1, ST_ERROR);
    case_passed("barriers", "arrive, last arrive, poll, count zero ERROR");

    // Configuration: reset values, write, read back, every bad field
    r = make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), 44'h0, config_operand(0, 4, 0, 0, 0));
    run_one(r, 0, ST_OK);
    check_first_value(r, {5'd0, 3'd4, 24'd0, 16'd1000, 4'd0, 4'd1, 3'd0, 5'd16}, "configuration reset values");
    r = make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 1), 44'h0, config_operand(1, 4, 9, 3, 500));
    run_one(r, 1, ST_OK);
    check_first_value(r, {5'd0, 3'd4, 24'd0, 16'd500, 4'd0, 4'd3, 3'd0, 5'd9}, "configuration write answer");
    run_one(make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 2), 44'h0, config_operand(1, 4, 0, 3, 500)), 0, ST_ERROR);
    run_one(make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 3), 44'h0, config_operand(1, 4, 17, 3, 500)), 1, ST_ERROR);
    run_one(make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 4), 44'h0, config_operand(1, 4, 31, 3, 500)), 0, ST_ERROR);
    run_one(make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 5), 44'h0, config_operand(1, 4, 9, 0, 500)), 1, ST_ERROR);
    run_one(make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 6), 44'h0, config_operand(1, 4, 9, 3, 0)), 0, ST_ERROR);
    r = make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 7), 44'h0, config_operand(0, 4, 1, 1, 1));
    run_one(r, 1, ST_OK);
    check_first_value(r, {5'd0, 3'd4, 24'd0, 16'd500, 4'd0, 4'd3, 3'd0, 5'd9}, "configuration after bad writes");
    configure(4, 16, 1, 1000);
    case_passed("configuration", "reset values, write, read back, limit 0, 17 and 31, weight 0 and watchdog 0 ERROR");

    // Two writes to one domain in one cycle: each answer shows its own write, and one of them stays
    begin
      Request writes [2];
      logic [63:0] fields [2];
      longint at;
      fields[0] = {5'd0, 3'd4, 24'd0, 16'd300, 4'd0, 4'd2, 3'd0, 5'd7};
      fields[1] = {5'd0, 3'd4, 24'd0, 16'd700, 4'd0, 4'd5, 3'd0, 5'd12};
      writes[0] = make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 0), 44'h0, config_operand(1, 4, 7, 2, 300));
      writes[1] = make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 1), 44'h0, config_operand(1, 4, 12, 5, 700));
      at = cycle + 4;
      for (int k = 0; k < 2; k++) begin
        expect_status(writes[k], ST_OK);
        send_at(writes[k], k, at);
      end
      wait_done(writes[0], 4000);
      wait_done(writes[1], 4000);
      if (writes[0].arrival_cycle != writes[1].arrival_cycle)
        report_error(cycle, "two configuration writes: not accepted in one cycle");
      for (int k = 0; k < 2; k++)
        check_first_value(writes[k], fields[k], $sformatf("configuration write %0d of two in one cycle", k));
      r = make(OP_CONFIG, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 2), 44'h0, config_operand(0, 4, 0, 0, 0));
      run_one(r, 0, ST_OK);
      if (r.first_value != fields[0] && r.first_value != fields[1])
        report_error(cycle, $sformatf("two configuration writes in one cycle: read back %h, neither write", r.first_value));
      configure(4, 16, 1, 1000);
      case_passed("two writes", $sformatf("two writes to domain 4 in cycle %0d answered with their own fields, read back limit %0d",
                                          writes[0].arrival_cycle, r.first_value[4:0]));
    end

    // Unused opcode
    run_one(make(OP_UNUSED, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 8), word_address(line, 0), 64'h0), 0, ST_ERROR);
    run_one(make(OP_UNUSED, OPCODE_DOMAIN, core_of(OPCODE_DOMAIN, 9), word_address(line, 0), 64'h0), 1, ST_ERROR);
    case_passed("unused opcode", "ERROR on both ports");
  endtask

  // ------------------------------------------------------------------
  // Run: ordering

  task automatic test_ordering();
    Request list [$];
    Request a;
    Request b;
    logic [37:0] line;
    longint at;
    neighbours_fast();

    // O3: same line on both ports in one cycle, and back to back on one port
    for (int trial = 0; trial < 8; trial++) begin
      int domain;
      domain = trial;
      line = pick_line(domain, trial % 4, (trial * 3) % 16, trial % 2, 24'h600000 + trial);
      list.delete();
      at = cycle + 6;
      a = make(OP_ADD, domain, core_of(domain, 0), word_address(line, trial % 8), 64'd3);
      b = make(OP_ADD, domain, core_of(domain, 1), word_address(line, trial % 8), 64'd5);
      send_at(a, 0, at);
      send_at(b, 1, at);
      list.push_back(a);
      list.push_back(b);
      for (int k = 0; k < 4; k++) begin
        Request r;
        r = make(OP_ADD + (k % 9), domain, core_of(domain, 2 + k), word_address(line, trial % 8), random_operand());
        send_at(r, trial % 2, at + 1 + k);
        list.push_back(r);
      end
      wait_all(list, 4000);

      // ACQ on both ports in one cycle: one grant, the other waits for the REL
      at = cycle + 6;
      a = make(OP_ACQ, domain, core_of(domain, 6), word_address(line, 0), 64'h0);
      b = make(OP_ACQ, domain, core_of(domain, 7), word_address(line, 0), 64'h0);
      send_at(a, 0, at);
      send_at(b, 1, at);
      wait_cycles(150);
      if (a.answered == b.answered)
        report_error(cycle, $sformatf("O3: ACQs of one line in one cycle: %0d and %0d answered", a.answered, b.answered));
      if (a.answered) begin
        release_lock(domain, a.core, line, 0);
        wait_done(b, 4000);
        release_lock(domain, b.core, line, 1);
      end else begin
        release_lock(domain, b.core, line, 1);
        wait_done(a, 4000);
        release_lock(domain, a.core, line, 0);
      end

      // ACQ back to back on one port, and a fetch-op behind them
      at = cycle + 6;
      a = make(OP_ACQ, domain, core_of(domain, 8), word_address(line, 0), 64'h0);
      b = make(OP_ACQ, domain, core_of(domain, 9), word_address(line, 0), 64'h0);
      send_at(a, trial % 2, at);
      send_at(b, trial % 2, at + 1);
      wait_done(a, 4000);
      wait_cycles(100);
      if (b.answered)
        report_error(cycle, "O3: second ACQ of one line granted while the first holds it");
      release_lock(domain, a.core, line, 0);
      wait_done(b, 4000);
      release_lock(domain, b.core, line, 1);
    end
    case_passed("O3", "fetch-ops and ACQs of one line on both ports in one cycle and back to back, 8 domains");

    // O2: CAS128 and fetch-ops on one line with LLC credit stalls
    llc_withhold[0] = 60;
    llc_withhold[1] = 60;
    llc_latency_min[0] = 1;
    llc_latency_max[0] = 20;
    llc_latency_min[1] = 1;
    llc_latency_max[1] = 20;
    llc_command_depth[0] = 3;
    llc_command_depth[1] = 3;
    for (int lane = 0; lane < 2; lane++) begin
      logic [37:0] others [4];
      list.delete();
      line = pick_line(3, lane + 1, 5, lane, 24'h610000 + lane);
      for (int k = 0; k < 4; k++)
        others[k] = pick_line(3, k, 6 + k, lane, 24'h610010 + lane * 8 + k);
      at = cycle + 4;
      for (int i = 0; i < 40; i++) begin
        Request r;
        int kind;
        kind = $urandom_range(9);
        if (kind < 4) begin
          logic [43:0] address;
          address = pair_address(line, $urandom_range(1));
          r = make_cas(3, core_of(3, i), address, ($urandom_range(1) == 0) ? model.peek_pair(address) : '0,
                       {random_operand(), random_operand()});
        end else if (kind < 8) begin
          r = make(OP_ADD + $urandom_range(8), 3, core_of(3, i), word_address(line, $urandom_range(3)), random_operand());
        end else begin
          r = make(OP_ADD, 3, core_of(3, i), word_address(others[$urandom_range(3)], 1), 64'd1);
        end
        send_at(r, i % 2, at + i + $urandom_range(2));
        list.push_back(r);
      end
      wait_all(list, 8000);
    end
    neighbours_fast();
    case_passed("O2", "40 CAS128 and fetch-ops on one line per lane with LLC credits withheld 60% and 1 to 20 cycles latency");

    // O4 and L5: CAS128 returns in one cycle on both lanes, then CAS128 before fetch-ops
    llc_latency_min[0] = 3;
    llc_latency_max[0] = 3;
    llc_latency_min[1] = 3;
    llc_latency_max[1] = 3;
    list.delete();
    at = cycle + 4;
    for (int i = 0; i < 8; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        Request r;
        logic [43:0] address;
        line = pick_line(i % 8, i % 4, i + lane, lane, 24'h620000 + i * 2 + lane);
        address = pair_address(line, i % 4);
        r = make_cas(i % 8, core_of(i % 8, lane), address, (i % 3 == 0) ? '0 : model.peek_pair(address),
                     {random_operand(), random_operand()});
        send_at(r, lane, at + i * 3);
        list.push_back(r);
      end
    end
    wait_all(list, 4000);
    case_passed("O4", "8 pairs of CAS128 sent in one cycle on both ports, one per lane");
    list.delete();
    at = cycle + 4;
    for (int i = 0; i < 6; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        Request r;
        logic [43:0] address;
        line = pick_line(i, (i + 1) % 4, i + 2, lane, 24'h630000 + i * 4 + lane);
        address = pair_address(line, 0);
        r = make_cas(i, core_of(i, 0), address, model.peek_pair(address), {random_operand(), random_operand()});
        send_at(r, lane, at + i * 5);
        list.push_back(r);
        for (int k = 0; k < 2; k++) begin
          line = pick_line(i, (i + 2 + k) % 4, i + 4 + k, lane, 24'h631000 + i * 8 + lane * 2 + k);
          r = make(OP_ADD + $urandom_range(8), i, core_of(i, 1 + k), word_address(line, k), random_operand());
          send_at(r, lane, at + i * 5 + 3 + k);
          list.push_back(r);
        end
      end
    end
    wait_all(list, 4000);
    case_passed("L5", "CAS128 followed by two fetch-ops on each lane, 6 rounds");

    // Shared swap store: a CAS128 stream on each lane at once, port p to lane p. The two
    // lanes write their swap pairs in turns, so neither stream may take much longer.
    begin
      Request stream [2][$];
      longint first [2];
      longint last [2];
      longint span [2];
      for (int lane = 0; lane < 2; lane++) begin
        llc_latency_min[lane] = 2;
        llc_latency_max[lane] = 2;
      end
      at = cycle + 4;
      for (int i = 0; i < 40; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          Request r;
          logic [43:0] address;
          int domain;
          domain = (i / 4) % 4 + 4 * lane;
          line = pick_line(domain, i % 4, (i / 16 + 3 * lane) % 16, lane, 24'h640000 + lane * 256 + i);
          address = pair_address(line, i % 4);
          r = make_cas(domain, core_of(domain, 3 + i / 16), address, (i % 4 == 3) ? '0 : model.peek_pair(address),
                       {random_operand(), random_operand()});
          send_at(r, lane, at);
          stream[lane].push_back(r);
        end
      end
      for (int lane = 0; lane < 2; lane++)
        wait_all(stream[lane], 8000);
      for (int lane = 0; lane < 2; lane++) begin
        first[lane] = stream[lane][0].answer_cycle;
        last[lane] = 0;
        foreach (stream[lane][i]) begin
          if (stream[lane][i].answer_cycle < first[lane])
            first[lane] = stream[lane][i].answer_cycle;
          if (stream[lane][i].answer_cycle > last[lane])
            last[lane] = stream[lane][i].answer_cycle;
        end
        span[lane] = last[lane] - first[lane] + 1;
      end
      if (10 * span[0] > 11 * span[1] || 10 * span[1] > 11 * span[0])
        report_error(cycle, $sformatf("swap store: 40 CAS128 answered over %0d cycles on lane 0 and %0d on lane 1, the lanes do not take turns",
                                      span[0], span[1]));
      case_passed("swap turns", $sformatf("40 CAS128 on each lane at once, answered over %0d and %0d cycles",
                                          span[0], span[1]));
    end
    swap_store_full();
    neighbours_fast();
    lock_wait_lookup();
  endtask

  // Swap store at its limit: both ports send each CAS128 head with one credit and its data
  // flits as credits come, port p to lane p, so each port carries a CAS128 about every four
  // cycles. The two lanes then write two swap words per CAS128 into the shared store, which
  // takes one write per cycle (specification, Operand SRAMs), so a lane's next swap flit often
  // comes while its last pair still waits for the store and must wait for it. The model checks
  // every answer, write-back beat and word; the rate shows that the store was written in
  // nearly every cycle, 2 words for each CAS128 answered.
  localparam int  SWAP_FULL_COUNT = 60;
  localparam real SWAP_FULL_RATE  = 0.44;

  task automatic swap_store_full();
    Request stream [2][$];
    longint first [2];
    longint last [2];
    longint span [2];
    longint start;
    longint finish;
    longint at;
    real rate;
    neighbours_fast();
    for (int lane = 0; lane < 2; lane++) begin
      llc_latency_min[lane] = 2;
      llc_latency_max[lane] = 2;
      sender_cas_eager[lane] = 1;
    end
    settle(0);
    settle(1);
    at = cycle + 4;
    for (int i = 0; i < SWAP_FULL_COUNT; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        Request r;
        logic [37:0] line;
        logic [43:0] address;
        int domain;
        domain = (i / 4) % 4 + 4 * lane;
        line = pick_line(domain, (i + 2 * lane) % 4, (i / 16 + 5 * lane) % 16, lane, 24'h650000 + lane * 256 + i);
        address = pair_address(line, i % 4);
        r = make_cas(domain, core_of(domain, 2 + i / 16), address, (i % 5 == 4) ? '0 : model.peek_pair(address),
                     {random_operand(), random_operand()});
        expect_status(r, (i % 5 == 4 && model.peek_pair(address) != '0) ? ST_FAIL : ST_OK);
        send_at(r, lane, at);
        stream[lane].push_back(r);
      end
    end
    for (int lane = 0; lane < 2; lane++)
      wait_all(stream[lane], 8000);
    for (int lane = 0; lane < 2; lane++) begin
      first[lane] = stream[lane][0].answer_cycle;
      last[lane] = 0;
      foreach (stream[lane][i]) begin
        if (stream[lane][i].answer_cycle < first[lane])
          first[lane] = stream[lane][i].answer_cycle;
        if (stream[lane][i].answer_cycle > last[lane])
          last[lane] = stream[lane][i].answer_cycle;
      end
      span[lane] = last[lane] - first[lane] + 1;
    end
    start = (first[0] < first[1]) ? first[0] : first[1];
    finish = (last[0] > last[1]) ? last[0] : last[1];
    rate = real'(2 * SWAP_FULL_COUNT) / real'(finish - start + 1);
    $display("[%0d] swap store full: %0d CAS128 per lane answered over %0d and %0d cycles, %0.4f CAS128 per cycle together",
             cycle, SWAP_FULL_COUNT, span[0], span[1], rate);
    if (rate < SWAP_FULL_RATE)
      report_error(cycle, $sformatf("swap store full: %0.4f CAS128 per cycle together, under %0.2f, so the swap store was not kept busy",
                                    rate, SWAP_FULL_RATE));
    neighbours_fast();
    case_passed("swap store full", $sformatf("%0d CAS128 on each lane, heads sent with one credit, answered over %0d and %0d cycles, %0.4f per cycle together",
                                             SWAP_FULL_COUNT, span[0], span[1], rate));
  endtask

  // ------------------------------------------------------------------
  // Run: limits

  // Hold a line, queue a waiter behind it, then count admissions exactly
  task automatic limit_trial(input int limit, input bit lower_later);
    Request holder;
    Request waiter;
    Request list [$];
    Request pair_a;
    Request pair_b;
    logic [37:0] lock_x;
    int occupancy;
    int kinds [$];
    lock_x = pick_line(LIMIT_DOMAIN, 1, 2, 0, 24'h700000);
    configure(LIMIT_DOMAIN, limit, 1, 1000);
    acquire(holder, LIMIT_DOMAIN, core_of(LIMIT_DOMAIN, 0), lock_x, 0);

    // A CAS128 into the empty queue is admitted at any limit, and waits on the held line
    if (lower_later) begin
      waiter = make(OP_ACQ, LIMIT_DOMAIN, core_of(LIMIT_DOMAIN, 1), word_address(lock_x, 0), 64'h0);
      occupancy = 1;
    end else begin
      waiter = make_cas(LIMIT_DOMAIN, core_of(LIMIT_DOMAIN, 1), pair_address(lock_x, 2), '0, '1);
      occupancy = 3;
    end
    send(waiter, 1);
    wait_cycles(30);
    if (waiter.answered)
      report_error(cycle, $sformatf("limits %0d: the head was answered %s while its line is held",
                                    limit, status_name(waiter.status)));

    // Requests one at a time: 3 = CAS128, 1 = fetch-op, 6 and 2 = the same pairs on both ports
    kinds = '{3, 3, 1, 6, 3, 3, 1, 2, 3, 1, 1, 6, 2, 1, 1};
    foreach (kinds[i]) begin
      if (kinds[i] == 6 || kinds[i] == 2) begin
        int e;
        bit fits_a;
        bit fits_b;
        e = (kinds[i] == 6) ? 3 : 1;
        pair_a = limit_request(e, i * 2, 0);
        pair_b = limit_request(e, i * 2 + 1, 1);
        send_at(pair_a, 0, cycle + 2);
        send_at(pair_b, 1, cycle + 2);
        wait_cycles(40);
        // Either order is allowed; the outcome must match one of them
        fits_a = (occupancy + e <= limit);
        fits_b = (occupancy + 2 * e <= limit);
        if (pair_a.answered && pair_a.status != ST_RETRY)
          report_error(cycle, "limits: a queued request was answered while its head waits");
        if (pair_b.answered && pair_b.status != ST_RETRY)
          report_error(cycle, "limits: a queued request was answered while its head waits");
        if (fits_b) begin
          if (pair_a.answered || pair_b.answered)
            report_error(cycle, $sformatf("limits %0d: pair of %0d entries at %0d refused", limit, e, occupancy));
          occupancy += 2 * e;
        end else if (fits_a) begin
          if (pair_a.answered == pair_b.answered)
            report_error(cycle, $sformatf("limits %0d: pair of %0d entries at %0d: %0d and %0d refused, one is due",
                                          limit, e, occupancy, pair_a.answered, pair_b.answered));
          occupancy += e;
        end else begin
          if (!pair_a.answered || !pair_b.answered)
            report_error(cycle, $sformatf("limits %0d: pair of %0d entries at %0d admitted over the limit", limit, e, occupancy));
        end
        list.push_back(pair_a);
        list.push_back(pair_b);
      end else begin
        Request r;
        bit fits;
        r = limit_request(kinds[i], i * 2, i % 2);
        fits = (occupancy + kinds[i] <= limit);
        if (!fits)
          expect_status(r, ST_RETRY);
        send(r, i % 2);
        wait_cycles(30);
        if (fits && r.answered)
          report_error(cycle, $sformatf("limits %0d: %0d entries at %0d refused or answered early", limit, kinds[i], occupancy));
        if (!fits && !r.answered)
          report_error(cycle, $sformatf("limits %0d: %0d entries at %0d admitted over the limit", limit, kinds[i], occupancy));
        if (fits)
          occupancy += kinds[i];
        list.push_back(r);
      end
    end

    // A lowered limit holds below the occupancy
    if (lower_later) begin
      Request r;
      configure(LIMIT_DOMAIN, 2, 1, 1000);
      for (int i = 0; i < 3; i++) begin
        r = limit_request(1, 40 + i, i % 2);
        expect_status(r, ST_RETRY);
        send(r, i % 2);
        list.push_back(r);
      end
      wait_cycles(40);
    end

    // Release: the head goes, then the queue drains
    release_lock(LIMIT_DOMAIN, holder.core, lock_x, 0);
    wait_done(waiter, 4000);
    if (lower_later)
      release_lock(LIMIT_DOMAIN, waiter.core, lock_x, 1);
    wait_all(list, 8000);
    $display("[%0d] limits: limit %0d held %0d entries behind a blocked head", cycle, limit, occupancy);
  endtask

  function automatic Request limit_request(input int entries, input int index, input int lane);
    logic [37:0] line;
    line = pick_line(LIMIT_DOMAIN, 1, 3 + index % 12, lane, 24'h701000 + index);
    if (entries == 3)
      return make_cas(LIMIT_DOMAIN, core_of(LIMIT_DOMAIN, 2 + index % 9), pair_address(line, 0), '0, '1);
    return make(OP_ADD, LIMIT_DOMAIN, core_of(LIMIT_DOMAIN, 2 + index % 9), word_address(line, 1), 64'd1);
  endfunction

  task automatic test_limits();
    neighbours_fast();
    limit_trial(1, 0);
    limit_trial(2, 0);
    limit_trial(15, 0);
    limit_trial(16, 0);
    case_passed("O5", "limits 1, 2, 15 and 16 with CAS128 on both ports: admissions exact, queue never over its limit");
    limit_trial(16, 1);
    case_passed("L4", "pairs in one cycle at the limit, and a limit lowered below the occupancy");

    // Limits changed in traffic: RETRY only above the limit
    neighbours_random(10);
    llc_latency_min[0] = 10;
    llc_latency_max[0] = 40;
    llc_latency_min[1] = 10;
    llc_latency_max[1] = 40;
    traffic_on = 1;
    fork
      limit_traffic_port(0);
      limit_traffic_port(1);
      begin
        int limits [5];
        limits = '{2, 8, 1, 5, 16};
        foreach (limits[i]) begin
          wait_cycles(400);
          configure(3, limits[i], 1 + i, 1000);
        end
        traffic_on = 0;
      end
    join
    drain(20000);
    neighbours_fast();
    case_passed("RETRY", $sformatf("limits 2, 8, 1, 5 and 16 set in traffic, %0d RETRY answers all above the limit",
                                   model.status_count[ST_RETRY]));
  endtask

  task automatic limit_traffic_port(input int port);
    int index;
    index = 0;
    while (traffic_on) begin
      if (send_queue[port].size() < 2) begin
        logic [37:0] line;
        Request r;
        line = pick_line(3, index % 4, (index / 4) % 16, port, 24'h710000 + port * 4096 + (index % 200));
        if (index % 5 == 0)
          r = make_cas(3, core_of(3, index), pair_address(line, index % 4), '0, '1);
        else
          r = make(OP_ADD + (index % 9), 3, core_of(3, index), word_address(line, index % 8), random_operand());
        send(r, port);
        index++;
      end
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Run: release

  // Three explicit locks in one row of a bank: ways 0 to 2 hold them, the free line takes way 3.
  // Before the third lock, an ACQ of each held line waits on its hit way and takes it over at
  // the REL. The free line's CAS128 after its fetch-op needs way 3 back from lane free_lane.
  task automatic three_way(input int domain, input int bank, input int set, input int free_lane, input int salt);
    logic [37:0] lines [5];
    Request fourth;
    Request again;
    Request holders [3];
    Request r;
    for (int i = 0; i < 5; i++)
      lines[i] = pick_line(domain, bank, set, (i == 4) ? free_lane : i % 2, 24'h820000 + salt * 16 + i);

    // A held line waits for its REL, in way 1 then way 0
    for (int i = 0; i < 2; i++)
      acquire(holders[i], domain, core_of(domain, i), lines[i], i % 2);
    for (int i = 1; i >= 0; i--) begin
      again = make(OP_ACQ, domain, core_of(domain, 6 + i), word_address(lines[i], 0), 64'h0);
      expect_status(again, ST_OK);
      send(again, 1 - i % 2);
      wait_cycles(100);
      if (again.answered)
        report_error(cycle, $sformatf("case 3: bank %0d domain %0d set %0d: an ACQ of the line held in way %0d granted while held",
                                      bank, domain, set, i));
      release_lock(domain, holders[i].core, lines[i], i % 2);
      wait_done(again, 4000);
      holders[i] = again;
    end
    acquire(holders[2], domain, core_of(domain, 2), lines[2], 0);

    // The free line, twice, so its way must come back from the lane
    r = make(OP_ADD, domain, core_of(domain, 4), word_address(lines[4], 2), 64'd7);
    run_one(r, 1, ST_OK);
    r = make_cas(domain, core_of(domain, 5), pair_address(lines[4], 1), model.peek_pair(pair_address(lines[4], 1)), '1);
    run_one(r, 0, ST_OK);

    // A fourth explicit lock in the set waits for a REL
    fourth = make(OP_ACQ, domain, core_of(domain, 3), word_address(lines[3], 0), 64'h0);
    send(fourth, 1);
    wait_cycles(150);
    if (fourth.answered)
      report_error(cycle, $sformatf("case 3: bank %0d domain %0d set %0d: a fourth explicit lock granted in one set", bank, domain, set));
    release_lock(domain, holders[0].core, lines[0], 0);
    wait_done(fourth, 4000);
    release_lock(domain, holders[1].core, lines[1], 1);
    release_lock(domain, holders[2].core, lines[2], 0);
    release_lock(domain, fourth.core, lines[3], 1);
  endtask

  // Release places. Each bank keeps a pool of release places: one of each domain's own and
  // RELEASE_SHARED shared ones, each held from the ingress to the REL answer's dispatch, about
  // 6 cycles at idle. A domain's RELs to one bank must therefore be admitted as fast as the
  // bank bus brings them; a one-entry buffer per (bank, domain) refused the second of two
  // RELs sent 1 to 5 cycles apart. The model gives each answer: OK for a held lock, ERROR
  // for a line with no lock. Each REL also carries that status as the test's demand, since
  // the model alone accepts a RETRY while another REL of the (bank, domain) is outstanding.
  localparam int REL_GAP_MAX    = 5;
  localparam int REL_TRAIN      = 12;

  // Two RELs of one bank and domain, REL A on mreq0 in cycle 0 and REL B on mreq1 in cycle
  // gap, both of held locks or both of free lines. Returns the RETRY answers among them.
  task automatic release_pair(input int domain, input int bank, input int gap, input bit held,
                              input int salt, output int retried);
    logic [37:0] lines [2];
    Request holders [2];
    Request rels [2];
    longint at;
    retried = 0;
    for (int i = 0; i < 2; i++) begin
      lines[i] = pick_line(domain, bank, (2 * gap + i) % 16, (gap + i) % 2, 24'h840000 + salt * 4 + i);
      if (held)
        acquire(holders[i], domain, core_of(domain, i), lines[i], i);
    end

    // Idle block, every credit with its sender, so the heads reach the pins on time
    settle(0);
    settle(1);
    at = cycle + 4;
    for (int i = 0; i < 2; i++) begin
      rels[i] = make(OP_REL, domain, core_of(domain, 2 + i), word_address(lines[i], 0), 64'h0);
      expect_status(rels[i], held ? ST_OK : ST_ERROR);
      send_at(rels[i], i, at + i * gap);
    end
    wait_done(rels[0], 4000);
    wait_done(rels[1], 4000);
    if (rels[1].arrival_cycle - rels[0].arrival_cycle != gap)
      report_error(cycle, $sformatf("release pair: RELs reached the pins %0d cycles apart, the case needs %0d",
                                    rels[1].arrival_cycle - rels[0].arrival_cycle, gap));
    for (int i = 0; i < 2; i++) begin
      if (rels[i].status == ST_RETRY) begin
        retried++;
        if (held)
          release_lock(domain, holders[i].core, lines[i], i);
      end
    end
  endtask

  // A train of REL_TRAIN RELs of one domain to one bank, one per cycle on alternate ports,
  // held locks and free lines in turn. Returns the RETRY answers.
  task automatic release_train(input int domain, input int bank, input int salt, output int retried);
    logic [37:0] lines [REL_TRAIN];
    Request holders [REL_TRAIN];
    Request rels [REL_TRAIN];
    longint at;
    retried = 0;

    // Held locks in sets of their own, so no set reaches its three explicit locks
    for (int i = 0; i < REL_TRAIN; i++) begin
      lines[i] = pick_line(domain, bank, i, i % 2, 24'h850000 + salt * 32 + i);
      if (i % 2 == 0)
        acquire(holders[i], domain, core_of(domain, i % 10), lines[i], (i / 2) % 2);
    end
    settle(0);
    settle(1);
    at = cycle + 4;
    for (int i = 0; i < REL_TRAIN; i++) begin
      rels[i] = make(OP_REL, domain, core_of(domain, i % 10), word_address(lines[i], 0), 64'h0);
      expect_status(rels[i], (i % 2 == 0) ? ST_OK : ST_ERROR);
      send_at(rels[i], i % 2, at + i);
    end
    for (int i = 0; i < REL_TRAIN; i++)
      wait_done(rels[i], 4000);
    for (int i = 1; i < REL_TRAIN; i++)
      if (rels[i].arrival_cycle - rels[i - 1].arrival_cycle != 1)
        report_error(cycle, $sformatf("release train: RELs %0d and %0d reached the pins %0d cycles apart, the case needs 1",
                                      i - 1, i, rels[i].arrival_cycle - rels[i - 1].arrival_cycle));
    for (int i = 0; i < REL_TRAIN; i++) begin
      if (rels[i].status == ST_RETRY) begin
        retried++;
        if (i % 2 == 0)
          release_lock(domain, holders[i].core, lines[i], i % 2);
      end
    end
  endtask

  task automatic release_places();
    int retried;
    int pair_retries [2];
    int train_retries;
    int pairs;
    string gaps_retried;
    pair_retries = '{0, 0};
    gaps_retried = "";
    pairs = 0;

    // Gaps 1 to 5 in every bank, held locks and free lines
    for (int gap = 1; gap <= REL_GAP_MAX; gap++) begin
      for (int held = 1; held >= 0; held--) begin
        int bank;
        bank = (gap + held) % 4;
        release_pair(1 + gap % 3, bank, gap, held[0], gap * 2 + held, retried);
        pairs++;
        pair_retries[held] += retried;
        if (retried > 0)
          gaps_retried = {gaps_retried, $sformatf(" %0d(%s)", gap, held ? "held" : "free")};
      end
    end
    if (pair_retries[0] + pair_retries[1] > 0)
      report_error(cycle, $sformatf("release places: %0d of %0d RELs sent 1 to %0d cycles after another REL of their bank and domain answered RETRY, at gaps%s",
                                    pair_retries[0] + pair_retries[1], 2 * pairs, REL_GAP_MAX, gaps_retried));
    case_passed("release places", $sformatf("%0d pairs of RELs of one bank and domain 1 to %0d cycles apart, held locks OK and free lines ERROR as the model gives, %0d RETRY",
                                            pairs, REL_GAP_MAX, pair_retries[0] + pair_retries[1]));

    // A train in each bank
    train_retries = 0;
    for (int bank = 0; bank < 4; bank++) begin
      release_train(5 + bank % 3, bank, bank, retried);
      train_retries += retried;
    end
    if (train_retries > 0)
      report_error(cycle, $sformatf("release train: %0d of %0d RELs of one bank and domain at one per cycle answered RETRY",
                                    train_retries, 4 * REL_TRAIN));
    case_passed("release train", $sformatf("4 trains, one per bank, of %0d RELs of one domain at one per cycle on alternate ports, %0d held locks OK and %0d free lines ERROR each, %0d RETRY",
                                           REL_TRAIN, REL_TRAIN / 2, REL_TRAIN / 2, train_retries));
  endtask

  // Two RELs of one held line. REL has no owner check, so two cores of the lock's domain may
  // both send a REL of its line; the lock is freed once, so one REL answers OK and the other
  // ERROR (Stoat-AMO interface, ACQ and REL). The model judges each of the two against the
  // lock as it answers. The pair reaches the bank's lock-row read port in consecutive
  // cycles: REL A on port_a in cycle 0, REL B on port_b in cycle gap (0 or 1). Returns
  // 1 when the answers are not one OK and one ERROR.
  task automatic release_twice(input int domain, input int bank, input int lane, input int gap,
                               input int port_a, input int port_b, input int salt, output bit wrong,
                               output string answers);
    logic [37:0] line;
    Request holder;
    Request rels [2];
    longint at;
    int ok_count;
    int error_count;
    line = pick_line(domain, bank, (3 * salt + 1) % 16, lane, 24'h860000 + salt);
    acquire(holder, domain, core_of(domain, 0), line, salt % 2);

    // Idle block, every credit with its sender, so the heads reach the pins on time
    settle(0);
    settle(1);
    at = cycle + 4;
    rels[0] = make(OP_REL, domain, core_of(domain, 1), word_address(line, 0), 64'h0);
    rels[1] = make(OP_REL, domain, core_of(domain, 2), word_address(line, 0), 64'h0);
    send_at(rels[0], port_a, at);
    send_at(rels[1], port_b, at + gap);
    wait_done(rels[0], 4000);
    wait_done(rels[1], 4000);
    if (rels[1].arrival_cycle - rels[0].arrival_cycle != gap)
      report_error(cycle, $sformatf("release twice: RELs reached the pins %0d cycles apart, the case needs %0d",
                                    rels[1].arrival_cycle - rels[0].arrival_cycle, gap));
    ok_count = 0;
    error_count = 0;
    for (int i = 0; i < 2; i++) begin
      if (rels[i].answered && rels[i].status == ST_OK)
        ok_count++;
      if (rels[i].answered && rels[i].status == ST_ERROR)
        error_count++;
    end
    answers = $sformatf("%s/%s", status_name(rels[0].status), status_name(rels[1].status));
    wrong = !(ok_count == 1 && error_count == 1);
    if (wrong)
      report_error(cycle, $sformatf("release twice: bank %0d lane %0d, RELs %0d cycle(s) apart on ports %0d and %0d answered %s, want one OK and one ERROR",
                                    bank, lane, gap, port_a, port_b, answers));
    // Free the lock if neither REL did, so the next pair starts from a held line of its own
    if (ok_count == 0)
      release_lock(domain, holder.core, line, lane);
  endtask

  // Every bank and lane: a pair in one cycle on both ports, and a pair one cycle apart on
  // each port
  task automatic release_twice_case();
    bit wrong;
    string answers;
    int pairs;
    int wrong_pairs;
    string wrong_list;
    pairs = 0;
    wrong_pairs = 0;
    wrong_list = "";
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int domain;
        domain = (2 * bank + lane + 1) % 8;
        for (int kind = 0; kind < 3; kind++) begin
          // kind 0: mreq0 and mreq1 in one cycle; kind 1: mreq0 twice; kind 2: mreq1 twice
          release_twice(domain, bank, lane, (kind == 0) ? 0 : 1, (kind == 2) ? 1 : 0, (kind == 0) ? 1 : kind - 1,
                        pairs, wrong, answers);
          pairs++;
          if (wrong) begin
            wrong_pairs++;
            wrong_list = {wrong_list, $sformatf(" b%0d/l%0d/%s:%s", bank, lane,
                                                (kind == 0) ? "both ports" : $sformatf("mreq%0d twice", kind - 1), answers)};
          end
        end
      end
    end
    $display("FIGURE release_twice_wrong_pairs %0d", wrong_pairs);
    case_passed("release twice", $sformatf("%0d pairs of RELs of one held line, in one cycle on both ports or one cycle apart on one port, in every bank and lane: %0d answered other than one OK and one ERROR%s",
                                           pairs, wrong_pairs, wrong_list));
  endtask

  // Release ring. The cases above show that RELs are not refused at realistic rates; this one
  // fills one bank's ring. The mesh withholds the response credits of port L, so no answer of
  // lane L leaves the block. Domain d then sends RELs of lane-L lines to bank b one at a time,
  // each once the one before has settled. A REL is admitted while its domain's own place or a
  // shared place is free, and a place is held from the ingress until the REL's answer takes
  // the bank's dispatch register (Stoat-AMO specification, Ingress and Release places;
  // Stoat-AMO interface, RETRY). Answers that take the dispatch register leave the ring into
  // the buffers behind it, one place per credit of each link on lane L's way to port L
  // (Stoat-AMO specification, Sizes: Buffers; the RTL files named below):
  // - the crossbar FIFO of (b, L): LANE_CREDITS = 5 (Crossbars; stoat_xbar_fifo.sv);
  // - the lane input with its port flop: FOP_IN_DEPTH = 4 (Crossbars; amo_fop_port_buffer.sv);
  // - the lane's buffer of lock, REL and TIMEOUT answers: ANSWER_BUF_DEPTH = 4 (LLC returns;
  //   amo_fop_response.sv, pass_space);
  // - the merge's buffer of lane L, its west register included: RSP_BUF_DEPTH = 8 (Response
  //   merge; stoat_rsp_lane.sv).
  // So 21 answers wait downstream and 7 RELs in the ring: d has 28 RELs admitted and its 29th is
  // answered RETRY. The count is exact, not a bound, because the block holds no mesh credit of
  // port L, nothing else uses lane L, and each REL is sent only after the one before has
  // reached its final place. The figures are the specification's, written here rather than
  // taken from stoat_pkg, so that a design with other sizes fails the case.
  localparam int RING_OWN          = 1;
  localparam int RING_SHARED       = 6;
  localparam int RING_XBAR         = 5;
  localparam int RING_LANE_INPUT   = 4;
  localparam int RING_LANE_ANSWER  = 4;
  localparam int RING_MERGE        = 8;
  localparam int RING_DOWNSTREAM   = RING_XBAR + RING_LANE_INPUT + RING_LANE_ANSWER + RING_MERGE;
  localparam int RING_ADMITTED     = RING_OWN + RING_SHARED + RING_DOWNSTREAM;
  // RELs sent past the expected admissions, so a design that admits more is measured
  localparam int RING_EXTRA        = 2;
  localparam int RING_LINES        = RING_ADMITTED + RING_EXTRA;
  // Cycles from a REL's head on the pins until the bench judges it. A RETRY reaches port 1 - L
  // 3 cycles after the head (run release), and an admitted REL's answer takes the dispatch
  // register in cycle 6 (Cycle plan) and reaches the merge's buffer within about 8 more; 32
  // leaves margin, and a REL judged too early shows as a mismatch, never as a pass.
  localparam int RING_SETTLE       = 32;

  // Wait until a request's head has reached the pins, then until it has settled
  task automatic ring_settle(Request r);
    int waited;
    waited = 0;
    while (!r.arrived && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!r.arrived)
      report_error(cycle, $sformatf("release ring: head not on the pins within 200 cycles: %s", r.describe()));
    wait_cycles(RING_SETTLE);
  endtask

  // Fill the ring of bank `bank` with RELs of domain `d`, all of lane `lane`, held locks and
  // free lines in turn, then show domain `e` its own place; domain `f` takes the block's mesh
  // credits of port `lane` first. Returns the figures for the case line.
  task automatic release_ring(input int d, input int e, input int f, input int bank, input int lane,
                              input int salt, output string figures);
    logic [37:0] lines [RING_LINES];
    bit          held [RING_LINES];
    Request      holders [RING_LINES];
    logic [37:0] other_lines [2];
    Request      other_holders [2];
    Request      admitted_list [$];
    Request      other_first;
    Request      other_second;
    Request      after;
    Request      again;
    Request      r;
    int          credits;
    int          admitted;
    int          refused_at;
    int          after_index;
    int          oks;
    int          errors;
    longint      last_cycle;
    string       where;
    string       other_seen [2];
    where = $sformatf("release ring: bank %0d lane %0d", bank, lane);

    // Held locks one per set, so no set nears its three explicit locks; lines past the
    // expected admissions are free lines
    for (int i = 0; i < RING_LINES; i++) begin
      lines[i] = pick_line(d, bank, (i / 2) % 16, lane, 24'h860000 + salt * 64 + i);
      held[i] = (i % 2 == 0) && (i <= RING_ADMITTED);
      if (held[i])
        acquire(holders[i], d, core_of(d, i % 12), lines[i], (i / 2) % 2);
    end
    for (int i = 0; i < 2; i++) begin
      other_lines[i] = pick_line(e, bank, i, lane, 24'h861000 + salt * 4 + i);
      acquire(other_holders[i], e, core_of(e, i), other_lines[i], i);
    end

    // Withhold port L's credits, and let domain f's RELs of free lines in another bank spend
    // the credits that the block still holds, so that no answer of lane L can leave
    settle(0);
    settle(1);
    response_hold[lane] = 1;
    wait_cycles(4);
    credits = response_credits_out[lane];
    for (int i = 0; i < credits; i++) begin
      r = make(OP_REL, f, core_of(f, i), word_address(pick_line(f, (bank + 1) % 4, i % 16, lane, 24'h862000 + salt * 32 + i), 0), 64'h0);
      expect_status(r, ST_ERROR);
      send(r, i % 2);
      wait_done(r, 400);
    end
    wait_cycles(4);
    if (response_credits_out[lane] != 0)
      report_error(cycle, $sformatf("%s: the block still holds %0d mesh credits of port %0d after %0d answers",
                                    where, response_credits_out[lane], lane, credits));

    // Domain d: every REL before the expected figure is admitted and stays unanswered, the
    // next is answered RETRY. Its answer carries the test's demand; the model alone would also
    // accept an early RETRY while another REL of the bank and domain is outstanding.
    admitted = 0;
    refused_at = -1;
    for (int i = 0; i < RING_LINES && refused_at < 0; i++) begin
      r = make(OP_REL, d, core_of(d, i % 12), word_address(lines[i], 0), 64'h0);
      expect_status(r, (i >= RING_ADMITTED) ? ST_RETRY : (held[i] ? ST_OK : ST_ERROR));
      send(r, i % 2);
      ring_settle(r);
      if (!r.answered) begin
        admitted++;
        admitted_list.push_back(r);
      end else begin
        refused_at = i;
        if (r.status != ST_RETRY)
          report_error(cycle, $sformatf("%s: REL %0d of domain %0d answered %s while port %0d has no credit",
                                        where, i, d, status_name(r.status), lane));
      end
    end
    if (admitted != RING_ADMITTED || refused_at < 0)
      report_error(cycle, $sformatf("%s: domain %0d had %0d RELs admitted %s, the specification gives %0d (own place %0d, shared places %0d, answers downstream %0d) and then RETRY",
                                    where, d, admitted, (refused_at < 0) ? "and none refused" : "before its first RETRY",
                                    RING_ADMITTED, RING_OWN, RING_SHARED, RING_DOWNSTREAM));

    // Domain e, while d holds every shared place: its first REL takes its own place, its
    // second finds no place and is answered RETRY
    other_first = make(OP_REL, e, core_of(e, 2), word_address(other_lines[0], 0), 64'h0);
    expect_status(other_first, ST_OK);
    send(other_first, 0);
    ring_settle(other_first);
    other_seen[0] = other_first.answered ? status_name(other_first.status) : "admitted";
    if (other_first.answered)
      report_error(cycle, $sformatf("%s: domain %0d's first REL answered %s while domain %0d holds every shared place; its own place was free",
                                    where, e, status_name(other_first.status), d));
    else
      admitted_list.push_back(other_first);
    other_second = make(OP_REL, e, core_of(e, 3), word_address(other_lines[1], 0), 64'h0);
    expect_status(other_second, ST_RETRY);
    send(other_second, 1);
    ring_settle(other_second);
    other_seen[1] = other_second.answered ? status_name(other_second.status) : "admitted";
    if (!other_second.answered)
      report_error(cycle, $sformatf("%s: domain %0d's second REL admitted with its own place and every shared place taken",
                                    where, e));
    foreach (admitted_list[k])
      if (admitted_list[k].answered)
        report_error(cycle, $sformatf("%s: an admitted REL answered %s while port %0d has no credit: %s",
                                      where, status_name(admitted_list[k].status), lane, admitted_list[k].describe()));

    // Answers leave again: every admitted REL is answered on port L in admission order,
    // with the status that the model gives and the test demands
    response_hold[lane] = 0;
    foreach (admitted_list[k])
      wait_done(admitted_list[k], 2000);
    oks = 0;
    errors = 0;
    last_cycle = -1;
    foreach (admitted_list[k]) begin
      Request a;
      a = admitted_list[k];
      if (!a.answered)
        continue;
      if (a.answer_port != lane)
        report_error(cycle, $sformatf("%s: admitted REL %0d answered on mrsp%0d: %s", where, k, a.answer_port, a.describe()));
      if (a.answer_cycle <= last_cycle)
        report_error(cycle, $sformatf("%s: admitted REL %0d answered in cycle %0d, not after REL %0d's answer in cycle %0d",
                                      where, k, a.answer_cycle, k - 1, last_cycle));
      last_cycle = a.answer_cycle;
      if (a.status == ST_OK)
        oks++;
      else if (a.status == ST_ERROR)
        errors++;
    end

    // Places freed, no deadlock: the REL that d's ring refused and e's second REL, sent again,
    // are admitted and answered as the model gives. A RETRY took no effect, so the locks are
    // still held.
    after_index = (refused_at >= 0) ? refused_at : 0;
    after = make(OP_REL, d, core_of(d, 0), word_address(lines[after_index], 0), 64'h0);
    expect_status(after, (refused_at >= 0 && held[after_index]) ? ST_OK : ST_ERROR);
    send(after, 0);
    wait_done(after, 2000);
    again = make(OP_REL, e, core_of(e, 4), word_address(other_lines[1], 0), 64'h0);
    expect_status(again, (other_second.answered && other_second.status == ST_RETRY) ? ST_OK : ST_ERROR);
    send(again, 1);
    wait_done(again, 2000);

    // Locks that a failing design left held, so the run goes on from a clean state
    for (int i = refused_at + 1; refused_at >= 0 && i < RING_LINES; i++)
      if (held[i])
        release_lock(d, core_of(d, i % 12), lines[i], 0);
    if (other_first.answered && other_first.status == ST_RETRY)
      release_lock(e, core_of(e, 5), other_lines[0], 0);
    settle(0);
    settle(1);

    figures = $sformatf("bank %0d lane %0d: %0d mesh credits spent first; domain %0d: %0d RELs admitted (%0d due: %0d own, %0d shared, %0d downstream), then %s; domain %0d: first REL %s, second %s; %0d answers in order on mrsp%0d, %0d OK and %0d ERROR; afterwards %s and %s",
                        bank, lane, credits, d, admitted, RING_ADMITTED, RING_OWN, RING_SHARED, RING_DOWNSTREAM,
                        (refused_at >= 0) ? $sformatf("REL %0d RETRY", refused_at + 1) : "no RETRY",
                        e, other_seen[0], other_seen[1],
                        oks + errors, lane, oks, errors, status_name(after.status), status_name(again.status));
  endtask

  task automatic release_ring_case();
    string figures [2];
    neighbours_fast();
    release_ring(6, 3, 1, 2, 0, 0, figures[0]);
    release_ring(1, 7, 5, 1, 1, 1, figures[1]);
    case_passed("release ring", $sformatf("answers held at the mesh port; %s; %s", figures[0], figures[1]));
  endtask

  task automatic test_release();
    Request holder;
    Request waiter;
    Request rel;
    Request list [$];
    Request r;
    logic [37:0] lock_x;
    int worst;
    neighbours_fast();

    // O1 and L2: a REL behind a full queue
    lock_x = pick_line(RELEASE_DOMAIN, 0, 1, 0, 24'h800000);
    configure(RELEASE_DOMAIN, 4, 1, 1000);
    acquire(holder, RELEASE_DOMAIN, core_of(RELEASE_DOMAIN, 0), lock_x, 0);
    waiter = make(OP_ACQ, RELEASE_DOMAIN, core_of(RELEASE_DOMAIN, 1), word_address(lock_x, 0), 64'h0);
    send(waiter, 1);
    wait_cycles(20);
    for (int i = 0; i < 3; i++) begin
      r = make(OP_ADD, RELEASE_DOMAIN, core_of(RELEASE_DOMAIN, 2 + i), word_address(pick_line(RELEASE_DOMAIN, 0, 2 + i, i % 2, 24'h800010 + i), 0), 64'd1);
      send(r, i % 2);
      list.push_back(r);
    end
    wait_cycles(20);
    r = make(OP_ADD, RELEASE_DOMAIN, core_of(RELEASE_DOMAIN, 5), word_address(pick_line(RELEASE_DOMAIN, 0, 9, 1, 24'h800020), 0), 64'd1);
    run_one(r, 0, ST_RETRY);
    foreach (list[i])
      if (list[i].answered)
        report_error(cycle, "O1: a request behind the blocked head was answered");
    rel = make(OP_REL, RELEASE_DOMAIN, holder.core, word_address(lock_x, 0), 64'h0);
    run_one(rel, 1, ST_OK);
    wait_done(waiter, 4000);
    foreach (list[i])
      if (list[i].answered && list[i].answer_cycle < waiter.answer_cycle)
        report_error(cycle, "O1: the waiter was not granted next");
    if (waiter.answer_port != rel.answer_port || waiter.answer_cycle < rel.answer_cycle)
      report_error(cycle, "O1: the waiter's grant did not follow the REL on its port");
    worst = int'(waiter.answer_cycle - rel.answer_cycle);
    release_lock(RELEASE_DOMAIN, waiter.core, lock_x, 0);
    wait_all(list, 4000);
    configure(RELEASE_DOMAIN, 16, 1, 1000);
    case_passed("O1", "holder's REL answered OK behind a queue at its limit of 4, the waiter granted next");
    case_passed("L2", "same sequence from the limit side: RETRY to the fifth request, never to the REL");

    // Release to grant on every bank and lane, both ports
    for (int i = 0; i < 8; i++) begin
      int domain;
      int port;
      domain = i;
      port = i % 2;
      lock_x = pick_line(domain, i % 4, (i * 5) % 16, (i / 4) % 2, 24'h810000 + i);
      acquire(holder, domain, core_of(domain, 0), lock_x, port);
      waiter = make(OP_ACQ, domain, core_of(domain, 1), word_address(lock_x, 0), 64'h0);
      send(waiter, 1 - port);
      wait_cycles(30);
      rel = make(OP_REL, domain, holder.core, word_address(lock_x, 0), 64'h0);
      run_one(rel, port, ST_OK);
      wait_done(waiter, 4000);
      if (waiter.answer_port != rel.answer_port)
        report_error(cycle, "release to grant: REL and grant on different ports");
      if (int'(waiter.answer_cycle - rel.answer_cycle) > worst)
        worst = int'(waiter.answer_cycle - rel.answer_cycle);
      if (waiter.answer_cycle <= rel.answer_cycle)
        report_error(cycle, "release to grant: grant before the REL's answer");
      release_lock(domain, waiter.core, lock_x, port);
    end
    $display("FIGURE release_to_grant_cycles %0d", worst);
    if (worst > 1)
      report_error(cycle, $sformatf("release to grant takes %0d cycles, the specification allows 1", worst));
    case_passed("release-to-grant", $sformatf("9 REL answers, worst %0d cycles to the waiter's grant", worst));

    // Three-way rule: a fetch-op to a free line completes beside three explicit locks.
    // Bank 0 takes three more rows, each with its own domain, set and free line lane, and
    // banks 1 and 3 one each, so every bank's scheduler holds the rule.
    three_way(6, 2, 5, 0, 0);
    three_way(7, 0, 13, 1, 1);
    three_way(0, 0, 2, 0, 2);
    three_way(4, 0, 1, 1, 3);
    three_way(5, 1, 9, 0, 4);
    three_way(3, 3, 6, 1, 5);
    case_passed("3", "three explicit locks in one set of six rows over all four banks: a fetch-op and a CAS128 to a free line of the set complete, a fourth ACQ waits for a REL");

    // Two RELs of one bank and domain in one cycle. Port 0's takes the domain's own release
    // place and port 1's a shared place of the bank, so both are admitted (Stoat-AMO
    // interface, RETRY: a REL answers RETRY only while every place open to it is taken).
    begin
      logic [37:0] lines [2];
      Request holders [2];
      Request rels [2];
      for (int i = 0; i < 2; i++) begin
        lines[i] = pick_line(2, 3, 4 + i, i, 24'h830000 + i);
        acquire(holders[i], 2, core_of(2, i), lines[i], i);
      end
      for (int i = 0; i < 2; i++) begin
        rels[i] = make(OP_REL, 2, holders[i].core, word_address(lines[i], 0), 64'h0);
        expect_status(rels[i], ST_OK);
        send_at(rels[i], i, cycle + 3);
      end
      wait_done(rels[0], 4000);
      wait_done(rels[1], 4000);
      if (rels[0].arrival_cycle != rels[1].arrival_cycle)
        report_error(cycle, "release buffer: the two RELs were not accepted in one cycle");
      for (int i = 0; i < 2; i++)
        if (rels[i].status == ST_RETRY)
          release_lock(2, holders[i].core, lines[i], i);
      case_passed("release buffer", $sformatf("two RELs of held locks of one bank and domain in one cycle answered %s and %s, OK due to both",
                                              status_name(rels[0].status), status_name(rels[1].status)));
    end
    release_places();
    release_twice_case();
    release_ring_case();
  endtask

  // ------------------------------------------------------------------
  // Run: watchdog

  task automatic test_watchdog();
    Request holder_x;
    Request holder_z;
    Request holder_w;
    Request holder_v;
    Request waiter_x;
    Request waiter_z;
    Request waiter_w;
    Request waiter_v;
    Request holder_low [4];
    Request waiter_low [4];
    logic [37:0] line_low [4];
    Request behind;
    Request fetch;
    Request cas;
    Request cas_behind;
    Request cas_after;
    logic [37:0] line_x;
    logic [37:0] line_y;
    logic [37:0] line_z;
    logic [37:0] line_w;
    logic [37:0] line_v;
    real tick_cycles;
    neighbours_fast();
    tick_cycles = TICK_NS / period_ns;
    line_x = pick_line(5, 1, 3, 0, 24'h900000);
    line_y = pick_line(5, 1, 4, 1, 24'h900001);
    line_z = pick_line(6, 2, 3, 1, 24'h900002);
    line_w = pick_line(7, 3, 3, 0, 24'h900003);
    line_v = pick_line(4, 0, 3, 1, 24'h900004);
    configure(5, 16, 1, 2);
    configure(6, 16, 1, 3);
    configure(7, 16, 1, 4);
    configure(4, 16, 1, 2);
    acquire(holder_x, 5, core_of(5, 0), line_x, 0);
    acquire(holder_z, 6, core_of(6, 0), line_z, 1);
    acquire(holder_w, 7, core_of(7, 0), line_w, 0);
    acquire(holder_v, 4, core_of(4, 0), line_v, 1);

    // Held lines of domains 0 to 3 in bank 0, each domain's watchdog at 2 ticks
    for (int d = 0; d < 4; d++) begin
      line_low[d] = pick_line(d, 0, 4 + d, d % 2, 24'h900010 + d);
      configure(d, 16, 1, 2);
      acquire(holder_low[d], d, core_of(d, 0), line_low[d], d % 2);
    end

    // Blocked heads in two domains, and a request behind one of them
    waiter_x = make(OP_ACQ, 5, core_of(5, 1), word_address(line_x, 0), 64'h0);
    expect_status(waiter_x, ST_TIMEOUT);
    send(waiter_x, 1);
    behind = make(OP_ADD, 5, core_of(5, 2), word_address(line_y, 0), 64'd1);
    expect_status(behind, ST_OK);
    send_at(behind, 0, cycle + 3);
    waiter_z = make(OP_ACQ, 6, core_of(6, 1), word_address(line_z, 0), 64'h0);
    expect_status(waiter_z, ST_TIMEOUT);
    send(waiter_z, 0);
    waiter_w = make(OP_ACQ, 7, core_of(7, 1), word_address(line_w, 0), 64'h0);
    expect_status(waiter_w, ST_OK);
    send(waiter_w, 1);

    // A blocked head in bank 0 too, so every bank's watchdog fires
    waiter_v = make(OP_ACQ, 4, core_of(4, 1), word_address(line_v, 0), 64'h0);
    expect_status(waiter_v, ST_TIMEOUT);
    send(waiter_v, 0);

    // Blocked heads of domains 0 to 3 in bank 0 beside it, so each of its watchdogs fires
    for (int d = 0; d < 4; d++) begin
      waiter_low[d] = make(OP_ACQ, d, core_of(d, 1), word_address(line_low[d], 0), 64'h0);
      expect_status(waiter_low[d], ST_TIMEOUT);
      send(waiter_low[d], 1 - d % 2);
    end

    // A wait shorter than the watchdog ends in a grant
    wait_cycles(int'(1.5 * tick_cycles));
    release_lock(7, holder_w.core, line_w, 0);
    wait_done(waiter_w, 4000);
    wait_done(waiter_x, int'(5.0 * tick_cycles));
    wait_done(waiter_z, int'(5.0 * tick_cycles));
    wait_done(waiter_v, int'(5.0 * tick_cycles));
    wait_done(behind, 4000);
    check_timeout_window(waiter_x, 2, tick_cycles);
    check_timeout_window(waiter_z, 3, tick_cycles);
    check_timeout_window(waiter_v, 2, tick_cycles);
    for (int d = 0; d < 4; d++) begin
      wait_done(waiter_low[d], int'(5.0 * tick_cycles));
      check_timeout_window(waiter_low[d], 2, tick_cycles);
    end
    if (behind.answered && waiter_x.answered && behind.answer_cycle < waiter_x.answer_cycle)
      report_error(cycle, "watchdog: the request behind the blocked head left first");

    // A fetch-op to a line its own domain holds waits for the watchdog
    fetch = make(OP_ADD, 5, core_of(5, 3), word_address(line_x, 1), 64'd1);
    expect_status(fetch, ST_TIMEOUT);
    send(fetch, 0);
    wait_done(fetch, int'(5.0 * tick_cycles));
    check_timeout_window(fetch, 2, tick_cycles);

    // A CAS128 to a held line times out with one flit, and the lane goes on
    cas = make_cas(5, core_of(5, 4), pair_address(line_x, 1), model.peek_pair(pair_address(line_x, 1)),
                   {64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210});
    expect_status(cas, ST_TIMEOUT);
    send(cas, 1);
    cas_behind = make(OP_ADD, 5, core_of(5, 5), word_address(line_y, 2), 64'd3);
    expect_status(cas_behind, ST_OK);
    send_at(cas_behind, 1, cycle + 8);
    wait_done(cas, int'(5.0 * tick_cycles));
    wait_done(cas_behind, 4000);
    check_timeout_window(cas, 2, tick_cycles);
    if (cas.answered && cas.flits_seen != 1)
      report_error(cycle, $sformatf("CAS128 TIMEOUT answered with %0d flits", cas.flits_seen));

    release_lock(5, holder_x.core, line_x, 0);

    // The timed-out CAS128 left the pair unchanged, so a CAS128 with the old pair matches
    cas_after = make_cas(5, core_of(5, 6), pair_address(line_x, 1), model.peek_pair(pair_address(line_x, 1)),
                         {64'h1111_0000_2222_0000, 64'h3333_0000_4444_0000});
    run_one(cas_after, 0, ST_OK);
    run_one(make(OP_ADD, 5, core_of(5, 7), word_address(line_x, 3), 64'd1), 1, ST_OK);
    case_passed("CAS128 TIMEOUT", $sformatf("CAS128 to a held line: one TIMEOUT flit after %0d cycles, the request behind it served, pair unchanged after",
                                            cas.answer_cycle - cas.arrival_cycle));
    release_lock(6, holder_z.core, line_z, 1);
    release_lock(7, waiter_w.core, line_w, 1);
    release_lock(4, holder_v.core, line_v, 0);
    for (int d = 0; d < 4; d++)
      release_lock(d, holder_low[d].core, line_low[d], d % 2);
    for (int d = 0; d < 8; d++)
      configure(d, 16, 1, 1000);
    case_passed("watchdog", $sformatf("TIMEOUT after %0d, %0d and %0d cycles at 2, 3 and 2 ticks of %0.0f cycles in banks 1, 2 and 0 (and domains 0 to 3 of bank 0), fetch-op to a held line after %0d",
                                      waiter_x.answer_cycle - waiter_x.arrival_cycle,
                                      waiter_z.answer_cycle - waiter_z.arrival_cycle,
                                      waiter_v.answer_cycle - waiter_v.arrival_cycle, tick_cycles,
                                      fetch.answer_cycle - fetch.arrival_cycle));
    side_turns(tick_cycles);
    watchdog_per_domain(tick_cycles);
    watchdog_every_domain(tick_cycles);
  endtask

  // Each bank keeps each domain's own watchdog time (specification, Configuration: a new
  // watchdog time reaches every bank). Domain 0 is written 2 ticks and then domain 1 6 ticks,
  // the later write. A blocked head of domain 0 in every bank must time out by its own 2
  // ticks, and one of domain 1 in every bank within 6 ticks and no sooner than 5, since a
  // TIMEOUT comes between W - 1 and W ticks after the head became blocked (Stoat-AMO interface, TIMEOUT).
  task automatic watchdog_per_domain(input real tick_cycles);
    Request holders [2][4];
    Request waiters [2][4];
    logic [37:0] lines [2][4];
    int watchdog [2];
    int shortest;
    watchdog = '{2, 6};
    configure(0, 16, 1, watchdog[0]);
    configure(1, 16, 1, watchdog[1]);
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 4; b++) begin
        lines[d][b] = pick_line(d, b, 10 + d, b % 2, 24'h920000 + d * 16 + b);
        acquire(holders[d][b], d, core_of(d, b), lines[d][b], b % 2);
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 4; b++) begin
        waiters[d][b] = make(OP_ACQ, d, core_of(d, 4 + b), word_address(lines[d][b], 0), 64'h0);
        expect_status(waiters[d][b], ST_TIMEOUT);
        send(waiters[d][b], (b + d) % 2);
      end
    end
    shortest = 1000000;
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 4; b++) begin
        wait_done(waiters[d][b], int'(real'(watchdog[1] + 2) * tick_cycles));
        check_timeout_window(waiters[d][b], watchdog[d], tick_cycles);
        if (d == 1 && waiters[d][b].answered) begin
          int waited;
          waited = int'(waiters[d][b].answer_cycle - waiters[d][b].arrival_cycle);
          if (waited < shortest)
            shortest = waited;
          if (real'(waited) < real'(watchdog[1] - 1) * tick_cycles)
            report_error(cycle, $sformatf("watchdog per domain: bank %0d domain 1 TIMEOUT after %0d cycles, before %0d ticks of %0.0f cycles: %s",
                                          b, waited, watchdog[1] - 1, tick_cycles, waiters[d][b].describe()));
        end
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 4; b++)
        release_lock(d, holders[d][b].core, lines[d][b], b % 2);
      configure(d, 16, 1, 1000);
    end
    case_passed("watchdog per domain", $sformatf("domains 0 and 1 at 2 and 6 ticks, written in that order: blocked heads in all four banks time out by their own time, domain 1 no sooner than %0d cycles",
                                                 shortest));
  endtask

  // REL answers and TIMEOUTs waiting together in one bank take turns in its dispatch slot.
  // LLC credits withheld under 60 fetch-ops of bank 1 back lane 0 up into the bank, so two
  // expired heads and two RELs of bank 1 wait for one lane 0 credit together.
  task automatic side_turns(input real tick_cycles);
    Request holders [4];
    Request side [$];
    Request filler [$];
    Request order [$];
    logic [37:0] lines [4];
    int side_domain [4];
    string kinds;
    bit alternate;
    longint lifted;
    side_domain = '{5, 7, 6, 4};
    for (int k = 0; k < 4; k++) begin
      lines[k] = pick_line(side_domain[k], 1, 8 + k, 0, 24'h910000 + k);
      acquire(holders[k], side_domain[k], core_of(side_domain[k], 0), lines[k], k % 2);
    end
    configure(5, 16, 1, 2);
    configure(7, 16, 1, 2);

    // Block a head of domains 5 and 7 on their held lines
    for (int k = 0; k < 2; k++) begin
      Request r;
      r = make(OP_ACQ, side_domain[k], core_of(side_domain[k], 1), word_address(lines[k], 0), 64'h0);
      expect_status(r, ST_TIMEOUT);
      send(r, k);
      side.push_back(r);
    end
    wait_cycles(20);

    // Back lane 0 up into bank 1
    llc_hold[0] = 1;
    for (int i = 0; i < 60; i++) begin
      Request r;
      int domain;
      domain = i % 4;
      r = make(OP_ADD + (i % 9), domain, core_of(domain, i), word_address(pick_line(domain, 1, i % 16, 0, 24'h911000 + i), i % 8),
               random_operand());
      expect_status(r, ST_OK);
      send(r, i % 2);
      filler.push_back(r);
    end
    wait_cycles(200);

    // RELs of domains 6 and 4, whose answers now wait for a credit
    for (int k = 2; k < 4; k++) begin
      Request r;
      r = make(OP_REL, side_domain[k], holders[k].core, word_address(lines[k], 0), 64'h0);
      expect_status(r, ST_OK);
      send(r, k % 2);
      side.push_back(r);
    end

    // Let both watchdogs expire, then free the lane
    wait_cycles(int'(3.0 * tick_cycles));
    foreach (side[k])
      if (side[k].answered)
        report_error(cycle, $sformatf("side turns: answered while bank 1 had no lane 0 credit: %s", side[k].describe()));
    lifted = cycle;
    llc_hold[0] = 0;
    wait_all(side, 4000);
    wait_all(filler, 8000);

    // Answer order on mrsp0 is the dispatch order, so the kinds must alternate
    foreach (side[k]) begin
      int place;
      place = order.size();
      while (place > 0 && order[place - 1].answer_cycle > side[k].answer_cycle)
        place--;
      order.insert(place, side[k]);
    end
    kinds = "";
    alternate = 1;
    foreach (order[k]) begin
      kinds = {kinds, (order[k].opcode == OP_REL) ? "R" : "T"};
      if (k > 0 && (order[k].opcode == OP_REL) == (order[k - 1].opcode == OP_REL))
        alternate = 0;
    end
    if (!alternate)
      report_error(cycle, $sformatf("side turns: REL answers (R) and TIMEOUTs (T) of bank 1 left as %s, not in turns", kinds));

    release_lock(5, holders[0].core, lines[0], 0);
    release_lock(7, holders[1].core, lines[1], 1);
    configure(5, 16, 1, 1000);
    configure(7, 16, 1, 1000);
    case_passed("side turns", $sformatf("two TIMEOUTs and two REL OKs of bank 1 held together behind lane 0, sent as %s from %0d cycles after the lane was freed, 60 fetch-ops beside them",
                                        kinds, order[0].answer_cycle - lifted));
  endtask

  // TIMEOUT within one tick of the watchdog time
  task automatic check_timeout_window(Request r, input int ticks, input real tick_cycles);
    longint waited;
    if (!r.answered)
      return;
    waited = r.answer_cycle - r.arrival_cycle;
    if (real'(waited) > real'(ticks) * tick_cycles + 32.0)
      report_error(cycle, $sformatf("TIMEOUT after %0d cycles, watchdog %0d ticks of %0.0f cycles: %s",
                                    waited, ticks, tick_cycles, r.describe()));
  endtask

  // ------------------------------------------------------------------
  // Every bank keeps every domain's written watchdog time (specification, Configuration: a
  // new watchdog time reaches every bank before the configuration answer). The other
  // watchdog cases time only some (bank, domain) pairs, so a field that one bank never
  // loads for one domain would pass them. Domain d is written 2 + 2d ticks, in domain
  // order, so each domain's TIMEOUT window [W - 1, W] ticks (Stoat-AMO interface, TIMEOUT)
  // is apart from every other domain's and a write that lands in the wrong domain shows.
  // One blocked head of each domain in each bank must time out in its own window. The
  // reset value, 1000 ticks or 1 ms, is too long to wait for in a bench run.
  task automatic watchdog_every_domain(input real tick_cycles);
    Request holders [8][4];
    Request waiters [8][4];
    logic [37:0] lines [8][4];
    int watchdog [8];
    real least;
    real most;
    for (int d = 0; d < 8; d++) begin
      watchdog[d] = 2 + 2 * d;
      configure(d, 16, 1, watchdog[d]);
    end
    for (int d = 0; d < 8; d++) begin
      for (int b = 0; b < 4; b++) begin
        lines[d][b] = pick_line(d, b, 13, (d + b) % 2, 24'h930000 + d * 16 + b);
        acquire(holders[d][b], d, core_of(d, b), lines[d][b], (d + b) % 2);
      end
    end
    for (int d = 0; d < 8; d++) begin
      for (int b = 0; b < 4; b++) begin
        waiters[d][b] = make(OP_ACQ, d, core_of(d, 4 + b), word_address(lines[d][b], 0), 64'h0);
        expect_status(waiters[d][b], ST_TIMEOUT);
        send(waiters[d][b], (d + b + 1) % 2);
      end
    end
    // least and most: the wait in ticks less the domain's own watchdog time, over all 32
    least = 1.0e9;
    most = -1.0e9;
    for (int d = 0; d < 8; d++) begin
      for (int b = 0; b < 4; b++) begin
        longint waited;
        real beyond;
        wait_done(waiters[d][b], int'(real'(watchdog[7] + 2) * tick_cycles));
        if (!waiters[d][b].answered)
          continue;
        waited = waiters[d][b].answer_cycle - waiters[d][b].arrival_cycle;
        beyond = real'(waited) / tick_cycles - real'(watchdog[d]);
        if (beyond < least)
          least = beyond;
        if (beyond > most)
          most = beyond;
        if (real'(waited) < real'(watchdog[d] - 1) * tick_cycles)
          report_error(cycle, $sformatf("watchdog every domain: bank %0d domain %0d TIMEOUT after %0d cycles, before %0d ticks of %0.0f cycles: %s",
                                        b, d, waited, watchdog[d] - 1, tick_cycles, waiters[d][b].describe()));
        check_timeout_window(waiters[d][b], watchdog[d], tick_cycles);
      end
    end
    for (int d = 0; d < 8; d++) begin
      for (int b = 0; b < 4; b++)
        release_lock(d, holders[d][b].core, lines[d][b], (d + b) % 2);
      configure(d, 16, 1, 1000);
    end
    case_passed("watchdog every domain", $sformatf("domains 0 to 7 written 2 to 16 ticks in steps of 2: a blocked head of each domain in each of the four banks timed out between %0.2f and %0.2f ticks from its own watchdog time",
                                                   least, most));
  endtask

  // Run: barrier

  // 400 arrivals of one domain, at most 16 in flight for each address, both ports.
  // Returns answers per cycle from the first answer to the last.
  task automatic barrier_rate(input int domain, input int barrier_a, input int barrier_b,
                              input logic [37:0] lines [$], output real rate);
    Request list [$];
    int sent;
    int in_flight;
    longint last;
    longint first;
    sent = 0;
    while (sent < 400) begin
      in_flight = 0;
      foreach (list[i])
        if (!list[i].answered)
          in_flight++;
      for (int p = 0; p < 2; p++) begin
        if (in_flight < 16 * lines.size() && send_queue[p].size() < 2 && sent < 400) begin
          Request r;
          int barrier;
          barrier = (sent % 2 == 0) ? barrier_a : barrier_b;
          r = make(OP_BARRIVE, domain, core_of(domain, sent), word_address(lines[sent % lines.size()], 0),
                   barrier_operand(barrier, 16));
          expect_status(r, ST_OK);
          send(r, p);
          list.push_back(r);
          sent++;
          in_flight++;
        end
      end
      @(posedge clk);
    end
    wait_all(list, 4000);
    first = list[0].answer_cycle;
    last = 0;
    foreach (list[i]) begin
      if (list[i].answer_cycle > last)
        last = list[i].answer_cycle;
      if (list[i].answer_cycle < first)
        first = list[i].answer_cycle;
    end
    rate = real'(list.size()) / real'(last - first + 1);
  endtask

  task automatic test_barrier();
    Request list [$];
    Request r;
    logic [37:0] line;
    real cached;
    real alternating;
    neighbours_fast();

    // Case 6: the participant count comes with each arrival
    line = barrier_line(2, 5);
    for (int i = 0; i < 4; i++) begin
      r = make(OP_BARRIVE, 2, core_of(2, i), word_address(line, 0), barrier_operand(5, 4));
      run_one(r, i % 2, ST_OK);
      check_first_value(r, (i == 3) ? 64'h1_0000_0000 : 64'h0, $sformatf("arrival %0d of 4", i + 1));
    end
    r = make(OP_BPOLL, 2, core_of(2, 4), word_address(line, 0), barrier_operand(5, 0));
    run_one(r, 0, ST_OK);
    check_first_value(r, 64'h1, "poll after four of four");
    run_one(make(OP_BARRIVE, 2, core_of(2, 5), word_address(line, 0), barrier_operand(5, 0)), 1, ST_ERROR);
    r = make(OP_BPOLL, 2, core_of(2, 6), word_address(line, 0), barrier_operand(5, 0));
    run_one(r, 0, ST_OK);
    check_first_value(r, 64'h1, "poll after a count of zero");
    case_passed("6", "four arrivals with count 4 complete the barrier, count 0 answers ERROR and changes nothing");

    // Participant counts: 1 completes every time, a smaller count ends a larger one's round
    line = barrier_line(3, 6);
    for (int i = 0; i < 3; i++) begin
      r = make(OP_BARRIVE, 3, core_of(3, i), word_address(line, 0), barrier_operand(6, 1));
      run_one(r, i % 2, ST_OK);
      check_first_value(r, 64'h1_0000_0000 | 64'(i), "count 1");
    end
    for (int i = 0; i < 3; i++) begin
      r = make(OP_BARRIVE, 3, core_of(3, i), word_address(line, 0), barrier_operand(6, (i < 2) ? 5 : 2));
      run_one(r, i % 2, ST_OK);
      check_first_value(r, (i == 2) ? 64'h1_0000_0003 : 64'h3, "count 5, 5 then 2");
    end
    case_passed("participants", "count 1 on every arrival, counts 5, 5 and 2 complete on the third");

    // Barriers of eight domains with one id, interleaved from both ports
    list.delete();
    for (int round = 0; round < 6; round++) begin
      for (int d = 0; d < 8; d++) begin
        r = make(OP_BARRIVE, d, core_of(d, round), word_address(barrier_line(d, 9), 0), barrier_operand(9, 2 + d % 3));
        expect_status(r, ST_OK);
        send(r, (d + round) % 2);
        list.push_back(r);
      end
    end
    for (int d = 0; d < 8; d++) begin
      r = make(OP_BPOLL, d, core_of(d, 7), word_address(barrier_line(d, 9), 0), barrier_operand(9, 0));
      expect_status(r, ST_OK);
      send(r, d % 2);
      list.push_back(r);
    end
    wait_all(list, 4000);
    case_passed("domains", "eight domains on barrier 9 at once, counters kept apart");

    // Rates: one barrier, then two barriers of one domain alternating, addresses over four banks of lane 0
    begin
      logic [37:0] lines [$];
      logic [37:0] one [$];
      real single;
      for (int b = 0; b < 4; b++)
        lines.push_back(pick_line(4, b, 8 + b, 0, 24'hA00000 + b));
      barrier_rate(4, 12, 12, lines, cached);
      barrier_rate(4, 13, 14, lines, alternating);
      one.push_back(lines[0]);
      barrier_rate(4, 15, 15, one, single);
      $display("[%0d] barrier: %0.4f arrivals per cycle at one barrier through one address (one bank)", cycle, single);
    end
    $display("FIGURE barrier_cached_rpc %0.4f", cached);
    $display("FIGURE barrier_alternating_rpc %0.4f", alternating);
    if (cached < 0.99)
      report_error(cycle, $sformatf("barrier: %0.4f cached arrivals per cycle, the specification gives 0.99", cached));
    if (alternating < 0.49)
      report_error(cycle, $sformatf("barrier: %0.4f alternating arrivals per cycle, the specification gives 0.49", alternating));
    case_passed("B5", $sformatf("400 arrivals: %0.4f per cycle at one barrier, %0.4f alternating two", cached, alternating));
  endtask

  // ------------------------------------------------------------------
  // Run: credits

  task automatic test_credits();
    neighbours_random(40);

    // Credits withheld on every interface in turn, over random traffic
    traffic_on = 1;
    config_traffic = 1;
    fork
      random_port(0, 70);
      random_port(1, 70);
      lock_agent(60);
      config_agent();
      begin
        for (int step = 0; step < 12; step++) begin
          wait_cycles(250);
          sender_hold[step % 2] = (step % 4) < 2;
          response_hold[(step / 2) % 2] = (step % 3) == 0;
          llc_hold[(step / 3) % 2] = (step % 5) < 2;
        end
        for (int p = 0; p < 2; p++) begin
          sender_hold[p] = 0;
          response_hold[p] = 0;
          llc_hold[p] = 0;
        end
        traffic_on = 0;
      end
    join
    drain(30000);
    case_passed("credits withheld", $sformatf("%0d requests with senders, response credits and LLC credits withheld in turn",
                                              model.responses_compared));

    // L1: RETRY load on port 0 while lane 0 returns results, response credits withheld
    neighbours_fast();
    begin
      Request holder;
      Request hammer_list [$];
      Request victim [$];
      logic [37:0] lock_x;
      longint at;
      int delivered;
      delivered = 0;
      lock_x = pick_line(5, 0, 1, 0, 24'hB00000);
      configure(5, 2, 1, 1000);
      acquire(holder, 5, core_of(5, 0), lock_x, 0);
      response_withhold[0] = 50;
      response_depth[0] = 4;
      at = cycle + 10;
      for (int i = 0; i < 800; i++) begin
        Request h;
        Request v;
        logic [37:0] line;
        h = make(OP_ACQ, 5, core_of(5, 1 + i % 10), word_address(lock_x, 0), 64'h0);
        send_at(h, 0, at + 2 * i);
        hammer_list.push_back(h);
        line = pick_line(2, i % 4, (i / 4) % 16, 0, 24'hB01000 + (i % 300));
        v = make(OP_ADD + (i % 9), 2, core_of(2, i), word_address(line, i % 8), random_operand());
        send_at(v, 1, at + 2 * i);
        victim.push_back(v);
        if (i % 200 == 100)
          response_hold[0] = 1;
        if (i % 200 == 140)
          response_hold[0] = 0;
      end
      wait_all(victim, 30000);
      response_hold[0] = 0;
      foreach (victim[i])
        if (victim[i].status == ST_OK)
          delivered++;
      release_lock(5, holder.core, lock_x, 1);
      foreach (hammer_list[i]) begin
        wait_done(hammer_list[i], 4000);
        if (hammer_list[i].status == ST_OK)
          release_lock(5, hammer_list[i].core, lock_x, 1);
      end
      configure(5, 16, 1, 1000);
      drain(20000);
      case_passed("L1", $sformatf("%0d of 800 lane 0 requests done and every answer delivered once, beside 800 hammer ACQs on port 0, mrsp0 credits withheld",
                                  delivered));
    end

    // Case 2: CAS128 reads fill the LLC queue while the block must hold returns
    begin
      Request list [$];
      neighbours_fast();
      llc_command_depth[0] = 4;
      llc_return_depth[0] = 1;
      llc_latency_min[0] = 3;
      llc_latency_max[0] = 3;
      response_hold[0] = 1;
      for (int i = 0; i < 24; i++) begin
        Request r;
        logic [37:0] line;
        logic [43:0] address;
        line = pick_line(i % 8, i % 4, (i / 4) % 16, 0, 24'hB10000 + i);
        address = pair_address(line, i % 4);
        if (i % 4 == 3)
          r = make(OP_ADD, i % 8, core_of(i % 8, i), word_address(line, 1), 64'd1);
        else
          r = make_cas(i % 8, core_of(i % 8, i), address, model.peek_pair(address), {random_operand(), random_operand()});
        send(r, i % 2);
        list.push_back(r);
      end
      wait_cycles(1500);
      response_hold[0] = 0;
      wait_all(list, 6000);
      neighbours_fast();
      case_passed("2", "18 CAS128 and 6 fetch-ops on lane 0 with an LLC of 4 commands and 1 return, mrsp0 held for 1500 cycles");
    end

    // LLC command queues full: 48 fetch-ops to distinct lines of each lane behind an LLC of
    // 60 cycles. Each open read keeps its beat's place, so a lane holds LLC_CMD_DEPTH - 1
    // reads open at most, and the in-flight table never uses more entries than that.
    begin
      Request list [$];
      int deepest [2];
      for (int d = 0; d < 8; d++)
        configure(d, 16, 1, 1000);
      neighbours_fast();
      for (int l = 0; l < 2; l++) begin
        llc_latency_min[l] = 60;
        llc_latency_max[l] = 60;
        llc_open_max[l] = 0;
      end
      for (int i = 0; i < 96; i++) begin
        Request r;
        logic [37:0] line;
        int domain;
        domain = (i / 2) % 8;
        line = pick_line(domain, (i / 16) % 4, (i / 4) % 16, i % 2, 24'hB20000 + i);
        r = make(OP_ADD + (i % 9), domain, core_of(domain, i / 16), word_address(line, i % 8), random_operand());
        expect_status(r, ST_OK);
        send(r, (i / 2) % 2);
        list.push_back(r);
      end
      wait_all(list, 8000);
      for (int l = 0; l < 2; l++) begin
        deepest[l] = llc_open_max[l];
        if (deepest[l] != LLC_CMD_DEPTH - 1)
          report_error(cycle, $sformatf("LLC queue: lane %0d held at most %0d LLC reads open, %0d places give %0d",
                                        l, deepest[l], LLC_CMD_DEPTH, LLC_CMD_DEPTH - 1));
      end
      neighbours_fast();
      case_passed("LLC queue full", $sformatf("96 fetch-ops over both lanes behind a 60-cycle LLC, at most %0d and %0d LLC reads open on lanes 0 and 1",
                                              deepest[0], deepest[1]));
    end

    // LLC returns out of order, which the LLC may send (Stoat-AMO interface, LLC flits)
    for (int l = 0; l < 2; l++)
      llc_out_of_order(l);

    // LLC credits spent: each lane uses up its llcq credits with the LLC withholding new ones,
    // then eight reads wait in its LLC queue (two places each) until the credits return
    for (int l = 0; l < 2; l++) begin
      Request list [$];
      longint flits_before;
      int index;
      neighbours_fast();
      wait_cycles(20);
      llc_hold[l] = 1;
      index = 0;
      while (llc_credits_left(l) > 0 && index < 40) begin
        Request r;
        logic [37:0] line;
        line = pick_line(index % 8, index % 4, (index + 5 * l) % 16, l, 24'hB30000 + l * 256 + index);
        // A CAS128 takes three flits (read and two beats), a fetch-op two
        if (llc_credits_left(l) % 2 == 1)
          r = make_cas(index % 8, core_of(index % 8, 1), pair_address(line, 0), model.peek_pair(pair_address(line, 0)), '1);
        else
          r = make(OP_ADD, index % 8, core_of(index % 8, 1), word_address(line, 0), 64'd1);
        run_one(r, index % 2, ST_OK);
        wait_cycles(8);
        index++;
      end
      if (llc_credits_left(l) != 0)
        report_error(cycle, $sformatf("LLC credits spent: lane %0d still holds %0d llcq credits", l, llc_credits_left(l)));
      flits_before = llcq_flits[l];
      for (int i = 0; i < 10; i++) begin
        Request r;
        logic [37:0] line;
        line = pick_line(i % 8, i % 4, (i / 4) % 16, l, 24'hB31000 + l * 256 + i);
        r = make(OP_ADD + (i % 9), i % 8, core_of(i % 8, 2 + i / 8), word_address(line, i % 8), random_operand());
        expect_status(r, ST_OK);
        send(r, i % 2);
        list.push_back(r);
      end
      wait_cycles(100);
      if (llcq_flits[l] != flits_before)
        report_error(cycle, $sformatf("LLC credits spent: llcq%0d sent %0d flits with no credit", l, llcq_flits[l] - flits_before));
      foreach (list[i])
        if (list[i].answered)
          report_error(cycle, $sformatf("LLC credits spent: answered with no LLC credit: %s", list[i].describe()));
      llc_hold[l] = 0;
      wait_all(list, 4000);
      case_passed($sformatf("LLC credits spent %0d", l), $sformatf("lane %0d: %0d requests spent the llcq credits, 10 fetch-ops then waited and completed once credits returned",
                                                                   l, index));
    end
    neighbours_fast();
  endtask

  // LLC returns out of order on one lane. The LLC keeps the returns of 15 fetch-op reads,
  // answers the odd tags, and keeps the even ones while three CAS128 come in. A CAS128
  // takes an even in-flight entry (specification, In-flight table) and the odd entries
  // below are free, so the CAS128 take entries above the held ones, beyond the 15 that
  // in-order returns reach. The model checks every answer and beat; the case checks that
  // each CAS128 read carries an even tag of its lane, and that one went above entry 15.
  task automatic llc_out_of_order(input int lane);
    Request list [$];
    logic [63:0] lane_tags;
    logic [63:0] even_tags;
    int waited;
    int highest;
    bit all_even;
    neighbours_fast();
    wait_cycles(20);
    lane_tags = 64'hFFFF_FFFF << (32 * lane);
    even_tags = 64'h5555_5555 << (32 * lane);
    llc_hold_tags[lane] = lane_tags;
    for (int i = 0; i < LLC_CMD_DEPTH - 1; i++) begin
      Request r;
      logic [37:0] line;
      line = pick_line(i % 8, i % 4, (i + 3) % 16, lane, 24'hB40000 + lane * 256 + i);
      r = make(OP_ADD + (i % 9), i % 8, core_of(i % 8, 4 + i / 8), word_address(line, i % 8), random_operand());
      expect_status(r, ST_OK);
      send(r, i % 2);
      list.push_back(r);
    end
    waited = 0;
    while (llc_open[lane] < LLC_CMD_DEPTH - 1 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (llc_open[lane] != LLC_CMD_DEPTH - 1)
      report_error(cycle, $sformatf("LLC out of order: lane %0d has %0d reads open, %0d sent", lane, llc_open[lane], LLC_CMD_DEPTH - 1));

    // Answer the odd tags, keep the even ones
    llc_hold_tags[lane] = even_tags;
    waited = 0;
    while (llc_open[lane] > LLC_CMD_DEPTH / 2 && waited < 500) begin
      @(posedge clk);
      waited++;
    end

    // Three CAS128 while the even reads stay open
    llc_tags_seen[lane].delete();
    llc_tag_log[lane] = 1;
    for (int k = 0; k < 3; k++) begin
      Request r;
      logic [37:0] line;
      logic [43:0] address;
      line = pick_line(k + 2, (k + 1) % 4, 11, lane, 24'hB41000 + lane * 256 + k);
      address = pair_address(line, k);
      r = make_cas(k + 2, core_of(k + 2, 9), address, model.peek_pair(address), {random_operand(), random_operand()});
      expect_status(r, ST_OK);
      send(r, k % 2);
      list.push_back(r);
    end
    waited = 0;
    while (llc_tags_seen[lane].size() < 3 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    llc_tag_log[lane] = 0;
    highest = -1;
    all_even = 1;
    foreach (llc_tags_seen[lane][i]) begin
      if (llc_tags_seen[lane][i] % 2 != 0 || llc_tags_seen[lane][i] / 32 != lane)
        all_even = 0;
      if (llc_tags_seen[lane][i] - 32 * lane > highest)
        highest = llc_tags_seen[lane][i] - 32 * lane;
    end
    if (llc_tags_seen[lane].size() != 3 || !all_even)
      report_error(cycle, $sformatf("LLC out of order: lane %0d CAS128 reads with %0d tags, not three even tags of the lane", lane,
                                    llc_tags_seen[lane].size()));
    if (highest < 16)
      report_error(cycle, $sformatf("LLC out of order: lane %0d CAS128 took entries up to %0d only, the case is meant to pass 15", lane, highest));

    // One more fetch-op takes a free odd entry while the CAS128 wait, so an allocation
    // comes between each high entry's allocation and its return
    begin
      Request r;
      r = make(OP_XOR, 1, core_of(1, 10), word_address(pick_line(1, 3, 12, lane, 24'hB42000 + lane), 6), random_operand());
      run_one(r, 0, ST_OK);
      list.push_back(r);
    end

    // Let every return go
    llc_hold_tags[lane] = '0;
    wait_all(list, 4000);
    drain(4000);
    case_passed($sformatf("LLC out of order %0d", lane),
                $sformatf("lane %0d: 15 fetch-op reads open, odd tags answered first, three CAS128 on in-flight entries up to %0d, every answer checked",
                          lane, highest));
  endtask

  // ------------------------------------------------------------------
  // Run: reset

  // Reset the block and its neighbours for the specification's length
  task automatic pulse_reset(input real offset_ns);
    #(offset_ns);
    $display("[%0d] reset: mrsp credits %0d and %0d, llcq credits %0d and %0d after release",
             cycle, response_depth[0], response_depth[1], llc_command_depth[0], llc_command_depth[1]);
    rst_n = 1'b0;
    reset_count++;
    stalled = 0;
    traffic_on = 0;
    for (int p = 0; p < 2; p++)
      send_queue[p].delete();
    lock_watch.delete();
    release_watch.delete();
    pending_key.delete();
    repeat (reset_length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Reset, with test_mode changed while rst_n is low
  task automatic reset_in_mode(input real offset_ns, input logic mode);
    fork
      pulse_reset(offset_ns);
      begin
        wait (!rst_n);
        test_mode = mode;
      end
    join
  endtask

  // After reset: configuration at reset values and barriers at generation zero
  task automatic check_reset_state(input string when);
    Request r;
    for (int d = 0; d < 8; d++) begin
      r = make(OP_CONFIG, d, core_of(d, 0), 44'h0, config_operand(0, d, 0, 0, 0));
      run_one(r, d % 2, ST_OK);
      check_first_value(r, {5'd0, d[2:0], 24'd0, 16'd1000, 4'd0, 4'd1, 3'd0, 5'd16}, {"configuration ", when});
    end
    for (int d = 0; d < 8; d += 3) begin
      for (int b = 0; b < 32; b += 11) begin
        r = make(OP_BPOLL, d, core_of(d, 1), word_address(barrier_line(d, b), 0), barrier_operand(b, 0));
        run_one(r, b % 2, ST_OK);
        check_first_value(r, 64'h0, {"barrier generation ", when});
        r = make(OP_BARRIVE, d, core_of(d, 2), word_address(barrier_line(d, b), 0), barrier_operand(b, 2));
        run_one(r, b % 2, ST_OK);
        check_first_value(r, 64'h0, {"barrier count ", when});
      end
    end
  endtask

  // Queue requests before release so they leave at the first credit
  task automatic first_access(output Request first [$]);
    first.delete();
    for (int p = 0; p < 2; p++) begin
      Request r;
      logic [37:0] line;
      line = pick_line(p, p, 7, p, 24'hC00000 + p + $urandom_range(1000) * 2);
      r = make(OP_ADD, p, core_of(p, 0), word_address(line, 0), 64'd1);
      expect_status(r, ST_OK);
      send(r, p);
      first.push_back(r);
    end
  endtask

  task automatic check_first_access(Request first [$], input string when);
    wait_all(first, 4000);
    foreach (first[i])
      $display("[%0d] reset: first credit on mreq%0d in cycle %0d after release, first request accepted in cycle %0d, answered %s",
               cycle, i, first_credit_cycle[i] - reset_release_cycle, first[i].arrival_cycle - reset_release_cycle,
               first[i].answered ? status_name(first[i].status) : "never");
  endtask

  task automatic test_reset();
    Request first [$];
    int resets_failed;
    neighbours_fast();

    // Random start, then reset: the first access and the reset state
    check_first_access(startup_requests, "after power-up");
    check_reset_state("after a random start");
    case_passed("L3", "configuration of eight domains at reset values and barriers at generation zero after a random start");

    // One llcq credit on each port, and two mrsp credits, the fewest that let a CAS128 answer
    // leave. The neighbours give their first credit in the cycle after the block's first, so a
    // credit lost after reset stops the CAS128 answers or the lane's LLC reads for good.
    neighbours_fast();
    for (int p = 0; p < 2; p++) begin
      response_depth[p] = 2;
      llc_command_depth[p] = 1;
    end
    wait_cycles(20);
    pulse_reset(1.7);
    begin
      Request list [$];
      first_access(list);
      for (int i = 0; i < 8; i++) begin
        Request r;
        logic [37:0] line;
        line = pick_line(i % 8, i % 4, 13, i % 2, 24'hC20000 + i);
        if (i < 6)
          r = make(OP_ADD, i % 8, core_of(i % 8, 4), word_address(line, 3), 64'd5);
        else
          r = make_cas(i % 8, core_of(i % 8, 4), pair_address(line, 1), model.peek_pair(pair_address(line, 1)), '0);
        expect_status(r, ST_OK);
        send(r, i % 2);
        list.push_back(r);
      end
      wait_all(list, 1500);
      drain(3000);

      // Neighbours' first credits: in the cycle after the block's first on the paired interface
      for (int p = 0; p < 2; p++) begin
        $display("[%0d] reset: port %0d first mreq credit %0d, mrsp credit %0d, llcr credit %0d, llcq credit %0d cycles after release",
                 cycle, p, first_credit_cycle[p] - reset_release_cycle, first_mesh_credit_cycle[p] - reset_release_cycle,
                 first_return_credit_cycle[p] - reset_release_cycle, first_llc_credit_cycle[p] - reset_release_cycle);
        if (first_mesh_credit_cycle[p] != first_credit_cycle[p] + 1 || first_llc_credit_cycle[p] != first_return_credit_cycle[p] + 1)
          report_error(cycle, $sformatf("bench: port %0d neighbour credits not in the cycle after the block's first", p));
      end
    end
    neighbours_fast();
    case_passed("one credit", "reset with two mrsp and one llcq credit on each port, first credits in the cycle after the block's, fetch-ops and CAS128 on both lanes complete");

    // Reset in test mode: test_mode hands rst_n past both synchroniser flops, so the
    // first credits come two cycles earlier than in func mode
    begin
      Request list [$];
      int func_delay [2];
      int test_delay [2];
      for (int p = 0; p < 2; p++)
        func_delay[p] = int'(first_credit_cycle[p] - reset_release_cycle);
      reset_in_mode(1.7, 1'b1);
      first_access(list);
      for (int i = 0; i < 4; i++) begin
        Request r;
        logic [37:0] line;
        line = pick_line(i, i, 14, i % 2, 24'hC30000 + i);
        if (i < 2)
          r = make(OP_ADD, i, core_of(i, 5), word_address(line, 1), 64'd9);
        else
          r = make_cas(i, core_of(i, 5), pair_address(line, 2), model.peek_pair(pair_address(line, 2)), {64'd1, 64'd2});
        expect_status(r, ST_OK);
        send(r, i % 2);
        list.push_back(r);
      end
      wait_all(list, 1500);
      drain(3000);
      for (int p = 0; p < 2; p++) begin
        test_delay[p] = int'(first_credit_cycle[p] - reset_release_cycle);
        if (test_delay[p] != func_delay[p] - 2)
          report_error(cycle, $sformatf("test-mode reset: first mreq%0d credit %0d cycles after release, %0d in func mode; the two synchroniser flops are not bypassed",
                                        p, test_delay[p], func_delay[p]));
      end

      // Leave test mode, also inside a reset
      reset_in_mode(1.7, 1'b0);
      wait_cycles(FIRST_CREDIT + 2);
      case_passed("test-mode reset", $sformatf("first mreq credits %0d and %0d cycles after release with test_mode, %0d and %0d without; fetch-ops and CAS128 on both lanes complete",
                                               test_delay[0], test_delay[1], func_delay[0], func_delay[1]));
    end

    // Resets in traffic at several phases of ref_clk
    resets_failed = 0;
    for (int k = 0; k < 3; k++) begin
      neighbours_random(15);
      for (int p = 0; p < 2; p++) begin
        llc_latency_min[p] = 10;
        llc_latency_max[p] = 40;
      end
      config_traffic = 1;
      traffic_on = 1;
      fork
        random_port(0, 80);
        random_port(1, 80);
        lock_agent(40);
        config_agent();
        begin
          wait_cycles(600 + $urandom_range(600));
          pulse_reset(0.37 + 3.1 * k);
          first_access(first);
        end
      join
      neighbours_fast();
      check_first_access(first, "after a reset in traffic");
      check_reset_state("after a reset in traffic");
      // Case 4: reads after reset reuse LLC tags of discarded reads
      begin
        Request list [$];
        for (int i = 0; i < 16; i++) begin
          Request r;
          logic [37:0] line;
          line = pick_line(i % 8, i % 4, 12, i % 2, 24'hC10000 + k * 32 + i);
          r = make(OP_ADD, i % 8, core_of(i % 8, 3), word_address(line, 2), 64'd1);
          expect_status(r, ST_OK);
          send(r, i % 2);
          list.push_back(r);
        end
        wait_all(list, 4000);
      end
      drain(20000);
      if (stoat_model::error_count != bench_errors_before)
        resets_failed++;
      case_passed($sformatf("reset %0d", k + 1), "reset in traffic with the neighbours, first access, reset state, new reads on reused tags");
    end
    if (resets_failed > 0)
      report_error(cycle, $sformatf("case 4: %0d of 3 resets in traffic failed", resets_failed));
    case_passed("4", "three resets with LLC reads outstanding, no stale return taken");

  endtask

  // Requests queued before the first reset ends (reset run only)
  Request startup_requests [$];

  // ------------------------------------------------------------------
  // Run: random

  task automatic test_random();
    neighbours_random(5 + $urandom_range(30));
    config_traffic = 1;
    random_traffic(12000, 60 + $urandom_range(40), 60);
    drain(30000);
    case_passed("random", $sformatf("seed %0d: %0d requests of every kind", seed, model.responses_compared));
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    // Settings and the bench's own state
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle_limit = 120000;
    clear_errors();
    bench_errors_before = 0;
    cases_passed = 0;
    reset_count = 0;
    stalled = 0;
    cycle = 0;
    judging = 0;
    reset_cycles_seen = 0;
    reset_release_cycle = 0;
    heads_seen = 0;
    traffic_on = 0;
    config_traffic = 0;
    for (int p = 0; p < 2; p++) begin
      heads_port[p] = 0;
      llcq_flits[p] = 0;
      llcq_paired[p] = 0;
      llcq_reads[p] = 0;
      llcq_beats[p] = 0;
      send_queue[p].delete();
      on_pins[p].delete();
      send_credits[p] = 0;
      data_left[p] = 0;
      monitor_data_left[p] = 0;
      response_free[p] = 0;
      response_credits_out[p] = 0;
      response_armed[p] = 0;
      response_drain[p].delete();
      first_credit_cycle[p] = -1;
      first_return_credit_cycle[p] = -1;
      first_mesh_credit_cycle[p] = -1;
      first_llc_credit_cycle[p] = -1;
      llc_open[p] = 0;
      llc_open_max[p] = 0;
      llc_tag_log[p] = 0;
      llc_tags_seen[p].delete();
      llc_read_log[p] = 0;
      llc_read_lines[p].delete();
      llc_read_cycles[p].delete();
    end
    for (int c = 0; c < 128; c++)
      tag_next[c] = 0;
    pending_key.delete();
    lock_watch.delete();
    release_watch.delete();
    startup_requests.delete();
    llc_store[0] = new();
    llc_store[1] = new();
    model = new(period_ns);
    neighbours_fast();
    build_pools();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset from a random start: 4 ref_clk cycles and 16 clk cycles at least
    reset_length = int'($ceil(40.0 / period_ns)) + 2;
    if (reset_length < 18)
      reset_length = 18;
    rst_n = 1'b0;
    $display("[0] run %s, seed %0d, clk period %0.4f ns, reset %0d cycles", test_name, seed, period_ns, reset_length);
    repeat (reset_length) @(posedge clk);
    if (test_name == "reset")
      first_access(startup_requests);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge clk);

    case (test_name)
      "workload":  test_workload();
      "isolation": test_isolation();
      "opcodes":   test_opcodes();
      "ordering":  test_ordering();
      "limits":    test_limits();
      "release":   test_release();
      "watchdog":  test_watchdog();
      "barrier":   test_barrier();
      "credits":   test_credits();
      "reset":     test_reset();
      "random":    test_random();
      default:     report_error(cycle, $sformatf("unknown run %s", test_name));
    endcase

    // Drain, then compare the LLC's memory with the model's
    drain(30000);
    model.memory_check(cycle);
    $display("[%0d] compared %0d responses (%0d flits) and %0d write-backs, %0d LLC reads, %0d memory words",
             cycle, model.responses_compared, model.flits_compared, model.beats_compared,
             model.reads_seen, model.words_compared);
    $display("[%0d] answers: %0d OK, %0d FAIL, %0d RETRY, %0d TIMEOUT, %0d ERROR; %0d cases passed",
             cycle, model.status_count[ST_OK], model.status_count[ST_FAIL], model.status_count[ST_RETRY],
             model.status_count[ST_TIMEOUT], model.status_count[ST_ERROR], cases_passed);
    if (model.responses_compared == 0)
      report_error(cycle, "no response compared");
    if (stoat_model::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", stoat_model::error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
