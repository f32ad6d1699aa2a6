module band_register (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [1:0]      tx_req_valid_in,
  input  logic [127:0]    tx_req_data_in,
  input  logic [1:0]      tx_rsp_valid_in,
  input  logic [63:0]     tx_rsp_data_in,
  input  logic [1:0]      tx_dat_valid_in,
  input  logic [511:0]    tx_dat_data_in,
  input  logic [1:0]      tx_close_in,
  input  logic            tx_init_in,
  input  logic [7:0]      tx_seq_in,
  input  logic [3:0]      tx_mask_in,
  input  logic [2:0][7:0] tx_credit_in,
  output logic [1:0]      tx_req_valid,
  output logic [127:0]    tx_req_data,
  output logic [1:0]      tx_rsp_valid,
  output logic [63:0]     tx_rsp_data,
  output logic [1:0]      tx_dat_valid,
  output logic [511:0]    tx_dat_data,
  output logic [1:0]      tx_close,
  output logic            tx_init,
  output logic [7:0]      tx_seq,
  output logic [3:0]      tx_mask,
  output logic [2:0][7:0] tx_credit
);

  // One register stage in the band between u_port1 and u_port2 for
  // everything that dispatch sends to u_port2 and u_port3, so that the far
  // ports' transmit bus spans half the band in each cycle. It is the spare
  // transmit cycle that the plan holds for this: the far ports take each
  // flit one cycle after dispatch's broadcast register, the near ports at
  // it. The valids and closes are reset like dispatch's own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_req_valid <= 2'd0;
      tx_rsp_valid <= 2'd0;
      tx_dat_valid <= 2'd0;
      tx_close <= 2'd0;
    end else begin
      tx_req_valid <= tx_req_valid_in;
      tx_rsp_valid <= tx_rsp_valid_in;
      tx_dat_valid <= tx_dat_valid_in;
      tx_close <= tx_close_in;
    end
  end

  always_ff @(posedge clk) begin
    tx_req_data <= tx_req_data_in;
    tx_rsp_data <= tx_rsp_data_in;
    tx_dat_data <= tx_dat_data_in;
    tx_init <= tx_init_in;
    tx_seq <= tx_seq_in;
    tx_mask <= tx_mask_in;
    tx_credit <= tx_credit_in;
  end

endmodule
