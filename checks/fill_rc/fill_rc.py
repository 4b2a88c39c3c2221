#!/usr/bin/env python3
"""Timing, power and drop of both levels with fill against the release's, and the targets."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import timing_classes  # noqa: E402

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
FLAT = re.compile(r"^flat (\w+)\s+(\w+)\s+setup WNS\s+(\S+) TNS\s+(\S+) ns, hold WNS\s+(\S+) TNS\s+(\S+) ns")
IR = re.compile(r"^(pass|FAIL)\s+(ir_\w+)\s+(\S+)% at (.*), limit (\S+)%$")
POWER_GOALS = ("cell_power_mw", "power_mw")


class FillError(Exception):
    pass


def report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise FillError(f"no sign-off report in {folder}")
    with open(path) as source:
        return json.load(source)


def figure(run, name):
    if name not in run["figures"]:
        raise FillError(f"{run['name']}: no figure {name}")
    return float(run["figures"][name])


def check_status(run, name):
    entry = run["checks"].get(name)
    if not entry:
        raise FillError(f"{run['name']}: check {name} has no result")
    return entry["status"]


def spef_capacitance(folder):
    """Total capacitance of every net at the slow corner, in pF."""
    path = os.path.join(folder, "parasitics", SLOW + ".spef")
    total = 0.0
    unit = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"FF": 1e-3, "PF": 1.0}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        raise FillError(f"{path} has no *C_UNIT")
    return total * unit


def level_figures(folder):
    run = report(folder)
    figures = {
        "setup func slow": figure(run, f"setup_slack_func_{SLOW}_ns"),
        "setup capture slow": figure(run, f"setup_slack_capture_{SLOW}_ns"),
        "hold func fast": figure(run, f"hold_slack_func_{FAST}_ns"),
        "hold capture fast": figure(run, f"hold_slack_capture_{FAST}_ns"),
        "hold shift fast": figure(run, f"hold_slack_shift_{FAST}_ns"),
        "power (mW)": figure(run, "power_mw"),
        "macros and partitions (mW)": figure(run, "macro_power_mw"),
        "standard cells (mW)": figure(run, "power_mw") - figure(run, "macro_power_mw"),
        "drop (%)": figure(run, "ir_drop_pct"),
        "capacitance slow (pF)": spef_capacitance(folder),
    }
    statuses = {name: check_status(run, name) for name in ("slack", "power", "ir")}
    goals = [item for item in run["checks"].get("goals", {}).get("items", []) if item["name"] in POWER_GOALS]
    return run, figures, statuses, goals


def traffic_figures(folder):
    run = report(folder)
    figures = {
        "traffic power (mW)": figure(run, "power_mw"),
        "traffic standard cells (mW)": figure(run, "power_mw") - figure(run, "macro_power_mw"),
    }
    if check_status(run, "power") != "pass":
        raise FillError(f"{folder}: sign-off's power check gives {check_status(run, 'power')}")
    goals = [item for item in run["checks"].get("goals", {}).get("items", []) if item["name"] in POWER_GOALS]
    return figures, goals


def flat_figures(folder):
    figures = {}
    for mode in ("func", "capture", "shift"):
        for corner in ("slow", "fast"):
            path = os.path.join(folder, "timing", f"{mode}_{corner}.log")
            if not os.path.exists(path):
                raise FillError(f"no flat timing log {path}")
            with open(path) as source:
                found = [FLAT.match(line) for line in source]
            found = [match for match in found if match]
            if len(found) != 1:
                raise FillError(f"{path}: no flat timing line")
            setup, _, hold, _ = (float(value) for value in found[0].groups()[2:])
            if corner == "slow" and mode != "shift":
                figures[f"setup {mode} slow"] = setup
            if corner == "fast":
                figures[f"hold {mode} fast"] = hold
    return figures


def ir_lines(path):
    lines = {}
    with open(path) as source:
        for line in source:
            match = IR.match(line.strip())
            if match:
                status, name, value, where, limit = match.groups()
                lines[name] = (status, float(value), float(limit), where)
    if len(lines) != 8:
        raise FillError(f"{path}: {len(lines)} drop lines, want 8")
    return lines


def class_worst(folder, level, mode, corner, delay, rules):
    path = os.path.join(folder, f"{level}_{mode}_{corner}.tsv")
    if not os.path.exists(path):
        raise FillError(f"no path file {path}")
    figures, rows = timing_classes.read_paths(path)
    classes = timing_classes.worst_by_class(rules, figures["level"], rows, delay)
    return {name: min(row["slack"] for row in ends) for name, ends in classes.items()}


def class_loss(before, after, rules):
    rows = []
    for level in ("partition", "top", "flat"):
        for mode, corner, delay in (("func", "slow", "max"), ("capture", "slow", "max"), ("func", "fast", "min")):
            old = class_worst(before, level, mode, corner, delay, rules)
            new = class_worst(after, level, mode, corner, delay, rules)
            for name in sorted(set(old) | set(new), key=lambda key: new.get(key, old.get(key, 0.0))):
                if name not in old or name not in new:
                    raise FillError(f"class {name} of {level} {mode} {corner} is in one run only")
                check = "setup" if delay == "max" else "hold"
                rows.append([level, f"{mode} {corner} {check}", name, f"{old[name]:.3f}", f"{new[name]:.3f}",
                             f"{(new[name] - old[name]) * 1000:+.1f}"])
    return rows


def table(heading, rows):
    lines = ["| " + " | ".join(heading) + " |", "|" + "|".join("---" for _ in heading) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("fill", "unfilled"), required=True)
    parser.add_argument("--period", type=float, required=True, help="the grade's core period, ns")
    parser.add_argument("--before", nargs=2, metavar=("PARTITION", "TOP"), required=True,
                        help="sign-off's own runs of the release")
    parser.add_argument("--after", nargs=2, metavar=("PARTITION", "TOP"), required=True,
                        help="sign-off's runs of the copies")
    parser.add_argument("--checks", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="own checks on sign-off's release runs and on the copies' runs")
    parser.add_argument("--classes", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="timing classes on the same runs")
    parser.add_argument("--traffic", nargs=4, metavar=("PARTITION", "TOP", "PARTITION_AFTER", "TOP_AFTER"),
                        required=True, help="sign-off's traffic runs of the unfilled copies and of these")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--margin", type=float, default=0.25, help="setup slack every level must keep, ns")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="relative difference allowed between an unfilled copy and the release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    sections = []
    try:
        runs = {}
        for level, before, after in zip(("partition", "top"), args.before, args.after):
            runs[level] = (level_figures(before), level_figures(after))
        flat = (flat_figures(args.checks[0]), flat_figures(args.checks[1]))
        drop = (ir_lines(os.path.join(args.checks[0], "checks-ir.log")),
                ir_lines(os.path.join(args.checks[1], "checks-ir.log")))
        traffic = {}
        for level, before, after in zip(("partition", "top"), args.traffic[:2], args.traffic[2:]):
            traffic[level] = (traffic_figures(before), traffic_figures(after))
        rules = timing_classes.read_rules(args.rules)
        loss = class_loss(args.classes[0], args.classes[1], rules)
    except (FillError, OSError, ValueError, KeyError, timing_classes.ClassError) as error:
        print(f"FAIL fill rc: {error}")
        return 1

    # Figures of each level
    rows = []
    for level, ((_, old, _, _), (_, new, statuses, goals)) in runs.items():
        for name, value in new.items():
            difference = value - old[name]
            relative = difference / old[name] if old[name] else 0.0
            verdict = ""
            if name.startswith("setup") and value < args.margin:
                verdict = f"under {args.margin:+.2f}"
            if name.startswith("hold") and value < 0:
                verdict = "negative"
            if args.kind == "unfilled" and abs(relative) > args.tolerance:
                verdict = f"{relative * 100:+.2f}% from the release"
            if verdict:
                misses.append(f"{level} {name}: {value:.4f}, {verdict}")
            rows.append([level, name, f"{old[name]:.4f}", f"{value:.4f}", f"{difference:+.4f}",
                         f"{relative * 100:+.2f}%", verdict or "ok"])
        for name, status in statuses.items():
            if status != "pass":
                misses.append(f"{level}: sign-off's {name} check gives {status}")
        for goal in goals:
            rows.append([level, f"goal {goal['name']}", "", goal["text"], "", "", goal["status"]])
            if goal["status"] != "pass":
                misses.append(f"{level}: goal {goal['name']} {goal['text']}")
    for level, ((old, _), (new, goals)) in traffic.items():
        for name, value in new.items():
            difference = value - old[name]
            relative = difference / old[name]
            verdict = ""
            if args.kind == "unfilled" and abs(relative) > args.tolerance:
                verdict = f"{relative * 100:+.2f}% from the release"
                misses.append(f"{level} {name}: {value:.4f}, {verdict}")
            rows.append([level, name, f"{old[name]:.4f}", f"{value:.4f}", f"{difference:+.4f}",
                         f"{relative * 100:+.2f}%", verdict or "ok"])
        for goal in goals:
            rows.append([level, f"traffic goal {goal['name']}", "", goal["text"], "", "", goal["status"]])
            if goal["status"] != "pass":
                misses.append(f"{level}: traffic goal {goal['name']} {goal['text']}")
    for name, value in flat[1].items():
        old = flat[0][name]
        verdict = ""
        if name.startswith("setup") and value < args.margin:
            verdict = f"under {args.margin:+.2f}"
        if name.startswith("hold") and value < 0:
            verdict = "negative"
        if args.kind == "unfilled" and old and abs(value - old) / abs(old) > args.tolerance:
            verdict = f"{(value - old) / abs(old) * 100:+.2f}% from the release"
        if verdict:
            misses.append(f"flat {name}: {value:.3f}, {verdict}")
        rows.append(["flat", name, f"{old:.3f}", f"{value:.3f}", f"{value - old:+.3f}", "", verdict or "ok"])
    for name, (status, value, limit, where) in drop[1].items():
        old = drop[0][name][1]
        verdict = "ok" if status == "pass" and value <= limit else f"over {limit}%"
        if args.kind == "unfilled" and value != old:
            verdict = "apart from the release"
        if verdict != "ok":
            misses.append(f"drop {name}: {value}% at {where}, limit {limit}%")
        rows.append(["drop", f"{name} (limit {limit}%)", f"{old:.2f}", f"{value:.2f}", f"{value - old:+.2f}", "",
                     verdict])
    heading = ["Level", "Figure", "Before", "After" if args.kind == "fill" else "Unfilled copy", "Change",
               "Relative", "Verdict"]
    sections.append(f"### Figures at {args.period} ns, {args.kind} copies\n\n{table(heading, rows)}")
    sections.append("### Loss by path class\n\n" + table(
        ["Level", "Session", "Class", "Before (ns)", "After (ns)", "Change (ps)"], loss))

    text = "\n\n".join(sections) + "\n"
    with open(args.out, "w") as target:
        target.write(text)
    sys.stdout.write(text)
    for miss in misses:
        print(f"FAIL fill rc: {miss}")
    print(f"fill rc: {len(misses)} figures miss, tables in {args.out}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
