// Stoat-AMO four-state reset check

`timescale 1ns/1ps

// Every register and SRAM of the block starts unknown. The bench holds rst_n
// low for the specification's minimum reset length with both clocks running
// and the neighbours idle, then checks in every clk cycle that no control
// output is X or Z: first with the neighbours idle, then while a few
// requests run, whose answers and LLC commands are compared against the
// reference model.
module stoat_xcheck_tb;

  import stoat_pkg::*;
  import stoat_model::*;

  // Minimum reset length (Stoat-AMO interface, Reset)
  localparam int RESET_REF_CYCLES = 4;
  localparam int RESET_CLK_CYCLES = 16;

  // Clock periods in ns: clk at 933 MHz, ref_clk at 100 MHz
  localparam real CLK_PERIOD_NS = 1.0718;
  localparam real REF_PERIOD_NS = 10.0;

  // Check windows in clk cycles after the reset ends
  localparam int IDLE_CYCLES    = 400;
  localparam int TRAFFIC_LIMIT  = 3000;
  localparam int SETTLE_CYCLES  = 100;

  // Neighbour sizes
  localparam int RESPONSE_PLACES = 4;

  // Unknown outputs printed before the rest are only counted
  localparam int PRINT_LIMIT = 60;

  // Control outputs, one bit each
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "mreq0_credit", "mreq1_credit", "mrsp0_valid", "mrsp1_valid",
    "llcq0_valid", "llcq1_valid", "llcr0_credit", "llcr1_credit"
  };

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

  // LLC slice outputs before the bench lets them onto the pins
  logic         slice_llcq_credit [2];
  logic         slice_llcr_valid  [2];
  logic [5:0]   slice_llcr_tag    [2];
  logic [127:0] slice_llcr_flit   [2];
  int           slice_held        [2];

  // Bench state
  Model   model;
  longint cycle;
  longint reset_end_cycle;
  bit     checking;
  bit     traffic;
  int     clk_edges_in_reset;
  int     ref_edges_in_reset;
  realtime reset_rise_time;
  longint cycles_checked;
  longint unknown_count [CONTROLS];
  longint unknown_first [CONTROLS];
  longint flit_unknown_count;
  longint scan_out_known_cycles;
  int     printed;
  int     start_errors;
  int     requests_queued;
  int     requests_sent;
  int     answers_seen;

  // Mesh sender and receiver state
  Request send_queue [2][$];
  Request on_pins [2][$];
  int     send_credits [2];
  int     data_left [2];
  Request data_request [2];
  int     monitor_data_left [2];
  bit     response_armed [2];
  int     response_free [2];
  int     response_credits_out [2];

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

  // LLC slices, one per lane, silent until the traffic phase
  for (genvar l = 0; l < 2; l++) begin : g_llc
    stoat_llc_model u_llc (
      .clk               (clk),
      .rst_n             (rst_n),
      .lane              (l),
      .cycle             (cycle),
      .command_depth     (8),
      .command_delay_max (0),
      .latency_min       (4),
      .latency_max       (8),
      .withhold_percent  (0),
      .withhold_all      (!traffic),
      .return_depth      (4),
      .hold_tags         ('0),      // returns in command order
      .llcq_valid        (llcq_valid[l]),
      .llcq_flit         (llcq_flit[l]),
      .llcq_credit       (slice_llcq_credit[l]),
      .llcr_valid        (slice_llcr_valid[l]),
      .llcr_tag          (slice_llcr_tag[l]),
      .llcr_flit         (slice_llcr_flit[l]),
      .llcr_credit       (llcr_credit[l]),
      .held              (slice_held[l])
    );

    // Hold the pins idle until traffic; data stays unknown while valid is low
    assign llcq_credit[l] = traffic ? slice_llcq_credit[l] : 1'b0;
    assign llcr_valid[l]  = traffic ? slice_llcr_valid[l] : 1'b0;
    assign llcr_tag[l]    = llcr_valid[l] ? slice_llcr_tag[l] : 'x;
    assign llcr_flit[l]   = llcr_valid[l] ? slice_llcr_flit[l] : 'x;
  end

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // Start ref_clk at a seeded phase, since it is asynchronous to clk
  initial begin
    real phase_ns;
    phase_ns = $urandom_range(999) * REF_PERIOD_NS / 1000.0;
    ref_clk = 1'b0;
    #(phase_ns);
    forever #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  end

  // ------------------------------------------------------------------
  // Reset edge counts

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      clk_edges_in_reset++;
  end

  always @(posedge ref_clk) begin
    if (!rst_n)
      ref_edges_in_reset++;
  end

  // ------------------------------------------------------------------
  // Unknown checks, at the middle of each clk cycle

  function automatic void report_unknown(input string name, input string value);
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("[cycle %0d after reset] X-CHECK %s is %s", cycle - reset_end_cycle, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      logic value [CONTROLS];
      value = '{mreq_credit[0], mreq_credit[1], mrsp_valid[0], mrsp_valid[1],
                llcq_valid[0], llcq_valid[1], llcr_credit[0], llcr_credit[1]};
      cycles_checked++;

      // Check every control output
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(value[i])) begin
          if (unknown_count[i] == 0)
            unknown_first[i] = cycle - reset_end_cycle;
          unknown_count[i]++;
          report_unknown(CONTROL_NAME[i], $sformatf("%b", value[i]));
        end
      end

      // Check the data of each flit that is marked valid
      for (int p = 0; p < 2; p++) begin
        if (mrsp_valid[p] === 1'b1 && $isunknown(mrsp_flit[p])) begin
          flit_unknown_count++;
          report_unknown($sformatf("mrsp%0d_flit (valid)", p), $sformatf("%h", mrsp_flit[p]));
        end
        if (llcq_valid[p] === 1'b1 && $isunknown(llcq_flit[p])) begin
          flit_unknown_count++;
          report_unknown($sformatf("llcq%0d_flit (valid)", p), $sformatf("%h", llcq_flit[p]));
        end
      end

      // Count scan_out apart; it has no meaning in func
      if (!$isunknown(scan_out))
        scan_out_known_cycles++;
    end
  end

  // ------------------------------------------------------------------
  // Mesh request senders

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        send_credits[p] = 0;
        data_left[p] = 0;
        mreq_valid[p] <= 1'b0;
        mreq_flit[p] <= 'x;
      end else begin
        // Count the block's request credits
        if (mreq_credit[p] === 1'b1) begin
          send_credits[p]++;
          if (send_credits[p] > MREQ_BUF_DEPTH)
            report_error(cycle, $sformatf("mreq%0d credits above the input buffer depth %0d", p, MREQ_BUF_DEPTH));
        end
        mreq_valid[p] <= 1'b0;
        mreq_flit[p] <= 'x;

        // Send a CAS128's data flits as the port's next two flits
        if (data_left[p] > 0) begin
          logic [159:0] flit;
          flit = '0;
          flit[127:0] = (data_left[p] == 2) ? data_request[p].compare_value : data_request[p].swap_value;
          send_credits[p]--;
          data_left[p]--;
          mreq_valid[p] <= 1'b1;
          mreq_flit[p] <= flit;
        end else if (traffic && send_queue[p].size() > 0 && send_queue[p][0].not_before <= cycle) begin
          Request r;
          int needed;
          r = send_queue[p][0];
          needed = (r.opcode == OP_CAS128) ? 3 : 1;
          if (send_credits[p] >= needed) begin
            void'(send_queue[p].pop_front());
            send_credits[p]--;
            requests_sent++;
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
  // Pin monitor, mesh response receivers and model calls

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        on_pins[p].delete();
        monitor_data_left[p] = 0;
        response_armed[p] = 0;
        response_free[p] = RESPONSE_PLACES;
        response_credits_out[p] = 0;
        mrsp_credit[p] <= 1'b0;
      end
    end else begin
      // Request heads at the pins arrive in the model
      for (int p = 0; p < 2; p++) begin
        if (mreq_valid[p]) begin
          if (monitor_data_left[p] > 0) begin
            monitor_data_left[p]--;
          end else if (on_pins[p].size() == 0) begin
            report_error(cycle, $sformatf("mreq%0d bench flit with no request", p));
          end else begin
            Request r;
            r = on_pins[p].pop_front();
            model.arrive(r, cycle);
            if (r.opcode == OP_CAS128)
              monitor_data_left[p] = 2;
          end
        end
      end

      // LLC commands and returns go to the model
      for (int l = 0; l < 2; l++) begin
        if (llcq_valid[l] === 1'b1)
          model.llc_command(l, llcq_flit[l], cycle);
        if (llcr_valid[l])
          model.llc_return(l, llcr_tag[l], cycle);
      end

      // Take answers and return one mesh credit per place freed
      for (int p = 0; p < 2; p++) begin
        if (mreq_credit[p] === 1'b1)
          response_armed[p] = 1;
        if (mrsp_valid[p] === 1'b1) begin
          if (response_credits_out[p] == 0)
            report_error(cycle, $sformatf("mrsp%0d flit without a credit", p));
          else
            response_credits_out[p]--;
          model.answer(p, mrsp_flit[p], cycle);
          answers_seen++;
          response_free[p]++;
        end
        mrsp_credit[p] <= 1'b0;
        if (traffic && response_armed[p] && response_free[p] > 0) begin
          mrsp_credit[p] <= 1'b1;
          response_free[p]--;
          response_credits_out[p]++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Requests

  function automatic Request make_request(input logic [3:0] opcode, input int domain, input int core,
                                          input int tag, input logic [43:0] address,
                                          input logic [63:0] operand, input int port);
    Request r;
    r = new();
    r.opcode = opcode;
    r.domain = domain[2:0];
    r.core = core[6:0];
    r.tag = tag[7:0];
    r.address = address;
    r.operand = operand;
    r.port = port;
    r.not_before = 0;
    return r;
  endfunction

  // Queue one request of each kind, spread over both ports and both lanes
  task automatic queue_requests();
    Request r;
    logic [63:0] barrier_operand;
    barrier_operand = '0;
    barrier_operand[BR_ID_LO +: BARRIER_W] = 5'd3;
    barrier_operand[BR_COUNT_LO +: COUNT_W] = 8'd2;

    send_queue[0].push_back(make_request(OP_ADD,  1, 10, 1, 44'h0000_1234_5040, 64'd5, 0));
    send_queue[1].push_back(make_request(OP_XOR,  2, 20, 1, 44'h0000_0abc_d080, 64'hFF00_FF00_FF00_FF00, 1));
    send_queue[0].push_back(make_request(OP_SWAP, 1, 11, 2, 44'h0000_0777_00c8, 64'h0123_4567_89ab_cdef, 0));
    send_queue[1].push_back(make_request(OP_UMAX, 3, 21, 2, 44'h0000_0555_0110, 64'hFFFF_0000_0000_0000, 1));
    send_queue[0].push_back(make_request(OP_ACQ,  4, 12, 3, 44'h0000_0999_0200, 64'd0, 0));
    send_queue[1].push_back(make_request(OP_ADD,  1, 22, 3, 44'h0000_1234_5048, 64'd7, 1));

    // A CAS128 whose compare value matches memory, so it swaps
    r = make_request(OP_CAS128, 5, 13, 4, 44'h0000_0321_0400, 64'd0, 0);
    r.compare_value = {initial_word({r.address[43:4], 1'b1}), initial_word({r.address[43:4], 1'b0})};
    r.swap_value = 128'h0f0e_0d0c_0b0a_0908_0706_0504_0302_0100;
    send_queue[0].push_back(r);

    send_queue[1].push_back(make_request(OP_BARRIVE, 6, 23, 4, 44'h0000_0000_0000, barrier_operand, 1));
    send_queue[0].push_back(make_request(OP_BARRIVE, 6, 14, 5, 44'h0000_0000_0000, barrier_operand, 0));
    send_queue[1].push_back(make_request(OP_UNUSED,  2, 24, 5, 44'h0000_0abc_d080, 64'd0, 1));

    // Release the lock and poll the barrier once the first answers are back
    r = make_request(OP_REL, 4, 12, 6, 44'h0000_0999_0200, 64'd0, 0);
    r.not_before = cycle + 60;
    send_queue[0].push_back(r);
    r = make_request(OP_BPOLL, 6, 25, 6, 44'h0000_0000_0000, barrier_operand, 1);
    r.not_before = cycle + 60;
    send_queue[1].push_back(r);
    requests_queued = send_queue[0].size() + send_queue[1].size();
  endtask

  // ------------------------------------------------------------------
  // Sequence

  // Check that a value is wholly unknown at the start
  function automatic void expect_unknown_start(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
    if ((value & mask) !== ('x & mask)) begin
      start_errors++;
      $display("start state of %s is %h, not unknown", name, value & mask);
    end
  endfunction

  initial begin
    bit passed;
    llc_store[0] = new();
    llc_store[1] = new();
    model = new(CLK_PERIOD_NS);
    clear_errors();
    cycle = 0;
    reset_end_cycle = 0;
    checking = 0;
    traffic = 0;
    clk_edges_in_reset = 0;
    ref_edges_in_reset = 0;
    cycles_checked = 0;
    flit_unknown_count = 0;
    scan_out_known_cycles = 0;
    printed = 0;
    start_errors = 0;
    requests_queued = 0;
    requests_sent = 0;
    answers_seen = 0;
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
      unknown_first[i] = -1;
    end

    // Hold reset in func mode, with scan_in unknown since func ignores it
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // Confirm that registers and SRAMs start unknown
    #0.001;
    expect_unknown_start("u_tick.prescale", 64'(dut.u_tick.prescale), $bits(dut.u_tick.prescale));
    expect_unknown_start("u_fop.u_barrier.u_counters memory[0]",
                         64'(dut.u_fop.u_barrier.u_counters.u_macro.memory[0]), 34);
    expect_unknown_start("u_bank0 queue SRAM memory[0]",
                         dut.u_bank0.u_queue.u_queue_low.u_macro.memory[0], 64);

    // Hold rst_n low for the minimum length of both clocks
    // The length counts both as rising edges seen and as time, since the
    // seeded ref_clk phase can fit four edges into less than four periods.
    while (clk_edges_in_reset < RESET_CLK_CYCLES || ref_edges_in_reset < RESET_REF_CYCLES ||
           $realtime < RESET_REF_CYCLES * REF_PERIOD_NS)
      @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    $display("xcheck: rst_n low for %0.3f ns, %0d clk and %0d ref_clk rising edges (minimum %0d and %0d)",
             reset_rise_time, clk_edges_in_reset, ref_edges_in_reset, RESET_CLK_CYCLES, RESET_REF_CYCLES);

    // The reset ends at the first clk rising edge with rst_n high
    @(posedge clk);
    reset_end_cycle = cycle;
    checking = 1;

    // Check with the neighbours idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: idle phase %0d cycles, %0d unknown control values", IDLE_CYCLES, total_unknown());

    // Check again with requests running
    traffic = 1;
    queue_requests();
    for (int waited = 0; waited < TRAFFIC_LIMIT; waited++) begin
      @(posedge clk);
      if (queues_empty() && model.outstanding_count() == 0 && slice_held[0] == 0 && slice_held[1] == 0)
        break;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 0;
    model.drain_check(cycle);
    model.memory_check(cycle);

    // Summary
    $display("xcheck: %0d cycles checked after reset, %0d of %0d requests sent, %0d answer flits compared",
             cycles_checked, requests_sent, requests_queued, answers_seen);
    for (int i = 0; i < CONTROLS; i++)
      $display("xcheck: %s unknown in %0d cycles%s", CONTROL_NAME[i], unknown_count[i],
               unknown_count[i] == 0 ? "" : $sformatf(", first at cycle %0d after reset", unknown_first[i]));
    $display("xcheck: valid flits with unknown bits: %0d", flit_unknown_count);
    $display("xcheck: scan_out known in %0d of %0d cycles (not judged, no meaning in func)",
             scan_out_known_cycles, cycles_checked);
    $display("xcheck: start-state errors %0d, model mismatches %0d", start_errors, stoat_model::error_count);

    passed = start_errors == 0 && total_unknown() == 0 && flit_unknown_count == 0 &&
             stoat_model::error_count == 0 && requests_sent == requests_queued && answers_seen > 0;
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $error("four-state reset check failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

  function automatic longint total_unknown();
    longint total;
    total = 0;
    foreach (unknown_count[i])
      total += unknown_count[i];
    return total;
  endfunction

  function automatic bit queues_empty();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 &&
           data_left[0] == 0 && data_left[1] == 0;
  endfunction

endmodule
