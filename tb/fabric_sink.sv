`timescale 1ns/1ps

module fabric_sink
  import d2d_bench_pkg::*;
#(
  parameter int DIRECTION = 0
) (
  input  logic clk,
  input  logic req_valid,
  output logic req_ready,
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic dat_valid,
  output logic dat_ready
);

  // settings, written by the test
  int          ready_percent[3] = '{100, 100, 100};
  logic [63:0] random_state = 64'h0fed_cba9_8765_4321 + 64'(DIRECTION);

  logic [2:0]  ready = '0;

  assign req_ready = ready[CHANNEL_REQ];
  assign rsp_ready = ready[CHANNEL_RSP];
  assign dat_ready = ready[CHANNEL_DAT];

  always @(posedge clk) begin
    logic [2:0] next_ready;
    int draw;
    for (int channel = 0; channel < 3; channel++) begin
      random_state = advance_random(random_state);
      draw = draw_below(random_state, 100);
      next_ready[channel] = draw < ready_percent[channel];
    end
    ready <= next_ready;
  end

endmodule
