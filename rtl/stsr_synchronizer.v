// Two-flop synchronizer for levels that cross into clk

`default_nettype none

module stsr_synchronizer #(
  parameter integer WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] stable;

  always @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule

`default_nettype wire
