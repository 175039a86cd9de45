#!/usr/bin/env python3
"""Mutated RTL copies for the formal harnesses"""

import argparse
import pathlib
import re
import sys

# Each mutant is one edit of one RTL line, the same change that the sign-off
# mutation check makes in the elaborated design. The line number and the old
# text are both checked, so an edit of the RTL stops the run instead of
# mutating the wrong place.
MUTANTS = {
    # survivor 25: bit 3 of the count constant inverted in the arm for bit 24
    "norm_bit24": ("acq_seed_norm.sv", 46, "count = 5'(24 - b);",
                   "count = 5'(24 - b) ^ (b == 24 ? 5'd8 : 5'd0);"),
    # not equivalent: the same change in the arm for bit 16
    "norm_bit16": ("acq_seed_norm.sv", 46, "count = 5'(24 - b);",
                   "count = 5'(24 - b) ^ (b == 16 ? 5'd8 : 5'd0);"),
    # survivor 91: flush_window stuck at 1
    "flush_stuck": ("typhoon_acq.sv", 149, "assign flush_window = run_history[1] | run_history[0];",
                    "assign flush_window = 1'b1;"),
    # survivor 30: flush_window inverted in the loop's gate enable
    "flush_track": ("typhoon_acq.sv", 272, ".en      (rst_core | trk_run | trk_start | flush_window),",
                    ".en      (rst_core | trk_run | trk_start | ~flush_window),"),
    # a burst that finds no solution at its tstart still marks the loop as running
    "burst_loop_tstart": ("acq_burst_out.sv", 170, "looping <= start_aided;", "looping <= 1'b1;"),
    # not equivalent under a gate: an idle edge moves the phase by 12 F
    "track_idle_phase": ("acq_track.sv", 904, "f12 <= {freq[28:0], 3'b000} + {freq[29:0], 2'b00};",
                         "f12 <= {freq[28:0], 3'b000} + {freq[29:0], 2'b00}; theta <= theta + f12;"),
    # not equivalent under a gate: an idle edge takes the port's valid bit
    "ingress_idle_valid": ("acq_ingress.sv", 17, "if (rst || !run) begin", "if (rst) begin"),
    # not equivalent under a gate: the correlator no longer clears while disabled
    "corr_idle_clear": ("acq_corr.sv", 40, "assign clear = rst | ~run;", "assign clear = rst;"),
    # not equivalent under a gate: the cycle timer runs on while disabled
    "burst_idle_timer": ("acq_burst_in.sv", 87, "if (clear) begin", "if (rst) begin"),
    # not equivalent under a gate: a last flag sets the sums' valid bit without its word
    "stokes_last_flag": ("acq_stokes.sv", 290, "end else if (valid_pipe[5] && last_pipe[5]) begin",
                         "end else if (last_pipe[5]) begin"),
    # not equivalent under a gate: the solver's schedule steps on at idle edges
    "seed_idle_step": ("acq_seed_seq.sv", 66, "end else if (busy) begin", "end else begin"),
    # not equivalent under a gate: the host's read word follows the macros at every edge
    "state_idle_rdata": ("acq_state.sv", 251, "end else if (out_host_rd) begin", "end else begin"),
    # not equivalent under a gate: the seed counter counts every edge without a seed
    "regs_idle_count": ("acq_regs.sv", 212, "if (ev_seed) begin", "if (!ev_seed) begin"),
    # not equivalent under a gate: the delay line's cycle count runs on while disabled
    "dly_idle_count": ("acq_dly.sv", 32, "assign count_next = clear ? 9'd0 : count + 9'd1;",
                       "assign count_next = rst ? 9'd0 : count + 9'd1;"),
    # not equivalent: a training field ends after its first word
    "burst_short_field": ("acq_burst_in.sv", 272, "if (train_word && is_first) begin", "if (train_word) begin"),
    # not equivalent: a clear no longer empties the flag line
    "dly_keep_clear": ("acq_dly.sv", 182, "assign keep = ~entry & {STAGES{!clear}};", "assign keep = ~entry;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("rtl", type=pathlib.Path, help="RTL folder")
    parser.add_argument("out", type=pathlib.Path, help="file to write")
    parser.add_argument("--rename", default="", help="suffix for every module name in the copy")
    args = parser.parse_args()

    name, number, old, new = MUTANTS[args.mutant]
    lines = (args.rtl / name).read_text().split("\n")
    if old not in lines[number - 1]:
        print(f"mutate: {name}:{number} does not hold '{old}'", file=sys.stderr)
        return 1
    lines[number - 1] = lines[number - 1].replace(old, new, 1)
    text = "\n".join(lines)

    # rename the module, so that the copy can sit beside the original
    if args.rename:
        text, count = re.subn(r"^(\s*module\s+)(\w+)", lambda found: found[1] + found[2] + args.rename, text, flags=re.M)
        if count != 1:
            print(f"mutate: {name} holds {count} modules, expected one", file=sys.stderr)
            return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"mutate: {args.mutant}: {name}:{number} '{old.strip()}' -> '{new.strip()}', written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
