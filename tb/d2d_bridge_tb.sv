`timescale 1ns/1ps

module d2d_bridge_tb;
  import d2d_bench_pkg::*;

  // grant (E2) to beat 0 on fdi (E7 to E8 at FIFO depth 3), lower bound
  localparam int GRANT_TO_FDI_CYCLES = 5;
  localparam int TX_LATENCY_LIMIT = 13;
  localparam int CREDIT_LATENCY_LIMIT = 11;
  localparam real RATE_LIMIT_PCT = 99.9;
  localparam int FCLK_RESET_CYCLES = 10;
  localparam int INIT_TIMEOUT_CYCLES = 8192;
  localparam int PARTIAL_SET_CYCLES = 4096;

  real         period_ns = 1.0;
  string       test_name = "workload";
  int          seed = 1;
  logic [63:0] random_state;
  int          watchdog_cycles = 60000;
  longint      cycle_count = 0;

  // clocks and resets
  logic        fclk = 1'b0;
  logic        fclk_rst_n = 1'b0;
  logic [3:0]  pclk;
  logic [3:0]  pclk_rst_n = 4'b0;
  logic        aclk_rst_n = 1'b0;
  logic        aclk_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        far_rst_n = 1'b0;

  // fabric
  logic         fab_tx_req_valid, fab_tx_req_ready;
  logic [127:0] fab_tx_req_data;
  logic         fab_tx_rsp_valid, fab_tx_rsp_ready;
  logic [63:0]  fab_tx_rsp_data;
  logic         fab_tx_dat_valid, fab_tx_dat_ready;
  logic [511:0] fab_tx_dat_data;
  logic         fab_rx_req_valid, fab_rx_req_ready;
  logic [127:0] fab_rx_req_data;
  logic         fab_rx_rsp_valid, fab_rx_rsp_ready;
  logic [63:0]  fab_rx_rsp_data;
  logic         fab_rx_dat_valid, fab_rx_dat_ready;
  logic [511:0] fab_rx_dat_data;

  logic         far_tx_req_valid, far_tx_req_ready;
  logic [127:0] far_tx_req_data;
  logic         far_tx_rsp_valid, far_tx_rsp_ready;
  logic [63:0]  far_tx_rsp_data;
  logic         far_tx_dat_valid, far_tx_dat_ready;
  logic [511:0] far_tx_dat_data;
  logic         far_rx_req_valid, far_rx_req_ready;
  logic [127:0] far_rx_req_data;
  logic         far_rx_rsp_valid, far_rx_rsp_ready;
  logic [63:0]  far_rx_rsp_data;
  logic         far_rx_dat_valid, far_rx_dat_ready;
  logic [511:0] far_rx_dat_data;

  // fdi
  logic [3:0]        dut_lp_valid;
  logic [3:0][255:0] dut_lp_data;
  logic [3:0]        dut_lp_linkerror;
  logic [3:0]        dut_pl_valid;
  logic [3:0][255:0] dut_pl_data;
  logic [3:0]        dut_pl_link_up;
  logic [3:0]        far_lp_valid;
  logic [3:0][255:0] far_lp_data;
  logic [3:0]        far_lp_linkerror;
  logic [3:0]        far_pl_valid;
  logic [3:0][255:0] far_pl_data;
  logic [3:0]        far_pl_link_up;

  // axi4-lite
  logic        axi_awvalid, axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid, axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid, axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid, axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid, axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  d2d_bridge dut (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk0(pclk[0]),
    .pclk1(pclk[1]),
    .pclk2(pclk[2]),
    .pclk3(pclk[3]),
    .pclk0_rst_n(pclk_rst_n[0]),
    .pclk1_rst_n(pclk_rst_n[1]),
    .pclk2_rst_n(pclk_rst_n[2]),
    .pclk3_rst_n(pclk_rst_n[3]),
    .aclk_rst_n(aclk_rst_n),
    .aclk_out(aclk_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_tx_req_valid(fab_tx_req_valid),
    .fab_tx_req_ready(fab_tx_req_ready),
    .fab_tx_req_data(fab_tx_req_data),
    .fab_tx_rsp_valid(fab_tx_rsp_valid),
    .fab_tx_rsp_ready(fab_tx_rsp_ready),
    .fab_tx_rsp_data(fab_tx_rsp_data),
    .fab_tx_dat_valid(fab_tx_dat_valid),
    .fab_tx_dat_ready(fab_tx_dat_ready),
    .fab_tx_dat_data(fab_tx_dat_data),
    .fab_rx_req_valid(fab_rx_req_valid),
    .fab_rx_req_ready(fab_rx_req_ready),
    .fab_rx_req_data(fab_rx_req_data),
    .fab_rx_rsp_valid(fab_rx_rsp_valid),
    .fab_rx_rsp_ready(fab_rx_rsp_ready),
    .fab_rx_rsp_data(fab_rx_rsp_data),
    .fab_rx_dat_valid(fab_rx_dat_valid),
    .fab_rx_dat_ready(fab_rx_dat_ready),
    .fab_rx_dat_data(fab_rx_dat_data),
    .fdi0_lp_valid(dut_lp_valid[0]),
    .fdi0_lp_data(dut_lp_data[0]),
    .fdi0_lp_linkerror(dut_lp_linkerror[0]),
    .fdi0_pl_valid(dut_pl_valid[0]),
    .fdi0_pl_data(dut_pl_data[0]),
    .fdi0_pl_link_up(dut_pl_link_up[0]),
    .fdi1_lp_valid(dut_lp_valid[1]),
    .fdi1_lp_data(dut_lp_data[1]),
    .fdi1_lp_linkerror(dut_lp_linkerror[1]),
    .fdi1_pl_valid(dut_pl_valid[1]),
    .fdi1_pl_data(dut_pl_data[1]),
    .fdi1_pl_link_up(dut_pl_link_up[1]),
    .fdi2_lp_valid(dut_lp_valid[2]),
    .fdi2_lp_data(dut_lp_data[2]),
    .fdi2_lp_linkerror(dut_lp_linkerror[2]),
    .fdi2_pl_valid(dut_pl_valid[2]),
    .fdi2_pl_data(dut_pl_data[2]),
    .fdi2_pl_link_up(dut_pl_link_up[2]),
    .fdi3_lp_valid(dut_lp_valid[3]),
    .fdi3_lp_data(dut_lp_data[3]),
    .fdi3_lp_linkerror(dut_lp_linkerror[3]),
    .fdi3_pl_valid(dut_pl_valid[3]),
    .fdi3_pl_data(dut_pl_data[3]),
    .fdi3_pl_link_up(dut_pl_link_up[3]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  far_die u_far (
    .fclk(fclk),
    .rst_n(far_rst_n),
    .pclk(pclk),
    .lp_valid(far_lp_valid),
    .lp_data(far_lp_data),
    .lp_linkerror(far_lp_linkerror),
    .pl_valid(far_pl_valid),
    .pl_data(far_pl_data),
    .pl_link_up(far_pl_link_up),
    .tx_req_valid(far_tx_req_valid),
    .tx_req_ready(far_tx_req_ready),
    .tx_req_data(far_tx_req_data),
    .tx_rsp_valid(far_tx_rsp_valid),
    .tx_rsp_ready(far_tx_rsp_ready),
    .tx_rsp_data(far_tx_rsp_data),
    .tx_dat_valid(far_tx_dat_valid),
    .tx_dat_ready(far_tx_dat_ready),
    .tx_dat_data(far_tx_dat_data),
    .rx_req_valid(far_rx_req_valid),
    .rx_req_ready(far_rx_req_ready),
    .rx_req_data(far_rx_req_data),
    .rx_rsp_valid(far_rx_rsp_valid),
    .rx_rsp_ready(far_rx_rsp_ready),
    .rx_rsp_data(far_rx_rsp_data),
    .rx_dat_valid(far_rx_dat_valid),
    .rx_dat_ready(far_rx_dat_ready),
    .rx_dat_data(far_rx_dat_data)
  );

  int   phase_ps[4] = '{0, 0, 0, 0};
  int   linkerror_delay[4] = '{0, 0, 0, 0};
  logic [3:0] link_drop = 4'b0;
  logic [3:0] stray_beat = 4'b0;

  for (genvar port = 0; port < 4; port++) begin : g_phy
    phy_model u_phy (
      .fclk(fclk),
      .pclk(pclk[port]),
      .period_ns(period_ns),
      .phase_ps(phase_ps[port]),
      .linkerror_delay(linkerror_delay[port]),
      .drop(link_drop[port]),
      .stray_beat(stray_beat[port]),
      .near_lp_valid(dut_lp_valid[port]),
      .near_lp_data(dut_lp_data[port]),
      .near_lp_linkerror(dut_lp_linkerror[port]),
      .near_pl_valid(dut_pl_valid[port]),
      .near_pl_data(dut_pl_data[port]),
      .near_pl_link_up(dut_pl_link_up[port]),
      .far_lp_valid(far_lp_valid[port]),
      .far_lp_data(far_lp_data[port]),
      .far_lp_linkerror(far_lp_linkerror[port]),
      .far_pl_valid(far_pl_valid[port]),
      .far_pl_data(far_pl_data[port]),
      .far_pl_link_up(far_pl_link_up[port])
    );
  end

  fabric_source #(.DIRECTION(0)) u_source_out (
    .clk(fclk),
    .req_valid(fab_tx_req_valid),
    .req_ready(fab_tx_req_ready),
    .req_data(fab_tx_req_data),
    .rsp_valid(fab_tx_rsp_valid),
    .rsp_ready(fab_tx_rsp_ready),
    .rsp_data(fab_tx_rsp_data),
    .dat_valid(fab_tx_dat_valid),
    .dat_ready(fab_tx_dat_ready),
    .dat_data(fab_tx_dat_data)
  );

  fabric_source #(.DIRECTION(1)) u_source_in (
    .clk(fclk),
    .req_valid(far_tx_req_valid),
    .req_ready(far_tx_req_ready),
    .req_data(far_tx_req_data),
    .rsp_valid(far_tx_rsp_valid),
    .rsp_ready(far_tx_rsp_ready),
    .rsp_data(far_tx_rsp_data),
    .dat_valid(far_tx_dat_valid),
    .dat_ready(far_tx_dat_ready),
    .dat_data(far_tx_dat_data)
  );

  fabric_sink #(.DIRECTION(0)) u_sink_out (
    .clk(fclk),
    .req_valid(far_rx_req_valid),
    .req_ready(far_rx_req_ready),
    .rsp_valid(far_rx_rsp_valid),
    .rsp_ready(far_rx_rsp_ready),
    .dat_valid(far_rx_dat_valid),
    .dat_ready(far_rx_dat_ready)
  );

  fabric_sink #(.DIRECTION(1)) u_sink_in (
    .clk(fclk),
    .req_valid(fab_rx_req_valid),
    .req_ready(fab_rx_req_ready),
    .rsp_valid(fab_rx_rsp_valid),
    .rsp_ready(fab_rx_rsp_ready),
    .dat_valid(fab_rx_dat_valid),
    .dat_ready(fab_rx_dat_ready)
  );

  logic loss_event = 1'b0;

  fabric_scoreboard #(.NAME("outbound")) u_score_out (
    .clk(fclk),
    .sent({fab_tx_dat_valid & fab_tx_dat_ready, fab_tx_rsp_valid & fab_tx_rsp_ready,
           fab_tx_req_valid & fab_tx_req_ready}),
    .sent_data({fab_tx_dat_data, 448'b0, fab_tx_rsp_data, 384'b0, fab_tx_req_data}),
    .received({far_rx_dat_valid & far_rx_dat_ready, far_rx_rsp_valid & far_rx_rsp_ready,
               far_rx_req_valid & far_rx_req_ready}),
    .received_data({far_rx_dat_data, 448'b0, far_rx_rsp_data, 384'b0, far_rx_req_data}),
    .loss_event(loss_event)
  );

  fabric_scoreboard #(.NAME("inbound")) u_score_in (
    .clk(fclk),
    .sent({far_tx_dat_valid & far_tx_dat_ready, far_tx_rsp_valid & far_tx_rsp_ready,
           far_tx_req_valid & far_tx_req_ready}),
    .sent_data({far_tx_dat_data, 448'b0, far_tx_rsp_data, 384'b0, far_tx_req_data}),
    .received({fab_rx_dat_valid & fab_rx_dat_ready, fab_rx_rsp_valid & fab_rx_rsp_ready,
               fab_rx_req_valid & fab_rx_req_ready}),
    .received_data({fab_rx_dat_data, 448'b0, fab_rx_rsp_data, 384'b0, fab_rx_req_data}),
    .loss_event(loss_event)
  );

  axi_master u_axi (
    .aclk(aclk_out),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  always @(posedge fclk) cycle_count++;

  // loss events: every far die error, and every fclk reset of the dut
  int   far_errors_seen = 0;
  logic loss_request = 1'b0;

  always @(posedge fclk) begin
    loss_event <= loss_request || u_far.error_entries != far_errors_seen;
    far_errors_seen = u_far.error_entries;
    loss_request = 1'b0;
  end

  // continuous checks
  logic       checks_enable = 1'b0;
  logic [3:0] disabled_ports = 4'b0;
  logic [3:0] silent_ports = 4'b0;
  int         aclk_edges_in_reset = 0;
  int         fclk_reset_cycles = 0;

  always @(posedge fclk) begin
    if (checks_enable) begin
      if (!fclk_rst_n && {fab_tx_req_ready, fab_tx_rsp_ready, fab_tx_dat_ready,
                          fab_rx_req_valid, fab_rx_rsp_valid, fab_rx_dat_valid} != 0)
        report_failure("fabric ready or valid set while fclk is in reset");
    end
    fclk_reset_cycles = fclk_rst_n ? 0 : fclk_reset_cycles + 1;
  end

  always @(negedge aclk_out) begin
    #0.1;
    if (checks_enable && fclk_reset_cycles > 4) aclk_edges_in_reset++;
    if (checks_enable && !aclk_rst_n
        && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} != 0)
      report_failure("axi handshake output set while aclk is in reset");
  end

  // With whole_flits set, lp_valid must carry whole flits: a burst starts with
  // a flit header, every eighth beat of it is one, and only a pclk reset may
  // end it early. A beat of data or null slots has no valid header.
  logic       whole_flits = 1'b0;
  int         burst_beats[4] = '{0, 0, 0, 0};
  logic [3:0] burst_reported = 4'b0;

  function automatic logic flit_header(logic [255:0] beat);
    if (beat[15:13] != 0 || beat[63:61] != 0 || beat[127:88] != 0 || beat[12:9] == 0) return 1'b0;
    for (int slot = 1; slot < 16; slot++) if (beat[16 + 3*(slot-1) +: 3] > FORMAT_DATA) return 1'b0;
    return beat[16 + 3*14 +: 3] == FORMAT_NULL;
  endfunction

  for (genvar port = 0; port < 4; port++) begin : g_port_check
    always @(posedge pclk[port]) begin
      #0.02;
      if (dut_lp_valid[port]) begin
        if (whole_flits && burst_beats[port] % 8 == 0 && !flit_header(dut_lp_data[port])
            && !burst_reported[port]) begin
          report_failure($sformatf("module %0d: beat %0d of a burst of lp_valid is no flit header, lp_linkerror %b",
                                   port, burst_beats[port], dut_lp_linkerror[port]));
          burst_reported[port] = 1'b1;
        end
        burst_beats[port]++;
      end else begin
        if (whole_flits && pclk_rst_n[port] && burst_beats[port] % 8 != 0 && !burst_reported[port])
          report_failure($sformatf("module %0d: lp_valid for %0d cycles, not whole flits, with lp_linkerror %b",
                                   port, burst_beats[port], dut_lp_linkerror[port]));
        burst_beats[port] = 0;
        burst_reported[port] = 1'b0;
      end
      if (checks_enable && !pclk_rst_n[port] && (dut_lp_valid[port] || !dut_lp_linkerror[port]))
        report_failure($sformatf("module %0d: lp_valid %b and lp_linkerror %b in pclk reset", port,
                                 dut_lp_valid[port], dut_lp_linkerror[port]));
      if (checks_enable && disabled_ports[port] && !dut_lp_linkerror[port])
        report_failure($sformatf("module %0d: lp_linkerror clear while disabled", port));
      if (checks_enable && silent_ports[port] && dut_lp_valid[port])
        report_failure($sformatf("module %0d: lp_valid set outside the port set", port));
    end
  end

  // the phy takes a link down within its set delay of an lp_linkerror from
  // either die, and the far die asserts lp_linkerror on a port it has disabled
  logic [3:0] linkerror_sampled = 4'b0;
  int         linkerror_cycles[4] = '{0, 0, 0, 0};
  int         far_disabled_cycles[4] = '{0, 0, 0, 0};

  for (genvar port = 0; port < 4; port++) begin : g_phy_check
    always @(negedge pclk[port]) linkerror_sampled[port] = dut_lp_linkerror[port] | far_lp_linkerror[port];

    always @(posedge pclk[port]) begin
      #0.02;
      linkerror_cycles[port] = linkerror_sampled[port] ? linkerror_cycles[port] + 1 : 0;
      if (checks_enable && linkerror_cycles[port] > linkerror_delay[port]
          && (dut_pl_link_up[port] || far_pl_link_up[port]))
        report_failure($sformatf("module %0d: link up %0d cycles after an lp_linkerror", port,
                                 linkerror_cycles[port]));
      far_disabled_cycles[port] = u_far.port_enable[port] ? 0 : far_disabled_cycles[port] + 1;
      if (checks_enable && far_disabled_cycles[port] > 3 && !far_lp_linkerror[port])
        report_failure($sformatf("module %0d: far die lp_linkerror clear while disabled", port));
    end
  end

  // fabric inputs change within 400 ps of a rising fclk edge, their budget
  localparam real FABRIC_CHANGE_NS = 0.4;
  realtime fclk_rise_time = 0.0;

  always @(posedge fclk) fclk_rise_time = $realtime;

  always @(fab_tx_req_valid, fab_tx_req_data, fab_tx_rsp_valid, fab_tx_rsp_data, fab_tx_dat_valid,
           fab_tx_dat_data, fab_rx_req_ready, fab_rx_rsp_ready, fab_rx_dat_ready)
    if (checks_enable && $realtime - fclk_rise_time > FABRIC_CHANGE_NS)
      report_failure($sformatf("fabric input changed %0.3f ns after a rising fclk edge",
                               $realtime - fclk_rise_time));

  // aclk_out moves only at rising fclk edges, and every phase lasts one fclk
  // period, except a low phase stretched by an fclk reset
  realtime aclk_edge_time = 0.0;
  logic    aclk_known = 1'b0;
  logic    reset_in_phase = 1'b0;
  int      aclk_phases = 0;

  always @(negedge fclk_rst_n) reset_in_phase = 1'b1;

  always @(aclk_out) begin
    realtime length;
    length = $realtime - aclk_edge_time;
    if (checks_enable && aclk_known && (aclk_out === 1'b0 || aclk_out === 1'b1)) begin
      aclk_phases++;
      if ($realtime != fclk_rise_time)
        report_failure($sformatf("aclk_out changed %0.3f ns after a rising fclk edge", $realtime - fclk_rise_time));
      if (aclk_out === 1'b0 && (length < period_ns - 0.001 || length > period_ns + 0.001))
        report_failure($sformatf("aclk_out high for %0.3f ns", length));
      if (aclk_out === 1'b1 && (length < period_ns - 0.001 || (length > period_ns + 0.001 && !reset_in_phase)))
        report_failure($sformatf("aclk_out low for %0.3f ns outside an fclk reset", length));
    end
    aclk_known = aclk_out === 1'b0 || aclk_out === 1'b1;
    aclk_edge_time = $realtime;
    reset_in_phase = !fclk_rst_n;
  end

  // The divider sees fclk_rst_n through two flops both ways: aclk_out keeps
  // dividing for two fclk edges after the fall, is low from the third, and
  // rises on the third edge after the release. test_mode masks that reset.
  int   edges_after_fall = -1;
  int   edges_after_rise = -1;
  logic aclk_sampled = 1'b0;

  always @(negedge fclk_rst_n) begin
    edges_after_fall = 0;
    edges_after_rise = -1;
  end

  always @(posedge fclk_rst_n) edges_after_rise = 0;

  always @(posedge fclk) begin
    logic judge;
    #0.01;
    judge = checks_enable && !test_mode;
    if (edges_after_fall >= 0) begin
      edges_after_fall++;
      if (judge && edges_after_fall <= 2 && aclk_out === aclk_sampled)
        report_failure($sformatf("aclk_out stopped at fclk edge %0d after fclk_rst_n fell, expected the third",
                                 edges_after_fall));
      if (judge && edges_after_fall >= 3 && edges_after_rise < 0 && aclk_out !== 1'b0)
        report_failure($sformatf("aclk_out %b at fclk edge %0d after fclk_rst_n fell", aclk_out, edges_after_fall));
    end
    if (edges_after_rise >= 0) begin
      edges_after_rise++;
      if (judge && edges_after_rise <= 2 && aclk_out !== 1'b0)
        report_failure($sformatf("aclk_out rose at fclk edge %0d after fclk_rst_n rose, expected the third",
                                 edges_after_rise));
      if (judge && edges_after_rise == 3 && aclk_out !== 1'b1)
        report_failure("aclk_out still low at the third fclk edge after fclk_rst_n rose");
      if (edges_after_rise == 3) begin
        edges_after_fall = -1;
        edges_after_rise = -1;
      end
    end
    aclk_sampled = aclk_out;
  end

  // latency
  logic latency_tracking = 1'b0;
  localparam int ACCEPT_ENTRIES = 4096;
  real  accept_time[3][ACCEPT_ENTRIES];
  logic accept_valid[3][ACCEPT_ENTRIES];
  int   tx_latency_max[3] = '{0, 0, 0};
  int   tx_latency_samples = 0;
  logic credit_watch = 1'b0;
  logic credit_armed = 1'b0;
  real  credit_arrival;
  int   credit_latency_max = 0;
  int   credit_latency_samples = 0;
  int   dut_flits = 0;
  int   dut_credit_only_flits = 0;

  always @(posedge fclk) begin
    if (latency_tracking) begin
      if (fab_tx_req_valid && fab_tx_req_ready) record_accept(CHANNEL_REQ, serial_of(message_t'(fab_tx_req_data)));
      if (fab_tx_rsp_valid && fab_tx_rsp_ready) record_accept(CHANNEL_RSP, serial_of(message_t'(fab_tx_rsp_data)));
      if (fab_tx_dat_valid && fab_tx_dat_ready) record_accept(CHANNEL_DAT, serial_of(fab_tx_dat_data));
    end
  end

  initial foreach (accept_valid[channel, index]) accept_valid[channel][index] = 1'b0;

  function automatic void record_accept(int channel, int serial);
    accept_time[channel][serial % ACCEPT_ENTRIES] = $realtime;
    accept_valid[channel][serial % ACCEPT_ENTRIES] = 1'b1;
  endfunction

  function automatic int cycles_between(real start, real finish);
    return int'($ceil((finish - start) / period_ns - 0.01));
  endfunction

  // Credit returns of the dut, matched in order to the fabric reads that freed
  // them. A credit-only flit whose counts are all below 8 must have waited for
  // the 32-cycle timer, and is then at least that pipeline past its oldest credit.
  localparam int FREED_ENTRIES = 4096;
  localparam int CREDIT_TIMER_CYCLES = 32;
  logic credit_timing = 1'b0;
  real  freed_time[3][FREED_ENTRIES];
  int   freed_total[3] = '{0, 0, 0};
  int   returned_total[3] = '{0, 0, 0};
  int   timer_flits = 0;
  int   timer_age_min = 1 << 30;

  always @(posedge fclk) begin
    logic [2:0] freed;
    freed = {fab_rx_dat_valid & fab_rx_dat_ready, fab_rx_rsp_valid & fab_rx_rsp_ready,
             fab_rx_req_valid & fab_rx_req_ready};
    if (credit_timing)
      for (int channel = 0; channel < 3; channel++)
        if (freed[channel]) begin
          freed_time[channel][freed_total[channel] % FREED_ENTRIES] = $realtime;
          freed_total[channel]++;
        end
  end

  function automatic void check_credit_timing(flit_t flit, int counts[3], real beat_zero);
    logic below_count;
    real  oldest;
    int   age;
    below_count = 1'b1;
    oldest = beat_zero;
    for (int channel = 0; channel < 3; channel++) begin
      int credits;
      credits = int'(credit_of(flit, channel));
      if (credits >= 8) below_count = 1'b0;
      if (credits != 0 && freed_time[channel][returned_total[channel] % FREED_ENTRIES] < oldest)
        oldest = freed_time[channel][returned_total[channel] % FREED_ENTRIES];
      returned_total[channel] += credits;
      if (returned_total[channel] > freed_total[channel])
        report_failure($sformatf("%0d %s credits returned for %0d freed entries", returned_total[channel],
                                 channel_name(channel), freed_total[channel]));
    end
    if (counts[0] + counts[1] + counts[2] != 0 || !below_count) return;
    age = cycles_between(oldest, beat_zero);
    timer_flits++;
    if (age < timer_age_min) timer_age_min = age;
    if (age < CREDIT_TIMER_CYCLES + GRANT_TO_FDI_CYCLES)
      report_failure($sformatf("credit-only flit with credits %0d/%0d/%0d left %0d cycles after its oldest credit",
                               credit_of(flit, 0), credit_of(flit, 1), credit_of(flit, 2), age));
  endfunction

  // a beat sampled at a pclk edge left the dut at the edge before
  function automatic void flit_departed(int port, flit_t flit, real beat_time[8]);
    logic format_error;
    logic parity_error;
    int counts[3];
    message_t messages[3][2];
    int positions[3][2];
    string style_issue;

    if (flit[0]) return;
    dut_flits++;
    decode_flit(flit, format_error, parity_error, counts, messages, positions, style_issue);
    if (counts[0] + counts[1] + counts[2] == 0) dut_credit_only_flits++;
    if (credit_timing) check_credit_timing(flit, counts, beat_time[0]);
    if (!latency_tracking) return;
    for (int channel = 0; channel < 3; channel++) begin
      for (int index = 0; index < counts[channel]; index++) begin
        int serial;
        int last_slot;
        int latency;
        serial = serial_of(messages[channel][index]);
        if (!accept_valid[channel][serial % ACCEPT_ENTRIES]) continue;
        last_slot = positions[channel][index] + (channel == CHANNEL_DAT ? 4 : 0);
        latency = cycles_between(accept_time[channel][serial % ACCEPT_ENTRIES], beat_time[last_slot / 2]);
        accept_valid[channel][serial % ACCEPT_ENTRIES] = 1'b0;
        tx_latency_samples++;
        if (latency > tx_latency_max[channel]) tx_latency_max[channel] = latency;
      end
    end
    // credit latency: the first beat of the granted message, less the pipeline
    // from grant to beat 0. That pipeline is 5 or 6 cycles by the pclk phase and
    // only 5 is taken off, so the figure is an upper bound, one cycle high at worst.
    if (credit_armed && counts[CHANNEL_RSP] != 0) begin
      int latency;
      credit_armed = 1'b0;
      latency = cycles_between(credit_arrival, beat_time[0]) - GRANT_TO_FDI_CYCLES;
      credit_latency_samples++;
      if (latency > credit_latency_max) credit_latency_max = latency;
    end
  endfunction

  // At most one credit-only flit is queued or sending at a time. A flit counts
  // as overlapping only while it has four beats or more still to go, because
  // the next one may be closed while the last beats are still in the fifo.
  logic [3:0] credit_only_sending = 4'b0;
  int         credit_only_beat[4] = '{0, 0, 0, 0};

  function automatic logic credit_only_overlap(int port);
    for (int other = 0; other < 4; other++)
      if (other != port && credit_only_sending[other] && credit_only_beat[other] <= 3) return 1'b1;
    return 1'b0;
  endfunction

  // set for one pclk cycle after the last beat of a flit from the dut
  logic [3:0] lp_flit_end = 4'b0;

  // cycle in which beat 0 of an init flit left the dut, the first one since
  // the value was last set to -1
  longint init_departure = -1;

  for (genvar port = 0; port < 4; port++) begin : g_monitor
    int    lp_beat = 0;
    int    pl_beat = 0;
    flit_t lp_flit;
    real   beat_time[8];

    always @(posedge pclk[port]) begin
      lp_flit_end[port] = 1'b0;
      if (dut_lp_valid[port]) begin
        lp_flit[256*lp_beat +: 256] = dut_lp_data[port];
        beat_time[lp_beat] = $realtime - period_ns;
        if (lp_beat == 0 && dut_lp_data[port][0] && init_departure < 0) init_departure = cycle_count;
        if (lp_beat == 0 && !dut_lp_data[port][0] && dut_lp_data[port][60:16] == 0) begin
          if (checks_enable && credit_only_overlap(port))
            report_failure($sformatf("credit-only flit on module %0d while another is sending", port));
          credit_only_sending[port] = 1'b1;
        end
        credit_only_beat[port] = lp_beat;
        if (lp_beat == 7) begin
          lp_flit_end[port] = 1'b1;
          credit_only_sending[port] = 1'b0;
          flit_departed(port, lp_flit, beat_time);
          lp_beat = 0;
        end else begin
          lp_beat++;
        end
      end else begin
        lp_beat = 0;
        credit_only_sending[port] = 1'b0;
      end

      // the dut's fdi input register takes the credit-carrying beat at this edge
      if (!dut_pl_link_up[port]) begin
        pl_beat = 0;
      end else if (dut_pl_valid[port]) begin
        if (pl_beat == 0 && credit_watch && !dut_pl_data[port][0] && dut_pl_data[port][72 +: 8] != 0) begin
          credit_watch = 1'b0;
          credit_armed = 1'b1;
          credit_arrival = $realtime;
        end
        pl_beat = (pl_beat + 1) % 8;
      end else begin
        pl_beat = 0;
      end
    end
  end

  // helpers
  function automatic int random_int(int limit);
    random_state = advance_random(random_state);
    return draw_below(random_state, limit);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  // inputs change 0.23 cycle after an fclk edge, which no pclk phase of the sweep shares
  task automatic between_edges();
    @(posedge fclk);
    #(period_ns * 0.23);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_axi.read_word(address, data);
  endtask

  // cleared once INIT_CREDIT leaves its reset value, which makes the final credit count unknown
  logic default_credit = 1'b1;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    if (address == REG_INIT_CREDIT && data[23:0] != 24'h808080) default_credit = 1'b0;
    u_axi.write_word(address, data);
  endtask

  task automatic read_counts(output int counts[8]);
    logic [31:0] low;
    logic [31:0] high;
    read_register(REG_ERROR_COUNT0, low);
    read_register(REG_ERROR_COUNT1, high);
    for (int kind = 0; kind < 4; kind++) begin
      counts[kind] = int'(low[8*kind +: 8]);
      counts[kind + 4] = int'(high[8*kind +: 8]);
    end
  endtask

  function automatic string count_name(int kind);
    case (kind)
      ERROR_SEQUENCE: return "sequence";
      ERROR_MASK: return "port mask";
      ERROR_FORMAT: return "format";
      ERROR_PARITY: return "parity";
      ERROR_LAP: return "lap";
      ERROR_OVERFLOW: return "overflow";
      ERROR_TIMEOUT: return "timeout";
      default: return "link down";
    endcase
  endfunction

  // every count as before, except the one named, which has risen by one
  task automatic expect_counts(input string what, input int earlier[8], input int kind);
    int after[8];
    read_counts(after);
    for (int index = 0; index < 8; index++) begin
      int expected;
      expected = earlier[index] + (index == kind ? 1 : 0);
      if (expected > 255) expected = 255;
      if (after[index] != expected)
        report_failure($sformatf("%s: %s count %0d, expected %0d", what, count_name(index),
                                 after[index], expected));
    end
  endtask

  task automatic wait_run(input logic [3:0] expected_set, input int timeout_cycles);
    longint start;
    logic [31:0] status;
    start = cycle_count;
    while (u_far.state != STATE_RUN && cycle_count - start < timeout_cycles) @(posedge fclk);
    status = '0;
    while (cycle_count - start < timeout_cycles) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == STATE_RUN && u_far.state == STATE_RUN) break;
    end
    if (status[1:0] != STATE_RUN || u_far.state != STATE_RUN) begin
      report_failure($sformatf("link not in RUN after %0d cycles: dut status %h, far die state %0d",
                               timeout_cycles, status, u_far.state));
      return;
    end
    if (status[7:4] != expected_set || u_far.port_set != expected_set)
      report_failure($sformatf("port set %b at the dut and %b at the far die, expected %b",
                               status[7:4], u_far.port_set, expected_set));
    if (status[11:8] != expected_set)
      report_failure($sformatf("status shows link up %b with port set %b", status[11:8], expected_set));
  endtask

  task automatic restart_link(input logic [3:0] expected_set);
    longint start;
    logic [31:0] status;
    write_register(REG_COMMAND, 32'h1);
    start = cycle_count;
    read_register(REG_STATUS, status);
    if (status[1:0] != STATE_ERROR) report_failure($sformatf("status %h just after a restart, expected ERROR", status));
    while (u_far.state == STATE_RUN && cycle_count - start < 200) @(posedge fclk);
    if (u_far.state == STATE_RUN) report_failure("restart did not take the link down");
    wait_run(expected_set, 3000);
  endtask

  task automatic set_sources(logic [2:0] outbound, logic [2:0] inbound, int gap_percent);
    u_source_out.limit = '{-1, -1, -1};
    u_source_in.limit = '{-1, -1, -1};
    u_source_out.enable = outbound;
    u_source_in.enable = inbound;
    u_source_out.gap_percent = gap_percent;
    u_source_in.gap_percent = gap_percent;
  endtask

  task automatic set_sinks(int outbound_ready, int inbound_ready);
    for (int channel = 0; channel < 3; channel++) begin
      u_sink_out.ready_percent[channel] = outbound_ready;
      u_sink_in.ready_percent[channel] = inbound_ready;
    end
  endtask

  task automatic quiesce(int timeout_cycles);
    longint start;
    start = cycle_count;
    u_source_out.enable = '0;
    u_source_in.enable = '0;
    set_sinks(100, 100);
    while (cycle_count - start < timeout_cycles
           && (!u_source_out.idle() || !u_source_in.idle()
               || u_score_out.total_outstanding() != 0 || u_score_in.total_outstanding() != 0))
      @(posedge fclk);
    if (u_score_out.total_outstanding() != 0 || u_score_in.total_outstanding() != 0)
      report_failure($sformatf("traffic did not drain: %0d outbound and %0d inbound messages outstanding",
                               u_score_out.total_outstanding(), u_score_in.total_outstanding()));
  endtask

  task automatic send_one(int channel);
    u_source_out.limit[channel] = u_source_out.serial[channel] + 1;
    u_source_out.enable[channel] = 1'b1;
  endtask

  // a fixed number of messages more, outbound (0) or inbound (1)
  task automatic send_messages(int direction, int channel, int count);
    if (direction == 0) begin
      u_source_out.limit[channel] = u_source_out.serial[channel] + count;
      u_source_out.enable[channel] = 1'b1;
    end else begin
      u_source_in.limit[channel] = u_source_in.serial[channel] + count;
      u_source_in.enable[channel] = 1'b1;
    end
  endtask

  // both sources at their limits and the far die's transmit buffers empty
  task automatic wait_sent(int timeout_cycles);
    longint start;
    logic done;
    start = cycle_count;
    do begin
      @(posedge fclk);
      done = u_source_out.idle() && u_source_in.idle();
      for (int channel = 0; channel < 3; channel++)
        if (u_source_out.limit[channel] > u_source_out.serial[channel]
            || u_source_in.limit[channel] > u_source_in.serial[channel] || u_far.transmit_count[channel] != 0)
          done = 1'b0;
    end while (!done && cycle_count - start < timeout_cycles);
    if (!done) report_failure($sformatf("limited messages not sent within %0d cycles", timeout_cycles));
  endtask

  function automatic int received_total(int direction, int channel);
    return direction == 0 ? u_score_out.received_count[channel] : u_score_in.received_count[channel];
  endfunction

  function automatic int lost_total();
    int total;
    total = 0;
    for (int channel = 0; channel < 3; channel++)
      total += u_score_out.lost_count[channel] + u_score_in.lost_count[channel];
    return total;
  endfunction

  // lowest delivered rate of the chosen channel directions over a window, in percent
  task automatic measure_rate(input int window, input logic [5:0] directions, output real rate);
    int earlier[6];
    for (int index = 0; index < 6; index++) earlier[index] = received_total(index / 3, index % 3);
    wait_cycles(window);
    rate = 1000.0;
    for (int index = 0; index < 6; index++) begin
      real channel_rate;
      if (!directions[index]) continue;
      channel_rate = 100.0 * (received_total(index / 3, index % 3) - earlier[index]) / window;
      $display("rate %s %s %0.2f%%", index < 3 ? "outbound" : "inbound", channel_name(index % 3),
               channel_rate);
      if (channel_rate < rate) rate = channel_rate;
    end
  endtask

  task automatic set_phases(int step, int steps);
    int step_ps;
    step_ps = int'(period_ns * 1000.0) / steps;
    for (int port = 0; port < 4; port++) phase_ps[port] = ((step + port * steps / 4) % steps) * step_ps;
  endtask

  task automatic start_checking();
    checks_enable = 1'b1;
    u_axi.check_enable = 1'b1;
    u_score_out.active = 1'b1;
    u_score_in.active = 1'b1;
  endtask

  // resets
  task automatic assert_fclk_reset();
    loss_request = 1'b1;
    u_far.strict = 1'b0;
    fclk_rst_n = 1'b0;
    #0.01;
    if ({fab_tx_req_ready, fab_tx_rsp_ready, fab_tx_dat_ready,
         fab_rx_req_valid, fab_rx_rsp_valid, fab_rx_dat_valid} != 0)
      report_failure("fabric ready or valid still set just after fclk reset");
  endtask

  task automatic assert_pclk_reset(int port);
    pclk_rst_n[port] = 1'b0;
    #0.01;
    if (dut_lp_valid[port] || !dut_lp_linkerror[port])
      report_failure($sformatf("module %0d: lp_valid or lp_linkerror not at reset value just after pclk reset", port));
  endtask

  task automatic assert_aclk_reset();
    aclk_rst_n = 1'b0;
    #0.01;
    if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} != 0)
      report_failure("axi handshake output still set just after aclk reset");
  endtask

  // Resets start inactive and then fall, because a flop that starts in a random
  // state takes an asynchronous reset only on its edge.
  task automatic power_on();
    fclk_rst_n = 1'b1;
    pclk_rst_n = 4'hf;
    aclk_rst_n = 1'b1;
    far_rst_n = 1'b0;
    wait_cycles(2);
    between_edges();
    fclk_rst_n = 1'b0;
    pclk_rst_n = 4'b0;
    aclk_rst_n = 1'b0;
    wait_cycles(12);
    between_edges();
    far_rst_n = 1'b1;
    pclk_rst_n = 4'hf;
    aclk_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
    start_checking();
    wait_run(4'hf, 2000);
  endtask

  task automatic finish_test();
    quiesce(4000);

    // every credit comes back once the traffic has drained, by the 32-cycle rule
    wait_cycles(100);
    if (default_credit && u_far.state == STATE_RUN)
      for (int channel = 0; channel < 3; channel++)
        if (u_far.pool[channel] != 128)
          report_failure($sformatf("%0d %s credits held by the far die after draining, expected 128",
                                   u_far.pool[channel], channel_name(channel)));
    u_score_out.final_check();
    u_score_in.final_check();
    $display("FIGURE cycles %0d", cycle_count);
    $display("sent outbound %0d/%0d/%0d inbound %0d/%0d/%0d, lost %0d, far die errors %0d",
             u_score_out.sent_count[0], u_score_out.sent_count[1], u_score_out.sent_count[2],
             u_score_in.sent_count[0], u_score_in.sent_count[1], u_score_in.sent_count[2],
             lost_total(), u_far.error_entries);
    if (failure_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failure_count);
    $finish;
  endtask

  // tests
  task automatic test_workload();
    real rate;
    int errors_before;
    power_on();
    errors_before = u_far.error_entries;
    set_sinks(100, 100);
    set_sources(3'b111, 3'b111, 0);
    wait_cycles(1000);
    measure_rate(4000, 6'b111111, rate);
    $display("FIGURE sustained_rate_pct %0.2f", rate);
    if (rate < RATE_LIMIT_PCT) report_failure($sformatf("sustained rate %0.2f%% below %0.1f%%", rate, RATE_LIMIT_PCT));
    if (u_far.error_entries != errors_before) report_failure("link error during the workload");
  endtask

  task automatic test_latency();
    int latency;
    // a different pclk phase on each module, so that the worst case covers several
    for (int port = 0; port < 4; port++) phase_ps[port] = port * int'(period_ns * 250.0);
    power_on();
    latency_tracking = 1'b1;
    for (int sample = 0; sample < 24; sample++) begin
      wait_cycles(20 + random_int(24));
      send_one(sample % 3);
      wait_cycles(60);
    end
    if (tx_latency_samples < 24) report_failure($sformatf("only %0d latency samples", tx_latency_samples));
    latency = tx_latency_max[0];
    for (int channel = 1; channel < 3; channel++) if (tx_latency_max[channel] > latency) latency = tx_latency_max[channel];
    $display("transmit latency request %0d, response %0d, line %0d cycles",
             tx_latency_max[0], tx_latency_max[1], tx_latency_max[2]);
    $display("FIGURE tx_latency_cycles %0d", latency);
    if (latency > TX_LATENCY_LIMIT) report_failure($sformatf("transmit latency %0d over %0d", latency, TX_LATENCY_LIMIT));

    // credit latency: the far die holds the response pool at zero while a
    // response waits, then returns one credit at a time (measured in flit_departed)
    u_far.credit_cap[CHANNEL_RSP] = 0;
    u_far.credit_hold[CHANNEL_RSP] = 1'b1;
    restart_link(4'hf);
    for (int sample = 0; sample < 6; sample++) begin
      int delivered;
      delivered = u_score_out.received_count[CHANNEL_RSP];
      send_one(CHANNEL_RSP);
      wait_cycles(80);
      if (u_score_out.received_count[CHANNEL_RSP] != delivered)
        report_failure("response sent without a credit");
      credit_watch = 1'b1;
      u_far.gift_credit(CHANNEL_RSP, 1);
      wait_cycles(120);
      if (u_score_out.received_count[CHANNEL_RSP] != delivered + 1)
        report_failure("response not sent after its credit returned");
    end
    if (credit_latency_samples != 6) report_failure($sformatf("%0d credit latency samples, expected 6", credit_latency_samples));
    $display("FIGURE credit_latency_cycles %0d", credit_latency_max);
    if (credit_latency_max > CREDIT_LATENCY_LIMIT)
      report_failure($sformatf("credit latency %0d over %0d", credit_latency_max, CREDIT_LATENCY_LIMIT));
    u_far.credit_cap[CHANNEL_RSP] = 128;
    u_far.credit_hold[CHANNEL_RSP] = 1'b0;
    u_far.top_up_credit(CHANNEL_RSP);
  endtask

  task automatic test_credit_stall();
    real rate;
    u_far.credit_cap[CHANNEL_REQ] = 0;
    power_on();
    set_sinks(100, 100);
    set_sources(3'b111, 3'b111, 0);
    wait_cycles(1000);
    measure_rate(4000, 6'b111110, rate);
    $display("FIGURE stalled_rate_pct %0.2f", rate);
    if (rate < RATE_LIMIT_PCT)
      report_failure($sformatf("rate of the other channels %0.2f%% below %0.1f%% with requests stalled", rate, RATE_LIMIT_PCT));
    if (u_score_out.received_count[CHANNEL_REQ] != 0) report_failure("request sent without a credit");
    $display("requests taken with no credit %0d", u_score_out.sent_count[CHANNEL_REQ]);
    if (fab_tx_req_ready) report_failure("request ready still set with its buffer full");
    // 128 entries, and ready needs room for two
    if (u_score_out.sent_count[CHANNEL_REQ] < 126 || u_score_out.sent_count[CHANNEL_REQ] > 129)
      report_failure($sformatf("%0d requests taken with no credit, expected the 128 of the buffer",
                               u_score_out.sent_count[CHANNEL_REQ]));
    u_far.top_up_credit(CHANNEL_REQ);
    wait_cycles(400);
    if (u_score_out.received_count[CHANNEL_REQ] < 100) report_failure("requests did not resume after the credits returned");

    check_restart_credit();
    check_early_init();
  endtask

  // A restart with 100 unread lines in each die's receive buffer of 128: the
  // lowest port's init flit advertises 28 lines, the others none, and 28 more
  // lines fit without an overflow.
  task automatic check_restart_credit();
    int earlier[8];
    int far_lines;
    u_far.credit_cap = '{128, 128, 128};
    quiesce(3000);
    wait_cycles(100);
    u_sink_in.ready_percent[CHANNEL_DAT] = 0;
    u_sink_out.ready_percent[CHANNEL_DAT] = 0;
    wait_cycles(4);
    far_lines = u_far.accepted[CHANNEL_DAT];
    send_messages(0, CHANNEL_DAT, 100);
    send_messages(1, CHANNEL_DAT, 100);
    wait_sent(2000);
    wait_cycles(200);
    if (u_far.accepted[CHANNEL_DAT] - far_lines != 100)
      report_failure($sformatf("%0d of 100 lines in the far die's buffer", u_far.accepted[CHANNEL_DAT] - far_lines));

    read_counts(earlier);
    restart_link(4'hf);
    for (int port = 0; port < 4; port++)
      for (int channel = 0; channel < 3; channel++) begin
        int expected;
        expected = port != 0 ? 0 : channel == CHANNEL_DAT ? 28 : 128;
        if (u_far.init_credit_port[port][channel] != expected)
          report_failure($sformatf("init flit on port %0d with %0d %s credits, expected %0d", port,
                                   u_far.init_credit_port[port][channel], channel_name(channel), expected));
      end

    send_messages(0, CHANNEL_DAT, 40);
    send_messages(1, CHANNEL_DAT, 40);
    wait_cycles(400);
    if (u_far.accepted[CHANNEL_DAT] - far_lines != 128)
      report_failure($sformatf("%0d lines sent into the far die's 28 free entries",
                               u_far.accepted[CHANNEL_DAT] - far_lines - 100));
    if (u_far.credits_received[CHANNEL_DAT] != 28 || u_far.transmit_count[CHANNEL_DAT] != 12)
      report_failure($sformatf("far die given %0d line credits and holding %0d of 40 lines, expected 28 and 12",
                               u_far.credits_received[CHANNEL_DAT], u_far.transmit_count[CHANNEL_DAT]));
    expect_counts("28 lines into 28 free entries", earlier, -1);
  endtask

  // The far die drops port 3 and enters INIT twice, restarting once from INIT,
  // while this die, with port 3 still enabled, stays in WAIT for the partial
  // set and takes its init flits. The far die's request credits must count
  // once, and line entries freed after its init flit arrived are advertised,
  // never also returned.
  task automatic check_early_init();
    int earlier[8];
    int entries;
    int freed_lines;
    int far_requests;
    longint start;
    logic [31:0] status;

    read_counts(earlier);
    u_sink_out.ready_percent[CHANNEL_REQ] = 0;
    u_far.credit_cap[CHANNEL_REQ] = 20;
    entries = u_far.init_entries;
    u_far.port_enable = 4'b0111;
    start = cycle_count;
    while (u_far.init_entries < entries + 1 && cycle_count - start < 1000) @(posedge fclk);
    wait_cycles(100);
    u_far.restart_request = 1'b1;
    while (u_far.init_entries < entries + 2 && cycle_count - start < 2000) @(posedge fclk);
    wait_cycles(60);
    read_register(REG_STATUS, status);
    if (u_far.init_entries < entries + 2 || status[1:0] != STATE_WAIT) begin
      report_failure($sformatf("far die in INIT %0d times and dut state %0d with port set %b, expected 2 and WAIT",
                               u_far.init_entries - entries, status[1:0], status[7:4]));
    end else begin
      freed_lines = received_total(1, CHANNEL_DAT);
      u_sink_in.ready_percent[CHANNEL_DAT] = 100;
      wait_cycles(10);
      u_sink_in.ready_percent[CHANNEL_DAT] = 0;
      wait_cycles(4);
      freed_lines = received_total(1, CHANNEL_DAT) - freed_lines;
      far_requests = u_far.accepted[CHANNEL_REQ];
      write_register(REG_PORT_ENABLE, 32'h7);
      wait_run(4'b0111, 1500);
      silent_ports = 4'b1000;
      if (u_far.credits_received[CHANNEL_DAT] != freed_lines)
        report_failure($sformatf("far die given %0d line credits for %0d free entries",
                                 u_far.credits_received[CHANNEL_DAT], freed_lines));
      send_messages(1, CHANNEL_DAT, freed_lines);
      send_messages(0, CHANNEL_REQ, 40);
      wait_cycles(400);
      if (u_far.accepted[CHANNEL_REQ] - far_requests != 20)
        report_failure($sformatf("%0d requests sent on the far die's 20 request credits",
                                 u_far.accepted[CHANNEL_REQ] - far_requests));
      if (u_far.credits_received[CHANNEL_DAT] != freed_lines || u_far.transmit_count[CHANNEL_DAT] != 12)
        report_failure($sformatf("far die given %0d line credits for %0d free entries, %0d lines left to send",
                                 u_far.credits_received[CHANNEL_DAT], freed_lines, u_far.transmit_count[CHANNEL_DAT]));
      expect_counts("far die restarting first", earlier, ERROR_LINKDOWN);
    end

    u_far.credit_cap[CHANNEL_REQ] = 128;
    quiesce(3000);
    silent_ports = 4'b0;
    u_far.port_enable = 4'hf;
    write_register(REG_PORT_ENABLE, 32'hf);
    restart_link(4'hf);
  endtask

  task automatic test_inbound();
    int latency;
    power_on();
    credit_timing = 1'b1;
    set_sinks(100, 100);
    set_sources(3'b000, 3'b111, 0);
    latency_tracking = 1'b1;
    wait_cycles(300);
    for (int sample = 0; sample < 30; sample++) begin
      if (sample == 15) set_sinks(100, 60);
      wait_cycles(40 + random_int(40));
      send_one(sample % 3);
    end
    wait_cycles(100);

    // sparse inbound messages, whose credits only the timer returns
    quiesce(2000);
    for (int sample = 0; sample < 9; sample++) begin
      int channel;
      channel = sample % 3;
      u_source_in.limit[channel] = u_source_in.serial[channel] + 1 + sample / 3;
      u_source_in.enable[channel] = 1'b1;
      wait_cycles(60 + random_int(30));
    end
    wait_cycles(100);
    $display("credit-only flits on the timer %0d, shortest wait %0d cycles", timer_flits, timer_age_min);
    if (timer_flits < 6) report_failure($sformatf("only %0d credit-only flits on the timer", timer_flits));
    latency = tx_latency_max[0];
    for (int channel = 1; channel < 3; channel++) if (tx_latency_max[channel] > latency) latency = tx_latency_max[channel];
    $display("credit-only flits %0d of %0d", dut_credit_only_flits, dut_flits);
    $display("FIGURE busy_tx_latency_cycles %0d", latency);
    if (tx_latency_samples != 30) report_failure($sformatf("%0d latency samples, expected 30", tx_latency_samples));
    if (dut_credit_only_flits < 20) report_failure("no credit-only flits while inbound traffic flows");
    if (latency > TX_LATENCY_LIMIT)
      report_failure($sformatf("transmit latency %0d over %0d beside credit-only flits", latency, TX_LATENCY_LIMIT));
  endtask

  task automatic test_phase_sweep();
    int steps;
    steps = int'(period_ns * 1000.0 / 50.0);
    power_on();
    for (int step = 0; step < steps; step++) begin
      int counts[8];
      int errors;
      quiesce(2000);
      between_edges();
      loss_request = 1'b1;
      fclk_rst_n = 1'b0;
      pclk_rst_n = 4'b0;
      wait_cycles(10);
      set_phases(step, steps);
      wait_cycles(10);
      between_edges();
      pclk_rst_n = 4'hf;
      fclk_rst_n = 1'b1;
      wait_run(4'hf, 2000);
      errors = u_far.error_entries;
      set_sources(3'b111, 3'b111, 0);
      wait_cycles(150);
      read_counts(counts);
      if (u_far.error_entries != errors || counts[ERROR_LAP] != 0)
        report_failure($sformatf("link error at phase step %0d: %0d far die errors, counts %p", step,
                                 u_far.error_entries - errors, counts));
    end
    if (lost_total() != 0) report_failure("messages lost across the phase sweep");
  endtask

  task automatic test_reset_each();
    int earlier[8];
    logic [31:0] data;
    logic [1:0] response;
    int errors_before;

    // phase 0 on module 0 and a pclk edge between fclk edges on the others,
    // for the exact lp_linkerror release in sweep_pclk_release
    for (int port = 0; port < 4; port++) phase_ps[port] = port * int'(period_ns * 250.0);
    power_on();
    set_sinks(90, 90);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(300);

    // fclk reset, with a fabric transfer and an axi read waiting for its end
    between_edges();
    assert_fclk_reset();
    wait_cycles(6);
    if (dut_lp_linkerror != 4'hf) report_failure($sformatf("lp_linkerror %b during fclk reset", dut_lp_linkerror));
    aclk_edges_in_reset = 0;
    wait_cycles(10);
    if (aclk_edges_in_reset != 0) report_failure("aclk_out runs during fclk reset");
    fork
      u_axi.read(REG_STATUS, data, response);
      begin
        wait_cycles(2);
        between_edges();
        fclk_rst_n = 1'b1;
      end
    join
    if (response != 2'b00 || data[1:0] != STATE_WAIT)
      report_failure($sformatf("status %h (response %0d) after fclk reset, expected WAIT", data, response));
    wait_run(4'hf, 2000);
    u_far.strict = 1'b1;
    wait_cycles(300);

    // fclk reset 50 ps after the fclk edge that raises aclk_out, then after the
    // one that lowers it, with aclk_rst_n high; the aclk_out checks judge the phases
    for (int level = 1; level >= 0; level--) begin
      int phases;
      phases = aclk_phases;
      @(aclk_out);
      while (aclk_out !== 1'(level)) @(aclk_out);
      #0.05;
      assert_fclk_reset();
      wait_cycles(10);
      between_edges();
      fclk_rst_n = 1'b1;
      wait_run(4'hf, 2000);
      u_far.strict = 1'b1;
      if (aclk_phases - phases < 20)
        report_failure($sformatf("only %0d aclk_out phases checked around an fclk reset", aclk_phases - phases));
      wait_cycles(100);
    end

    // each pclk reset, with a stray beat in the first cycle after it
    for (int port = 0; port < 4; port++) begin
      read_counts(earlier);
      @(posedge pclk[port]);
      #(period_ns * 0.23);
      assert_pclk_reset(port);
      repeat (12) @(posedge pclk[port]);
      #(period_ns * 0.23);
      pclk_rst_n[port] = 1'b1;
      stray_beat[port] = 1'b1;
      @(posedge pclk[port]);
      #0.01;
      stray_beat[port] = 1'b0;
      wait_run(4'hf, 2000);
      expect_counts($sformatf("pclk%0d reset", port), earlier, ERROR_LINKDOWN);
      wait_cycles(200);
    end

    // each pclk reset on an idle link, with the phy taking the link down one to
    // four cycles after lp_linkerror rises. The receive FIFO then holds no valid
    // beat, and the reader, which runs until it sees the writer stop, must pass
    // none to the unpacker while the link is still up.
    quiesce(2000);
    for (int port = 0; port < 4; port++) begin
      wait_cycles(100);
      read_counts(earlier);
      linkerror_delay[port] = port + 1;
      @(posedge pclk[port]);
      #(period_ns * 0.23);
      assert_pclk_reset(port);
      repeat (12) @(posedge pclk[port]);
      #(period_ns * 0.23);
      pclk_rst_n[port] = 1'b1;
      wait_run(4'hf, 2000);
      linkerror_delay[port] = 0;
      expect_counts($sformatf("pclk%0d reset with a link-down delay of %0d", port, port + 1), earlier,
                    ERROR_LINKDOWN);
    end
    set_sinks(90, 90);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);

    for (int port = 0; port < 4; port++) sweep_pclk_release(port);

    // aclk reset: registers return to reset values, the link carries on
    quiesce(2000);
    write_register(REG_INIT_CREDIT, 32'h0020_3040);
    restart_link(4'hf);
    if (u_far.init_credit_seen[0] != 'h40 || u_far.init_credit_seen[1] != 'h30 || u_far.init_credit_seen[2] != 'h20)
      report_failure($sformatf("init credits %0d/%0d/%0d, expected 64/48/32", u_far.init_credit_seen[0],
                               u_far.init_credit_seen[1], u_far.init_credit_seen[2]));
    write_register(REG_PORT_ENABLE, 32'h7);
    write_register(REG_PORT_ENABLE, 32'hf);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);
    errors_before = u_far.error_entries;
    read_counts(earlier);
    @(posedge aclk_out);
    #(period_ns / 2.0);
    assert_aclk_reset();
    repeat (5) @(posedge aclk_out);
    #(period_ns / 2.0);
    aclk_rst_n = 1'b1;
    u_axi.read(REG_INIT_CREDIT, data, response);
    if (response != 2'b00 || data[23:0] != 24'h808080)
      report_failure($sformatf("INIT_CREDIT %h (response %0d) after aclk reset", data, response));
    read_register(REG_PORT_ENABLE, data);
    if (data[3:0] != 4'hf) report_failure($sformatf("PORT_ENABLE %h after aclk reset", data));
    wait_cycles(300);
    if (u_far.error_entries != errors_before) report_failure("aclk reset disturbed the link");
    expect_counts("aclk reset", earlier, -1);
    quiesce(2000);
    restart_link(4'hf);
    for (int channel = 0; channel < 3; channel++)
      if (u_far.init_credit_seen[channel] != 128)
        report_failure($sformatf("%s init credit %0d after aclk reset, expected 128", channel_name(channel),
                                 u_far.init_credit_seen[channel]));
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);

    reset_access();

    // pclk resets in mid-flit, from a fresh power-on
    test_reset_flit();
  endtask

  // Long pclk resets, each released one cycle later than the one before. The
  // dut is back in WAIT by the release, so only the FIFOs hold lp_linkerror up.
  // Counted from the release, it falls on pclk edge 15, once the receive FIFO
  // has restarted, or three edges after the transmit FIFO's writer starts its
  // first run from edge 3 on, whichever is later. While its reader is in reset,
  // that writer stops on the third fclk edge after the first pclk edge in reset
  // and starts a run on every 16th fclk edge from the 11th, so the sixteen
  // releases meet every phase of it. At phase 0 an fclk flop takes a pclk
  // change one edge later.
  localparam int RECEIVE_RESTART_EDGE = 15;
  localparam int WRITER_FIRST_RUN_EDGE = 11;
  localparam int WRITER_RUN_PERIOD = 16;
  localparam int WRITER_EARLIEST_RUN_EDGE = 3;
  localparam int WRITER_SEEN_EDGES = 3;

  function automatic int linkerror_release_edge(int reset_edges, int phase);
    int late;
    int writer_start;
    late = (phase == 0) ? 1 : 0;
    writer_start = WRITER_FIRST_RUN_EDGE + late - reset_edges;
    while (writer_start < WRITER_EARLIEST_RUN_EDGE) writer_start += WRITER_RUN_PERIOD;
    if (writer_start + WRITER_SEEN_EDGES > RECEIVE_RESTART_EDGE + late) return writer_start + WRITER_SEEN_EDGES;
    return RECEIVE_RESTART_EDGE + late;
  endfunction

  task automatic sweep_pclk_release(int port);
    int earlier[8];
    int latest;
    latest = 0;
    for (int step = 0; step < 16; step++) begin
      int fall;
      int expected;
      int rise;
      read_counts(earlier);
      @(posedge pclk[port]);
      #(period_ns * 0.23);
      assert_pclk_reset(port);
      repeat (72 + step) @(posedge pclk[port]);
      #(period_ns * 0.23);
      pclk_rst_n[port] = 1'b1;
      fall = 0;
      while (dut_lp_linkerror[port] && fall < 200) begin
        @(posedge pclk[port]);
        #0.02;
        fall++;
      end
      expected = linkerror_release_edge(72 + step, phase_ps[port]);
      if (fall != expected)
        report_failure($sformatf("module %0d: lp_linkerror fell on pclk edge %0d after a reset of %0d cycles at phase %0d ps, expected edge %0d",
                                 port, fall, 72 + step, phase_ps[port], expected));
      if (fall > latest) latest = fall;

      // a release by a writer run that the reader missed would rise again within a run
      rise = 0;
      for (int edge_count = fall + 1; edge_count <= fall + WRITER_RUN_PERIOD; edge_count++) begin
        @(posedge pclk[port]);
        #0.02;
        if (dut_lp_linkerror[port] && rise == 0) rise = edge_count;
      end
      if (rise != 0)
        report_failure($sformatf("module %0d: lp_linkerror rose again on pclk edge %0d after a reset of %0d cycles",
                                 port, rise, 72 + step));

      wait_run(4'hf, 2000);
      expect_counts($sformatf("pclk%0d reset of %0d cycles", port, 72 + step), earlier, ERROR_LINKDOWN);
    end
    $display("module %0d: lp_linkerror held up to %0d cycles after a pclk reset", port, latest);
  endtask

  // one reset pattern at minimum length: bit 0 fclk, bits 4:1 pclk, bit 5 aclk
  task automatic minimum_reset(logic [5:0] which, int aclk_delay);
    if (which[0]) assert_fclk_reset();
    for (int port = 0; port < 4; port++) if (which[1 + port]) pclk_rst_n[port] = 1'b0;
    fork
      if (which[0]) begin
        wait_cycles(FCLK_RESET_CYCLES);
        #(period_ns * 0.23);
        fclk_rst_n = 1'b1;
      end
      for (int port = 0; port < 4; port++) begin
        automatic int module_index = port;
        if (which[1 + module_index]) begin
          repeat (8) @(posedge pclk[module_index]);
          #(period_ns / 8.0);
          pclk_rst_n[module_index] = 1'b1;
        end
      end
      if (which[5]) begin
        wait_cycles(aclk_delay);
        #(period_ns * 0.23);
        aclk_rst_n = 1'b0;
        // four aclk cycles, counted in fclk time because aclk_out stops during an fclk reset
        wait_cycles(8);
        #(period_ns * 0.23);
        aclk_rst_n = 1'b1;
      end
    join
  endtask

  task automatic recover_and_check(string what);
    logic [31:0] data;
    wait_run(u_far.port_enable, 3000);
    u_far.strict = 1'b1;
    read_register(REG_INIT_CREDIT, data);
    if (data[23:0] != 24'h808080 && what != "") report_failure($sformatf("%s: INIT_CREDIT %h", what, data));
    set_sources(3'b111, 3'b111, 10);
    wait_cycles(60);
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int errors_before;

    // random start: inputs wander before the first reset of minimum length
    fclk_rst_n = 1'b1;
    pclk_rst_n = 4'hf;
    aclk_rst_n = 1'b1;
    far_rst_n = 1'b0;
    scan_in = 10'(random_int(1024));
    wait_cycles(5 + random_int(10));
    scan_in = '0;
    between_edges();
    minimum_reset(6'b111111, 0);
    start_checking();
    far_rst_n = 1'b1;
    recover_and_check("");

    // each reset alone and all together
    for (int round = 0; round < 6; round++) begin
      logic [5:0] which;
      case (round)
        0: which = 6'b000001;
        1: which = 6'b000010 << random_int(4);
        2: which = 6'b111111;
        3: which = 6'b100001;
        4: which = 6'b011110;
        default: which = 6'(random_int(64)) | 6'b000001;
      endcase
      write_register(REG_INIT_CREDIT, 32'h0040_4040);
      wait_cycles(random_int(50));
      between_edges();
      minimum_reset(which, random_int(4));
      recover_and_check(which[5] ? $sformatf("reset %b", which) : "");
      write_register(REG_INIT_CREDIT, 32'h0080_8080);
    end

    // aclk reset alone leaves the link alone
    errors_before = u_far.error_entries;
    between_edges();
    minimum_reset(6'b100000, 0);
    read_register(REG_INIT_CREDIT, data);
    wait_cycles(100);
    if (u_far.error_entries != errors_before) report_failure("aclk reset of minimum length disturbed the link");

    // a pclk reset in each cycle of the fifo start after an fclk reset
    for (int offset = 0; offset < 24; offset++) begin
      int port;
      port = offset % 4;
      between_edges();
      assert_fclk_reset();
      wait_cycles(FCLK_RESET_CYCLES);
      #(period_ns * 0.23);
      fclk_rst_n = 1'b1;
      wait_cycles(offset);
      between_edges();
      minimum_reset(6'b000010 << port, 0);
      recover_and_check("");
    end

    // an fclk reset in each cycle of the fifo start after a pclk reset
    for (int offset = 0; offset < 16; offset++) begin
      int port;
      port = (offset + 1) % 4;
      between_edges();
      minimum_reset(6'b000010 << port, 0);
      wait_cycles(offset);
      between_edges();
      minimum_reset(6'b000001, 0);
      recover_and_check("");
    end

    // an aclk reset in each cycle of the aclk-ready synchronization, inside and after an fclk reset
    for (int offset = 0; offset < 24; offset++) begin
      write_register(REG_INIT_CREDIT, 32'h0010_1010);
      between_edges();
      assert_fclk_reset();
      fork
        begin
          wait_cycles(FCLK_RESET_CYCLES);
          #(period_ns * 0.23);
          fclk_rst_n = 1'b1;
        end
        begin
          wait_cycles(offset);
          #(period_ns * 0.23);
          aclk_rst_n = 1'b0;
          wait_cycles(8);
          #(period_ns * 0.23);
          aclk_rst_n = 1'b1;
        end
      join
      recover_and_check($sformatf("aclk reset %0d cycles into an fclk reset", offset));
      quiesce(2000);
      for (int channel = 0; channel < 3; channel++)
        if (u_far.init_credit_seen[channel] != 128)
          report_failure($sformatf("%s init credit %0d after aclk reset at offset %0d", channel_name(channel),
                                   u_far.init_credit_seen[channel], offset));
    end

    // resets with the synchronizers bypassed
    test_mode = 1'b1;
    between_edges();
    minimum_reset(6'b111111, 0);
    recover_and_check("test mode");
    test_mode = 1'b0;
    between_edges();
    minimum_reset(6'b000001, 0);
    recover_and_check("");
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    logic [1:0]  response;
    logic        same_cycle;
    int          counts[8];

    read_register(REG_PORT_ENABLE, data);
    if (data[3:0] != 4'hf) report_failure($sformatf("PORT_ENABLE reset value %h", data));
    read_register(REG_INIT_CREDIT, data);
    if (data[23:0] != 24'h808080) report_failure($sformatf("INIT_CREDIT reset value %h", data));
    read_register(REG_COMMAND, data);
    if (data != 0) report_failure($sformatf("COMMAND reads %h", data));
    read_counts(counts);
    foreach (counts[kind]) if (counts[kind] != 0) report_failure($sformatf("%s count %0d after reset", count_name(kind), counts[kind]));

    // byte strobes and ignored address bits
    u_axi.write(REG_INIT_CREDIT, 32'h0011_2233, 4'b0001, response);
    read_register(REG_INIT_CREDIT, data);
    if (response != 2'b00 || data[23:0] != 24'h808033) report_failure($sformatf("INIT_CREDIT %h after a byte 0 write", data));
    u_axi.write(REG_INIT_CREDIT | 12'h2, 32'h0011_2233, 4'b0110, response);
    read_register(REG_INIT_CREDIT | 12'h1, data);
    if (response != 2'b00 || data[23:0] != 24'h112233) report_failure($sformatf("INIT_CREDIT %h after a byte 1 and 2 write", data));

    // halves of a write apart, to registers that differ in address bit 2 only
    u_axi.write_split(REG_INIT_CREDIT, 32'h0044_5566, 4'hf, 1'b0, 3, response);
    if (response != 2'b00) report_failure($sformatf("write with the address first answered %0d", response));
    read_register(REG_PORT_ENABLE, data);
    if (data != 32'hf) report_failure($sformatf("PORT_ENABLE %h after a write to INIT_CREDIT with the address first", data));
    read_register(REG_INIT_CREDIT, data);
    if (data != 32'h0044_5566) report_failure($sformatf("INIT_CREDIT %h after a write with the address first", data));
    u_axi.write_split(REG_INIT_CREDIT, 32'h0011_2233, 4'b0110, 1'b1, 2, response);
    if (response != 2'b00) report_failure($sformatf("write with the data first answered %0d", response));
    read_register(REG_PORT_ENABLE, data);
    if (data != 32'hf) report_failure($sformatf("PORT_ENABLE %h after a write to INIT_CREDIT with the data first", data));
    read_register(REG_INIT_CREDIT, data);
    if (data != 32'h0011_2266) report_failure($sformatf("INIT_CREDIT %h after a write with the data first", data));
    u_axi.write_split(REG_PORT_ENABLE, 32'hffff_fff0, 4'b1110, 1'b0, 0, response);
    read_register(REG_PORT_ENABLE, data);
    if (response != 2'b00 || data != 32'hf) report_failure($sformatf("PORT_ENABLE %h after a write without byte 0", data));
    u_axi.write_split(REG_INIT_CREDIT | 12'h3, 32'h0011_2233, 4'b0001, 1'b1, 0, response);
    read_register(REG_INIT_CREDIT, data);
    if (response != 2'b00 || data != 32'h0011_2233) report_failure($sformatf("INIT_CREDIT %h after a byte 0 write", data));

    // a read and a write together return the old value
    u_axi.read_and_write(REG_INIT_CREDIT, 32'h0080_8080, data, same_cycle);
    if (!same_cycle) report_failure("read and write not accepted in the same cycle");
    if (data[23:0] != 24'h112233) report_failure($sformatf("read beside a write returned %h", data));
    read_register(REG_INIT_CREDIT, data);
    if (data[23:0] != 24'h808080) report_failure($sformatf("INIT_CREDIT %h after the write", data));

    // bits not listed read 0
    u_axi.write_word(REG_PORT_ENABLE, 32'hffff_ffff);
    read_register(REG_PORT_ENABLE, data);
    if (data != 32'h0000_000f) report_failure($sformatf("PORT_ENABLE reads %h after writing all ones", data));
    u_axi.write_word(REG_INIT_CREDIT, 32'hffff_ffff);
    read_register(REG_INIT_CREDIT, data);
    if (data != 32'h00ff_ffff) report_failure($sformatf("INIT_CREDIT reads %h after writing all ones", data));
    u_axi.write_word(REG_INIT_CREDIT, 32'h0080_8080);
    read_register(REG_STATUS, data);
    if (data != 32'h0000_0ff2) report_failure($sformatf("STATUS %h in RUN with all ports, expected 00000ff2", data));

    // unmapped addresses
    for (int index = 0; index < 3; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h018 : index == 1 ? 12'h100 : 12'hffc;
      u_axi.read(address, data, response);
      if (response != 2'b10 || data != 0) report_failure($sformatf("unmapped read of %h: %h, response %0d", address, data, response));
      u_axi.write(address, 32'hffff_ffff, 4'hf, response);
      if (response != 2'b10) report_failure($sformatf("unmapped write of %h answered %0d", address, response));
    end
    read_register(REG_PORT_ENABLE, data);
    if (data[3:0] != 4'hf) report_failure($sformatf("PORT_ENABLE %h after unmapped writes", data));
    read_register(REG_INIT_CREDIT, data);
    if (data[23:0] != 24'h808080) report_failure($sformatf("INIT_CREDIT %h after unmapped writes", data));

    // read-only registers ignore writes
    u_axi.write(REG_ERROR_COUNT0, 32'h0101_0101, 4'hf, response);
    if (response != 2'b00) report_failure($sformatf("write to ERROR_COUNT0 answered %0d", response));
    u_axi.write(REG_STATUS, 32'hffff_ffff, 4'hf, response);
    if (response != 2'b00) report_failure($sformatf("write to STATUS answered %0d", response));
    read_counts(counts);
    foreach (counts[kind]) if (counts[kind] != 0) report_failure($sformatf("%s count %0d after a write", count_name(kind), counts[kind]));
    write_register(REG_COMMAND, 32'h0);
    read_register(REG_COMMAND, data);
    if (data != 0) report_failure($sformatf("COMMAND reads %h", data));
  endtask

  // A disabled port raises lp_linkerror at once but may send until the link
  // has passed through ERROR, which completes a flit already started.
  task automatic change_ports(logic [3:0] ports);
    disabled_ports = disabled_ports & ~ports;
    silent_ports = silent_ports & ~ports;
    u_far.port_enable = ports;
    write_register(REG_PORT_ENABLE, {28'b0, ports});
    wait_cycles(16);
    disabled_ports = ~ports;
    restart_link(ports);
    silent_ports = ~ports;
  endtask

  task automatic test_ports();
    int earlier[8];
    logic [31:0] data;

    power_on();
    check_register_map();
    set_sinks(100, 100);
    set_sources(3'b111, 3'b111, 0);
    wait_cycles(200);

    // port sets of three, one, two and four; a lone port fills both of its
    // flit buffers, so a third flit must wait for one to be sent
    change_ports(4'b1011);
    wait_cycles(800);
    for (int port = 0; port < 4; port++) begin
      change_ports(4'b0001 << (port + 2) % 4);
      wait_cycles(250);
      restart_lone_port(4'b0001 << (port + 2) % 4);
    end
    change_ports(4'b1010);
    wait_cycles(300);
    change_ports(4'b0111);
    set_sources(3'b111, 3'b111, 30);
    set_sinks(70, 70);
    wait_cycles(400);
    change_ports(4'hf);
    wait_cycles(200);

    // link drop on one module
    read_counts(earlier);
    link_drop[1] = 1'b1;
    wait_cycles(40);
    link_drop[1] = 1'b0;
    wait_run(4'hf, 3000);
    expect_counts("link drop", earlier, ERROR_LINKDOWN);
    wait_cycles(200);

    // restart counts nothing; clear empties the counts
    read_counts(earlier);
    restart_link(4'hf);
    expect_counts("restart", earlier, -1);
    write_register(REG_COMMAND, 32'h2);
    read_counts(earlier);
    foreach (earlier[kind]) if (earlier[kind] != 0) report_failure($sformatf("%s count %0d after clear", count_name(kind), earlier[kind]));
    wait_cycles(200);

    staggered_link_up();
    enable_order();
    unequal_enables();

    // links that come up one after another, from a fresh power-on
    test_late_link();
  endtask

  // Restarts of a lone port under full load, each issued one cycle later after
  // the end of a flit than the one before. Some restart then comes while one
  // flit is sending and the next waits closed. The waiting flit must be
  // discarded, or the port never counts as idle and the link stays in WAIT.
  task automatic restart_lone_port(logic [3:0] ports);
    for (int offset = 0; offset < 8; offset++) begin
      longint start;
      start = cycle_count;
      while ((lp_flit_end & ports) == 0 && cycle_count - start < 200) @(posedge fclk);
      if ((lp_flit_end & ports) == 0) report_failure($sformatf("no flit sent on port set %b under full load", ports));
      wait_cycles(offset);
      restart_link(ports);
      wait_cycles(40);
    end
  endtask

  // Every link taken down, then brought up one module at a time a few hundred
  // cycles apart. Returns the cycle in which the last one was released.
  task automatic stagger_links(input logic [3:0] ports, output longint last_release);
    link_drop = 4'hf;
    wait_cycles(100);
    last_release = cycle_count;
    for (int port = 0; port < 4; port++) begin
      if (!ports[port]) continue;
      wait_cycles(200 + random_int(300));
      link_drop[port] = 1'b0;
      last_release = cycle_count;
    end
  endtask

  // Both dies take the four-port set when the links come up apart, and a
  // three-port set only after 4,096 cycles when one link stays down.
  task automatic staggered_link_up();
    int earlier[8];
    longint last_release;
    logic [31:0] status;
    real rate;

    read_counts(earlier);
    set_sinks(100, 100);
    set_sources(3'b111, 3'b111, 0);
    stagger_links(4'hf, last_release);
    wait_run(4'hf, 1500);
    expect_counts("links up one by one", earlier, ERROR_LINKDOWN);
    wait_cycles(500);
    measure_rate(2000, 6'b111111, rate);
    $display("rate after links up one by one %0.2f%%", rate);
    if (rate < RATE_LIMIT_PCT)
      report_failure($sformatf("rate %0.2f%% below %0.1f%% after links up one by one", rate, RATE_LIMIT_PCT));

    read_counts(earlier);
    stagger_links(4'b0111, last_release);
    silent_ports = 4'b1000;
    wait_cycles(3900);
    read_register(REG_STATUS, status);
    if (status[1:0] != STATE_WAIT || u_far.state != STATE_WAIT)
      report_failure($sformatf("dut state %0d with port set %b and far die state %0d, %0d cycles after a link came up with one still down",
                               status[1:0], status[7:4], u_far.state, cycle_count - last_release));
    wait_run(4'b0111, 1500);
    $display("three-port set in RUN %0d cycles after the last link came up", cycle_count - last_release);
    expect_counts("one link down", earlier, ERROR_LINKDOWN);
    wait_cycles(300);
    link_drop[3] = 1'b0;
    wait_cycles(200);
    read_register(REG_STATUS, status);
    if (status[1:0] != STATE_RUN || status[7:4] != 4'b0111)
      report_failure($sformatf("status %h after the fourth link came up in RUN", status));
    silent_ports = 4'b0;
    restart_link(4'hf);
    wait_cycles(200);
  endtask

  // Either die enabled long after the other: the link starts and carries
  // traffic both ways. A disabled die holds every link down meanwhile.
  task automatic enable_order();
    for (int late = 0; late < 2; late++) begin
      int earlier[8];
      int delivered[6];
      logic [31:0] status;
      string who;
      who = late == 0 ? "far die" : "dut";
      read_counts(earlier);
      set_sinks(100, 100);
      set_sources(3'b111, 3'b111, 10);
      if (late == 0) begin
        u_far.port_enable = 4'h0;
      end else begin
        write_register(REG_PORT_ENABLE, 32'h0);
        wait_cycles(16);
        disabled_ports = 4'hf;
      end
      wait_cycles(1500);
      read_register(REG_STATUS, status);
      if (status[1:0] != STATE_WAIT || u_far.state != STATE_WAIT || dut_pl_link_up != 0)
        report_failure($sformatf("%s disabled: dut status %h, far die state %0d, links up %b",
                                 who, status, u_far.state, dut_pl_link_up));
      if (late == 0) begin
        u_far.port_enable = 4'hf;
      end else begin
        disabled_ports = 4'h0;
        write_register(REG_PORT_ENABLE, 32'hf);
      end
      wait_run(4'hf, 1500);
      expect_counts({who, " enabled late"}, earlier, ERROR_LINKDOWN);
      for (int index = 0; index < 6; index++) delivered[index] = received_total(index / 3, index % 3);
      wait_cycles(300);
      for (int index = 0; index < 6; index++)
        if (received_total(index / 3, index % 3) - delivered[index] < 100)
          report_failure($sformatf("%0d %s messages of direction %0d in 300 cycles after the %s was enabled late",
                                   received_total(index / 3, index % 3) - delivered[index],
                                   channel_name(index % 3), index / 3, who));
    end
  endtask

  // One die enables ports 1011 and the other 1111, each way round. The die
  // with fewer ports takes its set 64 cycles after the links come up and waits
  // in INIT, while the other takes the partial set only after 4,096 cycles.
  // Both must then reach RUN with the set 1011, with no timeout on either die.
  task automatic unequal_enables();
    for (int fewer = 0; fewer < 2; fewer++) begin
      int earlier[8];
      int delivered[6];
      longint start;
      logic [31:0] status;
      string who;
      who = fewer == 0 ? "dut" : "far die";
      read_counts(earlier);
      set_sinks(100, 100);
      set_sources(3'b111, 3'b111, 10);
      start = cycle_count;
      if (fewer == 0) begin
        write_register(REG_PORT_ENABLE, 32'hb);
        wait_cycles(16);
        disabled_ports = 4'b0100;
      end else begin
        u_far.port_enable = 4'b1011;
      end

      wait_cycles(PARTIAL_SET_CYCLES / 2);
      read_register(REG_STATUS, status);
      if (fewer == 0 && (status[1:0] != STATE_INIT || status[7:4] != 4'b1011 || u_far.state != STATE_WAIT))
        report_failure($sformatf("dut enabling 1011: dut status %h and far die state %0d, expected INIT and WAIT",
                                 status, u_far.state));
      if (fewer == 1 && (status[1:0] != STATE_WAIT || u_far.state != STATE_INIT || u_far.port_set != 4'b1011))
        report_failure($sformatf("far die enabling 1011: dut status %h and far die state %0d with set %b, expected WAIT and INIT",
                                 status, u_far.state, u_far.port_set));

      wait_run(4'b1011, PARTIAL_SET_CYCLES);
      silent_ports = 4'b0100;
      $display("%s enabling 1011: port set 1011 in RUN after %0d cycles", who, cycle_count - start);
      if (cycle_count - start < PARTIAL_SET_CYCLES)
        report_failure($sformatf("%s enabling 1011: RUN after %0d cycles, before the wait for a partial set",
                                 who, cycle_count - start));
      expect_counts({who, " enabling 1011"}, earlier, ERROR_LINKDOWN);
      for (int index = 0; index < 6; index++) delivered[index] = received_total(index / 3, index % 3);
      wait_cycles(300);
      for (int index = 0; index < 6; index++)
        if (received_total(index / 3, index % 3) - delivered[index] < 100)
          report_failure($sformatf("%0d %s messages of direction %0d in 300 cycles with the %s enabling 1011",
                                   received_total(index / 3, index % 3) - delivered[index],
                                   channel_name(index % 3), index / 3, who));

      if (fewer == 0) begin
        disabled_ports = 4'b0;
        write_register(REG_PORT_ENABLE, 32'hf);
      end else begin
        u_far.port_enable = 4'hf;
      end
      wait_cycles(100);
      silent_ports = 4'b0;
      restart_link(4'hf);
      wait_cycles(100);
    end
  endtask

  task automatic inject(int fault, int port, int kind, logic by_restart, int timeout_cycles);
    int earlier[8];
    int applied;
    int errors;
    longint start;
    read_counts(earlier);
    applied = u_far.faults_applied;
    errors = u_far.error_entries;
    u_far.fault_port = port;
    u_far.fault_kind = fault;
    if (by_restart) write_register(REG_COMMAND, 32'h1);
    start = cycle_count;
    while ((u_far.faults_applied == applied || u_far.error_entries == errors
            || (by_restart && u_far.error_entries < errors + 2))
           && cycle_count - start < timeout_cycles)
      @(posedge fclk);
    if (u_far.faults_applied == applied) report_failure($sformatf("fault %0d never applied", fault));
    wait_run(4'hf, timeout_cycles);
    expect_counts($sformatf("fault %0d", fault), earlier, kind);
    wait_cycles(100);
  endtask

  // The far die's init flit on port 0 is lost, as when that receive FIFO has
  // not started yet, and the far die goes on to RUN and sends a data flit there.
  // This die's init timeout restarts the link, which then starts.
  task automatic init_lost_restart();
    int earlier[8];
    int early;
    longint start;
    quiesce(2000);
    read_counts(earlier);
    early = u_far.early_data_flits;
    u_far.fault_port = 0;
    u_far.fault_kind = FAULT_INIT_LOST;
    write_register(REG_COMMAND, 32'h1);
    start = cycle_count;
    while (u_far.state == STATE_RUN && cycle_count - start < 200) @(posedge fclk);
    send_messages(1, CHANNEL_REQ, 1);
    while (u_far.early_data_flits == early && cycle_count - start < 1500) @(posedge fclk);
    if (u_far.early_data_flits == early) report_failure("no data flit sent on the port whose init flit was lost");
    wait_run(4'hf, INIT_TIMEOUT_CYCLES + 1000);
    expect_counts("data flit ahead of its port's init flit", earlier, ERROR_TIMEOUT);
    set_sinks(90, 90);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);
  endtask

  // Port 0's init flit is lost again, and the far die deals nine data flits of
  // one request each. Port 0 queues its first two and takes the third as an
  // overflow error, while ports 1 to 3 hold two each and stay within their queues.
  task automatic init_lost_overflow();
    int earlier[8];
    int early;
    int dealt;
    int sent;
    longint start;
    quiesce(2000);
    read_counts(earlier);
    early = u_far.early_data_flits;
    u_far.fault_port = 0;
    u_far.fault_kind = FAULT_INIT_LOST;
    write_register(REG_COMMAND, 32'h1);
    start = cycle_count;
    while (u_far.state == STATE_RUN && cycle_count - start < 200) @(posedge fclk);
    while (u_far.state != STATE_RUN && cycle_count - start < 1500) @(posedge fclk);
    dealt = u_far.flits_sent;

    // one flit per request
    while (u_far.early_data_flits < early + 3 && u_far.state == STATE_RUN && cycle_count - start < 3000) begin
      sent = u_far.flits_sent;
      send_messages(1, CHANNEL_REQ, 1);
      while (u_far.flits_sent == sent && cycle_count - start < 3000) @(posedge fclk);
    end
    if (u_far.early_data_flits != early + 3 || u_far.flits_sent - dealt != 9)
      report_failure($sformatf("%0d data flits dealt with %0d on the port whose init flit was lost, expected 9 and 3",
                               u_far.flits_sent - dealt, u_far.early_data_flits - early));

    wait_run(4'hf, 3000);
    expect_counts("third data flit ahead of its port's init flit", earlier, ERROR_OVERFLOW);
    set_sinks(90, 90);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);
  endtask

  // a restart answered OKAY must act: STATUS shows ERROR, then the link comes
  // back
  task automatic expect_restart(input string what, input logic [1:0] response, input bit far_drops);
    logic [31:0] status;
    longint start;
    if (response != 2'b00) report_failure($sformatf("%s: answered %0d", what, response));
    // ERROR lasts 32 cycles; eight reads span 32 to 40
    for (int reads = 0; reads < 8; reads++) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == STATE_ERROR) break;
    end
    if (status[1:0] != STATE_ERROR)
      report_failure($sformatf("%s: status %h after eight reads, never ERROR", what, status));
    if (far_drops) begin
      start = cycle_count;
      while (u_far.state == STATE_RUN && cycle_count - start < 200) @(posedge fclk);
      if (u_far.state == STATE_RUN) report_failure($sformatf("%s: the link stayed up", what));
    end
    wait_run(4'hf, 3000);
  endtask

  // a COMMAND write offered on the first aclk edge after an aclk reset, and on
  // the first edges after an fclk reset, acts or waits
  task automatic test_reset_access();
    power_on();
    set_sinks(90, 90);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(300);
    reset_access();
  endtask

  task automatic reset_access();
    logic [1:0] response;
    quiesce(2000);

    // aclk reset: the write meets the first aclk edge after the release
    @(posedge aclk_out);
    #(period_ns / 2.0);
    assert_aclk_reset();
    repeat (5) @(posedge aclk_out);
    #(period_ns / 2.0);
    aclk_rst_n = 1'b1;
    u_axi.write(REG_COMMAND, 32'h1, 4'hf, response);
    expect_restart("restart on the first aclk edge after an aclk reset", response, 1'b1);
    wait_cycles(300);

    // fclk reset: aclk_out is stopped, so the write meets the first aclk edges
    // after it runs again
    between_edges();
    assert_fclk_reset();
    wait_cycles(16);
    fork
      u_axi.write(REG_COMMAND, 32'h1, 4'hf, response);
      begin
        wait_cycles(2);
        between_edges();
        fclk_rst_n = 1'b1;
      end
    join
    expect_restart("restart on the first aclk edges after an fclk reset", response, 1'b0);
    u_far.strict = 1'b1;

    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);
  endtask

  task automatic test_errors();
    int counts[8];
    power_on();
    set_sinks(90, 90);
    set_sources(3'b111, 3'b111, 20);
    wait_cycles(200);

    inject(FAULT_SEQUENCE, 0, ERROR_SEQUENCE, 1'b0, 2000);
    inject(FAULT_INIT_SEQUENCE, 2, ERROR_SEQUENCE, 1'b1, 2000);
    inject(FAULT_INIT_IN_RUN, 0, ERROR_SEQUENCE, 1'b0, 2000);
    inject(FAULT_MASK, 0, ERROR_MASK, 1'b0, 2000);
    inject(FAULT_MASK_OWN_BIT, 1, ERROR_MASK, 1'b0, 2000);
    inject(FAULT_INIT_MASK, 1, ERROR_MASK, 1'b1, 2000);
    inject(FAULT_FORMAT_CODE5, 0, ERROR_FORMAT, 1'b0, 2000);
    inject(FAULT_FORMAT_CODE7, 0, ERROR_FORMAT, 1'b0, 2000);
    inject(FAULT_FORMAT_CODE6_DATA, 0, ERROR_FORMAT, 1'b0, 2000);
    // a reserved code in each slot past the two single-slot messages of a fault flit
    for (int slot = 3; slot < 15; slot++) begin
      u_far.fault_slot = slot;
      inject(FAULT_FORMAT_CODE6_NULL, 0, ERROR_FORMAT, 1'b0, 2000);
    end
    inject(FAULT_FORMAT_SLOT15, 0, ERROR_FORMAT, 1'b0, 2000);
    inject(FAULT_FORMAT_THREE_REQUEST, 0, ERROR_FORMAT, 1'b0, 2000);
    inject(FAULT_FORMAT_SHORT_LINE, 0, ERROR_FORMAT, 1'b0, 2000);
    inject(FAULT_FORMAT_ORPHAN_DATA, 0, ERROR_FORMAT, 1'b0, 2000);
    inject(FAULT_INIT_FORMAT, 3, ERROR_FORMAT, 1'b1, 2000);
    inject(FAULT_PARITY_HEADER, 0, ERROR_PARITY, 1'b0, 2000);
    inject(FAULT_PARITY_DATA, 0, ERROR_PARITY, 1'b0, 2000);
    inject(FAULT_MISSING_FLIT, 0, ERROR_TIMEOUT, 1'b0, 2000);
    inject(FAULT_INIT_MISSING, 1, ERROR_TIMEOUT, 1'b1, INIT_TIMEOUT_CYCLES + 1000);
    init_lost_restart();
    init_lost_overflow();

    // overflow: responses sent past their credits into a stalled buffer
    for (int channel = 0; channel < 3; channel++) u_sink_in.ready_percent[channel] = channel == CHANNEL_RSP ? 0 : 90;
    u_source_in.gap_percent = 0;
    inject(FAULT_OVERFLOW, 0, ERROR_OVERFLOW, 1'b0, 3000);
    set_sinks(90, 90);
    u_source_in.gap_percent = 20;

    // Saturation at 255 is not reached here, because every counted error costs a
    // pass through ERROR, WAIT and INIT of about 100 cycles. A clear in the same
    // cycle as an error is not tried either, because both reach the counters
    // through synchronizers whose timing the bench cannot see.
    write_register(REG_COMMAND, 32'h2);
    read_counts(counts);
    foreach (counts[kind]) if (counts[kind] != 0) report_failure($sformatf("%s count %0d after clear", count_name(kind), counts[kind]));
    wait_cycles(200);
  endtask

  task automatic test_random();
    logic [31:0] credit;
    int cap;
    for (int port = 0; port < 4; port++)
      phase_ps[port] = random_int(20) * int'(period_ns * 50.0);
    cap = 4 + random_int(30);
    u_far.credit_cap = '{cap, 128, 2 + random_int(12)};
    power_on();
    credit = {8'b0, 8'(3 + random_int(20)), 8'(2 + random_int(10)), 8'(64 + random_int(64))};
    write_register(REG_INIT_CREDIT, credit);
    restart_link(4'hf);
    for (int channel = 0; channel < 3; channel++)
      if (u_far.init_credit_seen[channel] != int'(credit[8*channel +: 8]))
        report_failure($sformatf("%s init credit %0d, expected %0d", channel_name(channel),
                                 u_far.init_credit_seen[channel], credit[8*channel +: 8]));
    for (int segment = 0; segment < 6; segment++) begin
      set_sources(3'(1 + random_int(7)), 3'(1 + random_int(7)),
                  random_int(70));
      for (int channel = 0; channel < 3; channel++) begin
        u_sink_out.ready_percent[channel] = 30 + random_int(71);
        u_sink_in.ready_percent[channel] = 30 + random_int(71);
      end
      wait_cycles(500);
      if (segment == 3) begin
        link_drop[random_int(4)] = 1'b1;
        wait_cycles(30);
        link_drop = 4'b0;
        wait_run(4'hf, 3000);
      end
    end
  endtask

  // Every port enabled and links 0, 1 and 3 up, then link 2 up gap cycles
  // later. The set changes when link 2 comes up, so the state must stay out
  // of INIT for 64 cycles after that, by STATUS and by the first init flit,
  // and then reach RUN with all four ports.
  localparam int SHORT_WAIT_CYCLES = 64;

  task automatic test_late_link();
    int gaps[12] = '{10, 30, 45, 60, 65, 70, 85, 100, 120, 150, 180, 200};
    power_on();
    set_sinks(100, 100);
    set_sources(3'b111, 3'b111, 50);
    wait_cycles(200);
    foreach (gaps[index]) late_link(gaps[index]);
  endtask

  task automatic late_link(int gap);
    int earlier[8];
    longint start;
    longint first_up;
    longint last_up;
    longint init_seen;
    logic [31:0] status;

    read_counts(earlier);
    link_drop = 4'hf;
    wait_cycles(100);
    init_departure = -1;

    // both drops end gap cycles apart, and each link then trains for the same time
    link_drop = 4'b0100;
    start = cycle_count;
    fork
      begin
        wait_cycles(gap);
        link_drop = 4'b0000;
      end
      begin
        while (dut_pl_link_up != 4'b1011 && cycle_count - start < 200) @(posedge fclk);
        first_up = cycle_count;
      end
    join
    while (dut_pl_link_up != 4'hf && cycle_count - start < 400) @(posedge fclk);
    last_up = cycle_count;

    // the state may reach RUN before this die's own init flits have left
    init_seen = -1;
    while (cycle_count - last_up < 400) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == STATE_INIT && init_seen < 0) init_seen = cycle_count;
      if (status[1:0] == STATE_RUN) break;
    end
    while (init_departure < 0 && cycle_count - last_up < 400) @(posedge fclk);
    $display("link 2 up %0d cycles after the others: STATUS INIT %0d cycles and init flit %0d cycles after it",
             last_up - first_up, init_seen - last_up, init_departure - last_up);
    if (init_departure < 0)
      report_failure($sformatf("link 2 up %0d cycles after the others: no init flit sent", last_up - first_up));
    else if ((init_seen >= 0 && init_seen - last_up < SHORT_WAIT_CYCLES)
             || init_departure - last_up < SHORT_WAIT_CYCLES)
      report_failure($sformatf("link 2 up %0d cycles after the others: INIT %0d and init flit %0d cycles after it",
                               last_up - first_up, init_seen - last_up, init_departure - last_up));
    wait_run(4'hf, 2000);
    wait_cycles(200);
    expect_counts($sformatf("link 2 up %0d cycles late", last_up - first_up), earlier, ERROR_LINKDOWN);
  endtask

  // Each module reset for 8 pclk cycles at each beat of a flit, under full
  // load. A flit cut by the reset may end early, but after the release every
  // burst of lp_valid must be whole flits.
  localparam int PCLK_RESET_CYCLES = 8;

  task automatic test_reset_flit();
    for (int port = 0; port < 4; port++) phase_ps[port] = port * int'(period_ns * 250.0);
    power_on();
    set_sinks(100, 100);
    set_sources(3'b111, 3'b111, 0);
    wait_cycles(200);
    whole_flits = 1'b1;
    for (int index = 0; index < 32; index++) begin
      int earlier[8];
      int port;
      int beat;
      longint start;
      port = index % 4;
      beat = (index / 4 + port) % 8;
      read_counts(earlier);
      start = cycle_count;
      do begin
        @(posedge pclk[port]);
        #0.02;
      end while ((burst_beats[port] == 0 || (burst_beats[port] - 1) % 8 != beat) && cycle_count - start < 200);
      if (burst_beats[port] == 0 || (burst_beats[port] - 1) % 8 != beat)
        report_failure($sformatf("module %0d: no flit at beat %0d under full load", port, beat));
      #(period_ns * 0.21);
      assert_pclk_reset(port);
      repeat (PCLK_RESET_CYCLES) @(posedge pclk[port]);
      #(period_ns * 0.23);
      pclk_rst_n[port] = 1'b1;
      wait_run(4'hf, 2000);
      expect_counts($sformatf("pclk%0d reset at beat %0d", port, beat), earlier, ERROR_LINKDOWN);
      wait_cycles(20 + random_int(40));
    end
    whole_flits = 1'b0;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (cycle_count >= watchdog_cycles);
    report_failure($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    fork
      forever #(period_ns / 2.0) fclk = ~fclk;
    join_none
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h5851_f42d_4c95_7f2d ^ 64'(seed);
    u_source_out.random_state = advance_random(random_state ^ 64'h1);
    u_source_in.random_state = advance_random(random_state ^ 64'h2);
    u_sink_out.random_state = advance_random(random_state ^ 64'h3);
    u_sink_in.random_state = advance_random(random_state ^ 64'h4);
    u_far.packing_state = advance_random(random_state ^ 64'h5);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "credit_stall": test_credit_stall();
      "inbound": test_inbound();
      "phase_sweep": test_phase_sweep();
      "reset_each": test_reset_each();
      "reset_min": test_reset_min();
      "reset_access": test_reset_access();
      "ports": test_ports();
      "errors": test_errors();
      "random": test_random();
      "late_link": test_late_link();
      "reset_flit": test_reset_flit();
      default: report_failure($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
