// Ingress staging buffer and bank bus

module stoat_ing_stage
  import stoat_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Requests admitted this cycle, port 0 first; the hint comes before admission
  input  logic                arrive_hint,
  input  logic [NUM_PORTS-1:0] arrive_valid,
  input  logic [DOMAIN_W-1:0] arrive_domain [NUM_PORTS],
  input  logic [ENTRY_W-1:0]  arrive_entry [NUM_PORTS],

  // CAS128 data beat, which owns the bus this cycle
  input  logic                beat_valid,
  input  logic [DOMAIN_W-1:0] beat_domain,
  input  logic [ENTRY_W-1:0]  beat_entry,

  // Fill level for the admission check
  output logic [1:0]          stage_count,

  // Bank bus
  output logic                bin_valid,
  output logic [DOMAIN_W-1:0] bin_domain,
  output logic [ENTRY_W-1:0]  bin_entry
);

  // Staged heads leave out the entry's zero top bits
  localparam int PAYLOAD_W = EN_OPERAND_LO + 64;
  localparam int STAGE_W = DOMAIN_W + PAYLOAD_W;

  logic [STAGE_W-1:0] store [STAGE_DEPTH];
  logic              write_pointer;
  logic              read_pointer;
  logic              bus_from_store;
  logic              bus_from_arrival;
  logic              bypass_port;
  logic [1:0]        push_count;
  logic [STAGE_W-1:0] push_word [2];
  logic [STAGE_W-1:0] arrive_word [NUM_PORTS];
  logic              bus_load;
  logic [DOMAIN_W+ENTRY_W-1:0] bus_word;
  logic              bus_clk;

  // Pack domain and entry
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_word
    assign arrive_word[p] = {arrive_domain[p], arrive_entry[p][PAYLOAD_W-1:0]};
  end

  // Choose the bus source: data beat, then oldest staged, then a new arrival
  assign bus_from_store = ~beat_valid & (stage_count != 2'd0);
  assign bus_from_arrival = ~beat_valid & (stage_count == 2'd0) & (arrive_valid != '0);
  assign bypass_port = ~arrive_valid[0];

  // Stage what does not go straight onto the bus, in port order
  always_comb begin
    push_word[0] = arrive_word[0];
    push_word[1] = arrive_word[1];
    push_count = 2'(arrive_valid[0]) + 2'(arrive_valid[1]);
    if (bus_from_arrival) begin
      push_count = push_count - 2'd1;
      push_word[0] = arrive_word[1];
    end else if (~arrive_valid[0]) begin
      push_word[0] = arrive_word[1];
    end
  end

  // Staged words, each behind its own clock gate. A place that is free at the end of the
  // cycle may take a word that is not kept, so the gate waits only for the early hint.
  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic entry_second;
    logic entry_free;

    assign entry_second = write_pointer != 1'(i);
    assign entry_free = entry_second
                      ? ((stage_count == 2'd0) | ((stage_count == 2'd1) & bus_from_store))
                      : ((stage_count != 2'd2) | bus_from_store);
    assign entry_write = arrive_hint & entry_free;

    stoat_icg u_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [STAGE_W-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= entry_second ? push_word[1] : push_word[0];
    end

    assign store[i] = word;
  end

  // Work out the fill for each number of arrivals before admission decides
  // An arrival into an empty stage with a free bus goes straight onto the bus.
  logic [1:0] stage_kept;
  logic       stage_bypass;
  logic [1:0] stage_next;

  assign stage_kept = stage_count - 2'(bus_from_store);
  assign stage_bypass = ~beat_valid & (stage_count == 2'd0);

  always_comb begin
    case (arrive_valid)
      2'b00:   stage_next = stage_kept;
      2'b11:   stage_next = stage_kept + (stage_bypass ? 2'd1 : 2'd2);
      default: stage_next = stage_kept + (stage_bypass ? 2'd0 : 2'd1);
    endcase
  end

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      stage_count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push_count[0];
      if (bus_from_store)
        read_pointer <= ~read_pointer;
      stage_count <= stage_next;
    end
  end

  // Select the bus word
  always_comb begin
    if (beat_valid)
      bus_word = {beat_domain, beat_entry};
    else if (bus_from_store)
      bus_word = {store[read_pointer][STAGE_W-1:PAYLOAD_W], {(ENTRY_W - PAYLOAD_W){1'b0}},
                  store[read_pointer][PAYLOAD_W-1:0]};
    else
      bus_word = {arrive_domain[bypass_port], arrive_entry[bypass_port]};
  end

  assign bus_load = beat_valid | bus_from_store | bus_from_arrival;

  // Bus register, cycle 2 of the request plan when the stage is empty
  stoat_icg u_bus_gate (
    .clk         (clk),
    .enable      (beat_valid | (stage_count != 2'd0) | arrive_hint | reset),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    {bin_domain, bin_entry} <= bus_word;
  end

  always_ff @(posedge clk) begin
    if (reset)
      bin_valid <= 1'b0;
    else
      bin_valid <= bus_load;
  end

endmodule
