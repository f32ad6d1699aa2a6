module drain (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       running,
  input  logic       counting,
  input  logic [3:0] port_set,
  input  logic [3:0] rx_flit,
  output logic [3:0] push,
  output logic       push_recent,
  output logic       timeout
);

  logic [3:0]      flit;
  logic [3:0][1:0] queued;
  logic [3:0]      holding;
  logic [3:0]      ready;
  logic [1:0]      expected;
  logic [1:0]      lowest;
  logic [3:0][1:0] next_port;
  logic            spaced;
  logic            push_now;
  logic [3:0]      push_history;
  logic            waiting;
  logic [5:0]      wait_count;

  // received flits reported by the ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit <= 4'd0;
    end else begin
      flit <= rx_flit;
    end
  end

  // rotation order over the port set
  always_comb begin
    lowest = 2'd0;
    for (int port = 3; port >= 0; port--) begin
      if (port_set[port]) begin
        lowest = 2'(port);
      end
    end
    for (int port = 0; port < 4; port++) begin
      next_port[port] = 2'(port);
      for (int step = 3; step >= 1; step--) begin
        if (port_set[(port + step) % 4]) begin
          next_port[port] = 2'((port + step) % 4);
        end
      end
    end
  end

  // one push every other cycle, to the expected port only
  // a flit reported in this cycle can be pushed at once, which shortens the
  // time that it holds its port's receive queue entry
  assign ready = holding | flit;
  assign push_now = running & spaced & ready[expected];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!reset_n || !counting) begin
        queued[port] <= 2'd0;
        holding[port] <= 1'b0;
      end else if (push_now && expected == 2'(port)) begin
        queued[port] <= queued[port] + {1'b0, flit[port]} - 2'd1;
        holding[port] <= (queued[port] + {1'b0, flit[port]} - 2'd1) != 2'd0;
      end else begin
        queued[port] <= queued[port] + {1'b0, flit[port]};
        holding[port] <= (queued[port] + {1'b0, flit[port]}) != 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected <= 2'd0;
      spaced <= 1'b0;
      push <= 4'd0;
      push_history <= 4'd0;
    end else begin
      if (!running) begin
        expected <= lowest;
      end else if (push_now) begin
        expected <= next_port[expected];
      end
      spaced <= ~push_now;
      for (int port = 0; port < 4; port++) begin
        push[port] <= push_now & (expected == 2'(port));
      end
      push_history <= {push_history[2:0], push_now};
    end
  end

  // a flush waits until every push issued has left its port
  assign push_recent = |push_history;

  // timeout: the expected port is empty while another port of the set holds a flit
  assign waiting = running & ~ready[expected] & |(ready & port_set);

  always_ff @(posedge clk) begin
    if (!reset_n || !waiting) begin
      wait_count <= 6'd0;
      timeout <= 1'b0;
    end else begin
      wait_count <= wait_count + 6'd1;
      timeout <= wait_count == 6'd63;
    end
  end

endmodule
