Runs
====

One row per run that reached a stage. Setup figures are at SS with the
sign-off period, uncertainty, 5% derates, scan flops and clock gates, and
ideal clocks before the clock tree. A dash means the stage did not produce
the figure. Runs marked "working tree" were made on files that were
committed later in changed form, so only their trend is used.

.. list-table::
   :header-rows: 1
   :widths: 18 10 9 10 9 9 9 9 7 10

   * - run
     - commit
     - level
     - stage reached
     - WNS setup (ps)
     - TNS setup (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - stop-place-1 (17:05)
     - working tree
     - ers_stop
     - placement
     - -98.3
     - -113.9
     - --
     - --
     - --
     - 5,015
   * - stop-place-2 (18:04)
     - working tree
     - ers_stop
     - placement
     - +3.9
     - 0
     - --
     - --
     - --
     - --
   * - stop-place
     - bc1acb1
     - ers_stop
     - placement, views
     - +22.1
     - 0
     - --
     - --
     - --
     - 5,086
   * - top-place-1 (17:16)
     - working tree
     - ers_top
     - placement
     - -186.4 (ring)
     - -9,146 (ring)
     - --
     - --
     - --
     - --
   * - top-place-2 (18:35)
     - working tree
     - ers_top
     - placement
     - 0.0 (ring), -33.4 (fabric)
     - 0 (ring), -517 (fabric)
     - --
     - --
     - --
     - --
   * - top-place
     - bc1acb1
     - ers_top
     - placement
     - +21.8 (ring), +36.7 (fabric)
     - 0, 0
     - --
     - 0 (trial global route, clock nets left out)
     - --
     - --
   * - stop-cts-1
     - 0d6c14e
     - ers_stop
     - clock tree
     - +12.3
     - 0
     - +9.8 SS, +7.1 FF
     - --
     - --
     - 6,217
   * - stop-cts-2
     - d90f115
     - ers_stop
     - clock tree
     - +12.3
     - 0
     - +9.7 SS, +8.5 FF
     - --
     - --
     - 5,787
   * - stop-route-1
     - 9b57048
     - ers_stop
     - final, extracted
     - -87.7
     - -2,814
     - +5.7 SS, +6.6 FF
     - 0
     - 0
     - 5,801
   * - stop-route-3
     - 3cf82a5
     - ers_stop
     - routing, extracted
     - -10.8
     - -27.7
     - -14.1 SS, -4.4 FF
     - 0
     - 0
     - 5,912
   * - stop-route-4
     - ef6c610
     - ers_stop
     - final, ECO, GDS, views, sign-off
     - +5.2 (ECO; -13.3 before)
     - 0
     - +6.2 SS, +4.9 FF (ECO; -4.4, -1.4 before)
     - 0
     - 0
     - 5,903
   * - stop-route-5
     - 212b71c
     - ers_stop
     - final, ECO, GDS, views, sign-off (commit 6a5f3a1)
     - +5.2 (ECO; -13.3 before)
     - 0
     - +6.2 SS, +4.9 FF (ECO; -4.4, -1.4 before)
     - 0
     - 0
     - 5,903
   * - stop-route-6
     - 22c7a52
     - ers_stop
     - final, ECO, GDS, views, sign-off (run ers_stop, recorded); new machine, empty build folder, 8 threads
     - +5.2 (ECO; -13.3 before)
     - 0
     - +6.2 SS, +4.9 FF (ECO; -4.4, -1.4 before)
     - 0
     - 0
     - 5,903
   * - stop-route-7
     - ac9bcc3
     - ers_stop
     - final, ECO, GDS, views, sign-off (failed clocks, electrical, record)
     - +14.0
     - 0
     - +19.3 SS, +7.1 FF
     - 0
     - 0
     - --
   * - stop-route-8
     - working tree
     - ers_stop
     - global route, stopped (design rules repaired inside the rounds)
     - -147.8 (round)
     - --
     - --
     - 0
     - --
     - --
   * - stop-route-9
     - working tree
     - ers_stop
     - global route, stopped
     - -163 (round 3)
     - --
     - --
     - 0
     - --
     - --
   * - stop-route-10
     - 8c4f46a
     - ers_stop
     - final, ECO, GDS, views, sign-off (failed slack, -0.85 ps at cl_rep_valid); new machine, empty build folder, 8 threads, and the same files from a clean clone of 1a06193
     - +10.1 (final)
     - 0
     - +11.7 SS, +2.1 FF
     - 0
     - 0
     - 5,951
   * - stop-route-11
     - ddbc4b0
     - ers_stop
     - ECO, final, GDS, views from stop-route-10's route stage, sign-off
     - +16.9 (final; +18.8 at the inputs against sign-off's reference)
     - 0
     - +11.6 SS, +2.1 FF
     - 0
     - 0
     - 5,951
   * - stop-route-12
     - ca2a328
     - ers_stop
     - synthesis to GDS with the M5 straps centred (offset 3.654 um), in a scratch folder and again in run clean-2 with the same files; sign-off SIGNOFF PASS, 27 checks, drop 0.40% per rail
     - +18.0 (final; sign-off +13.7)
     - 0
     - +22.2 SS, +4.4 FF (sign-off +8.0)
     - 0
     - 0
     - 5,948
   * - stop-route-13
     - 3fd20c2
     - ers_stop
     - synthesis to GDS with the four RTL repairs (commit 7f6db2c) in a build folder that started empty, the ECO and later stages again with the slew swap of a scan enable tree buffer; sign-off SIGNOFF PASS, 28 checks (the first ECO failed electrical on two scan enable pins, 331 and 327 ps against 320); drop 0.48% VDD, 0.42% VSS
     - +15.8 (final; sign-off +15.8)
     - 0
     - +18.3 SS, +6.6 FF (sign-off +6.6 FF)
     - 0
     - 0
     - 5,899
   * - stop-route-14
     - e26b580
     - ers_stop
     - synthesis to GDS with the cluster inputs at 470 ps and a minimum of -35 ps, in a separate build folder; sign-off SIGNOFF FAIL on slack (hold -0.47 ps at FF from stop_id[1]) and clocks (port skew 49.4 ps at SS, 30 port registers), 26 checks passed; drop 0.43% VDD, 0.42% VSS; 15.29 mW; not used
     - +11.4 (final; sign-off +22.2)
     - 0
     - +27.7 SS, +4.0 FF (sign-off -0.47 FF)
     - 0
     - 0
     - --
   * - stop-route-15
     - 497dd77 (synthesis to routing from the same inputs at f19ac95)
     - ers_stop
     - synthesis to GDS with the five RTL repairs, the split tree nets and the clock cell swaps of the ECO; sign-off SIGNOFF PASS, 28 checks; port skew 41.4 ps at SS; drop 0.41% VDD, 0.42% VSS; 15.19 mW
     - +12.5 (final; sign-off +12.5)
     - 0
     - +17.2 SS, +6.5 FF (sign-off +7.5 FF)
     - 0
     - 0
     - 5,928
   * - top-route-1
     - 84430bb
     - ers_top
     - final, ECO, GDS, sign-off (run ers_top_full0)
     - -23.6 (final; -10.2 ECO)
     - -128.4
     - -18.7 SS, -10.1 FF
     - 0
     - 0
     - 5,639
   * - top-route-2
     - 5c428fd
     - ers_top
     - final, ECO, repair, GDS, sign-off (run ers_top)
     - -0.8 (final; +0.6 repair)
     - -1.6
     - +1.8 SS, -4.3 FF
     - 0
     - 0
     - 5,667
   * - top-route-3
     - 94e0166
     - ers_top
     - final, ECO, repair, GDS, sign-off (run ers_top), on the grid of ebe9f7d
     - -5.3 (final; +1.9 repair)
     - -5.3
     - +4.8 SS, -1.9 FF
     - 0
     - 0
     - 5,571
   * - top-route-4
     - f24bab1
     - ers_top
     - final, ECO, repair, closure, GDS, sign-off (run ers_top)
     - +0.3 (final; +0.8 closure)
     - 0
     - +6.1 SS, +4.2 FF
     - 0
     - 0
     - 5,580
   * - top-route-5
     - 22c7a52
     - ers_top
     - final, ECO, repair, closure, GDS, sign-off (run ers_top); both levels from an empty build folder, top at 14 threads
     - +5.1 (final; +5.0 closure)
     - 0
     - +5.1 SS, +2.9 FF
     - 0
     - 0
     - 5,651
   * - top-route-6
     - c70925b
     - ers_top
     - final, GDS, sign-off (run ers_top_repro, not recorded); second build from a clean clone at 14 threads
     - -1.7 (final; -0.9 closure; sign-off +1.0)
     - -4.3
     - +5.1 SS, +1.2 FF
     - 0
     - 0
     - 5,642
   * - top-route-7
     - 5dc85a0
     - ers_top
     - final, GDS, sign-off groups of layout and timing (run probe_top1, not recorded); new machine, empty build folder, 14 threads
     - -6.9 (final; -6.5 closure; sign-off -8.3)
     - -26.5
     - +5.3 SS, +3.0 FF
     - 0
     - 0
     - 5,708
   * - top-route-8
     - 34baadc
     - ers_top
     - closure, final, GDS, sign-off (run ers_top, recorded), on top-route-7's repair database
     - +4.1 (final; +4.5 closure; sign-off +2.7)
     - 0
     - +5.3 SS, +3.0 FF
     - 0
     - 0
     - 5,708
   * - top-route-9
     - ff772cd
     - ers_top
     - final, GDS, sign-off (run ers_top in the clone, not recorded); third build from a clean clone at 14 threads
     - -2.1 (final; sign-off -3.3)
     - -2.1
     - +5.5 SS, +3.2 FF
     - 0
     - 0
     - 5,649
   * - top-route-10
     - 2b9dba8 (working tree)
     - ers_top
     - global route, stopped at the session's end (new M8/M9 grid, views of stop-route-7)
     - -15.3 (global route repair)
     - --
     - --
     - 0
     - --
     - --
   * - top-route-11
     - ddbc4b0
     - ers_top
     - global route, stopped (views of stop-route-10, replaced by stop-route-11)
     - -30.1 (global route repair)
     - -176.6
     - --
     - 0
     - --
     - --
   * - top-route-12
     - ddbc4b0
     - ers_top
     - final, GDS, sign-off (failed slack, clocks, record); empty build folder, 14 threads
     - -18.2 (final; sign-off -15.4)
     - -41.8
     - +3.4 SS, +2.4 FF
     - 0
     - 0
     - 5,572
   * - top-route-13
     - working tree
     - ers_top
     - closure and final on top-route-12's repair database (RVT hold cells swapped)
     - +19.4 (final)
     - 0
     - +4.4 SS, +2.4 FF
     - 0
     - 0
     - --
   * - top-route-14
     - 0e784bf
     - ers_top
     - closure and final on top-route-12's repair database, GDS, sign-off (SIGNOFF PASS, recorded)
     - +18.7 (final; sign-off +14.0)
     - 0
     - +5.2 SS, +0.4 FF (sign-off +0.45 FF)
     - 0
     - 0
     - 5,567
   * - top-route-15
     - 293bac9, closure of 22f7d8f
     - ers_top
     - final, GDS from a clean clone (no sign-off); same DEF, netlist and SPEF as top-route-14
     - +18.7 (final)
     - 0
     - +5.2 SS, +0.4 FF
     - 0
     - 0
     - 5,567
   * - top-route-16
     - 17353b7
     - ers_top
     - flat hold stage (target 5 ps) and final on top-route-14's closure database, GDS, sign-off (SIGNOFF PASS, 30 checks, working-state testbench)
     - +9.9 (final; sign-off +11.7)
     - 0
     - +16.0 SS, +2.2 FF (sign-off +2.2 FF; flat +5.0 SS, +0.0 FF)
     - 0
     - 0
     - 5,659
   * - top-route-17
     - 22516f9, flat stage of 519488d
     - ers_top
     - from synthesis in a clean clone on the stop's derated views, flat hold stage (target 10 ps), final, GDS, sign-off (record failed, then SIGNOFF PASS, 30 checks)
     - +4.2 (final; sign-off +0.30)
     - 0
     - +17.1 SS, +6.5 FF (sign-off +6.5 FF; flat +13.9 SS, -0.2 FF)
     - 0
     - 0
     - 5,786
   * - top-route-18
     - b8603fb from the ECO on, flat listing of 71f83dc
     - ers_top
     - from top-route-17's route stage at 6 threads: stop taps to the registers beside the stops (ECO and repair), flat hold stage (target 14 ps), final with threshold swaps, GDS, sign-off (SIGNOFF PASS, 30 checks, in the project's build folder)
     - +10.9 (final; sign-off +8.0)
     - 0
     - +2.8 SS, +5.4 FF (sign-off +5.6 SS, +7.8 FF; flat +10.3 SS, +7.1 FF, +1.3 FF shift)
     - 0
     - 0
     - 5,873
   * - top-route-19
     - 6869213
     - ers_top
     - clean make signoff (run clean-1) at the pinned 14 threads on the rebuilt stop-route-11: synthesis to GDS, sign-off (record failed on area, then SIGNOFF PASS, 29 checks, with --record and the slot-data workload)
     - +10.0 (final; sign-off +11.9)
     - 0
     - +16.0 SS, +4.4 FF (sign-off +11.4 SS, +7.05 FF; flat +13.0 SS, +6.6 FF, -0.3 FF shift)
     - 0
     - 0
     - 5,905
   * - top-route-20
     - ca2a328
     - ers_top
     - clean make signoff (run clean-2) at the pinned 14 threads on stop-route-12: synthesis to GDS, sign-off SIGNOFF FAIL on slack (-10.5 ps at mesh_in_valid into the mesh port's entry 1 clock gate), port skew at FF (47.78 ps) and record
     - -4.8 (final; closure -2.7; sign-off -10.5)
     - -4.8
     - +14.6 SS, +5.8 FF (sign-off +19.5 SS, +1.08 FF; flat +13.7 SS, +0.8 FF)
     - 0
     - 0
     - 5,804
   * - top-route-21
     - de880fb
     - ers_top
     - repair, closure, flat hold and final stages again from clean-3's ECO database (the same files as top-route-20's through routing) with a late-failing gate's own delay buffers moved first: sign-off SIGNOFF FAIL on clocks alone (port skew 48.97 ps at FF at eb_in_flit[20])
     - +10.6 (final; closure +15.3; sign-off +5.75)
     - 0
     - +16.2 SS, +5.0 FF (sign-off +0.24 FF; flat +0.2 FF)
     - 0
     - 0
     - --
   * - top-route-22
     - 127c116 (sign-off at f6959d7, which changes the testbench alone)
     - ers_top
     - synthesis to GDS at the pinned 14 threads on stop-route-13, the first top with the four RTL repairs, the closure's early port registers and the port delay shift; sign-off SIGNOFF FAIL on slack (hold -9.57 ps at FF from cl4_inj_valid into u_stop4, 5 endpoints), electrical (one pin 0.48 fF over 23.04 fF) and record (cell area); port skew 37.3 ps at SS; drop 1.50% VDD, 1.41% VSS; 170.6 mW
     - -1.1 (final; sign-off +1.78; flat -3.7)
     - -1.1
     - +11.7 SS, -12.2 FF (sign-off -9.57 FF; flat -5.9 FF)
     - 0
     - 0
     - 5,771

   * - top-route-23
     - 497dd77 (flat stage and later at 074190e)
     - ers_top
     - synthesis to GDS at the pinned 14 threads on stop-route-15, with the flat stage's capacitance buffers and branch hold cells; the first flat stage stopped at an output port 1 ps under its hold target, which the stage now names and leaves; sign-off SIGNOFF FAIL on slack alone (setup -5.73 ps at SS from mesh_peer_up into head_valid, 1 endpoint), 29 checks passed; port skew 38.7 ps at SS; drop 1.49% VDD, 1.41% VSS; 171.1 mW
     - -6.5 (final; sign-off -5.73; flat -6.5)
     - -6.5
     - +23.1 SS, +5.7 FF (sign-off +6.37 FF; flat +5.3 FF)
     - 0
     - 0
     - 5,884
   * - top-route-24
     - 6d30eac
     - ers_top
     - flat hold stage and later stages again on top-route-23's closure database, the stage first taking the earlier hold cells from ahead of a setup-short top register where its hold branches can take them (head_valid's HB3 and HB1, then three branch cells); sign-off SIGNOFF PASS with 30 checks; port skew 40.0 ps at SS; drop 1.49% VDD, 1.41% VSS; 171.1 mW
     - +7.4 (final; sign-off +6.51; flat +7.1)
     - 0
     - +20.1 SS, +5.3 FF (sign-off +5.56 FF; flat +6.1 FF)
     - 0
     - 0
     - 5,884
   * - top-route-25
     - working tree (6d30eac with a rebuffer swap in the flat stage)
     - ers_top
     - flat and final stages again on top-route-23's closure database, three delay-cell rebuffers swapped to BUFx2; the worst path does not pass them, so setup stayed; stopped at the GDS, not kept, no sign-off
     - +7.4 (final)
     - 0
     - +22.5 SS, +5.9 FF
     - 0
     - 0
     - 5,885

The protocol model runs are recorded in ``runs/models.rst``; the placement
records in ``runs/stop_place.rst`` and ``runs/top_place.rst``; the tile's
clock tree, routing and ECO in ``runs/stop_cts.rst`` and
``runs/stop_route.rst``; and the top's routing, ECO, repair and sign-off in
``runs/top_route.rst``, whose cell areas are the top's own cells; hold across the levels in ``runs/top_flat.rst``. The tile's rows from stop-route-1 on give timing on
the SPEF extracted by the flow; stop-route-2 was stopped at global route.
stop-route-5 rebuilt the tile from a clean build folder with the tile flow
of stop-route-4, whose views are since written with the clock propagated
(commit 2d0f10a), and came out with the same cells and figures, as did
stop-route-6 on a new machine.
