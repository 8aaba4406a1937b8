`default_nettype none

// Steering coefficients C11, C12 and C22 from one structure tensor a cycle.
// We scale the regularized tensor to a trace below 2^15, take the eigenvalue spread
// r = rsqrt(dn^2 + en^2) and twice the geometric mean g = rsqrt(l1*l2) of its
// eigenvalues, and the reciprocal of g. The coefficients are then K times products with
// that reciprocal, rounded and saturated, and C12 is limited to isqrt(C11*C22). All
// of it is exact integer arithmetic in one pipeline of fixed latency, whose stages
// are clocked only when a tensor enters them.
module stsr_steering #(
  parameter integer TILES = 12,
  localparam integer SLOT_BITS = TILES / 2 >= 8 ? 4 : 3
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                checking,
  input  wire                 test_mode,

  input  wire                 valid,
  input  wire [SLOT_BITS-1:0] slot,
  input  wire [2:0]           tag,
  input  wire [28:0]          a,
  input  wire signed [29:0]   b,
  input  wire [28:0]          c,
  input  wire [9:0]           smooth,
  input  wire [15:0]          lambda,

  output wire                 record_valid,
  output reg  [2:0]           record_tag,
  output reg  [SLOT_BITS-1:0] record_slot,
  output reg  [9:0]           c11,
  output reg  signed [10:0]   c12,
  output reg  [9:0]           c22
);

  // Root and reciprocal stages
  localparam integer SPREAD_FIRST = 5;
  localparam integer SPREAD_BITS = 3;
  localparam integer MEAN_FIRST = 4;
  localparam integer MEAN_BITS = 3;
  localparam integer INVERSE_FIRST = 1;
  localparam integer INVERSE_BITS = 3;
  localparam integer LIMIT_FIRST = 5;
  localparam integer LIMIT_BITS = 3;

  localparam integer SPREAD_LATENCY = 1 + (17 - SPREAD_FIRST + SPREAD_BITS - 1) / SPREAD_BITS;
  localparam integer MEAN_LATENCY = 1 + (16 - MEAN_FIRST + MEAN_BITS - 1) / MEAN_BITS;
  localparam integer INVERSE_LATENCY = 1 + (15 - INVERSE_FIRST + INVERSE_BITS - 1) / INVERSE_BITS;
  localparam integer LIMIT_LATENCY = 1 + (10 - LIMIT_FIRST + LIMIT_BITS - 1) / LIMIT_BITS;

  // Stages, numbered from the input register
  // Stage k holds a tensor k cycles after the tensor was on the input, so the last
  // stage's number is the latency.
  localparam integer SPREAD_STAGE = 3;
  localparam integer EIGEN_STAGE = SPREAD_STAGE + SPREAD_LATENCY;
  localparam integer MEAN_STAGE = EIGEN_STAGE + 1;
  localparam integer INVERSE_STAGE = MEAN_STAGE + MEAN_LATENCY;
  localparam integer SCALE_STAGE = INVERSE_STAGE + INVERSE_LATENCY;
  localparam integer PRODUCT_STAGE = SCALE_STAGE + 1;
  localparam integer LIMIT_STAGE = PRODUCT_STAGE + 1;
  localparam integer BOUND_STAGE = LIMIT_STAGE + 1;
  localparam integer LATENCY = BOUND_STAGE + LIMIT_LATENCY;

  // Valid bits and stage clocks
  reg [LATENCY:1] busy;

  always @(posedge clk) begin
    if (reset) begin
      busy <= {LATENCY{1'b0}};
    end else begin
      busy <= {busy[LATENCY-1:1], valid};
    end
  end

  assign record_valid = busy[LATENCY];

  // A stage reads only the stage before it, so each stage is clocked only in the
  // cycle in which a tensor enters it, and a bubble leaves the registers as they are.
  wire [LATENCY:1] stage_enable = {busy[LATENCY-1:1], valid};
  wire [LATENCY:1] stage_clk;

  genvar stage;
  generate
    for (stage = 1; stage <= LATENCY; stage = stage + 1) begin : stages
      stsr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (stage_enable[stage]),
        .test_mode (test_mode),
        .gated_clk (stage_clk[stage])
      );
    end
  endgenerate

  // Square of a 16-bit magnitude, folded: sum m_i 4^i + sum over i < j of m_i m_j 2^(i+j+1)
  function automatic [31:0] square;
    input [15:0] value;
    integer bit_index;
    begin
      square = 32'd0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        square[2*bit_index] = value[bit_index];
      end
      for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin
        square = square + ((({16'd0, value} >> (bit_index + 1)) & {32{value[bit_index]}})
                           << (2 * bit_index + 2));
      end
    end
  endfunction

  // Tensor check
  // Every tensor of the gradient unit has b^2 <= a*c, so d^2 + e^2 <= t^2 below. The
  // widths of the scaled values rely on it.
  wire [63:0] tensor_ac = a * c;
  wire [63:0] tensor_bb = $signed(b) * $signed(b);

  always @(posedge clk) begin
    if (checking && valid) begin
      assert (tensor_bb <= tensor_ac) else $error("steering tensor with b^2 > a*c");
    end
  end

  // Regularize and normalize
  // t = a + c + 2*Lr < 2^31, d = a - c and e = 2b. n is the length of t beyond 15 bits.
  // The shifted d and e fit 17 bits because |dn| and |en| are at most tn + 1.
  wire [30:0]        sum_t = {2'b00, a} + {2'b00, c} + {14'd0, lambda, 1'b0};
  wire signed [30:0] sum_d = {2'b00, a} - {2'b00, c};
  reg  [4:0]         shift;
  integer            position;

  always @(*) begin
    shift = 5'd0;
    for (position = 15; position < 31; position = position + 1) begin
      if (sum_t[position]) begin
        shift = position[4:0] - 5'd14;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [30:0]        shifted_t = sum_t >> shift;
  wire signed [30:0] shifted_d = sum_d >>> shift;
  wire signed [30:0] shifted_e = $signed({b, 1'b0}) >>> shift;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [14:0]          scaled_tn;
  reg signed [16:0]   scaled_dn;
  reg signed [16:0]   scaled_en;
  reg [9:0]           scaled_smooth;
  reg [SLOT_BITS-1:0] scaled_slot;
  reg [2:0]           scaled_tag;

  always @(posedge stage_clk[1]) begin
    scaled_tn <= shifted_t[14:0];
    scaled_dn <= shifted_d[16:0];
    scaled_en <= shifted_e[16:0];
    scaled_smooth <= smooth;
    scaled_slot <= slot;
    scaled_tag <= tag;
  end

  // Squares, and the numerators u11 = max(0, tn + dn), u22 = max(0, tn - dn) and |en|
  // A signed value v is squared as m^2 + s*(2m + 1) with s its sign and m = v ^ s.
  wire [15:0] dn_ones = scaled_dn[15:0] ^ {16{scaled_dn[16]}};
  wire [15:0] en_ones = scaled_en[15:0] ^ {16{scaled_en[16]}};
  wire [16:0] dn_odd = scaled_dn[16] ? {dn_ones, 1'b1} : 17'd0;
  wire [16:0] en_odd = scaled_en[16] ? {en_ones, 1'b1} : 17'd0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [17:0] sum_u11 = {3'b000, scaled_tn} + {scaled_dn[16], scaled_dn};
  wire signed [17:0] sum_u22 = {3'b000, scaled_tn} - {scaled_dn[16], scaled_dn};
  wire [31:0]        tn_square = square({1'b0, scaled_tn});
  /* verilator lint_on UNUSEDSIGNAL */

  reg [31:0]          squared_x;
  reg [29:0]          squared_tn;
  reg [15:0]          squared_u11;
  reg [15:0]          squared_u22;
  reg [15:0]          squared_en;
  reg                 squared_negative;
  reg [9:0]           squared_smooth;
  reg [SLOT_BITS-1:0] squared_slot;
  reg [2:0]           squared_tag;

  always @(posedge stage_clk[2]) begin
    squared_x <= square(dn_ones) + square(en_ones) + {15'd0, dn_odd} + {15'd0, en_odd};
    squared_tn <= tn_square[29:0];
    squared_u11 <= sum_u11[17] ? 16'd0 : sum_u11[15:0];
    squared_u22 <= sum_u22[17] ? 16'd0 : sum_u22[15:0];
    squared_en <= scaled_en[16] ? 16'd0 - scaled_en[15:0] : scaled_en[15:0];
    squared_negative <= scaled_en[16];
    squared_smooth <= scaled_smooth;
    squared_slot <= scaled_slot;
    squared_tag <= scaled_tag;
  end

  // Spread r = rsqrt(dn^2 + en^2)
  // Only tn^2 - r^2 = l1*l2 is needed after it. The root gives x - r^2, so we carry
  // tn^2 - x along and add.
  localparam integer SIDE_BITS = 16 + 16 + 16 + 1 + 10 + SLOT_BITS + 3;

  wire [31:0]          headroom = {2'b00, squared_tn} - squared_x;
  wire [SIDE_BITS-1:0] spread_side_in = {squared_u11, squared_u22, squared_en, squared_negative,
                                         squared_smooth, squared_slot, squared_tag};
  wire [SIDE_BITS-1:0] spread_side_out;
  wire [31:0]          spread_headroom;
  wire [17:0]          spread_remainder;

  stsr_sqrt #(
    .WIDTH            (32),
    .FIRST_STAGE_BITS (SPREAD_FIRST),
    .BITS_PER_STAGE   (SPREAD_BITS),
    .ROUND            (1),
    .REMAINDER        (1),
    .SIDE_WIDTH       (32 + SIDE_BITS)
  ) u_spread_root (
    .stage_clk (stage_clk[SPREAD_STAGE +: SPREAD_LATENCY]),
    .radicand  (squared_x),
    .side_in   ({headroom, spread_side_in}),
    /* verilator lint_off PINCONNECTEMPTY */
    .root      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .remainder (spread_remainder),
    .side_out  ({spread_headroom, spread_side_out})
  );

  // Eigenvalue product l1*l2 = (tn + r)(tn - r), or 0 where r > tn
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] eigen_sum = spread_headroom + {{14{spread_remainder[17]}}, spread_remainder};
  /* verilator lint_on UNUSEDSIGNAL */

  reg [29:0]          eigen_product;
  reg [SIDE_BITS-1:0] eigen_side;

  always @(posedge stage_clk[EIGEN_STAGE]) begin
    eigen_product <= eigen_sum[31] ? 30'd0 : eigen_sum[29:0];
    eigen_side <= spread_side_out;
  end

  // Mean g = rsqrt(l1*l2)
  wire [15:0]          mean_root;
  wire [SIDE_BITS-1:0] mean_side;

  stsr_sqrt #(
    .WIDTH            (30),
    .FIRST_STAGE_BITS (MEAN_FIRST),
    .BITS_PER_STAGE   (MEAN_BITS),
    .ROUND            (1),
    .REMAINDER        (0),
    .SIDE_WIDTH       (SIDE_BITS)
  ) u_mean_root (
    .stage_clk (stage_clk[MEAN_STAGE +: MEAN_LATENCY]),
    .radicand  (eigen_product),
    .side_in   (eigen_side),
    .root      (mean_root),
    /* verilator lint_off PINCONNECTEMPTY */
    .remainder (),
    /* verilator lint_on PINCONNECTEMPTY */
    .side_out  (mean_side)
  );

  // Reciprocal ig and shift z
  wire [15:0]          inverse;
  wire [3:0]           inverse_shift;
  wire [SIDE_BITS-1:0] inverse_side;

  stsr_reciprocal #(
    .FIRST_STAGE_BITS (INVERSE_FIRST),
    .BITS_PER_STAGE   (INVERSE_BITS),
    .SIDE_WIDTH       (SIDE_BITS)
  ) u_inverse (
    .stage_clk  (stage_clk[INVERSE_STAGE +: INVERSE_LATENCY]),
    .divisor    (mean_root),
    .side_in    (mean_side),
    .reciprocal (inverse),
    .shift      (inverse_shift),
    .side_out   (inverse_side)
  );

  wire [15:0]          inverse_u11;
  wire [15:0]          inverse_u22;
  wire [15:0]          inverse_en;
  wire                 inverse_negative;
  wire [9:0]           inverse_smooth;
  wire [SLOT_BITS-1:0] inverse_slot;
  wire [2:0]           inverse_tag;

  assign {inverse_u11, inverse_u22, inverse_en, inverse_negative, inverse_smooth, inverse_slot,
          inverse_tag} = inverse_side;

  // Products with K*ig
  // The rounding constant 2^(30-z) of C11 and C22 joins the product sums.
  reg [25:0]          scale;
  reg [15:0]          scale_half;
  reg [3:0]           scale_z;
  reg [15:0]          scale_u11;
  reg [15:0]          scale_u22;
  reg [15:0]          scale_en;
  reg                 scale_negative;
  reg [SLOT_BITS-1:0] scale_slot;
  reg [2:0]           scale_tag;

  always @(posedge stage_clk[SCALE_STAGE]) begin
    scale <= inverse_smooth * inverse;
    scale_half <= 16'h8000 >> inverse_shift;
    scale_z <= inverse_shift;
    scale_u11 <= inverse_u11;
    scale_u22 <= inverse_u22;
    scale_en <= inverse_en;
    scale_negative <= inverse_negative;
    scale_slot <= inverse_slot;
    scale_tag <= inverse_tag;
  end

  reg [41:0]          product_11;
  reg [41:0]          product_22;
  reg [41:0]          product_12;
  reg [3:0]           product_z;
  reg                 product_negative;
  reg [SLOT_BITS-1:0] product_slot;
  reg [2:0]           product_tag;

  always @(posedge stage_clk[PRODUCT_STAGE]) begin
    product_11 <= scale * scale_u11 + {11'd0, scale_half, 15'd0};
    product_22 <= scale * scale_u22 + {11'd0, scale_half, 15'd0};
    product_12 <= scale * scale_en;
    product_z <= scale_z;
    product_negative <= scale_negative;
    product_slot <= scale_slot;
    product_tag <= scale_tag;
  end

  // Shift by 31 - z, saturate at 1023, and C11*C22 for the limit
  /* verilator lint_off UNUSEDSIGNAL */
  wire [56:0] shifted_11 = {15'd0, product_11} << product_z;
  wire [56:0] shifted_22 = {15'd0, product_22} << product_z;
  wire [56:0] shifted_12 = {15'd0, product_12} << product_z;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [9:0] coefficient_11 = (|shifted_11[56:41]) ? 10'd1023 : shifted_11[40:31];
  wire [9:0] coefficient_22 = (|shifted_22[56:41]) ? 10'd1023 : shifted_22[40:31];
  wire [9:0] coefficient_12 = (|shifted_12[56:41]) ? 10'd1023 : shifted_12[40:31];

  localparam integer LIMIT_SIDE_BITS = 10 + 10 + 10 + 1 + SLOT_BITS + 3;

  reg [19:0]                limit_product;
  reg [LIMIT_SIDE_BITS-1:0] limit_side;

  always @(posedge stage_clk[LIMIT_STAGE]) begin
    limit_product <= coefficient_11 * coefficient_22;
    limit_side <= {coefficient_11, coefficient_22, coefficient_12, product_negative, product_slot,
                   product_tag};
  end

  // Limit |C12| to isqrt(C11*C22)
  wire [9:0]                limit_root;
  wire [LIMIT_SIDE_BITS-1:0] bound_side;

  stsr_sqrt #(
    .WIDTH            (20),
    .FIRST_STAGE_BITS (LIMIT_FIRST),
    .BITS_PER_STAGE   (LIMIT_BITS),
    .ROUND            (0),
    .REMAINDER        (0),
    .SIDE_WIDTH       (LIMIT_SIDE_BITS)
  ) u_limit_root (
    .stage_clk (stage_clk[BOUND_STAGE +: LIMIT_LATENCY]),
    .radicand  (limit_product),
    .side_in   (limit_side),
    .root      (limit_root),
    /* verilator lint_off PINCONNECTEMPTY */
    .remainder (),
    /* verilator lint_on PINCONNECTEMPTY */
    .side_out  (bound_side)
  );

  wire [9:0]           bound_11;
  wire [9:0]           bound_22;
  wire [9:0]           bound_12;
  wire                 bound_negative;
  wire [SLOT_BITS-1:0] bound_slot;
  wire [2:0]           bound_tag;

  assign {bound_11, bound_22, bound_12, bound_negative, bound_slot, bound_tag} = bound_side;

  wire [9:0] limited_12 = (bound_12 > limit_root) ? limit_root : bound_12;

  always @(posedge stage_clk[LATENCY]) begin
    c11 <= bound_11;
    c22 <= bound_22;
    c12 <= bound_negative ? 11'd0 - {1'b0, limited_12} : {1'b0, limited_12};
    record_slot <= bound_slot;
    record_tag <= bound_tag;
  end

endmodule

`default_nettype wire
