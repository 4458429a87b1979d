Timing and clock reports
========================

``make timing-reports`` (``make -C flow timing-reports``) writes the timing
and clock reports of both levels from their final databases into
``build/reports/``, runs the flat timing check across both levels, and
summarizes the activity of the power virus from the sign-off run of the top.
The rules are in ``flow/reports.mk``, the sessions in ``flow/reports/`` and
the activity summary in ``scripts/activity_summary.py``.

Run reports-1 made them at two threads a session on the shared machine. The
tile was the one last built by the flow in ``build/ers_stop``, with the
cluster reply registered at the tile edge. The top was being rebuilt, so
its reports and the flat runs took a copy of the final results of run
top-route-8 and the tile views and results that it was built against
(``REPORTS_TOP_DIR``, ``REPORTS_TOP_VIEWS``). The flat runs read that
tile with its constraints of commit 5b211df, which it was built with
(``REPORTS_STOP_SDC``). The activity comes from the sign-off run
``build/signoff/ers_top`` of the same top.

Sessions
--------

Each level, corner and mode has an OpenROAD session of its own, with that
corner's cell libraries and at the top the tile's view of that corner. The
session reads the final database and ``6_final.spef``, sets
``::clock_tree_built`` and reads the mode's constraints with
``SIGNOFF_MODE`` set, so that the clocks are propagated and the port delays
count from the register nearest the mean arrival. The SPEF is then read
again for the port loads, as the top's final stage does. The corners are SS
and FF and the modes ``func`` and ``shift``, with ``constraints/ers_stop.sdc``
for the tile and ``constraints/ers_top.sdc`` or
``constraints/ers_top_shift.sdc`` for the top.

The paths are sorted into these groups, each reported at setup and at hold.

===============  ==============================================================
group            paths
===============  ==============================================================
``reg2reg``      from a register's clock pin to a register's data input
``in2reg``       from an input port to a register's data input
``reg2out``      from a register's clock pin to an output port
``in2out``       from an input port to an output port
``gating``       into the enable and test enable of every ICG, which the timer
                 checks as clock gating end points
``async``        recovery and removal, the timer's own group
``gated_clock``  the clock gating checks that the timer infers on logic gates
===============  ==============================================================

At the top the stops count as registers, through the setup and
clock-to-output arcs of their views. The timer keeps paths under
``set_max_delay`` in its own ``path delay`` group whatever ``group_path``
says, so the report lists that group after the others, together with each
clock's own group, which holds any path that no group above takes. Every
report opens with the clocks, the annotation of the parasitics, the
register that each clock's port delays count from and the findings of
``check_setup``. A summary line follows for each group with its worst
slack, failing endpoints and total negative slack, and then the five worst
paths of each group in ``full_clock_expanded`` form.

The clock report of a level is one session with SS, TT and FF in ``func``.
It calls the procedures that the flow's own reports use:
``report_clock_tree`` at the tile, and ``report_stop_balance`` with
``register_arrivals`` at the top, where the skew is the spread between the
earliest and the latest of the top's own registers.

The target fails on a missing input, a constraints or parasitics read that
errors or warns, a loaded driver without parasitics, a session that fails,
and a report that lacks one of its sections or a clock report that lacks a
clock or corner. It reads the final results where they stand and never
builds them. Each level's reports depend on a content stamp of their inputs.

Timing of each level
--------------------

Worst slack in ps and the group that holds it. No endpoint fails in any of
these sessions, and no register of either level has an asynchronous pin,
so both levels have no recovery or removal check.

