// Frame bank of 256 words of 128 bits

`default_nettype none

module stsr_sram (
  input  wire         clk,
  input  wire         checking,
  input  wire         test_mode,
  input  wire         read_enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire access = read_enable | write_enable;

  // The macro's read data stays on its output until the next read, so the
  // clock may stop in every cycle without an access.
  wire macro_clk;

  stsr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  always @(posedge clk) begin
    if (checking)
      assert (!(read_enable && write_enable)) else $error("read and write of one bank in the same cycle");
  end

endmodule

`default_nettype wire
