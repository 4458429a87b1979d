Tile routing and the ECO stage
==============================

The first routed tile (stop-route-1, flow of commit 9b57048) routed clean
on M2 to M5 with no overflow, but the extracted timing was far from the
global-route estimate that the repair had worked on::

   global route, after repair:  SS: setup wns -4.8 tns -11.9
   detailed route:              detailed route: 0 violations
   extracted (6_final.log):     SS: setup wns -87.7 tns -2814.1, hold wns 5.7

The worst path runs from the park buffer's candidate select through three
buffers of a 160-bit select net to the east-bound output register. Its wire
delays read 97, 62 and 135 ps from a placement estimate on the routed
database, and 143, 76 and 204 ps from the extracted SPEF. The SPEF gave the
select net 20 fF, less than the estimate's 26 fF, but 4.8 kOhm of wire
against the 2 to 2.5 kOhm that the kit's M2 to M5 resistances give for its
length. With the resistances doubled, the same estimate read -85.9 ps for
WNS against the extracted -87.7 ps, and 142, 72 and 206 ps on the path, so
the flow's estimates now use twice the kit's resistance on M2 to M5
(``flow/common/open.tcl``).

With realistic estimates, one round of repair at global route no longer
held (stop-route-2): repair reached +10.5 ps, and legalizing its 110
buffers and 63 hold cells and rerouting their nets brought it back to
-61.7 ps. The route stage now repeats repair until the rerouted nets hold.
In stop-route-3 (commit 3cf82a5) the rounds read -61.7, -27.2 and +10.1 ps,
and detailed routing ended with no violations. Extracted, the tile missed
setup by 10.8 ps (25 endpoints) and hold by 14.1 ps at SS and 4.4 ps at FF.

The hold misses were input paths from ``cl_rep_data`` to the combine
table, whose gated branches had come out up to 93 ps after the mean clock
arrival once the tree's wires were also estimated at twice the resistance.
The tree now keeps the kit's M5 figure, as in stop-route-1, where the skew
was 61 ps.

ECO stage
---------

The ECO stage (``flow/stop/eco.tcl``) extracts the routed tile and passes
it through unchanged when both corners meet setup, hold and the design
rules. Three ways of repairing the misses were tried on stop-route-3:

========================================  ===================================
attempt                                   outcome
========================================  ===================================
``repair_timing`` on the extracted SPEF,  the detailed router counted 697,497
incremental global route of the 777       markers at 30% of its first pass,
changed nets, detailed route              since it routed every net again
                                          over the old wires; stopped
``repair_timing`` on the extracted SPEF   RSZ-0074 with incremental global
alone                                     route, signal 11 without it
threshold swaps chosen from the           setup -10.8 to +15.1 ps with 58
extracted paths                           cells swapped to SLVT, no rerouting;
                                          hold unchanged, since the worst
                                          hold path holds only one buffer,
                                          already RVT
========================================  ===================================

The stage keeps the threshold swaps. A hold miss that they cannot mend
needs a delay cell and new wires, which this stage does not yet place.

Stop-route-4
------------

