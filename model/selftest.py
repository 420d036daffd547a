"""Self-test of the model: code, decoder, engine, top and map checks."""

import unittest

import numpy as np

from . import channel, chase, code, gf, mapcheck, top
from .engine import Engine


def literal_decode(hard, mag, test_patterns):
    """Scalar decoder written position by position, to cross-check the batch one."""
    s1 = s3 = 0
    for j in range(1, code.LENGTH):
        if hard[j]:
            s1 ^= gf.power(2, j - 1)
            s3 ^= gf.power(2, 3 * (j - 1))
    parity = sum(hard) & 1

    arrival = []
    for beat in range(code.BEATS):
        for half in (0, 1):
            arrival += [half * 128 + beat * 16 + lane for lane in range(16)]
    count = (test_patterns - 1).bit_length()
    lrp = sorted(arrival, key=lambda j: (mag[j], arrival.index(j)))[:count]

    candidates = []
    for k in range(test_patterns):
        flipped = {lrp[i] for i in range(count) if k >> i & 1}
        ps1, ps3 = s1, s3
        for j in flipped:
            if j:
                ps1 ^= gf.power(2, j - 1)
                ps3 ^= gf.power(2, 3 * (j - 1))
        pparity = parity ^ (len(flipped) & 1)
        if ps1 == 0 and ps3 == 0:
            errors = set()
        elif ps1 and ps3 == gf.power(ps1, 3):
            errors = {gf.LOG[ps1] + 1}
        elif ps1:
            c = 1 ^ gf.div(ps3, gf.power(ps1, 3))
            if gf.trace(c):
                continue
            y = next(y for y in range(0, 256, 2) if gf.mul(y, y) ^ y == c)
            x1 = gf.mul(ps1, y)
            errors = {gf.LOG[x1] + 1, gf.LOG[x1 ^ ps1] + 1}
        else:
            continue
        if pparity ^ (len(errors) & 1):
            if len(errors) == 2:
                continue
            errors.add(0)
        flips = flipped ^ errors
        candidates.append((sum(mag[j] for j in flips), k, flips))

    if not candidates:
        return False, [], 0
    best_metric, _, best_flips = min(candidates, key=lambda item: (item[0], item[1]))
    above = [metric for metric, _, _ in candidates if metric > best_metric]
    rho = min(7, min(above) - best_metric) if above else 7
    return True, sorted(best_flips), rho


class CodeTest(unittest.TestCase):

    def test_generator(self):
        self.assertEqual(len(code.GENERATOR), 17)
        for root in (gf.EXP[1], gf.EXP[3]):
            value = 0
            for i, coef in enumerate(code.GENERATOR):
                if coef:
                    value ^= gf.power(root, i)
            self.assertEqual(value, 0)

    def test_encoder_syndromes(self):
        rng = np.random.default_rng(1)
        words = code.encode_codewords(rng.integers(0, 2, (64, code.INFO_BITS)),
                                      rng.integers(0, 2, (64, code.HALF)))
        s1, s3, parity = code.syndromes(words)
        self.assertFalse(s1.any() or s3.any() or parity.any())

    def test_block_coverage(self):
        rng = np.random.default_rng(2)
        source = channel.Source(rng)
        first = source.next_block()
        second = source.next_block()
        words = np.concatenate([second[code.NEW_INDEX], first[code.OLD_INDEX]], axis=1)
        s1, s3, parity = code.syndromes(words)
        self.assertFalse(s1.any() or s3.any() or parity.any())

    def test_quadratic_table(self):
        for c in range(256):
            y = gf.HALF_ROOT[c]
            if gf.TRACE[c]:
                self.assertEqual(y, -1)
            else:
                self.assertEqual(gf.mul(y, y) ^ y, c)
                self.assertEqual(y & 1, 0)


