Integration notes
=================

``ec_top`` is a hard block of 218.376 x 540.540 um in ASAP7. Its eight lane
partitions stand in four rows of two, port A (lanes 0 to 3) in the two
south rows and port B (lanes 4 to 7) in the two north rows. A strip of
input registers runs along the west edge, a strip of output registers
along the east edge, and a strip along the north edge holds configuration,
clocking and the eight backup SRAMs (:doc:`spec`, Floorplan). Words come in
on the west edge and leave on the east edge, each lane's at the height of
its own row. Configuration, ``sync_pulse``, ``rst_n`` and the test pins are
on the north edge, and ``clk_mac``, the only clock pin, enters at the
middle of the west edge. The south edge has no pins. The supplies come in
on M9 straps that run the full height of the block.

The block is built at 12 coefficients per cycle (``ec_size_pkg``), and its
ID register reads ``0xEC00_000C`` in releases 1.0 and 1.0.1 and
``0xEC00_010C`` in release 1.1 (:doc:`interface`). These notes describe
release 1.1, which is signed off at both levels: it is an ECO of release
1.0's routed layout, and on the finals of the make of commit 2a0bcda the
sign-off command gave SIGNOFF PASS for the lane and the top, in their
whole and release runs, with every project check of release 1.1 passing.
The pins, floorplan and grid are release 1.0's, and so is the clock tree
but for one register added on a leaf. What the pins
do is specified in :doc:`interface` and is not repeated here. Every
figure below names the run that made it, and the runs are listed under
Figures at the end. The figures that the specification's targets judge
are in the README's targets table and are not repeated here.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 6 16 30

   * - edge
     - pins
     - dir
     - clock
     - max / min delay outside (ns)
   * - west
     - ``west_rx_sample[239:0]``, ``west_tx_symbol[95:0]``,
       ``west_word_valid[1:0]``
     - in
     - clk_sym
     - input 1.5 / 0
   * - east
     - ``east_sample[287:0]``, ``east_valid[7:0]``
     - out
     - clk_sym
     - output 1.9 / 0
   * - north
     - ``cfg_in_data[31:0]``, ``cfg_in_valid``, ``cfg_out_ready``
     - in
     - clk_sym
     - input 2.0 / 0
   * - north
     - ``cfg_in_ready``, ``cfg_out_data[31:0]``, ``cfg_out_valid``
     - out
     - clk_sym
     - output 2.0 / 0
   * - north
     - ``sync_pulse``
     - in
     - clk_mac
     - input 0.40 / 0
   * - north
     - ``rst_n``
     - in
     - asynchronous
     - none (Reset, below)
   * - north
     - ``test_mode``, ``scan_en``
     - in
     - none
     - constant in each mode
   * - north
     - ``scan_in[35:0]``
     - in
     - clk_mac in function, scan_clk in shift
     - input 0.1 / 0 in function, 6.0 / 0 in shift
   * - north
     - ``scan_out[35:0]``
     - out
     - clk_mac in function, scan_clk in shift
     - output 0.1 / 0 in function, 6.0 / 0 in shift
   * - west
     - ``clk_mac``
     - in
     - clock
     -
   * - over the block
     - ``VDD``, ``VSS`` (M9)
     - supply
     -
     -

The delays are the neighbour's share of the cycle, as
``constraints/ec_top.func.sdc`` and ``ec_top.shift.sdc`` set them. In
shift every data input and every output gets 6.0 / 0 ns on scan_clk, so the
tester keeps 60% of the 10 ns period, although only the scan ports carry
data then. In function the scan ports are timed on clk_mac with 0.1 ns
outside only so that no port is left untimed.

The SDC measures each budget from the block's own clock arrival. Its
reference is the clock pin of the register nearest the mean arrival of
that clock's registers (``load_data[168]_reg`` for clk_sym and
``u_clock_pipe.sync_capture_reg`` for clk_mac in the final constraints). A
neighbour whose clock reaches its registers at the block's mean arrival
(Clocks, below) therefore sees the budgets as written, and any difference
in arrival comes out of its share. The minimum delay of 0 means that an
input must not change before the clock edge reaches the block's registers.

