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

**Status: signed off at both levels on the fourth clean build, not yet
from one uninterrupted `make signoff`.** On that build (flow of commit
34d4021, 2026-12-21 and 22), the lane gives **SIGNOFF PASS** in its whole
sign-off run (28 checks) and its release run (29 checks), and the top
gives **SIGNOFF PASS** in its whole sign-off run (29 checks) and its
release run (30 checks), in both
modes, with every project check passing: whole-die DRC, flat timing of
both levels in both modes at SS, TT and FF, clocks, scan, the divider
phases on the final netlists and the top's timing model against flat
timing ([runs/clean_signoff.rst](runs/clean_signoff.rst),
[runs/signoff.csv](runs/signoff.csv)). Three things about that build are
open:

- The make was cut by the end of a session in the top's second ECO
  round and resumed in the next one. Its first final missed setup in
  flat timing by 38.4 ps (into `u_lane0/sync_pulse` at SS), which the
  lane's sharp-edge timing models hid from the top's own timing. The
  flow was fixed at the cause (input-edge tables in the lane's models,
  commit 799bd2f) and an ECO step that swaps RVT cells on SS setup paths
  under 30 ps for their LVT twins was added; that step was run by hand on
  the build's routed top (five swaps, no route), and the top's final,
  its sign-off and the project's checks were run again.
