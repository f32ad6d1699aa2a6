`timescale 1ns/1ps

module phy_model (
  input  logic         fclk,
  output logic         pclk,
  input  real          period_ns,
  input  int           phase_ps,
  input  int           linkerror_delay,
  input  logic         drop,
  input  logic         stray_beat,

  input  logic         near_lp_valid,
  input  logic [255:0] near_lp_data,
  input  logic         near_lp_linkerror,
  output logic         near_pl_valid,
  output logic [255:0] near_pl_data,
  output logic         near_pl_link_up,

  input  logic         far_lp_valid,
  input  logic [255:0] far_lp_data,
  input  logic         far_lp_linkerror,
  output logic         far_pl_valid,
  output logic [255:0] far_pl_data,
  output logic         far_pl_link_up
);

  localparam int RETRAIN_CYCLES = 20;

  int   applied_phase_ps;
  int   retrain_count = 0;
  int   linkerror_cycles = 0;
  logic link_up = 1'b0;
  logic [1:0]         near_stage_valid = '0;
  logic [1:0][255:0]  near_stage_data = '0;
  logic [1:0]         far_stage_valid = '0;
  logic [1:0][255:0]  far_stage_data = '0;

  assign near_pl_link_up = link_up;
  assign far_pl_link_up = link_up;

  // pclk follows fclk at the chosen phase; a new phase is taken at the next fclk edge.
  // Phase 0 waits a whole period instead of rising straight after the fclk edge,
  // because a process woken by that edge runs after the fclk flops have updated.
  initial begin
    pclk = 1'b0;
    forever begin
      @(posedge fclk);
      applied_phase_ps = phase_ps;
      if (applied_phase_ps == 0) #(period_ns);
      else #(applied_phase_ps / 1000.0);
      while (applied_phase_ps == phase_ps) begin
        pclk = 1'b1;
        #(period_ns / 2.0);
        pclk = 1'b0;
        #(period_ns / 2.0);
      end
    end
  end

  always @(posedge pclk) begin
    logic link_next;

    // a link that is up stays up for the first linkerror_delay cycles of lp_linkerror
    if (near_lp_linkerror || far_lp_linkerror) linkerror_cycles++;
    else linkerror_cycles = 0;

    if (drop || linkerror_cycles > linkerror_delay || (linkerror_cycles != 0 && !link_up)) begin
      retrain_count = RETRAIN_CYCLES;
      link_next = 1'b0;
    end else if (retrain_count != 0) begin
      retrain_count--;
      link_next = 1'b0;
    end else begin
      link_next = 1'b1;
    end
    link_up <= link_next;

    // two beat registers each way, and nothing is delivered while the link is down
    far_pl_valid <= near_stage_valid[1] && link_next;
    far_pl_data <= near_stage_data[1];
    near_pl_valid <= far_stage_valid[1] && link_next;
    near_pl_data <= far_stage_data[1];
    near_stage_valid <= {near_stage_valid[0], near_lp_valid};
    near_stage_data <= {near_stage_data[0], near_lp_data};
    far_stage_valid <= {far_stage_valid[0], far_lp_valid};
    far_stage_data <= {far_stage_data[0], far_lp_data};

    // a beat presented while the link is down, which the receiver must ignore
    if (stray_beat) begin
      near_pl_valid <= 1'b1;
      near_pl_data <= {8{32'h5a5a_c3c3}};
    end
  end

  initial begin
    near_pl_valid = 1'b0;
    near_pl_data = '0;
    far_pl_valid = 1'b0;
    far_pl_data = '0;
  end

endmodule
