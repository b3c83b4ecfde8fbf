Release 1.1: the start-up and reset-entry repairs in the ECO layout
====================================================================

Release 1.1 had two faults in the top's clocking and reset logic, found
in RTL simulation of the rounding ECO. A first ``sync_pulse`` sampled at
clk_mac edge ``R`` or ``R + 1`` reached the dividers and ``pulse_seen``
while they were still in reset, so ``cfg_in_ready`` never rose. On reset
entry the top's divider opened its gate at the fifth clk_mac edge after
``rst_n`` fell, one edge before ``ec_startup`` had registered the reset on
clk_sym, so east and ``cfg_out`` launched a new word or beat between
clk_sym edges. Both repairs are RTL patches in ``eco/`` beside the
rounding patches, and the whole of release 1.1 is laid out again as one
ECO on release 1.0's finals.

Repairs
-------

``sync_start_rtl.patch``: the fourth sync stage feeds a pulse back into
the capture register while ``reset_stage2`` is high and ``reset_stage4``
low, that is, for pulses sampled at ``R`` and ``R + 1``. The pulse comes
round four clk_mac cycles later on the same grid, and the nine dividers
and ``pulse_seen`` take it on one edge. A pulse sampled before ``R``
reaches the fourth stage before ``reset_stage2`` rises and is dropped.
With a first pulse at ``R`` the first clk_sym edge on its grid is
``R + 12``, since the dividers are in reset up to ``R + 5``; the interface
now says so.

``reset_entry_rtl.patch``: the first form ORed ``divider_rst`` into the
reset of the top's clk_sym registers, as the fault's report suggested.
It passed both new tests in RTL, but the ECO's placement-stage timing
read -409 ps at SS: the reset tree of those registers takes about 1 ns
(six placement buffers from ``reset_reg``, 720 ps, then the register's
own logic), and ``divider_rst`` leaves one clk_mac cycle for it. That run
was stopped; it patched the tree of commit 98a1610 with the
``--net-roots`` option of ``scripts/eco_cones.py``, which no make target
uses. So the make keeps the gate closed instead. ``ec_startup`` takes the reset from
the first stage of ``u_clock_pipe`` (``reset_early``), three cycles ahead
of the dividers, on its next clk_sym edge, its registers take it on the
clk_sym edge after that, and a new register, ``reset_held``, then lets
the top's divider into reset. Every path stays a single-cycle path in
the SDC, and release is as before. The lanes' dividers enter reset at
the fifth edge as before, and the top's when its registers have taken the
reset; how late that can be, and how long ``rst_n`` must stay low for all
nine to leave reset in phase, is in :doc:`reset_bounds`.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0's RTL
     - release 1.1's RTL
   * - ``tests/cases/first_sync_pulse``: first pulse at ``R - 1``, ``R``,
       ``R + 1``, ``R + 2``, ``R + 3``, ``R + 16``
     - FAIL, 1003 errors (no ready after pulses at ``R`` and ``R + 1``)
     - PASS (ready at ``R + 1044``, ``1041``, ``1042``, ``1043``,
       ``1044``, none after ``R - 1``)
   * - ``tests/cases/reset_entry``: reset in 10G traffic at each of four
       phases, words, a held read, a read being taken, saves on all
       lanes, every output at every clk_mac edge
     - FAIL, 270 errors (a word launched at the fifth edge)
     - PASS, outputs at reset values at ``G' + 4`` (edges 8, 7, 6, 9)
   * - ``tests/divider_phase`` with ``EARLY_PULSES=1 SHORT_RESETS=1``
     - FAIL (273 misplaced clk_sym edges, 2 starts not ready)
     - PASS; resets of two and three edges (information only) leave the
       top's clk_sym out of phase until the first pulse in some phases

The first version of the divider-phase case for a pulse at ``R``
expected an edge at ``R + 8`` and failed on the repaired RTL. That edge
would end a three-cycle clk_sym cycle after the last reset edge, so the
interface now gives ``R + 12`` for that case and the check follows it.
The phase check skips the entry into reset, where the top's divider now
lags the lanes' by design, and compares from ``R + 5``.

Layout runs
-----------

