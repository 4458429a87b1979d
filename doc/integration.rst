Eremurus-RS integration
=======================

Eremurus-RS (``ers_top``) is the snoop-and-data ring of one processor
quadrant, delivered to the chip as one hard block of 572.346 by 185.76 um in
ASAP7. It holds eight stop tiles (``ers_stop``), fourteen link stages, the
bridge to the mesh, the configuration injector and three pipeline stages of a
neighbor's 288-bit fabric bus. This manual gives what the chip needs to
place, clock, power, reset and test the block. What is seen at the ports is
specified in Eremurus-RS interface, and the structure behind it in
Eremurus-RS specification.

Geometry is read from the final databases of the builds of the committed
design, run stop-route-11 for the tile and run top-route-19 for the top.
Both come from run clean-1, a ``make signoff`` of commit 6869213 in a clean
clone, which rebuilt the tile of stop-route-11 file for file and built the
top anew. Both hold the reply registers described under Cluster port, and
the top holds the M8 and M9 grid of 2.0 um straps every 6.25 um. Timing,
power and drop figures come from sign-off run ``ers_stop`` on stop-route-11
and sign-off run ``ers_top`` on top-route-19, run on those databases with
the testbench of commit 1a8cdb9. The timing and clock reports are those of
run reports-4, the hand-off figures those of run handoff-4, and the figures
of the project's own checks those of run clean-1, unless a figure names
another run. The tile's M5 straps and pins moved with the centred straps
of commit ca2a328, so the tile's M5 geometry in Pin placement is that of
run stop-route-12 (run clean-2), whose drop is 0.40% per rail. Every
figure of a build is read again on the release build.

