// LLC command queue of one lane

module amo_fop_llc_queue
  import stoat_pkg::*;
#(
  localparam int BEAT_W    = LLC_TAG_W + 1 + 1 + 64,
  localparam int RD_ADDR_W = ADDR_W - 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // Reads from the lane register
  output logic                 space_single,
  output logic                 space_double,
  input  logic                 read_push,
  input  logic                 read_double,
  input  logic [LLC_TAG_W-1:0] read_tag,
  input  logic [RD_ADDR_W-1:0] read_address,

  // Write-back beats from the ALU: {data, last, word, tag}
  input  logic                 beat0_push,
  input  logic [BEAT_W-1:0]    beat0_command,
  input  logic                 beat1_push,
  input  logic [BEAT_W-1:0]    beat1_command,

  // LLC request port
  output logic                 llcq_valid,
  output logic [LLC_W-1:0]     llcq_flit,
  input  logic                 llcq_credit
);

  // Beat fields
  localparam int WORD_BIT = LLC_TAG_W;
  localparam int LAST_BIT = WORD_BIT + 1;
  localparam int DATA_LO  = LAST_BIT + 1;

  // Every queued read holds at least two places, so half the places hold every read
  localparam int READ_DEPTH   = LLC_CMD_DEPTH / 2;
  localparam int BEAT_DEPTH   = LLC_CMD_DEPTH;
  localparam int STAMP_W      = $clog2(BEAT_DEPTH) + 2;
  localparam int READ_W       = STAMP_W + LLC_TAG_W + RD_ADDR_W;
  localparam int READ_PTR_W   = $clog2(READ_DEPTH);
  localparam int BEAT_PTR_W   = $clog2(BEAT_DEPTH);
  localparam int OCCUPANCY_W  = $clog2(LLC_CMD_DEPTH) + 1;
  localparam int READ_COUNT_W = READ_PTR_W + 1;
  localparam int CREDIT_W     = $clog2(MAX_LINK_CREDITS + 1);

  logic [READ_W-1:0]       reads [READ_DEPTH];
  logic [READ_PTR_W-1:0]   read_head;
  logic [READ_COUNT_W-1:0] read_count;
  logic [BEAT_W-1:0]       beats [BEAT_DEPTH];
  logic [BEAT_PTR_W-1:0]   beat_head;
  logic [OCCUPANCY_W-1:0]  beat_count;
  logic [STAMP_W-1:0]      beats_pushed;
  logic [STAMP_W-1:0]      beats_sent;
  logic [OCCUPANCY_W-1:0]  used;
  logic                    credit_sampled;
  logic [CREDIT_W-1:0]     credits;

  logic                    read_empty;
  logic [READ_W-1:0]       read_new;
  logic [READ_W-1:0]       read_first;
  logic [STAMP_W-1:0]      beats_ahead;
  logic                    read_ready;
  logic                    beat_ready;
  logic                    send;
  logic                    send_read;
  logic                    send_beat;
  logic                    read_bypass;
  logic                    read_written;
  logic [BEAT_W-1:0]       beat_first;
  logic [LLC_W-1:0]        flit;
  logic [READ_PTR_W-1:0]   read_tail;
  logic [BEAT_PTR_W-1:0]   beat0_index;
  logic [BEAT_PTR_W-1:0]   beat1_index;
  logic [READ_W-1:0]       read_bus;
  logic [BEAT_W-1:0]       beat0_bus;
  logic [BEAT_W-1:0]       beat1_bus;
  logic [LLC_W-1:0]        flit_bus;
  logic [1:0]              sent_total;

  // Check places, write-back reservations included
  assign space_single = (used <= OCCUPANCY_W'(LLC_CMD_DEPTH - 2));
  assign space_double = (used <= OCCUPANCY_W'(LLC_CMD_DEPTH - 3));

  // Stamp each read with the beats queued before it
  // Beats queued in the same cycle count as younger than the read.
  assign read_new = {beats_pushed, read_tag, read_address};

  // Look at the oldest read, a new one passing an empty read FIFO
  assign read_empty = (read_count == '0);
  assign read_first = read_empty ? read_new : reads[read_head];
  assign beat_first = beats[beat_head];
  assign beat_ready = (beat_count != '0);

  // Let a read leave once no older beat stays behind
  // A beat may pass an older read: that read is always of another line,
  // because a line stays held until its last beat is queued. Beats that
  // passed make the difference negative, by at most READ_DEPTH, so one
  // bit above the beat count holds the sign.
  assign beats_ahead = read_first[LLC_TAG_W + RD_ADDR_W +: STAMP_W] - beats_sent;
  assign read_ready  = (!read_empty || read_push) &&
                       (beats_ahead[STAMP_W-1] || (beats_ahead == '0) ||
                        ((beats_ahead == STAMP_W'(1)) && beat_ready));

  // Send the oldest beat and the oldest ready read in one flit
  assign send      = (credits != '0) && (beat_ready || read_ready);
  assign send_beat = send && beat_ready;
  assign send_read = send && read_ready;

  assign read_bypass  = read_empty && read_push && send_read;
  assign read_written = read_push && !read_bypass;
  assign sent_total   = {1'b0, send_read} + {1'b0, send_beat};

  // Build the flit, write-back applied first at the LLC
  always_comb begin
    flit = '0;
    flit[LQ_RD_VALID] = send_read;
    flit[LQ_RD_TAG_LO +: LLC_TAG_W] = send_read ? read_first[RD_ADDR_W +: LLC_TAG_W] : '0;
    flit[LQ_RD_ADDR_LO +: RD_ADDR_W] = send_read ? read_first[RD_ADDR_W-1:0] : '0;
    flit[LQ_WB_VALID] = send_beat;
    flit[LQ_WB_TAG_LO +: LLC_TAG_W] = send_beat ? beat_first[LLC_TAG_W-1:0] : '0;
    flit[LQ_WB_WORD] = send_beat && beat_first[WORD_BIT];
    flit[LQ_WB_LAST] = send_beat && beat_first[LAST_BIT];
    flit[LQ_WB_DATA_LO +: 64] = send_beat ? beat_first[DATA_LO +: 64] : '0;
  end

  // Place new commands at the tails
  assign read_tail   = read_head + read_count[READ_PTR_W-1:0];
  assign beat0_index = beat_head + beat_count[BEAT_PTR_W-1:0];
  assign beat1_index = beat0_index + BEAT_PTR_W'(beat0_push);

  // Clear the shared write buses during reset
  assign read_bus  = reset ? '0 : read_new;
  assign beat0_bus = reset ? '0 : beat0_command;
  assign beat1_bus = reset ? '0 : beat1_command;

  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read
    logic              entry_clk;
    logic [READ_W-1:0] stored;

    stoat_icg u_icg (
      .clk         (clk),
      .enable      ((read_written && (read_tail == READ_PTR_W'(i))) || reset),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= read_bus;
    end

    assign reads[i] = stored;
  end

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
    logic              entry_clk;
    logic              write_beat0;
    logic              write_beat1;
    logic [BEAT_W-1:0] stored;

    assign write_beat0 = beat0_push && (beat0_index == BEAT_PTR_W'(i));
    assign write_beat1 = beat1_push && (beat1_index == BEAT_PTR_W'(i));

    stoat_icg u_icg (
      .clk         (clk),
      .enable      (write_beat0 || write_beat1 || reset),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_beat0)
        stored <= beat0_bus;
      else
        stored <= beat1_bus;
    end

    assign beats[i] = stored;
  end

  // Update pointers, places in use and LLC credits
  always_ff @(posedge clk) begin
    if (reset) begin
      read_head <= '0;
      read_count <= '0;
      beat_head <= '0;
      beat_count <= '0;
      beats_pushed <= '0;
      beats_sent <= '0;
      used <= '0;
      credit_sampled <= 1'b0;
      credits <= '0;
    end else begin
      if (send_read && !read_empty)
        read_head <= read_head + 1'b1;
      read_count <= read_count + READ_COUNT_W'(read_written) - READ_COUNT_W'(send_read && !read_empty);
      if (send_beat)
        beat_head <= beat_head + 1'b1;
      beat_count <= beat_count + OCCUPANCY_W'(beat0_push) + OCCUPANCY_W'(beat1_push) - OCCUPANCY_W'(send_beat);
      beats_pushed <= beats_pushed + STAMP_W'(beat0_push) + STAMP_W'(beat1_push);
      beats_sent <= beats_sent + STAMP_W'(send_beat);
      used <= used + (read_push ? (read_double ? OCCUPANCY_W'(3) : OCCUPANCY_W'(2)) : '0)
              - OCCUPANCY_W'(sent_total);
      credit_sampled <= llcq_credit;
      credits <= credits + CREDIT_W'(credit_sampled) - CREDIT_W'(send);
    end
  end

  // Drive the port flop
  logic flit_clk;

  assign flit_bus = reset ? '0 : flit;

  stoat_icg u_flit_icg (
    .clk         (clk),
    .enable      (send || reset),
    .test_enable (test_enable),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    llcq_flit <= flit_bus;
  end

  always_ff @(posedge clk) begin
    if (reset)
      llcq_valid <= 1'b0;
    else
      llcq_valid <= send;
  end

endmodule
