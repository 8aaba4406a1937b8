// Top of the up-converter: reset synchronizers, the patch loader and its
// six frame banks, the read sequencer, the broadcaster with the gradient and
// steering units behind its tensor reads, the tile array, the output merger
// and the register port.

`default_nettype none

module stsr_top #(
  parameter integer TILES = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  // patch write
  input  wire         pw_valid,
  output wire         pw_ready,
  input  wire [7:0]   pw_addr,
  input  wire [1:0]   pw_frame,
  input  wire         pw_bank,
  input  wire [127:0] pw_data,

  // pixel out
  output wire         px_valid,
  input  wire         px_ready,
  output wire [39:0]  px_data,
  output wire         px_line,
  output wire         px_frame,

  // register port
  input  wire         reg_req,
  output wire         reg_ack,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [TILES+3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [TILES+3:0] scan_out
);

  localparam integer HALF_TILES = TILES / 2;
  localparam integer PIXEL_BITS = (HALF_TILES + 4) * 10;
  localparam integer TENSOR_BITS = (HALF_TILES + 6) * 10;
  localparam integer SLOT_BITS = HALF_TILES >= 8 ? 4 : 3;
  localparam integer BROADCAST_WIDTH = PIXEL_BITS + 16 + SLOT_BITS + 31;
  localparam integer GROUPS_PER_ROW_MAX = HALF_TILES == 6 ? 31 : HALF_TILES == 7 ? 26 : 23;
  localparam integer RESET_GROUPS = (1920 + HALF_TILES - 1) / HALF_TILES;

  // resets
  wire core_reset;
  wire core_released;
  wire core_reset_reg;
  wire reg_reset;

  stsr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset),
    .released   (core_released)
  );

  stsr_reset_sync u_core_reset_reg_sync (
    .clk        (clk_reg),
    .reset_n_in (!core_reset),
    .test_mode  (test_mode),
    .reset_out  (core_reset_reg),
    .released   ()
  );

  stsr_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .test_mode  (test_mode),
    .reset_out  (reg_reset),
    .released   ()
  );

  // Assertions hold once the core reset has acted, and not in test mode,
  // where a chain can load any state. The raw reset pin keeps them quiet
  // from power-up, when the synchronized reset is still unknown.
  wire checking = rst_n && !core_reset && !test_mode;

  reg tile_reset_n;

  always @(posedge clk)
    tile_reset_n <= !core_reset;

  // register port
  wire        request_level;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] request_data;
  wire        acknowledge_level;
  wire [31:0] read_hold;

  stsr_reg_frontend u_reg_frontend (
    .clk_reg           (clk_reg),
    .core_reset        (core_reset_reg),
    .reg_reset         (reg_reset),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_hold         (read_hold)
  );

  wire         results_pending;
  wire [1:0]   owned;
  wire [15:0]  frames_finished;
  wire [8:0]   frame_groups;
  wire [10:0]  frame_rows;
  wire         start_patch;
  wire         start_half;
  wire [9:0]   smooth_half0;
  wire [9:0]   smooth_half1;
  wire [15:0]  lambda_half0;
  wire [15:0]  lambda_half1;
  wire [127:0] conf_weight_half0;
  wire [127:0] conf_weight_half1;

  stsr_reg_file #(
    .RESET_GROUPS (RESET_GROUPS)
  ) u_reg_file (
    .clk               (clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_hold         (read_hold),
    .busy              (results_pending || |owned),
    .owned             (owned),
    .frames_finished   (frames_finished),
    .frame_end         (px_frame && px_ready),
    .frame_groups      (frame_groups),
    .frame_rows        (frame_rows),
    .start_patch       (start_patch),
    .start_half        (start_half),
    .smooth_half0      (smooth_half0),
    .smooth_half1      (smooth_half1),
    .lambda_half0      (lambda_half0),
    .lambda_half1      (lambda_half1),
    .conf_weight_half0 (conf_weight_half0),
    .conf_weight_half1 (conf_weight_half1)
  );

  // patch loader
  wire [2:0]   read_enable;
  wire [2:0]   read_enable_next;
  wire [47:0]  read_address;
  wire [5:0]   write_enable;
  wire [7:0]   write_address;
  wire [127:0] write_data;
  wire         next_half_ready;
  wire         next_half;
  wire [4:0]   next_groups;
  wire [3:0]   next_rows;
  wire         next_frame_last;
  wire         take_half;
  wire         release_valid;
  wire         release_half;

  stsr_patch_loader #(
    .GROUPS_PER_ROW_MAX (GROUPS_PER_ROW_MAX)
  ) u_loader (
    .clk             (clk),
    .reset           (core_reset),
    .released        (core_released),
    .checking        (checking),
    .test_mode       (test_mode),
    .pw_valid        (pw_valid),
    .pw_ready        (pw_ready),
    .pw_addr         (pw_addr),
    .pw_frame        (pw_frame),
    .pw_bank         (pw_bank),
    .pw_data         (pw_data),
    .frame_groups    (frame_groups),
    .frame_rows      (frame_rows),
    .bank_read_busy  (read_enable),
    .bank_read_busy_next (read_enable_next),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .next_half_ready (next_half_ready),
    .next_half       (next_half),
    .next_groups     (next_groups),
    .next_rows       (next_rows),
    .next_frame_last (next_frame_last),
    .take_half       (take_half),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .owned           (owned)
  );

  // frame banks
  wire [767:0] read_data;
  wire [7:0]   bank_address [0:5];

  genvar bank;
  generate
    for (bank = 0; bank < 6; bank = bank + 1) begin : addresses
      assign bank_address[bank] = read_enable[bank / 2] ? read_address[8*bank +: 8] : write_address;
    end
  endgenerate

  stsr_sram u_sram_f0_b0 (
    .checking     (checking),
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (read_data[127:0])
  );

  stsr_sram u_sram_f0_b1 (
    .checking     (checking),
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable[0]),
    .write_enable (write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (read_data[255:128])
  );

  stsr_sram u_sram_f1_b0 (
    .checking     (checking),
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable[1]),
    .write_enable (write_enable[2]),
    .address      (bank_address[2]),
    .write_data   (write_data),
    .read_data    (read_data[383:256])
  );

  stsr_sram u_sram_f1_b1 (
    .checking     (checking),
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable[1]),
    .write_enable (write_enable[3]),
    .address      (bank_address[3]),
    .write_data   (write_data),
    .read_data    (read_data[511:384])
  );

  stsr_sram u_sram_f2_b0 (
    .checking     (checking),
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable[2]),
    .write_enable (write_enable[4]),
    .address      (bank_address[4]),
    .write_data   (write_data),
    .read_data    (read_data[639:512])
  );

  stsr_sram u_sram_f2_b1 (
    .checking     (checking),
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable[2]),
    .write_enable (write_enable[5]),
    .address      (bank_address[5]),
    .write_data   (write_data),
    .read_data    (read_data[767:640])
  );

  // read sequencer
  wire       credits_ok;
  wire       credit_take;
  wire       group_line_end;
  wire       group_frame_end;
  wire       window_valid;
  wire [1:0] window_frame;
  wire [2:0] window_row;
  wire       window_first;
  wire       window_last;
  wire       window_phase;
  wire       window_half;
  wire       window_parity;
  wire [3:0] window_offset;
  wire [2:0] window_tag;
  wire       record_send;
  wire [3:0] record_slot;
  wire [2:0] record_tag;
  wire       tensor_valid;
  wire [2:0] tensor_row;
  wire       tensor_parity;
  wire [3:0] tensor_offset;
  wire [2:0] tensor_tag;
  wire       tensor_half;

  stsr_read_sequencer #(
    .TILES (TILES)
  ) u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .next_half_ready (next_half_ready),
    .next_half       (next_half),
    .next_groups     (next_groups),
    .next_rows       (next_rows),
    .next_frame_last (next_frame_last),
    .take_half       (take_half),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .start_patch     (start_patch),
    .start_half      (start_half),
    .credits_ok      (credits_ok),
    .credit_take     (credit_take),
    .group_line_end  (group_line_end),
    .group_frame_end (group_frame_end),
    .read_enable     (read_enable),
    .read_enable_next (read_enable_next),
    .read_address    (read_address),
    .window_valid    (window_valid),
    .window_frame    (window_frame),
    .window_row      (window_row),
    .window_first    (window_first),
    .window_last     (window_last),
    .window_phase    (window_phase),
    .window_half     (window_half),
    .window_parity   (window_parity),
    .window_offset   (window_offset),
    .window_tag      (window_tag),
    .record_send     (record_send),
    .record_slot     (record_slot),
    .record_tag      (record_tag),
    .tensor_valid    (tensor_valid),
    .tensor_row      (tensor_row),
    .tensor_parity   (tensor_parity),
    .tensor_offset   (tensor_offset),
    .tensor_tag      (tensor_tag),
    .tensor_half     (tensor_half)
  );

  // broadcaster
  wire [BROADCAST_WIDTH-1:0] broadcast_west;
  wire [BROADCAST_WIDTH-1:0] broadcast_east;
  wire                       gradient_valid;
  wire [2:0]                 gradient_row;
  wire [TENSOR_BITS-1:0]     gradient_pixels;
  wire [2:0]                 gradient_tag;
  wire                       gradient_half;
  wire                       record_valid;
  wire [2:0]                 record_out_tag;
  wire [SLOT_BITS-1:0]       record_out_slot;
  wire [9:0]                 record_c11;
  wire [10:0]                record_c12;
  wire [9:0]                 record_c22;

  stsr_broadcaster #(
    .TILES (TILES)
  ) u_broadcaster (
    .clk               (clk),
    .reset             (core_reset),
    .checking          (checking),
    .test_mode         (test_mode),
    .read_data         (read_data),
    .window_valid      (window_valid),
    .window_frame      (window_frame),
    .window_row        (window_row),
    .window_first      (window_first),
    .window_phase      (window_phase),
    .window_half       (window_half),
    .window_parity     (window_parity),
    .window_offset     (window_offset),
    .window_tag        (window_tag),
    .record_send       (record_send),
    .record_slot       (record_slot),
    .record_tag        (record_tag),
    .tensor_valid      (tensor_valid),
    .tensor_row        (tensor_row),
    .tensor_parity     (tensor_parity),
    .tensor_offset     (tensor_offset),
    .tensor_tag        (tensor_tag),
    .tensor_half       (tensor_half),
    .conf_weight_half0 (conf_weight_half0),
    .conf_weight_half1 (conf_weight_half1),
    .steer_valid       (record_valid),
    .steer_tag         (record_out_tag),
    .steer_slot        (record_out_slot),
    .steer_c11         (record_c11),
    .steer_c12         (record_c12),
    .steer_c22         (record_c22),
    .broadcast_west    (broadcast_west),
    .broadcast_east    (broadcast_east),
    .gradient_valid    (gradient_valid),
    .gradient_row      (gradient_row),
    .gradient_pixels   (gradient_pixels),
    .gradient_tag      (gradient_tag),
    .gradient_half     (gradient_half)
  );

  // gradient, tensor and steering
  wire               tensor_out_valid;
  wire [SLOT_BITS-1:0] tensor_out_slot;
  wire [28:0]        tensor_out_a;
  wire signed [29:0] tensor_out_b;
  wire [28:0]        tensor_out_c;
  wire [2:0]         tensor_out_tag;
  wire               tensor_out_half;

  stsr_gradient #(
    .TILES (TILES)
  ) u_gradient (
    .clk              (clk),
    .reset            (core_reset),
    .checking         (checking),
    .test_mode        (test_mode),
    .tensor_valid     (gradient_valid),
    .tensor_row       (gradient_row),
    .tensor_pixels    (gradient_pixels),
    .tensor_tag       (gradient_tag),
    .tensor_half      (gradient_half),
    .tensor_out_valid (tensor_out_valid),
    .tensor_out_slot  (tensor_out_slot),
    .tensor_out_a     (tensor_out_a),
    .tensor_out_b     (tensor_out_b),
    .tensor_out_c     (tensor_out_c),
    .tensor_out_tag   (tensor_out_tag),
    .tensor_out_half  (tensor_out_half)
  );

  stsr_steering #(
    .TILES (TILES)
  ) u_steering (
    .clk          (clk),
    .reset        (core_reset),
    .checking     (checking),
    .test_mode    (test_mode),
    .valid        (tensor_out_valid),
    .slot         (tensor_out_slot),
    .tag          (tensor_out_tag),
    .a            (tensor_out_a),
    .b            (tensor_out_b),
    .c            (tensor_out_c),
    .smooth       (tensor_out_half ? smooth_half1 : smooth_half0),
    .lambda       (tensor_out_half ? lambda_half1 : lambda_half0),
    .record_valid (record_valid),
    .record_tag   (record_out_tag),
    .record_slot  (record_out_slot),
    .c11          (record_c11),
    .c12          (record_c12),
    .c22          (record_c22)
  );

  // tile array
  // Tile n stands in row n / HALF_TILES and column n % HALF_TILES. The west
  // copy of the broadcast feeds the western columns of both rows.
  wire          result_valid;
  wire [TILES-1:0] tile_result_valid;
  wire [TILES*10-1:0] result_pixels;

  genvar tile;
  generate
    for (tile = 0; tile < TILES; tile = tile + 1) begin : tiles
      localparam integer COLUMN = tile % HALF_TILES;
      localparam [3:0] LANE = tile;

      wire [BROADCAST_WIDTH-1:0] broadcast = COLUMN < HALF_TILES / 2 ? broadcast_west : broadcast_east;

      stsr_tile u_tile (
        .clk       (clk),
        .rst_n     (tile_reset_n),
        .lane      (LANE),
        .bc_pixels (broadcast[0 +: PIXEL_BITS]),
        .bc_weight (broadcast[PIXEL_BITS +: 8]),
        .bc_frame  (broadcast[PIXEL_BITS + 8 +: 2]),
        .bc_row    (broadcast[PIXEL_BITS + 10 +: 3]),
        .bc_first  (broadcast[PIXEL_BITS + 13]),
        .bc_valid  (broadcast[PIXEL_BITS + 14]),
        .bc_phase  (broadcast[PIXEL_BITS + 15]),
        .bc_steer  (broadcast[PIXEL_BITS + 16 +: SLOT_BITS + 31]),
        .res_valid (tile_result_valid[tile]),
        .res_pixel (result_pixels[10*tile +: 10]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[tile]),
        .scan_out  (scan_out[tile])
      );
    end
  endgenerate

  // Every tile finishes a group in the same cycle, so tile 0 speaks for all.
  assign result_valid = tile_result_valid[0];

  // The top's own chains are stitched in layout.
  assign scan_out[TILES+3:TILES] = 4'd0;

  // output merger
  stsr_merger #(
    .TILES (TILES)
  ) u_merger (
    .clk             (clk),
    .reset           (core_reset),
    .checking        (checking),
    .test_mode       (test_mode),
    .result_valid    (result_valid),
    .result_pixels   (result_pixels),
    .credit_take     (credit_take),
    .group_line_end  (group_line_end),
    .group_frame_end (group_frame_end),
    .credits_ok      (credits_ok),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_line         (px_line),
    .px_frame        (px_frame),
    .results_pending (results_pending),
    .frames_finished (frames_finished)
  );

  // latency bound
  // Each group's last window read is stamped, and the stamp is checked when
  // the beat that holds the group's first pixel comes out, provided px_ready
  // has been high all along.
  localparam [7:0] LATENCY_BOUND = 8'd28;
  localparam [4:0] GROUP_PIXELS = TILES[4:0];

  reg [7:0] check_time;
  reg [7:0] ready_high_time;
  reg [7:0] read_stamp [0:3];
  reg [1:0] stamp_write;
  reg [1:0] stamp_read;
  reg [2:0] stamp_count;
  reg       beat_waiting;
  reg [4:0] beat_position;

  // The side band of a read leaves a cycle before the SRAM takes the read.
  wire last_read = window_valid && window_last;
  wire beat_new = px_valid && !beat_waiting;
  wire beat_has_start = beat_position == 5'd0 || beat_position + 5'd4 > GROUP_PIXELS;
  wire first_beat = beat_new && beat_has_start;
  wire [7:0] latency = check_time - read_stamp[stamp_read] - 8'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      check_time <= 8'd0;
      ready_high_time <= 8'd0;
      stamp_write <= 2'd0;
      stamp_read <= 2'd0;
      stamp_count <= 3'd0;
      beat_waiting <= 1'b0;
      beat_position <= 5'd0;
    end else begin
      check_time <= check_time + 8'd1;
      if (!px_ready)
        ready_high_time <= 8'd0;
      else if (ready_high_time != 8'hff)
        ready_high_time <= ready_high_time + 8'd1;
      if (last_read)
        stamp_write <= stamp_write + 2'd1;
      if (first_beat)
        stamp_read <= stamp_read + 2'd1;
      stamp_count <= stamp_count + {2'd0, last_read} - {2'd0, first_beat};
      beat_waiting <= px_valid && !px_ready;
      if (beat_new)
        beat_position <= beat_position + 5'd4 >= GROUP_PIXELS ? beat_position + 5'd4 - GROUP_PIXELS : beat_position + 5'd4;
    end
  end

  always @(posedge clk) begin
    if (last_read)
      read_stamp[stamp_write] <= check_time;
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (tile_result_valid == {TILES{result_valid}}) else $error("tiles out of step");
      assert (!(first_beat && stamp_count == 3'd0)) else $error("beat of a group that was never read");
      assert (!(last_read && stamp_count == 3'd4)) else $error("more than four groups between read and output");
      assert (!(first_beat && ready_high_time > latency && latency > LATENCY_BOUND)) else $error("group latency above %0d cycles", LATENCY_BOUND);
    end
  end

endmodule

`default_nettype wire