Hand-off files
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/ers_top/`` and ``build/handoff/ers_stop/`` and reads
each view back in OpenROAD, Yosys and OpenSTA. A read that fails stops the
target. Each folder holds the files below, where ``NAME`` is ``ers_top`` or
``ers_stop``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - item
     - file
     - note
   * - layout
     - ``NAME.gds``
     - the top's with the tiles' GDS merged in
   * - database
     - ``NAME.odb``
     - a copy of the final database
   * - abstract
     - ``NAME.lef``
     - the top's with one VDD or VSS port a bump on M8 and M9, cut to the
       16 um pad, and obstructions over the outline on M1 to M9
   * - timing views
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - ``func`` alone, with the clocks propagated; the top's views time its
       tiles by the tile's own flow views
   * - netlists
     - ``NAME.v``, ``NAME.pg.v``
     - without and with supply pins; the top holds the tiles as instances
       of ``ers_stop``
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the flow's one extraction under each corner's name, since the kit's
       extraction rules hold one process corner
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - ``constraints/ers_top.sdc`` and ``constraints/ers_top_shift.sdc``
       (the tile's both from ``constraints/ers_stop.sdc``), written out as
       read on the routed design

The hand-off SDC holds no ``source`` of the sign-off helper. It names in
every port delay the reference register that ``at_mean_arrival`` picked
while the constraints were read with all three corners loaded (Reference
register). The Liberty covers ``func`` alone, so ``shift`` is timed from the
netlists, parasitics and the shift SDC. In that reading OpenSTA leaves the
registers behind clock gates untimed, because the kit's clock gate passes no
clock while its SE input is held at 1, and sign-off times them. The chip can
also time the block flat from the netlists and parasitics of both levels, as
the flat timing check does (Eremurus-RS layout and netlist checks, Flat
timing).

The views of run handoff-4 were made from the final databases of
stop-route-11 and top-route-19, and every view was read back. The tile's
views meet setup and hold at every corner in both modes, with hold +7.10 ps
at FF in ``func``. The top's views meet both in ``func``, with hold
+4.40 ps at FF, and in ``shift`` at SS and TT, but read hold -1.32 ps at FF
in ``shift``, a miss (Status of the sign-off).

Outline and regions
-------------------

The die is 572.346 by 185.76 um, 10,599 sites of 0.054 um by 688 rows of
0.27 um. The core leaves out the outermost row at the south and north edges.
Each tile is 121.284 by 81.000 um, 2,246 sites by 300 rows, the outline of
RTL freeze, which the tile flow's settings keep. The top flow's settings
make the west region 223 sites wide, the east region 834 sites and each
strip 22 rows high, and the channels as given below.
The tiles stand in two rows of four. Stops 0 to 3 stand west to east in the
lower row in orientation R0, and stops 7 to 4 west to east in the upper row
in MX, so that every tile has its cluster edge on a die edge and its clock
edge on the horizontal channel.

==================  =====================  ====================================
west to east        x (um)                 contents
==================  =====================  ====================================
west region         0 to 12.042            link stages between stops 7 and 0,
                                           fabric stage 1, ring reset
                                           synchronizer
stops 0 and 7       12.042 to 133.326
vertical channel    133.326 to 143.370     link stages
stops 1 and 6       143.370 to 264.654
vertical channel    264.654 to 274.698     link stages
stops 2 and 5       274.698 to 395.982
vertical channel    395.982 to 406.026     link stages
stops 3 and 4       406.026 to 527.310
east region         527.310 to 572.346     bridge, injector, fabric stage 3
==================  =====================  ====================================

==================  =====================  ====================================
south to north      y (um)                 contents
==================  =====================  ====================================
south strip         0 to 5.94              port buffers of ``cl0`` to ``cl3``
lower tile row      5.94 to 86.94
horizontal channel  86.94 to 98.82         clock trunks, fabric stage 2 and the
                                           fabric reset synchronizer at x
                                           261.846 to 310.446
upper tile row      98.82 to 179.82
north strip         179.82 to 185.76       port buffers of ``cl4`` to ``cl7``
==================  =====================  ====================================

The vertical channels are 10.044 um (186 sites) and the horizontal channel
11.88 um (44 rows) wide, within the specification's 12 um. The layout check
of run clean-1 measured 10.044 and 11.880 um on the top of top-route-19.

The fabric bus runs on M6 in two bands of 9.6 um (150 M6 tracks) over the
tile rows beside the horizontal channel, at y 77.34 to 86.94 um and 98.82 to
108.42 um, from x 12.042 to 527.310 um. No M6 or M7 power strap lies inside
the bands.

Pins
----

Top pins
~~~~~~~~

Signal pins are on M4 along the west and east edges and on M5 along the south
and north edges, with their centres 0.072 um inside the die edge. M4 pins are
0.144 by 0.024 um on every other M4 track (0.096 um pitch), and M5 pins are
0.024 by 0.144 um. No signal pin is on M6 or above. Top signals route on M2 to
M7 and clocks on M4 to M7.

.. list-table::
   :header-rows: 1
   :widths: 9 7 44 28 12

   * - edge
     - layer
     - ports, in order along the edge
     - span (um)
     - count
   * - west
     - M4
     - ``fbus_in[143:0]``, bit 143 nearest mid-height
     - y 91.152 down to 77.424
     - 144
   * - west
     - M4
     - ``ring_clk``, ``fabric_clk``, ``ring_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - y 91.728 to 93.936
     - 24
   * - west
     - M4
     - ``fbus_in[287:144]``, bit 144 nearest mid-height
     - y 94.512 to 108.240
     - 144
   * - east
     - M4
     - ``mesh_peer_up``, ``mesh_out_valid``, ``mesh_out_flit[159:0]``,
       ``mesh_out_credit``, ``mesh_link_up``, ``mesh_in_valid``,
       ``mesh_in_flit[159:0]``, ``mesh_in_credit``, from the south
     - y 45.360 to 76.560
     - 326
   * - east
     - M4
     - ``fbus_out[143:0]``, bit 143 nearest mid-height
     - y 92.400 down to 78.672
     - 144
   * - east
     - M4
     - ``fbus_out[287:144]``, bit 144 nearest mid-height
     - y 93.360 to 107.088
     - 144
   * - east
     - M4
     - ``cfg_req_*``, ``cfg_ring_up``, ``cfg_rsp_*`` in name order, from the
       south
     - y 109.200 to 117.072
     - 83
   * - south
     - M5
     - ``cl0_*``, ``cl1_*``, ``cl2_*``, ``cl3_*``, each under its stop
     - x 16.182 to 129.174, 147.510 to 260.502, 278.838 to 391.830,
       410.166 to 523.158
     - 4 x 400
   * - north
     - M5
     - ``cl7_*``, ``cl6_*``, ``cl5_*``, ``cl4_*``, each over its stop
     - the x spans of the south edge, west to east
     - 4 x 400

Each cluster port pin sits on the same M5 track as the tile pin that it
serves, so that its strip buffer and wires run straight across the 5.94 um
strip. Within each group of 400, from the west, come the inject pins
(``clN_inj_*``, 162), the reply pins (``clN_rep_*``, 75), ``clN_ring_up``
and the eject pins (``clN_ej_*``, 162). For stop 0 these are at x 16.182 to
61.782, 62.070 to 82.998, 83.286 and 83.574 to 129.174 um, and every other
stop repeats the pattern from its own column's west edge.

Tile pins
~~~~~~~~~

The tile pins are inside the block and are given for the channel and strip
wiring that the chip sees in the layout. Every pin is 0.192 um long. The tile
routes on M1 to M5 and its power pins are its M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 7 45 26 12

   * - tile edge
     - layer
     - pins
     - span in the tile (um)
     - count
   * - west
     - M4
     - ``eb_in_*`` in the north half, ``wb_out_*`` in the south half, the
       valid, token and credit pins nearest the middle, one pin every
       0.192 um
     - y 41.484 to 72.588 and 8.412 to 39.516
     - 326
   * - east
     - M4
     - ``eb_out_*`` and ``wb_in_*``, each at the height of its partner on
       the west edge
     - as the west edge
     - 326
   * - south
     - M5
     - cluster port, inject, reply, ``cl_ring_up``, eject
     - x 4.284 to 116.748
     - 400
   * - north
     - M5
     - ``ring_clk`` at x 60.636, ``ring_rst_n``, ``scan_en``,
       ``stop_id[2:0]``, ``scan_in[k]`` and ``scan_out[k]`` over the k-th
       eighth of the tile
     - x 3.324 to 117.708
     - 22
   * - north and south
     - M5
     - VSS and VDD strap pairs, 0.12 um wide, VSS at x 3.654 + 5.4k and
       VDD at 3.846 + 5.4k um, k = 0 to 21, over the whole height
     -
     - 22 pairs

In the mirrored upper row the tile's north edge faces the horizontal channel
and its east-bound pins lie in the half next to the channel, as in the lower
row.

Layers
~~~~~~

=======  ========================================  ================================================
layer    tile                                      top
=======  ========================================  ================================================
M1       rails                                     rails
M2, M3   signals                                   signals
M4       signals, clock, ring pins                 signals, clock, west and east pins
M5       signals, clock, cluster and control       signals, clock, north and south pins, power
         pins, power straps (its power pins)       strap pairs every 5.4 um (2.7 um in the
                                                   vertical channels and end regions)
M6       none                                      signals, clock, fabric bands, power strap pairs
M7       none                                      signals, clock, power strap pairs
M8, M9   none                                      power alone, 2.0 um strap pairs every 6.25 um
=======  ========================================  ================================================

Clocks
------

Entry and trunk
~~~~~~~~~~~~~~~

Both clocks enter on the west edge at mid-height on M4, ``ring_clk`` at y
91.728 um and ``fabric_clk`` at 91.824 um. They are asynchronous, and no
signal crosses between them. ``ring_clk`` has a period of 0.943 ns (1.06 GHz)
and ``fabric_clk`` 0.833 ns (1.2 GHz). In ``shift`` both pins carry the 10 ns
scan clock.

Each clock pin drives one ``BUFx12`` root buffer, centred 2.16 um inside the
edge beside the middle line of the horizontal channel (y 92.88 um), and no
other load. From the root a trunk of ``BUFx12`` spine buffers runs east along
that line, each with a tap buffer under which a local tree reaches the
registers near it. The tiles' clock pins hang on four stop clock taps, one on
the middle line of each stop column, each driving the ``ring_clk`` pins of the
stop below and the stop above. The taps carry delay buffers, chosen so that
the tiles' registers, at their pins' arrival plus the insertion delay of the
tile's timing view, meet the mean arrival at the top's own ring registers.
Each tile builds its own tree from its north-edge pin.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - clock
     - buffers by the channel's middle line, west edge x (um)
     - feeds
   * - ``ring_clk``
     - spine 9.9, 136.9, 268.3, 399.7, 550.9
     - the west region, the three gaps between
       stop columns and the east region
   * - ``ring_clk``
     - stop clock taps 72.3, 203.6, 334.9, 466.2
     - the tiles of each column
   * - ``fabric_clk``
     - spine 8.6, 296.7, 551.9
     - fabric stages 1, 2 and 3

The trees use ``BUFx4`` to ``BUFx12``, and the top's clock gates are
``ICGx3`` cells. The positions above were read from the final database of
top-route-14 and were not read out for top-route-19. The top's 7,171 ring
registers and 866 fabric registers are those of the clock report of run
reports-4 on top-route-19.

Insertion delay
~~~~~~~~~~~~~~~

The figures are arrivals after a rising edge at the block's clock pin,
driven as the constraints drive it, in ps. The mean over the registers is
sign-off's ``clock_arrival`` figure, midway between early and late at each
register.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``ring_clk``, mean at the top's registers
     - 743.7
     - 568.8
     - 466.6
     - sign-off run ``ers_top`` on top-route-19
   * - ``fabric_clk``, mean at the fabric registers
     - 545.1
     - 412.6
     - 335.4
     - sign-off run ``ers_top`` on top-route-19
   * - ``ring_clk``, earliest to latest of the top's registers
     - 681.1 to 846.4
     - 509.1 to 600.7
     - 394.3 to 495.5
     - run reports-4 on top-route-19
   * - ``fabric_clk``, earliest to latest
     - 536.7 to 553.8
     - 402.6 to 426.5
     - 317.1 to 358.1
     - run reports-4 on top-route-19
   * - ``ring_clk`` at the tiles' clock pins
     - 468.4 to 496.5
     - 367.6 to 384.1
     - 293.9 to 317.2
     - run reports-4 on top-route-19
   * - tile insertion from its timing view
     - 264.7
     - 199.2
     - 161.3
     - run reports-4 on top-route-19
   * - tiles' registers against the top's mean
     - +6.3
     - +4.3
     - +2.2
     - run reports-4 on top-route-19
   * - tile's own mean from its clock pin
     - 289.9
     - 211.3
     - 167.2
     - sign-off run ``ers_stop`` on stop-route-11
   * - tile's registers, earliest to latest
     - 256.1 to 313.3
     - 187.1 to 233.5
     - 148.2 to 188.6
     - run reports-4 on stop-route-11

The shift mode reads the same means in both sign-off runs. The spreads and
the tiles' figures are the clock reports of ``make timing-reports`` in run
reports-4, read in ``func`` with SS, TT and FF loaded on the final databases
and parasitics of top-route-19 and stop-route-11.

What the chip's tree must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from a register at the mean arrival of the block's
registers (Port timing). The chip's tree must therefore clock the register
on the far side of every port (the clusters, the mesh partner, the
configuration master and the fabric neighbors) at that mean arrival, that
is, later than the edge at the block's pin by the mean insertion delay
above. In sign-off run ``ers_top`` on top-route-19 this was 743.7 ps at SS,
568.8 ps at TT and 466.6 ps at FF for ``ring_clk``, and 545.1, 412.6 and
335.4 ps for ``fabric_clk``. A partner clocked earlier than that costs setup
on the block's outputs and hold on its inputs, and one clocked later costs
setup on its inputs and hold on its outputs, by the difference in each
case.

The constraints drive each clock pin with a ``BUFx4_ASAP7_75t_R``, and the
chip's driver must be at least that strong. They carry a setup uncertainty of
30 ps on ``ring_clk`` and 25 ps on ``fabric_clk`` and a hold uncertainty of
8 ps on both, at SS and at FF. Clock jitter at the pins beyond those
figures is not covered by the block's sign-off.

Port timing
-----------

Budgets
~~~~~~~

Input and output delays are in ps, in ``func``, against the clock arrival at
the reference register of the port's clock (Reference register), which lies
at that clock's mean arrival. Minimum delays are 0 throughout, so an input may
change at the reference edge and an output is held until it.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 9 9 18 10

   * - interface
     - ports
     - clock
     - input
     - output
     - driver
     - load
   * - cluster
     - ``cl0_*`` to ``cl7_*``
     - ``ring_clk``
     - 380
     - 380
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - mesh
     - ``mesh_*``
     - ``ring_clk``
     - 500
     - 470
     - ``BUFx2_ASAP7_75t_R``
     - 6 fF
   * - fabric bus
     - ``fbus_in``, ``fbus_out``
     - ``fabric_clk``
     - 420
     - 420
     - ``BUFx2_ASAP7_75t_R``
     - 6 fF
   * - configuration
     - ``cfg_*``
     - ``ring_clk``
     - 300
     - 300
     - ``BUFx2_ASAP7_75t_R``
     - 6 fF
   * - ring chains, test controls
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``ring_clk``
     - 470
     - 470
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - fabric chain
     - ``scan_in[8]``, ``scan_out[8]``
     - ``fabric_clk``
     - 416
     - 416
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - resets
     - ``ring_rst_n``, ``fabric_rst_n``
     - ``ring_clk``, ``fabric_clk``
     - 0
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - clocks
     - ``ring_clk``, ``fabric_clk``
     -
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     -

The cluster, mesh and fabric budgets are the specification's. The
configuration port gets 300 ps each way, because the injector's request logic
is not registered at the pins and the configuration master launches and
captures in registers beside the east edge. In ``func`` case analysis
holds ``scan_en`` and ``test_mode`` low, so ``scan_in`` reaches only the
flops' scan inputs, which ``scan_en`` holds off, and ``scan_out`` carries
nothing that is used. Their budgets,
and those of the test controls, keep these ports timed without binding the
chain ends. Each reset pin is asynchronous. Its input delay counts from the
edge of its clock at the pin, not from the reference register, and its path
to the synchronizer is bounded by a maximum delay of one period of its
domain (943 and 833 ps), without clock latency and without a hold check. In
``shift`` case analysis holds ``scan_en`` and ``test_mode`` high, and every
other port, the resets among them, has 3,000 ps of the 10 ns scan clock each
way, for the tester's pads and board.

The drivers and loads are those of the constraints. Neighbors drive through a
port buffer of their own, taken as ``BUFx2``. Cluster loads are a short hop
into the adjacent cluster's port buffer, and the mesh, configuration and
fabric partners sit further away along the east and west edges.

Reference register
~~~~~~~~~~~~~~~~~~

Every port delay of a clock other than the resets' counts from one
register, the register on the rising edge of that clock whose arrival lies
nearest the clock's mean arrival, taken as its largest difference from the
mean over the corners of the timing session. The mean is taken over the
block's own registers, without the clock gates and without the tiles, which
the top sees as instances of a timing view. The constraints find the
register with ``at_mean_arrival``, a procedure that the sign-off command
provides, and each timing session picks it for itself. Sign-off picks one in
the session of each corner, and the hand-off SDC names the one picked with
SS, TT and FF loaded together. The registers below are those of top-route-19
named by ``-reference_pin`` in the sessions of ``make timing-reports`` in run
reports-4, one corner and mode a session, and in the hand-off SDC of run
handoff-4. They differ between ``func`` and ``shift``. The registers that
sign-off run ``ers_top`` picked, and those at TT, were not read out for this
build.

===============  ==================  ============================================================
clock            session             reference register
===============  ==================  ============================================================
``ring_clk``     SS ``func``         ``u_bridge.u_mesh_port.u_buffer.g_entry[0].entry_data[57]``
``ring_clk``     SS ``shift``        ``u_bridge.u_ccw_merge.u_buffer.read_pointer[3]``
``ring_clk``     FF ``func``         ``u_bridge.u_ccw_merge.claim_lap[1]``
``ring_clk``     FF ``shift``        ``u_bridge.u_cw_merge.eject_full``
``ring_clk``     hand-off ``func``   ``g_upper[4].u_cw_link.rst_n``
``ring_clk``     hand-off ``shift``  ``g_upper[5].u_ccw_link.out_token``
``fabric_clk``   SS, both modes      ``u_fabric_pipe.stage_q[0][430]``
``fabric_clk``   FF and hand-off,    ``u_fabric_pipe.stage_q[0][559]``
                 both modes
===============  ==================  ============================================================

The flat timing check counts the top's port delays from the register that
the top's own session resolves, as the hand-off SDC names it, and not from
the mean over both levels (Eremurus-RS layout and netlist checks, Flat
timing). At SS in ``func`` in run reports-4 that was ``eb_in_flit[928]``,
clocked at 743.4 ps, while the tiles' registers lie 6.3 ps after the top's
mean at SS (Insertion delay).

The tile's constraints count every port delay of the tile in the same way,
from the tile register nearest the tile's own mean arrival, and the tile's
scan inputs from the falling edge at that register, since the top's lockup
latches launch them.

Every register on a port path is clocked within 5% of the period of its
clock's mean arrival, which sign-off checks at each corner.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 12 16

   * - clock
     - worst port register
     - SS
     - TT
     - FF
     - limit
   * - ``ring_clk``, top
     - ``u_ring_reset_pipe.g_stop[5].leaf_rst_n`` (SS, TT),
       ``mesh_out_flit[83]`` (FF)
     - 34.8 ps
     - 21.5 ps
     - 16.9 ps
     - 47.15 ps
   * - ``fabric_clk``, top
     - ``u_fabric_pipe.stage_q[0][113]`` (SS),
       ``fbus_out[1]`` (TT, FF)
     - 8.7 ps
     - 14.0 ps
     - 22.7 ps
     - 41.65 ps
   * - ``ring_clk``, tile
     - ``eb_out_flit[158]`` (SS, TT),
       ``eb_out_flit[150]`` (FF)
     - 33.8 ps
     - 24.1 ps
     - 18.6 ps
     - 47.15 ps

The top's figures are those of sign-off run ``ers_top`` on top-route-19 in
``func``, over 1,242 ring and 576 fabric port registers, and the tile's
those of sign-off run ``ers_stop`` on stop-route-11, over 3,695 port
registers. In ``shift``, where the limit is 500 ps, the top's worst ring
port register reads 34.8 ps at SS.

First and last registers
~~~~~~~~~~~~~~~~~~~~~~~~

Every top-level port has a buffer in the top, a ``BUFx4`` for signals and
the ``BUFx12`` root buffer for each clock. In the hand-off netlist of run
handoff-4 the flow has upsized a few signal port buffers, among them those
of ``mesh_in_valid`` (``BUFx4f``) and ``mesh_peer_up`` (``BUFx12f``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ports
     - register behind the port buffer
   * - ``clN_inj_valid``, ``clN_inj_flit``
     - the tile's inject edge register and its clock gate
   * - ``clN_rep_*`` inputs
     - the tile's reply payload register and, through the decode against the
       entries' states, the combine table's registered reply hits
   * - ``clN_ej_ready``
     - the tile's eject register, its clock gate and the ejection queues' read
   * - ``clN_ej_valid``, ``clN_ej_flit``, ``clN_ring_up``
     - registers of the tile
   * - ``clN_rep_ready``
     - ``clN_ring_up`` gated by the tile's reset input
   * - ``clN_inj_ready``
     - registers of the tile through a few gates, gated by the tile's reset
       input
   * - ``mesh_in_flit``, ``mesh_in_valid``
     - the bridge's 6-entry mesh input buffer
   * - ``mesh_out_credit``
     - the bridge's credit counter, which takes the pin directly
   * - ``mesh_peer_up``
     - the bridge's send decision, its mesh buffer's reset and its status in
       the same cycle, and a register for the ring side
   * - ``mesh_out_flit``
     - a register of the bridge
   * - ``mesh_out_valid``, ``mesh_in_credit``, ``mesh_link_up``
     - registers of the bridge through an AND with its reset input (the first
       two also with ``mesh_link_up``)
   * - ``cfg_req_*``
     - the injector's request logic, not registered at the pins
   * - ``fbus_in``, ``fbus_out``
     - fabric stage 1 (west region) and stage 3 (east region)

Cluster port
------------

Each stop has one cluster port of three valid/ready channels and
``clN_ring_up``, with the ports, the rules and the outcomes given in
Eremurus-RS interface, Cluster port and Rules on the cluster. The inject
channel ends in a one-entry edge register in the tile, and the eject channel
starts from the tile's eject register, so both cross the strip from
register to pin.

The reply channel (``clN_rep_valid``, ``clN_rep_tid``, ``clN_rep_shared``,
``clN_rep_dirty``, ``clN_rep_data_valid``, ``clN_rep_retry``,
``clN_rep_data``) is ready while ``clN_ring_up`` and the tile's reset input
are both high, and takes one reply in every cycle, so a reply never waits
outside a reset. The tile registers the reply at its pins. A reply taken in
cycle N is judged against the state of its table entry in that cycle, and
the outcome for each entry and the reply's payload are registered. The reply
is written into its entry at the end of cycle N + 1, so the entry is
REPLIED, the merge stage sees the stored reply and a parked COMBINE of that
ID is ready to re-enter from cycle N + 2. A SNOOP that makes the entry
POISONED in cycle N or N + 1 wins, and the reply is lost, with
ERROR.table_conflict set by the SNOOP.

A reply is dropped, and sets ERROR.bad_reply in cycle N + 1, when its entry
is not SNOOPED in cycle N, when its ID is at or above ``COMBINE_DEPTH``, or
when it is a second reply for one ID taken in the cycle after the first. In
that last case the entry is still SNOOPED, but an entry whose reply is being
written counts as replied, so the first reply is kept. The cycle-by-cycle
outcome of a reply against the ring events at its stop is given in
Eremurus-RS interface, Combine table.

The reply pins reach only flops, the payload register and, through the
decode against the entries' states, the registered hits of the combine
table. The block's pins keep the cluster's 380 ps. Inside the block the
tile's constraints give the reply inputs 600 ps at the tile pins, which
leaves the top 195 ps past the cluster's 380 ps and its port buffer for
strip wire and hold cells, and the tile 313 ps for the decode, the
register's setup and its clock's spread about the tile's mean. The tile's
other cluster inputs take 470 ps, with a minimum of -35 ps, and its cluster
outputs 420 ps. The extra 50 ps of setup and 35 ps of hold cover the derate
that the top's timing puts on its whole clock tree for a port path.

==============================================  ====================  ====================
cluster pins                                    at the block's pins   at the tile's pins
==============================================  ====================  ====================
``inj_valid``, ``inj_flit``, ``ej_ready``       380 ps input          470 ps input
reply inputs, ``rep_valid`` to ``rep_data``     380 ps input          600 ps input
``inj_ready``, ``rep_ready``, ``ej_valid``,     380 ps output         420 ps output
``ej_flit``, ``ring_up``
==============================================  ====================  ====================

The budgets at the block's pins are those of ``constraints/ers_top.sdc``
(``clN_`` before each name) and those at the tile's pins of
``constraints/ers_stop.sdc`` (``cl_`` before each name), each against its
own level's reference register.

Mesh link
---------

The mesh link is credit-based in both directions, with the bridge's 6-entry
mesh input buffer on the block's side and the partner's buffer on the other.

1. ``mesh_link_up`` is a register gated by the bridge's reset input, and is
   high while the bridge is out of reset. It falls in the first cycle in
   which that input is low, one cycle before ``clN_ring_up`` and
   ``cfg_ring_up``, and rises with them.
2. The link is up while ``mesh_link_up`` and ``mesh_peer_up`` are both high.
   The bridge reads ``mesh_peer_up`` directly, so it stops taking flits and
   decides to send nothing in the cycle in which ``mesh_peer_up`` falls.
   ``mesh_out_valid`` and ``mesh_in_credit`` are registers gated by
   ``mesh_link_up``, and in that first cycle they still carry the previous
   cycle's flit or credit: the port budgets (500 ps in, 470 ps out) leave no
   time for ``mesh_peer_up`` to reach an output pin within its own cycle.
   The partner must ignore both in every cycle in which it drives
   ``mesh_peer_up`` low, and such a flit is counted as dropped (item 3).
3. While the link is down the bridge sends nothing, ignores
   ``mesh_in_valid``, returns no credit and keeps its counter of the
   partner's credits at zero. Its mesh input buffer is held empty, so flits
   still in it are lost, while flits already moved from it into the bridge's
   injection queues go on to the ring. REQ and RSP for node 8, the flits in
   the bridge's two ejection queues toward the mesh, and a flit that is on
   ``mesh_out`` in the first cycle of ``mesh_peer_up`` low, are dropped and
   set bit 0 of the bridge status.
4. When the link comes up the bridge holds ``mesh_in_credit`` high for six
   cycles, one credit a cycle, one for each free entry. The partner must
   return one credit for each free entry of its own buffer in the same way,
   and the bridge counts them from zero. The partner may hold at most 15
   credits, the size of the bridge's counter.
5. The bridge sends a flit with ``mesh_out_valid`` high for one cycle and
   spends one credit. A credit pulse on ``mesh_out_credit`` in cycle N lets
   the next flit appear on the pins from cycle N + 2.
6. The partner sends a flit only while it holds a credit, with
   ``mesh_in_valid`` high for one cycle. It may spend a credit in the cycle
   in which that credit's pulse arrives on ``mesh_in_credit``, including the
   six pulses after the link comes up; the top's testbench runs such a
   partner in its ``mesh`` test. The bridge returns its credit in the
   cycle after it moves the flit on from the buffer's head or drops it.

The partner must return credits without waiting on flits from the block.
The bridge takes REQ and RSP for stops 0 to 7 from the mesh and drops
anything else with bit 1 of the bridge status. It writes 8 into src and zero
into tid of every flit from the mesh, so the partner's bits ``[152:144]`` are
not read. Order between unicasts is not kept, because a unicast can lap.
Both ends of the link are held in reset while either status signal is low, so
the partner must treat ``mesh_link_up`` low as a reset of its own end.

Configuration port
------------------

One request is outstanding at a time, and ``cfg_req_ready`` is high while the
ring is out of reset and no request is outstanding. A request for a stop
travels the ring as a CFG_WR or CFG_RD and its response returns on
``cfg_rsp_*`` once the matching CFG_ACK arrives. A request for node 8 at
address 0x10 reads or clears the bridge status without the ring. The
register map is in Eremurus-RS interface, Registers.

Fabric bus
----------

The fabric bus crosses the block from ``fbus_in`` on the west edge to
``fbus_out`` on the east edge through exactly three registers of 288 bits on
``fabric_clk``. Stage 1 stands in the west region, stage 2 in the middle of
the horizontal channel and stage 3 in the east region, and the bus runs
between them in the M6 bands. A word sampled on ``fbus_in`` at the edge that
ends cycle n is on ``fbus_out`` in cycle n + 3, in every cycle and whatever
the data. The stages have no clock gate and no enable. The testbench checks
the latency of three cycles in every cycle of the ``workload`` and
``fabric_reset`` runs.

Power
-----

Power pins and straps
~~~~~~~~~~~~~~~~~~~~~

The block's supplies are VDD and VSS. M8 and M9 carry power alone, in pairs
every 6.25 um, eight to the bump pitch, with one pair centred under each
bump row and column. The straps are 2.0 um wide, the widest that the deck
allows, with 1.125 um between the two straps of a pair and VDD on the west
or south side. The grid stage's power pins are its M9 straps, and the ends of
its M8 and M6 straps and M1 and M2 rails on the west and east edges are pins
of the same nets. The hand-off abstract replaces them by one port a bump
(Bump map).

======  ==========  ====================================  ======================  =====
layer   net         centres (um)                          extent (um)             count
======  ==========  ====================================  ======================  =====
M9      VDD         x = 3.361 + 6.25k, k = 0 to 90         y 0.261 to 185.499      91
M9      VSS         x = 6.486 + 6.25k, k = 0 to 90         y 0.261 to 185.499      91
M8      VDD         y = 3.818 + 6.25k, k = 0 to 28         x 0 to 572.346          29
M8      VSS         y = 6.943 + 6.25k, k = 0 to 28         x 0 to 572.346          29
M7      VDD         x = 4.829 + 10.8k, k = 0 to 52         broken at the fabric    53
                                                           bands over the tiles
M7      VSS         x = 5.917 + 10.8k, k = 0 to 52         as VDD                  53
======  ==========  ====================================  ======================  =====

The rows were read from the final database of top-route-14 and were not
read out for top-route-19. The bump ports of the hand-off abstract of run
handoff-4 lie on the M8 and M9 rows above.

The M7 straps and the M6 pairs are 0.544 um wide. The M6 pairs lie about
11.2 um apart, mirrored about the middle of the horizontal channel, with one
pair on the channel's centre line and one inside each of its edges, and none
inside the fabric bands over the tiles. M7 and M6 join M9 and M8 to the
tiles' M5 straps and to the M5 straps of every region that holds top
cells.

Bump map
~~~~~~~~

The block's grid is designed for bumps on a 50 um checkerboard over the whole
block, VDD and VSS alternating, 12 columns by 4 rows, 24 of each. The bump
centres are at x = 11.173 + 50i (i = 0 to 11) and y = 17.88 + 50j (j = 0 to
3), and a bump is VDD where i + j is even.

==========  ==========================================================
y (um)      bumps from x 11.173 to 561.173 um, west to east
==========  ==========================================================
167.88      VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD
117.88      VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS
67.88       VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD
17.88       VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS
==========  ==========================================================

Every bump column lies midway between a VDD and a VSS M9 strap 3.125 um
apart. A VDD bump lands on the VDD strap 1.562 um west of its centre, at
x = 9.611 + 50i, and a VSS bump on the VSS strap 1.563 um east of it, at
x = 12.736 + 50i. In the same way an M8 pair runs under every bump row, VDD
1.562 um south and VSS 1.563 um north of its centre, and each 16 um pad
covers at least two straps of each net on M8 and on M9. Sign-off feeds each
bump at five points on its own M9 strap, 0, 3 and 6 um either side of the
bump's y, within its pad, as the grid stage writes them and
``signoff/ers_top.toml`` takes them. The hand-off abstract gives each bump
one port of its net, made of its own M9 strap and the nearest M8 strap of
its net, each cut to the 16 um pad. The chip must place and connect every
one of the 48 bumps there, because the drop below holds only for that
feed.

Static drop
~~~~~~~~~~~

The specification's limit is 3% per rail at 1.25 times the virus power.
Static drop is linear in current, so this is 2.4% at the simulated virus
power, shared as 0.5% inside a tile and 1.9% in the top grid, whose drops
add. These are the ``ir_drop_pct`` limits of the two levels' sign-off.
Sign-off holds every bump at the nominal supply, 0.7 V at TT, where it
computes the power. The drop in the package, the bumps and the chip's own
distribution above the block's M9 is not part of the 3% and must be
budgeted by the chip.

The figures below are those of sign-off run ``ers_stop`` on stop-route-11
and sign-off run ``ers_top`` on top-route-19, under the activity of the
``workload`` run, the power virus. Its data follow the ring slot
(Eremurus-RS specification, Workload data), and over the whole run, reset
and fill included, the link stages' flit data bits toggle 0.894 times a
cycle on average and the fabric flops 0.938 times (activity report of run
reports-4). The top's sign-off feeds each net at the 120 points of its 24
bumps (Bump map).

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - rail
     - tile (limit 0.5%)
     - top (limit 1.9%, 13.3 mV)
     - both levels at 1.25 times (limit 3%)
   * - VDD
     - 0.46% (3.20 mV) at 120.987, 48.60 um, at the tile's east edge
     - 1.53% (10.70 mV) at the supply node of ``u_stop5``, 335.2, 139.3 um
     - 2.48%
   * - VSS
     - 0.46% (3.24 mV) at 120.987, 11.07 um, at the tile's east edge
     - 1.44% (10.10 mV) at the supply node of ``u_stop0``, 72.6, 46.4 um
     - 2.38%

The last column adds the worst drop of each level, although the worst points
of the two levels do not coincide, and scales the sum by 1.25. The power of
the whole block on the workload in sign-off run ``ers_top`` on top-route-19
is 173.6 mW at TT, of which the eight tiles take 123.9 mW (15.49 mW each, as
in sign-off run ``ers_stop`` on stop-route-11), so 1.25 times the virus
power is 217.0 mW, or about 310 mA per rail at 0.7 V and 13 mA per bump on
average. The current of each bump was not measured, and the grid's
currents are not judged for electromigration, because the kit gives no
current limits.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

M8 and M9 are taken by the block's grid over the whole outline, M8 from the
west edge to the east edge and M9 from the south edge to the north edge,
with 4.0 um of metal in every 6.25 um of each layer. The chip must route no
signal and no wire of its own on M8 or M9 over the block, and the hand-off
abstract obstructs the whole outline on M1 to M9. The chip reaches the
block's grid only through the bumps on the M9 straps given above. M1 to M7
carry the block's own signals, clocks and grid, and the chip routes nothing
over the block on them either. The chip's signals reach the block's pins
from outside the outline, on M4 at the west and east edges and on M5 at the
south and north edges.

Resets
------

Each domain has one asynchronous, active-low reset pin, which is synchronized
by two flops in its own domain. Every register of the block has a
synchronous reset or none, so a reset acts only while its clock runs. The
pins may be asserted and released at any time, and a low level on a pin is
seen once a rising edge of its clock samples it. Because the pins are
asynchronous, a change near an edge may be seen one cycle later.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` passes the two synchronizer flops, a root register and a leaf
register beside each stop, link stage and the bridge, so the whole ring
enters and leaves reset in the same cycle. Counting as edge 1 the first
rising edge of ``ring_clk`` that samples the pin low, the leaf registers are
low after edge 4 and every ring register that has a reset takes its reset
value at edge 5. ``clN_inj_ready`` and ``clN_rep_ready`` are gated by the
tile's reset input, so they are low from edge 4, one cycle before
``clN_ring_up`` falls at edge 5, and no transfer is taken in that cycle.
``cfg_req_ready`` and ``mesh_link_up`` are gated in the same way by the
reset input of the injector and the bridge, so they too are low from edge
4, and the mesh link is down from then on.
Release takes the same count, so ``clN_ring_up``, ``mesh_link_up`` and
``cfg_ring_up`` rise at edge 5 after the pin is first sampled high. In
``test_mode`` the synchronizer is bypassed, and the count is 3 in both
directions.

A ring reset clears every stop, link stage, the bridge and the injector.
Buffers and queues are emptied, table entries return to IDLE, counters to
zero and registers to their reset values, and the tokens are removed. Every
flit on the ring and every outstanding broadcast and configuration request
is lost. The fabric bus runs on.

=================  ===============================================================
ports              during a ring reset
=================  ===============================================================
cluster            ``clN_inj_ready`` and ``clN_rep_ready`` fall in the first
                   cycle in which the tile's reset input is low, one cycle
                   before ``clN_ring_up`` and ``clN_ej_valid``, and no
                   transfer is taken. The cluster discards its pending
                   snoops and replies when ``clN_ring_up`` falls.
                   ``clN_ej_flit`` has no reset and is not meaningful while
                   ``clN_ej_valid`` is low.
mesh               ``mesh_link_up`` is low from edge 4, so the link is down as
                   under Mesh link. ``mesh_out_valid`` and ``mesh_in_credit``
                   are low.
configuration      ``cfg_req_ready`` is low from edge 4, and ``cfg_ring_up``
                   and ``cfg_rsp_valid`` from edge 5. An outstanding request
                   gets no response.
fabric bus         unaffected
=================  ===============================================================

After a ring reset the first cluster or configuration transfer is taken in
the first cycle in which ``clN_ring_up`` or ``cfg_ring_up`` reads high. The
ID ranges and CONTROL return to their reset values, so software must write
any other setting again. An injected flit enters the ring as soon as the
returned credits allow, and the bridge creates the tokens in the first cycle
after the reset. The mesh link comes up when ``mesh_peer_up`` is high too.
The ``ring_reset`` run checks the closed ports during a reset in mid-traffic,
in both reset modes, and an access on each port in the first cycle after
it, with one-cycle resets among them.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``fabric_rst_n`` passes its two synchronizer flops straight to the three
fabric stages. Counting as edge 1 the first rising edge of ``fabric_clk``
that samples the pin low, the stages are cleared at edge 3, and ``fbus_out``
reads zero from then on (from edge 1 in ``test_mode``). After the pin is
first sampled high the stages capture ``fbus_in`` again from edge 3, and
that word is the first on ``fbus_out``, from edge 5. Until then ``fbus_out``
reads zero. The ring, its
ports and its registers see nothing of a fabric reset, and ``fbus_in`` is
ignored while it lasts. The ``fabric_reset`` run checks this in
mid-traffic.

Scan and test
-------------

All flops of both levels are scan flops, and the clock gates take
``scan_en`` as their test enable. ``scan_en`` also drives the scan enable of
every flop, and ``test_mode`` only bypasses the two reset synchronizers, so
that the tester controls the resets directly. The signed-off modes are
``func``, with both low, and ``shift``, with both high. Capture at the
functional clock rate is not a signed-off mode.

In ``shift`` the tester drives both clock pins with a 100 MHz (10 ns) scan
clock, and holds ``scan_en`` and ``test_mode`` high. Chains 0 to 7 shift on
``ring_clk`` and chain 8 on ``fabric_clk``, and no path joins them, so the
two pins may carry one scan clock or two. Each ring chain starts and ends
in the west region and threads the same-numbered chain of all eight tiles in
ring order, stops 0 to 3 along the lower row, the east region and stops 4 to
7 along the upper row, together with the top's own ring registers in the
regions and channels along its path. A ``DLLx1`` lockup latch on the top's
``ring_clk``, open while the clock is low, stands ahead of each tile's scan
input, 8 per ring chain and 64 in all. Chain 8 holds the fabric registers
and the fabric synchronizer. It runs east along the lower half of the
fabric stages and back west along the upper half, so that it too starts and
ends on the west edge. Each synchronizer's second stage follows its first
on the chain, so no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 22 22

   * - chain
     - clock
     - flops
     - top's own
     - tiles' chains
     - ``scan_out``
   * - 0
     - ``ring_clk``
     - 9,793
     - 889
     - 8 x 1,113
     - inverted
   * - 1
     - ``ring_clk``
     - 9,793
     - 889
     - 8 x 1,113
     - inverted
   * - 2
     - ``ring_clk``
     - 9,790
     - 886
     - 8 x 1,113
     - true
   * - 3
     - ``ring_clk``
     - 9,796
     - 892
     - 8 x 1,113
     - true
   * - 4
     - ``ring_clk``
     - 9,792
     - 888
     - 8 x 1,113
     - true
   * - 5
     - ``ring_clk``
     - 9,793
     - 889
     - 8 x 1,113
     - inverted
   * - 6
     - ``ring_clk``
     - 9,790
     - 886
     - 8 x 1,113
     - true
   * - 7
     - ``ring_clk``
     - 9,752
     - 888
     - 8 x 1,108
     - true
   * - 8
     - ``fabric_clk``
     - 866
     - 866
     - none
     - true

A chain of length L repeats its input L cycles later, inverted when L is odd,
because the scan flop has only an inverted output. The lengths are those of
the tile of stop-route-11 and of the top of top-route-19, counted along each
chain in the hand-off netlist of run handoff-4, and the scan shift checks of
run clean-1 passed every chain of both levels, 79,165 flops in all. They
change with every build, since the top's own registers are dealt to the
chains by location, so the lengths and the sense of each ``scan_out`` are
read from the release build's netlists. In ``shift`` every port other than the test
controls has 3 ns of the 10 ns period each way. Sign-off run ``ers_top`` on
top-route-19 met setup and hold in ``shift`` at SS, TT and FF, with hold
+7.05 ps at FF, but other timings of the same top miss hold at FF in
``shift`` (Status of the sign-off).

After scan shift a ring reset is needed before functional operation, since
shift leaves arbitrary state in the ring, the tokens among it.

Obligations left to the chip
----------------------------

The rules that the clusters and the mesh partner must obey are given in
Eremurus-RS interface, Rules on the cluster and Mesh link, and the
configuration procedures in its section Registers. The points below are the
ones where the ring leaves a rule to the chip.

Collision back-off
~~~~~~~~~~~~~~~~~~

The ring does not order broadcasts. Under the cluster rules a cluster whose
own ownership request for a line is outstanding replies with retry to every
SNOOP for that line, so two clusters that request ownership of one line at
the same time fail each other's request, and both send it again. The ring
carries the retry bit but bounds nothing here, and progress between two such
requests rests on the clusters' back-off between attempts (Eremurus-RS design
review, Review of the protocol change, CR-03). The back-off must make the
repeated attempts of two clusters diverge, for example by a delay that
differs between them, and its bound is the cluster design's.

Lost token
~~~~~~~~~~

A lost or doubled token is not detected (Eremurus-RS design review, CR-11).
A stop that has not seen the token for 20 cycles starts no injection from
its injection queue, so a direction that has lost its token stops taking
injected flits at every node, while passing flits, parked COMBINE flits and
ejection go on. Only a ring reset creates the tokens again. The design keeps
the token safe by resetting every valid and token bit, by equal reset depth
to every node and by the ring reset after scan shift.

Absent clusters
~~~~~~~~~~~~~~~

A cluster whose cluster-present bit is cleared is no longer snooped, so any
line that it still holds goes stale, and its dirty data and any reply that it
still owes are lost. The ring cannot keep these, because replies carry only
the ID, and an entry kept open for a cluster that has failed would stop the
direction (Eremurus-RS design review, CR-04). Before software clears the bit,
the chip must therefore bring the cluster to the state that the procedure in
Eremurus-RS interface, Registers requires, or keep a cluster that has failed
from replying after the clear.

Sticky errors
~~~~~~~~~~~~~

Each stop records its faults in the sticky bits of its ERROR register
(address 0x10 of nodes 0 to 7) and the bridge in its status (address 0x10 of
node 8). Software reads them through the configuration port and clears them
by writing ones. A stop's sticky bit whose event falls in the cycle of a
clearing write, or in the cycle before, stays set. A bridge status bit
whose event falls in the cycle of its clear stays set, and one from the
cycle before is cleared. The block takes no action beyond
the drop or the error bit in the table below. It does not retry, and it does
not tell the sender of a dropped flit.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - bit
     - event
     - seen by the clusters as
   * - ERROR [0] malformed
     - a malformed flit was dropped at a buffer head
     - no delivery
   * - ERROR [1] inject
     - a flit from the cluster was dropped at the inject channel
     - no delivery, although the flit
       was taken
   * - ERROR [2] bad_reply
     - a reply for an entry that was not SNOOPED when the reply was taken,
       for an ID at or above ``COMBINE_DEPTH``, or for an ID replied to in
       the cycle before, was dropped, and the bit is set in the cycle after
       the reply was taken
     - nothing
   * - ERROR [3] double_owner
     - a second dirty owner met one COMBINE
     - error bit in the combined
       response
   * - ERROR [4] absent_drop
     - a unicast for an absent cluster was dropped
     - no delivery
   * - ERROR [5] combine
     - a COMBINE met an IDLE or POISONED entry
     - error bit in the combined
       response
   * - ERROR [6] table_conflict
     - a SNOOP met an entry that was not IDLE, which only overlapping ID
       ranges cause
     - error bit in both combined
       responses
   * - bridge [0]
     - a flit for the mesh was dropped while the link was down
     - no delivery
   * - bridge [1]
     - a flit from the mesh failed the entry check
     - no delivery
   * - bridge [2]
     - another flit for node 8, an invalid flit or an unmatched CFG_ACK was
       dropped
     - no delivery, or no configuration
       response

What software does on a set bit, and what a cluster does with a combined
response whose error bit is set, is not specified by this design. The table
gives what each bit says was lost, from which the chip's software sets that
policy. Bits 2 and 3 point to a cluster that broke the rules on replies, bits
5 and 6 to overlapping ID ranges, and the drops to a sender that broke the
entry checks or addressed an absent cluster.

Status of the sign-off
----------------------

The RTL of commit 7f6db2c repairs the SNOOP enable of a waiting SNOOP, the
reset gating of ``cfg_req_ready`` and ``mesh_link_up``, the mesh outputs in
the first cycle of ``mesh_peer_up`` low and a held COMBINE's clash. The
tile was laid out again with it (stop-route-13, Rebuilds of the top, The
four RTL repairs and the top's port fixes). The top has not been, so no
top layout holds these repairs, and the figures below are of the builds
before them.

The last builds are the tile of run stop-route-11, at commit ddbc4b0, and
the top of run top-route-19, both from run clean-1, a ``make signoff`` of
commit 6869213 from a clean clone, in which 12 of 14 steps passed
(Rebuilds of the top, A whole make signoff from a clean checkout). The tile
gave SIGNOFF PASS with 27 checks. The top's sign-off failed only
``record``, because the top's own cell area of 5,905.2 um2 was 2.1% over
the figure recorded for top-route-17, and flat timing failed hold at FF in
``shift``. Sign-off runs ``ers_stop`` and ``ers_top`` on the same databases,
with the testbench of commit 1a8cdb9 and ``--record``, then gave SIGNOFF
PASS, the tile with 27 checks passed and the top with 29. The block is
nevertheless not signed off, because hold at FF in ``shift`` is missed on
top-route-19, and ``signoff/pending`` lists flat timing, the flow's hold
guard band, the clean build and the drop margin. Release 1.0 has not been
cut.

Hold at FF in ``shift`` on top-route-19 reads as below, in ps. Three of the
readings are misses.

====================================  ==============  =====================================
timing                                worst hold      path
====================================  ==============  =====================================
flat timing check, run clean-1, flat  -0.3, missed    ``mesh_in_flit[104]`` into the bridge's
                                      (3 endpoints)   mesh port buffer
same check, the top alone             -1.3, missed
                                      (5 endpoints)
hand-off read-back, run handoff-4     -1.32, missed
timing report, run reports-4          +0.1            ``cl1_ej_ready`` into ``u_stop1``
sign-off run ``ers_top``              +7.05           ``cl1_ej_ready`` into ``u_stop1``
====================================  ==============  =====================================

The flat check's ``shift`` session counts the ring ports' delays from a
register clocked at 457.2 ps at FF, where its ``func`` session takes one at
466.5 ps and sign-off's mean is 466.6 ps, so it reads input hold in
``shift`` about 9 ps harsher than sign-off. The hand-off ``shift`` SDC names
that same register (Reference register). The final stage's threshold swaps
judge hold with the functional constraints alone, and one of them swapped
the first hold cell of the missing path for setup. Why the mean arrival
moves in that session has not been traced (Rebuilds of the top, A whole
make signoff from a clean checkout). The following is not signed off, or
holds only for those builds.

- Apart from hold at FF in ``shift``, flat timing of stop-route-11 and
  top-route-19 together passes. In run reports-4 it reads setup +6.0 ps at
  SS in ``func``, from ``cl2_inj_valid`` into the clock gate of
  ``u_stop2``'s cluster port, hold +13.0 ps at SS and +6.6 ps at FF in
  ``func``, and link skew at most 41.5 ps (``u_stop4``) against 47.2 ps.
  Run clean-1 passed the same steps.
- The top signs off with 11.9 ps of setup slack at SS and 7.05 ps of hold
  slack at FF (11.4 ps at SS, 17.5 ps at TT) in sign-off run ``ers_top`` on
  top-route-19, and the tile with 16.9 ps of setup slack at SS and 7.1 ps
  of hold slack at FF (25.2 ps at SS, 15.8 ps at TT) in sign-off run
  ``ers_stop`` on stop-route-11. The flow's final report of run clean-1,
  with SS and FF in one session, reads hold +4.4 ps at FF on the top and
  +2.1 ps on the tile, under the 5 ps that closure aims at.
- Run clean-1 is the only ``make signoff`` from a clean checkout that has
  finished. It repeated the tile of stop-route-11 file for file, but the top
  was built once from its commit, and no second build of it was made.
- Under the slot-data workload the tile's drop, 0.46% on both rails, passes
  its 0.5% limit but not the goal of 0.45% that ``signoff/pending`` keeps.
  The top's 1.53% and 1.44% stay under its goal of 1.71%.
- Clock delay buffers were not kept out of the crossings of the fabric bands
  and the vertical channels (Eremurus-RS design review, GR-02), and
  electromigration is not judged (GR-09).
- In sign-off run ``ers_top`` on top-route-19 the top's testbench caught
  30 of 30 mutants, with two more proved equivalent (18 of 20 of the
  control draw), and in sign-off run ``ers_stop`` on stop-route-11 the tile
  read 29 of 30 (19 of 20). How many of the tile's mutants the top's
  testbench alone catches was not read out for this testbench.
- Progress between colliding ownership requests rests on the clusters'
  back-off, and a lost token is not detected (CR-03, CR-11).
- The 135.73 Gb/s per stop direction measured in sign-off run ``ers_top``
  on top-route-19 is the rate of the specification's workload, which fixes
  each stop's SNOOP direction so that both directions free equal numbers of
  slots (Eremurus-RS specification, Verification). Traffic that frees
  unequal numbers of slots in the two directions cannot keep the ring full,
  because the cluster port's one inject edge register serves both
  directions. Traffic in one direction alone falls short as well, because a
  stop whose injection starves takes the token, and while it holds it the
  other stops start no injection from their queues. With every stop
  offering in every cycle a unicast for the node four positions clockwise
  (stop 0's for a mesh partner that takes them at once), no SNOOP and
  nothing from the mesh, six of the eight clockwise stop directions carried
  0.952 flits a cycle (129.2 Gb/s) at STARVE_LIMIT 8, and the lowest
  direction carried 135.21 Gb/s at STARVE_LIMIT 255. The mirror load
  counterclockwise gave the same figures. They come from the top
  testbench's run ``+test=stream +stream_load=cw`` (or ``ccw``), with
  ``+starve_limit=255`` for the second, built by Verilator 5.046 at commit
  5ac2c06 and counted over 8,000 cycles.
- The top's Liberty views are written in ``func`` alone, and no capture mode
  is timed.

Release status. Release 1.0 has not been cut. The latest hand-off views
are those of run handoff-4, made from the tile of stop-route-11 and the top
of top-route-19 (commit 6869213), on which sign-off runs ``ers_stop`` and
``ers_top`` gave SIGNOFF PASS, and the items above stand open. This
paragraph gives, for each release, the commit, the builds handed off and
their sign-off verdicts.
