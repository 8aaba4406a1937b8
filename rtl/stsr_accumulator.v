// Row sums of the five taps, then the group sums over the rows of a group.
// The group sums load instead of adding on the first row, so they need no
// clear between groups.

`default_nettype none

module stsr_accumulator (
  input  wire         clk,
  input  wire [149:0] contributions,
  input  wire [99:0]  tap_weights,
  input  wire         row_valid,
  input  wire         row_first,
  output reg  [36:0]  numerator,
  output reg  [26:0]  denominator
);

  // row sums
  reg [32:0] numerator_sum;
  reg [22:0] denominator_sum;
  integer    tap;

  always @(*) begin
    numerator_sum = 33'd0;
    denominator_sum = 23'd0;
    for (tap = 0; tap < 5; tap = tap + 1) begin
      numerator_sum = numerator_sum + {3'd0, contributions[30*tap +: 30]};
      denominator_sum = denominator_sum + {3'd0, tap_weights[20*tap +: 20]};
    end
  end

  reg [32:0] row_numerator;
  reg [22:0] row_denominator;

  always @(posedge clk) begin
    row_numerator <= numerator_sum;
    row_denominator <= denominator_sum;
  end

  // group sums
  always @(posedge clk) begin
    if (row_valid) begin
      if (row_first) begin
        numerator <= {4'd0, row_numerator};
        denominator <= {4'd0, row_denominator};
      end else begin
        numerator <= numerator + {4'd0, row_numerator};
        denominator <= denominator + {4'd0, row_denominator};
      end
    end
  end

endmodule

`default_nettype wire
