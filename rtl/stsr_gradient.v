`default_nettype none

// Sobel gradients and the exact 5x5 structure tensors of one group.
// The seven frame 0 rows of a group arrive on consecutive cycles. We work through the
// five gradient rows in two halves, so one set of products serves the column pair
// (i, i + HALF), and each pair keeps the sums of its two columns in two registers, each
// clocked only at the steps of its own half. The tensors are then summed out of those
// registers one a cycle, in slot order.
module stsr_gradient #(
  parameter integer TILES = 12,
  localparam integer SLOT_BITS = TILES / 2 >= 8 ? 4 : 3
) (
  input  wire                         clk,
  input  wire                         reset,
  input  wire                        checking,
  input  wire                         test_mode,

  input  wire                         tensor_valid,
  input  wire [2:0]                   tensor_row,
  input  wire [10*(TILES/2+6)-1:0]    tensor_pixels,
  input  wire [2:0]                   tensor_tag,
  input  wire                         tensor_half,

  output reg                          tensor_out_valid,
  output reg  [SLOT_BITS-1:0]         tensor_out_slot,
  output reg  [28:0]                  tensor_out_a,
  output reg  signed [29:0]           tensor_out_b,
  output reg  [28:0]                  tensor_out_c,
  output reg  [2:0]                   tensor_out_tag,
  output reg                          tensor_out_half
);

  localparam integer HALF_TILES = TILES / 2;

  // Cycles from the last row on the input to the first and the last tensor on the output
  localparam integer FIRST_LATENCY = 7;
  localparam integer LAST_LATENCY = FIRST_LATENCY + HALF_TILES - 1;

  localparam integer PIXELS = HALF_TILES + 6;
  localparam integer COLUMNS = HALF_TILES + 4;
  localparam integer HALF = (COLUMNS + 1) / 2;
  localparam integer SPAN = HALF + 2;
  localparam integer ROW_BITS = 10 * PIXELS;
  localparam integer WIDE_BITS = 10 * (HALF + SPAN);

  // Group timing
  // elapsed[t] is set t cycles after row 0 was on the input. Steps run at t = 2 to 11
  // (gradient row (t - 2) / 2, half t % 2), column sums at t = 3 to 12 and tensors are
  // formed at t = 12 to 12 + HALF_TILES - 1. The next group can start at t = 15.
  localparam integer FORM = 5 + FIRST_LATENCY;
  localparam integer LAST_TENSOR = 5 + LAST_LATENCY;

  wire                  start = tensor_valid && (tensor_row == 3'd0);
  reg  [LAST_TENSOR:1]  elapsed;

  always @(posedge clk) begin
    if (reset) begin
      elapsed <= {LAST_TENSOR{1'b0}};
    end else begin
      elapsed <= {elapsed[LAST_TENSOR-1:1], start};
    end
  end

  wire [LAST_TENSOR:0] timing = {elapsed, start};
  wire                 stepping = |timing[11:2];
  wire                 summing_first = timing[3] | timing[5] | timing[7] | timing[9] | timing[11];
  wire                 summing_second = timing[4] | timing[6] | timing[8] | timing[10] | timing[12];
  wire                 forming = |timing[LAST_TENSOR:FORM];
  wire                 advance = timing[3] | timing[5] | timing[7] | timing[9];

  // Selects of the next cycle, registered because each drives a few hundred bits
  reg second_half;
  reg first_row;

  always @(posedge clk) begin
    if (reset) begin
      second_half <= 1'b0;
      first_row <= 1'b0;
    end else begin
      second_half <= timing[2] | timing[4] | timing[6] | timing[8] | timing[10];
      first_row <= timing[2] | timing[3];
    end
  end

  wire [7:0] row_due = {1'b0, timing[6:0]};

  always @(posedge clk) begin
    if (checking && tensor_valid) begin
      assert (row_due[tensor_row]) else $error("tensor rows of a group are not consecutive");
      assert (!start || !(|elapsed[14:1])) else $error("tensor groups less than 15 cycles apart");
    end
  end

  // Row registers
  // Gradient row g needs pixel rows g to g + 2 up to t = 2g + 3, so we keep five rows.
  // After the second half of each gradient row the rows move down by one, and new rows
  // come in behind them (rows 2 and 3 into row_2, 4 and 5 into row_3, 6 into row_4).
  // The row loads follow the group timing, so only row 0 is decoded from the input.
  wire load_0 = start;
  wire load_1 = timing[1];
  wire load_2 = timing[2] | timing[3];
  wire load_3 = timing[4] | timing[5];
  wire load_4 = timing[6];
  wire move_2 = timing[5] | timing[7] | timing[9];
  wire move_3 = timing[3] | timing[7] | timing[9];

  wire row_clk_0;
  wire row_clk_1;
  wire row_clk_2;
  wire row_clk_3;
  wire row_clk_4;

  stsr_clock_gate u_row_0_gate (
    .clk       (clk),
    .enable    (load_0 | advance),
    .test_mode (test_mode),
    .gated_clk (row_clk_0)
  );

  stsr_clock_gate u_row_1_gate (
    .clk       (clk),
    .enable    (load_1 | advance),
    .test_mode (test_mode),
    .gated_clk (row_clk_1)
  );

  stsr_clock_gate u_row_2_gate (
    .clk       (clk),
    .enable    (load_2 | advance),
    .test_mode (test_mode),
    .gated_clk (row_clk_2)
  );

  stsr_clock_gate u_row_3_gate (
    .clk       (clk),
    .enable    (load_3 | advance),
    .test_mode (test_mode),
    .gated_clk (row_clk_3)
  );

  stsr_clock_gate u_row_4_gate (
    .clk       (clk),
    .enable    (load_4),
    .test_mode (test_mode),
    .gated_clk (row_clk_4)
  );

  reg [ROW_BITS-1:0] row_0;
  reg [ROW_BITS-1:0] row_1;
  reg [ROW_BITS-1:0] row_2;
  reg [ROW_BITS-1:0] row_3;
  reg [ROW_BITS-1:0] row_4;
  reg [2:0]          group_tag;
  reg                group_half;

  always @(posedge row_clk_0) begin
    row_0 <= advance ? row_1 : tensor_pixels;
  end

  always @(posedge row_clk_1) begin
    row_1 <= advance ? row_2 : tensor_pixels;
  end

  always @(posedge row_clk_2) begin
    row_2 <= move_2 ? row_3 : tensor_pixels;
  end

  always @(posedge row_clk_3) begin
    row_3 <= move_3 ? row_4 : tensor_pixels;
  end

  always @(posedge row_clk_4) begin
    row_4 <= tensor_pixels;
    group_tag <= tensor_tag;
    group_half <= tensor_half;
  end

  // Step operands
  // The first step meets row 2 on the input, one cycle before it is in row_2. Short
  // runs (14 tiles) are padded with zeros, which only feed columns that no tensor reads.
  wire [ROW_BITS-1:0]  below_row = timing[2] ? tensor_pixels : row_2;
  wire [WIDE_BITS-1:0] above_wide;
  wire [WIDE_BITS-1:0] middle_wide;
  wire [WIDE_BITS-1:0] below_wide;

  generate
    if (WIDE_BITS > ROW_BITS) begin : padded
      assign above_wide = {{(WIDE_BITS - ROW_BITS){1'b0}}, row_0};
      assign middle_wide = {{(WIDE_BITS - ROW_BITS){1'b0}}, row_1};
      assign below_wide = {{(WIDE_BITS - ROW_BITS){1'b0}}, below_row};
    end else begin : exact
      assign above_wide = row_0;
      assign middle_wide = row_1;
      assign below_wide = below_row;
    end
  endgenerate

  wire [10*SPAN-1:0] above = second_half ? above_wide[10*HALF +: 10*SPAN]
                                          : above_wide[10*SPAN-1:0];
  wire [10*SPAN-1:0] middle = second_half ? middle_wide[10*HALF +: 10*SPAN]
                                           : middle_wide[10*SPAN-1:0];
  wire [10*SPAN-1:0] below = second_half ? below_wide[10*HALF +: 10*SPAN]
                                          : below_wide[10*SPAN-1:0];

  wire step_clk;
  wire first_sum_clk;
  wire second_sum_clk;
  wire tensor_clk;

  stsr_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (stepping),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  stsr_clock_gate u_first_sum_gate (
    .clk       (clk),
    .enable    (summing_first),
    .test_mode (test_mode),
    .gated_clk (first_sum_clk)
  );

  stsr_clock_gate u_second_sum_gate (
    .clk       (clk),
    .enable    (summing_second),
    .test_mode (test_mode),
    .gated_clk (second_sum_clk)
  );

  stsr_clock_gate u_tensor_gate (
    .clk       (clk),
    .enable    (forming),
    .test_mode (test_mode),
    .gated_clk (tensor_clk)
  );

  // Column terms
  // With S = above + 2*middle + below and D = below - above of each pixel column,
  // gx = S(x+1) - S(x-1) and gy = D(x-1) + 2D(x) + D(x+1).
  wire [11:0] term_s [0:SPAN-1];
  wire [10:0] term_d [0:SPAN-1];

  genvar x;
  generate
    for (x = 0; x < SPAN; x = x + 1) begin : column
      wire [9:0] pixel_above = above[10*x +: 10];
      wire [9:0] pixel_middle = middle[10*x +: 10];
      wire [9:0] pixel_below = below[10*x +: 10];

      assign term_s[x] = {2'b00, pixel_above} + {1'b0, pixel_middle, 1'b0} + {2'b00, pixel_below};
      assign term_d[x] = {1'b0, pixel_below} - {1'b0, pixel_above};
    end
  endgenerate

  // Column sums of the pairs, and the window operands
  // A window of five columns holds column i of the first half or column i + HALF of the
  // second half of pair i, or neither. The first halves hold their final sums from
  // t = 12 and the second halves from t = 13. A group that starts 15 cycles later
  // overwrites them at the ends of t = 18 and 19, after the last windows that read them
  // (at 16 tiles, those of the tensors formed at t = 17 and 19).
  wire [26:0]        window_a [0:HALF-1];
  wire signed [27:0] window_b [0:HALF-1];
  wire [26:0]        window_c [0:HALF-1];

  genvar i;
  generate
    for (i = 0; i < HALF; i = i + 1) begin : pair
      reg signed [12:0] gx;
      reg signed [12:0] gy;

      always @(posedge step_clk) begin
        gx <= {1'b0, term_s[i+2]} - {1'b0, term_s[i]};
        gy <= {{2{term_d[i][10]}}, term_d[i]} + {term_d[i+1][10], term_d[i+1], 1'b0}
            + {{2{term_d[i+2][10]}}, term_d[i+2]};
      end

      // products and column sums
      // Each step is summed one cycle later, so the sums work on the first half in the
      // cycles in which second_half, the select of the step, is high.
      reg [26:0]        a_first;
      reg signed [27:0] b_first;
      reg [26:0]        c_first;
      reg [26:0]        a_second;
      reg signed [27:0] b_second;
      reg [26:0]        c_second;

      wire signed [27:0] a_base = first_row ? 28'sd0 : second_half ? $signed({1'b0, a_first})
                                                                   : $signed({1'b0, a_second});
      wire signed [27:0] b_base = first_row ? 28'sd0 : second_half ? b_first : b_second;
      wire signed [27:0] c_base = first_row ? 28'sd0 : second_half ? $signed({1'b0, c_first})
                                                                   : $signed({1'b0, c_second});

      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [27:0] a_next = a_base + gx * gx;
      wire signed [27:0] c_next = c_base + gy * gy;
      /* verilator lint_on UNUSEDSIGNAL */
      wire signed [27:0] b_next = b_base + gx * gy;

      always @(posedge first_sum_clk) begin
        a_first <= a_next[26:0];
        b_first <= b_next;
        c_first <= c_next[26:0];
      end

      always @(posedge second_sum_clk) begin
        a_second <= a_next[26:0];
        b_second <= b_next;
        c_second <= c_next[26:0];
      end

      // window operands
      // The selects are decoded a cycle ahead and registered.
      integer k;
      reg     first_select;
      reg     second_select;
      reg     take_first;
      reg     take_second;

      always @(*) begin
        first_select = 1'b0;
        second_select = 1'b0;
        for (k = 0; k < HALF_TILES; k = k + 1) begin
          if (timing[FORM+k-1]) begin
            first_select = (i >= k) && (i <= k + 4);
            second_select = (i + HALF >= k) && (i + HALF <= k + 4);
          end
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          take_first <= 1'b0;
          take_second <= 1'b0;
        end else begin
          take_first <= first_select;
          take_second <= second_select;
        end
      end

      assign window_a[i] = ({27{take_first}} & a_first) | ({27{take_second}} & a_second);
      assign window_b[i] = ({28{take_first}} & b_first) | ({28{take_second}} & b_second);
      assign window_c[i] = ({27{take_first}} & c_first) | ({27{take_second}} & c_second);
    end
  endgenerate

  // Window sums
  reg [28:0]        sum_a;
  reg signed [29:0] sum_b;
  reg [28:0]        sum_c;
  integer j;

  always @(*) begin
    sum_a = 29'd0;
    sum_b = 30'sd0;
    sum_c = 29'd0;
    for (j = 0; j < HALF; j = j + 1) begin
      sum_a = sum_a + {2'b00, window_a[j]};
      sum_b = sum_b + {{2{window_b[j][27]}}, window_b[j]};
      sum_c = sum_c + {2'b00, window_c[j]};
    end
  end

  reg [SLOT_BITS-1:0] slot;
  integer n;

  always @(*) begin
    slot = {SLOT_BITS{1'b0}};
    for (n = 1; n < HALF_TILES; n = n + 1) begin
      if (timing[FORM+n]) begin
        slot = n[SLOT_BITS-1:0];
      end
    end
  end

  always @(posedge tensor_clk) begin
    tensor_out_slot <= slot;
    tensor_out_a <= sum_a;
    tensor_out_b <= sum_b;
    tensor_out_c <= sum_c;
    tensor_out_tag <= group_tag;
    tensor_out_half <= group_half;
  end

  always @(posedge clk) begin
    if (reset) begin
      tensor_out_valid <= 1'b0;
    end else begin
      tensor_out_valid <= forming;
    end
  end

endmodule

`default_nettype wire
