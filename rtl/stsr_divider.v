// Normalizing divider, restoring at two quotient bits a cycle. It takes the
// group sums on start, finds q = floor(2*num/den) in six steps and rounds it
// on the way into the result register. The numerator never exceeds 1023
// times the denominator, so the remainder stays below the divisor and the
// quotient fits in 11 bits; a zero denominator gives all ones.

`default_nettype none

module stsr_divider (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        reset,
  input  wire        start,
  input  wire [36:0] numerator,
  input  wire [26:0] denominator,
  output reg         busy,
  output reg         result_valid,
  output reg  [9:0]  result
);

  localparam [2:0] LAST_STEP = 3'd5;

  // control
  reg [2:0] step;

  wire finish = busy && step == LAST_STEP;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      result_valid <= finish;
    end
  end

  always @(posedge clk) begin
    if (start)
      step <= 3'd0;
    else if (busy)
      step <= step + 3'd1;
  end

  // radix-4 step
  reg [26:0] divisor;
  reg [28:0] divisor_triple;
  reg [26:0] remainder;
  reg [11:0] dividend;
  reg [9:0]  quotient;

  // The remainder stays below the divisor, so bits 28:27 of a difference
  // that is kept are always zero.
  wire [28:0] partial = {remainder, dividend[11:10]};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] less_one = {1'b0, partial} - {3'b0, divisor};
  wire [29:0] less_two = {1'b0, partial} - {2'b0, divisor, 1'b0};
  wire [29:0] less_three = {1'b0, partial} - {1'b0, divisor_triple};
  /* verilator lint_on UNUSEDSIGNAL */

  reg [1:0]  digit;
  reg [26:0] next_remainder;

  always @(*) begin
    if (!less_three[29]) begin
      digit = 2'd3;
      next_remainder = less_three[26:0];
    end else if (!less_two[29]) begin
      digit = 2'd2;
      next_remainder = less_two[26:0];
    end else if (!less_one[29]) begin
      digit = 2'd1;
      next_remainder = less_one[26:0];
    end else begin
      digit = 2'd0;
      next_remainder = partial[26:0];
    end
  end

  // The divisor is taken once a group and the step registers move for six
  // cycles of fifteen, so each has a clock gate of its own in place of the
  // datapath gate, which is open nearly all the time.
  wire divisor_clk;
  wire step_clk;

  stsr_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (divisor_clk)
  );

  stsr_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (start || busy),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  always @(posedge divisor_clk) begin
    divisor <= denominator;
    divisor_triple <= {2'b0, denominator} + {1'b0, denominator, 1'b0};
  end

  always @(posedge step_clk) begin
    if (start) begin
      remainder <= {1'b0, numerator[36:11]};
      dividend <= {numerator[10:0], 1'b0};
    end else begin
      remainder <= next_remainder;
      dividend <= {dividend[9:0], 2'b00};
      quotient <= {quotient[7:0], digit};
    end
  end

  // rounding and clamp
  // The result register runs on the free clock, so that the output leaves
  // without the delay of the clock gate.
  wire [11:0] quotient_full = {quotient, digit};
  wire        saturate = quotient_full[11] || &quotient_full[10:0];

  always @(posedge clk) begin
    if (finish) begin
      if (saturate)
        result <= 10'd1023;
      else
        result <= quotient_full[10:1] + {9'd0, quotient_full[0]};
    end
  end

endmodule

`default_nettype wire
