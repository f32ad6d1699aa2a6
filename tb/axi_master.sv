`timescale 1ns/1ps

module axi_master
  import d2d_bench_pkg::*;
(
  input  logic        aclk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int ACCEPT_LIMIT = 64;

  logic check_enable = 1'b0;
  logic write_accepted = 1'b0;
  logic read_accepted = 1'b0;
  logic address_held = 1'b0;
  logic data_held = 1'b0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
  end

  // Outputs change at the falling edge and inputs are sampled shortly after it.
  // aclk_out is a flop output of the bridge, so anything done at its rising edge
  // would race with the bridge's own flops.
  localparam real SAMPLE_DELAY_NS = 0.1;

  // every response follows its acceptance by exactly one cycle, and a half
  // taken alone is held, with its ready low, until the other half comes
  always @(negedge aclk) begin
    logic address_taken;
    logic data_taken;
    #(SAMPLE_DELAY_NS);
    if (check_enable) begin
      if (awvalid && wvalid && !address_held && !data_held && awready != wready)
        report_failure("axi: write address and data not accepted together");
      if (address_held && awready) report_failure("axi: awready set while a write address is held");
      if (data_held && wready) report_failure("axi: wready set while write data are held");
      if (bvalid && !write_accepted) report_failure("axi: write response without a write");
      if (!bvalid && write_accepted) report_failure("axi: write response late");
      if (rvalid && !read_accepted) report_failure("axi: read data without a read");
      if (!rvalid && read_accepted) report_failure("axi: read data late");
    end
    address_taken = awvalid && awready;
    data_taken = wvalid && wready;
    write_accepted = (address_held || address_taken) && (data_held || data_taken);
    address_held = (address_held || address_taken) && !write_accepted;
    data_held = (data_held || data_taken) && !write_accepted;
    read_accepted = arvalid && arready;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    int cycles;
    logic accepted;
    @(negedge aclk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    cycles = 0;
    do begin
      #(SAMPLE_DELAY_NS);
      accepted = awready && wready;
      @(negedge aclk);
      cycles++;
    end while (!accepted && cycles < ACCEPT_LIMIT);
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!accepted) begin
      report_failure($sformatf("axi: write to %h not accepted", address));
      response = 2'b11;
      return;
    end
    #(SAMPLE_DELAY_NS);
    response = bresp;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    logic accepted;
    @(negedge aclk);
    arvalid = 1'b1;
    araddr = address;
    cycles = 0;
    do begin
      #(SAMPLE_DELAY_NS);
      accepted = arready;
      @(negedge aclk);
      cycles++;
    end while (!accepted && cycles < ACCEPT_LIMIT);
    arvalid = 1'b0;
    if (!accepted) begin
      report_failure($sformatf("axi: read of %h not accepted", address));
      data = '0;
      response = 2'b11;
      return;
    end
    #(SAMPLE_DELAY_NS);
    data = rdata;
    response = rresp;
  endtask

  // The halves of a write offered apart: the first alone, then nothing for gap
  // cycles, then the second. The first half's bus lines change once it is taken,
  // so the write can only use the held copy.
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic data_first, input int gap, output logic [1:0] response);
    int cycles;
    logic accepted;
    @(negedge aclk);
    if (data_first) begin
      wvalid = 1'b1;
      wdata = data;
      wstrb = strobe;
    end else begin
      awvalid = 1'b1;
      awaddr = address;
    end
    cycles = 0;
    do begin
      #(SAMPLE_DELAY_NS);
      accepted = data_first ? wready : awready;
      @(negedge aclk);
      cycles++;
    end while (!accepted && cycles < ACCEPT_LIMIT);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = ~address;
    wdata = ~data;
    wstrb = ~strobe;
    if (!accepted) begin
      report_failure($sformatf("axi: first half of a write to %h not accepted", address));
      response = 2'b11;
      return;
    end
    repeat (gap) @(negedge aclk);

    if (data_first) begin
      awvalid = 1'b1;
      awaddr = address;
    end else begin
      wvalid = 1'b1;
      wdata = data;
      wstrb = strobe;
    end
    cycles = 0;
    do begin
      #(SAMPLE_DELAY_NS);
      accepted = data_first ? awready : wready;
      @(negedge aclk);
      cycles++;
    end while (!accepted && cycles < ACCEPT_LIMIT);
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!accepted) begin
      report_failure($sformatf("axi: second half of a write to %h not accepted", address));
      response = 2'b11;
      return;
    end
    #(SAMPLE_DELAY_NS);
    response = bresp;
  endtask

  // a read and a write offered in the same cycle
  task automatic read_and_write(input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic same_cycle);
    @(negedge aclk);
    arvalid = 1'b1;
    araddr = address;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    #(SAMPLE_DELAY_NS);
    same_cycle = arready && awready && wready;
    @(negedge aclk);
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    #(SAMPLE_DELAY_NS);
    read_data = rdata;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    write(address, data, 4'hf, response);
    if (response != 2'b00)
      report_failure($sformatf("axi: write to %h answered %0d", address, response));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read(address, data, response);
    if (response != 2'b00)
      report_failure($sformatf("axi: read of %h answered %0d", address, response));
  endtask

endmodule
