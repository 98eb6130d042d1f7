// Swap-pair store shared by the lanes

module amo_fop_swap_arbiter
  import stoat_pkg::*;
#(
  localparam int SWAP_ADDR_W = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                                  clk,
  input  logic                                  reset,

  // Reads: two cycles per CAS128 return
  input  logic [NUM_LANES-1:0]                  read_request,
  input  logic [NUM_LANES-1:0]                  read_busy,
  input  logic [NUM_LANES-1:0][SWAP_ADDR_W-1:0] read_address,
  output logic [NUM_LANES-1:0]                  read_grant,
  output logic [63:0]                           read_data,

  // Writes: one word per granted cycle
  input  logic [NUM_LANES-1:0]                  write_request,
  input  logic [NUM_LANES-1:0][SWAP_ADDR_W-1:0] write_address,
  input  logic [NUM_LANES-1:0][63:0]            write_data,
  output logic [NUM_LANES-1:0]                  write_grant
);

  logic read_last;
  logic write_last;
  logic read_lane;
  logic write_lane;
  logic read_any;

  // Grant a new read only while neither lane holds its second cycle
  // A lane in its second cycle of a CAS128 read owns the port.
  assign read_lane     = read_request[1] && (!read_request[0] || !read_last);
  assign read_any      = |read_request && !(|read_busy);
  assign read_grant[0] = read_any && read_request[0] && !read_lane;
  assign read_grant[1] = read_any && read_request[1] && read_lane;

  // Grant writes in turn
  assign write_lane     = write_request[1] && (!write_request[0] || !write_last);
  assign write_grant[0] = write_request[0] && !write_lane;
  assign write_grant[1] = write_request[1] && write_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= 1'b0;
      write_last <= 1'b0;
    end else begin
      if (read_any)
        read_last <= read_lane;
      if (|write_request)
        write_last <= write_lane;
    end
  end

  stoat_rf64x64 u_swap_pairs (
    .clk     (clk),
    .rd_en   (|read_grant || |read_busy),
    .rd_addr (read_busy[1] ? read_address[1] :
              read_busy[0] ? read_address[0] :
              read_grant[1] ? read_address[1] : read_address[0]),
    .rd_data (read_data),
    .wr_en   (|write_request),
    .wr_addr (write_lane ? write_address[1] : write_address[0]),
    .wr_data (write_lane ? write_data[1] : write_data[0]),
    .wr_mask ('1)
  );

endmodule
