Eremurus-RS layout and netlist checks
=====================================

The sign-off command judges each level on its own. Three checks of the
project cover what it leaves out: a shift through every scan chain of a final
netlist, timing of the whole block flat across both levels, and the layout
targets of the specification that no sign-off figure states (SLVT share, tile
utilization and aspect, channel widths) together with the clock skew between
the levels. The limits are those of Eremurus-RS specification, Floorplan and
clocking and Timing budgets. A fourth check reads the flow's guard band
over sign-off's zero slack in the final timing reports of both levels
(Guard band, below), and a fifth holds the placed and final databases to
the floorplan and scan targets (Floorplan, below).

Each check takes its inputs as arguments and prints one ``PASS`` or ``FAIL``
line per item, then a count. It exits 1 when an item fails, when an input is
missing, when a tool fails or when a line that it must read cannot be
parsed. Lines that begin with ``figure`` or ``note`` are reported and not
judged. Outputs go to ``/var/cache/ers-build/checks/`` unless ``--out`` names
another folder, and nothing is written into a level's build folder.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - command
     - inputs
   * - scan shift, tile
     - ``python3 scripts/scan_shift.py ers_stop build/ers_stop/6_final.v``
     - the final netlist, or a database (``.odb``), which is written out as
       a netlist first
   * - scan shift, top
     - ``python3 scripts/scan_shift.py ers_top build/ers_top/6_final.v
       --block build/ers_stop/6_final.v``
     - the top's final netlist and the tile's
   * - flat timing
     - ``python3 scripts/flat_timing.py --corner SS --mode func
       --top ers_top build/ers_top/6_final.v build/ers_top/6_final.spef
       constraints/ers_top.sdc --block ers_stop build/ers_stop/6_final.v
       build/ers_stop/6_final.spef constraints/ers_stop.sdc
       build/ers_stop/ers_stop_SS.lib``
     - netlist, SPEF and constraints of each level, and the tile's timing
       view at the corner; run once for each of SS and FF and each of
       ``func`` and ``shift`` (with ``constraints/ers_top_shift.sdc`` for the
       top)
   * - layout, tile
     - ``openroad -python scripts/check_layout.py ers_stop
       build/ers_stop/6_final.odb``
     - the final database, or a DEF with ``--lef``
   * - layout, top
     - ``openroad -python scripts/check_layout.py ers_top
       build/ers_top/6_final.odb``
     - the final database, or a DEF with ``--lef``
   * - floorplan, tile
     - ``openroad -python scripts/check_floorplan.py ers_stop
       build/ers_stop/2_place.odb``
     - a placed or later database, or a DEF; ``--settings`` adds a
       makefile fragment that replaces flow settings
   * - floorplan, top
     - ``openroad -python scripts/check_floorplan.py ers_top
       build/ers_top/2_place.odb``
     - as for the tile; the DEF of a top also needs the tile's LEF by
       ``--lef``

Each check has a script that runs it on its failing cases and exits 1 unless
every case fails the item that it names:

=============================================  ==============================
command                                        cases
=============================================  ==============================
``scripts/scan_shift_bad.sh TILE_DATABASE``    ``tests/cases/scan_shift``
``scripts/flat_timing_bad.sh``                 ``tests/cases/flat_timing``
``scripts/check_layout_bad.sh TILE_DATABASE``  ``tests/cases/layout``
``scripts/check_floorplan_bad.sh``             ``tests/cases/floorplan``
=============================================  ==============================

Scan shift
----------

Each chain is first walked in the netlist, from its scan output back to its
scan input, through buffers and inverters, and every scan flop on the way is
counted. At a hardened block the walk continues on the block's chain of the
same output bit. Where it leaves the block by its scan input, the next scan
cell must be a lockup latch (``DLL``), clocked from the same clock port as the
block with the same polarity, so that it is open while the block's clock is
low.

The netlist is then simulated by Verilator with cell models that Yosys writes
from the kit's Liberty files at SS. Liberty gives the ICG cells no function
that Yosys reads, so the check writes their model itself: a latch that is
open while the clock is low and takes ``ENA`` or ``SE``, and an AND of that
latch with the clock. The flow names some buffers like the nets that they
drive, which Verilator refuses, so every instance is renamed in a copy of
the netlist. The copies are numbered, because the final netlists of both
levels are named ``6_final.v``, and a module that two netlists define is
refused.

