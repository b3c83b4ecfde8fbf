# Stage figures of the top

# Slack per capturing clock at the session's one corner: setup and hold
# at SS, hold alone at FF
proc report_stage_timing {stage} {
    set corner [lindex $::session_corners 0]
    set report [open $::build/reports/${stage}_timing_$corner.txt w]
    puts $report [format "%-10s %10s %11s %9s %10s" clock "WNS (ps)" "TNS (ps)" failing "hold (ps)"]
    set real_clocks {}
    foreach clock [get_clocks *] {
        if {![$clock is_virtual]} {
            lappend real_clocks $clock
        }
    }
    foreach clock $real_clocks {
        set name [get_name $clock]
        set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -from $real_clocks \
            -path_group $name -path_delay min] {get_property $path slack}]]
        if {$corner ne "slow"} {
            puts $report [format "%-10s %10s %11s %9s %10.1f" $name - - - $hold]
            puts [format "%s: %s hold %.1f ps at FF" $stage $name $hold]
            continue
        }
        set wns [get_property [find_timing_paths -path_group $name -path_delay max] slack]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
        }
        puts $report [format "%-10s %10.1f %11.1f %9d %10.1f" $name $wns $tns $failing $hold]
        puts [format "%s: %s WNS %.1f ps, TNS %.1f ps, hold %.1f ps at SS" $stage $name $wns $tns $hold]
    }

    # Shift-mode port arrivals, where the session added them
    set shift_paths {}
    if {[llength [get_clocks -quiet shift_ports]]} {
        set shift_paths [find_timing_paths -from [get_clocks shift_ports] -path_delay min]
    }
    if {[llength $shift_paths]} {
        set hold [tcl::mathfunc::min {*}[lmap path $shift_paths {get_property $path slack}]]
        puts $report [format "%-10s %10s %11s %9s %10.1f" shift_ports - - - $hold]
        puts [format "%s: shift-mode port hold %.1f ps" $stage $hold]
    }

    # Electrical limits
    # No fanout limit is set, and OpenSTA's fanout count crashes without one
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts $report [format "\nover the limits: slew %d, capacitance %d pins" $slew $capacitance]
    puts [format "%s: over the limits: slew %d, capacitance %d pins" $stage $slew $capacitance]

    # Own cells, without taps and fill
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts $report [format "\ncells %d, area %.1f um2 (taps and fill left out)" $cells $area]
    close $report
    puts [format "%s: %d cells, %.1f um2" $stage $cells $area]

    if {$corner eq "slow"} {
        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
            -fields {slew capacitance fanout} > $::build/reports/${stage}_setup.txt
    }
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $::build/reports/${stage}_hold_$corner.txt
}

