#!/usr/bin/env python3
"""Check the clock constraints of the pin file against the clock plan.

The PLL outputs are derived by nextpnr from the oscillator's constraint, so the pin
file constrains exactly the five clocks that enter on pins.
"""
import re
import sys

PLAN = {
    "clk_25m": 25.0,
    "rgmii_a_rxc": 125.0,
    "rgmii_b_rxc": 125.0,
    "rgmii_c_rxc": 125.0,
    "usb_clkout": 60.0,
}


def main(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"check_clocks.py: {error}")
    found = {}
    problems = []
    for number, line in enumerate(lines, start=1):
        if not line.strip().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHz\s*;\s*', line)
        if not match:
            problems.append(f"{path}:{number}: cannot parse '{line.strip()}'")
            continue
        port, value = match.group(1), float(match.group(2))
        if port in found:
            problems.append(f"{path}:{number}: {port} constrained twice")
        found[port] = value
    for port, value in PLAN.items():
        if port not in found:
            problems.append(f"{port}: no FREQUENCY constraint")
        elif abs(found[port] - value) > 1e-6:
            problems.append(f"{port}: {found[port]} MHz in the pin file, {value} MHz in the clock plan")
    for port in found:
        if port not in PLAN:
            problems.append(f"{port}: FREQUENCY on a port that is not a clock input")
    for problem in problems:
        print(f"check_clocks: {problem}")
    print(f"check_clocks: {len(PLAN) - len([p for p in PLAN if p not in found])} of {len(PLAN)} clock inputs constrained, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "constraints/tenorite.lpf"))