==========  ======  =====  ==================  =================  ========================
level       corner  mode   setup               hold               unconstrained endpoints
==========  ======  =====  ==================  =================  ========================
ers_stop    SS      func   +14.0 reg2reg       +18.3 in2reg       none
ers_stop    FF      func   +97.6 in2out        +3.9 in2reg        none
ers_stop    SS      shift  +9081.9 gating      +38.6 in2reg       12,324
ers_stop    FF      shift  +9154.6 in2out      +13.7 reg2reg      12,324
ers_top     SS      func   +2.7 in2reg         +5.3 reg2reg       none
ers_top     FF      func   +182.8 gating       +3.0 reg2reg       none
ers_top     SS      shift  +4673.9 reg2reg     +13.4 reg2reg      10,261
ers_top     FF      shift  +4764.8 reg2reg     +1.7 in2reg        10,261
==========  ======  =====  ==================  =================  ========================

The top in ``func`` reads what sign-off run ``ers_top`` read on the same
database: setup +2.72 ps at SS at ``cl3_rep_valid`` into ``u_stop3``, hold
+5.27 ps at SS and +3.05 ps at FF. In ``shift`` the reports differ from
sign-off. The kit's ICG arcs carry ``when : "(ENA) + (!ENA * SE)"``, so
OpenSTA passes no clock through a gate whose SE is held at 1, and the
registers behind the gates are untimed here, as in the hand-off's reading
of its views. Each ``shift`` report says so. The flat runs below time
those registers. The top's hold at FF in ``shift`` is +1.7 ps from
``cl5_rep_tid[3]`` into ``u_stop5``, where sign-off read +3.05 ps. Its port
delays count from a bridge register clocked 441.4 ps after the edge.

Worst path of each group at SS in ``func``, setup and hold:

==========  ==========  =====================================================  ========
level       group       worst path                                             slack ps
==========  ==========  =====================================================  ========
ers_stop    reg2reg     ``config_address[13]`` to ``wb_out_flit[21]``          +14.0
ers_stop    reg2reg     ``combine_table.reply_hit[17]`` to                     +19.3
                        ``combine_table.entry_state[28]``, hold
ers_stop    in2reg      ``cl_rep_data[62]`` to                                 +43.9
                        ``cluster_port.reply_data[62]``
ers_stop    in2reg      ``eb_in_flit[159]`` to the link buffer's entry 6,      +18.3
                        hold
ers_stop    reg2out     ``cluster_port.held_dest[0]`` to ``cl_inj_ready``      +27.7
ers_stop    reg2out     ``cl_ej_flit[150]`` to its port, hold                  +79.9
ers_stop    in2out      ``ring_rst_n`` to ``cl_inj_ready``                     +45.0
ers_stop    in2out      ``ring_rst_n`` to ``cl_rep_ready``, hold               +112.5
ers_stop    gating      ``cluster_port.inject_flit[150]`` to the payload       +24.9
                        gate of table entry 5
ers_stop    gating      ``combine_table.reply_hit[6]`` to the state gate of    +163.4
                        table entry 6, hold
ers_top     reg2reg     ``u_bridge.u_cw_merge.head_valid`` to                  +13.1
                        ``u_bridge.cw_out_flit[102]``
ers_top     reg2reg     ``u_stop6`` to ``g_upper[6].u_cw_link.out_flit[14]``,  +5.3
                        hold
ers_top     in2reg      ``cl3_rep_valid`` to ``u_stop3``                       +2.7
ers_top     in2reg      ``fbus_in[49]`` to ``u_fabric_pipe.stage_q[0][49]``,   +14.6
                        hold
ers_top     reg2out     ``u_stop5`` to ``cl5_inj_ready``                       +17.5
ers_top     reg2out     ``u_stop1`` to ``cl1_ej_flit[89]``, hold               +94.7
ers_top     in2out      no path                                                
ers_top     gating      ``mesh_peer_up`` to the entry 3 gate of the mesh       +13.9
                        port's buffer
ers_top     gating      ``cfg_req_node[3]`` to the injector's response gate,   +135.1
                        hold
ers_top     path delay  ``fabric_rst_n`` to the synchronizer's test bypass     +625.1
==========  ==========  =====================================================  ========

