#!/usr/bin/env python3
"""Put buffer LUTs between flip-flops and the block RAM inputs they would reach too early."""
import argparse
import json
import math
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
from check_hold import SKEW_BOUND  # noqa: E402
from check_pins import find_database  # noqa: E402

RAM = "DP16KD"
FF = "TRELLIS_FF"
BUFFER_INIT = "1010101010101010"
KEEP = "00000000000000000000000000000001"


def trellis_figures(grade):
    """Minimum clock to Q and LUT delays and the largest hold time of every block RAM input."""
    path = find_database().parent.parent / "timing" / f"speed_{grade}" / "cells.json"
    with open(path) as handle:
        cells = json.load(handle)
    clock_to_q, lut = [], []
    for entry in cells["SLOGICB"]:
        if entry["type"] != "IOPath":
            continue
        low = min(entry["rising"] + entry["falling"]) / 1000
        if entry["from_pin"] == "CLK" and entry["to_pin"] in ("Q0", "Q1"):
            clock_to_q.append(low)
        if entry["from_pin"][0] in "ABCD" and entry["to_pin"] in ("F0", "F1"):
            lut.append(low)
    holds = {}
    for variant, entries in cells.items():
        if variant.split(":")[0] != RAM:
            continue
        for entry in entries:
            if entry["type"] == "SetupHold":
                holds[entry["pin"]] = max(holds.get(entry["pin"], 0.0), max(entry["hold"]) / 1000)
    if not clock_to_q or not lut or not holds:
        sys.exit(f"ram_hold: FAIL, {path} lacks the flip-flop, LUT or {RAM} figures")
    return min(clock_to_q), min(lut), holds, path


def bit_names(module):
    names = {}
    ordered = sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0]))
    for name, info in ordered:
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(info["bits"]) == 1 else f"{name}[{index}]"
    return names


def main(argv):
    parser = argparse.ArgumentParser(description="buffer LUTs in front of block RAM inputs")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--grade", default="7")
    options = parser.parse_args(argv)

    clock_to_q, lut, holds, source = trellis_figures(options.grade)

    # LUTs each input needs so that, with no route at all, it keeps the skew bound
    stages = {pin: max(0, math.ceil(round((SKEW_BOUND + hold - clock_to_q) / lut, 6)))
              for pin, hold in holds.items()}

    with open(options.netlist) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        sys.exit(f"ram_hold: FAIL, {options.netlist} has {len(tops)} top modules")
    module = tops[0]
    cells = module["cells"]
    if any("$ram_hold" in name for name in cells):
        sys.exit(f"ram_hold: FAIL, {options.netlist} already has hold LUTs")

    flops = {}
    for name, cell in cells.items():
        if cell["type"] == FF:
            for bit in cell["connections"].get("Q", []):
                flops[bit] = name
    if not flops or not any(cell["type"] == RAM for cell in cells.values()):
        sys.exit(f"ram_hold: FAIL, {options.netlist} has no {FF} or no {RAM} cells")

    loads = {}
    for name, cell in sorted(cells.items()):
        if cell["type"] != RAM:
            continue
        for pin, bits in sorted(cell["connections"].items()):
            if stages.get(pin, 0) and len(bits) == 1 and bits[0] in flops:
                loads.setdefault(bits[0], []).append((name, pin))

    # one chain per flip-flop, each input taken from the stage it needs
    names = bit_names(module)
    next_bit = 1 + max(bit for info in module["netnames"].values() for bit in info["bits"]
                       if isinstance(bit, int))
    added = 0
    for bit, sinks in sorted(loads.items()):
        label = names.get(bit, f"{flops[bit]}.Q")
        tap = {0: bit}
        for stage in range(1, max(stages[pin] for _, pin in sinks) + 1):
            name = f"{label}$ram_hold" + (f"_{stage}" if stage > 1 else "")
            cells[name + "_lut"] = {
                "hide_name": 0,
                "type": "LUT4",
                "parameters": {"INIT": BUFFER_INIT},
                "attributes": {"keep": KEEP},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": [tap[stage - 1]], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [next_bit]},
            }
            module["netnames"][name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            tap[stage] = next_bit
            next_bit += 1
            added += 1
        for ram, pin in sinks:
            cells[ram]["connections"][pin] = [tap[stages[pin]]]

    with open(options.netlist, "w") as handle:
        json.dump(netlist, handle)

    inputs = Counter(pin.rstrip("0123456789") for sinks in loads.values() for _, pin in sinks)
    rams = {ram for sinks in loads.values() for ram, _ in sinks}
    print(f"ram_hold: clock to Q {clock_to_q:.3f} ns, LUT {lut:.3f} ns, skew bound {SKEW_BOUND:.2f} ns "
          f"(assumed), from {source.parent.name}")
    for group in sorted(inputs):
        hold = holds[next(pin for pin in holds if pin.rstrip("0123456789") == group)]
        count = stages[next(pin for pin in holds if pin.rstrip("0123456789") == group)]
        print(f"ram_hold: {group:<4} hold {hold:.3f} ns, {inputs[group]} inputs from flip-flops, "
              f"{count} LUT each")
    print(f"ram_hold: {sum(inputs.values())} {RAM} inputs of {len(rams)} block RAMs behind "
          f"{added} LUT4 from {len(loads)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
