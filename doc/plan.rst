Eremurus-RS specification
=========================

Eremurus-RS is the snoop-and-data ring of one processor quadrant. Eight stops,
each serving one core cluster, sit on a bidirectional ring of 160-bit
credit-based links. A broadcast SNOOP is copied to every cluster as it passes,
and the clusters' replies are merged into a COMBINE flit that follows the SNOOP
round the ring. The block also holds a bridge to the mesh (node 8), the
configuration injector, and three pipeline stages of a neighbor's 288-bit
fabric bus that crosses it. The kit is ASAP7, and the ring clock is 1.06 GHz at
the slow corner (SS, 0.63 V, 100 C).

The ports, the flit format, the register map and every outcome seen at the
ports are given in the Eremurus-RS interface manual. This manual gives the
structure, the pipeline, the sizes and the margins behind them.

Levels, clocks and modes
------------------------

============  ============  ==================================================
level         module        contents
============  ============  ==================================================
stop tile     ``ers_stop``  one stop, hardened once and placed eight times
top           ``ers_top``   eight ``ers_stop``, fourteen link stages, the
                            bridge node, the configuration injector, the
                            fabric pipeline and the reset synchronizers
============  ============  ==================================================

==============  ========  =====================  ==============================
clock           period    setup / hold           used by
                          uncertainty
==============  ========  =====================  ==============================
``ring_clk``    0.943 ns  30 / 8 ps              stops, link stages, bridge,
                                                 injector
``fabric_clk``  0.833 ns  25 / 8 ps              the fabric pipeline alone
==============  ========  =====================  ==============================

The two clocks are asynchronous, and no signal crosses between them. In the
functional mode (``func``) ``scan_en`` and ``test_mode`` are 0. In the shift
mode (``shift``) both are 1 and every clock port carries a 10 ns scan clock.

Flit and transaction ID
-----------------------

The flit's fields and the merge fields of a COMBINE are given in
Eremurus-RS interface, Flit, and the routing rule in its section Ring order
and routing.

A transaction ID names one broadcast from the injection of its SNOOP until
its COMBINE returns to the originator. The ID space has ``COMBINE_DEPTH`` IDs
and is shared by the whole ring, and the combine table of every stop has one
entry per ID. The requirement that outstanding broadcasts per stop equal the
table depth is read as follows. At most ``COMBINE_DEPTH`` broadcasts are
outstanding in the ring at a time, and since every broadcast passes every
stop, each stop tracks all of them in its own table. A stop originates
broadcasts only under the IDs that it owns, which ID_RANGE sets, and the
stop, not the cluster, stamps a free owned ID into an injected SNOOP. The
bridge originates no broadcast. An ID can be reused as soon as its COMBINE
returns, because the COMBINE has by then passed every other stop and left the
entry of that ID IDLE at each of them.

At reset the IDs are dealt out in order, ``floor(COMBINE_DEPTH/8)`` to each
stop and one more to each of the first ``COMBINE_DEPTH mod 8`` stops, so that
every ID has an owner at every depth in the accepted range.

=============  ==========  ==========  ==================================
COMBINE_DEPTH  IDs per     IDs per     first ID of stops 0 to 7
               stop, 0-3   stop, 4-7
=============  ==========  ==========  ==================================
16             2           2           0, 2, 4, 6, 8, 10, 12, 14
20             3           2           0, 3, 6, 9, 12, 14, 16, 18
24             3           3           0, 3, 6, 9, 12, 15, 18, 21
28             4           3           0, 4, 8, 12, 16, 19, 22, 25
=============  ==========  ==========  ==================================

The stop
--------

Each direction of the stop has its own path from the input pins to the
output register, with its own queues. The combine table, the registers and
the cluster port are shared by both directions.

====================  ========================================================
unit                  contents
====================  ========================================================
link input buffer     8 entries per direction, written from the input pins,
                      with the head read straight from a register
merge stage           one cycle from the buffer head to the output register:
                      decode, table read, merge, conversion, hold and credit
                      decision, output select
park buffer           2 entries per direction for COMBINE flits whose reply
                      is late
output register       per direction, 160-bit flit with valid and token
injection arbiter     per direction: priority, bubble rule, wait counters and
                      the token
credit counter        per direction, zero at reset, raised by the credit pin
                      and lowered by each flit sent
injection queue       4 entries per direction
ejection queue        4 entries per direction, both sharing the eject channel
combine table         ``COMBINE_DEPTH`` entries in flops, each a state, shared,
                      dirty, data_valid and retry bits and a 64-bit data word
cluster port          inject and eject channels registered at the tile edge, a
                      reply channel whose payload and table hits are
                      registered, and ``cl_ring_up``
registers             the map of Eremurus-RS interface, Registers, written and
                      read by configuration flits
====================  ========================================================

Pipeline
~~~~~~~~

A flit on the input pins is written into the link input buffer at the first
edge. In the next cycle the merge stage acts on the buffer head, which comes
from a register, so the stage starts at a flop. It decodes the head, reads
the table entry named by the tid field, merges, converts the flit where its
action says so, decides on hold and credit, and selects the output. The
result is written into the output register at the second edge.

============================================  ======  =========================
path                                          cycles  note
============================================  ======  =========================
input pins to output pins, nothing waiting    2       the limit is 3
merge of a passing COMBINE with its entry     1       inside the merge stage's
                                                      cycle, so a COMBINE
                                                      crosses as fast as any
                                                      flit
reply on ``cl_rep_*`` to the merge stage      2       taken and judged in cycle
                                                      N, written in N + 1, seen
                                                      in N + 2, with no
                                                      forwarding path
merge stage to ``cl_ej_*``                    2       into an empty ejection
                                                      queue in cycle N, offered
                                                      in N + 2 when the eject
                                                      register is free
spent credit to usable again                  6       4 on a bridge link
token through one node or link stage          1
============================================  ======  =========================

A reply is judged against its entry's state in the cycle in which it is
taken. The result for each entry and the reply's payload are registered, so
that the reply pins reach only flops, and the entry is written one cycle
later. Eremurus-RS interface, Combine table, gives the outcome of a reply
against each ring event at the stop, cycle by cycle.

Credit loop and buffer size
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit loop is counted register by register, for a credit spent in
cycle ``t`` on a link with a link stage. Each line names the register that is
written at the end of the cycle.

