#!/usr/bin/env python3
import argparse
import csv
import difflib
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from decimal import ROUND_CEILING, ROUND_HALF_UP, Decimal
from pathlib import Path

GENERATOR = "scripts/integration_notes.py"
CORNERS = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}
MODES = ("func", "shift")
NUMBER_WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 8: "eight"}
WIDTH = 90

# stream numbers of the kit's top metals
GDS_LAYERS = {"TopMetal1": (126, 0), "TopMetal2": (134, 0)}

RESETS = ("rst_n", "s_axi_aresetn")
CONTROL_PINS = {"scan_en", "test_mode", "rst_n", "clk", "s_axi_aclk", "s_axi_aresetn"}
AXI_CHANNELS = (
    ("write address and data", {"awaddr", "awvalid", "awready", "wdata", "wstrb", "wvalid", "wready"}),
    ("write response", {"bready", "bresp", "bvalid"}),
    ("read address and data", {"araddr", "arvalid", "arready", "rdata", "rresp", "rvalid", "rready"}),
)


class InputError(Exception):
    pass


def decimal(value, places, rounding=ROUND_HALF_UP):
    return Decimal(str(value)).quantize(Decimal(1).scaleb(-places), rounding=rounding)


def fixed(value, places, rounding=ROUND_HALF_UP):
    return f"{decimal(value, places, rounding):,.{places}f}"


def short(value):
    text = f"{decimal(value, 4):f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def whole(value):
    text = f"{decimal(value, 4):f}".rstrip("0")
    return text.rstrip(".")


def close(first, second, tolerance="0.0002"):
    return abs(Decimal(first) - Decimal(second)) <= Decimal(tolerance)


def words(number):
    return NUMBER_WORDS.get(number, str(number))


def series(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.wrap(text, WIDTH, break_long_words=False, break_on_hyphens=False) + [""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            lines += textwrap.wrap(cell, WIDTH, initial_indent=lead, subsequent_indent="       ",
                                   break_long_words=False, break_on_hyphens=False)
    return lines + [""]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# hand-off folder and manifest

class Handoff:
    def __init__(self, folder, root, runs=None):
        self.folder = folder
        self.root = root
        self.runs = runs or {}
        manifest = folder / "MANIFEST.txt"
        if not manifest.is_file():
            raise InputError(f"no manifest {manifest}")
        lines = manifest.read_text().splitlines()
        heading = "file\tsha256\ttarget\tsource"
        if heading not in lines:
            raise InputError(f"{manifest} has no file table")
        table = lines.index(heading)
        self.header = {}
        for line in lines[:table]:
            if line:
                key, _, value = line.partition("\t")
                self.header.setdefault(key, []).append(value)
        self.files = {}
        for line in lines[table + 1:]:
            fields = line.split("\t")
            if len(fields) != 4:
                raise InputError(f"{manifest}: unreadable line '{line}'")
            self.files[fields[0]] = {"sha256": fields[1], "target": fields[2], "source": fields[3]}
        for key in ("commit", "tree", "run", "result"):
            if key not in self.header:
                raise InputError(f"{manifest} has no {key} line")
        if self.field("result") != "every view written, every SDC checked":
            raise InputError(f"{manifest}: the hand-off did not pass ({self.field('result')})")
        self.checked = {}

    def field(self, key):
        return self.header[key][0]

    def row(self, name):
        if name not in self.files:
            raise InputError(f"MANIFEST.txt has no line for {name}")
        return self.files[name]

    def view(self, name):
        expected = self.row(name)["sha256"]
        path = self.folder / name
        if not path.is_file():
            raise InputError(f"no view {path}")
        if name not in self.checked:
            self.checked[name] = sha256(path)
        if self.checked[name] != expected:
            raise InputError(f"{path} is not the file that MANIFEST.txt names (SHA-256 differs)")
        return path

    def report(self, name):
        path = self.folder / name
        if not path.is_file():
            raise InputError(f"no hand-off report {path}")
        return path

    # The views take the sign-off run's netlist and parasitics only when that run is newer
    # than the database, so a run that finished later is looked for in its usual folder, or
    # in the one that --signoff gives. Either way its report must name the delivered GDS.
    def signoff(self, level):
        source = self.row(f"{level}/{level}.v")["source"]
        if match := re.search(r"sign-off run (\S+), from (\S+)$", source):
            folder, database = match.groups()
        elif match := re.search(r"parasitics of (\S+)$", source):
            folder, database = self.runs.get(level, f"build/signoff/{level}"), match.group(1)
        else:
            raise InputError(f"MANIFEST.txt names no database for {level}.v ({source})")
        path = self.root / folder / "report.json"
        if not path.is_file():
            raise InputError(f"no sign-off report {path}")
        report = json.loads(path.read_text())
        if self.row(f"{level}/{level}.gds")["sha256"] not in report.get("inputs", {}).values():
            raise InputError(f"{path} is not of the delivered {level}.gds")
        return report, database


# delivered SDC

HEAD = re.compile(r"^#   (\S+) at (\S+): late ([-\d.]+), early ([-\d.]+), mean of the level's registers ([-\d.]+)$")
DELAY = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^}]+)\}\]$")
DRIVE = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^}]+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]$")
GENERATED_CLOCK = re.compile(r"^create_generated_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$")


def read_sdc(path):
    sdc = {"arrivals": {}, "delays": {}, "drives": {}, "loads": {}, "periods": {}, "clocks": set()}
    for line in path.read_text().splitlines():
        if match := HEAD.match(line):
            clock, pin, late, early, mean = match.groups()
            sdc["arrivals"][clock] = {"pin": pin, "late": Decimal(late), "early": Decimal(early), "mean": Decimal(mean)}
        elif match := DELAY.match(line):
            direction, value, clock, options, ports = match.groups()
            sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
            for port in ports.split():
                for side in sides:
                    entry = (direction, clock, side, Decimal(value), value, len(sides) == 2)
                    sdc["delays"].setdefault(port, []).append(entry)
        elif match := DRIVE.match(line):
            for port in match.group(2).split():
                sdc["drives"][port] = match.group(1)
        elif match := LOAD.match(line):
            for port in match.group(2).split():
                sdc["loads"][port] = Decimal(match.group(1))
        elif match := PERIOD.match(line):
            sdc["periods"][match.group(1)] = Decimal(match.group(2))
            sdc["clocks"].add(match.group(3))
        elif match := GENERATED_CLOCK.match(line):
            sdc["clocks"].add(match.group(2))
    if not sdc["arrivals"] or not sdc["delays"]:
        raise InputError(f"{path}: no register arrivals or no port delays")
    return sdc


