Eremurus-RS design review
=========================

The plan was reviewed before any design work, by reviewers who had no part
in it and were given only the requirements and the plan. A finding was
accepted only with a failing case worked through the plan step by step, and
the budgets were recomputed along the way. The plan was fixed for every
finding, and no requirement was eased. The last column names the bench run
or flow run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - With a registered credit input the loop is six or seven registers, and
       a 7-entry buffer then leaves the counter at one in a full stream, so no
       injection meets the two-credit rule. The input register also cuts a
       single stream to 6 flits in 7 cycles (116 Gb/s).
     - The loop is counted register by register, and the counter takes the
       credit pin directly (6 cycles). Buffers have 8 entries, and the bridge
       links a 4-cycle loop and 6 entries.
     - ``stream``, and ``FIGURE stop_gbps`` in ``workload``
   * - DR-02
     - high
     - A mesh stream through stops 4 and 5 holds stop 4's counter at one once
       stop 5 has injected. Stop 4's starved head waits for a slot that the
       bubble rule never leaves it.
     - At the limit the stop stopped forwarding until its counter read two,
       and the bound was to be stated. This rule was later replaced by the
       token (SR-01).
     - ``starve``, and the message model's bounded wait
   * - DR-03
     - high
     - A COMBINE held at a buffer head for a reply 40 cycles late fills that
       buffer in 7 cycles and then every buffer upstream. If the reply waits
       on any flit behind it, the ring deadlocks.
     - A 2-entry park buffer per direction takes the COMBINE off the bypass,
       and it re-enters through injection arbitration once replied. A cluster
       never makes a reply wait on ring traffic.
     - ``late_reply``, and the pipeline model
   * - DR-04
     - medium
     - With the mesh withholding credits for 100 cycles, a flit for the mesh
       at the bridge's buffer head blocks every flit behind it, stop-to-stop
       traffic included.
     - A unicast whose ejection queue is full laps, with its lap count in the
       tid field and a slot kept for lapped flits, at the bridge and at the
       stops. A CFG_ACK goes straight into the injector's register.
     - ``mesh``, and the message model's bounded delivery
   * - DR-05
     - high
     - A cluster that stops taking ejected flits freezes the ring. With the
       mesh it deadlocks: REQs for node 8 fill the ring, the bridge cannot
       inject the mesh's RSPs, and the mesh returns credits only after
       sending them.
     - Unicasts lap (DR-04), only SNOOP copies wait on the cluster, and the
       cluster's consumption rule is stated. A cluster-present bit is added,
       and the mesh partner returns credits without waiting on the block.
     - ``cluster``, with a long ejection stall and with an absent cluster
   * - DR-06
     - high
     - After a ring reset alone, the bridge's counter, reset to the partner's
       depth, sends into a full mesh buffer, and the credits still on their
       way then make it wrap. Mesh flits sent during the reset are lost with
       their credits.
     - Both counters are zero at reset, and each receiver returns one credit
       per free entry. ``mesh_link_up`` and ``mesh_peer_up`` hold both ends
       in reset while either is low.
     - ``ring_reset`` with the partner's buffer full, and ``mesh`` with
       ``mesh_peer_up`` dropping alone
   * - DR-07
     - medium
     - ID ranges could overlap, change under traffic or reach past the table.
       With an overlap two SNOOPs share an ID and one COMBINE merges the
       other's reply without an error, and at depth 16 a range can name
       ID 16.
     - A range write is rejected past ``COMBINE_DEPTH``, while snoop
       injection is enabled or while own IDs are in flight. The POISONED
       state marks a shared entry, and the interface manual gives the
       procedure.
     - ``config``, with rejected and accepted writes and an overlap forced by
       misuse, and ``ids``, stamping every ID after a range write
   * - DR-08
     - medium
     - A REQ for node 12 or a flit of the invalid type goes round for ever, a
       SNOOP from the mesh never finds its originator, and a cluster's CFG_WR
       yields a CFG_ACK that the injector returns as another stop's data.
     - The cluster, mesh and configuration ports check what enters, the merge
       stage drops invalid types and destinations, clusters cannot inject
       configuration types, and the injector matches source and tag.
     - ``errors``
   * - DR-09
     - medium
     - After a ring reset alone, a cluster that was not reset replies to a
       snoop from before the reset whose ID a new snoop now holds, and the
       reply is merged into the wrong broadcast.
     - ``cl_ring_up`` and ``cfg_ring_up`` are added, clusters discard pending
       snoops and replies when ``cl_ring_up`` falls, and the reply channel is
       not ready while it is low.
     - ``ring_reset``, with an access in the first cycle after the reset and
       one-cycle resets under traffic
   * - DR-10
     - high
     - With the fabric band over the horizontal channel, fabric stage 2
       (about 5 mW) is fed only through the channel's rails, and its drop is
       23 to 93 mV, far beyond the top grid's share.
     - The fabric bus runs in two 144-bit bands over the tile rows, with an
       M6 and M7 strap lane over the channel, and straps reach every region
       that holds top cells.
     - top IR run with the activity of ``workload``, worst drop and location
       per rail
   * - DR-11
     - medium
     - Link stages of 2,268 flops, a full-size bridge of about 6,500 cells,
       864 fabric flops and about 4,270 port buffers come to about 20,000
       cells against the 16,000 planned for the top.
     - Bridge buffers are cut to 6 entries (4-cycle loop) and bridge queues
       to 2, and the east region is 45 um wide.
     - cell count of the first top synthesis
   * - DR-12
     - low
     - The combine-loop budget left out the scan flop's 95 to 115 ps
       clock-to-output, its setup and the 5% derate. About 725 ps of logic
       remain, and 650 ps on paths to a clock-gate enable.
     - The budget is corrected, the table state is precomputed where it
       helps, and the output register is held by a mux enable.
     - placed timing at SS within 5% of the period, with the worst paths in
       the run record
   * - DR-13
     - low
     - Strips and channels were off the row and site grid, and an odd row
       count breaks the rail parity of mirrored tiles.
     - Every dimension is a whole number of rows and sites, and the tile has
       300 rows.
     - floorplan check script in CI
   * - DR-14
     - low
     - At depths that are not a multiple of 8 some IDs have no owner, 4 table
       entries in every tile at depth 28.
     - The spare IDs are dealt to the first stops at reset, and the reading
       of outstanding broadcasts per stop is stated.
     - ``config``, reading the reset ranges, ``ids``, stamping every reset ID
       at depth 28, and the reference model's tests of the dealing at depths
       16 to 28

