#!/usr/bin/env python3
"""Checks the SDRAM io routes of nextpnr reports against the interface budget."""
import json
import sys

# fabric register clock to output, speed grade 7, as nextpnr reports it
CLOCK_TO_Q = 0.46

# limits in ns (interface budget, SDRAM section)
CAPTURE_ROUTE_MAX = 3.0
DATA_LAG_MIN = 1.3
DATA_LAG_MAX = 8.0


def routes(report):
    capture, data, tristate = [], [], []
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = max(endpoint["delay"])
            if net["net"].startswith("pins.read_rise["):
                capture.append(delay)
            elif net["net"].startswith("pins.write_pin["):
                data.append(delay)
            elif endpoint["port"] == "T" and ".data_bits[" in endpoint["cell"]:
                tristate.append(delay)
    return capture, data, tristate


def main(paths):
    failures = 0
    print("report  capture route  data lag     tristate lag")
    for path in paths:
        with open(path) as handle:
            capture, data, tristate = routes(json.load(handle))
        if len(capture) != 16 or len(data) != 16 or len(tristate) != 16:
            print(f"{path}: expected 16 routes of each kind, found "
                  f"{len(capture)}, {len(data)}, {len(tristate)}")
            failures += 1
            continue
        lags = [CLOCK_TO_Q + delay for delay in data + tristate]
        print(f"{path}  {min(capture):.2f}-{max(capture):.2f}     "
              f"{CLOCK_TO_Q + min(data):.2f}-{CLOCK_TO_Q + max(data):.2f}    "
              f"{CLOCK_TO_Q + min(tristate):.2f}-{CLOCK_TO_Q + max(tristate):.2f}")
        if max(capture) > CAPTURE_ROUTE_MAX:
            print(f"{path}: capture route {max(capture):.2f} ns above {CAPTURE_ROUTE_MAX} ns")
            failures += 1
        if min(lags) < DATA_LAG_MIN:
            print(f"{path}: data lag {min(lags):.2f} ns below {DATA_LAG_MIN} ns (hold)")
            failures += 1
        if max(lags) > DATA_LAG_MAX:
            print(f"{path}: data lag {max(lags):.2f} ns above {DATA_LAG_MAX} ns (setup)")
            failures += 1
    print("io timing:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: io_timing.py report.json ...")
    sys.exit(main(sys.argv[1:]))