# Clock arrival in ps at one pin, midway between early and late
proc clock_arrival {pin clock corner} {
    # Arrivals are found only by a timing search
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Insertion at the lane pins and at the top's own registers, slow corner
proc report_clock_tree {stage lane_latency} {
    set report [open $::build/reports/${stage}_clock.txt w]
    set lane_pins {}
    foreach lane [get_cells -filter "ref_name == ec_lane" *] {
        lappend lane_pins [clock_arrival [get_full_name $lane]/clk_mac clk_mac slow]
    }
    set pin_min [tcl::mathfunc::min {*}$lane_pins]
    set pin_max [tcl::mathfunc::max {*}$lane_pins]
    puts $report [format "%-26s %8.1f to %.1f ps" "lane clk_mac pins" $pin_min $pin_max]
    puts $report [format "%-26s %8.1f ps (from the lane's view)" "lane insertion" $lane_latency]
    set low [expr {$pin_min + $lane_latency}]
    set high [expr {$pin_max + $lane_latency}]
    foreach clock {clk_mac clk_sym} {
        set pins [lindex [::clock_arrival::measure $clock] 1]
        set times {}
        dict for {pin corners} $pins {
            lappend times [expr {[dict get $corners slow] * 1e12}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
        puts $report [format "%-26s %8.1f to %.1f ps, mean %.1f, skew %.1f ps (%d registers)" \
            "top $clock registers" $first $last $mean [expr {$last - $first}] [llength $times]]
        puts [format "%s: top %s registers %.1f to %.1f ps" $stage $clock $first $last]
    }
    set srams {}
    foreach sram [get_cells -filter "ref_name == fakeram7_256x32" -hierarchical *] {
        lappend srams [clock_arrival [get_full_name $sram]/clk clk_sym slow]
    }
    set low [expr {min($low, [tcl::mathfunc::min {*}$srams])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$srams])}]
    puts $report [format "%-26s %8.1f to %.1f ps" "backup SRAM clk pins" \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    puts $report [format "%-26s %8.1f ps, SRAMs included, lane registers taken at the lane pin plus its insertion" \
        "skew across the block" [expr {$high - $low}]]
    close $report
    puts [format "%s: lane pins %.1f to %.1f ps, block skew %.1f ps" $stage $pin_min $pin_max [expr {$high - $low}]]
}

# Internal insertion of the lane, midway between its view's shortest and
# longest clock tree path
proc lane_view_latency {lib_file} {
    lassign [lane_view_paths $lib_file] shortest longest
    return [expr {($shortest + $longest) / 2}]
}

# Shortest and longest clock tree path of the lane's clk_mac in its view
proc lane_view_paths {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("clk_mac")} $text]
    set pin_text [string range $text $start [expr {$start + 1000}]]
    set times {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $pin_text -> value]} {
            error "$lib_file gives no ${kind}_clock_tree_path for clk_mac"
        }
        lappend times $value
    }
    return $times
}

# The lanes' views stand in for their netlists, so paths across the
# boundary keep 10 ps more hold margin than the top's own paths: hold
# inside a hardened block reads 4 to 6 ps worse in flat timing than in its
# view, and the views are written without the port's driving cell, which
# would otherwise add about 25 ps to every arc. With 20 ps the margin cost
# hold buffers on every path into the lanes. Their
# clocks differ on each side (clk_sym in the top, the lane's clk_mac pin),
# which lets an inter-clock uncertainty single them out. It is set after
# every read of the constraints, since a new clock definition drops it.
proc set_boundary_hold_margin {} {
    set_clock_uncertainty -hold 20 -from [get_clocks clk_sym] -to [get_clocks clk_mac]
    set_clock_uncertainty -hold 20 -from [get_clocks clk_mac] -to [get_clocks clk_sym]
}

# Block clock arrivals at the slow corner: the latest of the top's own
# registers, the backup SRAMs' clock pins and the lanes' registers (taken
# at the lane pin plus the lane's insertion from its view), and the
# earliest sink of each leaf driver, as {latest {leaf ps ...}}
proc block_arrivals {lane_latency} {
    set high -inf
    foreach lane [get_cells -filter "ref_name == ec_lane" *] {
        set high [expr {max($high, [clock_arrival [get_full_name $lane]/clk_mac clk_mac slow] + $lane_latency)}]
    }
    set sinks {}
    foreach clock {clk_mac clk_sym} {
        dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
            lappend sinks [list [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]]
        }
    }
    foreach sram [get_cells -filter "ref_name == fakeram7_256x32" -hierarchical *] {
        set pin [get_pins [get_full_name $sram]/clk]
        lappend sinks [list [sta::sta_to_db_pin $pin] [clock_arrival [get_full_name $pin] clk_sym slow]]
    }
    set earliest [dict create]
    foreach sink $sinks {
        lassign $sink iterm time
        set high [expr {max($high, $time)}]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set name [$driver getName]
        if {![dict exists $earliest $name] || $time < [dict get $earliest $name]} {
            dict set earliest $name $time
        }
    }
    return [list $high $earliest]
}

