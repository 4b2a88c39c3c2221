#!/usr/bin/env python3
"""Power of one sign-off run by unit of the RTL and by kind of cell."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import unit_cells

KINDS = ["Registers", "Clock gates", "Clock tree", "Other logic", "SRAMs and partitions", "Fill, tap and antenna"]

# Rows of the table besides the units of unit_cells.py
CLOCK_UNIT = "Clock distribution"
MACRO_UNIT = "SRAMs"
SPARE_UNIT = "Spare cells"
PHYSICAL_UNIT = "Physical cells"

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "core_clk", "reg_clk"}
GATE_OUTPUT = "GCLK"
SCAN_PINS = {"SCD"}

# Groups of the report and the kinds that make them up
GROUPS = [
    ("clock_power_mw", ["Clock tree", "Clock gates"]),
    ("sequential_power_mw", ["Registers"]),
    ("combinational_power_mw", ["Other logic", "Fill, tap and antenna"]),
    ("macro_power_mw", ["SRAMs and partitions"]),
]


def read_power(path, column="total_w"):
    """Cell and one power column (W) of every instance in sign-off's power/instances.tsv."""
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        name_column = header.index("instance")
        cell_column = header.index("cell")
        power_column = header.index(column)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            if fields[name_column] in power:
                raise ValueError(f"{path}:{number}: {fields[name_column]} is listed twice")
            try:
                watts = float(fields[power_column])
            except ValueError:
                raise ValueError(f"{path}:{number}: {column} {fields[power_column]!r} is not a figure") from None
            power[fields[name_column]] = (fields[cell_column], watts)
    return power