Stop-route-4 (the tree back on the kit's M5 figure) built a tree with 65 ps
of skew at SS and port registers at most 37 ps from the mean arrival. Four
rounds of repair at global route read -56.0, -48.8, -16.8 and -16.9 ps, and
detailed routing ended with no violations. The ECO stage of commit e68532c
then found and mended::

   SS: setup wns -13.3 tns -20.7, hold wns -4.4 tns -5.1 ps
   FF: setup wns 120.9 tns 0.0, hold wns -1.4 tns -1.4 ps
   eco: 18 cells swapped to SLVT for setup
   eco: 2 cells swapped to a slower Vt for hold
   SS: setup wns 5.2 tns 0.0, hold wns 0.9 tns 0.0 ps
   FF: setup wns 120.9 tns 0.0, hold wns 0.4 tns 0.0 ps

The first sign-off run of that database failed routing and DRC with 14,884
M2 min-area and 8,434 V1 enclosure markers, and ``routing`` noted that no
wire had a patch: the ECO stage had extracted in the session that wrote its
database, and extraction drops the router's patches. The extraction now runs
in a session of its own (``flow/stop/extract.tcl``), and routing and DRC
passed. Sign-off also read hold up to 4.4 ps worse than the flow's own
extraction, on input paths from ``cl_rep_data`` through one RVT buffer into
combine-table entries:

   fail hold/func/SS: -0.004405 ns (at least 0), cl_rep_data[56] to combine_table.entry_data[1016]$_DFF_P_/D; 4 of 17703 endpoints miss

These paths hold no cell that a faster or slower Vt could mend, but the
capture flop can: an RVT scan flop read about 5 ps more hold slack at SS
than an LVT one. The ECO stage of commit ef6c610 takes capture flops as
candidates too and aims 5 ps above zero::

   eco: 37 cells swapped to a slower Vt for hold
   SS: setup wns 5.2 tns 0.0, hold wns 6.2 tns 0.0 ps
   FF: setup wns 120.9 tns 0.0, hold wns 4.9 tns 0.0 ps

With that database every timing item of the tile's sign-off passed (the
README gives the figures).

Stop-route-7 to stop-route-9
----------------------------

Stop-route-7 was the first build with the cluster reply registered at the
tile's pins (commit ac9bcc3). It ended at setup +14.0 ps and hold +19.3 ps
at SS and +7.1 ps at FF, and its sign-off run failed three checks: clock
slew 68.2 ps at TT at ``cluster_port.unicast_east[7]`` against 60, slew
416 ps at a pin driven by a hold cell (``HB2xp67_ASAP7_75t_R``) against 320,
and the record of its figures. The register sat 56 um from its clock
driver, so the tree now gives a register more than 45 um away a leaf
buffer of its own (commit 27b62db), and the tree's worst clock slew came
down to 45.6 ps at SS. Stop-route-8 repaired the design rules inside each
repair round after its setup repair, and three reroutes took the link
buffers' gate enables to -147.8 ps, so it was stopped. Stop-route-9 read
-53.9, -99 and -163 ps in its rounds and was stopped as well. The route
stage now repairs the design rules once, 20% inside their limits, ahead of
the rounds (commit e069eaa).

Stop-route-10 and its rebuild
-----------------------------

