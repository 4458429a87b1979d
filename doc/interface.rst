Eremurus-RS interface
=====================

This manual gives what is seen at the ports and registers of the stop tile
(``ers_stop``) and of the block (``ers_top``). It is complete enough to verify
from: every outcome where two requests meet on one address or resource is
stated, or the order is stated to be free.

Flit
----

A flit is 160 bits. The header is ``[159:128]`` and the data word ``[127:0]``.

============  ===========  ==================================================
field         bits         meaning
============  ===========  ==================================================
type          [159:157]    0 REQ, 1 RSP, 2 SNOOP, 3 COMBINE, 4 CFG_WR,
                           5 CFG_RD, 6 CFG_ACK, 7 invalid
dest          [156:153]    node 0 to 7 is a stop, node 8 is the bridge,
                           9 to 15 are invalid
src           [152:149]    originating node
tid           [148:144]    transaction ID of a SNOOP or COMBINE, lap count
                           of a unicast
tag           [143:128]    the originator's own tag, carried unchanged
============  ===========  ==================================================

REQ and RSP are unicasts. SNOOP and COMBINE are broadcasts, and their dest
field is written by the stop with the originator's own ID. CFG_WR, CFG_RD and
CFG_ACK are configuration flits between the bridge (node 8) and a stop.

In a COMBINE flit the data word holds the merge fields:

============  ===========  ==================================================
field         bits         meaning
============  ===========  ==================================================
data          [127:64]     forwarded data
sharers       [63:56]      one bit per stop, set by a shared reply
owner_valid   [55]         a dirty reply was merged
owner         [54:52]      stop that replied dirty
data_valid    [51]         the data field holds a reply's data
error         [50]         the combine went wrong (see Combine errors)
retry         [49]         some cluster asked the originator to retry
carried       [48:0]       copied unchanged from the SNOOP
============  ===========  ==================================================

When a SNOOP returns to its originator it is turned into a COMBINE in place:
the type changes, bits ``[127:49]`` are cleared and every other bit is kept.

Ring order and routing
----------------------

The ring has nine nodes. Clockwise order is stop 0, 1, 2, 3, the bridge
(node 8), stop 4, 5, 6, 7 and back to stop 0. Each node has a ring position
``p``: stops 0 to 3 have positions 0 to 3, the bridge 4, and stops 4 to 7
positions 5 to 8. The clockwise distance from ``a`` to ``b`` is
``(p(b) - p(a)) mod 9``. A unicast goes clockwise when that distance is 4 or
less and counterclockwise otherwise.

Unicast order between one source and one destination is not kept, since a
unicast can lap.

A SNOOP goes in the direction set by the CONTROL register: alternating
(starting clockwise after reset), always clockwise or always
counterclockwise. The alternation advances only with SNOOPs sent while
CONTROL [3:2] is 0 or 3, and keeps its place across writes to CONTROL.
Broadcast order is free. Two SNOOPs, even from one stop, can reach a cluster
in either order, and clusters resolve collisions on one line by the rule
under Rules on the cluster.

Tile ports
----------

The tile's ring ports are named by geometry. East-bound (``eb_``) enters on
the west edge and leaves on the east edge, west-bound (``wb_``) the reverse.
In the lower row (stops 0 to 3) east-bound is clockwise, and in the upper row
(stops 4 to 7) west-bound is clockwise. The stop derives this from
``stop_id[2]``.

