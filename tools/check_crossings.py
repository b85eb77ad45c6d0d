#!/usr/bin/env python3
"""Check every clock crossing of a routed seed against its bound in the specification."""
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import routed_timing  # noqa: E402

# rows of the Crossings table: name, source domains, destination domains, whether the
# structure also carries paths back (pointers, acknowledges, reset pairs), and the
# register names that place a path in the row
CROSSINGS = [
    ("feed messages", {"rx_a", "rx_b"}, {"core"}, True,
     r"^port_[ab]\.rx_path\.fifo\.|^core\.feed_[ab]_fifo_reset"),
    ("link status", {"rx_a", "rx_b", "rx_c"}, {"core"}, False, r"^link_sync\.|^link_[abc]$"),
    ("clock watchdog", {"rx_a", "rx_b", "rx_c"}, {"core"}, False, r"^watchdog_[abc]\.(toggle|divider)"),
    ("counter snapshots", {"rx_a", "rx_b", "rx_c"}, {"core"}, True,
     r"^port_[ab]\.rx_path\.counters\.|^port_c\.counters\."),
    ("feed filters, card MAC", {"core"}, {"rx_a", "rx_b", "rx_c"}, True,
     r"^filter_[ab]\.|^card_mac\.|^port_[ab]\.rx_path\.decoder\.|^port_c\.mac_in\."),
    ("order template", {"core"}, {"tx"}, True, r"^order_template\.|^port_c\.tx_path\.builder\."),
    ("orders", {"core"}, {"tx"}, True, r"^port_c\.tx_path\.(order_queue|store)\."),
    ("timestamp", {"tx"}, {"rx_a", "rx_b", "core"}, False, r"^ts_to_(rx_a|rx_b|core)\."),
    ("journal records", {"core"}, {"sdram"}, True, r"^journal\.record_crossing\."),
    ("journal drain", {"sdram"}, {"usb"}, True, r"^journal\.drain_crossing\."),
    ("journal fill level", {"sdram"}, {"core"}, True, r"^journal\.level_crossing\."),
    ("journal records offered", {"core"}, {"sdram"}, False, r"^journal\.offered_"),
    ("JOURNAL_LOST", {"sdram"}, {"core"}, True, r"^journal\.lost_snapshot\."),
    ("commands", {"usb"}, {"core"}, True, r"^command_crossing\."),
    ("responses", {"core"}, {"usb"}, True, r"^response_crossing\."),
    ("reset requests", {"core"}, {"osc"}, False, r"^resets\.request_meta|^request_hold"),
    ("reset state", {"rx_a", "rx_b", "rx_c", "tx", "core", "sdram", "usb"}, {"core"}, False,
     r"^reset_state_sync\."),
    ("read data", {"sdram_rd"}, {"sdram"}, False, r"^sdram_pins\.|^sdram_read_data"),
]

# domain resets, asserted from the oscillator domain or from the receive-clock watchdog
# in core and released by a synchronizer on the domain's clock
RESETS = [
    ("domain reset", {"osc"}, {"rx_a", "rx_b", "rx_c", "tx", "core", "sdram", "usb"},
     r"^reset_async\[|^resets\."),
    ("watchdog reset", {"core"}, {"rx_a", "rx_b", "rx_c"}, r"^sync_rx_[abc]\.chain|^rst_rx_[abc]_local$"),
]

TRANSFER = "read data"
TRANSFER_BOUND = 6.25
TRANSFER_PHASE = 3.75


def rules():
    table = [(name, sources, destinations, both, re.compile(pattern))
             for name, sources, destinations, both, pattern in CROSSINGS]
    table += [(name, sources, destinations, False, re.compile(pattern))
              for name, sources, destinations, pattern in RESETS]
    return table


def crossing_paths(design):
    """Every register-to-register path between two domains, worst and best per pair."""
    arrival = design.arrivals()
    paths = []
    for end, checks in design.ends.items():
        here = arrival.get(end, {})
        for capture, _, setup, hold, _ in set(checks):
            foreign = {key for key in here if key[0] != capture}
            for launch in sorted(foreign):
                for source, (early, late) in cone(design, arrival, end, launch).items():
                    paths.append({"source": source[0], "launch": launch[0], "end": end,
                                  "capture": capture, "max": late + setup, "min": early, "hold": hold})
    return paths


