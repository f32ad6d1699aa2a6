module credit_return (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [2:0]      freed,
  input  logic [2:0][7:0] free_count,
  input  logic [2:0][7:0] credit_cap,
  input  logic            take_init,
  input  logic            send,
  output logic [2:0][7:0] pending,
  output logic [2:0][7:0] init_credit,
  output logic            due
);

  logic [2:0][7:0] pending_kept;
  logic [4:0]      age;
  logic [4:0]      age_kept;
  logic            due_kept;
  logic            returned;

  // pending returns per channel
  // a close takes every pending return and arrives late, so the counts that
  // stay are prepared ahead and the close only selects
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      pending_kept[channel] = pending[channel] + {7'd0, freed[channel]};
    end
  end

  // age of the oldest pending return, saturating at 31
  assign age_kept = (pending_kept == '0) ? 5'd0 : (age == 5'd31) ? age : age + 5'd1;
  assign due_kept = (pending_kept[0] >= 8'd8) | (pending_kept[1] >= 8'd8) | (pending_kept[2] >= 8'd8) | (age_kept == 5'd31);
  assign returned = take_init | send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      age <= 5'd0;
      due <= 1'b0;
    end else if (returned) begin
      for (int channel = 0; channel < 3; channel++) begin
        pending[channel] <= {7'd0, freed[channel]};
      end
      age <= 5'd0;
      due <= 1'b0;
    end else begin
      pending <= pending_kept;
      age <= age_kept;
      due <= due_kept;
    end
  end

  // credits advertised at init: free entries capped by the register
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      init_credit[channel] <= (free_count[channel] < credit_cap[channel]) ? free_count[channel] : credit_cap[channel];
    end
  end

endmodule