Both levels are patched on release 1.0's finals of a build of this
session, made from the same sources as every earlier build of 1.0 (its
sign-off runs passed again: ``ec_lane`` 28 checks, ``ec_top`` 29 checks,
with unchanged records). The lane's patch is the rounding patch alone, and
the top's holds the three repairs. ``scripts/eco_cones.py`` now cuts the
top's cones at nets whose values equal those of a net of release 1.0's
netlist in 16,384 random patterns (``--cut-equal``), so the patch reads
the old logic where it can. The sign-off command's ``equiv`` check is the
proof that the layout matches the patched RTL.

The goals were set from each patch before its route (lane: 651 cells and
up to 49 repair buffers, 474 out, 845 nets whose pins changed, 474 of the
removed cells and 45 neighbours; top: the figures of the patch stage
below and 20 neighbours) and were not raised after it.

First top run (commit 98a1610, 2026-12-24, 02:56 to 03:49 UTC, 8
threads): 38 cells and 6 repair buffers in, 30 out, 131 nets to route,
0 violations, 28 of 28 clock nets kept, 93 neighbours moved
(``scripts/eco_rerouted.py``, one of them the clock net
``clk_sym_sram_rep2_out``). ``make eco-checks`` failed on flat hold in
both modes at every corner, worst -61.9 ps at SS and -38.2 ps in shift at
FF, all on one path: ``sync_pulse`` to ``u_clock_pipe.sync_capture_reg/D``.
The patch had connected the new OR gate to the port itself, and the seven
hold buffers that release 1.0's repair had put between the port and the
register went with the old connection. The patch now reads an input port
at the end of such buffers, and the top was patched again (commit
1063390). The first run's flat setup was +15.1 ps at SS, from
``reset_stage4`` to the top divider's clock-gate enable.

Second top run (commit 1063390, 04:10 to 05:01 UTC, 3,018 s at 8
threads): 38 cells and 6 repair buffers in, 23 out (the seven hold
buffers on ``sync_pulse`` stay), 131 nets to route, 0 violations, 28 of 28
clock nets kept, 70 neighbours moved. The lane, patched in the same
make with the same scripts, gave 656 cells in, 474 out and 850 changed
nets, 29 neighbours, 0 violations (581 s). On these finals:

- ``make eco-checks`` passed: the rounding test, ``first_sync_pulse``,
  ``reset_entry``, ``divider_phase`` with ``EARLY_PULSES=1
  SHORT_RESETS=1`` and the divider netlist test with the same cases, the
  changed paths, and flat timing in both modes at SS, TT and FF. Worst
  flat setup +6.5 ps (function, SS, ``u_clock_pipe.reset_stage4_reg`` to
  ``u_clocks.u_sym_gate.u_cell/ENA``), worst hold +0.8 ps (shift, FF,
  ``cfg_in_data[13]`` to ``data[13]_reg/D``, +1.3 ps in release 1.0),
  no slew over a limit. ``scripts/eco_ndr_spacing.py``: 3 pairs of a
  changed net and a clock net under the clock rule's spacing at the top,
  all on M3, where the rule does not apply to the changed nets, and 11 in
  the lane.
- ``ec_lane-round``: SIGNOFF PASS, 29 checks, 656 cells in, 474 out, none
  moved or resized, 1,349 nets rerouted (at most 1,364), setup +17.3 ps
  at SS, hold +5.0 ps at FF.
- ``ec_top-round`` failed ``structure``: the old net ``_3041_`` (the
  inverted top reset) had two drivers, its own inverter and a new one of
  the patch, because ``scripts/eco_cones.py`` had mapped a net that a
  patch gate drives onto an equal old net. Every other check that had
  finished when we stopped the run passed, ``equiv`` among them. The
  script now keeps such a net the patch's own and fails on a patch cell
  that drives a leaf, and the top was patched a third time (commit
  c9b50a9).
- The views check and the lane-model check were started on these finals
  and stopped when the third run began, so neither has a result here.

Third top run (commit 3d97b55, goals committed before its route, 05:31 to
06:29 UTC, 3,407 s at 8 threads): 38 cells and 4 repair buffers in, 23
out, 129 nets to route, 0 violations, 28 of 28 clock nets kept, 78
neighbours moved, two of them clock nets (``clk_sym_sram_rep2_out`` and
``clkbuf_1_0__f_clk_own_mac_out_group1_out``). The lane's patch gave the
same figures and neighbour list as in the second run.

