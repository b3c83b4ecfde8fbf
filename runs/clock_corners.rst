Clock figures at every corner, and clock wire by layer
=======================================================

The clock report (``scripts/clock_report.tcl``) gives the latest and
earliest clock arrival of each clock from the ``clk_mac`` port, the skew
per domain, and the skew between clk_mac and each divided clock where they
exchange data. Until this run it timed the slow corner only. It now takes a
``CORNER`` setting (SS when unset) and reads that corner's cell views, at
the top that corner's lane view, and the matching SPEF (the lane's
``8_final_slow``, ``_typical`` or ``_fast``, the top's one ``8_final.spef``).
Every corner runs in an openroad session of its own, because a generated
clock's latency mixes the corners when several are loaded. The targets are
the specification's and are set at SS, so only SS is judged. At TT and FF
the script prints ``report:`` lines with the SS target beside each figure
and marks a figure over it as ``over``, but it does not fail on it. A
missing file, view or figure still fails at every corner.

We ran it on the release 1.0 build (the clean build of 8bae99c) on
2026-12-23 as the clock-corners run::

   make clock-corners
   make clock-layers
   make clock-layers CHECK_TOP_DB=build/ec_top/5_cts.odb
   make clock-layers CHECK_LANE_DB=build/ec_lane/4_place.odb

``make clock-corners`` runs the lane and then the top at each corner, since
the top adds each lane's own latency from the lane's figures of the same
corner. SS and TT run side by side at four threads each, then FF. The six
sessions took 56 s. After the last edits to the two scripts we ran the same
commands again (69 s, on a busier machine) and got the same lines. Alone,
``make clock-lane`` took 18 s and ``make clock-top`` 11 s, and ``make
clock-layers`` took 3 s for both levels. The SS figure files
(``build/checks/clock/ec_lane.txt`` and ``ec_top.txt``) came out byte for
byte as those of the clean build, and the TT and FF figures went to
``ec_lane_TT.txt``, ``ec_top_FF.txt`` and so on.

Figures
-------

Arrivals are taken midway between the early and late arrival, which is the
corner's own figure without the 5% derate. A range gives the earliest and
latest register.

.. list-table:: ec_lane, the lane's own tree (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - TT
     - FF
     - target (SS)
   * - clk_mac arrival
     - 173.0 to 204.8
     - 128.1 to 151.5
     - 103.8 to 122.3
     - 350
   * - clk_upd arrival
     - 173.8 to 174.7
     - 128.6 to 129.7
     - 104.6 to 105.7
     - 420
   * - clk_sym arrival
     - 184.9 to 195.6
     - 133.1 to 145.1
     - 104.5 to 117.5
     - 420
   * - clk_mac skew
     - 31.7
     - 23.3
     - 18.6
     - 80
   * - clk_upd skew
     - 1.0
     - 1.1
     - 1.1
     - 80
   * - clk_sym skew
     - 10.7
     - 12.0
     - 12.9
     - 80
   * - clk_mac against clk_upd, worst pair
     - 10.7
     - 8.2
     - 6.5
     - 100
   * - clk_mac against clk_sym, worst pair
     - 20.2
     - 13.6
     - 11.2
     - 100

.. list-table:: ec_top, lane registers through each lane's figures (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - TT
     - FF
     - target (SS)
   * - clk_mac at the lanes' clock pins
     - 349.6 to 374.8
     - 267.7 to 287.6
     - 221.1 to 237.7
     -
   * - clk_mac arrival
     - 522.6 to 580.7
     - 395.8 to 444.9
     - 324.9 to 365.0
     - 595
   * - clk_upd arrival (lanes only)
     - 523.4 to 549.5
     - 396.3 to 417.3
     - 325.7 to 343.4
     - 714
   * - clk_sym arrival
     - 499.5 to 581.3
     - 376.9 to 439.9
     - 305.0 to 359.7
     - 714
   * - clk_mac skew
     - 58.2
     - 49.1
     - 40.1
     - 100
   * - clk_upd skew
     - 26.1
     - 21.0
     - 17.7
     - 100
   * - clk_sym skew
     - 81.8
     - 63.1
     - 54.7
     - 100
   * - clk_mac against clk_sym, worst pair
     - 47.5
     - 38.1
     - 30.6
     - 100

