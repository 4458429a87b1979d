Top routing and ECO
===================

The route stage (``flow/top/route.tcl``) starts from the clock stage's
database after the trees are balanced again on a global route
(``flow/top/balance.tcl``), repairs setup and the design rules on the
global route, and routes on M2 to M7 with M8 and M9 left to the power grid.
The runs below are on the working tree of commit ed3f6bc and after, with the
tile's views and GDS from run stop-route-4.

Global-route and extracted clocks
---------------------------------

The first complete pass of the top (working tree before commit 2d10a1e)
repaired hold on global-route parasitics and then reached the final stage
with hold missed by 60 ps at SS and setup by 62 ps. Its clocks, read on the
extracted wires, were not those that the balance and the hold repair had
worked on. The same happened on the current flow, whose balance stage reads
the global route:

=========================================  =================  ==============
ring_clk at SS, 7,171 top registers        global route       extracted
=========================================  =================  ==============
mean arrival                               798.7 ps           693.2 ps
earliest to latest                         750.6 to 873.1 ps  645.5 to 836.5 ps
stops' registers from the top's mean       +1.0 ps            +26.5 ps
=========================================  =================  ==============

The trunks' long wires read about 100 ps slower from the global route than
from extraction, and the branches that the balance had delayed to meet them
came out late. The ring's reset synchronizer, for one, was clocked 200 ps
after the mean in the previous pass, which the hold repair at global route
had met with delay on the other side, and the 264 ps of hold cells on the
mesh inputs then cost 58 ps of setup.

The route stage therefore repairs only setup and the design rules, and an
ECO on the extracted wires (``flow/top/eco.tcl``, after extraction in a
session of its own) does the rest:

1. Each clock tree is walked from its root, and every branch is moved by
   whole ``BUFx4`` delay buffers toward the mean arrival, with the count
   fitted to SS and FF at once as in the earlier balancing. A branch whose
   registers are all early gets buffers ahead of it, and a branch with a
   late register loses delay buffers of its own chain. The stop taps follow,
   against the stops' insertion from their views.
2. LVT and RVT cells of the failing setup paths are swapped to SLVT, clock
   tree cells aside. The SLVT LEF is read into the database for it.
3. Hold cells (``HB1xp67`` to ``HB4xp67``, chosen by the shortfall) go ahead
   of every endpoint short of 5 ps of hold, in the functional mode and, on
   the reset pins, in shift. A cell that costs its endpoint setup is taken
   out, and the endpoint tries the next smaller cell in the next round. At a
   stop's input pin the cell goes ahead of the buffer that drives the pin.
4. The edited nets get new guides by an incremental global route, and every
   net is routed again in detail on its guides.

Route stage
-----------

::

    global route: no overflow
    cells: 32595 of the top's own, 5429 um2, 20.8% of the free rows
    SS: setup wns -29.5 tns -210.0, hold wns -43.6 tns -12598.1 ps
    FF: setup wns 143.3 tns 0.0, hold wns -37.9 tns -21520.6 ps
    detailed route: 0 violations

ECO
---

The clock balance was first run as a round of its own, routed and extracted
before the timing repair. Its figures, on the extracted wires of the route
stage and before its own routing:

::

    ring_clk: target 0.80 delay buffers after the mean
    clock balance: 730 delay buffers added, 6 removed, 78 registers left late by a buffer or more

=========================================  =================  ==============
extracted, before the routing of the ECO   before             after
=========================================  =================  ==============
ring_clk at SS                             645.5 to 836.5 ps  682.7 to 755.0 ps
ring_clk at FF                             398.7 to 467.3 ps  365.8 to 460.8 ps
fabric_clk at SS                           465.5 to 577.2 ps  467.1 to 527.0 ps
stops' registers from the mean, SS         +26.5 ps           -7.1 ps
=========================================  =================  ==============

Its detailed route over the old wires stopped with ``[ERROR DRT-1231] Pin
u_bridge.u_mesh_port.u_credit.count\[3\]$_SDFF_PN0_/SE does not have access
point``, on a scan-enable net that the ECO had not touched, although the
nets of every cell beside a new cell had lost their wires. With that net's
wire taken off as well, the router got past the pin but ended after 64
iterations with 3,992 violations (1,980 shorts, 1,261 end-of-line keep-outs),
against none in the route stage. Routed again in detail on the guides, the
round reached no violations in 20 iterations (35 minutes at 8 threads), but
``design_is_routed`` then found nets without wires, and the run stopped
without naming them. To save one routing pass, the clock balance and the
timing repair now share one round and one routing, and a net left without a
wire is made dirty, given a guide and routed again; the hold cells are then
chosen on clock nets whose new parts carry no parasitics yet. A first
attempt also swapped LVT cells of failing setup paths to SLVT, and crashed in
``swapMaster``: the top's database held only the LVT and RVT cells, so the
ECO now reads the SLVT LEF into it first.

Rebuild with the tile of stop-route-5
-------------------------------------

The whole top was rebuilt from a clean build folder on the tile's new views
(flow of commit 7d00ba8 through the route stage). Placement repeated the
earlier figures (25,943 cells, ring -0.9 ps, fabric +150.0 ps), and the
route stage gave:

::

    global route: no overflow
    cells: 32686 of the top's own, 5439 um2, 20.9% of the free rows
    SS: setup wns -51.3 tns -369.1, hold wns -68.8 tns -13831.2 ps
    FF: setup wns 144.2 tns 0.0, hold wns -49.0 tns -28833.8 ps
    detailed route: 0 violations

Three ECO runs followed on its extracted wires. Their analysis up to the
routing is the same in all three:

::

    eco: before
    SS: setup wns -38.1 tns -381.9, hold wns -61.1 tns -21308.6 ps
    FF: setup wns 157.9 tns 0.0, hold wns -38.6 tns -18637.4 ps
    clock balance: 470 delay buffers added, 6 removed, 115 registers left late by a buffer or more
    eco: 14 cells swapped to SLVT for setup
    SS: setup wns -10.2 tns -40.0, hold wns -20.1 tns -2187.0 ps
    eco: shift hold from ring_rst_n: -69.6 ps at u_ring_reset_sync.u_sync.stage[0]$_DFF_P_/D

