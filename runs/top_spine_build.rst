Top build with the mended grid and the clk_sym spine (2026-12-21)
=================================================================

Run: ``make top-final`` from 3_pdn, ten threads for the routes and eight
for the other stages, with the lane views of the final lane (commit
05f8777). It carries three changes against the second ECO build
(runs/top_c12.rst):

* the grid of commits d1452aa and a2cb990: core M8 straps 0.992 um wide,
  a 0.2 um north halo on the lanes for the top's own grid, and the lanes'
  M8 pairs counted from the lanes' M5 pins, so that no stack covers a
  partial overlap (21 pairs a lane; the 22nd VDD strap overlapped the M5
  straps by 0.369 um);
* the clk_sym spine with a tap per strip and row (runs/top_clock_spine.rst);
* a BUFx4 in the ECO beside every lane input over 200 ps at SS. Flat
  timing of the second ECO build found 37 of the lanes' first cells over
  the kit's 320 ps (up to 497.5 ps), which the hierarchical timing of the
  top cannot show, since the lanes' views set no transition limit on
  their inputs.

Grid
----

The back-end rules of the deck (M4 to M9 and V4 to V8, deep mode, four
threads, 570 s) on the floorplan database's GDS found no M5.AUX.3 and no
V7.M7.EN.1. The rules that stock blocks break came out as on the earlier
grid (for example V7.M8.AUX.2 31, M4.S.5 472).

Stages
------

The tree, global route and the first route::

    cts: lane pins 365.5 to 366.7 ps, block skew 85.9 ps
    grt: overflow 0
    grt: top clk_sym registers 513.7 to 590.8 ps
    grt: lane pins 375.2 to 387.6 ps, block skew 93.0 ps
    route: 0 DRC violations
    7_route: 4937 s

Detailed routing needed four optimization iterations and 4,937 s, against
36 iterations and 5,521 s on the earlier grid and tree.

The ECO found the extracted block skew inside its window, so it added no
clock pads (105 on 63 leaves in the second ECO build)::

    eco: block clock arrivals 472.8 to 557.3 ps, skew 84.5 ps, 0 leaves more than 85 ps early
    eco: slow before: 118 lane input pins over 200 ps at SS
    eco: slow: design repair added 161 cells, 336 wires removed, slew 2, capacitance 0 pins over the limits (unrouted nets carry no wire)
    eco: fast before: hold WNS -35.4 ps, 32 endpoints under 0, 91 under the 5 ps margin
    eco: fast: 107 cells added, 93 nets rewired

The fast session added 107 hold cells, against 350 in the second ECO
build.

First ECO, round 1 and a failed round 2
---------------------------------------

The first round's new route took 4,469 s and ended with 0 violations. Its
check sessions found misses, so the second round ran::

    eco: fast after: hold WNS 4.1 ps, 0 endpoints under 0, 5 under the 5 ps margin
    eco: slow after: 8 lane input pins over 200 ps at SS
    eco:   u_lane6/tx_symbol[13] 238.4 ps
    eco: slow after: hold WNS 12.0 ps, 0 endpoints under 0, 0 under the 5 ps margin
    eco: slow after: slew 8, capacitance 0 pins over the limits
    eco: slow after round 1: misses left

The eight slew misses were the inputs of the new lane input buffers (up
to 366 ps, ``eco_lane_input_52_0/A``) and data inputs of the west strip's
registers. The design repair had kept a 15% slew margin on nets up to
those buffers that the new route made about 35% slower than their
estimate. The eight lane pins over 200 ps were pins at 150 to 200 ps
before the route, which the route moved up.

The second round's slow session stopped at once: ``invalid command name
"NULL"``, since it named its first lane buffer as the first round had
(``eco_lane_input_1_0``) and the database refused the name. The second
round had not run in any earlier build, and its skew and hold buffers
carried the same clash, while two loops in the session reused the round's
variable. Fixed in eco.tcl: every new cell carries its round in its name,
the loops have their own variable, a lane input over 150 ps gets its
buffer ahead of each route (200 ps stays the miss), and design repair
keeps a 30% slew margin. top.mk now makes each round a target of its own
(7_eco1.odb, then 7_eco.odb), so a stopped run resumes at the last
finished round.

