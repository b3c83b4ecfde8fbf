Hand-off views of both levels, and the top's model against flat timing
======================================================================

Run: ``make -j3 views`` from ``flow/views.mk`` and ``scripts/top_*.tcl``
as committed with this record (on top of fc2d694), 2026-12-21, two
threads a session. ``TOP_FINAL`` named a kept copy of the top's second
ECO build at 12 (runs/top_c12.rst, recorded at commit 589caea), and the
lane was its second build at 12 (runs/lane_c12.rst, commit 05f8777). The
views went to a scratch folder, not to build/.

Views
-----

The lane's rules in the Makefile and top.mk were reused as they are, and
only the lane's shift constraints are new. Its abstract and three models,
written again from the same final, came out byte for byte equal to those
in build/ec_lane/views. The top's final writes one SPEF, so each of the
top's three sessions extracts 8_final.odb again, writes that corner's
SPEF, reads the lane's model of the same corner and writes the top's
model. The kit has one set of extraction rules, and the three SPEF files
differ from 8_final.spef only in their date line. The models are made
from clk_mac alone with no driving cell, as the lane's are. Each session
took 35 to 51 s, each shift SDC 23 s (top) and 37 s (lane).

The hand-off SDCs of both levels and both modes were read back in sta on
the hand-off netlists without a warning. The top's model has setup and
hold arcs on all 412 inputs besides clk_mac and a clock-to-output arc on
all 366 outputs.

The abstract is written with ``-bloat_occupied_layers``, so each layer
is one obstruction over the whole block. Written without it, the
obstructions covered about 79 to 94% of M1 to M5, 74% of M8 and 98% of
M9, but only 9% of M6 and 28% of M7. We keep the full obstruction all
the same, because chip wires in those gaps would run beside the top's own
routes, which neither its SPEF nor its models include. The file is 132 KB against
2.6 MB.

Model against flat timing
-------------------------

``scripts/top_liberty_check.tcl`` reads the final netlists of both levels
with the top's SPEF and the lane's SPEF on each of the eight lanes (about
3 minutes and 2.2 GB a corner in sta). It sets the model's own
conditions (clk_mac propagated from zero, no driving cell, derate or
uncertainty) and forms each figure as write_timing_model does: for an
input, the worst over every check it reaches of data delay against
capture clock latency plus the check's own time, and for an output, the
late arrival at 8 fF. The table gives the edge with the larger
difference, in ps (model minus flat).

