"""Input and expected output words of one engine, from the reference model.

Usage: python3 tests/unit/engine/engine_cases.py OUTPUT_DIR [BLOCKS] [SEED]
Writes input.hex and expected.hex, one {count, data} word of 81 bits a line.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import channel  # noqa: E402
from model.code import WORDS, LANES  # noqa: E402
from model.engine import Engine  # noqa: E402


def pack(hard, mag):
    values = (hard.reshape(WORDS, LANES) << 3) | mag.reshape(WORDS, LANES)
    return [sum(int(v) << (4 * lane) for lane, v in enumerate(row)) for row in values]


def lines(words, count):
    return [f"{(count if w == WORDS - 1 else 0) << 64 | word:021x}" for w, word in enumerate(words)]


def main():
    directory = sys.argv[1]
    blocks = int(sys.argv[2]) if len(sys.argv) > 2 else 7
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = np.random.default_rng(seed)
    source = channel.Source(rng)
    engine = Engine(16, True)
    inputs = []
    expected = []
    for block in range(blocks):
        hard, mag = channel.clip(channel.modulate(source.next_block(), channel.WORKLOAD_BER, rng))
        count = 1000 + 7 * block
        inputs += lines(pack(hard, mag), count)
        drained = engine.step_block(hard, mag, count)
        if drained is not None:
            expected += lines(pack(drained[0], drained[1]), drained[2])
    os.makedirs(directory, exist_ok=True)
    for name, content in (("input.hex", inputs), ("expected.hex", expected)):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(content) + "\n")
    print(f"{blocks} blocks in, {len(expected) // WORDS} blocks expected")


if __name__ == "__main__":
    main()