Two runs started by hand at that point were stopped and recorded
nothing: the top's whole sign-off run and ``make drc-whole``, both of
which found the earlier build's final in build/ec_top (the second one,
through its new dependency on ``top-final``, also started the ECO again).

Second ECO, with the fixed rounds
---------------------------------

``make top-final`` started the ECO again from 7_route.odb. The first
round buffered 191 lane inputs over 150 ps, and design repair with its
30% margin added 211 cells more (402 in all). Its new route took 4,092 s
(0 violations), and its checks again left misses::

    eco: fast after: hold WNS 1.9 ps, 0 endpoints under 0, 13 under the 5 ps margin
    eco: slow after: 1 lane input pins over 200 ps at SS
    eco: slow after: slew 9, capacitance 0 pins over the limits
    eco: block clock arrivals 476.2 to 564.7 ps, skew 88.5 ps, 3 leaves more than 85 ps early

The worst slews were the inputs of the lane buffers on ``test_mode``
(470, 412, 412 and 390 ps at ``eco_lane_input_1_3_0/A`` and the next
ones), all on one net from ``place5288`` (BUFx6f) that runs 257 um up
the vertical channel to six of them. The second round's design repair
left seven of the nine (``slew 7``). The cause is in the constraints
that the repairs read: function mode holds ``test_mode`` at 0 by case
analysis, and only the placement stage frees it for its repair, as every
repair frees ``scan_en``. So from the tree on, no repair buffers the
``test_mode`` net. The lanes' pins on it were at up to 484 ps before the
ECO, and flat timing of the second ECO build showed the lanes'
``test_mode`` buffers at up to 454 ps. Not fixed in this run: the fix is
to free ``test_mode`` in every repair session (cts.tcl, grt.tcl, hold.tcl
and eco.tcl), which takes the top back to its tree.

The second round's route was stopped, since its design repair had
already left seven of the slew misses, and the top was started again from
its tree with the ``test_mode`` fix (commit c336ade). So this build has no
final and no sign-off run. Its grid and tree are the ones to sign off.

With the fix, the tree and global route came out as before (11,038 and
12,033 cells, block skew 85.9 and 93.0 ps, 0 slew misses at global
route), so on placement and global-route estimates the ``test_mode`` net
needed no repair, and the fix acts in the ECO on the extracted top. The
route of this restart was running when the session ended.

Back-end rules on the first round's route (2026-12-21)
------------------------------------------------------

The first ECO round's database of the run before the ``test_mode`` fix
(``7_eco1.odb``, routed, 0 violations) was filled and streamed by hand
in a scratch folder, with the steps of final.tcl and flow/top/stream.py,
and ``scripts/drc_whole.py --parts 1 --jobs 2`` ran the deck's back-end
rules (M4 to M9, V4 to V8) on the whole GDS in 609 s. It found no marker
of a judged rule, so none of M5.AUX.3 or V7.M7.EN.1 on the routed top
with the mended grid. The rules that stock blocks break::

    part 1: not judged (stock): M4.S.3 30, M4.S.4 6, M4.S.5 1138, M5.S.5 104,
      M8.S.6 4, M8.S.8 4, V4.M5.AUX.2 2, V5.M6.AUX.2 1, V7.M8.AUX.2 29

The script reports such a run as a failure, since it covers one part of
three. This is a check of the grid only: the ECO rounds after it change
signal wires, and the database was not the final one.

The restart's route (from the tree with the ``test_mode`` fix) had not
ended when its session ended, and it was not resumed: the clean
``make signoff`` of runs/clean_signoff.rst builds the same commit's
stages from an empty folder.
