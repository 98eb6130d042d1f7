// Ingress answer buffer

module stoat_ing_answer
  import stoat_pkg::*;
#(
  localparam int VALUE_W = DOMAIN_W + WATCHDOG_W + WEIGHT_W + LIMIT_W
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Answers from decode, port 0 first; value holds configuration fields only
  input  logic                 write_hint,
  input  logic [NUM_PORTS-1:0] write_valid,
  input  logic [2:0]           write_status [NUM_PORTS],
  input  logic [CORE_W-1:0]    write_core [NUM_PORTS],
  input  logic [TAG_W-1:0]     write_tag [NUM_PORTS],
  input  logic [DOMAIN_W-1:0]  write_domain [NUM_PORTS],
  input  logic [OPCODE_W-1:0]  write_opcode [NUM_PORTS],
  input  logic [VALUE_W-1:0]   write_value [NUM_PORTS],

  // Fill level for the decode stall
  output logic [2:0]           answer_count,

  // Two oldest answers toward the response ports
  output logic [1:0]           read_valid,
  output logic [MRSP_W-1:0]    read_flit [2],
  input  logic [1:0]           read_count
);

  localparam int PACKED_W = 3 + CORE_W + TAG_W + DOMAIN_W + OPCODE_W + VALUE_W;
  localparam int PTR_W = $clog2(ANSWER_BUF_DEPTH);

  logic [PACKED_W-1:0] store [ANSWER_BUF_DEPTH];
  logic [PACKED_W-1:0] write_word [NUM_PORTS];
  logic [PACKED_W-1:0] push_word [2];
  logic [1:0]        push_count;
  logic [PTR_W-1:0]  write_pointer;
  logic [PTR_W-1:0]  read_pointer;

  // Unpack stored fields into a response flit
  function automatic logic [MRSP_W-1:0] unpack(input logic [PACKED_W-1:0] word);
    logic [MRSP_W-1:0] flit;
    flit = '0;
    {flit[RS_VALUE_LO + CF_DOMAIN_LO +: DOMAIN_W],
     flit[RS_VALUE_LO + CF_WATCHDOG_LO +: WATCHDOG_W],
     flit[RS_VALUE_LO + CF_WEIGHT_LO +: WEIGHT_W],
     flit[RS_VALUE_LO + CF_LIMIT_LO +: LIMIT_W],
     flit[RS_OPCODE_LO +: OPCODE_W],
     flit[RS_DOMAIN_LO +: DOMAIN_W],
     flit[RS_TAG_LO +: TAG_W],
     flit[RS_CORE_LO +: CORE_W],
     flit[RS_STATUS_LO +: 3]} = word;
    return flit;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pack
    assign write_word[p] = {write_value[p], write_opcode[p], write_domain[p], write_tag[p],
                            write_core[p], write_status[p]};
  end

  // Order the writes, port 0 first
  assign push_count = 2'(write_valid[0]) + 2'(write_valid[1]);
  assign push_word[0] = write_valid[0] ? write_word[0] : write_word[1];
  assign push_word[1] = write_word[1];

  // Stored answers, each behind its own clock gate. The two places after the last answer
  // take words whenever decode may answer, since a word that is not kept does no harm.
  for (genvar i = 0; i < ANSWER_BUF_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_first;
    logic entry_second;

    assign entry_first = (answer_count < 3'(ANSWER_BUF_DEPTH)) & (write_pointer == PTR_W'(i));
    assign entry_second = (answer_count < 3'(ANSWER_BUF_DEPTH - 1)) & (write_pointer + 1'b1 == PTR_W'(i));

    stoat_icg u_gate (
      .clk         (clk),
      .enable      ((write_hint & (entry_first | entry_second)) | reset),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [PACKED_W-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= entry_second ? push_word[1] : push_word[0];
    end

    assign store[i] = word;
  end

  // Work out the fill for each number of writes before decode decides
  logic [2:0] fill_kept;
  logic [2:0] fill_next;

  assign fill_kept = answer_count - 3'(read_count);

  always_comb begin
    case (push_count)
      2'd0:    fill_next = fill_kept;
      2'd1:    fill_next = fill_kept + 3'd1;
      default: fill_next = fill_kept + 3'd2;
    endcase
  end

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      answer_count <= '0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(push_count);
      read_pointer <= read_pointer + PTR_W'(read_count);
      answer_count <= fill_next;
    end
  end

  // Show the two oldest
  assign read_valid[0] = answer_count != 3'd0;
  assign read_valid[1] = answer_count > 3'd1;
  assign read_flit[0] = unpack(store[read_pointer]);
  assign read_flit[1] = unpack(store[read_pointer + 1'b1]);

endmodule
