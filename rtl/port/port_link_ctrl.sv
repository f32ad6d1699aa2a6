module port_link_ctrl (
  input  logic fclk,
  input  logic fclk_rst_n,
  input  logic pclk,
  input  logic pclk_rst_n,

  input  logic pl_link_up,
  input  logic linkerror,
  input  logic tx_write_running,
  input  logic rx_read_running,
  input  logic rx_lap_error,
  output logic link_up,
  output logic link_run,
  output logic err_lap,

  input  logic tx_read_running,
  input  logic tx_read_seen_writer,
  input  logic tx_lap_error,
  input  logic rx_write_seen_reader,
  output logic pclk_link_up,
  output logic lp_linkerror
);

  // pclk side
  logic pclk_linkerror;
  logic tx_lap_seen;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_pclk_link_up_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .d(pl_link_up),
    .q(pclk_link_up)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_linkerror_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .d(linkerror),
    .q(pclk_linkerror)
  );

  // the fclk halves of both FIFOs are seen through their status synchronizers
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      lp_linkerror <= 1'b1;
    end else begin
      lp_linkerror <= pclk_linkerror || !tx_read_seen_writer || !rx_write_seen_reader;
    end
  end

  // a transmit lap error is held as a level until the next link error, so it
  // crosses to fclk without a pulse synchronizer
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || pclk_linkerror || !tx_read_running) begin
      tx_lap_seen <= 1'b0;
    end else if (tx_lap_error) begin
      tx_lap_seen <= 1'b1;
    end
  end

  // fclk side
  logic fclk_link_up;
  logic tx_lap_level;
  logic tx_lap_level_last;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_fclk_link_up_sync (
    .clk(fclk),
    .rst_n(fclk_rst_n),
    .d(pl_link_up),
    .q(fclk_link_up)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_tx_lap_sync (
    .clk(fclk),
    .rst_n(fclk_rst_n),
    .d(tx_lap_seen),
    .q(tx_lap_level)
  );

  assign link_run = fclk_link_up && rx_read_running;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      link_up <= 1'b0;
      tx_lap_level_last <= 1'b0;
      err_lap <= 1'b0;
    end else begin
      link_up <= fclk_link_up && tx_write_running && rx_read_running;
      tx_lap_level_last <= tx_lap_level;
      err_lap <= rx_lap_error || (tx_lap_level && !tx_lap_level_last);
    end
  end

endmodule
