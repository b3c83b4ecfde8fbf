# Changde-EC

Changde-EC is the echo and NEXT canceller of a dual-port NBASE-T
(2.5/5/10GBASE-T) PHY, implemented in ASAP7 at 1.067 GHz. Each of the
eight pairs has a lane that subtracts from its receive samples an estimate
made from the transmit symbols of all four pairs of its port. The estimate
is a polyphase FIR of 48, 96 or 192 taps (10G, 5G, 2.5G) whose
coefficients adapt by sign-sign LMS. The lane reads 12 coefficients per
clk_mac cycle (`COEFS_PER_CYCLE`, in `rtl/common/ec_size_pkg.sv`; the RTL
also works at 16). The lane partition `ec_lane` is
hardened once and placed eight times in the top `ec_top`, with 40 SRAM
macros in all. The RTL is SystemVerilog, and the flow is our own Yosys and
OpenROAD Tcl, one script per stage, driven by make.

![ec_top routed](runs/ec_top_final.png) ![ec_lane routed](runs/ec_lane_final.png)

The block (left, 218.4 x 540.5 um) holds the eight lanes in four rows of
two, with the input stage in the west strip, the output stage in the east
strip and the backup SRAMs and configuration in the north strip. The lane
(right, 93.2 x 113.1 um) is drawn cell by cell in the
colour of its RTL unit, with the symbol history in the north-west, the
products and adder trees in the middle, the LMS update beside the SRAM
pins and the output stage on the east edge. Registers take their unit
from the RTL hierarchy by name and logic takes the unit that holds it
between its nearest registers, while the clock tree, repair buffers, taps
and fill are drawn in greys.

**Status: release 1.1, signed off at both levels.** Release 1.1 is an
ECO of release 1.0's routed layout. The make of commit 2a0bcda
(2026-12-24) laid it out on release 1.0's finals, and on its finals the
sign-off command gave **SIGNOFF PASS** for `ec_lane-round` (29 checks)
and `ec_top-round` (30 checks), in both modes, and again in its release
run (`make release-eco`, 30 and 31 checks). Every project check of
release 1.1 passes: the ECO's own checks (`make eco-checks`), the
whole-die DRC (`make eco-drc-whole`), the views and lane-model checks,
and the clock figures, slack table, scan shift and SLVT share measured
on the same finals on 2026-12-25 (runs/eco_repairs.rst,
runs/release_1.1_figures.rst). The targets table below gives release
1.1's figures.

| release | design commit | records | what changed |
|---|---|---|---|
| 1.0 | 8bae99c | d24eaad | first sign-off of both levels from one clean `make -j3 signoff` ([runs/clean_signoff.rst](runs/clean_signoff.rst), [runs/release_1.0.rst](runs/release_1.0.rst)) |
| 1.0.1 | 8bae99c, with the view and check scripts of 6ea0ce0 and ed060b6 | the commit that adds runs/release_1.0.1.rst | late and early top models with input tables, views check at three corners, clock figures at every corner ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)) |
| 1.1 | ECO of 8bae99c's layout with the patches and scripts of 2a0bcda | 45b1978, d581203, 0041339 | estimate rounded half up, ID revision 0x01, a first sync pulse at `R` or `R + 1` taken, outputs held to clk_sym edges on reset entry ([runs/eco_repairs.rst](runs/eco_repairs.rst), [runs/release_1.1_figures.rst](runs/release_1.1_figures.rst)) |

Release 1.1 rounds the lane's estimate half up and reads revision 0x01
in the ID register. A first `sync_pulse` sampled at the release edge `R`
or at `R + 1` counts for all nine dividers, and on reset entry the
outputs change only at the block's clk_sym edges. When the outputs reach
their reset values, and how long `rst_n` must stay low, are given in
doc/interface.rst (Ports; Reset and start-up). All three changes are RTL
patches in `eco/`, laid out as one ECO on release 1.0's routed finals
(`make eco`): the lane takes the rounding patch, the top the rest.

