"""Echo return loss enhancement of the model on the synthetic echo data in tests/cases/convergence/."""

import argparse
import math
import sys

from . import casefile, ecmodel
from .ecmodel import ADDR_BOUND_FIXED, ADDR_CONTROL, KIND_REF, KIND_RX, KIND_WRITE, StimEvent

FRAME = 256
RX_DELAY = 128
MEASURED = 200
DATA = casefile.CASES / "convergence" / "echo.txt"


def read_rows(path=DATA):
    rows = {}
    for text in casefile.data_lines(path):
        line, index, x, d, echo = map(int, text.split())
        rows.setdefault(line, []).append((x, d, echo))
    return rows


def schedule(rows, fixed_bound):
    events = []
    start = 0
    if fixed_bound is not None:
        events.append(StimEvent(0, KIND_WRITE, ADDR_CONTROL, 0, 1))
        events.append(StimEvent(ecmodel.REGISTER_SPACING, KIND_WRITE, ADDR_BOUND_FIXED, 0, fixed_bound))
        start = 2 * FRAME
    samples = min(len(values) for values in rows.values())
    for index in range(samples):
        base = start + FRAME * index
        for line in sorted(rows):
            x, d, _ = rows[line][index]
            events.append(StimEvent(base + 8 * line, KIND_REF, line, 0, x & 0xFFF))
            events.append(StimEvent(base + RX_DELAY + 8 * line, KIND_RX, line, 0, d & 0x3FFF))
    return sorted(events, key=lambda event: event.edge)


def erle(echo, estimate):
    echo_power = sum(value * value for value in echo)
    residual_power = sum((value - y) ** 2 for value, y in zip(echo, estimate))
    return 10 * math.log10(echo_power / max(residual_power, 1e-9))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.convergence")
    parser.add_argument("--data", default=str(DATA))
    args = parser.parse_args(argv)

    rows = read_rows(args.data)
    if not rows:
        print(f"no convergence data in {args.data}", file=sys.stderr)
        return 1
    for label, fixed_bound in (("estimated", None), ("fixed0", 0)):
        result = ecmodel.run(schedule(rows, fixed_bound), upd_lat=ecmodel.load_upd_lat(warn=False))
        figures = []
        for line in sorted(rows):
            echo = [echo for _, _, echo in rows[line]][-MEASURED:]
            estimate = result.y_by_line[line][-MEASURED:]
            updates = sum(can.update for can in result.cans if can.line == line)
            echo_db = 10 * math.log10(sum(value * value for value in echo) / len(echo) / sum(
                x * x for x, _, _ in rows[line]) * len(rows[line]))
            figure = erle(echo, estimate)
            figures.append(figure)
            print(f"ERLE {figure:.1f} line {line} bound {label} echo {echo_db:.1f} dB "
                  f"updates {updates}/{len(rows[line])}")
        print(f"ERLE {sum(figures) / len(figures):.1f} mean bound {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