=========  ===================================================================
cycle      register written
=========  ===================================================================
t          sender's output register (the flit, and one credit spent)
t + 1      link stage's flit register
t + 2      receiver's buffer entry
t + 3      receiver's credit register, as the flit leaves the buffer head at
           once
t + 4      link stage's credit register
t + 5      sender's counter, which takes the credit pin directly
=========  ===================================================================

The credit can be spent again in cycle ``t + 6``, so the loop ``L`` is
6 cycles. The links into and out of the bridge have no link stage, and their
loop is 4 cycles.

In a stream of one flit per cycle, the credits of the last ``L - 1`` cycles
are on their way back at the start of every cycle, so the counter of a link
whose receiver has ``D`` entries holds ``D - L + 1``.

=========  ==========  =======================================================
entries    counter in  what the entry adds
           a stream
=========  ==========  =======================================================
L          1           a passing flit every cycle
L + 1      2           an injection finds the two credits of the bubble rule
L + 2      3           the upstream node can still inject after this node
                       has displaced one flit
=========  ==========  =======================================================

A flit is displaced when a node injects ahead of its passing head. The head
waits a cycle while the input stream goes on, so the node's buffer holds one
flit more until a gap arrives, and the counter of its upstream neighbor reads
one less. A stop's buffer therefore has 6 + 2 = 8 entries and the bridge's
4 + 2 = 6. Where a stop receives from the bridge the loop is 4 cycles, and
the 8 entries give the bridge more credit than it needs.

Merge stage
~~~~~~~~~~~

The action for each kind of head flit is given in Eremurus-RS interface,
Stop behavior, and the merge rule in its section Merging. The entry of a
transaction ID moves through the states below at every stop other than the
originator, whose own entry its broadcast never uses.

==========  ===================================  ==============================
state       event                                next state
==========  ===================================  ==============================
any         ring reset                           IDLE
IDLE        SNOOP passes, cluster present        SNOOPED, copy ejected
IDLE        SNOOP passes, cluster absent         REPLIED, empty reply
SNOOPED,    SNOOP passes                         POISONED, ERROR.table_conflict
REPLIED,
POISONED
SNOOPED     reply taken on ``cl_rep_*``, none    REPLIED a cycle later, reply
            for the ID in the cycle before       stored
SNOOPED     reply taken on ``cl_rep_*`` in the   unchanged, reply dropped,
            cycle after another for the ID       ERROR.bad_reply a cycle later
IDLE,       reply taken on ``cl_rep_*``          unchanged, reply dropped,
REPLIED,                                         ERROR.bad_reply a cycle later
POISONED
SNOOPED     cluster-present bit cleared          REPLIED, empty reply
REPLIED     COMBINE at the head                  IDLE, merged and forwarded
SNOOPED     COMBINE at the head                  SNOOPED, COMBINE parked (held
                                                 at the head while the park
                                                 buffer is full)
IDLE,       COMBINE at the head                  IDLE, forwarded with error,
POISONED                                         ERROR.combine
REPLIED     parked COMBINE re-enters             IDLE, merged on re-entry
POISONED    parked COMBINE re-enters             IDLE, error set,
                                                 ERROR.combine
==========  ===================================  ==============================

A parked entry becomes POISONED only when ID ranges overlap through misuse,
and the parked COMBINE then re-enters with its error bit set. Where two
events meet on one entry in one cycle, a reply that is judged or written as
its COMBINE is parked is kept, a SNOOP that poisons the entry in the cycle in
which a reply is judged or written wins, and a clockwise head acts one cycle
before a counterclockwise head.

Injection arbitration
~~~~~~~~~~~~~~~~~~~~~

Each output register takes, in order of priority, the passing head, a
replied parked COMBINE, or the injection queue head. A passing flit needs one
credit. An injected or re-entering flit needs two, so an injection never
takes the last free entry of the next buffer, and each ring direction always
keeps a free entry into which a flit can move (bubble rule).

Because passing flits have priority, a stream can hold a stop's counter
below two indefinitely, and starvation is therefore bounded with a token.
Each direction carries one token, a one-bit pulse beside the flit on every
link. It passes one node or one link stage per cycle, so a free token passes
each node every 16 cycles (nine nodes and seven link stages). The bridge
creates both tokens in the first cycle after the ring reset.

A stop counts, for its oldest replied parked COMBINE and for its injection
queue head, the cycles in which that candidate is ready and not served. A
candidate whose count reaches STARVE_LIMIT is starved, and its stop takes the
token when it passes and keeps it for that candidate. As soon as its
counter reads two, the holder injects the starved candidate ahead of the
passing head, and it sends the token on in the next cycle. Below two credits
it forwards the passing head only while its link input buffer is full. The
free entries downstream then gather in front of it, while a full buffer
still moves, so the direction never freezes (the message model found that a
holder that never forwards can stop a full direction for good). A node that
has not seen the token for 20 cycles knows that another node holds it and
starts no injection from its injection queue (the bridge has the stop's
arbitration). Passing flits, re-entering parked COMBINEs and ejection go on.

The wait of a starved candidate is bounded in three steps.

1. The candidate is starved at most STARVE_LIMIT cycles after it became
   ready.
2. The token reaches the next starved node within 16 cycles. That node takes
   it in some cycle, and every other node, whose count was cleared when the
   token last passed it, starts no queue injection from 20 cycles after that
   cycle on. Within ``D`` more cycles the holder's counter reads two and it
   injects. One hold, with the travel before it, thus takes at most
   16 + 20 + ``D`` cycles.
3. Each of the eight other nodes of the direction (seven stops and the
   bridge) takes the token at most once before the waiting stop does,
   because a holder sends the token on and the token must pass the waiting
   stop before it can come back. With the stop's own hold there are at most
   nine holds.

A starved candidate is therefore served within
``STARVE_LIMIT + 9 * (16 + 20 + D)`` cycles. The bound counts a full lap of
travel before each hold, which is generous, since the travel of all holds
together is about one lap. ``D`` is the longest time in which, with no new
injection from any queue, two free entries gather in front of the holder. It
depends on how many flits the direction holds, on how quickly the clusters
take ejected flits and send the replies that parked COMBINEs wait for, and on
how quickly the mesh partner returns credits. It is bounded under the rules
on the cluster and the mesh partner, because the flits of the direction
reach their destinations while the holder forwards from its full buffer, and
re-entries are limited to the COMBINE flits already on the ring. For the
bench's starve case, ``D`` is measured by the starve run.

