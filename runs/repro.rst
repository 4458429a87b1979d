Rebuilds of the top
===================

Two builds of the top from the same flow came out as different layouts.
Run top-route-8 used the flow of commit 5dc85a0 through the repair stage
and that of 34baadc from the closure on, in the project's own build
folder. Run top-route-9 was a clean clone of commit ff772cd, whose flow
equals 34baadc, built in a folder of its own. Both ran at the top's pinned 14
threads, on the same tile views. The first signed off with setup +2.72 ps,
the second missed it by 3.27 ps. This record compares the two builds stage
by stage, finds where and why they part, and repeats single stages on one
input to see which steps give the same result twice.

Stage by stage
--------------

Every stage's stamp (``N.inputs``) lists the same checksums in both builds
for the scripts, the SDC, the tile's LEF and Liberty views and the settings.
The stamps differ only in the checksum of the database that the stage reads,
from the power grid stage on. The synthesized netlist is the same file in
both. Each database was then written out as DEF and Verilog
(``read_db``, ``write_def``, ``write_verilog``) and the two builds' files
were compared:

==================  ===================  ========================================
stage               database bytes       content
==================  ===================  ========================================
synthesis           same                 same netlist
floorplan           79 bytes differ      same cells, places and nets, with the
                                         612 members of the region
                                         ``fabric_middle`` in another order
power grid          79 bytes differ      as the floorplan
placement           81 bytes differ      as the floorplan (705 members)
scan                86 bytes differ      same netlist, two registers of the west
                                         region in the other orientation
clock trees         all differ           27,676 cells legalized against 27,677,
                                         two trees clustered otherwise
balance and later   all differ           a layout of its own
==================  ===================  ========================================

The two scan registers, as written from each build's ``3_scan.odb``:

::

    top-route-8  - eb_in_flit\[1266\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10368 126900 ) S ;
    top-route-9  - eb_in_flit\[1266\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10368 126900 ) FS ;
    top-route-8  - eb_in_flit\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10368 28080 ) FS ;
    top-route-9  - eb_in_flit\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10368 28080 ) S ;

The clock stage's own figures (register arrivals, slack, cells) match to
the last digit but for five cells, so the logs show the split only in the
tree builder's lines for the west link's two trees (below for
``u_west_ccw_link.flit_clock``, 160 registers), and then in the capacity
lines of the balance stage's global route. The record of the second build
took such a line, M2's capacity in a global route, for the start of its
split (Top routing and ECO, Second build from a clean clone):

::

    top-route-8  [INFO CTS-0016]     Fanout distribution for the current clock = 7:1, 8:4, 9:3, 10:2, 11:3, 12:1, 14:1, 15:1..
    top-route-9  [INFO CTS-0016]     Fanout distribution for the current clock = 7:1, 8:5, 9:1, 10:3, 11:4, 15:2..
    top-route-8  [INFO CTS-0207]  Dummy loads inserted 6
    top-route-9  [INFO CTS-0207]  Dummy loads inserted 7
    top-route-8  M2         Horizontal     992984        555589          44.05%
    top-route-9  M2         Horizontal     992968        555578          44.05%

Cause
-----

The scan stage ends with ``optimize_mirroring``, as do the placement and
clock stages. OpenROAD's mirroring pass (``OptimizeMirroring`` in its
detailed placer) keeps each net's box in a hash table keyed by the net's
address in memory, ranks the nets by their half-perimeter starting from
the table's order, and tries the cells on the boxes' edges in that order,
each flip kept where the wire length does not grow. Where two registers on
one net would each gain from a flip, which one is flipped then depends on
which comes first. The table's order follows where the process allocated
its nets, so the result depends on the session's memory layout and not on
its input alone.

The scan stage was run again on the placement database of top-route-8 (a
copy, whose content equals that of top-route-9) in scratch build folders,
with the flow of commit ff772cd, at 14 threads on four cores:

=====  ==================================  ======================================
runs   build folder and script             flips against top-route-8
=====  ==================================  ======================================
7      names of 1 to 5 letters, the        2 registers otherwise
       stage's script (3 of them with      (``eb_in_flit[26]``, ``[36]``)
       the mirroring's debug lines on)
2      names of 6 letters, a ``write_db``  none
       ahead of the mirroring
1      a name of 9 letters                 none
1      a name of 23 letters                4 registers otherwise
1      a name of 34 letters                2 registers otherwise
=====  ==================================  ======================================

top-route-9 itself flipped two other registers (above). The netlist and
every place were the same in all these runs, and only flips differed. With
the pass's debug lines on, a run in a folder with a longer name tried the
same 25,742 cells as a run in a short one, but in another order, and of
the 8,560 that each flipped, two were other registers.
Runs that repeated a folder name's length and the script gave one result,
whatever address the system's randomization gave the process, but a longer
path or one more command ahead of the mirroring was enough to change it.
The clock stage was run three times on one scan database. The databases
written right after the tree builder and right ahead of the mirroring
were the same file in all three (so ``clock_tree_synthesis``,
``repair_design``, ``repair_timing`` and the legalizer gave the same result
each time). The mirroring flipped one register fewer in one of them, which
ran beside another in a folder of the same name length that did not:

::

    [INFO DPL-0020] Mirrored 10692 instances
    [INFO DPL-0020] Mirrored 10693 instances

A flipped ``SDFHx1`` moves its clock pin by 1.16 um. The two registers
are clocked by ``u_west_ccw_link.flit_clock`` and
``u_west_cw_link.flit_clock``, the two trees of 160 registers that the
builder clustered otherwise, and from there the builds part for good.

The floorplan stage also takes an order from addresses. The fabric's
first-stage registers are walked in the order of ``lsort -unique`` on
their database handles, whose names are their addresses and change with
every run. Two floorplan runs from one netlist listed ``fabric_middle`` in
different orders. The members are the same, and no placement that was compared
changed with it, but ``2_1_floorplan.odb`` never comes out as the same
file twice, so every later stage is run again after any floorplan run. 

