# Top timing model against flat timing of both levels, one corner (sta)

source flow/common/kit.tcl
fconfigure stdout -buffering line

set view_corner $::env(CORNER)
set model_file $::env(TOP_LIB)
set files [list $model_file $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF)]
foreach file $files {
    if {![file exists $file]} {
        puts "check: FAIL top_liberty $file is missing"
        exit 1
    }
}
if {[info exists ::env(FLOW_THREADS)]} {
    sta::set_thread_count $::env(FLOW_THREADS)
}

# Ports compared
# West inputs of both ports and both ends of the lane order, east outputs,
# the configuration stream both ways and the sync pulse. These paths
# stay in the top, and the model must match them within the tolerance.
set inputs {
    west_rx_sample[0] west_rx_sample[239] west_tx_symbol[0] west_tx_symbol[95] west_word_valid[1]
    cfg_in_data[0] cfg_in_valid cfg_out_ready sync_pulse
}
set outputs {
    east_sample[0] east_sample[287] east_valid[7] cfg_out_data[31] cfg_out_valid cfg_in_ready
}

# One scan chain of lane 0 is listed as well, since its arcs are the only
# ones that pass through the lane's model. The lane's scalar constraints
# leave out the slew at its pins, so these rows are printed and not judged.
# The chains carry data in shift only, at 10 ns.
set scan_inputs {scan_in[0]}
set scan_outputs {scan_out[0]}

# Output arcs are read at the load that the top's SDC puts on every output
set load 8.0

# Tolerances (ps)
# The setup and hold of a path that stays in the top are formed exactly as
# flat timing forms them, so they must agree to rounding. A driving cell
# left in the model's constraints moved them by up to 7 ps. A clock-to-output
# table is the output driver's own table shifted by the arrival at its
# internal load, which leaves out the shielding of the port's wire, and is
# allowed the 10 ps hold uncertainty.
set tolerance {constraint 1.0 clk_to_out 10.0}

# Model arcs
# write_timing_model gives each input scalar setup and hold constraints,
# and each output a clock-to-output table over load.
set file [open $model_file]
set text [read $file]
close $file

proc table_value {index values load} {
    set ys [split [string map {" " ""} $values] ,]
    if {$index eq ""} {
        return [lindex $ys 0]
    }
    set xs [split [string map {" " ""} $index] ,]
    set last [expr {[llength $xs] - 2}]
    set i 0
    while {$i < $last && $load > [lindex $xs [expr {$i + 1}]]} {
        incr i
    }
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set arcs {}
foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
    regexp {^([^"]+)"} $chunk -> port
    foreach timing [lrange [split [string map [list "timing()" \x01] $chunk] \x01] 1 end] {
        if {![regexp {related_pin : "clk_mac";\s*timing_type : (\w+);} $timing -> type]} continue
        set tables [regexp -all -inline \
            {(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]+)"\)} \
            $timing]
        foreach {match group index values} $tables {
            set rf [expr {[string match *rise* $group] ? "rise" : "fall"}]
            dict set arcs $port $type $rf [table_value $index $values $load]
        }
    }
}
if {![dict size $arcs]} {
    puts "check: FAIL top_liberty no clk_mac arcs read from $model_file"
    exit 1
}

# Flat design at one corner
suppress_msg 1212 1111
foreach flavor $kit_flavors {
    foreach lib [kit_liberty $view_corner $flavor] {
        read_liberty $lib
    }
}
foreach macro $kit_macros {
    read_liberty [kit_macro_liberty $macro]
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ec_top
read_spef $::env(TOP_SPEF)
set lanes [get_cells -filter "ref_name == ec_lane" u_lane*]
if {[llength $lanes] != 8} {
    puts "check: FAIL top_liberty [llength $lanes] lane instances, 8 expected"
    exit 1
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# The model's conditions
# clk_mac alone with no source latency, no driving cell, no derate and no
# uncertainty, and ports launched or captured at the clk_mac edge, so each
# figure below is the quantity that the model stores.
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_input_delay 0 -clock clk_mac [all_inputs -no_clocks]
set_output_delay 0 -clock clk_mac [all_outputs]
set_load $load [all_outputs]

# Setup and hold of an input, as write_timing_model forms them: the worst
# over every check that the input reaches of data delay against capture
# clock latency, plus the check's own time
proc flat_constraint {port rf check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst {}
    foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay \
            -group_path_count 10000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay] || [$path_end is_unconstrained]} continue
        set data [sta::time_sta_ui [$path_end data_arrival_time]]
        set clock [sta::time_sta_ui [$path_end target_clk_delay]]
        set own [sta::time_sta_ui [$path_end margin]]
        set value [expr {$check eq "setup" ? $data - $clock + $own : $clock - $data + $own}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [$path_end pin]]]
        }
    }
    return $worst
}

