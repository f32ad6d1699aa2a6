module fabric_capture (
  input  logic         clk,
  input  logic         tx_req_valid_in,
  input  logic [127:0] tx_req_data_in,
  input  logic         tx_rsp_valid_in,
  input  logic [63:0]  tx_rsp_data_in,
  input  logic         tx_dat_valid_in,
  input  logic [511:0] tx_dat_data_in,
  output logic         tx_req_valid,
  output logic [127:0] tx_req_data,
  output logic         tx_rsp_valid,
  output logic [63:0]  tx_rsp_data,
  output logic         tx_dat_valid,
  output logic [511:0] tx_dat_data
);

  // the fabric inputs have a minimum input delay of 0 against a late fclk,
  // so they are taken on the falling edge, half a cycle after they change,
  // and the rising-edge logic behind keeps its cycle
  always_ff @(negedge clk) begin
    tx_req_valid <= tx_req_valid_in;
    tx_req_data <= tx_req_data_in;
    tx_rsp_valid <= tx_rsp_valid_in;
    tx_rsp_data <= tx_rsp_data_in;
    tx_dat_valid <= tx_dat_valid_in;
    tx_dat_data <= tx_dat_data_in;
  end

endmodule
