# Functional ECO on a routed database: new fan-in cones of the changed
# registers, legal placement of the new cells alone and a route of the
# changed nets

set session_corners slow
source flow/common/session.tcl
package require json

set design $::env(DESIGN)
set work $::env(ECO_WORK)
set reports $work/reports
file mkdir $reports
if {[info exists ::env(LANE_VIEWS)]} {
    read_lef $::env(LANE_VIEWS)/ec_lane.lef
    read_liberty $::env(LANE_VIEWS)/ec_lane_SS.lib
}
read_db $::env(START_DB)
source $::env(ROUTING_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

set file [open $::env(PATCH_JSON)]
set patch [json::json2dict [read $file]]
close $file

# Fill comes back in the final stage
set fill_masters {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavor $kit_flavors {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}
set fills 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
puts "eco: $fills fill cells removed"

# The global router follows the edits from here
global_route -start_incremental

# Cells without loads before the edit stay, whatever they are
proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    return $loads
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

set unloaded_before {}
foreach inst [$block getInsts] {
    if {[removable $inst] && [output_loads $inst] == 0} {
        dict set unloaded_before [$inst getName] 1
    }
}
set placement_before {}
set masters_before {}
foreach inst [$block getInsts] {
    dict set placement_before [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Net roots
# A net root keeps its wire's loads and takes its new driver from the
# patch. Its old driver moves onto a net of its own, where the patch may
# read it.
set root_nets {}
set root_index 0
if {[dict exists $patch net_roots]} {
    dict for {target new_name} [dict get $patch net_roots] {
        regexp {^(.*)/([^/]+)$} $target -> name pin
        set iterm [[find_inst $name] findITerm $pin]
        set net [$iterm getNet]
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "eco: net root $target has no net in the database"
        }
        set driver_net [odb::dbNet_create $block eco_root_net_[incr root_index]]
        $iterm disconnect
        $iterm connect $driver_net
        puts "eco: net root [$net getName] leaves $target for the patch, which reads $target on [$driver_net getName]"
        dict set root_nets $new_name $net
    }
}

# Nets read from outside the cones
set leaf_nets {}
set ties {}
dict for {net leaf} [dict get $patch leaves] {
    lassign $leaf kind name pin
    switch $kind {
        register {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: $name/$pin has no net in the database"
            }
            dict set leaf_nets $net [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: port $name has no net in the database"
            }
            dict set leaf_nets $net [$bterm getNet]
        }
        net {
            set db_net [$block findNet [db_name $name]]
            if {$db_net eq "NULL"} {
                error "eco: net $name is not in the database"
            }
            dict set leaf_nets $net $db_net
        }
        const {
            if {![dict exists $ties $name]} {
                set master [$db findMaster [expr {$name ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_$kit_main_flavor]
                set tie [odb::dbInst_create $block $master eco_round_tie_$name]
                set tie_net [odb::dbNet_create $block eco_round_tie_net_$name]
                [$tie findITerm [expr {$name ? "H" : "L"}]] connect $tie_net
                dict set ties $name $tie_net
            }
            dict set leaf_nets $net [dict get $ties $name]
        }
        default {
            error "eco: leaf $net of unknown kind $kind"
        }
    }
}

# Buffered leaves
# Where a changed pin read an input port through buffers only, such as the
# hold buffers between sync_pulse and the sync capture register, the new
# cone reads the port at the end of those buffers, so that the path keeps
# the delay that the hold repair gave it. The first patch of the sync
# capture register read the port itself and lost 54 ps of hold at FF
# (-61.9 ps at SS in flat timing).
proc buffer_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return NULL
        }
        return [[$inst findITerm A] getNet]
    }
    return NULL
}
set buffered 0
dict for {target net} [dict get $patch roots] {
    regexp {^(.*)/([^/]+)$} $target -> name pin
    set end [[[find_inst $name] findITerm $pin] getNet]
    if {$end eq "NULL" || [buffer_input $end] eq "NULL"} continue
    set source $end
    for {set depth 0} {$depth < 16 && [buffer_input $source] ne "NULL"} {incr depth} {
        set source [buffer_input $source]
    }
    dict for {leaf db_net} $leaf_nets {
        if {[lindex [dict get $patch leaves $leaf] 0] eq "port" && $db_net eq $source} {
            dict set leaf_nets $leaf $end
            puts "eco: $target reads [$source getName] through $depth buffers, and the patch reads [$end getName]"
            incr buffered
        }
    }
}
puts "eco: $buffered leaves read after their buffers"

# New cells and their nets
set new_cells {}
set new_nets $root_nets
set index 0
proc eco_net {net} {
    global leaf_nets new_nets block index
    if {[dict exists $leaf_nets $net]} {
        return [dict get $leaf_nets $net]
    }
    if {![dict exists $new_nets $net]} {
        dict set new_nets $net [odb::dbNet_create $block eco_round_net_[incr index]]
    }
    return [dict get $new_nets $net]
}

# A new register keeps its name and takes its clock from the leaf net of
# a register on the same clock
set clocks {}
if {[dict exists $patch clocks]} {
    set clocks [dict get $patch clocks]
}
set cell_index 0
dict for {name cell} [dict get $patch cells] {
    set master [$db findMaster [dict get $cell type]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell type]"
    }
    if {[dict exists $clocks $name]} {
        set inst [odb::dbInst_create $block $master $name]
    } else {
        set inst [odb::dbInst_create $block $master eco_round_[incr cell_index]]
    }
    dict for {pin net} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [dict get $cell type] has no pin $pin"
        }
        if {[dict exists $clocks $name] && $pin eq "CLK"} {
            set clock_net [[[find_inst [dict get $clocks $name]] findITerm CLK] getNet]
            if {$clock_net eq "NULL"} {
                error "eco: [dict get $clocks $name] has no clock net"
            }
            $iterm connect $clock_net
            puts "eco: new register $name on clock net [$clock_net getName] of [dict get $clocks $name]"
            continue
        }
        $iterm connect [eco_net $net]
    }
    lappend new_cells $inst
}
foreach tie [dict keys $ties] {
    lappend new_cells [$block findInst eco_round_tie_$tie]
}

