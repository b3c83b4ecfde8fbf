# Placed lane against its floorplan and scan targets

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach flavor $kit_flavors {
    read_lef [kit_cell_lef $flavor]
}
read_lef [kit_macro_lef fakeregfile_64x64]

set database [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/ec_lane/4_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {name passed figure} {
    puts [format "check: %-4s %-14s %s" [expr {$passed ? "ok" : "FAIL"}] $name $figure]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set srams {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master getName] eq $kit_tap_cell} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Utilization
# The core is sized for 48% at the floorplan. Taps, port buffers and
# repair add up to about ten points, and more means the core is too small.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
judge utilization [expr {$utilization >= 47.0 && $utilization <= 58.0}] \
    [format "%.1f%% (47 to 58)" $utilization]

# Aspect
set aspect [expr {$core_height / $core_width}]
judge aspect [expr {abs($aspect / (100.0 / 82.0) - 1.0) <= 0.03}] \
    [format "%.3f x %.3f um, N-S / W-E %.3f (1.220 within 3%%)" $core_width $core_height $aspect]

# SRAMs
# Four, fixed, two on each side, each facing the logic between them
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west 0
set east 0
set wrong {}
foreach sram $srams {
    set box [$sram getBBox]
    set is_west [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle}]
    set expected [expr {$is_west ? "MY" : "R0"}]
    incr [expr {$is_west ? "west" : "east"}]
    if {[$sram getOrient] ne $expected || [$sram getPlacementStatus] ni {FIRM LOCKED}} {
        lappend wrong "[$sram getName] [$sram getOrient]"
    }
}
judge macros [expr {[llength $srams] == 4 && $west == 2 && $east == 2 && ![llength $wrong]}] \
    "$west west (MY), $east east (R0) $wrong"

# Keep-outs
# No cell other than a tap within 2.16 um of an SRAM in x or 0.54 um in y
set intruders 0
foreach sram $srams {
    set box [$sram getBBox]
    set x_min [expr {[$box xMin] - round(2.16 * $dbu)}]
    set x_max [expr {[$box xMax] + round(2.16 * $dbu)}]
    set y_min [expr {[$box yMin] - round(0.54 * $dbu)}]
    set y_max [expr {[$box yMax] + round(0.54 * $dbu)}]
    foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $x_max && [$cell_box xMax] > $x_min &&
            [$cell_box yMin] < $y_max && [$cell_box yMax] > $y_min} {
            incr intruders
        }
    }
}
judge keep-outs [expr {$intruders == 0}] "$intruders cells in SRAM halos"

# Pin sides and layers
set sram_top 0
foreach sram $srams {
    set sram_top [expr {max($sram_top, [[$sram getBBox] yMax])}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match {word_valid} $name] || [string match {rx_sample*} $name] ||
        [string match {tx_symbol*} $name]} {
        set side_ok [expr {[$box xMin] == [$die xMin] && [$box yMin] > $sram_top && $layer eq "M4"}]
    } elseif {[string match {out_*} $name]} {
        set side_ok [expr {[$box xMax] == [$die xMax] && [$box yMin] > $sram_top && $layer eq "M4"}]
    } else {
        set side_ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]
    }
    if {!$side_ok} {
        lappend misplaced "$name $layer"
    }
}
judge pins [expr {![llength $misplaced]}] \
    "[llength [$block getBTerms]] ports, misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

# Routing layers
# Signals and supplies stay on M1 to M5, and the supply pins are M5 straps
set high {}
set supply_pins 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > 5} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getRoutingLevel] > 5} {
                lappend high "[$bterm getName] [$layer getName]"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] eq "M5"} {
                incr supply_pins
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend high "[$net getName] routed"
}
judge layers [expr {![llength $high] && $supply_pins > 0}] \
    "$supply_pins M5 supply pin shapes, above M5: [llength $high] [lrange $high 0 3]"

# Taps
# Every cell lies within 30 um of a tap along both of its wells. A well
# is shared with the row above or below, so taps of either row count.
set row_height [expr {round($kit_row_height * $dbu)}]
set core_bottom [$core yMin]
set taps_in_row {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend taps_in_row [expr {($y - $core_bottom) / $row_height}] \
        [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
proc nearest_tap {rows x} {
    set best 1e12
    foreach row $rows {
        if {![dict exists $::taps_in_row $row]} continue
        foreach tap_x [dict get $::taps_in_row $row] {
            set best [expr {min($best, abs($tap_x - $x))}]
        }
    }
    return $best
}
set worst_tap 0.0
foreach inst $cells {
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_bottom) / $row_height}]
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    foreach neighbour [list [expr {$row - 1}] [expr {$row + 1}]] {
        set worst_tap [expr {max($worst_tap, [um [nearest_tap [list $row $neighbour] $x]])}]
    }
}
judge taps [expr {$worst_tap <= 30.0}] [format "%d taps, farthest cell %.1f um (30)" [llength $taps] $worst_tap]

# Scan chains
# Trace each chain from scan_in[i] through buffers to scan_out[i]
proc next_links {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match BUF* $master]} {
            lappend found {*}[next_links [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set scan_flops {}
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    set last ""
    while {1} {
        set links [lsearch -all -inline -index 0 [next_links $net] flop]
        set ports [lsearch -all -inline -index 0 [next_links $net] port]
        if {[llength $links] == 1 && ![llength $ports]} {
            set last [lindex $links 0 1]
            if {[dict get $scan_flops [$last getName]]} {
                lappend broken "chain $chain loops at [$last getName]"
                break
            }
            dict set scan_flops [$last getName] 1
            incr length
            set net [[$last findITerm QN] getNet]
        } else {
            set end [lindex $ports 0 1]
            if {[llength $links] || $end ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at '$end' after $length flops with [llength $links] branches"
            }
            break
        }
    }
    if {$last ne ""} {
        set d_net [[$last findITerm D] getNet]
        if {$d_net ne "NULL" && [llength [$d_net getBTerms]]} {
            lappend broken "chain $chain ends on first stage [$last getName]"
        }
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge scan [expr {![llength $broken] && !$unchained && !$plain_flops && $spread <= 1}] \
    "lengths $lengths, unchained $unchained, plain flops $plain_flops $broken"

# Scan enable reaches every scan flop through buffers alone
proc enable_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            incr count
        } elseif {[string match BUF* $master]} {
            incr count [enable_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $count
}
set enabled [enable_loads [[$block findBTerm scan_en] getNet]]
judge scan_enable [expr {$enabled == [dict size $scan_flops]}] \
    "$enabled of [dict size $scan_flops] scan flops"

if {$failures} {
    puts "check: $failures of the floorplan and scan targets missed in $database"
    exit 1
}
puts "check: $database meets the floorplan and scan targets"
