# Flat timing of the top with its eight lanes, one mode and corner a session (sta)

source flow/common/kit.tcl
fconfigure stdout -buffering line

foreach name {MODE CORNER TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF CSV} {
    if {![info exists ::env($name)]} {
        puts "check: FAIL flat_timing $name is not set"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set session "flat_timing_${mode}_[string tolower $corner]"
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    puts "check: FAIL $session mode $mode or corner $corner unknown (func or shift, SS, TT or FF)"
    exit 1
}
set sdc constraints/ec_top.$mode.sdc
set files [list $sdc $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF)]
foreach file $files {
    if {![file exists $file]} {
        puts "check: FAIL $session $file is missing"
        exit 1
    }
}
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    puts "note: ESTIMATE ONLY. The netlists come from databases before routing,"
    puts "note: and their parasitics are estimated from placement, not extracted."
}

# Views at one corner
# With two corners loaded, a generated clock's latency mixes them.
# The kit's clock gates have a falling-edge arc under the condition
# ENA + !ENA*SE beside their unconditional arc. With SE held high in
# shift, the timer finds that condition true and drops the unconditional
# arc, so no rising edge would pass a gate. As in sign-off, the condition
# is taken off that arc in a copy of the flops' view.
suppress_msg 1212 1111
set views [file join [file dirname $::env(CSV)] views $session]
file mkdir $views
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $corner $flavor] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set file [open $lib]
            set text [read $file]
            close $file
            set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                $text {\1} text]
            if {$gates != [regexp -all {clock_gating_integrated_cell} $text]} {
                puts "check: FAIL $session $gates gate arcs changed in [file tail $lib], one per clock gate expected"
                exit 1
            }
            set lib [file join $views [file tail $lib]]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty $lib
    }
}
foreach macro $kit_macros {
    read_liberty [kit_macro_liberty $macro]
}

# Netlists and parasitics
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ec_top
read_spef $::env(TOP_SPEF)
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ec_lane" u_lane*] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
    puts "check: FAIL $session [llength $lanes] lane instances, 8 expected"
    exit 1
}
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}

# Every driver of a net with a load must be annotated. The extraction
# writes no parasitics for a net without loads: at 12 coefficients a
# cycle, the lane's register files' read-data bits 63:48 (64 pins a lane),
# and the tree's dummy loads, which drive nothing, are such drivers.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
                                ![llength [get_ports -quiet -of_objects $net]])} {
            incr unloaded
            continue
        }
    }
    lappend unannotated $name
}
puts "check: $session $unloaded unannotated drivers whose net has no load, left out"

if {[llength $unannotated]} {
    puts "check: FAIL $session [llength $unannotated] drivers without parasitics [lrange $unannotated 0 3]"
    exit 1
}

# Placed databases have no tree yet, and a clock net that drives every
# sink directly would give nanoseconds of latency, so clocks stay ideal
# until the tree is built.
set loads {}
foreach pin [all_registers -clock_pins] {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
if {![dict size $loads]} {
    puts "check: FAIL $session no register clock pins"
    exit 1
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 1]
if {$largest > 64} {
    puts "note: no clock tree (one clock net drives $largest sinks), so clocks are ideal"
} else {
    set ::clock_tree_built 1
}

# Lane clk_upd
# Each lane's clk_upd gate gets its own generated clock, as in the lane's
# SDC. It is made before the top's SDC is read, so that the port budgets
# there pick their reference registers from clk_mac's own sinks.
if {$mode eq "func"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_upd_gate*]
    set upd_gates [get_pins -of_objects $gates -filter "direction == output && full_name =~ u_lane*"]
    if {[llength $upd_gates] != 8} {
        puts "check: FAIL $session [llength $upd_gates] clk_upd gates in the lanes, 8 expected"
        exit 1
    }
    create_generated_clock -name clk_upd -source [get_ports clk_mac] -edges {1 2 5} $upd_gates
    set_clock_uncertainty -setup 56 [get_clocks clk_upd]
    set_clock_uncertainty -hold 10 [get_clocks clk_upd]
}