class ChaseTest(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(3)

    def codeword(self):
        return code.encode_codewords(self.rng.integers(0, 2, (1, code.INFO_BITS)),
                                     self.rng.integers(0, 2, (1, code.HALF)))[0].astype(int)

    def test_clean(self):
        word = self.codeword()
        ok, flips, rho = chase.decode(word, self.rng.integers(1, 8, 256))
        self.assertTrue(ok)
        self.assertEqual(flips, [])

    def test_one_and_two_errors(self):
        for errors in (1, 2):
            for _ in range(50):
                word = self.codeword()
                received = word.copy()
                positions = self.rng.choice(256, errors, replace=False)
                received[positions] ^= 1
                mag = self.rng.integers(5, 8, 256)
                mag[positions] = 1
                ok, flips, _ = chase.decode(received, mag)
                self.assertTrue(ok)
                self.assertEqual(flips, sorted(positions.tolist()))

    def test_three_errors_in_search(self):
        for _ in range(50):
            word = self.codeword()
            received = word.copy()
            positions = self.rng.choice(256, 3, replace=False)
            received[positions] ^= 1
            mag = self.rng.integers(4, 8, 256)
            mag[positions] = [0, 1, 1]
            ok, flips, _ = chase.decode(received, mag)
            self.assertTrue(ok)
            self.assertEqual(flips, sorted(positions.tolist()))

    def test_tie_order(self):
        mag = np.full(256, 5)
        tied = [130, 2, 16, 3, 144]
        mag[tied] = 1
        lrp = chase.least_reliable([mag], 4)[0].tolist()
        self.assertEqual(lrp, [2, 3, 130, 16])

    def test_against_literal(self):
        for test_patterns in (8, 16, 24, 32):
            words = code.encode_codewords(self.rng.integers(0, 2, (150, code.INFO_BITS)),
                                          self.rng.integers(0, 2, (150, code.HALF)))
            hard, mag = channel.clip(channel.modulate(words, 0.04, self.rng))
            mag[:20] = self.rng.integers(0, 3, (20, 256))
            hard[20:30] = self.rng.integers(0, 2, (10, 256))
            ok, flips, rho, _ = chase.decode_batch(hard, mag, test_patterns)
            for n in range(len(hard)):
                expected = literal_decode(hard[n].tolist(), mag[n].tolist(), test_patterns)
                got = (bool(ok[n]), np.flatnonzero(flips[n]).tolist(), int(rho[n]))
                self.assertEqual(got, expected, f"codeword {n}, TEST_PATTERNS {test_patterns}")

    def test_update(self):
        hard = [0] * 256
        mag = [3] * 256
        new_hard, new_mag = chase.update(hard, mag, True, [4, 200], 5)
        self.assertEqual((new_hard[4], new_mag[4], new_hard[5], new_mag[5]), (0, 1, 0, 3))
        new_hard, new_mag = chase.update(hard, [1] * 256, True, [4], 7)
        self.assertEqual((new_hard[4], new_mag[4], new_hard[5], new_mag[5]), (1, 2, 0, 1))
        new_hard, new_mag = chase.update(hard, [2] * 256, True, [4], 5)
        self.assertEqual((new_hard[4], new_mag[4]), (0, 0))
        self.assertEqual(chase.update(hard, mag, True, [4], 5, enable=False), (hard, mag))
        self.assertEqual(chase.update(hard, mag, False, [], 0), (hard, mag))


class EngineTest(unittest.TestCase):

    def test_batch_equals_sequential(self):
        rng = np.random.default_rng(4)
        source = channel.Source(rng)
        engine = Engine()
        for _ in range(3):
            hard, mag = channel.clip(channel.modulate(source.next_block(), 0.02, rng))
            engine.step_block(hard, mag)
        new_block = engine.blocks[2]
        old_block = engine.blocks[1]
        hard_new, mag_new = new_block.hard.copy(), new_block.mag.copy()
        hard_old, mag_old = old_block.hard.copy(), old_block.mag.copy()

        # One codeword at a time, each reading what the previous ones wrote
        for c in range(code.CODEWORDS):
            new, old = code.NEW_INDEX[c], code.OLD_INDEX[c]
            hard = np.concatenate([hard_new[new], hard_old[old]])
            mag = np.concatenate([mag_new[new], mag_old[old]])
            ok, flips, rho = chase.decode(hard, mag)
            hard, mag = chase.update(hard, mag, ok, flips, rho)
            hard_new[new], mag_new[new] = hard[:128], mag[:128]
            hard_old[old], mag_old[old] = hard[128:], mag[128:]

        engine.decode(2)
        self.assertTrue((new_block.hard == hard_new).all() and (new_block.mag == mag_new).all())
        self.assertTrue((old_block.hard == hard_old).all() and (old_block.mag == mag_old).all())

    def test_unreceived_reads_strong_zero(self):
        engine = Engine()
        hard, mag = engine.read_half(None, code.OLD_INDEX)
        self.assertTrue((hard == 0).all() and (mag == 7).all())


class TopTest(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(5)

    def blocks(self, count, ber):
        source = channel.Source(self.rng)
        sent = [source.next_block() for _ in range(count)]
        return sent, [channel.modulate(bits, ber, self.rng).reshape(code.WORDS, -1)
                      for bits in sent]

    def test_clean_latency(self):
        sent, values = self.blocks(20, 0.0)
        out = top.Pipeline().run(values)
        self.assertEqual(len(out), 2)
        for (hard, count), bits in zip(out, sent):
            self.assertEqual(count, 0)
            self.assertTrue((hard.reshape(-1) == bits).all())

    def test_disabled_engines_pass_hard_bits(self):
        _, values = self.blocks(19, 0.02)
        out = top.Pipeline(enables=[False] * top.ENGINES).run(values)
        hard, count = out[0]
        self.assertEqual(count, 0)
        self.assertTrue((hard == channel.clip(values[0])[0]).all())

    def test_framing(self):
        word = np.zeros(16, dtype=np.int64)
        words = [(0, word + 1)] * 3 + [(1, word + 2)] + [(0, word)] * 1023
        words += [(0, word)] * 10 + [(1, word)] + [(0, word)] * 1023
        blocks, errors = top.frame(words)
        self.assertEqual((len(blocks), errors), (3, 2))
        self.assertEqual(blocks[0][0, 0], 2)
        self.assertTrue((blocks[1] == 0).all())

    def test_output_word(self):
        hard = np.zeros((code.WORDS, 16), dtype=np.int64)
        hard[0, 0] = 1
        words = top.output_words([(hard, 5)])
        self.assertEqual(words[0], (1 << 34) | (1 << 18))
        self.assertEqual(words[-1], (1 << 17) | 5)


class MapTest(unittest.TestCase):

    def test_map_passes(self):
        results, _ = mapcheck.run(mapcheck.Schedule(), 6)
        self.assertEqual({name: errors for name, errors in results.items() if errors}, {})

    def test_breaks_fail(self):
        for name, (_, apply) in mapcheck.BREAKS.items():
            schedule = mapcheck.Schedule()
            apply(schedule)
            results, _ = mapcheck.run(schedule, 6)
            self.assertTrue(results[name], name)


if __name__ == "__main__":
    unittest.main()
