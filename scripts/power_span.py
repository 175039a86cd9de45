#!/usr/bin/env python3
# Power window check
import argparse
import re
import sys
import tomllib

# The bench prints the ends with three decimals.
TOLERANCE_NS = 0.0005


class SpanError(Exception):
    pass


def log(message):
    print(f"power_span: {message}", flush=True)


# Read the window from the [power] table.
def read_config(path):
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SpanError(f"{path}: {error}")
    span = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise SpanError(f"{path}: power.{key} is {value!r}, not a time in ns")
        span.append(float(value))
    return span


# Read the ends that the workload run prints, the first burst word at
# smp_out and the end of the last one at smp_in. The run must have passed,
# and each figure must appear exactly once.
def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SpanError(f"{path}: {error}")
    if "BENCH PASS" not in lines:
        raise SpanError(f"{path}: the run did not pass")
    span = []
    for name in ("smp_out_burst_start_ns", "smp_in_burst_end_ns"):
        found = [line for line in lines if line.startswith(f"FIGURE {name} ")]
        if len(found) != 1:
            raise SpanError(f"{path}: {len(found)} lines FIGURE {name}")
        match = re.fullmatch(rf"FIGURE {name} (\d+\.\d+)", found[0])
        if not match:
            raise SpanError(f"{path}: unparsed line '{found[0]}'")
        span.append(float(match.group(1)))
    if span[1] <= span[0]:
        raise SpanError(f"{path}: the printed span {span[0]} to {span[1]} ns is empty")
    return span


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/typhoon_acq.toml")
    parser.add_argument("--log", default="build/verif/workload.log")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        printed = read_log(args.log)
    except SpanError as error:
        log(f"FAIL: {error}")
        return 1

    # Compare both ends
    failed = False
    for key, set_ns, run_ns in zip(("from_ns", "to_ns"), config, printed):
        verdict = "PASS" if abs(set_ns - run_ns) <= TOLERANCE_NS else "FAIL"
        failed |= verdict == "FAIL"
        log(f"{verdict}  power.{key} {set_ns:.3f} ns, workload prints {run_ns:.3f} ns")
    log(f"FAIL: {args.config} does not window the workload's traffic on both sides" if failed
        else f"PASS: {args.config} windows {config[0]:.3f} to {config[1]:.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
