`timescale 1ns/1ps

module sim_scan_top_tb;

  // shift runs at 200 MHz on every clock port, aclk at half of it
  localparam real PERIOD_NS = 5.0;

  logic         fclk = 1'b0;
  logic [3:0]   pclk = '0;
  logic         aclk_out;
  logic         start = 1'b0;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic [9:0]   done;
  logic [9:0]   failed;
  logic [9:0]   chain_clock;

  logic [127:0] fab_tx_req_data;
  logic [63:0]  fab_tx_rsp_data;
  logic [511:0] fab_tx_dat_data;
  logic [3:0][255:0] fdi_pl_data;
  logic [11:0]  axi_awaddr;
  logic [11:0]  axi_araddr;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic [17:0]  controls;

  initial forever #(PERIOD_NS / 2.0) fclk = ~fclk;

  // each pclk at its own phase to fclk
  for (genvar port = 0; port < 4; port++) begin : g_pclk
    initial begin
      #(0.6 + 1.1 * port);
      forever #(PERIOD_NS / 2.0) pclk[port] = ~pclk[port];
    end
  end

  // functional inputs change every cycle, which shift must ignore
  always @(posedge fclk) begin
    fab_tx_req_data <= {4{$urandom}};
    fab_tx_rsp_data <= {2{$urandom}};
    fab_tx_dat_data <= {16{$urandom}};
    for (int port = 0; port < 4; port++) fdi_pl_data[port] <= {8{$urandom}};
    axi_awaddr <= 12'($urandom);
    axi_araddr <= 12'($urandom);
    axi_wdata <= $urandom;
    axi_wstrb <= 4'($urandom);
    controls <= 18'($urandom);
  end

  d2d_bridge dut (
    .fclk(fclk),
    .fclk_rst_n(1'b1),
    .pclk0(pclk[0]),
    .pclk1(pclk[1]),
    .pclk2(pclk[2]),
    .pclk3(pclk[3]),
    .pclk0_rst_n(1'b1),
    .pclk1_rst_n(1'b1),
    .pclk2_rst_n(1'b1),
    .pclk3_rst_n(1'b1),
    .aclk_rst_n(1'b1),
    .aclk_out(aclk_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_tx_req_valid(controls[0]),
    .fab_tx_req_ready(),
    .fab_tx_req_data(fab_tx_req_data),
    .fab_tx_rsp_valid(controls[1]),
    .fab_tx_rsp_ready(),
    .fab_tx_rsp_data(fab_tx_rsp_data),
    .fab_tx_dat_valid(controls[2]),
    .fab_tx_dat_ready(),
    .fab_tx_dat_data(fab_tx_dat_data),
    .fab_rx_req_valid(),
    .fab_rx_req_ready(controls[3]),
    .fab_rx_req_data(),
    .fab_rx_rsp_valid(),
    .fab_rx_rsp_ready(controls[4]),
    .fab_rx_rsp_data(),
    .fab_rx_dat_valid(),
    .fab_rx_dat_ready(controls[5]),
    .fab_rx_dat_data(),
    .fdi0_lp_valid(),
    .fdi0_lp_data(),
    .fdi0_lp_linkerror(),
    .fdi0_pl_valid(controls[6]),
    .fdi0_pl_data(fdi_pl_data[0]),
    .fdi0_pl_link_up(controls[7]),
    .fdi1_lp_valid(),
    .fdi1_lp_data(),
    .fdi1_lp_linkerror(),
    .fdi1_pl_valid(controls[8]),
    .fdi1_pl_data(fdi_pl_data[1]),
    .fdi1_pl_link_up(controls[9]),
    .fdi2_lp_valid(),
    .fdi2_lp_data(),
    .fdi2_lp_linkerror(),
    .fdi2_pl_valid(controls[10]),
    .fdi2_pl_data(fdi_pl_data[2]),
    .fdi2_pl_link_up(controls[11]),
    .fdi3_lp_valid(),
    .fdi3_lp_data(),
    .fdi3_lp_linkerror(),
    .fdi3_pl_valid(controls[12]),
    .fdi3_pl_data(fdi_pl_data[3]),
    .fdi3_pl_link_up(controls[13]),
    .axi_awvalid(controls[14]),
    .axi_awready(),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(controls[15]),
    .axi_wready(),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(),
    .axi_bready(controls[16]),
    .axi_bresp(),
    .axi_arvalid(controls[17]),
    .axi_arready(),
    .axi_araddr(axi_araddr),
    .axi_rvalid(),
    .axi_rready(controls[16]),
    .axi_rdata(),
    .axi_rresp()
  );

  // chain 0 top fclk, 1 top aclk, 2 + 2N port N fclk, 3 + 2N port N pclk
  assign chain_clock = {pclk[3], fclk, pclk[2], fclk, pclk[1], fclk, pclk[0], fclk, aclk_out, fclk};

  for (genvar chain = 0; chain < 10; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain)) u_check (
      .clock(chain_clock[chain]),
      .start(start),
      .scan_out(scan_out[chain]),
      .scan_in(scan_in[chain]),
      .done(done[chain]),
      .failed(failed[chain])
    );
  end

  initial begin
    int limit_cycles;

    limit_cycles = 200000;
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
