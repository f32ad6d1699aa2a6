module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_div
);

  logic divided;
  logic next_state;

  // the flop stores the inverse of the divided clock, so reset loads 1,
  // and test_mode masks the reset so that the divided clock runs in shift
  assign next_state = (~rst_n & ~test_mode) | divided;

  // kit flop, kept off the scan chains so that the divided clock runs in shift
  DFFHQNx1_ASAP7_75t_R u_divider_reg (
    .CLK(clk),
    .D(next_state),
    .QN(divided)
  );

  // the generated clock is defined on this buffer's output
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A(divided),
    .Y(clk_div)
  );

endmodule
