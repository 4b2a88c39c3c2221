#!/usr/bin/env python3
"""Slack by path class of both levels and the flat strip, from the timer's path files."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_(?=/)")
PARTITION_PIN = re.compile(r"^(u_part\d)/(.+)$")
MACRO_PIN = re.compile(r"^(.*\bu_mem)/(\w+?)(\[\d+\])?$")
BUS = re.compile(r"\[\d+\]")
FAMILIES = {"recovery": "async", "removal": "async", "output setup": "output", "output hold": "output",
            "setup": "data", "hold": "data"}
COLUMNS = ("scope", "delay", "role", "endpoint", "startpoint", "slack",
           "launch_pin", "launch", "capture_pin", "capture")


class ClassError(Exception):
    pass


def read_rules(path):
    rules = defaultdict(list)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = re.split(r"\s{2,}", line)
            if len(fields) != 4:
                raise ClassError(f"{path}:{number}: want level, class, family and pattern, got {line!r}")
            level, name, family, pattern = fields
            rules[level].append((name, family, re.compile(pattern)))
    return rules


def read_paths(path):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        figures = dict(zip(header[0::2], header[1::2]))
        rows = []
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ClassError(f"{path}:{number}: {len(fields)} fields, want {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            row["slack"] = float(row["slack"])
            for key in ("launch", "capture"):
                row[key] = float(row[key]) if row[key] else None
            rows.append(row)
    if "level" not in figures:
        raise ClassError(f"{path}: no header line")
    return figures, rows


def family(row):
    if row["role"] not in FAMILIES:
        raise ClassError(f"unknown check {row['role']!r} at {row['endpoint']}")
    kind = FAMILIES[row["role"]]
    if kind == "data" and row["endpoint"].endswith("/SCD"):
        return "scan"
    if kind == "data" and row["endpoint"].endswith("/GATE"):
        return "gate"
    return kind


def classify(rules, level, row):
    """The one class of an endpoint. Inside a partition of the flat strip the
    partition's rules apply, and each class is named after its level."""
    name = SUFFIX.sub("", row["endpoint"])
    scope = level
    if level == "flat":
        inside = PARTITION_PIN.match(name)
        scope, name = ("partition", inside.group(2)) if inside else ("top", name)
    kind = family(row)
    found = [rule for rule, rule_family, pattern in rules[scope] if rule_family == kind and pattern.search(name)]
    found = list(dict.fromkeys(found))
    if not found:
        raise ClassError(f"{level}: {row['endpoint']} ({row['role']}) matches no class")
    if len(found) > 1:
        raise ClassError(f"{level}: {row['endpoint']} ({row['role']}) matches {', '.join(found)}")
    return f"{scope}: {found[0]}" if level == "flat" else found[0]


def class_order(rules, level):
    scopes = ["partition", "top"] if level == "flat" else [level]
    order = []
    for scope in scopes:
        for name, _, _ in rules[scope]:
            label = f"{scope}: {name}" if level == "flat" else name
            if label not in order:
                order.append(label)
    return order


def worst_ends(rows, delay):
    """The worst path of each endpoint. An endpoint that two clocks reach has
    a path in each clock's group."""
    worst = {}
    for row in rows:
        if row["scope"] == "endpoint" and row["delay"] == delay:
            if row["endpoint"] not in worst or row["slack"] < worst[row["endpoint"]]["slack"]:
                worst[row["endpoint"]] = row
    return worst


def worst_by_class(rules, level, rows, delay):
    classes = defaultdict(list)
    for row in worst_ends(rows, delay).values():
        classes[classify(rules, level, row)].append(row)
    return classes


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def short(name):
    return SUFFIX.sub("", name)


