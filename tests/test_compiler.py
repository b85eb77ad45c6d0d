import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import features  # noqa: E402
from tenorite_model.compiler import (CompileError, compile_ensemble, split_value,  # noqa: E402
                                     to_fixed)
from tenorite_model.ensemble import (Ensemble, Leaf, Split, Tree,  # noqa: E402
                                     generate_ensemble, threshold_pool)
from tenorite_model.image import CODE_MISSING, PAD_NODE, SCORE_LSB, TREES  # noqa: E402
from tenorite_model.market import generate_rows  # noqa: E402

MISSING = features.MISSING
INTEGER_FEATURES = [f for f, d in enumerate(features.DEFINITIONS)
                    if d[0] == "diff" and d[3] == 0] + list(features.CATEGORICAL)


@pytest.fixture(scope="module")
def pool():
    return threshold_pool(count=4000)


@pytest.fixture(scope="module")
def books():
    rows, instruments = generate_rows(21, 3000)
    return features.compute(rows, instruments), features.compute_float(rows, instruments)


def stump(feature, threshold=None, categories=None, missing_right=False, left=1.0, right=-1.0):
    tree = Tree()
    tree.nodes[1] = Split(feature, threshold, categories, missing_right)
    tree.nodes[2] = Leaf(left)
    tree.nodes[3] = Leaf(right)
    return tree


def test_rounding_rules():
    assert to_fixed(0.5 * SCORE_LSB) == 1 and to_fixed(-0.5 * SCORE_LSB) == -1
    assert to_fixed(0.49 * SCORE_LSB) == 0 and to_fixed(1.5 * SCORE_LSB) == 2
    assert split_value(2.0) == 2 and split_value(2.25) == 3 and split_value(-2.75) == -2
    assert split_value(1e9) == 32767 and split_value(-1e9) == -32767


def test_paths_are_exact_on_integer_features(pool, books):
    fixed, real = books
    ensemble = generate_ensemble(4, n_trees=64, features=INTEGER_FEATURES, pool=pool)
    image = compile_ensemble(ensemble)
    fixed_leaves = image.leaves[np.arange(64), image.leaf_indices(image.bin_codes(fixed))[:, :64]]
    float_leaves = ensemble.leaf_values(real)
    assert np.array_equal(fixed_leaves * SCORE_LSB, np.vectorize(to_fixed)(float_leaves) * SCORE_LSB)


def test_missing_goes_where_the_model_says():
    for missing_right in (False, True):
        image = compile_ensemble(Ensemble([stump(12, 100.0, missing_right=missing_right),
                                           stump(61, categories=frozenset([1]),
                                                 missing_right=missing_right)]))
        values = [0] * 64
        values[12] = values[61] = MISSING
        expected = -2.0 if missing_right else 2.0
        assert image.score(values) * SCORE_LSB == expected
        codes = image.bins(values)
        assert codes[12] == codes[61] == CODE_MISSING


def test_shallow_branches_are_padded():
    tree = Tree()
    tree.nodes[1] = Split(0, 5.0)
    tree.nodes[2] = Leaf(0.25)
    tree.nodes[3] = Split(1, 2.0)
    tree.nodes[6] = Leaf(0.5)
    tree.nodes[7] = Leaf(-0.5)
    image = compile_ensemble(Ensemble([tree]))
    assert image.nodes[0, 2] == image.nodes[0, 4] == image.nodes[0, 8] == PAD_NODE
    assert (image.leaves[0, :16] == to_fixed(0.25)).all()
    assert (image.leaves[0, 16:24] == to_fixed(0.5)).all()
    values = [0] * 64
    values[0] = MISSING
    assert image.score(values) == to_fixed(0.25)


def test_refusals():
    with pytest.raises(CompileError, match="18 bits"):
        compile_ensemble(Ensemble([stump(0, 1.0, left=2.5)]))
    with pytest.raises(CompileError, match="base"):
        compile_ensemble(Ensemble([stump(0, 1.0)], base=3000.0))
    triggers = [(0.5, -0.5)] * 256
    triggers[17] = (0.1, 0.1)
    with pytest.raises(CompileError, match="instrument 17"):
        compile_ensemble(Ensemble([stump(0, 1.0)]), triggers)
    with pytest.raises(CompileError, match="kind"):
        compile_ensemble(Ensemble([stump(60, 5.0)]))
    deep = stump(0, 1.0)
    deep.nodes[64] = Leaf(0.0)
    with pytest.raises(CompileError, match="deeper"):
        compile_ensemble(Ensemble([deep]))
    with pytest.raises(CompileError, match="trees"):
        compile_ensemble(Ensemble([stump(0, 1.0)] * 561))


@pytest.mark.parametrize("trees", [TREES, 512])
def test_generated_ensemble_properties(pool, trees):
    ensemble = generate_ensemble(11, n_trees=trees, pool=pool)
    image = compile_ensemble(ensemble)
    assert len(ensemble.trees) == image.tree_count == trees
    assert not image.leaves[trees:].any()
    nodes = image.nodes[:trees, 1:]
    kinds = [(nodes >> 35) & 1]
    assert kinds[0].sum() > 100 and (kinds[0] == 0).sum() > 10000
    categorical_nodes = nodes[kinds[0] == 1]
    assert {int(w >> 28) & 63 for w in categorical_nodes} == set(features.CATEGORICAL)
    assert any(max(split.categories) > 27 for tree in ensemble.trees
               for split in tree.nodes.values() if isinstance(split, Split) and split.categorical)
    assert (nodes == PAD_NODE).any()
    assert ((nodes >> 34) & 1).sum() > 1000
    assert abs(image.leaves).max() <= math.ceil(0.05 * 65536)