# Leaf drivers with their earliest sink under the floor, as {inst ps} pairs
proc early_leaves {lane_latency window {stage eco}} {
    lassign [block_arrivals $lane_latency] high earliest
    set floor [expr {$high - $window}]
    set found {}
    set low inf
    dict for {name time} $earliest {
        set low [expr {min($low, $time)}]
        if {$time < $floor} {
            lappend found [list [[ord::get_db_block] findInst $name] [expr {$floor - $time}]]
        }
    }
    puts [format "%s: block clock arrivals %.1f to %.1f ps, skew %.1f ps, %d leaves more than %.0f ps early" \
        $stage $low $high [expr {$high - $low}] [llength $found] $window]
    return $found
}

# Delay buffers ahead of the input of each early leaf from early_leaves,
# named PREFIX_N_I with N counted in the caller's variable; a BUFx2 stage
# adds about 16 ps at SS. The new nets are clock nets. Returns the new
# cells.
proc pad_early_leaves {early prefix counter_name} {
    upvar $counter_name counter
    set block [ord::get_db_block]
    set new_cells {}
    foreach pair $early {
        lassign $pair leaf short
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "early clock sinks behind [$leaf getName], which is no buffer"
        }
        set count [expr {max(1, int(ceil(($short + 4.0) / 16.0)))}]
        set name ${prefix}_[incr counter]
        pad_load_pin [$leaf findITerm A] $count $name
        for {set index 0} {$index < $count} {incr index} {
            lappend new_cells [$block findInst ${name}_$index]
            [$block findNet ${name}_${index}_net] setSigType CLOCK
        }
    }
    return $new_cells
}

# A run of delay buffers ahead of one load pin, beside it
proc pad_load_pin {iterm count prefix {cell BUFx2}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::kit_main_flavor]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_${index}_net]
        [$inst findITerm Y] connect $net
    }
    $iterm connect $net
}

# Lane input pins over a slew limit (clk_mac left out), as
# {instance pin ps} lists, worst first
proc lane_pins_over {limit} {
    set found {}
    foreach lane [get_cells -filter "ref_name == ec_lane" *] {
        set inst_name [get_full_name $lane]
        foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk_mac"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq ""} {
                error "no slew at [get_full_name $pin]"
            }
            if {$slew > $limit} {
                lappend found [list $inst_name $port $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 2 $found]
}

# Clock-pin slew
# Sign-off limits each register and SRAM clock pin to 60 ps at TT. The
# flow's sessions time SS, where the kit's buffers switch about 1.5 times
# slower than at TT (BUFx4's output transition: 41.3 ps at SS against
# 27.4 ps at TT into the same load), so each stage holds the pins to an SS
# figure of its own. Returns the drivers of the clock pins over the limit
# as {inst ps} pairs, worst first, and prints the worst pin.
proc clock_leaves_over {limit stage} {
    set sinks {}
    foreach clock {clk_mac clk_sym} {
        dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
            lappend sinks $pin
        }
    }
    foreach sram [get_cells -filter "ref_name == fakeram7_256x32" -hierarchical *] {
        lappend sinks [get_pins [get_full_name $sram]/clk]
    }
    if {![llength $sinks]} {
        error "$stage: no clock pins found"
    }
    set worst_pin ""
    set worst -inf
    set drivers [dict create]
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "$stage: no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            set name [[[[$iterm getNet] getFirstOutput] getInst] getName]
            if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
                dict set drivers $name $slew
            }
        }
    }
    set found {}
    dict for {name slew} $drivers {
        lappend found [list [[ord::get_db_block] findInst $name] $slew]
    }
    puts [format "%s: clock-pin slew at SS worst %.1f ps (%s) of %d pins, %d drivers over %.0f ps" \
        $stage $worst $worst_pin [llength $sinks] [llength $found] $limit]
    foreach entry [lsort -real -decreasing -index 1 $found] {
        lassign $entry inst slew
        puts [format "%s:   %s %s %.1f ps" $stage [$inst getName] [[$inst getMaster] getName] $slew]
    }
    return [lsort -real -decreasing -index 1 $found]
}

# One size up for a clock driver; returns 0 where it has none (already the
# largest, or no buffer)
proc upsize_clock_driver {inst} {
    set sizes {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master -> size flavor]} {
        return 0
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return 0
    }
    set bigger [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    puts "  [$inst getName]: $master to $bigger"
    return 1
}
