// Stoat-AMO reference model

package stoat_model;

  import stoat_pkg::*;

  // Error log shared by the bench and its neighbours
  int unsigned error_count;
  int unsigned error_printed;

  function automatic void clear_errors();
    error_count = 0;
    error_printed = 0;
  endfunction

  function automatic void report_error(input longint cycle, input string text);
    error_count++;
    if (error_printed < 40) begin
      error_printed++;
      $display("[%0d] MISMATCH %s", cycle, text);
    end
  endfunction

  // Watchdog tick of the specification
  localparam real TICK_NS = 1000.0;

  // Memory contents before any write-back
  function automatic logic [63:0] initial_word(input logic [40:0] word_address);
    logic [63:0] mixed;
    mixed = {23'd0, word_address} * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    return mixed ^ (mixed >> 32);
  endfunction

  // Fetch-op arithmetic
  function automatic logic [63:0] fetch_op_result(input logic [3:0] opcode,
                                                  input logic [63:0] old_value,
                                                  input logic [63:0] operand);
    case (opcode)
      OP_ADD:  return old_value + operand;
      OP_AND:  return old_value & operand;
      OP_OR:   return old_value | operand;
      OP_XOR:  return old_value ^ operand;
      OP_SMIN: return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      OP_SMAX: return ($signed(old_value) > $signed(operand)) ? old_value : operand;
      OP_UMIN: return (old_value < operand) ? old_value : operand;
      OP_UMAX: return (old_value > operand) ? old_value : operand;
      OP_SWAP: return operand;
      default: return old_value;
    endcase
  endfunction

  function automatic bit is_fetch_op(input logic [3:0] opcode);
    return opcode >= OP_ADD && opcode <= OP_SWAP;
  endfunction

  // Opcodes that wait on a line and can time out
  function automatic bit waits_on_line(input logic [3:0] opcode);
    return opcode == OP_ACQ || opcode == OP_CAS128 || is_fetch_op(opcode);
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_ACQ:     return "ACQ";
      OP_REL:     return "REL";
      OP_ADD:     return "ADD";
      OP_AND:     return "AND";
      OP_OR:      return "OR";
      OP_XOR:     return "XOR";
      OP_SMIN:    return "SMIN";
      OP_SMAX:    return "SMAX";
      OP_UMIN:    return "UMIN";
      OP_UMAX:    return "UMAX";
      OP_SWAP:    return "SWAP";
      OP_CAS128:  return "CAS128";
      OP_BARRIVE: return "BARRIVE";
      OP_BPOLL:   return "BPOLL";
      OP_CONFIG:  return "CONFIG";
      default:    return "UNUSED";
    endcase
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      ST_OK:      return "OK";
      ST_FAIL:    return "FAIL";
      ST_RETRY:   return "RETRY";
      ST_TIMEOUT: return "TIMEOUT";
      ST_ERROR:   return "ERROR";
      default:    return "BAD";
    endcase
  endfunction

  // Word store of 64-bit words by address[43:3]
  class WordMemory;
    logic [63:0] words [bit [40:0]];

    function new();
      words.delete();
    endfunction

    function logic [63:0] read(input logic [40:0] word_address);
      if (words.exists(word_address))
        return words[word_address];
      return initial_word(word_address);
    endfunction

    function void write(input logic [40:0] word_address, input logic [63:0] data);
      words[word_address] = data;
    endfunction
  endclass

  // Memories of the two LLC slices, made by the bench
  WordMemory llc_store [NUM_LANES];

  // Write-back beat as seen on an llcq port
  typedef struct packed {
    logic [39:0] address;
    logic        word;
    logic        last;
    logic [63:0] data;
  } beat_t;

  // LLC read of a line and its return
  typedef struct packed {
    longint read_cycle;
    longint return_cycle;
  } read_record_t;

  // Value change of a configuration field
  typedef struct packed {
    longint cycle;
    int     value;
  } change_t;

  // One mesh request and what became of it
  class Request;
    // Sent
    logic [3:0]   opcode;
    logic [2:0]   domain;
    logic [6:0]   core;
    logic [7:0]   tag;
    logic [43:0]  address;
    logic [63:0]  operand;
    logic [127:0] compare_value;
    logic [127:0] swap_value;
    logic [29:0]  filler;
    int           port;
    longint       not_before;
    // Directed expectation, checked beside the model's rules
    bit           check_status;
    logic [2:0]   wanted_status;
    bit           measure;
    // Derived at arrival
    longint       serial;
    longint       arrival_cycle;
    logic [37:0]  line;
    int           bank;
    int           set;
    int           lane;
    int           entries;
    bit           queued;
    bit           expect_error;
    bit           release_expect_ok;
    bit           release_late;
    int           release_others;
    int           others_max;
    bit           overtaken [3];
    string        overtaken_by [3];
    logic [63:0]  expect_value;
    // Answer
    bit           arrived;
    int           flits_seen;
    logic [2:0]   status;
    logic [127:0] value;
    logic [63:0]  first_value;
    logic [63:0]  second_value;
    bit           answered;
    longint       answer_cycle;
    int           answer_port;
    longint       read_cycle;
    longint       return_cycle;

    function new();
      opcode = '0;
      domain = '0;
      core = '0;
      tag = '0;
      address = '0;
      operand = '0;
      compare_value = '0;
      swap_value = '0;
      filler = '0;
      port = 0;
      not_before = 0;
      check_status = 0;
      wanted_status = '0;
      measure = 0;
      serial = 0;
      arrival_cycle = 0;
      line = '0;
      bank = 0;
      set = 0;
      lane = 0;
      entries = 0;
      queued = 0;
      expect_error = 0;
      release_expect_ok = 0;
      release_late = 0;
      release_others = 0;
      others_max = 0;
      foreach (overtaken[g]) begin
        overtaken[g] = 0;
        overtaken_by[g] = "";
      end
      expect_value = '0;
      arrived = 0;
      flits_seen = 0;
      status = '0;
      value = '0;
      first_value = '0;
      second_value = '0;
      answered = 0;
      answer_cycle = 0;
      answer_port = 0;
      read_cycle = -1;
      return_cycle = -1;
    endfunction

    function logic [14:0] key();
      return {core, tag};
    endfunction

    function logic [MREQ_W-1:0] head_flit();
      logic [MREQ_W-1:0] flit;
      flit = '0;
      flit[RQ_OPCODE_LO +: OPCODE_W] = opcode;
      flit[RQ_DOMAIN_LO +: DOMAIN_W] = domain;
      flit[RQ_CORE_LO +: CORE_W] = core;
      flit[RQ_TAG_LO +: TAG_W] = tag;
      flit[RQ_ADDR_LO +: ADDR_W] = address;
      flit[RQ_OPERAND_LO +: 64] = operand;
      flit[159:130] = filler;
      return flit;
    endfunction

    function string describe();
      return $sformatf("%s core %0d tag %0d domain %0d addr %h port %0d arrived %0d",
                       opcode_name(opcode), core, tag, domain, address, port, arrival_cycle);
    endfunction
  endclass

  // Transaction-level model and scoreboard
  class Model;
    // Reference state
    WordMemory    memory;
    int           limit [NUM_DOMAINS];
    int           weight [NUM_DOMAINS];
    int           watchdog [NUM_DOMAINS];
    change_t      limit_history [NUM_DOMAINS][$];
    change_t      watchdog_history [NUM_DOMAINS][$];
    logic [25:0]  generation [NUM_DOMAINS][BARRIERS_PER_DOMAIN];
    int           arrivals [NUM_DOMAINS][BARRIERS_PER_DOMAIN];
    bit           lock_held [bit [37:0]];
    Request       lock_owner [bit [37:0]];
    bit           lock_release_sent [bit [37:0]];
    logic [63:0]  config_alternative [NUM_DOMAINS];
    bit           config_open [NUM_DOMAINS];
    longint       config_write_cycle [NUM_DOMAINS];
    int           config_write_port [NUM_DOMAINS];
    int           explicit_count [bit [9:0]];

    // Scoreboard state
    Request       outstanding [bit [14:0]];
    Request       line_order [bit [37:0]][$];
    Request       bank_pending [NUM_BANKS * NUM_DOMAINS][$];
    Request       release_pending [NUM_BANKS * NUM_DOMAINS][$];
    beat_t        expected_beats [bit [37:0]][$];
    beat_t        observed_beats [bit [37:0]][$];
    read_record_t read_log [bit [37:0]][$];
    logic [39:0]  tag_address [NUM_LANES][64];
    bit           tag_busy [NUM_LANES][64];
    bit           tag_returned [NUM_LANES][64];
    Request       awaiting_second [2];

    // Settings
    real          cycle_ns;
    longint       serial_next;

    // Counts for the pass lines
    longint       responses_compared;
    longint       flits_compared;
    longint       beats_compared;
    longint       reads_seen;
    longint       words_compared;
    longint       status_count [8];
    longint       opcode_count [16];
    int           worst_request_to_llc;
    int           worst_llc_to_response;
    int           worst_cas_to_response;
    int           measured_request_to_llc;
    int           measured_llc_to_response;

    function new(input real period_ns);
      cycle_ns = period_ns;
      memory = new();
      serial_next = 0;
      responses_compared = 0;
      flits_compared = 0;
      beats_compared = 0;
      reads_seen = 0;
      words_compared = 0;
      foreach (status_count[i]) status_count[i] = 0;
      foreach (opcode_count[i]) opcode_count[i] = 0;
      worst_request_to_llc = 0;
      worst_llc_to_response = 0;
      worst_cas_to_response = 0;
      measured_request_to_llc = 0;
      measured_llc_to_response = 0;
      clear_state(0);
    endfunction

    // Reset of the block and its neighbours
    function void clear_state(input longint cycle);
      change_t start;
      start.cycle = cycle;
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        limit[d] = LIMIT_RESET;
        weight[d] = WEIGHT_RESET;
        watchdog[d] = WATCHDOG_RESET;
        limit_history[d].delete();
        watchdog_history[d].delete();
        start.value = LIMIT_RESET;
        limit_history[d].push_back(start);
        start.value = WATCHDOG_RESET;
        watchdog_history[d].push_back(start);
        for (int b = 0; b < BARRIERS_PER_DOMAIN; b++) begin
          generation[d][b] = '0;
          arrivals[d][b] = 0;
        end
      end
      lock_held.delete();
      lock_owner.delete();
      lock_release_sent.delete();
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        config_open[d] = 0;
        config_alternative[d] = '0;
        config_write_cycle[d] = -1;
        config_write_port[d] = -1;
      end
      explicit_count.delete();
      outstanding.delete();
      line_order.delete();
      for (int i = 0; i < NUM_BANKS * NUM_DOMAINS; i++) begin
        bank_pending[i].delete();
        release_pending[i].delete();
      end
      expected_beats.delete();
      observed_beats.delete();
      read_log.delete();
      awaiting_second[0] = null;
      awaiting_second[1] = null;
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int t = 0; t < 64; t++) begin
          tag_address[l][t] = '0;
          tag_busy[l][t] = 0;
          tag_returned[l][t] = 0;
        end
      end
    endfunction

    // Take the LLC's memory as the truth after a reset in traffic
    function void reset(input longint cycle);
      clear_state(cycle);
      memory = new();
      for (int l = 0; l < NUM_LANES; l++) begin
        if (llc_store[l] != null) begin
          foreach (llc_store[l].words[a])
            memory.words[a] = llc_store[l].words[a];
        end
      end
    endfunction

    function bit key_busy(input logic [14:0] key);
      return outstanding.exists(key);
    endfunction

    function int beats_pending();
      int count;
      count = 0;
      foreach (expected_beats[line])
        count += expected_beats[line].size();
      return count;
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function logic [127:0] peek_pair(input logic [43:0] address);
      return {memory.read({address[43:4], 1'b1}), memory.read({address[43:4], 1'b0})};
    endfunction

    // Lowest value of a field from a cycle on
    function int lowest_since(input change_t history [$], input longint from_cycle);
      int lowest;
      lowest = 1 << 30;
      foreach (history[i]) begin
        if (history[i].cycle <= from_cycle)
          lowest = history[i].value;
      end
      foreach (history[i]) begin
        if (history[i].cycle > from_cycle && history[i].value < lowest)
          lowest = history[i].value;
      end
      return lowest;
    endfunction

    function logic [63:0] config_value(input int domain);
      logic [63:0] value;
      value = '0;
      value[CF_LIMIT_LO +: LIMIT_W] = limit[domain][LIMIT_W-1:0];
      value[CF_WEIGHT_LO +: WEIGHT_W] = weight[domain][WEIGHT_W-1:0];
      value[CF_WATCHDOG_LO +: WATCHDOG_W] = watchdog[domain][WATCHDOG_W-1:0];
      value[CF_DOMAIN_LO +: DOMAIN_W] = domain[DOMAIN_W-1:0];
      return value;
    endfunction

    // Configuration packet, applied in arrival order
    function void apply_config(Request r, input longint cycle);
      int target;
      int new_limit;
      int new_weight;
      int new_watchdog;
      change_t change;
      target = r.operand[CF_DOMAIN_LO +: DOMAIN_W];
      if (r.operand[CF_WRITE]) begin
        new_limit = r.operand[CF_LIMIT_LO +: LIMIT_W];
        new_weight = r.operand[CF_WEIGHT_LO +: WEIGHT_W];
        new_watchdog = r.operand[CF_WATCHDOG_LO +: WATCHDOG_W];
        if (new_limit < 1 || new_limit > QUEUE_DEPTH || new_weight == 0 || new_watchdog == 0) begin
          r.expect_error = 1;
          return;
        end
        // Two writes to one domain in one cycle apply in a free order, so keep the other outcome
        if (config_write_cycle[target] == cycle && config_write_port[target] != r.port) begin
          config_open[target] = 1;
          config_alternative[target] = config_value(target);
        end else begin
          config_open[target] = 0;
        end
        config_write_cycle[target] = cycle;
        config_write_port[target] = r.port;
        change.cycle = cycle;
        if (new_limit != limit[target]) begin
          change.value = new_limit;
          limit_history[target].push_back(change);
        end
        if (new_watchdog != watchdog[target]) begin
          change.value = new_watchdog;
          watchdog_history[target].push_back(change);
        end
        limit[target] = new_limit;
        weight[target] = new_weight;
        watchdog[target] = new_watchdog;
      end
      r.expect_value = config_value(target);
    endfunction

    // Fields of a domain as a read showed them
    function void adopt_config(input int target, input logic [63:0] value, input longint cycle);
      change_t change;
      change.cycle = cycle;
      limit[target] = value[CF_LIMIT_LO +: LIMIT_W];
      weight[target] = value[CF_WEIGHT_LO +: WEIGHT_W];
      watchdog[target] = value[CF_WATCHDOG_LO +: WATCHDOG_W];
      change.value = limit[target];
      limit_history[target].push_back(change);
      change.value = watchdog[target];
      watchdog_history[target].push_back(change);
    endfunction

    // Head flit accepted at a mesh request port
    function void arrive(Request r, input longint cycle);
      int index;
      if (outstanding.exists(r.key())) begin
        report_error(cycle, $sformatf("bench reused an outstanding core and tag: %s", r.describe()));
        return;
      end
      r.arrived = 1;
      r.serial = serial_next++;
      r.arrival_cycle = cycle;
      r.line = r.address[43:6];
      r.bank = line_bank(r.line);
      r.set = line_set(r.line);
      r.lane = line_lane(r.line);
      r.entries = 0;
      r.queued = 0;
      index = r.bank * NUM_DOMAINS + r.domain;
      outstanding[r.key()] = r;
      opcode_count[r.opcode]++;
      case (r.opcode)
        OP_UNUSED: r.expect_error = 1;
        OP_CONFIG: apply_config(r, cycle);
        OP_REL: begin
          r.release_expect_ok = lock_held.exists(r.line);
          if (lock_held.exists(r.line))
            lock_release_sent[r.line] = 1;
          r.release_others = release_pending[index].size();
          // Two RELs of one line in flight: either may read the lock first,
          // so each is judged against the lock when it answers
          foreach (release_pending[index][i]) begin
            release_pending[index][i].release_others++;
            if (release_pending[index][i].line == r.line) begin
              release_pending[index][i].release_late = 1;
              r.release_late = 1;
            end
          end
          release_pending[index].push_back(r);
        end
        default: begin
          if (r.opcode == OP_CAS128 && r.address[3:0] != 4'd0)
            r.expect_error = 1;
          else if (r.opcode == OP_BARRIVE && r.operand[BR_COUNT_LO +: COUNT_W] == 0)
            r.expect_error = 1;
          else begin
            r.queued = 1;
            r.entries = (r.opcode == OP_CAS128) ? 3 : 1;
          end
        end
      endcase
      if (r.queued) begin
        int total;
        line_order[r.line].push_back(r);
        bank_pending[index].push_back(r);
        total = 0;
        foreach (bank_pending[index][i])
          total += bank_pending[index][i].entries;
        foreach (bank_pending[index][i]) begin
          if (total - bank_pending[index][i].entries > bank_pending[index][i].others_max)
            bank_pending[index][i].others_max = total - bank_pending[index][i].entries;
        end
      end
    endfunction

    // Take a finished request off every list
    function void finish(Request r, input longint cycle);
      int index;
      index = r.bank * NUM_DOMAINS + r.domain;
      r.answered = 1;
      outstanding.delete(r.key());
      responses_compared++;
      status_count[r.status]++;
      if (r.queued) begin
        foreach (line_order[r.line][i]) begin
          if (line_order[r.line][i] == r) begin
            line_order[r.line].delete(i);
            break;
          end
        end
        if (line_order[r.line].size() == 0)
          line_order.delete(r.line);
        foreach (bank_pending[index][i]) begin
          if (bank_pending[index][i] == r) begin
            bank_pending[index].delete(i);
            break;
          end
        end
      end
      if (r.opcode == OP_REL) begin
        foreach (release_pending[index][i]) begin
          if (release_pending[index][i] == r) begin
            release_pending[index].delete(i);
            break;
          end
        end
      end
    endfunction

    // Line order within one port and one answer group.
    // Group 0 is fetch-op and CAS128 answers, 1 ACQ, REL and TIMEOUT answers, 2 barrier answers.
    // Within a group a line's answers keep effect order, and requests of one port take effect
    // in port order. Across ports the order is free while both are outstanding, and a request
    // accepted after another's answer is younger in the list and cannot overtake it. Fetch-op
    // and CAS128 values are computed in answer order, which is the effect order the block chose,
    // so each old value must be the result of the previous operation in that order.
    function void check_line_order(Request r, input int group, input longint cycle);
      foreach (line_order[r.line][i]) begin
        Request older;
        older = line_order[r.line][i];
        if (older == r)
          break;
        if (older.port == r.port && older.arrival_cycle < r.arrival_cycle && !older.overtaken[group]) begin
          older.overtaken[group] = 1;
          older.overtaken_by[group] = $sformatf("%s answered %0d", r.describe(), cycle);
        end
      end
      if (r.overtaken[group])
        report_error(cycle, $sformatf("line order on one port: %s answered after the younger %s",
                                      r.describe(), r.overtaken_by[group]));
    endfunction

    // A fetch-op or CAS128 done while an explicit lock holds its line. It may have taken effect
    // before the ACQ only if it came on the other port and was accepted before the ACQ's answer.
    function void check_not_locked(Request r, input longint cycle);
      Request owner;
      if (!lock_held.exists(r.line) || lock_release_sent.exists(r.line))
        return;
      owner = lock_owner[r.line];
      if ((owner.port == r.port && owner.serial < r.serial) || r.arrival_cycle > owner.answer_cycle)
        report_error(cycle, $sformatf("%s done while its line is locked by %s answered %0d",
                                      opcode_name(r.opcode), owner.describe(), owner.answer_cycle));
    endfunction

    function void check_lane_port(Request r, input int port, input longint cycle);
      if (port != r.lane)
        report_error(cycle, $sformatf("lane %0d answer left on mrsp%0d: %s", r.lane, port, r.describe()));
    endfunction

    function void check_retry(Request r, input longint cycle);
      int lowest;
      if (r.opcode == OP_REL) begin
        if (r.release_others == 0)
          report_error(cycle, $sformatf("REL answered RETRY with its release buffer free: %s", r.describe()));
        return;
      end
      if (!r.queued) begin
        report_error(cycle, $sformatf("RETRY for a request that is never queued: %s", r.describe()));
        return;
      end
      lowest = lowest_since(limit_history[r.domain], r.arrival_cycle - 20);
      if (r.others_max + r.entries <= lowest)
        report_error(cycle, $sformatf("RETRY within the limit (%0d entries with others, limit %0d): %s",
                                      r.others_max + r.entries, lowest, r.describe()));
    endfunction

    function void check_timeout(Request r, input longint cycle);
      int lowest;
      real waited_ns;
      if (!waits_on_line(r.opcode) || !r.queued) begin
        report_error(cycle, $sformatf("TIMEOUT for a request that never waits on a line: %s", r.describe()));
        return;
      end
      lowest = lowest_since(watchdog_history[r.domain], r.arrival_cycle - 20);
      waited_ns = real'(cycle - r.arrival_cycle) * cycle_ns;
      if (waited_ns < real'(lowest - 1) * TICK_NS)
        report_error(cycle, $sformatf("TIMEOUT after %0.0f ns with a watchdog of %0d ticks: %s",
                                      waited_ns, lowest, r.describe()));
    endfunction

    // Pair expected and seen write-back beats of a line
    function void match_beats(input logic [37:0] line, input longint cycle);
      while (expected_beats.exists(line) && observed_beats.exists(line) &&
             expected_beats[line].size() > 0 && observed_beats[line].size() > 0) begin
        beat_t wanted;
        beat_t seen;
        wanted = expected_beats[line].pop_front();
        seen = observed_beats[line].pop_front();
        beats_compared++;
        if (wanted != seen)
          report_error(cycle, $sformatf("write-back of line %h: got address %h word %0d last %0d data %h, want address %h word %0d last %0d data %h",
                                        line, seen.address, seen.word, seen.last, seen.data,
                                        wanted.address, wanted.word, wanted.last, wanted.data));
      end
      if (expected_beats.exists(line) && expected_beats[line].size() == 0)
        expected_beats.delete(line);
      if (observed_beats.exists(line) && observed_beats[line].size() == 0)
        observed_beats.delete(line);
    endfunction

    function void expect_beat(input logic [43:0] address, input logic word, input logic last,
                              input logic [63:0] data, input longint cycle);
      beat_t beat;
      beat.address = address[43:4];
      beat.word = word;
      beat.last = last;
      beat.data = data;
      expected_beats[address[43:6]].push_back(beat);
      match_beats(address[43:6], cycle);
    endfunction

    // Latency of the line's read that served this request
    function void take_read(Request r, input longint cycle);
      read_record_t record;
      if (!read_log.exists(r.line) || read_log[r.line].size() == 0) begin
        report_error(cycle, $sformatf("answered without an LLC read of its line: %s", r.describe()));
        return;
      end
      record = read_log[r.line].pop_front();
      if (read_log[r.line].size() == 0)
        read_log.delete(r.line);
      if (record.return_cycle < 0) begin
        report_error(cycle, $sformatf("answered before its LLC read returned: %s", r.describe()));
        return;
      end
      r.read_cycle = record.read_cycle;
      r.return_cycle = record.return_cycle;
      if (r.measure) begin
        if (is_fetch_op(r.opcode)) begin
          measured_request_to_llc++;
          measured_llc_to_response++;
          if (int'(record.read_cycle - r.arrival_cycle) > worst_request_to_llc)
            worst_request_to_llc = int'(record.read_cycle - r.arrival_cycle);
          if (int'(cycle - record.return_cycle) > worst_llc_to_response)
            worst_llc_to_response = int'(cycle - record.return_cycle);
        end else if (int'(cycle - record.return_cycle) > worst_cas_to_response) begin
          worst_cas_to_response = int'(cycle - record.return_cycle);
        end
      end
    endfunction

    function bit release_in_set(Request r);
      foreach (release_pending[r.bank * NUM_DOMAINS + r.domain][i])
        if (release_pending[r.bank * NUM_DOMAINS + r.domain][i].set == r.set)
          return 1;
      return 0;
    endfunction

    // Answers that change the reference state
    function void complete(Request r, input logic [2:0] status, input logic [63:0] value,
                           input int port, input longint cycle);
      logic [40:0] word_address;
      logic [63:0] old_word;
      logic [127:0] old_pair;
      logic [127:0] new_pair;
      logic [63:0] want;
      int barrier;
      int participants;
      word_address = r.address[43:3];
      if (status == ST_FAIL && r.opcode != OP_CAS128)
        report_error(cycle, $sformatf("FAIL for a request that is not a CAS128: %s", r.describe()));
      case (r.opcode)
        OP_ACQ: begin
          check_lane_port(r, port, cycle);
          check_line_order(r, 1, cycle);
          if (value != 0)
            report_error(cycle, $sformatf("ACQ value %h, want 0: %s", value, r.describe()));
          if (lock_held.exists(r.line))
            report_error(cycle, $sformatf("lock granted while held: %s", r.describe()));
          // Answers of two lanes are not ordered, so a REL of the set may still be on its way
          if (explicit_count.exists({r.domain, r.bank[1:0], r.set[3:0]}) &&
              explicit_count[{r.domain, r.bank[1:0], r.set[3:0]}] >= LOCK_WAYS_EXPLICIT &&
              !release_in_set(r))
            report_error(cycle, $sformatf("more than %0d explicit locks in one set: %s", LOCK_WAYS_EXPLICIT, r.describe()));
          lock_held[r.line] = 1;
          lock_owner[r.line] = r;
          lock_release_sent.delete(r.line);
          if (explicit_count.exists({r.domain, r.bank[1:0], r.set[3:0]}))
            explicit_count[{r.domain, r.bank[1:0], r.set[3:0]}]++;
          else
            explicit_count[{r.domain, r.bank[1:0], r.set[3:0]}] = 1;
        end
        OP_REL: begin
          check_lane_port(r, port, cycle);
          if (value != 0)
            report_error(cycle, $sformatf("REL value %h, want 0: %s", value, r.describe()));
          if (r.release_late ? !lock_held.exists(r.line) : !r.release_expect_ok)
            report_error(cycle, $sformatf("REL answered OK for a line with no explicit lock: %s", r.describe()));
          else if (lock_held.exists(r.line)) begin
            lock_held.delete(r.line);
            lock_owner.delete(r.line);
            lock_release_sent.delete(r.line);
            explicit_count[{r.domain, r.bank[1:0], r.set[3:0]}]--;
          end
        end
        OP_CAS128: begin
          check_lane_port(r, port, cycle);
          check_line_order(r, 0, cycle);
          check_not_locked(r, cycle);
          take_read(r, cycle);
          old_pair = peek_pair(r.address);
          if (old_pair == r.compare_value) begin
            new_pair = r.swap_value;
            if (status != ST_OK)
              report_error(cycle, $sformatf("CAS128 %s with a matching compare value: %s", status_name(status), r.describe()));
          end else begin
            new_pair = old_pair;
            if (status != ST_FAIL)
              report_error(cycle, $sformatf("CAS128 %s with a mismatching compare value: %s", status_name(status), r.describe()));
          end
          if (value != old_pair[63:0])
            report_error(cycle, $sformatf("CAS128 old[63:0] %h, want %h: %s", value, old_pair[63:0], r.describe()));
          r.value = old_pair;
          memory.write({r.address[43:4], 1'b0}, new_pair[63:0]);
          memory.write({r.address[43:4], 1'b1}, new_pair[127:64]);
          expect_beat(r.address, 1'b0, 1'b0, new_pair[63:0], cycle);
          expect_beat(r.address, 1'b1, 1'b1, new_pair[127:64], cycle);
        end
        OP_BARRIVE: begin
          check_lane_port(r, port, cycle);
          check_line_order(r, 2, cycle);
          barrier = r.operand[BR_ID_LO +: BARRIER_W];
          participants = r.operand[BR_COUNT_LO +: COUNT_W];
          want = '0;
          want[GEN_W-1:0] = generation[r.domain][barrier];
          if (arrivals[r.domain][barrier] + 1 >= participants) begin
            want[BR_LAST] = 1'b1;
            arrivals[r.domain][barrier] = 0;
            generation[r.domain][barrier] = generation[r.domain][barrier] + 1'b1;
          end else begin
            arrivals[r.domain][barrier]++;
          end
          if (value != want)
            report_error(cycle, $sformatf("BARRIVE value %h, want %h: %s", value, want, r.describe()));
        end
        OP_BPOLL: begin
          check_lane_port(r, port, cycle);
          check_line_order(r, 2, cycle);
          barrier = r.operand[BR_ID_LO +: BARRIER_W];
          want = '0;
          want[GEN_W-1:0] = generation[r.domain][barrier];
          if (value != want)
            report_error(cycle, $sformatf("BPOLL value %h, want %h: %s", value, want, r.describe()));
        end
        OP_CONFIG: begin
          int target;
          target = r.operand[CF_DOMAIN_LO +: DOMAIN_W];
          if (!r.operand[CF_WRITE] && config_open[target] && value == config_alternative[target] &&
              value != r.expect_value) begin
            // Follow the order the block chose for two writes in one cycle
            adopt_config(target, value, cycle);
          end else if (value != r.expect_value) begin
            report_error(cycle, $sformatf("CONFIG value %h, want %h: %s", value, r.expect_value, r.describe()));
          end
          if (!r.operand[CF_WRITE])
            config_open[target] = 0;
        end
        default: begin
          if (!is_fetch_op(r.opcode)) begin
            report_error(cycle, $sformatf("OK for an unknown opcode: %s", r.describe()));
          end else begin
            check_lane_port(r, port, cycle);
            check_line_order(r, 0, cycle);
            take_read(r, cycle);
            check_not_locked(r, cycle);
            old_word = memory.read(word_address);
            if (value != old_word)
              report_error(cycle, $sformatf("%s old value %h, want %h: %s", opcode_name(r.opcode), value, old_word, r.describe()));
            want = fetch_op_result(r.opcode, old_word, r.operand);
            memory.write(word_address, want);
            expect_beat(r.address, r.address[3], 1'b1, want, cycle);
          end
        end
      endcase
    endfunction

    // One flit on a mesh response port
    function void answer(input int port, input logic [MRSP_W-1:0] flit, input longint cycle);
      logic [2:0]  status;
      logic [6:0]  core;
      logic [7:0]  tag;
      logic        second;
      logic [2:0]  domain;
      logic [3:0]  opcode;
      logic [63:0] value;
      Request      r;
      status = flit[RS_STATUS_LO +: 3];
      core = flit[RS_CORE_LO +: CORE_W];
      tag = flit[RS_TAG_LO +: TAG_W];
      second = flit[RS_SECOND];
      domain = flit[RS_DOMAIN_LO +: DOMAIN_W];
      opcode = flit[RS_OPCODE_LO +: OPCODE_W];
      value = flit[RS_VALUE_LO +: 64];
      flits_compared++;
      if (flit[63:26] != '0)
        report_error(cycle, $sformatf("mrsp%0d flit bits 63:26 not zero: %h", port, flit));
      if (!outstanding.exists({core, tag})) begin
        report_error(cycle, $sformatf("mrsp%0d answer %s to no outstanding request: core %0d tag %0d domain %0d opcode %0d",
                                      port, status_name(status), core, tag, domain, opcode));
        return;
      end
      r = outstanding[{core, tag}];

      // Nothing may come between the two flits of a CAS128 answer
      if (awaiting_second[port] != null && awaiting_second[port] != r) begin
        report_error(cycle, $sformatf("mrsp%0d %s answer to %s came between the two flits of %s answered %0d",
                                      port, status_name(status), r.describe(), awaiting_second[port].describe(),
                                      awaiting_second[port].answer_cycle));
        awaiting_second[port] = null;
      end
      if (domain != r.domain || opcode != r.opcode)
        report_error(cycle, $sformatf("answer echoes domain %0d opcode %0d: %s", domain, opcode, r.describe()));

      // Second flit of a CAS128
      if (r.flits_seen == 1) begin
        if (!second)
          report_error(cycle, $sformatf("CAS128 second flit without its flag: %s", r.describe()));
        if (status != r.status)
          report_error(cycle, $sformatf("CAS128 flits disagree on status: %s", r.describe()));
        if (port != r.answer_port)
          report_error(cycle, $sformatf("CAS128 flits on two ports: %s", r.describe()));
        if (cycle != r.answer_cycle + 1)
          report_error(cycle, $sformatf("CAS128 second flit %0d cycles after the first: %s",
                                        cycle - r.answer_cycle, r.describe()));
        if (value != r.value[127:64])
          report_error(cycle, $sformatf("CAS128 old[127:64] %h, want %h: %s", value, r.value[127:64], r.describe()));
        r.flits_seen = 2;
        r.second_value = value;
        awaiting_second[port] = null;
        finish(r, cycle);
        return;
      end

      // First or only flit
      if (second)
        report_error(cycle, $sformatf("second-flit flag on a first flit: %s", r.describe()));
      r.flits_seen = 1;
      r.first_value = value;
      r.status = status;
      r.answer_cycle = cycle;
      r.answer_port = port;
      if (r.check_status && status != r.wanted_status)
        report_error(cycle, $sformatf("answered %s, the test wants %s: %s",
                                      status_name(status), status_name(r.wanted_status), r.describe()));
      if (status != ST_OK && status != ST_FAIL && value != 0)
        report_error(cycle, $sformatf("%s with value %h: %s", status_name(status), value, r.describe()));
      case (status)
        ST_RETRY: begin
          check_retry(r, cycle);
          finish(r, cycle);
        end
        ST_ERROR: begin
          if (r.opcode == OP_REL) begin
            check_lane_port(r, port, cycle);
            if (r.release_late ? lock_held.exists(r.line) : r.release_expect_ok)
              report_error(cycle, $sformatf("REL answered ERROR for a held lock: %s", r.describe()));
          end else if (!r.expect_error) begin
            report_error(cycle, $sformatf("ERROR for a legal request: %s", r.describe()));
          end
          finish(r, cycle);
        end
        ST_TIMEOUT: begin
          check_timeout(r, cycle);
          check_lane_port(r, port, cycle);
          check_line_order(r, 1, cycle);
          finish(r, cycle);
        end
        ST_OK, ST_FAIL: begin
          if (r.expect_error)
            report_error(cycle, $sformatf("%s where ERROR is due: %s", status_name(status), r.describe()));
          else
            complete(r, status, value, port, cycle);
          if (r.opcode != OP_CAS128 || r.expect_error)
            finish(r, cycle);
          else
            awaiting_second[port] = r;
        end
        default: begin
          report_error(cycle, $sformatf("undefined status %0d: %s", status, r.describe()));
          finish(r, cycle);
        end
      endcase
    endfunction

    // One flit on an llcq port
    function void llc_command(input int lane, input logic [LLC_W-1:0] flit, input longint cycle);
      logic [5:0]  tag;
      logic [39:0] address;
      logic [37:0] line;
      beat_t       beat;
      read_record_t record;
      if (flit[127:120] != '0)
        report_error(cycle, $sformatf("llcq%0d flit bits 127:120 not zero", lane));
      if (!flit[LQ_RD_VALID] && !flit[LQ_WB_VALID])
        report_error(cycle, $sformatf("llcq%0d flit with neither read nor write-back", lane));

      // Write-back first, as the LLC applies it
      if (flit[LQ_WB_VALID]) begin
        tag = flit[LQ_WB_TAG_LO +: 6];
        if (!tag_busy[lane][tag]) begin
          report_error(cycle, $sformatf("llcq%0d write-back with tag %0d and no read", lane, tag));
        end else begin
          if (!tag_returned[lane][tag])
            report_error(cycle, $sformatf("llcq%0d write-back with tag %0d before its read returned", lane, tag));
          beat.address = tag_address[lane][tag];
          beat.word = flit[LQ_WB_WORD];
          beat.last = flit[LQ_WB_LAST];
          beat.data = flit[LQ_WB_DATA_LO +: 64];
          line = beat.address[39:2];
          observed_beats[line].push_back(beat);
          if (beat.last) begin
            tag_busy[lane][tag] = 0;
            tag_returned[lane][tag] = 0;
          end
          match_beats(line, cycle);
        end
      end

      // Read
      if (flit[LQ_RD_VALID]) begin
        tag = flit[LQ_RD_TAG_LO +: 6];
        address = flit[LQ_RD_ADDR_LO +: 40];
        line = address[39:2];
        reads_seen++;
        if (tag_busy[lane][tag])
          report_error(cycle, $sformatf("llcq%0d read reuses tag %0d before its last write-back", lane, tag));
        if (line_lane(line) != lane)
          report_error(cycle, $sformatf("llcq%0d read of line %h of lane %0d", lane, line, line_lane(line)));
        if (!line_order.exists(line))
          report_error(cycle, $sformatf("llcq%0d read of line %h with no request waiting", lane, line));
        tag_busy[lane][tag] = 1;
        tag_returned[lane][tag] = 0;
        tag_address[lane][tag] = address;
        record.read_cycle = cycle;
        record.return_cycle = -1;
        read_log[line].push_back(record);
      end
    endfunction

    // One flit on an llcr port
    function void llc_return(input int lane, input logic [5:0] tag, input longint cycle);
      logic [37:0] line;
      if (!tag_busy[lane][tag] || tag_returned[lane][tag]) begin
        report_error(cycle, $sformatf("llcr%0d return with tag %0d and no read", lane, tag));
        return;
      end
      tag_returned[lane][tag] = 1;
      line = tag_address[lane][tag][39:2];
      foreach (read_log[line][i]) begin
        if (read_log[line][i].return_cycle < 0) begin
          read_log[line][i].return_cycle = cycle;
          break;
        end
      end
    endfunction

    // Nothing left once traffic has drained
    function void drain_check(input longint cycle);
      int shown;
      shown = 0;
      foreach (outstanding[k]) begin
        if (shown < 10)
          report_error(cycle, $sformatf("never answered: %s", outstanding[k].describe()));
        shown++;
      end
      foreach (expected_beats[line])
        report_error(cycle, $sformatf("line %h: %0d write-back beats expected and not seen", line, expected_beats[line].size()));
      foreach (observed_beats[line])
        report_error(cycle, $sformatf("line %h: %0d write-back beats seen and not expected", line, observed_beats[line].size()));
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int t = 0; t < 64; t++) begin
          if (tag_busy[l][t])
            report_error(cycle, $sformatf("llcq%0d tag %0d read and never written back", l, t));
        end
      end
    endfunction

    // LLC memory against the reference
    function void memory_check(input longint cycle);
      int lane;
      foreach (memory.words[a]) begin
        lane = line_lane(a[40:3]);
        words_compared++;
        if (llc_store[lane].read(a) != memory.words[a])
          report_error(cycle, $sformatf("LLC word %h holds %h, want %h", a, llc_store[lane].read(a), memory.words[a]));
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        foreach (llc_store[l].words[a]) begin
          if (!memory.words.exists(a) && llc_store[l].words[a] != initial_word(a))
            report_error(cycle, $sformatf("LLC word %h written with no request: %h", a, llc_store[l].words[a]));
        end
      end
    endfunction
  endclass

endpackage
