Divider phases in the final netlists
====================================

Each of the nine partitions (the top and the eight lanes) has its own clock
divider, a two-bit phase counter on clk_mac that drives the clk_upd and
clk_sym clock gates. Top-to-lane clk_sym paths are timed as if the nine
clk_sym gates were one clock, which holds only while the nine counters
agree. The RTL test (``tests/divider_phase/run.sh``) shows that they do.
Here we repeat the same stimulus on the final netlists: the ``ec_top``
netlist with the ``ec_lane`` netlist at each of its eight places, simulated
in Verilator with the kit's ASAP7 cell models.

The lines below were printed on 2026-12-22 by ``run_netlist.sh`` on the
final netlists of the fourth clean build (flow of commit 34d4021, with
the top's setup ECO of runs/clean_signoff.rst), the unskewed run through
``make divider-netlist`` within the resumed ``make signoff`` and the
skewed one as ``make divider-netlist
DIVIDER_NETLIST_DIR=build/checks/divider_netlist_skew
DIVIDER_NETLIST_ARGS="--skew-lane 5"``. Each variant takes about 13
minutes to build on four threads, and a simulation takes under a second.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - level
     - netlist
     - origin
   * - ``ec_top``
     - ``build/ec_top/8_final.v``, written 2026-12-22 02:56
       (sha256 ``317ae7fc25af4027``...)
     - final top after the setup ECO
   * - ``ec_lane``
     - ``build/ec_lane/8_final.v``, written 2026-12-21 19:37
       (sha256 ``35832d9e45d1937a``...)
     - final lane

Each ``8_final.v`` holds the same cell instances as the netlist written
from its ``8_final.odb`` (``tests/scan_shift/netlist.tcl``), less the
filler and decap cells.

What the testbench observes
---------------------------

The runner finds these instances by name in the netlists and writes them
into the testbench's probe file. A netlist without them fails the run.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - unit
     - phase counter
     - clock gates
   * - top
     - ``\u_clocks.count[1:0]_reg``
     - ``\u_clocks.u_sym_gate.u_cell``
   * - each of ``u_lane0`` to ``u_lane7``
     - ``\phase[1:0]_reg``
     - ``\u_clocks.u_sym_gate.u_cell``, ``\u_clocks.u_upd_gate.u_cell``

In the lane, synthesis merged the divider's counter with the lane's own
``phase`` register, so the counter carries that name. The top's divider
has no clk_upd gate, because nothing in the top uses clk_upd.

The stimulus is that of the RTL test: reset, one sync pulse, then pulses
one, two and three clk_mac edges away from the counters. From clk_mac edge
13 on, the testbench checks at every falling edge that every lane's counter
equals the top's, that every lane's clk_sym gate pulsed on the same edge as
the top's and every clk_upd gate on the same edge as lane 0's, and that the
top's clk_sym edges fall 8, 12, 16 and so on edges after each pulse.
``cfg_in_ready`` must be high at the end. Every register starts from a
random value of the given seed (``--x-initial unique``), so the phase after
reset comes from the reset pipelines and not from the simulator's zeros.

Results
-------

The nine dividers agree after reset, after the first sync pulse and after
each realignment::

    divider netlist: top build/ec_top/8_final.v
    divider netlist: lane build/ec_lane/8_final.v
    divider netlist: dut.\u_clocks.count[0]_reg
    divider netlist: dut.\u_clocks.count[1]_reg
    divider netlist: dut.u_lane0.\phase[0]_reg
    divider netlist: dut.u_lane0.\phase[1]_reg
    divider netlist: seed 1
    phase after            top l0 l1 l2 l3 l4 l5 l6 l7
    reset                  2 2 2 2 2 2 2 2 2
    first sync             0 0 0 0 0 0 0 0 0
    realignment by 1       0 0 0 0 0 0 0 0 0
    realignment by 2       0 0 0 0 0 0 0 0 0
    realignment by 3       0 0 0 0 0 0 0 0 0
    end                    3 3 3 3 3 3 3 3 3
    DIVIDER NETLIST PASS

Seeds 2 to 5 (``DIVIDER_SEED``) printed the same lines and passed on an
earlier top build's netlist (commit 589caea); on the release netlists
only seed 1 was run. The first pulse disagrees with the counters, and the
picture further down shows it stretching one clk_sym cycle to five clk_mac
cycles (clk_sym edges 62, 66 and 71) in all nine dividers at once.

A skewed lane
-------------

``run_netlist.sh --skew-lane 5`` places one extra flop on ``u_lane5``'s
``sync_pulse`` pin in a copy of the top netlist, clocked from that lane's
own clk_mac pin net, so lane 5 gets every sync pulse exactly one clk_mac
cycle late. Its counter then lags the others by one edge, and every later
pulse reaches it just as late, so no realignment puts it back. The run
fails with exit 1::

    divider netlist: top build/ec_top/8_final.v
    divider netlist: lane build/ec_lane/8_final.v
    divider netlist: sync_pulse of u_lane5 delayed by one clk_mac cycle
    divider netlist: dut.\u_clocks.count[0]_reg
    divider netlist: dut.\u_clocks.count[1]_reg
    divider netlist: dut.u_lane0.\phase[0]_reg
    divider netlist: dut.u_lane0.\phase[1]_reg
    divider netlist: seed 1
    phase after            top l0 l1 l2 l3 l4 l5 l6 l7
    reset                  2 2 2 2 2 2 2 2 2
    edge 67: lane 5 at phase 1, top at 0
    edge 69: lane 5 at phase 1, top at 2
    edge 69: lane 5 gates clk_sym 0 clk_upd 0, top clk_sym 0, lane 0 clk_upd 1
    edge 70: lane 5 at phase 2, top at 3
    edge 70: lane 5 gates clk_sym 0 clk_upd 1, top clk_sym 0, lane 0 clk_upd 0
    edge 71: lane 5 at phase 3, top at 0
    edge 71: lane 5 gates clk_sym 0 clk_upd 0, top clk_sym 1, lane 0 clk_upd 1
    edge 72: lane 5 at phase 0, top at 1
    edge 72: lane 5 gates clk_sym 1 clk_upd 1, top clk_sym 0, lane 0 clk_upd 0
    edge 73: lane 5 gates clk_sym 0 clk_upd 0, top clk_sym 0, lane 0 clk_upd 1
    first sync             0 0 0 0 0 0 3 0 0
    realignment by 1       0 0 0 0 0 0 3 0 0
    realignment by 2       0 0 0 0 0 0 3 0 0
    realignment by 3       0 0 0 0 0 0 3 0 0
    end                    3 3 3 3 3 3 2 3 3
    DIVIDER NETLIST FAIL: 1427 edges out of phase, 1426 edges with unequal gates, 0 misplaced clk_sym edges

.. image:: divider_phase_netlist.png

The picture shows the clk_sym gate outputs around the first sync pulse in
both runs, drawn by ``scripts/divider_wave.py`` from the samples that the
testbench prints with ``+trace`` (seed 1), on the earlier top build's
netlist; it was not drawn again. A lane whose counter leaves the
top's is drawn in orange.

The runner also stops with exit 1, before it builds anything, on a missing
netlist, on the lane netlist given as the top, on a lane netlist without
``\phase[1]_reg``, and on one in which that register is not a scan flop.

The clean build of commit 8bae99c
---------------------------------

The same two runs were made on the final netlists of the clean build of
commit 8bae99c (runs/clean_signoff.rst, seventh attempt): the top's
``build/ec_top/8_final.v`` (sha256 ``10c1cbd1b57db42a``...) and the lane's
``build/ec_lane/8_final.v`` (sha256 ``35832d9e45d1937a``..., the same lane
netlist as above). The unskewed run, inside that ``make -j3 signoff``,
printed the table above line for line and ``DIVIDER NETLIST PASS``. The
run with ``--skew-lane 5``, made after the make in the same build folder,
printed the same lines as the skewed run above, ending in::

    first sync             0 0 0 0 0 0 3 0 0
    realignment by 1       0 0 0 0 0 0 3 0 0
    realignment by 2       0 0 0 0 0 0 3 0 0
    realignment by 3       0 0 0 0 0 0 3 0 0
    end                    3 3 3 3 3 3 2 3 3
    DIVIDER NETLIST FAIL: 1427 edges out of phase, 1426 edges with unequal gates, 0 misplaced clk_sym edges

and make stopped with an error, as it should.

Not checked
-----------

- Timing. Verilator ignores the cells' specify blocks, so the run is zero
  delay. It checks the logic of the netlists (reset and sync pipeline
  depths, counters, gates), not when the nine clk_sym edges arrive, which is
  for the clock report and flat timing.
- Unknown values. Verilator is two-state, so X is not propagated. Five
  random starts stand in for it here, and the X checks are on the RTL
  (``tests/four_state``).
- Cell models. LVT and SLVT cells are simulated with the RVT models of the
  same function. Scan flops use the project's model
  (``tests/scan_shift/scan_flop.sv``) and the reset synchronizer's flops use
  ``tests/divider_phase/reset_flop.sv``, because the kit's UDPs update in
  the clock's own time step. The clock gates use the kit's model.
- Other operation. Only the functional mode at 0.9375 ns is run, with
  ``test_mode`` and ``scan_en`` low, no words, no configuration traffic and
  no lane soft reset.
