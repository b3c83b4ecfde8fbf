source flow/top/session.tcl

read_db $build/6_grt.odb

# Detailed route
# Pins are on M1 and reached from M2, and nothing runs above M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/7_route.odb

set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
    set file [open $build/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "route: $violations DRC violations"
if {$violations > 0} {
    error "detailed route left $violations violations, see $build/reports/route_drc.rpt"
}
