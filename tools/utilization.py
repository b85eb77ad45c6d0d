#!/usr/bin/env python3
"""Print the device cells that Yosys reports for the whole design."""
import re
import sys

CELLS = {
    "LUT4": "LUT4",
    "TRELLIS_FF": "flip-flops",
    "CCU2C": "carry cells (2 LUT4 each)",
    "DP16KD": "EBR",
    "MULT18X18D": "MULT18",
    "TRELLIS_DPR16X4": "distributed RAM",
    "EHXPLLL": "PLL",
}


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"utilization.py: {error}")
    top = text.split("=== design hierarchy ===")[-1] if "=== design hierarchy ===" in text else text
    counts = {}
    for cell in CELLS:
        found = re.findall(rf"^\s+(\d+)\s+.*?\b{cell}\b\s*$|^\s+{cell}\s+(\d+)\s*$", top, re.M)
        if found:
            last = found[-1]
            counts[cell] = int(last[0] or last[1])
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        sys.exit(f"utilization.py: {path} has no LUT4 or flip-flop count")
    luts = counts["LUT4"] + 2 * counts.get("CCU2C", 0)
    print(f"LUT4 including carry cells: {luts} of 83640 ({100 * luts / 83640:.1f} %)")
    for cell, label in CELLS.items():
        print(f"  {label:<28} {counts.get(cell, 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/synth/utilization.txt"))
