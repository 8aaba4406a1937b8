// Cycle counts of the workload's activity, for the power breakdown

module activity_monitor;

  localparam integer TILES = 16;
  localparam integer BANKS = 6;
  localparam integer STEERING_STAGES = 26;
  localparam integer PIXELS = 12;

  // counted signals
  localparam integer TILE_GATE = 0;
  localparam integer ROWS = 1;
  localparam integer READS = 2;
  localparam integer WRITES = READS + BANKS;
  localparam integer SRAM_GATES = WRITES + BANKS;
  localparam integer STEERING_GATES = SRAM_GATES + BANKS;
  localparam integer SUM_GATES = STEERING_GATES + STEERING_STAGES;
  localparam integer RECORD_GATES = SUM_GATES + 2;
  localparam integer DIVIDER_GATES = RECORD_GATES + 2;
  localparam integer PIXEL_GATES = DIVIDER_GATES + 2;
  localparam integer SETTING_GATES = PIXEL_GATES + PIXELS;
  localparam integer SEQUENCER_GATES = SETTING_GATES + 5;
  localparam integer MERGER_GATES = SEQUENCER_GATES + 2;
  localparam integer TENSOR_GATE = MERGER_GATES + 2;
  localparam integer COUNTS = TENSOR_GATE + 1;

  wire [COUNTS-1:0] high;
  string names [COUNTS];

  // Counts up to each cycle, so that any window can be taken at the end
  int unsigned running [COUNTS];
  int unsigned history [$][COUNTS];
  int first_cycle = -1;
  int unsigned tiles_apart = 0;
  wire [TILES-1:0] tile_gates;

  genvar tile;
  generate
    for (tile = 0; tile < TILES; tile = tile + 1) begin : gates
      assign tile_gates[tile] = stsr_tb.dut.tiles[tile].u_tile.u_clock_gate.enable;
    end
  endgenerate

  // tile 0 and the broadcast
  assign high[TILE_GATE] = tile_gates[0];
  assign high[ROWS] = stsr_tb.dut.tiles[0].u_tile.bc_valid;

  initial begin
    names[TILE_GATE] = "tile_gate_open";
    names[ROWS] = "rows_broadcast";
  end

  // SRAM accesses
  assign high[READS +: BANKS] = {stsr_tb.dut.u_sram_f2_b1.read_enable, stsr_tb.dut.u_sram_f2_b0.read_enable,
                                 stsr_tb.dut.u_sram_f1_b1.read_enable, stsr_tb.dut.u_sram_f1_b0.read_enable,
                                 stsr_tb.dut.u_sram_f0_b1.read_enable, stsr_tb.dut.u_sram_f0_b0.read_enable};
  assign high[WRITES +: BANKS] = {stsr_tb.dut.u_sram_f2_b1.write_enable, stsr_tb.dut.u_sram_f2_b0.write_enable,
                                  stsr_tb.dut.u_sram_f1_b1.write_enable, stsr_tb.dut.u_sram_f1_b0.write_enable,
                                  stsr_tb.dut.u_sram_f0_b1.write_enable, stsr_tb.dut.u_sram_f0_b0.write_enable};

  assign high[SRAM_GATES +: BANKS] = {stsr_tb.dut.u_sram_f2_b1.u_clock_gate.enable,
                                      stsr_tb.dut.u_sram_f2_b0.u_clock_gate.enable,
                                      stsr_tb.dut.u_sram_f1_b1.u_clock_gate.enable,
                                      stsr_tb.dut.u_sram_f1_b0.u_clock_gate.enable,
                                      stsr_tb.dut.u_sram_f0_b1.u_clock_gate.enable,
                                      stsr_tb.dut.u_sram_f0_b0.u_clock_gate.enable};

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      names[READS + bank] = $sformatf("sram_f%0d_b%0d_read", bank / 2, bank % 2);
      names[WRITES + bank] = $sformatf("sram_f%0d_b%0d_write", bank / 2, bank % 2);
      names[SRAM_GATES + bank] = $sformatf("sram_f%0d_b%0d_gate", bank / 2, bank % 2);
    end
  end

  // steering stages
  genvar stage;
  generate
    for (stage = 1; stage <= STEERING_STAGES; stage = stage + 1) begin : steering
      assign high[STEERING_GATES + stage - 1] = stsr_tb.dut.u_steering.stages[stage].u_clock_gate.enable;
    end
  endgenerate

  initial begin
    for (int stage = 1; stage <= STEERING_STAGES; stage++)
      names[STEERING_GATES + stage - 1] = $sformatf("steering_stage_%0d_gate", stage);
  end

  // gradient column sums
  assign high[SUM_GATES] = stsr_tb.dut.u_gradient.u_first_sum_gate.enable;
  assign high[SUM_GATES + 1] = stsr_tb.dut.u_gradient.u_second_sum_gate.enable;

  initial begin
    names[SUM_GATES] = "gradient_first_sum_gate";
    names[SUM_GATES + 1] = "gradient_second_sum_gate";
  end

  // tile 0's steering records
  assign high[RECORD_GATES] = stsr_tb.dut.tiles[0].u_tile.u_shadow_gate.enable;
  assign high[RECORD_GATES + 1] = stsr_tb.dut.tiles[0].u_tile.u_active_gate.enable;

  initial begin
    names[RECORD_GATES] = "tile_shadow_record_gate";
    names[RECORD_GATES + 1] = "tile_active_record_gate";
  end

  // tile 0's divider
  assign high[DIVIDER_GATES] = stsr_tb.dut.tiles[0].u_tile.u_divider.u_divisor_gate.enable;
  assign high[DIVIDER_GATES + 1] = stsr_tb.dut.tiles[0].u_tile.u_divider.u_step_gate.enable;

  initial begin
    names[DIVIDER_GATES] = "tile_divisor_gate";
    names[DIVIDER_GATES + 1] = "tile_divider_step_gate";
  end

  // tile 0's input pixels
  // The tile's lane keeps each of these gates open or shut for the whole run.
  // Tile 0 reads pixels 0 to 4, and every other tile five pixels of its own.
  genvar pixel;
  generate
    for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin : pixels
      assign high[PIXEL_GATES + pixel] = stsr_tb.dut.tiles[0].u_tile.pixel_inputs[pixel].u_clock_gate.enable;
    end
  endgenerate

  initial begin
    for (int pixel = 0; pixel < PIXELS; pixel++)
      names[PIXEL_GATES + pixel] = $sformatf("tile_pixel_%0d_gate", pixel);
  end

  // register file
  assign high[SETTING_GATES +: 5] = {stsr_tb.dut.u_reg_file.u_read_gate.enable,
                                     stsr_tb.dut.u_reg_file.u_conf_gate.enable,
                                     stsr_tb.dut.u_reg_file.u_lambda_gate.enable,
                                     stsr_tb.dut.u_reg_file.u_smooth_gate.enable,
                                     stsr_tb.dut.u_reg_file.u_frame_size_gate.enable};

  initial begin
    names[SETTING_GATES] = "reg_file_frame_size_gate";
    names[SETTING_GATES + 1] = "reg_file_smooth_gate";
    names[SETTING_GATES + 2] = "reg_file_lambda_gate";
    names[SETTING_GATES + 3] = "reg_file_conf_gate";
    names[SETTING_GATES + 4] = "reg_file_read_gate";
  end

  // read sequencer
  assign high[SEQUENCER_GATES] = stsr_tb.dut.u_sequencer.u_walker_gate.enable;
  assign high[SEQUENCER_GATES + 1] = stsr_tb.dut.u_sequencer.u_fields_gate.enable;

  initial begin
    names[SEQUENCER_GATES] = "sequencer_walker_gate";
    names[SEQUENCER_GATES + 1] = "sequencer_fields_gate";
  end

  // merger
  assign high[MERGER_GATES] = stsr_tb.dut.u_merger.u_input_gate.enable;
  assign high[MERGER_GATES + 1] = stsr_tb.dut.u_merger.u_frame_gate.enable;

  initial begin
    names[MERGER_GATES] = "merger_input_gate";
    names[MERGER_GATES + 1] = "merger_frame_gate";
  end

  // broadcaster's tensor run
  assign high[TENSOR_GATE] = stsr_tb.dut.u_broadcaster.u_tensor_gate.enable;

  initial
    names[TENSOR_GATE] = "broadcaster_tensor_gate";

  always @(posedge stsr_tb.clk) begin
    if (tile_gates != {TILES{1'b0}} && tile_gates != {TILES{1'b1}})
      tiles_apart = tiles_apart + 1;
    for (int index = 0; index < COUNTS; index++)
      running[index] = running[index] + (high[index] === 1'b1);
    if (first_cycle < 0)
      first_cycle = stsr_tb.cycle;
    history.push_back(running);
  end

  function automatic real fraction(input int index, input int first, input int last);
    return real'(history[last][index] - history[first][index]) / real'(last - first);
  endfunction

  // Two windows: every clk cycle of the run, which the sign-off power run
  // also covers, and the bench's sustained window from the first timed
  // group's first beat to the last one's.
  final begin
    int first;
    int last;

    $display("ACTIVITY cycles run %0d window %0d to %0d", history.size(), stsr_tb.window_start_cycle,
             stsr_tb.last_group_cycle);
    $display("ACTIVITY tiles_apart %0d", tiles_apart);
    for (int index = 0; index < COUNTS; index++) begin
      first = stsr_tb.window_start_cycle - first_cycle;
      last = stsr_tb.last_group_cycle - first_cycle;
      $display("ACTIVITY %s run %0.4f window %0.4f", names[index], fraction(index, 0, history.size() - 1),
               fraction(index, first, last));
    end
  end

endmodule