The testbench holds ``scan_en`` and ``test_mode`` at 1, drives every clock
port with one 10 ns clock and every other input with 0, and applies a fixed
random pattern at all scan inputs at once. It samples the scan outputs after
each falling edge. A chain of ``L`` flops repeats its input ``L`` cycles
later, inverted when ``L`` is odd, because SDFH has only ``QN``. A lockup
latch is open in the low phase and adds no cycle. The check finds the delay
at which each scan output repeats its input and requires every bit after it
to match.

=================  ============================================================
item               passes when
=================  ============================================================
path ``k``         the walk reaches scan input ``k`` through scan cells and
                   buffers alone, threads chain ``k`` of every block instance
                   once and no other block chain, and finds a lockup latch
                   ahead of each block
chain ``k``        the scan output repeats the input with the polarity of its
                   length, the length is the one expected, and it equals the
                   flops counted on path ``k``
flops on chains    the lengths add up to the number of scan flops in the
                   level, its blocks' included
=================  ============================================================

The tile's flow cuts its flops into as many chains as it has scan inputs, so
each chain of the tile is expected to hold ``ceil(N / 8)`` of its ``N`` scan
flops and the last one the rest. The top threads chain ``k`` of every tile
together with registers of its own, so its chain ``k`` must hold at least
eight times the tile's chain ``k``. ``--length K=N`` sets a chain's length
where a flow cuts its chains otherwise.

The failing cases of the tile are edits of a stitched tile database,
applied by ``scripts/scan_shift_bad.sh`` before the netlist is written. Those
of the top are small netlists that ``tests/cases/scan_shift/make_cases.py``
writes at run time: a tile of two chains of three flops, placed twice in a
top that threads both chains with a flop of its own at each end.

======================  ===========================================  ==========
case                    edit                                         fails
======================  ===========================================  ==========
``stop_open_chain``     the scan input of the 500th flop of chain 3  chain 3
                        is left open
``stop_short_chain``    the 300th and 301st flops of chain 5 are     chain 5
                        bypassed, so the chain keeps its polarity
                        and is two flops short
``top_good``            none                                         nothing
``top_no_lockup``       the second tile's chain 1 is fed by the      path 1
                        first tile's scan output, without a latch
``top_crossed``         the second tile's chains 0 and 1 are         path 0
                        swapped
======================  ===========================================  ==========

The simulation passes both faulty tops, since a shift without delays needs
no lockup latch and the crossed chains are equally long. Only the walk sees
them.

Flat timing
-----------

One run covers one corner and one mode, and each sta session loads that
corner alone. The flat session reads the kit's Liberty files at the corner
and the netlists of both levels, links the top, reads the top's SPEF and the
tile's SPEF once for every tile instance (``read_spef -path``), and then the
top's constraints. The clocks are propagated. ``SIGNOFF_MODE`` is set to the
mode, as the tile's constraints read it, and the top's constraints are named
by mode (``constraints/ers_top.sdc`` for ``func``,
``constraints/ers_top_shift.sdc`` for ``shift``). Two more sessions time each
level alone as its own sign-off does: the tile with its own constraints, and
the top with the tile's timing view. Their slack is printed beside the flat
slack and is not judged here.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
so in ``shift`` the gated registers would go untimed. Where the constraints
hold ``scan_en`` at 1, the check therefore moves that constant from the port
to the scan flops' ``SE`` pins, and the clock gates see a free test enable.

The top's port delays count from the register nearest the mean clock arrival
(``at_mean_arrival``). The sessions of each level alone run first, and the
top's session writes its constraints as it resolved them
(``ers_top_resolved.sdc``, ``write_sdc``), with that register named as
each port delay's reference pin, as the top's hand-off SDC gives it to the
chip. The flat session reads those written constraints, so its port
delays count from the top register that the top's sign-off counts from. An
earlier form read the top's constraints in the flat session itself, where
the mean includes the tiles' registers: on top-route-17 it counted from a
tile register 7.7 ps earlier than the top's at FF, and on top-route-18
from one 9.7 ps later at SS, which moved every port path's slack by that
much against the top's sign-off. Each level's session prints the register
that it counts from and its arrival. report_checks gives one path for each
path group, and the path printed beside a worst slack is the worst of
them.

