#!/usr/bin/env python3
"""Write the testbench's case files into tests/cases/ from the model."""

import argparse
import itertools
import sys
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import casefile, ecmodel, signals
from model.checks import Checker
from model.ecmodel import (ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1, ADDR_BOUND_FIXED, ADDR_CONTROL, ADDR_DELTA_CFG,
                           ADDR_ID, ADDR_INIT_DONE, ADDR_NOISE_CFG, ADDR_RAM_ADDR, ADDR_RAM_DATA0, ADDR_STATUS,
                           ADDR_STATUS_CLEAR, KIND_READ, KIND_REF, KIND_RX, KIND_WRITE, LINES, PARTITIONS,
                           RELEASE_1_0, RELEASE_1_1, RELEASE_1_2, RELEASE_1_3, STATUS_DEFINED, StimEvent)

FRAME = 256
LINE_SPACING = 8
RX_DELAY = 128
ALL_LINES = range(LINES)
UPD_LAT_RANGE = (16, 24, 32, 40, 48, 56, 64)
FAR_DB = 20
NOISE_DB = 40
CONVERGENCE_LINES = (0, 9, 18, 27)
CONVERGENCE_SAMPLES = 2000
CONVERGENCE_FILE = casefile.CASES / "convergence" / "echo.txt"
WINDOW_LAST = ecmodel.WINDOW_EDGES - 1
DEADLINE_DELAYS = (0, 3, 5, 6)
FIRST_LATE = 10
NOISE_FRAMES = 12
NOISE_GAPS = range(2, 8)
DEFERRED_GAP = 6

# Power workloads: 98 samples a line until every filter, update and window
# term holds data, then a steady window of 32 samples a line
FILL_FRAMES = ecmodel.TAPS + 2
STEADY_FRAMES = 32
WORKLOAD_FRAMES = FILL_FRAMES + STEADY_FRAMES

# traffic in flight after the last ref or rx of a frame, as the model's gap rule counts it
REF_BUSY = ecmodel.PASS_OFFSET + ecmodel.PASS_EDGES + ecmodel.Y_READY
RX_BUSY = ecmodel.UPD_LAT_MAX + ecmodel.ERROR_AT_SOLVER


class CaseFailure(Exception):
    pass


