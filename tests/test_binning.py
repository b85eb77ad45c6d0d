import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import features  # noqa: E402
from tenorite_model.compiler import CompileError, compile_ensemble, to_fixed  # noqa: E402
from tenorite_model.ensemble import Ensemble, Leaf, Split, Tree  # noqa: E402
from tenorite_model.image import unbinned_score  # noqa: E402

MISSING = features.MISSING


def test_255_split_values_compile_and_match_unbinned():
    rng = np.random.default_rng(8)
    thresholds = np.sort(rng.choice(np.arange(-30000, 30000), 255, replace=False)) - 0.5
    trees = []
    for tree_index in range(512):
        tree = Tree()
        for node in range(1, 32):
            tree.nodes[node] = Split(30, float(rng.choice(thresholds)),
                                     missing_right=bool(rng.integers(0, 2)))
        for leaf in range(32, 64):
            tree.nodes[leaf] = Leaf(float(rng.uniform(-0.05, 0.05)))
        trees.append(tree)
    for t, threshold in enumerate(thresholds):
        trees[t].nodes[1] = Split(30, float(threshold))
    image = compile_ensemble(Ensemble(trees, 0.125))
    assert (image.split[30, :255] == np.ceil(thresholds)).all()
    values = rng.integers(-32767, 32768, (2000, 64))
    values[:, 30] = np.where(rng.random(2000) < 0.5, rng.choice(np.ceil(thresholds), 2000)
                             + rng.integers(-1, 2, 2000), values[:, 30])
    values[::50, 30] = MISSING
    values[1::50, 30] = 32767
    binned = image.score_many(values)
    assert np.array_equal(binned, unbinned_score(image, image.split_values, values))
    real = values.astype(float)
    real[values == MISSING] = np.nan
    assert np.array_equal(binned, np.vectorize(to_fixed)(Ensemble(trees, 0.125).leaf_values(real))
                          .sum(axis=1) + to_fixed(0.125))

    trees[300].nodes[5] = Split(30, 31000.5)
    with pytest.raises(CompileError, match="256 split values"):
        compile_ensemble(Ensemble(trees))
