import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pimc_model as pm


def test_rnd_sat():
    assert pm.rnd(3, 1) == 2
    assert pm.rnd(-3, 1) == -1
    assert pm.rnd(-4, 2) == -1
    assert pm.sat(40000, 16) == 32767
    assert pm.sat(-40000, 16) == -32768


def test_pack_round_trip():
    for value in [(0, 0), (-1, 1), (32767, -32768), (-12345, 321)]:
        assert pm.unpack(pm.pack(value)) == value


def test_nco_table_corners():
    assert pm.NCO_TABLE[0] == (32767, 0)
    assert pm.NCO_TABLE[256] == (0, 32767)
    assert pm.NCO_TABLE[512] == (-32767, 0)


def test_basis_unit_stream():
    full = (32767, 0)
    terms = pm.basis_terms([full] * 4, 0)
    assert all(term == (32764, 0) for term in terms)


def test_rsqrt_accuracy():
    rng = random.Random(5)
    for _ in range(3000):
        a = rng.randint(1, 1 << rng.randint(1, 60))
        g, sh = pm.rsqrt(a)
        assert sh % 2 == 0
        assert 0 < g < (1 << 18)
        approx = g / 65536 * 2 ** (1 - sh / 2)
        assert abs(approx * math.sqrt(a / 2 ** 32) - 1) < 5e-5


def test_rsqrt_tables_exact():
    # G0 is the integer nearest to 2**20 / sqrt(i + 0.5), checked without floats
    for i in range(64, 256):
        g0 = pm.G0_TABLE[i]
        assert (2 * g0 - 1) ** 2 * (2 * i + 1) <= 2 ** 43 < (2 * g0 + 1) ** 2 * (2 * i + 1)
        assert pm.G3_TABLE[i] == (g0 ** 3 + 2 ** 31) >> 32
    assert pm.G0_TABLE[64] == 130563
    assert pm.G0_TABLE[255] == 65600


def random_vector(rng, scale):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(pm.TERMS)]


def channel(weights, x_list, mask, taps):
    acc = (0, 0)
    for t in pm.selected_terms(mask, taps):
        acc = pm.cadd(acc, pm.cmul(weights[t], x_list[t]))
    return pm.csat(pm.crnd(acc, 12), 16)


def check_converges(mask, taps):
    rng = random.Random(mask * 16 + taps)
    target = random_vector(rng, 3000)
    state = pm.RlsState(taps, 256)
    for _ in range(300):
        x_list = random_vector(rng, 8000)
        y = channel(target, x_list, mask, taps)
        pm.rls_update(state, x_list, y, mask, 65207, 16, taps)
        weights = pm.back_substitute(state)
    chosen = pm.selected_terms(mask, taps)
    for t in range(pm.TERMS):
        if t in chosen:
            assert abs(weights[t][0] - target[t][0]) <= 2
            assert abs(weights[t][1] - target[t][1]) <= 2
        else:
            assert weights[t] == (0, 0)


def test_rls_converges_full():
    check_converges(0xFF, 8)


def test_rls_converges_taps_six_and_seven():
    check_converges(0xFF, 6)
    check_converges(0xFF, 7)
    check_converges(0xB7, 6)


def test_identity_rows_keep_state():
    state = pm.RlsState(8, 256)
    silent = [(0, 0)] * pm.TERMS
    pm.rls_update(state, silent, (0, 0), 0x0F, 65207, 16, 8)
    assert state.inverse[4:] == [None] * 4
    assert state.r[5][5] == (256, 0)
    assert state.r[0][0][0] < 256


def test_floor_stops_forgetting():
    state = pm.RlsState(8, 256)
    silent = [(0, 0)] * pm.TERMS
    for _ in range(400):
        pm.rls_update(state, silent, (0, 0), 0xFF, 60000, 16, 8)
    diagonal = state.r[0][0][0]
    assert 16 <= diagonal < 18
    assert pm.back_substitute(state) == [(0, 0)] * pm.TERMS
