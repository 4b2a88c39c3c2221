#!/usr/bin/env python3
"""Static IR of both levels added up, from sign-off's voltage files of each level."""

import argparse
import csv
import glob
import os
import re
import sys

CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate4sd[123]|slgcp|lgcp)_")
CLOCK_INPUTS = {"A", "CLK"}
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
NO_LOAD_CELL = re.compile(r"^sg13g2_(fill|decap)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def def_sections(path):
    """Components, net connections and supply net uses of a DEF."""
    with open(path) as stream:
        text = stream.read()
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        masters[plain(name)] = master
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no NETS")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in pins]
    uses = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+).*?\+\s+USE\s+(\w+)", statement, re.S)
            if match:
                uses[match.group(1)] = match.group(2)
    return masters, nets, uses


def clock_tree(masters, nets, clock_ports):
    """Buffers, inverters and gates reached from the clock ports through clock cells alone."""
    net_of_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
    found = set()
    pending = []
    for net, pins in nets.items():
        if any(inst == "PIN" and pin in clock_ports for inst, pin in pins):
            pending.append(net)
    if not pending:
        raise CheckError(f"no net on the clock ports {', '.join(clock_ports)}")
    seen = set(pending)
    while pending:
        net = pending.pop()
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in found or pin not in CLOCK_INPUTS:
                continue
            if not CLOCK_CELL.match(masters.get(inst, "")):
                continue
            found.add(inst)
            for output in ("X", "Y", "GCLK"):
                following = net_of_pin.get((inst, output))
                if following and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return found


def supply_voltage(folder):
    """The supply that sign-off's ir run used, from the variables of its scripts."""
    if not os.path.isdir(folder):
        raise CheckError(f"{folder} does not exist, so sign-off's ir has not run on that level")
    found = set()
    for path in glob.glob(os.path.join(folder, "*.tcl")):
        with open(path) as stream:
            for value in re.findall(r'^set ::so::volts "?([0-9.]+)"?', stream.read(), re.M):
                found.add(float(value))
    if len(found) != 1:
        raise CheckError(f"{folder} gives {len(found)} supply voltages in its scripts")
    return found.pop()


def voltages(folder, net):
    """(voltage, instance, terminal, x, y) for every row of NET.voltage.csv."""
    path = os.path.join(folder, f"{net}.voltage.csv")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            rows.append((float(row["Voltage"]), plain(row["Instance"]), row["Terminal"],
                         row["X location"], row["Y location"]))
    if not rows:
        raise CheckError(f"{path} holds no voltages")
    return rows


class Level:
    def __init__(self, name, folder, def_path, clock_ports):
        self.name = name
        self.folder = folder
        self.supply = supply_voltage(folder)
        self.masters, nets, self.uses = def_sections(def_path)
        self.clock_cells = clock_tree(self.masters, nets, clock_ports)

    def rails(self):
        found = sorted(os.path.basename(path)[: -len(".voltage.csv")]
                       for path in glob.glob(os.path.join(self.folder, "*.voltage.csv")))
        if not found:
            raise CheckError(f"no voltage files in {self.folder}")
        return found

    def rows(self, net):
        use = self.uses.get(net)
        if use not in ("POWER", "GROUND"):
            raise CheckError(f"{self.name}: {net} is no supply net of the layout")
        result = []
        for voltage, inst, terminal, x, y in voltages(self.folder, net):
            # Fill and decap cells draw no current of their own, as sign-off also takes it
            if NO_LOAD_CELL.match(self.masters.get(inst, "")):
                continue
            drop = voltage if use == "GROUND" else self.supply - voltage
            result.append((drop, inst, terminal, x, y))
        return result


def worst(rows):
    return max(rows, key=lambda row: row[0])


