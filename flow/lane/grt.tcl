set session_corners slow
source flow/common/session.tcl
source flow/common/reports.tcl

set design ec_lane
set build build/$design
set reports $build/reports
read_db $build/6_grt.odb

source flow/lane/routing.tcl

# The router stops on any overflow that it cannot clear, and its
# congestion report then names the crowded tiles.
tee -variable grt_log [list global_route -congestion_report_file $reports/grt_congestion.rpt -verbose]
report_overflow grt $grt_log

# Antennas
# The kit's technology LEF has no antenna rules, so the check is kept for
# the record and finds nothing to repair.
check_antennas -report_file $reports/grt_antennas.txt

write_db $build/6_grt.odb

# Reports, with scan_en held as in function
set_kit_rc
set clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing grt slow $reports/grt_timing_slow.txt
report_stage_clocks grt slow $reports/grt_clocks_slow.txt
report_stage_area grt $reports/grt_area.txt
