"""Edge-aware, bit-exact model of gangkhar_ec and its four ec_partition instances.

The model replays the events of a stim file (references, received samples and
register accesses) in core_clk edge order. Each partition accepts references
by its 32-edge windows, runs one pass per accepted reference (store read,
coefficient update, filter) and forms the error when the received sample
arrives. The top's solver turns every error into an update message for the
partition's update store and keeps the correlation and noise words.
"""

import heapq
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# Sizes
LINES = 32
PARTITIONS = 4
SLOTS = 8

# Tap lanes per partition, as set in ec_partition
LANES = 3
TAPS = 32 * LANES
HISTORY_WORDS = 32
WINDOW_EDGES = 32

# Fixed latencies in core_clk edges at the top ports
REF_TO_PART = 2
PASS_OFFSET = 4
PASS_EDGES = 32
Y_READY = 44
RX_AT_PART = 2
RX_TO_CAN = 7
UPD_LAT_DEFAULT = 48
UPD_LAT_MAX = 64

# Model choices
#
# The interface fixes the edges above but not when the solver reads or writes
# its RAM words. We let a window message land at pass start + WINDOW_AT_SOLVER
# and an error message read its words at rx edge + ERROR_AT_SOLVER. A case
# whose result would depend on these two figures is reported as a hazard.
WINDOW_AT_SOLVER = 8
ERROR_AT_SOLVER = 8

# Release 1.1 takes a line's hold bit into the merged can stage at rx edge +
# HOLD_READ, so a hold write performed at an earlier edge holds that sample.
# The bench raises a register access at its stim edge, and the core performs it
# HOLD_WRITE_FIRST to HOLD_WRITE_LAST edges later, depending on the phase of
# reg_clk (see the register handshake below). Hold writes may land in traffic.
# A sample whose hold bit depends on where in that window its write lands is
# reported as a hazard.
HOLD_READ = 5

# Release 1.2 takes CONTROL, BOUND_FIXED, NOISE_CFG, DELTA_CFG and the line's
# restart bit once for each error message, at the edge at which the solver
# starts it, and a write performed at edge W reaches only messages started
# after W. The message of a sample received at R starts at R + MESSAGE_START
# unless it waits for the RAM. We take a window message to hold the RAM for
# its four cycles at most WINDOW_REACH edges after its pass start (it lands by
# start + 12, as the order rule in Result.hazards assumes), and an error
# message to queue only behind one received fewer than QUEUE_SPACING edges
# before it. A message that may wait starts up to START_SLACK edges late, and
# a settings write that this could move across its start is a hazard.
MESSAGE_START = 6
WINDOW_REACH = 15
QUEUE_SPACING = 8
START_SLACK = 12

# Release 1.3 starts every message on its exact edge. The correlation RAM
# serves one message at a time: an error message reads it at S and S + 1, and
# a window message reads it at E and writes it at E + 2 and E + 3. Error
# messages arrive at R + 6 and start in that order, each at the first edge at
# which the RAM is free and no urgent window takes it. A window message is
# held for the solver from its pass start + WINDOW_HELD and starts at the first
# later edge at which the RAM is free, no error message arrives or waits, and
# no sample received RX_CLAIM edges before may claim the RAM. It turns urgent
# once it has been held WINDOW_URGENT edges without starting, and then takes
# the first free edge ahead of waiting errors. Among windows of one kind the
# lowest partition goes first. The queue holds ERROR_QUEUE messages besides
# the one that starts.
WINDOW_HELD = 6
WINDOW_URGENT = 16
RX_CLAIM = (3, 5)
ERROR_EDGES = 2
WINDOW_EDGES_HELD = 4
ERROR_QUEUE = 4

# Register handshake. The bench raises reg_req on the first falling reg_clk
# edge after the falling core_clk edge that follows the stim edge. The port
# samples it on the next rising reg_clk edge and raises its request level on
# the one after, REQUEST_TO_LEVEL_PS after reg_req. The core takes the level
# through its two synchronizer flops and performs the access on the edge after
# them, PERFORM_EDGES core edges after the level rises. Its acknowledge level
# rises on that edge, well before the next rising reg_clk edge at both
# grades, and crosses back through two flops into reg_ack on the third
# rising reg_clk edge. The bench sees reg_ack on the fourth.
#
# Every figure below that counts core edges follows from the core period and
# these, as derive_timing() gives them. A bench of unknown phase waits up to
# one reg_clk period for its falling edge, which spreads the performed edge
# over HOLD_WRITE_FIRST to HOLD_WRITE_LAST and the acknowledge up to
# HOLD_ACK_LAST edges after the stim edge.
#
# A case that an aligned bench replays has its base on an edge at which
# core_clk and reg_clk keep one fixed phase, which recurs every COMMON_CYCLES
# core edges, with a rising reg_clk edge ALIGNED_REG_RISE_PS after it. Every
# access then has one performed edge. Such a bench gives every access
# SETTINGS_SPACING edges (12 reg_clk cycles), so a settings write may land in
# traffic.
STANDARD_PERIOD_PS = 7500
REG_PERIOD_PS = 40000
REG_FIRST_RISE_PS = 21700
REQUEST_TO_LEVEL_PS = REG_PERIOD_PS // 2 + REG_PERIOD_PS
SYNC_STAGES = 2
PERFORM_EDGES = SYNC_STAGES + 1
LEVEL_TO_ACK_SEEN_PS = (SYNC_STAGES + 2) * REG_PERIOD_PS
SETTINGS_REG_CYCLES = 12
REGISTER_REG_CYCLES = 30

