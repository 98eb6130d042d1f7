// Traffic probe at the fetch-op partition's pins
//
// A measurement harness, not a check: bound to every amo_fop (see
// amo_fop_pin_probe_bind.sv), it samples the partition's ports at each
// rising clk while rst_n is high and prints, from its final block, one
// summary in lines that start with "PROBE ". scripts/fop_traffic.py parses
// them. Cycle numbers are the probe's own count of rising clk edges from
// time zero, so they do not match a bench's [cycle] prints.
//
// Line format: "PROBE <record> key=value ...". The summary opens with
// "PROBE begin" and closes with "PROBE end", so a cut log is seen as such.

module amo_fop_pin_probe
  import stoat_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,

  input logic                 lin0_valid,
  input logic [LANE_IN_W-1:0] lin0_flit,
  input logic                 lin0_credit,
  input logic                 lin1_valid,
  input logic [LANE_IN_W-1:0] lin1_flit,
  input logic                 lin1_credit,

  input logic                 lrel0_valid,
  input logic                 lrel1_valid,

  input logic                 rsp0_valid,
  input logic                 rsp0_credit,
  input logic                 rsp1_valid,
  input logic                 rsp1_credit,

  input logic                 llcq0_valid,
  input logic [LLC_W-1:0]     llcq0_flit,
  input logic                 llcq0_credit,
  input logic                 llcq1_valid,
  input logic [LLC_W-1:0]     llcq1_flit,
  input logic                 llcq1_credit,

  input logic                 llcr0_valid,
  input logic [LLC_TAG_W-1:0] llcr0_tag,
  input logic                 llcr0_credit,
  input logic                 llcr1_valid,
  input logic [LLC_TAG_W-1:0] llcr1_tag,
  input logic                 llcr1_credit
);

  // Rates per window show the phases of a run: idle probes, mixed load, fetch-only load, drain
  localparam int WINDOW_CYCLES = 500;

  // Window figures, one slot each
  localparam int WF_FETCH   = 0;  // DK_OP, OP_ADD to OP_UMAX
  localparam int WF_SWAP    = 1;  // DK_OP, OP_SWAP
  localparam int WF_CAS     = 2;  // DK_OP, OP_CAS128 head
  localparam int WF_DATA    = 3;  // DK_DATA, the CAS128 operand flits
  localparam int WF_BARRIER = 4;  // DK_BARRIER
  localparam int WF_PASS    = 5;  // DK_LOCK_OK, DK_REL_OK, DK_REL_ERR, DK_TIMEOUT
  localparam int WF_OTHER   = 6;  // any other kind or DK_OP opcode
  localparam int WF_LLC_RD  = 7;
  localparam int WF_LLC_WB  = 8;
  localparam int WF_RSP     = 9;
  localparam int WF_COUNT   = 10;

  // Round trip histogram bins, upper bounds in cycles; the last bin is open
  localparam int TRIP_BINS = 6;
  localparam int TRIP_BIN_TOP [TRIP_BINS-1] = '{2, 5, 10, 20, 40};

  // Run
  longint edges;
  longint observed;
  longint first_cycle;
  longint last_cycle;
  longint resets;
  longint busy_any;
  bit     was_in_reset;

  // Per lane counts
  longint lin_first [2];
  longint lin_last [2];
  longint lin_flits [2];
  longint lin_credits [2];
  longint lane_busy [2];
  longint kind_count [2][8];
  longint op_opcode [2][16];
  longint barrier_opcode [2][16];
  longint lrel_count [2];
  longint rsp_flits [2];
  longint rsp_credits [2];
  longint rsp_unmatched [2];
  longint rsp_delay_n [2];
  longint rsp_delay_sum [2];
  longint rsp_delay_min [2];
  longint rsp_delay_max [2];
  longint llcq_flits [2];
  longint llcq_reads [2];
  longint llcq_beats [2];
  longint llcq_both [2];
  longint llcq_credits [2];
  longint llcr_returns [2];
  longint llcr_credits [2];
  longint trip_n [2];
  longint trip_sum [2];
  longint trip_min [2];
  longint trip_max [2];
  longint trip_unmatched [2];
  longint trip_reopened [2];
  longint trip_hist [2][TRIP_BINS];

  // Credits free the oldest rsp flit first, so a queue of send cycles pairs them
  longint rsp_sent [2][$];

  // Read tags open on each lane: issue cycle, or -1
  longint tag_issued [2][64];

  // Windows, by index from the first cycle out of reset
  longint window_cycles [int];
  longint window_count [int][2][WF_COUNT];

  function automatic int trip_bin(input longint cycles);
    for (int b = 0; b < TRIP_BINS - 1; b++)
      if (cycles <= TRIP_BIN_TOP[b])
        return b;
    return TRIP_BINS - 1;
  endfunction

  // Drop what was in flight: credits and LLC tags restart with the link
  function automatic void drop_link_state();
    for (int lane = 0; lane < 2; lane++) begin
      rsp_sent[lane].delete();
      for (int t = 0; t < 64; t++)
        tag_issued[lane][t] = -1;
    end
  endfunction

  function automatic void count_window(input int window, input int lane, input int figure);
    window_count[window][lane][figure]++;
  endfunction

  // One lane's pins in one cycle
  function automatic void observe_lane(input int lane, input int window,
                                       input logic lin_valid, input logic [LANE_IN_W-1:0] lin_flit,
                                       input logic lin_credit, input logic lrel_valid,
                                       input logic rsp_valid, input logic rsp_credit,
                                       input logic llcq_valid, input logic [LLC_W-1:0] llcq_flit,
                                       input logic llcq_credit, input logic llcr_valid,
                                       input logic [LLC_TAG_W-1:0] llcr_tag, input logic llcr_credit);
    logic [2:0]          kind;
    logic [OPCODE_W-1:0] opcode;
    logic [5:0]          tag;

    if (lin_valid || lrel_valid || rsp_valid || llcq_valid || llcr_valid)
      lane_busy[lane]++;

    // Lane input flits by kind, and by opcode where the entry carries one
    if (lin_valid) begin
      if (lin_first[lane] < 0)
        lin_first[lane] = edges;
      lin_last[lane] = edges;
      lin_flits[lane]++;
      kind = lin_flit[DS_KIND_LO +: 3];
      opcode = lin_flit[EN_OPCODE_LO +: OPCODE_W];
      kind_count[lane][kind]++;
      case (kind)
        DK_OP: begin
          op_opcode[lane][opcode]++;
          if (opcode >= OP_ADD && opcode <= OP_UMAX)
            count_window(window, lane, WF_FETCH);
          else if (opcode == OP_SWAP)
            count_window(window, lane, WF_SWAP);
          else if (opcode == OP_CAS128)
            count_window(window, lane, WF_CAS);
          else
            count_window(window, lane, WF_OTHER);
        end
        DK_DATA:
          count_window(window, lane, WF_DATA);
        DK_BARRIER: begin
          barrier_opcode[lane][opcode]++;
          count_window(window, lane, WF_BARRIER);
        end
        DK_LOCK_OK, DK_REL_OK, DK_REL_ERR, DK_TIMEOUT:
          count_window(window, lane, WF_PASS);
        default:
          count_window(window, lane, WF_OTHER);
      endcase
    end
    if (lin_credit)
      lin_credits[lane]++;

    if (lrel_valid)
      lrel_count[lane]++;

    // Response flits and the credits that free them, oldest first
    if (rsp_credit) begin
      rsp_credits[lane]++;
      if (rsp_sent[lane].size() == 0) begin
        rsp_unmatched[lane]++;
      end else begin
        longint delay;
        delay = edges - rsp_sent[lane].pop_front();
        rsp_delay_n[lane]++;
        rsp_delay_sum[lane] += delay;
        if (rsp_delay_n[lane] == 1 || delay < rsp_delay_min[lane])
          rsp_delay_min[lane] = delay;
        if (delay > rsp_delay_max[lane])
          rsp_delay_max[lane] = delay;
      end
    end
    if (rsp_valid) begin
      rsp_flits[lane]++;
      rsp_sent[lane].push_back(edges);
      count_window(window, lane, WF_RSP);
    end

    // LLC commands: a read, a write-back beat, or both in one flit
    if (llcq_credit)
      llcq_credits[lane]++;
    if (llcq_valid) begin
      llcq_flits[lane]++;
      if (llcq_flit[LQ_WB_VALID]) begin
        llcq_beats[lane]++;
        count_window(window, lane, WF_LLC_WB);
      end
      if (llcq_flit[LQ_RD_VALID]) begin
        llcq_reads[lane]++;
        count_window(window, lane, WF_LLC_RD);
        tag = llcq_flit[LQ_RD_TAG_LO +: 6];
        if (tag_issued[lane][tag] >= 0)
          trip_reopened[lane]++;
        tag_issued[lane][tag] = edges;
      end
      if (llcq_flit[LQ_WB_VALID] && llcq_flit[LQ_RD_VALID])
        llcq_both[lane]++;
    end

    // LLC returns close the round trip of their tag
    if (llcr_credit)
      llcr_credits[lane]++;
    if (llcr_valid) begin
      llcr_returns[lane]++;
      if (tag_issued[lane][llcr_tag] < 0) begin
        trip_unmatched[lane]++;
      end else begin
        longint trip;
        trip = edges - tag_issued[lane][llcr_tag];
        tag_issued[lane][llcr_tag] = -1;
        trip_n[lane]++;
        trip_sum[lane] += trip;
        if (trip_n[lane] == 1 || trip < trip_min[lane])
          trip_min[lane] = trip;
        if (trip > trip_max[lane])
          trip_max[lane] = trip;
        trip_hist[lane][trip_bin(trip)]++;
      end
    end
  endfunction

  initial begin
    edges = 0;
    observed = 0;
    first_cycle = -1;
    last_cycle = -1;
    resets = 0;
    busy_any = 0;
    was_in_reset = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lin_first[lane] = -1;
      lin_last[lane] = -1;
    end
    drop_link_state();
  end

  always @(posedge clk) begin
    edges++;
    if (!rst_n) begin
      if (first_cycle >= 0 && !was_in_reset)
        resets++;
      was_in_reset = 1;
      drop_link_state();
    end else begin
      int window;
      was_in_reset = 0;
      if (first_cycle < 0)
        first_cycle = edges;
      last_cycle = edges;
      observed++;
      window = int'((edges - first_cycle) / WINDOW_CYCLES);
      window_cycles[window]++;
      // Give a quiet window its zero counts too
      if (!window_count.exists(window))
        window_count[window][0][WF_FETCH] = 0;
      if (lin0_valid || lin1_valid || lrel0_valid || lrel1_valid || rsp0_valid || rsp1_valid ||
          llcq0_valid || llcq1_valid || llcr0_valid || llcr1_valid)
        busy_any++;
      observe_lane(0, window, lin0_valid, lin0_flit, lin0_credit, lrel0_valid, rsp0_valid, rsp0_credit,
                   llcq0_valid, llcq0_flit, llcq0_credit, llcr0_valid, llcr0_tag, llcr0_credit);
      observe_lane(1, window, lin1_valid, lin1_flit, lin1_credit, lrel1_valid, rsp1_valid, rsp1_credit,
                   llcq1_valid, llcq1_flit, llcq1_credit, llcr1_valid, llcr1_tag, llcr1_credit);
    end
  end

  // Mean to three places, or "-" where nothing was measured
  function automatic string mean_text(input longint sum, input longint n);
    if (n == 0)
      return "-";
    return $sformatf("%0.3f", real'(sum) / real'(n));
  endfunction

  final begin
    $display("PROBE begin instance=%m window=%0d", WINDOW_CYCLES);
    $display("PROBE run edges=%0d observed=%0d first=%0d last=%0d resets=%0d busy=%0d",
             edges, observed, first_cycle, last_cycle, resets, busy_any);
    for (int lane = 0; lane < 2; lane++) begin
      int open_tags;
      open_tags = 0;
      for (int t = 0; t < 64; t++)
        if (tag_issued[lane][t] >= 0)
          open_tags++;
      $display("PROBE lin lane=%0d first=%0d last=%0d flits=%0d credits=%0d busy=%0d",
               lane, lin_first[lane], lin_last[lane], lin_flits[lane], lin_credits[lane], lane_busy[lane]);
      $display("PROBE kind lane=%0d op=%0d data=%0d lock_ok=%0d rel_ok=%0d rel_err=%0d timeout=%0d barrier=%0d other=%0d",
               lane, kind_count[lane][DK_OP], kind_count[lane][DK_DATA], kind_count[lane][DK_LOCK_OK],
               kind_count[lane][DK_REL_OK], kind_count[lane][DK_REL_ERR], kind_count[lane][DK_TIMEOUT],
               kind_count[lane][DK_BARRIER], kind_count[lane][7]);
      $display("PROBE op_opcode lane=%0d add=%0d and=%0d or=%0d xor=%0d smin=%0d smax=%0d umin=%0d umax=%0d swap=%0d cas128=%0d barrive=%0d bpoll=%0d other=%0d",
               lane, op_opcode[lane][OP_ADD], op_opcode[lane][OP_AND], op_opcode[lane][OP_OR],
               op_opcode[lane][OP_XOR], op_opcode[lane][OP_SMIN], op_opcode[lane][OP_SMAX],
               op_opcode[lane][OP_UMIN], op_opcode[lane][OP_UMAX], op_opcode[lane][OP_SWAP],
               op_opcode[lane][OP_CAS128], op_opcode[lane][OP_BARRIVE], op_opcode[lane][OP_BPOLL],
               op_opcode[lane][OP_ACQ] + op_opcode[lane][OP_REL] + op_opcode[lane][OP_CONFIG] +
               op_opcode[lane][OP_UNUSED]);
      $display("PROBE barrier_opcode lane=%0d barrive=%0d bpoll=%0d other=%0d",
               lane, barrier_opcode[lane][OP_BARRIVE], barrier_opcode[lane][OP_BPOLL],
               kind_count[lane][DK_BARRIER] - barrier_opcode[lane][OP_BARRIVE] - barrier_opcode[lane][OP_BPOLL]);
      $display("PROBE rsp lane=%0d flits=%0d credits=%0d unmatched=%0d pending=%0d delay_n=%0d delay_min=%0d delay_mean=%s delay_max=%0d",
               lane, rsp_flits[lane], rsp_credits[lane], rsp_unmatched[lane], rsp_sent[lane].size(),
               rsp_delay_n[lane], rsp_delay_min[lane], mean_text(rsp_delay_sum[lane], rsp_delay_n[lane]),
               rsp_delay_max[lane]);
      $display("PROBE lrel lane=%0d releases=%0d", lane, lrel_count[lane]);
      $display("PROBE llcq lane=%0d flits=%0d reads=%0d beats=%0d both=%0d credits=%0d",
               lane, llcq_flits[lane], llcq_reads[lane], llcq_beats[lane], llcq_both[lane], llcq_credits[lane]);
      $display("PROBE llcr lane=%0d returns=%0d credits=%0d", lane, llcr_returns[lane], llcr_credits[lane]);
      $display("PROBE trip lane=%0d n=%0d min=%0d mean=%s max=%0d unmatched=%0d reopened=%0d open=%0d",
               lane, trip_n[lane], trip_min[lane], mean_text(trip_sum[lane], trip_n[lane]), trip_max[lane],
               trip_unmatched[lane], trip_reopened[lane], open_tags);
      $display("PROBE trip_hist lane=%0d c1_2=%0d c3_5=%0d c6_10=%0d c11_20=%0d c21_40=%0d c41_up=%0d",
               lane, trip_hist[lane][0], trip_hist[lane][1], trip_hist[lane][2], trip_hist[lane][3],
               trip_hist[lane][4], trip_hist[lane][5]);
    end
    foreach (window_cycles[w]) begin
      for (int lane = 0; lane < 2; lane++)
        $display("PROBE window index=%0d lane=%0d start=%0d cycles=%0d fetch=%0d swap=%0d cas=%0d data=%0d barrier=%0d pass=%0d other=%0d llc_rd=%0d llc_wb=%0d rsp=%0d",
                 w, lane, first_cycle + longint'(w) * WINDOW_CYCLES, window_cycles[w],
                 window_count[w][lane][WF_FETCH], window_count[w][lane][WF_SWAP],
                 window_count[w][lane][WF_CAS], window_count[w][lane][WF_DATA],
                 window_count[w][lane][WF_BARRIER], window_count[w][lane][WF_PASS],
                 window_count[w][lane][WF_OTHER], window_count[w][lane][WF_LLC_RD],
                 window_count[w][lane][WF_LLC_WB], window_count[w][lane][WF_RSP]);
    end
    $display("PROBE end windows=%0d", window_cycles.num());
  end

endmodule
