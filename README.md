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

The routed top (`make -C flow top-picture`, M2 to M7, flow of commit
34baadc, run top-route-8): the eight tiles in two rows of four, the horizontal channel with
the link stages and the ring trunk between them, the vertical channels, the
bridge and injector in the east end region, and the M6 and M7 straps over
it all. `doc/images/ers_top_placed.png` shows the placed top,
`doc/images/ers_stop_ir_VDD.png` and `ers_stop_ir_VSS.png` the tile's static
drop maps, and `doc/images/ers_top_ir_VDD.png` and `ers_top_ir_VSS.png` the
top's.

## Status

Both levels give SIGNOFF PASS. The tile is built from a clean checkout by
make to GDS, with its clock tree, scan chains, routing, ECO stage and
hand-off views. The top is built from the tile's views through placement,
scan stitching, clock trees, routing (global route without overflow,
detailed route without violations), an ECO on the extracted wires (clock
balance, SLVT swaps and hold cells), a repair stage on the ECO's extracted
wires (delay moved ahead of the mesh port's clock gates, slew buffers, SLVT
swaps and hold cells), a closure stage on the repair's extracted wires
(spare hold cells out of the paths near setup, and the rest there swapped
to SLVT where hold allows, buffers at nets near their
slew or capacitance limits and at slow drivers near setup, SLVT swaps and
hold cells), its final stage and GDS.

