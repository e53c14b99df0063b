#!/usr/bin/env bash
# Usage: tools/sim_bench.sh RUN ...   (from the project's root)
set -u

out=build/bench
mkdir -p "$out/poppy" "$out/logs"

failed=0
for run in "$@"; do
  log="$out/logs/poppy_$run.log"
  start=$(date +%s.%N)
  timeout 300 poppy sim -f tb/nikau_itp_tb.f --top nikau_itp_tb --threads 2 --build-threads 2 \
    --cache "$out/poppy/cache" +test="$run" +period_ns=1.25 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  # tests/run_bench.sh counts the runs by the third field
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'poppy     %-11s PASS %6.2f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'poppy     %-11s FAIL %6.2f s  exit %d, %s\n' "$run" "$seconds" "$status" \
      "$(grep -m 1 'BENCH FAIL\|ERROR' "$log")"
  fi
done
[ $failed -eq 0 ]
