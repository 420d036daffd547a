"""Word-level model of one iteration engine."""

import numpy as np

from . import chase
from .code import NEW_INDEX, OLD_INDEX, VALUES

STRONG_ZERO_MAG = 7


class Block:

    def __init__(self, hard, mag, count):
        self.hard = np.array(hard, dtype=np.int64).reshape(VALUES)
        self.mag = np.array(mag, dtype=np.int64).reshape(VALUES)
        self.count = int(count)
        self.flips = 0


class Engine:
    """One soft iteration over a three-block window.

    Each call to step_block() stands for the 1,024 steps in which block X
    streams in: block X-3 is drained, block X is filled and the 128 codewords
    of block X-1 are decoded and written back.
    """

    def __init__(self, test_patterns=chase.TEST_PATTERNS, correct_enable=True):
        self.test_patterns = test_patterns
        self.correct_enable = bool(correct_enable)
        self.blocks = {}
        self.received = 0
        self.recorder = None

    def step_block(self, hard, mag, count=0):
        """Take one block; return the drained (hard, mag, count) or None."""
        current = self.received
        drained = self.blocks.pop(current - 3, None)
        self.blocks[current] = Block(hard, mag, count)
        self.decode(current - 1)
        self.received += 1
        if drained is None:
            return None
        return drained.hard, drained.mag, drained.count + drained.flips

    def read_half(self, block, index):
        if block is None:
            return np.zeros(index.shape, dtype=np.int64), np.full(index.shape, STRONG_ZERO_MAG)
        return block.hard[index], block.mag[index]

    def decode(self, number):
        # No two codewords of a block share a word, so the 128 decodes of a
        # block are independent and can run as one batch.
        new_block = self.blocks.get(number)
        old_block = self.blocks.get(number - 1)
        new_hard, new_mag = self.read_half(new_block, NEW_INDEX)
        old_hard, old_mag = self.read_half(old_block, OLD_INDEX)
        hard = np.concatenate([new_hard, old_hard], axis=1)
        mag = np.concatenate([new_mag, old_mag], axis=1)
        if self.recorder is not None:
            self.recorder(hard, mag)

        ok, flips, rho, _ = chase.decode_batch(hard, mag, self.test_patterns)
        hard_out, mag_out = chase.update_batch(hard, mag, ok, flips, rho, self.correct_enable)
        changed = hard_out != hard
        half = NEW_INDEX.shape[1]

        # Write-back and flip counts per slot
        for block, index, columns in ((new_block, NEW_INDEX, slice(0, half)),
                                      (old_block, OLD_INDEX, slice(half, None))):
            if block is None:
                continue
            block.hard[index] = hard_out[:, columns]
            block.mag[index] = mag_out[:, columns]
            block.flips += int(changed[:, columns].sum())
