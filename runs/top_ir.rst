Top static IR drop
==================

The sign-off run ``ers_top`` on the database of run top-route-8 met the
specification's 1.9% per rail for the top grid with little room on VSS.

::

    Net              : VDD
    Average IR drop  : 5.38e-03 V
    Worstcase IR drop: 1.17e-02 V
    Percentage drop  : 1.67 %

    Net              : VSS
    Average IR drop  : 6.26e-03 V
    Worstcase IR drop: 1.32e-02 V
    Percentage drop  : 1.89 %

VDD was worst at 304.533 x 88.56 um in the horizontal channel
(``fabric_clk_balance_4_0``) and VSS at 572.049 x 78.57 um on the east edge
(``output3985``). A rebuild of the top does not give the same layout (Top
routing and ECO), so the grid is to keep 10% of the limit in hand, at most
1.71% (11.97 mV) per rail. The tile reads 0.29% against its 0.5% and needs
nothing.

Where the drop accumulates
--------------------------

The ir check reports the supply voltage of each instance pin, not of the
grid's nodes. Its resistor network was therefore written out by
``write_pg_spice`` from the same analysis (the check's instance powers,
layer resistances and bump feed points on the same database) and solved
again by ngspice with the check's instance currents. The solution matches
the check's instance voltages within 0.6 mV on VDD and 0.3 mV on VSS, with
the same worst instances. The table gives the drop from the bump at the grid
node of each layer nearest above each worst point.

=============================  ======================  ======================
drop from the bump at          VDD, 304.5 x 88.6 um    VSS, 572.0 x 78.6 um
=============================  ======================  ======================
M8 and M9 above the pin        6.1 mV                  9.2 mV
M7                             8.7 mV                  9.2 mV
M6                             9.1 mV                  10.2 mV
M1 and M2 rails at the pin     12.0 mV                 13.4 mV
=============================  ======================  ======================

The M8 and M9 mesh between the bumps holds half of the drop on VDD and
two thirds on VSS. Sign-off reads M8 and M9 at 0.401 ohm a square, so each
1.6 um strap has 0.25 ohm per um, and a bump reaches the grid through its
own M9 strap and the one M8 strap of its net that crosses its pad. On VDD
the bump at 311.2 x 117.9 um, 30 um north of the worst point, feeds it down
its own M9 strap, which is 4.1 mV down at the first M8 crossing south of
the pad (y 106 um) and 6.4 mV down at the next (y 96 um). The remaining
drop is local. It is 3.0 mV on VDD and 1.0 mV on VSS through the M7 and M6
straps and their vias, and 2.9 and 3.1 mV from M6 through the M5 straps and
the via stacks into the rows' M1 and M2 rails.

VSS is worst at the east edge because of the bump pattern there. The
checkerboard is centred on the block, with bump columns at x = 11.2 + 50k um
and rows at y = 17.9 + 50k um, and the east bump of the middle rows,
561.2 x 67.9 um, is VDD. The VSS cells near 572 x 79 um draw from the VSS
bumps at 561.2 x 117.9 um (40 um away), 561.2 x 17.9 um and 511.2 x 67.9 um
(62 um each), through the VSS M9 strap at x 563.173 um, the easternmost of
its net, whose drop rises to 8.9 mV near y 80 um. The east region also holds
the bridge, 11.5 mW in its 45 by 186 um with 5.2 mW of it between y 60 and
100 um, about 2.9 mW per 1,000 um2 against 1.2 in a tile.

Change
------

