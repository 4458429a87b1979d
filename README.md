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
`doc/images/ers_top_placed.png` shows the placed top and
`doc/images/ers_stop_ir_VDD.png` and `ers_stop_ir_VSS.png` the tile's static
drop maps.

## Status

The tile is built from a clean checkout by make to GDS, with its clock tree,
scan chains, routing, ECO stage and hand-off views, and its whole `signoff`
run gives SIGNOFF PASS (figures below). The top is built from the tile's
views through placement, scan stitching, clock trees, routing (global route
without overflow, detailed route without violations), an ECO on the
extracted wires (clock balance, SLVT swaps and hold cells, routed again
with no violations), its final stage and GDS. Its final timing misses
setup at SS by 23.6 ps and hold by 18.7 ps at SS and 10.1 ps at FF (the
flow's own report on extracted parasitics), and its `signoff` run was
started but had not ended when this state was committed, so the block as
a whole is not signed off.

A trial of `make test` in a clean clone of commit 10955d2, with an empty
HOME, passed all 17 steps in 55 minutes.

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
- Top through routing: scan chains through the eight tiles with lockup
  latches and the fabric chain, the ring trunk and the fabric tree balanced
  on a global route, and routing on M2 to M7 (`runs/top_route.rst`).

Open:

- The top's timing, IR drop and sign-off. The final stage (flow of commit
  84430bb) gives SS setup -23.6 ps (TNS -128.4 ps), hold -18.7 ps at SS and
  -10.1 ps at FF (TNS -438.3 and -601.6 ps) on extracted parasitics, with
  35,685 cells of the top's own. The ECO had read hold at +5.0 ps at both
  corners before its new clock buffers' nets carried parasitics. A
  `signoff` run of the top's layout and timing groups (`ers_top_timing`)
  passed size, placement, macros, parasitics, corners and routing, and failed
  `structure` (nine unread mesh inputs), `slack` (setup -27.6 ps at SS in
  func; hold -18.7 ps at SS and -10.1 ps at FF, in func and shift alike)
  and `electrical` (one pin 4 ps over the slew limit), each listed with its
  figure in `signoff/pending`. The ring reset's hold in shift no longer
  shows among the misses. `crossings` failed on a shift-mode entry that
  matched nothing, since the command does not search that mode; with the
  entry removed it passed (run `top_crossings`). The run's other groups,
  the power and IR run, the IR maps and the routed picture had not ended
  when this state was committed. State and figures are in
  `runs/top_route.rst`.
- Flat timing across both levels, the top's scan shift and the layout check
  on a final top: the checks exist and ran on the previous flow's top build
  (`doc/checks.rst`), whose misses (cluster reply hold into the stops, the
  ring reset's hold in shift, link skew at five stops at SS) the ECO now
  works on.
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
  less than the 4 to 6 ps by which hold inside a block can read worse in flat
  timing, which has not run on a routed top.
- The top's ECO chooses its hold cells before the new clock buffers' nets
  carry parasitics, and the flow times the shift mode only on the reset
  pins; both are judged only by a sign-off run on the final top, which is
  still to come.

## Targets and results

Tile figures come from the `signoff` run of commit 6a5f3a1 on the tile built
by the flow of commit 212b71c (run stop-route-5 of `runs/runs.rst`, the
same cells and figures as stop-route-4 and its sign-off of commit 597fb46);
top figures from the run named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +2.9 ps at SS, +109 ps at TT, +125 ps at FF; hold +0.9 ps at SS, +4.5 ps at TT, +2.2 ps at FF (func and shift alike) | tile sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns, no worse than -47 and -42 ps at placement | placed: ring -0.9 ps, fabric +150.0 ps; 25,943 own cells, no overflow in a trial global route | top placement on the routed tile's views, flow of commit b105816 with the working-tree changes of `runs/top_cts.rst` |
| tile cells | 28,000 planned (limit 56,000) | 26,864 synthesized, 32,734 placed (with clock tree, hold and repair cells) | tile sign-off |
| top own cells | 16,000 planned (limit 32,000) | 18,895 synthesized, 25,943 placed, 32,686 after routing (with scan, clock trees and repair) | top placement and route stage of the flow of commit bc41319 |
| tile outline | about 1.5:1 at 52% | 121.284 x 81.000 um (2,246 sites, 300 rows), 1.497:1, 52.3% at floorplan, 60.5% routed | tile sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | top-place |
| SLVT share | at most 32% of cells | tile 6.7% (2,201 of 32,734 cells) | `scripts/check_layout.py` on stop-route-4 and stop-route-5 |
| tile port skew | within 5% of the period (47 ps) of the mean | 38.8 ps at SS | tile sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s (lowest of sixteen) | `workload` run, commit 45a2f80 |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| tile power at TT | | 11.29 mW on the workload | tile sign-off |
| static IR drop, tile | 0.5% per rail (its share of 3% at 1.25x) | VDD 0.28%, VSS 0.29% | tile sign-off |
| static IR drop, top | 1.9% per rail | not run | |
| top timing after routing | 0.943 and 0.833 ns at SS and FF, hold at both | route stage (global-route parasitics): SS setup -51.3 ps; ECO, its own timing before its routing: SS setup -38.1 to -10.2 ps, hold -61.1 (SS) and -38.6 (FF) to +5.0 ps; final on extracted parasitics: SS setup -23.6 ps, hold -18.7 ps (SS) and -10.1 ps (FF), FF setup +153.1 ps | top route stage, ECO and final of the flow of commit 84430bb |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks passed, 7 not applicable); top not run | tile sign-off |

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
| `make test` | the CI test: lock, design, bench, coverage and mutants of both levels under `signoff`, the reference model's tests, the vectors' freshness, the four-state reset check, the tile flow through placement with `signoff --early`, the top's synthesis with `signoff --early`, the scan shift check on the placed tile, and the project's checks with their failing cases |
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, scan shift, flat timing at SS and FF in both modes, the layout and reset checks, and a summary (hours, outside CI) |
| `make bench` | the testbench under `signoff`, both levels |
| `make stop-place`, `make top-place` | the flow of a level through placement |
| `make -C flow stop-gds stop-views` | the tile to GDS and its hand-off views |
| `make model` | the protocol models |
| `make vectors` | regenerates `tests/cases/*.hex` |