=================  ============================================================
item               passes when
=================  ============================================================
flat setup         the worst setup slack of the flat session is not negative;
                   the worst path that crosses a tile's pins is printed too
flat hold          the same for hold
parasitics         every driver that has a load is annotated in full, in each
                   session
clocks             every edge-triggered register has a clock arrival, in each
                   session
link skew          every register of the top beside a tile's pins (link
                   stages, the bridge and the reset pipeline) is clocked within
                   5% of its clock's period of the mean arrival at that tile's
                   registers, 47 ps in ``func``
=================  ============================================================

OpenSTA reads a SPEF node such as ``scan_en_tree_0_446:104`` as a pin of an
instance of that name, where there is one, and the net then loses its
parasitics (Warning 1652). The flows therefore name nets apart from
instances, and the parasitics item reports any driver left without them.

The tile's port budgets are counted from the mean clock arrival at its
registers, and they leave the top about 90 ps for skew and detours on each
link. The link-skew limit of 5% of the period takes about half of that.
Static tile pins (``scan_en``, ``scan_in``, ``scan_out``, ``stop_id``,
``test_mode``) are left out, and so are the clock pins and clock ports, which
reach every register. The worst offset of each level's port registers from
the level's mean is printed as a figure, with the pin or port beside it,
since sign-off judges it at each level.

The failing case is written at run time by
``tests/cases/flat_timing/make_cases.py``, because netlists, parasitics and
views are not committed. It is a small tile of four cells placed twice in a
small top, with a link register between the copies. In the case ``good`` the
tile's view is written from the netlist that the top holds, and every item
passes. In the case ``stale_view`` the view is written before six delay cells
went into the tile's clock tree. Each level then passes alone, while flat
hold fails by 492 ps at SS and 241 ps at FF and link skew fails at both
tiles.

Floorplan
---------

The floorplan check holds a database and the flow's settings, as make
gives them, to the floorplan and scan targets of Eremurus-RS
specification, Floorplan and clocking. CI runs it on the placed tile. The
top's flow runs it on the placed top before the scan stage, which stops on
a failure, and ``make signoff`` runs it on the placed and the final top
(``make -C flow top-floorplan-check``, reports ``2_place_floorplan.txt`` and
``6_final_floorplan.txt`` in the top's build folder).

==============  =====  ==========================================================
item            level  passes when
==============  =====  ==========================================================
outline         both   the outline is whole sites wide and an even number of
                       rows high
utilization     tile   the setting is 52% within 2 points, and the logic cells
                       fill at most 66% of the core
aspect          tile   the setting and the outline are 1.5:1 within 0.1
pin sides       both   tile: ring ports west and east on M4 (east-bound in the
                       north half), cluster ports south and the clock, reset,
                       stop ID and scan pins north on M5, the clock at mid-edge;
                       top: each cluster's ports on the edge beside its stop
                       (stops 0 to 3 south, 4 to 7 north), mesh and
                       configuration ports east, the fabric bus, clocks, resets
                       and test ports at mid-height west (fabric out east)
partner pins    both   each ring output faces its partner input at the same
                       height, across the tile and across each vertical channel
routing layers  both   the signal and clock layer settings, the pins and every
                       routed net stay within M5 (tile) or M7 (top), and the
                       tile has no strap above M5
macros          top    stops 0 to 3 unmirrored west to east, 4 to 7 mirrored
                       about the x axis east to west, fixed, on the site and
                       even-row grid, each row level
channels        top    the settings equal the plan's (186 sites between tiles,
                       44 rows between the rows, 22-row strips, 223 and 834
                       sites at the ends) and the layout equals the settings
keep-outs       top    no row and no placed cell within the halo of a stop
straps          top    M6 and M7 straps take at most 25% of the tracks over a
                       stop and none lies in a fabric band