The top's worst setup path, from its SS ``func`` report:

::

    Startpoint: cl3_rep_valid (input port clocked by ring_clk)
    Endpoint: u_stop3 (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: in2reg
                          380.0 1176.7 ^ input external delay
         1    0.5   10.1    1.8 1178.6 ^ cl3_rep_valid (in)
         1    2.4   41.1   31.0 1209.6 ^ eco_hold_44711491/Y (HB1xp67_ASAP7_75t_SL)
         1    1.7    9.4   19.4 1229.0 ^ input991/Y (BUFx12f_ASAP7_75t_SL)
                     9.4    0.3 1229.3 ^ u_stop3/cl_rep_valid (ers_stop)
    ...
                    33.4    2.6 1416.6 ^ u_stop3/ring_clk (ers_stop)
                          -30.0 1386.6   clock uncertainty
                         -154.6 1232.0   library setup time
                                   2.7   slack (MET)

Clocks
------

Latency at the register clock pins in ps, midway between early and late,
with the skew between the earliest and the latest register.

==========  ==========  ======  ========================  =====  =====  =====  =====
level       clock       corner  registers                 mean   min    max    skew
==========  ==========  ======  ========================  =====  =====  =====  =====
ers_stop    ring_clk    SS      8,899                     294.1  252.7  336.4  83.7
ers_stop    ring_clk    TT      8,899                     214.1  181.3  248.0  66.7
ers_stop    ring_clk    FF      8,899                     169.3  141.4  198.9  57.5
ers_top     ring_clk    SS      7,171 of the top          750.3  702.3  813.3  111.0
ers_top     ring_clk    TT      7,171 of the top          575.3  507.8  605.3  97.5
ers_top     ring_clk    FF      7,171 of the top          473.2  399.6  501.5  101.9
ers_top     fabric_clk  SS      866                       586.5  575.3  599.2  23.9
ers_top     fabric_clk  TT      866                       448.3  437.2  468.8  31.6
ers_top     fabric_clk  FF      866                       367.0  345.0  396.1  51.1
==========  ==========  ======  ========================  =====  =====  =====  =====

At the top the stops' clock pins are reached at 487.1 to 505.3 ps at SS,
365.2 to 397.5 ps at TT and 290.9 to 333.2 ps at FF. With the insertion of
their views (249.9, 190.1 and 156.3 ps) the stops' registers lie 4.3, 3.1
and 2.4 ps before the mean of the top's registers. The tile's port registers
lie at most 41.3 ps from its mean at SS
(``g_direction[1].link_buffer.g_entry[5].entry_data[65]``), and the worst
slew at one of its register clock pins is 77.6 ps. The top's SS figures are
sign-off's own (mean arrival 750.3 ps, skew 111.0 ps).

Flat timing
-----------

``scripts/flat_timing.py`` ran once for each corner and mode, with its
output under ``build/reports/flat/``. A miss of setup, hold or link skew is
a result of the report. A check that could not run, a session that failed,
or parasitics or clocks that it could not read fail the target. The
figures are those that ``doc/checks.rst`` gives for the same top.

======  =====  ====================  ==================================  ===================
corner  mode   setup                 hold                                link skew
======  =====  ====================  ==================================  ===================
SS      func   -17.3 ps, 113         -8.6 ps, 117 endpoints              met at every stop
               endpoints
SS      shift  +4621.2 ps            -8.6 ps, 102 endpoints              met
FF      func   +186.7 ps             -13.1 ps, 557 endpoints             -52.8 ps at stop 2,
                                                                         -48.0 ps at stop 5
FF      shift  +4732.1 ps            -11.3 ps, 339 endpoints             met
======  =====  ====================  ==================================  ===================

The flat misses of this top come from the cluster reply pins, which the
tile now registers at its edge. The flat runs are to be repeated on the
rebuilt top with the tile that it is built against.

Activity of the power virus
---------------------------

The sign-off run's power check read ``activity/activity.tcl``, which holds
the transitions per second and the share of time high of each pin, from
the ``workload`` run of the top's testbench on the netlist (18,587 ring
cycles of 943 ps, 21,041 fabric cycles of 833 ps). The activity covers the
whole run. The virus window that the bench prints (2,342.9 to 16,676.5 ns)
is 82% of it, and no window was set for power.

