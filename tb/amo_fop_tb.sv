// Fetch-op partition testbench

`timescale 1ns/1ps

module amo_fop_tb;

  import stoat_pkg::*;
  import stoat_model::*;

  // Reset length, and edges the partition may take to act on its reset
  localparam int RESET_CYCLES = 12;
  localparam int RESET_GRACE  = 4;

  // Cycles from the end of reset to the first flit
  // The partition registers its reset once more, so it leaves reset a cycle late.
  localparam int START_DELAY = 4;

  // Lines of each lane, and the few that a hot phase uses so that operations meet
  localparam int POOL_LINES = 12;
  localparam int HOT_LINES  = 2;

  // Lines of each lane in the workload run: more than a lane holds in flight
  // (15 fetch-ops), so that the bench never holds the lane back for a line.
  localparam int POOL_MAX = 64;

  // LLC settings: longest return latency and command delay, in cycles
  localparam int LATENCY_MAX       = 20;
  localparam int COMMAND_DELAY_MAX = 3;

  // Run length
  localparam int     SESSION_ITEMS = 800;
  localparam int     RESET_SESSION_ITEMS = 150;
  localparam int     DRAIN_LIMIT   = 12000;
  localparam longint CYCLE_LIMIT   = 60000;

  // Cycles without an answer, beat or release while requests are open
  localparam int STALL_LIMIT = 1500;

  // A credit driven in bench cycle k can first be counted by a flit seen in cycle k + 3
  // Input flop, output flop and one decision cycle: no design can use it sooner.
  localparam int CREDIT_SEEN_CYCLES = 3;

  // Workload run: the traffic that the top's workload run gives this partition
  // at its pins (top bench, +test=workload; measured by make fop-traffic).
  // Probes: 72 single requests, one every 23 cycles, 64 fetch-ops over both
  // lanes, then 8 CAS128 on lane 0. Then 3300 cycles of one flit per cycle on
  // each lane in the top's mix, then 2300 cycles of fetch-ops alone.
  localparam int PROBE_COUNT       = 72;
  localparam int PROBE_CAS_FROM    = 64;
  localparam int PROBE_CYCLES      = 23;
  localparam int MIXED_CYCLES      = 3300;
  localparam int FETCH_ONLY_CYCLES = 2300;
  // Mix of the mixed phase per lane, in flits per thousand: LOCK_OK, REL_OK,
  // BARRIVE and BPOLL; the rest are fetch-ops of ADD to SWAP.
  localparam int MIX_LOCK_OK = 69;
  localparam int MIX_REL_OK  = 69;
  localparam int MIX_BARRIVE = 89;
  localparam int MIX_BPOLL   = 27;
  // Barrier of the workload: one per domain, even domains on lane 0
  localparam int WORKLOAD_BARRIER = 16;
  // Lowest flit rate per lane in the fetch-only phase: the lane keeps pace
  // with one fetch-op per cycle (specification, LLC command queue)
  localparam real FETCH_RATE_MIN = 0.99;

  // Cycles that the LLC gives no command credit after a reset in the LLC stall case
  localparam int LLC_STALL_CYCLES = 80;

  // Swap run: CAS128 of each lane, and the share that the slower lane must
  // have sent when the faster has sent all. The lanes take turns on the
  // shared swap SRAM when both want it (specification, Operand SRAMs), so
  // with both lanes full of CAS128 neither may fall behind.
  localparam int  SWAP_ITEMS     = 600;
  localparam real SWAP_SHARE_MIN = 0.9;

  typedef enum int {
    WL_OFF,
    WL_PROBES,
    WL_MIXED,
    WL_FETCH_ONLY
  } workload_phase_e;

  typedef enum int {
    ITEM_FETCH,
    ITEM_CAS,
    ITEM_OTHER,
    ITEM_PASS,
    ITEM_BARRIER,
    ITEM_STRAY
  } item_e;

  // ------------------------------------------------------------------
  // One dispatched request and what the specification expects of it

  class Operation;
    item_e                 item;
    int                    lane;
    logic [2:0]            kind;
    logic [OPCODE_W-1:0]   opcode;
    logic [DOMAIN_W-1:0]   domain;
    logic [CORE_W-1:0]     core;
    logic [TAG_W-1:0]      tag;
    logic [LINE_W-1:0]     line;
    logic [WORD_W-1:0]     word;
    logic [63:0]           operand;
    logic [BANK_W-1:0]     bank;
    logic [SET_W-1:0]      set;
    logic [WAY_W-1:0]      way;
    int                    pool_index;
    logic [127:0]          compare_value;
    logic [127:0]          swap_value;

    // Expected answer, LLC data and write-back beats
    int                    answer_flits;
    logic [2:0]            status;
    logic [127:0]          value;
    bit                    value_checked;
    logic [127:0]          old_pair;
    int                    beat_count;
    logic                  beat_word [2];
    logic [63:0]           beat_data [2];

    // Progress seen at the pins
    int                    answers_seen;
    int                    beats_seen;
    bit                    read_seen;
    bit                    returned;
    bit                    released;
    longint                dispatch_cycle;

    function new();
      pool_index = -1;
      answers_seen = 0;
      beats_seen = 0;
      read_seen = 0;
      returned = 0;
      released = 0;
      value_checked = 1;
      beat_count = 0;
      answer_flits = 1;
      compare_value = '0;
      swap_value = '0;
      operand = '0;
    endfunction

    function logic [14:0] key();
      return {core, tag};
    endfunction

    function bit holds_line();
      return item == ITEM_FETCH || item == ITEM_CAS || item == ITEM_OTHER;
    endfunction

    function bit done();
      return answers_seen == answer_flits && beats_seen == beat_count && (released || !holds_line());
    endfunction

    function logic [ENTRY_W-1:0] entry();
      logic [ENTRY_W-1:0] bits;
      bits = '0;
      bits[EN_OPCODE_LO +: OPCODE_W] = opcode;
      bits[EN_CORE_LO +: CORE_W] = core;
      bits[EN_TAG_LO +: TAG_W] = tag;
      bits[EN_LINE_LO +: LINE_W] = line;
      bits[EN_WORD_LO +: WORD_W] = word;
      bits[EN_OPERAND_LO +: 64] = operand;
      return bits;
    endfunction

    function string describe();
      return $sformatf("lane %0d %s kind %0d core %0d tag %0d line %h word %0d", lane,
                       opcode_name(opcode), kind, core, tag, line, word);
    endfunction
  endclass

  // Command held by the LLC model until its delay has passed
  typedef struct {
    longint       ready;
    logic [127:0] flit;
  } command_t;

  // Read return held by the LLC model
  typedef struct {
    longint       ready;
    logic [5:0]   tag;
    logic [127:0] data;
  } return_t;

  // ------------------------------------------------------------------
  // Pins

  logic                 clk;
  logic                 rst_n;
  logic                 test_mode;
  logic                 scan_en;
  logic [3:0]           scan_in;
  logic [3:0]           scan_out;

  logic                 lin_valid   [2];
  logic [LANE_IN_W-1:0] lin_flit    [2];
  logic                 lin_credit  [2];
  logic                 lrel_valid  [2];
  logic [BANK_W-1:0]    lrel_bank   [2];
  logic [DOMAIN_W-1:0]  lrel_domain [2];
  logic [SET_W-1:0]     lrel_set    [2];
  logic [WAY_W-1:0]     lrel_way    [2];
  logic                 rsp_valid   [2];
  logic [MRSP_W-1:0]    rsp_flit    [2];
  logic                 rsp_credit  [2];
  logic                 llcq_valid  [2];
  logic [LLC_W-1:0]     llcq_flit   [2];
  logic                 llcq_credit [2];
  logic                 llcr_valid  [2];
  logic [LLC_TAG_W-1:0] llcr_tag    [2];
  logic [LLC_W-1:0]     llcr_flit   [2];
  logic                 llcr_credit [2];

  amo_fop dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lin0_valid   (lin_valid[0]),
    .lin0_flit    (lin_flit[0]),
    .lin0_credit  (lin_credit[0]),
    .lin1_valid   (lin_valid[1]),
    .lin1_flit    (lin_flit[1]),
    .lin1_credit  (lin_credit[1]),
    .lrel0_valid  (lrel_valid[0]),
    .lrel0_bank   (lrel_bank[0]),
    .lrel0_domain (lrel_domain[0]),
    .lrel0_set    (lrel_set[0]),
    .lrel0_way    (lrel_way[0]),
    .lrel1_valid  (lrel_valid[1]),
    .lrel1_bank   (lrel_bank[1]),
    .lrel1_domain (lrel_domain[1]),
    .lrel1_set    (lrel_set[1]),
    .lrel1_way    (lrel_way[1]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_flit    (rsp_flit[0]),
    .rsp0_credit  (rsp_credit[0]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_flit    (rsp_flit[1]),
    .rsp1_credit  (rsp_credit[1]),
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

  // ------------------------------------------------------------------
  // Bench state

  // Run settings and progress
  int          seed;
  real         period_ns;
  longint      cycle;
  int          reset_cycles_seen;
  longint      last_progress;
  int          active_cycles;
  bit          traffic_on;
  int          items_sent [2];
  int          session_items;
  string       test_name;

  // Workload run: phase, probe requests due, flits sent in the phase
  workload_phase_e workload_phase;
  bit          probe_due [2];
  item_e       probe_item [2];
  longint      phase_flits [2];

  // Reset run: LLC credits held back and fetch-ops alone
  bit          llc_hold [2];
  bit          fetch_only;
  int          command_delay_max;
  int          pool_size;

  // Reference image of each lane's memory, and the LLC's own contents
  WordMemory   reference [2];
  WordMemory   memory [2];

  // Barrier counters of the reference model
  int          barrier_count [NUM_DOMAINS][BARRIERS_PER_DOMAIN];
  int          barrier_generation [NUM_DOMAINS][BARRIERS_PER_DOMAIN];

  // Lines of each lane with their lock rows
  logic [LINE_W-1:0] pool_line [2][POOL_MAX];
  logic [SET_W-1:0]  pool_set  [2][POOL_MAX];
  logic [WAY_W-1:0]  pool_way  [2][POOL_MAX];
  Operation          line_holder [2][POOL_MAX];

  // Requests awaiting answers, by {core, tag}; requests awaiting their LLC read
  Operation    outstanding [2][logic [14:0]];
  Operation    read_wait [2][$];
  logic [14:0] next_key;

  // Crossbar side: input credits and the CAS128 being sent
  int          lin_credits [2];
  int          data_left [2];
  Operation    cas_sending [2];

  // Traffic phase of each lane
  longint      phase_end [2];
  int          gap_percent [2];
  int          cas_percent [2];
  bit          hot [2];

  // Merge side: places held, credits, and the pair rule
  longint      merge_phase_end [2];
  int          rsp_target_free [2];
  int          rsp_drain_max [2];
  longint      rsp_drain [2][$];
  int          rsp_freed [2];
  longint      rsp_flits [2];
  longint      rsp_given [2];
  longint      rsp_given_history [2][$];
  bit          second_due [2];
  logic [14:0] second_key [2];

  // LLC side: command places, credits, open tags and returns
  int          llc_depth [2];
  int          llc_free [2];
  int          llc_credits_out [2];
  int          llc_withhold [2];
  int          llc_latency_min [2];
  int          llc_latency_max [2];
  bit          llc_armed [2];
  int          return_credits [2];
  command_t    commands [2][$];
  return_t     returns [2][$];
  longint      last_command_ready [2];
  Operation    tag_op [2][LANE_ENTRIES];

  // Figures of the summary line
  int          answers_compared;
  int          flits_compared;
  int          pairs_checked;
  int          beats_compared;
  int          reads_compared;
  int          releases_compared;
  int          words_compared;
  int          pair_one_credit;
  int          status_seen [8];

  // ------------------------------------------------------------------
  // Helpers

  function automatic void fail(input string text);
    report_error(cycle, text);
  endfunction

  // Pick a value in [low, high]
  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Pick one of a few choices
  function automatic int choose(input int a, input int b, input int c, input int d, input int e);
    case ($urandom_range(4))
      0: return a;
      1: return b;
      2: return c;
      3: return d;
      default: return e;
    endcase
  endfunction

  // Word address of a 16-byte half: {line, word[2:1], half}
  function automatic logic [40:0] word_address(input logic [LINE_W-1:0] line, input logic [1:0] pair,
                                               input logic half);
    return {line, pair, half};
  endfunction

  // Build the lane input flit: {bank, kind, domain, set, way, entry}
  function automatic logic [LANE_IN_W-1:0] lane_flit(input Operation op, input logic [2:0] kind,
                                                     input logic [ENTRY_W-1:0] entry);
    logic [LANE_IN_W-1:0] flit;
    flit = '0;
    flit[ENTRY_W-1:0] = entry;
    flit[DS_WAY_LO +: WAY_W] = op.way;
    flit[DS_SET_LO +: SET_W] = op.set;
    flit[DS_DOMAIN_LO +: DOMAIN_W] = op.domain;
    flit[DS_KIND_LO +: 3] = kind;
    flit[DISPATCH_W +: BANK_W] = op.bank;
    return flit;
  endfunction

  // Make a request with a fresh {core, tag}
  function automatic Operation new_operation(input int lane, input item_e item);
    Operation op;
    op = new();
    op.item = item;
    op.lane = lane;
    op.domain = DOMAIN_W'($urandom_range(NUM_DOMAINS - 1));
    {op.core, op.tag} = next_key;
    next_key++;
    op.bank = BANK_W'($urandom);
    op.set = SET_W'($urandom);
    op.way = WAY_W'($urandom);
    op.line = LINE_W'({$urandom, $urandom});
    op.word = WORD_W'($urandom);
    op.dispatch_cycle = cycle;
    return op;
  endfunction

  // Draw each lane's lines, each with a lock row {bank, set, way} of its own
  task automatic build_pools();
    int rows [logic [5:0]];
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < pool_size; i++) begin
        logic [LINE_W-1:0] line;
        logic [5:0]        row;
        do begin
          line = LINE_W'({$urandom, $urandom});
          line[0] = line[0] ^ line_lane(line) ^ lane[0];
          row = {line_bank(line), line_set(line)};
        end while (rows.exists(row) && rows[row] >= LOCK_WAYS);
        if (!rows.exists(row))
          rows[row] = 0;
        pool_line[lane][i] = line;
        pool_set[lane][i] = line_set(line);
        pool_way[lane][i] = WAY_W'(rows[row]);
        rows[row]++;
        line_holder[lane][i] = null;
      end
    end
  endtask

  // Draw new neighbour settings for one lane
  task automatic new_phase(input int lane);
    phase_end[lane] = cycle + pick(20, 90);
    gap_percent[lane] = choose(0, 0, 0, 25, 70);
    cas_percent[lane] = choose(10, 30, 30, 90, 90);
    hot[lane] = ($urandom_range(3) == 0);
    llc_withhold[lane] = choose(0, 0, 0, 40, 90);
    case ($urandom_range(2))
      0: begin
        llc_latency_min[lane] = 1;
        llc_latency_max[lane] = 2;
      end
      1: begin
        llc_latency_min[lane] = 1;
        llc_latency_max[lane] = LATENCY_MAX;
      end
      default: begin
        llc_latency_min[lane] = 8;
        llc_latency_max[lane] = LATENCY_MAX;
      end
    endcase

    // The workload run sends every cycle and the LLC gives every credit
    if (workload_phase != WL_OFF) begin
      gap_percent[lane] = 0;
      hot[lane] = 0;
      llc_withhold[lane] = 0;
    end

    // The swap run fills both lanes with CAS128, with a fast LLC
    if (test_name == "swap") begin
      gap_percent[lane] = 0;
      cas_percent[lane] = 100;
      hot[lane] = 0;
      llc_withhold[lane] = 0;
      llc_latency_min[lane] = 1;
      llc_latency_max[lane] = 2;
    end

    // An LLC stall gives no command credit; fetch-ops come every cycle on many lines
    if (llc_hold[lane])
      llc_withhold[lane] = 100;
    if (fetch_only) begin
      gap_percent[lane] = 0;
      cas_percent[lane] = 0;
      hot[lane] = 0;
    end
  endtask

  // Draw new merge settings for one lane
  // One free credit at a time often meets a CAS128 answer; short phases keep the answers moving.
  task automatic new_merge_phase(input int lane);
    merge_phase_end[lane] = cycle + pick(8, 40);
    rsp_target_free[lane] = choose(1, 1, 2, 3, RSP_BUF_DEPTH);
    rsp_drain_max[lane] = choose(0, 0, 2, 6, 12);

    // The top's merge frees each place at once (a credit two cycles after the flit)
    if (workload_phase != WL_OFF || test_name == "swap") begin
      rsp_target_free[lane] = RSP_BUF_DEPTH;
      rsp_drain_max[lane] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Reference model: expected results at dispatch
  // The bench, like a bank, holds each line from dispatch to its release,
  // so requests to one line act in dispatch order.

  task automatic expect_fetch(input Operation op);
    logic [40:0] address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    address = {op.line, op.word};
    old_word = reference[op.lane].read(address);
    op.old_pair = {reference[op.lane].read(word_address(op.line, op.word[2:1], 1'b1)),
                   reference[op.lane].read(word_address(op.line, op.word[2:1], 1'b0))};
    new_word = fetch_op_result(op.opcode, old_word, op.operand);
    reference[op.lane].write(address, new_word);
    op.status = ST_OK;
    op.value = {64'd0, old_word};
    op.beat_count = 1;
    op.beat_word[0] = op.word[0];
    op.beat_data[0] = new_word;
  endtask

  task automatic expect_cas(input Operation op, input bit succeed);
    logic [127:0] old_pair;
    old_pair = {reference[op.lane].read(word_address(op.line, op.word[2:1], 1'b1)),
                reference[op.lane].read(word_address(op.line, op.word[2:1], 1'b0))};
    op.old_pair = old_pair;
    op.compare_value = old_pair;
    if (!succeed) begin
      int flipped;
      flipped = $urandom_range(127);
      op.compare_value[flipped] = !op.compare_value[flipped];
    end
    op.swap_value = {$urandom, $urandom, $urandom, $urandom};
    op.answer_flits = 2;
    op.value = old_pair;
    op.beat_count = 2;
    op.beat_word[0] = 1'b0;
    op.beat_word[1] = 1'b1;
    if (op.compare_value == old_pair) begin
      op.status = ST_OK;
      op.beat_data[0] = op.swap_value[63:0];
      op.beat_data[1] = op.swap_value[127:64];
      reference[op.lane].write(word_address(op.line, op.word[2:1], 1'b0), op.swap_value[63:0]);
      reference[op.lane].write(word_address(op.line, op.word[2:1], 1'b1), op.swap_value[127:64]);
    end else begin
      op.status = ST_FAIL;
      op.beat_data[0] = old_pair[63:0];
      op.beat_data[1] = old_pair[127:64];
    end
  endtask

  task automatic expect_barrier(input Operation op);
    int id;
    int participants;
    id = int'(op.operand[BR_ID_LO +: BARRIER_W]);
    participants = int'(op.operand[BR_COUNT_LO +: COUNT_W]);
    op.status = ST_OK;
    op.value = '0;
    op.value[GEN_W-1:0] = GEN_W'(barrier_generation[op.domain][id]);
    if (op.opcode == OP_BARRIVE) begin
      barrier_count[op.domain][id]++;
      if (barrier_count[op.domain][id] >= participants) begin
        op.value[BR_LAST] = 1'b1;
        barrier_count[op.domain][id] = 0;
        barrier_generation[op.domain][id] = (barrier_generation[op.domain][id] + 1) % (1 << GEN_W);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Crossbar side: choose and send the next flit of one lane

  // Take a free line of the lane, -1 if none
  function automatic int free_line(input int lane);
    int candidates [$];
    int limit;
    limit = hot[lane] ? HOT_LINES : pool_size;
    for (int i = 0; i < limit; i++)
      if (line_holder[lane][i] == null)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // Give a request its line and lock row
  function automatic void take_line(input Operation op, input int index);
    op.pool_index = index;
    op.line = pool_line[op.lane][index];
    op.bank = line_bank(op.line);
    op.set = pool_set[op.lane][index];
    op.way = pool_way[op.lane][index];
    line_holder[op.lane][index] = op;
    read_wait[op.lane].push_back(op);
  endfunction

  function automatic void track(input Operation op);
    if (outstanding[op.lane].exists(op.key()))
      fail($sformatf("bench reused {core, tag} of %s", op.describe()));
    outstanding[op.lane][op.key()] = op;
  endfunction

  // Pick the next request of a lane and return its first flit, or 0 valid
  task automatic send_next(input int lane, output logic valid, output logic [LANE_IN_W-1:0] flit);
    int       roll;
    int       index;
    Operation op;
    valid = 1'b0;
    flit = '0;
    roll = $urandom_range(99);
    if (workload_phase != WL_OFF) begin
      send_workload(lane, valid, flit);
      return;
    end

    // In an LLC stall only fetch-ops come: new_phase sets no CAS128 share,
    // and the roll falls in the fetch-op branch below
    if (fetch_only)
      roll = $urandom_range(69);

    // CAS128: its data flits follow as credits come, with no other flit between
    if (roll < cas_percent[lane]) begin
      index = free_line(lane);
      if (index < 0)
        return;
      op = new_operation(lane, ITEM_CAS);
      op.opcode = OP_CAS128;
      op.kind = DK_OP;
      take_line(op, index);
      op.word[0] = 1'b0;
      expect_cas(op, $urandom_range(1) == 1);
      cas_sending[lane] = op;
      data_left[lane] = 2;

    // Fetch-op of any opcode, now and then an OP flit of another opcode
    end else if (roll < cas_percent[lane] + (100 - cas_percent[lane]) * 7 / 10) begin
      index = free_line(lane);
      if (index < 0)
        return;
      if ($urandom_range(19) == 0) begin
        op = new_operation(lane, ITEM_OTHER);
        op.opcode = choose(OP_ACQ, OP_REL, OP_BARRIVE, OP_CONFIG, OP_UNUSED);
      end else begin
        op = new_operation(lane, ITEM_FETCH);
        op.opcode = OPCODE_W'(pick(OP_ADD, OP_SWAP));
      end
      op.kind = DK_OP;
      take_line(op, index);
      op.operand = {$urandom, $urandom};
      if ($urandom_range(3) == 0)
        op.operand = op.operand >> $urandom_range(63);
      expect_fetch(op);
      if (op.item == ITEM_OTHER)
        op.value_checked = 0;

    // Lock, release and timeout answers
    end else if (roll < 90) begin
      op = new_operation(lane, ITEM_PASS);
      op.kind = 3'(choose(DK_LOCK_OK, DK_REL_OK, DK_REL_ERR, DK_TIMEOUT, DK_TIMEOUT));
      case (op.kind)
        DK_LOCK_OK: op.opcode = OP_ACQ;
        DK_REL_OK, DK_REL_ERR: op.opcode = OP_REL;
        default: op.opcode = choose(OP_ACQ, OP_ADD, OP_SMAX, OP_SWAP, OP_CAS128);
      endcase
      if (op.kind != DK_REL_OK && op.kind != DK_REL_ERR)
        op.operand = {$urandom, $urandom};
      op.status = (op.kind == DK_REL_ERR) ? ST_ERROR : (op.kind == DK_TIMEOUT) ? ST_TIMEOUT : ST_OK;
      op.value = '0;

    // Barrier arrivals and polls, on barriers of this lane's parity
    // Lanes reach the shared unit in no fixed order, so they never share a barrier.
    end else if (roll < 97) begin
      op = new_operation(lane, ITEM_BARRIER);
      op.kind = DK_BARRIER;
      op.opcode = ($urandom_range(3) == 0) ? OP_BPOLL : OP_BARRIVE;
      op.operand = '0;
      op.operand[BR_ID_LO +: BARRIER_W] = BARRIER_W'(2 * $urandom_range(BARRIERS_PER_DOMAIN / 2 - 1) + lane);
      op.operand[BR_COUNT_LO +: COUNT_W] = COUNT_W'(pick(1, 3));
      expect_barrier(op);

    // A DATA flit with no CAS128 and a flit of kind 7, which the lane drops
    end else begin
      op = new_operation(lane, ITEM_STRAY);
      op.kind = ($urandom_range(1) == 0) ? DK_DATA : 3'd7;
      op.opcode = OPCODE_W'($urandom);
      op.operand = {$urandom, $urandom};
    end

    if (op.item != ITEM_STRAY)
      track(op);
    valid = 1'b1;
    flit = lane_flit(op, op.kind, op.entry());
    items_sent[lane]++;
  endtask

  // ------------------------------------------------------------------
  // Workload run: the top's workload at this partition's pins

  // Operands as the top's bench draws them: small, negative, signed and wide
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

  // Cycles from taking a read to its return being ready
  // The workload's LLC answers as the top's fast LLC model does: read to
  // return at the pins in 1 to 4 cycles, mean 3.69 (make fop-traffic).
  function automatic int return_latency(input int lane);
    int roll;
    if (workload_phase == WL_OFF)
      return pick(llc_latency_min[lane], llc_latency_max[lane]);
    roll = $urandom_range(99);
    if (roll < 3)
      return 0;
    if (roll < 7)
      return 1;
    if (roll < 28)
      return 2;
    return 3;
  endfunction

  // Pick the next request of the workload for one lane
  task automatic send_workload(input int lane, output logic valid, output logic [LANE_IN_W-1:0] flit);
    int       roll;
    int       index;
    item_e    item;
    Operation op;
    valid = 1'b0;
    flit = '0;

    // Probes: one request when the run asks for it; else fetch-ops and the top's mix
    roll = $urandom_range(999);
    if (workload_phase == WL_PROBES) begin
      if (!probe_due[lane])
        return;
      item = probe_item[lane];
    end else if (workload_phase == WL_MIXED && roll < MIX_LOCK_OK + MIX_REL_OK) begin
      item = ITEM_PASS;
    end else if (workload_phase == WL_MIXED && roll < MIX_LOCK_OK + MIX_REL_OK + MIX_BARRIVE + MIX_BPOLL) begin
      item = ITEM_BARRIER;
    end else begin
      item = ITEM_FETCH;
    end

    case (item)
      ITEM_CAS: begin
        index = free_line(lane);
        if (index < 0)
          return;
        op = new_operation(lane, ITEM_CAS);
        op.opcode = OP_CAS128;
        op.kind = DK_OP;
        take_line(op, index);
        op.word[0] = 1'b0;
        // The top's probes compare with the line's value, so each CAS128 succeeds
        expect_cas(op, 1'b1);
        cas_sending[lane] = op;
        data_left[lane] = 2;
      end
      ITEM_FETCH: begin
        index = free_line(lane);
        if (index < 0)
          return;
        op = new_operation(lane, ITEM_FETCH);
        op.opcode = OPCODE_W'(OP_ADD + $urandom_range(8));
        op.kind = DK_OP;
        take_line(op, index);
        op.operand = random_operand();
        expect_fetch(op);
      end
      ITEM_PASS: begin
        op = new_operation(lane, ITEM_PASS);
        if (roll < MIX_LOCK_OK) begin
          op.kind = DK_LOCK_OK;
          op.opcode = OP_ACQ;
        end else begin
          op.kind = DK_REL_OK;
          op.opcode = OP_REL;
        end
        op.status = ST_OK;
        op.value = '0;
      end
      default: begin
        op = new_operation(lane, ITEM_BARRIER);
        op.kind = DK_BARRIER;
        op.opcode = (roll < MIX_LOCK_OK + MIX_REL_OK + MIX_BARRIVE) ? OP_BARRIVE : OP_BPOLL;
        op.domain = DOMAIN_W'(2 * $urandom_range(NUM_DOMAINS / 2 - 1) + lane);
        op.operand = {$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFF_00E0;
        op.operand[BR_ID_LO +: BARRIER_W] = BARRIER_W'(WORKLOAD_BARRIER);
        op.operand[BR_COUNT_LO +: COUNT_W] = COUNT_W'(pick(1, 6));
        expect_barrier(op);
      end
    endcase

    track(op);
    probe_due[lane] = 1'b0;
    valid = 1'b1;
    flit = lane_flit(op, op.kind, op.entry());
    items_sent[lane]++;
  endtask

  // ------------------------------------------------------------------
  // Merge side: one answer flit

  task automatic check_answer(input int lane, input logic [MRSP_W-1:0] flit);
    logic [14:0]         key;
    logic [2:0]          status;
    logic                second;
    logic [OPCODE_W-1:0] opcode;
    longint              held_credits;
    Operation            op;

    key = {flit[RS_CORE_LO +: CORE_W], flit[RS_TAG_LO +: TAG_W]};
    status = flit[RS_STATUS_LO +: 3];
    second = flit[RS_SECOND];
    opcode = flit[RS_OPCODE_LO +: OPCODE_W];

    // Count the credits the port can hold: only those driven three cycles ago or earlier
    held_credits = RSP_BUF_DEPTH + rsp_given_history[lane][0] - rsp_flits[lane];
    if (held_credits < 1)
      fail($sformatf("rsp%0d flit without a credit", lane));

    // Hold the pair rule (Response merge): second flit in the next cycle
    if (second_due[lane]) begin
      if (!second || key != second_key[lane])
        fail($sformatf("rsp%0d CAS128 answer of core/tag %h: the flit after the first is not its second", lane,
                       second_key[lane]));
      second_due[lane] = 0;
      pairs_checked++;
    end else if (second) begin
      fail($sformatf("rsp%0d second flit of core/tag %h without its first in the cycle before", lane, key));
    end
    if (opcode == OP_CAS128 && !second && (status == ST_OK || status == ST_FAIL)) begin
      if (held_credits < 2) begin
        fail($sformatf("rsp%0d CAS128 answer of core/tag %h started with %0d credit", lane, key, held_credits));
        pair_one_credit++;
      end
      second_due[lane] = 1;
      second_key[lane] = key;
    end
    rsp_flits[lane]++;

    // Compare the flit with the request's expected answer
    if (!outstanding[lane].exists(key)) begin
      fail($sformatf("rsp%0d answer for no request: core/tag %h status %0d opcode %0d", lane, key, status, opcode));
      return;
    end
    op = outstanding[lane][key];
    flits_compared++;
    if (op.answers_seen >= op.answer_flits) begin
      fail($sformatf("rsp%0d extra answer flit: %s", lane, op.describe()));
      return;
    end
    begin
      logic [MRSP_W-1:0] want;
      want = '0;
      want[RS_STATUS_LO +: 3] = op.status;
      want[RS_CORE_LO +: CORE_W] = op.core;
      want[RS_TAG_LO +: TAG_W] = op.tag;
      want[RS_SECOND] = (op.answers_seen == 1);
      want[RS_DOMAIN_LO +: DOMAIN_W] = op.domain;
      want[RS_OPCODE_LO +: OPCODE_W] = op.opcode;
      want[RS_VALUE_LO +: 64] = (op.answers_seen == 1) ? op.value[127:64] : op.value[63:0];
      if (!op.value_checked)
        want[RS_VALUE_LO +: 64] = flit[RS_VALUE_LO +: 64];
      if (flit != want)
        fail($sformatf("rsp%0d answer flit %0d is %h, want %h: %s", lane, op.answers_seen, flit, want,
                       op.describe()));
    end
    if (op.answers_seen == 0) begin
      answers_compared++;
      status_seen[op.status]++;
    end
    op.answers_seen++;
    if (op.done())
      outstanding[lane].delete(key);
  endtask

  // Return the merge's freed places as credits, down to the phase's target
  task automatic merge_credits(input int lane);
    longint free_at_port;
    while (rsp_drain[lane].size() > 0 && rsp_drain[lane][0] <= cycle) begin
      void'(rsp_drain[lane].pop_front());
      rsp_freed[lane]++;
    end
    free_at_port = RSP_BUF_DEPTH + rsp_given[lane] - rsp_flits[lane];
    rsp_credit[lane] <= 1'b0;
    if (rsp_freed[lane] > 0 && free_at_port < rsp_target_free[lane]) begin
      rsp_credit[lane] <= 1'b1;
      rsp_freed[lane]--;
      rsp_given[lane]++;
    end
    rsp_given_history[lane].push_back(rsp_given[lane]);
    void'(rsp_given_history[lane].pop_front());
  endtask

  // ------------------------------------------------------------------
  // LLC side

  // Apply one command: its write-back beat first, then its read
  task automatic serve_command(input int lane, input logic [127:0] flit);
    if (flit[LQ_WB_VALID]) begin
      logic [5:0] tag;
      Operation   op;
      tag = flit[LQ_WB_TAG_LO +: 6];
      op = tag_op[lane][tag[4:0]];
      if (tag[5] != lane[0] || op == null) begin
        fail($sformatf("llcq%0d write-back with tag %0d and no open read", lane, tag));
      end else if (op.beats_seen >= op.beat_count) begin
        fail($sformatf("llcq%0d extra write-back beat: %s", lane, op.describe()));
      end else begin
        int n;
        n = op.beats_seen;
        beats_compared++;
        if (flit[LQ_WB_WORD] != op.beat_word[n] || flit[LQ_WB_LAST] != (n == op.beat_count - 1) ||
            flit[LQ_WB_DATA_LO +: 64] != op.beat_data[n])
          fail($sformatf("llcq%0d beat %0d word %0d last %0d data %h, want word %0d last %0d data %h: %s",
                         lane, n, flit[LQ_WB_WORD], flit[LQ_WB_LAST], flit[LQ_WB_DATA_LO +: 64],
                         op.beat_word[n], n == op.beat_count - 1, op.beat_data[n], op.describe()));
        memory[lane].write(word_address(op.line, op.word[2:1], flit[LQ_WB_WORD]), flit[LQ_WB_DATA_LO +: 64]);
        op.beats_seen++;
        if (flit[LQ_WB_LAST])
          tag_op[lane][tag[4:0]] = null;
        if (op.done())
          outstanding[lane].delete(op.key());
      end
    end
    if (flit[LQ_RD_VALID]) begin
      logic [5:0]  tag;
      logic [39:0] address;
      Operation    op;
      return_t     entry;
      tag = flit[LQ_RD_TAG_LO +: 6];
      address = flit[LQ_RD_ADDR_LO +: 40];
      op = null;
      for (int i = 0; i < read_wait[lane].size(); i++) begin
        if ({read_wait[lane][i].line, read_wait[lane][i].word[2:1]} == address) begin
          op = read_wait[lane][i];
          read_wait[lane].delete(i);
          break;
        end
      end
      if (tag[5] != lane[0])
        fail($sformatf("llcq%0d read with tag %0d of the other lane", lane, tag));
      if (tag_op[lane][tag[4:0]] != null)
        fail($sformatf("llcq%0d read with tag %0d still open", lane, tag));
      if (op == null) begin
        fail($sformatf("llcq%0d read of address %h that no request waits for", lane, address));
      end else begin
        op.read_seen = 1;
        tag_op[lane][tag[4:0]] = op;
        if (op.opcode == OP_CAS128 && tag[0])
          fail($sformatf("llcq%0d CAS128 read with odd tag %0d: %s", lane, tag, op.describe()));
      end
      entry.tag = tag;
      entry.data = {memory[lane].read({address, 1'b1}), memory[lane].read({address, 1'b0})};
      entry.ready = cycle + return_latency(lane);
      returns[lane].push_back(entry);
      reads_compared++;

      // The line's older write-backs must be in memory before its read
      if (op != null && entry.data != op.old_pair)
        fail($sformatf("llcq%0d read returns %h, model %h (a write-back not applied before it): %s",
                       lane, entry.data, op.old_pair, op.describe()));
    end
  endtask

  task automatic llc_side(input int lane);
    // Count the partition's return credits
    if (llcr_credit[lane]) begin
      llc_armed[lane] = 1;
      return_credits[lane]++;
      if (return_credits[lane] > FOP_IN_DEPTH)
        fail($sformatf("llcr%0d credits above the return buffer's %0d", lane, FOP_IN_DEPTH));
    end

    // Take a command against a credit
    if (llcq_valid[lane]) begin
      command_t command;
      if (llc_credits_out[lane] == 0)
        fail($sformatf("llcq%0d command without a credit", lane));
      else
        llc_credits_out[lane]--;
      command.flit = llcq_flit[lane];
      command.ready = cycle + $urandom_range(command_delay_max);
      if (command.ready < last_command_ready[lane])
        command.ready = last_command_ready[lane];
      last_command_ready[lane] = command.ready;
      commands[lane].push_back(command);
      if (llcq_flit[lane][127:LQ_WB_DATA_LO + 64] != '0)
        fail($sformatf("llcq%0d flit with its zero field set", lane));
    end

    // Serve commands in order, at most one a cycle
    if (commands[lane].size() > 0 && commands[lane][0].ready <= cycle) begin
      serve_command(lane, commands[lane][0].flit);
      void'(commands[lane].pop_front());
      llc_free[lane]++;
    end

    // Return any ready read, in any order, against a credit
    llcr_valid[lane] <= 1'b0;
    if (return_credits[lane] > 0) begin
      int ready [$];
      for (int i = 0; i < returns[lane].size(); i++)
        if (returns[lane][i].ready <= cycle)
          ready.push_back(i);
      if (ready.size() > 0) begin
        int      pick_index;
        return_t entry;
        pick_index = ready[$urandom_range(ready.size() - 1)];
        entry = returns[lane][pick_index];
        returns[lane].delete(pick_index);
        return_credits[lane]--;
        llcr_valid[lane] <= 1'b1;
        llcr_tag[lane] <= entry.tag;
        llcr_flit[lane] <= entry.data;
        if (tag_op[lane][entry.tag[4:0]] != null)
          tag_op[lane][entry.tag[4:0]].returned = 1;
      end
    end

    // Offer a command credit for each free place, after the partition's first return credit
    llcq_credit[lane] <= 1'b0;
    if (llc_armed[lane] && llc_free[lane] > 0 && $urandom_range(99) >= llc_withhold[lane]) begin
      llcq_credit[lane] <= 1'b1;
      llc_free[lane]--;
      llc_credits_out[lane]++;
    end
  endtask

  // ------------------------------------------------------------------
  // Release side: each release frees the line of one returned request

  task automatic check_release(input int lane);
    Operation op;
    op = null;
    for (int i = 0; i < pool_size; i++) begin
      Operation holder;
      holder = line_holder[lane][i];
      if (holder != null && holder.bank == lrel_bank[lane] && holder.domain == lrel_domain[lane] &&
          holder.set == lrel_set[lane] && holder.way == lrel_way[lane]) begin
        op = holder;
        line_holder[lane][i] = null;
      end
    end
    if (op == null) begin
      fail($sformatf("lrel%0d release of bank %0d domain %0d set %0d way %0d that no request holds", lane,
                     lrel_bank[lane], lrel_domain[lane], lrel_set[lane], lrel_way[lane]));
      return;
    end
    releases_compared++;
    if (!op.returned)
      fail($sformatf("lrel%0d release before the LLC returned the line: %s", lane, op.describe()));
    op.released = 1;
    if (op.done())
      outstanding[lane].delete(op.key());
  endtask

  // ------------------------------------------------------------------
  // Reset of the neighbours and of the model's view

  task automatic drop_link_state(input int lane);
    lin_valid[lane] <= 1'b0;
    lin_flit[lane] <= '0;
    rsp_credit[lane] <= 1'b0;
    llcq_credit[lane] <= 1'b0;
    llcr_valid[lane] <= 1'b0;
    llcr_tag[lane] <= '0;
    llcr_flit[lane] <= '0;

    // Input and merge credit counters start full, the LLC's link credits at zero
    lin_credits[lane] = FOP_IN_DEPTH;
    data_left[lane] = 0;
    cas_sending[lane] = null;
    rsp_drain[lane].delete();
    rsp_freed[lane] = 0;
    rsp_flits[lane] = 0;
    rsp_given[lane] = 0;
    rsp_given_history[lane].delete();
    for (int i = 0; i < CREDIT_SEEN_CYCLES; i++)
      rsp_given_history[lane].push_back(0);
    second_due[lane] = 0;
    llc_free[lane] = llc_depth[lane];
    llc_credits_out[lane] = 0;
    llc_armed[lane] = 0;
    return_credits[lane] = 0;
    commands[lane].delete();
    returns[lane].delete();
    last_command_ready[lane] = 0;
    for (int t = 0; t < LANE_ENTRIES; t++)
      tag_op[lane][t] = null;

    // Requests in flight are lost: adopt the LLC's memory
    outstanding[lane].delete();
    read_wait[lane].delete();
    for (int i = 0; i < pool_size; i++)
      line_holder[lane][i] = null;
    reference[lane].words = memory[lane].words;
  endtask

  // Requests still waiting for an answer, a beat or a release
  function automatic int open_count();
    return outstanding[0].size() + outstanding[1].size();
  endfunction

  task automatic report_open();
    for (int lane = 0; lane < 2; lane++) begin
      Operation open [logic [14:0]];
      open = outstanding[lane];
      foreach (open[key]) begin
        Operation op;
        op = open[key];
        fail($sformatf("not finished: %s (read %0d returned %0d released %0d answers %0d/%0d beats %0d/%0d)",
                       op.describe(), op.read_seen, op.returned, op.released, op.answers_seen,
                       op.answer_flits, op.beats_seen, op.beat_count));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Clock

  initial begin
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ------------------------------------------------------------------
  // Neighbours, cycle by cycle

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("[%0d] bench watchdog: run exceeded %0d cycles", cycle, CYCLE_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end

    if (rst_n && open_count() > 0 && cycle - last_progress > STALL_LIMIT) begin
      $display("[%0d] bench watchdog: no answer, beat or release for %0d cycles", cycle, STALL_LIMIT);
      report_open();
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n || open_count() == 0 || rsp_valid[0] || rsp_valid[1] || llcq_valid[0] || llcq_valid[1] ||
        lrel_valid[0] || lrel_valid[1])
      last_progress = cycle;

    if (!rst_n) begin
      // Drop the link state; judge the outputs once reset has acted
      reset_cycles_seen++;
      active_cycles = 0;
      for (int lane = 0; lane < 2; lane++) begin
        drop_link_state(lane);
        if (reset_cycles_seen > RESET_GRACE &&
            (lin_credit[lane] || lrel_valid[lane] || rsp_valid[lane] || llcq_valid[lane] || llcr_credit[lane]))
          fail($sformatf("lane %0d: credit or valid out of the partition in reset", lane));
      end
      for (int d = 0; d < NUM_DOMAINS; d++)
        for (int b = 0; b < BARRIERS_PER_DOMAIN; b++) begin
          barrier_count[d][b] = 0;
          barrier_generation[d][b] = 0;
        end
    end else if (reset_cycles_seen > 0 || active_cycles > 0) begin
      // Judge nothing before a reset has acted: the start state may be random
      reset_cycles_seen = 0;
      active_cycles++;
      for (int lane = 0; lane < 2; lane++) begin
        if (cycle >= phase_end[lane])
          new_phase(lane);
        if (cycle >= merge_phase_end[lane])
          new_merge_phase(lane);

        // Input credits come back one a cycle
        if (lin_credit[lane]) begin
          lin_credits[lane]++;
          if (lin_credits[lane] > FOP_IN_DEPTH)
            fail($sformatf("lin%0d credits above the input's %0d", lane, FOP_IN_DEPTH));
        end

        if (lrel_valid[lane])
          check_release(lane);

        // Answers: compare, then free their merge places after a delay
        if (rsp_valid[lane]) begin
          check_answer(lane, rsp_flit[lane]);
          rsp_drain[lane].push_back(cycle + $urandom_range(rsp_drain_max[lane]));
        end else if (second_due[lane]) begin
          fail($sformatf("rsp%0d CAS128 answer of core/tag %h: no second flit in the cycle after the first",
                         lane, second_key[lane]));
          second_due[lane] = 0;
        end
        merge_credits(lane);

        llc_side(lane);

        // Send: a CAS128's data flits follow its head, else a new request
        lin_valid[lane] <= 1'b0;
        if (data_left[lane] > 0) begin
          if (lin_credits[lane] > 0) begin
            Operation op;
            op = cas_sending[lane];
            lin_valid[lane] <= 1'b1;
            lin_flit[lane] <= lane_flit(op, DK_DATA, (data_left[lane] == 2) ? op.compare_value : op.swap_value);
            lin_credits[lane]--;
            data_left[lane]--;
            phase_flits[lane]++;
          end
        end else if (traffic_on && active_cycles > START_DELAY && items_sent[lane] < session_items &&
                     lin_credits[lane] > 0 && $urandom_range(99) >= gap_percent[lane]) begin
          logic                 valid;
          logic [LANE_IN_W-1:0] flit;
          send_next(lane, valid, flit);
          if (valid) begin
            lin_valid[lane] <= 1'b1;
            lin_flit[lane] <= flit;
            lin_credits[lane]--;
            phase_flits[lane]++;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Run

  // Send one session of traffic, then wait for every request to finish
  task automatic run_session(input string name);
    start_traffic(session_items);
    finish_session(name);
  endtask

  // Reset the partition and its neighbours for a number of cycles
  task automatic pulse_reset(input int cycles = RESET_CYCLES);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // Start sending one session's requests on both lanes
  task automatic start_traffic(input int items);
    items_sent[0] = 0;
    items_sent[1] = 0;
    session_items = items;
    traffic_on = 1;
  endtask

  // Draw new neighbour settings at once, for a case that changes them
  task automatic redraw_phases();
    for (int lane = 0; lane < 2; lane++) begin
      new_phase(lane);
      new_merge_phase(lane);
    end
  endtask

  // Compare every word that the LLC holds with the reference image
  task automatic memory_check();
    for (int lane = 0; lane < 2; lane++) begin
      logic [63:0] expected [bit [40:0]];
      logic [63:0] stored [bit [40:0]];
      expected = reference[lane].words;
      stored = memory[lane].words;
      foreach (expected[address]) begin
        words_compared++;
        if (memory[lane].read(address) != expected[address])
          fail($sformatf("LLC %0d word %h is %h, model %h", lane, address, memory[lane].read(address),
                         expected[address]));
      end
      // A failed CAS128 writes its old pair back, so a word that the model
      // never wrote may be written with the value it already held
      foreach (stored[address])
        if (!expected.exists(address) && memory[lane].read(address) != reference[lane].read(address))
          fail($sformatf("LLC %0d word %h written with %h, model never changed it from %h", lane, address,
                         memory[lane].read(address), reference[lane].read(address)));
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Random traffic, a reset with requests in flight, random traffic again
  task automatic test_random();
    run_session("first");
    start_traffic(SESSION_ITEMS / 4);
    wait (items_sent[0] >= SESSION_ITEMS / 4 && items_sent[1] >= SESSION_ITEMS / 4);
    traffic_on = 0;
    $display("[%0d] reset with %0d requests open", cycle, open_count());
    pulse_reset();
    session_items = SESSION_ITEMS;
    run_session("after reset");
  endtask

  // Both lanes full of CAS128: when one lane has sent all, the other has
  // sent nearly all, since the swap SRAM serves the lanes in turn
  task automatic test_swap();
    int slower;
    start_traffic(SWAP_ITEMS);
    wait (items_sent[0] >= SWAP_ITEMS || items_sent[1] >= SWAP_ITEMS);
    slower = (items_sent[0] < items_sent[1]) ? items_sent[0] : items_sent[1];
    $display("[%0d] swap: %0d and %0d CAS128 sent on lanes 0 and 1", cycle, items_sent[0], items_sent[1]);
    if (real'(slower) < SWAP_SHARE_MIN * real'(SWAP_ITEMS))
      fail($sformatf("swap: one lane sent %0d CAS128 while the other sent %0d; the lanes share the swap SRAM in turn",
                     slower, SWAP_ITEMS));
    finish_session("swap");
  endtask

  // Flits per cycle of each lane since the phase began
  task automatic phase_rates(input longint start, output real rate [2]);
    for (int lane = 0; lane < 2; lane++)
      rate[lane] = real'(phase_flits[lane]) / real'(cycle - start);
  endtask

  // The top's workload at this partition's pins: probes, a mixed phase and a fetch-only phase
  task automatic test_workload();
    longint start;
    real    rate [2];

    // Probes: one request at a time, every PROBE_CYCLES cycles, the lanes as the top's probes
    start = cycle;
    traffic_on = 1;
    session_items = 1 << 30;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      int lane;
      lane = (i / 8) % 2;
      while (open_count() > 0 || cycle < start + longint'(i) * PROBE_CYCLES)
        @(posedge clk);
      probe_item[lane] = (i < PROBE_CAS_FROM) ? ITEM_FETCH : ITEM_CAS;
      probe_due[lane] = 1;
      wait (!probe_due[lane]);
    end
    while (open_count() > 0)
      @(posedge clk);
    $display("[%0d] workload probes: %0d single requests in %0d cycles", cycle, PROBE_COUNT, cycle - start);

    // Mixed phase: one flit per cycle on each lane in the top's mix
    workload_phase = WL_MIXED;
    start = cycle;
    phase_flits[0] = 0;
    phase_flits[1] = 0;
    repeat (MIXED_CYCLES) @(posedge clk);
    phase_rates(start, rate);
    $display("[%0d] workload mixed phase: %0.4f and %0.4f flits per cycle on lanes 0 and 1 over %0d cycles",
             cycle, rate[0], rate[1], cycle - start);

    // Fetch-only phase: the lane keeps pace with one fetch-op per cycle
    workload_phase = WL_FETCH_ONLY;
    start = cycle;
    phase_flits[0] = 0;
    phase_flits[1] = 0;
    repeat (FETCH_ONLY_CYCLES) @(posedge clk);
    phase_rates(start, rate);
    $display("[%0d] workload fetch-only phase: %0.4f and %0.4f flits per cycle on lanes 0 and 1 over %0d cycles",
             cycle, rate[0], rate[1], cycle - start);
    for (int lane = 0; lane < 2; lane++)
      if (rate[lane] < FETCH_RATE_MIN)
        fail($sformatf("lane %0d took %0.4f fetch-ops per cycle, the lane keeps pace with one a cycle", lane,
                       rate[lane]));

    // Drain
    traffic_on = 0;
    start = cycle;
    while (open_count() > 0 && cycle - start < DRAIN_LIMIT)
      @(posedge clk);
    repeat (30) @(posedge clk);
    if (open_count() > 0)
      report_open();
    workload_phase = WL_OFF;
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Reset cases of the partition's own reset; traffic after each is checked in full
  task automatic test_reset();
    // 1. The run starts from a random state where its plusargs give one; then traffic
    session_items = RESET_SESSION_ITEMS;
    run_session("after the first reset");

    // 2. LLC stall after reset: no command credit for LLC_STALL_CYCLES while
    //    fetch-ops come every cycle, so each lane fills its command queue with reads
    pulse_reset();
    llc_hold[0] = 1;
    llc_hold[1] = 1;
    fetch_only = 1;
    redraw_phases();
    start_traffic(RESET_SESSION_ITEMS);
    repeat (LLC_STALL_CYCLES) @(posedge clk);
    // Each lane queues reads until its command queue is full: a read and its
    // beat's place each, LLC_CMD_DEPTH / 2 fetch-ops (specification, LLC command queue)
    if (open_count() < LLC_CMD_DEPTH)
      fail($sformatf("%0d requests open after the LLC stall, the command queues hold %0d reads", open_count(),
                     LLC_CMD_DEPTH));
    $display("[%0d] LLC stall: %0d and %0d requests sent, %0d open", cycle, items_sent[0], items_sent[1],
             open_count());
    llc_hold[0] = 0;
    llc_hold[1] = 0;
    fetch_only = 0;
    redraw_phases();
    finish_session("LLC stall after reset");

    // 3. Reset in mid-traffic, then a session
    start_traffic(RESET_SESSION_ITEMS);
    wait (items_sent[0] >= RESET_SESSION_ITEMS / 2 && items_sent[1] >= RESET_SESSION_ITEMS / 2);
    reset_now("in mid-traffic", RESET_CYCLES);
    run_reset_session("after a reset in mid-traffic");

    // 4. Reset between a CAS128 head and its data flits
    start_traffic(RESET_SESSION_ITEMS);
    wait (data_left[0] == 2 || data_left[1] == 2);
    reset_now("between a CAS128 head and its data", RESET_CYCLES);
    run_reset_session("after a reset inside a CAS128");

    // 5. Reset while a CAS128 answer pair is at the response port
    start_traffic(RESET_SESSION_ITEMS);
    wait (second_due[0] || second_due[1]);
    reset_now("between the flits of a CAS128 answer", RESET_CYCLES);
    run_reset_session("after a reset inside a CAS128 answer");

    // 6. The shortest resets in mid-traffic: the top's synchronizer releases over
    //    two flops, so the partition's reset lasts two cycles at least
    //    (specification, Resets)
    for (int length = 2; length <= 3; length++) begin
      start_traffic(RESET_SESSION_ITEMS);
      wait (items_sent[0] >= RESET_SESSION_ITEMS / 2 && items_sent[1] >= RESET_SESSION_ITEMS / 2);
      reset_now($sformatf("of %0d cycles", length), length);
      run_reset_session($sformatf("after a reset of %0d cycles", length));
    end

    // 7. A second reset during the barrier SRAM's sweep, then traffic at once
    pulse_reset();
    repeat (100) @(posedge clk);
    pulse_reset();
    run_reset_session("after a reset inside the barrier sweep");
  endtask

  // Stop the traffic and reset at once
  task automatic reset_now(input string what, input int cycles);
    traffic_on = 0;
    $display("[%0d] reset %s with %0d requests open", cycle, what, open_count());
    pulse_reset(cycles);
  endtask

  // Wait for the session's requests, then for every request to finish
  task automatic finish_session(input string name);
    longint start;
    start = cycle;
    wait (items_sent[0] >= session_items && items_sent[1] >= session_items);
    traffic_on = 0;
    while (open_count() > 0 && cycle - start < DRAIN_LIMIT)
      @(posedge clk);
    repeat (30) @(posedge clk);
    if (open_count() > 0)
      report_open();
    $display("[%0d] session %s: %0d cycles", cycle, name, cycle - start);
  endtask

  // A short session with new neighbour settings
  task automatic run_reset_session(input string name);
    redraw_phases();
    start_traffic(RESET_SESSION_ITEMS);
    finish_session(name);
  endtask

  initial begin
    // Settings and bench state
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    clear_errors();
    workload_phase = (test_name == "workload") ? WL_PROBES : WL_OFF;
    pool_size = (test_name == "workload") ? POOL_MAX : POOL_LINES;
    command_delay_max = (test_name == "workload") ? 0 : COMMAND_DELAY_MAX;
    session_items = SESSION_ITEMS;
    fetch_only = 0;
    cycle = 0;
    reset_cycles_seen = 0;
    last_progress = 0;
    active_cycles = 0;
    traffic_on = 0;
    next_key = 15'($urandom);
    answers_compared = 0;
    flits_compared = 0;
    pairs_checked = 0;
    beats_compared = 0;
    reads_compared = 0;
    releases_compared = 0;
    words_compared = 0;
    pair_one_credit = 0;
    foreach (status_seen[s])
      status_seen[s] = 0;
    for (int lane = 0; lane < 2; lane++) begin
      reference[lane] = new();
      memory[lane] = new();
      // The top's LLC model has 15 places a port
      llc_depth[lane] = (test_name == "workload" || test_name == "swap") ? MAX_LINK_CREDITS :
                        pick(1, MAX_LINK_CREDITS);
      items_sent[lane] = 0;
      probe_due[lane] = 0;
      probe_item[lane] = ITEM_FETCH;
      phase_flits[lane] = 0;
      llc_hold[lane] = 0;
      phase_end[lane] = 0;
      merge_phase_end[lane] = 0;
      new_phase(lane);
      new_merge_phase(lane);
    end
    build_pools();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 2; lane++) begin
      lin_valid[lane] = 1'b0;
      lin_flit[lane] = '0;
      rsp_credit[lane] = 1'b0;
      llcq_credit[lane] = 1'b0;
      llcr_valid[lane] = 1'b0;
      llcr_tag[lane] = '0;
      llcr_flit[lane] = '0;
    end
    $display("[0] amo_fop bench, test %s, seed %0d, clk period %0.4f ns, LLC places %0d and %0d", test_name, seed,
             period_ns, llc_depth[0], llc_depth[1]);

    // Reset from any start state
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "reset":    test_reset();
      "random":   test_random();
      "swap":     test_swap();
      default:    fail($sformatf("no test named %s", test_name));
    endcase

    // Summary
    memory_check();
    if (answers_compared == 0 || beats_compared == 0 || pairs_checked == 0)
      fail("nothing compared");
    $display("[%0d] compared %0d answers (%0d flits: %0d OK, %0d FAIL, %0d TIMEOUT, %0d ERROR), %0d CAS128 pair rules, %0d LLC reads, %0d write-back beats, %0d releases, %0d memory words",
             cycle, answers_compared, flits_compared, status_seen[ST_OK], status_seen[ST_FAIL],
             status_seen[ST_TIMEOUT], status_seen[ST_ERROR], pairs_checked, reads_compared, beats_compared,
             releases_compared, words_compared);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
