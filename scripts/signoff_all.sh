#!/usr/bin/env bash
# rebuilds both levels to GDS, signs each off, runs the project's own checks and prints a summary
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
PYTHON=${PYTHON:-python3}
summary=()
failed=0
steps=0

step() {
  local name=$1
  shift
  echo "=== $name"
  steps=$((steps + 1))
  local start=$SECONDS
  if "$@"; then
    summary+=("pass  $name ($((SECONDS - start)) s)")
  else
    summary+=("FAIL  $name ($((SECONDS - start)) s)")
    failed=$((failed + 1))
  fi
}

# the verdict line of a sign-off run, and a failure unless it is SIGNOFF PASS
signoff_level() {
  local name=$1
  local log=build/signoff_$name.log
  signoff run "signoff/$name.toml" --out "build/signoff/$name" -j "$JOBS" 2>&1 | tee "$log"
  local verdict
  verdict=$(grep -E "^SIGNOFF " "$log" | tail -n 1)
  summary+=("      $name: ${verdict:-no verdict}")
  [[ $verdict == "SIGNOFF PASS"* ]]
}

flat_timing() {
  local corner=$1 mode=$2 top_sdc=constraints/ers_top.sdc
  if [[ $mode == shift ]]; then
    top_sdc=constraints/ers_top_shift.sdc
  fi
  "$PYTHON" scripts/flat_timing.py --corner "$corner" --mode "$mode" \
    --top ers_top build/ers_top/6_final.v build/ers_top/6_final.spef "$top_sdc" \
    --block ers_stop build/ers_stop/6_final.v build/ers_stop/6_final.spef constraints/ers_stop.sdc \
    "build/ers_stop/ers_stop_$corner.lib" --out "build/checks/flat_${corner}_$mode"
}

# the tile, then its views from the routed database, then the top
step stop-gds make -C flow stop-gds stop-picture NUM_THREADS="$JOBS"
step stop-views make -C flow stop-views NUM_THREADS="$JOBS"
step stop-signoff signoff_level ers_stop
step top-gds make -C flow top-gds top-picture NUM_THREADS="$JOBS"
step top-signoff signoff_level ers_top

# the project's own checks
step top-floorplan make -C flow top-floorplan-check
step stop-scan-shift "$PYTHON" scripts/scan_shift.py ers_stop build/ers_stop/6_final.v --out build/checks/scan_stop
step top-scan-shift "$PYTHON" scripts/scan_shift.py ers_top build/ers_top/6_final.v \
  --block build/ers_stop/6_final.v --out build/checks/scan_top
for corner in SS FF; do
  for mode in func shift; do
    step "flat-timing-$corner-$mode" flat_timing "$corner" "$mode"
  done
done
# the guard band over sign-off's zero in the flow's final timing reports, one
# corner and mode a session as sign-off times them
step timing-reports make -C flow timing-reports-stop timing-reports-top
step guard-band "$PYTHON" scripts/guard_band.py build/reports
step stop-layout openroad -python scripts/check_layout.py ers_stop build/ers_stop/6_final.odb
step top-layout openroad -python scripts/check_layout.py ers_top build/ers_top/6_final.odb
step reset-xcheck bash scripts/check_xprop.sh

echo "=== summary"
printf '%s\n' "${summary[@]}"
echo "signoff: $failed of $steps steps failed"
[ "$failed" -eq 0 ]
