#!/usr/bin/env python3
"""Resources by unit from a netlist synthesized with its hierarchy kept.

usage: unit_resources.py NETLIST.json

Each module of the netlist is one instance, named TYPE$PATH. Every instance below
the top and below the core is a unit, counted with every module below it. A netlist
without exactly one root, or without the core, fails the run.
"""
import json
import sys
from collections import Counter

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
HEADINGS = ["LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT18X18D"]


def totals(modules, name, memo):
    if name not in memo:
        count = Counter()
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules and modules[cell["type"]]["cells"]:
                count.update(totals(modules, cell["type"], memo))
            else:
                count[cell["type"]] += 1
        memo[name] = count
    return memo[name]


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        modules = json.load(handle)["modules"]
    used = {cell["type"] for module in modules.values() for cell in module["cells"].values()}
    roots = [name for name, module in modules.items() if module["cells"] and name not in used
             and "$" not in name]
    if len(roots) != 1:
        sys.exit(f"unit_resources: expected one root module, found {roots}")
    root = roots[0]
    paths = {name.split("$", 1)[1]: name for name in modules if "$" in name and "." in name}
    core = f"{root}.core"
    if core not in paths:
        sys.exit(f"unit_resources: no instance {core} in the netlist")

    memo = {}
    rows = []
    for path, name in sorted(paths.items()):
        parent = path.rsplit(".", 1)[0]
        if parent in (root, core) and path != core:
            rows.append((path[len(root) + 1:], totals(modules, name, memo)))
    rows.append(("core, own logic", Counter({kind: modules[paths[core]]["cells"] and
                                                 sum(1 for cell in modules[paths[core]]["cells"].values()
                                                     if cell["type"] == kind) for kind in KINDS})))
    rows.append(("top, own logic", Counter({kind: sum(1 for cell in modules[root]["cells"].values()
                                                      if cell["type"] == kind) for kind in KINDS})))
    rows.append(("whole design", totals(modules, root, memo)))

    width = max(len(name) for name, _ in rows)
    print(f"{'unit':{width}}  " + "  ".join(f"{heading:>10}" for heading in HEADINGS))
    for name, count in rows:
        if any(count[kind] for kind in KINDS):
            print(f"{name:{width}}  " + "  ".join(f"{count[kind]:>10,}" for kind in KINDS))


if __name__ == "__main__":
    main(sys.argv[1:])