==========================  =======  ==============================================
figure                      value    note
==========================  =======  ==============================================
pins and ports with         122,776  in ``activity.tcl``
activity
cell pins annotated         118,162  of the 118,162 that the power session
                                     counted, none left out
ring link flops             2,294    14 link stages of 163 flops and the 12 reset
                                     flops inside them
toggles per ring cycle      0.410    mean over the link flops (0.000 to 0.776,
                                     median 0.458)
link flit data bits         1,792    14 links of 128 bits
toggles per ring cycle      0.467    mean over the data bits (0.450 to 0.505)
fabric flops                864      three stages of 288
toggles per fabric cycle    0.938    mean (0.935 to 0.942)
==========================  =======  ==============================================

The fabric bus toggles nearly every cycle, as the specification's virus
asks. The ring link data bits toggle 0.467 times a cycle over the whole
run, so about 0.57 times a cycle if all of it falls inside the window,
where the specification asks for alternating data in every cycle. Header
bits 141 to 143 and 159 never toggle. The valid and credit flops toggle
about once in 500 cycles.

Failing inputs
--------------

Each case was run once through make, into a separate output folder, and
stopped the target:

=======================================  ================================================
input                                    result
=======================================  ================================================
tile folder without a database           ``missing /tmp/.../6_final.odb``, before any
                                         session
tile SDC with a pin that does not exist  ``bad.sdc gave 2 warnings: [WARNING STA-0363]
                                         pin 'no_such_register/D' not found.``
tile SPEF with one net renamed           ``6_final.spef gave 272 warnings`` (``STA-1650
                                         ... net no_such_net not found``)
a session that leaves out recovery and   ``timing_SS_func.rpt``: no section
removal                                  ``async:recovery``
flat run with a top SDC that errors      ``FAIL session ers_top SS func ... invalid
                                         command name "no_such_command"``
flat run without the tile's netlist      ``missing /tmp/.../6_final.v``
sign-off run without activity            ``activity: no activity of the workload run``
=======================================  ================================================

Time
----

Both levels' eight timing sessions, two clock sessions and the activity
summary took 7 min 33 s, about a minute a timing session and 2 to 4
minutes a clock session. The four flat runs took 19 min 32 s, at a load of
about 45 on the 15 cores.

Not run
-------

The reports of the rebuilt top, and the flat runs on it with the tile in
``build/ers_stop``, were not made, since the top was still being rebuilt.
``make timing-reports`` makes them once it is done. The activity is that of
the sign-off run of top-route-8, from the netlist before the cluster reply
was registered.

Run reports-2
-------------

``make -C flow timing-reports-stop timing-reports-top`` and the activity
summary ran on the signed-off builds of stop-route-11 and top-route-14, two
threads a session. Flat timing ran by ``scripts/flat_timing.py`` at two
threads a session from the same files, as ``make signoff`` runs it. The
worst slack of the main groups (ps):

=======================  ===============  ===============  ===============  ===============
group                    top SS func      top FF func      tile SS func     tile FF func
=======================  ===============  ===============  ===============  ===============
reg2reg setup / hold     +43.6 / +5.2     +178.3 / +0.4    +16.9 / +25.2    +381.9 / +7.1
in2reg setup / hold      +14.0 / +15.7    +197.6 / +4.1    +18.0 / +26.6    +134.1 / +10.2
reg2out setup / hold     +73.5 / +86.2    +231.9 / +45.5   +82.8 / +59.2    +260.2 / +29.3
gating setup / hold      +19.8 / +132.3   +182.5 / +59.0   +33.8 / +163.2   +286.5 / +88.2
=======================  ===============  ===============  ===============  ===============

