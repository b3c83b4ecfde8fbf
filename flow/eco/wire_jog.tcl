# One wire of the top's routed patch moved by hand: net1714's M4 jog
#
# The top's route with every other wire fixed (flow/eco/patch.tcl,
# ECO_FIXED_WIRES) ended clean, but the router does not check M3 corner
# spacing between a new wire and a fixed one, and the sign-off's routing
# and DRC checks found one: the M3 landing of the changed net
# divider_rst's via stack at (108.189, 423.747) um and the M3 landing of
# the neighbour net1714's M3 to M4 via at (108.153, 423.708) um lie 18 nm
# apart in x and 8 nm in y, 19.7 nm corner to corner against 20
# (M3.S.6). A repair route of the two nets with every other wire fixed
# (flow/eco/drc_repair.tcl) did not end: it stopped at 31 violations in
# its first three iterations.
#
# So net1714's M4 jog, from x 108.153 to 109.305 um, moves one M4 track
# up, from y 423.708 to 423.756 um: its two M3 to M4 vias move with it and
# its M3 wires at both ends grow by 48 nm. At x 108.153 its M3 then runs
# beside divider_rst's at the layer's spacing (18 nm) instead of meeting
# its corner; the new M4 track is free from x 107.9 to 109.5 um, and
# the M3 at x 109.305 already spans y 423.666 to 423.954 um. Read from the
# database of the route of commit 6f3953a, whose route the make repeats.
#
# The step fails unless net1714's wire holds both points where the route
# put them, or already where this step puts them (then it does nothing).
# The router's checker runs on the area around the jog before and after
# the move, and the step fails if a marker after it is not among those
# before it, or if a marker still names net1714.

set session_corners slow
source flow/common/session.tcl
if {[info exists ::env(LANE_VIEWS)]} {
    read_lef $::env(LANE_VIEWS)/ec_lane.lef
    read_liberty $::env(LANE_VIEWS)/ec_lane_SS.lib
}
read_db $::env(ECO_DB)
source $::env(ROUTING_TCL)
source flow/eco/wire_type.tcl
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

set name net1714
set moves [dict create {108153 423708} {108153 423756} {109305 423708} {109305 423756}]

proc jog_points {wire} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == 4} {
            lappend points [$decoder getPoint]
        } elseif {$op == 5} {
            lappend points [lrange [$decoder getPoint_ext] 0 1]
        }
    }
    return $points
}

# The markers of the router's checker around the jog, each as a line of
# type, sources, box and layer
proc jog_markers {block box report name} {
    drt::check_drc -box $box -output_file $report -marker_name $name
    if {[$block findMarkerCategory $name] eq "NULL"} {
        error "eco jog: no marker category $name after the check"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -line -inline {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text]
    set count [regexp -all -line {^violation type:} $text]
    if {[llength $markers] / 4 != $count} {
        error "eco jog: $count markers and [expr {[llength $markers] / 4}] read in $report"
    }
    set lines {}
    foreach {all type sources box} $markers {
        lappend lines [list $type [lsort $sources] $box]
    }
    return [lsort $lines]
}

set net [$block findNet $name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco jog: no routed net $name"
}
set points [jog_points [$net getWire]]
set at_start [expr {[llength [lsearch -all -exact $points {108153 423708}]] > 0
    && [llength [lsearch -all -exact $points {109305 423708}]] > 0}]
set at_end [expr {[llength [lsearch -all -exact $points {108153 423756}]] > 0
    && [llength [lsearch -all -exact $points {109305 423756}]] > 0}]
if {$at_end && !$at_start && ![info exists ::env(ECO_JOG_CHECK)]} {
    puts "eco jog: $name's jog is already at y 423.756 um, nothing to do"
    exit 0
}
set micron [$block getDbUnitsPerMicron]
set box [list [expr {107 * $micron}] [expr {422 * $micron}] [expr {111 * $micron}] [expr {425 * $micron}]]

# The router's checker reads the design once a session, so the check
# after the move runs in a session of its own (ECO_JOG_CHECK=1)
if {![info exists ::env(ECO_JOG_CHECK)]} {
    if {!$at_start} {
        error "eco jog: $name's wire has no points at (108.153, 423.708) and (109.305, 423.708) um"
    }
    set before [jog_markers $block $box $reports/eco_jog_before.rpt eco_jog_before]
    set file [open $reports/eco_jog_before.txt w]
    puts -nonewline $file [join $before \n]
    close $file
    eco_wire_retype $net ROUTED $moves
    set points [jog_points [$net getWire]]
    if {[lsearch -exact $points {108153 423708}] >= 0 || [lsearch -exact $points {108153 423756}] < 0
        || [lsearch -exact $points {109305 423708}] >= 0 || [lsearch -exact $points {109305 423756}] < 0} {
        error "eco jog: $name's points did not move"
    }
    write_db $::env(ECO_DB)
    puts "eco jog: $name's M4 jog moved from y 423.708 to 423.756 um, [llength $before] markers before"
    exit 0
}

if {!$at_end || $at_start} {
    error "eco jog: $name's jog is not at y 423.756 um"
}
set file [open $reports/eco_jog_before.txt]
set before [split [read $file] \n]
close $file
set after [jog_markers $block $box $reports/eco_jog_after.rpt eco_jog_after]
set new {}
foreach marker $after {
    if {[lsearch -exact $before $marker] < 0 || [string match *net:$name* [lindex $marker 1]]} {
        lappend new $marker
    }
}
puts "eco jog: [llength $before] markers before the move, [llength $after] after it"
foreach marker $before {
    if {[lsearch -exact $after $marker] < 0} {
        puts "eco jog: gone: $marker"
    }
}
if {[llength $new]} {
    error "eco jog: markers after the move that were not there before or name $name: [join $new {; }]"
}
puts "eco jog: no marker after the move that was not there before"