==================  =====  =======  ==========================================
port                dir    width    meaning
==================  =====  =======  ==========================================
ring_clk            in     1        ring clock
ring_rst_n          in     1        synchronous reset, active low
stop_id             in     3        strap, constant
eb_in_flit          in     160      flit from the west neighbor
eb_in_valid         in     1        eb_in_flit holds a flit
eb_in_token         in     1        injection token, one pulse per pass
eb_in_credit        out    1        one credit returned to the west neighbor
eb_out_flit         out    160      flit to the east neighbor, registered
eb_out_valid        out    1        registered
eb_out_token        out    1        registered
eb_out_credit       in     1        one credit from the east neighbor
wb_in_flit          in     160      flit from the east neighbor
wb_in_valid         in     1
wb_in_token         in     1
wb_in_credit        out    1        credit returned to the east neighbor
wb_out_flit         out    160      flit to the west neighbor, registered
wb_out_valid        out    1
wb_out_token        out    1
wb_out_credit       in     1        credit from the west neighbor
cl_inj_valid        in     1        cluster offers a flit
cl_inj_ready        out    1        stop accepts it in this cycle
cl_inj_flit         in     160
cl_ej_valid         out    1        stop offers an ejected flit, registered
cl_ej_ready         in     1
cl_ej_flit          out    160      registered
cl_rep_valid        in     1        cluster offers a snoop reply
cl_rep_ready        out    1        cl_ring_up, low while ring_rst_n is low
cl_rep_tid          in     5        transaction ID of the snooped SNOOP
cl_rep_shared       in     1        the cluster keeps a shared copy
cl_rep_dirty        in     1        the cluster held the line dirty
cl_rep_data_valid   in     1        cl_rep_data holds the line's data
cl_rep_retry        in     1        the originator must retry
cl_rep_data         in     64       data
cl_ring_up          out    1        registered, high when out of reset
scan_en             in     1        scan shift enable
scan_in             in     8        scan chain inputs
scan_out            out    8        scan chain outputs, low until stitched
==================  =====  =======  ==========================================

Every output is driven from registers, and ``cl_inj_ready`` and
``cl_rep_ready`` are also gated by ``ring_rst_n``. A transfer on a
valid/ready channel happens in a cycle in which both are high at the rising
edge of ``ring_clk``. ``valid`` must not wait for ``ready``, and a flit
offered with ``valid`` stays unchanged until it is taken.

Link protocol
-------------

A link carries one flit per cycle at most. The sender may drive ``valid``
only while its credit counter is above zero (and above one for an injection,
see Injection arbitration), and spends one credit for each flit. The
receiver returns a one-cycle ``credit`` pulse for each buffer entry it frees.
Credit counters are zero at reset, and a receiver returns one credit for
each of its free entries after reset ends, one per cycle, so the counter of
a stop's output reaches 8 (6 toward the bridge) after the reset.

The loop, register by register: the sender's output register, the link
stage's flit register, the receiver's buffer entry, the receiver's credit
register, the link stage's credit register, and the sender's counter, which
takes the credit pin directly. A credit spent in cycle ``t`` can be spent
again in cycle ``t + 6``.

The token is a single pulse per direction that goes round the ring one node
or one link stage per cycle. The bridge creates one in each direction in
the first cycle after the ring reset ends. See Injection arbitration.

Stop behavior
-------------

Each direction of a stop has an 8-entry link input buffer, a merge stage, a
2-entry park buffer, an output register, a 4-entry injection queue and a
4-entry ejection queue. The combine table, the registers and the cluster
port are shared.

A flit on the input pins is written into the buffer at the first edge and
leaves the output register after the second, so a stop is crossed pin to pin
in 2 cycles when nothing waits.

The merge stage acts on the buffer head:

=========================================  ===================================
head flit                                  action
=========================================  ===================================
type 7 or dest above 8 (unicast and        dropped, ERROR.malformed
configuration types)
unicast for another node                   forwarded
REQ or RSP for this stop, cluster absent   dropped, ERROR.absent_drop
unicast for this stop, ejection slot       ejected
free
unicast for this stop, ejection queue      forwarded with its lap count
full                                       raised by one (saturating at 31)
SNOOP from another stop, cluster present   copied to the ejection queue and
                                           forwarded in the same cycle; waits
                                           until an ejection slot and an output
                                           credit are both free; entry IDLE to
                                           SNOOPED, any other state to
                                           POISONED
