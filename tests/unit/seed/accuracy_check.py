#!/usr/bin/env python3
"""Seed model against floating point on random unitary channels"""

import argparse
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import seed  # noqa: E402
from burst import WORDS_PER_HALF, burst, haar_unitary  # noqa: E402

PKG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "acq_pkg.sv")

TRIALS = 4000
SNR_DB = 15.0
OMEGA_MAX = 0.5
LIMIT_RMS_DEG = 1.5
LIMIT_P99_DEG = 3.0
LIMIT_FIXED_DEG = 0.05
LIMIT_FREQ_UNITS = 1 << 18


def stokes_of(v):
    x, y = v
    c = x * np.conj(y)
    return np.array([abs(x) ** 2 - abs(y) ** 2, 2 * c.real, 2 * c.imag])


def float_solver(sa, sb):
    """Floating-point derotation from the same sums, built from Jones vectors."""
    a = np.array(sa[1:], dtype=float)
    a /= np.linalg.norm(a)
    if a[0] > -0.5:
        x = math.sqrt((1 + a[0]) / 2)
        u = np.array([x, (a[1] - 1j * a[2]) / (2 * x)])
    else:
        y = math.sqrt((1 - a[0]) / 2)
        u = np.array([(a[1] + 1j * a[2]) / (2 * y), y])
    v = np.array([-np.conj(u[1]), np.conj(u[0])])
    p = stokes_of((u + v) / math.sqrt(2))
    q = stokes_of((u + 1j * v) / math.sqrt(2))
    b = np.array(sb[1:], dtype=float)
    gamma = math.atan2(b @ q, b @ p)
    jones = np.stack([u, np.exp(1j * gamma) * v], axis=1)
    return jones.conj().T


def residual_deg(m, j):
    """Jones-space angle of the rotation left in M J once its common phase is removed.

    The angle on the Poincare sphere is twice this value."""
    e = m @ j
    e = e / np.sqrt(np.linalg.det(e))
    t = min(1.0, abs(np.trace(e).real) / 2.0)
    return math.degrees(math.acos(t))


def angle_error_units(word, dr, di):
    ideal = seed.angle_word(dr, di)
    return abs(((word - ideal + (1 << 31)) & 0xFFFFFFFF) - (1 << 31))


def stats(name, values, unit):
    v = np.array(values)
    print(f"  {name:34s} mean {v.mean():9.4f}  rms {math.sqrt((v ** 2).mean()):9.4f}  "
          f"p99 {np.percentile(v, 99):9.4f}  max {v.max():9.4f} {unit}")
    return v