Every SS check passed, as on the clean build, and no TT or FF figure is over
its SS target. The session lines read, for example::

   report: ok   TT clock_ec_top_insertion_clk_mac_ps       444.9 ps (595 at SS)
   report: ok   FF clock_ec_top_skew_clk_sym_ps             54.7 ps (100 at SS)
   report: build/ec_top/8_final.odb is within the SS clock targets at FF

The latest arrivals fall by about a quarter at TT and by 37 to 40% at FF. As a
check that each session read its own corner, the top's mean clk_sym arrival
(411.4 ps at TT, 335.1 ps at FF) matches the sign-off run's mean at the
top's own registers. The one figure that grows towards FF is the lane's
clk_sym skew (10.7, 12.0 and 12.9 ps). Its earliest and latest registers
are the same at SS and FF (``load_index_q[0]_reg`` and
``tx_symbol_q[2]_reg``). The latest one hangs on ``clkbuf_leaf_0_clk_sym``,
whose delay is mostly its load and wire and drops only from 47.8 to 33.2
ps, while the earliest one's leaf drops from 36.1 to 21.1 ps. It stays far
below the 80 ps target.

Clock wire by layer
-------------------

``scripts/clock_layers.tcl`` reads a routed database alone. It finds the
clock nets by tracing from the ``clk_mac`` port through repeaters and clock
gates to the register, macro and lane pins. The divider gates that the SDC
names (``u_clocks.u_upd_gate`` and ``u_sym_gate``) start clk_upd and
clk_sym. The trace must also reach every net that the tree builder marked
as a clock net. It reached exactly those nets (473 in the lane, 459 at the
top) and the clock report's sink counts (2,961, 4 and 477 in the lane). A
segment counts with its centre line. The top has no clk_upd net, since its
clk_upd gate had no load and was removed in synthesis.

.. list-table:: Routed clock wire, share of each clock's wire (%)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - layer
     - lane clk_mac
     - lane clk_upd
     - lane clk_sym
     - lane, all
     - top clk_mac
     - top clk_sym
   * - M2
     - 28.4
     - 0.4
     - 29.4
     - 27.9
     - 1.3
     - 20.6
   * - M3
     - 34.4
     - 0.7
     - 27.6
     - 32.7
     - 3.4
     - 25.6
   * - M4
     - 19.5
     - 57.1
     - 23.5
     - 20.9
     - 29.8
     - 27.0
   * - M5
     - 17.8
     - 41.8
     - 19.5
     - 18.5
     - 44.0
     - 25.2
   * - M6
     - 0
     - 0
     - 0
     - 0
     - 7.7
     - 1.0
   * - M7
     - 0
     - 0
     - 0
     - 0
     - 13.9
     - 0.7
   * - total (um)
     - 5,123.7
     - 135.6
     - 851.2
     - 6,110.5
     - 1,580.3
     - 8,481.2

Neither level has clock wire on M1, M8 or M9. All the top's clock wire,
10,061.5 um, lies 17.6% on M2, 22.1% on M3, 27.4% on M4, 28.2% on M5, 2.0%
on M6 and 2.7% on M7. The top's figures leave out the wire inside the eight
lanes. In a scratch session we also summed the router's own
``report_wire_length`` over the same nets. It gives 6,136.8 and 10,081.3
um (0.4% and 0.2% more, mostly on M2) and the same shares to within 0.1
point.

On bad inputs the script fails as it should, each in about a second::

   check: FAIL clock_layers 435 of 435 clock nets in build/ec_top/5_cts.odb have no routed wire, first clk_mac
   check: FAIL clock_layers 3 of 3 clock nets in build/ec_lane/4_place.odb have no routed wire, first clk_mac

The script exited with 1 in both, and make stopped with an error.

Not run
-------

Shift mode was not measured, since the report reads the function SDC
only. The SRAM views are typical at every corner, so the clock pins of
the macros carry typical loads at SS and FF as well. The top's figures
rest on the lane's timing view of each corner and the lane's own
figures, not on a flat analysis of both levels. The case of a database
without any clock net was not tried, because no database of the build has
one.
