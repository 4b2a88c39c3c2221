#!/usr/bin/env python3
"""Own internal power of every SRAM in sign-off's runs, against release 1.3's."""

import argparse
import json
import math
import re
import shlex
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import power_units  # noqa: E402

MACRO = re.compile(r"^RM_IHPSG13_")
NAME = re.compile(r"^[A-Za-z0-9_]+$")
DEFAULT_BOUNDS = Path(__file__).resolve().parent / "macro_bounds.toml"


class CheckError(Exception):
    pass


def read_macros(folder):
    """Cell, internal and leakage power (W) of every SRAM in a run's power/instances.tsv."""
    path = Path(folder) / "power" / "instances.tsv"
    internal = power_units.read_power(path, "internal_w")
    leakage = power_units.read_power(path, "leakage_w")
    macros = {}
    for name, (cell, watts) in internal.items():
        if not MACRO.match(cell):
            continue
        if not (math.isfinite(watts) and math.isfinite(leakage[name][1])):
            raise CheckError(f"{path}: {name} has no finite power")
        macros[name] = (cell, watts, leakage[name][1])
    if not macros:
        raise CheckError(f"{path} lists no SRAM")
    return macros


def read_bounds(path):
    with open(path, "rb") as stream:
        bounds = tomllib.load(stream)
    measured = bounds.pop("measured", None)
    if not isinstance(measured, str):
        raise CheckError(f"{path} does not say which run measured its bounds (measured = \"...\")")
    return measured, bounds


def bound_of(table, name):
    value = table[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"the bound of {name} is {value!r}, not a figure in W")
    return float(value)


def check(bounds_path, runs):
    below = 0
    above = 0
    problems = []
    pending = {}
    try:
        measured, bounds = read_bounds(bounds_path)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  macro power: {error}")
        print(f"pending: macro_power   the bounds can't be read from {bounds_path}")
        print("macro power: 0 instances at or below release 1.3's, 0 above, no bounds")
        return 1
    print(f"macro power: bounds of {measured}, from {bounds_path}")

    for level, workload, folder in runs:
        label = f"{level} {workload}"
        key = f"macro_power_{level}_{workload}"
        try:
            table = bounds.get(level)
            table = table.get(workload) if isinstance(table, dict) else None
            if not isinstance(table, dict) or not table:
                raise CheckError(f"no bounds for {label} in {bounds_path}")
            macros = read_macros(folder)
        except (CheckError, OSError, ValueError) as error:
            problems.append(f"{label}: {error}")
            pending.setdefault(key, f"can't be judged: {error}")
            continue

        over = []
        for name in sorted(set(table) | set(macros)):
            if name not in macros:
                problems.append(f"{label}: {name} has a bound but is no SRAM instance in {folder}")
                pending.setdefault(key, f"can't be judged: {name} is missing from {folder}")
                continue
            cell, internal, leakage = macros[name]
            try:
                if name not in table:
                    raise CheckError(f"{name} ({cell}) has no bound in {bounds_path}")
                bound = bound_of(table, name)
            except CheckError as error:
                problems.append(f"{label}: {error}")
                pending.setdefault(key, f"can't be judged: {error}")
                continue

            margin = bound - internal
            if internal <= bound:
                verdict = "ok"
                below += 1
            else:
                verdict = "ABOVE"
                above += 1
                over.append((margin, name))
            print(f"{verdict:5} {label:21} {name:27} internal {1e3 * internal:.6f} mW  bound {1e3 * bound:.6f} mW  "
                  f"margin {1e6 * margin:+.6g} uW  leakage {1e6 * leakage:.4f} uW")

        if over:
            margin, name = min(over)
            pending[key] = (f"{len(over)} of {len(table)} SRAMs above release 1.3's own internal power, "
                            f"worst {name} by {-1e6 * margin:.6g} uW")

    for problem in problems:
        print(f"FAIL  macro power: {problem}")
    for key, figure in pending.items():
        print(f"pending: {key}   {figure}")
    summary = f"macro power: {below} instances at or below release 1.3's, {above} above"
    if problems:
        summary += f", {len(problems)} not judged"
    print(summary)
    return 1 if above or problems else 0


def write_bounds(bounds_path, measured, runs):
    groups = [["python3", sys.argv[0]]]
    for word in sys.argv[1:]:
        if word.startswith("--"):
            groups.append([])
        groups[-1].append(word)
    command = " \\\n#     ".join(shlex.join(group) for group in groups)
    lines = [
        "# Own internal power (W) of every SRAM, the bounds of checks/power/macro_power.py",
        f"# Written by\n#   {command}",
        "",
        f"measured = {json.dumps(measured)}",
    ]
    expected = {}
    for level, workload, folder in runs:
        if (level, workload) in expected:
            raise CheckError(f"{level} {workload} is given twice")
        macros = read_macros(folder)
        expected[level, workload] = {name: internal for name, (_, internal, _) in macros.items()}
        lines += ["", f"[{level}.{workload}]"]
        for name, (_, internal, _) in sorted(macros.items()):
            lines.append(f"{json.dumps(name)} = {internal!r}")

    Path(bounds_path).write_text("\n".join(lines) + "\n")

    # Read back, so that every bound is exactly the figure of its run
    _, written = read_bounds(bounds_path)
    for (level, workload), table in expected.items():
        if written[level][workload] != table:
            raise CheckError(f"{bounds_path}: {level} {workload} does not read back exactly")
    print(f"{bounds_path}: {sum(len(table) for table in expected.values())} bounds of {len(expected)} runs, {measured}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "WORKLOAD", "FOLDER"),
                        help="a sign-off run's folder, with power/instances.tsv, and its level and workload")
    parser.add_argument("--bounds", default=str(DEFAULT_BOUNDS), help="bound file (TOML)")
    parser.add_argument("--write-bounds", action="store_true",
                        help="write the bound file from the runs instead of judging them")
    parser.add_argument("--measured", help="with --write-bounds, the name of the measured release and cases")
    arguments = parser.parse_args()

    for level, workload, _ in arguments.run:
        if not (NAME.match(level) and NAME.match(workload)):
            parser.error(f"level and workload take letters, digits and _ only: {level} {workload}")

    if not arguments.write_bounds:
        return check(arguments.bounds, arguments.run)
    if not arguments.measured:
        parser.error("--write-bounds needs --measured")
    try:
        return write_bounds(arguments.bounds, arguments.measured, arguments.run)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  macro power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
