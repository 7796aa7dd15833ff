#!/usr/bin/env python3
"""Scan chains of a haarlem_dfe gate-level netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk_core"] * 16 + ["clk_reg"]
CHAIN_LIMIT = 800
DAMAGED_CHAIN = 5

PASS_THROUGH = {"sg13g2_buf_": "A", "sg13g2_dlygate": "A"}
CLOCK_THROUGH = {"sg13g2_buf_": "A", "sg13g2_dlygate": "A", "sg13g2_inv_": "A",
                 "sg13g2_slgcp_": "CLK", "sg13g2_lgcp_": "CLK"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            found.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return found


def constant_bits(literal):
    """Bits of a sized constant, most significant first, as const0, const1 or constx."""
    if "'" not in literal:
        raise NetlistError(f"unsized constant {literal} in a connection")
    width, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz?" else digit * 4 for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        raise NetlistError(f"constant {literal} is in an unsupported base")
    width = int(width) if width else 32
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + ("x" if bit in "xz?" else bit) for bit in bits]


class Module:
    """The one module of a flat netlist: ports, buses, instances and the driver of every net bit."""

    def __init__(self, cells, text):
        self.cells = cells
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.drivers = {}
        self.parse(tokens(text))

    def parse(self, found):
        self.found = found
        self.index = 0
        self.expect("module")
        self.name = self.take()[1]
        self.skip_to(";")
        while True:
            kind, word, _, _ = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance(word)
            else:
                raise NetlistError(f"unexpected '{word}' at offset {self.found[self.index - 1][2]}")
        for name, direction in self.directions.items():
            if direction == "input":
                for bit in self.bits_of_name(name):
                    self.drivers[bit] = ("port", bit)

    def take(self):
        if self.index >= len(self.found):
            raise NetlistError("netlist ends inside a statement")
        self.index += 1
        return self.found[self.index - 1]

    def peek(self):
        return self.found[self.index][1] if self.index < len(self.found) else None

    def expect(self, word):
        got = self.take()[1]
        if got != word:
            raise NetlistError(f"expected '{word}', found '{got}' at offset {self.found[self.index - 1][2]}")

    def skip_to(self, word):
        while self.take()[1] != word:
            pass

    def declaration(self, direction):
        bus = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            self.expect(":")
            low = int(self.take()[1])
            self.expect("]")
            bus = (high, low)
        while True:
            name = self.take()[1]
            if bus is not None:
                self.ranges[name] = bus
            if direction != "wire":
                self.directions[name] = direction
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"declaration of {name} ends in '{separator}'")

    def bits_of_name(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection or assignment operand, most significant first."""
        kind, word, _, _ = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"concatenation holds '{separator}'")
        if kind == "number":
            return constant_bits(word)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"operand '{word}' at offset {self.found[self.index - 1][2]}")
        if self.peek() != "[":
            return self.bits_of_name(word)
        self.take()
        high = int(self.take()[1])
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take()[1])
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
        for bit, origin in zip(target, source):
            self.drive(bit, ("assign", origin))

    def drive(self, bit, driver):
        if bit in self.drivers:
            raise NetlistError(f"net {bit} has two drivers")
        self.drivers[bit] = driver

    def instance(self, cell):
        if cell not in self.cells:
            raise NetlistError(f"cell {cell} has no model in the kit")
        outputs, widths = self.cells[cell]
        name = self.take()[1]
        self.expect("(")
        pins, spans = {}, {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            start = self.found[self.index][2]
            bits = [] if self.peek() == ")" else self.expression()
            end = self.found[self.index - 1][3] if bits else start
            self.expect(")")
            pins[pin] = bits
            spans[pin] = (start, end)
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins, spans)
        for pin in outputs:
            bits = pins.get(pin, [])
            width = widths.get(pin, 1)
            if bits and len(bits) != width:
                raise NetlistError(f"{name}.{pin} joins {len(bits)} bits to a {width}-bit pin")
            for position, bit in enumerate(bits):
                label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                self.drive(bit, ("pin", name, label))

    def source(self, bit, through):
        """The port or cell pin that drives a net bit, seen through the cells given."""
        for _ in range(10000):
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return driver
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = self.instances[driver[1]][0]
            pin = next((pin for prefix, pin in through.items() if cell.startswith(prefix)), None)
            if pin is None:
                return driver
            bits = self.instances[driver[1]][1].get(pin, [])
            if len(bits) != 1:
                return None
            bit = bits[0]
        raise NetlistError(f"loop of buffers at net {bit}")


def kit_cells(model_files):
    """Output pins and bus widths of every cell and SRAM model."""
    cells = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            outputs, widths = [], {}
            for direction, bus, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);",
                                                    module.group(2)):
                names = [name.strip() for name in names.split(",") if name.strip()]
                width = 1
                if bus:
                    high, low = map(int, re.findall(r"\d+", bus))
                    width = abs(high - low) + 1
                for name in names:
                    widths[name] = width
                    if direction == "output":
                        outputs.append(name)
            cells[module.group(1)] = (outputs, widths)
    return cells