SNOOP from another stop, cluster absent    forwarded without a copy; entry
                                           IDLE to REPLIED with an empty reply,
                                           any other state to POISONED
SNOOP from this stop                       turned into a COMBINE and forwarded
                                           in the same direction
COMBINE from another stop, entry REPLIED   merged and forwarded, entry to IDLE
COMBINE from another stop, entry SNOOPED   moved to the park buffer; held at
                                           the head only while it is full
COMBINE from another stop, entry IDLE or   forwarded with error set, entry to
POISONED                                   IDLE, ERROR.combine
COMBINE from this stop                     ejected as the combined response;
                                           its ID is freed; waits at the head
                                           for an ejection slot
CFG_WR or CFG_RD for this stop             executed and turned into a CFG_ACK
                                           to node 8 in place
CFG_ACK for this stop                      dropped, ERROR.malformed
=========================================  ===================================

A unicast for this stop that finds no ejection slot is forwarded with its
lap count raised, and each direction records its own claim, holding the
highest lap count that it so forwarded. While a claim stands, a flit for the
cluster in that direction whose lap count is at least the claim's needs one
free slot, and any other flit for the cluster (a unicast with a lower lap
count, a SNOOP copy or a combined response) needs two. The claim ends when
such a flit is ejected. Order by lap count is lost once more than 31 flits
for one stop are in flight in one direction.

Merging
~~~~~~~

A merge at stop ``s`` with table entry ``e``:

* ``sharers[s]`` is ORed with ``e.shared``.
* If ``e.dirty``: if ``owner_valid`` is already set the error bit is set and
  ERROR.double_owner; otherwise ``owner_valid`` is set and ``owner`` is ``s``.
* If ``e.data_valid`` and ``e.dirty``: the data field takes ``e.data`` and
  ``data_valid`` is set, whatever it held (dirty data replaces clean data).
* If ``e.data_valid`` and not ``e.dirty``: the data field takes ``e.data``
  only while ``data_valid`` is clear (clean data fills an empty field).
* ``retry`` is ORed with ``e.retry``.

So the combined response holds the dirty owner's data whenever a cluster
replied dirty with data, in either direction, and otherwise the data of the
first clean reply with data along the COMBINE's path.

Combine table
~~~~~~~~~~~~~

The table has ``COMBINE_DEPTH`` entries, indexed by transaction ID. Each
holds a state (IDLE, SNOOPED, REPLIED, POISONED), shared, dirty, data_valid
and retry bits and a 64-bit data word. Reset leaves every entry IDLE.

A reply is taken on ``cl_rep_*`` in a cycle ``N`` in which ``cl_rep_valid``
and ``cl_rep_ready`` are high. It is judged by its entry's state in cycle
``N`` and written at the end of cycle ``N + 1``, so the merge stage sees it
from cycle ``N + 2``. A reply whose entry is SNOOPED in cycle ``N`` sets it
REPLIED and stores the reply, except where the table below says otherwise. A
reply for an entry in any other state, or for an ID at or above
``COMBINE_DEPTH``, is dropped and sets ERROR.bad_reply in cycle ``N + 1``.

The table below gives the outcome of a reply taken in cycle ``N`` against
the ring events at the same stop. A flit on a ring input pin in cycle ``P``
is at the merge stage in cycle ``P + 1`` when nothing waits. A SNOOP at the
merge stage in cycle ``M`` finds its entry IDLE and leaves it SNOOPED from
``M + 1``, and ``H`` is the cycle in which the COMBINE of that entry is at
the merge stage. A parked COMBINE that becomes a re-entry candidate in cycle
``X`` takes the output register at the end of ``X`` when no head passes and
two credits are free, and is on the output pins in ``X + 1``.

