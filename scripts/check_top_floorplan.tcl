# Placed top against its floorplan targets

set database [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/ec_top/4_place.odb"}]
if {![file exists $database]} {
    puts "check: FAIL $database is missing"
    exit 1
}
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

set lanes {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        ec_lane { lappend lanes $inst }
        fakeram7_256x32 { lappend srams $inst }
    }
}
set lanes [lmap name [lsort -dictionary [lmap lane $lanes {$lane getName}]] {$block findInst $name}]

# Aspect
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
judge aspect [expr {$aspect >= 2.3 && $aspect <= 2.7}] \
    [format "%.3f x %.3f um, 1:%.3f (1:2.3 to 1:2.7)" [um [$die dx]] [um [$die dy]] $aspect]

# Lane array
# u_lane(2r) and u_lane(2r+1) form row r from the south, even lanes in the
# west column, so port A (lanes 0 to 3) takes the two south rows.
set rows [lsort -integer -unique [lmap lane $lanes {[$lane getBBox] yMin}]]
set columns [lsort -integer -unique [lmap lane $lanes {[$lane getBBox] xMin}]]
set wrong {}
foreach lane $lanes {
    set index [regsub -all {\D} [$lane getName] {}]
    set box [$lane getBBox]
    if {[$lane getOrient] ne "R0" || [lsearch $rows [$box yMin]] != $index / 2 ||
        [lsearch $columns [$box xMin]] != $index % 2} {
        lappend wrong "[$lane getName] [$lane getOrient]"
    }
    if {[$lane getPlacementStatus] ni {FIRM LOCKED}} {
        lappend wrong "[$lane getName] [$lane getPlacementStatus]"
    }
}
judge lanes [expr {[llength $lanes] == 8 && [llength $rows] == 4 && [llength $columns] == 2 &&
    ![llength $wrong]}] "[llength $lanes] lanes in [llength $rows] rows and [llength $columns] columns $wrong"

# Channels
set gaps {}
foreach lane $lanes {
    set index [regsub -all {\D} [$lane getName] {}]
    set box [$lane getBBox]
    if {$index % 2} {
        set west_box [[lindex $lanes [expr {$index - 1}]] getBBox]
        lappend gaps [um [expr {[$box xMin] - [$west_box xMax]}]]
    }
    if {$index >= 2} {
        set south_box [[lindex $lanes [expr {$index - 2}]] getBBox]
        lappend gaps [um [expr {[$box yMin] - [$south_box yMax]}]]
    }
}
set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}]
set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0.0}]
judge channels [expr {[llength $gaps] == 10 && $narrowest > 0.0 && $widest <= 12.0}] \
    [format "%d channels, %.3f to %.3f um (12.0)" [llength $gaps] $narrowest $widest]

# Backup SRAMs
# One row north of the array, every signal pin on the west half of its
# macro
set array_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set sram_rows [lsort -integer -unique [lmap sram $srams {[$sram getBBox] yMin}]]
set wrong {}
foreach sram $srams {
    set box [$sram getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set east_pins 0
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getBBox] xMax] > $middle} {
            incr east_pins
        }
    }
    if {$east_pins || [$box yMin] < $array_top || [$sram getPlacementStatus] ni {FIRM LOCKED}} {
        lappend wrong "[$sram getName] [$sram getOrient] $east_pins"
    }
}
judge srams [expr {[llength $srams] == 8 && [llength $sram_rows] == 1 && ![llength $wrong]}] \
    "[llength $srams] in [llength $sram_rows] rows, misplaced: [llength $wrong] $wrong"

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[string match {west_*} $name] || $name eq "clk_mac"} {
        set side_ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match {east_*} $name]} {
        set side_ok [expr {[$box xMax] == [$die xMax]}]
    } else {
        set side_ok [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$side_ok} {
        lappend misplaced $name
    }
}
judge pins [expr {![llength $misplaced]}] \
    "[llength [$block getBTerms]] ports, misplaced: [llength $misplaced] [lrange $misplaced 0 4]"

# Routing layers
# The router's range is kept in the database. Signal wires and pins stay
# on M7 and below, and only the supplies reach M8 and M9.
set tech [ord::get_db_tech]
set high {}
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > 7} {
    lappend high "routing range to [[$tech findRoutingLayer $top_layer] getName]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                lappend high "[$bterm getName] [$layer getName]"
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > 7} {
            lappend high "[$net getName] [$layer getName]"
            break
        }
    }
}
judge layers [expr {![llength $high]}] \
    "signals M2 to [[$tech findRoutingLayer $top_layer] getName], $routed nets routed, above M7: [llength $high] [lrange $high 0 3]"

if {$failures} {
    puts "check: $failures of the top's floorplan targets missed in $database"
    exit 1
}
puts "check: $database meets the top's floorplan targets"