# A slot's y counts as fresh from Y_READY after its pass start until a
# received sample uses it. An older y that was never used stays fresh until the
# new one replaces it. A received sample whose decision edge falls within
# FRESH_GUARD edges of that interval is reported as a hazard, because the
# hardware may finish a pass earlier than Y_READY.
FRESH_GUARD = 2

# Undefined register bits (STATUS[3:2], unused fields) read as 0, and a
# RAM_DATA1..3 read before the first RAM_DATA0 fetch returns None, which a
# case must never compare.
REGISTER_FIELDS = {
    0x01: 0x0001,
    0x02: 0xFFFF,
    0x03: 0x3F0F,
    0x04: 0x0007,
    0x05: 0x0001,
    0x06: 0xFFFF,
    0x07: 0xFFFF,
    0x10: 0x013F,
}

# Register accesses sit in traffic gaps of at least TRAFFIC_GAP edges, each
# given REGISTER_SPACING edges (30 reg_clk cycles) before the next event.
TRAFFIC_GAP = 300

# Register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_BOUND_FIXED = 0x02
ADDR_NOISE_CFG = 0x03
ADDR_DELTA_CFG = 0x04
ADDR_ADAPT_HOLD_ALL = 0x05
ADDR_ADAPT_HOLD0 = 0x06
ADDR_ADAPT_HOLD1 = 0x07
ADDR_STATUS = 0x08
ADDR_STATUS_CLEAR = 0x09
ADDR_INIT_DONE = 0x0A
ADDR_RAM_ADDR = 0x10
ADDR_RAM_DATA0 = 0x11

# Revisions, as ID[7:0] reads them. The model runs release 1.3 unless it is
# asked for another one.
RELEASE_1_0 = 0x01
RELEASE_1_1 = 0x02
RELEASE_1_2 = 0x03
RELEASE_1_3 = 0x04
RELEASES = {"1.0": RELEASE_1_0, "1.1": RELEASE_1_1, "1.2": RELEASE_1_2, "1.3": RELEASE_1_3}
ID_BLOCK = 0xEC00
HOLD_ADDRESSES = (ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1)
SETTINGS_ADDRESSES = (ADDR_CONTROL, ADDR_BOUND_FIXED, ADDR_NOISE_CFG, ADDR_DELTA_CFG)
NOISE_CFG_RESET = 0x0604
STATUS_DEFINED = 0xFFF3

# Stim kinds
KIND_END = 0
KIND_REF = 1
KIND_RX = 2
KIND_WRITE = 3
KIND_READ = 4

# Event phases within one edge. A pass reads the update store before a store
# write of the same edge lands, as the interface requires.
PHASE_REF = 0
PHASE_PASS = 1
PHASE_Y = 2
PHASE_RX = 3
PHASE_WINDOW = 4
PHASE_ERROR = 5
PHASE_STORE = 6
PHASE_REGISTER = 7


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def load_upd_lat(repo=REPO, warn=True):
    package = repo / "rtl" / "ec_pkg.sv"
    if package.exists():
        match = re.search(r"localparam\s+int\s+UPD_LAT\s*=\s*(\d+)\s*;", package.read_text())
        if match:
            return int(match.group(1))
        if warn:
            print(f"warning: no UPD_LAT in {package}, using {UPD_LAT_DEFAULT}", file=sys.stderr)
        return UPD_LAT_DEFAULT
    if warn:
        print(f"warning: {package} not found, using UPD_LAT = {UPD_LAT_DEFAULT}", file=sys.stderr)
    return UPD_LAT_DEFAULT


# Lane arithmetic

def tap_increment(g0, g1, shift, x1, x2):
    # From a shift of 29 on, the rounding constant no longer fits beside the
    # 29-bit product. We keep the sum exact, and the increment is then 0.
    product = g0 * x1 + g1 * x2
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return (product + rounding) >> shift


def filter_output(accumulator):
    return (accumulator + (1 << 13)) >> 14


# Solver arithmetic

@dataclass
class Step:
    s: int = 0
    det: int = 0
    n0: int = 0
    n1: int = 0
    g0: int = 0
    g1: int = 0
    shift: int = 0
    enable: int = 0