The repair and closure stages take the clock gates whose enables miss
setup in the order of ``lsort -unique`` on their handles too, and that
order does change the layout. The repair stage was run twice on the ECO
database of top-route-8, in folders with names of 4 and 28 letters, up to
its detailed route. It handled the mesh port's six gates in a different
order each time (and differently again from top-route-8), with the same
log figures, but the new delay buffers take their serial numbers from
that order (``ring_clk_repair_1_0`` in one run stands where
``ring_clk_repair_3_0`` stands in the other), so the same cells and nets
carry other names and were made in another order. The detailed route,
run on each database in a session of its own, then went its own way from
the first iteration, and a copy of the first database routed in a third
folder repeated the first:

::

    rep1              [INFO DRT-0199]   Number of violations = 12262.
    rep2 (28 letters) [INFO DRT-0199]   Number of violations = 12362.
    rep1, copy        [INFO DRT-0199]   Number of violations = 12262.

So a build whose mirroring happened to repeat could still part at the
repair stage whenever a gate is delayed.

Steps that repeat
-----------------

==============================  ====  ============================================
stage run again, one input      runs  result
==============================  ====  ============================================
floorplan                       2     same but for the order of ``fabric_middle``
scan, without mirroring         3     the same file in two folders of different
                                      name lengths, same cells and places from
                                      the input of top-route-9
clock trees, up to mirroring    3     the same file each time
balance                         2     the same file as top-route-8's
route                           1     the same file as top-route-8's (global
                                      route, repair, detailed route, 21
                                      iterations, 45 minutes)
repair, up to detailed route    2     same figures, buffer names permuted
repair's detailed route, first  3     two runs of one database the same, the
iteration                             other database otherwise
==============================  ====  ============================================

So at 14 threads the tools repeated themselves on every step that was run
twice on the same database, the mirroring aside. Pinned to four cores and run from another
folder, the global and detailed routers gave the same database as
top-route-8.

Spread between builds
---------------------

====================================  ==============  ==============
figure                                top-route-8     top-route-9
====================================  ==============  ==============
route stage, cells / SS setup         32,628 / -41.8  32,660 / -44.3
ECO delay buffers                     502             608
final cells, area (um2)               36,923, 5,708   35,871, 5,649
final SS setup / FF hold (ps)         +4.1 / +3.0     -2.1 / +3.2
sign-off setup at SS (ps)             +2.72           -3.27
sign-off hold at FF (ps)              +3.05           +3.16
====================================  ==============  ==============

Setup at SS spreads by 6.2 ps in the flow's final report and by 6.0 ps in
sign-off between two builds of one flow, and hold by 0.2 and 0.1 ps. The
earlier pair, top-route-5 (flow of commit 22c7a52 at 14 threads) and the
second build (commit c70925b, the same flow pinned at 14 threads),
spread by 6.8 ps in the flow (+5.1 against -1.7 ps) and by 2.5 ps in
sign-off (+3.44 against +0.985 ps). A top that signs off by 2.7 ps is
one draw of that spread.

Fix
---

In these two builds the layouts part only through the mirroring, so the
top's flow can leave it out, which costs about 1% of the placement's wire length at each call
(``HPWL delta -1.3 %`` after placement, ``-1.0 %`` after the scan stage),
or do the flips itself in a fixed order, for example the block's instance
order. The handles in the floorplan stage and in the clock gates' list can
be taken in the order in which they are found, or by name, rather than by
address. With the mirroring left out of a copy of the scan stage, it wrote
the same file in two folders, and with the floorplan's registers kept in
the order found, two floorplan runs wrote the same file.

Not checked
-----------

No whole build has been made with these changes, so their cost in slack
is not known, nor whether two whole builds then come out the same. The
ECO, closure and final stages were not run twice on one input, and the
repair stage only up to its detailed route. Builds at other thread counts
were not compared. The tile's flow calls the mirroring too, after its
placement and its clock tree. Its builds in one folder have given the
same figures, and it was not built elsewhere.

The tile from a clean checkout
------------------------------

``make signoff`` (``JOBS=8``) in a clean clone of commit 71f83dc, in an
empty build folder, rebuilt the tile at 8 threads, the thread count of
stop-route-11, whose databases came from a build folder on an earlier
machine. Every stage's stamp listed the same checksums as stop-route-11's,
and every database that the stages wrote was the same file:
``1_synth.v``, ``2_1_floorplan.odb``, ``2_2_pdn.odb``, ``2_place.odb``,
``3_cts.odb``, ``5_route.odb``, ``5_2_eco.odb``, ``6_final.odb`` and
``6_final.v``, and the timing views and LEF (``ers_stop_SS.lib``,
``_TT.lib``, ``_FF.lib``, ``ers_stop.lef``). The SPEF differed only in its
``*DATE`` line, and the GDS had the same 7,410,881 records, differing only
in the dates of its library and structure headers (read record by record).
The tile's sign-off run on it gave SIGNOFF PASS, 27 checks (the record
check passed on the recorded figures of stop-route-11). So the tile's
flow, mirroring included, repeats itself at a fixed thread count across
machines and folders.

The top from a clean checkout
-----------------------------