def clock_network(cells):
    """Cells between a clock input and the clock pins of registers, gates and blocks."""
    drivers = {}
    for index, (kind, name, connections) in enumerate(cells):
        if unit_cells.STANDARD.match(kind):
            for pin, net in connections:
                if pin in unit_cells.CELL_OUTPUTS:
                    drivers[net] = index

    tree = set()
    sinks = []
    stack = []
    for index, (kind, name, connections) in enumerate(cells):
        if unit_cells.STANDARD.match(kind) and not unit_cells.SEQUENTIAL.match(kind):
            continue
        for pin, net in connections:
            if pin in CLOCK_PINS:
                sinks.append((index, net))
                stack.append(net)

    # Walk back through buffers, inverters and gates to the port
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        kind, _, connections = cells[driver]
        if unit_cells.GATE.match(kind):
            stack.extend(net for pin, net in connections if pin == "CLK")
            continue
        if unit_cells.SEQUENTIAL.match(kind):
            continue
        tree.add(driver)
        stack.extend(net for pin, net in connections if pin not in unit_cells.CELL_OUTPUTS)
    return tree, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(unit_cells.UNITS))
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("run", help="the sign-off run's folder, with report.json and power/instances.tsv")
    parser.add_argument("--block-report", metavar="REPORT",
                        help="report.json of the partition run that the top's power counts for each partition")
    parser.add_argument("--rst", metavar="TITLE", help="write a list-table with this title")
    arguments = parser.parse_args()

    with open(f"{arguments.run}/report.json") as stream:
        figures = json.load(stream)["figures"]
    power = read_power(f"{arguments.run}/power/instances.tsv")

    cells, inputs = unit_cells.read_netlist(arguments.netlist, allow_assign=True)
    rules = unit_cells.UNITS[arguments.level]
    order = unit_cells.ORDER[arguments.level]
    units, _ = unit_cells.attribute(cells, inputs, rules, order)
    tree, sinks = clock_network(cells)

    readers = defaultdict(list)
    functional = defaultdict(list)
    for index, (kind, name, connections) in enumerate(cells):
        for pin, net in connections:
            if not (unit_cells.STANDARD.match(kind) and pin in unit_cells.CELL_OUTPUTS):
                readers[net].append(index)
                if pin not in SCAN_PINS:
                    functional[net].append(index)

    def output_nets(index):
        return [net for pin, net in cells[index][2] if pin in unit_cells.CELL_OUTPUTS]

    # Spare cells count as such until an ECO connects them (the scan chain
    # does not count). A used spare flop takes the unit of the logic that it
    # feeds.
    for index, (kind, name, _) in enumerate(cells):
        if not name.startswith("spare_"):
            continue
        fed = Counter(units.get(reader, SPARE_UNIT) for net in output_nets(index) for reader in functional[net])
        if not fed:
            units[index] = SPARE_UNIT
        elif unit_cells.SEQUENTIAL.match(kind):
            units[index] = fed.most_common(1)[0][0]

    # Kinds, and the units of macros, blocks and physical cells
    kinds = {}
    for index, (kind, name, _) in enumerate(cells):
        if not unit_cells.STANDARD.match(kind):
            kinds[index] = "SRAMs and partitions"
            units[index] = unit_cells.unit_of(rules, name) if not unit_cells.MACRO.match(kind) else MACRO_UNIT
        elif PHYSICAL.match(kind):
            kinds[index] = "Fill, tap and antenna"
            units[index] = PHYSICAL_UNIT
        elif unit_cells.GATE.match(kind):
            kinds[index] = "Clock gates"
        elif unit_cells.SEQUENTIAL.match(kind):
            kinds[index] = "Registers"
        elif index in tree:
            kinds[index] = "Clock tree"
        else:
            kinds[index] = "Other logic"

    # A clock gate belongs to the unit of the registers behind it, a leaf
    # buffer to the unit of most of its sinks, and the rest of the tree to
    # the distribution row.
    sink_unit = {}
    for index, net in sinks:
        if kinds[index] != "Clock gates":
            sink_unit[index] = units[index]
    for index, (kind, name, connections) in enumerate(cells):
        if kinds.get(index) != "Clock gates":
            continue
        behind = Counter()
        stack = [net for pin, net in connections if pin == GATE_OUTPUT]
        while stack:
            net = stack.pop()
            for reader in readers[net]:
                if reader in tree:
                    stack.extend(output_nets(reader))
                elif reader in sink_unit:
                    behind[sink_unit[reader]] += 1
        if behind:
            units[index] = behind.most_common(1)[0][0]
            sink_unit[index] = units[index]
    for index in tree:
        driven = Counter(sink_unit[reader] for net in output_nets(index) for reader in readers[net] if reader in sink_unit)
        leaf = all(reader not in tree for net in output_nets(index) for reader in readers[net])
        units[index] = driven.most_common(1)[0][0] if leaf and driven else CLOCK_UNIT

    # Power by unit and kind
    table = defaultdict(float)
    named = {name: index for index, (_, name, _) in enumerate(cells)}
    missing = Counter()
    for name, (cell, watts) in power.items():
        if name in named:
            index = named[name]
            table[units.get(index, unit_cells.OUTSIDE), kinds[index]] += watts * 1e3
        elif PHYSICAL.match(cell):
            table[PHYSICAL_UNIT, "Fill, tap and antenna"] += watts * 1e3
        else:
            missing[cell] += 1
    if missing:
        sys.exit(f"{arguments.run}: {sum(missing.values())} instances are not in {arguments.netlist}: {dict(missing)}")
    file_total = sum(watts for _, watts in power.values()) * 1e3

    # Partitions at the top are listed in the file without power
    blocks = [index for index, (kind, _, _) in enumerate(cells)
              if not unit_cells.STANDARD.match(kind) and not unit_cells.MACRO.match(kind)]
    block_power = 0.0
    if blocks:
        if not arguments.block_report:
            sys.exit(f"{arguments.level}: {len(blocks)} partitions need --block-report")
        with open(arguments.block_report) as stream:
            block_power = json.load(stream)["figures"]["power_mw"]
        for index in blocks:
            if power.get(cells[index][1], ("", 0.0))[1] != 0.0:
                sys.exit(f"{cells[index][1]} has power of its own in the file and would count twice")
            table[units[index], "SRAMs and partitions"] += block_power

    total = sum(table.values())
    reported = figures["power_mw"]
    if abs(total - reported) > 0.005 + 1e-4 * reported:
        sys.exit(f"{arguments.level}: the table sums to {total:.4f} mW, the report gives power_mw {reported:.4f} mW")

    rows = []
    for unit in order + [CLOCK_UNIT, MACRO_UNIT, SPARE_UNIT, PHYSICAL_UNIT, unit_cells.OUTSIDE]:
        values = [table.get((unit, kind), 0.0) for kind in KINDS]
        if any(values):
            rows.append((unit, values, sum(values)))
    sums = [sum(table.get((unit, kind), 0.0) for unit, _, _ in rows) for kind in KINDS]
    standard = total - sums[KINDS.index("SRAMs and partitions")]

    if arguments.rst:
        print(f".. list-table:: {arguments.rst}")
        print("   :header-rows: 1")
        print()
        print("   * - Unit")
        for kind in KINDS + ["Total"]:
            print(f"     - {kind} (mW)")
        for unit, values, row_total in rows + [("Total", sums, total)]:
            print(f"   * - {unit}")
            for value in values + [row_total]:
                print(f"     - {value:.3f}")
        return

    short = ["registers", "gates", "tree", "logic", "macros", "physical"]
    print(f"{arguments.level}: power of {arguments.run} by unit and kind, mW")
    print(f"{'unit':34s}" + "".join(f"{name:>10s}" for name in short) + f"{'total':>10s}{'share':>8s}")
    for unit, values, row_total in rows:
        print(f"{unit:34s}" + "".join(f"{value:10.3f}" for value in values) + f"{row_total:10.3f}{100.0 * row_total / total:7.1f}%")
    print(f"{'total':34s}" + "".join(f"{value:10.3f}" for value in sums) + f"{total:10.3f}{100.0:7.1f}%")
    print()
    print(f"power file {file_total:.3f} mW, partitions {len(blocks)} x {block_power:.3f} mW, report power_mw {reported:.3f} mW")
    print(f"standard cells (power less macros) {standard:.3f} mW, report {reported - figures['macro_power_mw']:.3f} mW")
    for key, group in GROUPS:
        mine = sum(sums[KINDS.index(kind)] for kind in group)
        print(f"{key:24s} report {figures[key]:9.3f}   {' + '.join(group).lower():36s} {mine:9.3f}")
    counts = Counter(kinds[index] for index in kinds)
    print("cells: " + ", ".join(f"{counts[kind]} {kind.lower()}" for kind in KINDS if counts[kind]))


if __name__ == "__main__":
    main()