def table(heading, rows):
    lines = ["| " + " | ".join(heading) + " |", "|" + "|".join("---" for _ in heading) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def class_table(rules, figures, rows, delay, margin):
    level = figures["level"]
    classes = worst_by_class(rules, level, rows, delay)
    body = []
    total = []
    for name in class_order(rules, level):
        ends = classes.get(name, [])
        if not ends:
            continue
        total += ends
        worst = min(ends, key=lambda row: row["slack"])
        failing = [row for row in ends if row["slack"] < 0]
        short_of = [row for row in ends if row["slack"] < margin]
        skew = None
        if worst["launch"] is not None and worst["capture"] is not None:
            skew = worst["capture"] - worst["launch"]
        body.append([name, len(ends), number(worst["slack"]), len(failing),
                     number(sum(row["slack"] for row in failing)), len(short_of),
                     f"`{short(worst['startpoint'])}`", f"`{short(worst['endpoint'])}`",
                     number(worst["launch"]), number(worst["capture"]), number(skew)])
    check = "setup" if delay == "max" else "hold"
    failing = [row["slack"] for row in total if row["slack"] < 0]
    body.append(["all", len(total), number(min(row["slack"] for row in total)), len(failing),
                 number(sum(failing)), sum(1 for row in total if row["slack"] < margin), "", "", "", "", ""])
    heading = ["Class", "Ends", f"Worst {check} (ns)", "Failing", "TNS (ns)", f"Under {margin:+.2f}",
               "Worst path from", "to", "Launch clock (ns)", "Capture clock (ns)", "Skew (ns)"]
    return table(heading, body)


def signoff_figures(folder, mode, corner):
    """Sign-off's own worst slack, TNS and failing count of one mode and corner."""
    files = glob.glob(os.path.join(folder, "timing", mode, corner + "_*", "sta.tsv"))
    if len(files) != 1:
        return None
    result = {"ends": {}}
    with open(files[0]) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                result["worst_" + fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                key = (fields[1], fields[5])
                result["ends"][key] = min(float(fields[4]), result["ends"].get(key, float("inf")))
    for delay in ("max", "min"):
        failing = [value for (kind, _), value in result["ends"].items() if kind == delay and value < 0]
        result["tns_" + delay] = sum(failing)
        result["failing_" + delay] = len(failing)
    return result if "worst_max" in result else None


def session_name(figures):
    return f"{figures['level']} {figures['mode']} {figures['corner']}"


def cross_check(sessions, signoff):
    body = []
    for figures, rows in sessions:
        level = figures["level"]
        ends = {delay: worst_ends(rows, delay) for delay in ("max", "min")}
        mine = {"max": (float(figures["setup_wns"]), float(figures["setup_tns"])),
                "min": (float(figures["hold_wns"]), float(figures["hold_tns"]))}
        theirs = None
        if signoff.get(level):
            theirs = signoff_figures(signoff[level], figures["mode"], figures["corner"])
        for delay in ("max", "min"):
            failing = [end for end in ends[delay].values() if end["slack"] < 0]
            row = [session_name(figures), "setup" if delay == "max" else "hold",
                   number(mine[delay][0]), number(mine[delay][1]), len(failing)]
            if theirs:
                apart = [abs(end["slack"] - theirs["ends"][(delay, name)]) for name, end in ends[delay].items()
                         if (delay, name) in theirs["ends"]]
                missing = len(ends[delay]) - len(apart)
                row += [number(theirs["worst_" + delay]), number(theirs["tns_" + delay]), theirs["failing_" + delay],
                        f"{(mine[delay][0] - theirs['worst_' + delay]) * 1000:+.1f}",
                        f"{(mine[delay][1] - theirs['tns_' + delay]) * 1000:+.1f}",
                        sum(1 for value in apart if value > 0.005) + missing, f"{max(apart, default=0) * 1000:.1f}"]
            else:
                row += ["not run", "", "", "", "", "", ""]
            body.append(row)
    heading = ["Session", "Check", "WNS (ns)", "TNS (ns)", "Failing", "Sign-off WNS", "Sign-off TNS",
               "Sign-off failing", "WNS difference (ps)", "TNS difference (ps)", "Ends over 5 ps apart",
               "Largest difference (ps)"]
    return table(heading, body)


def macro_tables(sessions):
    """Both paths of every SRAM: into its input pins, and from its clock to the
    registers that take its read data."""
    into = []
    out = []
    for figures, rows in sessions:
        if figures["corner"] != "slow" or figures["mode"] != "func":
            continue
        groups = defaultdict(list)
        reads = defaultdict(list)
        for row in rows:
            if row["delay"] != "max":
                continue
            pin = MACRO_PIN.match(row["endpoint"])
            if row["scope"] == "endpoint" and pin:
                groups[(pin.group(1), pin.group(2).split("_")[0])].append(row)
            source = MACRO_PIN.match(row["launch_pin"])
            if row["scope"] == "macro" and source:
                register = BUS.sub("[]", short(row["endpoint"]).rsplit("/", 1)[0])
                reads[(source.group(1), register)].append(row)
        for (macro, side), ends in sorted(groups.items()):
            worst = min(ends, key=lambda row: row["slack"])
            into.append([session_name(figures), f"`{macro}`", side, len(ends), number(worst["slack"]),
                         short(worst["endpoint"]).rsplit("/", 1)[1],
                         f"`{short(worst['startpoint'])}`", number(worst["launch"]), number(worst["capture"]),
                         number(worst["capture"] - worst["launch"]) if worst["launch"] is not None else ""])
        for (macro, register), ends in sorted(reads.items()):
            worst = min(ends, key=lambda row: row["slack"])
            out.append([session_name(figures), f"`{macro}`", f"`{register}`", len(ends), number(worst["slack"]),
                        short(worst["startpoint"]).rsplit("/", 1)[1], number(worst["launch"]),
                        number(worst["capture"]), number(worst["capture"] - worst["launch"])])
    into_table = table(["Session", "SRAM", "Port", "Pins", "Worst setup (ns)", "At pin", "From", "Launch clock (ns)",
                        "SRAM clock (ns)", "Skew (ns)"], into)
    out_table = table(["Session", "SRAM", "Read register", "Bits", "Worst setup (ns)", "From pin",
                       "SRAM clock (ns)", "Register clock (ns)", "Skew (ns)"], out)
    return into_table, out_table


def port_paths(sessions, signoff):
    """Port paths by level: (level, port, mode, delay, slack). Sign-off's own
    runs give the levels' figures, since the port budgets count from a
    reference register that its timer picks, and the sessions give the flat
    strip's. Sign-off lists each endpoint's worst path only, so an input shows
    where it starts the worst path of some register."""
    paths = []
    for level, folder in signoff.items():
        for name in glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")):
            mode, corner = name.split(os.sep)[-3], name.split(os.sep)[-2].split("_")[0]
            with open(name) as source:
                for line in source:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or fields[1] != {"slow": "max", "fast": "min"}.get(corner):
                        continue
                    if fields[3] == "1":
                        paths.append((level, fields[5], mode, fields[1], float(fields[4])))
                    elif "/" not in fields[6]:
                        paths.append((level, fields[6], mode, fields[1], float(fields[4])))
    for figures, rows in sessions:
        if figures["level"] != "flat":
            continue
        wanted = {"slow": "max", "fast": "min"}[figures["corner"]]
        for row in rows:
            if row["scope"] in ("input", "output") and row["delay"] == wanted:
                port = row["startpoint"] if row["scope"] == "input" else row["endpoint"]
                paths.append(("flat", port, figures["mode"], wanted, row["slack"]))
    return paths


def port_table(sessions, signoff):
    """Worst path from every input bus and into every output bus, setup at the
    slow corner and hold at the fast one, by mode."""
    worst = defaultdict(dict)
    for level, port, mode, delay, slack in port_paths(sessions, signoff):
        key = (level, BUS.sub("[]", port))
        column = f"{mode} {'setup' if delay == 'max' else 'hold'}"
        worst[key][column] = min(slack, worst[key].get(column, slack))
    order = [f"{mode} {check}" for check in ("setup", "hold") for mode in ("func", "capture", "shift")]
    columns = [column for column in order if any(column in entry for entry in worst.values())]
    levels = ["partition", "top", "flat"]
    body = []
    for (level, port), entry in sorted(worst.items(), key=lambda item: (levels.index(item[0][0]), item[0][1])):
        body.append([level, f"`{port}`"] + [number(entry.get(column)) for column in columns])
    return table(["Level", "Port", *[f"{column} (ns)" for column in columns]], body)


def hold_table(rules, sessions):
    """Worst hold slack of each class, every mode at the fast corner."""
    columns = []
    worst = defaultdict(dict)
    orders = {}
    for figures, rows in sessions:
        if figures["corner"] != "fast":
            continue
        level = figures["level"]
        orders[level] = class_order(rules, level)
        column = figures["mode"]
        if column not in columns:
            columns.append(column)
        for name, ends in worst_by_class(rules, level, rows, "min").items():
            worst[(level, name)][column] = min(row["slack"] for row in ends)
    body = []
    for level, order in orders.items():
        for name in order:
            if (level, name) in worst:
                body.append([level, name] + [number(worst[(level, name)].get(column)) for column in columns])
    return table(["Level", "Class", *[f"{column} hold (ns)" for column in columns]], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="path files of the timer sessions")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--margin", type=float, default=0.25, help="setup margin that the Under column counts against")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a sign-off run of that level, for the cross-check")
    parser.add_argument("--out", help="file for the tables, beside standard output")
    args = parser.parse_args()

    try:
        rules = read_rules(args.rules)
        sessions = [read_paths(path) for path in args.paths]
        signoff = dict(entry.split("=", 1) for entry in args.signoff)
        sections = []
        period = sessions[0][0]["period"]
        for figures, rows in sessions:
            if figures["corner"] == "slow" and figures["mode"] in ("func", "capture"):
                text = class_table(rules, figures, rows, "max", args.margin)
                sections.append(f"### Setup, {session_name(figures)}, {period} ns\n\n{text}")
        sections.append(f"### Hold by class at the fast corner\n\n{hold_table(rules, sessions)}")
        into, out = macro_tables(sessions)
        sections.append(f"### SRAM inputs\n\n{into}")
        sections.append(f"### SRAM reads\n\n{out}")
        sections.append(f"### Ports\n\n{port_table(sessions, signoff)}")
        sections.append(f"### Sessions against sign-off\n\n{cross_check(sessions, signoff)}")
    except (ClassError, OSError, ValueError, KeyError) as error:
        print(f"FAIL timing classes: {error}")
        return 1

    text = "\n\n".join(sections) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as target:
            target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
