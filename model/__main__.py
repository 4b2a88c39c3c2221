"""Replay case files through the model and compare them with their exp files and read values."""

import argparse
import sys
from pathlib import Path

from . import casefile, ecmodel
from .checks import Checker


def case_paths(names):
    if not names:
        folders = [casefile.CASES] + [casefile.CASES / name for name in casefile.PERIOD_FOLDERS.values()]
        return [path for folder in folders for path in sorted(folder.glob("*.stim.hex"))]
    paths = []
    for name in names:
        path = Path(name)
        if not path.exists():
            path = casefile.CASES / f"{name}.stim.hex"
        paths.append(path)
    return paths


def replay(stim_path, upd_lat=None, trace=None):
    """Run one case at the period it was made for and return a list of problems (empty when the case matches
    the model)."""
    events = casefile.read_stim(stim_path)
    checker = Checker()
    ecmodel.use_core_period(casefile.read_period(stim_path))
    try:
        result = ecmodel.run(events, upd_lat=upd_lat, checker=checker, trace=trace,
                             revision=casefile.read_release(stim_path), aligned=casefile.read_aligned(stim_path))
    finally:
        ecmodel.use_core_period(ecmodel.STANDARD_PERIOD_PS)
    exp_path = Path(str(stim_path).replace(".stim.hex", ".exp.hex"))
    problems = casefile.compare_cans(casefile.read_exp(exp_path), result.cans)
    for access in result.mismatches():
        value = "unknown" if access.value is None else f"0x{access.value:04X}"
        problems.append(f"read of 0x{access.address:02X} at edge {access.edge}: "
                        f"model gives {value}, file expects 0x{access.expected:04X} under mask 0x{access.mask:04X}")
    problems += result.hazards()
    return problems, result, checker


def print_state(result):
    top = result.top
    print(f"STATUS 0x{result.status():04X}")
    print("line      r00         r01         r11        mean   bound  taps != 0  largest tap")
    for line in range(ecmodel.LINES):
        weights = result.partitions[line % ecmodel.PARTITIONS].coefficients[line // ecmodel.PARTITIONS]
        print(f"{line:4d} {top.r00[line]:11d} {top.r01[line]:11d} {top.r11[line]:11d} {top.mean[line]:9d} "
              f"{top.bound[line]:6d} {sum(1 for w in weights if w):10d} {max(weights, key=abs):12d}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("cases", nargs="*", help="case names or stim files (default: every case in tests/cases)")
    parser.add_argument("--upd-lat", type=int, help="update latency in edges (default: from rtl/ec_pkg.sv)")
    parser.add_argument("--trace", action="store_true", help="print every pass, error, step and register access")
    parser.add_argument("--state", action="store_true", help="print each line's final solver and filter state")
    args = parser.parse_args(argv)

    paths = case_paths(args.cases)
    if not paths:
        print(f"no cases found in {casefile.CASES}", file=sys.stderr)
        return 1
    upd_lat = ecmodel.load_upd_lat() if args.upd_lat is None else args.upd_lat
    trace = print if args.trace else None
    failed = 0
    for path in paths:
        problems, result, checker = replay(path, upd_lat, trace)
        shown = path.relative_to(casefile.CASES) if path.is_relative_to(casefile.CASES) else path
        name = str(shown).replace(".stim.hex", "")
        if args.state:
            print_state(result)
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"ok   {name}: {len(result.cans)} cans, {len(result.reads())} reads, "
                  f"{sum(checker.counts.values())} checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
