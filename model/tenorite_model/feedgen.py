from dataclasses import dataclass, field, replace

import numpy as np

from .book import apply_update, clear_row
from .feed import KIND_HEARTBEAT, MAX_MESSAGES, Message
from .market import Market

# 14 + 20 + 8 header bytes, 8 payload header, 4 FCS, 8 preamble, 12 gap
FRAME_OVERHEAD_BYTES = 74
CORE_CYCLE_NS = 32 / 3
TS_PER_CYCLE = 4 / 3


def wire_cycles(count):
    """Core cycles one frame of count messages occupies on a gigabit link."""
    return int((FRAME_OVERHEAD_BYTES + 32 * count) * 8 / CORE_CYCLE_NS + 0.999)


def arrival_ts(time):
    return int(time * TS_PER_CYCLE) & 0xFFFFFF


@dataclass
class Scenario:
    events: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    messages: list = field(default_factory=list)
    truth: dict = field(default_factory=dict)

    def truth_row(self, instrument, inst_seq):
        return list(self.truth[(instrument, inst_seq & 0xFFFFFFFF)])


@dataclass
class FeedOptions:
    messages: int = 2000
    instruments: int = 16
    session: int = 1
    start_chan: int = 1_000_000
    frame_sizes: tuple = (1, 1, 2, 3, 4, 8, 16, 45)
    idle_cycles: float = 300.0
    skew: tuple = (20, 400)
    loss_a: float = 0.0
    loss_b: float = 0.0
    loss_both: float = 0.0
    duplicate: float = 0.0
    heartbeat: float = 0.02
    unknown: float = 0.01
    high_instrument: float = 0.01
    new_sessions: tuple = ()
    silent_b_after: float = None
    b_offset: float = 0.0


def generate_feed(seed, options=None, **overrides):
    """Normalizer stream, its A and B copies as arbiter events, and the true books."""
    options = replace(options or FeedOptions(), **overrides)
    rng = np.random.default_rng(seed)
    market = Market(seed + 1, options.instruments, classes=False)
    scenario = Scenario()

    # normalizer messages
    session = options.session
    chan = options.start_chan
    changes = dict(options.new_sessions)
    stream = []
    for n in range(options.messages):
        if n in changes:
            session, chan = session + 1, changes[n]
        draw = rng.random()
        if draw < options.heartbeat:
            msg = Message(kind=KIND_HEARTBEAT, chan_seq=chan)
        elif draw < options.heartbeat + options.unknown:
            msg = Message(kind=int(rng.integers(4, 256)), chan_seq=chan,
                          instrument=int(rng.integers(0, 256)), inst_seq=int(rng.integers(0, 99)))
        elif draw < options.heartbeat + options.unknown + options.high_instrument:
            msg = Message(kind=1, chan_seq=chan, instrument=int(rng.integers(256, 65536)),
                          inst_seq=int(rng.integers(0, 99)), price=5, qty=5)
        else:
            msg = replace(market.message(), chan_seq=chan)
        stream.append((session, replace(msg, session=session)))
        chan += 1
    scenario.messages = [m for _, m in stream]

    # true books
    rows = {}
    for msg in scenario.messages:
        if msg.touches_book:
            row = rows.setdefault(msg.instrument, clear_row())
            apply_update(row, msg)
            scenario.truth[(msg.instrument, msg.inst_seq & 0xFFFFFFFF)] = list(row)

    # frames
    frames = []
    index = 0
    while index < len(stream):
        size = int(rng.choice(options.frame_sizes))
        size = max(1, min(size, MAX_MESSAGES, len(stream) - index))
        session = stream[index][0]
        chunk = []
        while len(chunk) < size and index < len(stream) and stream[index][0] == session:
            chunk.append(stream[index][1])
            index += 1
        frames.append((session, chunk))

    # a and b copies
    time_a = 0.0
    free_b = 0.0
    for session, chunk in frames:
        length = wire_cycles(len(chunk))
        time_a += length + rng.exponential(options.idle_cycles)
        end_a = int(time_a)
        end_b = max(int(time_a + options.b_offset + rng.uniform(*options.skew)),
                    int(free_b + length))
        free_b = end_b
        scenario.frames.append((end_a, session, chunk))
        draw = rng.random()
        lose_a = draw < options.loss_a
        lose_b = options.loss_a <= draw < options.loss_a + options.loss_b
        if options.loss_a + options.loss_b <= draw < options.loss_a + options.loss_b \
                + options.loss_both:
            lose_a = lose_b = True
        if options.silent_b_after is not None and end_b >= options.silent_b_after:
            lose_b = True
        for feed, end, lost in ((0, end_a, lose_a), (1, end_b, lose_b)):
            if lost:
                continue
            stamped = [replace(m, arrival_ts=arrival_ts(end), feed=feed) for m in chunk]
            scenario.events.append(("frame", end, feed, stamped))
            if rng.random() < options.duplicate:
                scenario.events.append(("frame", end + length, feed, stamped))
    scenario.events.sort(key=lambda e: e[1])
    return scenario
