#!/usr/bin/env python3
"""Seed phase at w0 + 63 over many bursts of the block model."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import gen_cases as cases  # noqa: E402

BURSTS = 16


def one_plan(seed, snr_db, gap, payload):
    """Sixteen back-to-back bursts at one SNR through the solver and the loop;
    returns each burst's seed and worst update errors, or None if not found."""
    run = cases.Run("block_seeds", seed, strict=False)
    run.model_miss = lambda *args, **kwargs: None
    cases.common_start(run, 256)
    plan = cases.Plan(run.rng)
    for _ in range(BURSTS):
        onu = int(run.rng.integers(0, 256))
        pay_len = payload if payload else int(run.rng.integers(32, 41))
        plan.add(onu, pay_len, cases.random_channel(run.rng, cases.noise_sigma(snr_db), 1e-3),
                 guard=int(run.rng.integers(16, 41)), limits=cases.SEED_15DB)
    plan.finish(gap_prob=gap, gap_max=1 if gap else 0)
    result = run.segment(plan)
    messages = dict(result["messages"])
    d = result["d"]

    # seed at w0 + 63, then every update after it
    out = []
    for burst in plan.bursts:
        message = messages.get(plan.schedule[burst.w0 + 63] + d)
        if message is None:
            out.append((seed, burst.onu, None, None, None))
            continue
        seed_errors = cases.truth_errors(cases.acq.seed_fields(message), *cases.channel_at(burst, burst.w0 + 63))
        worst = 0.0
        for offset in range(32, 4 * burst.pay_len + 1, 32):
            word = burst.w0 + 63 + offset
            update = messages.get(plan.schedule[word] + d)
            if update is not None:
                errors = cases.truth_errors(cases.acq.seed_fields(update), *cases.channel_at(burst, word))
                worst = max(worst, errors[2])
        out.append((seed, burst.onu, seed_errors[2], seed_errors[4], worst))
    print(f"block_seeds: plan {seed} done", flush=True)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plans", type=int, default=100, help="plans of sixteen bursts")
    parser.add_argument("--first", type=int, default=1, help="seed of the first plan")
    parser.add_argument("--snr", type=float, default=15.0)
    parser.add_argument("--gap", type=float, default=0.0, help="share of gap cycles")
    parser.add_argument("--payload", type=int, default=0, help="payload units, 0 for 32 to 40")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    seeds = range(args.first, args.first + args.plans)
    with multiprocessing.Pool(args.jobs) as pool:
        plans = pool.starmap(one_plan, [(seed, args.snr, args.gap, args.payload) for seed in seeds])
    rows = [row for plan in plans for row in plan]
    found = [row for row in rows if row[2] is not None]
    if not found:
        print("block_seeds: FAIL, no burst was found")
        return 1

    # statistics of the found bursts
    phase = np.array([row[2] for row in found])
    payload = np.array([row[4] for row in found])
    print(f"block_seeds: {len(rows)} bursts at {args.snr:g} dB, gap share {args.gap:g}, "
          f"{len(rows) - len(found)} not found")
    print(f"block_seeds: seed phase at w0 + 63, median {np.median(phase):.1f}, 95 % {np.percentile(phase, 95):.1f}, "
          f"99 % {np.percentile(phase, 99):.1f}, worst {phase.max():.1f} deg")
    print(f"block_seeds: {(phase > 21).sum()} over 21 deg, {(phase >= 45).sum()} at 45 deg or more; "
          f"updates {(payload > 10).sum()} over 10 deg, {(payload >= 45).sum()} at 45 deg or more")
    for seed, onu, carrier, freq, worst in found:
        if carrier > 21 or worst > 10:
            print(f"block_seeds:   plan {seed} ONU {onu}: seed {carrier:.1f} deg, frequency {freq:.2e} rad a symbol "
                  f"off, worst update {worst:.1f} deg")
    return 0


if __name__ == "__main__":
    sys.exit(main())
