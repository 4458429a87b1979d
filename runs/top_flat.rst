Hold across the levels
======================

Flat timing of the signed-off build top-route-14 failed hold in every
corner and mode (-8.7 ps at SS in ``func``, -5.4 ps at SS in ``shift``,
-2.8 ps at FF in both), although the top's sign-off, which times each stop
by its timing view, read hold +0.45 ps at FF and +5.2 ps at SS. This record
traces the difference to the views, and gives the two fixes: a flat hold
stage at the end of the top's flow, and views whose checks carry the
derates.

The views against flat timing
-----------------------------

The worst flat path at SS runs from the port ``cl0_rep_valid`` through the
top's port buffer into ``u_stop0/combine_table.reply_taken``. A session of
the top with the stop's views (``sta``, the top's final netlist and SPEF,
``SIGNOFF_MODE=func``) and the flat session read it so::

    top with views:  u_stop0/ring_clk at 532.4 ps, slew 34.1 ps
                     library hold time 174.5 ps (the view's check)
                     data at u_stop0/cl_rep_valid 732.2 ps   slack +17.3 ps
    flat:            reply_taken/CLK at 818.7 ps, hold 4.0 ps
                     data at reply_taken/D 822.0 ps          slack  -8.7 ps

The view read the pin 26.0 ps kinder than flat timing. Three sessions of the
routed stop at SS (run stop-route-11's database and SPEF) found the parts:

- ``write_timing_model`` leaves the session's derates out. Views written
  with the constraints' 0.95 and 1.05 and with all derates at 1.0 were the
  same file. At the top a derate applies to a view's delay arcs, but not to
  its setup and hold checks, so every check of an input missed 5% of the
  stop's clock insertion of about 270 ps.
- The view takes an ideal edge at ``ring_clk``. The top's tap drives the pin
  with 34.1 ps of slew at SS, which delays the stop's first buffer; with that
  slew set on the port, every check came out 10.0 ps later
  (``cl_rep_valid`` hold 148.5 to 158.4 ps).
- A view has one delay table for each output, which serves the early and the
  late path alike. At FF, ``u_stop7/wb_out_flit[22]`` reached the link-stage
  register ``eb_in_flit[1142]`` 7.8 ps later in the top's session than in
  the flat one (495.3 against 487.5 ps), which left hold +5.0 ps against
  -2.8 ps flat.

The first two are fixed in the views below. The third cannot be written in a
Liberty view that serves both checks, so the top's flow ends with a flat
hold stage.

Flat hold stage (run top-route-16)
----------------------------------

``flow/top/flat.tcl`` runs after the closure, on its routed database and
extracted SPEF. ``scripts/flat_needs.py`` first reads the top's netlist and
SPEF with the stop's final netlist and SPEF under each instance in four
``sta`` sessions (SS and FF, ``func`` and ``shift``), and lists the hold and
setup slack of every stop input at the stop's own loads and of every
register input of the top. Each pin short of the target at either corner
gets hold cells on the top's side, the least of HB1xp67 to HB4xp67 whose
delay covers the shortfall at each corner; each round measures what the
cells gave in the top's own session, and a cell that takes the pin's setup
below the floor, in the top's session or flat, comes out again. The new
cells' nets get guides and every net is routed again in detail.

Run top-route-16 applied the stage (commit 17353b7, target 5 ps, setup floor
10 ps) to the closure database of top-route-14::

    flat needs SS func: 253 pins under 5.0 ps, worst -8.7 ps
    flat needs FF func: 1430 pins under 5.0 ps, worst -2.8 ps
    flat: 1540 pins short of 5 ps of hold across the levels
    flat: round 1, 1540 hold cells kept, 0 taken out for setup
    flat: round 2, 41 hold cells kept, 0 taken out for setup
    flat: 1581 hold cells, 2864 nets edited
    detailed route: 0 violations

=================================  ====================  ====================
item                               top-route-14          top-route-16
=================================  ====================  ====================
flat hold SS func / shift          -8.7 / -5.4 ps        +5.0 / +5.0 ps
flat hold FF func / shift          -2.8 / -2.8 ps        +0.0 / +0.9 ps
flat setup SS func                 +8.8 ps               +8.3 ps
link skew at SS (limit 47.2 ps)    50.7 ps, u_stop6      51.0 ps, u_stop6
final stage setup SS               +18.7 ps              +9.9 ps
final stage hold SS / FF           +5.2 / +0.4 ps        +16.0 / +2.2 ps
sign-off setup (SS)                +14.0 ps              +11.7 ps
sign-off hold (FF)                 +0.45 ps              +2.2 ps
sign-off clock slew                41.8 ps               41.7 ps
sign-off port skew                 39.6 ps               39.5 ps
top's own cells (final stage)      34,705                36,286
power on the workload              136.9 mW              137.2 mW
static drop VDD                    1.16%                 1.16%
sign-off                           PASS                  PASS, 30 checks
=================================  ====================  ====================

Flat hold now passes in every corner and mode. The pins that the stage
fixed kept their 5 ps at SS, but routing every net again moved others:
``u_bridge.u_mesh_port.u_buffer.g_entry[3].entry_data[79]`` from
``mesh_in_flit[79]`` stood at +5.5 ps at FF ahead of the stage and +0.0 ps
after it, and the closure's setup path from ``mesh_in_flit[156]`` lost
8.8 ps at SS. The stage's target and floor are since 10 and 19 ps. Link
skew at ``u_stop6`` still fails the project's limit; it is a matter of the
top's clock tree, which the stage does not edit.

The sign-off run of top-route-16 was made with the top's testbench in a
working state (mutants 28 of 30); its bench and mutant figures are not those
of a committed testbench. The scan shift check (19 of 19) and the layout
check (SLVT 0.6%, channels 10.044 and 11.880 um) passed on its final
netlist and database.

Views with derated checks
-------------------------

``flow/handoff/timing_view.tcl`` writes each timing view, for the stop's
flow and for the hand-off of both levels. After ``write_timing_model`` it
measures every setup and hold check again in the same session, as the slack
of the input against the port's own arrival, with no clock uncertainty and
no common path pessimism removal (the register that the input delays count
from shares no tree with the capturing register at the level above), and
with paths through to an output set false, since those are the view's delay
arcs. It measures once under the constraints' derates and once without, and
keeps the larger of the writer's figure and the derated one. The measure
without derates must reach the writer's own figure within 0.5 ps at every
check; a check where it does not keeps the writer's figure and is named,
and the view is not written where more than one check in twenty disagree.
On its first run it read setup at the stop's ``ring_rst_n`` 56 ps beyond the
writer's, through the feed-through to ``cl_rep_ready``, which is why outputs
are set false. At the top, the reset pins' setup checks stand under a
maximum delay of one period with clock latency ignored, which the measure
does not follow; those four checks keep the writer's figures. The stop's clock pin
takes the slew of the top's taps, the largest of the eight in top-route-14
rounded up (SS 35, TT 26 and FF 21 ps).

On the routed stop at SS, all 1,132 checks matched the writer without
derates, and under them hold rose by 15.0 to 27.0 ps (median 20.0) and setup
by 12.9 to 34.4 ps (median 21.7); ``cl_rep_valid`` reads hold 166.5 and
192.4 ps (rise and fall) against 148.5 and 174.5 ps. With the tap's slew as
well, these are the stop's views from commit 3b065be on, and the top's flow
closes against them.

What was not done: the views' output arcs still serve early and late alike,
so the flat hold stage stays in the flow. The top's own hand-off view has
the same derated checks but takes an ideal edge at its clock ports, since
the chip's tree is not known here.

Build on the derated views (run top-route-17)
---------------------------------------------

A clean clone of commit 22516f9 built the top from synthesis at 14
threads, on a copy of the routed tile of stop-route-11 whose views the
clone wrote again with the derated checks and the tap's slew (commit
3b065be; the views of the later commit 2074d05 are the same files). Its
flat hold stage stopped on the first cell that it took out for setup, and
ran again from the closure's database once that was fixed (commit
519488d). The build folder then took the clone's top, wrote the stop's
views again from 2074d05 (the same bytes as the clone's) and ran sign-off.

Stage figures in the top's own session, against those of top-route-14:

===============================  ======================  ======================
stage                            top-route-14            top-route-17
===============================  ======================  ======================
route, SS setup / hold           -30.1 / -39.4 ps        -36.3 / -64.2 ps
closure before routing, SS       +15.0 / +5.0 ps         +15.0 / +5.0 ps
setup / FF hold
closure routed, SS setup /       +18.7 / +0.4 ps         +2.7 / +4.0 ps
FF hold (final stage of 14)
flat stage: pins short           --                      3,361 of 10 ps
flat stage: hold cells           --                      3,820 (3 refused)
final, SS setup                  +18.7 ps                +4.2 ps
final, hold SS / FF              +5.2 / +0.4 ps          +17.1 / +6.5 ps
top's own cells (final)          34,705                  38,291
===============================  ======================  ======================

With the derated views the top's session reads the stops' inputs as flat
timing does, and the flat list of the closure's database named 874 pins
at SS and 3,347 at FF under 10 ps. The worst was -22.0 ps at SS, at the
link stages behind ``u_stop6``'s outputs (``g_upper[6].u_cw_link.out_flit``):
the tap's slew now in the views makes each output arc later, and a single
table serves the early path too, so the views read those paths kinder than
before. The flat stage covers them. Three pins kept their shortfall, since
a cell would have taken setup below the floor (``u_bridge.inbound_flit[68]``
and two registers of the mesh port's buffer).

Setup is the thin side of this build: the closure left +15.0 ps before
routing, routing every net again took it to +2.7 ps, and the final stage
read +4.2 ps at SS. Sign-off read setup +0.30 ps and hold +6.5 ps.
Its first sign-off run failed only ``record``, on cell area (5,786 against
5,566.9 um2 recorded for top-route-14); ``runs/signoff.csv`` then took this
build's figures, and the second run gave SIGNOFF PASS with 30 checks:

=================================  ====================  ====================
item                               top-route-16          top-route-17
=================================  ====================  ====================
sign-off setup SS / TT / FF        +11.7 ps / -- / --    +0.30 / +124.7 /
                                                         +184.7 ps
sign-off hold SS / TT / FF         +16.5 / +7.1 /        +19.8 / +14.0 /
                                   +2.2 ps               +6.5 ps
sign-off clock slew (TT)           41.7 ps               47.3 ps
sign-off port skew                 39.5 ps               31.6 ps
static drop VDD                    1.16%                 1.16% (8.11 mV)
power on the workload              137.2 mW              137.3 mW
flat hold SS func / shift          +5.0 / +5.0 ps        +13.9 / +13.9 ps
flat hold FF func / shift          +0.0 / +0.9 ps        -0.2 / +2.2 ps
flat hold across the levels, FF    +0.9 ps               +4.5 ps
flat setup SS func                 +8.3 ps               +1.5 ps
link skew at SS (limit 47.2 ps)    51.0 ps, u_stop6      56.1 ps, u_stop2;
                                                         53.4 ps, u_stop5
=================================  ====================  ====================

Flat hold across the levels now passes with margin. Flat timing still
fails in two ways. Hold at FF in ``func`` misses by 0.2 ps on two top-only
paths from ``mesh_in_flit[99]`` into the mesh port's buffer: the flat
session chooses the register that the port delays count from among all
registers of both levels, and took one of ``u_stop6`` at 463.6 ps, 7.7 ps
ahead of the top's own reference (``eb_in_flit[803]`` at 471.3 ps), so it
reads every port path that much tighter than the top's sign-off. And link
skew fails at two stops: the top's balancing aims its registers at the mean
of all its registers, and no stage judges a link stage against the mean of
the tile beside it. The scan shift check (19 of 19) and the layout check
(SLVT 0.5%, channels 10.044 and 11.880 um) passed on this build.

Link skew (run top-route-18)
----------------------------

The project's flat timing check judges every top register beside a stop
(in the fan-in of a stop's inputs or the fan-out of its outputs, static
and scan pins aside) against the mean clock arrival at that stop's own
registers, within 5% of the ring period (47.2 ps). On top-route-17 it
failed at ``u_stop2`` (+56.1 ps) and ``u_stop5`` (+53.4 ps) at SS. The
flat session's log (``build/checks/flat_SS_func/flat.log``, its
``ARRIVAL`` and ``OUTSIDE`` lines) gave, per stop, the mean of its
registers and the span of the top's registers beside it (ps, SS):

=========  ===============  ==========================  ==========
stop       stop's mean      registers beside it,        over 47.2
                            offset from the stop's mean
=========  ===============  ==========================  ==========
u_stop0    762.7            -20.8 to +35.9              0
u_stop1    745.8            -7.2 to +41.1               0
u_stop2    730.8            +1.3 to +56.1               3
u_stop3    744.4            -17.3 to +21.8              0
u_stop4    744.4            -16.6 to +13.4              0
u_stop5    730.7            +3.8 to +53.4               8
u_stop6    745.7            +5.3 to +38.4               0
u_stop7    762.8            -20.9 to +35.8              0
=========  ===============  ==========================  ==========

The top's own registers had a mean of 749.5 ps. Stops are clocked in
pairs, one tap to a column (0 and 7, 1 and 6, 2 and 5, 3 and 4), and the
columns sat +13.2, -3.7, -18.7 and -5.1 ps from the top's mean. Two
causes:

- The taps aimed the stops at the mean of all 7,171 top registers, not
  at the registers beside the stops, which span 40 to 55 ps at SS and
  whose middle lies up to 28 ps from that mean (column 2 and 5: 732.1 to
  786.9 ps, middle 759.5 ps).
- The ECO set the taps while its new clock-balance chains had no
  parasitics. A session on the ECO's extracted database of this run found
  the stops 5 to 31 ps further from the middle of the registers beside
  them than the ECO had read (tap 0: -34.8 ps at SS after the ECO, which
  expected -4.3 ps).

Each tap is now set so that the largest offset of a register beside its
stops, at either corner, is least: half the span of those registers plus
the stops' distance from their middle, over whole delay buffers of 24 ps
at SS and 13.5 ps at FF (``balance_taps`` in ``flow/top/eco_procs.tcl``).
The registers are found by walking the database's nets from the stops'
pins through any cell but a register or a stop, since OpenSTA's
``get_fanin`` crashed (signal 11 in ``findFaninPins``) on a stop's pin in
an OpenROAD session. The ECO does it on the route stage's extraction, and
the repair stage again on the ECO's extraction, where every clock net has
its wire. On top-route-17's final database the walk found the same spans
per tap as the flat check.

Run top-route-18 rebuilt the top from the route stage of top-route-17
(the same database, extracted again) in a build folder of its own at 6
threads, on the same tile views, with the taps set as above and the flat
hold stage's target raised from 10 to 14 ps: on top-route-17, pins that
took no hold cell moved by -3.2 ps at the 5th percentile and by up to
-10.9 ps at FF through the flat stage's routing (a listing of the final
database against the stage's own list), the worst on the mesh input port
paths. The ECO set taps 0, 2 and 3 one buffer later, and the repair stage,
on the ECO's extraction, set tap 1 one buffer later. A session on each
stage's extracted database read the largest offset of a register beside a
tap's stops (ps):

=========  =======================  =======================
tap        after the ECO, SS / FF   after the repair, SS / FF
=========  =======================  =======================
0 (0, 7)   61.3 / 24.9              39.0 / 15.9
1 (1, 6)   45.5 / 20.3              28.1 / 40.1
2 (2, 5)   34.9 / 21.9              34.9 / 21.6
3 (3, 4)   25.7 / 17.3              26.2 / 16.9
=========  =======================  =======================

The flat stage put in 4,721 hold cells for 4,037 pins short of 14 ps
(four refused for setup). Flat timing on the final database, judged by
the project's check: link skew passes at every stop, at most +38.6 ps
(``u_stop4``) at SS and -32.4 ps at FF, against 56.1 ps at ``u_stop2`` on
top-route-17; flat hold passes in every corner and mode; flat setup at
SS failed by -14.6 ps on 28 top-only paths from the mesh input ports,
which the check then counted from a tile register 9.7 ps later than the
top's own reference (``u_stop7``'s at 752.5 ps against
``mesh_out_flit[29]`` at 742.8 ps). The top's own session of the same
check read -2.1 ps on that path, and the top's sign-off -2.4 ps
(``mesh_in_flit[121]`` into ``u_bridge.u_mesh_port``'s buffer, one
endpoint), while the flow's final report read +0.4 ps: the flat stage's
routing had taken setup from +4.4 ps on its estimate to +0.4 ps.

