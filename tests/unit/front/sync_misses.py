#!/usr/bin/env python3
"""Sync metric at its own phase through random channels"""

import argparse
import os
import sys
from math import comb

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import channel as chan  # noqa: E402
from corr_reach import reset_threshold  # noqa: E402

THRESHOLDS = [128, 136, 144, 152, 160, 168]


def sign_sum(samples, sync):
    # |Re C| + |Im C| of one polarization over the sync's 64 symbols
    signs = np.where(samples.real >= 0, 1, -1) + 1j * np.where(samples.imag >= 0, 1, -1)
    total = (np.conj(sync) * signs).sum(axis=-1)
    return np.abs(total.real) + np.abs(total.imag)


def metrics(rng, count, sigma, freq):
    # the sync on X, as the burst generator sends it, through a random unitary
    # channel with the draws of the test cases' random_channel
    sync = chan.sync_sequence()
    index = np.arange(chan.SYNC_LEN)
    theta = rng.uniform(0, np.pi, count)
    alpha = rng.uniform(-np.pi, np.pi, count)
    beta = rng.uniform(-np.pi, np.pi, count)
    common = rng.uniform(-np.pi, np.pi, count)
    phase = rng.uniform(-np.pi, np.pi, count)
    offset = rng.uniform(-freq, freq, count)
    carrier = np.exp(1j * (common + phase)[:, None] + 1j * offset[:, None] * index)
    x_gain = np.cos(theta) * np.exp(1j * alpha)
    y_gain = np.sin(theta) * np.exp(1j * beta)
    total = np.zeros(count)
    for gain in (x_gain, y_gain):
        rx = chan.SCALE * gain[:, None] * sync * carrier
        rx = rx + sigma * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape))
        rx = chan.quantize(rx.real) + 1j * chan.quantize(rx.imag)
        total += sign_sum(rx, sync)
    axis = np.degrees(np.minimum(theta % (np.pi / 2), np.pi / 2 - theta % (np.pi / 2)))
    return total, axis


def noise_term():
    # 4 max(|nP - 32|, |nQ - 32|) of a polarization that carries noise alone
    pmf = np.array([comb(64, n) for n in range(65)]) / 2.0 ** 64
    mean = sum(4 * max(abs(p - 32), abs(q - 32)) * pmf[p] * pmf[q] for p in range(65) for q in range(65))
    below = {4 * d: pmf[32 - d:33 + d].sum() ** 2 for d in range(0, 5)}
    return mean, below


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--syncs", type=int, default=1000000)
    parser.add_argument("--snr", type=float, nargs="+", default=[15.0, 25.0])
    parser.add_argument("--sigma", type=float, nargs="*", default=[0.5])
    parser.add_argument("--freq", type=float, default=1e-3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    threshold = reset_threshold()
    mean, below = noise_term()
    print(f"reset threshold {threshold}")
    print(f"noise-only polarization: mean term {mean:.1f}, "
          + ", ".join(f"P(term <= {term}) {share:.3f}" for term, share in below.items()))

    # noise of each SNR, then the test cases' fixed noise
    rng = np.random.default_rng(args.seed)
    noises = [(f"{snr:g} dB", float(np.sqrt(chan.SCALE ** 2 / 10 ** (snr / 10)))) for snr in args.snr]
    noises += [(f"sigma {sigma:g} LSB", sigma) for sigma in args.sigma]
    chunk = 100000
    for label, sigma in noises:
        print(f"running {args.syncs} syncs at {label} ({sigma:.2f} LSB on I and Q)")
        parts = [metrics(rng, min(chunk, args.syncs - start), sigma, args.freq)
                 for start in range(0, args.syncs, chunk)]
        metric = np.concatenate([part[0] for part in parts])
        axis = np.concatenate([part[1] for part in parts])
        rates = ", ".join(f"{t}: {np.mean(metric < t) * 100:.2f} %" for t in THRESHOLDS)
        missed = metric < threshold
        worst = f"{axis[missed].max():.2f}" if missed.any() else "none"
        print(f"  {label}: below {rates}; lowest metric {metric.min():.0f}; "
              f"missed syncs at most {worst} degrees from one axis")


if __name__ == "__main__":
    main()