The same ``make signoff`` run (commit 71f83dc, ``JOBS=8``) then built the
top at 8 threads on the rebuilt tile, while top-route-17 had been built
at 14 threads. Every stage's database through the route stage was the
same file as top-route-17's (``1_synth.v`` to ``5_route.odb``). The ECO,
repair and closure databases differed as files (the same size for the
ECO's), but each stage's figures in its log were the same line for line,
the closure's netlist was the same file, its extraction the same SPEF but
for the date, and the flat stage's list of pins the same file. So the
flow repeated top-route-17's layout as extracted across thread counts 8
and 14.

The run did not finish: its flat hold stage was killed by the kernel for
want of memory during its detailed route (``Out of memory: Killed process
... (openroad.bin)``), while a sign-off run and four flat timing sessions
of another build ran beside it on the same machine. Every later step of
the run failed for want of the top's final files. This is a failure of
the machine's load, not of the flow; the run was not repeated.

A whole make signoff from a clean checkout
------------------------------------------

``make signoff JOBS=8`` ran in a clean clone of commit 6869213 on a new
machine, with an empty build folder and no other build beside it, and
finished every step in 222 minutes (run clean-1; its top is top-route-19).
The tile came out as stop-route-11 again: the same synthesis, clock tree,
route database and LEF as the table of ``runs/stop_route.rst``
(``1_synth.v`` dbbd1e71034b, ``3_cts.odb`` a28a6dfd971e, ``5_route.odb``
5d2cc15296c3, ``ers_stop.lef`` 459e8c64328c), the same figures in every
stage's log, and the same sign-off figures (setup +16.854 ps, hold
+7.096 ps, 11.607 mW). The top was built for the first time from one
commit in one run with the flow of b8603fb, so its flat hold stage listed
pins from the top's own port reference and its layout is new.

=====================  ========  ==========================================
step                   time (s)  result
=====================  ========  ==========================================
stop-gds               2,075     pass
stop-views             123       pass
stop-signoff           732       SIGNOFF PASS, 27 checks
top-gds                6,699     pass
top-signoff            1,873     SIGNOFF FAIL on ``record`` alone
stop-scan-shift        107       pass, 17 of 17
top-scan-shift         576       pass, 19 of 19
flat-timing-SS-func    295       pass, 16 of 16
flat-timing-SS-shift   274       pass, 16 of 16
flat-timing-FF-func    285       pass, 16 of 16
flat-timing-FF-shift   295       fail, 15 of 16 (flat hold -0.3 ps)
stop-layout            2         pass
top-layout             5         pass
reset-xcheck           2         pass
=====================  ========  ==========================================

The top's sign-off passed every check of the design and failed only the
comparison with the recorded figures::

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 5905.2, recorded as 5786 (within 116)
   SIGNOFF FAIL ers_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The recorded area was top-route-17's. The flat hold stage put in 5,218
hold cells (4,721 on top-route-18), which took the top's own cell area
2.1% over it. Setup read +11.89 ps at SS, hold +11.41 ps at SS and
+7.05 ps at FF in both modes, 137.52 mW, and drop 1.16% on VDD and 1.09%
on VSS. A sign-off run with ``--record`` on the same databases, with the
testbench of the next commits, follows in ``runs/reports.rst`` (Run
reports-4).

The flat check missed hold at FF in ``shift`` on a top-only path::

   ers_top alone, FF shift: setup 4720.5 ps (TNS 0.0 ps, 0 endpoints failing), hold -1.3 ps (TNS -3.2 ps, 5 endpoints failing)
   flat, FF shift: setup 4720.5 ps (TNS 0.0 ps, 0 endpoints failing), hold -0.3 ps (TNS -0.6 ps, 3 endpoints failing)
   FAIL flat hold FF shift: worst -0.3 ps (mesh_in_flit[104] to u_bridge.u_mesh_port.u_buffer.g_entry[4].entry_data[104]$_DFF_P_/D); across the levels 1.9 ps (cl1_ej_ready to u_stop1/cl_ej_valid$_SDFFE_PN0P_/D); TNS -0.6 ps over 3 endpoints

Two causes were read from the run's logs. First, the final stage's
threshold swaps judge hold with the flow's constraints, which time the
functional port delays with the scan enable free, and not with the
``shift`` constraints. The path's first hold cell was swapped for setup
while the session read 12.1 ps of hold at FF through it::

   closure: hold cell hold7356 (HB2xp67_ASAP7_75t_R) setup 6.9 to 40.2 ps, hold SS 78.5, FF 12.1 ps, swapped to HB2xp67_ASAP7_75t_SL

Second, the check's ``shift`` session counts the ring ports' delays from a
register clocked at 457.2 ps at FF, where its ``func`` session takes one
at 466.5 ps and sign-off's ``shift`` port-skew item gives a mean of
466.6 ps. The check therefore reads input hold in ``shift`` about 9 ps
harsher than sign-off, which read +7.05 ps at FF in ``shift``. Why the
mean arrival moves in that session was not traced. Neither cause was
fixed in this run.

The flow's final report of the top read setup +10.0 ps at SS, hold
+16.0 ps at SS and +4.4 ps at FF, so the guard band is met for setup and
missed by 0.6 ps for hold at FF. The tile's report read hold +2.1 ps at FF,
as on stop-route-11.

Files of the top (first 12 digits of SHA-256): ``1_synth.v``
29c5a3ac776b, ``5_route.odb`` 60cb23d7c70c, ``6_final.odb``
f0f106a6b56e, ``6_final.v`` 5c482b859c8a, ``6_final.spef``
3b5dd0fbae99. No second build of this commit was made, so the top's
repeatability from a clean checkout rests on the earlier record above
(top-route-17 through its closure).

The shift port reference
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of ``shift`` hold ``scan_en`` at 1 before they call
``at_mean_arrival``. The kit's clock gates carry
``when : "(ENA) + (!ENA * SE)"`` on their clock arcs, so OpenSTA then passes
no clock through a gate, and the mean that the helper takes over the
registers' clock arrivals leaves every gated register out. The ungated
registers sit earlier in the tree, so the project's ``shift`` sessions
(flat timing, the timing reports, the hand-off read-back and the flow's
flat stage) count the ring ports from a register 9.3 ps earlier at FF
than their ``func`` sessions, while sign-off, which times the gated
registers in ``shift``, gives the port registers the same mean in both
modes (466.6 ps at FF). Input hold therefore reads about 9 ps harsher in
those sessions than in sign-off. The flat check moves the constant from
``scan_en`` to the scan flops' SE pins after the constraints are read, which
times the gated registers but comes too late for the reference.

