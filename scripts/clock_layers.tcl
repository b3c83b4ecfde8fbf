# Routed clock wire per layer of one level

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "check: FAIL clock_layers $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]

# Clock nets
# Traced from the clk_mac port through repeaters and clock gates to the
# register, macro and lane pins. The divider gates that the SDC names
# (u_clocks u_upd_gate and u_sym_gate) start clk_upd and clk_sym, and any
# other gate passes its input's clock on. A register is a sink, even one
# whose only signal input is D (a flop without scan), so a cell with a
# clock pin is no repeater.
proc repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

set root [$block findBTerm clk_mac]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    puts "check: FAIL clock_layers $design has no clk_mac net"
    exit 1
}
set owner [dict create]
set sinks [dict create]
set queue [list [list [$root getNet] clk_mac]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net clock
    set name [$net getName]
    if {[dict exists $owner $name]} {
        if {[dict get $owner $name clock] ne $clock} {
            puts "check: FAIL clock_layers $name is reached by [dict get $owner $name clock] and $clock"
            exit 1
        }
        continue
    }
    dict set owner $name [dict create net $net clock $clock]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        if {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
            set next $clock
            if {[string match *u_clocks*u_upd_gate* [$inst getName]]} {
                set next clk_upd
            } elseif {[string match *u_clocks*u_sym_gate* [$inst getName]]} {
                set next clk_sym
            }
        } elseif {[repeater $master]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output $candidate
                }
            }
            set next $clock
        }
        if {$output eq ""} {
            dict incr sinks $clock
        } elseif {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
        }
    }
}

# Every net that the tree builder marked must be on the trace
set missed {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $owner [$net getName]]} {
        lappend missed [$net getName]
    }
}
if {[llength $missed]} {
    puts "check: FAIL clock_layers [llength $missed] clock nets of the tree are not reached from clk_mac, first [lindex $missed 0]"
    exit 1
}
set unmarked 0
dict for {name entry} $owner {
    if {[[dict get $entry net] getSigType] ne "CLOCK"} {
        incr unmarked
    }
}
if {$unmarked} {
    puts "note: $unmarked of [dict size $owner] traced nets are not marked as clock nets"
}

# Wire per layer
# A segment counts its centre line from the previous point of its path.
# Vias and patches add no length.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set lengths [dict create]
set nets [dict create]
set unrouted {}
set idle {}
dict for {name entry} $owner {
    set net [dict get $entry net]
    set clock [dict get $entry clock]
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        lappend idle "$name ($clock)"
        continue
    }
    dict incr nets $clock
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            if {![[odb::dbWirePathShape_shape_get $shape] isVia]} {
                set layer [[odb::dbWirePathShape_layer_get $shape] getName]
                set length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
                if {[dict exists $lengths $clock $layer]} {
                    incr length [dict get $lengths $clock $layer]
                }
                dict set lengths $clock $layer $length
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
}

if {![dict size $nets]} {
    puts "check: FAIL clock_layers $database has no clock net with a load"
    exit 1
}
if {[llength $unrouted]} {
    puts "check: FAIL clock_layers [llength $unrouted] of [tcl::mathop::+ {*}[dict values $nets]] clock nets in $database have no routed wire, first [lindex $unrouted 0]"
    exit 1
}
foreach entry $idle {
    puts "note: clock net $entry has no load"
}

# Table
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set clocks {}
foreach clock {clk_mac clk_upd clk_sym} {
    if {[dict exists $nets $clock]} {
        lappend clocks $clock
    } else {
        puts "note: $design has no $clock net with a load"
    }
}
set units [$block getDbUnitsPerMicron]
set totals [dict create]
foreach clock $clocks {
    dict set totals $clock 0
    if {[dict exists $lengths $clock]} {
        dict for {layer length} [dict get $lengths $clock] {
            dict incr totals $clock $length
            if {[dict exists $lengths all $layer]} {
                incr length [dict get $lengths all $layer]
            }
            dict set lengths all $layer $length
        }
    }
    if {![dict get $totals $clock]} {
        puts "check: FAIL clock_layers $clock has no routed wire in $database"
        exit 1
    }
}
dict set totals all [tcl::mathop::+ {*}[dict values $totals]]

puts "\nClock wire of $design by layer, um and share of the clock's wire"
set header [format "%-6s" layer]
foreach clock [concat $clocks all] {
    append header [format "  %17s" $clock]
}
puts $header
foreach layer $layers {
    set line [format "%-6s" $layer]
    set used 0
    foreach clock [concat $clocks all] {
        set length 0
        if {[dict exists $lengths $clock $layer]} {
            set length [dict get $lengths $clock $layer]
        }
        if {$length} {
            set used 1
        }
        append line [format "  %10.1f %5.1f%%" [expr {double($length) / $units}] \
            [expr {100.0 * $length / [dict get $totals $clock]}]]
    }
    if {$used || [regexp {^M[1-9]$} $layer]} {
        puts $line
    }
}
set line [format "%-6s" total]
foreach clock [concat $clocks all] {
    append line [format "  %10.1f %5.1f%%" [expr {double([dict get $totals $clock]) / $units}] 100.0]
}
puts $line
set line [format "%-6s" nets]
foreach clock $clocks {
    append line [format "  %17d" [dict get $nets $clock]]
}
puts $line
set line [format "%-6s" sinks]
foreach clock $clocks {
    append line [format "  %17d" [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : 0}]]
}
puts $line

puts ""
puts [format "check: ok   clock_layers %s %d clock nets, %.1f um of routed clock wire" \
    $design [tcl::mathop::+ {*}[dict values $nets]] [expr {double([dict get $totals all]) / $units}]]
