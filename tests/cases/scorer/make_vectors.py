#!/usr/bin/env python3
"""Writes a model image and scored feature vectors for the scorer unit testbench.

Output (in the folder given): writes.txt with one model write per line
"target address data" in hex, and vectors.txt with "features score" per line, the
1024-bit feature bus and the expected 28-bit score in hex. Both are produced by the
reference model in model/tenorite_model and are not committed.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import tenorite_model as tm  # noqa: E402
from tenorite_model import features, market  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=400)
    parser.add_argument("--trees", type=int, default=tm.image.TREES)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    ensemble = tm.generate_ensemble(args.seed, n_trees=args.trees)
    image = tm.compile_ensemble(ensemble, base=float(rng.uniform(-100.0, 100.0)))

    with open(args.out / "writes.txt", "w") as f:
        for target, address, data in image.model_writes():
            f.write(f"{target:x} {address:x} {data:x}\n")

    rows, instruments = market.generate_rows(args.seed, args.vectors)
    values = features.compute(rows, instruments)

    # every tenth vector gets extra missing values and extreme numerics
    for n in range(0, args.vectors, 10):
        pick = rng.choice(64, size=8, replace=False)
        values[n, pick[:4]] = features.MISSING
        values[n, pick[4:6]] = 32767
        values[n, pick[6:]] = -32767

    scores = image.score_many(values)
    with open(args.out / "vectors.txt", "w") as f:
        for row, score in zip(values, scores):
            f.write(f"{features.pack_features(row):0256x} {int(score) & 0xFFFFFFF:07x}\n")


if __name__ == "__main__":
    main()
