import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import features  # noqa: E402
from tenorite_model.compiler import CompileError, category_classes, compile_ensemble  # noqa: E402
from tenorite_model.ensemble import Ensemble, Leaf, Split, Tree  # noqa: E402
from tenorite_model.image import CLASS_NONE, SCORE_LSB  # noqa: E402
from tenorite_model.market import generate_rows  # noqa: E402

MISSING = features.MISSING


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


def test_categories_above_27_are_scored_right(books):
    fixed, real = books
    trees = [stump(60, categories=frozenset(range(30, 250, 3)), missing_right=True),
             stump(62, categories=frozenset([200, 201, 255]), missing_right=False),
             stump(58, categories=frozenset([9, 17, 31])),
             stump(59, categories=frozenset([24, 12]))]
    ensemble = Ensemble(trees)
    image = compile_ensemble(ensemble)
    assert image.categorical[58:63].all()
    scores = image.score_many(fixed) * SCORE_LSB
    assert np.array_equal(scores, ensemble.score_float(real))
    values = [0] * 64
    values[58], values[59], values[60], values[62] = 31, 24, 249, 255
    assert image.score(values) * SCORE_LSB == 4.0
    values[60], values[62] = 250, MISSING
    assert image.score(values) * SCORE_LSB == 2.0


def test_category_classes_group_alike_categories():
    classes, used = category_classes([frozenset({40, 41, 42}), frozenset({41, 42, 100})])
    assert used == 3
    assert classes[41] == classes[42] != classes[40] != classes[100]
    assert classes[0] == classes[255] == CLASS_NONE


def test_28_classes_accepted_29_refused():
    singles = [stump(60, categories=frozenset([100 + c])) for c in range(28)]
    image = compile_ensemble(Ensemble(singles))
    assert sorted(set(image.split[60])) == list(range(29))
    with pytest.raises(CompileError, match="29 classes"):
        compile_ensemble(Ensemble(singles + [stump(60, categories=frozenset([200]))]))
