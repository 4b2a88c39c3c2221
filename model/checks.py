"""Invariants that the model checks on itself while it replays a case."""

from fractions import Fraction

from .ecmodel import TAPS

# A step mantissa may differ from the real-valued step by less than this many
# LSBs: one from truncating the numerator to 15 bits, one from truncating det
# to 16 bits and one from the floor of the division, of which the first two
# partly cancel.
STEP_TOLERANCE = 2


class CheckFailure(AssertionError):
    pass


def padded(samples, length):
    history = [0] * length + list(samples)
    return history[-length:]


def direct_window_sums(samples):
    recent = padded(samples, TAPS + 1)
    current = recent[1:]
    previous = recent[:-1]
    r00 = sum(x * x for x in current)
    r11 = sum(x * x for x in previous)
    r01 = sum(x * y for x, y in zip(current, previous))
    return r00, r01, r11


def check_window_sums(line, r00, r01, r11, samples):
    direct = direct_window_sums(samples)
    if (r00, r01, r11) != direct:
        raise CheckFailure(f"line {line}: r00, r01, r11 = {(r00, r01, r11)}, window sums give {direct}")


def check_delay_line(line, delayed, samples):
    expected = list(reversed(padded(samples, TAPS + 2)))
    if list(delayed) != expected:
        first = next(k for k in range(TAPS + 2) if delayed[k] != expected[k])
        raise CheckFailure(f"line {line}: delay line gives x(n-{first}) = {delayed[first]}, history has {expected[first]}")


def check_determinant(line, det):
    if det <= 0:
        raise CheckFailure(f"line {line}: det = {det} is not positive")


def check_step_sign(line, e, flag, bound, s):
    if not flag:
        return
    if s == 0 or (s > 0) != (e > 0) or abs(s) > abs(e) or (bound and abs(s) >= abs(e)):
        raise CheckFailure(f"line {line}: step s = {s} for error e = {e} and bound {bound}")


def check_step_precision(line, s, r00, r01, r11, delta_exponent, g0, g1, shift):
    delta = 1 << (16 + delta_exponent)
    a = r00 + delta
    b = r01
    c = r11 + delta
    det = a * c - b * b
    scale = Fraction(1 << (14 + shift), det)
    for name, mantissa, real in (("g0", g0, s * c * scale), ("g1", g1, -s * b * scale)):
        if abs(mantissa - real) >= STEP_TOLERANCE:
            raise CheckFailure(f"line {line}: {name} = {mantissa} >> {shift}, real step gives {float(real):.3f}")


class Checker:
    def __init__(self):
        self.counts = {"window": 0, "delay": 0, "det": 0, "sign": 0, "precision": 0}

    def window(self, line, r00, r01, r11, samples):
        check_window_sums(line, r00, r01, r11, samples)
        self.counts["window"] += 1

    def delay_line(self, line, delayed, samples):
        check_delay_line(line, delayed, samples)
        self.counts["delay"] += 1

    def step(self, record, r00, r01, r11, delta_exponent, step):
        check_determinant(record.line, step.det)
        self.counts["det"] += 1
        if not step.enable:
            return
        check_step_sign(record.line, record.e, record.flag, record.bound, step.s)
        self.counts["sign"] += 1
        check_step_precision(record.line, step.s, r00, r01, r11, delta_exponent, step.g0, step.g1, step.shift)
        self.counts["precision"] += 1

    def require(self, *names):
        idle = [name for name in names or self.counts if not self.counts[name]]
        if idle:
            raise CheckFailure(f"checks never ran: {', '.join(idle)}")
