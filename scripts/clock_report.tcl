# Clock insertion delay and skew of a level with a built tree, at one corner

source flow/common/kit.tcl

set database $::env(CHECK_DB)
set figures_file $::env(CLOCK_FIGURES)
set top_level [info exists ::env(LANE_CLOCKS)]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
    puts "check: FAIL clock_report corner $corner is not one of SS, TT and FF"
    exit 1
}
set lane_view ""
if {$top_level} {
    if {![info exists ::env(LANE_VIEWS)]} {
        puts "check: FAIL clock_report LANE_VIEWS does not name the lane's views"
        exit 1
    }
    set lane_view $::env(LANE_VIEWS)/ec_lane_$corner.lib
}
foreach file [concat $database [expr {$top_level ? $::env(LANE_CLOCKS) : ""}] $lane_view] {
    if {![file exists $file]} {
        puts "check: FAIL clock_report $file is missing"
        exit 1
    }
}

# Views of this corner only
# With several corners loaded, a generated clock's latency mixes them.
suppress_message STA 1212
suppress_message STA 1111
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $corner $flavor] {
        read_liberty $lib
    }
}
foreach macro $kit_macros {
    read_liberty [kit_macro_liberty $macro]
}
if {$top_level} {
    read_liberty $lane_view
}
read_db $database
set design [[ord::get_db_block] getName]

# Constraints with the tree's latencies
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    puts "note: wire parasitics are estimated from placement"
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Sinks
# Register and macro clock pins, and at the top each lane's clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64 || ref_name == fakeram7_256x32 || ref_name == ec_lane" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# Built tree
# Before the tree one net carries every sink of a clock, while the tree
# builder's leaf nets drive a few dozen.
set loads {}
dict for {name pin} $sinks {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 1]
if {![dict size $loads] || $largest > 64} {
    puts "check: FAIL clock_report $database has no clock tree: one clock net drives $largest of [dict size $sinks] sinks"
    exit 1
}

# Latency of each sink
# Taken midway between the early and late arrival, which is the
# corner's own figure without the 5% derate.
proc latency {pin} {
    set clock [get_property $pin clocks]
    set edge [sta::time_sta_ui [$clock time rise]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0 - $edge}]
}

set latencies {}
set lane_pins {}
set clock_pins {}
set sink_latency {}
set own_sinks {}
set lane_sinks {}
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "check: FAIL clock_report $name is reached by [llength $clocks] clocks"
        exit 1
    }
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_name $clocks] $name
    dict set sink_latency $name [latency $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ec_lane"} {
        dict set lane_pins $name [dict get $sink_latency $name]
    } else {
        dict lappend latencies [get_name $clocks] [dict get $sink_latency $name]
        dict incr own_sinks [get_name $clocks]
    }
}

# Judged at SS only
# The targets are set at the slow corner. TT and FF figures are reported
# against them and a figure over the target is counted, but it does not
# fail the run.
set failures 0
set checks {}
proc judge {key figure limit} {
    set passed [expr {$figure <= $limit}]
    if {$::corner eq "SS"} {
        lappend ::checks [format "check: %-4s %-38s %6.1f ps (%.0f)" \
            [expr {$passed ? "ok" : "FAIL"}] $key $figure $limit]
    } else {
        lappend ::checks [format "report: %-4s %s %-38s %6.1f ps (%.0f at SS)" \
            [expr {$passed ? "ok" : "over"}] $::corner $key $figure $limit]
    }
    if {!$passed} {
        incr ::failures
    }
}

# Lane figures
# At the top every lane register sees the top's latency to its lane's
# clock pin plus the lane's own, from the lane's run of this script.
if {$top_level} {
    set lane_figures {}
    set file [open $::env(LANE_CLOCKS)]
    foreach line [split [string trim [read $file]] \n] {
        if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> key value]} {
            puts "check: FAIL clock_report unreadable line in $::env(LANE_CLOCKS): $line"
            exit 1
        }
        dict set lane_figures $key $value
    }
    close $file
    if {[dict size $lane_pins] != 8} {
        puts "check: FAIL clock_report [dict size $lane_pins] lane clock pins, 8 expected"
        exit 1
    }
    foreach clock {clk_mac clk_upd clk_sym} {
        if {![dict exists $lane_figures ${clock}_min] || ![dict exists $lane_figures ${clock}_max] ||
            ![dict exists $lane_figures ${clock}_sinks]} {
            puts "check: FAIL clock_report $::env(LANE_CLOCKS) has no $clock latency"
            exit 1
        }
        dict incr lane_sinks $clock [dict get $lane_figures ${clock}_sinks]
        dict for {name pin_latency} $lane_pins {
            dict lappend latencies $clock \
                [expr {$pin_latency + [dict get $lane_figures ${clock}_min]}] \
                [expr {$pin_latency + [dict get $lane_figures ${clock}_max]}]
        }
    }
    puts "\nLane clock pins"
    dict for {name pin_latency} $lane_pins {
        puts [format "%-20s %8.1f ps" $name $pin_latency]
    }
}

