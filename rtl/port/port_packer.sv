module port_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tx_req_valid,
  input  logic [127:0] tx_req_data,
  input  logic         tx_rsp_valid,
  input  logic [63:0]  tx_rsp_data,
  input  logic         tx_dat_valid,
  input  logic [511:0] tx_dat_data,
  input  logic         tx_close,
  input  logic         tx_init,
  input  logic [7:0]   tx_seq,
  input  logic [3:0]   tx_mask,
  input  logic [7:0]   tx_credit_req,
  input  logic [7:0]   tx_credit_rsp,
  input  logic [7:0]   tx_credit_dat,
  input  logic         flush,
  input  logic         fifo_running,

  output logic         beat_valid,
  output logic [255:0] beat_data,

  output logic         tx_done,
  output logic         tx_done_credit,
  output logic         tx_idle
);

  localparam logic [2:0] FORMAT_REQUEST = 3'd1;
  localparam logic [2:0] FORMAT_RESPONSE = 3'd2;
  localparam logic [2:0] FORMAT_HEADER = 3'd3;
  localparam logic [2:0] FORMAT_DATA = 3'd4;

  // port input register
  logic         request_valid;
  logic [127:0] request_data;
  logic         response_valid;
  logic [63:0]  response_data;
  logic         line_valid;
  logic [511:0] line_data;
  logic         close;
  logic         close_init;
  logic [7:0]   close_sequence;
  logic [3:0]   close_mask;
  logic [7:0]   close_credit_request;
  logic [7:0]   close_credit_response;
  logic [7:0]   close_credit_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      response_valid <= 1'b0;
      line_valid <= 1'b0;
      close <= 1'b0;
    end else begin
      request_valid <= tx_req_valid;
      response_valid <= tx_rsp_valid;
      line_valid <= tx_dat_valid;
      close <= tx_close;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= tx_req_data;
    response_data <= tx_rsp_data;
    line_data <= tx_dat_data;
    close_init <= tx_init;
    close_sequence <= tx_seq;
    close_mask <= tx_mask;
    close_credit_request <= tx_credit_req;
    close_credit_response <= tx_credit_rsp;
    close_credit_line <= tx_credit_dat;
  end

  // line header parity
  logic [63:0] line_parity;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      line_parity[i] = ^line_data[8*i +: 8];
    end
  end

  // slot loop
  logic [3:0] next_slot;
  logic [3:0] request_slot;
  logic [3:0] response_slot;
  logic [3:0] header_slot;
  logic [3:0] next_slot_after;

  assign request_slot = next_slot;
  assign response_slot = next_slot + {3'd0, request_valid};
  assign header_slot = response_slot + {3'd0, response_valid};
  assign next_slot_after = header_slot + (line_valid ? 4'd5 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      next_slot <= 4'd1;
    end else begin
      next_slot <= next_slot_after;
    end
  end

  // format codes of the slots placed in this cycle
  logic [2:0] placed_format [1:14];
  logic [3:0] line_offset;

  always_comb begin
    for (int s = 1; s < 15; s++) begin
      line_offset = 4'(s) - header_slot;
      placed_format[s] = '0;
      if (request_valid && request_slot == 4'(s)) begin
        placed_format[s] = FORMAT_REQUEST;
      end
      if (response_valid && response_slot == 4'(s)) begin
        placed_format[s] = FORMAT_RESPONSE;
      end
      if (line_valid && line_offset == 4'd0) begin
        placed_format[s] = FORMAT_HEADER;
      end
      if (line_valid && line_offset >= 4'd1 && line_offset <= 4'd4) begin
        placed_format[s] = FORMAT_DATA;
      end
    end
  end

  // flit buffer state
  logic       fill_index;
  logic       send_index;
  logic [1:0] closed;
  logic       sending;
  logic [2:0] send_beat;
  logic       start;
  logic       discard;
  logic       cut;
  logic       finish;
  logic       any_message;
  logic [1:0] request_taken [2];
  logic [1:0] response_taken [2];
  logic [1:0] line_taken [2];
  logic [1:0] has_message;

  assign any_message = request_valid | response_valid | line_valid;
  // a flit starts only while the transmit FIFO's reader runs, and a flit cut
  // by a pclk reset is dropped, so that no beat of it follows the reset
  assign start = !sending && closed[send_index] && !flush && fifo_running;
  assign discard = !sending && closed[send_index] && flush;
  assign cut = sending && !fifo_running;
  assign finish = (sending && send_beat == 3'd7) || discard || cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= 1'b0;
      send_index <= 1'b0;
      closed <= '0;
      sending <= 1'b0;
      send_beat <= '0;
    end else begin
      if (close) begin
        fill_index <= !fill_index;
      end
      if (finish) begin
        send_index <= !send_index;
      end
      for (int b = 0; b < 2; b++) begin
        if (close && fill_index == 1'(b)) begin
          closed[b] <= 1'b1;
        end else if (finish && send_index == 1'(b)) begin
          closed[b] <= 1'b0;
        end
      end
      if (start) begin
        sending <= 1'b1;
        send_beat <= 3'd1;
      end else if (cut) begin
        sending <= 1'b0;
        send_beat <= 3'd0;
      end else if (sending) begin
        send_beat <= send_beat + 3'd1;
        if (send_beat == 3'd7) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // flit buffers hold each message whole, with the slot it was placed in
  logic [127:0] request_store [2][2];
  logic [63:0]  response_store [2][2];
  logic [575:0] line_store [2][2];
  logic [3:0]   request_position [2][2];
  logic [3:0]   response_position [2][2];
  logic [3:0]   line_position [2][2];
  logic [2:0]   format [2][1:14];
  logic         header_init [2];
  logic [7:0]   header_sequence [2];
  logic [3:0]   header_mask [2];
  logic [23:0]  header_credit [2];

  logic [1:0] request_write [2];
  logic [1:0] response_write [2];
  logic [1:0] line_write [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic filling;
    logic freeing;

    assign filling = fill_index == 1'(b);
    assign freeing = finish && send_index == 1'(b);
    assign request_write[b] = {request_taken[b][0], !request_taken[b][0]} & {2{request_valid && filling}};
    assign response_write[b] = {response_taken[b][0], !response_taken[b][0]} & {2{response_valid && filling}};
    assign line_write[b] = {line_taken[b][0], !line_taken[b][0]} & {2{line_valid && filling}};
    assign has_message[b] = request_taken[b][0] | response_taken[b][0] | line_taken[b][0];

    always_ff @(posedge clk) begin
      if (!rst_n || freeing) begin
        request_taken[b] <= '0;
        response_taken[b] <= '0;
        line_taken[b] <= '0;
      end else begin
        request_taken[b] <= request_taken[b] | request_write[b];
        response_taken[b] <= response_taken[b] | response_write[b];
        line_taken[b] <= line_taken[b] | line_write[b];
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_message
      logic         request_clk;
      logic         response_clk;
      logic         line_clk;
      logic [127:0] request_stored;
      logic [63:0]  response_stored;
      logic [575:0] line_stored;

      clock_gate u_request_gate (
        .clk(clk),
        .enable(request_write[b][j]),
        .test_enable(scan_en),
        .gated_clk(request_clk)
      );

      clock_gate u_response_gate (
        .clk(clk),
        .enable(response_write[b][j]),
        .test_enable(scan_en),
        .gated_clk(response_clk)
      );

      clock_gate u_line_gate (
        .clk(clk),
        .enable(line_write[b][j]),
        .test_enable(scan_en),
        .gated_clk(line_clk)
      );

      always_ff @(posedge request_clk) begin
        request_stored <= request_data;
      end

      always_ff @(posedge response_clk) begin
        response_stored <= response_data;
      end

      always_ff @(posedge line_clk) begin
        line_stored <= {line_parity, line_data};
      end

      assign request_store[b][j] = request_stored;
      assign response_store[b][j] = response_stored;
      assign line_store[b][j] = line_stored;

      always_ff @(posedge clk) begin
        if (request_write[b][j]) begin
          request_position[b][j] <= request_slot;
        end
        if (response_write[b][j]) begin
          response_position[b][j] <= response_slot;
        end
        if (line_write[b][j]) begin
          line_position[b][j] <= header_slot;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 1; s < 15; s++) begin
        if (!rst_n || freeing) begin
          format[b][s] <= '0;
        end else if (filling && placed_format[s] != 3'd0) begin
          format[b][s] <= placed_format[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (close && filling) begin
        header_init[b] <= close_init;
        header_sequence[b] <= close_sequence;
        header_mask[b] <= close_mask;
        header_credit[b] <= {close_credit_line, close_credit_response, close_credit_request};
      end
    end
  end

  // slot 0
  logic [127:0] header_slot_value [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      header_slot_value[b] = '0;
      header_slot_value[b][0] = header_init[b];
      header_slot_value[b][8:1] = header_sequence[b];
      header_slot_value[b][12:9] = header_mask[b];
      for (int s = 1; s < 15; s++) begin
        header_slot_value[b][16 + 3*(s-1) +: 3] = format[b][s];
      end
      header_slot_value[b][87:64] = header_credit[b];
    end
  end

  // beat selects, registered a cycle ahead from the buffer state after this cycle's writes
  logic       next_buffer;
  logic [2:0] next_beat;
  logic [3:0] next_slot_read [2];
  logic [1:0] request_taken_next [2];
  logic [1:0] response_taken_next [2];
  logic [1:0] line_taken_next [2];
  logic [3:0] request_position_next [2][2];
  logic [3:0] response_position_next [2][2];
  logic [3:0] line_position_next [2][2];
  logic [3:0] line_offset_next [2][2][2];
  logic       header_select [2];
  logic       request_select [2][2][2];
  logic       response_select [2][2][2];
  logic       line_select [2][2][2][5];

  assign next_buffer = (start || sending) && !finish ? send_index : send_index ^ finish;
  assign next_beat = (start || sending) && !finish ? send_beat + 3'd1 : 3'd0;
  assign next_slot_read[0] = {next_beat, 1'b0};
  assign next_slot_read[1] = {next_beat, 1'b1};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_taken_next[b] = (request_taken[b] | request_write[b]) & {2{!(finish && send_index == 1'(b))}};
      response_taken_next[b] = (response_taken[b] | response_write[b]) & {2{!(finish && send_index == 1'(b))}};
      line_taken_next[b] = (line_taken[b] | line_write[b]) & {2{!(finish && send_index == 1'(b))}};
      for (int j = 0; j < 2; j++) begin
        request_position_next[b][j] = request_write[b][j] ? request_slot : request_position[b][j];
        response_position_next[b][j] = response_write[b][j] ? response_slot : response_position[b][j];
        line_position_next[b][j] = line_write[b][j] ? header_slot : line_position[b][j];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 2; j++) begin
          line_offset_next[b][h][j] = next_slot_read[h] - line_position_next[b][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      header_select[b] <= next_buffer == 1'(b) && next_beat == 3'd0;
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 2; j++) begin
          request_select[b][h][j] <= next_buffer == 1'(b) && request_taken_next[b][j]
                                     && request_position_next[b][j] == next_slot_read[h];
          response_select[b][h][j] <= next_buffer == 1'(b) && response_taken_next[b][j]
                                      && response_position_next[b][j] == next_slot_read[h];
          for (int k = 0; k < 5; k++) begin
            line_select[b][h][j][k] <= next_buffer == 1'(b) && line_taken_next[b][j] && line_offset_next[b][h][j] == 4'(k);
          end
        end
      end
    end
  end

  // slots that hold no message match no select, so they go out as zero
  assign beat_valid = start || (sending && fifo_running);

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < 2; b++) begin
      beat_data[127:0] = beat_data[127:0] | ({128{header_select[b]}} & header_slot_value[b]);
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 2; j++) begin
          beat_data[128*h +: 128] = beat_data[128*h +: 128] | ({128{request_select[b][h][j]}} & request_store[b][j]);
          beat_data[128*h +: 64] = beat_data[128*h +: 64] | ({64{response_select[b][h][j]}} & response_store[b][j]);
          beat_data[128*h +: 64] = beat_data[128*h +: 64] | ({64{line_select[b][h][j][0]}} & line_store[b][j][575:512]);
          for (int k = 0; k < 4; k++) begin
            beat_data[128*h +: 128] = beat_data[128*h +: 128] | ({128{line_select[b][h][j][k+1]}} & line_store[b][j][128*k +: 128]);
          end
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_done <= 1'b0;
      tx_done_credit <= 1'b0;
      tx_idle <= 1'b1;
    end else begin
      tx_done <= finish;
      tx_done_credit <= finish && !has_message[send_index];
      tx_idle <= !any_message && !close && !has_message[fill_index] && closed == 2'b00 && !sending;
    end
  end

endmodule
