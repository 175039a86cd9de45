#!/usr/bin/env python3
"""Formal proofs of the mutants"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"

# proof: (sby file, mutant copies it reads, verdict that passes the check,
# and optionally the macros that the harness is read with and a depth that
# replaces the file's own)
PROOFS = {
    "norm_bound": ("norm_bound/norm_bound.sby", [], "PASS"),
    "norm_equiv": ("norm_equiv/norm_equiv.sby", [("norm_bit24", "acq_seed_norm.sv")], "PASS"),
    "norm_equiv_case": ("norm_equiv/norm_equiv.sby", [("norm_bit16", "acq_seed_norm.sv")], "FAIL"),
    "track_gate": ("track_gate/track_gate.sby", [("flush_track", "typhoon_acq.sv")], "PASS"),
    "loop_reads": ("track_gate/loop_reads.sby", [], "PASS"),
    "track_pair": ("track_gate/track_pair.sby", [], "PASS"),
    "track_reads": ("track_gate/track_reads.sby", [], "PASS"),
    "track_reads_case": ("track_gate/track_reads.sby", [("burst_loop_tstart", "acq_burst_out.sv", "in place")], "FAIL"),
    "track_writeback": ("track_gate/track_writeback.sby", [], "PASS"),
    "line_spacing": ("track_gate/line_spacing.sby", [], "PASS"),
    "input_spacing": ("track_gate/input_spacing.sby", [], "PASS"),
    "out_writeback": ("track_gate/out_writeback.sby", [], "PASS"),
    "out_writeback_case": ("track_gate/out_writeback.sby", [], "FAIL", ["TSTART_FREE", "GOAL_ONLY"], 8),
    "out_writeback_late": ("track_gate/out_writeback.sby", [], "FAIL", ["LATE_SEED", "GOAL_ONLY"], 140),
    "input_spacing_case": ("track_gate/input_spacing.sby", [("burst_short_field", "acq_burst_in.sv", "in place")], "FAIL", ["GOAL_ONLY"], 60),
    "track_pair_case": ("track_gate/track_pair.sby", [("track_idle_phase", "acq_track.sv")], "FAIL", ["TRACK_MUTANT"]),
    "io_pair": ("stuck_gate/io_pair.sby", [], "PASS"),
    "corr_pair": ("stuck_gate/corr_pair.sby", [], "PASS"),
    "corr_pair_case": ("stuck_gate/corr_pair.sby", [("corr_idle_clear", "acq_corr.sv")], "FAIL", ["CORR_MUTANT"]),
    "ctl_pair": ("stuck_gate/ctl_pair.sby", [], "PASS"),
    "ctl_pair_case": ("stuck_gate/ctl_pair.sby", [("burst_idle_timer", "acq_burst_in.sv", "in place")], "FAIL"),
    "est_pair": ("stuck_gate/est_pair.sby", [], "PASS"),
    "est_pair_case": ("stuck_gate/est_pair.sby", [("stokes_last_flag", "acq_stokes.sv")], "FAIL", ["EST_MUTANT"]),
    "io_pair_case": ("stuck_gate/io_pair.sby", [("ingress_idle_valid", "acq_ingress.sv")], "FAIL", ["INGRESS_MUTANT"]),
    "seed_pair": ("stuck_gate/seed_pair.sby", [], "PASS"),
    "seed_pair_case": ("stuck_gate/seed_pair.sby", [("seed_idle_step", "acq_seed_seq.sv", "in place")], "FAIL"),
    "state_pair": ("stuck_gate/state_pair.sby", [], "PASS"),
    "state_pair_case": ("stuck_gate/state_pair.sby", [("state_idle_rdata", "acq_state.sv")], "FAIL", ["STATE_MUTANT"]),
    "regs_pair": ("stuck_gate/regs_pair.sby", [], "PASS"),
    "regs_pair_case": ("stuck_gate/regs_pair.sby", [("regs_idle_count", "acq_regs.sv", "in place")], "FAIL"),
    "dly_pair_flags": ("stuck_gate/dly_pair.sby", [], "PASS", ["FLAG_PART"]),
    "dly_pair_data": ("stuck_gate/dly_pair.sby", [], "PASS", ["DATA_PART"]),
    "dly_pair_case": ("stuck_gate/dly_pair.sby", [("dly_idle_count", "acq_dly.sv")], "FAIL", ["DLY_MUTANT", "FLAG_PART"]),
}

# The delay line's proof runs in parts of 16 stages of its 503, each of which
# assumes the stage above it. The harness stops when the line has another
# length.
DLY_PART = 16
DLY_STAGES = 503
GROUPS = {"dly_spacing": [], "dly_pair": ["dly_pair_flags", "dly_pair_data"]}
for part in range((DLY_STAGES + DLY_PART - 1) // DLY_PART):
    GROUPS["dly_spacing"].append(f"dly_spacing_{part}")
    first = part * DLY_PART
    last = min(first + DLY_PART, DLY_STAGES) - 1
    PROOFS[f"dly_spacing_{part}"] = ("track_gate/dly_spacing.sby", [], "PASS",
                                        [f"FIRST={first}", f"LAST={last}", f"LINE_STAGES={DLY_STAGES}"])
PROOFS["dly_spacing_case"] = ("track_gate/dly_spacing.sby", [("dly_keep_clear", "acq_dly.sv")], "FAIL",
                              ["DLY_MUTANT", "GOAL_ONLY", "FIRST=0", f"LAST={DLY_PART - 1}", f"LINE_STAGES={DLY_STAGES}"])

MEMORY_KB = 4000000


def sources(folder, harness, mutants):
    """The file list of one proof: package, RTL, cell models, mutant copies, harness.

    A mutant copy sits beside the original under a renamed module, or with
    "in place" it keeps the name and replaces the original file.
    """
    rtl = ROOT / "rtl"
    replaced = {name for _, name, *how in mutants if how == ["in place"]}
    files = [rtl / "acq_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name not in replaced | {"acq_pkg.sv"})
    files += [ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.v"] + sorted((ROOT / "tb" / "models").glob("fakeram*.sv"))
    for mutant, name, *how in mutants:
        # Keep the copy under a folder named rtl, so that the harnesses drop its
        # own checks with those of the original RTL.
        copy = folder / "rtl" / f"{mutant}_{name}"
        rename = [] if how == ["in place"] else ["--rename", "_mutant"]
        subprocess.run([sys.executable, str(FORMAL / "mutate.py"), mutant, str(rtl), str(copy)] + rename, check=True)
        files.append(copy)
    files.append(harness)
    (folder / "sources.f").write_text("".join(f"{path}\n" for path in files))


def prove(name, out, seconds):
    sby, mutants, wanted, *rest = PROOFS[name]
    macros = rest[0] if rest else []
    depth = rest[1] if len(rest) > 1 else None
    sby = FORMAL / sby
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    harness = sby.with_suffix(".sv")
    sources(folder, harness, mutants)
    shutil.copy(FORMAL / "clock_phase.v", folder)

    # SymbiYosys stops at its own time limit and reports TIMEOUT. The outer
    # limit only catches a run that hangs outside the solver.
    text = sby.read_text().replace("[options]\n", f"[options]\ntimeout {seconds}\n", 1)
    text = text.replace("read_slang ", "read_slang " + "".join(f"-D {macro} " for macro in macros))
    if depth:
        text = re.sub(r"^depth \d+$", f"depth {depth}", text, count=1, flags=re.M)
    (folder / sby.name).write_text(text)

    # limit the memory of yosys and the solver
    print(f"prove: running {name} ({sby.relative_to(ROOT)}), limit {seconds} s", flush=True)
    report = []
    start = time.monotonic()
    command = f"ulimit -v {MEMORY_KB}; exec timeout -k 10 {seconds + 120} sby -f {sby.name} > sby.log 2>&1"
    done = subprocess.run(["bash", "-c", command], cwd=folder)
    elapsed = time.monotonic() - start
    status = folder / sby.stem / "status"
    verdict = status.read_text().split()[0] if status.exists() and status.read_text().strip() else ""
    if done.returncode == 124:
        verdict = "TIMEOUT"
    elif verdict not in ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT"):
        verdict = f"ERROR (sby exit {done.returncode}, no status)"

    # A model that has lost its assertions or covers proves nothing, so it cannot pass.
    model = folder / sby.stem / "model" / "design_smt2.smt2"
    text = model.read_text() if model.exists() else ""
    asserts = text.count("yosys-smt2-assert ")
    covers = text.count("yosys-smt2-cover ")
    report.append(f"prove:   {asserts} assertions and {covers} covers in the model")
    if asserts + covers == 0 and verdict == "PASS":
        verdict = "ERROR (no assertion or cover in the model)"
    for line in (folder / "sby.log").read_text(errors="replace").splitlines():
        if "summary:" in line or "Status:" in line or "DONE" in line:
            report.append(f"prove:   {line.split('] ', 1)[-1]}")
    ok = verdict == wanted
    report.append(f"prove: {name}: {verdict} in {elapsed:.0f} s, expected {wanted}: {'ok' if ok else 'FAILED'}")
    print("\n".join(report), flush=True)
    return ok, elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="+", choices=sorted(PROOFS) + sorted(GROUPS),
                        help="proofs, or a group that stands for all its parts")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "formal")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each proof")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    args = parser.parse_args()

    if not shutil.which("sby"):
        print("prove: sby is not installed")
        return 1
    # run each proof once, since two runs of one proof share its folder
    names = list(dict.fromkeys(part for name in args.proofs for part in GROUPS.get(name, [name])))
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = [pool.submit(prove, name, args.out.resolve(), args.seconds) for name in names]
        results = [(name, *run.result()) for name, run in zip(names, runs)]
    failed = [name for name, ok, _ in results if not ok]
    total = sum(elapsed for _, _, elapsed in results)
    wall = time.monotonic() - start
    side = f" in {wall:.0f} s, {args.jobs} side by side" if args.jobs > 1 else ""
    print(f"prove: {len(results) - len(failed)} of {len(results)} as expected, {total:.0f} s of proofs{side}"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
