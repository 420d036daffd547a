"""Post-FEC bit error rate of the pipeline after each engine."""

import argparse
import multiprocessing
import time

import numpy as np

from . import channel, chase, code, top

# Information positions 17 to 127 of every codeword's new half
INFO_VALUES = (np.arange(code.CODEWORDS)[:, None] * code.HALF
               + np.arange(code.PARITY_BITS, code.HALF)).reshape(-1)


def stream(arguments):
    """Errors after each engine for one stream of freshly encoded blocks."""
    seed, blocks, ber, test_patterns = arguments
    rng = np.random.default_rng(seed)
    source = channel.Source(rng)
    pipeline = top.Pipeline(test_patterns)
    sent = []
    errors = np.zeros((top.ENGINES + 1, 2), dtype=np.int64)
    counted = np.zeros(top.ENGINES + 1, dtype=np.int64)

    for number in range(blocks):
        bits = source.next_block()
        sent.append(bits)
        values = channel.modulate(bits, ber, rng)
        hard, _ = channel.clip(values)
        wrong = hard != bits
        errors[0] += wrong.sum(), wrong[INFO_VALUES].sum()
        counted[0] += 1

        for engine, drained in enumerate(pipeline.step_block(values.reshape(code.WORDS, -1))):
            if drained is None:
                continue
            # Engine e drains block n - 3(e + 1) when block n enters the pipeline
            wrong = drained[0] != sent[number - 3 * (engine + 1)]
            errors[engine + 1] += wrong.sum(), wrong[INFO_VALUES].sum()
            counted[engine + 1] += 1
    return errors, counted


def rate(errors, bits):
    if errors:
        return f"{errors / bits:.2e}"
    return f"< {3.0 / bits:.1e}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=300, help="blocks per stream")
    parser.add_argument("--streams", type=int, default=2, help="parallel streams")
    parser.add_argument("--ber", type=float, default=channel.WORKLOAD_BER)
    parser.add_argument("--test-patterns", type=int, default=chase.TEST_PATTERNS)
    parser.add_argument("--seed", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    jobs = [(args.seed + n, args.blocks, args.ber, args.test_patterns)
            for n in range(args.streams)]
    with multiprocessing.Pool(args.streams) as pool:
        results = pool.map(stream, jobs)
    errors = sum(result[0] for result in results)
    counted = sum(result[1] for result in results)

    print(f"pre-FEC BER {args.ber:.1e}, TEST_PATTERNS {args.test_patterns}, "
          f"{args.streams} streams of {args.blocks} blocks, {time.time() - start:.0f} s")
    print(f"{'stage':<10} {'blocks':>7} {'bits':>11} {'errors':>9} {'BER':>10} "
          f"{'info bits':>11} {'errors':>9} {'BER':>10}")
    for stage in range(top.ENGINES + 1):
        name = "channel" if stage == 0 else f"engine {stage - 1}"
        bits = int(counted[stage]) * code.VALUES
        info = int(counted[stage]) * len(INFO_VALUES)
        print(f"{name:<10} {counted[stage]:>7} {bits:>11} {errors[stage, 0]:>9} "
              f"{rate(errors[stage, 0], bits):>10} {info:>11} {errors[stage, 1]:>9} "
              f"{rate(errors[stage, 1], info):>10}")


if __name__ == "__main__":
    main()
