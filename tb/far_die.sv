`timescale 1ns/1ps

module far_die
  import d2d_bench_pkg::*;
(
  input  logic              fclk,
  input  logic              rst_n,
  input  logic [3:0]        pclk,

  output logic [3:0]        lp_valid,
  output logic [3:0][255:0] lp_data,
  output logic [3:0]        lp_linkerror,
  input  logic [3:0]        pl_valid,
  input  logic [3:0][255:0] pl_data,
  input  logic [3:0]        pl_link_up,

  input  logic              tx_req_valid,
  output logic              tx_req_ready,
  input  logic [127:0]      tx_req_data,
  input  logic              tx_rsp_valid,
  output logic              tx_rsp_ready,
  input  logic [63:0]       tx_rsp_data,
  input  logic              tx_dat_valid,
  output logic              tx_dat_ready,
  input  logic [511:0]      tx_dat_data,

  output logic              rx_req_valid,
  input  logic              rx_req_ready,
  output logic [127:0]      rx_req_data,
  output logic              rx_rsp_valid,
  input  logic              rx_rsp_ready,
  output logic [63:0]       rx_rsp_data,
  output logic              rx_dat_valid,
  input  logic              rx_dat_ready,
  output logic [511:0]      rx_dat_data
);

  localparam int RECEIVE_ENTRIES  = 128;
  localparam int TRANSMIT_ENTRIES = 64;
  localparam int INIT_TIMEOUT_CYCLES = 8192;

  // settings, written by the test
  logic [3:0]  port_enable = 4'hf;
  int          credit_cap[3] = '{128, 128, 128};
  logic [2:0]  credit_hold = 3'b0;
  logic        strict = 1'b1;
  logic        scatter = 1'b1;
  logic [63:0] packing_state = 64'h2545_f491_4f6c_dd1d;
  logic        restart_request = 1'b0;
  int          fault_kind = FAULT_NONE;
  int          fault_port = 0;
  int          fault_slot = 6;

  // observed state, read by the test
  logic [1:0]  state;
  logic [3:0]  port_set;
  int          error_count[8];
  int          error_entries;
  int          run_entries;
  int          faults_applied;
  int          init_credit_seen[3];
  int          init_credit_port[4][3];
  int          init_entries;
  int          credits_received[3];
  int          accepted[3];
  int          early_data_flits;
  int          flits_sent;
  int          flits_received;
  int          credit_only_sent;

  // link state
  logic [3:0]  link_meta;
  logic [3:0]  link_ok;
  logic [3:0]  linkerror_request;
  logic [3:0]  candidate_last;
  int          stable_cycles;
  int          state_cycles;
  int          set_size;
  int          port_at[4];
  int          rank_of[4];

  // init handshake
  logic [3:0]  init_seen;
  logic [7:0]  init_sequence[4];
  logic [3:0]  init_mask[4];
  logic        init_format_error[4];
  logic        init_sent;
  logic        init_late;
  logic [3:0]  init_suppress;
  logic [3:0]  init_lost;

  // dispatch
  int          pool[3];
  int          pending_credit[3];
  int          pending_age;
  int          outstanding[3];
  int          turn;
  logic [7:0]  next_sequence;
  int          freeze_cycles;
  logic        freeze_after_next;
  logic        ignore_response_credit;
  message_t    transmit_store[3][TRANSMIT_ENTRIES];
  int          transmit_head[3];
  int          transmit_count[3];

  // per port flit rings between the fclk side and the pclk side
  flit_t       send_store[4][4];
  logic        send_tag[4][4];
  int          send_head[4];
  int          send_count[4];
  flit_t       arrival_store[4][8];
  int          arrival_head[4];
  int          arrival_count[4];
  flit_t       receive_store[4][4];
  int          receive_head[4];
  int          receive_count[4];
  int          transmit_beat[4];
  logic        sending_credit_only[4];
  logic [7:0]  expected_sequence[4];

  // drain and receive buffers
  int          drain_rank;
  int          missing_cycles;
  message_t    buffer_store[3][RECEIVE_ENTRIES];
  int          buffer_head[3];
  int          buffer_count[3];
  logic [2:0]  output_valid;
  message_t    output_data[3];

  assign rx_req_valid = output_valid[CHANNEL_REQ];
  assign rx_rsp_valid = output_valid[CHANNEL_RSP];
  assign rx_dat_valid = output_valid[CHANNEL_DAT];
  assign rx_req_data = output_data[CHANNEL_REQ][127:0];
  assign rx_rsp_data = output_data[CHANNEL_RSP][63:0];
  assign rx_dat_data = output_data[CHANNEL_DAT];

  // rings; an array of queues indexed by a variable is not reliable in Verilator
  function automatic void transmit_push(int channel, message_t message);
    transmit_store[channel][(transmit_head[channel] + transmit_count[channel]) % TRANSMIT_ENTRIES] = message;
    transmit_count[channel]++;
  endfunction

  function automatic message_t transmit_pop(int channel);
    message_t message;
    message = transmit_store[channel][transmit_head[channel]];
    transmit_head[channel] = (transmit_head[channel] + 1) % TRANSMIT_ENTRIES;
    transmit_count[channel]--;
    return message;
  endfunction

  function automatic void buffer_push(int channel, message_t message);
    buffer_store[channel][(buffer_head[channel] + buffer_count[channel]) % RECEIVE_ENTRIES] = message;
    buffer_count[channel]++;
  endfunction

  function automatic message_t buffer_pop(int channel);
    message_t message;
    message = buffer_store[channel][buffer_head[channel]];
    buffer_head[channel] = (buffer_head[channel] + 1) % RECEIVE_ENTRIES;
    buffer_count[channel]--;
    return message;
  endfunction

  function automatic void send_push(int port, flit_t flit, logic credit_only);
    send_store[port][(send_head[port] + send_count[port]) % 4] = flit;
    send_tag[port][(send_head[port] + send_count[port]) % 4] = credit_only;
    send_count[port]++;
  endfunction

  function automatic void arrival_push(int port, flit_t flit);
    if (arrival_count[port] == 8) begin
      report_failure($sformatf("far die: arrivals on module %0d not taken", port));
      return;
    end
    arrival_store[port][(arrival_head[port] + arrival_count[port]) % 8] = flit;
    arrival_count[port]++;
  endfunction

  function automatic flit_t arrival_pop(int port);
    flit_t flit;
    flit = arrival_store[port][arrival_head[port]];
    arrival_head[port] = (arrival_head[port] + 1) % 8;
    arrival_count[port]--;
    return flit;
  endfunction

  function automatic void receive_push(int port, flit_t flit);
    receive_store[port][(receive_head[port] + receive_count[port]) % 4] = flit;
    receive_count[port]++;
  endfunction

  function automatic flit_t receive_pop(int port);
    flit_t flit;
    flit = receive_store[port][receive_head[port]];
    receive_head[port] = (receive_head[port] + 1) % 4;
    receive_count[port]--;
    return flit;
  endfunction

  function automatic int occupancy(int channel);
    return buffer_count[channel] + (output_valid[channel] ? 1 : 0);
  endfunction

  // credits that can still be handed out without overrunning the receive buffer
  function automatic int unadvertised(int channel);
    return RECEIVE_ENTRIES - occupancy(channel) - outstanding[channel] - pending_credit[channel];
  endfunction

  function automatic logic port_idle(int port);
    return send_count[port] == 0 && transmit_beat[port] == 0;
  endfunction

  function automatic int free_flit_buffers(int port);
    return 2 - send_count[port] - (transmit_beat[port] != 0 ? 1 : 0);
  endfunction

  function automatic logic credit_only_busy();
    for (int port = 0; port < 4; port++) begin
      if (transmit_beat[port] != 0 && sending_credit_only[port]) return 1'b1;
      for (int index = 0; index < send_count[port]; index++)
        if (send_tag[port][(send_head[port] + index) % 4]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int packing_draw(int limit);
    packing_state = advance_random(packing_state);
    return draw_below(packing_state, limit);
  endfunction

  function automatic void place_message(inout flit_t flit, input int slot, input int channel,
                                        input message_t message);
    case (channel)
      CHANNEL_REQ: put_slot(flit, slot, FORMAT_REQ, message[127:0]);
      CHANNEL_RSP: put_slot(flit, slot, FORMAT_RSP, {64'b0, message[63:0]});
      default: begin
        put_slot(flit, slot, FORMAT_HEADER, {64'b0, line_parity(message)});
        for (int part = 0; part < 4; part++)
          put_slot(flit, slot + 1 + part, FORMAT_DATA, message[128*part +: 128]);
      end
    endcase
  endfunction

  // Legal placements other than the dense one: the channel of each next message is
  // drawn, and about half of the messages take a null gap from the slots left over.
  function automatic void scatter_messages(inout flit_t flit, input int counts[3],
                                           input message_t messages[3][2]);
    int left[3];
    int placed[3];
    int spare;
    int remaining;
    int slot;
    logic dense;
    spare = 14;
    remaining = 0;
    for (int channel = 0; channel < 3; channel++) begin
      left[channel] = counts[channel];
      placed[channel] = 0;
      remaining += counts[channel];
      spare -= counts[channel] * (channel == CHANNEL_DAT ? 5 : 1);
    end
    dense = packing_draw(4) == 0;
    slot = 1;
    while (remaining > 0) begin
      int pick;
      int channel;
      pick = packing_draw(remaining);
      channel = 0;
      while (pick >= left[channel]) begin
        pick -= left[channel];
        channel++;
      end
      if (!dense && spare > 0 && packing_draw(2) == 0) begin
        int gap;
        gap = packing_draw(spare + 1);
        slot += gap;
        spare -= gap;
      end
      place_message(flit, slot, channel, messages[channel][placed[channel]]);
      slot += channel == CHANNEL_DAT ? 5 : 1;
      placed[channel]++;
      left[channel]--;
      remaining--;
    end
  endfunction

  task automatic gift_credit(int channel, int amount);
    if (amount > unadvertised(channel))
      report_failure($sformatf("far die: gift of %0d %s credits exceeds free entries",
                               amount, channel_name(channel)));
    pending_credit[channel] += amount;
  endtask

  task automatic top_up_credit(int channel);
    pending_credit[channel] += unadvertised(channel);
  endtask

  function automatic void raise_error(int kind, string message);
    if (state != STATE_INIT && state != STATE_RUN) return;
    if (error_count[kind] < 255) error_count[kind]++;
    if (strict && kind != ERROR_LINKDOWN)
      report_failure($sformatf("far die: %s", message));
    enter_error();
  endfunction

  function automatic void enter_error();
    state = STATE_ERROR;
    state_cycles = 0;
    error_entries++;
    for (int channel = 0; channel < 3; channel++) begin
      pool[channel] = 0;
      credits_received[channel] = 0;
    end
    init_seen = '0;
    ignore_response_credit = 1'b0;
    freeze_cycles = 0;
    freeze_after_next = 1'b0;
    for (int port = 0; port < 4; port++) begin
      send_head[port] = (send_head[port] + send_count[port]) % 4;
      send_count[port] = 0;
      receive_count[port] = 0;
    end
  endfunction

  function automatic void check_init(int port);
    if (init_format_error[port])
      raise_error(ERROR_FORMAT, $sformatf("init flit on port %0d holds a slot", port));
    else if (init_sequence[port] != 0)
      raise_error(ERROR_SEQUENCE, $sformatf("init flit on port %0d with sequence %0d",
                                            port, init_sequence[port]));
    else if (init_mask[port] != port_set)
      raise_error(ERROR_MASK, $sformatf("init flit on port %0d with mask %b, port set %b",
                                        port, init_mask[port], port_set));
  endfunction

  function automatic void queue_init_flits();
    int lowest;
    logic [2:0][7:0] credits;
    flit_t flit;
    lowest = port_at[0];
    for (int port = 0; port < 4; port++) begin
      if (!port_set[port] || init_suppress[port]) continue;
      credits = '0;
      if (port == lowest)
        for (int channel = 0; channel < 3; channel++) credits[channel] = outstanding[channel][7:0];
      flit = build_header(1'b1, 8'd0, port_set, credits);
      if (fault_kind == FAULT_INIT_SEQUENCE && port == fault_port) flit[8:1] = 8'd1;
      if (fault_kind == FAULT_INIT_MASK && port == fault_port) flit[12:9] = port_set ^ 4'b0001;
      if (fault_kind == FAULT_INIT_FORMAT && port == fault_port)
        put_slot(flit, 1, FORMAT_REQ, 128'h1);
      send_push(port, flit, 1'b0);
      flits_sent++;
    end
    if (fault_kind inside {FAULT_INIT_SEQUENCE, FAULT_INIT_MASK, FAULT_INIT_FORMAT}) begin
      fault_kind = FAULT_NONE;
      faults_applied++;
    end
    init_sent = 1'b1;
  endfunction

  function automatic void enter_init();
    state = STATE_INIT;
    state_cycles = 0;
    port_set = candidate_last;
    set_size = 0;
    for (int port = 0; port < 4; port++) begin
      rank_of[port] = set_size;
      if (port_set[port]) begin
        port_at[set_size] = port;
        set_size++;
      end
    end
    for (int port = 0; port < 4; port++) expected_sequence[port] = 8'(rank_of[port] + 1);
    for (int channel = 0; channel < 3; channel++) begin
      outstanding[channel] = RECEIVE_ENTRIES - occupancy(channel);
      if (outstanding[channel] > credit_cap[channel]) outstanding[channel] = credit_cap[channel];
      pending_credit[channel] = 0;
    end
    pending_age = 0;
    init_entries++;
    init_suppress = '0;
    init_lost = '0;
    init_late = fault_kind inside {FAULT_INIT_SEQUENCE, FAULT_INIT_MASK, FAULT_INIT_FORMAT};
    if (fault_kind == FAULT_INIT_MISSING) begin
      init_suppress[fault_port] = 1'b1;
      fault_kind = FAULT_NONE;
      faults_applied++;
      freeze_cycles = 1 << 30;
    end
    // The init flit is dropped, as when the receiving FIFO has not started
    // yet, and the handshake goes on, so data flits reach that port first.
    if (fault_kind == FAULT_INIT_LOST) begin
      init_suppress[fault_port] = 1'b1;
      init_lost[fault_port] = 1'b1;
      fault_kind = FAULT_NONE;
      faults_applied++;
    end
    init_sent = 1'b0;
    if (!init_late) queue_init_flits();
    for (int port = 0; port < 4; port++)
      if (port_set[port] && init_seen[port] && state == STATE_INIT) check_init(port);
  endfunction

  function automatic void enter_run();
    state = STATE_RUN;
    state_cycles = 0;
    run_entries++;
    turn = 0;
    next_sequence = 8'd1;
    drain_rank = 0;
    missing_cycles = 0;
  endfunction

  // received flits
  function automatic void receive_flit(int port, flit_t flit);
    logic format_error;
    logic parity_error;
    int counts[3];
    message_t messages[3][2];
    int positions[3][2];
    string style_issue;

    flits_received++;
    decode_flit(flit, format_error, parity_error, counts, messages, positions, style_issue);
    if (strict && style_issue != "")
      report_failure($sformatf("far die: flit on port %0d: %s", port, style_issue));

    if (flit[0]) begin
      if (state == STATE_WAIT || state == STATE_INIT) begin
        init_seen[port] = 1'b1;
        init_sequence[port] = flit[8:1];
        init_mask[port] = flit[12:9];
        init_format_error[port] = format_error;
        for (int channel = 0; channel < 3; channel++) begin
          pool[channel] += credit_of(flit, channel);
          credits_received[channel] += credit_of(flit, channel);
          init_credit_port[port][channel] = credit_of(flit, channel);
          if (credit_of(flit, channel) != 0) init_credit_seen[channel] = credit_of(flit, channel);
        end
        if (strict && credit_of(flit, 0) + credit_of(flit, 1) + credit_of(flit, 2) != 0
            && (flit[12:9] & ((4'b1 << port) - 4'b1)) != 0)
          report_failure($sformatf("far die: init flit with credits on port %0d, not the lowest of %b",
                                   port, flit[12:9]));
        if (state == STATE_INIT) check_init(port);
      end else if (state == STATE_RUN) begin
        raise_error(ERROR_SEQUENCE, $sformatf("init flit on port %0d in RUN", port));
      end
      return;
    end

    if (state == STATE_WAIT || state == STATE_ERROR) return;
    if (state == STATE_INIT && !init_seen[port]) return;
    if (!port_set[port]) begin
      raise_error(ERROR_MASK, $sformatf("data flit on port %0d outside the set", port));
      return;
    end
    if (format_error) begin
      raise_error(ERROR_FORMAT, $sformatf("format error in flit on port %0d", port));
      return;
    end
    if (flit[8:1] != expected_sequence[port]) begin
      raise_error(ERROR_SEQUENCE, $sformatf("flit on port %0d with sequence %0d, expected %0d",
                                            port, flit[8:1], expected_sequence[port]));
      return;
    end
    if (flit[12:9] != port_set) begin
      raise_error(ERROR_MASK, $sformatf("flit on port %0d with mask %b, port set %b",
                                        port, flit[12:9], port_set));
      return;
    end
    if (parity_error) begin
      raise_error(ERROR_PARITY, $sformatf("line parity error in flit on port %0d", port));
      return;
    end
    if (receive_count[port] >= 2) begin
      raise_error(ERROR_OVERFLOW, $sformatf("receive queue of port %0d full", port));
      return;
    end
    if (strict && counts[0] + counts[1] + counts[2] == 0 && flit[64 +: 24] == 0)
      report_failure($sformatf("far die: flit on port %0d with neither a message nor a credit", port));
    receive_push(port, flit);
    expected_sequence[port] += 8'(set_size);
    for (int channel = 0; channel < 3; channel++) begin
      pool[channel] += credit_of(flit, channel);
      credits_received[channel] += credit_of(flit, channel);
      if (strict && pool[channel] > RECEIVE_ENTRIES)
        report_failure($sformatf("far die: %0d %s credits held, more than the buffer", pool[channel],
                                 channel_name(channel)));
      outstanding[channel] -= counts[channel];
      if (strict && outstanding[channel] < 0)
        report_failure($sformatf("far die: %s sent without a credit", channel_name(channel)));
    end
  endfunction

  // drain
  function automatic void drain_step();
    int port;
    logic others_hold;
    flit_t flit;
    logic format_error;
    logic parity_error;
    int counts[3];
    message_t messages[3][2];
    int positions[3][2];
    string style_issue;

    port = port_at[drain_rank];
    if (receive_count[port] == 0) begin
      others_hold = 1'b0;
      for (int other = 0; other < 4; other++)
        if (receive_count[other] != 0) others_hold = 1'b1;
      missing_cycles = others_hold ? missing_cycles + 1 : 0;
      if (missing_cycles >= 64)
        raise_error(ERROR_TIMEOUT, $sformatf("flit on port %0d missing for 64 cycles", port));
      return;
    end
    missing_cycles = 0;
    flit = receive_pop(port);
    decode_flit(flit, format_error, parity_error, counts, messages, positions, style_issue);
    for (int channel = 0; channel < 3; channel++) begin
      if (occupancy(channel) + counts[channel] > RECEIVE_ENTRIES) begin
        raise_error(ERROR_OVERFLOW, $sformatf("%s receive buffer full", channel_name(channel)));
        return;
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      accepted[channel] += counts[channel];
      for (int index = 0; index < counts[channel]; index++)
        buffer_push(channel, messages[channel][index]);
    end
    drain_rank = (drain_rank + 1) % set_size;
  endfunction

  // dispatch, one flit per cycle at most, closed in the cycle it opens
  function automatic void dispatch_step();
    int port;
    int counts[3];
    int total;
    logic credit_due;
    logic fault_here;
    message_t messages[3][2];
    logic [2:0][7:0] credits;
    flit_t flit;
    int free_slot;

    if (freeze_cycles > 0) begin
      freeze_cycles--;
      return;
    end
    port = port_at[turn];
    if (free_flit_buffers(port) <= 0) return;

    if (fault_kind == FAULT_INIT_IN_RUN) begin
      send_push(port, build_header(1'b1, 8'd0, port_set, '0), 1'b0);
      fault_kind = FAULT_NONE;
      faults_applied++;
      return;
    end

    fault_here = fault_kind inside {[FAULT_SEQUENCE:FAULT_MISSING_FLIT],
                                    FAULT_FORMAT_CODE6_DATA, FAULT_FORMAT_CODE6_NULL}
                 || (fault_kind == FAULT_MASK_OWN_BIT && port == fault_port);
    total = 0;
    for (int channel = 0; channel < 3; channel++) begin
      int allowed;
      allowed = fault_here ? 1 : 2;
      if (fault_here && fault_kind == FAULT_FORMAT_CODE6_NULL && channel == CHANNEL_DAT) allowed = 0;
      if (transmit_count[channel] < allowed) allowed = transmit_count[channel];
      if (!(channel == CHANNEL_RSP && ignore_response_credit) && pool[channel] < allowed)
        allowed = pool[channel];
      counts[channel] = allowed;
      total += allowed;
    end
    if (fault_here && fault_kind inside {FAULT_PARITY_HEADER, FAULT_PARITY_DATA, FAULT_FORMAT_CODE6_DATA}
        && counts[CHANNEL_DAT] == 0)
      fault_here = 1'b0;

    credit_due = 1'b0;
    for (int channel = 0; channel < 3; channel++)
      if (pending_credit[channel] >= 8) credit_due = 1'b1;
    if (pending_age >= 32) credit_due = 1'b1;
    if (total == 0 && !(credit_due && !credit_only_busy())) return;

    for (int channel = 0; channel < 3; channel++) begin
      for (int index = 0; index < counts[channel]; index++)
        messages[channel][index] = transmit_pop(channel);
      if (!(channel == CHANNEL_RSP && ignore_response_credit)) pool[channel] -= counts[channel];
      credits[channel] = pending_credit[channel] > 255 ? 8'd255 : 8'(pending_credit[channel]);
      pending_credit[channel] -= credits[channel];
      outstanding[channel] += credits[channel];
    end
    if (pending_credit[0] + pending_credit[1] + pending_credit[2] == 0) pending_age = 0;

    flit = build_header(1'b0, next_sequence, port_set, credits);
    if (scatter && !fault_here) scatter_messages(flit, counts, messages);
    else free_slot = pack_messages(flit, counts, messages);

    if (fault_here) begin
      case (fault_kind)
        FAULT_SEQUENCE: flit[8:1] = next_sequence + 8'd1;
        FAULT_MASK: flit[12:9] = port_set ^ 4'b0100;
        FAULT_MASK_OWN_BIT: flit[12:9] = port_set & ~(4'b0001 << port);
        FAULT_FORMAT_CODE5: put_slot(flit, free_slot, 3'd5, 128'h5);
        FAULT_FORMAT_CODE7: put_slot(flit, free_slot, 3'd7, 128'h7);
        FAULT_FORMAT_SLOT15: put_slot(flit, 15, FORMAT_RSP, 128'h15);
        // code 6 on the line data in slot 6; a lone line moves to slot 2 so that
        // its last data slot is slot 6
        FAULT_FORMAT_CODE6_DATA: begin
          if (counts[CHANNEL_REQ] + counts[CHANNEL_RSP] == 0) begin
            for (int slot = 1; slot < 7; slot++) put_slot(flit, slot, FORMAT_NULL, '0);
            place_message(flit, 2, CHANNEL_DAT, messages[CHANNEL_DAT][0]);
          end
          flit[16 + 3*5 +: 3] = 3'd6;
        end
        FAULT_FORMAT_CODE6_NULL: put_slot(flit, fault_slot, 3'd6, 128'h6);
        FAULT_FORMAT_THREE_REQUEST:
          for (int index = counts[CHANNEL_REQ]; index < 3; index++) begin
            put_slot(flit, free_slot, FORMAT_REQ, {96'b0, 32'hffff_0000 | index});
            free_slot++;
          end
        FAULT_FORMAT_SHORT_LINE: begin
          put_slot(flit, free_slot, FORMAT_HEADER, 128'h0);
          for (int part = 0; part < 3; part++) put_slot(flit, free_slot + 1 + part, FORMAT_DATA, 128'h0);
        end
        FAULT_FORMAT_ORPHAN_DATA: put_slot(flit, free_slot, FORMAT_DATA, 128'h4);
        FAULT_PARITY_HEADER: flit[128*(1 + counts[0] + counts[1]) + 5] ^= 1'b1;
        FAULT_PARITY_DATA: flit[128*(2 + counts[0] + counts[1]) + 77] ^= 1'b1;
        default: ;
      endcase
      if (fault_kind == FAULT_MISSING_FLIT) freeze_after_next = 1'b1;
      fault_kind = FAULT_NONE;
      faults_applied++;
      if (!freeze_after_next) send_push(port, flit, total == 0);
    end else begin
      send_push(port, flit, total == 0);
      if (freeze_after_next) begin
        freeze_after_next = 1'b0;
        freeze_cycles = 150;
      end
    end
    flits_sent++;
    if (init_lost[port]) early_data_flits++;
    if (total == 0) credit_only_sent++;
    next_sequence++;
    turn = (turn + 1) % set_size;
  endfunction

  // fclk side
  always @(posedge fclk) begin
    if (!rst_n) begin
      state = STATE_WAIT;
      state_cycles = 0;
      port_set = '0;
      set_size = 1;
      link_meta = '0;
      link_ok = '0;
      candidate_last = '0;
      stable_cycles = 0;
      init_seen = '0;
      init_sent = 1'b0;
      init_late = 1'b0;
      init_suppress = '0;
      init_lost = '0;
      init_entries = 0;
      early_data_flits = 0;
      turn = 0;
      next_sequence = 8'd1;
      freeze_cycles = 0;
      freeze_after_next = 1'b0;
      ignore_response_credit = 1'b0;
      drain_rank = 0;
      missing_cycles = 0;
      pending_age = 0;
      for (int channel = 0; channel < 3; channel++) begin
        pool[channel] = 0;
        pending_credit[channel] = 0;
        outstanding[channel] = 0;
        transmit_head[channel] = 0;
        transmit_count[channel] = 0;
        buffer_head[channel] = 0;
        buffer_count[channel] = 0;
        init_credit_seen[channel] = 0;
        credits_received[channel] = 0;
        accepted[channel] = 0;
      end
      for (int port = 0; port < 4; port++) begin
        port_at[port] = port;
        rank_of[port] = port;
        arrival_head[port] = 0;
        arrival_count[port] = 0;
        receive_head[port] = 0;
        receive_count[port] = 0;
        send_head[port] = 0;
        send_count[port] = 0;
        init_sequence[port] = '0;
        init_mask[port] = '0;
        init_format_error[port] = 1'b0;
        expected_sequence[port] = 8'd1;
        for (int channel = 0; channel < 3; channel++) init_credit_port[port][channel] = 0;
      end
      foreach (error_count[kind]) error_count[kind] = 0;
      error_entries = 0;
      run_entries = 0;
      faults_applied = 0;
      flits_sent = 0;
      flits_received = 0;
      credit_only_sent = 0;
      linkerror_request <= 4'hf;
      output_valid <= '0;
      for (int channel = 0; channel < 3; channel++) output_data[channel] <= '0;
      tx_req_ready <= 1'b0;
      tx_rsp_ready <= 1'b0;
      tx_dat_ready <= 1'b0;
    end else begin
      logic [3:0] candidate;
      logic [2:0] taken;
      logic [2:0] next_valid;
      message_t next_data[3];

      link_ok = link_meta;
      link_meta = pl_link_up;
      state_cycles++;

      for (int port = 0; port < 4; port++)
        if (arrival_count[port] != 0) receive_flit(port, arrival_pop(port));

      if (restart_request) begin
        restart_request = 1'b0;
        if (state != STATE_ERROR) enter_error();
      end

      if (fault_kind == FAULT_OVERFLOW && state == STATE_RUN) begin
        ignore_response_credit = 1'b1;
        fault_kind = FAULT_NONE;
        faults_applied++;
      end

      // link down
      if ((state == STATE_INIT || state == STATE_RUN) && (port_set & ~link_ok) != 0)
        raise_error(ERROR_LINKDOWN, $sformatf("link down on ports %b", port_set & ~link_ok));

      case (state)
        STATE_WAIT: begin
          candidate = port_enable & link_ok;
          if (candidate == candidate_last && candidate != 0) stable_cycles++;
          else stable_cycles = 0;
          // a port that leaves the candidate set takes its init flit and credits along
          if ((candidate_last & ~candidate) != 0) begin
            init_seen = '0;
            for (int channel = 0; channel < 3; channel++) begin
              pool[channel] = 0;
              credits_received[channel] = 0;
            end
          end
          candidate_last = candidate;
          // a set short of the enabled ports is taken only after 4,096 stable cycles
          if ((stable_cycles >= 64 && candidate == port_enable) || stable_cycles >= 4096) begin
            logic idle;
            idle = 1'b1;
            for (int port = 0; port < 4; port++)
              if (candidate[port] && !port_idle(port)) idle = 1'b0;
            if (idle) enter_init();
          end
        end
        STATE_INIT: begin
          if (init_late && !init_sent && (init_seen & port_set) == port_set) queue_init_flits();
          if (state == STATE_INIT && init_sent && (init_seen & port_set) == port_set) enter_run();
          else if (state == STATE_INIT && state_cycles >= INIT_TIMEOUT_CYCLES)
            raise_error(ERROR_TIMEOUT, $sformatf("no init flit within %0d cycles", INIT_TIMEOUT_CYCLES));
        end
        STATE_RUN: begin
          drain_step();
          if (state == STATE_RUN) dispatch_step();
        end
        STATE_ERROR: begin
          if (state_cycles >= 32) begin
            state = STATE_WAIT;
            state_cycles = 0;
            stable_cycles = 0;
            candidate_last = '0;
          end
        end
      endcase

      linkerror_request <= state == STATE_ERROR ? 4'hf : ~port_enable;

      // credit returns follow the fabric's reads
      taken = output_valid & {rx_dat_ready, rx_rsp_ready, rx_req_ready};
      for (int channel = 0; channel < 3; channel++) begin
        // a held channel keeps its freed entries unadvertised until a gift or a top-up
        if (taken[channel] && !credit_hold[channel]) pending_credit[channel]++;
        next_valid[channel] = output_valid[channel] & ~taken[channel];
        next_data[channel] = output_data[channel];
        if (!next_valid[channel] && buffer_count[channel] != 0) begin
          next_valid[channel] = 1'b1;
          next_data[channel] = buffer_pop(channel);
        end
      end
      if (pending_credit[0] + pending_credit[1] + pending_credit[2] != 0) pending_age++;
      else pending_age = 0;
      output_valid <= next_valid;
      for (int channel = 0; channel < 3; channel++) output_data[channel] <= next_data[channel];

      // fabric intake
      if (tx_req_valid && tx_req_ready) transmit_push(CHANNEL_REQ, message_t'(tx_req_data));
      if (tx_rsp_valid && tx_rsp_ready) transmit_push(CHANNEL_RSP, message_t'(tx_rsp_data));
      if (tx_dat_valid && tx_dat_ready) transmit_push(CHANNEL_DAT, tx_dat_data);
      tx_req_ready <= transmit_count[CHANNEL_REQ] <= TRANSMIT_ENTRIES - 2;
      tx_rsp_ready <= transmit_count[CHANNEL_RSP] <= TRANSMIT_ENTRIES - 2;
      tx_dat_ready <= transmit_count[CHANNEL_DAT] <= TRANSMIT_ENTRIES - 2;
    end
  end

  // pclk side of each module
  for (genvar port = 0; port < 4; port++) begin : g_module
    logic         valid_reg;
    logic [255:0] data_reg;
    logic         linkerror_reg;
    flit_t        transmit_flit;
    flit_t        receive_flit_buffer;
    int           receive_beat;

    assign lp_valid[port] = valid_reg;
    assign lp_data[port] = data_reg;
    assign lp_linkerror[port] = linkerror_reg;

    always @(posedge pclk[port]) begin
      linkerror_reg <= !rst_n || linkerror_request[port];

      if (!rst_n) begin
        valid_reg <= 1'b0;
        data_reg <= '0;
        transmit_beat[port] = 0;
        sending_credit_only[port] = 1'b0;
      end else if (transmit_beat[port] == 0) begin
        if (send_count[port] != 0) begin
          transmit_flit = send_store[port][send_head[port]];
          sending_credit_only[port] = send_tag[port][send_head[port]];
          send_head[port] = (send_head[port] + 1) % 4;
          send_count[port]--;
          valid_reg <= 1'b1;
          data_reg <= transmit_flit[255:0];
          transmit_beat[port] = 1;
        end else begin
          valid_reg <= 1'b0;
        end
      end else begin
        valid_reg <= 1'b1;
        data_reg <= transmit_flit[256*transmit_beat[port] +: 256];
        transmit_beat[port] = (transmit_beat[port] + 1) % 8;
      end

      if (!rst_n || !pl_link_up[port]) begin
        receive_beat = 0;
      end else if (pl_valid[port]) begin
        receive_flit_buffer[256*receive_beat +: 256] = pl_data[port];
        if (receive_beat == 7) begin
          arrival_push(port, receive_flit_buffer);
          receive_beat = 0;
        end else begin
          receive_beat++;
        end
      end else if (receive_beat != 0) begin
        if (strict)
          report_failure($sformatf("far die: beat %0d of a flit missing on module %0d", receive_beat, port));
        receive_beat = 0;
      end
    end
  end

endmodule
