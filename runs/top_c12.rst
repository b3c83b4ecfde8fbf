Top at 12 coefficients per cycle: build from an empty folder
============================================================

Run: ``make top-final`` on commit 5f94a32 with the lane views of the
second C = 12 lane build (runs/lane_c12.rst), eight threads up to global
route and ten for detailed routing, 2026-12-20. It carries the reworked
power grid (runs/top_power_grid.rst), the clock tree built to the lanes'
arrival and the shift-mode port arrivals in every repair session
(runs/top_clock_and_repair.rst), and the per-lane transmit symbol copies
kept by synthesis (runs/sizing_c12.rst).

Stages
------

The top synthesized to 6,690 cells and placed with clk_mac at +192.8 ps.
The clock tree met the block skew target on placement estimates, and
global routing then spread the clk_sym leaves::

    cts: lane pins 365.5 to 366.6 ps, block skew 97.1 ps
    grt: overflow 0
    grt: clk_mac WNS 128.1 ps, TNS 0.0 ps, hold 42.7 ps at SS
    grt: top clk_sym registers 516.9 to 687.8 ps
    grt: lane pins 375.2 to 385.9 ps, block skew 170.9 ps

The tree's own report names the late leaves: the west strip's south end
(around x = 7 um, y = 72 to 93 um), fed from one point at (6, 75), at
about 616 ps before padding, against the lanes' registers at about 500 ps.
The padding brings early leaves up to the target but cannot pull these
down, so they set the skew.

Detailed routing ended with 0 violations after 36 iterations and 5,521 s
on ten threads. The first pass left 4,272 violations and the last six, M5
spacing, took 25 iterations. At 16 the same stage took 3,093 s. The new
grid covers 61% of each lane with M8 pairs, and the stacks down to the
lanes' straps take M6 and M7 tracks over the lanes, which is the likely
cause of the longer route (not measured).

Extracted, before the ECO (final reports on the routed database)::

    final: clk_mac WNS 79.8 ps, TNS 0.0 ps, hold 41.9 ps at SS
    final: clk_sym WNS 349.9 ps, TNS 0.0 ps, hold -0.8 ps at SS
    final: over the limits: slew 12, capacitance 0 pins
    final: lane pins 346.1 to 382.7 ps, block skew 114.9 ps
    final: clk_mac hold -3.6 ps at FF
    final: clk_sym hold -5.6 ps at FF

The ECO's slow session repaired slew first and then hold::

    eco: slow before: slew 12, capacitance 0 pins over the limits
    eco: slow: design repair added 32 cells, 38 wires removed, slew 0, capacitance 0 pins over the limits
    eco: fast before: hold WNS -24.6 ps, 39 endpoints under 0, 105 under the 5 ps margin
    eco: fast: 125 cells added, 107 nets rewired

The fast session's figure includes the 20 ps boundary margin and the
shift-mode port arrivals, which the final reports do not.

Sign-off on the routed top before the ECO
------------------------------------------

The ECO's second route takes as long as the first, so the routed
database was taken through the final stage on its own (fill, extraction,
GDS) in a separate folder and given a whole sign-off run with the top's
configuration pointed at it (four jobs, not recorded in
runs/signoff.csv). It shows what the ECO has to repair and what the grid
and tree give at 12::

    PASS  equiv, grid, placement, parasitics, corners, crossings, exceptions, constrained, sdc
    PASS  clocks       13 of 13 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   fail slew/func/SS: 12 pins over; worst place5150/A 0.4029 ns (at most 0.32)
    FAIL  slack        fail hold/func/FF: -0.005602 ns (at least 0), east_sample[197]_reg/QN to east_sample[216]_reg/SI; 8 of 5700 endpoints miss

.. list-table::
   :header-rows: 1

   * - item
     - top at 16 (whole run)
     - top at 12, before its ECO
   * - static IR drop, VDD / VSS
     - 4.42% / 4.73%
     - 1.50% / 1.39%
   * - clock-pin slew at TT
     - 217.6 ps on 2 pins
     - passes (60 ps)
   * - max slew at SS
     - 121 pins over, worst 0.449 ns
     - 12 pins over, worst 0.403 ns
   * - hold in shift at the scan inputs
     - -12.9 ps (SS), -7.2 ps (FF)
     - passes; the worst shift item is the func path below
   * - hold, worst at FF
     - passes in func
     - -5.6 ps, east_sample[197] to east_sample[216] scan input
   * - setup at SS
     - passes
     - passes
   * - LVS
     - passes
     - passes

