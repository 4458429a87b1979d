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

The routed top (`make -C flow top-picture`, M2 to M7, run top-route-14 of
commit 0e784bf): the eight tiles in two rows of four, the horizontal
channel with the link stages and the ring trunk between them, the vertical
channels, the bridge and injector in the east end region, and the M6 and
M7 straps over it all. `doc/images/ers_top_placed.png` shows an earlier
placed top, `doc/images/ers_stop_ir_VDD.png` and `ers_stop_ir_VSS.png` the
tile's static drop maps, and `doc/images/ers_top_ir_VDD.png` and
`ers_top_ir_VSS.png` the top's, each from the sign-off run of the build
named below.

## Status

Both levels give SIGNOFF PASS on their last builds, but the design is not
signed off: flat timing across both levels misses hold, and release 1.0 has
not been cut (Open, below).

The tile of commit ddbc4b0 (run stop-route-11: stop-route-10's route stage,
built from an empty folder on a new machine at 8 threads, with the ECO and
final stages of ddbc4b0) gives SIGNOFF PASS with 27 checks passed, and its
figures are recorded in `runs/signoff.csv`. Two builds of stop-route-10
from empty folders (the build folder and a clean clone) gave the same file
at every stage, so the tile flow, now pinned at 8 threads, rebuilds exactly
(`runs/stop_route.rst`, Stop-route-10 and its rebuild).

The top of commit 0e784bf (run top-route-14: the route, ECO and repair
stages of top-route-12, built from an empty folder at 14 threads, and the
closure and final stages of 0e784bf) gives SIGNOFF PASS with 29 checks
passed, and its figures are recorded: setup +14.0 ps at SS, hold +0.45 ps
at FF, static drop 1.16% on VDD and 1.09% on VSS against 1.9%, 136.9 mW
on the workload (`runs/top_route.rst`, Build on the tile with registered
replies and the 6.25 um grid). A second build of the top from a clean
clone (run top-route-15, from synthesis at the same 14 threads, with the
closure of 0e784bf) gave the same final DEF, netlist and SPEF as
top-route-14, and the same files as top-route-12 at every stage through
the route stage. The databases of its ECO, repair and closure stages differ
in bytes while their logs, SPEF files and the final DEF are equal, which
was not traced further. Its sign-off run in the clone (12 jobs, not
recorded) passed slack (the same +14.0 and +0.45 ps), clocks, IR, DRC and
LVS, but gave SIGNOFF FAIL on `levels` and `record`: the clone held no
sign-off run of its own tile, so its tile's GDS was unjudged and the power
read 44.0 mW without the tiles' share, against 136.9 mW recorded.

The project's own checks on these builds: scan shift passes at both levels
(8,899 tile flops; nine top chains, the ring chains of 9,752 to 9,796 flops
and the fabric chain of 866), the layout check passes at both levels
(tile SLVT 5.9%, top SLVT 0.7%, channels 10.044 and 11.880 um), the
four-state reset check passes, and flat timing fails on hold (Open, below).
`signoff/pending` lists flat timing.

`make test` runs its steps in three lanes side by side, at thread counts
fixed in `scripts/ci_test.sh` that together take the 15 cores of the CI
machine, with each step's log in `build/ci/` and a summary of every step
with its time. A trial of `.ci/run` in a clean clone of commit 0e784bf with
an empty HOME passed all 17 steps in 9.2 minutes, on a machine that also
ran the hand-off views and a niced top build.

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
  Mutants: 29 of 30 at the top (control draw 18 of 20) and 29 of 30 at the
  tile (control 19 of 20; 86.7% by the top's testbench alone, the figure
  that binds at a release); line coverage 100% and branch coverage 98.6%;
  `FIGURE stop_gbps` 135.73 Gb/s.
- Tile to GDS with its views, SIGNOFF PASS (stop-route-11): setup +16.9 ps,
  hold +7.1 ps, port skew 33.8 ps, clock slew 41.6 ps at TT, drop 0.30% and
  0.33%, 11.61 mW.
- Top to GDS, SIGNOFF PASS (top-route-14), with DRC, LVS, both modes at SS,
  TT and FF, port skew 32.8 ps (`ring_clk`) and 26.5 ps (`fabric_clk`) at
  SS, clock slew 41.8 ps at TT.
