#!/usr/bin/env python3
"""Binds an enable probe into every integrated clock gate cell of the Liberty files, and counts the gates of each level's netlist."""

import argparse
import re
import sys

CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)


def read_gate_cells(liberty_files):
    """Each integrated clock gate cell with its clock and enable pins."""
    cells = {}
    for path in liberty_files:
        with open(path) as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = {}
            pin_starts = [(match.start(), match.group(1)) for match in PIN.finditer(body)]
            for index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[index + 1][0] if index + 1 < len(pin_starts) else len(body)
                for role in ("clock", "enable"):
                    if re.search(rf"clock_gate_{role}_pin\s*:\s*\"?true", body[pin_start:pin_end]):
                        pins[role] = pin
            if set(pins) != {"clock", "enable"}:
                raise ValueError(f"{cell} in {path} has no clock or enable pin")
            cells[cell] = pins
    if not cells:
        raise ValueError("no integrated clock gate cell in the Liberty files")
    return cells


def count_gates(netlist_files, top, gate_cells):
    """Gates in the top module itself and in each instance of another netlist module."""
    modules = {}
    for path in netlist_files:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = [(cell.lstrip("\\"), name) for cell, name in INSTANCE.findall(match.group(2))]
    if top not in modules:
        raise ValueError(f"no module {top} in {' '.join(netlist_files)}")

    def gates_below(module):
        return sum(1 if cell in gate_cells else gates_below(cell) if cell in modules else 0
                   for cell, _ in modules[module])

    own = sum(1 for cell, _ in modules[top] if cell in gate_cells)
    below = {name.lstrip("\\"): (cell, gates_below(cell)) for cell, name in modules[top] if cell in modules}
    return own, below


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bind", required=True, help="SystemVerilog file of bind statements to write")
    parser.add_argument("--netlist", nargs="*", default=[], help="structural netlists of every level, none for the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the bench's expected gate counts")
    arguments = parser.parse_args()

    try:
        gate_cells = read_gate_cells(arguments.liberty)
        with open(arguments.bind, "w") as stream:
            for cell, pins in sorted(gate_cells.items()):
                stream.write(f"bind {cell} xreset_gate_probe u_xreset_probe (.clock({pins['clock']}), "
                             f".enable({pins['enable']}));\n")
        bound = ", ".join(f"{cell} ({pins['enable']})" for cell, pins in sorted(gate_cells.items()))
        print(f"enable probes bound into {bound}")

        plusargs = ""
        if arguments.netlist:
            own, below = count_gates(arguments.netlist, arguments.top, gate_cells)
            partition_counts = {count for _, count in below.values()}
            if len(partition_counts) != 1:
                raise ValueError(f"the instances below {arguments.top} differ in gates: {below}")
            partition_gates = partition_counts.pop()
            print(f"netlist gates: {own} in {arguments.top}, {partition_gates} in each of "
                  f"{' '.join(sorted(below))}")
            plusargs = f"+top_gates={own}\n+partition_gates={partition_gates}\n"
        with open(arguments.plusargs, "w") as stream:
            stream.write(plusargs)
    except (OSError, ValueError) as error:
        print(f"FAIL clock gates: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
