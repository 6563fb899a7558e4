"""Bit-accurate arithmetic of the Avens-CAL calibration engine."""

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

from dataclasses import dataclass, field

import numpy as np

CHIPS = 32
SUBBANDS = 256
UNITY = 1 << 14
UNITY_WORD = 0x40000000


# Rounding and limits

def rnd(value, shift):
    """Round half up: floor((v + 2^(k-1)) / 2^k)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rne(value, shift):
    """Round to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturates(value, bits):
    """True where sat(value, bits) would clip."""
    return (value > (1 << (bits - 1)) - 1) | (value < -(1 << (bits - 1)))


# Words

def pack(high, low):
    return ((np.asarray(high, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(low, dtype=np.int64) & 0xFFFF)


def unpack(word):
    word = np.asarray(word, dtype=np.int64)
    return wrap(word >> 16, 16), wrap(word & 0xFFFF, 16)


# Walsh codes

def parity(value):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    while np.any(value):
        result ^= value & 1
        value = value >> 1
    return result


def walsh_sign(row, chip):
    """s_k(c) = 1 - 2*parity(row & c)."""
    return 1 - 2 * parity(np.asarray(row, dtype=np.int64) & np.asarray(chip, dtype=np.int64))


def sign_matrix(rows):
    """Signs of every lane (rows) over the 32 chips of a period (columns)."""
    rows = np.asarray(rows, dtype=np.int64)
    return walsh_sign(rows[:, None], np.arange(CHIPS)[None, :])


# Corrector

def corrector(xi, xq, wr, wi):
    yi = sat(rnd(xi * wr - xq * wi, 13), 14)
    yq = sat(rnd(xi * wi + xq * wr, 13), 14)
    return yi, yq


# Chip integration

def integrate_frame(g, b, int_shift, first):
    """One integrated frame, per part."""
    scaled = b >> int_shift
    if first:
        return scaled
    return sat(g + scaled, 16)


def integrate_chip(frames, int_shift):
    """Fold the integrated frames of one chip (axis 0) into g."""
    g = None
    for index, frame in enumerate(frames):
        g = integrate_frame(g, frame, int_shift, index == 0)
    return g


# Despreading

def despread_chip(e, g, sign, pre_shift, first):
    a = g >> pre_shift
    if first:
        return wrap(sign * a, 16)
    return wrap(e + sign * a, 16)


# Reference

def reference_divisor(count):
    """R(n) = round(65536 / n); n is never a tie for 1 <= n <= 16."""
    return (65536 + count // 2) // count


def reference_term(sign_sum, a, divisor):
    return rne(sign_sum * a * divisor, 16)


def reference_chip(r, g, sign_sum, divisor, pre_shift, first):
    a = g >> pre_shift
    term = reference_term(sign_sum, a, divisor)
    if first:
        return wrap(term, 16)
    return wrap(r + term, 16)


# LMS update

def lms_update(w, e, r, mu, conj_source="reference"):
    """One weight update. w, e and r are (re, im) pairs of integers or arrays.

    conj_source="estimate" gives the rejected conj(e) form, kept only to show
    that it shrinks the array.
    """
    wr, wi = w
    er, ei = e
    rr, ri = r
    dr = rr - er
    di = ri - ei
    cr, ci = (rr, ri) if conj_source == "reference" else (er, ei)
    pr = cr * dr + ci * di
    pi = cr * di - ci * dr
    qr = sat(rnd(pr, mu), 18)
    qi = sat(rnd(pi, mu), 18)
    dwr = rnd(wr * qr - wi * qi, 14)
    dwi = rnd(wr * qi + wi * qr, 14)
    return sat(wr + dwr, 16), sat(wi + dwi, 16)


# Configuration

@dataclass
class EngineConfig:
    lanes: int = 4
    chip_frames: int = 2
    guard: int = 0
    subband_delay: int = 0
    chip_delay: int = 1
    int_shift: int = 0
    pre_shift: int = 0
    mu: int = 10
    lane_enable: int = 0xFFFF
    anchor_lane: int = 0
    anchor_enable: bool = False
    rows: list = field(default_factory=lambda: list(range(1, 17)))

    @property
    def elements(self):
        return 4 * self.lanes

    @property
    def integrated_frames(self):
        return self.chip_frames - self.guard

    def enabled(self):
        return np.array([(self.lane_enable >> k) & 1 == 1 for k in range(self.elements)])

    def held(self):
        held = ~self.enabled()
        if self.anchor_enable and self.anchor_lane < self.elements:
            held[self.anchor_lane] = True
        return held

    def signs(self):
        return sign_matrix(self.rows[: self.elements])

    def sign_sums(self):
        return self.signs()[self.enabled()].sum(axis=0)

    def divisor(self):
        return reference_divisor(int(self.enabled().sum()))

    def validate(self):
        rows = self.rows[: self.elements]
        assert 2 <= self.chip_frames <= 255 and 0 <= self.guard < self.chip_frames
        assert 1 <= self.chip_delay <= 15
        assert 0 <= self.int_shift <= 15 and 0 <= self.pre_shift <= 15 and 0 <= self.mu <= 31
        assert all(1 <= row <= 31 for row in rows) and len(set(rows)) == len(rows)
        assert self.enabled().any()


# Measured period, chip by chip

def measured_period(beam_i, beam_q, config, prior=None):
    """Integration, despreading and reference of one measured period.

    beam_i, beam_q have shape (32, N - GUARD, subbands). prior optionally holds
    stale memory contents (e_i, e_q, r_i, r_q), which chip 0 must overwrite.
    Returns a dict with the integrals, estimates and reference as int64 arrays.
    """
    signs = config.signs()
    sign_sums = config.sign_sums()
    divisor = config.divisor()
    subbands = beam_i.shape[2]
    shape = (config.elements, subbands)
    if prior is None:
        prior = (np.zeros(shape, np.int64), np.zeros(shape, np.int64),
                 np.zeros(subbands, np.int64), np.zeros(subbands, np.int64))
    e_i, e_q, r_i, r_q = (np.array(part, dtype=np.int64) for part in prior)
    g_i = np.zeros((CHIPS, subbands), np.int64)
    g_q = np.zeros((CHIPS, subbands), np.int64)
    integral_saturated = False

    for chip in range(CHIPS):
        for frames, integrals in ((beam_i[chip], g_i), (beam_q[chip], g_q)):
            frames = frames.astype(np.int64)
            g = integrate_frame(None, frames[0], config.int_shift, True)
            for frame in frames[1:]:
                integral_saturated |= bool(np.any(saturates(g + (frame >> config.int_shift), 16)))
                g = integrate_frame(g, frame, config.int_shift, False)
            integrals[chip] = g

        first = chip == 0
        column = signs[:, chip][:, None]
        e_i = despread_chip(e_i, g_i[chip][None, :], column, config.pre_shift, first)
        e_q = despread_chip(e_q, g_q[chip][None, :], column, config.pre_shift, first)
        r_i = reference_chip(r_i, g_i[chip], int(sign_sums[chip]), divisor, config.pre_shift, first)
        r_q = reference_chip(r_q, g_q[chip], int(sign_sums[chip]), divisor, config.pre_shift, first)

    return {"g_i": g_i, "g_q": g_q, "e_i": e_i, "e_q": e_q, "r_i": r_i, "r_q": r_q,
            "integral_saturated": integral_saturated}


def sweep(w_r, w_i, period, config, conj_source="reference"):
    """LMS sweep over every lane and subband; held lanes keep their weights."""
    new_r, new_i = lms_update((w_r, w_i), (period["e_i"], period["e_q"]),
                              (period["r_i"][None, :], period["r_q"][None, :]),
                              config.mu, conj_source)
    held = config.held()[:, None]
    return np.where(held, w_r, new_r), np.where(held, w_i, new_i)


# Fast period for long runs

def measured_period_fast(beam_i, beam_q, config, divisor=None):
    """Same results as measured_period, using wrap16(sum) == sum of wrap16 steps."""
    signs = config.signs().astype(np.int64)
    sign_sums = config.sign_sums().astype(np.int64)[:, None]
    if divisor is None:
        divisor = config.divisor()
    result = {}
    for part in ("i", "q"):
        frames = (beam_i if part == "i" else beam_q).astype(np.int64)
        g = frames[:, 0] >> config.int_shift
        for index in range(1, frames.shape[1]):
            g = sat(g + (frames[:, index] >> config.int_shift), 16)
        a = g >> config.pre_shift
        result["g_" + part] = g
        result["e_" + part] = wrap(signs @ a, 16)
        result["r_" + part] = wrap(rne(sign_sums * a * divisor, 16).sum(axis=0), 16)
    return result
