module credit_pool (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            hold,
  input  logic [3:0]      return_valid,
  input  logic [3:0][7:0] return_count,
  input  logic            grant,
  output logic            credit_one,
  output logic            credit_two
);

  logic [3:0][7:0] returned;
  logic [7:0]      return_sum;
  logic [7:0]      pool;
  logic [7:0]      pool_added;
  logic [7:0]      pool_taken;

  // returns of the four ports, summed ahead of the pool
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      returned[port] = return_valid[port] ? return_count[port] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_sum <= 8'd0;
    end else begin
      return_sum <= returned[0] + returned[1] + returned[2] + returned[3];
    end
  end

  // pool loop
  // the grant arrives late in the cycle, so both outcomes are prepared and
  // the grant only selects between them
  assign pool_added = pool + return_sum;
  assign pool_taken = pool_added - 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      pool <= 8'd0;
      credit_one <= 1'b0;
      credit_two <= 1'b0;
    end else if (grant) begin
      pool <= pool_taken;
      credit_one <= pool_added >= 8'd2;
      credit_two <= pool_added >= 8'd3;
    end else begin
      pool <= pool_added;
      credit_one <= pool_added >= 8'd1;
      credit_two <= pool_added >= 8'd2;
    end
  end

endmodule
