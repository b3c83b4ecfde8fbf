source flow/common/session.tcl
source flow/lane/scan.tcl

set design ec_lane
set build build/$design
set reports $build/reports
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_checked_sdc constraints/ec_lane.func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M5 -clock M4-M5

# The resizer leaves nets under case analysis alone, and scan_en reaches
# every flop, so it is released until the reports.
unset_case_analysis [get_ports scan_en]

# Global placement
global_placement -timing_driven -density 0.60

# Scan chains
scan_stitch 4 $reports/scan_chains.txt $build/4_scan_order.txt

# Port buffers and ties
# buffer_ports skips test_mode because it is held constant
set buffer BUFx2_ASAP7_75t_$kit_main_flavor
buffer_ports -inputs -outputs -buffer_cell $buffer
insert_buffer -buffer_cell $buffer -net [get_nets test_mode] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
repair_tie_fanout TIEHIx1_ASAP7_75t_$kit_main_flavor/H
repair_tie_fanout TIELOx1_ASAP7_75t_$kit_main_flavor/L

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Macro legality
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    set row_offset [expr {[$box yMin] - [$core yMin]}]
    if {$row_offset % round($kit_row_height * $dbu) || [$box yMin] % round(0.048 * $dbu) ||
        ([$box xMin] - [$core xMin]) % round($kit_site_width * $dbu)} {
        error "macro $name is off the row, site or M4 track grid"
    }
    foreach other $srams {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend srams $inst
}

# Supply connections
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_place.odb

# Timing at the slow corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

proc path_depth {path_end} {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    # The launching register's output is not a logic level
    return [expr {max(0, $depth - 1)}]
}

# A search frees the paths of the one before, so each path is read out at once
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-9s %9s %11s %9s" clock "WNS (ps)" "TNS (ps)" failing]
set worst_paths {}
foreach clock {clk_mac clk_upd clk_sym} {
    set wns inf
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -scenes slow \
            -group_path_count 10 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set wns [expr {min($wns, $slack)}]
        lappend worst_paths [list $slack [path_depth $path_end] $clock \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -scenes slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path_end slack]}]
        incr failing
    }
    puts $summary [format "%-9s %9.1f %11.1f %9d" $clock $wns $tns $failing]
    puts [format "place: %s WNS %.1f ps TNS %.1f ps (%d endpoints)" $clock $wns $tns $failing]
}

puts $summary "\nWorst paths"
puts $summary [format "%9s %5s %-8s %-42s %s" slack depth clock startpoint endpoint]
foreach path [lsort -real -index 0 $worst_paths] {
    puts $summary [format "%9.1f %5d %-8s %-42s %s" {*}$path]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.txt

# Utilization and flavors
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] &&
        [$master getName] ne $kit_tap_cell} {
        dict incr flavors $flavor
        incr cells
    }
}
set utilization [expr {100.0 * $used / $core_area}]
set area_report [open $reports/place_area.txt w]
puts $area_report [format "core area     %8.1f um2" $core_area]
puts $area_report [format "used area     %8.1f um2 (cells, taps and SRAMs)" $used]
puts $area_report [format "utilization   %8.1f %%" $utilization]
puts $area_report [format "cells         %8d (taps excluded)" $cells]
dict for {flavor count} $flavors {
    puts $area_report [format "  %-3s         %8d  %5.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $area_report
puts [format "place: %d cells, SLVT %.1f %%, utilization %.1f %% of %.0f um2" \
    $cells [expr {100.0 * [dict get $flavors SL] / $cells}] $utilization $core_area]
