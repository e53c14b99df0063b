#!/usr/bin/env bash
# Usage: tests/run_bench.sh [RUN ...]   (from any folder; default: every run)
set -u
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload hotset loop directed conflict core_reset apb_reset both_reset apb tables queue)
fi

out=build/bench
mkdir -p "$out/verilator" "$out/logs"

# VERILATOR BUILD
if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module nikau_itp_tb -Mdir "$out/verilator" -f tb/nikau_itp_tb.f > "$out/logs/verilator_build.log" 2>&1; then
  echo "verilator build failed, see $out/logs/verilator_build.log"
  exit 1
fi

# VERILATOR RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$out/logs/verilator_$run.log"
  start=$(date +%s.%N)
  timeout 120 "$out/verilator/Vnikau_itp_tb" +test="$run" +period_ns=1.25 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'verilator %-11s PASS %6.2f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'verilator %-11s FAIL %6.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL\|Error' "$log")"
  fi
done
printf 'verilator total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

# SIMULATOR RUNS
# Each run is counted from its own line, and a run that prints no line counts as failed.
tools/sim_bench.sh "${runs[@]}" | tee "$out/logs/simulator_runs.txt"
simulator_status=${PIPESTATUS[0]}
simulator_passed=$(awk '$3 == "PASS"' "$out/logs/simulator_runs.txt" | wc -l)
simulator_failed=$(( ${#runs[@]} - simulator_passed ))
if [ $simulator_status -ne 0 ] && [ $simulator_failed -eq 0 ]; then
  echo "simulator script failed with every run passing"
  simulator_failed=1
fi
passed=$((passed + simulator_passed))
failed=$((failed + simulator_failed))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
