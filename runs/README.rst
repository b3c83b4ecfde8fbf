Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 10% on the SRAMs, hold at the fast
corner (FF), in ps. Figures before routing rest on estimated parasitics,
and every figure rests on the typical-only SRAM views, so all are
estimates until sign-off extracts the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 9 9 9 9 8 8 14

   * - run
     - level
     - stage
     - WNS clk_mac
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`lane_first_synthesis`
     - ec_lane
     - synthesis
     -
     -
     -
     -
     -
     - 32,052
     - 5,545
   * - :doc:`lane_place` (before)
     - ec_lane
     - placement
     - -19.5
     - -128
     -
     -
     -
     - 33,972
     - 4,929
   * - :doc:`lane_place` (after)
     - ec_lane
     - placement
     - +10.8
     - 0
     -
     -
     -
     - 33,972
     - 4,929
   * - :doc:`top_place`
     - ec_top
     - placement
     - +69.8
     - 0
     - -29.6 (SS)
     -
     -
     - 9,199
     - 1,336
   * - :doc:`lane_back_end`
     - ec_lane
     - clock tree
     - +15.7
     - 0
     - +8.0
     -
     -
     - 36,725
     - 5,439
   * - :doc:`lane_back_end`
     - ec_lane
     - global route
     - +11.6
     - 0
     - +8.4
     - 0
     -
     - 36,908
     - 5,454
   * - :doc:`lane_back_end`
     - ec_lane
     - detailed route, final (extracted)
     - +34.1
     - 0
     - -7.3
     - 0
     - 0
     - 36,908
     - 5,454
   * - :doc:`top_clock_tree`
     - ec_top
     - clock tree
     - +106.2
     - 0
     - -3.3
     -
     -
     - 13,214
     - 1,662
   * - :doc:`top_clock_tree`
     - ec_top
     - global route
     - +130.4
     - 0
     - -14.5
     - 0
     - 3,671 after the first detailed-route pass
     - 13,875
     - 1,720
   * - :doc:`lane_hold_eco` (shift arrival on clk_mac, stopped)
     - ec_lane
     - global route
     - -134.5
     - -687
     - +8.4
     - 0
     -
     -
     -
   * - :doc:`lane_hold_eco`
     - ec_lane
     - global route
     - +14.1
     - 0
     - +8.4
     - 0
     -
     - 36,968
     - 5,459
   * - :doc:`lane_hold_eco`
     - ec_lane
     - detailed route, extracted in session
     - 
     - 
     - -16.7
     - 0
     - 0
     - 36,968
     - 5,459
   * - :doc:`lane_hold_eco` (ECO, final)
     - ec_lane
     - ECO route, final (extracted)
     - +31.8
     - 0
     - +5.5
     - 0
     - 0
     - 37,078
     - 5,467
   * - :doc:`top_tree_rework` (placed-lane views)
     - ec_top
     - clock tree, committed script
     - 
     - 
     - RSZ-0060 at 5,533 buffers
     -
     -
     -
     -
   * - :doc:`top_tree_rework`
     - ec_top
     - clock tree
     - +69.5
     - 0
     - +3.2
     -
     -
     - 12,254
     - 1,611
   * - :doc:`top_tree_rework`
     - ec_top
     - global route
     - +100.6
     - 0
     - -6.2
     - 0
     -
     - 12,875
     - 1,663
   * - :doc:`top_back_end`
     - ec_top
     - detailed route
     -
     -
     -
     - 0
     - 0 (5 passes, 3,093 s)
     -
     -
   * - :doc:`top_back_end`
     - ec_top
     - hold ECO, route again, final (extracted)
     - +93.9
     - 0
     - -0.9 (flow); func passes at sign-off
     - 0
     - 0
     - 12,928
     - 1,667
   * - :doc:`sizing_c12`
     - ec_lane
     - synthesis, C = 12
     -
     -
     -
     -
     -
     - 25,409
     - 4,575
   * - :doc:`sizing_c12`
     - ec_top
     - synthesis, C = 12
     -
     -
     -
     -
     -
     - 6,690
     -
   * - :doc:`lane_c12` (first build)
     - ec_lane
     - final (extracted)
     - +28.5
     - 0
     - +5.2 (flow); shift -1.8 at sign-off
     - 0
     - 0
     - 29,288
     - 4,322
   * - :doc:`lane_c12` (second build)
     - ec_lane
     - final (extracted)
     - +29.6
     - 0
     - +6.0
     - 0
     - 0
     - 29,362
     - 4,328
   * - :doc:`top_power_grid`
     - ec_top
     - grid on the routed C = 16 top
     -
     -
     -
     -
     - M6.W.2 gone in grid windows
     -
     -
   * - :doc:`top_clock_and_repair` (C = 16 placement)
     - ec_top
     - global route
     -
     -
     - +5.0
     - 0
     -
     - 12,369
     -
   * - :doc:`top_c12`
     - ec_top
     - clock tree
     - +75.8
     - 0
     - +0.8 (shift ports, FF)
     -
     -
     - 12,333
     - 1,774
   * - :doc:`top_c12`
     - ec_top
     - global route
     - +128.1
     - 0
     - +3.0 (shift ports, FF)
     - 0
     -
     - 12,922
     - 1,854
   * - :doc:`top_c12`
     - ec_top
     - detailed route
     -
     -
     -
     - 0
     - 0 (36 iterations, 5,521 s)
     -
     -
   * - :doc:`top_c12`
     - ec_top
     - routed, before the ECO (extracted, sign-off)
     - +79.8
     - 0
     - -5.6 (8 endpoints)
     - 0
     -
     - 12,922
     - 1,854
   * - :doc:`top_c12` (ECO with skew pads)
     - ec_top
     - final, after the ECO (extracted)
     - +120.5
     - 0
     - +1.0
     - 0
     - 0 (route 4,819 s)
     - 13,420
     - 1,890
   * - :doc:`top_c12` (recorded whole run)
     - ec_top
     - sign-off of that final
     - +120.6
     - 0
     - +1.0
     -
     - FAIL: M5.AUX.3 68, V7.M7.EN.1 37 (a fifth of the die)
     - 13,420
     - 1,890
   * - :doc:`top_c12` (second ECO build)
     - ec_top
     - final, after the ECO (extracted)
     - +115.8
     - 0
     - +1.5
     - 0
     - 0 (route 5,479 s)
     - 13,447
     - 1,895
   * - :doc:`top_c12` (recorded whole run)
     - ec_top
     - sign-off of that final: OPEN
     - +115.8
     - 0
     - +0.7 (shift)
     -
     - open: M5.AUX.3 68, V7.M7.EN.1 37 (a fifth of the die)
     - 13,447
     - 1,895
   * - :doc:`top_clock_spine` (one tree, before)
     - ec_top
     - global route on the mended grid (block skew 164.6 ps)
     - +124.4
     - 0
     - +4.3 (SS)
     - 0
     -
     - 12,633
     - 1,831
   * - :doc:`top_clock_spine` (spine, try 3)
     - ec_top
     - global route, scratch (block skew 92.5 ps)
     - +164.0
     - 0
     - +2.2 (SS)
     - 0
     -
     - 11,361
     - 1,724
   * - :doc:`top_spine_build`
     - ec_top
     - global route (block skew 93.0 ps)
     - +164.5
     - 0
     - +11.8 (SS)
     - 0
     -
     - 12,033
     - 1,771
   * - :doc:`top_spine_build`
     - ec_top
     - detailed route (4,937 s, 4 iterations)
     -
     -
     -
     -
     - 0
     -
     -
   * - :doc:`top_spine_build` (first ECO)
     - ec_top
     - ECO round 1 checks, extracted: misses left (slew 8, lane pins 8); round 2 stopped on a name clash
     -
     -
     - +4.1 (FF)
     -
     - 0 (route 4,469 s)
     -
     -
   * - :doc:`clean_signoff` (clean build)
     - ec_lane
     - final, extracted (same as 05f8777)
     - +29.6
     - 0
     - +6.0
     - 0
     - 0 (route 1,794 s, ECO route 1,752 s)
     - 29,362
     - 4,328
   * - :doc:`clean_signoff` (clean build)
     - ec_lane
     - whole run PASS (28 checks); release run PASS (29 checks, 2,077 s)
     - +29.6
     - 0
     - +6.0
     -
     - pass (36 of 120 windows)
     - 29,362
     - 4,328
   * - :doc:`clean_signoff` (clean build)
     - ec_top
     - global route (block skew 93.0 ps)
     - +164.5
     - 0
     - +11.8 (SS)
     - 0
     -
     - 12,033
     - 1,771
   * - :doc:`clean_signoff` (clean build, first ECO)
     - ec_top
     - ECO round 1 checks, extracted: misses left (slew 3, lane pins 1)
     -
     -
     - +2.5 (FF)
     -
     - 0 (route 5,277 s, ECO route 4,614 s)
     -
     -

   * - :doc:`clean_signoff` (clean build, second ECO)
     - ec_top
     - final, extracted: slew 1 (``lane_tx_symbol[240]_reg/D``), lane pins 346.3 to 381.8 ps, block skew 80.9 ps
     - +31.3
     - 0
     - +5.6 (FF)
     -
     - 0 (ECO route 4,726 s)
     - 12,894
     - 1,869
   * - :doc:`clean_signoff` (clean build, sign-off by hand)
     - ec_top
     - FAIL: electrical (slew 1 pin, 0.348 ns at SS), clocks (59 clock pins over 60 ps at TT, worst 190.5 ps), record; DRC and LVS pass
     - +31.3
     - 0
     - +5.0 (FF)
     -
     - pass (242 of 1,210 windows, 3,115 s)
     - 12,894
     - 1,869
   * - :doc:`clean_signoff` (fourth clean build)
     - ec_lane
     - final, extracted; whole run PASS (28 checks, recorded); release run PASS (29 checks, 1,987 s)
     - +29.6
     - 0
     - +7.3
     - 0
     - 0 (route 1,237 s, ECO route 1,140 s, 14 threads); pass (36 of 120 windows)
     - 29,719
     - 4,354
   * - :doc:`clean_signoff` (fourth clean build)
     - ec_top
     - global route (block skew 93.0 ps, 0 lane inputs over 200 ps)
     - +130.8
     - 0
     - +5.1 (FF)
     - 0
     -
     - 12,617
     - 1,818
   * - :doc:`clean_signoff` (fourth clean build, first ECO)
     - ec_top
     - ECO round 1 checks, extracted: slew 0, lane pins 0, block skew 68.0 ps; FF hold -5.6 ps (13 endpoints), so round 2
     -
     -
     - -5.6 (FF)
     -
     - 0 (route 4,910 s on 10 threads, ECO route 4,472 s on 14)
     -
     -
   * - :doc:`clean_signoff` (fourth clean build, second ECO)
     - ec_top
     - ECO round 2 checks, extracted: FF hold clean, slow clean, block skew 68.3 ps; made after the session cut, from the round's first session again
     -
     -
     - +4.8 (FF)
     -
     - 0 (ECO route 5,144 s on 14 threads)
     - 13,165
     - 1,881
   * - :doc:`clean_signoff` (fourth clean build, final)
     - ec_top
     - whole sign-off run PASS (29 checks, recorded); whole-die DRC PASS; flat timing FAIL, setup -38.4 ps at SS into u_lane0/sync_pulse
     - +13.4
     - 0
     - +4.8 (FF)
     -
     - pass (sign-off 3,806 s; whole die 921 + 3,310 s at 8 jobs)
     - 13,165
     - 1,881
   * - :doc:`clean_signoff` (fourth clean build, setup ECO)
     - ec_top
     - five RVT-to-LVT swaps, no route; first try FAIL on LVS (two M2 stubs lost in the GDS); second try: whole sign-off run PASS (29 checks, recorded), every project check passes, flat setup +12.5 ps at SS, whole-die DRC PASS
     - +59.6 (old lane views), +30.5 (new)
     - 0
     - +4.8 (FF)
     -
     -
     - 13,165
     - 1,881
   * - :doc:`clean_signoff` (trial build of b3af77d, final; fifth attempt)
     - ec_top
     - whole sign-off run FAIL on clocks only: clock-pin slew 63.6 ps at TT against 60 (12 of 2,127 pins); DRC PASS; 28 other checks pass; make stopped before the whole-die DRC and the project checks
     - +134.3
     - 0
     - +4.0 (FF, ECO check; +1.1 before its pads)
     - 0
     - 0 (ECO route 4,035 s on 14 threads)
     - 14,987 at global route, 7 added by the ECO
     - 2,033.7 at global route
   * - :doc:`clean_signoff` (clean make of b516e69; seventh attempt)
     - ec_top
     - global route stopped on EST-0104 after ten clock drivers were sized up (the lane's whole run had passed)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`clean_signoff` (clean make of 3074410)
     - ec_top
     - global route: clock-pin slew 80.2 ps at SS on a leaf 53 um from its registers, driver already BUFx24; stopped after global route
     - +157.0 (the same stage run on the stopped build's tree database)
     - 0
     - +19.4 (FF)
     - 0
     -
     - 15,211
     - 2,049.8
   * - :doc:`clean_signoff` (clean make of 8bae99c)
     - ec_lane
     - final, extracted; whole run PASS (28 checks, recorded)
     - +29.6
     - 0
     - +7.3
     - 0
     - 0 (route 407 s, ECO route 418 s); pass (36 of 120 windows)
     - 29,719
     - 4,354
   * - :doc:`clean_signoff` (clean make of 8bae99c)
     - ec_top
     - final, extracted; whole run PASS (29 checks, recorded), every project check passes, whole-die DRC PASS; one route (1,574 s), ECO three master swaps; make wall 5,840 s
     - +91.0
     - 0
     - +6.0 (FF)
     - 0
     - 0; pass (242 of 1,210 windows, 1,601 s)
     - 15,220
     - 2,053.4
   * - :doc:`release_1.0` (release 1.0, clean build of 8bae99c)
     - ec_lane, ec_top
     - release runs (``make release``, 12 jobs): SIGNOFF PASS, lane 29 checks in 383 s, top 30 checks in 794 s
     - +29.6 / +91.0
     - 0
     - +7.3 / +6.0 (FF)
     - 0
     - 0
     - 29,719 / 15,220
     - 4,354 / 2,053.4

   * - :doc:`release_1.0.1` (views and checks on release 1.0's build)
     - ec_lane, ec_top
     - ``make views`` with late and early top models, views check at SS, TT and FF (worst early clock-to-output -5.6 ps, constraints 0.0 ps); ``make clock-corners``, ``make clock-layers``, ``make lane-model-check``; layout unchanged
     - +29.6 / +91.0
     - 0
     - +7.3 / +6.0 (FF)
     - 0
     - 0
     - 29,719 / 15,220
     - 4,354 / 2,053.4

   * - :doc:`eco_round` (trial rounding ECO on release 1.0's build)
     - ec_lane-round, ec_top-round
     - ECO on 1.0's finals: lane 661 cells in, 474 out, none moved, SIGNOFF PASS (30 checks); top 108 in, 14 out, none moved, every check passes but the goal ``nets_rerouted`` (312 against 248, 84 neighbours, 31 of them clock nets) and the missing record row
     - +11.2 / +87.5
     - 0
     - +6.0 / +4.2 (FF)
     - 0
     - 0
     - 29,906 / 15,314
     - 4,366.7 / 2,061.2

   * - :doc:`eco_round` (clean make of a3bb50c: release 1.0, then the rounding ECO)
     - ec_lane, ec_top, ec_lane-round, ec_top-round
     - release 1.0 SIGNOFF PASS on both levels with unchanged records; ECO lane SIGNOFF PASS (29 checks), ECO top SIGNOFF FAIL on the goal ``nets_rerouted`` (312 against 248) with every other check passing; flat timing of 1.1 passes (shift hold +0.2 ps at FF); make wall 10,930 s, status 2
     - +11.2 / +87.5
     - 0
     - +6.0 / +4.2 (FF)
     - 0
     - 0
     - 29,906 / 15,314
     - 4,366.7 / 2,061.2

   * - :doc:`eco_round` (trials of the held route on the clean make's build, 2026-12-23, commits d300217 to e137d34)
     - ec_lane-round
     - route with every other wire held: lane 9 to 10 neighbours released, top 15 (230 nets routed again and 14 removed, by scripts/eco_rerouted.py); lane sign-off FAIL on ``routing`` and ``drc`` (73 corner-spacing misses next to held wires) with slack, bench, lvs, frozen and the rest passing; not used by the make
     - not read
     - not read
     - not read
     - not read
     - not read
     - 29,906 / not run
     - not read

   * - :doc:`eco_round` (clean make of ad5efca, 2026-12-23: release 1.0, then the ECO whose route keeps the clock nets' wires)
     - ec_lane, ec_top, ec_lane-round, ec_top-round
     - release 1.0 SIGNOFF PASS on both levels with unchanged records; ECO lane SIGNOFF PASS (1,346 nets rerouted against 1,400); the make stopped on flat timing of 1.1 (shift hold -0.3 ps at FF into ``data[13]_reg``, status 2, 6,798 s); ECO top SIGNOFF PASS in a run after the make (274 nets rerouted against 275)
     - +7.6 / +88.0
     - 0
     - +5.0 / +4.2 (FF)
     - 0
     - 0
     - 29,906 / 15,314
     - 4,366.7 / 2,061.2

   * - :doc:`eco_round` (trial of the clock rule's spacing on the top's changed nets, ``ECO_CLOCK_SPACING=1``, on the build of a3bb50c)
     - ec_top-round
     - 0 violations; no changed net within the clock rule's spacing; flat shift hold at FF +1.3 ps; 143 neighbours moved (46 without the rule); not used by the make
     - +89.9 (final report)
     - 0
     - flat +1.3 (shift, FF)
     - 0
     - 0
     - 15,314
     - 2,061.2

   * - :doc:`eco_repairs` (layout runs of release 1.1 with the start-up and reset-entry repairs, 2026-12-24)
     - ec_lane-round, ec_top-round
     - first top run: flat hold -61.9 ps at SS on ``sync_pulse`` (its hold buffers lost); second: flat timing met, ``ec_lane-round`` SIGNOFF PASS, ``ec_top-round`` failed ``structure`` (two drivers on ``_3041_``); third (3d97b55): ``ec_lane-round`` SIGNOFF PASS (1,349 nets rerouted against 1,364); ``ec_top-round`` failed ``slack`` (function setup at SS -11.5 ps into the top divider's clock-gate enable, also the one flat miss); after the LVT swap of the patch's RVT cells (9da6a7d) flat timing passes and ``ec_top-round`` is SIGNOFF OPEN, 29 checks, open on ``nets_rerouted`` (230 against 172, pending)
     - +17.3 / +25.6
     - 0
     - +5.0 / +5.9 (FF)
     - 0
     - 0
     - 29,906 / 15,314
     - not read

   * - :doc:`eco_repairs` (fifth top run: the make of 2a0bcda, the fourth run's route with every other wire fixed and one neighbour's jog moved, 2026-12-24)
     - ec_lane-round, ec_top-round
     - ``ec_lane-round`` SIGNOFF PASS (29 checks, records unchanged); ``ec_top-round`` SIGNOFF PASS (30 checks, recorded), 153 nets rerouted against 172, one neighbour moved; ``make eco-checks``, views and lane-model checks pass; flat shift hold at FF +1.2 ps
     - +17.3 / +59.1
     - 0
     - +5.0 / +5.5 (FF)
     - 0
     - 0
     - 29,901 / 15,239
     - 4,366.3 / 2,055.1

Other records: :doc:`release_1.0` (the release runs and every target figure of release 1.0), :doc:`release_1.0.1` (release 1.0's layout with corrected views), :doc:`top_drc_whole` (the whole-die DRC), :doc:`divider_phase_netlist`, :doc:`top_views` (the top's timing model against flat timing), :doc:`rtl_freeze`, :doc:`top_drc_coverage`, :doc:`mutants_part_select` (the mutant check on the RTL as
Yosys reads it), :doc:`clock_corners` (clock figures at every corner and clock wire by layer), :doc:`lane_model_check` (the lanes' timing models against flat timing), :doc:`eco_round` (release 1.1's ECO), :doc:`eco_round_tests` (its directed test and bench), :doc:`eco_repairs` (release 1.1's start-up and reset-entry repairs and the layout runs with them), :doc:`reset_bounds` (release 1.1's reset entry bounds), :doc:`release_1.1_figures` (release 1.1's clock figures at every corner, clock wire by layer, slack table, scan shift and SLVT share) and :doc:`checks_on_bad_inputs`.