A copy of the constraints that calls ``at_mean_arrival`` before holding
``scan_en`` at 1 was tried with the flat check at FF in ``shift`` on the
files of run clean-1. The helper then picked a gated register for
``ring_clk``, which had no clock once ``scan_en`` was held, and the top's
session stopped (``domain error`` where the check reads the reference's
arrival). The copy was not committed. A fix must leave the clock gates
passing the clock while the reference is chosen and keep a reference that
is clocked in ``shift``, for example by holding the scan flops' SE pins
rather than the port in the constraints; that changes what sign-off reads
in ``shift`` and was not tried.

A second copy held the scan enable at the scan flops' SE pins instead of
at ``scan_en``, so that the clock gates pass the clock in every session.
On the files of run clean-1 the flat check at FF in ``shift`` then counted
the ring ports from ``u_bridge.ccw_out_flit[62]`` at 466.5 ps, as in
``func``, and passed 16 of 16 (hold +6.6 ps flat, +5.6 ps in the top's
own session, against -0.3 and -1.3 ps). Sign-off's timing checks on the
same copy (``--only slack,corners,sdc,constrained,exceptions,clocks,electrical``)
passed slack, corners, exceptions, clocks, electrical and sdc with the
same slacks, and failed ``constrained``::

   fail input_delay/shift: 1 inputs have no set_input_delay: scan_en
   fail endpoints/shift: 53 endpoints are unconstrained: g_lower[0].u_ccw_link.u_flit_gate.gate/SE, ...

With the port free, ``scan_en`` needs the tester's input delay in
``shift`` and then times into the clock gates' SE pins. The change was not
committed in this form, since a full sign-off run with it did not fit in
the session; it is the next step for the flat ``shift`` miss.

The fix
~~~~~~~

Commit ca88c78 holds the scan enable at the scan flops' SE pins in the
``shift`` constraints and gives ``scan_en`` the tester's input delay
(0 to 3 ns), as every other port of that mode has. On the files of run
clean-1, in this session:

===========================================  ==============  ==============
run                                          before          with the fix
===========================================  ==============  ==============
flat check, FF ``shift``, flat hold          -0.3 ps (fail)  +6.6 ps
flat check, FF ``shift``, top alone          -1.3 ps         +5.6 ps
flat check, SS ``shift``, flat hold          +13.0 ps        +13.0 ps
sign-off ``--only timing``, hold FF shift    +7.05 ps        +7.1 ps
sign-off ``--only timing``, endpoints        44,721          44,774
===========================================  ==============  ==============

The sign-off run (``--only timing``, folder ``top_shift_v2``) passed
parasitics, electrical, slack, corners, exceptions, clocks, constrained
(19 of 19) and sdc; the 53 new endpoints are the clock gates' SE pins,
timed from ``scan_en``, and no path from ``scan_en`` is among the worst
hold paths of either corner. The flat check at SS in ``shift`` timed
``scan_en`` into the gates' SE pins with setup +4,105.8 ps.

The final threshold swaps still judge hold with the flow's constraints
alone. With the fix, a port path in ``shift`` counts from the same
register, with the same minimum delay (0) and the same hold uncertainty
(8 ps), as in ``func``, which those constraints time with the scan enable
free, so the swap of clean-1 that broke ``shift`` would have read the same
hold in both modes. No swap was judged in ``shift`` itself.


A second whole make signoff (run clean-2)
-----------------------------------------

``make signoff JOBS=8`` ran in a clean clone of commit ca2a328 (the shift
constraints of ca88c78, the guard band check and the centred tile straps)
from 06:06 to 10:21, 255 minutes, with a scratch build of the tile and,
from 08:14, the next clean build beside it. The tile came out as
stop-route-12 of the scratch build (the same netlist, DEF, SPEF but for
its date, LEF and timing views), and the top as top-route-20. The top's
synthesized netlist is the same file as top-route-19's (29c5a3ac776b),
since the new tile views did not change it.

=====================  ========  ===============================================
step                   time (s)  result
=====================  ========  ===============================================
stop-gds               2,714     pass
stop-views             144       pass
stop-signoff           834       SIGNOFF PASS, 27 checks (setup +13.7 ps, hold
                                 +8.0 ps, drop 0.40% per rail)
top-gds                7,007     pass; final report setup -4.8 ps at SS, hold
                                 +14.6 ps at SS and +5.8 ps at FF
top-signoff            2,151     SIGNOFF FAIL on slack, clocks and record
stop-scan-shift        112       pass
top-scan-shift         621       pass
flat-timing-SS-func    279       fail, 15 of 16 (flat setup -10.3 ps)
flat-timing-SS-shift   275       pass, 16 of 16
flat-timing-FF-func    270       pass, 16 of 16 (flat hold +0.8 ps)
flat-timing-FF-shift   262       pass, 16 of 16 (flat hold +0.8 ps)
timing-reports         619       pass
guard-band             0         fail, 4 items
stop-layout            3         pass
top-layout             4         pass
reset-xcheck           2         pass
=====================  ========  ===============================================

The top's sign-off failed three checks::

   fail setup/func/SS: -0.010469 ns (at least 0), mesh_in_valid to u_bridge.u_mesh_port.u_buffer.g_entry[1].entry_gate.gate/ENA; 1 of 20554 endpoints miss, by 0.01047 ns in all
   fail port_skew/func/FF/ring_clk: 0.04778 ns (at most 0.04715), eb_in_flit[20]$_DFF_P_/CLK at 0.4181, mean 0.4659; 3 of 1242 port registers over
   fail setup_slack_ns: -0.010469, recorded as 0.01189 (within 0.0189)