======================================  ==============  ==================================
event at the merge stage                reply taken in  outcome
======================================  ==============  ==================================
SNOOP in cycle ``M``                    ``N <= M``      dropped, ERROR.bad_reply
SNOOP in cycle ``M``                    ``N > M``       stored
COMBINE in cycle ``H``                  ``N <= H - 2``  merged as the COMBINE passes
COMBINE in cycle ``H``                  ``N = H - 1``   COMBINE parked, re-entry
                                                        candidate from ``H + 1``
COMBINE in cycle ``H``                  ``N >= H``      COMBINE parked, re-entry
                                                        candidate from ``N + 2``
a second SNOOP for the SNOOPED entry,   ``N``           entry POISONED, reply lost,
in cycle ``N`` or ``N + 1``                             ERROR.table_conflict alone
CFG_WR clearing the cluster-present     ``N``           entry REPLIED with the reply,
bit, in cycle ``N - 1`` or ``N``                        written over the absent
                                                        cluster's empty reply
the same in cycle ``N - 1``, with a     ``N``           the COMBINE merges the empty
COMBINE of the entry merged in cycle                    reply, and the reply is lost
``N + 1``, at the head or on re-entry
a reply for the same ID, taken in       ``N + 1``       the second is dropped,
cycle ``N``                                             ERROR.bad_reply
======================================  ==============  ==================================

Only the first and the last of these cases set ERROR.bad_reply. In the last
the entry is still SNOOPED in cycle ``N + 1``, but an entry whose reply is
being written counts as replied, so the first reply is kept. A reply taken
in cycle ``N + 2`` or later after another for the same ID finds the entry no
longer SNOOPED and is dropped with ERROR.bad_reply as well.

A COMBINE that meets a SNOOPED entry leaves the ring into the park buffer.
When its entry becomes REPLIED, the parked COMBINE is merged and re-enters
the ring through injection arbitration, ahead of the injection queue. The
two park entries of one direction re-enter in the order they were parked
whenever both are replied.

Where two updates meet on one entry in one cycle, a reply that is judged or
written as the head COMBINE is parked is kept (the entry becomes REPLIED and
the parked flit re-enters later). A head acts on its entry when it is a
SNOOP or a COMBINE from another stop. A clockwise and a counterclockwise
head that both act on one entry in one cycle (possible only when ID ranges
overlap) are taken in turn: the clockwise one acts and the counterclockwise
one waits one cycle. A COMBINE held for a full park buffer writes nothing,
so from its second cycle at the head it yields instead: the other head of
its ID acts and the held COMBINE waits that cycle. A head and a parked flit
of one ID meet only when ID ranges overlap. The parked flit then does not
re-enter in a cycle in which the head acts on its entry, except that a held
COMBINE from its second cycle waits for a parked flit of its ID that may
re-enter.
A SNOOP that meets a SNOOPED entry in the cycle in which a reply for it is
judged or written makes it POISONED, and the reply is lost. A parked COMBINE
whose entry becomes POISONED re-enters with error set, the entry goes to
IDLE and ERROR.combine is set.

Injection arbitration
~~~~~~~~~~~~~~~~~~~~~

Each output register takes, in order of priority, the passing head, a
replied parked COMBINE, or the injection queue head. A passing flit needs
one credit. An injected or re-entering flit needs two, so that each ring
direction always keeps a free entry (bubble rule).

Starvation is bounded with the token. A stop keeps a wait counter for each
injection candidate (the oldest replied parked COMBINE, and the injection
queue head), counting cycles in which the candidate is ready and not
served. A candidate whose counter reaches ``STARVE_LIMIT`` is starved, and
its stop takes the token when it passes and keeps it for that candidate.
While holding the token the stop injects the starved candidate as soon as
its counter reads two or more, ahead of the passing head. Below two credits
it forwards the passing head only while its link input buffer is full, so
that the free entries downstream gather in front of it without the
direction ever freezing. It sends the token on in the cycle after that
injection. Ejection never waits on the token.

