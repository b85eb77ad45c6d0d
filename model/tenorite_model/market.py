import numpy as np

from .book import INSTRUMENTS, apply_update, clear_row
from .feed import KIND_CLEAR, KIND_LEVEL, KIND_TRADE, Message


class Market:
    """Random order-book activity for a set of instruments, as the normalizer would send it."""

    def __init__(self, seed, instruments=INSTRUMENTS, classes=True):
        self.rng = np.random.default_rng(seed)
        rng = self.rng
        self.instruments = instruments
        self.mid2 = [int(v) * 2 for v in rng.integers(500, 60000, instruments)]
        self.spread = [int(v) for v in rng.integers(1, 4, instruments)]
        self.size_scale = rng.uniform(4.5, 7.5, instruments)
        self.inst_seq = [int(v) for v in rng.integers(1, 1000, instruments)]
        self.classes = [int(v) for v in rng.integers(0, 256, instruments)] if classes \
            else [256] * instruments
        self.chan_seq = 1
        self._draws = np.empty(0)
        self._normals = np.empty(0)
        self._next = 0

    def _uniform(self):
        if self._next >= self._draws.size:
            self._draws = self.rng.random(65536)
            self._normals = self.rng.standard_normal(65536)
            self._next = 0
        self._next += 1
        return float(self._draws[self._next - 1])

    def _normal(self):
        self._uniform()
        return float(self._normals[self._next - 1])

    def _pick(self, choices, weights=None):
        draw = self._uniform()
        if weights is None:
            return choices[min(int(draw * len(choices)), len(choices) - 1)]
        for choice, weight in zip(choices, weights):
            if draw < weight:
                return choice
            draw -= weight
        return choices[-1]

    def _quantity(self, instrument, scale=0.0):
        value = np.exp(self.size_scale[instrument] + scale + 1.1 * self._normal())
        return int(min(max(value, 1), 30_000_000))

    def message(self, instrument=None):
        if instrument is None:
            instrument = min(int(self._uniform() * self.instruments), self.instruments - 1)
        draw = self._uniform()

        if draw < 0.3:
            step = self._pick((-2, -1, 0, 0, 1, 2))
            self.mid2[instrument] += 2 * step
            if self._uniform() < 0.1:
                self.spread[instrument] = self._pick((1, 2, 3, 4))

        half = self.spread[instrument]
        if draw < 0.002:
            kind, side, level, price, qty = KIND_CLEAR, self._pick((0, 1)), 0, 0, 0
        elif draw < 0.22:
            kind = KIND_TRADE
            side = self._pick((0, 1))
            level = 0
            price = (self.mid2[instrument] + (half if side == 0 else -half)) // 2
            price += self._pick((0, 0, 0, 1, -1))
            qty = self._quantity(instrument, -1.0)
        else:
            kind = KIND_LEVEL
            side = self._pick((0, 1))
            level = self._pick((0, 1, 2, 3), (0.45, 0.25, 0.18, 0.12))
            depth = level + self._pick((0, 1)) * level
            if side == 0:
                price = (self.mid2[instrument] - half) // 2 - depth
            else:
                price = (self.mid2[instrument] + half + 1) // 2 + depth
            qty = 0 if self._uniform() < 0.06 else self._quantity(instrument, 0.3 * level)

        chan_seq = self.chan_seq
        self.chan_seq += 1
        inst_seq = self.inst_seq[instrument]
        self.inst_seq[instrument] = (inst_seq + 1) & 0xFFFFFFFF
        return Message(kind=kind, chan_seq=chan_seq, instrument=instrument, inst_seq=inst_seq,
                       price=price, qty=qty, side=side, level=level)


def generate_rows(seed, count, instruments=INSTRUMENTS, warmup=20):
    """Rows as evaluated after each update: (rows (count, 32) int64, instruments (count,))."""
    market = Market(seed, instruments)
    rows = [clear_row(market.classes[i]) for i in range(instruments)]
    for _ in range(warmup):
        for instrument in range(instruments):
            apply_update(rows[instrument], market.message(instrument))
    out = np.empty((count, 32), dtype=np.int64)
    which = np.empty(count, dtype=np.int64)
    for n in range(count):
        msg = market.message()
        row = rows[msg.instrument]
        apply_update(row, msg)
        out[n] = row
        which[n] = msg.instrument
    return out, which
