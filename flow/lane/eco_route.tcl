# Hold ECO on the routed lane: routing after the repairs
#
# Where the repair sessions (flow/lane/eco.tcl) added buffers, the lane is
# routed again from a fresh global route, with every signal wire removed
# first. Routing only the touched nets did not work on this lane: the
# incremental global router could not restore the routed nets' segments
# from their guides (GRT-0304), stopped on congestion that the clean route
# does not have (GRT-0116), and with that stop waived the detailed router
# found pins outside their guides on thousands of untouched nets and
# started over with 893,143 violations. The cells stay where they are, so
# a fresh route of the same placement lands close to the first one.

set session_corners slow
source flow/common/session.tcl

# As the first route (flow/lane/route.tcl), this route runs alone and
# takes 14 threads.
set_thread_count 14
source flow/common/reports.tcl

set design ec_lane
set build build/$design
set reports $build/reports
read_db $build/7_eco.odb
source flow/lane/routing.tcl

proc routed_signal {net} {
    return [expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET}}]
}

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {![routed_signal $net]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted == 0} {
    puts "eco: every net is routed, nothing to route again"
    exit
}
puts "eco: $unrouted nets without wires, the lane is routed again"

tee -variable grt_log [list global_route -congestion_report_file $reports/eco_congestion.rpt -verbose]
report_overflow eco $grt_log
foreach net [$block getNets] {
    if {[routed_signal $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

tee -variable route_log [list detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if {$violations eq ""} {
    error "eco: no violation count in the router's output"
}
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
    write_db $build/7_eco_failed.odb
    error "eco: detailed routing left $violations violations, see $reports/eco_route_drc.rpt"
}
write_db $build/7_eco.odb
