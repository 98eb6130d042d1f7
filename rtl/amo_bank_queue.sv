// Bank pending queues

module amo_bank_queue
  import stoat_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Registered bank bus
  input  logic                   in_request,
  input  logic                   in_beat,
  input  logic [DOMAIN_W-1:0]    in_domain,
  input  logic [ENTRY_W-1:0]     in_entry,

  // Head buffer state
  input  logic [NUM_DOMAINS-1:0][$clog2(HEAD_DEPTH+1)-1:0] head_count,
  input  logic [NUM_DOMAINS-1:0] stage_request,

  // CAS128 head leaving by grant or timeout
  input  logic                   cas_grant,
  input  logic                   cas_timeout,
  input  logic [DOMAIN_W-1:0]    cas_domain,

  // New head entry, by bypass or refill
  output logic                   new_valid,
  output logic [DOMAIN_W-1:0]    new_domain,
  output logic [ENTRY_W-1:0]     new_entry,
  output logic [SET_W-1:0]       new_set,
  output logic                   new_lane,

  // CAS128 data beats
  output logic [NUM_DOMAINS-1:0] staged,
  output logic [ENTRY_W-1:0]     staged_beat,
  output logic [ENTRY_W-1:0]     read_beat
);

  localparam int SLOT_W  = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int HEAD_COUNT_W = $clog2(HEAD_DEPTH + 1);
  localparam int HALF_W  = ENTRY_W / 2;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_LOADING,
    STAGE_LOADED
  } stage_state_e;

  logic [NUM_DOMAINS-1:0][SLOT_W-1:0]  write_pointer;
  logic [NUM_DOMAINS-1:0][SLOT_W-1:0]  read_pointer;
  logic [NUM_DOMAINS-1:0][QUEUE_COUNT_W-1:0] queue_count;
  logic [NUM_DOMAINS-1:0][1:0]         beats_left;

  logic                  refill_landing;
  logic [DOMAIN_W-1:0]   refill_domain;
  logic                  beat_pending;
  logic [DOMAIN_W-1:0]   beat_domain;
  stage_state_e          stage_state;
  logic [DOMAIN_W-1:0]   stage_domain;

  logic                  bypass;
  logic                  enqueue;
  logic                  new_cas;
  logic [ENTRY_W-1:0]    read_data;
  logic [NUM_DOMAINS-1:0] refill_request;
  logic [NUM_DOMAINS-1:0] refill_grant;
  logic [NUM_DOMAINS-1:0] stage_candidate;
  logic [NUM_DOMAINS-1:0] stage_grant;
  logic                  read_stage;
  logic                  read_refill;
  logic                  read_any;
  logic [NUM_DOMAINS-1:0] read_select;
  logic [DOMAIN_W-1:0]   read_domain;
  logic [SLOT_W-1:0]     read_slot;
  logic [DOMAIN_W-1:0]   stage_pick;
  logic [DOMAIN_W-1:0]   refill_pick;
  logic                  stage_clock;
  logic                  stage_open;
  logic                  stage_direct;
  logic                  first_beat;

  // Bypass an empty queue into a free head entry
  assign bypass = in_request
               && (queue_count[in_domain] == '0)
               && (beats_left[in_domain] == 2'd0)
               && (head_count[in_domain] < HEAD_COUNT_W'(HEAD_DEPTH))
               && !refill_landing;
  assign enqueue = (in_request && !bypass) || in_beat;

  // Select the new head entry
  assign new_valid = refill_landing || bypass;
  assign new_domain = refill_landing ? refill_domain : in_domain;
  assign new_entry = refill_landing ? read_data : in_entry;
  assign new_set = line_set(new_entry[EN_LINE_LO +: LINE_W]);
  assign new_lane = line_lane(new_entry[EN_LINE_LO +: LINE_W]);
  assign new_cas = (new_entry[EN_OPCODE_LO +: OPCODE_W] == OP_CAS128);

  // Take the staging register when free, or from a holder that cannot use it
  // The register only copies the first beat, which stays queued, so a head
  // that waits on a lock never keeps another domain's CAS128 from staging.
  assign stage_open = (stage_state == STAGE_IDLE)
                   || ((stage_state == STAGE_LOADED) && !stage_request[stage_domain]);

  // Stage a first beat straight from the bus behind a bypassed CAS128 head
  assign first_beat = in_beat && (beats_left[in_domain] == 2'd2) && (queue_count[in_domain] == '0);
  assign stage_direct = first_beat && (stage_state == STAGE_IDLE);

  // Find refill and staging candidates
  // A CAS128 head stops refills until its two beats have been read.
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      logic landing_here;
      landing_here = refill_landing && (refill_domain == DOMAIN_W'(d));
      refill_request[d] = (queue_count[d] != '0)
                       && (beats_left[d] == 2'd0)
                       && !(landing_here && new_cas)
                       && ((head_count[d] + HEAD_COUNT_W'(landing_here)) < HEAD_COUNT_W'(HEAD_DEPTH));
      stage_candidate[d] = stage_request[d]
                        && stage_open
                        && !staged[d]
                        && (beats_left[d] == 2'd2)
                        && (queue_count[d] >= QUEUE_COUNT_W'(2));
    end
  end

  amo_bank_arbiter u_stage_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (stage_candidate),
    .advance (read_stage),
    .grant   (stage_grant)
  );

  amo_bank_arbiter u_refill_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (refill_request),
    .advance (read_refill),
    .grant   (refill_grant)
  );

  // Give the read port to the second beat, then staging, then refill
  assign read_stage = !beat_pending && !stage_direct && (stage_candidate != '0);
  assign read_refill = !beat_pending && (stage_candidate == '0) && (refill_request != '0);
  assign read_any = beat_pending || read_stage || read_refill;
  assign read_select = read_stage ? stage_grant : refill_grant;

  always_comb begin
    stage_pick = '0;
    refill_pick = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (stage_grant[d])
        stage_pick = DOMAIN_W'(d);
      if (refill_grant[d])
        refill_pick = DOMAIN_W'(d);
    end
  end

  always_comb begin
    read_domain = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (read_select[d])
        read_domain = DOMAIN_W'(d);
    end
    if (beat_pending)
      read_domain = beat_domain;
  end

  // Queue storage, low and high halves of each entry
  stoat_rf128x64 u_queue_low (
    .clk     (clk),
    .rd_en   (read_any),
    .rd_addr ({read_domain, read_slot}),
    .rd_data (read_data[HALF_W-1:0]),
    .wr_en   (enqueue),
    .wr_addr ({in_domain, write_pointer[in_domain]}),
    .wr_data (in_entry[HALF_W-1:0]),
    .wr_mask ({HALF_W{1'b1}})
  );

  stoat_rf128x64 u_queue_high (
    .clk     (clk),
    .rd_en   (read_any),
    .rd_addr ({read_domain, read_slot}),
    .rd_data (read_data[ENTRY_W-1:HALF_W]),
    .wr_en   (enqueue),
    .wr_addr ({in_domain, write_pointer[in_domain]}),
    .wr_data (in_entry[ENTRY_W-1:HALF_W]),
    .wr_mask ({HALF_W{1'b1}})
  );

  // Read the second beat behind the first, which is still queued
  assign read_slot = read_pointer[read_domain] + SLOT_W'(beat_pending);

  assign read_beat = read_data;

  // Move pointers and counts
  // A timed-out CAS128 drops the beats that are still queued.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      beats_left <= '0;
    end else begin
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        logic write_here;
        logic read_here;
        logic drop_here;
        logic [QUEUE_COUNT_W-1:0] count_next;
        logic [SLOT_W-1:0] read_next;
        write_here = enqueue && (in_domain == DOMAIN_W'(d));
        read_here = (beat_pending || read_refill) && (read_domain == DOMAIN_W'(d));
        drop_here = cas_timeout && (cas_domain == DOMAIN_W'(d));
        count_next = queue_count[d] + QUEUE_COUNT_W'(write_here) - QUEUE_COUNT_W'(read_here);
        read_next = read_pointer[d] + SLOT_W'(read_here);
        if (read_here && beat_pending) begin
          count_next = count_next - QUEUE_COUNT_W'(1);
          read_next = read_next + SLOT_W'(1);
        end
        if (drop_here) begin
          count_next = count_next - QUEUE_COUNT_W'(beats_left[d]);
          read_next = read_next + SLOT_W'(beats_left[d]);
        end
        queue_count[d] <= count_next;
        read_pointer[d] <= read_next;
        if (write_here)
          write_pointer[d] <= write_pointer[d] + 1'b1;
        if (drop_here)
          beats_left[d] <= 2'd0;
        else if (new_valid && new_cas && (new_domain == DOMAIN_W'(d)))
          beats_left[d] <= 2'd2;
        else if (read_here && beat_pending)
          beats_left[d] <= 2'd0;
      end
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_landing <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      refill_landing <= read_refill;
      beat_pending <= cas_grant;
    end
  end

  always_ff @(posedge clk) begin
    refill_domain <= refill_pick;
    beat_domain <= cas_domain;
  end

  // Stage the first beat of the oldest ready CAS128
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_state <= STAGE_IDLE;
      stage_domain <= '0;
    end else if (stage_direct) begin
      stage_state <= STAGE_LOADED;
      stage_domain <= in_domain;
    end else if (read_stage) begin
      stage_state <= STAGE_LOADING;
      stage_domain <= stage_pick;
    end else if ((stage_state != STAGE_IDLE)
                 && (cas_grant || cas_timeout)
                 && (cas_domain == stage_domain)) begin
      stage_state <= STAGE_IDLE;
    end else if (stage_state == STAGE_LOADING) begin
      stage_state <= STAGE_LOADED;
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++)
      staged[d] = (stage_state == STAGE_LOADED) && (stage_domain == DOMAIN_W'(d));
  end

  stoat_icg u_stage_gate (
    .clk         (clk),
    .enable      ((stage_state == STAGE_LOADING) || stage_direct || reset),
    .test_enable (test_enable),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_beat <= (stage_state == STAGE_LOADING) ? read_data : in_entry;
  end

endmodule
