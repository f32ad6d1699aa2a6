module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // scan controls the reset directly
  assign rst_n_sync = test_mode ? rst_n : stable;

endmodule
