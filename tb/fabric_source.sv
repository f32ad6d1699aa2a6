`timescale 1ns/1ps

module fabric_source
  import d2d_bench_pkg::*;
#(
  parameter int DIRECTION = 0
) (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,
  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [511:0] dat_data
);

  // settings, written by the test; a limit below 0 means no limit
  logic [2:0]  enable = '0;
  int          gap_percent = 0;
  int          limit[3] = '{-1, -1, -1};
  logic [63:0] random_state = 64'h1234_5678_9abc_def1 + 64'(DIRECTION);

  int          serial[3] = '{0, 0, 0};
  logic [2:0]  valid = '0;
  message_t    data[3];

  assign req_valid = valid[CHANNEL_REQ];
  assign rsp_valid = valid[CHANNEL_RSP];
  assign dat_valid = valid[CHANNEL_DAT];
  assign req_data = data[CHANNEL_REQ][127:0];
  assign rsp_data = data[CHANNEL_RSP][63:0];
  assign dat_data = data[CHANNEL_DAT];

  function automatic logic idle();
    return valid == 0;
  endfunction

  initial for (int channel = 0; channel < 3; channel++) data[channel] = '0;

  always @(posedge clk) begin
    logic [2:0] ready;
    logic [2:0] next_valid;
    message_t   next_data[3];

    ready = {dat_ready, rsp_ready, req_ready};
    for (int channel = 0; channel < 3; channel++) begin
      next_valid[channel] = valid[channel];
      next_data[channel] = data[channel];
      if (valid[channel] && ready[channel]) begin
        serial[channel]++;
        next_valid[channel] = 1'b0;
      end
      random_state = advance_random(random_state);
      if (!next_valid[channel] && enable[channel]
          && (limit[channel] < 0 || serial[channel] < limit[channel])
          && draw_below(random_state, 100) >= gap_percent) begin
        next_valid[channel] = 1'b1;
        next_data[channel] = make_message(DIRECTION, channel, serial[channel], random_state);
      end
    end
    valid <= next_valid;
    for (int channel = 0; channel < 3; channel++) data[channel] <= next_data[channel];
  end

endmodule
