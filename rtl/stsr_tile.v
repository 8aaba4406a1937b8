// One output lane of the engine. Each broadcast row passes the input
// register, a stage that forms the row terms of the quadratic form, four
// stages in each of the five tap units and a row sum, and is then added into
// the group sums. The last row of a group starts the divider, whose result
// leaves 14 cycles after that row was registered.

`default_nettype none

module stsr_tile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  lane,
  input  wire [119:0] bc_pixels,
  input  wire [7:0]  bc_weight,
  input  wire [1:0]  bc_frame,
  input  wire [2:0]  bc_row,
  input  wire        bc_first,
  input  wire        bc_valid,
  input  wire        bc_phase,
  input  wire [34:0] bc_steer,
  output wire        res_valid,
  output wire [9:0]  res_pixel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        scan_out
);

  localparam integer TAPS = 5;
  localparam integer STAGES = 6;
  localparam [3:0] NO_RECORD = 4'd15;

  // The scan chain is stitched in layout.
  assign scan_out = 1'b0;

  // input register
  reg        reset;
  reg [3:0]  lane_input;
  wire [119:0] pixels_input;
  reg [7:0]  weight_input;
  reg [1:0]  frame_input;
  reg [2:0]  row_input;
  reg        first_input;
  reg        valid_input;
  reg        phase_input;
  reg [34:0] steer_input;

  always @(posedge clk) begin
    reset <= !rst_n;
    lane_input <= lane;
    weight_input <= bc_weight;
    frame_input <= bc_frame;
    row_input <= bc_row;
    first_input <= bc_first;
    phase_input <= bc_phase;
    steer_input <= bc_steer;
  end

  // A lane reads five of the twelve pixels, from pixel lane div 2 on, so
  // each pixel's input register has a clock gate that is open only in the
  // tiles whose lane reads it.
  genvar pixel;
  generate
    for (pixel = 0; pixel < 12; pixel = pixel + 1) begin : pixel_inputs
      localparam integer FIRST_READER = pixel > 4 ? pixel - 4 : 0;
      localparam integer LAST_READER = pixel < 7 ? pixel : 7;
      localparam [7:0] READERS = (8'hff << FIRST_READER) & (8'hff >> (7 - LAST_READER));

      wire      pixel_clk;
      reg [9:0] value;

      stsr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (READERS[lane_input[3:1]]),
        .test_mode (test_mode),
        .gated_clk (pixel_clk)
      );

      always @(posedge pixel_clk)
        value <= bc_pixels[10*pixel +: 10];

      assign pixels_input[10*pixel +: 10] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      valid_input <= 1'b0;
    else
      valid_input <= bc_valid;
  end

  wire group_start = valid_input && first_input;
  wire group_end = valid_input && frame_input == 2'd2 && row_input == 3'd4;

  // steering record
  wire [3:0]  record_slot = steer_input[34:31];
  wire [30:0] record = steer_input[30:0];
  wire        record_match = record_slot == {1'b0, lane_input[3:1]} && record_slot != NO_RECORD;

  reg [30:0] shadow_record;
  reg [30:0] active_record;
  reg        active_phase;
  reg        in_group;

  // Between groups the active record follows what the shadow is about to
  // hold, so the first row of a group finds its record already in place and
  // stage 1 needs no bypass. From the first row to the last row the active
  // record holds still, and a record that arrives meanwhile waits in the
  // shadow for the next group.
  wire        active_hold = group_start || (in_group && !group_end);
  wire [30:0] shadow_next = record_match ? record : shadow_record;

  // Both records are clocked only when they load.
  wire shadow_clk;
  wire active_clk;

  stsr_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (record_match),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  stsr_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (!active_hold),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always @(posedge shadow_clk)
    shadow_record <= record;

  always @(posedge active_clk)
    active_record <= shadow_next;

  always @(posedge clk) begin
    if (group_start)
      active_phase <= phase_input;
  end

  always @(posedge clk) begin
    if (reset)
      in_group <= 1'b0;
    else if (group_start)
      in_group <= 1'b1;
    else if (group_end)
      in_group <= 1'b0;
  end

  wire [9:0]  group_c11 = active_record[30:21];
  wire [10:0] group_c12 = active_record[20:10];
  wire [9:0]  group_c22 = active_record[9:0];
  wire        group_phase = first_input ? phase_input : active_phase;

  // row control
  reg [STAGES:1] stage_valid;
  reg [STAGES:1] stage_first;
  reg [STAGES:1] stage_last;
  reg            sums_done;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= {STAGES{1'b0}};
      sums_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], valid_input};
      sums_done <= stage_valid[STAGES] && stage_last[STAGES];
    end
  end

  always @(posedge clk) begin
    stage_first <= {stage_first[STAGES-1:1], first_input};
    stage_last <= {stage_last[STAGES-1:1], group_end};
  end

  // clock gate
  // test_mode drives the gate without an input register, because a scan
  // flop in its way would open and close the gate while the chain shifts.
  wire divider_busy;
  wire datapath_clk;

  stsr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid_input || |stage_valid || sums_done || divider_busy),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // stage 1: row terms
  // A lane of horizontal phase 1 sees the taps mirrored, since its tap at dx
  // has the offset -ox of the phase 0 tap at -dx. The form is unchanged when
  // ox and the sign of the cross term both flip. So tap unit k always uses
  // the phase 0 offset 4*(k-2)+1 as a constant, the lane negates the cross
  // term once here, and the unit takes the pixel of the mirrored tap.

  // oy = 4*dy + 1 - 2*phase with dy = row - 2
  wire signed [4:0] offset_y = {row_input, 2'b01} - 5'd8 - {3'd0, group_phase, 1'b0};
  wire [7:0]        square_y = offset_y * offset_y;
  wire signed [5:0] cross_y = lane_input[0] ? -{offset_y, 1'b0} : {offset_y, 1'b0};

  reg [9:0]         row_c11;
  reg [16:0]        row_square;
  reg signed [15:0] row_cross;
  reg [7:0]         row_weight;

  always @(posedge datapath_clk) begin
    row_c11 <= group_c11;
    row_square <= group_c22 * square_y;
    row_cross <= $signed(group_c12) * cross_y;
    row_weight <= weight_input;
  end

  // tap pixels
  wire [159:0] pixels_padded = {40'd0, pixels_input};
  reg  [49:0]  row_pixels;

  genvar tap;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : taps
      localparam [3:0] DIRECT = tap;
      localparam [3:0] MIRRORED = 4 - tap;

      wire [3:0] pixel_select = {1'b0, lane_input[3:1]} + (lane_input[0] ? MIRRORED : DIRECT);

      always @(posedge datapath_clk)
        row_pixels[10*tap +: 10] <= pixels_padded[10*pixel_select +: 10];
    end
  endgenerate

  // temporal weight to the taps' stage 4
  reg [7:0] form_weight;
  reg [7:0] table_weight;

  always @(posedge datapath_clk) begin
    form_weight <= row_weight;
    table_weight <= form_weight;
  end

  // tap units
  wire [99:0]  tap_weights;
  wire [149:0] contributions;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : units
      stsr_tap #(
        .OFFSET_X (4 * tap - 7)
      ) u_tap (
        .clk          (datapath_clk),
        .c11          (row_c11),
        .row_square   (row_square),
        .row_cross    (row_cross),
        .pixel        (row_pixels[10*tap +: 10]),
        .weight       (table_weight),
        .tap_weight   (tap_weights[20*tap +: 20]),
        .contribution (contributions[30*tap +: 30])
      );
    end
  endgenerate

  // row and group sums
  wire [36:0] numerator;
  wire [26:0] denominator;

  stsr_accumulator u_accumulator (
    .clk           (datapath_clk),
    .contributions (contributions),
    .tap_weights   (tap_weights),
    .row_valid     (stage_valid[STAGES]),
    .row_first     (stage_first[STAGES]),
    .numerator     (numerator),
    .denominator   (denominator)
  );

  // division
  stsr_divider u_divider (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset        (reset),
    .start        (sums_done),
    .numerator    (numerator),
    .denominator  (denominator),
    .busy         (divider_busy),
    .result_valid (res_valid),
    .result       (res_pixel)
  );

endmodule

`default_nettype wire
