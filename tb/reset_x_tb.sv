// Control outputs of stsr_top after both resets at their minimum length, from an unknown start

`timescale 1ps/100fs

module reset_x_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int RESET_PS = 40000;
  localparam int ACCESS_CYCLES = 40;

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         pw_valid = 1'b0;
  wire          pw_ready;
  logic [7:0]   pw_addr = '0;
  logic [1:0]   pw_frame = '0;
  logic         pw_bank = 1'b0;
  logic [127:0] pw_data = '0;
  wire          px_valid;
  logic         px_ready = 1'b1;
  wire  [39:0]  px_data;
  wire          px_line;
  wire          px_frame;
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  bit checking = 0;
  int unknowns = 0;
  int clk_checks = 0;
  int clk_reg_checks = 0;

  stsr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .pw_valid  (pw_valid),
    .pw_ready  (pw_ready),
    .pw_addr   (pw_addr),
    .pw_frame  (pw_frame),
    .pw_bank   (pw_bank),
    .pw_data   (pw_data),
    .px_valid  (px_valid),
    .px_ready  (px_ready),
    .px_data   (px_data),
    .px_line   (px_line),
    .px_frame  (px_frame),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  // clk is 841 ps on whole picoseconds. clk_reg is 10 ns and starts 3.3005 ns
  // in, on half picoseconds, so that none of its edges meets one of clk's.
  always begin
    #420 clk = 1'b1;
    #421 clk = 1'b0;
  end

  initial begin
    #3300.5;
    forever begin
      clk_reg = 1'b1;
      #5000 clk_reg = 1'b0;
      #5000;
    end
  end

  // checks
  // Outputs are read at the falling edge of their own clock.
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown({pw_ready, px_valid, px_line, px_frame})) begin
        unknowns++;
        $display("at %0t ps: pw_ready %b px_valid %b px_line %b px_frame %b", $time, pw_ready, px_valid, px_line, px_frame);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      clk_reg_checks++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        $display("at %0t ps: reg_ack %b", $time, reg_ack);
      end
    end
  end

  initial begin
    int waited;

    $timeformat(-12, 1, "", 0);

    // Both resets start together at time 0 and last exactly 40 ns, which
    // holds 4 edges of clk_reg and 48 of clk. The design's own assertions
    // are held off until then, because they see the unknown start.
    $assertoff;
    #RESET_PS;
    $asserton;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1;
    $display("resets released at %0t ps: pw_ready %b px_valid %b px_line %b px_frame %b reg_ack %b",
             $time, pw_ready, px_valid, px_line, px_frame, reg_ack);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk_reg);

    // one register read (STATUS)
    @(negedge clk_reg);
    reg_addr = 8'h01;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_CYCLES) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      $error("no acknowledge within %0d cycles of clk_reg", ACCESS_CYCLES);
    else if ($isunknown(reg_rdata))
      $error("read data unknown under the acknowledge: %h", reg_rdata);
    else
      $display("STATUS read as %h after %0d cycles of clk_reg", reg_rdata, waited);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_CYCLES) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0)
      $error("acknowledge still high %0d cycles of clk_reg after the request fell", ACCESS_CYCLES);

    // idle again
    repeat (IDLE_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);

    $display("%0d checks on clk and %0d on clk_reg after the resets, %0d with an unknown output",
             clk_checks, clk_reg_checks, unknowns);
    $display("at the end: pw_ready %b px_valid %b px_line %b px_frame %b reg_ack %b",
             pw_ready, px_valid, px_line, px_frame, reg_ack);
    if (unknowns == 0 && clk_reg_checks > 2 * IDLE_CYCLES)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