# Insertion and skew per clock
# The divided clocks are planned at clk_mac's insertion, and the larger
# figure is the limit.
if {$top_level} {
    set insertion_limits {clk_mac 595 clk_upd 714 clk_sym 714}
    set skew_limit 100
} else {
    set insertion_limits {clk_mac 350 clk_upd 420 clk_sym 420}
    set skew_limit 80
}
set figures [open $figures_file w]
puts "\nClock      sinks  min (ps)  mean (ps)  max (ps)  skew (ps)"
foreach clock {clk_mac clk_upd clk_sym} {
    if {![dict exists $latencies $clock]} {
        puts "check: FAIL clock_report $clock reaches no sink"
        exit 1
    }
    set values [dict get $latencies $clock]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {[dict exists $own_sinks $clock] ? [dict get $own_sinks $clock] : 0}]
    if {[dict exists $lane_sinks $clock]} {
        incr count [expr {8 * [dict get $lane_sinks $clock]}]
    }
    puts [format "%-9s %6d %9.1f %10.1f %9.1f %10.1f" $clock $count $low $mean $high [expr {$high - $low}]]
    puts $figures "${clock}_sinks $count"
    puts $figures [format "%s_min %.1f" $clock $low]
    puts $figures [format "%s_max %.1f" $clock $high]
    judge clock_${design}_insertion_${clock}_ps $high [dict get $insertion_limits $clock]
    judge clock_${design}_skew_${clock}_ps [expr {$high - $low}] $skew_limit
}
close $figures

# Skew between exchanging registers
# Every setup and hold path between clk_mac and a divided clock gives a
# pair of sinks. Paths from or to a port or a lane pin are left out,
# since a lane's registers are judged in the lane's own run.
puts "\nPair                 paths  worst skew (ps)  launch -> capture"
foreach divided {clk_upd clk_sym} {
    if {$top_level && $divided eq "clk_upd"} continue
    set worst 0.0
    set worst_pair ""
    set count 0
    foreach {from to} [list clk_mac $divided $divided clk_mac] {
        foreach delay {max min} {
            foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay $delay -group_path_count 1000000 -endpoint_path_count 8 \
                    -unique_paths_to_endpoint] {
                set start [get_property $path_end startpoint]
                if {[get_property $start is_port]} continue
                set start_cell [get_full_name [get_cells -of_objects $start]]
                if {![dict exists $clock_pins $start_cell $from]} continue
                set launch [dict get $clock_pins $start_cell $from]
                set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
                if {![dict exists $sinks $capture] ||
                    [dict exists $lane_pins $launch] || [dict exists $lane_pins $capture]} {
                    continue
                }
                incr count
                set skew [expr {abs([dict get $sink_latency $capture] - [dict get $sink_latency $launch])}]
                if {$skew > $worst} {
                    set worst $skew
                    set worst_pair "$launch -> $capture"
                }
            }
        }
    }
    if {!$count} {
        puts "check: FAIL clock_report no register paths between clk_mac and $divided"
        exit 1
    }
    puts [format "%-20s %6d %16.1f  %s" "clk_mac, $divided" $count $worst $worst_pair]
    judge clock_${design}_skew_clk_mac_${divided}_ps $worst 100
}

puts ""
puts [join $checks \n]
if {$corner ne "SS"} {
    if {$failures} {
        puts "report: $failures figures over the SS clock targets at $corner in $database"
    } else {
        puts "report: $database is within the SS clock targets at $corner"
    }
    exit 0
}
if {$failures} {
    puts "check: $failures clock targets missed in $database"
    exit 1
}
puts "check: $database meets the clock targets"
