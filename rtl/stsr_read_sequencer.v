// Read sequencer. In each slot of 15 cycles the tensor side reads the seven
// frame 0 rows of the next group of the patch stream, and the window side
// reads the fifteen window rows of the group that the tensor side issued
// five slots earlier. A group is admitted at cycle 0 of the slot before its
// window slot if the merger has room, and its steering records go out in
// that slot. Without room the next slot is a stall in which neither side
// moves.

`default_nettype none

module stsr_read_sequencer #(
  parameter integer TILES = 16
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_mode,

  // closed halves
  input  wire        next_half_ready,
  input  wire        next_half,
  input  wire [4:0]  next_groups,
  input  wire [3:0]  next_rows,
  input  wire        next_frame_last,
  output wire        take_half,
  output wire        release_valid,
  output wire        release_half,

  // register snapshot
  output wire        start_patch,
  output wire        start_half,

  // merger credits and group flags
  input  wire        credits_ok,
  output wire        credit_take,
  output wire        group_line_end,
  output wire        group_frame_end,

  // SRAM reads, one enable per frame for both banks
  output wire [2:0]  read_enable,
  output wire [2:0]  read_enable_next,
  output wire [47:0] read_address,

  // window read side band
  output reg         window_valid,
  output reg  [1:0]  window_frame,
  output reg  [2:0]  window_row,
  output reg         window_first,
  output reg         window_last,
  output reg         window_phase,
  output reg         window_half,
  output reg         window_parity,
  output reg  [3:0]  window_offset,
  output reg  [2:0]  window_tag,

  // steering records, one cycle behind the window side band
  output reg         record_send,
  output reg  [3:0]  record_slot,
  output reg  [2:0]  record_tag,

  // tensor read side band
  output reg         tensor_valid,
  output reg  [2:0]  tensor_row,
  output reg         tensor_parity,
  output reg  [3:0]  tensor_offset,
  output reg  [2:0]  tensor_tag,
  output reg         tensor_half
);

  localparam integer HALF_TILES = TILES / 2;
  localparam integer STAGES = 5;
  localparam [3:0] LAST_STEP = 4'd14;
  localparam [3:0] COLUMN_STEP = HALF_TILES[3:0];
  localparam [3:0] WORD_REST = 4'd12 - COLUMN_STEP;

  // descriptor fields
  localparam integer F_HALF = 0;
  localparam integer F_ROW = 1;
  localparam integer F_PHASE = 5;
  localparam integer F_WINDOW_WORD = 6;
  localparam integer F_WINDOW_OFFSET = 10;
  localparam integer F_TENSOR_WORD = 14;
  localparam integer F_TENSOR_OFFSET = 18;
  localparam integer F_TAG = 22;
  localparam integer F_LINE_END = 25;
  localparam integer F_PATCH_END = 26;
  localparam integer F_FRAME_END = 27;
  localparam integer FIELDS = 28;

  // slot counter
  reg  [3:0] step;
  wire       slot_start = step == 4'd0;
  wire       slot_end = step == LAST_STEP;
  wire [3:0] step_next = slot_end ? 4'd0 : step + 4'd1;
  wire       slot_turning = step >= LAST_STEP - 4'd1;
  wire [3:0] read_step = slot_turning ? step - 4'd13 : step + 4'd2;

  always @(posedge clk) begin
    if (reset)
      step <= 4'd0;
    else
      step <= step_next;
  end

  // slot state
  reg              stall_slot;
  reg              advance;
  reg              admitted;
  reg              tensor_issued;
  reg [STAGES-1:0] stage_valid;
  reg [FIELDS-1:0] stage_fields [0:STAGES-1];
  reg              window_slot_valid;
  reg [FIELDS-1:0] window_fields;

  wire [FIELDS-1:0] head = stage_fields[STAGES-1];
  wire              head_valid = stage_valid[STAGES-1];

  // group walker
  reg       walker_active;
  reg       walker_half;
  reg [4:0] walker_groups;
  reg [3:0] walker_rows;
  reg       walker_frame_last;
  reg [3:0] walker_row;
  reg       walker_phase;
  reg [4:0] walker_group;
  reg [3:0] walker_window_word;
  reg [3:0] walker_window_offset;
  reg [3:0] walker_tensor_word;
  reg [3:0] walker_tensor_offset;
  reg [2:0] walker_tag;

  wire issue = slot_start && !stall_slot;
  wire starting = !walker_active && next_half_ready;
  wire group_valid = walker_active || next_half_ready;

  wire       group_half = walker_active ? walker_half : next_half;
  wire [4:0] group_count = walker_active ? walker_groups : next_groups;
  wire [3:0] row_count = walker_active ? walker_rows : next_rows;
  wire       frame_last = walker_active ? walker_frame_last : next_frame_last;
  wire [3:0] group_row = walker_active ? walker_row : 4'd3;
  wire       group_phase = walker_active && walker_phase;
  wire [4:0] group_index = walker_active ? walker_group : 5'd0;
  wire [3:0] window_word_now = walker_active ? walker_window_word : 4'd0;
  wire [3:0] window_offset_now = walker_active ? walker_window_offset : 4'd1;
  wire [3:0] tensor_word_now = walker_active ? walker_tensor_word : 4'd0;
  wire [3:0] tensor_offset_now = walker_active ? walker_tensor_offset : 4'd0;

  wire line_end = group_index == group_count - 5'd1;
  wire patch_end = line_end && group_phase && group_row == row_count + 4'd2;
  wire frame_end = patch_end && frame_last;

  // next run start within the word pair, offset + HALF_TILES modulo 12
  wire       window_carry = window_offset_now >= WORD_REST;
  wire       tensor_carry = tensor_offset_now >= WORD_REST;
  wire [3:0] window_offset_next = window_carry ? window_offset_now - WORD_REST : window_offset_now + COLUMN_STEP;
  wire [3:0] tensor_offset_next = tensor_carry ? tensor_offset_now - WORD_REST : tensor_offset_now + COLUMN_STEP;

  wire [FIELDS-1:0] issued_fields;

  assign issued_fields[F_HALF] = group_half;
  assign issued_fields[F_ROW +: 4] = group_row;
  assign issued_fields[F_PHASE] = group_phase;
  assign issued_fields[F_WINDOW_WORD +: 4] = window_word_now;
  assign issued_fields[F_WINDOW_OFFSET +: 4] = window_offset_now;
  assign issued_fields[F_TENSOR_WORD +: 4] = tensor_word_now;
  assign issued_fields[F_TENSOR_OFFSET +: 4] = tensor_offset_now;
  assign issued_fields[F_TAG +: 3] = walker_tag;
  assign issued_fields[F_LINE_END] = line_end;
  assign issued_fields[F_PATCH_END] = patch_end;
  assign issued_fields[F_FRAME_END] = frame_end;

  always @(posedge clk) begin
    if (reset) begin
      walker_active <= 1'b0;
      walker_tag <= 3'd0;
    end else if (issue && group_valid) begin
      walker_active <= !patch_end;
      walker_tag <= walker_tag + 3'd1;
    end
  end

  // The walker's position is clocked only when a group is issued.
  wire walker_clk;

  stsr_clock_gate u_walker_gate (
    .clk       (clk),
    .enable    (issue && group_valid),
    .test_mode (test_mode),
    .gated_clk (walker_clk)
  );

  always @(posedge walker_clk) begin
    walker_half <= group_half;
    walker_groups <= group_count;
    walker_rows <= row_count;
    walker_frame_last <= frame_last;
    if (line_end) begin
      walker_group <= 5'd0;
      walker_window_word <= 4'd0;
      walker_window_offset <= 4'd1;
      walker_tensor_word <= 4'd0;
      walker_tensor_offset <= 4'd0;
      walker_phase <= !group_phase;
      walker_row <= group_row + {3'd0, group_phase};
    end else begin
      walker_group <= group_index + 5'd1;
      walker_window_word <= window_word_now + {3'd0, window_carry};
      walker_window_offset <= window_offset_next;
      walker_tensor_word <= tensor_word_now + {3'd0, tensor_carry};
      walker_tensor_offset <= tensor_offset_next;
      walker_phase <= group_phase;
      walker_row <= group_row;
    end
  end

  assign take_half = issue && starting;
  assign start_patch = take_half;
  assign start_half = next_half;

  // admission
  wire admit = slot_start && head_valid && credits_ok;

  assign credit_take = admit;
  assign group_line_end = head[F_LINE_END];
  assign group_frame_end = head[F_FRAME_END];

  always @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      admitted <= 1'b0;
    end else if (slot_start) begin
      advance <= !head_valid || credits_ok;
      admitted <= admit;
    end
  end

  // stage pipeline
  integer index;

  always @(posedge clk) begin
    if (reset) begin
      stall_slot <= 1'b0;
      tensor_issued <= 1'b0;
      stage_valid <= {STAGES{1'b0}};
      window_slot_valid <= 1'b0;
    end else if (slot_end) begin
      stall_slot <= !advance;
      tensor_issued <= 1'b0;
      if (advance) begin
        stage_valid <= {stage_valid[STAGES-2:0], 1'b0};
        window_slot_valid <= head_valid;
      end else begin
        window_slot_valid <= 1'b0;
      end
    end else if (issue) begin
      tensor_issued <= group_valid;
      stage_valid[0] <= group_valid;
    end
  end

  // The descriptors are clocked only when one of them loads.
  wire fields_clk;

  stsr_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (issue || (slot_end && advance)),
    .test_mode (test_mode),
    .gated_clk (fields_clk)
  );

  always @(posedge fields_clk) begin
    if (slot_end && advance) begin
      window_fields <= head;
      for (index = STAGES - 1; index > 0; index = index - 1)
        stage_fields[index] <= stage_fields[index - 1];
    end else if (issue) begin
      stage_fields[0] <= issued_fields;
    end
  end

  assign release_valid = slot_end && window_slot_valid && window_fields[F_PATCH_END];
  assign release_half = window_fields[F_HALF];

  // reads two cycles ahead
  // The read of cycle s is taken by the SRAM at the clock edge that starts
  // cycle s, so its address is registered in cycle s - 2.
  reg [1:0] read_frame;
  reg [2:0] read_row;

  always @(*) begin
    if (read_step < 4'd5) begin
      read_frame = 2'd0;
      read_row = read_step[2:0];
    end else if (read_step < 4'd10) begin
      read_frame = 2'd1;
      read_row = read_step[2:0] - 3'd5;
    end else begin
      read_frame = 2'd2;
      read_row = read_step[2:0] - 3'd2;
    end
  end

  wire              read_window_valid = slot_turning ? advance && head_valid : window_slot_valid;
  wire [FIELDS-1:0] read_window = slot_turning ? head : window_fields;
  wire              read_tensor_valid = tensor_issued && read_step >= 4'd5 && read_step <= 4'd11;
  wire [FIELDS-1:0] read_tensor = stage_fields[0];

  wire [3:0] window_word = read_window[F_WINDOW_WORD +: 4];
  wire [3:0] tensor_word = read_tensor[F_TENSOR_WORD +: 4];
  wire [3:0] window_address_row = read_window[F_ROW +: 4] - 4'd2 + {1'b0, read_row};
  wire [3:0] tensor_address_row = read_tensor[F_ROW +: 4] - 4'd8 + read_step;

  // A run that starts in an odd word takes its second word from bank 0 at
  // the next address, which for the last word of a row is the next row. That
  // read is never used.
  wire [7:0] window_address_bank0 = {read_window[F_HALF], {window_address_row, 3'd0} + {3'd0, window_word[3:1]} + {6'd0, window_word[0]}};
  wire [7:0] window_address_bank1 = {read_window[F_HALF], window_address_row, window_word[3:1]};
  wire [7:0] tensor_address_bank0 = {read_tensor[F_HALF], {tensor_address_row, 3'd0} + {3'd0, tensor_word[3:1]} + {6'd0, tensor_word[0]}};
  wire [7:0] tensor_address_bank1 = {read_tensor[F_HALF], tensor_address_row, tensor_word[3:1]};

  reg [2:0]  read_frames;
  reg [15:0] address_frame0;
  reg [15:0] address_frame1;
  reg [15:0] address_frame2;

  // The enables of the next cycle also go to the patch loader, whose ready
  // is decided a cycle ahead.
  wire [2:0] read_frames_next;

  assign read_frames_next[0] = !reset && ((read_window_valid && read_frame == 2'd0) || read_tensor_valid);
  assign read_frames_next[1] = !reset && read_window_valid && read_frame == 2'd1;
  assign read_frames_next[2] = !reset && read_window_valid && read_frame == 2'd2;

  always @(posedge clk)
    read_frames <= read_frames_next;

  always @(posedge clk) begin
    if (read_frame == 2'd0)
      address_frame0 <= {window_address_bank1, window_address_bank0};
    else
      address_frame0 <= {tensor_address_bank1, tensor_address_bank0};
    address_frame1 <= {window_address_bank1, window_address_bank0};
    address_frame2 <= {window_address_bank1, window_address_bank0};
  end

  assign read_enable = read_frames;
  assign read_enable_next = read_frames_next;
  assign read_address = {address_frame2, address_frame1, address_frame0};

  // side bands
  // Read side bands leave with the address. Record k goes with the window
  // read of cycle k + 1 and is needed only once that read's data is out of
  // the SRAM, so its flag leaves one cycle later, after the admission.
  wire record_step = step < COLUMN_STEP;

  always @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      record_send <= 1'b0;
      tensor_valid <= 1'b0;
    end else begin
      window_valid <= read_window_valid;
      record_send <= record_step && (slot_start ? admit : admitted);
      tensor_valid <= read_tensor_valid;
    end
  end

  always @(posedge clk) begin
    window_frame <= read_frame;
    window_row <= read_row;
    window_first <= read_step == 4'd0;
    window_last <= read_step == LAST_STEP;
    window_phase <= read_window[F_PHASE];
    window_half <= read_window[F_HALF];
    window_parity <= window_word[0];
    window_offset <= read_window[F_WINDOW_OFFSET +: 4];
    window_tag <= read_window[F_TAG +: 3];
    record_slot <= step;
    record_tag <= head[F_TAG +: 3];
    tensor_row <= read_step[2:0] - 3'd5;
    tensor_parity <= tensor_word[0];
    tensor_offset <= read_tensor[F_TENSOR_OFFSET +: 4];
    tensor_tag <= read_tensor[F_TAG +: 3];
    tensor_half <= read_tensor[F_HALF];
  end

endmodule

`default_nettype wire
