"""Word-level model of the top: clip, framing, six engines and the output stage."""

import numpy as np

from . import channel, chase
from .code import WORDS, LANES
from .engine import Engine

ENGINES = 6


def frame(words):
    """Framing of demapper words (sob, 16 six-bit values) into whole blocks.

    Returns the list of (1024, 16) value blocks and the framing error count.
    A block that is still open at the end is dropped.
    """
    blocks = []
    errors = 0
    hunting = True
    current = []
    for sob, values in words:
        if hunting:
            if not sob:
                continue
            hunting = False
        elif not current and not sob:
            errors += 1
        elif current and sob:
            # Early start: close the short block with zero values
            errors += 1
            current += [np.zeros(LANES, dtype=np.int64)] * (WORDS - len(current))
            blocks.append(np.array(current))
            current = []
        current.append(np.asarray(values, dtype=np.int64))
        if len(current) == WORDS:
            blocks.append(np.array(current))
            current = []
    return blocks, errors


class Pipeline:
    """Six engines in series behind the clip, with per-engine correction enables."""

    def __init__(self, test_patterns=chase.TEST_PATTERNS, enables=(True,) * ENGINES):
        self.engines = [Engine(test_patterns, enable) for enable in enables]

    def step_block(self, values):
        """Push one block of six-bit values; return what each engine drains (or None)."""
        hard, mag = channel.clip(values)
        carried = (hard.reshape(-1), mag.reshape(-1), 0)
        drained = []
        for engine in self.engines:
            carried = engine.step_block(*carried) if carried is not None else None
            drained.append(carried)
        return drained

    def run(self, blocks):
        """Output blocks of engine 5 as (hard bits, flip count) for a list of value blocks."""
        out = []
        for values in blocks:
            last = self.step_block(values)[-1]
            if last is not None:
                out.append((last[0].reshape(WORDS, LANES), last[2]))
        return out


def output_words(out):
    """Framer words {fr_sob, fr_bits, fr_count_valid, fr_count} for output blocks."""
    words = []
    for hard, count in out:
        bits = (hard << np.arange(LANES)).sum(axis=1)
        for word in range(WORDS):
            sob = int(word == 0)
            last = word == WORDS - 1
            words.append((sob << 34) | (int(bits[word]) << 18)
                         | (int(last) << 17) | (count if last else 0))
    return words


def input_words(words):
    """Demapper words {dm_sob, dm_llr[95:0]} from (sob, values) pairs."""
    lines = []
    for sob, values in words:
        packed = int(sob) << 96
        for lane, value in enumerate(values):
            packed |= (int(value) & 0x3F) << (6 * lane)
        lines.append(packed)
    return lines