# Changed registers onto the new cones
# A pin whose new cone is a wire from a leaf that it already reads keeps
# its net.
set touched_nets {}
set kept_pins 0
dict for {target net} [dict get $patch roots] {
    regexp {^(.*)/([^/]+)$} $target -> name pin
    set iterm [[find_inst $name] findITerm $pin]
    set old_net [$iterm getNet]
    set new_net [eco_net $net]
    if {$old_net eq $new_net} {
        incr kept_pins
        continue
    }
    if {$old_net ne "NULL"} {
        dict set touched_nets [$old_net getName] 1
        $iterm disconnect
    }
    $iterm connect $new_net
}
dict for {net db_net} $leaf_nets {
    dict set touched_nets [$db_net getName] 1
}
dict for {net db_net} $root_nets {
    dict set touched_nets [$db_net getName] 1
}
puts "eco: [llength $new_cells] cells added, [expr {[dict size [dict get $patch roots]] - $kept_pins}] register and macro pins moved onto them, $kept_pins kept their nets"

# Gates left without loads
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[dict exists $unloaded_before [$inst getName]] || ![removable $inst]} continue
        if {[output_loads $inst] == 0} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched_nets [$net getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
set empty 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "eco: [llength $removed] cells removed, $empty nets left without pins removed"
set file [open $reports/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

global_connect

# Placement of the new cells only
# Each new cell starts at the mean of the placed cells it connects to, and
# the legalizer then moves the new cells alone.
foreach pass {1 2 3} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || [$owner getPlacementStatus] in {NONE UNPLACED}} continue
                lassign [$owner getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced 0
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "eco: $unplaced new cells have no placed neighbour"
}

# Timing of the changed paths
# The new cones come straight from synthesis. Only they may be resized or
# buffered: every other cell, and every net but the new ones and the
# registers' outputs that feed them, is held with dont_touch while the
# changed paths are repaired at SS on placement estimates.
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
estimate_parasitics -placement
set editable_nets {}
foreach net [concat [dict values $new_nets] [dict values $leaf_nets] [dict values $ties]] {
    dict set editable_nets [$net getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $placement_before [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $editable_nets [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held $net
}
report_worst_slack -max

# The repair may buffer a net that the new cones read, and the buffer
# then takes some of the old loads, so every cell on those nets is free
# for this step alone. The repair may also size up a driver of such a net,
# which then gets its own master back, since no cell outside the patch
# changes.
set freed {}
foreach net [concat [dict values $leaf_nets] [dict values $ties]] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [dict exists $placement_before [$inst getName]] &&
                ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 0
            lappend freed $inst
        }
    }
}

# As at the top's global route, slew and capacitance keep a margin over
# the placement estimates. Without it, the first top ECO left 12 pins over
# the 320 ps limit after the route, on register outputs that the new
# cones load (worst 368.9 ps at SS).
repair_design -slew_margin 40 -cap_margin 20
set restored 0
foreach inst $freed {
    set master [dict get $masters_before [$inst getName]]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
    $inst setDoNotTouch 1
}
puts "eco: $restored drivers sized by the repair got their own masters back"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
report_worst_slack -max
foreach object $held {
    $object setDoNotTouch 0
}
dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        error "eco: the repair resized $name, which is outside the patch"
    }
}
set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $placement_before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
        incr repaired
    }
}
puts "eco: $repaired buffers from timing repair"

foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
dict for {name state} $placement_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $state 0]
    }
}
set moved 0
dict for {name state} $placement_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lrange $state 1 2]} {
        incr moved
    }
}
if {$moved} {
    error "eco: $moved cells outside the patch moved"
}
puts "eco: new cells placed, no other cell moved"

# New cells under free tracks
# With every other wire fixed (below), the route of 60183f7 kept its last
# violations on the pins of new cells that sit in full rows under other
# nets' M2 and M3 wires. With ECO_ACCESS_RADIUS=R, which the make gives the
# top alone (3 um), each new cell moves to the free stretch within R um
# where those wires cover the least of it (flow/eco/access_place.tcl), and
# the legalizer and the checks above run again.
if {[info exists ::env(ECO_ACCESS_RADIUS)]} {
    source flow/eco/access_place.tcl
    set access_moved [eco_access_place $block $new_cells $touched_nets $::env(ECO_ACCESS_RADIUS)]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    check_placement -verbose
    dict for {name state} $placement_before {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [lindex $state 0]
        }
    }
    dict for {name state} $placement_before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne [lrange $state 1 2]} {
            error "eco: $name moved, which is outside the patch"
        }
    }
    puts "eco: $access_moved new cells moved under freer tracks, no other cell moved"
}

# Route of the changed nets
# Nets whose pins changed lose their wires, and the incremental global
# route gives them guides. The detailed router routes nets without wires
# and leaves the others, though it may move a neighbour to clear a
# violation.
dict for {net db_net} $new_nets {
    dict set touched_nets [$db_net getName] 1
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] 1
        }
    }
}
foreach tie [dict keys $ties] {
    dict set touched_nets eco_round_tie_net_$tie 1
}
set file [open $reports/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched_nets]] \n]
close $file
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Clock nets with a non-default rule
# With the rule set, the detailed router routes every such net again,
# wherever it lies: all 28 of the top's and all 12 of the lane's in the
# clean make of a3bb50c, though the ECO touches none of them. Without the
# rule it keeps their wires, but writes them back at the default width.
# So each such net keeps a copy of its wire, loses its rule for the
# route, and gets the copy and the rule back after it. A net whose
# centre lines the router did change keeps the router's wire, and is
# named.
proc wire_points {wire} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    set points {}
    while {[$itr getNextPath $path]} {
        set point [$path cget -point]
        lappend points [list start [[$path cget -layer] getName] [$point getX] [$point getY]]
        while {[$itr getNextShape $path_shape]} {
            set point [$path_shape cget -point]
            set kind [expr {[[$path_shape cget -shape] isVia] ? "via" : "wire"}]
            lappend points [list $kind [[$path_shape cget -layer] getName] [$point getX] [$point getY]]
        }
    }
    if {$points eq {}} {
        error "eco: no path read from a wire"
    }
    return [lsort $points]
}
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco: [$net getName] has a non-default rule and no wire"
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend ndr_nets [list $net $rule $copy [wire_points $wire]]
    $net setNonDefaultRule NULL
}
puts "eco: [llength $ndr_nets] nets lose their non-default rule for the route"

