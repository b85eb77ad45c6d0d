import bisect
from collections import deque

GAP_WINDOW = 1875
FIFO_MESSAGES = 170
SESSION_MASK = 0xFFFF


def session_newer(a, b):
    return 0 < ((a - b) & SESSION_MASK) < 0x8000


class Arbiter:
    """A/B arbiter on message arrival times in core cycles.

    deliver() a frame's messages to a feed FIFO, link() a feed down or up, and advance()
    the clock. Passed messages and session restarts collect in self.output as
    ("message", time, msg) and ("restart", time, session).
    """

    def __init__(self, window=GAP_WINDOW, depth=FIFO_MESSAGES):
        self.window = window
        self.depth = depth
        self.fifo = [deque(), deque()]
        self.up = [True, True]
        self.timed_out = [False, False]
        self.expected = None
        self.session = None
        self.history_time = []
        self.history_value = []
        self.wait = None
        self.time = 0
        self.output = []
        self.counters = dict(duplicates_a=0, duplicates_b=0, unrecovered=0, gap_waits=0,
                             timeouts=0, session_restarts=0, old_session=0, overflow_a=0,
                             overflow_b=0, dropped_down=0)

    # inputs

    def deliver(self, time, feed, messages):
        self.advance(time)
        if not self.up[feed]:
            self.counters["dropped_down"] += len(messages)
            return False
        if len(self.fifo[feed]) + len(messages) > self.depth:
            self.counters["overflow_" + "ab"[feed]] += 1
            return False
        self.fifo[feed].extend(m.on_feed(feed) for m in messages)
        self.advance(time)
        return True

    def link(self, time, feed, up):
        self.advance(time)
        self.up[feed] = up
        if not up:
            self.fifo[feed].clear()
        self.advance(time)

    def deadline(self):
        if self.wait is None:
            return None
        return self.wait[1] + self.window

    def advance(self, time):
        """Run the arbiter up to time, taking every timeout that falls due on the way."""
        while True:
            due = self.deadline()
            if due is None or due > time:
                break
            self._step(max(due, self.time))
        self._step(max(time, self.time))

    def flush(self):
        """Let every pending wait time out (end of a scenario)."""
        while self.deadline() is not None:
            self._step(self.deadline())

    # rules

    def _set_expected(self, time, value):
        self.expected = value
        self.history_time.append(time)
        self.history_value.append(value)

    def expected_at(self, time):
        index = bisect.bisect_right(self.history_time, time) - 1
        return self.history_value[max(index, 0)]

    def _heard(self, time, feed, msg):
        if self.timed_out[feed] and msg.chan_seq >= self.expected_at(time - self.window):
            self.timed_out[feed] = False

    def _restart(self, time, msg):
        if self.session is not None:
            self.counters["session_restarts"] += 1
            self.output.append(("restart", time, msg.session))
        self.session = msg.session
        self.history_time, self.history_value = [], []
        self._set_expected(time, msg.chan_seq)
        self.wait = None

    def _step(self, time):
        self.time = time
        while True:
            heads = [f[0] if f else None for f in self.fifo]

            acted = False
            for feed, head in enumerate(heads):
                if head is None:
                    continue
                if self.session is None or session_newer(head.session, self.session):
                    self._restart(time, head)
                    acted = True
                    break
                if head.session != self.session:
                    self.fifo[feed].popleft()
                    self.counters["old_session"] += 1
                    acted = True
                    break
            if acted:
                continue

            if heads == [None, None]:
                self.wait = None
                return

            for feed, head in enumerate(heads):
                if head is not None and head.chan_seq < self.expected:
                    self.fifo[feed].popleft()
                    self.counters["duplicates_" + "ab"[feed]] += 1
                    self._heard(time, feed, head)
                    acted = True
                    break
            if acted:
                continue

            for feed, head in enumerate(heads):
                if head is not None and head.chan_seq == self.expected:
                    self.fifo[feed].popleft()
                    self._heard(time, feed, head)
                    self.output.append(("message", time, head))
                    self._set_expected(time, self.expected + 1)
                    self.wait = None
                    acted = True
                    break
            if acted:
                continue

            if None not in heads:
                self.counters["unrecovered"] += 1
                self._set_expected(time, min(h.chan_seq for h in heads))
                self.wait = None
                continue

            feed = 0 if heads[0] is not None else 1
            other = 1 - feed
            if not self.up[other] or self.timed_out[other]:
                self.counters["unrecovered"] += 1
                self._set_expected(time, heads[feed].chan_seq)
                self.wait = None
                continue
            if self.wait is None or self.wait[2] != self.expected:
                self.wait = (other, time, self.expected)
                self.counters["gap_waits"] += 1
            if time - self.wait[1] >= self.window:
                self.counters["timeouts"] += 1
                self.counters["unrecovered"] += 1
                self.timed_out[other] = True
                self._set_expected(time, heads[feed].chan_seq)
                self.wait = None
                continue
            return

    def passed(self):
        return [entry[2] for entry in self.output if entry[0] == "message"]


def arbitrate(events, window=GAP_WINDOW, depth=FIFO_MESSAGES):
    """Run a list of events in time order.

    Events: ("frame", time, feed, messages), ("link", time, feed, up).
    Returns the Arbiter after every wait has been resolved.
    """
    arbiter = Arbiter(window, depth)
    for event in sorted(events, key=lambda e: e[1]):
        if event[0] == "frame":
            arbiter.deliver(event[1], event[2], event[3])
        else:
            arbiter.link(event[1], event[2], event[3])
    arbiter.flush()
    return arbiter
