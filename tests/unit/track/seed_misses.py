#!/usr/bin/env python3
"""Bursts that block_seeds.py finds in no window"""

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
import corr as unit_corr  # noqa: E402

BURSTS = 16


def one_plan(seed, snr_db, thresh):
    # same draws as block_seeds.one_plan, so a seed gives the same plan
    run = cases.Run("seed_misses", seed, strict=False)
    run.model_miss = lambda *args, **kwargs: None
    cases.common_start(run, 256)
    if thresh != cases.THRESH:
        run.write(cases.acq.A_CORR, thresh)
    plan = cases.Plan(run.rng)
    for _ in range(BURSTS):
        onu = int(run.rng.integers(0, 256))
        pay_len = int(run.rng.integers(32, 41))
        noise = cases.noise_sigma(snr_db) if snr_db is not None else 0.0
        plan.add(onu, pay_len, cases.random_channel(run.rng, noise, 1e-3),
                 guard=int(run.rng.integers(16, 41)), limits=cases.SEED_15DB)
    plan.finish(gap_prob=0.0, gap_max=0)
    result = run.segment(plan)
    messages = dict(result["messages"])
    d = result["d"]
    found = {b.descriptor: b for b in result["found"]}

    # metric of every valid word, as the model's correlator sees it
    unit = unit_corr.SignCorrelator()
    best = []
    phase = []
    for word in plan.words:
        metric = unit.metrics(word)
        best.append(max(metric))
        phase.append(metric.index(max(metric)))

    def terms(n, p):
        # X and Y parts of M(p) at word n, from the same signs as the model
        unit = unit_corr.SignCorrelator()
        for word in plan.words[max(0, n - 6):n]:
            unit.metrics(word)
        signs = [tuple(unit_corr.sgn(v) for v in lane) for lane in unit_corr.unpack_lanes(plan.words[n])]
        span = unit.history + signs
        parts = []
        for first in (0, 2):
            re_sum = im_sum = 0
            for k, (c_re, c_im) in enumerate(unit_corr.SYNC_SYMBOLS):
                s_re, s_im = span[p + k][first], span[p + k][first + 1]
                re_sum += c_re * s_re + c_im * s_im
                im_sum += c_re * s_im - c_im * s_re
            parts.append(abs(re_sum) + abs(im_sum))
        return parts

    rows = []
    previous = None
    for k, (burst, dsc) in enumerate(zip(plan.bursts, plan.descriptors)):
        open_at, close_at = result["windows"][k]
        last_sync = plan.schedule[burst.w0]
        in_window = [n for n in range(len(plan.words)) if open_at <= plan.schedule[n] < close_at]
        peak = max(best[n] for n in in_window)
        peak_word = max(in_window, key=lambda n: best[n])
        peak_other = max(best[n] for n in in_window if n != burst.w0)
        got = found.get(dsc)
        seed_message = messages.get(plan.schedule[burst.w0 + 63] + d) is not None
        theta = np.degrees(np.arccos(min(1.0, abs(burst.channel.matrix[0, 0]))))
        rows.append({
            "seed": seed, "index": k, "onu": burst.onu, "open": open_at, "len": close_at - open_at,
            "last_sync": last_sync, "inside": open_at <= last_sync < close_at,
            "metric_w0": best[burst.w0], "xy_w0": terms(burst.w0, burst.phase_p), "phase_w0": phase[burst.w0], "phase_p": burst.phase_p,
            "peak": peak, "peak_other": peak_other, "peak_word_rel": peak_word - burst.w0,
            "found_w0_rel": None if got is None else got.w0 - burst.w0,
            "found_phase": None if got is None else got.phase,
            "seed_message": seed_message, "cnt_miss": run.model.cnt["miss"], "cnt_hit": run.model.cnt["hit"], "theta": theta,
            "freq": burst.channel.freq, "guard_words": burst.start_word - (previous.end_word if previous else 0),
            "prev_found": None if k == 0 else (found.get(plan.descriptors[k - 1]) is not None),
            "prev_end_cycle": None if previous is None else plan.schedule[previous.end_word - 1],
        })
        previous = burst
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plans", type=int, default=8)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--snr", type=float, default=15.0, help="negative for no noise in the bursts")
    parser.add_argument("--thresh", type=int, default=cases.THRESH)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="")
    args = parser.parse_args()
    snr = None if args.snr < 0 else args.snr

    print(f"running {args.plans} plans from seed {args.first}")
    seeds = range(args.first, args.first + args.plans)
    with multiprocessing.Pool(args.jobs) as pool:
        plans = pool.starmap(one_plan, [(seed, snr, args.thresh) for seed in seeds])
    rows = [row for plan in plans for row in plan]
    if args.out:
        np.save(args.out, rows, allow_pickle=True)

    missed = [row for row in rows if not row["seed_message"]]
    metric = np.array([row["metric_w0"] for row in rows])
    print(f"{len(rows)} bursts, snr {args.snr:g}, thresh {args.thresh}: {len(missed)} without a seed, "
          f"{(metric < args.thresh).sum()} with M(w0) below thresh, "
          f"{sum(not row['inside'] for row in rows)} with w0 outside the window")
    for row in missed:
        print("  ".join(f"{key}={value:.3g}" if isinstance(value, float) else f"{key}={value}" for key, value in row.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
