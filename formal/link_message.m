-- link rules of two bridges joined by two modules, at message level

const
  NPORT: 2;
  NCHAN: 2;
  SIZE0: 2;
  SIZE1: 2;
  TXCAP: 2;
  IDMOD: 4;
  SEQMOD: 2;
  BUDGET: 1;

  -- scenario switches, set by formal/Makefile for each run
  DISABLE: true;
  TRAFFIC: 0;
  FULLSOURCE: false;

  -- readings of the specification and the fix under test
  PENDING_CLEAR_AT_RX: false;
  FIX_INIT_CAPTURE: true;
  STRICT_EARLY: false;
  STRICT_OUTSIDE: true;
  OWNERSHIP: true;

  MAXSIZE: 2;

type
  die_t: 0..1;
  port_t: 0..NPORT-1;
  chan_t: 0..NCHAN-1;
  slot_t: 0..2*NPORT-1;
  mask_t: array [port_t] of boolean;
  link_t: enum { WAIT, INIT, RUN, ERR };
  kind_t: enum { FINIT, FDATA };
  id_t: 0..IDMOD-1;
  seq_t: 0..SEQMOD-1;
  count_t: 0..2;
  credit_t: 0..2*MAXSIZE;
  size_t: 0..MAXSIZE;

  flit_t: record
    kind: kind_t;
    seq: seq_t;
    mask: mask_t;
    num: array [chan_t] of count_t;
    first: array [chan_t] of id_t;
    credit: array [chan_t] of size_t;
  end;

  chans_t: array [chan_t] of credit_t;

var
  -- link state of each die
  state: array [die_t] of link_t;
  enable: array [die_t] of mask_t;
  linkok: array [die_t] of mask_t;
  pset: array [die_t] of mask_t;
  initrx: array [die_t] of mask_t;
  initmask: array [slot_t] of mask_t;
  initcred: array [slot_t] of array [chan_t] of size_t;
  txseq: array [die_t] of seq_t;
  txport: array [die_t] of port_t;
  drseq: array [die_t] of seq_t;
  drport: array [die_t] of port_t;
  rxexp: array [slot_t] of seq_t;

  -- buffers and credits of each die, per channel
  pool: array [die_t] of chans_t;
  txn: array [die_t] of array [chan_t] of 0..TXCAP;
  txhead: array [die_t] of array [chan_t] of id_t;
  rxocc: array [die_t] of chans_t;
  pending: array [die_t] of chans_t;
  credflit: array [die_t] of boolean;

  -- one flit buffer and one receive queue entry per port
  txv: array [slot_t] of boolean;
  tx: array [slot_t] of flit_t;
  rxv: array [slot_t] of boolean;
  rx: array [slot_t] of flit_t;

  linkup: mask_t;
  budget: 0..BUDGET;
  disabled: boolean;

  -- checker state, per sending die and channel
  lost: array [die_t] of array [chan_t] of array [id_t] of boolean;
  gap: array [die_t] of array [chan_t] of boolean;
  errseen: array [die_t] of array [chan_t] of boolean;

-- helpers

function slot(d: die_t; p: port_t): slot_t;
begin
  return d * NPORT + p;
end;

function other(d: die_t): die_t;
begin
  return 1 - d;
end;

function size(c: chan_t): size_t;
begin
  if c = 0 then return SIZE0; else return SIZE1; end;
end;

function setsize(m: mask_t): 0..NPORT;
var n: 0..NPORT;
begin
  n := 0;
  for p: port_t do
    if m[p] then n := n + 1; end;
  end;
  return n;
end;

function rank(m: mask_t; q: port_t): 0..NPORT-1;
var r: 0..NPORT-1;
begin
  r := 0;
  for p: port_t do
    if m[p] & p < q then r := r + 1; end;
  end;
  return r;
end;

function lowest(m: mask_t): port_t;
begin
  for p: port_t do
    if m[p] then return p; end;
  end;
  error "empty port set";
  return 0;
end;

function next_port(m: mask_t; q: port_t): port_t;
begin
  for p: port_t do
    if m[p] & p > q then return p; end;
  end;
  return lowest(m);
end;

function linkerror(d: die_t; p: port_t): boolean;
begin
  return state[d] = ERR | !enable[d][p];
end;

function credit_only(f: flit_t): boolean;
begin
  return f.kind = FDATA & forall c: chan_t do f.num[c] = 0 end;
end;

