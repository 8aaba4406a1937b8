// Register file in clk. It serves each request level from the front end
// with one access, answers with an acknowledge level, and keeps a snapshot
// of the steering and confidence settings for each half, taken when the
// tensor side starts a patch in that half. Release 1.2 adds the frame-end
// bit of STATUS.

`default_nettype none

module stsr_reg_file #(
  parameter integer RESET_GROUPS = 240
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,

  // crossing from the front end
  input  wire         request_level,
  input  wire         request_write,
  input  wire [7:0]   request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         acknowledge_level,
  output wire [31:0]  read_hold,

  // status
  input  wire         busy,
  input  wire [1:0]   owned,
  input  wire [15:0]  frames_finished,
  input  wire         frame_end,

  // frame size
  output wire [8:0]   frame_groups,
  output wire [10:0]  frame_rows,

  // snapshots
  input  wire         start_patch,
  input  wire         start_half,
  output wire [9:0]   smooth_half0,
  output wire [9:0]   smooth_half1,
  output wire [15:0]  lambda_half0,
  output wire [15:0]  lambda_half1,
  output wire [127:0] conf_weight_half0,
  output wire [127:0] conf_weight_half1
);

  localparam [31:0] ID_VALUE = 32'h5354_5352;
  localparam [8:0]  GROUPS_RESET = RESET_GROUPS[8:0];
  localparam [7:0]  ADDRESS_ID = 8'h00;
  localparam [7:0]  ADDRESS_STATUS = 8'h01;
  localparam [7:0]  ADDRESS_FRAME_SIZE = 8'h02;
  localparam [7:0]  ADDRESS_SMOOTH = 8'h03;
  localparam [7:0]  ADDRESS_LAMBDA = 8'h04;
  localparam [3:0]  ADDRESS_CONF_WEIGHT = 4'h1;

  wire requested;

  stsr_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (requested)
  );

  reg acknowledge;
  reg [31:0] read_value;
  reg [31:0] read_register;

  wire access = requested && !acknowledge && !reset;
  wire write = access && request_write;
  wire conf_selected = request_address[7:4] == ADDRESS_CONF_WEIGHT;
  wire [3:0] conf_index = request_address[3:0];

  always @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= requested;
  end

  // registers
  // Each register is clocked only when it loads, at a reset or at a write of its
  // address. The sixteen entries of the table share one gate and keep their write
  // select, because a gate for each entry would cost more at its own clock pin than
  // it would save.
  reg [8:0]  groups;
  reg [10:0] rows;
  reg [9:0]  smooth;
  reg [15:0] lambda;
  reg [7:0]  conf_weight [0:15];
  integer index;

  wire frame_size_clk;
  wire smooth_clk;
  wire lambda_clk;
  wire conf_clk;

  stsr_clock_gate u_frame_size_gate (
    .clk       (clk),
    .enable    (reset || (write && request_address == ADDRESS_FRAME_SIZE)),
    .test_mode (test_mode),
    .gated_clk (frame_size_clk)
  );

  stsr_clock_gate u_smooth_gate (
    .clk       (clk),
    .enable    (reset || (write && request_address == ADDRESS_SMOOTH)),
    .test_mode (test_mode),
    .gated_clk (smooth_clk)
  );

  stsr_clock_gate u_lambda_gate (
    .clk       (clk),
    .enable    (reset || (write && request_address == ADDRESS_LAMBDA)),
    .test_mode (test_mode),
    .gated_clk (lambda_clk)
  );

  stsr_clock_gate u_conf_gate (
    .clk       (clk),
    .enable    (reset || (write && conf_selected)),
    .test_mode (test_mode),
    .gated_clk (conf_clk)
  );

  always @(posedge frame_size_clk) begin
    if (reset) begin
      groups <= GROUPS_RESET;
      rows <= 11'd1080;
    end else begin
      groups <= request_data[8:0];
      rows <= request_data[26:16];
    end
  end

  always @(posedge smooth_clk) begin
    if (reset)
      smooth <= 10'd64;
    else
      smooth <= request_data[9:0];
  end

  always @(posedge lambda_clk) begin
    if (reset)
      lambda <= 16'd1024;
    else
      lambda <= request_data[15:0];
  end

  always @(posedge conf_clk) begin
    if (reset) begin
      for (index = 0; index < 16; index = index + 1)
        conf_weight[index] <= 8'd17 * index[7:0];
    end else begin
      conf_weight[conf_index] <= request_data[7:0];
    end
  end

  // frame end (release 1.2): set by the beat that the frame counter
  // counts, cleared by a write of STATUS with bit 3 set; the setting beat
  // wins over a clearing write in the same cycle.
  reg frame_done;

  always @(posedge clk) begin
    if (reset)
      frame_done <= 1'b0;
    else if (frame_end)
      frame_done <= 1'b1;
    else if (write && request_address == ADDRESS_STATUS && request_data[3])
      frame_done <= 1'b0;
  end

  always @(*) begin
    if (conf_selected)
      read_value = {24'd0, conf_weight[conf_index]};
    else begin
      case (request_address)
        ADDRESS_ID:         read_value = ID_VALUE;
        ADDRESS_STATUS:     read_value = {frames_finished, 12'd0, frame_done, owned, busy};
        ADDRESS_FRAME_SIZE: read_value = {5'd0, rows, 7'd0, groups};
        ADDRESS_SMOOTH:     read_value = {22'd0, smooth};
        ADDRESS_LAMBDA:     read_value = {16'd0, lambda};
        default:            read_value = 32'd0;
      endcase
    end
  end

  // The holding register changes only at an access, so it is stable while
  // the acknowledge level crosses back. A write answers with 0.
  wire read_clk;

  stsr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk)
    read_register <= request_write ? 32'd0 : read_value;

  assign acknowledge_level = acknowledge;
  assign read_hold = read_register;
  assign frame_groups = groups;
  assign frame_rows = rows;

  // snapshots
  reg [127:0] conf_table;

  always @(*) begin
    for (index = 0; index < 16; index = index + 1)
      conf_table[8*index +: 8] = conf_weight[index];
  end

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : snapshots
      wire snapshot_clk;

      stsr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start_patch && start_half == half),
        .test_mode (test_mode),
        .gated_clk (snapshot_clk)
      );

      reg [9:0]   snapshot_smooth;
      reg [15:0]  snapshot_lambda;
      reg [127:0] snapshot_conf;

      always @(posedge snapshot_clk) begin
        snapshot_smooth <= smooth;
        snapshot_lambda <= lambda;
        snapshot_conf <= conf_table;
      end
    end
  endgenerate

  assign smooth_half0 = snapshots[0].snapshot_smooth;
  assign smooth_half1 = snapshots[1].snapshot_smooth;
  assign lambda_half0 = snapshots[0].snapshot_lambda;
  assign lambda_half1 = snapshots[1].snapshot_lambda;
  assign conf_weight_half0 = snapshots[0].snapshot_conf;
  assign conf_weight_half1 = snapshots[1].snapshot_conf;

endmodule

`default_nettype wire