Second review of the plan
-------------------------

A second review of the revised plan found the faults below, and they were
fixed by a revision of the ring protocol.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-01
     - high
     - Under the starvation rule of DR-02, several stops that starve at once
       each stop forwarding until their counter reads two. When each of them
       has one free entry downstream, no counter can reach two and the
       direction locks.
     - One token per direction. Only the stop holding it puts its starved
       candidate ahead of the passing head, and nodes that have not seen the
       token for a while start no new injection.
     - ``starve``, and the message model
   * - SR-02
     - high
     - Data was copied into the COMBINE only while its data field was empty,
       so a clean sharer met before the dirty owner put its data in the
       combined response, depending on the direction.
     - A dirty reply's data replaces the field, and a clean reply's data
       fills it only while it is empty.
     - ``combine``, with cases in both directions
   * - SR-03
     - medium
     - Two broadcasts for one line had no defined order at the clusters and
       no winner, so colliding requests had no stated outcome.
     - Broadcast order is stated to be free. The reply channel gains a retry
       bit, ORed into the COMBINE, and the rules on the cluster settle
       collisions. The ring carries the retry, and the collision rule itself
       is the clusters'.
     - ``combine``, with its retry cases
   * - SR-04
     - high
     - Flits for node 8 while the mesh link is down, or for a stop whose
       cluster is marked absent, lapped for ever and filled the ring.
     - Such flits are dropped, with a sticky error at the bridge or at the
       stop.
     - ``mesh`` and ``cluster``

Review of the protocol change
-----------------------------

