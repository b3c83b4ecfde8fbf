Top: floorplan and placement on the placed lane's views
=======================================================

Run: ``make top-place`` on commit 3d1dc31, with lane views written from
the placed lane (``scripts/lane_views.tcl``), 4 threads.

The lane came out at 102.3 x 124.5 um rather than the plan's 82 x 100 um,
so the block grew to 236.6 x 585.9 um. It keeps the 1:2.5 outline
(1:2.476) with the lanes in four rows of two, 11.9 um channels, a west
strip of 10.1 um, an east strip of 7.9 um and a north strip of 50.2 um
with the eight backup SRAMs in one row.

Writing the lane's Liberty from its own SDC gave pins without checks,
because ``write_timing_model`` drops every check on a generated clock. The
view script therefore defines only clk_mac, and the clk_sym pins appear as
checks against the lane's clock pin, which is what the top's four-cycle
multicycle paths expect. ``write_timing_model`` also wrote VDD and VSS as
signal pins, which the script removes.

::

    clock        wns (ps)   tns (ps)  hold (ps)
    clk_mac          69.8        0.0        7.6
    clk_sym         353.0        0.0      -29.6
    own cells 9199 (taps left out), area 1335.8 um2

The hold figures mean little before the tree, because the lane's clock pin
carried 2.4 pF in the view of the placed lane. ``signoff run --early`` on
the placed top gave SIGNOFF PARTIAL with lock, placement, sdc, constrained
and exceptions passing.