Lapping and the ejection claim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unicast for a stop whose cluster is present, and that finds no ejection
slot that it may use, is forwarded with its lap count (the tid field) raised
by one and offered again on its next pass. Lapping keeps a slow consumer
from stopping the ring, and it is the reason why unicasts between one source
and one destination can arrive out of order. The bridge treats REQ and RSP for
node 8 the same way, with its 2-entry ejection queues and the mesh partner
in the cluster's place.

When a unicast is forwarded for lack of a slot, each direction records its
own claim, holding the highest lap count that it so forwarded. While a claim
stands, a flit of that direction whose lap count is at least the claim's
needs one free slot, and every other flit for the cluster in that direction
(a unicast with a lower lap count, a SNOOP copy or a combined response) needs
two. The claim ends when such a flit is ejected. A
combined response that finds no slot waits at the head and never laps. The
message model showed that a claim open to any lapped flit lets the most
lapped flit be overtaken without limit.

The delivery bound follows from cluster rule 1, which makes the cluster
accept ejected flits at its own pace, whatever the ring carries. Let ``C`` be
the longest time between two flits taken from one ejection queue while it
holds flits, and ``T`` the time a lapped flit takes for one lap (25 cycles
when nothing waits, 2 in each of nine nodes and 1 in each of seven link
stages). Within every ``C + T`` cycles a slot frees and the most lapped flit
for the queue reaches it, so no lap count exceeds the number of unicasts for
that stop and direction in flight, and a flit is delivered within that many
laps of ``C + T`` cycles. Order by lap count is lost once more than 31 such
flits are in flight, where the lap count saturates.

Parking and re-entry
~~~~~~~~~~~~~~~~~~~~

A COMBINE from another stop whose entry is still SNOOPED is moved into the
direction's park buffer, which frees its buffer entry so that the flits
behind it pass. Only while both park entries are taken is it held at the
buffer head, and HOLD_CYCLES counts those cycles. Once its entry is REPLIED,
the parked COMBINE is merged and becomes a re-entry candidate, which takes
the output register after the passing head and ahead of the injection queue,
with the two credits of the bubble rule. Two parked flits of one direction
that are both replied re-enter in the order in which they were parked.
Re-entry goes on while another node holds the token, because a stop whose
park buffer is full can pass its head only after a parked COMBINE has left.
A waiting re-entry counts toward starvation like the queue head. Under
cluster rule 2 a reply never waits on ring traffic, so every parked COMBINE
leaves, and a late reply delays only its own broadcast, plus the flits
behind its COMBINE while both park entries are taken.

Registers
~~~~~~~~~

The register map is given in Eremurus-RS interface, Registers. The registers
change the stop's behavior as follows.

=================  ===========================================================
register           effect
=================  ===========================================================
ID                 none, it reports the straps and the built-in
                   ``COMBINE_DEPTH``, from which software deals ID ranges
CONTROL [0]        while clear, SNOOPs pass without a copy and unicasts for
                   the stop are dropped. Clearing it answers the entries that
                   wait for a reply and empties the ejection queues.
CONTROL [1]        while clear, SNOOPs that the cluster offers are taken and
                   dropped. It must be clear for an ID_RANGE write to be
                   accepted.
CONTROL [3:2]      the direction of the stop's SNOOPs, with unicast routing
                   unaffected
ID_RANGE           the IDs that the stop stamps into SNOOPs. While all of
                   them are in flight the inject channel takes no SNOOP.
STARVE_LIMIT       the wait after which a candidate is starved and its stop
                   takes the token. A low limit serves candidates sooner but
                   stops queue injections at the other nodes more often.
ERROR              none, it records drops and combine faults
INFLIGHT           none, it is read before CONTROL [0] is cleared or ID_RANGE
                   is written
HOLD_CYCLES        none, it measures late replies that meet full park buffers
SCRATCH            none
bridge status      none, it records the bridge's drops (node 8, address 0x10)
=================  ===========================================================

The top
-------

=======================  =====================================================
unit                     contents
=======================  =====================================================
link stage               one per ring link without the bridge, 14 in all: a
                         162-bit forward register (flit, valid and token) and
                         a 1-bit credit register back
bridge node              node 8, inline on both links between stops 3 and 4,
                         with 6-entry input buffers, 2-entry injection and
                         ejection queues per direction and the stop's
                         arbitration, which creates the tokens, and a
                         6-entry mesh input buffer with a credit counter for
                         the mesh partner's buffer
configuration injector   one outstanding request from ``cfg_req_*``, sent as
                         CFG_WR or CFG_RD to stops 0 to 7, whose CFG_ACK is
                         ejected straight into a one-entry register, matched
                         on source and tag, and returned on ``cfg_rsp_*``
fabric pipeline          ``fbus_in`` to ``fbus_out`` through exactly three
                         ``fabric_clk`` registers of 288 bits, cleared by the
                         fabric reset
reset logic              one synchronizer per domain, and for the ring a root
                         register and a leaf register beside each stop, link
                         stage and the bridge
=======================  =====================================================

The bridge forwards every flit that is not for node 8, and a REQ or RSP for
node 8 goes to the mesh or laps like a stop's unicast, so a congested mesh
never stops the ring. While the mesh link is down, the bridge drops REQ and
RSP for node 8 with a sticky error instead. The link, its status signals and
the bridge's drops are given in Eremurus-RS interface, Mesh link.

Resets
------

Each reset pin is synchronized by two flops in its own domain. The ring
reset then passes the root register and a leaf register beside each stop,
link stage and the bridge, so the whole ring enters and leaves reset in one
cycle. In ``test_mode`` the synchronizers are bypassed, and after scan shift
a ring reset is needed before functional operation.

A ring reset alone clears every stop, link stage, the bridge and the
injector. Buffers, queues and park buffers are emptied, table entries return
to IDLE, counters to zero, registers to their reset values, and the tokens
are removed. While it is asserted, no cluster, mesh or configuration port
accepts a transfer and ``cl_ring_up``, ``mesh_link_up`` and ``cfg_ring_up``
are low, so the mesh link is down at both ends and the clusters discard
their pending snoops and replies. A stop's inject and reply channels close
in the first cycle in which its reset input is low, a cycle before its
registered ``cl_ring_up`` falls, so that nothing is taken into logic that is
already in reset. Every flit on the ring and every outstanding
broadcast and configuration request is lost. The fabric pipeline runs on.

