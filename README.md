# Eremurus-RS

Eremurus-RS is the snoop-and-data ring of one processor quadrant: eight stops,
each serving one core cluster, on a bidirectional ring of 160-bit credit-based
links, with broadcast snoops combined in the ring, a bridge to the mesh, a
configuration injector and three pipeline stages of a neighbor's 288-bit
fabric bus. One stop tile (`ers_stop`) is hardened and placed eight times in
the top (`ers_top`). The kit is ASAP7, and the ring clock is 1.06 GHz at SS,
0.63 V, 100 C.

![ers_stop routed](doc/images/ers_stop_routed.png)

The picture shows the routed tile (`make -C flow stop-picture`, M1 to M5):
the east-bound datapath in the north half, the west-bound one in the south
half, and the combine table's M5 wiring between them.

![ers_top routed](doc/images/ers_top_routed.png)

The routed top (`make -C flow top-picture`, M2 to M7, run top-route-18):
the eight tiles in two rows of four, the horizontal
channel with the link stages and the ring trunk between them, the vertical
channels, the bridge and injector in the east end region, and the M6 and
M7 straps over it all. `doc/images/ers_top_placed.png` shows an earlier
placed top, `doc/images/ers_stop_ir_VDD.png` and `ers_stop_ir_VSS.png` the
tile's static drop maps, and `doc/images/ers_top_ir_VDD.png` and
`ers_top_ir_VSS.png` the top's, each from the sign-off run of the build
named below.

## Status

Both levels give SIGNOFF PASS on their last builds, and flat timing across
both levels passes at SS and FF in `func` and `shift` on the top's last
build. The design is not signed off: the guard band of the flow's final
report is not met for hold at SS at the top (+2.8 ps against 5 ps), no
`make signoff` from a clean checkout has finished (the one tried was
stopped for want of memory, below), the last top was built partly with an
earlier form of the flat hold stage, and release 1.0 has not been cut
(Open, below).

The tile of commit ddbc4b0 (run stop-route-11) gives SIGNOFF PASS with 28
checks passed on its sign-off run of the testbench of commit c918518, and
its figures are recorded in `runs/signoff.csv`. A `make signoff` in a
clean clone of commit 71f83dc rebuilt it at 8 threads with every database,
netlist and view the same file as stop-route-11's (SPEF and GDS apart from
their dates), and that run's tile sign-off gave SIGNOFF PASS with 27 checks
(`runs/repro.rst`, The tile from a clean checkout). Its timing views carry
derated checks and the top's tap slew at the clock pin (`runs/top_flat.rst`).

