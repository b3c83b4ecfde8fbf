# Top parasitics, timing models and abstract at one corner

set view_corner $::env(CORNER)
set spef_corner [dict get {SS slow TT typical FF fast} $view_corner]
set session_corners $spef_corner
source flow/common/session.tcl

# Lane late and early models of the same corner
set lane_views $::env(LANE_VIEWS)
read_lef $lane_views/ec_lane.lef
read_liberty -corner $spef_corner -max $lane_views/ec_lane_$view_corner.lib
read_liberty -corner $spef_corner -min $lane_views/ec_lane_${view_corner}_early.lib
read_db $::env(TOP_DB)

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same values. Each corner still gets its own, as the lane's do.
set views $::env(VIEWS_DIR)
set spef $views/ec_top_$spef_corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

source scripts/early_model.tcl

# Model constraints
# As for the lane, clk_mac alone and no driving cell. write_timing_model
# drops the arcs of generated clocks, so clk_sym is left undefined and its
# registers are timed against the clk_mac pin through the divider's gate.
# A driving cell on clk_mac would add its delay to every arc. The test
# controls stay free so that the scan ports keep their arcs.
create_clock -name clk_mac -period 937.5 [get_ports clk_mac]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Late model at a sharp and at a slow input edge
# write_timing_model gives each input one setup and one hold figure for
# the input transition that is set. The chip drives the top's inputs with
# up to the 200 ps limit below, so a second model is written at 200 ps and
# each constraint becomes a table over the pin's transition, as in the
# lane's models.
set input_slew_limit 200.0
set late_model $views/ec_top_$view_corner.lib
write_timing_model -library_name ec_top_$view_corner -cell_name ec_top $late_model
set_input_transition $input_slew_limit [all_inputs -no_clocks]
set slow_edge_model $views/ec_top_${view_corner}_slow_edge.lib
write_timing_model -library_name ec_top_$view_corner -cell_name ec_top $slow_edge_model
set_input_transition 0 [all_inputs]
set text [read_text $late_model]
set slow_text [read_text $slow_edge_model]
file delete $slow_edge_model

set constraint {(_constraint)\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);}
set sharp_values [regexp -all -inline $constraint $text]
set slow_values [regexp -all -inline $constraint $slow_text]
if {![llength $sharp_values] || [llength $sharp_values] != [llength $slow_values]} {
    error "top views: [expr {[llength $sharp_values] / 3}] constraints at a sharp edge,\
        [expr {[llength $slow_values] / 3}] at $input_slew_limit ps"
}
set merged ""
set start 0
set tables 0
foreach {whole suffix sharp} $sharp_values {slow_whole slow_suffix slow} $slow_values {
    regexp -start $start -indices -- $constraint $text span
    lassign $span first last
    append merged [string range $text $start [expr {$first - 1}]]
    append merged "_constraint(top_input_edge) \{\n          index_1(\"0.0, $input_slew_limit\");\n          values(\"$sharp, $slow\");"
    set start [expr {$last + 1}]
    incr tables
}
append merged [string range $text $start end]
set text $merged
set template "\n  lu_table_template(top_input_edge) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"0.0, $input_slew_limit\");\n  \}"
if {![regsub {(\n  lu_table_template\()} $text "$template\\1" text]} {
    error "top views: no table template in $late_model"
}
puts "views: $tables setup and hold constraints over the input edge"

# Supply ports
# write_timing_model lists them as signal inputs, and the chip joins them
# through its grid.
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text

# Input transition limit
# The constraint tables end at 200 ps, so the inputs carry that limit and
# a chip's repair keeps their edges inside the tables. clk_mac is left out,
# since its slew belongs to the chip's clock tree.
set lines {}
set pin_name ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin_name $name
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin_name ""
    }
    lappend lines $line
    if {$pin_name ne "" && $pin_name ne "clk_mac" &&
            [regexp {^(\s*)direction : input;$} $line -> indent]} {
        lappend lines "${indent}max_transition : $input_slew_limit;"
    }
}
set text [join $lines "\n"]
set limited [regexp -all {max_transition : } $text]
if {$limited == 0} {
    error "top views: no input pin took the transition limit"
}
puts "views: $limited input pins limited to $input_slew_limit ps"
write_text $late_model $text

# Early clock-to-output
# write_timing_model keeps only the late arrival of each output, which
# makes a chip's hold check on the top's outputs optimistic by the spread
# of the top's clock tree and logic (10 to 30 ps).
write_early_model $text ec_top_${view_corner}_early $views/ec_top_${view_corner}_early.lib

# Abstract
# Each layer that the top uses is one obstruction over the whole block.
# M8 and M9 are nearly full with the mesh, and chip wires in the gaps on
# M6 and M7 would couple to the top's own routes, which its parasitics
# and models leave out.
if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ec_top.lef
}
puts "views: ec_top $view_corner late and early models, $spef_corner parasitics[expr {$view_corner eq "SS" ? ", abstract" : ""}]"