class CaseBuilder:
    def __init__(self, name, line_signals, revision=RELEASE_1_3):
        self.name = name
        self.signals = line_signals
        self.events = []
        self.previous_base = None
        self.busy_until = 0
        self.last_access = None
        self.accesses_since_frame = False
        self.marks = {}
        self.intents = []
        self.echo = {line: [] for line in ALL_LINES}
        self.exact_latency = False
        self.revision = revision
        self.aligned = False
        self.hold = 0

    # Register accesses

    def access(self, kind, address, data=0, mask=0xFFFF):
        if self.previous_base is None and self.last_access is None:
            edge = 0
        else:
            edge = self.busy_until + 16
            if self.last_access is not None:
                edge = max(edge, self.last_access + ecmodel.REGISTER_SPACING)
        event = StimEvent(edge, kind, address, mask if kind == KIND_READ else 0, data if kind == KIND_WRITE else None)
        self.events.append(event)
        self.last_access = edge
        self.accesses_since_frame = True
        return event

    def write(self, address, data):
        return self.access(KIND_WRITE, address, data)

    def read(self, address, mask=0xFFFF):
        return self.access(KIND_READ, address, mask=mask)

    def read_status(self):
        return self.read(ADDR_STATUS, STATUS_DEFINED)

    def read_ram_word(self, ram, index):
        self.write(ADDR_RAM_ADDR, (ram << 8) | index)
        return [self.read(ADDR_RAM_DATA0 + part) for part in range(4)]

    # Hold writes of release 1.1, in a gap or at a chosen edge in traffic

    def write_hold(self, lines, held, edge=None):
        for line in lines:
            self.hold = self.hold | (1 << line) if held else self.hold & ~(1 << line)
        for address, shift in ((ADDR_ADAPT_HOLD0, 0), (ADDR_ADAPT_HOLD1, 16)):
            if not any(shift <= line < shift + 16 for line in lines):
                continue
            value = self.hold >> shift & 0xFFFF
            if edge is None:
                self.write(address, value)
            else:
                self.events.append(StimEvent(edge, KIND_WRITE, address, 0, value))
                self.last_access = edge if self.last_access is None else max(self.last_access, edge)
                edge += ecmodel.REGISTER_SPACING

    # Traffic

    def next_base(self):
        if self.previous_base is None and self.last_access is None:
            return 0
        if not self.accesses_since_frame:
            return self.previous_base + FRAME
        earliest = max(self.busy_until + ecmodel.TRAFFIC_GAP, self.last_access + ecmodel.REGISTER_SPACING)
        return -(-earliest // FRAME) * FRAME

    def frame(self, lines=ALL_LINES, skip_ref=(), skip_rx=(), ref_shift=None, rx_shift=None, extra_rx=(),
              extra_ref=()):
        base = self.next_base()
        ref_shift = ref_shift or {}
        rx_shift = rx_shift or {}
        received = {}
        for line in lines:
            x, d, echo = self.signals[line].step()
            received[line] = d
            self.echo[line].append(echo)
            if line not in skip_ref:
                self.add(base + LINE_SPACING * line + ref_shift.get(line, 0), KIND_REF, line, x & 0xFFF)
            if line not in skip_rx:
                self.add(base + RX_DELAY + LINE_SPACING * line + rx_shift.get(line, 0), KIND_RX, line, d & 0x3FFF)
        for line, offset in extra_rx:
            self.add(base + offset, KIND_RX, line, received[line] & 0x3FFF)
        for line, offset, x in extra_ref:
            self.add(base + offset, KIND_REF, line, x & 0xFFF)
        self.previous_base = base
        self.accesses_since_frame = False
        return base

    def frames(self, count, **edits):
        return [self.frame(**edits) for _ in range(count)]

    def add(self, edge, kind, line, data):
        self.events.append(StimEvent(edge, kind, line, 0, data))
        busy = REF_BUSY if kind == KIND_REF else RX_BUSY
        self.busy_until = max(self.busy_until, edge + busy)

    def mark(self, name):
        self.marks[name] = self.next_base()

    def intent(self, text, test):
        self.intents.append((text, test))

    def end_edge(self):
        last = max([self.busy_until] + [event.edge + ecmodel.REGISTER_SPACING for event in self.events
                                        if event.kind in (KIND_WRITE, KIND_READ)])
        return last + 16

    def ordered(self):
        return sorted(self.events, key=lambda event: event.edge)


def simulate(events, upd_lat, checker=None, revision=RELEASE_1_3, aligned=False):
    return ecmodel.run(events, upd_lat=upd_lat, checker=checker, revision=revision, aligned=aligned)


class LostNoiseWrite(ecmodel.Model):
    """Release 1.0 with the noise write of chosen error messages lost, so the line keeps its old word."""

    def __init__(self, upd_lat, lost_edges):
        super().__init__(upd_lat, revision=RELEASE_1_0)
        self.lost_edges = lost_edges

    def solve(self, edge, record):
        top = self.top
        kept = top.mean[record.line], top.bound[record.line]
        super().solve(edge, record)
        if record.rx_edge in self.lost_edges:
            top.mean[record.line], top.bound[record.line] = kept


def build(builder, upd_lat, out_dir=casefile.CASES, write=True, source=casefile.HEADER):
    events = builder.ordered()
    checker = Checker()
    result = simulate(events, upd_lat, checker, builder.revision, builder.aligned)
    checker.require("window", "delay", "det")

    reads = [event for event in events if event.kind == KIND_READ]
    for event, access in zip(reads, result.reads()):
        if access.value is None:
            raise CaseFailure(f"{builder.name}: read of 0x{event.a:02X} at edge {event.edge} has no defined value")
        event.c = access.value & event.b

    hazards = result.hazards()
    if hazards:
        raise CaseFailure(f"{builder.name}: " + "; ".join(hazards[:5]))

    # A case that tests the update deadline must sit on it, so one edge more of UPD_LAT has to change its cans
    others = [upd_lat + 1] if builder.exact_latency else sorted(set(UPD_LAT_RANGE) - {upd_lat})
    for other in others:
        variant = simulate(events, other, revision=builder.revision, aligned=builder.aligned)
        same_cans = [(c.rx_edge, c.line, c.update, c.data) for c in variant.cans] == \
                    [(c.rx_edge, c.line, c.update, c.data) for c in result.cans]
        same_reads = [a.value for a in variant.reads()] == [a.value for a in result.reads()]
        if builder.exact_latency and same_cans:
            raise CaseFailure(f"{builder.name}: result does not change with UPD_LAT = {other}")
        if not builder.exact_latency and (not (same_cans and same_reads) or variant.hazards()):
            raise CaseFailure(f"{builder.name}: result changes with UPD_LAT = {other}")

    for text, test in builder.intents:
        if not test(result):
            raise CaseFailure(f"{builder.name}: {text}")

    end = builder.end_edge()
    if write:
        casefile.write_stim(out_dir / f"{builder.name}.stim.hex", events, end, builder.revision, builder.aligned, source,
                            ecmodel.CORE_PERIOD_PS)
        casefile.write_exp(out_dir / f"{builder.name}.exp.hex", result.cans, builder.revision, builder.aligned, source,
                           ecmodel.CORE_PERIOD_PS)
    flags = sum(can.update for can in result.cans)
    print(f"{builder.name:12s} edges {end:6d}  events {len(events):5d}  cans {len(result.cans):5d}  "
          f"updates {flags:5d}  reads {len(reads):3d}  checks {sum(checker.counts.values())}")
    return result


# Line signals

def echo_line(line, scale=1.0):
    rng = signals.generator("echo", line)
    loss = rng.uniform(10.0, 20.0)
    path = signals.decaying_path(rng, loss)
    reference = signals.pam_reference(signals.generator("echo-reference", line), scale)
    return signals.LineSignal(signals.generator("echo-far", line), reference, path, FAR_DB, NOISE_DB,
                              reference_power=signals.PAM_POWER * scale * scale)


def echo_lines(scale=1.0):
    return {line: echo_line(line, scale) for line in ALL_LINES}


def errors_between(result, start, stop=None, skip_first=False):
    """Error records with rx edges in [start, stop), optionally without each line's first."""
    chosen = []
    seen = set()
    for error in result.errors:
        if error.rx_edge < start or (stop is not None and error.rx_edge >= stop):
            continue
        if skip_first and error.line not in seen:
            seen.add(error.line)
            continue
        chosen.append(error)
    return chosen


def status_reads(result):
    return [access.value for access in result.reads() if access.address == ADDR_STATUS]


# Cases

def virus():
    lines = {line: signals.LineSignal(signals.generator("virus", line),
                                      signals.uniform_reference(signals.generator("virus-reference", line)),
                                      received=signals.uniform_received(signals.generator("virus-received", line)))
             for line in ALL_LINES}
    case = CaseBuilder("virus", lines, RELEASE_1_0)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(WORKLOAD_FRAMES)
    case.read_status()
    case.intent("every line updates every sample",
                lambda result: all(can.update for can in result.cans) and len(result.cans) == WORKLOAD_FRAMES * LINES)
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case


def traffic():
    case = CaseBuilder("traffic", echo_lines(), RELEASE_1_0)
    case.frames(WORKLOAD_FRAMES)
    case.read_status()
    case.read(ADDR_INIT_DONE, 0x001F)
    case.read(ADDR_ID)
    case.read(ADDR_NOISE_CFG, ecmodel.REGISTER_FIELDS[ADDR_NOISE_CFG])
    for index in (0, 1, 42, 43):
        case.read_ram_word(0, index)
    case.read_ram_word(1, 21)
    case.intent("one can per line and frame", lambda result: len(result.cans) == WORKLOAD_FRAMES * LINES)
    case.intent("no protocol error at the full rate", lambda result: status_reads(result) == [0x0001])
    return case


def impulse():
    lines = {}
    for line in ALL_LINES:
        rng = signals.generator("impulse", line)
        reference = signals.scripted_reference(
            (x for x, _ in zip(signals.pam_reference(signals.generator("impulse-reference", line)), range(40))),
            iter([signals.FULL_SCALE] + [0] * (ecmodel.TAPS + 1)))
        lines[line] = signals.LineSignal(rng, reference, signals.decaying_path(rng, 12.0), noise_db=NOISE_DB)
    case = CaseBuilder("impulse", lines, RELEASE_1_0)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(40)
    case.write(ADDR_BOUND_FIXED, 0xFFFF)
    case.mark("impulse")
    case.frames(ecmodel.TAPS + 2)

    def quiet_after_first(result):
        later = errors_between(result, case.marks["impulse"], skip_first=True)
        return len(later) == (ecmodel.TAPS + 1) * LINES and not any(error.flag for error in later)

    def coefficients_nonzero(result):
        return all(any(partition.coefficients[slot]) for partition in result.partitions for slot in range(8))

    case.intent("only the first sample after the gap updates", quiet_after_first)
    case.intent("every line has nonzero coefficients", coefficients_nonzero)
    return case


def correlated_kind(line):
    return (line + line // PARTITIONS) % 3


def correlated():
    lines = {}
    for line in ALL_LINES:
        rng = signals.generator("correlated", line)
        kind = correlated_kind(line)
        if kind == 0:
            reference = signals.constant_reference()
        elif kind == 1:
            reference = signals.alternating_reference()
        else:
            reference = signals.pam_reference(signals.generator("correlated-reference", line))
        lines[line] = signals.LineSignal(rng, reference, signals.decaying_path(rng, 12.0), noise_db=NOISE_DB,
                                         reference_power=signals.FULL_SCALE ** 2 if kind < 2 else signals.PAM_POWER)
    case = CaseBuilder("correlated", lines, RELEASE_1_0)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(160)
    case.read_status()
    for line in (0, 1, 2, 27):
        case.read_ram_word(0, 2 * line)
        case.read_ram_word(0, 2 * line + 1)
    case.read_ram_word(1, 1)
    case.intent("no coefficient saturates", lambda result: not any(record.saturated for record in result.passes))
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case


def neighbour_updates(line):
    return (line // PARTITIONS + line % PARTITIONS) % 2 == 0


def neighbours():
    lines = {}
    for line in ALL_LINES:
        rng = signals.generator("neighbours", line)
        reference = signals.pam_reference(signals.generator("neighbours-reference", line))
        if neighbour_updates(line):
            lines[line] = signals.LineSignal(rng, reference, signals.decaying_path(rng, 10.0), noise_db=NOISE_DB)
        else:
            lines[line] = signals.LineSignal(rng, reference, received=signals.constant_reference(0))
    case = CaseBuilder("neighbours", lines, RELEASE_1_0)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(32)
    case.read_status()

    def alternating(result):
        for line in ALL_LINES:
            updates = [can.update for can in result.cans if can.line == line]
            if len(updates) != 32:
                return False
            if neighbour_updates(line) and sum(updates) < 30:
                return False
            if not neighbour_updates(line) and any(updates):
                return False
        return True

    case.intent("echo lines update at least 30 of 32 samples and quiet lines never", alternating)
    return case


def protocol():
    case = CaseBuilder("protocol", echo_lines(), RELEASE_1_0)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)

    # arming, with an rx for line 31 before its slot is armed
    case.frame(extra_rx=[(31, 4)])
    case.frames(2)
    case.read_status()
    case.read(ADDR_INIT_DONE, 0x001F)
    case.read(ADDR_ID)

    # reference 31 edges early
    case.frame(ref_shift={5: -31}, skip_rx={5})
    case.frames(2)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    # idle line
    idle = [line for line in ALL_LINES if line != 9]
    case.frames(4, lines=idle)
    case.frames(2)
    case.read_status()

    # dropped, late and too late rx, the last in u_part0 and u_part3
    case.frame(skip_rx={2, 4}, rx_shift={12: 60, 20: 124, 23: 124})
    case.frame(skip_rx={20, 23})
    case.frames(2)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    # second rx for one sample
    case.frame(extra_rx=[(13, RX_DELAY + LINE_SPACING * 13 + 20)])
    case.frames(1)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    # out-of-turn reference in u_part2
    case.frame(extra_ref=[(10, LINE_SPACING * 2 + 4, 0x123)])
    case.frames(1)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    # Slot 3 takes the last edge of its window, so its pass starts one edge after slot 4's reference
    # arrives on the first edge of the next window. Slot 3 is then still waiting, so slot 4 is dropped
    # in every partition (specification, Reference windows), and its received samples find no fresh y.
    case.mark("last_edge")
    case.frame(ref_shift={line: WINDOW_LAST for line in range(12, 16)})
    case.frames(2)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    # Slot 5 comes 30 edges late, so its pass starts on the edge at which slot 6 arrives on time, and
    # both are accepted in every partition
    case.mark("thirty")
    case.frame(ref_shift={line: WINDOW_LAST - 1 for line in range(20, 24)})
    case.frames(2)
    case.read_status()

    # Line 31 comes 31 edges late, so line 3 of the next frame still finds it waiting. Line 3 is
    # dropped, and its received sample with it, in u_part3 alone.
    case.mark("thirty_one")
    case.frame(ref_shift={31: WINDOW_LAST})
    case.frames(2)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    def section(records, start, stop):
        return [line for edge, line in records if case.marks[start] <= edge < case.marks.get(stop, 1 << 30)]

    def dropped_from(result, start, stop=None):
        return section(result.refs_dropped, start, stop)

    def section_cans(result, start, stop=None):
        return section([(can.rx_edge, can.line) for can in result.cans], start, stop)

    def thirty_accepted(result):
        return not dropped_from(result, "thirty", "thirty_one") and \
            len(section_cans(result, "thirty", "thirty_one")) == 3 * LINES

    def thirty_one_drops(result):
        return dropped_from(result, "thirty_one") == [3] and section(result.rx_dropped, "thirty_one", None) == [3] and \
            len(section_cans(result, "thirty_one")) == 3 * LINES - 1

    expected = [0x0001, 0x0021, 0x0001, 0x0001, 0x9001, 0x0001, 0x0201, 0x0001, 0x0041, 0x0001, 0x0FF1, 0x0001,
                0x0001, 0x0881, 0x0001]
    case.intent(f"STATUS reads {[hex(v) for v in expected]}", lambda result: status_reads(result) == expected)
    case.intent("the unarmed rx is discarded silently", lambda result: [line for _, line in result.discarded] == [31])
    case.intent("slot 4 is dropped one edge before the pass of slot 3 starts",
                lambda result: dropped_from(result, "last_edge")[:4] == [16, 17, 18, 19])
    case.intent("slot 5 30 edges late and slot 6 on time are both accepted, and every line gives its cans",
                thirty_accepted)
    case.intent("after line 31 31 edges late, line 3 alone loses its reference and its sample", thirty_one_drops)
    return case


def bounds():
    lines = {}
    for line in ALL_LINES:
        rng = signals.generator("bounds", line)
        reference = signals.pam_reference(signals.generator("bounds-reference", line))
        path = signals.single_tap_path((5 * line + 3) % ecmodel.TAPS, 10.0)
        lines[line] = signals.LineSignal(rng, reference, path, FAR_DB, NOISE_DB)
    case = CaseBuilder("bounds", lines, RELEASE_1_0)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(24)
    case.write(ADDR_BOUND_FIXED, 300)
    case.mark("raised")
    case.frames(24)
    case.write(ADDR_BOUND_FIXED, 0xFFFF)
    case.mark("high")
    case.frames(84)
    case.write(ADDR_CONTROL, 0)
    case.mark("released")
    case.frames(24)
    case.read_status()
    case.read_ram_word(1, 7)

    def bound_change(result):
        raised = errors_between(result, case.marks["raised"], case.marks["high"])
        later = errors_between(result, case.marks["raised"], case.marks["high"], skip_first=True)
        first = [error for error in raised if error not in later]
        return all(error.bound == 0 for error in first) and all(error.bound == 300 for error in later)

    def held(result):
        errors = errors_between(result, case.marks["high"], case.marks["released"], skip_first=True)
        return not any(error.flag for error in errors)

    def resumed(result):
        errors = errors_between(result, case.marks["released"])
        return all(any(error.flag for error in errors if error.line == line) for line in ALL_LINES)

    case.intent("the first rx after the change compares with 0, later ones with 300", bound_change)
    case.intent("no update while the bound is fixed high", held)
    case.intent("every line updates again after the release", resumed)
    return case


def deadline():
    # The received sample of each line comes UPD_LAT + 1 edges before the next pass of that line
    # reads the store, the last edge at which its step is still applied (specification, Fixed
    # latencies). Each partition runs its references a few edges late, so the error messages reach
    # the solver on four phases of the 8-edge grid, the closest two edges apart.
    upd_lat = ecmodel.load_upd_lat(warn=False)
    delay = {line: DEADLINE_DELAYS[line % PARTITIONS] for line in ALL_LINES}
    in_time = {line: FRAME + delay[line] + ecmodel.PASS_OFFSET - upd_lat - 1 - RX_DELAY for line in ALL_LINES}
    part0_lines = [line for line in ALL_LINES if line % PARTITIONS == 0]
    too_late = {**in_time, **{line: in_time[line] + 1 for line in part0_lines}}
    other_lines = [line for line in ALL_LINES if line not in part0_lines]
    in_time_edges = set()
    late_edges = set()

    def received(base, shifts, lines):
        return {base + RX_DELAY + LINE_SPACING * line + shifts[line] for line in lines}

    case = CaseBuilder("deadline", echo_lines(), RELEASE_1_0)
    case.exact_latency = True
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(4, ref_shift=delay)
    for base in case.frames(12, ref_shift=delay, rx_shift=in_time):
        in_time_edges |= received(base, in_time, ALL_LINES)

    # One edge later in u_part0, the step lands on the edge of the read, so it waits and the pass after drops it
    base = case.frame(ref_shift=delay, rx_shift=too_late)
    late_edges |= received(base, too_late, part0_lines)
    in_time_edges |= received(base, too_late, other_lines)
    base = case.frame(ref_shift=delay, rx_shift=in_time, skip_rx=part0_lines)
    in_time_edges |= received(base, in_time, other_lines)
    for base in case.frames(4, ref_shift=delay, rx_shift=in_time):
        in_time_edges |= received(base, in_time, ALL_LINES)
    case.frame(ref_shift=delay, skip_rx=ALL_LINES)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)
    case.read_status()

    # Noise write-back with estimated bounds. Each odd line comes 2 to 7 edges after the even line
    # before it, rotating by frame, so error messages meet the solver at every spacing from 2 to 7.
    # One followed by another DEFERRED_GAP edges later has its noise write wait one cycle behind the
    # second one's RAM read.
    case.write(ADDR_CONTROL, 0)
    case.mark("estimated")
    for index in range(NOISE_FRAMES):
        case.frame(ref_shift=delay, rx_shift=pair_shifts(index))
    case.read_status()
    deferred = [2 * pair for pair in range(LINES // 2) if pair_gap(pair, NOISE_FRAMES - 1) == DEFERRED_GAP]
    for line in [0] + deferred:
        case.read_ram_word(1, line)

    # An error of exactly zero raises no flag and sends no step
    def applied_last(result):
        steps = [error for error in result.errors if error.rx_edge in in_time_edges]
        return len(steps) == len(in_time_edges) and \
            all(error.applied_at == error.rx_edge + upd_lat + 1 for error in steps if error.flag)

    def dropped_late(result):
        steps = [error for error in result.errors if error.rx_edge in late_edges]
        return len(steps) == len(late_edges) and all(error.flag and error.late_at for error in steps)

    def message_edges(result):
        return [error.rx_edge for error in errors_between(result, case.marks["estimated"])]

    def every_gap(result):
        edges = message_edges(result)
        gaps = [after - before for before, after in zip(edges, edges[1:])]
        return all(gaps.count(gap) >= LINES for gap in NOISE_GAPS)

    def deferred_write_seen(result):
        edges = message_edges(result)
        lost = {before for before, after in zip(edges, edges[1:]) if after - before == DEFERRED_GAP}
        variant = LostNoiseWrite(result.upd_lat, lost).run(case.ordered())
        later = [(can.rx_edge, can.update, can.data) for can in result.cans if can.rx_edge > min(lost)]
        return later != [(can.rx_edge, can.update, can.data) for can in variant.cans if can.rx_edge > min(lost)]

    case.intent("every step in time is applied by the pass one edge after it lands", applied_last)
    case.intent("every step on its pass's edge is dropped as late", dropped_late)
    case.intent("late_step of u_part0 alone, then no error with estimated bounds",
                lambda result: status_reads(result) == [0x1001, 0x0001, 0x0001])
    case.intent(f"error messages {NOISE_GAPS.start} to {NOISE_GAPS.stop - 1} edges apart, each spacing at least "
                f"{LINES} times", every_gap)
    case.intent(f"a lost noise write {DEFERRED_GAP} edges before the next message changes a later can",
                deferred_write_seen)
    return case


def pair_gap(pair, index):
    return NOISE_GAPS[(pair + index) % len(NOISE_GAPS)]


def pair_shifts(index):
    return {2 * pair + 1: pair_gap(pair, index) - LINE_SPACING for pair in range(LINES // 2)}


def post_reset():
    case = CaseBuilder("post_reset", echo_lines(scale=0.1), RELEASE_1_0)
    part1_lines = [line for line in ALL_LINES if line % PARTITIONS == 1]

    # The first reference of u_part1 after initialization comes 10 edges late and sets its grid. The
    # references that follow on time fall into the window before their own and are dropped, and
    # the later samples of line 1 find no fresh y.
    case.frame(ref_shift={1: FIRST_LATE})
    case.frames(2)
    case.read_status()
    case.write(ADDR_STATUS_CLEAR, 1)

    # u_part1 keeps the phase of its first reference from here on
    case.mark("shifted")
    shifted = {line: FIRST_LATE for line in part1_lines}
    case.frames(21, ref_shift=shifted, rx_shift=shifted)
    case.read_status()
    for index in (0, 1, 26, 27):
        case.read_ram_word(0, index)

    def early_drops(result):
        refs = result.refs_dropped
        return all(edge < case.marks["shifted"] for edge, _ in refs) and len(refs) == 3 * len(part1_lines) - 1 and \
            sorted({line for _, line in refs}) == part1_lines and [line for _, line in result.rx_dropped] == [1, 1]

    def shifted_cans(result):
        cans = [can.line for can in result.cans if can.rx_edge >= case.marks["shifted"]]
        return len(cans) == 21 * LINES

    case.intent("every on-time reference of u_part1 after its late first one is dropped", early_drops)
    case.intent("u_part1 runs on the late phase once the host keeps to it", shifted_cans)
    case.intent("STATUS reads 0x0221 and then 0x0001", lambda result: status_reads(result) == [0x0221, 0x0001])
    return case


# Release 1.1 cases

def rx_at(base, line):
    return base + RX_DELAY + LINE_SPACING * line


def can_words(result, lines=ALL_LINES):
    return [(can.rx_edge, can.line, can.update, can.data) for can in result.cans if can.line in lines]


def frame_of(bases, edge):
    return max(index for index, base in enumerate(bases) if base <= edge)


def applied_by_frame(result, bases, line):
    return {frame_of(bases, record.ref_edge): record.applied for record in result.passes if record.line == line}


def fetched_words(result):
    """Every RAM word fetched through the register port, as (ram, index, word)."""
    words = []
    ram_addr = 0
    parts = []
    for access in result.registers:
        if access.write and access.address == ADDR_RAM_ADDR:
            ram_addr = access.value
        elif not access.write and ADDR_RAM_DATA0 <= access.address <= ADDR_RAM_DATA0 + 3:
            parts.append(access.value)
            if len(parts) == 4:
                word = sum(part << (16 * index) for index, part in enumerate(parts))
                words.append((ram_addr >> 8 & 1, ram_addr & 0x3F, word))
                parts = []
    return words


def without_hold_writes(events):
    return [event for event in events if not (event.kind == KIND_WRITE and event.a in ecmodel.HOLD_ADDRESSES)]


class FlippedHold(ecmodel.Model):
    """Release 1.1 with the hold decision of one error message inverted."""

    def __init__(self, upd_lat, line, rx_edge):
        super().__init__(upd_lat, revision=RELEASE_1_1)
        self.flipped = (line, rx_edge)

    def held(self, record):
        return super().held(record) ^ int((record.line, record.rx_edge) == self.flipped)


HOLD_LEAD = 40

# Line: first held sample and first free one, by frame
HELD_FRAMES = {9: (16, 28), 22: (20, 32)}
HOLD_CASE_FRAMES = 45
NOISE_CHANGE_FRAME = 23


def hold():
    # Lines 9 and 22 are each held for twelve samples while every line adapts with estimated bounds.
    # Midway NOISE_CFG raises the bound multiple, which acts on the held lines too.
    case = CaseBuilder("hold", echo_lines(), RELEASE_1_1)
    bases = []
    for index in range(HOLD_CASE_FRAMES):
        if index == NOISE_CHANGE_FRAME:
            case.read(ADDR_ADAPT_HOLD0)
            case.read(ADDR_ADAPT_HOLD1)
            case.write(ADDR_NOISE_CFG, 0x0804)
            case.read_ram_word(1, 9)
        base = case.frame()
        bases.append(base)
        for line, (first, stop) in HELD_FRAMES.items():
            if index in (first, stop):
                case.write_hold([line], index == first, rx_at(base, line) - HOLD_LEAD)
    case.read(ADDR_ADAPT_HOLD0)
    case.read(ADDR_ADAPT_HOLD1)
    case.read_status()
    for line in HELD_FRAMES:
        case.read_ram_word(1, line)

    def line_errors(result, line, first, stop):
        return [error for error in result.errors
                if error.line == line and rx_at(bases[first], line) <= error.rx_edge < rx_at(bases[stop], line)]

    def taps_stop(result):
        for line, (first, stop) in HELD_FRAMES.items():
            passes = [record for record in result.passes if record.line == line]
            during = [record for record in passes if bases[first] + 256 <= record.ref_edge < bases[stop] + 256]
            after = [record for record in passes if record.ref_edge >= bases[stop] + 256]
            if len(during) != stop - first or any(record.applied for record in during) or \
                    not any(record.applied for record in after):
                return False
        return True

    def every_message_held(result):
        return all([error.rx_edge for error in result.errors if error.line == line and error.held] ==
                   [error.rx_edge for error in line_errors(result, line, first, stop)]
                   and len(line_errors(result, line, first, stop)) == stop - first
                   for line, (first, stop) in HELD_FRAMES.items())

    def means_kept(result):
        for line, (first, stop) in HELD_FRAMES.items():
            errors = line_errors(result, line, first, stop)
            if len({error.mean_next for error in errors}) != 1 or len({error.bound_next for error in errors}) != 2:
                return False
        return True

    def neighbours_undisturbed(result):
        variant = simulate(without_hold_writes(case.ordered()), result.upd_lat, revision=RELEASE_1_1)
        others = [line for line in ALL_LINES if line not in HELD_FRAMES]
        return can_words(variant, others) == can_words(result, others) and \
            all(can_words(variant, [line]) != can_words(result, [line]) for line in HELD_FRAMES)

    case.intent("lines 9 and 22 apply no step while held and adapt again after the clear", taps_stop)
    case.intent("exactly the samples between set and clear are held", every_message_held)
    case.intent("a held line keeps its mean, and its bound follows only the new multiple", means_kept)
    case.intent("every other line gives the cans of a run without the hold", neighbours_undisturbed)
    case.intent("ADAPT_HOLD reads 0x0200 and 0x0040 while held, then zero",
                lambda result: [access.value for access in result.reads() if access.address in ecmodel.HOLD_ADDRESSES]
                == [0x0200, 0x0040, 0x0000, 0x0000])
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case


NOISE_LINES = (0, 13, 22, 31)
HOLD_ALL_RELEASE_LEAD = 32


def hold_all():
    lines = {line: signals.LineSignal(signals.generator("hold-all", line),
                                      signals.uniform_reference(signals.generator("hold-all-reference", line)),
                                      received=signals.uniform_received(signals.generator("hold-all-received", line)))
             for line in ALL_LINES}
    case = CaseBuilder("hold_all", lines, RELEASE_1_1)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(8)
    for line in NOISE_LINES:
        case.read_ram_word(1, line)

    # Every line held, every sample flagged
    case.write_hold(ALL_LINES, True)
    case.mark("held")
    case.frames(8)
    for line in NOISE_LINES:
        case.read_ram_word(1, line)
    case.read(ADDR_ADAPT_HOLD0)
    case.read(ADDR_ADAPT_HOLD1)

    # The fixed bound, and its release with the restart of every mean, still act on held lines
    case.write(ADDR_BOUND_FIXED, 300)
    case.mark("bound")
    case.frames(4)
    case.write(ADDR_CONTROL, 0)
    case.mark("restart")
    case.frames(4)
    for line in NOISE_LINES:
        case.read_ram_word(1, line)

    # Both halves released in traffic, lines 0 to 15 first. ADAPT_HOLD1 is raised 32 edges before the sample of
    # line 16, so that it lands before that sample's read at either grade, and ADAPT_HOLD0 one spacing earlier.
    case.mark("released")
    base = case.frame()
    case.write_hold(ALL_LINES, False, rx_at(base, 16) - HOLD_ALL_RELEASE_LEAD - ecmodel.REGISTER_SPACING)
    case.frames(7)
    case.read_status()

    def no_step(result):
        passes = [record for record in result.passes
                  if case.marks["held"] + 256 <= record.ref_edge < case.marks["released"] + 256]
        return len(passes) == 16 * LINES and not any(record.applied for record in passes)

    # The first sample after the restart still compares with the fixed bound
    def all_flagged(result):
        errors = errors_between(result, case.marks["held"], case.marks["bound"]) + \
            errors_between(result, case.marks["restart"], case.marks["released"], skip_first=True)
        return len(errors) == 11 * LINES and all(error.flag for error in errors)

    def bound_acts(result):
        errors = errors_between(result, case.marks["bound"], case.marks["restart"], skip_first=True)
        return any(not error.flag for error in errors) and all(error.bound == 300 for error in errors)

    def means(result):
        words = [word for ram, _, word in fetched_words(result) if ram == 1]
        count = len(NOISE_LINES)
        before, during, restarted = words[:count], words[count:2 * count], words[2 * count:]
        return before == during and all(word & 0xFFFFFF for word in before) and not any(restarted)

    def resumed(result):
        passes = [record for record in result.passes if record.ref_edge >= case.marks["released"] + 512]
        return all(any(record.applied for record in passes if record.line == line) for line in ALL_LINES)

    case.intent("no pass applies a step while every line is held", no_step)
    case.intent("every sample is flagged while held with a zero bound, the bound of 300 aside", all_flagged)
    case.intent("a fixed bound of 300 clears the flag of small errors on held lines", bound_acts)
    case.intent("held means do not move, and the restart clears them", means)
    case.intent("every line adapts again after the release", resumed)
    case.intent("ADAPT_HOLD reads 0xFFFF twice",
                lambda result: [access.value for access in result.reads() if access.address in ecmodel.HOLD_ADDRESSES]
                == [0xFFFF, 0xFFFF])
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case


# Hold writes in each phase of one sample's update, as (phase, line, offset of the write from the rx edge).
# The core performs a write 11 to 16 edges after its edge at 7.5 ns (12 to 18 at 6.666 ns), so it lands before
# the read at R+5, in the solver (up to R+UPD_LAT), in the update store (up to the next pass start at R+132) or
# during that pass.
PARKED_EDGES = 200
HOLD_PHASES = (("before", 3, -HOLD_LEAD), ("solver", 12, 2), ("store", 17, 60), ("pass", 30, 130))
PHASE_SET_FRAME = 6
PHASE_CLEAR_FRAME = 13


def hold_phases():
    case = CaseBuilder("hold_phases", echo_lines(), RELEASE_1_1)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    bases = []
    writes = []
    while len(bases) < 21:
        base = case.frame()
        bases.append(base)
        for held, first in ((True, PHASE_SET_FRAME), (False, PHASE_CLEAR_FRAME)):
            index = len(bases) - 1 - first
            if 0 <= index < len(HOLD_PHASES):
                phase, line, offset = HOLD_PHASES[index]
                case.write_hold([line], held, rx_at(base, line) + offset)
                writes.append((phase, line, held, len(bases) - 1, rx_at(base, line) + offset))
    case.read(ADDR_ADAPT_HOLD0)
    case.read(ADDR_ADAPT_HOLD1)
    case.read_status()

    # The first held sample and the first free one, by frame, as the specification gives them
    def held_samples(phase, frame):
        return frame if phase == "before" else frame + 1

    def outcomes(result):
        for phase, line, _ in HOLD_PHASES:
            set_frame = next(frame for name, _, held, frame, _ in writes if name == phase and held)
            clear_frame = next(frame for name, _, held, frame, _ in writes if name == phase and not held)
            first_held = held_samples(phase, set_frame)
            first_free = held_samples(phase, clear_frame)
            applied = applied_by_frame(result, bases, line)
            for frame in range(1, len(bases)):
                if applied[frame] != (not first_held <= frame - 1 < first_free):
                    return False
        return True

    # At most one step is applied after a hold is set, by a pass that ends within PARKED_EDGES of the write
    def parked(result):
        for phase, line, held, _, edge in writes:
            if not held:
                continue
            performed = edge + ecmodel.HOLD_WRITE_FIRST
            cleared = next(other for name, _, still, _, other in writes if name == phase and not still)
            later = [record.edge for record in result.passes
                     if record.line == line and record.applied and performed <= record.edge < cleared]
            if len(later) > 1 or any(start + ecmodel.PASS_EDGES > performed + PARKED_EDGES for start in later):
                return False
        return True

    def each_decision_shows(result):
        for _, line, _, frame, _ in writes:
            for sample in (frame, frame + 1):
                variant = FlippedHold(result.upd_lat, line, rx_at(bases[sample], line)).run(case.ordered())
                if can_words(variant) == can_words(result):
                    return False
        return True

    case.intent("each write's line applies its last and first steps as the specification gives", outcomes)
    case.intent(f"at most one step follows a hold, applied within {PARKED_EDGES} edges of the write", parked)
    case.intent("the hold decision of either sample next to each write shows in the cans", each_decision_shows)
    case.intent("ADAPT_HOLD reads zero after every clear",
                lambda result: [access.value for access in result.reads() if access.address in ecmodel.HOLD_ADDRESSES]
                == [0x0000, 0x0000])
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case


# Hold writes at both ends of their timing window. At 7.5 ns a write raised at R-12 is performed at R-1 to R+4
# and holds (or frees) the sample received at R, and one raised at R-6 is performed at R+5 to R+10 and leaves
# that sample as it was. The received samples of the two lines move by -4 to 3 edges, so that the writes of
# each kind meet every phase of reg_clk against core_clk, counted in PHASE_BINS equal parts of its period.
# At 7.5 ns these are the 16 phases that the two clocks have.
EDGE_LINES = (5, 26)
EDGE_SHIFTS = range(-4, 4)
PHASE_BINS = 16
PHASE_TURNS = 64


def edge_offsets():
    """The raise edges, from R, of a hold write that decides the sample at R and of one that just misses it."""
    return ecmodel.HOLD_READ - 1 - ecmodel.HOLD_WRITE_LAST, ecmodel.HOLD_READ - ecmodel.HOLD_WRITE_FIRST


def reg_phase(edge):
    return edge * ecmodel.CORE_PERIOD_PS % ecmodel.REG_PERIOD_PS * PHASE_BINS // ecmodel.REG_PERIOD_PS


def hold_edges():
    case = CaseBuilder("hold_edges", echo_lines(), RELEASE_1_1)
    case.write(ADDR_CONTROL, 1)
    case.write(ADDR_BOUND_FIXED, 0)
    case.frames(4)
    offsets = edge_offsets()
    writes = []
    held = {line: False for line in EDGE_LINES}
    met = {offset: set() for offset in offsets}

    def write_at(line, offset, shift):
        base = case.frame(rx_shift={line: shift})
        received = rx_at(base, line) + shift
        held[line] = not held[line]
        case.write_hold([line], held[line], received + offset)
        writes.append((line, received, offset, held[line]))
        met[offset].add(reg_phase(received + offset))

    for line in EDGE_LINES:
        for index in range(2 * len(EDGE_SHIFTS)):
            write_at(line, offsets[index % 2], EDGE_SHIFTS[index // 2])

    # Near 6:1 the shifts above leave phases out, so more writes on the last line follow, each on the first
    # shift that meets a phase its kind has not met
    line = EDGE_LINES[-1]
    for turn in range(PHASE_TURNS):
        if all(len(found) == PHASE_BINS for found in met.values()):
            break
        offset = offsets[turn % 2]
        base = case.next_base()
        shifts = [shift for shift in EDGE_SHIFTS if reg_phase(rx_at(base, line) + shift + offset) not in met[offset]]
        if shifts:
            write_at(line, offset, shifts[0])
        else:
            case.frame()
    case.frames(2)
    case.read(ADDR_ADAPT_HOLD0)
    case.read(ADDR_ADAPT_HOLD1)
    case.read_status()

    def decisions(result):
        held_at = {(error.line, error.rx_edge): error.held for error in result.errors}
        return all(held_at[(line, received)] == (held if offset == offsets[0] else not held)
                   for line, received, offset, held in writes)

    def phases(result):
        found = [{reg_phase(received + offset) for _, received, offset, _ in writes if offset == kind}
                 for kind in offsets]
        return all(len(bins) == PHASE_BINS for bins in found)

    def each_decision_shows(result):
        return all(can_words(FlippedHold(result.upd_lat, line, received).run(case.ordered())) != can_words(result)
                   for line, received, _, _ in writes)

    case.intent(f"a write raised at R{offsets[0]} decides the sample at R, one raised at R{offsets[1]} the next one",
                decisions)
    case.intent(f"the writes of each kind meet all {PHASE_BINS} phases of the register clock", phases)
    case.intent("the hold decision of each sample at a write shows in the cans", each_decision_shows)
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case


# Release 1.2 cases

# Three lines, one in each of three partitions, whose received samples come 80 to 88 edges apart and far
# from every window message. Each tested message gets a settings write performed at a chosen offset from
# its start, and its line's later samples show what the message took.
SETTINGS_LINES = (0, 10, 21)
DELTA_OFFSETS = range(-1, 4)
SETTINGS_OFFSETS = range(-1, 6)
RX_SHIFT_LIMIT = 4
SETTINGS_RESET = {ADDR_CONTROL: 0, ADDR_BOUND_FIXED: 0, ADDR_NOISE_CFG: ecmodel.NOISE_CFG_RESET, ADDR_DELTA_CFG: 0}
SETTINGS_QUIET = 2
SETTINGS_ATTEMPTS = 8

# Bounds well below the typical error, so that most samples are flagged under either value and a changed
# bound shows in the next step
LOUD_LOW = 6000
SETTINGS_NOISE = (0x0104, 0x0201)
SETTINGS_BOUNDS = (100, 1500)


@dataclass
class TimedWrite:
    edge: int
    address: int
    old: int
    new: int
    line: int
    rx_edge: int
    offset: int


def loud_received(rng):
    while True:
        yield rng.choice((-1, 1)) * rng.randint(LOUD_LOW, signals.RX_LIMIT)


def settings_lines(correlated):
    lines = {}
    for line in SETTINGS_LINES:
        if not correlated:
            reference = signals.uniform_reference(signals.generator("settings-reference", line))
        elif line == 10:
            reference = signals.alternating_reference()
        else:
            reference = signals.constant_reference()
        received = loud_received(signals.generator("settings-received", line))
        lines[line] = signals.LineSignal(signals.generator("settings", line), reference, received=received)
    return lines


def place_write(nominal, offset, earliest):
    """Stim edge and rx shift that put a write's performed edge at offset from the start of a message."""
    target = nominal + ecmodel.MESSAGE_START + offset
    choices = []
    for edge in range(max(earliest, target - ecmodel.HOLD_WRITE_LAST - RX_SHIFT_LIMIT),
                      target - ecmodel.HOLD_WRITE_FIRST + RX_SHIFT_LIMIT + 1):
        shift = ecmodel.aligned_write_edge(edge) - offset - ecmodel.MESSAGE_START - nominal
        if abs(shift) <= RX_SHIFT_LIMIT:
            choices.append((abs(shift), edge, shift))
    return min(choices)[1:] if choices else None


def timed_writes(case, tests, shadow):
    """Frames of the settings lines with one write of tests, as (address, value, offset), at each message that can
    take one. A restart shows only through the noise mean, so a write of CONTROL from 1 to 0 goes to a line whose
    restart bit is clear, and the next write of CONTROL waits until that line's next message has started."""
    writes = []
    pending = list(tests)
    last_start = {line: None for line in SETTINGS_LINES}
    restart_written = None
    control_free = 0
    while pending:
        base = case.next_base()
        shifts = {}
        planned = []
        for line in SETTINGS_LINES:
            if not pending:
                break
            address, value, offset = pending[0]
            restarts = address == ADDR_CONTROL and shadow[address] & 1 and not value & 1
            if restarts and restart_written is not None and \
                    (last_start[line] is None or last_start[line] <= restart_written):
                continue
            earliest = 0 if case.last_access is None else case.last_access + ecmodel.SETTINGS_SPACING
            if address == ADDR_CONTROL:
                earliest = max(earliest, control_free)
            placed = place_write(rx_at(base, line), offset, earliest)
            if placed is None:
                continue
            edge, shift = placed
            shifts[line] = shift
            received = rx_at(base, line) + shift
            planned.append(TimedWrite(edge, address, shadow[address], value, line, received, offset))
            case.last_access = edge
            shadow[address] = value
            if restarts:
                restart_written = ecmodel.aligned_write_edge(edge)
                control_free = rx_at(base + FRAME, line) + ecmodel.MESSAGE_START + 1
            pending.pop(0)
        case.frame(lines=SETTINGS_LINES, rx_shift=shifts)
        for line in SETTINGS_LINES:
            last_start[line] = rx_at(base, line) + shifts.get(line, 0) + ecmodel.MESSAGE_START
        for write in planned:
            case.events.append(StimEvent(write.edge, KIND_WRITE, write.address, 0, write.new))
        writes += planned
    return writes


def split_fields(write):
    """The settings of a message that a write changes, as (name, old value, new value)."""
    if write.address == ADDR_DELTA_CFG:
        return [("delta_cfg", write.old, write.new), ("delta_cfg_c", write.old, write.new)]
    if write.address == ADDR_NOISE_CFG:
        return [("rate", write.old & 0xF, write.new & 0xF), ("mult", write.old & 0x3F00, write.new & 0x3F00)]
    if write.address == ADDR_CONTROL:
        if write.old & 1 and not write.new & 1:
            return [("control", write.old, write.new), ("restart", 0, 1)]
        return [("control", write.old, write.new)]
    return [("bound_fixed", write.old, write.new)]


def field_value(settings, name):
    if name == "delta_cfg_c":
        return settings.delta_cfg if settings.delta_cfg_c is None else settings.delta_cfg_c
    if name == "rate":
        return settings.noise_cfg & 0xF
    if name == "mult":
        return settings.noise_cfg & 0x3F00
    return getattr(settings, name)


class AlteredSettings(ecmodel.Model):
    """Release 1.2 with some settings of one message replaced, for example a mix of the old and new value. A
    restart that moves onto the message is no longer left for the line's next message, and one that moves off
    it is left for that message."""

    def __init__(self, upd_lat, target, values, revision):
        super().__init__(upd_lat, revision=revision, aligned=True)
        self.target = target
        self.values = values
        self.taken_early = None
        self.left = None

    def message_settings(self, record):
        settings = super().message_settings(record)
        if (record.line, record.rx_edge) != self.target:
            return settings
        restart = settings.restart
        for name, value in self.values.items():
            if name == "rate":
                settings.noise_cfg = settings.noise_cfg & ~0xF | value
            elif name == "mult":
                settings.noise_cfg = settings.noise_cfg & ~0x3F00 | value
            else:
                setattr(settings, name, value)
        if settings.restart and not restart:
            self.taken_early = record.line
        if restart and not settings.restart:
            self.left = record.line
        return settings

    def solve(self, edge, record):
        super().solve(edge, record)
        if self.left == record.line:
            self.top.restart[record.line] = 1
            self.left = None

    def register(self, edge, event):
        super().register(edge, event)
        if self.taken_early is not None and event.a == ADDR_CONTROL and self.top.restart[self.taken_early]:
            self.top.restart[self.taken_early] = 0
            self.taken_early = None


def expected_side(write):
    return 1 if write.offset < 0 else 0


def message_of(result, write):
    return next(error for error in result.errors if (error.line, error.rx_edge) == (write.line, write.rx_edge))


def takes_one_side(result, writes):
    for write in writes:
        settings = message_of(result, write).settings
        if any(field_value(settings, name) != values[expected_side(write)]
               for name, *values in split_fields(write)):
            return False
    return True


def outcome_shows(events, result, write):
    """Whether every other value of the settings that a write changes, and every mix of old and new, changes the
    cans when the write's message takes it."""
    fields = split_fields(write)
    for sides in itertools.product((0, 1), repeat=len(fields)):
        if all(side == expected_side(write) for side in sides):
            continue
        values = {name: values[side] for (name, *values), side in zip(fields, sides)}
        variant = AlteredSettings(result.upd_lat, (write.line, write.rx_edge), values, result.revision).run(events)
        if can_words(variant) == can_words(result):
            return False
    return True


def shown_tests(case, writes, result):
    events = case.ordered()
    return {(write.address, write.new, write.offset) for write in writes if outcome_shows(events, result, write)}


def covers_offsets(writes, address, offsets):
    directions = {}
    for write in writes:
        if write.address == address:
            directions.setdefault((write.old, write.new), set()).add(write.offset)
    return len(directions) == 2 and all(found == set(offsets) for found in directions.values())


def settings_writes(name, phases, correlated):
    case = CaseBuilder(name, settings_lines(correlated), RELEASE_1_2)
    case.aligned = True
    shadow = dict(SETTINGS_RESET)
    writes = []
    for setup, tests in phases:
        for address, value in setup:
            case.write(address, value)
            shadow[address] = value
        case.frames(SETTINGS_QUIET, lines=SETTINGS_LINES)
        writes += timed_writes(case, tests, shadow)
    case.frames(SETTINGS_QUIET, lines=SETTINGS_LINES)
    case.read_status()
    return case, writes


def settings_case(name, phases, correlated=False):
    """A case with each phase's setup written in a gap and its tests, as pairs of writes that leave the register
    as they found it, each performed at an offset from the start of a message. A test whose message shows no
    difference at the ports is repeated at the end of its phase."""
    upd_lat = ecmodel.load_upd_lat(warn=False)
    repeats = [[] for _ in phases]
    for _ in range(SETTINGS_ATTEMPTS):
        case, writes = settings_writes(name, [(setup, tests + more) for (setup, tests), more in zip(phases, repeats)],
                                       correlated)
        result = simulate(case.ordered(), upd_lat, revision=case.revision, aligned=True)
        shown = shown_tests(case, writes, result)
        missing = False
        for (_, tests), more in zip(phases, repeats):
            for pair in zip(tests[::2], tests[1::2]):
                if not set(pair) <= shown:
                    more += pair
                    missing = True
        if not missing:
            break
    every_test = {test for _, tests in phases for test in tests}
    case.intent("each tested message takes the old settings, or the new ones for a write performed the edge before "
                "it starts", lambda result: takes_one_side(result, writes))
    case.intent("at each offset, each way, a write whose message shows every other value and every mix at the ports",
                lambda result: every_test <= shown_tests(case, writes, result))
    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
    return case, writes


def paired(address, values, offsets):
    return [(address, value, offset) for offset in offsets for value in values]


def delta_edges():
    # d alternates between 2^23 and 2^16 on a constant or alternating full-scale reference, where a step
    # with a and c from different values of d is far from either
    tests = paired(ADDR_DELTA_CFG, (7, 0), DELTA_OFFSETS)
    case, writes = settings_case("delta_edges", [([(ADDR_CONTROL, 1), (ADDR_BOUND_FIXED, 0)], tests)],
                                 correlated=True)
    case.intent(f"DELTA_CFG written both ways at offsets {DELTA_OFFSETS.start} to {DELTA_OFFSETS.stop - 1}",
                lambda result: covers_offsets(writes, ADDR_DELTA_CFG, DELTA_OFFSETS))
    case.intent("every tested message is flagged", lambda result: all(message_of(result, write).flag
                                                                      for write in writes))
    return case


def settings_edges():
    # NOISE_CFG with both k and mult changing under an estimated bound, then CONTROL released and fixed again,
    # then BOUND_FIXED under a fixed bound
    phases = [([(ADDR_NOISE_CFG, SETTINGS_NOISE[0]), (ADDR_BOUND_FIXED, SETTINGS_BOUNDS[0])],
               paired(ADDR_NOISE_CFG, SETTINGS_NOISE[::-1], SETTINGS_OFFSETS)),
              ([], paired(ADDR_CONTROL, (1, 0), SETTINGS_OFFSETS)),
              ([(ADDR_CONTROL, 1)], paired(ADDR_BOUND_FIXED, SETTINGS_BOUNDS[::-1], SETTINGS_OFFSETS))]
    case, writes = settings_case("settings_edges", phases)
    for address in (ADDR_NOISE_CFG, ADDR_CONTROL, ADDR_BOUND_FIXED):
        case.intent(f"0x{address:02X} written both ways at offsets {SETTINGS_OFFSETS.start} to "
                    f"{SETTINGS_OFFSETS.stop - 1}",
                    lambda result, address=address: covers_offsets(writes, address, SETTINGS_OFFSETS))
    return case


CASES = (virus, traffic, impulse, correlated, neighbours, protocol, bounds, deadline, post_reset)
HOLD_CASES = (hold, hold_all, hold_phases, hold_edges)
SETTINGS_CASES = (delta_edges, settings_edges)


# Convergence data

def convergence_rows():
    rows = []
    for line in CONVERGENCE_LINES:
        signal = echo_line(line)
        for index in range(CONVERGENCE_SAMPLES):
            x, d, echo = signal.step()
            rows.append((line, index, x, d, echo))
    return rows


def write_convergence(path=CONVERGENCE_FILE):
    path.parent.mkdir(parents=True, exist_ok=True)
    text = [casefile.HEADER,
            f"// lines {' '.join(map(str, CONVERGENCE_LINES))}, {CONVERGENCE_SAMPLES} samples each, "
            f"far end {FAR_DB} dB and noise {NOISE_DB} dB below the echo",
            "// line sample x d echo"]
    text += [" ".join(map(str, row)) for row in convergence_rows()]
    path.write_text("\n".join(text) + "\n")


def check_traffic_prefix(traffic_result, rows):
    """The traffic case must be the start of the convergence run, line for line."""
    for line in CONVERGENCE_LINES:
        stim = [event.c for event in traffic_result.stim if event.kind == KIND_RX and event.a == line]
        expected = [row[3] for row in rows if row[0] == line][:len(stim)]
        if len(stim) > CONVERGENCE_SAMPLES or [ecmodel.signed(value, 14) for value in stim] != expected:
            raise CaseFailure(f"traffic line {line} is not the start of the convergence data")


def period_option(parser):
    parser.add_argument("--period-ns", type=float, default=ecmodel.STANDARD_PERIOD_PS / 1000,
                        help="core_clk period that the cases are made for (default: 7.5)")


def take_period(args):
    """Set the model to the period of the command line, and the output folder to that period's by default."""
    period_ps = round(args.period_ns * 1000)
    ecmodel.use_core_period(period_ps)
    if args.out is None:
        args.out = casefile.folder(period_ps)
    print(f"core_clk period {ecmodel.period_name(period_ps)}, case folder {args.out}")
    return period_ps


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, help="folder for the case files (default: the period's folder)")
    period_option(parser)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args(argv)
    period_ps = take_period(args)

    makers = {make.__name__: make for make in CASES + HOLD_CASES + SETTINGS_CASES}
    unknown = [name for name in args.names if name not in makers]
    if unknown:
        raise CaseFailure(f"no case named {', '.join(unknown)}")

    upd_lat = ecmodel.load_upd_lat()
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"UPD_LAT {upd_lat}")
    results = {}
    for name in args.names or makers:
        case = makers[name]()
        results[case.name] = build(case, upd_lat, out_dir=args.out)

    # The convergence data goes with the whole standard set, and traffic is its start
    if not args.names and period_ps == ecmodel.STANDARD_PERIOD_PS:
        write_convergence(args.out / "convergence" / "echo.txt")
        print(f"convergence data in {args.out / 'convergence' / 'echo.txt'}")
    if "traffic" in results:
        check_traffic_prefix(results["traffic"], convergence_rows())


if __name__ == "__main__":
    try:
        main()
    except CaseFailure as failure:
        sys.exit(f"error: {failure}")