Hold read +1.08 ps at FF in both modes (into the same mesh port entry's
registers from ``mesh_in_flit[130]``), drop 1.51% on the worst rail and
172.3 mW. The flat check failed on the same setup path, and the guard band
check on it and on the FF hold. The ``shift`` sessions now read the same
hold as ``func`` at FF (+1.1 ps in the timing reports and flat), so the
shift reference of the fix above holds in the flow's flat stage too
(``flat needs FF shift`` listed the same 3,774 pins as ``func``).

The miss has one cause. The mesh port buffer's entry 1 clock gate has its
enable from ``mesh_in_valid`` through four SLVT gates, and its clock pin
at 513 ps at SS, 261 ps before the port reference register. The repair
stage moves delay buffers from below a gate to ahead of it when its enable
misses, but only within the gate's port skew room, since its registers are
mesh port registers::

   port skew: u_bridge.u_mesh_port.u_buffer.g_entry\[1\].entry_gate.gate room SS 23.1 ps, FF 19.1 ps, at most 0 delay buffers
   repair: u_bridge.u_mesh_port.u_buffer.g_entry\[1\].entry_gate.gate enable at -2.1 ps, 0 delay buffers put ahead of it (1 wanted, capped by port skew)
   closure: u_bridge.u_mesh_port.u_buffer.g_entry\[1\].entry_gate.gate enable at -2.7 ps, its hold at 102.4 ps, launch from its 153 registers at 537.9 ps, left for want of port skew room

A delay buffer is one BUFx4 stage, 24 ps at SS (``TOP_BALANCE_STEPS``), and
the room was 23.1 ps, so the closure ended at -2.7 ps where top-route-19's
ended at +15.0 ps, and the flat stage's routing took it to -10.5 ps in
sign-off. Four other gates of the same buffer took two buffers each in
this build. A delay step finer than the room (a smaller buffer or a hold
cell of about 10 to 15 ps), or moving a share of the gate's own branch
buffers rather than whole stages, would have fitted; neither was built.
The port skew miss at FF is a link register of the top (``eb_in_flit[20]``)
0.6 ps over the limit, which the flow's margin of 6 ps against the limit
did not keep after the final routing.

The two clean builds (commit 6869213 on stop-route-11, and ca2a328 on
stop-route-12 with the same top netlist) part by 22.4 ps of setup at SS in
sign-off (+11.9 ps on top-route-19, -10.5 ps on top-route-20). The flow's
guard band of 10 ps does not cover that spread where a clock gate sits at
the end of its port skew room.

A third clean build, and the repair of a late-failing gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff JOBS=8`` of commit 3cf07ac (run clean-3, whose flow inputs
differ from ca2a328's only in the ``shift`` constraints' branch for a
netlist without scan flops) was started in another clean clone at 08:14,
beside clean-2. Its tile was stop-route-12 again, and its top's databases
from placement to the route stage were the same files as top-route-20's
(``2_place.odb`` 4f9e08290770, ``4_cts.odb`` f97e8bfb7394,
``5_route.odb`` 4105d4745c09). The ECO and repair databases differed as
files, but their logs were the same line for line, the mesh port gate's
cap included, so the run was stopped in its closure stage as a repeat of
top-route-20. Two clean builds of one flow at the pinned thread counts
therefore gave one layout here, with the mirroring's order left as it is.

The repair stage judges the gates twice. The first pass moves delay
buffers from under every gate whose enable misses to ahead of it; the
second adds new buffers, within the port skew room, to the gates that
still miss. Entry 1's gate began to miss only after the first pass had
moved the other gates, so it reached the second pass with its own two
buffers still below it, where the room capped new ones. Commit de880fb
lets such a gate move its own buffers first, which keeps its registers'
arrival. The top was then built again from clean-3's ECO database with
that change (run top-route-21)::

   repair: u_bridge.u_mesh_port.u_buffer.g_entry\[1\].entry_gate.gate has 2 delay buffers on each way down, 2 moved ahead of it
   repair: u_bridge.u_mesh_port.u_buffer.g_entry\[1\].entry_gate.gate enable at 44.3 ps, -1 delay buffers put ahead of it

The second line's count is the request for a gate that no longer misses,
and nothing is added for it. The closure stage then ended at setup
+15.3 ps at SS and hold +4.8 ps at FF, against -2.7 and +5.0 ps on
top-route-20.

Sign-off of top-route-21 (in the clean-3 clone, on stop-route-12): SIGNOFF
FAIL on ``clocks`` alone (port skew 48.97 ps at FF at ``eb_in_flit[20]``, limit 47.15 ps; 28 checks passed, record included), with setup
+5.75 ps at SS and hold +0.24 ps at FF, 172.27 mW. Flat timing passed at SS
and FF in ``func`` (16 of 16 each; setup +5.6 ps, hold +0.2 ps at FF from
``mesh_in_flit[80]``), and the guard band check failed on the top (input
setup +5.8 ps, hold +0.2 ps at FF); the ``shift`` flat checks were not run.


The four RTL repairs and the top's port fixes
---------------------------------------------

Four RTL repairs (the SNOOP enable of the cycle in which it is taken, the
configuration and mesh readies in the first cycle of a ring reset, the mesh
outputs as ``mesh_peer_up`` falls, and a held COMBINE's clash with the other
head) were made on a new machine with an empty build folder, with the
floorplan check on the top, the closure's early port registers and the
flow's port delay shift beside them.

The first tile build with the repairs (commit c8b64ab's RTL, stopped in its
route stage) read setup at SS of -2.9 ps at placement, against +2.6 ps
for the RTL before the repairs, and then::

   3_cts.log:  SS: setup wns -19.5 tns -268.4, hold wns 21.2 tns 0.0 ps
   5_route.log: SS: setup wns -95.9 tns -7366.0, hold wns -21.0 tns -59.3 ps
   5_route.log: repair round 1: setup -133.4 ps, hold 9.9 ps

