Tile static IR drop
===================

With the slot-data workload (the power virus since commit 1a8cdb9), the
tile's sign-off on stop-route-11 read a drop of 0.457% on VDD and 0.462% on
VSS. That is under the tile's limit of 0.5% per rail and over its goal of
0.45%, which keeps 10% of the limit in hand (Eremurus-RS specification,
Power).

Where the drop lies
-------------------

Sign-off feeds the tile over its supply pins, which are its M5 strap pairs
over the whole height, so the drop that it reads lies between those straps
and the cells: the M1 and M2 rails along the rows and the via stacks from
M2 up to M5. The worst pins of each rail, from sign-off's
``ir/NET.voltage.csv`` of the stop-route-11 run:

::

    output5132,VDD,M1,120.9870,48.6000,0.696804
    PHY_EDGE_ROW_178_Right_178,VDD,M1,121.2300,48.6000,0.696806
    _41245_,VDD,M1,120.7170,48.6000,0.696815
    input4851,VSS,M1,120.9870,11.0700,0.003236
    PHY_EDGE_ROW_40_Right_40,VSS,M1,121.2300,11.0700,0.003230

Both lie at the east edge, on the rows of the east-bound port buffers. The
22 strap pairs began at x 2.640 um (VSS at offset 2.7 um, VDD 0.192 um east
of it) and ended at 116.352 um, so the rails ran 2.640 um past the first
pair to the west edge and 4.932 um past the last one to the east edge
(121.284 um), with the port buffers on those ends. A rail end fed from one
side drops with the square of its length, so the east ends held the worst
drop of the tile.

Change
------

Commit ca2a328 moves the strap offset to 3.654 um (``STOP_STRAP_OFFSET`` in
``flow/stop/settings.mk``), which centres the pairs on the outline: they
now span 3.594 to 117.306 um, 3.594 um from the west edge and 3.978 um
from the east one. Pitch, width and the number of pairs stay, and the
tile's M5 pins keep 0.3 um from every pair as before. The floorplan step
places the pins by the same rule, so pins near a strap moved with it.

Result
------

The tile was built from the change in a scratch folder at the tile's
pinned 8 threads (run stop-route-12), and then again by the ``make
signoff`` of run clean-2 from a clean clone of commit ca2a328, which gave
the same final netlist, DEF, SPEF (but for its date) and timing views.

===========================  ===============  ===============
figure                       stop-route-11    stop-route-12
===========================  ===============  ===============
strap pairs (um)             2.640 to 116.352 3.594 to 117.306
VDD drop, worst              3.20 mV, 0.457%  2.81 mV, 0.40%
VDD worst at (um)            121.0 x 48.6     120.0 x 46.4
VSS drop, worst              3.24 mV, 0.462%  2.78 mV, 0.40%
VSS worst at (um)            121.0 x 11.1     0.1 x 30.5
power on the virus           15.49 mW         15.385 mW
flow's final setup at SS     +16.9 ps         +18.0 ps
flow's final hold at FF      +2.1 ps          +4.4 ps
sign-off setup / hold        +16.9 / +7.1 ps  +13.7 / +8.0 ps
guard band check             --               pass (setup +13.7 ps at SS,
                                              hold +8.0 ps at FF)
===========================  ===============  ===============

The stop-route-12 figures come from the sign-off run of the scratch build
(SIGNOFF PASS, 27 checks, the same figures as clean-2's tile sign-off) and
from its timing reports (``make
timing-reports-stop``, one corner and mode a session). The drop fell by
12% on VDD and 14% on VSS, less than the square of the longer rail end
alone would give (35%), so the via stacks and the rails between the pairs
carry most of the rest. The worst VDD pin is still at the east edge, and
the worst VSS pin is now at the west edge.

Not checked
-----------

The top's own drop was not read on this tile in the scratch build; the
sign-off of the top in run clean-2 reads it. No other offset or pitch was
built.
