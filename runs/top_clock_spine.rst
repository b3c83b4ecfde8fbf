Top clk_sym spine (2026-12-21)
==============================

Until this run the block's clk_sym skew was met only by the ECO's pad
buffers (105 of them on 63 leaves in the second ECO build), which cost
hold at FF. The tree measured 97 ps of block skew after CTS and 165 to
171 ps after global route, so the estimate that the tree was balanced on
and the routed figure parted by about 70 ps.

Cause
-----

We timed every clk_sym register of the top twice from the same 5_cts.odb
(the rebuild on the grid of d1452aa, old tree): with placement estimates,
as the tree is balanced, and after a plain global route. The registers
spread over 505.8 to 605.4 ps estimated and 516.9 to 683.5 ps routed. The
latest ones (``lane_tx_symbol`` registers of the west strip's south end)
moved by 101 ps::

    diag: latest lane_tx_symbol[294]_reg est 582.2 grt 683.5 d 101.2
    diag:   clkbuf_5_25_0_clk_sym   BUFx12f   far 110.4 um fo 8 guides M4 113 M5 127
    diag:   clkbuf_4_12_0_clk_sym   BUFx12f   far  38.7 um fo 2 guides M4 11 M5 37
    ...  nine buffer levels from the divider's gate, seven of them BUFx12f

The tree builder grew one tree from the divider's gate at the middle of
the array to 2,105 registers in the strips and channels around the lanes.
Its branch points stand where the lanes leave room, so the west strip's
south end hung at the end of a serial run of about 330 um, and its
branches cross the lanes, where the top has no M4 or M5. The placement
estimate draws those branches straight at M5's resistance, while global
route takes them round the lanes (the net above has 240 um of guides for
a 110 um reach). So the estimate was early by up to 101 ps on exactly the
leaves that set the skew.

Fix
---

The gate now drives a spine of repeaters (BUFx12f every 40 um, as the
clk_mac trunk) down the vertical channel to every row channel, and along
each row channel to the west and east strips. Every register is moved to
the tap of its own segment: the west or east strip beside its lane row,
or the row's middle tap for the channels and the north strip. The builder
grows a tree below each tap only, so no branch crosses a lane and the
estimate holds. Two further changes came from the figures of the first
try: the gate, which drives the whole spine, is sized from ICGx2 (74 ps,
with a 42 ps first repeater behind it) to ICGx5, and the own clk_mac
registers, which follow the clk_sym mean, are capped at a mean of 570 ps
so that they stay under the block's clk_mac insertion of 595 ps.

Tries
-----

Each try ran CTS and global route (with the stage's repair) in a scratch
folder from the same placement, and was judged at global route. Block
skew spans every register of the block, SRAM clock pins included, with
the lanes' registers taken at the lane pin plus the lane's insertion.

.. list-table::
   :header-rows: 1

   * - tree
     - block skew, CTS
     - block skew, global route
     - top clk_mac registers, global route
     - top clk_sym registers, global route
   * - one tree from the gate (build before this run)
     - 97.1
     - 164.6
     - 537.1 to 556.0
     - 516.9 to 681.5
   * - spine, three taps a row (try 1)
     - 86.8
     - 98.8
     - 580.8 to 600.8
     - 562.2 to 638.6
   * - spine, five taps a row, split by lane column (try 2)
     - 95.3
     - 100.2
     - 531.3 to 549.5
     - 515.2 to 615.4
   * - try 1 with ICGx5 and the clk_mac cap (try 3, kept)
     - 86.2
     - 92.5
     - 530.5 to 550.9
     - 513.7 to 590.2

Try 1 met the skew but put the own clk_mac registers over 595 ps. Try 2
gave the inner taps so few sinks that they came 100 ps early and needed
117 balance buffers, while the strips' far ends stayed late, and its
hold at SS after repair was -15.6 ps. Try 3 moved every leaf about 48 ps
earlier. In try 3 the estimate and the route part by 14 to 21 ps
(clk_sym registers 499.8 to 569.0 ps at CTS, 513.7 to 590.2 ps at global
route), against 13 to 83 ps before. Global route left six data pins over
the slew limit (worst 404 ps, ``lane_tx_symbol`` inputs in the strips),
which the routed ECO repairs.

Against the targets at global route: block clk_sym skew 92.5 ps against
100 ps without pads, the top's clk_mac registers at most 550.9 ps against
595 ps, and clk_sym at most 590.2 ps against 714 ps. The ECO's skew pads
stay as a check. The block's clk_mac insertion is set by the lanes'
latest registers and is measured by ``make clock-top`` on the final.

The build in build/ec_top (grid of the same commit, this tree) gave the
same tree at CTS and, at global route::

    grt: overflow 0
    grt: clk_mac WNS 164.5 ps, TNS 0.0 ps, hold 42.5 ps at SS
    grt: clk_sym WNS 340.0 ps, TNS 0.0 ps, hold 11.8 ps at SS
    grt: over the limits: slew 0, capacitance 0 pins
    grt: top clk_mac registers 533.5 to 552.1 ps
    grt: top clk_sym registers 513.7 to 590.8 ps
    grt: lane pins 375.2 to 387.6 ps, block skew 93.0 ps
