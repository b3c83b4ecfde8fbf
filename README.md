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
(right, 93.2 x 113.1 um, commit 05f8777) is drawn cell by cell in the
colour of its RTL unit, with the symbol history in the north-west, the
products and adder trees in the middle, the LMS update beside the SRAM
pins and the output stage on the east edge. Registers take their unit
from the RTL hierarchy by name and logic takes the unit that holds it
between its nearest registers, while the clock tree, repair buffers, taps
and fill are drawn in greys.

**Status: not signed off.** The lane at 12 coefficients per cycle gives
**SIGNOFF PASS** in its whole sign-off run (28 checks) and in its release
run (29 checks), both on the fourth clean build (commit 34d4021,
2026-12-21; [runs/signoff.csv](runs/signoff.csv),
[runs/clean_signoff.rst](runs/clean_signoff.rst)). The top of the third
clean build (commit 555638c), signed off by hand, passes DRC on the
mended grid (242 of 1,210 windows) and LVS, but **electrical** fails on
one slew miss (`lane_tx_symbol[240]_reg/D`, 0.348 ns at SS against 0.32
ns) and **clocks** on 59 register clock pins over the kit's 60 ps at TT
(worst 190.5 ps). Their causes were fixed in the flow at commit cfb9c44,
and the fourth clean build's top came out of its first ECO round with no
slew miss, no lane input over 200 ps, block skew 68.0 ps and its worst
register clock net at 60.3 ps at SS, but 13 hold endpoints under 0 at FF
(-5.6 ps), so a second round was running when this commit was made; the
top's sign-off of that build has not run yet. So the block is not signed
off in either mode. The fourth `make -j3 signoff` reaches the top's
final at about 5.5 hours and ends at about 6.5, still more than a
session, because each ECO round routes every net again. Open items, each
with its figure, are in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named in the last column, all at 12
coefficients per cycle. "Second ECO build" is the top built at fece305
and signed off at 42fa92a (2026-12-21, runs/top_c12.rst), the last top
with a whole sign-off run. The lane's figures come from the lane of the
fourth clean build (commit 34d4021, 2026-12-21, runs/clean_signoff.rst),
whose whole sign-off run passed; "lane whole run" names that run. Every
timing figure rests on the
typical-only SRAM views, so all timing figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| cancelled samples per clk_sym cycle, 10G on all lanes | at least 24 | 24 | sign-off bench, `workload` (lane whole run) |
| latency, receive word to cancelled word | 9 clk_sym cycles at every rate | 9 in every run, every lane | sign-off bench (lane whole run) |
| RTL coverage, lines and branches | 90% | 100%, 100% | sign-off coverage (lane whole run) |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | sign-off mutants (lane whole run) |
| cells in the block (planned about 206,000) | | 248,343: 29,362 a lane x 8 and 13,447 of the top's own, taps and fill left out | `make slvt-lane` on the lane final; top final report, second ECO build |
| SRAM macros | 40 | 40: 4 `fakeregfile_64x64` a lane x 8, 8 `fakeram7_256x32` in the top | sign-off macros check (lane whole run, second ECO build) |
| lane starting utilization | 48% | 48.0% (50.1% placed, 52.8% routed) | `make lane-floorplan`, `lane-check`; lane sign-off, fourth clean build |
| die area, lane / top (goals) | at most 10,538.060 / 118,040.964 um2 | 10,538.060 (93.150 x 113.130 um) / 118,040.963 um2 (218.376 x 540.540 um) | `make lane-floorplan`, `make top-floorplan` |
| block outline, west-east to north-south | about 1:2.5 | 1:2.475 | `make top-floorplan` |
| channels between lanes | at most 12 um | 11.862 to 11.922 um | `make top-check` on the placed top |
| routing layers | lane M1-M5, top M1-M7, M8 and M9 power only | lane M2-M5 signals; top M2-M7 signals | lane sign-off routing, `make top-check` |
| SLVT share | at most 32% per level | 0% lane, 0% top | `make slvt-lane`, `make slvt-top` (second ECO build) |
| lane setup WNS, clk_mac / clk_upd / clk_sym (SS) | 0 | +29.6 / +68.4 / +111.4 ps | lane final of the fourth clean build (34d4021), extracted; sign-off setup +29.6 ps |
| lane hold WNS, func and shift, SS / TT / FF | 0 | +23.1 / +15.3 / +7.3 ps | lane sign-off slack, fourth clean build |
| lane insertion, clk_mac / clk_upd / clk_sym | 350 / 420 / 420 ps | 204.8 / 174.7 / 195.6 ps | `make clock-lane`, fourth clean build's lane |
| lane skew per domain, clk_mac / clk_upd / clk_sym | 80 ps | 31.7 / 1.0 / 10.7 ps | `make clock-lane`, fourth clean build's lane |
| lane skew, clk_mac against clk_upd / clk_sym | 100 ps | 10.7 / 20.2 ps | `make clock-lane`, fourth clean build's lane |
| block insertion, clk_mac / clk_upd / clk_sym | 595 / 714 / 714 ps | 588.0 / 555.6 / 591.4 ps | `make clock-top`, second ECO build |
| block skew per domain, clk_mac / clk_upd / clk_sym | 100 ps | 70.1 / 38.0 / 84.3 ps (clk_sym 114.9 ps before the ECO's 105 skew pads) | `make clock-top`, second ECO build |
| block skew, clk_mac against clk_sym (where they exchange data) | 100 ps | 54.8 ps | `make clock-top`, second ECO build |
| block clk_sym skew without pads | 100 ps | 93.0 ps at global route with the spine (164.6 ps with one tree) | runs/top_clock_spine.rst |
| top setup WNS, clk_mac / clk_sym (SS) | 0 | +115.8 / +380.6 ps | top final report, second ECO build |
| top hold, func and shift, SS / TT / FF | 0 | +20.2 / +11.9 / +0.7 ps (FF in shift; +1.5 in func) | top sign-off, second ECO build |
| top max slew (SS / TT / FF) | 0.32 ns | 0 pins over, worst 0.300 / 0.265 / 0.261 ns | top sign-off, second ECO build |
| clock-pin slew at TT | 60 ps | 28.7 ps | top sign-off, second ECO build |
| static IR drop per rail, lane / top / sum | 1% / 2% / 3% | VDD 0.54% / 1.50% / 2.04%, VSS 0.50% / 1.39% / 1.89% | lane and top sign-off ir |
| flat timing, func SS setup / SS hold / FF hold | 0 | +29.6 / +20.2 / +1.5 ps | `make flat-timing`, second ECO build |
| flat slew, lanes' first cells | 0.32 ns | **37 pins over**, up to 0.497 ns, at SS | `make flat-timing`, second ECO build (mended in the ECO since) |
| DRC, LVS | no error beyond a stock block's | lane pass (36 of its 120 windows); top LVS passes; **top DRC open**: M5.AUX.3 (68) and V7.M7.EN.1 (37) on 242 of 1,210 windows, from the grid mended since | sign-off drc, lvs, second ECO build |
| DRC of the whole die | no marker of a judged rule | lane: none on all 120 windows; top: M5.AUX.3 144 on the grid of 589caea | `make drc-whole` (runs/top_drc_whole.rst) |
| scan | 36 chains shift | 36 chains, longest 859 | `make scan-shift-top`, second ECO build |
| nine dividers in phase after reset | in phase | in phase after reset, first sync and realignments by 1, 2, 3 edges, in the RTL and on the final netlists | `tests/divider_phase` (CI), `make divider-netlist` (second ECO build's top) |
| no control output unknown after reset | none | none | `tests/four_state` (CI) |

## Known weaknesses

These were found by the project's own probes and are not judged by the
sign-off command.

- The lanes' timing models' setup and hold constraints were written for a
  sharp input edge, so the top's hierarchical timing reads a lane pin's
  slew only against the limit. Since commit cfb9c44 the models limit each
  lane input to 200 ps (`scripts/lane_views.tcl`), so that every repair
  of the top sees these pins; before, flat timing of the second ECO build
  found 37 lane cells over 320 ps behind slow lane pins. `make
  flat-timing` fails on any pin over its slew limit.
- Each ECO round of the top routes every net again, which moves the hold
  of endpoints that the round did not touch by up to about 30 ps either
  way. In the fourth clean build the first round closed slew, lane pins
  and skew but left 13 hold endpoints under 0 at FF, so a second round of
  about 80 minutes followed. The ECO now swaps LVT cells on hold paths for
  their RVT twins before adding buffers (commit b89e775, not yet in a
  clean build), which spares the route only when no buffer is left to add.
- From the tree on, the top's repairs read the function constraints, which
  hold `test_mode` at 0, and the resizer leaves such nets alone. The
  `test_mode` net to the eight lanes therefore kept slews up to 484 ps at
  the lane pins. The flow now releases it for every electrical repair, and
  in the clean build the first ECO round left no `test_mode` pin over
  200 ps (483.7 ps before it).
- The ECO's route session reads no SDC, so its global route does not
  keep the clock nets on M4 to M7 (runs/clean_signoff.rst). The clock
  wiring measured before and after the ECO's route is much the same, with
  about 40% of it on M2 and M3 at the leaves.
- The top's timing models carry only the late clock-to-output of its
  outputs, 14 to 38 ps later than the early arrival, so a chip's hold
  check on those outputs is optimistic by that much (runs/top_views.rst).
- Sign-off checks DRC on a fifth of the die's windows. `make drc-whole`
  covers the rest, but has not yet run to its end on a top with the
  mended grid, and its time at eight jobs (about 90 minutes) is an
  estimate from runs at three jobs.
- The divider simulation on the final netlists is zero-delay and
  two-state, so it shows the counters' logic and not the arrival of the
  clk_sym edges (runs/divider_phase_netlist.rst).
- A clean `make -j3 signoff` takes about 7.5 hours, since every ECO
  round routes every net again (runs/clean_signoff.rst). A fresh route
  also moves nets that the round did not touch, which is where the first
  round's slew misses of the clean build came from.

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
| [doc/slack_table.rst](doc/slack_table.rst) | worst setup and hold slack per clock pair, corner and mode, flat across the block (generated by `scripts/slack_table.py`, now from the second ECO build's top final) |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | the run table and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (divider, clock gate), `lane/`, `top/`, `models/` (SRAM models for simulation) |
| `model/`, `tb/` | bit-exact reference model and the self-checking top-level testbench |
| `tests/` | lane and top smoke tests, divider phase, four-state and scan shift simulations |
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
| `make -j3 signoff` | both levels to GDS and hand-off views, the sign-off command on each level (recorded in `runs/signoff.csv`), the whole-die DRC and every project check; the lane's sign-off runs beside the top's flow |
| `make release` | the sign-off command's release run on both levels of a finished build, each into its own folder under `build/signoff` |
| `make checks` | the project's checks of the final databases: SLVT share, clock insertion and skew, flat timing, scan shift, floorplans |
| `make flat-timing FLAT_TABLE=doc/slack_table.rst` | flat timing of both levels in both modes at SS, TT and FF, and the slack table |
| `make drc-whole` | the deck's back-end rules on the whole top and the full deck on every window of the lane and of the top outside its lanes; the lane's windows run first into a saved part (`make drc-lane-part`), which `make -j3 signoff` runs beside the top's flow |
| `make divider-netlist` | the nine dividers' phases on the final netlists |
| `make views` | the hand-off views of both levels, and the top's timing model against flat timing |
| `make pictures` | the layout pictures in `runs/` from the final databases |

`build/` is the build folder. Each stage leaves its database there and
reruns when the content of its inputs changes.

## Hand-off views

`make views` writes these into `build/ec_lane/views` and
`build/ec_top/views`. None of them is committed.

| view | contents |
|---|---|
| `ec_lane.gds`, `ec_top.gds` | final layout; the top's holds the lane's layout, and the SRAM cells are empty |
| `ec_lane.lef`, `ec_top.lef` | abstract: pins, and one obstruction over the block on each layer that it uses |
| `ec_*_SS.lib`, `ec_*_TT.lib`, `ec_*_FF.lib` | timing model of each corner, every arc against the `clk_mac` pin |
| `ec_lane.v`, `ec_top.v` | final netlists; the top holds `ec_lane` eight times |
| `ec_*_slow.spef`, `ec_*_typical.spef`, `ec_*_fast.spef` | extracted parasitics of each corner |
| `ec_*.sdc`, `ec_*.shift.sdc` | function and shift constraints, with the port budgets resolved on the final layout |