Each stop counts the cycles since the token last passed it; the count is
cleared in every cycle in which ``*_in_token`` is high or the stop holds the
token. While the count is 20 or more (a free token passes every 16 cycles)
another stop holds the token, and the stop starts no injection from its
injection queue. Passing flits and parked COMBINEs go on as usual, because a
parked COMBINE must be able to re-enter for a stop whose park buffer is full
to pass its head.

The wait bound: with every cluster obeying the rules below and the mesh
partner returning credits, a starved candidate is served within
``STARVE_LIMIT + 9 * (16 + 20 + D)`` cycles, where ``D`` is the time in
which, with no new injection from any queue, two free entries gather in
front of the holder. ``D`` is bounded because the flits of the direction
reach their destinations while the holder forwards from its full buffer,
and re-entries are bounded by the COMBINE flits already on the ring.

Cluster port
~~~~~~~~~~~~

The inject channel ends in a one-entry edge register, and ``cl_inj_ready``
is driven from registers and ``ring_rst_n`` only: it is high while
``cl_ring_up`` and ``ring_rst_n`` are high and that register is empty or its
flit moves on in this cycle, so a flit is taken without regard to its type,
destination or direction, and a cluster can inject one flit per cycle. A
flit that is taken is checked and routed from the edge register. REQ and RSP
with dest 0 to 8 other than the stop itself, and SNOOP, move on into the
injection queue of their direction. Anything else, and a SNOOP taken while snoop
injection is disabled, is dropped with ERROR.inject. A SNOOP is stamped with
a free owned ID (the lowest) as it moves on, with src and dest set to the
stop's ID, and that ID is in flight until its COMBINE returns. While no
owned ID is free a SNOOP waits in the edge register, and while the chosen
direction's injection queue is full any flit waits there, so
``cl_inj_ready`` stays low until it has moved on. The stop writes its own ID
into src of every injected flit, and zero into the tid field of a unicast.

A SNOOP is judged by the snoop-injection enable of the cycle in which it is
taken, and takes its ID and direction as it moves on. One that waits while
CONTROL is written therefore goes on if it was taken while injection was
enabled, in the direction that CONTROL[3:2] gives in the cycle in which it
moves on. Its ID comes from the range that stands in that cycle and is in
flight from that cycle. A waiting SNOOP holds no ID, so INFLIGHT does not
show it, and it does not move on in the cycle after an accepted ID_RANGE
write. At a stop that owns an ID, an ID_RANGE write of an empty range is
rejected while it waits (Registers), so it goes on with an ID of the range
that stands once it has room. While
the stop owns no ID, a SNOOP taken with injection enabled waits, and keeps
``cl_inj_ready`` low, until an ID_RANGE write gives the stop an ID.

The two ejection queues share the eject channel round robin. A flit that the
merge stage puts into an empty ejection queue in cycle ``M`` is offered on
``cl_ej_*`` in cycle ``M + 2`` when the eject register is free, so a SNOOP's
copy reaches the cluster two cycles after the SNOOP is at the merge stage.
A cluster that keeps the rules below therefore cannot reply before that
cycle, and only a faulty cluster's reply can be taken in cycle ``M`` or
``M + 1`` of the first two rows of the table under Combine table, or meet
its last row.

The reply channel is ready whenever ``cl_ring_up`` and ``ring_rst_n`` are
high, and takes one reply in every cycle. It stays ready while the
cluster-present bit is clear, and those replies are judged by the same
rule.

Rules on the cluster
~~~~~~~~~~~~~~~~~~~~

1. It accepts ejected flits without waiting on its own injection or on ring
   traffic.
2. It never makes a reply wait on ring traffic.
3. It discards pending snoops and replies when ``cl_ring_up`` falls.
4. It replies to every SNOOP copy it receives exactly once.
5. An originator's request is outstanding from the cycle its SNOOP is
   accepted until its combined response is ejected.
6. A cluster whose own ownership request for a line is outstanding replies
   with ``retry`` to every SNOOP for that line. A cluster whose own read
   request is outstanding replies as usual, and if the SNOOP is for
   ownership its own read fails: it discards the data that the read brings
   back and reads again.
