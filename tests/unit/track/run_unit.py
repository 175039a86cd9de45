#!/usr/bin/env python3
"""Unit check of acq_track: Verilator run of the RTL against the model."""

import argparse
import math
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import channel  # noqa: E402
from track import Track  # noqa: E402

SOURCES = ["acq_pkg.sv", "acq_track_sincos.sv", "acq_track_mac.sv", "acq_track_lane.sv",
           "acq_track_terms.sv", "acq_track.sv"]
FIELDS = ("rst", "valid", "start", "train", "run", "j", "p",
          "mu_rot", "mu_phase", "mu_freq", "lanes", "m0", "f0")


def random_lanes(rng, wild):
    value = 0
    for n in range(8):
        if wild:
            x = int(rng.integers(-128, 128))
        else:
            x = int(np.clip(round(rng.normal(0, 40)), -128, 127))
        value |= (x & 0xFF) << (8 * n)
    return value


def random_matrix(rng, wild):
    value = 0
    for n in range(8):
        if wild:
            x = int(rng.choice([-32768, 32767, int(rng.integers(-32768, 32768))]))
        else:
            x = int(rng.integers(-20000, 20000))
        value |= (x & 0xFFFF) << (16 * n)
    return value


def burst_cycles(rng, kind):
    """Cycles of one burst: start, 63 training words, a payload."""
    payload = int(rng.integers(20, 300))
    gap = float(rng.choice([0.0, 0.1, 0.5]))
    p = int(rng.integers(0, 12))
    gains = (int(rng.integers(1, 9)), int(rng.integers(2, 12)), int(rng.integers(0, 14)))
    if kind == "channel":
        burst = channel.Burst(rng, p, 63 + payload, rng.uniform(-0.3, 0.3),
                              rng.uniform(-math.pi, math.pi), snr_db=float(rng.uniform(8, 25)))
        m0, f0 = channel.seed(rng, burst, rng.uniform(-180, 180), rng.uniform(0, 8),
                              float(rng.normal(0.0, 9.3e-3)))
    else:
        burst = None
        m0 = random_matrix(rng, kind == "wild")
        f0 = int(rng.integers(0, 1 << 32))
    cycles = []
    j = 1
    first = True
    pause = 0
    while j <= 63 + payload:
        if pause == 0 and rng.random() < 0.01:
            pause = int(rng.integers(1, 12))
        run = 0 if pause > 0 else 1
        pause = max(0, pause - 1)
        valid = int(rng.random() >= gap)
        if burst is not None:
            lanes = burst.word(j) & ((1 << 64) - 1) if valid else 0
        else:
            lanes = random_lanes(rng, kind == "wild") if valid else 0
        cycles.append(dict(rst=0, valid=valid, start=int(first), train=int(j <= 63),
                           run=1 if first else run, j=j & 63, p=p, mu_rot=gains[0],
                           mu_phase=gains[1], mu_freq=gains[2], lanes=lanes,
                           m0=m0 if first else int(rng.integers(0, 1 << 62)),
                           f0=f0 if first else int(rng.integers(0, 1 << 32))))
        first = False
        if valid and run:
            j += 1
    return cycles


def build(obj_dir, jobs):
    print("build: verilating acq_track", flush=True)
    command = ["verilator", "--cc", "--exe", "--build", "--assert", "-O2",
               "-Wall", "-Wno-UNUSEDPARAM", "--top-module", "acq_track",
               "-j", str(jobs), "--threads", "1", "-Mdir", obj_dir,
               "-CFLAGS", "-O1", "-o", "tb_track"]
    command += [os.path.join(ROOT, "rtl", name) for name in SOURCES]
    command.append(os.path.join(HERE, "tb_track.cpp"))
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj_dir, "tb_track")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=40)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "track", "unit"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # generate the stimulus
    cycles = [dict(rst=1, valid=0, start=0, train=0, run=0, j=0, p=0, mu_rot=4,
                   mu_phase=6, mu_freq=5, lanes=0, m0=0, f0=0)] * 3
    kinds = ["channel", "random", "wild"]
    for n in range(args.bursts):
        kind = kinds[n % 3]
        cycles += burst_cycles(rng, kind)
        if rng.random() < 0.1:
            cycles.append(dict(cycles[-1], rst=1))
        for _ in range(int(rng.integers(0, 20))):
            cycles.append(dict(cycles[-1], valid=int(rng.random() < 0.5), start=0,
                               lanes=random_lanes(rng, True)))
    stimulus = os.path.join(args.out, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for c in cycles:
            handle.write("%d %d %d %d %d %d %d %d %d %d %016x %032x %08x\n" % tuple(
                c[f] for f in FIELDS))
    print("stimulus: %d bursts, %d cycles" % (args.bursts, len(cycles)), flush=True)

    # run the RTL
    binary = build(os.path.join(args.out, "obj_dir"), args.jobs)
    response = os.path.join(args.out, "response.txt")
    run = subprocess.run([binary, stimulus, response], capture_output=True, text=True)
    sys.stdout.write(run.stdout)
    if run.returncode != 0:
        sys.stdout.write(run.stderr)
        print("FAIL: RTL run ended with code %d" % run.returncode)
        return 1
    with open(response) as handle:
        rtl = [line.split() for line in handle]

    # compare against the model cycle by cycle
    model = Track()
    mismatches = 0
    updates = 0
    for n, c in enumerate(cycles):
        model.step(**c)
        expect = ["%032x" % model.trk_m, "%08x" % model.trk_f,
                  "%04x" % model.trk_phase, "%06x" % model.trk_integ]
        if n < len(rtl) and rtl[n] == expect:
            if n and rtl[n][0] != rtl[n - 1][0]:
                updates += 1
            continue
        mismatches += 1
        if mismatches <= 5:
            print("mismatch at cycle %d" % n)
            print("  rtl   %s" % (" ".join(rtl[n]) if n < len(rtl) else "missing"))
            print("  model %s" % " ".join(expect))
        if n % 5000 == 0:
            print("compare: cycle %d" % n, flush=True)
    print("compare: %d cycles, %d matrix changes, %d mismatches"
          % (len(cycles), updates, mismatches))
    print("PASS" if mismatches == 0 and len(rtl) == len(cycles) else "FAIL")
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
