module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule

module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
