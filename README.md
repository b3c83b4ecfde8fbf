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

The block (left, routed at 12 coefficients per cycle, after its ECO,
218.4 x 540.5 um) holds the eight lanes in four rows of two, with the
backup SRAMs in the north strip. The lane (right, routed at 12, 93.2 x
113.1 um) has two SRAMs at each side, the symbol history (orange) in the
north-west, the MAC (green) in the middle, and most cells in grey, where
synthesis dropped the unit from their names.

**Status: not signed off.** The design was resized from 16 to 12
coefficients per cycle (runs/sizing_c12.rst) and both levels were built
again from an empty build folder. The lane at 12 is routed, through its
hold ECO, and its whole sign-off run gives **SIGNOFF PASS** (27 checks,
commit 05f8777, recorded in [runs/signoff.csv](runs/signoff.csv)). The
top at 12 is routed with 0 violations and taken through its ECO (early
clock leaves padded into the block's skew window, slew and hold repaired
on the extracted layout in two passes, the top routed again). The
recorded whole sign-off run of that final top (2026-12-21, at commit
42fa92a, flow as of fece305) gives **SIGNOFF OPEN**: 28 checks pass, slack at every
corner in both modes (setup +115.8 ps, hold +0.7 ps), max slew and
capacitance, clocks, IR drop (1.50% / 1.39%), LVS, gate simulation,
equivalence, the bench and mutants among them. DRC stays open on two
rules from the top's power grid (M5.AUX.3, V7.M7.EN.1, on a fifth of the
die). Their causes are in runs/top_c12.rst; the grid fix is committed
and tried on the floorplan database but not yet built through the flow,
so the block is not signed off in either mode. The sign-off command
checks DRC on a fifth of a die's 10 um windows by its design, and no
setting widens that. A whole-die run of the deck's metal and via rules
from M4 to M9, made by hand outside the flow, took 863 s on the top and
found M5.AUX.3 144 times; it is not yet a project check, and the
front-end rules still do not finish on a whole die
(runs/top_drc_coverage.rst). Open items, each with its figure, are in
[signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named in the last column, of 2026-12-20 and (for the top after its ECO) 2026-12-21,
at 12 coefficients per cycle unless the row says otherwise. Runs before
detailed routing use estimated parasitics, and every timing figure rests
on the typical-only SRAM views, so all timing figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| cancelled samples per clk_sym cycle, 10G on all lanes | at least 24 | 24 | sign-off bench, `workload` (lane whole run) |
| latency, receive word to cancelled word | 9 clk_sym cycles at every rate | 9 in every run, every lane | sign-off bench (lane whole run) |
| RTL coverage, lines and branches | 90% | 100%, 100% | sign-off coverage (lane whole run) |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | sign-off mutants (lane whole run) |
| lane cells (planned 24,000) | 72,000 synthesized | 25,409 (32,450 at 16) | `make lane-synth` |
| top's own cells (planned 14,000) | 42,000 synthesized | 6,690 (6,129 at 16) | `make top-synth` |
| lane starting utilization | 48% | 48.0% (50.1% placed, 52.5% routed) | `make lane-floorplan`, `lane-check` |
| lane outline, core / die | 48% of the cells and SRAMs | 90.990 x 110.970 um (10,097.2 um2) / 93.150 x 113.130 um (10,538.1 um2) | `make lane-floorplan` |
| block outline, west-east to north-south | about 1:2.5 | 1:2.475; core 216.216 x 538.380 um (116,406.4 um2), die 218.376 x 540.540 um (118,041.0 um2) | `make top-floorplan` |
| channels between lanes | at most 12 um | 11.862 to 11.922 um | `make top-check` on the placed top |
| routing layers | lane M1-M5, top M1-M7 | lane M2-M5 signals (sign-off routing); top M2-M7 signals on the placed top | lane sign-off, `make top-check` |
| SLVT share | at most 32% per level | 0% lane (29,362 cells) | `make slvt-lane` |
| lane setup WNS, clk_mac / clk_upd / clk_sym (SS) | 0 | +29.6 / +68.7 / +113.1 ps | lane final, extracted; sign-off setup +29.6 ps |
| lane hold WNS, func SS / TT / FF | 0 | +20.1 / +12.0 / +6.0 ps | lane sign-off slack |
| lane hold WNS, shift SS / TT / FF | 0 | +20.1 / +12.0 / +6.0 ps | lane sign-off slack |
| lane insertion, clk_mac / clk_upd / clk_sym | 350 / 420 / 420 ps | 205.5 / 173.1 / 195.1 ps | `make clock-lane` on the final lane |
| lane skew per domain, clk_mac / clk_upd / clk_sym | 80 ps | 33.1 / 1.0 / 11.2 ps | `make clock-lane` |
| lane skew, clk_mac against clk_upd / clk_sym | 100 ps | 13.2 / 20.7 ps | `make clock-lane` |
| lane static IR drop per rail | 1% | 0.54% VDD, 0.50% VSS at 37.4 mW | lane sign-off ir |
| top setup WNS, clk_mac / clk_sym (SS) | 0 | +115.8 / +380.6 ps, extracted, after the ECO | top final report, build of 2026-12-21 (commit fece305) |
| top hold, func and shift, SS / TT / FF | 0 | +20.2 / +11.9 / +0.7 ps (FF in shift; +1.5 in func) | recorded whole sign-off run of 2026-12-21 on that final |
| top max slew (SS / TT / FF) | 0.32 ns | 0 pins over, worst 0.300 / 0.265 / 0.261 ns (3 pins over on the first ECO build) | sign-off electrical, same run |
| clock-pin slew at TT | 60 ps | 28.7 ps | sign-off clocks, same run |
| block skew, clk_sym (SS) | 100 ps | 84.3 ps (114.9 ps before the ECO's skew pads) | `make clock-top` on that final |
| top static IR drop per rail | 2% | 1.50% VDD, 1.39% VSS | sign-off ir, same run |
| flat timing, SS setup / SS hold / FF hold | 0 | +29.6 / +20.2 / +1.5 ps | `make flat-timing` on that final |
| DRC, LVS | no error beyond a stock block's | lane pass (the deck ran on 36 of its 120 windows); top LVS passes; **top DRC fails**: M5.AUX.3 (68) and V7.M7.EN.1 (37) on 242 of 1,210 windows, both from the top's grid | sign-off drc, lvs, same run |
| scan | 36 chains shift | 36 chains, longest 859, on the top's final netlist | `make scan-shift-top` on that final |
| nine dividers in phase after reset | in phase | in phase after reset and realignments by 1, 2, 3 edges | `tests/divider_phase` (CI) |
| no control output unknown after reset | none | none | `tests/four_state` (CI) |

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
| [doc/integration.rst](doc/integration.rst) | the lane's ports and timing rules, top-to-lane timing |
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
| `scripts/` | the project's own checks (floorplan, clocks, SLVT share, flat timing) and pictures |
| `signoff/` | sign-off configurations, the locked limits and the pending list |

## Tools

The flow needs Yosys 0.69 (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator 5, Icarus Verilog 13, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which is the project's sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the project's simulations, the lane's flow through placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make lane-place`, `make top-place` | one level through placement |
| `make lane-final`, `make top-final` | one level to GDS |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, then the sign-off command and the project's scripts |

`build/` is the build folder. Each stage leaves its database there and
reruns when the content of its inputs changes.
