Top: clock tree and global route on the placed lane's views
===========================================================

Runs: ``make top-cts`` and ``make top-grt`` on the flow of commit
(top back end), with lane views from the placed lane, 4 threads.

The stock tree builder put the lanes' clock pins, the backup SRAMs and the
top's own flops on one tree, and balanced none of them against the lanes'
internal insertion. We built the trunk by hand instead. clk_mac runs from
the west pin along the centre row channel to the middle of the vertical
channel, then north and south to one tap per row, each feeding the two
lanes of its row. Delay chains are sized by measurement so that every lane
pin sees the same arrival, and the top's own registers are built to the
lane pin arrival plus the lane's insertion read from its view (234 ps in
the placed lane's view). The divider's clock gate is moved to the centre of
the tree, the backup SRAM clocks are taken off the net during the build
and hung on the register tree afterwards, and each corner is repaired in
its own session.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS clk_mac / clk_sym (ps)
     - TNS
     - hold SS / FF (ps)
     - cells
     - area (um2)
   * - placement
     - +69.8 / +353.0
     - 0
     - /
     - 9,199
     - 1,336
   * - clock tree
     - +106.2 / +245.8
     - 0
     - +5.0 / -3.3
     - 13,214
     - 1,662
   * - global route (overflow 0)
     - +130.4 / +291.1
     - 0
     - +5.4 / -14.5
     - 13,875
     - 1,720

::

    grt: lane pins 275.5 to 307.4 ps, block skew 154.8 ps
    grt: top clk_mac registers 566.1 to 587.0 ps
    grt: top clk_sym registers 470.1 to 621.4 ps

Two targets are missed. The lane pins arrive 275 to 295 ps after the
block's clock port against the 245 ps share, because five trunk stages and
runs of 118 and 133 um cost that much at the slow corner. With the lane's
own insertion the block lands near 510 ps with this lane, and near 625 ps
with a lane at its 350 ps budget: inside the 714 ps allowed, over the 595
ps target. The top's own clk_sym registers spread over 151 ps, so the
block's skew is 151 ps against 100. The stock tree left the leaves around
the south-east lanes late, and they need regional trunks of their own.

The hold repair at the fast corner after the tree added 3,164 buffers,
mostly on direct links between scan flops. The -14.5 ps left at the fast
corner after global route is an SRAM ``wd_in`` pin, and includes a 20 ps
margin that the flow adds on top-to-lane paths (about -9.5 ps without it).

Detailed routing took about 60 minutes for its first pass and ended it
with 3,671 violations. That run ended with its session, and the route was
started again from the global-route database.