=======================================  ==================  ==================
extracted, before the ECO's routing      before the ECO      after the analysis
=======================================  ==================  ==================
ring_clk at SS, top registers            643.3 to 857.3 ps   672.4 to 762.5 ps
ring_clk at FF, top registers            414.3 to 481.6 ps   365.7 to 465.8 ps
fabric_clk at SS                         477.9 to 527.7 ps   509.3 to 527.8 ps
stops' registers from the mean, SS       +37.9 ps            -3.8 ps
setup at SS                              -38.1 ps            -10.2 ps
hold at SS / FF                          -61.1 / -38.6 ps    +5.0 / +5.0 ps
=======================================  ==================  ==================

- The first run refused hold cells at 18 cluster reply inputs of the stops
  (``u_stop4/cl_rep_tid[1]`` left at -12.9 ps at FF), whose setup had 35 to
  58 ps. A stop's input pin loads the hold cell with up to 8 fF, and even
  ``HB1xp67`` then took 82 ps at SS. The cell now goes ahead of the buffer
  that drives the pin alone, and an endpoint whose cell costs it setup tries
  the next smaller cell; the third run inserted 2,541 cells and refused
  none. The first run also moved the reset pins' maximum delay to count
  from the reference register along with the shift mode's minimum (setup
  -386.9 ps in its own report); the bound now moves out by that register's
  latest arrival.
- The third run routed every net again on its guides, 37,109 of them, and
  reached no violations in 21 iterations (48 minutes at 8 threads, with CI
  running beside it), but 722 nets of the clock balance had no wire, such
  as ``ring_clk_eco_7_0_clock``. Making them dirty and routing again did
  not help, and the run was stopped. They had no guide: the incremental
  global route had started only after the balance made them, and the
  legalizer left their cells in place, so nothing marked them. The start
  now comes ahead of the first edit; on the route stage's database a chain
  of two delay buffers made after it got 9 and 5 guide boxes.
- The fourth run (the ECO of commit 380d11c) made the same edits and routed
  37,082 nets again on their guides: no violations after 21 iterations
  (38 minutes at 10 threads), and every net wired, so no second routing was
  needed. The final stage then stopped at fill with ``[ERROR DPL-0050] No
  fillers found for SLVTN``: the SLVT swaps need SLVT fillers, which the
  final's filler list now holds.

Final
-----

With the SLVT fillers the final stage and the GDS ran in five minutes:

::

    cells: 35685 of the top's own, 5638 um2, 21.6% of the free rows
    SS: setup wns -23.6 tns -128.4, hold wns -18.7 tns -438.3 ps
    FF: setup wns 153.1 tns 0.0, hold wns -10.1 tns -601.6 ps
    ring_clk SS: 7171 top registers, mean 705.5 min 653.8 max 772.0 ps; stops -4.1 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 440.2 min 382.0 max 456.3 ps; stops +2.1 ps from the top's mean
    fabric_clk SS: 866 registers, mean 524.2 min 509.6 max 535.1 ps
    6_final.gds: 1180490 instances in ers_top, 8 of ers_stop

Hold reads 24 ps (SS) and 15 ps (FF) worse than the ECO's own timing,
which chose its cells before the nets of the 470 new delay buffers carried
parasitics, and setup 13 ps worse. The next ECO round is to choose hold on
a fresh extraction of the ECO's own routing.

Sign-off of that top
--------------------

A whole ``signoff`` run on that top (run ``ers_top_full0``, the final of
the flow of commit 84430bb) took 87 minutes at six jobs, 86 of them in DRC
and the mutants. It passed 25 checks: size, design, placement, equivalence,
grid, parasitics, corners, crossings, bench, coverage, macros, LVS, power
(134.03 mW), routing, RTL and gate-level simulation, exceptions, clocks,
constraints, SDC, mutants, DRC, levels, goals and lock. It failed
``structure`` (the nine mesh bits that the bridge stamps, which now stand
under ``[[allow]]``), ``electrical`` (one pin at 0.324 ns against 0.32 ns),
``slack`` (setup -27.6 ps, hold -18.7 ps at SS and -10.1 ps at FF),
``ir`` (3.93% and 4.36%) and ``record`` (no row yet).

Repair stage
------------

The repair stage (``flow/top/repair.tcl``, ``make -C flow top-repair``)
extracts the ECO's routed database in a session of its own and repairs on
those wires, where every clock net that the ECO made has its wire:

1. The mesh port's clock gates missed setup at their enables by up to
   23.6 ps. Their enables come from ``mesh_peer_up``, whose 500 ps input
   delay counts from the registers' mean arrival, while each gate is
   clocked ahead of its registers by the depth of its own tree (about
   330 ps). Every way down from the five entry gates held three delay
   buffers, and from the output gate one: the first two (one) of them on
   each way down move ahead of the gate's clock pin, so the registers keep
   their arrival and the enable gains about 50 ps (25 ps).
2. Each net with a pin within 10% of the 320 ps slew limit gets a
   ``BUFx4`` beside its driver, which then drives the net's wire: 23 nets,
   most of them scan connections from a flop's ``QN`` across a tile.
3. SLVT swaps on the failing setup paths, and hold cells as in the ECO,
   whose hold loop both stages now share (``repair_hold``). The ECO run
   again with the shared procedure gave the same figures.
4. The edited nets get new guides, and every net is routed again in detail.

::

    repair: before
    SS: setup wns -23.6 tns -128.4, hold wns -18.7 tns -438.3 ps
    FF: setup wns 153.1 tns 0.0, hold wns -10.1 tns -601.6 ps
    repair: after the clock gates
    SS: setup wns -5.8 tns -9.3, hold wns -18.7 tns -438.3 ps
    eco: 8 cells swapped to SLVT for setup
    SS: setup wns 0.6 tns 0.0, hold wns -18.7 tns -438.3 ps
    eco: shift hold from ring_rst_n: -17.9 ps at u_ring_reset_sync.u_sync.stage[0]$_DFF_P_/D
    eco: 669 hold cells inserted
    SS: setup wns 0.6 tns 0.0, hold wns 5.2 tns 0.0 ps
    FF: setup wns 169.2 tns 0.0, hold wns 5.0 tns 0.0 ps
    detailed route: 0 violations

