#!/usr/bin/env bash
# Applies each edit in tests/cases/scan_shift to a copy of a stitched tile database and runs the
# scan shift check on it. Every case must fail the chain that its first line names.
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -ne 1 || ! -f $1 ]]; then
  echo "usage: $0 TILE_DATABASE (a stitched ers_stop .odb)"
  exit 2
fi
database=$(realpath "$1")
out=${SCAN_CASES_OUT:-/var/cache/ers-build/checks/scan_shift_cases}
mkdir -p "$out"
passed=0
failed=0

for edit in tests/cases/scan_shift/stop_*.tcl; do
  name=$(basename "$edit" .tcl)
  header=$(head -n 1 "$edit")
  if [[ ! $header =~ ^#\ breaks:\ ([a-z0-9 ]+)\ \( ]]; then
    echo "WRONG   $name: first line names no item that it breaks"
    failed=$((failed + 1))
    continue
  fi
  item=${BASH_REMATCH[1]}

  script=$out/$name.tcl
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$database" "$(realpath "$edit")" "$out/$name.odb" > "$script"
  if ! openroad -no_init -no_splash -exit "$script" > "$out/$name.log" 2>&1; then
    echo "WRONG   $name: the edit did not apply (see $out/$name.log)"
    failed=$((failed + 1))
    continue
  fi

  output=$(python3 scripts/scan_shift.py ers_stop "$out/$name.odb" --out "$out/$name")
  status=$?
  if [[ $status -ne 0 ]] && grep -q "^FAIL $item:" <<< "$output"; then
    echo "ok      $name: $(grep "^FAIL $item:" <<< "$output" | head -n 1 | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "WRONG   $name: expected FAIL $item, exit $status"
    sed 's/^/        /' <<< "$output"
    failed=$((failed + 1))
  fi
done

# small tops written at run time: the good one must pass, the others fail the path that they break
python3 tests/cases/scan_shift/make_cases.py "$out" || exit 1
for entry in "top_good:" "top_no_lockup:path 1" "top_crossed:path 0"; do
  name=${entry%%:*}
  item=${entry#*:}
  output=$(python3 scripts/scan_shift.py case_top "$out/$name/top.v" --block "$out/$name/stop.v" --out "$out/$name/run")
  status=$?
  if [[ -z $item && $status -eq 0 ]]; then
    echo "ok      $name: $(tail -n 1 <<< "$output")"
    passed=$((passed + 1))
  elif [[ -n $item && $status -ne 0 ]] && grep -q "^FAIL $item:" <<< "$output"; then
    echo "ok      $name: $(grep "^FAIL $item:" <<< "$output" | head -n 1 | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "WRONG   $name: expected ${item:+FAIL $item, }exit $status"
    sed 's/^/        /' <<< "$output"
    failed=$((failed + 1))
  fi
done

echo "scan shift cases: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