regions         top    every member of a region lies inside it
utilization     top    the top's own logic cells fill at most 40% of its rows
scan chains     both   8 chains (tile) or 9 (top) run from ``scan_in`` to
                       ``scan_out`` through scan flops, buffers, lockup latches
                       and the stops, and every scan flop lies on one; chains
                       not yet stitched pass on a placed database
==============  =====  ==========================================================

Layout
------

The layout check reads a level's final database in OpenROAD. Logic cells are
the kit's standard cells other than fill, decap and taps.

=============  ==========  ====================================================
item           level       passes when
=============  ==========  ====================================================
slvt           both        at most 32% of the level's own logic cells are SLVT
utilization    tile        the logic cells fill 50% to 66% of the core
aspect         tile        the outline is 1.5:1 within 0.1
channels       top         every gap between two tiles that face each other,
                           across a vertical channel or the horizontal one,
                           is wider than 0 and at most 12 um
=============  ==========  ====================================================

The tile's outline is sized for 52% of the scan netlist's cell area, and
repair and the clock tree add cells later. The utilization band therefore
reaches from just below the planned 52% up to 66%, the ceiling that the
floorplan check gives the placed tile. The top's utilization of its own rows
is printed as a figure, since the specification gives it no target.

The failing cases are edits, applied by ``scripts/check_layout_bad.sh`` to a
tile database or to the good top of the floorplan check's cases.

======================  =================================================  ============
case                    edit                                               fails
======================  =================================================  ============
``stop_slvt_heavy``     every third LVT logic cell swapped for its SLVT    slvt
                        twin
``stop_crowded``        the core loses its top quarter                     utilization
``stop_square``         the outline cut to a square                        aspect
``top_wide_channel``    stops 2 and 3 moved 2.052 um east, which widens    channels
                        the channel west of stop 2 to 12.096 um
======================  =================================================  ============

Guard band
----------

The flow closes each level to a guard band over sign-off's zero slack:
setup at least +10 ps and hold at least +5 ps, in ``func`` and ``shift``,
at SS and FF. The band is judged on the level's final timing reports
(``make timing-reports``, ``flow/reports/timing.tcl``), which time one
corner in one mode a session, as sign-off does. Each session then counts
the port delays from the register nearest that corner's mean clock
arrival. The flow's own stage reports load SS and FF together, and their
port reference is one register for both corners: on top-route-19 it sat
3.2 ps before the mean at FF, so those reports read input hold at FF
harsher than sign-off and are not the measure of the band.

``python3 scripts/guard_band.py build/reports`` reads the summary lines of
``ers_stop`` and ``ers_top`` at SS and FF in both modes and fails on any
path group whose setup or hold slack is under the band, on a missing report
or group, and on a summary line that it cannot read. A group without a path
is listed and passes. ``make signoff`` runs it after the reports.

``scripts/guard_band_bad.sh`` runs it on the written cases of
``tests/cases/guard_band``:

==================  ===========================================  ============
case                content                                      fails
==================  ===========================================  ============
``good``            every group at or over the band              passes
``hold_short``      input-to-register hold +4.9 ps               hold
``setup_short``     register-to-register setup +9.5 ps           setup
``other_group``     setup -3.0 ps in a clock's own group         setup
``missing_group``   no clock-gating line                         missing group
``unread_line``     a slack written without its space            unread line
``good`` at FF      no report at that corner                     missing report
==================  ===========================================  ============

Results
-------

The figures come from both levels built from an empty build folder on a
new machine: the tile by the flow of commit 22c7a52 (run stop-route-6,
with the cells and figures of run stop-route-5), the top by the flow of
commit 5dc85a0 through its repair stage and of commit 34baadc from its
closure stage on (run top-route-8), with the checks of commit 34baadc,
each run once on those final databases, netlists and SPEF. The figures of
earlier builds stand in the history of this file.

Scan shift of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's final passed alone, with seven chains of 1,101 flops and one of
1,095 (8,802 of 8,802 scan flops, 17 items). On the top every chain passed
both the walk and the simulation (19 items), and all 78,389 scan flops
were shifted. Each ring chain threads the
same-numbered chain of all eight tiles, each behind a lockup latch on
``ring_clk``.

