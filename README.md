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
run gives SIGNOFF PASS (figures below). The top is built through scan
stitching and clock trees; its routing, GDS and sign-off were not finished
in this state of the repository, so the block as a whole is not signed off.

A trial of `make test` in a clean clone of commit 597fb46, with an empty
HOME, passed 16 of its 17 steps; the tile's function step read 25 of 30
mutants on a machine loaded with other runs, and 26 of 30 (a pass) when run
again alone on the same clone.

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
  the tile caught 29 of 30 mutants (control draw 19 of 20) on a loaded
  machine. The survivor changes only the direction of a flit from stop 4 to
  itself, which is dropped in either direction, but its proof of
  equivalence ran past its time. `signoff` counts only the top's
  testbench at a release, and by it alone the same run read 25 of 30.
  Coverage and mutants run in CI.
- Four-state reset check in Icarus (`scripts/check_xprop.sh`), scan shift
  through every chain (`scripts/scan_shift.py`), flat timing
  (`scripts/flat_timing.py`) and the layout check (`scripts/check_layout.py`),
  each with failing cases that CI runs.
- Tile: clock tree from the north pin, eight scan chains ordered by
  location and clock leaf, routing on M1 to M5 with no violations, an ECO
  stage of threshold swaps on the extracted paths, GDS, LEF and one Liberty
  view a corner written in a session of its own with the clock propagated.

Open:

- The top's routing, final power grid with the bump sources, GDS, IR drop
  and sign-off (`make -C flow top-route top-final top-gds`; the stages exist,
  and their state is in `runs/top_cts.rst`).
- Flat timing across both levels and the top's scan shift on a final top
  netlist: the checks exist and have run on the top's clock-tree database
  only (`doc/checks.rst`).
- Both levels catch exactly 26 of 30 mutants, the bar. The survivors left
  change only timing or are unreachable from the top (configuration through
  the tile's east port), so no short test reaches them. With no margin, a
  proof of equivalence that runs past its minute counts its mutant as a
  survivor: one CI trial on a machine loaded with other runs read 25 of 30
  at the tile.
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

## Targets and results

Tile figures come from the `signoff` run of commit 597fb46 on the tile built
by the flow of commit ef6c610 (run stop-route-4 of `runs/runs.rst`); top
figures from the run named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| ring clock, tile | 0.943 ns at SS, every mode and corner | setup +2.9 ps at SS, +109 ps at TT, +125 ps at FF; hold +0.9 ps at SS, +4.5 ps at TT, +2.2 ps at FF (func and shift alike) | tile sign-off |
| ring and fabric clocks, top | 0.943 and 0.833 ns, no worse than -47 and -42 ps at placement | placed: ring -0.9 ps, fabric +150.0 ps; 25,943 own cells, no overflow in a trial global route | top placement on the routed tile's views, flow of commit b105816 with the working-tree changes of `runs/top_cts.rst` |
| tile cells | 28,000 planned (limit 56,000) | 26,864 synthesized, 32,734 placed (with clock tree, hold and repair cells) | tile sign-off |
| top own cells | 16,000 planned (limit 32,000) | 18,895 synthesized, 25,781 placed | top-place, commit bc1acb1 |
| tile outline | about 1.5:1 at 52% | 121.284 x 81.000 um (2,246 sites, 300 rows), 1.497:1, 52.3% at floorplan, 60.5% routed | tile sign-off |
| channels | at most 12 um | 10.044 um vertical, 11.88 um horizontal | top-place |
| SLVT share | at most 32% of cells | tile 6.7% (2,201 of 32,734 cells) | `scripts/check_layout.py` on stop-route-4 |
| tile port skew | within 5% of the period (47 ps) of the mean | 38.8 ps at SS | tile sign-off |
| data rate per stop direction | 135.6 Gb/s | 135.73 Gb/s (lowest of sixteen) | `workload` run, commit 45a2f80 |
| stop crossing | at most 3 cycles | 2 cycles by design (`stream` run) | bench |
| fabric bus latency | exactly 3 fabric cycles | 3, checked every cycle | `fabric_reset` and `workload` runs |
| tile power at TT | | 11.29 mW on the workload | tile sign-off |
| static IR drop, tile | 0.5% per rail (its share of 3% at 1.25x) | VDD 0.28%, VSS 0.29% | tile sign-off |
| static IR drop, top | 1.9% per rail | not run | |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (26 checks passed, 8 not applicable); top not run | |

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
