"""Codeword-level vectors for a unit test of the Chase decoder."""

import numpy as np

from . import channel, chase, code, gf
from .code import BEATS, HALF, LANES, LENGTH


def pack_word(hard, mag):
    """Sixteen values into a 64-bit engine word, lane l on bits 4l+3:4l."""
    word = 0
    for lane in range(LANES):
        word |= ((int(hard[lane]) << 3) | int(mag[lane])) << (4 * lane)
    return word


def beat_lines(hard, mag):
    """Eight {new_word, old_word} lines of one codeword in beat order."""
    lines = []
    for beat in range(BEATS):
        new = slice(beat * LANES, (beat + 1) * LANES)
        old = slice(HALF + beat * LANES, HALF + (beat + 1) * LANES)
        word = (pack_word(hard[new], mag[new]) << 64) | pack_word(hard[old], mag[old])
        lines.append(f"{word:032x}")
    return lines


def codeword_lines(cases, test_patterns):
    """Vector lines for a list of (hard, mag, enable) codewords."""
    hard = np.array([case[0] for case in cases])
    mag = np.array([case[1] for case in cases])
    enable = np.array([case[2] for case in cases])
    ok, flips, rho, best = chase.decode_batch(hard, mag, test_patterns)
    new_hard, new_mag = chase.update_batch(hard, mag, ok & (enable == 1), flips, rho)
    changed = new_hard != hard
    lines = []
    for n in range(len(cases)):
        summary = [enable[n], ok[n], rho[n], best[n] & 0xFF,
                   changed[n, :HALF].sum(), changed[n, HALF:].sum()]
        lines += beat_lines(hard[n], mag[n]) + beat_lines(new_hard[n], new_mag[n])
        lines.append("".join(f"{int(field):02x}" for field in summary))
    return lines


HEADER = """\
Format: 17 lines per codeword.
Lines 0-7: first-pass input, beat 0 to 7, {new_word[63:0], old_word[63:0]}.
Lines 8-15: expected write-back, beat 0 to 7, {update_new[63:0], update_old[63:0]}.
Line 16: 48-bit summary, one byte each, MSB first:
  correction enable, ok (1 = candidate found), rho, best pattern k (ff when failed),
  hard-bit changes in the new half, hard-bit changes in the old half.
Engine words hold lane l on bits 4l+3:4l (hard bit on 4l+3, magnitude on 4l+2:4l).
The write-back assumes the codeword is decoded with the given correction enable."""


class CornerCases:
    """Hand-made codewords that exercise ties, edges and failures."""

    def __init__(self, rng, test_patterns):
        self.rng = rng
        self.test_patterns = test_patterns
        self.cases = []

    def codeword(self):
        info = self.rng.integers(0, 2, (1, code.INFO_BITS))
        old = self.rng.integers(0, 2, (1, HALF))
        return code.encode_codewords(info, old)[0].astype(np.int64)

    def add(self, hard, mag, enable=1):
        self.cases.append((np.asarray(hard, dtype=np.int64),
                           np.asarray(mag, dtype=np.int64), enable))

    def with_errors(self, positions, error_mag=None, other=(1, 8)):
        word = self.codeword()
        mag = self.rng.integers(other[0], other[1], LENGTH)
        word[list(positions)] ^= 1
        if error_mag is not None:
            mag[list(positions)] = error_mag
        self.add(word, mag)

    def build(self):
        rng = self.rng
        zeros = np.zeros(LENGTH, dtype=np.int64)
        count = chase.search_length(self.test_patterns)

        # Strong zeros, zero values, clean words
        self.add(zeros, zeros + 7)
        self.add(zeros, zeros)
        for _ in range(4):
            self.add(self.codeword(), rng.integers(0, 8, LENGTH))
        self.add(self.codeword(), zeros)
        self.add(self.codeword(), zeros + 3)
        self.add(self.codeword(), zeros + 7)

        # One and two errors at the edges of the halves
        edges = [0, 1, 15, 16, 17, 127, 128, 129, 143, 255]
        for position in edges:
            self.with_errors([position])
            self.with_errors([position], error_mag=7, other=(4, 8))
            self.with_errors([position], error_mag=0)
        for _ in range(12):
            self.with_errors(rng.choice(edges, 2, replace=False))
        for _ in range(12):
            self.with_errors(rng.choice(LENGTH, 2, replace=False))
            self.with_errors(rng.choice(LENGTH, 2, replace=False), error_mag=7, other=(5, 8))

        # Three to L+2 errors, the extra ones among the least reliable
        for errors in range(3, count + 3):
            for _ in range(6):
                self.with_errors(rng.choice(LENGTH, errors, replace=False),
                                 error_mag=0, other=(1, 8))
        for _ in range(8):
            self.with_errors(rng.choice(LENGTH, 3, replace=False), error_mag=6, other=(5, 8))

        # Ties in magnitude: same lane and beat in both halves, lanes of a beat, across beats
        for _ in range(6):
            word = self.codeword()
            mag = rng.integers(3, 8, LENGTH)
            beat = rng.integers(0, BEATS)
            lane = rng.integers(0, LANES)
            tied = [beat * LANES + lane, HALF + beat * LANES + lane,
                    beat * LANES + (lane + 1) % LANES, ((beat + 3) % BEATS) * LANES + lane,
                    HALF + ((beat + 5) % BEATS) * LANES + (lane + 7) % LANES]
            mag[tied] = 1
            word[tied[rng.integers(0, len(tied))]] ^= 1
            self.add(word, mag)
        for _ in range(6):
            word = self.codeword()
            mag = np.full(LENGTH, 2)
            word[rng.choice(LENGTH, rng.integers(0, 4), replace=False)] ^= 1
            self.add(word, mag)

        # Three errors in one whole word of zero magnitude
        for _ in range(6):
            word = self.codeword()
            mag = rng.integers(2, 8, LENGTH)
            beat = rng.integers(0, BEATS)
            base = rng.integers(0, 2) * HALF + beat * LANES
            mag[base:base + LANES] = 0
            word[base + rng.choice(LANES, 3, replace=False)] ^= 1
            self.add(word, mag)

        # Words where every pattern fails, or S1 = 0 with S3 != 0
        hard = rng.integers(0, 2, (4096, LENGTH))
        mag = rng.integers(4, 8, (4096, LENGTH))
        ok, _, _, _ = chase.decode_batch(hard, mag, self.test_patterns)
        for n in np.flatnonzero(~ok)[:6]:
            self.add(hard[n], mag[n])
        for _ in range(3):
            word = self.codeword()
            first, second = rng.choice(np.arange(1, LENGTH), 2, replace=False)
            third = 1 + gf.LOG[int(code.POWER1[first] ^ code.POWER1[second])]
            word[[first, second, third]] ^= 1
            self.add(word, rng.integers(3, 8, LENGTH))
        for _ in range(3):
            word = self.codeword()
            positions = rng.choice(LENGTH, 3, replace=False)
            word[positions] ^= 1
            self.add(word, np.full(LENGTH, 7))

        # Correction disabled
        for _ in range(4):
            word = self.codeword()
            word[rng.choice(LENGTH, 2, replace=False)] ^= 1
            self.add(word, rng.integers(0, 8, LENGTH), enable=0)
        return self.cases


def channel_codewords(rng, count, ber):
    info = rng.integers(0, 2, (count, code.INFO_BITS))
    old = rng.integers(0, 2, (count, HALF))
    words = code.encode_codewords(info, old)
    hard, mag = channel.clip(channel.modulate(words, ber, rng))
    return [(hard[n], mag[n], 1) for n in range(count)]