The detailed route reached no violations after 21 iterations, from 7,243
after the first. The stage ran 45 minutes at 10 threads with its
extraction, 37 of them in detailed route, beside the CI trial. The final
stage then gave:

::

    cells: 36261 of the top's own, 5667 um2, 21.7% of the free rows
    SS: setup wns -0.8 tns -1.6, hold wns 1.8 tns 0.0 ps
    FF: setup wns 169.9 tns 0.0, hold wns -4.3 tns -6.9 ps
    ring_clk SS: 7171 top registers, mean 706.3 min 654.3 max 772.0 ps; stops -4.8 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 440.5 min 382.2 max 457.2 ps; stops +1.8 ps from the top's mean
    6_final.gds: 1182568 instances in ers_top, 8 of ers_stop

The ECO's log of its second run lost its first part: a ``make top-ir-maps``
started during that run found the final database out of date and began the
ECO again in the same folder, and was stopped at once. The ECO's database
was written by the first run alone.

Sign-off of the repaired top
----------------------------

Run ``ers_top`` (``signoff run signoff/ers_top.toml --record``, eight jobs)
on the top of the flow of commit 5c428fd:

- Passed (25): lock, size, design, placement, equivalence, parasitics,
  bench, corners, crossings, coverage, grid, macros, gate-level simulation,
  power (134.16 mW on the workload), LVS, routing, RTL, exceptions, clocks,
  constraints, SDC, mutants (26 of 30 by the top's testbench), DRC, levels
  and goals. DRC ran on 221 of the die's 1,102 windows, which the command
  draws, and left 125,557 markers in 17 rules that stock blocks break too
  unjudged.
- Open: ``slack``, setup -5.3 ps at SS in ``func`` (the cluster reply
  inputs into the stops' pins, ``cl3_rep_valid`` to ``u_stop3``, 15 of
  20,554 endpoints, 54.5 ps in all) and hold -4.3 ps at FF in ``func`` and
  ``shift`` (``u_bridge.inbound_flit[35]`` to the scan input of
  ``mesh_out_flit[35]``, 3 endpoints). TT and SS hold are met.
- Failed: ``ir``, 3.93% on VDD (27.5 mV) and 4.36% on VSS (30.5 mV)
  against 1.9%, worst at the lower edge of the horizontal channel;
  ``structure`` and ``electrical`` failed only because the pending rows of
  the nine mesh bits and the slew pin, which this run found passing, were
  still listed when it started.
- ``record`` wrote the run's 17 figures into ``runs/signoff.csv``.

The drop map (``doc/images/ers_top_ir_VDD.png``) is 10 to 17 mV over the
strips and the vertical channels and over 13.3 mV along the whole
horizontal channel. Sign-off reads M6 to M9 at 0.38 to 0.401 ohm a square.
The M8 and M9 grid is one strap pair to each 50 um bump pitch, 1.6 um wide,
and the deck allows M8 and M9 2 um at most, so more pairs, not wider ones,
lower it; and the M6 and M7 straps stop at the fabric bands on both sides of
the horizontal channel, whose cells draw through the M6 pair on its centre
line and through the M5 straps of the vertical channels.

Grid trial
----------

A trial on the working tree of commit 7f82d80, with the M8 and M9 strap
pairs every 10 um in place of every 50 um (five pairs to each bump pitch,
each still centred under its bump row or column, 1.6 um wide), rebuilt the
top in a separate build folder from its power grid stage on. Placement came
out as before (25,943 cells, ring -0.9 ps), since nothing below M8 changed.
Its route stage's database was given to ``signoff run --only power,ir`` in
a configuration of its own that differs from ``signoff/ers_top.toml`` only
in that database:

==========================  ====================  ====================
static drop, workload        final of 5c428fd      trial, route stage
==========================  ====================  ====================
worst, VDD                   27.5 mV (3.93%)       22.4 mV (3.20%)
worst, VSS                   30.5 mV (4.36%)       25.6 mV (3.66%)
average, VDD                 11.8 mV               6.1 mV
outside the band, VDD/VSS    18.5 / 18.2 mV        13.6 / 14.2 mV
==========================  ====================  ====================

The first column is the final top's own sign-off run (134.16 mW), the
second the trial's route stage (133.02 mW), before its ECO and repair
cells. The band from y 70 to 110 um holds the horizontal channel and the
fabric bands beside it; the last row is the worst point outside it. The denser M8 and M9 halve the average drop and
bring most of the strips and vertical channels within the 13.3 mV limit,
their worst points to within 1 mV of it, but the horizontal channel and
the tile rows beside it stay far over it, at the same place (265.6 x
86.9 um, the lower fabric band's upper edge). There the drop is local: no M6 or M7
strap crosses the fabric bands, so the channel's cells draw through the M6
pair on its centre line and thin M5 straps, and the tiles' rows under the
bands through the tiles' own M5 to the nearest M6 strap outside them. The
trial was stopped after its route stage.

A second trial added M7 straps across the fabric bands to the first one's
change (the bands then keep only M6 free of straps, where the plan keeps
both free), rebuilt in a folder of its own up to the route stage. Global
route had no overflow, detailed route no violation, and setup at SS read
-22.0 ps there (-51.3 ps on the grid of 5c428fd). The same power and IR
run on its route stage's database (133.05 mW) read 3.02% on VDD (21.2 mV)
and 3.51% on VSS (24.6 mV), still at 265.6 x 86.9 um, and 1,603 of its
40,108 supply pins over 13.3 mV. Along the horizontal channel the worst of
each 20 um is now 8 to 16 mV, and the misses are local: 21.2 mV at x 260
to 280 um, among the ring trunk's delay buffers (``ring_clk_route_*`` and
``ring_clk_balance_*``), and 17.8 mV near x 380 um, among long-wire buffers
(``wire*``). Neither trial's flow change is committed. The next grid change
takes both, and those clusters are to be spread or given denser M5 and M6
straps.

Grid change
-----------

The grid of commit ebe9f7d takes the first trial's M8 and M9 pairs every
10 um, keeps the fabric bands free of M6 and M7 straps, and adds two kinds
of strap where the trials' misses were (Eremurus-RS design review, Review of
the top grid change): a second M5 pair between each two of the 5.4 um
pattern in the vertical channels and end regions, which feed the cells
where the bands cross them (three pairs to a vertical channel in place of
one), and an M6 pair inside each edge of the horizontal channel, VSS
outermost, so that the channel holds three pairs. The strips keep the
5.4 um M5 pitch, since the cluster pins leave the tiles on M5 there. The
top was rebuilt from its grid stage on with the flow of commit 5c95ae0
(run top-route-3). Placement was unchanged (25,943 cells, ring -0.9 ps).
Global route had no overflow, with M6 at 4.9% and M5 at 13.5% of their
capacity, and detailed route reached no violation after 21 iterations, as
on the old grid (11,265 after the first, against 9,988). Setup at SS read
-47.9 ps after the route stage's repair (-51.3 ps on the old grid).