- Static drop of both levels on the final grids, at least 10% under the
  limits: tile 0.30% and 0.33% (goal 0.45%), top 1.16% and 1.09% (goal
  1.71%).
- Hand-off views of both levels (`make handoff`, `runs/handoff.rst`).
- Timing and clock reports of both levels and the virus's activity
  (`make -C flow timing-reports-stop timing-reports-top`, run reports-2 of
  `runs/reports.rst`). The flat runs of that record ran by
  `scripts/flat_timing.py` as `make signoff` runs them, not through the
  target's own flat rules.

Open:

- Flat timing across both levels (build of top-route-14 on stop-route-11)
  meets setup everywhere (+8.8 ps at SS in `func`, where it read -17.3 ps
  before the reply register) but misses hold: -8.7 ps at SS in `func` from
  `cl0_rep_valid` into `u_stop0`'s `combine_table.reply_taken` (80
  endpoints), -5.4 ps at SS in `shift` and -2.8 ps at FF in `func` and in
  `shift` from the tiles' link outputs into the top's link stages (283 and
  256 endpoints), and link
  skew 50.7 ps at `u_stop6` against 47.2 ps. Each level alone meets, so the
  tile's timing views do not bound what the flat session sees at the tile's
  pins. That difference has not been traced.
- The guard band that closure aims at (setup at least +10 ps, hold at
  least +5 ps at every corner) is met for setup at both levels but not for
  hold: +0.45 ps at FF in the top's sign-off, from `eb_in_flit[54]` into
  the lockup latch `scan_lockup_0_6`, and +2.1 ps at FF in the tile's final
  report from `stop_id[1]` (sign-off reads the tile at +7.1 ps).
- `make signoff` has not been run as one run from a clean checkout. The
  signed-off top was built in stages (its closure rerun on top-route-12's
  repair database); the clean-clone build top-route-15 reached the same
  final layout in one make run, and its sign-off failed only `levels` and
  `record` for want of the tile's own sign-off run in that clone. Release 1.0
  waits for that run.
- The ECO and closure sessions read setup of -1000 ps and more after their
  cell edits (-1083.6 ps in the tile's ECO, -1601.4 ps after the top's
  spare hold cells came out), while a fresh session on the written
  database reads the true figure. The cause was not traced, and the hold
  swaps that these sessions judge by setup rely on it.
- The tile's flow reports ports against sign-off's reference register
  (`flow/stop/reference.tcl`); the top's flow does not. In this build the
  top's reference registers sat within 3.1 ps of the mean for `ring_clk`
  but 10.4 ps early at SS for `fabric_clk`, so the flow read the fabric
  inputs that much kinder than sign-off.
- The top's testbench leaves mutant 26 (the mesh buffer's initial credit
  count) alive: it shows only when the mesh partner spends a credit in the
  cycle in which its first credit pulse arrives, which the integration
  notes do not forbid. The tile's surviving mutant 30 (a park buffer's
  `older` bit held at 1 in reset) changes only the selection while the
  buffer is empty. Mutants 12, 15 and 24 of the tile are caught only by
  the tile's own testbench.
- The clock delay buffers where the fabric bands cross the vertical
  channels were not kept out of those crossings (GR-02), and the grid's
  currents are not judged for electromigration, since the kit gives no
  limits (GR-09).
