#!/usr/bin/env python3
import argparse
import os
import random
import sys
import tempfile
from collections import deque

SLOTS = 16
BEATS = 8
PORTS = 4
CHANNELS = ("request", "response", "line")
NULL, REQUEST, RESPONSE, LINE_HEADER, LINE_DATA = range(5)
MESSAGE_BITS = {"request": 128, "response": 64, "line": 512}
BUFFER_ENTRIES = 128
FLIT_BUFFERS = 2
QUEUE_ENTRIES = 2
CREDIT_ONLY_COUNT = 8
CREDIT_ONLY_TIMER = 32
SLOT_MASK = (1 << 128) - 1
RESPONSE_MASK = (1 << 64) - 1


# flit format

def line_parity(line):
    parity = 0
    for index in range(64):
        byte = (line >> (8 * index)) & 0xFF
        parity |= (bin(byte).count("1") & 1) << index
    return parity


def encode_header(kind, sequence, mask, codes, credits):
    word = (kind & 1) | (sequence & 0xFF) << 1 | (mask & 0xF) << 9
    for slot in range(1, SLOTS):
        word |= (codes[slot] & 7) << (16 + 3 * (slot - 1))
    for index, count in enumerate(credits):
        word |= (count & 0xFF) << (64 + 8 * index)
    return word


def decode_header(word):
    return {
        "kind": word & 1,
        "sequence": (word >> 1) & 0xFF,
        "mask": (word >> 9) & 0xF,
        "codes": [None] + [(word >> (16 + 3 * (slot - 1))) & 7 for slot in range(1, SLOTS)],
        "credits": tuple((word >> (64 + 8 * index)) & 0xFF for index in range(3)),
    }


def message_slots(channel, data):
    if channel == "request":
        return [(REQUEST, data & SLOT_MASK)]
    if channel == "response":
        return [(RESPONSE, data & RESPONSE_MASK)]
    return [(LINE_HEADER, line_parity(data))] + [
        (LINE_DATA, (data >> (128 * part)) & SLOT_MASK) for part in range(4)]


def slots_to_beats(slots):
    return [slots[2 * beat] | slots[2 * beat + 1] << 128 for beat in range(BEATS)]


def beats_to_slots(beats):
    slots = []
    for beat in beats:
        slots += [beat & SLOT_MASK, (beat >> 128) & SLOT_MASK]
    return slots


def build_flit(kind, sequence, mask, codes, contents, credits=(0, 0, 0)):
    slots = [0] * SLOTS
    for slot in range(1, SLOTS):
        slots[slot] = contents[slot]
    slots[0] = encode_header(kind, sequence, mask, codes, credits)
    return slots


class Flit:
    def __init__(self, port):
        self.port = port
        self.codes = [NULL] * SLOTS
        self.slots = [0] * SLOTS
        self.next_slot = 1
        self.messages = {channel: [] for channel in CHANNELS}
        self.place_edges = []
        self.close_edge = None
        self.start_edge = None
        self.fdi_edges = []
        self.beats = None

    def place(self, channel, data, now):
        for code, value in message_slots(channel, data):
            # dispatch never grants past two per channel, so slot 15 stays null
            assert self.next_slot < SLOTS - 1
            self.codes[self.next_slot] = code
            self.slots[self.next_slot] = value
            self.next_slot += 1
        self.messages[channel].append(data)
        self.place_edges.append(now)

    def close(self, kind, sequence, mask, credits, now):
        self.kind = kind
        self.sequence = sequence
        self.credits = credits
        self.slots[0] = encode_header(kind, sequence, mask, self.codes, credits)
        self.beats = slots_to_beats(self.slots)
        self.close_edge = now

    @property
    def bare(self):
        return not any(self.messages.values())


# receive checks

def format_faults(codes, kind):
    faults = []
    if any(code >= 5 for code in codes[1:]):
        faults.append("reserved code")
    if codes[15] != NULL:
        faults.append("slot 15 not null")
    for code, name in ((REQUEST, "requests"), (RESPONSE, "responses"), (LINE_HEADER, "line headers")):
        if codes[1:].count(code) > 2:
            faults.append("more than two " + name)
    slot = 1
    while slot < SLOTS:
        if codes[slot] == LINE_HEADER:
            data = codes[slot + 1:slot + 5]
            if len(data) < 4 or any(code != LINE_DATA for code in data):
                faults.append("short line")
                slot += 1
            else:
                slot += 5
        elif codes[slot] == LINE_DATA:
            faults.append("data without header")
            slot += 1
        else:
            slot += 1
    if kind == 1 and any(code != NULL for code in codes[1:]):
        faults.append("init flit not empty")
    return faults