The route stage's database, given to ``signoff run --only power,ir`` in a
configuration that differs from ``signoff/ers_top.toml`` only in that
database (133.33 mW), met the limit on both rails:

==========================  ====================  ====================
static drop, workload        final of 5c428fd      route stage, new grid
==========================  ====================  ====================
worst, VDD                   27.5 mV (3.93%)       11.7 mV (1.67%)
worst, VSS                   30.5 mV (4.36%)       12.6 mV (1.80%)
average, VDD / VSS           11.8 mV / --          5.3 / 6.2 mV
supply pins over 13.3 mV     --                    0 / 0
==========================  ====================  ====================

The worst points moved to the middle of the horizontal channel, among
fabric stage 2 and its clock (``fabric_clk_balance_4_0`` at 304.5 x
88.6 um on VDD) and the long-wire buffers beside it (``wire4477`` at 305.0
x 95.9 um on VSS). VSS keeps 0.7 mV of margin there, before the ECO's and
the repair's cells.

The ECO then balanced the clocks again (631 delay buffers), swapped 54
cells to SLVT and put in 1,083 hold cells, and left SS setup at -26.0 ps,
at the enables of the mesh port's clock gates, as on the old grid. Two
repair-stage changes came from the last sign-off run's misses:

- Sign-off times each corner in a session of its own, so its port delays
  count from the register nearest that corner's mean arrival, a few ps
  from the register that the flow chooses for both corners together. The
  cluster reply inputs read -0.8 ps in the flow and -5.3 ps at sign-off.
  SLVT swaps now go in on every path within 8 ps of setup.
- The registers under a clock gate whose delay buffers moved ahead of it
  read their clocks early in the repair stage, since the moved buffers'
  nets and the merged nets under the gate have no extracted wire until
  they are routed. The final top missed hold by 4.3 ps at FF under the
  mesh port's output gate. Those registers are now repaired for hold
  against 18 ps of uncertainty in place of 8.

On the new grid the output gate had no delay buffer under it to move, and
its enable still missed setup by 14.4 ps once the entry gates' buffers had
moved. Such a gate now takes new delay buffers ahead of its clock pin, at
most two, and its registers are clocked later with it (commit 94e0166):

::

    repair: before
    SS: setup wns -29.6 tns -82.3, hold wns -6.9 tns -52.2 ps
    FF: setup wns 155.1 tns 0.0, hold wns -3.1 tns -17.0 ps
    repair: u_bridge.u_mesh_port.u_out_gate.gate enable at -14.4 ps, 1 delay buffers put ahead of it
    repair: after the clock gates
    SS: setup wns -3.2 tns -3.2, hold wns -23.8 tns -125.2 ps
    repair: 932 registers under moved clock gates take 18 ps of hold uncertainty
    eco: 8 cells swapped to SLVT for setup
    SS: setup wns 1.9 tns 0.0, hold wns -33.8 tns -192.3 ps
    eco: 415 hold cells inserted
    eco: hold left at u_bridge.inbound_flit[94]$_DFF_P_/D, hold 3.5 setup 19.8 ps
    SS: setup wns 1.9 tns 0.0, hold wns 5.0 tns 0.0 ps
    FF: setup wns 172.5 tns 0.0, hold wns 3.5 tns 0.0 ps

The repair's detailed route reached no violation after 21 iterations, and
the final stage gave:

::

    cells: 34629 of the top's own, 5571 um2, 21.4% of the free rows
    SS: setup wns -5.3 tns -5.3, hold wns 4.8 tns 0.0 ps
    FF: setup wns 172.5 tns 0.0, hold wns -1.9 tns -4.3 ps
    ring_clk SS: 7171 top registers, mean 716.0 min 662.7 max 764.0 ps; ... -3.1 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 444.0 min 384.5 max 473.0 ps; ... +2.5 ps from the top's mean
    6_final.gds: 1215807 instances in ers_top, 8 of ers_stop

