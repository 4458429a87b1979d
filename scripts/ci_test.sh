#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
root=$PWD
ci=build/ci
placed=build/ers_stop/2_place.odb

# thread budget
# The steps run in three lanes that together take the 15 cores of the CI
# machine: the top's function checks on 8, the tile's function checks and the
# short checks on 3, and the tile flow with the checks of its placement on 4.
# The counts are fixed here, so that every landing runs alike.
TOP_FUNCTION_CORES=8
STOP_FUNCTION_CORES=3
FLOW_THREADS=4
EARLY_CORES=2

# case outputs stay in this checkout
export SCAN_CASES_OUT=$root/build/checks/ci_scan_shift_cases
export FLAT_CASES_OUT=$root/build/checks/ci_flat_timing_cases
export LAYOUT_CASES_OUT=$root/build/checks/ci_layout_cases
export VIRUS_CASES_OUT=$root/build/checks/ci_virus_activity_cases

steps=(lock reference-model vectors-current top-function stop-function top-xprop xprop-check-fails
  stop-place stop-early top-synth top-early stop-floorplan-check stop-scan-shift scan-shift-fails
  flat-timing-fails virus-activity-fails guard-band-fails layout-fails floorplan-check-fails)

rm -rf "$ci"
mkdir -p "$ci"

step() {
  local name=$1
  shift
  local start=$SECONDS verdict=pass
  "$@" > "$ci/$name.log" 2>&1 < /dev/null || verdict=FAIL
  local seconds=$((SECONDS - start))
  echo "$verdict $seconds s" > "$ci/$name.result"
  echo "--- $name: $verdict ($seconds s)"
  [[ $verdict == pass ]]
}

# a step whose input step did not pass fails without running
after() {
  local needed=$1 name=$2
  shift 2
  if [[ $(cut -d ' ' -f 1 "$ci/$needed.result" 2>/dev/null) != pass ]]; then
    echo "not run: $needed did not pass" > "$ci/$name.log"
    echo "FAIL not run, $needed did not pass" > "$ci/$name.result"
    echo "--- $name: FAIL (not run, $needed did not pass)"
    return 1
  fi
  step "$name" "$@"
}

signoff_step() {
  local out=$1 cores=$2
  shift 2
  signoff run "$@" --out "$out" -j "$cores"
}

top_lane() {
  step top-function signoff_step build/signoff/ci_top_function "$TOP_FUNCTION_CORES" \
    signoff/ers_top.toml --only lock,design,bench,mutants,coverage
}

# top-xprop and xprop-check-fails share build/xprop, so they run in turn
stop_lane() {
  step lock signoff lock
  step reference-model "$PYTHON" -m pytest -q ref
  step vectors-current bash scripts/check_vectors.sh
  step top-xprop bash scripts/check_xprop.sh
  step xprop-check-fails bash scripts/check_xprop_bad.sh
  step flat-timing-fails bash scripts/flat_timing_bad.sh
  step virus-activity-fails bash scripts/virus_activity_bad.sh
  step guard-band-fails bash scripts/guard_band_bad.sh
  step stop-function signoff_step build/signoff/ci_stop_function "$STOP_FUNCTION_CORES" \
    signoff/ers_stop.toml --only lock,design,bench,mutants,coverage
}

# The top's synthesis reads the tile's SS view, and its make rules would
# rebuild the tile's views, so it starts only once stop-place has passed.
# Three floorplan cases are settings applied to the placed tile.
timing_lane() {
  after stop-place stop-early signoff_step build/signoff/ci_stop_early "$EARLY_CORES" \
    signoff/ers_stop.toml --early "$placed"
  after stop-place top-synth make -C flow top-synth NUM_THREADS="$FLOW_THREADS"
  after top-synth top-early signoff_step build/signoff/ci_top_early "$EARLY_CORES" \
    signoff/ers_top.toml --early build/ers_top/1_synth.v
  after stop-place stop-floorplan-check openroad -python scripts/check_floorplan.py ers_stop "$placed"
  after stop-place layout-fails bash scripts/check_layout_bad.sh "$placed"
  after stop-place floorplan-check-fails bash scripts/check_floorplan_bad.sh
}

scan_lane() {
  after stop-place stop-scan-shift "$PYTHON" scripts/scan_shift.py ers_stop "$placed" --out build/checks/ci_scan_stop
  after stop-place scan-shift-fails bash scripts/scan_shift_bad.sh "$placed"
}

flow_lane() {
  step stop-place make -C flow stop-views NUM_THREADS="$FLOW_THREADS" STOP_NUM_THREADS="$FLOW_THREADS"
  timing_lane &
  scan_lane &
  wait
}

echo "ci: $(nproc) cores; lanes of $TOP_FUNCTION_CORES, $STOP_FUNCTION_CORES and $FLOW_THREADS cores; logs in $ci"
top_lane &
stop_lane &
flow_lane &
wait

# summary in step order
echo "=== summary"
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  verdict=FAIL
  detail="not run, no result"
  if [[ -f $ci/$name.result ]]; then
    read -r verdict detail < "$ci/$name.result"
  fi
  echo "--- $name: $verdict ($detail)"
  if [[ $verdict == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

for name in "${failures[@]}"; do
  echo "=== failed: $name (last lines of $ci/$name.log)"
  tail -n 20 "$ci/$name.log"
done
echo "ci: wall time $SECONDS s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
