# ============================================================================
# test_covariance.py : positive semi-definite guard of the fixed model
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import srt_fixed

LIMIT = (1 << 20) - 1


def semidefinite(p):
    # Exact on the integers, six entries in the order 00 11 22 01 02 12
    return srt_fixed.minors_nonnegative(p)


def guarded(u):
    _, _, passed = srt_fixed.guard_test(u)
    return u if passed else srt_fixed.guard_limit(u)


def random_u(rng):
    top = rng.choice([1 << 10, 1 << 15, LIMIT])
    diag = [rng.randrange(top + 1) for _ in range(3)]
    if rng.random() < 0.2:
        diag[rng.randrange(3)] = rng.choice([0, 1, 2, LIMIT])
    off = []
    for i, j in srt_fixed.PAIRS[3:]:
        bound = int((diag[i] * diag[j]) ** 0.5)
        value = int(rng.uniform(-1.2, 1.2) * bound)
        if rng.random() < 0.05:
            value = rng.randrange(-(1 << 20), 1 << 20)
        off.append(srt_fixed.sat(value, 21))
    return diag + off


def rank_one(vector, scale):
    return [scale * vector[i] * vector[j] for i, j in srt_fixed.PAIRS]


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def test_minors_match_definition():
    assert semidefinite([4, 4, 4, 2, 2, 2])
    assert semidefinite([1, 1, 1, 1, 1, 1])
    assert semidefinite([0, 0, 0, 0, 0, 0])
    assert not semidefinite([1, 1, 1, -1, -1, -1])
    assert not semidefinite([0, 5, 5, 1, 0, 0])
    assert not semidefinite([2, 2, 2, 2, 2, -2])


def test_guard_output_semidefinite():
    # Every guarded matrix is positive semi-definite, whatever U holds
    rng = random.Random(5)
    limited = 0
    for _ in range(20000):
        u = random_u(rng)
        p = guarded(u)
        assert semidefinite(p), (u, p)
        assert all(0 <= value <= LIMIT for value in p[:3])
        assert all(-(1 << 20) <= value < (1 << 20) for value in p[3:])
        limited += p != u
    assert 0 < limited < 20000


def test_guard_keeps_unscaled_semidefinite():
    # Below 2^(GUARD_WIDTH - 1) on the diagonal every k is 0 and the test is
    # exact, so a singular positive semi-definite U passes unchanged
    checked = 0
    for vector in ([1, 2, 3], [5, -4, 0], [3, 3, -3], [1, -1, 2]):
        for scale in (1, 3, 7, 40):
            u = rank_one(vector, scale)
            if max(u[:3]) >= 1 << (srt_fixed.GUARD_WIDTH - 1):
                continue
            k, _, passed = srt_fixed.guard_test(u)
            assert k == [0, 0, 0] and passed
            checked += 1
    assert checked >= 6


def test_guard_keeps_definite_with_margin():
    # With U - 5 D^-2 positive semi-definite the test passes
    rng = random.Random(9)
    for _ in range(2000):
        rows = [[rng.uniform(-1.0, 1.0) for _ in range(3)] for _ in range(3)]
        top = rng.uniform(1e-3, 0.9) * LIMIT
        full = [[sum(rows[i][m] * rows[j][m] for m in range(3)) for j in range(3)]
                for i in range(3)]
        scale = top / max(full[i][i] for i in range(3))
        u = [int(scale * full[i][j]) for i, j in srt_fixed.PAIRS]
        k, _, passed = srt_fixed.guard_test(u)
        margin = [5 << (2 * value) for value in k]
        shrunk = [u[i] - margin[i] for i in range(3)] + u[3:]
        if semidefinite(shrunk):
            assert passed, u


def test_guard_rejects_indefinite():
    for u in ([1000, 1000, 1000, 1001, 0, 0], [LIMIT, LIMIT, 100, LIMIT, 0, 0],
              [0, 0, 2422, -228, 860, 537]):
        _, _, passed = srt_fixed.guard_test(u)
        assert not passed
        assert semidefinite(srt_fixed.guard_limit(u))


def test_guard_limit_halves_off_diagonal():
    assert srt_fixed.guard_limit([1000, 400, 0, 900, -5, -300]) == [1000, 400, 0, 200, 0, 0]
    assert srt_fixed.guard_limit([LIMIT, LIMIT, LIMIT, -(1 << 20), 3, 7]) == \
        [LIMIT, LIMIT, LIMIT, -(LIMIT >> 1), 3, 7]
