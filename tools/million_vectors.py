#!/usr/bin/env python3
"""Compare fixed-point trigger decisions with floating-point scoring on generated vectors."""

import argparse
import collections
import csv
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import features as feature_module  # noqa: E402
from tenorite_model.compiler import compile_ensemble  # noqa: E402
from tenorite_model.ensemble import generate_ensemble, threshold_pool  # noqa: E402
from tenorite_model.image import NODES, SCORE_LSB, TREES  # noqa: E402
from tenorite_model.market import generate_rows  # noqa: E402

CHUNK = 50_000


def chunked(function, data, count):
    return np.concatenate([function(data[start:start + CHUNK])
                           for start in range(0, count, CHUNK)])


def place_triggers(scores, instruments, rng):
    """Per-instrument triggers at drawn quantiles of calibration scores (score units)."""
    triggers = np.zeros((256, 2))
    overall = scores * SCORE_LSB
    for instrument in range(256):
        own = overall[instrument == instruments]
        if own.size < 20:
            own = overall
        buy = np.quantile(own, rng.uniform(0.82, 0.93))
        sell = np.quantile(own, rng.uniform(0.07, 0.18))
        if buy <= sell:
            buy = sell + SCORE_LSB
        triggers[instrument] = (buy, sell)
    return triggers


def first_disagreement(arrays, image, codes, values, tree):
    """Feature of the first node where the float and fixed walks of one tree part."""
    node = 1
    while node < NODES:
        feature = int(arrays["feature"][tree][node])
        x = values[feature]
        if np.isnan(x):
            float_right = bool(arrays["missing_right"][tree][node])
        elif arrays["categorical"][tree][node]:
            float_right = not arrays["members"][tree][node, int(x)]
        else:
            float_right = not x < arrays["threshold"][tree][node]
        word = int(image.nodes[tree][node])
        code = int(codes[(word >> 28) & 63])
        if code & 0x100:
            fixed_right = bool(word >> 34 & 1)
        elif word >> 35 & 1:
            fixed_right = not (code < 28 and word >> code & 1)
        else:
            fixed_right = not (code & 0xFF) <= (word & 0xFF)
        if fixed_right != float_right:
            return feature, float(arrays["threshold"][tree][node]), float(x)
        node = 2 * node + int(float_right)
    return None


def compare(count, seed, calibration_count=50_000, trees=TREES):
    """Score count generated vectors both ways and return the decisions that differ."""
    started = time.time()
    rng = np.random.default_rng(seed)
    pool = threshold_pool(seed + 1)
    ensemble = generate_ensemble(seed + 2, n_trees=trees, pool=pool)
    calibration_rows, calibration_instruments = generate_rows(seed + 3, calibration_count)
    calibration_image = compile_ensemble(ensemble)
    calibration = calibration_image.score_many(
        feature_module.compute(calibration_rows, calibration_instruments))
    triggers = place_triggers(calibration, calibration_instruments, rng)
    image = compile_ensemble(ensemble, triggers)
    print(f"model: {len(ensemble.trees)} trees (image count {image.tree_count}), "
          f"base {ensemble.base:.6f}, "
          f"{sum(len(v) for v in pool.values())} candidate thresholds")

    rows, instruments = generate_rows(seed + 4, count)
    fixed_features = feature_module.compute(rows, instruments)
    float_features = feature_module.compute_float(rows, instruments)
    print(f"vectors: {count}, generated in {time.time() - started:.0f} s")

    fixed = chunked(image.score_many, fixed_features, count)
    floating = chunked(ensemble.score_float, float_features, count)
    print(f"scored in {time.time() - started:.0f} s")

    buy_fixed = image.triggers[instruments, 0]
    sell_fixed = image.triggers[instruments, 1]
    fixed_buy = fixed >= buy_fixed
    fixed_sell = fixed <= sell_fixed
    float_buy = floating >= buy_fixed * SCORE_LSB
    float_sell = floating <= sell_fixed * SCORE_LSB
    misses = np.nonzero((fixed_buy != float_buy) | (fixed_sell != float_sell))[0]

    # causes
    arrays = ensemble.complete()
    records = []
    causes = collections.Counter()
    for index in misses:
        codes = image.bin_codes(fixed_features[index:index + 1])[0]
        parted = []
        for tree in range(len(ensemble.trees)):
            found = first_disagreement(arrays, image, codes, float_features[index], tree)
            if found:
                parted.append(found)
        if parted:
            names = sorted({feature_module.NAMES[f] for f, _, _ in parted})
            saturated = any(abs(t) > 32767 or abs(x) > 32767 for _, t, x in parted)
            cause = "feature quantisation" + (" (saturation)" if saturated else "")
            detail = "; ".join(f"{feature_module.NAMES[f]} x={x:g} t={t:g}" for f, t, x in parted)
        else:
            names = []
            cause = "leaf rounding"
            detail = f"score difference {fixed[index] * SCORE_LSB - floating[index]:.3e}"
        causes[cause if not names else f"{cause}: {', '.join(names)}"] += 1
        records.append(dict(vector=int(index), instrument=int(instruments[index]),
                            fixed_score=f"{fixed[index] * SCORE_LSB:.6f}",
                            fixed_raw=int(fixed[index]),
                            float_score=f"{floating[index]:.6f}",
                            buy_trigger=int(buy_fixed[index]), sell_trigger=int(sell_fixed[index]),
                            fixed_decision=decision(fixed_buy[index], fixed_sell[index]),
                            float_decision=decision(float_buy[index], float_sell[index]),
                            cause=cause, detail=detail))
    return dict(rate=1 - misses.size / count, records=records, causes=causes,
                trees=int(image.tree_count),
                buy=float(fixed_buy.mean()), sell=float(fixed_sell.mean()),
                seconds=time.time() - started)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=1_000_000)
    parser.add_argument("--seed", type=int, default=20261)
    parser.add_argument("--trees", type=int, default=TREES)
    parser.add_argument("--shifts", choices=("final", "draft"), default="final",
                        help="feature shifts: the current ones or those of the first feature table")
    parser.add_argument("--csv", type=pathlib.Path, help="write every miss to this file")
    parser.add_argument("--minimum", type=float, default=0.999)
    args = parser.parse_args()

    if args.shifts == "draft":
        feature_module.use_shifts(feature_module.DRAFT_SHIFTS)
    result = compare(args.count, args.seed, trees=args.trees)
    records = result["records"]
    rate = result["rate"]

    print(f"buy {result['buy']:.2%}, sell {result['sell']:.2%} of vectors (fixed point)")
    print(f"match {rate:.5%} ({args.count - len(records)} of {args.count}), "
          f"{len(records)} misses, {result['seconds']:.0f} s")
    for cause, count in result["causes"].most_common():
        print(f"  {count:6d}  {cause}")
    for record in records[:50]:
        print("  " + ", ".join(f"{k}={v}" for k, v in record.items()))
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# generated by tools/million_vectors.py --count {args.count} "
                         f"--seed {args.seed} --trees {args.trees} --shifts {args.shifts}\n")
            writer = csv.DictWriter(handle, fieldnames=list(records[0]) if records else ["vector"])
            writer.writeheader()
            writer.writerows(records)
    if rate < args.minimum:
        print(f"FAIL: match {rate:.5%} below {args.minimum:.1%}")
        return 1
    print(f"PASS: match {rate:.5%} at or above {args.minimum:.1%}")
    return 0


def decision(buy, sell):
    return "buy" if buy else "sell" if sell else "none"


if __name__ == "__main__":
    sys.exit(main())
