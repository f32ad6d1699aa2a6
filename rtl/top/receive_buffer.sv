module receive_buffer #(
  parameter int WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0]            port_valid,
  input  logic [3:0][WIDTH-1:0] port_data,
  output logic                  fabric_valid,
  input  logic                  fabric_ready,
  output logic [WIDTH-1:0]      fabric_data,
  output logic                  freed,
  output logic [7:0]            free_count,
  output logic                  overflow
);

  localparam int SLICES = WIDTH / 64;

  logic             push_valid;
  logic [WIDTH-1:0] push_data;
  logic             full;
  logic             write;
  logic             pop;
  logic             read;
  logic             move;
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       unread;
  logic [7:0]       unread_added;
  logic [7:0]       unread_taken;
  logic             unread_one;
  logic             staged;
  logic             output_valid;
  logic [WIDTH-1:0] read_data;

  // return bus of the four ports, combined and registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= |port_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= port_data[0] | port_data[1] | port_data[2] | port_data[3];
  end

  // write side
  assign write = push_valid & ~full;
  assign pop = output_valid & fabric_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      free_count <= 8'd128;
      full <= 1'b0;
      overflow <= 1'b0;
      freed <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      free_count <= free_count - {7'd0, write} + {7'd0, pop};
      full <= (free_count - {7'd0, write} + {7'd0, pop}) == 8'd0;
      overflow <= push_valid & full;
      freed <= pop;
    end
  end

  // read side
  // the macro's own output register is the first prefetch stage and the
  // fabric output register the second, which gives full rate with ready high
  assign move = staged & (~output_valid | fabric_ready);
  assign read = unread_one & (~staged | move);
  assign unread_added = unread + {7'd0, write};
  assign unread_taken = unread_added - 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 7'd0;
      unread <= 8'd0;
      unread_one <= 1'b0;
      staged <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
        unread <= unread_taken;
        unread_one <= unread_added >= 8'd2;
      end else begin
        unread <= unread_added;
        unread_one <= unread_added >= 8'd1;
      end
      staged <= read | (staged & ~move);
      output_valid <= move | (output_valid & ~fabric_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      fabric_data <= read_data;
    end
  end

  assign fabric_valid = output_valid & reset_n;

  // macros
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sram_2p_128x64 u_sram (
      .clk(clk),
      .write_enable(write),
      .write_address(write_pointer),
      .write_data(push_data[64*slice +: 64]),
      .read_enable(read),
      .read_address(read_pointer),
      .read_data(read_data[64*slice +: 64])
    );
  end

endmodule
