from dataclasses import dataclass, field

import numpy as np

from .features import CATEGORICAL, FEATURES, compute_float
from .image import DEPTH, NODES, TREES
from .market import generate_rows

NUMERIC = tuple(f for f in range(FEATURES) if f not in CATEGORICAL)

# value ranges of the categorical features
CATEGORY_RANGE = {58: 32, 59: 25, 60: 256, 61: 2, 62: 256}


@dataclass
class Split:
    feature: int
    threshold: float = None
    categories: frozenset = None
    missing_right: bool = False

    @property
    def categorical(self):
        return self.categories is not None


@dataclass
class Leaf:
    value: float


@dataclass
class Tree:
    """Binary tree in heap order: node n has children 2n and 2n + 1, root 1."""
    nodes: dict = field(default_factory=dict)

    def depth(self):
        return max(int(n).bit_length() - 1 for n in self.nodes)


@dataclass
class Ensemble:
    trees: list
    base: float = 0.0
    categorical: tuple = CATEGORICAL

    def complete(self):
        """Padded arrays (trees, 32) for scoring: splits in 1..31, leaves in 32..63.

        The arrays are kept after the first call, so trees must not change afterwards.
        """
        key = (id(self.trees), len(self.trees))
        if getattr(self, "_complete_key", None) != key:
            self._complete = self._build_complete()
            self._complete_key = key
        return self._complete

    def _build_complete(self):
        count = len(self.trees)
        feature = np.zeros((count, NODES), dtype=np.int64)
        threshold = np.full((count, NODES), np.inf)
        is_categorical = np.zeros((count, NODES), dtype=bool)
        members = np.zeros((count, NODES, 256), dtype=bool)
        missing_right = np.zeros((count, NODES), dtype=bool)
        leaves = np.zeros((count, NODES), dtype=np.float64)
        for t, tree in enumerate(self.trees):
            for n in range(1, 2 * NODES):
                node = resolve(tree, n)
                if n >= NODES:
                    leaves[t, n - NODES] = node.value
                elif isinstance(node, Split):
                    feature[t, n] = node.feature
                    missing_right[t, n] = node.missing_right
                    if node.categorical:
                        is_categorical[t, n] = True
                        members[t, n, list(node.categories)] = True
                    else:
                        threshold[t, n] = node.threshold
        return dict(feature=feature, threshold=threshold, categorical=is_categorical,
                    members=members, missing_right=missing_right, leaves=leaves)

    def score_float(self, values):
        """Floating-point score on floating-point features (NaN = missing)."""
        return self.base + self.leaf_values(values).sum(axis=1)

    def leaf_values(self, values):
        values = np.atleast_2d(np.asarray(values, dtype=np.float64))
        arrays = self.complete()
        count = values.shape[0]
        rows = np.arange(count)
        out = np.empty((count, len(self.trees)))
        for t in range(len(self.trees)):
            node = np.ones(count, dtype=np.int64)
            for _ in range(DEPTH):
                f = arrays["feature"][t][node]
                x = values[rows, f]
                missing = np.isnan(x)
                index = np.where(missing, 0, x).astype(np.int64).clip(0, 255)
                category_left = arrays["members"][t][node, index]
                numeric_left = x < arrays["threshold"][t][node]
                left = np.where(arrays["categorical"][t][node], category_left, numeric_left)
                right = np.where(missing, arrays["missing_right"][t][node], ~left)
                node = 2 * node + right.astype(np.int64)
            out[:, t] = arrays["leaves"][t][node - NODES]
        return out


def resolve(tree, n):
    """Node at heap position n after padding: a split, or the leaf that covers position n."""
    position = n
    while position not in tree.nodes:
        position //= 2
    node = tree.nodes[position]
    if isinstance(node, Split) and position != n:
        raise ValueError(f"split at {position} lacks child {n}")
    return node


# generation

def threshold_pool(seed=7, count=20000, cuts=255):
    """Candidate thresholds per numeric feature, taken from features of generated books."""
    rows, instruments = generate_rows(seed, count)
    values = compute_float(rows, instruments)
    pool = {}
    for feature in NUMERIC:
        observed = values[:, feature]
        observed = observed[~np.isnan(observed)]
        if observed.size == 0:
            continue
        levels = (np.arange(cuts) + 0.5) / cuts
        pool[feature] = np.unique(np.quantile(observed, levels, method="inverted_cdf"))
    return pool


def category_groups(rng, feature, groups=None):
    """Fixed grouping of a categorical feature: list of category lists, some left out."""
    size = CATEGORY_RANGE[feature]
    categories = rng.permutation(size)
    if groups is None:
        groups = min(24, max(2, size * 3 // 4))
    used = categories[:max(groups, size * 4 // 5)]
    return [sorted(int(c) for c in part) for part in np.array_split(used, groups) if len(part)]


def generate_ensemble(seed, n_trees=TREES, features=None, pool=None, leaf_scale=0.05,
                      categorical_share=0.15, shallow=0.08, base=None, depth=DEPTH):
    rng = np.random.default_rng(seed)
    if pool is None:
        pool = threshold_pool()
    allowed = list(range(FEATURES)) if features is None else list(features)
    numeric = [f for f in allowed if f in NUMERIC and f in pool]
    categorical = [f for f in allowed if f in CATEGORICAL]
    groups = {f: category_groups(rng, f) for f in categorical}

    def split():
        use_category = categorical and (not numeric or rng.random() < categorical_share)
        missing_right = bool(rng.integers(0, 2))
        if use_category:
            feature = int(rng.choice(categorical))
            choice = groups[feature]
            picked = rng.choice(len(choice), size=int(rng.integers(1, max(2, len(choice) // 2) + 1)),
                                replace=False)
            members = frozenset(c for g in picked for c in choice[g])
            return Split(feature, categories=members, missing_right=missing_right)
        feature = int(rng.choice(numeric))
        return Split(feature, threshold=float(rng.choice(pool[feature])),
                     missing_right=missing_right)

    trees = []
    for _ in range(n_trees):
        tree = Tree()
        stack = [(1, 0)]
        while stack:
            n, level = stack.pop()
            if level == depth or (level > 0 and rng.random() < shallow):
                tree.nodes[n] = Leaf(float(rng.uniform(-leaf_scale, leaf_scale)))
            else:
                tree.nodes[n] = split()
                stack += [(2 * n, level + 1), (2 * n + 1, level + 1)]
        trees.append(tree)
    if base is None:
        base = float(rng.uniform(-0.5, 0.5))
    return Ensemble(trees, base)