The token rule, the merge rule for data, the retry bit, the drop rules and
the table conflict rule were reviewed in the same way, by a reviewer given
only the requirements and the change.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CR-01
     - high
     - With one free entry left in a direction, a token holder that stops
       forwarding below two credits freezes it: the free entry settles in
       front of the holder and no head can move.
     - The holder keeps forwarding with one credit and only injects ahead of
       the passing head once it reads two credits. Other stops start no queue
       injection while the token is away, so the direction drains. The bound
       is restated with the drain time and the 20-cycle absence threshold.
     - ``starve``, message model
   * - CR-02
     - high
     - Under a stop-ID priority rule, a requester that gives up to a lower-ID
       one while a dirty owner's data is in flight to it lets two clusters
       own the line, or drops the only dirty copy.
     - Cluster rules 5 to 8 of the interface manual replace the priority
       rule. An outstanding ownership requester answers retry to every SNOOP
       for the line, an old owner answers retry until its successor confirms
       receipt, and a combined response with dirty data always transfers the
       line.
     - Not tested by the bench: these are rules on the clusters, and the ring
       only carries the retry bit (``combine`` checks that)
   * - CR-03
     - high
     - Spinning readers with lower IDs make an ownership requester give up on
       every attempt.
     - Readers no longer win: an outstanding read gives way to an ownership
       SNOOP and reads again. Progress between two ownership requests rests
       on the clusters' back-off, which is stated as such.
     - Listed as a limitation in the interface manual
   * - CR-04
     - high
     - A cluster marked absent with SNOOPED entries or a full ejection queue
       stops its stop's direction for good.
     - Clearing the present bit answers every SNOOPED entry with an empty
       reply and empties both ejection queues; an absent stop copies no SNOOP
       and answers it itself.
     - ``cluster``
   * - CR-05
     - medium
     - A configuration write to an absent stop would be dropped with the
       unicasts, so the stop could not be marked present again.
     - Only REQ and RSP are dropped; configuration flits are always executed.
     - ``cluster``
   * - CR-06
     - medium
     - When the mesh link goes down with flits queued toward the mesh, stale
       flits reach a partner that restarted.
     - The ejection queues toward the mesh are emptied when the link goes
       down (bridge error bit 0), and the counter restarts at zero.
     - ``mesh``
   * - CR-07
     - medium
     - A starved queue head can lose the token's turn to a parked COMBINE
       that becomes ready while the token is held.
     - The token is taken for the starved candidate, and that flit is the one
       injected.
     - ``starve``
   * - CR-08
     - medium
     - With overlapping ID ranges, two SNOOPs meet one table entry and one
       COMBINE takes the other's reply.
     - No fix beyond detection: a second SNOOP on a busy entry makes it
       POISONED, and both COMBINE flits carry the error bit. Overlap follows
       only from misuse of the range procedure. The clockwise-first turn
       costs the other head one cycle, so the crossing stays within 3 cycles.
     - ``config``
   * - CR-09
     - low
     - SNOOP bit 49 would seed the retry bit.
     - Already handled: the conversion clears bits [127:49].
     - ``combine``
   * - CR-10
     - low
     - A 16-cycle absence threshold equal to the lap blocks injections in one
       cycle of every lap when the counter is off by one.
     - The threshold is 20 cycles, with the counter cleared in the token's
       cycle.
     - ``workload`` throughput
   * - CR-11
     - low
     - The single token can be lost or doubled by a reset released unevenly,
       an unreset register, or state left by scan shift.
     - Every valid and token bit is reset, the ring reset reaches every node
       through the same depth, and a ring reset is required after scan shift.
       A lost token is not detected.
     - ``ring_reset``; loss detection is an open weakness
   * - CR-12
     - low
     - A write-one-to-clear in the cycle of a new error had no stated
       outcome.
     - The set wins.
     - Not tested by the bench

Protocol models
---------------

