#!/usr/bin/env python3
"""Power of every main-bench run against the virus window, at both levels."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ["ec_partition", "gangkhar_ec"]
PARTITION = "ec_partition"
TOP = "gangkhar_ec"
VIRUS = "virus"
IDLE = "virus_idle"

# Speed grades by the suffix of their design files and configurations
GRADES = {"standard": "", "fast": "_150"}
suffix = ""

# Idle stretch of the bad-input demonstration: the last replay edges before
# the virus starts, with the design initialized and no sample at its ports
IDLE_EDGES = (-64, 0)

SPAN_COLUMNS = ["run", "end_ns", "edge0_ns", "first_edge", "last_edge", "edges", "from_ns", "to_ns",
                "sample_edges", "cans", "partition_sample_edges", "stretches"]


def period_ns():
    design = json.load(open(f"designs/{TOP}{suffix}.json"))
    return float(design["clocks"][0]["period_ns"])


def bench_runs(level):
    design = json.load(open(f"designs/{level}{suffix}.json"))
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusargs)
        if not match:
            sys.exit(f"{level}: bench run '{plusargs}' is not a plain +test run")
        runs.append(match.group(1))
    return runs


# Stretches from the simulator's logs
def read_span_log(path, period):
    text = path.read_text()
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"BENCH FAIL", text):
        sys.exit(f"{path}: the bench run did not pass")
    stretches = re.findall(r"^SPAN stretch (.*)$", text, re.M)
    end = re.search(r"^SPAN run ends at ([0-9.]+) ns", text, re.M)
    if not end:
        sys.exit(f"{path}: no end of run")
    if re.search(r"^SPAN none", text, re.M):
        return None
    match = re.search(r"^SPAN longest (.*)$", text, re.M)
    if not match:
        sys.exit(f"{path}: no SPAN line")
    fields = match.group(1).split()
    first_edge, last_edge, edges = int(fields[1]), int(fields[2]), int(fields[3])
    first_ns, last_ns = float(fields[4]), float(fields[5])
    sample_edges, cans, partition_samples = int(fields[6]), int(fields[7]), int(fields[8])

    # Each edge's window starts a quarter period ahead of it, as in the
    # release configurations
    return {
        "end_ns": float(end.group(1)),
        "edge0_ns": first_ns - first_edge * period,
        "first_edge": first_edge,
        "last_edge": last_edge,
        "edges": edges,
        "from_ns": first_ns - period / 4,
        "to_ns": last_ns + period - period / 4,
        "sample_edges": sample_edges,
        "cans": cans,
        "partition_sample_edges": partition_samples,
        "stretches": len(stretches),
    }


def write_spans(args):
    period = period_ns()
    print("\t".join(SPAN_COLUMNS))
    for run in args.runs:
        span = read_span_log(Path(args.logs) / f"{run}.log", period)
        if span is None:
            print(f"{run}\tnone")
            continue
        print("\t".join([run] + [f"{span[name]:.3f}" if isinstance(span[name], float) else str(span[name])
                                 for name in SPAN_COLUMNS[1:]]))


def read_spans(path):
    spans = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != SPAN_COLUMNS:
        sys.exit(f"{path}: not a table of stretches")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1:] == ["none"]:
            spans[fields[0]] = None
            continue
        span = {}
        for name, value in zip(SPAN_COLUMNS[1:], fields[1:]):
            span[name] = float(value) if name.endswith("_ns") else int(value)
        spans[fields[0]] = span
    return spans


# Window of one run: the virus keeps its configured steady window, which the
# top shares with the partition's run that it counts
def configured_window(level):
    windows = {}
    for name in LEVELS:
        power = tomllib.load(open(f"signoff/{name}{suffix}.toml", "rb"))["power"]
        windows[name] = (power["from_ns"], power["to_ns"])
    if len(set(windows.values())) != 1:
        sys.exit(f"the virus windows of the levels differ: {windows}")
    return windows[level]


def window_of(level, run, spans, idle):
    period = period_ns()
    span = spans.get(run)
    if span is None:
        sys.exit(f"{run}: no stretch of sample flow")
    # Every other run over the end of its stretch, where its history is
    # longest, with as many edges as the virus window (the whole stretch if
    # shorter)
    if run != VIRUS:
        virus_from, virus_to = configured_window(level)
        return max(span["from_ns"], span["to_ns"] - (virus_to - virus_from)), span["to_ns"]
    if idle:
        return tuple(span["edge0_ns"] + edge * period - period / 4 for edge in IDLE_EDGES)
    return configured_window(level)


def window_edges(window, span):
    period = period_ns()
    return tuple(round((value + period / 4 - span["edge0_ns"]) / period) for value in window)


# Configuration of one run
def macro_block(path):
    lines = Path(path).read_text().splitlines()
    start = lines.index("[[macro]]")
    end = start + 1
    while end < len(lines) and lines[end].strip() and not lines[end].startswith("["):
        end += 1
    block = "\n".join(lines[start:end]) + "\n"
    if tomllib.loads(block)["macro"][0]["name"] != PARTITION:
        sys.exit(f"{path}: its first [[macro]] is not {PARTITION}")
    return block


def partition_figure(report_path, run):
    report = json.load(open(report_path))
    check = report["checks"].get("power", {})
    if check.get("status") != "pass" or "power_mw" not in report["figures"]:
        sys.exit(f"{report_path}: the partition's power on {run} did not pass")
    return report["figures"]["power_mw"]


def write_config(args):
    spans = read_spans(args.spans)
    run = VIRUS if args.run == IDLE else args.run
    window = window_of(args.level, run, spans, args.run == IDLE)
    name = f"{args.level}_{args.run}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # A run that the level's own bench list leaves out is named by its plusargs
    workload = f"test={run}" if run in bench_runs(args.level) else f"+test={run}"
    limits_path = f"signoff/{args.level}{suffix}.limits.toml"
    limits, count = re.subn(r"^workload = .*$", f'workload = "{workload}"', Path(limits_path).read_text(), flags=re.M)
    if count != 1:
        sys.exit(f"{limits_path}: {count} workload lines")
    (out / f"{name}.limits.toml").write_text(limits)

    # The grade's design file and core period, as in its release configuration
    release_path = f"signoff/{args.level}{suffix}.toml"
    release = tomllib.load(open(release_path, "rb"))
    if "design" not in release or "core_period" not in release.get("vars", {}):
        sys.exit(f"{release_path}: no design file or core period")

    edges = window_edges(window, spans[run])
    lines = [f"# Power of {args.level} on the run test={run}, replay edges {edges[0]} to {edges[1]}",
             f'include = ["{out}/{name}.limits.toml", "signoff/{args.level}_common.toml"]', "",
             f'design = "{release["design"]}"', "",
             "[vars]", f'core_period = "{release["vars"]["core_period"]}"', "",
             "[power]", f"from_ns = {window[0]:.3f}", f"to_ns = {window[1]:.3f}"]
    if args.level == TOP:
        lines.append(f"macro_mw.{PARTITION} = {partition_figure(args.partition_report, run):.6f}")
        lines += ["", macro_block(f"signoff/{TOP}{suffix}.toml")]
    (out / f"{name}.toml").write_text("\n".join(lines).rstrip("\n") + "\n")


# Figures of one run, or why there are none
def read_result(out, level, run, partition_mw, window, end_ns):
    path = Path(out) / f"{level}_{run}" / "report.json"
    if not path.exists():
        return None, "no report"
    report = json.load(open(path))
    check = report["checks"].get("power")
    figures = report["figures"]
    if not check or check.get("status") != "pass":
        return None, f"power check {check.get('status') if check else 'not run'}"
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        return None, "no power figures"
    test = VIRUS if run == IDLE else run
    if not any(re.search(rf"on the run \+?test={test}\b", item["text"]) for item in check["items"]):
        return None, f"not measured on test={test}"

    # The window must be the one asked for, on a run as long as the simulator's
    if abs(figures.get("workload_ns", 0) - (window[1] - window[0])) > 0.01:
        return None, "window not applied"
    lengths = [float(value) for note in check.get("notes", [])
               for value in re.findall(r"of the run's ([0-9.e+]+)", note)]
    if not lengths or abs(lengths[0] - end_ns) > period_ns():
        return None, "run length differs from the simulator's"

    # Sign-off gives each partition instance no power of its own and adds
    # power.macro_mw to the macro figure, so the SRAMs and the four copies
    # must make up that figure exactly
    if level == TOP:
        if partition_mw is None:
            return None, "no partition figure"
        copies = 0
        srams_mw = 0.0
        for line in (path.parent / "power" / "instances.tsv").read_text().splitlines()[1:]:
            fields = line.split("\t")
            if fields[1] == PARTITION:
                copies += 1
            elif fields[1].startswith("RM_"):
                srams_mw += float(fields[5]) * 1000
        if copies != 4 or abs(figures["macro_power_mw"] - srams_mw - copies * partition_mw) > 0.001:
            return None, "partitions not counted with their own run"
    return figures, None


def compare(args):
    spans = read_spans(args.spans)
    period = period_ns()
    status = 0

    for run in sorted(set(bench_runs(TOP)) | set(bench_runs(PARTITION))):
        if spans.get(run) is None:
            print(f"{run}: no sample reaches the design, so the run is left out")
        elif spans[run]["partition_sample_edges"] == 0:
            print(f"{run}: no sample reaches u_part0, so the partition leaves the run out")

    virus_run = IDLE if args.idle else VIRUS
    partition_power = {}
    for level in LEVELS:
        runs = bench_runs(level)
        if VIRUS not in runs:
            sys.exit(f"{level}: the bench has no virus run")

        # The partition is also measured on the top's runs that its own bench list leaves out
        extra = [run for run in bench_runs(TOP) if run not in runs] if level == PARTITION else []
        rows = []
        carried = [run for run in runs + extra if run != VIRUS and spans.get(run)
                   and (level == TOP or spans[run]["partition_sample_edges"] > 0)]
        for run in [VIRUS] + carried:
            name = virus_run if run == VIRUS else run
            window = window_of(level, run, spans, args.idle and run == VIRUS)
            figures, problem = read_result(args.out, level, name, partition_power.get(name), window, spans[run]["end_ns"])
            if level == PARTITION and figures:
                partition_power[name] = figures["power_mw"]
            rows.append((run, window, window_edges(window, spans[run]), figures, problem, run in extra))

        virus = rows[0][3]
        print()
        print(f"{level}: every run against the virus{' over an idle stretch' if args.idle else ''} "
              f"(window in ns and replay edges, the last one excluded)")
        print(f"{'run':<11} {'from_ns':>11} {'to_ns':>11} {'from_edge':>9} {'to_edge':>8} {'edges':>6} "
              f"{'power_mw':>9} {'macro_mw':>9} {'cells_mw':>9}  verdict")
        for run, window, edges, figures, problem, top_only in rows:
            if figures is None:
                values = ["-", "-", "-"]
                verdict = f"FAILED: {problem}"
                status = 1
            else:
                total = figures["power_mw"]
                macro = figures["macro_power_mw"]
                cells = total - macro
                values = [f"{total:.4f}", f"{macro:.4f}", f"{cells:.4f}"]
                if run == VIRUS:
                    verdict = "virus"
                elif virus is None:
                    verdict = "not judged, no virus figure"
                else:
                    beaten = [what for what, mine, theirs in [("cells", cells, virus["power_mw"] - virus["macro_power_mw"]),
                                                                ("total", total, virus["power_mw"])] if mine > theirs]
                    if top_only:
                        verdict = "for the top's run" + (f" (above the virus in {', '.join(beaten)})" if beaten else "")
                    elif beaten:
                        verdict = f"BEATS the virus in {' and '.join(beaten)}"
                        status = 1
                    else:
                        verdict = "below the virus"
            print(f"{run:<11} {window[0]:>11.3f} {window[1]:>11.3f} {edges[0]:>9} {edges[1]:>8} "
                  f"{round((window[1] - window[0]) / period):>6} {values[0]:>9} {values[1]:>9} {values[2]:>9}  {verdict}")
        if virus is None:
            status = 1

    print()
    print("power-compare: " + ("FAIL" if status else "PASS"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", choices=GRADES, default="standard")
    commands = parser.add_subparsers(dest="command", required=True)

    spans = commands.add_parser("spans", help="table of the longest stretch of each run, from the simulator's logs")
    spans.add_argument("logs")
    spans.add_argument("runs", nargs="+")

    config = commands.add_parser("config", help="sign-off configuration of one run")
    config.add_argument("level", choices=LEVELS)
    config.add_argument("run", help=f"a bench run, or {IDLE} for the virus over an idle stretch")
    config.add_argument("--spans", required=True)
    config.add_argument("--out", required=True)
    config.add_argument("--partition-report")

    table = commands.add_parser("table", help="tables of both levels, failing when a run beats the virus")
    table.add_argument("--spans", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("--idle", action="store_true", help=f"take the virus from its {IDLE} runs")

    args = parser.parse_args()
    global suffix
    suffix = GRADES[args.grade]
    if args.command == "spans":
        write_spans(args)
    elif args.command == "config":
        if args.level == TOP and not args.partition_report:
            parser.error("the top needs --partition-report")
        write_config(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
