#!/usr/bin/env bash
# Continuous integration of Nikau-ITP: the bench, the partition to global placement, its equivalence,
# early sign-off of both levels, the project's floorplan, scan, macro and SLVT checks, the floorplan and view
# checks' tests,
# the refill victim's property proofs with their failure cases, and the spare checks' failure cases.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
RESULTS=$LOGS/results
PARTITION_DEF=build/itp_table/4_global_place.def
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

# THREADS OF EACH LANE
# One core is kept free, and THREADS caps every lane. On 14 cores the mutant
# run took 445 s on 12 threads and the other lane 631 s on 2, so that lane
# gets a third of the cores, from one to four. On two cores or fewer the
# lanes share cores.
if [ -n "${THREADS:-}" ] && ! [[ $THREADS =~ ^[1-9][0-9]*$ ]]; then
  echo "THREADS must be a positive whole number, not '$THREADS'"
  exit 1
fi
CORES=$(($(nproc) - 1))
[ "$CORES" -lt 1 ] && CORES=1

lane_threads() {
  local threads=$1
  [ "$threads" -lt 1 ] && threads=1
  [ -n "${THREADS:-}" ] && [ "$threads" -gt "$THREADS" ] && threads=$THREADS
  echo "$threads"
}

side=$((CORES / 3))
[ "$side" -gt 4 ] && side=4
[ "$side" -lt 1 ] && side=1
declare -A LANE_THREADS
LANE_THREADS[mutants]=$(lane_threads $((CORES - side)))
LANE_THREADS[bench-flow]=$(lane_threads "$side")
LANE_THREADS[last]=$(lane_threads "$CORES")

# STEPS
# A step passes on exit 0 alone; one that can't start or finds no input fails like any other.
# A step given --after runs only when those earlier steps of its lane passed, and fails otherwise.
step() {
  local name=$1
  shift
  local start=$SECONDS
  while [ "$1" = --after ]; do
    if ! grep -qs '^PASS' "$RESULTS/$2"; then
      echo "FAIL 0 not run, because $2 failed" > "$RESULTS/$name"
      return
    fi
    shift 2
  done
  if "$@" > "$LOGS/$name.log" 2>&1 < /dev/null; then
    echo "PASS $((SECONDS - start))" > "$RESULTS/$name"
  else
    echo "FAIL $((SECONDS - start))" > "$RESULTS/$name"
  fi
}

make_variable() {
  make -s --no-print-directory --eval 'show-variable-%: ; @echo $($*)' "show-variable-$1" THREADS="$2"
}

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

# LANES
# The two sign-off runs of the top have folders of their own, because a run
# empties its folder first.
mutants_lane() {
  step mutants signoff run signoff/nikau_itp.toml -j "${LANE_THREADS[mutants]}" --only mutants --out "$LOGS/mutants"
}

# synth-nikau_itp builds the partition on from global placement, for the views that the top reads.
bench-flow_lane() {
  local threads=${LANE_THREADS[bench-flow]}
  step bench signoff run signoff/nikau_itp.toml -j "$threads" --only lock,design,bench,coverage --out "$LOGS/bench"
  step flow make ci-flow THREADS="$threads"
  step equivalence proved
  step floorplan --after flow python3 scripts/check_floorplan.py itp_table "$PARTITION_DEF" --synth build/itp_table/synth.v
  step floorplan-test --after flow python3 tests/check_floorplan_test.py "$PARTITION_DEF" --synth build/itp_table/synth.v \
    --work build/checks/floorplan_test
  step views-check --after flow make test-check-views THREADS="$threads"
  step early-itp_table --after flow signoff run signoff/itp_table.toml -j "$threads" --early "$PARTITION_DEF"
  step synth-nikau_itp --after flow make synth-nikau_itp THREADS="$threads"
  step early-nikau_itp --after synth-nikau_itp signoff run signoff/nikau_itp.toml -j "$threads" --early build/nikau_itp/synth.v
  step slvt --after synth-nikau_itp python3 scripts/check_slvt.py build/itp_table/synth.v "$PARTITION_DEF" build/nikau_itp/synth.v
  step spares-test make test-check-spares-case
  step spare-reference-test --after flow make test-spare-reference
  step victim-proof make check-victim-proof
  step victim-proof-test make test-prove-victim
}

# The withdrawn-macro check reads every netlist and layout under build, so it
# runs alone once the other lanes have ended.
last_lane() {
  local threads=${LANE_THREADS[last]}
  step withdrawn-macro python3 scripts/check_withdrawn.py --reader "$(make_variable PNR_CMD "$threads")" \
    --reader "openroad -threads $threads -no_splash -exit" build
}

run_lane() {
  local lane=$1
  local start=$SECONDS
  "${lane}_lane"
  echo "$((SECONDS - start))" > "$RESULTS/lane-$lane"
  echo "lane $lane ended after $((SECONDS - start)) s"
}

# RUN
LANES=(mutants bench-flow)
echo "lanes: mutants on ${LANE_THREADS[mutants]} threads and bench-flow on ${LANE_THREADS[bench-flow]}," \
  "then last on ${LANE_THREADS[last]}, of $CORES cores"

# Each lane is a process group of its own, so that an interrupt stops it whole.
lane_groups=()
trap 'for group in "${lane_groups[@]}"; do kill -TERM -- "-$group" 2> /dev/null; done; exit 130' INT TERM
set -m
for lane in "${LANES[@]}"; do
  run_lane "$lane" &
  lane_groups+=("$!")
done
set +m
wait
trap - INT TERM
run_lane last

# REPORT
STEPS=(bench mutants flow equivalence early-itp_table synth-nikau_itp early-nikau_itp floorplan floorplan-test
  withdrawn-macro slvt views-check victim-proof victim-proof-test spares-test spare-reference-test)
passed=0
failed=0
for name in "${STEPS[@]}"; do
  verdict=FAIL
  seconds=0
  note="no result, because its lane ended early"
  [ -s "$RESULTS/$name" ] && read -r verdict seconds note < "$RESULTS/$name"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
    printf 'PASS %-18s %5d s\n' "$name" "$seconds"
  elif [ -n "$note" ]; then
    failed=$((failed + 1))
    printf 'FAIL %-18s %5d s  %s\n' "$name" "$seconds" "$note"
  else
    failed=$((failed + 1))
    printf 'FAIL %-18s %5d s  %s\n' "$name" "$seconds" "$LOGS/$name.log"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
done

for lane in "${LANES[@]}" last; do
  seconds=$(cat "$RESULTS/lane-$lane" 2> /dev/null || echo "?")
  printf 'LANE %-18s %5s s  %d threads\n' "$lane" "$seconds" "${LANE_THREADS[$lane]}"
done
printf 'TOTAL %-17s %5d s\n' "" "$SECONDS"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