# The changed nets keep the clock nets' spacing on M4 and above
# With the clock nets' rule off, the router kept only the layer's spacing
# to them, and in the clean make of ad5efca changed nets ran at 24 nm
# beside the top's clk_sym tap middle3 trunk on M4 and M5, where its rule
# asks for 48. The coupling made the capture clock of data[13]_reg 2.5 ps
# later at FF, and flat shift hold there fell from +1.3 to -0.3 ps. So the
# changed nets get a rule of their own: default widths, and on M4 and
# above the clock rule's spacing. Below M4 they keep the layer's spacing,
# since the pins are there and no changed net came near a clock net on
# those layers. The rule stays on the changed nets. It is set with
# ECO_CLOCK_SPACING=1, which the make gives the top alone. With it the
# router moved more neighbours (143 against 46 in a trial of the rounding
# patch), which the fixed wires below prevent, and in the lane the
# incremental global route stopped on GRT-0228 with it.
if {[info exists ::env(ECO_CLOCK_SPACING)] && $::env(ECO_CLOCK_SPACING)} {
    set clock_rule [$block findNonDefaultRule CTS_NDR_0]
    if {$clock_rule eq "NULL"} {
        error "eco: no clock rule CTS_NDR_0 in the database"
    }
    set eco_rule [odb::dbTechNonDefaultRule_create $block ECO_CLOCK_SPACING]
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [odb::dbTechLayerRule_create $eco_rule $layer]
        $layer_rule setWidth [$layer getWidth]
        set clock_layer_rule [$clock_rule getLayerRule $layer]
        if {[$layer getRoutingLevel] >= 4 && $clock_layer_rule ne "NULL"} {
            $layer_rule setSpacing [$clock_layer_rule getSpacing]
        } else {
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
    set spaced 0
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setNonDefaultRule $eco_rule
            incr spaced
        }
    }
    puts "eco: $spaced changed nets keep the clock rule's spacing on M4 and above"
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [dict size $touched_nets] nets to route"

# Fixed wires of the other nets
# The detailed router rips up and routes again any ROUTED net next to a
# violation of a new wire, and with the clock rule's spacing on the
# changed nets it moved 78 neighbours at the top in the route of 3d97b55
# (20 planned). A net whose wire is FIXED it keeps, and it routes the new
# wires round it instead. So, with ECO_FIXED_WIRES=1, which the make gives
# the top alone, every other routed net gets the type FIXED for the route
# and ROUTED back after it (flow/eco/wire_type.tcl). Each such wire must
# come back with the encoding it had before; a wire that the router
# changed is named and fails the step. The router writes fixed wires back
# as they were in any case, but from its 23rd iteration on (near-marker
# rip-up) it may route through a fixed net in its own copy, so a route
# that reaches that iteration fails the step too.
set fixed_code {}
if {[info exists ::env(ECO_FIXED_WIRES)] && $::env(ECO_FIXED_WIRES)} {
    source flow/eco/wire_type.tcl
    set fixed_code [eco_fix_wires $block $touched_nets]
    puts "eco: [dict size $fixed_code] other nets have fixed wires for the route"
}

