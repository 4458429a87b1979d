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
