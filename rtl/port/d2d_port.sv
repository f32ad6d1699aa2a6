module d2d_port #(
  parameter int FIFO_DEPTH = 3
) (
  input  logic         fclk,
  input  logic         fclk_rst_n,
  input  logic         pclk,
  input  logic         pclk_rst_n,

  output logic         fdi_lp_valid,
  output logic [255:0] fdi_lp_data,
  output logic         fdi_lp_linkerror,
  input  logic         fdi_pl_valid,
  input  logic [255:0] fdi_pl_data,
  input  logic         fdi_pl_link_up,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic         tx_req_valid,
  input  logic [127:0] tx_req_data,
  input  logic         tx_rsp_valid,
  input  logic [63:0]  tx_rsp_data,
  input  logic         tx_dat_valid,
  input  logic [511:0] tx_dat_data,
  input  logic         tx_close,
  input  logic         tx_init,
  input  logic [7:0]   tx_seq,
  input  logic [3:0]   tx_mask,
  input  logic [7:0]   tx_credit_req,
  input  logic [7:0]   tx_credit_rsp,
  input  logic [7:0]   tx_credit_dat,

  input  logic         ctl_flush,
  input  logic         ctl_linkerror,
  input  logic [3:0]   ctl_mask,
  input  logic [1:0]   ctl_rank,
  input  logic [2:0]   ctl_size,
  input  logic         ctl_push,

  output logic         ctl_tx_done,
  output logic         ctl_tx_done_credit,
  output logic         ctl_tx_idle,
  output logic         ctl_rx_flit,
  output logic         ctl_rx_init,
  output logic [3:0]   ctl_rx_init_mask,
  output logic         ctl_credit_valid,
  output logic [7:0]   ctl_credit_req,
  output logic [7:0]   ctl_credit_rsp,
  output logic [7:0]   ctl_credit_dat,
  output logic         ctl_link_up,
  output logic         ctl_err_seq,
  output logic         ctl_err_mask,
  output logic         ctl_err_format,
  output logic         ctl_err_parity,
  output logic         ctl_err_lap,
  output logic         ctl_err_overflow,

  output logic         rx_req_valid,
  output logic [127:0] rx_req_data,
  output logic         rx_rsp_valid,
  output logic [63:0]  rx_rsp_data,
  output logic         rx_dat_valid,
  output logic [511:0] rx_dat_data
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic fclk_reset_n;
  logic pclk_reset_n;

  reset_sync u_fclk_reset_sync (
    .clk(fclk),
    .rst_n(fclk_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(fclk_reset_n)
  );

  reset_sync u_pclk_reset_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(pclk_reset_n)
  );

  // control input register
  logic       flush;
  logic       linkerror;
  logic [3:0] port_set;
  logic [1:0] rank;
  logic [2:0] size;
  logic       push;

  always_ff @(posedge fclk) begin
    if (!fclk_reset_n) begin
      flush <= 1'b1;
      linkerror <= 1'b1;
      push <= 1'b0;
    end else begin
      flush <= ctl_flush;
      linkerror <= ctl_linkerror;
      push <= ctl_push;
    end
  end

  always_ff @(posedge fclk) begin
    port_set <= ctl_mask;
    rank <= ctl_rank;
    size <= ctl_size;
  end

  // transmit
  logic         tx_beat_valid;
  logic [255:0] tx_beat_data;
  logic         tx_done;
  logic         tx_done_credit;
  logic         tx_write_running;
  logic         tx_read_valid;
  logic         tx_read_lap_error;
  logic         tx_read_running;
  logic         tx_read_seen_writer;

  port_packer u_packer (
    .clk(fclk),
    .rst_n(fclk_reset_n),
    .scan_en(scan_en),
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
    .tx_credit_req(tx_credit_req),
    .tx_credit_rsp(tx_credit_rsp),
    .tx_credit_dat(tx_credit_dat),
    .flush(flush),
    .fifo_running(tx_write_running),
    .beat_valid(tx_beat_valid),
    .beat_data(tx_beat_data),
    .tx_done(tx_done),
    .tx_done_credit(tx_done_credit),
    .tx_idle(ctl_tx_idle)
  );

  // verilator lint_off PINCONNECTEMPTY
  meso_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(256)
  ) u_tx_fifo (
    .scan_en(scan_en),
    .write_clk(fclk),
    .write_rst_n(fclk_reset_n),
    .write_valid(tx_beat_valid),
    .write_data(tx_beat_data),
    .write_running(tx_write_running),
    .write_seen_reader(),
    .read_clk(pclk),
    .read_rst_n(pclk_reset_n),
    .read_valid(tx_read_valid),
    .read_data(fdi_lp_data),
    .read_lap_error(tx_read_lap_error),
    .read_running(tx_read_running),
    .read_seen_writer(tx_read_seen_writer)
  );
  // verilator lint_on PINCONNECTEMPTY

  // FDI input register
  logic         pl_valid;
  logic [255:0] pl_data;
  logic         pclk_link_up;

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      pl_valid <= 1'b0;
    end else begin
      pl_valid <= fdi_pl_valid;
    end
  end

  always_ff @(posedge pclk) begin
    pl_data <= fdi_pl_data;
  end

  // receive
  logic         rx_write_seen_reader;
  logic         rx_read_valid;
  logic [255:0] rx_read_data;
  logic         rx_read_lap_error;
  logic         rx_read_running;
  logic         link_up;
  logic         link_run;
  logic         err_lap;

  // verilator lint_off PINCONNECTEMPTY
  meso_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(256)
  ) u_rx_fifo (
    .scan_en(scan_en),
    .write_clk(pclk),
    .write_rst_n(pclk_reset_n),
    .write_valid(pl_valid && pclk_link_up),
    .write_data(pl_data),
    .write_running(),
    .write_seen_reader(rx_write_seen_reader),
    .read_clk(fclk),
    .read_rst_n(fclk_reset_n),
    .read_valid(rx_read_valid),
    .read_data(rx_read_data),
    .read_lap_error(rx_read_lap_error),
    .read_running(rx_read_running),
    .read_seen_writer()
  );
  // verilator lint_on PINCONNECTEMPTY

  logic rx_flit;
  logic rx_init;
  logic credit_valid;
  logic err_seq;
  logic err_mask;
  logic err_format;
  logic err_parity;
  logic err_overflow;
  logic req_valid;
  logic rsp_valid;
  logic dat_valid;

  port_unpacker u_unpacker (
    .clk(fclk),
    .rst_n(fclk_reset_n),
    .scan_en(scan_en),
    .beat_valid(rx_read_valid),
    .beat_data(rx_read_data),
    .link_run(link_run),
    .flush(flush),
    .port_set(port_set),
    .rank(rank),
    .size(size),
    .push(push),
    .rx_flit(rx_flit),
    .rx_init(rx_init),
    .rx_init_mask(ctl_rx_init_mask),
    .credit_valid(credit_valid),
    .credit_req(ctl_credit_req),
    .credit_rsp(ctl_credit_rsp),
    .credit_dat(ctl_credit_dat),
    .err_seq(err_seq),
    .err_mask(err_mask),
    .err_format(err_format),
    .err_parity(err_parity),
    .err_overflow(err_overflow),
    .rx_req_valid(req_valid),
    .rx_req_data(rx_req_data),
    .rx_rsp_valid(rsp_valid),
    .rx_rsp_data(rx_rsp_data),
    .rx_dat_valid(dat_valid),
    .rx_dat_data(rx_dat_data)
  );

  // link status and link error
  logic lp_linkerror;

  port_link_ctrl u_link_ctrl (
    .fclk(fclk),
    .fclk_rst_n(fclk_reset_n),
    .pclk(pclk),
    .pclk_rst_n(pclk_reset_n),
    .pl_link_up(fdi_pl_link_up),
    .linkerror(linkerror),
    .tx_write_running(tx_write_running),
    .rx_read_running(rx_read_running),
    .rx_lap_error(rx_read_lap_error),
    .link_up(link_up),
    .link_run(link_run),
    .err_lap(err_lap),
    .tx_read_running(tx_read_running),
    .tx_read_seen_writer(tx_read_seen_writer),
    .tx_lap_error(tx_read_lap_error),
    .rx_write_seen_reader(rx_write_seen_reader),
    .pclk_link_up(pclk_link_up),
    .lp_linkerror(lp_linkerror)
  );

  // outputs that carry a valid or a link error take their reset value without a clock edge
  assign fdi_lp_valid = tx_read_valid && pclk_reset_n;
  assign fdi_lp_linkerror = lp_linkerror || !pclk_reset_n;

  assign ctl_tx_done = tx_done && fclk_reset_n;
  assign ctl_tx_done_credit = tx_done_credit && fclk_reset_n;
  assign ctl_rx_flit = rx_flit && fclk_reset_n;
  assign ctl_rx_init = rx_init && fclk_reset_n;
  assign ctl_credit_valid = credit_valid && fclk_reset_n;
  assign ctl_link_up = link_up && fclk_reset_n;
  assign ctl_err_seq = err_seq && fclk_reset_n;
  assign ctl_err_mask = err_mask && fclk_reset_n;
  assign ctl_err_format = err_format && fclk_reset_n;
  assign ctl_err_parity = err_parity && fclk_reset_n;
  assign ctl_err_lap = err_lap && fclk_reset_n;
  assign ctl_err_overflow = err_overflow && fclk_reset_n;
  assign rx_req_valid = req_valid && fclk_reset_n;
  assign rx_rsp_valid = rsp_valid && fclk_reset_n;
  assign rx_dat_valid = dat_valid && fclk_reset_n;

endmodule
