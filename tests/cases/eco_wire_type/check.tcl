# The fixed wires of the top's ECO route (flow/eco/wire_type.tcl) on a
# routed database: every wire must take the type FIXED and come back as
# it was, and the comparison that flow/eco/patch.tcl makes after the route
# must name wires that were changed in between.
source flow/eco/wire_type.tcl
read_db $::env(WIRE_TYPE_DB)
set block [ord::get_db_block]
set errors 0

# Round trip of every routed net
set code [eco_fix_wires $block {}]
set not_fixed 0
foreach name [dict keys $code] {
    set decoder [odb::dbWireDecoder]
    $decoder begin [[$block findNet $name] getWire]
    $decoder next
    if {[$decoder getWireType] ne "FIXED"} {
        incr not_fixed
    }
}
set changed [eco_unfix_wires $block $code]
puts "eco wire type: [dict size $code] wires fixed, $not_fixed not FIXED after it,\
    [llength $changed] differ after the round trip"
if {[dict size $code] == 0 || $not_fixed || [llength $changed]} {
    incr errors
}

# Bad input: between fixing and unfixing, one wire is destroyed and
# another gets a second copy of its own paths, as a router that moved
# them would leave them. Both must be named, and no other.
set code [eco_fix_wires $block {}]
set names [lsort [dict keys $code]]
set gone [lindex $names 0]
set grown [lindex $names end]
odb::dbWire_destroy [[$block findNet $gone] getWire]
set wire [[$block findNet $grown] getWire]
set copy [odb::dbWire_create $block]
$copy append $wire
$wire append $copy
odb::dbWire_destroy $copy
set changed [eco_unfix_wires $block $code]
puts "eco wire type: bad input names [llength $changed] wires: [join $changed {, }]"
if {[lsort $changed] ne [lsort [list $gone $grown]]} {
    incr errors
}

# The router's last iteration, read as flow/eco/patch.tcl reads it
set log "\[INFO DRT-0195\] Start 0th optimization iteration.\n\[INFO DRT-0195\] Start 4th guides tiles iteration.\n\[INFO DRT-0195\] Start 23rd stubborn tiles iteration.\n"
set last [eco_route_last_iteration $log]
set empty [catch {eco_route_last_iteration "no iteration here"}]
puts "eco wire type: last iteration $last read, output without one [expr {$empty ? {refused} : {accepted}}]"
if {$last != 23 || !$empty} {
    incr errors
}

if {$errors} {
    puts "ECO WIRE TYPE FAIL: $errors errors"
    exit 1
}
puts "ECO WIRE TYPE PASS"
exit 0
