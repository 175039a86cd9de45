#!/bin/bash
# Integration checks on every landing
set -u
cd "$(dirname "$0")/.."
jobs="${CI_JOBS:-8}"
results=build/ci
rm -rf "$results"
mkdir -p "$results"

# Each group runs its steps in order and writes one line per step to its own
# result file, because the groups run side by side in subshells.
step() {
  local name="$1"
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$results/$group.result"
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    echo "failed $name" >> "$results/$group.result"
  fi
}

verdict() {
  local report="$1/report.json"
  [ -f "$report" ] || { echo "ci: no report in $1"; return 1; }
  python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict", "")
print(f"ci: verdict {verdict}")
sys.exit(0 if verdict in ("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL", "PASS", "OPEN", "PARTIAL") else 1)
PY
}

signoff_only() {
  local out="build/signoff/ci-$1"
  signoff run signoff/typhoon_acq.toml -j "$jobs" --only "$2" --out "$out"
  local status=$?
  [ $status -eq 0 ] && verdict "$out"
}

signoff_early() {
  local out="build/signoff/ci-early"
  signoff run signoff/typhoon_acq.toml -j "$jobs" --early "$1" --out "$out"
  local status=$?
  [ $status -eq 0 ] && verdict "$out"
}

# specification, bench, mutants and coverage
function_group() {
  step "signoff lock,design,bench,mutants,coverage" signoff_only function lock,design,bench,mutants,coverage
  step "power window against the workload's traffic on both sides" make power-span
  step "power window check fails its bad case" make power-span-case
  step "bench fails a payload tracked a quadrant off" make bench-case
}

# formal proofs of the surviving mutants
proof_group() {
  step "mutant proofs" make prove-mutants
  step "mutant proofs fail their bad cases" make prove-mutants-case
}

# flow through global placement
flow_group() {
  step "flow through global placement" make ci-flow
  step "floorplan and scan targets" make check-floorplan
  step "utilization and SLVT share" make counts
  step "SLVT check fails on a 1% limit" bash -c '! SLVT_LIMIT=0.01 make counts'
  step "signoff early on the placed database" signoff_early build/typhoon_acq/3_place.odb
  step "layout measurement fails its bad case" make measure-layout-case
}

# run the groups side by side, each line marked with its group
start=$SECONDS
for group in function proof flow; do
  ( "${group}_group" 2>&1 | sed -u "s/^/[$group] /" ) &
done
wait

# count the steps of every group; a group without results has failed
passed=0
failed=0
failures=()
for group in function proof flow; do
  if [ ! -s "$results/$group.result" ]; then
    failed=$((failed + 1))
    failures+=("group $group wrote no result")
    continue
  fi
  while read -r outcome name; do
    if [ "$outcome" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done < "$results/$group.result"
done
echo "ci: ${passed} passed, ${failed} failed in $((SECONDS - start)) s"
[ ${failed} -eq 0 ] || { printf 'ci: failed: %s\n' "${failures[@]}"; exit 1; }