class Chains:
    def __init__(self, module):
        self.module = module
        self.faults = []
        self.clock_cache = {}
        self.flops = sorted(name for name, (cell, pins, _) in module.instances.items()
                            if "SCD" in module.cells[cell][1])
        self.chains = [self.trace(chain) for chain in range(len(CHAIN_CLOCKS))]

    def clock_of(self, flop):
        bits = self.module.instances[flop][1].get("CLK", [])
        if len(bits) != 1:
            return None
        if bits[0] not in self.clock_cache:
            driver = self.module.source(bits[0], CLOCK_THROUGH)
            self.clock_cache[bits[0]] = driver[1] if driver and driver[0] == "port" else None
        return self.clock_cache[bits[0]]

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, or None when it is broken."""
        module = self.module
        clock = CHAIN_CLOCKS[chain]
        out = f"scan_out[{chain}]"
        if module.directions.get("scan_out") != "output" or out not in module.bits_of_name("scan_out"):
            self.faults.append(f"no port {out}")
            return None
        driver = module.source(out, PASS_THROUGH)
        flops, seen = [], set()
        while driver is not None and driver[0] == "pin":
            flop, pin = driver[1], driver[2]
            if flop not in self.flops or pin != "Q":
                cell = module.instances[flop][0]
                self.faults.append(f"chain {chain} reaches {flop}.{pin} ({cell}) after {len(flops)} flops "
                                   f"back from {out}")
                return None
            if flop in seen:
                self.faults.append(f"chain {chain} loops at {flop}")
                return None
            seen.add(flop)
            flops.append(flop)
            if self.clock_of(flop) != clock:
                self.faults.append(f"chain {chain} holds {flop} on {self.clock_of(flop)}, not {clock}")
            scan_data = module.instances[flop][1].get("SCD", [])
            if len(scan_data) != 1:
                self.faults.append(f"chain {chain}: {flop}.SCD is unconnected")
                return None
            driver = module.source(scan_data[0], PASS_THROUGH)
        if driver is None:
            self.faults.append(f"chain {chain}: net before {flops[-1] if flops else out} has no driver")
            return None
        if driver[1] != f"scan_in[{chain}]":
            self.faults.append(f"chain {chain} starts at {driver[1]}, not scan_in[{chain}]")
            return None
        flops.reverse()
        return flops

    def check(self):
        owners = {}
        for chain, flops in enumerate(self.chains):
            for flop in flops or []:
                if flop in owners:
                    self.faults.append(f"{flop} is on chains {owners[flop]} and {chain}")
                owners[flop] = chain
            if flops is not None and len(flops) >= CHAIN_LIMIT:
                self.faults.append(f"chain {chain} holds {len(flops)} flops, not fewer than {CHAIN_LIMIT}")
        loose = [flop for flop in self.flops if flop not in owners]
        if loose:
            self.faults.append(f"{len(loose)} of {len(self.flops)} scan flops on no chain (first {loose[0]})")
        return self.faults


def read_netlist(path, models):
    cells = kit_cells(models)
    text = Path(path).read_text()
    return text, Module(cells, text)


def trace(arguments):
    _, module = read_netlist(arguments.netlist, arguments.models)
    chains = Chains(module)
    faults = chains.check()
    lengths = [len(flops) if flops is not None else -1 for flops in chains.chains]
    shown = " ".join(str(length) if length >= 0 else "broken" for length in lengths)
    print(f"scan flops: {len(chains.flops)}")
    print(f"chain lengths 0 to {len(lengths) - 1}: {shown}")
    for fault in faults:
        print(f"fault: {fault}")
    if arguments.lengths:
        Path(arguments.lengths).write_text("".join(f"{length}\n" for length in lengths))
    return 1 if faults else 0


def damage(arguments):
    """A copy of the netlist with one chain broken in the middle, for the negative run."""
    text, module = read_netlist(arguments.netlist, arguments.models)
    flops = Chains(module).chains[DAMAGED_CHAIN]
    if not flops or len(flops) < 4:
        raise NetlistError(f"chain {DAMAGED_CHAIN} is not whole, so there is nothing to damage")
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]
    spans = {name: module.instances[name][2] for name in (first, second)}
    if arguments.fault == "cut":
        edits = [(spans[first]["SCD"], "")]
        note = f"{first}.SCD left unconnected"
    elif arguments.fault == "swap":
        first_text = text[slice(*spans[first]["SCD"])]
        second_text = text[slice(*spans[second]["SCD"])]
        edits = [(spans[first]["SCD"], second_text), (spans[second]["SCD"], first_text)]
        note = f"scan inputs of {first} and {second} exchanged"
    else:
        edits = [(spans[first]["SCE"], "1'b0")]
        note = f"{first}.SCE tied to 0"
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(arguments.output).write_text(text)
    print(f"damaged copy {arguments.output}: chain {DAMAGED_CHAIN}, flop {middle + 1} of {len(flops)}, {note}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", dest="models", action="append", required=True,
                        help="kit Verilog model file of cells or an SRAM (repeated)")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="print chain lengths and faults")
    tracing.add_argument("netlist")
    tracing.add_argument("--lengths", help="file for the testbench, one length a line (-1 for a broken chain)")
    damaging = commands.add_parser("damage", help="write a copy with one chain broken")
    damaging.add_argument("netlist")
    damaging.add_argument("--fault", choices=["cut", "swap", "enable"], required=True)
    damaging.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else damage(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"fault: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
