#!/usr/bin/env bash
# Writes the traces of tests/cases/virus_activity and reads each with scripts/virus_activity.py.
# The alternating trace must pass, and the flat data, the missing link stage and the log
# without a virus window must each fail with their own message.
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
out=${VIRUS_CASES_OUT:-build/checks/virus_activity_cases}
rm -rf "$out"
"$PYTHON" tests/cases/virus_activity/make_cases.py "$out" || exit 1
passed=0
failed=0

check() {
  local case=$1 expected=$2 output status
  output=$("$PYTHON" scripts/virus_activity.py "$out/$case.vcd" --log "$out/$case.log" --min 0.9 2>&1)
  status=$?
  if { [[ $expected == pass ]] && [[ $status -eq 0 ]]; } \
    || { [[ $expected != pass ]] && [[ $status -ne 0 ]] && grep -q "$expected" <<< "$output"; }; then
    passed=$((passed + 1))
    echo "ok      $case: exit $status, $(tail -n 1 <<< "$output")"
  else
    failed=$((failed + 1))
    echo "WRONG   $case: exit $status, expected ${expected}"
    sed 's/^/        /' <<< "$output"
  fi
}

check good pass
check flat "mean 0.000 toggles per bit and cycle is below 0.9"
check missing_link "found 13 link stage registers"
check no_window "gives no FIGURE virus_start_ns"

echo "virus activity cases: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