================================================== =========== ======= ======= ===== ======= ======= =====
path                                               arc         SS lib  SS flat diff  FF lib  FF flat diff
================================================== =========== ======= ======= ===== ======= ======= =====
west_rx_sample[0] to lane_rx_sample[0]_reg          setup       -261.0  -261.0   0.0  -203.8  -203.8   0.0
west_rx_sample[0] to lane_rx_sample[0]_reg          hold         317.2   317.2   0.0   234.5   234.5   0.0
west_rx_sample[239] to lane_rx_sample[239]_reg      setup       -341.9  -341.9   0.0  -227.8  -227.8   0.0
west_rx_sample[239] to lane_rx_sample[239]_reg      hold         388.3   388.3   0.0   251.6   251.6   0.0
west_tx_symbol[0] to lane_tx_symbol[48]_reg         setup       -175.3  -175.3   0.0  -138.9  -138.9   0.0
west_tx_symbol[0] to lane_tx_symbol copies          hold         338.9   338.9   0.0   234.1   234.1   0.0
west_tx_symbol[95] to lane_tx_symbol[383]_reg       setup       -141.7  -141.7   0.0  -105.5  -105.5   0.0
west_tx_symbol[95] to lane_tx_symbol[335]_reg       hold         288.7   288.7   0.0   213.5   213.5   0.0
west_word_valid[1] to lane_word_valid[4]_reg        setup       -326.8  -326.8   0.0  -224.6  -224.6   0.0
west_word_valid[1] to lane_word_valid[4]_reg        hold         378.3   378.3   0.0   249.4   249.4   0.0
cfg_in_data[0] to data[0]_reg                       setup       -352.9  -352.9   0.0  -232.6  -232.6   0.0
cfg_in_data[0] to u_decoder.header[0]_reg           hold         400.2   400.2   0.0   256.4   256.4   0.0
cfg_in_valid to the configuration registers        setup        -34.9   -34.9   0.0   -79.6   -79.6   0.0
cfg_in_valid to u_decoder.expect_data_reg           hold         376.7   376.7   0.0   253.8   253.8   0.0
cfg_out_ready to the cfg_out_data registers         setup        -99.3   -99.3   0.0   -98.3   -98.3   0.0
cfg_out_ready to u_decoder.data_pending_reg         hold         386.8   386.8   0.0   261.3   261.3   0.0
sync_pulse to u_clock_pipe.sync_capture_reg         setup       -332.8  -332.8   0.0  -224.4  -224.4   0.0
sync_pulse to u_clock_pipe.sync_capture_reg         hold         367.6   367.6   0.0   241.4   241.4   0.0
east_sample[0]_reg to east_sample[0]                clk_to_out   772.7   773.3  -0.6   449.8   450.2  -0.5
east_sample[287]_reg to east_sample[287]            clk_to_out   734.6   735.6  -1.0   411.8   412.5  -0.6
east_valid[7]_reg to east_valid[7]                  clk_to_out   701.1   701.9  -0.9   396.2   396.8  -0.6
cfg_out_data[31]_reg to cfg_out_data[31]            clk_to_out   780.7   786.6  -5.9   454.0   456.9  -2.9
cfg_out_valid_reg to cfg_out_valid                  clk_to_out   740.9   742.3  -1.4   422.4   423.2  -0.8
cfg_in_ready_reg to cfg_in_ready                    clk_to_out   783.5   784.8  -1.3   451.8   452.6  -0.8
scan_in[0] to a flop of lane 0 (not judged)         setup       -108.2   -61.3 -46.9   -71.9   -42.4 -29.5
scan_in[0] to a flop of lane 0 (not judged)         hold         153.3   107.5  45.8   102.7    73.8  28.9
a flop of lane 0 to scan_out[0] (not judged)        clk_to_out   917.7   920.7  -3.0   540.7   541.3  -0.6
================================================== =========== ======= ======= ===== ======= ======= =====

::

    check: ok   top_liberty_ss_constraint_ps -0.0 ps (1)
    check: ok   top_liberty_ss_clk_to_out_ps -5.9 ps (10)
    check: ok   top_liberty_ff_constraint_ps -0.0 ps (1)
    check: ok   top_liberty_ff_clk_to_out_ps -2.9 ps (10)

Every port of the specification's interfaces is registered in the top, so
these paths never enter a lane, and the model reproduces them. The input
constraints agree to rounding. A clock-to-output table is the output
driver's own table shifted by the arrival at its internal load, so it
leaves out the shielding of the port's wire and reads up to 5.9 ps early.
The check holds input constraints to 1 ps and clock-to-output to 10 ps.

The scan chains are the only port paths through a lane's model, and
there the model is 45 to 47 ps off at SS and 22 to 30 ps at FF. The
top's scan route into lane 0 ends in a BUFx3 driving 24.3 fF, and its
transition at ``u_lane0/scan_in[0]`` is 200.7 ps at SS. The lane's model
holds scalar constraints made with an ideal edge at its pins. Timed alone
at SS, the lane's data from ``scan_in[0]`` to its first flop takes
101.0 ps with an ideal edge and 147.7 ps with a 200 ps transition, which
moves the pin's setup from -36.7 ps (the model's figure) to +10.1 ps. The
chains carry data in shift only, at 10 ns, so these rows are printed and
not judged.

The same gap reaches the top's functional inputs of the lanes. Read with
the lanes' models and the top's SPEF at SS, the slowest transitions at
lane pins are 497 ps (``load_data``), 472 ps (``cfg_rate``), 454 ps
(``test_mode``), 363 ps (``word_valid``) and 296 ps (``rx_sample``,
``tx_symbol``). The lanes' models carry no ``max_transition``, so no slew
check at the top holds these pins to a limit, and the top's own timing
with those models leaves out what the slew costs inside a lane. Apart
from ``test_mode`` these are clk_sym paths of four clk_mac cycles. Only
flat timing sees the cost, and on this build it gave SS setup +29.6 ps
(runs/top_c12.rst). Nothing was changed for it here.

The model keeps the late clock-to-output only, and a chip times its hold
against that. Flat, the early arrival at the outputs above is 14 to 21 ps
sooner at FF and 28 to 38 ps at SS, with no derate at all, since the
kit's cells have a lower and an upper pin capacitance (the clk_mac port's
net carries 1.9 and 2.4 fF). A chip's hold check on the top's outputs is
optimistic by that much.