The ECO's goals were set from each patch before its route and are not
raised after it; the targets table gives what the ECO changed against
them. The make routes the top's patch with every other net's wire fixed
and the new cells under free M2 and M3 tracks, and then moves one
neighbour's M4 jog one track up (`flow/eco/wire_jog.tcl`), since the
router does not check M3 corner spacing to a fixed wire and left one
such pair between the changed net `divider_rst` and `net1714`. The
changed nets keep the clock rule's spacing on M4 and above, and the
make's step `flow/eco/swap.tcl` gives the patch's seven RVT cells their
LVT twins (same footprint, no new route) before the top's final; the
runs that called for both are in runs/eco_repairs.rst. The new tests
`tests/cases/first_sync_pulse` and `tests/cases/reset_entry` fail on
release 1.0 and pass on 1.1.

The details, the earlier top runs and what was not run are in
[runs/eco_repairs.rst](runs/eco_repairs.rst). The earlier rounding-only
ECO ran at commit ad5efca ([runs/eco_round.rst](runs/eco_round.rst)).
The `--net-roots` option of `scripts/eco_cones.py` is used by no make
target; it runs on the tree of commit 98a1610 (runs/eco_repairs.rst).
`flow/eco/drc_repair.tcl` and the option `ECO_FIXED_FIRST_ITERATIONS` of
`flow/eco/patch.tcl` are used by no make target either; both run at
commit 2a0bcda on a routed top (runs/eco_repairs.rst).

Releases are named by these commits. Tags do not travel with every copy
of the repository, so no document rests on one. Release 1.0's figures,
and the clean makes that led to it, are in its run records
(runs/clean_signoff.rst, runs/release_1.0.rst, runs/release_1.0.1.rst,
runs/clock_corners.rst).

Open items, each with its figure, are in [signoff/pending](signoff/pending).

## Targets and results