def storage_paths(design):
    """Distributed RAM written in one domain and read into registers of another.

    nextpnr has no arc from the write clock to the read data of a DPRAM, so these are
    listed and classified here but carry no delay.
    """
    written = defaultdict(set)
    for cell, info in design.cells.items():
        if info["type"] == "TRELLIS_COMB" and "WCK" in info["ports"]:
            domain = routed_timing.domain_of(info["ports"]["WCK"])
            if domain is None:
                raise routed_timing.RoutedError(f"{cell} is written on {info['ports']['WCK']}, "
                                                f"which is no known clock")
            written[(cell, "F")].add(domain)
    reach = defaultdict(set)
    for pin, domains in written.items():
        reach[pin] |= domains
    for pin in design.order():
        if reach.get(pin):
            for sink, _, _ in design.fanout.get(pin, ()):
                reach[sink] |= reach[pin]

    paths = []
    for end, checks in design.ends.items():
        for capture, *_ in set(checks):
            for launch in sorted(reach.get(end, set()) - {capture}):
                members, stack = set(), [end]
                while stack:
                    pin = stack.pop()
                    if pin in members:
                        continue
                    members.add(pin)
                    for driver, _, _ in design.fanin.get(pin, ()):
                        if launch in reach.get(driver, ()):
                            stack.append(driver)
                for pin in members:
                    if launch in written.get(pin, ()):
                        paths.append({"source": pin[0], "launch": launch, "end": end,
                                      "capture": capture})
    return paths


def cone(design, arrival, end, launch):
    """Sources of one launching domain behind an endpoint, with their path delays."""
    members = set()
    stack = [end]
    while stack:
        pin = stack.pop()
        if pin in members:
            continue
        members.add(pin)
        for driver, _, _ in design.fanin.get(pin, ()):
            if launch in arrival.get(driver, {}):
                stack.append(driver)

    # latest and earliest delay from each member to the endpoint
    to_end = {end: (0.0, 0.0)}
    design.order()
    for pin in sorted(members, key=lambda pin: design.position.get(pin, -1), reverse=True):
        if pin == end:
            continue
        best = None
        for sink, low, high in design.fanout.get(pin, ()):
            if sink in to_end:
                early, late = to_end[sink][0] + low, to_end[sink][1] + high
                best = (early, late) if best is None else (min(best[0], early), max(best[1], late))
        if best is not None:
            to_end[pin] = best

    found = {}
    for pin in members:
        source = design.sources.get(pin)
        if source and (source[0], source[1]) == launch and pin in to_end:
            early, late = to_end[pin]
            found[pin] = (source[2] + early, source[3] + late)
    return found


def classify(design, path, table):
    names = (design.register_names(path["source"], inputs=True)
             + design.register_names(path["end"][0], inputs=True))
    for name, sources, destinations, both, pattern in table:
        forward = path["launch"] in sources and path["capture"] in destinations
        backward = both and path["launch"] in destinations and path["capture"] in sources
        if (forward or backward) and any(pattern.search(item) for item in names):
            return name
    return None


def bound_of(periods, path, row):
    if row == TRANSFER:
        return TRANSFER_BOUND
    missing = [domain for domain in (path["launch"], path["capture"]) if domain not in periods]
    if missing:
        raise routed_timing.RoutedError(f"no constrained period for {', '.join(missing)}")
    return min(periods[path["launch"]], periods[path["capture"]])


def compare_with_report(design, worst):
    """nextpnr's worst path of every clock pair must be the worst path found here."""
    problems = []
    for entry in design.report.get("critical_paths", []):
        launch = routed_timing.domain_of(entry["from"].split()[-1])
        capture = routed_timing.domain_of(entry["to"].split()[-1])
        if launch is None or capture is None or launch == capture:
            continue
        total = sum(step["delay"] for step in entry["path"])
        mine = worst.get((launch, capture))
        if mine is None:
            problems.append(f"nextpnr reports a {launch} to {capture} path of {total:.2f} ns, "
                            f"none was found here")
        elif abs(mine - total) > 0.01:
            problems.append(f"{launch} to {capture}: worst {mine:.3f} ns here, "
                            f"{total:.3f} ns in the nextpnr report")
    return problems


