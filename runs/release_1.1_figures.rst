Release 1.1: clock figures, slack table and the targets' figures
=================================================================

Release 1.1's sign-off runs and ECO checks (runs/eco_repairs.rst) left
its clock figures unmeasured, and the slack table, the README's targets
table and the integration notes still gave release 1.0's. This run
measured them on release 1.1's finals, the make of commit 2a0bcda in the
build folder whose sign-off and release runs are recorded in
runs/eco_repairs.rst: ``build/eco/ec_top/8_final.*`` and the ECO lane's
``8_final.*`` and views. No layout, RTL or constraint changed, and no
stage of the flow: the new make targets run existing checks on those
finals.

Commands, 2026-12-25, on the 15-core machine of the ECO make, some of
them side by side::

   make eco-clock
   make eco-slack-table
   make slvt-lane slvt-top CHECKS=build/eco/checks \
        CHECK_LANE_DB=build/eco/work/build/ec_lane/8_final.odb \
        CHECK_TOP_DB=build/eco/ec_top/8_final.odb
   make eco-scan-shift
   make top-check CHECKS=build/eco/checks \
        CHECK_TOP_DB=build/eco/ec_top/8_final.odb
   RTL_ROOT=build/eco/src/rtl FOUR_STATE_DIR=build/eco/checks/four_state \
        bash tests/four_state/run.sh

``make eco-clock`` runs release 1.0.1's ``make clock-corners`` and ``make
clock-layers`` (runs/clock_corners.rst) on release 1.1's finals: the
clock report of each level at SS, TT and FF, each corner in a session of
its own with that corner's cell views, the lane's view of that corner at
the top and the matching SPEF, the lane first, since the top adds each
lane's own figures of the same corner. The six sessions took 57 s.
``make eco-slack-table`` runs ``make flat-timing`` on release 1.1's
netlists and parasitics and writes ``doc/slack_table.rst`` with the
lane's ECO sign-off report and the ECO's divider phase log.
``make eco-scan-shift`` runs release 1.0's scan shift test on release
1.1's finals (217 s, both levels).

Clock figures
-------------

Every SS check passed, and no TT or FF figure is over its SS target. The
SS figures, which the specification's targets judge, are in the README's
targets table. Arrivals are midway between the early and the late
arrival; a range gives the earliest and the latest register.

.. list-table:: ec_lane, the lane's own tree (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - TT
     - FF
     - target (SS)
   * - clk_mac arrival
     - 173.1 to 204.8
     - 128.6 to 151.5
     - 104.0 to 122.3
     - 350
   * - clk_upd arrival
     - 173.8 to 174.7
     - 128.6 to 129.7
     - 104.6 to 105.7
     - 420
   * - clk_sym arrival
     - 186.3 to 196.6
     - 134.1 to 145.7
     - 105.3 to 117.8
     - 420
   * - clk_mac skew
     - 31.7
     - 22.9
     - 18.4
     - 80
   * - clk_upd skew
     - 1.0
     - 1.1
     - 1.1
     - 80
   * - clk_sym skew
     - 10.3
     - 11.6
     - 12.5
     - 80
   * - clk_mac against clk_upd, worst pair
     - 10.7
     - 8.2
     - 6.5
     - 100
   * - clk_mac against clk_sym, worst pair
     - 21.8
     - 14.8
     - 10.9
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
     - 349.5 to 374.7
     - 267.7 to 287.5
     - 221.1 to 237.6
     -
   * - clk_mac arrival
     - 522.6 to 580.3
     - 396.3 to 444.6
     - 325.1 to 364.7
     - 595
   * - clk_upd arrival (lanes only)
     - 523.3 to 549.4
     - 396.3 to 417.2
     - 325.7 to 343.3
     - 714
   * - clk_sym arrival
     - 499.5 to 581.4
     - 376.9 to 440.0
     - 305.0 to 359.7
     - 714
   * - clk_mac skew
     - 57.7
     - 48.3
     - 39.6
     - 100
   * - clk_upd skew
     - 26.0
     - 20.9
     - 17.6
     - 100
   * - clk_sym skew
     - 81.9
     - 63.1
     - 54.7
     - 100
   * - clk_mac against clk_sym, worst pair
     - 47.5
     - 38.1
     - 30.6
     - 100

The top's worst clk_mac against clk_sym pair is the same at every corner,
``east_sample[253]_reg`` launching into ``lane_rst_n_reg``, as in release
1.0.1. The top counts 5,930 clk_sym sinks, one more than release 1.0.1's
clock report (the new register ``u_startup.reset_held_reg``, which the ECO
hangs on ``reset_reg``'s leaf net), and the lane the same 2,961, 4 and 477.
The same report on release 1.0's finals of this build (``make clock-lane
clock-top`` with a scratch ``CHECKS`` folder, SS only) gave release
1.0.1's SS figures exactly and 5,929 clk_sym sinks at the top.

