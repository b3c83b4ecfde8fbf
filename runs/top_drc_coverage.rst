Top DRC: how much of the die the deck sees
==========================================

Sign-off's DRC of the top runs the flow's KLayout deck on 10 um windows
cut from the GDS, not on the whole die. The whole run of 2026-12-20 on the
C = 16 top reported::

    note: the deck ran on 284 of the die's 1416 windows; --seed draws others

``signoff help decks`` gives the rule: a die of over 36 windows is checked
on 36 of them or a fifth, whichever is more. We looked for a setting that
widens it. ``patience`` multiplies the tools' time-outs only, ``--release``
keeps the same draw, and ``--seed`` draws another fifth, weighted towards
windows with more wiring, so that repeated seeds overlap. No setting
checks all 1,416 windows. At the rate of that run (284 windows in about 52
minutes with four jobs) the whole die would take about 4.4 hours.

As a stand-in we ran the same deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``,
deep mode, eight threads) on the whole GDS of that top, 86 MB with the
lanes' cells. After 36 minutes it had reached line 160 of the deck's 561,
still in the front-end rules on 13 million flat fin polygons, and it was
stopped to free the cores for the C = 12 build. A whole-die run of the
deck does not fit in a working session on this machine either.

The lane fares no better. Its sign-off run at 12 checked 36 of its 120
windows, and the same deck on the lane's whole GDS (44 MB) had reached
line 186 of 561 after 32 minutes at the lowest priority beside the top's
route, when it was stopped.

So the top's DRC stays open as a matter of the tool's sampling: a pass on
a fifth of the windows is recorded as such and not as a pass of the
block. The grid, the source of the one judged rule at 16 (M6.W.2, 873
markers), was checked in grid-only windows (runs/top_power_grid.rst).
Not run: any DRC of the whole die to its end.

Back-end rules on the whole die (2026-12-21)
---------------------------------------------

The deck's rules on M4 to M9 and V4 to V8 (its lines on those layers,
with its layer setup, deep mode, four threads) were run by hand on the
whole GDS of the ECO'd top at 12: 863 s, and M5.AUX.3 144 times over the
die (68 in the recorded run's fifth). V7.M7.EN.1, which the recorded run
found 37 times, did not show in this run nor in the full deck on a 10 um
clip of the whole layout around one of its markers; its markers lie on
the sign-off windows' lines. The geometry there has no M7 enclosure on
three sides of the V7 end cut either way (runs/top_c12.rst), so the grid
is to be fixed, not the finding argued. The same back-end run on the
floorplan database with the proposed grid fix found no M5.AUX.3. The
lane's whole-die run of the full deck (four threads, deep mode, beside
the top's route) was started again at 23:40 and had reached only line 187
of 561 (past ACTIVE.W.2, which ran single-threaded) after three and a half
hours, when it was stopped.
Not done: a project check built on the back-end run, and any whole-die
run of the front-end rules to its end.