Both levels were last built from an empty build folder on a new machine:
the tile by the flow of commit 22c7a52 at 8 threads (run stop-route-6,
the cells and figures of stop-route-5 again), the top by the flow of
commit 5dc85a0 at 14 threads through its repair stage and by that of
commit 34baadc from its closure stage on (run top-route-8; the earlier
stages' inputs are the same at both commits). The tile's whole `signoff`
run gives SIGNOFF PASS (26 checks passed; `record` wrote its figures,
each equal to the committed one), and the top's whole run `ers_top` gives
SIGNOFF PASS (29 checks): setup +2.72 ps and hold +3.05 ps, port skew
32.9 ps against 47.15 ps, static drop 1.67% on VDD and 1.89% on VSS
against 1.9% under the workload, 134.6 mW (`runs/top_route.rst`, Sign-off
of the top of commit 34baadc). `signoff/pending` is empty. The project's
own checks ran on that build: scan shift and layout pass at both levels,
the four-state reset check passes, and flat timing across both levels
fails (Open, below).

An earlier build of the top (run top-route-5, flow of commit 22c7a52) also
passed the whole sign-off, with another layout, and a second build of that
flow failed port skew under the mesh port's output gate. The repair and
closure stages now cap a gate's new delay buffers by the room that its
port registers leave under the port skew limit, judge spare hold cells at
each corner by that corner's own delay, and swap the hold cells that
paths near setup still need to SLVT where hold keeps its margin. A
rebuild is still not the same layout, and only these two builds have
been signed off: a third, from a clean clone of commit ff772cd, misses
setup by 3.27 ps at one endpoint in sign-off (Open, below).

`make test` runs its 17 steps in three lanes side by side, at thread
counts fixed in `scripts/ci_test.sh` that together take the 15 cores of
the CI machine. The top's function checks run on 8 cores. The short
checks and then the tile's function checks run on 3. The tile flow runs
through placement at 4 threads, and then the early runs of both levels
(2 cores each, in turn) and the placement checks run beside the two scan
shift steps. Each step writes its log to `build/ci/`, and the summary
lists every step in order with its time. A trial of `.ci/run` with these
lanes, in a clean clone of commit 5b211df with an empty HOME, passed all
17 steps in 14.4 minutes on a machine shared with other builds (one-minute
load average 18 to 36 on its 15 cores). The top's function checks took
the whole 864 s, the tile flow with its checks 758 s and the tile's lane
729 s. The serial driver took 31 minutes on commit ff772cd.

The RTL is frozen at commit 0d6c14e (`COMBINE_DEPTH` 28): nothing under
`rtl/` has changed since, and a later change needs a reason from a report,
a review or a failing test.

Closed:

- Specification (`doc/plan.rst`), interface manual (`doc/interface.rst`),
  design review table (`doc/design_review.rst`) and the manual of the
  project's own checks (`doc/checks.rst`).
- Protocol models: both Rumur models pass (`make model`, `runs/models.rst`).
- Python reference model with 52 passing tests, and the vectors it writes.
- RTL of both levels at full size, `COMBINE_DEPTH` 28.
- Testbench: all 12 runs pass on the RTL of both levels under `signoff`;
  mutants 26 of 30 at the top (control draw 17 of 20); line coverage 100%
  and branch coverage 98.6% at both levels; `FIGURE stop_gbps` 135.73 Gb/s.
  The tile also has a testbench of its own (`tb/ers_stop_tb.sv`, one run for
  each of the straps 0, 3, 4 and 7), which drives configuration, unicasts,
  broadcasts and the token through both ring ports. With both testbenches
  the tile catches 29 of 30 mutants (control draw 19 of 20) in its sign-off
  run and in the CI trial. The survivor changes only the direction of a
  flit from stop 4 to itself, which is dropped in either direction, but its
  proof of equivalence ran past its time. Coverage and mutants run in CI.
- Four-state reset check in Icarus (`scripts/check_xprop.sh`), scan shift
  through every chain (`scripts/scan_shift.py`), flat timing
  (`scripts/flat_timing.py`) and the layout check (`scripts/check_layout.py`),
  each with failing cases that CI runs.
- Tile: clock tree from the north pin, eight scan chains ordered by
  location and clock leaf, routing on M1 to M5 with no violations, an ECO
  stage of threshold swaps on the extracted paths, GDS, LEF and one Liberty
  view a corner written in a session of its own with the clock propagated.
  The scan shift check passes on its final netlist (8,802 scan flops) and
  the layout check on its final database.
- Top to GDS: scan chains through the eight tiles with lockup latches and
  the fabric chain, the ring trunk and the fabric tree, the grid of commit
  ebe9f7d, routing on M2 to M7, the ECO, the repair and the closure stage
  (`runs/top_route.rst`). Its whole sign-off run `ers_top` on the build of
  run top-route-8 gives SIGNOFF PASS: every check, timing in both modes at
  SS, TT and FF, DRC, LVS, power (134.6 mW on the workload) and static IR
  drop among them. The scan shift check passes on its final netlist (nine
  chains, 9,648 to 9,700 flops on the ring chains and 866 on the fabric
  chain, 78,389 flops shifted), and the layout check on its final database
  (channels 10.044 and 11.880 um, SLVT 0.4%).
- The top's static IR drop under the workload: 11.7 mV (1.67%) on VDD in
  the horizontal channel and 13.2 mV (1.89%) on VSS at the east edge,
  against 13.3 mV (`doc/images/ers_top_ir_VDD.png`, `ers_top_ir_VSS.png`).

Open:

- The top signs off with 2.7 ps of setup and 3.1 ps of hold slack, and a
  rebuild is not the same layout. The top's flow is pinned at 14 threads,
  but builds at that count diverged from the route stage's global route
  on: top-route-5, the second build from a clean clone (top-route-6) and
  top-route-7/8 each came out otherwise (`runs/top_route.rst`). Of these,
  top-route-5 and top-route-8 pass the whole sign-off; top-route-6, built
  before the repair weighed port skew, failed it at 63.1 ps under the mesh
  port's output gate. A third build from a clean clone of commit ff772cd
  (top-route-9) passed port skew (39.7 ps) and every other check but
  `slack`: setup -3.27 ps at SS at one endpoint, `cl3_rep_tid[2]` into
  `u_stop3`, through a hold cell that the closure's last hold repair put
  in after its SLVT swaps of hold cells had run. So the committed flow
  does not sign off on every build. The port-skew cap on a gate's delay
  buffers was exercised in top-route-8's closure and top-route-9's repair
  (one buffer each, as the room allowed), but no build has yet met a gate
  whose enable wants more than the room gives; such a gate would then be
  left to the SLVT swaps, and could miss setup.
  The flow's final report read setup 1.4 ps kinder than sign-off on this
  build (+4.1 against +2.7 ps).
- The static drop leaves 0.1 mV of margin on VSS (13.2 mV against
  13.3 mV, at the east edge). The clock delay buffers
  where the fabric bands cross the vertical channels were not kept out of
  those crossings, which the grid's review asked for (GR-02), and the
  grid's currents are not judged for electromigration, since the kit gives
  no limits (GR-09).
- Flat timing across both levels (`doc/checks.rst`, on the build of run
  top-route-8) misses where each level alone meets: at SS in `func`,
  setup -17.3 ps from `cl3_rep_tid[1]` to the combine table's payload
  clock gates in the stops (113 endpoints) and hold -8.6 ps from the
  stops' link outputs into the top's link stages (`u_stop6/wb_out_flit[131]`,
  117 endpoints); at FF, hold -13.1 ps from `cl5_rep_tid[3]` into the
  table's entries (557 endpoints). At FF the flat session also puts two
  link stages' registers more than 47.2 ps from their tile's mean
  (-52.8 ps at stop 2, -48.0 ps at stop 5), which sign-off's views of
  the tile do not show. The tile's SS view takes the clock gate's clock
  nearer its late arrival than its early one, which makes it about 10 ps
  kinder at the cluster reply pins; the rest of the difference has not
  been traced.
- The top's own testbench catches 26 of 30 mutants, exactly the bar, and
  the tile's passes only with its own testbench: by the top's testbench
  alone, which is what a release counts, the tile reads 25 of 30 (83.3%).
  Configuration through the tile's east port is reached only by the tile's
  own testbench, since the top never sends it there.
- The workload balances its directions by a fixed SNOOP direction per stop;
  traffic that frees unequal numbers of slots per direction cannot keep the
  ring full, because the cluster port's one edge register serves both
  directions (Eremurus-RS plan, Test plan).
- The clusters' collision rules leave progress between two colliding
  ownership requests to the clusters' back-off, and a lost token is not
  detected (Eremurus-RS design review, CR-03 and CR-11).
- The tile signs off with 2.9 ps of setup and 0.9 ps of hold slack at SS,
  and the flat session reads the tile's hold up to 15 ps worse at its
  cluster reply pins.
- The flow times the shift mode only on the reset pins. Sign-off's run
  finds no shift-mode miss, but flat timing in `shift` reads hold -8.6 ps
  at SS (102 endpoints) and -11.3 ps at FF (339 endpoints), and its
  session of the top alone in `shift` at FF reads -9.2 ps (215 endpoints)
  where sign-off reads +3.05 ps. Earlier builds traced part of this to the
  port delays' reference register, which that session picks otherwise in
  `shift`; the rest has not been traced.
- In the closure stage of top-route-5, the summary line between the
  hold-cell removals and the new hold cells read -1554.3 ps of setup while
  no path below -100 ps was found (`runs/top_route.rst`); the cause was
  not traced, and top-route-8's closure read no such line. The
  stage repeats the session-opening lines of the repair and final stages
  rather than sharing them.

## Targets and results

Tile figures come from the `signoff` run of commit 6a5f3a1 on the tile built
by the flow of commit 212b71c (run stop-route-5 of `runs/runs.rst`, the
same cells and figures as stop-route-4 and its sign-off of commit 597fb46,
and again when rebuilt from an empty build folder by the flow of commit
22c7a52, twice, the second time on a new machine as run stop-route-6,
whose whole sign-off run gave the same figures); top figures from the run
named in the last column, where "the rebuild" is the top of run
top-route-8 (flow of commit 5dc85a0 through the repair stage, of commit
34baadc from the closure on) and "sign-off run `ers_top`" its whole run.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +2.9 ps at SS, +109 ps at TT, +125 ps at FF; hold +0.9 ps at SS, +4.5 ps at TT, +2.2 ps at FF (func and shift alike) | tile sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns, no worse than -47 and -42 ps at placement | placed: ring -0.9 ps, fabric +150.0 ps; 25,943 own cells, no overflow in a trial global route | top placement on the routed tile's views, flow of commit b105816 with the working-tree changes of `runs/top_cts.rst` |
| tile cells | 28,000 planned (limit 56,000) | 26,864 synthesized, 32,734 placed (with clock tree, hold and repair cells) | tile sign-off |
| top own cells | 16,000 planned (limit 32,000) | 18,887 synthesized (sign-off's count), 25,943 placed, 32,628 after routing, 36,923 final (with scan, clock trees, repair, hold, ECO and closure cells) | route stage and final of the rebuild; sign-off run `ers_top` |
| tile outline | about 1.5:1 at 52% | 121.284 x 81.000 um (2,246 sites, 300 rows), 1.497:1, 52.3% at floorplan, 60.5% routed | tile sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | `scripts/check_layout.py` on the rebuild |
| SLVT share | at most 32% of cells | tile 6.7% (2,201 of 32,734 cells); top 0.4% (130 of 36,947) | `scripts/check_layout.py` on the rebuilt tile and top |
| tile port skew | within 5% of the period (47 ps) of the mean | 38.8 ps at SS | tile sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s (lowest of sixteen) | `workload` run, commit 45a2f80 |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| power at TT | | tile 11.29 mW, top 134.6 mW with the eight tiles (90.3 mW), on the workload | tile sign-off; sign-off run `ers_top` |
| static IR drop, tile | 0.5% per rail (its share of 3% at 1.25x) | VDD 0.28%, VSS 0.29% | tile sign-off |
| static IR drop, top | 1.9% per rail | VDD 1.67% (11.7 mV, at 304.5 x 88.6 um in the horizontal channel), VSS 1.89% (13.2 mV, east edge) | sign-off run `ers_top` |
| top timing after routing | 0.943 and 0.833 ns at SS and FF, hold at both | final on extracted parasitics: SS setup +4.1 ps, hold +5.3 ps (SS) and +3.0 ps (FF), FF setup +182.9 ps; sign-off: setup +2.72 ps at SS, hold +3.05 ps at FF, every mode and corner met; flat across both levels in `func`: setup -17.3 ps and hold -8.6 ps at SS, hold -13.1 ps at FF | final of the rebuild, sign-off run `ers_top`, `scripts/flat_timing.py` on the rebuild |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (26 checks passed, 8 not applicable, `record` writing its figures); top SIGNOFF PASS (29 checks passed, 5 not applicable; DRC on 221 of 1,102 windows, as the command draws them), pending list empty | tile sign-off of run stop-route-6; sign-off run `ers_top` |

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
| `make -C flow top-ir-maps` | the top's drop maps from the IR results of sign-off run `build/signoff/ers_top` (another run by `TOP_IR_RUN=` and its absolute path), into `doc/images/` |
| `make model` | the protocol models |
| `make vectors` | regenerates `tests/cases/*.hex` |