- The make took more than a session (about 7 hours without the cut),
  because each ECO round routes every net again and this build needed
  two. The top's global route now repairs to the routed ECO's own
  measures with margins (slew, lane inputs, clock leaves, hold at SS and
  FF; commits 921d931 to b3af77d and the FF margin after them). On a
  trial build of commit b3af77d (the fourth build's lane, the top from
  synthesis; not a clean build) the routed ECO found the slow corner
  clean and no hold miss, but three FF endpoints under its 5 ps margin,
  so it routed the top once more (one ECO round, which ended clean); the
  FF margin was then raised. The trial's top sign-off failed on the
  clock-pin slew at TT (63.6 ps against 60 ps, 12 pins), whose cause is
  not read, since the build cache was lost with the machine. The flow
  now checks the clock pins itself: global route sizes up each clock
  driver whose pins exceed 60 ps at SS on its estimate, and the routed
  ECO treats a pin over 75 ps at SS as a miss (commit b516e69); these
  steps have not run on the top yet (their procedures ran once on the
  lane's tree database)
  ([runs/clean_signoff.rst](runs/clean_signoff.rst), sixth attempt). No
  clean `make signoff` has run at these commits.
- The top's release run on the fourth build's final passed (30 checks,
  record included), but that build is not one uninterrupted `make
  signoff`, so there is no release 1.0 yet.

Open items, each with its figure, are in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named in the last column, all at 12
coefficients per cycle. "Fourth clean build" is the build of the flow of
commit 34d4021 (2026-12-21 and 22, runs/clean_signoff.rst), with the top's
setup ECO of commit 657675e, whose whole sign-off runs passed at both
levels; "lane whole run" and "top whole run" name those runs. Every timing
figure rests on the typical-only SRAM views, so all timing figures are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| cancelled samples per clk_sym cycle, 10G on all lanes | at least 24 | 24 | sign-off bench, `workload` (lane whole run) |
| latency, receive word to cancelled word | 9 clk_sym cycles at every rate | 9 in every run, every lane | sign-off bench (lane whole run) |
| RTL coverage, lines and branches | 90% | 100%, 100% | sign-off coverage (lane whole run) |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | sign-off mutants (lane whole run) |
| cells in the block (planned about 206,000) | | 250,917: 29,719 a lane x 8 and 13,165 of the top's own, taps and fill left out (sign-off counts 209,911 without buffers and the clock tree) | `make slvt-lane`, `make slvt-top`, top whole run `levels`, fourth clean build |
| SRAM macros | 40 | 40: 4 `fakeregfile_64x64` a lane x 8, 8 `fakeram7_256x32` in the top | sign-off macros check (lane and top whole runs) |
| lane starting utilization | 48% | 48.0% (50.1% placed, 52.8% routed) | `make lane-floorplan`, `lane-check`; lane sign-off, fourth clean build |
| die area, lane / top (goals) | at most 10,538.060 / 118,040.964 um2 | 10,538.060 (93.150 x 113.130 um) / 118,040.963 um2 (218.376 x 540.540 um) | `make lane-floorplan`, `make top-floorplan` |
| block outline, west-east to north-south | about 1:2.5 | 1:2.475 | `make top-floorplan` |
| channels between lanes | at most 12 um | 11.862 to 11.922 um | `make top-check` on the placed top |
| routing layers | lane M1-M5, top M1-M7, M8 and M9 power only | lane M2-M5 signals; top M2-M7 signals | lane sign-off routing, `make top-check` |
| SLVT share | at most 32% per level | 0% lane, 0% top | `make slvt-lane`, `make slvt-top`, fourth clean build |
| lane setup WNS, clk_mac / clk_upd / clk_sym (SS) | 0 | +29.6 / +68.4 / +111.4 ps | lane final of the fourth clean build (34d4021), extracted; sign-off setup +29.6 ps |
| lane hold WNS, func and shift, SS / TT / FF | 0 | +23.1 / +15.3 / +7.3 ps | lane sign-off slack, fourth clean build |
| lane insertion, clk_mac / clk_upd / clk_sym | 350 / 420 / 420 ps | 204.8 / 174.7 / 195.6 ps | `make clock-lane`, fourth clean build's lane |
| lane skew per domain, clk_mac / clk_upd / clk_sym | 80 ps | 31.7 / 1.0 / 10.7 ps | `make clock-lane`, fourth clean build's lane |
| lane skew, clk_mac against clk_upd / clk_sym | 100 ps | 10.7 / 20.2 ps | `make clock-lane`, fourth clean build's lane |
| block insertion, clk_mac / clk_upd / clk_sym | 595 / 714 / 714 ps | 582.0 / 551.9 / 573.1 ps | `make clock-top`, fourth clean build |
| block skew per domain, clk_mac / clk_upd / clk_sym | 100 ps | 62.9 / 32.0 / 68.3 ps (clk_sym 102.1 ps after the first route, before the ECO's 16 skew pads on the backup SRAMs' clocks) | `make clock-top`, fourth clean build |
| block skew, clk_mac against clk_sym (where they exchange data) | 100 ps | 42.7 ps | `make clock-top`, fourth clean build |
| block clk_sym skew without pads | 100 ps | 93.0 ps at global route, 102.1 ps after the route (fourth clean build); 164.6 ps with one tree | runs/top_clock_spine.rst, runs/clean_signoff.rst |
| top setup WNS, clk_mac / clk_sym (SS) | 0 | +59.6 / +380.8 ps on the build's lane views (sharp edge); +30.5 ps clk_mac on the input-edge views of 799bd2f | top final and top whole run; ECO session of runs/clean_signoff.rst |
| top hold, func and shift, SS / TT / FF | 0 | +25.9 / +13.4 / +5.4 ps in func, +25.9 / +13.4 / +4.8 ps in shift | top whole run, fourth clean build |
| top max slew (SS / TT / FF) | 0.32 ns, lane inputs 0.2 ns | 0 pins over; worst at a lane input, 0.176 / 0.168 / 0.164 ns against 0.2 | top whole run, fourth clean build |
| clock-pin slew at TT | 60 ps | 56.1 ps (`lane_tx_symbol[98]_reg/CLK`) | top whole run, fourth clean build |
| static IR drop per rail, lane / top / sum | 1% / 2% / 3% | VDD 0.54% / 1.50% / 2.04%, VSS 0.50% / 1.39% / 1.89% | lane and top whole runs, fourth clean build |
| flat timing, setup SS / TT / FF, hold SS / TT / FF | 0 | func: +12.5 / +204.3 / +306.0, +20.3 / +13.4 / +5.4 ps; shift: +922.0 / +928.4 / +931.1, +8.0 / +8.2 / +0.2 ps (-38.4 ps func SS setup before the setup ECO) | `make flat-timing`, fourth clean build ([doc/slack_table.rst](doc/slack_table.rst)) |
| flat slew, lanes' first cells | 0.32 ns | 0 pins over in every mode and corner | `make flat-timing`, fourth clean build |
| DRC, LVS | no error beyond a stock block's | pass at both levels (the deck on 36 of the lane's 120 and 242 of the top's 1,210 windows) | lane and top whole runs, fourth clean build |
| DRC of the whole die | no marker of a judged rule | none: back-end rules on the whole top, every lane window, every top window outside the lanes | `make drc-whole`, fourth clean build (runs/top_drc_whole.rst) |
| scan | 36 chains shift | 36 chains, longest 859 | `make scan-shift-top`, fourth clean build |
| nine dividers in phase after reset | in phase | in phase after reset, first sync and realignments by 1, 2, 3 edges, in the RTL and on the final netlists; a lane skewed by one edge fails | `tests/divider_phase` (CI), `make divider-netlist`, fourth clean build (runs/divider_phase_netlist.rst) |
| no control output unknown after reset | none | none | `tests/four_state` (CI) |

## Known weaknesses

These were found by the project's own probes and are not judged by the
sign-off command.

- The lanes' timing models gave each input one setup and one hold figure,
  for a sharp edge, while a lane pin at the top arrives with up to 200 ps.
  The fourth clean build's final top read the sync path into `u_lane0`
  at +13.4 ps on those models and at -38.4 ps in flat timing. Since
  commit 799bd2f each figure is a table over the pin's transition (0 and
  200 ps), which read that path at -20.5 ps on the same final. The 18 ps
  left between the two is covered only by the ECO's 30 ps setup margin,
  and no build has yet been made with the new models.