on a path from the cluster port's inject flit through the head clash to a
link buffer's entry gate. The first form of the held COMBINE's repair made
the clash follow the combine table's read, which the design review had
named as a risk (R-1). The second form (commit 7f6db2c) keeps the clash on
the heads' decode and lets a held COMBINE yield from its second cycle by a
registered flag. The tile built again from it read:

=================  ============  ============
stage (SS setup)   first form    second form
=================  ============  ============
placement          -2.9 ps       +0.1 ps
clock tree         -19.5 ps      +9.7 ps
=================  ============  ============

A trial top, built from the tile's placed views of the RTL before the
repairs (for the flow's scripts only, not for sign-off), passed the
floorplan check's 11 items on its placed database (18.8% of the free rows,
4,209 pins on their sides). With the port delay shift, its clock tree
stage reported::

   port delays of ring_clk from cfg_rsp_rdata[9]$_DFF_P_/CLK: reference up to 3.9 ps later and 3.0 ps earlier than sign-off's
   port delays of fabric_clk from u_fabric_pipe.stage_q[0][469]$_SDFF_PN0_/CLK: reference up to 2.1 ps later and 0.0 ps earlier than sign-off's

Its closure stage listed four early port registers, two link registers
and two reset leaves, and buffered them::

   closure: port register clock eb_in_flit[1123]$_DFF_P_/CLK at FF -38.3 ps from the mean
   closure: port register clock u_ring_reset_pipe.g_stop[1].leaf_rst_n$_DFF_P_/CLK at FF -39.7 ps from the mean
   closure: ring_clk_balance_515_0_clock gives 2 sinks a buffer of their own, closure_early_1

and then stopped on DPL-0033, since the new buffers were not among the
cells that the closure legalizes. Commit c8b64ab adds them.

The second form's tile (stop-route-13) reached GDS with setup +15.8 ps at
SS and hold +6.6 ps at FF in the flow's final report. Its first sign-off
failed ``electrical`` alone::

   fail slew/func/SS: 2 pins over; worst scan_en_tree_1_542/A 0.3307 ns (at most 0.32), scan_en_tree_1_539/A 0.3268 ns (at most 0.32)

Both pins are loads of one BUFx4 that drives 16 scan enable tree buffers,
and the ECO swapped only hold cells for slew. Commit 3fd20c2 lets any
buffer driving a slew violation swap to SLVT where hold keeps its margin
(``eco: 1 drivers swapped to SLVT for slew``), and the stages from the ECO
on ran again. Sign-off then gave SIGNOFF PASS with 28 checks:

=================  ==============
figure             stop-route-13
=================  ==============
setup at SS        +15.8 ps
hold at FF         +6.6 ps
port skew          27.3 ps
power (virus, TT)  15.24 mW
drop VDD, VSS      0.48%, 0.42%
=================  ==============

The drop on VDD is over the goal of 0.45% (3.34 mV at 0.4 x 29.2 um, on
the west edge), where stop-route-12 read 0.40%. The peak lies west of the
first M5 strap (offset 3.654 um), where the rails alone feed the cells. That
strip is the tile's densest, 217 um2 of cells in 3.6 x 81 um against 178 to
194 um2 in the strips east of it, and holds the west ring input's registers,
input buffers and hold buffers (359 scan flops, 345 BUFx4, 232 HB2xp67).
The timing reports of the tile read setup +15.8 ps and hold +6.6 ps at FF
in ``func`` and +13.3 ps in ``shift``, so the tile meets the guard band.
Scan shift passed (8 chains, 8,902 flops), and the layout and floorplan
checks passed on the final database; the floorplan check had first
stopped there on a missing odb iterator (commit 326bda2).


The top with the repairs
------------------------

Run top-route-22 built the top from synthesis on stop-route-13, with the
closure's early port registers and the port delay shift. Port skew, which
top-route-21 had failed, passed at 37.3 ps against 47.15 ps, and the final
floorplan check passed its 11 items. Sign-off failed three checks::

   fail hold/func/FF: -0.00957 ns (at least 0), cl4_inj_valid to u_stop4/cl_inj_valid; 5 of 20549 endpoints miss, by 0.02116 ns in all
   fail capacitance/func/SS: 1 pins over; worst _19169_/Y 23.52 fF (at most 23.04)
   fail cell_area_um2: 5771.3, recorded as 5905.2 (within 118)

The five hold misses are ``cl3_inj_valid`` and ``cl4_inj_valid`` (-9.6 ps),
``mesh_in_valid`` into the mesh port's head register (-1.4 ps), and
``cl2_inj_valid`` and ``cl5_inj_valid`` (-0.4 ps), where the top had already
put a hold cell. The same inputs of stops 1, 2, 5 and 6 read setup of only
+3.2 to +3.8 ps at SS, and flat timing reads both sides short::

   FAIL flat setup SS func: worst -3.7 ps (cl1_inj_valid to u_stop1/cluster_port.held_gate.gate/ENA)
   FAIL flat hold FF func: worst -5.9 ps (cl4_inj_valid to u_stop4/cluster_port.held_valid$_SDFFE_PN0P_/D)

Inside the tile, ``cl_inj_valid`` reaches two endpoints: the enable of the
edge register's clock gate, whose clock arrives about 142 ps before the
registers', and ``held_valid``. Alone, the tile met both with room
(setup +52.8 ps at SS, hold +12.6 ps at FF). At the top, the input counts
from the top's reference register with no pessimism removal, so the 5%
derates act on the whole top tree (about 720 ps at SS) as well as the
tile's. Against the tile's own reading this cost 46 ps of setup at SS and
34 ps of hold at FF, which closed the window. No cell at the top can open
it, since a delay on the pin moves both ends.

The tile's constraints now carry the top's derate on the cluster inputs
other than the reply, and the tile and the top are to be built again from
them:

