#!/usr/bin/env bash
# Reads the reports of tests/cases/guard_band with scripts/guard_band.py.
# The good case must pass, and a hold or setup slack under the band, a slack
# under the band in a group that is not named, a missing group, a summary
# line that the script cannot read and a missing report must each fail with
# their own message.
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
cases=tests/cases/guard_band
passed=0
failed=0

check() {
  local case=$1 corner=$2 expected=$3 output status
  output=$("$PYTHON" scripts/guard_band.py "$cases/$case" --designs blk --corners "$corner" --modes func 2>&1)
  status=$?
  if { [[ $expected == pass ]] && [[ $status -eq 0 ]]; } \
    || { [[ $expected != pass ]] && [[ $status -ne 0 ]] && grep -qF "$expected" <<< "$output"; }; then
    passed=$((passed + 1))
    echo "ok      $case $corner: exit $status, $(tail -n 1 <<< "$output")"
  else
    failed=$((failed + 1))
    echo "WRONG   $case $corner: exit $status, expected ${expected}"
    sed 's/^/        /' <<< "$output"
  fi
}

check good SS pass
check hold_short SS "in2reg hold +4.9 ps, under the guard band of +5.0 ps"
check setup_short SS "reg2reg setup +9.5 ps, under the guard band of +10.0 ps"
check other_group SS "ring_clk setup -3.0 ps, under the guard band"
check missing_group SS "no summary of group gating"
check unread_line SS "summary line not read: summary reg2out"
check good FF "no report"

echo "guard band cases: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
