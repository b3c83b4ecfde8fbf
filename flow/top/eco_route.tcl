# Hold ECO on the routed top: routing after the repairs
#
# As on the lane (flow/lane/eco_route.tcl), a top that gained buffers is
# routed again from a fresh global route with every signal wire removed,
# since routing only the touched nets failed on the lane.

source flow/top/session.tcl

# Nothing else of make signoff runs beside the ECO's route (the lane's
# sign-off and its DRC windows have ended by then), so it takes 14
# threads, pinned here.
set_thread_count 14
read_db $build/7_eco_work.odb

proc routed_signal {net} {
    return [expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET}}]
}

set block [ord::get_db_block]

# Old wires of the clock nets that the ECO sessions rewired
set rewired 0
set rewire_file $build/reports/eco_rewire.txt
if {[file exists $rewire_file]} {
    set file [open $rewire_file]
    foreach name [lsort -unique [split [string trim [read $file]] "\n"]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    close $file
}
puts "eco: $rewired old clock wires removed"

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
puts "eco: $unrouted nets without wires, the top is routed again"

# The constraints name the clocks, so that global route finds the clock
# nets and keeps them on M4 to M7, as at the first global route
# (flow/top/grt.tcl). Without them it found no clock net.
set ::clock_tree_built 1
source constraints/ec_top.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_congestion.rpt
puts "eco: overflow 0"
foreach net [$block getNets] {
    if {[routed_signal $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

tee -variable route_log [list detailed_route -output_drc $build/reports/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if {$violations eq ""} {
    error "eco: no violation count in the router's output"
}
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
    write_db $build/7_eco_failed.odb
    error "eco: detailed routing left $violations violations, see $build/reports/eco_route_drc.rpt"
}
write_db $build/7_eco_work.odb