After a ring reset the first cluster or configuration transfer is accepted in
the first cycle in which ``cl_ring_up`` or ``cfg_ring_up`` reads high. An
injected flit enters the ring as soon as the credits returned by the receiver
bring its counter to two, and the bridge creates the tokens in the first
cycle after the reset. ID ranges are the reset ranges and CONTROL has its
reset value, so any other setting must be written again. The mesh link comes
up when ``mesh_peer_up`` is high too, and each end then returns credits for
its free entries and counts from zero.

A fabric reset alone clears the three fabric registers. ``fbus_out`` reads
zero while it is asserted and until three cycles after it ends, and the word
on ``fbus_in`` in the first cycle after the reset appears on ``fbus_out``
three cycles later. The ring, its ports and its registers see nothing of it,
because no signal crosses between the domains.

Floorplan and clocking
----------------------

Every dimension is a whole number of rows (0.27 um) and sites (0.054 um).

Tile
~~~~

The plan's estimate was about 8,500 scan flops at 0.36 um2 and 20,000 other
cells at about 0.10 um2, 5,100 um2 of cells, or 121.5 by 81.0 um (2,250
sites by 300 rows) at 52% utilization and 1.5:1. The utilization is low
because the ring buses make the tile wire-bound.

The outline follows the cell area of the synthesized netlist after the flops
are swapped for their scan twins. At ``COMBINE_DEPTH`` 28 that area is 5,108
um2 (run stop-route-4 of the run table), and at 52% and 1.5:1 the outline is
121.284 by 81.000 um, or 2,246 sites by 300 rows. The floorplan keeps the
row count at 4 more than a multiple of 8, so that the M4 track grid is
symmetric about the tile's middle and a mirrored tile's pins stay on track,
and the site count at 6 more than a multiple of 8, so that with the top's
186-site channels every tile of a row lands on the same M5 track phase. One
row at the south and north edges is left empty, because the rails on the
outline would lose their vias.

The datapaths run straight across the tile, east-bound in the north half and
west-bound in the south half, with the combine table between them. The
queues sit between the datapaths and the cluster port on the south edge. The
tile routes on M1 to M5, and its power pins are its M5 straps.

======  =====================================================  ======  =====
edge    pins                                                   layer   count
======  =====================================================  ======  =====
west    ``eb_in_*`` in the north half, ``wb_out_*`` in the     M4      326
        south half
east    ``eb_out_*`` in the north half, ``wb_in_*`` in the     M4      326
        south half
south   cluster port ``cl_*``                                  M5      400
north   ``ring_clk`` at the center, ``ring_rst_n``,                    22
        ``stop_id``, ``scan_en``, ``scan_in``, ``scan_out``
======  =====================================================  ======  =====

Every ``eb_out`` or ``wb_in`` pin sits at the same height as its partner on
the opposite edge, so that neighbors line up across a channel.

Top
~~~

The tiles stand in two rows of four, the upper row mirrored about the x axis
so that its cluster ports face north. Stops 0 to 3 stand west to east in the
lower row and stops 7 to 4 west to east in the upper row.

===================  ========  ===========  ==================================
west to east         um        sites        contents
===================  ========  ===========  ==================================
west region          12.042    223          link stages of the links between
                                            stops 7 and 0, fabric stage 1,
                                            reset synchronizers
four tiles           485.136   8,984
three channels       30.132    558          10.044 um each, link stages
                                            between neighbors
east region          45.036    834          bridge node, injector, fabric
                                            stage 3
width                572.346   10,599
===================  ========  ===========  ==================================

===================  ========  ===========  ==================================
south to north       um        rows         contents
===================  ========  ===========  ==================================
edge strip           5.94      22           cluster port buffers, lower row
lower tile row       81.00     300
horizontal channel   11.88     44           fabric stage 2 at its middle, the
                                            clock trunk
upper tile row       81.00     300
edge strip           5.94      22           cluster port buffers, upper row
height               185.76    688
===================  ========  ===========  ==================================

The tables give the final outlines, the die of the top as its floorplan
stage builds it from the tile outline above
(``build/ers_top/2_1_floorplan.log`` of the clock-tree runs in
``runs/top_cts.rst``), at the RTL freeze. Tiles are placed by script on the
site and row grid, R0 in the lower row and MX in the upper row, and the
groups of top cells are held in their regions by exclusive regions found
from the data flow.

The channels are within the 12 um limit. Top signals use M1 to M7. The
fabric bus runs on M6 over the tiles in two bands of 144 bits, one over each
tile row beside the horizontal channel, which leaves a strap lane over the
channel itself.

======  ==========================================================  =========
edge    ports                                                       count
======  ==========================================================  =========
west    ``fbus_in`` at mid-height, clocks, resets, ``scan_en``,     312
        ``test_mode``, ``scan_in``, ``scan_out``
east    ``fbus_out`` at mid-height, ``mesh_*``, ``cfg_*``           697
north   ``cl4_*`` to ``cl7_*``, each under its tile                 1,600
south   ``cl0_*`` to ``cl3_*``, each under its tile                 1,600
======  ==========================================================  =========

Every top-level port has a buffer in the top.

Power
~~~~~

Bumps sit on a 50 um grid over the whole block, alternating VDD and VSS in a
checkerboard. M9 and M8 carry power alone, in strap pairs of 2.0 um every
6.25 um with one pair under each bump row and column. M7 and M6 straps join them to the
tiles' M5 straps and to every region that holds top cells (channels, strips
and end regions). The horizontal channel holds three M6 pairs, one on its
centre line and one inside each edge with VSS next to the tiles. M5 pairs
run every 5.4 um over the rows, and every 2.7 um in the vertical channels
and end regions, because the repeaters and clock buffers where the fabric
bands cross those regions are fed by M5 alone. Over the tiles the M6 and M7
straps take at most a quarter of the tracks, and none is placed inside the
fabric bands. Sign-off feeds the top grid at the bump locations. The grid
took this form after the first sign-off run of the top (Eremurus-RS design
review, Review of the top grid change).