function writes(d: die_t; c: chan_t): boolean;
begin
  -- 0 both ways, 1 second channel from die 0 only, 2 from die 0 only
  switch TRAFFIC
  case 0: return true;
  case 1: return c = 0 | d = 0;
  else return d = 0;
  end;
end;

function grant(d: die_t; c: chan_t): count_t;
var k: count_t;
begin
  if !writes(d, c) then return 0; end;
  k := 2;
  if !FULLSOURCE & txn[d][c] < k then k := txn[d][c]; end;
  if pool[d][c] < k then k := pool[d][c]; end;
  return k;
end;

-- Ids count from the next message that the receiver expects, so that
-- states differing only by the ids already drained are one state. A lost
-- message at the head of that count is passed over at once and leaves a
-- gap, which needs a link error at the receiver before the next drained
-- message of the channel.
procedure shift_ids(s: die_t; c: chan_t; k: id_t);
var r: die_t;
begin
  r := other(s);
  txhead[s][c] := (txhead[s][c] + IDMOD - k) % IDMOD;
  for p: port_t do
    if txv[slot(s, p)] & tx[slot(s, p)].num[c] > 0 then
      tx[slot(s, p)].first[c] := (tx[slot(s, p)].first[c] + IDMOD - k) % IDMOD;
    end;
    if rxv[slot(r, p)] & rx[slot(r, p)].num[c] > 0 then
      rx[slot(r, p)].first[c] := (rx[slot(r, p)].first[c] + IDMOD - k) % IDMOD;
    end;
  end;
  for i: id_t do
    if i + k < IDMOD then
      lost[s][c][i] := lost[s][c][i + k];
    else
      lost[s][c][i] := false;
    end;
  end;
end;

procedure pass_lost(s: die_t; c: chan_t);
begin
  while lost[s][c][0] do
    gap[s][c] := true;
    shift_ids(s, c, 1);
  end;
end;

-- a flit from die s whose messages will never be drained
procedure lose(s: die_t; f: flit_t);
begin
  for c: chan_t do
    for i := 0 to 1 do
      if i < f.num[c] then
        lost[s][c][(f.first[c] + i) % IDMOD] := true;
      end;
    end;
    pass_lost(s, c);
  end;
end;

procedure enter_error(d: die_t);
var e: die_t;
begin
  e := other(d);
  state[d] := ERR;
  for p: port_t do
    if txv[slot(d, p)] then lose(d, tx[slot(d, p)]); end;
    if rxv[slot(d, p)] then lose(e, rx[slot(d, p)]); end;
    txv[slot(d, p)] := false;
    undefine tx[slot(d, p)];
    rxv[slot(d, p)] := false;
    undefine rx[slot(d, p)];
    initrx[d][p] := false;
    undefine initmask[slot(d, p)];
    for c: chan_t do
      initcred[slot(d, p)][c] := 0;
    end;
    undefine rxexp[slot(d, p)];
  end;
  for c: chan_t do
    pool[d][c] := 0;
    errseen[e][c] := true;
  end;
  credflit[d] := false;
  undefine pset[d];
  undefine txseq[d];
  undefine txport[d];
  undefine drseq[d];
  undefine drport[d];
end;

procedure capture_init(d: die_t; p: port_t; f: flit_t);
begin
  initrx[d][p] := true;
  initmask[slot(d, p)] := f.mask;
  for c: chan_t do
    if FIX_INIT_CAPTURE then
      initcred[slot(d, p)][c] := f.credit[c];
    else
      pool[d][c] := pool[d][c] + f.credit[c];
    end;
  end;
  if PENDING_CLEAR_AT_RX & exists c: chan_t do f.credit[c] > 0 end then
    for c: chan_t do
      pending[d][c] := 0;
    end;
  end;
end;

procedure accept_data(d: die_t; p: port_t; f: flit_t);
begin
  if f.seq != rxexp[slot(d, p)] | f.mask != pset[d] then
    lose(other(d), f);
    enter_error(d);
  else
    assert !rxv[slot(d, p)] "receive queue overrun";
    rxv[slot(d, p)] := true;
    rx[slot(d, p)] := f;
    for c: chan_t do
      pool[d][c] := pool[d][c] + f.credit[c];
    end;
    rxexp[slot(d, p)] := (rxexp[slot(d, p)] + setsize(pset[d])) % SEQMOD;
  end;
end;

