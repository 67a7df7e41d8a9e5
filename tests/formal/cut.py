#!/usr/bin/env python3
"""Cut the kit cells out of a flattened module for a sequential equivalence proof.

Every flip-flop behind a clock gate gets the gate's enable, since an integrated clock
gate passes exactly the edges whose enable, or test enable, was high before them.

Every SRAM macro is removed. Each of its ports leaves a register for the read data,
loaded on a read with the value of a new input (ending in _DATA) and holding otherwise,
as the macro's output does. The port's read and write strobes, address, data and bit
mask become outputs (ending in _read, _write, _ADDR, _DIN and _BM). Two designs cut alike
share the _DATA inputs in a miter, which is sound when both write alike and both read
one word whenever both read: a read of one design alone then gets an arbitrary value.
"""

import json
import re
import sys

GATE = "sg13g2_slgcp_1"
MACRO = re.compile(r"RM_IHPSG13_")
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe",
           "$dffsr": "$dffsre"}
ONE = "1".zfill(32)


def width(value):
    return format(value, "032b")


class Module:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                                if isinstance(bit, int))

    def bits(self, count):
        first = self.next_bit
        self.next_bit += count
        return list(range(first, first + count))

    def logic(self, name, kind, a, b):
        y = self.bits(1)
        self.cells[name] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": ONE, "B_WIDTH": ONE,
                           "Y_WIDTH": ONE},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "Y": y}}
        return y

    def output(self, name, bits):
        self.ports[name] = {"direction": "output", "bits": bits}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def port_name(cell, port, pin):
    return "macro_" + re.sub(r"[^A-Za-z0-9]+", "_", cell).strip("_") + "_" + port + "_" + pin


def cut_gates(module):
    gated = {}
    for name, cell in list(module.cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        gated[pins["GCLK"][0]] = (pins["CLK"][0], module.logic(name + "_enable", "$or", pins["GATE"], pins["SCE"]))
        del module.cells[name]

    flops = 0
    for name, cell in module.cells.items():
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gated:
            continue
        if cell["type"] not in ENABLED:
            sys.exit("cut: %s of type %s behind a clock gate" % (name, cell["type"]))
        base, enable = gated[clock[0]]
        cell["type"] = ENABLED[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = ONE
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [base]
        cell["connections"]["EN"] = enable
        flops += 1
    if any(bit in gated for cell in module.cells.values() for bits in cell["connections"].values()
           for bit in bits):
        sys.exit("cut: a gated clock drives something other than a flip-flop clock")
    return flops


def cut_macros(module):
    macros = 0
    for name, cell in list(module.cells.items()):
        if not MACRO.match(cell["type"]):
            continue
        pins = cell["connections"]
        del module.cells[name]
        macros += 1
        for port in ("A", "B"):
            if port + "_DOUT" not in pins:
                continue
            pin = lambda suffix: pins[port + "_" + suffix]
            read = module.logic(name + port + "_read", "$and", pin("MEN"), pin("REN"))
            write = module.logic(name + port + "_write", "$and", pin("MEN"), pin("WEN"))
            data = pin("DOUT")
            if not all(isinstance(bit, int) for bit in data):
                sys.exit("cut: %s.%s_DOUT drives a constant" % (name, port))
            fresh = module.bits(len(data))
            module.ports[port_name(name, port, "DATA")] = {"direction": "input", "bits": fresh}
            module.module["netnames"][name + port + "_held"] = {
                "hide_name": 1, "bits": data, "attributes": {"init": "0" * len(data)}}
            module.cells[name + port + "_hold"] = {
                "hide_name": 1, "type": "$dffe", "attributes": {},
                "parameters": {"WIDTH": width(len(data)), "CLK_POLARITY": ONE, "EN_POLARITY": ONE},
                "port_directions": {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
                "connections": {"CLK": pin("CLK"), "EN": read, "D": fresh, "Q": data}}
            module.output(port_name(name, port, "read"), read)
            module.output(port_name(name, port, "write"), write)
            for suffix in ("ADDR", "DIN", "BM"):
                module.output(port_name(name, port, suffix), pin(suffix))
    return macros


def start_at_reset(module):
    """Give each flip-flop with an asynchronous reset its reset value as its start value.

    reset_start holds the reset in the first cycle, and the reset reaches the output at
    once, so the start value of such a flip-flop never shows. The plain flip-flops of a
    reset synchronizer (a pmr_reset_sync, named stage_first and stage_second) start low,
    as after a reset held for its two cycles, so a partition starts in its own reset. Two
    designs cut alike then start in one state.
    """
    start = {}
    for cell in module.cells.values():
        if cell["type"] in ("$adff", "$adffe"):
            bits = cell["connections"]["Q"]
            value = cell["parameters"]["ARST_VALUE"].rjust(len(bits), "0")[-len(bits):]
            values = [value[len(bits) - 1 - position] for position in range(len(bits))]
        elif cell["type"] in ("$aldff", "$aldffe"):
            # an asynchronous load of constants is a reset
            bits = cell["connections"]["Q"]
            values = cell["connections"]["AD"]
            if not all(value in ("0", "1") for value in values):
                continue
        elif cell["type"] == "$dff" and any(
                re.search(r"(^|\.)stage_(first|second)$", name) and net["bits"] == cell["connections"]["Q"]
                for name, net in module.module["netnames"].items()):
            bits = cell["connections"]["Q"]
            values = ["0"] * len(bits)
        else:
            continue
        for bit, value in zip(bits, values):
            if isinstance(bit, int):
                start[bit] = value
    count = 0
    for net in module.module["netnames"].values():
        bits = net["bits"]
        if not any(bit in start for bit in bits):
            continue
        old = net.get("attributes", {}).get("init")
        values = list(old.rjust(len(bits), "x")[-len(bits):]) if isinstance(old, str) else ["x"] * len(bits)
        for position, bit in enumerate(bits):
            if bit in start:
                values[len(bits) - 1 - position] = start[bit]
        net.setdefault("attributes", {})["init"] = "".join(values)
        count += 1
    return len(start)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        sys.exit("cut: expected one flattened module, found %s" % tops)
    module = Module(design["modules"][tops[0]])
    flops = cut_gates(module)
    macros = cut_macros(module)
    started = start_at_reset(module) if "--start-at-reset" in sys.argv[3:] else 0
    design["modules"] = {tops[0]: module.module}
    with open(target, "w") as handle:
        json.dump(design, handle)
    print("cut: %s, %d gated flip-flops, %d macros, %d bits started at their reset value"
          % (tops[0], flops, macros, started))


if __name__ == "__main__":
    main()
