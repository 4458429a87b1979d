Hand-off views
==============

``make handoff`` builds the views of both levels that chip integration
takes, from each level's final database, into ``build/handoff/ers_stop/``
and ``build/handoff/ers_top/``, and reads each view back with the tool that
integration uses. A read that fails stops the target. Run handoff-1 built
them from copies of the final results of stop-route-6 (tile) and top-route-8
(top), named by ``HANDOFF_STOP_DIR``, ``HANDOFF_TOP_DIR`` and
``HANDOFF_OUT``, with the tile's constraints of commit 5b211df, which that
tile was built with (``HANDOFF_STOP_SDC``). The scripts are in
``flow/handoff/`` and the rules in ``flow/handoff.mk``.

Views
-----

================================  =============================================================
view (``NAME`` is the level)      how it is made
================================  =============================================================
``NAME.odb``, ``NAME.gds``        copies of ``6_final.odb`` and ``6_final.gds``
``NAME.lef``                      ``write_abstract_lef -bloat_occupied_layers`` on the final
                                  database, at the top after its supply pins are set at the bumps
``NAME_SS.lib``, TT, FF           ``write_timing_model`` in ``func``, one session a corner, with
                                  the clocks propagated, the final extraction and no input drive
``NAME.v``, ``NAME.pg.v``         ``write_verilog`` without and with supply pins, taps and fill
                                  left out
``NAME_SS.spef``, TT, FF          copies of the flow's extraction ``6_final.spef``
``NAME_func.sdc``, ``_shift``     ``write_sdc`` after the mode's constraints are read on the
                                  routed design, with its extraction at SS, TT and FF
================================  =============================================================

The kit's extraction rules hold one process corner, so sign-off's
extraction of each corner and the flow's are the same, and on both levels
of this run the files differ only in their date line. The hand-off copies the
flow's, which the final stage writes in the same session as the database.
The three SPEF files of a level are that one extraction under each corner's
name.