-- receive side of die d, port p
procedure deliver(d: die_t; p: port_t; f: flit_t);
begin
  if f.kind = FINIT then
    switch state[d]
    case WAIT:
      capture_init(d, p, f);
    case INIT:
      -- the mask is checked on every port, in the set or not
      if f.mask != pset[d] then
        enter_error(d);
      elsif pset[d][p] then
        capture_init(d, p, f);
      else
        error "init flit with this die's mask on a port outside the set";
      end;
    case RUN:
      enter_error(d);
    case ERR:
      -- init flags are held clear in ERROR
    end;
  else
    switch state[d]
    case WAIT, ERR:
      lose(other(d), f);
    case INIT:
      if pset[d][p] & initrx[d][p] then
        accept_data(d, p, f);
      elsif STRICT_EARLY then
        error "data flit in INIT before the init flit of its port";
      elsif pset[d][p] then
        -- the init of this port was lost, so the far die is in another handshake
        lose(other(d), f);
        enter_error(d);
      else
        lose(other(d), f);
      end;
    case RUN:
      if pset[d][p] then
        accept_data(d, p, f);
      elsif STRICT_OUTSIDE then
        error "data flit on a port outside the set in RUN";
      else
        lose(other(d), f);
      end;
    end;
  end;
end;

procedure link_down(p: port_t);
begin
  linkup[p] := false;
  for d: die_t do
    linkok[d][p] := false;
    if FIX_INIT_CAPTURE & state[d] = WAIT then
      initrx[d][p] := false;
      undefine initmask[slot(d, p)];
      for c: chan_t do
        initcred[slot(d, p)][c] := 0;
      end;
    end;
  end;
end;

procedure drain_message(d: die_t; c: chan_t; m: id_t);
var s: die_t;
begin
  s := other(d);
  assert m = 0 "message out of order or lost without a link error";
  assert !gap[s][c] | errseen[s][c] "second gap within one link error";
  assert rxocc[d][c] < size(c) "receive buffer written when full";
  rxocc[d][c] := rxocc[d][c] + 1;
  errseen[s][c] := false;
  gap[s][c] := false;
  shift_ids(s, c, 1);
  pass_lost(s, c);
end;

procedure dispatch(d: die_t; f: flit_t);
var p: port_t;
begin
  p := txport[d];
  assert !txv[slot(d, p)] "flit buffer overrun";
  txv[slot(d, p)] := true;
  tx[slot(d, p)] := f;
  txseq[d] := (txseq[d] + 1) % SEQMOD;
  txport[d] := next_port(pset[d], p);
end;

startstate
begin
  for d: die_t do
    state[d] := WAIT;
    for p: port_t do
      enable[d][p] := true;
      linkok[d][p] := false;
      initrx[d][p] := false;
      for c: chan_t do
        initcred[slot(d, p)][c] := 0;
      end;
      txv[slot(d, p)] := false;
      rxv[slot(d, p)] := false;
    end;
    for c: chan_t do
      pool[d][c] := 0;
      txn[d][c] := 0;
      txhead[d][c] := 0;
      rxocc[d][c] := 0;
      pending[d][c] := 0;
      errseen[d][c] := false;
      for i: id_t do
        lost[d][c][i] := false;
      end;
      gap[d][c] := false;
    end;
    credflit[d] := false;
  end;
  for p: port_t do
    linkup[p] := false;
  end;
  budget := BUDGET;
  disabled := false;
end;

