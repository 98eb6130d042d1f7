// Ordered LLC command queue of one lane

module amo_fop_llc_queue
  import stoat_pkg::*;
#(
  localparam int COMMAND_W = 1 + LLC_TAG_W + 1 + 1 + 64
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // Reads from the lane register
  output logic                 space_single,
  output logic                 space_double,
  input  logic                 read_push,
  input  logic                 read_double,
  input  logic [COMMAND_W-1:0] read_command,

  // Write-back beats from the ALU
  input  logic                 beat0_push,
  input  logic [COMMAND_W-1:0] beat0_command,
  input  logic                 beat1_push,
  input  logic [COMMAND_W-1:0] beat1_command,

  // LLC request port
  output logic                 llcq_valid,
  output logic [LLC_W-1:0]     llcq_flit,
  input  logic                 llcq_credit
);

  // Command fields
  localparam int KIND_BIT   = 0;
  localparam int TAG_LO     = 1;
  localparam int WORD_BIT   = TAG_LO + LLC_TAG_W;
  localparam int LAST_BIT   = WORD_BIT + 1;
  localparam int PAYLOAD_LO = LAST_BIT + 1;
  localparam int RD_ADDR_W  = ADDR_W - 4;

  localparam int POINTER_W = $clog2(LLC_CMD_DEPTH);
  localparam int OCCUPANCY_W   = POINTER_W + 1;
  localparam int CREDIT_W  = $clog2(MAX_LINK_CREDITS + 1);

  logic [COMMAND_W-1:0] entries [LLC_CMD_DEPTH];
  logic [POINTER_W-1:0] head;
  logic [OCCUPANCY_W-1:0]   count;
  logic [OCCUPANCY_W-1:0]   used;
  logic [POINTER_W-1:0] tail;
  logic                 credit_sampled;
  logic [CREDIT_W-1:0]  credits;

  logic [COMMAND_W-1:0] first;
  logic [COMMAND_W-1:0] second;
  logic                 first_valid;
  logic                 second_valid;
  logic                 send;
  logic                 pair;
  logic                 read_taken;
  logic                 read_written;
  logic [1:0]           popped_total;
  logic [1:0]           popped_queue;
  logic [LLC_TAG_W-1:0] read_tag;
  logic [RD_ADDR_W-1:0] read_address;
  logic [COMMAND_W-1:1] beat_part;
  logic                 read_present;
  logic                 beat_present;
  logic [LLC_W-1:0]     flit;
  logic [POINTER_W-1:0] beat0_index;
  logic [POINTER_W-1:0] beat1_index;
  logic [COMMAND_W-1:0] read_bus;
  logic [COMMAND_W-1:0] beat0_bus;
  logic [COMMAND_W-1:0] beat1_bus;
  logic [LLC_W-1:0]     flit_bus;

  // Check places, write-back reservations included
  assign space_single = (used <= OCCUPANCY_W'(LLC_CMD_DEPTH - 2));
  assign space_double = (used <= OCCUPANCY_W'(LLC_CMD_DEPTH - 3));

  // Look at the two oldest commands, the new read counted last
  assign first_valid  = (count != '0) || read_push;
  assign second_valid = (count >= OCCUPANCY_W'(2)) || ((count == OCCUPANCY_W'(1)) && read_push);
  assign first        = (count != '0) ? entries[head] : read_command;
  assign second       = (count >= OCCUPANCY_W'(2)) ? entries[head + 1'b1] : read_command;

  // Send with a credit, pairing the next command if it is of the other kind
  assign send = first_valid && (credits != '0);
  assign pair = send && second_valid && (first[KIND_BIT] != second[KIND_BIT]);

  assign popped_total = send ? (pair ? 2'd2 : 2'd1) : 2'd0;
  assign read_taken   = read_push && send && ((count == '0) || ((count == OCCUPANCY_W'(1)) && pair));
  assign popped_queue = popped_total - {1'b0, read_taken};
  assign read_written = read_push && !read_taken;

  // Split the flit into its read and write-back halves
  assign read_tag     = first[KIND_BIT] ? second[TAG_LO +: LLC_TAG_W] : first[TAG_LO +: LLC_TAG_W];
  assign read_address = first[KIND_BIT] ? second[PAYLOAD_LO +: RD_ADDR_W] : first[PAYLOAD_LO +: RD_ADDR_W];
  assign beat_part    = first[KIND_BIT] ? first[COMMAND_W-1:1] : second[COMMAND_W-1:1];
  assign read_present = send && (!first[KIND_BIT] || pair);
  assign beat_present = send && (first[KIND_BIT] || pair);

  always_comb begin
    flit = '0;
    flit[LQ_RD_VALID] = read_present;
    flit[LQ_RD_TAG_LO +: LLC_TAG_W] = read_present ? read_tag : '0;
    flit[LQ_RD_ADDR_LO +: RD_ADDR_W] = read_present ? read_address : '0;
    flit[LQ_WB_VALID] = beat_present;
    flit[LQ_WB_TAG_LO +: LLC_TAG_W] = beat_present ? beat_part[TAG_LO +: LLC_TAG_W] : '0;
    flit[LQ_WB_WORD] = beat_present && beat_part[WORD_BIT];
    flit[LQ_WB_LAST] = beat_present && beat_part[LAST_BIT];
    flit[LQ_WB_DATA_LO +: 64] = beat_present ? beat_part[PAYLOAD_LO +: 64] : '0;
  end

  // Place the read first, then the beats
  assign tail        = head + count[POINTER_W-1:0];
  assign beat0_index = tail + POINTER_W'(read_written);
  assign beat1_index = beat0_index + 1'b1;

  // Clear the shared write buses during reset
  assign read_bus  = reset ? '0 : read_command;
  assign beat0_bus = reset ? '0 : beat0_command;
  assign beat1_bus = reset ? '0 : beat1_command;

  for (genvar i = 0; i < LLC_CMD_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write_read;
    logic write_beat0;
    logic write_beat1;

    assign write_read  = read_written && (tail == POINTER_W'(i));
    assign write_beat0 = beat0_push && (beat0_index == POINTER_W'(i));
    assign write_beat1 = beat1_push && (beat1_index == POINTER_W'(i));

    stoat_icg u_icg (
      .clk         (clk),
      .enable      (write_read || write_beat0 || write_beat1 || reset),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [COMMAND_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      if (write_read)
        stored <= read_bus;
      else if (write_beat0)
        stored <= beat0_bus;
      else
        stored <= beat1_bus;
    end

    assign entries[i] = stored;
  end

  // Update pointers, places in use and LLC credits
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
      used <= '0;
      credit_sampled <= 1'b0;
      credits <= '0;
    end else begin
      head <= head + POINTER_W'(popped_queue);
      count <= count + OCCUPANCY_W'(read_written) + OCCUPANCY_W'(beat0_push) + OCCUPANCY_W'(beat1_push)
               - OCCUPANCY_W'(popped_queue);
      used <= used + (read_push ? (read_double ? OCCUPANCY_W'(3) : OCCUPANCY_W'(2)) : '0)
              - OCCUPANCY_W'(popped_total);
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