- ``ec_lane-round``: SIGNOFF PASS, 29 checks, with the second run's
  figures (656 in, 474 out, 1,349 nets rerouted against 1,364, setup
  +17.3 ps, hold +5.0 ps), recorded in ``runs/signoff.csv``.
- ``make eco-checks``: every test passed, and flat timing passed every
  figure but one: function setup at SS, -11.5 ps from
  ``u_clock_pipe.reset_stage4_reg/QN`` to
  ``u_clocks.u_sym_gate.u_cell/ENA`` (+6.5 ps in the second run). Worst
  flat hold +1.2 ps (shift, FF), TT setup +248.9 ps, FF setup +336.5 ps.
- ``ec_top-round`` (06:41 to 07:03): SIGNOFF FAIL, 28 checks passed,
  ``slack`` failed on the same path (-11.5 ps), ``goals`` open on
  ``nets_rerouted`` (230 against 172, listed in ``signoff/pending``).

The failing path runs from the reset pipeline's fourth stage through an
old inverter and three patch cells (``eco_round_13`` OR3x1 LVT,
``eco_round_14`` INVx1 RVT, ``eco_round_33`` AO21x2 RVT) to the top
divider's clock-gate enable, and ``eco_round_33`` drives 20 fF of wire
with a 173 ps slew there. The patch's own repair saw it at +40 ps of
margin on placement estimates. The two RVT cells are new, and their LVT
twins share the footprint, so a master swap on the routed database needs
no new route. ``flow/eco/swap.tcl`` (commit 9da6a7d) now runs before the
top's final and swaps every RVT cell of the patch to its LVT twin.

Swap and sign-off (commit 9da6a7d, 07:08 to 07:35 UTC, on the third run's
routed top):

- ``eco swap: 7 cells of the patch swapped to LVT``; the top's final
  report then read clk_mac WNS +25.6 ps at SS.
- ``make eco-checks``: passed. Flat setup +20.5 / +267.6 / +336.5 ps at SS
  / TT / FF in function (+25.6 ps on the clock-gate path), flat hold
  +17.9 / +11.5 / +5.8 ps in function and +17.9 / +8.8 / +1.2 ps in
  shift, no slew over a limit.
- ``ec_top-round``: SIGNOFF OPEN, 29 checks passed, ``goals`` open on
  ``nets_rerouted`` (230 against 172) and every other goal met (42 cells
  in, 23 out, none moved or resized), setup +25.6 ps at SS, hold +5.9 ps
  at FF, ``frozen`` passing with the one excepted clock sink.

Routes with fixed neighbours (2026-12-24, not used)
---------------------------------------------------

To bring the top's neighbours moved down to the goal's 20, the other
nets' wires were given the type FIXED for the detailed route
(``flow/eco/wire_type.tcl``; ``ECO_FIXED_WIRES`` in
``flow/eco/patch.tcl``), since the router keeps fixed wires and routes
the new ones round them. The make did not set it after these routes,
and release 1.1's top stayed the third run's with the swap of 9da6a7d
until the fifth run below.

- Run of commit 60183f7 (8 threads, 07:54 to 10:12 UTC): 16,231 wires
  fixed. Violations by iteration 1,638, 193, 99, 66, 48, 39, 39, 17, then
  17 to 11 by the sixteenth and 0 only in the 23rd. The router's source
  (``FlexDR_init.cpp``, near-marker rip-up) clears wires near a marker
  without asking whether the net is fixed, from iteration 23 on, and the
  write-back keeps fixed wires as they were, so such a database may hold
  violations that the router no longer sees. The script's guard then
  counted only "optimization" iterations and let it pass; it now counts
  every kind ("guides tiles", "stubborn tiles"). The step then stopped on
  a Tcl error, because ``patch.tcl`` was edited while openroad read it,
  and wrote no database.
- Scratch run with the scripts of the next commit and
  ``ECO_FIXED_FIRST_ITERATIONS=8`` (8 threads, 09:35 UTC on): the first
  route ended with the same 17 violations, which named 8 fixed nets
  (``_0055_``, ``_1170_``, ``_3472_``, ``_3505_``, ``_4377_``, ``_4742_``,
  ``_4764_``, ``net11443``); they were released and the full route run
  again. That route stopped after iteration 6 with 29 violations: the
  router kept the first call's limit of eight iterations. The step failed
  on its violation count, as it should.
