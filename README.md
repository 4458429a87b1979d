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

The routed top (`make -C flow top-picture`, M2 to M7, run top-route-19):
the eight tiles in two rows of four, the horizontal
channel with the link stages and the ring trunk between them, the vertical
channels, the bridge and injector in the east end region, and the M6 and
M7 straps over it all. `doc/images/ers_top_placed.png` shows an earlier
placed top, `doc/images/ers_stop_ir_VDD.png` and `ers_stop_ir_VSS.png` the
tile's static drop maps, and `doc/images/ers_top_ir_VDD.png` and
`ers_top_ir_VSS.png` the top's, each from the sign-off run of the build
named below.

## Status

Both levels give SIGNOFF PASS on the databases of the first `make signoff`
that finished from a clean checkout (run clean-1, commit 6869213), with the
power virus of commit 1a8cdb9. The design is not signed off: that run
itself failed 2 of its 14 steps (the top's record check and flat timing at
FF in `shift`, below), the guard band of the flow's final report is missed
for hold at FF at both levels, no second clean build was made, and release
1.0 has not been cut (Open, below).

Run clean-1 (`make signoff JOBS=8` in a clean clone on a new machine, 222
minutes) rebuilt the tile as stop-route-11, with the same synthesis,
clock tree, routing, LEF and sign-off figures, and built the top as run
top-route-19 from synthesis in one run. Its steps (`runs/repro.rst`, A
whole make signoff from a clean checkout):

| step | result |
|---|---|
| tile to GDS and views, tile sign-off | pass, SIGNOFF PASS with 27 checks |
| top to GDS | pass; flow's final report setup +10.0 ps at SS, hold +16.0 ps at SS and +4.4 ps at FF |
| top sign-off | SIGNOFF FAIL on `record` alone (cell area 5,905.2 um2 against the 5,786 recorded for top-route-17); every check of the design passed |
| scan shift, tile and top | pass (17 and 19 items) |
| flat timing, SS `func` and `shift`, FF `func` | pass |
| flat timing, FF `shift` | fail: hold -0.3 ps from `mesh_in_flit[104]` into the bridge's mesh port buffer (3 endpoints) |
| layout checks, four-state reset check | pass |

Sign-off runs of both levels on those databases, in the project's build
folder with `--record` and the testbench of commit 1a8cdb9, gave SIGNOFF
PASS: the tile with 27 checks (setup +16.9 ps, hold +7.1 ps, 15.49 mW,
drop 0.46% per rail) and the top with 29 checks (setup +11.9 ps at SS,
hold +11.4 ps at SS and +7.05 ps at FF in both modes, 173.6 mW, drop
1.53% on VDD and 1.44% on VSS). Their figures stand in `runs/signoff.csv`.

The testbench's `workload` run is the requirements' power virus. Its data
now follow the ring slot (Eremurus-RS plan, Workload data), so the link
stages' data bits toggle 0.937 times a cycle inside the virus window on the
RTL and 0.894 times a cycle over the whole gate-level run of sign-off,
against 0.467 before. Power and drop rose with it (`runs/reports.rst`, Run
reports-4).

The flat FF `shift` miss has two causes read from the run
(`runs/repro.rst`): the final stage's threshold swaps judge hold with the
functional port delays only, and swapped a hold cell on that path to SLVT,
and the check's `shift` session counts the ring ports' delays from a
register 9.3 ps earlier than its `func` session does, so it reads input
hold harsher than sign-off (+7.05 ps there). The `shift` constraints hold
`scan_en` at 1 before they choose the port reference, and OpenSTA then
passes no clock through the clock gates, so the mean arrival leaves the
gated registers out (`runs/repro.rst`, The shift port reference). Neither
cause was fixed in this session. Holding the scan enable at the scan flops'
SE pins instead of at its port made the flat check pass at FF in `shift`
(+6.6 ps) on these files, and sign-off's timing checks then asked for an
input delay on `scan_en` into 53 clock gate SE pins; that change waits for
a full sign-off run.