Bad inputs
----------

The check fails on a model written with the SDC's drivers (BUFx8 on
clk_mac, BUFx4 on the inputs), made by a scratch copy of
``scripts/top_views.tcl``. The input constraints moved by up to 6.9 ps
(``sync_pulse``) and clock-to-output by up to 6.3 ps::

    check: FAIL top_liberty sync_pulse setup rise differs by 6.9 ps
    check: FAIL top_liberty_ss_constraint_ps 6.9 ps (1)
    check: ok   top_liberty_ss_clk_to_out_ps 6.3 ps (10)
    check: FAIL top_liberty_ss 18 rows

A missing model file and a model without clk_mac arcs each gave exit 1,
and a stand-in for sta that fails stopped ``make views-check``. With a 10 ps bound on
every row, the driving-cell model had passed, so the input constraints
got their own bound.

Not checked
-----------

The TT model was not compared with flat timing, nor the models' clock
tree path arcs. For a rising clock they give 333 to 598 ps at SS, 256 to
457 ps at TT and 300 to 379 ps at FF, and the FF minimum above the TT
one is not explained. No chip-level tool has read the abstract or the GDS. The
``make views`` default paths, which write into build/, were not run.

The fourth clean build
----------------------

``make views`` ran within the fourth clean build's resumed ``make
signoff`` on its final top after the setup ECO (runs/clean_signoff.rst),
with the check against flat timing at SS and FF on the same ports. Input
setup and hold agreed to 0.0 ps, and clock-to-output read early by at
most 4.6 ps at SS and 2.6 ps at FF::

    cfg_out_data[31]     clk_to_out  rise     732.1     736.7    -4.6  cfg_out_data[31]_reg/QN
    check: ok   top_liberty_ss_constraint_ps 0.0 ps (1)
    check: ok   top_liberty_ss_clk_to_out_ps -4.6 ps (10)
    cfg_out_data[31]     clk_to_out  rise     424.9     427.4    -2.6  cfg_out_data[31]_reg/QN
    check: ok   top_liberty_ff_constraint_ps -0.0 ps (1)
    check: ok   top_liberty_ff_clk_to_out_ps -2.6 ps (10)

The lane's views of that build are the sharp-edge ones; the top's model
was not compared against flat timing on the lanes' input-edge views of
commit 799bd2f.

The clean build of commit 8bae99c
---------------------------------

``make views`` ran within the clean ``make -j3 signoff`` of commit 8bae99c
(runs/clean_signoff.rst, seventh attempt), with the check against flat
timing at SS and FF on the same ports. The lanes' views of this build
carry the input-edge tables of commit 799bd2f. Input setup and hold agreed
to 0.0 ps, and clock-to-output read early by at most 5.4 ps at SS and
2.9 ps at FF (``build/checks/views/top_liberty_SS.log`` and ``_FF.log``)::

    cfg_out_data[31]     clk_to_out  rise     743.1     748.5    -5.4  cfg_out_data[31]_reg/QN
    check: ok   top_liberty_ss_constraint_ps -0.0 ps (1)
    check: ok   top_liberty_ss_clk_to_out_ps -5.4 ps (10)
    cfg_out_data[31]     clk_to_out  rise     429.5     432.5    -2.9  cfg_out_data[31]_reg/QN
    check: ok   top_liberty_ff_constraint_ps 0.0 ps (1)
    check: ok   top_liberty_ff_clk_to_out_ps -2.9 ps (10)

The late-only clock-to-output of the model stands 21.0 ps (SS) and
10.6 ps (FF) above the earliest flat arrival at ``cfg_out_data[31]``.

Release 1.0.1: early models and input tables
--------------------------------------------

The models of release 1.0 gave a chip only the late clock-to-output of
the top's outputs and one setup and hold figure per input, for a sharp
edge. ``scripts/top_views.tcl`` now writes two models a corner from the
same final. The late one (``ec_top_SS.lib`` and so on) has each input's
setup and hold as a table over the pin's transition at 0 and 200 ps,
built from a second ``write_timing_model`` at a 200 ps input edge as the
lane's models are, and a ``max_transition`` of 200 ps on every input but
``clk_mac``. The early one (``ec_top_SS_early.lib``) is the late one with
every clock-to-output table replaced by the min arrival and slew that
the session measures at each of the table's seven loads
(``scripts/early_model.tcl``). The ``scan_out`` outputs leave through
the lanes, so the top's session now reads an early lane model beside the
late one (``read_liberty -min``), written the same way from the lane's
final by ``scripts/lane_early_view.tcl``. At the lane's outputs the early
arrival is 14.5 to 21.4 ps before the late one at SS and 6.8 to 10.1 ps
at FF.