def place(row):
    return f"{row[1]}/{row[2]} ({float(row[3]):.1f}, {float(row[4]):.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-ir", required=True, help="sign-off's ir folder of the partition")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-ir", required=True, help="sign-off's ir folder of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-cell", default="ec_partition")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--rail-limit", type=float, default=2.0)
    parser.add_argument("--pin-limit", type=float, default=1.5)
    parser.add_argument("--top-share", type=float, default=0.45)
    parser.add_argument("--note", default="", help="printed with the result, such as where the files came from")
    arguments = parser.parse_args()

    failures = []
    lines = []
    try:
        partition = Level("partition", arguments.partition_ir, arguments.partition_def, ["core_clk"])
        top = Level("top", arguments.top_ir, arguments.top_def, ["core_clk", "reg_clk"])
        if abs(partition.supply - top.supply) > 1e-6:
            raise CheckError(f"the levels were analysed at {partition.supply} V and {top.supply} V")
        supply = top.supply
        if partition.rails() != top.rails():
            raise CheckError(f"rails differ: partition {partition.rails()}, top {top.rails()}")
        if not partition.clock_cells:
            raise CheckError("no clock buffer or gate found in the partition")
        copies = [name for name, master in top.masters.items() if master == arguments.partition_cell]
        if not copies:
            raise CheckError(f"no {arguments.partition_cell} instance in the top")

        def percent(volts):
            return 100.0 * volts / supply

        def judge(key, value, limit, text):
            verdict = "pass" if value <= limit else "FAIL"
            lines.append(f"{verdict:4}  {key:24} {value:5.2f}% {text}, limit {limit}%")
            if value > limit:
                failures.append(f"{key}   {value:.2f}% {text}, limit {limit}%")

        for net in partition.rails():
            rail = net.lower()
            inner = partition.rows(net)
            outer = top.rows(net)
            inner_worst = worst(inner)
            outer_worst = worst(outer)

            copy_rows = [row for row in outer if row[1] in copies]
            if not copy_rows:
                raise CheckError(f"the top's {net} file has no row at a partition supply pin")
            copy_worst = worst(copy_rows)

            total = arguments.scale * (inner_worst[0] + outer_worst[0])
            judge(f"ir_sum_{rail}", percent(total), arguments.rail_limit,
                  f"at {arguments.scale} x virus ({1e3 * inner_worst[0]:.2f} mV in the partition at "
                  f"{place(inner_worst)}, {1e3 * outer_worst[0]:.2f} mV in the top at {place(outer_worst)})")

            judge(f"ir_top_partition_{rail}", percent(copy_worst[0]), arguments.top_share,
                  f"at virus, {1e3 * copy_worst[0]:.2f} mV at {place(copy_worst)}")

            inner_pins = [row for row in inner
                          if row[1] in partition.clock_cells or SRAM_CELL.match(partition.masters.get(row[1], ""))]
            if not inner_pins:
                raise CheckError(f"the partition's {net} file has no clock buffer or SRAM row")
            pin_worst = worst(inner_pins)
            total = arguments.scale * (pin_worst[0] + copy_worst[0])
            judge(f"ir_pins_partition_{rail}", percent(total), arguments.pin_limit,
                  f"at {arguments.scale} x virus ({1e3 * pin_worst[0]:.2f} mV at {place(pin_worst)}, "
                  f"{len(inner_pins)} clock and SRAM pins, plus the top's worst partition pin)")

            outer_pins = [row for row in outer
                          if row[1] in top.clock_cells or SRAM_CELL.match(top.masters.get(row[1], ""))]
            if not outer_pins:
                raise CheckError(f"the top's {net} file has no clock buffer or SRAM row")
            pin_worst = worst(outer_pins)
            judge(f"ir_pins_top_{rail}", percent(arguments.scale * pin_worst[0]), arguments.pin_limit,
                  f"at {arguments.scale} x virus ({1e3 * pin_worst[0]:.2f} mV at {place(pin_worst)}, "
                  f"{len(outer_pins)} clock and SRAM pins)")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  ir: {error}")
        return 1

    print(f"ir: supply {supply} V, {len(partition.clock_cells)} partition and {len(top.clock_cells)} top "
          f"clock cells{', ' + arguments.note if arguments.note else ''}")
    for line in lines:
        print(line)
    for failure in failures:
        print(f"pending: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
