# Wire type of a routed net, for the ECO's detailed route
#
# The detailed router keeps a net whose wire is FIXED as it is, and moves
# the new wires instead, while it may rip up and route again any ROUTED
# net next to a violation. The type is written in each path of the wire,
# so eco_wire_retype decodes the wire and encodes it again, path by path,
# with the new type. With moves, a dict of "x y" to "x y" in database
# units, each point of the wire at a key's place goes to its value's, and
# the vias there go with it (flow/eco/wire_jog.tcl). Everything else of
# the wire (layers, points and their extensions, vias, patches and pin
# connections) is copied as it is, and
# the junction ids of branches are mapped to the new encoding, and a
# path's non-default rule stays on the path. A wire with a coloured path
# or an opcode that this copy does not know is an error, not a skip. Via colours are not read here (the decoder
# does not show them to Tcl), so the caller compares each wire's encoding
# after the round trip back to ROUTED with the one before it
# (eco_wire_code), which a lost colour would change.

proc eco_wire_retype {net type {moves {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco: [$net getName] has no wire to give the type $type"
    }
    # Patches (RECT) are read from the raw encoding, since the decoder's
    # getRect does not reach Tcl: opcode 0x0e and three operands, in the
    # order that the decoder meets them
    set rects {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 0x0e} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    # Read the whole wire first, since the encoder replaces it
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            0 - 1 - 2 - 3 {
                if {[$decoder getColor] ne "NULL"} {
                    error "eco: [$net getName] has a coloured path"
                }
                lappend ops [list $op [$decoder getLayer] [$decoder getJunctionValue]]
            } \
            4 {
                lappend ops [list $op [$decoder getPoint] [$decoder getJunctionId]]
            } \
            5 {
                lappend ops [list $op [$decoder getPoint_ext] [$decoder getJunctionId]]
            } \
            6 {
                lappend ops [list $op [$decoder getVia] [$decoder getJunctionId]]
            } \
            7 {
                lappend ops [list $op [$decoder getTechVia] [$decoder getJunctionId]]
            } \
            8 {
                if {$rects eq {}} {
                    error "eco: [$net getName] has more patches than its raw encoding"
                }
                lappend ops [list $op [lindex $rects 0]]
                set rects [lrange $rects 1 end]
            } \
            9 {
                lappend ops [list $op [$decoder getITerm]]
            } \
            10 {
                lappend ops [list $op [$decoder getBTerm]]
            } \
            11 {
                # A path's rule follows the path's opcode
                set last [lindex $ops end]
                if {[lindex $last 0] ni {0 1 2 3} || [llength $last] != 3} {
                    error "eco: [$net getName] has a rule after opcode [lindex $last 0]"
                }
                lset ops end [linsert $last end [$decoder getRule]]
            } \
            default {
                error "eco: [$net getName] has wire opcode $op, which eco_wire_retype does not copy"
            }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    foreach item $ops {
        set op [lindex $item 0]
        switch -- $op \
            0 {
                $encoder newPath [lindex $item 1] $type {*}[lrange $item 3 end]
            } \
            1 {
                $encoder newPath [dict get $ids [lindex $item 2]] $type {*}[lrange $item 3 end]
            } \
            2 {
                $encoder newPathShort [dict get $ids [lindex $item 2]] [lindex $item 1] $type {*}[lrange $item 3 end]
            } \
            3 {
                $encoder newPathVirtualWire [dict get $ids [lindex $item 2]] [lindex $item 1] $type {*}[lrange $item 3 end]
            } \
            4 {
                lassign [lindex $item 1] x y
                if {[dict exists $moves "$x $y"]} {
                    lassign [dict get $moves "$x $y"] x y
                }
                dict set ids [lindex $item 2] [$encoder addPoint $x $y]
            } \
            5 {
                lassign [lindex $item 1] x y ext
                if {[dict exists $moves "$x $y"]} {
                    lassign [dict get $moves "$x $y"] x y
                }
                dict set ids [lindex $item 2] [$encoder addPoint $x $y $ext]
            } \
            6 {
                dict set ids [lindex $item 2] [$encoder addVia [lindex $item 1]]
            } \
            7 {
                dict set ids [lindex $item 2] [$encoder addTechVia [lindex $item 1]]
            } \
            8 {
                lassign [lindex $item 1] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
            } \
            9 {
                $encoder addITerm [lindex $item 1]
            } \
            10 {
                $encoder addBTerm [lindex $item 1]
            }
    }
    $encoder end
}

# The wire's encoding, for a check that a round trip leaves it as it was
proc eco_wire_code {wire} {
    set code {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    return $code
}

# Every routed net outside the skipped ones gets a FIXED wire; the result
# is a dict of each such net's name and the encoding of its wire before
proc eco_fix_wires {block skip} {
    set code {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        dict set code [$net getName] [eco_wire_code [$net getWire]]
        eco_wire_retype $net FIXED
    }
    return $code
}

# The nets of eco_fix_wires get ROUTED wires again; the result lists the
# nets whose wire is gone or differs from its encoding before
proc eco_unfix_wires {block code} {
    set changed {}
    dict for {name before} $code {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend changed $name
            continue
        }
        eco_wire_retype $net ROUTED
        if {[eco_wire_code [$net getWire]] ne $before} {
            lappend changed $name
        }
    }
    return $changed
}

# The last iteration in the detailed router's output ("optimization",
# "guides tiles", "stubborn tiles" and others), or an error if the output
# names none
proc eco_route_last_iteration {log} {
    set iterations [regexp -all -inline {Start (\d+)(?:st|nd|rd|th) [a-z ]*iteration} $log]
    if {$iterations eq {}} {
        error "eco: no iteration read from the router's output"
    }
    return [lindex $iterations end]
}

# The nets of a detailed router's violation report (srcs: net:NAME) that
# are in the dict of fixed wires, or an error if the report holds
# violations and names no source
proc eco_marker_nets {report fixed} {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    set sources 0
    set nets {}
    foreach {line list} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
        incr sources
        foreach token $list {
            if {[string match net:* $token]} {
                set name [string map {\\ {}} [string range $token 4 end]]
                if {[dict exists $fixed $name]} {
                    dict set nets $name 1
                }
            }
        }
    }
    if {$violations && $sources != $violations} {
        error "eco: $violations violations and $sources source lines in $report"
    }
    return [lsort [dict keys $nets]]
}
