# Eremurus-RS

Eremurus-RS is the snoop-and-data ring of one processor quadrant: eight stops,
each serving one core cluster, on a bidirectional ring of 160-bit credit-based
links, with broadcast snoops combined in the ring, a bridge to the mesh, a
configuration injector and three pipeline stages of a neighbor's 288-bit
fabric bus. One stop tile (`ers_stop`) is hardened and placed eight times in
the top (`ers_top`). The kit is ASAP7, and the ring clock is 1.06 GHz at SS,
0.63 V, 100 C.

![ers_stop routed](doc/images/ers_stop_routed.png)

The picture shows the routed tile (`make -C flow stop-picture`, M1 to M5, run stop-route-15):
the east-bound datapath in the north half, the west-bound one in the south
half, and the combine table's M5 wiring between them.

![ers_top routed](doc/images/ers_top_routed.png)

The routed top (`make -C flow top-picture`, M2 to M7, run top-route-24):
the eight tiles in two rows of four, the horizontal
channel with the link stages and the ring trunk between them, the vertical
channels, the bridge and injector in the east end region, and the M6 and
M7 straps over it all. `doc/images/ers_top_placed.png` shows an earlier
placed top, `doc/images/ers_stop_ir_VDD.png` and `ers_stop_ir_VSS.png` the
tile's static drop maps (stop-route-15), and
`doc/images/ers_top_ir_VDD.png` and `ers_top_ir_VSS.png` the top's
(top-route-24).

## Status

Both levels give SIGNOFF PASS with the five RTL repairs below (tile
stop-route-15, top top-route-24), and the top's guard band check of the
project's own fails on setup (below). Release 1.0 has not been cut, since
no clean `make signoff` has passed every step. Five RTL repairs changed
both levels after their last clean builds (commits 2244336
to 7f6db2c, reviewed in `doc/design_review.rst`, Review of the repairs of
the SNOOP enable, reset gating, mesh outputs and head clash, and commit
aae295f, reviewed in Review of the ID_RANGE rejection for a waiting SNOOP):

- A SNOOP taken in the cluster port's edge register keeps the
  snoop-injection enable of the cycle in which it was taken, so disabling
  injection no longer drops a request that the cluster saw accepted, and
  ID_RANGE writes allow for a SNOOP that takes an ID in their cycle.
- `cfg_req_ready` and `mesh_link_up` are gated by their block's reset input,
  so neither port accepts a transfer in the first cycle of a ring reset.
- A flit on the mesh pins in the first cycle of `mesh_peer_up` low counts as
  dropped (bridge status bit 0). The outputs cannot follow `mesh_peer_up`
  within its own cycle, since the requirements' mesh budgets of 500 ps in
  and 470 ps out exceed the 943 ps period on such a path, so in that one
  cycle they still show the previous cycle's flit or credit, which the
  partner must ignore (interface manual, Mesh link).
- A COMBINE held for a full park buffer yields its entry from its second
  cycle at the head, so a held COMBINE no longer blocks the other direction
  when ID ranges overlap.
- An ID_RANGE write of an empty range is rejected while a SNOOP taken with
  injection enabled waits in the edge register and the stop owns an ID, so
  the ID_RANGE procedure can no longer leave that SNOOP without an ID for
  good (commit aae295f). A write that gives the stop IDs is accepted, and
  the SNOOP takes one of them.

Each repair has a test that failed on the RTL before it and passes now.
The tile was laid out again with all five (stop-route-15, `make -C flow
stop-gds stop-picture stop-views` through routing with the inputs of
commit f19ac95, its ECO and later stages at commit 497dd77, whose tile flow
is the current one) and signs off: SIGNOFF PASS with 28 checks, setup
+12.5 ps at SS, hold +7.5 ps at FF, port skew 41.4 ps at SS (limit
47.15 ps), clock slew 36.5 ps at TT, 15.19 mW, and static drop 0.41% on
VDD and 0.42% on VSS under the virus, inside the goal of 0.45%
(`runs/stop_route.rst`, stop-route-15). Two changes to the tile flow came
from stop-route-14, which had failed on port skew (49.4 ps) and by 0.47 ps
of hold: the clock tree stage cuts a tree net whose loads span more than
80 um in two, with a second driver, since the router had taken part of one
such net onto M3, and the ECO swaps the threshold voltage of the clock cells
on the path to the port register farthest from the mean arrival (four leaf
buffers on stop-route-15, from 45.4 to 41.4 ps).

