module transmit_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             fabric_valid,
  output logic             fabric_ready,
  input  logic [WIDTH-1:0] fabric_data,
  input  logic             grant,
  output logic             available_one,
  output logic             available_two,
  output logic [WIDTH-1:0] read_data
);

  localparam int SLICES = WIDTH / 64;

  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic             ready;
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       stored;
  logic [7:0]       stored_added;
  logic [7:0]       stored_taken;

  // fabric input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fabric_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= fabric_data;
  end

  assign fabric_ready = ready & reset_n;

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (grant) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // occupancy and flags
  // stored counts entries written and not yet granted. The entry in the
  // input register is covered by the margin of the ready flag.
  assign stored_added = stored + {7'd0, input_valid};
  assign stored_taken = stored_added - 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored <= 8'd0;
      available_one <= 1'b0;
      available_two <= 1'b0;
      ready <= 1'b0;
    end else if (grant) begin
      stored <= stored_taken;
      available_one <= stored_added >= 8'd2;
      available_two <= stored_added >= 8'd3;
      ready <= stored_added <= 8'd126;
    end else begin
      stored <= stored_added;
      available_one <= stored_added >= 8'd1;
      available_two <= stored_added >= 8'd2;
      ready <= stored_added <= 8'd125;
    end
  end

  // macros
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sram_2p_128x64 u_sram (
      .clk(clk),
      .write_enable(input_valid),
      .write_address(write_pointer),
      .write_data(input_data[64*slice +: 64]),
      .read_enable(grant),
      .read_address(read_pointer),
      .read_data(read_data[64*slice +: 64])
    );
  end

endmodule
