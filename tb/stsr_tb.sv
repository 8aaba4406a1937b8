// Self-checking top-level testbench of stsr_top, driven and judged at the ports only.

`timescale 1ns/100fs

module stsr_tb;

  localparam integer TILES = 16;
  localparam integer BEATS_PER_GROUP = TILES / 4;
  localparam integer SCAN_CHAINS = TILES + 4;
  localparam integer SLOT = 15;
  localparam integer LOOKAHEAD = 5;
  localparam integer LATENCY_BOUND = 28;
  localparam integer WORDS = 768;
  localparam integer MAX_PATCHES = 64;
  localparam integer MAX_LINES = MAX_PATCHES * WORDS;
  localparam integer MAX_BEATS = 32768;
  localparam integer MAX_REGISTER_LINES = 1024;
  localparam integer MAX_ENTRIES = 256;
  localparam integer MAX_STEPS = 1024;
  localparam integer MAX_CLOSES = 1024;
  localparam integer FAR = 32'h3fff_ffff;
  localparam integer CLOSE_POSITION = 6;
  localparam integer LONG_STOP = 200;
  localparam integer ERROR_LIMIT = 40;

  // A reset edge placed this far ahead of a clock edge is taken by that edge.
  // It also keeps every reset edge off both clocks' edges, which fall on whole
  // picoseconds (clk) and on half picoseconds (clk_reg).
  localparam real EDGE_LEAD_NS = 0.0103;
  localparam real MINIMUM_REGISTER_RESET_NS = 40.0;

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_STATUS = 8'h01;
  localparam [7:0] ADDRESS_FRAME_SIZE = 8'h02;
  localparam [7:0] ADDRESS_SMOOTH = 8'h03;
  localparam [7:0] ADDRESS_LAMBDA = 8'h04;
  localparam [7:0] ADDRESS_CONF_WEIGHT = 8'h10;
  localparam [31:0] ID_VALUE = 32'h5354_5352;
  localparam [31:0] FRAME_DONE = 32'h0000_0008;

  localparam integer STEP_WORDS = 0;
  localparam integer STEP_CLOSE = 1;
  localparam integer STEP_IDLE = 2;

  localparam integer MODE_SHUFFLE = 1;
  localparam integer MODE_DISCARDED = 2;
  localparam integer MODE_REPEAT = 4;
  localparam integer MODE_GAPS = 8;
  localparam integer MODE_CLOSE_ONLY = 16;
  localparam integer MODE_IDLE_CLOSE = 32;
  localparam integer MODE_BANK0_CLOSE = 64;

  localparam integer PX_HIGH = 0;
  localparam integer PX_RANDOM = 1;
  localparam integer PX_LOW = 2;
  localparam integer PX_MANUAL = 3;
  localparam integer PX_FRAME_HOLD = 4;

  localparam integer RESET_CORE = 1;
  localparam integer RESET_REGISTER = 2;
  localparam integer RESET_BOTH = 3;

  localparam integer MASTER_NORMAL = 0;
  localparam integer MASTER_FAST = 1;
  localparam integer MASTER_SLOW = 2;

  localparam integer LINES_ALL = 0;
  localparam integer LINES_FRAME_SIZE = 1;
  localparam integer LINES_SNAPSHOT = 2;

  // ports
  reg clk = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_n = 1'b0;
  reg rst_reg_n = 1'b0;
  reg pw_valid = 1'b0;
  wire pw_ready;
  reg [7:0] pw_addr = 8'd0;
  reg [1:0] pw_frame = 2'd0;
  reg pw_bank = 1'b0;
  reg [127:0] pw_data = 128'd0;
  wire px_valid;
  reg px_ready = 1'b1;
  wire [39:0] px_data;
  wire px_line;
  wire px_frame;
  reg reg_req = 1'b0;
  wire reg_ack;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire [31:0] reg_rdata;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [SCAN_CHAINS-1:0] scan_in = {SCAN_CHAINS{1'b0}};
  wire [SCAN_CHAINS-1:0] scan_out;

  stsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .pw_valid(pw_valid),
    .pw_ready(pw_ready),
    .pw_addr(pw_addr),
    .pw_frame(pw_frame),
    .pw_bank(pw_bank),
    .pw_data(pw_data),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_line(px_line),
    .px_frame(px_frame),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  real period_ns = 0.841;
  real drive_delay = 0.0841;
  real register_drive_delay = 1.0;
  int unsigned random_state = 32'h1234_5678;
  bit clocks_on = 1'b0;
  int cycle_limit = FAR;
  int last_progress_cycle = 0;

  // reporting
  int error_count = 0;
  bit finished = 1'b0;
  bit stop_requested = 1'b0;

  // case files
  reg [31:0] counts [0:3];
  reg [143:0] write_line [0:MAX_LINES-1];
  reg [43:0] expect_line [0:MAX_BEATS-1];
  reg [39:0] register_line [0:MAX_REGISTER_LINES-1];
  reg [7:0] register_patch [0:MAX_REGISTER_LINES-1];
  reg [3:0] register_after [0:MAX_REGISTER_LINES-1];
  reg [31:0] patch_beats [0:MAX_PATCHES-1];
  int patch_rows [0:MAX_PATCHES-1];
  int patch_row_groups [0:MAX_PATCHES-1];
  int beat_offset [0:MAX_PATCHES];
  bit patch_ends_frame [0:MAX_PATCHES-1];
  bit lines_applied [0:MAX_PATCHES-1][0:1];
  int patch_count = 0;
  int write_count = 0;
  int beat_count = 0;
  int register_count = 0;

  // plan of patch entries and writer steps
  int entry_count = 0;
  int entry_patch [0:MAX_ENTRIES-1];
  int entry_half [0:MAX_ENTRIES-1];
  int entry_mode [0:MAX_ENTRIES-1];
  bit entry_done [0:MAX_ENTRIES-1];
  bit entry_first_beat [0:MAX_ENTRIES-1];
  int entry_close [0:MAX_ENTRIES-1];
  bit entry_registers_ready [0:MAX_ENTRIES-1];
  bit entry_holds_pixels [0:MAX_ENTRIES-1];
  int paired_from = MAX_ENTRIES;
  int step_count = 0;
  int step_next = 0;
  int step_kind [0:MAX_STEPS-1];
  int step_entry [0:MAX_STEPS-1];
  int epoch_first_entry = 0;
  int half_content [0:1];
  bit writer_stop = 1'b0;
  bit writer_running = 1'b0;
  bit register_gate = 1'b0;
  int order_index [0:WORDS-1];

  // clk side observations
  int cycle = 0;
  bit checks_on = 1'b0;
  bit core_reset_at_edge = 1'b1;
  int core_reset_edges = 0;
  bit core_reset_effective = 1'b1;
  bit in_core_reset = 1'b1;
  bit origin_valid = 1'b0;
  int origin = 0;
  int core_reset_count = 0;
  int last_accept_cycle = -FAR;
  int writes_accepted = 0;
  reg [5:0] word_last [0:1];
  int announced_patch [0:1];
  int announced_entry [0:1];
  int owned_from [0:1];
  int owned_until [0:1];
  int free_since [0:1];
  int half_close_index [0:1];
  int cycles_after_reset = 0;
  bit held_known = 1'b0;
  bit held_valid = 1'b0;
  int held_frame = 0;
  int held_half = 0;
  int held_cycle = 0;
  int probes_held = 0;
  int probes_aimed = 0;
  int held_exact_cycles = 0;
  int held_bound_cycles = 0;
  int owned_waits = 0;
  bit held_waited_owned = 1'b0;
  int model_next_slot = 0;
  bit chain_exact = 1'b1;
  bit schedule_exact = 1'b1;
  bit closes_exact = 1'b1;
  int close_count = 0;
  int close_patch [0:MAX_CLOSES-1];
  int close_entry [0:MAX_CLOSES-1];
  int close_half [0:MAX_CLOSES-1];
  int close_cycle [0:MAX_CLOSES-1];
  int close_tensor_slot [0:MAX_CLOSES-1];
  bit close_exact [0:MAX_CLOSES-1];
  int close_first_in_epoch = 0;
  int out_close = 0;
  int out_beat = 0;
  int beats_delivered = 0;
  int frames_finished = 0;
  int last_frame_beat_cycle = -FAR;
  int frame_release_cycle = -FAR;
  bit frame_done_model = 1'b0;
  bit frame_done_known = 1'b1;
  int last_beat_cycle = -FAR;
  bit pending_beat = 1'b0;
  reg [41:0] pending_value = 42'd0;
  int worst_latency = -1;
  int latency_groups = 0;
  int window_start_cycle = -1;
  int window_start_beats = 0;
  int last_group_cycle = -1;
  int last_group_beats = 0;
  int ready_low_run = 0;
  int low_run_closes = 0;
  int burst_deadline = -1;
  int burst_beats = 0;
  int bursts_checked = 0;
  realtime clk_rise_time = -1.0;
  int px_mode = PX_HIGH;

  // clk_reg side observations
  int register_cycle = 0;
  bit register_reset_at_edge = 1'b1;
  int register_reset_edges = 0;
  int core_reset_register_edges = 0;
  realtime core_reset_effective_time = 0.0;
  int front_end_reset_edges = 0;
  bit front_end_reset_window = 1'b0;
  int released_edges = 0;
  bit first_request_pending = 1'b0;
  int last_reset_register_cycle = 0;
  int request_first_edge = 0;
  int acknowledge_fall_edge = -FAR;
  bit request_answered = 1'b0;
  bit previous_ack = 1'b0;
  bit previous_request = 1'b0;
  bit previous_write = 1'b0;
  reg [31:0] previous_read_data = 32'd0;
  bit may_acknowledge = 1'b1;
  realtime clk_reg_rise_time = -1.0;

  // register model
  reg [31:0] mirror [0:255];
  reg [31:0] mirror_saved [0:255];
  reg [31:0] desired [0:255];
  bit register_port_busy = 1'b0;
  int register_master = MASTER_NORMAL;
  bit request_raised = 1'b0;
  int request_cycle = 0;
  int acknowledge_cycle = 0;
  bit register_traffic_on = 1'b0;
  bit register_traffic_running = 1'b0;
  int boundary_writes = 0;
  int aimed_boundaries = 0;
  int register_accesses = 0;
  bit acknowledged_in_core_reset = 1'b0;
  int resets_at_acknowledge = 0;
  int writes_in_core_reset = 0;
  int reads_in_core_reset = 0;
  bit status_reference_valid = 1'b0;
  reg [31:0] status_reference = 32'd0;

  //--------------------------------------------------------------------------
  // reporting

  // The workload's figures come from the beats that it delivered, also in a
  // failing run.
  task automatic print_figures();
    real per_pixel;
    if (test_name != "workload")
      return;
    if (latency_groups == 0 || last_group_beats <= window_start_beats) begin
      $display("ERROR workload: no sustained window or no timed group");
      error_count = error_count + 1;
      return;
    end
    per_pixel = real'(TILES) * real'(last_group_cycle - window_start_cycle)
                / (4.0 * real'(last_group_beats - window_start_beats));
    $display("FIGURE tile_cycles_per_pixel %0.3f", per_pixel);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("workload: %0d groups timed, a window of %0d cycles and %0d pixels", latency_groups,
             last_group_cycle - window_start_cycle, 4 * (last_group_beats - window_start_beats));
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      print_figures();
      $display("%s: %0d beats, %0d writes, %0d register accesses, %0d errors",
               test_name, beats_delivered, writes_accepted, register_accesses, error_count);
      $display("%s: pw_ready judged in %0d cycles of a held word by the schedule and in %0d by the bound, %0d words waited for an owned half, %0d probes, %0d before the last read of their word",
               test_name, held_exact_cycles, held_bound_cycles, owned_waits, probes_held, probes_aimed);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count == ERROR_LIMIT)
      stop_requested = 1'b1;
  endtask

  task automatic setup_error(input string message);
    $display("ERROR setup: %s", message);
    error_count = error_count + 1;
    stop_requested = 1'b1;
  endtask

  // Every path to the end runs through here, so that the verdict is printed once.
  initial begin : stopper
    wait (stop_requested);
    finish_run();
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % range);
  endfunction

  function automatic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  //--------------------------------------------------------------------------
  // clocks

  initial begin : core_clock
    wait (clocks_on);
    #1.0;
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin : register_clock
    wait (clocks_on);
    #2.3455;
    forever begin
      clk_reg_rise_time = $realtime;
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // inputs change a tenth of a period after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic next_register_cycle();
    @(posedge clk_reg);
    #(register_drive_delay);
  endtask

  function automatic bit at_register_drive_point();
    return clk_reg === 1'b1 && $realtime - clk_reg_rise_time > register_drive_delay - 0.0001
           && $realtime - clk_reg_rise_time < register_drive_delay + 0.0001;
  endfunction

  // A fast master looks at reg_ack just after each edge and answers in the
  // same cycle. The others look at mid-cycle.
  task automatic watch_register_port();
    if (register_master == MASTER_FAST)
      next_register_cycle();
    else
      @(negedge clk_reg);
  endtask

  // whether inputs may change now, after a wait that ended between edges
  function automatic bit at_drive_point();
    return clk === 1'b1 && $realtime - clk_rise_time > drive_delay - 0.0001
           && $realtime - clk_rise_time < drive_delay + 0.0001;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  function automatic int slot_position(input int at_cycle);
    return (at_cycle - origin) % SLOT;
  endfunction

  function automatic int slot_start(input int slot);
    return origin + SLOT * slot;
  endfunction

  function automatic int patch_groups(input int p);
    return patch_beats[p] / BEATS_PER_GROUP;
  endfunction

  //--------------------------------------------------------------------------
  // case files

  task automatic load_case();
    string folder;
    int sum;

    folder = {"tests/cases/", case_name};
    for (int i = 0; i < 4; i++)
      counts[i] = 32'hffff_ffff;
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] === 32'hffff_ffff || counts[3] === 32'hffff_ffff)
      setup_error({folder, "/counts.hex is missing or short"});
    patch_count = counts[0];
    write_count = counts[1];
    beat_count = counts[2];
    register_count = counts[3];
    if (patch_count < 1 || patch_count > MAX_PATCHES)
      setup_error($sformatf("%0d patches in %s", patch_count, folder));
    if (write_count != WORDS * patch_count)
      setup_error($sformatf("%0d write lines for %0d patches", write_count, patch_count));
    if (beat_count < 1 || beat_count > MAX_BEATS)
      setup_error($sformatf("%0d expected beats", beat_count));
    if (register_count > MAX_REGISTER_LINES)
      setup_error($sformatf("%0d register lines", register_count));
    if (error_count > 0)
      return;

    for (int i = 0; i < write_count; i++)
      write_line[i] = {144{1'b1}};
    for (int i = 0; i < beat_count; i++)
      expect_line[i] = {44{1'b1}};
    for (int i = 0; i < patch_count; i++)
      patch_beats[i] = 32'hffff_ffff;
    $readmemh({folder, "/writes.hex"}, write_line);
    $readmemh({folder, "/expect.hex"}, expect_line);
    $readmemh({folder, "/patch_beats.hex"}, patch_beats);
    if (register_count > 0) begin
      for (int i = 0; i < register_count; i++) begin
        register_line[i] = {40{1'b1}};
        register_patch[i] = 8'hff;
        register_after[i] = 4'hf;
      end
      $readmemh({folder, "/regs.hex"}, register_line);
      $readmemh({folder, "/regs_patch.hex"}, register_patch);
      $readmemh({folder, "/regs_after.hex"}, register_after);
      for (int i = 0; i < register_count; i++)
        if (register_line[i] === {40{1'b1}} || int'(register_patch[i]) >= patch_count || register_after[i] > 1)
          setup_error($sformatf("register line %0d is missing or out of range", i));
    end
    if (write_line[write_count-1] === {144{1'b1}})
      setup_error("writes.hex is short");
    if (expect_line[beat_count-1] === {44{1'b1}})
      setup_error("expect.hex is short");

    // beats per patch
    sum = 0;
    for (int p = 0; p < patch_count; p++) begin
      if (patch_beats[p] === 32'hffff_ffff || patch_beats[p] == 0 || patch_beats[p] % BEATS_PER_GROUP != 0)
        setup_error($sformatf("patch %0d has %0d beats", p, patch_beats[p]));
      beat_offset[p] = sum;
      sum = sum + patch_beats[p];
      patch_ends_frame[p] = expect_line[sum-1][41];
      lines_applied[p][0] = 1'b0;
      lines_applied[p][1] = 1'b0;
    end
    beat_offset[patch_count] = sum;
    if (sum != beat_count)
      setup_error($sformatf("patch_beats.hex adds up to %0d beats, counts.hex says %0d", sum, beat_count));
    if (error_count > 0)
      return;

    // input rows and groups per output row, from the line ends
    for (int p = 0; p < patch_count; p++) begin
      int line_ends;
      line_ends = 0;
      for (int i = beat_offset[p]; i < beat_offset[p + 1]; i++)
        if (expect_line[i][40])
          line_ends = line_ends + 1;
      if (line_ends < 2 || line_ends % 2 != 0 || patch_groups(p) % line_ends != 0)
        setup_error($sformatf("patch %0d has %0d line ends for %0d groups", p, line_ends, patch_groups(p)));
      patch_rows[p] = line_ends / 2;
      patch_row_groups[p] = line_ends > 0 ? patch_groups(p) / line_ends : 1;
    end

    // write lines in bank order
    for (int i = 0; i < write_count; i++) begin
      int position;
      position = i % WORDS;
      if (int'(write_line[i][143:140]) != position / 256 || int'(write_line[i][139:136]) != (position / 128) % 2
          || int'(write_line[i][134:128]) != position % 128)
        setup_error($sformatf("writes.hex line %0d is not frame %0d bank %0d word %0d",
                              i, position / 256, (position / 128) % 2, position % 128));
    end
  endtask

  //--------------------------------------------------------------------------
  // register model

  function automatic [31:0] register_mask(input [7:0] address);
    if (address == ADDRESS_FRAME_SIZE)
      return 32'h07ff_01ff;
    if (address == ADDRESS_SMOOTH)
      return 32'h0000_03ff;
    if (address == ADDRESS_LAMBDA)
      return 32'h0000_ffff;
    if (address >= ADDRESS_CONF_WEIGHT && address < ADDRESS_CONF_WEIGHT + 16)
      return 32'h0000_00ff;
    return 32'd0;
  endfunction

  function automatic [31:0] reset_value(input [7:0] address);
    if (address == ADDRESS_FRAME_SIZE)
      return 32'h0438_00f0;
    if (address == ADDRESS_SMOOTH)
      return 32'd64;
    if (address == ADDRESS_LAMBDA)
      return 32'd1024;
    if (address >= ADDRESS_CONF_WEIGHT && address < ADDRESS_CONF_WEIGHT + 16)
      return 32'd17 * 32'(address - ADDRESS_CONF_WEIGHT);
    if (address == ADDRESS_ID)
      return ID_VALUE;
    return 32'd0;
  endfunction

  task automatic reset_mirror();
    for (int a = 0; a < 256; a++) begin
      mirror_saved[a] = mirror[a];
      mirror[a] = reset_value(a[7:0]) & register_mask(a[7:0]);
    end
  endtask

  function automatic bit kind_takes(input [7:0] address, input int kind);
    if (kind == LINES_FRAME_SIZE)
      return address == ADDRESS_FRAME_SIZE;
    if (kind == LINES_SNAPSHOT)
      return address != ADDRESS_FRAME_SIZE;
    return 1'b1;
  endfunction

  // register file that patch p must see, from the reset values on
  function automatic void compute_desired(input int p, input bit with_after);
    for (int a = 0; a < 256; a++)
      desired[a] = reset_value(a[7:0]) & register_mask(a[7:0]);
    for (int i = 0; i < register_count; i++)
      if (int'(register_patch[i]) < p || (int'(register_patch[i]) == p && (register_after[i] == 0 || with_after)))
        desired[register_line[i][39:32]] = register_line[i][31:0] & register_mask(register_line[i][39:32]);
  endfunction

  function automatic bit has_lines(input int p, input bit after, input int kind);
    for (int i = 0; i < register_count; i++)
      if (int'(register_patch[i]) == p && register_after[i] == {3'b000, after} && kind_takes(register_line[i][39:32], kind))
        return 1'b1;
    return 1'b0;
  endfunction

  // Lines of a patch are written the first time it runs and again whenever
  // the register file no longer holds what they set.
  function automatic bit lines_needed(input int p, input bit after, input int kind);
    if (!has_lines(p, after, kind))
      return 1'b0;
    if (!lines_applied[p][after])
      return 1'b1;
    compute_desired(p, after);
    for (int a = 0; a < 256; a++)
      if (register_mask(a[7:0]) != 0 && kind_takes(a[7:0], kind) && mirror[a] != desired[a])
        return 1'b1;
    return 1'b0;
  endfunction

  // a write that lands after the snapshot of one patch while the patch before
  // it, closed back to back, is still being broadcast
  task automatic count_boundary_write(input int entry);
    int k;
    int window_end;
    if (entry < 2 || entry_close[entry - 1] < 1)
      return;
    k = entry_close[entry - 1];
    if (k - 1 < close_first_in_epoch || close_entry[k - 1] != entry - 2)
      return;
    window_end = slot_start(close_tensor_slot[k - 1] + LOOKAHEAD + patch_groups(close_patch[k - 1]) - 1) + SLOT - 1;
    if (close_tensor_slot[k] == close_tensor_slot[k - 1] + patch_groups(close_patch[k - 1])
        && request_cycle > slot_start(close_tensor_slot[k]) + 2 && acknowledge_cycle < window_end)
      boundary_writes = boundary_writes + 1;
  endtask

  task automatic apply_lines(input int p, input bit after, input int kind, input int entry);
    for (int i = 0; i < register_count; i++)
      if (int'(register_patch[i]) == p && register_after[i] == {3'b000, after} && kind_takes(register_line[i][39:32], kind)) begin
        register_write(register_line[i][39:32], register_line[i][31:0]);
        count_boundary_write(entry);
      end
    lines_applied[p][after] = 1'b1;
  endtask

  // every line up to the start of patch p, after a reset
  task automatic apply_lines_through(input int p);
    for (int i = 0; i < register_count; i++)
      if (int'(register_patch[i]) < p || (int'(register_patch[i]) == p && register_after[i] == 0))
        register_write(register_line[i][39:32], register_line[i][31:0]);
    for (int q = 0; q < p; q++) begin
      lines_applied[q][0] = 1'b1;
      lines_applied[q][1] = 1'b1;
    end
    lines_applied[p][0] = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // clk side monitor

  // A reset takes effect at the second edge that samples it.
  always @(posedge clk) begin
    core_reset_at_edge = (rst_n !== 1'b1);
    if (rst_n !== 1'b1)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
    core_reset_effective = core_reset_edges >= 2;
    if (core_reset_edges == 2)
      core_reset_effective_time = $realtime;
  end

  always @(negedge clk) begin
    if (clocks_on && !finished) begin
      monitor_core();
      cycle = cycle + 1;
      if (cycle - last_progress_cycle > 20000) begin
        fail("watchdog: no write, beat or register access for 20000 cycles");
        stop_requested = 1'b1;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
        stop_requested = 1'b1;
      end
    end
  end

  task automatic core_reset_begins();
    close_first_in_epoch = close_count;
    out_close = close_count;
    out_beat = 0;
    origin_valid = 1'b0;
    model_next_slot = 0;
    chain_exact = 1'b1;
    schedule_exact = 1'b1;
    closes_exact = 1'b1;
    held_valid = 1'b0;
    pending_beat = 1'b0;
    burst_deadline = -1;
    ready_low_run = 0;
    frames_finished = 0;
    frame_done_model = 1'b0;
    frame_done_known = 1'b1;
    status_reference_valid = 1'b0;
    last_accept_cycle = -FAR;
    for (int h = 0; h < 2; h++) begin
      word_last[h] = 6'd0;
      announced_patch[h] = -1;
      owned_from[h] = FAR;
      owned_until[h] = -FAR;
      free_since[h] = 0;
      half_close_index[h] = -1;
    end
  endtask

  // The tensor side takes a closed half in the first slot that begins after
  // the close, or straight after the patch before it. A closing write taken
  // at s = 3 to 7 lands in a free frame 2 cycle and far from a slot
  // boundary, so the model is exact then, and a bound otherwise.
  task automatic record_close(input int half, input int accept_cycle);
    int k;
    int groups;
    int first_slot;
    int tensor;
    int release_cycle;
    int position;
    bit aligned;
    bit exact;

    if (announced_patch[half] < 0) begin
      fail($sformatf("half %0d closed by a write that the bench did not mean to close it", half));
      word_last[half] = 6'd0;
      return;
    end
    if (close_count >= MAX_CLOSES)
      setup_error("too many closes");
    k = close_count;
    close_patch[k] = announced_patch[half];
    close_entry[k] = announced_entry[half];
    close_half[k] = half;
    close_cycle[k] = accept_cycle;
    entry_close[announced_entry[half]] = k;
    announced_patch[half] = -1;

    groups = patch_groups(close_patch[k]);
    position = slot_position(accept_cycle);
    aligned = position >= 3 && position <= 7;
    first_slot = (accept_cycle + 2 - origin + SLOT - 1) / SLOT;
    if (chain_exact)
      exact = aligned || model_next_slot > first_slot;
    else
      exact = aligned && model_next_slot + 1 < first_slot;
    tensor = (model_next_slot > first_slot) ? model_next_slot : first_slot;
    model_next_slot = tensor + groups;
    chain_exact = exact;
    closes_exact = closes_exact && exact;
    close_tensor_slot[k] = tensor;
    close_exact[k] = exact;
    release_cycle = slot_start(tensor + LOOKAHEAD + groups - 1) + SLOT - 1;

    owned_from[half] = accept_cycle + 1;
    owned_until[half] = exact ? release_cycle : release_cycle - SLOT;
    free_since[half] = (schedule_exact && exact) ? release_cycle + 4 : FAR;
    half_close_index[half] = k;
    close_count = k + 1;
  endtask

  // read schedule and ownership as far as the bench knows them, as 0, 1 or
  // 2 for unknown
  function automatic bit schedule_known();
    return origin_valid && schedule_exact && closes_exact;
  endfunction

  function automatic bit tensor_slot_active(input int slot);
    for (int k = close_first_in_epoch; k < close_count; k++)
      if (close_tensor_slot[k] <= slot && slot < close_tensor_slot[k] + patch_groups(close_patch[k]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit window_slot_active(input int slot);
    return slot >= LOOKAHEAD && tensor_slot_active(slot - LOOKAHEAD);
  endfunction

  // Frame 0 is read at s = 14 for the window of the next slot, at s = 0 to
  // 3 for its own and at s = 4 to 10 for the tensors. Frames 1 and 2 are
  // read at s = 4 to 8 and 9 to 13.
  function automatic int bank_busy(input int frame, input int at_cycle);
    int slot;
    int position;
    if (!schedule_known())
      return 2;
    slot = (at_cycle - origin) / SLOT;
    position = slot_position(at_cycle);
    case (frame)
      0: return int'((position == 14 && window_slot_active(slot + 1)) || (position <= 3 && window_slot_active(slot))
                     || (position >= 4 && position <= 10 && tensor_slot_active(slot)));
      1: return int'(position >= 4 && position <= 8 && window_slot_active(slot));
      default: return int'(position >= 9 && position <= 13 && window_slot_active(slot));
    endcase
  endfunction

  function automatic int release_cycle_of(input int k);
    return slot_start(close_tensor_slot[k] + LOOKAHEAD + patch_groups(close_patch[k]) - 1) + SLOT - 1;
  endfunction

  // A half is owned from the cycle after its closing word goes, which is the
  // cycle after that word's acceptance for every close that the bench makes.
  function automatic int half_owned(input int half, input int at_cycle);
    int k;
    k = half_close_index[half];
    if (k < close_first_in_epoch || at_cycle < close_cycle[k] + 2)
      return 0;
    if (schedule_exact && close_exact[k])
      return int'(at_cycle <= release_cycle_of(k));
    if (at_cycle <= owned_until[half])
      return 1;
    if (at_cycle >= free_since[half])
      return 0;
    return 2;
  endfunction

  // first cycle in which the half is surely free
  function automatic int half_free_from(input int half);
    int k;
    k = half_close_index[half];
    if (k < close_first_in_epoch)
      return -FAR;
    if (schedule_exact && close_exact[k])
      return release_cycle_of(k) + 1;
    return free_since[half];
  endfunction

  // pw_ready is high exactly when the write register is empty or its word
  // goes in this cycle. A word goes once its frame's banks are not read and
  // its half is not owned, which the bench knows exactly while the schedule
  // model is exact. Otherwise it bounds the wait: at most 12 cycles of bank
  // reads once the half is surely free.
  task automatic check_ready(input bit ready);
    int busy;
    int owned;
    int free_from;
    if (!held_known)
      return;
    if (!held_valid) begin
      if (!ready)
        fail("pw_ready is low with the write register empty");
      return;
    end
    busy = bank_busy(held_frame, cycle);
    owned = half_owned(held_half, cycle);
    if (busy != 2 && owned != 2)
      held_exact_cycles = held_exact_cycles + 1;
    else
      held_bound_cycles = held_bound_cycles + 1;
    if (owned == 1 && !held_waited_owned) begin
      held_waited_owned = 1'b1;
      owned_waits = owned_waits + 1;
    end
    free_from = half_free_from(held_half);
    if (free_from < held_cycle + 1)
      free_from = held_cycle + 1;
    if (ready && owned == 1)
      fail($sformatf("pw_ready is high while the word taken in cycle %0d waits for the release of half %0d", held_cycle,
                     held_half));
    else if (ready && busy == 1)
      fail($sformatf("pw_ready is high while the word taken in cycle %0d waits for the read of frame %0d", held_cycle,
                     held_frame));
    else if (!ready && busy == 0 && owned == 0)
      fail($sformatf("pw_ready is low while the word taken in cycle %0d for frame %0d and half %0d can go", held_cycle,
                     held_frame, held_half));
    else if (!ready && cycle >= free_from + 12)
      fail($sformatf("pw_ready is low %0d cycles after the word taken in cycle %0d could first go, with half %0d free",
                     cycle - free_from, held_cycle, held_half));
    if (ready)
      held_valid = 1'b0;
  endtask

  task automatic accept_write();
    int half;
    writes_accepted = writes_accepted + 1;
    last_accept_cycle = cycle;
    last_progress_cycle = cycle;
    if (pw_frame !== 2'd3) begin
      held_valid = 1'b1;
      held_waited_owned = 1'b0;
      held_frame = int'(pw_frame);
      held_half = int'(pw_addr[7]);
      held_cycle = cycle;
    end
    if (pw_frame !== 2'd3 && pw_addr[6:0] == 7'd127) begin
      half = int'(pw_addr[7]);
      word_last[half][pw_frame * 2 + pw_bank] = 1'b1;
      if (word_last[half] == 6'b111111) begin
        word_last[half] = 6'd0;
        record_close(half, cycle);
      end
    end
  endtask

  task automatic group_first_beat(input int k, input int group);
    int read_cycle;
    int latency;
    int half;

    read_cycle = slot_start(close_tensor_slot[k] + LOOKAHEAD + group) + SLOT - 1;
    if (schedule_exact && close_exact[k]) begin
      latency = cycle - read_cycle;
      if (latency < 1)
        fail($sformatf("group %0d of patch %0d is on px_data %0d cycles before its last window read in cycle %0d",
                       group, close_patch[k], 1 - latency, read_cycle));
      if (latency > LATENCY_BOUND)
        fail($sformatf("group %0d of patch %0d took %0d cycles from its last window read in cycle %0d, over %0d",
                       group, close_patch[k], latency, read_cycle, LATENCY_BOUND));
      if (latency > worst_latency)
        worst_latency = latency;
      latency_groups = latency_groups + 1;
    end

    // the half is surely free once its last group is out
    half = close_half[k];
    if (group == patch_groups(close_patch[k]) - 1 && half_close_index[half] == k && free_since[half] > cycle + 3)
      free_since[half] = cycle + 3;

    // sustained window
    if (window_start_cycle < 0) begin
      window_start_cycle = cycle;
      window_start_beats = beats_delivered;
    end
    last_group_cycle = cycle;
    last_group_beats = beats_delivered;
  endtask

  task automatic take_beat();
    reg [43:0] expected;
    reg [41:0] seen;
    int p;
    int k;

    seen = {px_frame, px_line, px_data};
    if (out_close >= close_count) begin
      fail($sformatf("px beat %h (line %b, frame %b) while no closed patch has beats to come",
                     px_data, px_line, px_frame));
    end else begin
      k = out_close;
      p = close_patch[k];
      expected = expect_line[beat_offset[p] + out_beat];
      if (seen !== expected[41:0])
        fail($sformatf("patch %0d beat %0d (group %0d): expected px_data %h line %b frame %b, seen %h line %b frame %b",
                       p, out_beat, out_beat / BEATS_PER_GROUP, expected[39:0], expected[40], expected[41],
                       px_data, px_line, px_frame));
      if (out_beat == 0)
        entry_first_beat[close_entry[k]] = 1'b1;
      if (out_beat % BEATS_PER_GROUP == 0)
        group_first_beat(k, out_beat / BEATS_PER_GROUP);
      out_beat = out_beat + 1;
      if (out_beat == patch_beats[p]) begin
        entry_done[close_entry[k]] = 1'b1;
        out_close = k + 1;
        out_beat = 0;
      end
    end
    beats_delivered = beats_delivered + 1;
    last_beat_cycle = cycle;
    last_progress_cycle = cycle;
    if (px_frame === 1'b1) begin
      frames_finished = frames_finished + 1;
      frame_done_model = 1'b1;
      frame_done_known = 1'b1;
      last_frame_beat_cycle = cycle;
    end
    if (burst_deadline >= 0)
      burst_beats = burst_beats + 1;
  endtask

  function automatic int beats_waiting(input int closes);
    int total;
    total = 0;
    for (int k = out_close; k < closes; k++)
      total = total + patch_beats[close_patch[k]];
    return total - out_beat;
  endfunction

  task automatic monitor_core();
    bit ready;
    bit valid;

    ready = (pw_ready === 1'b1);
    valid = (px_valid === 1'b1);

    // reset start and end
    if (core_reset_effective && !in_core_reset) begin
      in_core_reset = 1'b1;
      core_reset_begins();
    end
    if (!core_reset_at_edge && in_core_reset) begin
      in_core_reset = 1'b0;
      cycles_after_reset = 0;
    end else if (!in_core_reset && cycles_after_reset < FAR) begin
      cycles_after_reset = cycles_after_reset + 1;
    end

    if (checks_on) begin
      if (core_reset_effective) begin
        if (pw_ready !== 1'b0)
          fail("pw_ready is not low after the second clk edge that saw rst_n low");
        if (px_valid !== 1'b0)
          fail("px_valid is not low after the second clk edge that saw rst_n low");
      end else begin
        if ($isunknown(pw_ready) || $isunknown(px_valid))
          fail("pw_ready or px_valid is unknown");
        if (valid && $isunknown({px_data, px_line, px_frame}))
          fail("px_data, px_line or px_frame is unknown with px_valid high");
        if (!valid && (px_line !== 1'b0 || px_frame !== 1'b0))
          fail("px_line or px_frame is not low with px_valid low");
      end
    end

    // Slot origin after a reset. The core leaves its reset at the second
    // edge that sees rst_n high, which begins cycle 0 of the first slot.
    if (checks_on && !in_core_reset && !origin_valid) begin
      if (ready && cycles_after_reset == 0)
        fail("pw_ready is high in the last cycle of the core reset");
      if (!ready && cycles_after_reset == 1)
        fail("pw_ready is not high in cycle 0 of the first slot after the core reset");
    end
    if (!in_core_reset && !origin_valid && ready) begin
      origin_valid = 1'b1;
      origin = cycle;
      held_known = checks_on;
      held_valid = 1'b0;
    end

    if (!checks_on)
      held_known = 1'b0;
    if (!checks_on || in_core_reset) begin
      pending_beat = 1'b0;
      return;
    end

    // patch write port
    if (origin_valid)
      check_ready(ready);
    if (pw_valid === 1'b1 && ready)
      accept_write();

    // pixel port, where only a reset may take a waiting beat away
    if (pending_beat && !core_reset_at_edge) begin
      if (!valid)
        fail("px_valid fell while px_ready was low, before its beat was taken");
      else if ({px_frame, px_line, px_data} !== pending_value)
        fail($sformatf("the beat changed from %h to %h while px_ready was low", pending_value,
                       {px_frame, px_line, px_data}));
    end
    if (origin_valid && px_ready !== 1'b1 && schedule_exact) begin
      schedule_exact = 1'b0;
      for (int h = 0; h < 2; h++)
        if (free_since[h] > cycle)
          free_since[h] = FAR;
    end

    // four groups wait in the merger after a long stop
    if (px_ready !== 1'b1) begin
      burst_deadline = -1;
      if (ready_low_run == 0)
        low_run_closes = close_count;
      ready_low_run = ready_low_run + 1;
    end else begin
      if (ready_low_run >= LONG_STOP && beats_waiting(low_run_closes) >= 4 * BEATS_PER_GROUP) begin
        burst_deadline = cycle + 4 * BEATS_PER_GROUP + 3;
        burst_beats = 0;
        bursts_checked = bursts_checked + 1;
      end
      ready_low_run = 0;
    end

    if (valid && px_ready === 1'b1)
      take_beat();
    pending_beat = valid && px_ready !== 1'b1;
    pending_value = {px_frame, px_line, px_data};

    // Credits come back a beat at a time, so a full merger of four groups
    // holds more than three groups' beats.
    if (burst_deadline >= 0 && cycle >= burst_deadline) begin
      if (burst_beats < 3 * BEATS_PER_GROUP + 1)
        fail($sformatf("only %0d beats in the %0d cycles after px_ready rose from a long stop, where a merger of four groups holds %0d or more",
                       burst_beats, 4 * BEATS_PER_GROUP + 4, 3 * BEATS_PER_GROUP + 1));
      burst_deadline = -1;
    end
  endtask

  // outputs move only on their own clock edges
  always @(pw_ready)
    if (checks_on && !finished && $realtime != clk_rise_time)
      fail($sformatf("pw_ready changed to %b away from a clk edge", pw_ready));

  always @(px_valid)
    if (checks_on && !finished && $realtime != clk_rise_time)
      fail($sformatf("px_valid changed to %b away from a clk edge", px_valid));

  always @(reg_ack)
    if (checks_on && !finished && $realtime != clk_reg_rise_time)
      fail($sformatf("reg_ack changed to %b away from a clk_reg edge", reg_ack));

  // The register port monitor compares reg_rdata at each clk_reg edge, and
  // this catches a change between two edges.
  always @(reg_rdata)
    if (checks_on && !finished && reg_ack === 1'b1 && reg_write === 1'b0 && $realtime != clk_reg_rise_time)
      fail($sformatf("reg_rdata changed to %h away from a clk_reg edge while reg_ack was high after a read", reg_rdata));

  //--------------------------------------------------------------------------
  // clk_reg side monitor

  always @(posedge clk_reg) begin
    register_reset_at_edge = (rst_reg_n !== 1'b1);
    if (rst_reg_n !== 1'b1)
      register_reset_edges = register_reset_edges + 1;
    else
      register_reset_edges = 0;
    if (rst_n !== 1'b1)
      core_reset_register_edges = core_reset_register_edges + 1;
    else
      core_reset_register_edges = 0;

    // The core reset reaches the front end through two clk_reg flops, and
    // an edge this close behind the clk edge may miss it.
    if (core_reset_effective) begin
      if (front_end_reset_edges == 0)
        front_end_reset_window = $realtime - core_reset_effective_time < EDGE_LEAD_NS;
      front_end_reset_edges = front_end_reset_edges + 1;
    end else
      front_end_reset_edges = 0;

    if (rst_n === 1'b1 && rst_reg_n === 1'b1) begin
      if (released_edges < FAR)
        released_edges = released_edges + 1;
    end else
      released_edges = 0;
  end

  always @(negedge clk_reg) begin
    if (clocks_on && !finished) begin
      monitor_register();
      register_cycle = register_cycle + 1;
    end
  end

  // Values at this negedge were sampled by the edge that began the cycle,
  // except reg_req, which the next edge samples.
  task automatic monitor_register();
    bit ack;
    bit request;
    bit excused;
    bit timed;
    int serve_edge;

    ack = (reg_ack === 1'b1);
    request = (reg_req === 1'b1);
    excused = register_reset_at_edge || core_reset_register_edges > 0 || in_core_reset || rst_n !== 1'b1;
    if (excused)
      last_reset_register_cycle = register_cycle;
    if (register_reset_at_edge)
      status_reference_valid = 1'b0;
    timed = register_cycle - last_reset_register_cycle > 12 && period_ns < 0.95;

    // A request that is high at the third edge after the later of the two
    // resets rose is taken there and acknowledged by the ninth edge.
    if (released_edges == 2)
      first_request_pending = request && !ack;
    else if (ack || !request)
      first_request_pending = 1'b0;

    if (checks_on) begin
      if (released_edges == 9 && first_request_pending && period_ns < 0.95)
        fail("no reg_ack by the ninth clk_reg edge after the resets rose, for a request high from the third");
      if (register_reset_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack is not low after the second clk_reg edge that saw rst_reg_n low");
      if (core_reset_register_edges >= 3 && period_ns < 0.95 && reg_ack !== 1'b0)
        fail("reg_ack is not low from the third clk_reg edge after rst_n fell");
      if (front_end_reset_edges >= (front_end_reset_window ? 3 : 2) && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is not low from the %s clk_reg edge after the core reset took effect in clk",
                       front_end_reset_window ? "third" : "second"));
      if (!register_reset_at_edge && $isunknown(reg_ack))
        fail("reg_ack is unknown");

      // four phases
      if (ack && !previous_ack) begin
        if (!previous_request)
          fail("reg_ack rose without reg_req");
        else if (!may_acknowledge)
          fail("reg_ack rose a second time for one request");
        may_acknowledge = 1'b0;
        request_answered = 1'b1;
        if (reg_write !== 1'b1 && $isunknown(reg_rdata))
          fail("reg_rdata is unknown with reg_ack high");
      end
      if (previous_ack && !previous_request && ack && !excused)
        fail("reg_ack did not fall at the first clk_reg edge that saw reg_req low");
      if (!ack && previous_ack && previous_request && !excused)
        fail("reg_ack fell while reg_req was still high");
      if (ack && previous_ack && !previous_write && reg_rdata !== previous_read_data)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", previous_read_data, reg_rdata));

      // acknowledge time, from the first edge that saw the request or the
      // fifth after the previous acknowledge fell
      if (!ack && previous_ack)
        acknowledge_fall_edge = register_cycle;
      serve_edge = request_first_edge > acknowledge_fall_edge + 5 ? request_first_edge : acknowledge_fall_edge + 5;
      if (timed && previous_request && !ack && !request_answered && register_cycle >= serve_edge + 5)
        fail($sformatf("no reg_ack by the fifth clk_reg edge after the request was served, %0d edges after it was first seen",
                       register_cycle - request_first_edge));
    end
    if (request && !previous_request) begin
      request_first_edge = register_cycle + 1;
      request_answered = 1'b0;
    end
    if (!request || excused)
      may_acknowledge = 1'b1;
    if (excused)
      request_answered = 1'b1;
    previous_ack = ack;
    previous_request = request;
    previous_write = (reg_write === 1'b1);
    previous_read_data = reg_rdata;
  endtask

  //--------------------------------------------------------------------------
  // register port

  task automatic take_register_port();
    forever begin
      wait (!register_port_busy);
      if (!register_port_busy) begin
        register_port_busy = 1'b1;
        break;
      end
    end
  endtask

  // STATUS bits that the ports decide over the whole access. A close is
  // taken at most 13 cycles after its closing write.
  task automatic check_status(input [31:0] value, input int first_cycle, input int last_cycle, input int frames_before,
                              input int closes_before, input int out_before, input int last_beat_before);
    bit any_owned;
    bit all_free;
    if (value[15:4] != 0)
      fail($sformatf("STATUS %h has bits set outside its fields", value));
    if (frames_before == frames_finished && value[31:16] != frames_before[15:0])
      fail($sformatf("STATUS counts %0d frames where %0d have ended", value[31:16], frames_before));
    if (frames_before == frames_finished && frame_done_known && value[3] !== frame_done_model)
      fail($sformatf("STATUS %h has frame_done %b, expected %b", value, value[3], frame_done_model));
    any_owned = 1'b0;
    all_free = 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (owned_from[h] + 13 <= first_cycle - 2 && owned_until[h] >= last_cycle + 2) begin
        any_owned = 1'b1;
        if (value[1 + h] !== 1'b1)
          fail($sformatf("STATUS %h does not show half %0d owned", value, h));
      end
      if (!(free_since[h] <= first_cycle - 2 && close_count == closes_before))
        all_free = 1'b0;
      else if (value[1 + h] !== 1'b0)
        fail($sformatf("STATUS %h shows half %0d owned, which is free", value, h));
    end
    if (any_owned && value[0] !== 1'b1)
      fail($sformatf("STATUS %h is not busy while a half is owned", value));
    if (all_free && out_before == closes_before && last_beat_before < first_cycle - 40 && value[0] !== 1'b0)
      fail($sformatf("STATUS %h is busy with the engine empty", value));
  endtask

  // Two STATUS reads with no clear or reset between them: if the frame
  // count moved, a frame ended after the first read and nothing cleared
  // it, so the second read must have frame_done set. The firmware tells
  // release 1.1 from 1.2 by this.
  task automatic check_frame_count_rule(input [31:0] value);
    if (status_reference_valid && value[31:16] != status_reference[31:16] && value[3] !== 1'b1)
      fail($sformatf("STATUS %h has a frame count other than the read of %h with no clear between, but frame_done clear",
                     value, status_reference));
    status_reference = value;
    status_reference_valid = 1'b1;
  endtask

  // An acknowledge seen while rst_n is still low answers an access done
  // before that reset, and an access whose reg_req outlived a reset was
  // served again after it. A same-value write takes the value that the
  // register holds when the port is free.
  task automatic serve_access(input bit write, input [7:0] address, input [31:0] data, input bit same_value,
                              output [31:0] read_data);
    int waited;
    int resets_before;
    int frames_before;
    int closes_before;
    int out_before;
    int last_beat_before;
    bit before_reset;
    reg [31:0] expected;

    if (register_master != MASTER_FAST || !at_register_drive_point())
      next_register_cycle();
    if (same_value)
      data = mirror[address];
    resets_before = core_reset_count;
    frames_before = frames_finished;
    closes_before = close_count;
    out_before = out_close;
    last_beat_before = last_beat_cycle;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    request_raised = 1'b1;
    waited = 0;
    forever begin
      watch_register_port();
      if (reg_ack === 1'b1)
        break;
      waited = waited + 1;
      if (waited > 2000 || finished) begin
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
        stop_requested = 1'b1;
        wait (finished);
      end
    end
    read_data = reg_rdata;
    acknowledge_cycle = cycle;
    register_accesses = register_accesses + 1;
    last_progress_cycle = cycle;
    before_reset = (core_reset_count != resets_before) && rst_n !== 1'b1;
    acknowledged_in_core_reset = before_reset;
    resets_at_acknowledge = core_reset_count;
    if (before_reset && write)
      writes_in_core_reset = writes_in_core_reset + 1;
    if (before_reset && !write)
      reads_in_core_reset = reads_in_core_reset + 1;

    if (write) begin
      if (!before_reset)
        mirror[address] = data & register_mask(address);
      if (address == ADDRESS_STATUS && data[3]) begin
        frame_done_model = 1'b0;
        frame_done_known = frames_before == frames_finished;
        status_reference_valid = 1'b0;
      end
    end else begin
      if (address == ADDRESS_ID)
        expected = ID_VALUE;
      else if (before_reset)
        expected = mirror_saved[address];
      else
        expected = mirror[address];
      if (address == ADDRESS_STATUS) begin
        if (core_reset_count == resets_before && rst_n === 1'b1) begin
          check_status(read_data, request_cycle, acknowledge_cycle, frames_before, closes_before, out_before,
                       last_beat_before);
          check_frame_count_rule(read_data);
        end
      end else if (read_data !== expected)
        fail($sformatf("register %h read %h, expected %h", address, read_data, expected));
    end

    // A slow master keeps reg_req high long after reg_ack, which must hold
    // reg_ack and reg_rdata and start no second access.
    if (register_master == MASTER_SLOW)
      repeat (4 + pick(28)) next_register_cycle();
    else if (register_master == MASTER_NORMAL)
      next_register_cycle();
    reg_req = 1'b0;
    request_raised = 1'b0;
    waited = 0;
    forever begin
      watch_register_port();
      if (reg_ack === 1'b0)
        break;
      waited = waited + 1;
      if (waited > 2000 || finished) begin
        fail($sformatf("reg_ack stayed high after reg_req fell, address %h", address));
        stop_requested = 1'b1;
        wait (finished);
      end
    end
    if (register_master == MASTER_SLOW)
      repeat (pick(6)) next_register_cycle();
  endtask

  // One process drives the register port, and callers queue on register_port_busy.
  bit serve_request = 1'b0;
  bit serve_done = 1'b0;
  bit serve_write = 1'b0;
  bit serve_same = 1'b0;
  reg [7:0] serve_address = 8'd0;
  reg [31:0] serve_data = 32'd0;
  reg [31:0] serve_result = 32'd0;

  initial begin : register_server
    forever begin
      wait (serve_request);
      serve_request = 1'b0;
      serve_access(serve_write, serve_address, serve_data, serve_same, serve_result);
      serve_done = 1'b1;
    end
  end

  task automatic register_access(input bit write, input [7:0] address, input [31:0] data, input bit same_value,
                                 output [31:0] read_data);
    take_register_port();
    serve_write = write;
    serve_address = address;
    serve_data = data;
    serve_same = same_value;
    serve_done = 1'b0;
    serve_request = 1'b1;
    wait (serve_done);
    read_data = serve_result;
    register_port_busy = 1'b0;
  endtask

  task automatic register_write(input [7:0] address, input [31:0] data);
    reg [31:0] ignored;
    register_access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic register_read(input [7:0] address);
    reg [31:0] ignored;
    register_access(1'b0, address, 32'd0, 1'b0, ignored);
  endtask

  task automatic read_all_registers();
    register_read(ADDRESS_ID);
    register_read(ADDRESS_STATUS);
    register_read(ADDRESS_FRAME_SIZE);
    register_read(ADDRESS_SMOOTH);
    register_read(ADDRESS_LAMBDA);
    for (int i = 0; i < 16; i++)
      register_read(ADDRESS_CONF_WEIGHT + i[7:0]);
    register_read(8'h05);
    register_read(8'h0f);
    register_read(8'h20);
    register_read(8'h81);
    register_read(8'hff);
  endtask

  // reads and same-value writes beside the traffic
  task automatic register_traffic();
    register_traffic_running = 1'b1;
    while (register_traffic_on && !finished) begin
      reg [7:0] address;
      reg [31:0] ignored;
      case (pick(8))
        0: address = ADDRESS_ID;
        1: address = checks_on ? ADDRESS_STATUS : ADDRESS_ID;
        2: address = ADDRESS_FRAME_SIZE;
        3: address = ADDRESS_SMOOTH;
        4: address = ADDRESS_LAMBDA;
        5: address = 8'h07;
        default: address = ADDRESS_CONF_WEIGHT + 8'(pick(16));
      endcase
      if (pick(4) == 0 && address != ADDRESS_FRAME_SIZE && register_mask(address) != 0)
        register_access(1'b1, address, 32'd0, 1'b1, ignored);
      else
        register_read(address);
      repeat (pick(4)) next_register_cycle();
    end
    register_traffic_running = 1'b0;
  endtask

  task automatic start_register_traffic();
    register_traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    wait (register_traffic_running);
  endtask

  task automatic stop_register_traffic();
    register_traffic_on = 1'b0;
    wait (!register_traffic_running);
  endtask

  //--------------------------------------------------------------------------
  // patch writer

  // A stopped writer leaves the port to the reset that stopped it.
  task automatic put_word(input [1:0] frame, input bank, input [7:0] address, input [127:0] data, output bit accepted);
    accepted = 1'b0;
    if (!at_drive_point())
      next_cycle();
    if (writer_stop)
      return;
    pw_frame = frame;
    pw_bank = bank;
    pw_data = data;
    pw_addr = address;
    pw_valid = 1'b1;
    forever begin
      @(negedge clk);
      accepted = (pw_ready === 1'b1) && !core_reset_effective;
      next_cycle();
      if (accepted || writer_stop || finished)
        break;
    end
  endtask

  task automatic writer_pause(input int count);
    if (!writer_stop)
      pw_valid = 1'b0;
    wait_cycles(count);
  endtask

  task automatic put_position(input int p, input int half, input int position, output bit accepted);
    reg [143:0] line;
    line = write_line[p * WORDS + position];
    put_word(line[141:140], line[136], {half[0], line[134:128]}, line[127:0], accepted);
  endtask

  // Word 127 of frame 2 bank 1 closes a half, or that of frame 2 bank 0 in
  // MODE_BANK0_CLOSE. Both banks have the same free cycles, so the close
  // lands as the schedule model expects either way.
  function automatic int closing_position(input int mode);
    return (mode & MODE_BANK0_CLOSE) != 0 ? 4 * 128 + 127 : WORDS - 1;
  endfunction

  // order of the words ahead of the closing one
  task automatic build_order(input int mode, output int count);
    int taken [0:5];
    int permutation [0:5][0:126];
    int closing_bank;
    count = 0;
    if ((mode & MODE_CLOSE_ONLY) != 0) begin
      for (int b = 0; b < 6; b++)
        if (b * 128 + 127 != closing_position(mode)) begin
          order_index[count] = b * 128 + 127;
          count = count + 1;
        end
      return;
    end
    if ((mode & MODE_SHUFFLE) == 0) begin
      for (int i = 0; i < WORDS; i++)
        if (i != closing_position(mode)) begin
          order_index[count] = i;
          count = count + 1;
        end
      return;
    end

    // each bank shuffled with word 127 last, the banks interleaved at random
    closing_bank = closing_position(mode) / 128;
    for (int b = 0; b < 6; b++) begin
      for (int w = 0; w < 127; w++)
        permutation[b][w] = w;
      for (int w = 126; w > 0; w--) begin
        int other;
        int keep;
        other = pick(w + 1);
        keep = permutation[b][w];
        permutation[b][w] = permutation[b][other];
        permutation[b][other] = keep;
      end
      taken[b] = 0;
    end
    for (int i = 0; i < WORDS - 1; i++) begin
      int b;
      b = pick(6);
      while ((b == closing_bank && taken[b] >= 127) || taken[b] >= 128)
        b = (b + 1) % 6;
      order_index[i] = b * 128 + (taken[b] < 127 ? permutation[b][taken[b]] : 127);
      taken[b] = taken[b] + 1;
    end
    count = WORDS - 1;
  endtask

  task automatic wait_engine_idle();
    if (!writer_stop)
      pw_valid = 1'b0;
    wait ((out_close == close_count && announced_patch[0] < 0 && announced_patch[1] < 0) || writer_stop);
    wait_cycles(150);
  endtask

  // registers of the patch, once the patch before it has started
  task automatic registers_before_patch(input int e, input bit after);
    int p;
    int kind;
    p = entry_patch[e];
    kind = register_gate ? LINES_FRAME_SIZE : LINES_ALL;
    if (!lines_needed(p, after, kind))
      return;
    if (!after && e != epoch_first_entry)
      wait (entry_first_beat[e - 1] || writer_stop || finished);
    if (writer_stop)
      return;
    pw_valid = 1'b0;
    apply_lines(p, after, kind, e);
  endtask

  // A writer that reaches a half which the engine still owns first offers a
  // probe, the owned patch's word 0 of its last input row with pixel bit 9
  // inverted. The engine reads that word until the last row of groups, so
  // the probe changes pixels if it is written before the release. Every
  // second probe is in frame 2, whose banks are free at s = 0, so that it
  // must go in the first cycle after the release. The patch's own word
  // overwrites the probe before the close.
  task automatic put_probe(input int e);
    int half;
    int k;
    int owned_patch;
    int frame;
    int row;
    int last_group;
    bit accepted;
    reg [143:0] line;

    half = entry_half[e];
    k = half_close_index[half];
    if (!at_drive_point())
      next_cycle();
    if ((entry_mode[e] & MODE_CLOSE_ONLY) != 0 || half_owned(half, cycle + 1) != 1)
      return;
    owned_patch = close_patch[k];
    frame = probes_held % 2 == 0 ? 0 : 2;
    row = patch_rows[owned_patch] + 2;
    line = write_line[owned_patch * WORDS + frame * 256 + 8 * row];
    put_word(2'(frame), 1'b0, {half[0], 7'(8 * row)}, line[127:0] ^ {8'h00, {12{10'h200}}}, accepted);
    if (!accepted)
      return;
    probes_held = probes_held + 1;
    last_group = patch_groups(owned_patch) - patch_row_groups[owned_patch] + (patch_row_groups[owned_patch] > 1 ? 1 : 0);
    if (last_accept_cycle + 13 < slot_start(close_tensor_slot[k] + LOOKAHEAD + last_group) - 1)
      probes_aimed = probes_aimed + 1;
  endtask

  task automatic write_words(input int e);
    int p;
    int half;
    int mode;
    int count;
    bit accepted;

    p = entry_patch[e];
    half = entry_half[e];
    mode = entry_mode[e];
    registers_before_patch(e, 1'b0);
    if (writer_stop)
      return;
    put_probe(e);
    if (writer_stop)
      return;

    build_order(mode, count);
    for (int i = 0; i < count; i++) begin
      int position;
      position = order_index[i];
      if ((mode & MODE_GAPS) != 0 && pick(8) == 0)
        writer_pause(1 + pick(6));
      if ((mode & MODE_DISCARDED) != 0 && pick(8) == 0)
        put_word(2'd3, 1'(pick(2)), {half[0], 7'(pick(128))}, random_word(), accepted);
      if ((mode & MODE_REPEAT) != 0 && position % 128 != 127 && pick(16) == 0)
        put_word(2'(position / 256), 1'((position / 128) % 2), {half[0], 7'(position % 128)}, random_word(), accepted);
      put_position(p, half, position, accepted);
      if (writer_stop)
        return;
      if (i == 0) begin
        registers_before_patch(e, 1'b1);
        if (writer_stop)
          return;
      end
    end
    if (!writer_stop)
      pw_valid = 1'b0;
  endtask

  task automatic write_close(input int e);
    int p;
    int half;
    bit accepted;

    p = entry_patch[e];
    half = entry_half[e];
    if ((entry_mode[e] & MODE_IDLE_CLOSE) != 0)
      wait_engine_idle();
    if (register_gate)
      wait (entry_registers_ready[e] || writer_stop || finished);
    if (writer_stop)
      return;

    // the close lands mid-slot with the write register empty
    if (!at_drive_point())
      next_cycle();
    pw_valid = 1'b0;
    while (!(origin_valid && cycle - last_accept_cycle >= 15 && slot_position(cycle) == CLOSE_POSITION)) begin
      next_cycle();
      if (writer_stop)
        return;
    end
    announced_patch[half] = p;
    announced_entry[half] = e;
    put_position(p, half, closing_position(entry_mode[e]), accepted);
    if (!accepted) begin
      announced_patch[half] = -1;
      return;
    end
    pw_valid = 1'b0;
    if ((entry_mode[e] & MODE_CLOSE_ONLY) == 0)
      half_content[half] = p;
  endtask

  task automatic writer();
    writer_running = 1'b1;
    while (step_next < step_count && !writer_stop && !finished) begin
      case (step_kind[step_next])
        STEP_WORDS: write_words(step_entry[step_next]);
        STEP_CLOSE: write_close(step_entry[step_next]);
        default: wait_engine_idle();
      endcase
      if (!writer_stop)
        step_next = step_next + 1;
    end
    if (!writer_stop)
      pw_valid = 1'b0;
    writer_running = 1'b0;
  endtask

  task automatic start_writer();
    wait (!writer_running);
    writer_stop = 1'b0;
    fork
      writer();
    join_none
    wait (writer_running || step_next >= step_count);
  endtask

  task automatic add_entry(input int p, input int half, input int mode);
    if (entry_count >= MAX_ENTRIES)
      setup_error("too many patch entries");
    entry_patch[entry_count] = p;
    entry_half[entry_count] = half;
    entry_mode[entry_count] = mode;
    entry_done[entry_count] = 1'b0;
    entry_first_beat[entry_count] = 1'b0;
    entry_close[entry_count] = -1;
    entry_registers_ready[entry_count] = 1'b0;
    entry_holds_pixels[entry_count] = 1'b0;
    entry_count = entry_count + 1;
  endtask

  task automatic add_step(input int kind, input int e);
    if (step_count >= MAX_STEPS)
      setup_error("too many writer steps");
    step_kind[step_count] = kind;
    step_entry[step_count] = e;
    step_count = step_count + 1;
  endtask

  task automatic add_sequential_steps(input int first, input int last);
    for (int e = first; e <= last; e++) begin
      add_step(STEP_WORDS, e);
      add_step(STEP_CLOSE, e);
    end
  endtask

  // case patches in file order, halves alternating
  task automatic add_case_pass(input int mode, input int first_half);
    for (int p = 0; p < patch_count; p++)
      add_entry(p, (first_half + p) % 2, mode);
  endtask

  // whole frames whose registers are all set before patch 0 may run again
  function automatic bit case_repeats();
    for (int i = 0; i < register_count; i++)
      if (register_patch[i] != 8'd0 || register_after[i] != 4'd0)
        return 1'b0;
    return patch_ends_frame[patch_count - 1];
  endfunction

  task automatic wait_delivered();
    wait ((step_next >= step_count && !writer_running && out_close == close_count) || finished);
  endtask

  task automatic check_all_delivered();
    for (int e = 0; e < entry_count; e++)
      if (!entry_done[e])
        fail($sformatf("patch entry %0d (case patch %0d) was never delivered", e, entry_patch[e]));
  endtask

  //--------------------------------------------------------------------------
  // pixel ready

  initial begin : px_ready_driver
    int low_left;
    low_left = 0;
    wait (clocks_on);
    forever begin
      next_cycle();
      case (px_mode)
        PX_HIGH: px_ready = 1'b1;
        PX_LOW: px_ready = 1'b0;
        PX_FRAME_HOLD: px_ready = px_frame !== 1'b1 || cycle == frame_release_cycle;
        PX_RANDOM: begin
          if (low_left > 0) begin
            px_ready = 1'b0;
            low_left = low_left - 1;
          end else begin
            int draw;
            draw = pick(32);
            if (draw == 0)
              low_left = 10 + pick(60);
            px_ready = draw >= 6;
          end
        end
        default: ;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // resets

  task automatic release_core_reset_after(input real hold_ns);
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  task automatic release_register_reset_after(input real hold_ns);
    #(hold_ns);
    rst_reg_n = 1'b1;
  endtask

  function automatic real minimum_core_reset();
    real length;
    length = 16.0 * period_ns;
    if (length < MINIMUM_REGISTER_RESET_NS)
      length = MINIMUM_REGISTER_RESET_NS;
    return length;
  endfunction

  task automatic assert_resets(input int kind, input real core_hold, input real register_hold);
    if ((kind & RESET_CORE) != 0) begin
      writer_stop = 1'b1;
      reset_mirror();
      core_reset_count = core_reset_count + 1;
      rst_n = 1'b0;
      fork
        release_core_reset_after(core_hold);
      join_none
    end
    if ((kind & RESET_REGISTER) != 0) begin
      rst_reg_n = 1'b0;
      fork
        release_register_reset_after(register_hold);
      join_none
    end
  endtask

  task automatic before_clk_edge();
    @(posedge clk);
    #(period_ns - EDGE_LEAD_NS);
  endtask

  task automatic before_clk_reg_edge();
    @(posedge clk_reg);
    #(10.0 - EDGE_LEAD_NS);
  endtask

  // The write port carries a discarded write from inside a core reset into
  // its first ready cycle, which must be the first cycle of the slot count.
  task automatic write_through_core_reset();
    bit accepted;
    int waited;
    next_cycle();
    while (!core_reset_effective)
      next_cycle();
    pw_frame = 2'd3;
    pw_bank = 1'b0;
    pw_data = random_word();
    pw_addr = 8'd5;
    pw_valid = 1'b1;
    waited = 0;
    accepted = 1'b0;
    while (!accepted) begin
      @(negedge clk);
      accepted = (pw_ready === 1'b1) && !core_reset_effective;
      next_cycle();
      waited = waited + 1;
      if (waited > 2000) begin
        fail("pw_ready never rose after the core reset");
        stop_requested = 1'b1;
        wait (finished);
      end
    end
    pw_valid = 1'b0;
    if (!origin_valid || last_accept_cycle != origin)
      fail("the write held through the core reset was not taken in the first ready cycle");
  endtask

  // Lost patches are written again from the start of the frame that holds
  // the first one, after the registers that it needs.
  task automatic restart_after_core_reset();
    int e;
    wait (!writer_running);
    e = 0;
    while (e < entry_count && entry_done[e])
      e = e + 1;
    while (e > 0 && e < entry_count && !patch_ends_frame[entry_patch[e - 1]])
      e = e - 1;
    for (int i = e; i < entry_count; i++) begin
      entry_done[i] = 1'b0;
      entry_first_beat[i] = 1'b0;
      entry_close[i] = -1;
    end
    epoch_first_entry = e;
    step_next = 0;
    while (step_next < step_count && (step_entry[step_next] < e || step_kind[step_next] != STEP_WORDS))
      step_next = step_next + 1;
    half_content[0] = -1;
    half_content[1] = -1;
    if (e < entry_count)
      apply_lines_through(entry_patch[e]);
    start_writer();
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_mirror();
    #(minimum_core_reset() > 100.0 ? minimum_core_reset() : 100.0);
    rst_reg_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    checks_on = 1'b1;
    wait (origin_valid);
    next_cycle();
  endtask

  task automatic start_traffic();
    apply_lines_through(entry_patch[0]);
    epoch_first_entry = 0;
    step_next = 0;
    start_writer();
  endtask

  // a register access with resets asserted just before a clk edge, the
  // given number of edges after the cycle that raised reg_req
  task automatic reset_in_access(input int kind, input int offset, input bit write, input [31:0] value);
    fork
      begin
        if (write)
          register_write(ADDRESS_SMOOTH, value);
        else
          register_read(ADDRESS_SMOOTH);
      end
      begin
        wait (request_raised);
        repeat (offset) @(posedge clk);
        before_clk_edge();
        assert_resets(kind, minimum_core_reset(), MINIMUM_REGISTER_RESET_NS);
      end
    join
    if ((kind & RESET_CORE) != 0) begin
      wait (rst_n === 1'b1);
      wait (origin_valid);
    end
    wait (rst_reg_n === 1'b1);
    register_read(ADDRESS_SMOOTH);
  endtask

  // resets in each clk cycle of a register transfer between the clocks
  task automatic crossing_sweep(input int kind);
    int length;
    register_write(ADDRESS_SMOOTH, 32'd100);
    length = acknowledge_cycle - request_cycle;
    register_read(ADDRESS_SMOOTH);
    length = length + (acknowledge_cycle - request_cycle);
    writes_in_core_reset = 0;
    reads_in_core_reset = 0;
    for (int offset = 0; offset <= length; offset++) begin
      reg [31:0] value;
      value = (offset * 37 + 5) & 32'h3ff;
      if (value == 64)
        value = 65;
      if (offset % 2 == 0)
        reset_in_access(kind, offset, 1'b1, value);
      else begin
        register_write(ADDRESS_SMOOTH, value);
        reset_in_access(kind, offset, 1'b0, value);
      end
    end
    $display("%s: resets at %0d cycle offsets of a register transfer", test_name, length + 1);
    if ((kind & RESET_CORE) != 0) begin
      $display("%s: %0d writes and %0d reads acknowledged inside the core reset", test_name, writes_in_core_reset,
               reads_in_core_reset);
      if (writes_in_core_reset == 0 || reads_in_core_reset == 0)
        fail("no write or no read of the sweep was acknowledged inside the core reset, for an access done before it");
    end
  endtask

  // resets while a beat waits, a word is offered and a register access is open
  task automatic reset_in_traffic(input int kind, input real core_hold, input real register_hold);
    int waited;
    px_mode = PX_LOW;
    waited = 0;
    while (waited < 5000) begin
      @(negedge clk);
      if (px_valid === 1'b1 && px_ready === 1'b0 && (pw_valid === 1'b1 || !writer_running) && reg_req === 1'b1
          && reg_ack === 1'b0)
        break;
      waited = waited + 1;
    end
    if (waited >= 5000)
      fail("no cycle with a waiting beat, an offered word and an open register access");
    if (kind == RESET_REGISTER) begin
      #(period_ns / 2.0);
      before_clk_reg_edge();
    end else
      #(period_ns / 2.0 - EDGE_LEAD_NS);
    assert_resets(kind, core_hold, register_hold);
    px_mode = PX_HIGH;
    if ((kind & RESET_CORE) != 0) begin
      write_through_core_reset();
      restart_after_core_reset();
    end
    wait (rst_reg_n === 1'b1);
    px_mode = PX_RANDOM;
  endtask

  // A core reset that leaves clk at edge C2 and reaches clk_reg at the next
  // clk_reg edge less than a clk cycle later. The first access after it
  // writes FRAME_SIZE, and the frame's first word comes after the access
  // has acted but before the fourth clk_reg edge after rst_n rises.
  task automatic frame_size_after_core_reset();
    int e;
    real release_time;
    real first_edge;
    real leaving;
    real taken_at;
    reg [31:0] frame_size;

    e = 0;
    while (e < entry_count && entry_done[e])
      e = e + 1;
    while (e > 0 && e < entry_count && !patch_ends_frame[entry_patch[e - 1]])
      e = e - 1;
    compute_desired(entry_patch[e], 1'b0);
    frame_size = desired[ADDRESS_FRAME_SIZE];
    if (frame_size == (reset_value(ADDRESS_FRAME_SIZE) & register_mask(ADDRESS_FRAME_SIZE)))
      setup_error("the frame after the core reset needs a FRAME_SIZE other than its reset value");

    next_cycle();
    writer_stop = 1'b1;
    reset_mirror();
    core_reset_count = core_reset_count + 1;
    rst_n = 1'b0;
    #(minimum_core_reset());

    // rst_n rises just before edge C1, so the reset leaves clk at C1 + P
    forever begin
      @(posedge clk);
      release_time = clk_rise_time + period_ns - EDGE_LEAD_NS;
      leaving = clk_rise_time + 2.0 * period_ns;
      first_edge = clk_reg_rise_time + 10.0 * $ceil((release_time - clk_reg_rise_time) / 10.0);
      if (first_edge - leaving > 0.1 && first_edge - leaving < period_ns - 0.1)
        break;
    end
    #(period_ns - EDGE_LEAD_NS);
    rst_n = 1'b1;

    // The request is high from the second clk_reg edge, so the front end
    // takes it at the third and the access acts by the fourth clk edge
    // after that.
    fork
      begin
        #(first_edge + 5.0 - $realtime);
        register_write(ADDRESS_FRAME_SIZE, frame_size);
      end
      begin
        bit accepted;
        #(first_edge + 20.0 - $realtime);
        repeat (4) @(posedge clk);
        #(drive_delay);
        writer_stop = 1'b0;
        put_position(entry_patch[e], entry_half[e], 0, accepted);
        pw_valid = 1'b0;
        taken_at = $realtime - drive_delay;
        if (!accepted || taken_at > first_edge + 30.0)
          fail("the first word after the core reset was not taken before the fourth clk_reg edge");
      end
    join
  endtask

  // core resets at their minimum length in each cycle of a slot, while the
  // tensor side reads a patch whose first groups have left
  task automatic slot_sweep();
    int k;
    int slot;
    int target;
    px_mode = PX_HIGH;
    for (int position = 0; position < SLOT; position++) begin
      wait (close_count > close_first_in_epoch && !in_core_reset);
      k = close_count - 1;
      slot = close_tensor_slot[k] + LOOKAHEAD + 3;
      target = slot_start(slot) + position;
      if (slot >= close_tensor_slot[k] + patch_groups(close_patch[k]) || cycle > target)
        fail($sformatf("the slot sweep missed cycle %0d of the tensor side of patch %0d", target, close_patch[k]));
      while (cycle < target)
        next_cycle();
      #(period_ns - drive_delay - EDGE_LEAD_NS);
      assert_resets(RESET_CORE, minimum_core_reset(), 0.0);
      write_through_core_reset();
      restart_after_core_reset();
    end
    $display("%s: core resets in all %0d cycles of a slot", test_name, SLOT);
    px_mode = PX_RANDOM;
  endtask

  //--------------------------------------------------------------------------
  // runs

  task automatic run_plain();
    power_on_reset();
    add_case_pass(0, 0);
    add_sequential_steps(0, entry_count - 1);
    start_traffic();
    wait_delivered();
    check_all_delivered();
    wait_cycles(100);
  endtask

  task automatic run_workload();
    cycle_limit = 200000;
    run_plain();
  endtask

  task automatic run_backpressure();
    int repeats;
    int mark;
    cycle_limit = 150000;
    power_on_reset();
    repeats = case_repeats() ? (150 * BEATS_PER_GROUP + beat_count - 1) / beat_count : 1;
    for (int r = 0; r < repeats; r++)
      add_case_pass(0, (r * patch_count) % 2);
    add_sequential_steps(0, entry_count - 1);
    px_mode = PX_MANUAL;
    start_traffic();

    // px_ready falls in each cycle of the slot and stays low for many groups
    for (int position = 0; position < SLOT; position++) begin
      mark = beats_delivered;
      next_cycle();
      while (!((beats_delivered >= mark + 2 * BEATS_PER_GROUP && beats_waiting(close_count) >= 6 * BEATS_PER_GROUP)
               || (step_next >= step_count && !writer_running)))
        next_cycle();
      while (slot_position(cycle) != position)
        next_cycle();
      px_ready = 1'b0;
      wait_cycles(LONG_STOP + 7 * position);
      px_ready = 1'b1;
      wait_cycles(4 * BEATS_PER_GROUP + 4);
    end
    px_mode = PX_RANDOM;
    wait_delivered();
    px_mode = PX_HIGH;
    check_all_delivered();
    if (bursts_checked == 0)
      fail("no long stop of px_ready met four waiting groups");
    wait_cycles(100);
  endtask

  task automatic run_handover();
    int first;
    cycle_limit = 400000;
    power_on_reset();

    // a writer a whole patch ahead, held back by pw_ready
    add_case_pass(0, 0);
    add_sequential_steps(0, entry_count - 1);
    start_traffic();
    wait_delivered();

    // halves closed only once the engine has gone idle, the first two
    // without rewriting the words that they still hold
    first = entry_count;
    if (patch_count >= 2) begin
      add_entry(entry_patch[first - 2], entry_half[first - 2], MODE_IDLE_CLOSE | MODE_CLOSE_ONLY);
      add_entry(entry_patch[first - 1], entry_half[first - 1], MODE_IDLE_CLOSE | MODE_CLOSE_ONLY);
    end
    for (int p = 0; p < patch_count; p++)
      add_entry(p, p % 2, MODE_IDLE_CLOSE);
    add_sequential_steps(first, entry_count - 1);
    for (int e = first; e < entry_count; e++)
      if ((entry_mode[e] & MODE_CLOSE_ONLY) != 0 && half_content[entry_half[e]] != entry_patch[e])
        setup_error("a close-only entry names a half that holds another patch");
    start_writer();
    wait_delivered();

    // shuffled words, discarded frame 3 writes, words written twice, gaps,
    // and each half closed by another bank than at its previous use
    first = entry_count;
    for (int p = 0; p < patch_count; p++) begin
      int mode;
      mode = MODE_SHUFFLE | MODE_DISCARDED | MODE_REPEAT | MODE_GAPS;
      if ((p / 2) % 2 == 0)
        mode = mode | MODE_BANK0_CLOSE;
      add_entry(p, p % 2, mode);
    end
    add_sequential_steps(first, entry_count - 1);
    start_writer();
    wait_delivered();
    check_all_delivered();
    wait_cycles(100);
  endtask

  // clk cycles from a normal master's write call until it sees reg_ack, with
  // the front end idle: up to one clk_reg cycle to the edge after which
  // reg_req rises, one more to the edge that takes it, three to reg_ack and
  // half a cycle until the master looks
  function automatic int write_cycles();
    return int'($ceil(55.0 / period_ns)) + 1;
  endfunction

  // whether close k followed close k - 1 of the entry before it with no slot between
  function automatic bit closed_back_to_back(input int k);
    if (k < 1 || k - 1 < close_first_in_epoch || close_entry[k - 1] != close_entry[k] - 1)
      return 1'b0;
    return close_tensor_slot[k] == close_tensor_slot[k - 1] + patch_groups(close_patch[k - 1]);
  endfunction

  // Settings of a patch land after the tensor side has taken the snapshot of
  // the patch before it, in the first cycle of that patch's tensor slot. When
  // that patch closed back to back behind its own predecessor, the
  // predecessor's last group is broadcast until the end of its window slot,
  // LOOKAHEAD slots later, and the first write is aimed between the two. It is
  // requested in the earliest cycle that counts as past the snapshot, because
  // even then at 841 ps its acknowledge comes 57 to 68 cycles after the
  // snapshot, and the broadcast ends at 74. The other entries start their
  // writes 15, 23 or 31 cycles after the snapshot, so that the settings meet
  // the tensor side at other points of its patch.
  task automatic snapshot_registers();
    for (int e = 1; e < entry_count; e++) begin
      int k;
      int snapshot_cycle;
      int broadcast_end;
      int landed;
      bit aimed;

      wait (entry_close[e - 1] >= 0 || finished);
      k = entry_close[e - 1];
      snapshot_cycle = slot_start(close_tensor_slot[k]);
      broadcast_end = snapshot_cycle + LOOKAHEAD * SLOT - 1;
      aimed = e <= paired_from && closed_back_to_back(k) && lines_needed(entry_patch[e], 1'b0, LINES_SNAPSHOT);
      while (cycle <= snapshot_cycle + 2 || (!aimed && cycle < snapshot_cycle + SLOT + 8 * ((e / 2) % 3)))
        next_cycle();
      if (aimed && cycle + write_cycles() >= broadcast_end)
        fail($sformatf("the settings of patch entry %0d come in cycle %0d, too late to be acknowledged before the broadcast of entry %0d ends in cycle %0d",
                       e, cycle, e - 2, broadcast_end));

      // Held px_ready stalls the engine, which the schedule model does not
      // follow, so in the pairs the settings wait for the first beat of the
      // patch before.
      if (e > paired_from)
        wait (entry_first_beat[e - 1] || finished);
      if (entry_holds_pixels[e])
        px_mode = PX_LOW;
      landed = boundary_writes;
      if (lines_needed(entry_patch[e], 1'b0, LINES_SNAPSHOT))
        apply_lines(entry_patch[e], 1'b0, LINES_SNAPSHOT, e);
      if (aimed) begin
        aimed_boundaries = aimed_boundaries + 1;
        if (boundary_writes == landed)
          fail($sformatf("no settings write of patch entry %0d landed between the snapshot in cycle %0d and the end of the broadcast of entry %0d in cycle %0d",
                         e, snapshot_cycle, e - 2, broadcast_end));
      end
      entry_registers_ready[e] = 1'b1;
      if (entry_holds_pixels[e]) begin
        wait (entry_close[e] >= 0 || finished);
        px_mode = PX_HIGH;
      end
    end
  endtask

  task automatic run_registers();
    cycle_limit = 300000;
    power_on_reset();

    // reset values, field masks and read-only addresses, with a fast master
    // that raises each request as soon as it sees reg_ack low and a slow one
    read_all_registers();
    register_master = MASTER_FAST;
    for (int a = 0; a < 32; a++)
      register_write(a[7:0], 32'hffff_ffff);
    register_write(8'h80, 32'hffff_ffff);
    register_write(8'hff, 32'hffff_ffff);
    read_all_registers();

    // every address above the map, so that one that decodes as a register
    // either reads its value or changes it
    for (int a = 32; a < 256; a++) begin
      register_write(a[7:0], 32'hffff_ffff);
      register_read(a[7:0]);
    end
    read_all_registers();
    register_master = MASTER_SLOW;
    for (int a = 0; a < 32; a++)
      register_write(a[7:0], 32'h0000_0000);
    read_all_registers();
    register_master = MASTER_FAST;
    for (int a = 0; a < 32; a++) begin
      register_write(a[7:0], reset_value(a[7:0]) ^ 32'h5555_5555);
      register_read(a[7:0]);
    end
    read_all_registers();
    register_master = MASTER_NORMAL;

    // each patch twice, the pair written before either closes
    register_gate = 1'b1;
    for (int p = 0; p < patch_count; p++) begin
      add_entry(p, 0, 0);
      add_entry(p, 1, 0);
      add_step(STEP_WORDS, 2 * p);
      add_step(STEP_WORDS, 2 * p + 1);
      add_step(STEP_CLOSE, 2 * p);
      add_step(STEP_CLOSE, 2 * p + 1);
    end

    // Then pairs of two patches, the second in the other half. px_ready is
    // held low while the second one's settings are written and it closes,
    // so that it starts while the last groups of the first are still read.
    paired_from = entry_count;
    for (int p = 0; p + 1 < patch_count; p += 2) begin
      int first;
      first = entry_count;
      add_entry(p, (p / 2) % 2, 0);
      add_entry(p + 1, 1 - (p / 2) % 2, 0);
      entry_holds_pixels[first + 1] = 1'b1;
      add_step(STEP_WORDS, first);
      add_step(STEP_WORDS, first + 1);
      add_step(STEP_CLOSE, first);
      add_step(STEP_CLOSE, first + 1);
    end
    apply_lines_through(entry_patch[0]);
    read_all_registers();
    entry_registers_ready[0] = 1'b1;
    epoch_first_entry = 0;
    step_next = 0;
    fork
      snapshot_registers();
    join_none
    start_writer();

    // STATUS while the first patch is owned
    wait (entry_close[0] >= 0);
    register_read(ADDRESS_STATUS);

    wait_delivered();
    check_all_delivered();
    wait_cycles(200);
    read_all_registers();
    $display("registers: %0d writes landed between two back-to-back patches, %0d boundaries aimed at", boundary_writes,
             aimed_boundaries);
    if (boundary_writes == 0)
      fail("no register write landed after a patch's snapshot while the patch before it was still broadcast");
  endtask

  task automatic run_reset_core();
    int first;
    cycle_limit = 400000;
    power_on_reset();
    for (int r = 0; r < (case_repeats() ? 3 : 1); r++)
      add_case_pass(MODE_GAPS, (r * patch_count) % 2);
    add_sequential_steps(0, entry_count - 1);
    start_traffic();
    start_register_traffic();
    px_mode = PX_RANDOM;

    // in mid-traffic, just before an edge
    wait (entry_done[0] && out_beat >= 2 * BEATS_PER_GROUP);
    reset_in_traffic(RESET_CORE, minimum_core_reset() + 20.0, 0.0);

    // at its minimum length, at another phase of the clock
    wait ((entry_done[epoch_first_entry] && out_beat >= BEATS_PER_GROUP)
          || (step_next >= step_count && out_close == close_count));
    wait_cycles(pick(40));
    #(0.2 * period_ns + 0.0007);
    assert_resets(RESET_CORE, minimum_core_reset(), 0.0);
    write_through_core_reset();
    restart_after_core_reset();

    slot_sweep();

    wait_delivered();
    stop_register_traffic();
    px_mode = PX_HIGH;
    check_all_delivered();

    crossing_sweep(RESET_CORE);

    // the engine after the sweep
    first = entry_count;
    add_case_pass(0, 0);
    add_sequential_steps(first, entry_count - 1);
    if (period_ns < 0.95)
      frame_size_after_core_reset();
    restart_after_core_reset();
    wait_delivered();
    check_all_delivered();
    read_all_registers();
    wait_cycles(100);
  endtask

  task automatic run_reset_reg();
    reg [31:0] ignored;
    cycle_limit = 400000;
    power_on_reset();
    for (int r = 0; r < (case_repeats() ? 3 : 1); r++)
      add_case_pass(MODE_GAPS, (r * patch_count) % 2);
    add_sequential_steps(0, entry_count - 1);
    start_traffic();
    start_register_traffic();
    px_mode = PX_RANDOM;

    // in mid-traffic, just before a clk_reg edge with an access open
    wait (entry_done[0]);
    reset_in_traffic(RESET_REGISTER, 0.0, 60.0);

    // at its minimum length with the port idle, then an access in its first cycle
    stop_register_traffic();
    take_register_port();
    before_clk_reg_edge();
    assert_resets(RESET_REGISTER, 0.0, MINIMUM_REGISTER_RESET_NS);
    wait (rst_reg_n === 1'b1);
    register_port_busy = 1'b0;
    register_access(1'b0, ADDRESS_ID, 32'd0, 1'b0, ignored);
    start_register_traffic();

    wait_delivered();
    stop_register_traffic();
    px_mode = PX_HIGH;
    check_all_delivered();

    crossing_sweep(RESET_REGISTER);
    read_all_registers();
    wait_cycles(100);
  endtask

  task automatic run_reset_both();
    int first;
    cycle_limit = 400000;

    // a random start: unchecked traffic of random words and registers, cut
    // at a random cycle by both resets
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #100.0;
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    wait (origin_valid);
    start_register_traffic();
    px_mode = PX_MANUAL;
    repeat (300 + pick(300)) begin
      next_cycle();
      pw_valid = 1'(pick(2));
      pw_addr = 8'(pick(256));
      pw_frame = 2'(pick(4));
      pw_bank = 1'(pick(2));
      pw_data = random_word();
      px_ready = pick(4) != 0;
    end

    // both resets together at their minimum length
    before_clk_edge();
    assert_resets(RESET_BOTH, minimum_core_reset(), MINIMUM_REGISTER_RESET_NS);
    checks_on = 1'b1;
    register_traffic_on = 1'b0;
    next_cycle();
    pw_valid = 1'b0;
    px_ready = 1'b0;
    while (!core_reset_effective)
      next_cycle();
    px_mode = PX_HIGH;
    wait (rst_n === 1'b1 && rst_reg_n === 1'b1);
    wait (origin_valid && !register_traffic_running);
    read_all_registers();

    for (int r = 0; r < (case_repeats() ? 2 : 1); r++)
      add_case_pass(MODE_GAPS, (r * patch_count) % 2);
    add_sequential_steps(0, entry_count - 1);
    start_traffic();
    start_register_traffic();
    px_mode = PX_RANDOM;

    // together in mid-traffic
    wait (entry_done[0] && out_beat >= BEATS_PER_GROUP);
    reset_in_traffic(RESET_BOTH, minimum_core_reset(), MINIMUM_REGISTER_RESET_NS);

    wait_delivered();
    stop_register_traffic();
    px_mode = PX_HIGH;
    check_all_delivered();

    crossing_sweep(RESET_BOTH);

    first = entry_count;
    add_case_pass(0, 0);
    add_sequential_steps(first, entry_count - 1);
    restart_after_core_reset();
    wait_delivered();
    check_all_delivered();
    wait_cycles(100);
  endtask

  //--------------------------------------------------------------------------
  // frame-end bit

  // A read of STATUS whose bit 3 must be as given, which the model then takes.
  task automatic expect_frame_done(input bit expected, input string situation);
    reg [31:0] value;
    register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
    if (value[3] !== expected)
      fail($sformatf("STATUS %h has frame_done %b %s, expected %b", value, value[3], situation, expected));
    frame_done_model = expected;
    frame_done_known = 1'b1;
  endtask

  // With px_mode PX_FRAME_HOLD every frame-end beat waits until its release.
  task automatic wait_frame_beat_held();
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (px_valid === 1'b1 && px_frame === 1'b1 && px_ready === 1'b0)
        break;
      waited = waited + 1;
      if (waited > 20000 || finished) begin
        fail("no frame-end beat came to be held");
        stop_requested = 1'b1;
        wait (finished);
      end
    end
  endtask

  task automatic check_frame_beat_taken(input string when);
    while (cycle <= frame_release_cycle)
      @(negedge clk);
    if (last_frame_beat_cycle != frame_release_cycle)
      fail($sformatf("the held frame-end beat was not taken in cycle %0d%s, when px_ready was high",
                     frame_release_cycle, when));
  endtask

  task automatic release_frame_beat();
    frame_release_cycle = cycle + 1;
    check_frame_beat_taken("");
  endtask

  // A STATUS access whose held frame-end beat is taken offset cycles after
  // the cycle in which the register file serves the access. With the front
  // end idle, it raises its request level at the first clk_reg edge that
  // sees reg_req, and the register file serves it in the cycle that begins
  // at the second clk edge after that, behind its two-flop synchronizer.
  task automatic status_access_at_beat(input bit write, input [31:0] data, input int offset,
                                       output [31:0] value);
    int access_cycle;
    repeat (6) next_register_cycle();
    fork
      register_access(write, ADDRESS_STATUS, data, 1'b0, value);
      begin
        wait (request_raised);
        @(posedge clk_reg);
        @(posedge clk);
        if ($realtime - clk_reg_rise_time < EDGE_LEAD_NS)
          fail("the request level rose too close before a clk edge for the bench to time its access");
        access_cycle = cycle + 1;
        frame_release_cycle = access_cycle + offset;
      end
    join
    check_frame_beat_taken($sformatf(", %0d after the access in cycle %0d", offset, access_cycle));
  endtask

  // port driven by hand
  task automatic wait_acknowledge(input bit level);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(posedge clk_reg);
      #(0.1);
      waited = waited + 1;
      if (waited > 200 || finished) begin
        fail($sformatf("reg_ack did not go to %b within 200 clk_reg cycles", level));
        stop_requested = 1'b1;
        wait (finished);
      end
    end
  endtask

  task automatic end_request();
    next_register_cycle();
    reg_req = 1'b0;
    wait_acknowledge(1'b0);
    register_accesses = register_accesses + 1;
  endtask

  // A STATUS read whose master holds reg_req for three clk_reg edges after
  // reg_ack, with a frame-end beat taken at the second clk edge after
  // reg_ack rose. The read keeps the word of its access, and the next read
  // shows the frame end.
  task automatic status_read_over_frame_end();
    reg [31:0] value;
    int frames;
    wait_frame_beat_held();
    frames = frames_finished;
    take_register_port();
    repeat (2) next_register_cycle();
    reg_write = 1'b0;
    reg_addr = ADDRESS_STATUS;
    reg_wdata = 32'd0;
    reg_req = 1'b1;
    wait_acknowledge(1'b1);
    value = reg_rdata;
    @(posedge clk);
    frame_release_cycle = cycle;
    check_frame_beat_taken(" while reg_ack of a read was high");
    repeat (2) @(posedge clk_reg);
    end_request();
    register_port_busy = 1'b0;
    if (value[3] !== 1'b0 || value[31:16] != frames[15:0])
      fail($sformatf("STATUS %h read before a frame end that came with reg_ack high, expected frame_done 0 and %0d frames",
                     value, frames));
    check_frame_count_rule(value);
    expect_frame_done(1'b1, "after a frame end while reg_ack of a read was high");
  endtask

  // A clearing write from an idle port, and the number of clk_reg edges
  // from the one at which reg_req rises to the one at which reg_ack rises
  task automatic time_clear(output int edges);
    take_register_port();
    repeat (6) next_register_cycle();
    reg_write = 1'b1;
    reg_addr = ADDRESS_STATUS;
    reg_wdata = FRAME_DONE;
    reg_req = 1'b1;
    frame_done_model = 1'b0;
    status_reference_valid = 1'b0;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 20) begin
      @(posedge clk_reg);
      #(0.1);
      edges = edges + 1;
    end
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack for a clearing write within 20 clk_reg edges");
      edges = 0;
    end
    end_request();
    register_port_busy = 1'b0;
  endtask

  // A clearing write cut by a register reset that falls just before the
  // clk_reg edge fall_edge edges after the one at which reg_req rises. With
  // hold, reg_req stays high until reg_ack comes after the reset. Without,
  // it falls at the edge at which the reset takes effect, and a read of ID
  // follows, which a stale acknowledge would answer with the write's 0.
  // The clear can act only before the fourth clk_reg edge after rst_reg_n
  // fell, or again before reg_ack of the held request, so a frame end taken
  // after that must stay in bit 3.
  task automatic clear_across_register_reset(input int fall_edge, input bit hold);
    realtime deadline;
    wait_frame_beat_held();
    take_register_port();
    repeat (5) next_register_cycle();
    fork
      begin
        #(10.0 * (fall_edge + 1) - register_drive_delay - EDGE_LEAD_NS);
        assert_resets(RESET_REGISTER, 0.0, MINIMUM_REGISTER_RESET_NS);
      end
    join_none
    next_register_cycle();
    reg_write = 1'b1;
    reg_addr = ADDRESS_STATUS;
    reg_wdata = FRAME_DONE;
    reg_req = 1'b1;
    frame_done_model = 1'b0;
    frame_done_known = 1'b1;
    status_reference_valid = 1'b0;
    deadline = clk_reg_rise_time + 10.0 * (fall_edge + 3);

    if (hold) begin
      wait_acknowledge(1'b1);
      @(posedge clk);
    end else begin
      repeat (fall_edge + 1) @(posedge clk_reg);
      #(register_drive_delay);
      reg_req = 1'b0;
      @(posedge clk);
      while ($realtime + period_ns < deadline)
        @(posedge clk);
    end
    frame_release_cycle = cycle;
    check_frame_beat_taken($sformatf(" after a clear cut by a register reset before edge %0d, reg_req %s",
                                     fall_edge, hold ? "held" : "dropped"));
    if (hold)
      end_request();
    wait (rst_reg_n === 1'b1);
    register_port_busy = 1'b0;
    if (!hold)
      register_read(ADDRESS_ID);
    expect_frame_done(1'b1, $sformatf("after a frame end that followed a clear cut by a register reset before edge %0d, reg_req %s",
                                      fall_edge, hold ? "held" : "dropped"));
  endtask

  // The held frame-end beat is offered at the clk edge at which a core reset
  // takes effect. It is taken, and the reset then clears what it set.
  task automatic frame_end_at_core_reset();
    reg [31:0] value;
    wait_frame_beat_held();
    frame_release_cycle = cycle + 3;
    while (cycle < frame_release_cycle - 1)
      next_cycle();
    #(period_ns - drive_delay - EDGE_LEAD_NS);
    assert_resets(RESET_CORE, minimum_core_reset(), 0.0);
    fork
      write_through_core_reset();
      begin
        check_frame_beat_taken(" at the edge at which the core reset takes effect");
        wait (rst_n === 1'b1);
        register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
        if (value !== 32'd0)
          fail($sformatf("STATUS %h after a core reset that took a frame end as it took effect, expected 0", value));
      end
    join
  endtask

  // STATUS reads and clears at random beside frames and px_ready at random
  task automatic status_traffic();
    while (!(step_next >= step_count && !writer_running && out_close == close_count) && !finished) begin
      if (pick(4) == 0)
        register_write(ADDRESS_STATUS, pick(2) == 0 ? FRAME_DONE : 32'hffff_ffff);
      else
        register_read(ADDRESS_STATUS);
      repeat (pick(3)) next_register_cycle();
    end
  endtask

  // One frame of case patch p, after a core reset or after the frames
  // before it, delivered in full with the engine idle after it.
  task automatic one_more_frame(input int p);
    int first;
    first = entry_count;
    add_entry(p, 0, 0);
    add_sequential_steps(first, first);
    restart_after_core_reset();
    wait_delivered();
    check_all_delivered();
    wait_cycles(60);
  endtask

  // A STATUS read cut by a core reset at each clk cycle from reg_req to
  // reg_ack. An acknowledge inside the reset answers an access from before
  // it, with the word from before the reset, and one after the reset
  // answers the request served again, with the word that the reset left.
  task automatic status_read_across_core_reset();
    reg [31:0] value;
    reg [31:0] word_before;
    int length;
    int resets_before;
    int inside_count;
    int after_count;
    repeat (6) next_register_cycle();
    register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
    length = acknowledge_cycle - request_cycle;
    inside_count = 0;
    after_count = 0;
    for (int offset = 0; offset <= length; offset++) begin
      one_more_frame(offset % patch_count);
      word_before = {frames_finished[15:0], 12'd0, 4'b1000};
      register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
      if (value !== word_before)
        fail($sformatf("STATUS %h with the engine idle after a frame end, expected %h", value, word_before));
      resets_before = core_reset_count;
      repeat (6) next_register_cycle();
      fork
        register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
        begin
          wait (request_raised);
          repeat (offset) @(posedge clk);
          before_clk_edge();
          assert_resets(RESET_CORE, minimum_core_reset(), 0.0);
        end
      join
      if (resets_at_acknowledge == resets_before) begin
        if (value !== word_before)
          fail($sformatf("STATUS %h read before a core reset, expected %h", value, word_before));
      end else if (acknowledged_in_core_reset) begin
        inside_count = inside_count + 1;
        if (value !== word_before)
          fail($sformatf("STATUS read acknowledged inside a core reset %0d cycles after reg_req: %h, expected %h from before it",
                         offset, value, word_before));
      end else begin
        after_count = after_count + 1;
        if (value !== 32'd0)
          fail($sformatf("STATUS read acknowledged after a core reset %0d cycles after reg_req: %h, expected 0",
                         offset, value));
      end
      wait (rst_n === 1'b1);
    end
    $display("%s: STATUS reads cut by a core reset at %0d cycle offsets, %0d acknowledged inside the reset and %0d after it",
             test_name, length + 1, inside_count, after_count);
    if (inside_count == 0 || after_count == 0)
      fail("the core resets across a STATUS read did not give both outcomes");
  endtask

  task automatic run_frame_done();
    reg [31:0] value;
    int frames;
    int first;
    int edges;
    cycle_limit = 600000;
    power_on_reset();
    expect_frame_done(1'b0, "after the power-on reset");
    for (int r = 0; r < 6; r++)
      add_case_pass(0, (r * patch_count) % 2);
    add_sequential_steps(0, entry_count - 1);
    px_mode = PX_FRAME_HOLD;
    start_traffic();

    // set by the frame-end beat alone
    wait_frame_beat_held();
    expect_frame_done(1'b0, "after every beat of a frame but its last");
    release_frame_beat();
    expect_frame_done(1'b1, "after the frame-end beat");

    // writes with bit 3 clear, writes of other addresses and a read with
    // write data all ones change nothing
    register_write(ADDRESS_STATUS, ~FRAME_DONE);
    register_write(ADDRESS_STATUS, 32'd0);
    register_write(ADDRESS_STATUS | 8'h08, 32'hffff_ffff);
    register_write(ADDRESS_STATUS | 8'h80, 32'hffff_ffff);
    register_write(ADDRESS_STATUS | 8'h04, 32'hffff_ffff);
    register_access(1'b0, ADDRESS_STATUS, 32'hffff_ffff, 1'b0, value);
    expect_frame_done(1'b1, "after writes without bit 3 and accesses that are no STATUS write");

    // cleared by a write with bit 3 set
    register_write(ADDRESS_STATUS, FRAME_DONE);
    expect_frame_done(1'b0, "after a write with bit 3 set");

    // a frame end one cycle before, in and one cycle after the clearing
    // access, the one in its cycle with the bit clear and with it set
    wait_frame_beat_held();
    status_access_at_beat(1'b1, FRAME_DONE, -1, value);
    expect_frame_done(1'b0, "after a frame end one cycle before the clearing access");
    wait_frame_beat_held();
    status_access_at_beat(1'b1, FRAME_DONE, 0, value);
    expect_frame_done(1'b1, "after a frame end in the cycle of the clearing access");
    register_write(ADDRESS_STATUS, FRAME_DONE);
    expect_frame_done(1'b0, "after a write with bit 3 set");
    wait_frame_beat_held();
    status_access_at_beat(1'b1, FRAME_DONE, 1, value);
    expect_frame_done(1'b1, "after a frame end one cycle after the clearing access");
    wait_frame_beat_held();
    status_access_at_beat(1'b1, FRAME_DONE, 0, value);
    expect_frame_done(1'b1, "after a frame end in the cycle of the clearing access, with the bit set before");
    register_write(ADDRESS_STATUS, FRAME_DONE);
    expect_frame_done(1'b0, "after a write with bit 3 set");

    // A read served in the cycle of the frame end sees STATUS from before
    // it, and one served a cycle later sees the frame end.
    wait_frame_beat_held();
    frames = frames_finished;
    status_access_at_beat(1'b0, 32'd0, 0, value);
    if (value[3] !== 1'b0 || value[31:16] != frames[15:0])
      fail($sformatf("STATUS %h read in the cycle of a frame end, expected frame_done 0 and %0d frames", value, frames));
    expect_frame_done(1'b1, "after a frame end that met a read");
    register_write(ADDRESS_STATUS, FRAME_DONE);
    expect_frame_done(1'b0, "after a write with bit 3 set");
    wait_frame_beat_held();
    frames = frames_finished;
    status_access_at_beat(1'b0, 32'd0, -1, value);
    if (value[3] !== 1'b1 || value[31:16] != frames[15:0] + 16'd1)
      fail($sformatf("STATUS %h read in the cycle after a frame end, expected frame_done 1 and %0d frames", value, frames + 1));
    register_write(ADDRESS_STATUS, FRAME_DONE);
    expect_frame_done(1'b0, "after a write with bit 3 set");

    // a frame end while reg_ack of a read is high
    status_read_over_frame_end();

    // clears cut by a register reset at each edge up to the one before
    // reg_ack, with reg_req held and dropped
    time_clear(edges);
    for (int fall_edge = 0; fall_edge < edges; fall_edge++) begin
      clear_across_register_reset(fall_edge, 1'b1);
      register_write(ADDRESS_STATUS, FRAME_DONE);
      clear_across_register_reset(fall_edge, 1'b0);
      register_write(ADDRESS_STATUS, FRAME_DONE);
    end

    // a frame end at the edge at which a core reset takes effect
    frame_end_at_core_reset();

    // reads and clears at random against frame ends at random
    first = entry_count;
    for (int r = 0; r < 2; r++)
      add_case_pass(0, r % 2);
    add_sequential_steps(first, entry_count - 1);
    restart_after_core_reset();
    px_mode = PX_RANDOM;
    status_traffic();
    px_mode = PX_HIGH;
    wait_delivered();
    check_all_delivered();

    // kept by a register reset alone
    one_more_frame(0);
    expect_frame_done(1'b1, "after the last frame");
    take_register_port();
    before_clk_reg_edge();
    assert_resets(RESET_REGISTER, 0.0, MINIMUM_REGISTER_RESET_NS);
    wait (rst_reg_n === 1'b1);
    register_port_busy = 1'b0;
    expect_frame_done(1'b1, "after a register reset");

    // a read cut by a core reset, at each cycle of the read
    status_read_across_core_reset();

    // cleared by both resets
    one_more_frame(1);
    take_register_port();
    before_clk_edge();
    assert_resets(RESET_BOTH, minimum_core_reset(), MINIMUM_REGISTER_RESET_NS);
    wait (rst_n === 1'b1 && rst_reg_n === 1'b1);
    register_port_busy = 1'b0;
    expect_frame_done(1'b0, "after both resets");
    wait_cycles(100);
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin : main
    int seed;
    for (int h = 0; h < 2; h++) begin
      word_last[h] = 6'd0;
      announced_patch[h] = -1;
      announced_entry[h] = -1;
      owned_from[h] = FAR;
      owned_until[h] = -FAR;
      free_since[h] = 0;
      half_close_index[h] = -1;
      half_content[h] = -1;
    end
    for (int a = 0; a < 256; a++)
      mirror[a] = reset_value(a[7:0]) & register_mask(a[7:0]);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.841;
    if ($value$plusargs("core_period_ns=%f", period_ns) && period_ns < 0.841)
      setup_error("+core_period_ns is shorter than the functional clk period");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    if (random_state == 0)
      random_state = 1;
    drive_delay = 0.1 * period_ns;

    case (test_name)
      "workload", "backpressure", "handover", "registers", "frame_size", "edges": case_name = test_name;
      "reset_core", "reset_reg", "reset_both", "frame_done": case_name = "resets";
      default: setup_error({"unknown test ", test_name});
    endcase
    load_case();
    if (error_count > 0)
      wait (finished);
    clocks_on = 1'b1;

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "handover": run_handover();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "frame_done": run_frame_done();
      default: run_plain();
    endcase
    stop_requested = 1'b1;
  end

endmodule
