Echo and NEXT canceller
=======================

The block cancels echo and near-end crosstalk for a dual-port NBASE-T PHY.
Each port has four pairs and each pair has its own lane. A lane subtracts
from its pair's receive samples an estimate made from the transmit symbols
of all four pairs of its port: its own pair's (echo) and the other three
(NEXT). The estimate is a polyphase FIR whose coefficients adapt by
sign-sign LMS. The block is hardened in ASAP7 as two levels, the lane
partition ``ec_lane``, placed eight times, and the top ``ec_top``. Pins,
registers and packets are in :doc:`interface`.

Function
--------

Symbols and samples
~~~~~~~~~~~~~~~~~~~

A word carries, for each lane, three receive samples ``rx[3n+p]`` (10-bit
two's complement, ``p`` = 0, 1, 2) and, for each of the port's four pairs
``q``, three PAM16 symbol codes ``s_q[3n+p]`` (0 to 15). Here ``n`` counts
the words that the lane has taken since its history was last set (block
reset or soft reset). A code ``s`` stands for the level ``L(s) = 2s - 15``,
so levels are odd, from -15 to +15, and never zero. Before the first word,
every history entry holds code 0.

Estimate and output
~~~~~~~~~~~~~~~~~~~

Each lane holds four filters, one per source pair ``q``, each of ``T``
16-bit signed coefficients ``c_q[k]``. The lane reads ``C`` coefficients
per clk_mac cycle (``COEFS_PER_CYCLE``, 12 in this design), ``C/4`` per
source, for 4, 8 or 16 cycles a word, so ``T`` is ``C``, ``2C`` or ``4C``
at 10G, 5G or 2.5G. At ``C = 12`` that is 12, 24 or 48 taps per source and
48, 96 or 192 taps in the lane. For output sample ``3n+p``:

.. code-block:: text

   acc[3n+p]  = sum over q = 0..3, k = 0..T-1 of c_q[k] * L(s_q[3n+p-k])
   est[3n+p]  = (acc[3n+p] + 512) >>> 10    (arithmetic shift, rounds half up)
   out[3n+p]  = sat12(rx[3n+p] - est[3n+p])  (saturates to -2048..2047)

``acc`` needs 29 bits: a product has 21, the ``C`` products of one cycle
at most 25 (``C`` up to 16), and 16 cycles four more.

The rounding is that of release 1.1. Release 1.0 rounds the estimate down
(``est = acc >>> 10``), which leaves every output half an LSB high on
average, and no coefficient can cancel a constant offset. The lane forms
the 1.1 output as ``sat12(rx - (acc >>> 10) - acc[9])``, so bit 9 of the
accumulator is subtracted as a borrow. A tie rounds towards plus infinity
(``acc = 512`` gives ``est = 1``, ``acc = -512`` gives ``est = 0``). The
difference before saturation is 20 bits wide and cannot overflow, because
its lowest value is -512 - (2^18 - 1) - 1 = -262,656 (``rx = -512`` with
``acc = 2^28 - 1``). The error sign of Adaptation is taken from this
unsaturated difference, which has the sign of ``out``. Latency, saturation
and adaptation are the same in both releases. Some samples where the two
differ:

.. list-table::
   :header-rows: 1

   * - ``rx``
     - ``acc``
     - ``out``, release 1.0
     - ``out``, release 1.1
   * - 100
     - 5,632
     - 95
     - 94
   * - -10
     - -2,560
     - -7
     - -8
   * - 0
     - 512
     - 0 (error sign +1)
     - -1 (error sign -1)
   * - -512
     - 1,572,352
     - -2047
     - -2048, not saturated
   * - 511
     - -1,572,352
     - 2047
     - 2046

Adaptation
~~~~~~~~~~

The error sign of phase ``p`` is ``e_p = +1`` when ``out[3n+p] >= 0`` and
``-1`` otherwise. The sign of a symbol is ``+1`` for codes 8 to 15 and
``-1`` for 0 to 7. Word ``n`` updates the coefficients of the SRAM rows of
its parity, where row ``r`` holds taps ``(C/4)r`` to ``(C/4)r + C/4 - 1``
(``3r`` to ``3r+2`` at ``C = 12``) and ``r`` is below 4, 8 or 16.
For each such tap ``k`` of each source ``q``:

.. code-block:: text

   delta = step * (e_0 * sign(s_q[3n-k]) + e_1 * sign(s_q[3n+1-k]) + e_2 * sign(s_q[3n+2-k]))
   c_q[k] = sat16(c_q[k] + delta)

``step`` is the lane's 8-bit unsigned CTRL field, so ``delta`` is one of
``-3``, ``-1``, ``+1``, ``+3`` times ``step``. Parity counts words within an
epoch: the first word after a flush, a block reset or a soft reset is word
0 (even) of its epoch.

The adaptation delay ``D`` is 5, 4 and 3 at 10G, 5G and 2.5G. The update of
epoch word ``m`` is used first by epoch word ``m + D``, and never by an
earlier word. So, with epoch words counted from 0, the estimate of word
``n`` uses exactly the updates of words ``0`` to ``n - D``, applied in
order. An update is made only if ``adapt_en`` is 1, and with the ``step``
in force, when the lane takes word ``m + D - 1`` (that word's pass writes
it). The first 24 words after a block or soft reset make no update.

Rows beyond those in use are neither read nor written by the datapath. At
reset, at soft reset and at a rate change every row of every lane SRAM is
zero, so a new rate always starts from zero coefficients (or from a
restore). Keeping the rows instead would let a rate start from rows trained
at two different rates, for example rows 0 to 3 from 10G and rows 4 to 7
from 2.5G at a change from 2.5G to 10G and then to 5G.

Reference model
~~~~~~~~~~~~~~~

``model/ec_model.sv`` is the bit-exact word-level model of the above and
of the flush, save and restore rules of :doc:`interface`. The testbench
scoreboards every east word against it.

The files in ``rtl``, ``model`` and ``tb`` are those of release 1.0 and
stay as they are. Release 1.1 is made from them by the patches in ``eco``,
which ``make eco-src`` applies to a copy in ``build/eco/src``:
``round_rtl.patch`` and ``round_model.patch`` for the rounding,
``sync_start_rtl.patch`` for a first ``sync_pulse`` at the release edge and
``reset_entry_rtl.patch`` for the top's clk_sym reset on reset entry
(:doc:`interface`, Reset and start-up and Ports). The testbench needs no
change, since it takes the expected ID from the model.
``tests/cases/round_half_up`` checks the rounding and the error sign at the
lane's output stage against the values above (``runs/eco_round_tests.rst``).
``tests/cases/first_sync_pulse`` and ``tests/cases/reset_entry`` check the
other two repairs at the pins, and both fail on release 1.0.

Size
----

``COEFS_PER_CYCLE`` (``C``) sets the size of the lane and is a parameter of
``ec_lane`` and ``ec_top``. The top passes its value to the eight lanes
and shows it in the ID register. The RTL works at ``C = 12`` and
``C = 16``, and the design is built at 12. The specification accepts 12 to
20 and describes a lane SRAM row as four 16-bit coefficients, which is the
row at the planned ``C = 16``. The array reads one row from each of its four
SRAMs per cycle, so a row must hold ``C/4`` coefficients to give ``C`` per
cycle, and we read the specification's row of four as a row of ``C/4``.
``C`` must then be a multiple of 4, and a 64-bit row allows at most four,
so 12 and 16 are the two values that fit. ``C = 20`` would need 80-bit rows.

We chose 12 because the lane at 16 synthesized a third above its cell
estimate (Floorplan, below), and 12 is the accepted value closest to it.
The figures that follow from it:

.. list-table::
   :header-rows: 1

   * - item
     - ``C = 12``
     - ``C = 16``
   * - taps in the lane at 10G, 5G, 2.5G
     - 48, 96, 192
     - 64, 128, 256
   * - products (``3C``)
     - 36
     - 48
   * - inputs of each adder tree
     - 12
     - 16
   * - coefficients in a 64-bit SRAM row
     - 3 (bits 47:0, bits 63:48 zero)
     - 4
   * - symbol codes per source in the history
     - 50, and 3 older signs
     - 66, and 3 older signs
   * - saved coefficients per lane
     - 336
     - 448
   * - backup words per lane
     - 224
     - 224
   * - ID register, bits 7:0
     - ``0x0C``
     - ``0x10``

The number of rows per pass (4, 8, 16), the pass order, the update halves,
the adaptation delay and the latency do not depend on ``C``. With three
coefficients in a row, bits 63:48 are written zero by the clear and by the
update, never written by a restore, and never read. The backup SRAM keeps
one word for each half row at either value, so its map is the same (see
:doc:`interface`), and at 12 the upper word of a row carries the row's
third coefficient and zero.

The history of a source holds the ``16C/4 + 2`` codes of the 2.5G window
(50 at ``C = 12``) and three older sign bits. The update needs signs up to
``3(D-1)`` symbols older than the MAC window, which would add six entries
to a history that had already taken the pass's word. We copy the update
signs when a pass starts, before its word shifts in, so three sign bits
cover the oldest tap at 2.5G (53 entries per source, 69 at 16).

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - made from
     - period
     - setup / hold uncertainty
     - mode
   * - ``clk_mac``
     - port ``clk_mac``
     - 0.9375 ns
     - 28 / 10 ps
     - func
   * - ``clk_upd``
     - clk_mac, one edge in two, in each lane
     - 1.875 ns
     - 56 / 10 ps
     - func
   * - ``clk_sym``
     - clk_mac, one edge in four, in each lane and in the top
     - 3.75 ns
     - 112 / 10 ps
     - func
   * - ``scan_clk``
     - port ``clk_mac``, from the tester
     - 10 ns
     - 300 / 10 ps
     - shift

Each partition has one divider, ``ec_divider``: a two-bit phase counter on
clk_mac and two clock gates (``ICGx*``) whose outputs carry clk_upd and
clk_sym. clk_sym rises on the clk_mac edge at which the counter wraps from
3 to 0, and clk_upd on that edge and on the one at which it passes from 1
to 2. Every edge of the divided clocks is therefore a clk_mac edge, and
every crossing between the three clocks is synchronous. In reset both gates
are open, so synchronous resets reach all three domains. ``test_mode`` also
opens them, so every register sees scan_clk in shift.

All nine counters leave reset on the same clk_mac edge: ``rst_n`` is
synchronized once in the top, and reaches the top's divider and the eight
lanes' dividers through pipelines of equal depth, the lane's own input
register included. ``sync_pulse`` is registered at the north edge and
pipelined the same way. When a pulse disagrees with the counters, every
divider holds its counter for one to three clk_mac cycles, so the current
clk_sym and clk_upd cycles only grow. All nine agree because all nine see
the pulse on the same edge. The top-to-lane clk_sym paths are timed as one
clock, which holds only while the nine agree: ``tests/divider_phase``
simulates that they do after reset and after a realignment.

Lane
----

A lane takes a word at its input register, reads its coefficients in a
pass of 4, 8 or 16 clk_mac cycles, and registers the cancelled word six
clk_sym cycles later at every rate. The units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - history
     - ``ec_history``
     - per source ``16C/4 + 2`` codes and 3 older signs, MAC window muxes
       of ``C/4 + 2`` codes, and an update sign window of ``16C/4 + 2``
       signs copied at the start of each pass
   * - coefficient store
     - ``ec_coef_store``
     - four ``fakeregfile_64x64`` behind ``ec_regfile``, read on clk_mac,
       written on clk_upd
   * - MAC
     - ``ec_mac``
     - ``3C`` products, three adder trees of ``C`` inputs in two
       registered stages, three accumulators
   * - output
     - ``ec_output``
     - subtraction, saturation, error signs, delay line for equal latency
   * - update
     - ``ec_update``
     - sign-sign LMS on the row that the pass read, written back on clk_upd
   * - control
     - ``ec_lane_ctrl``
     - pass sequencing, flushes, clear, save and restore
   * - divider
     - ``ec_divider``
     - phase counter and clock gates

Pass timing at 10G, with the lane's input register at clk_mac cycle 0 of
word ``n``: the pass reads rows on cycles 1 to 4, the last accumulate is at
9, the subtraction at 10, and the error sign is registered on clk_sym at 12.
A pass reads row ``slot XOR P`` in slot order, where ``P`` is the parity of
the word whose update it writes, so its own rows come on the odd cycles of
the pass and are written back three cycles later on a clk_upd edge. Word
``n+4``'s pass reads on cycles 17 to 20 and writes the update of word ``n``
on the clk_upd edges 20 and 22. Word ``n+5`` reads on 21 to 24, so it sees
both writes, and writes its own half on 24 and 26, before word ``n+6``
reads it. Every read-modify-write gets three clk_mac cycles, and no row is
read on the edge that writes it.

The new values of a row are formed in the row's read-data cycle, the
clk_mac cycle after the read data is registered (for row 0 of word
``n+4``, the cycle from edge 18 to 19). The update signs of that row are
selected from the pass's copied sign window one cycle earlier and
registered beside the read data, and the saturated sums are held in the
write-port register from edge 19 to the clk_upd edge at 20. Word ``n+5``
enters the history at 20, so values formed at the write edge would use
symbols three positions too new. At 5G and 2.5G the pass is 8 or 16
cycles and the same ordering holds with ``D`` = 4 and 3.

The update needs signs ``3(D-1)`` symbols older than the MAC window. We
copy them into the sign window when a pass starts, because words that
arrive during a flush shift the history under a slower pass that is still
writing. The first row of a possible pass is read in the cycle after every
clk_sym edge and dropped when no pass starts. The output waits in a delay
line of 3, 2 or 0 words so that every rate leaves after six lane cycles.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - input stage
     - ``ec_west_stage``
     - one register stage on clk_sym for every west input; each port's
       transmit symbols are registered four times, once per lane
   * - output stage
     - ``ec_east_stage``
     - one register stage for every lane output
   * - configuration
     - ``ec_cfg_decoder``, ``ec_cfg_regs``
     - packet decoder, registers and responses
   * - backup
     - ``ec_backup``
     - one ``fakeram7_256x32`` per lane behind ``ec_backup_ram``, with its
       save, restore, host and clear sequencing
   * - clocking
     - ``ec_reset_sync``, ``ec_divider``
     - reset synchronizer, sync capture, equal-depth pipelines, the top's
       divider

Every top-to-lane and lane-to-top signal is registered at both ends.

Latency
-------

A west word on the pins in clk_sym cycle 0 is captured by the top at edge
1, by the lane at 2, leaves the lane's output register at 8 and the top's
east register at 9. The lane therefore has six cycles at every rate. At
2.5G it needs all six (a 16-cycle pass, the subtraction at 22 and the
clk_sym edge at 24).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - where
     - use
     - clocks
   * - 4 x ``fakeregfile_64x64``
     - each lane
     - coefficients of the current rate, ``C/4`` to a row (three at
       ``C = 12``), rows 0 to 3, 7 or 15 in use
     - read clk_mac, write clk_upd
   * - 8 x ``fakeram7_256x32``
     - top
     - saved coefficient sets of every rate, one half row per word
     - clk_sym

The platform's behavioural models do not fit: its fakeregfile model has a
single port and its fakeram model ORs each write into the old word. The
project's own models are in ``rtl/models``. Both macros have a typical-only
Liberty view, so their paths carry a 10% derate and every figure that rests
on them is an estimate.

Floorplan
---------

The block's interfaces set its shape. Words enter on the west edge and
leave on the east edge, and configuration comes from the north, so the
block is narrow west to east and its lanes are stacked north to south. We
read the 1:2.5 rectangle as the outline of the block.

Lane
~~~~

At ``C = 16`` the lane synthesized to 32,450 cells, a third above the
estimate of 24,000, because the MAC (48 products, three trees, the
accumulators) is about 70% of the logic. That is why ``C`` is now 12, at
which the lane synthesizes to 25,409 cells. With scan flops the cells take
3,908 um2 and the four SRAMs 936 um2, so the starting utilization of 48%
gives a core of about 10,100 um2. Kept at the plan's 82:100 shape and
snapped to the rows and sites, that is a core of 90.990 x 110.970 um
(10,097.2 um2) and a die of 93.150 x 113.130 um (10,538.1 um2)
(``make lane-floorplan``, commit 05f8777).

Two SRAMs stand stacked against the west edge, mirrored (``MY``) so that
their pins face east, and two against the east edge in ``R0`` with their
pins facing west. The logic fills the space between them. A lane routes on
M1 to M5 only, and M4 is its highest horizontal layer, so no net crosses
an SRAM from west to east and no SRAM faces the back of another. The west
edge carries ``rx_``, ``tx_`` and ``word_valid``, the east edge ``out_``,
and the north edge the clock and everything else. The grid is M1 and M2
rails with M5 straps, which cross the SRAMs' M4 supply pins and are the
lane's supply pins.

Top
~~~

The eight lanes stand in four rows of two, all ``R0``. Port A (lanes 0 to
3) takes the two south rows and port B the two north rows, so each port's
symbol fan-out stays within a group of four. The channels between lanes
are just under 12 um. A strip of 10 um west of the array holds the input
stage, one of 8 um east of it the output stage, and a strip of 50 um north
of it holds configuration, clocking and the eight backup SRAMs in one row
with their pins facing west.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - lane die
     - 93.150
     - 113.130
   * - west strip, two lanes, channel, east strip (core)
     - 10.044 + 2 x 93.150 + 11.880 + 7.992 = 216.216
     -
   * - four lanes, three channels, north strip (core)
     -
     - 4 x 113.130 + 3 x 11.880 + 50.220 = 538.380
   * - block die (1.08 um margin)
     - 218.376
     - 540.540

The block's core is 216.216 x 538.380 um (116,406.4 um2) and its die
218.376 x 540.540 um (118,041.0 um2), 1:2.475 (``make top-floorplan``, commit
b875660). Placement snaps the lanes to the tracks, so the channels come out
at 11.862 to 11.922 um. The backup SRAMs stand 1.08 um below the core's
north edge, which leaves about 6.6 um above the top lane row for a pair of
the grid's M8 straps. The top routes signals up to M7. M8 and M9 carry the
power mesh, which reaches the lanes' M5 straps through via stacks.
``clk_mac`` enters at the middle of the west edge of the lane array and
runs along the channels to each lane's clock pin.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top (to the lane pin)
     - block
   * - clk_mac insertion
     - 350 ps
     - 245 ps
     - 595 ps
   * - divided-clock insertion
     - 350 ps (420 allowed)
     - 245 ps
     - 595 ps (714 allowed)
   * - skew
     - 80 ps per domain
     -
     - 100 ps, clk_mac against each divided clock
   * - static IR drop per rail
     - 1.0%
     - 2.0%
     - 3.0%
   * - routing layers
     - M1 to M5
     - M1 to M7
     - M8 and M9 for power

Within a lane the three clocks share one insertion window, with the clock
gates at the root of the tree, because clk_mac and the divided clocks
exchange data everywhere. Had clk_mac been built to 350 ps and the divided
clocks to 420 ps, 70 of the 100 ps of cross-domain skew would be spent
before any spread. The top builds its own clk_sym leaves to the lanes'
arrival. They hang on a spine of repeaters that leaves the top's divider
gate at the middle of the array, runs along the vertical channel to every
row channel, and along each row channel to the west and east strips. Each
strip segment beside a lane row and each row's channels have a tap of
their own, and a small tree below each tap. A single tree from the gate
ran its branches across the lanes, where the top has no M4 or M5, and its
routed leaves came up to 100 ps later than its estimate
(runs/top_clock_spine.rst).

A top-to-lane path is registered at both ends, and the lane takes at most
40% of the clk_sym period at its ports, so the top keeps 60% (2.25 ns) for
its wire. The lane's clk_mac inputs (``rst_n``, ``sync_pulse``) get the
same share of the clk_mac period.

The SRAMs count 1.5 mW for each 64 x 64 and 0.4 mW for each 256 x 32 in
the drop analysis. At the top, each lane counts with the power of its own
sign-off run, which includes its four SRAMs, so the top's 2% covers the
whole block's current through the M8 and M9 mesh.
