# Design rule check of the routed ECO with every wire ROUTED, and repair
#
# The detailed router does not check every rule between a new wire and a
# FIXED one: the top's route with fixed wires ended at 0 violations, and
# the sign-off's routing check then found an M3 corner spacing between
# the changed net divider_rst and the neighbour net1714. So this step
# checks the patch's area with the router's checker, every wire ROUTED.
# Markers that name no changed net are release 1.0's and stay as they
# are (the checker also reports end-of-line keep-outs of single old
# nets there, which the sign-off does not judge). For each marker that
# names a changed net, the nets that it names stay ROUTED and every other
# net's wire is FIXED (flow/eco/wire_type.tcl), the router repairs them,
# and the check runs again, up to three times. The database is written
# back in place only after a repair; the step runs again on its own
# output without effect. A check that finds no area, a route that leaves
# violations or reaches the 23rd iteration, and a fixed wire that comes
# back changed fail the step (a failed repair is written beside ECO_DB as
# *_drc_failed.odb). The make does not run it. On the route of 6f3953a,
# with the fixed nets' rules kept, the repair route ended clean but wrote
# 178 fixed wires back in another encoding; with the rules taken off as
# below, it stayed at 31 violations through its third iteration and was
# stopped (runs/eco_repairs.rst). flow/eco/wire_jog.tcl clears the one
# marker instead.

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

# The area: the changed nets' pins, grown by 5 um
set changed {}
set file [open $reports/eco_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set changed [string map {\\ {}} $name] $name
    }
}
close $file
set xs {}
set ys {}
dict for {plain name} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $plain]]
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {$xs eq {}} {
    error "eco drc: no pin of a changed net found"
}
set grow [expr {5 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $grow)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $grow)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $grow)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $grow)}]]
puts "eco drc: area [lmap v $area {expr {$v / double([$block getDbUnitsPerMicron])}}] um"

proc eco_drc_check {block area report name} {
    drt::check_drc -box $area -output_file $report -marker_name $name
    set category [$block findMarkerCategory $name]
    if {$category eq "NULL"} {
        error "eco drc: no marker category $name after the check"
    }
    return [$category getMarkerCount]
}

# The nets of the report's markers that name a changed net
proc eco_drc_nets {report changed} {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    set lines [regexp -all -line -inline {^\s*srcs:(.*)$} $text]
    if {[llength $lines] / 2 != $violations} {
        error "eco drc: $violations violations and [expr {[llength $lines] / 2}] source lines in $report"
    }
    set nets {}
    foreach {line list} $lines {
        set names {}
        set touches 0
        foreach token $list {
            if {[string match net:* $token]} {
                set name [string map {\\ {}} [string range $token 4 end]]
                lappend names $name
                if {[dict exists $changed $name]} {
                    set touches 1
                }
            }
        }
        if {$touches} {
            foreach name $names {
                dict set nets $name 1
            }
        }
    }
    return [lsort [dict keys $nets]]
}

set repaired 0
set released_all {}
for {set round 1} {1} {incr round} {
    set markers [eco_drc_check $block $area $reports/eco_drc_$round.rpt eco_drc_$round]
    set named [eco_drc_nets $reports/eco_drc_$round.rpt $changed]
    puts "eco drc: check $round, $markers markers, [llength $named] nets on those with a changed net"
    if {$named eq {}} {
        break
    }
    if {$round > 3} {
        error "eco drc: markers on changed nets after three repairs, see $reports/eco_drc_$round.rpt"
    }
    set keep {}
    foreach name $named {
        dict set keep $name 1
        dict set keep [string map {[ \\[ ] \\]} $name] 1
        lappend released_all $name
    }
    # Fixed nets route without their non-default rule, as in the patch's
    # route: with it, the router wrote 178 fixed wires of such nets back
    # in an encoding of its own. The rule stays on each path of the wire,
    # and the net gets it back after the route.
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $keep [$net getName]]} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    set fixed_code [eco_fix_wires $block $keep]
    puts "eco drc: [llength $named] nets repaired ([join $named {, }]), [dict size $fixed_code] fixed,\
        [dict size $rules] of them without their non-default rule for the route"
    tee -variable route_log [list detailed_route -output_drc $reports/eco_drc_route_$round.rpt -verbose 1 \
        -droute_end_iter 23]
    set last [eco_route_last_iteration $route_log]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
    if {$violations eq "" || $violations > 0 || $last >= 23} {
        error "eco drc: the repair route ended after iteration $last with [expr {$violations eq {} ? {no count of} : $violations}] violations"
    }
    set fixed_changed [eco_unfix_wires $block $fixed_code]
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    if {[llength $fixed_changed]} {
        write_db [file rootname $::env(ECO_DB)]_drc_failed.odb
        error "eco drc: the router changed [llength $fixed_changed] fixed wires: [join [lrange $fixed_changed 0 9] {, }]"
    }
    incr repaired
}
set file [open $reports/eco_drc_released.txt w]
puts -nonewline $file [join [lsort -unique $released_all] \n]
close $file
if {$repaired} {
    write_db $::env(ECO_DB)
}
puts "eco drc: $repaired repairs, nets repaired: [join [lsort -unique $released_all] {, }]"
