#!/usr/bin/env python3
"""Standard cells of a synthesized level's flat netlist, by unit of the RTL."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Units by instance name. The first pattern that matches a register or clock
# gate names its unit, and a register without a path is the level's own.
UNITS = {
    "gangkhar_ec": [
        (r"u_solver\.u_corr_update\.", "Solver: correlation update"),
        (r"u_solver\.u_det\.", "Solver: det"),
        (r"u_solver\.u_normalize\.", "Solver: normalize"),
        (r"u_solver\.u_divider\.", "Solver: divider"),
        (r"u_solver\.u_step\.", "Solver: step"),
        (r"u_solver\.u_queue\.", "Solver: error queue"),
        (r"u_solver\.u_init\.", "Top initialization"),
        (r"u_solver\.u_noise\.", "Noise estimators"),
        (r"u_solver\.", "Solver: pipeline and control"),
        (r"(u_core_reset_sync|u_reg_reset_sync|g_reset\[\d+\])\.", "Resets and synchronizers"),
        (r"u_reg_(port|core)\.u_\w+_sync\.", "Resets and synchronizers"),
        (r"u_reg_port\.", "Register port"),
        (r"u_(reg_core|regfile)\.", "Register core and file"),
        (r"u_part\d\b", "Partitions"),
        (r"", "Bus pipelines"),
    ],
    "ec_partition": [
        (r"u_pass_control\.", "Pass control"),
        (r"u_history\.", "History"),
        (r"g_lane\[\d\]\.u_lane\.u_update_gate\.", "Wrappers"),
        (r"g_lane\[0\]\.u_lane\.", "Lane 0"),
        (r"g_lane\[1\]\.u_lane\.", "Lane 1"),
        (r"g_lane\[2\]\.u_lane\.", "Lane 2"),
        (r"g_lane\[3\]\.u_lane\.", "Lane 3"),
        (r"u_lane_sum\.", "Lane sum"),
        (r"u_error_former\.", "Error former"),
        (r"u_update_store\.", "Update store"),
        (r"u_status\.", "Status"),
        (r"u_init\.", "Bank init"),
        (r"", "Partition logic"),
    ],
}

# Order of the table
ORDER = {
    "gangkhar_ec": [
        "Solver: correlation update", "Solver: det", "Solver: normalize", "Solver: divider",
        "Solver: step", "Solver: error queue", "Solver: pipeline and control", "Noise estimators",
        "Register port", "Register core and file", "Bus pipelines", "Resets and synchronizers",
        "SRAM inputs", "Top initialization", "Partitions",
    ],
    "ec_partition": [
        "Pass control", "History", "Lane 0", "Lane 1", "Lane 2", "Lane 3", "Lane sum",
        "Error former", "Update store", "Status", "Bank init", "SRAM inputs", "Wrappers",
        "Partition logic",
        "Resets and synchronizers",
    ],
}

# Reset and set pins of a register belong to the reset tree, not to the unit
# that holds the register
RESET_PINS = {"RESET_B", "SET_B"}
RESET_UNIT = "Resets and synchronizers"

# Logic that feeds SRAM pins and no register: addresses, write data, masks and
# enables, which the RTL spreads over the units and the wrappers' parents
SRAM_UNIT = "SRAM inputs"
OUTSIDE = "Outside any unit"

CELL_OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Latches are sg13g2_dlh* and sg13g2_dll*, while sg13g2_dlygate* are the
# delay buffers that hold repair adds to a routed netlist
SEQUENTIAL = re.compile(r"sg13g2_(df|sdf|dlh|dll|slgcp|lgcp)")
REGISTER = re.compile(r"sg13g2_(df|sdf)")
TIE = re.compile(r"sg13g2_tie")
GATE = re.compile(r"sg13g2_(slgcp|lgcp)")
MACRO = re.compile(r"RM_")
STANDARD = re.compile(r"sg13g2_")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", re.S)


def read_netlist(path, allow_assign=False):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = []
        for pin, nets in PIN.findall(pins):
            nets = nets.strip()
            if nets.startswith("{"):
                bits = [net.strip() for net in nets.strip("{} \n").split(",")]
            else:
                bits = [nets]
            connections.extend((pin, bit) for bit in bits if bit)
        cells.append((kind, name.lstrip("\\"), connections))
    if not allow_assign and re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    return cells, inputs


def unit_of(rules, name):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return OUTSIDE


def attribute(cells, inputs, rules, order):
    """Unit of every standard cell: that of the registers its output reaches."""
    drivers = {}
    readers = defaultdict(list)
    for index, (kind, name, connections) in enumerate(cells):
        if STANDARD.match(kind):
            for pin, net in connections:
                if pin in CELL_OUTPUTS:
                    drivers[net] = index
    for index, (kind, name, connections) in enumerate(cells):
        for pin, net in connections:
            standard_output = STANDARD.match(kind) and pin in CELL_OUTPUTS
            box_output = not STANDARD.match(kind) and net not in drivers and net not in inputs
            if not standard_output and not box_output:
                readers[net].append((index, pin))

    def is_logic(index):
        kind = cells[index][0]
        return STANDARD.match(kind) and not SEQUENTIAL.match(kind)

    # Endpoints: register and clock gate pins first, then SRAM pins, then
    # the pins of the partition blocks at the top
    def endpoint(index, pin):
        kind, name, _ = cells[index]
        if MACRO.match(kind):
            return (1, SRAM_UNIT)
        if pin in RESET_PINS:
            return (0, RESET_UNIT)
        if GATE.match(kind):
            return (0, unit_of(rules, name.rsplit(".", 2)[0] + "."))
        if SEQUENTIAL.match(kind):
            return (0, unit_of(rules, name))
        return (2, unit_of(rules, name))

    def reach(index):
        found = Counter()
        stack = [index]
        seen = {index}
        while stack:
            current = stack.pop()
            for pin, net in cells[current][2]:
                if pin not in CELL_OUTPUTS:
                    continue
                for reader, reader_pin in readers.get(net, ()):
                    if is_logic(reader):
                        if reader not in seen:
                            seen.add(reader)
                            stack.append(reader)
                    else:
                        found[endpoint(reader, reader_pin)] += 1
        return found

    def source(index):
        found = Counter()
        stack = [index]
        seen = {index}
        while stack:
            current = stack.pop()
            for pin, net in cells[current][2]:
                if pin in CELL_OUTPUTS or net not in drivers:
                    continue
                driver = drivers[net]
                if is_logic(driver):
                    if driver not in seen:
                        seen.add(driver)
                        stack.append(driver)
                else:
                    found[unit_of(rules, cells[driver][1])] += 1
        return found

    # Most endpoints wins, and a tie goes to the unit that comes first in the table
    position = {unit: rank for rank, unit in enumerate(order)}

    def pick(found):
        return max(found, key=lambda unit: (found[unit], -position.get(unit, len(order))))

    units = {}
    spread = 0
    for index, (kind, name, _) in enumerate(cells):
        if not STANDARD.match(kind):
            continue
        if not is_logic(index):
            units[index] = unit_of(rules, name)
            continue
        if TIE.match(kind):
            units[index] = OUTSIDE
            continue
        reached = reach(index)
        first = Counter({unit: count for (rank, unit), count in reached.items() if rank == 0})
        if len(first) > 1:
            spread += 1
        if first:
            units[index] = pick(first)
            continue
        if any(rank == 1 for rank, _ in reached):
            units[index] = SRAM_UNIT
            continue
        behind = source(index)
        if behind:
            units[index] = pick(behind)
            continue
        later = Counter({unit: count for (rank, unit), count in reached.items() if rank == 2})
        units[index] = pick(later) if later else OUTSIDE
    return units, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("netlist")
    parser.add_argument("--total", type=int, help="the level's count of standard cells, to check the sum")
    parser.add_argument("--rst", metavar="TITLE", help="write a list-table with this title")
    arguments = parser.parse_args()

    rules = UNITS[arguments.level]
    cells, inputs = read_netlist(arguments.netlist)
    units, spread = attribute(cells, inputs, rules, ORDER[arguments.level])

    counts = Counter(units.values())
    registers = Counter(unit for index, unit in units.items() if REGISTER.match(cells[index][0]))
    total = sum(counts.values())
    if arguments.total is not None and arguments.total != total:
        sys.exit(f"{arguments.level}: units sum to {total} cells, the level has {arguments.total}")
    macros = Counter(kind for kind, _, _ in cells if not STANDARD.match(kind))

    rows = []
    for unit in ORDER[arguments.level] + [OUTSIDE]:
        if unit in counts or unit == OUTSIDE:
            rows.append((unit, counts[unit], registers[unit]))

    if arguments.rst:
        print(f".. list-table:: {arguments.rst}")
        print("   :header-rows: 1")
        print("   :widths: 60 20 20")
        print()
        print("   * - Unit")
        print("     - Cells")
        print("     - Share")
        for unit, count, _ in rows + [("Total", total, 0)]:
            print(f"   * - {unit}")
            print(f"     - {count:,}")
            print(f"     - {100.0 * count / total:.1f}%")
    else:
        print(f"{arguments.level}: standard cells of {arguments.netlist} by unit")
        print(f"{'unit':40s} {'cells':>7s} {'registers':>9s} {'share':>7s}")
        for unit, count, stored in rows:
            print(f"{unit:40s} {count:7d} {stored:9d} {100.0 * count / total:6.1f}%")
        print(f"{'total':40s} {total:7d} {sum(registers.values()):9d} {100.0:6.1f}%")
        print(f"logic cells reaching registers of more than one unit: {spread}")
        for kind, count in sorted(macros.items()):
            print(f"not counted: {count} {kind}")


if __name__ == "__main__":
    main()