Every input but ``clk_mac`` is taken as driven by a
``BUFx4_ASAP7_75t_R``, ``clk_mac`` by a ``BUFx8_ASAP7_75t_R`` (the PLL's
clock buffer), and every output as loaded with 8 fF, which is about 40 um
of wire and one gate input. The same drivers and loads hold in both modes.

Pin placement
~~~~~~~~~~~~~

The west and east pins sit on M4 at the die edge and the north pins on M5,
at least 0.192 um apart and 2 um clear of the corners. The floorplan
(``flow/top/floorplan.tcl``) keeps each lane row's west and east pins
within the height of that row. A port's transmit symbols feed all four of
its lanes, so they are split over the port's two rows. The placer put them
as follows (top final, from its DEF):

.. list-table::
   :header-rows: 1
   :widths: 12 36 14 26 12

   * - row (lanes)
     - west pins
     - y (um)
     - east pins
     - y (um)
   * - 0 (0, 1)
     - ``west_rx_sample[59:0]``, ``west_tx_symbol[23:0]``,
       ``west_word_valid[0]``
     - 97.8 to 114.0
     - ``east_sample[71:0]``, ``east_valid[1:0]``
     - 99.9 to 114.0
   * - 1 (2, 3)
     - ``west_rx_sample[119:60]``, ``west_tx_symbol[47:24]``
     - 223.0 to 239.0
     - ``east_sample[143:72]``, ``east_valid[3:2]``
     - 224.9 to 239.0
   * - 2 (4, 5)
     - ``west_rx_sample[179:120]``, ``west_tx_symbol[71:48]``,
       ``west_word_valid[1]``
     - 262.2 to 278.3
     - ``east_sample[215:144]``, ``east_valid[5:4]``
     - 263.3 to 277.4
   * - 3 (6, 7)
     - ``west_rx_sample[239:180]``, ``west_tx_symbol[95:72]``
     - 377.0 to 392.9
     - ``east_sample[287:216]``, ``east_valid[7:6]``
     - 377.0 to 391.0

