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
    .clk             (clk),
    .reset           (reset),
    .checking        (!reset),
    .test_mode       (1'b0),
    .pw_valid        (pw_valid),
    .pw_ready        (pw_ready),
    .pw_addr         (pw_addr),
    .pw_frame        (pw_frame),
    .pw_bank         (pw_bank),
    .pw_data         (pw_data),
    .frame_groups    (9'd23),
    .frame_rows      (11'd10),
    .bank_read_busy  (bank_read_busy),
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

  // model state
  // The model decodes the held address in every cycle, as the loader of
  // release 1.3 did.
  bit       model_valid;
  bit [1:0] model_frame;
  bit       model_bank;
  bit [7:0] model_address;
  bit [5:0] model_flags [2];
  bit [1:0] model_owned;
  int       model_queue;
  bit       model_queued [2];
  bit [1:0] model_taken;

  int errors = 0;
  int closes = 0;
  int same_edge_closes = 0;
  int seed = 1;

  function automatic bit [5:0] bank_bit(input bit [1:0] frame, input bit bank);
    return 6'd1 << {frame, bank};
  endfunction

  // random traffic
  // Word 127 of a half comes often, so that halves close, and a word may
  // follow the one before it into the write register at the edge at which
  // that one goes.
  task automatic drive();
    pw_valid = $urandom_range(0, 3) != 0;
    pw_frame = $urandom_range(0, 7) == 0 ? 2'd3 : 2'($urandom_range(0, 2));
    pw_bank = 1'($urandom_range(0, 1));
    pw_addr = {1'($urandom_range(0, 1)), $urandom_range(0, 2) != 0 ? 7'h7f : 7'($urandom_range(0, 127))};
    pw_data = {4{$urandom()}};
    bank_read_busy = $urandom_range(0, 2) == 0 ? 3'($urandom_range(0, 7)) : 3'd0;
    take_half = model_queue > 0 && $urandom_range(0, 15) == 0;

    // Only a half that the sequencer has taken is released.
    release_valid = 1'b0;
    if (model_taken != 2'b00 && $urandom_range(0, 7) == 0) begin
      release_half = model_taken[1] && (!model_taken[0] || $urandom_range(0, 1) == 1);
      release_valid = 1'b1;
    end
  endtask

  // one cycle of the model and the comparison, before the edge
  task automatic step();
    bit       word_stuck;
    bit       word_goes;
    bit       word_half;
    bit       word_last;
    bit [1:0] closing;
    bit       close_now;
    bit [1:0] half_ready;
    bit       ready;
    bit       accept_word;
    bit       pop;

    word_stuck = model_valid && model_frame != 2'd3 && bank_read_busy[model_frame];
    word_goes = model_valid && !word_stuck;
    word_half = model_address[7];
    word_last = &model_address[6:0];
    for (int h = 0; h < 2; h++)
      closing[h] = model_valid && word_last && word_half == h && (&(model_flags[h] | bank_bit(model_frame, model_bank)));
    close_now = word_goes && closing[word_half];
    half_ready = ~model_owned & ~closing & {2{!reset && !word_stuck}};
    ready = half_ready[pw_addr[7]];
    accept_word = pw_valid && ready && pw_frame != 2'd3;
    pop = take_half && model_queue > 0;

    if (!reset) begin
      if (pw_ready !== ready) begin
        errors++;
        if (errors <= 10)
          $display("loader close: cycle %0t pw_ready %b, the model gives %b (half %0d, flags %b)", $time, pw_ready,
                   ready, pw_addr[7], model_flags[pw_addr[7]]);
      end
      if (write_enable !== (word_goes ? bank_bit(model_frame, model_bank) : 6'd0) || owned !== model_owned
          || next_half_ready !== (model_queue > 0)) begin
        errors++;
        if (errors <= 10)
          $display("loader close: cycle %0t write_enable %b, owned %b, next_half_ready %b differ from the model", $time,
                   write_enable, owned, next_half_ready);
      end
    end
    if (close_now)
      closes++;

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
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (4) begin
      step();
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
    reset = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      if (cycle % 20011 == 20010)
        reset = 1'b1;
      else
        reset = 1'b0;
      #0.1;
      step();
      #0.4 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
    $display("loader close: %0d cycles, %0d closes, %0d words that load as the word before them goes and close the half",
             CYCLES, closes, same_edge_closes);
    if (errors == 0 && same_edge_closes >= 100)
      $display("LOADER CLOSE PASS");
    else
      $display("LOADER CLOSE FAIL: %0d differences from the model", errors);
    $finish;
  end

endmodule