Two changes followed, both on this build:

- Flat timing's port reference. A chip times the block by its hand-off
  SDC, which names the top register that each port delay counts from, as
  the top's own session chose it. The check's flat session had picked
  that register again over both levels' registers. It now reads the
  top's constraints as the top's own session resolved them
  (``write_sdc``), and the flow's flat hold stage lists its pins the same
  way (``scripts/flat_needs.py``, with the tile's views for the top's
  session). On top-route-17's final files the listing read FF hold -1.8 ps
  in ``shift`` and +4.5 ps in ``func`` with the top's reference, against
  +2.2 and -0.2 ps with the earlier choice. This build's flat stage ran
  with the earlier listing.
- Threshold swaps at the end of the final stage (``flow/top/final_swaps.tcl``):
  cells on paths within 10 ps of setup swap to a faster flavour of the
  same footprint, each kept only where hold keeps 5 ps through it at both
  corners, so no wire changes and the final SPEF stays valid. It swapped
  22 hold cells and 12 other cells in one round (a second found none).
  The swap session then read setup of -1469.6 ps, as the ECO and closure
  sessions do after cell edits, so the written database is timed in a
  session of its own (``flow/top/final_report.tcl``): setup +10.9 ps at
  SS, hold +2.8 ps at SS and +5.4 ps at FF (before the swaps: +0.4,
  +2.8 and +6.8 ps).

