The project's checks on bad inputs
==================================

Each of the project's own checks was run once on a deliberately bad input
in a scratch copy, to see it fail. None of the bad inputs is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl`` (lane)
     - one SRAM flipped, one scan input cut, one pin removed
     - exit 1 with four misses: macros, keep-outs (728 cells), pins
       (``out_valid`` unplaced), scan (chain 2 stopped after 353 flops)
   * - ``scripts/check_top_floorplan.tcl``
     - ``u_lane3`` moved by 2 um and one SRAM set to ``MY``
     - exit 1 with three misses
   * - ``scripts/clock_report.tcl``
     - a placed top with no clock tree
     - exit 1: one clock net drives 1,825 of 1,855 sinks
   * - ``scripts/clock_layers.tcl`` (``make clock-layers``, 2026-12-23)
     - the top's clock-tree database (``5_cts.odb``) and the lane's placed
       one (``4_place.odb``), neither routed
     - exit 1 on each: 435 of 435 and 3 of 3 clock nets have no routed wire
   * - ``scripts/slvt_share.tcl``
     - the lane netlist with every LVT cell renamed to SLVT
     - 93.6%, exit 1
   * - ``scripts/flat_timing.tcl``
     - a missing parasitics file
     - exit 1
   * - ``scripts/flat_timing.tcl``, after it learnt to leave out drivers
       whose net has no load (2026-12-21)
     - the final top's netlist at 12 with the SPEF of the routed top
       before its ECO
     - exit 1: 1,153 loaded drivers without parasitics (the ECO's hold
       buffers first); 3,573 unloaded drivers left out (3,571 on the good run)
   * - ``tests/scan_shift/run.sh``
     - a scan order file missing one flop of chain 2
     - chain 2 had 145 errors in 258 checks, exit 1
   * - ``tests/divider_phase/run.sh``
     - ``+skew_lane=3`` forces lane 3's sync input for one cycle
     - 52 edges out of phase, exit 1
   * - ``tests/four_state/run.sh``
     - ``+x_reset`` holds ``rst_n`` at X
     - 12,369 unknown samples, exit 1
   * - ``flow/lane/place.tcl`` constraint check
     - an SDC with a constraint that matches nothing
     - exit 1
   * - RAM row assertion in ``ec_coef_store``
     - the condition inverted
     - the lane smoke test stops on "row 3 read and written on one edge"
   * - ``make flat-timing``, after it learnt both modes and all three
       corners (2026-12-21)
     - the top's final netlist of its second ECO build with the SPEF of
       the routed top before its ECO, at every corner
     - exit 1 in all six sessions (4 min 25 s): 1,199 loaded drivers
       without parasitics (``eco_fast_hold_100_0/Y`` first); 3,580
       unloaded drivers left out (3,571 on the good run)
   * - ``scripts/flat_timing.tcl``, function mode at FF
     - the routed top before its ECO with its own SPEF
     - exit 1: hold -7.3 ps top to lane on clk_sym
       (``lane_tx_symbol[320]_reg`` to ``u_lane6/tx_symbol_q[32]_reg``)
       and -5.6 ps within the top; setup +356.9 ps
   * - ``scripts/flat_timing.tcl``
     - a lane SPEF name that does not exist
     - exit 1 before any file is read
   * - ``scripts/slack_table.py``
     - a run folder without ``inputs.txt``; a row of slack -5.6 ps marked
       met; a row with a twelfth field
     - exit 1 on each, with the file (and line) named
   * - ``scripts/flat_timing.tcl`` slew check, function mode at SS
     - the top's final netlist and SPEF of its second ECO build (before
       the ECO buffered the lanes' inputs), with the current lane
     - exit 1: 37 lane pins over 320 ps, worst ``u_lane0/hold4482/A`` at
       497.5 ps; setup +29.6 ps and hold +20.2 ps passed
   * - ``scripts/drc_whole.py --lane-part`` (saved lane windows, 2026-12-21)
     - a saved part 2 read back against the top's GDS in place of the
       lane GDS it was run on; and ``--lane-part-out`` with ``--windows
       0:2``
     - CheckError "was run on another lane GDS"; "runs part 2 alone, over
       every window", ``DRC WHOLE FAIL``, exit 1
   * - ``scripts/top_liberty_check.tcl`` with early models (views check
       of release 1.0.1, 2026-12-23)
     - release 1.0's top models, read as both the late and the early
       model
     - exit 1 at SS, TT and FF with 48 rows each: early clock-to-output
       30.4 ps late at SS, input constraints 47.1 ps off at a 200 ps edge
   * - ``scripts/early_model.tcl``
     - the top's SS model with its load template taken out
     - error "no load index in the late model", exit 1
   * - ``scripts/lane_views.tcl`` input transition limit
     - the lane's SS model with every ``direction : input`` line taken
       out, through the script's post-processing lines in tclsh
     - error "no input pin took the transition limit", exit 1; on the
       third clean build's views the same lines wrote 141 limits (one for
       each input pin but ``clk_mac``)
   * - ``scripts/eco_rerouted.py --released`` (2026-12-23; written for
       the held route, which the make does not use)
     - the top's final DEF of the clean make of a3bb50c, whose ECO route
       moved untouched nets, against release 1.0's, with an empty list of
       released nets
     - "FAIL 84 neighbours routed again that the route did not release",
       exit 1
   * - ``scripts/eco_ndr_spacing.py`` (2026-12-23; a measurement, whose
       failures are inputs it cannot read)
     - release 1.0's lane DEF with every ``+ NONDEFAULTRULE`` taken out;
       then that DEF unchanged with a list of one net that it lacks
     - "FAIL no net with a non-default rule in the DEF", exit 1; "FAIL
       none of the changed nets is routed in the DEF", exit 1
   * - ``tests/lane/run_smoke.sh`` and ``tests/top/run_smoke.sh``
       (2026-12-23)
     - each release's RTL with the other release's setting
       (``ROUND=half_up`` on release 1.0 and ``down`` on 1.1;
       ``REVISION=1`` on 1.0 and ``0`` on 1.1)
     - lane: "FAIL 218 errors", exit 1, on both; top: "ID read: data
       ec00000c, expected ec00010c" and the reverse, exit 1 once the
       test ended with ``$fatal`` (before that it printed FAIL and ended
       with status 0)
   * - ``tests/cases/first_sync_pulse/run.sh`` and
       ``tests/cases/reset_entry/run.sh`` (2026-12-24)
     - release 1.0's RTL, which has neither repair
     - "FIRST SYNC PULSE FAIL: 1003 errors" (no ready after a first pulse
       at ``R`` or ``R + 1``) and "RESET ENTRY FAIL: 270 errors" (a word
       launched at the fifth clk_mac edge, between clk_sym edges), exit 1
   * - ``tests/divider_phase/run.sh`` with ``EARLY_PULSES=1``
       (2026-12-24)
     - release 1.0's RTL
     - "DIVIDER PHASE FAIL: 0 edges out of phase, 273 misplaced clk_sym
       edges, 2 starts not ready", exit 1
   * - ``scripts/eco_cones.py`` (2026-12-24)
     - the top's netlists of release 1.0 and 1.1 with a net root of the
       wrong polarity (``reset_reg/QN=sym_reset``), and with none, on an
       earlier form of the reset repair that ORed ``divider_rst`` into
       ``sym_reset``
     - "FAIL register backup_rate[0]_reg differs in simulation but not in
       the RTL" and "FAIL register u_backup0.cfg_save_reg differs in
       simulation but not in the RTL", exit 1
   * - ``tests/cases/eco_wire_type/run.sh`` (2026-12-24; the comparison
       and iteration count of ``flow/eco/patch.tcl``'s fixed wires)
     - in its own run, one wire destroyed and one grown between fixing and
       unfixing, and a router output without an iteration; then release
       1.0's placed lane (``4_place.odb``), which has no routed net
     - the two wires named and the output refused (the case checks for
       that); on the placed lane "ECO WIRE TYPE FAIL: status 1", exit 1
   * - ``scripts/reset_bounds/run.sh`` (``make eco-reset-bounds``,
       2026-12-24)
     - a missing RTL folder; then the power-up pulse window cut to four
       edges (``RESET_BOUNDS_WINDOW=4``)
     - "RESET BOUNDS FAIL: no /tmp/nowhere/common/ec_divider.sv", exit 1;
       "RESET BOUNDS FAIL: power-up pulses end at edge 4, short of the
       figures", exit 1
   * - ``flow/eco/drc_repair.tcl`` (2026-12-24; not in the make)
     - the routed top of commit 6f3953a's fixed-wire route, whose repair
       route, with the fixed nets' non-default rules still on, rewrote
       wires that the step had fixed
     - "eco drc: the router changed 178 fixed wires: _0004_, ...", exit 1
   * - ``flow/eco/wire_jog.tcl`` (2026-12-24)
     - a copy of the script that moves ``net1714``'s jog to the occupied
       M4 track at y 423.660 um, on a scratch copy of the same route; then
       the check phase (``ECO_JOG_CHECK=1``) on the unmoved route
     - "markers after the move that were not there before or name
       net1714: Short {net:_1073_ net:net1714} ...", exit 1; "net1714's
       jog is not at y 423.756 um", exit 1
   * - ``scripts/eco_wire_dump.tcl`` and ``scripts/eco_jog_png.py``
       (``make eco-jog-picture``, 2026-12-24)
     - a box off the die; a net name that has no shape in the box
     - "eco wire dump: no shape in the box -10 -10 -5 -5 um of ...",
       exit 1; "eco_jog_png: no shape of nothere in the box", exit 1
   * - ``scripts/slack_table.py`` divider log (2026-12-25)
     - release 1.1's divider phase log of the ECO checks with one change
       each: a checked step with one divider out of phase; the
       information-only line removed from the step whose rows are out of
       phase; an information-only line after a step with no row out of
       phase; a line ``edge 61: divider 3 at phase 1, top at 0``
     - exit 1 on each, naming the step or the line
   * - ``scripts/clock_layers.tcl`` (2026-12-25)
     - release 1.1's top final, whose new flop without scan has D as its
       only signal input, with the script before the change that takes a
       cell with a clock pin for a register
     - "note: 1 of 460 traced nets are not marked as clock nets"; the
       script passed and counted the flop's output net as clk_sym wire.
       After the change: 459 nets, no note