def check_flit(beats, port_set, expected_sequence):
    slots = beats_to_slots(beats)
    header = decode_header(slots[0])
    codes = header["codes"]
    errors = []
    faults = format_faults(codes, header["kind"])
    if faults:
        errors.append("format")

    if header["kind"] == 1:
        if header["sequence"] != 0:
            errors.append("sequence")
    elif header["sequence"] != expected_sequence:
        errors.append("sequence")
    if header["mask"] != port_set:
        errors.append("mask")

    messages = {channel: [] for channel in CHANNELS}
    if not faults:
        slot = 1
        while slot < SLOTS:
            code = codes[slot]
            if code == REQUEST:
                messages["request"].append(slots[slot])
            elif code == RESPONSE:
                messages["response"].append(slots[slot] & RESPONSE_MASK)
            elif code == LINE_HEADER:
                line = 0
                for part in range(4):
                    line |= slots[slot + 1 + part] << (128 * part)
                if line_parity(line) != slots[slot] & RESPONSE_MASK:
                    if "parity" not in errors:
                        errors.append("parity")
                messages["line"].append(line)
                slot += 4
            slot += 1

    if header["kind"] == 0:
        credits = header["credits"]
    else:
        credits = header["credits"] if not errors else (0, 0, 0)
    return {
        "kind": header["kind"],
        "sequence": header["sequence"],
        "mask": header["mask"],
        "codes": codes,
        "credits": credits,
        "errors": errors,
        "faults": faults,
        "messages": messages if not errors else {channel: [] for channel in CHANNELS},
    }


# port, fclk core and FDI side

class TransmitPort:
    def __init__(self, index, crossing):
        self.index = index
        self.crossing = crossing
        self.input_register = None
        self.filling = None
        self.closed = deque()
        self.sending = None
        self.beat = 0
        self.fifo = deque()
        self.done = False
        self.done_bare = False
        self.lp = None
        self.sent = []

    def step(self, now, leg):
        # fdi output register
        self.lp = None
        if self.fifo and self.fifo[0][0] == now:
            _, value, flit = self.fifo.popleft()
            self.lp = value
            flit.fdi_edges.append(now)

        # beats into the transmit fifo
        self.done = False
        self.done_bare = False
        if self.sending is None and self.closed:
            self.sending = self.closed.popleft()
            self.sending.start_edge = now
            self.beat = 0
        if self.sending is not None:
            self.fifo.append((now + self.crossing, self.sending.beats[self.beat], self.sending))
            self.beat += 1
            if self.beat == BEATS:
                self.done = True
                self.done_bare = self.sending.bare
                self.sent.append(self.sending)
                self.sending = None

        # packer
        if self.input_register is not None:
            bundle, close = self.input_register
            if self.filling is None:
                self.filling = Flit(self.index)
            for channel in CHANNELS:
                if channel in bundle:
                    self.filling.place(channel, bundle[channel], now)
            if close is not None:
                self.filling.close(*close, now)
                self.closed.append(self.filling)
                self.filling = None

        self.input_register = leg


class ReceivePort:
    def __init__(self, die, index, crossing, rank, size):
        self.die = die
        self.index = index
        self.crossing = crossing
        self.size = size
        self.expected = (rank + 1) % 256
        self.input_register = None
        self.fifo = deque()
        self.beats = []
        self.first_beat = None
        self.complete = None
        self.queue = deque()
        self.pushing = None
        self.credit_register = (0, 0, 0)
        self.flit_flag = False
        self.output = {}

    def step(self, now, beat_in, push):
        # push over the two cycles after ctl_push
        self.output = {}
        if self.pushing is not None:
            messages, half = self.pushing
            for channel in CHANNELS:
                if len(messages[channel]) > half:
                    self.output[channel] = messages[channel][half]
            self.pushing = (messages, half + 1) if half == 0 else None
        if push:
            if self.queue:
                self.pushing = (self.queue.popleft(), 0)
            else:
                self.die.error(now, self.index, "drain underflow")

        # checks once all eight beats are in
        self.flit_flag = False
        if self.complete is not None:
            result = check_flit(self.complete, self.die.port_set, self.expected)
            if result["kind"] == 0:
                self.expected = (self.expected + self.size) % 256
            for name in result["errors"]:
                self.die.error(now, self.index, name)
            if not result["errors"] and result["kind"] == 0:
                if len(self.queue) == QUEUE_ENTRIES:
                    self.die.error(now, self.index, "overflow")
                else:
                    self.queue.append(result["messages"])
                    self.flit_flag = True
            self.complete = None

        # slot 0 decode register
        self.credit_register = (0, 0, 0)
        if self.first_beat is not None:
            header = decode_header(self.first_beat & SLOT_MASK)
            if header["kind"] == 0:
                self.credit_register = header["credits"]
            self.first_beat = None

        # fclk beat register
        if self.fifo and self.fifo[0][0] == now:
            beat = self.fifo.popleft()[1]
            self.beats.append(beat)
            if len(self.beats) == 1:
                self.first_beat = beat
            if len(self.beats) == BEATS:
                self.complete = self.beats
                self.beats = []

        # receive fifo write one edge after the fdi input register
        if self.input_register is not None:
            self.fifo.append((now + self.crossing, self.input_register))
        self.input_register = beat_in