- The `workload` run is the power virus, but its activity does not show
  the ring side of the requirements' definition: the link stages' flit
  data bits toggle 0.467 times a cycle on average over the run (reset and
  fill included), against one toggle a cycle for alternating data, while
  the fabric flops toggle 0.938 times a cycle (`runs/reports.rst`, Run
  reports-2).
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
ddbc4b0), top figures from sign-off run `ers_top` of run top-route-14
(commit 0e784bf), and the project's checks from the same builds.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +16.9 ps at SS, hold +7.1 ps (func and shift) | stop-route-11, sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns at SS, hold at every corner | setup +14.0 ps at SS (+123.4 ps TT, +178.3 ps FF), hold +5.2 ps SS, +3.5 ps TT, +0.45 ps FF | top-route-14, sign-off |
| flat timing across both levels | as each level | setup +8.8 ps at SS (func); hold -8.7 ps SS func, -5.4 ps SS shift, -2.8 ps FF func and shift; link skew 50.7 ps at `u_stop6` | `scripts/flat_timing.py` on top-route-14 |
| instances, eight tiles and the top | about 240,000 | 301,857 placed cells without fillers and taps (table below) | `scripts/instance_count.py` on both final databases |
| tile outline | 9,825 um2 at RTL freeze | 121.284 x 81.000 um (9,824 um2), 60.6% of the core in cells | stop-route-11, sign-off, layout check |
| top outline | 106,320 um2 at RTL freeze | 572.346 x 185.76 um (106,320 um2) | top-route-14, sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | layout check on top-route-14 |
| SLVT share | at most 32% of cells | tile 5.9% (1,970 of 33,391), top 0.7% (234 of 34,729) | layout check |
| tile port skew | 5% of the period (47.15 ps) | 33.8 ps at SS | stop-route-11, sign-off |
| top port skew | 47.15 and 41.65 ps | 32.8 ps (`ring_clk`), 26.5 ps (`fabric_clk`) at SS | top-route-14, sign-off |
| clock slew at TT | at most 60 ps | tile 41.6 ps, top 41.8 ps | sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s (lowest of sixteen) | `workload` run, sign-off bench |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| power at TT on the workload | | tile 11.61 mW, top 136.9 mW with the eight tiles | sign-off |
| static IR drop, tile | 0.5% per rail (goal 0.45%) | VDD 0.30% (2.10 mV), VSS 0.33% (2.29 mV at 121.0 x 43.5 um) | stop-route-11, sign-off |
| static IR drop, top | 1.9% per rail (goal 1.71%) | VDD 1.16% (8.1 mV at `u_stop5`, 335.2 x 139.3 um), VSS 1.09% (7.63 mV at `u_stop0`, 72.6 x 46.4 um) | top-route-14, sign-off |
| mutants | 85% (control 70%) | top 29 of 30 (18 of 20); tile 29 of 30 (19 of 20), 86.7% by the top's testbench alone | sign-off |
| sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks), top PASS (29 checks); `signoff/pending` lists flat timing | stop-route-11, top-route-14 |

### Placed instances

Counted by `scripts/instance_count.py` on the final databases of
stop-route-11 and top-route-14, by the name or cell of each instance.

| kind | tile | eight tiles | top's own | total |
|---|---|---|---|---|
| synthesized cells | 25,080 | 200,640 | 18,814 | 219,454 |
| scan (chain buffers and lockup latches) | 554 | 4,432 | 73 | 4,505 |
| clock trees | 1,684 | 13,472 | 3,532 | 17,004 |
| hold cells | 2,805 | 22,440 | 4,825 | 27,265 |
| timing and design-rule repair | 3,268 | 26,144 | 7,485 | 33,629 |
| placed cells | 33,391 | 267,128 | 34,729 | 301,857 |
| fillers | 136,125 | 1,089,000 | 702,355 | 1,791,355 |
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
| `make -C flow top-gds top-picture` | the top to GDS from the tile's views, through its ECO, repair and closure stages, and its routed picture |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/`: database, GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF and the SDC of both modes, each read back by the tool that integration uses (`runs/handoff.rst`) |
| `make timing-reports` | timing reports of both levels from their final databases into `build/reports/`: the worst paths of each path group at SS and FF in `func` and `shift`, one session each, clock insertion delay and skew at SS, TT and FF, flat timing across both levels by `scripts/flat_timing.py`, and the toggle rates of the workload run from the activity of sign-off run `build/signoff/ers_top` (`runs/reports.rst`) |
| `make ir-maps` | the drop maps of both levels from the IR results of sign-off runs `build/signoff/ers_stop` and `build/signoff/ers_top` (`make -C flow stop-ir-maps` or `top-ir-maps` for one level, another run by `STOP_IR_RUN=` or `TOP_IR_RUN=` and its absolute path), into `doc/images/` |
| `openroad -python scripts/instance_count.py DATABASE` | a level's placed instances by kind (synthesized, scan, clock tree, hold, repair, fillers, taps) |
| `make model` | the protocol models |
| `make vectors` | regenerates `tests/cases/*.hex` |
