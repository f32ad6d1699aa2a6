`timescale 1ns/1ps

module sim_reset_tb;

  localparam real PERIOD_NS = 1.0;
  localparam real ACLK_PERIOD_NS = 2.0;

  // minimum reset lengths of the specification
  localparam int FCLK_RESET_CYCLES = 10;
  localparam int PCLK_RESET_CYCLES = 8;
  localparam int ACLK_RESET_CYCLES = 4;

  localparam int CONTROLS = 20;

  string        scenario = "together";
  int           seed = 1;
  int           samples = 0;
  int           unknown = 0;
  int           reported = 0;
  real          check_from_ns;
  logic         checking = 1'b0;
  logic [CONTROLS-1:0] toggled = '0;
  logic [CONTROLS-1:0] last_controls;

  logic         fclk = 1'b0;
  logic [3:0]   pclk = '0;
  logic         fclk_rst_n = 1'b1;
  logic [3:0]   pclk_rst_n = '1;
  logic         aclk_rst_n = 1'b1;
  logic         aclk_out;
  logic [9:0]   scan_out;

  logic         fab_tx_req_ready;
  logic         fab_tx_rsp_ready;
  logic         fab_tx_dat_ready;
  logic         fab_rx_req_valid;
  logic         fab_rx_rsp_valid;
  logic         fab_rx_dat_valid;
  logic [127:0] fab_rx_req_data;
  logic [63:0]  fab_rx_rsp_data;
  logic [511:0] fab_rx_dat_data;
  logic [3:0]   fdi_lp_valid;
  logic [3:0]   fdi_lp_linkerror;
  logic [3:0][255:0] fdi_lp_data;
  logic [3:0][255:0] fdi_pl_data;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic [CONTROLS-1:0] controls;
  string        control_names [CONTROLS] = '{
    "fab_tx_req_ready", "fab_tx_rsp_ready", "fab_tx_dat_ready",
    "fab_rx_req_valid", "fab_rx_rsp_valid", "fab_rx_dat_valid",
    "fdi0_lp_valid", "fdi1_lp_valid", "fdi2_lp_valid", "fdi3_lp_valid",
    "fdi0_lp_linkerror", "fdi1_lp_linkerror", "fdi2_lp_linkerror", "fdi3_lp_linkerror",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "aclk_out"};

  // clocks; each pclk at a phase to fclk in steps of 0.1 ns, so that no edge meets a sample
  initial forever #(PERIOD_NS / 2.0) fclk = ~fclk;

  for (genvar port = 0; port < 4; port++) begin : g_pclk
    initial begin
      int phase;

      if (!$value$plusargs("seed=%d", phase)) phase = 1;
      phase = (phase * 37 + port * 23) % 10;
      #(0.1 * phase + 0.05);
      forever #(PERIOD_NS / 2.0) pclk[port] = ~pclk[port];
    end
  end

  // far die idle with its links up, fabric ready, data random
  always @(posedge fclk) begin
    for (int port = 0; port < 4; port++) fdi_pl_data[port] <= {8{$urandom}};
  end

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
    .fdi0_pl_data(fdi_pl_data[0]),
    .fdi0_pl_link_up(1'b1),
    .fdi1_lp_valid(fdi_lp_valid[1]),
    .fdi1_lp_data(fdi_lp_data[1]),
    .fdi1_lp_linkerror(fdi_lp_linkerror[1]),
    .fdi1_pl_valid(1'b0),
    .fdi1_pl_data(fdi_pl_data[1]),
    .fdi1_pl_link_up(1'b1),
    .fdi2_lp_valid(fdi_lp_valid[2]),
    .fdi2_lp_data(fdi_lp_data[2]),
    .fdi2_lp_linkerror(fdi_lp_linkerror[2]),
    .fdi2_pl_valid(1'b0),
    .fdi2_pl_data(fdi_pl_data[2]),
    .fdi2_pl_link_up(1'b1),
    .fdi3_lp_valid(fdi_lp_valid[3]),
    .fdi3_lp_data(fdi_lp_data[3]),
    .fdi3_lp_linkerror(fdi_lp_linkerror[3]),
    .fdi3_pl_valid(1'b0),
    .fdi3_pl_data(fdi_pl_data[3]),
    .fdi3_pl_link_up(1'b1),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(4'hf),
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

  assign controls = {aclk_out, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                     fdi_lp_linkerror, fdi_lp_valid,
                     fab_rx_dat_valid, fab_rx_rsp_valid, fab_rx_req_valid,
                     fab_tx_dat_ready, fab_tx_rsp_ready, fab_tx_req_ready};

  // resets, asserted between clock edges and held for their length
  task automatic fclk_reset(input int cycles);
    fclk_rst_n = 1'b0;
    repeat (cycles) @(posedge fclk);
    #0.3;
    fclk_rst_n = 1'b1;
  endtask

  task automatic pclk_reset(input int port, input int cycles);
    pclk_rst_n[port] = 1'b0;
    repeat (cycles) @(posedge pclk[port]);
    #0.3;
    pclk_rst_n[port] = 1'b1;
  endtask

  // aclk stops while fclk is in reset, so its length is counted in time
  task automatic aclk_reset(input int cycles);
    aclk_rst_n = 1'b0;
    #(cycles * ACLK_PERIOD_NS);
    aclk_rst_n = 1'b1;
  endtask

  task automatic every_reset_alone();
    fclk_reset(FCLK_RESET_CYCLES);
    #40.2;
    for (int port = 0; port < 4; port++) begin
      pclk_reset(port, PCLK_RESET_CYCLES);
      #20.2;
    end
    aclk_reset(ACLK_RESET_CYCLES);
    #40.2;
  endtask

  // one register write and one read, each channel within 40 aclk cycles
  task automatic register_access(input logic [11:0] address, input logic [31:0] data);
    @(posedge aclk_out);
    #0.2;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < 40 && (axi_awvalid || axi_wvalid); cycle++) begin
      @(posedge aclk_out);
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
    end
    #0.2;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < 40 && axi_arvalid; cycle++) begin
      @(posedge aclk_out);
      if (axi_arready === 1'b1) axi_arvalid <= 1'b0;
    end
    #0.2;
    axi_arvalid = 1'b0;
    for (int cycle = 0; cycle < 40 && axi_rvalid !== 1'b1; cycle++) @(posedge aclk_out);
    $display("RESET note: register %h written with %h, read %h at %.2f ns", address, data, axi_rdata, $realtime);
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
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // every flop starts unknown, with the clocks running
    #5.37;

    if (scenario == "together") begin
      fork
        fclk_reset(FCLK_RESET_CYCLES);
        aclk_reset(ACLK_RESET_CYCLES);
        pclk_reset(0, PCLK_RESET_CYCLES);
        pclk_reset(1, PCLK_RESET_CYCLES);
        pclk_reset(2, PCLK_RESET_CYCLES);
        pclk_reset(3, PCLK_RESET_CYCLES);
      join
    end else if (scenario == "staggered") begin
      // aclk inside the fclk reset, pclk resets before, across and after it
      fork
        fclk_reset(FCLK_RESET_CYCLES);
        begin
          #2.1;
          aclk_reset(ACLK_RESET_CYCLES / 2);
          #0.9;
          aclk_reset(ACLK_RESET_CYCLES);
        end
        pclk_reset(0, PCLK_RESET_CYCLES);
        begin
          #4.2;
          pclk_reset(1, PCLK_RESET_CYCLES);
        end
        begin
          #9.6;
          pclk_reset(2, PCLK_RESET_CYCLES);
        end
        begin
          #17.4;
          pclk_reset(3, PCLK_RESET_CYCLES);
        end
      join
    end else begin
      $display("RESET FAIL: no scenario %0s", scenario);
      $finish;
    end

    check_from_ns = $realtime;
    checking = 1'b1;

    // idle, a register access, then every reset alone while the others run
    #30.1;
    // the master takes no response until here, so that a response flop left
    // unknown by its reset is not cleared by bready or rready
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    register_access(12'h000, 32'h0000_000f);
    #30.1;
    every_reset_alone();
    register_access(12'h004, 32'h0080_8080);
    #500.1;

    $display("RESET %0s: %0d samples of %0d control outputs from %.2f ns, %0d with an unknown value",
             scenario, samples, CONTROLS, check_from_ns, unknown);
    $display("RESET note: %0d of %0d data output bits unknown at the end", $countbits({fab_rx_req_data,
             fab_rx_rsp_data, fab_rx_dat_data, fdi_lp_data, axi_rdata, axi_bresp, axi_rresp}, 'x, 'z),
             128 + 64 + 512 + 1024 + 32 + 4);
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (toggled[bit_index] === 1'b1) $display("RESET note: %0s changed while checked", control_names[bit_index]);
    end
    if (unknown == 0 && samples > 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
