module dispatch (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             running,
  input  logic             init_enable,
  input  logic             link_idle,
  input  logic [3:0]       port_set,
  input  logic [3:0]       tx_done,
  input  logic [3:0]       tx_done_credit,
  input  logic [2:0]       available_one,
  input  logic [2:0]       available_two,
  input  logic [2:0]       credit_one,
  input  logic [2:0]       credit_two,
  input  logic             credit_due,
  input  logic [2:0][7:0]  pending_credit,
  input  logic [2:0][7:0]  init_credit,
  input  logic [127:0]     request_read_data,
  input  logic [63:0]      response_read_data,
  input  logic [511:0]     line_read_data,
  output logic [2:0]       grant,
  output logic             take_init_credit,
  output logic             send_credit,
  output logic             init_done,
  output logic [3:0]       tx_req_valid,
  output logic [127:0]     tx_req_data,
  output logic [3:0]       tx_rsp_valid,
  output logic [63:0]      tx_rsp_data,
  output logic [3:0]       tx_dat_valid,
  output logic [511:0]     tx_dat_data,
  output logic [3:0]       tx_close,
  output logic             tx_init,
  output logic [7:0]       tx_seq,
  output logic [3:0]       tx_mask,
  output logic [2:0][7:0]  tx_credit
);

  logic [3:0]      done;
  logic [3:0]      done_credit;
  logic [1:0]      turn;
  logic [1:0]      lowest;
  logic [3:0][1:0] next_port;
  logic [3:0]      buffer_free;
  logic [3:0][1:0] free_count;
  logic            turn_free;
  logic            flit_open;
  logic [2:0]      has_one;
  logic [2:0]      has_two;
  logic            start;
  logic [2:0]      further;
  logic            message;
  logic            credit_flit;
  logic            init_flit;
  logic            active;
  logic            close;
  logic            closed_last;
  logic            open;
  logic            empty_close;
  logic [3:0]      init_pending;
  logic [7:0]      sequence_number;
  logic [2:0]      bare_count;
  logic [2:0]      bare_returned;
  logic [2:0]      bare_kept;
  logic [2:0]      bare_added;

  logic [2:0]      stage_grant;
  logic            stage_close;
  logic [1:0]      stage_turn;
  logic            stage_init;
  logic [7:0]      stage_seq;
  logic [2:0][7:0] stage_credit;

  // flit buffer returns from the ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 4'd0;
      done_credit <= 4'd0;
    end else begin
      done <= tx_done;
      done_credit <= tx_done & tx_done_credit;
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

  // a buffer freed in this cycle can be taken at once
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      buffer_free[port] = (free_count[port] != 2'd0) | done[port];
    end
  end

  assign turn_free = buffer_free[turn];

  // grant and close
  // a channel is done when it holds two messages or has no further message
  // that is both written and covered by a credit
  // closes are at least two cycles apart, the spacing of the far die's drain:
  // a flit that opens in the cycle after a close stays open for one more, and
  // flits without messages wait for that cycle to pass
  assign start = flit_open | turn_free;
  assign grant = {3{running & start}} & ~has_two & available_one & credit_one;
  assign further = ~has_one & available_two & credit_two;
  assign message = |grant;
  assign credit_flit = running & ~flit_open & turn_free & credit_due & (bare_count == 3'd0) & ~closed_last;
  assign init_flit = init_enable & turn_free & init_pending[turn] & ~closed_last;
  assign active = flit_open | message | credit_flit | init_flit;
  assign close = active & ~|(grant & further) & ~closed_last;
  assign open = active & ~flit_open;
  assign empty_close = close & ~flit_open & ~message;

  assign take_init_credit = init_flit & (turn == lowest);
  assign send_credit = close & ~init_flit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed_last <= 1'b0;
    end else begin
      closed_last <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_open <= 1'b0;
      has_one <= 3'd0;
      has_two <= 3'd0;
    end else if (close) begin
      flit_open <= 1'b0;
      has_one <= 3'd0;
      has_two <= 3'd0;
    end else begin
      flit_open <= active;
      has_one <= has_one | grant;
      has_two <= has_two | (has_one & grant);
    end
  end

  // turn, sequence and init flits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 2'd0;
      sequence_number <= 8'd1;
      init_pending <= 4'd0;
    end else if (!running && !init_enable) begin
      turn <= lowest;
      sequence_number <= 8'd1;
      init_pending <= link_idle ? 4'd0 : port_set;
    end else begin
      if (close) begin
        turn <= next_port[turn];
      end
      if (send_credit) begin
        sequence_number <= sequence_number + 8'd1;
      end
      if (init_flit) begin
        init_pending[turn] <= 1'b0;
      end
    end
  end

  assign init_done = init_pending == 4'd0;

  // flit buffers at each port
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!reset_n || link_idle) begin
        free_count[port] <= 2'd2;
      end else if (open && turn == 2'(port)) begin
        free_count[port] <= free_count[port] + {1'b0, done[port]} - 2'd1;
      end else begin
        free_count[port] <= free_count[port] + {1'b0, done[port]};
      end
    end
  end

  // flits without messages queued or sending
  always_comb begin
    bare_returned = 3'd0;
    for (int port = 0; port < 4; port++) begin
      bare_returned = bare_returned + {2'd0, done_credit[port]};
    end
  end

  // the close selects late between the two prepared counts
  assign bare_kept = (bare_count < bare_returned) ? 3'd0 : bare_count - bare_returned;
  assign bare_added = (bare_count + 3'd1 < bare_returned) ? 3'd0 : bare_count + 3'd1 - bare_returned;

  always_ff @(posedge clk) begin
    if (!reset_n || link_idle) begin
      bare_count <= 3'd0;
    end else if (empty_close) begin
      bare_count <= bare_added;
    end else begin
      bare_count <= bare_kept;
    end
  end

  // grant register, with the macro read in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_grant <= 3'd0;
      stage_close <= 1'b0;
    end else begin
      stage_grant <= grant;
      stage_close <= close;
    end
  end

  always_ff @(posedge clk) begin
    stage_turn <= turn;
    stage_init <= init_flit;
    if (init_flit) begin
      stage_seq <= 8'd0;
      stage_credit <= (turn == lowest) ? init_credit : '0;
    end else begin
      stage_seq <= sequence_number;
      stage_credit <= pending_credit;
    end
  end

  // broadcast register at the leg's south end
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!reset_n) begin
        tx_req_valid[port] <= 1'b0;
        tx_rsp_valid[port] <= 1'b0;
        tx_dat_valid[port] <= 1'b0;
        tx_close[port] <= 1'b0;
      end else begin
        tx_req_valid[port] <= stage_grant[0] & (stage_turn == 2'(port));
        tx_rsp_valid[port] <= stage_grant[1] & (stage_turn == 2'(port));
        tx_dat_valid[port] <= stage_grant[2] & (stage_turn == 2'(port));
        tx_close[port] <= stage_close & (stage_turn == 2'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    tx_req_data <= request_read_data;
    tx_rsp_data <= response_read_data;
    tx_dat_data <= line_read_data;
    tx_init <= stage_init;
    tx_seq <= stage_seq;
    tx_mask <= port_set;
    tx_credit <= stage_credit;
  end

endmodule