# top: buffers, pool, dispatch, drain

class Die:
    def __init__(self, port_set=0xF, fifo_depth=3, phase="early", credit=(128, 128, 128),
                 sink_ready=True):
        if not 3 <= fifo_depth <= 6:
            raise ValueError("FIFO_DEPTH is 3 to 6")
        self.port_set = port_set
        self.members = [port for port in range(PORTS) if port_set >> port & 1]
        # one to two cycles from write to read at depth 3, two to three at 4 to 6
        self.crossing = (1 if fifo_depth == 3 else 2) + (1 if phase == "late" else 0)
        self.running = True
        self.sink_ready = sink_ready
        self.now = 0

        self.offers = {channel: deque() for channel in CHANNELS}
        self.fabric_register = {channel: None for channel in CHANNELS}
        self.ready = {channel: True for channel in CHANNELS}
        self.transmit_buffer = {channel: deque() for channel in CHANNELS}
        self.pool = list(credit)
        self.credit_register = (0, 0, 0)
        self.turn = self.members[0]
        self.flit_open = False
        self.counts = [0, 0, 0]
        self.sequence = 1
        self.free = [FLIT_BUFFERS] * PORTS
        self.done_register = [(False, False)] * PORTS
        self.credit_only = 0
        self.stage = None
        self.leg = None
        self.pending = [0, 0, 0]
        self.pending_since = None

        self.queued = [0] * PORTS
        self.drain_turn = self.members[0]
        self.drain_next = 0
        self.push_register = None
        self.receive_register = {}
        self.receive_buffer = {channel: deque() for channel in CHANNELS}
        self.output_register = {channel: None for channel in CHANNELS}

        self.transmit = [TransmitPort(port, self.crossing) for port in range(PORTS)]
        size = len(self.members)
        self.receive = [ReceivePort(self, port, self.crossing,
                                    self.members.index(port) if port in self.members else 0, size)
                        for port in range(PORTS)]

        self.accepted = []
        self.delivered = []
        self.grants = []
        self.closes = []
        self.pool_updates = []
        self.errors = []
        self.credit_only_peak = 0

    def error(self, now, port, name):
        self.errors.append((now, port, name))

    def next_member(self, port):
        position = self.members.index(port)
        return self.members[(position + 1) % len(self.members)]

    def credit_only_due(self, now):
        if self.credit_only:
            return False
        if max(self.pending) >= CREDIT_ONLY_COUNT:
            return True
        return self.pending_since is not None and now - self.pending_since >= CREDIT_ONLY_TIMER

    def step(self, now, beats_in=None):
        self.now = now
        beats_in = beats_in or [None] * PORTS
        leg = self.leg
        push = self.push_register
        done = [(port.done, port.done_bare) for port in self.transmit]
        credits = [port.credit_register for port in self.receive]
        flits = [port.flit_flag for port in self.receive]
        outputs = [port.output for port in self.receive]

        for port in range(PORTS):
            self.transmit[port].step(now, leg[1:] if leg and leg[0] == port else None)
            self.receive[port].step(now, beats_in[port], push == port)

        self.transmit_side(now, done, credits)
        self.receive_side(now, flits, outputs)

    def transmit_side(self, now, done, credits):
        # leg register at the south end, then the grant stage
        self.leg = self.stage
        self.stage = None

        # flit buffers returned by the ports
        seen = self.done_register
        self.done_register = done
        free = [self.free[port] + seen[port][0] for port in range(PORTS)]
        self.credit_only -= sum(1 for port in range(PORTS) if seen[port][0] and seen[port][1])

        # dispatch
        grants = {}
        opened = None
        if self.running:
            port = self.turn
            available = [len(self.transmit_buffer[channel]) for channel in CHANNELS]
            credit = list(self.pool)
            grantable = any(available[index] and credit[index] for index in range(3))
            due = self.credit_only_due(now)
            if not self.flit_open and free[port] and (grantable or due):
                self.flit_open = True
                opened = port
                self.open_edge = now
                self.open_state = (tuple(self.pending),
                                   None if self.pending_since is None else now - self.pending_since)
            if self.flit_open:
                for index, channel in enumerate(CHANNELS):
                    if self.counts[index] < 2 and available[index] and credit[index]:
                        grants[channel] = self.transmit_buffer[channel].popleft()
                        self.counts[index] += 1
                        available[index] -= 1
                        credit[index] -= 1
                        self.grants.append((now, channel, grants[channel], port))
                close = all(self.counts[index] == 2 or not (available[index] and credit[index])
                            for index in range(3))
                close_info = None
                if close:
                    carried = tuple(min(count, 255) for count in self.pending)
                    close_info = (0, self.sequence, self.port_set, carried)
                    bare = not any(self.counts)
                    if bare:
                        self.credit_only += 1
                        self.credit_only_peak = max(self.credit_only_peak, self.credit_only)
                    self.closes.append({"edge": now, "open": self.open_edge, "port": port,
                                        "sequence": self.sequence, "credits": carried, "bare": bare,
                                        "pending": self.open_state[0], "age": self.open_state[1]})
                    self.pending = [self.pending[index] - carried[index] for index in range(3)]
                    if not any(self.pending):
                        self.pending_since = None
                    self.sequence = (self.sequence + 1) % 256
                    self.flit_open = False
                    self.counts = [0, 0, 0]
                    self.turn = self.next_member(port)
                self.stage = (port, grants, close_info)

        for port in range(PORTS):
            self.free[port] = free[port] - (1 if opened == port else 0)

        # credit pool, summed returns registered first
        returned = self.credit_register
        self.credit_register = tuple(sum(entry[index] for entry in credits) for index in range(3))
        self.pool = [self.pool[index] - (CHANNELS[index] in grants) + returned[index]
                     for index in range(3)]
        if any(returned):
            self.pool_updates.append((now, returned))

        # sram write, fabric input register, ready
        for channel in CHANNELS:
            if self.fabric_register[channel] is not None:
                self.transmit_buffer[channel].append(self.fabric_register[channel])
            self.fabric_register[channel] = None
            if self.ready[channel] and self.offers[channel]:
                data = self.offers[channel].popleft()
                self.fabric_register[channel] = data
                self.accepted.append((now, channel, data))
            held = len(self.transmit_buffer[channel]) + (self.fabric_register[channel] is not None)
            self.ready[channel] = held + 2 <= BUFFER_ENTRIES

    def receive_side(self, now, flits, outputs):
        # fabric receive outputs, an entry is freed when read out
        freed = [0, 0, 0]
        for index, channel in enumerate(CHANNELS):
            if self.output_register[channel] is not None and self.sink_ready:
                self.delivered.append((now, channel, self.output_register[channel]))
                self.output_register[channel] = None
            if self.output_register[channel] is None and self.receive_buffer[channel]:
                self.output_register[channel] = self.receive_buffer[channel].popleft()
                freed[index] += 1

        # receive buffer write from the top register of the port outputs
        for channel, data in self.receive_register.items():
            if len(self.receive_buffer[channel]) >= BUFFER_ENTRIES:
                self.error(now, None, "overflow")
            else:
                self.receive_buffer[channel].append(data)
        self.receive_register = {}
        for output in outputs:
            for channel, data in output.items():
                assert channel not in self.receive_register, "two ports pushed in one cycle"
                self.receive_register[channel] = data

        # drain in rotation, one push every two cycles
        self.push_register = None
        if now >= self.drain_next and self.queued[self.drain_turn]:
            self.push_register = self.drain_turn
            self.queued[self.drain_turn] -= 1
            self.drain_next = now + 2
            self.drain_turn = self.next_member(self.drain_turn)
        for port in range(PORTS):
            self.queued[port] += flits[port]

        # pending credit returns
        if any(freed) and not any(self.pending):
            self.pending_since = now
        self.pending = [self.pending[index] + freed[index] for index in range(3)]


