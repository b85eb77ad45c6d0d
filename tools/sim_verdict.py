#!/usr/bin/env python3
"""Judge a testbench run against the list of known misses.

usage: sim_verdict.py SUMMARY_JSON KNOWN_MISSES [SCENARIO...]

Every scenario named must appear in the summary. A failure passes only when the
scenario is listed in KNOWN_MISSES with its reason; a listed scenario that now passes
fails the verdict, so the list is kept exact.
"""
import json
import sys


def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            name, _, reason = text.partition(" ")
            if not reason.strip():
                sys.exit(f"sim_verdict.py: {path}:{number}: {name} has no reason")
            known[name] = reason.strip()
    return known


def main(arguments):
    if len(arguments) < 2:
        sys.exit(__doc__)
    summary_path, known_path, expected = arguments[0], arguments[1], arguments[2:]
    try:
        with open(summary_path) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"sim_verdict.py: no usable summary: {error}")
    known = read_known(known_path)
    problems = []
    for name in expected:
        if name not in summary:
            problems.append(f"{name}: not in the summary (did not run)")
    passed = failed = 0
    for name, result in sorted(summary.items()):
        status = result.get("status")
        if status == "PASS":
            passed += 1
            line = f"{name}: pass"
            if name in known:
                problems.append(f"{name}: passes but is listed as a known miss")
        elif status == "FAIL":
            failed += 1
            first = (result.get("errors") or ["no error text"])[0]
            if name in known:
                line = f"{name}: known miss ({known[name]}); first error: {first}"
            else:
                line = f"{name}: FAIL, not a known miss; first error: {first}"
                problems.append(f"{name}: new failure")
        else:
            problems.append(f"{name}: status {status!r} not understood")
            continue
        print(line)
    for problem in problems:
        print(f"sim_verdict: {problem}")
    print(f"testbench: {passed} scenarios passed, {failed} failed, "
          f"{len([n for n in summary if n in known and summary[n].get('status') == 'FAIL'])} of them known misses")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
