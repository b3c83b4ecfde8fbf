# Top timing model against flat timing of both levels, one corner (sta)

source flow/common/kit.tcl
fconfigure stdout -buffering line

set view_corner $::env(CORNER)
set late_file $::env(TOP_LIB)
set early_file $::env(TOP_EARLY_LIB)
set files [list $late_file $early_file $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF)]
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
# ones that pass through the lane's models. The lane's constraints are
# two-point tables over the pin's transition and read 4 to 6 ps off flat
# timing, so these rows are printed and not judged. The chains carry data
# in shift only, at 10 ns.
set scan_inputs {scan_in[0]}
set scan_outputs {scan_out[0]}

# Output arcs are read at the load that the top's SDC puts on every output,
# and input constraints at a sharp edge and at the inputs' 200 ps limit
set load 8.0
set input_edges {0.0 200.0}

# Tolerances (ps)
# The setup and hold of a path that stays in the top are formed exactly as
# flat timing forms them, so they must agree to rounding. A driving cell
# left in the model's constraints moved them by up to 7 ps. A clock-to-output
# table is the output driver's own table shifted by the arrival at its
# internal load, which leaves out the shielding of the port's wire, and is
# allowed the 10 ps hold uncertainty.
set tolerance {constraint 1.0 clk_to_out 10.0}

# Model arcs
# Each input has setup and hold tables over its transition, and each output
# a clock-to-output table over load. A chip reads the late model for setup
# and the early one for hold.
proc table_value {index values point} {
    set ys [split [string map {" " ""} $values] ,]
    if {$index eq ""} {
        return [lindex $ys 0]
    }
    set xs [split [string map {" " ""} $index] ,]
    set last [expr {[llength $xs] - 2}]
    set i 0
    while {$i < $last && $point > [lindex $xs [expr {$i + 1}]]} {
        incr i
    }
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

proc read_arcs {model_file} {
    global load input_edges
    set file [open $model_file]
    set text [read $file]
    close $file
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
                if {[string match cell_* $group]} {
                    dict set arcs $port $type $rf [table_value $index $values $load]
                } else {
                    foreach edge $input_edges {
                        dict set arcs $port $type $rf $edge [table_value $index $values $edge]
                    }
                }
            }
        }
    }
    if {![dict size $arcs]} {
        puts "check: FAIL top_liberty no clk_mac arcs read from $model_file"
        exit 1
    }
    return $arcs
}
set late_arcs [read_arcs $late_file]
set early_arcs [read_arcs $early_file]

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
# Setup comes from the late model and hold from the early one, at each
# input edge. Clock-to-output is compared at the slow end with the late
# model and at the fast end with the early one.
set failures 0
set worst {setup 0.0 hold 0.0 late_clk_to_out 0.0 early_clk_to_out 0.0}
set kinds {setup constraint hold constraint late_clk_to_out clk_to_out early_clk_to_out clk_to_out}
proc compare {model port type rf edge flat judged} {
    global late_arcs early_arcs failures worst tolerance kinds
    set name [dict get {setup_rising setup hold_rising hold rising_edge clk_to_out} $type]
    set kind [expr {$name eq "clk_to_out" ? "${model}_clk_to_out" : $name}]
    set arcs [expr {$model eq "late" ? $late_arcs : $early_arcs}]
    set key [concat $port $type $rf [expr {$name eq "clk_to_out" ? "" : $edge}]]
    if {![dict exists $arcs {*}$key]} {
        puts "check: FAIL top_liberty $port has no $name $rf arc in the $model model"
        incr failures
        return
    }
    if {$flat eq ""} {
        puts "check: FAIL top_liberty $port $name $rf has no flat path"
        incr failures
        return
    }
    set value [dict get $arcs {*}$key]
    lassign $flat flat_value point
    set difference [expr {$value - $flat_value}]
    if {$judged && abs($difference) > abs([dict get $worst $kind])} {
        dict set worst $kind $difference
    }
    puts [format "%-20s %-5s %-11s %-4s %5s %9.1f %9.1f %7.1f  %s" $port $model $name $rf $edge \
        $value $flat_value $difference $point]
    set limit [dict get $tolerance [dict get $kinds $kind]]
    if {$judged && abs($difference) > $limit} {
        puts [format "check: FAIL top_liberty %s %s %s %s differs by %.1f ps" $port $model $name $rf $difference]
        incr failures
    }
}

proc compare_ports {inputs outputs judged} {
    global input_edges
    foreach edge $input_edges {
        set_input_transition $edge [all_inputs -no_clocks]
        foreach port $inputs {
            foreach {check model} {setup late hold early} {
                foreach rf {rise fall} {
                    compare $model $port ${check}_rising $rf $edge [flat_constraint $port $rf $check] $judged
                }
            }
        }
    }
    set_input_transition 0 [all_inputs -no_clocks]
    foreach port $outputs {
        foreach {model delay} {late max early min} {
            foreach rf {rise fall} {
                compare $model $port rising_edge $rf - [flat_arrival $port $rf $delay] $judged
            }
        }
    }
}

set header [format "%-20s %-5s %-11s %-4s %5s %9s %9s %7s  %s" port model arc edge input model flat diff "flat end or start"]
puts "\nTop models against flat timing at $view_corner (ps; inputs at 0 and 200 ps, outputs at $load fF)"
puts $header
compare_ports $inputs $outputs 1
puts "\nScan chain of lane 0, not judged"
puts $header
compare_ports $scan_inputs $scan_outputs 0

# Verdict on every judged row, whatever the table holds
puts ""
foreach kind [dict keys $worst] {
    set difference [dict get $worst $kind]
    set limit [dict get $tolerance [dict get $kinds $kind]]
    puts [format "check: %-4s top_liberty_%s_%s_ps %.1f ps (%.0f)" \
        [expr {abs($difference) > $limit ? "FAIL" : "ok"}] [string tolower $view_corner] $kind $difference $limit]
}
if {$failures} {
    puts "check: FAIL top_liberty_[string tolower $view_corner] $failures rows"
}
exit [expr {$failures > 0}]