In ``shift`` every group has over 4.6 ns of setup, and hold is +20.5 ps at
SS and +4.2 ps at FF at the top and +30.8 ps and +13.4 ps in the tile.
Neither level has recovery or removal checks, since no register has an
asynchronous pin.

Clock insertion at the register clock pins, midway between early and late
(``clocks.txt``):

::

    ring_clk SS: 7171 top registers, mean 749.5 min 689.3 max 928.4 ps; stop pins 472.0 to 503.4 ps, stop registers at 736.8 ps with 254.7 ps of insertion, -12.6 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 470.2 min 400.2 max 514.4 ps; stop pins 294.4 to 313.9 ps, stop registers at 462.3 ps with 157.0 ps of insertion, -7.9 ps from the top's mean
    fabric_clk SS: 866 registers, mean 553.8 min 538.7 max 580.3 ps
    ring_clk SS: 8899 registers, latency mean 289.9 min 256.1 max 313.3 ps, skew 57.2 ps; 3695 port registers, worst 33.8 ps from the mean (eb_out_flit[158]$_DFF_P_)

The top's ring registers span 239 ps at SS, of which the ECO's and the
closure's balance and clock-sink buffers take the late end (928.4 ps); the
port registers, which sign-off bounds, lie within 32.8 ps of the mean.

Flat timing:

::

    flat, SS func: setup 8.8 ps (TNS 0.0 ps, 0 endpoints failing), hold -8.7 ps (TNS -178.9 ps, 80 endpoints failing)
    flat, SS shift: setup 4578.4 ps (TNS 0.0 ps, 0 endpoints failing), hold -5.4 ps (TNS -115.9 ps, 70 endpoints failing)
    flat, FF func: setup 178.3 ps (TNS 0.0 ps, 0 endpoints failing), hold -2.8 ps (TNS -262.3 ps, 283 endpoints failing)
    flat, FF shift: setup 4706.8 ps (TNS 0.0 ps, 0 endpoints failing), hold -2.8 ps (TNS -245.2 ps, 256 endpoints failing)
    FAIL link skew u_stop6 SS func: eb_in_flit[300]$_DFF_P_ clocked +50.7 ps from the mean of u_stop6's ring_clk registers (limit 47.2 ps)

Setup across the levels now passes (it read -17.3 ps at SS before the
cluster reply was registered). Hold fails in every corner and mode.

The power virus's activity, from sign-off run ``ers_top`` of top-route-14:

::

    virus window 2342.9 to 16676.5 ns, 82% of the run; the activity covers the whole run, reset and fill included
    annotated: 118340 pins and ports in activity.tcl; the power session annotated 113716 of its 113716 cell pins, 0 left out
    of which flit data bits: 1792 flops on ring_clk, output toggles per cycle mean 0.467, min 0.450, median 0.461, max 0.505; 144 toggle at least every other cycle
    fabric flops: 864 flops on fabric_clk, output toggles per cycle mean 0.938, min 0.935, median 0.938, max 0.942; 864 toggle at least every other cycle

The fabric bus toggles every bit in nearly every cycle, as the
requirements' power virus asks. The ring's flit data bits toggle in about
half the cycles over the whole run, against one toggle a cycle for
alternating data, so the ring's share of the virus is not shown to meet
that definition by this figure. The activity covers reset and fill as
well as the virus window, which the summary cannot separate.

Run reports-3
-------------

``make -C flow timing-reports-stop timing-reports-top`` ran on the builds
of stop-route-11 and top-route-17 (two threads a session), and the
activity summary on the second sign-off run ``ers_top`` of top-route-17.
Flat timing is that of ``scripts/flat_timing.py`` on the same files as
``make signoff`` runs it (``build/checks``). The worst slack of the main
groups (ps):

