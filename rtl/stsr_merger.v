// Output merger. The results of a group enter an input register and then a
// ring of four groups of pixels, which is read out four pixels a beat into
// the output register. A beat may come straight from the input register,
// so a group's first beat leaves one cycle after its results arrive. Room in
// the ring is handed out as credits: a group takes its pixels' worth when
// the sequencer admits it, and every beat that moves on into the output
// register gives four back.

`default_nettype none

module stsr_merger #(
  parameter integer TILES = 16
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                 checking,
  input  wire                  test_mode,

  // tile results
  input  wire                  result_valid,
  input  wire [TILES*10-1:0]   result_pixels,

  // admission
  input  wire                  credit_take,
  input  wire                  group_line_end,
  input  wire                  group_frame_end,
  output wire                  credits_ok,

  // pixel port
  output wire                  px_valid,
  input  wire                  px_ready,
  output wire [39:0]           px_data,
  output wire                  px_line,
  output wire                  px_frame,

  // status
  output wire                  results_pending,
  output wire [15:0]           frames_finished
);

  localparam integer DEPTH = 4 * TILES;
  localparam integer BEATS = DEPTH / 4;
  localparam [6:0] DEPTH_COUNT = DEPTH[6:0];
  localparam [6:0] GROUP_COUNT = TILES[6:0];
  localparam integer BEAT_BITS = $clog2(BEATS);
  localparam integer BEAT_SPAN = 2 ** BEAT_BITS;
  localparam [BEAT_BITS-1:0] LAST_BEAT = BEATS[BEAT_BITS-1:0] - 1'b1;

  // group flags, in admission order
  reg  [1:0] flag_entry [0:3];
  reg  [1:0] flag_write;
  reg  [1:0] flag_read;
  reg  [2:0] flag_count;

  always @(posedge clk) begin
    if (reset) begin
      flag_write <= 2'd0;
      flag_read <= 2'd0;
      flag_count <= 3'd0;
    end else begin
      flag_write <= flag_write + {1'b0, credit_take};
      flag_read <= flag_read + {1'b0, result_valid};
      flag_count <= flag_count + {2'd0, credit_take} - {2'd0, result_valid};
    end
  end

  always @(posedge clk) begin
    if (credit_take)
      flag_entry[flag_write] <= {group_frame_end, group_line_end};
  end

  // input register
  reg                input_valid;
  reg [TILES*10-1:0] input_pixels;
  reg                input_line_end;
  reg                input_frame_end;

  always @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= result_valid;
  end

  // The input register is clocked only when results arrive.
  wire input_clk;

  stsr_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (result_valid),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always @(posedge input_clk) begin
    input_pixels <= result_pixels;
    input_line_end <= flag_entry[flag_read][0];
    input_frame_end <= flag_entry[flag_read][1];
  end

  // ring with the input register written in
  // The ring holds four groups, each behind a clock gate of its own. The
  // view is the ring as it will be after the input register is written.
  reg [1:0] write_slot;
  reg [6:0] count;
  reg [BEAT_BITS-1:0] read_beat;

  wire [DEPTH*10-1:0] view_pixels;
  wire [DEPTH-1:0]    view_line;
  wire [DEPTH-1:0]    view_frame;

  genvar slot;
  genvar lane;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slots
      localparam [1:0] SLOT = slot;

      wire written = input_valid && write_slot == SLOT;
      wire slot_clk;

      stsr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (written),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
      );

      reg [TILES*10-1:0] pixels;
      reg                line_end;
      reg                frame_end;

      always @(posedge slot_clk) begin
        pixels <= input_pixels;
        line_end <= input_line_end;
        frame_end <= input_frame_end;
      end

      for (lane = 0; lane < TILES; lane = lane + 1) begin : lanes
        localparam [0:0] GROUP_LAST = lane == TILES - 1;

        assign view_pixels[10*(TILES*slot+lane) +: 10] = written ? input_pixels[10*lane +: 10] : pixels[10*lane +: 10];
        assign view_line[TILES*slot+lane] = GROUP_LAST && (written ? input_line_end : line_end);
        assign view_frame[TILES*slot+lane] = GROUP_LAST && (written ? input_frame_end : frame_end);
      end
    end
  endgenerate

  wire [6:0] view_count = count + (input_valid ? GROUP_COUNT : 7'd0);

  // output register
  reg        out_valid;
  reg [39:0] out_data;
  reg        out_line;
  reg        out_frame;

  wire out_free = !out_valid || px_ready;
  wire load = out_free && view_count >= 7'd4;

  always @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      count <= 7'd0;
      read_beat <= {BEAT_BITS{1'b0}};
      out_valid <= 1'b0;
    end else begin
      write_slot <= write_slot + {1'b0, input_valid};
      count <= view_count - (load ? 7'd4 : 7'd0);
      if (load)
        read_beat <= read_beat == LAST_BEAT ? {BEAT_BITS{1'b0}} : read_beat + 1'b1;
      if (out_free)
        out_valid <= load;
    end
  end

  // beat selection over a power of two of beats
  wire [BEAT_SPAN*40-1:0] beat_pixels = {{((BEAT_SPAN-BEATS)*40){1'b0}}, view_pixels};
  wire [BEAT_SPAN*4-1:0]  beat_line = {{((BEAT_SPAN-BEATS)*4){1'b0}}, view_line};
  wire [BEAT_SPAN*4-1:0]  beat_frame = {{((BEAT_SPAN-BEATS)*4){1'b0}}, view_frame};

  always @(posedge clk) begin
    if (load) begin
      out_data <= beat_pixels[40*read_beat +: 40];
      out_line <= |beat_line[4*read_beat +: 4];
      out_frame <= |beat_frame[4*read_beat +: 4];
    end
  end

  // The port is low from the first cycle of a core reset.
  assign px_valid = out_valid && !reset;
  assign px_data = out_data;
  assign px_line = out_line && px_valid;
  assign px_frame = out_frame && px_valid;

  // credits
  reg  [6:0]  credits;
  reg  [15:0] frame_count;
  wire        beat_taken = out_valid && px_ready;

  always @(posedge clk) begin
    if (reset)
      credits <= DEPTH_COUNT;
    else
      credits <= credits - (credit_take ? GROUP_COUNT : 7'd0) + (load ? 7'd4 : 7'd0);
  end

  // The frame counter's gate opens while a frame-end beat waits. px_ready still
  // decides the cycle inside it, because an enable may not come from a port.
  wire frame_clk;

  stsr_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (reset || (out_valid && out_frame)),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (reset)
      frame_count <= 16'd0;
    else if (beat_taken && out_frame)
      frame_count <= frame_count + 16'd1;
  end

  assign credits_ok = credits >= GROUP_COUNT;
  assign results_pending = credits != DEPTH_COUNT || out_valid;
  assign frames_finished = frame_count;

  always @(posedge clk) begin
    if (checking) begin
      assert (!(credit_take && !credits_ok)) else $error("group admitted without credits");
      assert (!(result_valid && flag_count == 3'd0)) else $error("result of a group that was not admitted");
      assert (!(credit_take && flag_count == 3'd4 && !result_valid)) else $error("group flag queue overflow");
      assert (view_count <= DEPTH_COUNT) else $error("merger overflow");
    end
  end

endmodule

`default_nettype wire