Figures are those of release 1.1, all at 12 coefficients per cycle.
"ECO make" is the make of commit 2a0bcda (2026-12-24) on release 1.0's
finals; "lane run" and "top run" are its recorded sign-off runs
`ec_lane-round` and `ec_top-round` ([runs/signoff.csv](runs/signoff.csv),
runs/eco_repairs.rst); "figures run" is the measurement of the same
finals on 2026-12-25 (runs/release_1.1_figures.rst). Every timing figure
rests on the typical-only SRAM views, so all timing figures are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| cancelled samples per clk_sym cycle, 10G on all lanes | at least 24 | 24 | sign-off bench, `workload` (lane and top runs) |
| latency, receive word to cancelled word | 9 clk_sym cycles at every rate | 9 in every run, every lane | sign-off bench (lane and top runs) |
| RTL coverage, lines and branches | 90% | 100%, 100% | sign-off coverage (lane and top runs) |
| mutants caught, all modules / control | 85% / 70% | lane 96.7% / 95%, top 96.7% / 90% | sign-off mutants (lane and top runs) |
| ECO changes, lane / top (the ECO's goals) | cells added at most 700 / 42, removed at most 474 / 23, none moved or resized, nets rerouted at most 1,364 / 172 | 656 / 42 added, 474 / 23 removed, none moved or resized, 1,349 / 153 nets rerouted | sign-off goals and frozen (lane and top runs) |
| cells in the block (planned about 206,000) | | 254,447: 29,901 a lane x 8 and 15,239 of the top's own, taps and fill left out (sign-off counts 211,001 without buffers and the clock tree) | `make slvt-lane`, `make slvt-top` (figures run), top run `levels` |
| SRAM macros | 40 | 40: 4 `fakeregfile_64x64` a lane x 8, 8 `fakeram7_256x32` in the top | sign-off macros check (lane and top runs) |
| lane starting utilization | 48% | 48.0% at the floorplan, which the ECO keeps; 52.9% routed | `make lane-floorplan` (release 1.0, runs/clean_signoff.rst); lane run |
| die area, lane / top (goals) | at most 10,538.060 / 118,040.964 um2 | 10,538.060 (93.150 x 113.130 um) / 118,040.963 um2 (218.376 x 540.540 um) | sign-off goals (lane and top runs) |
| block outline, west-east to north-south | about 1:2.5 | 1:2.475 | `make top-check` on the top's final (figures run) |
| channels between lanes | at most 12 um | 11.862 to 11.922 um | `make top-check` on the top's final (figures run) |
| routing layers | lane M1-M5, top M1-M7, M8 and M9 power only | lane M2-M5 signals; top M2-M7 signals | lane run routing, `make top-check` (figures run) |
| SLVT share | at most 32% per level | 0% lane, 0% top | `make slvt-lane`, `make slvt-top` (figures run) |
| lane setup WNS, clk_mac / clk_upd / clk_sym (SS) | 0 | +17.3 / +68.4 / +112.1 ps | lane final report (ECO make); lane run setup +17.3 ps |
| lane hold WNS, func and shift, SS / TT / FF | 0 | +14.6 / +9.9 / +5.0 ps | lane run |
| lane insertion, clk_mac / clk_upd / clk_sym (SS) | 350 / 420 / 420 ps | 204.8 / 174.7 / 196.6 ps | `make eco-clock` (figures run) |
| lane skew per domain, clk_mac / clk_upd / clk_sym (SS) | 80 ps | 31.7 / 1.0 / 10.3 ps | `make eco-clock` (figures run) |
| lane skew, clk_mac against clk_upd / clk_sym (SS) | 100 ps | 10.7 / 21.8 ps | `make eco-clock` (figures run) |
| block insertion, clk_mac / clk_upd / clk_sym (SS) | 595 / 714 / 714 ps | 580.3 / 549.4 / 581.4 ps | `make eco-clock` (figures run) |
| block skew per domain, clk_mac / clk_upd / clk_sym (SS) | 100 ps | 57.7 / 26.0 / 81.9 ps | `make eco-clock` (figures run) |
| block skew, clk_mac against clk_sym where they exchange data (SS) | 100 ps | 47.5 ps | `make eco-clock` (figures run) |
| top setup WNS, clk_mac / clk_sym (SS) | 0 | +59.1 / +395.3 ps | top final report (ECO make); top run setup +59.1 ps |
| top hold, func and shift, SS / TT / FF | 0 | +30.5 / +16.9 / +5.5 ps in both modes | top run |
| top max slew (SS / TT / FF) | 0.32 ns, lane inputs 0.2 ns | 0 pins over; worst at a lane input (`u_lane3/scan_in[0]`), 0.187 / 0.165 / 0.153 ns against 0.2 | top run |
| clock-pin slew at TT | 60 ps | lane 44.6 ps, top 49.1 ps (`lane_tx_symbol[117]_reg/CLK`) | lane and top runs |
| static IR drop per rail, lane / top / sum | 1% / 2% / 3% | VDD 0.54% / 1.50% / 2.04%, VSS 0.50% / 1.39% / 1.89% | lane and top runs |
| flat timing, both modes, SS / TT / FF | 0 | no negative slack in any mode, corner or clock pair; worst setup +20.5 ps (func, SS), worst hold +1.2 ps (shift, FF); every pair in [doc/slack_table.rst](doc/slack_table.rst) | `make eco-slack-table` (figures run) |
| flat slew, lanes' first cells | 0.32 ns | 0 pins over in every mode and corner | `make eco-slack-table` (figures run) |
| DRC, LVS | no error beyond a stock block's | pass at both levels (the deck on 36 of the lane's 120 and 242 of the top's 1,210 windows) | lane and top runs |
| DRC of the whole die | no marker of a judged rule | none: back-end rules on the whole top, every lane window, every top window outside the lanes | `make eco-drc-whole` (runs/eco_repairs.rst) |
| scan | 36 chains shift | 36 chains, longest 859 | `make eco-scan-shift` (figures run) |
| nine dividers in phase after reset | in phase | in phase after reset, first sync at `R`, `R + 1` and later, realignments by 1, 2, 3 edges and resets of four edges, in the RTL and on the final netlists | `tests/divider_phase` with `EARLY_PULSES=1 SHORT_RESETS=1` (CI), `make eco-checks` (ECO make) |
| no control output unknown after reset | none | none | `tests/four_state` on release 1.1's RTL (CI) |

## Known weaknesses

These were found by the project's own probes and are not judged by the
sign-off command.

- The top's own sign-off reads the lanes through their timing models,
  which leave the 5% OCV derate off the lane's part of each path and give
  only the late clock-to-output. Against flat timing it therefore reads
  hold at the lane pins optimistic, and top-to-lane setup more so, 84 ps
  of it because the top's SDC times those paths with clk_mac's 28 ps
  uncertainty where the lane captures on clk_sym with 112 ps. Flat timing
  passes every class. Release 1.1's figures are in doc/integration.rst
  (Views and corners) from `make eco-lane-model-check`; the check's
  tolerances were set after its first run, from the causes above
  (runs/lane_model_check.rst).
- Each ECO round of the top routes every net again, and a route moves the
  hold of endpoints that the round did not touch. The clean build needed
  no new route (three master swaps), so the ECO's own new route has not
  run since the trial build of commit b3af77d, and the
  clock-pin step's resizing after the route (drivers over 75 ps at SS)
  has never had work to do.
- Within one session, `read_spef` keeps the parasitics of every net that
  a new SPEF leaves out, so the ECO used to time rewired nets on their old
  wires. Each extraction now writes an entry with no wire for every net
  without one (commit 80cdd57).
- From the tree on, the top's repairs read the function constraints, which
  hold `test_mode` at 0, and the resizer leaves such nets alone. The
  flow releases `test_mode` for every electrical repair.
- The flow's sessions time SS only for the clock pins' slew, while
  sign-off's limit is 60 ps at TT; the stages hold the pins to 60 ps at SS
  on the global route's estimate and 75 ps at SS on the extraction, set
  from the kit's buffer tables and two builds' records, not from a
  measured SS-to-TT ratio of this block's wires. Release 1.1 keeps
  release 1.0's clock tree; its TT figure is in the targets table.
- Sign-off checks DRC on a fifth of the die's windows. `make drc-whole`
  covers the rest, and `make eco-drc-whole` does so on release 1.1's GDS
  in about an hour at eight jobs (runs/top_drc_whole.rst,
  runs/eco_repairs.rst).
- Release 1.1's hand-off views have no shift constraints: the ECO's
  make writes the function SDC, models, netlists, parasitics, GDS and LEF
  of both levels, but not `ec_lane.shift.sdc` and `ec_top.shift.sdc`.
  Release 1.0's, from `make views`, come from the same constraint files
  with the port budgets resolved on release 1.0's layout, whose clock
  arrivals at the top's registers the ECO moved by at most 0.05 ps
  (runs/release_1.1_figures.rst); they were not checked against release
  1.1's layout.
- The divider simulation on the final netlists is zero-delay and
  two-state, so it shows the counters' logic and not the arrival of the
  clk_sym edges (runs/divider_phase_netlist.rst).
- The make's time depends on the machine: release 1.0's clean makes of
  the same sources took nearly twice as long on one 15-core machine as on
  another (runs/clean_signoff.rst).

- Release 1.1's top divider enters reset some clk_mac edges after the
  lanes', by design, and a low level shorter than doc/interface.rst
  gives (Reset and start-up) can leave the top's clk_sym out of phase
  with the lanes' until the next `sync_pulse` (runs/reset_bounds.rst;
  information runs of `tests/divider_phase` with `SHORT_RESETS=1`,
  2026-12-24). The lanes' registers take the reset on the fifth edge
  after `rst_n` falls. Without a disagreeing `sync_pulse` near the fall,
  the top's next clk_sym edge after that finds its own registers in
  reset, so the lane-to-top paths launched there need no timing. When
  such a pulse stretches the top's clk_sym cycle, the top's next edge
  can come one to three clk_mac cycles after the lanes' fifth edge with
  its own registers not yet in reset, and it captures lane
  outputs over a path timed only as a whole clk_sym cycle; the word or
  beat launched from such a capture may be wrong, though it changes only
  at a clk_sym edge and is cleared at the next one. Reasoned from the
  RTL, not simulated at gate level or timed.
