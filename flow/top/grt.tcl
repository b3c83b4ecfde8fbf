set session_corners slow
source flow/top/session.tcl
source flow/top/report.tcl

read_db $build/5_cts.odb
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
# repeater) came out 30 to 45% slower than their estimate here. The routed
# ECO repairs what is left.
#
# The lanes' views limit their inputs to 200 ps, so this repair also
# buffers the nets into the lanes. It left three lane scan inputs of the
# third clean build's global route over 200 ps (up to 368 ps, nets from
# the scan_in port buffers), so a lane input still over the limit gets a
# BUFx4 beside its pin, as in the routed ECO, and the repair then takes
# the net up to that buffer.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
set lane_pins [lane_pins_over 200.0]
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
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
    estimate_parasitics -global_routing
}
puts [format "grt: %d lane inputs over 200 ps after design repair buffered, %d left" \
    [llength $lane_pins] [llength [lane_pins_over 200.0]]]

global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
check_placement -verbose
global_connect

write_db $build/6_grt.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage_timing grt
report_clock_tree grt [lane_view_latency $lane_views/ec_lane_SS.lib]