=====  ======  ==========  =============  ===========  =======
chain  flops   top's own   tiles' chains  scan_out     verdict
=====  ======  ==========  =============  ===========  =======
0      9,697   889         8 x 1,101      inverted     PASS
1      9,697   889         8 x 1,101      inverted     PASS
2      9,694   886         8 x 1,101      true         PASS
3      9,700   892         8 x 1,101      true         PASS
4      9,696   888         8 x 1,101      true         PASS
5      9,697   889         8 x 1,101      inverted     PASS
6      9,694   886         8 x 1,101      true         PASS
7      9,648   888         8 x 1,095      true         PASS
8      866     866         none           true         PASS
=====  ======  ==========  =============  ===========  =======

The check does not judge what the stitching does to the logic. The clock-leaf
reordering of this build gave one fabric register's logic another register's
output, which the workload run on the final netlist found as a wrong
``fbus_out`` after the fabric reset, and which commit 2d10a1e fixes. Shifting
is not affected by it.

Flat timing of the block
~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps. The flow's figures are the last lines of each level's
``6_final.log``, timed in one session with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 17 17

   * - run
     - flat, setup / hold
     - top alone
     - tile alone
     - flow, top
     - flow, tile
   * - SS func
     - -17.3 / -8.6
     - 4.4 / 5.3
     - 2.9 / 0.9
     - 4.1 / 5.3
     - 5.2 / 6.2
   * - FF func
     - 186.7 / -13.1
     - 183.1 / 3.0
     - 125.3 / 2.2
     - 182.9 / 3.0
     - 120.9 / 4.9
   * - SS shift
     - 4,621.2 / -8.6
     - 4,621.2 / 5.3
     - 4,579.8 / 8.3
     - not reported
     - not reported
   * - FF shift
     - 4,732.1 / -11.3
     - 4,732.1 / -9.2
     - 4,654.0 / 4.8
     - not reported
     - not reported

Every driver with a load was annotated in every session, the tile's SPEF
read under each of the eight instances, and every register was clocked
(78,389 flat, 7,981 in the top alone, 8,802 in the tile). In ``func`` the
tile alone gives the figures of its sign-off. At SS in ``func`` the flat
session's port delays on ``ring_clk`` count from a register clocked at
750.9 ps, the top's own from one at 750.0 ps.

The flat session finds misses that neither level shows alone:

- Setup at SS in ``func``: ``cl3_rep_tid[1]`` through the top into the
  combine table's payload clock gates
  (``u_stop3/combine_table.g_entry[20].payload_gate.gate/ENA``), -17.3 ps,
  113 endpoints and -862.4 ps in all. The top alone meets setup at those
  pins (+4.4 ps), and the tile alone reads +2.9 ps.
- Hold at SS: the stops' link outputs into the top's link stages
  (``u_stop6/wb_out_flit[131]`` to
  ``g_upper[6].u_cw_link.out_flit[131]``), -8.6 ps in ``func`` (117
  endpoints) and in ``shift`` (102 endpoints).
- Hold at FF: ``cl5_rep_tid[3]`` into
  ``u_stop5/combine_table.g_entry[16].data_valid_q``, -13.1 ps in ``func``
  (557 endpoints) and -11.3 ps in ``shift`` (339 endpoints).
- Link skew at FF in ``func``: the link stage register ``eb_in_flit[914]``
  is clocked -52.8 ps from the mean of ``u_stop2``'s registers, and
  ``eb_in_flit[462]`` -48.0 ps from ``u_stop5``'s, against 47.2 ps.

The top alone in ``shift`` at FF reads -9.2 ps (215 endpoints), where
sign-off's ``shift`` run reads +3.05 ps. In that session the port delays on
``ring_clk`` count from a register clocked at 456.6 ps, where the ``func``
session's lies at 473.0 ps; the difference has not been traced further.

