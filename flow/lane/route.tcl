set session_corners slow
source flow/common/session.tcl

# The lane is routed while nothing else of make signoff can run (the top
# waits for the lane's views), so the route takes 14 of the 15 cores, a
# count pinned here so that it repeats exactly.
set_thread_count 14

set design ec_lane
set build build/$design
set reports $build/reports
read_db $build/6_grt.odb

source flow/lane/routing.tcl
tee -variable route_log [list detailed_route -output_drc $reports/route_drc.rpt -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
puts "route: $violations violations after detailed routing"

# A failed route is kept under its own name, since make removes the target
if {$violations ne "" && $violations > 0} {
    write_db $build/7_route_failed.odb
    error "detailed routing left $violations violations, see $reports/route_drc.rpt"
}

write_db $build/7_route.odb
