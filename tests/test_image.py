import pathlib
import random
import struct
import sys
import zlib

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import image as im  # noqa: E402
from tenorite_model.compiler import compile_ensemble  # noqa: E402
from tenorite_model.ensemble import generate_ensemble, threshold_pool  # noqa: E402
from tenorite_model.features import MISSING  # noqa: E402


@pytest.fixture(scope="module")
def pool():
    return threshold_pool(count=4000)


@pytest.fixture(scope="module")
def small_image(pool):
    triggers = [(0.2 + i / 1000, -0.2 - i / 1000) for i in range(256)]
    return compile_ensemble(generate_ensemble(3, n_trees=40, pool=pool), triggers)


def test_node_word_fields():
    word = im.node_word(45, categorical=True, missing_right=True, left_set=0xFFFFFFFF)
    assert word >> 35 == 1 and word >> 34 & 1 == 1 and (word >> 28) & 63 == 45
    assert word & 0xFFFFFFF == 0xFFFFFFF
    assert im.decode_node(word) == dict(categorical=True, missing_right=True, feature=45,
                                        payload=0xFFFFFFF)
    assert im.node_word(63, index=300) & 0xFFFFFFF == 300 & 0xFF
    assert im.PAD_NODE == 255


def test_binary_search_counts_slots():
    rng = random.Random(1)
    image = im.Image()
    for feature in range(64):
        count = rng.choice([0, 1, 2, 100, 254, 255])
        values = sorted(rng.sample(range(-32767, 32768), count))
        image.split[feature, :count] = values
    values = np.array([[rng.choice([rng.randrange(-32767, 32768), 32767, -32767, MISSING])
                        for _ in range(64)] for _ in range(300)])
    codes = image.bin_codes(values)
    for row, code_row in zip(values, codes):
        for feature in range(64):
            if row[feature] == MISSING:
                assert code_row[feature] == 0x100
            else:
                table = image.split[feature, :255]
                assert code_row[feature] == int(np.sum(table <= row[feature]))


def test_numeric_node_goes_left_below_split_value():
    image = im.Image()
    image.split[3, :3] = [-10, 0, 7]
    for x, code in [(-11, 0), (-10, 1), (6, 2), (7, 3), (32767, 255)]:
        values = [0] * 64
        values[3] = x
        assert image.bins(values)[3] == code
        for index, split in enumerate([-10, 0, 7]):
            assert (code <= index) == (x < split)


def test_categorical_codes():
    image = im.Image()
    image.categorical[60] = True
    image.split[60, :] = 28
    image.split[60, 200] = 5
    values = [0] * 64
    for x, code in [(200, 5), (199, 28), (MISSING, 0x100), (256, 0x100), (-1, 0x100)]:
        values[60] = x
        assert image.bins(values)[60] == code


def test_tree_walk_and_missing_directions():
    image = im.Image()
    image.split[0, :2] = [10, 20]
    image.nodes[0, 1] = im.node_word(0, index=0, missing_right=True)
    image.nodes[0, 3] = im.node_word(0, index=1, missing_right=False)
    image.leaves[0, :] = np.arange(32) + 1
    values = [0] * 64
    for x, leaf in [(5, 0), (15, 16), (25, 24), (MISSING, 16)]:
        values[0] = x
        assert image.score(values) == leaf + 1
    image.nodes[0, 1] = im.node_word(0, index=0, missing_right=False)
    values[0] = MISSING
    assert image.score(values) == 1


def test_score_saturates_at_28_bits():
    image = im.Image()
    image.leaves[:, :] = im.LEAF_MAX
    image.base = im.SCORE_MAX
    assert image.score([0] * 64) == im.SCORE_MAX
    image.leaves[:, :] = im.LEAF_MIN
    image.base = im.SCORE_MIN
    assert image.score([0] * 64) == im.SCORE_MIN
    image.base = 0
    assert image.score([0] * 64) == max(im.SCORE_MIN, im.TREES * im.LEAF_MIN)


