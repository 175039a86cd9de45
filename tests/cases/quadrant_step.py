#!/usr/bin/env python3
# Typhoon-ACQ quadrant step case

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases

STEP_WORD = 100


def quadrant_step(burst):
    # Turn the carrier by 90 degrees from payload word STEP_WORD on, in the
    # samples and in the truth. A decision-directed QPSK loop sees no error
    # there, so it stays a quadrant off the channel.
    step = burst.first_pay_symbol + 12 * STEP_WORD
    symbols = np.arange(burst.rx.shape[1])
    burst.rx = burst.rx * np.where(symbols >= step, 1j, 1)
    phase = burst.truth_phase
    burst.truth_phase = lambda symbol: phase(symbol) + (np.pi / 2 if symbol >= step else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()

    run = cases.Run("quadrant_step", 7, strict=False)
    cases.common_start(run, 256)
    run.step(f"4 bursts at 15 dB with 64-unit payloads, the third with its carrier turned by 90 degrees "
             f"at payload word {STEP_WORD}")
    plan = cases.Plan(run.rng)
    for k in range(4):
        plan.add(10 + k, 64, cases.random_channel(run.rng, cases.noise_sigma(15), 1e-3), guard=20,
                 limits=cases.SEED_15DB, update_limits=cases.UPDATE_15DB, settle=cases.SETTLE_15DB,
                 shape=quadrant_step if k == 2 else None)
    plan.finish()
    result = run.segment(plan)
    run.wait_segment()
    cases.seed_report(run, plan, result)
    cases.read_counters(run, 4, 4, 0, 4)
    run.disable()
    cycles = run.save(args.out)
    print(f"quadrant_step: {cycles} cycles in {os.path.join(args.out, run.name)}, "
          f"the model misses {run.model_misses} checks")


if __name__ == "__main__":
    main()
