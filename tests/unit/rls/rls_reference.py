"""Bit-exact QR-RLS update and back-substitution, written from the Arithmetic section of doc/plan.rst."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "rtl" / "part"))

import gen_rsqrt_table

G0_TABLE, G3_TABLE = gen_rsqrt_table.tables()
TERMS = 8


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def rsqrt(a):
    length = a.bit_length()
    sh = 2 * ((length - 30 + 1) // 2)
    m = a >> sh if sh >= 0 else a << -sh
    index = m >> 22
    g = rnd(3 * G0_TABLE[index] * (1 << 30) - m * G3_TABLE[index], 31)
    return g, sh


def selected_terms(mask, taps):
    return [t for t in range(TERMS) if mask >> t & 1][:taps]


class RlsState:
    def __init__(self, taps, delta):
        self.taps = taps
        self.r = [[(delta if i == j else 0, 0) for j in range(taps)] for i in range(taps)]
        self.z = [(0, 0)] * taps
        self.inverse = [(0, 0)] * taps
        self.weights = [(0, 0)] * TERMS
        self.terms = []


def rls_update(state, x_terms, y, mask, beta, floor):
    """One update from a snapshot: x_terms are eight 16-bit complex samples in term order."""
    taps = state.taps
    terms = selected_terms(mask, taps)
    state.terms = terms
    v = [(x_terms[t][0] * 2, x_terms[t][1] * 2) for t in terms] + [(0, 0)] * (taps - len(terms))
    vz = (y[0] * 2, y[1] * 2)
    for r in range(taps):
        rho = state.r[r][r][0]
        xr, xi = v[r]
        br = rnd(beta * rho, 16)
        a = br * br + xr * xr + xi * xi
        if r >= len(terms) or a < floor * floor or a == 0:
            state.inverse[r] = (0, 0)
            continue
        g, sh = rsqrt(a)
        k = 15 + sh // 2
        c = sat(rnd(br * g, k), 18)
        sr = sat(rnd(xr * g, k), 18)
        si = sat(rnd(xi * g, k), 18)
        state.r[r][r] = (sat(rnd(c * br + sr * xr + si * xi, 16), 24), 0)
        state.inverse[r] = (g, sh)

        def rotate(element, vin):
            bjr = rnd(beta * element[0], 16)
            bji = rnd(beta * element[1], 16)
            vr, vi = vin
            new_element = (sat(rnd(c * bjr + sr * vr + si * vi, 16), 24),
                           sat(rnd(c * bji + sr * vi - si * vr, 16), 24))
            new_v = (sat(rnd(c * vr - (sr * bjr - si * bji), 16), 24),
                     sat(rnd(c * vi - (sr * bji + si * bjr), 16), 24))
            return new_element, new_v

        for j in range(r + 1, taps):
            state.r[r][j], v[j] = rotate(state.r[r][j], v[j])
        state.z[r], vz = rotate(state.z[r], vz)


def back_substitute(state):
    taps = state.taps
    w = [(0, 0)] * taps
    for r in range(taps - 1, -1, -1):
        acc_re = state.z[r][0] << 16
        acc_im = state.z[r][1] << 16
        for j in range(r + 1, taps):
            rr, ri = state.r[r][j]
            wr, wi = w[j]
            acc_re -= rr * wr - ri * wi
            acc_im -= rr * wi + ri * wr
        num = (sat(rnd(acc_re, 16), 24), sat(rnd(acc_im, 16), 24))
        g, sh = state.inverse[r]
        if g == 0:
            w[r] = (0, 0)
        else:
            k = 15 + sh // 2
            w[r] = (sat(rnd(num[0] * g, k), 24), sat(rnd(num[1] * g, k), 24))
    weights = [(0, 0)] * TERMS
    for r, t in enumerate(state.terms):
        weights[t] = (sat(rnd(w[r][0], 4), 16), sat(rnd(w[r][1], 4), 16))
    state.weights = weights
    return weights