- Not tried: a second route with the limit set back
  (``-droute_end_iter`` given explicitly), and releasing more nets.

The scratch run's database and reports were read again on 2026-12-24
(later session), against the finals of 9da6a7d:

- The first route's 17 violations lie at four spots, three of them on
  the pins of a new cell set between old ones in a full row
  (``eco_round_22`` at x = 110.43 um, y = 395.82 um, ``eco_round_27`` at
  110.92, 414.99 and ``eco_round_4`` at 115.40, 501.93; shorts and
  end-of-line spacing on M2 and M3), and one an M5 spacing 0.5 um from
  ``eco_round_34``. The patch places each new cell at the mean of the
  cells it connects to, and there the M2 and M3 tracks over it are taken
  by other nets; with their wires fixed the new pins have no access.
- In the failed database the eight released nets have no wire at all,
  and the second route's 29 violations are shorts between them or the
  changed nets and further fixed nets at the same spots.
- 332 other nets have wire over the new cells (680 within 0.3 um of
  them), so releasing by area frees many nets that the router's rip-up
  in those tiles may move.
- The 78 neighbours that the route of 3d97b55 moved changed only within
  x = 93 to 126 um and y = 375 to 503 um, the strip of the patch's cells
  (72 of them within x = 102 to 116 um), not along the changed nets'
  longer routes.

- ``tests/cases/eco_wire_type`` (in ``make eco-checks``) passes on
  release 1.0's top: 16,341 wires round-trip to the same encoding, and a
  destroyed and a grown wire are named.

So the moves come from pin access of new cells placed in full rows; the
fourth run below places them where the tracks over them are freer.

In the same session the lane's patch ran again with these scripts (no
fixed wires in the lane), and its final DEF and netlist were byte-equal
to the earlier ones. ``make eco-views-check`` ran on the finals of
9da6a7d and passed every figure at SS, TT and FF (07:45 to 07:48 UTC).
The lane-model check was started and stopped, and has no result.

Make again at commit 3198f4e (2026-12-24, later session)
--------------------------------------------------------

``make -j2 eco-lane eco-top`` at 3198f4e (15:40 to 16:43 UTC, 8 threads
a route) patched both levels again on the same build's finals of release
1.0. The final DEF and netlist of both levels and the top's SPEF (its
date line aside) are byte-equal to the finals of 9da6a7d, so the make
reproduces release 1.1. On them:

- ``ec_lane-round``: SIGNOFF PASS, 29 checks, records unchanged (13 min
  at 4 jobs); ``ec_top-round``: SIGNOFF OPEN, 29 checks passed, open on
  ``nets_rerouted`` (230 against 172), records unchanged (22 min at 8
  jobs).
- ``make eco-checks``: passed with the figures of 9da6a7d above.
- ``make eco-views-check``: passed, 12 figures.
- ``make eco-lane-model-check``: passed, 40 figures; worst flat hold at a
  lane pin +13.5 ps (lane to top, FF), largest model optimism 120.9 ps
  (top to lane setup, SS, against 130).
- ``make release-eco``: ``ec_lane-round`` SIGNOFF PASS, 30 checks;
  ``ec_top-round`` SIGNOFF FAIL on ``goals`` alone, since a release run
  does not take the pending row.
- The sign-off's DRC of ``ec_top-round`` alone (15:30 to 15:57 UTC, 4
  jobs) passed and noted again that the deck ran on 242 of 1,210 windows,
  so the 'tool:' row stays.

Fourth top run: new cells under free tracks (2026-12-24)
-------------------------------------------------------

``flow/eco/access_place.tcl`` moves each new cell, the most covered
first, to the free stretch of a row within 3 um where other nets' M2 and
M3 wires cover the least of it, and only where the cover drops by a
tenth; every other net's wire is FIXED for the route, which now stops at
the router's 23rd iteration (``ECO_ACCESS_RADIUS=3``,
``ECO_FIXED_WIRES=1``). Run in a scratch folder with the code of commit
6f3953a (its comments then older) and the make's other settings, 8
threads, 16:08 to 17:39 UTC:

- 37 new cells moved 0.5 to 3.0 um, their cover down from 0.12 to 0.65
  to 0.00 to 0.34 of their box; no other cell moved.
