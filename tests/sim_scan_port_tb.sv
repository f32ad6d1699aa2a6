`timescale 1ns/1ps

module sim_scan_port_tb;

  // shift runs at 200 MHz on every clock port
  localparam real PERIOD_NS = 5.0;
  localparam real PCLK_PHASE_NS = 1.7;

  logic         fclk = 1'b0;
  logic         pclk = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [1:0]   done;
  logic [1:0]   failed;

  logic [127:0] tx_req_data;
  logic [63:0]  tx_rsp_data;
  logic [511:0] tx_dat_data;
  logic [255:0] fdi_pl_data;
  logic [7:0]   tx_seq;
  logic [3:0]   tx_mask;
  logic [23:0]  tx_credit;
  logic [14:0]  controls;

  initial forever #(PERIOD_NS / 2.0) fclk = ~fclk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // functional inputs change every cycle, which shift must ignore
  always @(posedge fclk) begin
    tx_req_data <= {4{$urandom}};
    tx_rsp_data <= {2{$urandom}};
    tx_dat_data <= {16{$urandom}};
    fdi_pl_data <= {8{$urandom}};
    tx_seq <= 8'($urandom);
    tx_mask <= 4'($urandom);
    tx_credit <= 24'($urandom);
    controls <= 15'($urandom);
  end

  d2d_port dut (
    .fclk(fclk),
    .fclk_rst_n(1'b1),
    .pclk(pclk),
    .pclk_rst_n(1'b1),
    .fdi_lp_valid(),
    .fdi_lp_data(),
    .fdi_lp_linkerror(),
    .fdi_pl_valid(controls[0]),
    .fdi_pl_data(fdi_pl_data),
    .fdi_pl_link_up(controls[1]),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_req_valid(controls[2]),
    .tx_req_data(tx_req_data),
    .tx_rsp_valid(controls[3]),
    .tx_rsp_data(tx_rsp_data),
    .tx_dat_valid(controls[4]),
    .tx_dat_data(tx_dat_data),
    .tx_close(controls[5]),
    .tx_init(controls[6]),
    .tx_seq(tx_seq),
    .tx_mask(tx_mask),
    .tx_credit_req(tx_credit[7:0]),
    .tx_credit_rsp(tx_credit[15:8]),
    .tx_credit_dat(tx_credit[23:16]),
    .ctl_flush(controls[7]),
    .ctl_linkerror(controls[8]),
    .ctl_mask(tx_mask),
    .ctl_rank(controls[10:9]),
    .ctl_size(controls[13:11]),
    .ctl_push(controls[14]),
    .ctl_tx_done(),
    .ctl_tx_done_credit(),
    .ctl_tx_idle(),
    .ctl_rx_flit(),
    .ctl_rx_init(),
    .ctl_rx_init_mask(),
    .ctl_credit_valid(),
    .ctl_credit_req(),
    .ctl_credit_rsp(),
    .ctl_credit_dat(),
    .ctl_link_up(),
    .ctl_err_seq(),
    .ctl_err_mask(),
    .ctl_err_format(),
    .ctl_err_parity(),
    .ctl_err_lap(),
    .ctl_err_overflow(),
    .rx_req_valid(),
    .rx_req_data(),
    .rx_rsp_valid(),
    .rx_rsp_data(),
    .rx_dat_valid(),
    .rx_dat_data()
  );

  // chain 0 on fclk, chain 1 on pclk
  scan_chain_check #(.INDEX(0)) u_chain0 (
    .clock(fclk),
    .start(start),
    .scan_out(scan_out[0]),
    .scan_in(scan_in[0]),
    .done(done[0]),
    .failed(failed[0])
  );

  scan_chain_check #(.INDEX(1)) u_chain1 (
    .clock(pclk),
    .start(start),
    .scan_out(scan_out[1]),
    .scan_in(scan_in[1]),
    .done(done[1]),
    .failed(failed[1])
  );

  initial begin
    int limit_cycles;

    limit_cycles = 100000;
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    repeat (4) @(posedge fclk);
    start = 1'b1;
    fork
      wait (&done);
      begin
        repeat (limit_cycles) @(posedge fclk);
        $display("SCAN chains still shifting after %0d cycles", limit_cycles);
      end
    join_any
    if (&done && !(|failed)) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
