# Stage summaries after the tree, printed as "STAGE: ..." lines

# Overflow from the global router's final congestion table
proc report_overflow {stage router_log} {
    if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $router_log -> \
            horizontal vertical overflow]} {
        error "no congestion table in the global router's output"
    }
    puts "$stage: overflow $overflow (horizontal $horizontal, vertical $vertical)"
}

# Setup per clock and hold, at the session's one corner
proc report_stage_timing {stage corner report_file} {
    set report [open $report_file w]
    puts $report [format "%-9s %-6s %9s %11s %9s" clock check "WNS (ps)" "TNS (ps)" failing]
    foreach clock {clk_mac clk_upd clk_sym} {
        set wns inf
        foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] \
                -group_path_count 1 -endpoint_path_count 1] {
            set wns [get_property $path_end slack]
        }
        set tns 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [get_property $path_end slack]}]
            incr failing
        }
        puts $report [format "%-9s %-6s %9.1f %11.1f %9d" $clock setup $wns $tns $failing]
        if {$corner eq "slow"} {
            puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps (%d endpoints)" $stage $clock $wns $tns $failing]
        }
    }
    set wns inf
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set wns [get_property $path_end slack]
    }
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path_end slack]}]
        incr failing
    }
    puts $report [format "%-9s %-6s %9.1f %11.1f %9d" all hold $wns $tns $failing]
    puts [format "%s: hold at %s WNS %.1f ps TNS %.1f ps (%d endpoints)" $stage $corner $wns $tns $failing]
    close $report
}

# Insertion delay and spread of each clock at its registers and at the
# SRAM clock pins, at the session's one corner. Latencies are midway
# between early and late, as the port budgets count them.
proc report_stage_clocks {stage corner report_file} {
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set report [open $report_file w]
    puts $report [format "%-8s %6s %8s %8s %8s %8s" clock sinks min mean max spread]
    set means {}
    foreach clock {clk_mac clk_sym} {
        set times {}
        dict for {pin corners} [dict get $registers $clock] {
            lappend times [expr {1e12 * [dict get $corners $corner]}]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $mean
        puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] \
            $low $mean $high [expr {$high - $low}]]
        puts [format "%s: %s insertion at %s %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
            $stage $clock $corner $low $high $mean [expr {$high - $low}]]
    }
    set mac_mean [dict get $means clk_mac]
    set offset [expr {[dict get $means clk_sym] - $mac_mean}]
    puts $report [format "\nclk_sym mean against clk_mac mean: %+.1f ps\n" $offset]

    foreach pin [get_pins *u_macro/?clk] {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            set time [expr {1e12 * [dict get $corners $corner]}]
            puts $report [format "%-48s %-8s %7.1f  %+6.1f from the clk_mac mean" \
                [get_full_name $pin] $clock $time [expr {$time - $mac_mean}]]
        }
    }
    close $report
}

# Cells without taps and fill, area, utilization and flavor shares
proc report_stage_area {stage report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    set cell_area 0.0
    set flavors [dict create L 0 R 0 SL 0]
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set used [expr {$used + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] && $name ne $::kit_tap_cell} {
            set cell_area [expr {$cell_area + $area}]
            dict incr flavors $flavor
            incr cells
            if {[string match BUF* $name]} {
                incr buffers
            }
        }
    }
    set utilization [expr {100.0 * $used / $core_area}]
    set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
    set report [open $report_file w]
    puts $report [format "core area     %8.1f um2" $core_area]
    puts $report [format "cell area     %8.1f um2 (taps and SRAMs excluded)" $cell_area]
    puts $report [format "used area     %8.1f um2 (cells, taps and SRAMs)" $used]
    puts $report [format "utilization   %8.1f %%" $utilization]
    puts $report [format "cells         %8d (taps and fill excluded)" $cells]
    puts $report [format "buffers       %8d" $buffers]
    dict for {flavor count} $flavors {
        puts $report [format "  %-3s         %8d  %5.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
    }
    close $report
    puts [format "%s: %d cells (%d buffers), %.1f um2, SLVT %.1f %%, utilization %.1f %% of %.0f um2" \
        $stage $cells $buffers $cell_area $slvt $utilization $core_area]
}