- Violations by iteration 1,300, 109, 71, 4, 3, 3, 0: clean at the sixth,
  and all 16,231 fixed wires came back as they were.
- On its finals (swap, final): 129 nets rerouted, 23 removed and no
  neighbour moved, so 152 against the goal of 172; final report clk_mac
  setup +59.2 ps at SS (+25.6 ps in 9da6a7d), hold +5.5 ps at FF.

That route was taken into the build (commit 6f3953a set both options in
the make). ``make -j2 eco-lane eco-top`` then gave the lane's finals
byte-equal to 9da6a7d's and the top's to the scratch run's.
``make eco-checks`` passed (flat setup +20.5 / +274.0 / +333.1 ps at SS /
TT / FF, flat hold in shift at FF +1.2 ps), and so did the views and
lane-model checks, but ``ec_top-round`` (17:18 UTC on, 18 minutes) ended
SIGNOFF FAIL: ``goals`` met ``nets_rerouted`` (and asked for the pending
row to go), while ``routing`` and ``drc`` each found one M3 corner
spacing (M3.S.6, 20 nm) between the changed net ``divider_rst`` and the
fixed neighbour ``net1714`` at x = 108.171 um, y = 423.729 um. The router
had not seen it: it does not check that rule between a new wire and a
fixed one.

``flow/eco/drc_repair.tcl`` was written for that (19:12 to 19:55 UTC, in
a scratch copy of the routed top): the router's checker over the patch's
area with every wire ROUTED found 50 markers, two nets of them on a
changed net (``divider_rst`` and ``net1714``); every other wire FIXED,
the repair route went from 31 violations to 0 in two iterations, but 178
of the fixed wires came back with another encoding (the changed nets,
which carry the clock-spacing rule, among them), and the step failed, as
it should. There was no time in the session to find whether only the
encoding or the wires changed, so the make sets neither option, runs no
repair, and release 1.1's top stays the third run's with the swap of
9da6a7d (the build's top was put back to those finals). The scripts stayed
in the tree, and the fifth run below takes this route up again.

Fifth top run: the fourth run's route with one jog moved (2026-12-24, later session)
-------------------------------------------------------------------------------------

``flow/eco/drc_repair.tcl`` was first changed to take the fixed nets'
non-default rules off for its route, as the patch's route does (with a
rule on, the router routes such a net again wherever it lies). On a
scratch copy of the fourth run's routed top (20:46 to 21:40 UTC, 8
threads) its check found the same 50 markers and the same two nets, and
its route stood at 31 violations after iterations 0, 1 and 2; it was
stopped in the third. Its report is written only at the end, so those
violations were not read. The make does not run the step.

The one marker was read from the database instead. ``net1714`` rises on
M3 at x = 108.153 um to an M3 to M4 via at y = 423.708 um, whose M3
landing ends at (108.162, 423.725) um; ``divider_rst`` leaves its pin
through a via stack at (108.189, 423.747) um, whose M3 landing starts at
(108.180, 423.733) um: 18 nm apart in x and 8 nm in y, 19.7 nm corner to
corner against the rule's 20. The M4 track below the jog (y = 423.660
um) is taken by ``_1073_``; the track above (y = 423.756 um) holds no
M4 shape from x = 107.9 to 109.5 um, and ``net1714``'s M3 at
x = 109.305 um already spans y = 423.666 to 423.954 um.

``flow/eco/wire_jog.tcl`` moves the jog to that track: both vias go with
it and the M3 at x = 108.153 um grows by 48 nm, so that it runs beside
``divider_rst``'s at the layer's spacing of 18 nm. The router's checker
runs on the 4 by 3 um around it before the move and, in a session of its
own (it reads the design once a session), after it. On the scratch copy:
one marker before (that corner spacing) and none after. A copy of the
script that moves the jog to the taken track instead failed on a short
with ``_1073_`` (runs/checks_on_bad_inputs.rst). ``runs/eco_top_jog.png``
(``make eco-jog-picture``) shows the route and the moved jog.

