// Ingress port buffer

module stoat_ing_port
  import stoat_pkg::*;
#(
  localparam int FLIT_W = RQ_OPERAND_LO + 64
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Mesh request port
  input  logic              mreq_valid,
  input  logic [FLIT_W-1:0] mreq_flit,
  output logic              mreq_credit,

  // Oldest flit toward decode
  output logic              head_valid,
  output logic              head_triple,
  output logic [FLIT_W-1:0] head_flit,
  output logic [BANK_W-1:0] head_bank,
  input  logic              head_pop
);

  localparam int PTR_W = $clog2(MREQ_BUF_DEPTH);
  localparam int FILL_W = $clog2(MREQ_BUF_DEPTH + 1);
  localparam int OWED_W = $clog2(MREQ_BUF_DEPTH + 1);

  logic              port_valid;
  logic [FLIT_W-1:0] port_flit;
  logic [BANK_W-1:0] port_bank;
  logic [FLIT_W-1:0] store [MREQ_BUF_DEPTH];
  logic [BANK_W-1:0] store_bank [MREQ_BUF_DEPTH];
  logic [PTR_W-1:0]  write_pointer;
  logic [PTR_W-1:0]  read_pointer;
  logic [FILL_W-1:0] count;
  logic [OWED_W-1:0] credits_owed;
  logic              push;
  logic              pop_store;

  // Port flop; a valid during reset is ignored
  always_ff @(posedge clk) begin
    port_valid <= mreq_valid & ~reset;
    port_flit <= mreq_flit;
  end

  // Hash the bank as the flit arrives, so a stored flit has it ready
  assign port_bank = line_bank(port_flit[RQ_ADDR_LO + 6 +: LINE_W]);

  // Present the oldest flit, the port flop when the store is empty
  assign head_valid = (count != '0) | port_valid;
  assign head_flit = (count != '0) ? store[read_pointer] : port_flit;
  assign head_bank = (count != '0) ? store_bank[read_pointer] : port_bank;

  // Tell decode when a CAS128 triple is complete
  assign head_triple = ({1'b0, count} + {{FILL_W{1'b0}}, port_valid}) >= (FILL_W + 1)'(3);

  // Keep the port flop unless decode takes it straight
  assign push = port_valid & ~((count == '0) & head_pop);
  assign pop_store = head_pop & (count != '0);

  // Store entries, each behind its own clock gate. The place at the write pointer is
  // always free, so it takes every arriving flit and the gate needs no decode result.
  for (genvar i = 0; i < MREQ_BUF_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = port_valid & (write_pointer == PTR_W'(i));

    stoat_icg u_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [FLIT_W-1:0] word;
    logic [BANK_W-1:0] bank;

    always_ff @(posedge entry_clk) begin
      word <= port_flit;
      bank <= port_bank;
    end

    assign store[i] = word;
    assign store_bank[i] = bank;
  end

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop_store)
        read_pointer <= read_pointer + 1'b1;
      count <= count + FILL_W'(push) - FILL_W'(pop_store);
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
