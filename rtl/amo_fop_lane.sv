// Fetch-op lane

module amo_fop_lane
  import stoat_pkg::*;
#(
  parameter int LANE = 0,
  localparam int INDEX_W   = $clog2(LANE_ENTRIES),
  localparam int REPLY_W   = RS_OPCODE_LO + OPCODE_W + 64,
  localparam int HEADER_W  = RS_OPCODE_LO + OPCODE_W,
  localparam int SWAP_ADDR_W = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Crossbar input
  input  logic                   lin_valid,
  input  logic [LANE_IN_W-1:0]   lin_flit,
  output logic                   lin_credit,

  // Line release toward the banks
  output logic                   lrel_valid,
  output logic [BANK_W-1:0]      lrel_bank,
  output logic [DOMAIN_W-1:0]    lrel_domain,
  output logic [SET_W-1:0]       lrel_set,
  output logic [WAY_W-1:0]       lrel_way,

  // Response port
  output logic                   rsp_valid,
  output logic [MRSP_W-1:0]      rsp_flit,
  input  logic                   rsp_credit,

  // LLC request port
  output logic                   llcq_valid,
  output logic [LLC_W-1:0]       llcq_flit,
  input  logic                   llcq_credit,

  // LLC return port
  input  logic                   llcr_valid,
  input  logic [LLC_TAG_W-1:0]   llcr_tag,
  input  logic [LLC_W-1:0]       llcr_flit,
  output logic                   llcr_credit,

  // Swap-pair store, shared with the other lane
  output logic                   swap_read_request,
  input  logic                   swap_read_grant,
  output logic                   swap_read_busy,
  output logic [SWAP_ADDR_W-1:0] swap_read_address,
  input  logic [63:0]            swap_read_data,
  output logic                   swap_write_request,
  input  logic                   swap_write_grant,
  output logic [SWAP_ADDR_W-1:0] swap_write_address,
  output logic [63:0]            swap_write_data,

  // Barrier unit, shared with the other lane
  output logic                   barrier_request,
  output logic [DOMAIN_W-1:0]    barrier_domain,
  output logic [BARRIER_W-1:0]   barrier_id,
  output logic [COUNT_W-1:0]     barrier_participants,
  output logic                   barrier_arrive,
  output logic [HEADER_W-1:0]    barrier_header,
  input  logic                   barrier_grant,
  input  logic                   barrier_answer_valid,
  input  logic [REPLY_W-1:0]     barrier_answer_reply
);

  // Return buffer: one place per cycle of the credit loop (our credit
  // flop, the LLC's credit register, its return register, our port flop)
  localparam int RETURN_DEPTH = FOP_IN_DEPTH;
  localparam int RETURN_W     = LLC_TAG_W + LLC_W;

  // Barrier requests waiting for the shared unit: two places let a
  // barrier operation leave the lane input while the other lane is served
  localparam int BARRIER_DEPTH   = 2;
  localparam int BARRIER_COUNT_W = $clog2(BARRIER_DEPTH + 1);
  localparam int BARRIER_REQ_W   = DOMAIN_W + BARRIER_W + COUNT_W + 1 + HEADER_W;

  // In-flight header fields
  localparam int H_OPCODE_LO = 0;
  localparam int H_DOMAIN_LO = H_OPCODE_LO + OPCODE_W;
  localparam int H_CORE_LO   = H_DOMAIN_LO + DOMAIN_W;
  localparam int H_TAG_LO    = H_CORE_LO + CORE_W;
  localparam int H_BANK_LO   = H_TAG_LO + TAG_W;
  localparam int H_SET_LO    = H_BANK_LO + BANK_W;
  localparam int H_WAY_LO    = H_SET_LO + SET_W;
  localparam int H_WORD_LO   = H_WAY_LO + WAY_W;
  localparam int ENTRY_HEADER_W = H_WORD_LO + WORD_W;

  // LLC command fields: a beat is {data, last, word, tag}
  localparam int BEAT_W    = LLC_TAG_W + 1 + 1 + 64;
  localparam int RD_ADDR_W = ADDR_W - 4;

  // Expected CAS128 data beats
  typedef enum logic [1:0] {
    BEATS_NONE    = 2'd0,
    BEATS_COMPARE = 2'd1,
    BEATS_SWAP    = 2'd2
  } beats_e;

  // Build a response header
  function automatic logic [HEADER_W-1:0] make_header(
    input logic [2:0]          status,
    input logic [CORE_W-1:0]   core,
    input logic [TAG_W-1:0]    tag,
    input logic                second,
    input logic [DOMAIN_W-1:0] domain,
    input logic [OPCODE_W-1:0] opcode
  );
    logic [HEADER_W-1:0] header;
    header = '0;
    header[RS_STATUS_LO +: 3] = status;
    header[RS_CORE_LO +: CORE_W] = core;
    header[RS_TAG_LO +: TAG_W] = tag;
    header[RS_SECOND] = second;
    header[RS_DOMAIN_LO +: DOMAIN_W] = domain;
    header[RS_OPCODE_LO +: OPCODE_W] = opcode;
    return header;
  endfunction

  // ------------------------------------------------------------------
  // Lane register and input buffer

  logic                 head_valid;
  logic [LANE_IN_W-1:0] head_flit;
  logic                 head_consume;

  amo_fop_port_buffer #(
    .WIDTH            (LANE_IN_W),
    .DEPTH            (FOP_IN_DEPTH),
    .CREDITS_AT_RESET (0)
  ) u_input (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_valid    (lin_valid),
    .in_data     (lin_flit),
    .in_credit   (lin_credit),
    .hold_credit (1'b0),
    .head_valid  (head_valid),
    .head_data   (head_flit),
    .consume     (head_consume)
  );

  // Split the dispatch flit
  logic [2:0]            head_kind;
  logic [OPCODE_W-1:0]   head_opcode;
  logic [CORE_W-1:0]     head_core;
  logic [TAG_W-1:0]      head_tag;
  logic [LINE_W-1:0]     head_line;
  logic [WORD_W-1:0]     head_word;
  logic [63:0]           head_operand;
  logic [WAY_W-1:0]      head_way;
  logic [SET_W-1:0]      head_set;
  logic [DOMAIN_W-1:0]   head_domain;
  logic [BANK_W-1:0]     head_bank;

  assign head_kind    = head_flit[DS_KIND_LO +: 3];
  assign head_opcode  = head_flit[EN_OPCODE_LO +: OPCODE_W];
  assign head_core    = head_flit[EN_CORE_LO +: CORE_W];
  assign head_tag     = head_flit[EN_TAG_LO +: TAG_W];
  assign head_line    = head_flit[EN_LINE_LO +: LINE_W];
  assign head_word    = head_flit[EN_WORD_LO +: WORD_W];
  assign head_operand = head_flit[EN_OPERAND_LO +: 64];
  assign head_way     = head_flit[DS_WAY_LO +: WAY_W];
  assign head_set     = head_flit[DS_SET_LO +: SET_W];
  assign head_domain  = head_flit[DS_DOMAIN_LO +: DOMAIN_W];
  assign head_bank    = head_flit[DISPATCH_W +: BANK_W];

  // Classify the head
  logic is_op;
  logic is_cas;
  logic is_data;
  logic is_pass;
  logic is_barrier;
  logic is_unknown;

  assign is_op      = head_valid && (head_kind == DK_OP);
  assign is_cas     = is_op && (head_opcode == OP_CAS128);
  assign is_data    = head_valid && (head_kind == DK_DATA);
  assign is_pass    = head_valid && ((head_kind == DK_LOCK_OK) || (head_kind == DK_REL_OK) ||
                                     (head_kind == DK_REL_ERR) || (head_kind == DK_TIMEOUT));
  assign is_barrier = head_valid && (head_kind == DK_BARRIER);
  assign is_unknown = head_valid && (head_kind == 3'd7);

  // ------------------------------------------------------------------
  // Shared state of the lane register stage

  beats_e               beats;
  logic [INDEX_W-1:0]   cas_entry;
  logic                 compare_high_pending;
  logic [63:0]          compare_high;
  logic                 swap_valid;
  logic                 swap_phase;
  logic [INDEX_W-1:0]   swap_entry;
  logic [127:0]         swap_pair;

  logic                 free_any;
  logic [INDEX_W-1:0]   free_any_index;
  logic                 free_even;
  logic [INDEX_W-1:0]   free_even_index;
  logic                 space_single;
  logic                 space_double;
  logic                 pass_space;
  logic                 barrier_space;
  logic                 barrier_room;

  // Decide what the head may do this cycle
  logic fetch_go;
  logic cas_go;
  logic compare_go;
  logic swap_go;
  logic drop_go;
  logic pass_go;
  logic barrier_take;

  assign fetch_go     = is_op && !is_cas && free_any && space_single && !compare_high_pending;
  assign cas_go       = is_cas && free_even && space_double;
  assign compare_go   = is_data && (beats == BEATS_COMPARE) && !compare_high_pending;
  assign swap_go      = is_data && (beats == BEATS_SWAP) && !swap_valid && !(cas_second && x_bypass);
  assign drop_go      = (is_data && (beats == BEATS_NONE)) || is_unknown;
  assign pass_go      = is_pass && pass_space;
  assign barrier_take = is_barrier && barrier_space && barrier_room;

  assign head_consume = fetch_go || cas_go || compare_go || swap_go || drop_go || pass_go || barrier_take;

  // ------------------------------------------------------------------
  // In-flight allocation

  logic [INDEX_W-1:0]        alloc_index;
  logic [ENTRY_HEADER_W-1:0] alloc_header;

  assign alloc_index = is_cas ? free_even_index : free_any_index;

  always_comb begin
    alloc_header = '0;
    alloc_header[H_OPCODE_LO +: OPCODE_W] = head_opcode;
    alloc_header[H_DOMAIN_LO +: DOMAIN_W] = head_domain;
    alloc_header[H_CORE_LO +: CORE_W]     = head_core;
    alloc_header[H_TAG_LO +: TAG_W]       = head_tag;
    alloc_header[H_BANK_LO +: BANK_W]     = head_bank;
    alloc_header[H_SET_LO +: SET_W]       = head_set;
    alloc_header[H_WAY_LO +: WAY_W]       = head_way;
    alloc_header[H_WORD_LO +: WORD_W]     = head_word;
  end

  // ------------------------------------------------------------------
  // LLC return side

  logic                      return_valid;
  logic [RETURN_W-1:0]       return_head;
  logic                      return_consume;
  logic [INDEX_W-1:0]        return_index;
  logic [LLC_W-1:0]          return_data;
  logic [ENTRY_HEADER_W-1:0] lookup_header;
  logic                      lookup_ready;
  logic                      return_cas;
  logic                      reply_space_single;
  logic                      reply_space_double;
  logic                      cas_second;
  logic                      issue;
  logic                      pair_bypass;
  logic                      operands_ready;

  // The tag's top bit names the lane, which the port already implies
  assign return_index = return_head[LLC_W +: INDEX_W];
  assign return_data  = return_head[LLC_W-1:0];
  assign return_cas   = (lookup_header[H_OPCODE_LO +: OPCODE_W] == OP_CAS128);

  // Take the swap pair from its register while it is still being written
  // An LLC that answers in one cycle returns before the pair reaches the
  // store; the register holds the pair until the second word is written.
  assign pair_bypass    = swap_valid && (swap_entry == return_index);
  assign operands_ready = lookup_ready || pair_bypass;

  // Issue the operand read when the answers have places
  // A CAS128 waits for its operands and for two cycles of the swap-pair store.
  assign swap_read_request = return_valid && !cas_second && operands_ready && return_cas &&
                             reply_space_double && !pair_bypass;
  assign issue = return_valid && !cas_second && operands_ready &&
                 (return_cas ? (reply_space_double && (pair_bypass || swap_read_grant)) : reply_space_single);
  assign return_consume = issue;

  amo_fop_port_buffer #(
    .WIDTH            (RETURN_W),
    .DEPTH            (RETURN_DEPTH),
    .CREDITS_AT_RESET (RETURN_DEPTH)
  ) u_return (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_valid    (llcr_valid),
    .in_data     ({llcr_tag, llcr_flit}),
    .in_credit   (llcr_credit),
    .hold_credit (cas_second || !reply_space_double),
    .head_valid  (return_valid),
    .head_data   (return_head),
    .consume     (return_consume)
  );

  // ------------------------------------------------------------------
  // Operand stage register

  logic                      x_valid;
  logic                      x_phase;
  logic                      x_cas;
  logic                      x_bypass;
  logic [INDEX_W-1:0]        x_index;
  logic [LLC_W-1:0]          x_data;
  logic [ENTRY_HEADER_W-1:0] x_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
      x_phase <= 1'b0;
      cas_second <= 1'b0;
    end else begin
      x_valid <= issue || cas_second;
      x_phase <= cas_second;
      cas_second <= issue && return_cas;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      x_cas <= return_cas;
      x_bypass <= pair_bypass;
      x_index <= return_index;
      x_data <= return_data;
      x_header <= lookup_header;
    end
  end

  assign swap_read_busy    = cas_second && !x_bypass;
  assign swap_read_address = cas_second ? SWAP_ADDR_W'({LANE[0], x_index[INDEX_W-1:1], 1'b1})
                                        : SWAP_ADDR_W'({LANE[0], return_index[INDEX_W-1:1], 1'b0});

  // ------------------------------------------------------------------
  // Operand store of the lane: two words per entry

  logic        operand_write;
  logic [5:0]  operand_write_address;
  logic [63:0] operand_write_data;
  logic [63:0] operand_read_data;

  always_comb begin
    if (compare_high_pending) begin
      operand_write = 1'b1;
      operand_write_address = {cas_entry, 1'b1};
      operand_write_data = compare_high;
    end else if (fetch_go) begin
      operand_write = 1'b1;
      operand_write_address = {alloc_index, 1'b0};
      operand_write_data = head_operand;
    end else begin
      operand_write = compare_go;
      operand_write_address = {cas_entry, 1'b0};
      operand_write_data = head_flit[63:0];
    end
  end

  stoat_rf64x64 u_operands (
    .clk     (clk),
    .rd_en   (issue || cas_second),
    .rd_addr (cas_second ? {x_index, 1'b1} : {return_index, 1'b0}),
    .rd_data (operand_read_data),
    .wr_en   (operand_write),
    .wr_addr (operand_write_address),
    .wr_data (operand_write_data),
    .wr_mask ('1)
  );

  // ------------------------------------------------------------------
  // CAS128 data beats

  always_ff @(posedge clk) begin
    if (reset) begin
      beats <= BEATS_NONE;
      compare_high_pending <= 1'b0;
      swap_valid <= 1'b0;
      swap_phase <= 1'b0;
    end else begin
      if (cas_go)
        beats <= BEATS_COMPARE;
      else if (compare_go)
        beats <= BEATS_SWAP;
      else if (swap_go)
        beats <= BEATS_NONE;
      compare_high_pending <= compare_go;
      if (swap_go) begin
        swap_valid <= 1'b1;
        swap_phase <= 1'b0;
      end else if (swap_write_grant) begin
        swap_valid <= !swap_phase;
        swap_phase <= !swap_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cas_go)
      cas_entry <= alloc_index;
    if (compare_go)
      compare_high <= head_flit[127:64];
    if (swap_go) begin
      swap_entry <= cas_entry;
      swap_pair <= head_flit[127:0];
    end
  end

  // Write the swap pair one word per granted cycle
  assign swap_write_request = swap_valid;
  assign swap_write_address = SWAP_ADDR_W'({LANE[0], swap_entry[INDEX_W-1:1], swap_phase});
  assign swap_write_data    = swap_phase ? swap_pair[127:64] : swap_pair[63:0];

  // ------------------------------------------------------------------
  // In-flight table

  logic                 finish;

  amo_fop_inflight u_inflight (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .free_any        (free_any),
    .free_any_index  (free_any_index),
    .free_even       (free_even),
    .free_even_index (free_even_index),
    .alloc           (fetch_go || cas_go),
    .alloc_index     (alloc_index),
    .alloc_header    (alloc_header),
    .alloc_ready     (fetch_go),
    .ready_set       (swap_write_grant && swap_phase),
    .ready_index     (swap_entry),
    .release_entry   (finish),
    .release_index   (x_index),
    .lookup_index    (return_index),
    .lookup_header   (lookup_header),
    .lookup_ready    (lookup_ready)
  );

  // ------------------------------------------------------------------
  // ALU stage

  logic        x_high;
  logic [63:0] old_value;
  logic [63:0] new_value;
  logic        word_equal;
  logic        x_fetch_done;
  logic        x_cas_low;
  logic        x_cas_done;
  logic        low_equal;
  logic [63:0] swap_low;
  logic [63:0] swap_word;
  logic        match;
  logic [2:0]  cas_status;
  logic [OPCODE_W-1:0] x_opcode;
  logic [CORE_W-1:0]   x_core;
  logic [TAG_W-1:0]    x_tag;
  logic [DOMAIN_W-1:0] x_domain;

  assign x_opcode = x_header[H_OPCODE_LO +: OPCODE_W];
  assign x_core   = x_header[H_CORE_LO +: CORE_W];
  assign x_tag    = x_header[H_TAG_LO +: TAG_W];
  assign x_domain = x_header[H_DOMAIN_LO +: DOMAIN_W];

  // Select the word: a fetch-op's offset, or the CAS128 phase
  assign x_high    = x_cas ? x_phase : x_header[H_WORD_LO];
  assign old_value = x_high ? x_data[127:64] : x_data[63:0];

  amo_fop_alu u_alu (
    .opcode    (x_opcode),
    .old_value (old_value),
    .operand   (operand_read_data),
    .new_value (new_value),
    .equal     (word_equal)
  );

  assign x_fetch_done = x_valid && !x_cas;
  assign x_cas_low    = x_valid && x_cas && !x_phase;
  assign x_cas_done   = x_valid && x_cas && x_phase;
  assign finish       = x_fetch_done || x_cas_done;

  // Select the swap word from the store or the bypassed register
  // A new swap beat waits while a bypassed return reads the register.
  always_comb begin
    if (!x_bypass)
      swap_word = swap_read_data;
    else if (x_phase)
      swap_word = swap_pair[127:64];
    else
      swap_word = swap_pair[63:0];
  end

  // Keep the low half of a CAS128 for its second cycle
  always_ff @(posedge clk) begin
    if (x_cas_low) begin
      low_equal <= word_equal;
      swap_low <= swap_word;
    end
  end

  assign match      = low_equal && word_equal;
  assign cas_status = match ? ST_OK : ST_FAIL;

  // Queue the write-back beats
  logic [BEAT_W-1:0]    beat0_command;
  logic [BEAT_W-1:0]    beat1_command;
  logic [RD_ADDR_W-1:0] read_address;
  logic [LLC_TAG_W-1:0] x_llc_tag;
  logic [LLC_TAG_W-1:0] alloc_llc_tag;

  assign x_llc_tag     = LLC_TAG_W'({LANE[0], x_index});
  assign alloc_llc_tag = LLC_TAG_W'({LANE[0], alloc_index});

  // A failed CAS128 writes the old value back unchanged
  assign beat0_command = {x_cas ? (match ? swap_low : x_data[63:0]) : new_value,
                          !x_cas,
                          !x_cas && x_header[H_WORD_LO],
                          x_llc_tag};
  assign beat1_command = {match ? swap_word : x_data[127:64],
                          1'b1,
                          1'b1,
                          x_llc_tag};

  // Address the read by its 16 bytes
  assign read_address = {head_line, head_word[WORD_W-1:1]};

  amo_fop_llc_queue u_llc_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .space_single  (space_single),
    .space_double  (space_double),
    .read_push     (fetch_go || cas_go),
    .read_double   (cas_go),
    .read_tag      (alloc_llc_tag),
    .read_address  (read_address),
    .beat0_push    (finish),
    .beat0_command (beat0_command),
    .beat1_push    (x_cas_done),
    .beat1_command (beat1_command),
    .llcq_valid    (llcq_valid),
    .llcq_flit     (llcq_flit),
    .llcq_credit   (llcq_credit)
  );

  // Release the line with the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      lrel_valid <= 1'b0;
      lrel_bank <= '0;
      lrel_domain <= '0;
      lrel_set <= '0;
      lrel_way <= '0;
    end else begin
      lrel_valid <= finish;
      if (finish) begin
        lrel_bank <= x_header[H_BANK_LO +: BANK_W];
        lrel_domain <= x_domain;
        lrel_set <= x_header[H_SET_LO +: SET_W];
        lrel_way <= x_header[H_WAY_LO +: WAY_W];
      end
    end
  end

  // ------------------------------------------------------------------
  // Answers

  logic [2:0]         pass_status;
  logic [REPLY_W-1:0] reply0;
  logic [REPLY_W-1:0] reply1;
  logic [REPLY_W-1:0] pass_reply;

  always_comb begin
    case (dispatch_kind_e'(head_kind))
      DK_REL_ERR: pass_status = ST_ERROR;
      DK_TIMEOUT: pass_status = ST_TIMEOUT;
      default:    pass_status = ST_OK;
    endcase
  end

  assign reply0 = {x_cas ? x_data[63:0] : old_value,
                   make_header(x_cas ? cas_status : ST_OK, x_core, x_tag, 1'b0, x_domain, x_opcode)};
  assign reply1 = {x_data[127:64],
                   make_header(cas_status, x_core, x_tag, 1'b1, x_domain, x_opcode)};
  assign pass_reply = {64'd0,
                       make_header(pass_status, head_core, head_tag, 1'b0, head_domain, head_opcode)};

  // Queue barrier operations for the shared unit
  // A new operation passes the empty queue, so a barrier served at once
  // takes no extra cycle.
  logic [BARRIER_REQ_W-1:0]   barrier_new;
  logic [BARRIER_REQ_W-1:0]   barrier_queued;
  logic [BARRIER_REQ_W-1:0]   barrier_first;
  logic [BARRIER_COUNT_W-1:0] barrier_count;
  logic                       barrier_empty;
  logic                       barrier_bypass;

  assign barrier_new = {head_domain,
                        head_operand[BR_ID_LO +: BARRIER_W],
                        head_operand[BR_COUNT_LO +: COUNT_W],
                        (head_opcode == OP_BARRIVE),
                        make_header(ST_OK, head_core, head_tag, 1'b0, head_domain, head_opcode)};

  assign barrier_empty  = (barrier_count == '0);
  assign barrier_room   = (barrier_count != BARRIER_COUNT_W'(BARRIER_DEPTH));
  assign barrier_first  = barrier_empty ? barrier_new : barrier_queued;
  assign barrier_bypass = barrier_empty && barrier_take && barrier_grant;

  amo_fop_fifo #(
    .WIDTH (BARRIER_REQ_W),
    .DEPTH (BARRIER_DEPTH)
  ) u_barrier_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .write       (barrier_take),
    .push        (barrier_take && !barrier_bypass),
    .push_data   (barrier_new),
    .pop         (barrier_grant && !barrier_empty),
    .head_data   (barrier_queued),
    .count       (barrier_count)
  );

  // Hand the oldest barrier operation to the shared unit
  assign barrier_request = !barrier_empty || barrier_take;
  assign {barrier_domain, barrier_id, barrier_participants, barrier_arrive, barrier_header} = barrier_first;

  amo_fop_response u_response (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .reply_space_single (reply_space_single),
    .reply_space_double (reply_space_double),
    .reply_reserve      (issue ? (return_cas ? 2'd2 : 2'd1) : 2'd0),
    .reply0_push        (finish),
    .reply0             (reply0),
    .reply1_push        (x_cas_done),
    .reply1             (reply1),
    .pass_space         (pass_space),
    .pass_push          (pass_go),
    .pass_reply         (pass_reply),
    .barrier_space      (barrier_space),
    .barrier_reserve    (barrier_take),
    .barrier_push       (barrier_answer_valid),
    .barrier_reply      (barrier_answer_reply),
    .rsp_valid          (rsp_valid),
    .rsp_flit           (rsp_flit),
    .rsp_credit         (rsp_credit)
  );

endmodule