- With fixed wires, the detailed router does not check M3 corner
  spacing between a new wire and a fixed one. The sign-off's routing and
  DRC checks found one such pair after the top's route, which
  `flow/eco/wire_jog.tcl` clears by moving the neighbour's jog by hand,
  for this route only: it fails on any other. The router's own repair of
  such a pair with every other wire fixed (`flow/eco/drc_repair.tcl`, not
  in the make) did not end clean.
- The top's ECO cones stop at nets whose values equal an old net's in
  16,384 random patterns. A wrong match would be a functional change,
  which the sign-off command's `equiv` check of the final netlist against
  the resynthesized RTL would find.
- The ECO patch repairs setup only, at SS on placement estimates. Hold is
  judged after the route by `make eco-checks` and the sign-off, and the
  patch's one hold measure is to read an input port after the hold
  buffers that fed the changed pin.
- Release 1.1's flat margins are thin in two places: shift hold at FF
  from `cfg_in_data[13]` into `data[13]_reg`, and function setup at SS in
  a lane's output stage. The figures are in the targets table and
  doc/slack_table.rst.

RTL freeze: the RTL is frozen again at commit 05f8777, at 12 coefficients
per cycle, with the lane's core at 90.990 x 110.970 um (10,097.160 um2),
its die at 93.150 x 113.130 um (10,538.060 um2), the block's core at
216.216 x 538.380 um (116,406.370 um2) and its die at 218.376 x 540.540 um
(118,040.963 um2). The reasons are in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | function, clocks, units, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | pins, packets, registers, flushes, save and restore, meeting points |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: pins by side, budgets, clocks, reset, scan, power hookup, views and corners, and the lane partition's ports |
| [doc/slack_table.rst](doc/slack_table.rst) | worst setup and hold slack per clock pair, corner and mode, flat across the block, of release 1.1 (generated by `scripts/slack_table.py`, `make eco-slack-table`) |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | the run table and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (divider, clock gate), `lane/`, `top/`, `models/` (SRAM models for simulation) |
| `model/`, `tb/` | bit-exact reference model and the self-checking top-level testbench |
| `tests/` | lane and top smoke tests (either release: `RTL_ROOT`, `ROUND`, `REVISION`), divider phase (`EARLY_PULSES=1`, `SHORT_RESETS=1` for release 1.1's cases), four-state and scan shift simulations; `cases/` holds release 1.1's tests: `round_half_up`, `first_sync_pulse` and `reset_entry` |
| `eco/` | release 1.1's patches: the rounding (RTL and model), the first sync pulse at release, and reset entry |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages |
| `scripts/` | the project's own checks (floorplan, clocks, SLVT share, flat timing, whole-die DRC, the top's timing model) and pictures |
| `signoff/` | sign-off configurations, the locked limits and the pending list |

