// Head buffer of one domain

module amo_bank_head
  import stoat_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // New entry
  input  logic                    load,
  input  logic [ENTRY_W-1:0]      load_entry,
  input  logic [SET_W-1:0]        load_set,
  input  logic                    load_lane,

  // Lock-row lookup
  output logic                    lookup_request,
  output logic [SET_W-1:0]        lookup_set,
  output logic [LOCK_TAG_W-1:0]   lookup_tag,
  input  logic                    lookup_issue,
  input  logic                    result_valid,
  input  logic [LOCK_WAYS-1:0]    result_match,

  // Oldest entry leaving, and the way it took
  input  logic                    dequeue,
  input  logic                    allocate,
  input  logic [LOCK_WAYS-1:0]    allocate_way,

  // Oldest entry
  output logic [$clog2(HEAD_DEPTH+1)-1:0] count,
  output logic                    oldest_valid,
  output logic                    oldest_ready,
  output logic [ENTRY_W-1:0]      oldest_entry,
  output logic [SET_W-1:0]        oldest_set,
  output logic [LOCK_SETS-1:0]    oldest_set_select,
  output logic                    oldest_lane,
  output logic [LOCK_WAYS-1:0]    oldest_match,
  output logic                    oldest_acquire,
  output logic                    oldest_cas,
  output logic                    oldest_barrier
);

  localparam int HEAD_COUNT_W = $clog2(HEAD_DEPTH + 1);
  localparam int INDEX_W = (HEAD_DEPTH > 1) ? $clog2(HEAD_DEPTH) : 1;

  typedef enum logic [1:0] {
    LOOKUP_WAIT,
    LOOKUP_FLIGHT,
    LOOKUP_DONE
  } lookup_state_e;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [SET_W-1:0]   set;
    logic               lane;
    logic               acquire;
    logic               cas;
    logic               barrier;
  } slot_t;

  slot_t [HEAD_DEPTH-1:0]               slot;
  slot_t                                slot_load;
  slot_t                                oldest;
  lookup_state_e [HEAD_DEPTH-1:0]       state;
  logic [HEAD_DEPTH-1:0][LOCK_WAYS-1:0] match;
  logic [HEAD_DEPTH-1:0]                occupied;

  logic [INDEX_W-1:0]  read_index;
  logic [INDEX_W-1:0]  write_index;
  logic                pick_found;
  logic [INDEX_W-1:0]  pick_index;
  logic [OPCODE_W-1:0] load_opcode;
  logic                payload_clock;

  // Step an index round the buffer
  function automatic logic [INDEX_W-1:0] index_after(input logic [INDEX_W-1:0] index, input int steps);
    return INDEX_W'((int'(index) + steps) % HEAD_DEPTH);
  endfunction

  // Decode the new entry
  assign load_opcode = load_entry[EN_OPCODE_LO +: OPCODE_W];
  assign slot_load.entry = load_entry;
  assign slot_load.set = load_set;
  assign slot_load.lane = load_lane;
  assign slot_load.acquire = (load_opcode == OP_ACQ);
  assign slot_load.cas = (load_opcode == OP_CAS128);
  assign slot_load.barrier = (load_opcode == OP_BARRIVE) || (load_opcode == OP_BPOLL);

  // Append behind the last entry; the queue loads only into a free slot
  always_comb begin
    write_index = read_index;
    for (int a = 0; a < HEAD_DEPTH; a++) begin
      if (HEAD_COUNT_W'(a) == count)
        write_index = index_after(read_index, a);
    end
  end

  always_comb begin
    occupied = '0;
    for (int a = 0; a < HEAD_DEPTH; a++) begin
      if (HEAD_COUNT_W'(a) < count)
        occupied[index_after(read_index, a)] = 1'b1;
    end
  end

  // Pick the oldest entry that waits for its lookup, else the new one
  always_comb begin
    pick_found = 1'b0;
    pick_index = '0;
    for (int a = HEAD_DEPTH - 1; a >= 0; a--) begin
      if ((HEAD_COUNT_W'(a) < count) && (state[index_after(read_index, a)] == LOOKUP_WAIT)) begin
        pick_found = 1'b1;
        pick_index = index_after(read_index, a);
      end
    end
  end

  always_comb begin
    lookup_request = pick_found || load;
    lookup_set = load_set;
    lookup_tag = line_tag(load_entry[EN_LINE_LO +: LINE_W]);
    if (pick_found) begin
      lookup_set = slot[pick_index].set;
      lookup_tag = line_tag(slot[pick_index].entry[EN_LINE_LO +: LINE_W]);
    end
  end

  // Track each entry's lookup in place
  // An allocation by the oldest entry rewrites one way of its row, so every
  // younger entry of that set compares that way again.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_index <= '0;
      state <= '0;
    end else begin
      count <= count - HEAD_COUNT_W'(dequeue) + HEAD_COUNT_W'(load);
      if (dequeue)
        read_index <= index_after(read_index, 1);
      for (int k = 0; k < HEAD_DEPTH; k++) begin
        if (result_valid && (state[k] == LOOKUP_FLIGHT))
          state[k] <= LOOKUP_DONE;
        if (lookup_issue && pick_found && (pick_index == INDEX_W'(k)))
          state[k] <= LOOKUP_FLIGHT;
        if (load && (write_index == INDEX_W'(k)))
          state[k] <= (lookup_issue && !pick_found) ? LOOKUP_FLIGHT : LOOKUP_WAIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HEAD_DEPTH; k++) begin
      logic [LOCK_WAYS-1:0] match_next;
      logic same_line;
      match_next = match[k];
      if (result_valid && (state[k] == LOOKUP_FLIGHT))
        match_next = result_match;
      same_line = (line_tag(slot[k].entry[EN_LINE_LO +: LINE_W]) == line_tag(oldest.entry[EN_LINE_LO +: LINE_W]));
      if (allocate && occupied[k] && (read_index != INDEX_W'(k)) && (slot[k].set == oldest.set))
        match_next = (match_next & ~allocate_way) | (allocate_way & {LOCK_WAYS{same_line}});
      match[k] <= match_next;
    end
  end

  // Keep the oldest entry's set as a one-hot select for the lock-row read
  // This register sits at the start of the grant loop, so it is loaded from
  // the slots rather than decoded through the read index.
  always_ff @(posedge clk) begin
    logic [INDEX_W-1:0] next_index;
    next_index = index_after(read_index, 1);
    if (reset)
      oldest_set_select <= '0;
    else if (dequeue && (count > HEAD_COUNT_W'(1)))
      oldest_set_select <= LOCK_SETS'(1) << slot[next_index].set;
    else if (load && (count == HEAD_COUNT_W'(dequeue)))
      oldest_set_select <= LOCK_SETS'(1) << load_set;
  end

  // Gate the payload; it changes only on load
  stoat_icg u_payload_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (test_enable),
    .gclk        (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    for (int k = 0; k < HEAD_DEPTH; k++) begin
      if (write_index == INDEX_W'(k))
        slot[k] <= slot_load;
    end
  end

  // Present the oldest entry
  assign oldest = slot[read_index];
  assign oldest_valid = (count != '0);
  assign oldest_ready = (state[read_index] == LOOKUP_DONE);
  assign oldest_entry = oldest.entry;
  assign oldest_set = oldest.set;
  assign oldest_lane = oldest.lane;
  assign oldest_match = match[read_index];
  assign oldest_acquire = oldest.acquire;
  assign oldest_cas = oldest.cas;
  assign oldest_barrier = oldest.barrier;

endmodule