`make test` runs its steps in three lanes side by side, at thread counts
fixed in `scripts/ci_test.sh` that together take the 15 cores of the CI
machine, with each step's log in `build/ci/` and a summary of every step
with its time. A trial of `.ci/run` in a clean clone of commit b69fc11 with
an empty HOME on an idle machine passed all 18 steps in 623 s of wall time
(10.4 minutes); an earlier trial of commit 1a8cdb9, at the lowest priority
beside the clean build, passed the same 18 steps in 1,123 s. A trial with the whole
environment emptied fails the flow's steps, since the flow reads
`FLOW_HOME` from the machine's environment.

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
  (control 19 of 20; 90.0% by the tile's own testbench alone); line
  coverage 100% and branch coverage 98.6%; `FIGURE stop_gbps` 135.73 Gb/s.
- The power virus: the `workload` run with slot data, its trace check
  (`make virus-activity`, `scripts/virus_activity.py` with its failing
  cases) and its schedule (`make virus-schedule`, `tests/cases/virus.hex`).
- A whole `make signoff` from a clean checkout has finished (run clean-1),
  with the tile repeated file for file.
- Both levels SIGNOFF PASS on the clean build's databases, with DRC, LVS
  and both modes at SS, TT and FF.
- Static drop of the top on the final grid under the virus: 1.53% and
  1.44%, under the goal of 1.71%.
- Hand-off views of both levels (`make handoff`, run handoff-4), timing and
  clock reports with flat timing and the virus's activity
  (`make timing-reports`, run reports-4), and the drop maps
  (`make ir-maps`), all from the clean build.

Open:

- A clean `make signoff` that passes every step, twice. Run clean-1 failed
  the top's record (recorded again since) and flat hold at FF in `shift`
  (-0.3 ps), and no second clean build was made. Release 1.0 waits for it.
- The guard band of the flow's final report (setup at least +10 ps at SS,
  hold at least +5 ps at every corner and mode): top-route-19 reads setup
  +10.0 ps and hold +4.4 ps at FF, and the tile hold +2.1 ps at FF from
  `stop_id[1]`, both with SS and FF in one session. One corner and mode a
  session (run reports-4) the tile meets the band in both modes and the
  top in `func`; the top reads hold +0.1 ps at FF in `shift`.
- Scan shift in the flow: the flow does not time the `shift` constraints,
  and the final threshold swaps judge hold in `func` only, which broke the
  flat FF `shift` hold above. The project's `shift` sessions, the hand-off
  read-back (-1.32 ps at FF) and the timing report (+0.1 ps) read the
  top's input hold harsher than sign-off (+7.05 ps), because the `shift`
  constraints choose the port reference with the clock gates closed to
  OpenSTA.
- The tile's drop under the virus is 0.457% on VDD and 0.462% on VSS,
  under its limit of 0.5% and over the goal of 0.45%.
- The clock trunk (insertion delay about 744 ps at SS at the top's
  registers), and the clock delay buffers where the fabric bands cross the
  vertical channels (GR-02); the grid's currents are not judged for
  electromigration, since the kit gives no limits (GR-09).
- The timing views' output arcs serve the early and the late path with one
  table, so the top's own timing reads hold behind the stops' outputs
  kinder than flat timing; only the flat hold stage covers it.
- The ECO, closure and final swap sessions read setup of -1000 ps and more
  after their cell edits, while a fresh session on the written database
  reads the true figure. The cause was not traced, and the hold swaps that
  these sessions judge by setup rely on it.
- The tile's flow reports ports against sign-off's reference register
  (`flow/stop/reference.tcl`); the top's flow does not.
