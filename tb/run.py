#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import check  # noqa: E402
import scenarios  # noqa: E402


def generate(name, full, seed, runs, writer):
    scenarios.WRITER = writer
    builder = scenarios.BUILDERS[name](not full, seed + scenarios.SCENARIOS.index(name))
    builder.write(runs / name / "stim")
    (runs / name / "out").mkdir(parents=True, exist_ok=True)
    return name, len(builder.plan.messages), builder.host.limit_us()


def simulate(binary, runs, name, timeout_s, timeout_us):
    log = runs / name / "sim.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run([str(binary), f"+scenario={name}", f"+runs={runs}",
                                   f"+timeout_us={timeout_us}"], stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nTB ERROR run.py: wall-clock time-out after {timeout_s} s\n")
            code = -1
    return name, code, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--binary", type=Path, required=True)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--scenario", action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--plant", choices=["score"])
    parser.add_argument("--writer", choices=["rule", "zero-trees"], default="rule",
                        help="zero-trees plants the writer that leaves out zero trees in every bank")
    args = parser.parse_args()

    names = args.scenario or [n for n in scenarios.SCENARIOS if args.full or n not in scenarios.LONG_ONLY]
    unknown = [n for n in names if n not in scenarios.BUILDERS]
    if unknown:
        sys.exit(f"unknown scenario {unknown}")
    if not args.binary.exists():
        sys.exit(f"no simulator at {args.binary}")
    runs = args.runs.resolve()
    timeout_s = 7200 if args.full else 1800

    # the simulated time limit of each scenario is the sum of its host's own limits
    started = time.time()
    limits = {}
    messages = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, count, limit_us in pool.map(generate, names, [args.full] * len(names), [args.seed] * len(names),
                                              [runs] * len(names), [args.writer] * len(names)):
            limits[name] = limit_us
            messages[name] = count
            print(f"generated {name}: {count} messages, limit {limit_us} us")

    # the longest scenarios start first. their host limits grow with image loads and feed time
    order = sorted(names, key=lambda name: -limits[name])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(simulate, args.binary, runs, name, timeout_s, limits[name]) for name in order]
        for job in jobs:
            name, code, seconds = job.result()
            print(f"simulated {name}: exit {code}, {seconds:.0f} s")
    print(f"simulation wall time {time.time() - started:.0f} s")

    argv = [str(runs / name) for name in names] + ["--summary", str(runs / "summary.json")]
    if args.plant:
        argv += ["--plant", args.plant]
    sys.argv = ["check.py"] + argv
    return check.main()


if __name__ == "__main__":
    sys.exit(main())
