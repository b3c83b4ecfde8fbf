Whole-die DRC beside sign-off's windows
=======================================

Sign-off's DRC runs the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on 10 um windows cut
from the GDS. It checks 36 windows or a fifth of the die, whichever is
more, drawn for each seed, and judges every rule of the deck except the
48 that stock blocks break too. On the top at 12 that is 242 of 1,210
windows, and on the lane 36 of 120 (runs/top_drc_coverage.rst).

``make drc-whole`` (``scripts/drc_whole.py``) runs the same deck on the
rest of the die, in three parts:

.. list-table::
   :header-rows: 1
   :widths: 8 34 28 30

   * - part
     - layout
     - rules
     - run
   * - 1
     - the whole top GDS
     - the deck's sections M4 to M9 and V4 to V8 (95 rules)
     - one run, deep mode, a thread per job
   * - 2
     - every 10 um window of the lane GDS (120)
     - the full deck (258 rules)
     - flat, a window per job
   * - 3
     - every 10 um window of the top that is not wholly inside a lane
       (570 of 1,210), outside the lanes
     - the full deck
     - flat, a window per job

The script builds both decks from the installed deck at run time and
writes them into the output folder. The back-end deck keeps the deck's
setup and its sections M4 to M9 and V4 to V8, and drops the setup's
derived front-end layers, which no kept line reads. The eight lanes are
one layout, so part 2 checks the lane once. Part 3 first compares the
top's ``ec_lane`` cell with the lane GDS and fails if they differ, and it
takes the lanes' outlines from the top GDS's instances of that cell.

A marker fails the check when sign-off judges its rule. The script lists
the 48 stock rules, read from the sign-off command's ASAP7 deck check,
and the 210 judged ones, and it fails when the deck holds a rule in
neither list. A window that errors or times out fails. A marker that lies
on the line between two windows is counted once. The output folder holds
``summary.txt`` (rule, count, first positions), ``violations.txt`` and
``violations.lyrdb``.

Windows
-------

Each window is written as a flat GDS of every shape that comes within
1 um of it, whole, with pin shapes counted as metal (in part 1 too),
since the lane's M4 pins exist on the pin datatype only. 1 um is the deck's longest spacing
(M8.S.8), so a cut edge cannot put a marker on the window. Tap cells
within 30 um are added too, because ACTIVE.LUP.1 would otherwise mark
every window without a tap of its own. Only markers that touch the window
count.

A top window that reaches into a lane is checked outside the lane only,
with the lane's shapes within 1 um. Part 2 has checked the lane's inside,
and part 1 the metal above it. The top also routes on M2 and M3 up to 1 um
into the lanes' outlines, mostly at their south edges. On the top of
commit 589caea, 752 of the top's own shapes below M4 lie inside the
outlines, all in windows that cross a lane edge. A window that holds
such a shape is checked whole.

Runs on the top of commit 589caea
---------------------------------

The check was run, part by part, on the top GDS of the build recorded at
commit 589caea, whose grid breaks M5.AUX.3, and on the lane GDS of the
second C = 12 lane build (runs/lane_c12.rst). That top's lane cell is the
same as the lane GDS. No run could use more than three jobs, because the
top's router held ten cores.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - run
     - jobs
     - wall
     - judged markers
   * - part 1, whole die
     - 3 threads
     - 891 s
     - M5.AUX.3 144
   * - part 2, 120 lane windows
     - 3
     - 3,309 s
     - none
   * - part 3, 73 of 570 windows
     - 3
     - 1,163 s
     - M5.AUX.3 16

Part 1 ends as it should on this input::

    part 1   M5.AUX.3                    144  (14.208, 114.330), (14.208, 239.322), (14.208, 364.362), (14.208, 489.354) ...
    DRC WHOLE FAIL: 144 markers of 1 judged rules, 1 runs failed

(The one failed run is the run's own coverage line, since a run of one
part is never a pass.) The 144 markers of part 1 are the ones found by
hand before (runs/top_drc_coverage.rst): the ends of the top's M5 straps
on the lanes' north edges (y = 114.33, 239.32, 364.36 and 489.35 um), 36
on each. An earlier run of part 1, before its deck dropped the setup's
front-end layers, took 1,025 s and found the same. Its stock markers were
M4.S.5 1,048, M5.S.5 88, M4.S.3 36, V7.M8.AUX.2 23 and 19 in five other
rules.

Part 2 found no judged marker on the lane, at 80.8 s per window and job
(9,691 s of deck runs in all). Its stock markers were V4.M5.AUX.2 15,786,
V2.M3.AUX.2 7,597, M1.S.2 3,574, LIG.S.4-5 3,434 and 1,527 in nine other
rules.

