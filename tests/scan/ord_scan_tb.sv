// Shift test of every scan chain of a laid-out netlist
`timescale 1ns / 1ps

module ord_scan_tb;

  // CHAINS, LENGTHS and INVERTING of the level under test
  `include "scan_chains.svh"

  localparam int PERIOD = 10;
  localparam int PRBS_BITS = 127;
  localparam int RUN = 24;
  localparam int PATTERN = PRBS_BITS + 2 * RUN;

  function automatic int longest();
    int result = 0;
    foreach (LENGTHS[chain]) result = LENGTHS[chain] > result ? LENGTHS[chain] : result;
    return result;
  endfunction

  // Spare cycles let a chain longer than reported still show its pattern
  localparam int CYCLES = longest() + PATTERN + 64;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  // Patterns
  // Every chain gets its own phase of the sequence, so that two chains crossed at equal
  // length still fail. The runs of ones and zeros follow the sequence.
  logic pattern [CHAINS][PATTERN];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [6:0] state = 7'(chain * 37 + 1);
      if (state == '0) state = 7'h5a;
      for (int bit_index = 0; bit_index < PRBS_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
      for (int bit_index = 0; bit_index < RUN; bit_index++) begin
        pattern[chain][PRBS_BITS + bit_index] = 1'b1;
        pattern[chain][PRBS_BITS + RUN + bit_index] = 1'b0;
      end
    end
  end

  // Shift
  // scan_out is sampled and scan_in driven at the falling edge, so a bit driven in cycle k
  // comes out in cycle k + length.
  logic [CHAINS-1:0] history [CYCLES];

  initial begin
    @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      history[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      @(negedge clock);
    end
    check();
    $finish;
  end

  function automatic bit returns_pattern(int chain, int source, int delay, logic invert);
    for (int bit_index = 0; bit_index < PATTERN; bit_index++)
      if (history[delay + bit_index][chain] !== (pattern[source][bit_index] ^ invert)) return 0;
    return 1;
  endfunction

  // The first delay at which the whole pattern of chain source comes out of chain, either
  // way up, or -1
  function automatic int arrival(int chain, int source, output logic invert);
    invert = 1'b0;
    for (int delay = 0; delay + PATTERN <= CYCLES; delay++) begin
      if (history[delay][chain] === 1'b0 || history[delay][chain] === 1'b1) begin
        invert = history[delay][chain] ^ pattern[source][0];
        if (returns_pattern(chain, source, delay, invert)) return delay;
      end
    end
    return -1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      int measured = arrival(chain, chain, invert);
      string verdict;
      if (measured < 0) begin
        verdict = "FAIL (pattern never came back)";
        for (int source = 0; source < CHAINS; source++) begin
          logic other_invert;
          int delay = source == chain ? -1 : arrival(chain, source, other_invert);
          if (delay >= 0) verdict = $sformatf("FAIL (pattern of chain %0d came out after %0d)", source, delay);
        end
        failures++;
      end else if (measured != LENGTHS[chain] || invert != INVERTING[chain]) begin
        verdict = "FAIL";
        failures++;
      end else begin
        verdict = "ok";
      end
      $display("chain %0d: length %0d, report %0d, %s, expected %s, %s", chain, measured, LENGTHS[chain],
               measured < 0 ? "-" : invert ? "inverting" : "true",
               INVERTING[chain] ? "inverting" : "true", verdict);
    end
    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