===================================  ===========  ===========
tile pins                            before       after
===================================  ===========  ===========
``cl_inj_*``, ``cl_ej_*`` input max  420 ps       470 ps
``cl_inj_*``, ``cl_ej_*`` input min  0 ps         -35 ps
===================================  ===========  ===========

A first trial tile gave the reply inputs the same minimum. Its clock tree
stage read setup -17.3 ps at SS from ``cl_rep_data[11]`` into the payload
register and -23.5 ps from ``cl_rep_tid[1]`` into the table's reply hits, and routing's repair rounds
ended near -125 ps, so it was stopped. The reply inputs keep a minimum of
zero: their 600 ps budget leaves the tile the narrower window, and the top
read their hold at +10.3 ps at FF.

The capacitance miss is an AOI21x1 driving the bridge's clockwise output
register ``cw_out_flit[92]`` over a long wire; the closure repairs
capacitance inside the limit on its own session's parasitics, and the
extracted wire came out 2% over the limit. The recorded cell area is of
top-route-19 and is to be recorded again with a passing top. Scan shift
passed (8 chains, 79,189 flops), and so did the layout check. The guard
band fails on the same inputs (setup +1.8 ps at SS, hold -9.6 ps at FF).

A tile with the new budgets (stop-route-14, commit e26b580, in a separate
build folder) reached GDS with setup +11.4 ps at SS and hold +4.0 ps at FF
in the flow's final report. Its timing views open the window at
``cl_inj_valid``:

===========================  ==============  ==============
``cl_inj_valid`` view arc    stop-route-13   stop-route-14
===========================  ==============  ==============
setup at SS                  143.1 ps        115.3 ps
hold at FF                   127.1 ps        86.7 ps
===========================  ==============  ==============

Against top-route-22's own paths to those pins, that is about 28 ps more
setup at SS and 40 ps more hold at FF, so a top built on it would clear the
five misses; no top has been built on it. Its sign-off read setup +22.2 ps
at SS, a drop of 0.43% on VDD and 0.42% on VSS (under the goal, on the same
grid as stop-route-13) and 15.29 mW, and failed two of its checks::

   fail hold/func/FF: -0.000471 ns (at least 0), stop_id[1] to cluster_port.inject_flit[150]$_DFF_P_/D; 1 of 17903 endpoints miss, by 0.000471 ns in all
   fail port_skew/func/SS/ring_clk: 0.049383 ns (at most 0.04715), g_direction[0].inject_queue.write_pointer[0]$_SDFFE_PN0P_/CLK at 0.323, mean 0.2736; 30 of 3700 port registers over

The flow's final report had shown both (input hold -0.8 ps at FF against
sign-off's reference, and the inject queue's write pointer 49.4 ps from
the mean at SS), and neither was repaired. Why the write pointer's clock
came out late was not traced. The tile is not used, and the build folder
keeps stop-route-13.

The top on the tile with the empty-range rejection
--------------------------------------------------

Run top-route-23 built the top from synthesis on stop-route-15 at the
pinned 14 threads. Its ECO left one pin short of hold instead of
top-route-22's seven::

   eco: hold left at u_bridge.u_mesh_port.head_valid$_SDFFE_PN0P_/D, hold -14.3 setup 15.4 ps

The first flat hold stage stopped on its own rule at an output port
(``cl0_ej_flit[0]``, +13.04 ps of hold at FF against its 14 ps target),
which has no cell of the top's to delay. The stage now names such a port
and stops only under the flow's hold guard band of 5 ps (commit 074190e),
and was run again from the closure's database. It buffered three drivers
near their capacitance limit, among them top-route-22's AOI21x1, and put
hold cells on the branches of eight mesh port pins::

   flat: hold cell for u_bridge.u_mesh_port.head_valid$_SDFFE_PN0P_/D on its branch at _24608_/A1
   flat: 4205 hold cells and capacitance buffers, 7152 nets edited

The closure's own routing had read setup -60.7 ps at SS on a mesh input
path with five hold cells, whose HB1xp67 cells came out at 57 to 73 ps
each; after the flat stage's routing the final report read -6.5 ps, on a
different path. Sign-off (``signoff run signoff/ers_top.toml -j 12``)::

   FAIL  slack        29 of 30 items passed, 317 s
           fail setup/func/SS: -0.005733 ns (at least 0), mesh_peer_up to u_bridge.u_mesh_port.head_valid$_SDFFE_PN0P_/D; 1 of 20554 endpoints miss, by 0.005733 ns in all
   PASS  electrical   13 of 13 items passed, 316 s

   SIGNOFF FAIL ers_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Hold passed at every corner (+6.37 ps at FF), port skew 38.7 ps at SS,
drop 1.49% and 1.41%, 171.1 mW, and the cell area of 5,885.1 um2 lies
within 2% of the recorded figure.

The failing path runs from ``mesh_peer_up`` through a rebuffer (an
HB1xp67 of fanout 9, 75 ps at SS), the AO21 where it joins
``mesh_in_valid``, and two hold cells of the ECO and repair stages (HB3xp67
and HB1xp67, 59 ps), to the register. The hold cells serve
``mesh_in_valid``, which the flat stage's branch cell now serves too.

===================================  ============  ============
item                                 top-route-22  top-route-23
===================================  ============  ============
setup at SS, sign-off                +1.78 ps      -5.73 ps
hold at FF, sign-off                 -9.57 ps      +6.37 ps
capacitance                          23.52 fF      passes
flow's final report, setup at SS     -1.1 ps       -6.5 ps
cells of the top's own (um2)         5,771         5,884
===================================  ============  ============

The top with the hold cells moved to their branches
---------------------------------------------------