7. A cluster that has replied dirty for a line replies with ``retry`` to
   every later SNOOP for that line until the originator that took the line
   confirms receipt with a unicast to it.
8. A combined response with dirty data (owner_valid and data_valid) gives
   the originator the line and its ownership whatever the retry bit says,
   and the originator confirms receipt to the old owner. Otherwise a
   combined response with ``retry`` fails the request, and the cluster
   issues it again.

The ring does not order broadcasts, so progress when two ownership requests
keep failing each other rests on the clusters' back-off.

Registers
---------

Registers are reached by CFG_WR and CFG_RD flits from node 8. The request's
data word holds the byte address in ``[7:0]`` and the write data in
``[63:32]``. The CFG_ACK is sent to node 8 with the request's tag; its data
word holds the read data (or the written value) in ``[31:0]`` and an error
bit in ``[32]``, and every other data bit is zero.

=======  ============  ======  ===============================================
address  name          access  contents
=======  ============  ======  ===============================================
0x00     ID            RO      [2:0] stop ID, [12:8] COMBINE_DEPTH
0x04     CONTROL       RW      [0] cluster present (reset 1), [1] snoop
                               injection enable (reset 1), [3:2] broadcast
                               direction: 0 alternating, 1 clockwise,
                               2 counterclockwise, 3 as 0 (reset 0)
0x08     ID_RANGE      RW      [4:0] first owned ID, [12:8] count
0x0C     STARVE_LIMIT  RW      [7:0] cycles, reset 8, 0 reads as 1
0x10     ERROR         RW1C    sticky error bits, see below
0x14     INFLIGHT      RO      own IDs in flight, bit ``i`` for ID ``i``
0x18     HOLD_CYCLES   WC      [15:0] cycles in which a COMBINE was held
                               at a head, counted once per head,
                               saturating; a cycle in which the head waits
                               for a clash or yields is not counted
0x1C     SCRATCH       RW      32 bits, reset 0
=======  ============  ======  ===============================================

A CFG_WR or CFG_RD acts in the cycle in which it is at the merge stage. A
write takes effect at the end of that cycle, and a read returns the
registers as they stand in it. A read returns an event's ERROR bit set in
every cycle after the event, and not in the event's own cycle.

Reset ranges: IDs are dealt out in order, ``floor(COMBINE_DEPTH/8)`` to each
stop and one more to each of the first ``COMBINE_DEPTH mod 8`` stops. At the
built depth of 28, stops 0 to 3 own 4 IDs each from ``4s``, and stops 4 to 7
own 3 IDs each from ``3s + 4``.

A write to ID_RANGE is rejected, with the error bit set in its CFG_ACK and
no change, when first plus count exceeds ``COMBINE_DEPTH``, when snoop
injection is enabled, when any own ID is in flight, or when its count is
zero while the stop owns an ID and a SNOOP taken with injection enabled
waits in the edge register. An own ID is freed at the end of the cycle in
which its COMBINE is ejected, so a write in that cycle is rejected. A write
in the cycle in which a waiting SNOOP takes an ID is rejected too, so a
write in the cycle after the last ID is freed can still be rejected while a
SNOOP taken before injection was disabled waits. A write with a count of
one or more is not rejected for a waiting SNOOP, which then takes an ID of
the new range. A write or read to
an unmapped or unaligned address, or a write to a read-only register, has
the error bit set in its CFG_ACK and no effect. The CFG_ACK of an accepted
write holds the register's new contents, and that of a rejected write its
unchanged contents (zero at an unmapped or unaligned address). A write to
HOLD_CYCLES is accepted whatever its data and clears the count, so its
CFG_ACK holds 0. A read leaves the count unchanged, and no write to another
address changes it.

