Release 1.0
===========

Release 1.0 of Changde-EC is the layout of the clean build of commit
8bae99c at 12 coefficients per cycle: the lane partition ``ec_lane``
hardened once and placed eight times in the top ``ec_top``, with 40 SRAM
macros. Its design is commit 8bae99c, and its records and documents
were completed at commit d24eaad, which changes only records and
documents against 8bae99c. A build of d24eaad is therefore a build of
8bae99c's RTL, constraints and flow. The release is named by these two
commits. A tag ``v1.0`` was set on d24eaad in the working repository, but
tags do not travel with every copy, so no document rests on it.

Release 1.0.1 (runs/release_1.0.1.rst) keeps this layout and corrects
the hand-off views.

Runs
----

Both runs were made on 2026-12-22 in one worktree of commit 8bae99c, with
a build folder that was empty at the start.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - run
     - time (UTC)
     - wall
     - result
   * - ``make -j3 signoff``
     - 18:57:18 to 20:34:38
     - 5,840 s
     - SIGNOFF PASS ``ec_lane`` (28 checks) and ``ec_top`` (29 checks),
       recorded in ``runs/signoff.csv``; every project check passes;
       make status 0
   * - ``make release``, lane
     - 20:42:38 to 20:49:01
     - 383 s
     - SIGNOFF PASS ``ec_lane`` (29 checks, 12 jobs)
   * - ``make release``, top
     - 20:49:01 to 21:02:15
     - 794 s
     - SIGNOFF PASS ``ec_top`` (30 checks, 12 jobs)

The release runs add the comparison with ``runs/signoff.csv`` (``record``,
16 items at the lane and 19 at the top), which passed, and read the same databases as the
whole runs. Both sign-off runs of each level printed no failing item. Not
applicable at both levels: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is
listed) and ``faults`` (no fault is listed); at the lane also ``levels``,
which has no hardened block below it.

The run record with the stage times and the lines of each stage is
runs/clean_signoff.rst (seventh attempt). The make's own log and the
reports are in the build folder, which is not committed.

Figures
-------

Every figure is from the clean build named above: the sign-off reports
(``build/signoff/ec_lane``, ``build/signoff/ec_top``), the project's checks
(``build/checks/logs``) and the stage logs. All timing figures rest on
the SRAMs' typical-only views with a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - target
     - limit
     - measured
   * - cancelled samples per clk_sym cycle, 10G, all lanes
     - at least 24
     - 24
   * - latency, receive word to cancelled word
     - 9 clk_sym cycles
     - 9 at every rate and lane
   * - RTL coverage, lines / branches
     - 90%
     - 100% / 100%
   * - mutants caught, all / control (lane run; top run)
     - 85% / 70%
     - 96.7% / 95%; 96.7% / 90%
   * - cells, lane x 8 + top, taps and fill left out
     - about 206,000
     - 29,719 x 8 + 15,220 = 252,972 (209,911 as sign-off counts,
       without buffers and the clock tree)
   * - SRAM macros
     - 40
     - 40
   * - die area, lane / top
     - 10,538.060 / 118,040.964 um2
     - 10,538.060 / 118,040.963 um2
   * - SLVT share, lane / top
     - 32%
     - 0% / 0%
   * - lane setup WNS, clk_mac / clk_upd / clk_sym (SS)
     - 0
     - +29.6 / +68.4 / +111.4 ps
   * - lane hold WNS, SS / TT / FF (func and shift)
     - 0
     - +23.1 / +15.3 / +7.3 ps
   * - lane insertion, clk_mac / clk_upd / clk_sym
     - 350 / 420 / 420 ps
     - 204.8 / 174.7 / 195.6 ps
   * - lane skew, clk_mac / clk_upd / clk_sym; clk_mac against clk_upd / clk_sym
     - 80 ps; 100 ps
     - 31.7 / 1.0 / 10.7 ps; 10.7 / 20.2 ps
   * - block insertion, clk_mac / clk_upd / clk_sym
     - 595 / 714 / 714 ps
     - 580.7 / 549.5 / 581.3 ps
   * - block skew, clk_mac / clk_upd / clk_sym; clk_mac against clk_sym
     - 100 ps
     - 58.2 / 26.1 / 81.8 ps; 47.5 ps
   * - top setup WNS, clk_mac / clk_sym (SS)
     - 0
     - +91.0 / +395.3 ps
   * - top hold WNS, SS / TT / FF (func and shift)
     - 0
     - +30.5 / +16.9 / +6.0 ps
   * - top slew, worst lane input, SS / TT / FF
     - 0.2 ns
     - 0.187 / 0.165 / 0.153 ns, 0 pins over any limit
   * - clock-pin slew at TT, lane / top
     - 60 ps
     - 44.6 / 49.1 ps
   * - static IR drop, VDD, lane / top / sum
     - 1% / 2% / 3%
     - 0.54% / 1.50% / 2.04%
   * - static IR drop, VSS, lane / top / sum
     - 1% / 2% / 3%
     - 0.50% / 1.39% / 1.89%
   * - power in the workload, lane / block
     -
     - 37.4 mW / 313.2 mW
   * - flat setup, func, SS / TT / FF
     - 0
     - +29.6 / +289.1 / +371.1 ps
   * - flat hold, func, SS / TT / FF
     - 0
     - +20.1 / +15.3 / +6.0 ps
   * - flat setup, shift, SS / TT / FF
     - 0
     - +916.3 / +924.6 / +928.8 ps
   * - flat hold, shift, SS / TT / FF
     - 0
     - +19.8 / +8.6 / +1.3 ps
   * - DRC and LVS, both levels
     - no error beyond a stock block's
     - pass (deck on 36 of 120 lane windows, 242 of 1,210 top windows)
   * - DRC of the whole die (``make drc-whole``)
     - no marker of a judged rule
     - none (parts of 525, 1,077 and 1,238 s)
   * - scan
     - 36 chains shift
     - 36 chains, longest 859
   * - dividers in phase after reset, sync and realignments
     - in phase
     - in phase in the RTL and on the final netlists
   * - channels between lanes
     - at most 12 um
     - 11.862 to 11.922 um
   * - top's timing model against flat timing, SS / FF
     - 10 ps clock-to-output, 1 ps constraints
     - 5.4 / 2.9 ps, 0.0 ps

Hand-off views
--------------

``make -j3 signoff`` wrote the views of both levels (``make views``) into
``build/ec_lane/views`` and ``build/ec_top/views``: GDS, LEF abstract,
Liberty at SS, TT and FF, final netlist, SPEF per corner and SDC per mode.
They are not committed and rebuild from this commit.

What was not run or stays open
------------------------------

- Sign-off's DRC reads a fifth of each die's 10 um windows by the
  command's design (signoff/pending, row ``drc_whole_die_ec_top``). The
  project's ``make drc-whole`` covers the rest and found no marker of a
  judged rule, and the row stays open with its 'tool:' reason.
- The SRAMs have typical views only, so every timing and power figure is
  an estimate.
- No chip-level tool has read the abstracts, the timing models or the
  GDS. The top's TT timing model was not compared with flat timing.
- The divider simulation on the final netlists is zero-delay and
  two-state.
- The routed ECO's new route and its clock-driver sizing did not run in
  this build, since the ECO found only three master swaps to make.
