#!/usr/bin/env python3
"""Scan chains of one level: traced in its gate netlist, then shifted in simulation."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"

CHAINS_PER_PARTITION = 8
MAXIMUM_LENGTH = 500
SYNCHRONIZERS = ("u_reset/*", "u_core_reset/*", "u_core_reset_late/*", "u_axi_reset/*")
FIRST_STAGE = "*/stage_first*"
SCAN_DATA_PINS = ("SCD", "SI")
# The spare-cell groups' flops (Tomar-PMR specification, Spare cells) are scan flops that stay out
# of every chain, their scan inputs tied. They are known by their name.
SPARE_PREFIX = "spare_"
INVERTED_OUTPUTS = ("Q_N", "QN")

CLOCK_PORTS = ("clk", "s_axi_aclk")
RESET_PORTS = ("rst_n", "s_axi_aresetn")
TEST_PORTS = ("test_mode", "scan_en", "scan_in", "scan_out")

# Clock-to-output delay given to every flop in the simulation models. The kit's models
# have none, so a flop behind a deeper clock branch would take its neighbour's new value
# in the same edge.
CLOCK_TO_Q_NS = 0.1

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"


class ScanError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        return [format(int(literal), "032b")[-1]]
    size, value = literal.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(c * width if c in "xz?" else format(int(c, 16), "0%db" % width) for c in digits)
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return list(bits)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ScanError("netlist: expected '%s', found '%s'" % (value, token[1]))
        self.position += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.instances.append(("assign", "assign", {"Y": target, "A": source}))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return [("constant", bit) for bit in constant_bits(value)]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        return module.bits(value)


def read_netlist(path):
    return Parser(tokenize(Path(path).read_text())).modules()


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.kind = "logic"


def read_models(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
            name, body = match.groups()
            cell = Cell(name)
            for declaration in re.finditer(r"\b(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", body):
                direction, span, high, low, names = declaration.groups()
                for pin in re.split(r"\s*,\s*", names.strip()):
                    cell.pins[pin] = direction
                    cell.widths[pin] = abs(int(high) - int(low)) + 1 if span else 1
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(([^)]*)\)\s*;", function, flags=re.M)
            gates = [(gate, [part.strip() for part in ports.split(",")]) for gate, ports in gates]
            outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
            inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
            if any(gate.startswith("ihp_dff") for gate, _ in gates):
                cell.kind = "scan_flop" if any(pin in cell.pins for pin in SCAN_DATA_PINS) else "flop"
            elif any(gate.startswith("ihp_latch") for gate, _ in gates):
                cell.kind = "latch" if "D" in cell.pins else "clock_gate"
            elif len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][1] == [outputs[0], inputs[0]]:
                cell.kind = {"buf": "buffer", "not": "inverter"}.get(gates[0][0], "logic")
            elif not inputs and len(outputs) == 1:
                cell.kind = "tie"
            cells[name] = cell
    return cells


def partition_cell(module):
    cell = Cell(module.name)
    cell.kind = "partition"
    for pin, direction in module.ports.items():
        cell.pins[pin] = direction
        cell.widths[pin] = len(module.bits(pin))
    return cell


# connectivity

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.pin_nets = {}
        for port, direction in module.ports.items():
            for net in module.bits(port):
                if direction == "input":
                    self.drive(net, ("port", port, net))
                else:
                    self.loads.setdefault(net, []).append(("port", port, net))
        for cell_name, name, pins in module.instances:
            if cell_name == "assign":
                for target, source in zip(pins["Y"], pins["A"]):
                    self.drive(target, ("assign", name, source))
                    self.loads.setdefault(source, []).append(("assign", name, target))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise ScanError("netlist: no model for cell %s (%s)" % (cell_name, name))
            self.instances[name] = cell_name
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ScanError("netlist: %s has no pin %s (%s)" % (cell_name, pin, name))
                width = cell.widths[pin]
                if nets and len(nets) != width:
                    raise ScanError("netlist: %s.%s has %d bits, %d connected" % (name, pin, width, len(nets)))
                for position, net in enumerate(nets):
                    pin_bit = "%s[%d]" % (pin, width - 1 - position) if width > 1 else pin
                    self.pin_nets[(name, pin_bit)] = net
                    if direction == "output":
                        self.drive(net, ("cell", name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, pin_bit))

    def drive(self, net, driver):
        if isinstance(net, tuple):
            return
        if net in self.drivers:
            raise ScanError("netlist: net %s has two drivers, %s and %s" % (net, self.drivers[net][1], driver[1]))
        self.drivers[net] = driver

    def kind(self, instance):
        return self.cells[self.instances[instance]].kind


def synchronizer(instance):
    return any(fnmatch.fnmatchcase(instance, pattern) for pattern in SYNCHRONIZERS)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.segments = []
        self.nets = []
        self.buffers = 0
        self.latches = 0
        self.invert = 0

    @property
    def length(self):
        return len(self.flops) + sum(length for _, _, length in self.segments)


def trace_chain(design, index, partitions, partition_chains):
    chain = Chain(index)
    start = "scan_in[%d]" % index
    net = "scan_out[%d]" % index
    reached = "port " + net
    label = "chain %d" % index
    seen = set()
    while True:
        if isinstance(net, tuple):
            raise ScanError("%s: %s is tied to %s" % (label, reached, net[1]))
        if net in seen:
            raise ScanError("%s: %s closes a loop at net %s" % (label, reached, net))
        seen.add(net)
        chain.nets.append(net)
        driver = design.drivers.get(net)
        if driver is None:
            raise ScanError("%s: net %s at %s has no driver" % (label, net, reached))
        source, name, pin = driver
        if source == "port":
            if pin != start:
                raise ScanError("%s: starts at port %s, not %s" % (label, pin, start))
            break
        if source == "assign":
            net = pin
            continue
        kind = design.kind(name)
        if synchronizer(name):
            if not chain.flops and not chain.segments and fnmatch.fnmatchcase(name, FIRST_STAGE):
                raise ScanError("%s: ends on the synchronizer's first stage %s" % (label, name))
            raise ScanError("%s: synchronizer flop %s on the chain" % (label, name))
        if kind == "scan_flop":
            data_pin = next(pin for pin in SCAN_DATA_PINS if (name, pin) in design.pin_nets)
            chain.flops.append(name)
            chain.invert ^= pin in INVERTED_OUTPUTS
        elif kind == "partition":
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ScanError("%s: reaches %s pin %s" % (label, name, pin))
            lane = int(match.group(1))
            expected = None
            if index < CHAINS_PER_PARTITION * len(partitions):
                expected = (partitions[index // CHAINS_PER_PARTITION], "scan_out[%d]" % (index % CHAINS_PER_PARTITION))
            if (name, pin) != expected:
                raise ScanError("%s: passes through %s pin %s, expected %s" % (
                    label, name, pin, "%s pin %s" % expected if expected else "no partition"))
            length, invert = partition_chains[lane]
            chain.segments.append((name, lane, length))
            chain.invert ^= invert
            data_pin = "scan_in[%d]" % lane
        elif kind in ("buffer", "inverter"):
            chain.buffers += 1
            chain.invert ^= kind == "inverter"
            data_pin = "A"
        elif kind == "latch":
            chain.latches += 1
            chain.invert ^= pin in INVERTED_OUTPUTS
            data_pin = "D"
        elif kind == "tie":
            raise ScanError("%s: %s is tied off by %s (%s)" % (label, reached, name, design.instances[name]))
        elif kind == "flop":
            raise ScanError("%s: flop %s (%s) has no scan input" % (label, name, design.instances[name]))
        else:
            raise ScanError("%s: %s is driven by %s (%s) pin %s" % (label, reached, name, design.instances[name], pin))
        reached = "%s pin %s" % (name, data_pin)
        net = design.pin_nets.get((name, data_pin))
        if net is None:
            raise ScanError("%s: %s is unconnected" % (label, reached))
    chain.flops.reverse()
    chain.segments.reverse()
    return chain


def trace(design, chains, partition_chains=None):
    partitions = sorted(name for name, cell in design.instances.items()
                        if design.cells.get(cell) is not None and design.cells[cell].kind == "partition")
    traced = []
    errors = []
    owner = {}
    for index in range(chains):
        try:
            chain = trace_chain(design, index, partitions, partition_chains)
        except ScanError as error:
            errors.append(str(error))
            continue
        traced.append(chain)
        if chain.length == 0:
            errors.append("chain %d: holds no flop" % index)
        if chain.length > MAXIMUM_LENGTH:
            errors.append("chain %d: %d flops, more than %d" % (index, chain.length, MAXIMUM_LENGTH))
        for flop in chain.flops:
            if flop.startswith(SPARE_PREFIX):
                errors.append("chain %d: spare flop %s is on the chain" % (index, flop))
            if flop in owner:
                errors.append("chain %d: flop %s is on chain %d as well" % (index, flop, owner[flop]))
            owner[flop] = index
        for net in chain.nets:
            for source, name, pin in design.loads.get(net, []):
                if source == "cell" and synchronizer(name):
                    errors.append("chain %d: net %s feeds synchronizer flop %s pin %s" % (index, net, name, pin))

    used = {(name, lane) for chain in traced for name, lane, _ in chain.segments}
    for partition in partitions:
        for lane in range(CHAINS_PER_PARTITION):
            if (partition, lane) not in used:
                errors.append("%s chain %d is on no chain of this level" % (partition, lane))

    loose = sorted(name for name, cell in design.instances.items()
                   if design.cells.get(cell) is not None and design.cells[cell].kind == "scan_flop" and name not in owner
                   and not name.startswith(SPARE_PREFIX))
    if loose:
        errors.append("%d scan flops on no chain, first %s" % (len(loose), ", ".join(loose[:10])))
    for name in sorted(design.instances):
        if synchronizer(name) and design.kind(name) == "scan_flop":
            errors.append("synchronizer flop %s is a scan flop" % name)
    return traced, errors


# simulation

def write_models(work):
    text = CELL_MODELS.read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    # the timing checks drive the delayed_ copies of the pins, and neither simulator runs them here
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*\n", "", text, flags=re.M)
    text = text.replace("delayed_", "")

    def delay_outputs(match):
        body = match.group(0)
        if "ihp_dff" in body:
            body = re.sub(r"\bbuf\s*\((Q(?:_N)?)\s*,", r"buf #%g (\1," % CLOCK_TO_Q_NS, body)
        return body

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", delay_outputs, text, flags=re.S)
    path = work / "sg13g2_stdcell_scan.v"
    path.write_text("// derived by scripts/scan_chains.py from the kit's %s\n%s" % (CELL_MODELS.name, text))
    return path


def sram_models(modules):
    used = sorted({cell for module in modules for cell, _, _ in module.instances if cell.startswith("RM_IHPSG13")})
    paths = [SRAM_MODELS / ("%s.v" % name) for name in used]
    if any("_1P_" in name for name in used):
        paths.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in used):
        paths.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return paths


def write_wrapper(work, module, chains):
    connections = []
    for port, direction in module.ports.items():
        if port in CLOCK_PORTS:
            value = "clk"
        elif port in RESET_PORTS:
            value = "rst_n"
        elif port in TEST_PORTS:
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    path = work / "scan_dut.sv"
    path.write_text(
        "// written by scripts/scan_chains.py\n"
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic rst_n,\n"
        "  input  logic test_mode,\n"
        "  input  logic scan_en,\n"
        "  input  logic [%d:0] scan_in,\n"
        "  output logic [%d:0] scan_out\n"
        ");\n\n"
        "  %s u_level (\n%s\n  );\n\n"
        "endmodule\n" % (chains - 1, chains - 1, module.name, ",\n".join(connections)))
    return path


def write_table(work, chains):
    path = work / "chains.txt"
    path.write_text("".join("%d %d\n" % (chain.length, chain.invert) for chain in chains))
    return path


def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def simulate(args, work, sources, chains, table):
    longest = max(chain.length for chain in chains)
    defines = ["FUNCTIONAL"]
    if args.simulator == "icarus":
        image = work / "scan_shift.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                           "-P", "scan_shift_tb.CHAINS=%d" % len(chains),
                           "-P", "scan_shift_tb.LONGEST=%d" % longest] + \
            ["-D%s" % define for define in defines] + [str(path) for path in sources]
        run_command = ["vvp", "-n", str(image), "+chains=%s" % table]
    else:
        build = work / "verilator"
        compile_command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
                           "--Mdir", str(build), "-o", "scan_shift", "--top-module", "scan_shift_tb",
                           "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                           "-GCHAINS=%d" % len(chains), "-GLONGEST=%d" % longest] + \
            ["-D%s" % define for define in defines] + [str(path) for path in sources]
        run_command = [str(build / "scan_shift"), "+chains=%s" % table]

    start = time.time()
    if run(compile_command, work / "compile.log", work) != 0:
        raise ScanError("simulation: compile failed, see %s" % (work / "compile.log"))
    compiled = time.time()
    status = run(run_command, work / "simulate.log", work)
    finished = time.time()
    log = (work / "simulate.log").read_text()
    for line in log.splitlines():
        if line.startswith("scan shift"):
            print("%s: %s" % (args.level, line))
    print("%s: %s compile %.0f s, run %.0f s" % (args.level, args.simulator, compiled - start, finished - compiled))
    if status != 0 or "scan shift: pass" not in log:
        raise ScanError("simulation: shift failed, see %s" % (work / "simulate.log"))


def export(odb, netlist, work):
    if not Path(odb).is_file():
        raise ScanError("no database %s" % odb)
    netlist.unlink(missing_ok=True)
    script = work / "export.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (Path(odb).resolve(), netlist))
    if run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "export.log", work) != 0 \
            or not netlist.is_file():
        raise ScanError("netlist: openroad could not write %s, see %s" % (netlist, work / "export.log"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("pmr_tap", "pmr_top"))
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to read instead of writing one from --odb")
    parser.add_argument("--partition", help="pmr_tap netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlist = Path(args.netlist).resolve()
    else:
        netlist = work / ("%s.v" % args.level)
        export(args.odb, netlist, work)

    models = [CELL_MODELS] + sorted(SRAM_MODELS.glob("RM_IHPSG13_*_bm_bist.v"))
    cells = read_models(models)
    modules = [read_netlist(netlist)[args.level]]
    sources = [netlist]
    partition_chains = None
    if args.level == "pmr_top":
        if not args.partition:
            raise ScanError("the top needs the partition's netlist (--partition)")
        partition = read_netlist(args.partition)["pmr_tap"]
        inner, errors = trace(Design(partition, cells), CHAINS_PER_PARTITION)
        if errors:
            raise ScanError("pmr_tap: " + "\n  ".join(errors))
        partition_chains = {chain.index: (chain.length, chain.invert) for chain in inner}
        cells["pmr_tap"] = partition_cell(partition)
        modules.append(partition)
        sources.append(Path(args.partition).resolve())

    module = modules[0]
    count = len(module.bits("scan_in"))
    design = Design(module, cells)
    chains, errors = trace(design, count, partition_chains)
    for chain in chains:
        inside = " + ".join("%s chain %d" % (name, lane) for name, lane, _ in chain.segments)
        print("%s: chain %d scan_in[%d] to scan_out[%d]: %d flops%s%s%s%s" % (
            args.level, chain.index, chain.index, chain.index, chain.length,
            " (%s)" % inside if inside else "",
            ", %d buffers" % chain.buffers if chain.buffers else "",
            ", %d latches" % chain.latches if chain.latches else "",
            ", inverted" if chain.invert else ""))
    scan_flops = sum(1 for name, cell in design.instances.items()
                     if cells.get(cell) and cells[cell].kind == "scan_flop" and not name.startswith(SPARE_PREFIX))
    spare_flops = sum(1 for name, cell in design.instances.items()
                      if cells.get(cell) and cells[cell].kind == "scan_flop" and name.startswith(SPARE_PREFIX))
    print("%s: %d chains traced, %d own scan flops, %d flops in all; %d spare flops (%s*) left out of the chains" % (
        args.level, len(chains), scan_flops, sum(chain.length for chain in chains), spare_flops, SPARE_PREFIX))
    if errors:
        raise ScanError("%s:\n  %s" % (args.level, "\n  ".join(errors)))
    if args.trace_only:
        return

    table = write_table(work, chains)
    sources = [TESTBENCH, write_wrapper(work, module, count)] + sources + \
        [write_models(work), CELL_PRIMITIVES] + sram_models(modules)
    simulate(args, work, sources, chains, table)


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print("scan: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
