`default_nettype none

// Pipelined 16-bit reciprocal, rounded to nearest and saturating.
// The first stage shifts the divisor g left by z until its top bit is set (gm = g << z).
// The reciprocal is then floor((2^32 + gm) / (2*gm)), which lies in [2^15, 2^16] and so
// has a known top bit: we find the other 15 bits by restoring division, one bit a step.
// A divisor of 0 or a power of two saturates to 65535 (z = 15 for 0). Each stage has a
// clock of its own, as in the square root.
module stsr_reciprocal #(
  parameter integer FIRST_STAGE_BITS = 1,
  parameter integer BITS_PER_STAGE = 3,
  parameter integer SIDE_WIDTH = 1,
  localparam integer STEPS = 15,
  localparam integer LATENCY = 1 + (STEPS - FIRST_STAGE_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE
) (
  input  wire [LATENCY-1:0]    stage_clk,
  input  wire [15:0]           divisor,
  input  wire [SIDE_WIDTH-1:0] side_in,
  output wire [15:0]           reciprocal,
  output wire [3:0]            shift,
  output wire [SIDE_WIDTH-1:0] side_out
);

  // normalization
  reg [3:0] zeros;
  integer i;

  always @(*) begin
    zeros = 4'd15;
    for (i = 0; i < 16; i = i + 1) begin
      if (divisor[i]) begin
        zeros = 4'd15 - i[3:0];
      end
    end
  end

  wire [15:0] normal = divisor << zeros;
  wire        saturate = (normal[14:0] == 15'd0);

  // The remainder after the known top quotient bit is 2*(2^16 - gm) + 1.
  wire [15:0] negated = ~normal + 16'd1;

  // Stage boundaries
  // The divisor's top bit is taken as set. Where it is not (divisor 0) the result
  // saturates anyway.
  wire [16:0]           rem_stage      [0:LATENCY-1];
  wire [14:0]           normal_stage   [0:LATENCY-1];
  wire [STEPS-1:0]      quotient_stage [0:LATENCY-1];
  wire [3:0]            shift_stage    [0:LATENCY-1];
  wire                  saturate_stage [0:LATENCY-1];
  wire [SIDE_WIDTH-1:0] side_stage     [0:LATENCY-1];

  assign rem_stage[0] = {negated, 1'b1};
  assign normal_stage[0] = normal[14:0];
  assign quotient_stage[0] = {STEPS{1'b0}};
  assign shift_stage[0] = zeros;
  assign saturate_stage[0] = saturate;
  assign side_stage[0] = side_in;

  genvar s;
  genvar k;
  generate
    for (s = 0; s < LATENCY; s = s + 1) begin : stage
      localparam integer FIRST = (s == 0) ? 0 : FIRST_STAGE_BITS + (s - 1) * BITS_PER_STAGE;
      localparam integer END = (s == 0) ? FIRST_STAGE_BITS : FIRST + BITS_PER_STAGE;
      localparam integer LAST = (END < STEPS) ? END : STEPS;
      localparam integer COUNT = LAST - FIRST;

      wire [16:0]      rem_chain      [0:COUNT];
      wire [STEPS-1:0] quotient_chain [0:COUNT];

      assign rem_chain[0] = rem_stage[s];
      assign quotient_chain[0] = quotient_stage[s];

      // division steps
      // Step K decides quotient bit 14-K and brings down divisor bit 14-K, the low
      // bits of the dividend 2^32 + gm.
      for (k = 0; k < COUNT; k = k + 1) begin : step
        localparam integer K = FIRST + k;
        wire [15:0] divider = {1'b1, normal_stage[s]};
        wire [16:0] difference = {1'b0, rem_chain[k][15:0]} - {1'b0, divider};
        wire        fits = rem_chain[k][16] | ~difference[16];
        wire [15:0] kept = fits ? difference[15:0] : rem_chain[k][15:0];
        assign rem_chain[k+1] = {kept, divider[14-K]};
        assign quotient_chain[k+1] = {quotient_chain[k][STEPS-2:0], fits};
      end

      if (s < LATENCY - 1) begin : hold
        reg [16:0]           rem_q;
        reg [14:0]           normal_q;
        reg [3:0]            shift_q;
        reg                  saturate_q;
        reg [SIDE_WIDTH-1:0] side_q;

        always @(posedge stage_clk[s]) begin
          rem_q <= rem_chain[COUNT];
          normal_q <= normal_stage[s];
          shift_q <= shift_stage[s];
          saturate_q <= saturate_stage[s];
          side_q <= side_stage[s];
        end

        assign rem_stage[s+1] = rem_q;
        assign normal_stage[s+1] = normal_q;
        assign shift_stage[s+1] = shift_q;
        assign saturate_stage[s+1] = saturate_q;
        assign side_stage[s+1] = side_q;

        if (LAST > 0) begin : quotient
          reg [LAST-1:0] quotient_q;

          always @(posedge stage_clk[s]) begin
            quotient_q <= quotient_chain[COUNT][LAST-1:0];
          end

          assign quotient_stage[s+1] = {{(STEPS - LAST){1'b0}}, quotient_q};
        end else begin : no_quotient
          assign quotient_stage[s+1] = {STEPS{1'b0}};
        end
      end else begin : last
        reg [15:0]           reciprocal_q;
        reg [3:0]            shift_q;
        reg [SIDE_WIDTH-1:0] side_q;

        always @(posedge stage_clk[s]) begin
          reciprocal_q <= saturate_stage[s] ? 16'hffff : {1'b1, quotient_chain[COUNT]};
          shift_q <= shift_stage[s];
          side_q <= side_stage[s];
        end

        assign reciprocal = reciprocal_q;
        assign shift = shift_q;
        assign side_out = side_q;
      end
    end
  endgenerate

endmodule

`default_nettype wire
