// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  // Chain table of the level, written at build time
  `include "scan_chains.svh"

  // Shift clock of the shift mode
  localparam real SHIFT_PERIOD_NS = 10.0;

  // Pattern bits that must line up to take a delay as the chain's length
  localparam int WINDOW = 64;

  // Cycles beyond the longest chain, so that a lengthened chain is still measured
  localparam int MARGIN = 512;
  localparam int CYCLES = LONGEST_CHAIN + WINDOW + MARGIN;

  // Clocks, reset and test pins
  logic clk;
  logic ref_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // Bits sent into and seen at each chain, index = cycle
  logic [CYCLES-1:0] sent [SCAN_WIDTH];
  logic [CYCLES-1:0] seen [SCAN_WIDTH];

  int seed;
  int failures;

  `include "scan_dut.svh"

  // Run both clocks at the shift rate
  initial clk = 1'b0;
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  assign ref_clk = clk;

  // Make one pseudo-random stream per chain
  // Each chain gets its own seed, so that a chain crossed with another
  // carries a stream that its own does not match.
  task automatic make_patterns();
    longint unsigned state;
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      state = 64'h9e3779b97f4a7c15 * longint'(chain + 1) ^ longint'(seed);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        sent[chain][cycle] = state[32];
      end
    end
  endtask

  // Find the delay at which a stream appears in what a chain shifted out
  function automatic int find_delay(logic [CYCLES-1:0] stream, logic [CYCLES-1:0] output_bits,
                                    output bit inverted);
    inverted = 1'b0;
    for (int delay = 0; delay <= CYCLES - WINDOW; delay++) begin
      if (output_bits[delay +: WINDOW] == stream[WINDOW-1:0])
        return delay;
      if (output_bits[delay +: WINDOW] == ~stream[WINDOW-1:0]) begin
        inverted = 1'b1;
        return delay;
      end
    end
    return -1;
  endfunction

  // Count the bits that differ from the stream at the recorded length
  function automatic int count_mismatches(int chain, int length, bit inverted);
    int mismatches = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - length] ^ inverted))
        mismatches++;
    end
    return mismatches;
  endfunction

  // Judge one chain and print its line
  // SDFH has only QN, so a chain of N flops inverts when N is odd.
  task automatic judge_chain(int chain);
    int length;
    int expected;
    int mismatches;
    int other_delay;
    bit inverted;
    bit expected_inverted;
    bit other_inverted;
    bit pass;
    string found;

    expected = CHAIN_LENGTH[chain];
    expected_inverted = expected[0];
    length = find_delay(sent[chain], seen[chain], inverted);
    mismatches = count_mismatches(chain, expected, expected_inverted);
    pass = (length == expected) && (inverted == expected_inverted) && (mismatches == 0);
    found = (length < 0) ? "none" : $sformatf("%0d", length);
    $display("scan_flush: chain %-15s scan_out[%0d] %s  length %5s  expected %5d  inverting %s  expected %s  mismatches %0d of %0d  %s",
             chain_name(chain), chain, CHAIN_ON_REF_CLK[chain] ? "ref_clk" : "clk    ",
             found, expected, inverted ? "yes" : "no ", expected_inverted ? "yes" : "no ",
             mismatches, CYCLES - expected, pass ? "PASS" : "FAIL");

    // Name the chain whose stream a failing chain carries
    if (!pass && length < 0) begin
      for (int other = 0; other < SCAN_WIDTH; other++) begin
        if (other == chain)
          continue;
        other_delay = find_delay(sent[other], seen[chain], other_inverted);
        if (other_delay >= 0)
          $display("scan_flush: chain %s carries the stream of scan_in[%0d] after %0d cycles",
                   chain_name(chain), other, other_delay);
      end
    end
    if (!pass)
      failures++;
  endtask

  // Hold shift mode, shift the patterns through and judge every chain
  // test_mode = 1 and scan_en = 1 are the shift mode's case values. rst_n
  // stays high, since test_mode hands it straight to the registers.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    scan_in = '0;
    failures = 0;
    make_patterns();
    $display("scan_flush: %s, %0d chains, longest %0d flops, shifting %0d cycles at %.1f ns, seed %0d",
             SCAN_LEVEL, SCAN_WIDTH, LONGEST_CHAIN, CYCLES, SHIFT_PERIOD_NS, seed);

    // Sample and drive on the falling edge
    // The bit seen in cycle c left scan_in in cycle c - N on a chain of N flops.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 999)
        $display("scan_flush: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Judge every chain
    for (int chain = 0; chain < SCAN_WIDTH; chain++)
      judge_chain(chain);
    $display("scan_flush: %0d of %0d chains failed", failures, SCAN_WIDTH);

    // End with the verdict; only $fatal gives Verilator a nonzero exit
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // Stop a run that does not finish
  initial begin
    #((CYCLES + 100) * SHIFT_PERIOD_NS);
    $display("scan_flush: watchdog after %0d cycles", CYCLES + 100);
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
