`timescale 1ns/1ps

module pair_phy #(
  parameter int LATENCY = 4
) (
  input  logic         fclk,
  input  int           near_phase_ps,
  input  int           far_phase_ps,
  input  logic         drop,
  output logic         near_pclk,
  output logic         far_pclk,
  output logic         link_up,

  input  logic         near_lp_valid,
  input  logic [255:0] near_lp_data,
  input  logic         near_lp_linkerror,
  output logic         near_pl_valid,
  output logic [255:0] near_pl_data,

  input  logic         far_lp_valid,
  input  logic [255:0] far_lp_data,
  input  logic         far_lp_linkerror,
  output logic         far_pl_valid,
  output logic [255:0] far_pl_data
);

  localparam real PERIOD_NS = 1.0;
  localparam int  RETRAIN_CYCLES = 20;

  int   retrain_count = 0;
  logic [LATENCY-2:0]        near_stage_valid = '0;
  logic [LATENCY-2:0][255:0] near_stage_data = '0;
  logic [LATENCY-2:0]        far_stage_valid = '0;
  logic [LATENCY-2:0][255:0] far_stage_data = '0;

  // each die's pclk follows fclk at its own phase; phase 0 waits a whole period
  task automatic run_clock(input logic far_side);
    int applied;
    forever begin
      @(posedge fclk);
      applied = far_side ? far_phase_ps : near_phase_ps;
      if (applied == 0) #(PERIOD_NS);
      else #(applied / 1000.0);
      while (applied == (far_side ? far_phase_ps : near_phase_ps)) begin
        if (far_side) far_pclk = 1'b1;
        else near_pclk = 1'b1;
        #(PERIOD_NS / 2.0);
        if (far_side) far_pclk = 1'b0;
        else near_pclk = 1'b0;
        #(PERIOD_NS / 2.0);
      end
    end
  endtask

  initial begin
    near_pclk = 1'b0;
    far_pclk = 1'b0;
    link_up = 1'b0;
    near_pl_valid = 1'b0;
    near_pl_data = '0;
    far_pl_valid = 1'b0;
    far_pl_data = '0;
    fork
      run_clock(1'b0);
      run_clock(1'b1);
    join_none
  end

  // the link is up while neither die asserts lp_linkerror, after a retrain
  always @(posedge near_pclk) begin
    if (drop || near_lp_linkerror || far_lp_linkerror) begin
      retrain_count <= RETRAIN_CYCLES;
      link_up <= 1'b0;
    end else if (retrain_count != 0) begin
      retrain_count <= retrain_count - 1;
    end else begin
      link_up <= 1'b1;
    end
  end

  // LATENCY registers between the FDIs each way: all but the last on the
  // sender's pclk, the last on the receiver's, and nothing passes while the
  // link is down
  always @(posedge near_pclk) begin
    near_stage_valid <= {near_stage_valid[LATENCY-3:0], near_lp_valid};
    near_stage_data <= {near_stage_data[LATENCY-3:0], near_lp_data};
  end

  always @(posedge far_pclk) begin
    far_stage_valid <= {far_stage_valid[LATENCY-3:0], far_lp_valid};
    far_stage_data <= {far_stage_data[LATENCY-3:0], far_lp_data};
  end

  always @(posedge far_pclk) begin
    far_pl_valid <= near_stage_valid[LATENCY-2] && link_up;
    far_pl_data <= near_stage_data[LATENCY-2];
  end

  always @(posedge near_pclk) begin
    near_pl_valid <= far_stage_valid[LATENCY-2] && link_up;
    near_pl_data <= far_stage_data[LATENCY-2];
  end

endmodule
