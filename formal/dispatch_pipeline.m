-- credit pool, dispatch, port flit buffers and drain, one fclk cycle a rule

const
  NPORT: 4;
  BEATS: 8;
  BUF: 3;
  CREDIT_REQ: 2;
  CREDIT_RSP: 3;
  THRESH: 2;

  -- the DR1 case needs a port set that can keep dispatch waiting
  DR1: true;

  -- RX selects the drain, otherwise the transmit side runs
  RX: false;

  -- errors seeded to see each check fail once
  SEED_EARLY_FREE: false;
  SEED_GREEDY_CLOSE: false;
  SEED_PUSH_EVERY_CYCLE: false;

type
  port_t: 0..NPORT-1;
  chan_t: 0..1;
  count_t: 0..2;
  buf_t: 0..BUF;
  credit_t: 0..3;
  beat_t: 0..BEATS;
  inputs_t: 0..3;

  stage_t: record
    valid: boolean;
    port: port_t;
    msg: array [chan_t] of boolean;
    close: boolean;
    credit_only: boolean;
  end;

  txport_t: record
    filling: boolean;
    fill: array [chan_t] of count_t;
    fill_credit: boolean;
    waiting: count_t;
    wait_credit: array [0..1] of boolean;
    sending: boolean;
    send_credit: boolean;
    beat: beat_t;
    done: boolean;
    done_credit: boolean;
  end;

  rxport_t: record
    queued: count_t;
    head: array [0..1] of boolean;
    spacing: beat_t;
    next: boolean;
    report: boolean;
    push_in: boolean;
    phase: 0..2;
  end;

var
  -- messages written into the transmit buffers
  buffered: array [chan_t] of buf_t;

  -- credit pool, returns one register before it, credits out with the far die
  pool: array [chan_t] of credit_t;
  returned: array [chan_t] of boolean;
  outstanding: array [chan_t] of credit_t;

  -- dispatch
  turn: port_t;
  open: boolean;
  taken: array [chan_t] of count_t;
  busy: array [port_t] of count_t;
  done_top: array [port_t] of boolean;
  done_top_credit: array [port_t] of boolean;
  pending: 0..THRESH;
  credit_flit: boolean;

  -- read data register and port input register
  stage3: stage_t;
  stage4: stage_t;

  tx: array [port_t] of txport_t;

  -- drain
  rx: array [port_t] of rxport_t;
  counts: array [port_t] of count_t;
  drain_port: port_t;
  expect_port: port_t;
  expect_round: boolean;
  drain_wait: 0..1;
  out_valid: array [port_t] of boolean;

function size(c: chan_t): credit_t;
begin
  if c = 0 then return CREDIT_REQ; else return CREDIT_RSP; end;
end;

function bit(v: inputs_t; c: chan_t): boolean;
begin
  return (v / (c + 1)) % 2 = 1;
end;

function used(p: port_t): 0..3;
var n: 0..3;
begin
  n := tx[p].waiting;
  if tx[p].filling then n := n + 1; end;
  if tx[p].sending then n := n + 1; end;
  return n;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.port;
  undefine s.msg;
  s.close := false;
  s.credit_only := false;
end;

-- E5: slot placed in the filling flit buffer, flit closed
procedure place(var q: txport_t; s: stage_t);
begin
  if !q.filling then
    assert q.waiting + (q.sending ? 1 : 0) < 2 "flit buffer overrun at a port";
    q.filling := true;
    for c: chan_t do q.fill[c] := 0; end;
    q.fill_credit := s.credit_only;
  end;
  for c: chan_t do
    if s.msg[c] then
      assert q.fill[c] < 2 "more than two messages of a channel in a flit";
      q.fill[c] := q.fill[c] + 1;
    end;
  end;
  if s.close then
    q.wait_credit[q.waiting] := q.fill_credit;
    q.waiting := q.waiting + 1;
    q.filling := false;
    undefine q.fill;
    q.fill_credit := false;
  end;
end;

-- a closed flit starts in the cycle after its close when no flit is sending
procedure send(var q: txport_t; closing: boolean);
begin
  q.done := false;
  q.done_credit := false;
  if q.sending then
    if q.beat = BEATS - 1 then
      q.sending := false;
      q.beat := 0;
      q.done := !SEED_EARLY_FREE;
      q.done_credit := q.send_credit & !SEED_EARLY_FREE;
      q.send_credit := false;
    else
      q.beat := q.beat + 1;
    end;
  end;
  if !q.sending & q.waiting > (closing ? 1 : 0) then
    q.sending := true;
    q.beat := 0;
    q.send_credit := q.wait_credit[0];
    if SEED_EARLY_FREE then
      q.done := true;
    end;
    q.wait_credit[0] := q.wait_credit[1];
    q.wait_credit[1] := false;
    q.waiting := q.waiting - 1;
  end;
