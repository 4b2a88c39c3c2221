"""Line signals for the test cases: references, synthetic echo paths, far end and noise."""

import math
import random

from .ecmodel import TAPS

FULL_SCALE = 2047
RX_LIMIT = 8191
PAM_LEVELS = [round(level * FULL_SCALE / 15) for level in range(-15, 16, 2)]
PAM_POWER = sum(x * x for x in PAM_LEVELS) / len(PAM_LEVELS)


def generator(*names):
    return random.Random("-".join(str(name) for name in names))


# Reference sources

def pam_reference(rng, scale=1.0):
    while True:
        yield round(rng.choice(PAM_LEVELS) * scale)


def uniform_reference(rng):
    while True:
        yield rng.randint(-2048, 2047)


def constant_reference(value=FULL_SCALE):
    while True:
        yield value


def alternating_reference(value=FULL_SCALE):
    while True:
        yield value
        yield -value


def scripted_reference(first, then):
    """Take samples from the first source until it is exhausted, then from the second."""
    yield from first
    yield from then


# Echo paths

def decaying_path(rng, loss_db, taps=TAPS, decay_taps=24.0):
    raw = [rng.gauss(0.0, 1.0) * math.exp(-k / decay_taps) for k in range(taps)]
    gain = math.sqrt(10 ** (-loss_db / 10) / sum(h * h for h in raw))
    return [h * gain for h in raw]


def single_tap_path(delay, loss_db):
    path = [0.0] * (delay + 1)
    path[delay] = 10 ** (-loss_db / 20)
    return path


class LineSignal:
    """One line's sample pairs: each step gives the reference x, received d and the echo in d."""

    def __init__(self, rng, reference, path=None, far_db=None, noise_db=None, reference_power=PAM_POWER,
                 received=None):
        self.rng = rng
        self.reference = reference
        self.path = path or []
        self.sent = [0] * len(self.path)
        self.received = received
        echo_power = reference_power * sum(h * h for h in self.path)
        self.far_scale = None
        if far_db is not None:
            self.far_scale = math.sqrt(echo_power * 10 ** (-far_db / 10) / PAM_POWER)
        self.noise_sigma = 0.0
        if noise_db is not None:
            self.noise_sigma = math.sqrt(echo_power * 10 ** (-noise_db / 10))
        self.echo_rms_db = 10 * math.log10(max(echo_power, 1e-12) / (FULL_SCALE ** 2))

    def step(self):
        x = next(self.reference)
        if self.path:
            self.sent = [x] + self.sent[:-1]
        echo = sum(h * sample for h, sample in zip(self.path, self.sent))
        if self.received is not None:
            return x, next(self.received), 0
        total = echo
        if self.far_scale is not None:
            total += self.rng.choice(PAM_LEVELS) * self.far_scale
        if self.noise_sigma:
            total += self.rng.gauss(0.0, self.noise_sigma)
        d = max(-RX_LIMIT - 1, min(RX_LIMIT, round(total)))
        return x, d, round(echo)


def uniform_received(rng):
    while True:
        yield rng.randint(-8192, 8191)
