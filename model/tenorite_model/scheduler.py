from collections import deque

TOKEN_PERIOD = 187
TOKENS_HELD = 2


class Scheduler:
    """Pending bit per instrument, a queue in request order and a token bucket.

    Time is in core cycles from reset. A token is added at every multiple of the
    period and is lost when two are already held.
    """

    def __init__(self, period=TOKEN_PERIOD, held=TOKENS_HELD, initial=TOKENS_HELD,
                 stage_cycles=0):
        self.period = period
        self.held = held
        self.tokens = initial
        self.stage_cycles = stage_cycles
        self.stage_free = 0
        self.time = 0
        self.next_tick = period
        self.queue = deque()
        self.pending = set()
        self.eval_no = 0
        self.admissions = []
        self.conflated_per_instrument = [0] * 256
        self.counters = dict(requests=0, conflated=0, admitted=0, tokens_lost=0)

    def _admit(self, time):
        while self.queue and self.tokens and time >= self.stage_free:
            instrument = self.queue.popleft()
            self.pending.discard(instrument)
            self.tokens -= 1
            self.stage_free = time + self.stage_cycles
            self.admissions.append((time, instrument, self.eval_no))
            self.eval_no = (self.eval_no + 1) & 0xFFFFFFFF
            self.counters["admitted"] += 1

    def advance(self, time):
        """Move to time, admitting on every token and free stage on the way."""
        while True:
            events = [self.next_tick]
            if self.queue and self.tokens and self.stage_free > self.time:
                events.append(self.stage_free)
            now = min(events)
            if now > time:
                break
            self.time = now
            if now == self.next_tick:
                if self.tokens < self.held:
                    self.tokens += 1
                else:
                    self.counters["tokens_lost"] += 1
                self.next_tick += self.period
            self._admit(now)
        self.time = max(self.time, time)
        self._admit(self.time)

    def request(self, time, instrument):
        self.advance(time)
        self.counters["requests"] += 1
        if instrument in self.pending:
            self.counters["conflated"] += 1
            self.conflated_per_instrument[instrument] += 1
        else:
            self.pending.add(instrument)
            self.queue.append(instrument)
        self._admit(self.time)

    def take_admissions(self):
        admissions, self.admissions = self.admissions, []
        return admissions