The one setup miss is ``mesh_in_flit[25]`` into ``u_bridge.inbound_flit[25]``,
whose second hold cell (``hold7683``, an ``HB2xp67`` from the clock-tree
stage's hold repair) drives 10.9 fF with a 206 ps slew and takes 119 ps. That
slew lies below the repair stage's 10% band under the 320 ps limit, so no
buffer went in at its driver. The FF hold misses are three ``mesh_in_flit``
inputs into the entry registers of the mesh port's buffer, under the entry
gates whose delay buffers moved (-1.9 ps at ``entry_data[121]``): they were
repaired against the larger uncertainty, and the final wires and the port
delays' reference register still leave them short. Neither is repaired yet;
each takes another routed repair round, which this build had no time for.

Sign-off of the top on the new grid
-----------------------------------

Run ``ers_top`` (``signoff run signoff/ers_top.toml --record``, eight jobs,
69 minutes) on the top of the flow of commit 94e0166:

- Passed (26): lock, size, design, structure, equivalence, bench,
  placement, parasitics, corners, crossings, coverage, grid, gate-level
  simulation, macros, power (134.4 mW on the workload), RTL, LVS, routing,
  exceptions, clocks, constraints, SDC, mutants, DRC, levels and goals. DRC
  ran on 221 of the die's 1,102 windows and left 187,572 markers in 17
  rules that stock blocks break too unjudged.
- ``ir`` failed only on its pending row, which the run found passing:
  1.66% on VDD (11.6 mV at 11.2 x 83.2 um) and 1.86% on VSS (13.0 mV at
  572.0 x 78.6 um) against 1.9%.
- Open: ``slack``, setup -4.35 ps at SS in ``func`` (``mesh_in_flit[25]``
  to ``u_bridge.inbound_flit[25]``, one of 20,554 endpoints) and hold
  -2.0 ps at FF in ``func`` and ``shift`` (five ``mesh_in_flit`` endpoints
  into the mesh port's buffer entries).
- ``electrical`` failed on one pin over its capacitance limit, which had
  no pending row: ``_18267_/Y`` drives 23.34 fF at SS (23.45 fF at FF)
  against 23.04 fF.
- ``record`` wrote the run's 17 figures into ``runs/signoff.csv``.

With the IR row removed and a row for the capacitance pin, a run of
``electrical``, ``slack`` and ``ir`` alone (``ers_top_pending``) gave
``ir`` PASS and ``electrical`` and ``slack`` OPEN.

Closure round
-------------

The closure stage (``flow/top/closure.tcl``, ``make -C flow top-closure``,
commit f24bab1) extracts the repair's routed database in a session of its
own and works on those wires, since routing every net again had moved
slack and loads by a few ps and fF:

1. Each net with a pin within 10% of its capacitance limit, read from the
   timer's own list of the pins nearest their limits, gets a ``BUFx4``
   beside its driver; so does each net within 10% of the slew limit, and
   each driver slower than 150 ps on a path within 15 ps of setup (a hold
   cell that drives a long wire). The net is taken apart and two new nets
   join driver, buffer and loads, so that no stale extracted wire stays on
   the driver's short side.
2. SLVT swaps on the paths within 15 ps of setup, and hold cells as in the
   ECO.
3. The edited nets get new guides, and every net is routed again in detail.

On the top of the flow of commit f24bab1 (10 threads) the stage's log gave
these figures; the log itself did not survive:

- before: SS setup -5.3 ps, FF hold -1.9 ps;
- four nets buffered for capacitance (``_00112_``, ``_00078_``,
  ``_00063_`` and ``_00055_``, driven by ``_18267_``, ``_18186_``,
  ``_18233_`` and ``_18236_``) and the nets of 13 hold cells on paths
  near setup (``hold7359`` to ``hold7683``, slews of 153 to 209 ps);
- after the buffers: SS setup +0.8 ps, FF hold -3.4 ps;
- 41 cells swapped to SLVT, 129 hold cells put in, none refused;
- after: SS setup +0.8 ps and hold +5.8 ps, FF hold +5.0 ps;
- 279 nets edited, 40,374 nets routed again in detail.

The detailed route reached no violation after 20 iterations; the stage took
62 minutes, most of them in detailed route. The final stage gave 34,775
cells, 5,580 um2 (21.4% of the free rows), SS setup +0.3 ps (from
``mesh_in_valid`` into the enable of
``u_bridge.u_mesh_port.u_buffer.head_gate``; the next endpoints +4.25 ps
at ``mesh_in_flit[158]`` and +6.27 ps at ``mesh_in_flit[78]``), SS hold
+6.1 ps, FF setup +171.1 ps and FF hold +4.2 ps, with no slew,
capacitance or fanout violator.

Its whole sign-off run (``ers_top``, eight jobs, ``--record``) wrote into
``runs/signoff.csv`` a worst setup slack of -0.013 ps and a worst hold
slack of +3.9 ps; its report did not survive, so the failing endpoint is
not known from it. The flow's worst endpoint, 0.3 ps above it in the flow,
is the clock gate's enable. The closure stage therefore now also gives a
clock gate whose enable comes within 5 ps of setup one more delay buffer
ahead of its clock pin (commit c303f1c), where there is room: the enable's
hold must pass the buffer's 24 ps (at SS) by the 5 ps hold margin, and
every path that the registers under the gate launch must pass it by 5 ps.
Their hold is then repaired against the repair stage's 18 ps of
uncertainty, since the new clock nets have no extracted wire yet.

Rebuild from a clean build folder, and the closure's hold-cell step
-------------------------------------------------------------------

Both levels were built again from an empty build folder: the tile with
``make -C flow stop-gds stop-picture stop-views NUM_THREADS=8`` (36
minutes), which came out with the cells and figures of stop-route-5
(32,734 cells, 5,903 um2, ECO setup +5.2 ps, hold +6.2 ps at SS and
+4.9 ps at FF), and whose whole sign-off run again gave SIGNOFF PASS (27
checks) with the recorded figures (setup +2.864 ps, hold +0.922 ps). The
top was built with ``make -C flow top-gds top-picture NUM_THREADS=14`` by
the flow of commit c303f1c. Placement was unchanged (25,943 cells), but
from the clock tree on the top came out otherwise than the builds before
it, at another thread count:

- route stage: global route without overflow, detailed route without
  violations after 21 iterations (7,919 after the first); SS setup
  -54.2 ps after its repair;
- ECO: 582 delay buffers, 52 SLVT swaps and 1,799 hold cells; SS setup
  -32.2 ps;
- repair: the five entry gates and the head gate of the mesh port's
  buffer moved two delay buffers each ahead of their clock pins, the
  output gate took one new one (enable at -18.0 ps); 17 SLVT swaps and
  1,042 hold cells, with 1,088 registers under moved gates repaired
  against 18 ps of hold uncertainty; SS setup -23.7 ps after its hold
  cells;
- closure (first form): before -19.7 ps, after its buffers, swaps and 107
  hold cells -16.7 ps; the final stage then read SS setup -10.4 ps, hold
  +5.8 ps, FF hold +2.4 ps.

The one setup miss was ``mesh_in_flit[60]`` into
``u_bridge.inbound_flit[60]``, whose last cell was a hold cell of the
repair stage (``repair_hold_73813603``, an ``HB1xp67`` of 26 ps at SS),
put in against the 18 ps of uncertainty under the moved head gate. On the
final wires hold there was +26.3 ps. A run of ``signoff run --only slack``
on a copy of that final database read the same endpoint at -10.8 ps, and
hold +2.3 ps at FF, within 0.4 ps of the flow on both.

The closure stage now takes such cells out (commit 22c7a52): on each path
within 5 ps of setup, a hold cell of the ECO's kinds (``HB1xp67`` to
``HB4xp67``, LVT or its SLVT swap) comes out where the hold slack through
its output passes its delay at SS by the 5 ps hold margin, judged one at a
time. The closure stage run again on the same repair gave:

::

    closure: before
    SS: setup wns -19.7 tns -36.3, hold wns 4.7 tns 0.0 ps
    FF: setup wns 181.1 tns 0.0, hold wns 1.0 tns 0.0 ps
    closure: hold cell hold7677 (HB1xp67_ASAP7_75t_L) on a path at 3.9 ps of setup, hold through it 63.5 ps, taken out
    closure: hold cell repair_hold_3712902 (HB1xp67_ASAP7_75t_L) on a path at -19.7 ps of setup, hold through it 26.4 ps, taken out
    closure: hold cell repair_hold_5512920 (HB1xp67_ASAP7_75t_L) on a path at 1.0 ps of setup, hold through it 27.1 ps, taken out
    closure: hold cell repair_hold_73813603 (HB1xp67_ASAP7_75t_L) on a path at -16.7 ps of setup, hold through it 26.6 ps, taken out
    eco: 14 cells swapped to SLVT for setup
    eco: 104 hold cells inserted
    closure: after hold
    SS: setup wns 5.0 tns 0.0, hold wns 5.7 tns 0.0 ps
    FF: setup wns 181.1 tns 0.0, hold wns 5.0 tns 0.0 ps
    closure: 223 nets edited
    detailed route: 0 violations

Four other hold cells on such paths were kept, short of the margin (hold
14.9 to 18.8 ps through them). No clock gate's enable came within 5 ps of
setup, so the gate step of commit c303f1c put in no buffer. Between the
removals and the hold cells the stage's summary line read SS setup
-1554.3 ps and FF setup -1123.6 ps; a probe session that repeated the
removals on the same database found no path below -100 ps with
``find_timing_paths``, and the reading was gone once the hold cells had
gone in. That summary line, not a path, is wrong there, and its cause was
not traced. The detailed route reached no violation after 21 iterations,
with 41,744 nets routed again; the stage with its extraction, the final
stage, the GDS and the picture took 17.5 minutes at 14 threads. The final
stage gave:

::

    cells: 36008 of the top's own, 5651 um2, 21.7% of the free rows
    SS: setup wns 5.1 tns 0.0, hold wns 5.1 tns 0.0 ps
    FF: setup wns 181.8 tns 0.0, hold wns 2.9 tns 0.0 ps
    ring_clk SS: 7171 top registers, mean 732.4 min 682.1 max 784.6 ps; ... -8.7 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 458.1 min 386.4 max 482.7 ps; ... -2.0 ps from the top's mean
    6_final.gds: 195 cells, 1221999 instances in ers_top, 8 of ers_stop

Sign-off of the rebuilt top
---------------------------

Run ``ers_top`` (``signoff run signoff/ers_top.toml --record -j 12``, 20
minutes, most of it in DRC) on the top of the flow of commit 22c7a52, run
top-route-5, with an empty pending list, gave SIGNOFF PASS: 29 checks
passed, and frozen, antenna, rebuilt, faults and record had nothing to
judge.

- ``slack``: 30 of 30 items; worst setup +3.44 ps at SS in ``func``
  (``cl2_rep_valid`` into ``u_stop2``) and worst hold +3.36 ps at FF in
  both modes (``mesh_in_flit[79]`` into
  ``u_bridge.u_mesh_port.u_buffer.g_entry[3].entry_data[79]``)
  (``runs/signoff.csv``); port skew of ``ring_clk`` at SS 32.4 ps against
  47.2 ps.
- ``ir``: 1.66% on VDD (11.6 mV at 11.151 x 83.16 um, beside
  ``fabric_clk_eco_553_0``) and 1.87% on VSS (13.1 mV at 572.049 x
  78.57 um, ``output3985``) against 1.9%
  (``doc/images/ers_top_ir_VDD.png``, ``ers_top_ir_VSS.png``, drawn by
  ``make -C flow top-ir-maps`` from this run).
- ``power``: 134.5 mW at TT on the workload, 90.3 mW of it the eight
  tiles.
- ``drc``: the deck ran 258 rules on 221 of the die's 1,102 windows, which
  the command draws; 188,258 markers in 17 rules that stock blocks break
  too are not judged.
- ``mutants``: 26 of 30 caught by the top's testbench (86.7%, at least
  85%; two more proved equivalent) and 17 of 20 of the control draw; the
  survivors lie in the inject arbiter, the stops' candidate match, the
  inject queue's full flag and the park buffer.
