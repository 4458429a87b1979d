Clock latency and derate on paths between the levels
====================================================

The top's ring clock runs from the west edge along the horizontal channel
through a trunk of spine buffers, and each tap hangs on one spine buffer
behind a chain of delay buffers that balances it against the east end. A
register of the top and one of a stop share their clock only up to that spine
buffer, and past it the derates (0.95 early, 1.05 late) act on one clock path
against the other. This record measures that cost on the final files of run
top-route-19 (built by run clean-1) and its tile stop-route-11, at SS for
setup and at FF for hold, in ``func``. The last section alone is estimated.

Method
------

Both levels were read flat as the project's flat timing check reads them,
with the tile's SPEF under each instance and the top's constraints as its own
session resolves them. The check, run first at each corner to write those,
repeated its run in clean-1 (flat setup +6.0 ps at SS, hold +6.6 ps at FF).
``BUILD`` is the build folder of run clean-1, and FF names ``ers_stop_FF.lib``::

    nice -n 19 python3 scripts/flat_timing.py --corner SS --mode func --threads 2 --out flat_SS_func \
        --top ers_top $BUILD/ers_top/6_final.v $BUILD/ers_top/6_final.spef constraints/ers_top.sdc \
        --block ers_stop $BUILD/ers_stop/6_final.v $BUILD/ers_stop/6_final.spef constraints/ers_stop.sdc \
        $BUILD/ers_stop/ers_stop_SS.lib

A session script modelled on the check's flat session then read the same
files under ``nice -n 19 sta -threads 2`` and ran, for each set of paths
(``-path_delay min`` at FF)::

    find_timing_paths -path_delay max -from $top_registers -through $stop_inputs \
        -group_path_count 400 -endpoint_path_count 1 -sort_by_slack
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -digits 1
    set_timing_derate -early -clock 1.0
    set_timing_derate -late -clock 1.0

The command shown takes the paths from the top into the stops. The other
sets run from the stops' registers through their outputs and from the top's
registers to its own registers and clock gates, over the 7,107 and 71,192
edge-triggered ``ring_clk`` registers of the top and the stops. Ports and
lockup latches are left out. The derate cost is the slack with the clock
network not derated less the slack as constrained. It equals 0.05/1.05 of the
late clock path after the common pin plus 0.05/0.95 of the early one within
0.1 ps on every path below.

Clock insertion
---------------

Arrivals are midway between early and late, as in the top's clocks report,
which times the stops by their views and counts the top's 64 lockup latches as
registers. Flat, a stop's pin is read at its root buffer, 2.8 ps past it.

====================================  =======  ======  ======  =======  ======  ======
ring_clk (ps)                         SS mean  SS min  SS max  FF mean  FF min  FF max
====================================  =======  ======  ======  =======  ======  ======
top registers, clocks report (7,171)  743.7    681.1   846.4   466.6    394.3   495.5
top registers, flat (7,107)           743.6    708.5   802.2   467.0    439.5   495.5
stop pins, clocks report                       468.4   496.5            293.9   317.2
stop pins, flat                       488.0    471.2   499.3   310.5    296.8   320.1
stop registers, clocks report         749.9                    468.9
stop registers, flat (71,192)         753.1    702.6   787.7   466.0    433.3   496.9
inside a stop, views                  264.7                    161.3
inside a stop, flat                   265.1    231.3   288.6   155.5    136.4   176.9
====================================  =======  ======  ======  =======  ======  ======

Where the clock paths part
--------------------------