end;

startstate
begin
  for c: chan_t do
    buffered[c] := 0;
    pool[c] := size(c);
    returned[c] := false;
    outstanding[c] := 0;
    taken[c] := 0;
  end;
  turn := 0;
  open := false;
  pending := 0;
  credit_flit := false;
  clear_stage(stage3);
  clear_stage(stage4);
  for p: port_t do
    busy[p] := 0;
    done_top[p] := false;
    done_top_credit[p] := false;
    tx[p].filling := false;
    undefine tx[p].fill;
    tx[p].fill_credit := false;
    tx[p].waiting := 0;
    tx[p].wait_credit[0] := false;
    tx[p].wait_credit[1] := false;
    tx[p].sending := false;
    tx[p].send_credit := false;
    tx[p].beat := 0;
    tx[p].done := false;
    tx[p].done_credit := false;
    rx[p].queued := 0;
    undefine rx[p].head;
    rx[p].spacing := 0;
    rx[p].next := false;
    rx[p].report := false;
    rx[p].push_in := false;
    rx[p].phase := 0;
    counts[p] := 0;
    out_valid[p] := false;
  end;
  drain_port := 0;
  expect_port := 0;
  expect_round := false;
  drain_wait := 0;
end;

-- transmit side: v are the fabric valids, r the channel of a credit return
-- (2 for none), e a new pending return of the receive side (1) or the
-- expiry of the pending timer (2)

ruleset v: inputs_t; r: 0..2; e: 0..2 do
  rule "transmit cycle"
    !RX
    & (r = 2 | outstanding[r] > (returned[r] ? 1 : 0))
    & forall c: chan_t do bit(v, c) -> buffered[c] < BUF end
    & (e != 2 | pending > 0)
  ==>
  var grant: array [chan_t] of boolean;
      opening: boolean;
      closing: boolean;
      flit: boolean;
      due: boolean;
      more: boolean;
      s: stage_t;
      closed_at: array [port_t] of boolean;
  begin
    -- dispatch, on registered state only
    due := !credit_flit & (pending = THRESH | e = 2);
    opening := !open & busy[turn] < 2
               & (due | exists c: chan_t do buffered[c] > 0 & pool[c] >= 1 end);
    flit := open | opening;
    closing := true;
    for c: chan_t do
      grant[c] := flit & taken[c] < 2 & buffered[c] > 0 & pool[c] >= 1;
      -- a channel holds the flit open only with a further message and credit
      if grant[c] then
        more := taken[c] + 1 < 2 & buffered[c] > 1 & pool[c] >= 2;
      else
        more := taken[c] < 2 & buffered[c] > 0 & pool[c] >= 1;
      end;
      if SEED_GREEDY_CLOSE then
        more := taken[c] + (grant[c] ? 1 : 0) < 2 & buffered[c] > (grant[c] ? 1 : 0);
      end;
      if more then closing := false; end;
    end;
    closing := flit & closing;
    if open then
      assert closing | exists c: chan_t do grant[c] end "an open flit stalled";
    end;

    s.valid := flit;
    if flit then
      s.port := turn;
      for c: chan_t do s.msg[c] := grant[c]; end;
    else
      undefine s.port;
      undefine s.msg;
    end;
    s.close := closing;
    s.credit_only := opening & closing & forall c: chan_t do !grant[c] end;

    -- pending returns ride on the closing flit
    if closing then
      pending := 0;
      if s.credit_only then credit_flit := true; end;
    end;
    if e = 1 & pending < THRESH then pending := pending + 1; end;

    -- dispatch registers
    if opening then busy[turn] := busy[turn] + 1; end;
    for p: port_t do
      if done_top[p] then
        assert busy[p] > 0 "flit buffer freed twice";
        busy[p] := busy[p] - 1;
        if done_top_credit[p] then credit_flit := false; end;
      end;
    end;
    if closing then
      for c: chan_t do taken[c] := 0; end;
      turn := (turn + 1) % NPORT;
      open := false;
    else
      for c: chan_t do
        if grant[c] then taken[c] := taken[c] + 1; end;
      end;
      open := flit;
    end;

    -- pool: grants leave, returns summed one stage before arrive
    for c: chan_t do
      if grant[c] then
        assert pool[c] >= 1 "credit used without being held";
        pool[c] := pool[c] - 1;
        outstanding[c] := outstanding[c] + 1;
      end;
      if returned[c] then
        pool[c] := pool[c] + 1;
        outstanding[c] := outstanding[c] - 1;
      end;
      returned[c] := r = c;
    end;

    -- a message accepted at E0 is written at E1 and grantable after it,
    -- so an input of this cycle stands for one accepted two edges before
    for c: chan_t do
      if grant[c] then buffered[c] := buffered[c] - 1; end;
      if bit(v, c) then
        assert buffered[c] < BUF "transmit buffer overrun";
        buffered[c] := buffered[c] + 1;
      end;
    end;

    -- ports, then the pipeline toward them
    for p: port_t do
      done_top[p] := tx[p].done;
      done_top_credit[p] := tx[p].done_credit;
      closed_at[p] := stage4.valid & stage4.port = p & stage4.close;
      if stage4.valid & stage4.port = p then
        place(tx[p], stage4);
      end;
      send(tx[p], closed_at[p]);
    end;
    stage4 := stage3;
    stage3 := s;
  end;
