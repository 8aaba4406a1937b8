// One tap of a lane. The tile hands in the row terms of the quadratic form,
// which all five taps share, so a tap only adds its own column term, with
// its horizontal offset as a constant. Four stages follow the tile's stage 1:
// the form, the clamped index into the table, the product with the temporal
// weight and the product with the pixel.

`default_nettype none

module stsr_tap #(
  parameter integer OFFSET_X = 1
) (
  input  wire               clk,
  input  wire [9:0]         c11,
  input  wire [16:0]        row_square,
  input  wire signed [15:0] row_cross,
  input  wire [9:0]         pixel,
  input  wire [7:0]         weight,
  output reg  [19:0]        tap_weight,
  output reg  [29:0]        contribution
);

  localparam integer SQUARE = OFFSET_X * OFFSET_X;
  localparam signed [4:0] OX = OFFSET_X[4:0];
  localparam signed [7:0] OX_SQUARE = SQUARE[7:0];

  // stage 2: form Q = C11*ox^2 + C22*oy^2 + ox*(2*C12*oy)
  // The low six bits fall away in the index scaling.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [19:0] form = $signed({1'b0, c11}) * OX_SQUARE
                          + $signed({3'b0, row_square})
                          + row_cross * OX;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [13:0] form_scaled;
  reg [9:0]  form_pixel;

  always @(posedge clk) begin
    form_scaled <= form[19:6];
    form_pixel <= pixel;
  end

  // stage 3: index and table
  // The clamp sits here rather than behind the form's adder, because the
  // table is the shortest stage.
  wire       index_low = form_scaled[13];
  wire       index_high = |form_scaled[12:8];
  wire [7:0] index = index_low ? 8'd0 : index_high ? 8'd255 : form_scaled[7:0];

  wire [11:0] fraction;

  stsr_weight_table u_table (
    .index    (index),
    .fraction (fraction)
  );

  reg [11:0] table_fraction;
  reg [9:0]  table_pixel;

  always @(posedge clk) begin
    table_fraction <= fraction;
    table_pixel <= form_pixel;
  end

  // stage 4: temporal weight
  reg [19:0] scale_weight;
  reg [9:0]  scale_pixel;

  always @(posedge clk) begin
    scale_weight <= table_fraction * weight;
    scale_pixel <= table_pixel;
  end

  // stage 5: pixel
  always @(posedge clk) begin
    contribution <= scale_weight * scale_pixel;
    tap_weight <= scale_weight;
  end

endmodule

`default_nettype wire