The protocol models (Eremurus-RS specification, Protocol models) found
the faults below in rules that the interface manual had stated. Each
counterexample is reproduced by ``make -C model counterexamples``.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - MC-01
     - high
     - In the full-ring run a token holder with one credit that never
       forwards stops its direction for good: seven flits in eight entries,
       every head for a later node, and no entry downstream can free.
     - A holder below two credits forwards the passing head while its input
       buffer is full, so free entries gather in front of it and a full
       buffer still moves.
     - message model full_ring run; ``starve``
   * - MC-02
     - medium
     - With the reserved ejection slot open to any lapped flit, three flits
       for one stop and a cluster taking one flit a lap, the most lapped flit
       lost the slot every time and reached its fourth lap.
     - The claim records the highest lap count forwarded, and only a flit
       that reaches it takes the reserved slot.
     - message model lapping run; ``cluster``, and ``mesh`` for the bridge's
       claim
   * - MC-03
     - medium
     - If parking a COMBINE wrote its table entry, a reply written in the
       same cycle would be lost and the parked flit would wait for good.
     - Parking writes nothing to the table, so the reply stands and the
       parked flit re-enters merged.
     - merge-stage model; ``late_reply``


Review of the top grid change
-----------------------------

The top's first whole sign-off run read 3.93% (VDD) and 4.36% (VSS) of
static drop against 1.9%, so the top grid was changed: M8 and M9 pairs every
10 um in place of every 50 um (one pair still under each bump row and
column), M5 pairs every 2.7 um in place of 5.4 um over every region that
holds rows, and a second and third M6 pair inside the edges of the
horizontal channel, the fabric bands staying free of M6 and M7 straps. A
reviewer given only the requirements and that change found the faults
below. The change was revised for GR-02, GR-05 and GR-08 before it was
built, and the revision was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - GR-01
     - high
     - Nothing showed that the change meets 1.9%. The denser M8 and M9 alone
       had read 3.20% and 3.66% in a trial, so the rest of the change must
       remove 41% and 48% of the drop that is left.
     - The change is adopted only on a static IR run under the virus load,
       on the route stage's database first and then on the final one.
     - top-route-3 in the run table, and the top's sign-off run
   * - GR-02
     - medium
     - The worst point lies where a fabric band crosses a vertical channel
       (six crossings of 10.044 by 9.6 um), which only M5 feeds: a cell at
       the lower edge of a crossing hangs on about 10 um of 0.12 um M5 from
       the nearest M6 strap above.
     - Each vertical channel and end region takes a second M5 pair between
       each two of the 5.4 um pattern, three pairs to a vertical channel.
       Clock delay buffers are not yet kept out of the crossings.
     - The drop map; the crossings' clock cells are an open item
   * - GR-03
     - medium
     - The new M6 pairs take 54 of the channel's 185 M6 tracks, and only 10
       tracks remain between each tile row and its new strap for the tiles'
       north-edge pins and the fabric bus drops.
     - None beyond the check: the change stands if global route has no
       overflow there and detailed route no open pin.
     - The route stage's global and detailed route
   * - GR-04
     - medium
     - Nets pushed off M6 in the channel go to M4 or detour, which can slow
       the clock trunk and the fabric bus between its stages.
     - The top is rebuilt from its grid stage on, so every later stage times
       the changed grid.
     - Setup and hold of the rebuilt top at SS and FF
   * - GR-05
     - medium
     - M5 pairs every 2.7 um in the strips block 14% of the M5 columns under
       the tiles' south edges, where the cluster pins leave on M5, and the
       pattern's phase moves by 1.728 um from one tile column to the next.
     - The strips keep the 5.4 um pitch. The second pairs go only into the
       vertical channels and end regions, at least 0.5 um from the tiles.
     - Detailed route with no violation, DRC and LVS
   * - GR-06
     - low
     - Full-width M6 pairs can meet side ports at mid-height if those are on
       M6.
     - Not a fault: the side ports are on M4.
     - Pin placement in the floorplan stage
   * - GR-07
     - low
     - A 2.7 um M5 pitch and the edge pairs' offsets lie off the routing
       tracks and waste partial tracks.
     - Not taken. The M5 pitch stays 5.4 um outside the vertical channels
       and end regions.
     - Routing without overflow
   * - GR-08
     - low
     - Both new M6 pairs put VDD next to the tiles, although VSS is the worse
       rail.
     - VSS is the outer strap of both pairs.
     - The drop of each rail
   * - GR-09
     - low
     - Electromigration of the new pairs and of the single-cut via stacks
       under the clock buffer clusters was not checked.
     - None: the kit gives no current limits (its technology LEF has no
       DC current density), so the currents in sign-off's IR results stand
       unjudged.
     - Not checked

