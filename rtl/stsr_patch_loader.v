// Patch loader. Accepted words pass a one-word write register into their
// bank, where a word waits while the read schedule holds the bank or while
// the engine owns its half. Word 127 of all six banks closes a half, which
// the engine owns until the sequencer releases it. Closed halves wait in
// close order, each with the size of its patch from the frame size latched
// at the first write of the frame. pw_ready comes from a register: it is
// high in a cycle when the write register can take a word at the edge that
// ends it, which is decided a cycle ahead from the next cycle's read
// schedule.

`default_nettype none

module stsr_patch_loader #(
  parameter integer GROUPS_PER_ROW_MAX = 31
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         released,
  input  wire        checking,
  input  wire         test_mode,

  // patch write port
  input  wire         pw_valid,
  output wire         pw_ready,
  input  wire [7:0]   pw_addr,
  input  wire [1:0]   pw_frame,
  input  wire         pw_bank,
  input  wire [127:0] pw_data,

  // frame size register
  input  wire [8:0]   frame_groups,
  input  wire [10:0]  frame_rows,

  // SRAM writes
  input  wire [2:0]   bank_read_busy,
  input  wire [2:0]   bank_read_busy_next,
  output wire [5:0]   write_enable,
  output wire [7:0]   write_address,
  output wire [127:0] write_data,

  // closed halves to the sequencer
  output wire         next_half_ready,
  output wire         next_half,
  output wire [4:0]   next_groups,
  output wire [3:0]   next_rows,
  output wire         next_frame_last,
  input  wire         take_half,
  input  wire         release_valid,
  input  wire         release_half,
  output wire [1:0]   owned
);

  localparam [8:0]  GROUPS_MAX = GROUPS_PER_ROW_MAX[8:0];
  localparam [10:0] ROWS_MAX = 11'd10;

  // write register
  reg         word_valid;
  reg [1:0]   word_frame;
  reg         word_bank;
  reg [7:0]   word_address;
  reg [127:0] word_data;
  reg         word_closes;

  wire [3:0] frame_busy = {1'b0, bank_read_busy};
  wire       word_half = word_address[7];
  wire       word_last = &word_address[6:0];

  // close tracking
  reg  [5:0] close_flags [0:1];
  reg  [1:0] owned_halves;
  wire [5:0] word_bank_bit = 6'd1 << {word_frame, word_bank};

  // A held word goes into its SRAM in the first cycle in which its bank is
  // free and its half is not owned. No word goes while the core is in reset.
  wire word_goes = word_valid && !reset && !frame_busy[word_frame] && !owned_halves[word_half];
  wire close_now = word_goes && word_closes;

  // close test of an arriving word
  // The close test is taken when a word loads. The flags of a half change
  // only when the held word goes, which may be the cycle in which the next
  // word loads, so the test reads the flags as they will be after this edge.
  // A word that waits for an owned half loads after that half's close has
  // emptied its flags, and nothing else changes them before the word goes.
  wire [5:0] arriving_bank_bit = 6'd1 << {pw_frame, pw_bank};
  reg  [5:0] arriving_flags;

  always @(*) begin
    arriving_flags = close_flags[pw_addr[7]];
    if (word_goes && word_last && word_half == pw_addr[7])
      arriving_flags = close_now ? 6'd0 : arriving_flags | word_bank_bit;
  end

  wire arriving_closes = (&pw_addr[6:0]) && (&(arriving_flags | arriving_bank_bit));

  // ready
  // pw_ready is high in a cycle when the write register will be empty in
  // it or its word will go into its SRAM in it, so words still go one a
  // cycle. The decision reads the state that the register, the ownership
  // and the read schedule will have in that cycle. The core reset
  // synchronizer's output flop holds the port off in every cycle of the
  // reset, taken before test mode joins the reset so that no input reaches
  // pw_ready within the cycle.
  reg ready;

  assign pw_ready = ready && released;

  wire accept = pw_valid && pw_ready;
  wire accept_word = accept && pw_frame != 2'd3;

  wire       held_next = accept_word || (word_valid && !word_goes);
  wire [1:0] held_frame_next = accept_word ? pw_frame : word_frame;
  wire       held_half_next = accept_word ? pw_addr[7] : word_half;
  wire [3:0] frame_busy_next = {1'b0, bank_read_busy_next};
  wire [1:0] released_halves = release_valid ? (release_half ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] closed_halves = close_now ? (word_half ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] owned_next = (owned_halves & ~released_halves) | closed_halves;
  wire       ready_next = !held_next || (!frame_busy_next[held_frame_next] && !owned_next[held_half_next]);

  always @(posedge clk)
    ready <= ready_next;

  always @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else if (accept_word)
      word_valid <= 1'b1;
    else if (word_goes)
      word_valid <= 1'b0;
  end

  wire word_clk;

  stsr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (accept_word),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk) begin
    word_frame <= pw_frame;
    word_bank <= pw_bank;
    word_address <= pw_addr;
    word_data <= pw_data;
    word_closes <= arriving_closes;
  end

  assign write_enable = word_goes ? word_bank_bit : 6'd0;
  assign write_address = word_address;
  assign write_data = word_data;

  // flags and ownership
  always @(posedge clk) begin
    if (reset) begin
      close_flags[0] <= 6'd0;
      close_flags[1] <= 6'd0;
    end else if (close_now) begin
      close_flags[word_half] <= 6'd0;
    end else if (word_goes && word_last) begin
      close_flags[word_half] <= close_flags[word_half] | word_bank_bit;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      owned_halves <= 2'b00;
    end else begin
      owned_halves <= owned_next;
    end
  end

  assign owned = owned_halves;

  // frame position
  // Until the first accepted word of a frame the size registers follow the
  // register file, and that word freezes them. A word accepted in the cycle
  // in which the last patch of a frame closes is the first word of the next
  // frame.
  reg        at_frame_start;
  reg        size_latched;
  reg [8:0]  frame_width;
  reg [8:0]  columns_left;
  reg [10:0] rows_left;

  wire [8:0]  register_groups = frame_groups == 9'd0 ? 9'd1 : frame_groups;
  wire [10:0] register_rows = frame_rows == 11'd0 ? 11'd1 : frame_rows;

  wire last_column = columns_left <= GROUPS_MAX;
  wire last_row = rows_left <= ROWS_MAX;
  wire last_patch = last_column && last_row;

  wire [4:0] close_groups = last_column ? columns_left[4:0] : GROUPS_MAX[4:0];
  wire [3:0] close_rows = last_row ? rows_left[3:0] : ROWS_MAX[3:0];

  always @(posedge clk) begin
    if (reset) begin
      at_frame_start <= 1'b1;
      size_latched <= 1'b0;
    end else if (close_now) begin
      at_frame_start <= last_patch;
      size_latched <= !last_patch || accept_word;
    end else if (accept_word && at_frame_start) begin
      size_latched <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (close_now && !last_patch) begin
      if (last_column) begin
        columns_left <= frame_width;
        rows_left <= rows_left - ROWS_MAX;
      end else begin
        columns_left <= columns_left - GROUPS_MAX;
      end
    end else if (close_now || !size_latched) begin
      frame_width <= register_groups;
      columns_left <= register_groups;
      rows_left <= register_rows;
    end
  end

  // close order
  // Two entries are enough, because a half closes only while it is not owned.
  reg [10:0] queue_entry [0:1];
  reg [1:0]  queue_count;

  wire [10:0] close_entry = {last_patch, close_rows, close_groups, word_half};
  wire        pop = take_half && queue_count != 2'd0;

  always @(posedge clk) begin
    if (reset)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + {1'b0, close_now} - {1'b0, pop};
  end

  always @(posedge clk) begin
    if (pop)
      queue_entry[0] <= queue_count == 2'd2 ? queue_entry[1] : close_entry;
    else if (close_now)
      queue_entry[queue_count[0]] <= close_entry;
  end

  assign next_half_ready = queue_count != 2'd0;
  assign next_half = queue_entry[0][0];
  assign next_groups = queue_entry[0][5:1];
  assign next_rows = queue_entry[0][9:6];
  assign next_frame_last = queue_entry[0][10];

  always @(posedge clk) begin
    if (checking) begin
      assert (!(close_now && queue_count == 2'd2)) else $error("close with two halves waiting");
      assert (!(take_half && queue_count == 2'd0)) else $error("half taken while none is closed");
      assert (!(release_valid && !owned_halves[release_half])) else $error("release of a half that is not owned");
      assert (!(|write_enable && owned_halves[write_address[7]])) else $error("write into an owned half");
      assert (!(accept && !word_goes && word_valid)) else $error("word accepted while the write register holds one that stays");
    end
  end

endmodule

`default_nettype wire
