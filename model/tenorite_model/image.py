import struct
import zlib
from dataclasses import dataclass, field

import numpy as np

from .features import FEATURES, MISSING

TREES = 560
LANES = 35
TREES_PER_LANE = 16
DEPTH = 5
NODES = 32
LEAVES = 32
SLOTS = 256
CLASSES = 28
CLASS_NONE = 28
CODE_MISSING = 0x100
TABLE_PAD = 0x7FFF
PAD_INDEX = 255
INSTRUMENTS = 256

LEAF_MIN, LEAF_MAX = -(1 << 17), (1 << 17) - 1
SCORE_MIN, SCORE_MAX = -(1 << 27), (1 << 27) - 1
SCORE_LSB = 2.0 ** -16

# register window
SPLIT_BASE = 0x100000
KIND_BASE = 0x104000
NODE_BASE = 0x120000
LEAF_BASE = 0x130000
LANE_SPAN = 512
TRIGGER_BASE = 0x110000
BASE_SCORE = 0x110200
TREE_COUNT = 0x110201
DATA_HI = 0x000003

# model write targets
MW_SPLIT, MW_KIND, MW_NODE, MW_LEAF, MW_TRIGGER, MW_BASE, MW_COUNT = range(7)
COUNT_MASK = 0x3FF


def node_word(feature, categorical=False, missing_right=False, index=0, left_set=0):
    if categorical:
        payload = left_set & ((1 << CLASSES) - 1)
    else:
        payload = index & 0xFF
    return (int(categorical) << 35) | (int(missing_right) << 34) | ((feature & 63) << 28) | payload


PAD_NODE = node_word(0, index=PAD_INDEX)


def decode_node(word):
    return dict(categorical=bool(word >> 35 & 1), missing_right=bool(word >> 34 & 1),
                feature=(word >> 28) & 63, payload=word & 0xFFFFFFF)


