"""Source bits, BPSK channel with Gaussian noise and six-bit quantization."""

import math

import numpy as np

from . import code

# Quantizer: 4 steps per unit amplitude, rounded, clipped to six bits
STEPS_PER_UNIT = 4
LOW = -32
HIGH = 31
WORKLOAD_BER = 2.0e-2


def _q(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def hard_error_rate(sigma):
    # Rounding puts the cell around 0 on the bit-0 side, so the threshold sits
    # half a step below zero and the two symbols see different distances.
    offset = 0.5 / STEPS_PER_UNIT
    return 0.5 * (_q((1.0 + offset) / sigma) + _q((1.0 - offset) / sigma))


def noise_sigma(ber):
    """Noise standard deviation (unit amplitude) that gives the hard-decision error rate."""
    low, high = 1e-3, 10.0
    for _ in range(100):
        middle = 0.5 * (low + high)
        if hard_error_rate(middle) < ber:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def modulate(bits, ber, rng):
    """Six-bit soft values for bits; ber = 0 gives a clean channel with no noise."""
    amplitude = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    if ber > 0:
        amplitude = amplitude + rng.normal(0.0, noise_sigma(ber), amplitude.shape)
    values = np.rint(amplitude * STEPS_PER_UNIT)
    return np.clip(values, LOW, HIGH).astype(np.int64)


def clip(values):
    """Four-bit clip of six-bit values: (hard, magnitude)."""
    values = np.asarray(values, dtype=np.int64)
    hard = (values < 0).astype(np.int64)
    mag = np.minimum(np.abs(values), 7)
    return hard, mag


class Source:
    """Random coder blocks, encoded against the previous block (zeros before the first)."""

    def __init__(self, rng):
        self.rng = rng
        self.previous = np.zeros(code.VALUES, dtype=np.uint8)

    def next_block(self):
        info = self.rng.integers(0, 2, (code.CODEWORDS, code.INFO_BITS), dtype=np.uint8)
        block = code.encode_block(info, self.previous)
        self.previous = block
        return block