end;

-- receive side: a is the port whose next flit arrives, if any

ruleset a: 0..NPORT do
  rule "receive cycle"
    RX & (a = NPORT | (rx[a].queued < 2 & rx[a].spacing = 0))
  ==>
  var pushing: boolean;
  begin
    -- drain: count reports, push in rotation, next push two cycles later
    pushing := drain_wait = 0 & counts[drain_port] > 0;
    for p: port_t do
      if rx[p].report then
        counts[p] := counts[p] + 1;
      end;
    end;
    if pushing then
      counts[drain_port] := counts[drain_port] - 1;
    end;

    -- ports
    for p: port_t do
      -- rx outputs of the two push cycles
      out_valid[p] := rx[p].phase > 0;
      if rx[p].phase = 2 then
        assert rx[p].queued > 0 "push without a queued flit";
        assert p = expect_port & rx[p].head[0] = expect_round "drain order";
        expect_port := (expect_port + 1) % NPORT;
        if expect_port = 0 then expect_round := !expect_round; end;
        if rx[p].queued = 2 then
          rx[p].head[0] := rx[p].head[1];
        else
          undefine rx[p].head[0];
        end;
        undefine rx[p].head[1];
        rx[p].queued := rx[p].queued - 1;
        rx[p].phase := 0;
      elsif rx[p].phase = 1 then
        rx[p].phase := 2;
      end;
      if rx[p].push_in then
        assert rx[p].phase = 0 "push while the port still pushes";
        rx[p].phase := 1;
      end;
      rx[p].push_in := pushing & drain_port = p;

      rx[p].report := false;
      if rx[p].spacing > 0 then rx[p].spacing := rx[p].spacing - 1; end;
      if a = p then
        rx[p].head[rx[p].queued] := rx[p].next;
        rx[p].next := !rx[p].next;
        rx[p].queued := rx[p].queued + 1;
        rx[p].report := true;
        rx[p].spacing := BEATS - 1;
      end;
    end;
    assert forall p: port_t do forall q: port_t do
             (p != q & out_valid[p]) -> !out_valid[q] end end
      "two ports drive the rx outputs in one cycle";

    if pushing then
      drain_port := (drain_port + 1) % NPORT;
      drain_wait := SEED_PUSH_EVERY_CYCLE ? 0 : 1;
    else
      drain_wait := 0;
    end;
  end;
end;

invariant "credits are conserved"
  forall c: chan_t do pool[c] + outstanding[c] = size(c) end;

invariant "one credit-only flit queued or sending"
  (stage3.credit_only ? 1 : 0) + (stage4.credit_only ? 1 : 0)
  + (exists p: port_t do tx[p].fill_credit | tx[p].send_credit
                         | tx[p].wait_credit[0] | tx[p].wait_credit[1] end ? 1 : 0) <= 1
  & forall p: port_t do forall q: port_t do
      (p != q & (tx[p].fill_credit | tx[p].send_credit | tx[p].wait_credit[0] | tx[p].wait_credit[1]))
      -> !(tx[q].fill_credit | tx[q].send_credit | tx[q].wait_credit[0] | tx[q].wait_credit[1])
    end end;

invariant "credit-only flit counted"
  (exists p: port_t do tx[p].fill_credit | tx[p].send_credit
                       | tx[p].wait_credit[0] | tx[p].wait_credit[1] end)
  -> credit_flit;

-- DR1: responses fill a flit while the request channel has no credit
cover "flit closes with requests waiting on credit"
  !DR1 | !RX & open & taken[1] = 1 & buffered[1] >= 2 & pool[1] >= 1
  & buffered[0] >= 1 & pool[0] = 0;

liveness "requests are granted"
  RX | (stage3.valid & stage3.msg[0]);
liveness "responses are granted"
  RX | (stage3.valid & stage3.msg[1]);
liveness "credit-only flits are sent"
  RX | (stage3.valid & stage3.credit_only);
liveness "flits drain"
  !RX | exists p: port_t do out_valid[p] end;