Stop-route-10 built the tile of commit 8c4f46a (flow of e069eaa with the
combine table's second-reply fix) from an empty build folder on a new
machine at 8 threads. A second build of commit 1a06193, whose flow and RTL
are the same, ran beside it from a clean clone in a folder of its own at
the same thread count. Every stage's output was the same file in both
builds:

=====================  ==============  ==============
file                   build           clean clone
=====================  ==============  ==============
``1_synth.v``          dbbd1e71034b    dbbd1e71034b
``3_cts.odb``          a28a6dfd971e    a28a6dfd971e
``5_route.odb``        5d2cc15296c3    5d2cc15296c3
``5_2_eco.odb``        ed136315ec65    ed136315ec65
``6_final.def``        facd356ae7ad    facd356ae7ad
``6_final.v``          5da443088292    5da443088292
``ers_stop_SS.lib``    9b3ab16ba4b8    9b3ab16ba4b8
``ers_stop.lef``       459e8c64328c    459e8c64328c
=====================  ==============  ==============

(first 12 digits of SHA-256). The SPEF files differ only in their
``*DATE`` line. The tile flow is now pinned at 8 threads
(``STOP_NUM_THREADS``), as the top's is at 14, so that ``make signoff``
rebuilds this tile whatever its job count.

The flow's final report read setup +10.1 ps and hold +11.7 ps at SS and
hold +2.1 ps at FF. Sign-off passed every check but one::

   FAIL  slack        29 of 30 items passed, 393 s
        fail setup/func/SS: -0.000853 ns (at least 0), cl_rep_valid to combine_table.reply_hit[3]$_SDFF_PN0_/D; 1 of 17897 endpoints miss, by 0.000853 ns in all

The flow read the same path at +15.7 ps. The port delays count from a
reference register that the constraints take as the register nearest the
mean clock arrival. Sign-off times each corner in a session of its own and
took ``cl_ej_flit[33]`` at SS. The flow's sessions load SS and FF together,
and there the register nearest both means at once is
``cluster_port.held_flit[113]``, 15.8 ps earlier at SS than the register
nearest the SS mean (8.4 ps earlier at FF). Every input path therefore read
15.8 ps kinder in the flow. Before the ECO the reply inputs had 23.5 ps
against sign-off's reference. The ECO then swapped cells on them to a
slower Vt for hold, judging setup by the flow's kinder figure, and left
-0.0 ps.

Stop-route-11: ports against sign-off's reference
-------------------------------------------------

The ECO and final stages now measure, at each corner, how far the flow's
reference register lies from the register nearest that corner's mean, and
report the ports' slack with that difference taken off
(``flow/stop/reference.tcl``). The ECO repairs input setup and output hold
with the difference added to its margins, and a hold swap in the cone of
the inputs must leave setup the difference above the margin. Stop-route-11
reran the ECO, final and view stages of stop-route-10 with this flow
(commit ddbc4b0)::

   SS: reference -15.8 ps from sign-off's; against it input setup 23.5, output hold 58.4, input hold -2.7, output setup 40.4 ps
   eco: 200 cells swapped to SLVT for setup
   eco: 10 cells swapped to a slower Vt for hold
   SS: setup wns 16.9 tns 0.0, hold wns 11.6 tns 0.0 ps
   FF: setup wns 95.7 tns 0.0, hold wns 2.1 tns 0.0 ps
   SS: reference -15.8 ps from sign-off's; against it input setup 18.8, output hold 58.4, input hold 11.6, output setup 40.4 ps

=====================================  ===============  ===============
figure                                 stop-route-10    stop-route-11
=====================================  ===============  ===============
setup at SS, flow's final report       +10.1 ps         +16.9 ps
input setup at SS against sign-off's   -0.0 ps          +18.8 ps
reference
hold at SS, flow                       +11.7 ps         +11.6 ps
hold at FF, flow                       +2.1 ps          +2.1 ps
setup at SS, sign-off                  -0.85 ps         see below
=====================================  ===============  ===============

The ECO's own report after its swaps reads setup -1083.6 ps at SS in the
same session, while the final stage, which reads the ECO's database in a
session of its own and extracts again, reads +16.9 ps. The cause of the
ECO session's reading was not found, so the ECO's closing figures are not
used and the final stage's are. Hold at FF stays at +2.1 ps from
``stop_id[1]`` into ``cluster_port.inject_flit[150]``, under the guard band
of 5 ps. The ECO finds no cell on that path to slow down.

Sign-off run ``ers_stop`` of stop-route-11 (``signoff run signoff/ers_stop.toml
-j 4 --record``, 31 minutes) gave SIGNOFF PASS with 27 checks passed, and
wrote its figures to ``runs/signoff.csv``. The testbench in that run was the
committed one with tests for two of the top's surviving mutants being added
in the working tree::

   PASS  slack        30 of 30 items passed, 664 s
   PASS  clocks       10 of 10 items passed, 1417 s
   PASS  ir           2 of 2 items passed, 1573 s
   PASS  mutants      2 of 2 items passed, 1819 s
   figures: ... power_mw=11.607 period_ns=0.943 setup_slack_ns=0.016854 hold_slack_ns=0.007096 ...
   SIGNOFF PASS ers_stop: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==========================================
item                                   stop-route-11, run ``ers_stop``
=====================================  ==========================================
setup                                  +16.9 ps (guard band 10)
hold                                   +7.1 ps (guard band 5)
port skew at SS                        33.8 ps against 47.15
clock slew at TT                       41.6 ps against 60
static drop, VDD and VSS               0.30% and 0.33% against 0.5 (goal 0.45)
power on the workload                  11.61 mW
mutants                                29 of 30 (86.7% by the tile's own
                                       testbench alone), control 19 of 20
=====================================  ==========================================

The surviving mutant holds a park buffer's ``older`` bit at 1 in reset
(``rtl/ers_park_buffer.sv``, line 124), in both the full and the control
draw.

stop-route-15: split tree nets and clock cell swaps
--------------------------------------------------

The tile with the empty-range rejection of commit aae295f was built from
synthesis in the build folder at the 8 threads of the tile flow. Two
changes to the tile flow came from stop-route-14, whose sign-off failed on
port skew and hold.

On stop-route-14 the first-level net of the ungated registers' tree ran from
one BUFx12 to ten leaf buffers over 47 by 45 um. The placement estimate gave
it 7 ps of wire at SS. The detailed router took 32.6 um of it onto M3 (2.0 um
on stop-route-13, with the same tree), and the extracted net read 41 ps of
wire and 129 ps of slew at its far leaves. Those leaves held the inject
queue's write pointer, 49.4 ps after the mean arrival, and the capture
register of ``stop_id[1]``, whose hold missed by 0.47 ps at FF. The clock
tree stage now cuts each net between tree buffers whose loads span more than
80 um in two, with a second driver of the same cell for the half farther from
the first (``STOP_TREE_SPLIT_SPAN``). On stop-route-15 it split two nets.

The new placement gave a tree whose combine table payload branches came out
late: 38.8 ps from the mean at SS right after the tree was built, and 37.1 ps
with no net split in a trial from the same placement, so the split did not
cause it. The routed tile read 45.4 ps. The ECO now swaps the threshold
voltage of the clock cells on the path to the port register farthest from
the mean, leaf first, and keeps a swap only where the offsets shrink and the
worst setup and hold paths keep their slack or the ECO's margins
(``STOP_ECO_PORT_SKEW``, 42 ps). On stop-route-14's routed database one swap
took the offset from 49.4 to 42.8 ps and the FF input hold against
sign-off's reference from -0.8 to +1.3 ps. On stop-route-15 four leaf
buffers of payload branches went to SLVT::

   eco: port register clock 45.4 ps from the mean at combine_table.entry_data[717]$_DFF_P_ (SS)
   eco: 4 clock cells swapped for port skew
   eco: port register clock 41.4 ps from the mean at combine_table.entry_data[273]$_DFF_P_ (SS)

Sign-off run ``ers_stop`` (``signoff run signoff/ers_stop.toml -j 3``, 41
minutes) gave SIGNOFF PASS with 28 checks::

   PASS  slack        30 of 30 items passed, 953 s
   PASS  clocks       10 of 10 items passed, 2182 s
   PASS  mutants      2 of 2 items passed, 2469 s
   SIGNOFF PASS ers_stop: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=====================================  ===============  ===============
item                                   stop-route-14    stop-route-15
=====================================  ===============  ===============
setup at SS, sign-off                  +22.2 ps         +12.5 ps
hold at FF, sign-off                   -0.47 ps         +7.5 ps
port skew at SS                        49.4 ps          41.4 ps
clock slew at TT                       42.5 ps          36.5 ps
static drop, VDD and VSS               0.43%, 0.42%     0.41%, 0.42%
power on the workload                  15.29 mW         15.19 mW
mutants, full and control draw         30 of 30, 19/20  30 of 30, 19 of 20
branch coverage                        98.6%            98.6%
=====================================  ===============  ===============

The static drop meets the goal of 0.45% on both rails. Its peaks lie at the
east edge, at input buffers of the east ring port.

