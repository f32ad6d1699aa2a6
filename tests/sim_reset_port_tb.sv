`timescale 1ns/1ps

module sim_reset_port_tb;

  localparam real PERIOD_NS = 1.0;

  // minimum reset lengths of the specification
  localparam int FCLK_RESET_CYCLES = 8;
  localparam int PCLK_RESET_CYCLES = 8;

  localparam int CONTROLS = 18;

  int           samples = 0;
  int           unknown = 0;
  int           reported = 0;
  real          check_from_ns;
  logic         checking = 1'b0;
  logic [CONTROLS-1:0] toggled = '0;
  logic [CONTROLS-1:0] last_controls;

  logic         fclk = 1'b0;
  logic         pclk = 1'b0;
  logic         fclk_rst_n = 1'b1;
  logic         pclk_rst_n = 1'b1;
  logic [255:0] fdi_pl_data;
  logic [255:0] fdi_lp_data;
  logic [1:0]   scan_out;
  logic         ctl_flush = 1'b1;
  logic         ctl_linkerror = 1'b1;

  logic         fdi_lp_valid;
  logic         fdi_lp_linkerror;
  logic         ctl_tx_done;
  logic         ctl_tx_done_credit;
  logic         ctl_tx_idle;
  logic         ctl_rx_flit;
  logic         ctl_rx_init;
  logic [3:0]   ctl_rx_init_mask;
  logic         ctl_credit_valid;
  logic [7:0]   ctl_credit_req;
  logic [7:0]   ctl_credit_rsp;
  logic [7:0]   ctl_credit_dat;
  logic         ctl_link_up;
  logic [5:0]   ctl_errors;
  logic         rx_req_valid;
  logic [127:0] rx_req_data;
  logic         rx_rsp_valid;
  logic [63:0]  rx_rsp_data;
  logic         rx_dat_valid;
  logic [511:0] rx_dat_data;

  logic [CONTROLS-1:0] controls;
  string        control_names [CONTROLS] = '{
    "fdi_lp_valid", "fdi_lp_linkerror", "ctl_tx_done", "ctl_tx_done_credit", "ctl_tx_idle",
    "ctl_rx_flit", "ctl_rx_init", "ctl_credit_valid", "ctl_link_up",
    "ctl_err_seq", "ctl_err_mask", "ctl_err_format", "ctl_err_parity", "ctl_err_lap", "ctl_err_overflow",
    "rx_req_valid", "rx_rsp_valid", "rx_dat_valid"};

  initial forever #(PERIOD_NS / 2.0) fclk = ~fclk;

  initial begin
    #0.35;
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge pclk) fdi_pl_data <= {8{$urandom}};

  d2d_port dut (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk(pclk),
    .pclk_rst_n(pclk_rst_n),
    .fdi_lp_valid(fdi_lp_valid),
    .fdi_lp_data(fdi_lp_data),
    .fdi_lp_linkerror(fdi_lp_linkerror),
    .fdi_pl_valid(1'b0),
    .fdi_pl_data(fdi_pl_data),
    .fdi_pl_link_up(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .tx_req_valid(1'b0),
    .tx_req_data('0),
    .tx_rsp_valid(1'b0),
    .tx_rsp_data('0),
    .tx_dat_valid(1'b0),
    .tx_dat_data('0),
    .tx_close(1'b0),
    .tx_init(1'b0),
    .tx_seq(8'd0),
    .tx_mask(4'h1),
    .tx_credit_req(8'd0),
    .tx_credit_rsp(8'd0),
    .tx_credit_dat(8'd0),
    .ctl_flush(ctl_flush),
    .ctl_linkerror(ctl_linkerror),
    .ctl_mask(4'h1),
    .ctl_rank(2'd0),
    .ctl_size(3'd1),
    .ctl_push(1'b0),
    .ctl_tx_done(ctl_tx_done),
    .ctl_tx_done_credit(ctl_tx_done_credit),
    .ctl_tx_idle(ctl_tx_idle),
    .ctl_rx_flit(ctl_rx_flit),
    .ctl_rx_init(ctl_rx_init),
    .ctl_rx_init_mask(ctl_rx_init_mask),
    .ctl_credit_valid(ctl_credit_valid),
    .ctl_credit_req(ctl_credit_req),
    .ctl_credit_rsp(ctl_credit_rsp),
    .ctl_credit_dat(ctl_credit_dat),
    .ctl_link_up(ctl_link_up),
    .ctl_err_seq(ctl_errors[0]),
    .ctl_err_mask(ctl_errors[1]),
    .ctl_err_format(ctl_errors[2]),
    .ctl_err_parity(ctl_errors[3]),
    .ctl_err_lap(ctl_errors[4]),
    .ctl_err_overflow(ctl_errors[5]),
    .rx_req_valid(rx_req_valid),
    .rx_req_data(rx_req_data),
    .rx_rsp_valid(rx_rsp_valid),
    .rx_rsp_data(rx_rsp_data),
    .rx_dat_valid(rx_dat_valid),
    .rx_dat_data(rx_dat_data)
  );

  assign controls = {rx_dat_valid, rx_rsp_valid, rx_req_valid, ctl_errors, ctl_link_up, ctl_credit_valid,
                     ctl_rx_init, ctl_rx_flit, ctl_tx_idle, ctl_tx_done_credit, ctl_tx_done,
                     fdi_lp_linkerror, fdi_lp_valid};

  task automatic fclk_reset(input int cycles);
    fclk_rst_n = 1'b0;
    repeat (cycles) @(posedge fclk);
    #0.3;
    fclk_rst_n = 1'b1;
  endtask

  task automatic pclk_reset(input int cycles);
    pclk_rst_n = 1'b0;
    repeat (cycles) @(posedge pclk);
    #0.3;
    pclk_rst_n = 1'b1;
  endtask

  // every control output is sampled four times a cycle once the resets have ended
  initial begin
    wait (checking);
    #0.13;
    forever begin
      samples++;
      if (samples > 1) toggled |= controls ^ last_controls;
      last_controls = controls;
      if ($isunknown(controls)) begin
        unknown++;
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          if ($isunknown(controls[bit_index]) && reported < 20) begin
            $display("RESET %0s is %b at %.2f ns", control_names[bit_index], controls[bit_index], $realtime);
            reported++;
          end
        end
      end
      #(PERIOD_NS / 4.0);
    end
  end

  initial begin
    // every flop starts unknown, with the clocks running
    #5.37;
    fork
      fclk_reset(FCLK_RESET_CYCLES);
      pclk_reset(PCLK_RESET_CYCLES);
    join
    check_from_ns = $realtime;
    checking = 1'b1;

    // the top lets the link run, then each reset comes alone
    #20.1;
    ctl_flush = 1'b0;
    ctl_linkerror = 1'b0;
    #100.1;
    fclk_reset(FCLK_RESET_CYCLES);
    #60.1;
    pclk_reset(PCLK_RESET_CYCLES);
    #60.1;

    $display("RESET port: %0d samples of %0d control outputs from %.2f ns, %0d with an unknown value",
             samples, CONTROLS, check_from_ns, unknown);
    $display("RESET note: %0d of %0d data output bits unknown at the end", $countbits({fdi_lp_data,
             rx_req_data, rx_rsp_data, rx_dat_data, ctl_rx_init_mask, ctl_credit_req, ctl_credit_rsp,
             ctl_credit_dat}, 'x, 'z), 256 + 128 + 64 + 512 + 4 + 24);
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (toggled[bit_index] === 1'b1) $display("RESET note: %0s changed while checked", control_names[bit_index]);
    end
    if (unknown == 0 && samples > 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