Part of the difference at the cluster reply pins was traced on one path.
The tile's SS view gives ``cl_rep_tid[1]`` a setup of 121.3 ps (rising).
The flat session, on the top of commit 5c428fd, times the same path inside
the tile as 203 ps from the pin to the clock gate's enable and 76 ps of gate
setup, less 150 ps of early clock from the tile's clock pin to the gate,
129 ps in all. A session of the tile alone (``sta`` on its final netlist,
SPEF and constraints) puts that gate's clock 144 ps after the clock pin
early and 166 ps late. The view's figure implies 158 ps of clock, nearer
the late arrival than the early one that a setup check takes, which makes
the view about 10 ps kinder. The views are written without a driving cell
on the clock, which may account for the rest of that gap. The rest of the
difference, and the link outputs' hold, have not been traced.

Apart from the two misses above, link skew passed at every stop: at SS
the registers of the top beside a tile lie from -41.7 ps (stop 2,
``eb_in_flit[914]``) to +35.2 ps (stop 0, ``u_west_ccw_link.in_credit``)
from that tile's mean, and at FF up to +15.2 ps, against 47.2 ps. The
port registers of each tile lie within +38.9 ps (SS) and +31.4 ps (FF) of
their tile's mean, and the top's worst port register is +33.0 ps at SS
(``mesh_out_flit[52]``, under the mesh port's output gate, which the
closure clocks one delay buffer later) and +29.1 ps at FF
(``fbus_out[1]``) from the top's mean.

Layout of both levels
~~~~~~~~~~~~~~~~~~~~~

=============  ===========================================  =======
item           figures                                      verdict
=============  ===========================================  =======
slvt ers_top   130 of 36,947 cells (0.4%)                   PASS
channels       7 channels of 10.044 and 11.880 um           PASS
utilization    21.9% of the rows outside the tiles, 5,709   figure
               um2 of cells
slvt ers_stop  2,201 of 32,734 cells (6.7%)                 PASS
utilization    60.1% of the tile's core, 5,868 um2          PASS
aspect         121.284 x 81.000 um, 1.497:1                 PASS
=============  ===========================================  =======

Both levels' rows come from the finals of runs stop-route-6 and
top-route-8.

Faults of the checks
~~~~~~~~~~~~~~~~~~~~

Three faults of the checks showed only on the top, and are fixed in commits
f6fa08e and 081c6c5.

- The scan shift check named its renamed copy of each netlist after the
  file, and both final netlists are ``6_final.v``, so the tile's copy
  replaced the top's and Verilator stopped with ``Cannot find file
  containing module: 'ers_top'``.
- Flat timing printed the first path of report_checks beside the worst
  slack. The top has three path groups, and the first was the reset's
  ``set_max_delay`` at +623.3 ps while the worst slack was -87.4 ps. The
  path is now the worst of all groups, and a path that disagrees with the
  worst slack fails the check.
- The clock ports and the tiles' clock pins were taken as port pins, so the
  figures of the port registers covered every register (+117.0 ps for the
  top at SS, against +112.4 ps at its real worst port).

The walk of each chain was added for the top, because the simulation passes
a missing lockup latch or crossed tile chains.

Run times
~~~~~~~~~

Runs were made with three threads on a machine that carried other jobs.

==========================  ===============  ===========  ======================
check                       wall time        peak memory  notes
==========================  ===============  ===========  ======================
scan shift, top             10 min and 14    3.5 GB       two runs, of which
                            min                           Verilator's build
                                                          took 584 and 816 s
flat timing, each run       6 min 12 s to    5.4 to 5.7   three sta sessions at
                            7 min 0 s        GB           once, one thread each
scan shift, tile            97 s             0.76 GB
layout, top                 4.8 s            0.66 GB
layout, tile                2.7 s            0.29 GB
==========================  ===============  ===========  ======================

Drop maps
~~~~~~~~~

The drop maps of the top (``make -C flow top-ir-maps``, which runs
``scripts/ir_map.py`` on sign-off's ``ir/NET.voltage.csv``) come from the
sign-off run ``ers_top`` of the top built by the flow of commit 94e0166:
``doc/images/ers_top_ir_VDD.png`` (worst 11.62 mV at 11.2 x 83.2 um, the
west end region) and ``ers_top_ir_VSS.png`` (13.00 mV at 572.0 x 78.6 um,
the east edge), each against the 1.9% limit (13.3 mV). The top of commit
5c428fd, on the grid before the change, read 27.52 and 30.53 mV.
