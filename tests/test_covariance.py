# ============================================================================
# test_covariance.py : stored factor and its update in the fixed model
# ============================================================================

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import srt_fixed

FRAC = srt_fixed.FACTOR_FRAC


def product(f):
    # f f^T of a lower factor, as a full matrix
    return [[sum(f[i][k] * f[j][k] for k in range(3)) for j in range(3)] for i in range(3)]


def random_psd(rng, rank=3, top=1.0):
    rows = [[rng.gauss(0.0, 1.0) for _ in range(rank)] for _ in range(3)]
    m = [[sum(rows[i][k] * rows[j][k] for k in range(rank)) for j in range(3)] for i in range(3)]
    scale = top / max(m[i][i] for i in range(3))
    return [[round(scale * m[i][j] * (1 << (2 * FRAC))) for j in range(3)] for i in range(3)]


# ----------------------------------------------------------------------------
# Square roots and reciprocals
# ----------------------------------------------------------------------------

def test_rsqrt_accuracy():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        d = rng.randrange(1, 1 << rng.randrange(1, 64))
        y, shift = srt_fixed.rsqrt(d)
        exact = 2.0 ** shift / math.sqrt(d)
        worst = max(worst, abs(y - exact) / exact)
    assert worst < 2.0 ** -27, worst
    assert srt_fixed.rsqrt(0) == (0, 0) and srt_fixed.rsqrt(-5) == (0, 0)


def test_reciprocal_accuracy():
    rng = random.Random(4)
    worst = 0.0
    for _ in range(20000):
        det = rng.randrange(1, 1 << rng.randrange(1, 90))
        rd, n = srt_fixed.reciprocal(det)
        exact = 2.0 ** (31 + n) / det
        worst = max(worst, abs(rd - exact) / exact)
    assert worst < 2.0 ** -29, worst


# ----------------------------------------------------------------------------
# Factor of P+
# ----------------------------------------------------------------------------

def test_factor_reproduces_definite():
    # A definite matrix comes back to within a few LSB of Q56 per unit of
    # its own scale
    rng = random.Random(5)
    for _ in range(2000):
        m = random_psd(rng, top=rng.choice([1e-4, 0.1, 1.0, 3.0]))
        f = srt_fixed.factor(m)
        back = product(f)
        scale = max(m[i][i] for i in range(3))
        error = max(abs(back[i][j] - m[i][j]) for i in range(3) for j in range(3))
        assert error <= scale * 2.0 ** -24 + 2.0 ** 30, (m, f)
        assert all(f[i][i] >= 0 for i in range(3))


def test_factor_keeps_singular_small():
    # Rank one and rank two matrices, as r = 0 gives: the columns under a
    # zero pivot stay near zero, and the product matches the matrix to
    # 2^-17 of its scale, the order of the rounding of the Q19 state
    rng = random.Random(6)
    for rank in (1, 2):
        for _ in range(1000):
            m = random_psd(rng, rank=rank, top=rng.choice([1e-3, 1.0]))
            f = srt_fixed.factor(m)
            back = product(f)
            scale = max(m[i][i] for i in range(3))
            error = max(abs(back[i][j] - m[i][j]) for i in range(3) for j in range(3))
            assert error <= scale * 2.0 ** -17 + 2.0 ** 34, (rank, m, f)


def test_factor_of_zero():
    assert srt_fixed.factor([[0] * 3 for _ in range(3)]) == [[0] * 3 for _ in range(3)]


def test_factor_fails_without_floor(monkeypatch):
    # A rank-one matrix with a pivot of rounding noise: without the floor the
    # column below that pivot is noise divided by noise
    rng = random.Random(8)
    monkeypatch.setattr(srt_fixed, 'FACTOR_FLOOR', 0)
    worst = 0.0
    for _ in range(300):
        m = random_psd(rng, rank=1, top=1.0)
        m[1][1] += 1
        back = product(srt_fixed.factor(m))
        worst = max(worst, max(abs(back[i][j] - m[i][j]) for i in range(3) for j in range(3)))
    assert worst > 2.0 ** 40