The top of run top-route-18 was rebuilt from top-route-17's route stage,
in a build folder of its own at 6 threads on the same tile views, with
the stop taps set to the middle of the registers beside their stops (ECO
and repair), the flat hold stage at a 14 ps target, and threshold swaps at
the end of the final stage (`runs/top_flat.rst`, Link skew). Its flow is
that of commit b8603fb but for two things: its flat hold stage listed pins
with the port reference picked over both levels' registers (the
`scripts/flat_needs.py` and `scripts/flat_timing.py` of commit 71f83dc),
and its swap session ended with a report in the same session, which the
committed flow moved to `flow/top/final_report.tcl`; that script was then
run on the written database. A rebuild from this commit therefore runs the
flat stage again with the top's own reference and comes out as another
layout. Its sign-off run (`signoff run signoff/ers_top.toml -j 6`) passed
every check with setup +8.0 ps at SS and hold +5.6 ps at SS, +14.3 ps at
TT and +7.8 ps at FF, drop 1.16% and 1.09% (SIGNOFF PASS with 30 checks on its run in the project's build folder, 137.5 mW; a first run in the experiment's own folder failed `levels` and `record`, since no sign-off run of the tile stood there and the tiles' power was left out).

Flat timing (`scripts/flat_timing.py`) on top-route-18 passes every item
in all four corners and modes: setup +7.0 ps at SS, hold +10.3 ps at SS,
+7.1 ps at FF in `func` and +1.3 ps at FF in `shift` (a top-only mesh port
path; +8.4 ps across the levels), link skew at most 38.6 ps against
47.2 ps. The check now counts the top's port delays from the register
that the top's own session resolves, as the hand-off SDC names it; with
the earlier choice over both levels' registers it read setup -14.6 ps at
SS on mesh input paths of this build (`doc/checks.rst`, Flat timing). The
scan shift check (19 of 19) and the layout check (SLVT 0.5%, channels
10.044 and 11.880 um) pass.

`make test` runs its steps in three lanes side by side, at thread counts
fixed in `scripts/ci_test.sh` that together take the 15 cores of the CI
machine, with each step's log in `build/ci/` and a summary of every step
with its time. A trial of `.ci/run` in a clean clone of commit 2e92098 with
an empty HOME on an idle machine passed all 17 steps in 8.7 minutes (518 s
of wall time in its summary). A first trial with the whole environment
emptied as well failed the flow's steps, since the flow reads `FLOW_HOME`
from the machine's environment.

The RTL changed after its freeze at commit 0d6c14e for the registered
cluster reply, which flat timing asked for (Eremurus-RS design review,
Review of the cluster reply register), and for a second reply for one ID
in the next cycle, which the registered form stored where the reviewed plan
drops it.

Closed:

- Specification (`doc/plan.rst`), interface manual (`doc/interface.rst`),
  design review table (`doc/design_review.rst`), the manual of the
  project's own checks (`doc/checks.rst`) and the integration notes
  (`doc/integration.rst`).
- Protocol models: both Rumur models pass (`make model`, `runs/models.rst`).
- Python reference model with 66 passing tests, and the vectors it writes.
- RTL of both levels at full size, `COMBINE_DEPTH` 28, with the cluster
  reply registered at the tile's pins.
- Testbench: every run passes on the RTL of both levels under `signoff`.
  Mutants: 30 of 30 at the top, two of them proved equivalent by the
  command (control draw 18 of 20), and 29 of 30 at the tile
  (control 19 of 20; 90.0% by the top's testbench alone, the figure that
  binds at a release); line coverage 100% and branch coverage 98.6%;
  `FIGURE stop_gbps` 135.73 Gb/s.
- Tile to GDS with its views, SIGNOFF PASS (stop-route-11): setup +16.9 ps,
  hold +7.1 ps, port skew 33.8 ps, clock slew 41.6 ps at TT, drop 0.30% and
  0.33%, 11.61 mW.
- Top to GDS (top-route-18), SIGNOFF PASS (30 checks), with DRC, LVS and
  both modes at SS, TT and FF; the earlier top-route-14, top-route-16 and
  top-route-17 gave SIGNOFF PASS.
- Flat timing across both levels (setup, hold and link skew at SS and FF
  in `func` and `shift`) on top-route-18, after the stop taps were set to
  the registers beside their stops (`runs/top_flat.rst`, Link skew).
- Flat hold stage at the end of the top's flow (`flow/top/flat.tcl`,
  `scripts/flat_needs.py`), and timing views whose checks carry the derates
  (`flow/handoff/timing_view.tcl`), from the trace of why the views read
  the stops' pins up to 26 ps kinder than flat timing (`runs/top_flat.rst`).
- Static drop of both levels on the final grids, at least 10% under the
  limits: tile 0.30% and 0.33% (goal 0.45%), top 1.16% and 1.09% (goal
  1.71%).
- Hand-off views of both levels (`make handoff`, `runs/handoff.rst`), last
  built from stop-route-11 and top-route-17 (run handoff-3), not yet from
  top-route-18.
- Timing and clock reports of both levels and the virus's activity
  (`make -C flow timing-reports-stop timing-reports-top`, run reports-3 of
  `runs/reports.rst`, on stop-route-11 and top-route-17, not yet on
  top-route-18). The flat runs of that record ran by
  `scripts/flat_timing.py` as `make signoff` runs them, not through the
  target's own flat rules.

Open:

- `make signoff` has not finished from a clean checkout. The run of
  commit 71f83dc rebuilt the tile file for file and the top figure for
  figure with top-route-17 through its closure, and then its flat hold
  stage was killed for want of memory while other runs shared the machine
  (`runs/repro.rst`). Top-route-18 was not built from one commit in one
  run (Status, above), and no second clean build was made. Release 1.0
  waits for those runs.
- The guard band of the flow's final report (setup at least +10 ps at SS,
  hold at least +5 ps at every corner) is met at the top for setup
  (+10.9 ps) and hold at FF (+5.4 ps), not for hold at SS (+2.8 ps; sign-off
  +5.6 ps). The tile's final report reads hold +2.1 ps at FF from
  `stop_id[1]` (sign-off +7.1 ps). The top's post-route stages route every
  net again, which moved setup by up to 12 ps and flat hold by up to
  11 ps between a stage's estimate and the next extraction.
- The hand-off views, timing reports and `doc/integration.rst` quote
  top-route-17 or earlier builds, not top-route-18.