The clock-pin slew, the scan-input hold and the IR drop are fixed at
their causes. The remaining slew and hold misses are those that the ECO
stage repairs on the extracted layout (12 slew pins to 0, 161 hold
endpoints padded, in the flow's own count). That run's DRC had checked 232
of its 242 windows when it was stopped; its result was not read.

The ECO with the block skew pads (2026-12-21)
---------------------------------------------

The tree's latest clk_sym leaves are the west strip's south end, fed over
a run of about 330 um from the clk_sym root (clkbuf_0_clk_sym at 279.6 ps,
eight BUFx12f repeaters at about 24 ps each, then the leaf). No repair on
the routed top can bring those earlier, so the ECO's slow session now pads
the other end: on the extracted top it takes every clock arrival of the
block (own registers, backup SRAM pins, lane registers as lane pin plus the
view's insertion) and puts BUFx2 stages ahead of each leaf buffer whose
earliest sink lies more than 85 ps below the latest (flow/top/eco.tcl,
commit f95ca00). A trial session on a copy of 7_route.odb and the stage
itself gave::

    eco: block clock arrivals 476.1 to 590.9 ps, skew 114.9 ps, 63 leaves more than 85 ps early
    eco: block clock arrivals 506.7 to 590.9 ps, skew 84.2 ps, 0 leaves more than 85 ps early
    eco: slow: 105 clock pad cells on 63 leaves
    eco: slow before: slew 12, capacitance 0 pins over the limits
    eco: slow: design repair added 32 cells, 38 wires removed, slew 0, capacitance 0 pins over the limits
    eco: fast before: hold WNS -20.0 ps, 159 endpoints under 0, 245 under the 5 ps margin
    eco: fast: 350 cells added, 247 nets rewired
    eco: 819 nets without wires, the top is routed again
    eco: 0 violations after detailed routing
    7_eco_route: 4819 s
    eco: fast after: hold WNS 1.0 ps, 0 endpoints under 0, 21 under the 5 ps margin
    eco: slow after: slew 3, capacitance 0 pins over the limits
    final: clk_mac WNS 120.5 ps, TNS 0.0 ps, hold 41.9 ps at SS
    final: lane pins 345.4 to 382.6 ps, block skew 82.2 ps

The later padded leaves cost hold at the fast corner (350 pads against 125
without the skew pads). A first attempt at routing only the nets that the
ECO had left without wires, keeping the others (global route for all
nets, then detailed_route on the partly routed top, four threads), went
through every tile at the same rate per thread as a full route (10% of
the first pass in 7 min 54 s), and was stopped; the stage keeps the full
second route.

``make clock-top`` and ``make flat-timing`` on that final:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - block skew, clk_sym
     - 100 ps
     - 79.5 ps (114.9 before the skew pads)
   * - insertion, clk_mac / clk_sym
     - 595 / 714 ps
     - 588.1 / 592.0 ps
   * - skew, clk_mac / clk_upd / clk_mac against clk_sym
     - 100 ps
     - 70.2 / 38.1 / 53.4 ps
   * - flat timing, SS setup / SS hold / FF hold
     - 0
     - +29.6 / +20.9 / +1.0 ps (the FF figure at a backup SRAM's write data)

The flat check first failed on 516 drivers without parasitics: at 12
coefficients a cycle the register files' read-data bits 63:48 are unread
(64 pins a lane), and the extraction writes nothing for a net without a
load. The check now leaves out and counts drivers whose net has no load;
with the SPEF of the routed top before its ECO it still fails (1,153
loaded drivers without parasitics, runs/checks_on_bad_inputs.rst).

Whole sign-off run of that final, recorded (eight jobs, 2,901 s)::

    SIGNOFF FAIL ec_top (not signed off): 27 passed; failed: drc; open: electrical
    OPEN  electrical   fail slew/func/SS: 3 pins over; worst load_slew1291/A 0.421 ns (at most 0.32)
                       fail slew/func/TT: 1 pins over; worst load_slew1291/A 0.3316 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  drc          fail rule/M5.AUX.3: 68 of 'M5 may not bend'
                       fail rule/V7.M7.EN.1: 37 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                       note: the deck ran on 242 of the die's 1210 windows
    PASS  clocks, ir, lvs, gatesim, equiv, bench, coverage, mutants, routing, power, grid, placement, macros, levels, goals

The slew misses are one net: a BUFx2 that the ECO's design repair added
(wire8658) drives 48.5 fF of wire, about 195 um to two loads, since the
repair timed the new net with no wire at all. The ECO now runs its design
repair a second time on placement estimates, and a second round of the
whole ECO when the first round's checks find a miss (commit fece305).

Second build of the ECO, from 7_route.odb (commit fece305)::

    eco: slow: design repair added 56 cells, 63 wires removed, slew 0, capacitance 0 pins over the limits
    eco: slow: 172 cells added, 86 nets rewired
    eco: fast: 353 cells added, 249 nets rewired
    7_eco_route: 5479 s
    eco: fast after round 1: clean      (hold WNS 0.7 ps, margin included)
    eco: slow after round 1: clean      (slew 0, capacitance 0)
    eco: round 2 not needed, the first round's checks found no miss
    final: clk_mac WNS 115.8 ps, TNS 0.0 ps, hold 41.9 ps at SS
    final: lane pins 345.5 to 382.5 ps, block skew 84.3 ps
    final: clk_sym hold 1.5 ps at FF

The second pass on estimates added 24 cells to the first pass's 32. On
that final, ``make clock-top`` gives a block clk_sym skew of 84.3 ps and a
clk_mac insertion of 588.0 ps (limit 595), ``make flat-timing`` SS setup
+29.6, SS hold +20.2 and FF hold +1.5 ps, and ``make top-check`` and
``make slvt-top`` pass (0.0% SLVT of 13,447 cells), and ``make
scan-shift-top`` shifts all 36 chains (longest 859).

Whole sign-off run of that final, recorded (ten jobs, 1,978 s for its
DRC)::

    SIGNOFF OPEN ec_top (not signed off): 28 passed; open: drc
    PASS  electrical   13 of 13 items passed (worst slew 0.2999 ns at SS)
    PASS  slack        42 of 42 items passed (setup +115.8 ps at SS, hold +0.7 ps at FF in shift, +1.5 ps in func)
    PASS  clocks       13 of 13 items passed (clock-pin slew 28.7 ps at TT, port skew 55.2 ps at SS)
    PASS  ir           1.4969% VDD, 1.3864% VSS
    OPEN  drc          M5.AUX.3 68, V7.M7.EN.1 37, on 242 of 1210 windows (the grid's, as in the first run)
    PASS  lvs, gatesim, equiv, bench, coverage, mutants, routing, power, grid, placement, macros, levels, goals

The DRC markers come from the top's grid:

- M5.AUX.3: the top's M5 straps in the row channels start 0.096 um above
  the lanes' north edges, where the lanes' M8 straps reach 0.142 um past
  the edge; pdngen puts a stack there whose V5 enclosure overhangs the
  strap's end by 4 nm, and the merged M5 bends.
- V7.M7.EN.1: at the 1.0 um core M8 straps, the V5 and V6 split cuts come
  11 to a stack and the V7 array 12, so the V7 cuts sit half a pitch off
  the V6 pads; the end cuts then have no M7 beyond the array's own 32 nm,
  flush with the cut. The markers lie on the sign-off windows' lines
  (y = 373.45, 383.28, 402.88 um and others, at multiples of 9.828 um);
  the same rules of the flow's deck, run here on the whole die in deep
  mode (below), did not flag them.

A whole-die run of the deck's M4 to M9 and V4 to V8 rules (the lines of
$FLOW_HOME/platforms/asap7/drc/asap7.lydrc on those layers, deep mode, four
threads) took 863 s on the top's final GDS, against hours for
the front-end rules, and found M5.AUX.3 144 times over the whole die.

The grid fix, tried on the floorplan database in a scratch folder and not
yet built: core M8 straps 0.992 um wide, so that V6 and V7 both come 11 to
a stack with V7 cuts on V6 pads (checked in the GDS: both at 372.532 to
373.412 um, M7 reaching 11 nm past the end cut), and a 0.2 um halo on the
lanes' north side for the top's own grid, so that the channel's M5 straps
start at 115.267 um, clear of the lanes' M8. The back-end rules on that
grid's GDS found no M5.AUX.3 (144 on the present grid, same run on its
floorplan database), and no other rule more often than before except
M5.AUX.1 (83,370 against 83,324), which sign-off counts among the rules
that stock blocks break. Committed as d1452aa, not yet built through the
flow. Not mended: where a lane's end M8 strap overlaps the lane's M5
straps by only 0.401 um, the stack gets 5 V7 cuts against 4 V6 cuts; the
recorded run flagged three such stacks (x = 61.0, 65.3, 69.6 um at
y = 363.17 um). Splitting the V7 cuts as well was tried and rejected: the
pads then stand 18 nm apart, and the back-end rules found M7.S.2 253,672
times.

Rebuild with the grid fix, through global route (2026-12-21)
-------------------------------------------------------------

At the end of the session the top was built again from 3_pdn with the
grid of commit d1452aa, through global route, and stopped there for the
session's end::

    cts: lane pins 365.5 to 366.6 ps, block skew 97.1 ps
    grt: overflow 0
    grt: clk_mac WNS 128.2 ps, TNS 0.0 ps, hold 42.7 ps at SS
    grt: lane pins 375.3 to 385.9 ps, block skew 166.6 ps
    grt: over the limits: slew 2, capacitance 0 pins   (after the hold repair)

The figures match the build on the old grid (+128.1 ps, block skew 170.9
ps at global route), so the narrower core M8 straps and the halo change
nothing that placement or global routing sees. Not run: detailed route,
ECO, final and sign-off on this grid.

