import copy
import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import image as im  # noqa: E402
from tenorite_model.features import MISSING  # noqa: E402

TREES, LANES = 560, 35
SPLIT_BASE, KIND_BASE, DATA_HI = 0x100000, 0x104000, 0x000003
TRIGGER_BASE, BASE_SCORE, TREE_COUNT = 0x110000, 0x110200, 0x110201
NODE_BASE, LEAF_BASE = 0x120000, 0x130000
WINDOW = 0x8000
QUARTER = 16384

MISSING_ROW = [MISSING] * 64
ROWS = np.array([[0] * 64, MISSING_ROW, [32767] * 64, [-32767] * 64])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def valid_image(tree_count):
    image = im.Image()
    image.triggers[:, 0] = 1
    image.triggers[:, 1] = -1
    image.tree_count = tree_count
    return image


def counted_image():
    # padding nodes walk every row to leaf 0, so tree t adds t + 1
    image = valid_image(TREES)
    for tree in range(TREES):
        image.leaves[tree, 0] = tree + 1
        image.leaves[tree, 1:] = -7
    image.base = 1000
    return image


def random_image(seed, tree_count, zero_trees=()):
    generator = np.random.default_rng(seed)
    image = valid_image(tree_count)
    for feature in range(64):
        count = int(generator.integers(0, 255))
        image.split[feature, :count] = np.sort(generator.choice(65534, count, replace=False) - 32767)
    image.nodes[:] = generator.integers(0, 1 << 36, image.nodes.shape, dtype=np.int64)
    image.nodes[:, 0] = 0
    image.leaves[:] = generator.integers(-(1 << 17), 1 << 17, image.leaves.shape)
    image.leaves[:, 0] |= 1
    for tree in zero_trees:
        image.leaves[tree] = 0
    image.base = int(generator.integers(-(1 << 20), 1 << 20))
    return image


def window_entry(address):
    """(kind, tree, index) of a node or leaf address, None for any other item."""
    for kind, base in (("node", NODE_BASE), ("leaf", LEAF_BASE)):
        if base <= address < base + WINDOW:
            offset = address - base
            return kind, 16 * (offset >> 9) + (offset >> 5 & 15), offset & 31
    return None


def tree_entries(writes):
    """Node words (with DATA_HI) and leaves written, keyed by (kind, tree, index)."""
    entries = {}
    data_hi = 0
    for address, data in writes:
        if address == DATA_HI:
            data_hi = data
            continue
        entry = window_entry(address)
        if entry is not None:
            assert entry not in entries, f"{address:06x} written twice"
            entries[entry] = data_hi << 32 | data if entry[0] == "node" else data
    return entries


def full_tree_keys(trees):
    keys = set()
    for tree in trees:
        keys |= {("node", tree, node) for node in range(1, 32)}
        keys |= {("leaf", tree, leaf) for leaf in range(32)}
    return keys


class Bank:
    """One bank's RAM contents, all zero after configuration and never cleared."""

    def __init__(self):
        self.contents = {}
        self.data_hi = 0

    def load(self, writes):
        for address, data in writes:
            if address == DATA_HI:
                self.data_hi = data & 0xF
            elif window_entry(address) is not None and window_entry(address)[0] == "node":
                self.contents[address] = self.data_hi << 32 | data
            else:
                self.contents[address] = data

    def image(self):
        """The image the scorer reads from this bank, with the bank's own tree count."""
        read = self.contents.get
        image = im.Image(split=np.zeros((64, 256), dtype=np.int64),
                         nodes=np.zeros((TREES, 32), dtype=np.int64))
        for feature in range(64):
            image.categorical[feature] = bool(read(KIND_BASE + feature, 0) & 1)
            for slot in range(256):
                value = read(SPLIT_BASE + 256 * feature + slot, 0) & 0xFFFF
                image.split[feature, slot] = value if image.categorical[feature] \
                    else signed(value, 16)
        for tree in range(TREES):
            lane, local = divmod(tree, 16)
            for index in range(32):
                offset = 512 * lane + 32 * local + index
                if index:
                    image.nodes[tree, index] = read(NODE_BASE + offset, 0)
                image.leaves[tree, index] = signed(read(LEAF_BASE + offset, 0), 18)
        for instrument in range(256):
            for which in range(2):
                image.triggers[instrument, which] = signed(
                    read(TRIGGER_BASE + 2 * instrument + which, 0), 28)
        image.base = signed(read(BASE_SCORE, 0), 28)
        image.tree_count = read(TREE_COUNT, 0) & 0x3FF
        return image


# sizes

def test_sizes_and_windows():
    assert (im.TREES, im.LANES, im.TREES_PER_LANE) == (TREES, LANES, 16)
    assert (im.NODE_BASE, im.LEAF_BASE, im.TREE_COUNT) == (NODE_BASE, LEAF_BASE, TREE_COUNT)
    assert im.MW_COUNT == 6
    assert im.Image().nodes.shape == (TREES, 32) and im.Image().leaves.shape == (TREES, 32)


# tree count in scoring

@pytest.mark.parametrize("count", [560, 545, 512, 17, 1])
def test_trees_at_or_above_the_count_add_nothing(count):
    image = counted_image()
    image.tree_count = count
    expected = 1000 + count * (count + 1) // 2
    assert list(image.score_many(ROWS)) == [expected] * len(ROWS)