- ``record`` wrote the run's 17 figures into ``runs/signoff.csv``.

The tile's whole sign-off run on its rebuild (``ers_stop``, four and then
two jobs, not recorded, since its figures equal the record) gave SIGNOFF
PASS with 27 checks passed.

A run of ``signoff run --only slack`` on a copy of the final database before
the closure's hold-cell step (``probe_slack``, in a configuration that
differed from ``signoff/ers_top.toml`` only in its database paths, not
committed) read the cluster reply inputs into ``u_stop2`` at +4.5 ps where
the flow read +4.9 ps, and the mesh port's entry registers' hold at FF at
+2.3 ps where the flow read +2.4 ps.

Second build from a clean clone
-------------------------------

To see whether the committed flow rebuilds the signed-off top, a clean
clone of commit c70925b (the flow of top-route-5 with the top pinned at 14
threads) built the top again with ``make -C flow top-gds top-picture``
(73 minutes), in a build folder of its own that held a copy of the rebuilt
tile. Synthesis, floorplan, placement and the clock tree gave the same log
figures as top-route-5, but the route stage's first global route already
differed (M2 capacity 992,987 against 992,985 tracks, 0.01% more usage),
and the build went its own way from there:

==================================  ===================  ===================
figure                              top-route-5          second build
==================================  ===================  ===================
route stage, cells / SS setup       32,598 / -54.2 ps    32,549 / -56.3 ps
ECO: delay buffers, hold cells      582, 1,799           544, 1,894
repair: hold cells / SS setup       1,042 / -23.7 ps     927 / -22.9 ps
closure before, SS setup            -19.7 ps             -18.9 ps
closure: hold cells taken out       4                    5 (11 kept)
final cells, area                   36,008, 5,651 um2    35,873, 5,642 um2
final SS setup / FF hold            +5.1 / +2.9 ps       -1.7 / +1.2 ps
==================================  ===================  ===================

