// Patch loader against a model of its ready and close rules, in random traffic

`timescale 1ns/1ps

module loader_close_tb;

  localparam integer CYCLES = 200000;

  reg          clk = 1'b0;
  reg          reset = 1'b1;
  reg          pw_valid = 1'b0;
  reg  [7:0]   pw_addr = 8'd0;
  reg  [1:0]   pw_frame = 2'd0;
  reg          pw_bank = 1'b0;
  reg  [127:0] pw_data = 128'd0;
  reg  [2:0]   bank_read_busy = 3'd0;
  reg  [2:0]   bank_read_busy_next = 3'd0;
  reg          take_half = 1'b0;
  reg          release_valid = 1'b0;
  reg          release_half = 1'b0;

  wire         pw_ready;
  wire [5:0]   write_enable;
  wire [7:0]   write_address;
  wire [127:0] write_data;
  wire         next_half_ready;
  wire         next_half;
  wire [4:0]   next_groups;
  wire [3:0]   next_rows;
  wire         next_frame_last;
  wire [1:0]   owned;

  stsr_patch_loader #(
    .GROUPS_PER_ROW_MAX (23)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .released            (!reset),
    .checking            (!reset),
    .test_mode           (1'b0),
    .pw_valid            (pw_valid),
    .pw_ready            (pw_ready),
    .pw_addr             (pw_addr),
    .pw_frame            (pw_frame),
    .pw_bank             (pw_bank),
    .pw_data             (pw_data),
    .frame_groups        (9'd23),
    .frame_rows          (11'd10),
    .bank_read_busy      (bank_read_busy),
    .bank_read_busy_next (bank_read_busy_next),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .next_half_ready     (next_half_ready),
    .next_half           (next_half),
    .next_groups         (next_groups),
    .next_rows           (next_rows),
    .next_frame_last     (next_frame_last),
    .take_half           (take_half),
    .release_valid       (release_valid),
    .release_half        (release_half),
    .owned               (owned)
  );

  // model state
  // The model takes the close when the sixth word 127 goes into its SRAM,
  // decoding the held address in that cycle, and gives pw_ready from the
  // state of the present cycle. The loader decides both a cycle earlier.
  bit         model_valid;
  bit [1:0]   model_frame;
  bit         model_bank;
  bit [7:0]   model_address;
  bit [127:0] model_data;
  bit [5:0]   model_flags [2];
  bit [1:0]   model_owned;
  int         model_queue;
  bit         model_queued [2];
  bit [1:0]   model_taken;
  bit [2:0]   schedule_next;
  bit         model_waited;
  bit         model_close_edge;
  int         reset_left;

  int errors = 0;
  int ready_errors = 0;
  int write_errors = 0;
  int close_errors = 0;
  int closes = 0;
  int same_edge_closes = 0;
  int held_words = 0;
  int waited_closes = 0;
  int close_edge_words = 0;
  int resets = 0;
  int reset_offers = 0;
  int cycle = 0;
  int seed = 1;

  function automatic bit [5:0] bank_bit(input bit [1:0] frame, input bit bank);
    return 6'd1 << {frame, bank};
  endfunction

  // held word of the two ownership cases, for the difference reports
  function automatic string held_case();
    if (model_valid && model_waited)
      return ", held closing word that waited for its bank";
    if (model_valid && model_close_edge)
      return ", held word taken at the close of its half";
    return "";
  endfunction

  // random traffic
  // Word 127 of a half comes often, so that halves close, and a word may
  // follow the one before it into the write register at the edge at which
  // that one goes. The read schedule is drawn a cycle ahead, because the
  // loader gets the next cycle's read enables with the present ones.
  task automatic drive();
    pw_valid = $urandom_range(0, 3) != 0;
    pw_frame = $urandom_range(0, 7) == 0 ? 2'd3 : 2'($urandom_range(0, 2));
    pw_bank = 1'($urandom_range(0, 1));
    pw_addr = {1'($urandom_range(0, 1)), $urandom_range(0, 2) != 0 ? 7'h7f : 7'($urandom_range(0, 127))};
    pw_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    bank_read_busy = schedule_next;
    schedule_next = $urandom_range(0, 2) == 0 ? 3'($urandom_range(0, 7)) : 3'd0;
    bank_read_busy_next = schedule_next;
    take_half = model_queue > 0 && $urandom_range(0, 15) == 0;

    // Only a half that the sequencer has taken is released.
    release_valid = 1'b0;
    if (model_taken != 2'b00 && $urandom_range(0, 7) == 0) begin
      release_half = model_taken[1] && (!model_taken[0] || $urandom_range(0, 1) == 1);
      release_valid = 1'b1;
    end

    // core resets of 16 to 24 cycles
    // A shorter rst_n pulse must be followed by a full reset, and the loader
    // is only held to the model after full ones.
    if (reset_left == 0 && $urandom_range(0, 4999) == 0) begin
      reset_left = $urandom_range(16, 24);
      resets++;
    end
    reset = reset_left > 0;
    if (reset_left > 0)
      reset_left--;
  endtask

  // one cycle of the model and the comparison, before the edge
  task automatic step(input bit compare);
    bit       word_half;
    bit       word_last;
    bit       word_free;
    bit       word_goes;
    bit       closing;
    bit       close_now;
    bit       ready;
    bit       accept_word;
    bit       pop;
    bit [5:0] expected_enable;

    word_half = model_address[7];
    word_last = &model_address[6:0];
    word_free = !bank_read_busy[model_frame] && !model_owned[word_half];
    word_goes = model_valid && !reset && word_free;
    closing = model_valid && word_last && (&(model_flags[word_half] | bank_bit(model_frame, model_bank)));
    close_now = word_goes && closing;
    ready = !reset && (!model_valid || word_free);
    accept_word = pw_valid && ready && pw_frame != 2'd3;
    pop = take_half && model_queue > 0;
    expected_enable = word_goes ? bank_bit(model_frame, model_bank) : 6'd0;

    // ready
    if (compare && pw_ready !== ready) begin
      errors++;
      ready_errors++;
      if (ready_errors <= 10)
        $display("loader close: cycle %0d pw_ready %b, the model gives %b (held %b, half %0d, owned %b, busy %b)%s", cycle,
                 pw_ready, ready, model_valid, word_half, model_owned, bank_read_busy, held_case());
    end

    // writes
    if (compare && (write_enable !== expected_enable
        || (word_goes && (write_address !== model_address || write_data !== model_data)))) begin
      errors++;
      write_errors++;
      if (write_errors <= 10)
        $display("loader close: cycle %0d write_enable %b at 0x%h, the model gives %b at 0x%h%s", cycle, write_enable,
                 write_address, expected_enable, model_address, held_case());
    end
    if (compare && |write_enable && model_owned[write_address[7]]) begin
      errors++;
      if (write_errors <= 10)
        $display("loader close: cycle %0d write into owned half %0d", cycle, write_address[7]);
    end

    // closes
    if (compare && (owned !== model_owned || next_half_ready !== (model_queue > 0)
        || (model_queue > 0 && next_half !== model_queued[0]))) begin
      errors++;
      close_errors++;
      if (close_errors <= 10)
        $display("loader close: cycle %0d owned %b, next_half_ready %b, next_half %b, the model gives %b, %b, %b%s", cycle,
                 owned, next_half_ready, next_half, model_owned, model_queue > 0, model_queued[0], held_case());
    end

    // counts
    if (close_now)
      closes++;
    if (close_now && model_waited)
      waited_closes++;
    if (accept_word && close_now && pw_addr[7] == word_half)
      close_edge_words++;
    if (pw_valid && reset)
      reset_offers++;

    // A word that loads at the edge at which the one before it goes to the
    // same half, and finds that half one bank short of its close
    if (accept_word && word_goes && word_last && word_half == pw_addr[7] && !close_now && &pw_addr[6:0]
        && (&(model_flags[word_half] | bank_bit(model_frame, model_bank) | bank_bit(pw_frame, pw_bank))))
      same_edge_closes++;

    // next state
    if (reset) begin
      model_valid = 1'b0;
      model_flags[0] = 6'd0;
      model_flags[1] = 6'd0;
      model_owned = 2'b00;
      model_queue = 0;
      model_taken = 2'b00;
    end else begin
      if (close_now)
        model_flags[word_half] = 6'd0;
      else if (word_goes && word_last)
        model_flags[word_half] = model_flags[word_half] | bank_bit(model_frame, model_bank);
      if (release_valid) begin
        model_owned[release_half] = 1'b0;
        model_taken[release_half] = 1'b0;
      end
      if (pop)
        model_taken[model_queued[0]] = 1'b1;
      if (pop && model_queue == 2)
        model_queued[0] = model_queued[1];
      if (close_now)
        model_owned[word_half] = 1'b1;
      if (close_now)
        model_queued[model_queue - int'(pop)] = word_half;
      model_queue = model_queue + int'(close_now) - int'(pop);
      if (accept_word)
        model_valid = 1'b1;
      else if (word_goes)
        model_valid = 1'b0;
    end
    if (accept_word) begin
      model_frame = pw_frame;
      model_bank = pw_bank;
      model_address = pw_addr;
      model_data = pw_data;
    end

    // case of the held word
    // A closing word keeps its close test while it waits, because the flags
    // of its half change only when the held word goes.
    if (reset || accept_word) begin
      model_waited = 1'b0;
      model_close_edge = accept_word && close_now && pw_addr[7] == word_half;
    end else if (closing && bank_read_busy[model_frame]) begin
      model_waited = 1'b1;
    end

    // words that wait for an owned half
    if (accept_word && model_owned[pw_addr[7]])
      held_words++;
  endtask

  // one directed cycle, with the read schedule of the next cycle
  task automatic directed_cycle(input bit valid, input bit [1:0] frame, input bit bank, input bit [7:0] address,
                                input bit [2:0] busy_next, input bit take = 1'b0, input bit give_back = 1'b0,
                                input bit half = 1'b0);
    reset = 1'b0;
    pw_valid = valid;
    pw_frame = frame;
    pw_bank = bank;
    pw_addr = address;
    pw_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    bank_read_busy = schedule_next;
    schedule_next = busy_next;
    bank_read_busy_next = busy_next;
    take_half = take;
    release_valid = give_back;
    release_half = half;
    #0.1;
    step(1'b1);
    #0.4 clk = 1'b1;
    #0.5 clk = 1'b0;
    cycle++;
  endtask

  // A writer fills a half, its closing word waits two cycles for the reads
  // of its frame, and the word after it, for the same half, is taken at the
  // edge of the close. That word then waits for the release, and one more
  // cycle for its bank.
  task automatic directed_close(input bit half, input bit [1:0] wait_frame, input bit [1:0] next_frame,
                                input bit next_bank, input bit [6:0] next_word);
    bit [7:0] next_address = {half, next_word};

    // word 127 of five banks
    for (int slot = 0; slot < 6; slot++)
      if (slot != 2 * wait_frame + 1)
        directed_cycle(1'b1, 2'(slot / 2), 1'(slot % 2), {half, 7'h7f}, 3'b000);

    // the sixth waits for its frame's reads
    directed_cycle(1'b1, wait_frame, 1'b1, {half, 7'h7f}, 3'b001 << wait_frame);
    directed_cycle(1'b1, next_frame, next_bank, next_address, 3'b001 << wait_frame);
    directed_cycle(1'b1, next_frame, next_bank, next_address, 3'b000);
    directed_cycle(1'b1, next_frame, next_bank, next_address, 3'b000);

    // sequencer takes and releases the half
    for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++)
      directed_cycle(1'b0, 2'd0, 1'b0, 8'd0, 3'b000, wait_cycle == 2);
    directed_cycle(1'b0, 2'd0, 1'b0, 8'd0, 3'b001 << next_frame, 1'b0, 1'b1, half);
    directed_cycle(1'b0, 2'd0, 1'b0, 8'd0, 3'b000);
    directed_cycle(1'b0, 2'd0, 1'b0, 8'd0, 3'b000);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // power-up reset
    for (int power_up = 0; power_up < 4; power_up++) begin
      step(power_up > 0);
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end

    // both ownership cases in each half
    // The word taken at the close of half 0 is a word 127, whose close test
    // must find the flags that the close has just emptied.
    directed_close(1'b0, 2'd2, 2'd0, 1'b0, 7'h7f);
    directed_close(1'b1, 2'd0, 2'd1, 1'b1, 7'h05);

    for (int count = 0; count < CYCLES; count++) begin
      drive();
      #0.1;
      step(1'b1);
      #0.4 clk = 1'b1;
      #0.5 clk = 1'b0;
      cycle++;
    end

    $display("loader close: %0d cycles, %0d resets (%0d cycles of them with a word offered), %0d closes, %0d words that load as the word before them goes and close the half, %0d words held for an owned half, %0d closing words waited for their bank's reads, %0d words for the just-closed half taken at the close edge",
             cycle, resets, reset_offers, closes, same_edge_closes, held_words, waited_closes, close_edge_words);

    // A case that did not come was not checked, so the run fails.
    if (errors != 0)
      $display("LOADER CLOSE FAIL: %0d differences from the model", errors);
    if (same_edge_closes < 100 || held_words < 100)
      $display("LOADER CLOSE FAIL: too few closes at the edge of a departing word or words held for an owned half");
    if (waited_closes < 10)
      $display("LOADER CLOSE FAIL: %0d closing words waited for their bank's reads, 10 needed", waited_closes);
    if (close_edge_words < 10)
      $display("LOADER CLOSE FAIL: %0d words for the just-closed half were taken at the close edge, 10 needed",
               close_edge_words);
    if (errors != 0 || same_edge_closes < 100 || held_words < 100 || waited_closes < 10 || close_edge_words < 10)
      $fatal(1, "loader close check failed");
    $display("LOADER CLOSE PASS");
    $finish;
  end

endmodule