def port_budgets(sdc, path):
    budgets = {}
    for port, entries in sdc["delays"].items():
        for direction, clock, side, value, _, plain in entries:
            if plain:
                budget = value
            else:
                if clock not in sdc["arrivals"]:
                    raise InputError(f"{path}: no register arrival of {clock}")
                reference = sdc["arrivals"][clock]["late" if side == "max" else "early"]
                budget = value - reference if direction == "input" else value + reference
            entry = budgets.setdefault(port, {"direction": direction, "clock": clock, "plain": plain})
            if entry["direction"] != direction or entry["clock"] != clock:
                raise InputError(f"{path}: {port} has delays of two kinds")
            entry[side] = budget
    return budgets


# pin tables

def read_pins(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    columns = {"pin", "direction", "edge", "layer", "x", "y", "width", "height"}
    if not rows or not columns <= set(rows[0]):
        raise InputError(f"{path}: no pin table")
    for row in rows:
        for key in ("x", "y", "width", "height"):
            row[key] = Decimal(row[key])
    return rows


def signal_pins(rows):
    return [row for row in rows if row["direction"] in ("input", "output", "inout")]


def along(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


def lef_size(path, macro):
    text = path.read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not match:
        raise InputError(f"{path}: no size of {macro}")
    return Decimal(match.group(1)), Decimal(match.group(2))


# gate netlists and scan chains

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


def net_list(expression):
    nets = []
    for token in TOKEN.findall(expression):
        if token not in "{},":
            nets.append(token)
    return nets


def read_netlist(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"\bmodule {module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise InputError(f"{path}: no module {module}")
    netlist = {"instances": [], "aliases": [], "widths": {}}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            width = re.match(r"\w+\s+\[(\d+):(\d+)\]\s+(\w+)$", statement)
            if width:
                netlist["widths"][width.group(3)] = int(width.group(1)) - int(width.group(2)) + 1
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            netlist["aliases"].append((left.strip(), right.strip()))
        elif statement.startswith("("):
            continue
        else:
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not head:
                continue
            cell, name, body = head.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
                pins[pin.group(1)] = net_list(pin.group(2))
            netlist["instances"].append((cell, name.lstrip("\\"), pins))
    return netlist


class Nets:
    def __init__(self, netlist):
        self.parent = {}
        for left, right in netlist["aliases"]:
            left_nets, right_nets = net_list(left), net_list(right)
            if len(left_nets) != len(right_nets):
                raise InputError(f"unreadable assignment {left} = {right}")
            for first, second in zip(left_nets, right_nets):
                self.join(first, second)
        self.pins = {}
        self.cells = {}
        self.sinks = {}
        self.drivers = {}
        for cell, name, pins in netlist["instances"]:
            self.pins[name] = {pin: [self.find(net) for net in nets] for pin, nets in pins.items()}
            self.cells[name] = cell
            for pin, nets in self.pins[name].items():
                for position, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append(name)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin, position))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def next_stage(nets, start, ends, partition):
    found = []
    frontier = [(start, False)]
    while frontier:
        net, inverted = frontier.pop()
        if net != start and net in ends:
            found.append(("port", net, inverted))
        for name, pin, position in nets.sinks.get(net, []):
            pins = nets.pins[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif nets.cells[name] == partition and pin == "scan_in":
                found.append(("partition", (name, len(pins[pin]) - 1 - position), inverted))
            elif set(pins) == {"A", "X"}:
                frontier.append((pins["X"][0], inverted))
            elif set(pins) == {"A", "Y"} and nets.cells[name].startswith("sg13g2_inv"):
                frontier.append((pins["Y"][0], not inverted))
    return found


def trace_chains(netlist, partition=None, partition_lengths=None):
    nets = Nets(netlist)
    ends = {nets.find(f"scan_out[{index}]"): index for index in range(netlist["widths"]["scan_out"])}
    chains = []
    for index in range(netlist["widths"]["scan_in"]):
        net = nets.find(f"scan_in[{index}]")
        chain = {"length": 0, "own": 0, "through": []}
        while True:
            found = next_stage(nets, net, ends, partition)
            if len(found) != 1:
                raise InputError(f"scan chain {index} branches or stops after {chain['length']} flip-flops")
            kind, target, inverted = found[0]
            if inverted:
                raise InputError(f"scan chain {index} is inverted after {chain['length']} flip-flops")
            if kind == "port":
                break
            if kind == "flop":
                chain["length"] += 1
                chain["own"] += 1
                if "Q" not in nets.pins[target]:
                    raise InputError(f"scan chain {index} leaves {target} by another pin than Q")
                net = nets.pins[target]["Q"][0]
            else:
                name, bit = target
                chain["length"] += partition_lengths[bit]
                chain["through"].append((name, bit))
                outputs = nets.pins[name].get("scan_out", [])
                if len(outputs) != len(partition_lengths):
                    raise InputError(f"{name} does not connect every scan_out bit")
                net = outputs[len(outputs) - 1 - bit]
        if ends[target] != index:
            raise InputError(f"scan chain {index} ends at scan_out[{ends[target]}]")
        drivers = nets.drivers.get(target, [])
        if len(drivers) != 1 or not nets.cells[drivers[0]].startswith("sg13g2_buf_"):
            raise InputError(f"scan chain {index} does not end on a buffer")
        chains.append(chain)
    return chains


def count_cells(netlist, test):
    return sum(1 for cell, _, pins in netlist["instances"] if test(cell, pins))


def count_scan_flops(netlist, spare):
    return sum(1 for cell, name, pins in netlist["instances"]
               if "SCD" in pins and name.startswith("spare_") == spare)


# the figures

class Figures:
    def __init__(self, handoff):
        self.handoff = handoff
        self.sdc = {}
        for level in ("pmr_top", "pmr_tap"):
            for mode in MODES:
                for corner in CORNERS:
                    name = f"{level}/{level}_{mode}_{corner}.sdc"
                    self.sdc[(level, mode, corner)] = read_sdc(handoff.view(name))
        self.pin_rows = {level: read_pins(handoff.view(f"{level}/{level}_pins.tsv")) for level in ("pmr_top", "pmr_tap")}
        self.die = lef_size(handoff.view("pmr_top/pmr_top.lef"), "pmr_top")
        self.tap_die = lef_size(handoff.view("pmr_tap/pmr_tap.lef"), "pmr_tap")
        self.netlists = {level: read_netlist(handoff.view(f"{level}/{level}.v"), level)
                         for level in ("pmr_top", "pmr_tap")}
        self.taps = count_cells(self.netlists["pmr_top"], lambda cell, pins: cell == "pmr_tap")
        if not self.taps:
            raise InputError("pmr_top.v instantiates no pmr_tap")
        self.clock_ports = self.sdc[("pmr_top", "func", "slow")]["clocks"]
        self.gds = None

    # provenance

    def outline(self):
        width, height = self.die
        return paragraph(f"{literal('pmr_top')} is delivered as a hard block of {fixed(width, 2)} by "
                         f"{fixed(height, 2)} um on IHP SG13G2, with the {words(self.taps)} "
                         f"{literal('pmr_tap')} partitions inside it.")

    def run(self):
        handoff = self.handoff
        commit = handoff.field("commit")[:7]
        date = handoff.field("run").split(", ", 1)[-1]
        changed = [entry.split(None, 1)[-1] for entry in handoff.field("tree").split(", ")]
        tree = ("in a clean working tree" if handoff.field("tree") == "clean" else
                "in a working tree that differed from the commit only in " + series(literal(path) for path in changed))
        layouts, digests = [], []
        for level in ("pmr_tap", "pmr_top"):
            _, database = handoff.signoff(level)
            layouts.append(literal(database))
            digests.append(literal(handoff.row(f"{level}/{level}.gds")["sha256"][:12]))
        text = (f"The figures read from the views in these notes are those of {literal('make handoff')} at "
                f"commit {literal(commit)} ({date}), run {tree}. Its manifest names every view with the run "
                f"and database that it was written from. The views are of the layouts of that build, "
                f"{series(layouts)}, whose GDS files begin with the SHA-256 {series(digests)}, and the "
                f"power and IR drop figures come from the same layouts' sign-off runs.")
        return paragraph(text)

    # clocks

    def clock_pins(self):
        pins = {row["pin"]: row for row in signal_pins(self.pin_rows["pmr_top"])}
        clocks = sorted(self.clock_ports, key=lambda name: pins[name]["x"] if name in pins else 0)
        missing = [clock for clock in clocks if clock not in pins]
        if missing:
            raise InputError(f"pmr_top_pins.tsv has no pin {missing[0]}")
        edges = {(pins[clock]["edge"], pins[clock]["layer"]) for clock in clocks}
        if len(edges) != 1:
            raise InputError("the clock pins are not on one edge and layer")
        edge, layer = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        places = series(f"{literal(clock)} at {axis} = {fixed(along(pins[clock]), 2)} um" for clock in clocks)
        return paragraph(f"The clock pins are on the {edge} edge, on {layer}, with {places}.")

    def insertion_delay(self):
        rows = []
        for level, clocks in (("pmr_top", ("clk", "s_axi_aclk")), ("pmr_tap", ("clk",))):
            for clock in clocks:
                row = [literal(level), literal(clock)]
                for corner in CORNERS:
                    arrivals = [self.sdc[(level, mode, corner)]["arrivals"].get(clock) for mode in MODES]
                    if None in arrivals:
                        raise InputError(f"{level} {corner}: no arrival of {clock} in the SDC's head")
                    if arrivals[0] != arrivals[1]:
                        raise InputError(f"{level} {corner}: the heads of the func and shift SDC differ for {clock}")
                    row.append(fixed(arrivals[0]["mean"], 3))
                rows.append(row)
        lines = list_table(["Level", "Clock"] + [f"{name} (ns)" for name in CORNERS.values()], rows)
        reference = self.sdc[("pmr_top", "func", "slow")]["arrivals"]["clk"]
        below = (reference["mean"] - reference["early"]) / reference["mean"] * 100
        above = (reference["late"] - reference["mean"]) / reference["mean"] * 100
        spread = (f"{fixed(below, 1)}% below and above" if fixed(below, 1) == fixed(above, 1)
                  else f"{fixed(below, 1)}% below and {fixed(above, 1)}% above")
        return lines + paragraph(
            f"At the slow corner the top's register nearest the mean of {literal('clk')} has its early "
            f"and late arrivals at "
            f"{fixed(reference['early'], 3)} and {fixed(reference['late'], 3)} ns, {spread} the mean of "
            f"{fixed(reference['mean'], 3)} ns.")

    # port budgets

    def budgets(self, level="pmr_top"):
        signals = {row["pin"] for row in signal_pins(self.pin_rows[level])} - self.clock_ports
        result = {}
        for mode in MODES:
            per_corner = {}
            for corner in CORNERS:
                path = f"{level}_{mode}_{corner}.sdc"
                budgets = port_budgets(self.sdc[(level, mode, corner)], path)
                constrained = set(budgets) - self.clock_ports
                if constrained != signals:
                    odd = sorted(constrained ^ signals)
                    raise InputError(f"{path}: {odd[0]} has a delay but no pin, or a pin but no delay")
                per_corner[corner] = budgets
            for port in signals:
                entries = [per_corner[corner][port] for corner in CORNERS]
                first = entries[0]
                for entry in entries[1:]:
                    if not (close(entry["max"], first["max"]) and close(entry["min"], first["min"])):
                        raise InputError(f"{level} {mode}: the budget of {port} differs between corners")
                if not (mode == "func" and port in RESETS) and not close(first["min"], 0):
                    raise InputError(f"{level} {mode}: the minimum delay of {port} is not zero")
                result[(mode, port)] = first
        return result

    def port_budgets(self):
        budgets = self.budgets()
        ports = {port for _, port in budgets}
        rows_spec = (
            (f"{literal('pix_in_*')}", lambda port: port.startswith("pix_in_")),
            (f"{literal('pix_out_*')}", lambda port: port.startswith("pix_out_")),
            (f"{literal('s_axi_*')} but the clock and reset",
             lambda port: port.startswith("s_axi_") and port not in RESETS),
            (series(literal(name) for name in ("test_mode", "scan_en", "scan_in", "scan_out")).replace(" and ", ", "),
             lambda port: split_bit(port)[0] in ("test_mode", "scan_en", "scan_in", "scan_out")),
        ) + tuple((literal(reset), lambda port, reset=reset: port == reset) for reset in RESETS)
        rows = []
        covered = set()
        for label, test in rows_spec:
            members = sorted(port for port in ports if test(port))
            if not members:
                raise InputError(f"no port in the row {label}")
            covered |= set(members)
            clocks = {budgets[(mode, port)]["clock"] for mode in MODES for port in members}
            if len(clocks) != 1:
                raise InputError(f"the ports of the row {label} are timed against {', '.join(sorted(clocks))}")
            row = [label, literal(clocks.pop())]
            for mode in MODES:
                if mode == "func" and members[0] in RESETS:
                    row.append("asynchronous, see below")
                    continue
                cell = []
                for direction in ("input", "output"):
                    values = {short(budgets[(mode, port)]["max"]) for port in members
                              if budgets[(mode, port)]["direction"] == direction}
                    if len(values) > 1:
                        raise InputError(f"the {direction}s of the row {label} differ in their {mode} budgets")
                    cell += values
                row.append(", ".join(cell))
            rows.append(row)
        if covered != ports:
            raise InputError(f"no row of the port budgets takes {sorted(ports - covered)[0]}")
        drives = {cell for mode in MODES for corner in CORNERS
                  for port, cell in self.sdc[("pmr_top", mode, corner)]["drives"].items()
                  if port not in self.clock_ports}
        loads = {load for mode in MODES for corner in CORNERS
                 for load in self.sdc[("pmr_top", mode, corner)]["loads"].values()}
        if len(drives) != 1 or len(loads) != 1:
            raise InputError("the delivered SDC time the ports with more than one drive or load")
        lines = list_table(["Ports", "Clock", f"{literal('func')} input, output (ns)",
                            f"{literal('shift')} input, output (ns)"], rows)
        return lines + paragraph(
            f"The figures are maximum delays. Every minimum delay is zero. Every input is timed with the "
            f"drive of {literal(drives.pop())} and every output with a load of {whole(loads.pop() * 1000)} fF.")

    def sdc_example(self):
        sdc = self.sdc[("pmr_top", "func", "slow")]

        def delays(prefix, direction):
            found = {}
            for port, entries in sdc["delays"].items():
                if port.startswith(prefix):
                    for entry_direction, _, side, _, text, _ in entries:
                        if entry_direction == direction:
                            found.setdefault(side, set()).add(text)
            if set(found) != {"max", "min"} or any(len(values) != 1 for values in found.values()):
                raise InputError(f"pmr_top_func_slow.sdc: the {prefix}* ports differ in their delays")
            return found["max"].pop(), found["min"].pop()

        pix_in = delays("pix_in_", "input")
        pix_out = delays("pix_out_", "output")
        return paragraph(
            f"At the slow corner in the functional mode, for example, {literal('pix_in_*')} has an input "
            f"delay of {pix_in[0]} ns (max) and {pix_in[1]} ns (min), and {literal('pix_out_*')} an output "
            f"delay of {pix_out[0]} ns (max) and {pix_out[1]} ns (min).")

    # test

    def scan_chains(self):
        tap = self.netlists["pmr_tap"]
        top = self.netlists["pmr_top"]
        for netlist, level in ((tap, "pmr_tap"), (top, "pmr_top")):
            if "scan_in" not in netlist["widths"] or "scan_out" not in netlist["widths"]:
                raise InputError(f"{level}.v declares no scan_in or scan_out bus")
        tap_chains = trace_chains(tap)
        tap_lengths = [chain["length"] for chain in tap_chains]
        top_chains = trace_chains(top, "pmr_tap", tap_lengths)
        per_tap = len(tap_chains)
        names = sorted({name for chain in top_chains for name, _ in chain["through"]})
        crossing = [bool(chain["through"]) for chain in top_chains]
        if crossing != [True] * (self.taps * per_tap) + [False] * (len(top_chains) - self.taps * per_tap):
            raise InputError("the chains through the partitions are not the first of the top")
        rows = []
        for index, chain in enumerate(top_chains):
            if chain["through"]:
                name, bit = chain["through"][0]
                expected = index // per_tap, index % per_tap
                if len(chain["through"]) != 1 or chain["own"] or (names.index(name), bit) != expected:
                    raise InputError(f"scan chain {index} does not run through partition {expected[0]} alone")
        for start, end, length in runs(tap_lengths):
            first = f"{per_tap}t" if start == 0 else f"{per_tap}t + {start}"
            last = f"{per_tap}t + {end}"
            rows.append([first if start == end else f"{first} to {last}",
                         f"partition t ({literal(names[0])} to {literal(names[-1])})" if not rows else "partition t",
                         str(length)])
        own = [chain["length"] for chain in top_chains if not chain["through"]]
        first_own = len(top_chains) - len(own)
        for start, end, length in runs(own):
            start, end = start + first_own, end + first_own
            rows.append([str(start) if start == end else f"{start} to {end}", "top", str(length)])
        lines = list_table(["Chains (``scan_in``, ``scan_out`` bits)", "Level", "Length (flip-flops)"], rows)

        # spare flip-flops stay off the chains
        tap_flops = count_scan_flops(tap, spare=False)
        top_flops = count_scan_flops(top, spare=False)
        if tap_flops != sum(tap_lengths) or top_flops != sum(own):
            raise InputError("a scan flip-flop is on no chain")
        tap_spares = count_scan_flops(tap, spare=True)
        top_spares = count_scan_flops(top, spare=True)
        total = self.taps * tap_flops + top_flops
        longest = max(chain["length"] for chain in top_chains)
        periods = {self.sdc[("pmr_top", "shift", corner)]["periods"].get("clk") for corner in CORNERS}
        if len(periods) != 1 or None in periods:
            raise InputError("the shift SDC give no single period of clk")
        period = periods.pop()
        load = decimal(longest * period / 1000, 2)
        return lines + paragraph(
            f"The partitions hold {tap_flops:,} scan flip-flops each and the top {top_flops:,}, {total:,} in "
            f"all. A full load takes {longest} shift cycles, {load} us at {whole(1000 / period)} MHz. "
            f"The spare flip-flops ({tap_spares} in each partition, {top_spares} at the top) are on no chain.")

    # pins

    def top_pin_rows(self):
        pins = signal_pins(self.pin_rows["pmr_top"])
        widths = {}
        for row in pins:
            bus, index = split_bit(row["pin"])
            if index is not None:
                widths[bus] = widths.get(bus, 0) + 1
        groups = []
        for bus_prefix in ("pix_in_", "pix_out_"):
            for tap in range(self.taps):
                members = []
                for row in pins:
                    bus, index = split_bit(row["pin"])
                    if bus.startswith(bus_prefix):
                        if index is None or widths[bus] % self.taps:
                            raise InputError(f"{row['pin']} is not a bit of a bus shared by the taps")
                        if index // (widths[bus] // self.taps) == tap:
                            members.append(row)
                groups.append((f"{literal(bus_prefix + '*')} of tap {tap}", members))
        for bus in ("scan_in", "scan_out"):
            members = [row for row in pins if split_bit(row["pin"])[0] == bus]
            groups.append((literal(f"{bus}[{widths[bus] - 1}:0]"), members))
        control = sorted((row for row in pins if row["pin"] in CONTROL_PINS), key=along)
        groups.append((series(literal(row["pin"]) for row in control).replace(" and ", ", "), control))
        for label, channel in AXI_CHANNELS:
            members = sorted((row for row in pins if split_bit(row["pin"])[0] in {f"s_axi_{name}" for name in channel}),
                             key=along)
            if not members:
                raise InputError(f"no pin of the AXI {label} channel")
            groups.append((f"{label}, {literal(split_bit(members[0]['pin'])[0])} to "
                           f"{literal(split_bit(members[-1]['pin'])[0])}", members))
        placed = [row["pin"] for _, members in groups for row in members]
        if len(placed) != len(set(placed)) or set(placed) != {row["pin"] for row in pins}:
            raise InputError("the pin rows do not take every signal pin of pmr_top exactly once")
        return groups

    def pins_intro(self):
        pins = signal_pins(self.pin_rows["pmr_top"])
        width, height = self.die
        sizes = {(min(row["width"], row["height"]), max(row["width"], row["height"])) for row in pins}
        if len(sizes) != 1:
            raise InputError("the signal pins of pmr_top differ in size")
        small, large = sizes.pop()
        for row in pins:
            half = (row["width"] if row["edge"] in ("west", "east") else row["height"]) / 2
            offset = {"west": row["x"] - half, "east": width - row["x"] - half,
                      "south": row["y"] - half, "north": height - row["y"] - half}[row["edge"]]
            if offset != 0:
                raise InputError(f"{row['pin']} is not at the die edge")
        layers = {}
        for edge in ("south", "west", "east", "north"):
            found = {row["layer"] for row in pins if row["edge"] == edge}
            if len(found) > 1:
                raise InputError(f"the {edge} pins are on more than one layer")
            if found:
                layers.setdefault(found.pop(), []).append(edge)
        placing = series(f"on {layer} along the {series(edges)} edge{'s' if len(edges) > 1 else ''}"
                         for layer, edges in layers.items())
        return paragraph(f"Every signal pin is a rectangle of {short(small)} by {short(large)} um at the die "
                         f"edge, {placing}.")

    def pins(self):
        groups = self.top_pin_rows()
        rows = []
        for label, members in groups:
            edges = {row["edge"] for row in members}
            if len(edges) != 1:
                raise InputError(f"the pins of {label} are on more than one edge")
            edge = edges.pop()
            layers = sorted({row["layer"] for row in members})
            axis = "y" if edge in ("west", "east") else "x"
            positions = sorted(along(row) for row in members)
            rows.append([label, edge, ", ".join(layers), f"{axis} = {fixed(positions[0], 2)}", fixed(positions[-1], 2)])
        lines = list_table(["Pins", "Edge", "Layer", "From (um)", "To (um)"], rows)

        keepout = self.keepout_area()
        pins = signal_pins(self.pin_rows["pmr_top"])
        if any(row["edge"] == "north" for row in pins):
            raise InputError("pmr_top has pins on the north edge")
        for prefix in ("pix_in_", "pix_out_"):
            spans = [(min(along(row) for row in members), max(along(row) for row in members))
                     for label, members in groups if label.startswith(literal(prefix + "*"))]
            if any(spans[tap][0] <= spans[tap + 1][1] for tap in range(len(spans) - 1)):
                raise InputError(f"the {prefix}* pins of tap 0 are not highest, in tap order")
        if max(along(row) for row in pins if row["pin"].startswith("pix_out_")) >= keepout[1]:
            raise InputError("the pix_out_* pins reach the keep-out")
        partitions = self.partition_spans()
        for label, members in groups:
            if label.startswith(literal("pix_in_*")):
                low, high = min(along(row) for row in members), max(along(row) for row in members)
                if not any(bottom <= low and high <= top for bottom, top in partitions):
                    raise InputError(f"the pins of {label} are not at the height of a partition")
        south = [(label, members) for label, members in groups if members[0]["edge"] == "south"]
        for (label, members), (_, following) in zip(south, south[1:]):
            if max(along(row) for row in members) >= min(along(row) for row in following):
                raise InputError(f"the south pins are not in the order of the table at {label}")
        for label, members in south:
            buses = {}
            for row in members:
                bus, index = split_bit(row["pin"])
                if index is not None:
                    buses.setdefault(bus, []).append((along(row), index))
            for bus, bits in buses.items():
                if [index for _, index in sorted(bits)] != sorted(index for _, index in bits):
                    raise InputError(f"{bus} does not have bit 0 westmost")
        control = sorted((row for row in pins if row["pin"] in CONTROL_PINS), key=along)
        gaps = [along(b) - along(a) for a, b in zip(control, control[1:])]
        return lines + paragraph(
            f"The north edge has no pin. The pixel inputs of each tap enter at the height of its partition, "
            f"and the output bus leaves on the east edge below the keep-out, tap 0 highest. Along the south "
            f"edge the pins stand in the order of the table from west to east, each bus with bit 0 westmost, "
            f"and {series(literal(row['pin']) for row in control)} {fixed(min(gaps), 2)} to {fixed(max(gaps), 2)} um "
            f"apart in that order.")

    def partition_pins(self):
        pins = signal_pins(self.pin_rows["pmr_tap"])
        inputs = [row for row in pins if row["pin"].startswith("pix_in_")]
        others = [row for row in pins if not row["pin"].startswith("pix_in_")]
        clock = [row for row in others if row["pin"] == "clk"]
        if not inputs or len(clock) != 1:
            raise InputError("pmr_tap_pins.tsv has no pix_in_* pin or no single clk pin")
        rows = []
        for label, members in ((f"{literal('pix_in_*')}, {len(inputs)} pins", inputs),
                               (f"all other signal pins, {len(others)}, with {literal('clk')} at "
                                f"{fixed(along(clock[0]), 2)} on {clock[0]['layer']}", others)):
            edges = {row["edge"] for row in members}
            if len(edges) != 1 or not edges <= {"west", "east"}:
                raise InputError(f"the partition's {label} are not on one side edge")
            layers = sorted({row["layer"] for row in members})
            ordered = [row["layer"] for row in sorted(members, key=along) if row["pin"] != "clk"]
            layer_text = series(layers)
            if len(layers) == 2 and all(a != b for a, b in zip(ordered, ordered[1:])):
                layer_text += ", alternating"
            positions = sorted(along(row) for row in members)
            rows.append([label, edges.pop(), layer_text, fixed(positions[0], 2), fixed(positions[-1], 2)])
        lines = list_table(["Pins", "Edge", "Layers", "From (y, um)", "To (y, um)"], rows)

        height = self.tap_die[1]
        straps, extras = {}, []
        for row in self.pin_rows["pmr_tap"]:
            if row["direction"] not in ("power", "ground"):
                continue
            if row["layer"] != "TopMetal1" or row["height"] <= row["width"]:
                raise InputError(f"the {row['pin']} pin at x = {row['x']} of pmr_tap is no vertical TopMetal1 strap")
            if row["height"] >= height * Decimal("0.9"):
                straps.setdefault(row["pin"], []).append(row)
            else:
                extras.append(row)
        if set(straps) != {"VSS", "VDD"}:
            raise InputError("pmr_tap has no VSS or no VDD strap")
        widths = {row["width"] for rows_of_net in straps.values() for row in rows_of_net}
        lengths = sorted(row["height"] for rows_of_net in straps.values() for row in rows_of_net)
        pitches = set()
        descriptions = []
        for net in ("VSS", "VDD"):
            centres = sorted(row["x"] for row in straps[net])
            pitches |= {b - a for a, b in zip(centres, centres[1:])}
            descriptions.append(f"{len(centres)} of {literal(net)} from x = {fixed(centres[0], 2)} to "
                                f"{fixed(centres[-1], 2)} um")
        if len(widths) != 1 or len(pitches) != 1:
            raise InputError("the partition's supply straps differ in width or spacing")
        text = (f"The supply pins are vertical TopMetal1 straps, {whole(widths.pop())} um wide and "
                f"{fixed(lengths[0], 2)} to {fixed(lengths[-1], 2)} um long, {series(descriptions)}, every "
                f"{fixed(pitches.pop(), 2)} um on each net.")
        for row in sorted(extras, key=lambda row: row["x"]):
            text += (f" {literal(row['pin'])} also has a shape of {short(row['width'])} by {fixed(row['height'], 2)} um "
                     f"at x = {fixed(row['x'], 2)} um.")
        return lines + paragraph(text)

    # keep-out

    def keepout_rows(self):
        path = self.handoff.report("reports/pmr_top_obstructions.tsv")
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        areas = {row["area"] for row in rows}
        if len(areas) != 1:
            raise InputError(f"{path}: not exactly one obstructed area")
        return rows

    def keepout_area(self):
        left, bottom, right, top = (Decimal(value) for value in self.keepout_rows()[0]["area"].split())
        return left, bottom, right, top

    def gds_regions(self):
        if self.gds is None:
            try:
                import klayout.db as db
            except ImportError:
                raise InputError("the klayout Python module is not installed, so pmr_top.gds cannot be read")
            layout = db.Layout()
            layout.read(str(self.handoff.view("pmr_top/pmr_top.gds")))
            top = layout.top_cell()
            unit = Decimal(str(layout.dbu))
            left, bottom, right, up = (int(value / unit) for value in self.keepout_area())
            box = db.Box(left, bottom, right, up)
            found = {}
            for name, (number, datatype) in GDS_LAYERS.items():
                index = layout.find_layer(number, datatype)
                if index is None:
                    raise InputError(f"pmr_top.gds has no {name} layer")
                region = (db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)).merged()
                found[name] = [(Decimal(polygon.bbox().width()) * unit, Decimal(polygon.bbox().height()) * unit)
                               for polygon in region.each()]
            spans = []
            for instance in top.each_inst():
                if instance.cell.name == "pmr_tap":
                    box_of = instance.bbox()
                    spans.append((Decimal(box_of.bottom) * unit, Decimal(box_of.top) * unit))
            self.gds = found, sorted(spans)
        return self.gds

    def partition_spans(self):
        spans = self.gds_regions()[1]
        if len(spans) != self.taps:
            raise InputError(f"pmr_top.gds places {len(spans)} partitions, the netlist {self.taps}")
        return spans

    def keep_out(self):
        rows = self.keepout_rows()
        left, bottom, right, top = self.keepout_area()
        width, height = self.die
        if right - left != top - bottom or right != width or top != height:
            raise InputError("the obstructed area is not a square in the north-east corner")
        obstructed = [row["layer"] for row in rows if row["obstructed"] == "yes"]
        if any(row["signal_shapes"] not in ("0", "-") for row in rows):
            raise InputError("a signal wire of the block lies in the keep-out")
        cells = [row for row in rows if row["layer"] == "cells"]
        if len(cells) != 1 or cells[0]["signal_shapes"] != "0":
            raise InputError("a cell of the block lies in the keep-out")
        for row in signal_pins(self.pin_rows["pmr_top"]):
            if left <= row["x"] <= right and bottom <= row["y"] <= top:
                raise InputError(f"the pin {row['pin']} lies in the keep-out")
        metals = [layer for layer in obstructed if layer.startswith("Metal")]
        vias = [layer for layer in obstructed if not layer.startswith("Metal")]
        opened = []
        for line in self.handoff.report("logs/pmr_top_lef.log").read_text().splitlines():
            if match := re.match(r"^abstract_lef: (\S+) open over (.*)$", line):
                if match.group(2).split() != [f"{value:.2f}" for value in (left, bottom, right, top)]:
                    raise InputError("the abstract is open over another area than the keep-out")
                opened.append(match.group(1))
        if opened != metals:
            raise InputError("the abstract is not open on exactly the obstructed metals")
        supply = {row["layer"]: row for row in rows if row["obstructed"] == "no"}
        if set(supply) != set(GDS_LAYERS) | {"TopVia2"} or any(row["supply_shapes"] == "0" for row in supply.values()):
            raise InputError("the keep-out does not hold the supply straps of TopMetal1 and TopMetal2 alone")
        regions = self.gds_regions()[0]
        top_metal1 = regions["TopMetal1"]
        strap_widths = {width_of for width_of, _ in top_metal1}
        if len(strap_widths) != 1:
            raise InputError("the TopMetal1 straps in the keep-out differ in width")
        supply_pins = [row for row in self.pin_rows["pmr_top"] if row["direction"] in ("power", "ground")
                       and row["layer"] == "TopMetal2" and row["width"] == width
                       and row["y"] + row["height"] / 2 > bottom and row["y"] - row["height"] / 2 < top]
        if len(supply_pins) != len(regions["TopMetal2"]):
            raise InputError("the TopMetal2 shapes in the keep-out are not all supply pins")
        strap_heights = {row["height"] for row in supply_pins}
        text = (f"The block leaves a square of {fixed(right - left, 2)} um in its north-east corner for the "
                f"chip's process monitor, from x = {fixed(left, 2)} to {fixed(right, 2)} um and y = "
                f"{fixed(bottom, 2)} to {fixed(top, 2)} um. It holds no cell, no signal wire and no signal pin "
                f"of the block. The block carries a placement blockage and routing obstructions from "
                f"{metals[0]} to {metals[-1]} (with the vias up to {vias[-1]}) over it, and the delivered "
                f"abstract leaves those layers open there.")
        table = list_table(["Layers", "Inside the keep-out", "Delivered abstract"], [
            [f"{metals[0]} to {metals[-1]}, {vias[0]} to {vias[-1]}", "nothing of the block", "open"],
            ["TopMetal1", f"{len(top_metal1)} vertical supply straps of the top, {whole(strap_widths.pop())} um wide",
             "blocked"],
            ["TopMetal2", f"{len(supply_pins)} horizontal supply straps, {whole(strap_heights.pop())} um wide, which "
             f"are supply pins, and the TopVia2 cuts to the TopMetal1 straps", "blocked"],
        ])
        return paragraph(text) + table

    # power

    def supply_pins(self):
        width, height = self.die
        rows = []
        extra = {}
        for net in ("VSS", "VDD"):
            shapes = [row for row in self.pin_rows["pmr_top"] if row["pin"] == net]
            straps = sorted((row for row in shapes if row["layer"] == "TopMetal2" and row["width"] == width),
                            key=lambda row: row["y"])
            if not straps:
                raise InputError(f"pmr_top has no TopMetal2 strap of {net}")
            heights = {row["height"] for row in straps}
            pitches = {b["y"] - a["y"] for a, b in zip(straps, straps[1:])}
            if len(heights) != 1 or len(pitches) != 1:
                raise InputError(f"the TopMetal2 straps of {net} differ in width or spacing")
            centres = {row["y"] for row in straps}
            ends = [row for row in shapes if row["layer"] == "TopMetal2" and row["width"] != width]
            rails = [row for row in shapes if row["layer"] == "Metal1"]
            others = [row for row in shapes if row not in straps and row not in ends and row not in rails]
            if others:
                raise InputError(f"{net} has a pin that is no strap, strap end or rail end")
            if any(row["y"] not in centres or min(row["x"], width - row["x"]) != row["width"] / 2 for row in ends) or \
                    len(ends) != 2 * len(straps):
                raise InputError(f"the short TopMetal2 pins of {net} are not at the ends of its straps")
            if any(min(row["x"], width - row["x"]) > 1 for row in rails):
                raise InputError(f"a Metal1 pin of {net} is not at the west or east edge")
            extra[net] = (ends, rails)
            rows.append([literal(net), f"{len(straps)} horizontal TopMetal2 straps across the whole width",
                         fixed(heights.pop(), 1),
                         f"{fixed(straps[0]['y'], 2)} to {fixed(straps[-1]['y'], 2)}, every {fixed(pitches.pop(), 2)}"])
        lines = list_table(["Net", "Pins", "Width (um)", "Centres (y, um)"], rows)
        ends = {(short(row["width"]), short(row["height"])) for net in extra for row in extra[net][0]}
        rails = {(short(row["width"]), short(row["height"])) for net in extra for row in extra[net][1]}
        counts = {len(extra[net][1]) for net in extra}
        if len(ends) != 1 or len(rails) != 1 or len(counts) != 1:
            raise InputError("the strap ends or rail ends differ between the nets")
        end_width, end_height = ends.pop()
        rail_width, rail_height = rails.pop()
        return lines + paragraph(
            f"Every strap also carries a pin shape of {end_width} by {end_height} um at either end. The "
            f"abstract further lists the Metal1 ends of the standard-cell rails at the west and east edges as "
            f"supply pins, {counts.pop()} on each net, {rail_width} by {rail_height} um. They need no connection, "
            f"and the IR drop figures below assume none.")

    def ir_drop(self):
        drops = {}
        rows = []
        for level, run in (("pmr_tap", "signoff-tap"), ("pmr_top", "signoff-top")):
            report, _ = self.handoff.signoff(level)
            checks = report.get("checks", {})
            items = {item["name"]: item["text"] for check in ("power", "ir")
                     for item in checks.get(check, {}).get("items", [])}
            total = re.match(r"^([\d.]+) mW on ", items.get("total", ""))
            if not total:
                raise InputError(f"the sign-off report of {level} gives no total power")
            power = total.group(1)
            if level == "pmr_top":
                if "macro_power_mw" not in report.get("figures", {}):
                    raise InputError("the sign-off report of pmr_top gives no power of its partitions")
                partitions = Decimal(str(report["figures"]["macro_power_mw"]))
                if not close(partitions, self.taps * drops["pmr_tap"]["power"], "0.05"):
                    raise InputError("the top's macro power is not that of its partitions")
                power += f", the {words(self.taps)} partitions' {partitions:.4g} included"
            drops[level] = {"power": Decimal(total.group(1))}
            row = [literal(level), power]
            limits = set()
            cells = []
            for net in ("VDD", "VSS"):
                match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", items.get(f"drop/{net}", ""))
                if not match:
                    raise InputError(f"the sign-off report of {level} gives no IR drop of {net}")
                percent, limit, millivolts = match.groups()
                drops[level][net] = Decimal(percent)
                limits.add(limit)
                cells.append(f"{fixed(percent, 3)}% ({fixed(millivolts, 2)} mV)")
            if len(limits) != 1:
                raise InputError(f"the sign-off report of {level} gives two IR drop limits")
            rows.append(row + [f"{fixed(limits.pop(), 1)}%"] + cells + [literal(f"make {run}")])
        lines = list_table(["Level", "Power (mW)", "Limit", literal("VDD"), literal("VSS"), "Run"], rows)
        sums = {net: fixed(drops["pmr_tap"][net] + drops["pmr_top"][net], 2, ROUND_CEILING) for net in ("VDD", "VSS")}
        return lines + paragraph(
            f"The two levels' worst figures add up to at most {sums['VDD']}% on {literal('VDD')} and {sums['VSS']}% on "
            f"{literal('VSS')}, against the 3%.")

    # views

    def sdc_check(self):
        rows = []
        for level in ("pmr_tap", "pmr_top"):
            ports, largest = set(), Decimal(0)
            for mode in MODES:
                for corner in CORNERS:
                    log = self.handoff.report(f"logs/{level}_{mode}_{corner}_check.log")
                    match = re.search(rf"^handoff_sdc: {level} {mode} {corner}: PASS, (\d+) ports, largest "
                                      rf"difference ([\d.]+) ns$", log.read_text(), re.M)
                    if not match:
                        raise InputError(f"{log} reports no PASS")
                    ports.add(int(match.group(1)))
                    largest = max(largest, Decimal(match.group(2)))
            if len(ports) != 1:
                raise InputError(f"the SDC checks of {level} compare different numbers of ports")
            rows.append([literal(level), f"{literal('func')} and {literal('shift')} at slow, typical and fast",
                         str(ports.pop()), f"{largest:.4f}"])
        return list_table(["Level", "Modes and corners", "Ports compared", "Largest difference (ns)"], rows)


def runs(values):
    found = []
    start = 0
    for index in range(1, len(values) + 1):
        if index == len(values) or values[index] != values[start]:
            found.append((start, index - 1, values[start]))
            start = index
    return found


BLOCKS = ("outline", "run", "clock-pins", "insertion-delay", "port-budgets", "sdc-example", "scan-chains",
          "pins-intro", "pins", "partition-pins", "keep-out", "supply-pins", "ir-drop", "sdc-check")


def begin_marker(name):
    return f".. begin generated {name}, written by make integration-notes ({GENERATOR})"


def end_marker(name):
    return f".. end generated {name}"


def find_blocks(lines, path):
    blocks = {}
    for name in BLOCKS:
        begins = [index for index, line in enumerate(lines) if line == begin_marker(name)]
        ends = [index for index, line in enumerate(lines) if line == end_marker(name)]
        if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
            raise InputError(f"{path} has no single generated block {name}")
        blocks[name] = (begins[0], ends[0])
    return blocks


def generate(figures):
    content = {}
    for name in BLOCKS:
        content[name] = [""] + getattr(figures, name.replace("-", "_"))()
    return content


def named_commit(block):
    match = re.search(r"at\s+commit\s+``([0-9a-f]{7,40})``", " ".join(block))
    return match.group(1) if match else None


def ancestor(commit):
    result = subprocess.run(["git", "merge-base", "--is-ancestor", commit, "HEAD"], capture_output=True)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes from the hand-off views.")
    parser.add_argument("task", choices=("write", "check"))
    parser.add_argument("notes", type=Path)
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off run of a level whose views were not taken from one")
    options = parser.parse_args()
    label = "integration-notes" if options.task == "write" else "integration-check"

    try:
        if not options.notes.is_file():
            raise InputError(f"no notes {options.notes}")
        lines = options.notes.read_text().splitlines()
        blocks = find_blocks(lines, options.notes)
        runs = {}
        for entry in options.signoff:
            level, _, folder = entry.partition("=")
            if not level or not folder:
                raise InputError(f"--signoff {entry} is not LEVEL=FOLDER")
            runs[level] = folder
        handoff = Handoff(options.handoff, options.root, runs)
        content = generate(Figures(handoff))
    except InputError as error:
        print(f"{label}: FAIL, {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{label}: FAIL, unreadable input ({type(error).__name__}: {error})")
        return 1
    commit = handoff.field("commit")[:7]

    if options.task == "write":
        for name in sorted(blocks, key=lambda name: blocks[name][0], reverse=True):
            begin, end = blocks[name]
            lines[begin + 1:end] = content[name]
        options.notes.write_text("\n".join(lines) + "\n")
        print(f"{label}: {len(BLOCKS)} blocks of {options.notes} written from the views of make handoff at {commit}")
        return 0

    differing = []
    for name in BLOCKS:
        begin, end = blocks[name]
        written = lines[begin + 1:end]
        named = named_commit(written) if name == "run" else None

        # A later run on the same layouts has a commit of its own, so the run is compared
        # only when the notes name this one.
        if named and named != commit:
            if not ancestor(named):
                print(f"{label}: the notes name the run at {named}, which is no commit before HEAD")
                differing.append(name)
            else:
                print(f"{label}: the notes name the run at {named}, these views are of the run at {commit}")
            continue
        if written != content[name]:
            differing.append(name)
            sys.stdout.writelines(difflib.unified_diff(
                [line + "\n" for line in written], [line + "\n" for line in content[name]],
                f"{options.notes} ({name})", f"views of {commit} ({name})"))
    if differing:
        print(f"{label}: FAIL, generated blocks that differ from the views: {', '.join(differing)}")
        return 1
    print(f"{label}: PASS, every figure of {len(BLOCKS)} blocks equals the views of make handoff at {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
