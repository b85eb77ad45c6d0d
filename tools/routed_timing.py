"""Routed timing graph of one seed, from the hook dump, the SDF file and the nextpnr report.

Cell arcs, setup and hold come from the SDF file that nextpnr writes after routing, and
the hook dump gives the connectivity, every cell's clock net and the net names. Global
clock networks carry zero delay in both.
"""
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DUMP = "routed.json"
SDF = "tenorite.sdf"
REPORT = "report.json"

# domain names of the specification against the global net names
CLOCKS = {
    "rx_a": "rgmii_a_rxc",
    "rx_b": "rgmii_b_rxc",
    "rx_c": "rgmii_c_rxc",
    "tx": "clk_tx",
    "tx_90": "clk_tx90",
    "core": "clk_core",
    "sdram": "clk_sdram",
    "sdram_rd": "clk_sdram_rd",
    "usb": "clk_usb",
    "osc": "clk_25m",
}

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3"}
RESET_PORTS = {"LSR", "RSTA", "RSTB", "RST0", "RST1", "RST2", "RST3"}


class RoutedError(Exception):
    pass


def domain_of(net):
    if net is None:
        return None
    for name, pattern in CLOCKS.items():
        if re.search(rf"(^|\$){re.escape(pattern)}(\$|$)", net):
            return name
    return None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # the divider is the last unescaped slash
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if match is None:
        raise RoutedError(f"cannot split SDF pin '{text}'")
    return unescape(match.group(1)), match.group(2)


TRIPLE = r"\(\s*(-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\s*\)"
EDGE_PORT = r"(?:\(\s*(?:posedge|negedge)\s+(\S+?)\s*\)|(\S+))"
INTERCONNECT = re.compile(rf"^\(INTERCONNECT\s+(\S+)\s+(\S+)\s+{TRIPLE}\s+{TRIPLE}\)$")
IOPATH = re.compile(rf"^\(IOPATH\s+{EDGE_PORT}\s+{EDGE_PORT}\s+{TRIPLE}\s+{TRIPLE}\)$")
SETUPHOLD = re.compile(rf"^\(SETUPHOLD\s+\(\s*(posedge|negedge)\s+(\S+)\s*\)\s+"
                       rf"\(\s*(posedge|negedge)\s+(\S+)\s*\)\s+{TRIPLE}\s+{TRIPLE}\)$")
HEADER = re.compile(r'^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER)\b')
SKIPPED = re.compile(r"^(\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\(CELL|\)+)$")


