#!/usr/bin/env python3
"""One table of the layout figures of both levels and the latency at the top ports."""

import argparse
import glob
import os
import re
import sys

LEVELS = ("ec_partition", "gangkhar_ec")


class CheckError(Exception):
    pass


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        if re.search(r"^FAIL", text, re.M):
            raise CheckError(f"{path}: {re.search(r'^FAIL.*', text, re.M).group(0)}")
        for level, rest in re.findall(r"^FIGURE (\S+) (.+)$", text, re.M):
            words = rest.split()
            if len(words) == 2:
                figures[(level, words[0])] = words[1]
            else:
                figures[(level, words[0], words[1])] = " / ".join(words[2:])
    return figures


def latency(folders):
    """The largest rx_to_can_cycles over the bench logs of the first folder that holds any."""
    for folder in folders:
        logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
        if not logs:
            continue
        values = []
        for path in logs:
            with open(path) as stream:
                values += [int(value) for value in re.findall(r"^FIGURE rx_to_can_cycles (\d+)", stream.read(), re.M)]
        if not values:
            raise CheckError(f"no FIGURE rx_to_can_cycles in the logs of {folder}")
        return max(values), f"{len(logs)} runs in {folder}"
    raise CheckError(f"no bench logs in {', '.join(folders)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", nargs="+", required=True, help="logs of level_figures.tcl")
    parser.add_argument("--bench", nargs="+", required=True, help="sign-off bench folders, first choice first")
    parser.add_argument("--utilization-limit", type=float, default=53.0)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.figures)
        cycles, source = latency(arguments.bench)
        for level in LEVELS:
            for name in ("utilization_pct", "signoff_utilisation_pct"):
                if (level, name) not in figures:
                    raise CheckError(f"no {name} of {level}")
        clocks = sorted({key[1] for key in figures if len(key) == 3 and key[2] == "port_registers"})
        if not clocks:
            raise CheckError("no port register figures")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  figures: {error}")
        return 1

    rows = [("Figure", "ec_partition", "gangkhar_ec", "Target")]
    rows.append(("Utilization, cells over core less macros (%)",
                 figures[("ec_partition", "utilization_pct")], figures[("gangkhar_ec", "utilization_pct")],
                 f"partition at most {arguments.utilization_limit:g}"))
    rows.append(("Utilization, cells and macros over core (%)",
                 figures[("ec_partition", "signoff_utilisation_pct")],
                 figures[("gangkhar_ec", "signoff_utilisation_pct")], "none"))
    for clock in clocks:
        for name, label in (("port_registers", "port registers"),
                            ("insertion_ns", "insertion min / mean / max (ns)"),
                            ("skew_ns", "skew at port registers (ns)")):
            rows.append((f"{clock} {label}", figures.get(("ec_partition", clock, name), "-"),
                         figures.get(("gangkhar_ec", clock, name), "-"), "judged by sign-off" if name == "skew_ns" else ""))
    rows.append(("rx to can latency (cycles)", "-", str(cycles), "at most 10, judged by sign-off"))

    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    print(f"latency from {source}{'; ' + arguments.note if arguments.note else ''}")

    utilization = float(figures[("ec_partition", "utilization_pct")])
    if utilization > arguments.utilization_limit:
        print(f"pending: utilization_partition   {utilization:.1f}% of the core less the banks, "
              f"limit {arguments.utilization_limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