- The tile's mutants 30 and 95 and the top's control mutant 98 (a park
  buffer's `older` bit) change the selection only while no slot may leave,
  and everything that reads it is gated by that, so no port differs; the
  command did not prove them equivalent. The top's control mutant 103
  shows only with two parked COMBINEs of one ID ready at once, which needs
  overlapping broadcasts of one ID, and the interface manual gives no
  outcome for that case. The tile's mutants 15 and 24 act only on an
  east-bound configuration write, which the injector never sends, so only
  the tile's own testbench catches them.
- The virus's data come from a recorded slot schedule, which must be
  written again (`make virus-schedule`) after any change that moves the
  workload's timing; the run's `FIGURE virus_schedule_match` (1.000 now)
  shows when it is stale, but does not fail the run. The header, valid and
  credit bits of the links still toggle rarely, and the seam of the
  25-slot loop leaves every link without a toggle in 1 cycle of 25.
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

Tile figures come from the sign-off run `ers_stop` on the clean build's
tile (stop-route-11 rebuilt), top figures from the sign-off run `ers_top`
on top-route-19, both with the testbench of commit 1a8cdb9, and the
project's checks from run clean-1.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +16.9 ps at SS, hold +7.1 ps (func and shift) | stop-route-11, sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns at SS, hold at every corner | setup +11.9 ps at SS (+124.5 ps TT, +183.9 ps FF), hold +11.4 ps SS, +17.5 ps TT, +7.05 ps FF, in both modes | top-route-19, sign-off |
| flat timing across both levels | as each level | setup +6.0 ps at SS (func); hold +13.0 ps SS, +6.6 ps FF func, -0.3 ps FF shift (fail; +1.9 ps across the levels); link skew at most 41.5 ps | `scripts/flat_timing.py` in run clean-1 |
| instances, eight tiles and the top | about 240,000 | 307,346 placed cells without fillers and taps (table below) | `scripts/instance_count.py` on both final databases |
| tile outline | 9,825 um2 at RTL freeze | 121.284 x 81.000 um (9,824 um2), 60.6% of the core in cells | stop-route-11, sign-off, layout check |
| top outline | 106,320 um2 at RTL freeze | 572.346 x 185.76 um (106,320 um2) | top-route-19, sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | layout check in run clean-1 |
| SLVT share | at most 32% of cells | tile 5.9% (1,970 of 33,391), top 0.6% (244 of 40,218) | layout check in run clean-1 |
| tile port skew | 5% of the period (47.15 ps) | 33.8 ps at SS | stop-route-11, sign-off |
| top port skew | 47.15 and 41.65 ps | ring 34.8 ps, fabric 22.7 ps (worst corner) | top-route-19, sign-off |
| clock slew at TT | at most 60 ps | tile 41.6 ps, top 46.2 ps | sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s (lowest of sixteen) | `workload` run, sign-off bench |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| power at TT on the virus | | tile 15.49 mW, top 173.6 mW with the eight tiles | sign-off |
| static IR drop, tile | 0.5% per rail (goal 0.45%) | VDD 0.457% (3.20 mV at 121.0 x 48.6 um), VSS 0.462% (3.24 mV at 121.0 x 11.1 um) | stop-route-11, sign-off with the slot-data virus |
| static IR drop, top | 1.9% per rail (goal 1.71%) | VDD 1.53% (10.7 mV at `u_stop5`, 335.2 x 139.3 um), VSS 1.44% (10.1 mV at `u_stop0`, 72.6 x 46.4 um) | top-route-19, sign-off |
| mutants | 85% (control 70%) | top 30 of 30, two proved equivalent (18 of 20); tile 29 of 30 (19 of 20) | sign-off |
| sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks), top PASS (29 checks) with `--record`; in run clean-1 the top failed `record`; `signoff/pending` lists the guard band, flat timing, the clean build and the tile's drop margin | stop-route-11, top-route-19 |

### Placed instances

Counted by `scripts/instance_count.py` on the final databases of
stop-route-11 and top-route-19, by the name or cell of each instance.

| kind | tile | eight tiles | top's own | total |
|---|---|---|---|---|
| synthesized cells | 25,080 | 200,640 | 18,814 | 219,454 |
| scan (chain buffers and lockup latches) | 554 | 4,432 | 73 | 4,505 |
| clock trees | 1,684 | 13,472 | 3,435 | 16,907 |
| hold cells | 2,805 | 22,440 | 10,415 | 32,855 |
| timing and design-rule repair | 3,268 | 26,144 | 7,481 | 33,625 |
| placed cells | 33,391 | 267,128 | 40,218 | 307,346 |
| fillers | 136,125 | 1,089,000 | 691,224 | 1,780,224 |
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
| `make virus-activity` | the `workload` run on the RTL with a trace of the link stages, and their data toggles per cycle inside the virus window (`scripts/virus_activity.py`) |
| `make virus-schedule` | writes the workload's slot schedule `tests/cases/virus.hex` again from such a run, after a change that moves the workload's timing |
| `make model` | the protocol models |
| `make vectors` | regenerates `tests/cases/*.hex` |
