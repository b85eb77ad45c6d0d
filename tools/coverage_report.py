#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KEYS = {"TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"}


class Unparsable(Exception):
    pass


def relative(path):
    candidate = Path(path)
    if candidate.is_absolute():
        try:
            return candidate.resolve().relative_to(ROOT).as_posix()
        except ValueError:
            return candidate.as_posix()
    return candidate.as_posix()


def read_info(path):
    lines = defaultdict(dict)
    current = None
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        text = text.strip()
        if not text:
            continue
        if text == "end_of_record":
            current = None
            continue
        key, _, value = text.partition(":")
        if key not in KEYS or not _:
            raise Unparsable(f"{path}:{number}: {text}")
        if key == "SF":
            current = relative(value)
            lines[current]
        elif key == "DA":
            fields = value.split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Unparsable(f"{path}:{number}: {text}")
            line, count = int(fields[0]), int(fields[1])
            lines[current][line] = max(count, lines[current].get(line, 0))
    if current is not None:
        raise Unparsable(f"{path}: last record has no end_of_record")
    return lines


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", type=Path, required=True)
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--files", type=Path, required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--scenario-status", type=int, default=0)
    parser.add_argument("--least", type=int, default=8)
    args = parser.parse_args()
    failures = []

    # one coverage file per scenario that was generated
    scenarios = sorted(p.parent.name for p in args.runs.glob("*/stim"))
    if not scenarios:
        failures.append(f"no scenario under {args.runs}")
    missing = [name for name in scenarios if not (args.runs / name / "coverage.dat").is_file()]
    if missing:
        failures.append(f"no coverage data from {len(missing)} scenarios: {', '.join(missing)}")
    if args.scenario_status != 0:
        failures.append("scenarios failed (see scenarios.log), the figures count what they exercised")

    if not args.info.is_file():
        failures.append(f"no coverage report {args.info}")
        info = {}
    else:
        try:
            info = read_info(args.info)
        except Unparsable as problem:
            failures.append(f"unparsable coverage report line {problem}")
            info = {}

    listed = [line.split("//")[0].strip() for line in args.files.read_text().splitlines()]
    listed = [name for name in listed if name and not name.startswith("-")]
    rtl = {name: hits for name, hits in info.items() if name.startswith("rtl/")}
    for name in listed if info else []:
        if name in rtl and rtl[name]:
            continue
        # line coverage instruments procedural code only, so a purely structural file has no points
        source = ROOT / name
        text = re.sub(r"//.*", "", source.read_text()) if source.is_file() else ""
        if re.search(r"\b(always|always_ff|always_comb|always_latch|initial)\b", text):
            failures.append(f"{name} has procedural code but no coverage points (not elaborated in the testbench)")

    # per file, per directory, total
    per_directory = defaultdict(lambda: [0, 0])
    per_file = []
    for name, hits in sorted(rtl.items()):
        if not hits:
            continue
        covered = sum(1 for count in hits.values() if count > 0)
        per_file.append((percent(covered, len(hits)), name, covered, len(hits),
                         [line for line, count in hits.items() if count == 0]))
        directory = str(Path(name).parent)
        per_directory[directory][0] += covered
        per_directory[directory][1] += len(hits)
    covered = sum(c for c, _ in per_directory.values())
    total = sum(t for _, t in per_directory.values())

    if info:
        print(f"{'directory':<16} {'lines':>6} {'covered':>8} {'percent':>8}")
        for directory, (hit, count) in sorted(per_directory.items()):
            print(f"{directory:<16} {count:6d} {hit:8d} {percent(hit, count):7.1f}%")
        print(f"{'total':<16} {total:6d} {covered:8d} {percent(covered, total):7.1f}%")
        print()
        print("least covered files")
        for share, name, hit, count, unhit in sorted(per_file)[:args.least]:
            print(f"  {name:<32} {hit:5d}/{count:<5d} {share:5.1f}%  uncovered lines {ranges(unhit)[:90]}")
        print()
        if total == 0:
            failures.append("no rtl/ lines in the coverage report")
        elif percent(covered, total) < args.target:
            failures.append(f"line coverage {percent(covered, total):.1f}% is below the target of "
                            f"{args.target:.0f}%")

    for failure in failures:
        print(f"coverage: {failure}")
    figure = f"{percent(covered, total):.1f}% of {total} rtl lines" if total else "no figures"
    print(f"coverage: {'FAIL' if failures else 'PASS'}, {figure} in {len(scenarios)} scenarios, "
          f"target {args.target:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