## Tools

The flow needs Yosys 0.69 (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator 5, Icarus Verilog 13, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which is the project's sign-off. The divider waveform
picture (`scripts/divider_wave.py`) also needs matplotlib, which no make
target installs.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the project's simulations, the lane's flow through placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make lane-place`, `make top-place` | one level through placement |
| `make lane-final`, `make top-final` | one level to GDS |
| `make -j3 signoff` | both levels to GDS and hand-off views, the sign-off command on each level (recorded in `runs/signoff.csv`), the whole-die DRC and every project check; the lane's sign-off runs beside the top's flow. Then release 1.1's ECO and its sign-off (`make eco-signoff`) |
| `make release` | the sign-off command's release run on both levels of a finished build, the lane's first (the top's `levels` check reads it), each on 12 jobs into its own folder under `build/signoff` |
| `make checks` | the project's checks of the final databases: SLVT share, clock insertion and skew, flat timing, scan shift, floorplans |
| `make flat-timing` | flat timing of release 1.0's finals of both levels in both modes at SS, TT and FF; with `FLAT_TABLE=FILE`, the slack table into `FILE` |
| `make drc-whole` | the deck's back-end rules on the whole top and the full deck on every window of the lane and of the top outside its lanes; the lane's windows run first into a saved part (`make drc-lane-part`), which `make -j3 signoff` runs beside the top's flow |
| `make divider-netlist` | the nine dividers' phases on the final netlists |
| `make views` | the hand-off views of both levels, and the top's late and early timing models against flat timing at SS, TT and FF |
| `make clock-corners`, `make clock-layers` | clock arrivals, insertion and skew of both levels at SS, TT and FF, and the clock wire by layer |
| `make lane-model-check` | the top's timing through the lanes' models against flat timing at every lane pin (14 minutes) |
| `make eco-src` | release 1.1's patches in `eco/` applied to a copy of the RTL, model and testbench in `build/eco/src` |
| `make eco` | release 1.1's ECO on release 1.0's finals of both levels, into `build/eco` |
| `make eco-signoff` | the sign-off command on `ec_lane-round` and `ec_top-round`, then release 1.1's tests (rounding, first sync pulse, reset entry, divider phases in the RTL and on the final netlists), the changed paths before and after, the changed nets' spacing to the clock nets (`scripts/eco_ndr_spacing.py`) and flat timing of release 1.1 |
| `make release-eco` | the sign-off command's release run on `ec_lane-round` and then `ec_top-round`, each on 12 jobs into its own folder under `build/signoff` |
| `make eco-views-check`, `make eco-lane-model-check` | release 1.1's top models and lane models against flat timing of the ECO's netlists, by release 1.0.1's checks |
| `make eco-reset-bounds` | release 1.1's reset entry bounds: every state of the block's reset and sync path and every `sync_pulse` pattern that the interface allows, in Verilator (runs/reset_bounds.rst) |
| `make eco-clock` | release 1.0.1's clock report at SS, TT and FF and the clock wire by layer, on release 1.1's finals (about a minute) |
| `make eco-slack-table` | flat timing of release 1.1's finals, and `doc/slack_table.rst` from it (about six minutes) |
| `make eco-scan-shift` | scan shift through every chain of release 1.1's finals |
| `make eco-drc-whole` | `make drc-whole` on release 1.1's GDS of both levels, into `build/eco/checks` (about an hour at eight jobs) |
| `make eco-jog-picture` | `runs/eco_top_jog.png`: the top's route and the jog that `flow/eco/wire_jog.tcl` moved |
| `make pictures` | the layout pictures in `runs/` from the final databases |

`build/` is the build folder. Each stage leaves its database there and
reruns when the content of its inputs changes.

## Hand-off views

`make eco` writes release 1.1's views into `build/eco/ec_lane/views` and
`build/eco/ec_top/views`, and `make views` writes release 1.0's into
`build/ec_lane/views` and `build/ec_top/views`. None of them is
committed. Release 1.1's views hold every file below but the shift
constraints (`ec_*.shift.sdc`), which only `make views` writes (Known
weaknesses).

| view | contents |
|---|---|
| `ec_lane.gds`, `ec_top.gds` | final layout; the top's holds the lane's layout, and the SRAM cells are empty |
| `ec_lane.lef`, `ec_top.lef` | abstract: pins, and one obstruction over the block on each layer that it uses |
| `ec_*_SS.lib`, `ec_*_TT.lib`, `ec_*_FF.lib` | late timing model of each corner, every arc against the `clk_mac` pin, input constraints over the pin's transition |
| `ec_*_SS_early.lib`, `ec_*_TT_early.lib`, `ec_*_FF_early.lib` | early timing model of each corner, read with `read_liberty -min` beside the late one (doc/integration.rst) |
| `ec_lane.v`, `ec_top.v` | final netlists; the top holds `ec_lane` eight times |
| `ec_*_slow.spef`, `ec_*_typical.spef`, `ec_*_fast.spef` | extracted parasitics of each corner |
| `ec_*.sdc`, `ec_*.shift.sdc` | function and shift constraints, with the port budgets resolved on the final layout |
