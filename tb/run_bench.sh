#!/bin/bash
# Typhoon-ACQ bench runner
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/verif}
jobs=3
runs=(workload gaps reset_core reset_reg reset_min registers bist polarization onu_state ordering delay disable
  missed_window tracking seed_phase)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Generate the cases when a run has none. A run may join cases with "+".
for run in "${runs[@]}"; do
  for name in ${run//+/ }; do
    if [ ! -f "tests/cases/$name/script.hex" ]; then
      echo "run_bench: generating tests/cases/$name"
      python3 tests/cases/gen_cases.py "$name" || exit 1
    fi
  done
done

# Build with the package first, then the other RTL and the macro models
files=(rtl/acq_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/acq_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.v tb/models/*.sv tb/typhoon_acq_tb.sv)
mkdir -p "$out"
echo "run_bench: building ${#files[@]} files"
start=$SECONDS
if ! verilator --binary --timing --assert -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module typhoon_acq_tb --Mdir "$out/obj_dir" -o typhoon_acq_tb \
    "${files[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "run_bench: build FAILED"
  exit 1
fi
echo "run_bench: built in $((SECONDS - start)) s"

# Run every case
passed=0
failed=0
total=$SECONDS
for run in "${runs[@]}"; do
  log="$out/$run.log"
  begin=$(date +%s.%N)
  "$out/obj_dir/typhoon_acq_tb" "+test=$run" +period_ns=0.941 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  # Verilator's own report follows $finish; its lines start with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(grep -h '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'run_bench: %-14s PASS  %6.2f s  %s\n' "$run" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf 'run_bench: %-14s FAIL  %6.2f s  (%s)\n' "$run" "$seconds" "$log"
    grep -m 5 'BENCH FAIL\|%Error\|Assertion' "$log" | sed 's/^/    /'
  fi
done
echo "run_bench: $passed passed, $failed failed, runs took $((SECONDS - total)) s"
[ $failed -eq 0 ]