def sat28(value):
    return max(SCORE_MIN, min(SCORE_MAX, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Image:
    split: np.ndarray = field(default_factory=lambda: np.full((FEATURES, SLOTS), TABLE_PAD,
                                                              dtype=np.int64))
    categorical: np.ndarray = field(default_factory=lambda: np.zeros(FEATURES, dtype=bool))
    nodes: np.ndarray = field(default_factory=lambda: np.full((TREES, NODES), PAD_NODE,
                                                              dtype=np.int64))
    leaves: np.ndarray = field(default_factory=lambda: np.zeros((TREES, LEAVES),
                                                                dtype=np.int64))
    triggers: np.ndarray = field(default_factory=lambda: np.zeros((INSTRUMENTS, 2),
                                                                  dtype=np.int64))
    base: int = 0
    tree_count: int = TREES
    split_values: list = None
    category_classes: dict = None

    def __post_init__(self):
        self.nodes[:, 0] = 0

    # checks the loader also makes

    def check(self):
        problems = []
        for feature in range(FEATURES):
            table = self.split[feature]
            if self.categorical[feature]:
                if table.min() < 0 or table.max() > CLASS_NONE:
                    problems.append(f"feature {feature}: class outside 0..{CLASS_NONE}")
            elif np.any(np.diff(table[:SLOTS - 1]) < 0) or table.min() < -32767 \
                    or table.max() > 32767:
                problems.append(f"feature {feature}: split table not ascending in range")
        if self.leaves.min() < LEAF_MIN or self.leaves.max() > LEAF_MAX:
            problems.append("leaf outside 18 bits")
        if not SCORE_MIN <= self.base <= SCORE_MAX:
            problems.append("base outside 28 bits")
        if self.triggers.min() < SCORE_MIN or self.triggers.max() > SCORE_MAX:
            problems.append("trigger outside 28 bits")
        if np.any(self.triggers[:, 0] <= self.triggers[:, 1]):
            problems.append("buy trigger not above sell trigger")
        if not 1 <= self.tree_count <= TREES:
            problems.append(f"tree count outside 1..{TREES}")
        return problems

    # binning and scoring

    def bin_codes(self, values):
        """9-bit bin codes for an (N, 64) array of fixed-point features."""
        values = np.atleast_2d(np.asarray(values, dtype=np.int64))
        count = values.shape[0]
        codes = np.empty_like(values)
        for feature in range(FEATURES):
            x = values[:, feature]
            table = self.split[feature]
            if self.categorical[feature]:
                inside = (x >= 0) & (x <= 255)
                codes[:, feature] = np.where(inside, table[np.clip(x, 0, 255)], CODE_MISSING)
                continue
            position = np.zeros(count, dtype=np.int64)
            for step in range(7, -1, -1):
                probe = table[position + (1 << step) - 1]
                position = np.where(probe <= x, position + (1 << step), position)
            codes[:, feature] = np.where(x == MISSING, CODE_MISSING, position)
        return codes

    def leaf_indices(self, codes):
        """(N, trees) leaf index reached in every tree."""
        codes = np.atleast_2d(codes)
        count = codes.shape[0]
        rows = np.arange(count)
        out = np.empty((count, TREES), dtype=np.int64)
        for tree in range(TREES):
            words = self.nodes[tree]
            node = np.ones(count, dtype=np.int64)
            for _ in range(DEPTH):
                word = words[node]
                feature = (word >> 28) & 63
                code = codes[rows, feature]
                payload = word & 0xFFFFFFF
                categorical = (word >> 35) & 1
                missing_right = (word >> 34) & 1
                numeric_left = (code & 0xFF) <= (payload & 0xFF)
                category_left = ((payload >> np.minimum(code & 0xFF, 31)) & 1) == 1
                category_left &= (code & 0xFF) < CLASSES
                left = np.where(categorical == 1, category_left, numeric_left)
                right = np.where(code & CODE_MISSING, missing_right == 1, ~left)
                node = 2 * node + right.astype(np.int64)
            out[:, tree] = node - NODES
        return out

    def used_trees(self):
        # the scorer keeps bits 9:0 of the count item, as the loader forwards them
        return np.arange(TREES) < (self.tree_count & COUNT_MASK)

    def score_codes(self, codes):
        leaves = self.leaves[np.arange(TREES), self.leaf_indices(codes)] * self.used_trees()
        lanes = leaves.reshape(-1, LANES, TREES_PER_LANE).sum(axis=2)
        return np.clip(self.base + lanes.sum(axis=1), SCORE_MIN, SCORE_MAX)

    def score_many(self, values):
        return self.score_codes(self.bin_codes(values))

    def score(self, values):
        return int(self.score_many(np.asarray([values]))[0])

    def bins(self, values):
        return [int(c) for c in self.bin_codes(np.asarray([values]))[0]]

    def decide(self, score, instrument):
        buy, sell = self.triggers[instrument]
        return score >= buy, score <= sell

    # register writes

    def register_writes(self, fresh_bank=False):
        """Every item of the image in window order.

        fresh_bank skips trees whose leaves are all zero, which is allowed only for the
        first image into a bank after configuration.
        """
        writes = []
        for feature in range(FEATURES):
            for slot in range(SLOTS):
                writes.append((SPLIT_BASE + feature * SLOTS + slot,
                               int(self.split[feature, slot]) & 0xFFFF))
        for feature in range(FEATURES):
            writes.append((KIND_BASE + feature, int(self.categorical[feature])))
        trees = [t for t in range(min(max(self.tree_count, 0), TREES))
                 if not (fresh_bank and not np.any(self.leaves[t]))]
        data_hi = None
        for tree in trees:
            lane, local = divmod(tree, TREES_PER_LANE)
            for node in range(1, NODES):
                word = int(self.nodes[tree, node])
                if word >> 32 != data_hi:
                    data_hi = word >> 32
                    writes.append((DATA_HI, data_hi))
                writes.append((NODE_BASE + lane * LANE_SPAN + local * NODES + node,
                               word & 0xFFFFFFFF))
        for tree in trees:
            lane, local = divmod(tree, TREES_PER_LANE)
            for leaf in range(LEAVES):
                writes.append((LEAF_BASE + lane * LANE_SPAN + local * LEAVES + leaf,
                               int(self.leaves[tree, leaf]) & 0x3FFFF))
        for instrument in range(INSTRUMENTS):
            for which in range(2):
                writes.append((TRIGGER_BASE + instrument * 2 + which,
                               int(self.triggers[instrument, which]) & 0xFFFFFFF))
        writes.append((BASE_SCORE, self.base & 0xFFFFFFF))
        writes.append((TREE_COUNT, self.tree_count & 0xFFFFFFFF))
        return writes

    def model_writes(self, fresh_bank=False):
        """The same image as (mw_target, mw_addr, mw_data) on the model write port."""
        return list(to_model_writes(self.register_writes(fresh_bank)))


def to_model_writes(register_writes):
    data_hi = 0
    for address, data in register_writes:
        if address == DATA_HI:
            data_hi = data & 0xF
        elif SPLIT_BASE <= address < KIND_BASE:
            yield MW_SPLIT, address - SPLIT_BASE, data & 0xFFFF
        elif KIND_BASE <= address < KIND_BASE + FEATURES:
            yield MW_KIND, address - KIND_BASE, data & 1
        elif NODE_BASE <= address < NODE_BASE + LANES * LANE_SPAN:
            yield MW_NODE, address - NODE_BASE, (data_hi << 32) | data
        elif LEAF_BASE <= address < LEAF_BASE + LANES * LANE_SPAN:
            yield MW_LEAF, address - LEAF_BASE, data & 0x3FFFF
        elif TRIGGER_BASE <= address < BASE_SCORE:
            yield MW_TRIGGER, address - TRIGGER_BASE, data & 0xFFFFFFF
        elif address == BASE_SCORE:
            yield MW_BASE, 0, data & 0xFFFFFFF
        elif address == TREE_COUNT:
            yield MW_COUNT, 0, data & COUNT_MASK


def image_from_writes(register_writes):
    """Rebuild an Image from register writes, starting from an all-zero bank.

    tree_count is the whole value of the last count item, as the image check sees it,
    or 0 when there is none.
    """
    image = Image(split=np.zeros((FEATURES, SLOTS), dtype=np.int64),
                  nodes=np.zeros((TREES, NODES), dtype=np.int64), tree_count=0)
    for target, address, data in to_model_writes(register_writes):
        if target == MW_SPLIT:
            feature, slot = divmod(address, SLOTS)
            image.split[feature, slot] = data
        elif target == MW_KIND:
            image.categorical[address] = bool(data)
        elif target in (MW_NODE, MW_LEAF):
            lane, rest = divmod(address, LANE_SPAN)
            local, item = divmod(rest, NODES)
            tree = lane * TREES_PER_LANE + local
            if target == MW_NODE:
                image.nodes[tree, item] = data
            else:
                image.leaves[tree, item] = to_signed(data, 18)
        elif target == MW_TRIGGER:
            instrument, which = divmod(address, 2)
            image.triggers[instrument, which] = to_signed(data, 28)
        elif target == MW_BASE:
            image.base = to_signed(data, 28)
    for address, data in register_writes:
        if address == TREE_COUNT:
            image.tree_count = data & 0xFFFFFFFF
    for feature in range(FEATURES):
        if not image.categorical[feature]:
            image.split[feature] = [to_signed(int(v), 16) for v in image.split[feature]]
    return image


def image_check(register_writes):
    """CRC-32 (IEEE) over every write in order, each as 3 address and 4 data bytes, big-endian."""
    crc = 0
    for address, data in register_writes:
        crc = zlib.crc32(struct.pack(">I", address & 0xFFFFFF)[1:] + struct.pack(">I", data & 0xFFFFFFFF), crc)
    return crc & 0xFFFFFFFF


def unbinned_score(image, split_values, values):
    """Fixed-point score comparing features with split values directly (no bin codes).

    split_values[tree][node] is the numeric split value or None for categorical and padding.
    """
    values = np.atleast_2d(np.asarray(values, dtype=np.int64))
    count = values.shape[0]
    total = np.zeros(count, dtype=np.int64)
    codes = image.bin_codes(values)
    rows = np.arange(count)
    for tree in np.nonzero(image.used_trees())[0]:
        node = np.ones(count, dtype=np.int64)
        for _ in range(DEPTH):
            word = image.nodes[tree][node]
            feature = (word >> 28) & 63
            x = values[rows, feature]
            payload = word & 0xFFFFFFF
            threshold = np.array([split_values[tree][n] if split_values[tree][n] is not None
                                  else 32768 for n in range(NODES)])[node]
            categorical = (word >> 35) & 1
            code = codes[rows, feature]
            category_left = ((payload >> np.minimum(code & 0xFF, 31)) & 1) == 1
            category_left &= (code & 0xFF) < CLASSES
            left = np.where(categorical == 1, category_left, x < threshold)
            missing = np.where(categorical == 1, code & CODE_MISSING, x == MISSING) != 0
            right = np.where(missing, ((word >> 34) & 1) == 1, ~left)
            node = 2 * node + right.astype(np.int64)
        total += image.leaves[tree][node - NODES]
    return np.clip(image.base + total, SCORE_MIN, SCORE_MAX)