Static drop is linear in current, so the limit at 1.25 times the virus power
is scaled to the simulated virus power and then shared between the levels,
whose drops add.

==========================================  ========
static drop per rail                        limit
==========================================  ========
at 1.25 times the virus power               3%
at the simulated virus power                2.4%
inside a tile                               0.5%
in the top grid                             1.9%
==========================================  ========

The virus power is estimated at 150 to 200 mW, about 14 mW a tile, until the
first power run gives it.

Clocking and test
~~~~~~~~~~~~~~~~~

Each tile builds its own clock tree from its north-edge pin. The top's tree
runs a trunk along the horizontal channel from the west-edge pin and balances
the tiles' insertion delay, taken from their timing views, against the link
stages and the bridge, so that every link stage is clocked within the tiles'
port-register skew. Flat timing of the whole block is run by a project
script.

Clock gates (ICG cells behind ``ers_clock_gate``, with ``scan_en`` as test
enable) gate every queue entry, buffer entry, table entry and register group.
All flops are scan flops. Each tile has 8 chains. The top threads the
same-numbered chains of the eight tiles, with a lockup latch at each
boundary, together with its own ring-domain flops, and the fabric domain has
a chain of its own. No chain ends on the first stage of a synchronizer.

Timing budgets
--------------

The combine loop is the critical path. It runs in one cycle from the buffer
head's tid, through the table state and data read, the merge, the hold and
credit decision and the output select, into the 160-bit output register.

=============================================  ================
item                                           figure
=============================================  ================
ring period less setup uncertainty             913 ps
scan flop clock-to-output                      95 to 115 ps
scan flop setup                                35 to 45 ps
derate                                         5%
logic left at SS                               about 725 ps
logic left on a path to a clock-gate enable    about 650 ps
=============================================  ================

The 725 ps are about 27 RVT or 33 LVT inverter delays, and the path as
planned is about 21. The head's table ID is registered beside the buffer
head, the link buffer's pointers are one-hot, and the park buffer's
re-entry select is registered. The output register's clock gate opens
whenever any source is present rather than on the grant, and the flit
follows the requests while the valid bit carries the grant, so neither the
gate enable nor the flit select waits on the arbiter. Placed
timing at SS is held within 5% of the period with scan flops, clock gates,
derates and uncertainty in. SLVT cells are at most 32% of the cells at each
level.

A stop that forwards a flit in every cycle carries 128 bits x 1.06 GHz =
135.7 Gb/s of data in each direction.

================  ============  ========  ========
interface         clock         input     output
================  ============  ========  ========
cluster           ring_clk      380 ps    380 ps
mesh              ring_clk      500 ps    470 ps
fabric bus        fabric_clk    420 ps    420 ps
================  ============  ========  ========

The cluster is adjacent to its tile. The configuration port gets 300 ps each
way, because the injector's request logic is not registered at the pins.
Port delays are set against the mean clock arrival (``at_mean_arrival``).

The tile's own budgets follow from the top around it. The link stage
register in the top drives the tile's ring inputs across a channel of about
10 um (the bridge's output register does so for stops 3 and 4 from the east
region): its clock-to-output of up to 115 ps, a buffer and the channel wire
come to about 160 ps, and the return path to the stage register's setup to
about 100 ps. 250 ps each way leaves the top about 90 ps for skew and
detours, and the tile about 660 ps for its pin paths.

==================  ========  ========  ===============================================
tile port           input     output    reason
==================  ========  ========  ===============================================
``eb_*``, ``wb_*``  250 ps    250 ps    link stage register and 10 um of channel
``cl_*``            470 ps    420 ps    the cluster's 380 ps, the top's port buffer, up
                                        to 6 um of strip wire and, for inputs, the top's
                                        derate (below)
``cl_rep_*``        600 ps              the reply inputs, which reach only flops
``ring_rst_n``      300 ps              the last register of the top's reset pipeline
``stop_id``         100 ps              a tie, given a register's clock-to-output
``scan_in``         250 ps              launched by the top's lockup latch on the
                                        falling edge
``scan_out``                  250 ps
==================  ========  ========  ===============================================

The reply inputs (``cl_rep_valid``, ``cl_rep_tid``, ``cl_rep_shared``,
``cl_rep_dirty``, ``cl_rep_data_valid``, ``cl_rep_retry``, ``cl_rep_data``)
reach only the payload register and, through the decode against the
entries' states, the table's registered reply hits. 600 ps leaves the top
195 ps past the cluster's 380 ps and its port buffer for strip wire and hold
cells, and the tile 313 ps (943 ps less 30 ps of uncertainty and the 600 ps)
for the decode, the register's setup and its clock's spread about the mean.
The other cluster outputs keep 420 ps, ``cl_rep_ready`` among them.

