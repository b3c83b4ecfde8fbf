Release 1.0.1
=============

Release 1.0.1 is release 1.0's layout with corrected hand-off views. Its
design is commit 8bae99c, as for 1.0, and its view and check scripts are
those of commits 6ea0ce0 (views) and ed060b6 (clock figures). Its records
are completed in the commit that adds this file. No RTL, constraint,
layout or flow stage changed, so a build of this commit rebuilds 1.0's
databases exactly and writes the new views from them.

What changed against 1.0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - top timing models
     - a late and an early model at each of SS, TT and FF
       (``ec_top_SS.lib`` and ``ec_top_SS_early.lib`` and so on). The
       early one carries the early clock-to-output of every output, which
       1.0 did not deliver. Each input's setup and hold is a table over
       the pin's transition at 0 and 200 ps, and each input carries a
       ``max_transition`` of 200 ps.
   * - lane early models
     - ``ec_lane_SS_early.lib`` and so on, which the top's session reads
       with ``read_liberty -min`` so that the top's early ``scan_out``
       arcs are right
   * - views check
     - ``scripts/top_liberty_check.tcl`` compares hold and early
       clock-to-output too, at both input edges and at TT as well as SS
       and FF
   * - clock figures
     - ``make clock-corners`` measures both levels at SS, TT and FF, and
       ``make clock-layers`` the clock wire by layer. Both are in
       ``make checks``.
   * - integration notes
     - how a chip loads the two models, the TT and FF clock figures, the
       clock layers and the lanes' models against flat timing
   * - naming
     - releases are named by their commits in the README and the release
       records, not by a tag

Runs
----

All runs were made on 2026-12-23 on the clean build of commit 8bae99c
(release 1.0's build folder, kept from 2026-12-22), on a 15-core machine.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - run
     - wall
     - result
   * - ``make -j3 views``, first with the new scripts
     - 147 s
     - lane early models 15 to 19 s each, top models 20 to 26 s each,
       views check passes at SS, TT and FF
   * - ``make -j3 views`` after the check's last edit
     - 92 s
     - views check passes at SS, TT and FF (figures below)
   * - ``make -k views-check`` on 1.0's models
     - about 90 s
     - fails at every corner with 48 rows, as it should
   * - ``make clock-corners``, ``make clock-layers``
     - 56 s, 3 s
     - runs/clock_corners.rst
   * - ``make lane-model-check``
     - 851 s
     - passes: the top's own timing through the lanes' models is
       optimistic against flat timing by up to 9.4 ps in hold at FF and
       121 ps in top-to-lane setup, and flat timing passes every class
       (runs/lane_model_check.rst)

Views check, worst differences in ps (model minus flat timing, outputs
at 8 fF, inputs at 0 and 200 ps):

==================== ========= ========= ========= ===========
figure               SS        TT        FF        tolerance
==================== ========= ========= ========= ===========
setup (late)         -0.0      0.0       -0.0      1
hold (early)         -0.0      -0.0      0.0       1
late clk_to_out      -5.4      -3.8      -2.9      10
early clk_to_out     -5.6      -4.0      -3.2      10
==================== ========= ========= ========= ===========

On 1.0's models the same check read the early clock-to-output 30.4, 20.4
and 14.8 ps late at SS, TT and FF, and the input constraints up to 47.1,
41.2 and 32.0 ps off at a 200 ps edge (runs/top_views.rst).

Sign-off
--------

The sign-off command reads neither the top's views nor the lanes' early
models. The lane views that the top's sign-off reads
(``ec_lane_SS.lib``, ``ec_lane_TT.lib``, ``ec_lane_FF.lib``) were not
rewritten and compare byte for byte with release 1.0's. The sign-off and
release runs of 1.0 (runs/release_1.0.rst) therefore stand for 1.0.1 and
were not run again.

What was not run or stays open
------------------------------

- No chip-level tool has read the abstracts, the models or the GDS. The
  SS pair of models was loaded once in sta under a small wrapper, as the
  integration notes describe.
- The early models' slew tables were not compared with flat timing, and
  the views check covers the six listed outputs, the nine listed inputs
  and the scan chain of lane 0.
- The clean make of this commit was not run. The views and clock checks
  ran on release 1.0's kept build folder.
- signoff/pending keeps its one row, ``drc_whole_die_ec_top``, with its
  'tool:' reason.
