# Changde-EC

Changde-EC is the echo and NEXT canceller of a dual-port NBASE-T
(2.5/5/10GBASE-T) PHY, implemented in ASAP7 at 1.067 GHz. Each of the
eight pairs has a lane that subtracts from its receive samples an estimate
made from the transmit symbols of all four pairs of its port. The estimate
is a polyphase FIR of 64, 128 or 256 taps (10G, 5G, 2.5G) whose
coefficients adapt by sign-sign LMS. The lane partition `ec_lane` is
hardened once and placed eight times in the top `ec_top`, with 40 SRAM
macros in all. The RTL is SystemVerilog, and the flow is our own Yosys and
OpenROAD Tcl, one script per stage, driven by make.

![ec_top placed](runs/ec_top_place.png) ![ec_lane routed](runs/ec_lane_final.png)

The block (left, placed, 236.6 x 585.9 um) holds the eight lanes in four
rows of two, with the backup SRAMs in the north strip. The lane (right,
routed, 102.3 x 124.5 um) has two SRAMs at each side, the symbol history
(orange) in the north-west, the MAC (green) in the middle, and most cells
in grey, where synthesis dropped the unit from their names.

**Status: not signed off.** The RTL, the testbench and both levels' flows
are complete at full size. Sign-off's function checks pass (bench,
coverage, mutants), and both levels pass `signoff run --early`. The lane
is routed with no violations, and sign-off, run on it group by group,
passes every check, DRC and LVS included, except slack, which misses
hold by 7 to 13 ps at one SRAM pin in function mode and at input ports in
shift mode. The top has been
taken through its clock tree and global route on views of the placed lane;
its detailed route has not finished, so the top has no GDS and has not
been through sign-off. Neither mode is closed. Open items, each with its
figure, are in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named in the last column. Runs before
detailed routing use estimated parasitics, and every timing figure rests
on the typical-only SRAM views, so all timing figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| cancelled samples per clk_sym cycle, 10G on all lanes | at least 24 | 24 | sign-off bench, `workload` |
| latency, receive word to cancelled word | 9 clk_sym cycles at every rate | 9 in every run | sign-off bench, all 12 runs |
| RTL coverage, lines and branches | 90% | 100%, 100% | sign-off coverage |
| mutants caught, all modules / control | 85% / 70% | 90% / 90% | sign-off mutants |
| lane cells (planned 24,000) | 72,000 synthesized | 32,450 | `make lane-synth` |
| top's own cells (planned 14,000) | 42,000 synthesized | 6,129 | `make top-synth` |
| lane starting utilization | 48% | 48.0% (52.3% routed) | `make lane-floorplan`, lane final |
| block outline, west-east to north-south | about 1:2.5 | 1:2.476, 236.6 x 585.9 um | `make top-check` |
| channels between lanes | at most 12 um | 11.85 to 11.92 um | `make top-check` |
| routing layers | lane M1-M5, top M1-M7 | met | `make lane-check`, `top-check` |
| SLVT share | at most 32% per level | 0% lane, 0% top | `make slvt-lane`, `slvt-top` |
| lane setup WNS, clk_mac / clk_upd / clk_sym (SS) | 0 | +34.1 / +66.2 / +322.9 ps | lane final, extracted |
| lane hold WNS, func SS / FF | 0 | +60.9 / **-7.3 ps (1 endpoint)** | lane final; sign-off timing |
| lane hold WNS, shift SS / TT / FF | 0 | **-12.6 / -6.5 / -9.6 ps** (input ports) | sign-off timing on the lane |
| top setup WNS, clk_mac / clk_sym (SS) | 0 | +130.4 / +291.1 ps | top global route |
| top hold WNS, SS / FF | 0 | +5.4 / -14.5 ps (with 20 ps flow margin) | top global route |
| lane insertion, clk_mac / clk_upd / clk_sym | 350 / 420 / 420 ps | 215.0 / 187.8 / 210.2 ps | `make clock-lane` on the final lane |
| lane skew per domain, clk_mac / clk_upd / clk_sym | 80 ps | 31.4 / 6.6 / 17.4 ps | `make clock-lane` |
| lane skew, clk_mac against clk_upd / clk_sym | 100 ps | 23.2 / 25.6 ps | `make clock-lane` |
| block insertion, clk_mac / clk_sym | 595 / 714 ps | 572.2 / 654.4 ps | `make clock-top`, top global route |
| block skew, clk_mac / clk_sym | 100 ps | 93.2 / **212.0 ps (missed)** | `make clock-top` |
| static IR drop per rail | 1% lane, 2% top | lane 0.54% at 42.5 mW; top not run | sign-off ir on the lane |
| DRC, LVS | no error beyond a stock block's | lane DRC and LVS pass; top not run | sign-off decks on the lane |
| scan | 36 chains shift | lane's 4 chains of 1,032 on the final netlist; all 36 on the placed top | `make scan-shift-lane`, `scan-shift-top` |
| nine dividers in phase after reset | in phase | in phase after reset and realignments by 1, 2, 3 edges | `tests/divider_phase` |
| no control output unknown after reset | none | none | `tests/four_state` |

The figures come from the commit that carries this README, except those
of the top's global route, which come from the flow of the top's back-end
commit on views of the placed lane. Sign-off's gate simulation, equivalence
and RTL checks pass on the routed lane. RTL freeze has not been declared,
because the top has not been through them.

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
