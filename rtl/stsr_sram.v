// Frame bank of 256 words of 128 bits

`default_nettype none

module stsr_sram (
  input  wire         clk,
  input  wire         checking,
  input  wire         read_enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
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
