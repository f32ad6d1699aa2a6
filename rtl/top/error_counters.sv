module error_counters (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            clear,
  input  logic [7:0]      event_pulse,
  output logic [7:0][7:0] count
);

  // saturating counts, where a clear together with an event leaves 1
  always_ff @(posedge clk) begin
    for (int cause = 0; cause < 8; cause++) begin
      if (!reset_n) begin
        count[cause] <= 8'd0;
      end else if (clear) begin
        count[cause] <= {7'd0, event_pulse[cause]};
      end else if (event_pulse[cause] && count[cause] != 8'd255) begin
        count[cause] <= count[cause] + 8'd1;
      end
    end
  end

endmodule