# Released neighbours
# With every other wire fixed, the route of 60183f7 came down to 17
# violations by its seventh iteration and to 0 only in its 23rd, where a
# new wire needs a neighbour's track. The make does not set this option:
# with it, the full route after the release kept the first route's
# iteration limit (the router's setting stays for its next call, so the
# full route now gives its own) and ended at 29 violations. With the new
# cells under free tracks (above) no release is needed. With
# ECO_FIXED_FIRST_ITERATIONS=N, a first
# route ends after N iterations, and the fixed nets that its violations
# name get ROUTED wires again (their encoding checked as above) for the
# full route that follows. Only those may move; they are listed in
# reports/eco_released.txt for scripts/eco_rerouted.py --released.
set released {}
if {[dict size $fixed_code] && [info exists ::env(ECO_FIXED_FIRST_ITERATIONS)]} {
    tee -variable first_log [list detailed_route -output_drc $reports/eco_route_drc_first.rpt \
        -droute_end_iter $::env(ECO_FIXED_FIRST_ITERATIONS) -verbose 1]
    set first_violations [lindex [regexp -all -inline {Number of violations = (\d+)} $first_log] end]
    if {$first_violations eq ""} {
        error "eco: no violation count in the first route's output"
    }
    if {$first_violations > 0} {
        set released [eco_marker_nets $reports/eco_route_drc_first.rpt $fixed_code]
        set subset [dict filter $fixed_code script {name code} {expr {$name in $released}}]
        set changed [eco_unfix_wires $block $subset]
        if {[llength $changed]} {
            error "eco: the first route changed [llength $changed] fixed wires: [join [lrange $changed 0 9] {, }]"
        }
        foreach name $released {
            dict unset fixed_code $name
        }
    }
    puts "eco: the first route left $first_violations violations, and [llength $released] fixed nets that\
        they name are released: [join $released {, }]"
}
set file [open $reports/eco_released.txt w]
puts -nonewline $file [join $released \n]
close $file

# With fixed wires the route stops at the 23rd iteration, from which the
# router may rip them up (the guard below then fails the step)
set route_limit {}
if {[dict size $fixed_code]} {
    set route_limit {-droute_end_iter 23}
}
tee -variable route_log [list detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 {*}$route_limit]
if {[dict size $fixed_code]} {
    set last [eco_route_last_iteration $route_log]
    puts "eco: the route ended after iteration $last"
    if {$last >= 23} {
        write_db $work/7_eco_failed.odb
        error "eco: the route reached iteration $last, where the router may rip up fixed wires"
    }
    set fixed_changed [eco_unfix_wires $block $fixed_code]
    if {[llength $fixed_changed]} {
        write_db $work/7_eco_failed.odb
        error "eco: the router changed [llength $fixed_changed] fixed wires: [join [lrange $fixed_changed 0 9] {, }]"
    }
    puts "eco: [dict size $fixed_code] fixed wires are ROUTED again, each as it was"
}
set ndr_moved {}
foreach item $ndr_nets {
    lassign $item net rule copy points
    if {[$net getWire] ne "NULL" && [wire_points [$net getWire]] eq $points} {
        $copy attach $net
    } else {
        lappend ndr_moved [$net getName]
        odb::dbWire_destroy $copy
    }
    $net setNonDefaultRule $rule
}
puts "eco: [expr {[llength $ndr_nets] - [llength $ndr_moved]}] nets with a non-default rule keep their wires,\
    [llength $ndr_moved] were routed again: [join $ndr_moved {, }]"
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if {$violations eq ""} {
    error "eco: no violation count in the router's output"
}
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
    write_db $work/7_eco_failed.odb
    error "eco: detailed routing left $violations violations, see $reports/eco_route_drc.rpt"
}
write_db $::env(OUT_DB)
