module link_control (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            registers_valid,
  input  logic [3:0]      port_enable,
  input  logic            restart,
  input  logic            clear,
  input  logic [3:0]      ctl_link_up,
  input  logic [3:0]      ctl_tx_idle,
  input  logic [3:0]      ctl_rx_init,
  input  logic [3:0][3:0] ctl_rx_init_mask,
  input  logic [3:0]      ctl_err_seq,
  input  logic [3:0]      ctl_err_mask,
  input  logic [3:0]      ctl_err_format,
  input  logic [3:0]      ctl_err_parity,
  input  logic [3:0]      ctl_err_lap,
  input  logic [3:0]      ctl_err_overflow,
  input  logic            drain_timeout,
  input  logic [2:0]      receive_overflow,
  input  logic            push_recent,
  input  logic            init_done,
  output logic [1:0]      state,
  output logic [3:0]      port_set,
  output logic [3:0]      link_up,
  output logic            running,
  output logic            counting,
  output logic            init_enable,
  output logic            link_idle,
  output logic            pool_hold,
  output logic [3:0]      ctl_flush,
  output logic [3:0]      ctl_linkerror,
  output logic [3:0]      ctl_mask,
  output logic [3:0][1:0] ctl_rank,
  output logic [2:0]      ctl_size,
  output logic [7:0][7:0] error_count
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] INIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic [3:0]      tx_idle;
  logic [3:0]      rx_init;
  logic [3:0][3:0] rx_init_mask;
  logic [3:0]      err_seq;
  logic [3:0]      err_mask;
  logic [3:0]      err_format;
  logic [3:0]      err_parity;
  logic [3:0]      err_lap;
  logic [3:0]      err_overflow;
  logic [3:0]      candidate;
  logic [3:0]      candidate_last;
  logic [12:0]     stable_count;
  logic            stable_short;
  logic            stable_long;
  logic            go_init;
  logic            link_drop;
  logic [3:0]      init_received;
  logic [3:0][3:0] init_mask;
  logic [3:0]      mask_mismatch;
  logic            all_received;
  logic [12:0]     init_timer;
  logic [4:0]      error_timer;
  logic            init_timeout;
  logic [7:0]      events;
  logic [7:0]      counted;
  logic            link_error;
  logic [3:0]      port_active;

  // port status, registered on the top side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up <= 4'd0;
      tx_idle <= 4'd0;
      rx_init <= 4'd0;
      err_seq <= 4'd0;
      err_mask <= 4'd0;
      err_format <= 4'd0;
      err_parity <= 4'd0;
      err_lap <= 4'd0;
      err_overflow <= 4'd0;
    end else begin
      link_up <= ctl_link_up;
      tx_idle <= ctl_tx_idle;
      rx_init <= ctl_rx_init;
      err_seq <= ctl_err_seq;
      err_mask <= ctl_err_mask;
      err_format <= ctl_err_format;
      err_parity <= ctl_err_parity;
      err_lap <= ctl_err_lap;
      err_overflow <= ctl_err_overflow;
    end
  end

  always_ff @(posedge clk) begin
    rx_init_mask <= ctl_rx_init_mask;
  end

  // candidate port set and its stability
  assign candidate = port_enable & link_up;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_last <= 4'd0;
      stable_count <= 13'd0;
    end else begin
      candidate_last <= candidate;
      if (!registers_valid || candidate == 4'd0 || candidate != candidate_last) begin
        stable_count <= 13'd0;
      end else if (!stable_count[12]) begin
        stable_count <= stable_count + 13'd1;
      end
    end
  end

  // a set short of the enabled ports waits 4,096 cycles, so that modules
  // that finish training at different times are latched together
  assign stable_short = (|stable_count[12:6]) & (candidate == port_enable);
  assign stable_long = stable_count[12];
  // the count still holds the old set's length in the cycle of a change
  assign go_init = (state == WAIT) & (stable_short | stable_long) & (candidate == candidate_last)
                   & ((candidate & ~tx_idle) == 4'd0);

  // a port of the candidate set that drops in WAIT means that the far die
  // is restarting, so credits and init flags taken from it are stale
  assign link_drop = (state == WAIT) & |(candidate_last & ~candidate);

  // init flits from the far die
  always_ff @(posedge clk) begin
    if (!reset_n || state == ERROR || link_drop) begin
      init_received <= 4'd0;
    end else if (state == WAIT || state == INIT) begin
      init_received <= init_received | rx_init;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rx_init[port]) begin
        init_mask[port] <= rx_init_mask[port];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      mask_mismatch[port] = init_mask[port] != port_set;
    end
  end

  assign all_received = (init_received & port_set) == port_set;

  // timers
  always_ff @(posedge clk) begin
    if (!reset_n || state != INIT) begin
      init_timer <= 13'd0;
    end else if (init_timer != 13'd8191) begin
      init_timer <= init_timer + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || state != ERROR) begin
      error_timer <= 5'd0;
    end else begin
      error_timer <= error_timer + 5'd1;
    end
  end

  // the timeout outlasts the far die's wait for a partial set, so that dies
  // with different ports enabled do not restart each other for ever
  assign init_timeout = (state == INIT) & (init_timer == 13'd8191) & ~all_received;

  // link errors, by counter
  assign events[0] = |(err_seq & port_set) | ((state == RUN) & |(rx_init & port_set));
  assign events[1] = |(err_mask & port_set) | ((state == INIT) & |(init_received & port_set & mask_mismatch));
  assign events[2] = |(err_format & port_set);
  assign events[3] = |(err_parity & port_set);
  assign events[4] = |(err_lap & port_set);
  assign events[5] = |(err_overflow & port_set) | |receive_overflow;
  assign events[6] = init_timeout | drain_timeout;
  // a port of the set that is disabled will lose its link through its own
  // link error, so the link down is taken at once rather than from the phy
  assign events[7] = |(port_set & ~(link_up & port_enable));

  assign counting = (state == INIT) | (state == RUN);
  assign counted = events & {8{counting}};
  assign link_error = |counted;

  error_counters u_error_counters (
    .clk(clk),
    .reset_n(reset_n),
    .clear(clear),
    .event_pulse(counted),
    .count(error_count)
  );

  // state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT;
      port_set <= 4'd0;
    end else begin
      case (state)
        WAIT: begin
          if (restart) begin
            state <= ERROR;
          end else if (go_init) begin
            state <= INIT;
            port_set <= candidate;
          end
        end
        INIT: begin
          if (restart || link_error) begin
            state <= ERROR;
          end else if (init_enable && init_done && all_received) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (restart || link_error) begin
            state <= ERROR;
          end
        end
        default: begin
          if (error_timer == 5'd31) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  assign running = state == RUN;
  assign link_idle = (state == WAIT) | (state == ERROR);
  assign init_enable = (state == INIT) & (init_timer >= 13'd3);
  assign pool_hold = (state == ERROR) | link_drop;

  // port controls
  // the set reaches the ports two cycles ahead of the flush release
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_active[port] = port_set[port] & ((state == RUN) | ((state == INIT) & (init_timer >= 13'd2)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_flush <= 4'hf;
      ctl_linkerror <= 4'hf;
      ctl_mask <= 4'd0;
      ctl_rank <= '0;
      ctl_size <= 3'd0;
    end else begin
      ctl_flush <= ~port_active & (ctl_flush | {4{~push_recent}});
      ctl_linkerror <= {4{state == ERROR}} | ~port_enable;
      ctl_mask <= port_set;
      ctl_rank[0] <= 2'd0;
      ctl_rank[1] <= {1'b0, port_set[0]};
      ctl_rank[2] <= {1'b0, port_set[0]} + {1'b0, port_set[1]};
      ctl_rank[3] <= {1'b0, port_set[0]} + {1'b0, port_set[1]} + {1'b0, port_set[2]};
      ctl_size <= {2'd0, port_set[0]} + {2'd0, port_set[1]} + {2'd0, port_set[2]} + {2'd0, port_set[3]};
    end
  end

endmodule
