import math

import numpy as np

from .ensemble import Leaf, Split, resolve
from .features import FEATURES, LIMIT
from .image import (CLASS_NONE, CLASSES, DEPTH, Image, LEAF_MAX, LEAF_MIN, NODES, PAD_NODE,
                    SCORE_MAX, SCORE_MIN, SLOTS, TABLE_PAD, TREES, node_word)

MAX_SPLITS = SLOTS - 1


class CompileError(ValueError):
    pass


def to_fixed(value):
    """Round a score-unit value to the 2^-16 grid, halves away from zero."""
    scaled = value * 65536.0
    return int(math.floor(abs(scaled) + 0.5)) * (1 if scaled >= 0 else -1)


def split_value(threshold):
    """Fixed split value for a float threshold (left iff x < t becomes x < ceil(t))."""
    return max(-LIMIT, min(LIMIT, math.ceil(threshold)))


def category_classes(sets):
    """Class of every category 0..255 from the split sets of one feature.

    Categories that every set treats alike share a class. Categories in no set get
    CLASS_NONE. Returns (classes[256], number of classes used besides CLASS_NONE).
    """
    signatures = {}
    classes = np.full(SLOTS, CLASS_NONE, dtype=np.int64)
    for category in range(SLOTS):
        signature = tuple(i for i, members in enumerate(sets) if category in members)
        if not signature:
            continue
        if signature not in signatures:
            signatures[signature] = len(signatures)
        classes[category] = signatures[signature]
    return classes, len(signatures)


def compile_ensemble(ensemble, triggers=None, base=None):
    """Float ensemble -> Image. triggers: (256, 2) buy/sell in score units, or None.

    Raises CompileError for a model the card cannot hold exactly.
    """
    trees = ensemble.trees
    if not 1 <= len(trees) <= TREES:
        raise CompileError(f"{len(trees)} trees, the card holds 1..{TREES}")
    for t, tree in enumerate(trees):
        if tree.depth() > DEPTH:
            raise CompileError(f"tree {t} is deeper than {DEPTH} levels")
        for n, node in tree.nodes.items():
            if isinstance(node, Split):
                categorical = node.feature in ensemble.categorical
                if categorical != node.categorical:
                    raise CompileError(f"tree {t} node {n}: feature {node.feature} kind mismatch")
                if not 0 <= node.feature < FEATURES:
                    raise CompileError(f"tree {t} node {n}: no feature {node.feature}")

    image = Image()
    for feature in ensemble.categorical:
        image.categorical[feature] = True

    # numeric split tables
    values = {f: set() for f in range(FEATURES) if f not in ensemble.categorical}
    for tree in trees:
        for node in tree.nodes.values():
            if isinstance(node, Split) and not node.categorical:
                values[node.feature].add(split_value(node.threshold))
    rank = {}
    for feature, distinct in values.items():
        ordered = sorted(distinct)
        if len(ordered) > MAX_SPLITS:
            raise CompileError(f"feature {feature} needs {len(ordered)} split values, "
                               f"the table holds {MAX_SPLITS}")
        image.split[feature, :] = TABLE_PAD
        image.split[feature, :len(ordered)] = ordered
        rank[feature] = {v: k for k, v in enumerate(ordered)}

    # categorical classes
    class_maps = {}
    for feature in ensemble.categorical:
        sets = sorted({node.categories for tree in trees for node in tree.nodes.values()
                       if isinstance(node, Split) and node.feature == feature},
                      key=lambda s: sorted(s))
        for members in sets:
            if any(not 0 <= c < SLOTS for c in members):
                raise CompileError(f"feature {feature}: category outside 0..255")
        classes, used = category_classes(sets)
        if used > CLASSES:
            raise CompileError(f"feature {feature} needs {used} classes, the card has {CLASSES}")
        image.split[feature, :] = classes
        class_maps[feature] = classes

    # nodes and leaves
    image.split_values = []
    for t, tree in enumerate(trees):
        node_values = [None] * NODES
        for n in range(1, NODES):
            node = resolve(tree, n)
            if isinstance(node, Leaf):
                image.nodes[t, n] = PAD_NODE
                continue
            if node.categorical:
                mask = 0
                for c in node.categories:
                    if class_maps[node.feature][c] != CLASS_NONE:
                        mask |= 1 << int(class_maps[node.feature][c])
                image.nodes[t, n] = node_word(node.feature, True, node.missing_right,
                                              left_set=mask)
            else:
                value = split_value(node.threshold)
                image.nodes[t, n] = node_word(node.feature, False, node.missing_right,
                                              index=rank[node.feature][value])
                node_values[n] = value
        image.split_values.append(node_values)
        for n in range(NODES, 2 * NODES):
            leaf = to_fixed(resolve(tree, n).value)
            if not LEAF_MIN <= leaf <= LEAF_MAX:
                raise CompileError(f"tree {t} leaf {n - NODES} outside 18 bits")
            image.leaves[t, n - NODES] = leaf
    for t in range(len(trees), TREES):
        image.split_values.append([None] * NODES)
    image.category_classes = class_maps

    # base, triggers, count
    image.base = to_fixed(ensemble.base if base is None else base)
    if not SCORE_MIN <= image.base <= SCORE_MAX:
        raise CompileError("base score outside 28 bits")
    if triggers is None:
        image.triggers[:, 0] = SCORE_MAX
        image.triggers[:, 1] = SCORE_MIN
    else:
        fixed = np.array([[to_fixed(b), to_fixed(s)] for b, s in np.asarray(triggers, float)])
        if fixed.shape != (256, 2):
            raise CompileError("triggers must be 256 (buy, sell) pairs")
        if fixed.min() < SCORE_MIN or fixed.max() > SCORE_MAX:
            raise CompileError("trigger outside 28 bits")
        bad = np.nonzero(fixed[:, 0] <= fixed[:, 1])[0]
        if bad.size:
            raise CompileError(f"instrument {bad[0]}: buy trigger not above sell trigger")
        image.triggers[:] = fixed
    image.tree_count = len(trees)
    return image


compile = compile_ensemble
