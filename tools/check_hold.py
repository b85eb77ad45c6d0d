#!/usr/bin/env python3
"""Hold slack of every clock domain of a routed seed, with the clock skew nextpnr leaves out."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import routed_timing  # noqa: E402

# Assumed bound on the skew between two sinks of one global clock network. nextpnr gives
# the global networks zero delay, and the Trellis interconnect data have no delay class for
# their wires. flow/ram_hold.py sizes its buffer LUTs against this bound.
SKEW_BOUND = 0.30


def trace(design, arrival, pin, launch):
    """Walk back along the earliest arrival to the launching register."""
    while pin not in design.sources:
        here = arrival[pin][launch][0]
        previous = None
        for driver, low, _ in design.fanin.get(pin, ()):
            there = arrival.get(driver, {}).get(launch)
            if there is not None and abs(there[0] + low - here) < 1e-6:
                previous = driver
                break
        if previous is None:
            break
        pin = previous
    return pin


def straight_ram_inputs(design, skew):
    """Block RAM inputs wired straight to a flip-flop, with whether only the route covers the skew."""
    found = []
    for (cell, port), checks in design.ends.items():
        if design.cells[cell]["type"] != "DP16KD":
            continue
        for driver, low, _ in design.fanin.get((cell, port), ()):
            source = design.sources.get(driver)
            if source is None or design.cells[driver[0]]["type"] != "TRELLIS_FF":
                continue
            for capture, capture_edge, _, hold, _ in set(checks):
                if capture != source[0] or capture_edge != source[1]:
                    continue
                exposed = source[2] - hold < skew
                found.append((source[2] + low - hold - skew, exposed, driver[0], cell, port))
    return sorted(found)


def main(argv):
    parser = argparse.ArgumentParser(description="hold slack per clock domain")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--skew", type=float, default=SKEW_BOUND,
                        help="skew bound of one global clock network in ns (assumed)")
    options = parser.parse_args(argv)

    design = routed_timing.load(options.directory)
    try:
        periods = design.periods()
        arrival = design.arrivals()
    except routed_timing.RoutedError as error:
        sys.exit(f"check_hold: FAIL, {error}")

    worst = {}
    counts = defaultdict(int)
    negative = defaultdict(int)
    for end, checks in design.ends.items():
        here = arrival.get(end, {})
        for capture, capture_edge, setup, hold, kind in set(checks):
            for (launch, launch_edge), (early, _) in here.items():
                if launch != capture:
                    continue
                credit = 0.0
                if launch_edge != capture_edge:
                    if capture not in periods:
                        sys.exit(f"check_hold: FAIL, no constrained period for {capture}")
                    credit = periods[capture] / 2
                before_skew = early + credit - hold
                key = (capture, kind)
                counts[key] += 1
                if before_skew - options.skew < 0:
                    negative[key] += 1
                if key not in worst or before_skew < worst[key][0]:
                    worst[key] = (before_skew, early, hold, credit, end, (launch, launch_edge))

    if not worst:
        sys.exit("check_hold: FAIL, no register-to-register path found")

    lines = [f"hold of {options.directory}, skew bound {options.skew:.2f} ns (assumed)",
             f"{'domain':<9} {'pins':<6} {'ends':>6} {'earliest':>9} {'hold':>6} {'slack':>7} "
             f"{'failing':>7}"]
    worst_paths = []
    faults = []
    expected = {check[0] for end, checks in design.ends.items() if arrival.get(end) for check in checks}
    seen = {domain for domain, _ in worst}
    for domain in sorted(expected - seen):
        faults.append(f"no register-to-register path in domain {domain}")
    for key in sorted(worst):
        before_skew, early, hold, credit, end, launch = worst[key]
        slack = before_skew - options.skew
        source = trace(design, arrival, end, launch)
        label = f"  {key[0]} {key[1]}: {design.label(source[0])} -> {design.label(end[0])} {end[1]}"
        if credit:
            label += f", other edge ({credit:.2f} ns)"
        worst_paths.append(label)
        lines.append(f"{key[0]:<9} {key[1]:<6} {counts[key]:>6} {early:>9.3f} {hold:>6.3f} "
                     f"{slack:>7.3f} {negative[key]:>7}")
        if negative[key]:
            faults.append(f"{key[0]} {key[1]}: {negative[key]} endpoints below zero, "
                          f"worst {slack:.3f} ns")
    lines.append("earliest path of each domain")
    lines += worst_paths
    tolerated = min(item[0] for item in worst.values())
    lines.append(f"largest skew every domain tolerates: {tolerated:.3f} ns")

    straight = straight_ram_inputs(design, options.skew)
    exposed = [item for item in straight if item[1]]
    lines.append(f"block RAM inputs fed straight from a flip-flop: {len(straight)}, exposed "
                 f"(clock to Q less hold below the skew bound): {len(exposed)}")
    for margin, _, source, cell, port in exposed[:5]:
        lines.append(f"  {margin:7.3f}  {design.label(source)} -> {design.label(cell)} {port}")
    short = [item for item in exposed if item[0] < 0]
    if short:
        faults.append(f"{len(short)} exposed block RAM inputs below zero, worst {short[0][0]:.3f} ns")
    for fault in faults:
        lines.append(f"fault: {fault}")
    lines.append(f"check_hold: {'FAIL' if faults else 'pass'}")
    text = "\n".join(lines) + "\n"
    (options.directory / "hold.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
