`timescale 1ns/1ps

module bridge_pair_tb;
  import d2d_bench_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int RUN_TIMEOUT_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 3000;

  string       test_name = "steady";
  string       phase_text;
  int          seed = 1;
  int          run_cycles = 4000;
  int          event_count = 3;
  int          aclk_reset_cycles = 120;
  logic [63:0] random_state;
  longint      cycle_count = 0;

  logic        fclk = 1'b0;
  logic [1:0]  fclk_rst_n = 2'b11;
  logic [1:0][3:0] pclk_rst_n = '1;
  logic [1:0]  aclk_rst_n = 2'b11;
  logic [1:0]  aclk;
  logic [1:0][3:0] pclk;
  logic [9:0]  scan_out [2];

  // pclk phases after fclk in ps, die by module, and each die's fabric load:
  // a message on each enabled channel in (100 - gap_percent)% of the cycles
  int          phase_ps [2][4] = '{'{50, 750, 800, 800}, '{850, 50, 450, 800}};
  int          gap_percent [2] = '{85, 70};
  logic [2:0]  channels [2] = '{3'b111, 3'b111};
  logic [3:0]  link_drop = 4'b0;
  logic [3:0]  link_up;

  // fabric
  logic [1:0]        tx_req_valid, tx_req_ready;
  logic [1:0][127:0] tx_req_data;
  logic [1:0]        tx_rsp_valid, tx_rsp_ready;
  logic [1:0][63:0]  tx_rsp_data;
  logic [1:0]        tx_dat_valid, tx_dat_ready;
  logic [1:0][511:0] tx_dat_data;
  logic [1:0]        rx_req_valid, rx_req_ready;
  logic [1:0][127:0] rx_req_data;
  logic [1:0]        rx_rsp_valid, rx_rsp_ready;
  logic [1:0][63:0]  rx_rsp_data;
  logic [1:0]        rx_dat_valid, rx_dat_ready;
  logic [1:0][511:0] rx_dat_data;

  // fdi
  logic [1:0][3:0]        lp_valid;
  logic [1:0][3:0][255:0] lp_data;
  logic [1:0][3:0]        lp_linkerror;
  logic [1:0][3:0]        pl_valid;
  logic [1:0][3:0][255:0] pl_data;

  // axi4-lite
  logic [1:0]       axi_awvalid, axi_awready;
  logic [1:0][11:0] axi_awaddr;
  logic [1:0]       axi_wvalid, axi_wready;
  logic [1:0][31:0] axi_wdata;
  logic [1:0][3:0]  axi_wstrb;
  logic [1:0]       axi_bvalid, axi_bready;
  logic [1:0][1:0]  axi_bresp;
  logic [1:0]       axi_arvalid, axi_arready;
  logic [1:0][11:0] axi_araddr;
  logic [1:0]       axi_rvalid, axi_rready;
  logic [1:0][31:0] axi_rdata;
  logic [1:0][1:0]  axi_rresp;

  // The sign-off bench takes exactly one d2d_bridge as its dut, so the pair
  // stands in a testbench of its own.
  for (genvar die = 0; die < 2; die++) begin : g_die
    d2d_bridge u_bridge (
      .fclk(fclk),
      .fclk_rst_n(fclk_rst_n[die]),
      .pclk0(pclk[die][0]),
      .pclk1(pclk[die][1]),
      .pclk2(pclk[die][2]),
      .pclk3(pclk[die][3]),
      .pclk0_rst_n(pclk_rst_n[die][0]),
      .pclk1_rst_n(pclk_rst_n[die][1]),
      .pclk2_rst_n(pclk_rst_n[die][2]),
      .pclk3_rst_n(pclk_rst_n[die][3]),
      .aclk_rst_n(aclk_rst_n[die]),
      .aclk_out(aclk[die]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(10'b0),
      .scan_out(scan_out[die]),
      .fab_tx_req_valid(tx_req_valid[die]),
      .fab_tx_req_ready(tx_req_ready[die]),
      .fab_tx_req_data(tx_req_data[die]),
      .fab_tx_rsp_valid(tx_rsp_valid[die]),
      .fab_tx_rsp_ready(tx_rsp_ready[die]),
      .fab_tx_rsp_data(tx_rsp_data[die]),
      .fab_tx_dat_valid(tx_dat_valid[die]),
      .fab_tx_dat_ready(tx_dat_ready[die]),
      .fab_tx_dat_data(tx_dat_data[die]),
      .fab_rx_req_valid(rx_req_valid[die]),
      .fab_rx_req_ready(rx_req_ready[die]),
      .fab_rx_req_data(rx_req_data[die]),
      .fab_rx_rsp_valid(rx_rsp_valid[die]),
      .fab_rx_rsp_ready(rx_rsp_ready[die]),
      .fab_rx_rsp_data(rx_rsp_data[die]),
      .fab_rx_dat_valid(rx_dat_valid[die]),
      .fab_rx_dat_ready(rx_dat_ready[die]),
      .fab_rx_dat_data(rx_dat_data[die]),
      .fdi0_lp_valid(lp_valid[die][0]),
      .fdi0_lp_data(lp_data[die][0]),
      .fdi0_lp_linkerror(lp_linkerror[die][0]),
      .fdi0_pl_valid(pl_valid[die][0]),
      .fdi0_pl_data(pl_data[die][0]),
      .fdi0_pl_link_up(link_up[0]),
      .fdi1_lp_valid(lp_valid[die][1]),
      .fdi1_lp_data(lp_data[die][1]),
      .fdi1_lp_linkerror(lp_linkerror[die][1]),
      .fdi1_pl_valid(pl_valid[die][1]),
      .fdi1_pl_data(pl_data[die][1]),
      .fdi1_pl_link_up(link_up[1]),
      .fdi2_lp_valid(lp_valid[die][2]),
      .fdi2_lp_data(lp_data[die][2]),
      .fdi2_lp_linkerror(lp_linkerror[die][2]),
      .fdi2_pl_valid(pl_valid[die][2]),
      .fdi2_pl_data(pl_data[die][2]),
      .fdi2_pl_link_up(link_up[2]),
      .fdi3_lp_valid(lp_valid[die][3]),
      .fdi3_lp_data(lp_data[die][3]),
      .fdi3_lp_linkerror(lp_linkerror[die][3]),
      .fdi3_pl_valid(pl_valid[die][3]),
      .fdi3_pl_data(pl_data[die][3]),
      .fdi3_pl_link_up(link_up[3]),
      .axi_awvalid(axi_awvalid[die]),
      .axi_awready(axi_awready[die]),
      .axi_awaddr(axi_awaddr[die]),
      .axi_wvalid(axi_wvalid[die]),
      .axi_wready(axi_wready[die]),
      .axi_wdata(axi_wdata[die]),
      .axi_wstrb(axi_wstrb[die]),
      .axi_bvalid(axi_bvalid[die]),
      .axi_bready(axi_bready[die]),
      .axi_bresp(axi_bresp[die]),
      .axi_arvalid(axi_arvalid[die]),
      .axi_arready(axi_arready[die]),
      .axi_araddr(axi_araddr[die]),
      .axi_rvalid(axi_rvalid[die]),
      .axi_rready(axi_rready[die]),
      .axi_rdata(axi_rdata[die]),
      .axi_rresp(axi_rresp[die])
    );

    fabric_source #(.DIRECTION(die)) u_source (
      .clk(fclk),
      .req_valid(tx_req_valid[die]),
      .req_ready(tx_req_ready[die]),
      .req_data(tx_req_data[die]),
      .rsp_valid(tx_rsp_valid[die]),
      .rsp_ready(tx_rsp_ready[die]),
      .rsp_data(tx_rsp_data[die]),
      .dat_valid(tx_dat_valid[die]),
      .dat_ready(tx_dat_ready[die]),
      .dat_data(tx_dat_data[die])
    );

    fabric_sink #(.DIRECTION(die)) u_sink (
      .clk(fclk),
      .req_valid(rx_req_valid[die]),
      .req_ready(rx_req_ready[die]),
      .rsp_valid(rx_rsp_valid[die]),
      .rsp_ready(rx_rsp_ready[die]),
      .dat_valid(rx_dat_valid[die]),
      .dat_ready(rx_dat_ready[die])
    );

    axi_master u_axi (
      .aclk(aclk[die]),
      .awvalid(axi_awvalid[die]),
      .awready(axi_awready[die]),
      .awaddr(axi_awaddr[die]),
      .wvalid(axi_wvalid[die]),
      .wready(axi_wready[die]),
      .wdata(axi_wdata[die]),
      .wstrb(axi_wstrb[die]),
      .bvalid(axi_bvalid[die]),
      .bready(axi_bready[die]),
      .bresp(axi_bresp[die]),
      .arvalid(axi_arvalid[die]),
      .arready(axi_arready[die]),
      .araddr(axi_araddr[die]),
      .rvalid(axi_rvalid[die]),
      .rready(axi_rready[die]),
      .rdata(axi_rdata[die]),
      .rresp(axi_rresp[die])
    );
  end

  // one phy model per module, die 0 on the near side
  for (genvar port = 0; port < 4; port++) begin : g_phy
    pair_phy u_phy (
      .fclk(fclk),
      .near_phase_ps(phase_ps[0][port]),
      .far_phase_ps(phase_ps[1][port]),
      .drop(link_drop[port]),
      .near_pclk(pclk[0][port]),
      .far_pclk(pclk[1][port]),
      .link_up(link_up[port]),
      .near_lp_valid(lp_valid[0][port]),
      .near_lp_data(lp_data[0][port]),
      .near_lp_linkerror(lp_linkerror[0][port]),
      .near_pl_valid(pl_valid[0][port]),
      .near_pl_data(pl_data[0][port]),
      .far_lp_valid(lp_valid[1][port]),
      .far_lp_data(lp_data[1][port]),
      .far_lp_linkerror(lp_linkerror[1][port]),
      .far_pl_valid(pl_valid[1][port]),
      .far_pl_data(pl_data[1][port])
    );
  end

  // die 0 to die 1, and back
  logic loss_event = 1'b0;

  fabric_scoreboard #(.NAME("die 0 to die 1")) u_score_forward (
    .clk(fclk),
    .sent({tx_dat_valid[0] & tx_dat_ready[0], tx_rsp_valid[0] & tx_rsp_ready[0],
           tx_req_valid[0] & tx_req_ready[0]}),
    .sent_data({tx_dat_data[0], 448'b0, tx_rsp_data[0], 384'b0, tx_req_data[0]}),
    .received({rx_dat_valid[1] & rx_dat_ready[1], rx_rsp_valid[1] & rx_rsp_ready[1],
               rx_req_valid[1] & rx_req_ready[1]}),
    .received_data({rx_dat_data[1], 448'b0, rx_rsp_data[1], 384'b0, rx_req_data[1]}),
    .loss_event(loss_event)
  );

  fabric_scoreboard #(.NAME("die 1 to die 0")) u_score_back (
    .clk(fclk),
    .sent({tx_dat_valid[1] & tx_dat_ready[1], tx_rsp_valid[1] & tx_rsp_ready[1],
           tx_req_valid[1] & tx_req_ready[1]}),
    .sent_data({tx_dat_data[1], 448'b0, tx_rsp_data[1], 384'b0, tx_req_data[1]}),
    .received({rx_dat_valid[0] & rx_dat_ready[0], rx_rsp_valid[0] & rx_rsp_ready[0],
               rx_req_valid[0] & rx_req_ready[0]}),
    .received_data({rx_dat_data[0], 448'b0, rx_rsp_data[0], 384'b0, rx_req_data[0]}),
    .loss_event(loss_event)
  );

  always @(posedge fclk) cycle_count++;

  // helpers
  function automatic int random_int(int limit);
    random_state = advance_random(random_state);
    return draw_below(random_state, limit);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  task automatic between_edges();
    @(posedge fclk);
    #0.23;
  endtask

  task automatic read_register(input int die, input logic [11:0] address, output logic [31:0] data);
    if (die == 0) g_die[0].u_axi.read_word(address, data);
    else g_die[1].u_axi.read_word(address, data);
  endtask

  task automatic write_register(input int die, input logic [11:0] address, input logic [31:0] data);
    if (die == 0) g_die[0].u_axi.write_word(address, data);
    else g_die[1].u_axi.write_word(address, data);
  endtask

  // every count is 0, apart from link down once links have been taken down
  task automatic check_counts(input string what, input logic link_down_allowed);
    for (int die = 0; die < 2; die++) begin
      logic [31:0] counts [2];
      read_register(die, REG_ERROR_COUNT0, counts[0]);
      read_register(die, REG_ERROR_COUNT1, counts[1]);
      if (link_down_allowed) counts[1][31:24] = 8'd0;
      if (counts[0] != 0 || counts[1] != 0)
        report_failure($sformatf("%s: die %0d ERROR_COUNT0 %h ERROR_COUNT1 %h", what, die, counts[0], counts[1]));
    end
  endtask

  // both dies in RUN with the four-port set, by STATUS
  task automatic wait_run(input string what);
    longint start;
    logic [31:0] status [2];
    logic done;
    start = cycle_count;
    do begin
      read_register(0, REG_STATUS, status[0]);
      read_register(1, REG_STATUS, status[1]);
      done = status[0][7:0] == {4'hf, 2'b0, STATE_RUN} && status[1][7:0] == {4'hf, 2'b0, STATE_RUN};
    end while (!done && cycle_count - start < RUN_TIMEOUT_CYCLES);
    if (!done)
      report_failure($sformatf("%s: not both in RUN after %0d cycles, STATUS %h and %h", what,
                               RUN_TIMEOUT_CYCLES, status[0], status[1]));
  endtask

  // both dies stay in RUN with the four-port set, read over AXI all along
  task automatic hold_run(input string what, input int cycles);
    longint finish;
    finish = cycle_count + cycles;
    for (int die = 0; die < 2; die++) begin
      automatic int watched = die;
      fork
        begin
          logic [31:0] status;
          logic reported;
          reported = 1'b0;
          while (cycle_count < finish) begin
            read_register(watched, REG_STATUS, status);
            if (status[7:0] != {4'hf, 2'b0, STATE_RUN} && !reported) begin
              report_failure($sformatf("%s: die %0d left RUN at cycle %0d, STATUS %h", what, watched,
                                       cycle_count, status));
              reported = 1'b1;
            end
          end
        end
      join_none
    end
    wait fork;
  endtask

  task automatic start_traffic();
    g_die[0].u_source.gap_percent = gap_percent[0];
    g_die[1].u_source.gap_percent = gap_percent[1];
    g_die[0].u_source.enable = channels[0];
    g_die[1].u_source.enable = channels[1];
  endtask

  task automatic drain_traffic();
    longint start;
    g_die[0].u_source.enable = 3'b000;
    g_die[1].u_source.enable = 3'b000;
    start = cycle_count;
    while ((!g_die[0].u_source.idle() || !g_die[1].u_source.idle()
            || u_score_forward.total_outstanding() != 0 || u_score_back.total_outstanding() != 0)
           && cycle_count - start < DRAIN_CYCLES)
      @(posedge fclk);
    u_score_forward.final_check();
    u_score_back.final_check();
  endtask

  task automatic power_on();
    wait_cycles(2);
    between_edges();
    fclk_rst_n = 2'b00;
    pclk_rst_n = '0;
    aclk_rst_n = 2'b00;
    wait_cycles(RESET_CYCLES);
    between_edges();
    fclk_rst_n = 2'b11;
    pclk_rst_n = '1;
    aclk_rst_n = 2'b11;
    u_score_forward.active = 1'b1;
    u_score_back.active = 1'b1;
    wait_run("power on");
  endtask

  // One event. The messages in flight when it acts may be lost, so the loss
  // is marked once it has acted.
  task automatic apply_event(input int index);
    int kind;
    int die;
    int port;
    kind = random_int(5);
    die = random_int(2);
    port = random_int(4);
    case (kind)
      0: begin
        $display("%0d: event %0d, restart of die %0d", cycle_count, index, die);
        write_register(die, REG_COMMAND, 32'h1);
      end
      1: begin
        $display("%0d: event %0d, fclk reset of die %0d", cycle_count, index, die);
        between_edges();
        fclk_rst_n[die] = 1'b0;
        wait_cycles(RESET_CYCLES);
        between_edges();
        fclk_rst_n[die] = 1'b1;
      end
      2: begin
        $display("%0d: event %0d, pclk%0d reset of die %0d", cycle_count, index, port, die);
        @(posedge pclk[die][port]);
        #0.23;
        pclk_rst_n[die][port] = 1'b0;
        repeat (8) @(posedge pclk[die][port]);
        #0.23;
        pclk_rst_n[die][port] = 1'b1;
      end
      3: begin
        $display("%0d: event %0d, link drop of module %0d", cycle_count, index, port);
        link_drop[port] = 1'b1;
        wait_cycles(30);
        link_drop[port] = 1'b0;
      end
      default: begin
        // die keeps its registers invalid meanwhile, so it takes its set late
        $display("%0d: event %0d, restart of die %0d during an aclk reset of die %0d", cycle_count, index,
                 1 - die, die);
        write_register(1 - die, REG_COMMAND, 32'h1);
        aclk_rst_n[die] = 1'b0;
        wait_cycles(aclk_reset_cycles);
        between_edges();
        aclk_rst_n[die] = 1'b1;
      end
    endcase
    wait_cycles(8);
    between_edges();
    loss_event = 1'b1;
    between_edges();
    loss_event = 1'b0;
  endtask

  // tests
  task automatic test_steady();
    power_on();
    start_traffic();
    hold_run("steady traffic", run_cycles);
    check_counts("steady traffic", 1'b0);
  endtask

  task automatic test_events();
    power_on();
    start_traffic();
    hold_run("before the first event", 500 + random_int(500));
    for (int index = 0; index < event_count; index++) begin
      string what;
      check_counts($sformatf("before event %0d", index), 1'b1);
      apply_event(index);
      what = $sformatf("after event %0d", index);
      wait_run(what);
      hold_run(what, 1000 + random_int(1000));
    end
    check_counts("after the events", 1'b1);
  endtask

  initial forever #0.5 fclk = ~fclk;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("events=%d", event_count));
    void'($value$plusargs("gap0=%d", gap_percent[0]));
    void'($value$plusargs("gap1=%d", gap_percent[1]));
    void'($value$plusargs("channels0=%d", channels[0]));
    void'($value$plusargs("channels1=%d", channels[1]));
    if ($value$plusargs("phases=%s", phase_text))
      void'($sscanf(phase_text, "%d,%d,%d,%d,%d,%d,%d,%d", phase_ps[0][0], phase_ps[0][1], phase_ps[0][2],
                    phase_ps[0][3], phase_ps[1][0], phase_ps[1][1], phase_ps[1][2], phase_ps[1][3]));
    random_state = 64'h2f1c_83a4_d2e9_5b07 ^ 64'(seed);
    g_die[0].u_source.random_state = advance_random(random_state ^ 64'h1);
    g_die[1].u_source.random_state = advance_random(random_state ^ 64'h2);
    $display("test %s seed %0d, phases %0d/%0d/%0d/%0d and %0d/%0d/%0d/%0d ps, gaps %0d%% and %0d%%", test_name,
             seed, phase_ps[0][0], phase_ps[0][1], phase_ps[0][2], phase_ps[0][3], phase_ps[1][0],
             phase_ps[1][1], phase_ps[1][2], phase_ps[1][3], gap_percent[0], gap_percent[1]);
    case (test_name)
      "steady": test_steady();
      "events": test_events();
      default: report_failure($sformatf("unknown test %s", test_name));
    endcase
    drain_traffic();
    $display("sent by die 0 %0d/%0d/%0d and by die 1 %0d/%0d/%0d, lost runs %0d and %0d, %0d cycles",
             u_score_forward.sent_count[0], u_score_forward.sent_count[1], u_score_forward.sent_count[2],
             u_score_back.sent_count[0], u_score_back.sent_count[1], u_score_back.sent_count[2],
             u_score_forward.lost_runs[0] + u_score_forward.lost_runs[1] + u_score_forward.lost_runs[2],
             u_score_back.lost_runs[0] + u_score_back.lost_runs[1] + u_score_back.lost_runs[2], cycle_count);
    if (failure_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failure_count);
    $finish;
  end

  initial begin
    wait (cycle_count >= 100000);
    report_failure("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
