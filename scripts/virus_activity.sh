#!/usr/bin/env bash
# Runs the workload on the RTL of ers_top with a VCD of the top's nets and link stages, and
# reads the link stages' data-bit toggles in the virus window from it. Arguments go on to
# scripts/virus_activity.py (--schedule tests/cases/virus.hex writes the slot schedule anew).
set -euo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
out=${VIRUS_OUT:-build/virus}
threads=${JOBS:-4}
mkdir -p "$out"

mapfile -t sources < <("$PYTHON" -c 'import json
design = json.load(open("designs/ers_top.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --binary --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" --top-module ers_top_vcd -o workload \
  -Itb -Irtl tb/ers_top_vcd.vlt tb/ers_icg_model.sv "${sources[@]}" tb/ers_top_vcd.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/workload" +test=workload "+vcd=$out/workload.vcd" > "$out/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$out/workload.log"; then
  tail -n 30 "$out/workload.log"
  echo "the workload run did not pass"
  exit 1
fi
grep "^FIGURE" "$out/workload.log"
"$PYTHON" scripts/virus_activity.py "$out/workload.vcd" --log "$out/workload.log" "$@"
