#!/usr/bin/env python3
"""Correlator reach over frequency offset"""

import argparse
import multiprocessing
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import corr  # noqa: E402

OFFSETS = [0.0, 0.01, 0.02, 0.03, 0.04, 0.05, 0.06, 0.07, 0.08]
REACH = 0.04
GUARD_WORDS = 4
TRAIN_SYMBOLS = 60


def reset_threshold():
    text = open(os.path.join(ROOT, "rtl", "acq_pkg.sv")).read()
    match = re.search(r"CORR_RESET\s*=\s*10'd(\d+);", text)
    if not match:
        raise RuntimeError("no CORR_RESET in acq_pkg")
    return int(match.group(1))


def haar_unitary(rng):
    z = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) / np.sqrt(2.0)
    q, r = np.linalg.qr(z)
    d = np.diag(r)
    return q * (d / np.abs(d))


def found(task):
    """Whether the first hit of one noise-free burst is the last sync symbol."""
    seed, omega, thresh = task
    rng = np.random.default_rng(seed)
    offset = int(rng.integers(0, channel.LANES))
    sign = 1.0 if rng.random() < 0.5 else -1.0
    link = channel.Channel(haar_unitary(rng), phase=rng.uniform(-np.pi, np.pi), freq=sign * omega)

    # build the guard, the sync and the start of half A
    tx = np.zeros((2, channel.SYNC_LEN + TRAIN_SYMBOLS), dtype=complex)
    tx[0, :channel.SYNC_LEN] = channel.sync_sequence()
    for k in range(TRAIN_SYMBOLS):
        tx[0, channel.SYNC_LEN + k] = channel.training_symbol(k)
    rx = link.apply(tx, np.arange(tx.shape[1]), rng)
    lead = channel.LANES * GUARD_WORDS + offset
    rx = np.concatenate([np.zeros((2, lead)), rx], axis=1)
    rx = np.concatenate([rx, np.zeros((2, (-rx.shape[1]) % channel.LANES))], axis=1)
    words = channel.pack_words(rx)

    # look for the first hit, which must be lane p of word w0
    last = lead + channel.SYNC_LEN - 1
    w0, p = divmod(last, channel.LANES)
    model = corr.SignCorrelator()
    for index, word in enumerate(words):
        best, phase = model.push(word)
        if best >= thresh:
            return index == w0 and phase == p
    return False


def main():
    parser = argparse.ArgumentParser(description="Share of clean sync fields that the correlator model finds, by frequency offset.")
    parser.add_argument("--thresh", type=int, default=None, help="CORR.thresh (default: the reset value)")
    parser.add_argument("--channels", type=int, default=1000, help="random unitary channels per offset")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    thresh = reset_threshold() if arguments.thresh is None else arguments.thresh
    print(f"reach: thresh {thresh}, {arguments.channels} channels per offset, no noise", flush=True)

    shares = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for index, omega in enumerate(OFFSETS):
            tasks = [(1000003 * index + n, omega, thresh) for n in range(arguments.channels)]
            hits = sum(pool.map(found, tasks, chunksize=16))
            shares[omega] = hits / arguments.channels
            print(f"  offset {omega:.2f} rad/symbol  found {hits:5d} of {arguments.channels}  "
                  f"({100.0 * shares[omega]:.1f}%)", flush=True)

    # require every burst up to the reach
    missed = [omega for omega in OFFSETS if omega <= REACH and shares[omega] < 1.0]
    if missed:
        print(f"FAIL: bursts missed at {', '.join(f'{omega:.2f}' for omega in missed)} rad/symbol, "
              f"within the reach of {REACH}")
        return 1
    print(f"PASS: every burst found up to {REACH} rad/symbol")
    return 0


if __name__ == "__main__":
    sys.exit(main())
