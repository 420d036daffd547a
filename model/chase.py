"""Chase decoder and soft update, batched over codewords."""

import numpy as np

from . import gf
from .code import LENGTH, HALF, LANES, BEATS, POWER1, POWER3

FAILED_METRIC = 1 << 20

# Arrival order of positions: beat, then new word before old word, then lane
ARRIVAL = np.array([half * HALF + beat * LANES + lane
                    for beat in range(BEATS)
                    for half in (0, 1)
                    for lane in range(LANES)], dtype=np.int64)


# The engine's setting, taken from the first synthesis (runs/)
TEST_PATTERNS = 8


def search_length(test_patterns):
    return max(1, (test_patterns - 1).bit_length())


def least_reliable(mag, count):
    """Positions of the `count` lowest magnitudes, ties to the earliest arrival."""
    mag = np.asarray(mag, dtype=np.int64)
    key = mag[:, ARRIVAL] * LENGTH + np.arange(LENGTH)
    first = np.argsort(key, axis=1, kind="stable")[:, :count]
    return ARRIVAL[first]


def _solve(s1, s3, parity):
    """Double-error solve with the parity rule.

    Returns (fail, first, second), where first and second are error positions
    or -1 when absent.
    """
    first = np.full(s1.shape, -1, dtype=np.int64)
    second = np.full(s1.shape, -1, dtype=np.int64)
    fail = (s1 == 0) & (s3 != 0)

    s1_cube = gf.cube_array(s1)
    single = (s1 != 0) & (s3 == s1_cube)
    double = (s1 != 0) & ~single
    first = np.where(single, gf.LOG_ARRAY[s1] + 1, first)

    c = gf.div_array(s3, s1_cube) ^ 1
    fail |= double & (gf.TRACE_ARRAY[c] == 1)
    y = gf.HALF_ROOT_ARRAY[c]
    x1 = gf.mul_array(s1, y)
    x2 = x1 ^ s1
    solved = double & (gf.TRACE_ARRAY[c] == 0)
    first = np.where(solved, gf.LOG_ARRAY[x1] + 1, first)
    second = np.where(solved, gf.LOG_ARRAY[x2] + 1, second)

    # Overall parity
    size = (first >= 0).astype(np.int64) + (second >= 0)
    odd = (parity ^ (size & 1)) == 1
    fail |= odd & (size == 2)
    add_zero = odd & (size < 2)
    first = np.where(add_zero & (size == 0), 0, first)
    second = np.where(add_zero & (size == 1), 0, second)

    first = np.where(fail, -1, first)
    second = np.where(fail, -1, second)
    return fail, first, second


def decode_batch(hard, mag, test_patterns):
    """Decode rows of 256 values.

    Returns (ok, flips, rho, best) with flips a boolean array of the best
    candidate's flip set T and best its pattern number (-1 when failed).
    """
    hard = np.atleast_2d(np.asarray(hard, dtype=np.int64))
    mag = np.atleast_2d(np.asarray(mag, dtype=np.int64))
    rows = np.arange(len(hard))
    count = search_length(test_patterns)

    s1 = np.bitwise_xor.reduce(np.where(hard == 1, POWER1, 0), axis=1)
    s3 = np.bitwise_xor.reduce(np.where(hard == 1, POWER3, 0), axis=1)
    parity = hard.sum(axis=1) & 1
    lrp = least_reliable(mag, count)
    lrp_mag = mag[rows[:, None], lrp]
    lrp_power1 = POWER1[lrp]
    lrp_power3 = POWER3[lrp]

    metric = np.empty((len(hard), test_patterns), dtype=np.int64)
    error_first = np.empty_like(metric)
    error_second = np.empty_like(metric)

    for k in range(test_patterns):
        bits = [i for i in range(count) if k >> i & 1]
        ps1 = s1.copy()
        ps3 = s3.copy()
        flip_metric = np.zeros(len(hard), dtype=np.int64)
        for i in bits:
            ps1 ^= lrp_power1[:, i]
            ps3 ^= lrp_power3[:, i]
            flip_metric += lrp_mag[:, i]
        fail, first, second = _solve(ps1, ps3, parity ^ (len(bits) & 1))

        # Symmetric difference with the flipped set
        total = flip_metric
        for error in (first, second):
            present = error >= 0
            in_pattern = np.zeros(len(hard), dtype=bool)
            for i in bits:
                in_pattern |= lrp[:, i] == error
            error_mag = mag[rows, np.maximum(error, 0)]
            total = total + np.where(present, np.where(in_pattern, -error_mag, error_mag), 0)

        metric[:, k] = np.where(fail, FAILED_METRIC, total)
        error_first[:, k] = first
        error_second[:, k] = second

    # Selection
    best = np.argmin(metric, axis=1)
    best_metric = metric[rows, best]
    ok = best_metric < FAILED_METRIC
    above = np.where(metric > best_metric[:, None], metric, FAILED_METRIC)
    competitor = above.min(axis=1)
    rho = np.where(competitor >= FAILED_METRIC, 7, np.minimum(7, competitor - best_metric))
    rho = np.where(ok, rho, 0)

    # Flip set of the best candidate
    flips = np.zeros((len(hard), LENGTH), dtype=bool)
    for i in range(count):
        chosen = ok & ((best >> i & 1) == 1)
        flips[rows[chosen], lrp[chosen, i]] ^= True
    for errors in (error_first, error_second):
        position = errors[rows, best]
        chosen = ok & (position >= 0)
        flips[rows[chosen], position[chosen]] ^= True

    return ok, flips, rho, np.where(ok, best, -1)


def update_batch(hard, mag, ok, flips, rho, enable=True):
    """Soft update of rows of 256 values; returns (hard, mag)."""
    hard = np.atleast_2d(np.asarray(hard, dtype=np.int64))
    mag = np.atleast_2d(np.asarray(mag, dtype=np.int64))
    apply = np.asarray(ok, dtype=bool)[:, None] & bool(enable) & flips
    step = np.asarray(rho, dtype=np.int64)[:, None] // 2

    # A flipped value moves towards the decision by rho div 2
    crosses = step > mag
    new_hard = np.where(apply & crosses, 1 - hard, hard)
    new_mag = np.where(apply, np.abs(mag - step), mag)
    return new_hard, new_mag


def decode(hard, mag, test_patterns=TEST_PATTERNS):
    """Decode one codeword; returns (ok, sorted flip positions, rho)."""
    ok, flips, rho, _ = decode_batch([hard], [mag], test_patterns)
    return bool(ok[0]), [int(j) for j in np.flatnonzero(flips[0])], int(rho[0])


def update(hard, mag, ok, flips, rho, enable=True):
    """Soft update of one codeword from decode()'s result; returns (hard, mag) lists."""
    mask = np.zeros((1, LENGTH), dtype=bool)
    mask[0, list(flips)] = True
    new_hard, new_mag = update_batch([hard], [mag], [ok], mask, [rho], enable)
    return [int(x) for x in new_hard[0]], [int(x) for x in new_mag[0]]
