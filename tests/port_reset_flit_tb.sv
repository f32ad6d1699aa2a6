`timescale 1ns/1ps

module port_reset_flit_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int  DEPTHS[2] = '{3, 6};
  localparam int  PHASES_PS[4] = '{0, 250, 500, 750};
  localparam int  PCLK_RESET_CYCLES = 8;
  localparam int  RESUME_CYCLES = 100;

  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic fclk_rst_n = 1'b0;
  int   phase_ps = 0;
  int   failures = 0;
  int   resets = 0;

  initial forever #(PERIOD_NS / 2.0) fclk = ~fclk;

  // pclk at the chosen phase after fclk; phase 0 waits a whole period so that
  // both edges are timed events of the same step
  initial begin
    int applied;
    forever begin
      @(posedge fclk);
      applied = phase_ps;
      if (applied == 0) #(PERIOD_NS);
      else #(applied / 1000.0);
      while (applied == phase_ps) begin
        pclk = 1'b1;
        #(PERIOD_NS / 2.0);
        pclk = 1'b0;
        #(PERIOD_NS / 2.0);
      end
    end
  end

  function automatic void fail(string message);
    if (failures < 20) $display("FAIL at %0.3f ns: %s", $realtime, message);
    failures++;
  endfunction

  for (genvar index = 0; index < 2; index++) begin : g_depth
    localparam int DEPTH = DEPTHS[index];

    logic         pclk_rst_n = 1'b0;
    logic         tx_req_valid = 1'b0;
    logic         tx_close = 1'b0;
    logic [7:0]   tx_seq = '0;
    logic         ctl_flush = 1'b1;

    logic         ctl_tx_done, ctl_tx_done_credit, ctl_tx_idle;
    logic         ctl_rx_flit, ctl_rx_init;
    logic [3:0]   ctl_rx_init_mask;
    logic         ctl_credit_valid;
    logic [7:0]   ctl_credit_req, ctl_credit_rsp, ctl_credit_dat;
    logic         ctl_link_up;
    logic         ctl_err_seq, ctl_err_mask, ctl_err_format, ctl_err_parity, ctl_err_lap, ctl_err_overflow;
    logic         rx_req_valid, rx_rsp_valid, rx_dat_valid;
    logic [127:0] rx_req_data;
    logic [63:0]  rx_rsp_data;
    logic [511:0] rx_dat_data;
    logic         lp_valid, lp_linkerror;
    logic [255:0] lp_data;
    logic [1:0]   scan_out;

    d2d_port #(.FIFO_DEPTH(DEPTH)) u_port (
      .fclk(fclk),
      .fclk_rst_n(fclk_rst_n),
      .pclk(pclk),
      .pclk_rst_n(pclk_rst_n),
      .fdi_lp_valid(lp_valid),
      .fdi_lp_data(lp_data),
      .fdi_lp_linkerror(lp_linkerror),
      .fdi_pl_valid(1'b0),
      .fdi_pl_data(256'b0),
      .fdi_pl_link_up(1'b1),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(2'b0),
      .scan_out(scan_out),
      .tx_req_valid(tx_req_valid),
      .tx_req_data({120'b0, tx_seq}),
      .tx_rsp_valid(1'b0),
      .tx_rsp_data(64'b0),
      .tx_dat_valid(1'b0),
      .tx_dat_data(512'b0),
      .tx_close(tx_close),
      .tx_init(1'b0),
      .tx_seq(tx_seq),
      .tx_mask(4'b0001),
      .tx_credit_req(8'd0),
      .tx_credit_rsp(8'd0),
      .tx_credit_dat(8'd0),
      .ctl_flush(ctl_flush),
      .ctl_linkerror(1'b0),
      .ctl_mask(4'b0001),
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
      .ctl_err_seq(ctl_err_seq),
      .ctl_err_mask(ctl_err_mask),
      .ctl_err_format(ctl_err_format),
      .ctl_err_parity(ctl_err_parity),
      .ctl_err_lap(ctl_err_lap),
      .ctl_err_overflow(ctl_err_overflow),
      .rx_req_valid(rx_req_valid),
      .rx_req_data(rx_req_data),
      .rx_rsp_valid(rx_rsp_valid),
      .rx_rsp_data(rx_rsp_data),
      .rx_dat_valid(rx_dat_valid),
      .rx_dat_data(rx_dat_data)
    );

    // one-request flits into every free flit buffer, as the top deals them
    // while the port is in the set
    int outstanding = 0;

    always @(posedge fclk) begin
      if (!fclk_rst_n || ctl_flush) begin
        outstanding = 0;
        tx_req_valid <= 1'b0;
        tx_close <= 1'b0;
      end else begin
        if (ctl_tx_done) outstanding--;
        if (outstanding < 2) begin
          outstanding++;
          tx_req_valid <= 1'b1;
          tx_close <= 1'b1;
          tx_seq <= tx_seq + 8'd1;
        end else begin
          tx_req_valid <= 1'b0;
          tx_close <= 1'b0;
        end
      end
    end

    // Bursts of lp_valid carry whole flits: each starts with a header, every
    // eighth beat is one, and only a pclk reset ends a burst early. Beats 1 to 7
    // of these flits are null slots, so no other beat passes for a header.
    logic judging = 1'b0;
    logic reported = 1'b0;
    int   burst_beats = 0;
    int   flit_beat = 0;
    int   whole_flits = 0;

    function automatic logic flit_header(logic [255:0] beat);
      return beat[12:9] == 4'b0001 && beat[18:16] == 3'd1 && beat[0] == 1'b0;
    endfunction

    always @(posedge pclk) begin
      #0.02;
      if (lp_valid) begin
        if (judging && burst_beats % 8 == 0 && !flit_header(lp_data) && !reported) begin
          fail($sformatf("depth %0d phase %0d ps: beat %0d of a burst of lp_valid is no flit header, with lp_linkerror %b",
                         DEPTH, phase_ps, burst_beats, lp_linkerror));
          reported = 1'b1;
        end
        flit_beat = flit_header(lp_data) ? 0 : flit_beat + 1;
        if (flit_beat == 7) whole_flits++;
        burst_beats++;
      end else begin
        if (judging && pclk_rst_n && burst_beats % 8 != 0 && !reported)
          fail($sformatf("depth %0d phase %0d ps: lp_valid for %0d cycles, not whole flits, with lp_linkerror %b",
                         DEPTH, phase_ps, burst_beats, lp_linkerror));
        burst_beats = 0;
        flit_beat = 0;
        reported = 1'b0;
      end
    end

    task automatic reset_at(int beat);
      int cycles;
      int flits;
      cycles = 0;
      do begin
        @(posedge pclk);
        #0.02;
        cycles++;
      end while (!(lp_valid && flit_beat == beat) && cycles < 200);
      if (!(lp_valid && flit_beat == beat)) fail($sformatf("depth %0d: no flit at beat %0d", DEPTH, beat));
      #(PERIOD_NS * 0.21);
      pclk_rst_n = 1'b0;
      repeat (PCLK_RESET_CYCLES) @(posedge pclk);
      #(PERIOD_NS * 0.23);
      pclk_rst_n = 1'b1;
      resets++;

      // the FIFOs restart and flits flow again
      flits = whole_flits;
      cycles = 0;
      while (whole_flits < flits + 2 && cycles < RESUME_CYCLES) begin
        @(posedge pclk);
        cycles++;
      end
      if (whole_flits < flits + 2)
        fail($sformatf("depth %0d phase %0d ps: no flits within %0d cycles of a pclk reset at beat %0d", DEPTH,
                       phase_ps, RESUME_CYCLES, beat));
    endtask

    task automatic run_phase(int step);
      judging = 1'b1;
      for (int beat = 0; beat < 8; beat++) reset_at((beat + step) % 8);
      judging = 1'b0;
    endtask
  end

  initial begin
    foreach (PHASES_PS[step]) begin
      fclk_rst_n = 1'b0;
      g_depth[0].pclk_rst_n = 1'b0;
      g_depth[1].pclk_rst_n = 1'b0;
      g_depth[0].ctl_flush = 1'b1;
      g_depth[1].ctl_flush = 1'b1;
      repeat (10) @(posedge fclk);
      phase_ps = PHASES_PS[step];
      repeat (10) @(posedge fclk);
      #(PERIOD_NS * 0.23);
      fclk_rst_n = 1'b1;
      g_depth[0].pclk_rst_n = 1'b1;
      g_depth[1].pclk_rst_n = 1'b1;
      repeat (60) @(posedge fclk);
      g_depth[0].ctl_flush = 1'b0;
      g_depth[1].ctl_flush = 1'b0;
      repeat (40) @(posedge fclk);
      fork
        g_depth[0].run_phase(step);
        g_depth[1].run_phase(step);
      join
    end
    $display("%0d pclk resets, %0d failures", resets, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 100000);
    $display("watchdog: pclk reset test still running");
    $display("FAIL");
    $finish;
  end

endmodule