# Clock-to-output of an output at the slow (max) or fast (min) end
proc flat_arrival {port rf delay} {
    set path_end [lindex [find_timing_paths -${rf}_to [get_ports $port] -path_delay $delay] 0]
    if {$path_end eq ""} {
        return {}
    }
    set start [get_full_name [get_property $path_end startpoint]]
    return [list [sta::time_sta_ui [$path_end data_arrival_time]] $start]
}

# Comparison
set failures 0
set worst {constraint 0.0 clk_to_out 0.0}
proc compare {port type rf flat judged} {
    global arcs failures worst tolerance
    set name [dict get {setup_rising setup hold_rising hold rising_edge clk_to_out} $type]
    set kind [expr {$name eq "clk_to_out" ? "clk_to_out" : "constraint"}]
    if {![dict exists $arcs $port $type $rf]} {
        puts "check: FAIL top_liberty $port has no $name $rf arc in the model"
        incr failures
        return
    }
    if {$flat eq ""} {
        puts "check: FAIL top_liberty $port $name $rf has no flat path"
        incr failures
        return
    }
    set model [dict get $arcs $port $type $rf]
    lassign $flat value point
    set difference [expr {$model - $value}]
    if {$judged && abs($difference) > abs([dict get $worst $kind])} {
        dict set worst $kind $difference
    }
    puts [format "%-20s %-11s %-4s %9.1f %9.1f %7.1f  %s" $port $name $rf $model $value $difference $point]
    if {$judged && abs($difference) > [dict get $tolerance $kind]} {
        puts [format "check: FAIL top_liberty %s %s %s differs by %.1f ps" $port $name $rf $difference]
        incr failures
    }
}

proc compare_ports {inputs outputs judged} {
    foreach port $inputs {
        foreach check {setup hold} {
            foreach rf {rise fall} {
                compare $port ${check}_rising $rf [flat_constraint $port $rf $check] $judged
            }
        }
    }
    foreach port $outputs {
        foreach rf {rise fall} {
            compare $port rising_edge $rf [flat_arrival $port $rf max] $judged
        }
    }
}

set header [format "%-20s %-11s %-4s %9s %9s %7s  %s" port arc edge model flat diff "flat end or start"]
puts "\nTop model against flat timing at $view_corner (ps; outputs at $load fF)"
puts $header
compare_ports $inputs $outputs 1
puts "\nScan chain of lane 0, not judged"
puts $header
compare_ports $scan_inputs $scan_outputs 0

# The model keeps the late clock-to-output only, and the chip times hold
# against it too
puts "\nOutputs at the fast end (flat min arrival; the model has none)"
foreach port [concat $outputs $scan_outputs] {
    foreach rf {rise fall} {
        set late [dict get $arcs $port rising_edge $rf]
        lassign [flat_arrival $port $rf min] early start
        puts [format "%-20s %-4s model %7.1f  flat min %7.1f  %7.1f" $port $rf $late $early [expr {$late - $early}]]
    }
}

# Verdict on every judged row, whatever the table holds
puts ""
foreach kind {constraint clk_to_out} {
    set difference [dict get $worst $kind]
    set limit [dict get $tolerance $kind]
    puts [format "check: %-4s top_liberty_%s_%s_ps %.1f ps (%.0f)" \
        [expr {abs($difference) > $limit ? "FAIL" : "ok"}] [string tolower $view_corner] $kind $difference $limit]
}
if {$failures} {
    puts "check: FAIL top_liberty_[string tolower $view_corner] $failures rows"
}
exit [expr {$failures > 0}]