ruleset d: die_t do

  -- fabric

  ruleset c: chan_t do
    rule "fabric writes a message"
      writes(d, c) & !FULLSOURCE & txn[d][c] < TXCAP
    ==>
    begin
      txn[d][c] := txn[d][c] + 1;
    end;

    rule "fabric takes a message"
      rxocc[d][c] > 0
    ==>
    begin
      rxocc[d][c] := rxocc[d][c] - 1;
      pending[d][c] := pending[d][c] + 1;
    end;
  end;

  -- dispatch

  rule "dispatch a message flit"
    state[d] = RUN
    & !txv[slot(d, txport[d])]
    & exists c: chan_t do grant(d, c) > 0 end
  ==>
  var f: flit_t;
      k: count_t;
  begin
    f.kind := FDATA;
    f.seq := txseq[d];
    f.mask := pset[d];
    for c: chan_t do
      k := grant(d, c);
      assert pool[d][c] >= k "message sent without a credit";
      f.num[c] := k;
      for i := 0 to 1 do
        if i < k then
          assert !lost[d][c][(txhead[d][c] + i) % IDMOD] "ids too few for the messages on their way";
        end;
      end;
      if k > 0 then
        f.first[c] := txhead[d][c];
      else
        undefine f.first[c];
      end;
      txhead[d][c] := (txhead[d][c] + k) % IDMOD;
      if !FULLSOURCE then
        txn[d][c] := txn[d][c] - k;
      end;
      pool[d][c] := pool[d][c] - k;
      f.credit[c] := pending[d][c];
      pending[d][c] := 0;
    end;
    dispatch(d, f);
  end;

  rule "dispatch a credit-only flit"
    state[d] = RUN
    & !txv[slot(d, txport[d])]
    & !credflit[d]
    & exists c: chan_t do pending[d][c] > 0 end
    & forall c: chan_t do grant(d, c) = 0 end
  ==>
  var f: flit_t;
  begin
    f.kind := FDATA;
    f.seq := txseq[d];
    f.mask := pset[d];
    for c: chan_t do
      f.num[c] := 0;
      undefine f.first[c];
      f.credit[c] := pending[d][c];
      pending[d][c] := 0;
    end;
    dispatch(d, f);
    credflit[d] := true;
  end;

  -- drain

  rule "drain a flit"
    state[d] = RUN & rxv[slot(d, drport[d])]
  ==>
  var f: flit_t;
  begin
    f := rx[slot(d, drport[d])];
    assert f.seq = drseq[d] "drain order";
    rxv[slot(d, drport[d])] := false;
    undefine rx[slot(d, drport[d])];
    for c: chan_t do
      if f.num[c] > 0 then
        drain_message(d, c, f.first[c]);
        if f.num[c] = 2 then
          drain_message(d, c, 0);
        end;
      end;
    end;
    drseq[d] := (drseq[d] + 1) % SEQMOD;
    drport[d] := next_port(pset[d], drport[d]);
  end;

  -- link state

  rule "leave WAIT"
    state[d] = WAIT
    & exists p: port_t do enable[d][p] & linkup[p] & linkok[d][p] end
    & forall p: port_t do
        (enable[d][p] & linkup[p] & linkok[d][p]) -> !txv[slot(d, p)]
      end
  ==>
  var f: flit_t;
      m: mask_t;
  begin
    for p: port_t do
      m[p] := enable[d][p] & linkup[p] & linkok[d][p];
    end;
    state[d] := INIT;
    pset[d] := m;
    txseq[d] := 1;
    txport[d] := lowest(m);
    drseq[d] := 1;
    drport[d] := lowest(m);
    for p: port_t do
      if m[p] then
        rxexp[slot(d, p)] := (rank(m, p) + 1) % SEQMOD;
        f.kind := FINIT;
        f.seq := 0;
        f.mask := m;
        for c: chan_t do
          f.num[c] := 0;
          undefine f.first[c];
          if p = lowest(m) then
            f.credit[c] := size(c) - rxocc[d][c];
          else
            f.credit[c] := 0;
          end;
        end;
        txv[slot(d, p)] := true;
        tx[slot(d, p)] := f;
      end;
    end;
    if !PENDING_CLEAR_AT_RX then
      for c: chan_t do
        pending[d][c] := 0;
      end;
    end;
  end;

  rule "leave INIT"
    state[d] = INIT
    & forall p: port_t do pset[d][p] -> initrx[d][p] end
  ==>
  begin
    if forall p: port_t do pset[d][p] -> initmask[slot(d, p)] = pset[d] end then
      state[d] := RUN;
      for p: port_t do
        for c: chan_t do
          if pset[d][p] then
            pool[d][c] := pool[d][c] + initcred[slot(d, p)][c];
          end;
          initcred[slot(d, p)][c] := 0;
        end;
      end;
    else
      enter_error(d);
    end;
  end;

  rule "init timeout"
    state[d] = INIT
    & exists p: port_t do pset[d][p] & !initrx[d][p] end
  ==>
  begin
    enter_error(d);
  end;

  -- free when the expected flit can no longer come, else a spent error
  rule "drain timeout"
    state[d] = RUN
    & !rxv[slot(d, drport[d])]
    & exists q: port_t do rxv[slot(d, q)] end
    & (!txv[slot(other(d), drport[d])] | budget > 0)
  ==>
  begin
    if txv[slot(other(d), drport[d])] then
      budget := budget - 1;
    end;
    enter_error(d);
  end;

  -- the PHY takes every link down within the 32 cycles of ERROR
  rule "leave ERROR"
    state[d] = ERR & forall p: port_t do !linkup[p] end
  ==>
  begin
    state[d] := WAIT;
  end;

  rule "flit, format, parity or lap error"
    (state[d] = INIT | state[d] = RUN) & budget > 0
  ==>
  begin
    budget := budget - 1;
    enter_error(d);
  end;

  rule "restart"
    state[d] != ERR & budget > 0
  ==>
  begin
    budget := budget - 1;
    enter_error(d);
  end;

  ruleset p: port_t do

    -- A flit is sent and received in one step, since the flit buffer
    -- already holds it for as long as the far die may change state. Its
    -- beats reach a receive FIFO only while that FIFO runs. The drain keeps
    -- up with the link, so a flit waits rather than meet a full queue.
    rule "send a flit"
      txv[slot(d, p)] & !rxv[slot(other(d), p)]
    ==>
    var f: flit_t;
    begin
      f := tx[slot(d, p)];
      txv[slot(d, p)] := false;
      undefine tx[slot(d, p)];
      if credit_only(f) then
        credflit[d] := false;
      end;
      if linkup[p] & linkok[other(d)][p] then
        deliver(other(d), p, f);
      else
        lose(d, f);
      end;
    end;

    rule "link down error"
      (state[d] = INIT | state[d] = RUN) & pset[d][p] & !linkok[d][p]
    ==>
    begin
      enter_error(d);
    end;

    rule "port FIFOs start"
      !linkok[d][p] & linkup[p]
      & (state[d] = WAIT | state[d] = ERR | !pset[d][p])
    ==>
    begin
      linkok[d][p] := true;
    end;

    rule "port disabled"
      DISABLE & !disabled & enable[d][p]
    ==>
    begin
      disabled := true;
      enable[d][p] := false;
    end;

  end;

