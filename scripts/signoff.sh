#!/bin/bash
# Typhoon-ACQ sign-off run
set -u
cd "$(dirname "$0")/.."
jobs="${SIGNOFF_JOBS:-8}"
passed=0
failed=0
failures=()
log=build/flow/logs/signoff_run.log
mkdir -p build/flow/logs

step() {
  local name="$1"
  shift
  echo "signoff: running $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Stop here if the layout can't be built, since every check below reads it.
start=$SECONDS
if ! make finish gds views; then
  echo "signoff: the flow did not reach the GDS and the views"
  exit 1
fi
echo "signoff: flow to GDS and views took $((SECONDS - start)) s"

# the sign-off command, every group
# SIGNOFF_RECORD=1 writes the run's main figures to runs/signoff.csv
record=""
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record="--record"
step "signoff run" bash -c "signoff run signoff/typhoon_acq.toml -j $jobs $record 2>&1 | tee $log; grep -q '^SIGNOFF PASS' $log"

# own measurements of what the command doesn't judge
step "held wires of the ECO" make held-wires
step "utilization and free M7 tracks" make measure-layout
step "clock arrivals at SS" make measure-clocks CORNER=ss
step "clock arrivals at FF" make measure-clocks CORNER=ff
step "SLVT share of the final cells" env COUNT_STAGE=6_final make counts
step "power window against the workload's traffic on both sides" make power-span
step "IR pictures at 1.25 times from sign-off's solution" make ir-picture IR_RUN="$(git rev-parse --short HEAD)" IR_PICTURES=build/measure/ir_pictures
step "scan shift through every chain" make scan-shift
step "four-state reset simulation" make reset-sim
step "memory BIST on the final netlist" make bist-final

# each own check fails its kept bad case
step "held-wire check bad case" make held-wires-case
step "layout measurement bad case" make measure-layout-case
step "clock measurement bad case" make measure-clocks-case
step "SLVT count fails on a 1% limit" bash -c '! COUNT_STAGE=6_final SLVT_LIMIT=0.01 make counts'
step "power window bad case" make power-span-case
step "IR picture bad inputs" make ir-picture-case
step "scan shift bad netlists" make scan-shift-case
step "reset simulation bad netlist" make reset-sim-case
step "memory BIST bad netlist" make bist-final-case

echo "signoff: ${passed} passed, ${failed} failed in $SECONDS s"
[ ${failed} -eq 0 ] || { printf 'signoff: failed: %s\n' "${failures[@]}"; exit 1; }