Every detailed route of the second build reached no violation after 21
iterations. Its final stage misses setup at three endpoints, the cluster
reply valid inputs into ``u_stop2``, ``u_stop5`` and ``u_stop3`` (-1.69,
-1.48 and -0.74 ps), each through an ECO hold cell that the closure kept
with 16.4 to 16.6 ps of hold through it: the rule judges a cell by its
delay at SS (20 ps for ``HB1xp67``) plus the 5 ps margin, while hold is
lost only by its smaller delay at FF. A run of ``signoff run --only slack``
on that build (``repro_slack``) read those paths otherwise and passed:
setup +0.985 ps and hold +1.84 ps. So the committed flow rebuilds a top
that meets the sign-off's timing by about 1 ps, not the same layout, and
its own final report does not always agree with sign-off in sign.

A whole sign-off run of the second build (``ers_top_repro``, 12 jobs, not
recorded) gave SIGNOFF FAIL, 26 checks passed:

- ``clocks`` failed on port skew of ``ring_clk``: at SS the registers of
  ``mesh_out_flit`` under the mesh port's output gate are 63.1 ps from the
  mean (``mesh_out_flit[29]``, 51 of 1,234 port registers over 47.15 ps),
  and at TT 51.4 ps (one register). In this build the repair stage put two
  delay buffers ahead of that gate (its enable at -25.6 ps), where
  top-route-5 put one (-18.0 ps, port skew 32.4 ps), and the repair does not
  weigh the gate's port registers' skew. That is a fault of the repair
  stage, which a build that happens to need one buffer hides.
- ``levels`` failed because the clone's build folder held a copy of the
  tile's build but no sign-off run of the tile; without it the tiles' own
  power was not counted, so ``power`` read 43.98 mW in place of 134.5 mW
  and ``record`` failed on that figure. For the same reason the run's
  ``ir`` pass is not a judgement of this build's drop.
- ``slack`` passed as in ``repro_slack``; DRC, LVS and the rest passed.

Build on a new machine: port skew room and hold cells judged by corner
-----------------------------------------------------------------------

The machine was replaced, with an empty build folder, and both levels were
built again. Two faults that the second build had shown were fixed in the
top's flow first (commit 5dc85a0):

- A clock gate's new delay buffers, in the repair stage and in the
  closure, now keep the registers on port paths under the gate within the
  sign-off's port skew limit of the clock's mean arrival (47.15 ps, 5% of
  the period) less a margin of 6 ps, at each corner loaded, with a
  buffer's delay by corner as ``TOP_BALANCE_STEPS`` gives it. The gate
  takes fewer buffers than its enable wants where that room ends, and the
  log says so.
- The closure takes a spare hold cell out where, at every corner, the hold
  slack through its output (the worst hold path through it, with clock
  reconvergence pessimism removed) passes that cell's own delay on that
  path by the 5 ps margin. The earlier rule took the cell's delay at SS
  against the worst hold slack of both corners.

The tile's flow is unchanged since commit 22c7a52. Built at 8 threads
(run stop-route-6), the tile came out with the cells and figures of
stop-route-5: 32,734 cells, SS setup +5.2 ps and hold +6.2 ps, FF hold
+4.9 ps. Its whole sign-off run (``ers_stop``, 3 jobs, recorded) gave
SIGNOFF PASS, 26 checks passed and 8 not applicable (``record`` writes the
figures rather than comparing them); every figure it wrote equals the one
in ``runs/signoff.csv`` (setup +2.864 ps, hold +0.922 ps, 11.293 mW).

The top, built by the flow of commit 5dc85a0 at 14 threads (run
top-route-7), went its own way from the route stage on, as the second
build had:

::

    cells: 32628 of the top's own, 5432 um2, 20.8% of the free rows
    SS: setup wns -41.8 tns -194.6, hold wns -71.3 tns -13641.0 ps
    clock balance: 502 delay buffers added, 0 removed, 119 registers left late by a buffer or more
    eco: 3061 hold cells inserted
    SS: setup wns -14.5 tns -35.1, hold wns 5.1 tns 0.0 ps

In the repair stage the six entry and head gates of the mesh port's input
buffer moved two delay buffers each ahead of their clock pins, and no gate
missed setup after that, so no gate was delayed there. The closure read
its way to one more buffer ahead of the mesh port's output gate:

::

    closure: before
    SS: setup wns -22.8 tns -131.4, hold wns 3.6 tns 0.0 ps
    port skew: u_bridge.u_mesh_port.u_out_gate.gate room SS 32.3 ps, FF 27.1 ps, at most 1 delay buffers
    closure: u_bridge.u_mesh_port.u_out_gate.gate enable at 0.7 ps, its hold at 91.7 ps, launch from its 163 registers at 167.5 ps, one delay buffer put ahead of it

A session on a copy of the repair's database and SPEF, which called the
same procedure for every clock gate with registers under it (not
committed), gave room for at most one buffer at the mesh port's output
gate, at three of its input buffer's entry gates and at the configuration
injector's two gates, for two at the head gate and one more entry gate,
for none at the fifth entry gate nor at the west link stages' flit gates
(17.2 and 17.8 ps of room at SS), and no limit at gates without port
registers; it found 2,118 port registers in 45 s.

Under the new rule the closure took 25 spare hold cells out and kept 36.
Its final stage missed setup by 6.9 ps at SS, at the cluster reply tag
inputs into ``u_stop3`` and ``u_stop4``, each through an ``HB2xp67`` and an
``HB1xp67`` in series that hold at FF still needed (13.6 ps of hold
through them, against 11.0 ps of delay and the 5 ps margin):