Run top-route-24 ran the flat hold stage and the later stages of
top-route-23 again, on the same closure database, with the stage of commit
6d30eac (``make -C flow top-gds top-picture`` at the pinned 14 threads).
Before its hold rounds the stage now takes the earlier stages' hold cells
out from ahead of a top register's pin that is under its setup floor of
19 ps at SS, where each input of the gate that drives them can take their
hold on its own branch with setup to spare. Of the 77 endpoints under the
floor in the stage's own view, 50 had such cells; one passed that test::

   flat: endpoint u_bridge.u_mesh_port.head_valid$_SDFFE_PN0P_/D, setup -38.3 to 36.8 ps at SS with repair_hold_4611837 (HB1xp67_ASAP7_75t_L), eco_hold_117910949 (HB3xp67_ASAP7_75t_L) taken out, SS hold 39.3 to -33.3 ps, short 47.3 ps; FF hold -1.2 to -39.3 ps, short 53.8 ps

The others keep their cells, since setup through the gate's other input
leaves no room, as at the write pointers of the mesh port's buffer::

   flat: endpoint u_bridge.u_mesh_port.u_buffer.write_pointer[3]$_SDFFE_PN0P_/D at -14.4 ps of setup keeps eco_hold_71310483 (HB1xp67_ASAP7_75t_L): _22539_/A1 would need HB2xp67_ASAP7_75t_L, and setup through it is 47.6 ps

A first trial of the stage without that test, on the same database, took
the cells from all 50 and left 44 of them short of hold with no branch to
serve them, and was stopped. The hold rounds then served
``head_valid`` on the AO21's ``A1`` (``mesh_in_valid``) in rounds 1 and 3
and on its ``B`` (``mesh_peer_up``'s early branch) in round 2. Detailed
routing ended with no violation, and the final report read setup +7.4 ps
at SS and hold +20.1 ps at SS and +5.3 ps at FF, with 39,744 cells of the
top's own (5,884 um2).

Sign-off (``signoff run signoff/ers_top.toml -j 12``, 24 minutes) gave
SIGNOFF PASS with 30 checks::

   setup/func/SS 0.006507 ns (at least 0), mesh_peer_up to u_bridge.u_mesh_port.u_buffer.g_entry[1].entry_gate.gate/ENA
   hold/func/FF 0.005556 ns (at least 0), mesh_in_flit[115] to u_bridge.u_mesh_port.u_buffer.g_entry[1].entry_data[115]$_DFF_P_/D
   port_skew/func/SS/ring_clk 0.039984 ns (at most 0.04715), mesh_out_flit[8]$_DFF_P_/CLK at 0.8037, mean 0.7637; 0 of 1243 port registers over
   drop/VDD 1.4936 % (at most 1.9), 10.5 mV at u_stop5 (335.33, 139.32)
   drop/VSS 1.411 % (at most 1.9), 9.88 mV at u_stop2 (335.311, 46.44)
   SIGNOFF PASS ers_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At ``head_valid`` sign-off reads setup +48.8 ps at SS and hold +24.4 ps
at FF. The next commit changed only comments in the stage's script; the
flat and final stages were run again with it from the same closure
database, and the final DEF and netlist came out the same byte for byte,
and the SPEF the same but for its date line. Power is 171.1 mW, the cell area 5,885.4 um2, and mutants 30 of 30
(control 18 of 20).

===================================  ============  ============
item                                 top-route-23  top-route-24
===================================  ============  ============
setup at SS, sign-off                -5.73 ps      +6.51 ps
hold at FF, sign-off                 +6.37 ps      +5.56 ps
``head_valid`` setup at SS           -5.73 ps      +48.8 ps
flow's final report, setup at SS     -6.5 ps       +7.4 ps
cells of the top's own (um2)         5,884         5,884
===================================  ============  ============

A trial against the guard band
------------------------------

The top's guard band check fails on top-route-24's setup of +6.5 ps at the
mesh port buffer's entry clock gates. Run top-route-25 tried, on the same
closure database, a flat stage that also swapped the timing repair's
rebuffers that are delay cells, on paths under its setup floor, to BUFx2
cells of their flavour, and added the hold that each register behind them
lost to its shortfall. It swapped three::

   flat: rebuffer rebuffer7274 (HB1xp67_ASAP7_75t_L) to BUFx2_ASAP7_75t_L, setup through it -14.4 to 37.8 ps at SS, 37 registers, 4 of them newly short of hold
   flat: rebuffer rebuffer9770 (HB1xp67_ASAP7_75t_SL) to BUFx2_ASAP7_75t_SL, setup through it 15.1 to 17.2 ps at SS, 28 registers, 0 of them newly short of hold
   flat: rebuffer rebuffer9750 (HB1xp67_ASAP7_75t_L) to BUFx2_ASAP7_75t_L, setup through it 19.2 to 23.2 ps at SS, 5 registers, 0 of them newly short of hold

Its final report read setup +7.4 ps at SS, as top-route-24's, and hold
+22.5 ps at SS and +5.9 ps at FF. The worst path does not pass the
rebuffers: it runs from ``mesh_peer_up`` through ``_22533_`` (OA21), a
NAND2 and a NOR2 to the enable of entry 1's clock gate, whose clock
arrives 606 ps after the edge against 812 ps at the register that the
mesh inputs' delay counts from, so that the gate's setup time of 41 ps at
SS and the clock's spread leave 7.4 ps. The change was not kept, no
sign-off was run on it, and the build folder holds top-route-24 again.
The flat stage's script of the trial is not in the tree.

A timing session on top-route-24's final database with the five entry
clock gates swapped from ICGx3_ASAP7_75t_L to the SLVT flavour (no wire
changes) read the gates' enables at +14.5 ps at SS against +7.4 ps, but
the gates' registers then clocked about 4 ps earlier, and setup at their
data inputs from the mesh pins fell from +11.3 to +8.1 ps at SS, while
hold there at FF rose from +5.3 to +6.6 ps. The swap moves the guard band
miss rather than removing it, and was not made.