- The timing views' output arcs serve the early and the late path with one
  table, so the top's own timing reads hold behind the stops' outputs
  kinder than flat timing (up to 22 ps at SS on top-route-17, at
  `u_stop6`'s link stages); only the flat hold stage covers it. The flat
  hold stage of top-route-18 listed its pins with the earlier port
  reference; the committed stage counts from the top's own.
- The ECO, closure and final swap sessions read setup of -1000 ps and more
  after their cell edits (-1083.6 ps in the tile's ECO, -1601.4 ps after
  the top's spare hold cells came out, -1469.6 ps after top-route-18's
  final swaps), while a fresh session on the written
  database reads the true figure. The cause was not traced, and the hold
  swaps that these sessions judge by setup rely on it.
- The tile's flow reports ports against sign-off's reference register
  (`flow/stop/reference.tcl`); the top's flow does not. In this build the
  top's reference registers sat within 3.1 ps of the mean for `ring_clk`
  but 10.4 ps early at SS for `fabric_clk`, so the flow read the fabric
  inputs that much kinder than sign-off.
- The tile's mutants 30 and 95 and the top's control mutant 98 (a park
  buffer's `older` bit) change the selection only while no slot may leave,
  and everything that reads it is gated by that, so no port differs; the
  command did not prove them equivalent. The top's control mutant 103
  shows only with two parked COMBINEs of one ID ready at once, which needs
  overlapping broadcasts of one ID, and the interface manual gives no
  outcome for that case. The tile's mutants 15 and 24 act only on an
  east-bound configuration write, which the injector never sends, so only
  the tile's own testbench catches them.
- The clock delay buffers where the fabric bands cross the vertical
  channels were not kept out of those crossings (GR-02), and the grid's
  currents are not judged for electromigration, since the kit gives no
  limits (GR-09).
- The `workload` run is the power virus, but its activity does not show
  the ring side of the requirements' definition: the link stages' flit
  data bits toggle 0.467 times a cycle on average over the run (reset and
  fill included), against one toggle a cycle for alternating data, while
  the fabric flops toggle 0.938 times a cycle (`runs/reports.rst`, Run
  reports-3).
- The workload balances its directions by a fixed SNOOP direction per
  stop; traffic that frees unequal numbers of slots per direction cannot
  keep the ring full, because the cluster port's one edge register serves
  both directions (Eremurus-RS plan, Test plan).
- The clusters' collision rules leave progress between two colliding
  ownership requests to the clusters' back-off, and a lost token is not
  detected (Eremurus-RS design review, CR-03 and CR-11).
- `scripts/check_floorplan.py` still judges the tile's utilization and
  aspect settings, which no longer drive its outline (fixed at 2,246 sites
  by 300 rows).

## Targets and results

Tile figures come from sign-off run `ers_stop` of run stop-route-11 (commit
ddbc4b0, signed off again with the testbench of commit c918518), top
figures from sign-off run `ers_top` of run top-route-18 (commit b8603fb's
flow from the ECO on, Status above), and the project's checks from the
same builds.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +16.9 ps at SS, hold +7.1 ps (func and shift) | stop-route-11, sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns at SS, hold at every corner | setup +8.0 ps at SS (+122.7 ps TT, +182.0 ps FF), hold +5.6 ps SS, +14.3 ps TT, +7.8 ps FF | top-route-18, sign-off |
| flat timing across both levels | as each level | setup +7.0 ps at SS (func); hold +10.3 ps SS, +7.1 ps FF func, +1.3 ps FF shift (+8.4 ps across the levels); link skew at most 38.6 ps | `scripts/flat_timing.py` on top-route-18 |
| instances, eight tiles and the top | about 240,000 | 306,849 placed cells without fillers and taps (table below) | `scripts/instance_count.py` on both final databases |
| tile outline | 9,825 um2 at RTL freeze | 121.284 x 81.000 um (9,824 um2), 60.6% of the core in cells | stop-route-11, sign-off, layout check |
| top outline | 106,320 um2 at RTL freeze | 572.346 x 185.76 um (106,320 um2) | top-route-18, sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | layout check on top-route-18 |
| SLVT share | at most 32% of cells | tile 5.9% (1,970 of 33,391), top 0.5% (188 of 39,721) | layout check |
| tile port skew | 5% of the period (47.15 ps) | 33.8 ps at SS | stop-route-11, sign-off |
| top port skew | 47.15 and 41.65 ps | passed in sign-off of top-route-18 (31.6 ps on top-route-17; this run's figure was not read out) | top-route-18, sign-off |
| clock slew at TT | at most 60 ps | tile 41.6 ps; top passed in sign-off of top-route-18 (47.3 ps on top-route-17) | sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s (lowest of sixteen) | `workload` run, sign-off bench |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| power at TT on the workload | | tile 11.61 mW, top 137.5 mW with the eight tiles | sign-off |
| static IR drop, tile | 0.5% per rail (goal 0.45%) | VDD 0.30% (2.10 mV), VSS 0.33% (2.29 mV at 121.0 x 43.5 um) | stop-route-11, sign-off |
| static IR drop, top | 1.9% per rail (goal 1.71%) | VDD 1.16% (8.11 mV at `u_stop5`, 335.2 x 139.3 um), VSS 1.09% (7.64 mV at `u_stop0`, 72.6 x 46.4 um) | top-route-18, sign-off |
| mutants | 85% (control 70%) | top 30 of 30, two proved equivalent (18 of 20); tile 29 of 30 (19 of 20), 90.0% by the top's testbench alone | sign-off |
| sign-off | SIGNOFF PASS at both levels | tile PASS (28 checks), top PASS (30 checks); `signoff/pending` lists the guard band and the clean build | stop-route-11, top-route-18 |

### Placed instances

Counted by `scripts/instance_count.py` on the final databases of
stop-route-11 and top-route-18, by the name or cell of each instance.

| kind | tile | eight tiles | top's own | total |
|---|---|---|---|---|
| synthesized cells | 25,080 | 200,640 | 18,814 | 219,454 |
| scan (chain buffers and lockup latches) | 554 | 4,432 | 73 | 4,505 |
| clock trees | 1,684 | 13,472 | 3,435 | 16,907 |
| hold cells | 2,805 | 22,440 | 9,918 | 32,358 |
| timing and design-rule repair | 3,268 | 26,144 | 7,481 | 33,625 |
| placed cells | 33,391 | 267,128 | 39,721 | 306,849 |
| fillers | 136,125 | 1,089,000 | 692,323 | 1,781,323 |
| taps and end caps | 1,196 | 9,568 | 7,464 | 17,032 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench with its cluster, mesh and configuration models, and the tile's own testbench |
| `ref/` | the Python reference model and the generator of `tests/cases/*.hex` |
| `model/` | the Rumur protocol models (`make model`, outside CI) |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `scripts/` | the project's own checks and CI driver |
| `doc/` | specification (`plan.rst`), interface manual, design review |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and Rumur
for the protocol models, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `.ci/run` installs the Debian packages it uses.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants of both levels under `signoff`, the reference model's tests, the vectors' freshness, the four-state reset check, the tile flow through placement with `signoff --early`, the top's synthesis with `signoff --early`, the scan shift check on the placed tile, and the project's checks with their failing cases, in three lanes side by side at fixed thread counts, with each step's log in `build/ci/` |
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, scan shift, flat timing at SS and FF in both modes, the layout and reset checks, and a summary (hours, outside CI) |
| `make bench` | the testbench under `signoff`, both levels |
| `make stop-place`, `make top-place` | the flow of a level through placement |
| `make -C flow stop-gds stop-views` | the tile to GDS and the abstract and timing views that the top is built from |
| `make -C flow top-gds top-picture` | the top to GDS from the tile's views, through its ECO, repair, closure and flat hold stages and the final stage's threshold swaps, and its routed picture |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/`: database, GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of both modes, each read back by the tool that integration uses (`runs/handoff.rst`) |
| `make timing-reports` | timing reports of both levels from their final databases into `build/reports/`: the worst paths of each path group at SS and FF in `func` and `shift`, one session each, clock insertion delay and skew at SS, TT and FF, flat timing across both levels by `scripts/flat_timing.py`, and the toggle rates of the workload run from the activity of sign-off run `build/signoff/ers_top` (`runs/reports.rst`) |
| `make ir-maps` | the drop maps of both levels from the IR results of sign-off runs `build/signoff/ers_stop` and `build/signoff/ers_top` (`make -C flow stop-ir-maps` or `top-ir-maps` for one level, another run by `STOP_IR_RUN=` or `TOP_IR_RUN=` and its absolute path), into `doc/images/` |
| `openroad -python scripts/instance_count.py DATABASE` | a level's placed instances by kind (synthesized, scan, clock tree, hold, repair, fillers, taps) |
| `make model` | the protocol models |
| `make vectors` | regenerates `tests/cases/*.hex` |