The reviewer also asked whether the virus power was computed at 0.63 V and
turned into current at 0.7 V. It is not: sign-off computes the power at TT,
whose supply is 0.7 V.

Review of the cluster reply register
------------------------------------

Flat timing across both levels read setup -17.3 ps at SS from
``cl3_rep_tid[1]`` to the combine table's payload clock gates and hold
-13.1 ps at FF from ``cl5_rep_tid[3]`` into the table's entries, because the
reply ID was decoded against the 28 entries and drove their clock-gate
enables in the cycle in which it arrived, 420 ps after the edge at the tile's
pin. The first form of the change registered the whole reply at the tile's
edge and let the registered reply act one cycle later, judged against the
entry's state in that later cycle, with the payload loaded through a clock
gate enabled from the valid pin. A reviewer given only the requirements and
that change found the faults below. The change was revised for AR-01, AR-02,
AR-03, AR-05 and AR-07 before it was built, and the revision was not
reviewed again. In the revised form the reply is judged against its entry's
state in the cycle in which it arrives, the 28 hits and the payload are
registered, the entry is written one cycle later unless a SNOOP has poisoned
it in between, and the reply and injection channels close in the first cycle
of a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - AR-01
     - high
     - A stale reply for an IDLE entry, on the pins in the cycle in which a
       new SNOOP for that ID is granted, acted a cycle later on the SNOOPED
       entry and was stored without an error. The true reply then found the
       entry REPLIED and was flagged as ``bad_reply``, and the COMBINE carried
       the stale owner and data.
     - The reply is judged on arrival, as the state table gives, and only
       its hits are registered.
     - Directed reply tests of the testbench
   * - AR-02
     - medium
     - A reply on the pins in the cycle of a second SNOOP to its entry, or in
       the cycle in which the cluster-present bit is cleared, met a POISONED
       or REPLIED entry a cycle later and was flagged as ``bad_reply``, where
       it had been accepted.
     - Judged on arrival. A hit whose entry a SNOOP poisoned in between is
       accepted and not written. A hit whose entry took the absent cluster's
       empty reply in between is written over it, so a COMBINE merged in
       that one cycle carries the empty reply (Eremurus-RS interface,
       Cluster port).
     - Directed reply tests of the testbench
   * - AR-03
     - high
     - ``cl_rep_ready`` and ``cl_inj_ready`` followed the registered
       ``cl_ring_up``, so both stayed high in the first cycle of a ring reset
       and a transfer accepted then was lost. The requirements let no port
       accept a transfer while the logic behind it is in reset. The fault
       predates the change.
     - Both ready outputs are gated by the tile's reset input as well.
     - ``ring_reset``
   * - AR-04
     - medium
     - A reply on the pins one cycle before its COMBINE reaches the head
       used to be merged as the COMBINE passed. Now the entry is still
       SNOOPED then, so the COMBINE parks, and flits behind it overtake it.
     - Accepted as a late reply's park. The interface manual states that a
       reply merges in passing when it is on the pins at least two cycles
       before the COMBINE's head cycle.
     - ``workload`` rate, ``late_reply``
   * - AR-05
     - medium
     - The payload's clock gate took its enable from the valid pin, the same
       kind of pin to gate-enable path that had failed, and its setup at SS
       is 57 to 75 ps against 32 to 55 ps for a flop. The first tile build of
       the change read -38.3 ps there after the clock tree.
     - The payload register loads in every cycle, with no gate.
     - Tile timing after the clock tree
   * - AR-06
     - low
     - The tile keeps a minimum input delay of zero on the reply pins while
       the top adds its hold cells, so both levels may repair hold on the
       same paths.
     - Not taken. The tile's own zero minimum is the safe bound for a tile
       placed in any top, and the top's hold cells stay on its side of the
       pins.
     - Not checked
   * - AR-07
     - low
     - The change's count of 71 flops a tile was wrong (74 in its first
       form), and the payload reset added loads.
     - The revised form has 97 flops a tile (28 hits, the accepted flag, 68
       payload bits) and no payload reset. The outline stays that of RTL
       freeze.
     - Tile floorplan
   * - AR-08
     - low
     - The virus run must drive the reply channel with alternating data for
       the new flops to be in the IR load.
     - Not taken yet. The ``workload`` run's activity on the reply pins has
       not been read.
     - Not checked
   * - AR-09
     - low
     - The interface manual must state the reply's timing against ring
       events at the pins, the replies accepted with the cluster-present bit
       clear, an ID of 28 or more, the error's timing and the reset cycle.
     - Stated in Eremurus-RS interface, Cluster port.
     - Directed reply tests of the testbench
   * - AR-10
     - low
     - No other difference at the pins than the reply's latency was found.
     - None needed.
     - Not applicable

