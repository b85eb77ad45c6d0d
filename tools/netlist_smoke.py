#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import check  # noqa: E402
import run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", type=Path, required=True)
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-s", type=int, default=10800)
    args = parser.parse_args()
    if not args.binary.exists():
        sys.exit(f"netlist_smoke.py: no simulator at {args.binary}")
    runs = args.runs.resolve()

    # same stimulus and limits as a short run of tb/run.py, with a wall-clock limit sized
    # for gate-level speed instead of its 420 s
    name, count, limit_us = run.generate(args.scenario, False, args.seed, runs, "rule")
    print(f"generated {name}: {count} messages, limit {limit_us} us")
    name, code, seconds = run.simulate(args.binary, runs, args.scenario, args.timeout_s, limit_us)
    print(f"simulated {name}: exit {code}, {seconds:.0f} s")

    sys.argv = ["check.py", str(runs / args.scenario), "--summary", str(runs / "summary.json")]
    return check.main()


if __name__ == "__main__":
    sys.exit(main())
