`timescale 1ns/1ps

module fifo_depth_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int  STEP_PS = 50;
  localparam int  STEPS = 20;
  localparam int  FLITS = 6;
  localparam int  DEPTHS[2] = '{3, 6};

  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic fclk_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  int   phase_ps = 0;
  int   passed = 0;
  int   failed = 0;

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

  function automatic logic [63:0] advance(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  for (genvar index = 0; index < 2; index++) begin : g_depth
    localparam int DEPTH = DEPTHS[index];

    logic         tx_req_valid = 1'b0;
    logic [127:0] tx_req_data = '0;
    logic         tx_rsp_valid = 1'b0;
    logic [63:0]  tx_rsp_data = '0;
    logic         tx_dat_valid = 1'b0;
    logic [511:0] tx_dat_data = '0;
    logic         tx_close = 1'b0;
    logic         tx_init = 1'b0;
    logic [7:0]   tx_seq = '0;
    logic [3:0]   tx_mask = '0;
    logic [7:0]   tx_credit_req = '0;
    logic [7:0]   tx_credit_rsp = '0;
    logic [7:0]   tx_credit_dat = '0;
    logic         ctl_flush = 1'b1;
    logic         ctl_push = 1'b0;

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
    logic         link_up = 1'b0;
    int           retrain = 0;
    logic [1:0]   scan_out;

    d2d_port #(.FIFO_DEPTH(DEPTH)) u_port (
      .fclk(fclk),
      .fclk_rst_n(fclk_rst_n),
      .pclk(pclk),
      .pclk_rst_n(pclk_rst_n),
      .fdi_lp_valid(lp_valid),
      .fdi_lp_data(lp_data),
      .fdi_lp_linkerror(lp_linkerror),
      .fdi_pl_valid(lp_valid),
      .fdi_pl_data(lp_data),
      .fdi_pl_link_up(link_up),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(2'b0),
      .scan_out(scan_out),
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
      .ctl_flush(ctl_flush),
      .ctl_linkerror(1'b0),
      .ctl_mask(4'b0001),
      .ctl_rank(2'd0),
      .ctl_size(3'd1),
      .ctl_push(ctl_push),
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

    // loopback link: down while the port raises lp_linkerror and for 20 cycles after
    always @(posedge pclk) begin
      if (lp_linkerror) begin
        retrain <= 20;
        link_up <= 1'b0;
      end else if (retrain != 0) begin
        retrain <= retrain - 1;
      end else begin
        link_up <= 1'b1;
      end
    end

    // checks while a case runs
    logic  checking = 1'b0;
    logic  running = 1'b0;
    int    errors = 0;
    string first_error = "";

    function automatic void fail(string message);
      if (errors == 0) first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      errors++;
    endfunction

    always @(posedge fclk) begin
      if (checking && {ctl_err_seq, ctl_err_mask, ctl_err_format, ctl_err_parity, ctl_err_lap, ctl_err_overflow} != 0)
        fail($sformatf("error flags %b", {ctl_err_seq, ctl_err_mask, ctl_err_format, ctl_err_parity,
                                          ctl_err_lap, ctl_err_overflow}));
      if (running && !ctl_link_up) fail("ctl_link_up fell");
    end

    always @(posedge pclk) if (running && lp_linkerror) fail("fdi_lp_linkerror rose");

    // expected messages, two of each channel per flit
    logic [127:0] sent_req[FLITS][2];
    logic [63:0]  sent_rsp[FLITS][2];
    logic [511:0] sent_dat[FLITS][2];
    logic [23:0]  sent_credit[FLITS];
    int           received_flits = 0;
    int           received_inits = 0;
    int           pushes = 0;
    int           got_req = 0;
    int           got_rsp = 0;
    int           got_dat = 0;
    int           got_credit = 0;
    int           tx_outstanding = 0;

    always @(posedge fclk) begin
      if (running) begin
        if (ctl_rx_init) begin
          received_inits++;
          if (ctl_rx_init_mask != 4'b0001) fail($sformatf("init mask %b", ctl_rx_init_mask));
        end
        if (ctl_rx_flit) received_flits++;
        if (ctl_tx_done) tx_outstanding--;
        // the init flit reports its credits too, which are zero
        if (ctl_credit_valid && {ctl_credit_dat, ctl_credit_rsp, ctl_credit_req} == 0 && got_credit == 0) begin
        end else if (ctl_credit_valid && got_credit < FLITS) begin
          if ({ctl_credit_dat, ctl_credit_rsp, ctl_credit_req} != sent_credit[got_credit])
            fail($sformatf("credits of flit %0d: %h, expected %h", got_credit,
                           {ctl_credit_dat, ctl_credit_rsp, ctl_credit_req}, sent_credit[got_credit]));
          got_credit++;
        end
        if (rx_req_valid) begin
          if (got_req >= 2 * FLITS || rx_req_data != sent_req[got_req / 2][got_req % 2])
            fail($sformatf("request %0d wrong or extra", got_req));
          got_req++;
        end
        if (rx_rsp_valid) begin
          if (got_rsp >= 2 * FLITS || rx_rsp_data != sent_rsp[got_rsp / 2][got_rsp % 2])
            fail($sformatf("response %0d wrong or extra", got_rsp));
          got_rsp++;
        end
        if (rx_dat_valid) begin
          if (got_dat >= 2 * FLITS || rx_dat_data != sent_dat[got_dat / 2][got_dat % 2])
            fail($sformatf("line %0d wrong or extra", got_dat));
          got_dat++;
        end
      end
    end

    // push every queued flit, two cycles apart as the top does
    int push_gap = 0;

    always @(posedge fclk) begin
      ctl_push <= 1'b0;
      if (push_gap != 0) push_gap--;
      if (running && received_flits > pushes && push_gap == 0) begin
        ctl_push <= 1'b1;
        pushes++;
        push_gap = 1;
      end
    end

    task automatic close_flit(logic init, logic [7:0] sequence_number, logic [23:0] credits);
      tx_close <= 1'b1;
      tx_init <= init;
      tx_seq <= sequence_number;
      tx_mask <= 4'b0001;
      {tx_credit_dat, tx_credit_rsp, tx_credit_req} <= credits;
      tx_outstanding++;
    endtask

    task automatic idle_inputs();
      tx_req_valid <= 1'b0;
      tx_rsp_valid <= 1'b0;
      tx_dat_valid <= 1'b0;
      tx_close <= 1'b0;
      tx_init <= 1'b0;
    endtask

    task automatic wait_free_buffer();
      int cycles;
      cycles = 0;
      while (tx_outstanding >= 2 && cycles < 200) begin
        @(posedge fclk);
        cycles++;
      end
      if (tx_outstanding >= 2) fail("flit buffers never freed");
    endtask

    task automatic run_case(input int step, input logic [63:0] seed, output logic pass);
      int cycles;
      logic [63:0] state;
      state = seed;
      errors = 0;
      first_error = "";
      received_flits = 0;
      received_inits = 0;
      pushes = 0;
      got_req = 0;
      got_rsp = 0;
      got_dat = 0;
      got_credit = 0;
      tx_outstanding = 0;

      // link and fifo start
      cycles = 0;
      while (!ctl_link_up && cycles < 400) begin
        @(posedge fclk);
        cycles++;
      end
      if (!ctl_link_up) fail("ctl_link_up never rose");
      repeat (4) @(posedge fclk);
      checking <= 1'b1;
      ctl_flush <= 1'b0;
      repeat (2) @(posedge fclk);
      running = 1'b1;

      // init flit, then data flits of two messages per channel
      close_flit(1'b1, 8'd0, 24'h0);
      @(posedge fclk);
      idle_inputs();
      for (int flit = 0; flit < FLITS; flit++) begin
        for (int half = 0; half < 2; half++) begin
          state = advance(state);
          sent_req[flit][half] = {state, ~state};
          state = advance(state);
          sent_rsp[flit][half] = state;
          for (int word = 0; word < 8; word++) begin
            state = advance(state);
            sent_dat[flit][half][64*word +: 64] = state;
          end
        end
        state = advance(state);
        sent_credit[flit] = state[23:0];
        wait_free_buffer();
        for (int half = 0; half < 2; half++) begin
          tx_req_valid <= 1'b1;
          tx_req_data <= sent_req[flit][half];
          tx_rsp_valid <= 1'b1;
          tx_rsp_data <= sent_rsp[flit][half];
          tx_dat_valid <= 1'b1;
          tx_dat_data <= sent_dat[flit][half];
          if (half == 1) close_flit(1'b0, 8'(flit + 1), sent_credit[flit]);
          @(posedge fclk);
        end
        idle_inputs();
      end

      cycles = 0;
      while ((got_req < 2 * FLITS || got_rsp < 2 * FLITS || got_dat < 2 * FLITS) && cycles < 300) begin
        @(posedge fclk);
        cycles++;
      end
      repeat (10) @(posedge fclk);
      if (received_inits != 1) fail($sformatf("%0d init flits received", received_inits));
      if (received_flits != FLITS || got_req != 2 * FLITS || got_rsp != 2 * FLITS || got_dat != 2 * FLITS)
        fail($sformatf("%0d of %0d flits, %0d/%0d/%0d messages", received_flits, FLITS, got_req, got_rsp, got_dat));
      if (got_credit != FLITS) fail($sformatf("%0d credit returns of %0d", got_credit, FLITS));
      running = 1'b0;
      checking <= 1'b0;
      ctl_flush <= 1'b1;
      pass = errors == 0;
      if (!pass) $display("depth %0d phase %0d ps: %0d errors, first at %s", DEPTH, step * STEP_PS, errors, first_error);
    endtask
  end

  initial begin
    logic pass_shallow;
    logic pass_deep;
    for (int step = 0; step < STEPS; step++) begin
      fclk_rst_n = 1'b0;
      pclk_rst_n = 1'b0;
      repeat (10) @(posedge fclk);
      phase_ps = step * STEP_PS;
      repeat (10) @(posedge fclk);
      #(PERIOD_NS * 0.23);
      fclk_rst_n = 1'b1;
      pclk_rst_n = 1'b1;
      fork
        g_depth[0].run_case(step, 64'h1234_5678 + 64'(step), pass_shallow);
        g_depth[1].run_case(step, 64'h8765_4321 + 64'(step), pass_deep);
      join
      if (pass_shallow) passed++;
      else failed++;
      if (pass_deep) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("watchdog: fifo depth test still running");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