The top times a cluster input from its own reference register with no
pessimism removal, so its 5% derates act on the whole top clock tree, while
the tile alone sees them only on its own. On run top-route-22 that cost 46 ps
of setup at SS (from the input into the edge register's clock gate enable)
and 34 ps of hold at FF beyond the tile's reading. The cluster inputs
therefore take 470 ps at the tile's pins against 420 ps for the outputs, with
a minimum input delay of -35 ps in place of zero. The reply inputs keep a
minimum of zero, since their window is the narrower one (35 ps more of hold
at FF took their decode 23 ps past setup at SS in a trial tile) and the top
read their hold at +10.3 ps at FF.

Sizes
-----

The first syntheses gave the counts below (cells mapped by the flow's
synthesis script at SS, before placement).

=================================  =========  ===========  =====================
item                               planned    synthesized  run
=================================  =========  ===========  =====================
``ers_stop`` cells, depth 24       28,000     25,441       stop-place
``ers_stop`` cells, depth 16                  22,867       synthesis alone
``ers_stop`` cells, depth 28                  26,864       synthesis alone
``ers_top`` own cells              16,000     18,895       top-place
``ers_top`` own cells, placed                 25,781       top-place
=================================  =========  ===========  =====================

``COMBINE_DEPTH`` 28 comes nearest the planned 28,000 cells of the tile, so
it is the parameter's default in ``ers_stop`` and the depth at which the
design is built and tested. The stop-place figures in the table are those of
depth 24 until the tile is placed again. The top's own cells exceed the plan
by 18% at synthesis, as the recount of DR-11 foresaw (link stages, a full
bridge, the fabric pipeline), and by 61% once the 4,189 port buffers and the
repair buffers of placement are counted. The planned 16,000 is therefore corrected to about 19,000 cells
at synthesis and 26,000 placed, and the sign-off limit of 32,000 covers both.

RTL freeze
----------

The RTL is frozen at commit 0d6c14e, which set ``COMBINE_DEPTH`` to 28.
The tile's final outline is 121.284 by 81.000 um (2,246 sites by 300 rows)
from 5,108 um2 of scan-ready cells at 52% and 1.5:1, and the top's die is
572.346 by 185.76 um (10,599 sites by 688 rows), as the floorplan tables
give. A later change to the RTL needs a reason from a report, a review or a
failing test.

Changes after RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The cluster reply is registered in the tile. Flat timing across both levels,
on the top of run top-route-8, read setup -17.3 ps at SS from
``cl3_rep_tid[1]`` to the combine table's payload clock gates (113
endpoints) and hold -13.1 ps at FF from ``cl5_rep_tid[3]`` into the table's
entries (557 endpoints), as Eremurus-RS layout and netlist checks, Flat
timing of the block, records. The reply ID was compared with the 28 entries
and drove their clock-gate enables in the cycle in which it arrived, 380 ps
after the edge at the top's port and 420 ps at the tile's pin, which left
the top 40 ps for its port buffer, strip wire and hold cells. The reply is
still judged against its entry's state in the cycle in which it is taken,
but the 28 results and the payload are registered and the entry is written
one cycle later, so the reply pins reach only flops and their tile budget
is 600 ps (Timing budgets). The tile gains 97 flops: 28 hits, the taken flag
and 68 payload bits. The change and its review are in Eremurus-RS design
review, Review of the cluster reply register.

At the tile's pins the change is seen as follows.

=================================================  ===================  =====================
case                                               before               after
=================================================  ===================  =====================
reply to the merge stage                           1 cycle              2 cycles
ERROR.bad_reply of a dropped reply                 set in the cycle     set in the next cycle
                                                   the reply is taken
reply taken one cycle before its COMBINE is at     merged in passing    COMBINE parked, re-enters
the merge stage                                                         one cycle later
parked COMBINE after its reply                     re-enters from the   re-enters from the
                                                   next cycle           second cycle
``cl_rep_ready`` and ``cl_inj_ready`` in the       high                 low
first cycle of a ring reset
=================================================  ===================  =====================

A reply taken in the cycle in which its SNOOP is at the merge stage finds
the entry IDLE and is dropped, before and after the change. A second reply
for one ID in the cycle after the first is dropped with ERROR.bad_reply,
before and after the change as well. Its entry is still SNOOPED in that
cycle, but an entry whose reply is being written counts as replied. A
cluster that keeps the rules on the cluster replies only once, and only
after the SNOOP's copy has reached it two cycles after that cycle, so only a
faulty cluster sees the timing of ERROR.bad_reply. The first, third and
fourth rows add one cycle to a reply that comes within a cycle of its
COMBINE or after it. The last row closes a fault that predates the change:
a transfer taken in the first cycle of a ring reset was lost.

Verification
------------

A Python reference model gives the expected result of every flit, and writes
the vector files that the testbench reads (``tests/cases/combine.hex`` and
``tests/cases/config.hex``). It also steps one stop's merge stage and reply
channel cycle by cycle, which gives the outcome of a reply against the ring
events around it.

Two Murphi models check the ring protocol for ownership, combined data,
order and deadlock. The message model has three stops and the bridge, two
IDs and two-entry buffers, and checks ID reuse, bounded injection wait and
bounded delivery of lapped flits besides. The pipeline model runs
the merge stage cycle by cycle with the combine table, the park buffer and
the reply port. ``make model`` runs both, outside CI. They are described
under Protocol models below, and their findings are listed in Eremurus-RS
design review, Protocol models.