The top was laid out again on stop-route-15 (top-route-23, `make -C flow
top-gds top-picture` at the pinned 14 threads, synthesis to closure with
the top flow of commit 497dd77), and its flat hold stage and later stages
were run again on the same closure database with the stage of commit
6d30eac (top-route-24). Sign-off of top-route-24 gave SIGNOFF PASS with 30
checks:

| check | result on top-route-24 |
|---|---|
| slack | setup +6.51 ps at SS (`mesh_peer_up` into the mesh port buffer's entry 1 clock gate), hold +5.56 ps at FF (`mesh_in_flit[115]` into that entry), in both modes |
| clocks | ring port skew 40.0 ps at SS (limit 47.15 ps) |
| IR drop | 1.49% on VDD, 1.41% on VSS under the virus (goal 1.71%) |
| power, record | 171.1 mW; cell area 5,885.4 um2, within 2% of the recorded figure |
| mutants | 30 of 30, one more proved equivalent (control 18 of 20) |
| flow's final report | setup +7.4 ps at SS, hold +20.1 ps at SS and +5.3 ps at FF; 39,744 cells of the top's own, 5,884 um2 |

The project's own checks on top-route-24 (flat timing in four sessions,
the top's scan shift, its timing reports, the guard band, the layout,
floorplan and four-state reset checks) all pass except the guard band:
the top's final reports read setup +6.5 ps at a clock gate's enable and
+7.4 ps at a register, under its +10 ps (`signoff/pending`, `guard_band`).
The worst is `mesh_peer_up` into the enables of the mesh port buffer's
entry clock gates, whose clock arrives about 200 ps before that of the
register that the mesh inputs' delay counts from. A flat stage that also
swapped three delay-cell rebuffers on such paths to BUFx2 left it at
+7.4 ps, since the path does not pass them, and was not kept (top-route-25,
`runs/repro.rst`, A trial against the guard band).
Flat timing reads setup +7.1 ps at SS and hold +11.2 ps at SS and +6.1 ps
at FF (+7.7 ps across the levels), the layout check 0.6% SLVT and channels
of 10.044 and 11.880 um, and the floorplan check passes its 11 items.

Top-route-23 had missed setup by 5.73 ps at SS at the mesh port's
`head_valid`, where the late `mesh_peer_up` path and the early paths from
`mesh_in_valid` and from `mesh_peer_up`'s other branch join in one AO21.
The ECO and repair stages had put two hold cells (HB3 and HB1, 59 ps at
SS) between that gate and the register, and the late path paid for them.
The flat hold stage now takes such cells from ahead of a top register
under its setup floor, where each input of the gate that drives them can
take their hold on its own branch with setup to spare, and serves the
branches in its hold rounds: at `head_valid` sign-off reads setup
+48.8 ps and hold +24.4 ps at FF. Of the 50 pins under the floor with such
cells, the other 49 keep them, since their hold and setup paths share a
branch without room (`runs/repro.rst`, The top with the hold cells moved to
their branches). The ECO and repair stages still put every hold cell at the
register's input. The earlier top, top-route-22 on stop-route-13, had
failed on hold at the stops' `cl_inj_valid` (-9.57 ps) and on one
capacitance pin, both removed on top-route-23.

Before the repairs, the top passed sign-off on the first clean build
(top-route-19) and failed it on the second (top-route-20) by 10.5 ps of
setup on one mesh input path, so the top's flow did not yet close with
margin on every draw.

Run clean-2 (`make signoff JOBS=8` in a clean clone of commit ca2a328,
255 minutes, `runs/repro.rst`, A second whole make signoff) passed 13 of
its 16 steps:

