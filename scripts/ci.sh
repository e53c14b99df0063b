#!/usr/bin/env bash
# Continuous integration of Nikau-ITP: the bench, the partition to global placement, its equivalence,
# early sign-off of both levels, the project's floorplan, scan, macro and SLVT checks, and the view check's test.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
PARTITION_DEF=build/itp_table/4_global_place.def
mkdir -p "$LOGS"
passed=0
failed=0

# A step passes on exit 0 alone; one that can't start or finds no input fails like any other.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-18s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL %-18s %5d s  %s\n' "$name" $((SECONDS - start)) "$LOGS/$name.log"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

make_variable() {
  make -s --no-print-directory --eval 'show-variable-%: ; @echo $($*)' "show-variable-$1" THREADS="$THREADS"
}

# BENCH AND MUTANTS
run_step bench signoff run signoff/nikau_itp.toml -j "$THREADS" --only lock,design,bench,coverage,mutants

# PARTITION TO GLOBAL PLACEMENT
# ci-flow ends with the equivalence job, which writes its verdict only when the proof holds.
proved() {
  local verdict=build/itp_table/equivalence/result.txt
  if [ "$verdict" -nt build/itp_table/4_global_place.v ]; then
    cat "$verdict"
  else
    tail -n 5 build/itp_table/logs/equivalence.log
    return 1
  fi
}

run_step flow make ci-flow THREADS="$THREADS"
run_step equivalence proved

# EARLY SIGN-OFF
run_step early-itp_table signoff run signoff/itp_table.toml -j "$THREADS" --early "$PARTITION_DEF"
run_step synth-nikau_itp make synth-nikau_itp THREADS="$THREADS"
run_step early-nikau_itp signoff run signoff/nikau_itp.toml -j "$THREADS" --early build/nikau_itp/synth.v

# PROJECT CHECKS
run_step floorplan python3 scripts/check_floorplan.py itp_table "$PARTITION_DEF" --synth build/itp_table/synth.v
run_step withdrawn-macro python3 scripts/check_withdrawn.py --reader "$(make_variable PNR_CMD)" \
  --reader "openroad -threads $THREADS -no_splash -exit" build
run_step slvt python3 scripts/check_slvt.py build/itp_table/synth.v "$PARTITION_DEF" build/nikau_itp/synth.v
run_step views-check make test-check-views THREADS="$THREADS"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
