set corner $::env(CORNER)
set session_corners $corner
source flow/common/session.tcl
source flow/common/reports.tcl

set design ec_lane
set build build/$design
set reports $build/reports
set stage $::env(STAGE)
regsub {^\d+_} $stage {} step
read_db $build/$stage.odb

set_kit_rc
set_kit_dont_use
source flow/lane/routing.tcl
set clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# After the tree each session routes globally afresh for its estimates.
# Incremental routing of the repaired nets left overflow on M3 where a
# fresh route had none, and a second full route in the same session
# stopped with GRT-0183, so grt.tcl routes the repaired lane once more.
if {$step eq "cts"} {
    estimate_parasitics -placement
} else {
    global_route
    estimate_parasitics -global_routing
}

# Shift-mode port arrivals, so that hold repair covers scan shift too
source flow/lane/shift_ports.tcl

# Repair
# Setup is judged at the slow corner and hold at both. The margins cover
# the step from estimated to extracted parasitics. Buffer removal is left
# out at the slow corner, since it would undo the fast corner's hold
# buffers, which this session cannot see.
#
# At global route the fast corner keeps 12 ps of hold, since the routed
# ECO (flow/lane/eco.tcl) pads every endpoint under its 6 ps margin and
# then routes the whole lane again. In the third clean build the fast WNS
# fell from 9.3 ps at global route to 3.2 ps on the routed extraction, and
# five endpoints under 6 ps cost a second route of 1,752 s.
set fast_hold_margin [expr {$step eq "grt" ? 12 : 8}]
if {$corner eq "fast"} {
    repair_timing -hold -hold_margin $fast_hold_margin -max_buffer_percent 10
} else {
    repair_timing -setup -setup_margin 15 -skip_buffer_removal
    repair_timing -hold -hold_margin 8 -max_buffer_percent 10
}
detailed_placement

check_placement -verbose
global_connect
write_db $build/$stage.odb

# Reports, with scan_en held as in function
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $step $corner $reports/${step}_timing_$corner.txt
report_stage_clocks $step $corner $reports/${step}_clocks_$corner.txt
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 5 \
    -format full_clock_expanded > $reports/${step}_paths_$corner.txt
if {$corner eq "slow"} {
    report_stage_area $step $reports/${step}_area.txt
}