``clk_mac`` is on the west edge at y = 245.868 um, in the middle row
channel, where the clock trunk turns east. The north pins, at y = 540.540
um:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - pins
     - x (um)
   * - ``cfg_in_*``, ``cfg_out_*``
     - 102.3 to 116.3
   * - ``sync_pulse``
     - 105.7
   * - ``rst_n``
     - 114.5
   * - ``test_mode``, ``scan_en``
     - 138.5, 138.7
   * - ``scan_in``, ``scan_out`` of lanes 0, 2, 4 and 6 (west column)
     - 14.9 to 100.5
   * - ``scan_in``, ``scan_out`` of lanes 1, 3, 5 and 7 (east column)
     - 119.9 to 205.5
   * - ``scan_out[35:32]`` (the top's chains)
     - 103.8 to 115.7
   * - ``scan_in[35:32]`` (the top's chains)
     - 215.7 to 216.3

Clocks
------

Only ``clk_mac`` enters the block. The other clocks are made inside or
share its pin:

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - clock
     - period
     - where
     - what the chip provides
   * - clk_mac
     - 0.9375 ns
     - the ``clk_mac`` pin
     - 1.067 GHz from the PHY PLL (3.2 GHz divided by three)
   * - clk_upd
     - 1.875 ns
     - one edge in two of clk_mac, gated in each lane only
     - nothing
   * - clk_sym
     - 3.75 ns
     - one edge in four of clk_mac, gated in each lane and in the top
     - its phase, through ``sync_pulse``
   * - scan_clk
     - 10 ns
     - the ``clk_mac`` pin in shift
     - the tester's clock

The periods and uncertainties are those of :doc:`spec` (Clocks and modes)
and of the SDC. A chip timing run on the block's netlist needs the block's
clk_sym, a generated clock on the output of the top's divider gate
(``u_clocks.u_sym_gate.u_cell/GCLK``, clk_mac edges 1, 2 and 9), and the
multicycle paths to and from the lane pins. ``constraints/ec_top.func.sdc``
defines them, and the final stage writes them out resolved
(``build/eco/ec_top/8_final.sdc`` for release 1.1).

Insertion delay
~~~~~~~~~~~~~~~

clk_mac runs from the west pin to the middle of the vertical channel,
along it north and south, and into the row channels to each lane's clock
pin, and the top builds its own clk_sym leaves to the lanes' arrival.
The ECO of release 1.1 kept both levels' trees and hung its one new
register on a leaf of the top's clk_sym tree. The clock report (figures
run) measures the insertion and skew of both levels at SS, TT and FF,
each corner in a session of its own with that corner's views and
parasitics. The specification's targets are set at SS: the SS figures
are in the README's targets table, and the figures of every corner,
with the arrival at each lane's clock pin, in
runs/release_1.1_figures.rst. No TT or FF figure is over its SS target.

The port budgets count from the mean clock arrival at the top's own
registers, which the top sign-off gives at every corner:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mean arrival at the top's registers (ps)
     - SS
     - TT
     - FF
     - run
   * - clk_mac
     - 563.8
     - 429.1
     - 350.4
     - top sign-off
   * - clk_sym
     - 546.0
     - 411.4
     - 335.1
     - top sign-off
   * - scan_clk (shift)
     - 546.1
     - 411.6
     - 335.3
     - top sign-off
   * - clk_sym spread at the port registers (function)
     - 46.4
     - 34.6
     - 29.4
     - top sign-off

The top takes more than its planned 245 ps to the lane pin, which the
lane's short tree leaves room for. The latest-register figures take the
part inside each lane from the lane's own clock report of the same
corner, added to the arrival at the lane's clock pin.

clk_sym and the neighbours' words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has no clk_sym pin. The top's west registers capture every west
word, the top's east registers launch every cancelled word, and the
configuration stream is registered at the north edge, all on the block's
own clk_sym. Its edges are clk_mac edges, so the chip times the west, east
and configuration interfaces as single-cycle clk_sym paths of 3.75 ns with
the budgets above. They hold only when the neighbours' clk_sym and the
block's fall on the same clk_mac edges, which ``sync_pulse`` arranges:
the PHY pulses it on one of its clk_sym edges at ``S``, and from edge
``S + 8`` on the block's clk_sym edges are the PHY's (:doc:`interface`,
Clocking and cycle numbering). Before the first pulse after reset the block's phase is
arbitrary, but the block then ignores west words and keeps
``cfg_in_ready`` low.

Inside, nine dividers make clk_sym, one in the top and one in each lane,
and the top-to-lane paths are timed as one clock. The nine leave reset on
the same clk_mac edge and see every sync pulse on the same edge, so they
stay in phase (``tests/divider_phase``, in CI). The chip sees one clk_sym.

Sync pulse
~~~~~~~~~~

``sync_pulse`` enters at x = 105.7 um on the north edge and is captured
at once by ``u_clock_pipe.sync_capture_reg`` on clk_mac. It must reach the
pin within 0.40 ns of the clk_mac edge at the block's registers, so its
source must be a clk_mac register of the PHY whose clock is balanced to
the block's mean clk_mac arrival (Insertion delay) and which sits close to
the pin. With that budget the path inside has the slack of the
``sync_pulse`` rows of :doc:`slack_table` (flat timing); release 1.1 reads
the port after release 1.0's hold buffers, through one more gate.

The capture register is the first of a pipeline of four clk_mac stages.
The lanes take the third stage into their own input register and the top's
divider takes the fourth, so a pulse sampled at pin edge ``S`` reaches all
nine dividers on the same edge and makes ``S + 4j`` the clk_sym edges. A
pulse that disagrees with the current phase stretches one clk_sym cycle
and flushes every lane, so the PHY normally sends one pulse after each
reset.

A pulse sampled at the release edge ``R`` or at ``R + 1`` reaches the
fourth stage while the dividers are still in reset. The fourth stage then
feeds it back into the capture register, so it comes round four clk_mac
cycles later, on the same grid, and all nine dividers take it on one edge.
A pulse sampled before ``R`` is dropped.

Reset
-----

``rst_n`` enters at x = 114.5 um on the north edge. It clears the two-flop
synchronizer (``u_reset_sync``) asynchronously and is released on
clk_mac. The SDC bounds the wire from the pin to both stages to 0.9375 ns
and checks no hold on it, so the chip needs no timing relation between
``rst_n`` and ``clk_mac``. The slack of that bound is in the ``rst_n``
rows of :doc:`slack_table` (flat timing).

Behind the synchronizer, ``u_clock_pipe`` passes the reset on through
clk_mac registers of equal depth to every divider: three stages and the
lane's input register for each lane, four stages for the top's own
divider. The rest of the block therefore enters and leaves reset
synchronously, and clk_mac must run while ``rst_n`` is low, for as many
edges as :doc:`interface` (Reset and start-up) gives. ``tests/divider_phase``
holds it low for 24 clk_mac cycles, and with ``SHORT_RESETS=1`` across
four edges at each phase of the block's clk_sym, with no ``sync_pulse``
near the fall.

In reset both clock gates of every divider are open, so every register of
the block is clocked at the clk_mac rate. The lanes register their reset
on clk_mac one stage ahead of their dividers, which open on the fifth
clk_mac edge after ``rst_n`` falls with every lane register already in
reset. The top's clk_sym registers hang on a reset tree of about 1 ns, too
slow for a reset that arrives one clk_mac cycle before the edge. So the top
takes the reset from the first stage of ``u_clock_pipe``, three cycles
ahead of the dividers, on its next clk_sym edge. Its registers take it on
the clk_sym edge after that, and only then does the top's divider enter
reset and open its gate. Until then the top keeps its clk_sym edges, so no
output takes a new word or beat between them. A disagreeing ``sync_pulse``
near the fall of ``rst_n`` stretches one of those clk_sym cycles to up to
seven clk_mac cycles, and so delays the reset of the outputs, which
:doc:`interface` (Ports) bounds. The top's divider thus enters reset some
cycles after the lanes'. When ``rst_n`` stays low long enough
(:doc:`interface`, Reset and start-up), all nine dividers are in phase
after release, and the lanes' leave reset on the fifth edge after ``R``.
After a shorter low level the top's divider can miss the reset and run on
out of phase with the lanes' until the next ``sync_pulse``. At power-up
the top's divider, its reset registers and the sync pipeline start in any
state and can hold back the top's first two clk_sym edges, so power-up has
figures of its own there. The backup SRAMs stay idle while the gate passes
every edge, since their enables come from registers that are already
reset. The clock power in reset was not measured.

After release, each lane zeroes its four SRAMs (64 clk_upd edges) and
sets its symbol history, and the top zeroes all 256 words of every backup
SRAM (256 clk_sym cycles). The block then waits for the first
``sync_pulse``. While all this runs, ``cfg_in_ready``, ``cfg_out_valid``
and ``east_valid`` are low and west words are ignored. When the pulse comes
within a few cycles of release, ``cfg_in_ready`` rises just under 1 us after
release, and :doc:`interface` (Reset and start-up) gives the exact cycle.
Without a pulse the block never becomes ready. No clock domain can be
reset alone.

Scan
----

The block has 36 chains, four in each lane and four in the top's own
flops, each on its own ``scan_in`` and ``scan_out`` bit. Chain ``4l + i``
is chain ``i`` of lane ``l``, and chains 32 to 35 are the top's. All scan
ports are on the north edge. The lengths below were read on
release 1.1's final netlists (scan shift, figures run), and all 36
chains shifted without error.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - chains
     - ports
     - flops per chain
   * - lane ``l``, chains 0 to 3
     - ``scan_in[4l+3:4l]``, ``scan_out[4l+3:4l]``
     - 858, 859, 858, 859
   * - top, chains 32 to 35
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 531, 531, 531, 532

The longest chain has 859 flops, so a full load takes 859 scan_clk cycles,
8.59 us at the 10 ns period of ``signoff/*.limits.toml``. The shift mode
holds ``test_mode`` and ``scan_en`` at 1 by case analysis, and the function
mode holds both at 0, so neither is timed. The chip must therefore change
them only while the clock is quiet. ``test_mode`` opens every divider's
clock gates, so in shift every register sees scan_clk on the ``clk_mac``
pin, and ``scan_en`` selects the scan input of every flop. Capture, with
``test_mode`` high and ``scan_en`` low, is not a timed mode of the block.
The worst hold in shift is in the README's targets table, from the top
sign-off and from flat timing, and per clock pair in :doc:`slack_table`.

Power
-----

The block's grid is M1 and M2 rails under its own rows, M5 straps, M8
straps over the whole block and M9 straps, with via stacks from M8 down
to the lanes' M5 supply pins (``flow/top/pdn.tcl``). Every M9 strap is a
supply pin. The straps are 1.6 um wide and 1.0 um apart, a VSS and a VDD
strap in every 5.4 um, so that the lateral run on M8 stays short. The
pins of the top final:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 30 30

   * - net
     - layer
     - straps
     - width (um)
     - centres, x (um)
     - y (um)
   * - VSS
     - M9
     - 40
     - 1.6
     - 3.78 + 5.4k, k = 0 to 39
     - 1.071 to 539.469
   * - VDD
     - M9
     - 40
     - 1.6
     - 6.38 + 5.4k, k = 0 to 39
     - 1.071 to 539.469

The chip's grid must reach every one of the 80 straps. The block's drop
was judged with ideal supplies on all of them along their whole length,
so the chip's own drop down to the M9 straps is not part of the block's
3%.

IR drop
~~~~~~~

The specification's 3% per rail is divided between the levels, because
their drops add: 2% for the top, from the M9 pins to the lanes' M5 pins
and the top's own cells, and 1% for the lane, from its M5 pins down.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 26 18

   * - level
     - share
     - worst drop, VDD / VSS
     - power counted
     - run
   * - top
     - 2.0%
     - 10.5 / 9.7 mV, worst at the west column's lanes (``u_lane0``,
       ``2``, ``4`` and ``6``)
     - 313.4 mW, the whole block
     - top sign-off
   * - lane
     - 1.0%
     - 3.8 / 3.5 mV, worst at a coefficient SRAM
     - 37.5 mW per lane
     - lane sign-off

The drops as a share of the supply, per level and summed over the two,
are in the README's targets table. Both analyses are static at 0.70 V
(TT). The power comes from the testbench's ``workload`` run, all eight
lanes at 10G with adaptation on. At the top each lane counts with the
37.5 mW of its own run, and the block's 313.4 mW at 0.70 V is a current
of about 448 mA on each rail. The
activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAMs count with 1.5 mW for each 64 x 64 and 0.4 mW for
each 256 x 32. The power and the drops are therefore estimates.

Keep-outs and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7, including the
west inputs of the east column's lanes and the outputs of the west
column's lanes, which cross the other column on M6 and M7. The lanes route
on M1 to M5. M8 and M9 carry only the grid. In the top sign-off run no
signal net ran above M7 and no wire ran on M8 or M9. The global route
gives the clock nets M4 to M7, but their leaves reach the flops on M2 and
M3. No clock wire runs on M1, M8 or M9. The top's clk_mac, which
carries the trunk to the lanes, has a fifth of its wire on M6 and M7,
while the top's clk_sym, which serves only the top's own registers, has
all but 1.7% of its wire on M2 to M5. The routed clock wire of each level
by layer and clock is in runs/release_1.1_figures.rst (figures run); the
top's figures leave out the wire inside the lanes.

The chip must route nothing over the block on any layer from M1 to M9,
and no feedthrough channel is kept inside it. Chip wires to the pins end
at the die edge on the pin's layer. The block's rows and rails stop 1.08
um inside its die edge. No keep-out around the block has been set or
checked at chip level.

Views and corners
-----------------

``make eco`` writes release 1.1's hand-off views of both levels into
``build/eco/ec_lane/views`` and ``build/eco/ec_top/views``. None of them
is committed. They hold every view below but the shift constraints
(``ec_*.shift.sdc``), which only ``make views`` writes, for release 1.0
(README, Known weaknesses).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``ec_lane.gds``, ``ec_top.gds``
     - final layout; the top's holds the lane's layout, and the SRAM cells
       are empty
   * - ``ec_lane.lef``, ``ec_top.lef``
     - abstract with the pins and one obstruction over the block on each
       layer that it uses
   * - ``ec_*_SS.lib``, ``ec_*_TT.lib``, ``ec_*_FF.lib``
     - late timing model of each corner, every arc against the ``clk_mac``
       pin, written from the extracted final without a driving cell on the
       ports: the late clock-to-output of each output, and each input's
       setup and hold as a table over the pin's transition
   * - ``ec_*_SS_early.lib``, ``ec_*_TT_early.lib``, ``ec_*_FF_early.lib``
     - early timing model of each corner, the same as the late one but
       with the early clock-to-output of each output
   * - ``ec_lane.v``, ``ec_top.v``
     - final netlists; the top holds ``ec_lane`` eight times
   * - ``ec_*_slow.spef``, ``ec_*_typical.spef``, ``ec_*_fast.spef``
     - extracted parasitics of each corner
   * - ``ec_*.sdc``, ``ec_*.shift.sdc``
     - function and shift constraints with the port budgets resolved on
       the final layout

A chip times the block with both models of a corner, the late one for
setup and the early one for hold. In OpenSTA or OpenROAD, for the slow
corner:

.. code-block:: tcl

   read_liberty -corner slow -max ec_top_SS.lib
   read_liberty -corner slow -min ec_top_SS_early.lib

and likewise ``ec_top_TT.lib`` with ``ec_top_TT_early.lib`` and
``ec_top_FF.lib`` with ``ec_top_FF_early.lib``. In a tool that pairs
libraries, the early model is the min version of the late one. Both give
the cell ``ec_top`` with the same pins and constraints. The chip's clock
must be propagated to ``clk_mac``. With an ideal clock the tools take
the block's own insertion (the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk_mac``) out of every arc, and every
clock-to-output then reads short by the block's insertion delay. With
the clock propagated, a hold path takes the early arc and a setup path
the late one, as a small wrapper in sta showed on release 1.0.1's SS
models (runs/top_views.rst).

Each input's setup and hold is a table over the pin's transition at 0
and 200 ps in the models of both levels, since the first cells behind a
pin are slower on a slow edge. The top's inputs carry a
``max_transition`` of 200 ps, the end of the table, so that the chip's
repair keeps their edges inside it. The lane's early models are used
only to write the top's early model, whose ``scan_out`` arcs run through
the lanes.

The models were compared with flat timing of both netlists on the west,
east, configuration and ``sync_pulse`` paths at SS, TT and FF (views
check, ``scripts/top_liberty_check.tcl``, in ``make eco-views-check`` on
the ECO make's finals and views). Setup from the late model and hold
from the early one agree with flat timing to 0.1 ps at both input edges.
The late clock-to-output reads up to 5.4, 3.8 and 2.9 ps earlier than
flat timing at SS, TT and FF, so a chip's setup check on these outputs is
optimistic by that much. The early clock-to-output reads up to 5.6, 4.0
and 3.2 ps earlier, which is pessimistic for hold. Release 1.0's models,
which carried only the late clock-to-output and one setup and hold
figure per input, fail the same check (runs/top_views.rst).

The lane's models were compared with flat timing pin by pin at SS and FF on
the clk_sym pins both ways, ``sync_pulse`` and the scan pins (``make
eco-lane-model-check`` on the ECO make's finals and views, by the check
and tolerances of ``runs/lane_model_check.rst``). They carry no OCV derate
on the lane's part of a path and only the late clock-to-output, so the top
sign-off reads hold at every lane pin optimistic, by up to 9.4 ps at FF
and 17.9 ps at SS. Top-to-lane setup reads up to 120.9 ps optimistic,
84 ps of it because the SDC times these paths with clk_mac's 28 ps
uncertainty at the lane's clock pin, where the lane captures on clk_sym
with 112 ps. Flat timing passes every class, at worst +13.7 ps hold at FF
(lane to top) and +98.0 ps setup at SS (``sync_pulse``). The lane's early
models remove the clock-to-output part of the hold optimism, but the top's
sign-off does not read them.

The corners are the ASAP7 NLDM libraries that ``flow/common/kit.tcl``
reads, in their LVT and RVT flavours (no SLVT cell is used):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - corner
     - voltage
     - temperature
     - use
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold in both modes, clock insertion and skew
   * - TT
     - 0.70 V
     - 25 C
     - setup and hold in both modes, power, IR drop, clock-pin slew
   * - FF
     - 0.77 V
     - 0 C
     - setup and hold in both modes

Timing runs with 5% OCV on every cell and net. The kit has one set of
extraction rules, so the three SPEF files of a level carry the same
parasitics. Each mode's SDC sources the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``) to find its reference
register, and a chip flow without them can read the resolved
``8_final.sdc`` for function instead.

The SRAM macros (``fakeregfile_64x64``, ``fakeram7_256x32``) have one
typical Liberty view, which is used at every corner with a 10% derate
(0.90 early, 1.10 late). Every slack on this page rests on them, and the
top's slacks also rest on the lane's timing model, so all of them are
estimates. The SRAMs have no layout in the kit. They are empty cells
in both GDS files, and DRC and LVS do not look inside them.

The top sign-off reads the lanes through their models, which give each
input's setup and hold over the pin's transition. Its worst setup and
hold, and those of flat timing of the whole hierarchy on every level's
netlist and parasitics, are in the README's targets table; flat timing's
worst slack per clock pair, mode and corner is in :doc:`slack_table`.

Lane partition
--------------

The sections below serve a new hardening of the lane. The lane is built
from the same ``ec_size_pkg`` as the top, which passes no parameter to its
lanes. The top is synthesized against the lane's timing model, which has
no parameters, so nothing but the ID register and the testbench checks
that both levels were built from the same package.

Lane ports
~~~~~~~~~~

Every lane port is registered on both sides of the boundary. Times are lane
clk_sym edges: edge ``G`` is the edge at which the lane's input registers
capture.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_mac``
     - in
     - clock
     - the only clock pin
   * - ``rst_n``
     - in
     - clk_mac
     - synchronous reset from the top's pipeline, active low
   * - ``sync_pulse``
     - in
     - clk_mac
     - one-cycle pulse from the top's sync pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - static, scan
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan_clk
     - four chains; ``scan_out`` is tied low in the RTL and driven after
       scan insertion
   * - ``cfg_rate[1:0]``
     - in
     - clk_sym
     - port rate: 0 10G, 1 5G, 2 2.5G
   * - ``cfg_adapt_en``, ``cfg_step[7:0]``
     - in
     - clk_sym
     - CTRL fields
   * - ``cfg_soft_reset``
     - in
     - clk_sym
     - one-cycle pulse
   * - ``cfg_save``
     - in
     - clk_sym
     - one-cycle pulse, starts a save
   * - ``load_active``
     - in
     - clk_sym
     - high for exactly ``8R + 16`` cycles during a restore
   * - ``load_valid``, ``load_index[6:0]``, ``load_data[31:0]``
     - in
     - clk_sym
     - restore beats: ``load_index`` is ``{row[3:0], source[1:0], half}``;
       at ``C = 12`` a beat with ``half`` = 1 writes only the row's third
       coefficient, from ``load_data[15:0]``
   * - ``save_valid``, ``save_index[6:0]``, ``save_data[31:0]``
     - out
     - clk_sym
     - save beats, same index layout, in ascending index order;
       ``save_data[31:16]`` is 0 when ``half`` = 1 at ``C = 12``
   * - ``sts_clearing``
     - out
     - clk_sym
     - the lane is clearing its SRAMs after a block reset, a soft reset or
       a rate change
   * - ``sts_overrun``
     - out
     - clk_sym
     - one-cycle pulse for each word dropped for coming too soon
   * - ``word_valid``, ``rx_sample[29:0]``, ``tx_symbol[47:0]``
     - in
     - clk_sym
     - the lane's west word: ``rx_sample`` phase ``p`` at ``p*10``,
       ``tx_symbol`` pair ``q`` phase ``p`` at ``(3q+p)*4``
   * - ``out_valid``, ``out_sample[35:0]``
     - out
     - clk_sym
     - cancelled word, phase ``p`` at ``p*12``

The west edge of the lane carries ``rx_``, ``tx_`` and ``word_valid``, the
east edge ``out_``, and the north edge the clock and the rest. The lane's
SDC gives the top's wire 60% of each period: 2.25 ns outside on the
clk_sym ports and 0.5625 ns on ``rst_n``, ``sync_pulse`` and the scan
ports in function, 6.0 ns on every port in shift. It takes every input as
driven by a ``BUFx2_ASAP7_75t_R`` (``clk_mac`` by a ``BUFx4``) and every
output as loaded with 10 fF.

Lane timing rules
~~~~~~~~~~~~~~~~~

- A word captured at edge ``G`` leaves the lane's output register at edge
  ``G + 6`` at every rate.
- Configuration inputs captured at edge ``G`` apply to the word captured at
  the same edge.
- ``cfg_soft_reset`` captured at ``F``: outputs due at ``F`` and later are
  dropped, words captured at ``F`` to ``F + 39`` are ignored, the SRAMs are
  zeroed (64 clk_upd edges), the history is set to code 0, and words are
  taken from ``F + 40`` in a new epoch whose first 24 words make no update.
  ``sts_clearing`` is high meanwhile, and a save in progress stops.
- A change of ``cfg_rate`` captured at edge ``F`` does exactly what a soft
  reset captured at ``F`` does. Word spacing is judged by the new rate
  from the word captured at ``F`` on. The top never changes the rate while
  a lane of the port saves or restores.
- ``load_active`` first captured high at ``F``: outputs due at ``F`` and
  later are dropped, no pass runs, and words enter the history only until
  ``F + 8R + 23``. The top sends the ``8R`` load beats at edges ``F + 8``
  to ``F + 8R + 7``, one per cycle in ascending index order, and the lane
  writes each one before the next arrives. A new epoch starts at
  ``F + 8R + 24``.
- A disagreeing sync pulse registered by the lane at clk_mac edge ``L``
  stops the passes in flight in the cycle after ``L``. Update writes on
  clk_upd edges up to ``L`` land and later ones are dropped, since the
  stretched cycle breaks their schedule. The lane flushes from its next
  clk_sym edge ``F`` (clk_mac edge ``L + 5``): outputs due at ``F`` and
  later are dropped, words captured at ``F`` to ``F + 7`` enter the history
  only, and a new epoch starts at ``F + 8``. Clear and restore writes go on
  through the stretch.
- On ``cfg_save`` the lane sends one beat for each index from 0 to
  ``8R - 1``. It takes the beat's coefficients from a MAC read of their
  row and, when no pass is reading, reads the row itself.

Top-to-lane timing
~~~~~~~~~~~~~~~~~~

A configuration packet whose last beat is on the pins in cycle ``a`` is
registered by the top at pin edge ``a + 1``, decoded into the register
file at ``a + 2``, loaded into the top's lane output registers at ``a + 3``
and captured by the lane at ``a + 4``. The west word of pin cycle ``a + 2``
reaches the lane on the same edge, which gives the rule in
:doc:`interface`.

The lane must register ``rst_n`` and ``sync_pulse`` exactly once before
its divider, because the top's reset and sync pipelines count the lane's
input register as their fourth stage (Sync pulse, above).

Figures
-------

Every figure on this page comes from one of these runs. All are at 12
coefficients per cycle, on release 1.1's finals: the make of commit
2a0bcda (2026-12-24), which laid out release 1.1 as an ECO on release
1.0's finals (runs/eco_repairs.rst). Release 1.0's figures are in its
own records (runs/clean_signoff.rst, runs/release_1.0.rst,
runs/release_1.0.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - what it is
     - record
   * - ECO make
     - ``make eco`` at commit 2a0bcda: release 1.1's finals and views of
       both levels, and their final reports; ``make eco-checks``,
       ``make eco-views-check`` and ``make eco-lane-model-check`` on them
     - ``runs/eco_repairs.rst``
   * - top final
     - the top's final database and DEF of that make; its pins and
       outline are release 1.0's (sign-off ``frozen``: no change)
     - ``runs/eco_repairs.rst``
   * - top sign-off
     - whole sign-off run of ``ec_top-round`` on those finals, SIGNOFF
       PASS with 30 checks passed
     - ``runs/eco_repairs.rst``, ``runs/signoff.csv``
   * - lane sign-off
     - whole sign-off run of ``ec_lane-round`` on those finals, SIGNOFF
       PASS with 29 checks passed
     - ``runs/eco_repairs.rst``, ``runs/signoff.csv``
   * - release
     - ``make release-eco`` on the same build folder (``signoff run
       --release`` on both levels), SIGNOFF PASS with 30 checks at the
       lane and 31 at the top
     - ``runs/eco_repairs.rst``
   * - figures run
     - ``make eco-clock``, ``make eco-slack-table``, ``make
       eco-scan-shift``, SLVT share and ``make top-check`` on the same
       finals, 2026-12-25
     - ``runs/release_1.1_figures.rst``, :doc:`slack_table`

The block's outline, 218.376 x 540.540 um, is that of ``make
top-floorplan`` at commit b875660 (:doc:`spec`, Floorplan), with the grid
of commit d1452aa (core M8 straps of 0.992 um and a 0.2 um halo north of
each lane).