=======================  ===============  ===============  ===============  ===============
group                    top SS func      top FF func      tile SS func     tile FF func
=======================  ===============  ===============  ===============  ===============
reg2reg setup / hold     +61.8 / +25.4    +191.5 / +6.5    +16.9 / +25.2    +381.9 / +7.1
in2reg setup / hold      +0.3 / +19.8     +187.0 / +8.2    +18.0 / +26.6    +134.1 / +10.2
reg2out setup / hold     +72.6 / +89.2    +228.1 / +47.8   +82.8 / +59.2    +260.2 / +29.3
gating setup / hold      +20.6 / +130.3   +184.7 / +58.6   +33.8 / +163.2   +286.5 / +88.2
path delay setup         +640.5           +703.9           no path          no path
=======================  ===============  ===============  ===============  ===============

The top has no input-to-output path. In ``shift`` every group has over
4.6 ns of setup; hold is +23.0 ps at SS and +6.3 ps at FF at the top, and
+30.8 ps and +13.4 ps in the tile. No register has an asynchronous pin,
so neither level has recovery or removal checks.

Clock insertion at the register clock pins, midway between early and late
(``clocks.txt``):

::

    ring_clk SS: 7171 top registers, mean 749.5 min 691.7 max 848.6 ps; stop pins 462.7 to 494.9 ps, stop registers at 742.7 ps with 264.7 ps of insertion, -6.8 ps from the top's mean
    ring_clk TT: 7171 top registers, mean 574.0 min 509.5 max 602.4 ps; stop pins 361.6 to 374.6 ps, stop registers at 568.4 ps with 199.2 ps of insertion, -5.6 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 471.5 min 394.7 max 491.1 ps; stop pins 294.4 to 314.0 ps, stop registers at 465.7 ps with 161.3 ps of insertion, -5.8 ps from the top's mean
    fabric_clk SS: 866 registers, mean 543.0 min 532.9 max 553.6 ps
    fabric_clk FF: 866 registers, mean 333.9 min 317.7 max 355.5 ps
    ring_clk SS: skew 156.9 ps over the top's 7171 registers
    fabric_clk SS: skew 20.7 ps over the top's 866 registers
    ring_clk SS: 8899 registers, latency mean 289.9 min 256.1 max 313.3 ps, skew 57.2 ps; 3695 port registers, worst 33.8 ps from the mean (eb_out_flit[158]$_DFF_P_)
    ring_clk FF: 8899 registers, latency mean 167.2 min 148.2 max 188.6 ps, skew 40.4 ps; 3695 port registers, worst 18.6 ps from the mean (eb_out_flit[150]$_DFF_P_)

The last two lines are the tile's. The top's stop pins lie 32.2 ps apart at
SS: the four stop taps' delay chains are whole delay buffers of about
24 ps at SS, so the stops of the four columns sit +10.1, -6.9, -22.1 and
-8.3 ps from the top's mean after routing, and that spread is the larger
part of the link skew that flat timing fails (``runs/top_flat.rst``, Link
skew).

Flat timing:

::

    flat, SS func: setup 1.5 ps (TNS 0.0 ps, 0 endpoints failing), hold 13.9 ps (TNS 0.0 ps, 0 endpoints failing)
    FAIL link skew u_stop2 SS func: g_lower[1].u_ccw_link.in_credit$_SDFF_PN0_ clocked +56.1 ps from the mean of u_stop2's ring_clk registers (limit 47.2 ps)
    FAIL link skew u_stop5 SS func: eb_in_flit[404]$_DFF_P_ clocked +53.4 ps from the mean of u_stop5's ring_clk registers (limit 47.2 ps)
    flat, SS shift: setup 4591.5 ps (TNS 0.0 ps, 0 endpoints failing), hold 13.9 ps (TNS 0.0 ps, 0 endpoints failing)
    flat, FF func: setup 191.5 ps (TNS 0.0 ps, 0 endpoints failing), hold -0.2 ps (TNS -0.3 ps, 2 endpoints failing)
    flat, FF shift: setup 4720.0 ps (TNS 0.0 ps, 0 endpoints failing), hold 2.2 ps (TNS 0.0 ps, 0 endpoints failing)

