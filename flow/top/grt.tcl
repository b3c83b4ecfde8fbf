set session_corners slow
source flow/top/session.tcl
source flow/top/report.tcl

# The stage runs twice at SS: on the tree's database, and again after the
# hold session at FF (flow/top/hold.tcl) on its result. The hold session
# routes the top afresh with about 1,800 new buffers, which moves other
# nets: in the first trial of this stage a lane input that the first pass
# had left at 150 ps or less came out of the hold session at 247 ps at SS
# (u_lane1/rx_sample[10], 127 um). The second pass routes that netlist
# afresh too, repairs what moved, and its guides are the ones that the
# detailed route follows.
if {[info exists ::env(GRT_INPUT)]} {
    read_db $build/$::env(GRT_INPUT)
} else {
    read_db $build/5_cts.odb
}
set ::clock_tree_built 1
source constraints/ec_top.func.sdc
set_kit_rc
set_kit_dont_use

# Layers
# Signals run up to M7, and M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# It stops with an error while any overflow is left
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt
puts "grt: overflow 0"

# Repair on routed parasitics
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
source flow/top/shift_ports.tcl
set_boundary_hold_margin

# The router is told before each repair, so that it reroutes what the
# repair changes. The margins cover the step to the extracted route, where
# the worst nets (a weak driver running over a whole lane to its first
# repeater) came out 30 to 45% slower than their estimate here. With a
# slew margin of 20% the fourth clean build's route left eight pins over
# 320 ps at SS (up to 378 ps, 2- and 3-load nets of 114 to 208 um whose
# routes ran on M2 and M3), and the routed ECO's design repair then called
# for a new route of the whole top; so slew keeps 40% here.
#
# The lanes' views limit their inputs to 200 ps, so this repair also
# buffers the nets into the lanes. It left three lane scan inputs of the
# third clean build's global route over 200 ps (up to 368 ps, nets from
# the scan_in port buffers), so a lane input still over the limit gets a
# BUFx4 beside its pin, as in the routed ECO, and the repair then takes
# the net up to that buffer.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt

# Lane inputs are buffered from 150 ps here, the routed ECO's own target
# (flow/top/eco.tcl): in the fourth clean build this step took every lane
# input under 200 ps on the estimate, and the route left six of them at
# 205 to 225 ps, which called for the ECO's design repair and a new route.
set lane_target 150.0
estimate_parasitics -global_routing
set lane_pins [lane_pins_over $lane_target]
if {[llength $lane_pins]} {
    # The buffers go in through the resizer (insert_buffer), inside the
    # router's incremental mode: added by odb, they left the parasitics
    # inconsistent (EST-0104) for the next route.
    global_route -start_incremental
    set lane_buffers 0
    foreach entry $lane_pins {
        lassign $entry inst_name port
        set pin [get_pins $inst_name/$port]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::kit_main_flavor -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name grt_lane_input_[incr lane_buffers]
    }
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 40 -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
    estimate_parasitics -global_routing
}
puts [format "grt: %d lane inputs over %.0f ps after design repair buffered, %d left" \
    [llength $lane_pins] $lane_target [llength [lane_pins_over $lane_target]]]

# Clock-pin slew
# The trial build of b3af77d, whose global route added some 2,400 hold
# buffers and whose legaliser moved registers around them, came out of
# sign-off with twelve register clock pins over 60 ps at TT (63.6 ps,
# lane_tx_symbol[71]_reg/CLK); the fourth clean build's worst was 56.1 ps
# at TT with 68.6 ps at SS on this stage's estimate. So each leaf whose
# clock pins exceed 60 ps at SS here gets its driver one size up, before
# the skew pads and the repairs below time the new arrivals, and the
# routed ECO holds the extracted pins to 75 ps at SS (flow/top/eco.tcl).
set leaf_slew_limit 60.0
set leaf_upsized 0
set slew_leaves [clock_leaves_over $leaf_slew_limit grt]
for {set pass 0} {$pass < 3 && [llength $slew_leaves]} {incr pass} {
    global_route -start_incremental
    set count 0
    foreach entry $slew_leaves {
        incr count [upsize_clock_driver [lindex $entry 0]]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
    # replace_cell works outside the resizer, so the estimator keeps the
    # resized drivers' nets as invalid, and the next resizer command
    # (insert_buffer below) stopped on EST-0104 in the first build of these
    # lines. The placement estimate clears that list, and the global-route
    # estimate then replaces it on every net.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    incr leaf_upsized $count
    if {$count == 0} {
        break
    }
    set slew_leaves [clock_leaves_over $leaf_slew_limit grt]
}
puts "grt: $leaf_upsized clock drivers sized up for clock-pin slew, [llength $slew_leaves] left over $leaf_slew_limit ps"

# Block skew
# The routed ECO pads every clock leaf whose earliest sink lies more than
# 85 ps under the block's latest arrival, and any pad costs a new route of
# the whole top. In the fourth clean build the block's arrivals at this
# stage spanned 93 ps, the backup SRAMs' clock pins came out of the route
# 17 to 27 ps earlier than here and the latest register 18 ps earlier, and
# the ECO padded 13 leaves. So the leaves are padded here to a window of
# 70 ps, on the same measure and with the same buffers.
# The pads go in through the resizer, as the lane input buffers above: added
# by odb (as the ECO adds them), they left the parasitics inconsistent
# (EST-0104) for the repair that follows.
set skew_window 70.0
set lane_latency [lane_view_latency $lane_views/ec_lane_SS.lib]
set skew_pads 0
set skew_cells 0
proc grt_pad_early_leaves {early} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach pair $early {
        lassign $pair leaf short
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "grt: early clock sinks behind [$leaf getName], which is no buffer"
        }
        # A BUFx2 stage adds about 16 ps at SS, as in the ECO
        set count [expr {max(1, int(ceil(($short + 4.0) / 16.0)))}]
        set name grt_skew_[incr ::skew_pads]
        lassign [[$leaf findITerm A] getAvgXY] found x y
        set pin [get_pins [$leaf getName]/A]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::kit_main_flavor -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_$index
            # The resizer appends a number to the name, so the new net is
            # found at the leaf's input
            [[$leaf findITerm A] getNet] setSigType CLOCK
            incr added
        }
    }
    return $added
}
set early [early_leaves $lane_latency $skew_window grt]
for {set pass 0} {$pass < 2 && [llength $early]} {incr pass} {
    global_route -start_incremental
    incr skew_cells [grt_pad_early_leaves $early]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
    estimate_parasitics -global_routing
    set early [early_leaves $lane_latency $skew_window grt]
}
puts "grt: $skew_cells clock pad cells on $skew_pads leaves"

global_route -start_incremental
# Hold keeps 15 ps here: in the fourth clean build an input path in shift
# (scan_in[33] into a backup register) lost 10 ps from this estimate to the
# extracted route and came out at -3.5 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt

# Slew left by the legaliser and the reroute of the repairs above
# In a trial of the second pass, two pins were over the limits after it
# (its design repair had found 48 and buffered them); the routed ECO
# would route the whole top again for them.
estimate_parasitics -global_routing
for {set pass 0} {$pass < 2 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {incr pass} {
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 40 -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

write_db $build/6_grt.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage_timing grt
report_clock_tree grt [lane_view_latency $lane_views/ec_lane_SS.lib]
clock_leaves_over $leaf_slew_limit grt_end
