import re
import sys

import odb

# openroad -python scripts/instance_count.py DATABASE
# Counts a level's placed instances by where they came from, from their names
# and masters. Hard blocks are counted as instances of their own.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

kinds = [
    ("filler", lambda name, master: master.startswith("FILLER")),
    ("tap", lambda name, master: master.startswith("TAPCELL")),
    ("decap", lambda name, master: master.startswith("DECAP")),
    ("block", lambda name, master: master == "ers_stop"),
    ("scan", lambda name, master: re.match(r"scan_", name)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|delaybuf|ring_clk_|fabric_clk_|stop_clock_tap_|closure_clock_)", name)),
    ("hold", lambda name, master: master.startswith("HB") or re.match(r"(hold|eco_hold|repair_hold|closure_hold)", name)),
    ("timing and design-rule repair", lambda name, master: re.match(
        r"(rebuffer|split|place|input|output|wire|load_slew|max_cap|max_length|closure_|repair_|eco_|gate_|clone|ANTENNA)", name)),
]

counts = {kind: 0 for kind, _ in kinds}
counts["synthesized"] = 0
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    for kind, test in kinds:
        if test(name, master):
            counts[kind] += 1
            break
    else:
        counts["synthesized"] += 1

logic = sum(value for kind, value in counts.items() if kind not in ("filler", "tap", "decap"))
for kind in ["synthesized", "scan", "clock tree", "hold", "timing and design-rule repair", "block", "filler", "tap", "decap"]:
    print(f"{kind}: {counts[kind]}")
print(f"placed cells without fillers, taps and decaps: {logic}")
print(f"instances in all: {len(block.getInsts())}")