The power virus's activity, from the second sign-off run ``ers_top`` of
top-route-17:

::

    virus window 2342.9 to 16676.5 ns, 82% of the run; the activity covers the whole run, reset and fill included
    annotated: 118340 pins and ports in activity.tcl; the power session annotated 113716 of its 113716 cell pins, 0 left out
    ring link flops: 2294 flops on ring_clk, output toggles per cycle mean 0.410, min 0.000, median 0.458, max 0.776; 174 toggle at least every other cycle
    of which flit data bits: 1792 flops on ring_clk, output toggles per cycle mean 0.467, min 0.450, median 0.461, max 0.505; 144 toggle at least every other cycle
    fabric flops: 864 flops on fabric_clk, output toggles per cycle mean 0.938, min 0.935, median 0.938, max 0.942; 864 toggle at least every other cycle

The bench and its workload did not change since run reports-2, and the
activity figures are the same.

Run reports-4
-------------

``make -C flow timing-reports-stop timing-reports-top timing-reports-flat``
(two threads a session, level folders named by ``REPORTS_STOP_DIR`` and
``REPORTS_TOP_DIR``) ran on the tile and top of run clean-1, the clean
``make signoff`` of commit 6869213 (tile stop-route-11 rebuilt, top
top-route-19), and the activity summary on the sign-off run ``ers_top`` of
the same databases with the testbench of commit 1a8cdb9, whose workload
data follow the ring slot. The worst slack of the main groups (ps), one
corner and one mode a session:

=======================  ===============  ===============  ===============  ===============
group                    top SS func      top FF func      tile SS func     tile FF func
=======================  ===============  ===============  ===============  ===============
reg2reg setup / hold     +60.3 / +33.4    +192.0 / +11.0   +16.9 / +25.2    +381.9 / +7.1
in2reg setup / hold      +11.9 / +11.4    +190.0 / +7.1    +18.0 / +26.6    +134.1 / +10.2
reg2out setup / hold     +64.2 / +86.2    +228.1 / +45.2   +82.8 / +59.2    +260.2 / +29.3
gating setup / hold      +20.5 / +133.6   +183.9 / +61.1   +33.8 / +163.2   +286.5 / +88.2
path delay setup         +639.6           +703.1           no path          no path
=======================  ===============  ===============  ===============  ===============

In ``shift`` every group has over 4.6 ns of setup. Hold in ``shift`` is
+11.3 ps at SS and +0.1 ps at FF at the top (in2reg, ``cl1_ej_ready``
into ``u_stop1``), and +30.8 ps and +13.4 ps in the tile. Sign-off read
the same top path at +7.05 ps at FF in both modes. The report's ``shift``
session counts the ring ports' delays from
``u_bridge.u_cw_merge.eject_full``, while sign-off's mean of the port
registers at FF is 466.6 ps in both modes, and the difference was not
traced (``runs/repro.rst``, A whole make signoff from a clean checkout).
Against the flow's guard band (setup +10 ps at SS, hold +5 ps), these
sessions meet it at the tile in both modes and at the top in ``func``, and
miss it at the top's FF ``shift`` hold.