One more difference at the pins was found after the revised form was built,
outside the review. Two replies for one ID in consecutive cycles both found
the entry SNOOPED, since the first is written only a cycle later, so the
second replaced the first without an error, where before the change it was
dropped with ``bad_reply``. An entry whose hit is being written now counts
as replied, which restores the earlier outcome (Eremurus-RS interface,
Cluster port). The tile's testbench, the top's ``late_reply`` run and the
reference model check it. No reviewer saw this fix, which brings back the
behaviour of the reviewed plan.

Review of the repairs of the SNOOP enable, reset gating, mesh outputs and head clash
------------------------------------------------------------------------------------

Four repairs changed the RTL after both levels had been laid out. A waiting
SNOOP keeps the snoop-injection enable of the cycle in which it was taken,
and ID_RANGE writes allow for a SNOOP that takes an ID in the write's cycle
or the next. ``cfg_req_ready`` and ``mesh_link_up`` are gated by the reset
input of their block. ``mesh_out_valid`` and ``mesh_in_credit`` stay
registers, and a flit on the pins in the first cycle of ``mesh_peer_up`` low
counts as dropped. A COMBINE that parks or is held for a full park buffer no
longer acts on its table entry. A reviewer given only the requirements and
the RTL and document changes found the faults below, read the RTL and ran
three small simulations of the cluster port with the stop's registers
(RV-1 and RV-2 were reproduced in them). The fixes of RV-1 to RV-5 are
changes to the documents, made after the review and not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-1
     - medium
     - A SNOOP taken while injection was enabled and waiting on a full
       injection queue holds no ID, so INFLIGHT reads zero while it waits.
       An ID_RANGE write in the cycle in which it is stamped, or in the cycle
       after the last own ID is freed while it waits, is rejected, where the
       interface manual said the next cycle's write is accepted.
     - The interface manual states both rejections and that a rejected
       write is repeated once INFLIGHT reads zero again. A write of an empty
       range is also rejected while such a SNOOP waits and the stop owns an
       ID, since it would leave the SNOOP no ID for good; a write that gives
       the stop IDs is accepted, and the SNOOP takes one of them. Before the
       present bit is cleared, the cluster must have taken the combined
       response of every request that it issued, which includes a waiting
       SNOOP. No bit of INFLIGHT was added for the waiting SNOOP, since that
       would add a register field.
     - Tile testbench (an empty range written against a waiting SNOOP at
       seven offsets about the cycle in which it takes its ID, all rejected;
       a new range written under a waiting SNOOP, accepted)
   * - RV-2
     - low
     - At a stop that owns no ID, a SNOOP taken while injection is enabled
       waits, and ``cl_inj_ready`` stays low, until a range write gives the
       stop an ID or the ring is reset. Before the repair, disabling
       injection dropped it. An empty range cannot be written under a
       waiting SNOOP at a stop that owns an ID, so only a SNOOP taken after
       the stop's range was emptied waits this way.
     - Stated in Eremurus-RS interface, Cluster port and Registers.
     - Tile testbench (a stop with an empty range takes a SNOOP, which
       waits through a second empty range write and goes on once the stop
       is given IDs)
   * - RV-3
     - low
     - The bridge status has no pending stage, so a status event in the
       cycle before a clearing write is cleared, while the integration notes
       gave the stops' rule for both.
     - The interface manual and the integration notes give the bridge its
       own rule.
     - Not checked by a test
   * - RV-4
     - low
     - Counting a flit in bridge status bit 0 assumes that the partner
       ignores the bridge's outputs in the first cycle in which it drives
       ``mesh_peer_up`` low, which the documents gave as a fact.
     - Stated as a rule on the partner in Eremurus-RS interface, Mesh link,
       and the integration notes, Mesh link.
     - Top testbench's mesh partner
   * - RV-5
     - low
     - The integration notes' port table called ``mesh_out_flit`` a gated
       output and missed the AND after the registers.
     - Table corrected.
     - Not applicable
   * - R-1
     - risk
     - The head clash now follows the combine table's read, which lengthens
       the combine loop that the requirements hold to one cycle.
     - Judged by the tile's layout and sign-off.
     - Tile sign-off
   * - RV-6
     - low
     - A load in one direction carries 0.952 flits a cycle (129.2 Gb/s) at
       six of the eight stop outputs at the reset ``STARVE_LIMIT``, below
       one flit a cycle.
     - Listed in ``signoff/pending`` and the integration notes, Status of
       the sign-off.
     - Top testbench, ``stream`` run with a one-way load

