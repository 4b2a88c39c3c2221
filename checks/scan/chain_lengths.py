#!/usr/bin/env python3
"""Scan chain lengths of a structural netlist, traced from each scan_out back to its scan_in."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
PIN_DIRECTION = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)", re.S)
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)")
TEST_PIN = re.compile(r"\bclock_gate_test_pin\s*:\s*\"?true")
BUFFER = re.compile(r"_(buf|dlygate|inv|clkbuf|clkinv)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")


class NetlistError(Exception):
    pass


def read_directions(liberty_files):
    """Output pin names of every Liberty cell, and the test pin of every integrated clock gate."""
    outputs = {}
    test_pins = {}
    for path in liberty_files:
        with open(path) as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            pins = outputs.setdefault(cell, set())
            for pin, direction in PIN_DIRECTION.findall(text, start, end):
                if direction == "output":
                    pins.add(pin)
            if "clock_gating_integrated_cell" in text[start:end]:
                pin_starts = [(match.start(), match.group(1)) for match in PIN.finditer(text, start, end)]
                for index, (pin_start, pin) in enumerate(pin_starts):
                    pin_end = pin_starts[index + 1][0] if index + 1 < len(pin_starts) else end
                    if TEST_PIN.search(text, pin_start, pin_end):
                        test_pins[cell] = pin
    return outputs, test_pins


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for escaped, name, number, other in TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif number:
            yield ("number", number)
        else:
            yield ("char", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.drivers = {}
        self.instances = {}
        self.linked = False


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        """Optional [msb:lsb], as a list of indices from msb to lsb."""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self, module):
        """A connection as a list of bits, most significant first; None for a constant bit."""
        kind, value = self.take()
        if value == "{":
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 32
            return [None] * width
        if kind != "id":
            raise NetlistError(f"unexpected '{value}' in a connection of {module.name}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        indices = module.widths.get(value)
        if indices is None:
            return [(value, None)]
        return [(value, index) for index in indices]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            self.skip_statement()
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.take()
                indices = self.range()
                while True:
                    name = self.take()[1]
                    if indices is not None:
                        module.widths[name] = indices
                    if word != "wire":
                        module.directions[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    module.drivers[target] = ("assign", source)
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameter override on {cell} in {module.name}")
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
            else:
                raise NetlistError(f"unexpected '{word}' in module {module.name}")


class Tracer:
    def __init__(self, modules, outputs, test_pins):
        self.modules = modules
        self.outputs = outputs
        self.test_pins = test_pins
        self.cache = {}

    def drivers(self, module):
        """Each net bit's driving instance pin, found once per module."""
        if not module.linked:
            for name, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    if self.is_output(cell, pin):
                        indices = self.port_indices(cell, pin, len(bits))
                        for bit, index in zip(bits, indices):
                            if bit is not None:
                                module.drivers[bit] = ("instance", name, pin, index)
            module.linked = True
        return module.drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if cell not in self.outputs:
            raise NetlistError(f"cell {cell} is in no Liberty file and no netlist")
        return pin in self.outputs[cell]

    def port_indices(self, cell, pin, width):
        if cell in self.modules and pin in self.modules[cell].widths:
            return self.modules[cell].widths[pin]
        return [None] * max(width, 1)

    def chain(self, module_name, chain):
        """(flops, inversions) from scan_in[chain] to scan_out[chain] of a module."""
        key = (module_name, chain)
        if key not in self.cache:
            self.cache[key] = self.trace(self.modules[module_name], chain)
        return self.cache[key]

    def trace(self, module, chain):
        drivers = self.drivers(module)
        bit = ("scan_out", chain)
        flops = 0
        inversions = 0
        visited = set()
        while True:
            if bit in visited:
                raise NetlistError(f"chain {chain} of {module.name} loops at {bit[0]}")
            visited.add(bit)
            if bit == ("scan_in", chain):
                return flops, inversions
            if module.directions.get(bit[0]) == "input":
                raise NetlistError(f"chain {chain} of {module.name} starts at {bit[0]}[{bit[1]}], not scan_in[{chain}]")
            if bit not in drivers:
                raise NetlistError(f"chain {chain} of {module.name}: net {bit[0]} has no driver")
            driver = drivers[bit]
            if driver[0] == "assign":
                if driver[1] is None:
                    raise NetlistError(f"chain {chain} of {module.name} is tied to a constant")
                bit = driver[1]
                continue
            _, name, pin, index = driver
            cell, pins = module.instances[name]
            if cell in self.modules:
                if pin != "scan_out":
                    raise NetlistError(f"chain {chain} of {module.name} leaves {name} by {pin}")
                inner_flops, inner_inversions = self.chain(cell, index)
                flops += inner_flops
                inversions += inner_inversions
                bit = pins["scan_in"][self.modules[cell].widths["scan_in"].index(index)]
            elif "SCD" in pins:
                flops += 1
                inversions += pin == "Q_N"
                bit = pins["SCD"][0]
            elif set(pins) - {"A", pin} == set() and BUFFER.search(cell):
                inversions += "inv" in cell
                bit = pins["A"][0]
            else:
                raise NetlistError(f"chain {chain} of {module.name} passes through {name} ({cell})")
            if bit is None:
                raise NetlistError(f"chain {chain} of {module.name} is tied to a constant at {name}")

    def source(self, module, bit):
        """What drives a net bit, through buffers: an input port, a constant or another cell."""
        drivers = self.drivers(module)
        visited = set()
        while True:
            if bit is None:
                return "a constant"
            if bit in visited:
                return "a loop"
            visited.add(bit)
            if module.directions.get(bit[0]) == "input":
                return bit[0]
            if bit not in drivers:
                return "no driver"
            driver = drivers[bit]
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, name, pin, _ = driver
            cell, pins = module.instances[name]
            if cell not in self.modules and set(pins) - {"A", pin} == set() and BUFFER.search(cell):
                bit = pins["A"][0]
                continue
            return cell

    def gates(self, module_name, copies=None):
        """Instances of each module below and including this one, with the test enable sources of its own gates."""
        if copies is None:
            copies = {}
        module = self.modules[module_name]
        instances, sources = copies.get(module_name, (0, collections.Counter()))
        if instances == 0:
            for cell, pins in module.instances.values():
                if cell in self.test_pins:
                    test_pin = pins.get(self.test_pins[cell]) or [None]
                    sources[self.source(module, test_pin[0])] += 1
        copies[module_name] = (instances + 1, sources)
        for cell, _ in module.instances.values():
            if cell in self.modules:
                self.gates(cell, copies)
        return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plusargs", help="file for the bench's +chains and +length_N arguments")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            with open(path) as stream:
                modules.update(Parser(stream.read()).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        top = modules[arguments.top]
        if "scan_out" not in top.widths or "scan_in" not in top.widths:
            raise NetlistError(f"{arguments.top} has no scan_in or scan_out bus")
        tracer = Tracer(modules, *read_directions(arguments.liberty))
        chains = sorted(top.widths["scan_out"])
        lengths = []
        for chain in chains:
            flops, inversions = tracer.chain(arguments.top, chain)
            if inversions % 2:
                raise NetlistError(f"chain {chain} of {arguments.top} inverts its data")
            if flops == 0:
                raise NetlistError(f"chain {chain} of {arguments.top} holds no flop")
            lengths.append(flops)
        gates = tracer.gates(arguments.top)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL chain lengths: {error}")
        return 1

    print(f"{len(lengths)} chains of {' '.join(str(flops) for flops in lengths)} flops")
    for name, (instances, sources) in sorted(gates.items()):
        listed = ", ".join(f"{count} on {source}" for source, count in sources.most_common()) or "none"
        where = f"each of {instances} {name}" if instances > 1 else name
        print(f"{sum(sources.values())} clock gates in {where}, test enables {listed}")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write(f"+chains={len(lengths)}\n")
            for chain, flops in zip(chains, lengths):
                stream.write(f"+length_{chain}={flops}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
