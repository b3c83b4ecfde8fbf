# Flat timing of the top with its eight lanes, one corner a session (sta)

source flow/common/kit.tcl
fconfigure stdout -buffering line

set corner $::env(CORNER)
set files [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF)]
foreach file $files {
    if {![file exists $file]} {
        puts "check: FAIL flat_timing $file is missing"
        exit 1
    }
}
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    puts "note: ESTIMATE ONLY. The netlists come from databases before routing,"
    puts "note: and their parasitics are estimated from placement, not extracted."
}

# Views at one corner
# With two corners loaded, a generated clock's latency mixes them.
suppress_msg 1212 1111
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $corner $flavor] {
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
    puts "check: FAIL flat_timing [llength $lanes] lane instances, 8 expected"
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
puts "check: flat_timing $unloaded unannotated drivers whose net has no load, left out"

if {[llength $unannotated]} {
    puts "check: FAIL flat_timing [llength $unannotated] drivers without parasitics [lrange $unannotated 0 3]"
    exit 1
}

# Clocks
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_clock_uncertainty -setup 28 [get_clocks clk_mac]
set_clock_uncertainty -hold 10 [get_clocks clk_mac]

# Every divider gate carries its own generated clock. All nine clk_sym
# gates share one name, as the two levels' SDCs do, so the top-to-lane
# paths are timed with each gate's own latency.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_sym_gate*]
set sym_gates [get_pins -of_objects $gates -filter "direction == output"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_upd_gate*]
set upd_gates [get_pins -of_objects $gates -filter "direction == output && full_name =~ u_lane*"]
if {[llength $sym_gates] != 9 || [llength $upd_gates] != 8} {
    puts "check: FAIL flat_timing [llength $sym_gates] clk_sym and [llength $upd_gates] clk_upd gates, 9 and 8 expected"
    exit 1
}
create_generated_clock -name clk_upd -source [get_ports clk_mac] -edges {1 2 5} $upd_gates
create_generated_clock -name clk_sym -source [get_ports clk_mac] -edges {1 2 9} $sym_gates
set_clock_uncertainty -setup 56 [get_clocks clk_upd]
set_clock_uncertainty -hold 10 [get_clocks clk_upd]
set_clock_uncertainty -setup 112 [get_clocks clk_sym]
set_clock_uncertainty -hold 10 [get_clocks clk_sym]

# Placed databases have no tree yet, and a clock net that drives every
# sink directly would give nanoseconds of latency, so clocks stay ideal
# until the tree is built.
set loads {}
foreach pin [all_registers -clock_pins] {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 1]
if {![dict size $loads]} {
    puts "check: FAIL flat_timing no register clock pins"
    exit 1
}
if {$largest > 64} {
    puts "note: no clock tree (one clock net drives $largest sinks), so clocks are ideal"
} else {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}

# Test controls
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
source flow/common/derates.tcl
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads, as at the top
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_mac]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# Port budgets, as at the top
source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival clk_sym]
set mac_outside [at_mean_arrival clk_mac]
set_input_delay {*}$sym_outside -max 1500 [get_ports west_*]
set_input_delay {*}$sym_outside -min 0 [get_ports west_*]
set_output_delay {*}$sym_outside -max 1900 [get_ports east_*]
set_output_delay {*}$sym_outside -min 0 [get_ports east_*]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$sym_outside -max 2000 $cfg_inputs
set_input_delay {*}$sym_outside -min 0 $cfg_inputs
set_output_delay {*}$sym_outside -max 2000 $cfg_outputs
set_output_delay {*}$sym_outside -min 0 $cfg_outputs
set_input_delay {*}$mac_outside -max 400 [get_ports sync_pulse]
set_input_delay {*}$mac_outside -min 0 [get_ports sync_pulse]
set_input_delay {*}$mac_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$mac_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$mac_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$mac_outside -min 0 [get_ports scan_out*]

# Reset
# As at the top, the wire to the synchronizer is bounded to one clk_mac
# cycle, and release is resynchronized, so the pin has no hold check.
set_input_delay -clock clk_mac 0 [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Slack per clock pair and level
# Registers are split into the top's own and the lanes', and ports reach
# both (each lane's scan chains start and end at the block's scan ports).
# Each query keeps
# the worst path of the 2000 worst endpoints of every capture clock, so a
# pair with more slack than those can be missing from the table. The
# verdict below takes the worst slack of the whole design.
set lane_registers {}
set top_registers {}
foreach register [all_registers] {
    if {[string match u_lane* [get_full_name $register]]} {
        lappend lane_registers $register
    } else {
        lappend top_registers $register
    }
}
set groups [list \
    top top [list -from $top_registers -to $top_registers] \
    top lane [list -from $top_registers -to $lane_registers] \
    lane top [list -from $lane_registers -to $top_registers] \
    lane lane [list -from $lane_registers -to $lane_registers] \
    port top [list -from [all_inputs] -to $top_registers] \
    port lane [list -from [all_inputs] -to $lane_registers] \
    top port [list -from $top_registers -to [all_outputs]] \
    lane port [list -from $lane_registers -to [all_outputs]]]
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]

set worst {}
foreach {check delay} $checks {
    foreach {launch_level capture_level arguments} $groups {
        foreach path_end [find_timing_paths {*}$arguments -path_delay $delay \
                -group_path_count 2000 -endpoint_path_count 1] {
            set launch [get_property $path_end startpoint_clock]
            set capture [get_property $path_end endpoint_clock]
            if {$launch eq "NULL" || $capture eq "NULL"} continue
            set key [list $check "[get_name $launch] $launch_level" "[get_name $capture] $capture_level"]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
}

puts "\nFlat timing at $corner"
puts [format "%-6s %-14s %-14s %10s  %s" check launch capture "slack (ps)" "worst path"]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack start end
    puts [format "%-6s %-14s %-14s %10.1f  %s -> %s" {*}$key $slack $start $end]
}

# Verdict on the whole design, whatever the table holds
set failures 0
puts ""
foreach {check delay} $checks {
    set slack [worst_slack -$delay]
    set passed [expr {$slack >= 0.0}]
    puts [format "check: %-4s flat_timing_%s_%s_ps %.1f ps (0)" [expr {$passed ? "ok" : "FAIL"}] \
        [string tolower $corner] $check $slack]
    incr failures [expr {!$passed}]
}
exit [expr {$failures > 0}]
