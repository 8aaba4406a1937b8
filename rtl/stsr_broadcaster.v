// Row broadcaster. Window reads land in a pair of read registers, and the
// next stage cuts the window run and its temporal weight out of them and
// loads the broadcast register together with the steering record sent in
// that cycle. The broadcast register is built twice, one copy for each half
// of the tile array. Tensor reads are cut to their run on the way into a
// register of their own, which feeds the gradient unit.

`default_nettype none

module stsr_broadcaster #(
  parameter integer TILES = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire        checking,
  input  wire         test_mode,

  // SRAM read data, frame major, bank minor
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [767:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // window read side band
  input  wire         window_valid,
  input  wire [1:0]   window_frame,
  input  wire [2:0]   window_row,
  input  wire         window_first,
  input  wire         window_phase,
  input  wire         window_half,
  input  wire         window_parity,
  input  wire [3:0]   window_offset,
  input  wire [2:0]   window_tag,

  // steering record flag, one cycle behind the window side band
  input  wire         record_send,
  input  wire [3:0]   record_slot,
  input  wire [2:0]   record_tag,

  // tensor read side band
  input  wire         tensor_valid,
  input  wire [2:0]   tensor_row,
  input  wire         tensor_parity,
  input  wire [3:0]   tensor_offset,
  input  wire [2:0]   tensor_tag,
  input  wire         tensor_half,

  // confidence tables of the two halves
  input  wire [127:0] conf_weight_half0,
  input  wire [127:0] conf_weight_half1,

  // steering records
  input  wire         steer_valid,
  input  wire [2:0]   steer_tag,
  input  wire [(TILES>=16 ? 4 : 3)-1:0] steer_slot,
  input  wire [9:0]   steer_c11,
  input  wire [10:0]  steer_c12,
  input  wire [9:0]   steer_c22,

  // broadcast copies
  output wire [(TILES/2+4)*10+16+(TILES>=16 ? 4 : 3)+30:0] broadcast_west,
  output wire [(TILES/2+4)*10+16+(TILES>=16 ? 4 : 3)+30:0] broadcast_east,

  // tensor run
  output wire                      gradient_valid,
  output wire [2:0]                gradient_row,
  output wire [(TILES/2+6)*10-1:0] gradient_pixels,
  output wire [2:0]                gradient_tag,
  output wire                      gradient_half
);

  localparam integer HALF_TILES = TILES / 2;
  localparam integer WINDOW_RUN = HALF_TILES + 4;
  localparam integer TENSOR_RUN = HALF_TILES + 6;
  localparam integer PIXEL_BITS = WINDOW_RUN * 10;
  localparam integer SLOT_BITS = HALF_TILES >= 8 ? 4 : 3;
  localparam integer STEER_BITS = SLOT_BITS + 31;
  localparam integer BROADCAST_WIDTH = PIXEL_BITS + 16 + STEER_BITS;
  localparam integer RECORD_DEPTH = 5 * HALF_TILES;
  localparam integer RECORD_BITS = 34;
  localparam integer POINTER_BITS = $clog2(RECORD_DEPTH);
  localparam [POINTER_BITS-1:0] RECORD_LAST = RECORD_DEPTH[POINTER_BITS-1:0] - 1'b1;
  localparam [POINTER_BITS:0] RECORD_FULL = RECORD_DEPTH[POINTER_BITS:0];
  localparam [3:0] SLOT_LAST = HALF_TILES[3:0] - 4'd1;
  localparam [SLOT_BITS-1:0] NO_RECORD = {SLOT_BITS{1'b1}};

  // Offsets that a run can start at within its first word
  function automatic [11:0] reachable_offsets(input integer first_column);
    integer group;
    begin
      reachable_offsets = 12'd0;
      for (group = 0; group < 12; group = group + 1)
        reachable_offsets[(first_column + HALF_TILES * group) % 12] = 1'b1;
    end
  endfunction

  function automatic [11:0] spanning_offsets(input integer run);
    integer offset;
    begin
      spanning_offsets = 12'd0;
      for (offset = 0; offset < 12; offset = offset + 1)
        spanning_offsets[offset] = offset + run > 12;
    end
  endfunction

  localparam [11:0] WINDOW_OFFSETS = reachable_offsets(1);
  localparam [11:0] TENSOR_OFFSETS = reachable_offsets(0);
  localparam [11:0] WINDOW_SPANS = spanning_offsets(WINDOW_RUN);

  // side band, cycle of the SRAM output
  reg       read_valid;
  reg [1:0] read_frame;
  reg [2:0] read_row;
  reg       read_first;
  reg       read_phase;
  reg       read_half;
  reg       read_parity;
  reg [3:0] read_offset;
  reg [2:0] read_tag;
  reg       read_tensor_valid;
  reg [2:0] read_tensor_row;
  reg       read_tensor_parity;
  reg [3:0] read_tensor_offset;
  reg [2:0] read_tensor_tag;
  reg       read_tensor_half;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_tensor_valid <= 1'b0;
    end else begin
      read_valid <= window_valid;
      read_tensor_valid <= tensor_valid;
    end
  end

  always @(posedge clk) begin
    read_frame <= window_frame;
    read_row <= window_row;
    read_first <= window_first;
    read_phase <= window_phase;
    read_half <= window_half;
    read_parity <= window_parity;
    read_offset <= window_offset;
    read_tag <= window_tag;
    read_tensor_row <= tensor_row;
    read_tensor_parity <= tensor_parity;
    read_tensor_offset <= tensor_offset;
    read_tensor_tag <= tensor_tag;
    read_tensor_half <= tensor_half;
  end

  integer offset;

  // tensor run
  // The run is cut out of the SRAM words before its register, so that the
  // gradient unit gets a clean register at its input.
  wire [119:0] tensor_first_pixels = read_tensor_parity ? read_data[247:128] : read_data[119:0];
  wire [119:0] tensor_next_pixels = read_tensor_parity ? read_data[119:0] : read_data[247:128];
  wire [239:0] tensor_pair = {tensor_next_pixels, tensor_first_pixels};

  reg [TENSOR_RUN*10-1:0] tensor_run;

  always @(*) begin
    tensor_run = {TENSOR_RUN*10{1'b0}};
    for (offset = 0; offset < 12; offset = offset + 1) begin
      if (TENSOR_OFFSETS[offset] && read_tensor_offset == offset[3:0])
        tensor_run = tensor_run | tensor_pair[10*offset +: TENSOR_RUN*10];
    end
  end

  // read registers
  // Only the upper four bits of a confidence matter, so the lower four are
  // not stored.
  reg [123:0] window_bank0;
  reg [123:0] window_bank1;

  always @(posedge clk) begin
    case (read_frame)
      2'd0: begin
        window_bank0 <= {read_data[127:124], read_data[119:0]};
        window_bank1 <= {read_data[255:252], read_data[247:128]};
      end
      2'd1: begin
        window_bank0 <= {read_data[383:380], read_data[375:256]};
        window_bank1 <= {read_data[511:508], read_data[503:384]};
      end
      default: begin
        window_bank0 <= {read_data[639:636], read_data[631:512]};
        window_bank1 <= {read_data[767:764], read_data[759:640]};
      end
    endcase
  end

  // side band, cycle of the read registers
  reg       row_valid;
  reg [1:0] row_frame;
  reg [2:0] row_index;
  reg       row_first;
  reg       row_phase;
  reg       row_half;
  reg       row_parity;
  reg [3:0] row_offset;
  reg [2:0] row_tag;
  reg       row_record_send;
  reg [3:0] row_record_slot;
  reg [2:0] row_record_tag;
  reg       run_tensor_valid;
  reg [2:0] run_tensor_row;
  reg [2:0] run_tensor_tag;
  reg       run_tensor_half;

  always @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_record_send <= 1'b0;
      run_tensor_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
      row_record_send <= record_send;
      run_tensor_valid <= read_tensor_valid;
    end
  end

  always @(posedge clk) begin
    row_frame <= read_frame;
    row_index <= read_row;
    row_first <= read_first;
    row_phase <= read_phase;
    row_half <= read_half;
    row_parity <= read_parity;
    row_offset <= read_offset;
    row_tag <= read_tag;
    row_record_slot <= record_slot;
    row_record_tag <= record_tag;
  end

  // The tensor run and its side band are clocked only when a tensor read
  // comes out of the SRAM.
  reg [TENSOR_RUN*10-1:0] tensor_pixels;
  wire                    tensor_clk;

  stsr_clock_gate u_tensor_gate (
    .clk       (clk),
    .enable    (read_tensor_valid),
    .test_mode (test_mode),
    .gated_clk (tensor_clk)
  );

  always @(posedge tensor_clk) begin
    tensor_pixels <= tensor_run;
    run_tensor_row <= read_tensor_row;
    run_tensor_tag <= read_tensor_tag;
    run_tensor_half <= read_tensor_half;
  end

  // window run
  // Word w of a row sits in bank w mod 2, so an odd first word is in bank 1
  // and its successor in bank 0.
  wire [119:0] window_first_pixels = row_parity ? window_bank1[119:0] : window_bank0[119:0];
  wire [119:0] window_next_pixels = row_parity ? window_bank0[119:0] : window_bank1[119:0];
  wire [239:0] window_pair = {window_next_pixels, window_first_pixels};

  reg [PIXEL_BITS-1:0] window_run;
  reg                  window_spans;

  always @(*) begin
    window_run = {PIXEL_BITS{1'b0}};
    window_spans = 1'b0;
    for (offset = 0; offset < 12; offset = offset + 1) begin
      if (WINDOW_OFFSETS[offset] && row_offset == offset[3:0]) begin
        window_run = window_run | window_pair[10*offset +: PIXEL_BITS];
        window_spans = window_spans | WINDOW_SPANS[offset];
      end
    end
  end

  // temporal weight
  // The table takes the upper four bits of the lower confidence, which is
  // the lower of the two words' upper four bits. A run over two words takes
  // both banks, so only a run in one word needs the parity.
  wire [3:0]   confidence_bank0 = window_bank0[123:120];
  wire [3:0]   confidence_bank1 = window_bank1[123:120];
  wire [3:0]   confidence_both = confidence_bank1 < confidence_bank0 ? confidence_bank1 : confidence_bank0;
  wire [3:0]   confidence_first = row_parity ? confidence_bank1 : confidence_bank0;
  wire [3:0]   confidence_low = window_spans ? confidence_both : confidence_first;
  wire [127:0] conf_table = row_half ? conf_weight_half1 : conf_weight_half0;
  wire [7:0]   row_weight = row_frame == 2'd0 ? 8'd255 : conf_table[8*confidence_low +: 8];

  // record queue
  // A stall leaves up to five groups read by the tensor side and not yet
  // admitted, so the queue holds five groups of records.
  wire [RECORD_DEPTH*RECORD_BITS-1:0] record_entries;
  reg  [POINTER_BITS-1:0]             record_write;
  reg  [POINTER_BITS-1:0]             record_read;
  reg  [POINTER_BITS:0]               record_count;
  reg  [3:0]                          record_expected;

  wire                                     record_pop = row_record_send;
  wire [(2**POINTER_BITS)*RECORD_BITS-1:0] record_table = {{((2**POINTER_BITS-RECORD_DEPTH)*RECORD_BITS){1'b0}}, record_entries};
  wire [RECORD_BITS-1:0]                   record_head = record_table[RECORD_BITS*record_read +: RECORD_BITS];

  always @(posedge clk) begin
    if (reset) begin
      record_write <= {POINTER_BITS{1'b0}};
      record_read <= {POINTER_BITS{1'b0}};
      record_count <= {(POINTER_BITS+1){1'b0}};
      record_expected <= 4'd0;
    end else begin
      if (steer_valid) begin
        record_write <= record_write == RECORD_LAST ? {POINTER_BITS{1'b0}} : record_write + 1'b1;
        record_expected <= record_expected == SLOT_LAST ? 4'd0 : record_expected + 4'd1;
      end
      if (record_pop)
        record_read <= record_read == RECORD_LAST ? {POINTER_BITS{1'b0}} : record_read + 1'b1;
      record_count <= record_count + {{POINTER_BITS{1'b0}}, steer_valid} - {{POINTER_BITS{1'b0}}, record_pop};
    end
  end

  // Each entry has a clock gate of its own, which saves the hold
  // multiplexer in front of every bit.
  genvar entry;
  generate
    for (entry = 0; entry < RECORD_DEPTH; entry = entry + 1) begin : records
      wire entry_clk;

      stsr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (steer_valid && record_write == entry[POINTER_BITS-1:0]),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      reg [RECORD_BITS-1:0] record;

      always @(posedge entry_clk)
        record <= {steer_tag, steer_c11, steer_c12, steer_c22};

      assign record_entries[RECORD_BITS*entry +: RECORD_BITS] = record;
    end
  endgenerate

  // broadcast register, two copies
  wire [SLOT_BITS-1:0]       steer_slot_out = record_pop ? row_record_slot[SLOT_BITS-1:0] : NO_RECORD;
  wire [BROADCAST_WIDTH-1:0] broadcast_next = {
    steer_slot_out,
    record_head[30:0],
    row_phase,
    row_valid,
    row_valid && row_first,
    row_index,
    row_frame,
    row_weight,
    window_run
  };

  (* keep *) reg [BROADCAST_WIDTH-1:0] bc_west_word;
  (* keep *) reg [BROADCAST_WIDTH-1:0] bc_east_word;

  always @(posedge clk) begin
    bc_west_word <= broadcast_next;
    bc_east_word <= broadcast_next;
  end

  assign broadcast_west = bc_west_word;
  assign broadcast_east = bc_east_word;

  // tensor run to the gradient unit
  assign gradient_valid = run_tensor_valid;
  assign gradient_row = run_tensor_row;
  assign gradient_pixels = tensor_pixels;
  assign gradient_tag = run_tensor_tag;
  assign gradient_half = run_tensor_half;

  // record checks
  reg       records_complete;
  reg [2:0] records_complete_tag;

  always @(posedge clk) begin
    if (reset) begin
      records_complete <= 1'b0;
      records_complete_tag <= 3'd0;
    end else if (record_pop && row_record_slot == SLOT_LAST) begin
      records_complete <= 1'b1;
      records_complete_tag <= row_record_tag;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (!(steer_valid && !record_pop && record_count == RECORD_FULL)) else $error("steering record queue overflow");
      assert (!(steer_valid && steer_slot != record_expected[SLOT_BITS-1:0])) else $error("steering record out of slot order");
      assert (!(record_pop && record_count == {(POINTER_BITS+1){1'b0}})) else $error("steering record not ready when sent");
      assert (!(record_pop && record_head[33:31] != row_record_tag)) else $error("steering record of the wrong group sent");
      assert (!(row_valid && row_first && !(records_complete && records_complete_tag == row_tag))) else $error("group started before all of its steering records were sent");
    end
  end

endmodule

`default_nettype wire