def test_register_writes_round_trip(small_image):
    writes = small_image.register_writes()
    back = im.image_from_writes(writes)
    count = small_image.tree_count
    assert np.array_equal(back.split, small_image.split)
    assert np.array_equal(back.categorical, small_image.categorical)
    assert np.array_equal(back.nodes[:count, 1:], small_image.nodes[:count, 1:])
    assert not back.nodes[count:].any()
    assert np.array_equal(back.leaves, small_image.leaves)
    assert np.array_equal(back.triggers, small_image.triggers)
    assert (back.base, back.tree_count) == (small_image.base, small_image.tree_count)
    assert back.register_writes() == writes
    rng = np.random.default_rng(0)
    values = rng.integers(-300, 300, (200, 64))
    values[:, 58:63] = rng.integers(0, 256, (200, 5))
    assert np.array_equal(back.score_many(values), small_image.score_many(values))
    back.leaves[count:] = im.LEAF_MAX
    assert np.array_equal(back.score_many(values), small_image.score_many(values))


def test_register_window_addresses(small_image):
    writes = small_image.register_writes()
    addresses = [a for a, _ in writes]
    assert addresses[0] == 0x100000 and addresses[64 * 256 - 1] == 0x103FFF
    assert addresses[64 * 256:64 * 256 + 64] == list(range(0x104000, 0x104040))
    assert writes[-2] == (0x110200, small_image.base & 0xFFFFFFF)
    assert writes[-1] == (0x110201, 40)
    assert (0x110000 + 2 * 255 + 1, small_image.triggers[255, 1] & 0xFFFFFFF) in writes
    data_hi = None
    for address, data in writes:
        if address == im.DATA_HI:
            data_hi = data
        elif 0x120000 <= address < 0x128000:
            lane, rest = divmod(address - 0x120000, 512)
            tree, node = divmod(rest, 32)
            assert node != 0
            assert (data_hi << 32) | data == small_image.nodes[16 * lane + tree, node]
    assert sum(1 for a, _ in writes if 0x120000 <= a < 0x128000) == 40 * 31
    assert sum(1 for a, _ in writes if 0x130000 <= a < 0x138000) == 40 * 32
    assert not any(0x108000 <= a < 0x110000 for a, _ in writes)


def test_fresh_bank_and_image_check(small_image):
    image = im.image_from_writes(small_image.register_writes())
    image.leaves[7] = 0
    writes = image.register_writes(fresh_bank=True)
    assert sum(1 for a, _ in writes if 0x130000 <= a < 0x138000) == 39 * 32
    assert sum(1 for a, _ in writes if 0x120000 <= a < 0x128000) == 39 * 31
    writes = small_image.register_writes(fresh_bank=True)
    manual = 0
    for address, data in writes:
        manual = zlib.crc32(struct.pack(">I", address)[1:] + struct.pack(">I", data), manual)
    assert im.image_check(writes) == manual
    assert im.image_check(writes[:-1]) != manual


def test_model_write_port(small_image):
    port = small_image.model_writes()
    nodes = [(a, d) for t, a, d in port if t == im.MW_NODE]
    assert len(nodes) == 40 * 31
    address, data = nodes[0]
    assert address == 1 and data == small_image.nodes[0, 1]
    triggers = [(a, d) for t, a, d in port if t == im.MW_TRIGGER]
    assert triggers[3] == (3, small_image.triggers[1, 1] & 0xFFFFFFF)
    assert port[-1] == (im.MW_COUNT, 0, 40)
    assert list(im.to_model_writes([(im.TREE_COUNT, 1072)])) == [(im.MW_COUNT, 0, 48)]
    unmapped = [(0x108001, 5), (0x10C000, 5), (0x120000 + 35 * 512, 1), (0x130000 + 63 * 512, 1)]
    assert list(im.to_model_writes(unmapped)) == []


def test_image_check_refusals(small_image):
    assert small_image.check() == []
    bad = im.image_from_writes(small_image.register_writes())
    bad.triggers[4] = (10, 10)
    assert any("buy trigger" in p for p in bad.check())
    bad = im.image_from_writes(small_image.register_writes())
    bad.split[0, 0], bad.split[0, 1] = 5, 4
    assert any("feature 0" in p for p in bad.check())
    bad = im.image_from_writes(small_image.register_writes())
    for count in (0, im.TREES + 1, 1072):
        bad.tree_count = count
        assert any("tree count" in p for p in bad.check())
    bad.tree_count = im.TREES
    assert bad.check() == []
