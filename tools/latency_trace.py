#!/usr/bin/env python3
"""Trace the orders of the idle class through the lines of the specification's latency table."""
import argparse
import hashlib
import pickle
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

import scenarios  # noqa: E402,F401  (the plan pickle refers to its classes)

CORE_NS = 1000.0 / 93.75
RX_NS = 8.0
TX_NS = 8.0
PHY_NS = 600.0

# lines of the table: name, bound in ns (the cycles of the table times their periods)
TABLE = [
    ("last FCS nibble at the pins to frame commit", 4.5 * RX_NS),
    ("commit to the first word at the FIFO read", RX_NS + 6 * CORE_NS),
    ("arbiter, three words to the book handshake", 6 * CORE_NS),
    ("book update to evaluation request", 3 * CORE_NS),
    ("scheduler, request to admission", 4 * CORE_NS),
    ("feature engine with row read", 19 * CORE_NS),
    ("row read behind the frame's next book message", 3 * CORE_NS),
    ("scorer", 91 * CORE_NS),
    ("score slice, trigger, limits and decision", 6 * CORE_NS),
    ("order FIFO to TXC at the pin", 7.25 * TX_NS),
]
TOTAL_NS = PHY_NS + sum(bound for _, bound in TABLE)
# the testbench logs whole nanoseconds, so a span may read up to 1 ns long
SLACK_NS = 1.5


def build(work):
    verilator = shutil.which("verilator")
    if verilator is None:
        sys.exit("latency_trace: FAIL, verilator not on PATH")
    rtl = [line.split("#")[0].strip() for line in (ROOT / "rtl/files.f").read_text().splitlines()]
    rtl = [ROOT / line for line in rtl if line and not line.startswith("-")]
    tb = [ROOT / "tb" / name for name in ("prims/ecp5_prims.sv", "prims/ecp5_bram_sim.sv", "tb_config.sv",
                                          "drift_clock.sv", "rgmii_source.sv", "rgmii_sink.sv", "usb_host.sv",
                                          "sdram_model.sv", "tenorite_tb.sv", "latency_trace.sv")]
    sources = rtl + tb
    digest = hashlib.sha256(b"".join(path.read_bytes() for path in sources)).hexdigest()[:16]
    obj = work / f"obj_{digest}"
    binary = obj / "Vlatency_trace"
    if not binary.exists():
        command = [verilator, "--binary", "--timing", "-O3", "--top-module", "latency_trace",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-CFLAGS", "-O2", "--build-jobs", "4",
                   "-Mdir", str(obj)] + [str(path) for path in sources]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not binary.exists():
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            sys.exit("latency_trace: FAIL, the trace build failed")
    return binary


def read_events(path):
    events = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] in ("commit", "word"):
            events[fields[0] + "_" + fields[1]].append((int(fields[2]),))
        else:
            events[fields[0]].append(tuple(int(field) for field in fields[1:]))
    return events


def first_after(events, time, match=lambda event: True):
    return next((event for event in events if event[0] >= time and match(event)), None)


def trace(run):
    plan = pickle.loads((run / "stim" / "plan.pickle").read_bytes())
    events = read_events(run / "out" / "latency_trace.txt")
    last = {}
    for port in "ab":
        for line in (run / "out" / f"sent_{port}.txt").read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "L":
                last[port, int(fields[1])] = int(fields[3])

    rows = []
    for line in (run / "out" / "tx_c.txt").read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "O":
            continue
        frame = bytes(int(value, 16) for value in fields[5:])
        chan = int.from_bytes(frame[58:66], "big")
        if plan.latency_class.get(chan) != "idle":
            continue
        first = int(fields[1])
        carrier = plan.carrier[chan]
        arrival, port = min((last[port, carrier], port) for port in "ab" if (port, carrier) in last)

        # every step is the first matching transfer after the one before it
        commit = first_after(events["commit_" + port], arrival)[0]
        word = first_after(events["word_" + port], commit)[0]
        message = first_after(events["message"], word, lambda e: e[1] == chan)
        request = first_after(events["request"], message[0], lambda e: e[1] == message[2])[0]
        admission = first_after(events["admission"], request, lambda e: e[2] == message[2])
        row = first_after(events["row"], admission[0])[0]
        features = first_after(events["features"], admission[0], lambda e: e[1] == admission[1])[0]
        score = first_after(events["score"], features, lambda e: e[1] == admission[1])[0]
        order = first_after(events["order"], score)[0]

        # the request is sampled by the scheduler a cycle after it is raised, and the row
        # request reaches the book two cycles after the admission when nothing is ahead
        raised = request - CORE_NS * 1000
        row_free = admission[0] + 2 * CORE_NS * 1000
        spans = [commit - arrival, word - commit, message[0] - word, raised - message[0],
                 admission[0] - raised, features - admission[0] - (row - row_free),
                 row - row_free, score - features, order - score, first - order]
        rows.append(dict(chan=chan, port=port, spans=[span / 1000.0 for span in spans],
                         total=(first - arrival) / 1000.0 + PHY_NS))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", default="burst_frames")
    parser.add_argument("--work", type=Path, default=ROOT / "build/latency_trace")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    binary = build(args.work)
    runs = (args.work / "runs").resolve()
    result = subprocess.run([sys.executable, str(ROOT / "tb/run.py"), "--binary", str(binary), "--runs", str(runs),
                             "--scenario", args.scenario, "--jobs", "1"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"latency_trace: FAIL, {args.scenario} did not pass")

    rows = trace(runs / args.scenario)
    if not rows:
        sys.exit(f"latency_trace: FAIL, {args.scenario} sent no order of the idle class")

    faults = []
    print(f"{len(rows)} orders of the idle class in {args.scenario}")
    print(f"{'line':<46} {'table (ns)':>10} {'traced (ns)':>16}")
    for index, (name, bound) in enumerate(TABLE):
        values = [row["spans"][index] for row in rows]
        low, high = min(values), max(values)
        print(f"{name:<46} {bound:>10.1f} {low:>7.1f} to {high:>6.1f}")
        if high > bound + SLACK_NS:
            faults.append(f"{name}: {high:.1f} ns traced against {bound:.1f} ns in the table")
    worst = max(row["total"] for row in rows)
    print(f"{'total with PHY allowances':<46} {TOTAL_NS:>10.1f} {min(r['total'] for r in rows):>7.1f} to {worst:>6.1f}")
    if worst > TOTAL_NS + SLACK_NS:
        faults.append(f"total: {worst:.1f} ns traced against {TOTAL_NS:.1f} ns in the table")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"latency_trace: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
