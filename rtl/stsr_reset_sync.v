// Reset synchronizer: an active-low reset in, an active-high reset out of clk

`default_nettype none

module stsr_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_out,
  output wire released
);

  // Both edges of the reset pass the flops, so the reset reaches the
  // domain only at a clock edge and no flop needs an asynchronous clear.
  stsr_synchronizer #(
    .WIDTH (1)
  ) u_level_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (released)
  );

  assign reset_out = !released && !test_mode;

endmodule

`default_nettype wire