# The top's SDC
# Its top-to-lane and lane-to-top multicycles are left out. They exist
# because the lane views time those pins against the lane's clk_mac pin.
# Here the lanes' own clk_sym registers launch and capture them, one
# clk_sym period (four clk_mac cycles) from the top's registers, which is
# what the multicycles stand for.
set lane_pins {}
foreach pin [get_pins -of_objects [get_cells $lanes]] {
    dict set lane_pins [get_full_name $pin] 1
}
set lane_multicycles 0
rename set_multicycle_path sdc_multicycle_path
proc set_multicycle_path {args} {
    foreach key {-from -through -to} {
        set at [lsearch -exact $args $key]
        if {$at < 0} continue
        foreach object [lindex $args [expr {$at + 1}]] {
            if {[dict exists $::lane_pins [get_full_name $object]]} {
                incr ::lane_multicycles
                return
            }
        }
    }
    sdc_multicycle_path {*}$args
}
source $sdc
rename set_multicycle_path {}
rename sdc_multicycle_path set_multicycle_path
puts "note: $lane_multicycles multicycles of $sdc on lane pins left out"

# The lanes' own SRAM derate
source flow/common/derates.tcl

# All nine clk_sym gates share the one clock that the top's SDC defines
# on its gate pattern, so the top-to-lane paths are timed with each
# gate's own latency.
if {$mode eq "func"} {
    set sources [get_property [get_clocks clk_sym] sources]
    if {[llength $sources] != 9} {
        puts "check: FAIL $session clk_sym on [llength $sources] gates, 9 expected"
        exit 1
    }
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Launch and capture groups
# Registers are split into the top's own and the lanes'. Clock gates
# capture their enables. Ports form groups by interface, and the test
# controls are constants in each mode.
set port_groups {
    west {west_*}
    east {east_*}
    cfg {cfg_*}
    sync_pulse {sync_pulse}
    scan {scan_in* scan_out*}
    rst_n {rst_n}
}
set grouped {}
foreach {place patterns} $port_groups {
    foreach port [get_ports $patterns] {
        dict set grouped [get_full_name $port] $place
    }
}
set loose [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $grouped $name] || $name in {clk_mac test_mode scan_en}} continue
    set name
}]
if {[llength $loose]} {
    puts "check: FAIL $session [llength $loose] ports in no group [lrange $loose 0 3]"
    exit 1
}

proc level {object} {
    expr {[string match u_lane* [get_full_name $object]] ? "lane" : "top"}
}

proc compare_groups {first second} {
    set order {top lane clk_mac clk_upd clk_sym scan_clk}
    foreach a $first b $second {
        set difference [expr {[lsearch $order $a] - [lsearch $order $b]}]
        if {$difference} {
            return $difference
        }
    }
    return 0
}

# all_registers -clock also returns the registers of a clock's generated
# clocks, so registers are sorted by the clocks that reach their pins.
set launch_pins {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend launch_pins [list [level $pin] [get_name $clock]] $pin
    }
}
set launch_groups {}
set register_clocks {top {} lane {}}
foreach key [lsort -command compare_groups [dict keys $launch_pins]] {
    lassign $key place clock
    lappend launch_groups $place $clock [dict get $launch_pins $key]
    dict lappend register_clocks $place $clock
}
set capture_groups {}
set cells {top {} lane {}}
foreach cell [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
    dict lappend cells [level $cell] $cell
}
foreach place {top lane} {
    lappend capture_groups $place [dict get $cells $place]
}
foreach {place patterns} $port_groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        lappend launch_groups $place {} $inputs
    }
    if {[llength $outputs]} {
        lappend capture_groups $place $outputs
    }
}

