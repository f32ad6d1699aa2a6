`timescale 1ns/1ps

package d2d_bench_pkg;

  typedef logic [2047:0] flit_t;
  typedef logic [127:0]  slot_t;
  typedef logic [511:0]  message_t;

  localparam int CHANNEL_REQ = 0;
  localparam int CHANNEL_RSP = 1;
  localparam int CHANNEL_DAT = 2;

  localparam logic [2:0] FORMAT_NULL   = 3'd0;
  localparam logic [2:0] FORMAT_REQ    = 3'd1;
  localparam logic [2:0] FORMAT_RSP    = 3'd2;
  localparam logic [2:0] FORMAT_HEADER = 3'd3;
  localparam logic [2:0] FORMAT_DATA   = 3'd4;

  localparam logic [1:0] STATE_WAIT  = 2'd0;
  localparam logic [1:0] STATE_INIT  = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  // error counters, in the order of ERROR_COUNT0 and ERROR_COUNT1
  localparam int ERROR_SEQUENCE = 0;
  localparam int ERROR_MASK     = 1;
  localparam int ERROR_FORMAT   = 2;
  localparam int ERROR_PARITY   = 3;
  localparam int ERROR_LAP      = 4;
  localparam int ERROR_OVERFLOW = 5;
  localparam int ERROR_TIMEOUT  = 6;
  localparam int ERROR_LINKDOWN = 7;

  // faults the far die can put into its own flits; a lap fault lives inside
  // the receiver's FIFO and cannot be produced from outside the die
  localparam int FAULT_NONE                 = 0;
  localparam int FAULT_SEQUENCE             = 1;
  localparam int FAULT_MASK                 = 2;
  localparam int FAULT_FORMAT_CODE5         = 3;
  localparam int FAULT_FORMAT_CODE7         = 4;
  localparam int FAULT_FORMAT_SLOT15        = 5;
  localparam int FAULT_FORMAT_THREE_REQUEST = 6;
  localparam int FAULT_FORMAT_SHORT_LINE    = 7;
  localparam int FAULT_FORMAT_ORPHAN_DATA   = 8;
  localparam int FAULT_PARITY_HEADER        = 9;
  localparam int FAULT_PARITY_DATA          = 10;
  localparam int FAULT_MISSING_FLIT         = 11;
  localparam int FAULT_INIT_SEQUENCE        = 12;
  localparam int FAULT_INIT_MASK            = 13;
  localparam int FAULT_INIT_FORMAT          = 14;
  localparam int FAULT_INIT_IN_RUN          = 15;
  localparam int FAULT_INIT_MISSING         = 16;
  localparam int FAULT_OVERFLOW             = 17;
  localparam int FAULT_MASK_OWN_BIT         = 18;
  localparam int FAULT_FORMAT_CODE6_DATA    = 19;
  localparam int FAULT_FORMAT_CODE6_NULL    = 20;
  localparam int FAULT_INIT_LOST            = 21;

  localparam logic [11:0] REG_PORT_ENABLE  = 12'h000;
  localparam logic [11:0] REG_INIT_CREDIT  = 12'h004;
  localparam logic [11:0] REG_COMMAND      = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_ERROR_COUNT0 = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT1 = 12'h014;

  int failure_count = 0;

  function automatic void report_failure(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failure_count++;
    if (failure_count == 20) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endfunction

  // xorshift; state is passed by value because inout arguments that name a
  // module variable are not written back reliably from always blocks
  function automatic logic [63:0] advance_random(logic [63:0] state);
    if (state == 0) state = 64'h9e3779b97f4a7c15;
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int draw_below(logic [63:0] state, int limit);
    return int'(state[47:16] % limit);
  endfunction

  function automatic int channel_width(int channel);
    return channel == CHANNEL_REQ ? 128 : channel == CHANNEL_RSP ? 64 : 512;
  endfunction

  // message tag: serial on 31:0, channel on 33:32, direction on 34, marker on 35
  function automatic message_t make_message(int direction, int channel, int serial, logic [63:0] seed);
    message_t message;
    logic [63:0] state;
    state = seed;
    for (int word = 0; word < 8; word++) begin
      state = advance_random(state);
      message[64*word +: 64] = state;
    end
    message[31:0] = serial;
    message[33:32] = channel[1:0];
    message[34] = direction[0];
    message[35] = 1'b1;
    if (channel == CHANNEL_REQ) message[511:128] = '0;
    if (channel == CHANNEL_RSP) message[511:64] = '0;
    return message;
  endfunction

  function automatic int serial_of(message_t message);
    return int'(message[31:0]);
  endfunction

  function automatic string channel_name(int channel);
    return channel == CHANNEL_REQ ? "request" : channel == CHANNEL_RSP ? "response" : "line";
  endfunction

  // flit fields
  function automatic slot_t slot_of(flit_t flit, int index);
    return flit[128*index +: 128];
  endfunction

  function automatic logic [2:0] format_of(flit_t flit, int index);
    return flit[16 + 3*(index-1) +: 3];
  endfunction

  function automatic logic [7:0] credit_of(flit_t flit, int channel);
    return flit[64 + 8*channel +: 8];
  endfunction

  function automatic void put_slot(inout flit_t flit, input int index, input logic [2:0] format,
                                   input slot_t value);
    flit[128*index +: 128] = value;
    flit[16 + 3*(index-1) +: 3] = format;
  endfunction

  function automatic logic [63:0] line_parity(message_t line);
    logic [63:0] parity;
    for (int index = 0; index < 64; index++) parity[index] = ^line[8*index +: 8];
    return parity;
  endfunction

  function automatic flit_t build_header(logic init, logic [7:0] sequence_number, logic [3:0] mask,
                                         logic [2:0][7:0] credits);
    flit_t flit;
    flit = '0;
    flit[0] = init;
    flit[8:1] = sequence_number;
    flit[12:9] = mask;
    flit[64 +: 24] = credits;
    return flit;
  endfunction

  // packs densely from slot 1 in the order request, response, line; returns the next free slot
  function automatic int pack_messages(inout flit_t flit, input int counts[3],
                                       input message_t messages[3][2]);
    int slot;
    slot = 1;
    for (int index = 0; index < counts[CHANNEL_REQ]; index++) begin
      put_slot(flit, slot, FORMAT_REQ, messages[CHANNEL_REQ][index][127:0]);
      slot++;
    end
    for (int index = 0; index < counts[CHANNEL_RSP]; index++) begin
      put_slot(flit, slot, FORMAT_RSP, {64'b0, messages[CHANNEL_RSP][index][63:0]});
      slot++;
    end
    for (int index = 0; index < counts[CHANNEL_DAT]; index++) begin
      put_slot(flit, slot, FORMAT_HEADER, {64'b0, line_parity(messages[CHANNEL_DAT][index])});
      for (int part = 0; part < 4; part++)
        put_slot(flit, slot + 1 + part, FORMAT_DATA, messages[CHANNEL_DAT][index][128*part +: 128]);
      slot += 5;
    end
    return slot;
  endfunction

  // Decodes a flit by the receive rules. format_error and parity_error are the
  // link errors; style_issue names a departure from what the sender must put on
  // the wire (reserved bits, dense packing, zero fill) that no receiver checks.
  function automatic void decode_flit(input flit_t flit,
                                      output logic format_error, output logic parity_error,
                                      output int counts[3], output message_t messages[3][2],
                                      output int positions[3][2], output string style_issue);
    logic init;
    logic seen_null;
    int slot;
    logic [2:0] format;
    slot_t value;
    message_t line;

    format_error = 1'b0;
    parity_error = 1'b0;
    style_issue = "";
    seen_null = 1'b0;
    for (int channel = 0; channel < 3; channel++) begin
      counts[channel] = 0;
      for (int index = 0; index < 2; index++) begin
        messages[channel][index] = '0;
        positions[channel][index] = 0;
      end
    end
    init = flit[0];

    if (flit[15:13] != 0 || flit[63:61] != 0 || flit[127:88] != 0)
      style_issue = "reserved header bits not zero";
    if (format_of(flit, 15) != FORMAT_NULL) format_error = 1'b1;

    slot = 1;
    while (slot <= 15) begin
      format = format_of(flit, slot);
      value = slot_of(flit, slot);
      if (format != FORMAT_NULL) begin
        if (init) format_error = 1'b1;
        if (seen_null && style_issue == "") style_issue = $sformatf("slot %0d follows a null slot", slot);
      end
      case (format)
        FORMAT_NULL: begin
          if (value != 0 && style_issue == "") style_issue = $sformatf("null slot %0d not zero", slot);
          seen_null = 1'b1;
          slot++;
        end
        FORMAT_REQ, FORMAT_RSP: begin
          int channel;
          channel = format == FORMAT_REQ ? CHANNEL_REQ : CHANNEL_RSP;
          if (counts[channel] == 2) begin
            format_error = 1'b1;
          end else begin
            messages[channel][counts[channel]] = channel == CHANNEL_REQ ? message_t'(value)
                                                                         : message_t'(value[63:0]);
            positions[channel][counts[channel]] = slot;
            counts[channel]++;
          end
          if (channel == CHANNEL_RSP && value[127:64] != 0 && style_issue == "")
            style_issue = $sformatf("response slot %0d not zero above bit 63", slot);
          slot++;
        end
        FORMAT_HEADER: begin
          if (slot + 4 > 15) begin
            format_error = 1'b1;
            slot = 16;
          end else begin
            for (int part = 0; part < 4; part++) begin
              if (format_of(flit, slot + 1 + part) != FORMAT_DATA) format_error = 1'b1;
              line[128*part +: 128] = slot_of(flit, slot + 1 + part);
            end
            if (value[127:64] != 0 && style_issue == "")
              style_issue = $sformatf("line header slot %0d not zero above bit 63", slot);
            if (value[63:0] != line_parity(line)) parity_error = 1'b1;
            if (counts[CHANNEL_DAT] == 2) begin
              format_error = 1'b1;
            end else begin
              messages[CHANNEL_DAT][counts[CHANNEL_DAT]] = line;
              positions[CHANNEL_DAT][counts[CHANNEL_DAT]] = slot;
              counts[CHANNEL_DAT]++;
            end
            slot += 5;
          end
        end
        default: begin
          // line data without a header, and the reserved codes
          format_error = 1'b1;
          slot++;
        end
      endcase
    end
  endfunction

endpackage