The timing views are written as the tile's own views
(``flow/stop/views.tcl``), but in ``func``. The stop's SDC leaves out its
driving cells for a timing view. The top's SDC has no such switch, so its
``set_driving_cell`` is set aside while it is read. The top's views time
its eight tiles by the tile's views that it was closed with
(``ers_stop_CORNER.lib`` of the tile's flow). The tile's hand-off views
differ from those flow views only by the setup and hold arcs of
``scan_en``, which ``func`` holds at 0.

The hand-off SDC keeps no ``source`` of the sign-off helper. The helper's
``at_mean_arrival`` picks its reference register while the constraints are
read, and ``write_sdc`` names that register in every port delay. Because
``write_sdc`` states no units, ``set_units -time ps -capacitance fF`` is put
first. ``flow/handoff/check_sdc.tcl`` then fails the target on a
``source`` command, an absolute path or an environment variable. With the
three corners loaded, the helper picks one register nearest the mean arrival
at every corner, where sign-off picks one for each corner alone (Timing on
the views, below).

Abstracts
---------

The tile's LEF is byte for byte the flow's own view, since it is the same
command on the same database. Its signal pins are on M4 (652, the ring
ports on the west and east edges) and M5 (422), and VDD and VSS are on the
M5 straps and on the ends of the M1 and M2 rails at the edges. Obstructions
cover the outline on M1 to M5 and on the threshold implant layers.

``write_abstract_lef`` alone gives the top the grid's own supply pins, which
are every M9 strap of each net over the whole height (57 for VDD, 56 for
VSS) and the strap and rail ends at the die edge on M1, M2, M6 and M8. The
hand-off replaces these, in its session only, by one port a bump, made of
the bump's own M9 strap and the M8 strap of its net nearest the bump, each
cut to the 16 um pad. That gives 24 ports each for VDD and VSS, on M8 and M9. The M9 centres
of all 48 ports are the middle feed points that the grid writes for
sign-off (``power_sources.toml``). The top's signal pins are all on M4
(1,009) and M5 (3,200), on the die edges, where its pin placement puts
them. None is on M6 or M7. Obstructions cover the outline on M1 to M9.

Reading back
------------

=========  =========================  ==========================================================
level      tool and views             what the read-back printed
=========  =========================  ==========================================================
ers_stop   OpenROAD ``read_lef``      121.284 x 81.000 um, 1,074 signal pins (M4 652, M5 422)
                                      with 326 on the west edge, 326 east, 22 north and 400
                                      south, VDD and VSS one port each on M1, M2 and M5,
                                      obstructions on M1 to M5
ers_stop   OpenROAD ``read_liberty``  at each corner 1,076 pins as in the LEF, clock
                                      ``ring_clk``, 1,630 arc sets (565 setup, 565 hold, 498
                                      clock-to-output, 2 clock tree paths) with 3,260 arcs
ers_stop   Yosys ``read_verilog``,    1,074 port bits and 32,734 cells, 1,076 port bits with
           ``hierarchy -check``       supplies, every cell type defined
ers_stop   OpenSTA ``read_verilog``,  32,734 cells linked without black boxes, every driver
           ``read_spef``,             with a load annotated at each corner and 465 without a
           ``read_sdc``               load (the tree's dummy loads, unread inputs) not,
                                      ``func`` with its clock at 943 ps and ``check_setup``
                                      clean, ``shift`` with its clock at 10,000 ps and 12,324
                                      unconstrained endpoints
ers_top    OpenROAD ``read_lef``      572.346 x 185.760 um, 4,209 signal pins (M4 1,009, M5
                                      3,200) with 312 on the west edge, 697 east, 1,600 north
                                      and 1,600 south, VDD and VSS 24 ports each on M8 and M9,
                                      obstructions on M1 to M9
ers_top    OpenROAD ``read_liberty``  at each corner 4,211 pins as in the LEF, clocks
                                      ``ring_clk`` and ``fabric_clk``, 6,442 arc sets (2,316
                                      setup, 2,314 hold, 1,808 clock-to-output, 4 clock tree
                                      paths) with 12,884 arcs
ers_top    Yosys, with the tile's     4,209 port bits (4,211 with supplies), 36,947 cells and
           netlists                   8 tiles, 298,819 cells in all, every cell type defined
ers_top    OpenSTA, with the tile's   36,955 instances linked, SPEF as for the tile with 414
           hand-off Liberty           drivers without a load, ``func`` with clocks at 943 and
                                      833 ps and ``check_setup`` clean, ``shift`` with both
                                      clocks at 10,000 ps and 10,261 unconstrained endpoints
=========  =========================  ==========================================================

The Liberty of both levels gives VDD and VSS as plain inputs, since
``write_timing_model`` writes no ``pg_pin``. Yosys reads no ``pg_pin`` from
the kit's Liberty either, so for the netlists with supplies the read-back
gives every kit cell a VDD and a VSS port before ``hierarchy -check``.

The unconstrained endpoints of ``shift`` are the registers behind clock
gates. The kit's ICG arcs carry ``when : "(ENA) + (!ENA * SE)"``, so OpenSTA
passes no clock through a gate whose SE is held at 1, and the kit's Liberty
leaves those registers untimed. Sign-off times them. The shift SDC is read
and checked, but its timing below covers the ungated registers only, and
its reference register is the one nearest the mean of those.

Timing on the views
-------------------

Worst slack as OpenSTA reads the hand-off netlist, SPEF, Liberty and SDC
(ps), against the sign-off runs of the same builds:

==========  =====  =========  ================  ================  ================
level       mode   reading    SS setup / hold   TT setup / hold   FF setup / hold
==========  =====  =========  ================  ================  ================
ers_stop    func   hand-off   +0.10 / +4.13     +104.28 / +6.35   +126.91 / +3.24
ers_stop    func   sign-off   +2.86 / +0.92     +108.98 / +4.51   +125.30 / +2.18
ers_top     func   hand-off   +4.23 / +5.27     +121.72 / +4.23   +183.04 / +3.05
ers_top     func   sign-off   +2.72 / +5.27     +121.01 / +4.23   +182.84 / +3.05
ers_stop    shift  hand-off   +9068 / +33.21    +9220 / +18.48    +9298 / +7.65
ers_top     shift  hand-off   +4674 / +8.59     +4734 / +11.37    +4765 / +5.34
==========  =====  =========  ================  ================  ================

The worst setup path of the tile at SS ends at ``cl_inj_ready`` in both
readings. Its output delay counts from the reference register's clock, which
is ``wb_in_credit`` in the hand-off SDC and an eject queue register in
sign-off's SS session, so the hand-off reads 2.8 ps less. The tile's worst
hold at SS, from the reply inputs into ``combine_table.entry_data[1022]``,
moves for the same reason, 3.2 ps the other way. At the top the
difference is 1.5 ps the other way, at ``cl3_rep_valid`` into ``u_stop3``.
The top's hold equals sign-off's at every corner. Shift is not compared, for
the clock gates above.

Time
----

On the shared machine at a load of about 26, with 4 threads a session:

==========================  ============  ============
step                        ers_stop      ers_top
==========================  ============  ============
database, GDS, SPEF copies  under 1 s     under 1 s
LEF                         3 s           8 s
netlists                    2 s           7 s
Liberty SS, TT, FF          29, 27, 27 s  31, 35, 32 s
SDC func, shift             63, 55 s      55, 48 s
read LEF and Liberty        under 1 s     1 s
read netlists               11 s          17 s
read func, shift            55, 49 s      43, 43 s
all                         5 min 22 s    5 min 20 s
==========================  ============  ============

Failing inputs
--------------

Each read-back was run once on a damaged copy of one tile view, the others
unchanged, and failed:

========================================  ===================================================
input                                     result
========================================  ===================================================
LEF without the pin ``scan_en``           ``ers_stop_SS.lib and ers_stop.lef differ in
                                          their pins ... 1 not in the LEF (scan_en)``
LEF cut after 100 kB                      ``[ERROR ODB-0292] LEF data ... is discarded due
                                          to errors``
TT Liberty cut after 400 kB               ``[ERROR STA-0164] ... line 12958, syntax error``
netlist naming a cell ``SDFHx9``          ``ERROR: Module `\SDFHx9_ASAP7_75t_L' ... is not
                                          part of the design.``
func SDC with a port that does not exist  ``Warning 366: ... port 'cl_no_such_port' not
                                          found``, failed as a warning
TT SPEF with one net renamed              ``Warning 1645: ... no name map entry for
                                          999999999``, failed as a warning
the tile's SDC as the project keeps it    ``check_sdc.tcl`` printed ``ers_stop.sdc holds a
                                          source command: source /opt/signoff/sdc.tcl``
========================================  ===================================================

Through make, the TT Liberty cut short stopped
``logs/read_views.pass`` with ``Error 1``.

Not read or not checked
-----------------------

- The database and GDS are copies and are not opened by a tool.
- The netlist with supplies is read by Yosys only, not by OpenSTA.
- The top's own Liberty and LEF are read, but no design instantiates them.
- The hand-off SDC is read against the netlist, and its timing in
  ``shift`` leaves the gated registers out (above).
- The target was not run on ``build/ers_stop`` and ``build/ers_top``
  themselves, only on the copies. It reaches the final databases through
  the flow's own rules, so a level whose inputs changed is rebuilt first.

Run handoff-2
-------------

``make -C flow handoff-stop`` and ``handoff-top`` (4 threads a session)
built the views again from the signed-off builds of stop-route-11 and
top-route-14, each level in its own call, and every read-back passed. The
lines that the read-back sessions printed:

::

    lef: ers_top, 572.346 x 185.760 um, 4209 signal pins (M4 1009, M5 3200), by side (east 697, north 1600, south 1600, west 312)
    lef: supply pin VDD, 24 ports on M8, M9
    liberty SS: ers_top_SS, 4211 pins as in the LEF, supply pins VSS (input), VDD (input), clocks fabric_clk, ring_clk, 6442 arc sets (...), 12884 arcs
    netlist plain: ers_top, ers_stop with 1074 port bits, 33391 cells and 0 blocks, ers_top with 4209 port bits, 34729 cells and 8 blocks, 301857 cells in all, every cell type defined
    constraints: ers_top_func.sdc sources nothing and names no path or environment variable
    timing func SS: setup 18.71 ps, hold 5.22 ps
    timing func FF: setup 178.31 ps, hold 0.45 ps
    constraints shift: check_setup Warning: There are 10261 unconstrained endpoints.
    lef: ers_stop, 121.284 x 81.000 um, 1074 signal pins (M4 652, M5 422), by side (east 326, north 22, south 400, west 326)
    timing func SS: setup 16.85 ps, hold 25.23 ps

The hand-off SDC timed from the netlists and SPEF reads the top's setup
and hold as sign-off does at FF (+0.45 ps) and within 5 ps at SS, where the
hand-off SDC's reference registers are those picked with all three corners
loaded. In ``shift`` the 10,261 unconstrained endpoints are the registers
behind clock gates, which OpenSTA leaves untimed while the gate's SE input
is held at 1, as in run handoff-1. The failing inputs above were not run
again on these views.

Run handoff-3
-------------

``make -C flow handoff`` (one thread a session), with the level folders
named by ``HANDOFF_STOP_DIR`` and ``HANDOFF_TOP_DIR`` so that no flow rule
could run, built the views again from the signed-off builds of
stop-route-11 and top-route-17, and every read-back passed. The lines that
the read-back sessions printed, the top's first:

::

    lef: ers_top, 572.346 x 185.760 um, 4209 signal pins (M4 1009, M5 3200), by side (east 697, north 1600, south 1600, west 312)
    lef: supply pin VDD, 24 ports on M8, M9
    lef: obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
    timing view: 4630 checks measured under the derates, the largest raised by 34.4 ps (setup at cfg_req_write)
    liberty SS: ers_top_SS, 4211 pins as in the LEF, supply pins VSS (input), VDD (input), clocks fabric_clk, ring_clk, 6442 arc sets (...), 12884 arcs
    netlist plain: ers_top, ers_stop with 1074 port bits, 33391 cells and 0 blocks, ers_top with 4209 port bits, 38315 cells and 8 blocks, 305443 cells in all, every cell type defined
    constraints func: clocks ring_clk 943 ps, fabric_clk 833 ps, 2401 inputs and 1808 outputs
    timing func SS: setup 4.19 ps, hold 17.11 ps
    timing func TT: setup 124.66 ps, hold 13.95 ps
    timing func FF: setup 181.28 ps, hold 6.51 ps
    timing shift SS: setup 4643.49 ps, hold 24.79 ps
    timing shift FF: setup 4750.96 ps, hold 4.62 ps
    lef: ers_stop, 121.284 x 81.000 um, 1074 signal pins (M4 652, M5 422), by side (east 326, north 22, south 400, west 326)
    timing func SS: setup 16.85 ps, hold 25.23 ps
    timing func FF: setup 95.70 ps, hold 7.10 ps
    timing shift FF: setup 9152.70 ps, hold 13.36 ps

The hand-off SDC timed from the netlists and SPEF reads the top as its
flow's final report does (setup +4.19 ps at SS, hold +6.51 ps at FF in
``func``), and hold at FF in ``shift`` +4.62 ps, under the guard band of
5 ps that the flow aims at. The 10,261 unconstrained endpoints in
``shift`` are the registers behind clock gates, which OpenSTA leaves
untimed while the gate's SE input is held at 1, as in the earlier runs.

Run handoff-4
-------------

``make -C flow handoff`` with ``HANDOFF_STOP_DIR`` and ``HANDOFF_TOP_DIR``
set to the build folder of run clean-1 built the views of the tile
(stop-route-11 rebuilt) and of top-route-19, and every read-back passed.
The lines that differ from run handoff-3:

::

    netlist plain: ers_top, ers_stop with 1074 port bits, 33391 cells and 0 blocks, ers_top with 4209 port bits, 40218 cells and 8 blocks, 307346 cells in all, every cell type defined
    timing view: 4630 checks measured under the derates, the largest raised by 33.9 ps (setup at cfg_req_addr[6])
    timing func SS: setup 10.05 ps, hold 16.00 ps
    timing func TT: setup 125.42 ps, hold 18.09 ps
    timing func FF: setup 187.75 ps, hold 4.40 ps
    timing shift SS: setup 4645.15 ps, hold 15.65 ps
    timing shift TT: setup 4723.29 ps, hold 14.48 ps
    timing shift FF: setup 4756.09 ps, hold -1.32 ps

The tile's lines are those of handoff-3, as its files are. The read-back
session loads three corners at once, as the flow's final report does, and
reads the top as that report does in ``func`` (setup +10.05 ps at SS, hold
+4.40 ps at FF). In ``shift`` it reads hold -1.32 ps at FF, where sign-off,
one corner a session, reads +7.05 ps and the timing report of run reports-4
+0.1 ps. A chip that times the block by its hand-off SDC in ``shift`` at FF
with all corners loaded would see that miss. It is listed as open.

Run handoff-5
-------------

``make -C flow handoff`` with ``HANDOFF_STOP_DIR`` and ``HANDOFF_TOP_DIR``
set to folders of links to the final files of stop-route-15 and
top-route-24 (the levels with the five RTL repairs, both SIGNOFF PASS)
built the views of both levels at commit 7fa1374, and every read-back
passed::

    netlist plain: ers_top, ers_stop with 1074 port bits, 33439 cells and 0 blocks, ers_top with 4209 port bits, 39768 cells and 8 blocks, 307280 cells in all, every cell type defined
    lef: ers_top, 572.346 x 185.760 um, 4209 signal pins (M4 1009, M5 3200), by side (east 697, north 1600, south 1600, west 312)
    timing func SS: setup 8.00 ps, hold 20.18 ps
    timing func TT: setup 117.84 ps, hold 18.30 ps
    timing func FF: setup 180.77 ps, hold 5.40 ps
    timing shift SS: setup 3958.39 ps, hold 20.18 ps
    timing shift TT: setup 4686.01 ps, hold 18.30 ps
    timing shift FF: setup 4726.92 ps, hold 5.40 ps

The tile's read-back gave setup +12.50 ps at SS and hold +7.62 ps at FF in
``func``, and hold +13.70 ps at FF in ``shift``. The top's read-back in
``shift`` at FF, with the three corners loaded, now gives hold +5.40 ps,
the figure of ``func``, where handoff-4 read -1.32 ps.
