// Register port front end in clk_reg. It turns each access into a request
// level towards clk, holding address, data and direction stable behind it,
// and raises reg_ack once the acknowledge level has come back. A new request
// waits until the clk side has dropped its acknowledge.

`default_nettype none

module stsr_reg_frontend (
  input  wire        clk_reg,
  input  wire        core_reset,
  input  wire        reg_reset,

  // register port
  input  wire        reg_req,
  output wire        reg_ack,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire [31:0] reg_rdata,

  // crossing to the register file
  output wire        request_level,
  output wire        request_write,
  output wire [7:0]  request_address,
  output wire [31:0] request_data,
  input  wire        acknowledge_level,
  input  wire [31:0] read_hold
);

  wire reset = core_reset || reg_reset;
  wire acknowledged;

  stsr_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_reg),
    .d   (acknowledge_level),
    .q   (acknowledged)
  );

  // handshake state
  // The request level leaves straight from its flop, because it crosses
  // into clk.
  reg        requesting;
  reg        acknowledging;
  reg        held_write;
  reg [7:0]  held_address;
  reg [31:0] held_data;
  reg [31:0] read_data;

  wire start = !requesting && reg_req && !acknowledged;
  wire finish = acknowledging && !reg_req;

  always @(posedge clk_reg) begin
    if (reset) begin
      requesting <= 1'b0;
      acknowledging <= 1'b0;
    end else if (start) begin
      requesting <= 1'b1;
    end else if (finish) begin
      requesting <= 1'b0;
      acknowledging <= 1'b0;
    end else if (requesting && acknowledged) begin
      acknowledging <= 1'b1;
    end
  end

  always @(posedge clk_reg) begin
    if (!requesting) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
    if (requesting && !acknowledging && acknowledged)
      read_data <= read_hold;
  end

  assign request_level = requesting;
  assign request_write = held_write;
  assign request_address = held_address;
  assign request_data = held_data;

  assign reg_ack = acknowledging && !reset;
  assign reg_rdata = read_data;

endmodule

`default_nettype wire