The top testbench is self-checking and is written from this specification
and the interface manual. The tile is tested where it stands, in the top,
and by a testbench of its own, which drives configuration, unicasts,
broadcasts and the token through both of its ring ports, so that the east
port's configuration path, which the top never uses, is reached too. It
also puts cluster replies on the pins cycle by cycle against the SNOOPs,
COMBINEs, second SNOOPs and CONTROL writes at its merge stage and against
each other, reads ERROR in the cycles around a dropped reply, and ends with
a ring reset while a reply and an injection are offered. The runs of both take under 40 s
together.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - traffic
     - checks
   * - workload
     - the power virus, under 20,000 cycles: every stop forwards full flits
       both ways in every cycle with alternating data, broadcasts combine at
       every stop, every fabric bus bit toggles, SNOOP directions fixed per
       stop and data by ring slot as given below
     - every flit against the reference model, ``FIGURE stop_gbps``,
       ``FIGURE virus_schedule_match``, and the activity for power and IR
       analysis
   * - stream
     - one source at one flit per cycle through a link stage, and a stop
       downstream that injects into it
     - the rate, the 2-cycle crossing, an injection into the stream
   * - starve
     - a mesh stream through stops 4 and 5, with several stops starved at
       once; a stream from stop 4 to stop 1 held behind a SNOOP that waits at
       stop 2 for an ejection slot, while stop 3 starves with no credit;
       every stop in each direction injecting into a stream between its
       two neighbors
     - every wait against the bound with ``D`` as measured in the run, and
       one token per direction; that no stop downstream of the held stream
       starts a counterclockwise injection while stop 3 holds the token, and
       that stop 3 injects within one hold after the stream moves again
   * - late_reply
     - broadcasts of stop 7 on an idle ring whose reply at stop 2 is placed
       by cycle against the SNOOP and the COMBINE at stop 2's merge stage;
       replies late by more than one lap, both park entries taken, every ID
       parked at every stop other than its owner in both directions, other
       traffic passing; a clockwise COMBINE at stop 6 replied but kept
       parked by a stream and a STARVE_LIMIT of 255, and a counterclockwise
       one of another ID replied after it
     - the copies 3 cycles apart, for each placed reply whether it is merged
       or dropped, ERROR.bad_reply and the cycle in which the combined
       response returns; parking, re-entry order, the merge of a late reply's
       data on re-entry, the combined responses, HOLD_CYCLES and that only a
       write to it clears it; that the counterclockwise COMBINE re-enters
       without waiting for the clockwise one
   * - mesh
     - long mesh credit stalls under stop-to-stop traffic, ``mesh_peer_up``
       dropping alone, a partner that sends as soon as the link is up, a
       1,100-cycle stall, and one mesh entry freed while a lapped and a fresh
       flit wait for it
     - lapping at the bridge, unhindered stop traffic, drops and bridge error
       bit 0 while the link is down, credits when it comes up, the lap count
       saturating at 31, the lapped flit taking the claimed slot
   * - cluster
     - a cluster that stops taking ejected flits for a long time, one that
       stalls for 1,100 cycles, one marked absent with flits in its ejection
       queues, and two marked absent while every ID of the other stops passes
     - lapping, the ejection claim, the delivery of lapped flits and the lap
       count saturating at 31, and for the absent cluster the emptied queues,
       SNOOPs without copies and drops with ERROR.absent_drop
   * - ring_reset
     - a ring reset alone in mid-traffic, with the mesh partner's buffer full,
       and four one-cycle ring resets under heavy traffic
     - closed ports and running fabric bus during the reset, the inject and
       reply channels closed in the cycle before ``cl_ring_up`` falls, an
       access on each port in the first cycle after it, no flit from before a
       reset delivered after it
   * - fabric_reset
     - a fabric reset alone in mid-traffic
     - ``fbus_out`` during and after the reset, the first word after it, the
       ring unaffected
   * - config
     - the requests of ``tests/cases/config.hex`` at ``COMBINE_DEPTH`` 28, and
       an overlap forced by misuse of the procedure
     - reset ranges, accepted and rejected writes, the error bit of overlapping
       ranges, the bridge status
   * - errors
     - each malformed flit and request at the cluster, mesh and configuration
       ports
     - the sticky error bit, and no delivery
   * - combine
     - the cases of ``tests/cases/combine.hex`` in both directions; stops 0
       and 6, then stops 5 and 6, given ID 22 through misuse, with a
       COMBINE of that ID parked and another held at stop 7 when stop 7's
       one reply arrives, the parked one clockwise and then in line; a
       counterclockwise COMBINE held at stop 3 while a replied clockwise one
       of another ID waits in the second park slot behind a stream
     - the combined response of each case, dirty data over clean in either
       direction, retry, late and absent replies, and each double owner's
       ERROR bit at its own stop, also when the second owner replies late;
       that the parked COMBINE takes the reply and the held one, which
       yields in that cycle, leaves with the error bit; that HOLD_CYCLES of
       stop 3 counts every cycle of the hold
   * - ids
     - every stop's reset IDs all in flight at once, then each stop in turn
       owning the whole ID space
     - each ID stamped lowest first, from reset and after a range write

``FIGURE stop_gbps`` is the lowest data rate over the sixteen stop directions
in a steady window of the workload run, counted as 128 bits per forwarded
flit over the window's length in ns.

In the workload every node offers a flit in every cycle, alternating between
unicasts four nodes away clockwise and counterclockwise, and each stop makes
every 24th flit a SNOOP. In a full ring a node can inject only into the slot
of a flit that it has just ejected, and because its one inject edge register
serves both directions, it injects into each direction in the proportion in
which its cluster offers flits. A SNOOP holds its slot for two laps, in which
four stops would otherwise have ejected and refilled it, and the bridge
originates no broadcast. With alternating SNOOP directions every stop
therefore loses more slots to passing broadcasts in one direction than in the
other, and the slots that its injections cannot match pass on empty. In the
first workload runs this left about 1,330 of 15,200 cycles empty at stop 5
clockwise (123.86 Gb/s at commit 0d6c14e, 135.73 Gb/s with the split below at
commit 45a2f80). The workload therefore fixes the SNOOP direction in CONTROL,
clockwise at stops 0, 1, 4 and 5 and counterclockwise at stops 2, 3, 6 and 7.
Of all settings of the direction field, this is the only one that gives every
node, the bridge included, equal losses in both directions.

Workload data
~~~~~~~~~~~~~

In the full ring each direction is a loop of 25 registers (two in each of
the nine nodes and one in each of the seven link stages), and every flit
moves one register a cycle, so each direction holds 25 slots that pass every
register in turn. A flit keeps its slot from injection to ejection, and a
node injects only into a slot that it has just emptied or that arrived
empty. The workload's data therefore follow the slot rather than the source.
A slot is numbered by the cycle, modulo 25, in which it leaves stop 0's
output register, and a flit carries ``VIRUS_DATA`` (``5a5aa5a5`` repeated)
in an even slot and its complement in an odd one. A register sees
consecutive slots in consecutive cycles, so its data bits toggle in every
cycle but one in 25, when slot 24 is followed by slot 0. The lap is odd, so
such a seam cannot be avoided. It passes every register once a lap instead
of resting on one link, because flits cross every link.

A cluster must fix a flit's data when it offers the flit, about five
injections of its direction before the flit enters the ring, and nothing at
the ports tells then which slot it will take. The testbench therefore reads
each flit's slot parity, by node and tag, from ``tests/cases/virus.hex``,
which ``make virus-schedule`` writes from a traced RTL run of the workload.
The data do not change the ring's timing, so a run with the schedule puts
every flit into the slot of the recording run. The file also holds the
parity of the cycle in which each flit was taken, and the run prints the
share of the window's flits taken in that parity as
``FIGURE virus_schedule_match``. It reads 1.000 while the schedule is
current. A change that moves the workload's timing lowers it, and the
schedule must then be written again.

A SNOOP's replies carry the upper half of its data with a random low byte.
The COMBINE keeps the SNOOP's slot for its second lap and its carried bits,
so it holds the slot's pattern in those bits, and in its data field once a
reply with data has merged.

``make virus-activity`` runs the workload on the RTL with a VCD of the top's
own nets and link stages (``scripts/virus_activity.sh``), and
``scripts/virus_activity.py`` reports each link stage's data-bit toggles per
cycle inside the virus window. Its failing cases in
``tests/cases/virus_activity`` are run by ``scripts/virus_activity_bad.sh``.
The figures below are the 14 link stages' data bits over the 15,199 cycles
of the window. The earlier rule, at commit 6869213, alternated the pattern
per source and direction, so a link saw flits of unrelated phases.

