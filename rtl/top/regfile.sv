module regfile (
  input  logic            aclk,
  input  logic            aclk_reset_n,
  input  logic            fclk,
  input  logic            fclk_reset_n,
  input  logic            divider_reset_n,
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:2]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:2]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  input  logic [1:0]      state,
  input  logic [3:0]      port_set,
  input  logic [3:0]      link_up,
  input  logic [7:0][7:0] error_count,
  output logic            registers_valid,
  output logic [3:0]      port_enable,
  output logic [2:0][7:0] init_credit,
  output logic            restart,
  output logic            clear
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic        address_held;
  logic        data_held;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_taken;
  logic        data_taken;
  logic        write_accept;
  logic        write_response;
  logic        read_accept;
  logic        read_response;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [3:0]  enable_register;
  logic [23:0] credit_register;
  logic        restart_pulse;
  logic        clear_pulse;
  logic        aclk_ready;
  logic        aclk_ready_seen;
  logic [3:0]  ready_wait;
  logic        ready_sampling;
  logic        restart_last;
  logic        clear_last;
  logic        restart_edge;
  logic        clear_edge;
  logic        restart_wait;
  logic        clear_wait;

  // write channel
  // the readies are registered and high while no response waits, because
  // the far master's input and output budgets leave no room for a path from
  // valid to ready. An address or data that arrives alone is held.
  assign address_taken = axi_awvalid & ~write_response & ~address_held;
  assign data_taken = axi_wvalid & ~write_response & ~data_held;
  assign write_accept = (address_held | address_taken) & (data_held | data_taken);
  assign write_word = address_held ? held_address : axi_awaddr;
  assign write_data = data_held ? held_data : axi_wdata;
  assign write_strobe = data_held ? held_strobe : axi_wstrb;
  assign write_mapped = write_word <= 10'd5;

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      address_held <= (address_held | address_taken) & ~write_accept;
      data_held <= (data_held | data_taken) & ~write_accept;
      if (write_accept) begin
        write_response <= 1'b1;
        axi_bresp <= write_mapped ? OKAY : SLVERR;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (address_taken) begin
      held_address <= axi_awaddr;
    end
    if (data_taken) begin
      held_data <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  assign axi_awready = ~write_response & ~address_held & aclk_reset_n;
  assign axi_wready = ~write_response & ~data_held & aclk_reset_n;
  assign axi_bvalid = write_response & aclk_reset_n;

  // registers
  // the ready flag falls one aclk cycle ahead of the register reset, so the
  // fclk copy stops following before the values change
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      aclk_ready <= 1'b0;
      restart_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      aclk_ready <= 1'b1;
      restart_pulse <= write_accept & (write_word == 10'd2) & write_strobe[0] & write_data[0];
      clear_pulse <= write_accept & (write_word == 10'd2) & write_strobe[0] & write_data[1];
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n && !aclk_ready) begin
      enable_register <= 4'hf;
      credit_register <= 24'h808080;
    end else if (aclk_reset_n) begin
      if (write_accept && write_word == 10'd0 && write_strobe[0]) begin
        enable_register <= write_data[3:0];
      end
      if (write_accept && write_word == 10'd1) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (write_strobe[lane]) begin
            credit_register[8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
    end
  end

  // read channel
  // status and counts are fclk registers captured over timed paths
  assign read_accept = axi_arvalid & ~read_response;
  assign read_word = axi_araddr[11:2];
  assign read_mapped = read_word <= 10'd5;

  always_comb begin
    case (read_word)
      10'd0: read_value = {28'd0, enable_register};
      10'd1: read_value = {8'd0, credit_register};
      10'd3: read_value = {20'd0, link_up, port_set, 2'd0, state};
      10'd4: read_value = {error_count[3], error_count[2], error_count[1], error_count[0]};
      10'd5: read_value = {error_count[7], error_count[6], error_count[5], error_count[4]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      read_response <= 1'b0;
      axi_rresp <= OKAY;
    end else if (read_accept) begin
      read_response <= 1'b1;
      axi_rresp <= read_mapped ? OKAY : SLVERR;
    end else if (axi_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_accept) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_arready = ~read_response & aclk_reset_n;
  assign axi_rvalid = read_response & aclk_reset_n;

  // fclk side
  // aclk stops during the fclk reset, so aclk_ready holds whatever it held
  // until the first aclk edge after it. The divider has a reset synchronizer
  // of its own, so that edge is the first fclk edge that samples the
  // divider's reset released, and ready_wait[0] rises on it. The ready
  // synchronizer stays in reset for three fclk cycles more, by which time
  // aclk has had an edge under its own reset, or has kept running with
  // aclk_ready set.
  always_ff @(posedge fclk) begin
    if (!fclk_reset_n) begin
      ready_wait <= 4'd0;
    end else begin
      ready_wait <= {ready_wait[2:0], divider_reset_n};
    end
  end

  assign ready_sampling = ready_wait[3];

  sync_2ff u_ready_sync (
    .clk(fclk),
    .rst_n(ready_sampling),
    .d(aclk_ready),
    .q(aclk_ready_seen)
  );

  assign registers_valid = aclk_ready_seen;

  // aclk is fclk divided by two, so each command pulse spans two fclk
  // cycles and its rising edge gives one. Until aclk's first edge after the
  // fclk reset the pulses hold their values from before the reset, or from
  // power-up where aclk had no edge yet. The fclk side takes no edge from
  // them until then, and the last values are taken as 0 there, so that a
  // pulse set on that first aclk edge still gives its edge on the next fclk
  // edge.
  assign restart_edge = restart_pulse & ~restart_last & ready_wait[0];
  assign clear_edge = clear_pulse & ~clear_last & ready_wait[0];

  // A command taken before the fclk side has seen aclk_ready (the first aclk
  // edge after an aclk reset, the first edges after an fclk reset) waits for
  // it, since its write has already been answered.
  always_ff @(posedge fclk) begin
    if (!fclk_reset_n) begin
      port_enable <= 4'd0;
      init_credit <= '0;
      restart_last <= 1'b0;
      clear_last <= 1'b0;
      restart_wait <= 1'b0;
      clear_wait <= 1'b0;
      restart <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (aclk_ready_seen) begin
        port_enable <= enable_register;
        init_credit <= credit_register;
      end
      restart_last <= restart_pulse & ready_wait[0];
      clear_last <= clear_pulse & ready_wait[0];
      restart_wait <= (restart_wait | restart_edge) & ~aclk_ready_seen;
      clear_wait <= (clear_wait | clear_edge) & ~aclk_ready_seen;
      restart <= (restart_wait | restart_edge) & aclk_ready_seen;
      clear <= (clear_wait | clear_edge) & aclk_ready_seen;
    end
  end

endmodule