Review of the ID_RANGE rejection for a waiting SNOOP
----------------------------------------------------

An ID_RANGE write of an empty range is rejected while a SNOOP taken with
injection enabled waits in the edge register and the stop owns an ID
(commit aae295f). A reviewer given only the requirements, the RTL and the
document changes read the RTL and ran one testbench of stop 0 in Icarus
Verilog, with three cases: the change itself, a stop whose range was
emptied before injection was enabled again, and the present-clear procedure
under a waiting SNOOP. The change behaved as intended: an empty range was
rejected under the waiting SNOOP, a range of two IDs was accepted, and the
SNOOP left with the first of them. All three faults below were reproduced
in that testbench. The reviewer did not look at the timing of the added
term or at X propagation. The text fix of RW-3 was made after the review
and not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RW-1
     - medium
     - Software empties a stop's range with injection disabled, which is
       accepted since no SNOOP waits, and then enables injection again. A
       SNOOP taken then waits for an ID, ``cl_inj_ready`` stays low and no
       register shows it, so the cluster's later unicasts wait too.
     - None. This is the stated behaviour of a stop that owns no ID
       (Eremurus-RS interface, Cluster port, and RV-2 above): the SNOOP goes
       on once an ID_RANGE write gives the stop IDs, which the rejection does
       not block. Dropping such a SNOOP would change that rule.
     - Tile testbench (a stop with an empty range given IDs under a waiting
       SNOOP)
   * - RW-2
     - medium
     - A SNOOP waits for queue room while the present-clear procedure runs.
       INFLIGHT reads zero, the present bit is cleared, and the SNOOP is
       broadcast afterwards, so its combined response is ejected while the
       cluster is marked absent, or reaches it after the bit is set again.
     - None in this change. The procedure requires that the cluster has
       taken the combined response of every request that it issued before
       the bit is cleared, which includes a waiting SNOOP (RV-1). A cluster
       that has failed cannot meet that condition, and the manual does not
       cover a request it left in the edge register.
     - Not checked by a test
   * - RW-3
     - low
     - The Cluster port text and the ID_RANGE procedure stated the
       rejection without its condition that the stop owns an ID. At a stop
       that owns none, an empty range written under a waiting SNOOP is
       accepted.
     - Both sentences now state the condition.
     - Tile testbench (the same empty range write at a stop that owns no
       ID, accepted)
