#!/usr/bin/env python3
"""Rank the slowest register-to-register paths of a placed design.

Reads the dump written by flow/dump_placed.py (every net's driver, sinks and the
placer's estimated wire delay to each sink) and walks the netlist with fixed cell
delays. The wire delays are nextpnr's estimates; the cell delays are rounded figures,
so the result ranks paths and is not a timing sign-off.
"""
import argparse
import collections
import json
import re
import sys

CLK_TO_Q = {"TRELLIS_FF": 0.40, "DP16KD": 4.20, "TRELLIS_IO": 0.0, "IOLOGIC": 0.40, "SIOLOGIC": 0.40}
SETUP = 0.10
LUT = 0.45
CARRY = 0.10
COMB_TYPES = {"TRELLIS_COMB", "CCU2C", "L6MUX21", "PFUMX"}
SYNC_INPUTS = re.compile(r"^(WD\d|WAD\d|WRE)$")


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    return data["cells"], data["nets"]


def routed_ends(path, cells, clock):
    """Endpoints of a routed run, from a nextpnr --detailed-timing-report.

    nextpnr gives each sink pin its arrival time in that report, so the endpoints need no
    delay model here. Each path is traced back through the latest input of every LUT.
    """
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit(f"placed_paths.py: {path} has no detailed net timings")
    arrival = {}
    driver = {}
    inputs = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            pin = (end["cell"], end["port"])
            arrival[pin] = max(arrival.get(pin, 0.0), max(end["delay"]))
            driver[pin] = (net["driver"], net["net"])
            inputs[end["cell"]].append(pin)
    ends = []
    for (cell, port), time in arrival.items():
        ctype, cclk, _ = cells.get(cell, (None, None, None))
        sequential = ctype not in COMB_TYPES and cclk == clock
        sync_comb = ctype in COMB_TYPES and cclk == clock and SYNC_INPUTS.match(port)
        if (sequential or sync_comb) and port not in ("CLK", "WCK", "CLKA", "CLKB"):
            ends.append((time, cell, port))

    def trace(cell, port):
        steps = []
        pin = (cell, port)
        seen = set()
        while pin in driver and pin not in seen:
            seen.add(pin)
            source, net = driver[pin]
            steps.append((source, net, arrival[pin]))
            if cells.get(source, (None,))[0] not in COMB_TYPES:
                break
            candidates = [p for p in inputs[source] if not SYNC_INPUTS.match(p[1])]
            if not candidates:
                break
            pin = max(candidates, key=lambda p: arrival[p])
        return list(reversed(steps))

    return ends, trace


def analyse(cells, nets, clock):
    # sinks per driver output, and drivers per cell input
    fanin = collections.defaultdict(list)  # cell -> [(port, driver cell, driver port, net, wire delay)]
    for name, dcell, dport, sinks in nets:
        for scell, sport, delay in sinks:
            fanin[scell].append((sport, dcell, dport, name, delay))

    memo = {}

    def arrival(cell):
        """Arrival time at the output of a cell, with the input that set it."""
        if cell in memo:
            return memo[cell]
        ctype, cclk, _ = cells[cell]
        if ctype not in COMB_TYPES:
            if cclk == clock or ctype == "TRELLIS_IO":
                memo[cell] = (CLK_TO_Q.get(ctype, 0.4), None)
            else:
                memo[cell] = (None, None)
            return memo[cell]
        memo[cell] = (None, None)  # guards against loops
        best = (None, None)
        for port, dcell, dport, net, delay in fanin[cell]:
            if SYNC_INPUTS.match(port):
                continue
            start, _ = arrival(dcell)
            if start is None:
                continue
            through = start + delay + (CARRY if port == "FCI" else LUT)
            if best[0] is None or through > best[0]:
                best = (through, (port, dcell, dport, net, delay))
        memo[cell] = best
        return best

    sys.setrecursionlimit(1000000)
    ends = []
    for cell, (ctype, cclk, _) in cells.items():
        sync_comb = ctype in COMB_TYPES and cclk == clock
        if not (ctype not in COMB_TYPES and cclk == clock) and not sync_comb:
            continue
        for port, dcell, dport, net, delay in fanin[cell]:
            if ctype in COMB_TYPES and not SYNC_INPUTS.match(port):
                continue
            if port in ("CLK", "WCK", "CLKA", "CLKB"):
                continue
            start, _ = arrival(dcell)
            if start is None:
                continue
            ends.append((start + delay + SETUP, cell, port, dcell, net, delay))
    return ends, memo


def trace(memo, dcell, net, delay):
    steps = [(dcell, net, delay)]
    cell = dcell
    while True:
        entry = memo.get(cell)
        if not entry or entry[1] is None:
            break
        port, dcell, dport, net, delay = entry[1]
        steps.append((dcell, net, delay))
        cell = dcell
    return list(reversed(steps))


def unit(name, depth):
    name = re.split(r"_(?:TRELLIS|LUT4|CCU2C|DP16KD|PFUMX|L6MUX)", name)[0]
    parts = name.split(".")
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--clock", default="$glbnet$clk_core")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--routed", help="nextpnr JSON report with detailed net timings of a "
                        "routed run of the same netlist; its arrival times replace the estimates")
    args = parser.parse_args()
    cells, nets = load(args.dump)
    if not any(c[1] == args.clock for c in cells.values()):
        sys.exit(f"placed_paths.py: no cell on clock {args.clock}")
    if args.routed:
        routed, routed_trace = routed_ends(args.routed, cells, args.clock)
        ends = [(time, cell, port, None, None, None) for time, cell, port in routed]
    else:
        ends, memo = analyse(cells, nets, args.clock)
        routed_trace = None
    if not ends:
        sys.exit("placed_paths.py: no endpoint found")
    ends.sort(reverse=True)
    failing = [e for e in ends if e[0] > args.period]
    print(f"clock {args.clock}: {len(ends)} endpoints, worst {ends[0][0]:.2f} ns, "
          f"{len(failing)} over {args.period:.2f} ns")
    groups = collections.Counter()
    worst = {}
    for total, cell, port, dcell, net, delay in failing:
        steps = routed_trace(cell, port) if routed_trace else trace(memo, dcell, net, delay)
        if not steps:
            continue
        key = (unit(steps[0][0], args.depth), unit(cell, args.depth))
        groups[key] += 1
        worst[key] = max(worst.get(key, 0), total)
    print("\nfailing endpoints by start and end unit")
    for key, count in groups.most_common(40):
        print(f"  {count:6d}  worst {worst[key]:6.2f}  {key[0]}  ->  {key[1]}")
    shown = set()
    printed = 0
    for total, cell, port, dcell, net, delay in ends:
        steps = routed_trace(cell, port) if routed_trace else trace(memo, dcell, net, delay)
        if not steps:
            continue
        key = (unit(steps[0][0], args.depth), unit(cell, args.depth))
        if key in shown:
            continue
        shown.add(key)
        print(f"\n{total:6.2f} ns  to {cell}.{port}")
        for scell, snet, sdelay in steps:
            label = "at" if routed_trace else "wire"
            print(f"    {label} {sdelay:5.2f}  from {scell[-70:]:70s} net {snet[-70:]}")
        printed += 1
        if printed >= args.paths:
            break


if __name__ == "__main__":
    main()
