#!/usr/bin/env python3
"""Power of each lane of ec_partition by register group, load class, clock-tree level and stage."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import power_units
import register_classes
import unit_cells

# Registers of ec_lane by name within the lane: group, and the stage of the
# logic in front of them. Every lane register must match one row.
REGISTERS = [
    ("Sample delay line", "Delay line", ["delayed"]),
    ("Step registers", "Step and neighbour loads", ["g0", "g1", "shift_u0"]),
    ("Neighbour samples", "Step and neighbour loads", ["beyond"]),
    ("Update stages", "Update 4", ["partial_low", "partial_high", "shift_u1"]),
    ("Update stages", "Update 5", ["step_sum", "shift_u2"]),
    ("Update stages", "Update 6", ["scaled"]),
    ("Coefficient read and write", "Coefficient read", ["coef_read", "coef_read_seen"]),
    ("Coefficient read and write", "Update 7, coefficient write", ["coef_used", "coef_wen"]),
    ("Filter stages", "Filter 8", ["filter_low", "filter_high"]),
    ("Filter stages", "Filter 9", ["filter_product"]),
    ("Accumulator", "Accumulator 10", ["sum"]),
    ("Control copies", "Control copies", ["valid", "apply", "first", "second_tap", "second_late",
                                          "first_last", "penultimate_tap", "last_tap"]),
]

# Stages of logic that reaches no lane register D pin
GATE_STAGE = "Gate enables"
SCAN_STAGE = "Scan"
RESET_STAGE = "Reset"
SRAM_STAGE = "SRAM pins"
OTHER_STAGE = "Registers of other units"
UNREACHED_STAGE = "No register reached"

LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.")
CLOCK = "core_clk"
LEVEL = "ec_partition"

# Energies per edge (pJ): a register's clock pin and leaf share, a gate's
# clock pin, a gate's output on an open edge. One pJ an edge at 7.5 ns.
E_BIT = 0.030
E_GATE = 0.0217
E_GCLK = 0.0147
UW_PER_PJ = 1e3 / 7.5

# Planned changes. Registers that move to RTL gates of their own, one gate
# per load condition, each loaded once per pass.
OWN_GATES = [
    ("g0, g1, shift_u0", ["g0", "g1", "shift_u0"]),
    ("beyond[0]", ["beyond[0]"]),
    ("beyond[1]", ["beyond[1]"]),
]
# Control copies that pass control's tag registers drive instead
REMOVED_COPIES = ["valid[4:10]", "apply[4:10]", "first[4:9]", "second_tap", "second_late", "coef_wen"]

KINDS = ["Registers", "Clock gates", "Clock tree", "Other logic"]


def local_name(name):
    """A lane register's name within the lane, without the library suffix."""
    return re.sub(r"\$_\w+$", "", LANE.sub("", name, count=1))


def vector_of(local):
    return re.sub(r"\[\d+\]$", "", local)


def base_of(local):
    return re.match(r"[A-Za-z_]\w*", local).group(0)


def expand(bits):
    """Register bits of a list such as valid[4:10] or second_tap."""
    names = []
    for entry in bits:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
        if match:
            names.extend(f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(3)) + 1))
        else:
            names.append(entry)
    return names


def read_columns(path):
    """Cell, total and leakage (mW) of every instance in sign-off's per-instance file."""
    total = power_units.read_power(path, "total_w")
    leakage = power_units.read_power(path, "leakage_w")
    return {name: (cell, watts * 1e3, leakage[name][1] * 1e3) for name, (cell, watts) in total.items()}