M8 and M9 carry power alone, so the largest part can be cut without taking a
signal track. The deck allows M8 and M9 2.0 um wide at most (M8.W.5 and
M9.W.5, and the technology LEF's MAXWIDTH on M8) and asks 1.0 um between
long edges (M8.S.8 and M9.S.8). Pairs of 2.0 um straps 1.125 um apart every
6.25 um, eight pairs to the bump pitch with one still centred under each
bump row and column, give each rail 32% of M8 and M9 in place of 16%, and
put at least two straps of each net on M8 and on M9 under every 16 um pad
where there was one. M7 and below do not change, so over the tiles the M6
and M7 straps stay within their quarter of the tracks and the fabric bands
stay free of straps. The added M7 to M8 vias land on the existing M7 straps.
The settings in ``flow/top.mk`` become

::

    TOP_BUMP_STRAP_WIDTH = 2.0
    TOP_BUMP_STRAP_SPACING = 1.125
    TOP_BUMP_STRAP_PITCH = 6.25

The bump feed points follow the straps. The grid stage's
``power_sources.toml`` puts each bump's own M9 strap at x 9.611 + 50k um
(VDD) and 12.736 + 50k um (VSS), in place of 9.173 and 13.173, and the
``[power]`` table of ``signoff/ers_top.toml`` takes them from there.

Probe
-----

A copy of the final database of run top-route-8 had its supply wires and
pins removed, and the grid was built again on it by the commands of
``flow/top/pdn.tcl`` with the settings above. ``signoff run --only ir`` ran
on it in a configuration kept outside the repository that differs from
``signoff/ers_top.toml`` only in the database and the ``[power]`` sources
(134.6 mW, as in ``ers_top``). The
same rebuild with the committed settings, run the same way
(``ir_probe_base``), gave back the figures of ``ers_top`` (every instance
within 0.06 mV). With the change, ``ir_probe`` read

::

    Net              : VDD
    Average IR drop  : 2.55e-03 V
    Worstcase IR drop: 7.90e-03 V
    Percentage drop  : 1.13 %

    Net              : VSS
    Average IR drop  : 2.63e-03 V
    Worstcase IR drop: 7.84e-03 V
    Percentage drop  : 1.12 %
    PASS  ir           2 of 2 items passed, 536 s

==========================  =================  =================  ===============
static drop, workload       ``ers_top``        grid built again   new M8 and M9
==========================  =================  =================  ===============
worst, VDD                  11.7 mV (1.67%)    11.7 mV (1.67%)    7.9 mV (1.13%)
worst, VSS                  13.2 mV (1.89%)    13.2 mV (1.89%)    7.8 mV (1.12%)
average, VDD / VSS          5.4 / 6.3 mV       5.4 / 6.3 mV       2.6 / 2.6 mV
pins over 8 mV, VDD / VSS   30,040 / 103,444   30,041 / 103,431   0 / 0
==========================  =================  =================  ===============

VSS stays worst at ``output3985`` on the east edge. The old VDD point
(``fabric_clk_balance_4_0``) reads 6.8 mV, and VDD is now worst at the
supply node of ``u_stop5`` (335.2 x 139.3 um, 7.9 mV), the worst cell being
``output3837`` on the east edge (7.2 mV). The probe's network, solved again
as above (within 1.0 mV of the check on VDD and 0.4 mV on VSS), shows where
the drop went at the two old worst points:

=============================  ===================  ===================
drop from the bump at          VDD, before / after  VSS, before / after
=============================  ===================  ===================
M8 and M9 above the pin        6.1 / 3.4 mV         9.2 / 3.9 mV
M7                             8.7 / 4.0 mV         9.2 / 3.9 mV
M6                             9.1 / 4.4 mV         10.2 / 4.6 mV
M1 and M2 rails at the pin     12.0 / 7.4 mV        13.4 / 8.1 mV
=============================  ===================  ===================

The mesh's share fell by 2.7 mV on VDD and 5.3 mV on VSS. On VDD the M7
step also fell, from 2.5 to 0.6 mV, since the M7 straps now meet an M8
strap of their net every 6.25 um. The part below M6 changed little (2.9
to 3.0 mV on VDD, 3.1 to 3.4 mV on VSS).

Each half of the change alone also meets 1.71%, with less margin:

==========================  ===========  ===========  ==========================
M8 and M9 straps            VDD          VSS          run
==========================  ===========  ===========  ==========================
1.6 um every 10 um          1.67%        1.89%        ``ir_probe_base``
2.0 um every 10 um          1.46%        1.49%        ``ir_probe_w2p10``
1.6 um every 6.25 um        1.32%        1.28%        ``ir_probe_w16p625``
2.0 um every 6.25 um        1.13%        1.12%        ``ir_probe``
==========================  ===========  ===========  ==========================

With 2.0 um straps every 10 um the worst points go back to the middle of
the horizontal channel (``fabric_clk_balance_4_0`` on VDD, ``wire5072`` at
305.0 x 96.4 um on VSS), where the local part below M8 is larger.

Not checked
-----------

- The top was not rebuilt with the change. Placement and routing use M2 to
  M7 and no signal wire moved in the probe, but a rebuild does not give the
  same layout, and its timing was not run.
- DRC, LVS and the routing check were not run on the probe. The router's
  checker, run on two windows of it (the east end, 490 to 572 by 40 to
  135 um, and the middle of the horizontal channel, 250 to 340 by 60 to
  130 um), found no marker on M8, M9 or their vias. In the channel it found
  six M7 shorts and spacing markers where the new M7 to M8 vias at the
  channel's edges, which lengthen the M7 straps there by about 0.4 um
  toward the fabric bands, land on signal wires routed before the grid was
  built again. A rebuild routes after the grid and avoids them.
- Sign-off joins each tile's current to one supply node, tied to the M1
  rail ends at the tile's east and west edges (the M1 pin shapes of the
  tile's abstract), not to the M5 straps under the top's M6. That node is
  now the worst VDD point, and its figure rests on that model.
- Current density is not judged, since the kit gives no limits.