=========================================  ==================  ===============
data rule                                  toggles per bit     data unchanged
                                           and cycle           (share of
                                           (mean, range)       cycles)
=========================================  ==================  ===============
per source and direction                   0.490, 0.475-0.525  40% to 45%
by slot                                    0.937, 0.933-0.942  3.4%
=========================================  ==================  ===============

Of the 6.3% that the slot rule leaves, the seam takes 3.4% and transitions
into or out of a COMBINE take 2.9%, because its merge fields and, until a
reply with data merges, its data field do not follow the pattern.

Four-state check
~~~~~~~~~~~~~~~~

``scripts/check_xprop.sh`` simulates the RTL of ``ers_top`` in Icarus, which
keeps unknown values, with the testbench ``tb/ers_xcheck_tb.sv``. Both resets
start from an unknown state. A configuration read, unicasts to a cluster and
to the mesh, a SNOOP, a flit from the mesh and a second ring reset in
mid-traffic follow. From the tenth cycle of the first reset on, every valid,
ready, credit and ring-up output, ``mesh_link_up`` and ``scan_out`` must read
0 or 1 in every cycle. ``cfg_rsp_error`` is a field of the response and has
no reset, so it is checked while ``cfg_rsp_valid`` is high. The clock gate
cell is modeled as a latch in ``tb/ers_icg_model.sv``. Icarus takes an
unknown ``if`` condition as false, so an unknown inside a register's enable
logic can stay hidden from this check. The bad case in
``tests/cases/xcheck``, a queue without reset, is run by
``scripts/check_xprop_bad.sh`` and must fail with an unknown
``cl0_inj_ready``.

Protocol models
---------------

The ring protocol is model-checked with Rumur. ``make model`` runs both
models outside CI, ``make -C model counterexamples`` reproduces the
counterexamples of the earlier rules, and ``make -C model extended`` adds the
drain property to the full-ring run (about six minutes). A message that a
state does not expect ends a run with an error.

The message model holds one ring direction with stops 0 to 2 and the bridge,
two-entry link buffers, a one-entry injection queue per node, two-entry
ejection queues, a one-entry park buffer per stop, credit counters with the
bubble rule and the token. The combine table covers two IDs. Each rule is one
action of one node, cluster or the mesh, fired in any order. The starvation
count is replaced by a free choice: a node with an injection candidate may
become starved at any time. The other direction is left out because the two
directions are independent: a SNOOP, its COMBINE and a lapped unicast keep
their direction, and each direction has its own buffers, park buffer,
queues, credits and token, while a table entry serves one broadcast at a
time.

===========================  ===============================================
property                     check
===========================  ===============================================
deadlock                     the verifier's deadlock detection, an invariant
                             that some rule that moves a flit, frees a slot,
                             brings a reply or hands on the token is enabled
                             while any flit is in flight, and that a state
                             with no flit in flight is reachable from every
                             state
snoop before combine         error when a COMBINE reaches a stop whose entry
                             has not seen the same transaction's SNOOP
combined data                the ejected response against the merge rule in
                             closed form (the last dirty data along the path,
                             else the first clean data, owner the first dirty
                             stop, error on a second dirty reply)
ID reuse                     error when an ID is stamped while any flit, park
                             entry, table entry, copy or owed reply of it
                             remains
injection wait               a starved node sees at most one token hold by
                             each other node before its own
lapped delivery              with a cluster that takes at least one flit
                             between two laps at its stop, no lap count
                             exceeds the number of unicasts in flight
===========================  ===============================================

The model runs in five configurations, because the full product of traffic
kinds does not finish in five minutes. The state counts are those of the
run recorded in ``runs/models.rst``.

==============  ===================================================  =========
run             traffic                                              states
==============  ===================================================  =========
broadcast       two IDs, every reply kind, no unicast                  602,161
absent          as broadcast, stop 2's cluster absent                   21,866
mixed           two IDs, one reply kind, one unicast from the mesh     899,020
lapping         three unicasts between the mesh and stops 0 and 1      301,235
full_ring       eight unicasts, each node to its upstream neighbor   6,586,400
==============  ===================================================  =========

The merge-stage model is one stop's merge stage in one direction, one rule
per ring clock cycle, with the buffer head, the combine table for two IDs,
the two-entry park buffer, the reply port and the output register. The
credit level, the ejection slot and the token are free inputs, and a reply
written in cycle N is seen by the merge stage in cycle N + 1. It checks that
every COMBINE leaves merged exactly once with its own transaction's reply,
that a written reply is kept until its COMBINE merges, that no reply is
dropped while its SNOOP is outstanding, that a parked COMBINE waits on its
own SNOOPED or REPLIED entry, that the entry is IDLE once the COMBINE has
left, and that every parked COMBINE can leave (776 states).

The models settled these points of the specification:

* A combined response that finds no ejection slot waits at the head and never
  laps.
* A parked COMBINE is an injection candidate only once its entry is REPLIED,
  and a holder that re-enters it has injected and sends the token on.
* A parked COMBINE is merged in the cycle in which it takes the output
  register, and its entry becomes IDLE in that cycle.
* Parking writes nothing to the table, so a reply written in the cycle in
  which its COMBINE is parked stands.
* A token holder below two credits forwards only from a full input buffer
  (the earlier rule, which never forwarded, deadlocked the full-ring run).
* The ejection claim holds the highest lap count forwarded (the earlier claim,
  open to any lapped flit, let the most lapped flit be overtaken without
  limit).

The models are at the smallest size where requests collide: four nodes, two
IDs, two-entry link buffers, two-entry ejection queues and one-entry park
buffers. Credits return at once, so the link stages and the six-cycle credit
loop are not modeled, nor are the 20-cycle token absence threshold and
STARVE_LIMIT as a count. The merge-stage model writes a reply in the cycle in
which it judges it, so the cycle between the two, which the tile has had
since the change after RTL freeze, is covered by the reference model's tests
and the testbenches alone. No run combines every reply kind with unicasts.
The retry bit and the clusters' collision rules, configuration flits,
malformed flits, overlapping ID ranges, POISONED entries, cluster-present
changes, resets and the mesh link going down are not modeled.