::

    cells: 36923 of the top's own, 5708 um2, 21.9% of the free rows
    SS: setup wns -6.9 tns -26.5, hold wns 5.3 tns 0.0 ps
    FF: setup wns 182.9 tns 0.0, hold wns 3.0 tns 0.0 ps

A sign-off run of that build's layout and timing groups (``probe_top1``,
``--only`` slack, clocks, electrical, ir, power, crossings, structure,
grid, routing, parasitics, corners, sdc, constrained and exceptions; 6
jobs; not recorded) failed only ``slack``: setup -8.3 ps at SS from
``cl3_rep_tid[1]`` into ``u_stop3`` (10 endpoints, -40.0 ps in all). Port
skew, drop and the rest passed.

The closure now swaps the hold cells that stay on paths within 5 ps of
setup to their SLVT flavour, which has the same footprint and pins, where
a trial of the swap keeps hold's margin at every corner, and undoes it
where it does not (commit 34baadc). Rerun from top-route-7's repair
database, whose stages' inputs were unchanged (run top-route-8), it
swapped 18 cells and undid none:

::

    closure: hold cell eco_hold_17211216 (HB2xp67_ASAP7_75t_L) setup -6.5 to 1.0 ps, hold SS 59.3, FF 11.6 ps, swapped to HB2xp67_ASAP7_75t_SL
    closure: hold cell eco_hold_227613320 (HB1xp67_ASAP7_75t_L) setup 1.0 to 5.7 ps, hold SS 55.6, FF 10.3 ps, swapped to HB1xp67_ASAP7_75t_SL
    closure: after hold
    SS: setup wns 4.5 tns 0.0, hold wns 5.3 tns 0.0 ps
    FF: setup wns 182.6 tns 0.0, hold wns 5.0 tns 0.0 ps

Its detailed route reached no violation, and the final stage gave:

::

    cells: 36923 of the top's own, 5708 um2, 21.9% of the free rows
    SS: setup wns 4.1 tns 0.0, hold wns 5.3 tns 0.0 ps
    FF: setup wns 182.9 tns 0.0, hold wns 3.0 tns 0.0 ps
    ring_clk SS: 7171 top registers, mean 750.3 min 702.3 max 813.3 ps; ... -4.3 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 473.2 min 399.6 max 501.5 ps; ... -2.4 ps from the top's mean

Sign-off of the top of commit 34baadc
--------------------------------------

The whole run ``ers_top`` (12 jobs, recorded, 22 minutes), after the
tile's run above, gave SIGNOFF PASS, 29 checks passed and 5 not
applicable:

- ``slack``: setup +2.72 ps at SS (``cl3_rep_valid`` into ``u_stop3``),
  hold +3.05 ps at FF and +4.23 ps at TT (``u_stop3/wb_out_flit[147]`` into
  ``g_lower[2].u_ccw_link.out_flit[147]``), +5.27 ps at SS; ``shift`` alike.
- ``clocks``: port skew of ``ring_clk`` 32.9 ps at SS
  (``mesh_out_flit[52]``, under the mesh port's output gate), 30.0 ps at TT
  and 28.3 ps at FF, against 47.15 ps; clock-pin slew 49.9 ps at TT.
- ``ir``: VDD 1.67% (11.7 mV at ``fabric_clk_balance_4_0``, 304.533 x
  88.56 um), VSS 1.89% (13.2 mV at ``output3985``, 572.049 x 78.57 um, the
  east edge), against 1.9%.
- ``power``: 134.6 mW on the workload at TT, with each tile counted at the
  11.29 mW of its own run.
- ``drc`` on 221 of the die's 1,102 windows, as the command draws them;
  ``lvs``, ``equiv``, ``gatesim``, ``levels`` and the rest passed.
- ``mutants``: 26 of 30 (control 17 of 20), the bar.

The drop maps (``doc/images/ers_top_ir_VDD.png`` and ``ers_top_ir_VSS.png``,
``make -C flow top-ir-maps``) and the routed picture were drawn from this
build and run. The project's own checks on this build are in
``doc/checks.rst`` (Results).

This build is not the same layout as top-route-5 (36,923 cells against
36,008). Two builds of the top have now passed the whole sign-off, each
with a layout of its own; whether every build of the committed flow
passes is not known.

Third build from a clean clone
------------------------------

A clean clone of commit ff772cd built the top again with ``make -C flow
top-gds top-picture`` at 14 threads (run top-route-9, 80 minutes), in a
build folder of its own that held a copy of the tile's build of run
stop-route-6 and of its sign-off run. It went its own way from the route
stage (32,660 cells and SS setup -44.3 ps there, against 32,628 and -41.8
ps in top-route-7). Its repair stage was the first to delay a gate under
the port skew cap:

::

    port skew: u_bridge.u_mesh_port.u_buffer.head_gate.gate room SS 24.5 ps, FF 21.6 ps, at most 1 delay buffers
    repair: u_bridge.u_mesh_port.u_buffer.head_gate.gate enable at -1.3 ps, 1 delay buffers put ahead of it

The closure took 67 spare hold cells out, kept 30 and swapped 14 to SLVT.
The final stage gave 35,871 cells (5,649 um2, 21.7%), SS setup -2.1 ps and
hold +5.5 ps, FF hold +3.2 ps; the miss is the cluster reply tag input
``cl3_rep_tid[2]`` into ``u_stop3``, through an ECO hold cell and a hold
cell that the closure's own last hold repair put in after its swaps
(``closure_hold_8613743``, ``HB1xp67``).

Its whole sign-off run (14 jobs, not recorded) gave SIGNOFF FAIL, 28
checks passed: ``slack`` failed on setup at SS, -3.27 ps at that one
endpoint. Everything else passed: port skew of ``ring_clk`` 39.7 ps at SS
(``u_bridge.inbound_flit[70]``), hold +3.16 ps at FF, drop 1.67% on VDD
and 1.88% on VSS, 134.6 mW, DRC, LVS, mutants 26 of 30 and ``record``. So
the committed flow does not rebuild a top that signs off every time: the
closure's last hold repair can put a hold cell on a path near setup, which
the closure's swap step, run before it, never sees.