Part 3 ran on a sample: the 34 windows that hold the 37 V7.M7.EN.1
markers of sign-off's recorded run of that top, and every 14th of the
other 536. It found M5.AUX.3 16 times, each one of part 1's markers,
and no V7.M7.EN.1. At one of those places, (111.212, 510.88) um, the V7
end cut of a stack lies flush with its M7 on three sides, so the
enclosure there is zero. Sign-off's windows mark it, while the deck on the whole layout
(part 1) and on this check's windows does not, as in the hand runs of
runs/top_drc_coverage.rst. The grid is to be fixed all the same. The
sample's windows took 46.2 s each on average, and the 39 evenly spread
ones 40.8 s.

Time at eight jobs
------------------

These times are extrapolated from the runs above, not measured at eight
jobs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - estimate
   * - 1
     - 15 min, taking the 891 s at three threads, since deep mode gains little from more threads
   * - 2
     - 20 min (9,691 s of window runs over eight jobs)
   * - 3
     - 48 min (570 windows at 40.8 s over eight jobs), 55 min at the whole sample's 46.2 s
   * - all
     - about 85 to 92 min, with 2 min of reading and comparing the layouts

We hold this check to about an hour and a half of ``make signoff``, so
no part is narrowed, though a slower run may go past it. Eight windows
at once may each run slower than three did.

The failures of the check itself were also seen: a deck with a rule
renamed to M5.AUX.9 stops it before any run (``the deck has rules that
are neither stock nor judged here: M5.AUX.9``), a missing GDS stops it
likewise, and a lane window given 20 s ends as ``error: window 55 (40,
70) um: timed out after 20 s`` and ``DRC WHOLE FAIL``.

Lane windows ahead of the top
-----------------------------

Since commit cfb9c44 part 2 can run alone as soon as the lane's GDS
exists (``make drc-lane-part``: ``--parts 2 --lane-part-out``), and the
whole run reads the saved part back (``--lane-part``), after checking that
it was run on the same lane GDS and deck (content hashes); a saved part of
another lane GDS fails the run (runs/checks_on_bad_inputs.rst). In the
fourth clean build (commit 34d4021) it ran beside the top's route on four
jobs::

    part 2: 2415 s wall, 78.3 s per window per job
    DRC WHOLE part 2 saved to build/checks/drc_whole_lane/part2.json.tmp: 0 judged markers, 0 runs failed; the whole run judges them

The whole run of that build (parts 1 and 3 on its top at 8 jobs, part 2
read back) ran beside the top's sign-off and passed, with no marker of a
judged rule in any part::

    part 1: whole die, back-end rules, 8 threads, 921 s wall, 921 s of deck runs, ran
    part 2: 120 windows, 4 jobs, saved before this run, 2415 s wall, 9402 s of deck runs, ran
    part 3: 570 windows, 8 jobs, 3310 s wall, 25286 s of deck runs, ran
    DRC WHOLE PASS: 0 markers of 0 judged rules, 0 runs failed

At eight jobs the three parts come to about 90 minutes: 921 s for part
1, 3,310 s for part 3, and about 1,175 s for part 2's 9,402 s of deck runs.
That is at the limit, so nothing was narrowed, but a slower part 3 would
call for it. Part 3 came to 44 s a window a job here, beside the top's
sign-off.

In the clean build of commit 8bae99c (runs/clean_signoff.rst, seventh
attempt), on a faster machine, part 2 again ran beside the top's flow
and the whole run beside the top's sign-off, and it passed::

    part 1: whole die, back-end rules, 8 threads, 525 s wall, 525 s of deck runs, ran
    part 2: 120 windows, 4 jobs, saved before this run, 1077 s wall, 4176 s of deck runs, ran
    part 3: 570 windows, 8 jobs, 1238 s wall, 9450 s of deck runs, ran
    DRC WHOLE PASS: 0 markers of 0 judged rules, 0 runs failed

What is left out
----------------

- The run above judged the top of the second ECO round. The five cells
  that the setup ECO swapped afterwards (runs/clean_signoff.rst) change
  only the cells' masters, not their footprints, and the run on that
  final is recorded in runs/clean_signoff.rst.
- In the lanes' inside, the rules below M4 (and V3.M4.EN.2, V3.M4.AUX.2)
  are checked on the lane alone. A shape of the top's own below M4 inside
  a lane pulls its window into part 3, and none lies in a window wholly
  inside a lane.
- Part 1 runs in deep mode, as the deck is written, while the windows run
  flat, as sign-off's do.
- ACTIVE.LUP.1 is judged per window, with the tap cells within 30 um, not
  over the whole die.
- The SRAMs have no layout in the GDS, so spacing to their pins is not
  checked. Sign-off draws those pins from the abstracts.
- The deck's grid section stays off (``OFFGRID = false``), as in
  sign-off's run.