Clock insertion at the register clock pins, midway between early and late
(``clocks.txt``)::

    ring_clk SS: 7171 top registers, mean 743.7 min 681.1 max 846.4 ps; stop pins 468.4 to 496.5 ps, stop registers at 749.9 ps with 264.7 ps of insertion, +6.3 ps from the top's mean
    ring_clk FF: 7171 top registers, mean 466.6 min 394.3 max 495.5 ps; stop pins 293.9 to 317.2 ps, stop registers at 468.9 ps with 161.3 ps of insertion, +2.2 ps from the top's mean
    fabric_clk SS: 866 registers, mean 545.1 min 536.7 max 553.8 ps
    ring_clk SS: skew 165.3 ps over the top's 7171 registers
    ring_clk SS: 8899 registers, latency mean 289.9 min 256.1 max 313.3 ps, skew 57.2 ps; 3695 port registers, worst 33.8 ps from the mean (eb_out_flit[158]$_DFF_P_)

The last line is the tile's. The stop pins lie 28.1 ps apart at SS, against
32.2 ps on top-route-17, since the taps are now set to the registers
beside their stops.

Flat timing (``timing-reports-flat``, the same figures as the clean run's
own steps)::

    flat, SS func: setup 6.0 ps (TNS 0.0 ps, 0 endpoints failing), hold 13.0 ps (TNS 0.0 ps, 0 endpoints failing)
    flat, SS shift: setup 4592.0 ps (TNS 0.0 ps, 0 endpoints failing), hold 13.0 ps (TNS 0.0 ps, 0 endpoints failing)
    flat, FF func: setup 182.8 ps (TNS 0.0 ps, 0 endpoints failing), hold 6.6 ps (TNS 0.0 ps, 0 endpoints failing)
    flat, FF shift: setup 4720.5 ps (TNS 0.0 ps, 0 endpoints failing), hold -0.3 ps (TNS -0.6 ps, 3 endpoints failing)
    FAIL flat hold FF shift: worst -0.3 ps (mesh_in_flit[104] to u_bridge.u_mesh_port.u_buffer.g_entry[4].entry_data[104]$_DFF_P_/D); across the levels 1.9 ps (cl1_ej_ready to u_stop1/cl_ej_valid$_SDFFE_PN0P_/D); TNS -0.6 ps over 3 endpoints

Link skew passes at every stop, at most +41.5 ps (``u_stop4``) at SS and
-32.4 ps (``u_stop1``) at FF against 47.2 ps.

The power virus's activity, from sign-off run ``ers_top`` on top-route-19
with the slot-data workload::

    virus window 2342.9 to 16676.5 ns, 82% of the run; the activity covers the whole run, reset and fill included
    annotated: 129318 pins and ports in activity.tcl; the power session annotated 124694 of its 124694 cell pins, 0 left out
    ring link flops: 2294 flops on ring_clk, output toggles per cycle mean 0.743, min 0.000, median 0.891, max 0.915; 1822 toggle at least every other cycle
    of which flit data bits: 1792 flops on ring_clk, output toggles per cycle mean 0.894, min 0.847, median 0.896, max 0.915; 1792 toggle at least every other cycle
    fabric flops: 864 flops on fabric_clk, output toggles per cycle mean 0.938, min 0.935, median 0.938, max 0.942; 864 toggle at least every other cycle

==========================  ===============  ===============
figure                      earlier data     slot data
                            (reports-3)      (reports-4)
==========================  ===============  ===============
link data bits, toggles     0.467            0.894
per ring cycle (run)
top power on the workload   137.5 mW         173.6 mW
tile power                  11.61 mW         15.49 mW
top drop VDD / VSS          1.16% / 1.09%    1.53% / 1.44%
tile drop VDD / VSS         0.30% / 0.33%    0.46% / 0.46%
==========================  ===============  ===============

The figures are over the whole run, reset and fill included, so they lie
under the 0.937 that the RTL trace gives inside the virus window
(Eremurus-RS plan, Workload data). The header bits and the valid and
credit flops still toggle rarely, which the 0.743 of all link flops shows.
The drop of both levels stays under its limit (1.9% and 0.5%); the top
keeps its goal of 1.71%, and the tile misses its goal of 0.45% by about
0.01 point on each rail.