def parse_sdf(path):
    """Interconnect, cell arcs and setup/hold checks in ns, each as a (min, max) pair."""
    wires, arcs, checks = {}, defaultdict(list), defaultdict(list)
    scale = None
    instance = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(TIMESCALE"):
                found = re.match(r"^\(TIMESCALE\s+1\s*(ps|ns)\)$", line)
                if found is None:
                    raise RoutedError(f"{path}:{number}: unknown timescale '{line}'")
                scale = 0.001 if found.group(1) == "ps" else 1.0
                continue
            if line.startswith("(CELLTYPE"):
                instance = None
                continue
            if line.startswith("(INSTANCE "):
                instance = unescape(line[len("(INSTANCE "):-1].strip())
                continue
            if HEADER.match(line) or SKIPPED.match(line):
                continue
            if scale is None:
                raise RoutedError(f"{path}:{number}: delay before the timescale")
            found = INTERCONNECT.match(line)
            if found:
                source, sink = split_pin(found.group(1)), split_pin(found.group(2))
                low = min(float(found.group(3)), float(found.group(6))) * scale
                high = max(float(found.group(5)), float(found.group(8))) * scale
                wires[(source, sink)] = (low, high)
                continue
            found = IOPATH.match(line)
            if found:
                start = found.group(1) or found.group(2)
                end = found.group(3) or found.group(4)
                low = min(float(found.group(5)), float(found.group(8))) * scale
                high = max(float(found.group(7)), float(found.group(10))) * scale
                arcs[instance].append((start, end, low, high))
                continue
            found = SETUPHOLD.match(line)
            if found:
                data, clock_edge, clock = found.group(2), found.group(3), found.group(4)
                setup = max(float(found.group(5)), float(found.group(7))) * scale
                hold = max(float(found.group(8)), float(found.group(10))) * scale
                checks[instance].append((data, clock, clock_edge, setup, hold))
                continue
            raise RoutedError(f"{path}:{number}: unparsed SDF line '{line[:120]}'")
    if scale is None:
        raise RoutedError(f"{path}: no TIMESCALE, not an SDF file")
    return wires, arcs, checks


class Design:
    """Pins are (cell, port) tuples. Arcs run from pin to pin with (min, max) delays."""

    def __init__(self, directory):
        self.directory = Path(directory)
        for name in (DUMP, SDF, REPORT):
            if not (self.directory / name).is_file():
                raise RoutedError(f"{self.directory / name} is missing")
        with open(self.directory / DUMP) as handle:
            dump = json.load(handle)
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        with open(self.directory / REPORT) as handle:
            self.report = json.load(handle)
        wires, arcs, checks = parse_sdf(self.directory / SDF)
        self.build(wires, arcs, checks)

    def clock_of(self, cell, port):
        net = self.cells[cell]["ports"].get(port)
        return domain_of(net), net

    def edge_of(self, cell):
        # an inverted clock mux captures on the falling edge
        params = self.cells[cell]["params"]
        for key, value in params.items():
            if "CLK" in key and "MUX" in key and value.strip() == "INV":
                return "fall"
        return "rise"

    def build(self, wires, arcs, checks):
        self.wires = wires
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        self.sources = {}
        self.ends = defaultdict(list)
        self.ordered = None
        missing = []

        for name, net in self.nets.items():
            driver = tuple(net["driver"])
            for user in net["users"]:
                cell, port, route = user[0], user[1], user[2]
                sink = (cell, port)
                if port in CLOCK_PORTS or self.cells[cell]["type"] == "DCCA" and port == "CLKI" \
                        and domain_of(name):
                    continue
                delay = wires.get((driver, sink))
                if delay is None:
                    if route == 0.0:
                        delay = (0.0, 0.0)
                    else:
                        missing.append(f"{driver[0]}.{driver[1]} -> {cell}.{port}")
                        continue
                elif abs(delay[1] - route) > 0.002:
                    raise RoutedError(f"SDF and dump disagree on {driver} -> {sink}: "
                                      f"{delay[1]:.3f} against {route:.3f} ns")
                self.fanout[driver].append((sink, delay[0], delay[1]))
                self.fanin[sink].append((driver, delay[0], delay[1]))
        if missing:
            raise RoutedError(f"{len(missing)} routed arcs have no SDF interconnect, "
                              f"first {missing[0]}")

        for cell, items in arcs.items():
            if cell not in self.cells:
                raise RoutedError(f"SDF cell {cell} is not in the dump")
            for start, end, low, high in items:
                if start in CLOCK_PORTS:
                    domain, net = self.clock_of(cell, start)
                    if domain is None:
                        raise RoutedError(f"{cell}.{start} is clocked by {net}, which is no known clock")
                    self.sources[(cell, end)] = (domain, self.edge_of(cell), low, high)
                else:
                    self.fanout[(cell, start)].append(((cell, end), low, high))
                    self.fanin[(cell, end)].append(((cell, start), low, high))

        for cell, items in checks.items():
            for data, clock, clock_edge, setup, hold in items:
                domain, net = self.clock_of(cell, clock)
                if domain is None:
                    raise RoutedError(f"{cell}.{clock} is clocked by {net}, which is no known clock")
                edge = "fall" if clock_edge == "negedge" else self.edge_of(cell)
                kind = "reset" if data in RESET_PORTS else "data"
                self.ends[(cell, data)].append((domain, edge, setup, hold, kind))

    def order(self):
        """Pins in an order where every arc runs forward, sources first."""
        if self.ordered is not None:
            return self.ordered
        indegree = defaultdict(int)
        for pin, items in self.fanout.items():
            for sink, _, _ in items:
                indegree[sink] += 1
        ready = [pin for pin in self.fanout if indegree[pin] == 0]
        ordered = []
        while ready:
            pin = ready.pop()
            ordered.append(pin)
            for sink, _, _ in self.fanout.get(pin, ()):
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if any(count > 0 for count in indegree.values()):
            stuck = [pin for pin, count in indegree.items() if count > 0][:3]
            raise RoutedError(f"combinational loop through {stuck}")
        self.ordered = ordered
        self.position = {pin: index for index, pin in enumerate(ordered)}
        return ordered

    def arrivals(self):
        """Per pin and launching domain, the earliest and latest arrival in ns."""
        arrival = defaultdict(dict)
        for pin, (domain, edge, low, high) in self.sources.items():
            arrival[pin][(domain, edge)] = (low, high)
        for pin in self.order():
            here = arrival.get(pin)
            if not here:
                continue
            for sink, low, high in self.fanout.get(pin, ()):
                there = arrival[sink]
                for key, (early, late) in here.items():
                    if key in there:
                        old = there[key]
                        there[key] = (min(old[0], early + low), max(old[1], late + high))
                    else:
                        there[key] = (early + low, late + high)
        return arrival

    def register_names(self, cell, inputs=False):
        """The cell's name and its output nets; with inputs, also a flip-flop's data net.

        Synthesis can give a register and its output net a generated name taken from some
        other net, while its data net keeps the name of the logic in front of it; a
        crossing is then found by that data net."""
        ports = ["Q", "Q0", "Q1"]
        if inputs and self.cells[cell]["type"] == "TRELLIS_FF":
            ports += ["DI", "M"]
        names = [cell]
        for port in ports:
            net = self.cells[cell]["ports"].get(port)
            if net:
                names.append(net)
        return names

    def label(self, cell):
        """A readable register name: its output net when that is a source name, else the cell's."""
        for name in self.register_names(cell)[1:]:
            if not re.search(r"_(LUT4|TRELLIS|CCU2C|DP16KD|PFUMX|L6MUX)|\$", name):
                return name
        return re.split(r"_(?:LUT4|TRELLIS|CCU2C|DP16KD|PFUMX|L6MUX)|\$IOL", cell)[0]

    def periods(self):
        """Clock period in ns of every domain that nextpnr constrained."""
        periods = {}
        for net, figures in self.report.get("fmax", {}).items():
            domain = domain_of(net)
            if domain:
                periods[domain] = 1000.0 / figures["constraint"]
        return periods


def load(directory):
    try:
        return Design(directory)
    except (RoutedError, OSError, ValueError, KeyError) as error:
        sys.exit(f"routed timing: FAIL, {error}")
