`default_nettype none

// Pipelined integer square root, rounded to nearest or floor.
// We take one root bit per step by the restoring digit recurrence, BITS_PER_STAGE steps
// in each register stage and FIRST_STAGE_BITS in the first, whose steps are narrow.
// Rounding is one more step at the end: the root goes up by one where the remainder
// exceeds it, and the remainder (radicand - root^2) then turns negative. A side-band
// word travels through the stages unchanged. Each stage has a clock of its own, so the
// caller can gate the stages one by one.
module stsr_sqrt #(
  parameter integer WIDTH = 32,
  parameter integer FIRST_STAGE_BITS = 3,
  parameter integer BITS_PER_STAGE = 3,
  parameter integer ROUND = 1,
  parameter integer REMAINDER = 0,
  parameter integer SIDE_WIDTH = 1,
  localparam integer ROOT_BITS = WIDTH / 2,
  localparam integer STEPS = ROOT_BITS + ROUND,
  localparam integer LATER_STEPS = STEPS > FIRST_STAGE_BITS ? STEPS - FIRST_STAGE_BITS : 0,
  localparam integer LATENCY = 1 + (LATER_STEPS + BITS_PER_STAGE - 1) / BITS_PER_STAGE
) (
  input  wire [LATENCY-1:0]       stage_clk,
  input  wire [WIDTH-1:0]         radicand,
  input  wire [SIDE_WIDTH-1:0]    side_in,
  output wire [WIDTH/2+ROUND-1:0] root,
  output wire [WIDTH/2+1:0]       remainder,
  output wire [SIDE_WIDTH-1:0]    side_out
);

  // Stage boundaries, zero-extended to one common width
  wire [ROOT_BITS+1:0]  rem_stage  [0:LATENCY-1];
  wire [ROOT_BITS:0]    root_stage [0:LATENCY-1];
  wire [WIDTH-1:0]      rest_stage [0:LATENCY-1];
  wire [SIDE_WIDTH-1:0] side_stage [0:LATENCY-1];

  assign rem_stage[0] = {(ROOT_BITS + 2){1'b0}};
  assign root_stage[0] = {(ROOT_BITS + 1){1'b0}};
  assign rest_stage[0] = radicand;
  assign side_stage[0] = side_in;

  genvar s;
  genvar k;
  generate
    for (s = 0; s < LATENCY; s = s + 1) begin : stage
      localparam integer FIRST = (s == 0) ? 0 : FIRST_STAGE_BITS + (s - 1) * BITS_PER_STAGE;
      localparam integer END = (s == 0) ? FIRST_STAGE_BITS : FIRST + BITS_PER_STAGE;
      localparam integer LAST = (END < STEPS) ? END : STEPS;
      localparam integer DONE = (LAST < ROOT_BITS) ? LAST : ROOT_BITS;
      localparam integer COUNT = DONE - FIRST;

      wire [ROOT_BITS+1:0] rem_chain  [0:COUNT];
      wire [ROOT_BITS:0]   root_chain [0:COUNT];

      assign rem_chain[0] = rem_stage[s];
      assign root_chain[0] = root_stage[s];

      // digit steps
      // Step K holds a remainder of K+1 bits and a root of K bits. It brings down the
      // next radicand pair and subtracts 4*root+1 where that fits.
      for (k = 0; k < COUNT; k = k + 1) begin : digit
        localparam integer K = FIRST + k;
        localparam [ROOT_BITS+1:0] KEEP = (1 << (K + 2)) - 1;
        wire [ROOT_BITS+3:0] trial = {rem_chain[k], rest_stage[s][WIDTH-1-2*K -: 2]};
        wire [ROOT_BITS+3:0] odd = {1'b0, root_chain[k], 2'b01};
        wire [ROOT_BITS+4:0] difference = {1'b0, trial} - {1'b0, odd};
        wire                 fits = ~difference[ROOT_BITS+4];
        wire [ROOT_BITS+1:0] kept = fits ? difference[ROOT_BITS+1:0] : trial[ROOT_BITS+1:0];
        assign rem_chain[k+1] = kept & KEEP;
        assign root_chain[k+1] = {root_chain[k][ROOT_BITS-1:0], fits};
      end

      if (s < LATENCY - 1) begin : hold
        reg [DONE:0]         rem_q;
        reg [DONE-1:0]       root_q;
        reg [SIDE_WIDTH-1:0] side_q;

        always @(posedge stage_clk[s]) begin
          rem_q <= rem_chain[COUNT][DONE:0];
          root_q <= root_chain[COUNT][DONE-1:0];
          side_q <= side_stage[s];
        end

        assign rem_stage[s+1] = {{(ROOT_BITS + 1 - DONE){1'b0}}, rem_q};
        assign root_stage[s+1] = {{(ROOT_BITS + 1 - DONE){1'b0}}, root_q};
        assign side_stage[s+1] = side_q;

        // radicand bits not yet brought down
        if (2 * DONE < WIDTH) begin : rest
          reg [WIDTH-2*DONE-1:0] rest_q;

          always @(posedge stage_clk[s]) begin
            rest_q <= rest_stage[s][WIDTH-2*DONE-1:0];
          end

          assign rest_stage[s+1] = {{(2 * DONE){1'b0}}, rest_q};
        end else begin : no_rest
          assign rest_stage[s+1] = {WIDTH{1'b0}};
        end
      end else begin : last
        wire [ROOT_BITS-1:0]       root_floor = root_chain[COUNT][ROOT_BITS-1:0];
        wire [ROOT_BITS+ROUND-1:0] root_next;
        reg  [ROOT_BITS+ROUND-1:0] root_q;
        reg  [SIDE_WIDTH-1:0]      side_q;

        always @(posedge stage_clk[s]) begin
          root_q <= root_next;
          side_q <= side_stage[s];
        end

        // rounding step
        // Rounding up leaves radicand - root^2 = rem - 2*root - 1, which is negative.
        if (ROUND != 0) begin : nearest
          wire [ROOT_BITS:0]   rem_last = rem_chain[COUNT][ROOT_BITS:0];
          wire [ROOT_BITS+1:0] over = {1'b0, rem_last} - {2'b00, root_floor} - 1'b1;
          wire                 up = ~over[ROOT_BITS+1];

          assign root_next = {1'b0, root_floor} + {{ROOT_BITS{1'b0}}, up};

          if (REMAINDER != 0) begin : with_remainder
            wire [ROOT_BITS+1:0] lowered = {1'b0, rem_last} - {1'b0, root_floor, 1'b1};
            reg  [ROOT_BITS+1:0] rem_q;

            always @(posedge stage_clk[s]) begin
              rem_q <= up ? lowered : {1'b0, rem_last};
            end

            assign remainder = rem_q;
          end else begin : without_remainder
            assign remainder = {(ROOT_BITS + 2){1'b0}};
          end
        end else begin : floor
          assign root_next = root_floor;

          if (REMAINDER != 0) begin : with_remainder
            reg [ROOT_BITS+1:0] rem_q;

            always @(posedge stage_clk[s]) begin
              rem_q <= {1'b0, rem_chain[COUNT][ROOT_BITS:0]};
            end

            assign remainder = rem_q;
          end else begin : without_remainder
            assign remainder = {(ROOT_BITS + 2){1'b0}};
          end
        end

        assign root = root_q;
        assign side_out = side_q;
      end
    end
  endgenerate

endmodule

`default_nettype wire
