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
