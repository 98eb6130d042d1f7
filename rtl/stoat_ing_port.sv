// Ingress port buffer

module stoat_ing_port
  import stoat_pkg::*;
#(
  localparam int FLIT_W = RQ_OPERAND_LO + 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Mesh request port
  input  logic                mreq_valid,
  input  logic [FLIT_W-1:0]   mreq_flit,
  output logic                mreq_credit,

  // Oldest flit toward decode, with its class worked out ahead
  output logic                head_valid,
  output logic                head_triple,
  output logic [FLIT_W-1:0]   head_flit,
  output logic [BANK_W-1:0]   head_bank,
  output logic [DOMAIN_W-1:0] head_domain,
  output logic                head_cas,
  output logic                head_rel,
  output logic                head_config,
  output logic                head_error,
  input  logic                head_pop
);

  localparam int FILL_W = $clog2(MREQ_BUF_DEPTH + 1);
  localparam int OWED_W = $clog2(MREQ_BUF_DEPTH + 1);
  localparam int CLASS_W = BANK_W + DOMAIN_W + 4;

  logic                port_valid;
  logic [FLIT_W-1:0]   port_flit;
  logic [CLASS_W-1:0]  port_class;
  logic [FILL_W-1:0]   count;
  logic [FILL_W-1:0]   count_next;
  logic                stored;
  logic                class_stored;
  logic [MREQ_BUF_DEPTH-1:0] write_select;
  logic [MREQ_BUF_DEPTH-1:0] read_select;
  logic [MREQ_BUF_DEPTH-1:0] class_select;
  logic                push;
  logic                pop_store;
  logic [OWED_W-1:0]   credits_owed;

  // Classify the flit at the pins, so the port flop holds its class with it
  // Decode then starts from class registers instead of decoding the flit.
  logic [CLASS_W-1:0]  arrive_class;
  logic [OPCODE_W-1:0] opcode;
  logic [63:0]         operand;
  logic                config_bad;
  logic                cas_misaligned;
  logic                barrier_empty;
  logic                class_cas;
  logic                class_rel;
  logic                class_config;
  logic                class_error;

  assign opcode = mreq_flit[RQ_OPCODE_LO +: OPCODE_W];
  assign operand = mreq_flit[RQ_OPERAND_LO +: 64];
  assign config_bad = (operand[CF_LIMIT_LO +: LIMIT_W] == '0)
                    | (operand[CF_LIMIT_LO +: LIMIT_W] > LIMIT_W'(QUEUE_DEPTH))
                    | (operand[CF_WEIGHT_LO +: WEIGHT_W] == '0)
                    | (operand[CF_WATCHDOG_LO +: WATCHDOG_W] == '0);
  assign cas_misaligned = mreq_flit[RQ_ADDR_LO +: 4] != 4'd0;
  assign barrier_empty = operand[BR_COUNT_LO +: COUNT_W] == '0;

  assign class_cas = opcode == OP_CAS128;
  assign class_rel = opcode == OP_REL;
  assign class_config = opcode == OP_CONFIG;
  assign class_error = (opcode == OP_UNUSED)
                     | (class_cas & cas_misaligned)
                     | ((opcode == OP_BARRIVE) & barrier_empty)
                     | (class_config & operand[CF_WRITE] & config_bad);

  assign arrive_class = {line_bank(mreq_flit[RQ_ADDR_LO + 6 +: LINE_W]),
                         mreq_flit[RQ_DOMAIN_LO +: DOMAIN_W],
                         class_cas, class_rel, class_config, class_error};

  // Port flop; a valid during reset is ignored
  always_ff @(posedge clk) begin
    port_valid <= mreq_valid & ~reset;
    port_flit <= mreq_flit;
    port_class <= arrive_class;
  end

  // Store entries, each behind its own clock gate. The place at the write pointer is
  // always free, so it takes every arriving flit and the gate needs no decode result.
  logic [FLIT_W-1:0]  store_flit [MREQ_BUF_DEPTH];
  logic [CLASS_W-1:0] store_class [MREQ_BUF_DEPTH];

  for (genvar i = 0; i < MREQ_BUF_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [FLIT_W-1:0]  word;
    logic [CLASS_W-1:0] class_bits;

    stoat_icg u_gate (
      .clk         (clk),
      .enable      ((port_valid & write_select[i]) | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= port_flit;
      class_bits <= port_class;
    end

    assign store_flit[i] = word;
    assign store_class[i] = class_bits;
  end

  // Present the oldest flit, the port flop when the store is empty
  // The read select is a register, one-hot, and the oldest flit's class has a
  // register of its own, so the class is ready at the start of the cycle.
  logic [FLIT_W-1:0]  oldest_flit;
  logic [CLASS_W-1:0] oldest_class;
  logic [CLASS_W-1:0] head_class;

  always_comb begin
    oldest_flit = '0;
    for (int i = 0; i < MREQ_BUF_DEPTH; i++) begin
      if (read_select[i]) begin
        oldest_flit = oldest_flit | store_flit[i];
      end
    end
  end

  // Work out the oldest class for a kept and a popped head before decode decides
  // An entry written in this cycle gives the port flop's class.
  logic [MREQ_BUF_DEPTH-1:0] class_after;
  logic [CLASS_W-1:0]        class_kept;
  logic [CLASS_W-1:0]        class_popped;

  assign class_after = {class_select[MREQ_BUF_DEPTH-2:0], class_select[MREQ_BUF_DEPTH-1]};

  always_comb begin
    class_kept = '0;
    class_popped = '0;
    for (int i = 0; i < MREQ_BUF_DEPTH; i++) begin
      if (class_select[i]) begin
        class_kept = (port_valid & write_select[i]) ? port_class : store_class[i];
      end
      if (class_after[i]) begin
        class_popped = (port_valid & write_select[i]) ? port_class : store_class[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    oldest_class <= pop_store ? class_popped : class_kept;
  end

  assign head_valid = stored | port_valid;
  assign head_flit = stored ? oldest_flit : port_flit;
  assign head_class = class_stored ? oldest_class : port_class;
  assign {head_bank, head_domain, head_cas, head_rel, head_config, head_error} = head_class;

  // Tell decode when a CAS128 triple is complete
  assign head_triple = ({1'b0, count} + {{FILL_W{1'b0}}, port_valid}) >= (FILL_W + 1)'(3);

  // Keep the port flop unless decode takes it straight
  assign push = port_valid & ~(~stored & head_pop);
  assign pop_store = head_pop & stored;
  assign count_next = count + FILL_W'(push) - FILL_W'(pop_store);

  // Pointers, one-hot, and fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= MREQ_BUF_DEPTH'(1);
      read_select <= MREQ_BUF_DEPTH'(1);
      class_select <= MREQ_BUF_DEPTH'(1);
      count <= '0;
      stored <= 1'b0;
      class_stored <= 1'b0;
    end else begin
      if (push)
        write_select <= {write_select[MREQ_BUF_DEPTH-2:0], write_select[MREQ_BUF_DEPTH-1]};
      if (pop_store) begin
        read_select <= {read_select[MREQ_BUF_DEPTH-2:0], read_select[MREQ_BUF_DEPTH-1]};
        class_select <= {class_select[MREQ_BUF_DEPTH-2:0], class_select[MREQ_BUF_DEPTH-1]};
      end
      count <= count_next;
      stored <= count_next != '0;
      class_stored <= count_next != '0;
    end
  end

  // Return one credit per cycle, one per free place, only after reset. A place freed
  // this cycle is credited in the next unless an older one is still owed, so the round
  // trip is 3 cycles and one place is spare.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= OWED_W'(MREQ_BUF_DEPTH);
      mreq_credit <= 1'b0;
    end else begin
      credits_owed <= head_pop ? credits_owed : (credits_owed - OWED_W'(credits_owed != '0));
      mreq_credit <= head_pop | (credits_owed != '0);
    end
  end

endmodule