# Every endpoint must lie in one capture group. A driver whose net has no
# load is an endpoint without a check.
set capture_cells {}
foreach cell [concat {*}[dict values $cells]] {
    dict set capture_cells [get_full_name $cell] 1
}
set strays {}
set dangling 0
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} {
        if {[dict exists $grouped [get_full_name $pin]]} continue
    } elseif {[dict exists $capture_cells [get_full_name [$pin instance]]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[$pin is_driver] && (![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        incr dangling
        continue
    }
    lappend strays [get_full_name $pin]
}
puts "check: $session $dangling endpoints on drivers whose net has no load, left out"
if {[llength $strays]} {
    puts "check: FAIL $session [llength $strays] endpoints in no capture group [lrange $strays 0 3]"
    exit 1
}

# Worst slack per clock pair and level
# A path group for each launch group and capture clock keeps the pairs
# apart in one search, and one query per capture group then returns the
# worst path of every path group, setup and hold. Queries with -from run
# a search of their own each, which takes half a minute from the lanes.
foreach {place clock from} $launch_groups {
    foreach capture [all_clocks] {
        group_path -name [join [list $place {*}$clock to [get_name $capture]] _] -from $from -to $capture
    }
}
set worst {}
set seen {}
foreach {capture_place to} $capture_groups {
    foreach path_end [find_timing_paths -to $to -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        set start_name [expr {$start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
        set end_name [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
        set start [get_full_name [get_property $path_end startpoint]]
        if {[dict exists $grouped $start]} {
            set launch_place [dict get $grouped $start]
        } else {
            set launch_place [level [get_property $path_end startpoint]]
            if {$start_name ni [dict get $register_clocks $launch_place]} {
                puts "check: FAIL $session a path starts at $start on $start_name, in no launch group"
                exit 1
            }
        }
        dict set seen launch $launch_place $start_name 1
        dict set seen capture $capture_place $end_name 1
        set key [list $check $start_name $launch_place $end_name $capture_place]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $start [get_full_name [get_property $path_end endpoint]]]
        }
    }
}

# The table must hold the worst path of every capture clock
set design {}
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set end_clock [get_property $path_end endpoint_clock]
    set key [list $check [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}]]
    set slack [get_property $path_end slack]
    if {![dict exists $design $key] || $slack < [lindex [dict get $design $key] 0]} {
        dict set design $key [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
}
dict for {key value} $design {
    lassign $key check end_name
    lassign $value slack end
    set found {}
    dict for {row row_value} $worst {
        if {[lindex $row 0] eq $check && [lindex $row 3] eq $end_name} {
            lappend found [lindex $row_value 0]
        }
    }
    if {![llength $found] || abs([tcl::mathfunc::min {*}$found] - $slack) > 0.01} {
        puts [format "check: FAIL %s the table misses the worst %s path to %s (%.1f ps at %s)" \
            $session $check $end_name $slack $end]
        exit 1
    }
}

# Rows, with every pair that has no path
# A register group takes the clocks of its registers and of the paths
# found, and a port group the clocks of its paths, or none.
set places {launch {} capture {}}
foreach {place clock pins} $launch_groups {
    if {$place ni [dict get $places launch]} {
        dict lappend places launch $place
    }
}
foreach {place pins} $capture_groups {
    dict lappend places capture $place
}
set ends {launch {} capture {}}
foreach side {launch capture} {
    foreach place [dict get $places $side] {
        set clocks {}
        if {$place in {top lane}} {
            set clocks [dict get $register_clocks $place]
        }
        if {[dict exists $seen $side $place]} {
            set clocks [concat $clocks [dict keys [dict get $seen $side $place]]]
        }
        if {![llength $clocks]} {
            set clocks none
        }
        foreach clock [lsort -unique $clocks] {
            dict lappend ends $side [list $clock $place]
        }
    }
}

proc csv_line {fields} {
    join [lmap field $fields {
        expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
    }] ,
}

set csv [open $::env(CSV) w]
puts $csv [csv_line {mode corner check launch_clock launch_place capture_clock capture_place slack_ps status startpoint endpoint}]
puts "\nFlat timing, $mode mode at $corner"
puts [format "%-6s %-18s %-18s %10s  %s" type launch capture "slack (ps)" "worst path"]
foreach check {setup hold} {
    foreach launch [dict get $ends launch] {
        foreach capture [dict get $ends capture] {
            set key [list $check {*}$launch {*}$capture]
            if {[dict exists $worst $key]} {
                lassign [dict get $worst $key] slack start end
                set status [expr {$slack < 0.0 ? "violated" : "met"}]
                puts $csv [csv_line [list $mode $corner {*}$key [format %.1f $slack] $status $start $end]]
                puts [format "%-6s %-18s %-18s %10.1f  %s -> %s" $check [join $launch] [join $capture] \
                    $slack $start $end]
            } else {
                puts $csv [csv_line [list $mode $corner {*}$key {} "no path" {} {}]]
            }
        }
    }
}
close $csv

# Verdict on the whole design
set failures 0
puts ""
foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    set passed [expr {$slack >= 0.0}]
    puts [format "check: %-4s %s_%s_ps %.1f ps (0)" [expr {$passed ? "ok" : "FAIL"}] $session $check $slack]
    incr failures [expr {!$passed}]
}

# Slew across the boundary
# The lanes' views set no transition limit on their inputs, so only the
# flat design shows the slew at a lane's first cells.
set slew_over [sta::max_slew_violation_count]
puts [format "check: %-4s %s_slew_pins %d pins over the limit (0)" [expr {$slew_over ? "FAIL" : "ok"}] $session $slew_over]
if {$slew_over} {
    report_check_types -max_slew -violators
    incr failures
}
exit [expr {$failures > 0}]
