// Stoat-AMO parameters and formats

package stoat_pkg;

  // Sizing
  localparam int HEAD_DEPTH = 2;

  // Structure
  localparam int NUM_PORTS   = 2;
  localparam int NUM_BANKS   = 4;
  localparam int NUM_LANES   = 2;
  localparam int NUM_DOMAINS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int LOCK_SETS   = 16;
  localparam int LOCK_WAYS   = 4;
  localparam int LOCK_WAYS_EXPLICIT = 3;
  localparam int INFLIGHT_ENTRIES   = 64;
  localparam int LANE_ENTRIES       = INFLIGHT_ENTRIES / NUM_LANES;
  localparam int BARRIERS_PER_DOMAIN = 32;

  // Credits and buffers
  localparam int MREQ_BUF_DEPTH   = 4;
  localparam int STAGE_DEPTH      = 2;
  localparam int LANE_CREDITS     = 5;
  // Release places per bank: one of each domain's own, so that a holder can
  // always release, and shared ones. A place is held from the ingress to the
  // REL answer's dispatch notice, 6 cycles at idle, so the 7 places that one
  // domain can hold take its RELs to one bank at one per cycle. The bank's
  // die budget leaves room for no more.
  localparam int RELEASE_SHARED   = 6;
  localparam int RELEASE_PLACES   = NUM_DOMAINS + RELEASE_SHARED;
  localparam int FOP_IN_DEPTH     = 4;
  localparam int RSP_BUF_DEPTH    = 8;
  localparam int ANSWER_BUF_DEPTH = 4;
  // A lane's fetch-op answers wait behind its lock and barrier answers,
  // which leave about 10 cycles sooner after the lane input; 8 places hold
  // that backlog at one request per cycle, so the ALU never stalls
  localparam int REPLY_BUF_DEPTH  = 8;
  localparam int LLC_CMD_DEPTH    = 16;
  localparam int MAX_LINK_CREDITS = 15;

  // Widths
  localparam int DOMAIN_W = 3;
  localparam int CORE_W   = 7;
  localparam int TAG_W    = 8;
  localparam int ADDR_W   = 44;
  localparam int LINE_W   = 38;
  localparam int WORD_W   = 3;
  localparam int OPCODE_W = 4;
  localparam int SET_W    = 4;
  localparam int WAY_W    = 2;
  localparam int BANK_W   = 2;
  localparam int LOCK_TAG_W = 32;
  localparam int LLC_TAG_W  = 6;
  localparam int WATCHDOG_W = 16;
  localparam int WEIGHT_W   = 4;
  localparam int LIMIT_W    = 5;
  localparam int GEN_W      = 26;
  localparam int COUNT_W    = 8;
  localparam int BARRIER_W  = 5;

  localparam int MREQ_W  = 160;
  localparam int MRSP_W  = 128;
  localparam int LLC_W   = 128;
  localparam int ENTRY_W = 128;
  localparam int DISPATCH_W = 140;
  localparam int LANE_IN_W  = DISPATCH_W + BANK_W;

  // Opcodes
  typedef enum logic [OPCODE_W-1:0] {
    OP_ACQ     = 4'd0,
    OP_REL     = 4'd1,
    OP_ADD     = 4'd2,
    OP_AND     = 4'd3,
    OP_OR      = 4'd4,
    OP_XOR     = 4'd5,
    OP_SMIN    = 4'd6,
    OP_SMAX    = 4'd7,
    OP_UMIN    = 4'd8,
    OP_UMAX    = 4'd9,
    OP_SWAP    = 4'd10,
    OP_CAS128  = 4'd11,
    OP_BARRIVE = 4'd12,
    OP_BPOLL   = 4'd13,
    OP_CONFIG  = 4'd14,
    OP_UNUSED  = 4'd15
  } opcode_e;

  // Response status
  typedef enum logic [2:0] {
    ST_OK      = 3'd0,
    ST_FAIL    = 3'd1,
    ST_RETRY   = 3'd2,
    ST_TIMEOUT = 3'd3,
    ST_ERROR   = 3'd4
  } status_e;

  // Dispatch kinds, bank to lane
  typedef enum logic [2:0] {
    DK_OP      = 3'd0,
    DK_DATA    = 3'd1,
    DK_LOCK_OK = 3'd2,
    DK_REL_OK  = 3'd3,
    DK_REL_ERR = 3'd4,
    DK_TIMEOUT = 3'd5,
    DK_BARRIER = 3'd6
  } dispatch_kind_e;

  // Mesh request head flit
  localparam int RQ_OPCODE_LO  = 0;
  localparam int RQ_DOMAIN_LO  = 4;
  localparam int RQ_CORE_LO    = 7;
  localparam int RQ_TAG_LO     = 14;
  localparam int RQ_ADDR_LO    = 22;
  localparam int RQ_OPERAND_LO = 66;

  // Queue entry, also the bank bus payload
  localparam int EN_OPCODE_LO  = 0;
  localparam int EN_CORE_LO    = 4;
  localparam int EN_TAG_LO     = 11;
  localparam int EN_LINE_LO    = 19;
  localparam int EN_WORD_LO    = 57;
  localparam int EN_OPERAND_LO = 60;

  // Dispatch flit, bank to lane
  localparam int DS_WAY_LO    = 128;
  localparam int DS_SET_LO    = 130;
  localparam int DS_DOMAIN_LO = 134;
  localparam int DS_KIND_LO   = 137;

  // Response flit
  localparam int RS_STATUS_LO = 0;
  localparam int RS_CORE_LO   = 3;
  localparam int RS_TAG_LO    = 10;
  localparam int RS_SECOND    = 18;
  localparam int RS_DOMAIN_LO = 19;
  localparam int RS_OPCODE_LO = 22;
  localparam int RS_VALUE_LO  = 64;

  // LLC request flit
  localparam int LQ_RD_VALID   = 0;
  localparam int LQ_RD_TAG_LO  = 1;
  localparam int LQ_RD_ADDR_LO = 7;
  localparam int LQ_WB_VALID   = 47;
  localparam int LQ_WB_TAG_LO  = 48;
  localparam int LQ_WB_WORD    = 54;
  localparam int LQ_WB_LAST    = 55;
  localparam int LQ_WB_DATA_LO = 56;

  // Configuration operand
  localparam int CF_LIMIT_LO    = 0;
  localparam int CF_WEIGHT_LO   = 8;
  localparam int CF_WATCHDOG_LO = 16;
  localparam int CF_DOMAIN_LO   = 56;
  localparam int CF_WRITE       = 63;

  // Barrier operand
  localparam int BR_ID_LO    = 0;
  localparam int BR_COUNT_LO = 8;
  localparam int BR_LAST     = 32;

  // Configuration reset values
  localparam logic [LIMIT_W-1:0]    LIMIT_RESET    = 5'd16;
  localparam logic [WEIGHT_W-1:0]   WEIGHT_RESET   = 4'd1;
  localparam logic [WATCHDOG_W-1:0] WATCHDOG_RESET = 16'd1000;

  // Watchdog tick: ref_clk cycles per 1 us tick
  localparam int TICK_DIVIDE = 100;

  // Address hashes: bank, set and tag give back the line address
  function automatic logic [LOCK_TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    return line[LINE_W-1:6];
  endfunction

  function automatic logic [BANK_W-1:0] line_bank(input logic [LINE_W-1:0] line);
    logic [LOCK_TAG_W-1:0] tag;
    logic [BANK_W-1:0] fold;
    tag = line[LINE_W-1:6];
    fold = '0;
    for (int i = 0; i < LOCK_TAG_W; i += BANK_W)
      fold ^= tag[i +: BANK_W];
    return line[1:0] ^ fold;
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
    logic [LOCK_TAG_W-1:0] tag;
    logic [SET_W-1:0] fold;
    tag = line[LINE_W-1:6];
    fold = '0;
    for (int i = 0; i < LOCK_TAG_W; i += SET_W)
      fold ^= tag[i +: SET_W];
    return line[5:2] ^ fold;
  endfunction

  function automatic logic line_lane(input logic [LINE_W-1:0] line);
    return ^line;
  endfunction

  function automatic logic [LINE_W-1:0] line_from_hash(input logic [BANK_W-1:0] bank,
                                                       input logic [SET_W-1:0] set,
                                                       input logic [LOCK_TAG_W-1:0] tag);
    logic [BANK_W-1:0] bank_fold;
    logic [SET_W-1:0] set_fold;
    bank_fold = '0;
    set_fold = '0;
    for (int i = 0; i < LOCK_TAG_W; i += BANK_W)
      bank_fold ^= tag[i +: BANK_W];
    for (int i = 0; i < LOCK_TAG_W; i += SET_W)
      set_fold ^= tag[i +: SET_W];
    return {tag, set ^ set_fold, bank ^ bank_fold};
  endfunction

endpackage