end;

-- PHY

ruleset p: port_t do

  rule "PHY takes the link down"
    linkup[p] & (linkerror(0, p) | linkerror(1, p))
  ==>
  begin
    link_down(p);
  end;

  rule "link fails"
    linkup[p] & budget > 0
  ==>
  begin
    budget := budget - 1;
    link_down(p);
  end;

  -- link training takes far longer than a die takes to see its link stop
  rule "PHY brings the link up"
    !linkup[p] & !linkerror(0, p) & !linkerror(1, p)
    & forall d: die_t do
        !((state[d] = INIT | state[d] = RUN) & pset[d][p] & !linkok[d][p])
      end
  ==>
  begin
    linkup[p] := true;
  end;

end;

-- credit ownership, one direction and channel at a time

-- A die whose link has stopped on a port of its set is bound for ERROR, and
-- its credits and flits may belong to a handshake that the far die has
-- already left. They are not counted, and the receive buffer check in the
-- drain still catches any use of them.
function live(d: die_t): boolean;
begin
  return state[d] = WAIT
         | ((state[d] = INIT | state[d] = RUN)
            & forall p: port_t do pset[d][p] -> linkok[d][p] end);
end;

function owned(s: die_t; c: chan_t): 0..64;
var n: 0..64;
    r: die_t;
begin
  r := other(s);
  n := rxocc[r][c] + pending[r][c];
  for p: port_t do
    if rxv[slot(r, p)] then n := n + rx[slot(r, p)].num[c]; end;
  end;
  if live(s) then
    n := n + pool[s][c];
    for p: port_t do
      n := n + initcred[slot(s, p)][c];
      if txv[slot(s, p)] then n := n + tx[slot(s, p)].num[c]; end;
    end;
  end;
  if live(r) then
    for p: port_t do
      if txv[slot(r, p)] then n := n + tx[slot(r, p)].credit[c]; end;
    end;
  end;
  return n;
end;

invariant "credits, messages in flight and receive entries fit the buffer"
  !OWNERSHIP | forall s: die_t do forall c: chan_t do owned(s, c) <= size(c) end end;

invariant "one credit-only flit at a time"
  forall d: die_t do
    (exists p: port_t do txv[slot(d, p)] & credit_only(tx[slot(d, p)]) end)
    -> credflit[d]
  end;

function drain_head(d: die_t; c: chan_t): boolean;
begin
  return state[d] = RUN & state[other(d)] = RUN
         & rxv[slot(d, drport[d])] & rx[slot(d, drport[d])].num[c] > 0;
end;

liveness "requests reach die 0"
  !writes(1, 0) | drain_head(0, 0);
liveness "requests reach die 1"
  drain_head(1, 0);
liveness "second channel reaches die 0"
  !writes(1, NCHAN - 1) | drain_head(0, NCHAN - 1);
liveness "second channel reaches die 1"
  drain_head(1, NCHAN - 1);
liveness "credits come home"
  state[0] = RUN & state[1] = RUN
  & forall d: die_t do forall c: chan_t do pool[d][c] = size(c) end end;