A sticky bit whose event falls in the cycle of a clearing write, or in the
cycle before, stays set.
ERROR bits: [0] malformed (dropped at a head), [1] inject (dropped at the
inject channel), [2] bad_reply (its event is the cycle after the reply was
taken, see Combine table), [3] double_owner, [4] absent_drop, [5]
combine (COMBINE met IDLE or POISONED), [6] table_conflict (a SNOOP met an
entry that was not IDLE).

Clearing the cluster-present bit answers every SNOOPED entry with an empty
reply (the entry becomes REPLIED), and empties both ejection queues: the
flits in them are lost, and the stop sets ERROR.absent_drop if any of them
was a unicast. A SNOOP at the merge stage in the cycle of the clearing write
is copied, and its copy is emptied and its entry answered with the others.

Procedure: to clear the cluster-present bit, software first disables snoop
injection and waits until INFLIGHT reads zero. INFLIGHT covers only the
stop's own broadcasts up to the ejection of their COMBINE flits, and a
cluster that is marked absent is no longer snooped, so before the bit is
cleared the cluster must:

* hold no line, having written back every dirty line and invalidated the
  rest,
* have taken the combined response of every request that it issued,
* have answered every SNOOP copy that it received.

A cluster that has failed must give no reply, after the clear, to a copy
that it received before it. Setting the bit again then needs no other step.

To change an ID range, software disables snoop injection on the stop, waits
until INFLIGHT reads zero, and makes sure no other stop's range holds the
new IDs. A write that is rejected is repeated once INFLIGHT reads zero
again. At a stop that owns an ID, an empty range is rejected until a SNOOP
that was taken before injection was disabled has moved on, which needs room
in its injection queue. Its ID then shows in INFLIGHT until its COMBINE is
ejected. Ranges that overlap through misuse give the error bit in the
affected COMBINE flits.

Top ports
---------

==================  =====  =======  ==========================================
port                dir    width    meaning
==================  =====  =======  ==========================================
ring_clk            in     1        ring clock
ring_rst_n          in     1        asynchronous ring reset, active low
fabric_clk          in     1        fabric bus clock
fabric_rst_n        in     1        asynchronous fabric reset, active low
clN_*               --     --       the tile's cluster ports for stop N,
                                    N = 0 to 7, with the names above
mesh_in_flit        in     160      flit from the mesh
mesh_in_valid       in     1
mesh_in_credit      out    1        credit for the bridge's mesh buffer
mesh_out_flit       out    160      flit to the mesh
mesh_out_valid      out    1
mesh_out_credit     in     1        credit from the mesh partner
mesh_link_up        out    1        the bridge is out of reset
mesh_peer_up        in     1        the mesh partner is out of reset
cfg_req_valid       in     1        configuration request
cfg_req_ready       out    1
cfg_req_write       in     1        1 write, 0 read
cfg_req_node        in     4        target node
cfg_req_addr        in     8        register byte address
cfg_req_wdata       in     32
cfg_rsp_valid       out    1        configuration response
cfg_rsp_ready       in     1
cfg_rsp_rdata       out    32
cfg_rsp_error       out    1
cfg_ring_up         out    1        registered, high when out of reset
fbus_in             in     288      fabric bus in, on fabric_clk
fbus_out            out    288      fabric bus out, three cycles later
scan_en             in     1        scan shift enable
test_mode           in     1        test mode, bypasses reset synchronizers
scan_in             in     9        chains 0 to 7 ring, 8 fabric
scan_out            out    9        low until stitched
==================  =====  =======  ==========================================

Mesh link
~~~~~~~~~

