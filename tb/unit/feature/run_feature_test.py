#!/usr/bin/env python3
"""Feature engine unit test: random and edge-case rows against the reference model."""
import argparse
import hashlib
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import importlib  # noqa: E402

book = importlib.import_module("tenorite_model.book")
features = importlib.import_module("tenorite_model.features")

MASK32 = 0xFFFFFFFF
NORM_PAIRS = ((4, 12), (5, 13), (6, 14), (7, 15), (4, 5), (12, 13), (20, 21))

PHASES = {
    # name: plusargs
    "ideal": dict(adm_rate=100, req_ready_rate=100, beat_rate=100, feat_ready_rate=100,
                  book_latency=1),
    "backpressure": dict(adm_rate=100, req_ready_rate=100, beat_rate=100, feat_ready_rate=15,
                         book_latency=1),
    "stall": dict(adm_rate=70, req_ready_rate=40, beat_rate=60, feat_ready_rate=30,
                  book_latency=3),
}


def quantity(rng):
    pick = rng.random()
    if pick < 0.3:
        return 0
    if pick < 0.45:
        return rng.randint(1, 16)
    if pick < 0.55:
        return 1 << rng.randint(0, 31)
    if pick < 0.6:
        return rng.choice((0xFFFFFF, MASK32, 0x7FFFFFFF, 0x80000000))
    if pick < 0.7:
        return rng.getrandbits(32)
    return rng.randint(1, 0xFFFFFF)


def price(rng, base):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0))
    if pick < 0.25:
        return rng.getrandbits(32)
    return (base + rng.randint(-40, 40)) & MASK32


def status_word(rng):
    status = rng.getrandbits(9)
    pick = rng.random()
    if pick < 0.3:
        klass = book.CLASS_UNSET
    elif pick < 0.4:
        klass = rng.randint(257, 511)
    else:
        klass = rng.randint(0, 255)
    status |= klass << book.CLASS_SHIFT
    status |= rng.getrandbits(1) << 30
    status |= rng.getrandbits(1) << 31
    return status


def counts(rng):
    def one():
        return rng.choice((0, 0xFFFF, 0x7FFF, 0x8000, rng.getrandbits(16), rng.randint(0, 50)))
    return one() | (one() << 16)


def random_row(rng):
    base = rng.choice((rng.randint(-1000, 1000), rng.getrandbits(31), -rng.getrandbits(31)))
    row = [0] * 32
    for i in range(4):
        row[book.BID_PRICE + i] = price(rng, base - 2 - i)
        row[book.ASK_PRICE + i] = price(rng, base + 2 + i)
        row[book.BID_QTY + i] = quantity(rng)
        row[book.ASK_QTY + i] = quantity(rng)
    row[book.TRADE_PRICE] = price(rng, base)
    row[book.TRADE_QTY] = quantity(rng)
    row[book.PREV_TRADE_PRICE] = price(rng, base)
    row[book.COUNTS] = counts(rng)
    for word in (book.BUY_EMA, book.SELL_EMA):
        row[word] = rng.choice((quantity(rng), quantity(rng) << 8 & MASK32, 0))
    for word in (book.FAST_EMA, book.SLOW_EMA):
        row[word] = price(rng, 2 * base)
    row[book.STATUS] = status_word(rng)
    for word in range(book.EXPECTED, 32):
        row[word] = rng.getrandbits(32)
    return row


