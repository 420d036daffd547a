"""Extended BCH(256,239) component code, systematic encoder and word map."""

import numpy as np

from . import gf

LENGTH = 256
HALF = 128
PARITY_BITS = 17
INFO_BITS = HALF - PARITY_BITS
CODEWORDS = 128
BEATS = 8
LANES = 16
WORDS = CODEWORDS * BEATS
VALUES = WORDS * LANES

SHIFTS = (5, 6, 9, 14, 20, 27, 37, 39)


# Generator polynomial
def _minimal_polynomial(element):
    conjugates = []
    root = element
    while root not in conjugates:
        conjugates.append(root)
        root = gf.mul(root, root)
    poly = [1]
    for root in conjugates:
        shifted = [0] + poly
        scaled = [gf.mul(coef, root) for coef in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    assert all(coef in (0, 1) for coef in poly)
    return poly


def _multiply_binary(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for k, bk in enumerate(b):
                product[i + k] ^= bk
    return product


# Coefficients from x^0 upwards
GENERATOR = _multiply_binary(_minimal_polynomial(gf.EXP[1]),
                             _minimal_polynomial(gf.EXP[3]))
assert len(GENERATOR) == PARITY_BITS


def _remainder(exponent):
    register = [0] * (exponent + 1)
    register[exponent] = 1
    degree = len(GENERATOR) - 1
    for top in range(exponent, degree - 1, -1):
        if register[top]:
            for i, coef in enumerate(GENERATOR):
                register[top - degree + i] ^= coef
    return register[:degree]


# Parity matrix: row i is position 17 + i, column p is parity position 1 + p
PARITY_MATRIX = np.array([_remainder(position - 1)
                          for position in range(PARITY_BITS, LENGTH)],
                         dtype=np.uint8)

# alpha^(j-1) and alpha^(3(j-1)) by position, zero at position 0
POWER1 = np.array([0] + [gf.EXP[j - 1] for j in range(1, LENGTH)], dtype=np.int64)
POWER3 = np.array([0] + [gf.EXP[(3 * (j - 1)) % gf.ORDER] for j in range(1, LENGTH)],
                  dtype=np.int64)


def encode_codewords(info, old):
    """Encode rows of 111 information bits against rows of 128 old-half bits."""
    info = np.asarray(info, dtype=np.uint8)
    old = np.asarray(old, dtype=np.uint8)
    data = np.concatenate([info, old], axis=1)
    parity = (data.astype(np.int64) @ PARITY_MATRIX) & 1
    word = np.concatenate([np.zeros((len(data), 1), dtype=np.uint8),
                           parity.astype(np.uint8), data], axis=1)
    word[:, 0] = word.sum(axis=1) & 1
    return word


def syndromes(hard):
    """S1, S3 and overall parity of rows of 256 hard bits."""
    hard = np.atleast_2d(np.asarray(hard)).astype(bool)
    s1 = np.bitwise_xor.reduce(np.where(hard, POWER1, 0), axis=1)
    s3 = np.bitwise_xor.reduce(np.where(hard, POWER3, 0), axis=1)
    parity = hard.sum(axis=1) & 1
    return s1, s3, parity


# Word map
def old_word(codeword, beat, shifts=SHIFTS):
    """Word of block n-1 that is old-half beat `beat` of codeword `codeword` of block n."""
    return ((codeword - shifts[beat]) % CODEWORDS) * BEATS + beat


def value_index(shifts=SHIFTS):
    """Index arrays into a block of 16,384 values, one row per codeword.

    The new half of codeword c takes values 128c .. 128c+127 of its own block,
    and the old half the returned indices into the previous block.
    """
    new = np.arange(VALUES).reshape(CODEWORDS, HALF)
    old = np.empty((CODEWORDS, HALF), dtype=np.int64)
    for c in range(CODEWORDS):
        for j in range(HALF):
            beat, lane = divmod(j, LANES)
            old[c, j] = old_word(c, beat, shifts) * LANES + lane
    return new, old


NEW_INDEX, OLD_INDEX = value_index()


def encode_block(info, previous):
    """Encode one coder block from 128 x 111 information bits and the previous block."""
    old = np.asarray(previous, dtype=np.uint8)[OLD_INDEX]
    word = encode_codewords(info, old)
    return word[:, :HALF].reshape(VALUES)