| step | result |
|---|---|
| tile to GDS and views, tile sign-off | pass, SIGNOFF PASS with 27 checks (stop-route-12: setup +13.7 ps, hold +8.0 ps, drop 0.40% per rail) |
| top to GDS | pass; flow's final report setup -4.8 ps at SS, hold +14.6 ps at SS and +5.8 ps at FF |
| top sign-off | SIGNOFF FAIL on slack (setup -10.5 ps at SS from `mesh_in_valid` into the mesh port buffer's entry 1 clock gate), clocks (port skew 47.78 ps at FF against 47.15 ps) and record; the other 26 checks passed |
| scan shift, tile and top | pass |
| flat timing | SS `func` fails on the same path (-10.3 ps); SS `shift`, FF `func` and FF `shift` pass (hold +0.8 ps at FF) |
| timing reports, guard band | reports pass; the guard band check fails on the top (the setup miss, and hold +1.1 ps at FF); the tile meets it |
| layout checks, four-state reset check | pass |

The miss has one cause, read from the flow's logs: the gate's enable
arrives through four SLVT gates from the port, and the repair stage could
not delay the gate's clock, because one delay buffer (24 ps at SS) was
larger than its port skew room (23.1 ps), and the gate began to miss only
after the first gates' moves, so its own buffers were never moved. Commit
de880fb lets such a gate move its own buffers first, which keeps its
registers' arrival. A third clean build (clean-3) repeated top-route-20
file for file through the route stage and was stopped in its closure; the
top was built again from its ECO database with the change (run
top-route-21), whose closure ended at setup +15.3 ps at SS against
-2.7 ps (`runs/repro.rst`, A third clean build). Its sign-off gave SIGNOFF
FAIL on clocks alone: port skew 48.97 ps at FF at the west link register
`eb_in_flit[20]`, against 47.15 ps, with setup +5.75 ps at SS and hold
+0.24 ps at FF. Flat timing passed in `func`, and the guard band check
failed on the same input paths. No clean build has been made with the
change.

Run clean-1 (commit 6869213) rebuilt stop-route-11 and built top-route-19,
which passed every check of sign-off (setup +11.9 ps, hold +7.05 ps at FF)
and failed its record and flat hold at FF in `shift` by 0.3 ps. Both of
that run's misses are fixed at their cause on the current commit:

- The `shift` constraints hold the scan enable at the scan flops' SE pins
  instead of at its port, and give `scan_en` the tester's input delay. With
  the port held, OpenSTA passed no clock through the clock gates and the
  port reference left the gated registers out, so the project's `shift`
  sessions read input hold about 9 ps harsher than sign-off. On clean-1's
  files the flat FF `shift` hold went from -0.3 to +6.6 ps; on clean-2 the
  `shift` sessions read the same hold as `func`.
- `make signoff` now runs the timing reports of both levels, one corner
  and mode a session as sign-off times them, and `scripts/guard_band.py`,
  which fails any path group under setup +10 ps or hold +5 ps
  (`doc/checks.rst`, Guard band).
- The tile's M5 straps are centred on its outline. The rails ran 4.9 um
  past the last strap to the east edge, where the worst drop lay; the
  tile's drop fell from 0.457% and 0.462% to 0.40% on both rails, under
  the goal of 0.45% (`runs/stop_ir.rst`).

The clock tree's cost on paths between the levels was measured on
top-route-19 (`runs/clock_derate.rst`): the worst inter-level setup path
shares only 58.7 ps of its clock with the other end and pays 67.5 ps of
derate, against 7.5 to 25 ps on the top's own worst paths.

`make test` runs its steps in three lanes side by side, at thread counts
fixed in `scripts/ci_test.sh` that together take the 15 cores of the CI
machine, with each step's log in `build/ci/` and a summary of every step
with its time. A trial of `.ci/run` in a clean clone of commit 013d756 with
an empty HOME passed all 19 steps in 526 s of wall time; one of commit
e6a2308 in 514 s; one of commit 3c57083 in 570 s; one of commit
56343bc passed them in 701 s beside a top build at 14 threads; one of
commit 720548f in 607 s; one of commit
e26b580 passed them in 571 s beside a tile build at 8 threads, and one of
commit 2f83282 in 615 s; one of commit
3b277ca, at the lowest priority beside a clean build, passed them in
1,066 s; a trial of commit b69fc11 on an idle machine
passed the 18 steps of then in 623 s. A trial with the whole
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
- Testbench: every run passes on the RTL of both levels under `signoff`
  (runs `--only lock,design,bench,mutants,coverage` at `-j 3`, the top at
  commit 12e1b09 and the tile at commit 7f6db2c). Mutants: 30 of 30 at the
  top, one more proved equivalent by the command (control draw 18 of 20),
  and 30 of 30 at the tile, two more proved equivalent (control 19 of 20,
  one more equivalent; 93.3% and 90.0% by the tile's own testbench alone);
  line coverage 100% at both, branch coverage 99.0% at the top and 98.6%
  at the tile; `FIGURE stop_gbps` 135.73 Gb/s.
- The power virus: the `workload` run with slot data, its trace check
  (`make virus-activity`, `scripts/virus_activity.py` with its failing
  cases) and its schedule (`make virus-schedule`, `tests/cases/virus.hex`).
- Two whole `make signoff` runs from a clean checkout have finished (runs
  clean-1 and clean-2); the tile repeats file for file at its pinned thread
  count.
- The tile: SIGNOFF PASS on stop-route-15 with the five RTL repairs, with
  DRC, LVS and both modes at SS, TT and FF, setup +12.5 ps and hold
  +7.5 ps, and static drop inside the goal on both rails.
- The top: SIGNOFF PASS on top-route-24, on stop-route-15, with the five
  RTL repairs: setup +6.51 ps at SS, hold +5.56 ps at FF, port skew
  40.0 ps, drop 1.49% and 1.41%; flat timing, scan shift, timing reports,
  layout, floorplan and reset checks pass on it.
- The top's static drop under the virus: 1.53% and 1.44% on top-route-19,
  1.51% on the worst rail of top-route-20, 1.50% on top-route-22 and 1.49% on
  top-route-23 and top-route-24, under the goal of 1.71%.
- Scan shift timing: the `shift` constraints time the gated registers and
  count the ports from the functional reference, and the flow's flat hold
  stage repairs `shift` with them.
- Hand-off views of both levels from the signed-off stop-route-15 and
  top-route-24 (`make handoff`, run handoff-5, every read-back passes,
  `runs/handoff.rst`), and the top's drop maps from top-route-24's
  sign-off. The timing and clock reports with flat timing and the virus's
  activity (`make timing-reports`, run reports-4) come from run clean-1's
  databases, which hold the tile stop-route-11; on top-route-24 the top's
  timing reports were made for the guard band check alone.

Open:

- The top's guard band: top-route-24 passes sign-off with setup +6.51 ps
  at SS, under the flow's guard band of +10 ps that `scripts/guard_band.py`
  holds the final reports to (`signoff/pending`, `guard_band`), at the
  enables of the mesh port buffer's entry clock gates, which are clocked
  early. A faster flavour of those gates moves the miss to their
  registers' data inputs from the mesh pins (+8.1 ps in a timing session;
  `runs/repro.rst`, A trial against the guard band). The ECO and repair stages still put every hold cell at the
  register's input, and only the flat hold stage moves such cells to their
  branches.
- A SNOOP that waits in the edge register holds no ID and so does not show
  in INFLIGHT. An ID_RANGE write can then be rejected after INFLIGHT reads
  zero, and is repeated; an empty range stays rejected until the SNOOP has
  moved on (design review, RV-1). Clearing the present bit relies on the
  cluster's precondition that it has taken the combined response of every
  request that it issued; a failed cluster that left a SNOOP waiting cannot
  meet it, and that SNOOP is broadcast after the clear (design review,
  RW-2). At a stop whose range was emptied before injection was enabled
  again, a SNOOP waits until the stop is given IDs (RW-1).
- A clean `make signoff` that passes every step, twice. Run clean-1 failed
  2 of 14 steps and run clean-2 3 of 16 (above). Release 1.0 waits for it.
- The top's closure on every draw: top-route-23 missed setup by 5.73 ps
  at `head_valid` until its flat stage ran again (top-route-24);
  top-route-22 failed on hold at the
  cluster inputs (above) and on one capacitance pin, whose extracted load
  came out 2% over the limit that the closure had repaired to on its own
  parasitics; top-route-21 failed sign-off on port
  skew at FF (48.97 ps at `eb_in_flit[20]`, against 47.15 ps), and the
  guard band check fails on it (setup +5.75 ps at SS at a mesh input, hold
  +0.24 ps at FF); top-route-20 missed setup by 10.5 ps at the mesh port
  buffer's entry 1 clock gate, and top-route-19 passed.
- The timing reports (run reports-4) and the integration figures come
  from run clean-1's databases (tile stop-route-11), and the hand-off
  views from stop-route-15 and top-route-24 (run handoff-5); all are to be
  built again from the release run.
- The final threshold swaps judge hold with the flow's constraints only;
  with the `shift` reference fixed, a port path counts from the same
  register in both modes, and no swap was judged in `shift` itself.
- The clock trunk (insertion delay about 744 ps at SS at the top's
  registers; the worst path between the levels pays 67.5 ps of derate,
  `runs/clock_derate.rst`), and the clock delay buffers where the fabric bands cross the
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
- The data rate of 135.73 Gb/s is that of the specification's workload,
  which balances its directions by a fixed SNOOP direction per stop
  (Eremurus-RS specification, Verification). Traffic that frees unequal
  numbers of slots per direction cannot keep the ring full, because the
  cluster port's one edge register serves both directions. Traffic in one
  direction falls short as well, because a stop whose injection starves
  takes the token, and while it holds it the other stops start no injection
  from their queues. With every stop offering a unicast in every cycle for
  the node four positions clockwise (stop 0's for the mesh partner, which
  takes them at once), no SNOOP and nothing from the mesh, six of the eight
  clockwise stop directions carried 0.952 flits a cycle (129.2 Gb/s) at
  STARVE_LIMIT 8, and the lowest carried 135.21 Gb/s at STARVE_LIMIT 255.
  The mirror load counterclockwise gave the same (testbench run
  `+test=stream +stream_load=cw`, or `ccw`, with `+starve_limit=255` for
  the second figure, in Verilator 5.046 at commit 5ac2c06).
- The clusters' collision rules leave progress between two colliding
  ownership requests to the clusters' back-off, and a lost token is not
  detected (Eremurus-RS design review, CR-03 and CR-11).
- `scripts/check_floorplan.py` still judges the tile's utilization and
  aspect settings, which no longer drive its outline (fixed at 2,246 sites
  by 300 rows).

## Targets and results

Tile figures come from the sign-off run `ers_stop` on stop-route-15 (the
tile of commit 497dd77). Top figures come from the sign-off run `ers_top`
on top-route-24 (on stop-route-15; synthesis to closure at commit 497dd77,
the flat hold stage and later stages at commit 6d30eac), with those of
top-route-19 (run clean-1, on stop-route-11, RTL before the repairs)
beside them where named.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +12.5 ps at SS, hold +7.5 ps at FF (func and shift) | stop-route-15, sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns at SS, hold at every corner | setup +6.51 ps at SS (+117.4 ps TT, +179.7 ps FF), hold +18.6 ps SS, +19.2 ps TT, +5.56 ps FF in both modes. top-route-19: setup +11.9 ps, hold +7.05 ps at FF | top-route-24 and top-route-19, sign-off |
| guard band of the final reports | setup +10 ps at SS, hold +5 ps at every corner and mode | tile setup +12.5 ps, hold +7.5 ps (stop-route-15, pass); top-route-24 setup +6.5 ps (fail), hold +5.6 ps | `scripts/guard_band.py` |
| flat timing across both levels | as each level | top-route-24: setup +7.1 ps at SS in func, +3,988.3 ps in shift; hold +11.2 ps SS, +6.1 ps FF in both modes (pass) | `scripts/flat_timing.py` |
| instances, eight tiles and the top | about 240,000 | 307,346 placed cells without fillers and taps on stop-route-11 and top-route-19 (table below) | `scripts/instance_count.py` on both final databases |
| tile outline | 9,825 um2 at RTL freeze | 121.284 x 81.000 um (9,824 um2), 60.7% of the core in cells | stop-route-15, layout check |
| top outline | 106,320 um2 at RTL freeze | 572.346 x 185.76 um (106,319 um2) | top-route-24, sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | layout check on top-route-24 |
| SLVT share | at most 32% of cells | tile 7.8% (2,608 of 33,439, stop-route-15), top 0.6% (234 of 39,768, top-route-24) | layout check |
| tile port skew | 5% of the period (47.15 ps) | 41.4 ps at SS | stop-route-15, sign-off |
| top port skew | 47.15 and 41.65 ps | ring 40.0 ps, fabric 36.6 ps at SS on top-route-24; 34.8 ps on top-route-19 | sign-off |
| clock slew at TT | at most 60 ps | tile 36.5 ps, top 47.3 ps | stop-route-15, top-route-24, sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s on the specification's workload (lowest of sixteen) | `workload` run, sign-off bench |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| power at TT on the virus | | tile 15.19 mW (stop-route-15), top 171.1 mW with the eight tiles of stop-route-15 (top-route-24) | sign-off |
| static IR drop, tile | 0.5% per rail (goal 0.45%) | VDD 0.41% (2.87 mV at 121.0 x 10.8 um), VSS 0.42% (2.94 mV at 121.0 x 28.4 um) | stop-route-15, sign-off |
| static IR drop, top | 1.9% per rail (goal 1.71%) | VDD 1.49% (10.5 mV at `u_stop5`, 335.3 x 139.3 um), VSS 1.41% (9.9 mV at `u_stop2`, 335.3 x 46.4 um) | top-route-24, sign-off |
| mutants | 85% (control 70%) | top 30 of 30, one proved equivalent (18 of 20); tile 30 of 30, two proved equivalent (19 of 20) | sign-off on top-route-24 and stop-route-15 |
| sign-off | SIGNOFF PASS at both levels | tile PASS (stop-route-15, 28 checks; 27 in its `--record` run, whose record is written and not compared); top PASS (top-route-24, 30 checks); `signoff/pending` lists the guard band, the clean build and the one-way rate | sign-off |

### Placed instances

Counted by `scripts/instance_count.py` on the final databases of
stop-route-11 and top-route-19, by the name or cell of each instance. The
count was not made again on the builds of run clean-2.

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
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, scan shift, flat timing at SS and FF in both modes, the timing reports of both levels with the guard band check (`scripts/guard_band.py`), the layout and reset checks, and a summary (over four hours, outside CI) |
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