``scripts/top_liberty_check.tcl`` now reads both models. On the same
ports it compares setup from the late model and hold from the early one
with flat timing at input edges of 0 and 200 ps, and clock-to-output at
8 fF, late against the flat max arrival and early against the flat min,
at SS, TT and FF. The tolerances are as before, 1 ps on constraints and
10 ps on clock-to-output.

Run: ``make -j3 views`` on the clean build of commit 8bae99c (release
1.0), 2026-12-23, two threads a session. The lane's three early models
took 15 to 19 s, the top's three sessions 20 to 26 s, and the three
checks about 90 s side by side. Rows of the SS and FF logs::

    west_rx_sample[239]  late  setup       fall 200.0    -258.4    -258.4    -0.0  lane_rx_sample[239]_reg/D
    cfg_out_valid        early clk_to_out  rise     -     711.0     712.6    -1.6  cfg_out_valid_reg/QN
    cfg_out_valid        early clk_to_out  rise     -     412.6     413.5    -0.9  cfg_out_valid_reg/QN

==================== ========= ========= ========= ===========
worst difference     SS        TT        FF        tolerance
==================== ========= ========= ========= ===========
setup (late)         -0.0      0.0       -0.0      1
hold (early)         -0.0      -0.0      0.0       1
late clk_to_out      -5.4      -3.8      -2.9      10
early clk_to_out     -5.6      -4.0      -3.2      10
==================== ========= ========= ========= ===========

The worst clock-to-output row at every corner is ``cfg_out_data[31]``,
as before, for the port wire's shielding that the driver's table leaves
out. The late model's setup reading on it is optimistic by that much and
the early model's hold reading pessimistic. The scan chain of lane 0 is
still printed and not judged. Its early ``scan_out[0]`` arc read 14.3 ps
late at SS in a first run in which the top's session had only the lane's
late model, and -2.2 ps with the lane's early model. Its ``scan_in[0]``
constraints read 4 to 6 ps off flat timing at every corner and both edges.

The same check on release 1.0's models (``make -k views-check
TOP_MODELS=<1.0 models> TOP_EARLY_SUFFIX= VIEWS_CHECK=build/checks/views_1.0``,
so that the late model is read for hold too, as a chip had to) failed at
every corner with 48 rows::

    cfg_out_valid        early clk_to_out  rise     -     743.0     712.6    30.4  cfg_out_valid_reg/QN
    west_rx_sample[239]  late  setup       fall 200.0    -305.5    -258.4   -47.1  lane_rx_sample[239]_reg/D
    check: FAIL top_liberty_ss_setup_ps -47.1 ps (1)
    check: FAIL top_liberty_ss_hold_ps 47.1 ps (1)
    check: ok   top_liberty_ss_late_clk_to_out_ps -5.4 ps (10)
    check: FAIL top_liberty_ss_early_clk_to_out_ps 30.4 ps (10)
    check: FAIL top_liberty_tt_early_clk_to_out_ps 20.4 ps (10)
    check: FAIL top_liberty_ff_early_clk_to_out_ps 14.8 ps (10)

The 1.0 models were saved from the build folder before the new ones
replaced them. Their input constraints agree with flat timing at a sharp
edge and miss it by up to 47.1 ps (SS), 41.2 ps (TT) and 32.0 ps (FF)
at a 200 ps edge.

We loaded the SS pair in sta as a chip would, under a wrapper that
captures ``east_sample[0]`` in a kit register (``read_liberty -max``
and ``-min``, clock propagated): the hold path took the early arc,
654.6 ps at the wrapper's 0.6 fF, and the setup path the late one,
689.7 ps. With an ideal clock both arcs lose the block's insertion from
the models' clock-tree-path arcs (104.1 ps late), so the loading notes
ask for a propagated clock.

Not checked: the early models' slew tables against flat timing, any
output other than the six listed and ``scan_out[0]``, and the abstract
or GDS in a chip tool.
