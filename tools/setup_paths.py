#!/usr/bin/env python3
"""Setup endpoints of one clock domain of a routed seed below a slack, grouped by source.

Reads the same routed files as the crossing and hold checks (routed.json, tenorite.sdf,
report.json), so it ranks every failing endpoint, where nextpnr's report names only the
worst path of each clock. With --path it prints the latest path into the first endpoint
whose cell name contains the given text, with the site of every pin.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import routed_timing  # noqa: E402


def trace_late(design, arrival, pin, launch):
    """Walk back along the latest arrival to the launching register."""
    path = [pin]
    while pin not in design.sources:
        here = arrival[pin][launch][1]
        previous = None
        for driver, _, high in design.fanin.get(pin, ()):
            there = arrival.get(driver, {}).get(launch)
            if there is not None and abs(there[1] + high - here) < 1e-6:
                previous = driver
                break
        if previous is None:
            raise routed_timing.RoutedError(f"no latest driver found for {pin}")
        pin = previous
        path.append(pin)
    return path


def unit_of(cell):
    parts = re.split(r"_(?:LUT4|TRELLIS|CCU2C|DP16KD|PFUMX|L6MUX)|\$", cell)[0].split(".")
    return ".".join(parts[:3] if parts[0] == "core" else parts[:2])


def main(argv):
    parser = argparse.ArgumentParser(description="failing setup endpoints of one domain")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--domain", default="core")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ns")
    parser.add_argument("--groups", type=int, default=25)
    parser.add_argument("--path", help="print the path into the first endpoint matching this")
    options = parser.parse_args(argv)

    design = routed_timing.load(options.directory)
    try:
        periods = design.periods()
        arrival = design.arrivals()
        if options.domain not in periods:
            raise routed_timing.RoutedError(f"no constrained period for {options.domain}")
        period = periods[options.domain]
        rows = []
        for end, checks in design.ends.items():
            here = arrival.get(end, {})
            for capture, capture_edge, setup, _, _ in set(checks):
                if capture != options.domain:
                    continue
                for (launch, launch_edge), (_, late) in here.items():
                    if launch != capture or launch_edge != capture_edge:
                        continue
                    slack = period - late - setup
                    if slack < options.below:
                        rows.append((slack, end, (launch, launch_edge)))
        rows.sort(key=lambda row: row[0])
        groups = Counter()
        worst = {}
        for slack, end, launch in rows:
            source = trace_late(design, arrival, end, launch)[-1]
            key = (design.label(source[0]), unit_of(end[0]))
            groups[key] += 1
            worst.setdefault(key, slack)
    except routed_timing.RoutedError as error:
        sys.exit(f"setup_paths: FAIL, {error}")

    print(f"{options.directory}: {len(rows)} {options.domain} endpoints below "
          f"{options.below:.3f} ns of slack, period {period:.3f} ns")
    print(f"{'worst':>7} {'ends':>5}  source -> unit of the endpoints")
    for key in sorted(groups, key=lambda key: worst[key])[:options.groups]:
        print(f"{worst[key]:7.3f} {groups[key]:5d}  {key[0]} -> {key[1]}")

    if options.path:
        match = next((row for row in rows if options.path in row[1][0]), None)
        if match is None:
            sys.exit(f"setup_paths: FAIL, no endpoint below the bound matches {options.path}")
        slack, end, launch = match
        print(f"latest path into {end[0]}.{end[1]}, slack {slack:.3f} ns")
        for cell, port in reversed(trace_late(design, arrival, end, launch)):
            bel = design.cells[cell].get("bel", "")
            print(f"  {arrival[(cell, port)][launch][1]:7.3f}  {bel:<20} {cell}.{port}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