def solver_step(e, flag, bound, r00, r01, r11, delta_exponent, delta_exponent_c=None):
    # A separate exponent for c gives the mixed step of a write between two reads of d
    if delta_exponent_c is None:
        delta_exponent_c = delta_exponent
    a = r00 + (1 << (16 + (delta_exponent & 7)))
    c = r11 + (1 << (16 + (delta_exponent_c & 7)))
    b = r01
    det = a * c - b * b
    if not flag:
        return Step(det=det)
    s = e - bound if e > 0 else e + bound
    n0 = s * c
    n1 = -(s * b)

    # normalize det to 16 bits and the numerators to 15
    top = det.bit_length() - 1
    divisor = det >> (top - 15) if top >= 15 else det << (15 - top)
    largest = max(abs(n0), abs(n1))
    scale = largest.bit_length() - 1
    mantissas = []
    for numerator in (n0, n1):
        magnitude = abs(numerator)
        magnitude = magnitude >> (scale - 14) if scale >= 14 else magnitude << (14 - scale)
        quotient = (magnitude << 15) // divisor
        mantissas.append(-quotient if numerator < 0 else quotient)
    shift = min(31, max(0, top - scale))
    return Step(s=s, det=det, n0=n0, n1=n1, g0=mantissas[0], g1=mantissas[1], shift=shift, enable=1)


def noise_update(mean, restart, magnitude, noise_cfg, control, bound_fixed, held=0):
    old = 0 if restart else mean
    rate = noise_cfg & 0xF
    rate = rate if rate else 1
    mean_next = old if held else old + (((magnitude << 8) - old) >> rate)
    if control & 1:
        bound_next = bound_fixed & 0xFFFF
    else:
        multiplier = (noise_cfg >> 8) & 0x3F
        bound_next = min(65535, (mean_next * multiplier) >> 10)
    return mean_next, bound_next