def main(argv):
    if len(argv) != 1:
        sys.exit("usage: check_crossings.py SEED_DIR")
    directory = Path(argv[0])
    design = routed_timing.load(directory)
    table = rules()
    faults = []
    lines = []

    try:
        periods = design.periods()
        paths = crossing_paths(design)
        stored = storage_paths(design)
    except routed_timing.RoutedError as error:
        sys.exit(f"check_crossings: FAIL, {error}")

    rows = defaultdict(list)
    unexplained = []
    worst_pair = {}
    for path in paths:
        pair = (path["launch"], path["capture"])
        worst_pair[pair] = max(worst_pair.get(pair, 0.0), path["max"])
        row = classify(design, path, table)
        if row is None:
            unexplained.append(path)
        else:
            rows[row].append(path)

    storage = defaultdict(int)
    for path in stored:
        row = classify(design, path, table)
        if row is None:
            unexplained.append(path)
        else:
            storage[row] += 1

    lines.append(f"crossings of {directory}")
    lines.append(f"{'crossing':<24} {'paths':>5} {'worst (ns)':>10} {'bound (ns)':>10} "
                 f"{'slack (ns)':>10} {'RAM reads':>9}")
    worst_paths = []
    for name, *_ in CROSSINGS + RESETS:
        found = rows.get(name, [])
        if not found:
            faults.append(f"crossing '{name}' not found in the routed design")
            lines.append(f"{name:<24} {0:>5} {'-':>10} {'-':>10} {'-':>10} {storage[name]:>9}  NOT FOUND")
            continue
        slacks = []
        for path in found:
            try:
                path["bound"] = bound_of(periods, path, name)
            except routed_timing.RoutedError as error:
                sys.exit(f"check_crossings: FAIL, {error}")
            slacks.append((path["bound"] - path["max"], path))
        slack, worst = min(slacks, key=lambda item: item[0])
        worst_paths.append(f"  {name}: {design.label(worst['source'])} -> "
                           f"{design.label(worst['end'][0])} {worst['end'][1]}")
        lines.append(f"{name:<24} {len(found):>5} {worst['max']:>10.3f} {worst['bound']:>10.3f} "
                     f"{slack:>10.3f} {storage[name]:>9}")
        for value, path in slacks:
            if value < 0:
                faults.append(f"{name}: {path['source']} -> {path['end'][0]}.{path['end'][1]} "
                              f"{path['max']:.3f} ns over {path['bound']:.3f} ns")

    lines.append("worst path of each crossing")
    lines += worst_paths

    # the timed transfer also has a hold side, launched 3.75 ns after the capture edge
    transfer = rows.get(TRANSFER, [])
    if transfer:
        early = min(transfer, key=lambda path: path["min"] - path["hold"])
        slack = early["min"] - early["hold"] + TRANSFER_PHASE
        lines.append(f"read data hold: earliest {early['min']:.3f} ns, hold {early['hold']:.3f} ns, "
                     f"slack {slack:.3f} ns before clock skew")
        if slack < 0:
            faults.append(f"read data hold: {slack:.3f} ns")

    for path in unexplained:
        delay = f"{path['max']:.3f} ns" if "max" in path else "distributed RAM read, untimed"
        faults.append(f"unexplained {path['launch']} to {path['capture']} path "
                      f"{path['source']} -> {path['end'][0]}.{path['end'][1]} ({delay})")

    problems = compare_with_report(design, worst_pair)
    faults += problems

    lines.append(f"{len(paths)} timed paths and {len(stored)} distributed RAM reads between domains, "
                 f"{len(unexplained)} unexplained, {len(problems)} disagreements with the nextpnr report")
    for fault in faults:
        lines.append(f"fault: {fault}")
    verdict = "FAIL" if faults else "pass"
    lines.append(f"check_crossings: {verdict}")
    text = "\n".join(lines) + "\n"
    (directory / "crossings.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