=================================  ======  =========  =====  =======  ========  =======  ========
buffer (ps at its output)          x (um)  fed from   chain  SS late  SS early  FF late  FF early
=================================  ======  =========  =====  =======  ========  =======  ========
``ring_clk_spine_0``               9.9     pin, root         58.7     51.9      33.1     29.4
``ring_clk_spine_1``               136.9   spine_0           143.0    127.1     94.9     84.5
``ring_clk_spine_2``               268.3   spine_1           243.9    217.4     166.2    148.3
``ring_clk_spine_3``               399.7   spine_2           319.3    284.9     216.0    192.8
``wire7240`` (repair buffer)       479.4   spine_3           377.4    336.6     252.9    225.7
``ring_clk_spine_4``               550.9   wire7240          434.1    387.4     290.9    259.7
``ring_clk_tap_0``                 35.7    spine_0    15     500.6    445.9     293.8    262.4
``ring_clk_tap_1``                 138.6   spine_1    12     484.8    431.8     292.7    261.4
``ring_clk_tap_2``                 270.1   spine_2    8      491.6    438.3     308.7    275.8
``ring_clk_tap_3``                 397.3   spine_3    5      486.6    433.8     312.4    279.0
``ring_clk_tap_4``                 517.1   spine_4    0      471.4    420.4     314.0    280.3
``stop_clock_tap_0`` (stops 0, 7)  72.3    spine_0    15     518.0    461.2     306.0    273.3
``stop_clock_tap_1`` (stops 1, 6)  203.6   spine_2    8      520.2    463.7     330.7    295.5
``stop_clock_tap_2`` (stops 2, 5)  334.9   spine_3    5      504.2    449.5     324.3    289.6
``stop_clock_tap_3`` (stops 3, 4)  466.2   spine_3    4      490.4    436.9     320.5    286.0
=================================  ======  =========  =====  =======  ========  =======  ========

The chain ahead of a top tap is an ECO buffer and ``ring_clk_balance_N_*``
buffers (BUFx4, about 26 ps each at SS), and the chain ahead of a stop tap is
``stop_clock_tap_N_delay_*`` (BUFx4, about 23 ps each). The west taps wait in
these chains for the trunk's 434 ps, so a register of the west region shares
only 58.7 ps of its 819 ps with stops 0 and 7.

Derate on the worst paths
-------------------------

The ten worst setup paths between the levels at SS follow (launch latency
late, capture early). Path 4 starts at ``u_stop3/eb_out_token``, the others at
``u_ring_reset_pipe.g_stop[N].leaf_rst_n`` of the stop that they enter. Names
drop their synthesis suffix, and ``spine_N`` is ``ring_clk_spine_N/Y``.

==  ========================================================  =====  ======  =======  =======  ====  ======  =======  ====
#   endpoint                                                  slack  launch  capture  common   CRPR  launch  capture  cost
                                                                                                     after   after
==  ========================================================  =====  ======  =======  =======  ====  ======  =======  ====
1   ``u_stop7/stop_regs.scratch_gate.gate/ENA``               101.6  819.0   647.3    spine_0  6.8   760.3   595.4    67.5
2   ``u_stop0/stop_regs.scratch_gate.gate/ENA``               140.8  819.0   647.2    spine_0  6.8   760.3   595.3    67.6
3   ``u_stop2/stop_regs.scratch_gate.gate/ENA``               144.4  818.0   635.9    spine_2  26.5  574.1   418.5    49.4
4   ``u_bridge.u_cw_merge.u_out_gate.gate/ENA``               145.1  783.8   555.2    spine_3  34.4  464.5   270.3    36.4
5   ``u_stop7/cluster_port.direction_mode[1]/D``              153.8  819.0   693.8    spine_0  6.8   760.3   641.9    70.0
6   ``u_stop7/cluster_port.direction_mode[0]/D``              154.1  819.0   693.8    spine_0  6.8   760.3   641.9    69.9
7   ``u_stop7/cluster_port.held_gate.gate/ENA``               155.7  819.0   588.5    spine_0  6.8   760.3   536.6    64.5
8   ``u_stop7/combine_table.g_entry[2].state_gate.gate/ENA``  165.9  819.0   650.1    spine_0  6.8   760.3   598.2    67.7
9   ``u_stop7/g_direction[0].link_buffer.read_pointer[6]/D``  170.9  819.0   718.1    spine_0  6.8   760.3   666.2    71.2
10  ``u_stop5/stop_regs.scratch_gate.gate/ENA``               175.2  823.3   635.8    spine_2  26.5  579.4   418.4    49.6
==  ========================================================  =====  ======  =======  =======  ====  ======  =======  ====

The ten worst paths from a stop into the top run from ``u_stop3`` or
``u_stop4`` into the bridge (slack 145.1 to 291.4 ps), part at spine_3 and
cost 34.2 to 43.6 ps. The ten worst of the top alone (launch 779.5 to
792.3 ps, capture 515.8 to 681.8 ps) end in the bridge and part in tap 4's
tree, at ``clkbuf_0_ring_clk_tap_4_clock/Y`` but for paths 1
(``clkbuf_leaf_1_ring_clk_tap_4_clock/Y``), 7 (``ring_clk_tap_4/Y``) and 10
(``ring_clk_route_406_0/Y``):