def derive_timing(core_period_ps):
    """The handshake's figures in core edges, and the aligned replay's phase, for one core period."""
    period = core_period_ps
    common = REG_PERIOD_PS // math.gcd(period, REG_PERIOD_PS)
    first = (period // 2 + REQUEST_TO_LEVEL_PS) // period + PERFORM_EDGES
    last = (period // 2 + REG_PERIOD_PS + REQUEST_TO_LEVEL_PS) // period + PERFORM_EDGES
    ack_last = (period // 2 + REG_PERIOD_PS + REQUEST_TO_LEVEL_PS + LEVEL_TO_ACK_SEEN_PS) // period
    return {
        "CORE_PERIOD_PS": period,
        "COMMON_CYCLES": common,
        "ALIGNED_REG_RISE_PS": (REG_FIRST_RISE_PS - period // 2) % REG_PERIOD_PS,
        "HOLD_WRITE_FIRST": first,
        "HOLD_WRITE_LAST": last,
        "HOLD_ACK_LAST": ack_last,
        "SETTINGS_SPACING": -(-SETTINGS_REG_CYCLES * REG_PERIOD_PS // period),
        "REGISTER_SPACING": -(-REGISTER_REG_CYCLES * REG_PERIOD_PS // period),
    }


def use_core_period(core_period_ps):
    """Set the module's period figures for the grade whose cases are made or replayed."""
    globals().update(derive_timing(core_period_ps))


def period_name(core_period_ps):
    return f"{core_period_ps / 1000:.3f} ns"


use_core_period(STANDARD_PERIOD_PS)


def aligned_write_edge(edge):
    """Edge at which the core performs a write that an aligned replay raises at stim edge edge."""
    after = edge * CORE_PERIOD_PS + CORE_PERIOD_PS // 2
    falling = ALIGNED_REG_RISE_PS + REG_PERIOD_PS // 2
    request = falling + -(-(after - falling) // REG_PERIOD_PS) * REG_PERIOD_PS
    return (request + REQUEST_TO_LEVEL_PS) // CORE_PERIOD_PS + PERFORM_EDGES


def status_word(partitions, top):
    value = 1 | (top.overrun << 1)
    for partition in partitions:
        value |= partition.ref_error << (4 + partition.index)
        value |= partition.rx_error << (8 + partition.index)
        value |= partition.late_step << (12 + partition.index)
    return value


# Records

@dataclass
class StimEvent:
    edge: int
    kind: int
    a: int = 0
    b: int = 0
    c: int | None = 0


@dataclass
class Can:
    rx_edge: int
    line: int
    update: int
    data: int

    @property
    def edge(self):
        return self.rx_edge + RX_TO_CAN


@dataclass
class RegisterAccess:
    edge: int
    write: bool
    address: int
    value: int | None
    mask: int = 0xFFFF
    expected: int | None = None


@dataclass
class MessageSettings:
    control: int
    bound_fixed: int
    noise_cfg: int
    delta_cfg: int
    restart: int
    delta_cfg_c: int | None = None


@dataclass
class ErrorRecord:
    rx_edge: int
    line: int
    e: int
    flag: int
    bound: int
    seq: int
    held: int = 0
    step: Step = None
    bound_next: int = 0
    mean_next: int = 0
    applied_at: int | None = None
    late_at: int | None = None
    start: int | None = None
    settings: MessageSettings = None
    store_edge: int | None = None

    @property
    def arrival(self):
        return self.rx_edge + MESSAGE_START


@dataclass
class WindowMessage:
    held: int
    line: int
    samples: tuple
    start: int | None = None


@dataclass
class PassRecord:
    edge: int
    ref_edge: int
    line: int
    seq: int
    applied: bool
    late: bool
    y: int
    saturated: int


@dataclass
class StoreEntry:
    enable: int = 0
    seq: int = 0
    g0: int = 0
    g1: int = 0
    shift: int = 0
    bound: int = 0
    source: ErrorRecord = None


class Partition:
    def __init__(self, index):
        self.index = index
        self.armed = [False] * SLOTS
        self.seq = [0] * SLOTS
        self.pointer = [0] * SLOTS
        self.history = [[[0] * LANES for _ in range(HISTORY_WORDS)] for _ in range(SLOTS)]
        self.departed = [0] * SLOTS
        self.coefficients = [[0] * TAPS for _ in range(SLOTS)]
        self.store = [StoreEntry() for _ in range(SLOTS)]
        self.y = [0] * SLOTS
        self.y_seq = [0] * SLOTS
        self.y_fresh = [False] * SLOTS
        self.first_window = None
        self.last_window = None
        self.last_pass_start = None
        self.ref_error = 0
        self.rx_error = 0
        self.late_step = 0

    def accept(self, edge, slot):
        if self.first_window is None:
            self.first_window = (edge, slot)
            self.last_window = 0
            return True
        start, first_slot = self.first_window
        window = (edge - start) // WINDOW_EDGES
        expected = (first_slot + window) % SLOTS
        waiting = self.last_pass_start > edge
        if slot != expected or window == self.last_window or waiting:
            self.ref_error = 1
            return False
        self.last_window = window
        return True

    def delay_line(self, slot, x, pointer):
        words = self.history[slot]
        word = words[pointer]
        oldest = word[LANES - 1]
        beyond = self.departed[slot]
        words[pointer] = [x] + word[:LANES - 1]
        self.departed[slot] = oldest
        samples = [0] * (TAPS + 2)
        for lane in range(LANES):
            for t in range(32):
                samples[32 * lane + t] = words[(pointer - t) % HISTORY_WORDS][lane]
        samples[TAPS] = oldest
        samples[TAPS + 1] = beyond
        return samples

    def run_pass(self, slot, samples, apply):
        entry = self.store[slot]
        weights = self.coefficients[slot]
        saturated = 0
        accumulator = 0
        for k in range(TAPS):
            w = weights[k]
            if apply:
                raw = w + tap_increment(entry.g0, entry.g1, entry.shift, samples[k + 1], samples[k + 2])
                w = sat16(raw)
                saturated += w != raw
                weights[k] = w
            accumulator += w * samples[k]
        return filter_output(accumulator), saturated


class Top:
    def __init__(self):
        self.r00 = [0] * LINES
        self.r01 = [0] * LINES
        self.r11 = [0] * LINES
        self.mean = [0] * LINES
        self.bound = [0] * LINES
        self.restart = [0] * LINES
        self.control = 0
        self.bound_fixed = 0
        self.noise_cfg = NOISE_CFG_RESET
        self.delta_cfg = 0
        self.ram_addr = 0
        self.holding = None
        self.overrun = 0
        self.hold = 0
        self.hold_all = 0
        self.hold_writes = []

    def corr_word(self, index):
        line = index >> 1
        if index & 1:
            return self.r11[line]
        return ((self.r01[line] & ((1 << 31) - 1)) << 30) | self.r00[line]

    def noise_word(self, index):
        if index >= LINES:
            return 0
        return (self.bound[index] << 24) | self.mean[index]


class Result:
    def __init__(self, model):
        self.revision = model.revision
        self.aligned = model.aligned
        self.upd_lat = model.upd_lat
        self.hold_hazards = model.hold_hazards
        self.settings_writes = model.settings_writes
        self.cans = model.cans
        self.registers = model.registers
        self.errors = model.errors
        self.passes = model.passes
        self.discarded = model.discarded
        self.rx_dropped = model.rx_dropped
        self.refs_dropped = model.refs_dropped
        self.partitions = model.partitions
        self.top = model.top
        self.stim = model.stim
        self.y_by_line = model.y_by_line
        self.windows = model.windows_served
        self.solver_hazards = model.solver_hazards

    def reads(self):
        return [access for access in self.registers if not access.write]

    def mismatches(self):
        found = []
        for access in self.reads():
            if access.expected is None:
                continue
            if access.value is None or (access.value ^ access.expected) & access.mask:
                found.append(access)
        return found

    def status(self):
        return status_word(self.partitions, self.top)

    def hazards(self):
        found = []
        passes_by_line = {}
        for record in self.passes:
            passes_by_line.setdefault(record.line, []).append(record.edge)

        # fresh-y decisions near a pass of the same slot
        for can_or_drop in [(can.rx_edge, can.line) for can in self.cans] + self.rx_dropped:
            rx_edge, line = can_or_drop
            decision = rx_edge + RX_AT_PART
            for start in passes_by_line.get(line, []):
                if start - FRESH_GUARD <= decision <= start + Y_READY + FRESH_GUARD:
                    found.append(f"rx of line {line} at edge {rx_edge} decides {decision - start} edges after a pass start")

        # solver order between an error and a window message of the same line
        for error in self.errors:
            if error.applied_at is None or self.revision >= RELEASE_1_3:
                continue
            first = error.rx_edge + 3
            last = error.rx_edge + self.upd_lat - 1
            for start in passes_by_line.get(error.line, []):
                if start + 1 <= last and start + 12 >= first:
                    found.append(f"step of line {error.line} from rx at {error.rx_edge} meets the window message of the pass at {start}")

        # bound used by the error former against a store write of the same slot
        writes_by_line = {}
        for error in self.errors:
            writes_by_line.setdefault(error.line, []).append(error.store_edge)
        for can in self.cans:
            decision = can.rx_edge + RX_AT_PART
            for write in writes_by_line.get(can.line, []):
                if abs(decision - write) <= 2:
                    found.append(f"rx of line {can.line} at edge {can.rx_edge} decides within 2 edges of a store write")

        # error messages closer than two edges, which release 1.3 starts on their exact edges
        edges = sorted(error.rx_edge for error in self.errors)
        for before, after in zip(edges, edges[1:]):
            if after - before < 2 and self.revision < RELEASE_1_3:
                found.append(f"error messages at edges {before} and {after} are closer than two edges")

        found += self.hold_hazards
        found += self.settings_hazards()
        found += self.solver_hazards
        found += self.queue_hazards()

        # register accesses inside traffic gaps, except hold accesses, which may land in traffic
        traffic = []
        for event in self.stim:
            if event.kind == KIND_REF:
                traffic.append((event.edge, event.edge + PASS_OFFSET + PASS_EDGES + Y_READY))
            elif event.kind == KIND_RX:
                traffic.append((event.edge, event.edge + UPD_LAT_MAX + ERROR_AT_SOLVER))
        edges = sorted(event.edge for event in self.stim if event.kind != KIND_END)
        access_edges = sorted(event.edge for event in self.stim if event.kind in (KIND_WRITE, KIND_READ))
        for event in self.stim:
            if event.kind not in (KIND_WRITE, KIND_READ):
                continue
            if self.revision >= RELEASE_1_1 and event.a in hold_addresses(self.revision):
                later = [edge for edge in access_edges if edge > event.edge]
                spacing = SETTINGS_SPACING if self.revision >= RELEASE_1_3 and self.aligned else REGISTER_SPACING
                if later and later[0] - event.edge < spacing:
                    found.append(f"hold access at edge {event.edge} leaves {later[0] - event.edge} edges to the next access")
                continue
            if self.timed_settings() and event.kind == KIND_WRITE and event.a in SETTINGS_ADDRESSES:
                later = [edge for edge in access_edges if edge > event.edge]
                if later and later[0] - event.edge < SETTINGS_SPACING:
                    found.append(f"settings write at edge {event.edge} leaves {later[0] - event.edge} edges to the "
                                 f"next access")
                continue
            if any(start <= event.edge < busy for start, busy in traffic):
                found.append(f"register access at edge {event.edge} meets traffic in flight")
            later = [edge for edge in edges if edge > event.edge]
            if later and later[0] - event.edge < REGISTER_SPACING:
                found.append(f"register access at edge {event.edge} leaves {later[0] - event.edge} edges to the next event")
            quiet_from = max((busy for start, busy in traffic if start < event.edge), default=None)
            resume = min((start for start, busy in traffic if start > event.edge), default=None)
            if quiet_from is not None and resume is not None and resume - quiet_from < TRAFFIC_GAP:
                found.append(f"traffic gap around edge {event.edge} is {resume - quiet_from} edges")
        return found

    def timed_settings(self):
        return self.revision >= RELEASE_1_2 and self.aligned

    def settings_hazards(self):
        """Messages of release 1.2 whose settings depend on when a write is performed or when they start."""
        found = []
        if self.revision < RELEASE_1_2:
            return found
        pass_starts = [record.edge for record in self.passes]
        for error in self.errors:
            if error.start is None:
                continue
            if self.revision >= RELEASE_1_3:
                waits = False
            else:
                waits = any(error.start - WINDOW_REACH <= start <= error.start - 2 for start in pass_starts) or \
                    any(0 < error.rx_edge - other.rx_edge < QUEUE_SPACING for other in self.errors)
            latest = error.start + (START_SLACK if waits else 0)
            for edge, address, first, last in self.settings_writes:
                if last < error.start or first >= latest:
                    continue
                found.append(f"write of 0x{address:02X} at edge {edge} meets the start of the message of line "
                             f"{error.line} from rx at {error.rx_edge}")
        return found

    def queue_hazards(self):
        """Error messages that the solver's queue would drop, which the model keeps."""
        found = []
        started = [error for error in self.errors if error.start is not None]
        for error in started:
            if self.revision < RELEASE_1_3 or error.start == error.arrival:
                continue
            waiting = sum(1 for other in started if other.arrival < error.arrival <= other.start)
            taken = any(other.start == error.arrival and other.arrival < error.arrival for other in started)
            if waiting >= ERROR_QUEUE and not taken:
                found.append(f"error message of line {error.line} from rx at {error.rx_edge} finds the queue full")
        return found


def hold_addresses(revision):
    return HOLD_ADDRESSES + ((ADDR_ADAPT_HOLD_ALL,) if revision >= RELEASE_1_3 else ())


class Model:
    def __init__(self, upd_lat=None, checker=None, trace=None, revision=RELEASE_1_3, aligned=False):
        self.revision = revision
        self.aligned = aligned
        self.upd_lat = load_upd_lat() if upd_lat is None else upd_lat
        self.hold_hazards = []
        self.settings_writes = []
        self.checker = checker
        self.trace = trace
        self.partitions = [Partition(index) for index in range(PARTITIONS)]
        self.top = Top()
        self.queue = []
        self.counter = 0
        self.cans = []
        self.registers = []
        self.errors = []
        self.passes = []
        self.discarded = []
        self.rx_dropped = []
        self.refs_dropped = []
        self.accepted = [[] for _ in range(LINES)]
        self.y_by_line = [[] for _ in range(LINES)]
        self.stim = []
        self.waiting = []
        self.windows = [[] for _ in range(PARTITIONS)]
        self.windows_served = []
        self.solver_hazards = []
        self.rx_edges = set()
        self.ram_free = 0
        self.wakes = set()

    def schedule(self, edge, phase, handler, *args):
        heapq.heappush(self.queue, (edge, phase, self.counter, handler, args))
        self.counter += 1

    def log(self, edge, text):
        if self.trace:
            self.trace(f"{edge:8d} {text}")

    def run(self, events):
        self.stim = list(events)
        self.rx_edges = {event.edge for event in self.stim if event.kind == KIND_RX}
        for event in self.stim:
            if event.kind == KIND_REF:
                self.schedule(event.edge + REF_TO_PART, PHASE_REF, self.reference, event.edge, event.a, signed(event.c, 12))
            elif event.kind == KIND_RX:
                self.schedule(event.edge + RX_AT_PART, PHASE_RX, self.receive, event.edge, event.a, signed(event.c, 14))
            elif event.kind == KIND_WRITE and self.revision >= RELEASE_1_2 and event.a in SETTINGS_ADDRESSES:
                first, last = self.performed(event.edge)
                self.settings_writes.append((event.edge, event.a, first, last))
                self.schedule(first, PHASE_REGISTER, self.register, event)
            elif event.kind in (KIND_WRITE, KIND_READ):
                self.schedule(event.edge, PHASE_REGISTER, self.register, event)
        while self.queue:
            edge, _, _, handler, args = heapq.heappop(self.queue)
            handler(edge, *args)
        return Result(self)

    # Partition side

    def reference(self, edge, ref_edge, line, x):
        partition = self.partitions[line % PARTITIONS]
        slot = line // PARTITIONS
        if not partition.accept(edge, slot):
            self.refs_dropped.append((ref_edge, line))
            self.log(edge, f"ref line {line} dropped")
            return
        partition.armed[slot] = True
        partition.seq[slot] ^= 1
        pointer = partition.pointer[slot]
        partition.pointer[slot] = (pointer + 1) % HISTORY_WORDS
        start = ref_edge + PASS_OFFSET
        if partition.last_pass_start is not None:
            start = max(start, partition.last_pass_start + PASS_EDGES)
        partition.last_pass_start = start
        self.schedule(start, PHASE_PASS, self.run_pass, ref_edge, line, x, partition.seq[slot], pointer)

    def run_pass(self, edge, ref_edge, line, x, seq, pointer):
        partition = self.partitions[line % PARTITIONS]
        slot = line // PARTITIONS
        entry = partition.store[slot]
        apply = bool(entry.enable) and entry.seq == seq ^ 1
        late = bool(entry.enable) and not apply
        if apply:
            entry.source.applied_at = edge
        if late:
            partition.late_step = 1
            entry.source.late_at = edge
        entry.enable = 0

        samples = partition.delay_line(slot, x, pointer)
        self.accepted[line].append(x)
        if self.checker:
            self.checker.delay_line(line, samples, self.accepted[line])
        y, saturated = partition.run_pass(slot, samples, apply)
        self.passes.append(PassRecord(edge, ref_edge, line, seq, apply, late, y, saturated))
        self.log(edge, f"pass line {line} seq {seq} x {x} applied {int(apply)} late {int(late)} y {y}")

        self.schedule(edge + Y_READY, PHASE_Y, self.y_ready, line, y, seq)
        window_samples = (samples[0], samples[1], samples[TAPS], samples[TAPS + 1])
        if self.revision >= RELEASE_1_3:
            self.windows[line % PARTITIONS].append(WindowMessage(edge + WINDOW_HELD, line, window_samples))
            self.wake(edge + WINDOW_HELD + 1)
        else:
            self.schedule(edge + WINDOW_AT_SOLVER, PHASE_WINDOW, self.window, line, *window_samples)

    def y_ready(self, edge, line, y, seq):
        partition = self.partitions[line % PARTITIONS]
        slot = line // PARTITIONS
        partition.y[slot] = y
        partition.y_seq[slot] = seq
        partition.y_fresh[slot] = True
        self.y_by_line[line].append(y)

    def receive(self, edge, rx_edge, line, d):
        partition = self.partitions[line % PARTITIONS]
        slot = line // PARTITIONS
        if not partition.armed[slot]:
            self.discarded.append((rx_edge, line))
            self.log(edge, f"rx line {line} discarded, slot not armed")
            return
        if not partition.y_fresh[slot]:
            partition.rx_error = 1
            self.rx_dropped.append((rx_edge, line))
            self.log(edge, f"rx line {line} dropped, no fresh y")
            return
        partition.y_fresh[slot] = False
        e = sat16(d - partition.y[slot])
        bound = partition.store[slot].bound
        flag = int(abs(e) > bound)
        self.cans.append(Can(rx_edge, line, flag, e))
        record = ErrorRecord(rx_edge, line, e, flag, bound, partition.y_seq[slot])
        self.errors.append(record)
        self.log(edge, f"rx line {line} d {d} y {partition.y[slot]} e {e} bound {bound} flag {flag}")
        if self.revision >= RELEASE_1_3:
            self.waiting.append(record)
            self.wake(record.arrival)
        elif self.revision >= RELEASE_1_2:
            record.start = rx_edge + MESSAGE_START
            self.schedule(record.start, PHASE_ERROR, self.solve, record)
        else:
            self.schedule(rx_edge + ERROR_AT_SOLVER, PHASE_ERROR, self.solve, record)

    def store_write(self, edge, record):
        partition = self.partitions[record.line % PARTITIONS]
        slot = record.line // PARTITIONS
        step = record.step
        partition.store[slot] = StoreEntry(step.enable, record.seq, step.g0, step.g1, step.shift, record.bound_next, record)

    # Top side

    def wake(self, edge):
        if edge not in self.wakes:
            self.wakes.add(edge)
            self.schedule(edge, PHASE_ERROR, self.arbitrate)

    def arbitrate(self, edge):
        """Release 1.3's correlation RAM at one edge: at most one error message or window starts."""
        self.wakes.discard(edge)
        for queue in self.windows:
            if len(queue) > 1 and queue[1].held < edge:
                self.solver_hazards.append(f"window message of line {queue[0].line} held from edge {queue[0].held} "
                                           f"is still waiting when the next one of its partition arrives")
                queue.pop(0)
        if edge < self.ram_free:
            self.wake(self.ram_free)
            return
        head = self.waiting[0] if self.waiting and self.waiting[0].arrival <= edge else None
        ready = [queue[0] for queue in self.windows if queue and queue[0].held < edge]
        urgent = [window for window in ready if window.held + WINDOW_URGENT < edge]
        claimed = any(edge - RX_CLAIM[1] <= rx_edge <= edge - RX_CLAIM[0] for rx_edge in self.rx_edges)
        if urgent:
            self.start_window(edge, urgent[0])
        elif head is not None:
            self.waiting.pop(0)
            head.start = edge
            self.ram_free = edge + ERROR_EDGES
            self.solve(edge, head)
        elif ready and not claimed:
            self.start_window(edge, ready[0])
        errors_due = self.waiting and self.waiting[0].arrival <= edge + 1
        windows_due = any(queue and queue[0].held <= edge for queue in self.windows)
        if errors_due or windows_due:
            self.wake(max(edge + 1, self.ram_free))

    def start_window(self, edge, window):
        self.windows[window.line % PARTITIONS].remove(window)
        window.start = edge
        self.windows_served.append(window)
        self.ram_free = edge + WINDOW_EDGES_HELD
        self.window(edge, window.line, *window.samples)

    def window(self, edge, line, x0, x1, oldest, beyond):
        top = self.top
        top.r11[line] = top.r00[line]
        top.r00[line] += x0 * x0 - oldest * oldest
        top.r01[line] += x0 * x1 - oldest * beyond
        self.log(edge, f"window line {line} r00 {top.r00[line]} r01 {top.r01[line]} r11 {top.r11[line]}")
        if self.checker:
            self.checker.window(line, top.r00[line], top.r01[line], top.r11[line], self.accepted[line])

    def performed(self, edge):
        """First and last edge at which the core may perform a write raised at stim edge edge."""
        if self.revision >= RELEASE_1_2 and self.aligned:
            performed = aligned_write_edge(edge)
            return performed, performed
        return edge + HOLD_WRITE_FIRST, edge + HOLD_WRITE_LAST

    def hold_bit(self, line, read, latest):
        value = 0
        every = 0
        for write_edge, address, data in self.top.hold_writes:
            if self.performed(write_edge)[1 if latest else 0] < read:
                if address == ADDR_ADAPT_HOLD_ALL:
                    every = data & 1
                    continue
                shift = 16 if address == ADDR_ADAPT_HOLD1 else 0
                value = (value & ~(0xFFFF << shift)) | (data << shift)
        return value >> line & 1 | every

    def held(self, record):
        if self.revision < RELEASE_1_1:
            return 0
        read = record.rx_edge + HOLD_READ
        early = self.hold_bit(record.line, read, latest=False)
        late = self.hold_bit(record.line, read, latest=True)
        if early != late:
            self.hold_hazards.append(f"hold bit of line {record.line} for rx at {record.rx_edge} depends on when its "
                                     f"write is performed")
        return early

    def message_settings(self, record):
        top = self.top
        return MessageSettings(top.control, top.bound_fixed, top.noise_cfg, top.delta_cfg, top.restart[record.line])

    def solve(self, edge, record):
        top = self.top
        line = record.line
        record.held = self.held(record)
        flag = record.flag and not record.held
        settings = self.message_settings(record)
        record.settings = settings
        step = solver_step(record.e, flag, record.bound, top.r00[line], top.r01[line], top.r11[line],
                           settings.delta_cfg, settings.delta_cfg_c)
        if self.checker:
            self.checker.step(record, top.r00[line], top.r01[line], top.r11[line], settings.delta_cfg, step)
        mean, bound = noise_update(top.mean[line], settings.restart, abs(record.e), settings.noise_cfg,
                                   settings.control, settings.bound_fixed, record.held)
        top.restart[line] = 0
        top.mean[line] = mean
        top.bound[line] = bound
        record.step = step
        record.mean_next = mean
        record.bound_next = bound
        self.log(edge, f"step line {line} s {step.s} g0 {step.g0} g1 {step.g1} shift {step.shift} bound {bound}"
                       f"{' held' if record.held else ''}")
        record.store_edge = record.rx_edge + self.upd_lat
        if self.revision >= RELEASE_1_3:
            record.store_edge = record.start - MESSAGE_START + self.upd_lat
        self.schedule(record.store_edge, PHASE_STORE, self.store_write, record)

    def register(self, edge, event):
        top = self.top
        address = event.a & 0xFF
        if event.kind == KIND_WRITE:
            data = event.c & 0xFFFF
            self.registers.append(RegisterAccess(event.edge, True, address, data))
            self.log(edge, f"write 0x{address:02X} 0x{data:04X}")
            if address == ADDR_CONTROL:
                if top.control & 1 and not data & 1:
                    top.restart = [1] * LINES
                top.control = data & REGISTER_FIELDS[address]
            elif address == ADDR_BOUND_FIXED:
                top.bound_fixed = data
            elif address == ADDR_NOISE_CFG:
                top.noise_cfg = data & REGISTER_FIELDS[address]
            elif address == ADDR_DELTA_CFG:
                top.delta_cfg = data & REGISTER_FIELDS[address]
            elif address == ADDR_RAM_ADDR:
                top.ram_addr = data & REGISTER_FIELDS[address]
            elif address in HOLD_ADDRESSES and self.revision >= RELEASE_1_1:
                shift = 16 if address == ADDR_ADAPT_HOLD1 else 0
                top.hold = (top.hold & ~(0xFFFF << shift)) | (data << shift)
                top.hold_writes.append((event.edge, address, data))
            elif address == ADDR_ADAPT_HOLD_ALL and self.revision >= RELEASE_1_3:
                top.hold_all = data & REGISTER_FIELDS[address]
                top.hold_writes.append((event.edge, address, top.hold_all))
            elif address == ADDR_STATUS_CLEAR and data & 1:
                top.overrun = 0
                for partition in self.partitions:
                    partition.ref_error = partition.rx_error = partition.late_step = 0
            return
        value = self.read_register(address)
        self.registers.append(RegisterAccess(event.edge, False, address, value, event.b & 0xFFFF, event.c))
        self.log(edge, f"read 0x{address:02X} = {'unknown' if value is None else f'0x{value:04X}'}")

    def read_register(self, address):
        top = self.top
        if address == ADDR_ID:
            return ID_BLOCK | self.revision
        if address == ADDR_CONTROL:
            return top.control
        if address == ADDR_BOUND_FIXED:
            return top.bound_fixed
        if address == ADDR_NOISE_CFG:
            return top.noise_cfg
        if address == ADDR_DELTA_CFG:
            return top.delta_cfg
        if address in HOLD_ADDRESSES and self.revision >= RELEASE_1_1:
            return top.hold >> (16 if address == ADDR_ADAPT_HOLD1 else 0) & 0xFFFF
        if address == ADDR_ADAPT_HOLD_ALL and self.revision >= RELEASE_1_3:
            return top.hold_all
        if address == ADDR_STATUS:
            return status_word(self.partitions, top)
        if address == ADDR_INIT_DONE:
            return 0x1F
        if address == ADDR_RAM_ADDR:
            return top.ram_addr
        if address == ADDR_RAM_DATA0:
            index = top.ram_addr & 0x3F
            top.holding = top.noise_word(index) if top.ram_addr >> 8 & 1 else top.corr_word(index)
        if ADDR_RAM_DATA0 <= address <= ADDR_RAM_DATA0 + 3:
            if top.holding is None:
                return None
            return (top.holding >> (16 * (address - ADDR_RAM_DATA0))) & 0xFFFF
        return 0


def run(events, upd_lat=None, checker=None, trace=None, revision=RELEASE_1_3, aligned=False):
    return Model(upd_lat, checker, trace, revision, aligned).run(events)
