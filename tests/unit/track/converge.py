#!/usr/bin/env python3
"""Convergence of the tracking-loop model over training and payload."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import channel  # noqa: E402
from track import Track  # noqa: E402

# pass limits, degrees
LIMIT_SEED_PHASE = 21.0
LIMIT_ROTATION = 11.0
LIMIT_PAYLOAD = 10.0


def rotate_seed(m0, degrees):
    angle = math.radians(degrees)
    m = channel.matrix(m0) * complex(math.cos(angle), math.sin(angle))
    value = 0
    for n, (a, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        re = int(round(m[a, b].real * 16384)) & 0xFFFF
        im = int(round(m[a, b].imag * 16384)) & 0xFFFF
        value |= (re | (im << 16)) << (32 * n)
    return value


def run_burst(rng, phase_err, rot_err, freq_err, payload, gap, gains, p=None, log=None,
              snr_db=15.0, start_error=None, judge=True, first_word=1):
    p = int(rng.integers(0, 12)) if p is None else p
    omega = rng.uniform(-0.2, 0.2)
    burst = channel.Burst(rng, p, 63 + payload, omega, rng.uniform(-math.pi, math.pi),
                          snr_db=snr_db)
    m0, f0 = channel.seed(rng, burst, phase_err, rot_err, freq_err)

    # draw the words only, to keep the random stream of later bursts
    if not judge:
        j = 1
        while j <= 63 + payload:
            if rng.random() >= gap:
                burst.word(j)
                j += 1
        return None

    # turn the seed so that word w0 + 1 starts at the requested phase error
    if start_error is not None:
        m0 = rotate_seed(m0, start_error - burst.error(channel.matrix(m0), 0.0, first_word)[0])
    model = Track()
    mu_rot, mu_phase, mu_freq = gains
    worst_payload = 0.0
    worst_turn = 0.0
    at_seed = None
    start = None
    j = first_word
    first = True
    while j <= 63 + payload:
        valid = rng.random() >= gap
        word = burst.word(j) if valid else 0
        model.step(valid=valid, lanes=word, start=first, m0=m0, f0=f0,
                   train=j <= 63, j=j & 63, p=p, run=1,
                   mu_rot=mu_rot, mu_phase=mu_phase, mu_freq=mu_freq)
        first = False
        if not valid:
            continue
        if start is None:
            start = burst.error(channel.matrix(m0), 0.0, j)[0]
        theta = model.trk_phase * 2 * math.pi / 65536.0
        phase, turn, gain = burst.error(channel.matrix(model.trk_m), theta, j + 1)
        if j == 63:
            at_seed = (phase, turn, gain)
        if j > 63 + 16:
            worst_payload = max(worst_payload, abs(phase))
            worst_turn = max(worst_turn, turn)
        if log is not None and (j % 8 == 0 or j == 63):
            s1, s2, s3 = burst.rotation_axes(channel.matrix(model.trk_m), theta, j + 1)
            log.write("  word %4d  phase %7.2f  rotation %6.2f (S1 %5.2f S2 %5.2f S3 %5.2f)"
                      "  gain %5.3f  integ %d\n"
                      % (j, phase, turn, s1, s2, s3, gain, model.integ))
        j += 1
    return start, at_seed, worst_payload, worst_turn, model.integ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=20)
    parser.add_argument("--payload", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gains", default="4,6,5")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--snr", type=float, default=15.0)
    parser.add_argument("--first-word", type=int, default=1,
                        help="training word on which the loop starts, 1 or a partial start")
    parser.add_argument("--freq-rms", type=float, default=9.3e-3,
                        help="rms of the seed's frequency error, rad a symbol")
    parser.add_argument("--gap", type=float, default=0.0,
                        help="share of gap cycles in every burst but the first")
    parser.add_argument("--sweep", type=int, default=0,
                        help="run this many bursts with start errors spread over the circle")
    parser.add_argument("--only", type=int, default=None,
                        help="judge this burst alone, with the stimulus it has in the full run")
    parser.add_argument("--start-error", type=float, default=None,
                        help="phase error at word w0 + 1 of every burst, degrees")
    parser.add_argument("--rot-error", type=float, default=None,
                        help="rotation error of every seed, degrees")
    args = parser.parse_args()
    gains = tuple(int(x) for x in args.gains.split(","))
    rng = np.random.default_rng(args.seed)
    freq_rng = np.random.default_rng(args.seed + 1000)

    # one burst with a 100 degree seed offset and no gaps, then random offsets
    cases = [(100.0, 3.0, None, 0.0)] + [(rng.uniform(-180, 180), rng.uniform(0, 5), None, args.gap)
                                         for _ in range(args.bursts - 1)]

    # or set the phase error at word w0 + 1 itself, without gaps
    if args.sweep:
        cases = [(0.0, 3.0, -180.0 + 360.0 * n / args.sweep, 0.0) for n in range(args.sweep)]
    if args.start_error is not None:
        cases = [(phase, rot, args.start_error, gap) for phase, rot, _, gap in cases]
    if args.rot_error is not None:
        cases = [(phase, args.rot_error, start, gap) for phase, _, start, gap in cases]

    if args.only is not None and not 0 <= args.only < len(cases):
        parser.error("--only %d is not a burst of this run" % args.only)

    print("limits: phase at w0 + 63 %.1f deg, rotation %.1f deg, payload phase %.1f deg"
          % (LIMIT_SEED_PHASE, LIMIT_ROTATION, LIMIT_PAYLOAD), flush=True)
    failures = 0
    worst_seed = 0.0
    turns = []
    for n, (phase_err, rot_err, start_error, gap) in enumerate(cases):
        freq_err = float(freq_rng.normal(0.0, args.freq_rms))
        if args.only is not None and n < args.only:
            run_burst(rng, phase_err, rot_err, freq_err, args.payload, gap, gains,
                      snr_db=args.snr, start_error=start_error, judge=False)
            continue
        if args.only is not None and n > args.only:
            break
        log = sys.stdout if args.verbose else None
        start, at_seed, worst, worst_turn, integ = run_burst(
            rng, phase_err, rot_err, freq_err, args.payload, gap, gains, log=log,
            snr_db=args.snr, start_error=start_error, first_word=args.first_word)
        ok = (abs(at_seed[0]) < LIMIT_SEED_PHASE and at_seed[1] < LIMIT_ROTATION
              and worst < LIMIT_PAYLOAD)
        failures += not ok
        worst_seed = max(worst_seed, abs(at_seed[0]))
        turns.append(at_seed[1])
        print("burst %2d  freq error %7.4f  offset %7.1f deg start %7.1f deg rot %4.1f deg  ->  at seed phase %6.2f"
              " rot %5.2f  payload worst phase %5.2f rot %5.2f  integ %6d  %s"
              % (n, freq_err, phase_err, start, rot_err, at_seed[0], at_seed[1], worst, worst_turn,
                 integ, "ok" if ok else "FAIL"), flush=True)
    print("worst phase at w0 + 63: %.2f deg" % worst_seed)
    print("rotation at w0 + 63: worst %.2f deg, rms %.2f deg"
          % (max(turns), math.sqrt(sum(x * x for x in turns) / len(turns))))
    print("PASS" if failures == 0 else "FAIL (%d bursts)" % failures)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
