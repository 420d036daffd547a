"""GF(2^8) arithmetic with the primitive polynomial 0x11D and alpha = 0x02."""

import numpy as np

PRIMITIVE = 0x11D
ORDER = 255

# Exponent and log tables
EXP = [0] * (2 * ORDER)
LOG = [-1] * 256
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    EXP[_power + ORDER] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def trace(c):
    total = 0
    term = c
    for _ in range(8):
        total ^= term
        term = mul(term, term)
    return total


# Root of y^2 + y = c with bit 0 clear, or -1 when the trace of c is 1
HALF_ROOT = [-1] * 256
for _y in range(256):
    _c = mul(_y, _y) ^ _y
    if not _y & 1:
        HALF_ROOT[_c] = _y

TRACE = [trace(c) for c in range(256)]

# Array forms for batch work
EXP_ARRAY = np.array(EXP, dtype=np.int64)
LOG_ARRAY = np.array([0 if x < 0 else x for x in LOG], dtype=np.int64)
TRACE_ARRAY = np.array(TRACE, dtype=np.int64)
HALF_ROOT_ARRAY = np.array([max(y, 0) for y in HALF_ROOT], dtype=np.int64)


def mul_array(a, b):
    product = EXP_ARRAY[LOG_ARRAY[a] + LOG_ARRAY[b]]
    return np.where((a == 0) | (b == 0), 0, product)


def div_array(a, b):
    """Elementwise a / b for b != 0; entries with b == 0 come back as 0."""
    quotient = EXP_ARRAY[(LOG_ARRAY[a] - LOG_ARRAY[b]) % ORDER]
    return np.where((a == 0) | (b == 0), 0, quotient)


def cube_array(a):
    return np.where(a == 0, 0, EXP_ARRAY[(3 * LOG_ARRAY[a]) % ORDER])
