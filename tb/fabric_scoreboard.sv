`timescale 1ns/1ps

module fabric_scoreboard
  import d2d_bench_pkg::*;
#(
  parameter string NAME = "outbound"
) (
  input  logic                 clk,
  input  logic [2:0]           sent,
  input  logic [2:0][511:0]    sent_data,
  input  logic [2:0]           received,
  input  logic [2:0][511:0]    received_data,
  input  logic                 loss_event
);

  localparam int ENTRIES = 4096;
  localparam int EVENTS = 64;

  // expected messages and loss events are rings, because arrays of queues are not reliable in Verilator
  message_t expected[3][ENTRIES];
  int       expected_head[3] = '{0, 0, 0};
  int       expected_count[3] = '{0, 0, 0};
  int       event_mark[3][EVENTS];
  int       event_head[3] = '{0, 0, 0};
  int       event_count[3] = '{0, 0, 0};

  // set once the resets have acted, because outputs are not judged before that
  logic     active = 1'b0;

  int       sent_count[3] = '{0, 0, 0};
  int       received_count[3] = '{0, 0, 0};
  int       lost_count[3] = '{0, 0, 0};
  int       lost_runs[3] = '{0, 0, 0};

  function automatic int outstanding(int channel);
    return expected_count[channel];
  endfunction

  function automatic int total_outstanding();
    return expected_count[0] + expected_count[1] + expected_count[2];
  endfunction

  function automatic void drop_expected(int channel, int amount);
    expected_head[channel] = (expected_head[channel] + amount) % ENTRIES;
    expected_count[channel] -= amount;
  endfunction

  // a run of messages may be lost only across a link error or reset that came after its first message was sent
  function automatic logic allow_loss(int channel, int serial);
    while (event_count[channel] != 0 && event_mark[channel][event_head[channel]] <= serial) begin
      event_head[channel] = (event_head[channel] + 1) % EVENTS;
      event_count[channel]--;
    end
    if (event_count[channel] == 0) return 1'b0;
    event_head[channel] = (event_head[channel] + 1) % EVENTS;
    event_count[channel]--;
    return 1'b1;
  endfunction

  function automatic void check_message(int channel, message_t data);
    int serial;
    int first;
    int skip;
    message_t head;
    serial = serial_of(data);
    if (expected_count[channel] == 0) begin
      report_failure($sformatf("%s %s %0d arrived but none is outstanding", NAME, channel_name(channel), serial));
      return;
    end
    first = serial_of(expected[channel][expected_head[channel]]);
    skip = serial - first;
    if (skip < 0 || skip >= expected_count[channel]) begin
      report_failure($sformatf("%s %s with serial %0d out of order, expected %0d (low bits %h)", NAME,
                               channel_name(channel), serial, first, data[127:0]));
      return;
    end
    if (skip > 0) begin
      if (!allow_loss(channel, first))
        report_failure($sformatf("%s %s %0d to %0d lost without a link error", NAME,
                                 channel_name(channel), first, serial - 1));
      lost_count[channel] += skip;
      lost_runs[channel]++;
      drop_expected(channel, skip);
    end
    head = expected[channel][expected_head[channel]];
    if (head != data)
      report_failure($sformatf("%s %s %0d corrupted: low bits %h, expected %h", NAME, channel_name(channel),
                               serial, data[127:0], head[127:0]));
    drop_expected(channel, 1);
    received_count[channel]++;
  endfunction

  // at the end, messages still missing count as a trailing lost run
  function automatic void final_check();
    for (int channel = 0; channel < 3; channel++) begin
      int first;
      if (expected_count[channel] == 0) continue;
      first = serial_of(expected[channel][expected_head[channel]]);
      if (!allow_loss(channel, first))
        report_failure($sformatf("%s %s %0d and %0d more never arrived", NAME, channel_name(channel),
                                 first, expected_count[channel] - 1));
      lost_count[channel] += expected_count[channel];
      lost_runs[channel]++;
      drop_expected(channel, expected_count[channel]);
    end
  endfunction

  always @(posedge clk) begin
    if (active) for (int channel = 0; channel < 3; channel++) begin
      if (loss_event && event_count[channel] < EVENTS) begin
        event_mark[channel][(event_head[channel] + event_count[channel]) % EVENTS] = sent_count[channel];
        event_count[channel]++;
      end
      if (sent[channel]) begin
        if (expected_count[channel] == ENTRIES) begin
          report_failure($sformatf("%s %s: more than %0d messages outstanding", NAME, channel_name(channel), ENTRIES));
        end else begin
          expected[channel][(expected_head[channel] + expected_count[channel]) % ENTRIES] = sent_data[channel];
          expected_count[channel]++;
        end
        sent_count[channel]++;
      end
      if (received[channel]) check_message(channel, received_data[channel]);
    end
  end

endmodule