=============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
top alone      1      2      3      4      5      6      7      8      9      10
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
slack          33.2   33.3   34.6   39.1   44.0   45.4   48.0   59.7   60.3   62.2
CRPR           63.9   55.1   55.1   55.1   55.1   55.1   50.9   55.1   55.1   69.3
launch after   195.1  271.0  271.0  271.0  271.4  271.0  320.9  271.0  271.4  156.6
capture after  3.4    62.6   62.4   62.6   69.5   62.6   134.8  68.9   228.4  0.0
cost           9.5    16.2   16.2   16.2   16.6   16.2   22.3   16.6   25.0   7.5
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

For hold at FF (launch early, capture late) the ten worst paths of each set
run from ``u_stop3`` and ``u_stop4`` into the bridge, from link stage
registers into ``u_stop1`` and ``u_stop6``, and inside the top:

=============  ==============  ==============  ================
hold at FF     stop to top     top to stop     top alone
=============  ==============  ==============  ================
slack          10.2 to 12.1    15.3 to 17.8    11.0 to 13.1
common         spine_3         spine_1         in the tap trees
CRPR           23.2            10.4            36.4 to 57.7
launch after   227.9 to 235.6  332.8 to 346.1  0.7 to 136.7
capture after  275.4 to 288.9  408.0 to 413.1  4.2 to 169.5
cost           25.3 to 25.8    36.9 to 37.8    0.3 to 15.2
=============  ==============  ==============  ================

Path 1 at SS, with the balance and delay chains cut short, reads as below,
and with the clock network not derated ``169.1   slack (MET)``::

    Fanout    Cap   Slew  Delay   Time   Description
         3   26.7   32.9   29.2   58.7 ^ ring_clk_spine_0/Y (BUFx12_ASAP7_75t_L)
         1    1.3   12.9   27.0  474.1 ^ ring_clk_balance_477_13/Y (BUFx4_ASAP7_75t_L)
         2    6.0   15.6   26.5  500.6 ^ ring_clk_tap_0/Y (BUFx12_ASAP7_75t_L)
                    15.6    0.3  819.0 ^ u_ring_reset_pipe.g_stop[7].leaf_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                1390.5   data arrival time
         3   26.1   32.3   26.2  994.9 ^ ring_clk_spine_0/Y (BUFx12_ASAP7_75t_L)
         4   20.7   33.7   29.5 1404.2 ^ stop_clock_tap_0/Y (BUFx12_ASAP7_75t_L)
                    10.7    0.1 1590.3 ^ u_stop7/stop_regs.scratch_gate.gate/CLK (ICGx1_ASAP7_75t_R)
                          -30.0 1560.3   clock uncertainty
                            6.8 1567.1   clock reconvergence pessimism
                          -75.0 1492.1   library setup time
                                 101.6   slack (MET)

A later split point, estimated
------------------------------

Suppose every path shared at least the trunk up to ``ring_clk_spine_2``
(x 268.3 um, the spine buffer nearest the channel's middle at 286.2 um), with
every register's latency unchanged. A path that parts at spine_0 would carry
the derate on 185.2 ps less of its late clock and 165.5 ps less of its early
clock at SS, and save 185.2 × 0.05/1.05 + 165.5 × 0.05/0.95 = 17.5 ps. From
spine_1 the saving is 9.6 ps at SS and 6.8 ps for hold at FF, and from
spine_2 on nothing. Paths 1, 2 and 5 to 9 would gain about 17.5 ps each,
taking the worst setup path between the levels from 101.6 to about 119 ps.
Paths 3, 4 and 10 and the worst hold paths (stops 3 and 4 into the bridge)
would not change, and the hold paths into stops 1 and 6 would gain 6.8 ps.
The estimate takes the west taps' chains as shared trunk delay, and no tree
was built to check it.

Not checked
-----------

The ``shift`` mode and the TT corner were not run, nor hold at SS or setup
at FF. Paths from or to ports were left out, the flat check's worst at SS
among them (``cl2_inj_valid`` into ``u_stop2/cluster_port.held_gate``,
+6.0 ps), and so were the scan lockup latches and the fabric clock. Only one
path per endpoint and the ten worst of each set were read in full, and the
sign-off command was not run on these questions.

