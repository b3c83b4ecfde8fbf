The lane's timing models against flat timing at the lane pins
=============================================================

Run: ``make lane-model-check`` (``flow/lane_model.mk``,
``scripts/lane_model_check.tcl``) on the release 1.0 build, the clean
build of commit 8bae99c, on 2026-12-23 from 03:07 to 03:21 UTC (851 s).
Nothing under build/ec_lane or build/ec_top was written, and the results
are in build/checks/lane_model.

The top is signed off with its own netlist and the lane's Liberty view on
each of the eight ``u_lane`` instances. This check times the same pins
twice in sta, one corner a session. The model analysis reads the top's
final netlist and SPEF with ``ec_lane_SS.lib`` or ``ec_lane_FF.lib`` and
the committed SDC, as sign-off does. The flat analysis reads both final
netlists, the top's SPEF and the lane's SPEF on each instance
(``read_spef -path``), and sets up the lanes' clk_upd and the top's SDC
without its lane-pin multicycles, as flat timing does. For every lane pin
of a class it takes the worst setup and hold slack of the paths through
that pin (``find_timing_paths -through``). sta finds every hierarchical
pin in the flat netlist, and every pin had a path in both analyses:

.. list-table::
   :header-rows: 1
   :widths: 16 54 16 14

   * - class
     - lane pins, in each of the eight lanes
     - mode
     - pins
   * - top to lane
     - ``cfg_*``, ``load_*``, ``word_valid``, ``rx_sample``, ``tx_symbol``
     - function
     - 1,064
   * - lane to top
     - ``save_*``, ``sts_*``, ``out_*``
     - function
     - 632
   * - sync
     - ``sync_pulse``
     - function
     - 8
   * - scan in
     - ``scan_in[3:0]``
     - shift
     - 32
   * - scan out
     - ``scan_out[3:0]``
     - shift
     - 32

The model analysis gives the top sign-off's own figures. All 2,144
function rows and 128 shift rows at the lane's inputs and the scan
outputs agree with the endpoint slacks of the top sign-off
(``build/signoff/ec_top/timing``) to 0.005 ps, with the same reference
registers. The flat analysis gives the figures of ``make flat-timing``
for each clock pair in function at SS and FF (for example +30.8 ps top to
lane and +12.8 ps lane to top, hold at FF). In shift its scan rows are
about 4 to 5 ps away from flat timing's, because flat timing counts the
port budgets from the lane flop nearest the mean of all flops
(``u_lane3/u_history.g_source[1].update_sign[39]_reg`` at FF), and this
check counts them from the sign-off's register
(``u_backup7.beat_data[3]_reg``) in both analyses.

Two faults in the first versions would have spoiled the comparison.
Run in sta, the SDC helper counts the lane models and the backup SRAMs
among the registers, which sign-off in openroad leaves out as blocks, so
the port budgets moved by up to 0.9 ps. And reading the top's SPEF again
after the lanes' left each boundary net with the top's part only: a lane
output lost 23.5 fF of top wire, and ``u_lane1/scan_out[1]`` showed a
false 73 ps of hold optimism. The model analysis now leaves the macros
out and writes its reference registers down for the flat analysis, and
the SPEF files are read once, the top's first.

Results
-------

Worst slack over the pins of each class, and the largest difference on
one pin, in ps. The difference is model minus flat, so a positive figure
means the top's own sign-off is optimistic.

=========== ====== ======= ======= ====== ======= ======= ======
class       check  SS      SS      SS     FF      FF      FF
                   model   flat    diff   model   flat    diff
=========== ====== ======= ======= ====== ======= ======= ======
top to lane setup  +2828.6 +2707.7 +120.9 +3224.2 +3115.7 +108.8
top to lane hold    +114.2   +99.9  +17.7   +37.1   +30.8   +8.1
lane to top setup  +2933.7 +2929.8   +4.0 +3249.3 +3247.4   +3.6
lane to top hold     +50.1   +33.2  +17.9   +20.9   +12.8   +9.4
sync        setup   +115.5   +97.4  +18.7  +471.6  +458.3  +13.9
sync        hold    +226.8  +212.8  +14.1   +97.1   +90.7   +6.4
scan in     setup  +3025.3 +3005.2  +21.2 +3318.0 +3303.6  +14.7
scan in     hold     +94.2   +84.4  +16.3   +20.9   +17.0   +6.7
scan out    setup  +3202.9 +3200.5   +3.4 +3383.3 +3383.1   +2.5
scan out    hold    +154.1  +139.9  +14.9   +80.0   +72.4   +8.4
=========== ====== ======= ======= ====== ======= ======= ======