Against release 1.0.1's figures (runs/clock_corners.rst) no figure moved
by more than 1.6 ps: the lane's clk_sym arrivals rose by 0.3 to 1.4 ps and
its clk_mac against clk_sym skew by 1.6 ps at SS and 1.2 ps at TT (0.3 ps
less at FF); the block's clk_sym skew rose by 0.1 ps at SS, and its
clk_mac skew fell by 0.5, 0.8 and 0.5 ps. The ECO moved and resized no
cell of either level (sign-off's ``frozen`` figures in runs/eco_repairs.rst),
and the top's clock tree gained only the one sink, so the changes come
from the parasitics of the rerouted nets; which wire moved which arrival
was not traced. No figure misses its target, so no repair was made.

The clock report's mean clk_sym arrival over the block (545.9, 411.4 and
335.1 ps at SS, TT and FF) is within 0.1 ps of the top ECO sign-off's
mean arrival at the top's own registers (``clock_arrival_*`` in
``build/signoff/ec_top-round/report.json``, given in doc/integration.rst,
Insertion delay) at each corner, which shows that each session read its
own corner. Those sign-off means of clk_mac, clk_sym and scan_clk, from
which the port budgets count, differ from release 1.0's sign-off run
(``build/signoff/ec_top/report.json``) by at most 0.05 ps at any corner.

Clock wire by layer
-------------------

The first ``make eco-clock`` printed at the top ``note: 1 of 460 traced
nets are not marked as clock nets``. ``scripts/clock_layers.tcl`` took
every cell with one signal input and one signal output for a repeater,
and the new ``reset_held_reg`` is a flop without scan, whose only signal
input is D. The trace therefore went through it to its output net
``eco_round_net_13`` and counted an OR gate's input as a clk_sym sink.
The script now takes a cell with a clock pin for a register, never for a
repeater. Run again on release 1.1's finals (3 s for both levels), it
traces 459 nets at the top, exactly those the tree builder marked, with
2,114 clk_sym sinks; on release 1.0's top final it gives the same 459
nets, 2,113 sinks and 10,061.5 um as the script before the change, and
the lane's figures did not change.

.. list-table:: Routed clock wire of release 1.1, share of each clock's wire (%)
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
     - 28.3
     - 0.4
     - 29.4
     - 27.8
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
     - 19.6
     - 57.1
     - 23.5
     - 20.9
     - 29.8
     - 27.0
   * - M5
     - 17.8
     - 41.8
     - 19.4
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
     - 5,124.0
     - 135.6
     - 851.7
     - 6,111.3
     - 1,580.3
     - 8,482.6

Neither level has clock wire on M1, M8 or M9. All the top's clock wire,
10,062.9 um, lies 17.6% on M2, 22.1% on M3, 27.4% on M4, 28.2% on M5,
2.0% on M6 and 2.7% on M7.

Slack table
-----------

``make eco-slack-table`` (344 s, the two modes of each corner side by
side) found no negative slack in either mode at any corner, and wrote
``doc/slack_table.rst``; the worst slack of each mode, check and corner is
the first table there. The worst function setup (SS) runs inside
``u_lane3``'s output stage, from ``u_output.rx_result[3]_reg`` to
``u_output.result[8]_reg``, and the worst shift hold (FF) from the pin
``cfg_in_data[13]`` to the top's ``data[13]_reg``. No pin of a lane's
first cells is over the slew limit in any mode or corner. These are the
figures of the same flat timing inside ``make eco-checks`` of the ECO
make (runs/eco_repairs.rst), which read the same files.

Its first try stopped without a page: ``scripts/slack_table.py`` demanded
every row of the divider log in one phase, and release 1.1's log (``make
eco-checks``, with ``EARLY_PULSES=1 SHORT_RESETS=1``) holds the resets of
two and three clk_mac edges, which doc/interface.rst (Reset and start-up)
does not cover and the bench reports for information only; after one of
them the top's divider ran out of phase with the lanes' on 3 edges. The
script now reads the rows that the bench prints during a step, and the
step's information-only line, and still fails on a checked step out of
phase and on any line it does not know (runs/checks_on_bad_inputs.rst).
The page says what the information-only step showed. On release 1.0's
divider log, made again for this purpose (``tests/divider_phase`` with
its defaults, into a scratch folder), the script writes the same
sentence as before with its six steps.

Scan shift, SLVT share and floorplan
------------------------------------

- ``make eco-scan-shift``: SCAN SHIFT PASS on the lane's 4 chains and on
  the block's 36, longest 859, with release 1.0's lengths (858 and 859 in
  each lane, 531, 531, 531 and 532 in the top).
- ``make slvt-lane`` and ``make slvt-top`` with release 1.1's finals
  (``CHECKS=build/eco/checks``): 0 SLVT cells of 29,901 in the lane (82.5%
  LVT) and of 15,239 in the top (39.2% LVT).
- ``make top-check`` with the top's final (``CHECK_TOP_DB``): aspect
  1:2.475, 8 lanes in 4 rows and 2 columns, 10 channels of 11.862 to
  11.922 um, 8 SRAMs and 781 ports in place, signals on M2 to M7 with none
  above.
- ``tests/four_state`` on release 1.1's RTL (``RTL_ROOT=build/eco/src/rtl``,
  which the script now takes): FOUR STATE PASS. CI runs it as the step
  ``four_state_round``.

Not run
-------

Shift mode's clock figures were not measured, since the clock report
reads the function SDC only, as in release 1.0.1. The ECO's views hold no
shift constraints, and none were written for release 1.1 (README, Known
weaknesses). Which rerouted wire moved which clock arrival was not
traced.
