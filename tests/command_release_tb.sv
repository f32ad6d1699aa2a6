`timescale 1ns/1ps

module command_release_tb;
  import d2d_bench_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam int  FCLK_RESET_CYCLES = 10;
  localparam int  WATCH_CYCLES = 200;

  logic        fclk = 1'b0;
  logic        pclk = 1'b0;
  logic        fclk_rst_n = 1'b1;
  logic        pclk_rst_n = 1'b1;
  logic        aclk_rst_n = 1'b1;
  logic        aclk_out;
  logic [9:0]  scan_out;
  longint      cycle_count = 0;

  logic        fab_tx_req_ready, fab_tx_rsp_ready, fab_tx_dat_ready;
  logic        fab_rx_req_valid, fab_rx_rsp_valid, fab_rx_dat_valid;
  logic [127:0] fab_rx_req_data;
  logic [63:0]  fab_rx_rsp_data;
  logic [511:0] fab_rx_dat_data;
  logic [3:0]   fdi_lp_valid;
  logic [3:0]   fdi_lp_linkerror;
  logic [3:0][255:0] fdi_lp_data;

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

  initial forever #(PERIOD_NS / 2.0) fclk = ~fclk;

  initial begin
    #0.3;
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge fclk) cycle_count++;

  // links down, so that the state rests in WAIT
  d2d_bridge dut (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .pclk0(pclk),
    .pclk1(pclk),
    .pclk2(pclk),
    .pclk3(pclk),
    .pclk0_rst_n(pclk_rst_n),
    .pclk1_rst_n(pclk_rst_n),
    .pclk2_rst_n(pclk_rst_n),
    .pclk3_rst_n(pclk_rst_n),
    .aclk_rst_n(aclk_rst_n),
    .aclk_out(aclk_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .fab_tx_req_valid(1'b0),
    .fab_tx_req_ready(fab_tx_req_ready),
    .fab_tx_req_data('0),
    .fab_tx_rsp_valid(1'b0),
    .fab_tx_rsp_ready(fab_tx_rsp_ready),
    .fab_tx_rsp_data('0),
    .fab_tx_dat_valid(1'b0),
    .fab_tx_dat_ready(fab_tx_dat_ready),
    .fab_tx_dat_data('0),
    .fab_rx_req_valid(fab_rx_req_valid),
    .fab_rx_req_ready(1'b1),
    .fab_rx_req_data(fab_rx_req_data),
    .fab_rx_rsp_valid(fab_rx_rsp_valid),
    .fab_rx_rsp_ready(1'b1),
    .fab_rx_rsp_data(fab_rx_rsp_data),
    .fab_rx_dat_valid(fab_rx_dat_valid),
    .fab_rx_dat_ready(1'b1),
    .fab_rx_dat_data(fab_rx_dat_data),
    .fdi0_lp_valid(fdi_lp_valid[0]),
    .fdi0_lp_data(fdi_lp_data[0]),
    .fdi0_lp_linkerror(fdi_lp_linkerror[0]),
    .fdi0_pl_valid(1'b0),
    .fdi0_pl_data('0),
    .fdi0_pl_link_up(1'b0),
    .fdi1_lp_valid(fdi_lp_valid[1]),
    .fdi1_lp_data(fdi_lp_data[1]),
    .fdi1_lp_linkerror(fdi_lp_linkerror[1]),
    .fdi1_pl_valid(1'b0),
    .fdi1_pl_data('0),
    .fdi1_pl_link_up(1'b0),
    .fdi2_lp_valid(fdi_lp_valid[2]),
    .fdi2_lp_data(fdi_lp_data[2]),
    .fdi2_lp_linkerror(fdi_lp_linkerror[2]),
    .fdi2_pl_valid(1'b0),
    .fdi2_pl_data('0),
    .fdi2_pl_link_up(1'b0),
    .fdi3_lp_valid(fdi_lp_valid[3]),
    .fdi3_lp_data(fdi_lp_data[3]),
    .fdi3_lp_linkerror(fdi_lp_linkerror[3]),
    .fdi3_pl_valid(1'b0),
    .fdi3_pl_data('0),
    .fdi3_pl_link_up(1'b0),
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

  // aclk edges and the aclk edge that took the last write
  longint aclk_edges = 0;
  longint write_edge = -1;

  always @(posedge aclk_out) begin
    aclk_edges++;
    if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) write_edge = aclk_edges;
  end

  // A clear after an fclk reset finds every count at 0 already, so a stale
  // clear is seen only at the register file's output.
  int clear_pulses = 0;

  always @(posedge fclk) if (dut.u_regfile.clear) clear_pulses++;

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  task automatic between_edges();
    @(posedge fclk);
    #(PERIOD_NS * 0.23);
  endtask

  task automatic power_on();
    wait_cycles(2);
    between_edges();
    fclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    aclk_rst_n = 1'b0;
    wait_cycles(12);
    between_edges();
    fclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    aclk_rst_n = 1'b1;
    wait_cycles(40);
  endtask

  // ERROR in STATUS can only come from a restart here, since the links stay
  // down and WAIT counts no error.
  task automatic watch_status(input int cycles, output logic error_seen);
    longint start;
    logic [31:0] status;
    error_seen = 1'b0;
    start = cycle_count;
    while (cycle_count - start < cycles) begin
      u_axi.read_word(REG_STATUS, status);
      if (status[1:0] == STATE_ERROR) error_seen = 1'b1;
    end
  endtask

  // A COMMAND write taken on aclk's last edge before the fclk reset stops it:
  // fclk_rst_n falls after an fclk edge that raises aclk_out, and the write
  // offered on the next falling edge of aclk_out is taken two fclk edges after
  // the fall, when the fclk logic is already in reset and cannot take its
  // edge. With late_divider the divider's synchronizer takes the release one
  // fclk edge later than the fclk reset synchronizer, as an fclk_rst_n that
  // rises between the two arrivals makes it.
  task automatic stale_command(input string what, input logic [31:0] command, input logic late_divider);
    longint taken;
    longint edges;
    longint release_cycle;
    longint first_edge;
    int clears;
    logic error_seen;
    logic [1:0] response;

    @(posedge aclk_out);
    #(PERIOD_NS * 0.23);
    fclk_rst_n = 1'b0;
    u_axi.write(REG_COMMAND, command, 4'hf, response);
    taken = write_edge;
    edges = aclk_edges;
    wait_cycles(FCLK_RESET_CYCLES);
    if (response != 2'b00 || taken != edges)
      report_failure($sformatf("%s: COMMAND not taken on aclk's last edge (response %0d, edge %0d of %0d)", what,
                               response, taken, edges));

    between_edges();
    if (late_divider) force dut.u_divider_sync.meta = 1'b0;
    fclk_rst_n = 1'b1;
    release_cycle = cycle_count;
    clears = clear_pulses;
    @(posedge fclk);
    #(PERIOD_NS * 0.1);
    if (late_divider) release dut.u_divider_sync.meta;

    // aclk_out rises on the third fclk edge after the release, or the fourth
    // with the late divider
    @(posedge aclk_out);
    #(PERIOD_NS * 0.1);
    first_edge = cycle_count - release_cycle;
    if (aclk_edges != edges + 1 || first_edge != (late_divider ? 4 : 3))
      report_failure($sformatf("%s: aclk_out rose first on fclk edge %0d after the release, after %0d edges in reset",
                               what, first_edge, aclk_edges - edges - 1));

    watch_status(WATCH_CYCLES, error_seen);
    if (command[0] && error_seen)
      report_failure($sformatf("%s: a restart taken before the fclk reset acted after it (STATUS showed ERROR)", what));
    if (command[1] && clear_pulses != clears)
      report_failure($sformatf("%s: a clear taken before the fclk reset acted after it", what));
    $display("%s: aclk_out first rose on fclk edge %0d, ERROR %0s, %0d clears", what, first_edge,
             error_seen ? "seen" : "not seen", clear_pulses - clears);
  endtask

  // the same commands written after the release act, so the watch can see them
  task automatic live_command(input string what, input logic [31:0] command);
    int clears;
    logic error_seen;
    clears = clear_pulses;
    u_axi.write_word(REG_COMMAND, command);
    watch_status(40, error_seen);
    wait_cycles(40);
    if (command[0] && !error_seen) report_failure($sformatf("%s: restart never showed ERROR", what));
    if (command[1] && clear_pulses != clears + 1)
      report_failure($sformatf("%s: %0d clears for one write", what, clear_pulses - clears));
  endtask

  initial begin
    power_on();
    live_command("restart after the reset", 32'h1);
    live_command("clear after the reset", 32'h2);
    stale_command("restart, divider released with the fclk logic", 32'h1, 1'b0);
    stale_command("clear, divider released with the fclk logic", 32'h2, 1'b0);
    stale_command("restart, divider released one fclk edge late", 32'h1, 1'b1);
    stale_command("clear, divider released one fclk edge late", 32'h2, 1'b1);
    stale_command("restart and clear, divider released one fclk edge late", 32'h3, 1'b1);
    live_command("restart at the end", 32'h1);
    if (failure_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failure_count);
    $finish;
  end

  initial begin
    wait (cycle_count >= 20000);
    report_failure("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