The largest differences are on ``u_lane6/cfg_rate[0]`` (setup, SS),
``u_lane1/tx_symbol[18]`` (hold, top to lane), ``u_lane7/save_data[23]``
(hold, SS) and ``u_lane5/save_data[23]`` (hold, FF). Every check passed
with the tolerances below::

    check: ok   lane_model_top_to_lane_ss_setup_optimism_ps +120.9 ps (130.0) at u_lane6/cfg_rate[0]
    check: ok   lane_model_lane_to_top_ss_hold_optimism_ps +17.9 ps (20.0) at u_lane7/save_data[23]
    check: ok   lane_model_lane_to_top_ff_hold_optimism_ps +9.4 ps (10.0) at u_lane5/save_data[23]
    check: ok   lane_model_lane_to_top_ff_hold_flat_ps +12.8 ps (0)

Where the model is optimistic
-----------------------------

The models are written without derates, and the top applies its 5% only
to their clock-to-output arcs, so every hold check at a lane pin misses
the OCV of the lane's own part of the path. On an input the hold
constraint lacks 5% of the clock inside the lane and of the data from the
pin to the flop. On ``u_lane1/tx_symbol[18]`` at FF these are about 112
and 72 ps before derating, and the pin reads 68.7 ps of hold in the model against 60.6 ps
flat. On an output the model keeps only the late clock-to-output, so hold
is timed against the slow arrival. At SS the model's arc for
``u_lane7/save_data[23]`` reads::

    296.28  643.48 v u_lane7/save_data[23] (ec_lane)        model, slack 66.82

where flat timing reaches the pin through the lane's tree, the register,
an inverter and two buffers at 625.3 ps, with slack 48.89. The late and early
arrival differ by about 19 ps at SS and 10 ps at FF. Setup on the lane's
outputs agrees within 4 ps.

Setup on the top-to-lane paths reads 109 to 121 ps optimistic. The top's
SDC times these paths at the lane's ``clk_mac`` pin, so they carry
clk_mac's setup uncertainty of 28 ps, while flat timing captures them on
the lane's clk_sym with its 112 ps. The other 33 ps or so is the OCV
missing from the lane's longest input cones (about 650 ps at SS from
``cfg_rate`` to the output registers).

So the top's own sign-off is optimistic at every lane pin in hold, by up
to 9.4 ps at FF and 17.9 ps at SS, and on the top-to-lane setup paths by
up to 121 ps. It hides no violation on this build. Flat timing passes
every class, and its tightest boundary figures are +12.8 ps hold at FF
(lane to top) and +97.4 ps setup at SS (``sync_pulse``). The top
sign-off's own worst hold, +6.0 ps at FF, is not at a lane pin. Through
the lane pins its worst is +20.9 ps. On the top-to-lane paths the sign-off
does not apply the specification's clk_sym uncertainty, and flat timing,
which does, leaves 2.7 ns.

Tolerances and failing runs
---------------------------

Hold may be optimistic by at most 10 ps at FF, the hold uncertainty, and
20 ps at SS, where the lane's cells take about twice as long. Setup may
be optimistic by 130 ps, the 84 ps of uncertainty plus 5% of 650 ps,
with 13 ps to spare. Flat slack must not be negative in any class. The
lane-to-top hold at FF is 0.6 ps inside its bound, so a lane with a
slower output stage would fail this check before it fails flat timing.

The check was run on bad inputs in scratch folders under
build/checks/lane_model. With the lane's SS view read in the FF sessions
(the flat results of the good run copied in), both model sessions and the
comparison failed, exit 1::

    check: FAIL lane_model_model_func_ff the lane view is library 'ec_lane_SS', ec_lane_FF expected
    check: FAIL lane_model_top_to_lane_ff_hold_optimism_ps +22.4 ps (10.0) at u_lane1/tx_symbol[18]
    check: FAIL lane_model_lane_to_top_ff_hold_optimism_ps +158.0 ps (10.0) at u_lane1/save_data[18]
    check: FAIL lane_model_scan_in_ff_hold_optimism_ps +19.5 ps (10.0) at u_lane3/scan_in[0]
    check: FAIL lane_model_scan_out_ff_hold_optimism_ps +146.0 ps (10.0) at u_lane1/scan_out[1]

A hold tolerance of 0 at FF on the good run's results failed all five FF
hold rows (+6.4 to +9.4 ps). ``make lane-model-check`` with a top SPEF
that does not exist failed every session and all 20 rows with "no paths",
and with a stand-in for sta that does not exist the recipe stopped with
exit 1.

Not checked
-----------

TT was not compared. The lane's ``rst_n``, ``test_mode`` and ``scan_en``
pins and its clock pin were left out, and so were the scan pins in
function and the functional pins in shift. The demonstrations with the
SS view and the zero tolerance ran the script on the good run's flat
results, not a whole ``make lane-model-check``. The sign-off command was
not run again; the model analysis was compared with its recorded
endpoint slacks. The flat analysis reads the top's one SPEF at both
corners, since the kit has one set of extraction rules.