``mesh_link_up`` is high while the ring is out of reset. While either
``mesh_link_up`` or ``mesh_peer_up`` is low the link is down: the bridge
sends nothing, drops what arrives, returns no credits and keeps its counter
at zero. ``mesh_out_valid`` and ``mesh_in_credit`` are low in every cycle in
which ``mesh_link_up`` is low, and from the second cycle in which
``mesh_peer_up`` is low. In its first cycle they still show the previous
cycle's decision, since the mesh port budgets (500 ps in, 470 ps out) leave
``mesh_peer_up`` no time to reach an output in its own cycle. The partner
must therefore ignore ``mesh_out_valid`` and ``mesh_in_credit`` in every
cycle in which it drives ``mesh_peer_up`` low, and hold its buffer empty and
its credit counter at zero then.
When both are high, the bridge returns one credit for each free
entry of its 6-entry mesh buffer, one per cycle, and counts the partner's
credits from zero. The mesh partner must return credits without waiting on
flits from the block, and may hold at most 15 credits.

From the mesh the bridge accepts REQ and RSP for stops 0 to 7. Anything else
is dropped and sets the bridge's error bit 1. The bridge writes 8 into src
of flits from the mesh, and zero into tid.

The bridge forwards every flit that is not for node 8. A REQ or RSP for
node 8 goes to the mesh through a 2-entry ejection queue per direction
(round robin between them), and laps like a stop's when its queue is full.
While the mesh link is down, such flits are dropped and set the bridge's
error bit 0. When the link goes down, the flits in both ejection queues
toward the mesh are dropped as well (error bit 0), and so is a flit that is
on ``mesh_out`` in the first cycle of ``mesh_peer_up`` low, which the
partner, then in reset, does not take. The mesh input buffer is held empty,
so flits still in it are lost, while flits already moved from it into the
bridge's injection queues go on to the ring. A CFG_ACK for node 8 goes to
the configuration injector. Any
other flit for node 8, and any invalid flit, is dropped with bridge error
bit 2.

Configuration port
~~~~~~~~~~~~~~~~~~

One request is outstanding at a time. ``cfg_req_ready`` is high while the
ring is out of reset and no request is outstanding. A request for node 0 to
7 is sent as a CFG_WR or CFG_RD with a new tag, and its response returns on
``cfg_rsp_*`` once the matching CFG_ACK (source and tag) arrives. A request
for node 8 reads or clears the bridge's own status at address 0x10 (bits
[2:0] as above, RW1C) without using the ring. A status bit whose event falls
in the cycle of a clearing write stays set, and one from the cycle before is
cleared; any other address there, and
any node above 8, returns an error at once. A CFG_ACK that matches no
outstanding request is dropped and sets bridge error bit 2. A response waits
on ``cfg_rsp_ready``.

Fabric bus
~~~~~~~~~~

``fbus_out`` equals ``fbus_in`` three ``fabric_clk`` cycles earlier. The
fabric pipeline is cleared by the fabric reset, so ``fbus_out`` reads zero
until three cycles after the reset ends. The ring does not see it.

Resets
------

``ring_rst_n`` and ``fabric_rst_n`` are each synchronized in their own
domain. The ring reset is then pipelined through an equal number of
registers to every stop, link stage and the bridge, so the whole ring leaves
reset in one cycle. In ``test_mode`` the synchronizers are bypassed.

While the ring is in reset, no cluster, mesh or configuration port accepts a
transfer, ``cl_ring_up``, ``mesh_link_up`` and ``cfg_ring_up`` are low, and
the fabric bus runs on. A stop's ``cl_inj_ready`` and ``cl_rep_ready`` fall
in the first cycle in which its ``ring_rst_n`` is low, one cycle before
``cl_ring_up`` falls, so at the top ``clN_inj_ready`` and ``clN_rep_ready``
are low in the last cycle in which ``clN_ring_up`` is high. ``cfg_req_ready``
and ``mesh_link_up`` fall in that same cycle, one cycle before
``cfg_ring_up``, so the configuration port takes no request and the mesh
link is down from then on. Transactions in flight are lost.
The first transfer is accepted in the first cycle in which
``cl_ring_up`` (or ``cfg_ring_up``) reads high.

A fabric reset clears the fabric pipeline alone, and the ring runs on.

After scan shift a ring reset is needed before functional operation.
