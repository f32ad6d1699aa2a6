module port_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         link_run,

  input  logic         flush,
  input  logic [3:0]   port_set,
  input  logic [1:0]   rank,
  input  logic [2:0]   size,
  input  logic         push,

  output logic         rx_flit,
  output logic         rx_init,
  output logic [3:0]   rx_init_mask,
  output logic         credit_valid,
  output logic [7:0]   credit_req,
  output logic [7:0]   credit_rsp,
  output logic [7:0]   credit_dat,
  output logic         err_seq,
  output logic         err_mask,
  output logic         err_format,
  output logic         err_parity,
  output logic         err_overflow,

  output logic         rx_req_valid,
  output logic [127:0] rx_req_data,
  output logic         rx_rsp_valid,
  output logic [63:0]  rx_rsp_data,
  output logic         rx_dat_valid,
  output logic [511:0] rx_dat_data
);

  localparam logic [2:0] FORMAT_NULL = 3'd0;
  localparam logic [2:0] FORMAT_REQUEST = 3'd1;
  localparam logic [2:0] FORMAT_RESPONSE = 3'd2;
  localparam logic [2:0] FORMAT_HEADER = 3'd3;
  localparam logic [2:0] FORMAT_DATA = 3'd4;

  function automatic logic [1:0] saturated_sum(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic at_least_three(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [1:0] quads [4];
    logic [1:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {bits[2*i] & bits[2*i+1], bits[2*i] ^ bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = saturated_sum(pairs[2*i], pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = saturated_sum(quads[2*i], quads[2*i+1]);
    end
    return saturated_sum(octets[0], octets[1]) == 2'd3;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] position;
    position = '0;
    for (int s = 1; s < 16; s++) begin
      position = position | ({4{onehot[s]}} & 4'(s));
    end
    return position;
  endfunction

  // beat count
  logic [2:0] beat;
  logic       first_beat;
  logic       last_beat;

  assign first_beat = link_run && beat_valid && beat == 3'd0;
  assign last_beat = link_run && beat_valid && beat == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_run) begin
      beat <= '0;
    end else if (beat_valid) begin
      beat <= beat + 3'd1;
    end
  end

  // slot 0 fields
  logic        header_init;
  logic [7:0]  header_sequence;
  logic [3:0]  header_mask;
  logic [2:0]  code [16];
  logic [15:0] is_request;
  logic [15:0] is_response;
  logic [15:0] is_header;
  logic [15:0] is_data;
  logic [15:0] is_used;
  logic [15:0] is_reserved;

  assign header_init = beat_data[0];
  assign header_sequence = beat_data[8:1];
  assign header_mask = beat_data[12:9];

  always_comb begin
    code[0] = FORMAT_NULL;
    for (int s = 1; s < 16; s++) begin
      code[s] = beat_data[16 + 3*(s-1) +: 3];
    end
    for (int s = 0; s < 16; s++) begin
      is_request[s] = code[s] == FORMAT_REQUEST;
      is_response[s] = code[s] == FORMAT_RESPONSE;
      is_header[s] = code[s] == FORMAT_HEADER;
      is_data[s] = code[s] == FORMAT_DATA;
      is_used[s] = code[s] != FORMAT_NULL;
      is_reserved[s] = code[s] > FORMAT_DATA;
    end
  end

  // format check
  logic [15:0] data_expected;
  logic        structure_error;
  logic        format_error;

  always_comb begin
    data_expected = '0;
    for (int s = 1; s < 16; s++) begin
      for (int k = 1; k <= 4; k++) begin
        if (s - k >= 1) begin
          data_expected[s] = data_expected[s] | is_header[s-k];
        end
      end
    end
    structure_error = (is_data != data_expected) || (is_header[15:12] != 4'd0);
  end

  assign format_error = (is_reserved != '0)
                        || is_used[15]
                        || at_least_three(is_request)
                        || at_least_three(is_response)
                        || at_least_three(is_header)
                        || structure_error
                        || (header_init && is_used != '0);

  // sequence and mask check
  logic [7:0] expected_sequence;
  logic       sequence_ok;
  logic       mask_ok;

  assign sequence_ok = header_init ? (header_sequence == 8'd0) : (header_sequence == expected_sequence);
  assign mask_ok = header_init || (header_mask == port_set);

  always_ff @(posedge clk) begin
    if (flush) begin
      expected_sequence <= {6'd0, rank} + 8'd1;
    end else if (first_beat && !header_init) begin
      expected_sequence <= expected_sequence + {5'd0, size};
    end
  end

  // message positions
  logic [15:0] request_first;
  logic [15:0] request_second;
  logic [15:0] response_first;
  logic [15:0] response_second;
  logic [15:0] header_first;
  logic [15:0] header_second;

  function automatic logic [15:0] first_of(input logic [15:0] bits);
    logic [15:0] result;
    for (int s = 0; s < 16; s++) begin
      result[s] = bits[s] && ((bits & ((16'd1 << s) - 16'd1)) == '0);
    end
    return result;
  endfunction

  assign request_first = first_of(is_request);
  assign request_second = first_of(is_request & ~request_first);
  assign response_first = first_of(is_response);
  assign response_second = first_of(is_response & ~response_first);
  assign header_first = first_of(is_header);
  assign header_second = first_of(is_header & ~header_first);

  logic [3:0] request_position [2];
  logic [3:0] response_position [2];
  logic [3:0] header_position [2];
  logic [3:0] chunk_position [2][4];

  always_ff @(posedge clk) begin
    if (first_beat) begin
      request_position[0] <= encode(request_first);
      request_position[1] <= encode(request_second);
      response_position[0] <= encode(response_first);
      response_position[1] <= encode(response_second);
      header_position[0] <= encode(header_first);
      header_position[1] <= encode(header_second);
      for (int k = 0; k < 4; k++) begin
        chunk_position[0][k] <= encode(header_first << (k + 1));
        chunk_position[1][k] <= encode(header_second << (k + 1));
      end
    end
  end

  // receive queue entries
  logic       fill_index;
  logic       push_index;
  logic       push_entry;
  logic       push_second;
  logic [1:0] taken;
  logic [1:0] ready;
  logic       current_take;
  logic       take;
  logic       overflow;
  logic       parity_clean;
  logic       push_first;
  logic       entry_free;

  // an entry in the second cycle of its push has had its first messages read, and a
  // new flit writes only those in its first beat, so the entry can be taken again
  assign entry_free = !taken[fill_index] || (push_second && push_entry == fill_index);
  assign overflow = first_beat && !header_init && !flush && !entry_free;
  assign take = first_beat && !header_init && !flush && entry_free
                && !format_error && sequence_ok && mask_ok;
  assign push_first = push && ready[push_index];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_index <= 1'b0;
      push_index <= 1'b0;
      taken <= '0;
      ready <= '0;
      current_take <= 1'b0;
    end else begin
      if (push_second) begin
        taken[push_entry] <= 1'b0;
        ready[push_entry] <= 1'b0;
      end
      if (take) begin
        taken[fill_index] <= 1'b1;
        current_take <= 1'b1;
      end else if (current_take && (!link_run || last_beat)) begin
        current_take <= 1'b0;
        if (link_run && parity_clean) begin
          ready[fill_index] <= 1'b1;
          fill_index <= !fill_index;
        end else begin
          taken[fill_index] <= 1'b0;
        end
      end
      if (push_first) begin
        push_index <= !push_index;
      end
    end
  end

  logic [1:0] request_present [2];
  logic [1:0] response_present [2];
  logic [1:0] line_present [2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        request_present[e] <= '0;
        response_present[e] <= '0;
        line_present[e] <= '0;
      end else if (take && fill_index == 1'(e)) begin
        request_present[e] <= {request_second != '0, request_first != '0};
        response_present[e] <= {response_second != '0, response_first != '0};
        line_present[e] <= {header_second != '0, header_first != '0};
      end
    end
  end

  // message capture
  logic         slot1_request;
  logic         slot1_response;
  logic         slot1_header;
  logic         filling;
  logic [127:0] even_slot;
  logic [127:0] odd_slot;
  logic [1:0]   capture_request;
  logic [1:0]   capture_response;
  logic         capture_chunk [2][4];
  logic [127:0] request_value [2];
  logic [63:0]  response_value [2];
  logic [127:0] chunk_value [2][4];

  // slot 1 arrives with slot 0, before its position is registered
  assign slot1_request = first_beat && is_request[1] && entry_free;
  assign slot1_response = first_beat && is_response[1] && entry_free;
  assign slot1_header = is_header[1];
  assign filling = current_take && link_run && beat_valid;
  assign even_slot = beat_data[127:0];
  assign odd_slot = beat_data[255:128];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      capture_request[j] = filling && request_position[j][3:1] == beat;
      capture_response[j] = filling && response_position[j][3:1] == beat;
      request_value[j] = request_position[j][0] ? odd_slot : even_slot;
      response_value[j] = response_position[j][0] ? odd_slot[63:0] : even_slot[63:0];
      for (int k = 0; k < 4; k++) begin
        capture_chunk[j][k] = filling && chunk_position[j][k][3:1] == beat;
        chunk_value[j][k] = chunk_position[j][k][0] ? odd_slot : even_slot;
      end
    end
    if (first_beat) begin
      request_value[0] = odd_slot;
      response_value[0] = odd_slot[63:0];
    end
    capture_request[0] = capture_request[0] || slot1_request;
    capture_response[0] = capture_response[0] || slot1_response;
  end

  logic [127:0] request_store [2][2];
  logic [63:0]  response_store [2][2];
  logic [127:0] line_store [2][2][4];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar j = 0; j < 2; j++) begin : g_message
      logic         request_clk;
      logic         response_clk;
      logic [127:0] request_stored;
      logic [63:0]  response_stored;

      clock_gate u_request_gate (
        .clk(clk),
        .enable(capture_request[j] && fill_index == 1'(e)),
        .test_enable(scan_en),
        .gated_clk(request_clk)
      );

      always_ff @(posedge request_clk) begin
        request_stored <= request_value[j];
      end

      assign request_store[e][j] = request_stored;

      clock_gate u_response_gate (
        .clk(clk),
        .enable(capture_response[j] && fill_index == 1'(e)),
        .test_enable(scan_en),
        .gated_clk(response_clk)
      );

      always_ff @(posedge response_clk) begin
        response_stored <= response_value[j];
      end

      assign response_store[e][j] = response_stored;

      for (genvar k = 0; k < 4; k++) begin : g_chunk
        logic         chunk_clk;
        logic [127:0] chunk_stored;

        clock_gate u_chunk_gate (
          .clk(clk),
          .enable(capture_chunk[j][k] && fill_index == 1'(e)),
          .test_enable(scan_en),
          .gated_clk(chunk_clk)
        );

        always_ff @(posedge chunk_clk) begin
          chunk_stored <= chunk_value[j][k];
        end

        assign line_store[e][j][k] = chunk_stored;
      end
    end
  end

  // line parity
  logic [15:0] even_parity;
  logic [15:0] odd_parity;
  logic [63:0] parity_sum [2];
  logic [63:0] parity_next [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      even_parity[i] = ^even_slot[8*i +: 8];
      odd_parity[i] = ^odd_slot[8*i +: 8];
    end
  end

  // the header's parity bits and the byte parities of its data cancel when the line is intact
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      parity_next[j] = parity_sum[j];
      if (header_position[j] == {beat, 1'b0}) begin
        parity_next[j] = parity_next[j] ^ even_slot[63:0];
      end
      if (header_position[j] == {beat, 1'b1}) begin
        parity_next[j] = parity_next[j] ^ odd_slot[63:0];
      end
      for (int k = 0; k < 4; k++) begin
        if (chunk_position[j][k] == {beat, 1'b0}) begin
          parity_next[j][16*k +: 16] = parity_next[j][16*k +: 16] ^ even_parity;
        end
        if (chunk_position[j][k] == {beat, 1'b1}) begin
          parity_next[j][16*k +: 16] = parity_next[j][16*k +: 16] ^ odd_parity;
        end
      end
    end
    if (first_beat) begin
      parity_next[0] = slot1_header ? odd_slot[63:0] : '0;
      parity_next[1] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      parity_sum[0] <= parity_next[0];
      parity_sum[1] <= parity_next[1];
    end
  end

  assign parity_clean = (parity_next[0] == '0) && (parity_next[1] == '0);

  // decode and error outputs
  logic init_clean;
  logic credit_report;

  assign init_clean = first_beat && header_init && sequence_ok && !format_error;
  assign credit_report = init_clean || (first_beat && !header_init && !flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_flit <= 1'b0;
      rx_init <= 1'b0;
      credit_valid <= 1'b0;
      err_seq <= 1'b0;
      err_mask <= 1'b0;
      err_format <= 1'b0;
      err_parity <= 1'b0;
      err_overflow <= 1'b0;
    end else begin
      rx_flit <= current_take && last_beat && parity_clean && !flush;
      rx_init <= init_clean;
      credit_valid <= credit_report;
      err_seq <= first_beat && !flush && !sequence_ok;
      err_mask <= first_beat && !flush && !mask_ok;
      err_format <= first_beat && !flush && format_error;
      err_parity <= current_take && last_beat && !parity_clean && !flush;
      err_overflow <= overflow;
    end
  end

  // zero outside their valid, so that the top can add the four ports' returns directly
  always_ff @(posedge clk) begin
    rx_init_mask <= init_clean ? header_mask : '0;
    credit_req <= credit_report ? beat_data[71:64] : '0;
    credit_rsp <= credit_report ? beat_data[79:72] : '0;
    credit_dat <= credit_report ? beat_data[87:80] : '0;
  end

  // push
  logic       push_select;
  logic [1:0] request_select [2];
  logic [1:0] response_select [2];
  logic [1:0] line_select [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_second <= 1'b0;
      push_entry <= 1'b0;
    end else begin
      push_second <= push_first;
      push_entry <= push_index;
    end
  end

  // first messages of the oldest entry, then its second messages
  assign push_select = push_second ? push_entry : push_index;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int j = 0; j < 2; j++) begin
        request_select[e][j] = 1'b0;
        response_select[e][j] = 1'b0;
        line_select[e][j] = 1'b0;
        if (push_select == 1'(e) && ((j == 0 && push_first && !push_second) || (j == 1 && push_second))) begin
          request_select[e][j] = request_present[e][j];
          response_select[e][j] = response_present[e][j];
          line_select[e][j] = line_present[e][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_req_valid <= 1'b0;
      rx_rsp_valid <= 1'b0;
      rx_dat_valid <= 1'b0;
    end else begin
      rx_req_valid <= (request_select[0] | request_select[1]) != 2'b00;
      rx_rsp_valid <= (response_select[0] | response_select[1]) != 2'b00;
      rx_dat_valid <= (line_select[0] | line_select[1]) != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    logic [127:0] request_out;
    logic [63:0]  response_out;
    logic [511:0] line_out;
    request_out = '0;
    response_out = '0;
    line_out = '0;
    for (int e = 0; e < 2; e++) begin
      for (int j = 0; j < 2; j++) begin
        request_out = request_out | ({128{request_select[e][j]}} & request_store[e][j]);
        response_out = response_out | ({64{response_select[e][j]}} & response_store[e][j]);
        line_out = line_out | ({512{line_select[e][j]}}
                               & {line_store[e][j][3], line_store[e][j][2], line_store[e][j][1], line_store[e][j][0]});
      end
    end
    rx_req_data <= request_out;
    rx_rsp_data <= response_out;
    rx_dat_data <= line_out;
  end

endmodule
