Lane: placement with scan
=========================

Runs: ``make lane-place`` on the first lane RTL, then on commit 3d1dc31
(after ``repair_timing -setup`` was added), 4 threads.

The first placement, with global placement, ``repair_design`` and detailed
placement only, missed both fast clocks::

    clk_mac  WNS -19.5 ps  TNS -128 ps
    clk_upd  WNS -86.5 ps  TNS -2457 ps

The clk_mac misses were in the product stage, from the window-mux output
registers and the SRAM read-data registers into the product registers,
19 to 22 logic levels. The clk_upd misses came from one ``write_mask``
register that drives all four SRAMs, two of them 90 um away at the other
edge, through a chain of eight buffers.

Both are wire and buffering problems rather than logic depth, so we added
``repair_timing -setup -setup_margin 10`` after ``repair_design``. The
product stage keeps its depth, which the clock tree and routing may eat.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
   * - clk_mac
     - -19.5
     - +10.8
     - 0
   * - clk_upd
     - -86.5
     - +16.0
     - 0
   * - clk_sym
     - +207.5
     - +207.5
     - 0

The placed lane has 33,972 cells and 50.1% utilization. Scan puts 4,128
flops in four chains of 1,032, stitched by location. The floorplan check
(``scripts/check_floorplan.tcl``) passes: utilization, aspect, SRAM
orientation and keep-outs, pin sides, M5 as the top layer, taps within
12.5 um, and every flop on a chain. Hold was not looked at in these runs.