def test_trees_from_512_follow_the_count():
    image = counted_image()
    scores = {}
    for count in (512, 545, 560):
        image.tree_count = count
        scores[count] = image.score(MISSING_ROW)
    assert scores[512] == 1000 + sum(range(1, 513))
    assert scores[545] - scores[512] == sum(range(513, 546))
    assert scores[560] - scores[545] == sum(range(546, 561))


# image check

@pytest.mark.parametrize("count, passes", [(0, False), (1, True), (512, True), (560, True),
                                           (561, False), (1072, False), (0x80000001, False)])
def test_check_takes_counts_from_1_to_560(count, passes):
    problems = valid_image(count).check()
    assert len(problems) == (0 if passes else 1), problems


# register writer

@pytest.mark.parametrize("count", [512, 545, 560])
def test_writer_covers_every_tree_below_the_count(count):
    zero_trees = [3, 100, 511, 520, 544, 559]
    image = random_image(count, count, zero_trees)
    writes = image.register_writes(fresh_bank=False)
    entries = tree_entries(writes)
    assert set(entries) == full_tree_keys(range(count))
    for (kind, tree, index), data in entries.items():
        if kind == "node":
            assert data == image.nodes[tree, index]
        else:
            assert signed(data, 18) == image.leaves[tree, index]
    if count == 512:
        assert max(tree for _, tree, _ in entries) < 512


@pytest.mark.parametrize("fresh", [False, True])
def test_writer_uses_only_the_new_windows(fresh):
    image = random_image(7, 545, [0, 530])
    writes = image.register_writes(fresh_bank=fresh)
    allowed = {DATA_HI, BASE_SCORE, TREE_COUNT}
    for address, _ in writes:
        if address in allowed or SPLIT_BASE <= address < SPLIT_BASE + 64 * 256 \
                or KIND_BASE <= address < KIND_BASE + 64 \
                or TRIGGER_BASE <= address < TRIGGER_BASE + 512:
            continue
        entry = window_entry(address)
        assert entry is not None, f"{address:06x} outside the image items"
        assert entry[1] < 545
    assert not any(0x108000 <= address < 0x110000 for address, _ in writes)
    assert [data for address, data in writes if address == TREE_COUNT] == [545]


def test_fresh_writer_skips_only_zero_trees():
    zero_trees = [3, 100, 511, 520, 544, 559]
    image = random_image(11, 545, zero_trees)
    writes = image.register_writes(fresh_bank=True)
    written = {tree for _, tree, _ in tree_entries(writes)}
    assert set(tree_entries(writes)) == full_tree_keys(written)
    assert written == set(range(545)) - set(zero_trees)
    bank = Bank()
    bank.load(writes)
    assert list(bank.image().score_many(ROWS)) == list(image.score_many(ROWS))


def test_count_reaches_the_scorer_as_a_model_write():
    image = valid_image(545)
    assert (im.MW_COUNT, 0, 545) in image.model_writes()
    assert list(im.to_model_writes([(TREE_COUNT, 1072)])) == [(im.MW_COUNT, 0, 48)]


# review case G1: three images in turn into one bank

def g1_images():
    # a missing feature 0 walks tree 545 of the first image to leaf 7, every other value
    # to leaf 0
    common = random_image(21, TREES)
    first = copy.deepcopy(common)
    for node in range(1, 32):
        first.nodes[545, node] = im.node_word(0, missing_right=node >= 4, index=255)
    first.leaves[545] = 0
    first.leaves[545, 7] = QUARTER
    second = random_image(22, 512)
    third = copy.deepcopy(common)
    third.nodes[545] = 0
    third.leaves[545] = 0
    return first, second, third


def test_g1_missing_row_walks_tree_545_to_leaf_7():
    first, _, third = g1_images()
    assert first.leaf_indices(first.bin_codes([MISSING_ROW]))[0, 545] == 7
    assert first.score(MISSING_ROW) - third.score(MISSING_ROW) == QUARTER


def test_g1_writer_rule_scores_the_third_image():
    first, second, third = g1_images()
    bank = Bank()
    bank.load(first.register_writes(fresh_bank=True))
    bank.load(second.register_writes(fresh_bank=False))
    assert list(bank.image().score_many(ROWS)) == list(second.score_many(ROWS))
    bank.load(third.register_writes(fresh_bank=False))
    assert bank.image().tree_count == 560
    assert list(bank.image().score_many(ROWS)) == list(third.score_many(ROWS))


def test_g1_skipping_zero_trees_in_a_used_bank_scores_a_quarter_high():
    first, second, third = g1_images()
    bank = Bank()
    for image in (first, second, third):
        bank.load(image.register_writes(fresh_bank=True))
    assert bank.image().score(MISSING_ROW) - third.score(MISSING_ROW) == QUARTER


def test_g1_random_rows():
    first, second, third = g1_images()
    rng = random.Random(5)
    rows = np.array([[rng.choice([MISSING, rng.randrange(-32767, 32768)]) for _ in range(64)]
                     for _ in range(200)])
    bank = Bank()
    bank.load(first.register_writes(fresh_bank=True))
    bank.load(second.register_writes(fresh_bank=False))
    bank.load(third.register_writes(fresh_bank=False))
    assert list(bank.image().score_many(rows)) == list(third.score_many(rows))
