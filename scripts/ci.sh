#!/bin/bash
# Integration checks on every landing
set -u
cd "$(dirname "$0")/.."
jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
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
step "signoff lock,design,bench,mutants,coverage" signoff_only function lock,design,bench,mutants,coverage

# formal proofs of the surviving mutants
step "mutant proofs" make prove-mutants
step "mutant proofs fail their bad cases" make prove-mutants-case

# flow through global placement
step "flow through global placement" make ci-flow
step "floorplan and scan targets" make check-floorplan
step "utilization and SLVT share" make counts
step "SLVT check fails on a 1% limit" bash -c '! SLVT_LIMIT=0.01 make counts'
step "signoff early on the placed database" signoff_early build/typhoon_acq/3_place.odb
step "layout measurement fails its bad case" make measure-layout-case

echo "ci: ${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ] || { printf 'ci: failed: %s\n' "${failures[@]}"; exit 1; }
