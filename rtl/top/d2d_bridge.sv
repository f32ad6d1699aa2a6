module d2d_bridge (
  input  logic         fclk,
  // an asynchronous reset here and the divider synchronizer's data input
  /* verilator lint_off SYNCASYNCNET */
  input  logic         fclk_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         pclk0,
  input  logic         pclk1,
  input  logic         pclk2,
  input  logic         pclk3,
  input  logic         pclk0_rst_n,
  input  logic         pclk1_rst_n,
  input  logic         pclk2_rst_n,
  input  logic         pclk3_rst_n,
  input  logic         aclk_rst_n,
  output logic         aclk_out,
  input  logic         scan_en,
  input  logic         test_mode,
  // inputs of the top's own chains, used once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out,
  input  logic         fab_tx_req_valid,
  output logic         fab_tx_req_ready,
  input  logic [127:0] fab_tx_req_data,
  input  logic         fab_tx_rsp_valid,
  output logic         fab_tx_rsp_ready,
  input  logic [63:0]  fab_tx_rsp_data,
  input  logic         fab_tx_dat_valid,
  output logic         fab_tx_dat_ready,
  input  logic [511:0] fab_tx_dat_data,
  output logic         fab_rx_req_valid,
  input  logic         fab_rx_req_ready,
  output logic [127:0] fab_rx_req_data,
  output logic         fab_rx_rsp_valid,
  input  logic         fab_rx_rsp_ready,
  output logic [63:0]  fab_rx_rsp_data,
  output logic         fab_rx_dat_valid,
  input  logic         fab_rx_dat_ready,
  output logic [511:0] fab_rx_dat_data,
  output logic         fdi0_lp_valid,
  output logic [255:0] fdi0_lp_data,
  output logic         fdi0_lp_linkerror,
  input  logic         fdi0_pl_valid,
  input  logic [255:0] fdi0_pl_data,
  input  logic         fdi0_pl_link_up,
  output logic         fdi1_lp_valid,
  output logic [255:0] fdi1_lp_data,
  output logic         fdi1_lp_linkerror,
  input  logic         fdi1_pl_valid,
  input  logic [255:0] fdi1_pl_data,
  input  logic         fdi1_pl_link_up,
  output logic         fdi2_lp_valid,
  output logic [255:0] fdi2_lp_data,
  output logic         fdi2_lp_linkerror,
  input  logic         fdi2_pl_valid,
  input  logic [255:0] fdi2_pl_data,
  input  logic         fdi2_pl_link_up,
  output logic         fdi3_lp_valid,
  output logic [255:0] fdi3_lp_data,
  output logic         fdi3_lp_linkerror,
  input  logic         fdi3_pl_valid,
  input  logic [255:0] fdi3_pl_data,
  input  logic         fdi3_pl_link_up,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  logic            fclk_reset_n;
  logic            divider_reset_n;
  logic            aclk;
  logic            aclk_reset_n;

  logic            registers_valid;
  logic [3:0]      port_enable;
  logic [2:0][7:0] credit_cap;
  logic            restart;
  logic            clear;

  logic [1:0]      state;
  logic [3:0]      port_set;
  logic [3:0]      link_up;
  logic            running;
  logic            counting;
  logic            init_enable;
  logic            link_idle;
  logic            pool_hold;
  logic [7:0][7:0] error_count;

  logic [2:0]      grant;
  logic [2:0]      available_one;
  logic [2:0]      available_two;
  logic [2:0]      credit_one;
  logic [2:0]      credit_two;
  logic [127:0]    request_read_data;
  logic [63:0]     response_read_data;
  logic [511:0]    line_read_data;
  logic            take_init_credit;
  logic            send_credit;
  logic            init_done;
  logic [2:0]      freed;
  logic [2:0][7:0] free_count;
  logic [2:0]      receive_overflow;
  logic [2:0][7:0] pending_credit;
  logic [2:0][7:0] init_credit;
  logic            credit_due;
  logic            push_recent;
  logic            drain_timeout;

  logic [3:0]      tx_req_valid;
  logic [127:0]    tx_req_data;
  logic [3:0]      tx_rsp_valid;
  logic [63:0]     tx_rsp_data;
  logic [3:0]      tx_dat_valid;
  logic [511:0]    tx_dat_data;
  logic [3:0]      tx_close;
  logic            tx_init;
  logic [7:0]      tx_seq;
  logic [3:0]      tx_mask;
  logic [2:0][7:0] tx_credit;
  logic [3:2]      far_req_valid;
  logic [127:0]    far_req_data;
  logic [3:2]      far_rsp_valid;
  logic [63:0]     far_rsp_data;
  logic [3:2]      far_dat_valid;
  logic [511:0]    far_dat_data;
  logic [3:2]      far_close;
  logic            far_init;
  logic [7:0]      far_seq;
  logic [3:0]      far_mask;
  logic [2:0][7:0] far_credit;
  logic [3:0]      ctl_flush;
  logic [3:0]      ctl_linkerror;
  logic [3:0]      ctl_mask;
  logic [3:0][1:0] ctl_rank;
  logic [2:0]      ctl_size;
  logic [3:0]      ctl_push;

  logic [3:0]        ctl_tx_done;
  logic [3:0]        ctl_tx_done_credit;
  logic [3:0]        ctl_tx_idle;
  logic [3:0]        ctl_rx_flit;
  logic [3:0]        ctl_rx_init;
  logic [3:0][3:0]   ctl_rx_init_mask;
  logic [3:0]        ctl_credit_valid;
  logic [3:0][7:0]   ctl_credit_req;
  logic [3:0][7:0]   ctl_credit_rsp;
  logic [3:0][7:0]   ctl_credit_dat;
  logic [3:0]        ctl_link_up;
  logic [3:0]        ctl_err_seq;
  logic [3:0]        ctl_err_mask;
  logic [3:0]        ctl_err_format;
  logic [3:0]        ctl_err_parity;
  logic [3:0]        ctl_err_lap;
  logic [3:0]        ctl_err_overflow;
  logic [3:0]        rx_req_valid;
  logic [3:0][127:0] rx_req_data;
  logic [3:0]        rx_rsp_valid;
  logic [3:0][63:0]  rx_rsp_data;
  logic [3:0]        rx_dat_valid;
  logic [3:0][511:0] rx_dat_data;

  // clocks and resets
  reset_sync u_fclk_reset_sync (
    .clk(fclk),
    .rst_n(fclk_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(fclk_reset_n)
  );

  // the divider takes its own copy of the fclk reset through a plain
  // synchronizer, so that its input changes only on fclk edges and an
  // asynchronous assertion cannot cut an aclk phase short
  sync_2ff u_divider_sync (
    .clk(fclk),
    .rst_n(1'b1),
    .d(fclk_rst_n),
    .q(divider_reset_n)
  );

  clock_div2 u_clock_div2 (
    .clk(fclk),
    .rst_n(divider_reset_n),
    .test_mode(test_mode),
    .clk_div(aclk)
  );

  assign aclk_out = aclk;

  reset_sync u_aclk_reset_sync (
    .clk(aclk),
    .rst_n(aclk_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(aclk_reset_n)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[1:0] = 2'b00;

  // registers
  regfile u_regfile (
    .aclk(aclk),
    .aclk_reset_n(aclk_reset_n),
    .fclk(fclk),
    .fclk_reset_n(fclk_reset_n),
    .divider_reset_n(divider_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr[11:2]),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr[11:2]),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .state(state),
    .port_set(port_set),
    .link_up(link_up),
    .error_count(error_count),
    .registers_valid(registers_valid),
    .port_enable(port_enable),
    .init_credit(credit_cap),
    .restart(restart),
    .clear(clear)
  );

  // link state
  link_control u_link_control (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .registers_valid(registers_valid),
    .port_enable(port_enable),
    .restart(restart),
    .clear(clear),
    .ctl_link_up(ctl_link_up),
    .ctl_tx_idle(ctl_tx_idle),
    .ctl_rx_init(ctl_rx_init),
    .ctl_rx_init_mask(ctl_rx_init_mask),
    .ctl_err_seq(ctl_err_seq),
    .ctl_err_mask(ctl_err_mask),
    .ctl_err_format(ctl_err_format),
    .ctl_err_parity(ctl_err_parity),
    .ctl_err_lap(ctl_err_lap),
    .ctl_err_overflow(ctl_err_overflow),
    .drain_timeout(drain_timeout),
    .receive_overflow(receive_overflow),
    .push_recent(push_recent),
    .init_done(init_done),
    .state(state),
    .port_set(port_set),
    .link_up(link_up),
    .running(running),
    .counting(counting),
    .init_enable(init_enable),
    .link_idle(link_idle),
    .pool_hold(pool_hold),
    .ctl_flush(ctl_flush),
    .ctl_linkerror(ctl_linkerror),
    .ctl_mask(ctl_mask),
    .ctl_rank(ctl_rank),
    .ctl_size(ctl_size),
    .error_count(error_count)
  );

  // transmit buffers
  transmit_buffer #(
    .WIDTH(128)
  ) u_transmit_request (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .fabric_valid(fab_tx_req_valid),
    .fabric_ready(fab_tx_req_ready),
    .fabric_data(fab_tx_req_data),
    .grant(grant[0]),
    .available_one(available_one[0]),
    .available_two(available_two[0]),
    .read_data(request_read_data)
  );

  transmit_buffer #(
    .WIDTH(64)
  ) u_transmit_response (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .fabric_valid(fab_tx_rsp_valid),
    .fabric_ready(fab_tx_rsp_ready),
    .fabric_data(fab_tx_rsp_data),
    .grant(grant[1]),
    .available_one(available_one[1]),
    .available_two(available_two[1]),
    .read_data(response_read_data)
  );

  transmit_buffer #(
    .WIDTH(512)
  ) u_transmit_line (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .fabric_valid(fab_tx_dat_valid),
    .fabric_ready(fab_tx_dat_ready),
    .fabric_data(fab_tx_dat_data),
    .grant(grant[2]),
    .available_one(available_one[2]),
    .available_two(available_two[2]),
    .read_data(line_read_data)
  );

  // far-die credits
  credit_pool u_credit_pool_request (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .hold(pool_hold),
    .return_valid(ctl_credit_valid),
    .return_count(ctl_credit_req),
    .grant(grant[0]),
    .credit_one(credit_one[0]),
    .credit_two(credit_two[0])
  );

  credit_pool u_credit_pool_response (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .hold(pool_hold),
    .return_valid(ctl_credit_valid),
    .return_count(ctl_credit_rsp),
    .grant(grant[1]),
    .credit_one(credit_one[1]),
    .credit_two(credit_two[1])
  );

  credit_pool u_credit_pool_line (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .hold(pool_hold),
    .return_valid(ctl_credit_valid),
    .return_count(ctl_credit_dat),
    .grant(grant[2]),
    .credit_one(credit_one[2]),
    .credit_two(credit_two[2])
  );

  // dispatch
  dispatch u_dispatch (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .running(running),
    .init_enable(init_enable),
    .link_idle(link_idle),
    .port_set(port_set),
    .tx_done(ctl_tx_done),
    .tx_done_credit(ctl_tx_done_credit),
    .available_one(available_one),
    .available_two(available_two),
    .credit_one(credit_one),
    .credit_two(credit_two),
    .credit_due(credit_due),
    .pending_credit(pending_credit),
    .init_credit(init_credit),
    .request_read_data(request_read_data),
    .response_read_data(response_read_data),
    .line_read_data(line_read_data),
    .grant(grant),
    .take_init_credit(take_init_credit),
    .send_credit(send_credit),
    .init_done(init_done),
    .tx_req_valid(tx_req_valid),
    .tx_req_data(tx_req_data),
    .tx_rsp_valid(tx_rsp_valid),
    .tx_rsp_data(tx_rsp_data),
    .tx_dat_valid(tx_dat_valid),
    .tx_dat_data(tx_dat_data),
    .tx_close(tx_close),
    .tx_init(tx_init),
    .tx_seq(tx_seq),
    .tx_mask(tx_mask),
    .tx_credit(tx_credit)
  );

  // drain
  drain u_drain (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .running(running),
    .counting(counting),
    .port_set(port_set),
    .rx_flit(ctl_rx_flit),
    .push(ctl_push),
    .push_recent(push_recent),
    .timeout(drain_timeout)
  );

  // receive buffers
  receive_buffer #(
    .WIDTH(128)
  ) u_receive_request (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .port_valid(rx_req_valid),
    .port_data(rx_req_data),
    .fabric_valid(fab_rx_req_valid),
    .fabric_ready(fab_rx_req_ready),
    .fabric_data(fab_rx_req_data),
    .freed(freed[0]),
    .free_count(free_count[0]),
    .overflow(receive_overflow[0])
  );

  receive_buffer #(
    .WIDTH(64)
  ) u_receive_response (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .port_valid(rx_rsp_valid),
    .port_data(rx_rsp_data),
    .fabric_valid(fab_rx_rsp_valid),
    .fabric_ready(fab_rx_rsp_ready),
    .fabric_data(fab_rx_rsp_data),
    .freed(freed[1]),
    .free_count(free_count[1]),
    .overflow(receive_overflow[1])
  );

  receive_buffer #(
    .WIDTH(512)
  ) u_receive_line (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .port_valid(rx_dat_valid),
    .port_data(rx_dat_data),
    .fabric_valid(fab_rx_dat_valid),
    .fabric_ready(fab_rx_dat_ready),
    .fabric_data(fab_rx_dat_data),
    .freed(freed[2]),
    .free_count(free_count[2]),
    .overflow(receive_overflow[2])
  );

  // credit returns to the far die
  credit_return u_credit_return (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .freed(freed),
    .free_count(free_count),
    .credit_cap(credit_cap),
    .take_init(take_init_credit),
    .send(send_credit),
    .pending(pending_credit),
    .init_credit(init_credit),
    .due(credit_due)
  );

  // band register to the far ports
  band_register u_band (
    .clk(fclk),
    .reset_n(fclk_reset_n),
    .tx_req_valid_in(tx_req_valid[3:2]),
    .tx_req_data_in(tx_req_data),
    .tx_rsp_valid_in(tx_rsp_valid[3:2]),
    .tx_rsp_data_in(tx_rsp_data),
    .tx_dat_valid_in(tx_dat_valid[3:2]),
    .tx_dat_data_in(tx_dat_data),
    .tx_close_in(tx_close[3:2]),
    .tx_init_in(tx_init),
    .tx_seq_in(tx_seq),
    .tx_mask_in(tx_mask),
    .tx_credit_in(tx_credit),
    .tx_req_valid(far_req_valid),
    .tx_req_data(far_req_data),
    .tx_rsp_valid(far_rsp_valid),
    .tx_rsp_data(far_rsp_data),
    .tx_dat_valid(far_dat_valid),
    .tx_dat_data(far_dat_data),
    .tx_close(far_close),
    .tx_init(far_init),
    .tx_seq(far_seq),
    .tx_mask(far_mask),
    .tx_credit(far_credit)
  );

  // ports, west to east

  d2d_port u_port0 (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk(pclk0),
    .pclk_rst_n(pclk0_rst_n),
    .fdi_lp_valid(fdi0_lp_valid),
    .fdi_lp_data(fdi0_lp_data),
    .fdi_lp_linkerror(fdi0_lp_linkerror),
    .fdi_pl_valid(fdi0_pl_valid),
    .fdi_pl_data(fdi0_pl_data),
    .fdi_pl_link_up(fdi0_pl_link_up),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .tx_req_valid(tx_req_valid[0]),
    .tx_req_data(tx_req_data),
    .tx_rsp_valid(tx_rsp_valid[0]),
    .tx_rsp_data(tx_rsp_data),
    .tx_dat_valid(tx_dat_valid[0]),
    .tx_dat_data(tx_dat_data),
    .tx_close(tx_close[0]),
    .tx_init(tx_init),
    .tx_seq(tx_seq),
    .tx_mask(tx_mask),
    .tx_credit_req(tx_credit[0]),
    .tx_credit_rsp(tx_credit[1]),
    .tx_credit_dat(tx_credit[2]),
    .ctl_flush(ctl_flush[0]),
    .ctl_linkerror(ctl_linkerror[0]),
    .ctl_mask(ctl_mask),
    .ctl_rank(ctl_rank[0]),
    .ctl_size(ctl_size),
    .ctl_push(ctl_push[0]),
    .ctl_tx_done(ctl_tx_done[0]),
    .ctl_tx_done_credit(ctl_tx_done_credit[0]),
    .ctl_tx_idle(ctl_tx_idle[0]),
    .ctl_rx_flit(ctl_rx_flit[0]),
    .ctl_rx_init(ctl_rx_init[0]),
    .ctl_rx_init_mask(ctl_rx_init_mask[0]),
    .ctl_credit_valid(ctl_credit_valid[0]),
    .ctl_credit_req(ctl_credit_req[0]),
    .ctl_credit_rsp(ctl_credit_rsp[0]),
    .ctl_credit_dat(ctl_credit_dat[0]),
    .ctl_link_up(ctl_link_up[0]),
    .ctl_err_seq(ctl_err_seq[0]),
    .ctl_err_mask(ctl_err_mask[0]),
    .ctl_err_format(ctl_err_format[0]),
    .ctl_err_parity(ctl_err_parity[0]),
    .ctl_err_lap(ctl_err_lap[0]),
    .ctl_err_overflow(ctl_err_overflow[0]),
    .rx_req_valid(rx_req_valid[0]),
    .rx_req_data(rx_req_data[0]),
    .rx_rsp_valid(rx_rsp_valid[0]),
    .rx_rsp_data(rx_rsp_data[0]),
    .rx_dat_valid(rx_dat_valid[0]),
    .rx_dat_data(rx_dat_data[0])
  );

  d2d_port u_port1 (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk(pclk1),
    .pclk_rst_n(pclk1_rst_n),
    .fdi_lp_valid(fdi1_lp_valid),
    .fdi_lp_data(fdi1_lp_data),
    .fdi_lp_linkerror(fdi1_lp_linkerror),
    .fdi_pl_valid(fdi1_pl_valid),
    .fdi_pl_data(fdi1_pl_data),
    .fdi_pl_link_up(fdi1_pl_link_up),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .tx_req_valid(tx_req_valid[1]),
    .tx_req_data(tx_req_data),
    .tx_rsp_valid(tx_rsp_valid[1]),
    .tx_rsp_data(tx_rsp_data),
    .tx_dat_valid(tx_dat_valid[1]),
    .tx_dat_data(tx_dat_data),
    .tx_close(tx_close[1]),
    .tx_init(tx_init),
    .tx_seq(tx_seq),
    .tx_mask(tx_mask),
    .tx_credit_req(tx_credit[0]),
    .tx_credit_rsp(tx_credit[1]),
    .tx_credit_dat(tx_credit[2]),
    .ctl_flush(ctl_flush[1]),
    .ctl_linkerror(ctl_linkerror[1]),
    .ctl_mask(ctl_mask),
    .ctl_rank(ctl_rank[1]),
    .ctl_size(ctl_size),
    .ctl_push(ctl_push[1]),
    .ctl_tx_done(ctl_tx_done[1]),
    .ctl_tx_done_credit(ctl_tx_done_credit[1]),
    .ctl_tx_idle(ctl_tx_idle[1]),
    .ctl_rx_flit(ctl_rx_flit[1]),
    .ctl_rx_init(ctl_rx_init[1]),
    .ctl_rx_init_mask(ctl_rx_init_mask[1]),
    .ctl_credit_valid(ctl_credit_valid[1]),
    .ctl_credit_req(ctl_credit_req[1]),
    .ctl_credit_rsp(ctl_credit_rsp[1]),
    .ctl_credit_dat(ctl_credit_dat[1]),
    .ctl_link_up(ctl_link_up[1]),
    .ctl_err_seq(ctl_err_seq[1]),
    .ctl_err_mask(ctl_err_mask[1]),
    .ctl_err_format(ctl_err_format[1]),
    .ctl_err_parity(ctl_err_parity[1]),
    .ctl_err_lap(ctl_err_lap[1]),
    .ctl_err_overflow(ctl_err_overflow[1]),
    .rx_req_valid(rx_req_valid[1]),
    .rx_req_data(rx_req_data[1]),
    .rx_rsp_valid(rx_rsp_valid[1]),
    .rx_rsp_data(rx_rsp_data[1]),
    .rx_dat_valid(rx_dat_valid[1]),
    .rx_dat_data(rx_dat_data[1])
  );

  d2d_port u_port2 (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk(pclk2),
    .pclk_rst_n(pclk2_rst_n),
    .fdi_lp_valid(fdi2_lp_valid),
    .fdi_lp_data(fdi2_lp_data),
    .fdi_lp_linkerror(fdi2_lp_linkerror),
    .fdi_pl_valid(fdi2_pl_valid),
    .fdi_pl_data(fdi2_pl_data),
    .fdi_pl_link_up(fdi2_pl_link_up),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .tx_req_valid(far_req_valid[2]),
    .tx_req_data(far_req_data),
    .tx_rsp_valid(far_rsp_valid[2]),
    .tx_rsp_data(far_rsp_data),
    .tx_dat_valid(far_dat_valid[2]),
    .tx_dat_data(far_dat_data),
    .tx_close(far_close[2]),
    .tx_init(far_init),
    .tx_seq(far_seq),
    .tx_mask(far_mask),
    .tx_credit_req(far_credit[0]),
    .tx_credit_rsp(far_credit[1]),
    .tx_credit_dat(far_credit[2]),
    .ctl_flush(ctl_flush[2]),
    .ctl_linkerror(ctl_linkerror[2]),
    .ctl_mask(ctl_mask),
    .ctl_rank(ctl_rank[2]),
    .ctl_size(ctl_size),
    .ctl_push(ctl_push[2]),
    .ctl_tx_done(ctl_tx_done[2]),
    .ctl_tx_done_credit(ctl_tx_done_credit[2]),
    .ctl_tx_idle(ctl_tx_idle[2]),
    .ctl_rx_flit(ctl_rx_flit[2]),
    .ctl_rx_init(ctl_rx_init[2]),
    .ctl_rx_init_mask(ctl_rx_init_mask[2]),
    .ctl_credit_valid(ctl_credit_valid[2]),
    .ctl_credit_req(ctl_credit_req[2]),
    .ctl_credit_rsp(ctl_credit_rsp[2]),
    .ctl_credit_dat(ctl_credit_dat[2]),
    .ctl_link_up(ctl_link_up[2]),
    .ctl_err_seq(ctl_err_seq[2]),
    .ctl_err_mask(ctl_err_mask[2]),
    .ctl_err_format(ctl_err_format[2]),
    .ctl_err_parity(ctl_err_parity[2]),
    .ctl_err_lap(ctl_err_lap[2]),
    .ctl_err_overflow(ctl_err_overflow[2]),
    .rx_req_valid(rx_req_valid[2]),
    .rx_req_data(rx_req_data[2]),
    .rx_rsp_valid(rx_rsp_valid[2]),
    .rx_rsp_data(rx_rsp_data[2]),
    .rx_dat_valid(rx_dat_valid[2]),
    .rx_dat_data(rx_dat_data[2])
  );

  d2d_port u_port3 (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk(pclk3),
    .pclk_rst_n(pclk3_rst_n),
    .fdi_lp_valid(fdi3_lp_valid),
    .fdi_lp_data(fdi3_lp_data),
    .fdi_lp_linkerror(fdi3_lp_linkerror),
    .fdi_pl_valid(fdi3_pl_valid),
    .fdi_pl_data(fdi3_pl_data),
    .fdi_pl_link_up(fdi3_pl_link_up),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .tx_req_valid(far_req_valid[3]),
    .tx_req_data(far_req_data),
    .tx_rsp_valid(far_rsp_valid[3]),
    .tx_rsp_data(far_rsp_data),
    .tx_dat_valid(far_dat_valid[3]),
    .tx_dat_data(far_dat_data),
    .tx_close(far_close[3]),
    .tx_init(far_init),
    .tx_seq(far_seq),
    .tx_mask(far_mask),
    .tx_credit_req(far_credit[0]),
    .tx_credit_rsp(far_credit[1]),
    .tx_credit_dat(far_credit[2]),
    .ctl_flush(ctl_flush[3]),
    .ctl_linkerror(ctl_linkerror[3]),
    .ctl_mask(ctl_mask),
    .ctl_rank(ctl_rank[3]),
    .ctl_size(ctl_size),
    .ctl_push(ctl_push[3]),
    .ctl_tx_done(ctl_tx_done[3]),
    .ctl_tx_done_credit(ctl_tx_done_credit[3]),
    .ctl_tx_idle(ctl_tx_idle[3]),
    .ctl_rx_flit(ctl_rx_flit[3]),
    .ctl_rx_init(ctl_rx_init[3]),
    .ctl_rx_init_mask(ctl_rx_init_mask[3]),
    .ctl_credit_valid(ctl_credit_valid[3]),
    .ctl_credit_req(ctl_credit_req[3]),
    .ctl_credit_rsp(ctl_credit_rsp[3]),
    .ctl_credit_dat(ctl_credit_dat[3]),
    .ctl_link_up(ctl_link_up[3]),
    .ctl_err_seq(ctl_err_seq[3]),
    .ctl_err_mask(ctl_err_mask[3]),
    .ctl_err_format(ctl_err_format[3]),
    .ctl_err_parity(ctl_err_parity[3]),
    .ctl_err_lap(ctl_err_lap[3]),
    .ctl_err_overflow(ctl_err_overflow[3]),
    .rx_req_valid(rx_req_valid[3]),
    .rx_req_data(rx_req_data[3]),
    .rx_rsp_valid(rx_rsp_valid[3]),
    .rx_rsp_data(rx_rsp_data[3]),
    .rx_dat_valid(rx_dat_valid[3]),
    .rx_dat_data(rx_dat_data[3])
  );

endmodule
