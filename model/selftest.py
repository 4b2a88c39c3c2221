"""Self-test of the model: its invariants on real runs, each check on a wrong input, and the case files."""

import sys

from . import casefile, checks, ecmodel, gen_cases
from .__main__ import case_paths, replay
from .checks import CheckFailure, Checker

failures = []


def report(name, passed, detail=""):
    print(f"{'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def must_fail(name, action):
    try:
        action()
    except CheckFailure as failure:
        report(f"{name} fails on a wrong input", True, str(failure))
        return
    report(f"{name} fails on a wrong input", False, "the check passed")


def invariants_on_cases():
    upd_lat = ecmodel.load_upd_lat(warn=False)
    checker = Checker()
    for make in (gen_cases.virus, gen_cases.protocol, gen_cases.correlated):
        ecmodel.run(make().ordered(), upd_lat=upd_lat, checker=checker)
    checker.require()
    report("invariants hold on virus, protocol and correlated", True,
           ", ".join(f"{name} {count}" for name, count in checker.counts.items()))
    return checker


def wrong_inputs():
    samples = [(37 * k) % 4096 - 2048 for k in range(200)]
    r00, r01, r11 = checks.direct_window_sums(samples)
    must_fail("window sums", lambda: checks.check_window_sums(0, r00, r01 + 1, r11, samples))

    delayed = list(reversed(checks.padded(samples, ecmodel.TAPS + 2)))
    delayed[ecmodel.TAPS], delayed[ecmodel.TAPS + 1] = delayed[ecmodel.TAPS + 1], delayed[ecmodel.TAPS]
    must_fail("delay line", lambda: checks.check_delay_line(0, delayed, samples))

    # r01 beyond the Cauchy-Schwarz limit cannot come from a window and gives det < 0
    bad = ecmodel.solver_step(100, 1, 0, 0, 1 << 20, 0, 0)
    must_fail("det > 0", lambda: checks.check_determinant(0, bad.det))

    # the step formed with a bound other than the one the flag was decided on
    wrong = ecmodel.solver_step(100, 1, 300, r00, r01, r11, 0)
    must_fail("step sign", lambda: checks.check_step_sign(0, 100, 1, 0, wrong.s))

    step = ecmodel.solver_step(-700, 1, 200, r00, r01, r11, 0)
    checks.check_step_precision(0, step.s, r00, r01, r11, 0, step.g0, step.g1, step.shift)
    must_fail("step precision, mantissa", lambda: checks.check_step_precision(
        0, step.s, r00, r01, r11, 0, step.g0 + 2, step.g1, step.shift))
    must_fail("step precision, shift", lambda: checks.check_step_precision(
        0, step.s, r00, r01, r11, 0, step.g0, step.g1, step.shift + 1))


def broken_history():
    """A pass that overwrites the departed sample before reading it must be caught by the invariants."""
    original = ecmodel.Partition.delay_line

    def overwrite_first(self, slot, x, pointer):
        self.departed[slot] = self.history[slot][pointer][ecmodel.LANES - 1]
        return original(self, slot, x, pointer)

    class WindowOnly(Checker):
        def delay_line(self, line, delayed, samples):
            pass

    case = gen_cases.CaseBuilder("history", gen_cases.echo_lines())
    case.frames(ecmodel.TAPS + 12, lines=range(4))
    events = case.ordered()
    ecmodel.Partition.delay_line = overwrite_first
    try:
        must_fail("delay line check on a model that overwrites the departed sample",
                  lambda: ecmodel.run(events, upd_lat=48, checker=Checker()))
        must_fail("window sums check on a model that overwrites the departed sample",
                  lambda: ecmodel.run(events, upd_lat=48, checker=WindowOnly()))
    finally:
        ecmodel.Partition.delay_line = original


def hold_timing():
    """A hold write must decide its sample only where the bench's write timing allows one answer."""
    def run_with_write(offset, revision):
        case = gen_cases.CaseBuilder("hold_timing", gen_cases.echo_lines())
        case.frames(3)
        base = case.frame()
        case.write_hold([12], True, gen_cases.rx_at(base, 12) + offset)
        case.frames(2)
        case.read(ecmodel.ADDR_ADAPT_HOLD0)
        case.read(ecmodel.ADDR_ID)
        result = ecmodel.run(case.ordered(), upd_lat=48, revision=revision)
        received = gen_cases.rx_at(base, 12)
        return result, next(error.held for error in result.errors if error.line == 12 and error.rx_edge == received)

    first, last = gen_cases.edge_offsets()
    for offset in range(first - 2, last + 3):
        result, held = run_with_write(offset, ecmodel.RELEASE_1_1)
        hazard = any("hold bit" in text for text in result.hazards())
        expected = "hazard reported" if first < offset < last else "sample held" if offset <= first else "sample free"
        found = "hazard reported" if hazard else "sample held" if held else "sample free"
        report(f"hold write raised at R{offset:+d}: {expected}", found == expected, found)

    result, held = run_with_write(first, ecmodel.RELEASE_1_0)
    reads = [access.value for access in result.reads()]
    report("release 1.0 ignores the hold registers and reads ID 0xEC01", not held and reads == [0, 0xEC01],
           ", ".join(f"0x{value:04X}" for value in reads))


def settings_timing():
    """A settings write reaches a message only if performed before its start, and a replay whose write edges are
    not pinned down reports the messages that it could split."""
    phases = {ecmodel.aligned_write_edge(edge) - edge for edge in range(2 * ecmodel.COMMON_CYCLES)}
    report("an aligned write is performed within the hold writes' window at every phase",
           phases == set(range(ecmodel.HOLD_WRITE_FIRST, ecmodel.HOLD_WRITE_LAST + 1)), str(sorted(phases)))

    # Line 12's message starts 10 edges after the pass of line 27
    def run_with_write(offset, aligned=True, revision=ecmodel.RELEASE_1_2, lines=(12,), spacing=None):
        case = gen_cases.CaseBuilder("settings_timing", gen_cases.echo_lines(), revision)
        case.write(ecmodel.ADDR_CONTROL, 1)
        case.frames(3, lines=lines)
        base = case.next_base()
        received = gen_cases.rx_at(base, 12)
        edge, shift = gen_cases.place_write(received, offset, 0)
        case.frame(lines=lines, rx_shift={12: shift})
        case.events.append(ecmodel.StimEvent(edge, ecmodel.KIND_WRITE, ecmodel.ADDR_DELTA_CFG, 0, 7))
        if spacing is not None:
            case.events.append(ecmodel.StimEvent(edge + spacing, ecmodel.KIND_WRITE, ecmodel.ADDR_BOUND_FIXED, 0, 9))
        case.frames(2, lines=lines)
        result = ecmodel.run(case.ordered(), upd_lat=48, revision=revision, aligned=aligned)
        message = next(error for error in result.errors if error.rx_edge == received + shift)
        return result, message, edge

    for offset in range(-3, 3):
        result, message, _ = run_with_write(offset)
        expected = 7 if offset < 0 else 0
        report(f"aligned DELTA_CFG write performed at S{offset:+d}: message takes {expected}",
               message.settings.delta_cfg == expected and not result.hazards(), "; ".join(result.hazards()[:1]))

    # Without the phase the write is performed HOLD_WRITE_FIRST to HOLD_WRITE_LAST edges after its stim edge
    for offset in range(-6, 6):
        result, message, edge = run_with_write(offset, aligned=False)
        straddles = edge + ecmodel.HOLD_WRITE_FIRST < message.start <= edge + ecmodel.HOLD_WRITE_LAST
        hazard = any("meets the start" in text for text in result.hazards())
        report(f"write raised at S{edge - message.start:+d} in a replay of unknown phase: "
               f"{'hazard' if straddles else 'no hazard'}", hazard == straddles)

    result, _, _ = run_with_write(-1, spacing=ecmodel.SETTINGS_SPACING - 1)
    report("an aligned write too close to the next access is a hazard",
           any("edges to the next access" in text for text in result.hazards()), "; ".join(result.hazards()[:1]))
    result, _, _ = run_with_write(1, lines=(12, 27))
    report("a write just after the start of a message that may wait behind a window is a hazard",
           any("meets the start" in text for text in result.hazards()), "; ".join(result.hazards()[:1]))
    result, message, _ = run_with_write(-1, revision=ecmodel.RELEASE_1_1)
    report("release 1.1 keeps its abstract timing and reports a write outside a traffic gap",
           message.start is None and any("register access at edge" in text for text in result.hazards()),
           "; ".join(result.hazards()[:1]))


def case_files():
    paths = case_paths([])
    expected = {make.__name__ for make in gen_cases.CASES + gen_cases.HOLD_CASES + gen_cases.SETTINGS_CASES}
    found = {path.name.replace(".stim.hex", "") for path in paths}
    report("every case file is present", expected <= found, ", ".join(sorted(expected - found)))
    upd_lat = ecmodel.load_upd_lat(warn=False)
    for path in paths:
        problems, _, _ = replay(path, upd_lat)
        report(f"case {path.name} matches the model", not problems, "; ".join(problems[:3]))

    # a wrong exp word must be reported
    events = casefile.read_stim(casefile.CASES / "neighbours.stim.hex")
    revision = casefile.read_release(casefile.CASES / "neighbours.stim.hex")
    result = ecmodel.run(events, upd_lat=upd_lat, revision=revision)
    words = casefile.read_exp(casefile.CASES / "neighbours.exp.hex")
    line, update, data = words[5]
    words[5] = (line, update, (data + 1) & 0xFFFF)
    problems = casefile.compare_cans(words, result.cans)
    report("a wrong exp word is reported", len(problems) == 1, problems[0] if problems else "no difference found")


def main():
    wrong_inputs()
    broken_history()
    invariants_on_cases()
    for period_ps in [ecmodel.STANDARD_PERIOD_PS] + list(casefile.PERIOD_FOLDERS):
        ecmodel.use_core_period(period_ps)
        print(f"core_clk period {ecmodel.period_name(period_ps)}: writes performed {ecmodel.HOLD_WRITE_FIRST} to "
              f"{ecmodel.HOLD_WRITE_LAST} edges after their stim edge, acknowledged by edge {ecmodel.HOLD_ACK_LAST}")
        hold_timing()
        settings_timing()
    ecmodel.use_core_period(ecmodel.STANDARD_PERIOD_PS)
    case_files()
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