- Each ECO round of the top routes every net again, and a route moves the
  hold of endpoints that the round did not touch. In the fourth clean
  build the first round left 13 hold endpoints under 0 at FF, 12 of them
  behind a backup SRAM clock that the ECO had timed with no wire, so a
  second round of about 85 minutes followed. Commit 80cdd57 removes the
  causes found (runs/clean_signoff.rst), judged on that round's own
  sessions, not yet through a route.
- Within one session, `read_spef` keeps the parasitics of every net that
  a new SPEF leaves out, so the ECO used to time rewired nets on their old
  wires. Each extraction now writes an entry with no wire for every net
  without one (commit 80cdd57).
- From the tree on, the top's repairs read the function constraints, which
  hold `test_mode` at 0, and the resizer leaves such nets alone. The
  flow releases `test_mode` for every electrical repair, and in the clean
  build the first ECO round left no `test_mode` pin over 200 ps (483.7 ps
  before it).
- The top's timing models carry only the late clock-to-output of its
  outputs, 14 to 38 ps later than the early arrival, so a chip's hold
  check on those outputs is optimistic by that much (runs/top_views.rst),
  and they give each input one setup and hold figure, for a sharp edge.
- Sign-off checks DRC on a fifth of the die's windows. `make drc-whole`
  covers the rest in about 90 minutes at eight jobs (runs/top_drc_whole.rst),
  at the limit that was set for it.
- The divider simulation on the final netlists is zero-delay and
  two-state, so it shows the counters' logic and not the arrival of the
  clk_sym edges (runs/divider_phase_netlist.rst).
- The fourth clean `make -j3 signoff` would have taken about 7 hours
  without the session's cut: 61 minutes for the lane, 21 to the top's
  route, 82 for that route, about 85 for each of two ECO rounds, and
  about 75 for the top's sign-off beside the whole-die DRC.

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
| [doc/slack_table.rst](doc/slack_table.rst) | worst setup and hold slack per clock pair, corner and mode, flat across the block (generated by `scripts/slack_table.py` from the fourth clean build's finals) |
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
| `make release` | the sign-off command's release run on both levels of a finished build, the lane's first (the top's `levels` check reads it), each on 12 jobs into its own folder under `build/signoff` |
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