Scratch finals of the moved route (swap, final): 130 nets routed again,
129 of the ECO and one neighbour (``net1714``), 23 removed, so 153 against
the goal of 172; final report clk_mac setup +59.1 ps at SS, hold +5.5 ps
at FF. ``ec_top-round`` on them, in a scratch worktree whose build held
them and the ECO lane's views (21:49 to 22:36 UTC, 4 jobs): ``routing``
and ``drc`` passed, ``goals`` met ``nets_rerouted`` with 153 and asked for
the pending row to go. ``levels`` failed, since that folder held no run
of the lane's configuration, and ``record`` on power (13.8 mW against
313.4 recorded; the lanes' share did not come in without that run) and
on setup, which moved from +25.6 to +59.1 ps; the make's sign-off run
below records the new figures.

The make at commit 2a0bcda (``make eco-lane eco-top``, 21:45 to 23:50
UTC, 7,536 s, 8 threads a route) patched both levels again on the same
build's finals of release 1.0: the lane in 576 s, with finals byte-equal
to those of 9da6a7d, and the top in 6,572 s, with the fourth run's
violations by iteration (1,300, 109, 71, 4, 3, 3, 0), all 16,231 fixed
wires back as they were and a routed database byte-equal to the scratch
run's. ``flow/eco/wire_jog.tcl`` moved the jog (7 s) and its check found
the one marker gone and none new (7 s). The top's final DEF, netlist and
SPEF (its date line aside) equal the scratch finals above. On them:

- ``ec_lane-round``: SIGNOFF PASS, 29 checks, records unchanged (16 min at
  4 jobs, beside the top's route).
- ``ec_top-round``: SIGNOFF PASS, 30 checks (24 min at 6 jobs), recorded:
  ``nets_rerouted`` 153 against 172, setup +59.1 ps at SS (was +25.6),
  hold +5.5 ps at FF (was +5.9), wire 410,163 um. The pending row on
  ``nets_rerouted`` is removed.
- ``make eco-checks``: passed. Flat setup +20.5 / +274.0 / +333.1 ps at SS
  / TT / FF, flat hold in shift +17.9 / +8.1 / +1.2 ps; the changed top
  paths at SS read +59.1 ps into the top divider's clock-gate enable.
  ``scripts/eco_rerouted.py``: lane 850 of the ECO and 29 neighbours, top
  129 and one (``net1714``). ``scripts/eco_ndr_spacing.py``: 2 pairs of a
  changed net and a clock net under the clock rule's spacing at the top,
  both on M3 (18 nm to ``clknet_0_clk_own_mac_out``), where the rule does
  not apply to the changed nets, and 11 in the lane.
- ``make eco-views-check``: passed, 12 figures.
- ``make eco-lane-model-check``: passed, 40 figures; worst flat hold at a
  lane pin +13.7 ps (lane to top, FF), largest model optimism 120.9 ps
  (top to lane setup, SS, against 130).

- ``make release-eco`` (6 jobs, 00:21 to 00:53 UTC on 2026-12-25, beside
  the whole-die DRC): ``ec_lane-round`` SIGNOFF PASS, 30 checks;
  ``ec_top-round`` SIGNOFF PASS, 31 checks.
- ``make eco-drc-whole`` (release 1.0's check on 1.1's GDS of both
  levels): DRC WHOLE PASS, no marker of a judged rule; part 1 (back-end
  rules on the whole top) 368 s at 8 threads, part 2 (the lane's 120
  windows) 1,180 s at 4 jobs, part 3 (the top's 570 windows outside its
  lanes) 1,036 s at 8 jobs.


Figures
-------

From the sign-off runs on the make of commit 2a0bcda.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - lane
     - top
   * - cells added
     - 700 / 42
     - 656
     - 42
   * - cells removed
     - 474 / 23
     - 474
     - 23
   * - nets rerouted
     - 1,364 / 172
     - 1,349
     - 153
   * - neighbours moved (``scripts/eco_rerouted.py``)
     - 45 / 20 in the goals
     - 29
     - 1
   * - setup at SS, sign-off
     - 0
     - +17.3 ps
     - +59.1 ps
   * - hold at FF, sign-off
     - 0
     - +5.0 ps
     - +5.5 ps

Release 1.1's clock figures, slack table, scan shift and SLVT share
were measured on the same finals afterwards (runs/release_1.1_figures.rst).
Release 1.0's project checks, whole-die DRC and views were not run again
on this build; its sign-off runs were, in an earlier session.
