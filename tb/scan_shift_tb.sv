// Shift test of every scan chain of a level's netlist, with the chains in scan_chains

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  // A chain is first filled with zeros, which clears the unknown start, and
  // then carries a 64-bit mark, so that its length is where the mark arrives.
  localparam int MARK = 64;
  localparam int FLUSH = LONGEST + 16;
  localparam int CYCLES = FLUSH + MARK + LONGEST + 16;

  logic clock = 1'b0;
  logic [COUNT-1:0] chain_in = '0;
  wire [COUNT-1:0] chain_out;
  logic [MARK-1:0] mark [COUNT];
  logic seen [COUNT][CYCLES];
  int failures = 0;

  scan_dut dut (
    .clock     (clock),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // shift clock, 10 ns
  always #5 clock = ~clock;

  function automatic logic sent(int chain, int cycle);
    if (cycle >= FLUSH && cycle < FLUSH + MARK)
      return mark[chain][cycle - FLUSH];
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] state;
    int arrival;
    int length;
    logic fill;
    bit intact;
    bit passed;

    // marks
    // Each starts with a one, so that it stands out against the fill.
    for (int chain = 0; chain < COUNT; chain++) begin
      state = 32'h1234_5678 + chain * 32'h9e37_79b9;
      mark[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < MARK; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        mark[chain][bit_index] = state[0];
      end
    end

    // shift
    // Inputs change at the falling edge and outputs are read just before it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < COUNT; chain++)
        chain_in[chain] = sent(chain, cycle);
      @(posedge clock);
      #4;
      for (int chain = 0; chain < COUNT; chain++)
        seen[chain][cycle] = chain_out[chain];
      @(negedge clock);
    end

    // chain lengths and polarities
    for (int chain = 0; chain < COUNT; chain++) begin
      fill = seen[chain][FLUSH - 1];
      arrival = -1;
      for (int cycle = FLUSH; cycle < CYCLES && arrival < 0; cycle++)
        if (seen[chain][cycle] !== fill)
          arrival = cycle;
      length = arrival < 0 ? 0 : arrival - FLUSH + 1;
      intact = (fill === 1'b0 || fill === 1'b1) && arrival >= 0;
      for (int cycle = FLUSH - 1; cycle < CYCLES && intact; cycle++)
        if (cycle - length + 1 >= 0 && seen[chain][cycle] !== (sent(chain, cycle - length + 1) ^ fill))
          intact = 0;
      passed = intact && length == LENGTH[chain] && fill === INVERTS[chain];
      if (!passed)
        failures++;
      $display("chain %s: length %0d of %0d, %s of %s, pattern %s: %s", NAME[chain], length, LENGTH[chain],
               fill === 1'b1 ? "inverted" : "true", INVERTS[chain] ? "inverted" : "true",
               intact ? "intact" : "damaged", passed ? "PASS" : "FAIL");
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains", COUNT);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, COUNT);
    $finish;
  end

endmodule
