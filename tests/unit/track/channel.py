"""Burst stimulus for the tracking loop: training field and QPSK payload
through a unitary channel with carrier offset and noise."""

import math

import numpy as np

LANES = 12


def rotation(axis, angle):
    # unitary exp(-j angle/2 n.sigma) for a unit Stokes axis n
    n1, n2, n3 = axis
    c = math.cos(angle / 2.0)
    s = math.sin(angle / 2.0)
    return np.array([[c - 1j * s * n1, -1j * s * (n2 - 1j * n3)],
                     [-1j * s * (n2 + 1j * n3), c + 1j * s * n1]])


def random_unitary(rng):
    axis = rng.standard_normal(3)
    axis /= np.linalg.norm(axis)
    return rotation(axis, rng.uniform(0.0, 2.0 * math.pi))


class Burst:
    """Words w0 + 1 onwards of one burst, as the loop sees them."""

    def __init__(self, rng, p, words, omega, phase0, snr_db=15.0,
                 drift=6.5e-5, h0=None):
        self.rng = rng
        self.p = p
        self.words = words
        self.omega = omega
        self.phase0 = phase0
        self.sigma = math.sqrt(2.0 * 32.0 * 32.0 / 10.0 ** (snr_db / 10.0) / 2.0)
        self.h0 = random_unitary(rng) if h0 is None else h0
        axis = rng.standard_normal(3)
        self.drift_axis = axis / np.linalg.norm(axis)
        self.drift = drift
        self.payload = {}

    def symbol_index(self, j, lane):
        return 12 * j + lane - (self.p + 1)

    def channel(self, k):
        # unitary channel, drifting through the payload only
        turn = self.drift * max(k - 768, 0)
        return rotation(self.drift_axis, turn) @ self.h0

    def carrier(self, k):
        return self.phase0 + self.omega * k

    def transmitted(self, k):
        if k < 0:
            return np.zeros(2, dtype=complex)
        if k < 768:
            t = 32.0 * (1 + 1j) * (1j ** (k % 4))
            return np.array([t, t if k >= 384 else 0.0])
        if k not in self.payload:
            bits = self.rng.integers(0, 2, 4)
            self.payload[k] = 32.0 * np.array([(1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1]),
                                               (1 - 2 * bits[2]) + 1j * (1 - 2 * bits[3])])
        return self.payload[k]

    def word(self, j):
        value = 0
        for lane in range(LANES):
            k = self.symbol_index(j, lane)
            r = np.exp(1j * self.carrier(k)) * (self.channel(k) @ self.transmitted(k))
            r = r + self.sigma * (self.rng.standard_normal(2) + 1j * self.rng.standard_normal(2))
            parts = [r[0].real, r[0].imag, r[1].real, r[1].imag]
            for n, x in enumerate(parts):
                q = int(min(127, max(-128, round(x))))
                value |= (q & 0xFF) << (32 * lane + 8 * n)
        return value

    def error(self, m, theta, j_next):
        """Carrier phase and rotation error (degrees) of state (M, theta)
        as applied to lane 0 of word j_next."""
        k = self.symbol_index(j_next, 0)
        e = np.exp(-1j * theta) * (m @ self.channel(k)) * np.exp(1j * self.carrier(k))
        tr = e[0, 0] + e[1, 1]
        det = abs(np.linalg.det(e))
        phase = math.degrees(np.angle(tr))
        ratio = min(1.0, abs(tr) / (2.0 * math.sqrt(det))) if det > 0 else 0.0
        turn = math.degrees(2.0 * math.acos(ratio))
        return phase, turn, math.sqrt(det)

    def rotation_axes(self, m, theta, j_next):
        """Rotation error of (M, theta) split over the S1, S2 and S3 axes,
        degrees, in the sign convention of rotation()."""
        k = self.symbol_index(j_next, 0)
        e = (m @ self.channel(k)) * np.exp(1j * (self.carrier(k) - theta))
        tr = e[0, 0] + e[1, 1]
        scale = math.sqrt(abs(np.linalg.det(e)))
        if abs(tr) == 0 or scale == 0:
            return 0.0, 0.0, 0.0
        u = e * (abs(tr) / tr) / scale
        axes = np.array([-u[0, 0].imag, -u[0, 1].imag, -u[0, 1].real])
        size = np.linalg.norm(axes)
        if size == 0:
            return 0.0, 0.0, 0.0
        turn = 2.0 * math.degrees(math.atan2(size, u[0, 0].real))
        return tuple(float(x) for x in turn * axes / size)


def seed(rng, burst, phase_err_deg, rot_err_deg, freq_err):
    """Solver-like seed: derotation with an arbitrary common phase and a small
    rotation error, and a frequency word off by freq_err rad/symbol."""
    axis = rng.standard_normal(3)
    axis /= np.linalg.norm(axis)
    m = (np.exp(1j * math.radians(phase_err_deg))
         * rotation(axis, math.radians(rot_err_deg)) @ burst.h0.conj().T)
    value = 0
    for n, (a, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        re = int(round(m[a, b].real * 16384)) & 0xFFFF
        im = int(round(m[a, b].imag * 16384)) & 0xFFFF
        value |= (re | (im << 16)) << (32 * n)
    f0 = int(round((burst.omega + freq_err) / (2 * math.pi) * 2 ** 32)) & 0xFFFFFFFF
    return value, f0


def matrix(value):
    m = np.zeros((2, 2), dtype=complex)
    for n, (a, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        entry = (value >> (32 * n)) & 0xFFFFFFFF
        re = entry & 0xFFFF
        im = entry >> 16
        re -= (re >> 15) << 16
        im -= (im >> 15) << 16
        m[a, b] = complex(re, im) / 16384.0
    return m