def run(dies, start, stop, feed=None):
    for now in range(start, stop):
        if feed:
            feed(now)
        if len(dies) == 2:
            near, far = dies
            near_beats = [port.lp for port in near.transmit]
            far_beats = [port.lp for port in far.transmit]
            near.step(now, far_beats)
            far.step(now, near_beats)
        else:
            dies[0].step(now)


def random_message(rng, channel):
    return rng.getrandbits(MESSAGE_BITS[channel])


def full_rate(dies, rng, channels=CHANNELS):
    def feed(now):
        for die in dies:
            for channel in channels:
                if not die.offers[channel]:
                    die.offers[channel].append(random_message(rng, channel))
    return feed


# scenarios

def first_flits(setup, count=1, cycles=60, **die_options):
    die = Die(**die_options)
    die.running = False
    setup(die)
    run([die], 1, 8)
    die.running = True
    run([die], 8, cycles)
    sent = sorted((flit for port in die.transmit for flit in port.sent), key=lambda flit: flit.close_edge)
    return die, sent[:count]


def lone_latency(channel, depth, phase):
    die = Die(fifo_depth=depth, phase=phase)
    rng = random.Random(7)
    accept = 20
    run([die], 1, accept)
    die.offers[channel].append(random_message(rng, channel))
    run([die], accept, accept + 40)
    flit = die.transmit[die.members[0]].sent[0]
    last_slot = flit.next_slot - 1
    return {
        "grant": die.grants[0][0] - accept,
        "placed": flit.place_edges[0] - accept,
        "start": flit.start_edge - accept,
        "beat0": flit.fdi_edges[0] - accept,
        "last": flit.fdi_edges[last_slot // 2] - accept,
    }


def credit_latency(depth, phase):
    die = Die(fifo_depth=depth, phase=phase, credit=(0, 0, 0))
    die.offers["request"].append(0x5A)
    arrival = 20
    codes = [NULL] * SLOTS
    beats = slots_to_beats(build_flit(0, 1, 0xF, codes, [0] * SLOTS, credits=(1, 0, 0)))
    for now in range(1, arrival + 40):
        beats_in = [None] * PORTS
        if arrival <= now < arrival + BEATS:
            beats_in[0] = beats[now - arrival]
        die.step(now, beats_in)
    return die.pool_updates[0][0] - arrival, die.grants[0][0] - arrival


def throughput(port_set, cycles=1400, window=(400, 1400), seed=11, phase="early"):
    rng = random.Random(seed)
    near = Die(port_set=port_set, phase=phase)
    far = Die(port_set=port_set, phase=phase)
    run([near, far], 1, cycles, full_rate([near, far], rng))
    rates = {}
    for channel in CHANNELS:
        count = sum(1 for edge, name, _ in far.delivered
                    if name == channel and window[0] <= edge < window[1])
        rates[channel] = count / (window[1] - window[0])
    in_order = True
    for channel in CHANNELS:
        sent = [data for _, name, data in near.accepted if name == channel]
        got = [data for _, name, data in far.delivered if name == channel]
        in_order &= got == sent[:len(got)]
    return rates, in_order, near.errors + far.errors


def inbound_only(cycles=1200, outbound_at=None, seed=5):
    rng = random.Random(seed)
    near = Die()
    far = Die()
    feed = full_rate([far], rng)
    line = random_message(rng, "line")

    def both(now):
        feed(now)
        if now == outbound_at:
            near.offers["line"].append(line)
    run([near, far], 1, cycles, both)
    latency = None
    if outbound_at is not None:
        for port in near.transmit:
            for flit in port.sent:
                if line in flit.messages["line"]:
                    latency = flit.fdi_edges[2] - outbound_at
    return near, far, latency


def timer_case():
    near = Die()
    far = Die()
    far.offers["response"].append(0x1234)
    run([near, far], 1, 200)
    return [close for close in near.closes if close["bare"]]


# vectors

def line_contents(rng):
    line = random_message(rng, "line")
    return line, message_slots("line", line)


def vector_cases():
    rng = random.Random(3)
    cases = []

    def add(name, port_set, expected, slots):
        cases.append((name, port_set, expected, slots_to_beats(slots)))

    def placed(entries, kind=0, sequence=1, mask=0xF, credits=(0, 0, 0), start=1):
        codes = [NULL] * SLOTS
        contents = [0] * SLOTS
        slot = start
        for entry in entries:
            if isinstance(entry, int):
                slot = entry
                continue
            code, value = entry
            codes[slot] = code
            contents[slot] = value
            slot += 1
        return build_flit(kind, sequence, mask, codes, contents, credits)

    for name, setup in (("lone_request", lambda die: die.offers["request"].append(random_message(rng, "request"))),
                        ("lone_line", lambda die: die.offers["line"].append(random_message(rng, "line"))),
                        ("full_flit", lambda die: [die.offers[channel].append(random_message(rng, channel))
                                                   for channel in CHANNELS for _ in range(2)])):
        _, (flit,) = first_flits(setup)
        add(name, 0xF, 1, flit.slots)

    def dr1(die):
        for _ in range(3):
            die.offers["request"].append(random_message(rng, "request"))
        for channel in ("response", "line"):
            for _ in range(2):
                die.offers[channel].append(random_message(rng, channel))
    _, (flit,) = first_flits(dr1, credit=(0, 128, 128))
    add("request_credit_zero", 0xF, 1, flit.slots)

    add("credit_only", 0xF, 1, placed([], credits=(8, 3, 0)))
    add("init_lowest_port", 0xF, 0, placed([], kind=1, sequence=0, credits=(128, 128, 128)))
    add("two_port_rank1", 0x3, 2, placed([(RESPONSE, random_message(rng, "response"))], sequence=2, mask=0x3))

    request = random_message(rng, "request")
    line, line_slots = line_contents(rng)
    add("null_gaps", 0xF, 1, placed([3, (REQUEST, request), 6] + line_slots))

    add("format_code_5", 0xF, 1, placed([(REQUEST, request), (5, 1)]))
    add("format_code_7", 0xF, 1, placed([(REQUEST, request), (7, 1)]))
    add("format_slot_15", 0xF, 1, placed([(REQUEST, request), 15, (REQUEST, request)]))
    add("format_three_requests", 0xF, 1, placed([(REQUEST, request)] * 3))
    add("format_three_responses", 0xF, 1, placed([(RESPONSE, 1), (RESPONSE, 2), (RESPONSE, 3)]))
    add("format_three_lines", 0xF, 1, placed(line_slots * 3))
    add("format_short_line", 0xF, 1, placed(line_slots[:4]))
    add("format_long_line", 0xF, 1, placed(line_slots + [(LINE_DATA, 1)]))
    add("format_orphan_data", 0xF, 1, placed([(LINE_DATA, 1)] + line_slots))
    add("format_init_not_empty", 0xF, 0, placed([(REQUEST, request)], kind=1, sequence=0))

    broken = list(line_slots)
    broken[3] = (LINE_DATA, broken[3][1] ^ (1 << 77))
    add("parity", 0xF, 1, placed(broken))
    add("sequence", 0xF, 1, placed([(REQUEST, request)], sequence=2, credits=(1, 0, 0)))
    add("init_sequence", 0xF, 0, placed([], kind=1, sequence=4))
    add("mask", 0xF, 1, placed([(REQUEST, request)], mask=0x7))
    return cases


def vector_text(command, name, port_set, expected, beats):
    result = check_flit(beats, port_set, expected)
    lines = ["# " + command,
             "# beats as bits 255:0, most significant digit first",
             "case %s" % name,
             "port_set %x" % port_set,
             "expected_sequence %d" % expected]
    for index, beat in enumerate(beats):
        lines.append("beat %d %064x" % (index, beat))
    lines.append("kind %s" % ("init" if result["kind"] else "data"))
    lines.append("credit %d %d %d" % result["credits"])
    width = {"request": 32, "response": 16, "line": 128}
    for channel in CHANNELS:
        for data in result["messages"][channel]:
            lines.append("%s %0*x" % (channel, width[channel], data))
    lines.append("errors %s" % (" ".join(result["errors"]) or "none"))
    return "\n".join(lines) + "\n"


def read_vector(path):
    record = {"beats": [], "messages": {channel: [] for channel in CHANNELS}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            key, _, value = line.strip().partition(" ")
            if key == "beat":
                record["beats"].append(int(value.split()[1], 16))
            elif key in CHANNELS:
                record["messages"][key].append(int(value, 16))
            elif key == "port_set":
                record[key] = int(value, 16)
            elif key == "expected_sequence":
                record[key] = int(value)
            elif key == "credit":
                record[key] = tuple(int(field) for field in value.split())
            elif key == "errors":
                record[key] = [] if value == "none" else value.split()
            elif key in ("case", "kind"):
                record[key] = value
            else:
                raise ValueError("%s: unparsed line %r" % (path, line))
    return record


def write_vectors(directory, command):
    os.makedirs(directory, exist_ok=True)
    names = []
    for name, port_set, expected, beats in vector_cases():
        with open(os.path.join(directory, name + ".txt"), "w") as handle:
            handle.write(vector_text(command, name, port_set, expected, beats))
        names.append(name)
    return names


# selftest

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, got, expected):
        if got == expected:
            self.passed += 1
            print("pass  %s: %s" % (name, got))
        else:
            self.failed += 1
            print("FAIL  %s: got %s, expected %s" % (name, got, expected))


def codes_of(flit):
    return "".join(str(code) for code in flit.codes[1:])


def layout_tests(tally):
    rng = random.Random(1)
    request = random_message(rng, "request")
    _, (flit,) = first_flits(lambda die: die.offers["request"].append(request))
    tally.check("lone request codes", codes_of(flit), "100000000000000")
    tally.check("lone request slot 0", hex(flit.slots[0]), "0x11e02")
    tally.check("lone request slot 1", flit.slots[1] == request, True)

    line = random_message(rng, "line")
    _, (flit,) = first_flits(lambda die: die.offers["line"].append(line))
    tally.check("lone line codes", codes_of(flit), "344440000000000")
    tally.check("lone line slot 0", hex(flit.slots[0]), "0x49231e02")
    tally.check("lone line header parity", flit.slots[1] == line_parity(line), True)
    tally.check("lone line data slots", flit.slots[2:6] == [(line >> (128 * k)) & SLOT_MASK for k in range(4)], True)

    def two_each(die):
        for _ in range(2):
            for channel in CHANNELS:
                die.offers[channel].append(random_message(rng, channel))
    die, (flit,) = first_flits(two_each)
    tally.check("full flit codes", codes_of(flit), "123444412344440")
    tally.check("full flit slot 0", decode_header(flit.slots[0])["codes"][15], NULL)
    tally.check("full flit close cycles", flit.close_edge - flit.place_edges[0], 1)

    def dr1(die):
        for _ in range(3):
            die.offers["request"].append(random_message(rng, "request"))
        for channel in ("response", "line"):
            for _ in range(2):
                die.offers[channel].append(random_message(rng, channel))
    die, flits = first_flits(dr1, count=4, credit=(0, 128, 128), cycles=80)
    tally.check("DR1 request credit 0 codes", [codes_of(flit) for flit in flits], ["234444234444000"])
    tally.check("DR1 requests left waiting", len(die.transmit_buffer["request"]), 3)

    def three_responses(die):
        for _ in range(3):
            die.offers["response"].append(random_message(rng, "response"))
    die, flits = first_flits(three_responses, count=4)
    tally.check("DR1 three responses codes", [codes_of(flit) for flit in flits],
                ["220000000000000", "200000000000000"])
    tally.check("DR1 three responses ports and sequence",
                [(flit.port, flit.sequence) for flit in flits], [(0, 1), (1, 2)])


def rate_tests(tally):
    rates, in_order, errors = throughput(0xF)
    tally.check("rate four ports", {channel: round(rate, 3) for channel, rate in rates.items()},
                {"request": 1.0, "response": 1.0, "line": 1.0})
    tally.check("rate four ports order and errors", (in_order, errors), (True, []))
    rates, in_order, errors = throughput(0xF, phase="late")
    tally.check("rate four ports late phase", {channel: round(rate, 3) for channel, rate in rates.items()},
                {"request": 1.0, "response": 1.0, "line": 1.0})
    rates, in_order, errors = throughput(0x3)
    tally.check("rate two ports", {channel: round(rate, 3) for channel, rate in rates.items()},
                {"request": 0.5, "response": 0.5, "line": 0.5})
    tally.check("rate two ports order and errors", (in_order, errors), (True, []))


def latency_tests(tally):
    # transmit, early and late pclk phase
    for depth, beat0, last in ((3, (7, 8), (9, 10)), (4, (8, 9), (10, 11)),
                               (5, (8, 9), (10, 11)), (6, (8, 9), (10, 11))):
        request_early = lone_latency("request", depth, "early")
        request_late = lone_latency("request", depth, "late")
        line_early = lone_latency("line", depth, "early")
        line_late = lone_latency("line", depth, "late")
        tally.check("lone request beat 0 depth %d" % depth,
                    (request_early["beat0"], request_late["beat0"]), beat0)
        tally.check("lone line last slot depth %d" % depth,
                    (line_early["last"], line_late["last"]), last)
    stages = lone_latency("request", 3, "early")
    tally.check("transmit stages grant, placed, beat 0 written",
                (stages["grant"], stages["placed"], stages["start"]), (2, 5, 6))

    # credit return, fdi input register to pool update
    for depth, expected in ((4, (6, 7)), (6, (6, 7))):
        early, _ = credit_latency(depth, "early")
        late, grant = credit_latency(depth, "late")
        tally.check("credit latency depth %d" % depth, (early, late), expected)
    tally.check("credit grant follows pool update", grant - late, 1)
    early, _ = credit_latency(3, "early")
    late, _ = credit_latency(3, "late")
    tally.check("credit latency depth 3", (early, late), (5, 6))


def inbound_tests(tally):
    near, far, _ = inbound_only()
    bare = [close for close in near.closes if close["bare"]]
    rate = sum(1 for edge, channel, _ in near.delivered if channel == "line" and 400 <= edge < 1200) / 800
    tally.check("DR3 inbound line rate", round(rate, 3), 1.0)
    tally.check("DR3 credit-only flits outstanding at most", near.credit_only_peak, 1)
    tally.check("DR3 credit-only flits only when due",
                all(max(close["pending"]) >= CREDIT_ONLY_COUNT or (close["age"] or 0) >= CREDIT_ONLY_TIMER
                    for close in bare), True)
    gaps = [later["open"] - earlier["open"] for earlier, later in zip(bare, bare[1:])]
    tally.check("DR3 credit-only spacing at least one flit time", min(gaps) >= BEATS, True)
    print("info  DR3 credit-only flits in 1200 cycles: %d, spacing %d to %d cycles"
          % (len(bare), min(gaps), max(gaps)))
    tally.check("DR3 message flits of the near die", [close for close in near.closes if not close["bare"]], [])
    worst = max(inbound_only(cycles=700, outbound_at=600 + offset)[2] for offset in range(16))
    tally.check("DR3 lone outbound line under inbound traffic within 13", worst <= 13, True)
    print("info  DR3 lone outbound line, worst last slot: E%d" % worst)

    tally.check("credit-only flit on the 32-cycle timer",
                [(close["age"], close["credits"]) for close in timer_case()], [(32, (0, 1, 0))])


def check_tests(tally):
    cases = {name: (port_set, expected, beats) for name, port_set, expected, beats in vector_cases()}
    want = {
        "lone_request": [], "lone_line": [], "full_flit": [], "request_credit_zero": [],
        "credit_only": [], "init_lowest_port": [], "two_port_rank1": [], "null_gaps": [],
        "format_code_5": ["format"], "format_code_7": ["format"], "format_slot_15": ["format"],
        "format_three_requests": ["format"], "format_three_responses": ["format"],
        "format_three_lines": ["format"], "format_short_line": ["format"], "format_long_line": ["format"],
        "format_orphan_data": ["format"], "format_init_not_empty": ["format"],
        "parity": ["parity"], "sequence": ["sequence"], "init_sequence": ["sequence"], "mask": ["mask"],
    }
    for name, errors in want.items():
        port_set, expected, beats = cases[name]
        tally.check("check %s" % name, check_flit(beats, port_set, expected)["errors"], errors)
    faults = {
        "format_code_5": "reserved code", "format_code_7": "reserved code", "format_slot_15": "slot 15 not null",
        "format_three_requests": "more than two requests", "format_three_responses": "more than two responses",
        "format_three_lines": "more than two line headers", "format_short_line": "short line",
        "format_long_line": "data without header", "format_orphan_data": "data without header",
        "format_init_not_empty": "init flit not empty",
    }
    for name, fault in faults.items():
        port_set, expected, beats = cases[name]
        tally.check("fault %s" % name, fault in check_flit(beats, port_set, expected)["faults"], True)
    slots = beats_to_slots(cases["format_code_5"][2])
    codes = decode_header(slots[0])["codes"]
    codes[2] = 6
    six = slots_to_beats(build_flit(0, 1, 0xF, codes, slots))
    tally.check("check format_code_6", check_flit(six, 0xF, 1)["errors"], ["format"])
    gapped = check_flit(cases["null_gaps"][2], 0xF, 1)["messages"]
    tally.check("null gaps messages", [len(gapped[channel]) for channel in CHANNELS], [1, 0, 1])

    # errors through the cycle model's receive side
    for name, error in (("parity", "parity"), ("sequence", "sequence"), ("mask", "mask")):
        die = Die()
        beats = cases[name][2]
        for now in range(1, 40):
            beats_in = [beats[now - 5] if 5 <= now < 5 + BEATS else None] + [None] * 3
            die.step(now, beats_in)
        found = [entry[2] for entry in die.errors]
        queued = die.queued[0] + len(die.receive[0].queue) + len(die.receive_buffer["request"])
        tally.check("receive side %s error" % name, (found, queued), ([error], 0))
        if name == "sequence":
            tally.check("credits of a flit in error still returned", die.pool[0], 129)


def vector_tests(tally):
    with tempfile.TemporaryDirectory() as directory:
        names = write_vectors(directory, "selftest")
        mismatches = []
        size = 0
        for name in names:
            path = os.path.join(directory, name + ".txt")
            size += os.path.getsize(path)
            record = read_vector(path)
            result = check_flit(record["beats"], record["port_set"], record["expected_sequence"])
            if (result["errors"], result["messages"], result["credits"]) != (
                    record["errors"], record["messages"], record["credit"]):
                mismatches.append(name)
        tally.check("vectors read back", mismatches, [])
        tally.check("vectors under 50 kB", size < 50000, True)


def selftest():
    tally = Tally()
    for section in (layout_tests, rate_tests, latency_tests, inbound_tests, check_tests, vector_tests):
        try:
            section(tally)
        except Exception as error:
            tally.failed += 1
            print("FAIL  %s stopped: %r" % (section.__name__, error))
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


def main():
    parser = argparse.ArgumentParser(description="reference model of packing, rotation and credits")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--vectors", metavar="DIR")
    options = parser.parse_args()
    if not options.selftest and not options.vectors:
        parser.error("give --selftest or --vectors DIR")
    status = 0
    if options.vectors:
        command = "generated by python3 model/d2d_reference.py --vectors " + options.vectors
        names = write_vectors(options.vectors, command)
        print("wrote %d vectors to %s" % (len(names), options.vectors))
    if options.selftest and not selftest():
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