Flat timing of the final database with the swaps, by the changed check
(``build/checks``-style runs in a folder of their own):

=================  ==============  ==============  ==============  ==============
item               SS func         SS shift        FF func         FF shift
=================  ==============  ==============  ==============  ==============
flat setup         +7.0            +4590.6         +182.1          +4719.5
flat hold          +10.3           +6.7            +7.1            +1.3
link skew, worst   +38.6           +38.6           -32.4           -32.4
=================  ==============  ==============  ==============  ==============

The worst setup path at SS is ``cl2_inj_valid`` into ``u_stop2``'s
cluster port clock gate, across the levels; the worst hold at FF in
``shift`` is ``mesh_in_flit[131]`` into the bridge (+1.3 ps), a top-only
port path; across the levels it is +8.4 ps there.

Sign-off of top-route-18. A first run in the experiment's own build
folder failed ``levels`` (no sign-off run of the tile stood there) and
``record`` (power 44.6 mW against 137.3 mW recorded: without that run
the tiles' power was left out, and with it the drop figures of that run).
Run in the project's build folder beside the tile's sign-off run
(``signoff run signoff/ers_top.toml -j 12``, 51 minutes), it gave SIGNOFF
PASS with 30 checks: setup +8.0 ps at SS (+122.7 ps TT, +182.0 ps FF),
hold +5.6 ps at SS, +14.3 ps at TT and +7.8 ps at FF in both modes, power
137.5 mW on the workload, drop 8.11 mV (1.16%) on VDD at ``u_stop5`` and
7.64 mV (1.09%) on VSS at ``u_stop0``, cell area 5,872.5 um2, within 2% of
the recorded figures of top-route-17.

Hold cells moved to their branches (top-route-24)
-------------------------------------------------

The ECO, repair and closure stages put each hold cell at the register's
input, where it delays every path that ends there. Since commit 6d30eac
the flat stage first takes such cells from ahead of a top register under
its setup floor (19 ps at SS), where each input of the gate that drives
them can take their hold on its own branch with the floor and the cell's
delay to spare, adds the hold that they gave to the pin's shortfall, and
then serves the branches in its hold rounds, of which there are now four.
On top-route-24 it moved the two cells of the mesh port's ``head_valid``
and kept those of the other 49 such pins; sign-off read setup +48.8 ps at
``head_valid`` against -5.73 ps on top-route-23 (``runs/repro.rst``, The
top with the hold cells moved to their branches).