def norm_edge_row(rng):
    """NORM operands at t = 0, 1, powers of two and one either side, negative differences."""
    row = random_row(rng)
    for x_word, y_word in NORM_PAIRS:
        n = rng.randint(0, 31)
        total = rng.choice((0, 1, 1 << n, (1 << n) - 1, (1 << n) + 1, 2, 3))
        total = min(total, MASK32)
        x = rng.choice((0, total, rng.randint(0, total), total // 2))
        y = total - x
        if rng.random() < 0.5:
            x, y = y, x
        row[x_word], row[y_word] = x & MASK32, y & MASK32
    if rng.random() < 0.5:
        row[book.STATUS] |= book.TRADE_VALID
    return row


def book_row(rng):
    """A row the book could hold, built by the model's update rule."""
    row = book.clear_row(rng.choice((book.CLASS_UNSET, rng.randint(0, 255))))
    base = rng.randint(-5000, 5000)
    for sequence in range(rng.randint(1, 40)):
        kind = rng.choice((1, 1, 1, 2, 2, 3)) if rng.random() < 0.95 else 1
        if kind == 3 and rng.random() < 0.7:
            kind = 1
        message = SimpleNamespace(
            kind=kind, side=rng.getrandbits(1), level=rng.randint(0, 3),
            price=(base + rng.randint(-20, 20)) & MASK32,
            qty=rng.choice((0, rng.randint(1, 5000), rng.getrandbits(32))),
            inst_seq=sequence + 1, chan_seq=rng.getrandbits(64),
            arrival_ts=rng.getrandbits(24))
        book.apply_update(row, message)
    if rng.random() < 0.2:
        row[book.STATUS] |= book.GAPPED
    return row


def make_cases(count, seed):
    rng = random.Random(seed)
    cases = []
    makers = (random_row, norm_edge_row, book_row)
    cases.append((0, 0, 0, book.clear_row()))
    cases.append((255, 1, 1, [MASK32] * 32))
    while len(cases) < count:
        maker = makers[len(cases) % len(makers)]
        cases.append((rng.randint(0, 255), rng.getrandbits(1), rng.getrandbits(32),
                      [w & MASK32 for w in maker(rng)]))
    return cases


def write_cases(path, cases):
    with open(path, "w") as out:
        for instrument, bank, eval_no, row in cases:
            out.write(f"{instrument:02x} {bank:x} {eval_no:08x} ")
            out.write(" ".join(f"{w:08x}" for w in row) + "\n")


def build(rtl, work):
    verilator = shutil.which("verilator")
    if verilator is None:
        sys.exit("FAIL: verilator not on PATH")
    sources = [ROOT / "rtl/common/tenorite_pkg.sv", Path(rtl),
               ROOT / "tb/unit/feature/feature_engine_tb.sv"]
    digest = hashlib.sha256(b"".join(Path(s).read_bytes() for s in sources)).hexdigest()[:16]
    obj = work / f"obj_{digest}"
    binary = obj / "Vfeature_engine_tb"
    if not binary.exists():
        command = [verilator, "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "feature_engine_tb", "--Mdir", str(obj),
                   "-o", "Vfeature_engine_tb"] + [str(s) for s in sources]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not binary.exists():
            sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
            sys.exit("FAIL: verilator build failed")
    return binary


def expected_for(cases):
    rows = [row for _, _, _, row in cases]
    instruments = [instrument for instrument, _, _, _ in cases]
    return features.compute(rows, instruments)


def check(cases, expected, lines):
    misses = {}
    meta_misses = 0
    shown = 0
    if len(lines) != len(cases):
        print(f"FAIL: {len(lines)} results for {len(cases)} cases")
        return False
    for index, (line, case) in enumerate(zip(lines, cases)):
        instrument, bank, eval_no, row = case
        fields = line.split()
        if len(fields) != 11:
            print(f"FAIL: unparsed result line {index}: {line!r}")
            return False
        got_meta = (int(fields[0], 16), int(fields[1], 16), int(fields[2]), int(fields[3]),
                    int(fields[4], 16), int(fields[5], 16), int(fields[6], 16),
                    int(fields[7], 16), int(fields[8]), int(fields[9]))
        bid0, ask0, bid0_ok, ask0_ok = book.top(row)
        want_meta = (eval_no, instrument, bank, int(book.is_gapped(row)), book.as_of(row),
                     row[book.ARRIVAL] & 0xFFFFFF, bid0 & MASK32, ask0 & MASK32,
                     int(bid0_ok), int(ask0_ok))
        if got_meta != want_meta:
            meta_misses += 1
            if shown < 10:
                print(f"case {index}: meta {got_meta} expected {want_meta}")
                shown += 1
        packed = int(fields[10], 16)
        for f in range(features.FEATURES):
            got = (packed >> (16 * f)) & 0xFFFF
            want = int(expected[index][f]) & 0xFFFF
            if got != want:
                misses[f] = misses.get(f, 0) + 1
                if shown < 10:
                    print(f"case {index}: feature {f} ({features.NAMES[f]}) "
                          f"got {got:04x} expected {want:04x} row {[hex(w) for w in row]}")
                    shown += 1
    for f in sorted(misses):
        print(f"feature {f:2d} {features.NAMES[f]:20s} {misses[f]} mismatches")
    if meta_misses:
        print(f"metadata: {meta_misses} mismatches")
    return not misses and not meta_misses


CONDITIONAL = {"M2", "TP", "2TP", "TQ", "TPP", "MEF", "MES", "TSIDE", "CLASS"} | {
    f"{p}{s}{i}" for p in ("", "2") for s in ("BP", "AP") for i in range(4)}


def coverage(cases, expected):
    """Counts of the situations the test must reach, so that a thin run fails."""
    import numpy as np
    values = np.asarray(expected)
    norm = [f for f, d in enumerate(features.DEFINITIONS) if d[0] == "norm"]
    norm_values = values[:, norm]
    ops = features.operands([row for _, _, _, row in cases], [c[0] for c in cases])
    t_one = t_pow2 = 0
    for kind, x, y, _ in features.DEFINITIONS:
        if kind == "norm":
            total = ops[x][0] + ops[y][0]
            t_one += int((total == 1).sum())
            t_pow2 += int(((total > 1) & ((total & (total - 1)) == 0)).sum())
    report = {
        "saturated high": int((values == features.LIMIT).sum()),
        "saturated low": int((values == -features.LIMIT).sum()),
        "norm negative": int(((norm_values < 0) & (norm_values != features.MISSING)).sum()),
        "norm t = 1": t_one,
        "norm t power of two": t_pow2,
        "empty levels": sum(row[w] == 0 for _, _, _, row in cases
                            for w in (4, 5, 6, 7, 12, 13, 14, 15)),
    }
    for f, (kind, x, y, _) in enumerate(features.DEFINITIONS):
        if kind == "norm" or x in CONDITIONAL or y in CONDITIONAL:
            report[f"feature {f} missing"] = int((values[:, f] == features.MISSING).sum())
            report[f"feature {f} present"] = int((values[:, f] != features.MISSING).sum())
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/feature/feature_engine.sv"))
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build/core/feature_tb"))
    args = parser.parse_args()
    ok = run(args)
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


def run(args):

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cases = make_cases(args.count, args.seed)
    expected = expected_for(cases)
    report = coverage(cases, expected)
    print("coverage: " + ", ".join(f"{name} {value}" for name, value in report.items()))
    thin = [name for name, value in report.items() if value == 0]
    if thin:
        print(f"FAIL: coverage not reached: {thin}")
        return False

    binary = build(args.rtl, work)
    case_file = work / "cases.txt"
    write_cases(case_file, cases)
    ok = True
    for phase, knobs in PHASES.items():
        out_file = work / f"results_{phase}.txt"
        if out_file.exists():
            out_file.unlink()
        plusargs = [f"+{k}={v}" for k, v in knobs.items()]
        command = [str(binary), f"+cases={case_file}", f"+out={out_file}",
                   f"+seed={args.seed}"] + plusargs
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            print(f"FAIL: {phase} simulation timed out")
            return False
        summary = [l for l in result.stdout.splitlines() if l.startswith("cases ")]
        if result.returncode != 0 or not summary:
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            print(f"FAIL: {phase} simulation did not finish")
            return False
        print(f"{phase}: {summary[0]}")
        lines = out_file.read_text().splitlines()
        phase_ok = check(cases, expected, lines)
        print(f"{phase}: {'pass' if phase_ok else 'FAIL'}")
        ok = ok and phase_ok
    return ok


if __name__ == "__main__":
    sys.exit(main())