def block_lanes():
    match = re.search(r"localparam int E = (\d+);", open(PKG).read())
    if not match:
        raise RuntimeError("no E in acq_pkg")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Seed model accuracy on random unitary channels.")
    parser.add_argument("--lanes", type=int, default=None, help="estimator lanes E (default: E of acq_pkg)")
    arguments = parser.parse_args()
    lanes = block_lanes() if arguments.lanes is None else arguments.lanes
    rng = np.random.default_rng(20250)
    failures = 0

    # check the constants against their definitions
    print("accuracy: constants")
    table = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 32) for i in range(seed.ITERATIONS)]
    gain = seed.cordic_gain()
    product_k = math.prod(1 + s * 2.0 ** -k for k, s in seed.SCALE_K)
    product_inv = math.prod(1 + s * 2.0 ** -k for k, s in seed.SCALE_INV_K)
    checks = [
        ("atan table", table == seed.ATAN),
        ("start vector", seed.G_START == round(2 ** 18 / gain ** 2)),
        ("K factors", abs(product_k / gain - 1) < 1e-5),
        ("1/K factors", abs(product_inv * gain - 1) < 2e-5),
    ]
    for name, ok in checks:
        print(f"  {name:14s} {'ok' if ok else 'WRONG'}")
        failures += 0 if ok else 1

    # conventions on exact channels
    print("accuracy: conventions on exact sums")
    scale = 250000
    named = [
        ("identity", np.eye(2)),
        ("rotation about S1", np.diag([np.exp(0.9j), np.exp(-0.9j)])),
        ("swap", np.array([[0, 1], [-1, 0]], dtype=complex)),
        ("swap with phase", np.array([[0, 1j], [1j, 0]])),
        ("half-wave at 22.5 deg", np.array([[math.cos(math.pi / 4), math.sin(math.pi / 4)],
                                            [math.sin(math.pi / 4), -math.cos(math.pi / 4)]], dtype=complex)),
    ]
    for name, j in named:
        sa = [int(round(v * scale)) for v in np.concatenate([[1.0], stokes_of(j @ np.array([1, 0]))])]
        sb = [int(round(v * scale)) for v in np.concatenate([[2.0], stokes_of(j @ np.array([1, 1]))])]
        m128, _, _ = seed.solve(sa, sb, 1000, 0, 16)
        m = np.array(seed.unpack_matrix(m128))
        err = residual_deg(m, j)
        back_x = m @ j @ np.array([1, 0])
        back_y = m @ j @ np.array([0, 1])
        same = abs(abs(back_x[0]) - 1) < 1e-3 and abs(abs(back_y[1]) - 1) < 1e-3
        phase = np.angle(back_y[1] / back_x[0])
        ok = err < LIMIT_FIXED_DEG and same and abs(phase) < 1e-3
        print(f"  {name:22s} residual {err:7.4f} deg  X->X {abs(back_x[0]):.4f}  Y->Y {abs(back_y[1]):.4f}  "
              f"Y/X phase {phase:+.5f} rad  {'ok' if ok else 'WRONG'}")
        failures += 0 if ok else 1

    # solve exact sums of random channels, on a generator of their own
    print(f"accuracy: {TRIALS} random channels on exact sums")
    exact_rng = np.random.default_rng(20251)
    exact = []
    for _ in range(TRIALS):
        j = haar_unitary(exact_rng) * np.exp(1j * exact_rng.uniform(-np.pi, np.pi))
        sa = [int(round(v * scale)) for v in np.concatenate([[1.0], stokes_of(j @ np.array([1, 0]))])]
        sb = [int(round(v * scale)) for v in np.concatenate([[2.0], stokes_of(j @ np.array([1, 1]))])]
        m128, _, _ = seed.solve(sa, sb, 1000, 0, 16)
        exact.append(residual_deg(np.array(seed.unpack_matrix(m128)), j))
    stats("model M J residual, exact sums", exact, "deg")

    # random channels at the nominal scale and SNR
    print(f"accuracy: {TRIALS} random channels, SNR {SNR_DB} dB, E = {lanes}, "
          f"{WORDS_PER_HALF * lanes} symbols per half")
    to_channel = []
    to_float = []
    float_to_channel = []
    det_error = []
    convention = 0
    freq_fixed = []
    freq_channel = []
    for trial in range(TRIALS):
        j = haar_unitary(rng) * np.exp(1j * rng.uniform(-np.pi, np.pi))
        omega = rng.uniform(-OMEGA_MAX, OMEGA_MAX)
        sa, sb, dr, di = burst(j, SNR_DB, omega, rng, lanes)
        m128, f32, _ = seed.solve(sa, sb, dr, di, 16)
        m = np.array(seed.unpack_matrix(m128))
        mf = float_solver(sa, sb)
        to_channel.append(residual_deg(m, j))
        to_float.append(residual_deg(m, np.linalg.inv(mf)))
        float_to_channel.append(residual_deg(mf, j))
        det_error.append(abs(abs(np.linalg.det(m)) - 1))
        prod = m[0, 0] * m[0, 1]
        if abs(prod.imag) > 2e-3 or prod.real < -2e-3 or m[0, 0].real < -2e-3:
            convention += 1
        freq_fixed.append(angle_error_units(f32, dr, di))
        signed = f32 - (1 << 32) if f32 >= 1 << 31 else f32
        freq_channel.append(abs(signed / 2 ** 32 * 2 * math.pi - omega))
        if (trial + 1) % 1000 == 0:
            print(f"  {trial + 1} channels")
    v_channel = stats("model M J residual", to_channel, "deg")
    stats("same on the Poincare sphere", [2 * v for v in to_channel], "deg")
    v_float = stats("model against float solver", to_float, "deg")
    stats("float solver M J residual", float_to_channel, "deg")
    stats("| |det M| - 1 |", det_error, "")
    v_freq = stats("sol_f against atan2 of the sums", freq_fixed, "units of 2^-32")
    stats("frequency against the channel", freq_channel, "rad/symbol")
    print(f"  row-0 convention violations: {convention}")

    checks = [
        (f"rms residual under {LIMIT_RMS_DEG} deg", math.sqrt((v_channel ** 2).mean()) < LIMIT_RMS_DEG),
        (f"p99 residual under {LIMIT_P99_DEG} deg", np.percentile(v_channel, 99) < LIMIT_P99_DEG),
        (f"model within {LIMIT_FIXED_DEG} deg of float", v_float.max() < LIMIT_FIXED_DEG),
        (f"sol_f within {LIMIT_FREQ_UNITS} units", v_freq.max() < LIMIT_FREQ_UNITS),
        ("row-0 convention", convention == 0),
    ]

    # Sweep the frequency word over the full input range on its own generator,
    # so that the lane count does not change the draw.
    print("accuracy: frequency word over random 26-bit sums")
    rng = np.random.default_rng(20252)
    worst = 0
    for _ in range(20000):
        bits = int(rng.integers(4, 26))
        dr = int(rng.integers(-(1 << (bits - 1)), 1 << (bits - 1)))
        di = int(rng.integers(-(1 << (bits - 1)), 1 << (bits - 1)))
        if abs(dr) + abs(di) < 256:
            continue
        _, f32, _ = seed.solve([0, 0, 0, 0], [0, 0, 0, 0], dr, di, 0)
        worst = max(worst, angle_error_units(f32, dr, di))
    print(f"  worst error {worst} units ({worst / 2 ** 32 * 2 * math.pi:.3e} rad)")
    checks.append((f"sol_f within {LIMIT_FREQ_UNITS} units, full range", worst < LIMIT_FREQ_UNITS))

    for name, ok in checks:
        print(f"  {name:40s} {'ok' if ok else 'FAILED'}")
        failures += 0 if ok else 1
    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