def unit_rows(netlist, run):
    """Lane rows of power_units.py for the same run: name to total, mW."""
    script = os.path.join(os.path.dirname(os.path.abspath(power_units.__file__)), "power_units.py")
    result = subprocess.run([sys.executable, script, LEVEL, netlist, run], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"power_units.py failed:\n{result.stdout}{result.stderr}")
    rows = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(Lane \d+)\s+(.*)$", line)
        if match:
            rows[match.group(1)] = float(match.group(2).split()[6])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the partition's sign-off run folder, with report.json and power/instances.tsv")
    parser.add_argument("--netlist", help="the netlist that the run read (default: the run's layout/final.v)")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--leave-out", action="append", default=[], metavar="REGISTER",
                        help="take a register name out of the group table")
    arguments = parser.parse_args()

    netlist = arguments.netlist or os.path.join(arguments.run, "layout", "final.v")
    lines = []

    def emit(text=""):
        lines.append(text)
        print(text)

    registers_table = [(group, stage, [name for name in names if name not in arguments.leave_out])
                       for group, stage, names in REGISTERS]
    group_order = list(dict.fromkeys(group for group, _, _ in registers_table))
    stage_order = list(dict.fromkeys(stage for _, stage, _ in registers_table))

    # Netlist, power and units
    with open(os.path.join(arguments.run, "report.json")) as stream:
        figures = json.load(stream)["figures"]
    power = read_columns(os.path.join(arguments.run, "power", "instances.tsv"))
    cells, inputs = unit_cells.read_netlist(netlist, allow_assign=True)
    rules = unit_cells.UNITS[LEVEL]
    units, _ = unit_cells.attribute(cells, inputs, rules, unit_cells.ORDER[LEVEL])
    tree, sinks = power_units.clock_network(cells)
    def watts(index):
        return power[cells[index][1]][1]

    missing = [name for _, name, _ in cells if name not in power]
    if missing:
        sys.exit(f"{len(missing)} cells of {netlist} are not in the power file, {missing[0]} first")

    readers = defaultdict(list)
    functional = defaultdict(list)
    for index, (kind, name, connections) in enumerate(cells):
        for pin, net in connections:
            if not (unit_cells.STANDARD.match(kind) and pin in unit_cells.CELL_OUTPUTS):
                readers[net].append((index, pin))
                if pin not in power_units.SCAN_PINS:
                    functional[net].append(index)

    def output_nets(index):
        return [net for pin, net in cells[index][2] if pin in unit_cells.CELL_OUTPUTS]

    # Kinds and units as power_units.py gives them: a spare cell that feeds
    # nothing is a spare, a gate belongs to most of the registers behind it,
    # a leaf buffer to most of its sinks
    for index, (kind, name, _) in enumerate(cells):
        if name.startswith("spare_"):
            fed = Counter(units.get(reader, power_units.SPARE_UNIT)
                          for net in output_nets(index) for reader in functional[net])
            if not fed:
                units[index] = power_units.SPARE_UNIT
            elif unit_cells.SEQUENTIAL.match(kind):
                units[index] = fed.most_common(1)[0][0]
    kinds = {}
    for index, (kind, name, _) in enumerate(cells):
        if not unit_cells.STANDARD.match(kind):
            kinds[index] = "Macros"
            units[index] = power_units.MACRO_UNIT
        elif power_units.PHYSICAL.match(kind):
            kinds[index] = "Physical"
        elif unit_cells.GATE.match(kind):
            kinds[index] = "Clock gates"
        elif unit_cells.SEQUENTIAL.match(kind):
            kinds[index] = "Registers"
        elif index in tree:
            kinds[index] = "Clock tree"
        else:
            kinds[index] = "Other logic"
    sink_unit = {index: units[index] for index, _ in sinks if kinds[index] != "Clock gates"}
    for index in range(len(cells)):
        if kinds[index] != "Clock gates":
            continue
        behind = Counter()
        stack = list(output_nets(index))
        while stack:
            net = stack.pop()
            for reader, _ in readers[net]:
                if reader in tree:
                    stack.extend(output_nets(reader))
                elif reader in sink_unit:
                    behind[sink_unit[reader]] += 1
        if behind:
            units[index] = behind.most_common(1)[0][0]
            sink_unit[index] = units[index]
    leaves = set()
    for index in tree:
        driven = Counter(sink_unit[reader] for net in output_nets(index) for reader, _ in readers[net]
                         if reader in sink_unit)
        if all(reader not in tree for net in output_nets(index) for reader, _ in readers[net]):
            leaves.add(index)
            units[index] = driven.most_common(1)[0][0] if driven else power_units.CLOCK_UNIT
        else:
            units[index] = power_units.CLOCK_UNIT

    lane_names = sorted({unit for unit in units.values() if re.match(r"Lane \d+$", unit)},
                        key=lambda unit: int(unit.split()[1]))
    if not lane_names:
        sys.exit(f"{netlist}: no lane registers")

    # Lane totals by kind
    by_kind = defaultdict(float)
    leakage = Counter()
    for index, unit in units.items():
        if unit in lane_names and kinds.get(index) in KINDS:
            by_kind[unit, kinds[index]] += watts(index)
            leakage[unit] += power[cells[index][1]][2]

    # Group, stage and class of every lane register
    register_info = {}
    unmatched = []
    for index, (kind, name, _) in enumerate(cells):
        if kinds[index] != "Registers" or units[index] not in lane_names:
            continue
        local = local_name(name)
        found = [(group, stage) for group, stage, names in registers_table if base_of(local) in names]
        if not found or not LANE.match(name):
            unmatched.append(name)
            continue
        source = re.sub(r"\$_\w+$", "", name)
        load_class, form, _, _ = register_classes.rule_of(LEVEL, source)
        register_info[index] = {
            "lane": units[index], "local": local, "group": found[0][0], "stage": found[0][1],
            "class": (load_class, form), "register": watts(index),
            "leaf": 0.0, "upper": 0.0, "gate": 0.0,
        }
    if unmatched:
        sys.exit(f"{len(unmatched)} lane registers match no group of the table: "
                 + ", ".join(sorted(unmatched)[:8]) + (" ..." if len(unmatched) > 8 else ""))

    # Clock tree from the root, through buffers, inverters and gates
    depth = {}
    children = defaultdict(list)
    direct_sinks = defaultdict(list)
    stack = [(CLOCK, 0, None)]
    while stack:
        net, level, parent = stack.pop()
        for reader, pin in readers[net]:
            node = reader in tree or (kinds[reader] == "Clock gates" and pin == "CLK")
            if node:
                if reader in depth:
                    sys.exit(f"{cells[reader][1]} is reached twice from {CLOCK}")
                depth[reader] = level + 1
                if parent is not None:
                    children[parent].append(reader)
                stack.extend((output, level + 1, reader) for output in output_nets(reader))
            elif parent is not None and pin in power_units.CLOCK_PINS:
                direct_sinks[parent].append(reader)
    off_tree = [index for index in tree if index not in depth]
    if off_tree:
        sys.exit(f"{len(off_tree)} clock-tree cells are not reached from {CLOCK}, {cells[off_tree[0]][1]} first")

    beneath = {}

    def registers_beneath(index):
        if index not in beneath:
            found = list(direct_sinks[index])
            for child in children[index]:
                found.extend(registers_beneath(child))
            beneath[index] = found
        return beneath[index]

    def owner(index):
        """The one lane under a tree cell or gate, or None."""
        found = {units[sink] for sink in registers_beneath(index)}
        if len(found) == 1 and next(iter(found)) in lane_names:
            return next(iter(found))
        return None

    def lanes_under(index):
        return {units[sink] for sink in registers_beneath(index) if units[sink] in lane_names}

    # Leaf buffers share their power over their sinks, a gate passes the share
    # that it takes on to the registers behind it
    def spread(index, share, field):
        under = [sink for sink in registers_beneath(index) if kinds[sink] == "Registers"]
        for sink in under:
            if sink in register_info:
                register_info[sink][field] += share / len(under)

    for index in leaves:
        targets = direct_sinks[index] + [child for child in children[index]]
        for target in targets:
            share = watts(index) / len(targets)
            if target in register_info:
                register_info[target]["leaf"] += share
            elif kinds[target] == "Clock gates":
                spread(target, share, "leaf")
    for index in depth:
        if kinds[index] == "Clock gates":
            spread(index, watts(index), "gate")
        elif index not in leaves and owner(index):
            spread(index, watts(index), "upper")

    # Synthesis fills an inferred gate with up to eight registers of one
    # enable, which can span two lanes. Its power is spread over them all.
    gate_mixed = [cells[index][1] for index in depth if kinds[index] == "Clock gates"
                  and lanes_under(index) and not owner(index)]

    # Register groups
    width = 30

    def header(title, columns):
        emit(title)
        emit(f"{'':{width}s}" + "".join(f"{column:>10s}" for column in columns))

    def sums(entries):
        total = Counter()
        for info in entries:
            total["bits"] += 1
            for field in ("register", "leaf", "upper", "gate"):
                total[field] += info[field]
        total["total"] = total["register"] + total["leaf"] + total["upper"] + total["gate"]
        return total

    def row(label, total):
        per_bit = 1e3 * total["total"] / total["bits"] if total["bits"] else 0.0
        return (f"{label:{width}s}{total['bits']:10d}" + "".join(f"{total[field]:10.3f}" for field in
                ("register", "leaf", "upper", "gate", "total")) + f"{per_bit:10.2f}")

    columns = ["bits", "registers", "leaf", "upper", "gates", "total", "uW/bit"]
    window = figures.get("workload_ns")
    emit(f"Lane power of {arguments.run} ({window:,.0f} ns of workload), netlist {netlist}" if window
         else f"Lane power of {arguments.run}, netlist {netlist}")
    emit("mW of the registers and of the tree cells and gates that clock them. A leaf buffer's power is")
    emit("shared over its sinks, and an upper tree cell or gate that drives only one lane's registers")
    emit("shares its power over every register beneath it. Upper cells that serve several units are")
    emit("left out of these tables (see the clock-tree levels).")
    by_lane = defaultdict(list)
    for info in register_info.values():
        by_lane[info["lane"]].append(info)
    for lane in lane_names + ["All lanes"]:
        entries = by_lane[lane] if lane != "All lanes" else list(register_info.values())
        emit()
        header(f"{lane}: register groups", columns)
        for group in group_order:
            emit(row(group, sums(info for info in entries if info["group"] == group)))
        emit(row("total", sums(entries)))

    # Load classes
    class_names = {
        ("E", "free"): "every edge, free",
        ("E", "enable"): "every edge, enable",
        ("E", "gated"): "every edge, update gate",
        ("P", "gated"): "once per pass, update gate",
    }
    for lane in lane_names + ["All lanes"]:
        entries = by_lane[lane] if lane != "All lanes" else list(register_info.values())
        emit()
        header(f"{lane}: load classes", columns)
        found = sorted({info["class"] for info in entries}, key=lambda key: ("EPMTWC".index(key[0]), key[1]))
        for key in found:
            label = class_names.get(key, f"{register_classes.CLASSES[key[0]]}, {key[1]}")
            emit(row(label, sums(info for info in entries if info["class"] == key)))
        emit(row("total", sums(entries)))
    emit()
    emit("The registers that load once per pass sit behind the update gate, which is open on every edge")
    emit("of the virus, so they take the clock of every edge.")

    # Clock-tree levels
    emit()
    buckets = lane_names + ["shared", "no lane"]
    emit(f"Clock tree from {CLOCK} by level (1 is driven by the port), cells and mW. A cell counts for a lane")
    emit("when every sink beneath it is that lane's. A shared cell drives sinks of a lane and of other units.")
    emit(f"{'level':6s}{'kind':8s}" + "".join(f"{bucket:>16s}" for bucket in buckets))
    kind_names = {"buffers": lambda index: kinds[index] == "Clock tree" and index not in leaves,
                  "leaves": lambda index: index in leaves,
                  "gates": lambda index: kinds[index] == "Clock gates"}
    level_sums = defaultdict(lambda: [0, 0.0])
    shared_upper = Counter()
    for level in sorted(set(depth.values())):
        for kind_name, test in kind_names.items():
            members = [index for index in depth if depth[index] == level and test(index)]
            if not members:
                continue
            counts = defaultdict(lambda: [0, 0.0])
            for index in members:
                bucket = owner(index) or ("shared" if lanes_under(index) else "no lane")
                if bucket == "shared" and kind_name == "buffers":
                    under = registers_beneath(index)
                    for sink in under:
                        if units[sink] in lane_names:
                            shared_upper[units[sink]] += watts(index) / len(under)
                for total in (counts[bucket], level_sums[bucket, kind_name]):
                    total[0] += 1
                    total[1] += watts(index)
            emit(f"{level:<6d}{kind_name:8s}" + "".join(f"{counts[bucket][0]:6d}{counts[bucket][1]:10.3f}"
                 for bucket in buckets))
    for kind_name in kind_names:
        emit(f"{'total':6s}{kind_name:8s}" + "".join(
            f"{level_sums[bucket, kind_name][0]:6d}{level_sums[bucket, kind_name][1]:10.3f}" for bucket in buckets))
    emit("Shared upper buffers, by the lanes' share of the sinks beneath them, mW: "
         + ", ".join(f"{lane} {shared_upper[lane]:.3f}" for lane in lane_names))

    # Logic by stage: the stage of the registers that a cell reaches first
    stage_of_register = {index: info["stage"] for index, info in register_info.items()}

    def endpoint_stage(reader, pin, lane):
        kind = cells[reader][0]
        if not unit_cells.STANDARD.match(kind):
            return SRAM_STAGE
        if pin in unit_cells.RESET_PINS:
            return RESET_STAGE
        if pin in ("SCD", "SCE"):
            return SCAN_STAGE
        if unit_cells.GATE.match(kind):
            return GATE_STAGE if units[reader] == lane else OTHER_STAGE
        if reader in stage_of_register and register_info[reader]["lane"] == lane:
            return stage_of_register[reader]
        return OTHER_STAGE

    def is_logic(index):
        kind = cells[index][0]
        return bool(unit_cells.STANDARD.match(kind)) and not unit_cells.SEQUENTIAL.match(kind)

    logic = defaultdict(float)
    logic_cells = defaultdict(float)
    split_power = Counter()
    split_cells = Counter()
    for index, kind in kinds.items():
        lane = units.get(index)
        if kind != "Other logic" or lane not in lane_names:
            continue
        reached = set()
        stack = [index]
        seen = {index}
        while stack:
            current = stack.pop()
            for net in output_nets(current):
                for reader, pin in readers[net]:
                    if is_logic(reader):
                        if reader not in seen:
                            seen.add(reader)
                            stack.append(reader)
                    else:
                        reached.add(endpoint_stage(reader, pin, lane))
        if not reached:
            reached = {UNREACHED_STAGE}
        if len(reached) > 1:
            split_power[lane] += watts(index)
            split_cells[lane] += 1
        for stage in reached:
            logic[lane, stage] += watts(index) / len(reached)
            logic_cells[lane, stage] += 1 / len(reached)
    extra_stages = [GATE_STAGE, SCAN_STAGE, RESET_STAGE, SRAM_STAGE, OTHER_STAGE, UNREACHED_STAGE]
    emit()
    emit("Logic of each lane by stage, cells and mW. A cell takes the stage of the registers that its output")
    emit("reaches first, through logic, at D, scan or gate-enable pins. A cell that reaches several stages is")
    emit("split equally between them (counted below), repair buffers included.")
    emit(f"{'stage':{width}s}" + "".join(f"{lane:>18s}" for lane in lane_names) + f"{'all lanes':>18s}")
    for stage in stage_order + extra_stages:
        values = [(logic_cells[lane, stage], logic[lane, stage]) for lane in lane_names]
        if not any(count for count, _ in values):
            continue
        total_count = sum(count for count, _ in values)
        total_power = sum(value for _, value in values)
        emit(f"{stage:{width}s}" + "".join(f"{count:8.1f}{value:10.3f}" for count, value in values)
             + f"{total_count:8.1f}{total_power:10.3f}")
    totals = [(sum(logic_cells[lane, stage] for stage in stage_order + extra_stages),
               sum(logic[lane, stage] for stage in stage_order + extra_stages)) for lane in lane_names]
    emit(f"{'total':{width}s}" + "".join(f"{count:8.0f}{value:10.3f}" for count, value in totals)
         + f"{sum(count for count, _ in totals):8.0f}{sum(value for _, value in totals):10.3f}")
    emit(f"{'of which split':{width}s}" + "".join(f"{split_cells[lane]:8d}{split_power[lane]:10.3f}" for lane in lane_names)
         + f"{sum(split_cells.values()):8d}{sum(split_power.values()):10.3f}")

    # Lane totals, against power_units.py
    reference = unit_rows(netlist, arguments.run)
    emit()
    emit("Each lane as power_units.py counts it (a leaf buffer to the unit of most of its sinks, upper tree")
    emit("cells to the clock distribution), mW, and the total that power_units.py prints")
    summary_columns = ["registers", "tree", "gates", "logic", "total", "units", "leakage"]
    emit(f"{'':12s}" + "".join(f"{column:>11s}" for column in summary_columns))
    failed = []
    grand = Counter()
    for lane in lane_names:
        values = [by_kind[lane, "Registers"], by_kind[lane, "Clock tree"], by_kind[lane, "Clock gates"],
                  by_kind[lane, "Other logic"]]
        total = sum(values)
        listed = reference.get(lane, float("nan"))
        row_values = values + [total, listed, leakage[lane]]
        for key, value in zip(summary_columns, row_values):
            grand[key] += value
        emit(f"{lane:12s}" + "".join(f"{value:11.3f}" for value in row_values))
        if not abs(total - listed) <= 1e-3:
            failed.append(f"{lane}: {total:.4f} mW here, {listed} mW from power_units.py")
    emit(f"{'all lanes':12s}" + "".join(f"{grand[key]:11.3f}" for key in summary_columns))
    standard = figures["power_mw"] - figures["macro_power_mw"]
    emit(f"partition standard cells {standard:.3f} mW, the lanes {100.0 * grand['total'] / standard:.1f}% of it")

    emit()
    emit("The clock of each lane in full, mW: the lane's share of every leaf buffer, the upper cells that")
    emit("clock it alone, its share of the shared upper cells by sinks, and its gates")
    clock_columns = ["leaf share", "own upper", "shared", "gates", "in full", "as units"]
    emit(f"{'':12s}" + "".join(f"{column:>11s}" for column in clock_columns))
    grand = Counter()
    for lane in lane_names:
        row_values = [sum(info["leaf"] for info in by_lane[lane]), sum(info["upper"] for info in by_lane[lane]),
                      shared_upper[lane], by_kind[lane, "Clock gates"]]
        row_values += [sum(row_values), by_kind[lane, "Clock tree"] + by_kind[lane, "Clock gates"]]
        for key, value in zip(clock_columns, row_values):
            grand[key] += value
        emit(f"{lane:12s}" + "".join(f"{value:11.3f}" for value in row_values))
    emit(f"{'all lanes':12s}" + "".join(f"{grand[key]:11.3f}" for key in clock_columns))

    # Planned changes
    period = register_classes.PERIODS[LEVEL]["P"]
    duty = 1 / period
    emit()
    emit(f"Planned changes, saving in uW. Energies: e_bit {E_BIT} pJ, e_gate {E_GATE} pJ, e_gclk {E_GCLK} pJ,")
    emit(f"{UW_PER_PJ:.1f} uW per pJ an edge, gated registers open on 1 edge in {period}, one RTL gate for each")
    emit("load condition. Measured: the bits' register power and leaf share from the tables above.")
    emit()
    emit("(a) Own gates for the step registers and neighbour samples")
    emit(f"{'':{width}s}{'lane':>8s}{'bits':>6s}{'gates':>7s}{'energies':>10s}{'measured':>10s}{'muxes':>10s}")
    totals_a = Counter()
    for lane in lane_names:
        for label, vectors in OWN_GATES:
            bits = [info for info in by_lane[lane] if vector_of(info["local"]) in vectors]
            count = len(bits)
            gates = 1 if count else 0
            gate_cost = gates * (E_GATE + duty * E_GCLK) * UW_PER_PJ
            energies = count * (1 - duty) * E_BIT * UW_PER_PJ - gate_cost if gates else 0.0
            measured = (1 - duty) * 1e3 * sum(info["register"] + info["leaf"] for info in bits) - gate_cost if gates else 0.0
            totals_a[lane, "bits"] += count
            totals_a[lane, "gates"] += gates
            totals_a[lane, "energies"] += energies
            totals_a[lane, "measured"] += measured
            emit(f"{label:{width}s}{lane.split()[1]:>8s}{count:6d}{gates:7d}{energies:10.1f}{measured:10.1f}")
    for lane in lane_names:
        muxes = 1e3 * logic[lane, "Step and neighbour loads"]
        totals_a["muxes"] += muxes
        emit(f"{'lane total':{width}s}{lane.split()[1]:>8s}{totals_a[lane, 'bits']:6d}{totals_a[lane, 'gates']:7d}"
             f"{totals_a[lane, 'energies']:10.1f}{totals_a[lane, 'measured']:10.1f}{muxes:10.1f}")
    emit(f"{'all lanes':{width}s}{'':>8s}{sum(totals_a[lane, 'bits'] for lane in lane_names):6d}"
         f"{sum(totals_a[lane, 'gates'] for lane in lane_names):7d}"
         f"{sum(totals_a[lane, 'energies'] for lane in lane_names):10.1f}"
         f"{sum(totals_a[lane, 'measured'] for lane in lane_names):10.1f}{totals_a['muxes']:10.1f}")
    emit("The registers keep their power on their load edges. muxes: the logic in front of them (hold")
    emit("multiplexers and load conditions), which the measured figure leaves out. An RTL gate takes the")
    emit("place of the multiplexers, and the conditions stay as its enable.")

    emit()
    emit("(b) Control copies driven from pass control's tag registers")
    planned = expand(REMOVED_COPIES)
    emit(f"{'':{width}s}{'planned':>8s}{'present':>8s}{'energies':>10s}{'present':>10s}{'measured':>10s}")
    totals_b = Counter()
    for lane in lane_names:
        bits = [info for info in by_lane[lane] if info["local"] in planned]
        absent = sorted(set(planned) - {info["local"] for info in bits})
        energies = len(planned) * E_BIT * UW_PER_PJ
        present = len(bits) * E_BIT * UW_PER_PJ
        measured = 1e3 * sum(info["register"] + info["leaf"] for info in bits)
        for key, value in (("planned", len(planned)), ("present", len(bits)), ("energies", energies),
                           ("energies present", present), ("measured", measured)):
            totals_b[key] += value
        emit(f"{lane:{width}s}{len(planned):8d}{len(bits):8d}{energies:10.1f}{present:10.1f}{measured:10.1f}")
        if absent:
            emit(f"{'':{width}s}not in the netlist: {', '.join(absent)}")
    emit(f"{'all lanes':{width}s}{totals_b['planned']:8d}{totals_b['present']:8d}{totals_b['energies']:10.1f}"
         f"{totals_b['energies present']:10.1f}{totals_b['measured']:10.1f}")
    emit("energies on the planned bits and on the bits the netlist holds. The logic that forms the copies,")
    emit("and the longer wires from pass control, are left out.")

    emit()
    if gate_mixed:
        emit(f"gates that clock registers of two lanes, spread over them: {', '.join(gate_mixed)}")
    if failed:
        emit("FAILED: lane totals differ from power_units.py by more than 1 uW: " + "; ".join(failed))
    else:
        emit("lane totals agree with power_units.py within 1 uW")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
